# SRAM clock taps, port budgets against the built tree, and timing repair

# Propagated clocks and port budgets from the tree
# SDC_FILE is unset in this stage, so the flow passes the constraints as SCU_SDC
set ::clock_tree_built 1
source $::env(SCU_SDC)
estimate_parasitics -placement

# Mean clock arrival at a pin of the tree at the slow corner, in ps, after a timing update
proc tree_arrival {pin_name} {
  sta::worst_slack_cmd max
  set vertex [lindex [[get_pins $pin_name] vertices] 0]
  set arrival [dict get [::clock_arrival::at_vertex $vertex rise] clk slow]
  return [sta::time_sta_ui $arrival]
}

# Nets of the ungated core clock tree, from the clock port down to the clock gates and registers
set block [ord::get_db_block]
set tree_nets {}
set nets [list [$block findNet clk]]
while {[llength $nets]} {
  set next {}
  foreach net $nets {
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      if {![$iterm isInputSignal] || ![string match BUF* [[$inst getMaster] getName]]} {
        continue
      }
      set output_net [[$inst findITerm Y] getNet]
      if {$output_net eq "NULL"} {
        continue
      }
      lappend tree_nets [list [$inst getName] $output_net]
      lappend next $output_net
    }
  }
  set nets $next
}

# SRAM clocks tapped early on the register tree
# Each SRAM gets a buffer beside its clock pin, fed from a tree net whose driver switches 30 to 110 ps
# ahead of the registers' mean and that passes near the pin, aiming at a pin about 45 ps early. That would
# cover most of the macro's 50 ps hold on its inputs and add as much to its read path. The estimate takes
# 15 ps for the buffer and 0.3 ps/um of wire from the nearest pin of the net, and each um also costs 0.2 ps
# of miss, since a long branch slows the net's other sinks.
set register_mean [mean_clock_arrival clk slow]
set sram_target [expr {$register_mean - 45}]
set candidates {}
foreach tree_net $tree_nets {
  lassign $tree_net driver net
  set arrival [tree_arrival $driver/Y]
  if {$arrival > $register_mean - 30 || $arrival < $register_mean - 110} {
    continue
  }
  set points [lmap iterm [$net getITerms] {[$iterm getInst] getLocation}]
  lappend candidates [list $net $arrival $points]
}
puts [format "clk registers' mean arrival at SS %.1f ps, SRAM target %.1f ps, %d of %d tree nets in the window" \
  $register_mean $sram_target [llength $candidates] [llength $tree_nets]]
set units [$block getDbUnitsPerMicron]
set buffer_master [[ord::get_db] findMaster BUFx6f_ASAP7_75t_L]
foreach sram_name $::sram_clocks {
  set sram [$block findInst $sram_name]
  set pin_box [[$sram findITerm clk] getBBox]
  set buffer_x [expr {[$pin_box xMin] - 3 * $units}]
  set buffer_y [expr {[$pin_box yMin] - 2 * $units}]
  set best ""
  set best_cost 1e30
  foreach candidate $candidates {
    lassign $candidate net arrival points
    set distance 1e30
    foreach point $points {
      set distance [expr {min($distance, (abs([lindex $point 0] - $buffer_x) + abs([lindex $point 1] - $buffer_y)) / double($units))}]
    }
    set cost [expr {abs($arrival + 15 + 0.3 * $distance - $sram_target) + 0.2 * $distance}]
    if {$cost < $best_cost} {
      set best_cost $cost
      set best [list $net $arrival $distance]
    }
  }
  lassign $best net arrival distance
  set name [string map {/ _} [file dirname [file dirname $sram_name]]]
  set buffer [odb::dbInst_create $block $buffer_master ${name}_clock_buffer]
  set sram_net [odb::dbNet_create $block ${name}_clock]
  $sram_net setSigType CLOCK
  [$buffer findITerm A] connect $net
  [$buffer findITerm Y] connect $sram_net
  [$sram findITerm clk] connect $sram_net
  $buffer setLocation $buffer_x $buffer_y
  $buffer setPlacementStatus PLACED
  puts [format "%s clk buffered from %s, driver at %.1f ps, %.1f um away" $sram_name [$net getName] $arrival $distance]
}
global_connect
detailed_placement
estimate_parasitics -placement
foreach sram_name $::sram_clocks {
  set arrival [tree_arrival $sram_name/clk]
  puts [format "%s clk arrival at SS %.1f ps, %.1f ps ahead of the registers' mean" $sram_name $arrival \
    [expr {$register_mean - $arrival}]]
}

# Setup and hold repair on the tree
repair_timing_helper
detailed_placement
check_placement -verbose
report_worst_slack -max
report_worst_slack -min
