# Port buffers beside their pins
# Global placement leaves a port's buffer anywhere on the line between its pin and its logic. An output
# buffer far from its pin then drives a long wire that the timing model counts as external load, which
# made clock-to-output up to 71 ps optimistic. We move every port buffer against its pin, so that the
# long wire lies inside the block on the register side. Legalization follows in the detailed placement.
set block [ord::get_db_block]
set units [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set die [$block getDieArea]
set margin [expr {[$core xMin] - [$die xMin]}]
set middle_x [expr {([$die xMin] + [$die xMax]) / 2}]
set middle_y [expr {([$die yMin] + [$die yMax]) / 2}]

set moved 0
set distance 0
foreach bterm [$block getBTerms] {
  set net [$bterm getNet]
  if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} {
    continue
  }
  set iterms [$net getITerms]
  if {[llength $iterms] != 1} {
    continue
  }
  set inst [[lindex $iterms 0] getInst]
  set master [$inst getMaster]
  if {![string match BUF* [$master getName]]} {
    continue
  }

  # Side of the pin from its shape: pins on the west and the notch's vertical edge lie along x
  set pin [$bterm getBBox]
  set width [$master getWidth]
  set height [$master getHeight]
  set pin_x [expr {([$pin xMin] + [$pin xMax]) / 2}]
  set pin_y [expr {([$pin yMin] + [$pin yMax]) / 2}]
  if {[$pin dx] > [$pin dy]} {
    set y [expr {$pin_y - $height / 2}]
    if {$pin_x < $middle_x} {
      set x [$core xMin]
    } else {
      set x [expr {[$pin xMax] - $margin - $width}]
    }
  } else {
    set x [expr {$pin_x - $width / 2}]
    if {$pin_y < $middle_y} {
      set y [$core yMin]
    } else {
      set y [expr {[$pin yMax] - $margin - $height}]
    }
  }

  set location [$inst getLocation]
  set distance [expr {max($distance, abs([lindex $location 0] - $x) + abs([lindex $location 1] - $y))}]
  $inst setLocation $x $y
  $inst setPlacementStatus PLACED
  incr moved
}
puts "place_ports: $moved port buffers moved to their pins, the farthest by [format %.1f [expr {double($distance) / $units}]] um"
if {!$moved} {
  utl::error FLW 913 "no port buffer found"
}
