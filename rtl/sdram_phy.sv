// SDRAM pin registers, in the I/O logic next to the pads wherever the device allows.
module sdram_phy (
  input  logic        clk,
  input  logic        clk_capture,

  // controller side
  input  logic        cmd_cke,
  input  logic        cmd_cs_n,
  input  logic        cmd_ras_n,
  input  logic        cmd_cas_n,
  input  logic        cmd_we_n,
  input  logic [1:0]  cmd_ba,
  input  logic [12:0] cmd_addr,
  input  logic [3:0]  cmd_dqm,
  input  logic [31:0] dq_write,
  input  logic        dq_release,
  output logic [31:0] dq_read,

  // pins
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

  // CLOCK
  // The forwarded clock is inverted, so the SDRAM samples the command pins
  // half a period after they change.
  ODDRX1F clock_out (.SCLK(clk), .RST(1'b0), .D0(1'b0), .D1(1'b1), .Q(sdram_clk));

  // COMMAND AND ADDRESS
  localparam int CMD_BITS = 24;

  logic [CMD_BITS-1:0] cmd_bits, cmd_pins;

  assign cmd_bits = {cmd_cke, cmd_cs_n, cmd_ras_n, cmd_cas_n, cmd_we_n, cmd_ba, cmd_addr, cmd_dqm};
  assign {sdram_cke, sdram_cs_n, sdram_ras_n, sdram_cas_n, sdram_we_n,
          sdram_ba, sdram_a, sdram_dqm} = cmd_pins;

  // The command strobes and the data enables start high after configuration,
  // so the pins show COMMAND INHIBIT and a released bus before the first clock.
  localparam logic [CMD_BITS-1:0] STARTS_HIGH = {1'b0, 4'hF, 19'h0000F};

  // The write-enable pin (AD3) sits in a bottom I/O tile whose I/O logic the
  // bitstream database does not describe, and ecppack refuses a register packed
  // there, so that one register stays in the fabric, fixed beside its pin.
  localparam logic [CMD_BITS-1:0] IN_FABRIC = 24'h080000;

  for (genvar i = 0; i < CMD_BITS; i++) begin : g_cmd
    if (IN_FABRIC[i]) begin : fabric
      (* BEL = "X18/Y93/SLICEA.FF0" *)  // two rows above AD3
      TRELLIS_FF #(.CLKMUX("CLK"), .REGSET(STARTS_HIGH[i] ? "SET" : "RESET")) cmd_reg (
        .CLK(clk), .LSR(1'b0), .CE(1'b1), .DI(cmd_bits[i]), .Q(cmd_pins[i])
      );
    end else begin : pad
      (* syn_useioff, ioff_dir = "output" *)
      TRELLIS_FF #(.CLKMUX("CLK"), .REGSET(STARTS_HIGH[i] ? "SET" : "RESET")) cmd_reg (
        .CLK(clk), .LSR(1'b0), .CE(1'b1), .DI(cmd_bits[i]), .Q(cmd_pins[i])
      );
    end
  end

  // DATA
  // Write data and its enable leave on the falling edge of the capture
  // clock. The I/O logic has a single clock per pad, and this edge puts the
  // write data eye around the SDRAM clock edge.
  logic [31:0] dq_out, dq_tristate, dq_pad, dq_captured;

  for (genvar i = 0; i < 32; i++) begin : g_dq
    (* syn_useioff, ioff_dir = "output" *)
    TRELLIS_FF #(.CLKMUX("INV")) out_reg (
      .CLK(clk_capture), .LSR(1'b0), .CE(1'b1), .DI(dq_write[i]), .Q(dq_out[i])
    );

    (* syn_useioff, ioff_dir = "output" *)
    TRELLIS_FF #(.CLKMUX("INV"), .REGSET("SET")) tristate_reg (
      .CLK(clk_capture), .LSR(1'b0), .CE(1'b1), .DI(dq_release), .Q(dq_tristate[i])
    );

    BB pad (.I(dq_out[i]), .T(dq_tristate[i]), .O(dq_pad[i]), .B(sdram_dq[i]));

    (* syn_useioff, ioff_dir = "input" *)
    TRELLIS_FF #(.CLKMUX("CLK")) in_reg (
      .CLK(clk_capture), .LSR(1'b0), .CE(1'b1), .DI(dq_pad[i]), .Q(dq_captured[i])
    );
  end

  // READ DATA INTO CLK
  always_ff @(posedge clk)
    dq_read <= dq_captured;

endmodule
