// Behavioural models of the few ECP5 primitives that the top level instantiates, for simulation only.
`timescale 1ps/1ps

// PLL: output clocks from the divider parameters and an assumed 25 MHz reference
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
  parameter string OUTDIVIDER_MUXD = "DIVD",
  parameter int    REFERENCE_PS = 40000,
  parameter int    LOCK_DELAY_PS = 2_000_000
) (
  input  logic CLKI, CLKFB, PHASESEL1, PHASESEL0, PHASEDIR, PHASESTEP, PHASELOADREG,
  input  logic STDBY, PLLWAKESYNC, RST, ENCLKOP, ENCLKOS, ENCLKOS2, ENCLKOS3,
  output logic CLKOP, CLKOS, CLKOS2, CLKOS3, LOCK, INTLOCK, REFCLK, CLKINTFB
);
  // VCO period in ps from the feedback through CLKOP
  localparam real VCO_PS = real'(REFERENCE_PS) * CLKI_DIV / (CLKFB_DIV * CLKOP_DIV);

  function automatic real start_ps(input int divider, input int cphase, input int fphase);
    return (cphase - CLKOP_CPHASE) * VCO_PS + fphase * VCO_PS / 8.0 + VCO_PS * divider;
  endfunction

  initial begin
    LOCK = 1'b0;
    #(LOCK_DELAY_PS);
    LOCK = 1'b1;
  end
  assign INTLOCK = LOCK;
  assign REFCLK = CLKI;
  assign CLKINTFB = 1'b0;

  // With equal input and feedback dividers the PLL is a zero-delay buffer, so
  // CLKOP follows CLKI edge for edge.
  logic free_running;

  initial begin
    free_running = 1'b0;
    #(start_ps(CLKOP_DIV, CLKOP_CPHASE, CLKOP_FPHASE));
    forever #(VCO_PS * CLKOP_DIV / 2.0) free_running = ~free_running;
  end

  if (CLKI_DIV == CLKFB_DIV) begin : g_zero_delay
    assign CLKOP = CLKI;
  end else begin : g_synthesized
    assign CLKOP = free_running;
  end
  initial begin
    CLKOS = 1'b0;
    #(start_ps(CLKOS_DIV, CLKOS_CPHASE, CLKOS_FPHASE));
    forever #(VCO_PS * CLKOS_DIV / 2.0) CLKOS = ~CLKOS;
  end
  initial begin
    CLKOS2 = 1'b0;
    #(start_ps(CLKOS2_DIV, CLKOS2_CPHASE, CLKOS2_FPHASE));
    forever #(VCO_PS * CLKOS2_DIV / 2.0) CLKOS2 = ~CLKOS2;
  end
  initial begin
    CLKOS3 = 1'b0;
    #(start_ps(CLKOS3_DIV, CLKOS3_CPHASE, CLKOS3_FPHASE));
    forever #(VCO_PS * CLKOS3_DIV / 2.0) CLKOS3 = ~CLKOS3;
  end
endmodule

// Input register pair in the I/O cell: Q0 sampled on the rising edge, Q1 on the falling edge
module IDDRX1F (input logic D, SCLK, RST, output logic Q0, Q1);
  logic fall;
  always_ff @(negedge SCLK or posedge RST)
    if (RST) fall <= 1'b0;
    else     fall <= D;
  always_ff @(posedge SCLK or posedge RST)
    if (RST) begin
      Q0 <= 1'b0;
      Q1 <= 1'b0;
    end else begin
      Q0 <= D;
      Q1 <= fall;
    end
endmodule

// Output register pair in the I/O cell: D0 drives the high phase, D1 the low phase
module ODDRX1F (input logic SCLK, RST, D0, D1, output logic Q);
  logic rise, fall;
  always_ff @(posedge SCLK or posedge RST)
    if (RST) begin
      rise <= 1'b0;
      fall <= 1'b0;
    end else begin
      rise <= D0;
      fall <= D1;
    end
  assign Q = SCLK ? rise : fall;
endmodule

// Bidirectional pad
module BB (input logic I, T, output logic O, inout wire B);
  assign B = T ? 1'bz : I;
  assign O = B;
endmodule

// Fabric flip-flop, instantiated directly where a register must sit in IOLOGIC
module TRELLIS_FF #(
  parameter string GSR    = "DISABLED",
  parameter string CEMUX  = "CE",
  parameter string CLKMUX = "CLK",
  parameter string LSRMUX = "LSR",
  parameter string REGSET = "RESET",
  parameter string SRMODE = "LSR_OVER_CE"
) (
  input  logic CLK, LSR, CE, DI,
  output logic Q
);
  always_ff @(posedge CLK or posedge LSR)
    if (LSR)                     Q <= (REGSET == "SET");
    else if (CEMUX == "1" || CE) Q <= DI;
endmodule
