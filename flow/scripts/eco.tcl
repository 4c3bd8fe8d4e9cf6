# ECO rounds on the routed block, one corner per session (SCU_ECO_STEP setup at slow, hold at fast)

source $::env(SCRIPTS_DIR)/load.tcl
source_env_var_if_exists PLATFORM_TCL
source $::env(SCRIPTS_DIR)/read_liberty.tcl
set step $::env(SCU_ECO_STEP)
set round $::env(SCU_ECO_ROUND)
set step_start [clock seconds]
set record $::env(RESULTS_DIR)/5_4_eco_changes.tcl
set history $::env(RESULTS_DIR)/5_4_eco_rounds.tcl

# Database and parasitics of the previous round
if {$step eq "setup"} {
  if {$round == 1} {
    set odb $::env(SCU_ECO_ODB)
    set spef $::env(SCU_ECO_SPEF)
  } else {
    set odb $::env(RESULTS_DIR)/5_4_eco_round[expr {$round - 1}].odb
    set spef $::env(RESULTS_DIR)/5_4_eco_round[expr {$round - 1}].spef
  }
  read_db {*}[hier_options] $odb
} else {
  source $record
  read_db {*}[hier_options] $::env(RESULTS_DIR)/5_4_eco_setup.odb
}

# Constraints after the tree
# SDC_FILE is unset in this stage, so the flow passes the constraints as SCU_SDC
set ::clock_tree_built 1
source $::env(SCU_SDC)
source $::env(PLATFORM_DIR)/setRC.tcl
set_wire_rc -clock -layer M5
set_dont_use $::env(DONT_USE_CELLS)

# Hold at the core clock's outputs, for a top
# Timed flat in a test top (make flat-timing), each output of the core clock read 34.5 to 34.8 ps less
# hold at FF than the block alone in run r26, and 31.8 to 32.8 ps less in run r23 (37 to 39 ps with a
# chip branch as wide as the block's tree), because the block alone times an output delay against its
# reference register on the data path's own early side and charges no clock spread between the launching
# register and the chip's. In r26 that left tr_msg_data[95] at -6.6 ps flat with +27.9 ps alone. The
# hold step therefore asks SCU_ECO_OUTPUT_HOLD ps more hold at those outputs than the SDC's zero minimum
# budget, on top of the repair's own margin. The setup step keeps the SDC as it is and writes the
# constraints that later stages read (6_1_fill.sdc), so sign-off and the views keep the budgets.
if {$step eq "hold"} {
  set core_outputs [get_ports {s_axis_tready m_axis_tdata* m_axis_tvalid m_axis_tlast tr_msg_data* tr_msg_valid
    tr_msg_last tr_chal_ready}]
  set core_reference [at_mean_arrival clk]
  set_output_delay {*}$core_reference -min [expr {-$::env(SCU_ECO_OUTPUT_HOLD)}] $core_outputs
  puts "ECO hold at [llength $core_outputs] core clock outputs: $::env(SCU_ECO_OUTPUT_HOLD) ps over the SDC"
}

# Parasitics
# Nets that the repair makes or changes lose their annotation and are estimated from placement, so the
# estimate is set up ahead of the SPEF, which then annotates every net that kept its wire.
estimate_parasitics -placement
read_spef $spef
set block [ord::get_db_block]

# The SPEF still annotates the nets that the setup step reconnected with their old wires and loads. In
# run r09's layout one such net kept 21.8 fF where 3.5 fF were left, and hid a 33 ps hold miss. Those
# nets are estimated from placement again.
if {$step eq "hold"} {
  set estimated 0
  dict for {name value} $changed_nets {
    set net [get_nets -quiet $name]
    if {[llength $net] == 1} {
      est::estimate_parasitic_net $net
      incr estimated
    }
  }
  sta::delays_invalid
  puts "ECO nets estimated again: $estimated of [dict size $changed_nets]"

  # The shift mode's reference at the core clock's outputs
  # The budgets count from the mean clock arrival of the mode's registers. In shift, scan_en holds every
  # clock gate's test enable at 1, so that no gated register counts, and the mean lies later: on run r30's
  # layout the reference of m_axis_tdata[36] arrived 11.0 ps later at FF in shift than in func (239.8
  # against 228.8 ps), its hold alone read 32.9 ps against 43.8, and flat timing with a chip branch as
  # wide as the block's tree missed hold at 25 m_axis_tdata outputs in shift, by up to 4.3 ps. The hold
  # step therefore measures both means with the modes' case analysis and asks the outputs the shift
  # mode's offset more hold, counted from the flow's reference.
  set func_mean [mean_clock_arrival clk]
  set_case_analysis 1 [get_ports {scan_en scan_mode}]
  set shift_mean [mean_clock_arrival clk]
  set_case_analysis 0 [get_ports scan_mode]
  unset_case_analysis [get_ports scan_en]
  set shift_offset [expr {max(0.0, $shift_mean - $func_mean)}]
  set_output_delay {*}$core_reference -min [expr {-($::env(SCU_ECO_OUTPUT_HOLD) + $shift_offset)}] $core_outputs
  puts [format "ECO mean clock arrival of clk: func %.1f ps, shift %.1f ps; core clock outputs asked %.1f ps over the SDC" \
    $func_mean $shift_mean [expr {$::env(SCU_ECO_OUTPUT_HOLD) + $shift_offset}]]
}

proc placed_cells {block} {
  set count 0
  foreach inst [$block getInsts] {
    if {![regexp {^(FILLER|DECAP|TAPCELL)} [[$inst getMaster] getName]]} {
      incr count
    }
  }
  return $count
}

