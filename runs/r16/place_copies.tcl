# Registered select copies moved to their loads

# leaf load pins of a net, through buffers and inverters
# A scan input is no load here, since shift runs at 100 MHz.
proc copy_leaves {net depth} {
  set leaves {}
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal] || [[$iterm getMTerm] getName] eq "SI"} {
      continue
    }
    set inst [$iterm getInst]
    if {$depth > 0 && [regexp {^(BUF|INV)} [[$inst getMaster] getName]]} {
      set output [copy_output $inst]
      if {$output ne "NULL"} {
        lappend leaves {*}[copy_leaves $output [expr {$depth - 1}]]
      }
    } else {
      lappend leaves $iterm
    }
  }
  return $leaves
}

# buffers and inverters that a net reaches
proc copy_tree {net depth} {
  set cells {}
  if {$depth == 0} {
    return $cells
  }
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {![$iterm isInputSignal] || ![regexp {^(BUF|INV)} [[$inst getMaster] getName]]} {
      continue
    }
    set output [copy_output $inst]
    if {$output ne "NULL"} {
      lappend cells $inst {*}[copy_tree $output [expr {$depth - 1}]]
    }
  }
  return $cells
}

proc copy_output {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
      return [$iterm getNet]
    }
  }
  return "NULL"
}

# median point of pins, in DBU
proc copy_median {pins} {
  set xs {}
  set ys {}
  foreach iterm $pins {
    lassign [$iterm getAvgXY] found x y
    if {!$found} {
      set box [[$iterm getInst] getBBox]
      set x [expr {([$box xMin] + [$box xMax]) / 2}]
      set y [expr {([$box yMin] + [$box yMax]) / 2}]
    }
    lappend xs $x
    lappend ys $y
  }
  set middle [expr {[llength $pins] / 2}]
  return [list [lindex [lsort -integer $xs] $middle] [lindex [lsort -integer $ys] $middle]]
}

# cell that drives only this flop's D, or NULL
# On an enabled copy this is the hold mux, which closes a loop through Q and must move with it.
proc copy_input_cell {inst} {
  set data [$inst findITerm D]
  if {$data eq "NULL" || [$data getNet] eq "NULL"} {
    return "NULL"
  }
  set net [$data getNet]
  if {[llength [$net getBTerms]] > 0 || [llength [$net getITerms]] != 2} {
    return "NULL"
  }
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      set driver [$iterm getInst]
      if {[[$driver getMaster] getType] eq "CORE" && ![[$driver getMaster] isSequential]} {
        return $driver
      }
    }
  }
  return "NULL"
}

# cell centred on a point; detailed placement legalizes it later
proc copy_move {inst point} {
  set master [$inst getMaster]
  lassign $point x y
  $inst setLocation [expr {$x - [$master getWidth] / 2}] [expr {$y - [$master getHeight] / 2}]
  $inst setPlacementStatus PLACED
}

# copies and their trees
# Global placement pulls each copy toward the sequencer, its one D source, and leaves it far from
# the slice that it drives. The copy goes to the median of its leaf loads, and every buffer and
# inverter behind it to the median of its own, because a tree cell left behind doubles the wire.
set copy_block [ord::get_db_block]
set copy_units [$copy_block getDbUnitsPerMicron]
set copy_depth 4
set copy_count 0
set copy_cells 0
set copy_inputs 0
set copy_distance 0.0
foreach inst [$copy_block getInsts] {
  if {![regexp {^u_sequencer/(form_[ab]_(table|point)|fold_select)\\?\[} [$inst getName]]} {
    continue
  }
  set output [copy_output $inst]
  if {$output eq "NULL"} {
    continue
  }
  set leaves [copy_leaves $output $copy_depth]
  if {[llength $leaves] == 0} {
    utl::warn FLW 821 "[$inst getName] reaches no load."
    continue
  }
  set box [$inst getBBox]
  set old [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
  set new [copy_median $leaves]
  copy_move $inst $new
  set input_cell [copy_input_cell $inst]
  if {$input_cell ne "NULL"} {
    copy_move $input_cell $new
    incr copy_inputs
  }
  foreach cell [copy_tree $output $copy_depth] {
    set cell_leaves [copy_leaves [copy_output $cell] $copy_depth]
    if {[llength $cell_leaves] > 0} {
      copy_move $cell [copy_median $cell_leaves]
      incr copy_cells
    }
  }
  set distance [expr {double(abs([lindex $new 0] - [lindex $old 0]) + abs([lindex $new 1] - [lindex $old 1])) / $copy_units}]
  set copy_distance [expr {$copy_distance + $distance}]
  incr copy_count
  utl::info FLW 822 [format "Copy %s from (%.1f, %.1f) to (%.1f, %.1f) um, %.1f um, %d leaf loads." [$inst getName] \
    {*}[lmap value [concat $old $new] {expr {double($value) / $copy_units}}] $distance [llength $leaves]]
}
if {$copy_count == 0} {
  utl::warn FLW 823 "No registered select copy found in u_sequencer."
} else {
  utl::info FLW 824 [format "%d copies moved, %.1f um on average, with %d buffers and inverters and %d hold muxes." \
    $copy_count [expr {$copy_distance / $copy_count}] $copy_cells $copy_inputs]
}
