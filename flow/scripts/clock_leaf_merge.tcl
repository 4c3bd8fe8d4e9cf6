# Leaf level of the small gated clock nets taken out, once the tree is built
# The tree builder clusters the registers of a clock net only when it has more than 200 of them. Below
# that it splits the net's region in halves until a part holds fewer than 15 registers, and puts a leaf
# buffer on each part, so a gate of 124 registers gets 16 leaf buffers of 7 or 8 registers, and 9 buffers
# above them: on run r34's tree the twenty gates of 124 registers (SRAM read stages, operand entries, eq
# write) and the 129 challenge port registers took 25 clock buffers each, 525 in all. On the larger nets
# the builder's own clusters hold 15 to 20 registers on average and up to 30 within 50 um. Where every leaf
# buffer of such a gate hangs from a buffer that drives leaf buffers only, with at most 32 registers under
# it whose box measures at most 40 um in width plus height, the leaf buffers are removed and that buffer
# drives the registers: it then carries about the load of the builder's largest clusters with less wire.
# The gates of 31 registers, which the builder splits into four leaves, fall under the rule too. The rule
# applies to a gate's whole net or not at all, so that all of its registers keep the same number of
# buffer levels; they lose one, 16 to 19 ps at SS. Most of these gates stood late against the registers'
# mean (the SRAM read stages by 30 to 43 ps), and hold repair at the tree needed about as many buffers
# as before (runs/r35_clock_leaves.rst).
set block [ord::get_db_block]
set units [$block getDbUnitsPerMicron]
set merge_register_limit 32
set merge_diameter [expr {40 * $units}]
set merge_net_limit 200

proc leaf_merge_is_register {iterm} {
  set master [[$iterm getInst] getMaster]
  return [expr {[$master isSequential] && ![$master isBlock] && ![string match ICG* [$master getName]]}]
}

proc leaf_merge_is_buffer {inst} {
  return [string match BUF* [[$inst getMaster] getName]]
}

# Loads of a net: buffers and registers, or an empty pair if it drives anything else
proc leaf_merge_loads {net} {
  set buffers {}
  set registers {}
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    if {[leaf_merge_is_buffer $inst]} {
      lappend buffers $inst
    } elseif {[leaf_merge_is_register $iterm]} {
      lappend registers $iterm
    } else {
      return [list {} {} 0]
    }
  }
  return [list $buffers $registers 1]
}

# Registers below a net, through buffers
proc leaf_merge_register_count {net} {
  set count 0
  set nets [list $net]
  while {[llength $nets]} {
    set next {}
    foreach current $nets {
      foreach iterm [$current getITerms] {
        if {![$iterm isInputSignal]} {
          continue
        }
        set inst [$iterm getInst]
        if {[leaf_merge_is_buffer $inst]} {
          set output [[$inst findITerm Y] getNet]
          if {$output ne "NULL"} {
            lappend next $output
          }
        } elseif {[leaf_merge_is_register $iterm]} {
          incr count
        }
      }
    }
    set nets $next
  }
  return $count
}