proc eco_figures {block} {
  return [list \
    setup_wns [worst_slack -max] setup_tns [total_negative_slack -max] \
    hold_wns [worst_slack -min] hold_tns [total_negative_slack -min] \
    slew [sta::max_slew_violation_count] capacitance [sta::max_capacitance_violation_count] \
    fanout [sta::max_fanout_violation_count] cells [placed_cells $block]]
}

proc report_eco_timing {label} {
  puts "ECO timing $label"
  report_worst_slack -max -digits 1
  report_tns -max -digits 1
  report_worst_slack -min -digits 1
  report_tns -min -digits 1
  report_checks -path_delay max -format end -group_path_count 5 -digits 1
  report_checks -path_delay min -format end -group_path_count 5 -digits 1
  report_check_types -max_slew -max_capacitance -max_fanout -violators -digits 3
}
report_eco_timing "round $round, before $step repair"

# Previous round at the slow corner, and the stop rule
# A round must gain at least SCU_ECO_MIN_GAIN ps of setup slack over the one before for another round
# to run. The round with the best setup slack is kept, which need not be the last.
if {$step eq "setup"} {
  set rounds {}
  if {[file exists $history]} {
    source $history
  }
  set figures [eco_figures $block]
  set previous [expr {$round - 1}]
  dict set rounds $previous slow $figures
  puts "ECO round $previous at the slow corner: $figures"

  # A round is clean when hold and the slew, capacitance and fanout limits pass at both corners
  proc clean_round {figures} {
    foreach corner {slow fast} {
      set corner_figures [dict get $figures $corner]
      if {[dict get $corner_figures hold_wns] < 0 || [dict get $corner_figures slew] > 0
          || [dict get $corner_figures capacitance] > 0 || [dict get $corner_figures fanout] > 0} {
        return 0
      }
    }
    return 1
  }
  set stop ""
  if {$previous >= $::env(SCU_ECO_ROUNDS)} {
    set stop "round limit"
  } elseif {$previous >= 1} {
    set gain [expr {[dict get $figures setup_wns] - [dict get $rounds [expr {$previous - 1}] slow setup_wns]}]
    if {[dict get $figures setup_wns] >= 0 && [clean_round [dict get $rounds $previous]]} {
      set stop "clean"
    } elseif {$gain < $::env(SCU_ECO_MIN_GAIN)} {
      set stop [format "setup slack gained %.1f ps" $gain]
    }
  }

  set stream [open $history w]
  puts $stream [list set rounds $rounds]
  close $stream

  if {$stop ne ""} {
    # Clean rounds first, then the best setup slack
    set ranked {}
    dict for {candidate candidate_figures} $rounds {
      if {$candidate >= 1} {
        lappend ranked [list $candidate [clean_round $candidate_figures] [dict get $candidate_figures slow setup_wns]]
      }
    }
    set best [lindex [lsort -integer -decreasing -index 1 [lsort -real -decreasing -index 2 $ranked]] 0 0]
    puts "ECO stops after round $previous ($stop), keeps round $best"
    file copy -force $::env(RESULTS_DIR)/5_4_eco_round$best.odb $::env(RESULTS_DIR)/6_1_fill.odb
    orfs_write_sdc $::env(RESULTS_DIR)/6_1_fill.sdc
    exit
  }
}

# Cells and net connections before the edits
set old_masters {}
foreach inst [$block getInsts] {
  dict set old_masters [$inst getName] [[$inst getMaster] getName]
}
proc net_pins {net} {
  lsort [lmap iterm [$net getITerms] {$iterm getName}]
}
set old_pins {}
foreach net [$block getNets] {
  if {![$net isSpecial]} {
    dict set old_pins [$net getName] [net_pins $net]
  }
}

# Each step routes its own changes globally, so that nets made in the setup step have guides
source $::env(FASTROUTE_TCL)
global_route -start_incremental

