# Scan chains stitched by placement
# Chains take one clock each and are cut from a serpentine walk over the placed
# flops. A synchronizer's stages stay together in stage order, so no chain ends on
# a first stage. SDFH has only QN, so every flop inverts the shifted bit.
# The walk takes the flops of one clock gate together, because the tree balances
# gated against free branches coarsely, and a hop between them missed hold in shift
# by 17 to 19 ps (runs r07 and r09). The few hops left between branches get a
# buffer, and hold repair after the tree sees the rest.
set block [ord::get_db_block]
set chain_count 8
set branch_buffer BUFx2
set first_stage_pattern {(^|[./])u_[a-z0-9_]*sync[a-z0-9_]*[./]stage1\M}
set report_file $::env(REPORTS_DIR)/scan_chains.rpt

# clock port behind a clock pin, through buffers, inverters and clock gates
proc scan_clock_port {net} {
  while {$net ne "NULL"} {
    set ports [$net getBTerms]
    if {[llength $ports] > 0} {
      return [[lindex $ports 0] getName]
    }
    set next "NULL"
    foreach iterm [$net getITerms] {
      if {![$iterm isOutputSignal]} {
        continue
      }
      set inputs {}
      foreach pin [[$iterm getInst] getITerms] {
        if {[$pin isInputSignal]} {
          dict set inputs [[$pin getMTerm] getName] [$pin getNet]
        }
      }
      if {[dict exists $inputs CLK]} {
        set next [dict get $inputs CLK]
      } elseif {[dict size $inputs] == 1} {
        set next [lindex [dict values $inputs] 0]
      }
    }
    set net $next
  }
  return ""
}

# flops whose D a net reaches through a few gates (an inverter, a synchronous reset)
proc scan_next_stages {net depth} {
  set found {}
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    set master [$inst getMaster]
    if {[string match SDFH* [$master getName]]} {
      if {[[$iterm getMTerm] getName] eq "D"} {
        lappend found $inst
      }
    } elseif {$depth > 0 && [$master getType] eq "CORE" && ![string match ICG* [$master getName]]} {
      foreach output [$inst getITerms] {
        if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
          lappend found {*}[scan_next_stages [$output getNet] [expr {$depth - 1}]]
        }
      }
    }
  }
  return [lsort -unique $found]
}

# removal of a cell whose outputs lead nowhere, and of what fed only it
proc scan_remove_dead {inst} {
  set inputs {}
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
      return
    }
    if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
      lappend inputs [$iterm getNet]
    }
  }
  odb::dbInst_destroy $inst
  foreach net [lsort -unique $inputs] {
    if {[llength [$net getBTerms]] > 0} {
      continue
    }
    set drivers {}
    set loaded 0
    foreach iterm [$net getITerms] {
      if {[$iterm isInputSignal]} {
        set loaded 1
      } else {
        lappend drivers [$iterm getInst]
      }
    }
    if {!$loaded} {
      odb::dbNet_destroy $net
      foreach driver $drivers {
        scan_remove_dead $driver
      }
    }
  }
}

# scan flops, placed, by clock
set flops {}
foreach inst [$block getInsts] {
  if {[string match SDFH* [[$inst getMaster] getName]]} {
    lappend flops $inst
  }
}
if {[llength $flops] == 0} {
  utl::error FLW 811 "No scan flip-flop found: scan_swap.tcl has not run."
}
set domain_flops {}
set clock_of {}
foreach inst $flops {
  if {![$inst isPlaced]} {
    utl::error FLW 812 "[$inst getName] is not placed: stitch after global placement."
  }
  set clock [scan_clock_port [[$inst findITerm CLK] getNet]]
  if {$clock eq ""} {
    utl::error FLW 813 "Clock of [$inst getName] does not trace to a port."
  }
  dict lappend domain_flops $clock $inst
  dict set clock_of $inst $clock
}

