// One leaf of a reset tree: a copy of a synchronous reset, asserted with its source.
module reset_copy (
  input  logic clk,
  input  logic arst,                       // asynchronous source of the synchronized reset
  input  logic rst_in,                     // the synchronized reset
  output logic rst_out
);

  // Kept as its own cell, because synthesis would otherwise merge all copies back
  // into the one high-fanout net that the tree exists to split.
  (* keep *)
  TRELLIS_FF #(.REGSET("SET"), .SRMODE("ASYNC")) flop (
    .CLK(clk), .LSR(arst), .CE(1'b1), .DI(rst_in), .Q(rst_out));

endmodule
