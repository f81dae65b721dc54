// -----------------------------------------------------------------------------
// gab_pkg.sv : tile-wide sizes and operation codes
// -----------------------------------------------------------------------------
package gab_pkg;

  // ---------------------------------------------------------------------------
  // Datapath
  // ---------------------------------------------------------------------------
  // Eight lanes give one beat per cycle, which the latency bound needs.
  localparam int LANES         = 8;
  localparam int LANE_BITS     = 32;
  localparam int WORD_BITS     = 256;
  localparam int ADDR_BITS     = 10;
  localparam int SLICE_BITS    = 8;
  localparam int ROW_BITS      = 7;
  localparam int SLICES        = 4;
  localparam int PORTS         = 4;

  // ---------------------------------------------------------------------------
  // Drain engine
  // ---------------------------------------------------------------------------
  localparam int BUCKETS       = 64;
  localparam int BUCKET_BITS   = 6;
  localparam int BATCH_BITS    = 8;
  localparam int COUNT_BITS    = 20;
  localparam int TARGET_BITS   = 19;
  localparam int STAGE_ENTRIES = 128;
  localparam int STAGE_BITS    = 7;
  localparam int HEADER_BITS   = 16;

  // ---------------------------------------------------------------------------
  // Crossbar
  // ---------------------------------------------------------------------------
  localparam int DR_WAIT_TAKE  = 4;
  localparam int DR_WAIT_HOLD  = 16;
  localparam int DR_WAIT_BITS  = 5;

  // ---------------------------------------------------------------------------
  // Operations
  // ---------------------------------------------------------------------------
  localparam logic OP_ACC      = 1'b0;
  localparam logic OP_DRAIN    = 1'b1;

endpackage
