// Simulation bodies of the ECP5 I/O cells and the global clock buffer.
// Synthesis keeps them as black boxes, so synth_ecp5 maps the real cells.

/* verilator lint_off DECLFILENAME */  // one file for the cell set
/* verilator lint_off UNUSEDPARAM */   // settings that only the silicon uses

(* blackbox *)
module TRELLIS_FF #(
  parameter string GSR    = "DISABLED",
  parameter string CEMUX  = "CE",
  parameter string CLKMUX = "CLK",
  parameter string LSRMUX = "LSR",
  parameter string REGSET = "RESET",
  parameter string SRMODE = "ASYNC"
) (
  input  logic CLK,
  input  logic LSR,
  input  logic CE,
  input  logic DI,
  output logic Q
);

  logic clock;

  // configuration value
  initial Q = (REGSET == "SET");

  assign clock = (CLKMUX == "INV") ? ~CLK : CLK;

  always_ff @(posedge clock or posedge LSR)
    if (LSR)     Q <= (REGSET == "SET");
    else if (CE) Q <= DI;

endmodule

(* blackbox *)
module ODDRX1F #(
  parameter string GSR = "DISABLED"
) (
  input  logic SCLK,
  input  logic RST,
  input  logic D0,
  input  logic D1,
  output logic Q
);

  logic first, second;

  always_ff @(posedge SCLK or posedge RST)
    if (RST) begin
      first  <= 1'b0;
      second <= 1'b0;
    end else begin
      first  <= D0;
      second <= D1;
    end

  assign Q = SCLK ? first : second;

endmodule

(* blackbox *)
module BB (
  input  logic I,
  input  logic T,
  output logic O,
  inout  wire  B
);

  assign B = T ? 1'bz : I;
  assign O = B;

endmodule

(* blackbox *)
module DCCA (
  input  logic CLKI,
  input  logic CE,
  output logic CLKO
);

  assign CLKO = CLKI & CE;

endmodule

/* verilator lint_on UNUSEDPARAM */
/* verilator lint_on DECLFILENAME */
