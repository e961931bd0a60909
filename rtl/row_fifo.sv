// Output row FIFO from the core to the frame writer, one record at a time.
module row_fifo (
  input  logic        core_clk,
  input  logic        core_rst,
  input  logic        rec_begin,
  output logic        rec_accept,
  input  logic        rec_we,
  input  logic [8:0]  rec_index,
  input  logic [31:0] rec_data,
  input  logic        rec_commit,
  input  logic [8:0]  rec_length,
  input  logic        sdram_clk,
  input  logic        sdram_rst,
  output logic        rd_valid,
  output logic [31:0] rd_data,
  output logic        rd_first,
  output logic        rd_last,
  input  logic        rd_ready
);

  localparam int DEPTH_LOG2  = 11;
  localparam int PTR_BITS    = DEPTH_LOG2 + 1;
  localparam int RECORD_MAX  = 512;

  typedef logic [PTR_BITS-1:0] ptr_t;

  // RESET HOLD
  // Both sides clear as soon as either reset rises and stay clear until the
  // other side's reset has crossed, so the reader always restarts at a
  // record boundary.
  logic sdram_rst_seen, core_rst_seen;
  logic core_hold, sdram_hold;

  reset_sync sdram_into_core (.clk(core_clk),  .arst(sdram_rst), .rst(sdram_rst_seen));
  reset_sync core_into_sdram (.clk(sdram_clk), .arst(core_rst),  .rst(core_rst_seen));

  assign core_hold  = core_rst | sdram_rst_seen;
  assign sdram_hold = sdram_rst | core_rst_seen;

  // RECORD DESCRIPTORS
  // A record is published by pushing its length, so the word pointer that
  // jumps at a commit never has to cross as a gray code.
  /* verilator lint_off UNUSEDSIGNAL */
  logic       length_full;               // covered by length_free
  /* verilator lint_on UNUSEDSIGNAL */
  logic [4:0] length_free;
  logic       length_pop;
  logic [8:0] length_head;
  logic       length_empty;
  logic       publish;

  async_fifo #(.WIDTH(9), .DEPTH_LOG2(4)) lengths (
    .wr_clk  (core_clk),
    .wr_rst  (core_rst),
    .wr_en   (publish),
    .wr_data (rec_length),
    .wr_full (length_full),
    .wr_free (length_free),
    .rd_clk  (sdram_clk),
    .rd_rst  (sdram_rst),
    .rd_en   (length_pop),
    .rd_data (length_head),
    .rd_empty(length_empty)
  );

  // CORE SIDE
  ptr_t read_ptr, read_next;
  ptr_t base, base_next;
  ptr_t read_seen;
  ptr_t used_next;
  logic room;

  assign publish   = rec_accept & rec_commit & (rec_length != '0);
  assign base_next = publish ? base + ptr_t'(rec_length) : base;
  assign used_next = base_next - read_seen;
  assign room      = (used_next <= ptr_t'((1 << DEPTH_LOG2) - RECORD_MAX))
                   & (length_free > {4'd0, publish});

  always_ff @(posedge core_clk or posedge core_hold)
    if (core_hold) begin
      base       <= '0;
      rec_accept <= 1'b0;
    end else begin
      base <= base_next;
      if (rec_begin)       rec_accept <= room;
      else if (rec_commit) rec_accept <= 1'b0;
    end

  gray_sync #(.WIDTH(PTR_BITS)) read_return (
    .src_clk  (sdram_clk),
    .src_rst  (sdram_hold),
    .src_count(read_ptr),
    .dst_clk  (core_clk),
    .dst_rst  (core_hold),
    .dst_count(read_seen)
  );

  // STORAGE
  (* ram_style = "block" *) logic [31:0] words [1 << DEPTH_LOG2];
  logic [DEPTH_LOG2-1:0] write_addr;

  assign write_addr = base[DEPTH_LOG2-1:0] + DEPTH_LOG2'(rec_index);

  always_ff @(posedge core_clk)
    if (rec_we && rec_accept) words[write_addr] <= rec_data;

  // SDRAM SIDE
  // The next record length waits in a register, so the start of a record
  // does not wait on the descriptor FIFO flags. The stream flags and the
  // incremented pointer are registers, which keeps the read address of the
  // RAM two logic levels from rd_ready.
  logic [8:0] remaining;
  logic [8:0] next_length;
  logic       next_valid;
  logic       pop, start;
  ptr_t       read_plus;

  assign pop        = rd_valid & rd_ready;
  assign read_next  = pop ? read_plus : read_ptr;
  assign start      = next_valid & (~rd_valid | (rd_last & rd_ready));
  assign length_pop = ~length_empty & ~next_valid;

  always_ff @(posedge sdram_clk or posedge sdram_hold)
    if (sdram_hold) begin
      read_ptr    <= '0;
      read_plus   <= ptr_t'(1);
      remaining   <= '0;
      rd_valid    <= 1'b0;
      rd_first    <= 1'b0;
      rd_last     <= 1'b0;
      next_length <= '0;
      next_valid  <= 1'b0;
    end else begin
      read_ptr  <= read_next;
      read_plus <= read_next + 1'b1;
      if (length_pop) begin
        next_length <= length_head;
        next_valid  <= 1'b1;
      end else if (start) begin
        next_valid <= 1'b0;
      end
      if (start) begin
        remaining <= next_length;
        rd_valid  <= next_length != '0;
        rd_first  <= 1'b1;
        rd_last   <= next_length == 9'd1;
      end else if (pop) begin
        remaining <= remaining - 1'b1;
        rd_valid  <= remaining != 9'd1;
        rd_first  <= 1'b0;
        rd_last   <= remaining == 9'd2;
      end
    end

  // The read register reloads on every clock, as in async_fifo.
  always_ff @(posedge sdram_clk)
    rd_data <= words[read_next[DEPTH_LOG2-1:0]];

endmodule
