// ECP5 I/O buffer as the netlist uses it, as a plain tristate assignment that Verilator accepts.
module TRELLIS_IO #(
  parameter DIR = "INPUT"
) (
  inout  wire  B,
  input  logic I,
  input  logic T,
  output logic O
);

  assign B = (DIR != "INPUT" && !T) ? I : 1'bz;
  assign O = B;

endmodule
