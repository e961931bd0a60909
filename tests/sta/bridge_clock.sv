// Bridge pins and PLL1 as the top level places them, with the feedback ahead of or behind the global buffer.
module bridge_clock #(
  parameter bit BUFFERED = 1
) (
  input  logic        usb_clk,
  inout  wire  [31:0] usb_data,
  inout  wire  [3:0]  usb_be,
  input  logic        usb_txe_n,
  input  logic        usb_rxf_n,
  output logic        usb_wr_n, usb_rd_n, usb_oe_n,
  output logic        usb_reset_n
);

  // CLOCK
  logic clk_usb, clk_usb_global, locked;

  (* FREQUENCY_PIN_CLKI = "100" *)
  (* FREQUENCY_PIN_CLKOP = "100" *)
  (* ICP_CURRENT = "12" *) (* LPF_RESISTOR = "8" *) (* MFG_ENABLE_FILTEROPAMP = "1" *) (* MFG_GMCREF_SEL = "2" *)
  EHXPLLL #(
    .PLLRST_ENA("DISABLED"), .INTFB_WAKE("DISABLED"), .STDBY_ENABLE("DISABLED"), .DPHASE_SOURCE("DISABLED"),
    .OUTDIVIDER_MUXA("DIVA"), .OUTDIVIDER_MUXB("DIVB"), .OUTDIVIDER_MUXC("DIVC"), .OUTDIVIDER_MUXD("DIVD"),
    .CLKI_DIV(1), .FEEDBK_PATH("CLKOP"), .CLKFB_DIV(1),
    .CLKOP_ENABLE("ENABLED"), .CLKOP_DIV(6), .CLKOP_CPHASE(5), .CLKOP_FPHASE(0)
  ) pll1 (
    .CLKI(usb_clk), .CLKFB(clk_usb_global), .RST(1'b0), .STDBY(1'b0),
    .PHASESEL0(1'b0), .PHASESEL1(1'b0), .PHASEDIR(1'b1), .PHASESTEP(1'b1), .PHASELOADREG(1'b1),
    .PLLWAKESYNC(1'b0), .ENCLKOP(1'b0), .ENCLKOS(1'b0), .ENCLKOS2(1'b0), .ENCLKOS3(1'b0),
    .CLKOP(clk_usb), .CLKOS(), .CLKOS2(), .CLKOS3(),
    .LOCK(locked), .INTLOCK(), .REFCLK(), .CLKINTFB()
  );

  // Without the buffer nextpnr promotes clk_usb itself.
  if (BUFFERED) begin : g_buffer
    DCCA usb_clock_buffer (.CLKI(clk_usb), .CE(1'b1), .CLKO(clk_usb_global));
  end else begin : g_direct
    assign clk_usb_global = clk_usb;
  end

  // RESET
  logic rst;

  reset_sync usb_reset (.clk(clk_usb_global), .arst(!locked), .rst(rst));

  // PINS
  logic        txe_n, rxf_n;
  logic [31:0] data_in, data_next;
  logic [7:0]  count;

  always_ff @(posedge clk_usb_global or posedge rst)
    if (rst) begin
      count     <= '0;
      data_next <= '0;
    end else begin
      count     <= count + 8'd1;
      data_next <= data_in ^ {4{count}} ^ {30'd0, txe_n, rxf_n};
    end

  usb_pads pads (
    .clk(clk_usb_global), .rst,
    .usb_data, .usb_be, .usb_txe_n, .usb_rxf_n, .usb_wr_n, .usb_rd_n, .usb_oe_n,
    .txe_n, .rxf_n, .data_in,
    .wr_n_next(count[0]), .rd_n_next(count[1]), .oe_n_next(count[2]), .release_next(count[3]),
    .data_next);

  assign usb_reset_n = !rst;

endmodule
