// One integer-shift SAD lane, time shared by the three shift groups.
module cost_sad
  import alphard_pkg::*;
  import cost_pkg::*;
(
  input  logic clk,

  input  cost_t       reference_pixels [7],     // window column, invalid pixels as 0
  input  cost_t       partner_complement [7],   // partner pixels inverted, as the taps hold them
  input  logic        partner_ok,        // all seven partner pixels valid
  input  logic        clear_sum,         // empties the running sums
  input  logic [2:0]  cost_shift,
  output logic [10:0] column,            // column sum, three clocks after the inputs
  input  logic [10:0] old_column,        // column sum 21 clocks before column
  output cost_t       sad,               // six clocks after the inputs
  output logic        sad_available
);

  // The sums of the lane share three carry chains of CCU2C cells, one field
  // per sum, because the packer adds four LUTs to every chain. A separator
  // bit between two fields propagates nothing: it generates the carry into
  // the field above, and its sum is the carry out of the field below. The
  // chains are placed by hand because every bit can then have a LUT function
  // of its own, which takes the ones' complement of a difference inside the
  // adder.
  localparam logic [15:0] FLIP_TWO = 16'h9669;   // (a ^ ~b) + (c ^ d)
  localparam logic [15:0] FLIP_ONE = 16'h0069;   // (a ^ ~b) + c, with d low

  // ABSOLUTE DIFFERENCES
  // Field i is reference + ~partner + 1 and its carry out says that the
  // difference is not negative. A negative difference is kept in ones'
  // complement and its +1 enters the column sum as a carry. The last level
  // of the column sum sits on top of this chain.
  localparam int TOP_BASE        = 7 * 9 + 1;
  localparam int DIFFERENCE_BITS = TOP_BASE + 11;

  function automatic logic [16*DIFFERENCE_BITS-1:0] difference_functions();
    logic [16*DIFFERENCE_BITS-1:0] functions = '0;
    for (int i = 0; i < 7; i++) begin
      functions[16*9*i +: 16] = CHAIN_CARRY_NOT;
      for (int j = 1; j <= 8; j++) functions[16*(9*i+j) +: 16] = CHAIN_ADD;
    end
    functions[16*(TOP_BASE-1) +: 16] = CHAIN_CARRY;
    for (int j = 0; j < 10; j++) functions[16*(TOP_BASE+j) +: 16] = CHAIN_ADD;
    functions[16*(DIFFERENCE_BITS-1) +: 16] = CHAIN_CARRY;
    return functions;
  endfunction

  logic [DIFFERENCE_BITS-1:0] difference_a, difference_b, difference_d;
  /* verilator lint_off UNUSEDSIGNAL */
  logic [DIFFERENCE_BITS-1:0] difference_sum;   // the lowest separator sum is unused
  /* verilator lint_on UNUSEDSIGNAL */
  logic [9:0] half_sum [2];
  cost_t      difference [7];
  logic [6:0] not_negative, negative;
  logic       ok_1;

  always_comb begin
    difference_a = '0;
    difference_b = '0;
    difference_d = '1;
    for (int i = 0; i < 7; i++) begin
      difference_a[9*i+1 +: 8] = reference_pixels[i];
      difference_b[9*i+1 +: 8] = partner_complement[i];
    end
    difference_a[TOP_BASE +: 10] = half_sum[0];
    difference_b[TOP_BASE +: 10] = half_sum[1];
  end

  cost_chain #(.BITS(DIFFERENCE_BITS), .FUNCTIONS(difference_functions())) u_difference (
    .a (difference_a), .b (difference_b), .c ('0), .d (difference_d), .sum (difference_sum)
  );

  always_ff @(posedge clk) begin
    for (int i = 0; i < 7; i++) begin
      difference[i]   <= difference_sum[9*i+1 +: 8];
      not_negative[i] <= difference_sum[9*i+9];
      negative[i]     <= !difference_sum[9*i+9];
    end
    ok_1   <= partner_ok;
    column <= difference_sum[TOP_BASE +: 11];
  end

  // COLUMN SUM
  // The low chain adds the pair sums of one column (bottom) and forms the
  // pair sums of the next (top), taking each difference in ones' complement
  // inside the adder. Its lowest fields feed the top field of the difference
  // chain in the same clock. The +1 of the seven negative differences enter
  // as the carries of six fields and as the low bit of one operand.
  localparam int LOW_BITS = 20 + 4 * 9 + 1;

  function automatic logic [16*LOW_BITS-1:0] low_functions();
    logic [16*LOW_BITS-1:0] functions = '0;
    for (int f = 0; f < 2; f++) begin
      functions[16*10*f +: 16] = CHAIN_CARRY_NOT;
      for (int j = 1; j <= 9; j++) functions[16*(10*f+j) +: 16] = CHAIN_ADD;
    end
    for (int f = 0; f < 4; f++) begin
      functions[16*(20+9*f) +: 16] = CHAIN_CARRY_NOT;
      for (int j = 1; j <= 8; j++) functions[16*(20+9*f+j) +: 16] = f < 3 ? FLIP_TWO : FLIP_ONE;
    end
    functions[16*(LOW_BITS-1) +: 16] = CHAIN_CARRY;
    return functions;
  endfunction

  logic [LOW_BITS-1:0] low_a, low_b, low_c, low_d;
  logic [LOW_BITS-1:0] low_sum;
  logic [8:0]  pair_sum [4];
  logic [1:0]  not_negative_2;
  logic        ok_2, ok_3;

  always_comb begin
    low_a = '0;
    low_b = '0;
    low_c = '0;
    low_d = '1;

    // p0 + p1 + n5 and p2 + p3 + n6
    low_a[0]          = not_negative_2[0];
    low_a[1 +: 9]     = pair_sum[0];
    low_b[1 +: 9]     = pair_sum[1];
    low_a[10]         = not_negative_2[1];
    low_a[11 +: 9]    = pair_sum[2];
    low_b[11 +: 9]    = pair_sum[3];

    // x0 + x1 + n0, x2 + x3 + n1, x4 + x5 + n2 and x6 + n4 + n3, x = d ^ n
    for (int f = 0; f < 4; f++) begin
      low_a[20 + 9*f] = not_negative[f];
      for (int j = 0; j < 8; j++) begin
        low_a[21 + 9*f + j] = difference[2*f][j];
        low_b[21 + 9*f + j] = not_negative[2*f];
        if (f < 3) begin
          low_c[21 + 9*f + j] = difference[2*f+1][j];
          low_d[21 + 9*f + j] = negative[2*f+1];
        end else begin
          low_d[21 + 9*f + j] = 1'b0;
        end
      end
    end
    low_c[48] = negative[4];
  end

  cost_chain #(.BITS(LOW_BITS), .FUNCTIONS(low_functions())) u_low (
    .a (low_a), .b (low_b), .c (low_c), .d (low_d), .sum (low_sum)
  );

  always_comb begin
    half_sum[0] = low_sum[10:1];
    half_sum[1] = low_sum[20:11];
  end

  always_ff @(posedge clk) begin
    for (int i = 0; i < 4; i++) pair_sum[i] <= low_sum[21 + 9*i +: 9];
    not_negative_2 <= not_negative[6:5];
    ok_2           <= ok_1;
    ok_3           <= ok_2;
  end

  // RUNNING SUM OVER SEVEN COLUMNS
  // The high chain holds the drop old column - column and, above it, the
  // running sum minus that drop. Each phase keeps its own sum. Instead of
  // counting the columns with a missing partner pixel, a phase holds the
  // number of its columns still to come before the last such column leaves
  // the window.
  localparam int RUN_BASE  = 14;
  localparam int HIGH_BITS = RUN_BASE + SAD_BITS + 1;

  function automatic logic [16*HIGH_BITS-1:0] high_functions();
    logic [16*HIGH_BITS-1:0] functions = '0;
    functions[0 +: 16] = CHAIN_CARRY_NOT;
    for (int j = 1; j <= 12; j++) functions[16*j +: 16] = CHAIN_SUBTRACT;
    functions[16*(RUN_BASE-1) +: 16] = CHAIN_CARRY_NOT;
    for (int j = 0; j < SAD_BITS; j++) functions[16*(RUN_BASE+j) +: 16] = CHAIN_SUBTRACT;
    functions[16*(HIGH_BITS-1) +: 16] = CHAIN_CARRY;
    return functions;
  endfunction

  logic [HIGH_BITS-1:0] high_a, high_b, high_d;
  /* verilator lint_off UNUSEDSIGNAL */
  logic [HIGH_BITS-1:0] high_sum;               // separator sums are unused
  /* verilator lint_on UNUSEDSIGNAL */
  logic signed [11:0]   drop;
  logic [SAD_BITS-1:0]  running [3];
  logic [2:0]           blocked [3];
  logic                 ok_4;

  always_comb begin
    high_a = '0;
    high_b = '0;
    high_d = '1;
    high_a[1 +: 12]                = {1'b0, old_column};
    high_b[1 +: 12]                = {1'b0, column};
    high_a[RUN_BASE +: SAD_BITS]   = running[2];
    high_b[RUN_BASE +: SAD_BITS]   = SAD_BITS'(drop);
  end

  cost_chain #(.BITS(HIGH_BITS), .FUNCTIONS(high_functions())) u_high (
    .a (high_a), .b (high_b), .c ('0), .d (high_d), .sum (high_sum)
  );

  always_ff @(posedge clk) begin
    drop <= high_sum[1 +: 12];
    ok_4 <= ok_3;

    running[0] <= high_sum[RUN_BASE +: SAD_BITS];
    blocked[0] <= !ok_4 ? 3'd7 : blocked[2] == '0 ? '0 : blocked[2] - 3'd1;
    running[1] <= running[0];
    blocked[1] <= blocked[0];
    if (clear_sum) begin
      running[2] <= '0;
      blocked[2] <= '0;
    end else begin
      running[2] <= running[1];
      blocked[2] <= blocked[1];
    end
  end

  // CUT TO EIGHT BITS
  always_ff @(posedge clk) begin
    logic [SAD_BITS-1:0] shifted;
    shifted       = running[0] >> cost_shift;
    sad           <= |shifted[SAD_BITS-1:8] ? 8'd255 : shifted[7:0];
    sad_available <= blocked[0] == '0;
  end

endmodule
