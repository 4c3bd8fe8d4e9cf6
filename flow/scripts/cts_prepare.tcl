# Clock tree settings and SRAM clock pins, ahead of the tree builder

# Clock wires on M5
# The platform estimates clock wires at about 51 ohm/um, while M5, which the tree's trunks use, has 19
set_wire_rc -clock -layer M5

# SRAM clock pins off the net
# The tree builder would put the nine SRAMs on a macro tree of their own, clocked well apart from their
# registers, so their clock pins leave the net here and are tapped on the register tree after it is built
set ::sram_clocks {}
foreach inst [[ord::get_db_block] getInsts] {
  if {[[$inst getMaster] getName] ne "fakeram_256x128"} {
    continue
  }
  lappend ::sram_clocks [$inst getName]
  [$inst findITerm clk] disconnect
}
puts "SRAM clock pins taken off the tree: [llength $::sram_clocks]"
