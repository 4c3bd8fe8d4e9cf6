// Simulation model of the fakeram_256x128 macro
// Writes store the word as given. Every access with ce_in registers the old word
// at the address on rd_out, and rd_out holds while ce_in is low.
module fakeram_256x128 (
  output logic [127:0] rd_out,
  input  logic [7:0]   addr_in,
  input  logic         we_in,
  input  logic [127:0] wd_in,
  input  logic         clk,
  input  logic         ce_in
);

  logic [127:0] memory [256];

`ifdef SCU_BENCH_HOOKS
  // The testbench injects SRAM errors by flipping bits of a stored word at a clock edge. Each
  // request names the macro by part of its instance path, which the RTL and the netlists share.
  string path;
  int unsigned requests_seen = 0;

  initial path = $sformatf("%m");
`endif

  always @(posedge clk) begin
    if (ce_in) begin
      if (we_in) begin
        memory[addr_in] <= wd_in;
      end
      rd_out <= memory[addr_in];
    end

`ifdef SCU_BENCH_HOOKS
    if (requests_seen != scu_hooks_pkg::sram_requests) begin
      requests_seen = scu_hooks_pkg::sram_requests;
      if (scu_hooks_pkg::contains(path, scu_hooks_pkg::sram_name)) begin
        memory[scu_hooks_pkg::sram_address] <= memory[scu_hooks_pkg::sram_address] ^ scu_hooks_pkg::sram_flip;
        scu_hooks_pkg::sram_taken++;
      end
    end
`endif
  end

endmodule
