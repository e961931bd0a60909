// Down-right, down and down-left SGM paths on one shared set of lanes, and the sum of all four.
module sgm_vertical
  import alphard_pkg::*;
  import sgm_pkg::*;
(
  input  logic clk, rst,
  input  logic [(NUM_HYPOTHESES+7)/8*9-1:0] p1,              // one copy per group of 8 lanes
  input  logic [8:0] p2,
  input  logic pixel_valid,                                  // first clock of a pixel
  input  logic [COL_BITS-1:0] x,                             // held for three clocks
  input  logic first_row, first_column, last_column,         // held for three clocks
  input  logic [NUM_HYPOTHESES*COST_BITS-1:0] cost_held,     // 3 to 5 clocks after pixel_valid
  input  logic take_level,                                   // 5 clocks after pixel_valid
  input  logic [NUM_HYPOTHESES*PATH_BITS-1:0] level,         // left-to-right path
  output logic [NUM_HYPOTHESES*SUM_BITS-1:0] sum             // S, 8 clocks after pixel_valid
);

  localparam int NH = NUM_HYPOTHESES;
  localparam int PW = PATH_BITS;
  localparam int HW = PATH_BITS + 1;
  localparam int ADDR_BITS   = 11;                           // 2048 words, pixel x of path r at 3x + r
  localparam int TREE_STAGES = ($clog2(NH) + 1) / 2;
  localparam int TREE_LEVELS = $clog2(NH) - 1;               // leaves two candidates for the last step
  localparam int WRITE_DELAY = 6 + TREE_STAGES;              // address issue to write clock

  // CONTROL
  // Phase counts the three paths of a pixel, so every datapath stage below is one path per clock.
  logic [1:0] phase;
  logic       issue;
  logic [WRITE_DELAY:1] busy;
  logic [3:1] start;

  always_ff @(posedge clk or posedge rst) begin
    if (rst) begin
      phase <= '0;
      busy  <= '0;
      start <= '0;
    end else begin
      if (pixel_valid)    phase <= 2'd1;
      else if (phase != 0) phase <= (phase == 2'd2) ? 2'd0 : phase + 2'd1;
      busy  <= {busy[WRITE_DELAY-1:1], issue};
      start <= {start[2:1], pixel_valid};
    end
  end

  assign issue = pixel_valid || phase != 0;

  // ADDRESSES AND RESTARTS
  // The read address is a register, loaded with 3x - 3 and stepped by 4 to reach 3x - 3, 3x + 1
  // and 3x + 5, because it fans out to every block RAM.
  logic [ADDR_BITS-1:0] base, read_address;
  logic [ADDR_BITS-1:0] write_address [1:WRITE_DELAY];
  logic                 restart [1:3];

  assign base = ADDR_BITS'(x) + (ADDR_BITS'(x) << 1);

  always_ff @(posedge clk) begin
    if (pixel_valid) read_address <= base - ADDR_BITS'(3);
    else             read_address <= read_address + ADDR_BITS'(4);
  end

  always_ff @(posedge clk) begin
    write_address[1] <= base + ADDR_BITS'(phase);
    for (int i = 2; i <= WRITE_DELAY; i++) write_address[i] <= write_address[i-1];

    case (phase)
      2'd1:    restart[1] <= first_row;
      2'd2:    restart[1] <= first_row | last_column;
      default: restart[1] <= first_row | first_column;
    endcase
    restart[2] <= restart[1];
    restart[3] <= restart[2];
  end

  // PREVIOUS ROW
  // The row holds min(Ln, P2) rather than Ln. The path cost is the same, because the neighbour
  // term then never exceeds P2 and the P2 term of the recursion drops out.
  logic [NH*PW-1:0] row [2**ADDR_BITS];
  logic [NH*PW-1:0] read_data, previous;
  logic [NH*PW-1:0] write_data;

  always_ff @(posedge clk) begin
    read_data <= row[read_address];
    if (busy[WRITE_DELAY]) row[write_address[WRITE_DELAY]] <= write_data;
  end

  always_ff @(posedge clk) previous <= read_data;

  // PATH COST
  // The cost of a pixel is held once more so that all three paths see it.
  logic [NH*COST_BITS-1:0] cost_late;

  always_ff @(posedge clk) begin
    if (start[3]) cost_late <= cost_held;
  end

  // NORMALIZATION
  // The last tree level also gives the minimum plus P2, so the write can clamp without an adder.
  logic [2*PW-1:0]  candidate;
  logic [PW-1:0]    low, high;
  logic [PW-1:0]    minimum;
  logic [HW-1:0]    ceiling;                                 // minimum + P2
  logic [NH*PW-1:0] path;
  logic [NH*PW-1:0] delayed [1:TREE_STAGES];

  sgm_min_tree #(.COUNT(NH), .WIDTH(PW), .LEVELS(TREE_LEVELS), .LEVELS_PER_STAGE(2)) path_tree (
    .clk, .in_value(path), .out_value(candidate)
  );

  assign {high, low} = candidate;

  always_ff @(posedge clk) begin
    minimum <= high < low ? high : low;
    ceiling <= high < low ? HW'(high) + HW'(p2) : HW'(low) + HW'(p2);
  end

  always_ff @(posedge clk) begin
    delayed[1] <= path;
    for (int i = 2; i <= TREE_STAGES; i++) delayed[i] <= delayed[i-1];
  end

  // LANES
  // Stage 1 takes the neighbour term, stage 2 the path cost C + min(Ln(d), neighbour). A restart
  // clears both registers, so the path cost is C. The write stage stores min(delayed, ceiling)
  // minus the minimum, and the sum adds the left-to-right path, then the three vertical ones.
  logic [NH*PW-1:0] neighbour, own;

  for (genvar d = 0; d < NH; d++) begin : lane
    localparam int LOWER = d > 0 ? d - 1 : d + 1;
    localparam int UPPER = d < NH - 1 ? d + 1 : d - 1;
    localparam int G = d / 8;

    logic [PW-1:0] lower, upper, late;
    logic [6:0]        select;
    /* verilator lint_off UNUSEDSIGNAL */  // results of the compares, carries of the adds
    logic [6:0][SUM_BITS-1:0] first_value, second_value, operand, result;
    logic [6:0]        carry;
    /* verilator lint_on UNUSEDSIGNAL */

    assign lower = previous[LOWER*PW +: PW];
    assign upper = previous[UPPER*PW +: PW];
    assign late  = delayed[TREE_STAGES][d*PW +: PW];

    // Compares come first in the chain and take only registers, because every sum output of a
    // chain is timed as if the carry ran through all the halves below it.
    // stage 1: lower > upper
    assign select[0]       = 1'b1;
    assign first_value[0]  = SUM_BITS'(lower);
    assign second_value[0] = '1;
    assign operand[0]      = SUM_BITS'(upper);

    // stage 2: Ln(d) > neighbour
    assign select[1]       = 1'b1;
    assign first_value[1]  = SUM_BITS'(own[d*PW +: PW]);
    assign second_value[1] = '1;
    assign operand[1]      = SUM_BITS'(neighbour[d*PW +: PW]);

    // write: ceiling > delayed
    assign select[2]       = 1'b1;
    assign first_value[2]  = SUM_BITS'(ceiling);
    assign second_value[2] = '1;
    assign operand[2]      = SUM_BITS'(late);

    // stage 1: the smaller neighbour plus P1
    assign select[3]       = carry[0];
    assign first_value[3]  = SUM_BITS'(upper);
    assign second_value[3] = SUM_BITS'(lower);
    assign operand[3]      = SUM_BITS'(p1[G*9 +: 9]);

    // stage 2: the smaller of Ln(d) and the neighbour term, plus C
    assign select[4]       = carry[1];
    assign first_value[4]  = SUM_BITS'(neighbour[d*PW +: PW]);
    assign second_value[4] = SUM_BITS'(own[d*PW +: PW]);
    assign operand[4]      = SUM_BITS'(cost_late[d*COST_BITS +: COST_BITS]);

    // write: the smaller of delayed and ceiling, minus the minimum
    assign select[5]       = carry[2];
    assign first_value[5]  = SUM_BITS'(late);
    assign second_value[5] = SUM_BITS'(ceiling);
    assign operand[5]      = SUM_BITS'(minimum);

    // sum of the four paths
    assign select[6]       = take_level;
    assign first_value[6]  = SUM_BITS'(level[d*PW +: PW]);
    assign second_value[6] = sum[d*SUM_BITS +: SUM_BITS];
    assign operand[6]      = SUM_BITS'(path[d*PW +: PW]);

    sgm_chain #(
      .SEGMENTS(7), .WIDTH_MAX(SUM_BITS),
      .KIND({GREATER, GREATER, GREATER, ADD, ADD, SUBTRACT, ADD}),
      .WIDTH({5'd9, 5'd9, 5'd10, 5'd9, 5'd9, 5'd9, 5'd11})
    ) chain (
      .select, .first(first_value), .second(second_value), .operand, .result, .carry
    );

    always_ff @(posedge clk) begin
      if (restart[3]) begin
        own[d*PW +: PW]       <= '0;
        neighbour[d*PW +: PW] <= '0;
      end else begin
        own[d*PW +: PW]       <= previous[d*PW +: PW];
        neighbour[d*PW +: PW] <= result[3][PW-1:0];
      end
      path[d*PW +: PW]           <= result[4][PW-1:0];
      write_data[d*PW +: PW]     <= result[5][PW-1:0];
      sum[d*SUM_BITS +: SUM_BITS] <= result[6];
    end
  end

endmodule
