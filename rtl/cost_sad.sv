// One integer-shift SAD lane, time shared by the three shift groups.
module cost_sad
  import alphard_pkg::*;
(
  input  logic clk,

  input  cost_t       reference [7],     // window column, invalid pixels as 0
  input  cost_t       partner [7],
  input  logic        partner_ok,        // all seven partner pixels valid
  input  logic        clear_sum,         // empties the running sums
  input  logic [2:0]  cost_shift,
  output logic [10:0] column,            // column sum, three clocks after the inputs
  input  logic [10:0] old_column,        // column sum 21 clocks before column
  output cost_t       sad,               // six clocks after the inputs
  output logic        sad_available
);

  // ABSOLUTE DIFFERENCES
  // A negative difference is kept in ones' complement and its +1 is added
  // in the column sum, which saves a carry chain per pixel.
  cost_t      difference [7];
  logic [6:0] negative;
  logic       ok_1;

  always_ff @(posedge clk) begin
    for (int i = 0; i < 7; i++) begin
      logic [8:0] signed_difference;
      signed_difference = {1'b0, reference[i]} - {1'b0, partner[i]};
      difference[i] <= signed_difference[7:0] ^ {8{signed_difference[8]}};
      negative[i]   <= signed_difference[8];
    end
    ok_1 <= partner_ok;
  end

  // COLUMN SUM
  logic [8:0] pair_sum [4];
  logic       ok_2, ok_3, ok_4;

  always_ff @(posedge clk) begin
    for (int i = 0; i < 3; i++) pair_sum[i] <= 9'(difference[2*i]) + 9'(difference[2*i+1]);
    pair_sum[3] <= 9'(difference[6]) + 9'($countones(negative));
    ok_2        <= ok_1;
  end

  always_ff @(posedge clk) begin
    column <= (11'(pair_sum[0]) + 11'(pair_sum[1])) + (11'(pair_sum[2]) + 11'(pair_sum[3]));
    ok_3   <= ok_2;
  end

  // RUNNING SUM OVER SEVEN COLUMNS
  // Each phase keeps its own sum. Instead of counting the columns with a
  // missing partner pixel, a phase holds the number of its columns still to
  // come before the last such column leaves the window.
  logic signed [11:0]  delta;
  logic [SAD_BITS-1:0] running [3];
  logic [2:0]          blocked [3];

  always_ff @(posedge clk) begin
    delta <= $signed({1'b0, column}) - $signed({1'b0, old_column});
    ok_4  <= ok_3;

    running[0] <= running[2] + SAD_BITS'(delta);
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
