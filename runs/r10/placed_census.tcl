# Placed instances by unit and by origin, counted as sign-off counts placed_cells
# openroad -threads 2 -exit placed_census.tcl with CENSUS_DB set to a placed or routed odb

read_db $::env(CENSUS_DB)

set block [ord::get_db_block]
array set origin {}
array set unit {}
array set excluded {}
array set stems {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set name [$inst getName]
  set master_name [$master getName]
  set class [$master getType]

  # Left out of placed_cells: fill, decap, taps and macros
  if {[$master isBlock] || [regexp {^(FILLER|DECAP|TAPCELL)} $master_name] || $class in {CORE_SPACER CORE_WELLTAP ENDCAP_PRE ENDCAP_POST}} {
    incr excluded($class/[regsub {x.*$} $master_name {}])
    continue
  }

  # Origin from the instance name: the flow's own insertions keep their tool prefixes
  regsub {_?[0-9]+$} [lindex [split $name /] end] {} stem
  if {[regexp {^(clkbuf|clkload|delaybuf)} $name] || [regexp {^delaybuf|clock_buffer} $stem]} {
    set kind tree
  } elseif {[regexp {^scan_(in|out)_buffer} $stem]} {
    set kind "scan port buffer"
  } elseif {[regexp {^(rebuffer|split|wire|max_cap|max_length|hold|input|output|place|repair|gate|fanout|load_slew)} $stem] && [regexp {^(BUF|HB|INV)} $master_name]} {
    set kind "repair buffer"
  } elseif {[regexp {^TIE} $master_name]} {
    set kind tie
  } elseif {[regexp {^SDF} $master_name]} {
    set kind "scan flip-flop"
  } elseif {[regexp {^DFF} $master_name]} {
    set kind "plain flip-flop"
  } elseif {[regexp {^ICG} $master_name]} {
    set kind "clock gate"
  } elseif {[regexp {^(BUF|HB)} $master_name]} {
    set kind "other buffer"
  } elseif {[regexp {^INV} $master_name]} {
    set kind inverter
  } else {
    set kind logic
  }
  incr origin($kind)
  if {$kind eq "repair buffer"} {
    incr stems($stem)
  }

  set top [lindex [split $name /] 0]
  if {[llength [split $name /]] == 1 || $kind eq "tree"} {
    set top "(top level)"
  }
  regsub {\\?\[[0-9]+\\?\]} $top {} top
  incr unit($top/$kind)
}

set total 0
foreach kind [lsort [array names origin]] {
  puts [format "origin %-16s %7d" $kind $origin($kind)]
  incr total $origin($kind)
}
puts [format "origin %-16s %7d" total $total]
foreach key [lsort [array names stems]] {
  puts [format "stem %-24s %7d" $key $stems($key)]
}
foreach key [lsort [array names excluded]] {
  puts [format "excluded %-24s %7d" $key $excluded($key)]
}
foreach key [lsort [array names unit]] {
  puts [format "unit %-40s %7d" $key $unit($key)]
}
