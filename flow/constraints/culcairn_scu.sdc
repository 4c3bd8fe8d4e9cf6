# Culcairn-SCU constraints for the func and shift modes (ps, fF)

# Mode
# Sign-off sets SIGNOFF_MODE. The flow reads this file without it and gets func with scan_en free and every
# scan port timed on its chain's clock (pclk for scan_in[7] and scan_out[7], clk for the others), so that its
# hold repair also covers the shift paths.
set flow [expr {![info exists ::env(SIGNOFF_MODE)]}]
set mode [expr {$flow ? "func" : $::env(SIGNOFF_MODE)}]
set shift [expr {$mode eq "shift"}]

# Clocks
create_clock -name clk -period [expr {$shift ? 10000 : 1000}] [get_ports clk]
create_clock -name pclk -period [expr {$shift ? 10000 : 5000}] [get_ports pclk]
set_clock_uncertainty -setup 30 [get_clocks clk]
set_clock_uncertainty -setup 150 [get_clocks pclk]
set_clock_uncertainty -hold 8 [get_clocks {clk pclk}]
if {[info exists ::clock_tree_built] && $::clock_tree_built} {
  set_propagated_clock [all_clocks]
}

# Mode controls
if {$flow} {
  # scan_mode only swaps each synchronized reset for its port, which the reset bound below covers
  set_case_analysis 0 [get_ports scan_mode]
} else {
  # func holds scan_en and scan_mode low, shift holds both high
  set_case_analysis $shift [get_ports {scan_en scan_mode}]
}

# Drivers and loads
# The timing views are written without them, since the model would add the driving cell to every arc and
# gives each output as a table of its load
if {![info exists ::timing_views]} {
  set_driving_cell -lib_cell BUFx2_ASAP7_75t_L -pin Y [all_inputs]
  set_load 10 [all_outputs]
  if {!$shift} {
    # the transcript node abuts the notch; in shift the tester loads every port alike
    set_load 4 [get_ports tr_* -filter "direction == output"]
  }
}

# Derates
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay
# The SRAM has a typical view only, so its delays carry 10% at every corner
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */fakeram_256x128]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells */fakeram_256x128]

# Port budgets count from the mean clock arrival at the registers
source /opt/signoff/sdc.tcl

# Stream ports, core clock
set stream_inputs [get_ports {s_axis_tdata* s_axis_tvalid s_axis_tlast m_axis_tready}]
set stream_outputs [get_ports {s_axis_tready m_axis_tdata* m_axis_tvalid m_axis_tlast}]
set stream_budget [expr {$shift ? 3000 : 500}]
set_input_delay {*}[at_mean_arrival clk] -max $stream_budget $stream_inputs
set_input_delay {*}[at_mean_arrival clk] -min 0 $stream_inputs
set_output_delay {*}[at_mean_arrival clk] -max $stream_budget $stream_outputs
set_output_delay {*}[at_mean_arrival clk] -min 0 $stream_outputs

# Transcript ports, core clock
set transcript_inputs [get_ports {tr_chal_data* tr_chal_valid tr_chal_last tr_msg_ready}]
set transcript_outputs [get_ports {tr_msg_data* tr_msg_valid tr_msg_last tr_chal_ready}]
set transcript_budget [expr {$shift ? 3000 : 350}]
set_input_delay {*}[at_mean_arrival clk] -max $transcript_budget $transcript_inputs
set_input_delay {*}[at_mean_arrival clk] -min 0 $transcript_inputs
set_output_delay {*}[at_mean_arrival clk] -max $transcript_budget $transcript_outputs
set_output_delay {*}[at_mean_arrival clk] -min 0 $transcript_outputs

# APB ports, APB clock
set apb_inputs [get_ports {apb_addr* apb_sel apb_enable apb_write apb_wdata*}]
set apb_outputs [get_ports {apb_rdata* apb_ready apb_slverr apb_irq}]
set apb_budget [expr {$shift ? 3000 : 2000}]
set_input_delay {*}[at_mean_arrival pclk] -max $apb_budget $apb_inputs
set_input_delay {*}[at_mean_arrival pclk] -min 0 $apb_inputs
set_output_delay {*}[at_mean_arrival pclk] -max $apb_budget $apb_outputs
set_output_delay {*}[at_mean_arrival pclk] -min 0 $apb_outputs

