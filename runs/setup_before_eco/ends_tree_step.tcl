# The clock arrivals and net capacitances of ends_global_route.tcl on a run's tree-step database
# (4_cts.odb), wires estimated from placement with the clock wires on M5, as the tree step's repair
# times them (flow/scripts/cts_prepare.tcl). Used for runs/setup_before_eco.rst.
source $::env(SCRIPTS_DIR)/load.tcl
load_design 4_cts.odb 4_cts.sdc
set_propagated_clock [all_clocks]
source $::env(PLATFORM_DIR)/setRC.tcl
set_wire_rc -clock -layer M5
estimate_parasitics -placement
source [file join [file dirname [info script]] report_ends.tcl]
