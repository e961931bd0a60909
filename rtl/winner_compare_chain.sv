// Unsigned comparisons a[i] >= b[i], all in one carry chain.
module winner_compare_chain #(
  parameter int LANES = 11,
  parameter int BITS  = 11
) (
  input  logic [LANES*BITS-1:0] a,
  input  logic [LANES*BITS-1:0] b,
  output logic [LANES-1:0]      at_least
);

  // Every comparison starts with a half that does not propagate and generates the carry in of
  // a subtraction, so one chain holds all of them and pays its feed cells once. That half
  // passes the carry out of the comparison before it to its sum output, which is the result.
  // Yosys would build one chain per comparison, so the cells are instantiated by hand. INIT is
  // indexed by {D, C, B, A} with D tied high, so the propagate function is its upper half and
  // the generate function is INIT[3:0], a LUT2 on A and B.
  localparam logic [15:0] START       = 16'h0002;     // propagate 0, generate 1 (A = 1, B = 0)
  localparam logic [15:0] COMPARE_BIT = 16'h090A;     // propagate A xnor B, generate A
  localparam int SPAN   = BITS + 1;                   // start half and the data halves
  localparam int HALVES = LANES * SPAN + 1;           // and one more that reads the last result
  localparam int CELLS  = (HALVES + 1) / 2;

  /* verilator lint_off UNUSEDSIGNAL */               // last carry out and unused sums
  logic [2*CELLS-1:0] sum;
  logic [CELLS:0]     carry;
  /* verilator lint_on UNUSEDSIGNAL */
  logic [2*CELLS-1:0] in_a, in_b;

  function automatic logic [15:0] function_of(int half);
    if (half >= HALVES) return 16'h0000;
    return half % SPAN == 0 ? START : COMPARE_BIT;
  endfunction

  for (genvar h = 0; h < 2 * CELLS; h++) begin : operand
    if (h < HALVES - 1 && h % SPAN != 0) begin : data
      assign in_a[h] = a[(h / SPAN) * BITS + h % SPAN - 1];
      assign in_b[h] = b[(h / SPAN) * BITS + h % SPAN - 1];
    end else begin : start
      assign in_a[h] = 1'b1;
      assign in_b[h] = 1'b0;
    end
  end

  assign carry[0] = 1'b0;

  for (genvar c = 0; c < CELLS; c++) begin : slice
    CCU2C #(
      .INIT0(function_of(2*c)), .INIT1(function_of(2*c + 1)),
      .INJECT1_0("NO"), .INJECT1_1("NO")
    ) chain (
      .CIN(carry[c]),
      .A0(in_a[2*c]),   .B0(in_b[2*c]),   .C0(1'b0), .D0(1'b1),
      .A1(in_a[2*c+1]), .B1(in_b[2*c+1]), .C1(1'b0), .D1(1'b1),
      .S0(sum[2*c]), .S1(sum[2*c+1]),
      .COUT(carry[c+1])
    );
  end

  for (genvar i = 0; i < LANES; i++) begin : result
    assign at_least[i] = sum[(i + 1) * SPAN];
  end

endmodule
