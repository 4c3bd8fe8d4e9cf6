# ECO stage after the timing rounds: nets named in SCU_REROUTE_LIST lose their wires and are routed again
# together, on the database that the rounds kept (SCU_REROUTE_ODB), which is written as 6_1_fill.odb.
#
# Each line of the list names the nets of one routing-rule miss that the sign-off command's routing report
# gave on an earlier run of the same flow, with that run's name in a comment. The router's own check does
# not see such a miss on the routed database (a second detailed_route over it reports none), so its nets
# are taken from the list. A listed net that this database does not hold, or holds without a wire, is
# printed and counted; the stage then routes the others. Cells, fill and every other wire stay as they are.

source $::env(SCRIPTS_DIR)/load.tcl
source_env_var_if_exists PLATFORM_TCL
source $::env(SCRIPTS_DIR)/read_liberty.tcl
set start [clock seconds]

read_db {*}[hier_options] $::env(SCU_REROUTE_ODB)
set block [ord::get_db_block]

# The list: net names, '#' to the end of a line is a comment
set stream [open $::env(SCU_REROUTE_LIST)]
set names {}
set line_number 0
while {[gets $stream line] >= 0} {
  incr line_number
  set text [string trim [lindex [split $line "#"] 0]]
  if {$text eq ""} {
    continue
  }
  foreach name $text {
    if {![regexp {^[A-Za-z0-9_/\[\]\.\\$]+$} $name]} {
      error "eco_reroute: line $line_number of $::env(SCU_REROUTE_LIST) names no net: '$name'"
    }
    lappend names $name
  }
}
close $stream

set nets {}
set absent {}
foreach name [lsort -unique $names] {
  set net [$block findNet $name]
  if {$net eq "NULL" || [$net getWire] eq "NULL" || [$net isSpecial] || [$net getSigType] eq "CLOCK"} {
    lappend absent $name
  } else {
    lappend nets $net
  }
}
puts "ECO reroute: [llength $names] nets listed, [llength $nets] to route again, [llength $absent] not in this database as routed signal nets"
foreach name $absent {
  puts "ECO reroute: not routed again (absent, unrouted, special or clock): $name"
}

if {[llength $nets] > 0} {
  source $::env(PLATFORM_DIR)/fastroute.tcl
  global_route -start_incremental
  foreach net $nets {
    odb::dbWire_destroy [$net getWire]
  }
  global_route -end_incremental
  detailed_route -output_drc $::env(REPORTS_DIR)/5_5_reroute_drc.rpt -verbose 1
  if {![design_is_routed -verbose]} {
    error "ECO reroute left nets unrouted"
  }
  if {[file exists $::env(REPORTS_DIR)/5_5_reroute_drc.rpt] && [file size $::env(REPORTS_DIR)/5_5_reroute_drc.rpt] > 0} {
    error "ECO reroute: the router left violations in $::env(REPORTS_DIR)/5_5_reroute_drc.rpt"
  }
  foreach net $nets {
    puts "ECO reroute: [$net getName] routed again, [llength [$net getITerms]] pins"
  }
}

orfs_write_db $::env(RESULTS_DIR)/6_1_fill.odb
puts "ECO reroute step: [expr {[clock seconds] - $start}] s"
