// One carry chain holding every segment kind, for the netlist check.
module chain_check
  import sgm_pkg::*;
(
  input  logic [5:0]       select,
  input  logic [5:0][10:0] first, second, operand,
  output logic [5:0][10:0] result,
  output logic [5:0]       carry
);

  sgm_chain #(
    .SEGMENTS(6), .WIDTH_MAX(11),
    .KIND({GREATER, ADD, SUBTRACT, NOT_LESS, GREATER, ADD}),
    .WIDTH({5'd9, 5'd9, 5'd8, 5'd10, 5'd10, 5'd11})
  ) chain (.*);

endmodule
