// Simulation model of the ASAP7 integrated clock gate
// The enable latch is transparent while CLK is low and closes on its rising edge.
module ICGx1_ASAP7_75t_L (
  input  logic CLK,
  input  logic ENA,
  input  logic SE,
  output logic GCLK
);

  logic enable_latch;

  always_latch begin
    if (!CLK) begin
      enable_latch = ENA | SE;
    end
  end

  assign GCLK = CLK & enable_latch;

`ifdef SCU_BENCH_HOOKS
  // edges of the gated clock, counted for the testbench by instance path
  int gate_index = -1;

  initial gate_index = scu_hooks_pkg::add_gate($sformatf("%m"));

  always @(posedge GCLK) begin
    if (gate_index >= 0)
      scu_hooks_pkg::gate_edges[gate_index]++;
  end
`endif

endmodule
