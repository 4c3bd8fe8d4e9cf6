// Challenge input at the notch. The port flops are the challenge register: they
// take the port on every edge except while they hold a beat that the sequencer
// has not consumed, which a clock gate arranges, so no logic sits before them.
// tr_chal_ready is a register, raised in the cycle after enable while the
// register is empty. While the core holds an error inside a challenge sequence,
// the unit drops beats by itself through the next tr_chal_last.
module scu_challenge
  import scu_pkg::*;
(
  input  logic                    clk,
  input  logic                    reset,
  input  logic                    test_enable,

  // challenge link
  input  logic [WORD_BITS-1:0]    tr_chal_data,
  input  logic                    tr_chal_valid,
  input  logic                    tr_chal_last,
  output logic                    tr_chal_ready,

  // sequencer
  input  logic                    sequence_start,
  input  logic                    enable,
  input  logic                    take,
  input  logic                    discard,
  output logic                    full,
  output logic [ELEMENT_BITS-1:0] value,
  output logic                    last,
  output logic                    bad,
  output logic                    at_boundary,
  output logic                    port_valid,
  output logic                    dropped
);

  logic [WORD_BITS-1:0] port_data;
  logic                 ready;
  logic                 ready_presented;
  logic                 capture;
  logic                 port_clk;
  logic                 dropping;
  logic                 consume;
  logic                 ends_sequence;
  logic                 discarding;
  logic                 boundary_next;
  logic                 discarding_next;
  logic [3:0]           coordinate_error;

  // challenge register
  assign capture = !full | consume | reset;

  scu_clock_gate u_port_gate (
    .clk         (clk),
    .enable      (capture),
    .test_enable (test_enable),
    .gated_clk   (port_clk)
  );

  always_ff @(posedge port_clk) begin
    port_data <= tr_chal_data;
    port_valid <= tr_chal_valid;
    last <= tr_chal_last;
    ready_presented <= tr_chal_ready;
  end

  assign full = port_valid & ready_presented;

  // word check
  always_comb begin
    for (int j = 0; j < 4; j++) begin
      coordinate_error[j] = (^port_data[32*j +: 32]) | (&port_data[32*j +: 31]);
      value[31*j +: 31] = port_data[32*j +: 31];
    end
  end

  assign bad = |coordinate_error;

  // sequence tracking
  assign dropping = full & !at_boundary & (discard | discarding);
  assign consume = full & (take | dropping);
  assign dropped = dropping;
  assign ends_sequence = consume & last;
  assign boundary_next = !sequence_start & (at_boundary | ends_sequence);
  assign discarding_next = !boundary_next & (discard | discarding);

  // Ready for the cycle after a beat lands was decided before the beat was seen,
  // so a beat that lands after a cycle with enable must be taken in its first
  // cycle, or a second beat may arrive while the register is held.
  always_ff @(posedge clk) begin
    if (reset) begin
      at_boundary <= 1'b1;
      discarding <= 1'b0;
      ready <= 1'b0;
    end else begin
      at_boundary <= boundary_next;
      discarding <= discarding_next;
      ready <= (enable | discarding_next) & !full;
    end
  end

  assign tr_chal_ready = ready & !reset;

  always @(posedge clk) begin
    if (!reset) begin
      assert (!(tr_chal_ready && !capture));
    end
  end

endmodule
