# SRAM clock taps, port budgets against the built tree, and timing repair

# Propagated clocks and port budgets from the tree
# SDC_FILE is unset in this stage, so the flow passes the constraints as SCU_SDC
set ::clock_tree_built 1
source $::env(SCU_SDC)

# Leaf level of the small gated clock nets taken out
source $::env(SCU_FLOW_DIR)/scripts/clock_leaf_merge.tcl
estimate_parasitics -placement

# Rising clock arrival at a pin, in ps, after a timing update
proc tree_arrival {pin corner} {
  sta::worst_slack_cmd max
  set vertex [lindex [$pin vertices] 0]
  return [sta::time_sta_ui [dict get [::clock_arrival::at_vertex $vertex rise] clk $corner]]
}

# Registers' mean clock arrival at both corners, in ps
proc register_mean {} {
  lassign [::clock_arrival::measure clk] name pins means
  return [dict map {scene seconds} $means {sta::time_sta_ui $seconds}]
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

# Macro outlines, which the SRAM clock wires go around
set ::macro_boxes {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    set box [$inst getBBox]
    lappend ::macro_boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }
}

# Whether a horizontal or vertical segment crosses a macro; running along an edge is allowed
proc crosses_macro {from to} {
  lassign $from x1 y1
  lassign $to x2 y2
  foreach box $::macro_boxes {
    lassign $box left bottom right top
    if {max($x1, $x2) > $left && min($x1, $x2) < $right && max($y1, $y2) > $bottom && min($y1, $y2) < $top} {
      return 1
    }
  }
  return 0
}

# Corner of an L-shaped path between two points that stays off the macros, empty if there is none
proc clear_corner {from to} {
  foreach corner [list [list [lindex $to 0] [lindex $from 1]] [list [lindex $from 0] [lindex $to 1]]] {
    if {![crosses_macro $from $corner] && ![crosses_macro $corner $to]} {
      return $corner
    }
  }
  return ""
}

# Point at a distance along the path from one point through a corner to another
proc point_on_path {from corner to distance} {
  foreach {start end} [list $from $corner $corner $to] {
    lassign $start x1 y1
    lassign $end x2 y2
    set length [expr {abs($x2 - $x1) + abs($y2 - $y1)}]
    if {$distance <= $length} {
      set fraction [expr {$length ? double($distance) / $length : 0.0}]
      return [list [expr {round($x1 + $fraction * ($x2 - $x1))}] [expr {round($y1 + $fraction * ($y2 - $y1))}]]
    }
    set distance [expr {$distance - $length}]
  }
  return $to
}

# SRAM clocks tapped early on the register tree
# Each SRAM clock pin gets a chain of buffers from a pin of the tree, around the macros, with a buffer
# every 45 um at most and one beside the SRAM, so that the tree takes one buffer input and the SRAM's
# 25 fF pin no long wire. Being ahead of the registers' mean shrinks to about 70% from SS to FF, so the
# target is 50 ps at SS and 35 at FF, where 45 at SS would leave FF at the edge of the plan's 25 to 65 ps.
# Chains are timed against a window a few ps narrower, and one outside it is planned again with its
# measured error, at most three times, keeping the best one timed.
set register_mean [register_mean]
set target {slow 50.0 fast 35.0}
set window {slow {44 57} fast {31 52}}
# Chain delay in ps and ps/um: the first and the last buffer, which drives the SRAM pin, then the path
set chain_delay {slow {67.0 0.70} fast {42.0 0.43}}
set units [$block getDbUnitsPerMicron]
set ::spacing [expr {45 * $units}]
set ::buffer_master [[ord::get_db] findMaster BUFx12_ASAP7_75t_L]

# Tap points: the pins of the tree nets, each with its arrival at both corners
set taps {}
foreach tree_net $tree_nets {
  lassign $tree_net driver net
  foreach pin [get_pins -of_objects [get_nets -of_objects [get_pins $driver/Y]]] {
    set arrival [dict create slow [tree_arrival $pin slow] fast [tree_arrival $pin fast]]
    set ahead [expr {[dict get $register_mean slow] - [dict get $arrival slow]}]
    if {$ahead >= 60} {
      lappend taps [list $net [[[sta::sta_to_db_pin $pin] getInst] getLocation] $arrival]
    }
  }
}
puts [format "clk registers' mean arrival %.1f ps at SS and %.1f ps at FF, %d tap points on %d tree nets" \
  [dict get $register_mean slow] [dict get $register_mean fast] [llength $taps] [llength $tree_nets]]

