# Single-cycle loops and their slack at one corner, run by loop_report.py
foreach library $::env(LOOP_LIBS) {
  read_liberty $library
}

# Design
set design $::env(LOOP_DESIGN)
if {[string match *.odb $design]} {
  read_db $design
} else {
  foreach lef $::env(LOOP_LEFS) {
    read_lef $lef
  }
  read_verilog $design
  link_design $::env(LOOP_TOP)
}
set block [ord::get_db_block]

# Once a tree is built, buffers drive the register clock pins and the SDC propagates the clocks
set clock_tree_built 0
foreach inst [$block getInsts] {
  set clock_pin [$inst findITerm CLK]
  if {$clock_pin eq "NULL" || [$clock_pin getNet] eq "NULL"} {
    continue
  }
  foreach pin [[$clock_pin getNet] getITerms] {
    if {[$pin isOutputSignal] && [regexp {^(BUF|INV|CKINV|HB)} [[[$pin getInst] getMaster] getName]]} {
      set clock_tree_built 1
    }
  }
  if {$clock_tree_built} {
    break
  }
}

# Exceptions are held back so that every loop is timed first without them
set exception_commands {set_false_path set_multicycle_path set_max_delay set_min_delay set_disable_timing}
set exceptions {}
foreach command $exception_commands {
  rename ::$command ::loop_real_$command
  proc ::$command {args} "lappend ::exceptions \[list $command \$args\]"
}
read_sdc $::env(LOOP_SDC)
foreach command $exception_commands {
  rename ::$command {}
  rename ::loop_real_$command ::$command
}

# Parasitics
set placed 0
foreach inst [$block getInsts] {
  if {[$inst isPlaced] && ![[$inst getMaster] isBlock]} {
    set placed 1
    break
  }
}
if {$::env(LOOP_SPEF) ne ""} {
  read_spef $::env(LOOP_SPEF)
  set parasitics "spef"
} elseif {$placed} {
  source $::env(LOOP_RC)
  estimate_parasitics -placement
  set parasitics "placement"
} else {
  set parasitics "none"
}

# Loops: a flip-flop that is a startpoint of its own D pin's fan-in
set registers [all_registers -edge_triggered -cells]
set loops {}
foreach register $registers {
  set data [sta::Instance_find_pin $register D]
  if {$data eq "NULL"} {
    continue
  }
  set starts [get_fanin -to $data -flat -startpoints_only -only_cells -trace_arcs all]
  if {[lsearch -exact $starts $register] >= 0} {
    lappend loops $register
  }
}

# Loop paths, first without exceptions and then with them
set check $::env(LOOP_CHECK)
set result [open $::env(LOOP_RESULT) w]
puts $result "registers [llength $registers]"
puts $result "parasitics $parasitics"
puts $result "clocks [expr {$::clock_tree_built ? "propagated" : "ideal"}]"
puts $result "exceptions [llength $exceptions]"
foreach pass {without with} {
  if {$pass eq "with"} {
    foreach exception $exceptions {
      eval [linsert [lindex $exception 1] 0 [lindex $exception 0]]
    }
  }
  foreach register $loops {
    set clock_pin [sta::Instance_find_pin $register CLK]
    set data [sta::Instance_find_pin $register D]
    set path ""
    if {$clock_pin ne "NULL"} {
      set path [lindex [find_timing_paths -from $clock_pin -to $data -path_delay $check] 0]
    }
    if {$path eq ""} {
      puts $result "$pass [get_full_name $register] none"
    } else {
      set kind [expr {[$path is_path_delay] ? "path_delay" : "clock"}]
      set slack [expr {[$path slack] * 1e12}]
      set required [expr {[$path data_required_time] * 1e12}]
      puts $result [format "%s %s %.2f %.2f %s" $pass [get_full_name $register] $slack $required $kind]
    }
  }
}
close $result
