// PLL cell for the full-rate testbench, whose output clocks come from the C++ main loop.

/* verilator lint_off DECLFILENAME */
/* verilator lint_off UNUSEDPARAM */
/* verilator lint_off UNUSEDSIGNAL */

// The main loop reads the start delay and the half period of every output
// from this cell. An output rises one half period after its start delay and
// toggles every half period, each delay rounded to the picosecond, as in the
// simulation body of rtl/lib.
module EHXPLLL #(
  parameter int    CLKI_DIV = 1,
  parameter int    CLKFB_DIV = 1,
  parameter int    CLKOP_DIV = 8,
  parameter int    CLKOS_DIV = 8,
  parameter int    CLKOS2_DIV = 8,
  parameter int    CLKOS3_DIV = 8,
  parameter int    CLKOP_CPHASE = 0,
  parameter int    CLKOS_CPHASE = 0,
  parameter int    CLKOS2_CPHASE = 0,
  parameter int    CLKOS3_CPHASE = 0,
  parameter int    CLKOP_FPHASE = 0,
  parameter int    CLKOS_FPHASE = 0,
  parameter int    CLKOS2_FPHASE = 0,
  parameter int    CLKOS3_FPHASE = 0,
  parameter string CLKOP_ENABLE = "ENABLED",
  parameter string CLKOS_ENABLE = "DISABLED",
  parameter string CLKOS2_ENABLE = "DISABLED",
  parameter string CLKOS3_ENABLE = "DISABLED",
  parameter string FEEDBK_PATH = "CLKOP",
  parameter string PLLRST_ENA = "DISABLED",
  parameter string INTFB_WAKE = "DISABLED",
  parameter string STDBY_ENABLE = "DISABLED",
  parameter string DPHASE_SOURCE = "DISABLED",
  parameter string OUTDIVIDER_MUXA = "DIVA",
  parameter string OUTDIVIDER_MUXB = "DIVB",
  parameter string OUTDIVIDER_MUXC = "DIVC",
  parameter string OUTDIVIDER_MUXD = "DIVD"
) (
  input  logic CLKI, CLKFB, PHASESEL1, PHASESEL0, PHASEDIR, PHASESTEP, PHASELOADREG,
  input  logic STDBY, PLLWAKESYNC, RST, ENCLKOP, ENCLKOS, ENCLKOS2, ENCLKOS3,
  output logic CLKOP, CLKOS, CLKOS2, CLKOS3, LOCK, INTLOCK, REFCLK, CLKINTFB
);

  // TIMES IN PS
  localparam real VCO_PS = 40000.0 * CLKI_DIV / (CLKFB_DIV * CLKOP_DIV);

  localparam int OP_START  = int'(CLKOP_FPHASE * VCO_PS / 8.0 + CLKOP_DIV * VCO_PS);
  localparam int OP_HALF   = int'(VCO_PS * CLKOP_DIV / 2.0);
  localparam int OS_START  = int'((CLKOS_CPHASE - CLKOP_CPHASE) * VCO_PS + CLKOS_FPHASE * VCO_PS / 8.0
                                  + CLKOS_DIV * VCO_PS);
  localparam int OS_HALF   = int'(VCO_PS * CLKOS_DIV / 2.0);
  localparam int OS2_START = int'((CLKOS2_CPHASE - CLKOP_CPHASE) * VCO_PS + CLKOS2_FPHASE * VCO_PS / 8.0
                                  + CLKOS2_DIV * VCO_PS);
  localparam int OS2_HALF  = int'(VCO_PS * CLKOS2_DIV / 2.0);

  assign LOCK     = tb_rate.pll_lock & ~RST;
  assign INTLOCK  = LOCK;
  assign REFCLK   = CLKI;
  assign CLKINTFB = 1'b0;
  assign CLKOS3   = 1'b0;

  // Equal input and feedback dividers make the PLL a zero-delay buffer.
  if (CLKI_DIV == CLKFB_DIV) begin : g_zero_delay
    assign CLKOP  = CLKI & ~RST;
    assign CLKOS  = 1'b0;
    assign CLKOS2 = 1'b0;
  end else begin : g_synthesized
    assign CLKOP  = tb_rate.pll_core & ~RST;
    assign CLKOS  = tb_rate.pll_sdram & ~RST;
    assign CLKOS2 = tb_rate.pll_capture & ~RST;
  end

endmodule

/* verilator lint_on UNUSEDSIGNAL */
/* verilator lint_on UNUSEDPARAM */
/* verilator lint_on DECLFILENAME */