# Chain of buffers from a tap point along a path to the SRAM, returned as its instances
proc build_chain {sram_name net point corner end} {
  set block [ord::get_db_block]
  set name [string map {/ _} [file dirname [file dirname $sram_name]]]
  set length [expr {abs([lindex $end 0] - [lindex $point 0]) + abs([lindex $end 1] - [lindex $point 1])}]
  set segments [expr {max(1, int(ceil(double($length) / $::spacing)))}]
  set input_net $net
  set buffers {}
  for {set stage 0} {$stage <= $segments} {incr stage} {
    set buffer [odb::dbInst_create $block $::buffer_master ${name}_clock_buffer$stage]
    set output_net [odb::dbNet_create $block ${name}_clock$stage]
    $output_net setSigType CLOCK
    [$buffer findITerm A] connect $input_net
    [$buffer findITerm Y] connect $output_net
    $buffer setLocation {*}[point_on_path $point $corner $end [expr {$length * $stage / $segments}]]
    $buffer setPlacementStatus PLACED
    lappend buffers $buffer
    set input_net $output_net
  }
  [[$block findInst $sram_name] findITerm clk] connect $input_net
  return $buffers
}

set pending $::sram_clocks
set chains [dict create]
set error_ps [dict create]
set timed [dict create]
foreach sram_name $::sram_clocks {
  dict set error_ps $sram_name {slow 0.0 fast 0.0}
  dict set timed $sram_name {}
}
for {set round 1} {$round <= 4 && [llength $pending]} {incr round} {
  foreach sram_name $pending {
    set sram [$block findInst $sram_name]

    # Chain end beside the pin, on the channel side of the macro
    set pin_box [[$sram findITerm clk] getBBox]
    set side [expr {[$pin_box xMin] <= [[$sram getBBox] xMin] ? -3 : 2}]
    set end [list [expr {[$pin_box xCenter] + $side * $units}] [expr {[$pin_box yCenter] - $units}]]

    # Untried tap nearest the target at both corners, by a path clear of the macros
    set best ""
    set best_cost 1e30
    foreach tap $taps {
      lassign $tap net point arrival
      set corner [clear_corner $point $end]
      if {$corner eq "" || [lsearch -exact -index 2 [dict get $timed $sram_name] $point] >= 0} {
        continue
      }
      set length [expr {double(abs([lindex $end 0] - [lindex $point 0]) + abs([lindex $end 1] - [lindex $point 1])) / $units}]
      set estimate [dict map {scene delay} $chain_delay {
        expr {[dict get $arrival $scene] + [lindex $delay 0] + [lindex $delay 1] * $length + [dict get $error_ps $sram_name $scene]}
      }]
      set cost [expr {0.05 * $length}]
      foreach scene {slow fast} {
        set ahead [expr {[dict get $register_mean $scene] - [dict get $estimate $scene]}]
        set cost [expr {$cost + abs($ahead - [dict get $target $scene])}]
      }
      if {$cost < $best_cost} {
        set best_cost $cost
        set best [list $net $point $corner $end $estimate $length]
      }
    }
    if {$best eq ""} {
      error "no tree pin reaches $sram_name clk by a path clear of the macros"
    }
    lassign $best net point corner end estimate length
    dict set chains $sram_name [list [build_chain $sram_name $net $point $corner $end] $best]
    puts [format "%s clk tapped on %s, %.1f um away" $sram_name [$net getName] $length]
  }

  # Arrivals against the window, with the error carried into the next plan
  # Each tap loads the tree a little, so the registers' mean is measured again
  estimate_parasitics -placement
  set register_mean [register_mean]
  set missed {}
  foreach sram_name $pending {
    lassign [dict get $chains $sram_name] buffers plan
    set estimate [lindex $plan 4]
    set line "$sram_name clk"
    set miss 0.0
    foreach scene {slow fast} {
      set arrival [tree_arrival [get_pins $sram_name/clk] $scene]
      set ahead [expr {[dict get $register_mean $scene] - $arrival}]
      lassign [dict get $window $scene] low high
      set miss [expr {$miss + max(0, $low - $ahead, $ahead - $high)}]
      append line [format ", %.1f ps ahead of the registers' mean at %s" $ahead [dict get {slow SS fast FF} $scene]]
      dict set error_ps $sram_name $scene [expr {[dict get $error_ps $sram_name $scene] + $arrival - [dict get $estimate $scene]}]
    }
    puts "$line[expr {$miss > 0 ? ", outside the window" : ""}]"
    dict lappend timed $sram_name [list $miss {*}$plan]
    if {$miss > 0} {
      lappend missed $sram_name
    }
  }

  # Chains outside the window taken out, or in the last round replaced by the best one timed
  foreach sram_name $missed {
    [[$block findInst $sram_name] findITerm clk] disconnect
    foreach buffer [lindex [dict get $chains $sram_name] 0] {
      set output_net [[$buffer findITerm Y] getNet]
      odb::dbInst_destroy $buffer
      odb::dbNet_destroy $output_net
    }
    if {$round == 4} {
      lassign [lindex [lsort -real -index 0 [dict get $timed $sram_name]] 0] miss net point corner end
      build_chain $sram_name $net $point $corner $end
      puts [format "%s clk keeps its best chain, on %s, %.1f ps outside the window" $sram_name [$net getName] $miss]
    }
  }
  set pending $missed
}

