// Left-to-right SGM path, one pixel every three clocks.
module sgm_horizontal
  import alphard_pkg::*;
(
  input  logic clk, rst,
  input  logic [(NUM_HYPOTHESES+7)/8*9-1:0] p1, p2,          // one copy per group of 8 lanes
  input  logic pixel_valid,                                  // first clock of a pixel
  input  logic restart,                                      // pixel at x = 0
  input  logic [NUM_HYPOTHESES*COST_BITS-1:0] cost,          // held for three clocks
  output logic [NUM_HYPOTHESES*PATH_BITS-1:0] path           // valid 4 to 6 clocks after pixel_valid
);

  localparam int NH = NUM_HYPOTHESES;
  localparam int PW = PATH_BITS;
  localparam int HW = PATH_BITS + 1;                         // path plus cost, below 2 * 2**PATH_BITS
  localparam int FINAL_COUNT = (NH + 15) / 16;               // tree outputs left for the last step
  localparam int COST_COUNT  = (NH + 63) / 64;
  localparam int GROUPS      = (NH + 7) / 8;

  // CONTROL
  logic [5:1] valid, first;                                  // clocks 1 to 5 of a pixel

  always_ff @(posedge clk or posedge rst) begin
    if (rst) begin
      valid <= '0;
      first <= '0;
    end else begin
      valid <= {valid[4:1], pixel_valid};
      first <= {first[4:1], pixel_valid & restart};
    end
  end

  // MINIMUM COST AND CLAMP
  // K = P2 + min C bounds the minimum of the new path vector from above.
  logic [COST_COUNT*COST_BITS-1:0] cost_low;
  logic [COST_BITS-1:0] cost_min;
  logic [PW-1:0] clamp_min, clamp_min_late;
  logic [NH*PW-1:0] clamp;                                   // C + P2 per lane

  sgm_min_tree #(.COUNT(NH), .WIDTH(COST_BITS), .LEVELS_PER_STAGE(2), .STAGES(3)) cost_tree (
    .clk, .in_value(cost), .out_value(cost_low)
  );

  always_comb begin
    cost_min = cost_low[COST_BITS-1:0];
    for (int i = 1; i < COST_COUNT; i++)
      if (cost_low[i*COST_BITS +: COST_BITS] < cost_min) cost_min = cost_low[i*COST_BITS +: COST_BITS];
  end

  always_ff @(posedge clk) begin
    clamp_min      <= PW'(p2[8:0]) + PW'(cost_min);
    clamp_min_late <= clamp_min;
    for (int d = 0; d < NH; d++)
      clamp[d*PW +: PW] <= PW'(p2[d/8*9 +: 9]) + PW'(cost[d*COST_BITS +: COST_BITS]);
  end

  // LOOP STATE
  logic [NH*PW-1:0] level;                                   // L(x - 1)
  logic [PW-1:0]    minimum;                                 // min over d of L(x - 1)
  logic [PW-1:0]    minimum_next;

  // STAGE A: NEIGHBOUR TERM
  // A restart clears the neighbour term, so stage B then selects zero and H = C.
  logic [NH*HW-1:0] neighbour;                               // min(L(d-1), L(d+1)) + P1
  logic [NH*HW-1:0] raw;                                     // H = min(L(d), neighbour) + C

  for (genvar d = 0; d < NH; d++) begin : lane
    localparam int LOWER = d > 0 ? d - 1 : d + 1;
    localparam int UPPER = d < NH - 1 ? d + 1 : d - 1;

    logic [PW-1:0] lower, upper;
    logic [HW-1:0] neighbour_next, own, raw_next;

    assign lower = level[LOWER*PW +: PW];
    assign upper = level[UPPER*PW +: PW];

    sgm_select_add #(.WIDTH(PW), .SUM_WIDTH(HW)) neighbour_sum (
      .select(upper < lower), .when_set(upper), .when_clear(lower),
      .addend(p1[d/8*9 +: 9]), .sum(neighbour_next)
    );

    always_ff @(posedge clk) begin
      if (first[1]) neighbour[d*HW +: HW] <= '0;
      else          neighbour[d*HW +: HW] <= neighbour_next;
    end

    // STAGE B: UNCLAMPED SUM
    assign own = HW'(level[d*PW +: PW]);

    sgm_select_add #(.WIDTH(HW), .SUM_WIDTH(HW)) raw_sum (
      .select(own < neighbour[d*HW +: HW]), .when_set(own), .when_clear(neighbour[d*HW +: HW]),
      .addend(HW'(cost[d*COST_BITS +: COST_BITS])), .sum(raw_next)
    );

    always_ff @(posedge clk) raw[d*HW +: HW] <= raw_next;
  end

  // STAGE C: NORMALIZE AND CLAMP
  // Every group of 8 lanes has its own copy of the minimum, already cleared for a restart, to
  // keep the broadcast short. The copy loads in the clock in which the previous pixel makes its
  // minimum, which is clock 2 of this pixel. Keep stops synthesis from merging the copies.
  logic [GROUPS*PW-1:0] minimum_copy;

  for (genvar g = 0; g < GROUPS; g++) begin : group
    (* keep *)
    always_ff @(posedge clk) begin
      if (first[2])      minimum_copy[g*PW +: PW] <= '0;
      else if (valid[5]) minimum_copy[g*PW +: PW] <= minimum_next;
    end
  end

  always_ff @(posedge clk) begin
    if (valid[3])
      for (int d = 0; d < NH; d++) begin
        logic [HW-1:0] shifted;
        shifted = raw[d*HW +: HW] - HW'(minimum_copy[d/8*PW +: PW]);
        level[d*PW +: PW] <= (shifted < HW'(clamp[d*PW +: PW])) ? shifted[PW-1:0] : clamp[d*PW +: PW];
      end
  end

  assign path = level;

  // LOOK-AHEAD MINIMUM
  // min over d of L(x) = min(min over d of H - min L(x - 1), P2 + min C). The tree therefore
  // works on H, two clocks before L(x) exists, and the loop through the tree spans two pixels.
  logic [FINAL_COUNT*HW-1:0] candidate;
  logic [HW:0] bound;                                        // K + min L(x - 1)
  logic [PW-1:0] previous_d, previous_e;

  sgm_min_tree #(.COUNT(NH), .WIDTH(HW), .LEVELS_PER_STAGE(2), .STAGES(2)) raw_tree (
    .clk, .in_value(raw), .out_value(candidate)
  );

  assign previous_d = first[4] ? '0 : minimum;
  assign previous_e = first[5] ? '0 : minimum;

  always_ff @(posedge clk) bound <= (HW+1)'(clamp_min) + (HW+1)'(previous_d);

  always_comb begin
    minimum_next = clamp_min_late;
    for (int i = 0; i < FINAL_COUNT; i++) begin
      logic          wins;
      logic [HW-1:0] value;
      logic [PW-1:0] difference;
      value = candidate[i*HW +: HW];
      wins  = 1'b1;
      for (int j = 0; j < FINAL_COUNT; j++) begin
        if (j < i && !(value <  candidate[j*HW +: HW])) wins = 1'b0;
        if (j > i && !(value <= candidate[j*HW +: HW])) wins = 1'b0;
      end
      difference = value[PW-1:0] - previous_e;
      if (wins && (HW+1)'(value) <= bound) minimum_next = difference;
    end
  end

  always_ff @(posedge clk) begin
    if (valid[5]) minimum <= minimum_next;
  end

endmodule
