// Toggle-based pulse crossing, cleared on both sides by either reset.
module pulse_sync (
  input  logic src_clk,
  input  logic src_rst,
  input  logic src_pulse,
  input  logic dst_clk,
  input  logic dst_rst,
  output logic dst_pulse
);

  // RESET HOLD
  // Each side clears while the other is in reset, so a reset on one side
  // alone can never leave the toggle and its copy unequal.
  logic dst_rst_seen, src_rst_seen;
  logic src_hold, dst_hold;

  reset_sync dst_into_src (.clk(src_clk), .arst(dst_rst), .rst(dst_rst_seen));
  reset_sync src_into_dst (.clk(dst_clk), .arst(src_rst), .rst(src_rst_seen));

  assign src_hold = src_rst | dst_rst_seen;
  assign dst_hold = dst_rst | src_rst_seen;

  // SOURCE TOGGLE
  logic toggle;

  always_ff @(posedge src_clk or posedge src_hold)
    if (src_hold)       toggle <= 1'b0;
    else if (src_pulse) toggle <= ~toggle;

  // DESTINATION EDGE
  (* async_reg = "true" *) logic [1:0] stages;
  logic last;

  always_ff @(posedge dst_clk or posedge dst_hold)
    if (dst_hold) begin
      stages <= '0;
      last   <= 1'b0;
    end else begin
      stages <= {stages[0], toggle};
      last   <= stages[1];
    end

  assign dst_pulse = stages[1] ^ last;

endmodule
