// Toggle-based pulse crossing with a reset handshake between its sides.
module pulse_sync (
  input  logic src_clk,
  input  logic src_rst,
  input  logic src_pulse,
  input  logic dst_clk,
  input  logic dst_rst,
  output logic dst_pulse
);

  // RESET HANDSHAKE
  // The source takes no pulse while its side is closed, and the destination
  // masks its output while its own side is closed and keeps following the
  // toggle, so a toggle cleared by a reset is never seen as a pulse.
  logic src_down, src_seen, src_closed;
  logic dst_down, dst_seen, dst_closed;

  reset_handshake source_side (
    .clk(src_clk), .rst(src_rst), .remote_down(dst_down), .remote_seen(dst_seen),
    .down(src_down), .seen(src_seen), .closed(src_closed)
  );

  reset_handshake destination_side (
    .clk(dst_clk), .rst(dst_rst), .remote_down(src_down), .remote_seen(src_seen),
    .down(dst_down), .seen(dst_seen), .closed(dst_closed)
  );

  // SOURCE TOGGLE
  logic toggle;

  always_ff @(posedge src_clk or posedge src_rst)
    if (src_rst)                        toggle <= 1'b0;
    else if (src_pulse && !src_closed)  toggle <= ~toggle;

  // DESTINATION EDGE
  // The toggle passes three stages, one more than the reset request, so the
  // mask is up before a toggle cleared by the source's reset arrives.
  (* async_reg = "true" *) logic [1:0] stages;
  logic settled, last;

  always_ff @(posedge dst_clk or posedge dst_rst)
    if (dst_rst) begin
      stages  <= '0;
      settled <= 1'b0;
      last    <= 1'b0;
    end else begin
      stages  <= {stages[0], toggle};
      settled <= stages[1];
      last    <= settled;
    end

  assign dst_pulse = (settled ^ last) & ~dst_closed;

endmodule
