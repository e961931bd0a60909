// Four-path semi-global aggregation of the combined matching cost.
module sgm
  import alphard_pkg::*;
#(
  parameter int SIDE_BITS = 1
) (
  input  logic clk, rst,
  input  logic [8:0] p1, p2,
  input  logic in_valid,
  input  logic [COL_BITS-1:0] in_x,
  input  logic [ROW_BITS-1:0] in_y,
  input  logic [NUM_HYPOTHESES*COST_BITS-1:0] in_cost,
  input  logic [SIDE_BITS-1:0] in_side,
  output logic out_valid,
  output logic [COL_BITS-1:0] out_x,
  output logic [ROW_BITS-1:0] out_y,
  output logic [NUM_HYPOTHESES*SUM_BITS-1:0] out_sum,
  output logic [SIDE_BITS-1:0] out_side
);

  localparam int NH = NUM_HYPOTHESES;
  localparam int PW = PATH_BITS;
  localparam int LATENCY = 8;                                // clocks from the input register to out_sum
  localparam int GROUPS  = (NH + 7) / 8;                     // lanes share a penalty copy in groups of 8

  // INPUT REGISTER
  logic                    pixel_valid;
  logic [COL_BITS-1:0]     x;
  logic [ROW_BITS-1:0]     y;
  logic [SIDE_BITS-1:0]    side;
  logic [NH*COST_BITS-1:0] cost;
  logic                    first_row, first_column, last_column;

  always_ff @(posedge clk or posedge rst) begin
    if (rst) pixel_valid <= 1'b0;
    else     pixel_valid <= in_valid;
  end

  always_ff @(posedge clk) begin
    if (in_valid) begin
      x            <= in_x;
      y            <= in_y;
      side         <= in_side;
      cost         <= in_cost;
      first_row    <= in_y == '0;
      first_column <= in_x == '0;
      last_column  <= in_x == COL_BITS'(IMAGE_WIDTH - 1);
    end
  end

  // PENALTY COPIES
  // The penalties reach every lane, so each group of 8 lanes gets its own register. The
  // copies form a shift chain because parallel copies of one register are merged by
  // synthesis. P1 and P2 only change between frames, so the few clocks of skew are harmless.
  logic [8:0] penalty_small [2*GROUPS];
  logic [8:0] penalty_large [GROUPS+1];
  logic [GROUPS*9-1:0] horizontal_small, horizontal_large, vertical_small;

  always_ff @(posedge clk) begin
    penalty_small[0] <= p1;
    penalty_large[0] <= p2;
    for (int i = 1; i < 2*GROUPS; i++) penalty_small[i] <= penalty_small[i-1];
    for (int i = 1; i <= GROUPS; i++)  penalty_large[i] <= penalty_large[i-1];
  end

  for (genvar g = 0; g < GROUPS; g++) begin : penalty_group
    assign horizontal_small[g*9 +: 9] = penalty_small[g];
    assign horizontal_large[g*9 +: 9] = penalty_large[g];
    assign vertical_small[g*9 +: 9]   = penalty_small[GROUPS + g];
  end

  // PATHS AND SUM
  // The vertical paths arrive on three successive clocks, the first of them while the
  // horizontal result of the same pixel is still held.
  logic [NH*PW-1:0] horizontal;
  logic [LATENCY:1] stage;

  always_ff @(posedge clk or posedge rst) begin
    if (rst) stage <= '0;
    else     stage <= {stage[LATENCY-1:1], pixel_valid};
  end

  // Stage C of the left-to-right path and the vertical paths take the cost after the input
  // register has moved on to the next pixel.
  logic [NH*COST_BITS-1:0] cost_held;

  always_ff @(posedge clk) begin
    if (stage[2]) cost_held <= cost;
  end

  sgm_horizontal horizontal_path (
    .clk, .rst, .p1(horizontal_small), .p2(horizontal_large),
    .pixel_valid, .restart(first_column), .cost, .cost_held,
    .path(horizontal)
  );

  sgm_vertical vertical_paths (
    .clk, .rst, .p1(vertical_small), .p2(penalty_large[GROUPS]),
    .pixel_valid, .x, .first_row, .first_column, .last_column, .cost_held,
    .take_level(stage[5]), .level(horizontal), .sum(out_sum)
  );

  // SIDE BAND
  logic [COL_BITS-1:0]  x_delay    [1:LATENCY];
  logic [ROW_BITS-1:0]  y_delay    [1:LATENCY];
  logic [SIDE_BITS-1:0] side_delay [1:LATENCY];

  always_ff @(posedge clk) begin
    x_delay[1]    <= x;
    y_delay[1]    <= y;
    side_delay[1] <= side;
    for (int i = 2; i <= LATENCY; i++) begin
      x_delay[i]    <= x_delay[i-1];
      y_delay[i]    <= y_delay[i-1];
      side_delay[i] <= side_delay[i-1];
    end
  end

  assign out_valid = stage[LATENCY];
  assign out_x     = x_delay[LATENCY];
  assign out_y     = y_delay[LATENCY];
  assign out_side  = side_delay[LATENCY];

endmodule
