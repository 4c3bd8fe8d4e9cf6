# Chip-level route of an R0 and MY pair against the abstract, to show that every signal pin is reached
set start [clock seconds]
set design culcairn_scu
set root [file dirname [file dirname [file normalize [info script]]]]
set abstract [expr {[info exists ::env(PIN_ACCESS_LEF)] ? $::env(PIN_ACCESS_LEF) : "$root/build/views/$design.lef"}]
set work [expr {[info exists ::env(PIN_ACCESS_WORK)] ? $::env(PIN_ACCESS_WORK) : "$root/build/pin_access"}]
if {[info exists ::env(PLATFORM_DIR)]} {
  set platform $::env(PLATFORM_DIR)
} elseif {[info exists ::env(FLOW_HOME)]} {
  set platform $::env(FLOW_HOME)/platforms/asap7
} else {
  error "pin access: neither PLATFORM_DIR nor FLOW_HOME is set"
}
set technology $platform/lef/asap7_tech_1x_201209.lef
set cells $platform/lef/asap7sc7p5t_28_L_1x_220121a.lef
set buffer_master BUFx2_ASAP7_75t_L
foreach path [list $technology $cells $abstract $platform/openRoad/make_tracks.tcl] {
  if {![file isfile $path] || [file size $path] == 0} {
    error "pin access: missing or empty $path"
  }
}
file mkdir $work
utl::teeFileBegin $work/pin_access.log

# Libraries
# The kit's technology LEF leaves the OVERLAP layer out, which drops the L from the abstract, so the layer is
# added before the abstract is read
read_lef $technology
if {[[ord::get_db_tech] findLayer OVERLAP] eq "NULL"} {
  odb::dbTechLayer_create [ord::get_db_tech] OVERLAP OVERLAP
}
read_lef $cells
read_lef $abstract
set macro [[ord::get_db] findMaster $design]
set buffer [[ord::get_db] findMaster $buffer_master]
if {$macro eq "NULL"} {
  error "pin access: $abstract holds no macro $design"
}
if {$buffer eq "NULL"} {
  error "pin access: $cells holds no $buffer_master"
}
set micron [[ord::get_db_tech] getDbUnitsPerMicron]
set width [$macro getWidth]
set height [$macro getHeight]
set site [[$buffer getSite] getWidth]
set row [[$buffer getSite] getHeight]
set buffer_width [$buffer getWidth]

