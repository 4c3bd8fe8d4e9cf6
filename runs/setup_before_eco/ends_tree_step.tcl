# The clock arrivals and net capacitances of ends_global_route.tcl on a run's tree-step database
# (4_cts.odb), wires estimated from placement with the clock wires on M5, as the tree step's repair
# times them (flow/scripts/cts_prepare.tcl). Used for runs/setup_before_eco.rst.
source $::env(SCRIPTS_DIR)/load.tcl
load_design 4_cts.odb 4_cts.sdc
set_propagated_clock [all_clocks]
source $::env(PLATFORM_DIR)/setRC.tcl
set_wire_rc -clock -layer M5
estimate_parasitics -placement
report_wns
set stream [open $::env(ANA_PINS)]
set pins [split [string trim [read $stream]] "\n"]
close $stream
foreach pin $pins {
  puts "arrival $pin [get_property [get_pins $pin] arrival_max_rise]"
}
set stream [open $::env(ANA_NETS)]
foreach net [split [string trim [read $stream]] "\n"] {
  report_net -digits 2 $net
}
close $stream
