# After global placement: scan stitching, then each port's buffer against its pin
source $::env(SCU_FLOW_DIR)/scripts/scan_stitch.tcl
source $::env(SCU_FLOW_DIR)/scripts/place_ports.tcl