# Outline of the L in the macro's own coordinates
set outline {}
foreach box [$macro getObstructions] {
  if {[[$box getTechLayer] getName] eq "OVERLAP"} {
    lappend outline [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }
}
if {![llength $outline]} {
  error "pin access: the abstract has no OVERLAP rectangles"
}

# Pair and die
# B is mirrored about the y axis and stands PIN_ACCESS_SPACING um east of A (0.024 by default, as the
# integration notes place it). The macro is 6322.5 M5 pitches wide, so an abutted B has its M5 pins half
# a pitch off the tracks. The margin is a multiple of the site, the row and the M4 and M5 pitches, so
# that A's pins stay on the kit's tracks.
set spacing [expr {round(([info exists ::env(PIN_ACCESS_SPACING)] ? $::env(PIN_ACCESS_SPACING) : 0.024) * $micron)}]
set margin [expr {round(21.6 * $micron)}]
set origins [dict create core_a [list $margin $margin] core_b [list [expr {$margin + $width + $spacing}] $margin]]
set orients [dict create core_a R0 core_b MY]
set die_width [expr {2 * $margin + 2 * $width + $spacing}]
set die_height [expr {2 * $margin + $height}]

proc place_box {instance x0 y0 x1 y1} {
  global origins orients width
  lassign [dict get $origins $instance] ox oy
  if {[dict get $orients $instance] eq "MY"} {
    lassign [list [expr {$width - $x1}] [expr {$width - $x0}]] x0 x1
  }
  return [list [expr {$ox + $x0}] [expr {$oy + $y0}] [expr {$ox + $x1}] [expr {$oy + $y1}]]
}

set blocked {}
foreach instance {core_a core_b} {
  foreach box $outline {
    lappend blocked [place_box $instance {*}$box]
  }
}

# Edge that each pin faces
# A pin faces the nearest side of the outline rectangle that holds its centre. A pin buried inside the L
# gets its buffer in front of that side all the same, so that the route shows it.
set pins {}
foreach mterm [$macro getMTerms] {
  if {[$mterm getSigType] in {POWER GROUND}} {
    continue
  }
  set shape [lindex [[lindex [$mterm getMPins] 0] getGeometry] 0]
  set box [list [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]]
  set cx [expr {([$shape xMin] + [$shape xMax]) / 2.0}]
  set cy [expr {([$shape yMin] + [$shape yMax]) / 2.0}]
  set side ""
  foreach rect $outline {
    lassign $rect x0 y0 x1 y1
    if {$cx < $x0 || $cx > $x1 || $cy < $y0 || $cy > $y1} {
      continue
    }
    set distances [list W [expr {$cx - $x0}] E [expr {$x1 - $cx}] S [expr {$cy - $y0}] N [expr {$y1 - $cy}]]
    set side [lindex [lsort -real -stride 2 -index 1 $distances] 0]
    break
  }
  if {$side eq ""} {
    error "pin access: pin [$mterm getName] lies outside the L"
  }
  lappend pins [list [$mterm getName] [$mterm getIoType] [[$shape getTechLayer] getName] $side $box]
}

# Buffers in front of the pins
# Each signal pin gets its own buffer, 2.16 um outside the outline. Buffers in front of the south and notch
# edges are spread over three rows, two rows apart, because those pins stand only 0.384 um apart.
set gap [expr {round(2.16 * $micron)}]
set occupied [dict create]
set components {}
set nets {}
set index 0

proc snap_down {value step} {
  return [expr {int(floor(double($value) / $step)) * $step}]
}

proc snap_up {value step} {
  return [expr {int(ceil(double($value) / $step)) * $step}]
}

proc overlaps {a b} {
  return [expr {min([lindex $a 2], [lindex $b 2]) > max([lindex $a 0], [lindex $b 0]) &&
                min([lindex $a 3], [lindex $b 3]) > max([lindex $a 1], [lindex $b 1])}]
}

proc free_location {side box stagger} {
  global gap site row buffer_width occupied blocked die_width die_height
  lassign $box x0 y0 x1 y1
  set cx [expr {($x0 + $x1) / 2}]
  set cy [expr {($y0 + $y1) / 2}]
  for {set step $stagger} {$step < $stagger + 40} {incr step} {
    switch $side {
      S {
        set bx [snap_down [expr {$cx - $buffer_width / 2}] $site]
        set by [expr {[snap_down [expr {$y0 - $gap}] $row] - $row - 2 * $step * $row}]
      }
      N {
        set bx [snap_down [expr {$cx - $buffer_width / 2}] $site]
        set by [expr {[snap_up [expr {$y1 + $gap}] $row] + 2 * $step * $row}]
      }
      W {
        set bx [expr {[snap_down [expr {$x0 - $gap}] $site] - $buffer_width - 10 * $step * $site}]
        set by [snap_down $cy $row]
      }
      E {
        set bx [expr {[snap_up [expr {$x1 + $gap}] $site] + 10 * $step * $site}]
        set by [snap_down $cy $row]
      }
    }
    set cell [list $bx $by [expr {$bx + $buffer_width}] [expr {$by + $row}]]
    if {$bx < 0 || $by < 0 || [lindex $cell 2] > $die_width || [lindex $cell 3] > $die_height} {
      continue
    }
    set keys {}
    set taken 0
    for {set x $bx} {$x < [lindex $cell 2]} {incr x $site} {
      lappend keys "$by $x"
      set taken [expr {$taken || [dict exists $occupied "$by $x"]}]
    }
    foreach rect $blocked {
      set taken [expr {$taken || [overlaps $cell $rect]}]
    }
    if {$taken} {
      continue
    }
    foreach key $keys {
      dict set occupied $key 1
    }
    return [list $bx $by]
  }
  return {}
}

foreach instance {core_a core_b} {
  set groups [dict create]
  foreach pin $pins {
    lassign $pin name direction layer side box
    if {[dict get $orients $instance] eq "MY"} {
      set side [string map {W E E W} $side]
    }
    dict lappend groups $side [list $name $direction [place_box $instance {*}$box]]
  }
  dict for {side members} $groups {
    set along [expr {$side in {N S} ? 0 : 1}]
    set order 0
    foreach member [lsort -integer -index [list 2 $along] $members] {
      lassign $member name direction box
      set stagger [expr {$side in {N S} ? $order % 3 : 0}]
      incr order
      set location [free_location $side $box $stagger]
      if {![llength $location]} {
        error "pin access: no room for a buffer in front of $instance/$name"
      }
      set cell ${instance}_buffer_$index
      incr index
      set orient [expr {([lindex $location 1] / $row) % 2 ? "FS" : "N"}]
      lappend components "- $cell $buffer_master + FIXED ( $location ) $orient ;"
      set terminal [expr {$direction eq "INPUT" ? "Y" : "A"}]
      lappend nets "- ${instance}_$name ( $instance $name ) ( $cell $terminal ) + USE SIGNAL ;"
    }
  }
}

# Top
set def $work/pin_access_top.def
set stream [open $def w]
puts $stream "VERSION 5.8 ;
DIVIDERCHAR \"/\" ;
BUSBITCHARS \"\[\]\" ;
DESIGN pin_access_top ;
UNITS DISTANCE MICRONS $micron ;
DIEAREA ( 0 0 ) ( $die_width $die_height ) ;
COMPONENTS [expr {[llength $components] + 2}] ;
- core_a $design + FIXED ( [dict get $origins core_a] ) N ;
- core_b $design + FIXED ( [dict get $origins core_b] ) FN ;
[join $components \n]
END COMPONENTS
NETS [llength $nets] ;
[join $nets \n]
END NETS
END DESIGN"
close $stream
read_def $def
source $platform/openRoad/make_tracks.tcl
set block [ord::get_db_block]
set gap_between [expr {[[[$block findInst core_b] getBBox] xMin] - [[[$block findInst core_a] getBBox] xMax]}]
puts [format "pin access: %d signal pins on each of core_a (R0) and core_b (MY), %.3f um apart, die %.2f x %.2f um" \
        [llength $pins] [expr {double($gap_between) / $micron}] \
        [expr {double($die_width) / $micron}] [expr {double($die_height) / $micron}]]

# Route
# Supplies stay unconnected, since only signal pins are checked. Wires may use M2 to M7, as in the block.
# Congestion is allowed in global route because a pin whose tile lies wholly inside the macro always
# counts as overflow there, and only the detailed route shows whether the pin is reached.
set_routing_layers -signal M2-M7
set stopped [catch {
  global_route -verbose -allow_congestion -congestion_report_file $work/pin_access_congestion.rpt
  detailed_route -droute_end_iter 64 -output_drc $work/pin_access_drc.rpt -verbose 1
} message]
if {!$stopped} {
  write_db $work/pin_access_top.odb
}
utl::teeFileEnd

# Router messages on the macro pins
set stream [open $work/pin_access.log]
set errors {}
set pin_messages [dict create]
foreach line [split [read $stream] \n] {
  if {[regexp {\[ERROR ([A-Z]+-\d+)\] (.*?)\.?$} $line -> id text]} {
    lappend errors "$id $text"
  } elseif {[regexp {\[WARNING (DRT-\d+)\] (.*\m(core_[ab])/.*?)\.?$} $line -> id text instance]} {
    dict lappend pin_messages "$id on $instance" $text
  }
}
close $stream

# Pins reached
# A macro pin counts as reached when a wire of its net overlaps the pin shape on the pin's own layer.
set reached 0
set unreached {}
set path [odb::dbWirePath]
set path_shape [odb::dbWirePathShape]
foreach instance [expr {$stopped ? {} : {core_a core_b}}] {
  foreach terminal [[$block findInst $instance] getITerms] {
    set net [$terminal getNet]
    if {$net eq "NULL"} {
      continue
    }
    set name [[$terminal getMTerm] getName]
    set shape [lindex [[lindex [[$terminal getMTerm] getMPins] 0] getGeometry] 0]
    set layer [$shape getTechLayer]
    set bounds [$terminal getBBox]
    set pin [list [$bounds xMin] [$bounds yMin] [$bounds xMax] [$bounds yMax]]
    set found 0
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      set walk [odb::dbWirePathItr]
      $walk begin $wire
      while {!$found && [$walk getNextPath $path]} {
        while {!$found && [$walk getNextShape $path_shape]} {
          set box [$path_shape cget -shape]
          if {[$box isSegment] && [$box getTechLayer] eq $layer &&
              [overlaps $pin [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]]} {
            set found 1
          }
        }
      }
    }
    if {$found} {
      incr reached
    } else {
      lappend unreached $instance/$name
    }
  }
}

