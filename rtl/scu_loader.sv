// Input stream loader. The port flops take s_axis every cycle, and a beat that
// was transferred is checked and written into a three-entry buffer whose head is
// offered to the sequencer. s_axis_tready is a register, raised only while the
// buffer has room for every beat that may still arrive. While the core holds an
// error inside a packet, the loader drops beats by itself through the next tlast.
module scu_loader
  import scu_pkg::*;
(
  input  logic                    clk,
  input  logic                    reset,
  input  logic                    released,    // reset synchronizer's second stage, for the port gate
  input  logic                    test_enable,

  // input stream
  input  logic [BEAT_BITS-1:0]    s_axis_tdata,
  input  logic                    s_axis_tvalid,
  input  logic                    s_axis_tlast,
  output logic                    s_axis_tready,

  // sequencer
  output logic                    beat_valid,
  output logic [ELEMENT_BITS-1:0] beat_numerator,
  output logic [ELEMENT_BITS-1:0] beat_denominator,
  output logic                    beat_last,
  output logic                    beat_bad,
  input  logic                    beat_take,
  input  logic                    discard,
  output logic                    at_boundary
);

  localparam int DEPTH = 3;
  localparam int ENTRY_BITS = 2 * ELEMENT_BITS + 2;

  logic [BEAT_BITS-1:0]  port_data;
  logic                  port_valid;
  logic                  port_last;
  logic                  ready;
  logic                  ready_presented;
  logic [7:0]            coordinate_error;
  logic [ENTRY_BITS-1:0] incoming;
  logic                  push;
  logic                  pop;
  logic                  dropping;
  logic                  discarding;
  wire  [ENTRY_BITS-1:0] entry [DEPTH];
  logic [DEPTH-1:0]      entry_valid;
  logic [DEPTH-1:0]      shifted_valid;
  logic [DEPTH-1:0]      write_slot;
  logic [DEPTH-1:0]      next_valid;
  logic [DEPTH-1:0]      entry_load;
  logic [DEPTH-1:0]      entry_clk;

  // port register
  always_ff @(posedge clk) begin
    port_data <= s_axis_tdata;
    port_valid <= s_axis_tvalid;
    port_last <= s_axis_tlast;
    ready_presented <= s_axis_tready;
  end

  assign s_axis_tready = ready & released;
  assign push = port_valid & ready_presented;

  // beat check
  always_comb begin
    for (int j = 0; j < 8; j++) begin
      coordinate_error[j] = (^port_data[32*j +: 32]) | (&port_data[32*j +: 31]);
    end
  end

  always_comb begin
    for (int j = 0; j < 8; j++) begin
      incoming[31*j +: 31] = port_data[32*j +: 31];
    end
    incoming[2*ELEMENT_BITS] = |coordinate_error;
    incoming[2*ELEMENT_BITS+1] = port_last;
  end

  // buffer occupancy
  assign dropping = !at_boundary & (discard | discarding);
  assign pop = entry_valid[0] & (beat_take | dropping);
  assign shifted_valid = pop ? {1'b0, entry_valid[DEPTH-1:1]} : entry_valid;
  assign write_slot = push ? ~shifted_valid & {shifted_valid[DEPTH-2:0], 1'b1} : '0;
  assign next_valid = shifted_valid | write_slot;

  // Ready is raised only if the buffer can also take a beat that lands at this
  // edge and one that lands at the next, because the port register cannot wait.
  always_ff @(posedge clk) begin
    if (reset) begin
      entry_valid <= '0;
      ready <= 1'b0;
    end else begin
      entry_valid <= next_valid;
      ready <= s_axis_tready ? !next_valid[DEPTH-2] : !next_valid[DEPTH-1];
    end
  end

  // packet tracking
  always_ff @(posedge clk) begin
    if (reset) begin
      at_boundary <= 1'b1;
      discarding <= 1'b0;
    end else begin
      if (pop) begin
        at_boundary <= beat_last;
      end
      discarding <= dropping & !(pop & beat_last);
    end
  end

  // buffer entries, head at entry 0
  for (genvar i = 0; i < DEPTH; i++) begin : g_entry
    logic [ENTRY_BITS-1:0] shifted;
    logic [ENTRY_BITS-1:0] data;

    if (i < DEPTH - 1) begin : g_shift
      assign entry_load[i] = (pop & entry_valid[i+1]) | write_slot[i];
      assign shifted = entry[i+1];
    end else begin : g_top
      assign entry_load[i] = write_slot[i];
      assign shifted = incoming;
    end

    scu_clock_gate u_gate (
      .clk         (clk),
      .enable      (entry_load[i] | reset),
      .test_enable (test_enable),
      .gated_clk   (entry_clk[i])
    );

    always_ff @(posedge entry_clk[i]) begin
      data <= write_slot[i] ? incoming : shifted;
    end

    assign entry[i] = data;
  end

  assign beat_valid = entry_valid[0];
  assign beat_numerator = entry[0][0 +: ELEMENT_BITS];
  assign beat_denominator = entry[0][ELEMENT_BITS +: ELEMENT_BITS];
  assign beat_bad = entry[0][2*ELEMENT_BITS];
  assign beat_last = entry[0][2*ELEMENT_BITS+1];

  always @(posedge clk) begin
    if (!reset) begin
      assert (!(push && (&shifted_valid)));
    end
  end

endmodule
