// Lane counts and control word layout of the cost volume.
package cost_pkg;
  import alphard_pkg::*;

  // LANES
  // The hypotheses of one clock phase need the shifts around HL consecutive
  // centre shifts, at most HL + 2 of them, and every phase has its own lanes.
  localparam int HYP_LANES  = (NUM_HYPOTHESES + 2) / 3;
  localparam int SAD_LANES  = HYP_LANES + 2;

  // tap clock of a shift group to the interpolated costs of the same group
  localparam int PAIR_LATENCY = 12;

  // hypotheses of clock phase g
  function automatic int group_size(int phase);
    return (NUM_HYPOTHESES + 2 - phase) / 3;
  endfunction

  function automatic int group_first(int phase);
    int first;
    first = 0;
    for (int g = 0; g < phase; g++) first += group_size(g);
    return first;
  endfunction

  // CONTROL WORD
  // {expansion bits, lane codes}, one word per clock phase
  localparam int WINDOW_BITS   = $clog2(NUM_HYPOTHESES - HYP_LANES + 1);
  localparam int EXPAND_STAGES = $clog2(HYP_LANES);

  function automatic int expand_offset(int stage);
    int bits;
    bits = 0;
    for (int b = 0; b < stage; b++) bits += HYP_LANES - (1 << b);
    return bits;
  endfunction

  localparam int EXPAND_BITS  = expand_offset(EXPAND_STAGES);
  localparam int CODE_BITS    = 5;                 // {t < 0, e, f} with |t| = 4e + f
  localparam int CONTROL_BITS = CODE_BITS * HYP_LANES + EXPAND_BITS;

  // CARRY CELL FUNCTIONS
  // LUT4 of one bit of a hand-placed chain over {d, c, b, a}; a bit that does
  // not propagate generates the same function with c and d low
  localparam logic [15:0] CHAIN_ADD       = 16'h060A;   // a + b, with c low and d high
  localparam logic [15:0] CHAIN_SUBTRACT  = 16'h090A;   // a + ~b, with c low and d high
  localparam logic [15:0] CHAIN_CARRY     = 16'h000A;   // separator, carry a, with d high
  localparam logic [15:0] CHAIN_CARRY_NOT = 16'h0001;   // separator, carry ~a, with d high

endpackage