# a synchronizer's first stage leads the flops it feeds, found by connection
# because synthesis may name the later stages after the signal they drive
set group_of {}
set grouped {}
foreach inst $flops {
  if {[regexp $first_stage_pattern [$inst getName]]} {
    set group [list $inst]
    foreach next [scan_next_stages [[$inst findITerm QN] getNet] 3] {
      if {[dict get $clock_of $next] eq [dict get $clock_of $inst] && ![dict exists $grouped $next]} {
        lappend group $next
        dict set grouped $next 1
      }
    }
    dict set group_of $inst $group
    dict set grouped $inst 1
  }
}
set units {}
foreach inst $flops {
  if {[dict exists $group_of $inst]} {
    dict lappend units [dict get $clock_of $inst] [dict get $group_of $inst]
  } elseif {![dict exists $grouped $inst]} {
    dict lappend units [dict get $clock_of $inst] [list $inst]
  }
}

# chains per clock, in proportion to its flops
set sizes {}
dict for {clock members} $domain_flops {
  lappend sizes [list [llength $members] $clock]
}
set clocks [lmap item [lsort -integer -decreasing -index 0 $sizes] {lindex $item 1}]
if {[llength $clocks] > $chain_count} {
  utl::error FLW 814 "[llength $clocks] scan clocks for $chain_count chains."
}
set chains_of {}
foreach clock $clocks {
  dict set chains_of $clock 1
}
for {set spare [expr {$chain_count - [llength $clocks]}]} {$spare > 0} {incr spare -1} {
  set best ""
  foreach clock $clocks {
    set load [expr {double([llength [dict get $domain_flops $clock]]) / [dict get $chains_of $clock]}]
    if {$best eq "" || $load > $best_load} {
      set best $clock
      set best_load $load
    }
  }
  dict incr chains_of $best
}

# serpentine over horizontal stripes; stripe height minimizes wire for the density
set chains {}
set chain_clocks {}
foreach clock $clocks {
  set placed {}
  set x_low 1e18
  set x_high -1e18
  set y_low 1e18
  set y_high -1e18
  foreach unit [dict get $units $clock] {
    set box [[lindex $unit 0] getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2}]
    set y [expr {([$box yMin] + [$box yMax]) / 2}]
    lappend placed [list $x $y $unit]
    set x_low [expr {min($x_low, $x)}]
    set x_high [expr {max($x_high, $x)}]
    set y_low [expr {min($y_low, $y)}]
    set y_high [expr {max($y_high, $y)}]
  }
  set area [expr {max(1.0, ($x_high - $x_low) * ($y_high - $y_low))}]
  set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
  set stripe [expr {max($row_height, sqrt(3.0 * $area / [llength $placed]))}]
  set keyed {}
  foreach item $placed {
    lassign $item x y unit
    set band [expr {int(($y - $y_low) / $stripe)}]
    set along [expr {$band % 2 ? -$x : $x}]
    lappend keyed [list $band $along $unit]
  }
  set serpentine [lsort -integer -index 0 [lsort -real -index 1 $keyed]]

  # branches (the net at the clock pins) in the order in which the walk first meets them; lsort keeps the walk within one
  set branch_order {}
  foreach item $serpentine {
    set branch [[[lindex [lindex $item 2] 0] findITerm CLK] getNet]
    if {![dict exists $branch_order $branch]} {
      dict set branch_order $branch [dict size $branch_order]
    }
  }
  set ranked {}
  foreach item $serpentine {
    set branch [[[lindex [lindex $item 2] 0] findITerm CLK] getNet]
    lappend ranked [list [dict get $branch_order $branch] {*}$item]
  }
  set walk [lmap item [lsort -integer -index 0 $ranked] {lrange $item 1 end}]

  # cuts only between units, at the running share of the flops
  set count [dict get $chains_of $clock]
  set total [llength [dict get $domain_flops $clock]]
  set chain {}
  set done 0
  set index 1
  foreach item $walk {
    set unit [lindex $item 2]
    lappend chain {*}$unit
    incr done [llength $unit]
    if {$index < $count && $done >= $index * $total / double($count)} {
      lappend chains $chain
      lappend chain_clocks $clock
      set chain {}
      incr index
    }
  }
  lappend chains $chain
  lappend chain_clocks $clock
}
foreach chain $chains {
  if {[llength $chain] == 0} {
    utl::error FLW 818 "Too few flops for $chain_count scan chains."
  }
}

