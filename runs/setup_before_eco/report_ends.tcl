# Shared report of ends_global_route.tcl, ends_routed.tcl and ends_tree_step.tcl: worst slack, the
# endpoints below 40 ps into the file ANA_OUT (if given), the clock arrival of the pins listed in the
# file ANA_PINS and the wire capacitance of the nets listed in the file ANA_NETS (if given)
report_wns
if {[info exists ::env(ANA_OUT)]} {
  set out [open $::env(ANA_OUT) w]
  foreach path [find_timing_paths -path_delay max -group_path_count 3000 -endpoint_path_count 1 -slack_max 40 -sort_by_slack] {
    puts $out "[get_full_name [get_property $path endpoint]] [get_property $path slack]"
  }
  close $out
}
set stream [open $::env(ANA_PINS)]
set pins [split [string trim [read $stream]] "\n"]
close $stream
foreach pin $pins {
  puts "arrival $pin [get_property [get_pins $pin] arrival_max_rise]"
}
if {[info exists ::env(ANA_NETS)]} {
  set stream [open $::env(ANA_NETS)]
  foreach net [split [string trim [read $stream]] "\n"] {
    report_net -digits 2 $net
  }
  close $stream
}
