# Stage reports: worst paths at both corners, clock latency and skew, SRAM input hold
source $::env(SCRIPTS_DIR)/load.tcl
set stage $::env(SCU_REPORT_STAGE)
load_design $stage.odb $stage.sdc
set_propagated_clock [all_clocks]
set prefix $::env(REPORTS_DIR)/scu_$stage

# Parasitics
# With several corners one SPEF read without -corner leaves fast-corner hold a few ps off, so it is read per corner
switch $::env(SCU_PARASITICS) {
  placement {
    set_wire_rc -clock -layer M5
    estimate_parasitics -placement
  }
  global_routing {
    estimate_parasitics -global_routing
  }
  extracted {
    if {![file exists $::env(RESULTS_DIR)/$stage.spef]} {
      define_process_corner -ext_model_index 0 X
      extract_parasitics -ext_model_file $::env(RCX_RULES)
      write_spef $::env(RESULTS_DIR)/$stage.spef
    }
    read_spef -corner slow $::env(RESULTS_DIR)/$stage.spef
    read_spef -corner fast $::env(RESULTS_DIR)/$stage.spef
  }
}

# Worst setup and hold paths
set out $prefix.timing.rpt
report_worst_slack -max -digits 1 > $out
report_tns -max -digits 1 >> $out
report_worst_slack -min -digits 1 >> $out
report_tns -min -digits 1 >> $out
foreach scene {slow fast} {
  foreach clock {clk pclk} {
    report_checks -path_delay max -scenes $scene -path_group $clock -fields {slew capacitance fanout} -digits 1 >> $out
    report_checks -path_delay min -scenes $scene -path_group $clock -fields {slew capacitance fanout} -digits 1 >> $out
  }
  report_checks -path_delay max -scenes $scene -group_path_count 10 -format end -digits 1 >> $out
  report_checks -path_delay min -scenes $scene -group_path_count 10 -format end -digits 1 >> $out
}

# Clock latency and skew
set out $prefix.clock.rpt
file delete $out
foreach scene {slow fast} {
  report_clock_latency -scenes $scene -digits 1 >> $out
  report_clock_skew -setup -scenes $scene -digits 1 >> $out
  report_clock_skew -hold -scenes $scene -digits 1 >> $out
}

# Latency of the registers on port paths against their mean, and clock-pin slew
source /opt/signoff/sdc.tcl
# Scan and reset ports are left out, since scan_en reaches every register
set data_inputs [get_ports {s_axis_* m_axis_tready tr_chal_* tr_msg_ready apb_addr* apb_sel apb_enable apb_write apb_wdata*} -filter "direction == input"]
set data_outputs [get_ports {s_axis_tready m_axis_t* tr_msg_* tr_chal_ready apb_rdata* apb_ready apb_slverr apb_irq} -filter "direction == output"]
set port_registers {}
foreach path [find_timing_paths -from $data_inputs -path_delay max -group_path_count 100000 -endpoint_path_count 1] {
  dict set port_registers [get_full_name [get_cells -of_objects [get_property $path endpoint]]] 1
}
foreach path [find_timing_paths -to $data_outputs -path_delay max -group_path_count 100000 -endpoint_path_count 100000] {
  dict set port_registers [get_full_name [get_cells -of_objects [get_property $path startpoint]]] 1
}
set latencies [::clock_arrival::latencies [::clock_arrival::macros]]
set stream [open $out a]
foreach clock {clk pclk} {
  foreach scene {slow fast} {
    set all {}
    set ports {}
    dict for {pin corners} [dict get $latencies $clock] {
      set latency [sta::time_sta_ui [dict get $corners $scene]]
      lappend all $latency
      if {[dict exists $port_registers [get_full_name [$pin instance]]]} {
        lappend ports $latency
      }
    }
    set mean [expr {[tcl::mathop::+ {*}$all] / [llength $all]}]
    puts $stream [format "%-5s %-5s registers      %6d  latency min %6.1f mean %6.1f max %6.1f ps" $clock $scene \
      [llength $all] [tcl::mathfunc::min {*}$all] $mean [tcl::mathfunc::max {*}$all]]
    if {[llength $ports]} {
      set offset [tcl::mathfunc::max {*}[lmap value $ports {expr {abs($value - $mean)}}]]
      puts $stream [format "%-5s %-5s port registers %6d  latency min %6.1f max %6.1f ps, largest offset from all registers' mean %5.1f ps" \
        $clock $scene [llength $ports] [tcl::mathfunc::min {*}$ports] [tcl::mathfunc::max {*}$ports] $offset]
    }
  }
}

# Clock-pin slew over the registers, SRAMs and tree cells, the slow corner's bounding the typical one
set worst 0
set worst_pin ""
foreach pin [concat [all_registers -clock_pins] [get_pins -of_objects [get_cells {clkbuf* clkload* delaybuf* *_clock_buffer}] -filter "direction == input"]] {
  set slew [get_property $pin slew_max]
  if {$slew > $worst} {
    set worst $slew
    set worst_pin [get_full_name $pin]
  }
}
puts $stream [format "clock-pin slew, worst over corners: %.1f ps at %s" $worst $worst_pin]
close $stream

# SRAM input hold at the fast corner, by input group
set out $prefix.sram_hold.rpt
set stream [open $out w]
puts $stream [format "%-28s %-8s %8s" bank group "hold ps"]
foreach sram [get_cells -hierarchical * -filter "ref_name == fakeram_256x128"] {
  foreach group {addr_in we_in ce_in wd_in} {
    set worst 1e9
    foreach pin [get_pins [get_full_name $sram]/$group*] {
      set path [find_timing_paths -path_delay min -scenes fast -to $pin]
      if {[llength $path]} {
        set worst [expr {min($worst, [get_property [lindex $path 0] slack])}]
      }
    }
    puts $stream [format "%-28s %-8s %8.1f" [get_full_name $sram] $group $worst]
  }
}
close $stream
foreach group {addr_in we_in ce_in wd_in} {
  report_checks -path_delay min -scenes fast -to [get_pins -hierarchical */u_macro/$group*] -digits 1 >> $out
}
