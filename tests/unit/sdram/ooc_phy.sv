// Fabric stand-in for sdram_phy in out-of-context runs, which cannot place I/O logic.
module sdram_phy (
  input  logic        clk,
  input  logic        clk_capture,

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

  // The same register stages as the I/O cells, placed in the fabric
  logic [31:0] dq_out, dq_captured;
  logic        dq_released;

  assign sdram_clk = ~clk;

  always_ff @(posedge clk)
    {sdram_cke, sdram_cs_n, sdram_ras_n, sdram_cas_n, sdram_we_n, sdram_ba, sdram_a, sdram_dqm}
      <= {cmd_cke, cmd_cs_n, cmd_ras_n, cmd_cas_n, cmd_we_n, cmd_ba, cmd_addr, cmd_dqm};

  always_ff @(negedge clk_capture) begin
    dq_out      <= dq_write;
    dq_released <= dq_release;
  end

  // The tristate buffer is left out, because an out-of-context top port
  // cannot carry one. The capture register sees the driven word as the pad
  // would.
  always_ff @(posedge clk_capture)
    dq_captured <= dq_released ? sdram_dq : dq_out;

  always_ff @(posedge clk)
    dq_read <= dq_captured;

endmodule
