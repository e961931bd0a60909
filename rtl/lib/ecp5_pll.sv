// Simulation body of the ECP5 PLL. Synthesis keeps it as a black box, so synth_ecp5 maps the real cell.

/* verilator lint_off DECLFILENAME */  // named after the cell
/* verilator lint_off UNUSEDPARAM */   // settings that only the silicon uses
/* verilator lint_off UNUSEDSIGNAL */  // dynamic phase and standby inputs are not modelled

// Output clocks follow the divider settings from the 25 MHz board reference
(* blackbox *)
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
  // VCO period from the feedback through CLKOP. No local parameter is declared,
  // because the black box must carry only the cell's own parameters.
  function automatic real vco_ps();
    return 40000.0 * CLKI_DIV / (CLKFB_DIV * CLKOP_DIV);
  endfunction

  function automatic real start_ps(input int divider, input int cphase, input int fphase);
    return (cphase - CLKOP_CPHASE) * vco_ps() + fphase * vco_ps() / 8.0 + vco_ps() * divider;
  endfunction

  // Lock 2 us after the reset input is released; a held reset stops every output.
  logic locked;

  initial begin
    locked = 1'b0;
    #2_000_000;
    locked = 1'b1;
  end
  assign LOCK = locked & ~RST;
  assign INTLOCK = LOCK;
  assign REFCLK = CLKI;
  assign CLKINTFB = 1'b0;

  // With equal input and feedback dividers the PLL is a zero-delay buffer, so
  // CLKOP follows CLKI edge for edge.
  logic free_running;

  initial begin
    free_running = 1'b0;
    #(start_ps(CLKOP_DIV, CLKOP_CPHASE, CLKOP_FPHASE));
    forever #(vco_ps() * CLKOP_DIV / 2.0) free_running = ~free_running;
  end

  if (CLKI_DIV == CLKFB_DIV) begin : g_zero_delay
    assign CLKOP = CLKI & ~RST;
  end else begin : g_synthesized
    assign CLKOP = free_running & ~RST;
  end

  logic os, os2, os3;

  assign CLKOS  = os & ~RST;
  assign CLKOS2 = os2 & ~RST;
  assign CLKOS3 = os3 & ~RST;

  initial begin
    os = 1'b0;
    #(start_ps(CLKOS_DIV, CLKOS_CPHASE, CLKOS_FPHASE));
    forever #(vco_ps() * CLKOS_DIV / 2.0) os = ~os;
  end
  initial begin
    os2 = 1'b0;
    #(start_ps(CLKOS2_DIV, CLKOS2_CPHASE, CLKOS2_FPHASE));
    forever #(vco_ps() * CLKOS2_DIV / 2.0) os2 = ~os2;
  end
  initial begin
    os3 = 1'b0;
    #(start_ps(CLKOS3_DIV, CLKOS3_CPHASE, CLKOS3_FPHASE));
    forever #(vco_ps() * CLKOS3_DIV / 2.0) os3 = ~os3;
  end
endmodule

/* verilator lint_on UNUSEDSIGNAL */
/* verilator lint_on UNUSEDPARAM */
/* verilator lint_on DECLFILENAME */
