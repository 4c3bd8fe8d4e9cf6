// One table bank: the SRAM, parity packing of the word written, and a read
// register beside the macro. The parity of the word read is checked on the way
// into the read register, so a read in cycle c gives read_data, read_valid and
// parity_error in cycle c + 2. Each cycle carries at most one access.
module scu_bank
  import scu_pkg::*;
(
  input  logic                    clk,
  input  logic                    reset,
  input  logic                    test_enable,
  input  logic                    read,
  input  logic                    write,
  input  logic [ADDRESS_BITS-1:0] address,
  input  logic [ELEMENT_BITS-1:0] write_data,
  output logic [ELEMENT_BITS-1:0] read_data,
  output logic                    read_valid,
  output logic                    parity_error
);

  logic [WORD_BITS-1:0] write_word;
  logic [WORD_BITS-1:0] read_word;
  logic [3:0]           coordinate_error;
  logic                 read_pending;
  logic                 read_clk;

  // parity packing
  always_comb begin
    for (int j = 0; j < 4; j++) begin
      write_word[32*j +: 31] = write_data[31*j +: 31];
      write_word[32*j + 31] = ^write_data[31*j +: 31];
    end
  end

  scu_sram u_sram (
    .clk          (clk),
    .chip_enable  (read | write),
    .write_enable (write),
    .address      (address),
    .write_data   (write_word),
    .read_data    (read_word)
  );

  // parity check
  always_comb begin
    for (int j = 0; j < 4; j++) begin
      coordinate_error[j] = ^read_word[32*j +: 32];
    end
  end

  // read timing
  always_ff @(posedge clk) begin
    if (reset) begin
      read_pending <= 1'b0;
      read_valid <= 1'b0;
      parity_error <= 1'b0;
    end else begin
      read_pending <= read;
      read_valid <= read_pending;
      parity_error <= read_pending & (|coordinate_error);
    end
  end

  // read register
  scu_clock_gate u_read_gate (
    .clk         (clk),
    .enable      (read_pending | reset),
    .test_enable (test_enable),
    .gated_clk   (read_clk)
  );

  always_ff @(posedge read_clk) begin
    for (int j = 0; j < 4; j++) begin
      read_data[31*j +: 31] <= read_word[32*j +: 31];
    end
  end

  always @(posedge clk) begin
    if (!reset) begin
      assert (!(read && write));
    end
  end

endmodule
