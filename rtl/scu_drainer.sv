// Output stream drainer. Beats from the engine wait in a buffer of DRAIN_CREDITS
// entries and move, with their parity packed, into the output register, whose
// load enable comes straight from m_axis_tready. A packet counter places tlast.
// After an abort the presented beat stays until taken, the buffer is dropped and
// the packet is completed with zero beats whose parity bits are all inverted.
module scu_drainer
  import scu_pkg::*;
(
  input  logic                    clk,
  input  logic                    reset,
  input  logic                    released,    // reset synchronizer's second stage, for the port gate
  input  logic                    test_enable,

  // engine
  input  logic                    packet_start,
  input  logic [9:0]              packet_beats,
  input  logic                    beat_valid,
  input  logic [ELEMENT_BITS-1:0] beat_numerator,
  input  logic [ELEMENT_BITS-1:0] beat_denominator,
  input  logic                    beat_poison,
  input  logic                    abort,
  output logic                    credit,
  output logic                    packet_open,

  // output stream
  output logic [BEAT_BITS-1:0]    m_axis_tdata,
  output logic                    m_axis_tvalid,
  output logic                    m_axis_tlast,
  input  logic                    m_axis_tready
);

  localparam int DEPTH = DRAIN_CREDITS;
  localparam int POINTER_BITS = $clog2(DEPTH);
  localparam int ENTRY_BITS = 2 * ELEMENT_BITS + 1;

  wire  [ENTRY_BITS-1:0]   entry [DEPTH];
  logic [DEPTH-1:0]        entry_clk;
  logic [POINTER_BITS-1:0] write_pointer;
  logic [POINTER_BITS-1:0] read_pointer;
  logic [POINTER_BITS:0]   count;
  logic                    receiving;
  logic                    aborting;
  logic [9:0]              remaining;
  logic                    store;
  logic                    load;
  logic                    has_next;
  logic                    advance;
  logic                    pop;
  logic [ENTRY_BITS-1:0]   head;
  logic [BEAT_BITS-1:0]    next_data;
  logic                    out_valid;

  // pointer and packet state after this cycle, for m_axis_tready low and high
  typedef struct packed {
    logic [POINTER_BITS-1:0] read_pointer;
    logic [POINTER_BITS:0]   count;
    logic [9:0]              remaining;
    logic                    out_valid;
    logic                    credit;
  } drain_state_t;

  logic [1:0]              ready_load;
  logic [1:0]              ready_advance;
  logic [1:0]              ready_pop;
  drain_state_t [1:0]      candidate;
  drain_state_t            next_state;

  // buffer write
  assign store = beat_valid & receiving;

  for (genvar i = 0; i < DEPTH; i++) begin : g_entry
    logic                  load_entry;
    logic [ENTRY_BITS-1:0] data;

    assign load_entry = store & (write_pointer == POINTER_BITS'(i));

    scu_clock_gate u_gate (
      .clk         (clk),
      .enable      (load_entry | reset),
      .test_enable (test_enable),
      .gated_clk   (entry_clk[i])
    );

    always_ff @(posedge entry_clk[i]) begin
      data <= {beat_poison, beat_denominator, beat_numerator};
    end

    assign entry[i] = data;
  end

  // output register load
  assign load = !out_valid | m_axis_tready;
  assign has_next = (remaining != '0) & (aborting | (count != '0));
  assign advance = load & has_next;
  assign pop = advance & !aborting;

  // Pointer and packet state are formed for both values of m_axis_tready, and the port only selects
  // between them. It arrives half a cycle late, and with the port inside the counters' arithmetic these
  // paths missed setup by 13 ps at global route. The selection is a module of its own, so that
  // synthesis keeps the port at its select.
  for (genvar ready = 0; ready < 2; ready++) begin : ready_cases
    drain_state_t state;

    always_comb begin
      ready_load[ready] = !out_valid | (ready == 1);
      ready_advance[ready] = ready_load[ready] & has_next;
      ready_pop[ready] = ready_advance[ready] & !aborting;

      state.credit = ready_pop[ready];
      state.read_pointer = read_pointer;
      state.count = count;
      if (abort) begin
        state.read_pointer = '0;
        state.count = '0;
      end else begin
        if (ready_pop[ready])
          state.read_pointer = read_pointer + 1'b1;
        state.count = count + store - ready_pop[ready];
      end

      state.remaining = remaining;
      if (packet_start)
        state.remaining = packet_beats;
      else if (ready_advance[ready])
        state.remaining = remaining - 1'b1;

      state.out_valid = ready_load[ready] ? has_next : out_valid;
    end

    assign candidate[ready] = state;
  end

  scu_ready_select #(
    .WIDTH ($bits(drain_state_t))
  ) u_ready_select (
    .ready        (m_axis_tready),
    .when_ready   (candidate[1]),
    .when_waiting (candidate[0]),
    .selected     (next_state)
  );

  // buffer pointers and packet state
  always_ff @(posedge clk) begin
    if (reset) begin
      write_pointer <= '0;
      read_pointer <= '0;
      count <= '0;
      receiving <= 1'b0;
      aborting <= 1'b0;
      remaining <= '0;
      credit <= 1'b0;
      out_valid <= 1'b0;
    end else begin
      credit <= next_state.credit;
      read_pointer <= next_state.read_pointer;
      count <= next_state.count;
      remaining <= next_state.remaining;
      out_valid <= next_state.out_valid;

      if (abort) begin
        write_pointer <= '0;
      end else if (store) begin
        write_pointer <= write_pointer + 1'b1;
      end

      if (packet_start) begin
        receiving <= !abort;
        aborting <= abort;
      end else if (abort) begin
        receiving <= 1'b0;
        aborting <= 1'b1;
      end
    end
  end

  // the packet stays open until its last beat has been taken, not just loaded
  assign packet_open = (remaining != '0) | out_valid;

  // parity packing, inverted for poisoned and abort beats
  assign head = entry[read_pointer];

  always_comb begin
    for (int j = 0; j < 8; j++) begin
      if (aborting) begin
        next_data[32*j +: 32] = 32'h8000_0000;
      end else begin
        next_data[32*j +: 31] = head[31*j +: 31];
        next_data[32*j + 31] = (^head[31*j +: 31]) ^ head[2*ELEMENT_BITS];
      end
    end
  end

  // output register
  always_ff @(posedge clk) begin
    if (load) begin
      m_axis_tdata <= next_data;
      m_axis_tlast <= remaining == 10'd1;
    end
  end

  assign m_axis_tvalid = out_valid & released;

  always @(posedge clk) begin
    if (!reset) begin
      assert (!(store && count == (POINTER_BITS+1)'(DEPTH) && !pop));
    end
  end

endmodule
