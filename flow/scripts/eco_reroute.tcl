# ECO routing repair from sign-off's routing report on the final database

package require json
set start [clock seconds]
set report_dir $::env(SCU_REROUTE_REPORT)

# Sign-off's verdict on the routing group
# The nets come from sign-off's report alone, because the detailed router drops a miss whose shapes were
# all fixed while it ran (a wire held FIXED by the ECO beside a cell's pin on M2), so its own count is
# clean over such a miss.
set report_file $report_dir/report.json
if {![file readable $report_file]} {
  error "eco_reroute: no sign-off report $report_file"
}
set stream [open $report_file]
if {[catch {json::json2dict [read $stream]} report]} {
  error "eco_reroute: $report_file does not parse: $report"
}
close $stream
if {![dict exists $report checks routing status] || ![dict exists $report checks routing items]} {
  error "eco_reroute: $report_file holds no routing check"
}
set routing_status [dict get $report checks routing status]
if {$routing_status ne "fail"} {
  error "eco_reroute: the routing check in $report_file is '$routing_status', not a failure with misses to route"
}

# Failed items
# Each must be a rule miss, rules/RULE/LAYER, with its count of misses in the violations file, or a short
# of sign-off's own trace whose two nets the violations file also lists under a Short rule, so that
# routing those nets again repairs it. In run r27 the trace found one short, between a clock wire that
# the ECO held and a net of its hold step, which the rule check listed as Short and Cut Short misses of
# the same two nets. An open, or a short that no Short miss names, is not repaired here.
set violations_file [file join $report_dir routing violations.txt]
set expected {}
set shorts {}
foreach item [dict get $report checks routing items] {
  set name [dict get $item name]
  set text [dict get $item text]
  if {[dict get $item status] eq "pass"} {
    continue
  }
  if {$name eq "shorts"} {
    if {![regexp {^(\d+) shorts?: (.+?)(?: and (\d+) more)?$} $text -> short_count listed more]} {
      error "eco_reroute: routing item 'shorts' does not parse: $text"
    }
    foreach entry [split [string map {", " "\n"} $listed] "\n"] {
      if {![regexp {^(\S+) to (\S+) on (\S+) at (-?[\d.]+) (-?[\d.]+) um$} $entry -> net_a net_b layer x y]} {
        error "eco_reroute: short '$entry' in routing item 'shorts' does not parse: $text"
      }
      lappend shorts [list $net_a $net_b $layer $x $y]
    }
    set unnamed [expr {$more eq "" ? 0 : $more}]
    if {[llength $shorts] + $unnamed != $short_count} {
      error "eco_reroute: routing item 'shorts' counts $short_count and names [llength $shorts] plus $unnamed: $text"
    }
    continue
  }
  if {![regexp {^rules/([^/]+)/([^/]+)$} $name -> rule layer]} {
    error "eco_reroute: routing item '$name' failed and is not a rule miss: $text"
  }
  if {![regexp {^(\d+) in (\S+): } $text -> count path] || ![string match */routing/violations.txt $path]} {
    error "eco_reroute: routing item '$name' does not parse: $text"
  }
  dict set expected "$rule $layer" $count
}
if {[dict size $expected] == 0} {
  error "eco_reroute: the routing check failed without a failed item in $report_file"
}

# Misses, one a line: RULE/LAYER: SOURCE and SOURCE at X Y um
if {![file readable $violations_file]} {
  error "eco_reroute: no violations file $violations_file"
}
set stream [open $violations_file]
set misses {}
set found {}
set line_number 0
while {[gets $stream line] >= 0} {
  incr line_number
  if {![regexp {^([^:]+)/([^/:]+): (\S.*) at (-?[\d.]+) (-?[\d.]+) um$} $line -> rule layer sources x y]} {
    close $stream
    error "eco_reroute: line $line_number of $violations_file does not parse: '$line'"
  }
  set sources [split [string map [list " and " "\n"] $sources] "\n"]
  lappend misses [dict create rule $rule layer $layer sources $sources x $x y $y]
  dict incr found "[string map {" " _} $rule] $layer"
}
close $stream
if {[lsort -stride 2 $found] ne [lsort -stride 2 $expected]} {
  error "eco_reroute: $violations_file holds misses $found, the report counts $expected"
}

# Every short that the trace names must be a Short miss of the same two nets, and a trace that names only
# some of its shorts needs Short misses at all
set short_misses {}
foreach miss $misses {
  if {[string match "*Short" [dict get $miss rule]]} {
    lappend short_misses [lsort [dict get $miss sources]]
  }
}
foreach short $shorts {
  lassign $short net_a net_b layer x y
  if {[lsearch -exact $short_misses [lsort [list $net_a $net_b]]] < 0} {
    error "eco_reroute: the short of $net_a to $net_b on $layer at $x $y um is no Short miss in $violations_file"
  }
  puts "ECO reroute: short of $net_a to $net_b on $layer at $x $y um, listed as a Short miss"
}
if {[info exists unnamed] && $unnamed > 0 && [llength $short_misses] == 0} {
  error "eco_reroute: the trace counts shorts that it does not name, and $violations_file lists no Short miss"
}

# Database
source $::env(SCRIPTS_DIR)/load.tcl
source_env_var_if_exists PLATFORM_TCL
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db {*}[hier_options] $::env(SCU_REROUTE_ODB)
set block [ord::get_db_block]

# Nets of each miss
# The report prints names without the database's escapes, so g_lane[0].u_lane/net14460 is looked up as
# g_lane\[0\].u_lane/net14460 when the plain name is no net. Cells, pins, obstructions and supply nets
# among the sources are left out, and a miss without a routed signal net stops the stage.
set nets {}
foreach miss $misses {
  set miss_nets {}
  foreach source [dict get $miss sources] {
    set net [$block findNet $source]
    if {$net eq "NULL"} {
      set net [$block findNet [string map {[ \\[ ] \\]} $source]]
    }
    if {$net ne "NULL" && ![$net isSpecial] && [$net getSigType] ni {POWER GROUND} && [$net getWire] ne "NULL"} {
      lappend miss_nets $net
    }
  }
  puts "ECO reroute: [dict get $miss rule] on [dict get $miss layer] at [dict get $miss x] [dict get $miss y] um:\
    [join [dict get $miss sources] { and }]"
  if {[llength $miss_nets] == 0} {
    error "eco_reroute: no routed signal net among the sources of this miss"
  }
  foreach net $miss_nets {
    dict set nets [$net getName] $net
  }
}

# Routing again
source $::env(PLATFORM_DIR)/fastroute.tcl
global_route -start_incremental
dict for {name net} $nets {
  odb::dbWire_destroy [$net getWire]
}
global_route -end_incremental
set drc_report $::env(REPORTS_DIR)/[file tail $report_dir]_reroute_drc.rpt
detailed_route -output_drc $drc_report -verbose 1
if {![design_is_routed -verbose]} {
  error "eco_reroute: nets are left unrouted"
}
if {[file exists $drc_report] && [file size $drc_report] > 0} {
  error "eco_reroute: the router left violations in $drc_report"
}
dict for {name net} $nets {
  puts "ECO reroute: $name routed again, [llength [$net getITerms]] pins[expr {[$net getSigType] eq "CLOCK" ? ", clock" : ""}]"
}

orfs_write_db $::env(RESULTS_DIR)/6_1_fill.odb
puts "ECO reroute: [llength $misses] misses, [dict size $nets] nets, [expr {[clock seconds] - $start}] s"
