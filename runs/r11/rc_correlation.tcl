# Wire RC of the placement and global-route estimates against the routed extraction, slow corner
#
#   RC_EXTRACTED_ODB, RC_EXTRACTED_SPEF   routed layout and its SPEF (6_final)
#   RC_ESTIMATE_ODB                       layout after global route (5_1_grt), with its guides
#   RC_SDC                                flow constraints, read with clock_tree_built set
#   RC_WORK                               folder for the session files
#   RC_REPORT                             tables, written by the parent session
#   RC_PATHS                              worst setup paths taken (200)
#   RC_REUSE                              set to keep finished sessions' files
#
# The parent session runs one child for each set of parasitics and then compares their files.

set work $::env(RC_WORK)
file mkdir $work
set path_count [expr {[info exists ::env(RC_PATHS)] ? $::env(RC_PATHS) : 200}]
set sources {extracted global_routing placement}

if {![info exists ::env(RC_SESSION)]} {
  # Child sessions, the extracted one first since it picks the paths
  # RC_REUSE keeps the files of sessions that have finished before
  foreach source $sources {
    if {[info exists ::env(RC_REUSE)] && [file exists $work/$source.done]} {
      continue
    }
    set ::env(RC_SESSION) $source
    set log $work/$source.log
    if {[catch {exec openroad -no_init -no_splash -threads 2 -exit [info script] >& $log} message]} {
      puts "rc correlation: $source session failed, see $log"
      exit 1
    }
    if {![file exists $work/$source.done]} {
      puts "rc correlation: $source session left no result, see $log"
      exit 1
    }
  }
  unset -nocomplain ::env(RC_SESSION)
} else {
  set source $::env(RC_SESSION)
  file delete $work/$source.done

  # Slow-corner libraries, the SRAM last since the session takes its units from the first library
  set platform [expr {[info exists ::env(PLATFORM_DIR)] ? $::env(PLATFORM_DIR) : "$::env(FLOW_HOME)/platforms/asap7"}]
  foreach flavour {L R SL} {
    foreach {group release} {AO 211120 INVBUF 220122 OA 211120 SIMPLE 211120} {
      read_liberty $platform/lib/NLDM/asap7sc7p5t_${group}_${flavour}VT_SS_nldm_$release.lib.gz
    }
    read_liberty $platform/lib/NLDM/asap7sc7p5t_SEQ_${flavour}VT_SS_nldm_220123.lib
  }
  read_liberty $platform/lib/NLDM/fakeram_256x128.lib

  # Design, constraints and parasitics
  if {$source eq "extracted"} {
    read_db $::env(RC_EXTRACTED_ODB)
  } else {
    read_db $::env(RC_ESTIMATE_ODB)
  }
  set ::clock_tree_built 1
  read_sdc $::env(RC_SDC)
  set_propagated_clock [all_clocks]
  source $platform/setRC.tcl
  switch $source {
    extracted {
      read_spef $::env(RC_EXTRACTED_SPEF)
    }
    global_routing {
      estimate_parasitics -global_routing
    }
    placement {
      # as the clock tree stage times it
      set_wire_rc -clock -layer M5
      estimate_parasitics -placement
    }
  }
  set_cmd_units -time ps -capacitance fF
  set scene [sta::cmd_scene]
  report_worst_slack -max -digits 1
  report_tns -max -digits 1

  # Points of a path: pin, edge, arrival, and the load of the net at each pin
  # A path is written as soon as it is found, since the next search frees it
  proc write_path {stream index path_end scene} {
    set required [sta::time_sta_ui [sta::PathEnd_data_required_time $path_end]]
    # The launching register's clock pin, since the path's points begin at its output
    set start [[lindex [get_property $path_end points] 0] pin]
    set clock_pin ""
    if {[string first / [get_full_name $start]] >= 0} {
      foreach pin [get_pins -of_objects [get_cells -of_objects $start]] {
        if {[get_property $pin is_register_clock]} {
          set clock_pin [get_full_name $pin]
        }
      }
    }
    puts $stream [list path $index [get_property $path_end slack] $required $clock_pin]
    set sequence {}
    foreach point [get_property $path_end points] {
      set pin [$point pin]
      set name [get_full_name $pin]
      set edge [$point edge]
      set net_name ""
      set load 0.0
      set wire_load 0.0
      set net [get_nets -quiet -of_objects $pin]
      if {[llength $net]} {
        set net_name [get_full_name $net]
        set load [sta::capacitance_sta_ui [$net capacitance $scene max]]
        set wire_load [sta::capacitance_sta_ui [$net wire_capacitance $scene max]]
      }
      puts $stream [list point $name $edge [sta::time_sta_ui [$point arrival]] $net_name $load $wire_load]
      lappend sequence [list $name $edge]
    }
    return $sequence
  }

  # Worst setup paths, one for each endpoint, or the same pin sequences again
  set paths [open $work/$source.points w]
  if {$source eq "extracted"} {
    set ends [find_timing_paths -path_delay max -group_path_count $path_count -endpoint_path_count 1 -sort_by_slack]
    set ends [lrange [lsort -real -command {apply {{a b} {
      expr {[get_property $a slack] < [get_property $b slack] ? -1 : 1}
    }}} $ends] 0 [expr {$path_count - 1}]]
    set pin_lists [open $work/extracted.paths w]
    set index 0
    foreach path_end $ends {
      incr index
      puts $pin_lists [list $index {*}[write_path $paths $index $path_end $scene]]
    }
    close $pin_lists
  } else {
    set stream [open $work/extracted.paths r]
    while {[gets $stream line] >= 0} {
      set pins [lassign $line index]
      lassign [lindex $pins 0] first first_edge
      lassign [lindex $pins end] last last_edge
      # A register path starts at the output pin, which is no startpoint, so its cell is given
      if {[string first / $first] < 0} {
        set arguments [list -from [get_ports $first]]
        set through [lrange $pins 1 end-1]
      } else {
        set arguments [list -from [get_cells -of_objects [get_pins $first]]]
        set through [lrange $pins 0 end-1]
      }
      foreach pin $through {
        lassign $pin name edge
        lappend arguments [expr {$edge eq "^" ? "-rise_through" : "-fall_through"}] [get_pins $name]
      }
      set last_pin [get_pins -quiet $last]
      if {![llength $last_pin]} {
        set last_pin [get_ports $last]
      }
      lappend arguments [expr {$last_edge eq "^" ? "-rise_to" : "-fall_to"}] $last_pin
      set found {}
      catch {set found [find_timing_paths -path_delay max {*}$arguments]}
      if {[llength $found]} {
        write_path $paths $index [lindex $found 0] $scene
      } else {
        puts "path $index not found in the $source session"
      }
    }
    close $stream
  }
  close $paths

  # Launch clock arrivals, read only now because a pin query frees the paths found before it
  set stream [open $work/$source.points r]
  set launches [open $work/$source.launch w]
  while {[gets $stream line] >= 0} {
    if {[lindex $line 0] eq "path" && [lindex $line 4] ne ""} {
      puts $launches [list [lindex $line 1] [get_property [get_pins [lindex $line 4]] arrival_max_rise]]
    }
  }
  close $launches
  close $stream

  # Routed wire length by layer for every net on the paths
  if {$source eq "extracted"} {
    set block [ord::get_db_block]
    set nets {}
    set stream [open $work/extracted.points r]
    while {[gets $stream line] >= 0} {
      if {[lindex $line 0] eq "point" && [lindex $line 4] ne ""} {
        dict set nets [lindex $line 4] 1
      }
    }
    close $stream
    set layers [open $work/extracted.layers w]
    # One decoder for every net, since deleting it by hand frees it twice at exit
    set decoder [odb::dbWireDecoder]
    set units [$block getDbUnitsPerMicron]
    foreach name [dict keys $nets] {
      set lengths {}
      set db_net [$block findNet $name]
      if {$db_net eq "NULL"} {
        # the database escapes bus brackets in net names
        set db_net [$block findNet [string map {[ \\[ ] \\]} $name]]
      }
      if {$db_net eq "NULL" || [set wire [$db_net getWire]] eq "NULL"} {
        puts $layers [list $name]
        continue
      }
      $decoder begin $wire
      set previous ""
      set layer ""
      while {1} {
        set opcode [$decoder next]
        if {$opcode == $odb::dbWireDecoder_END_DECODE} {
          break
        }
        if {$opcode in [list $odb::dbWireDecoder_PATH $odb::dbWireDecoder_JUNCTION $odb::dbWireDecoder_SHORT $odb::dbWireDecoder_VWIRE]} {
          set layer [[$decoder getLayer] getName]
          set previous ""
        } elseif {$opcode in [list $odb::dbWireDecoder_VIA $odb::dbWireDecoder_TECH_VIA]} {
          set layer [[$decoder getLayer] getName]
        } elseif {$opcode in [list $odb::dbWireDecoder_POINT $odb::dbWireDecoder_POINT_EXT]} {
          set point [$decoder getPoint]
          if {$previous ne ""} {
            set length [expr {abs([lindex $point 0] - [lindex $previous 0]) + abs([lindex $point 1] - [lindex $previous 1])}]
            dict incr lengths $layer $length
          }
          set previous $point
        }
      }
      puts $layers [list $name {*}[dict map {layer length} $lengths {expr {double($length) / $units}}]]
    }
    close $layers
  }

  close [open $work/$source.done w]
  exit 0
}

