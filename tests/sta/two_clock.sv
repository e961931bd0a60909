// Two-clock design for the crossing and hold checks, with an optional raw crossing.
module two_clock #(
  parameter bit RAW_CROSSING = 0
) (
  input  logic        clk_a,
  input  logic        clk_b,
  input  logic        arst,
  input  logic        start,
  input  logic [7:0]  data,
  input  logic [17:0] factor,
  output logic [7:0]  result,
  output logic [7:0]  count_seen,
  output logic [35:0] product,
  output logic [31:0] reply_data,
  output logic [8:0]  block_word,
  output logic        level_seen,
  output logic        pulse_seen,
  output logic        reply
);

  // RESETS
  logic rst_a, rst_b;

  reset_sync reset_a (.clk(clk_a), .arst, .rst(rst_a));
  reset_sync reset_b (.clk(clk_b), .arst, .rst(rst_b));

  // A reset tree leaf on clk_b that a clk_a register also asserts.
  logic rst_b_leaf, level;

  reset_copy leaf_b (.clk(clk_b), .arst(arst || level), .rst_in(rst_b), .rst_out(rst_b_leaf));

  // SOURCE DOMAIN
  logic [7:0] count, word;
  logic       write;
  logic [4:0] fifo_free;

  always_ff @(posedge clk_a or posedge rst_a)
    if (rst_a) begin
      count <= '0;
      level <= 1'b0;
      write <= 1'b0;
    end else begin
      count <= count + 1'b1;
      level <= count[3] ^ start;
      write <= start;
    end

  always_ff @(posedge clk_a)
    word <= data ^ count ^ {3'b0, fifo_free};

  // CROSSINGS
  logic [7:0] fifo_word, count_b;
  logic       fifo_empty, fifo_full;

  async_fifo #(.WIDTH(8), .DEPTH_LOG2(4)) words (
    .wr_clk(clk_a), .wr_rst(rst_a), .wr_en(write), .wr_data(word),
    .wr_full(fifo_full), .wr_free(fifo_free),
    .rd_clk(clk_b), .rd_rst(rst_b), .rd_en(1'b1), .rd_data(fifo_word), .rd_empty(fifo_empty)
  );

  logic       block_empty, block_full;
  logic [9:0] block_free;

  async_fifo #(.WIDTH(9), .DEPTH_LOG2(9)) blocks (
    .wr_clk(clk_a), .wr_rst(rst_a), .wr_en(write), .wr_data({level, word}),
    .wr_full(block_full), .wr_free(block_free),
    .rd_clk(clk_b), .rd_rst(rst_b), .rd_en(1'b1), .rd_data(block_word), .rd_empty(block_empty)
  );

  sync_bit level_sync (.clk(clk_b), .rst(rst_b), .d(level), .q(level_seen));

  gray_sync #(.WIDTH(8)) count_sync (
    .src_clk(clk_a), .src_rst(rst_a), .src_count(count),
    .dst_clk(clk_b), .dst_rst(rst_b), .dst_count(count_b)
  );

  pulse_sync start_sync (
    .src_clk(clk_a), .src_rst(rst_a), .src_pulse(write),
    .dst_clk(clk_b), .dst_rst(rst_b), .dst_pulse(pulse_seen)
  );

  // REGISTER HANDSHAKE
  logic        bus_req, bus_write, bus_ack;
  logic [15:0] bus_addr;
  logic [31:0] bus_wdata, bus_rdata;
  logic [1:0]  reply_status;

  reg_crossing registers (
    .usb_clk(clk_a), .usb_rst(rst_a),
    .request(write), .request_write(level), .request_addr({count, word}), .request_wdata({4{word}}),
    .reply, .reply_status, .reply_rdata(reply_data),
    .core_clk(clk_b), .core_rst(rst_b),
    .bus_req, .bus_write, .bus_addr, .bus_wdata, .bus_ack, .bus_rdata, .bus_status(2'd0)
  );

  always_ff @(posedge clk_b or posedge rst_b_leaf)
    if (rst_b_leaf) bus_ack <= 1'b0;
    else            bus_ack <= bus_req;

  always_ff @(posedge clk_b)
    if (bus_req) bus_rdata <= bus_write ? bus_wdata : {bus_addr, bus_addr};

  // DESTINATION DOMAIN
  logic [7:0] raw;

  if (RAW_CROSSING) begin : g_raw
    always_ff @(posedge clk_b) raw <= word;
  end else begin : g_safe
    assign raw = '0;
  end

  always_ff @(posedge clk_b) begin
    result     <= fifo_empty ? raw : fifo_word + raw;
    count_seen <= count_b;
    product    <= {10'd0, count_b, fifo_word} * factor;
  end

  logic unused;
  assign unused = ^{fifo_full, block_full, block_empty, block_free, reply_status};

endmodule
