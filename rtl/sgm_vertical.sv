// Down-right, down and down-left SGM paths on one shared set of lanes.
module sgm_vertical
  import alphard_pkg::*;
(
  input  logic clk, rst,
  input  logic [(NUM_HYPOTHESES+7)/8*9-1:0] p1, p2,          // one copy per group of 8 lanes
  input  logic load,                                         // input register loads a pixel
  input  logic [COL_BITS-1:0] load_x,
  input  logic pixel_valid,                                  // first clock of a pixel
  input  logic [COL_BITS-1:0] x,                             // held for three clocks
  input  logic first_row, first_column, last_column,         // held for three clocks
  input  logic [NUM_HYPOTHESES*COST_BITS-1:0] cost,          // held for three clocks
  output logic [NUM_HYPOTHESES*PATH_BITS-1:0] path           // paths 1, 2, 3 at 5, 6, 7 clocks after pixel_valid
);

  localparam int NH = NUM_HYPOTHESES;
  localparam int PW = PATH_BITS;
  localparam int HW = PATH_BITS + 1;
  localparam int ADDR_BITS   = 11;                           // 2048 words, pixel x of path r at 3x + r
  localparam int TREE_STAGES = ($clog2(NH) + 1) / 2;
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
  // The read address is a register, loaded with the input pixel and stepped by 4 to reach
  // 3x - 3, 3x + 1 and 3x + 5, because it fans out to every block RAM.
  logic [ADDR_BITS-1:0] base, read_address;
  logic [ADDR_BITS-1:0] write_address [1:WRITE_DELAY];
  logic                 restart [1:3];

  always_ff @(posedge clk) begin
    if (load) read_address <= ADDR_BITS'(load_x) + (ADDR_BITS'(load_x) << 1) - ADDR_BITS'(3);
    else      read_address <= read_address + ADDR_BITS'(4);
  end

  assign base = ADDR_BITS'(x) + (ADDR_BITS'(x) << 1);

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
  logic [NH*PW-1:0] row [2**ADDR_BITS];
  logic [NH*PW-1:0] read_data, previous;
  logic [NH*PW-1:0] write_data;

  always_ff @(posedge clk) begin
    read_data <= row[read_address];
    if (busy[WRITE_DELAY]) row[write_address[WRITE_DELAY]] <= write_data;
  end

  always_ff @(posedge clk) previous <= read_data;

  // PATH COST
  // The cost of a pixel is held from its third clock so that all three paths see it.
  logic [NH*COST_BITS-1:0] cost_held, cost_late;

  always_ff @(posedge clk) begin
    if (start[2]) cost_held <= cost;
    if (start[3]) cost_late <= cost_held;
  end

  // LANES
  logic [NH*HW-1:0] neighbour;
  logic [NH*PW-1:0] own, smooth;

  always_ff @(posedge clk) own <= previous;

  for (genvar d = 0; d < NH; d++) begin : lane
    localparam int LOWER = d > 0 ? d - 1 : d + 1;
    localparam int UPPER = d < NH - 1 ? d + 1 : d - 1;

    logic [PW-1:0] lower, upper, ceiling, value;
    logic [HW-1:0] neighbour_next;
    logic [PW-1:0] path_next;

    // neighbour term
    assign lower = previous[LOWER*PW +: PW];
    assign upper = previous[UPPER*PW +: PW];

    sgm_select_add #(.WIDTH(PW), .SUM_WIDTH(HW)) neighbour_sum (
      .select(upper < lower), .when_set(upper), .when_clear(lower),
      .addend(p1[d/8*9 +: 9]), .sum(neighbour_next)
    );

    always_ff @(posedge clk) neighbour[d*HW +: HW] <= neighbour_next;

    // smoothness term
    assign value = (neighbour[d*HW +: HW] < HW'(own[d*PW +: PW])) ? neighbour[d*HW +: PW] : own[d*PW +: PW];

    always_ff @(posedge clk) begin
      if (restart[3]) smooth[d*PW +: PW] <= '0;
      else            smooth[d*PW +: PW] <= value;
    end

    // path cost
    assign ceiling = p2[d/8*9 +: 9];

    sgm_select_add #(.WIDTH(PW), .SUM_WIDTH(PW)) path_sum (
      .select(ceiling < smooth[d*PW +: PW]), .when_set(ceiling), .when_clear(smooth[d*PW +: PW]),
      .addend(PW'(cost_late[d*COST_BITS +: COST_BITS])), .sum(path_next)
    );

    always_ff @(posedge clk) path[d*PW +: PW] <= path_next;
  end

  // NORMALIZATION
  logic [PW-1:0]    minimum;
  logic [NH*PW-1:0] delayed [1:TREE_STAGES];

  sgm_min_tree #(.COUNT(NH), .WIDTH(PW), .LEVELS_PER_STAGE(2), .STAGES(TREE_STAGES)) path_tree (
    .clk, .in_value(path), .out_value(minimum)
  );

  always_ff @(posedge clk) begin
    delayed[1] <= path;
    for (int i = 2; i <= TREE_STAGES; i++) delayed[i] <= delayed[i-1];
    for (int d = 0; d < NH; d++)
      write_data[d*PW +: PW] <= delayed[TREE_STAGES][d*PW +: PW] - minimum;
  end

endmodule