# Comparison

# Path records of one session: index -> {slack required clock_pin points}, each point {pin edge arrival net load wire_load}
proc read_points {file} {
  set paths {}
  set stream [open $file r]
  while {[gets $stream line] >= 0} {
    if {[lindex $line 0] eq "path"} {
      lassign $line - index slack required clock_pin
      dict set paths $index [list $slack $required $clock_pin {}]
    } else {
      set record [dict get $paths $index]
      lset record 3 end+1 [lrange $line 1 end]
      dict set paths $index $record
    }
  }
  close $stream
  return $paths
}

proc percentile {values fraction} {
  set values [lsort -real $values]
  if {![llength $values]} {
    return NaN
  }
  set position [expr {$fraction * ([llength $values] - 1)}]
  set low [expr {int(floor($position))}]
  set high [expr {min($low + 1, [llength $values] - 1)}]
  set weight [expr {$position - $low}]
  return [expr {(1 - $weight) * [lindex $values $low] + $weight * [lindex $values $high]}]
}

proc mean {values} {
  if {![llength $values]} {
    return NaN
  }
  return [expr {[tcl::mathop::+ {*}$values] / double([llength $values])}]
}

# Wire and cell arcs of a path, keyed by their pins and edge: {wire|cell delay load wire_load net}
proc path_arcs {points} {
  set arcs {}
  set previous ""
  foreach point $points {
    lassign $point pin edge arrival net load wire_load
    if {$previous ne ""} {
      lassign $previous from_pin from_edge from_arrival from_net from_load from_wire_load
      set kind [expr {$net ne "" && $net eq $from_net ? "wire" : "cell"}]
      dict set arcs [list $from_pin $pin $edge] [list $kind [expr {$arrival - $from_arrival}] $from_load $from_wire_load $from_net]
    }
    set previous $point
  }
  return $arcs
}

