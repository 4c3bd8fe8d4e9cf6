// Four-state check of the control outputs of culcairn_scu after both resets
`timescale 1ns / 1ps

module xprop_tb;

  localparam realtime RESET_LENGTH = 20ns;
  localparam realtime CHECK_LENGTH = 400ns;

  // clocks and resets
  logic clk = 1'b0;
  logic pclk = 1'b0;
  logic rst_n = 1'b0;
  logic presetn = 1'b0;

  always #0.5ns clk = !clk;
  always #2.5ns pclk = !pclk;

  // Idle inputs: valids, selects, readies and scan controls low, data left unknown
  logic [11:0]  apb_addr;
  logic         apb_write;
  logic [31:0]  apb_wdata;
  logic [7:0]   scan_in;
  logic [255:0] s_axis_tdata;
  logic         s_axis_tlast;
  logic [127:0] tr_chal_data;
  logic         tr_chal_last;

  // outputs
  logic [31:0]  apb_rdata;
  logic         apb_ready;
  logic         apb_slverr;
  logic         apb_irq;
  logic [7:0]   scan_out;
  logic         s_axis_tready;
  logic [255:0] m_axis_tdata;
  logic         m_axis_tvalid;
  logic         m_axis_tlast;
  logic [127:0] tr_msg_data;
  logic         tr_msg_valid;
  logic         tr_msg_last;
  logic         tr_chal_ready;

  culcairn_scu dut (
    .clk(clk),
    .pclk(pclk),
    .rst_n(rst_n),
    .presetn(presetn),
    .apb_addr(apb_addr),
    .apb_sel(1'b0),
    .apb_enable(1'b0),
    .apb_write(apb_write),
    .apb_wdata(apb_wdata),
    .apb_rdata(apb_rdata),
    .apb_ready(apb_ready),
    .apb_slverr(apb_slverr),
    .apb_irq(apb_irq),
    .scan_en(1'b0),
    .scan_mode(1'b0),
    .scan_in(scan_in),
    .scan_out(scan_out),
    .s_axis_tdata(s_axis_tdata),
    .s_axis_tvalid(1'b0),
    .s_axis_tlast(s_axis_tlast),
    .s_axis_tready(s_axis_tready),
    .m_axis_tdata(m_axis_tdata),
    .m_axis_tvalid(m_axis_tvalid),
    .m_axis_tlast(m_axis_tlast),
    .m_axis_tready(1'b0),
    .tr_msg_data(tr_msg_data),
    .tr_msg_valid(tr_msg_valid),
    .tr_msg_last(tr_msg_last),
    .tr_msg_ready(1'b0),
    .tr_chal_data(tr_chal_data),
    .tr_chal_valid(1'b0),
    .tr_chal_last(tr_chal_last),
    .tr_chal_ready(tr_chal_ready)
  );

  // Control outputs, sampled between core clock edges from the end of the reset
  bit [9:0] reported = '0;

  task automatic check(input int index, input string name, input logic [7:0] value);
    if ($isunknown(value) && !reported[index]) begin
      reported[index] = 1'b1;
      $display("XPROP %s is unknown at %0t", name, $realtime);
    end
  endtask

  always @(negedge clk) begin
    if ($realtime >= RESET_LENGTH) begin
      check(0, "s_axis_tready", s_axis_tready);
      check(1, "m_axis_tvalid", m_axis_tvalid);
      check(2, "m_axis_tlast", m_axis_tlast);
      check(3, "tr_msg_valid", tr_msg_valid);
      check(4, "tr_msg_last", tr_msg_last);
      check(5, "tr_chal_ready", tr_chal_ready);
      check(6, "apb_ready", apb_ready);
      check(7, "apb_slverr", apb_slverr);
      check(8, "apb_irq", apb_irq);
      check(9, "scan_out", scan_out);
    end
  end

  initial begin
    $timeformat(-9, 1, " ns", 0);
    #(RESET_LENGTH);
    rst_n = 1'b1;
    presetn = 1'b1;
  end

  initial begin
    #(RESET_LENGTH + CHECK_LENGTH);
    if (reported == '0)
      $display("XPROP PASS: every control output known from the end of a %0t reset for %0t",
               RESET_LENGTH, CHECK_LENGTH);
    else
      $display("XPROP FAIL: %0d of 10 control outputs unknown after reset", $countones(reported));
    $finish;
  end

endmodule
