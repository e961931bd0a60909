// One integer-shift SAD lane, time shared by the three shift groups.
module cost_sad
  import alphard_pkg::*;
(
  input  logic clk,

  input  cost_t       reference_pixels [7],   // window column, invalid pixels as 0
  input  cost_t       partner_complement [7],   // partner pixels inverted, as the ring holds them
  input  logic        partner_ok,        // all seven partner pixels valid
  input  logic        clear_sum,         // empties the running sums
  input  logic [2:0]  cost_shift,
  output logic [10:0] column,            // column sum, three clocks after the inputs
  input  logic [10:0] old_column,        // column sum 21 clocks before column
  output cost_t       sad,               // six clocks after the inputs
  output logic        sad_available
);

  // The sums of the lane share three carry chains, one field per sum, because
  // the packer adds four LUTs to every chain. A bit with the same value on
  // both operands separates two fields of an addition. It passes that value
  // as the carry into the field above, and its sum bit is the carry out of
  // the field below. The separators carry signals, never constants, because
  // yosys splits a chain at a constant bit. A field that needs a fixed carry
  // in takes its lowest bit from a LUT and starts one bit higher, with the
  // carry of that bit in the separator below it.

  // ABSOLUTE DIFFERENCES
  // Field i holds bits 7:1 of reference + ~partner + 1. A negative difference
  // is kept in ones' complement and its +1 enters the column sum as a carry.
  // The last level of the column sum sits on top of this chain.
  localparam int TOP_BASE        = 7 * 8 + 1;
  localparam int DIFFERENCE_BITS = TOP_BASE + 10;

  logic [DIFFERENCE_BITS-1:0] difference_left, difference_right;
  /* verilator lint_off UNUSEDSIGNAL */
  logic [DIFFERENCE_BITS-1:0] difference_sum;   // the lowest separator sum is unused
  /* verilator lint_on UNUSEDSIGNAL */
  logic [6:0] low_carry, low_bit;
  logic [9:0] half_sum [2];
  logic       column_carry;
  cost_t      difference [7];
  logic [6:0] negative;
  logic       ok_1;

  always_comb begin
    difference_left  = '0;
    difference_right = '0;
    for (int i = 0; i < 7; i++) begin
      low_carry[i] = reference_pixels[i][0] | partner_complement[i][0];
      low_bit[i]   = reference_pixels[i][0] ^ !partner_complement[i][0];
      difference_left[8*i]          = low_carry[i];
      difference_right[8*i]         = low_carry[i];
      difference_left[8*i+1 +: 7]   = reference_pixels[i][7:1];
      difference_right[8*i+1 +: 7]  = partner_complement[i][7:1];
    end

    // q0 + q1 of the column three clocks ahead
    column_carry = half_sum[0][0] & half_sum[1][0];
    difference_left[TOP_BASE-1]        = column_carry;
    difference_right[TOP_BASE-1]       = column_carry;
    difference_left[TOP_BASE +: 9]     = half_sum[0][9:1];
    difference_right[TOP_BASE +: 9]    = half_sum[1][9:1];
    difference_left[DIFFERENCE_BITS-1]  = column_carry;
    difference_right[DIFFERENCE_BITS-1] = column_carry;
  end

  assign difference_sum = difference_left + difference_right;

  always_ff @(posedge clk) begin
    for (int i = 0; i < 7; i++) begin
      negative[i]   <= !difference_sum[8*i+8];
      difference[i] <= {difference_sum[8*i+1 +: 7], low_bit[i]} ^ {8{!difference_sum[8*i+8]}};
    end
    ok_1   <= partner_ok;
    column <= {difference_sum[TOP_BASE +: 10], half_sum[0][0] ^ half_sum[1][0]};
  end

  // COLUMN SUM
  // The low chain adds the pair sums of one column (bottom) and forms the
  // pair sums of the next (top). Its lowest fields feed the top field of the
  // difference chain in the same clock.
  localparam int LOW_BITS = 20 + 4 * 9 + 1;

  logic [LOW_BITS-1:0] low_left, low_right, low_sum;
  logic [8:0]  pair_sum [4];
  logic [1:0]  negative_2;
  logic        ok_2, ok_3;

  always_comb begin
    low_left  = '0;
    low_right = '0;

    // p0 + p1 + n5 and p2 + p3 + n6
    low_left[0]         = negative_2[0];
    low_right[0]        = negative_2[0];
    low_left[1 +: 9]    = pair_sum[0];
    low_right[1 +: 9]   = pair_sum[1];
    low_left[10]        = negative_2[1];
    low_right[10]       = negative_2[1];
    low_left[11 +: 9]   = pair_sum[2];
    low_right[11 +: 9]  = pair_sum[3];

    // d0 + d1 + n0, d2 + d3 + n1, d4 + d5 + n2 and d6 + n4 + n3
    for (int i = 0; i < 4; i++) begin
      low_left[20 + 9*i]       = negative[i];
      low_right[20 + 9*i]      = negative[i];
      low_left[21 + 9*i +: 8]  = difference[2*i];
    end
    for (int i = 0; i < 3; i++) low_right[21 + 9*i +: 8] = difference[2*i+1];
    low_right[48] = negative[4];
    low_left[56]  = negative[0];
    low_right[56] = negative[0];
  end

  assign low_sum = low_left + low_right;

  always_comb begin
    half_sum[0] = low_sum[10:1];
    half_sum[1] = low_sum[20:11];
  end

  always_ff @(posedge clk) begin
    for (int i = 0; i < 4; i++) pair_sum[i] <= low_sum[21 + 9*i +: 9];
    negative_2 <= negative[6:5];
    ok_2       <= ok_1;
    ok_3       <= ok_2;
  end

  // RUNNING SUM OVER SEVEN COLUMNS
  // The high chain subtracts, so both its fields are differences: the drop
  // old column - column and the running sum minus that drop. In a subtraction
  // a separator has opposite values on the two operands. Each phase keeps its
  // own sum. Instead of counting the columns with a missing partner pixel, a
  // phase holds the number of its columns still to come before the last such
  // column leaves the window.
  localparam int RUN_BASE  = 13;
  localparam int HIGH_BITS = RUN_BASE + SAD_BITS;

  logic [HIGH_BITS-1:0] high_left, high_right;
  /* verilator lint_off UNUSEDSIGNAL */
  logic [HIGH_BITS-1:0] high_sum;               // separator sums are unused
  /* verilator lint_on UNUSEDSIGNAL */
  logic signed [11:0]   drop;
  logic [SAD_BITS-1:0]  running [3];
  logic [2:0]           blocked [3];
  logic                 ok_4;
  logic                 running_carry;

  always_comb begin
    running_carry = running[2][0] | !drop[0];

    high_left  = '0;
    high_right = '0;

    high_left[0 +: 12]                  = {1'b0, old_column};
    high_right[0 +: 12]                 = {1'b0, column};
    high_left[RUN_BASE-1]               = running_carry;
    high_right[RUN_BASE-1]              = !running_carry;
    high_left[RUN_BASE +: SAD_BITS-1]   = running[2][SAD_BITS-1:1];
    high_right[RUN_BASE +: SAD_BITS-1]  = (SAD_BITS-1)'(drop >>> 1);
    high_left[HIGH_BITS-1]              = running_carry;
    high_right[HIGH_BITS-1]             = !running_carry;
  end

  assign high_sum = high_left - high_right;

  always_ff @(posedge clk) begin
    drop <= high_sum[0 +: 12];
    ok_4 <= ok_3;

    running[0] <= {high_sum[RUN_BASE +: SAD_BITS-1], running[2][0] ^ drop[0]};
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