# Launch clock arrival of each register path, zero for a port
proc read_launch {source} {
  set paths [read_points $::work/$source.points]
  dict for {index record} $paths {
    dict set paths $index [lreplace $record 2 2 0.0]
  }
  set stream [open $::work/$source.launch r]
  while {[gets $stream line] >= 0} {
    lassign $line index arrival
    dict set paths $index [lreplace [dict get $paths $index] 2 2 $arrival]
  }
  close $stream
  return $paths
}

set extracted [read_launch extracted]
set layers {}
set stream [open $work/extracted.layers r]
while {[gets $stream line] >= 0} {
  dict set layers [lindex $line 0] [lrange $line 1 end]
}
close $stream

set report [open $::env(RC_REPORT) w]
set buckets {{0 10 "<10"} {10 30 "10-30"} {30 100 "30-100"} {100 1e9 ">100"}}
foreach estimate {global_routing placement} {
  set estimated [read_launch $estimate]

  # Path by path: slack, and its clock and data parts
  set slack_gaps {}
  set clock_gaps {}
  set data_gaps {}
  set wire_sums {}
  set cell_sums {}
  set unmatched 0
  set wire_arcs {}
  set cell_arcs {}
  dict for {index record} $extracted {
    if {![dict exists $estimated $index]} {
      incr unmatched
      continue
    }
    lassign $record slack required launch points
    lassign [dict get $estimated $index] estimated_slack estimated_required estimated_launch estimated_points

    # An input port's delay counts from a register's clock pin, so it belongs to the clock part
    if {[string first / [lindex $points 0 0]] < 0} {
      set launch [lindex $points 0 2]
      set estimated_launch [lindex $estimated_points 0 2]
    }
    set data [expr {[lindex $points end 2] - $launch}]
    set estimated_data [expr {[lindex $estimated_points end 2] - $estimated_launch}]
    lappend slack_gaps [expr {$estimated_slack - $slack}]
    lappend clock_gaps [expr {($estimated_required - $required) - ($estimated_launch - $launch)}]
    lappend data_gaps [expr {$data - $estimated_data}]

    # Arc by arc along the same pins
    set arcs [path_arcs $points]
    set estimated_arcs [path_arcs $estimated_points]
    set wire_sum 0.0
    set cell_sum 0.0
    dict for {key arc} $arcs {
      if {![dict exists $estimated_arcs $key]} {
        continue
      }
      lassign $arc kind delay load wire_load net
      lassign [dict get $estimated_arcs $key] - estimated_delay estimated_load estimated_wire_load
      set gap [expr {$delay - $estimated_delay}]
      if {$kind eq "wire"} {
        set wire_sum [expr {$wire_sum + $gap}]
        dict set wire_arcs $key [list $delay $estimated_delay $load $estimated_load $wire_load $estimated_wire_load $net]
      } else {
        set cell_sum [expr {$cell_sum + $gap}]
        dict set cell_arcs [lindex $key 1] [list $delay $estimated_delay]
      }
    }
    lappend wire_sums $wire_sum
    lappend cell_sums $cell_sum
  }

  puts $report "== $estimate estimate against extraction, worst [dict size $extracted] setup paths at SS ([llength $slack_gaps] matched, $unmatched not found)"
  puts $report ""
  puts $report "Per path, in ps (positive: the estimate is optimistic)"
  puts $report [format "%-34s %8s %8s %8s %8s %8s %8s" quantity mean median p90 p95 max min]
  foreach {label values} [list "slack gap (estimated - extracted)" $slack_gaps "clock part (capture - launch)" $clock_gaps \
    "data part (extracted - estimated)" $data_gaps "  of which wire arcs" $wire_sums "  of which cell arcs" $cell_sums] {
    puts $report [format "%-34s %8.1f %8.1f %8.1f %8.1f %8.1f %8.1f" $label [mean $values] [percentile $values 0.5] \
      [percentile $values 0.9] [percentile $values 0.95] [tcl::mathfunc::max {*}$values] [tcl::mathfunc::min {*}$values]]
  }
  puts $report ""

  # Wire arcs by dominant routed layer and by routed length
  set groups {}
  dict for {key arc} $wire_arcs {
    lassign $arc delay estimated_delay load estimated_load wire_load estimated_wire_load net
    set lengths [expr {[dict exists $layers $net] ? [dict get $layers $net] : {}}]
    set total 0.0
    set dominant none
    set longest 0.0
    dict for {layer length} $lengths {
      set total [expr {$total + $length}]
      if {$length > $longest} {
        set longest $length
        set dominant $layer
      }
    }
    foreach bucket $buckets {
      lassign $bucket low high label
      if {$total >= $low && $total < $high} {
        set length_label $label
      }
    }
    set driver [lindex $key 0]
    set cell_gap 0.0
    if {[dict exists $cell_arcs $driver]} {
      lassign [dict get $cell_arcs $driver] cell_delay estimated_cell_delay
      set cell_gap [expr {$cell_delay - $estimated_cell_delay}]
    }
    set row [list $total $delay $estimated_delay $load $estimated_load $wire_load $estimated_wire_load $cell_gap]
    dict lappend groups [list layer $dominant] $row
    dict lappend groups [list length $length_label] $row
    dict lappend groups [list all all] $row
  }
  puts $report "Wire arcs on the paths (unique driver, sink and edge), in ps, fF and um"
  puts $report "Layer is the net's longest routed layer and length its whole routed length, both from the routed database."
  puts $report "Wire delays are derated, from driver to the sink on the path; C is the net's total and Cw its wire capacitance;"
  puts $report "Cw x is extracted over estimated wire capacitance summed over the group; drv gap is the driving cell's delay gap."
  puts $report [format "%-16s %6s %7s %8s %8s %7s %7s %8s %8s %7s %7s %7s %9s" group arcs "length" \
    "wire ext" "wire est" "gap" "p90" "C ext" "C est" "Cw ext" "Cw est" "Cw x" "drv gap"]
  set order [lsort [lmap key [dict keys $groups] {expr {[lindex $key 0] eq "layer" ? $key : [continue]}}]]
  lappend order {*}[lmap bucket $buckets {list length [lindex $bucket 2]}] {all all}
  foreach key $order {
    if {[dict exists $groups $key]} {
      set rows [dict get $groups $key]
      set gaps [lmap row $rows {expr {[lindex $row 1] - [lindex $row 2]}}]
      set wire_ext [tcl::mathop::+ 0.0 {*}[lmap row $rows {lindex $row 5}]]
      set wire_est [tcl::mathop::+ 0.0 {*}[lmap row $rows {lindex $row 6}]]
      puts $report [format "%-16s %6d %7.1f %8.2f %8.2f %7.2f %7.2f %8.2f %8.2f %7.2f %7.2f %7.2f %9.2f" [expr {[lindex $key 0] eq "length" ? "[lindex $key 1] um" : [lindex $key 1]}] \
        [llength $rows] [mean [lmap row $rows {lindex $row 0}]] [mean [lmap row $rows {lindex $row 1}]] \
        [mean [lmap row $rows {lindex $row 2}]] [mean $gaps] [percentile $gaps 0.9] \
        [mean [lmap row $rows {lindex $row 3}]] [mean [lmap row $rows {lindex $row 4}]] \
        [mean [lmap row $rows {lindex $row 5}]] [mean [lmap row $rows {lindex $row 6}]] \
        [expr {$wire_est > 0 ? $wire_ext / $wire_est : 0}] [mean [lmap row $rows {lindex $row 7}]]]
    }
  }
  puts $report ""
}
close $report
puts "rc correlation: tables in $::env(RC_REPORT)"
