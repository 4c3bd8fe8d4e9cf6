# Layout, constraints and parasitics for the clock reports, loaded once per session
if {[info exists ::clock_session_stage]} { return }

source $::env(SCRIPTS_DIR)/load.tcl
set ::clock_session_stage $::env(SCU_REPORT_STAGE)
load_design $::clock_session_stage.odb $::clock_session_stage.sdc
set_propagated_clock [all_clocks]
if {[info exists ::env(SIGNOFF_SDC)]} {
  source $::env(SIGNOFF_SDC)
} else {
  source /opt/signoff/sdc.tcl
}
set out_dir $::env(CTS_OUT)
file mkdir $out_dir
set prefix $out_dir/$::clock_session_stage

# Parasitics
switch $::env(SCU_PARASITICS) {
  placement {
    set_wire_rc -clock -layer M5
    estimate_parasitics -placement
  }
  extracted {
    read_spef -corner slow $::env(RESULTS_DIR)/$::clock_session_stage.spef
    read_spef -corner fast $::env(RESULTS_DIR)/$::clock_session_stage.spef
  }
  default {
    error "SCU_PARASITICS must be placement or extracted"
  }
}
sta::worst_slack_cmd max
set block [ord::get_db_block]
set units [$block getDbUnitsPerMicron]

# Arrival of the rising clock at a pin in ps: side min or max, or mid (between early and late)
proc arrival {pin corner side} {
  set vertex [lindex [$pin vertices] 0]
  if {$side eq "mid"} {
    set found [::clock_arrival::at_vertex $vertex rise 1]
    if {![dict exists $found clk $corner]} { return -1 }
    return [sta::time_sta_ui [dict get $found clk $corner]]
  }
  set found [::clock_arrival::edges $vertex rise $side]
  set key [list clk $corner rise]
  if {![dict exists $found $key]} { return -1 }
  return [sta::time_sta_ui [dict get $found $key]]
}

proc location {inst} {
  lassign [$inst getLocation] x y
  return [format "(%.1f, %.1f)" [expr {$x / double($::units)}] [expr {$y / double($::units)}]]
}

proc net_hpwl {net} {
  set xs {}
  set ys {}
  foreach iterm [$net getITerms] {
    lassign [[$iterm getInst] getLocation] x y
    lappend xs $x
    lappend ys $y
  }
  if {![llength $xs]} { return 0 }
  return [expr {([tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] + [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]) / double($::units)}]
}

# Clock cells from the port to a clock pin, as odb iterms (input, output, ..., sink)
proc clock_chain {sink_iterm} {
  set chain [list $sink_iterm]
  set iterm $sink_iterm
  for {set depth 0} {$depth < 40} {incr depth} {
    set net [$iterm getNet]
    if {$net eq "NULL"} { break }
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} { break }
    set inst [$driver getInst]
    set input ""
    foreach name {A CLK} {
      set candidate [$inst findITerm $name]
      if {$candidate ne "NULL"} { set input $candidate; break }
    }
    if {$input eq ""} { break }
    lappend chain $driver $input
    set iterm $input
  }
  return [lreverse $chain]
}

proc iterm_name {iterm} {
  return [[$iterm getInst] getName]/[[$iterm getMTerm] getName]
}

proc sta_pin {iterm} {
  return [get_pins [iterm_name $iterm]]
}

# Last driver pin that two clock pins share, with its depth in cells below the port (0 is the port net)
proc split_point {launch_iterm capture_iterm} {
  set launch_chain [clock_chain $launch_iterm]
  set capture_chain [clock_chain $capture_iterm]
  set common ""
  set depth 0
  foreach a $launch_chain b $capture_chain {
    if {$a eq "" || $b eq "" || $a ne $b} { break }
    if {[$a isOutputSignal]} {
      set common $a
      incr depth
    }
  }
  return [list $common $depth]
}

