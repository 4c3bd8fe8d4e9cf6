// Reset synchronizer: the active-low port reaches the domain two edges after it
// falls and two edges after it rises, so every flop can reset synchronously.
// In scan mode the port drives the reset directly.
module scu_reset_sync (
  input  logic clk,
  input  logic reset_n_in,
  input  logic scan_mode,
  output logic reset
);

  logic stage1;
  logic stage2;

  always_ff @(posedge clk) begin
    stage1 <= reset_n_in;
    stage2 <= stage1;
  end

  assign reset = scan_mode ? !reset_n_in : !stage2;

endmodule
