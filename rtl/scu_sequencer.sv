// Sequencer
//
// Runs one command at a time as a series of passes. A pass walks its items with a
// period of 3 ceil(P / LANES) cycles on two timelines, the read timeline with the
// bank reads of an item at offsets 0 to 3 and, four cycles behind it, the form
// timeline, which sends product k at offset 3 (k / LANES) + k mod LANES to lane
// k mod LANES. Each product's tag follows it through the operand stages and a
// line as long as the lanes. Both timelines stop while BUILD lacks drainer
// credits and while the fold pass waits for the round challenge.
module scu_sequencer
  import scu_pkg::*;
(
  input  logic             clk,
  input  logic             reset,
  input  logic             command_valid,
  input  logic [2:0]       command_code,
  input  logic [3:0]       command_size,
  input  logic             clear_valid,
  input  logic [7:0]       clear_mask,
  output logic             busy,
  output logic             active_set,
  output logic [3:0]       size,
  output logic [7:0]       error,
  output logic [15:0]      command_count,
  output logic [31:0]      last_cycles,
  output logic [4:0]       fold_latency,
  input  logic             beat_valid,
  input  logic             beat_last,
  input  logic             beat_bad,
  input  logic             loader_at_boundary,
  output logic             beat_take,
  output logic             discard,
  output logic             packet_start,
  output logic [9:0]       packet_beats,
  output logic             drain_abort,
  input  logic             credit,
  input  logic             packet_open,
  output logic             sequence_start,
  output logic             challenge_enable,
  output logic             challenge_take,
  input  logic             challenge_full,
  input  logic             challenge_last,
  input  logic             challenge_bad,
  input  logic             challenge_at_boundary,
  input  logic             challenge_port_valid,
  input  logic             challenge_dropped,
  output logic             sum_clear,
  output logic             sum_send,
  output logic             sum_abort,
  output logic             sum_beat,
  output logic             sum_beat_last,
  input  logic             sum_busy,
  input  logic             sum_last_presented,
  output logic             set_a_read0,
  output logic             set_a_read1,
  output logic             set_a_read_sel0,
  output logic             set_a_read_sel1,
  output logic [7:0]       set_a_read_address,
  output logic             set_b_read0,
  output logic             set_b_read1,
  output logic             set_b_read_sel0,
  output logic             set_b_read_sel1,
  output logic [7:0]       set_b_read_address,
  input  logic             set_a_parity_error,
  input  logic             set_b_parity_error,
  input  logic             eq_parity_error,
  output logic             eq_read_next,
  output logic [7:0]       eq_read_address_next,
  output logic             capture_p,
  output logic             capture_p_set_b,
  output logic             capture_p_right,
  output logic             capture_q,
  output logic             capture_q_set_b,
  output logic             capture_q_right,
  output logic             capture_eq,
  output logic             capture_entry,
  output logic             lambda_load,
  output logic             challenge_load,
  output logic             advance,
  output logic             flush,
  output logic [LANES-1:0] form_lanes,
  output logic [COORDINATES-1:0][5:0] form_a_table,
  output logic [COORDINATES-1:0][4:0] form_a_point,
  output logic [COORDINATES-1:0][2:0] form_b_table,
  output logic [COORDINATES-1:0][3:0] form_b_point,
  output logic [2:0]       form_b_source,
  output logic [5:0]       form_addend,
  output logic             tag_parent,
  output logic             tag_combine,
  output logic             tag_sum,
  output logic             tag_expand,
  output logic             tag_term,
  output logic [4:0]       tag_target,
  output logic [1:0]       tag_point,
  output logic [7:0]       tag_address,
  output fold_select_t [COORDINATES-1:0] fold_select,
  output logic [7:0]       expand_half,
  output logic             load_write,
  output logic [8:0]       load_child,
  output logic             drain_read,
  input  logic             fold_busy,
  input  logic             fold_set_write
);

  // issue to product available in the fold unit, fixed by the lane pipeline
  localparam int LANE_LATENCY = 8;

  function automatic int groups(input int products);
    return (products + LANES - 1) / LANES;
  endfunction

  // one-hot operand selects, as the operand unit decodes them
  localparam logic [5:0] A_PL = 6'b000001;
  localparam logic [5:0] A_PR = 6'b000010;
  localparam logic [5:0] A_QL = 6'b000100;
  localparam logic [5:0] A_QR = 6'b001000;
  localparam logic [5:0] A_EQ = 6'b010000;
  localparam logic [5:0] A_ONE = 6'b100000;
  localparam logic [4:0] POINT_E0 = 5'b00001;
  localparam logic [4:0] POINT_E1 = 5'b00010;
  localparam logic [4:0] POINT_F2 = 5'b00100;
  localparam logic [4:0] POINT_F3 = 5'b01000;
  localparam logic [4:0] POINT_D = 5'b10000;
  localparam logic [2:0] B_PR = 3'b001;
  localparam logic [2:0] B_QL = 3'b010;
  localparam logic [2:0] B_QR = 3'b100;
  localparam logic [2:0] SOURCE_FORMED = 3'b001;
  localparam logic [2:0] SOURCE_LAMBDA = 3'b010;
  localparam logic [2:0] SOURCE_CHALLENGE = 3'b100;
  localparam logic [5:0] ADDEND_NONE = 6'b000000;
  localparam logic [5:0] ADDEND_PL = 6'b000001;
  localparam logic [5:0] ADDEND_QL = 6'b000010;
  localparam logic [5:0] ADDEND_PR = 6'b000100;
  localparam logic [5:0] ADDEND_PR_HIGH = 6'b001000;
  localparam logic [5:0] ADDEND_QR = 6'b010000;
  localparam logic [5:0] ADDEND_EQ = 6'b100000;
  localparam logic [4:0] TARGET_PL = 5'b00001;
  localparam logic [4:0] TARGET_PR = 5'b00010;
  localparam logic [4:0] TARGET_QL = 5'b00100;
  localparam logic [4:0] TARGET_QR = 5'b01000;
  localparam logic [4:0] TARGET_EQ = 5'b10000;

  typedef enum logic [3:0] {
    STEP_IDLE,
    STEP_LOAD,
    STEP_DRAIN,
    STEP_BUILD,
    STEP_EQ_CHALLENGE,
    STEP_EQ_PASS,
    STEP_PROVE_LAMBDA,
    STEP_PROVE_ROUND,
    STEP_FINISH
  } step_t;

  typedef enum logic [2:0] {
    PASS_BUILD,
    PASS_EQ_WEIGHT,
    PASS_EQ_EXPAND,
    PASS_LAMBDA,
    PASS_CROSS,
    PASS_TERM,
    PASS_FOLD
  } pass_t;

  typedef struct packed {
    logic hold;
    logic accumulate;
    logic parent;
    logic combine;
    logic sum;
    logic expand;
    logic term;
    logic [4:0] target;
    logic [1:0] point;
    logic [7:0] address;
  } tag_t;

  function automatic logic tag_valid(input tag_t tag);
    return tag.hold | tag.accumulate | tag.parent | tag.combine | tag.sum | tag.expand | tag.term;
  endfunction

  // command state
  step_t step;
  logic [2:0] command;
  logic [3:0] eq_index;
  logic [9:0] child;
  logic [3:0] credits;
  logic packet_started;
  logic message_pending;
  logic message_out;
  logic round_challenge_wanted;
  logic round_challenge_taken;
  logic [31:0] cycles;
  logic latency_armed;
  logic latency_counting;
  logic [4:0] latency_count;

  // pass state
  pass_t pass;
  logic pass_running;
  logic [6:0] last_item;
  logic [2:0] period_groups;
  logic [2:0] pass_products;
  logic read_active;
  logic [6:0] read_item;
  logic [2:0] read_group;
  logic [1:0] read_phase;
  logic [2:0] lead;
  logic form_active;
  logic [6:0] form_item;
  logic [2:0] form_group;
  logic [1:0] form_phase;
  logic forms_done;

  // tags: form, value and issue stages, then the line to the fold unit
  tag_t form_tag;
  tag_t value_tag;
  tag_t issue_tag;
  tag_t [LANE_LATENCY-1:0] tag_line;

  logic [9:0] beats;
  logic known_code;
  logic legal_size;
  logic ready_for_command;
  logic accept;
  logic [7:0] new_error;
  logic stop;
  logic engine_idle;
  logic pass_done;
  logic hold;
  logic build_wait;
  logic fold_wait;
  logic take_wanted;
  logic expected_last;
  logic load_last;
  logic drain_go;
  logic spend_build;
  logic [3:0] credits_after;
  logic tags_in_line;

  assign beats = 10'd1 << (size + 4'd1);
  assign known_code = command_code >= COMMAND_LOAD && command_code <= COMMAND_DRAIN;
  assign legal_size = command_size <= 4'(MAX_SIZE) && !(command_code == COMMAND_BUILD && command_size == 4'd0);
  assign ready_for_command = step == STEP_IDLE && error == 8'd0 && loader_at_boundary && challenge_at_boundary
                             && !packet_open && !sum_busy;
  assign accept = command_valid && ready_for_command && known_code && legal_size;

  always_comb begin
    tags_in_line = 1'b0;
    for (int stage = 0; stage < LANE_LATENCY; stage++)
      tags_in_line = tags_in_line | tag_valid(tag_line[stage]);
  end

  assign engine_idle = !tag_valid(form_tag) && !tag_valid(value_tag) && !tag_valid(issue_tag) && !tags_in_line
                       && !fold_busy;
  assign pass_done = pass_running && forms_done && engine_idle;

  // timeline stops
  assign build_wait = pass_running && pass == PASS_BUILD && read_active && read_group == 3'd0 && read_phase == 2'd0
                      && credits < 4'd2;
  assign fold_wait = pass_running && pass == PASS_FOLD && form_active && form_item == 7'd0 && form_group == 3'd0
                     && form_phase == 2'd2 && !round_challenge_taken;
  assign hold = build_wait | fold_wait;
  assign advance = ~hold;

  // challenge beats
  always_comb begin
    take_wanted = 1'b0;
    expected_last = 1'b0;
    case (step)
      STEP_EQ_CHALLENGE: begin
        take_wanted = 1'b1;
        expected_last = eq_index == size;
      end
      STEP_PROVE_LAMBDA: begin
        take_wanted = 1'b1;
        expected_last = size == 4'd0;
      end
      STEP_PROVE_ROUND: begin
        take_wanted = round_challenge_wanted && !round_challenge_taken;
        expected_last = size == 4'd1;
      end
      default: ;
    endcase
  end

  assign challenge_take = take_wanted && challenge_full;
  assign lambda_load = challenge_take && step == STEP_PROVE_LAMBDA;
  assign challenge_load = challenge_take && step != STEP_PROVE_LAMBDA;
  // tr_chal_ready follows enable a cycle late, so enable stays low wherever a
  // beat that lands could not be taken in its first cycle
  assign challenge_enable = step == STEP_EQ_CHALLENGE || step == STEP_PROVE_LAMBDA
                            || (round_challenge_wanted && !round_challenge_taken
                                && (message_out || sum_last_presented));

  // stream beats
  assign load_last = child == beats - 10'd1;
  assign beat_take = step == STEP_LOAD && beat_valid;
  assign load_write = beat_take && !beat_bad && beat_last == load_last;
  assign load_child = child[8:0];

  // errors
  always_comb begin
    new_error = '0;
    new_error[ERROR_SRAM_PARITY] = set_a_parity_error | set_b_parity_error | eq_parity_error;
    new_error[ERROR_STREAM_DATA] = beat_take && beat_bad;
    new_error[ERROR_CHALLENGE_DATA] = challenge_take && challenge_bad;
    new_error[ERROR_FRAMING] = (beat_take && beat_last != load_last) || (challenge_take && challenge_last != expected_last);
    new_error[ERROR_BUSY] = command_valid && !ready_for_command;
    new_error[ERROR_COMMAND] = command_valid && ready_for_command && !known_code;
    new_error[ERROR_SIZE] = command_valid && ready_for_command && known_code && !legal_size;
  end

  assign stop = (|new_error) && step != STEP_IDLE;

  // drainer credits
  assign drain_go = step == STEP_DRAIN && child != beats && credits != 4'd0;
  assign spend_build = pass_running && pass == PASS_BUILD && read_active && advance && read_group == 3'd0
                       && read_phase == 2'd0;

  always_comb begin
    credits_after = credits + {3'd0, credit} - {3'd0, drain_go} - {2'd0, spend_build, 1'b0};
    if (credits_after > 4'(DRAIN_CREDITS))
      credits_after = 4'(DRAIN_CREDITS);
  end

  // bank reads of the read timeline
  logic [7:0] pair_low;
  logic [7:0] pair_high;
  logic [7:0] item_address;
  logic read_offset_three;
  logic read_now;
  logic active_read0;
  logic active_read1;
  logic active_sel0;
  logic active_sel1;
  logic [7:0] active_address;
  logic other_read0;
  logic other_read1;
  logic other_sel0;
  logic other_sel1;
  logic [7:0] other_address;
  logic next_capture_p;
  logic next_capture_p_other;
  logic next_capture_p_right;
  logic next_capture_q;
  logic next_capture_q_other;
  logic next_capture_q_right;
  logic next_capture_eq;
  logic next_capture_entry;

  assign pair_low = {read_item, 1'b0};
  assign pair_high = {read_item, 1'b1};
  assign item_address = {1'b0, read_item};
  assign read_now = pass_running && read_active && advance;
  assign read_offset_three = read_group == 3'd1 && read_phase == 2'd0;

  always_comb begin
    active_read0 = 1'b0;
    active_read1 = 1'b0;
    active_sel0 = 1'b0;
    active_sel1 = 1'b0;
    active_address = '0;
    other_read0 = 1'b0;
    other_read1 = 1'b0;
    other_sel0 = 1'b0;
    other_sel1 = 1'b0;
    other_address = '0;
    next_capture_p = 1'b0;
    next_capture_p_other = 1'b0;
    next_capture_p_right = 1'b0;
    next_capture_q = 1'b0;
    next_capture_q_other = 1'b0;
    next_capture_q_right = 1'b0;
    next_capture_eq = 1'b0;
    next_capture_entry = 1'b0;
    eq_read_next = 1'b0;
    eq_read_address_next = '0;
    if (read_now && (read_group == 3'd0 || read_offset_three)) begin
      case (pass)
        // (pl, ql) and (pr, qr) at 2i, then at 2i + 1
        PASS_BUILD: begin
          active_read0 = 1'b1;
          active_read1 = 1'b1;
          active_sel0 = read_offset_three | (read_phase == 2'd1);
          active_sel1 = active_sel0;
          active_address = (read_offset_three || read_phase == 2'd2) ? pair_high : pair_low;
          next_capture_p = 1'b1;
          next_capture_q = 1'b1;
          next_capture_p_right = active_sel0;
          next_capture_q_right = active_sel0;
          next_capture_entry = read_offset_three || read_phase == 2'd2;
        end
        // eq[i]
        PASS_EQ_EXPAND: begin
          if (!read_offset_three && read_phase == 2'd1) begin
            eq_read_next = 1'b1;
            eq_read_address_next = item_address;
            next_capture_eq = 1'b1;
          end
        end
        // (pr, qr) at 2i and 2i + 1
        PASS_LAMBDA: begin
          if (!read_offset_three && read_phase != 2'd0) begin
            active_read0 = 1'b1;
            active_read1 = 1'b1;
            active_sel0 = 1'b1;
            active_sel1 = 1'b1;
            active_address = read_phase == 2'd2 ? pair_high : pair_low;
            next_capture_p = 1'b1;
            next_capture_q = 1'b1;
            next_capture_p_right = 1'b1;
            next_capture_q_right = 1'b1;
            next_capture_entry = read_phase == 2'd2;
          end
        end
        // (pl, qr) of the active set, then ql of the active set with g from the other set's pr
        PASS_CROSS: begin
          next_capture_entry = read_offset_three || read_phase == 2'd2;
          if (!read_offset_three && read_phase != 2'd1) begin
            active_read0 = 1'b1;
            active_read1 = 1'b1;
            active_sel0 = 1'b0;
            active_sel1 = 1'b1;
            active_address = next_capture_entry ? pair_high : pair_low;
            next_capture_p = 1'b1;
            next_capture_q = 1'b1;
            next_capture_q_right = 1'b1;
          end else begin
            active_read1 = 1'b1;
            active_sel1 = 1'b0;
            active_address = next_capture_entry ? pair_high : pair_low;
            other_read0 = 1'b1;
            other_sel0 = 1'b1;
            other_address = active_address;
            next_capture_p = 1'b1;
            next_capture_p_other = 1'b1;
            next_capture_p_right = 1'b1;
            next_capture_q = 1'b1;
          end
        end
        // C0 and C2 (other set pl, ql at i) into pr and ql, C3 (other qr at i), eq at 2i and 2i + 1
        PASS_TERM: begin
          if (!read_offset_three && read_phase == 2'd0) begin
            other_read0 = 1'b1;
            other_read1 = 1'b1;
            other_address = item_address;
            next_capture_p = 1'b1;
            next_capture_p_other = 1'b1;
            next_capture_p_right = 1'b1;
            next_capture_q = 1'b1;
            next_capture_q_other = 1'b1;
          end
          if (!read_offset_three && read_phase == 2'd1) begin
            other_read1 = 1'b1;
            other_sel1 = 1'b1;
            other_address = item_address;
            next_capture_q = 1'b1;
            next_capture_q_other = 1'b1;
            next_capture_q_right = 1'b1;
          end
          if (!read_offset_three && read_phase != 2'd0) begin
            eq_read_next = 1'b1;
            eq_read_address_next = read_phase == 2'd2 ? pair_high : pair_low;
            next_capture_eq = 1'b1;
            next_capture_entry = read_phase == 2'd2;
          end
        end
        // (pl, ql) at 2i, 2i + 1, then (pr, qr) and eq at 2i, 2i + 1
        PASS_FOLD: begin
          active_read0 = 1'b1;
          active_read1 = 1'b1;
          active_sel0 = read_offset_three || read_phase == 2'd2;
          active_sel1 = active_sel0;
          next_capture_entry = read_offset_three || read_phase == 2'd1;
          active_address = next_capture_entry ? pair_high : pair_low;
          next_capture_p = 1'b1;
          next_capture_q = 1'b1;
          next_capture_p_right = active_sel0;
          next_capture_q_right = active_sel0;
          if (active_sel0) begin
            eq_read_next = 1'b1;
            eq_read_address_next = active_address;
            next_capture_eq = 1'b1;
          end
        end
        default: ;
      endcase
    end
    if (drain_go) begin
      active_read0 = 1'b1;
      active_read1 = 1'b1;
      active_sel0 = child[0];
      active_sel1 = child[0];
      active_address = child[8:1];
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      set_a_read0 <= 1'b0;
      set_a_read1 <= 1'b0;
      set_b_read0 <= 1'b0;
      set_b_read1 <= 1'b0;
      capture_p <= 1'b0;
      capture_q <= 1'b0;
      capture_eq <= 1'b0;
      drain_read <= 1'b0;
    end else begin
      set_a_read0 <= active_set ? other_read0 : active_read0;
      set_a_read1 <= active_set ? other_read1 : active_read1;
      set_b_read0 <= active_set ? active_read0 : other_read0;
      set_b_read1 <= active_set ? active_read1 : other_read1;
      capture_p <= next_capture_p;
      capture_q <= next_capture_q;
      capture_eq <= next_capture_eq;
      drain_read <= drain_go;
    end
  end

  always_ff @(posedge clk) begin
    set_a_read_sel0 <= active_set ? other_sel0 : active_sel0;
    set_a_read_sel1 <= active_set ? other_sel1 : active_sel1;
    set_a_read_address <= active_set ? other_address : active_address;
    set_b_read_sel0 <= active_set ? active_sel0 : other_sel0;
    set_b_read_sel1 <= active_set ? active_sel1 : other_sel1;
    set_b_read_address <= active_set ? active_address : other_address;
    capture_p_set_b <= active_set ^ next_capture_p_other;
    capture_p_right <= next_capture_p_right;
    capture_q_set_b <= active_set ^ next_capture_q_other;
    capture_q_right <= next_capture_q_right;
    capture_entry <= next_capture_entry;
  end

  // operands and tags of the form timeline
  logic [2:0] product;
  logic form_now;
  logic [LANES-1:0] next_lanes;
  logic [5:0] next_a_table;
  logic [4:0] next_a_point;
  logic [2:0] next_b_table;
  logic [3:0] next_b_point;
  logic [2:0] next_b_source;
  logic [5:0] next_addend;
  tag_t next_tag;
  logic [1:0] point_index;
  logic [4:0] cross_point;
  logic [7:0] form_pair_low;
  logic [7:0] form_address;

  assign product = 3'(form_group * LANES + form_phase);
  assign form_now = pass_running && form_active && advance && form_phase < 2'(LANES) && product < pass_products;
  assign point_index = 2'(product >> 1);
  assign cross_point = point_index == 2'd0 ? POINT_E0 : point_index == 2'd1 ? POINT_F2 : POINT_F3;
  assign form_pair_low = {form_item, 1'b0};
  assign form_address = {1'b0, form_item};

  always_comb begin
    next_lanes = '0;
    next_a_table = '0;
    next_a_point = '0;
    next_b_table = '0;
    next_b_point = '0;
    next_b_source = SOURCE_FORMED;
    next_addend = ADDEND_NONE;
    next_tag = '0;
    if (form_now) begin
      for (int lane = 0; lane < LANES; lane++)
        next_lanes[lane] = form_phase == 2'(lane);
      next_tag.address = form_address;
      case (pass)
        // per parent: pL qR (hold), pR qL (add), qL qR (parent); parent 2i from e0, 2i + 1 from e1
        PASS_BUILD: begin
          next_a_point = product >= 3'd3 ? POINT_E1 : POINT_E0;
          next_b_point = product >= 3'd3 ? 4'b0010 : 4'b0001;
          case (product)
            3'd0, 3'd3: begin
              next_a_table = A_PL;
              next_b_table = B_QR;
              next_tag.hold = 1'b1;
            end
            3'd1, 3'd4: begin
              next_a_table = A_PR;
              next_b_table = B_QL;
              next_tag.accumulate = 1'b1;
            end
            default: begin
              next_a_table = A_QL;
              next_b_table = B_QR;
              next_tag.parent = 1'b1;
              next_tag.target = product >= 3'd3 ? TARGET_PR : TARGET_PL;
            end
          endcase
        end
        // eq[0] = 1 w
        PASS_EQ_WEIGHT: begin
          next_a_table = A_ONE;
          next_b_source = SOURCE_CHALLENGE;
          next_tag.sum = 1'b1;
          next_tag.target = TARGET_EQ;
          next_tag.address = '0;
        end
        // P = eq[i] r: eq[i] - P at i, P at i + h
        PASS_EQ_EXPAND: begin
          next_a_table = A_EQ;
          next_a_point = POINT_E0;
          next_b_source = SOURCE_CHALLENGE;
          next_addend = ADDEND_EQ;
          next_tag.expand = 1'b1;
        end
        // g[e] = pR[e] + lambda qR[e] into the other set's pr
        PASS_LAMBDA: begin
          next_a_table = A_QR;
          next_a_point = product[0] ? POINT_E1 : POINT_E0;
          next_b_source = SOURCE_LAMBDA;
          next_addend = product[0] ? ADDEND_PR_HIGH : ADDEND_PR;
          next_tag.sum = 1'b1;
          next_tag.target = TARGET_PR;
          next_tag.address = form_pair_low | {7'd0, product[0]};
        end
        // pL_t qR_t (hold), then qL_t g_t added and written to pl, ql, qr of the other set
        PASS_CROSS: begin
          next_a_point = cross_point;
          next_b_point = cross_point[3:0];
          if (!product[0]) begin
            next_a_table = A_PL;
            next_b_table = B_QR;
            next_tag.hold = 1'b1;
          end else begin
            next_a_table = A_QL;
            next_b_table = B_PR;
            next_tag.combine = 1'b1;
            next_tag.target = point_index == 2'd0 ? TARGET_PL : point_index == 2'd1 ? TARGET_QL : TARGET_QR;
          end
        end
        // eq_t C_t to round sum t
        PASS_TERM: begin
          next_a_table = A_EQ;
          next_a_point = product == 3'd0 ? POINT_E0 : product == 3'd1 ? POINT_F2 : POINT_F3;
          next_b_point = 4'b0001;
          next_b_table = product == 3'd0 ? B_PR : product == 3'd1 ? B_QL : B_QR;
          next_tag.term = 1'b1;
          next_tag.point = product[1:0];
        end
        // f[2i] + r (f[2i + 1] - f[2i]) for pl, ql, pr, qr (other set) and eq (in place)
        PASS_FOLD: begin
          next_a_point = POINT_D;
          next_b_source = SOURCE_CHALLENGE;
          next_tag.sum = 1'b1;
          case (product)
            3'd0: begin
              next_a_table = A_PL;
              next_addend = ADDEND_PL;
              next_tag.target = TARGET_PL;
            end
            3'd1: begin
              next_a_table = A_QL;
              next_addend = ADDEND_QL;
              next_tag.target = TARGET_QL;
            end
            3'd2: begin
              next_a_table = A_PR;
              next_addend = ADDEND_PR;
              next_tag.target = TARGET_PR;
            end
            3'd3: begin
              next_a_table = A_QR;
              next_addend = ADDEND_QR;
              next_tag.target = TARGET_QR;
            end
            default: begin
              next_a_table = A_EQ;
              next_addend = ADDEND_EQ;
              next_tag.target = TARGET_EQ;
            end
          endcase
        end
        default: ;
      endcase
    end
  end

  (* keep *) always_ff @(posedge clk) begin
    if (reset || stop) begin
      form_lanes <= '0;
      form_tag <= '0;
      value_tag <= '0;
      issue_tag <= '0;
      tag_line <= '0;
    end else begin
      if (advance) begin
        form_lanes <= next_lanes;
        form_tag <= next_tag;
        value_tag <= form_tag;
        issue_tag <= value_tag;
      end
      tag_line <= {tag_line[LANE_LATENCY-2:0], advance ? issue_tag : tag_t'('0)};
    end
  end

  always_ff @(posedge clk) begin
    if (advance) begin
      form_b_source <= next_b_source;
      form_addend <= next_addend;
    end
  end

  // Operand selects, one copy for each coordinate of the operand unit
  // Each select drives over 250 gates across the operand unit, and one register could not reach them all
  // within the cycle (runs r07 and r09). The keep attribute stops synthesis from merging the copies.
  for (genvar coordinate = 0; coordinate < COORDINATES; coordinate++) begin : operand_selects
    (* keep *) always_ff @(posedge clk) begin
      if (advance) begin
        form_a_table[coordinate] <= next_a_table;
        form_a_point[coordinate] <= next_a_point;
        form_b_table[coordinate] <= next_b_table;
        form_b_point[coordinate] <= next_b_point;
      end
    end
  end

  assign tag_parent = tag_line[LANE_LATENCY-1].parent;
  assign tag_combine = tag_line[LANE_LATENCY-1].combine;
  assign tag_sum = tag_line[LANE_LATENCY-1].sum;
  assign tag_expand = tag_line[LANE_LATENCY-1].expand;
  assign tag_term = tag_line[LANE_LATENCY-1].term;
  assign tag_target = tag_line[LANE_LATENCY-1].target;
  assign tag_point = tag_line[LANE_LATENCY-1].point;
  assign tag_address = tag_line[LANE_LATENCY-1].address;

  // Fold data selects, one copy for each coordinate of the fold unit, level with the line's last stage
  // The fold unit's hold, operand and write-data multiplexers are 124 bits wide (runs r07 and r09).
  for (genvar coordinate = 0; coordinate < COORDINATES; coordinate++) begin : fold_selects
    (* keep *) always_ff @(posedge clk) begin
      if (reset || stop)
        fold_select[coordinate] <= '0;
      else begin
        fold_select[coordinate].hold <= tag_line[LANE_LATENCY-2].hold;
        fold_select[coordinate].accumulate <= tag_line[LANE_LATENCY-2].accumulate;
        fold_select[coordinate].parent <= tag_line[LANE_LATENCY-2].parent;
        fold_select[coordinate].combine <= tag_line[LANE_LATENCY-2].combine;
        fold_select[coordinate].expand <= tag_line[LANE_LATENCY-2].expand;
        fold_select[coordinate].eq_sum <= tag_line[LANE_LATENCY-2].sum & tag_line[LANE_LATENCY-2].target[4];
        fold_select[coordinate].term <= tag_line[LANE_LATENCY-2].term;
      end
    end
  end

  // pass start requests of the command steps
  logic start_pass;
  pass_t start_kind;
  logic [6:0] start_last_item;
  logic [6:0] half_items;
  logic [6:0] eq_items;

  assign half_items = 7'(((9'd1 << size) >> 1) - 9'd1);
  assign eq_items = 7'(((9'd1 << eq_index) >> 1) - 9'd1);

  always_comb begin
    start_pass = 1'b0;
    start_kind = PASS_BUILD;
    start_last_item = half_items;
    case (step)
      STEP_IDLE: begin
        if (accept && command_code == COMMAND_BUILD) begin
          start_pass = 1'b1;
          start_last_item = 7'(((9'd1 << command_size) >> 1) - 9'd1);
        end
      end
      STEP_EQ_CHALLENGE: begin
        if (challenge_take) begin
          start_pass = 1'b1;
          start_kind = PASS_EQ_EXPAND;
          start_last_item = eq_items;
          if (eq_index == 4'd0) begin
            start_kind = PASS_EQ_WEIGHT;
            start_last_item = '0;
          end
        end
      end
      STEP_PROVE_LAMBDA: begin
        if (challenge_take && size != 4'd0) begin
          start_pass = 1'b1;
          start_kind = PASS_LAMBDA;
        end
      end
      STEP_PROVE_ROUND: begin
        if (pass_done && pass == PASS_LAMBDA) begin
          start_pass = 1'b1;
          start_kind = PASS_CROSS;
        end
        if (pass_done && pass == PASS_CROSS) begin
          start_pass = 1'b1;
          start_kind = PASS_TERM;
        end
        if (pass == PASS_TERM && forms_done && !tag_valid(form_tag) && !tag_valid(value_tag)
            && !tag_valid(issue_tag)) begin
          start_pass = 1'b1;
          start_kind = PASS_FOLD;
        end
        if (pass_done && pass == PASS_FOLD && size != 4'd1) begin
          start_pass = 1'b1;
          start_kind = PASS_LAMBDA;
          start_last_item = 7'(((9'd1 << size) >> 2) - 9'd1);
        end
      end
      default: ;
    endcase
  end

  // pass timelines
  always_ff @(posedge clk) begin
    if (reset || stop) begin
      pass_running <= 1'b0;
      read_active <= 1'b0;
      form_active <= 1'b0;
      forms_done <= 1'b0;
    end else if (start_pass) begin
      pass_running <= 1'b1;
      read_active <= start_kind != PASS_EQ_WEIGHT;
      form_active <= 1'b0;
      forms_done <= 1'b0;
    end else begin
      if (pass_done)
        pass_running <= 1'b0;
      if (read_active && advance && read_phase == 2'd2 && read_group == period_groups - 3'd1 && read_item == last_item)
        read_active <= 1'b0;
      if (pass_running && advance && lead == 3'd3)
        form_active <= 1'b1;
      if (form_active && advance && form_phase == 2'd2 && form_group == period_groups - 3'd1 && form_item == last_item) begin
        form_active <= 1'b0;
        forms_done <= 1'b1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (start_pass) begin
      pass <= start_kind;
      last_item <= start_last_item;
      case (start_kind)
        PASS_BUILD: begin
          period_groups <= 3'(groups(6));
          pass_products <= 3'd6;
        end
        PASS_EQ_WEIGHT, PASS_EQ_EXPAND: begin
          period_groups <= 3'd2;
          pass_products <= 3'd1;
        end
        PASS_LAMBDA: begin
          period_groups <= 3'(groups(2));
          pass_products <= 3'd2;
        end
        PASS_CROSS: begin
          period_groups <= 3'(groups(6));
          pass_products <= 3'd6;
        end
        PASS_TERM: begin
          period_groups <= 3'(groups(3));
          pass_products <= 3'd3;
        end
        default: begin
          period_groups <= 3'(groups(5));
          pass_products <= 3'd5;
        end
      endcase
      read_item <= '0;
      read_group <= '0;
      read_phase <= '0;
      lead <= '0;
      form_item <= '0;
      form_group <= '0;
      form_phase <= '0;
    end else if (advance) begin
      if (read_active) begin
        if (read_phase != 2'd2) begin
          read_phase <= read_phase + 2'd1;
        end else begin
          read_phase <= '0;
          if (read_group != period_groups - 3'd1) begin
            read_group <= read_group + 3'd1;
          end else begin
            read_group <= '0;
            read_item <= read_item + 7'd1;
          end
        end
      end
      if (lead != 3'd4)
        lead <= lead + 3'd1;
      if (form_active) begin
        if (form_phase != 2'd2) begin
          form_phase <= form_phase + 2'd1;
        end else begin
          form_phase <= '0;
          if (form_group != period_groups - 3'd1) begin
            form_group <= form_group + 3'd1;
          end else begin
            form_group <= '0;
            form_item <= form_item + 7'd1;
          end
        end
      end
    end
  end

  // command steps
  logic complete;

  always_comb begin
    complete = 1'b0;
    case (step)
      STEP_FINISH: complete = engine_idle && !packet_open;
      STEP_EQ_PASS: complete = pass_done && eq_index > size;
      STEP_PROVE_LAMBDA: complete = challenge_take && size == 4'd0;
      STEP_PROVE_ROUND: complete = pass_done && pass == PASS_FOLD && size == 4'd1;
      default: ;
    endcase
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      step <= STEP_IDLE;
      command <= '0;
      active_set <= 1'b0;
      size <= '0;
      error <= '0;
      command_count <= '0;
      last_cycles <= '0;
      cycles <= '0;
      eq_index <= '0;
      child <= '0;
      credits <= '0;
      packet_started <= 1'b0;
      message_pending <= 1'b0;
      message_out <= 1'b0;
      round_challenge_wanted <= 1'b0;
      round_challenge_taken <= 1'b0;
      expand_half <= '0;
      fold_latency <= '0;
      latency_armed <= 1'b0;
      latency_counting <= 1'b0;
      latency_count <= '0;
    end else begin
      error <= (clear_valid ? error & ~clear_mask : error) | new_error;
      credits <= credits_after;
      if (busy)
        cycles <= cycles + 32'd1;

      if (stop) begin
        step <= STEP_IDLE;
        packet_started <= 1'b0;
        message_pending <= 1'b0;
        message_out <= 1'b0;
        round_challenge_wanted <= 1'b0;
        round_challenge_taken <= 1'b0;
        latency_armed <= 1'b0;
        latency_counting <= 1'b0;
      end else begin
        case (step)
          STEP_IDLE: begin
            if (accept) begin
              command <= command_code;
              size <= command_size;
              cycles <= '0;
              child <= '0;
              eq_index <= '0;
              credits <= 4'(DRAIN_CREDITS);
              case (command_code)
                COMMAND_LOAD: step <= STEP_LOAD;
                COMMAND_BUILD: begin
                  step <= STEP_BUILD;
                  packet_started <= 1'b1;
                end
                COMMAND_EQ: step <= STEP_EQ_CHALLENGE;
                COMMAND_PROVE: begin
                  step <= STEP_PROVE_LAMBDA;
                  fold_latency <= '0;
                end
                default: begin
                  step <= STEP_DRAIN;
                  packet_started <= 1'b1;
                end
              endcase
            end
          end
          STEP_LOAD: begin
            if (load_write) begin
              child <= child + 10'd1;
              if (load_last)
                step <= STEP_FINISH;
            end
          end
          STEP_DRAIN: begin
            if (drain_go)
              child <= child + 10'd1;
            if (child == beats)
              step <= STEP_FINISH;
          end
          STEP_BUILD: begin
            if (pass_done)
              step <= STEP_FINISH;
          end
          STEP_EQ_CHALLENGE: begin
            if (challenge_take) begin
              eq_index <= eq_index + 4'd1;
              expand_half <= 8'((9'd1 << eq_index) >> 1);
              step <= STEP_EQ_PASS;
            end
          end
          STEP_EQ_PASS: begin
            if (pass_done && eq_index <= size)
              step <= STEP_EQ_CHALLENGE;
          end
          STEP_PROVE_LAMBDA: begin
            if (challenge_take && size != 4'd0)
              step <= STEP_PROVE_ROUND;
          end
          STEP_PROVE_ROUND: begin
            if (start_pass && start_kind == PASS_FOLD) begin
              message_pending <= 1'b1;
              round_challenge_taken <= 1'b0;
            end
            if (message_pending && !tags_in_line && !fold_busy) begin
              message_pending <= 1'b0;
              round_challenge_wanted <= 1'b1;
              latency_armed <= 1'b1;
            end
            if (round_challenge_wanted && sum_last_presented)
              message_out <= 1'b1;
            if (challenge_take) begin
              round_challenge_wanted <= 1'b0;
              round_challenge_taken <= 1'b1;
              message_out <= 1'b0;
            end
            if (pass_done && pass == PASS_FOLD) begin
              active_set <= ~active_set;
              size <= size - 4'd1;
            end
          end
          STEP_FINISH: begin
            if (complete && command == COMMAND_BUILD) begin
              active_set <= ~active_set;
              size <= size - 4'd1;
            end
          end
          default: ;
        endcase

        if (complete) begin
          step <= STEP_IDLE;
          packet_started <= 1'b0;
          command_count <= command_count + 16'd1;
          last_cycles <= cycles + 32'd1;
        end

        // challenge to first folded write
        if (latency_armed && challenge_port_valid) begin
          latency_armed <= 1'b0;
          latency_counting <= 1'b1;
          latency_count <= 5'd3;
        end
        if (latency_counting) begin
          if (fold_set_write) begin
            latency_counting <= 1'b0;
            if (latency_count > fold_latency)
              fold_latency <= latency_count;
          end else if (latency_count != 5'd31) begin
            latency_count <= latency_count + 5'd1;
          end
        end
      end
    end
  end

  // single-cycle controls
  always_ff @(posedge clk) begin
    if (reset) begin
      packet_start <= 1'b0;
      drain_abort <= 1'b0;
      sequence_start <= 1'b0;
      sum_clear <= 1'b0;
      sum_send <= 1'b0;
      sum_abort <= 1'b0;
      sum_beat <= 1'b0;
      sum_beat_last <= 1'b0;
      flush <= 1'b0;
      discard <= 1'b0;
    end else begin
      packet_start <= accept && (command_code == COMMAND_BUILD || command_code == COMMAND_DRAIN);
      drain_abort <= stop && packet_started;
      sequence_start <= accept && (command_code == COMMAND_EQ || command_code == COMMAND_PROVE);
      sum_clear <= start_pass && start_kind == PASS_TERM;
      sum_send <= step == STEP_PROVE_ROUND && message_pending && !tags_in_line && !fold_busy && !stop;
      // A stopped PROVE keeps the round-sum unit aborting until its challenge sequence has ended and
      // the last message is out, because the node may still send beats that each want an inverted
      // message.
      sum_abort <= (stop && command == COMMAND_PROVE) || (sum_abort && !(challenge_at_boundary && !sum_busy));
      sum_beat <= command == COMMAND_PROVE && (challenge_take || challenge_dropped);
      sum_beat_last <= challenge_last;
      flush <= stop;
      discard <= |((clear_valid ? error & ~clear_mask : error) | new_error);
    end
  end

  always_ff @(posedge clk) begin
    if (accept)
      packet_beats <= command_code == COMMAND_BUILD ? 10'd1 << command_size : 10'd2 << command_size;
  end

  assign busy = step != STEP_IDLE;

endmodule
