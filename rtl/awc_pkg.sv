// ==========================================================================
// awc_pkg.sv
// Sizes, state codes and crossing opcodes
// ==========================================================================

package awc_pkg;

  // sizing
  localparam int FIR_TAPS = 2;
  localparam int TAP_W    = (FIR_TAPS <= 4) ? 16 : 12;
  localparam int TAP_FRAC = TAP_W - 2;
  localparam int WINDOW   = 4 + FIR_TAPS - 1;

  // structure
  localparam int CHANNELS = 4;
  localparam int BANKS    = 16;
  localparam int FIFO_CAP = 32;

  // channel state codes
  localparam logic [2:0] ST_IDLE     = 3'd0;
  localparam logic [2:0] ST_ARMING   = 3'd1;
  localparam logic [2:0] ST_ARMED    = 3'd2;
  localparam logic [2:0] ST_RUNNING  = 3'd3;
  localparam logic [2:0] ST_DRAINING = 3'd4;

  // crossing transactions
  localparam logic [2:0] OP_STATUS    = 3'd0;
  localparam logic [2:0] OP_ARM       = 3'd1;
  localparam logic [2:0] OP_STOP      = 3'd2;
  localparam logic [2:0] OP_DESC_READ = 3'd3;
  localparam logic [2:0] OP_TAP_READ  = 3'd4;
  localparam logic [2:0] OP_TAP_WRITE = 3'd5;

  // status snapshot: per channel {underrun, conflict, state[2:0]}, then the counter
  localparam int SNAP_W = 5 * CHANNELS + 16;

endpackage
