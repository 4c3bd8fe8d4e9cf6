// Culcairn-SCU fractional-sumcheck core
module culcairn_scu
  import scu_pkg::*;
(
  input  logic         clk,
  input  logic         pclk,
  input  logic         rst_n,
  input  logic         presetn,

  // APB
  input  logic [11:0]  apb_addr,
  input  logic         apb_sel,
  input  logic         apb_enable,
  input  logic         apb_write,
  input  logic [31:0]  apb_wdata,
  output logic [31:0]  apb_rdata,
  output logic         apb_ready,
  output logic         apb_slverr,
  output logic         apb_irq,

  // scan
  input  logic         scan_en,
  input  logic         scan_mode,
  input  logic [7:0]   scan_in,
  output logic [7:0]   scan_out,

  // input stream
  input  logic [255:0] s_axis_tdata,
  input  logic         s_axis_tvalid,
  input  logic         s_axis_tlast,
  output logic         s_axis_tready,

  // output stream
  output logic [255:0] m_axis_tdata,
  output logic         m_axis_tvalid,
  output logic         m_axis_tlast,
  input  logic         m_axis_tready,

  // round message
  output logic [127:0] tr_msg_data,
  output logic         tr_msg_valid,
  output logic         tr_msg_last,
  input  logic         tr_msg_ready,

  // challenge
  input  logic [127:0] tr_chal_data,
  input  logic         tr_chal_valid,
  input  logic         tr_chal_last,
  output logic         tr_chal_ready
);

  // resets
  logic core_reset;
  logic core_released;
  logic core_reset_apb;
  logic apb_reset;
  logic apb_reset_core;

  // requests and status
  logic        request_valid;
  logic        request_clear;
  logic [7:0]  request_data;
  logic        request_pending;
  logic        status_busy;
  logic        status_active_set;
  logic [3:0]  status_size;
  logic [7:0]  status_error;
  logic        status_stream_boundary;
  logic        status_challenge_boundary;
  logic [15:0] status_command_count;
  logic [31:0] status_last_cycles;
  logic [4:0]  status_fold_latency;
  logic        status_done;
  logic        command_valid;
  logic [2:0]  command_code;
  logic [3:0]  command_size;
  logic        clear_valid;
  logic [7:0]  clear_mask;
  logic        busy;
  logic        active_set;
  logic [3:0]  size;
  logic [7:0]  error;
  logic [15:0] command_count;
  logic [31:0] last_cycles;
  logic [4:0]  fold_latency;

  // input stream
  logic                    beat_valid;
  logic [ELEMENT_BITS-1:0] beat_numerator;
  logic [ELEMENT_BITS-1:0] beat_denominator;
  logic                    beat_last;
  logic                    beat_bad;
  logic                    beat_take;
  logic                    discard;
  logic                    loader_at_boundary;

  // output stream
  logic                    packet_start;
  logic [9:0]              packet_beats;
  logic                    drain_abort;
  logic                    credit;
  logic                    packet_open;
  logic                    drain_beat_valid;
  logic [ELEMENT_BITS-1:0] drain_beat_numerator;
  logic [ELEMENT_BITS-1:0] drain_beat_denominator;
  logic                    drain_beat_poison;

  // challenge
  logic                    sequence_start;
  logic                    challenge_enable;
  logic                    challenge_take;
  logic                    challenge_full;
  logic [ELEMENT_BITS-1:0] challenge_value;
  logic                    challenge_last;
  logic                    challenge_bad;
  logic                    challenge_at_boundary;
  logic                    challenge_port_valid;

  // round sums
  logic                    sum_clear;
  logic                    sum_send;
  logic                    sum_abort;
  logic                    sum_beat;
  logic                    sum_beat_last;
  logic                    challenge_dropped;
  logic                    sum_busy;
  logic                    sum_last_presented;
  logic                    term_valid;
  logic [1:0]              term_point;
  logic [ELEMENT_BITS-1:0] term_value;

  // set buses
  logic                    set_a_read0;
  logic                    set_a_read1;
  logic                    set_a_read_sel0;
  logic                    set_a_read_sel1;
  logic [7:0]              set_a_read_address;
  logic                    set_a_write0;
  logic                    set_a_write1;
  logic                    set_a_write_sel0;
  logic                    set_a_write_sel1;
  logic [7:0]              set_a_write_address;
  logic [ELEMENT_BITS-1:0] set_a_write_data0;
  logic [ELEMENT_BITS-1:0] set_a_write_data1;
  logic [ELEMENT_BITS-1:0] set_a_slot_data0;
  logic [ELEMENT_BITS-1:0] set_a_slot_data1;
  logic                    set_a_slot_valid0;
  logic                    set_a_slot_valid1;
  logic                    set_a_parity_error;
  logic                    set_b_read0;
  logic                    set_b_read1;
  logic                    set_b_read_sel0;
  logic                    set_b_read_sel1;
  logic [7:0]              set_b_read_address;
  logic                    set_b_write0;
  logic                    set_b_write1;
  logic                    set_b_write_sel0;
  logic                    set_b_write_sel1;
  logic [7:0]              set_b_write_address;
  logic [ELEMENT_BITS-1:0] set_b_write_data0;
  logic [ELEMENT_BITS-1:0] set_b_write_data1;
  logic [ELEMENT_BITS-1:0] set_b_slot_data0;
  logic [ELEMENT_BITS-1:0] set_b_slot_data1;
  logic                    set_b_slot_valid0;
  logic                    set_b_slot_valid1;
  logic                    set_b_parity_error;

  // bank side of the set buses
  logic                    a_pl_read, a_pl_write, a_pl_read_valid, a_pl_parity_error;
  logic                    a_pr_read, a_pr_write, a_pr_read_valid, a_pr_parity_error;
  logic                    a_ql_read, a_ql_write, a_ql_read_valid, a_ql_parity_error;
  logic                    a_qr_read, a_qr_write, a_qr_read_valid, a_qr_parity_error;
  logic                    b_pl_read, b_pl_write, b_pl_read_valid, b_pl_parity_error;
  logic                    b_pr_read, b_pr_write, b_pr_read_valid, b_pr_parity_error;
  logic                    b_ql_read, b_ql_write, b_ql_read_valid, b_ql_parity_error;
  logic                    b_qr_read, b_qr_write, b_qr_read_valid, b_qr_parity_error;
  logic [7:0]              a_pl_address, a_pr_address, a_ql_address, a_qr_address;
  logic [7:0]              b_pl_address, b_pr_address, b_ql_address, b_qr_address;
  logic [ELEMENT_BITS-1:0] a_pl_write_data, a_pr_write_data, a_ql_write_data, a_qr_write_data;
  logic [ELEMENT_BITS-1:0] b_pl_write_data, b_pr_write_data, b_ql_write_data, b_qr_write_data;
  logic [ELEMENT_BITS-1:0] a_pl_read_data, a_pr_read_data, a_ql_read_data, a_qr_read_data;
  logic [ELEMENT_BITS-1:0] b_pl_read_data, b_pr_read_data, b_ql_read_data, b_qr_read_data;

  // equality bank
  logic                    eq_read;
  logic                    eq_write;
  logic [7:0]              eq_address;
  logic [ELEMENT_BITS-1:0] eq_write_data;
  logic [ELEMENT_BITS-1:0] eq_read_data;
  logic                    eq_read_valid;
  logic                    eq_parity_error;
  logic                    eq_read_next;
  logic [7:0]              eq_read_address_next;

  // operand formation and issue
  logic                    capture_p;
  logic                    capture_p_set_b;
  logic                    capture_p_right;
  logic                    capture_q;
  logic                    capture_q_set_b;
  logic                    capture_q_right;
  logic                    capture_eq;
  logic                    capture_entry;
  logic                    lambda_load;
  logic                    challenge_load;
  logic                    advance;
  logic                    flush;
  logic [LANES-1:0]        form_lanes;
  logic [COORDINATES-1:0][5:0] form_a_table;
  logic [COORDINATES-1:0][4:0] form_a_point;
  logic [COORDINATES-1:0][2:0] form_b_table;
  logic [COORDINATES-1:0][3:0] form_b_point;
  logic [2:0]              form_b_source;
  logic [5:0]              form_addend;
  logic [LANES-1:0]        issue;
  logic [371:0]            issue_operands;
  logic [ELEMENT_BITS-1:0] issue_addend;
  logic [LANES-1:0][ELEMENT_BITS-1:0] lane_product;
  logic [LANES-1:0]        lane_product_valid;

  // product tags and fold controls
  logic                    tag_parent;
  logic                    tag_combine;
  logic                    tag_sum;
  logic                    tag_expand;
  logic                    tag_term;
  logic [4:0]              tag_target;
  logic [1:0]              tag_point;
  logic [7:0]              tag_address;
  fold_select_t [COORDINATES-1:0] fold_select;
  logic [7:0]              expand_half;
  logic                    load_write;
  logic [8:0]              load_child;
  logic                    drain_read;
  logic                    fold_busy;
  logic                    fold_set_write;

  // scan chains are stitched on the layout database
  assign scan_out = '0;

  // resets
  scu_reset_sync u_reset_sync_core (
    .clk        (clk),
    .reset_n_in (rst_n),
    .scan_mode  (scan_mode),
    .reset      (core_reset),
    .released   (core_released)
  );

  scu_reset_sync u_reset_sync_core_apb (
    .clk        (pclk),
    .reset_n_in (rst_n),
    .scan_mode  (scan_mode),
    .reset      (core_reset_apb),
    .released   ()
  );

  scu_reset_sync u_reset_sync_apb (
    .clk        (pclk),
    .reset_n_in (presetn),
    .scan_mode  (scan_mode),
    .reset      (apb_reset),
    .released   ()
  );

  scu_reset_sync u_reset_sync_apb_core (
    .clk        (clk),
    .reset_n_in (presetn),
    .scan_mode  (scan_mode),
    .reset      (apb_reset_core),
    .released   ()
  );

  // APB side
  scu_apb_regs u_apb_regs (
    .pclk                      (pclk),
    .reset                     (apb_reset),
    .core_reset_apb            (core_reset_apb),
    .apb_addr                  (apb_addr),
    .apb_sel                   (apb_sel),
    .apb_enable                (apb_enable),
    .apb_write                 (apb_write),
    .apb_wdata                 (apb_wdata),
    .apb_rdata                 (apb_rdata),
    .apb_ready                 (apb_ready),
    .apb_slverr                (apb_slverr),
    .apb_irq                   (apb_irq),
    .request_valid             (request_valid),
    .request_clear             (request_clear),
    .request_data              (request_data),
    .request_pending           (request_pending),
    .status_busy               (status_busy),
    .status_active_set         (status_active_set),
    .status_size               (status_size),
    .status_error              (status_error),
    .status_stream_boundary    (status_stream_boundary),
    .status_challenge_boundary (status_challenge_boundary),
    .status_command_count      (status_command_count),
    .status_last_cycles        (status_last_cycles),
    .status_fold_latency       (status_fold_latency),
    .status_done               (status_done)
  );

  scu_cmd_bridge u_cmd_bridge (
    .clk                       (clk),
    .core_reset                (core_reset),
    .apb_reset_core            (apb_reset_core),
    .command_valid             (command_valid),
    .command_code              (command_code),
    .command_size              (command_size),
    .clear_valid               (clear_valid),
    .clear_mask                (clear_mask),
    .busy                      (busy),
    .active_set                (active_set),
    .size                      (size),
    .error                     (error),
    .command_count             (command_count),
    .last_cycles               (last_cycles),
    .fold_latency              (fold_latency),
    .stream_boundary           (loader_at_boundary),
    .challenge_boundary        (challenge_at_boundary),
    .pclk                      (pclk),
    .apb_reset                 (apb_reset),
    .core_reset_apb            (core_reset_apb),
    .request_valid             (request_valid),
    .request_clear             (request_clear),
    .request_data              (request_data),
    .request_pending           (request_pending),
    .status_busy               (status_busy),
    .status_active_set         (status_active_set),
    .status_size               (status_size),
    .status_error              (status_error),
    .status_command_count      (status_command_count),
    .status_last_cycles        (status_last_cycles),
    .status_fold_latency       (status_fold_latency),
    .status_stream_boundary    (status_stream_boundary),
    .status_challenge_boundary (status_challenge_boundary),
    .status_done               (status_done)
  );

  // control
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

  // links
  scu_loader u_loader (
    .clk              (clk),
    .reset            (core_reset),
    .released         (core_released),
    .test_enable      (scan_en),
    .s_axis_tdata     (s_axis_tdata),
    .s_axis_tvalid    (s_axis_tvalid),
    .s_axis_tlast     (s_axis_tlast),
    .s_axis_tready    (s_axis_tready),
    .beat_valid       (beat_valid),
    .beat_numerator   (beat_numerator),
    .beat_denominator (beat_denominator),
    .beat_last        (beat_last),
    .beat_bad         (beat_bad),
    .beat_take        (beat_take),
    .discard          (discard),
    .at_boundary      (loader_at_boundary)
  );

  scu_drainer u_drainer (
    .clk              (clk),
    .reset            (core_reset),
    .released         (core_released),
    .test_enable      (scan_en),
    .packet_start     (packet_start),
    .packet_beats     (packet_beats),
    .beat_valid       (drain_beat_valid),
    .beat_numerator   (drain_beat_numerator),
    .beat_denominator (drain_beat_denominator),
    .beat_poison      (drain_beat_poison),
    .abort            (drain_abort),
    .credit           (credit),
    .packet_open      (packet_open),
    .m_axis_tdata     (m_axis_tdata),
    .m_axis_tvalid    (m_axis_tvalid),
    .m_axis_tlast     (m_axis_tlast),
    .m_axis_tready    (m_axis_tready)
  );

  scu_challenge u_challenge (
    .clk            (clk),
    .reset          (core_reset),
    .test_enable    (scan_en),
    .tr_chal_data   (tr_chal_data),
    .tr_chal_valid  (tr_chal_valid),
    .tr_chal_last   (tr_chal_last),
    .tr_chal_ready  (tr_chal_ready),
    .sequence_start (sequence_start),
    .enable         (challenge_enable),
    .take           (challenge_take),
    .discard        (discard),
    .full           (challenge_full),
    .value          (challenge_value),
    .last           (challenge_last),
    .bad            (challenge_bad),
    .at_boundary    (challenge_at_boundary),
    .port_valid     (challenge_port_valid),
    .dropped        (challenge_dropped)
  );

  scu_round_sum u_round_sum (
    .clk            (clk),
    .reset          (core_reset),
    .test_enable    (scan_en),
    .clear          (sum_clear),
    .term_valid     (term_valid),
    .term_point     (term_point),
    .term_value     (term_value),
    .send           (sum_send),
    .abort          (sum_abort),
    .beat           (sum_beat),
    .beat_last      (sum_beat_last),
    .tr_msg_ready   (tr_msg_ready),
    .tr_msg_data    (tr_msg_data),
    .tr_msg_valid   (tr_msg_valid),
    .tr_msg_last    (tr_msg_last),
    .busy           (sum_busy),
    .last_presented (sum_last_presented)
  );

  // datapath
  scu_operand u_operand (
    .clk              (clk),
    .reset            (core_reset),
    .test_enable      (scan_en),
    .set_a_slot_data0 (set_a_slot_data0),
    .set_a_slot_data1 (set_a_slot_data1),
    .set_b_slot_data0 (set_b_slot_data0),
    .set_b_slot_data1 (set_b_slot_data1),
    .eq_read_data     (eq_read_data),
    .capture_p        (capture_p),
    .capture_p_set_b  (capture_p_set_b),
    .capture_p_right  (capture_p_right),
    .capture_q        (capture_q),
    .capture_q_set_b  (capture_q_set_b),
    .capture_q_right  (capture_q_right),
    .capture_eq       (capture_eq),
    .capture_entry    (capture_entry),
    .challenge_value  (challenge_value),
    .lambda_load      (lambda_load),
    .challenge_load   (challenge_load),
    .advance          (advance),
    .flush            (flush),
    .form_lanes       (form_lanes),
    .form_a_table     (form_a_table),
    .form_a_point     (form_a_point),
    .form_b_table     (form_b_table),
    .form_b_point     (form_b_point),
    .form_b_source    (form_b_source),
    .form_addend      (form_addend),
    .issue            (issue),
    .issue_operands   (issue_operands),
    .issue_addend     (issue_addend)
  );

  for (genvar lane = 0; lane < LANES; lane++) begin : g_lane
    scu_lane u_lane (
      .clk            (clk),
      .reset          (core_reset),
      .test_enable    (scan_en),
      .issue          (issue[lane]),
      .issue_operands (issue_operands),
      .product        (lane_product[lane]),
      .product_valid  (lane_product_valid[lane])
    );
  end

  scu_fold u_fold (
    .clk                    (clk),
    .reset                  (core_reset),
    .test_enable            (scan_en),
    .flush                  (flush),
    .active_set             (active_set),
    .lane_product           (lane_product),
    .lane_product_valid     (lane_product_valid),
    .addend_load            (|issue),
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
    .load_numerator         (beat_numerator),
    .load_denominator       (beat_denominator),
    .drain_read             (drain_read),
    .set_a_slot_data0       (set_a_slot_data0),
    .set_a_slot_data1       (set_a_slot_data1),
    .set_b_slot_data0       (set_b_slot_data0),
    .set_b_slot_data1       (set_b_slot_data1),
    .set_a_parity_error     (set_a_parity_error),
    .set_b_parity_error     (set_b_parity_error),
    .eq_read_next           (eq_read_next),
    .eq_read_address_next   (eq_read_address_next),
    .set_a_write0           (set_a_write0),
    .set_a_write1           (set_a_write1),
    .set_a_write_sel0       (set_a_write_sel0),
    .set_a_write_sel1       (set_a_write_sel1),
    .set_a_write_address    (set_a_write_address),
    .set_a_write_data0      (set_a_write_data0),
    .set_a_write_data1      (set_a_write_data1),
    .set_b_write0           (set_b_write0),
    .set_b_write1           (set_b_write1),
    .set_b_write_sel0       (set_b_write_sel0),
    .set_b_write_sel1       (set_b_write_sel1),
    .set_b_write_address    (set_b_write_address),
    .set_b_write_data0      (set_b_write_data0),
    .set_b_write_data1      (set_b_write_data1),
    .eq_read                (eq_read),
    .eq_write               (eq_write),
    .eq_address             (eq_address),
    .eq_write_data          (eq_write_data),
    .drain_beat_valid       (drain_beat_valid),
    .drain_beat_numerator   (drain_beat_numerator),
    .drain_beat_denominator (drain_beat_denominator),
    .drain_beat_poison      (drain_beat_poison),
    .term_valid             (term_valid),
    .term_point             (term_point),
    .term_value             (term_value),
    .busy                   (fold_busy),
    .set_write              (fold_set_write)
  );

  // set A
  scu_set_mux u_set_a (
    .read0           (set_a_read0),
    .read1           (set_a_read1),
    .read_sel0       (set_a_read_sel0),
    .read_sel1       (set_a_read_sel1),
    .read_address    (set_a_read_address),
    .write0          (set_a_write0),
    .write1          (set_a_write1),
    .write_sel0      (set_a_write_sel0),
    .write_sel1      (set_a_write_sel1),
    .write_address   (set_a_write_address),
    .write_data0     (set_a_write_data0),
    .write_data1     (set_a_write_data1),
    .slot_data0      (set_a_slot_data0),
    .slot_data1      (set_a_slot_data1),
    .slot_valid0     (set_a_slot_valid0),
    .slot_valid1     (set_a_slot_valid1),
    .parity_error    (set_a_parity_error),
    .pl_read         (a_pl_read),
    .pl_write        (a_pl_write),
    .pl_address      (a_pl_address),
    .pl_write_data   (a_pl_write_data),
    .pl_read_data    (a_pl_read_data),
    .pl_read_valid   (a_pl_read_valid),
    .pl_parity_error (a_pl_parity_error),
    .pr_read         (a_pr_read),
    .pr_write        (a_pr_write),
    .pr_address      (a_pr_address),
    .pr_write_data   (a_pr_write_data),
    .pr_read_data    (a_pr_read_data),
    .pr_read_valid   (a_pr_read_valid),
    .pr_parity_error (a_pr_parity_error),
    .ql_read         (a_ql_read),
    .ql_write        (a_ql_write),
    .ql_address      (a_ql_address),
    .ql_write_data   (a_ql_write_data),
    .ql_read_data    (a_ql_read_data),
    .ql_read_valid   (a_ql_read_valid),
    .ql_parity_error (a_ql_parity_error),
    .qr_read         (a_qr_read),
    .qr_write        (a_qr_write),
    .qr_address      (a_qr_address),
    .qr_write_data   (a_qr_write_data),
    .qr_read_data    (a_qr_read_data),
    .qr_read_valid   (a_qr_read_valid),
    .qr_parity_error (a_qr_parity_error)
  );

  scu_bank u_bank_a_pl (
    .clk          (clk),
    .reset        (core_reset),
    .test_enable  (scan_en),
    .read         (a_pl_read),
    .write        (a_pl_write),
    .address      (a_pl_address),
    .write_data   (a_pl_write_data),
    .read_data    (a_pl_read_data),
    .read_valid   (a_pl_read_valid),
    .parity_error (a_pl_parity_error)
  );

  scu_bank u_bank_a_pr (
    .clk          (clk),
    .reset        (core_reset),
    .test_enable  (scan_en),
    .read         (a_pr_read),
    .write        (a_pr_write),
    .address      (a_pr_address),
    .write_data   (a_pr_write_data),
    .read_data    (a_pr_read_data),
    .read_valid   (a_pr_read_valid),
    .parity_error (a_pr_parity_error)
  );

  scu_bank u_bank_a_ql (
    .clk          (clk),
    .reset        (core_reset),
    .test_enable  (scan_en),
    .read         (a_ql_read),
    .write        (a_ql_write),
    .address      (a_ql_address),
    .write_data   (a_ql_write_data),
    .read_data    (a_ql_read_data),
    .read_valid   (a_ql_read_valid),
    .parity_error (a_ql_parity_error)
  );

  scu_bank u_bank_a_qr (
    .clk          (clk),
    .reset        (core_reset),
    .test_enable  (scan_en),
    .read         (a_qr_read),
    .write        (a_qr_write),
    .address      (a_qr_address),
    .write_data   (a_qr_write_data),
    .read_data    (a_qr_read_data),
    .read_valid   (a_qr_read_valid),
    .parity_error (a_qr_parity_error)
  );

  // set B
  scu_set_mux u_set_b (
    .read0           (set_b_read0),
    .read1           (set_b_read1),
    .read_sel0       (set_b_read_sel0),
    .read_sel1       (set_b_read_sel1),
    .read_address    (set_b_read_address),
    .write0          (set_b_write0),
    .write1          (set_b_write1),
    .write_sel0      (set_b_write_sel0),
    .write_sel1      (set_b_write_sel1),
    .write_address   (set_b_write_address),
    .write_data0     (set_b_write_data0),
    .write_data1     (set_b_write_data1),
    .slot_data0      (set_b_slot_data0),
    .slot_data1      (set_b_slot_data1),
    .slot_valid0     (set_b_slot_valid0),
    .slot_valid1     (set_b_slot_valid1),
    .parity_error    (set_b_parity_error),
    .pl_read         (b_pl_read),
    .pl_write        (b_pl_write),
    .pl_address      (b_pl_address),
    .pl_write_data   (b_pl_write_data),
    .pl_read_data    (b_pl_read_data),
    .pl_read_valid   (b_pl_read_valid),
    .pl_parity_error (b_pl_parity_error),
    .pr_read         (b_pr_read),
    .pr_write        (b_pr_write),
    .pr_address      (b_pr_address),
    .pr_write_data   (b_pr_write_data),
    .pr_read_data    (b_pr_read_data),
    .pr_read_valid   (b_pr_read_valid),
    .pr_parity_error (b_pr_parity_error),
    .ql_read         (b_ql_read),
    .ql_write        (b_ql_write),
    .ql_address      (b_ql_address),
    .ql_write_data   (b_ql_write_data),
    .ql_read_data    (b_ql_read_data),
    .ql_read_valid   (b_ql_read_valid),
    .ql_parity_error (b_ql_parity_error),
    .qr_read         (b_qr_read),
    .qr_write        (b_qr_write),
    .qr_address      (b_qr_address),
    .qr_write_data   (b_qr_write_data),
    .qr_read_data    (b_qr_read_data),
    .qr_read_valid   (b_qr_read_valid),
    .qr_parity_error (b_qr_parity_error)
  );

  scu_bank u_bank_b_pl (
    .clk          (clk),
    .reset        (core_reset),
    .test_enable  (scan_en),
    .read         (b_pl_read),
    .write        (b_pl_write),
    .address      (b_pl_address),
    .write_data   (b_pl_write_data),
    .read_data    (b_pl_read_data),
    .read_valid   (b_pl_read_valid),
    .parity_error (b_pl_parity_error)
  );

  scu_bank u_bank_b_pr (
    .clk          (clk),
    .reset        (core_reset),
    .test_enable  (scan_en),
    .read         (b_pr_read),
    .write        (b_pr_write),
    .address      (b_pr_address),
    .write_data   (b_pr_write_data),
    .read_data    (b_pr_read_data),
    .read_valid   (b_pr_read_valid),
    .parity_error (b_pr_parity_error)
  );

  scu_bank u_bank_b_ql (
    .clk          (clk),
    .reset        (core_reset),
    .test_enable  (scan_en),
    .read         (b_ql_read),
    .write        (b_ql_write),
    .address      (b_ql_address),
    .write_data   (b_ql_write_data),
    .read_data    (b_ql_read_data),
    .read_valid   (b_ql_read_valid),
    .parity_error (b_ql_parity_error)
  );

  scu_bank u_bank_b_qr (
    .clk          (clk),
    .reset        (core_reset),
    .test_enable  (scan_en),
    .read         (b_qr_read),
    .write        (b_qr_write),
    .address      (b_qr_address),
    .write_data   (b_qr_write_data),
    .read_data    (b_qr_read_data),
    .read_valid   (b_qr_read_valid),
    .parity_error (b_qr_parity_error)
  );

  // equality table
  scu_bank u_bank_eq (
    .clk          (clk),
    .reset        (core_reset),
    .test_enable  (scan_en),
    .read         (eq_read),
    .write        (eq_write),
    .address      (eq_address),
    .write_data   (eq_write_data),
    .read_data    (eq_read_data),
    .read_valid   (eq_read_valid),
    .parity_error (eq_parity_error)
  );

endmodule
