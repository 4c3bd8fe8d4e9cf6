// Fold unit as written against a changed copy, both steered by the sequencer
module fold_miter
  import scu_pkg::*;
(
  input  logic                   clk,
  input  logic                   reset,

  // sequencer inputs
  input  logic                   command_valid,
  input  logic [2:0]             command_code,
  input  logic [3:0]             command_size,
  input  logic                   clear_valid,
  input  logic [7:0]             clear_mask,
  input  logic                   beat_valid,
  input  logic                   beat_last,
  input  logic                   beat_bad,
  input  logic                   loader_at_boundary,
  input  logic                   credit,
  input  logic                   packet_open,
  input  logic                   challenge_full,
  input  logic                   challenge_last,
  input  logic                   challenge_bad,
  input  logic                   challenge_at_boundary,
  input  logic                   challenge_port_valid,
  input  logic                   challenge_dropped,
  input  logic                   sum_busy,
  input  logic                   sum_last_presented,
  input  logic                   set_a_parity_error,
  input  logic                   set_b_parity_error,
  input  logic                   eq_parity_error,

  // data of the lanes, operand unit, loader and banks
  input  logic [LANES-1:0][123:0] lane_product,
  input  logic [LANES-1:0]       lane_product_valid,
  input  logic                   addend_load,
  input  logic [123:0]           issue_addend,
  input  logic [123:0]           load_numerator,
  input  logic [123:0]           load_denominator,
  input  logic [123:0]           set_a_slot_data0,
  input  logic [123:0]           set_a_slot_data1,
  input  logic [123:0]           set_b_slot_data0,
  input  logic [123:0]           set_b_slot_data1
);

  // reset in the first cycle, free after it
  logic started = 1'b0;
  logic core_reset;

  always_ff @(posedge clk)
    started <= 1'b1;

  assign core_reset = reset | ~started;

  // sequencer
  logic                   busy;
  logic                   active_set;
  logic [3:0]             size;
  logic [7:0]             error;
  logic [15:0]            command_count;
  logic [31:0]            last_cycles;
  logic [4:0]             fold_latency;
  logic                   beat_take;
  logic                   discard;
  logic                   packet_start;
  logic [9:0]             packet_beats;
  logic                   drain_abort;
  logic                   sequence_start;
  logic                   challenge_enable;
  logic                   challenge_take;
  logic                   sum_clear;
  logic                   sum_send;
  logic                   sum_abort;
  logic                   sum_beat;
  logic                   sum_beat_last;
  logic                   set_a_read0;
  logic                   set_a_read1;
  logic                   set_a_read_sel0;
  logic                   set_a_read_sel1;
  logic [7:0]             set_a_read_address;
  logic                   set_b_read0;
  logic                   set_b_read1;
  logic                   set_b_read_sel0;
  logic                   set_b_read_sel1;
  logic [7:0]             set_b_read_address;
  logic                   eq_read_next;
  logic [7:0]             eq_read_address_next;
  logic                   capture_p;
  logic                   capture_p_set_b;
  logic                   capture_p_right;
  logic                   capture_q;
  logic                   capture_q_set_b;
  logic                   capture_q_right;
  logic                   capture_eq;
  logic                   capture_entry;
  logic                   lambda_load;
  logic                   challenge_load;
  logic                   advance;
  logic                   flush;
  logic [LANES-1:0]       form_lanes;
  logic [COORDINATES-1:0][5:0] form_a_table;
  logic [COORDINATES-1:0][4:0] form_a_point;
  logic [COORDINATES-1:0][2:0] form_b_table;
  logic [COORDINATES-1:0][3:0] form_b_point;
  logic [2:0]             form_b_source;
  logic [5:0]             form_addend;
  logic                   tag_parent;
  logic                   tag_combine;
  logic                   tag_sum;
  logic                   tag_expand;
  logic                   tag_term;
  logic [4:0]             tag_target;
  logic [1:0]             tag_point;
  logic [7:0]             tag_address;
  fold_select_t [COORDINATES-1:0] fold_select;
  logic [7:0]             expand_half;
  logic                   load_write;
  logic [8:0]             load_child;
  logic                   drain_read;
  logic                   fold_busy;
  logic                   fold_set_write;

  scu_sequencer u_sequencer (
    .clk                   (clk),
    .reset                 (core_reset),
    .command_valid         (command_valid),
    .command_code          (command_code),
    .command_size          (command_size),
    .clear_valid           (clear_valid),
    .clear_mask            (clear_mask),
    .busy                  (busy),
    .active_set            (active_set),
    .size                  (size),
    .error                 (error),
    .command_count         (command_count),
    .last_cycles           (last_cycles),
    .fold_latency          (fold_latency),
    .beat_valid            (beat_valid),
    .beat_last             (beat_last),
    .beat_bad              (beat_bad),
    .loader_at_boundary    (loader_at_boundary),
    .beat_take             (beat_take),
    .discard               (discard),
    .packet_start          (packet_start),
    .packet_beats          (packet_beats),
    .drain_abort           (drain_abort),
    .credit                (credit),
    .packet_open           (packet_open),
    .sequence_start        (sequence_start),
    .challenge_enable      (challenge_enable),
    .challenge_take        (challenge_take),
    .challenge_full        (challenge_full),
    .challenge_last        (challenge_last),
    .challenge_bad         (challenge_bad),
    .challenge_at_boundary (challenge_at_boundary),
    .challenge_port_valid  (challenge_port_valid),
    .challenge_dropped     (challenge_dropped),
    .sum_clear             (sum_clear),
    .sum_send              (sum_send),
    .sum_abort             (sum_abort),
    .sum_beat              (sum_beat),
    .sum_beat_last         (sum_beat_last),
    .sum_busy              (sum_busy),
    .sum_last_presented    (sum_last_presented),
    .set_a_read0           (set_a_read0),
    .set_a_read1           (set_a_read1),
    .set_a_read_sel0       (set_a_read_sel0),
    .set_a_read_sel1       (set_a_read_sel1),
    .set_a_read_address    (set_a_read_address),
    .set_b_read0           (set_b_read0),
    .set_b_read1           (set_b_read1),
    .set_b_read_sel0       (set_b_read_sel0),
    .set_b_read_sel1       (set_b_read_sel1),
    .set_b_read_address    (set_b_read_address),
    .set_a_parity_error    (set_a_parity_error),
    .set_b_parity_error    (set_b_parity_error),
    .eq_parity_error       (eq_parity_error),
    .eq_read_next          (eq_read_next),
    .eq_read_address_next  (eq_read_address_next),
    .capture_p             (capture_p),
    .capture_p_set_b       (capture_p_set_b),
    .capture_p_right       (capture_p_right),
    .capture_q             (capture_q),
    .capture_q_set_b       (capture_q_set_b),
    .capture_q_right       (capture_q_right),
    .capture_eq            (capture_eq),
    .capture_entry         (capture_entry),
    .lambda_load           (lambda_load),
    .challenge_load        (challenge_load),
    .advance               (advance),
    .flush                 (flush),
    .form_lanes            (form_lanes),
    .form_a_table          (form_a_table),
    .form_a_point          (form_a_point),
    .form_b_table          (form_b_table),
    .form_b_point          (form_b_point),
    .form_b_source         (form_b_source),
    .form_addend           (form_addend),
    .tag_parent            (tag_parent),
    .tag_combine           (tag_combine),
    .tag_sum               (tag_sum),
    .tag_expand            (tag_expand),
    .tag_term              (tag_term),
    .tag_target            (tag_target),
    .tag_point             (tag_point),
    .tag_address           (tag_address),
    .fold_select           (fold_select),
    .expand_half           (expand_half),
    .load_write            (load_write),
    .load_child            (load_child),
    .drain_read            (drain_read),
    .fold_busy             (fold_busy),
    .fold_set_write        (fold_set_write)
  );

  // Every output of a fold unit, in port order
  typedef struct packed {
    logic         set_a_write0;
    logic         set_a_write1;
    logic         set_a_write_sel0;
    logic         set_a_write_sel1;
    logic [7:0]   set_a_write_address;
    logic [123:0] set_a_write_data0;
    logic [123:0] set_a_write_data1;
    logic         set_b_write0;
    logic         set_b_write1;
    logic         set_b_write_sel0;
    logic         set_b_write_sel1;
    logic [7:0]   set_b_write_address;
    logic [123:0] set_b_write_data0;
    logic [123:0] set_b_write_data1;
    logic         eq_read;
    logic         eq_write;
    logic [7:0]   eq_address;
    logic [123:0] eq_write_data;
    logic         drain_beat_valid;
    logic [123:0] drain_beat_numerator;
    logic [123:0] drain_beat_denominator;
    logic         drain_beat_poison;
    logic         term_valid;
    logic [1:0]   term_point;
    logic [123:0] term_value;
    logic         busy;
    logic         set_write;
  } fold_outputs_t;

  fold_outputs_t written;
  fold_outputs_t changed;

  assign fold_busy = written.busy;
  assign fold_set_write = written.set_write;

  scu_fold u_written (
    .clk                    (clk),
    .reset                  (core_reset),
    .test_enable            (1'b0),
    .flush                  (flush),
    .active_set             (active_set),
    .lane_product           (lane_product),
    .lane_product_valid     (lane_product_valid),
    .addend_load            (addend_load),
    .issue_addend           (issue_addend),
    .tag_parent             (tag_parent),
    .tag_combine            (tag_combine),
    .tag_sum                (tag_sum),
    .tag_expand             (tag_expand),
    .tag_term               (tag_term),
    .tag_target             (tag_target),
    .tag_point              (tag_point),
    .tag_address            (tag_address),
    .fold_select            (fold_select),
    .expand_half            (expand_half),
    .load_write             (load_write),
    .load_child             (load_child),
    .load_numerator         (load_numerator),
    .load_denominator       (load_denominator),
    .drain_read             (drain_read),
    .set_a_slot_data0       (set_a_slot_data0),
    .set_a_slot_data1       (set_a_slot_data1),
    .set_b_slot_data0       (set_b_slot_data0),
    .set_b_slot_data1       (set_b_slot_data1),
    .set_a_parity_error     (set_a_parity_error),
    .set_b_parity_error     (set_b_parity_error),
    .eq_read_next           (eq_read_next),
    .eq_read_address_next   (eq_read_address_next),
    .set_a_write0           (written.set_a_write0),
    .set_a_write1           (written.set_a_write1),
    .set_a_write_sel0       (written.set_a_write_sel0),
    .set_a_write_sel1       (written.set_a_write_sel1),
    .set_a_write_address    (written.set_a_write_address),
    .set_a_write_data0      (written.set_a_write_data0),
    .set_a_write_data1      (written.set_a_write_data1),
    .set_b_write0           (written.set_b_write0),
    .set_b_write1           (written.set_b_write1),
    .set_b_write_sel0       (written.set_b_write_sel0),
    .set_b_write_sel1       (written.set_b_write_sel1),
    .set_b_write_address    (written.set_b_write_address),
    .set_b_write_data0      (written.set_b_write_data0),
    .set_b_write_data1      (written.set_b_write_data1),
    .eq_read                (written.eq_read),
    .eq_write               (written.eq_write),
    .eq_address             (written.eq_address),
    .eq_write_data          (written.eq_write_data),
    .drain_beat_valid       (written.drain_beat_valid),
    .drain_beat_numerator   (written.drain_beat_numerator),
    .drain_beat_denominator (written.drain_beat_denominator),
    .drain_beat_poison      (written.drain_beat_poison),
    .term_valid             (written.term_valid),
    .term_point             (written.term_point),
    .term_value             (written.term_value),
    .busy                   (written.busy),
    .set_write              (written.set_write)
  );

  scu_fold_variant u_changed (
    .clk                    (clk),
    .reset                  (core_reset),
    .test_enable            (1'b0),
    .flush                  (flush),
    .active_set             (active_set),
    .lane_product           (lane_product),
    .lane_product_valid     (lane_product_valid),
    .addend_load            (addend_load),
    .issue_addend           (issue_addend),
    .tag_parent             (tag_parent),
    .tag_combine            (tag_combine),
    .tag_sum                (tag_sum),
    .tag_expand             (tag_expand),
    .tag_term               (tag_term),
    .tag_target             (tag_target),
    .tag_point              (tag_point),
    .tag_address            (tag_address),
    .fold_select            (fold_select),
    .expand_half            (expand_half),
    .load_write             (load_write),
    .load_child             (load_child),
    .load_numerator         (load_numerator),
    .load_denominator       (load_denominator),
    .drain_read             (drain_read),
    .set_a_slot_data0       (set_a_slot_data0),
    .set_a_slot_data1       (set_a_slot_data1),
    .set_b_slot_data0       (set_b_slot_data0),
    .set_b_slot_data1       (set_b_slot_data1),
    .set_a_parity_error     (set_a_parity_error),
    .set_b_parity_error     (set_b_parity_error),
    .eq_read_next           (eq_read_next),
    .eq_read_address_next   (eq_read_address_next),
    .set_a_write0           (changed.set_a_write0),
    .set_a_write1           (changed.set_a_write1),
    .set_a_write_sel0       (changed.set_a_write_sel0),
    .set_a_write_sel1       (changed.set_a_write_sel1),
    .set_a_write_address    (changed.set_a_write_address),
    .set_a_write_data0      (changed.set_a_write_data0),
    .set_a_write_data1      (changed.set_a_write_data1),
    .set_b_write0           (changed.set_b_write0),
    .set_b_write1           (changed.set_b_write1),
    .set_b_write_sel0       (changed.set_b_write_sel0),
    .set_b_write_sel1       (changed.set_b_write_sel1),
    .set_b_write_address    (changed.set_b_write_address),
    .set_b_write_data0      (changed.set_b_write_data0),
    .set_b_write_data1      (changed.set_b_write_data1),
    .eq_read                (changed.eq_read),
    .eq_write               (changed.eq_write),
    .eq_address             (changed.eq_address),
    .eq_write_data          (changed.eq_write_data),
    .drain_beat_valid       (changed.drain_beat_valid),
    .drain_beat_numerator   (changed.drain_beat_numerator),
    .drain_beat_denominator (changed.drain_beat_denominator),
    .drain_beat_poison      (changed.drain_beat_poison),
    .term_valid             (changed.term_valid),
    .term_point             (changed.term_point),
    .term_value             (changed.term_value),
    .busy                   (changed.busy),
    .set_write              (changed.set_write)
  );

`ifndef MITER_REACH
  // outputs equal in every cycle
  always_comb begin
    assert (changed.set_a_write0 == written.set_a_write0);
    assert (changed.set_a_write1 == written.set_a_write1);
    assert (changed.set_a_write_sel0 == written.set_a_write_sel0);
    assert (changed.set_a_write_sel1 == written.set_a_write_sel1);
    assert (changed.set_a_write_address == written.set_a_write_address);
    assert (changed.set_a_write_data0 == written.set_a_write_data0);
    assert (changed.set_a_write_data1 == written.set_a_write_data1);
    assert (changed.set_b_write0 == written.set_b_write0);
    assert (changed.set_b_write1 == written.set_b_write1);
    assert (changed.set_b_write_sel0 == written.set_b_write_sel0);
    assert (changed.set_b_write_sel1 == written.set_b_write_sel1);
    assert (changed.set_b_write_address == written.set_b_write_address);
    assert (changed.set_b_write_data0 == written.set_b_write_data0);
    assert (changed.set_b_write_data1 == written.set_b_write_data1);
    assert (changed.eq_read == written.eq_read);
    assert (changed.eq_write == written.eq_write);
    assert (changed.eq_address == written.eq_address);
    // The gate of eq_write_data opens in reset too, when it may load slot data that the two units
    // hold apart; the bank reads the data only with a write.
    assert (!written.eq_write || changed.eq_write_data == written.eq_write_data);
    assert (changed.drain_beat_valid == written.drain_beat_valid);
    assert (changed.drain_beat_numerator == written.drain_beat_numerator);
    assert (changed.drain_beat_denominator == written.drain_beat_denominator);
    assert (changed.drain_beat_poison == written.drain_beat_poison);
    assert (changed.term_valid == written.term_valid);
    assert (changed.term_point == written.term_point);
    assert (changed.term_value == written.term_value);
    assert (changed.busy == written.busy);
    assert (changed.set_write == written.set_write);
  end
`else
  // Claim that no EQ at size 2 followed by a PROVE at size 1 completes. A counterexample shows
  // that the sequencer runs both commands in this model, so the proof is not vacuous.
  logic [2:0] accepted_code;
  logic [3:0] accepted_size;
  logic       was_busy;
  logic       finished;
  logic       eq_finished;

  always_ff @(posedge clk) begin
    was_busy <= busy & ~core_reset;
    if (!busy) begin
      accepted_code <= command_code;
      accepted_size <= command_size;
    end
  end

  assign finished = !core_reset && was_busy && !busy && error == 8'd0;

  always_ff @(posedge clk)
    if (core_reset)
      eq_finished <= 1'b0;
    else if (finished && accepted_code == COMMAND_EQ && accepted_size == 4'd2)
      eq_finished <= 1'b1;

  always_comb
    assert (!(eq_finished && finished && accepted_code == COMMAND_PROVE && accepted_size == 4'd1));
`endif

endmodule
