# Setup repair on placed wires, ahead of legalization
# The flow clears SETUP_SLACK_MARGIN in this stage, so the margin comes under the project's own name
estimate_parasitics -placement
repair_timing -setup -setup_margin $::env(SCU_SETUP_MARGIN) -repair_tns 100 -verbose
