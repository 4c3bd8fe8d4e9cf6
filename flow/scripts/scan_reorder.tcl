# Scan chains reordered by clock leaf, once the tree is built
# scan_stitch.tcl cuts the chains from a walk over the placed flip-flops, with the flip-flops of one clock
# gate together, before the tree exists. Below one gate, or on the ungated tree, the walk still passes from
# leaf to leaf wherever the placement leads, and a hop between two leaves can see their whole spread: on run
# r33 the ungated registers' arrivals spread over 80 ps at SS, and 360 hold buffers at the tree stood in
# front of SI pins. Each chain keeps its flip-flops, its length and so its inversions, and is walked again
# leaf by leaf. The clock branches (a gate's tree, or the free tree) keep the order in which the old walk
# met them, so that hops between branches stay few. Within a branch the leaves follow a short path through
# their centres (nearest neighbour, then 2-opt) from the last flip-flop towards the next branch or the
# scan-out buffer, and within a leaf each next flip-flop is the nearest to the last. Run r34 took the leaves
# of a branch in the order in which the old walk first met them, which left long hops between leaves and
# chain ends far from the scan-out buffer, and global routing added 122 slew buffers against 23 on r33. A
# path over all leaves regardless of branch hopped between branches whose arrivals differ, and 317 hold
# buffers stood in front of SI pins at the tree (runs/r35_clock_leaves.rst). A synchronizer's stages stay
# together in stage order, as a unit led by its first stage.
# The SI wiring between the chain's flip-flops is taken apart and made again, with the buffers that carried
# only scan data removed; hold repair after the tree then sees the new hops. The chain report is written
# again with each chain's new first and last flip-flop and no branch buffers.
set block [ord::get_db_block]
set first_stage_pattern {(^|[./])u_[a-z0-9_]*sync[a-z0-9_]*[./]stage1\M}
set sync_pattern {(^|[./])u_[a-z0-9_]*sync[a-z0-9_]*[./]}

# The SI pins that a net reaches directly or through buffers, with the buffers passed on the way
proc scan_reorder_reach {net} {
  set found {}
  set buffers {}
  set nets [list $net]
  for {set depth 0} {$depth < 12 && [llength $nets]} {incr depth} {
    set next {}
    foreach current $nets {
      foreach iterm [$current getITerms] {
        if {![$iterm isInputSignal]} {
          continue
        }
        set inst [$iterm getInst]
        set master [[$inst getMaster] getName]
        if {[string match SDFH* $master] && [[$iterm getMTerm] getName] eq "SI"} {
          lappend found $iterm
        } elseif {[regexp {^(BUF|HB)} $master]} {
          set output [[$inst findITerm Y] getNet]
          if {$output ne "NULL"} {
            lappend buffers $inst
            lappend next $output
          }
        }
      }
    }
    set nets $next
  }
  return [list $found $buffers]
}

# Whether a buffer drives nothing but SI pins, a scan-out buffer and buffers that do the same
proc scan_reorder_scan_only {inst} {
  set net [[$inst findITerm Y] getNet]
  if {$net eq "NULL" || [llength [$net getBTerms]]} {
    return 0
  }
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set sink [$iterm getInst]
    set master [[$sink getMaster] getName]
    if {[string match SDFH* $master] && [[$iterm getMTerm] getName] eq "SI"} {
      continue
    }
    if {[string match scan_out_buffer_* [$sink getName]]} {
      continue
    }
    if {[regexp {^(BUF|HB)} $master] && [scan_reorder_scan_only $sink]} {
      continue
    }
    return 0
  }
  return 1
}

# Centre of an instance, in database units
proc scan_reorder_centre {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2.0}] [expr {([$box yMin] + [$box yMax]) / 2.0}]]
}

proc scan_reorder_distance {a b} {
  return [expr {abs([lindex $a 0] - [lindex $b 0]) + abs([lindex $a 1] - [lindex $b 1])}]
}

# Clock branch of a leaf net: the clock gate above it, or the clock port for the free tree
proc scan_reorder_branch {net} {
  for {set depth 0} {$depth < 40} {incr depth} {
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
      return "port [$net getName]"
    }
    set inst [$driver getInst]
    if {[string match ICG* [[$inst getMaster] getName]]} {
      return [$inst getName]
    }
    set input [$inst findITerm A]
    if {$input eq "NULL" || [$input getNet] eq "NULL"} {
      return [$inst getName]
    }
    set net [$input getNet]
  }
  return [$net getName]
}