# Clock nets with too little slew margin split
# Sign-off limits the slew at every clock pin at TT (60 ps), and no repair of the flow sees that limit,
# since the tree's nets are held. The merged leaf nets carry up to 32 registers, and how the router joins
# them sets their far pins' slew: the same leaf net of 32 registers (clknet_leaf_13_u_drainer/entry_clk[7])
# read 45.2 ps at TT and 50.8 ps at SS in run r36, and 73.2 ps at TT and 76.5 ps at SS in run r38, whose
# route had 2,158 Ohm to its farthest register against 1,406 Ohm for about the same wire. On the worst
# nets the flow's extraction at SS read the same slews as sign-off's at SS, and each of the 11,907
# register clock pins read less at TT than at SS in r36, r37 and r38 (0.62 to 0.96 times, sign-off's
# extractions). So the setup step measures each clock net's register pins at SS, and a
# net with a pin above SCU_ECO_CLOCK_SLEW ps gets a second driver: a copy of its buffer on the same input
# net, beside the half of its registers farther from the buffer (halved along the wider side of their
# box), which then hang on the copy. Both halves keep their number of buffer levels, and the hold step
# routes the three nets again (the copy's input net, the old and the new net).
proc pin_slew {iterm} {
  set pin [get_pins -quiet [$iterm getName]]
  if {[llength $pin] != 1} {
    error "ECO: the timer has no pin [$iterm getName]"
  }
  return [expr {max([get_property $pin slew_max_rise], [get_property $pin slew_max_fall])}]
}
proc is_register_clock {iterm} {
  set master [[$iterm getInst] getMaster]
  return [expr {[$iterm isInputSignal] && [$master isSequential] && ![$master isBlock]
    && ![string match ICG* [$master getName]]}]
}
proc item_centre {iterm} {
  set box [[$iterm getInst] getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}
# A copy of a net's driving buffer on the same input net, beside the half of the given loads farther from
# the buffer (halved along the wider side of their box), which then hang on the copy. The copy and its
# net are named after the first free index; returns the input net, the copy, its net, the moved loads and
# the copy's centre before legalization.
proc split_far_half {block net buffer loads cell_prefix net_prefix} {
  set points [lmap iterm $loads {list $iterm {*}[item_centre $iterm]}]
  set xs [lmap point $points {lindex $point 1}]
  set ys [lmap point $points {lindex $point 2}]
  set axis [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]
    >= [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys] ? 1 : 2}]
  set points [lsort -integer -index $axis $points]
  set middle [expr {[llength $points] / 2}]
  set halves [list [lrange $points 0 [expr {$middle - 1}]] [lrange $points $middle end]]
  set buffer_box [$buffer getBBox]
  set buffer_x [expr {([$buffer_box xMin] + [$buffer_box xMax]) / 2}]
  set buffer_y [expr {([$buffer_box yMin] + [$buffer_box yMax]) / 2}]
  set centres {}
  set distances {}
  foreach half $halves {
    set x [expr {round(double([tcl::mathop::+ {*}[lmap point $half {lindex $point 1}]]) / [llength $half])}]
    set y [expr {round(double([tcl::mathop::+ {*}[lmap point $half {lindex $point 2}]]) / [llength $half])}]
    lappend centres [list $x $y]
    lappend distances [expr {abs($x - $buffer_x) + abs($y - $buffer_y)}]
  }
  set far [expr {[lindex $distances 1] > [lindex $distances 0] ? 1 : 0}]
  set index 0
  while {[$block findInst $cell_prefix$index] ne "NULL" || [$block findNet $net_prefix$index] ne "NULL"} {
    incr index
  }
  set copy [odb::dbInst_create $block [$buffer getMaster] $cell_prefix$index]
  set copy_net [odb::dbNet_create $block $net_prefix$index]
  $copy_net setSigType [$net getSigType]
  set input_net [[$buffer findITerm A] getNet]
  [$copy findITerm A] connect $input_net
  [$copy findITerm Y] connect $copy_net
  set moved {}
  foreach point [lindex $halves $far] {
    set iterm [lindex $point 0]
    $iterm disconnect
    $iterm connect $copy_net
    lappend moved $iterm
  }
  lassign [lindex $centres $far] x y
  set master [$copy getMaster]
  $copy setLocation [expr {$x - [$master getWidth] / 2}] [expr {$y - [$master getHeight] / 2}]
  $copy setPlacementStatus PLACED
  set units [$block getDbUnitsPerMicron]
  set centre [format "(%.1f, %.1f) um" [expr {double($x) / $units}] [expr {double($y) / $units}]]
  return [list $input_net $copy $copy_net $moved $centre]
}
# Cells and nets made in the database directly leave the estimates out of step (EST-0104), so the
# parasitics are set up again as above, and the three nets of each split, whose SPEF entries still
# hold the old wires, are estimated from placement, as the hold step does for every changed net.
proc split_parasitics {spef split_nets} {
  estimate_parasitics -placement
  read_spef $spef
  foreach changed $split_nets {
    est::estimate_parasitic_net [get_nets -quiet [$changed getName]]
  }
  sta::delays_invalid
}
if {$step eq "setup"} {
  set clock_slew_limit $::env(SCU_ECO_CLOCK_SLEW)
  set splits {}
  foreach net [$block getNets] {
    if {[$net getSigType] ne "CLOCK" || [$net isSpecial]} {
      continue
    }
    set registers {}
    set others 0
    set worst 0.0
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      if {[is_register_clock $iterm]} {
        lappend registers $iterm
        set worst [expr {max($worst, [pin_slew $iterm])}]
      } else {
        incr others
      }
    }
    if {$worst <= $clock_slew_limit} {
      continue
    }
    set driver [$net getFirstOutput]
    if {$others || [llength $registers] < 2 || $driver eq "NULL"
        || ![string match BUF* [[[$driver getInst] getMaster] getName]]} {
      puts [format "ECO clock net %s: %.1f ps at SS over %.1f, not split (it drives %d registers and %d other pins)" \
        [$net getName] $worst $clock_slew_limit [llength $registers] $others]
      continue
    }
    lappend splits [list $net [$driver getInst] $registers $worst]
  }
  set split_count 0
  set split_nets {}
  foreach split $splits {
    lassign $split net buffer registers worst
    lassign [split_far_half $block $net $buffer $registers clkbuf_eco_split_ clknet_eco_split_] input_net copy copy_net moved centre
    lappend split_nets $input_net $net $copy_net
    incr split_count
    puts [format "ECO clock net %s: %.1f ps at SS over %.1f, %d of its %d registers moved to %s at %s" \
      [$net getName] $worst $clock_slew_limit [llength $moved] [llength $registers] [$copy getName] \
      $centre]
  }
  if {$split_count} {
    split_parasitics $spef $split_nets
  }
  puts "ECO clock nets split for slew: $split_count of [llength $splits] over $clock_slew_limit ps at SS"
}

