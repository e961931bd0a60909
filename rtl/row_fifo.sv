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
  ptr_t read_ptr;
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
  // Words move from the RAM into an eight-entry queue ahead of the reader,
  // so rd_ready only moves the queue and never reaches the RAM address. The
  // RAM output goes into a register placed next to it, because the block
  // RAM's clock to output leaves no time for a longer route. A fetch is
  // allowed while an entry is unclaimed, and a popped entry is refilled four
  // clocks later.
  localparam int QUEUE = 8;

  typedef logic [2:0] slot_t;

  logic [8:0]  next_length;
  logic        next_valid, lengths_ready;
  logic        load, fetch, fetch_more, fetch_first, fetch_last;
  logic [8:0]  fetch_left;
  logic [3:0]  credit, queued;
  logic        credit_ok;
  logic        fetched, fetched_first, fetched_last;
  logic        staged, staged_first, staged_last;
  logic [31:0] fetched_word, staged_word;
  logic        pop;
  slot_t       queue_head, queue_next, queue_tail;

  logic [31:0] queue_word  [QUEUE];
  logic        queue_first [QUEUE];
  logic        queue_last  [QUEUE];

  // The empty flag is a clock old when used. That is safe because a pop is
  // followed by a clock with next_valid set, so two pops are never adjacent.
  assign length_pop = lengths_ready & ~next_valid;
  assign load       = next_valid & (~fetch_more | (fetch & fetch_last));
  assign fetch      = fetch_more & credit_ok;
  assign pop        = rd_valid & rd_ready;

  always_ff @(posedge sdram_clk or posedge sdram_hold)
    if (sdram_hold) begin
      lengths_ready <= 1'b0;
      next_length   <= '0;
      next_valid    <= 1'b0;
      fetch_left    <= '0;
      fetch_more    <= 1'b0;
      fetch_first   <= 1'b0;
      fetch_last    <= 1'b0;
      read_ptr      <= '0;
      credit        <= 4'(QUEUE);
      credit_ok     <= 1'b1;
      fetched       <= 1'b0;
      fetched_first <= 1'b0;
      fetched_last  <= 1'b0;
      staged        <= 1'b0;
      staged_first  <= 1'b0;
      staged_last   <= 1'b0;
      queued        <= '0;
      queue_head    <= '0;
      queue_next    <= slot_t'(1);
      queue_tail    <= '0;
      rd_valid      <= 1'b0;
      rd_first      <= 1'b0;
      rd_last       <= 1'b0;
    end else begin

      lengths_ready <= ~length_empty;
      if (length_pop) begin
        next_length <= length_head;
        next_valid  <= 1'b1;
      end else if (load) begin
        next_valid <= 1'b0;
      end

      // fetch side
      if (load) begin
        fetch_left  <= next_length;
        fetch_more  <= 1'b1;
        fetch_first <= 1'b1;
        fetch_last  <= next_length == 9'd1;
      end else if (fetch) begin
        fetch_left  <= fetch_left - 1'b1;
        fetch_more  <= ~fetch_last;
        fetch_first <= 1'b0;
        fetch_last  <= fetch_left == 9'd2;
      end
      if (fetch) read_ptr <= read_ptr + 1'b1;
      fetched       <= fetch;
      fetched_first <= fetch_first;
      fetched_last  <= fetch_last;
      staged        <= fetched;
      staged_first  <= fetched_first;
      staged_last   <= fetched_last;

      // The pop arrives late from the frame writer, so every flag below is
      // written with the pop as the last select.
      credit    <= credit - 4'(fetch) + 4'(pop);
      credit_ok <= pop || credit != 4'(fetch);

      // queue
      if (staged) queue_tail <= queue_tail + 1'b1;
      if (pop) begin
        queue_head <= queue_next;
        queue_next <= queue_next + 1'b1;
      end
      queued   <= queued + 4'(staged) - 4'(pop);
      rd_valid <= staged || queued > 4'd1 || (queued == 4'd1 && !pop);

      // head flags, from the entry behind the head or from the staged word
      if (pop && queued > 4'd1) begin
        rd_first <= queue_first[queue_next];
        rd_last  <= queue_last[queue_next];
      end else if ((pop && queued == 4'd1) || (!pop && queued == '0)) begin
        rd_first <= staged_first;
        rd_last  <= staged_last;
      end
    end

  always_ff @(posedge sdram_clk) begin
    fetched_word <= words[read_ptr[DEPTH_LOG2-1:0]];
    staged_word  <= fetched_word;
  end

  always_ff @(posedge sdram_clk)
    if (staged) begin
      queue_word[queue_tail]  <= staged_word;
      queue_first[queue_tail] <= staged_first;
      queue_last[queue_tail]  <= staged_last;
    end

  assign rd_data = queue_word[queue_head];

endmodule
