# Scan flip-flops in place of the plain ones
# odb cannot swap masters whose pins differ, so each flop is rebuilt under its own
# name with its connections. SI takes the flop's own D until scan_stitch.tcl
# builds the chains after global placement.
set block [ord::get_db_block]
set db [ord::get_db]

set scan_enable [[$block findBTerm scan_en] getNet]
if {$scan_enable eq "NULL"} {
  set scan_enable [odb::dbNet_create $block scan_en]
  [$block findBTerm scan_en] connect $scan_enable
}

set swapped 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  set master_name [[$inst getMaster] getName]

  # DFFHQNx1..x3 have SDFH twins of the same drive and pin names
  if {![regexp {^DFFHQNx([123])_(ASAP7_75t_\w+)$} $master_name -> drive flavour]} {
    if {[regexp {^(DFF|SDFL|DHL|DLL)} $master_name]} {
      utl::error FLW 801 "No scan flip-flop for $name ($master_name)."
    }
    continue
  }
  set scan_master [$db findMaster SDFHx${drive}_$flavour]
  if {$scan_master eq "NULL"} {
    utl::error FLW 802 "SDFHx${drive}_$flavour is not loaded."
  }

  # connections by pin name
  set connections {}
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
      dict set connections [[$iterm getMTerm] getName] $net
    }
  }
  if {![dict exists $connections D]} {
    utl::error FLW 805 "$name has no D input."
  }
  odb::dbInst_destroy $inst
  set scan_inst [odb::dbInst_create $block $scan_master $name]
  dict for {pin net} $connections {
    [$scan_inst findITerm $pin] connect $net
  }
  [$scan_inst findITerm SE] connect $scan_enable
  [$scan_inst findITerm SI] connect [dict get $connections D]
  incr swapped
}

if {$swapped == 0} {
  utl::error FLW 803 "No flip-flop found to make scan."
}
utl::info FLW 804 "Scan swap: $swapped flip-flops now SDFH."