# Signal nets with too little slew margin split
# A signal net's routed wire can be much slower than the estimate that the repairs before routing judged
# it by. In run r43, u_fold/net14276, a BUFx10 from the sequencer's fold_select[23] to 82 loads over
# 26 x 13 um with 103 of its 120 um of wire on M2 and M3, read 128 ps on the placement estimate and
# 332 ps once extracted at SS, 348 ps at FF, against Liberty's 320 ps limit (runs/r43/wide_nets_summary.txt).
# The slew repair below left it over the limit in both of r43's ECO rounds, and its far loads carried the
# worst setup path before the ECO. So the setup step measures every signal net's input pins at SS, and a
# net driven by a buffer with a pin above SCU_ECO_SIGNAL_SLEW ps gets a second driver as a clock net
# does above: a copy of its buffer beside the far half of its loads. The threshold leaves room for the
# fast corner, which read 1.05 times the slow corner's slew on that net's worst pins. A net that drives
# a port or whose driver is not a buffer is reported and left to the slew repair.
if {$step eq "setup"} {
  set signal_slew_limit $::env(SCU_ECO_SIGNAL_SLEW)
  set splits {}
  foreach net [$block getNets] {
    if {[$net getSigType] eq "CLOCK" || [$net isSpecial]} {
      continue
    }
    set worst 0.0
    set loads {}
    foreach iterm [$net getITerms] {
      if {[$iterm isInputSignal]} {
        lappend loads $iterm
        set worst [expr {max($worst, [pin_slew $iterm])}]
      }
    }
    if {$worst <= $signal_slew_limit} {
      continue
    }
    set driver [$net getFirstOutput]
    if {[llength [$net getBTerms]] || [llength $loads] < 2 || $driver eq "NULL"
        || ![string match BUF* [[[$driver getInst] getMaster] getName]]} {
      puts [format "ECO signal net %s: %.1f ps at SS over %.1f, not split (%d loads, %d ports, driver %s)" \
        [$net getName] $worst $signal_slew_limit [llength $loads] [llength [$net getBTerms]] \
        [expr {$driver eq "NULL" ? "none" : [[[$driver getInst] getMaster] getName]}]]
      continue
    }
    lappend splits [list $net [$driver getInst] $loads $worst]
  }
  set split_count 0
  set split_nets {}
  foreach split $splits {
    lassign $split net buffer loads worst
    lassign [split_far_half $block $net $buffer $loads sigbuf_eco_split_ signet_eco_split_] input_net copy copy_net moved centre
    lappend split_nets $input_net $net $copy_net
    incr split_count
    puts [format "ECO signal net %s: %.1f ps at SS over %.1f, %d of its %d loads moved to %s (%s) at %s" \
      [$net getName] $worst $signal_slew_limit [llength $moved] [llength $loads] [$copy getName] \
      [[$copy getMaster] getName] $centre]
  }
  if {$split_count} {
    split_parasitics $spef $split_nets
  }
  puts "ECO signal nets split for slew: $split_count of [llength $splits] over $signal_slew_limit ps at SS"
}

# Clock nets held
# The repair would otherwise buffer or rewire the tree's nets, whose latencies it cannot judge. Cells on
# the tree stay free, since a cell that may not be touched also refuses a buffer ahead of its data pins
# (RSZ-3006 on a clock gate's SE pin).
set clock_nets {}
foreach net [$block getNets] {
  if {[$net getSigType] eq "CLOCK" && ![$net isSpecial]} {
    $net setDoNotTouch 1
    lappend clock_nets $net
  }
}

# Scan inputs
# Sign-off times shift mode with the clock gates open, and there it read the hop from scan_in[6] into
# the first flip-flop of its chain, on the loader's gated branch, 2.1 ps short of hold at FF (run r14),
# where this session reads +13.8 ps. Each scan input therefore gets a second buffer ahead of its
# chain's first SI, once, in the first hold step. insert_buffer keeps the parasitics in step, which
# cells and nets made in the database directly do not (EST-0104).
if {$step eq "hold"} {
  foreach port [$block getBTerms] {
    if {![regexp {^scan_in\[(\d+)\]$} [$port getName] -> chain]} {
      continue
    }

    # the net into the first SI, behind the port buffer and any repair or hold buffers after it
    set buffered [$block findNet "scan_in_buffered_$chain"]
    set first ""
    set held 0
    for {set depth 0} {$buffered ne "NULL" && $first eq "" && $depth < 10} {incr depth} {
      set next "NULL"
      foreach iterm [$buffered getITerms] {
        if {![$iterm isInputSignal]} {
          continue
        }
        if {[[$iterm getMTerm] getName] eq "SI"} {
          set first $iterm
        } elseif {[regexp {^(BUF|HB)} [[[$iterm getInst] getMaster] getName]]} {
          set next [[[$iterm getInst] findITerm Y] getNet]
          if {[string match scan_in_hold_buffer_* [[$iterm getInst] getName]]} {
            set held 1
          }
        }
      }
      if {$first eq ""} {
        set buffered $next
      }
    }
    if {$first eq ""} {
      utl::error FLW 831 "No SI pin found behind [$port getName] through its buffers."
    }
    if {$held} {
      continue
    }
    set flop [$first getInst]
    regexp {_(ASAP7_75t_\w+)$} [[$flop getMaster] getName] -> flavour
    lassign [$flop getLocation] x y
    set units [[ord::get_db_tech] getDbUnitsPerMicron]
    insert_buffer -buffer_cell [get_lib_cells */BUFx2_$flavour] -load_pins [get_pins [$flop getName]/SI] \
      -location [list [expr {double($x) / $units}] [expr {double($y) / $units}]] \
      -buffer_name scan_in_hold_buffer_$chain -net_name scan_in_held_$chain
    puts "ECO hold buffer ahead of [$flop getName]/SI on [$port getName]"
  }
}

