# Scan chains reordered by clock leaf, once the tree is built
# scan_stitch.tcl cuts the chains from a walk over the placed flip-flops, with the flip-flops of one clock
# gate together, before the tree exists. Below one gate, or on the ungated tree, the walk still passes from
# leaf to leaf wherever the placement leads, and a hop between two leaves can see their whole spread: on run
# r33 the ungated registers' arrivals spread over 80 ps at SS, and 360 hold buffers at the tree stood in
# front of SI pins. Each chain keeps its flip-flops, its length and so its inversions, and is walked again
# leaf by leaf: the leaves in the order in which the old walk first met them, and the flip-flops of one leaf
# in their old order. A synchronizer's stages stay together in stage order, as a unit led by its first stage.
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

  # Leaves in the order the old walk met them, units of a leaf in their old order
  set leaf_rank {}
  set keyed {}
  set position 0
  foreach unit $units {
    set leaf [[[lindex $unit 0] findITerm CLK] getNet]
    if {![dict exists $leaf_rank $leaf]} {
      dict set leaf_rank $leaf [dict size $leaf_rank]
    }
    lappend keyed [list [dict get $leaf_rank $leaf] $position $unit]
    incr position
  }
  set order {}
  foreach item [lsort -integer -index 0 [lsort -integer -index 1 $keyed]] {
    lappend order {*}[lindex $item 2]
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
  utl::info FLW 838 "Scan chain $chain_index: [llength $order] flops over [dict size $leaf_rank] clock leaves, $moved moved, $removed scan-only buffers removed."
}
set channel [open $report_file w]
puts $channel [join $new_lines \n]
close $channel
utl::info FLW 839 "Scan chains reordered by clock leaf: $moved_total flops moved, $removed_total buffers removed, $report_file written again."
