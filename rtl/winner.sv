// Winner hypothesis, subpixel offset and validity of every pixel, as a depth word.
module winner
  import alphard_pkg::*;
(
  input  logic clk, rst,
  input  logic sum_valid,
  input  logic [COL_BITS-1:0] sum_x,
  input  logic [ROW_BITS-1:0] sum_y,
  input  logic [NUM_HYPOTHESES*SUM_BITS-1:0] sum,
  input  logic [NUM_HYPOTHESES-1:0] sum_pair,
  input  logic sum_full_range,
  input  logic [7:0] sum_ref_pixel,
  input  logic sum_refwin_ok,
  input  logic [2:0] sum_row_flags,
  input  logic [7:0] uniq_ratio, inj_tol, excl_narrow, excl_wide,
  input  logic [15:0] offset_narrow, offset_wide,
  input  logic [8:0] step_narrow, step_wide,
  output logic depth_valid,
  output logic [COL_BITS-1:0] depth_x,
  output logic [ROW_BITS-1:0] depth_y,
  output logic [15:0] depth_word,
  output logic [7:0] depth_ref_pixel
);

  localparam int NH         = NUM_HYPOTHESES;
  localparam int SB         = SUM_BITS;
  localparam int GROUP      = (NH + 2) / 3;              // lanes looked at per clock
  localparam int LANE_BITS  = SB + 1;                    // {pair, S}
  localparam int INDEX_BITS = $clog2(GROUP);
  localparam int HB         = HYP_BITS;
  localparam int BOUND_BITS = 11;                        // signed hypothesis bounds of the scan
  localparam logic [SB-1:0] SUM_MAX = '1;

  // Register levels of winner_argmin: two-input levels down to three entries, then one node
  function automatic int argmin_latency(int lanes);
    int count = lanes, levels = 1;
    while (count > 3) begin
      count = (count + 1) / 2;
      levels++;
    end
    return levels;
  endfunction

  // A comparison written as the borrow of a subtraction maps to one carry chain, where the
  // synthesis flow would otherwise add an inverter in front of every bit
  function automatic logic below(logic [SB-1:0] a, logic [SB-1:0] b);
    logic [SB:0] difference;
    difference = {1'b0, a} - {1'b0, b};
    return difference[SB];
  endfunction

  // SCHEDULE
  // Clocks after sum_valid. Group g of the hypotheses is looked at in clock g, the winner is
  // known in FINAL, the second scan runs in the three clocks after it, and the claim enters
  // the injective check in CLAIM.
  localparam int TREE_LATENCY = argmin_latency(GROUP);
  localparam int FINAL        = TREE_LATENCY + 3;
  localparam int SCAN         = FINAL + 1;
  localparam int SCAN_DONE    = SCAN + 3;
  localparam int DIVIDE       = SCAN_DONE + 1;           // dividend and divisor formed
  localparam int QUOTIENT     = DIVIDE + 6;              // five restoring steps done
  localparam int PRODUCT      = QUOTIENT + 1;
  localparam int DELTA        = PRODUCT + 1;
  localparam int CLAIM        = DELTA + 1;
  localparam int STAGES       = CLAIM + 1;

  logic [STAGES:0] at;                                   // sum_valid delayed by the index

  always_ff @(posedge clk or posedge rst)
    if (rst) at[STAGES:1] <= '0;
    else at[STAGES:1] <= at[STAGES-1:0];

  assign at[0] = sum_valid;

  // PIXEL CONTEXT
  // Copied every three clocks so that the copy of stage 3m holds during clocks 3m+1 to 3m+3
  typedef struct packed {
    logic [COL_BITS-1:0] x;
    logic [ROW_BITS-1:0] y;
    logic [7:0]          ref_pixel;
    logic                window_ok;
    logic                full_range;     // some usable pair available at every hypothesis
    logic                degraded;
  } context_t;

  localparam int CONTEXT_COPIES = (CLAIM - 1) / 3 + 1;

  context_t context_in;
  context_t context_copy [CONTEXT_COPIES];

  assign context_in = '{x: sum_x, y: sum_y, ref_pixel: sum_ref_pixel, window_ok: sum_refwin_ok,
                        full_range: sum_full_range,
                        degraded: sum_row_flags[0] && (sum_row_flags[1] ^ sum_row_flags[2])};

  always_ff @(posedge clk) begin
    if (at[0]) context_copy[0] <= context_in;
    for (int m = 1; m < CONTEXT_COPIES; m++)
      if (at[3*m]) context_copy[m] <= context_copy[m-1];
  end

  // LANE STREAM
  // The three groups follow each other on one stream of GROUP lanes. Group 0 comes straight from
  // the input, the others from registers that are cleared whenever their group is not due, so
  // the stream is the OR of three sources and needs no multiplexer.
  logic [GROUP*LANE_BITS-1:0] stream;
  logic [GROUP*LANE_BITS-1:0] group1, group2;

  function automatic logic [LANE_BITS-1:0] lane_of(int h);
    return {sum_pair[h], sum[h*SB +: SB]};
  endfunction

  for (genvar i = 0; i < GROUP; i++) begin : lane
    localparam int H1 = GROUP + i;
    localparam int H2 = 2*GROUP + i;

    always_ff @(posedge clk) group1[i*LANE_BITS +: LANE_BITS] <= at[0] ? lane_of(H1) : '0;

    if (H2 < NH) begin : real_lane
      logic [LANE_BITS-1:0] group2_early;
      always_ff @(posedge clk) begin
        group2_early                     <= at[0] ? lane_of(H2) : '0;
        group2[i*LANE_BITS +: LANE_BITS] <= group2_early;
      end
    end else begin : pad_lane
      // Past the last hypothesis: the largest S with the highest index, so it never wins
      assign group2[i*LANE_BITS +: LANE_BITS] = {1'b0, at[2] ? SUM_MAX : SB'(0)};
    end

    assign stream[i*LANE_BITS +: LANE_BITS] = (at[0] ? lane_of(i) : '0) | group1[i*LANE_BITS +: LANE_BITS]
                                              | group2[i*LANE_BITS +: LANE_BITS];
  end

  // WINNER
  logic [SB-1:0]         group_score;
  logic                  group_tag;
  logic [INDEX_BITS-1:0] group_index;

  winner_argmin #(.LANES(GROUP), .VALUE_BITS(SB), .TAG_BITS(1)) argmin (
    .clk, .lanes(stream), .value(group_score), .tag(group_tag), .index(group_index)
  );

  logic [SB-1:0]         best_score;
  logic [HB-1:0]         best_h;
  logic                  best_pair;
  logic [1:0]            best_group;
  logic [INDEX_BITS-1:0] best_index;
  logic [1:0]            group_number;
  logic [HB-1:0]         group_base;

  assign group_number = at[TREE_LATENCY+2] ? 2'd2 : at[TREE_LATENCY+1] ? 2'd1 : 2'd0;
  assign group_base   = at[TREE_LATENCY+2] ? HB'(2*GROUP) : at[TREE_LATENCY+1] ? HB'(GROUP) : HB'(0);

  // Later groups must be strictly lower to win, which keeps the lowest h on ties
  always_ff @(posedge clk)
    if (at[TREE_LATENCY] || ((at[TREE_LATENCY+1] || at[TREE_LATENCY+2]) && below(group_score, best_score))) begin
      best_score                <= group_score;
      best_h                    <= group_base + HB'(group_index);
      best_pair                 <= group_tag;
      best_group                <= group_number;
      best_index                <= group_index;
    end

  typedef struct packed {
    logic [HB-1:0] w;
    logic [SB-1:0] score;
    logic          pair;
  } winner_t;

  localparam int WINNER_COPIES = (CLAIM - FINAL) / 3 + 1;

  winner_t winner_copy [WINNER_COPIES];                  // copy m holds during FINAL+3m+1 .. +3

  always_ff @(posedge clk) begin
    if (at[FINAL]) winner_copy[0] <= '{w: best_h, score: best_score, pair: best_pair};
    for (int m = 1; m < WINNER_COPIES; m++)
      if (at[FINAL + 3*m]) winner_copy[m] <= winner_copy[m-1];
  end

  // SECOND SCAN
  // The lanes come round again, delayed until the winner is known. In each clock every lane of
  // the group is tested against the uniqueness threshold and its exclusion bounds, and the two
  // neighbours of the winner are picked out for the parabola.
  logic [SCAN-1:0][GROUP*SB-1:0] scan_delay;
  logic [GROUP*SB-1:0]           stream_scores;

  for (genvar i = 0; i < GROUP; i++) begin : scores
    assign stream_scores[i*SB +: SB] = stream[i*LANE_BITS +: SB];
  end

  always_ff @(posedge clk) scan_delay <= {scan_delay[SCAN-2:0], stream_scores};

  logic [7:0]                    exclusion;
  logic [SB+1:0]                 threshold;                  // floor(UNIQ_RATIO * S(w) / 64)
  logic signed [BOUND_BITS-1:0]  scan_low, scan_above;
  logic                          scan_all_fail;

  assign exclusion = best_pair ? excl_wide : excl_narrow;

  // Bounds step down by one group per clock, so lane i of the current group compares with them
  always_ff @(posedge clk)
    if (at[FINAL]) begin
      threshold  <= (SB+2)'(((SB+8)'(uniq_ratio) * (SB+8)'(best_score)) >> 6);
      scan_low   <= $signed(BOUND_BITS'(best_h)) - $signed(BOUND_BITS'(exclusion));
      scan_above <= $signed(BOUND_BITS'(best_h)) + $signed(BOUND_BITS'(exclusion)) + BOUND_BITS'(1);
    end else begin
      scan_low   <= scan_low - BOUND_BITS'(GROUP);
      scan_above <= scan_above - BOUND_BITS'(GROUP);
    end

  // S2 is at most 2047, so a threshold of 2047 or more fails whether or not any h lies outside.
  // Written as bit tests, because a comparison with a constant would take a carry chain.
  assign scan_all_fail = |threshold[SB+1:SB] || &threshold[SB-1:0];

  // Bounds are brought to the lanes of the current group by a decoder split into the upper and
  // lower bits of the lane index, because constant comparators would be built from carry chains
  localparam int LOW_BITS  = 3;
  localparam int HIGH_BITS = INDEX_BITS - LOW_BITS;

  // Lanes i < bound
  function automatic logic [GROUP-1:0] lanes_below(logic signed [BOUND_BITS-1:0] bound);
    logic [GROUP-1:0] mask;
    logic [2**HIGH_BITS-1:0] high_above, high_equal;
    logic [2**LOW_BITS-1:0] low_above;
    logic negative, beyond;
    negative = bound[BOUND_BITS-1];
    beyond   = |bound[BOUND_BITS-2:INDEX_BITS];
    for (int k = 0; k < 2**HIGH_BITS; k++) begin
      high_above[k] = !negative && (beyond || bound[INDEX_BITS-1:LOW_BITS] > HIGH_BITS'(k));
      high_equal[k] = !negative && !beyond && bound[INDEX_BITS-1:LOW_BITS] == HIGH_BITS'(k);
    end
    for (int m = 0; m < 2**LOW_BITS; m++) low_above[m] = bound[LOW_BITS-1:0] > LOW_BITS'(m);
    for (int i = 0; i < GROUP; i++)
      mask[i] = high_above[i >> LOW_BITS] || (high_equal[i >> LOW_BITS] && low_above[i % 2**LOW_BITS]);
    return mask;
  endfunction

  logic [GROUP-1:0] scan_hit, lanes_outside, lanes_real, within_threshold;
  logic [SB-1:0]    left_part, right_part;

  // S <= T for every lane of the group, in three chains of comparisons. A longer chain would
  // put its carry, although no carry passes the start of a comparison, on the timed path.
  localparam int CHAINS = 3;

  for (genvar c = 0; c < CHAINS; c++) begin : threshold_chain
    localparam int FIRST = c * GROUP / CHAINS;
    localparam int LANES = (c + 1) * GROUP / CHAINS - FIRST;

    winner_compare_chain #(.LANES(LANES), .BITS(SB)) compare (
      .a({LANES{threshold[SB-1:0]}}), .b(scan_delay[SCAN-1][FIRST*SB +: LANES*SB]),
      .at_least(within_threshold[FIRST +: LANES])
    );
  end

  // Lanes below the low bound or above the high bound lie outside the exclusion
  assign lanes_outside = lanes_below(scan_low) | ~lanes_below(scan_above);

  // NEIGHBOURS
  // The winner's lane is decoded once into a held one-hot. In the clock of the winner's group
  // its neighbours inside the group are picked by the one-hot moved by one lane, and across a
  // group boundary the neighbour is the last or first lane of the next group in time.
  logic [GROUP-1:0] winner_lane;
  logic [1:0]       winner_group, scan_group;
  logic             in_group, before_group, after_group;

  always_ff @(posedge clk)
    if (at[FINAL]) begin
      for (int i = 0; i < GROUP; i++) winner_lane[i] <= best_index == INDEX_BITS'(i);
      winner_group <= best_group;
    end

  assign scan_group   = at[SCAN] ? 2'd0 : at[SCAN+1] ? 2'd1 : 2'd2;
  assign in_group     = scan_group == winner_group;
  assign before_group = scan_group + 2'd1 == winner_group;
  assign after_group  = scan_group == winner_group + 2'd1;

  for (genvar i = 0; i < GROUP; i++) begin : real_h
    if (2*GROUP + i < NH) begin : always_real
      assign lanes_real[i] = 1'b1;
    end else begin : pad_in_last_group
      assign lanes_real[i] = !at[SCAN+2];
    end
  end

  always_comb begin
    logic [SB-1:0] left_inside, right_inside;
    left_inside  = '0;
    right_inside = '0;
    for (int i = 0; i < GROUP; i++) begin
      logic [SB-1:0] score;
      score = scan_delay[SCAN-1][i*SB +: SB];
      scan_hit[i] = lanes_outside[i] && lanes_real[i] && within_threshold[i];
      if (i + 1 < GROUP) left_inside |= winner_lane[i+1] ? score : SB'(0);
      if (i > 0) right_inside |= winner_lane[i-1] ? score : SB'(0);
    end
    left_part  = in_group ? left_inside
               : (before_group && winner_lane[0]) ? scan_delay[SCAN-1][(GROUP-1)*SB +: SB] : SB'(0);
    right_part = in_group ? right_inside
               : (after_group && winner_lane[GROUP-1]) ? scan_delay[SCAN-1][SB-1:0] : SB'(0);
  end

  logic          unique_hit;
  logic [SB-1:0] left_score, right_score;

  always_ff @(posedge clk)
    if (at[SCAN]) begin
      unique_hit  <= |scan_hit;
      left_score  <= left_part;
      right_score <= right_part;
    end else begin
      unique_hit  <= unique_hit || |scan_hit;
      left_score  <= left_score | left_part;
      right_score <= right_score | right_part;
    end

  logic scan_fail_all_held;

  always_ff @(posedge clk)
    if (at[SCAN]) scan_fail_all_held <= scan_all_fail;

  // SUBPIXEL OFFSET
  // With a = S(w-1) - S(w) >= 1 and b = S(w+1) - S(w) >= 0 the offset is
  // floor((33a + b) / (2a + 2b)) - 8, a quotient of 0 to 16 found in five division steps.
  // The divisor is never 0 for an inner winner, because w is the first minimum.
  localparam int DIVIDEND_BITS = SB + 6;
  localparam int PARTIAL_BITS  = DIVIDEND_BITS + 1;   // a step can leave the remainder negative
  localparam int DIVISOR_BITS  = SB + 2;

  logic [SB-1:0] rise_left, rise_right;
  logic [SB-1:0] rise_right_next, rise_left_next;
  logic          unique_fail;
  localparam int WINNER_AT_SCAN_DONE = (SCAN_DONE - FINAL - 1) / 3;

  winner_add_chain #(.SEGMENTS(2), .BITS(SB)) rises (
    .a({right_score, left_score}), .b({2{winner_copy[WINNER_AT_SCAN_DONE].score}}), .subtract(2'b11),
    .sum({rise_right_next, rise_left_next})
  );

  always_ff @(posedge clk)
    if (at[SCAN_DONE]) begin
      rise_left   <= rise_left_next;
      rise_right  <= rise_right_next;
      unique_fail <= scan_fail_all_held || unique_hit;
    end

  // a + b, then 32a + (a + b), in one chain; the second uses the first's sum
  logic [DIVIDEND_BITS-1:0] rise_sum, dividend;

  winner_add_chain #(.SEGMENTS(2), .BITS(DIVIDEND_BITS)) setup (
    .a({DIVIDEND_BITS'({rise_left, 5'b00000}), DIVIDEND_BITS'(rise_left)}),
    .b({rise_sum, DIVIDEND_BITS'(rise_right)}), .subtract(2'b00),
    .sum({dividend, rise_sum})
  );

  logic [4:0][PARTIAL_BITS-1:0] partial;             // signed partial remainder
  logic [4:0][DIVISOR_BITS-1:0] divisor;
  logic [5:0][4:0]              quotient;
  logic [5:0]                   fail_along;          // uniqueness result, carried with the quotient
  logic [4:0][PARTIAL_BITS-1:0] step_divisor, step_sum;
  logic [4:0]                   step_subtract;

  // Non-restoring steps: a remainder at or above zero takes the shifted divisor off, one below
  // zero adds it back, and each quotient bit is the sign after the step, as in restoring
  // division. All five steps share one carry chain.
  for (genvar step = 0; step < 5; step++) begin : division_step
    assign step_divisor[step]  = PARTIAL_BITS'(divisor[step]) << (4 - step);
    assign step_subtract[step] = !partial[step][PARTIAL_BITS-1];
  end

  winner_add_chain #(.SEGMENTS(5), .BITS(PARTIAL_BITS)) division (
    .a(partial[4:0]), .b(step_divisor), .subtract(step_subtract), .sum(step_sum)
  );

  always_ff @(posedge clk) begin
    partial[0]    <= PARTIAL_BITS'(dividend);
    divisor[0]    <= DIVISOR_BITS'(rise_sum) << 1;
    quotient[0]   <= '0;
    fail_along[0] <= unique_fail;
    for (int step = 0; step < 5; step++) begin
      fail_along[step+1] <= fail_along[step];
      quotient[step+1]   <= {quotient[step][3:0], !step_sum[step][PARTIAL_BITS-1]};
    end
    for (int step = 0; step < 4; step++) begin
      partial[step+1] <= step_sum[step];
      divisor[step+1] <= divisor[step];
    end
  end

  // CHECKS 1 TO 5
  typedef struct packed {
    logic                     claim;
    logic [INVDEPTH_BITS-1:0] inverse;
  } subpixel_t;

  localparam int WINNER_AT_QUOTIENT  = (QUOTIENT - FINAL - 1) / 3;
  localparam int CONTEXT_AT_QUOTIENT = (QUOTIENT - 1) / 3;
  logic     inner;
  logic signed [5:0] offset;

  assign inner               = winner_copy[WINNER_AT_QUOTIENT].w != '0 && winner_copy[WINNER_AT_QUOTIENT].w != HB'(NH - 1);
  assign offset              = inner ? $signed({1'b0, quotient[5]}) - 6'sd8 : 6'sd0;

  subpixel_t subpixel;

  always_ff @(posedge clk)
    if (at[QUOTIENT])
      subpixel <= '{claim: context_copy[CONTEXT_AT_QUOTIENT].window_ok && context_copy[CONTEXT_AT_QUOTIENT].full_range
                           && inner && !fail_along[5],
                    inverse: INVDEPTH_BITS'($signed({2'b00, winner_copy[WINNER_AT_QUOTIENT].w, 4'b0000}) + offset)};

  // CLAIM
  // delta = 16 o + sigma * s * (16 w + off) in 1/4096 pixel, sigma = +1 narrow and -1 wide
  localparam int WINNER_AT_PRODUCT = (PRODUCT - FINAL - 1) / 3;
  localparam int WINNER_AT_DELTA   = (DELTA - FINAL - 1) / 3;
  logic [8:0]  step;
  logic [15:0] partner_offset;
  localparam int DELTA_BITS = INVDEPTH_BITS + 11;

  logic [INVDEPTH_BITS+8:0]      product;
  logic signed [DELTA_BITS-1:0]  delta, offset_term, product_term, delta_sum;

  assign offset_term  = DELTA_BITS'($signed({partner_offset, 4'b0000}));
  assign product_term = DELTA_BITS'(product);

  winner_add_chain #(.SEGMENTS(1), .BITS(DELTA_BITS)) delta_chain (
    .a(offset_term), .b(product_term), .subtract(winner_copy[WINNER_AT_DELTA].pair), .sum(delta_sum)
  );

  assign step           = winner_copy[WINNER_AT_PRODUCT].pair ? step_wide : step_narrow;
  assign partner_offset = winner_copy[WINNER_AT_DELTA].pair ? offset_wide : offset_narrow;

  always_ff @(posedge clk) begin
    if (at[PRODUCT]) product <= step * subpixel.inverse;
    if (at[DELTA]) delta <= delta_sum;
  end

  // INJECTIVE CHECK
  localparam int WINNER_AT_CLAIM  = (CLAIM - FINAL - 1) / 3;
  localparam int CONTEXT_AT_CLAIM = (CLAIM - 1) / 3;
  logic signed [INVDEPTH_BITS-2:0] column_shift;

  assign column_shift     = (INVDEPTH_BITS-1)'((delta + DELTA_BITS'(2048)) >>> 12);

  logic                     claim_x_valid;
  logic [COL_BITS-1:0]      claim_x, claim_column;
  logic [ROW_BITS-1:0]      claim_y;
  logic                     claim, claim_pair, claim_degraded;
  logic [3:0]               claim_residue;
  logic [SB-1:0]            claim_score;
  logic [INVDEPTH_BITS-1:0] claim_inverse;
  logic [7:0]               claim_ref_pixel;

  always_ff @(posedge clk)
    if (at[CLAIM]) begin
      claim_x         <= context_copy[CONTEXT_AT_CLAIM].x;
      claim_y         <= context_copy[CONTEXT_AT_CLAIM].y;
      claim           <= subpixel.claim;
      claim_pair      <= winner_copy[WINNER_AT_CLAIM].pair;
      claim_column    <= context_copy[CONTEXT_AT_CLAIM].x + COL_BITS'(column_shift);
      claim_residue   <= {~delta[11], delta[10:8]};
      claim_score     <= winner_copy[WINNER_AT_CLAIM].score;
      claim_inverse   <= subpixel.inverse;
      claim_degraded  <= context_copy[CONTEXT_AT_CLAIM].degraded;
      claim_ref_pixel <= context_copy[CONTEXT_AT_CLAIM].ref_pixel;
    end

  assign claim_x_valid = at[CLAIM + 1];

  winner_claims claims (
    .clk, .rst,
    .in_valid(claim_x_valid),
    .in_x(claim_x),
    .in_y(claim_y),
    .in_claim(claim),
    .in_pair(claim_pair),
    .in_column(claim_column),
    .in_residue(claim_residue),
    .in_score(claim_score),
    .in_inverse(claim_inverse),
    .in_degraded(claim_degraded),
    .in_ref_pixel(claim_ref_pixel),
    .inj_tol,
    .depth_valid, .depth_x, .depth_y, .depth_word, .depth_ref_pixel
  );

endmodule