# Repair
# The port budgets count from the registers' mean clock arrival, which sign-off takes with one corner
# loaded, so each step repairs with its own corner alone. Slew is repaired at both corners, since the
# fast corner has pins over the limit that the slow one does not. Hold is repaired at both too, because
# the scan hops from a lane's gated tree into the free tree miss hold at the slow corner only. The setup
# step copies no gate: a copy stands at its original's place, far from the loads it takes over (in run
# r07 one such BUFx4 took 125 ps on the worst path after routing). Nor does it buffer, since buffering
# builds its trees from the incremental global routes, and in the second round on run r09's layout it
# stopped on a route that reached one of a net's two pins (RSZ-0074). Nor does it swap pins: a swap
# reconnects the net, which is then routed again, and in round 1 on r09's layout a 69-pin net routed
# anew lost 26 ps to a load for the 3 ps that the swap had gained.
#
# Resizing a cell routes its nets again, and a wide net routed anew takes another tree: in run r18 a
# 46-pin net from the lane's product_valid lost 15 ps that way and undid the round's repair. So the setup
# repair leaves every cell with a pin on a net of SCU_ECO_WIDE_NET pins or more as it is.
repair_design -slew_margin 10 -verbose
if {$step eq "setup"} {
  set held {}
  foreach net [$block getNets] {
    if {![$net isSpecial] && [$net getSigType] ne "CLOCK" && [llength [$net getITerms]] >= $::env(SCU_ECO_WIDE_NET)} {
      foreach iterm [$net getITerms] {
        set inst [$iterm getInst]
        if {![$inst isDoNotTouch]} {
          $inst setDoNotTouch 1
          dict set held [$inst getName] $inst
        }
      }
    }
  }
  puts "ECO cells held on nets of $::env(SCU_ECO_WIDE_NET) pins or more: [dict size $held]"
  repair_timing -setup -setup_margin $::env(SCU_ECO_SETUP_MARGIN) -skip_buffer_removal -skip_gate_cloning \
    -skip_buffering -skip_pin_swap -verbose
  # Sizes tried on the paths that still fail or nearly do
  # In run r45 the repair left one endpoint, u_operand/b_value[28], at -0.4 ps in round 1 and -0.6 ps in
  # round 2: its gates were all SLVT, several of them x1, such as an XOR2x1 driving the 4.6 fF input of
  # an AND2x4. The repair resized none of them, nor did it in a trial on r45's round-1 database with the
  # path's held cells released. On the worst path of each endpoint below SCU_ECO_SIZE_TARGET ps, at most SCU_ECO_RELEASE_ENDS of them, every
  # data cell is therefore tried at each other drive and Vt of its own function that the flow may use,
  # and a size is kept only where it raises the worst setup slack at SS and adds no negative slack, in up
  # to three passes while the worst slack is below the target and the pass before kept a size. The target
  # leaves room for what routing takes: that endpoint lost 0.2 ps from estimate to routed timing in r45's
  # round 1. A held cell so resized routes its wide net again, which the round's routed timing judges.
  set kept 1
  set tried {}
  for {set pass 1} {$pass <= 3 && $kept && [worst_slack -max] < $::env(SCU_ECO_SIZE_TARGET)} {incr pass} {
    set kept 0
    set failing 0
    # The paths' driving instances are listed before any cell is resized: a resize updates the timing
    # and so frees the path objects that find_timing_paths returned
    set sta_insts {}
    foreach path_end [find_timing_paths -path_delay max -slack_max $::env(SCU_ECO_SIZE_TARGET) \
        -group_path_count $::env(SCU_ECO_RELEASE_ENDS) -endpoint_path_count 1] {
      incr failing
      foreach pin [[$path_end path] pins] {
        if {![$pin is_top_level_port] && [$pin is_driver]} {
          lappend sta_insts [$pin instance]
        }
      }
    }
    foreach sta_inst $sta_insts {
      set inst [sta::sta_to_db_inst $sta_inst]
      set name [$inst getName]
      if {[dict exists $tried $name $pass]} {
        continue
      }
      dict set tried $name $pass 1
      set clocked 0
      foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && [$net getSigType] eq "CLOCK"} {
          set clocked 1
        }
      }
      set master [[$inst getMaster] getName]
      if {$clocked || ![regexp {^(.+)x[0-9p]+f?_ASAP7_75t_(L|R|SL)$} $master -> function]} {
        continue
      }
      set candidates {}
      foreach lib_cell [get_lib_cells -quiet */${function}x*_ASAP7_75t_*] {
        set candidate [get_name $lib_cell]
        if {$candidate eq $master || ![regexp "^${function}x\[0-9p\]+f?_ASAP7_75t_(L|R|SL)\$" $candidate]} {
          continue
        }
        set usable 1
        foreach pattern $::env(DONT_USE_CELLS) {
          if {[string match $pattern $candidate]} {
            set usable 0
          }
        }
        if {$usable} {
          lappend candidates $lib_cell
        }
      }
      set best_master $master
      set best_wns [worst_slack -max]
      set best_tns [total_negative_slack -max]
      set was_held [$inst isDoNotTouch]
      $inst setDoNotTouch 0
      foreach lib_cell $candidates {
        replace_cell $sta_inst $lib_cell
        set wns [worst_slack -max]
        set tns [total_negative_slack -max]
        if {$wns > $best_wns + 1e-4 && $tns >= $best_tns - 1e-4} {
          set best_master [get_name $lib_cell]
          set best_wns $wns
          set best_tns $tns
        }
      }
      replace_cell $sta_inst [lindex [get_lib_cells */$best_master] 0]
      $inst setDoNotTouch $was_held
      if {$best_master ne $master} {
        incr kept
        puts [format "ECO size pass %d: %s %s to %s, worst setup slack %.2f ps" \
          $pass $name $master $best_master $best_wns]
      }
    }
    puts [format "ECO size pass %d on the worst paths of %d endpoints below %s ps: %d resized, worst setup slack %.2f ps" \
      $pass $failing $::env(SCU_ECO_SIZE_TARGET) $kept [worst_slack -max]]
  }
  dict for {name inst} $held {
    $inst setDoNotTouch 0
  }
}

# Nets that the setup step of this round found on its worst paths at SS (above)
set held_nets {}
if {$step eq "hold"} {
  # The list holds the timer's names, which write no escapes, so each net is found through the timer
  set found [expr {[llength $guarded_nets] ? [get_nets -quiet $guarded_nets] : {}}]
  if {[llength $found] != [llength $guarded_nets]} {
    error "ECO: [llength $found] of the setup step's [llength $guarded_nets] held nets are in the database"
  }
  foreach sta_net $found {
    set net [sta::sta_to_db_net $sta_net]
    if {$net eq "NULL"} {
      error "ECO: the setup step's net [get_full_name $sta_net] has no database net"
    }
    if {![$net isDoNotTouch]} {
      $net setDoNotTouch 1
      lappend held_nets $net
    }
  }
  puts "ECO nets held on the slow corner's worst setup paths: [llength $held_nets]"
}