# Order of points for a short path from one end point to the other: nearest neighbour from the start,
# then segments reversed (2-opt) while that shortens the path
proc scan_reorder_path {points start end} {
  set count [llength $points]
  set left {}
  for {set index 0} {$index < $count} {incr index} {
    lappend left $index
  }
  set path {}
  set here $start
  while {[llength $left]} {
    set best 0
    set best_distance 1e30
    set position 0
    foreach index $left {
      set distance [scan_reorder_distance $here [lindex $points $index]]
      if {$distance < $best_distance} {
        set best_distance $distance
        set best $position
      }
      incr position
    }
    set index [lindex $left $best]
    set left [lreplace $left $best $best]
    lappend path $index
    set here [lindex $points $index]
  }
  # with the two end points fixed around the path
  set route [list $start {*}[lmap index $path {lindex $points $index}] $end]
  set improved 1
  for {set pass 0} {$improved && $pass < 50} {incr pass} {
    set improved 0
    for {set i 1} {$i < [llength $route] - 2} {incr i} {
      for {set j [expr {$i + 1}]} {$j < [llength $route] - 1} {incr j} {
        set a [lindex $route [expr {$i - 1}]]
        set b [lindex $route $i]
        set c [lindex $route $j]
        set d [lindex $route [expr {$j + 1}]]
        set gain [expr {[scan_reorder_distance $a $b] + [scan_reorder_distance $c $d] - [scan_reorder_distance $a $c] - [scan_reorder_distance $b $d]}]
        if {$gain > 1e-6} {
          set route [lreplace $route $i $j {*}[lreverse [lrange $route $i $j]]]
          set path [lreplace $path [expr {$i - 1}] [expr {$j - 1}] {*}[lreverse [lrange $path [expr {$i - 1}] [expr {$j - 1}]]]]
          set improved 1
        }
      }
    }
  }
  return $path
}

