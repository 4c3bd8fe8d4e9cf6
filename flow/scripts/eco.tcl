# ECO on the routed block against sign-off's extracted parasitics

source $::env(SCRIPTS_DIR)/load.tcl
source_env_var_if_exists PLATFORM_TCL
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db {*}[hier_options] $::env(SCU_ECO_SOURCE)/6_1_fill.odb

# Constraints after the tree
# SDC_FILE is unset in this stage, so the flow passes the constraints as SCU_SDC
set ::clock_tree_built 1
source $::env(SCU_SDC)
source $::env(PLATFORM_DIR)/setRC.tcl
set_dont_use $::env(DONT_USE_CELLS)

# Sign-off parasitics, SS for the slow corner and FF for the fast one
read_spef -corner slow $::env(SCU_SIGNOFF_PARASITICS)/SS.spef
read_spef -corner fast $::env(SCU_SIGNOFF_PARASITICS)/FF.spef

proc report_eco_timing {label} {
  puts "ECO timing $label"
  report_worst_slack -max -digits 1
  report_tns -max -digits 1
  report_worst_slack -min -digits 1
  report_tns -min -digits 1
  report_checks -path_delay max -scenes slow -format end -group_path_count 5 -digits 1
  report_checks -path_delay min -scenes fast -format end -group_path_count 5 -digits 1
  report_check_types -max_slew -violators -digits 3
}
report_eco_timing "before repair"

# Cells and net connections before the edits
remove_fillers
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

source $::env(FASTROUTE_TCL)
global_route -start_incremental

# Port buffer
# buffer_ports left scan_in[5] unbuffered, and sign-off's electrical check wants a cell between port and logic
insert_buffer -net [get_nets {scan_in[5]}] -buffer_cell BUFx4f_ASAP7_75t_R \
  -buffer_name scan_in_5_port_buffer -net_name scan_in_5_buffered

# Slew, setup and hold
repair_design -verbose
repair_timing -setup -verbose
repair_timing -hold -hold_margin 5 -verbose

# Legalize new and resized cells only
set locked {}
set changed_cells {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[$inst getPlacementStatus] ne "PLACED"} {
    continue
  }
  if {[dict exists $old_masters $name] && [dict get $old_masters $name] eq [[$inst getMaster] getName]} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  } else {
    dict set changed_cells $name 1
  }
}
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
check_placement -verbose
puts "ECO cells new or resized: [dict size $changed_cells]"

# Wires of nets whose pins changed or moved
set changed_nets 0
foreach net [$block getNets] {
  if {[$net isSpecial]} {
    continue
  }
  set name [$net getName]
  set changed [expr {![dict exists $old_pins $name] || [dict get $old_pins $name] ne [net_pins $net]}]
  foreach iterm [$net getITerms] {
    if {[dict exists $changed_cells [[$iterm getInst] getName]]} {
      set changed 1
    }
  }
  set wire [$net getWire]
  if {$changed && $wire ne "NULL"} {
    odb::dbWire_destroy $wire
    incr changed_nets
  }
}
puts "ECO nets rerouted: $changed_nets"

report_eco_timing "after repair, sign-off parasitics on unchanged nets"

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