# Hold repair may use the delay cell HB4xp67, as after the clock tree (flow/scripts/cts_repair.tcl)
set hold_cells [get_lib_cells */HB4xp67_ASAP7_75t_*]
unset_dont_use $hold_cells
repair_timing -hold -hold_margin $::env(SCU_ECO_HOLD_MARGIN) -verbose
set_dont_use $hold_cells
foreach net [concat $clock_nets $held_nets] {
  $net setDoNotTouch 0
}

# Cells and nets changed by this step and the one before
if {$step eq "setup"} {
  set changed_cells {}
  set changed_nets {}
}
# A swap between Vt flavours keeps the cell's outline and pins, so that cell is neither moved nor
# routed again, and its nets keep their wires and extracted parasitics.
proc footprint {master} {
  regsub {_ASAP7_75t_(L|R|SL)$} $master {}
}
foreach inst [$block getInsts] {
  set name [$inst getName]
  set master [[$inst getMaster] getName]
  if {![dict exists $old_masters $name]} {
    dict set changed_cells $name new
  } elseif {[dict get $old_masters $name] ne $master} {
    set kind [expr {[footprint [dict get $old_masters $name]] eq [footprint $master] ? "vt" : "resized"}]
    if {![dict exists $changed_cells $name] || [dict get $changed_cells $name] eq "vt"} {
      dict set changed_cells $name $kind
    }
  }
}
set vt_swaps [llength [lsearch -all [dict values $changed_cells] vt]]
foreach net [$block getNets] {
  if {[$net isSpecial]} {
    continue
  }
  set name [$net getName]
  if {![dict exists $old_pins $name] || [dict get $old_pins $name] ne [net_pins $net]} {
    dict set changed_nets $name 1
  }
}
puts "ECO cells new or resized: [dict size $changed_cells] ($vt_swaps Vt swaps), nets new or reconnected: [dict size $changed_nets]"
report_eco_timing "round $round, after $step repair"

if {$step eq "setup"} {
  # Nets that the hold step leaves alone
  # The hold step times the fast corner alone, where the delay cell costs about a quarter of its delay at
  # SS, and the repair puts its buffer on the first net of the failing path that can take it, counted
  # from the path's start. On run r31's base layout the first hold step so put HB4xp67 on the input net
  # of tr_msg_ready, the stem of the slow corner's worst path into u_round_sum/tr_msg_data[126]
  # (+48.3 ps before, -37.3 ps after at SS), and the round ended 14.6 ps worse in setup. Every net on the
  # worst setup path of an endpoint with less than SCU_ECO_HOLD_GUARD ps of slack here at SS is therefore
  # listed, and the hold step holds those nets, so that its buffers go on the branches of its own paths.
  set guarded {}
  set guarded_ends 0
  foreach path_end [find_timing_paths -path_delay max -slack_max $::env(SCU_ECO_HOLD_GUARD) \
      -group_path_count 1000000 -endpoint_path_count 1] {
    incr guarded_ends
    foreach pin [[$path_end path] pins] {
      set net [$pin net]
      if {$net ne "NULL" && $net ne ""} {
        dict set guarded [get_full_name $net] 1
      }
    }
  }
  puts "ECO nets on the worst setup paths of $guarded_ends endpoints below $::env(SCU_ECO_HOLD_GUARD) ps at SS, held in the hold step: [dict size $guarded]"
  global_route -end_incremental
  set stream [open $record w]
  puts $stream [list set guarded_nets [dict keys $guarded]]
  puts $stream [list set changed_cells $changed_cells]
  puts $stream [list set changed_nets $changed_nets]
  puts $stream [list set spef $spef]
  close $stream
  orfs_write_db $::env(RESULTS_DIR)/5_4_eco_setup.odb
  puts "ECO round $round setup step: [expr {[clock seconds] - $step_start}] s"
  exit
}

# Clock wires before routing
# Each clock net's wire is kept as the list of its paths, points and vias, without the pin and
# extraction entries that do not change its shapes, and compared after each router below.
proc wire_shapes {wire} {
  set decoder [odb::dbWireDecoder]
  $decoder begin $wire
  set shapes {}
  while {[set op [$decoder next]] != $::odb::dbWireDecoder_END_DECODE} {
    switch $op \
      $::odb::dbWireDecoder_PATH {
        lappend shapes [list path [[$decoder getLayer] getName]]
      } $::odb::dbWireDecoder_JUNCTION {
        lappend shapes [list junction [[$decoder getLayer] getName] {*}[$decoder getPoint]]
      } $::odb::dbWireDecoder_POINT {
        lappend shapes [$decoder getPoint]
      } $::odb::dbWireDecoder_POINT_EXT {
        lappend shapes [$decoder getPoint_ext]
      } $::odb::dbWireDecoder_TECH_VIA {
        lappend shapes [[$decoder getTechVia] getName]
      } $::odb::dbWireDecoder_VIA {
        lappend shapes [[$decoder getVia] getName]
      } $::odb::dbWireDecoder_RECT {
        set index [$decoder getJunctionId]
        lappend shapes [list rect {*}[lmap offset {0 1 2 3} {$wire getData [expr {$index + $offset}]}]]
      } $::odb::dbWireDecoder_SHORT - $::odb::dbWireDecoder_VWIRE {
        lappend shapes [list $op [[$decoder getLayer] getName] {*}[$decoder getPoint]]
      }
  }
  rename $decoder ""
  return $shapes
}
# A clock net that the setup step split is routed again with the changed nets; every other one keeps its wire.
set kept_clock_nets {}
foreach net $clock_nets {
  if {![dict exists $changed_nets [$net getName]]} {
    lappend kept_clock_nets $net
  }
}
puts "ECO clock nets routed again after a split: [expr {[llength $clock_nets] - [llength $kept_clock_nets]}]"
set clock_wires {}
foreach net $kept_clock_nets {
  dict set clock_wires [$net getName] [wire_shapes [$net getWire]]
}
proc check_clock_wires {label} {
  set moved {}
  foreach net $::kept_clock_nets {
    if {[wire_shapes [$net getWire]] ne [dict get $::clock_wires [$net getName]]} {
      lappend moved [$net getName]
    }
  }
  puts "ECO clock nets with a changed wire after $label: [llength $moved] of [llength $::kept_clock_nets]"
  if {[llength $moved]} {
    error "ECO changed the wires of clock nets [lrange $moved 0 9]"
  }
}

