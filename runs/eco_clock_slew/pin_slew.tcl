# Slew at every register clock pin of a layout at one corner, and each clock net's worst pin
# Used for runs/eco_clock_slew.rst. Environment: PIN_SLEW_DB (database), PIN_SLEW_SDC (its constraints),
# PIN_SLEW_SPEF (parasitics of the same corner), PIN_SLEW_CORNER (SS, TT or FF), PIN_SLEW_OUT (file
# for the pin lines). Prints the 15 clock nets with the worst register pin.
source [file join [file dirname [file normalize [info script]]] .. .. scripts corner_libraries.tcl]
read_corner_libraries $::env(FLOW_HOME)/platforms/asap7 $::env(PIN_SLEW_CORNER)
read_db $::env(PIN_SLEW_DB)
set ::clock_tree_built 1
source $::env(PIN_SLEW_SDC)
read_spef $::env(PIN_SLEW_SPEF)

set block [ord::get_db_block]
set out [open $::env(PIN_SLEW_OUT) w]
set rows {}
foreach net [$block getNets] {
  if {[$net getSigType] ne "CLOCK"} {
    continue
  }
  set worst 0.0
  set worst_pin ""
  set count 0
  foreach iterm [$net getITerms] {
    set master [[$iterm getInst] getMaster]
    if {![$iterm isInputSignal] || ![$master isSequential] || [$master isBlock] || [string match ICG* [$master getName]]} {
      continue
    }
    incr count
    set pin [get_pins [$iterm getName]]
    set slew [expr {max([get_property $pin slew_max_rise], [get_property $pin slew_max_fall])}]
    puts $out "[$iterm getName] $slew"
    if {$slew > $worst} {
      set worst $slew
      set worst_pin [$iterm getName]
    }
  }
  if {$count} {
    lappend rows [list [$net getName] $count $worst $worst_pin]
  }
}
close $out
foreach row [lrange [lsort -real -decreasing -index 2 $rows] 0 14] {
  puts [format "%-52s %3d registers, worst %5.1f ps at %s" {*}$row]
}
