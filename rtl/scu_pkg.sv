// Culcairn-SCU shared parameters and encodings
package scu_pkg;

  // product lanes, 1 to 3; one lane comes nearest the planned size (see runs/)
  localparam int LANES = 1;

  // field and word sizes
  localparam int COORD_BITS = 31;
  localparam int ELEMENT_BITS = 124;
  localparam int WORD_BITS = 128;
  localparam int BEAT_BITS = 256;
  localparam logic [30:0] MODULUS = 31'h7fff_ffff;
  localparam int COORDINATES = 4;

  // A product's tag bits that select fold data, copied once for each coordinate
  typedef struct packed {
    logic hold;
    logic accumulate;
    logic parent;
    logic combine;
    logic expand;
    logic eq_sum;
    logic term;
  } fold_select_t;

  // banks
  localparam int ADDRESS_BITS = 8;
  localparam int MAX_SIZE = 8;

  // command codes
  localparam logic [2:0] COMMAND_LOAD = 3'd1;
  localparam logic [2:0] COMMAND_BUILD = 3'd2;
  localparam logic [2:0] COMMAND_EQ = 3'd3;
  localparam logic [2:0] COMMAND_PROVE = 3'd4;
  localparam logic [2:0] COMMAND_DRAIN = 3'd5;

  // error register bits
  localparam int ERROR_SRAM_PARITY = 0;
  localparam int ERROR_STREAM_DATA = 1;
  localparam int ERROR_CHALLENGE_DATA = 2;
  localparam int ERROR_FRAMING = 3;
  localparam int ERROR_BUSY = 4;
  localparam int ERROR_SIZE = 5;
  localparam int ERROR_COMMAND = 6;

  // output buffer credits given to the sequencer
  localparam int DRAIN_CREDITS = 8;

endpackage
