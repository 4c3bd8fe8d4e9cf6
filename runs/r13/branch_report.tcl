# Clock latency over the sinks, the worst register-to-register setup paths and their branches
source [file join [file dirname [info script]] session.tcl]

# Latency over all sinks, registers and SRAM pins apart
set out [open $prefix.latency.rpt w]
set all [dict get [::clock_arrival::latencies {}] clk]
foreach scene {slow fast} {
  set flops {}
  set srams {}
  set ranked {}
  dict for {pin corners} $all {
    set value [sta::time_sta_ui [dict get $corners $scene]]
    if {[get_property [$pin instance] ref_name] eq "fakeram_256x128"} {
      lappend srams $value
    } else {
      lappend flops $value
      lappend ranked [list $value [get_full_name $pin]]
    }
  }
  set ranked [lsort -real -index 0 $ranked]
  foreach {label values} [list flops $flops srams $srams] {
    set mean [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]
    puts $out [format "clk %-5s %-6s %6d sinks  latency min %6.1f mean %6.1f max %6.1f ps  spread %5.1f" $scene $label \
      [llength $values] [tcl::mathfunc::min {*}$values] $mean [tcl::mathfunc::max {*}$values] \
      [expr {[tcl::mathfunc::max {*}$values] - [tcl::mathfunc::min {*}$values]}]]
  }
  puts $out [format "clk %-5s earliest flops: %s" $scene [join [lmap item [lrange $ranked 0 2] {format "%s %.1f" {*}[lreverse $item]}] ", "]]
  puts $out [format "clk %-5s latest flops:   %s" $scene [join [lmap item [lrange $ranked end-2 end] {format "%s %.1f" {*}[lreverse $item]}] ", "]]
}
close $out
foreach scene {slow fast} {
  report_clock_skew -setup -scenes $scene -digits 1 >> $prefix.latency.rpt
  report_clock_skew -hold -scenes $scene -digits 1 >> $prefix.latency.rpt
  report_clock_latency -scenes $scene -digits 1 >> $prefix.latency.rpt
}
puts "latency written to $prefix.latency.rpt"

# Worst register-to-register setup paths at SS, one per endpoint
# Path ends are read into names first, since a later timing query frees them.
set candidates {}
foreach path [find_timing_paths -path_delay max -scenes slow -group_path_count 400 -endpoint_path_count 1 -sort_by_slack] {
  lappend candidates [list [get_full_name [get_property $path startpoint]] [get_full_name [get_property $path endpoint]] [get_property $path slack]]
}
set paths {}
set skipped 0
foreach candidate $candidates {
  lassign $candidate start_name end_name slack
  set start_pin [get_pins -quiet $start_name]
  set end_pin [get_pins -quiet $end_name]
  if {![llength $start_pin] || ![llength $end_pin] || ![is_flop_pin [get_full_name [get_cells -of_objects $start_pin]]/CLK] \
      || ![is_flop_pin [get_full_name [get_cells -of_objects $end_pin]]/CLK]} {
    incr skipped
    continue
  }
  if {[llength $paths] < 20} {
    lappend paths $candidate
  }
}

set out [open $prefix.worst_paths.rpt w]
puts $out [path_header]
set index 0
set launch_pins {}
set capture_pins {}
set derated_values {}
set nominal_values {}
foreach path $paths {
  incr index
  lassign $path start_name end_name slack
  lassign [path_row $index $start_name $end_name $slack] derated nominal crpr line
  lappend derated_values $derated
  lappend nominal_values $nominal
  lappend launch_pins [get_full_name [get_cells -of_objects [get_pins $start_name]]]/CLK
  lappend capture_pins [get_full_name [get_cells -of_objects [get_pins $end_name]]]/CLK
  puts $out $line
  flush $out
}
if {$index} {
  puts $out [format "%d register-to-register paths (%d port, clock-gate or SRAM paths above them left out)" $index $skipped]
  puts $out [format "launch (late) minus capture (early) %.1f .. %.1f ps, mid %.1f .. %.1f ps" \
    [tcl::mathfunc::min {*}$derated_values] [tcl::mathfunc::max {*}$derated_values] \
    [tcl::mathfunc::min {*}$nominal_values] [tcl::mathfunc::max {*}$nominal_values]]
}
set setup_slack [get_property [lindex [find_timing_paths -path_delay max -scenes slow -group_path_count 1 -sort_by_slack] 0] slack]
set hold_slack [get_property [lindex [find_timing_paths -path_delay min -scenes fast -group_path_count 1 -sort_by_slack] 0] slack]
puts $out [format "setup WNS at SS %.1f ps, hold WNS at FF %.1f ps" $setup_slack $hold_slack]
close $out
report_tns -max -digits 1 >> $prefix.worst_paths.rpt
report_worst_slack -max -digits 1 >> $prefix.worst_paths.rpt
report_worst_slack -min -digits 1 >> $prefix.worst_paths.rpt
report_tns -min -digits 1 >> $prefix.worst_paths.rpt

# Branches of the distinct launch and capture registers on those paths
set out [open $prefix.branches.rpt w]
foreach {kind pins} [list launch [lsort -unique $launch_pins] capture [lsort -unique $capture_pins]] {
  foreach pin_name [lrange $pins 0 7] {
    puts $out "$kind $pin_name"
    puts $out [join [branch_lines [sta::sta_to_db_pin [get_pins $pin_name]]] "\n"]
    puts $out ""
  }
}
close $out

# The worst path with its clock paths expanded
report_checks -path_delay max -scenes slow -format full_clock_expanded -fields {fanout capacitance slew} -digits 1 > $prefix.worst_path_expanded.rpt
puts "branch report written to $out_dir"
