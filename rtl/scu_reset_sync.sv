// Reset synchronizer: the active-low port reaches the domain two edges after it
// falls and two edges after it rises, so every flop can reset synchronously.
// In scan mode the port drives the reset directly. released is the second stage
// itself, high while the domain is out of reset in func mode, for the stream
// ports' handshake gates: it reaches them without the scan bypass and the reset's
// buffer tree.
module scu_reset_sync (
  input  logic clk,
  input  logic reset_n_in,
  input  logic scan_mode,
  output logic reset,
  output logic released
);

  logic stage1;
  logic stage2;

  always_ff @(posedge clk) begin
    stage1 <= reset_n_in;
    stage2 <= stage1;
  end

  assign reset = scan_mode ? !reset_n_in : !stage2;
  assign released = stage2;

endmodule
