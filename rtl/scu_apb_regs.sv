// APB register file on pclk. The bus is registered at the port and an access is
// completed from those registers, with read data and the error response decoded
// from the registered address. apb_ready is a register that stays high unless a
// request to the core is pending, in which case every access waits until it is
// decoded and only a COMMAND or ERROR write keeps waiting.
module scu_apb_regs
  import scu_pkg::*;
(
  input  logic        pclk,
  input  logic        reset,
  input  logic        core_reset_apb,

  // APB
  input  logic [11:0] apb_addr,
  input  logic        apb_sel,
  input  logic        apb_enable,
  input  logic        apb_write,
  input  logic [31:0] apb_wdata,
  output logic [31:0] apb_rdata,
  output logic        apb_ready,
  output logic        apb_slverr,
  output logic        apb_irq,

  // requests to the core
  output logic        request_valid,
  output logic        request_clear,
  output logic [7:0]  request_data,
  input  logic        request_pending,

  // core status snapshot
  input  logic        status_busy,
  input  logic        status_active_set,
  input  logic [3:0]  status_size,
  input  logic [7:0]  status_error,
  input  logic        status_stream_boundary,
  input  logic        status_challenge_boundary,
  input  logic [15:0] status_command_count,
  input  logic [31:0] status_last_cycles,
  input  logic [4:0]  status_fold_latency,
  input  logic        status_done
);

  localparam logic [9:0] INDEX_ID = 10'h000;
  localparam logic [9:0] INDEX_COMMAND = 10'h001;
  localparam logic [9:0] INDEX_STATUS = 10'h002;
  localparam logic [9:0] INDEX_ERROR = 10'h003;
  localparam logic [9:0] INDEX_IRQ_ENABLE = 10'h004;
  localparam logic [9:0] INDEX_IRQ_STATUS = 10'h005;
  localparam logic [9:0] INDEX_CYCLES = 10'h006;
  localparam logic [9:0] INDEX_FOLD_LATENCY = 10'h007;
  localparam logic [9:0] INDEX_COMMAND_COUNT = 10'h008;
  localparam logic [3:0] REVISION = 4'd1;

  logic [11:0] address;
  logic        selected;
  logic        access_phase;
  logic        write;
  logic [31:0] write_data;
  logic        ready;
  logic        ready_presented;
  logic        access;
  logic        complete;
  logic        aligned;
  logic [9:0]  index;
  logic        readable;
  logic        writable;
  logic        request_address;
  logic        write_done;
  logic [2:0]  command_code;
  logic [3:0]  command_size;
  logic [1:0]  irq_enable;
  logic        done;
  logic        error_any;

  // port register
  always_ff @(posedge pclk) begin
    address <= apb_addr;
    selected <= apb_sel;
    access_phase <= apb_enable;
    write <= apb_write;
    write_data <= apb_wdata;
    ready_presented <= apb_ready;
  end

  // A cycle is an access phase when the previous one was a setup phase or an
  // access phase that was not completed.
  assign access = selected & !(access_phase & ready_presented);
  assign complete = access & apb_ready;
  assign write_done = complete & write & writable;

  // address decode
  assign aligned = address[1:0] == 2'b00;
  assign index = address[11:2];
  assign readable = aligned & (index <= INDEX_COMMAND_COUNT);
  assign writable = aligned & (index == INDEX_COMMAND || index == INDEX_ERROR
                               || index == INDEX_IRQ_ENABLE || index == INDEX_IRQ_STATUS);
  assign request_address = aligned & (index == INDEX_COMMAND || index == INDEX_ERROR);
  assign apb_slverr = selected & (write ? !writable : !readable);

  // requests
  assign request_valid = write_done & request_address;
  assign request_clear = index == INDEX_ERROR;
  assign request_data = request_clear ? write_data[7:0] : {1'b0, write_data[11:8], write_data[2:0]};

  // wait states
  always_ff @(posedge pclk) begin
    if (reset) begin
      ready <= 1'b1;
    end else if (access & !complete) begin
      ready <= !(write & request_address & request_pending);
    end else begin
      ready <= !request_pending;
    end
  end

  // The reset gate also holds COMMAND and ERROR writes in the core reset, whose
  // first cycle a registered ready would miss, so that no request is dropped.
  assign apb_ready = ready & !reset & !(core_reset_apb & write & request_address);

  // registers
  always_ff @(posedge pclk) begin
    if (reset) begin
      command_code <= '0;
      command_size <= '0;
      irq_enable <= '0;
      done <= 1'b0;
      apb_irq <= 1'b0;
    end else begin
      if (write_done && index == INDEX_COMMAND) begin
        command_code <= write_data[2:0];
        command_size <= write_data[11:8];
      end
      if (write_done && index == INDEX_IRQ_ENABLE) begin
        irq_enable <= write_data[1:0];
      end
      if (status_done) begin
        done <= 1'b1;
      end else if (write_done && index == INDEX_IRQ_STATUS && write_data[0]) begin
        done <= 1'b0;
      end
      apb_irq <= (irq_enable[0] & done) | (irq_enable[1] & error_any);
    end
  end

  assign error_any = |status_error;

  // read mux
  always_comb begin
    apb_rdata = '0;
    if (aligned) begin
      case (index)
        INDEX_ID: apb_rdata = {24'h534355, 4'(LANES), REVISION};
        INDEX_COMMAND: apb_rdata = {20'b0, command_size, 5'b0, command_code};
        INDEX_STATUS: apb_rdata = {20'b0, request_pending, status_challenge_boundary,
                                   status_stream_boundary, error_any, status_size,
                                   2'b0, status_active_set, status_busy | request_pending};
        INDEX_ERROR: apb_rdata = {24'b0, status_error};
        INDEX_IRQ_ENABLE: apb_rdata = {30'b0, irq_enable};
        INDEX_IRQ_STATUS: apb_rdata = {30'b0, error_any, done};
        INDEX_CYCLES: apb_rdata = status_last_cycles;
        INDEX_FOLD_LATENCY: apb_rdata = {27'b0, status_fold_latency};
        INDEX_COMMAND_COUNT: apb_rdata = {16'b0, status_command_count};
        default: apb_rdata = '0;
      endcase
    end
  end

endmodule
