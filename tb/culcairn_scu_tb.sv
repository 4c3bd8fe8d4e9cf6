// Top-level testbench of culcairn_scu
module culcairn_scu_tb;
  timeunit 1ns;
  timeprecision 1ps;

  import scu_reference_pkg::*;
  import scu_bench_pkg::*;

  logic clk;
  logic pclk;
  logic rst_n;
  logic presetn;
  logic [11:0] apb_addr;
  logic apb_sel;
  logic apb_enable;
  logic apb_write;
  logic [31:0] apb_wdata;
  logic [31:0] apb_rdata;
  logic apb_ready;
  logic apb_slverr;
  logic apb_irq;
  logic scan_en;
  logic scan_mode;
  logic [7:0] scan_in;
  logic [7:0] scan_out;
  logic [255:0] s_axis_tdata;
  logic s_axis_tvalid;
  logic s_axis_tlast;
  logic s_axis_tready;
  logic [255:0] m_axis_tdata;
  logic m_axis_tvalid;
  logic m_axis_tlast;
  logic m_axis_tready;
  logic [127:0] tr_msg_data;
  logic tr_msg_valid;
  logic tr_msg_last;
  logic tr_msg_ready;
  logic [127:0] tr_chal_data;
  logic tr_chal_valid;
  logic tr_chal_last;
  logic tr_chal_ready;

  culcairn_scu dut (
    .clk(clk),
    .pclk(pclk),
    .rst_n(rst_n),
    .presetn(presetn),
    .apb_addr(apb_addr),
    .apb_sel(apb_sel),
    .apb_enable(apb_enable),
    .apb_write(apb_write),
    .apb_wdata(apb_wdata),
    .apb_rdata(apb_rdata),
    .apb_ready(apb_ready),
    .apb_slverr(apb_slverr),
    .apb_irq(apb_irq),
    .scan_en(scan_en),
    .scan_mode(scan_mode),
    .scan_in(scan_in),
    .scan_out(scan_out),
    .s_axis_tdata(s_axis_tdata),
    .s_axis_tvalid(s_axis_tvalid),
    .s_axis_tlast(s_axis_tlast),
    .s_axis_tready(s_axis_tready),
    .m_axis_tdata(m_axis_tdata),
    .m_axis_tvalid(m_axis_tvalid),
    .m_axis_tlast(m_axis_tlast),
    .m_axis_tready(m_axis_tready),
    .tr_msg_data(tr_msg_data),
    .tr_msg_valid(tr_msg_valid),
    .tr_msg_last(tr_msg_last),
    .tr_msg_ready(tr_msg_ready),
    .tr_chal_data(tr_chal_data),
    .tr_chal_valid(tr_chal_valid),
    .tr_chal_last(tr_chal_last),
    .tr_chal_ready(tr_chal_ready)
  );

  // The runs live in scu_bench; the processes below drive and watch the ports for it.
  scu_bench bench;

  // Two flops from each reset port into each clock: the internal reset is high from the second
  // edge after the port falls to the second edge after it rises.
  logic [1:0] core_sync;
  logic [1:0] core_sync_apb;
  logic [1:0] apb_sync;
  wire core_in_reset = !core_sync[1];
  wire core_in_reset_apb = !core_sync_apb[1];
  wire apb_in_reset = !apb_sync[1];

  longint unsigned clk_cycle;
  int apb_waits;

  // clk side: router, transcript node, checks
  always @(posedge clk) begin
    clk_cycle++;
    bench.clk_cycle = clk_cycle;
    bench.last_clk_edge = $realtime;
    core_sync <= {core_sync[0], rst_n};

    // no transfer while the core's internal reset is high
    if (bench.checks_on) begin
      if (core_in_reset && (s_axis_tready || m_axis_tvalid || tr_msg_valid || tr_chal_ready))
        bench.fail($sformatf("handshake output high in core reset: s_axis_tready %b m_axis_tvalid %b tr_msg_valid %b tr_chal_ready %b",
                             s_axis_tready, m_axis_tvalid, tr_msg_valid, tr_chal_ready));
      if ($isunknown({s_axis_tready, m_axis_tvalid, m_axis_tlast, tr_msg_valid, tr_msg_last, tr_chal_ready}))
        bench.fail("unknown handshake output");
    end

    // interrupt timing
    if (bench.irq_watch && apb_irq) begin
      bench.irq_cycle = clk_cycle;
      bench.irq_time = $realtime;
      bench.irq_watch = 0;
    end

    // router: input stream source, reset with the core
    if (s_axis_tvalid && s_axis_tready) begin
      if (bench.source_data.size() > 0) begin
        void'(bench.source_data.pop_front());
        void'(bench.source_last.pop_front());
      end
      bench.source_sent++;
    end
    if (!rst_n) begin
      bench.source_data.delete();
      bench.source_last.delete();
      s_axis_tvalid <= 0;
    end else if (!s_axis_tvalid || s_axis_tready) begin
      if (bench.source_data.size() > 0 && bench.source_sent < bench.source_limit && bench.chance(bench.source_percent)) begin
        s_axis_tvalid <= 1;
        s_axis_tdata <= bench.source_data[0];
        s_axis_tlast <= bench.source_last[0];
      end else begin
        s_axis_tvalid <= 0;
        s_axis_tdata <= bench.random_bits();
        s_axis_tlast <= bench.chance(50);
      end
    end

    // router: output stream sink; a presented beat stays until it is taken
    if (m_axis_tvalid && m_axis_tready) begin
      bench.sink_data.push_back(m_axis_tdata);
      bench.sink_last.push_back(m_axis_tlast);
      bench.sink_count++;
    end
    if (bench.checks_on && !core_in_reset && bench.sink_waiting
        && (!m_axis_tvalid || m_axis_tdata != bench.sink_waiting_data || m_axis_tlast != bench.sink_waiting_last))
      bench.fail("m_axis beat withdrawn or changed before it was taken");
    bench.sink_waiting = m_axis_tvalid && !m_axis_tready;
    bench.sink_waiting_data = m_axis_tdata;
    bench.sink_waiting_last = m_axis_tlast;
    if (core_in_reset) begin
      bench.sink_data.delete();
      bench.sink_last.delete();
    end
    if (!rst_n)
      m_axis_tready <= 0;
    else
      m_axis_tready <= bench.sink_count < bench.sink_limit && bench.chance(bench.sink_percent);

    // transcript node: challenges out
    if (tr_chal_valid)
      bench.challenge_wait++;
    if (tr_chal_valid && tr_chal_ready) begin
      if (bench.node_data.size() > 0) begin
        void'(bench.node_data.pop_front());
        void'(bench.node_last.pop_front());
        void'(bench.node_gate.pop_front());
      end
      bench.node_sent++;
      bench.challenge_waits.push_back(bench.challenge_wait);
      bench.challenge_wait = 0;
    end

    // transcript node: round messages in, tr_msg_last on every third beat
    if (tr_msg_valid && tr_msg_ready) begin
      bench.message_data.push_back(tr_msg_data);
      bench.message_last.push_back(tr_msg_last);
      bench.message_count++;
      if (tr_msg_last != (bench.message_position == 2))
        bench.fail($sformatf("tr_msg_last %b on beat %0d of a round message", tr_msg_last, bench.message_position));
      if (!word_valid(tr_msg_data))
        bench.message_bad = 1;
      bench.message_position = tr_msg_last ? 0 : bench.message_position + 1;
      if (tr_msg_last) begin
        bench.messages_complete++;
        if (bench.message_bad && bench.node_abandons)
          bench.node_abandon(tr_chal_valid && !tr_chal_ready);
        bench.message_bad = 0;
      end
    end
    if (bench.checks_on && !core_in_reset && bench.message_waiting
        && (!tr_msg_valid || tr_msg_data != bench.message_waiting_data || tr_msg_last != bench.message_waiting_last))
      bench.fail("round message beat withdrawn or changed before it was taken");
    bench.message_waiting = tr_msg_valid && !tr_msg_ready;
    bench.message_waiting_data = tr_msg_data;
    bench.message_waiting_last = tr_msg_last;
    if (core_in_reset) begin
      bench.message_data.delete();
      bench.message_last.delete();
      bench.message_position = 0;
      bench.message_bad = 0;
    end

    if (!rst_n) begin
      bench.node_data.delete();
      bench.node_last.delete();
      bench.node_gate.delete();
      bench.challenge_wait = 0;
      tr_chal_valid <= 0;
      tr_msg_ready <= 0;
    end else begin
      if (!tr_chal_valid || tr_chal_ready) begin
        if (bench.node_data.size() > 0 && bench.node_gate[0] <= bench.messages_complete && bench.node_sent < bench.node_limit
            && bench.chance(bench.node_percent)) begin
          tr_chal_valid <= 1;
          tr_chal_data <= bench.node_data[0];
          tr_chal_last <= bench.node_last[0];
        end else begin
          tr_chal_valid <= 0;
          tr_chal_data <= bench.random_word() ^ {4{1'b1, 31'h0}};
          tr_chal_last <= bench.chance(50);
        end
      end
      tr_msg_ready <= bench.message_count < bench.message_limit && bench.chance(bench.message_percent);
    end

    // what the runs see of this edge; the reset flags give the state after it
    bench.core_in_reset = !core_sync[0];
    bench.apb_irq_level = apb_irq;
    bench.m_axis_tvalid_seen = m_axis_tvalid;
    bench.m_axis_tdata_seen = m_axis_tdata;
    bench.tr_msg_valid_seen = tr_msg_valid;
    bench.tr_msg_data_seen = tr_msg_data;
    -> bench.core_edge;
  end

  // pclk side: APB master, reset with presetn, and checks
  always @(posedge pclk) begin
    bench.last_pclk_edge = $realtime;
    if (core_sync_apb == 2'b01)
      bench.core_apb_release_time = $realtime;
    if (apb_sync == 2'b01)
      bench.apb_release_time = $realtime;
    core_sync_apb <= {core_sync_apb[0], rst_n};
    apb_sync <= {apb_sync[0], presetn};

    if (bench.checks_on) begin
      if (apb_in_reset && apb_ready)
        bench.fail("apb_ready high in APB reset");
      if ($isunknown({apb_ready, apb_irq}))
        bench.fail("unknown apb_ready or apb_irq");
      if (apb_sel && apb_enable && apb_ready && apb_write && core_in_reset_apb
          && (apb_addr[11:2] == ADDRESS_COMMAND[11:2] || apb_addr[11:2] == ADDRESS_ERROR[11:2]))
        bench.fail($sformatf("COMMAND or ERROR write completed while the APB copy of the core reset was high (rst_n fell at %0.3f ns)",
                             bench.core_fall_time));
    end

    // an access ends with apb_ready, or is dropped when presetn falls
    if (apb_sel && apb_enable) begin
      apb_waits++;
      if (apb_ready || !presetn || apb_waits > bench.apb_wait_limit) begin
        if (!apb_ready && presetn)
          bench.fail($sformatf("APB access to 0x%03h waits over %0d cycles", apb_addr, bench.apb_wait_limit));
        bench.apb_completed = apb_ready;
        bench.apb_read_data = apb_rdata;
        bench.apb_error = apb_slverr;
        bench.apb_done_cycle = clk_cycle;
        bench.apb_done_time = $realtime;
        bench.apb_served++;
        apb_sel <= 0;
        apb_enable <= 0;
        apb_write <= 0;
      end
    end else if (apb_sel) begin
      apb_enable <= 1;
      apb_waits = 0;
    end
    if (bench.apb_started < bench.apb_requests && (!apb_sel || (apb_enable && (apb_ready || !presetn)))
        && (!bench.apb_at_release || apb_sync == 2'b01)) begin
      apb_sel <= 1;
      apb_enable <= 0;
      apb_write <= bench.apb_request_write;
      apb_addr <= bench.apb_request_address;
      apb_wdata <= bench.apb_request_data;
      bench.apb_started++;
      bench.apb_at_release = 0;
    end

    bench.core_in_reset_apb = !core_sync_apb[0];
    bench.apb_in_reset = !apb_sync[0];
    -> bench.apb_edge;
  end

  // clocks and reset ports
  initial begin
    clk = 0;
    pclk = 0;
    rst_n = 0;
    presetn = 0;
    core_sync = 2'b00;
    core_sync_apb = 2'b00;
    apb_sync = 2'b00;
    clk_cycle = 0;
    apb_waits = 0;
    apb_addr = 0;
    apb_sel = 0;
    apb_enable = 0;
    apb_write = 0;
    apb_wdata = 0;
    scan_en = 0;
    scan_mode = 0;
    scan_in = 0;
    s_axis_tdata = 0;
    s_axis_tvalid = 0;
    s_axis_tlast = 0;
    m_axis_tready = 0;
    tr_msg_ready = 0;
    tr_chal_data = 0;
    tr_chal_valid = 0;
    tr_chal_last = 0;

    bench = new;
    bench.configure();
    fork
      forever begin
        #(bench.clk_period_ns / 2.0);
        clk = !clk;
      end
      begin
        #(bench.pclk_phase_ns);
        forever begin
          pclk = !pclk;
          #(bench.pclk_period_ns / 2.0);
        end
      end
      forever begin
        @(bench.reset_change);
        rst_n = bench.drive_rst_n;
        presetn = bench.drive_presetn;
      end
    join_none
    bench.run();
  end
endmodule
