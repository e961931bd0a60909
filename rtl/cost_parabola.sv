// Parabola through three shift costs, evaluated at a per-frame phase offset.
module cost_parabola
  import alphard_pkg::*;
  import cost_pkg::*;
(
  input  logic clk,

  input  cost_t                minus, zero, plus,   // sad at m-1, m, m+1
  input  logic                 available,
  input  logic [CODE_BITS-1:0] code,                // {t < 0, e, f}, |t| = 4e + f
  input  cost_t                bias,
  output cost_t                cost,                // four clocks later
  output logic                 cost_available
);

  // The sums of a lane share two carry chains, an inferred addition and a
  // subtraction placed by hand, and the packer adds four LUTs to every
  // chain. Fields are separated as in the SAD lanes. In the addition a bit
  // with equal operands passes its value as the carry into the field above,
  // and its sum bit is the carry out of the field below. The subtraction
  // folds the ones' complement of 16A into its LUTs.
  //
  // chain  field                       stage
  // add    plus + minus                1
  // add    |t|B = 4eB + fB             2
  // add    c0 + (product >>> 1) + p0   4
  // sub    A = plus - minus            1
  // sub    B = (plus + minus) - 2c0    1
  // sub    u = 16A + |t|B              2
  localparam int ADD_TIMES  = 9;
  localparam int ADD_FINAL  = ADD_TIMES + 14;
  localparam int ADD_BITS   = ADD_FINAL + 11;
  localparam int SUB_CURVE  = 11;
  localparam int SUB_INNER  = SUB_CURVE + 11;
  localparam int SUB_BITS   = SUB_INNER + 16;

  localparam logic [15:0] FLIP = 16'hA55A;   // a + (c ^ d), with b low

  function automatic logic [16*SUB_BITS-1:0] sub_functions();
    logic [16*SUB_BITS-1:0] functions = '0;
    functions[0 +: 16] = CHAIN_CARRY_NOT;
    for (int j = 1; j < SUB_CURVE - 1; j++) functions[16*j +: 16] = CHAIN_SUBTRACT;
    functions[16*(SUB_CURVE-1) +: 16] = CHAIN_CARRY_NOT;
    for (int j = SUB_CURVE; j < SUB_INNER - 1; j++) functions[16*j +: 16] = CHAIN_SUBTRACT;
    functions[16*(SUB_INNER-1) +: 16] = CHAIN_CARRY;
    for (int j = SUB_INNER; j < SUB_BITS - 1; j++) functions[16*j +: 16] = FLIP;
    functions[16*(SUB_BITS-1) +: 16] = CHAIN_CARRY;
    return functions;
  endfunction

  logic [ADD_BITS-1:0] add_left, add_right;
  logic [SUB_BITS-1:0] sub_a, sub_b, sub_c, sub_d;
  /* verilator lint_off UNUSEDSIGNAL */
  logic [ADD_BITS-1:0] add_sum;         // separator sums above a full field are unused
  logic [SUB_BITS-1:0] sub_sum;
  /* verilator lint_on UNUSEDSIGNAL */

  // SLOPE AND CURVATURE
  // A negative t negates A only, because B is the same for both orders of
  // the outer costs.
  logic [8:0]         pair;             // plus + minus
  logic signed [8:0]  slope;            // plus - minus
  logic signed [9:0]  curvature;        // B
  logic               negative_1;
  cost_t              centre_1;
  logic [3:0]         digits_1;
  logic               available_1;

  always_comb pair = add_sum[8:0];

  always_ff @(posedge clk) begin
    slope       <= sub_sum[1 +: 9];
    curvature   <= sub_sum[SUB_CURVE +: 10];
    negative_1  <= code[4];
    centre_1    <= zero;
    digits_1    <= code[3:0];
    available_1 <= available;
  end

  // u = 16A + |t|B
  // |t|B is the sum of 4eB and fB, where f = 3 stands for -1 and takes ~B
  // with a carry. A negative t turns 16A into its ones' complement inside
  // the adder and adds the missing 1 as the carry into u.
  logic signed [12:0] times_upper, times_lower;
  logic signed [12:0] times_curvature;
  logic               lower_carry;
  logic signed [14:0] inner;
  cost_t              centre_2;
  logic [3:0]         magnitude_2;      // |t|
  logic               available_2;

  always_comb begin
    unique case (digits_1[3:2])
      2'd0:    times_upper = '0;
      2'd1:    times_upper = 13'(curvature) <<< 2;
      default: times_upper = 13'(curvature) <<< 3;
    endcase
    unique case (digits_1[1:0])
      2'd0:    times_lower = '0;
      2'd1:    times_lower = 13'(curvature);
      2'd2:    times_lower = 13'(curvature) <<< 1;
      default: times_lower = ~13'(curvature);
    endcase
    lower_carry     = &digits_1[1:0];
    times_curvature = add_sum[ADD_TIMES +: 13];
  end

  always_ff @(posedge clk) begin
    inner       <= sub_sum[SUB_INNER +: 15];
    centre_2    <= centre_1;
    magnitude_2 <= {digits_1[3:2], 2'b00} + (lower_carry ? 4'hf : {2'b00, digits_1[1:0]});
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

  // C = clamp(c0 + (|t|u + 256) >> 9) + bias, saturated
  // With product = |t|u >> 8 the sum is c0 + (product >>> 1) + product[0].
  // A negative sum clamps to 0 before the bias is added, so it gives the
  // bias itself.
  logic signed [9:0] sum;
  logic [9:0]        biased;

  always_comb begin
    sum    = add_sum[ADD_FINAL +: 10];
    biased = 10'(sum) + 10'(bias);
  end

  always_ff @(posedge clk) begin
    cost           <= sum[9] ? bias : |biased[9:8] ? 8'd255 : biased[7:0];
    cost_available <= available_3;
  end

  // CHAINS
  always_comb begin
    add_left  = '0;
    add_right = '0;
    add_left[0 +: 8]                = plus;
    add_right[0 +: 8]               = minus;
    add_left[ADD_TIMES-1]           = lower_carry;
    add_right[ADD_TIMES-1]          = lower_carry;
    add_left[ADD_TIMES +: 13]       = times_upper;
    add_right[ADD_TIMES +: 13]      = times_lower;
    add_left[ADD_FINAL-1]           = product[0];
    add_right[ADD_FINAL-1]          = product[0];
    add_left[ADD_FINAL +: 10]       = {2'b00, centre_3};
    add_right[ADD_FINAL +: 10]      = 10'($signed(product[9:1]));
    add_left[ADD_BITS-1]            = product[0];
    add_right[ADD_BITS-1]           = product[0];

    sub_a = '0;
    sub_b = '0;
    sub_c = '0;
    sub_d = '1;
    sub_a[1 +: 9]                   = {1'b0, plus};
    sub_b[1 +: 9]                   = {1'b0, minus};
    sub_a[SUB_CURVE +: 10]          = {1'b0, pair};
    sub_b[SUB_CURVE +: 10]          = {1'b0, zero, 1'b0};
    sub_a[SUB_INNER-1]              = negative_1;
    for (int j = 0; j < 15; j++) begin
      sub_a[SUB_INNER + j] = times_curvature[j < 13 ? j : 12];
      sub_c[SUB_INNER + j] = j < 4 ? 1'b0 : slope[j < 13 ? j - 4 : 8];
      sub_d[SUB_INNER + j] = negative_1;
    end
  end

  assign add_sum = add_left + add_right;

  cost_chain #(.BITS(SUB_BITS), .FUNCTIONS(sub_functions())) u_sub (
    .a (sub_a), .b (sub_b), .c (sub_c), .d (sub_d), .sum (sub_sum)
  );

endmodule
