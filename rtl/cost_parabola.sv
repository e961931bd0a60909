// Parabola through three shift costs, evaluated at a per-frame phase offset.
module cost_parabola
  import alphard_pkg::*;
  import cost_pkg::*;
(
  input  logic clk,

  input  cost_t                minus, zero, plus,   // sad at m-1, m, m+1
  input  logic                 available,
  input  logic [CODE_BITS-1:0] code,                // {t < 0, e, f}, |t| = 4e + f
  output cost_t                cost,                // four clocks later
  output logic                 cost_available
);

  // |t| times a value, as (e value << 2) + f value. A negative f digit is
  // taken in ones' complement, and its +1 enters as the carry of a shared
  // adder, written as a sum one bit wider with a constant 1 below.
  function automatic logic signed [17:0] times_magnitude(logic signed [17:0] value, logic [3:0] digits);
    logic signed [18:0] upper, lower;
    unique case (digits[3:2])
      2'd0:    upper = 19'sd1;
      2'd1:    upper = {value <<< 2, 1'b1};
      default: upper = {value <<< 3, 1'b1};
    endcase
    unique case (digits[1:0])
      2'd0:    lower = '0;
      2'd1:    lower = {value, 1'b0};
      2'd2:    lower = {value, 1'b0} <<< 1;
      default: lower = {~value, 1'b1};
    endcase
    return 18'((upper + lower) >>> 1);
  endfunction

  // SLOPE AND CURVATURE
  // A negative t is handled by swapping the outer costs, which negates A only.
  logic signed [8:0]  slope;          // A
  logic signed [9:0]  curvature;      // B
  cost_t              centre_1;
  logic [3:0]         digits_1;
  logic               available_1;

  always_ff @(posedge clk) begin
    cost_t low, high;
    low  = code[4] ? plus : minus;
    high = code[4] ? minus : plus;
    slope       <= $signed({1'b0, high}) - $signed({1'b0, low});
    curvature   <= $signed({2'b0, high}) + $signed({2'b0, low}) - $signed({1'b0, zero, 1'b0});
    centre_1    <= zero;
    digits_1    <= code[3:0];
    available_1 <= available;
  end

  // u = 16A + |t|B
  logic signed [14:0] inner;
  cost_t              centre_2;
  logic [3:0]         magnitude_2;    // |t|
  logic               available_2;

  always_ff @(posedge clk) begin
    inner       <= 15'((18'(slope) <<< 4) + times_magnitude(18'(curvature), digits_1));
    centre_2    <= centre_1;
    magnitude_2 <= {digits_1[3:2], 2'b00} + (digits_1[1:0] == 2'd3 ? 4'hf : {2'b00, digits_1[1:0]});
    available_2 <= available_1;
  end

  // |t|u on a multiplier, of which bits 7:0 only round
  logic signed [9:0] product;
  cost_t             centre_3;
  logic              available_3;

  always_ff @(posedge clk) begin
    /* verilator lint_off UNUSEDSIGNAL */
    logic signed [18:0] full;         // bits 7:0 feed the carry into bit 8 only
    /* verilator lint_on UNUSEDSIGNAL */
    full        = inner * $signed({1'b0, magnitude_2});
    product     <= full[17:8];
    centre_3    <= centre_2;
    available_3 <= available_2;
  end

  // C = clamp(c0 + (|t|u + 256) >> 9), the rounding bit entering as a carry
  always_ff @(posedge clk) begin
    logic signed [10:0] sum;
    sum = ($signed({2'b0, centre_3, 1'b1}) + 11'(product)) >>> 1;
    cost           <= sum < 0 ? 8'd0 : sum > 11'sd255 ? 8'd255 : sum[7:0];
    cost_available <= available_3;
  end

endmodule