set merged_nets 0
set removed_buffers 0
# The gates are listed first, since the loop below destroys instances
set gates {}
foreach inst [$block getInsts] {
  if {[string match ICG* [[$inst getMaster] getName]]} {
    lappend gates $inst
  }
}
foreach gate $gates {
  set gate_net [[$gate findITerm GCLK] getNet]
  if {$gate_net eq "NULL"} {
    continue
  }

  # The gate's tree: its buffers by the net they drive, and its registers
  set eligible 1
  set reason ""
  set register_count 0
  set parents [dict create]
  set nets [list $gate_net]
  set driver_of [dict create $gate_net $gate]
  while {[llength $nets] && $eligible} {
    set next {}
    foreach net $nets {
      lassign [leaf_merge_loads $net] buffers registers pure
      if {!$pure} {
        set eligible 0
        set reason "[$net getName] drives other cells"
        break
      }
      incr register_count [llength $registers]
      if {[llength $registers] && [llength $buffers]} {
        # a net that drives registers and buffers has no uniform leaf level
        set eligible 0
        set reason "[$net getName] drives registers and buffers"
        break
      }
      if {[llength $registers]} {
        # a leaf net: its buffer's parent is the driver of that buffer's input
        set leaf [dict get $driver_of $net]
        if {$leaf eq $gate} {
          set eligible 0
          set reason "the gate drives registers"
          break
        }
        set parent_net [[$leaf findITerm A] getNet]
        dict lappend parents $parent_net [list $leaf $net $registers]
      }
      foreach buffer $buffers {
        set output [[$buffer findITerm Y] getNet]
        if {$output eq "NULL"} {
          set eligible 0
          break
        }
        dict set driver_of $output $buffer
        lappend next $output
      }
    }
    set nets $next
  }
  if {[leaf_merge_register_count $gate_net] > $merge_net_limit} {
    continue
  }
  if {!$eligible || [dict size $parents] == 0} {
    utl::info FLW 844 "Clock gate [$gate getName]: leaf level kept, $reason."
    continue
  }

  # Every parent must be a buffer that drives leaf buffers only, with few registers close together
  dict for {parent_net leaves} $parents {
    if {$parent_net eq $gate_net} {
      set eligible 0
      set reason "the gate drives leaf buffers"
      break
    }
    lassign [leaf_merge_loads $parent_net] buffers registers pure
    if {[llength $registers] || [llength $buffers] != [llength $leaves]} {
      set eligible 0
      set reason "[$parent_net getName] drives [llength $buffers] buffers, [llength $leaves] of them leaves, and [llength $registers] registers"
      break
    }
    set count 0
    set x_low 1e12
    set x_high -1e12
    set y_low 1e12
    set y_high -1e12
    foreach leaf $leaves {
      foreach iterm [lindex $leaf 2] {
        incr count
        set box [[$iterm getInst] getBBox]
        set x [expr {([$box xMin] + [$box xMax]) / 2}]
        set y [expr {([$box yMin] + [$box yMax]) / 2}]
        set x_low [expr {min($x_low, $x)}]
        set x_high [expr {max($x_high, $x)}]
        set y_low [expr {min($y_low, $y)}]
        set y_high [expr {max($y_high, $y)}]
      }
    }
    if {$count > $merge_register_limit || ($x_high - $x_low) + ($y_high - $y_low) > $merge_diameter} {
      set eligible 0
      set reason [format "%s has %d registers over %.1f um" [$parent_net getName] $count \
        [expr {double(($x_high - $x_low) + ($y_high - $y_low)) / $units}]]
      break
    }
  }
  if {!$eligible} {
    utl::info FLW 844 "Clock gate [$gate getName]: leaf level kept, $reason."
    continue
  }

  # Leaf buffers out, their registers on the parent's net
  set removed 0
  dict for {parent_net leaves} $parents {
    foreach leaf $leaves {
      lassign $leaf buffer leaf_net registers
      foreach iterm $registers {
        $iterm disconnect
        $iterm connect $parent_net
      }
      odb::dbInst_destroy $buffer
      odb::dbNet_destroy $leaf_net
      incr removed
    }
  }
  incr merged_nets
  incr removed_buffers $removed
  utl::info FLW 841 [format "Clock gate %s: %d registers, %d leaf buffers removed, %d buffers drive the registers." \
    [$gate getName] $register_count $removed [dict size $parents]]
}
utl::info FLW 842 "Leaf level taken out below $merged_nets clock gates: $removed_buffers leaf buffers removed."

