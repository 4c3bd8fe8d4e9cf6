# Fanout limit for the repairs before detailed routing
# The repairs before routing judge slew on estimated wires, and on wide nets the routed wire is far
# slower than the estimate. On run r43's routed layout the signal nets of 64 pins or more read on
# average 1.47 times the slew that the placement estimate gives on the same placement at SS, and up to
# 2.6 times: u_fold/net14276, a BUFx10 from the sequencer's fold_select[23] to 82 loads, read 128 ps
# estimated and 332 ps extracted, against the 320 ps limit, with 103 of its 120 um of wire on M2 and M3.
# That net also carried the worst setup path before the ECO (-25.9 ps), through a 160 ps gate delay
# at its far load. No signal net of 32 pins or fewer read more than 247 ps there (985 nets of more than
# 24 pins measured). The limit below keeps every signal net to 31 pins, below SCU_ECO_WIDE_NET, so
# that the repairs build a buffer tree in place of such a net. Clock nets are the tree builder's and
# are left to it. The limit is set in each stage that repairs before routing (resizing after global
# placement, repair after the clock tree, repair after global routing); sign-off's constraints and the
# ECO's carry no fanout limit.
set_max_fanout $::env(SCU_MAX_FANOUT) [current_design]
puts "Fanout limit for this stage's repairs: $::env(SCU_MAX_FANOUT)"
