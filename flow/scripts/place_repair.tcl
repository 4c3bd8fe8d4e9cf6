# Setup repair on placed wires, ahead of legalization
estimate_parasitics -placement
repair_timing -setup -setup_margin 0 -repair_tns 100 -verbose
