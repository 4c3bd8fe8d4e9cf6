// Scan shift through every chain of a netlist at the 100 MHz shift clock, and the core's handshake
// outputs in scan mode against the registers behind them
`timescale 1ns / 1ps

module scan_shift_tb;

  `include "scan_shift_config.svh"

  logic       clk = 1'b0;
  logic       pclk = 1'b0;
  logic       rst_n = 1'b1;
  logic       presetn = 1'b1;
  logic       scan_en = 1'b1;
  logic       scan_mode = 1'b1;
  logic [7:0] scan_in = '0;
  logic [7:0] scan_out;
  logic       s_axis_tready;
  logic       m_axis_tvalid;
  logic       tr_chal_ready;
  logic       tr_msg_valid;
  logic       apb_ready;

  culcairn_scu dut (
    `include "scan_shift_ports.svh"
  );

  // register values read from the netlist's flip-flops
  `include "scan_shift_capture.svh"

  // both clocks at the shift period, edges aligned
  always #5 clk = !clk;
  always #5 pclk = !pclk;

  bit     applied [CHAINS][CYCLES];
  int     checked [CHAINS];
  int     errors [CHAINS];
  integer seed = SEED;

  // Handshake outputs in scan mode (specification, Clocks, resets and modes): the stream outputs are
  // their register ANDed with released, the synchronizer's second stage, which the chain sets; the
  // transcript outputs are their register ANDed with the inverse of the internal reset, which follows
  // rst_n in scan mode. apb_ready is its register ANDed with the inverse of the APB domain's internal
  // reset, which follows presetn, and is held low while the APB side's copy of the core reset, which
  // follows rst_n, meets a registered write to COMMAND or ERROR (interface, Requests and their order).
  // Each is read with rst_n and presetn low and high once the chains hold random bits.
  string  names [5] = '{"s_axis_tready", "m_axis_tvalid", "tr_chal_ready", "tr_msg_valid", "apb_ready"};
  int     capture_checks [5];
  int     capture_errors [5];
  int     capture_high [5];
  int     capture_low [5];
  int     capture_high_in_reset [5];
  int     apb_ready_held = 0;

  task automatic check_handshakes();
    logic seen [5];
    logic expected [5];
    logic request;
    logic in_reset;
    for (int port_reset = 1; port_reset >= 0; port_reset--) begin
      for (int apb_port_reset = 1; apb_port_reset >= 0; apb_port_reset--) begin
        rst_n = !port_reset;
        presetn = !apb_port_reset;
        #0.5;
        request = apb_write && apb_address[1:0] == 2'b00 && (apb_address[11:2] == 10'h001 || apb_address[11:2] == 10'h003);
        seen = '{s_axis_tready, m_axis_tvalid, tr_chal_ready, tr_msg_valid, apb_ready};
        expected = '{loader_ready & released, drainer_valid & released, challenge_ready & rst_n,
                     message_valid & rst_n, apb_ready_register & presetn & !(!rst_n & request)};
        if (apb_ready_register & presetn & !rst_n & request)
          apb_ready_held++;
        for (int i = 0; i < 5; i++) begin
          in_reset = i == 4 ? apb_port_reset : port_reset;
          capture_checks[i]++;
          if (seen[i] !== expected[i]) begin
            if (capture_errors[i] < 4)
              $display("capture %s at %0t: %b, expected %b (rst_n %b, presetn %b, released %b)", names[i], $time,
                       seen[i], expected[i], rst_n, presetn, released);
            capture_errors[i]++;
          end
          if (seen[i] === 1'b1) begin
            capture_high[i]++;
            if (in_reset)
              capture_high_in_reset[i]++;
          end
          if (seen[i] === 1'b0)
            capture_low[i]++;
        end
      end
    end
    rst_n = 1'b1;
    presetn = 1'b1;
  endtask

  // a bit applied before rising edge e leaves the chain before edge e + length
  initial begin
    for (int cycle = 0; cycle < CYCLES; cycle++) begin
      @(negedge clk);
      // every flip-flop holds a random bit once the longest chain is full
      if (cycle >= CYCLES / 2)
        check_handshakes();
      for (int i = 0; i < CHAINS; i++) begin
        if (cycle >= chain_length(i)) begin
          checked[i]++;
          if (scan_out[i] !== (applied[i][cycle - chain_length(i)] ^ chain_inverts(i))) begin
            if (errors[i] < 4) begin
              $display("chain %0d cycle %0d: scan_out %b, expected %b", i, cycle, scan_out[i],
                       applied[i][cycle - chain_length(i)] ^ chain_inverts(i));
            end
            errors[i]++;
          end
        end
        applied[i][cycle] = $random(seed) & 1;
        scan_in[i] = applied[i][cycle];
      end
    end

    for (int i = 0; i < CHAINS; i++) begin
      $display("chain %0d: %0d flops, %0d bits checked, %0d errors", i, chain_length(i), checked[i], errors[i]);
    end
    $display("capture apb_ready held by the core reset in %0d checks", apb_ready_held);
    for (int i = 0; i < 5; i++) begin
      $display("capture %s: %0d checks, %0d errors, %0d high, %0d low, %0d high in port reset", names[i],
               capture_checks[i], capture_errors[i], capture_high[i], capture_low[i], capture_high_in_reset[i]);
    end
    $finish;
  end

endmodule