# Legalize new and resized cells only, Vt swaps aside
remove_fillers
set locked {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[$inst getPlacementStatus] eq "PLACED"
      && (![dict exists $changed_cells $name] || [dict get $changed_cells $name] eq "vt")} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
check_placement -verbose

# Nets to route
# The changed nets, and every net with a pin on a cell that overlaps a changed cell or abuts it in its
# row, since a new or moved cell can take the access point of a neighbour's pin, and the router then
# stops on a pin without access (DRT-1231) if that pin's net kept its wire. Clock nets keep their wires
# regardless.
set site_width [[[lindex [$block getRows] 0] getSite] getWidth]
set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
set bin_size [expr {20 * $row_height}]
set bins {}
foreach inst [$block getInsts] {
  set box [$inst getBBox]
  for {set x [expr {[$box xMin] / $bin_size}]} {$x <= [$box xMax] / $bin_size} {incr x} {
    for {set y [expr {[$box yMin] / $bin_size}]} {$y <= [$box yMax] / $bin_size} {incr y} {
      dict lappend bins $x,$y $inst
    }
  }
}
set reroute $changed_nets
set neighbours {}
dict for {name kind} $changed_cells {
  set inst [$block findInst $name]
  if {$inst eq "NULL" || $kind eq "vt"} {
    continue
  }
  set box [$inst getBBox]
  set x_low [expr {[$box xMin] - $site_width}]
  set x_high [expr {[$box xMax] + $site_width}]
  set y_low [expr {[$box yMin] + 1}]
  set y_high [expr {[$box yMax] - 1}]
  for {set x [expr {$x_low / $bin_size}]} {$x <= $x_high / $bin_size} {incr x} {
    for {set y [expr {$y_low / $bin_size}]} {$y <= $y_high / $bin_size} {incr y} {
      if {![dict exists $bins $x,$y]} {
        continue
      }
      foreach other [dict get $bins $x,$y] {
        set other_box [$other getBBox]
        if {[$other_box xMax] >= $x_low && [$other_box xMin] <= $x_high
            && [$other_box yMax] >= $y_low && [$other_box yMin] <= $y_high} {
          dict set neighbours [$other getName] 1
          foreach iterm [$other getITerms] {
            set net [$iterm getNet]
            if {$net ne "NULL" && ![$net isSpecial]} {
              dict set reroute [$net getName] 1
            }
          }
        }
      }
    }
  }
}
# Cells whose pin the detailed router found without an access point (DRT-1231) in an earlier attempt of
# this step: flow-eco then lists the pin in SCU_ECO_FREE_PINS and runs the step again. Every signal net
# on such a cell loses its wire and is routed again, wide nets too. In run r31 the router stopped so on
# u_fold/addend_line[837]/SE, a pin on a 51-pin scan_en branch that the step held with its wire FIXED,
# on a cell that was not near the step's changes.
set freed_nets {}
if {[file exists $::env(SCU_ECO_FREE_PINS)]} {
  set stream [open $::env(SCU_ECO_FREE_PINS)]
  set free_pins [split [string trim [read $stream]] "\n"]
  close $stream
  foreach pin $free_pins {
    set cell [string range $pin 0 [expr {[string last / $pin] - 1}]]
    set inst [$block findInst $cell]
    if {$inst eq "NULL"} {
      error "ECO: no cell $cell for the pin $pin without access point"
    }
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net isSpecial]} {
        continue
      }
      if {[$net getSigType] eq "CLOCK"} {
        if {"$cell/[[$iterm getMTerm] getName]" eq $pin} {
          error "ECO: the pin $pin without access point is on the clock net [$net getName]"
        }
        continue
      }
      dict set reroute [$net getName] 1
      dict set freed_nets [$net getName] 1
    }
  }
  puts "ECO pins without access point in an earlier attempt: [llength $free_pins], nets freed on their cells: [dict size $freed_nets]"
}
# A wide net that is only a neighbour keeps its wire too, held like the clock nets, since routing it
# anew would give it another tree.
set cleared 0
set clock_pins_near 0
set wide_nets {}
dict for {name value} $reroute {
  set net [$block findNet $name]
  if {$net eq "NULL"} {
    continue
  }
  if {[$net getSigType] eq "CLOCK" && ![dict exists $changed_nets $name]} {
    incr clock_pins_near
    continue
  }
  if {[llength [$net getITerms]] >= $::env(SCU_ECO_WIDE_NET) && ![dict exists $changed_nets $name]
      && ![dict exists $freed_nets $name] && [$net getWire] ne "NULL"} {
    set on_changed 0
    foreach iterm [$net getITerms] {
      set cell [[$iterm getInst] getName]
      if {[dict exists $changed_cells $cell] && [dict get $changed_cells $cell] ne "vt"} {
        set on_changed 1
      }
    }
    if {!$on_changed} {
      lappend wide_nets $net
      continue
    }
  }
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
    incr cleared
  }
}
puts "ECO cells near the changes: [dict size $neighbours], nets to route: [dict size $reroute], wires removed: $cleared, clock nets among them kept: $clock_pins_near, wide nets kept: [llength $wide_nets]"

