// One integer-shift SAD lane, time shared by the three shift groups.
module cost_sad
  import alphard_pkg::*;
(
  input  logic clk,

  input  cost_t       reference [7],     // window column, invalid pixels as 0
  input  cost_t       partner [7],
  input  logic        partner_ok,        // all seven partner pixels valid
  input  logic        clear_sum,         // empties the running sums
  input  logic        clear_old,         // the 7-column history is not yet filled
  input  logic [2:0]  cost_shift,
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
  logic       ok_2;

  always_ff @(posedge clk) begin
    for (int i = 0; i < 3; i++) pair_sum[i] <= 9'(difference[2*i]) + 9'(difference[2*i+1]);
    pair_sum[3] <= 9'(difference[6]) + 9'($countones(negative));
    ok_2        <= ok_1;
  end

  logic [10:0] column;
  logic        column_ok;

  always_ff @(posedge clk) begin
    column    <= (11'(pair_sum[0]) + 11'(pair_sum[1])) + (11'(pair_sum[2]) + 11'(pair_sum[3]));
    column_ok <= ok_2;
  end

  // RUNNING SUM OVER SEVEN COLUMNS
  // Each phase keeps its own sum, so the history is 21 clocks deep. The
  // number of columns with a missing partner pixel is kept the same way.
  logic [11:0]         history [21];     // {column ok, column sum}
  logic signed [11:0]  delta;
  logic signed [1:0]   missing_delta;
  logic [SAD_BITS-1:0] running [3];
  logic [2:0]          missing [3];

  always_ff @(posedge clk) begin
    history[0] <= {column_ok, column};
    for (int i = 1; i < 20; i++) history[i] <= history[i-1];
    if (clear_old) history[20] <= {1'b1, 11'd0};
    else           history[20] <= history[19];

    delta         <= $signed({1'b0, column}) - $signed({1'b0, history[20][10:0]});
    missing_delta <= $signed({1'b0, history[20][11]}) - $signed({1'b0, column_ok});

    running[0] <= running[2] + SAD_BITS'(delta);
    missing[0] <= missing[2] + 3'(missing_delta);
    running[1] <= running[0];
    missing[1] <= missing[0];
    if (clear_sum) begin
      running[2] <= '0;
      missing[2] <= '0;
    end else begin
      running[2] <= running[1];
      missing[2] <= missing[1];
    end
  end

  // CUT TO EIGHT BITS
  always_ff @(posedge clk) begin
    logic [SAD_BITS-1:0] shifted;
    shifted       = running[0] >> cost_shift;
    sad           <= |shifted[SAD_BITS-1:8] ? 8'd255 : shifted[7:0];
    sad_available <= missing[0] == '0;
  end

endmodule