# Far registers of the tree's nets
# The tree builder can leave a register far from the rest of its cluster. In run r23 a lane register
# stood 100 um from its leaf buffer, and its clock pin saw 79 ps of slew at TT against the 60 ps limit,
# while every other register lay within 45 um. A register more than 60 um from the buffer that drives
# its clock gets a buffer halfway along, which halves each wire. Clock gates are left alone, since a
# buffer in front of one moves its whole tree. Every clock net counts, not only those named as leaves:
# below a clock gate the builder names the nets by level (clknet_2_0_0_u_fold/term_slices[1].term_clk),
# and on run r31's layout such a net drove u_fold/term_value[46] from 69.7 um away, whose clock pin
# then saw 65.3 ps of slew at TT in sign-off. The SRAMs keep their own chains (above).
set far_limit [expr {60 * $units}]
set far_sinks 0
foreach net [$block getNets] {
  if {[$net getSigType] ne "CLOCK" || [$net isSpecial]} {
    continue
  }
  set driver ""
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      set box [[$iterm getInst] getBBox]
      set driver [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
    }
  }
  if {$driver eq ""} {
    continue
  }
  foreach iterm [$net getITerms] {
    set master [[$iterm getInst] getMaster]
    if {![$iterm isInputSignal] || ![$master isSequential] || [$master isBlock] || [string match ICG* [$master getName]]} {
      continue
    }
    set box [[$iterm getInst] getBBox]
    set sink [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
    set distance [expr {abs([lindex $sink 0] - [lindex $driver 0]) + abs([lindex $sink 1] - [lindex $driver 1])}]
    if {$distance <= $far_limit} {
      continue
    }
    incr far_sinks
    set name [string map {/ _ \\ {} [ _ ] _} [$net getName]]_far$far_sinks
    set buffer [odb::dbInst_create $block $::buffer_master $name]
    set output_net [odb::dbNet_create $block ${name}_clock]
    $output_net setSigType CLOCK
    $iterm disconnect
    [$buffer findITerm A] connect $net
    [$buffer findITerm Y] connect $output_net
    $iterm connect $output_net
    $buffer setLocation [expr {([lindex $sink 0] + [lindex $driver 0]) / 2}] [expr {([lindex $sink 1] + [lindex $driver 1]) / 2}]
    $buffer setPlacementStatus PLACED
    puts [format "%s on %s, %.1f um from its leaf buffer, gets %s" [[$iterm getInst] getName] [$net getName] \
      [expr {double($distance) / $units}] $name]
  }
}
puts "far registers of the leaf nets: $far_sinks"

# Scan chains walked again leaf by leaf, now that the leaves exist
source $::env(SCU_FLOW_DIR)/scripts/scan_reorder.tcl

global_connect
detailed_placement
estimate_parasitics -placement
set register_mean [register_mean]
foreach sram_name $::sram_clocks {
  puts [format "%s clk after placement, %.1f ps ahead of the registers' mean at SS and %.1f ps at FF" $sram_name \
    [expr {[dict get $register_mean slow] - [tree_arrival [get_pins $sram_name/clk] slow]}] \
    [expr {[dict get $register_mean fast] - [tree_arrival [get_pins $sram_name/clk] fast]}]]
}

# Setup and hold repair on the tree
# Hold repair may use the kit's delay cell HB4xp67, which gives about three times the delay of BUFx2 at
# FF for 40% more area. The flow keeps every xp cell out elsewhere, so it is allowed for this step alone.
repair_timing_helper -setup

# Input port buffers as delay cells
# A data input's budget starts at the registers' mean arrival, early at FF, and its register's clock is
# timed late. On run r33 the stream and challenge data inputs took 372 hold buffers behind their port
# buffers and more in front of them (s_axis_tdata[100] one on each side, 71 ps in all at FF), while their
# setup had hundreds of ps to spare. Where an input misses hold and has 150 ps of setup to spare, its port
# buffer becomes the delay cell itself, and hold repair adds only what is still missing. The floorplan
# check counts an HB cell as a port buffer.
set delay_cell [lindex [get_lib_cells */HB4xp67_ASAP7_75t_R] 0]
set swapped 0
foreach bterm [$block getBTerms] {
  set net [$bterm getNet]
  if {[$bterm getIoType] ne "INPUT" || $net eq "NULL" || [$net getSigType] ne "SIGNAL" || [llength [$net getITerms]] != 1} {
    continue
  }
  set inst [[lindex [$net getITerms] 0] getInst]
  if {![string match BUFx2_* [[$inst getMaster] getName]] || [regexp {^scan_} [$bterm getName]]} {
    continue
  }
  set output [get_pins [$inst getName]/Y]
  set setup [get_property $output slack_max]
  set hold [get_property $output slack_min]
  if {$setup eq "INF" || $hold eq "INF" || $setup < 150 || $hold >= 10} {
    continue
  }
  replace_cell [get_cells [$inst getName]] $delay_cell
  incr swapped
}
puts "input port buffers made delay cells: $swapped"
estimate_parasitics -placement

set hold_cells [get_lib_cells */HB4xp67_ASAP7_75t_*]
unset_dont_use $hold_cells
repair_timing_helper -hold
set_dont_use $hold_cells
detailed_placement
check_placement -verbose
report_worst_slack -max
report_worst_slack -min
