// -----------------------------------------------------------------------------
// nse_pkg.sv
// Shared sizes, formats and table entries
// -----------------------------------------------------------------------------
package nse_pkg;

  // Sizing
  localparam int LANES       = 4;
  localparam int TILES       = 6;
  localparam int NODES       = TILES * LANES;
  localparam int PASSES      = 4;
  localparam int ENDS        = 8;
  localparam int RING_SLOTS  = 64;

  // Number formats
  localparam int COEF_W      = 16;
  localparam int OP_W        = 24;
  localparam int PROD_W      = COEF_W + OP_W;
  localparam int ACC_W       = 48;
  localparam int ROUND_SHIFT = 14;

  // Memories
  localparam int COEF_ADDR_W = 8;
  localparam int COEF_WORD_W = 64;
  localparam int HIST_ADDR_W = 8;
  localparam int HIST_WORD_W = 32;

  // Pass phases
  localparam logic [1:0] PHASE_OFF   = 2'd0;
  localparam logic [1:0] PHASE_EVERY = 2'd1;
  localparam logic [1:0] PHASE_EVEN  = 2'd2;
  localparam logic [1:0] PHASE_ODD   = 2'd3;

  // Pass table entry
  typedef struct packed {
    logic [1:0] phase;
    logic [7:0] sources;
    logic [7:0] base;
  } pass_entry_t;

  // Line table entry
  typedef struct packed {
    logic [5:0] delay;
    logic [2:0] far_end;
    logic       enable;
    logic [1:0] pass;
    logic [4:0] node;
  } line_entry_t;

endpackage
