// Shared sizes and field positions of the hit dispatcher network.
package hdn_pkg;

  // SIZING
  localparam int NODE_FIFO_DEPTH = 3;     // every node FIFO, 3 for the credit rule

  // HIT WORD
  localparam int HIT_W     = 28;
  localparam int TAG_W     = 5;
  localparam int LANES     = 8;
  localparam int PORTS     = 64;
  localparam int Q_PORTS   = 16;          // engine ports per quadrant
  localparam int Q_LANES   = 2;           // lanes per quadrant

  localparam int HIT_LAYER_LSB = 25;
  localparam int HIT_X_LSB     = 15;
  localparam int HIT_Y_LSB     = 5;
  localparam int HIT_TAG_LSB   = 0;

  // TABLE WORD
  localparam int TABLE_ADDR_W = 9;
  localparam int TABLE_DATA_W = 32;
  localparam int BOUND_W      = 5;        // one bound on the 32x32 grid
  localparam int Q_BOUND_W    = 4;        // one bound inside a quadrant

  // CORE RESET
  localparam int RESET_PIPE_STAGES = 2;   // after the two synchronizer flops

endpackage
