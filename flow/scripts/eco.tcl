# ECO on the routed block against extracted parasitics, in two sessions of one corner each
# The port budgets count from the registers' mean clock arrival, which sign-off takes with one corner
# loaded. With both corners in one session, the fast corner's reference lies about 40 ps late, which hides
# input hold misses. So setup is repaired with the slow corner alone (step setup), then hold with the
# fast corner alone (step hold), which also legalizes, reroutes and fills.

source $::env(SCRIPTS_DIR)/load.tcl
source_env_var_if_exists PLATFORM_TCL
source $::env(SCRIPTS_DIR)/read_liberty.tcl
set step $::env(SCU_ECO_STEP)
set record $::env(RESULTS_DIR)/5_4_eco_changes.tcl
if {$step eq "setup"} {
  read_db {*}[hier_options] $::env(SCU_ECO_ODB)
} else {
  read_db {*}[hier_options] $::env(RESULTS_DIR)/5_4_eco_setup.odb
}

# Constraints after the tree
# SDC_FILE is unset in this stage, so the flow passes the constraints as SCU_SDC
set ::clock_tree_built 1
source $::env(SCU_SDC)
source $::env(PLATFORM_DIR)/setRC.tcl
set_dont_use $::env(DONT_USE_CELLS)
read_spef $::env(SCU_ECO_SPEF)

proc report_eco_timing {label} {
  puts "ECO timing $label"
  report_worst_slack -max -digits 1
  report_tns -max -digits 1
  report_worst_slack -min -digits 1
  report_tns -min -digits 1
  report_checks -path_delay max -format end -group_path_count 5 -digits 1
  report_checks -path_delay min -format end -group_path_count 5 -digits 1
  report_check_types -max_slew -violators -digits 3
}
report_eco_timing "before $step repair"

# Cells and net connections before the edits
set block [ord::get_db_block]
set old_masters {}
foreach inst [$block getInsts] {
  dict set old_masters [$inst getName] [[$inst getMaster] getName]
}
proc net_pins {net} {
  lsort [lmap iterm [$net getITerms] {$iterm getName}]
}
set old_pins {}
foreach net [$block getNets] {
  if {![$net isSpecial]} {
    dict set old_pins [$net getName] [net_pins $net]
  }
}

# Each step routes its own changes globally, so that nets made in the setup step have guides
source $::env(FASTROUTE_TCL)
global_route -start_incremental

# Clock nets held
# The repair would otherwise buffer or rewire the tree's nets, whose latencies it cannot judge. Cells on
# the tree stay free, since a cell that may not be touched also refuses a buffer ahead of its data pins
# (RSZ-3006 on a clock gate's SE pin).
set held {}
foreach net [$block getNets] {
  if {[$net getSigType] eq "CLOCK"} {
    $net setDoNotTouch 1
    lappend held $net
  }
}

# Repair
# New nets have no wire until they are routed, so the repair aims above zero. The setup step keeps
# every buffer, since the changes are found by comparing cells and pins, and copies no gate: a copy
# stands at its original's place, far from the loads it takes over, with wires the repair cannot see
# (in run r07 one such BUFx4 took 125 ps on the worst path after routing).
if {$step eq "setup"} {
  repair_design -slew_margin 10 -verbose
  repair_timing -setup -setup_margin $::env(SCU_ECO_SETUP_MARGIN) -skip_buffer_removal -skip_gate_cloning -verbose
} else {
  repair_timing -hold -hold_margin $::env(SCU_ECO_HOLD_MARGIN) -verbose
}
foreach object $held {
  $object setDoNotTouch 0
}

# Cells and nets changed by this step and the one before
set changed_cells {}
set changed_nets {}
if {$step eq "hold"} {
  source $record
}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $old_masters $name] || [dict get $old_masters $name] ne [[$inst getMaster] getName]} {
    dict set changed_cells $name 1
  }
}
foreach net [$block getNets] {
  if {[$net isSpecial]} {
    continue
  }
  set name [$net getName]
  if {![dict exists $old_pins $name] || [dict get $old_pins $name] ne [net_pins $net]} {
    dict set changed_nets $name 1
  }
}
puts "ECO cells new or resized: [dict size $changed_cells]"
report_eco_timing "after $step repair, new nets unwired"

if {$step eq "setup"} {
  global_route -end_incremental
  set stream [open $record w]
  puts $stream [list set changed_cells $changed_cells]
  puts $stream [list set changed_nets $changed_nets]
  close $stream
  orfs_write_db $::env(RESULTS_DIR)/5_4_eco_setup.odb
  exit
}

# Legalize new and resized cells only
remove_fillers
set locked {}
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] eq "PLACED" && ![dict exists $changed_cells [$inst getName]]} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
check_placement -verbose

# Wires
# Nets whose pins changed or moved are routed again globally. Detailed routing redoes every net along
# its guide, because a new cell beside an old one can take the only access point of the old one's pin,
# and the router then stops (DRT-1231) on a net that kept its wire.
set rerouted 0
foreach net [$block getNets] {
  if {[$net isSpecial]} {
    continue
  }
  set changed [dict exists $changed_nets [$net getName]]
  foreach iterm [$net getITerms] {
    if {[dict exists $changed_cells [[$iterm getInst] getName]]} {
      set changed 1
    }
  }
  incr rerouted $changed
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
}
puts "ECO nets with new guides: $rerouted"

# Routing
global_route -end_incremental
set_propagated_clock [all_clocks]
detailed_route -output_drc $::env(REPORTS_DIR)/5_route_drc.rpt \
  -output_maze $::env(RESULTS_DIR)/maze.log -verbose 1
check_antennas -report_file $::env(REPORTS_DIR)/drt_antennas.log

# Fill and supplies
filler_placement $::env(FILL_CELLS)
check_placement
global_connect

orfs_write_db $::env(RESULTS_DIR)/6_1_fill.odb
orfs_write_sdc $::env(RESULTS_DIR)/6_1_fill.sdc
