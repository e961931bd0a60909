// Shared sizes and data formats of the depth pipeline.
package alphard_pkg;

  // IMAGE AND HYPOTHESES
  parameter int NUM_HYPOTHESES = 70;
  parameter int HYP_BITS       = $clog2(NUM_HYPOTHESES);
  parameter int IMAGE_WIDTH    = 640;
  parameter int IMAGE_HEIGHT   = 480;            // largest frame height register value
  parameter int COL_BITS       = 10;
  parameter int ROW_BITS       = 9;
  parameter int WINDOW_RADIUS  = 3;              // 7x7 SAD window
  parameter int PIXEL_CLOCKS   = 3;              // core clocks per reference pixel

  // VIEWS
  parameter int NUM_VIEWS   = 3;
  parameter int VIEW_REF    = 0;
  parameter int VIEW_NARROW = 1;
  parameter int VIEW_WIDE   = 2;

  // RAW BUFFER
  parameter int RAW_ROW_SLOTS = 50;              // 25 per row-parity bank
  parameter int REACH_BITS    = 6;

  // PAIR COST
  parameter int NUM_SHIFTS  = NUM_HYPOTHESES + 3;  // integer shifts m(0)-1 .. m(last)+1
  parameter int SAD_BITS    = 14;
  parameter int COST_BITS   = 8;
  parameter int COST_MAX    = 255;

  // AGGREGATION
  parameter int PATH_BITS   = 9;
  parameter int SUM_BITS    = 11;

  // DEPTH WORD
  parameter int INVDEPTH_BITS = 11;              // 1/16 hypothesis steps
  parameter int DEPTH_VALID_BIT    = 11;
  parameter int DEPTH_DEGRADED_BIT = 12;
  parameter int DEPTH_PAIR_BIT     = 13;

  typedef logic [COST_BITS-1:0] cost_t;
  typedef logic [PATH_BITS-1:0] path_t;
  typedef logic [SUM_BITS-1:0]  sum_t;

  // Rectified pixel as it leaves a rectifier
  typedef struct packed {
    logic       valid;   // coordinate inside the raw image and the promised reach
    logic [7:0] value;   // 0 when not valid
  } rect_pixel_t;

  // Per-row control that travels with the pixel stream
  typedef struct packed {
    logic                ref_usable;
    logic                narrow_usable;
    logic                wide_usable;
    logic [ROW_BITS-1:0] row;
  } row_state_t;

endpackage
