// Left-to-right SGM path, one pixel every three clocks.
module sgm_horizontal
  import alphard_pkg::*;
  import sgm_pkg::*;
(
  input  logic clk, rst,
  input  logic [(NUM_HYPOTHESES+7)/8*9-1:0] p1, p2,          // one copy per group of 8 lanes
  input  logic pixel_valid,                                  // first clock of a pixel
  input  logic restart,                                      // pixel at x = 0
  input  logic [NUM_HYPOTHESES*COST_BITS-1:0] cost,          // held for three clocks
  input  logic [NUM_HYPOTHESES*COST_BITS-1:0] cost_held,     // the same, 3 to 5 clocks after pixel_valid
  output logic [NUM_HYPOTHESES*PATH_BITS-1:0] path           // valid 4 to 6 clocks after pixel_valid
);

  localparam int NH = NUM_HYPOTHESES;
  localparam int PW = PATH_BITS;
  localparam int HW = PATH_BITS + 1;                         // path plus cost, below 2 * 2**PATH_BITS
  localparam int COST_COUNT  = (NH + 63) / 64;
  localparam int FIRST_COUNT = (NH + 3) / 4;                 // H tree outputs after levels 1 and 2
  localparam int JOIN_COUNT  = FIRST_COUNT + COST_COUNT;     // with the bounds joined
  localparam int FINAL_COUNT = (JOIN_COUNT + 3) / 4;         // tree outputs left for the last step
  localparam int GROUPS      = (NH + 7) / 8;

  // CONTROL
  logic [5:1] valid;                                         // clocks 1 to 5 of a pixel
  logic [2:1] first;

  always_ff @(posedge clk or posedge rst) begin
    if (rst) begin
      valid <= '0;
      first <= '0;
    end else begin
      valid <= {valid[4:1], pixel_valid};
      first <= {first[1], pixel_valid & restart};
    end
  end

  // MINIMUM COST
  // K = P2 + min C bounds the minimum of the new path vector from above.
  logic [COST_COUNT*COST_BITS-1:0] cost_low;

  sgm_min_tree #(.COUNT(NH), .WIDTH(COST_BITS), .LEVELS(6), .LEVELS_PER_STAGE(2)) cost_tree (
    .clk, .in_value(cost), .out_value(cost_low)
  );

  // LOOP STATE
  logic [NH*PW-1:0] level;                                   // L(x - 1)

  // Every group of 8 lanes has its own copy of the minimum m(x - 1) and of m(x - 1) + P2, which
  // copy 0 also gives to the look-ahead. The copies load in the clock in which the previous
  // pixel makes its minimum, which is clock 2 of this pixel. A restart clears the minimum and
  // sets the ceiling to all ones, so that stage C takes A - m = 0 and the bound cannot win.
  logic [GROUPS*PW-1:0] minimum_copy;
  logic [GROUPS*HW-1:0] ceiling_copy;

  // LANES
  // Stage A (clock 1) takes the neighbour term, held until stage C, stage B (clock 2) forms H and
  // stage C (clock 3) gives L = C + min(A - m, P2) with A = min(L(d), neighbour). A restart clears
  // the neighbour term, so that A = 0, H = C and L = C. Stage C compares A with m + P2 beside
  // the subtraction instead of comparing the difference with P2.
  logic [NH*HW-1:0] neighbour;                               // min(L(d-1), L(d+1)) + P1
  logic [NH*HW-1:0] raw;                                     // H = A + C
  logic [NH-1:0]    take_own;                                // A = L(d)

  for (genvar d = 0; d < NH; d++) begin : lane
    localparam int LOWER = d > 0 ? d - 1 : d + 1;
    localparam int UPPER = d < NH - 1 ? d + 1 : d - 1;
    localparam int G = d / 8;

    logic [PW-1:0] lower, upper, own;
    logic [COST_BITS-1:0] lane_cost, lane_cost_held;
    logic [6:0]        select;
    /* verilator lint_off UNUSEDSIGNAL */  // results of the compares, carries of the adds
    logic [6:0][HW-1:0] first_value, second_value, operand, result;
    logic [6:0]        carry;
    /* verilator lint_on UNUSEDSIGNAL */

    assign lower     = level[LOWER*PW +: PW];
    assign upper     = level[UPPER*PW +: PW];
    assign own       = level[d*PW +: PW];
    assign lane_cost = cost[d*COST_BITS +: COST_BITS];
    assign lane_cost_held = cost_held[d*COST_BITS +: COST_BITS];

    // Compares come first in the chain and take only early inputs, because every sum output of a
    // chain is timed as if the carry ran through all the halves below it.
    // stage A: lower > upper
    assign select[0]       = 1'b1;
    assign first_value[0]  = HW'(lower);
    assign second_value[0] = '1;
    assign operand[0]      = HW'(upper);

    // stage B: neighbour > L(d)
    assign select[1]       = 1'b1;
    assign first_value[1]  = neighbour[d*HW +: HW];
    assign second_value[1] = '1;
    assign operand[1]      = HW'(own);

    // stage C: A - m, and A >= m + P2
    assign select[2]       = take_own[d];
    assign first_value[2]  = HW'(own);
    assign second_value[2] = neighbour[d*HW +: HW];
    assign operand[2]      = HW'(minimum_copy[G*PW +: PW]);

    assign select[3]       = take_own[d];
    assign first_value[3]  = HW'(own);
    assign second_value[3] = neighbour[d*HW +: HW];
    assign operand[3]      = ceiling_copy[G*HW +: HW];

    // stage A: the smaller neighbour plus P1
    assign select[4]       = carry[0];
    assign first_value[4]  = HW'(upper);
    assign second_value[4] = HW'(lower);
    assign operand[4]      = HW'(p1[G*9 +: 9]);

    // stage B: A + C
    assign select[5]       = carry[1];
    assign first_value[5]  = HW'(own);
    assign second_value[5] = neighbour[d*HW +: HW];
    assign operand[5]      = HW'(lane_cost);

    // stage C: the smaller of A - m and P2, plus C
    assign select[6]       = carry[3];
    assign first_value[6]  = HW'(p2[G*9 +: 9]);
    assign second_value[6] = HW'(result[2][PW-1:0]);
    assign operand[6]      = HW'(lane_cost_held);

    sgm_chain #(
      .SEGMENTS(7), .WIDTH_MAX(HW),
      .KIND({GREATER, GREATER, SUBTRACT, NOT_LESS, ADD, ADD, ADD}),
      .WIDTH({5'd9, 5'd10, 5'd10, 5'd10, 5'd9, 5'd10, 5'd9})
    ) chain (
      .select, .first(first_value), .second(second_value), .operand, .result, .carry
    );

    always_ff @(posedge clk) begin
      if (first[1])      neighbour[d*HW +: HW] <= '0;
      else if (valid[1]) neighbour[d*HW +: HW] <= {carry[4], result[4][PW-1:0]};
      raw[d*HW +: HW] <= result[5];
      take_own[d]     <= carry[1];
      if (valid[3]) level[d*PW +: PW] <= result[6][PW-1:0];
    end
  end

  assign path = level;

  // LOOK-AHEAD MINIMUM
  // min over d of L(x) = min(min over d of H - min L(x - 1), P2 + min C). The tree therefore
  // works on H, two clocks before L(x) exists, and the loop through the tree spans two pixels.
  // The bound K + m(x - 1) joins the tree after its first two levels as one more candidate per
  // output of the cost tree, and the bound minus m(x - 1) is K itself.
  logic [FIRST_COUNT*HW-1:0]     first_low;
  logic [COST_COUNT*(HW+1)-1:0]  bound;                      // min C + m(x - 1) + P2
  logic [JOIN_COUNT*(HW+1)-1:0]  joined;
  logic [FINAL_COUNT*(HW+1)-1:0] candidate;
  logic [PW-1:0] previous;                                   // m(x - 1)
  logic [HW-1:0] offset;                                     // P2 - m(x - 1), modulo 2**HW

  sgm_min_tree #(.COUNT(NH), .WIDTH(HW), .LEVELS(2), .LEVELS_PER_STAGE(2)) raw_tree (
    .clk, .in_value(raw), .out_value(first_low)
  );

  assign previous = minimum_copy[PW-1:0];

  always_ff @(posedge clk) begin
    for (int i = 0; i < COST_COUNT; i++)
      bound[i*(HW+1) +: HW+1] <= (HW+1)'(cost_low[i*COST_BITS +: COST_BITS]) + (HW+1)'(ceiling_copy[HW-1:0]);
    offset <= HW'(p2[8:0]) - HW'(previous);
  end

  always_comb begin
    for (int i = 0; i < FIRST_COUNT; i++) joined[i*(HW+1) +: HW+1] = (HW+1)'(first_low[i*HW +: HW]);
    for (int i = 0; i < COST_COUNT; i++)  joined[(FIRST_COUNT+i)*(HW+1) +: HW+1] = bound[i*(HW+1) +: HW+1];
  end

  sgm_min_tree #(.COUNT(JOIN_COUNT), .WIDTH(HW+1), .LEVELS(2), .LEVELS_PER_STAGE(2)) join_tree (
    .clk, .in_value(joined), .out_value(candidate)
  );

  // Every compare of the last step has its own short carry chain, so that synthesis cannot turn
  // it into a ripple of LUTs. Exactly one candidate is taken.
  logic [FINAL_COUNT-1:0] greater [FINAL_COUNT];             // candidate i above candidate j
  logic [FINAL_COUNT-1:0] taken;
  logic [FINAL_COUNT-1:0][PW-1:0] difference;                // candidate - m(x - 1)
  logic [FINAL_COUNT-1:0][HW-1:0] raised;                    // candidate - m(x - 1) + P2

  /* verilator lint_off PINCONNECTEMPTY */  // compares give no result bits
  for (genvar i = 0; i < FINAL_COUNT; i++) begin : final_compare
    for (genvar j = i + 1; j < FINAL_COUNT; j++) begin : pair
      sgm_chain #(.SEGMENTS(1), .WIDTH_MAX(HW+1), .KIND({GREATER}), .WIDTH({5'(HW+1)})) compare (
        .select(1'b1), .first(candidate[i*(HW+1) +: HW+1]), .second('1),
        .operand(candidate[j*(HW+1) +: HW+1]), .result(), .carry(greater[i][j])
      );
    end
  end
  /* verilator lint_on PINCONNECTEMPTY */

  always_comb begin
    for (int i = 0; i < FINAL_COUNT; i++) begin
      taken[i] = 1'b1;
      for (int j = 0; j < i; j++)               taken[i] &= greater[j][i];
      for (int j = i + 1; j < FINAL_COUNT; j++) taken[i] &= !greater[i][j];
      difference[i] = candidate[i*(HW+1) +: PW] - previous;
      raised[i]     = candidate[i*(HW+1) +: HW] + offset;
    end
  end

  // MINIMUM COPIES
  // Each copy gathers m(x) and m(x) + P2 from the taken candidate in its own two levels of LUTs
  // next to it, so that the broadcast from the compares carries the choice and not its result.
  // The LUTs are instantiated and kept, because synthesis would otherwise share them between the
  // copies.
  localparam int FIRST_LUTS = (FINAL_COUNT + 1) / 2;
  localparam logic [15:0] TWO_TERMS = 16'hF888;              // A & B | C & D
  localparam logic [15:0] ANY       = 16'hFFFE;              // A | B | C | D

  logic [2*FIRST_LUTS-1:0] term_select;
  logic [2*FIRST_LUTS-1:0][PW+HW-1:0] term_value;

  always_comb begin
    term_select = '0;
    term_value  = '0;
    for (int i = 0; i < FINAL_COUNT; i++) begin
      term_select[i] = taken[i];
      term_value[i]  = {raised[i], difference[i]};
    end
  end

  for (genvar g = 0; g < GROUPS; g++) begin : group
    logic [PW+HW-1:0] copy_next;

    for (genvar b = 0; b < PW + HW; b++) begin : position
      logic [3:0] partial;
      assign partial[3:FIRST_LUTS] = '0;

      for (genvar k = 0; k < FIRST_LUTS; k++) begin : pair
        (* keep *)
        LUT4 #(.INIT(TWO_TERMS)) terms (
          .A(term_select[2*k]),   .B(term_value[2*k][b]),
          .C(term_select[2*k+1]), .D(term_value[2*k+1][b]),
          .Z(partial[k])
        );
      end

      (* keep *)
      LUT4 #(.INIT(ANY)) gather (.A(partial[0]), .B(partial[1]), .C(partial[2]), .D(partial[3]), .Z(copy_next[b]));
    end

    always_ff @(posedge clk) begin
      if (first[2]) begin
        minimum_copy[g*PW +: PW] <= '0;
        ceiling_copy[g*HW +: HW] <= '1;
      end else if (valid[5]) begin
        minimum_copy[g*PW +: PW] <= copy_next[PW-1:0];
        ceiling_copy[g*HW +: HW] <= copy_next[PW +: HW];
      end
    end
  end

endmodule
