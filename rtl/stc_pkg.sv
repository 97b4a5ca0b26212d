// Staircase decoder constants
package stc_pkg;

  // decoder size, set from the first synthesis
  localparam int LIST_SIZE = 8;

  // window timing
  localparam int PHASE_CYCLES   = 148;
  localparam int PAIRS          = 32;
  localparam int DECODE_LATENCY = 11;

  // slot load modes
  localparam logic [1:0] LOAD_EMPTY = 2'd0;
  localparam logic [1:0] LOAD_BUS   = 2'd1;
  localparam logic [1:0] LOAD_CONST = 2'd2;

endpackage
