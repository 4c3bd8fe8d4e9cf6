# Wide branch nets of the built tree split in two (trial t14 and run r38; not in the flow, runs/port_skew_1_2.rst)
# It was sourced in flow/scripts/cts_repair.tcl after clock_leaf_merge.tcl.
# The tree builder splits the sinks' region geometrically, so a dense part of the die can leave one
# branch buffer driving many leaf buffers over a long net: on run r36 the register tree's level-3 buffer
# at the west edge drove 18 leaves (384 registers) over 36 x 17 um with 56 ps of output slew and up to
# 84 ps at its far leaves' inputs, which came 18 ps after its nearest (runs/port_skew_1_2.rst). A net
# driven by a clock buffer that drives only clock buffers, at least split_minimum of them, gets a second
# buffer of the same cell on the same input net: the loads are split at the median along the longer side
# of their box, and each buffer stands at the centre of its half. Detailed placement legalizes both.
set block [ord::get_db_block]
set split_minimum [expr {[info exists ::env(SCU_SPLIT_MINIMUM)] ? $::env(SCU_SPLIT_MINIMUM) : 12}]

proc split_centre {inst} {
  set box [$inst getBBox]
  list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

set candidates {}
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {![string match BUF* $master] || ![regexp {^(clkbuf|delaybuf)} [$inst getName]]} {
    continue
  }
  set output [[$inst findITerm Y] getNet]
  if {$output eq "NULL"} {
    continue
  }
  set loads {}
  set pure 1
  foreach iterm [$output getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set load [$iterm getInst]
    if {![string match BUF* [[$load getMaster] getName]] || ![regexp {^(clkbuf|delaybuf)} [$load getName]]} {
      set pure 0
      break
    }
    lappend loads $iterm
  }
  if {$pure && [llength $loads] >= $split_minimum} {
    lappend candidates [list $inst $output $loads]
  }
}

set split_count 0
foreach candidate $candidates {
  lassign $candidate inst output loads
  set points {}
  set x_low 1e12
  set x_high -1e12
  set y_low 1e12
  set y_high -1e12
  foreach iterm $loads {
    lassign [split_centre [$iterm getInst]] x y
    lappend points [list $x $y $iterm]
    set x_low [expr {min($x_low, $x)}]
    set x_high [expr {max($x_high, $x)}]
    set y_low [expr {min($y_low, $y)}]
    set y_high [expr {max($y_high, $y)}]
  }
  set axis [expr {($x_high - $x_low) >= ($y_high - $y_low) ? 0 : 1}]
  set points [lsort -real -index $axis $points]
  set half [expr {[llength $points] / 2}]
  set first [lrange $points 0 [expr {$half - 1}]]
  set second [lrange $points $half end]

  # the new buffer and its net
  set name "clkbuf_split_$split_count"
  set clone [odb::dbInst_create $block [$inst getMaster] $name]
  set net [odb::dbNet_create $block "clknet_split_$split_count"]
  $net setSigType CLOCK
  [$clone findITerm A] connect [[$inst findITerm A] getNet]
  [$clone findITerm Y] connect $net
  foreach point $second {
    set iterm [lindex $point 2]
    $iterm disconnect
    $iterm connect $net
  }
  foreach {buffer group} [list $inst $first $clone $second] {
    set x [expr {round([tcl::mathop::+ {*}[lmap point $group {lindex $point 0}]] / double([llength $group]))}]
    set y [expr {round([tcl::mathop::+ {*}[lmap point $group {lindex $point 1}]] / double([llength $group]))}]
    $buffer setLocation $x $y
    $buffer setPlacementStatus PLACED
  }
  utl::info FLW 846 "Clock branch [$output getName]: [llength $loads] buffers split [llength $first] and [llength $second], new buffer $name."
  incr split_count
}
utl::info FLW 847 "Wide clock branch nets split: $split_count (at least $split_minimum clock buffers on a net)."
