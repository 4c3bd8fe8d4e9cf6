# Banks, then the pins that avoid them
source $::env(SCU_FLOW_DIR)/scripts/macro_place.tcl
source $::env(SCU_FLOW_DIR)/scripts/pins.tcl
