# Setup slack at SS of every endpoint below 40 ps on a run's global-route database, wires estimated from
# the global routes, and the clock arrival of the pins listed in the file ANA_PINS. Used for runs/setup_before_eco.rst;
# run through OpenROAD-flow-scripts' run target with CORNERS=slow (the record gives the command).
source $::env(SCRIPTS_DIR)/load.tcl
load_design 5_1_grt.odb 5_1_grt.sdc
set_propagated_clock [all_clocks]
estimate_parasitics -global_routing
source [file join [file dirname [info script]] report_ends.tcl]
