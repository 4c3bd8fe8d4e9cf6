# Setup slack at SS of every endpoint below 40 ps on a run's global-route database, wires estimated from
# the global routes, and the clock arrival of the pins listed in the file ANA_PINS. Used for runs/setup_before_eco.rst;
# run through OpenROAD-flow-scripts' run target with CORNERS=slow (the record gives the command).
source $::env(SCRIPTS_DIR)/load.tcl
load_design 5_1_grt.odb 5_1_grt.sdc
set_propagated_clock [all_clocks]
estimate_parasitics -global_routing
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
