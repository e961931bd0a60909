// Host soft resets, each held for at least 16 clocks of the domain it resets.
module soft_reset (
  input  logic       clk,                   // usb
  input  logic       board_rst,             // asynchronous, never from a soft reset
  input  logic       write,                 // SOFT_RESET written
  input  logic [5:0] mask,

  // CLOCKS OF THE RESET DOMAINS
  input  logic       core_clk,
  input  logic       sdram_clk,
  input  logic [2:0] sensor_clk,

  // RESET REQUESTS
  output logic       soft_reset_core,
  output logic       soft_reset_sdram,
  output logic       soft_reset_usb,
  output logic [2:0] soft_reset_sensor
);

  localparam int DOMAINS = 6;
  localparam int HOLD_CLOCKS = 16;

  logic [DOMAINS-1:0] domain_clk, request;

  assign domain_clk = {sensor_clk, clk, sdram_clk, core_clk};

  // The request flop is the reset itself, so the domain enters reset at the
  // edge after the write. This logic runs on the board reset alone, because
  // a soft reset of the usb domain must not cut its own pulse or another
  // domain's pulse that was written with it.
  logic usb_board_rst;

  reset_sync usb_board (.clk(clk), .arst(board_rst), .rst(usb_board_rst));

  for (genvar d = 0; d < DOMAINS; d++) begin : g_domain

    // USB SIDE
    logic done_seen;

    always_ff @(posedge clk or posedge usb_board_rst)
      if (usb_board_rst)                        request[d] <= 1'b0;
      else if (write && mask[d] && !done_seen)  request[d] <= 1'b1;
      else if (done_seen)                       request[d] <= 1'b0;

    // DOMAIN SIDE
    logic                           domain_board_rst, request_seen, done;
    logic [$clog2(HOLD_CLOCKS)-1:0] count;

    reset_sync domain_board (.clk(domain_clk[d]), .arst(board_rst), .rst(domain_board_rst));
    sync_bit request_sync (.clk(domain_clk[d]), .rst(domain_board_rst), .d(request[d]), .q(request_seen));

    always_ff @(posedge domain_clk[d] or posedge domain_board_rst)
      if (domain_board_rst) begin
        count <= '0;
        done  <= 1'b0;
      end else if (!request_seen) begin
        count <= '0;
        done  <= 1'b0;
      end else if (!done) begin
        count <= count + 1'b1;
        done  <= &count;
      end

    sync_bit done_sync (.clk(clk), .rst(usb_board_rst), .d(done), .q(done_seen));
  end

  assign soft_reset_core   = request[0];
  assign soft_reset_sdram  = request[1];
  assign soft_reset_usb    = request[2];
  assign soft_reset_sensor = request[5:3];

endmodule
