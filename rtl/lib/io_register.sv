// One flip-flop placed in the I/O cell of its pin.
module io_register #(
  parameter bit RESET_VALUE = 1'b0
) (
  input  logic clk,
  input  logic rst,
  input  logic d,
  output logic q
);

  // The enable follows the reset rather than a constant, because nextpnr 0.11.1
  // aborts while packing a constant enable into IOLOGIC. Instances stay separate
  // cells, so equal registers on several pins are never merged into one.
  // The inverter is a LUT cell of its own for the same reason: synthesis
  // merged the inferred inverters of pins on one reset into a single LUT,
  // placed between pins on different edges of the device.
  logic running;

  (* keep *)
  LUT4 #(.INIT(16'h5555)) enable (.A(rst), .B(1'b0), .C(1'b0), .D(1'b0), .Z(running));

  (* syn_useioff = 1 *)
  TRELLIS_FF #(.REGSET(RESET_VALUE ? "SET" : "RESET"), .SRMODE("ASYNC")) flop (
    .CLK(clk), .LSR(rst), .CE(running), .DI(d), .Q(q));

endmodule
