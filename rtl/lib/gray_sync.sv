// Crossing for a counter that steps by at most one per source clock.
module gray_sync #(
  parameter int WIDTH = 16
) (
  input  logic             src_clk,
  input  logic             src_rst,
  input  logic [WIDTH-1:0] src_count,
  input  logic             dst_clk,
  input  logic             dst_rst,
  output logic [WIDTH-1:0] dst_count
);

  // RESET HANDSHAKE
  // The jump of the source back to zero is not a single gray step, so the
  // destination holds its copy at zero from the moment it sees the source's
  // reset request until the request is withdrawn. The request needs two
  // destination stages and the code three, so the jump never reaches
  // dst_count, which therefore changes only on its own clock.
  logic src_down, src_seen, dst_down, dst_seen;
  logic dst_hold;

  /* verilator lint_off UNUSEDSIGNAL */  // neither side refuses anything
  logic src_closed, dst_closed;
  /* verilator lint_on UNUSEDSIGNAL */

  reset_handshake source_side (
    .clk(src_clk), .rst(src_rst), .remote_down(dst_down), .remote_seen(dst_seen),
    .down(src_down), .seen(src_seen), .closed(src_closed)
  );

  reset_handshake destination_side (
    .clk(dst_clk), .rst(dst_rst), .remote_down(src_down), .remote_seen(src_seen),
    .down(dst_down), .seen(dst_seen), .closed(dst_closed)
  );

  assign dst_hold = dst_rst | dst_seen;

  // SOURCE
  logic [WIDTH-1:0] src_gray;

  always_ff @(posedge src_clk or posedge src_rst)
    if (src_rst) src_gray <= '0;
    else         src_gray <= src_count ^ (src_count >> 1);

  // DESTINATION
  (* async_reg = "true" *) logic [WIDTH-1:0] gray_meta, gray_stable;
  logic [WIDTH-1:0] binary;

  always_comb begin
    binary[WIDTH-1] = gray_stable[WIDTH-1];
    for (int i = WIDTH - 2; i >= 0; i--)
      binary[i] = binary[i+1] ^ gray_stable[i];
  end

  always_ff @(posedge dst_clk or posedge dst_hold)
    if (dst_hold) begin
      gray_meta   <= '0;
      gray_stable <= '0;
      dst_count   <= '0;
    end else begin
      gray_meta   <= src_gray;
      gray_stable <= gray_meta;
      dst_count   <= binary;
    end

endmodule
