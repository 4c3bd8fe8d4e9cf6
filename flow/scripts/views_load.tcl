# Libraries, layout and parasitics of one corner; expects corner (slow or fast), database and spef
set tag [dict get {slow SS fast FF} $corner]
set platform [expr {[info exists ::env(PLATFORM_DIR)] ? $::env(PLATFORM_DIR) : "$::env(FLOW_HOME)/platforms/asap7"}]

# Libraries, the platform's WC or BC list with the SRAM
# The session takes its units and nominal conditions from the first library read, so the SRAM's typical view
# comes last
suppress_message STA 1212
foreach flavour {L R SL} {
  foreach {group release} {AO 211120 INVBUF 220122 OA 211120 SIMPLE 211120} {
    read_liberty $platform/lib/NLDM/asap7sc7p5t_${group}_${flavour}VT_${tag}_nldm_$release.lib.gz
  }
  read_liberty $platform/lib/NLDM/asap7sc7p5t_SEQ_${flavour}VT_${tag}_nldm_220123.lib
}
read_liberty $platform/lib/NLDM/fakeram_256x128.lib
read_db $database

# Extracted parasitics
# The tree builder escapes the slash in names under a kept module. Sign-off extracts from a copy without the
# escapes, so they are removed here too, and the parasitics are read with their own divider, which keeps that
# slash apart from the hierarchy.
foreach object [concat [[ord::get_db_block] getInsts] [[ord::get_db_block] getNets]] {
  if {[regsub -all {\\/} [$object getName] / plain]} {
    $object rename $plain
  }
}
# A load set later is timed as if absent until the parasitics are read again, so every change of the port
# loads is followed by this
proc read_parasitics {spef} {
  sta::set_path_divider [lindex [exec grep -m1 DIVIDER $spef] 1]
  read_spef $spef
  sta::set_path_divider /
}
read_parasitics $spef
