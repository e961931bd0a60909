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

  // SOURCE
  logic [WIDTH-1:0] src_gray;

  always_ff @(posedge src_clk or posedge src_rst)
    if (src_rst) src_gray <= '0;
    else         src_gray <= src_count ^ (src_count >> 1);

  // RESET HOLD
  // The copy is held at zero while the source is in reset, because the jump
  // of the source back to zero is not a single gray step.
  logic src_rst_seen, dst_hold;

  reset_sync src_into_dst (.clk(dst_clk), .arst(src_rst), .rst(src_rst_seen));
  assign dst_hold = dst_rst | src_rst_seen;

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
