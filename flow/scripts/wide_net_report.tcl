# Wide-net slew report: extracted against estimated slew on the signal nets of a routed layout
# Run through the flow's run target on a layout with 6_final.odb and 6_final.spef (make flow-wide-nets).
# For every signal net of more than SCU_WIDE_NET_PINS pins it writes the worst input-pin slew at SS from
# the extraction and from the placement estimate on the same placement, then a summary by pin count.
source $::env(SCRIPTS_DIR)/load.tcl
load_design 6_final.odb 6_final.sdc
set_propagated_clock [all_clocks]
set spef $::env(RESULTS_DIR)/6_final.spef
if {![file exists $spef]} {
  error "wide-net report: no extraction at $spef"
}
read_spef -corner slow $spef
set block [ord::get_db_block]
set threshold $::env(SCU_WIDE_NET_PINS)

set wide {}
foreach net [$block getNets] {
  if {[$net isSpecial] || [$net getSigType] eq "CLOCK"} {
    continue
  }
  set pins [llength [$net getITerms]]
  if {$pins > $threshold} {
    lappend wide [list [$net getName] $pins]
  }
}
proc worst_slew {name} {
  set worst 0
  foreach pin [get_pins -quiet -of_objects [get_nets $name] -filter "direction==input"] {
    set worst [expr {max($worst, [get_property $pin slew_max_rise], [get_property $pin slew_max_fall])}]
  }
  return $worst
}
set extracted {}
foreach entry $wide {
  dict set extracted [lindex $entry 0] [worst_slew [lindex $entry 0]]
}
estimate_parasitics -placement
set out [open $::env(REPORTS_DIR)/scu_wide_nets.rpt w]
puts $out "# signal nets of more than $threshold pins: net, pins, worst input slew at SS extracted and estimated (ps)"
set buckets {}
foreach entry $wide {
  lassign $entry name pins
  set routed [dict get $extracted $name]
  set estimate [worst_slew $name]
  puts $out [format "%s %d %.1f %.1f" $name $pins $routed $estimate]
  set bucket [expr {$pins <= 32 ? "up to 32" : ($pins < 64 ? "33 to 63" : "64 or more")}]
  dict lappend buckets $bucket [list $routed $estimate]
}
foreach bucket {"up to 32" "33 to 63" "64 or more"} {
  if {![dict exists $buckets $bucket]} {
    puts $out "summary $bucket pins: no net"
    continue
  }
  set rows [dict get $buckets $bucket]
  set worst 0
  set ratio_sum 0
  set ratio_max 0
  set counted 0
  foreach row $rows {
    lassign $row routed estimate
    set worst [expr {max($worst, $routed)}]
    if {$estimate > 0} {
      set ratio [expr {$routed / $estimate}]
      set ratio_sum [expr {$ratio_sum + $ratio}]
      set ratio_max [expr {max($ratio_max, $ratio)}]
      incr counted
    }
  }
  puts $out [format "summary %s pins: %d nets, worst extracted %.1f ps, extracted/estimated mean %.2f max %.2f" \
    $bucket [llength $rows] $worst [expr {$counted ? $ratio_sum / $counted : 0}] $ratio_max]
}
close $out
puts "wide-net report: [llength $wide] nets, $::env(REPORTS_DIR)/scu_wide_nets.rpt"
