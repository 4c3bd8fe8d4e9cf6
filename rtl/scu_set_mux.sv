// Channel multiplexer of one bank set
// Slot 0 serves the p banks and slot 1 the q banks. Read data returns on the bank
// whose read_valid is high, so the slot needs no delayed select.
module scu_set_mux
  import scu_pkg::*;
(
  // set side
  input  logic                    read0,
  input  logic                    read1,
  input  logic                    read_sel0,
  input  logic                    read_sel1,
  input  logic [ADDRESS_BITS-1:0] read_address,
  input  logic                    write0,
  input  logic                    write1,
  input  logic                    write_sel0,
  input  logic                    write_sel1,
  input  logic [ADDRESS_BITS-1:0] write_address,
  input  logic [ELEMENT_BITS-1:0] write_data0,
  input  logic [ELEMENT_BITS-1:0] write_data1,
  output logic [ELEMENT_BITS-1:0] slot_data0,
  output logic [ELEMENT_BITS-1:0] slot_data1,
  output logic                    slot_valid0,
  output logic                    slot_valid1,
  output logic                    parity_error,

  // bank side
  output logic                    pl_read,
  output logic                    pl_write,
  output logic [ADDRESS_BITS-1:0] pl_address,
  output logic [ELEMENT_BITS-1:0] pl_write_data,
  input  logic [ELEMENT_BITS-1:0] pl_read_data,
  input  logic                    pl_read_valid,
  input  logic                    pl_parity_error,
  output logic                    pr_read,
  output logic                    pr_write,
  output logic [ADDRESS_BITS-1:0] pr_address,
  output logic [ELEMENT_BITS-1:0] pr_write_data,
  input  logic [ELEMENT_BITS-1:0] pr_read_data,
  input  logic                    pr_read_valid,
  input  logic                    pr_parity_error,
  output logic                    ql_read,
  output logic                    ql_write,
  output logic [ADDRESS_BITS-1:0] ql_address,
  output logic [ELEMENT_BITS-1:0] ql_write_data,
  input  logic [ELEMENT_BITS-1:0] ql_read_data,
  input  logic                    ql_read_valid,
  input  logic                    ql_parity_error,
  output logic                    qr_read,
  output logic                    qr_write,
  output logic [ADDRESS_BITS-1:0] qr_address,
  output logic [ELEMENT_BITS-1:0] qr_write_data,
  input  logic [ELEMENT_BITS-1:0] qr_read_data,
  input  logic                    qr_read_valid,
  input  logic                    qr_parity_error
);

  // bank controls
  assign pl_read = read0 & !read_sel0;
  assign pr_read = read0 & read_sel0;
  assign ql_read = read1 & !read_sel1;
  assign qr_read = read1 & read_sel1;

  assign pl_write = write0 & !write_sel0;
  assign pr_write = write0 & write_sel0;
  assign ql_write = write1 & !write_sel1;
  assign qr_write = write1 & write_sel1;

  assign pl_address = pl_write ? write_address : read_address;
  assign pr_address = pr_write ? write_address : read_address;
  assign ql_address = ql_write ? write_address : read_address;
  assign qr_address = qr_write ? write_address : read_address;

  assign pl_write_data = write_data0;
  assign pr_write_data = write_data0;
  assign ql_write_data = write_data1;
  assign qr_write_data = write_data1;

  // read return
  assign slot_data0 = pr_read_valid ? pr_read_data : pl_read_data;
  assign slot_data1 = qr_read_valid ? qr_read_data : ql_read_data;
  assign slot_valid0 = pl_read_valid | pr_read_valid;
  assign slot_valid1 = ql_read_valid | qr_read_valid;
  assign parity_error = pl_parity_error | pr_parity_error | ql_parity_error | qr_parity_error;

endmodule