# Summary
set total [expr {2 * [llength $pins]}]
set reasons {}
if {$stopped} {
  lappend reasons "routing stopped ([expr {[llength $errors] ? [join [lrange [lsort -unique $errors] 0 4] {, }] : $message}])"
} else {
  if {![design_is_routed -verbose]} {
    lappend reasons "unrouted nets"
  }
  set violations [detailed_route_num_drvs]
  if {$violations != 0} {
    lappend reasons "$violations detailed-route violations in pin_access_drc.rpt"
  }
}
dict for {key texts} $pin_messages {
  lappend reasons "[llength $texts] warnings $key ([lindex $texts 0], ...)"
}
if {[llength $unreached]} {
  set listed [join [lrange $unreached 0 4] {, }]
  lappend reasons "[llength $unreached] pins not reached ($listed[expr {[llength $unreached] > 5 ? ", ..." : ""}])"
}
if {!$stopped && $reached + [llength $unreached] != $total} {
  lappend reasons "[expr {$reached + [llength $unreached]}] macro pins on nets, not $total"
}
set minutes [expr {([clock seconds] - $start) / 60.0}]
if {[llength $reasons]} {
  puts [format "pin access: FAIL, %s (%.1f min)" [join $reasons {; }] $minutes]
  exit 1
}
puts [format "pin access: PASS, %d pins of 2 instances routed, 0 violations (%.1f min)" $reached $minutes]