# Leaf buffers of one parent merged in pairs
# Elsewhere a parent may drive leaf buffers that together hold more than 32 registers, or leaf buffers
# of a net that the builder clustered, some of them small. Two leaf buffers of one parent become one, at
# the centre of their registers, while the pair holds at most 32 registers within 40 um (width plus
# height); the closest pair goes first. The registers keep their number of buffer levels.
proc leaf_merge_leaf {inst} {
  set output [[$inst findITerm Y] getNet]
  if {$output eq "NULL" || [$output getSigType] ne "CLOCK"} {
    return ""
  }
  lassign [leaf_merge_loads $output] buffers registers pure
  if {!$pure || [llength $buffers] || ![llength $registers]} {
    return ""
  }
  set x_low 1e12
  set x_high -1e12
  set y_low 1e12
  set y_high -1e12
  foreach iterm $registers {
    set box [[$iterm getInst] getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2}]
    set y [expr {([$box yMin] + [$box yMax]) / 2}]
    set x_low [expr {min($x_low, $x)}]
    set x_high [expr {max($x_high, $x)}]
    set y_low [expr {min($y_low, $y)}]
    set y_high [expr {max($y_high, $y)}]
  }
  return [list $inst $output $registers [llength $registers] $x_low $x_high $y_low $y_high]
}

set pair_merges 0
set parent_names {}
foreach inst [$block getInsts] {
  if {[leaf_merge_is_buffer $inst]} {
    lappend parent_names [$inst getName]
  }
}
foreach parent_name $parent_names {
  # a leaf buffer merged away earlier is gone
  set parent [$block findInst $parent_name]
  if {$parent eq "NULL"} {
    continue
  }
  set parent_net [[$parent findITerm Y] getNet]
  if {$parent_net eq "NULL" || [$parent_net getSigType] ne "CLOCK"} {
    continue
  }
  set leaves {}
  foreach iterm [$parent_net getITerms] {
    if {[$iterm isInputSignal] && [leaf_merge_is_buffer [$iterm getInst]]} {
      set leaf [leaf_merge_leaf [$iterm getInst]]
      if {$leaf ne ""} {
        lappend leaves $leaf
      }
    }
  }
  while {[llength $leaves] > 1} {
    set best ""
    set best_size 1e30
    for {set i 0} {$i < [llength $leaves]} {incr i} {
      for {set j [expr {$i + 1}]} {$j < [llength $leaves]} {incr j} {
        lassign [lindex $leaves $i] - - - count_i xl_i xh_i yl_i yh_i
        lassign [lindex $leaves $j] - - - count_j xl_j xh_j yl_j yh_j
        set size [expr {max($xh_i, $xh_j) - min($xl_i, $xl_j) + max($yh_i, $yh_j) - min($yl_i, $yl_j)}]
        if {$count_i + $count_j <= $merge_register_limit && $size <= $merge_diameter && $size < $best_size} {
          set best_size $size
          set best [list $i $j]
        }
      }
    }
    if {$best eq ""} {
      break
    }
    lassign $best i j
    lassign [lindex $leaves $i] kept kept_net kept_registers count_i xl_i xh_i yl_i yh_i
    lassign [lindex $leaves $j] gone gone_net gone_registers count_j xl_j xh_j yl_j yh_j
    foreach iterm $gone_registers {
      $iterm disconnect
      $iterm connect $kept_net
    }
    odb::dbInst_destroy $gone
    odb::dbNet_destroy $gone_net
    set registers [concat $kept_registers $gone_registers]
    set x 0.0
    set y 0.0
    foreach iterm $registers {
      set box [[$iterm getInst] getBBox]
      set x [expr {$x + ([$box xMin] + [$box xMax]) / 2.0}]
      set y [expr {$y + ([$box yMin] + [$box yMax]) / 2.0}]
    }
    $kept setLocation [expr {round($x / [llength $registers])}] [expr {round($y / [llength $registers])}]
    $kept setPlacementStatus PLACED
    set leaves [lreplace $leaves $j $j]
    set leaves [lreplace $leaves $i $i [list $kept $kept_net $registers [expr {$count_i + $count_j}] \
      [expr {min($xl_i, $xl_j)}] [expr {max($xh_i, $xh_j)}] [expr {min($yl_i, $yl_j)}] [expr {max($yh_i, $yh_j)}]]]
    incr pair_merges
  }
}
utl::info FLW 845 "Leaf buffers merged in pairs under one parent: $pair_merges removed."
