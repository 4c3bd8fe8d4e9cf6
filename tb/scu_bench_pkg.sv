// Runs of the culcairn_scu testbench
package scu_bench_pkg;
  timeunit 1ns;
  timeprecision 1ps;

  import scu_reference_pkg::*;

  // register offsets
  localparam logic [11:0] ADDRESS_ID = 12'h000;
  localparam logic [11:0] ADDRESS_COMMAND = 12'h004;
  localparam logic [11:0] ADDRESS_STATUS = 12'h008;
  localparam logic [11:0] ADDRESS_ERROR = 12'h00c;
  localparam logic [11:0] ADDRESS_IRQ_ENABLE = 12'h010;
  localparam logic [11:0] ADDRESS_IRQ_STATUS = 12'h014;
  localparam logic [11:0] ADDRESS_CYCLES = 12'h018;
  localparam logic [11:0] ADDRESS_FOLD_LATENCY = 12'h01c;
  localparam logic [11:0] ADDRESS_COMMAND_COUNT = 12'h020;

  // command codes
  localparam int LOAD = 1;
  localparam int BUILD = 2;
  localparam int EQ = 3;
  localparam int PROVE = 4;
  localparam int DRAIN = 5;

  // ERROR bits
  localparam logic [31:0] ERROR_PARITY = 32'h01;
  localparam logic [31:0] ERROR_STREAM = 32'h02;
  localparam logic [31:0] ERROR_CHALLENGE = 32'h04;
  localparam logic [31:0] ERROR_FRAMING = 32'h08;
  localparam logic [31:0] ERROR_BUSY = 32'h10;
  localparam logic [31:0] ERROR_SIZE = 32'h20;
  localparam logic [31:0] ERROR_CODE = 32'h40;

  // STATUS bits
  localparam int STATUS_BUSY = 0;
  localparam int STATUS_ACTIVE_SET = 1;
  localparam int STATUS_ERROR = 8;
  localparam int STATUS_STREAM_BOUNDARY = 9;
  localparam int STATUS_CHALLENGE_BOUNDARY = 10;
  localparam int STATUS_PENDING = 11;

  localparam int FOLD_LATENCY_LIMIT = 14;
  localparam int RESET_LENGTH_NS = 20;
  localparam int NO_LIMIT = 32'h7fff_ffff;

  typedef enum {SOURCE_SENT, SINK_COUNT, NODE_SENT, MESSAGE_COUNT} counter_t;

  class layer_case;
    int k;
    beat_t load [$];
    beat_t build [$];
    word_t eq [$];
    word_t challenges [$];
    word_t messages [$];
    beat_t drain [$];
  endclass

  // The runs of the testbench. The top module drives and watches the ports at each clock edge, fills and
  // empties the link queues below, and signals core_edge and apb_edge once it has done so.
  class scu_bench;
    event core_edge;
    event apb_edge;

    // run settings and verdict
    string test_name;
    int seed;
    real clk_period_ns;
    real pclk_period_ns;
    real pclk_phase_ns;
    longint unsigned random_state;
    int failures;
    bit checks_on;

    function automatic string now();
      return $sformatf("%0.3f ns", $realtime);
    endfunction

    function automatic void fail(string message);
      failures++;
      $display("BENCH FAIL at %s in %s: %s", now(), test_name, message);
      if (failures >= 20) begin
        $display("BENCH FAIL: stopped after %0d mismatches", failures);
        $finish;
      end
    endfunction

    function automatic void check(bit condition, string message);
      if (!condition)
        fail(message);
    endfunction

    function automatic void check_value(logic [31:0] actual, logic [31:0] expected, string what);
      if (actual !== expected)
        fail($sformatf("%s reads 0x%0h, expected 0x%0h", what, actual, expected));
    endfunction

    // xorshift generator, seeded from +seed
    function automatic int unsigned random_below(int unsigned limit);
      random_state ^= random_state << 13;
      random_state ^= random_state >> 7;
      random_state ^= random_state << 17;
      return 32'(random_state >> 32) % limit;
    endfunction

    function automatic bit chance(int percent);
      return random_below(100) < percent;
    endfunction

    function automatic element_t random_element();
      element_t value;
      for (int j = 0; j < 4; j++)
        value[j] = coordinate_t'(random_below(MODULUS));
      return value;
    endfunction

    function automatic word_t random_word();
      return pack_word(random_element());
    endfunction

    function automatic beat_t random_beat();
      return pack_beat(random_element(), random_element());
    endfunction

    function automatic beat_t random_bits();
      beat_t bits;
      for (int j = 0; j < 8; j++)
        bits[32*j +: 32] = random_below(32'hffff_ffff) ^ (random_below(2) << 31);
      return bits;
    endfunction

    // clocks; clk_cycle counts clk rising edges
    longint unsigned clk_cycle;
    realtime last_clk_edge;
    realtime last_pclk_edge;

    // ports as the last edge left them
    bit core_in_reset;
    bit core_in_reset_apb;
    bit apb_in_reset;
    realtime core_apb_release_time;
    realtime apb_release_time;
    bit apb_irq_level;
    bit m_axis_tvalid_seen;
    beat_t m_axis_tdata_seen;
    bit tr_msg_valid_seen;
    word_t tr_msg_data_seen;

    // reset ports, set at once by the top module
    event reset_change;
    bit drive_rst_n;
    bit drive_presetn;

    task automatic set_resets(input bit core_level, input bit apb_level);
      drive_rst_n = core_level;
      drive_presetn = apb_level;
      -> reset_change;
      #0;
    endtask

    // interrupt timing: clk edges from a COMMAND write to the first edge with apb_irq high
    bit irq_watch;
    longint unsigned irq_cycle;
    realtime irq_time;

    // router: input stream source, reset with the core
    beat_t source_data [$];
    bit source_last [$];
    int source_percent;
    int source_limit;
    int source_sent;

    // router: output stream sink
    beat_t sink_data [$];
    bit sink_last [$];
    int sink_percent;
    int sink_limit;
    int sink_count;
    logic sink_waiting;
    beat_t sink_waiting_data;
    logic sink_waiting_last;

    // transcript node: round messages in, challenges out, reset with the core
    word_t node_data [$];
    bit node_last [$];
    int node_gate [$];
    int node_percent;
    int node_limit;
    int node_sent;
    bit node_abandons;
    int challenge_wait;
    int challenge_waits [$];
    word_t message_data [$];
    bit message_last [$];
    int message_percent;
    int message_limit;
    int message_count;
    int messages_complete;
    int message_position;
    bit message_bad;
    logic message_waiting;
    word_t message_waiting_data;
    logic message_waiting_last;

    // After a message with bad parity the node ends its sequence with an abandon beat.
    function automatic void node_abandon(bit keep_presented);
      word_t kept_data;
      bit kept_last;
      int kept_gate;
      if (keep_presented && node_data.size() > 0) begin
        kept_data = node_data[0];
        kept_last = node_last[0];
        kept_gate = node_gate[0];
      end
      node_data.delete();
      node_last.delete();
      node_gate.delete();
      if (keep_presented) begin
        node_data.push_back(kept_data);
        node_last.push_back(kept_last);
        node_gate.push_back(kept_gate);
      end
      node_data.push_back(random_word());
      node_last.push_back(1);
      node_gate.push_back(messages_complete);
    endfunction

    // back-pressure
    bit stall_shuffle;

    function automatic void set_stalls(int percent);
      source_percent = percent;
      sink_percent = percent;
      node_percent = percent;
      message_percent = percent;
    endfunction

    function automatic int random_percent();
      case (random_below(7))
        0: return 0;
        1: return 10;
        2: return 35;
        3: return 60;
        4: return 85;
        default: return 100;
      endcase
    endfunction

    task automatic shuffle_stalls();
      forever begin
        repeat (10 + random_below(150)) @(core_edge);
        if (stall_shuffle) begin
          source_percent = random_percent();
          sink_percent = random_percent();
          node_percent = random_percent();
          message_percent = random_percent();
        end
      end
    endtask

    function automatic void release_links();
      source_limit = NO_LIMIT;
      sink_limit = NO_LIMIT;
      node_limit = NO_LIMIT;
      message_limit = NO_LIMIT;
    endfunction

    // link scripts
    function automatic void send_packet(beat_t beats [$]);
      foreach (beats[i]) begin
        source_data.push_back(beats[i]);
        source_last.push_back(i == beats.size() - 1);
      end
    endfunction

    function automatic void send_beats(beat_t beats [$], bit lasts [$]);
      foreach (beats[i]) begin
        source_data.push_back(beats[i]);
        source_last.push_back(lasts[i]);
      end
    endfunction

    function automatic void node_push(word_t word, bit last, int gate);
      node_data.push_back(word);
      node_last.push_back(last);
      node_gate.push_back(gate);
    endfunction

    // EQ words w, r1 .. rk, last on rk
    function automatic void node_sequence(word_t words [$]);
      foreach (words[i])
        node_push(words[i], i == words.size() - 1, messages_complete);
    endfunction

    // lambda at once, then r_j after the j-th round message
    function automatic void node_prove(word_t words [$]);
      int base;
      base = messages_complete;
      foreach (words[i])
        node_push(words[i], i == words.size() - 1, base + i);
    endfunction

    // APB master, reset with presetn; apb_at_release starts the next access in the first cycle after
    // the APB internal reset ends
    int apb_requests;
    int apb_started;
    int apb_served;
    bit apb_request_write;
    logic [11:0] apb_request_address;
    logic [31:0] apb_request_data;
    bit apb_at_release;
    logic [31:0] apb_read_data;
    bit apb_error;
    bit apb_completed;
    longint unsigned apb_done_cycle;
    realtime apb_done_time;
    int apb_wait_limit;

    task automatic apb_access(input bit write, input logic [11:0] address, input logic [31:0] data);
      apb_request_write = write;
      apb_request_address = address;
      apb_request_data = data;
      apb_requests++;
      while (apb_served < apb_requests)
        @(apb_edge);
    endtask

    task automatic read_register(input logic [11:0] address, output logic [31:0] data);
      apb_access(0, address, 0);
      if (apb_completed && apb_error)
        fail($sformatf("read of 0x%03h gives apb_slverr", address));
      data = apb_read_data;
    endtask

    task automatic write_register(input logic [11:0] address, input logic [31:0] data);
      apb_access(1, address, data);
      if (apb_completed && apb_error)
        fail($sformatf("write of 0x%03h gives apb_slverr", address));
    endtask

    task automatic expect_register(input logic [11:0] address, input logic [31:0] expected, input string what);
      logic [31:0] value;
      read_register(address, value);
      check_value(value, expected, what);
    endtask

    // status polling
    task automatic wait_status(input logic [31:0] mask, input logic [31:0] expected, input int limit, input string what,
                               output logic [31:0] status);
      int reads;
      reads = 0;
      forever begin
        read_register(ADDRESS_STATUS, status);
        if ((status & mask) == expected)
          break;
        reads++;
        if (reads > limit) begin
          fail($sformatf("%s: STATUS stays 0x%03h", what, status));
          break;
        end
      end
    endtask

    task automatic wait_request_done(input string what);
      logic [31:0] status;
      wait_status(1 << STATUS_PENDING, 0, 100, {what, ", request pending"}, status);
    endtask

    // not busy, both inputs at a boundary, no request pending
    task automatic wait_idle(input int limit, input string what);
      logic [31:0] status;
      logic [31:0] mask;
      mask = (1 << STATUS_BUSY) | (1 << STATUS_STREAM_BOUNDARY) | (1 << STATUS_CHALLENGE_BOUNDARY) | (1 << STATUS_PENDING);
      wait_status(mask, (1 << STATUS_STREAM_BOUNDARY) | (1 << STATUS_CHALLENGE_BOUNDARY), limit, {what, ", not idle"}, status);
    endtask

    task automatic wait_clk(input int cycles);
      repeat (cycles) @(core_edge);
    endtask

    function automatic int count_of(counter_t counter);
      case (counter)
        SOURCE_SENT: return source_sent;
        SINK_COUNT: return sink_count;
        NODE_SENT: return node_sent;
        default: return message_count;
      endcase
    endfunction

    task automatic wait_until(input counter_t counter, input int target, input int limit, input string what);
      int cycles;
      cycles = 0;
      while (count_of(counter) < target) begin
        @(core_edge);
        cycles++;
        if (cycles > limit) begin
          fail($sformatf("%s: %0d of %0d after %0d cycles", what, count_of(counter), target, limit));
          break;
        end
      end
    endtask

    task automatic wait_irq(input bit level, input int limit, input string what);
      int cycles;
      cycles = 0;
      while (apb_irq_level !== level) begin
        @(core_edge);
        cycles++;
        if (cycles > limit) begin
          fail($sformatf("%s: apb_irq not %b after %0d cycles", what, level, limit));
          break;
        end
      end
    endtask

    // commands
    longint unsigned command_cycle;
    realtime command_time;
    int commands_done;

    task automatic write_command(input int code, input int k);
      apb_access(1, ADDRESS_COMMAND, {20'h0, 4'(k), 5'h0, 3'(code)});
      if (apb_completed && apb_error)
        fail("COMMAND write gives apb_slverr");
      command_cycle = apb_done_cycle;
      command_time = apb_done_time;
    endtask

    // write a command that must complete cleanly, and wait for its done interrupt
    task automatic run_command(input int code, input int k, input string what, input int limit);
      logic [31:0] value;
      irq_watch = 0;
      check(!apb_irq_level, {what, ": interrupt already high before the COMMAND write"});
      write_command(code, k);
      irq_watch = 1;
      expect_register(ADDRESS_COMMAND, {20'h0, 4'(k), 5'h0, 3'(code)}, {what, ": COMMAND"});

      // a STATUS read after the write never shows the core idle before the command has run
      read_register(ADDRESS_STATUS, value);
      if (!value[STATUS_BUSY]) begin
        read_register(ADDRESS_IRQ_STATUS, value);
        check(value[0], {what, ": STATUS shows idle after the COMMAND write before done"});
      end

      wait_irq(1, limit, what);
      expect_register(ADDRESS_IRQ_STATUS, 32'h1, {what, ": IRQ_STATUS"});
      expect_register(ADDRESS_ERROR, 32'h0, {what, ": ERROR"});
      write_register(ADDRESS_IRQ_STATUS, 32'h1);
      wait_irq(0, 40, {what, ", done cleared"});
      commands_done++;
    endtask

    task automatic expect_active(input bit active, input string what);
      logic [31:0] status;
      read_register(ADDRESS_STATUS, status);
      check_value(32'(status[STATUS_ACTIVE_SET]), 32'(active), {what, ": STATUS active set"});
    endtask

    task automatic expect_size(input int k, input string what);
      logic [31:0] status;
      read_register(ADDRESS_STATUS, status);
      check_value(32'(status[7:4]), k, {what, ": STATUS size"});
    endtask

    // every beat of a packet, tlast only on the last
    task automatic expect_stream(input beat_t expected [$], input string what);
      wait_until(SINK_COUNT, sink_count - sink_data.size() + expected.size(), 20000, {what, ", output beats"});
      if (sink_data.size() != expected.size())
        fail($sformatf("%s: %0d output beats, expected %0d", what, sink_data.size(), expected.size()));
      foreach (expected[i]) begin
        if (i >= sink_data.size())
          break;
        if (sink_data[i] !== expected[i]) begin
          fail($sformatf("%s: output beat %0d is %h, expected %h", what, i, sink_data[i], expected[i]));
          break;
        end
        if (sink_last[i] != (i == expected.size() - 1)) begin
          fail($sformatf("%s: tlast %b on output beat %0d of %0d", what, sink_last[i], i, expected.size()));
          break;
        end
      end
      sink_data.delete();
      sink_last.delete();
    endtask

    task automatic expect_messages(input word_t expected [$], input string what);
      wait_until(MESSAGE_COUNT, message_count - message_data.size() + expected.size(), 20000, {what, ", message beats"});
      if (message_data.size() != expected.size())
        fail($sformatf("%s: %0d message beats, expected %0d", what, message_data.size(), expected.size()));
      foreach (expected[i]) begin
        if (i >= message_data.size())
          break;
        if (message_data[i] !== expected[i]) begin
          fail($sformatf("%s: round %0d message beat %0d is %h, expected %h", what, i / 3 + 1, i % 3, message_data[i], expected[i]));
          break;
        end
      end
      message_data.delete();
      message_last.delete();
    endtask

    // A packet cut by an error: the beats presented before it are the expected ones, every later beat
    // has every parity bit inverted, and the packet keeps its length and its tlast.
    task automatic expect_cut_stream(input beat_t expected [$], input int good_beats, input string what);
      wait_until(SINK_COUNT, sink_count - sink_data.size() + expected.size(), 20000, {what, ", output beats"});
      if (sink_data.size() != expected.size())
        fail($sformatf("%s: %0d output beats, expected %0d", what, sink_data.size(), expected.size()));
      foreach (sink_data[i]) begin
        if (i >= expected.size())
          break;
        if (i < good_beats && sink_data[i] !== expected[i]) begin
          fail($sformatf("%s: beat %0d before the error is %h, expected %h", what, i, sink_data[i], expected[i]));
          break;
        end
        if (i >= good_beats && !beat_poisoned(sink_data[i])) begin
          fail($sformatf("%s: beat %0d after the error has good parity: %h", what, i, sink_data[i]));
          break;
        end
        if (sink_last[i] != (i == expected.size() - 1)) begin
          fail($sformatf("%s: tlast %b on beat %0d of %0d", what, sink_last[i], i, expected.size()));
          break;
        end
      end
      sink_data.delete();
      sink_last.delete();
    endtask

    task automatic expect_cut_message(input word_t expected [$], input int good_beats, input string what);
      wait_until(MESSAGE_COUNT, message_count - message_data.size() + 3, 20000, {what, ", message beats"});
      if (message_data.size() != 3)
        fail($sformatf("%s: %0d message beats, expected 3", what, message_data.size()));
      foreach (message_data[i]) begin
        if (i < good_beats && message_data[i] !== expected[i])
          fail($sformatf("%s: message beat %0d before the error is %h, expected %h", what, i, message_data[i], expected[i]));
        if (i >= good_beats && !word_poisoned(message_data[i]))
          fail($sformatf("%s: message beat %0d after the error has good parity: %h", what, i, message_data[i]));
      end
      message_data.delete();
      message_last.delete();
    endtask

    // Messages of a stopped PROVE: the good ones, then the owed message whole, with every parity bit
    // inverted and tr_msg_last on its third beat
    task automatic expect_owed_message(input word_t good [$], input string what);
      wait_until(MESSAGE_COUNT, message_count - message_data.size() + good.size() + 3, 20000, {what, ", message beats"});
      wait_clk(50);
      if (message_data.size() != good.size() + 3)
        fail($sformatf("%s: %0d message beats, expected %0d", what, message_data.size(), good.size() + 3));
      foreach (message_data[i]) begin
        if (i >= good.size() + 3)
          break;
        if (i < good.size() && message_data[i] !== good[i])
          fail($sformatf("%s: message beat %0d before the error is %h, expected %h", what, i, message_data[i], good[i]));
        if (i >= good.size() && !word_poisoned(message_data[i]))
          fail($sformatf("%s: beat %0d of the owed message has good parity: %h", what, i - good.size(), message_data[i]));
        if (message_last[i] != (i % 3 == 2))
          fail($sformatf("%s: tr_msg_last %b on message beat %0d", what, message_last[i], i));
      end
      message_data.delete();
      message_last.delete();
    endtask

    function automatic void expect_quiet(input string what);
      if (sink_data.size() != 0)
        fail($sformatf("%s: %0d unexpected output beats", what, sink_data.size()));
      if (message_data.size() != 0)
        fail($sformatf("%s: %0d unexpected round message beats", what, message_data.size()));
      sink_data.delete();
      sink_last.delete();
      message_data.delete();
      message_last.delete();
    endfunction

    // errors
    task automatic expect_error(input logic [31:0] bits, input string what);
      logic [31:0] value;
      int reads;
      wait_irq(1, 20000, {what, ", error interrupt"});
      reads = 0;
      forever begin
        read_register(ADDRESS_ERROR, value);
        if ((value & bits) == bits || reads > 40)
          break;
        reads++;
      end
      check_value(value, bits, {what, ": ERROR"});
      read_register(ADDRESS_IRQ_STATUS, value);
      check(value[1], {what, ": IRQ_STATUS error clear"});
      read_register(ADDRESS_STATUS, value);
      check(value[STATUS_ERROR], {what, ": STATUS error clear"});
    endtask

    task automatic clear_errors(input string what);
      write_register(ADDRESS_ERROR, 32'hff);
      wait_request_done(what);
      expect_register(ADDRESS_ERROR, 32'h0, {what, ": ERROR after clearing"});
      write_register(ADDRESS_IRQ_STATUS, 32'h1);
      wait_irq(0, 40, {what, ", interrupt after clearing"});
    endtask

    // test vectors

    layer_case layer1;
    layer_case layer2;
    layer_case layer8;

    function automatic layer_case read_case(string folder, int k);
      layer_case vectors;
      beat_t beats [512];
      word_t words [24];
      vectors = new;
      vectors.k = k;
      $readmemh({folder, "/load.hex"}, beats, 0, (2 << k) - 1);
      for (int i = 0; i < 2 << k; i++)
        vectors.load.push_back(beats[i]);
      $readmemh({folder, "/build.hex"}, beats, 0, (1 << k) - 1);
      for (int i = 0; i < 1 << k; i++)
        vectors.build.push_back(beats[i]);
      $readmemh({folder, "/drain.hex"}, beats, 0, 1);
      for (int i = 0; i < 2; i++)
        vectors.drain.push_back(beats[i]);
      $readmemh({folder, "/eq.hex"}, words, 0, k);
      for (int i = 0; i <= k; i++)
        vectors.eq.push_back(words[i]);
      $readmemh({folder, "/chal.hex"}, words, 0, k);
      for (int i = 0; i <= k; i++)
        vectors.challenges.push_back(words[i]);
      if (k > 0) begin
        $readmemh({folder, "/msg.hex"}, words, 0, 3 * k - 1);
        for (int i = 0; i < 3 * k; i++)
          vectors.messages.push_back(words[i]);
      end
      return vectors;
    endfunction

    function automatic bit same_beats(beat_t a [$], beat_t b [$]);
      if (a.size() != b.size())
        return 0;
      foreach (a[i])
        if (a[i] !== b[i])
          return 0;
      return 1;
    endfunction

    function automatic bit same_words(word_t a [$], word_t b [$]);
      if (a.size() != b.size())
        return 0;
      foreach (a[i])
        if (a[i] !== b[i])
          return 0;
      return 1;
    endfunction

    // The reference must reproduce the model's known answers before it judges the core.
    function automatic void check_reference();
      logic [371:0] lines [64];
      scu_reference model;
      element_t product;
      layer_case cases [3];

      $readmemh("tests/cases/arith/mul.hex", lines);
      foreach (lines[i]) begin
        product = qm31_mul(lines[i][123:0], lines[i][247:124]);
        if (product !== lines[i][371:248])
          fail($sformatf("reference QM31 product %0d of arith/mul.hex is %h, expected %h", i, product, lines[i][371:248]));
      end

      cases = '{layer1, layer2, layer8};
      foreach (cases[c]) begin
        model = new;
        model.load(cases[c].k, cases[c].load);
        model.build(cases[c].k);
        if (!same_beats(model.beats, cases[c].build))
          fail($sformatf("reference BUILD differs from layer%0d/build.hex", cases[c].k));
        model = new;
        model.load(cases[c].k, cases[c].load);
        model.eq(cases[c].k, cases[c].eq);
        model.prove(cases[c].k, cases[c].challenges);
        if (!same_words(model.messages, cases[c].messages))
          fail($sformatf("reference PROVE differs from layer%0d/msg.hex", cases[c].k));
        model.drain(0);
        if (!same_beats(model.beats, cases[c].drain))
          fail($sformatf("reference DRAIN differs from layer%0d/drain.hex", cases[c].k));
      end
    endfunction

    // start and reset
    task automatic reset_ports();
      set_resets(0, 0);
      #(4 * pclk_period_ns + 1.3);
      set_resets(1, 1);
      while (core_in_reset || apb_in_reset || core_in_reset_apb)
        @(apb_edge);
      checks_on = 1;
      @(apb_edge);
    endtask

    task automatic start_up();
      logic [31:0] id;
      reset_ports();
      read_register(ADDRESS_ID, id);
      check_value(id[31:8], 24'h534355, "ID[31:8]");
      check_value(id[3:0], 1, "ID revision");
      check(id[7:4] >= 1 && id[7:4] <= 3, $sformatf("ID lanes %0d outside 1 to 3", id[7:4]));
      write_register(ADDRESS_IRQ_ENABLE, 32'h3);
      expect_register(ADDRESS_IRQ_ENABLE, 32'h3, "IRQ_ENABLE");
      wait_idle(20, "after reset");
    endtask

    // LOAD, EQ, PROVE and DRAIN at k = 0 with the layer's own vectors
    task automatic sumcheck_layer(input layer_case vectors, input string what);
      bit node_ready;
      send_packet(vectors.load);
      run_command(LOAD, vectors.k, {what, " LOAD"}, 20000);
      // EQ's time holds only if the node has nothing older to send, such as the rest of a sequence
      // that the core discards after an error
      node_ready = node_data.size() == 0;
      node_sequence(vectors.eq);
      run_command(EQ, vectors.k, {what, " EQ"}, 20000);
      if (node_ready)
        check_eq_cycles(vectors.k, what);
      node_prove(vectors.challenges);
      run_command(PROVE, vectors.k, {what, " PROVE"}, 100000);
      expect_messages(vectors.messages, {what, " PROVE"});
      check_fold_latency(vectors.k, what);
      run_command(DRAIN, 0, {what, " DRAIN"}, 20000);
      expect_stream(vectors.drain, {what, " DRAIN k=0"});
    endtask

    // FOLD_LATENCY of the last PROVE against the waits seen at the port
    int fold_latency;

    task automatic check_fold_latency(input int k, input string what);
      logic [31:0] value;
      int port_latency;
      port_latency = 0;
      for (int j = 0; j < k; j++) begin
        if (challenge_waits.size() > j && challenge_waits[challenge_waits.size() - 1 - j] > port_latency)
          port_latency = challenge_waits[challenge_waits.size() - 1 - j];
      end
      challenge_waits.delete();
      if (k == 0)
        return;
      check(port_latency <= FOLD_LATENCY_LIMIT, $sformatf("%s: a round challenge waits %0d cycles at the port", what, port_latency));
      read_register(ADDRESS_FOLD_LATENCY, value);
      fold_latency = value;
      check(value <= FOLD_LATENCY_LIMIT && value >= port_latency && value[31:5] == 0,
            $sformatf("%s: FOLD_LATENCY %0d outside %0d to %0d", what, value, port_latency, FOLD_LATENCY_LIMIT));
    endtask

    // EQ at size k from its acceptance to its completion, when the node presents each challenge at once
    function automatic int eq_cycles(int k);
      return 6 * (1 << k) + 16 * (k + 1) - k % 2;
    endfunction

    task automatic check_eq_cycles(input int k, input string what);
      logic [31:0] value;
      // the count holds for a node that presents every challenge at once, so not under shuffled stalls
      if (node_percent != 100 || stall_shuffle)
        return;
      read_register(ADDRESS_CYCLES, value);
      check_value(value, eq_cycles(k), $sformatf("%s: CYCLES of EQ k=%0d", what, k));
    endtask

    // The lane's clock runs only in reset and while the lane issues or holds a product. Its gate is
    // watched through the clock gate model, which counts the edges of every gate by instance path.
    longint unsigned lane_edges_mark;

    function automatic longint unsigned lane_clock_edges();
      longint unsigned edges;
      int gates;
      edges = 0;
      gates = 0;
      foreach (scu_hooks_pkg::gate_paths[i]) begin
        if (scu_hooks_pkg::contains(scu_hooks_pkg::gate_paths[i], "u_lane")) begin
          edges += scu_hooks_pkg::gate_edges[i];
          gates++;
        end
      end
      if (gates == 0)
        fail("no clock gate model inside a lane reports its edges, so the lane's clock is not checked");
      return edges;
    endfunction

    function automatic void mark_lane_clock();
      lane_edges_mark = lane_clock_edges();
    endfunction

    function automatic void expect_lane_clock(input bit running, input string what);
      longint unsigned edges;
      edges = lane_clock_edges() - lane_edges_mark;
      if (running)
        check(edges > 0, $sformatf("%s: the lane's clock never ran", what));
      else
        check(edges == 0, $sformatf("%s: the lane's clock pulsed %0d times", what, edges));
    endfunction

    function automatic void random_layer_inputs(input int k, ref beat_t beats [$], ref word_t eq_words [$],
                                                ref word_t prove_words [$]);
      beats.delete();
      eq_words.delete();
      prove_words.delete();
      for (int i = 0; i < 2 << k; i++)
        beats.push_back(random_beat());
      for (int i = 0; i <= k; i++) begin
        eq_words.push_back(random_word());
        prove_words.push_back(random_word());
      end
    endfunction

    // a random layer through every command, checked against the reference
    task automatic random_layer(input string what);
      scu_reference model;
      beat_t beats [$];
      word_t eq_words [$];
      word_t prove_words [$];
      int k;
      model = new;
      k = 1 + random_below(3);
      random_layer_inputs(k, beats, eq_words, prove_words);
      send_packet(beats);
      run_command(LOAD, k, {what, " LOAD"}, 20000);
      model.load(k, beats);
      if (chance(50)) begin
        model.build(k);
        run_command(BUILD, k, {what, " BUILD"}, 20000);
        expect_stream(model.beats, {what, " BUILD"});
        k--;
        eq_words = eq_words[0:k];
        prove_words = prove_words[0:k];
      end
      model.eq(k, eq_words);
      node_sequence(eq_words);
      run_command(EQ, k, {what, " EQ"}, 20000);
      model.prove(k, prove_words);
      node_prove(prove_words);
      run_command(PROVE, k, {what, " PROVE"}, 50000);
      expect_messages(model.messages, {what, " PROVE"});
      check_fold_latency(k, what);
      model.drain(0);
      run_command(DRAIN, 0, {what, " DRAIN"}, 20000);
      expect_stream(model.beats, {what, " DRAIN"});
    endtask

    // Round sums whose additions carry through runs of ones. With w = 256 and every r_j = 1/2 at k = 8,
    // eq is 1, and with qL = 0, qR = 1 and pL[2x] = pL[2x+1] the round-1 term of pair x is pL[2x] at every
    // point. The terms therefore choose the additions of each coordinate's accumulators. In each pattern
    // every bit propagates a carry except those that generate or kill one: a generate next to a kill, a
    // lone generate, a kill at bit 0 under a generate at bit 30, a kill at bit 30, or none (a + b = p).
    localparam int CARRY_LAYERS = 2;
    localparam int CARRY_PAIRS = 128;

    function automatic void carry_sequence(input int coordinate, ref element_t terms [$]);
      logic [30:0] generates [$];
      logic [30:0] kills [$];
      coordinate_t sum;
      coordinate_t term;
      coordinate_t target;
      coordinate_t addend;
      element_t value;
      int found;

      // generate next to a kill, lone generate, the ends of the word, every bit propagating
      for (int i = 0; i < 30; i++) begin
        generates.push_back(31'(1) << i);
        kills.push_back(31'(1) << (i + 1));
        generates.push_back(31'(1) << (i + 1));
        kills.push_back(31'(1) << i);
      end
      for (int i = 0; i < 31; i++) begin
        generates.push_back(31'(1) << i);
        kills.push_back('0);
      end
      generates.push_back(31'(1) << 30);
      kills.push_back(31'(1));
      generates.push_back('0);
      kills.push_back(31'(1) << 30);
      repeat (2) begin
        generates.push_back('0);
        kills.push_back('0);
      end

      // each pattern fits a sum with ones where it generates and zeros where it kills; when none left
      // fits, a term first moves the sum to one that fits the next
      foreach (terms[n]) begin
        if (n % CARRY_PAIRS == 0)
          sum = '0;
        found = -1;
        foreach (generates[i]) begin
          addend = (~sum & ~generates[i] & ~kills[i]) | generates[i];
          if ((sum & generates[i]) == generates[i] && (sum & kills[i]) == 0 && addend != MODULUS) begin
            found = i;
            term = addend;
            break;
          end
        end
        if (found >= 0) begin
          generates.delete(found);
          kills.delete(found);
        end else if (generates.size() > 0) begin
          target = (coordinate_t'(random_below(MODULUS)) | generates[0]) & ~kills[0];
          term = m31_sub(target, sum);
        end else begin
          term = coordinate_t'(random_below(MODULUS));
        end
        value = terms[n];
        value[coordinate] = term;
        terms[n] = value;
        sum = m31_add(sum, term);
      end
      check(generates.size() == 0, $sformatf("%0d carry patterns do not fit the carry layers", generates.size()));
    endfunction

    task automatic carry_layers(input string what);
      element_t terms [$];
      beat_t beats [$];
      word_t eq_words [$];
      word_t prove_words [$];
      scu_reference model;
      string name;

      for (int n = 0; n < CARRY_LAYERS * CARRY_PAIRS; n++)
        terms.push_back(ZERO);
      for (int coordinate = 0; coordinate < 4; coordinate++)
        carry_sequence(coordinate, terms);

      // child 4x + 2e is entry 2x + e of the left banks, so pair x holds term x in pL twice
      for (int layer = 0; layer < CARRY_LAYERS; layer++) begin
        name = $sformatf("%s, layer %0d", what, layer + 1);
        beats.delete();
        for (int child = 0; child < 4 * CARRY_PAIRS; child++) begin
          if (child % 2 == 0)
            beats.push_back(pack_beat(terms[layer * CARRY_PAIRS + child / 4], ZERO));
          else
            beats.push_back(pack_beat(random_element(), ONE));
        end
        eq_words.delete();
        prove_words.delete();
        eq_words.push_back(pack_word(124'd256));
        for (int j = 0; j <= 8; j++) begin
          if (j > 0)
            eq_words.push_back(pack_word(124'(31'h4000_0000)));
          prove_words.push_back(random_word());
        end

        model = new;
        model.load(8, beats);
        model.eq(8, eq_words);
        foreach (model.eq_table[x])
          check(model.eq_table[x] == ONE, $sformatf("%s: reference eq[%0d] is not 1", name, x));
        model.prove(8, prove_words);

        send_packet(beats);
        run_command(LOAD, 8, {name, " LOAD"}, 20000);
        node_sequence(eq_words);
        run_command(EQ, 8, {name, " EQ"}, 20000);
        node_prove(prove_words);
        run_command(PROVE, 8, {name, " PROVE"}, 100000);
        expect_messages(model.messages, {name, " PROVE"});
        check_fold_latency(8, name);
        model.drain(0);
        run_command(DRAIN, 0, {name, " DRAIN"}, 20000);
        expect_stream(model.beats, {name, " DRAIN"});
      end
    endtask

    task automatic load_and_drain(input int k, input beat_t beats [$], input string what);
      send_packet(beats);
      run_command(LOAD, k, {what, " LOAD"}, 20000);
      run_command(DRAIN, k, {what, " DRAIN"}, 20000);
      expect_stream(beats, {what, " DRAIN"});
    endtask

    function automatic void two_random_beats(ref beat_t beats [$]);
      beats.delete();
      beats.push_back(random_beat());
      beats.push_back(random_beat());
    endfunction

    //--------------------------------------------------------------------------------------------------
    // workload: the sustained layer of the throughput goals, then two more layers
    task automatic test_workload();
      logic [31:0] id;
      logic [31:0] value;
      scu_reference model;
      word_t eq_words [$];
      word_t prove_words [$];
      int build_cycles;
      int layer_cycles;
      int layer_fold_latency;
      int eq_irq_cycles;
      real layer_start_ns;
      real layer_end_ns;
      bit active;

      start_up();
      set_stalls(100);
      read_register(ADDRESS_ID, id);
      mark_lane_clock();
      wait_clk(200);
      expect_lane_clock(0, "idle after the reset");

      mark_lane_clock();
      send_packet(layer8.load);
      run_command(LOAD, 8, "layer8 LOAD", 20000);
      expect_lane_clock(0, "layer8 LOAD");
      expect_size(8, "LOAD k=8");
      check(source_data.size() == 0, "LOAD k=8 left beats in the router");
      read_register(ADDRESS_STATUS, value);
      active = value[STATUS_ACTIVE_SET];

      // BUILD makes the other set active
      mark_lane_clock();
      run_command(BUILD, 8, "layer8 BUILD", 20000);
      build_cycles = irq_cycle - command_cycle;
      expect_lane_clock(1, "layer8 BUILD");
      expect_stream(layer8.build, "layer8 BUILD");
      expect_size(7, "BUILD k=8");
      expect_active(!active, "BUILD k=8");

      mark_lane_clock();
      send_packet(layer8.load);
      run_command(LOAD, 8, "layer8 second LOAD", 20000);
      expect_lane_clock(0, "layer8 second LOAD");
      node_sequence(layer8.eq);
      run_command(EQ, 8, "layer8 EQ", 20000);
      eq_irq_cycles = irq_cycle - command_cycle;
      check_eq_cycles(8, "layer8 EQ");
      check(node_data.size() == 0, "EQ k=8 left challenge beats in the node");
      challenge_waits.delete();

      // each of the eight rounds folds into the other set
      node_prove(layer8.challenges);
      mark_lane_clock();
      run_command(PROVE, 8, "layer8 PROVE", 100000);
      expect_lane_clock(1, "layer8 PROVE");
      layer_start_ns = command_time;
      layer_end_ns = irq_time;
      layer_cycles = irq_cycle - command_cycle;
      expect_messages(layer8.messages, "layer8 PROVE");
      expect_size(0, "PROVE k=8");
      expect_active(!active, "PROVE k=8");
      read_register(ADDRESS_CYCLES, value);
      check(value <= layer_cycles && value + 100 >= layer_cycles,
            $sformatf("CYCLES %0d of PROVE against %0d cycles from the COMMAND write to the interrupt", value, layer_cycles));
      check_fold_latency(8, "layer8 PROVE");
      layer_fold_latency = fold_latency;

      mark_lane_clock();
      run_command(DRAIN, 0, "layer8 DRAIN", 20000);
      expect_stream(layer8.drain, "layer8 DRAIN k=0");
      expect_lane_clock(0, "layer8 DRAIN");
      mark_lane_clock();
      wait_clk(200);
      expect_lane_clock(0, "idle after DRAIN");

      // two more layers of the tree: LOAD, BUILD, BUILD, then the sumcheck at k = 6
      model = new;
      model.load(8, layer8.load);
      send_packet(layer8.load);
      run_command(LOAD, 8, "tree LOAD", 20000);
      model.build(8);
      run_command(BUILD, 8, "tree BUILD k=8", 20000);
      expect_stream(model.beats, "tree BUILD k=8");
      model.build(7);
      run_command(BUILD, 7, "tree BUILD k=7", 20000);
      expect_stream(model.beats, "tree BUILD k=7");
      for (int i = 0; i <= 6; i++) begin
        eq_words.push_back(random_word());
        prove_words.push_back(random_word());
      end
      model.eq(6, eq_words);
      node_sequence(eq_words);
      run_command(EQ, 6, "tree EQ k=6", 20000);
      check_eq_cycles(6, "tree EQ");
      model.prove(6, prove_words);
      node_prove(prove_words);
      run_command(PROVE, 6, "tree PROVE k=6", 100000);
      expect_messages(model.messages, "tree PROVE k=6");
      check_fold_latency(6, "tree PROVE k=6");
      model.drain(0);
      run_command(DRAIN, 0, "tree DRAIN", 20000);
      expect_stream(model.beats, "tree DRAIN k=0");

      expect_register(ADDRESS_COMMAND_COUNT, commands_done, "COMMAND_COUNT");
      $display("FIGURE lanes %0d", id[7:4]);
      $display("FIGURE layer_cycles %0d", layer_cycles);
      $display("FIGURE build_cycles %0d", build_cycles);
      $display("FIGURE eq_cycles %0d", eq_irq_cycles);
      $display("FIGURE fold_latency %0d", layer_fold_latency);
      $display("FIGURE layer_start_ns %0.1f", layer_start_ns);
      $display("FIGURE layer_end_ns %0.1f", layer_end_ns);
    endtask

    //--------------------------------------------------------------------------------------------------
    // commands: every command at k = 0, 1 and 8, every illegal size and the unknown codes
    task automatic refuse_command(input int code, input int k, input logic [31:0] bits, input beat_t state [$]);
      string what;
      logic [31:0] value;
      int sent;
      int taken;
      what = $sformatf("code %0d size %0d", code, k);

      // offer input the refused command must not take; the input buffer may hold up to three beats
      sent = source_sent;
      if (code == LOAD)
        send_packet(state);
      if (code == EQ || code == PROVE)
        node_push(random_word(), 1, messages_complete);
      taken = node_sent;

      write_command(code, k);
      expect_error(bits, what);
      read_register(ADDRESS_IRQ_STATUS, value);
      check_value(value, 32'h2, {what, ": IRQ_STATUS"});
      read_register(ADDRESS_STATUS, value);
      check(!value[STATUS_BUSY] && value[7:4] == 0, $sformatf("%s: STATUS 0x%0h after the refusal", what, value));
      wait_clk(20);
      check(source_sent <= sent + 3 && node_sent == taken, {what, ": input taken by a refused command"});
      expect_quiet(what);
      clear_errors(what);

      // a clean command passes, and the state is unchanged
      if (code == LOAD)
        run_command(LOAD, 0, {what, " then LOAD"}, 20000);
      if (code == EQ)
        run_command(EQ, 0, {what, " then EQ"}, 20000);
      if (code == PROVE)
        run_command(PROVE, 0, {what, " then PROVE"}, 20000);
      run_command(DRAIN, 0, {what, " then DRAIN"}, 20000);
      expect_stream(state, {what, " then DRAIN"});
    endtask

    task automatic test_commands();
      beat_t pair [$];
      logic [31:0] value;
      logic [31:0] command;

      start_up();
      set_stalls(100);

      // k = 1
      load_and_drain(1, layer1.load, "k=1");
      run_command(BUILD, 1, "k=1 BUILD", 20000);
      expect_stream(layer1.build, "k=1 BUILD");
      expect_size(0, "BUILD k=1");
      run_command(DRAIN, 0, "root DRAIN", 20000);
      expect_stream(layer1.build, "DRAIN k=0 after BUILD k=1");
      sumcheck_layer(layer1, "k=1");

      // k = 0
      two_random_beats(pair);
      load_and_drain(0, pair, "k=0");
      node_sequence('{random_word()});
      run_command(EQ, 0, "k=0 EQ", 20000);
      check_eq_cycles(0, "k=0");
      node_prove('{random_word()});
      run_command(PROVE, 0, "k=0 PROVE", 20000);
      check(node_data.size() == 0, "EQ and PROVE at k=0 left challenge beats in the node");
      run_command(DRAIN, 0, "k=0 DRAIN after PROVE", 20000);
      expect_stream(pair, "DRAIN k=0 after PROVE k=0");
      expect_quiet("k=0 PROVE sends no message");

      // k = 8
      load_and_drain(8, layer8.load, "k=8");
      run_command(BUILD, 8, "k=8 BUILD", 20000);
      expect_stream(layer8.build, "k=8 BUILD");
      run_command(DRAIN, 7, "k=7 DRAIN", 20000);
      expect_stream(layer8.build, "DRAIN k=7 after BUILD k=8");
      sumcheck_layer(layer8, "k=8");
      carry_layers("carry patterns");

      // illegal sizes and unknown codes, from a known state
      two_random_beats(pair);
      load_and_drain(0, pair, "before refusals");
      for (int code = LOAD; code <= DRAIN; code++)
        for (int k = 9; k <= 15; k++)
          refuse_command(code, k, ERROR_SIZE, pair);
      refuse_command(BUILD, 0, ERROR_SIZE, pair);
      refuse_command(0, 0, ERROR_CODE, pair);
      refuse_command(6, 1, ERROR_CODE, pair);
      refuse_command(7, 8, ERROR_CODE, pair);

      // register map
      apb_access(1, ADDRESS_ID, 32'h0);
      check(apb_error, "write to ID without apb_slverr");
      read_register(ADDRESS_ID, value);
      check_value(value[31:8], 24'h534355, "ID after a write");
      apb_access(1, ADDRESS_STATUS, 32'hffff_ffff);
      check(apb_error, "write to STATUS without apb_slverr");
      apb_access(1, ADDRESS_COMMAND_COUNT, 32'h0);
      check(apb_error, "write to COMMAND_COUNT without apb_slverr");
      for (int i = 0; i < 3; i++) begin
        logic [11:0] address;
        address = i == 0 ? 12'h024 : i == 1 ? 12'h100 : 12'hffc;
        apb_access(0, address, 0);
        check(apb_error && apb_read_data == 0, $sformatf("read of unmapped 0x%03h: data 0x%0h slverr %b", address, apb_read_data, apb_error));
        apb_access(1, address, 32'hffff_ffff);
        check(apb_error, $sformatf("write to unmapped 0x%03h without apb_slverr", address));
      end

      // an address with bits 1:0 set is not mapped either; a write there must not reach the register
      read_register(ADDRESS_COMMAND, command);
      for (int index = 0; index <= 8; index++)
        for (int offset = 1; offset < 4; offset++) begin
          logic [11:0] address;
          address = 12'(4 * index + offset);
          apb_access(0, address, 0);
          check(apb_error && apb_read_data == 0,
                $sformatf("read of misaligned 0x%03h: data 0x%0h slverr %b", address, apb_read_data, apb_error));
          apb_access(1, address, index == 1 ? {20'h0, 4'h0, 5'h0, 3'(DRAIN)} : 32'h0);
          check(apb_error, $sformatf("write to misaligned 0x%03h without apb_slverr", address));
        end
      wait_clk(100);
      expect_quiet("misaligned COMMAND writes");
      expect_register(ADDRESS_COMMAND, command, "COMMAND after misaligned writes");
      expect_register(ADDRESS_IRQ_ENABLE, 32'h3, "IRQ_ENABLE after misaligned writes");
      expect_register(ADDRESS_IRQ_STATUS, 32'h0, "IRQ_STATUS after misaligned writes");
      write_register(ADDRESS_IRQ_ENABLE, 32'hffff_ffff);
      expect_register(ADDRESS_IRQ_ENABLE, 32'h3, "IRQ_ENABLE unused bits");
      write_register(ADDRESS_IRQ_STATUS, 32'h2);
      expect_register(ADDRESS_IRQ_STATUS, 32'h0, "IRQ_STATUS after writing the read-only error bit");
      expect_register(ADDRESS_ERROR, 32'h0, "ERROR after the register map checks");
      run_command(DRAIN, 0, "after the register map checks", 20000);
      expect_stream(pair, "DRAIN after the register map checks");
      expect_register(ADDRESS_COMMAND_COUNT, commands_done, "COMMAND_COUNT");
    endtask

    //--------------------------------------------------------------------------------------------------
    // backpressure: random stalls on all four links at once
    task automatic test_backpressure();
      layer_case cases [2];
      int base;

      start_up();
      stall_shuffle = 1;
      set_stalls(50);
      cases = '{layer2, layer8};
      foreach (cases[c]) begin
        layer_case vectors;
        string what;
        int k;
        vectors = cases[c];
        k = vectors.k;
        what = $sformatf("layer%0d", k);

        // two packets back to back: the core may buffer up to three beats of the second early
        base = source_sent;
        send_packet(vectors.load);
        send_packet(vectors.load);
        run_command(LOAD, k, {what, " LOAD"}, 50000);
        check(source_sent <= base + (2 << k) + 3, $sformatf("%s: %0d beats taken by LOAD of %0d", what, source_sent - base, 2 << k));
        run_command(DRAIN, k, {what, " DRAIN"}, 50000);
        expect_stream(vectors.load, {what, " DRAIN"});
        check(source_sent <= base + (2 << k) + 3, {what, ": input taken while no LOAD runs"});
        run_command(BUILD, k, {what, " BUILD"}, 50000);
        expect_stream(vectors.build, {what, " BUILD"});
        run_command(DRAIN, k - 1, {what, " DRAIN after BUILD"}, 50000);
        expect_stream(vectors.build, {what, " DRAIN after BUILD"});
        run_command(LOAD, k, {what, " second LOAD"}, 50000);
        check(source_sent == base + (4 << k), {what, ": beats left after the second LOAD"});

        // EQ words and lambda back to back
        node_sequence(vectors.eq);
        node_prove(vectors.challenges);
        run_command(EQ, k, {what, " EQ"}, 50000);
        challenge_waits.delete();
        run_command(PROVE, k, {what, " PROVE"}, 200000);
        expect_messages(vectors.messages, {what, " PROVE"});
        check_fold_latency(k, {what, " PROVE"});
        run_command(DRAIN, 0, {what, " DRAIN k=0"}, 50000);
        expect_stream(vectors.drain, {what, " DRAIN k=0"});
      end
      random_layer("random layer");
      stall_shuffle = 0;
    endtask

    //--------------------------------------------------------------------------------------------------
    // errors: each class with back-pressure held at the error, then a clean command
    task automatic clean_load_drain(input string what);
      wait_idle(40, what);
      load_and_drain(2, layer2.load, {what, ", clean"});
    endtask

    task automatic clean_sumcheck(input string what);
      wait_idle(40, what);
      sumcheck_layer(layer2, {what, ", clean"});
    endtask

    task automatic expect_status_bit(input int bit_index, input bit level, input string what);
      logic [31:0] status;
      read_register(ADDRESS_STATUS, status);
      check(status[bit_index] == level, $sformatf("%s: STATUS bit %0d is %b", what, bit_index, status[bit_index]));
    endtask

    task automatic test_errors();
      beat_t beats [$];
      bit lasts [$];
      word_t words [$];
      int base;
      int node_base;
      int sink_base;
      int message_base;
      beat_t presented;
      word_t presented_word;
      string what;

      start_up();
      set_stalls(70);
      node_abandons = 1;

      // stream parity, the router paused after the bad beat and the output stalled
      what = "stream parity";
      beats = layer2.load;
      beats[3][63] = !beats[3][63];
      base = source_sent;
      source_limit = base + 4;
      sink_limit = sink_count;
      send_packet(beats);
      write_command(LOAD, 2);
      expect_error(ERROR_STREAM, what);
      expect_status_bit(STATUS_STREAM_BOUNDARY, 0, what);
      write_command(DRAIN, 2);
      expect_error(ERROR_STREAM | ERROR_BUSY, {what, ", command while the error is set"});
      release_links();
      wait_until(SOURCE_SENT, base + 8, 2000, {what, ", discard to tlast"});
      expect_quiet(what);
      clear_errors(what);
      clean_load_drain(what);

      // stream value equal to p
      what = "stream value p";
      beats = layer2.load;
      beats[5][255:224] = 32'hffff_ffff;
      base = source_sent;
      send_packet(beats);
      write_command(LOAD, 2);
      expect_error(ERROR_STREAM, what);
      wait_until(SOURCE_SENT, base + 8, 2000, {what, ", discard to tlast"});
      clear_errors(what);
      clean_load_drain(what);

      // tlast early, the next packet offered at once
      what = "tlast early";
      beats = layer2.load[0:4];
      base = source_sent;
      send_packet(beats);
      send_packet(layer2.load);
      write_command(LOAD, 2);
      expect_error(ERROR_FRAMING, what);
      wait_clk(100);
      check(source_sent >= base + 5 && source_sent <= base + 8,
            $sformatf("%s: %0d beats taken, expected the 5 of the short packet and at most 3 more", what, source_sent - base));
      wait_idle(40, what);
      clear_errors(what);
      run_command(LOAD, 2, {what, ", next packet"}, 20000);
      run_command(DRAIN, 2, {what, ", next packet"}, 20000);
      expect_stream(layer2.load, {what, ", next packet"});

      // tlast missing, the packet ends two beats late
      what = "tlast missing";
      beats = layer1.load;
      beats.push_back(random_beat());
      beats.push_back(random_beat());
      lasts = '{0, 0, 0, 0, 0, 1};
      base = source_sent;
      send_beats(beats, lasts);
      write_command(LOAD, 1);
      expect_error(ERROR_FRAMING, what);
      wait_until(SOURCE_SENT, base + 6, 2000, {what, ", discard to tlast"});
      clear_errors(what);
      clean_load_drain(what);

      // challenge parity in EQ, the node paused after the bad beat
      what = "challenge parity";
      words = layer2.eq;
      words[1][95] = !words[1][95];
      node_base = node_sent;
      node_limit = node_base + 2;
      node_sequence(words);
      write_command(EQ, 2);
      expect_error(ERROR_CHALLENGE, what);
      expect_status_bit(STATUS_CHALLENGE_BOUNDARY, 0, what);
      release_links();
      wait_until(NODE_SENT, node_base + 3, 2000, {what, ", discard to tr_chal_last"});
      clear_errors(what);
      clean_sumcheck(what);

      // lambda equal to p with the message link stalled: the owed message goes out inverted
      what = "lambda value p";
      send_packet(layer2.load);
      run_command(LOAD, 2, {what, " LOAD"}, 20000);
      node_sequence(layer2.eq);
      run_command(EQ, 2, {what, " EQ"}, 20000);
      words = layer2.challenges;
      words[0][95:64] = 32'hffff_ffff;
      node_base = node_sent;
      message_base = message_count;
      message_limit = message_count;
      node_prove(words);
      write_command(PROVE, 2);
      expect_error(ERROR_CHALLENGE, what);
      release_links();
      expect_cut_message(layer2.messages, 0, what);
      wait_until(NODE_SENT, node_base + 2, 2000, {what, ", abandon beat"});
      wait_clk(50);
      check(message_count == message_base + 3, {what, ": more than one message"});
      clear_errors(what);
      clean_sumcheck(what);

      // tr_chal_last early in EQ
      what = "tr_chal_last early";
      node_base = node_sent;
      node_push(layer2.eq[0], 0, messages_complete);
      node_push(layer2.eq[1], 1, messages_complete);
      write_command(EQ, 2);
      expect_error(ERROR_FRAMING, what);
      wait_until(NODE_SENT, node_base + 2, 2000, {what, ", beats"});
      wait_idle(40, what);
      clear_errors(what);
      clean_sumcheck(what);

      // tr_chal_last missing on r1 of PROVE k=1; the node waits for a message after r1, gets an inverted
      // one and ends the sequence with its abandon beat
      what = "tr_chal_last missing";
      send_packet(layer1.load);
      run_command(LOAD, 1, {what, " LOAD"}, 20000);
      node_sequence(layer1.eq);
      run_command(EQ, 1, {what, " EQ"}, 20000);
      node_base = node_sent;
      message_base = message_count;
      node_push(layer1.challenges[0], 0, messages_complete);
      node_push(layer1.challenges[1], 0, messages_complete + 1);
      write_command(PROVE, 1);
      expect_error(ERROR_FRAMING, what);
      expect_owed_message(layer1.messages, what);
      wait_until(NODE_SENT, node_base + 3, 2000, {what, ", abandon beat"});
      wait_clk(50);
      check(message_count == message_base + 6, $sformatf("%s: %0d round message beats sent, expected 6", what, message_count - message_base));
      check(node_data.size() == 0, {what, ": challenge beats left in the node"});
      clear_errors(what);
      clean_sumcheck(what);

      // command during LOAD with the router paused; the error cleared before the packet has drained
      what = "command during LOAD";
      base = source_sent;
      source_limit = base + 3;
      send_packet(layer2.load);
      write_command(LOAD, 2);
      wait_until(SOURCE_SENT, base + 3, 2000, {what, ", first beats"});
      write_command(DRAIN, 0);
      expect_error(ERROR_BUSY, what);
      clear_errors({what, ", early clear"});
      expect_status_bit(STATUS_STREAM_BOUNDARY, 0, {what, ", early clear"});
      write_command(LOAD, 2);
      expect_error(ERROR_BUSY, {what, ", command before the input is at its boundary"});
      release_links();
      wait_until(SOURCE_SENT, base + 8, 2000, {what, ", discard to tlast"});
      expect_quiet(what);
      clear_errors(what);
      clean_load_drain(what);

      // command during DRAIN k=8 with beat 100 held; a command during the completion is refused
      what = "command during DRAIN";
      send_packet(layer8.load);
      run_command(LOAD, 8, {what, " LOAD"}, 20000);
      sink_base = sink_count;
      sink_limit = sink_base + 100;
      write_command(DRAIN, 8);
      wait_until(SINK_COUNT, sink_base + 100, 5000, {what, ", first beats"});
      do
        @(core_edge);
      while (!m_axis_tvalid_seen);
      presented = m_axis_tdata_seen;
      write_command(EQ, 0);
      expect_error(ERROR_BUSY, what);
      check(m_axis_tvalid_seen && m_axis_tdata_seen == presented, {what, ": presented beat not held"});
      clear_errors({what, ", cleared during the completion"});
      write_command(LOAD, 0);
      expect_error(ERROR_BUSY, {what, ", command during the completion"});
      release_links();
      expect_cut_stream(layer8.load, 101, what);
      clear_errors(what);
      clean_load_drain(what);

      // command during BUILD k=8 with beat 37 held
      what = "command during BUILD";
      send_packet(layer8.load);
      run_command(LOAD, 8, {what, " LOAD"}, 20000);
      sink_base = sink_count;
      sink_limit = sink_base + 37;
      write_command(BUILD, 8);
      wait_until(SINK_COUNT, sink_base + 37, 5000, {what, ", first beats"});
      do
        @(core_edge);
      while (!m_axis_tvalid_seen);
      write_command(DRAIN, 0);
      expect_error(ERROR_BUSY, what);
      release_links();
      expect_cut_stream(layer8.build, 38, what);
      clear_errors(what);
      clean_load_drain(what);

      // command while s(0) of round 1 is held; the node abandons after the inverted message
      what = "command during a round message";
      send_packet(layer2.load);
      run_command(LOAD, 2, {what, " LOAD"}, 20000);
      node_sequence(layer2.eq);
      run_command(EQ, 2, {what, " EQ"}, 20000);
      node_base = node_sent;
      message_base = message_count;
      message_limit = message_count;
      node_prove(layer2.challenges);
      write_command(PROVE, 2);
      while (!tr_msg_valid_seen)
        @(core_edge);
      presented_word = tr_msg_data_seen;
      write_command(DRAIN, 0);
      expect_error(ERROR_BUSY, what);
      check(tr_msg_valid_seen && tr_msg_data_seen == presented_word, {what, ": presented beat not held"});
      release_links();
      expect_cut_message(layer2.messages, 1, what);
      wait_until(NODE_SENT, node_base + 2, 2000, {what, ", abandon beat"});
      wait_clk(50);
      check(message_count == message_base + 3, {what, ": a second message"});
      clear_errors(what);
      clean_sumcheck(what);

      // parity error on r3 of EQ k=8, cleared before the node sends r4 .. r8: the next EQ must not take them
      what = "EQ k=8 bad r3";
      words = layer8.eq;
      words[3][31] = !words[3][31];
      node_base = node_sent;
      node_limit = node_base + 4;
      node_sequence(words);
      write_command(EQ, 8);
      expect_error(ERROR_CHALLENGE, what);
      clear_errors({what, ", early clear"});
      expect_status_bit(STATUS_CHALLENGE_BOUNDARY, 0, {what, ", early clear"});
      write_command(EQ, 2);
      expect_error(ERROR_BUSY, {what, ", next EQ before the sequence has ended"});
      release_links();
      wait_until(NODE_SENT, node_base + 9, 2000, {what, ", r4 to r8 discarded"});
      clear_errors(what);
      clean_sumcheck(what);

      // illegal size and unknown code with every output stalled
      what = "illegal size, outputs stalled";
      sink_limit = sink_count;
      message_limit = message_count;
      write_command(BUILD, 0);
      expect_error(ERROR_SIZE, what);
      clear_errors(what);
      write_command(6, 2);
      expect_error(ERROR_CODE, "unknown code, outputs stalled");
      clear_errors("unknown code");
      release_links();
      wait_clk(20);
      expect_quiet(what);
      clean_load_drain(what);
    endtask


    //--------------------------------------------------------------------------------------------------
    // parity: SRAM parity errors, injected through the SRAM model
    string bank_names [4] = '{"pl", "pr", "ql", "qr"};

    // Exactly one macro must take the flip, so that a request that names no macro fails.
    task automatic flip_parity(input string bank, input int address, input int coordinate, input string what);
      int unsigned taken;
      taken = scu_hooks_pkg::sram_taken;
      scu_hooks_pkg::sram_name = {"u_bank_", bank, "."};
      scu_hooks_pkg::sram_address = 8'(address);
      scu_hooks_pkg::sram_flip = 128'(1) << (32 * coordinate + 31);
      scu_hooks_pkg::sram_requests++;
      wait_clk(2);
      check(scu_hooks_pkg::sram_taken == taken + 1,
            $sformatf("%s: %0d SRAM models took the parity flip of u_bank_%s[%0d], expected one", what,
                      scu_hooks_pkg::sram_taken - taken, bank, address));
    endtask

    // A packet cut by an SRAM error: expected beats, then beats with every parity bit inverted up to the
    // full length. The first inverted beat is the one that read the bad word or an earlier one.
    task automatic expect_parity_stream(input beat_t expected [$], input int bad_beat, input string what);
      int first_bad;
      wait_until(SINK_COUNT, sink_count - sink_data.size() + expected.size(), 20000, {what, ", output beats"});
      if (sink_data.size() != expected.size())
        fail($sformatf("%s: %0d output beats, expected %0d", what, sink_data.size(), expected.size()));
      first_bad = sink_data.size();
      foreach (sink_data[i]) begin
        if (i < expected.size() && sink_data[i] !== expected[i]) begin
          first_bad = i;
          break;
        end
      end
      check(first_bad <= bad_beat,
            $sformatf("%s: beats up to %0d good, the bad word is read for beat %0d", what, first_bad - 1, bad_beat));
      foreach (sink_data[i]) begin
        if (i >= first_bad && !beat_poisoned(sink_data[i])) begin
          fail($sformatf("%s: beat %0d after the error has good parity: %h", what, i, sink_data[i]));
          break;
        end
        if (sink_last[i] != (i == expected.size() - 1)) begin
          fail($sformatf("%s: tlast %b on beat %0d of %0d", what, sink_last[i], i, expected.size()));
          break;
        end
      end
      sink_data.delete();
      sink_last.delete();
    endtask

    // BUILD or DRAIN over a bad word of the active set, then the same command clean after the repair
    task automatic parity_stream(input int code, input int k, input string bank, input int address,
                                 input beat_t expected [$], input int bad_beat, input string what);
      int coordinate;
      coordinate = random_below(4);
      flip_parity(bank, address, coordinate, what);
      write_command(code, k);
      expect_error(ERROR_PARITY, what);
      write_command(code, k);
      expect_error(ERROR_PARITY | ERROR_BUSY, {what, ", command while the error is set"});
      expect_parity_stream(expected, bad_beat, what);
      expect_size(k, what);
      flip_parity(bank, address, coordinate, {what, ", repair"});
      clear_errors(what);
      wait_idle(40, what);
      run_command(code, k, {what, ", clean"}, 50000);
      expect_stream(expected, {what, ", clean"});
    endtask

    // PROVE over a bad word: the owed round message goes out inverted and the node abandons
    task automatic parity_prove(input int k, input string bank, input int address, input int coordinate,
                                input word_t challenges [$], input string what);
      int node_base;
      int message_base;
      word_t no_good_beats [$];
      node_base = node_sent;
      message_base = message_count;
      flip_parity(bank, address, coordinate, what);
      node_prove(challenges);
      write_command(PROVE, k);
      expect_error(ERROR_PARITY, what);
      write_command(DRAIN, 0);
      expect_error(ERROR_PARITY | ERROR_BUSY, {what, ", command while the error is set"});
      expect_cut_message(no_good_beats, 0, what);
      wait_until(NODE_SENT, node_base + 2, 2000, {what, ", lambda and the abandon beat"});
      wait_clk(50);
      check(message_count == message_base + 3, {what, ": more than one message"});
      check(node_data.size() == 0, {what, ": challenge beats left in the node"});
      expect_size(k, what);
    endtask

    task automatic test_parity();
      scu_reference model;
      beat_t children [$];
      beat_t parents [$];
      beat_t grandparents [$];
      word_t eq_words [$];
      word_t prove_words [$];
      int node_base;
      int address;
      int coordinate;
      string bank;
      string what;

      start_up();
      node_abandons = 1;
      set_stalls(70);
      stall_shuffle = 1;

      // set A is active after the reset; the four banks of a set take turns over the cases
      children.delete();
      for (int i = 0; i < 16; i++)
        children.push_back(random_beat());
      send_packet(children);
      run_command(LOAD, 3, "LOAD k=3", 20000);
      expect_active(0, "LOAD k=3");
      model = new;
      model.load(3, children);
      model.build(3);
      parents = model.beats;
      model = new;
      model.load(2, parents);
      model.build(2);
      grandparents = model.beats;

      // child 2x + e reads entry x of the left (e = 0) or right banks
      address = random_below(8);
      bank = bank_names[seed % 4];
      parity_stream(DRAIN, 3, {"a_", bank}, address, children, 2 * address + (bank[1] == "r"), "DRAIN set A");

      // parent j reads entry j of every bank; the clean BUILD makes set B active
      address = random_below(8);
      bank = bank_names[(seed + 1) % 4];
      parity_stream(BUILD, 3, {"a_", bank}, address, parents, address, "BUILD set A");
      expect_active(1, "BUILD k=3");

      address = random_below(4);
      bank = bank_names[(seed + 2) % 4];
      parity_stream(DRAIN, 2, {"b_", bank}, address, parents, 2 * address + (bank[1] == "r"), "DRAIN set B");

      address = random_below(4);
      bank = bank_names[(seed + 3) % 4];
      parity_stream(BUILD, 2, {"b_", bank}, address, grandparents, address, "BUILD set B");
      expect_active(0, "BUILD k=2");

      // PROVE reads every entry of the active set in round 1, and eq in its third pass
      what = "PROVE set A";
      send_packet(layer2.load);
      run_command(LOAD, 2, {what, " LOAD"}, 20000);
      node_sequence(layer2.eq);
      run_command(EQ, 2, {what, " EQ"}, 20000);
      address = random_below(4);
      coordinate = random_below(4);
      bank = bank_names[seed % 4];
      parity_prove(2, {"a_", bank}, address, coordinate, layer2.challenges, what);
      flip_parity({"a_", bank}, address, coordinate, {what, ", repair"});
      clear_errors(what);
      clean_sumcheck(what);

      what = "PROVE set B";
      children.delete();
      for (int i = 0; i < 16; i++)
        children.push_back(random_beat());
      eq_words.delete();
      prove_words.delete();
      for (int i = 0; i <= 2; i++) begin
        eq_words.push_back(random_word());
        prove_words.push_back(random_word());
      end
      model = new;
      model.load(3, children);
      model.build(3);
      model.eq(2, eq_words);
      model.prove(2, prove_words);
      send_packet(children);
      run_command(LOAD, 3, {what, " LOAD"}, 20000);
      run_command(BUILD, 3, {what, " BUILD"}, 20000);
      sink_data.delete();
      sink_last.delete();
      expect_active(1, what);
      node_sequence(eq_words);
      run_command(EQ, 2, {what, " EQ"}, 20000);
      address = random_below(4);
      coordinate = random_below(4);
      bank = bank_names[(seed + 1) % 4];
      parity_prove(2, {"b_", bank}, address, coordinate, prove_words, what);
      flip_parity({"b_", bank}, address, coordinate, {what, ", repair"});
      clear_errors(what);
      wait_idle(40, what);
      expect_active(1, what);
      node_sequence(eq_words);
      run_command(EQ, 2, {what, " EQ, clean"}, 20000);
      node_prove(prove_words);
      run_command(PROVE, 2, {what, ", clean"}, 50000);
      expect_messages(model.messages, {what, ", clean"});
      model.drain(0);
      run_command(DRAIN, 0, {what, " DRAIN, clean"}, 20000);
      expect_stream(model.beats, {what, " DRAIN, clean"});

      what = "PROVE eq";
      send_packet(layer2.load);
      run_command(LOAD, 2, {what, " LOAD"}, 20000);
      node_sequence(layer2.eq);
      run_command(EQ, 2, {what, " EQ"}, 20000);
      parity_prove(2, "eq", random_below(4), random_below(4), layer2.challenges, what);
      clear_errors(what);
      clean_sumcheck(what);

      // EQ k=8 waits for r3 with eq[0] to eq[3] written; the third expansion reads them
      what = "EQ k=8";
      node_base = node_sent;
      node_limit = node_base + 3;
      node_sequence(layer8.eq);
      write_command(EQ, 8);
      wait_until(NODE_SENT, node_base + 3, 2000, {what, ", w, r1 and r2"});
      wait_clk(100);
      flip_parity("eq", random_below(4), random_below(4), what);
      release_links();
      expect_error(ERROR_PARITY, what);
      write_command(EQ, 2);
      expect_error(ERROR_PARITY | ERROR_BUSY, {what, ", command while the error is set"});
      wait_until(NODE_SENT, node_base + 9, 2000, {what, ", r4 to r8 discarded"});
      expect_quiet(what);
      clear_errors(what);
      clean_sumcheck(what);
      stall_shuffle = 0;
    endtask

    //--------------------------------------------------------------------------------------------------
    // resets
    realtime core_fall_time;
    realtime apb_fall_time;

    // time t lies at least 30 ps from every clk and pclk edge
    function automatic bit clear_of_edges(real t);
      real clk_phase;
      real apb_phase;
      clk_phase = t - last_clk_edge;
      while (clk_phase >= clk_period_ns / 2.0)
        clk_phase -= clk_period_ns / 2.0;
      apb_phase = t - last_pclk_edge;
      while (apb_phase >= pclk_period_ns / 2.0)
        apb_phase -= pclk_period_ns / 2.0;
      return clk_phase > 0.03 && clk_phase < clk_period_ns / 2.0 - 0.03
             && apb_phase > 0.03 && apb_phase < pclk_period_ns / 2.0 - 0.03;
    endfunction

    // wait at least delay ns, ending at a moment clear of every clock edge
    task automatic wait_clear(input real delay);
      real target;
      target = $realtime + delay;
      while (!clear_of_edges(target))
        target += 0.011;
      #(target - $realtime);
    endtask

    // reset pulse from a random point in a clk cycle; length_ns 0 gives the minimum
    task automatic reset_pulse(input bit core, input bit apb, input real length_ns);
      real length;
      length = length_ns > 0 ? length_ns : RESET_LENGTH_NS;
      wait_clear(random_below(1000) * clk_period_ns / 1000.0);
      if (core) begin
        set_resets(0, drive_presetn);
        core_fall_time = $realtime;
      end
      if (apb) begin
        // both together, at the same moment or a fraction of a cycle apart
        if (core && chance(50))
          wait_clear(random_below(900) * clk_period_ns / 1000.0);
        set_resets(drive_rst_n, 0);
        apb_fall_time = $realtime;
      end
      wait_clear(length);
      set_resets(1, drive_presetn);
      if (core && apb && chance(50))
        wait_clear(random_below(900) * clk_period_ns / 1000.0);
      set_resets(1, 1);
    endtask

    task automatic wait_reset_end();
      while (core_in_reset || apb_in_reset || core_in_reset_apb || !drive_rst_n || !drive_presetn)
        @(apb_edge);
      @(apb_edge);
    endtask

    // state after a reset: a core reset clears the core, an APB reset the registers
    task automatic check_after_reset(input bit core, input bit apb, input string what);
      logic [31:0] value;
      wait_clk(40);
      if (apb) begin
        expect_register(ADDRESS_IRQ_ENABLE, 32'h0, {what, ": IRQ_ENABLE after the APB reset"});
        expect_register(ADDRESS_COMMAND, 32'h0, {what, ": COMMAND after the APB reset"});
      end else begin
        expect_register(ADDRESS_IRQ_ENABLE, 32'h3, {what, ": IRQ_ENABLE kept through the core reset"});
      end
      if (core) begin
        wait_idle(40, {what, ", after the core reset"});
        expect_register(ADDRESS_ERROR, 32'h0, {what, ": ERROR after the core reset"});
        expect_register(ADDRESS_COMMAND_COUNT, 32'h0, {what, ": COMMAND_COUNT after the core reset"});
        expect_register(ADDRESS_CYCLES, 32'h0, {what, ": CYCLES after the core reset"});
        expect_register(ADDRESS_FOLD_LATENCY, 32'h0, {what, ": FOLD_LATENCY after the core reset"});
        read_register(ADDRESS_STATUS, value);
        check_value(value & 32'h0ff3, 32'h0600, {what, ": STATUS after the core reset"});
      end
      write_register(ADDRESS_IRQ_ENABLE, 32'h3);
    endtask

    // After a reset the first snapshots may set IRQ_STATUS done, as COMMAND_COUNT appears to change, so let
    // them pass before the next command waits for its interrupt.
    bit noted_spurious_done;

    task automatic settle_interrupts(input bit command_completed, input string what);
      logic [31:0] value;
      wait_idle(4000, what);
      wait_clk(100);
      read_register(ADDRESS_IRQ_STATUS, value);
      if (value[0] && !command_completed && !noted_spurious_done) begin
        $display("note: %s: IRQ_STATUS done set after the reset with no command completed", what);
        noted_spurious_done = 1;
      end
      write_register(ADDRESS_IRQ_STATUS, 32'h1);
      wait_irq(0, 40, {what, ", interrupt after the reset"});
    endtask

    // A reset in the middle of a command under back-pressure. After a core reset the router and the node,
    // reset with the core, start afresh; an APB reset alone leaves the command running to its end.
    task automatic reset_in_traffic(input bit core, input bit apb, input int scenario);
      string what;
      int base;
      int target;
      scu_reference model;
      what = $sformatf("reset in traffic, case %0d", scenario);
      set_stalls(60);
      stall_shuffle = 1;
      model = new;
      case (scenario)
        0: begin
          what = {what, " (LOAD k=8)"};
          base = source_sent;
          send_packet(layer8.load);
          write_command(LOAD, 8);
          wait_until(SOURCE_SENT, base + 1 + random_below(500), 20000, what);
        end
        1: begin
          what = {what, " (DRAIN k=8)"};
          send_packet(layer8.load);
          run_command(LOAD, 8, {what, " LOAD"}, 50000);
          base = sink_count;
          target = base + random_below(500);
          sink_limit = target;
          write_command(DRAIN, 8);
          wait_until(SINK_COUNT, target, 20000, what);
          wait_clk(random_below(4));
        end
        2: begin
          what = {what, " (BUILD k=8)"};
          send_packet(layer8.load);
          run_command(LOAD, 8, {what, " LOAD"}, 50000);
          base = sink_count;
          write_command(BUILD, 8);
          wait_until(SINK_COUNT, base + random_below(250), 20000, what);
        end
        3: begin
          what = {what, " (PROVE k=2, message held)"};
          send_packet(layer2.load);
          run_command(LOAD, 2, {what, " LOAD"}, 50000);
          node_sequence(layer2.eq);
          run_command(EQ, 2, {what, " EQ"}, 50000);
          message_limit = message_count + random_below(4);
          node_prove(layer2.challenges);
          write_command(PROVE, 2);

          // the reset falls while a message is held and its round waits for the challenge
          wait_until(MESSAGE_COUNT, message_limit, 2000, what);
          wait_clk(1);
          while (!tr_msg_valid_seen)
            @(core_edge);
          wait_clk(random_below(200));
        end
        default: begin
          what = {what, " (EQ k=8)"};
          base = node_sent;
          node_limit = base + 1 + random_below(8);
          node_sequence(layer8.eq);
          write_command(EQ, 8);
          wait_clk(20 + random_below(100));
        end
      endcase

      reset_pulse(core, apb, chance(50) ? 0 : RESET_LENGTH_NS + random_below(4000) / 100.0);
      wait_reset_end();
      release_links();
      if (core) begin
        stall_shuffle = 0;
        set_stalls(100);
        check_after_reset(core, apb, what);
        settle_interrupts(0, what);
        expect_quiet({what, ", after the core reset"});
        load_and_drain(2, layer2.load, {what, ", clean after the reset"});

        // FOLD_LATENCY belongs to PROVE alone, so a challenge and set writes from other commands leave
        // it at its reset value even where the reset cut a round waiting for its challenge
        node_sequence(layer2.eq);
        run_command(EQ, 2, {what, " EQ after the reset"}, 20000);
        run_command(BUILD, 2, {what, " BUILD after the reset"}, 20000);
        expect_stream(layer2.build, {what, " BUILD after the reset"});
        expect_register(ADDRESS_FOLD_LATENCY, 32'h0, {what, ": FOLD_LATENCY after EQ and BUILD"});
      end else begin
        // the command goes on; its result is complete and correct
        check_after_reset(core, apb, what);
        settle_interrupts(1, {what, ", command after the APB reset"});
        stall_shuffle = 0;
        set_stalls(100);
        case (scenario)
          0: begin
            run_command(DRAIN, 8, {what, " DRAIN"}, 50000);
            expect_stream(layer8.load, {what, " DRAIN"});
          end
          1:
            expect_stream(layer8.load, what);
          2:
            expect_stream(layer8.build, what);
          3: begin
            expect_messages(layer2.messages, what);
            run_command(DRAIN, 0, {what, " DRAIN"}, 50000);
            expect_stream(layer2.drain, {what, " DRAIN"});
          end
          default: begin
            node_prove(layer8.challenges);
            send_packet(layer8.load);
            run_command(LOAD, 8, {what, " LOAD"}, 50000);
            run_command(PROVE, 8, {what, " PROVE"}, 100000);
            expect_messages(layer8.messages, {what, " PROVE"});
            run_command(DRAIN, 0, {what, " DRAIN"}, 50000);
            expect_stream(layer8.drain, {what, " DRAIN"});
          end
        endcase
      end
    endtask

    // An access in the first cycle after each reset ends; a COMMAND write during the core reset is held.
    task automatic first_cycle_after_reset(input bit core, input bit apb);
      string what;
      beat_t pair [$];
      logic [31:0] value;
      int base;
      what = "first cycle after the reset";
      two_random_beats(pair);
      base = source_sent;
      fork
        reset_pulse(core, apb, 0);
        begin
          if (core) begin
            // registers other than COMMAND and ERROR stay served during the core reset
            while (!core_in_reset_apb)
              @(apb_edge);
            if (!apb_in_reset) begin
              expect_register(ADDRESS_IRQ_ENABLE, 32'h3, {what, ": IRQ_ENABLE during the core reset"});
              if (!apb)
                apb_access(1, ADDRESS_COMMAND, {20'h0, 4'h0, 5'h0, 3'(LOAD)});
            end
          end
        end
      join
      // the router starts again as soon as its reset ends
      send_packet(pair);
      if (apb) begin
        apb_at_release = 1;
        apb_access(0, ADDRESS_ID, 0);
        check(apb_completed && !apb_error && apb_read_data[31:8] == 24'h534355,
              $sformatf("%s: ID read in the first APB cycle gives 0x%0h", what, apb_read_data));
        write_register(ADDRESS_IRQ_ENABLE, 32'h3);
        expect_register(ADDRESS_IRQ_ENABLE, 32'h3, {what, ": IRQ_ENABLE"});
        settle_interrupts(0, what);
        write_command(LOAD, 0);
      end else begin
        check(apb_completed && apb_done_time > core_apb_release_time,
              {what, ": COMMAND write during the core reset not held until the reset ended"});
      end
      if (core) begin
        while (core_in_reset)
          @(core_edge);
      end
      wait_irq(1, 2000, {what, ": LOAD written during the reset"});
      expect_register(ADDRESS_IRQ_STATUS, 32'h1, {what, ": IRQ_STATUS"});
      settle_interrupts(1, what);
      check(source_sent == base + 2, {what, ": LOAD did not take its beats"});
      run_command(DRAIN, 0, {what, " DRAIN"}, 20000);
      expect_stream(pair, {what, " DRAIN"});
      read_register(ADDRESS_COMMAND_COUNT, value);
      if (core)
        check_value(value, 2, {what, ": COMMAND_COUNT"});
    endtask

    // A reset swept across the cycles of a COMMAND write and its handshake between the clocks
    task automatic sweep_command_handshake(input bit core, input bit apb, input int points);
      string what;
      logic [31:0] value;
      int count_before;
      int count_after;
      bit completed;
      realtime done_time;
      bit must_run;
      int beats;
      real offset;
      beat_t pair [$];

      set_stalls(100);
      for (int point = 0; point < points; point++) begin
        what = $sformatf("reset sweep point %0d", point);
        read_register(ADDRESS_COMMAND_COUNT, value);
        count_before = value;
        sink_data.delete();
        sink_last.delete();
        offset = 2.0 + (point + random_below(1000) / 1000.0) * 70.0 / points;
        @(apb_edge);
        fork
          begin
            repeat (7)
              @(apb_edge);
            apb_access(1, ADDRESS_COMMAND, {20'h0, 4'h0, 5'h0, 3'(DRAIN)});
            completed = apb_completed;
            done_time = apb_done_time;
          end
          begin
            wait_clear(offset);
            reset_pulse(core, apb, chance(50) ? 0 : RESET_LENGTH_NS + random_below(1000) / 100.0);
          end
        join
        wait_reset_end();
        wait_clk(30);
        if (apb)
          write_register(ADDRESS_IRQ_ENABLE, 32'h3);
        settle_interrupts(1, what);

        // A write completed after the resets have ended must run. A core reset clears COMMAND_COUNT and
        // cuts anything earlier. Under an APB reset alone, a write completed before the reset may run or
        // be lost, and one cut by the reset must not run.
        must_run = completed && (!core || done_time > core_apb_release_time) && (!apb || done_time > apb_release_time);
        read_register(ADDRESS_COMMAND_COUNT, value);
        count_after = value;
        beats = sink_data.size();
        if (core)
          check(count_after == (must_run ? 1 : 0) && beats == (must_run ? 2 : 0),
                $sformatf("%s: COMMAND_COUNT %0d and %0d beats after the reset; the write %s at %0.3f ns, rst_n fell at %0.3f ns, the APB copy released at %0.3f ns",
                          what, count_after, beats, completed ? "completed" : "was cut", done_time, core_fall_time, core_apb_release_time));
        else
          check((count_after == count_before + (must_run ? 1 : 0) || (completed && count_after == count_before + 1))
                && beats == 2 * (count_after - count_before),
                $sformatf("%s: COMMAND_COUNT %0d -> %0d and %0d beats; the write %s at %0.3f ns, presetn low from %0.3f ns, released at %0.3f ns",
                          what, count_before, count_after, beats, completed ? "completed" : "was cut", done_time, apb_fall_time, apb_release_time));
        sink_data.delete();
        sink_last.delete();
        message_data.delete();
        message_last.delete();
        expect_register(ADDRESS_ERROR, 32'h0, {what, ": ERROR"});
        write_register(ADDRESS_IRQ_STATUS, 32'h1);

        two_random_beats(pair);
        load_and_drain(0, pair, {what, ", clean"});
      end
    endtask

    task automatic test_reset(input bit core, input bit apb);
      int order [5];
      start_up();
      node_abandons = 1;

      // random start state
      set_stalls(60);
      stall_shuffle = 1;
      random_layer("start");
      stall_shuffle = 0;

      order = '{0, 1, 2, 3, 4};
      for (int i = 4; i > 0; i--) begin
        int j;
        int swap;
        j = random_below(i + 1);
        swap = order[i];
        order[i] = order[j];
        order[j] = swap;
      end
      foreach (order[i])
        reset_in_traffic(core, apb, order[i]);
      set_stalls(100);
      first_cycle_after_reset(core, apb);
      sweep_command_handshake(core, apb, 40);
    endtask

    //--------------------------------------------------------------------------------------------------
    // completion: a command ends only when its last beat or message is taken, and a stopped PROVE owes
    // the node a message only after a beat without tr_chal_last
    string case_name;

    function automatic bit selected(string name);
      return case_name == "" || case_name == name;
    endfunction

    // DRAIN or BUILD with its last beat held by the router for 200 cycles, then either released or hit
    // by a COMMAND write
    task automatic hold_last_beat(input int code, input int k, input beat_t expected [$], input bit interrupt,
                                  input string what);
      logic [31:0] count;
      logic [31:0] value;
      beat_t presented;
      int sink_base;
      int cycles;
      bit irq_seen;

      read_register(ADDRESS_COMMAND_COUNT, count);
      sink_base = sink_count;
      sink_limit = sink_base + expected.size() - 1;
      write_command(code, k);
      wait_until(SINK_COUNT, sink_base + expected.size() - 1, 2000, {what, ", beats before the last"});
      cycles = 0;
      do begin
        @(core_edge);
        cycles++;
      end while (!m_axis_tvalid_seen && cycles < 200);
      check(m_axis_tvalid_seen, {what, ": last beat not presented"});
      presented = m_axis_tdata_seen;

      // held for 200 cycles: the command has not completed
      irq_seen = 0;
      repeat (200) begin
        @(core_edge);
        irq_seen |= apb_irq_level;
      end
      check(!irq_seen, {what, ": interrupt while the last beat is held"});
      check(m_axis_tvalid_seen && m_axis_tdata_seen == presented, {what, ": held beat withdrawn or changed"});
      expect_register(ADDRESS_COMMAND_COUNT, count, {what, ": COMMAND_COUNT with the last beat held"});
      expect_register(ADDRESS_IRQ_STATUS, 32'h0, {what, ": IRQ_STATUS with the last beat held"});
      read_register(ADDRESS_STATUS, value);
      check(value[STATUS_BUSY], {what, ": STATUS busy 0 with the last beat held"});

      if (interrupt) begin
        // the refusal stops the command, but the presented beat is its last and goes out unchanged
        write_command(LOAD, 0);
        expect_error(ERROR_BUSY, {what, ", COMMAND with the last beat held"});
        check(m_axis_tvalid_seen && m_axis_tdata_seen == presented, {what, ": held beat withdrawn or changed after the error"});
        clear_errors({what, ", cleared with the last beat held"});
        write_command(LOAD, 0);
        expect_error(ERROR_BUSY, {what, ", COMMAND after the clear with the last beat held"});
        release_links();
        expect_stream(expected, what);
        clear_errors(what);
        wait_idle(40, what);
        expect_quiet(what);
      end else begin
        release_links();
        wait_until(SINK_COUNT, sink_base + expected.size(), 100, {what, ", last beat after the release"});
        wait_irq(1, 2000, {what, ", done after the release"});
        expect_register(ADDRESS_IRQ_STATUS, 32'h1, {what, ": IRQ_STATUS after the release"});
        expect_register(ADDRESS_ERROR, 32'h0, {what, ": ERROR after the release"});
        expect_register(ADDRESS_COMMAND_COUNT, count + 1, {what, ": COMMAND_COUNT after the release"});
        read_register(ADDRESS_CYCLES, value);
        check(value > 200, $sformatf("%s: CYCLES %0d, but the last beat was held for 200", what, value));
        write_register(ADDRESS_IRQ_STATUS, 32'h1);
        wait_irq(0, 40, {what, ", done cleared"});
        commands_done++;
        expect_stream(expected, what);
      end
    endtask

    task automatic prove_setup(input layer_case vectors, input string what);
      send_packet(vectors.load);
      run_command(LOAD, vectors.k, {what, " LOAD"}, 20000);
      node_sequence(vectors.eq);
      run_command(EQ, vectors.k, {what, " EQ"}, 20000);
    endtask

    task automatic test_completion();
      beat_t beats [$];
      word_t words [$];
      word_t no_good_beats [$];
      int node_base;
      int message_base;
      string what;

      if (!$value$plusargs("case=%s", case_name))
        case_name = "";
      start_up();
      node_abandons = 1;

      // DRAIN k=0 after LOAD k=0, the second beat held
      for (int interrupt = 0; interrupt < 2; interrupt++) begin
        what = interrupt ? "DRAIN last beat, COMMAND" : "DRAIN last beat, released";
        if (!selected(interrupt ? "drain_command" : "drain_clean"))
          continue;
        two_random_beats(beats);
        send_packet(beats);
        run_command(LOAD, 0, {what, " LOAD"}, 20000);
        hold_last_beat(DRAIN, 0, beats, interrupt, what);
        wait_idle(40, what);
        two_random_beats(beats);
        load_and_drain(0, beats, {what, ", clean"});
      end

      // BUILD k=1 sends two parents, the second held
      for (int interrupt = 0; interrupt < 2; interrupt++) begin
        what = interrupt ? "BUILD last beat, COMMAND" : "BUILD last beat, released";
        if (!selected(interrupt ? "build_command" : "build_clean"))
          continue;
        send_packet(layer1.load);
        run_command(LOAD, 1, {what, " LOAD"}, 20000);
        hold_last_beat(BUILD, 1, layer1.build, interrupt, what);
        wait_idle(40, what);
        if (!interrupt) begin
          run_command(DRAIN, 0, {what, " DRAIN"}, 20000);
          expect_stream(layer1.build, {what, " DRAIN"});
        end
        clean_load_drain(what);
      end

      // lambda with tr_chal_last at k = 2: the node waits for no message, so none is sent
      what = "PROVE k=2, tr_chal_last on lambda";
      if (selected("lambda_last")) begin
        prove_setup(layer2, what);
        node_base = node_sent;
        message_base = message_count;
        node_push(layer2.challenges[0], 1, messages_complete);
        write_command(PROVE, 2);
        expect_error(ERROR_FRAMING, what);
        wait_clk(200);
        check(node_sent == node_base + 1, $sformatf("%s: %0d challenge beats taken, expected 1", what, node_sent - node_base));
        check(message_count == message_base, $sformatf("%s: %0d round message beats sent, expected none", what, message_count - message_base));
        expect_quiet(what);
        clear_errors(what);
        clean_sumcheck(what);
      end

      // r1 with tr_chal_last at k = 2: round 1's message only
      what = "PROVE k=2, tr_chal_last on r1";
      if (selected("r1_last")) begin
        prove_setup(layer2, what);
        node_base = node_sent;
        message_base = message_count;
        node_push(layer2.challenges[0], 0, messages_complete);
        node_push(layer2.challenges[1], 1, messages_complete + 1);
        write_command(PROVE, 2);
        expect_error(ERROR_FRAMING, what);
        wait_clk(200);
        check(node_sent == node_base + 2, $sformatf("%s: %0d challenge beats taken, expected 2", what, node_sent - node_base));
        words = layer2.messages[0:2];
        expect_messages(words, what);
        check(message_count == message_base + 3, $sformatf("%s: %0d round message beats sent, expected 3", what, message_count - message_base));
        clear_errors(what);
        clean_sumcheck(what);
      end

      // r2 without tr_chal_last at k = 2: both messages, then the owed one inverted
      what = "PROVE k=2, tr_chal_last missing on r2";
      if (selected("r2_no_last")) begin
        prove_setup(layer2, what);
        node_base = node_sent;
        message_base = message_count;
        foreach (layer2.challenges[i])
          node_push(layer2.challenges[i], 0, messages_complete + i);
        write_command(PROVE, 2);
        expect_error(ERROR_FRAMING, what);
        expect_owed_message(layer2.messages, what);
        wait_until(NODE_SENT, node_base + 4, 2000, {what, ", abandon beat"});
        wait_clk(50);
        check(message_count == message_base + 9, $sformatf("%s: %0d round message beats sent, expected 9", what, message_count - message_base));
        check(node_data.size() == 0, {what, ": challenge beats left in the node"});
        clear_errors(what);
        clean_sumcheck(what);
      end

      // lambda without tr_chal_last at k = 0: the owed message inverted
      what = "PROVE k=0, tr_chal_last missing on lambda";
      if (selected("lambda_no_last")) begin
        two_random_beats(beats);
        send_packet(beats);
        run_command(LOAD, 0, {what, " LOAD"}, 20000);
        words.delete();
        words.push_back(random_word());
        node_sequence(words);
        run_command(EQ, 0, {what, " EQ"}, 20000);
        node_base = node_sent;
        message_base = message_count;
        node_push(random_word(), 0, messages_complete);
        write_command(PROVE, 0);
        expect_error(ERROR_FRAMING, what);
        expect_owed_message(no_good_beats, what);
        wait_until(NODE_SENT, node_base + 2, 2000, {what, ", abandon beat"});
        wait_clk(50);
        check(message_count == message_base + 3, $sformatf("%s: %0d round message beats sent, expected 3", what, message_count - message_base));
        check(node_data.size() == 0, {what, ": challenge beats left in the node"});
        clear_errors(what);
        clean_sumcheck(what);
      end
    endtask

    //--------------------------------------------------------------------------------------------------
    // plusargs, clocks and the reference check, before the clocks start
    function automatic void configure();
      failures = 0;
      checks_on = 0;
      clk_cycle = 0;
      last_clk_edge = 0;
      last_pclk_edge = 0;
      core_apb_release_time = 0;
      apb_release_time = 0;
      core_fall_time = 0;
      apb_fall_time = 0;
      irq_watch = 0;
      irq_cycle = 0;
      irq_time = 0;
      command_time = 0;
      command_cycle = 0;
      commands_done = 0;
      fold_latency = 0;
      noted_spurious_done = 0;
      stall_shuffle = 0;
      node_abandons = 0;
      apb_wait_limit = 400;
      source_sent = 0;
      sink_count = 0;
      node_sent = 0;
      message_count = 0;
      messages_complete = 0;
      message_position = 0;
      message_bad = 0;
      challenge_wait = 0;
      sink_waiting = 0;
      message_waiting = 0;
      core_in_reset = 1;
      core_in_reset_apb = 1;
      apb_in_reset = 1;
      set_stalls(100);
      release_links();
      apb_requests = 0;
      apb_started = 0;
      apb_served = 0;
      apb_at_release = 0;
      drive_rst_n = 0;
      drive_presetn = 0;

      if (!$value$plusargs("test=%s", test_name))
        test_name = "workload";
      if (!$value$plusargs("seed=%d", seed))
        seed = 1;
      if (!$value$plusargs("period_ns=%f", clk_period_ns))
        clk_period_ns = 1.0;
      random_state = 64'h9e37_79b9_7f4a_7c15 ^ (longint'(seed) * 64'h0000_0100_0000_01b3);
      repeat (4)
        void'(random_below(2));

      // pclk at 5.0 ns, offset from clk by a fraction of a cycle that varies with the seed; the reset and
      // back-pressure runs also detune it slightly so that its phase drifts against clk
      pclk_period_ns = 5.0;
      if (test_name.substr(0, 4) == "reset" || test_name == "backpressure")
        pclk_period_ns = 5.0 + 0.002 * (1 + random_below(5));
      pclk_phase_ns = 0.5 * random_below(8) + 0.061 + 0.377 * random_below(1000) / 1000.0;

      layer1 = read_case("tests/cases/layer1", 1);
      layer2 = read_case("tests/cases/layer2", 2);
      layer8 = read_case("tests/cases/layer8", 8);
      check_reference();
    endfunction

    task automatic run();
      real watchdog_ns;

      case (test_name)
        "workload": watchdog_ns = 200_000;
        "commands": watchdog_ns = 300_000;
        "backpressure": watchdog_ns = 400_000;
        "errors": watchdog_ns = 600_000;
        "parity": watchdog_ns = 300_000;
        "completion": watchdog_ns = 200_000;
        default: watchdog_ns = 400_000;
      endcase

      fork
        shuffle_stalls();
        begin
          #(watchdog_ns);
          $display("BENCH FAIL: watchdog, %s still running at %s", test_name, now());
          $finish;
        end
      join_none

      $display("test %s, seed %0d, clk %0.3f ns, pclk %0.3f ns at phase %0.3f ns", test_name, seed, clk_period_ns,
               pclk_period_ns, pclk_phase_ns);
      case (test_name)
        "workload": test_workload();
        "commands": test_commands();
        "backpressure": test_backpressure();
        "errors": begin
          test_errors();
          test_parity();
          test_completion();
        end
        "parity": test_parity();
        "completion": test_completion();
        "reset_core": test_reset(1, 0);
        "reset_apb": test_reset(0, 1);
        "reset_both": test_reset(1, 1);
        default: fail({"unknown test ", test_name});
      endcase

      wait_clk(20);
      if (failures == 0)
        $display("BENCH PASS");
      else
        $display("BENCH FAIL: %0d mismatches", failures);
      $finish;
    endtask

  endclass

endpackage
