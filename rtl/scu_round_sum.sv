// Round sums
//
// Three accumulators add the terms of s(0), s(2) and s(3) as they leave the fold
// unit, one canonical add per coordinate and cycle. On send, the round-message
// register presents the three sums in turn, loading the next beat whenever
// tr_msg_ready takes the current one. Each PROVE challenge beat without
// tr_chal_last leaves a message owed to the node. While aborting, the unit
// completes a message in progress, and sends each owed message whole, as zero
// data with every parity bit set.
module scu_round_sum
  import scu_pkg::*;
(
  input  logic         clk,
  input  logic         reset,
  input  logic         test_enable,
  input  logic         clear,
  input  logic         term_valid,
  input  logic [1:0]   term_point,
  input  logic [123:0] term_value,
  input  logic         send,
  input  logic         abort,
  input  logic         beat,
  input  logic         beat_last,
  input  logic         tr_msg_ready,
  output logic [127:0] tr_msg_data,
  output logic         tr_msg_valid,
  output logic         tr_msg_last,
  output logic         busy,
  output logic         last_presented
);

  // Kogge-Stone carries for a + b and a + b + 1; the carry out of a + b + 1 picks the reduced sum
  function automatic logic [30:0] canonical_add(input logic [30:0] left, input logic [30:0] right);
    logic [30:0] half_sum;
    logic [30:0] group_generate;
    logic [30:0] group_propagate;
    logic [30:0] carry;
    logic [30:0] carry_plus_one;
    half_sum = left ^ right;
    group_generate = left & right;
    group_propagate = half_sum;
    for (int span = 1; span < COORD_BITS; span = 2 * span) begin
      for (int position = COORD_BITS - 1; position >= span; position--) begin
        group_generate[position] = group_generate[position]
                                   | (group_propagate[position] & group_generate[position-span]);
        group_propagate[position] = group_propagate[position] & group_propagate[position-span];
      end
    end
    carry = {group_generate[29:0], 1'b0};
    carry_plus_one = {group_generate[29:0] | group_propagate[29:0], 1'b1};
    if (group_generate[30] | group_propagate[30])
      return half_sum ^ carry_plus_one;
    return half_sum ^ carry;
  endfunction

  function automatic logic [127:0] pack_word(input logic [123:0] element);
    logic [127:0] word;
    for (int coordinate = 0; coordinate < 4; coordinate++)
      word[32*coordinate +: 32] = {^element[31*coordinate +: 31], element[31*coordinate +: 31]};
    return word;
  endfunction

  // clock gate
  logic sum_clock;
  logic sum_enable;
  logic sending;
  logic message_valid;
  logic owed;

  assign sum_enable = reset | clear | term_valid | send | abort | sending | message_valid | beat;

  scu_clock_gate u_clock_gate (
    .clk(clk),
    .enable(sum_enable),
    .test_enable(test_enable),
    .gated_clk(sum_clock)
  );

  // accumulators
  logic [2:0][123:0] sums;

  for (genvar point = 0; point < 3; point++) begin : accumulator
    always_ff @(posedge sum_clock) begin
      if (clear) begin
        sums[point] <= '0;
      end else if (term_valid && term_point == point) begin
        for (int coordinate = 0; coordinate < 4; coordinate++)
          sums[point][31*coordinate +: 31] <= canonical_add(sums[point][31*coordinate +: 31],
                                                            term_value[31*coordinate +: 31]);
      end
    end
  end

  // message sequence
  logic [1:0] next_beat;
  logic poison;
  logic load;
  logic start;
  logic active;
  logic poisoned;
  logic [1:0] current_beat;
  logic [127:0] beat_word;

  assign load = tr_msg_ready | ~message_valid;
  assign start = send | (abort & owed & ~sending);
  assign active = sending | start;
  assign current_beat = start ? 2'd0 : next_beat;
  assign poisoned = (abort & (sending | owed)) | (poison & ~send);
  assign beat_word = poisoned ? {4{1'b1, 31'd0}} : pack_word(sums[current_beat]);

  always_ff @(posedge sum_clock) begin
    if (reset) begin
      sending <= 1'b0;
      next_beat <= '0;
      poison <= 1'b0;
      owed <= 1'b0;
    end else begin
      poison <= active & poisoned;
      if (beat)
        owed <= !beat_last;
      else if (start)
        owed <= 1'b0;
      if (active && load) begin
        next_beat <= current_beat + 2'd1;
        sending <= current_beat != 2'd2;
      end else if (start) begin
        next_beat <= '0;
        sending <= 1'b1;
      end
    end
  end

  // round-message register
  always_ff @(posedge sum_clock) begin
    if (reset) begin
      message_valid <= 1'b0;
      tr_msg_last <= 1'b0;
    end else if (load) begin
      message_valid <= active;
      tr_msg_last <= active && current_beat == 2'd2;
    end
  end

  always_ff @(posedge sum_clock) begin
    if (active && load)
      tr_msg_data <= beat_word;
  end

  assign tr_msg_valid = message_valid & ~reset;
  assign busy = sending | message_valid | owed;
  assign last_presented = message_valid & tr_msg_last;

endmodule
