// Reciprocal seed table of the rectifier, registered.
module rect_seed (
  input  logic        clk,
  input  logic        enable,
  input  logic [6:0]  index,     // i - 64 for i = zq >> 9 in 64 .. 191
  output logic [16:0] seed
);

  // The table is kept in logic so that the rectifier stays at 16 EBR.
  (* rom_style = "logic" *) logic [16:0] table_rom [128];

  initial
    for (int k = 0; k < 128; k++)
      table_rom[k] = 17'((64'd1 << 32) / (64'(k + 64) * 512 + 256));

  always_ff @(posedge clk)
    if (enable)
      seed <= table_rom[index];

endmodule
