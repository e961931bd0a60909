// ECP5 block RAM as synth_ecp5 instantiates it, for the netlist run.
`timescale 1ps/1ps

/* verilator lint_off DECLFILENAME */
/* verilator lint_off UNUSEDPARAM */
/* verilator lint_off UNUSEDSIGNAL */
module DP16KD #(
  parameter DATA_WIDTH_A = 18,
  parameter DATA_WIDTH_B = 18,
  parameter REGMODE_A = "NOREG",
  parameter REGMODE_B = "NOREG",
  parameter RESETMODE = "SYNC",
  parameter ASYNC_RESET_RELEASE = "SYNC",
  parameter CSDECODE_A = "0b000",
  parameter CSDECODE_B = "0b000",
  parameter WRITEMODE_A = "NORMAL",
  parameter WRITEMODE_B = "NORMAL",
  parameter CLKAMUX = "CLKA",
  parameter CLKBMUX = "CLKB",
  parameter GSR = "ENABLED",
  parameter INIT_DATA = "STATIC",
  parameter [319:0] INITVAL_00 = 0, INITVAL_01 = 0, INITVAL_02 = 0, INITVAL_03 = 0,
  parameter [319:0] INITVAL_04 = 0, INITVAL_05 = 0, INITVAL_06 = 0, INITVAL_07 = 0,
  parameter [319:0] INITVAL_08 = 0, INITVAL_09 = 0, INITVAL_0A = 0, INITVAL_0B = 0,
  parameter [319:0] INITVAL_0C = 0, INITVAL_0D = 0, INITVAL_0E = 0, INITVAL_0F = 0,
  parameter [319:0] INITVAL_10 = 0, INITVAL_11 = 0, INITVAL_12 = 0, INITVAL_13 = 0,
  parameter [319:0] INITVAL_14 = 0, INITVAL_15 = 0, INITVAL_16 = 0, INITVAL_17 = 0,
  parameter [319:0] INITVAL_18 = 0, INITVAL_19 = 0, INITVAL_1A = 0, INITVAL_1B = 0,
  parameter [319:0] INITVAL_1C = 0, INITVAL_1D = 0, INITVAL_1E = 0, INITVAL_1F = 0,
  parameter [319:0] INITVAL_20 = 0, INITVAL_21 = 0, INITVAL_22 = 0, INITVAL_23 = 0,
  parameter [319:0] INITVAL_24 = 0, INITVAL_25 = 0, INITVAL_26 = 0, INITVAL_27 = 0,
  parameter [319:0] INITVAL_28 = 0, INITVAL_29 = 0, INITVAL_2A = 0, INITVAL_2B = 0,
  parameter [319:0] INITVAL_2C = 0, INITVAL_2D = 0, INITVAL_2E = 0, INITVAL_2F = 0,
  parameter [319:0] INITVAL_30 = 0, INITVAL_31 = 0, INITVAL_32 = 0, INITVAL_33 = 0,
  parameter [319:0] INITVAL_34 = 0, INITVAL_35 = 0, INITVAL_36 = 0, INITVAL_37 = 0,
  parameter [319:0] INITVAL_38 = 0, INITVAL_39 = 0, INITVAL_3A = 0, INITVAL_3B = 0,
  parameter [319:0] INITVAL_3C = 0, INITVAL_3D = 0, INITVAL_3E = 0, INITVAL_3F = 0
) (
  input  logic DIA17, DIA16, DIA15, DIA14, DIA13, DIA12, DIA11, DIA10, DIA9, DIA8, DIA7, DIA6, DIA5, DIA4,
  input  logic DIA3, DIA2, DIA1, DIA0,
  input  logic ADA13, ADA12, ADA11, ADA10, ADA9, ADA8, ADA7, ADA6, ADA5, ADA4, ADA3, ADA2, ADA1, ADA0,
  input  logic CEA, OCEA, CLKA, WEA, RSTA, CSA2, CSA1, CSA0,
  output logic DOA17, DOA16, DOA15, DOA14, DOA13, DOA12, DOA11, DOA10, DOA9, DOA8, DOA7, DOA6, DOA5, DOA4,
  output logic DOA3, DOA2, DOA1, DOA0,
  input  logic DIB17, DIB16, DIB15, DIB14, DIB13, DIB12, DIB11, DIB10, DIB9, DIB8, DIB7, DIB6, DIB5, DIB4,
  input  logic DIB3, DIB2, DIB1, DIB0,
  input  logic ADB13, ADB12, ADB11, ADB10, ADB9, ADB8, ADB7, ADB6, ADB5, ADB4, ADB3, ADB2, ADB1, ADB0,
  input  logic CEB, OCEB, CLKB, WEB, RSTB, CSB2, CSB1, CSB0,
  output logic DOB17, DOB16, DOB15, DOB14, DOB13, DOB12, DOB11, DOB10, DOB9, DOB8, DOB7, DOB6, DOB5, DOB4,
  output logic DOB3, DOB2, DOB1, DOB0
);

  // STORAGE
  // 1,024 rows of two 9-bit bytes. A 36-bit word is two consecutive rows, and
  // ports of 4 bits or fewer reach only the lower 8 bits of each byte.
  logic [17:0] memory [1024];

  localparam logic [319:0] INITVAL [64] = '{
    INITVAL_00, INITVAL_01, INITVAL_02, INITVAL_03, INITVAL_04, INITVAL_05, INITVAL_06, INITVAL_07,
    INITVAL_08, INITVAL_09, INITVAL_0A, INITVAL_0B, INITVAL_0C, INITVAL_0D, INITVAL_0E, INITVAL_0F,
    INITVAL_10, INITVAL_11, INITVAL_12, INITVAL_13, INITVAL_14, INITVAL_15, INITVAL_16, INITVAL_17,
    INITVAL_18, INITVAL_19, INITVAL_1A, INITVAL_1B, INITVAL_1C, INITVAL_1D, INITVAL_1E, INITVAL_1F,
    INITVAL_20, INITVAL_21, INITVAL_22, INITVAL_23, INITVAL_24, INITVAL_25, INITVAL_26, INITVAL_27,
    INITVAL_28, INITVAL_29, INITVAL_2A, INITVAL_2B, INITVAL_2C, INITVAL_2D, INITVAL_2E, INITVAL_2F,
    INITVAL_30, INITVAL_31, INITVAL_32, INITVAL_33, INITVAL_34, INITVAL_35, INITVAL_36, INITVAL_37,
    INITVAL_38, INITVAL_39, INITVAL_3A, INITVAL_3B, INITVAL_3C, INITVAL_3D, INITVAL_3E, INITVAL_3F};

  initial begin
    for (int row = 0; row < 1024; row++) memory[row] = INITVAL[row / 16][(row % 16) * 20 +: 18];
    if (!(DATA_WIDTH_A inside {1, 2, 4, 9, 18, 36}) || !(DATA_WIDTH_B inside {1, 2, 4, 9, 18, 36}))
      $fatal(1, "DP16KD: widths %0d and %0d", DATA_WIDTH_A, DATA_WIDTH_B);
    if (REGMODE_A != "NOREG" || REGMODE_B != "NOREG" || CSDECODE_A != "0b000" || CSDECODE_B != "0b000")
      $fatal(1, "DP16KD: output register or chip-select decode not modelled");
  end

  // PORTS
  logic [17:0] data_a_in, data_b_in, data_a_out, data_b_out;
  logic [13:0] address_a, address_b;
  logic        clock_a, clock_b;

  assign data_a_in = {DIA17, DIA16, DIA15, DIA14, DIA13, DIA12, DIA11, DIA10, DIA9, DIA8, DIA7, DIA6, DIA5,
                      DIA4, DIA3, DIA2, DIA1, DIA0};
  assign data_b_in = {DIB17, DIB16, DIB15, DIB14, DIB13, DIB12, DIB11, DIB10, DIB9, DIB8, DIB7, DIB6, DIB5,
                      DIB4, DIB3, DIB2, DIB1, DIB0};
  assign address_a = {ADA13, ADA12, ADA11, ADA10, ADA9, ADA8, ADA7, ADA6, ADA5, ADA4, ADA3, ADA2, ADA1, ADA0};
  assign address_b = {ADB13, ADB12, ADB11, ADB10, ADB9, ADB8, ADB7, ADB6, ADB5, ADB4, ADB3, ADB2, ADB1, ADB0};
  assign clock_a   = CLKAMUX == "INV" ? !CLKA : CLKA;
  assign clock_b   = CLKBMUX == "INV" ? !CLKB : CLKB;

  // A 36-bit port takes its upper half from the B data pins and returns it on
  // the B outputs.
  logic [35:0] read_a, read_b;

  assign {DOA17, DOA16, DOA15, DOA14, DOA13, DOA12, DOA11, DOA10, DOA9, DOA8, DOA7, DOA6, DOA5, DOA4, DOA3,
          DOA2, DOA1, DOA0} = DATA_WIDTH_B == 36 ? read_b[17:0] : read_a[17:0];
  assign {DOB17, DOB16, DOB15, DOB14, DOB13, DOB12, DOB11, DOB10, DOB9, DOB8, DOB7, DOB6, DOB5, DOB4, DOB3,
          DOB2, DOB1, DOB0} = DATA_WIDTH_B == 36 ? read_b[35:18] : read_b[17:0];

  // BIT ADDRESSING
  // Position of bit i of word w in the flat 18,432-bit store, or -1 for a
  // parity bit that a narrow port cannot reach.
  function automatic int bit_index(input int width, input int word, input int i);
    int byte_number, offset;
    case (width)
      36:      return word * 36 + i;
      18:      return word * 18 + i;
      9:       return word * 9 + i;
      default: begin
        byte_number = word / (8 / width);
        offset      = (word % (8 / width)) * width + i;
        return byte_number * 9 + offset;
      end
    endcase
  endfunction

  function automatic int word_of(input int width, input logic [13:0] address);
    case (width)
      36:      return int'(address[13:5]);
      18:      return int'(address[13:4]);
      9:       return int'(address[13:3]);
      4:       return int'(address[13:2]);
      2:       return int'(address[13:1]);
      default: return int'(address);
    endcase
  endfunction

  function automatic logic [35:0] fetch(input int width, input int word);
    logic [35:0] value = '0;
    int          at;
    for (int i = 0; i < width; i++) begin
      at = bit_index(width, word, i);
      value[i] = memory[at / 18][at % 18];
    end
    return value;
  endfunction

  // Byte enables sit on the low address pins of the 18 and 36-bit ports.
  function automatic logic enabled(input int width, input logic [13:0] address, input int i);
    case (width)
      36:      return address[i / 9];
      18:      return address[i / 9];
      default: return 1'b1;
    endcase
  endfunction

  function automatic logic [35:0] merged(input int width, input logic [13:0] address, input logic [35:0] value);
    logic [35:0] old;
    old = fetch(width, word_of(width, address));
    for (int i = 0; i < width; i++) if (!enabled(width, address, i)) value[i] = old[i];
    return value;
  endfunction

  // PORTS A AND B
  // Writes land after every read of the same edge, so a read on the other
  // port returns the old word.
  logic [35:0] write_a, write_b;

  assign write_a = DATA_WIDTH_A == 36 ? {data_b_in, data_a_in} : 36'(data_a_in);
  assign write_b = 36'(data_b_in);

  always @(posedge clock_a) begin
    int at;
    if (CEA && WEA && {CSA2, CSA1, CSA0} == 3'b000)
      for (int i = 0; i < DATA_WIDTH_A; i++)
        if (enabled(DATA_WIDTH_A, address_a, i)) begin
          at = bit_index(DATA_WIDTH_A, word_of(DATA_WIDTH_A, address_a), i);
          memory[at / 18][at % 18] <= write_a[i];
        end
  end

  always @(posedge clock_b) begin
    int at;
    if (CEB && WEB && {CSB2, CSB1, CSB0} == 3'b000)
      for (int i = 0; i < DATA_WIDTH_B; i++)
        if (enabled(DATA_WIDTH_B, address_b, i)) begin
          at = bit_index(DATA_WIDTH_B, word_of(DATA_WIDTH_B, address_b), i);
          memory[at / 18][at % 18] <= write_b[i];
        end
  end

  function automatic logic [35:0] port_read(input int width, input string mode, input logic write,
                                            input logic [13:0] address, input logic [35:0] value,
                                            input logic [35:0] held);
    if (!write)                       return fetch(width, word_of(width, address));
    if (mode == "WRITETHROUGH")       return merged(width, address, value);
    if (mode == "READBEFOREWRITE")    return fetch(width, word_of(width, address));
    return held;
  endfunction

  if (RESETMODE == "ASYNC") begin : g_async
    always @(posedge clock_a or posedge RSTA)
      if (RSTA) read_a <= '0;
      else if (CEA && {CSA2, CSA1, CSA0} == 3'b000)
        read_a <= port_read(DATA_WIDTH_A, WRITEMODE_A, WEA, address_a, write_a, read_a);
    always @(posedge clock_b or posedge RSTB)
      if (RSTB) read_b <= '0;
      else if (CEB && {CSB2, CSB1, CSB0} == 3'b000)
        read_b <= port_read(DATA_WIDTH_B, WRITEMODE_B, WEB, address_b, write_b, read_b);
  end else begin : g_sync
    always @(posedge clock_a)
      if (RSTA) read_a <= '0;
      else if (CEA && {CSA2, CSA1, CSA0} == 3'b000)
        read_a <= port_read(DATA_WIDTH_A, WRITEMODE_A, WEA, address_a, write_a, read_a);
    always @(posedge clock_b)
      if (RSTB) read_b <= '0;
      else if (CEB && {CSB2, CSB1, CSB0} == 3'b000)
        read_b <= port_read(DATA_WIDTH_B, WRITEMODE_B, WEB, address_b, write_b, read_b);
  end

endmodule
/* verilator lint_on UNUSEDSIGNAL */
/* verilator lint_on UNUSEDPARAM */
/* verilator lint_on DECLFILENAME */
