# The same figures as ends_global_route.tcl on a run's routed base database (before the ECO), with the
# flow's extraction read as the ECO's setup step reads it (flow/scripts/eco.tcl). ANA_ODB and ANA_SPEF
# name the database and the SPEF.
source $::env(SCRIPTS_DIR)/load.tcl
source_env_var_if_exists PLATFORM_TCL
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(ANA_ODB)
set ::clock_tree_built 1
source $::env(SCU_SDC)
source $::env(PLATFORM_DIR)/setRC.tcl
set_wire_rc -clock -layer M5
estimate_parasitics -placement
read_spef $::env(ANA_SPEF)
report_wns
set out [open $::env(ANA_OUT) w]
foreach path [find_timing_paths -path_delay max -group_path_count 3000 -endpoint_path_count 1 -slack_max 40 -sort_by_slack] {
  puts $out "[get_full_name [get_property $path endpoint]] [get_property $path slack]"
}
close $out
set stream [open $::env(ANA_PINS)]
set pins [split [string trim [read $stream]] "\n"]
close $stream
foreach pin $pins {
  puts "arrival $pin [get_property [get_pins $pin] arrival_max_rise]"
}
# Wire capacitance of the nets listed in the file ANA_NETS, if given
if {[info exists ::env(ANA_NETS)]} {
  set stream [open $::env(ANA_NETS)]
  foreach net [split [string trim [read $stream]] "\n"] {
    report_net -digits 2 $net
  }
  close $stream
}
