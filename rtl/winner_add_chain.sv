// Additions and subtractions a[i] + b[i] or a[i] - b[i], all in one carry chain.
module winner_add_chain #(
  parameter int SEGMENTS = 1,
  parameter int BITS     = 18
) (
  input  logic [SEGMENTS*BITS-1:0] a,
  input  logic [SEGMENTS*BITS-1:0] b,
  input  logic [SEGMENTS-1:0]      subtract,
  output logic [SEGMENTS*BITS-1:0] sum
);

  // Every segment starts with a half whose generate is its own subtract flag, the carry in of
  // a two's complement negation, so one chain holds all segments. The data halves add A and
  // B xor C, with C the subtract flag. Yosys would build one chain per segment and keep the
  // xor in separate LUTs, so the cells are instantiated by hand. INIT is indexed as in
  // winner_compare_chain.
  localparam logic [15:0] START   = 16'h000A;         // propagate 0, generate A
  localparam logic [15:0] ADD_BIT = 16'h960A;         // propagate A xor B xor C, generate A
  localparam int SPAN   = BITS + 1;
  localparam int HALVES = SEGMENTS * SPAN;
  localparam int CELLS  = (HALVES + 1) / 2;

  /* verilator lint_off UNUSEDSIGNAL */               // last carry out and the start halves' sums
  logic [2*CELLS-1:0] half_sum;
  logic [CELLS:0]     carry;
  /* verilator lint_on UNUSEDSIGNAL */
  logic [2*CELLS-1:0] in_a, in_b, in_c;

  function automatic logic [15:0] function_of(int half);
    if (half >= HALVES) return 16'h0000;
    return half % SPAN == 0 ? START : ADD_BIT;
  endfunction

  for (genvar h = 0; h < 2 * CELLS; h++) begin : operand
    if (h < HALVES && h % SPAN != 0) begin : data
      assign in_a[h] = a[(h / SPAN) * BITS + h % SPAN - 1];
      assign in_b[h] = b[(h / SPAN) * BITS + h % SPAN - 1];
      assign in_c[h] = subtract[h / SPAN];
    end else if (h < HALVES) begin : start
      assign in_a[h] = subtract[h / SPAN];
      assign in_b[h] = 1'b0;
      assign in_c[h] = 1'b0;
    end else begin : pad
      assign in_a[h] = 1'b0;
      assign in_b[h] = 1'b0;
      assign in_c[h] = 1'b0;
    end
  end

  assign carry[0] = 1'b0;

  for (genvar c = 0; c < CELLS; c++) begin : slice
    CCU2C #(
      .INIT0(function_of(2*c)), .INIT1(function_of(2*c + 1)),
      .INJECT1_0("NO"), .INJECT1_1("NO")
    ) chain (
      .CIN(carry[c]),
      .A0(in_a[2*c]),   .B0(in_b[2*c]),   .C0(in_c[2*c]),   .D0(1'b1),
      .A1(in_a[2*c+1]), .B1(in_b[2*c+1]), .C1(in_c[2*c+1]), .D1(1'b1),
      .S0(half_sum[2*c]), .S1(half_sum[2*c+1]),
      .COUT(carry[c+1])
    );
  end

  for (genvar s = 0; s < SEGMENTS; s++) begin : segment
    for (genvar j = 0; j < BITS; j++) begin : bit_of
      assign sum[s*BITS + j] = half_sum[s*SPAN + j + 1];
    end
  end

endmodule
