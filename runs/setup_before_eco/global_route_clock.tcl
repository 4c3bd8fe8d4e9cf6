# Trial script (not in the flow; runs/setup_before_eco.rst, trial g1): clock nets timed from placement
# in the repairs after global routing
# The repairs after global routing time every net from the global routes. On run r37 that estimate put a
# third to a half more wire capacitance on the short many-pin nets of a clock gate's tree than the router
# laid down (9.51 against 7.11 fF on a leaf net of the set B write gate), so the clock arrived 12 to 27 ps
# later behind the gates than routed and only 9 to 10 ps later on the free tree; the paths from free
# registers into gated ones then lost 26 to 41 ps between the repair and the extraction, and seven of
# them ended below zero before the ECO. The tree step's estimate from placement, with clock wires on M5,
# lay within 9 ps of the routed arrivals on the same registers (runs/setup_before_eco.rst). So ahead of
# each of the stock script's repairs after global routing, the clock nets take that estimate, while every
# other net keeps the global routes'. The estimate is written as SPEF for each corner and the clock nets'
# entries read back over the global routes' estimate; a net that a repair changes is estimated again from
# the global routes, and no repair changes a clock net.
proc ::scu_clock_parasitics_from_placement {} {
  set block [ord::get_db_block]
  set clocks [dict create]
  foreach net [$block getNets] {
    if {[$net getSigType] eq "CLOCK" && ![$net isSpecial]} {
      dict set clocks [$net getName] 1
    }
  }
  set stem $::env(RESULTS_DIR)/5_1_grt_placement
  foreach old [glob -nocomplain ${stem}_*.spef] {
    file delete $old
  }
  set_wire_rc -clock -layer M5
  estimate_parasitics -placement -spef_file $stem.spef
  estimate_parasitics -global_routing
  set files [glob -nocomplain ${stem}_*.spef]
  if {[llength $files] != 2} {
    utl::error FLW 850 "Placement estimate written as [llength $files] SPEF files, expected one for each of two corners."
  }
  foreach file $files {
    regexp {_([^_]+)\.spef$} [file tail $file] -> corner
    set clock_file $::env(RESULTS_DIR)/5_1_grt_clock_$corner.spef
    set input [open $file]
    set output [open $clock_file w]
    set keep 1
    set kept 0
    while {[gets $input line] >= 0} {
      if {[string match {\*D_NET *} $line]} {
        set keep [dict exists $clocks [lindex [split $line " "] 1]]
        incr kept $keep
      }
      if {$keep} {
        puts $output $line
      }
    }
    close $input
    close $output
    file delete $file
    if {$kept != [dict size $clocks]} {
      utl::error FLW 851 "Placement estimate of corner $corner holds $kept of [dict size $clocks] clock nets."
    }
    read_spef -corner $corner $clock_file
  }
  utl::info FLW 852 "Clock nets timed from placement in the repair after global routing: [dict size $clocks]."
}

rename ::repair_design_helper ::scu_stock_repair_design_helper
proc ::repair_design_helper {args} {
  scu_clock_parasitics_from_placement
  scu_stock_repair_design_helper {*}$args
}
rename ::repair_timing_helper ::scu_stock_repair_timing_helper
proc ::repair_timing_helper {args} {
  scu_clock_parasitics_from_placement
  scu_stock_repair_timing_helper {*}$args
}
