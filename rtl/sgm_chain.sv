// Short adds, subtracts and compares packed end to end into one carry chain.
module sgm_chain
  import sgm_pkg::*;
#(
  parameter int SEGMENTS  = 1,
  parameter int WIDTH_MAX = 11,
  /* verilator lint_off ASCRANGE */  // segments listed from the bottom of the chain
  parameter logic [0:SEGMENTS-1][1:0] KIND  = '{default: ADD},   // segment_t values
  parameter logic [0:SEGMENTS-1][4:0] WIDTH = '{default: 5'd1}
  /* verilator lint_on ASCRANGE */
) (
  /* verilator lint_off UNUSEDSIGNAL */  // bits above a segment's width, and select of GREATER
  input  logic [SEGMENTS-1:0]                select,     // high takes first, low takes second
  input  logic [SEGMENTS-1:0][WIDTH_MAX-1:0] first, second, operand,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [SEGMENTS-1:0][WIDTH_MAX-1:0] result,
  output logic [SEGMENTS-1:0]                carry
);

  // HALF-CELL MAP
  // Every segment after the first starts with a junction half whose LUT4 is 0 for its inputs, so
  // its sum output is the carry out of the segment below and its carry out is the LUT2, which
  // starts the segment above. A GREATER segment puts its bit 0 in that LUT2. nextpnr gives the
  // chain its own feed-in and feed-out cells, so the first segment needs no junction and the
  // carry out of the last one leaves through the feed-out.
  function automatic int bits_in_halves(int k);
    return (KIND[k] == GREATER && k > 0) ? int'(WIDTH[k]) - 1 : int'(WIDTH[k]);
  endfunction

  function automatic int halves_of(int k);
    return bits_in_halves(k) + (k > 0 ? 1 : 0);
  endfunction

  function automatic int used_halves();
    int total = 0;
    for (int k = 0; k < SEGMENTS; k++) total += halves_of(k);
    return total;
  endfunction

  localparam int USED  = used_halves();
  localparam int CELLS = (USED + 1) / 2;
  localparam int PAD   = 2 * CELLS - USED;                   // an odd count gets a pad half at the bottom

  function automatic int base_of(int k);
    int position = PAD;
    for (int j = 0; j < k; j++) position += halves_of(j);
    return position;
  endfunction

  function automatic bit carry_in_of(int k);
    return KIND[k] == SUBTRACT || KIND[k] == NOT_LESS;
  endfunction

  function automatic logic [15:0] init_of(int h);
    for (int k = 0; k < SEGMENTS; k++) begin
      if (h == base_of(k) && k > 0)
        return KIND[k] == GREATER ? JUNCTION_GREATER : (carry_in_of(k) ? JUNCTION_ONE : JUNCTION_ZERO);
      if (h >= base_of(k) && h < base_of(k) + halves_of(k))
        return KIND[k] == ADD ? SELECT_ADD : SELECT_SUBTRACT;
    end
    return carry_in_of(0) ? JUNCTION_ONE : JUNCTION_ZERO;
  endfunction

  // HALF-CELL INPUTS
  // A is the operand, B the select, C the first and D the second value. Unused inputs are tied
  // high, which the LUT tables above assume.
  logic [2*CELLS-1:0] in_a, in_b, in_c, in_d, sum;

  for (genvar h = 0; h < PAD; h++) begin : pad
    assign {in_a[h], in_b[h], in_c[h], in_d[h]} = 4'b1111;
  end

  for (genvar k = 0; k < SEGMENTS; k++) begin : segment
    localparam int BASE  = base_of(k);
    localparam int FIRST = int'(WIDTH[k]) - bits_in_halves(k);     // bit held in the junction, if any

    if (k > 0) begin : junction
      if (KIND[k] == GREATER) begin : bit0
        assign {in_a[BASE], in_b[BASE]} = {operand[k][0], first[k][0]};
      end else begin : constant
        assign {in_a[BASE], in_b[BASE]} = 2'b11;
      end
      assign {in_c[BASE], in_d[BASE]} = 2'b11;
      assign carry[k-1] = sum[BASE];
    end

    for (genvar i = FIRST; i < int'(WIDTH[k]); i++) begin : position
      localparam int H = BASE + (k > 0 ? 1 : 0) + i - FIRST;
      assign in_a[H] = operand[k][i];
      assign in_c[H] = first[k][i];
      if (KIND[k] == GREATER) begin : plain
        assign {in_b[H], in_d[H]} = 2'b11;
      end else begin : choice
        assign {in_b[H], in_d[H]} = {select[k], second[k][i]};
      end
      assign result[k][i] = sum[H];
    end

    for (genvar i = 0; i < FIRST; i++) begin : lost
      assign result[k][i] = 1'b0;
    end
    for (genvar i = int'(WIDTH[k]); i < WIDTH_MAX; i++) begin : above
      assign result[k][i] = 1'b0;
    end
  end

  // CARRY CELLS
  logic [CELLS:0] link;

  assign link[0] = carry_in_of(0);

  for (genvar i = 0; i < CELLS; i++) begin : slice
    CCU2C #(
      .INIT0(init_of(2*i)), .INIT1(init_of(2*i + 1)), .INJECT1_0("NO"), .INJECT1_1("NO")
    ) carry_cell (
      .CIN(link[i]),
      .A0(in_a[2*i]),   .B0(in_b[2*i]),   .C0(in_c[2*i]),   .D0(in_d[2*i]),
      .A1(in_a[2*i+1]), .B1(in_b[2*i+1]), .C1(in_c[2*i+1]), .D1(in_d[2*i+1]),
      .S0(sum[2*i]), .S1(sum[2*i+1]), .COUT(link[i+1])
    );
  end

  assign carry[SEGMENTS-1] = link[CELLS];

endmodule

// Carry cell and LUT of the ECP5 library with their simulation bodies. Synthesis replaces them by
// the library cells of the same names.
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

(* blackbox *)
module LUT4 #(
  parameter logic [15:0] INIT = 16'h0000
) (
  input  logic A, B, C, D,
  output logic Z
);

  assign Z = INIT[{D, C, B, A}];

endmodule
/* verilator lint_on DECLFILENAME */