# Global routing of the changed nets
global_route -end_incremental
check_clock_wires "global routing"

# Clock wires made FIXED for the detailed router
# The router rips up any routed net near a violation, clock nets too, unless its wire is FIXED. It then
# neither moves nor rewrites that wire. The same shapes are encoded again with the other type.
proc recode_wire {wire type} {
  set decoder [odb::dbWireDecoder]
  $decoder begin $wire
  set ops {}
  set after_junction 0
  while {[set op [$decoder next]] != $::odb::dbWireDecoder_END_DECODE} {
    # A branch that starts at a junction gets its first point from newPath itself
    if {$after_junction && $op == $::odb::dbWireDecoder_POINT} {
      set after_junction 0
      continue
    }
    set after_junction 0
    switch $op \
      $::odb::dbWireDecoder_PATH {
        lappend ops [list {} newPath [$decoder getLayer] $type]
      } $::odb::dbWireDecoder_JUNCTION {
        lappend ops [list {} newPath @[$decoder getJunctionValue] $type]
        set after_junction 1
      } $::odb::dbWireDecoder_SHORT {
        lappend ops [list {} newPathShort @[$decoder getJunctionValue] [$decoder getLayer] $type]
      } $::odb::dbWireDecoder_VWIRE {
        lappend ops [list {} newPathVirtualWire @[$decoder getJunctionValue] [$decoder getLayer] $type]
      } $::odb::dbWireDecoder_POINT {
        lappend ops [list [$decoder getJunctionId] addPoint {*}[$decoder getPoint]]
      } $::odb::dbWireDecoder_POINT_EXT {
        lappend ops [list [$decoder getJunctionId] addPoint {*}[$decoder getPoint_ext]]
      } $::odb::dbWireDecoder_TECH_VIA {
        lappend ops [list [$decoder getJunctionId] addTechVia [$decoder getTechVia]]
      } $::odb::dbWireDecoder_VIA {
        lappend ops [list [$decoder getJunctionId] addVia [$decoder getVia]]
      } $::odb::dbWireDecoder_RECT {
        # getRect returns through references, which Tcl cannot pass, so the offsets are read raw
        set index [$decoder getJunctionId]
        lappend ops [list {} addRect {*}[lmap offset {0 1 2 3} {$wire getData [expr {$index + $offset}]}]]
      } $::odb::dbWireDecoder_ITERM {
        lappend ops [list {} addITerm [$decoder getITerm]]
      } $::odb::dbWireDecoder_BTERM {
        lappend ops [list {} addBTerm [$decoder getBTerm]]
      } default {
        error "recode_wire: wire operation $op of [[$wire getNet] getName] is not handled"
      }
  }
  rename $decoder ""

  # Junctions refer to the new wire's points
  set encoder [odb::dbWireEncoder]
  $encoder begin $wire
  set junctions {}
  foreach op $ops {
    set command [lmap word [lassign $op junction] {
      expr {[string match @* $word] ? [dict get $junctions [string range $word 1 end]] : $word}
    }]
    set id [$encoder {*}$command]
    if {$junction ne ""} {
      dict set junctions $junction $id
    }
  }
  $encoder end
  rename $encoder ""
}
foreach net [concat $kept_clock_nets $wide_nets] {
  recode_wire [$net getWire] FIXED
}

# Other wires before routing, to count the nets outside the routed set that the router touches
set kept_wires {}
foreach net [$block getNets] {
  if {![$net isSpecial] && [$net getSigType] ne "CLOCK" && ![dict exists $reroute [$net getName]]
      && [$net getWire] ne "NULL"} {
    dict set kept_wires [$net getName] [wire_shapes [$net getWire]]
  }
}

# Detailed routing
set_propagated_clock [all_clocks]
detailed_route -output_drc $::env(REPORTS_DIR)/5_route_drc.rpt \
  -output_maze $::env(RESULTS_DIR)/maze.log -verbose 1
foreach net [concat $kept_clock_nets $wide_nets] {
  recode_wire [$net getWire] ROUTED
}
check_clock_wires "detailed routing"
if {![design_is_routed -verbose]} {
  error "ECO left nets unrouted"
}
set touched 0
dict for {name shapes} $kept_wires {
  set wire [[$block findNet $name] getWire]
  if {$wire eq "NULL" || [wire_shapes $wire] ne $shapes} {
    incr touched
  }
}
puts "ECO nets outside the routed set whose wire the router changed: $touched of [dict size $kept_wires]"
check_antennas -report_file $::env(REPORTS_DIR)/drt_antennas.log

# Fill and supplies
filler_placement $::env(FILL_CELLS)
check_placement
global_connect

# The round's database is written ahead of extraction, which reorders every wire and adds its own entries
orfs_write_db $::env(RESULTS_DIR)/5_4_eco_round$round.odb

# Extraction and the round's figures at the fast corner
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $::env(RESULTS_DIR)/5_4_eco_round$round.spef
read_spef $::env(RESULTS_DIR)/5_4_eco_round$round.spef
report_eco_timing "round $round, routed and extracted"
set rounds {}
source $history
set figures [eco_figures $block]
dict set rounds $round fast $figures
dict set rounds $round changed_cells [dict size $changed_cells]
dict set rounds $round rerouted [dict size $reroute]
dict set rounds $round touched $touched
set stream [open $history w]
puts $stream [list set rounds $rounds]
close $stream
puts "ECO round $round at the fast corner: $figures"
puts "ECO round $round hold step: [expr {[clock seconds] - $step_start}] s"
