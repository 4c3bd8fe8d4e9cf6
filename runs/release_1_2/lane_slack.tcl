# Worst setup slack at SS into the lane's stage registers of a final database, with a run's own SS parasitics
# SKEW_BUILD=BUILD SKEW_ODB=FILE SKEW_SPEF=FILE openroad -no_splash -threads 2 -exit runs/release_1_2/lane_slack.tcl (from the repository root)
# (run r36: sums_now +29.8 ps, partial +87.2 ps; doc/design_review.rst, K1 and K3)
set build $::env(SKEW_BUILD)
set libraries [exec grep {read_liberty -corner slow} $build/flow/logs/asap7/culcairn_scu/base/4_1_cts.log]
foreach {command option corner library} $libraries { read_liberty $library }
read_db $::env(SKEW_ODB)
source /opt/signoff/sdc.tcl
set ::env(SIGNOFF_MODE) func
set ::clock_tree_built 1
read_sdc flow/constraints/culcairn_scu.sdc
set_propagated_clock [all_clocks]
read_spef $::env(SKEW_SPEF)
report_worst_slack -max
foreach pattern {g_lane*u_lane/sums_now* g_lane*u_lane/partial[* g_lane*u_lane/term_rows* g_lane*u_lane/term\[*} {
  set pins [get_pins -quiet -hierarchical $pattern/D]
  if {![llength $pins]} { set pins [get_pins -quiet $pattern/D] }
  if {![llength $pins]} {
    puts "lane_slack: no register matches $pattern"
    exit 1
  }
  set paths [find_timing_paths -to $pins -path_delay max -group_path_count 1]
  foreach path $paths {
    puts "$pattern: [llength $pins] D pins, worst setup slack [get_property $path slack] ps at [get_full_name [get_property $path endpoint]] from [get_full_name [get_property $path startpoint]]"
  }
}