set moved_total 0
set removed_total 0
set report_file $::env(REPORTS_DIR)/scan_chains.rpt
set report_lines {}
set stream [open $report_file]
set report_lines [split [string trimright [read $stream]] "\n"]
close $stream
set new_lines [list [lindex $report_lines 0]]
for {set chain_index 0} {$chain_index < 8} {incr chain_index} {
  set start [$block findNet "scan_in_buffered_$chain_index"]
  set out_buffer [$block findInst "scan_out_buffer_$chain_index"]
  if {$start eq "NULL" || $out_buffer eq "NULL"} {
    utl::error FLW 831 "Scan chain $chain_index has no scan_in_buffered_$chain_index net or scan_out_buffer_$chain_index."
  }

  # The chain as stitched, through any buffers on its hops
  set chain {}
  set passed {}
  set net $start
  set seen {}
  while {1} {
    lassign [scan_reorder_reach $net] sis buffers
    lappend passed {*}$buffers
    if {[llength $sis] == 0} {
      break
    }
    if {[llength $sis] > 1} {
      utl::error FLW 832 "Scan chain $chain_index: [$net getName] reaches [llength $sis] SI pins."
    }
    set inst [[lindex $sis 0] getInst]
    if {[dict exists $seen [$inst getName]]} {
      utl::error FLW 833 "Scan chain $chain_index loops at [$inst getName]."
    }
    dict set seen [$inst getName] 1
    lappend chain $inst
    set net [[$inst findITerm QN] getNet]
    if {$net eq "NULL"} {
      utl::error FLW 834 "Scan chain $chain_index: [$inst getName] has no QN net."
    }
  }
  if {[llength $chain] == 0} {
    utl::error FLW 835 "Scan chain $chain_index is empty."
  }
  # the old walk must end at the scan-out buffer
  set end_net [[$out_buffer findITerm A] getNet]
  set ends_there 0
  foreach pin [list [[lindex $chain end] findITerm QN]] {
    set reach_net [$pin getNet]
    if {$reach_net eq $end_net} {
      set ends_there 1
    }
  }
  foreach buffer $passed {
    if {[[$buffer findITerm Y] getNet] eq $end_net} {
      set ends_there 1
    }
  }
  if {!$ends_there} {
    utl::error FLW 836 "Scan chain $chain_index: the walk from scan_in does not end at scan_out_buffer_$chain_index."
  }

  # Units: a synchronizer's stages together, every other flip-flop alone
  set units {}
  set unit {}
  foreach inst $chain {
    set name [$inst getName]
    if {[llength $unit] && (![regexp $sync_pattern $name] || [regexp $first_stage_pattern $name])} {
      lappend units $unit
      set unit {}
    }
    lappend unit $inst
    if {![regexp $sync_pattern $name]} {
      lappend units $unit
      set unit {}
    }
  }
  if {[llength $unit]} {
    lappend units $unit
  }

  # Clock branches in the order the old walk met them; within a branch, leaves in a short path towards
  # the next branch (or the scan-out buffer), and the units of a leaf by nearest neighbour
  set branch_leaves [dict create]
  set leaf_units [dict create]
  foreach unit $units {
    set leaf [[[lindex $unit 0] findITerm CLK] getNet]
    if {![dict exists $leaf_units $leaf]} {
      dict lappend branch_leaves [scan_reorder_branch $leaf] $leaf
    }
    dict lappend leaf_units $leaf $unit
  }
  set leaf_centre [dict create]
  set branch_centre [dict create]
  dict for {branch leaves} $branch_leaves {
    set bx 0.0
    set by 0.0
    set bcount 0
    foreach leaf $leaves {
      set x 0.0
      set y 0.0
      set count 0
      foreach unit [dict get $leaf_units $leaf] {
        foreach inst $unit {
          lassign [scan_reorder_centre $inst] ux uy
          set x [expr {$x + $ux}]
          set y [expr {$y + $uy}]
          incr count
        }
      }
      dict set leaf_centre $leaf [list [expr {$x / $count}] [expr {$y / $count}]]
      set bx [expr {$bx + $x}]
      set by [expr {$by + $y}]
      incr bcount $count
    }
    dict set branch_centre $branch [list [expr {$bx / $bcount}] [expr {$by / $bcount}]]
  }
  set start_driver [$start getFirstOutput]
  if {$start_driver eq "NULL"} {
    utl::error FLW 843 "Scan chain $chain_index: scan_in_buffered_$chain_index has no driving buffer."
  }
  set point [scan_reorder_centre [$start_driver getInst]]
  set branches [dict keys $branch_leaves]
  set order {}
  set leaf_count 0
  for {set branch_index 0} {$branch_index < [llength $branches]} {incr branch_index} {
    set leaves [dict get $branch_leaves [lindex $branches $branch_index]]
    incr leaf_count [llength $leaves]
    if {$branch_index + 1 < [llength $branches]} {
      set towards [dict get $branch_centre [lindex $branches [expr {$branch_index + 1}]]]
    } else {
      set towards [scan_reorder_centre $out_buffer]
    }
    set centres [lmap leaf $leaves {dict get $leaf_centre $leaf}]
    foreach index [scan_reorder_path $centres $point $towards] {
      set pending [dict get $leaf_units [lindex $leaves $index]]
      while {[llength $pending]} {
        set best 0
        set best_distance 1e30
        set position 0
        foreach unit $pending {
          set distance [scan_reorder_distance $point [scan_reorder_centre [lindex $unit 0]]]
          if {$distance < $best_distance} {
            set best_distance $distance
            set best $position
          }
          incr position
        }
        set unit [lindex $pending $best]
        set pending [lreplace $pending $best $best]
        lappend order {*}$unit
        set point [scan_reorder_centre [lindex $unit end]]
      }
    }
  }
  if {[llength $order] != [llength $chain]} {
    utl::error FLW 837 "Scan chain $chain_index: reordering lost flip-flops."
  }
  set moved 0
  foreach old $chain new $order {
    if {$old ne $new} {
      incr moved
    }
  }

  # Old SI wiring out, scan-only buffers removed, new wiring in
  set scan_only [lsort -unique [lmap buffer $passed {expr {[scan_reorder_scan_only $buffer] ? $buffer : [continue]}}]]
  foreach inst $chain {
    [$inst findITerm SI] disconnect
  }
  [$out_buffer findITerm A] disconnect
  set removed 0
  foreach buffer $scan_only {
    set output [[$buffer findITerm Y] getNet]
    odb::dbInst_destroy $buffer
    if {$output ne "NULL" && [llength [$output getITerms]] == 0 && [llength [$output getBTerms]] == 0} {
      odb::dbNet_destroy $output
    }
    incr removed
  }
  set net $start
  foreach inst $order {
    [$inst findITerm SI] connect $net
    set net [[$inst findITerm QN] getNet]
  }
  [$out_buffer findITerm A] connect $net
  incr moved_total $moved
  incr removed_total $removed
  set old_line [lsearch -inline -regexp [lrange $report_lines 1 end] "^$chain_index\\s"]
  if {$old_line eq "" || [lindex $old_line 2] != [llength $order]} {
    utl::error FLW 840 "Scan chain $chain_index: the chain report gives no line of [llength $order] flops."
  }
  set length [llength $order]
  lappend new_lines [format "%-5d %-6s %7d %10d %6s %8d  %-40s %s" $chain_index [lindex $old_line 1] $length $length \
    [expr {$length % 2 ? "odd" : "even"}] 0 [[lindex $order 0] getName] [[lindex $order end] getName]]
  utl::info FLW 838 "Scan chain $chain_index: [llength $order] flops over $leaf_count clock leaves in [llength $branches] branches, $moved moved, $removed scan-only buffers removed."
}
set channel [open $report_file w]
puts $channel [join $new_lines \n]
close $channel
utl::info FLW 839 "Scan chains reordered by clock leaf: $moved_total flops moved, $removed_total buffers removed, $report_file written again."
