# Clock tree settings, SRAM clock pins and the challenge register's gate, ahead of the tree builder

# Clock wires on M5
# The platform estimates clock wires at about 51 ohm/um, while M5, which the tree's trunks use, has 19
set_wire_rc -clock -layer M5

# SRAM clock pins off the net
# The tree builder would put the nine SRAMs on a macro tree of their own, clocked well apart from their
# registers, so their clock pins leave the net here and are tapped on the register tree after it is built
set block [ord::get_db_block]
set ::sram_clocks {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne "fakeram_256x128"} {
    continue
  }
  lappend ::sram_clocks [$inst getName]
  [$inst findITerm clk] disconnect
}
puts "SRAM clock pins taken off the tree: [llength $::sram_clocks]"

# Challenge register's gate, found from the port
set port_flop [get_cells -of_objects [lindex [get_fanout -from [get_ports {tr_chal_data[0]}] -endpoints_only -flat] 0]]
set gated_net [[[sta::sta_to_db_inst $port_flop] findITerm CLK] getNet]
set gate [[$gated_net getFirstOutput] getInst]

# Sinks out of the register's reach
proc median_location {iterms} {
  set xs [lsort -integer [lmap iterm $iterms {lindex [[$iterm getInst] getLocation] 0}]]
  set ys [lsort -integer [lmap iterm $iterms {lindex [[$iterm getInst] getLocation] 1}]]
  set middle [expr {[llength $iterms] / 2}]
  return [list [lindex $xs $middle] [lindex $ys $middle]]
}
set sinks [lmap iterm [$gated_net getITerms] {expr {[$iterm isInputSignal] ? $iterm : [continue]}}]
lassign [median_location $sinks] middle_x middle_y
set reach [expr {50 * [$block getDbUnitsPerMicron]}]
set distant {}
foreach iterm $sinks {
  lassign [[$iterm getInst] getLocation] x y
  if {abs($x - $middle_x) + abs($y - $middle_y) > $reach} {
    lappend distant $iterm
  }
}

# Second gate for the distant sinks
# The placer keeps the register's valid, last and presented-ready flip-flops beside the sequencer, 70 to
# 140 um west of the 128 data flip-flops at the notch. The tree builder moves a gate to the middle of its
# sinks' bounding box and clusters no leaves below 200 sinks, so with one gate those three hung on a leaf
# buffer 120 um away (117 ps of clock slew at TT, 55 ps late at SS). A copy of the gate, on the same
# enable, serves them.
if {[llength $distant]} {
  set clone [odb::dbInst_create $block [$gate getMaster] [$gate getName]_distant]
  foreach pin {CLK ENA SE} {
    [$clone findITerm $pin] connect [[$gate findITerm $pin] getNet]
  }
  set clone_net [odb::dbNet_create $block [$gated_net getName]_distant]
  $clone_net setSigType CLOCK
  [$clone findITerm GCLK] connect $clone_net
  foreach iterm $distant {
    $iterm disconnect
    $iterm connect $clone_net
  }
  $clone setLocation {*}[median_location $distant]
  $clone setPlacementStatus PLACED
  puts "[$gate getName]: [llength $distant] of [llength $sinks] sinks moved to [$clone getName]"
}