# stitch: scan_in[i] -> SI ... QN -> SI ... QN -> scan_out[i]
set lines [list [format "%-5s %-6s %7s %10s %6s %8s  %-40s %s" chain clock length inversions parity buffers first last]]
for {set i 0} {$i < $chain_count} {incr i} {
  set chain [lindex $chains $i]
  set scan_in [$block findBTerm "scan_in\[$i\]"]
  set scan_out [$block findBTerm "scan_out\[$i\]"]
  if {$scan_in eq "NULL" || $scan_out eq "NULL"} {
    utl::error FLW 815 "Port scan_in\[$i\] or scan_out\[$i\] is missing."
  }
  set port_net [$scan_in getNet]
  if {$port_net eq "NULL"} {
    set port_net [odb::dbNet_create $block "scan_in\[$i\]"]
    $scan_in connect $port_net
  }

  # scan_in reaches the chain through a buffer at the port, since port buffering ran before the stitch
  set first [lindex $chain 0]
  regexp {_(ASAP7_75t_\w+)$} [[$first getMaster] getName] -> flavour
  set buffer [odb::dbInst_create $block [[ord::get_db] findMaster BUFx2_$flavour] "scan_in_buffer_$i"]
  set pin_box [$scan_in getBBox]
  $buffer setLocation [$pin_box xMin] [$pin_box yMin]
  $buffer setPlacementStatus PLACED
  set net [odb::dbNet_create $block "scan_in_buffered_$i"]
  [$buffer findITerm A] connect $port_net
  [$buffer findITerm Y] connect $net
  set previous ""
  set branch_buffers 0
  foreach inst $chain {
    set si [$inst findITerm SI]
    $si disconnect
    if {$previous ne "" && [[$previous findITerm CLK] getNet] ne [[$inst findITerm CLK] getNet]} {
      regexp {_(ASAP7_75t_\w+)$} [[$inst getMaster] getName] -> flavour
      set buffer [odb::dbInst_create $block [[ord::get_db] findMaster ${branch_buffer}_$flavour] \
        "scan_branch_buffer_${i}_$branch_buffers"]
      $buffer setLocation {*}[$inst getLocation]
      $buffer setPlacementStatus PLACED
      [$buffer findITerm A] connect $net
      set net [odb::dbNet_create $block "scan_branch_${i}_$branch_buffers"]
      [$buffer findITerm Y] connect $net
      incr branch_buffers
    }
    $si connect $net
    set previous $inst
    set qn [$inst findITerm QN]
    set net [$qn getNet]
    if {$net eq "NULL"} {
      set net [odb::dbNet_create $block "[$inst getName]_scan"]
      $qn connect $net
    }
  }

  # scan_out leaves its constant driver for a buffer on the chain's last QN
  set port_net [$scan_out getNet]
  if {$port_net eq "NULL"} {
    set port_net [odb::dbNet_create $block "scan_out\[$i\]"]
    $scan_out connect $port_net
  }
  foreach iterm [$port_net getITerms] {
    if {[$iterm isOutputSignal]} {
      set constant [$iterm getInst]
      $iterm disconnect
      scan_remove_dead $constant
    }
  }
  set last [lindex $chain end]
  regexp {_(ASAP7_75t_\w+)$} [[$last getMaster] getName] -> flavour
  set buffer [odb::dbInst_create $block [[ord::get_db] findMaster BUFx2_$flavour] "scan_out_buffer_$i"]
  $buffer setLocation {*}[$last getLocation]
  $buffer setPlacementStatus PLACED
  [$buffer findITerm A] connect $net
  [$buffer findITerm Y] connect $port_net

  set length [llength $chain]
  lappend lines [format "%-5d %-6s %7d %10d %6s %8d  %-40s %s" $i [lindex $chain_clocks $i] $length $length \
    [expr {$length % 2 ? "odd" : "even"}] $branch_buffers [[lindex $chain 0] getName] [[lindex $chain end] getName]]
  utl::info FLW 816 "Scan chain $i: [lindex $chain_clocks $i], $length flops, $branch_buffers branch buffers."
}

set channel [open $report_file w]
puts $channel [join $lines \n]
close $channel
utl::info FLW 817 "Scan chains written to $report_file."
