# Worst setup paths at SS from the sequencer into the other units, with launch, capture and split point
source [file join [file dirname [info script]] session.tcl]

set sequencer_registers {}
foreach cell [all_registers -cells] {
  if {[string match u_sequencer/* [get_full_name $cell]]} { lappend sequencer_registers $cell }
}

# One path per endpoint. Clock-gate enables and output ports are left out, since they are no register capture.
set candidates {}
foreach path [find_timing_paths -path_delay max -scenes slow -from $sequencer_registers -group_path_count 3000 -endpoint_path_count 1 -sort_by_slack] {
  lappend candidates [list [get_full_name [get_property $path startpoint]] [get_full_name [get_property $path endpoint]] [get_property $path slack]]
}
set paths {}
set skipped 0
foreach candidate $candidates {
  lassign $candidate start_name end_name slack
  if {[string match u_sequencer/* $end_name]} { continue }
  if {![llength [get_pins -quiet $end_name]] || ![is_flop_pin [get_full_name [get_cells -of_objects [get_pins $end_name]]]/CLK]} {
    incr skipped
    continue
  }
  if {[llength $paths] < 20} { lappend paths $candidate }
}

set out [open $prefix.sequencer_paths.rpt w]
puts $out [path_header]
set index 0
set derated_values {}
set nominal_values {}
set crpr_values {}
set starts {}
foreach path $paths {
  incr index
  lassign $path start_name end_name slack
  lassign [path_row $index $start_name $end_name $slack] derated nominal crpr line
  lappend derated_values $derated
  lappend nominal_values $nominal
  if {[string is double -strict $crpr]} { lappend crpr_values $crpr }
  dict incr starts [file dirname $start_name]
  puts $out $line
  flush $out
}
puts $out [format "%d sequencer paths into other units from %d candidates (%d clock-gate or port endpoints left out)" \
  $index [llength $candidates] $skipped]
if {$index && [llength $crpr_values]} {
  puts $out [format "launch (late) minus capture (early) %.1f .. %.1f ps, mid %.1f .. %.1f ps, CRPR %.1f .. %.1f ps over %d paths" \
    [tcl::mathfunc::min {*}$derated_values] [tcl::mathfunc::max {*}$derated_values] \
    [tcl::mathfunc::min {*}$nominal_values] [tcl::mathfunc::max {*}$nominal_values] \
    [tcl::mathfunc::min {*}$crpr_values] [tcl::mathfunc::max {*}$crpr_values] [llength $crpr_values]]
}
puts $out "launching registers (paths): $starts"
close $out

# Branches of the launching registers
set out [open $prefix.sequencer_branches.rpt w]
foreach register [lrange [dict keys $starts] 0 7] {
  puts $out "launch $register/CLK"
  puts $out [join [branch_lines [sta::sta_to_db_pin [get_pins $register/CLK]]] "\n"]
  puts $out ""
}
close $out
puts "sequencer paths written to $prefix.sequencer_paths.rpt"
