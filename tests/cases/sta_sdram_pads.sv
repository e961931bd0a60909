// SDRAM pin registers behind the board PLL, for the interface budget tests.
module sta_sdram_pads #(
  parameter bit WE_THROUGH_LOGIC = 1'b0    // a gate between the write-enable register and its pad
) (
  input  logic        clk_osc,
  output logic        sdram_clk,
  output logic        sdram_cke,
  output logic        sdram_cs_n,
  output logic        sdram_ras_n,
  output logic        sdram_cas_n,
  output logic        sdram_we_n,
  output logic [1:0]  sdram_ba,
  output logic [12:0] sdram_a,
  output logic [3:0]  sdram_dqm,
  inout  wire  [31:0] sdram_dq
);

  // CLOCKS
  // The PLL settings of the top level, so the capture phase is 2.0 ns.
  logic clk_core, clk_sdram, clk_capture;

  EHXPLLL #(
    .CLKI_DIV(1), .FEEDBK_PATH("CLKOP"), .CLKFB_DIV(3),
    .CLKOP_ENABLE("ENABLED"), .CLKOP_DIV(10), .CLKOP_CPHASE(9), .CLKOP_FPHASE(0),
    .CLKOS_ENABLE("ENABLED"), .CLKOS_DIV(6), .CLKOS_CPHASE(5), .CLKOS_FPHASE(0),
    .CLKOS2_ENABLE("ENABLED"), .CLKOS2_DIV(6), .CLKOS2_CPHASE(6), .CLKOS2_FPHASE(4)
  ) pll (
    .CLKI(clk_osc), .CLKFB(clk_core), .RST(1'b0), .STDBY(1'b0),
    .PHASESEL0(1'b0), .PHASESEL1(1'b0), .PHASEDIR(1'b1), .PHASESTEP(1'b1), .PHASELOADREG(1'b1),
    .PLLWAKESYNC(1'b0), .ENCLKOP(1'b0), .ENCLKOS(1'b0), .ENCLKOS2(1'b0), .ENCLKOS3(1'b0),
    .CLKOP(clk_core), .CLKOS(clk_sdram), .CLKOS2(clk_capture), .CLKOS3(),
    .LOCK(), .INTLOCK(), .REFCLK(), .CLKINTFB()
  );

  // TRAFFIC
  // Read data folds into a counter, so every pin register is kept.
  logic [31:0] count, mixed, dq_read;

  always_ff @(posedge clk_sdram) begin
    count <= count + 32'd1;
    mixed <= dq_read ^ count;
  end

  // PIN REGISTERS
  logic phy_we_n;

  sdram_phy phy (
    .clk(clk_sdram), .clk_capture,
    .cmd_cke(mixed[0]), .cmd_cs_n(mixed[1]), .cmd_ras_n(mixed[2]), .cmd_cas_n(mixed[3]), .cmd_we_n(mixed[4]),
    .cmd_ba(mixed[6:5]), .cmd_addr(mixed[19:7]), .cmd_dqm(mixed[23:20]),
    .dq_write(mixed), .dq_release(count[0]), .dq_read,
    .sdram_clk, .sdram_cke, .sdram_cs_n, .sdram_ras_n, .sdram_cas_n, .sdram_we_n(phy_we_n),
    .sdram_ba, .sdram_a, .sdram_dqm, .sdram_dq
  );

  assign sdram_we_n = WE_THROUGH_LOGIC ? phy_we_n ^ mixed[31] : phy_we_n;

endmodule