# Scan ports, each on its chain's clock: chains 0 to 6 hold the clk flip-flops and chain 7 the pclk ones
set scan_budget [expr {$flow ? 0 : 3000}]
set clk_scan_inputs [get_ports {scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6]}]
set clk_scan_outputs [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6]}]
set_input_delay {*}[at_mean_arrival clk] -max $scan_budget $clk_scan_inputs
set_input_delay {*}[at_mean_arrival clk] -min 0 $clk_scan_inputs
set_output_delay {*}[at_mean_arrival clk] -max $scan_budget $clk_scan_outputs
set_output_delay {*}[at_mean_arrival clk] -min 0 $clk_scan_outputs
set_input_delay {*}[at_mean_arrival pclk] -max $scan_budget [get_ports {scan_in[7]}]
set_input_delay {*}[at_mean_arrival pclk] -min 0 [get_ports {scan_in[7]}]
set_output_delay {*}[at_mean_arrival pclk] -max $scan_budget [get_ports {scan_out[7]}]
set_output_delay {*}[at_mean_arrival pclk] -min 0 [get_ports {scan_out[7]}]
if {$flow} {
  # scan_en reaches flip-flops on both clocks
  set_input_delay {*}[at_mean_arrival clk] 0 [get_ports scan_en]
  set_input_delay {*}[at_mean_arrival pclk] 0 -add_delay [get_ports scan_en]
  # scan_en is held by case analysis in both sign-off modes, so the flow repairs no hold on it
  set_false_path -hold -from [get_ports scan_en]
} elseif {!$shift} {
  # In func scan_en is low, so scan_in reaches only idle SI pins and scan_out carries no data
  set_false_path -from [get_ports scan_in*]
  set_false_path -to [get_ports scan_out*]
}

# Asynchronous resets
# rst_n and presetn change at any time, so their paths to the reset synchronizers are bounded like a crossing and carry no hold check
set_max_delay 1000 -ignore_clock_latency -from [get_ports {rst_n presetn}]
set_false_path -hold -from [get_ports {rst_n presetn}]
# In scan mode the ports drive the internal resets directly, through the bypass of scu_reset_sync, and so
# the gates of three handshake outputs (the two stream outputs take the synchronizer's second stage, which
# has no bypass). The tester holds the resets while it shifts, and a 1000 ps bound under a 3000 ps output
# delay cannot be met, so these paths carry no setup check.
set_false_path -setup -from [get_ports {rst_n presetn}] -to [get_ports {tr_msg_valid tr_chal_ready apb_ready}]

# Crossings between clk and pclk
# The clocks are asynchronous, so each crossing is bounded to one core cycle from the launching register and
# carries no hold check. Every register that takes data from the other clock lies in the command bridge: the
# first stages of its scu_sync synchronizers, and the registers that take a request or a status snapshot held
# on the other side. The flow swaps every flip-flop for a scan flip-flop after reading this file, which drops
# exceptions that name registers, so the flow bounds the crossings from clock to clock instead.
if {$flow} {
  # Every path between the two clocks is a crossing
  set_max_delay 1000 -ignore_clock_latency -from [get_clocks pclk] -to [get_clocks clk]
  set_max_delay 1000 -ignore_clock_latency -from [get_clocks clk] -to [get_clocks pclk]
  set_false_path -hold -from [get_clocks pclk] -to [get_clocks clk]
  set_false_path -hold -from [get_clocks clk] -to [get_clocks pclk]
} else {
  # Data pins only: the scan inputs of these registers belong to their own clock's chain
  set core_receivers [get_pins {u_cmd_bridge/u_sync_request/stage1*/D u_cmd_bridge/u_sync_acknowledge/stage1*/D u_cmd_bridge/command_*/D u_cmd_bridge/clear_*/D}]
  set apb_receivers [get_pins {u_cmd_bridge/u_sync_snapshot/stage1*/D u_cmd_bridge/status*/D}]
  # Requests and acknowledges from pclk into the core clock, asynchronous, so bounded without a hold check
  set_max_delay 1000 -ignore_clock_latency -from [get_clocks pclk] -to $core_receivers
  set_false_path -hold -from [get_clocks pclk] -to $core_receivers
  # Snapshots and their toggle from the core clock into pclk, asynchronous, so bounded without a hold check
  set_max_delay 1000 -ignore_clock_latency -from [get_clocks clk] -to $apb_receivers
  set_false_path -hold -from [get_clocks clk] -to $apb_receivers
}
