# Placement reports: slack at both corners, utilization over the L
source $::env(SCRIPTS_DIR)/load.tcl
load_design 3_place.odb 3_place.sdc
estimate_parasitics -placement

# Slack at both corners
set timing $::env(REPORTS_DIR)/scu_place_timing.rpt
report_worst_slack -max > $timing
report_tns -max >> $timing
report_worst_slack -min >> $timing
report_checks -path_delay max -scenes slow -group_path_count 20 -format end >> $timing
report_checks -path_delay max -scenes slow -path_group clk -group_path_count 3 -fields {slew capacitance fanout} -digits 1 >> $timing
report_checks -path_delay min -scenes fast -group_path_count 5 -format end >> $timing

# Utilization over the L and in each quadrant
set block [ord::get_db_block]
set units [expr {double([$block getDbUnitsPerMicron])}]
set core [$block getCoreArea]
set middle_x [expr {([$core xMin] + [$core xMax]) / 2}]
set middle_y [expr {([$core yMin] + [$core yMax]) / 2}]
set core_area [expr {0.75 * [$core dx] * [$core dy] / $units / $units}]
set area [dict create north-west 0.0 south-west 0.0 south-east 0.0]
set cells 0
set macros 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set size [expr {[$master getWidth] * [$master getHeight] / $units / $units}]
  if {[$master isBlock]} {
    set macros [expr {$macros + $size}]
    continue
  }
  set box [$inst getBBox]
  set x [expr {([$box xMin] + [$box xMax]) / 2}]
  set y [expr {([$box yMin] + [$box yMax]) / 2}]
  set quadrant [expr {$y >= $middle_y ? "north-west" : ($x < $middle_x ? "south-west" : "south-east")}]
  dict set area $quadrant [expr {[dict get $area $quadrant] + $size}]
  incr cells
}
set cell_area [tcl::mathop::+ {*}[dict values $area]]
set out [open $::env(REPORTS_DIR)/scu_place_utilization.rpt w]
puts $out [format "core (L)          %10.1f um2, bounding box %.2f x %.2f um" $core_area [expr {[$core dx] / $units}] [expr {[$core dy] / $units}]]
puts $out [format "macros            %10.1f um2" $macros]
puts $out [format "cells             %10.1f um2 in %d instances, taps included" $cell_area $cells]
puts $out [format "utilization       %10.1f %%" [expr {100 * ($cell_area + $macros) / $core_area}]]
dict for {quadrant used} $area {
  puts $out [format "  %-15s %10.1f um2 of cells" $quadrant $used]
}
close $out
