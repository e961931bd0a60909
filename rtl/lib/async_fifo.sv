// Dual-clock FIFO with gray pointers and first-word-fall-through read.
module async_fifo #(
  parameter int WIDTH      = 32,
  parameter int DEPTH_LOG2 = 4
) (
  input  logic                  wr_clk,
  input  logic                  wr_rst,
  input  logic                  wr_en,
  input  logic [WIDTH-1:0]      wr_data,
  output logic                  wr_full,
  output logic [DEPTH_LOG2:0]   wr_free,
  input  logic                  rd_clk,
  input  logic                  rd_rst,
  input  logic                  rd_en,
  output logic [WIDTH-1:0]      rd_data,
  output logic                  rd_empty
);

  localparam int DEPTH    = 1 << DEPTH_LOG2;
  localparam int PTR_BITS = DEPTH_LOG2 + 1;
  localparam bit USE_LUT  = DEPTH_LOG2 <= 5;

  typedef logic [PTR_BITS-1:0] ptr_t;

  function automatic ptr_t to_gray(ptr_t value);
    return value ^ (value >> 1);
  endfunction

  function automatic ptr_t from_gray(ptr_t value);
    ptr_t result;
    result[PTR_BITS-1] = value[PTR_BITS-1];
    for (int i = PTR_BITS - 2; i >= 0; i--)
      result[i] = result[i+1] ^ value[i];
    return result;
  endfunction

  // RESET HANDSHAKE
  // Each side learns of the other side's reset through a synchronizer, so
  // its flags change only on its own clock or with its own reset. A side
  // clears its pointers when it sees the other side's request, and both
  // ports stay closed until the request has been answered and withdrawn.
  logic wr_down, wr_seen, wr_closed, wr_clear;
  logic rd_down, rd_seen, rd_closed, rd_clear;

  reset_handshake write_side (
    .clk(wr_clk), .rst(wr_rst), .remote_down(rd_down), .remote_seen(rd_seen),
    .down(wr_down), .seen(wr_seen), .closed(wr_closed)
  );

  reset_handshake read_side (
    .clk(rd_clk), .rst(rd_rst), .remote_down(wr_down), .remote_seen(wr_seen),
    .down(rd_down), .seen(rd_seen), .closed(rd_closed)
  );

  assign wr_clear = wr_rst | wr_seen;
  assign rd_clear = rd_rst | rd_seen;

  // WRITE POINTER
  ptr_t wr_bin, wr_gray;
  ptr_t rd_bin_at_wr;
  ptr_t used;
  logic wr_push;

  assign used    = wr_bin - rd_bin_at_wr;
  assign wr_full = wr_closed | used[PTR_BITS-1];
  assign wr_free = wr_closed ? '0 : PTR_BITS'(DEPTH) - used;
  assign wr_push = wr_en & ~wr_full;

  always_ff @(posedge wr_clk or posedge wr_clear)
    if (wr_clear) begin
      wr_bin  <= '0;
      wr_gray <= '0;
    end else if (wr_push) begin
      wr_bin  <= wr_bin + 1'b1;
      wr_gray <= to_gray(wr_bin + 1'b1);
    end

  // READ POINTER INTO WRITE DOMAIN
  (* async_reg = "true" *) ptr_t rd_gray_meta, rd_gray_sync;
  ptr_t rd_gray;

  always_ff @(posedge wr_clk or posedge wr_clear)
    if (wr_clear) begin
      rd_gray_meta <= '0;
      rd_gray_sync <= '0;
      rd_bin_at_wr <= '0;
    end else begin
      rd_gray_meta <= rd_gray;
      rd_gray_sync <= rd_gray_meta;
      rd_bin_at_wr <= from_gray(rd_gray_sync);
    end

  // WRITE POINTER INTO READ DOMAIN
  (* async_reg = "true" *) ptr_t wr_gray_meta, wr_gray_sync;
  ptr_t wr_bin_at_rd;

  always_ff @(posedge rd_clk or posedge rd_clear)
    if (rd_clear) begin
      wr_gray_meta <= '0;
      wr_gray_sync <= '0;
      wr_bin_at_rd <= '0;
    end else begin
      wr_gray_meta <= wr_gray;
      wr_gray_sync <= wr_gray_meta;
      wr_bin_at_rd <= from_gray(wr_gray_sync);
    end

  // READ POINTER
  // The incremented pointer is a register, so the RAM read address is a
  // multiplexer behind rd_en rather than an adder.
  ptr_t rd_bin, rd_plus, rd_next;
  logic rd_pop;

  assign rd_empty = rd_closed | (rd_bin == wr_bin_at_rd);
  assign rd_pop   = rd_en & ~rd_empty;
  assign rd_next  = rd_pop ? rd_plus : rd_bin;

  always_ff @(posedge rd_clk or posedge rd_clear)
    if (rd_clear) begin
      rd_bin  <= '0;
      rd_plus <= ptr_t'(1);
      rd_gray <= '0;
    end else begin
      rd_bin  <= rd_next;
      rd_plus <= rd_next + 1'b1;
      rd_gray <= to_gray(rd_next);
    end

  // STORAGE
  // The read register loads the next entry on every clock, so an entry that
  // was being written while the FIFO looked empty is read again before the
  // write pointer that covers it can arrive.
  generate
    if (USE_LUT) begin : g_lut
      (* ram_style = "distributed" *) logic [WIDTH-1:0] mem [DEPTH];

      always_ff @(posedge wr_clk)
        if (wr_push) mem[wr_bin[DEPTH_LOG2-1:0]] <= wr_data;

      always_ff @(posedge rd_clk)
        rd_data <= mem[rd_next[DEPTH_LOG2-1:0]];
    end else begin : g_block
      (* ram_style = "block" *) logic [WIDTH-1:0] mem [DEPTH];

      always_ff @(posedge wr_clk)
        if (wr_push) mem[wr_bin[DEPTH_LOG2-1:0]] <= wr_data;

      always_ff @(posedge rd_clk)
        rd_data <= mem[rd_next[DEPTH_LOG2-1:0]];
    end
  endgenerate

endmodule