# One line per cell of the branch: input arrival, output arrival and the net it drives
proc branch_lines {sink_iterm} {
  set lines {}
  lappend lines [format "  %-52s %-22s %-16s %5s %7s | %7s %7s %7s | %7s %7s" \
    pin cell location fanout hpwl_um "SS min" "SS max" "SS mid" "FF min" "FF max"]
  foreach iterm [clock_chain $sink_iterm] {
    set inst [$iterm getInst]
    set pin [sta_pin $iterm]
    set fanout ""
    set hpwl ""
    if {[$iterm isOutputSignal]} {
      set net [$iterm getNet]
      set fanout [expr {[llength [$net getITerms]] - 1}]
      set hpwl [format %.1f [net_hpwl $net]]
    }
    lappend lines [format "  %-52s %-22s %-16s %5s %7s | %7.1f %7.1f %7.1f | %7.1f %7.1f" \
      [iterm_name $iterm] [[$inst getMaster] getName] [location $inst] $fanout $hpwl \
      [arrival $pin slow min] [arrival $pin slow max] [arrival $pin slow mid] [arrival $pin fast min] [arrival $pin fast max]]
  }
  return $lines
}

# Clock reconvergence pessimism credited on the worst SS setup path between two pins, from report_checks
proc path_crpr {start_name end_name} {
  set cell [get_cells -of_objects [get_pins $start_name]]
  sta::redirect_string_begin
  catch {report_checks -path_delay max -scenes slow -from $cell -to [get_pins $end_name] -digits 2}
  set text [sta::redirect_string_end]
  if {[regexp {(-?[0-9.]+)\s+[-0-9.]+\s+clock reconvergence pessimism} $text -> value]} {
    return $value
  }
  return n/a
}

# Launch and capture figures of one register-to-register path, as a formatted row
proc path_row {index start_name end_name slack} {
  set launch_cell [get_cells -of_objects [get_pins $start_name]]
  set capture_cell [get_cells -of_objects [get_pins $end_name]]
  set launch_pin [get_pins [get_full_name $launch_cell]/CLK]
  set capture_pin [get_pins [get_full_name $capture_cell]/CLK]
  set late [arrival $launch_pin slow max]
  set early [arrival $capture_pin slow min]
  set nominal [expr {[arrival $launch_pin slow mid] - [arrival $capture_pin slow mid]}]
  lassign [split_point [sta::sta_to_db_pin $launch_pin] [sta::sta_to_db_pin $capture_pin]] split depth
  if {$split eq ""} {
    set split_name port
    set split_mid 0.0
    set split_spread 0.0
  } else {
    set pin [sta_pin $split]
    set split_name [iterm_name $split]
    set split_mid [arrival $pin slow mid]
    set split_spread [expr {[arrival $pin slow max] - [arrival $pin slow min]}]
  }
  set crpr [path_crpr $start_name $end_name]
  set derated [expr {$late - $early}]
  if {[string is double -strict $crpr]} {
    set left [format %.1f [expr {$derated - $crpr}]]
    set crpr [format %.1f $crpr]
  } else {
    set left n/a
  }
  return [list $derated $nominal $crpr [format "%-3d %-46s %-52s %7.1f %7.1f %7.1f %7.1f %7.1f %7s %7.1f %7s  %2d %-40s %7.1f" \
    $index $start_name $end_name $slack $late $early $derated $nominal $crpr $split_spread $left \
    $depth $split_name $split_mid]]
}

proc path_header {} {
  return [format "%-3s %-46s %-52s %7s %7s %7s %7s %7s %7s %7s %7s  %2s %-40s %7s" n startpoint endpoint slack \
    "L max" "C min" "L-C" "mid L-C" CRPR "split" "left" lvl "split pin" "split mid"]
}

# A clock pin's cell is a flip-flop that captures data (no clock gate, SRAM or port)
proc is_flop_pin {name} {
  set pin [get_pins -quiet $name]
  if {![llength $pin]} { return 0 }
  set cell [get_cells -of_objects $pin]
  set ref [get_property $cell ref_name]
  if {[string match ICG* $ref] || [string match fakeram* $ref]} { return 0 }
  return [llength [get_pins -quiet [get_full_name $cell]/CLK]]
}
