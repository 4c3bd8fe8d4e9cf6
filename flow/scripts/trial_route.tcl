# Trial global route of the placed design, and the track use where set B's wires leave the south-east arm
source $::env(SCRIPTS_DIR)/load.tcl
load_design 3_place.odb 3_place.sdc
source $::env(FASTROUTE_TCL)
tee -file $::env(REPORTS_DIR)/scu_trial_route.log {global_route -allow_congestion -verbose \
  -congestion_report_file $::env(REPORTS_DIR)/scu_trial_route_congestion.rpt}

# Set B's wires leave westward across the westernmost bank (b_pl) on M6, since the bank blocks M1 to M4,
# or through the strip between the banks and the notch. Both cuts lie on the line through the middle of b_pl.
set block [ord::get_db_block]
set units [expr {double([$block getDbUnitsPerMicron])}]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "fakeram_256x128" && [regexp {u_bank_b_pl(/|$)} [$inst getName]]} {
    set bank [$inst getBBox]
  }
}
set core [$block getCoreArea]
set cut_x [expr {([$bank xMin] + [$bank xMax]) / 2}]
set strip_top [expr {([$core yMin] + [$core yMax]) / 2}]
set cuts [list "over b_pl" [$bank yMin] [$bank yMax] {M6} "strip under the notch" [$bank yMax] $strip_top {M2 M4 M6}]

# Nets whose route guides cross the line on each layer, against the free tracks there
proc crossings {layer x low high} {
  set count 0
  foreach net [[ord::get_db_block] getNets] {
    if {[$net getSigType] in {POWER GROUND}} {
      continue
    }
    foreach guide [$net getGuides] {
      set box [$guide getBox]
      if {[$guide getLayer] eq $layer && [$box xMin] < $x && [$box xMax] > $x && [$box yMax] > $low && [$box yMin] < $high} {
        incr count
        break
      }
    }
  }
  return $count
}

proc free_tracks {layer x low high} {
  set block [ord::get_db_block]
  set grid [$block findTrackGrid $layer]
  set tracks [lmap y [$grid getGridY] {
    if {$y < $low || $y >= $high} continue
    set y
  }]
  set blocked 0
  foreach net [$block getNets] {
    if {[$net getSigType] ni {POWER GROUND}} {
      continue
    }
    foreach wire [$net getSWires] {
      foreach box [$wire getWires] {
        if {[$box isVia] || [$box getTechLayer] ne $layer || [$box xMin] > $x || [$box xMax] < $x} {
          continue
        }
        foreach y $tracks {
          if {$y >= [$box yMin] - [$layer getSpacing] && $y <= [$box yMax] + [$layer getSpacing]} {
            incr blocked
          }
        }
      }
    }
  }
  return [list [llength $tracks] $blocked]
}

set adjustment 0.25
set out [open $::env(REPORTS_DIR)/scu_trial_route_cut.rpt w]
set log [open $::env(REPORTS_DIR)/scu_trial_route.log]
puts -nonewline $out "global route, all layers: resource, demand, usage, overflow H / V / total\n  "
puts $out [lindex [regexp -all -inline {Total +\d+ +\d+ +[\d.]+% +\d+ / +\d+ / +\d+} [read $log]] end]
close $log
puts $out [format "cut at x = %.2f um, layer adjustment %.2f" [expr {$cut_x / $units}] $adjustment]
puts $out [format "%-24s %-5s %7s %7s %7s %6s" cut layer tracks power usable nets]
foreach {name low high layers} $cuts {
  foreach layer_name $layers {
    set layer [[ord::get_db_tech] findLayer $layer_name]
    lassign [free_tracks $layer $cut_x $low $high] tracks blocked
    set usable [expr {int(($tracks - $blocked) * (1 - $adjustment))}]
    puts $out [format "%-24s %-5s %7d %7d %7d %6d" $name $layer_name $tracks $blocked $usable [crossings $layer $cut_x $low $high]]
  }
}
close $out
