# Liberty of one corner for a session of its own: read_corner_libraries PLATFORM_DIR TAG, TAG SS, TT or FF
# The platform's lists for that corner with the SRAM's view; the session takes its units from the first
# library, and the SRAM's view is in ns and pF, so it comes last.
proc read_corner_libraries {platform tag} {
  foreach flavour {L R SL} {
    foreach {group release} {AO 211120 INVBUF 220122 OA 211120 SIMPLE 211120} {
      read_liberty $platform/lib/NLDM/asap7sc7p5t_${group}_${flavour}VT_${tag}_nldm_$release.lib.gz
    }
    read_liberty $platform/lib/NLDM/asap7sc7p5t_SEQ_${flavour}VT_${tag}_nldm_220123.lib
  }
  read_liberty $platform/lib/NLDM/fakeram_256x128.lib
}
