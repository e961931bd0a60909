// Two-way select followed by an add, sharing one carry-chain cell per bit.
module sgm_select_add #(
  parameter int WIDTH     = 9,
  parameter int SUM_WIDTH = WIDTH + 1
) (
  input  logic                 select,
  input  logic [WIDTH-1:0]     when_set, when_clear, addend,
  output logic [SUM_WIDTH-1:0] sum
);

  // Each half cell computes (select ? set : clear) ^ addend in its LUT4. Generate is the LUT2
  // on A, which is the addend, so a half that does not propagate carries the addend bit.
  // Yosys keeps a select in front of an inferred adder in separate LUTs, so the cells are
  // instantiated by hand. Bits at and above WIDTH only pass the carry through.
  localparam int CELLS = (SUM_WIDTH + 1) / 2;
  localparam bit [15:0] SELECT_XOR = 16'b0101_1001_0110_1010;

  /* verilator lint_off UNUSEDSIGNAL */  // last carry out, and the top half of an odd width
  logic [CELLS:0]     carry;
  logic [2*CELLS-1:0] result;
  /* verilator lint_on UNUSEDSIGNAL */
  logic [2*CELLS-1:0] set_bits, clear_bits, add_bits;

  assign carry[0]   = 1'b0;
  assign set_bits   = (2*CELLS)'(when_set);
  assign clear_bits = (2*CELLS)'(when_clear);
  assign add_bits   = (2*CELLS)'(addend);

  for (genvar i = 0; i < CELLS; i++) begin : slice
    CCU2C #(
      .INIT0(2*i < WIDTH ? SELECT_XOR : 16'h0000),
      .INIT1(2*i + 1 < WIDTH ? SELECT_XOR : 16'h0000),
      .INJECT1_0("NO"), .INJECT1_1("NO")
    ) chain (
      .CIN(carry[i]),
      .A0(add_bits[2*i]),   .B0(select), .C0(set_bits[2*i]),   .D0(clear_bits[2*i]),
      .A1(add_bits[2*i+1]), .B1(select), .C1(set_bits[2*i+1]), .D1(clear_bits[2*i+1]),
      .S0(result[2*i]), .S1(result[2*i+1]),
      .COUT(carry[i+1])
    );
  end

  assign sum = result[SUM_WIDTH-1:0];

endmodule

// Carry cell of the ECP5 library with its simulation body. Synthesis keeps it as a black box,
// so synth_ecp5 maps the real cell.
/* verilator lint_off DECLFILENAME */
(* blackbox *)
module CCU2C #(
  parameter logic [15:0] INIT0 = 16'h0000,
  parameter logic [15:0] INIT1 = 16'h0000,
  parameter string INJECT1_0 = "YES",
  parameter string INJECT1_1 = "YES"
) (
  input  logic CIN, A0, B0, C0, D0, A1, B1, C1, D1,
  output logic S0, S1, COUT
);

  logic lut_low, lut_high, generate_low, generate_high, carry_middle;

  assign lut_low       = INIT0[{D0, C0, B0, A0}];
  assign lut_high      = INIT1[{D1, C1, B1, A1}];
  assign generate_low  = INJECT1_0 == "YES" ? 1'b0 : INIT0[{2'b00, B0, A0}];
  assign generate_high = INJECT1_1 == "YES" ? 1'b0 : INIT1[{2'b00, B1, A1}];

  assign S0           = lut_low ^ (INJECT1_0 == "YES" ? 1'b0 : CIN);
  assign carry_middle = lut_low ? CIN : generate_low;
  assign S1           = lut_high ^ (INJECT1_1 == "YES" ? 1'b0 : carry_middle);
  assign COUT         = lut_high ? carry_middle : generate_high;

endmodule
/* verilator lint_on DECLFILENAME */
