# The project's constraints with a clock-path slew limit that no tree of ours meets
source [file join [file dirname [info script]] ../../../flow/constraints/culcairn_scu.sdc]
set_max_transition -clock_path 40 [get_clocks clk]
