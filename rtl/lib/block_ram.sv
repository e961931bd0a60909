// Simple dual-port block RAM of 2,048 words that reads through the EBR output register.
module block_ram #(
  parameter int BYTES = 4
) (
  input  logic               write_clk,
  input  logic               write_en,
  input  logic [10:0]        write_addr,
  input  logic [8*BYTES-1:0] write_data,
  input  logic               read_clk,
  input  logic [10:0]        read_addr,
  output logic [8*BYTES-1:0] read_data   // two read clocks after read_addr
);

  // yosys maps no output register into a DP16KD, so the cells are placed by
  // name. Without it the 5.05 ns clock to output of the RAM leaves no time
  // for a route at the sdram clock's out-of-context target.
  for (genvar b = 0; b < BYTES; b++) begin : g_byte
    logic [7:0] in, out;

    /* verilator lint_off UNUSEDSIGNAL */  // port A reads nothing, port B writes nothing
    logic [17:0] unused_a;
    logic [9:0]  unused_b;
    /* verilator lint_on UNUSEDSIGNAL */

    assign in = write_data[8*b +: 8];

    DP16KD #(
      .DATA_WIDTH_A(9), .DATA_WIDTH_B(9),
      .REGMODE_A("NOREG"), .REGMODE_B("OUTREG"),
      .RESETMODE("SYNC"), .ASYNC_RESET_RELEASE("SYNC"),
      .CSDECODE_A("0b000"), .CSDECODE_B("0b000"),
      .WRITEMODE_A("NORMAL"), .WRITEMODE_B("NORMAL"),
      .GSR("DISABLED")
    ) ram (
      .DIA17(1'b0), .DIA16(1'b0), .DIA15(1'b0), .DIA14(1'b0), .DIA13(1'b0), .DIA12(1'b0),
      .DIA11(1'b0), .DIA10(1'b0), .DIA9(1'b0), .DIA8(1'b0), .DIA7(in[7]), .DIA6(in[6]),
      .DIA5(in[5]), .DIA4(in[4]), .DIA3(in[3]), .DIA2(in[2]), .DIA1(in[1]), .DIA0(in[0]),
      .ADA13(write_addr[10]), .ADA12(write_addr[9]), .ADA11(write_addr[8]), .ADA10(write_addr[7]),
      .ADA9(write_addr[6]), .ADA8(write_addr[5]), .ADA7(write_addr[4]), .ADA6(write_addr[3]),
      .ADA5(write_addr[2]), .ADA4(write_addr[1]), .ADA3(write_addr[0]), .ADA2(1'b0),
      .ADA1(1'b0), .ADA0(1'b0),
      .CEA(1'b1), .OCEA(1'b1), .CLKA(write_clk), .WEA(write_en), .RSTA(1'b0),
      .CSA2(1'b0), .CSA1(1'b0), .CSA0(1'b0),
      .DOA17(unused_a[17]), .DOA16(unused_a[16]), .DOA15(unused_a[15]), .DOA14(unused_a[14]),
      .DOA13(unused_a[13]), .DOA12(unused_a[12]), .DOA11(unused_a[11]), .DOA10(unused_a[10]),
      .DOA9(unused_a[9]), .DOA8(unused_a[8]), .DOA7(unused_a[7]), .DOA6(unused_a[6]),
      .DOA5(unused_a[5]), .DOA4(unused_a[4]), .DOA3(unused_a[3]), .DOA2(unused_a[2]),
      .DOA1(unused_a[1]), .DOA0(unused_a[0]),
      .DIB17(1'b0), .DIB16(1'b0), .DIB15(1'b0), .DIB14(1'b0), .DIB13(1'b0), .DIB12(1'b0),
      .DIB11(1'b0), .DIB10(1'b0), .DIB9(1'b0), .DIB8(1'b0), .DIB7(1'b0), .DIB6(1'b0),
      .DIB5(1'b0), .DIB4(1'b0), .DIB3(1'b0), .DIB2(1'b0), .DIB1(1'b0), .DIB0(1'b0),
      .ADB13(read_addr[10]), .ADB12(read_addr[9]), .ADB11(read_addr[8]), .ADB10(read_addr[7]),
      .ADB9(read_addr[6]), .ADB8(read_addr[5]), .ADB7(read_addr[4]), .ADB6(read_addr[3]),
      .ADB5(read_addr[2]), .ADB4(read_addr[1]), .ADB3(read_addr[0]), .ADB2(1'b0),
      .ADB1(1'b0), .ADB0(1'b0),
      .CEB(1'b1), .OCEB(1'b1), .CLKB(read_clk), .WEB(1'b0), .RSTB(1'b0),
      .CSB2(1'b0), .CSB1(1'b0), .CSB0(1'b0),
      .DOB17(unused_b[9]), .DOB16(unused_b[8]), .DOB15(unused_b[7]), .DOB14(unused_b[6]),
      .DOB13(unused_b[5]), .DOB12(unused_b[4]), .DOB11(unused_b[3]), .DOB10(unused_b[2]),
      .DOB9(unused_b[1]), .DOB8(unused_b[0]), .DOB7(out[7]), .DOB6(out[6]),
      .DOB5(out[5]), .DOB4(out[4]), .DOB3(out[3]), .DOB2(out[2]), .DOB1(out[1]), .DOB0(out[0])
    );

    assign read_data[8*b +: 8] = out;
  end

endmodule
