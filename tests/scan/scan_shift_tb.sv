// Scan shift through every chain of a netlist at the 100 MHz shift clock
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

  culcairn_scu dut (
    `include "scan_shift_ports.svh"
  );

  // both clocks at the shift period, edges aligned
  always #5 clk = !clk;
  always #5 pclk = !pclk;

  bit     applied [CHAINS][CYCLES];
  int     checked [CHAINS];
  int     errors [CHAINS];
  integer seed = SEED;

  // a bit applied before rising edge e leaves the chain before edge e + length
  initial begin
    for (int cycle = 0; cycle < CYCLES; cycle++) begin
      @(negedge clk);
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
    $finish;
  end

endmodule
