// Carry chain of CCU2C cells with a LUT function of its own for every bit.
module cost_chain #(
  parameter int                 BITS      = 2,
  parameter logic [16*BITS-1:0] FUNCTIONS = '0   // bit i at [16i +: 16]
)
(
  input  logic [BITS-1:0] a, b, c, d,
  output logic [BITS-1:0] sum
);

  // Bit i propagates where FUNCTIONS[16i + {d, c, b, a}] is 1 and otherwise
  // generates FUNCTIONS[16i + {b, a}], the same function with c and d low.
  // Yosys keeps LUT logic in front of an inferred adder in separate LUTs, so
  // the cells are instantiated by hand.
  localparam int                CELLS  = (BITS + 1) / 2;
  localparam int                ALL    = 2 * CELLS;
  localparam logic [16*ALL-1:0] PADDED = (16*ALL)'(FUNCTIONS);

  logic [ALL-1:0] a_all, b_all, c_all, d_all;
  /* verilator lint_off UNUSEDSIGNAL */  // last carry out, and the top half of an odd width
  logic [ALL-1:0] sum_all;
  logic [CELLS:0] carry;
  /* verilator lint_on UNUSEDSIGNAL */

  assign carry[0] = 1'b0;
  assign a_all    = ALL'(a);
  assign b_all    = ALL'(b);
  assign c_all    = ALL'(c);
  assign d_all    = ALL'(d);

  for (genvar i = 0; i < CELLS; i++) begin : g_cell
    CCU2C #(
      .INIT0(PADDED[32*i +: 16]), .INIT1(PADDED[32*i + 16 +: 16]),
      .INJECT1_0("NO"), .INJECT1_1("NO")
    ) chain (
      .CIN(carry[i]),
      .A0(a_all[2*i]),   .B0(b_all[2*i]),   .C0(c_all[2*i]),   .D0(d_all[2*i]),
      .A1(a_all[2*i+1]), .B1(b_all[2*i+1]), .C1(c_all[2*i+1]), .D1(d_all[2*i+1]),
      .S0(sum_all[2*i]), .S1(sum_all[2*i+1]),
      .COUT(carry[i+1])
    );
  end

  assign sum = sum_all[BITS-1:0];

endmodule
