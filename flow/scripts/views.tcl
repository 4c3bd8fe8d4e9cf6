# Hand-off views of the routed block
set design culcairn_scu
set database $::env(VIEWS_DB)
set views $::env(VIEWS_DIR)
file mkdir $views

# Timing model of one corner
# With both corners loaded the fast model gets the slow clock-to-output delays, so each corner has a session
# of its own with VIEWS_CORNER set, and the other views are written in a session without it
if {[info exists ::env(VIEWS_CORNER)]} {
  set corner $::env(VIEWS_CORNER)
  set tag [dict get {slow SS fast FF} $corner]
  set platform [expr {[info exists ::env(PLATFORM_DIR)] ? $::env(PLATFORM_DIR) : "$::env(FLOW_HOME)/platforms/asap7"}]

  # Libraries, the platform's WC or BC list with the SRAM
  # The model takes its units and nominal conditions from the first library read, so the SRAM's typical
  # view comes last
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
  # The tree builder escapes the slash in names under a kept module. Sign-off extracts from a copy without
  # the escapes, so they are removed here too, and the parasitics are read with their own divider, which
  # keeps that slash apart from the hierarchy.
  foreach object [concat [[ord::get_db_block] getInsts] [[ord::get_db_block] getNets]] {
    if {[regsub -all {\\/} [$object getName] / plain]} {
      $object rename $plain
    }
  }
  set spef $::env(VIEWS_SPEF)
  sta::set_path_divider [lindex [exec grep -m1 DIVIDER $spef] 1]
  read_spef $spef
  sta::set_path_divider /
  file copy -force $spef $views/${design}_[string tolower $tag].spef

  # Functional constraints against the built tree, without drivers and loads
  set ::env(SIGNOFF_MODE) func
  set ::clock_tree_built 1
  set ::timing_views 1
  source $::env(VIEWS_SDC)

  set model $views/${design}_[string tolower $tag].lib
  write_timing_model -library_name ${design}_[string tolower $tag] -cell_name $design $model

  # Operating conditions and supply pins
  # The model leaves out the conditions and writes the supplies as signal inputs, so both are set here from
  # the first cell library
  set stream [open "|zcat $platform/lib/NLDM/asap7sc7p5t_AO_LVT_${tag}_nldm_211120.lib.gz"]
  regexp {\n(\s*operating_conditions\s*\((\S+)\)\s*\{[^\}]*\})} [read $stream] -> conditions name
  close $stream
  regexp {voltage\s*:\s*([0-9.]+)} $conditions -> voltage
  set stream [open $model]
  set text [read $stream]
  close $stream
  set header "$conditions\n  default_operating_conditions : $name ;\n  voltage_map (VDD, $voltage);\n  voltage_map (VSS, 0);"
  regsub {\n(\s*nom_voltage[^\n]*)} $text "\n\\1\n$header" text
  foreach {supply type} {VDD primary_power VSS primary_ground} {
    set pin [format {pin\("%s"\) \{[^\}]*\}} $supply]
    set pg_pin [format "pg_pin(\"%s\") {\n      voltage_name : %s;\n      pg_type : %s;\n    }" $supply $supply $type]
    regsub $pin $text $pg_pin text
  }
  set stream [open $model w]
  puts -nonewline $stream $text
  close $stream
  exit
}

# Abstract, its obstructions clipped to the L and the L on the OVERLAP layer
read_db $database
set block [ord::get_db_block]
set points [[$block getDieAreaPolygon] getPoints]
set die {}
for {set i 0} {$i < [$points size]} {incr i} {
  set point [$points get $i]
  lappend die [ord::dbu_to_microns [$point getX]] [ord::dbu_to_microns [$point getY]]
}
write_abstract_lef -bloat_occupied_layers $views/$design.bloated.lef
exec python3 [file dirname [info script]]/views_lef.py $views/$design.bloated.lef $views/$design.lef {*}$die
file delete $views/$design.bloated.lef

# Netlists without fill, decap and taps, the cells with supply pins only
set physical {}
foreach library [[ord::get_db] getLibs] {
  foreach master [$library getMasters] {
    set types [lmap pin [$master getMTerms] {$pin getSigType}]
    if {![llength [lsearch -all -not -regexp $types {^(POWER|GROUND)$}]]} {
      lappend physical [$master getName]
    }
  }
}
write_verilog -remove_cells $physical $views/$design.v
write_verilog -include_pwr_gnd -remove_cells $physical $views/$design.pg.v

# Layout and constraints
file copy -force [file rootname $database].gds $views/$design.gds
file copy -force $::env(VIEWS_SDC) $views/$design.sdc
