# Two instances of the macro from its views alone, abutted, supplied and timed across at one corner
set design culcairn_scu
set views $::env(VIEWS_DIR)
set work $::env(VIEWS_WORK)
set tag [string tolower [dict get {slow SS fast FF} $::env(VIEWS_CORNER)]]
set platform [expr {[info exists ::env(PLATFORM_DIR)] ? $::env(PLATFORM_DIR) : "$::env(FLOW_HOME)/platforms/asap7"}]
set technology $platform/lef/asap7_tech_1x_201209.lef
foreach path [list $technology $views/$design.lef $views/${design}_$tag.lib $views/${design}_${tag}_early.lib] {
  if {![file isfile $path]} {
    error "views integration: missing $path"
  }
}

# Pair of cores: A's stream output drives B's stream input, both on one clk
file mkdir $work
set netlist $work/pair_$tag.v
set stream [open $netlist w]
puts $stream "module pair (clk, pclk);
  input clk;
  input pclk;
  wire \[255:0\] link;
  $design core_a (.clk(clk), .pclk(pclk), .m_axis_tdata(link));
  $design core_b (.clk(clk), .pclk(pclk), .s_axis_tdata(link));
endmodule"
close $stream

# The kit's technology LEF leaves the OVERLAP layer out, which drops the L from the abstract, so the layer is
# added before the abstract is read
read_lef $technology
if {[[ord::get_db_tech] findLayer OVERLAP] eq "NULL"} {
  odb::dbTechLayer_create [ord::get_db_tech] OVERLAP OVERLAP
}
read_lef $views/$design.lef
read_liberty -max $views/${design}_$tag.lib
read_liberty -min $views/${design}_${tag}_early.lib
read_verilog $netlist
link_design pair

# Placement at the outlines
# B is mirrored about the y axis and abuts A's east edge, so that the two notches form one opening above the
# shared edge and each core keeps its stream ports on the south edge
set block [ord::get_db_block]
set core_a [$block findInst core_a]
set core_b [$block findInst core_b]
set width [[$core_a getMaster] getWidth]
$core_a setOrient R0
$core_a setLocation 0 0
$core_b setOrient MY
$core_b setLocation $width 0
foreach instance [list $core_a $core_b] {
  $instance setPlacementStatus FIRM
}
if {[[$core_a getBBox] xMax] != [[$core_b getBBox] xMin] || [[$core_a getBBox] yMin] != [[$core_b getBBox] yMin]} {
  error "views integration: core_b does not abut core_a's east edge"
}

# Outlines from the OVERLAP rectangles, placed; they must touch and must not overlap
proc outline {instance} {
  set location [$instance getLocation]
  set width [[$instance getMaster] getWidth]
  set found {}
  foreach box [[$instance getMaster] getObstructions] {
    if {[[$box getTechLayer] getName] ne "OVERLAP"} {
      continue
    }
    set x0 [$box xMin]
    set x1 [$box xMax]
    if {[$instance getOrient] eq "MY"} {
      lassign [list [expr {$width - $x1}] [expr {$width - $x0}]] x0 x1
    }
    lappend found [list [expr {[lindex $location 0] + $x0}] [expr {[lindex $location 1] + [$box yMin]}] \
                        [expr {[lindex $location 0] + $x1}] [expr {[lindex $location 1] + [$box yMax]}]]
  }
  if {![llength $found]} {
    error "views integration: [$instance getName] has no OVERLAP rectangle"
  }
  return $found
}
set touching 0
foreach a [outline $core_a] {
  foreach b [outline $core_b] {
    set overlap_x [expr {min([lindex $a 2], [lindex $b 2]) - max([lindex $a 0], [lindex $b 0])}]
    set overlap_y [expr {min([lindex $a 3], [lindex $b 3]) - max([lindex $a 1], [lindex $b 1])}]
    if {$overlap_x > 0 && $overlap_y > 0} {
      error "views integration: the outlines overlap at $a and $b"
    }
    if {$overlap_x == 0 && $overlap_y > 0} {
      incr touching
    }
  }
}
if {!$touching} {
  error "views integration: the outlines do not touch"
}
puts "views integration $tag: core_a R0 at (0, 0), core_b MY at ([ord::dbu_to_microns $width], 0), outlines abut"

# Supplies
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
foreach instance [list $core_a $core_b] {
  set supplies 0
  foreach terminal [$instance getITerms] {
    if {[[$terminal getMTerm] getSigType] ni {POWER GROUND}} {
      continue
    }
    incr supplies
    if {[$terminal getNet] eq "NULL"} {
      error "views integration: [$instance getName]/[[$terminal getMTerm] getName] has no net"
    }
  }
  if {$supplies < 2} {
    error "views integration: [$instance getName] has $supplies supply pins"
  }
}
puts "views integration $tag: every supply pin of core_a and core_b on VDD or VSS"

# Timing across the pair, with the tree inside each model
create_clock -name clk -period 1000 [get_ports clk]
set_propagated_clock [all_clocks]
foreach side {max min} {
  set ends [sta::find_timing_paths -through [get_pins core_a/m_axis_tdata\[0\]] -path_delay $side -group_path_count 1]
  if {![llength $ends] || [[lindex $ends 0] is_unconstrained] || ![[lindex $ends 0] is_check]} {
    error "views integration: the $side path from core_a to core_b is unconstrained"
  }
  set end [lindex $ends 0]
  puts [format "views integration %s: %s path core_a/m_axis_tdata\[0\] to %s, arrival %.1f, required %.1f, slack %.1f ps" \
          $tag $side [get_full_name [$end pin]] [sta::time_sta_ui [$end data_arrival_time]] \
          [sta::time_sta_ui [$end data_required_time]] [sta::time_sta_ui [$end slack]]]
}
report_checks -through [get_pins core_a/m_axis_tdata\[0\]] -path_delay min_max
