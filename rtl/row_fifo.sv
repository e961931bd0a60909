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

  // RESET HANDSHAKE
  // Each side clears on its own reset and from the clock it sees the other
  // side's reset request through a synchronizer, and stays clear until the
  // request is withdrawn, so the reader always restarts at a record boundary
  // and every output changes on its own clock. The core side takes no record
  // while its side is closed.
  logic core_down, core_seen, core_closed;
  logic sdram_down, sdram_seen;
  logic core_hold, sdram_hold;

  /* verilator lint_off UNUSEDSIGNAL */  // the sdram side refuses through the length FIFO
  logic sdram_closed;
  /* verilator lint_on UNUSEDSIGNAL */

  reset_handshake core_side (
    .clk(core_clk), .rst(core_rst), .remote_down(sdram_down), .remote_seen(sdram_seen),
    .down(core_down), .seen(core_seen), .closed(core_closed)
  );

  reset_handshake sdram_side (
    .clk(sdram_clk), .rst(sdram_rst), .remote_down(core_down), .remote_seen(core_seen),
    .down(sdram_down), .seen(sdram_seen), .closed(sdram_closed)
  );

  assign core_hold  = core_rst | core_seen;
  assign sdram_hold = sdram_rst | sdram_seen;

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
      if (rec_begin)       rec_accept <= room & ~core_closed;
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
  logic [DEPTH_LOG2-1:0] write_addr;
  logic [31:0]           staged_word;

  assign write_addr = base[DEPTH_LOG2-1:0] + DEPTH_LOG2'(rec_index);

  block_ram #(.BYTES(4)) words (
    .write_clk (core_clk),
    .write_en  (rec_we & rec_accept),
    .write_addr(write_addr),
    .write_data(rec_data),
    .read_clk  (sdram_clk),
    .read_addr (read_ptr[DEPTH_LOG2-1:0]),
    .read_data (staged_word)
  );

  // SDRAM SIDE
  // Words move from the RAM into an eight-entry queue ahead of the reader,
  // so rd_ready only moves the queue and never reaches the RAM address. The
  // RAM output goes into a register placed next to it, because the block
  // RAM's clock to output leaves no time for a longer route. A fetch is
  // allowed while an entry is unclaimed, and a popped entry is refilled five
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
  logic        pop, popped;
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

  // POP CANDIDATES
  // The pop comes late from the controller's write pop through the writer.
  // Each register it moves takes one of two values prepared from registers
  // alone, and keep stops synthesis from folding the pop back into their
  // logic, so the pop passes one LUT. Credit comes back from the registered
  // pop, so a pop reaches no fetch logic.
  (* keep *) logic [3:0] queued_if_pop, queued_if_hold;
  (* keep *) logic       valid_if_pop, valid_if_hold;
  (* keep *) logic       first_if_pop, first_if_hold, last_if_pop, last_if_hold;
  (* keep *) slot_t      next_if_pop;

  always_comb begin
    queued_if_hold = queued + 4'(staged);
    queued_if_pop  = queued_if_hold - 4'd1;
    valid_if_hold  = staged || queued != '0;
    valid_if_pop   = staged || queued > 4'd1;

    // head flags, from the entry behind the head or from the staged word
    first_if_pop  = queued > 4'd1 ? queue_first[queue_next] : staged_first;
    last_if_pop   = queued > 4'd1 ? queue_last[queue_next] : staged_last;
    first_if_hold = queued == '0 ? staged_first : rd_first;
    last_if_hold  = queued == '0 ? staged_last : rd_last;
    next_if_pop   = queue_next + 1'b1;
  end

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
      popped        <= 1'b0;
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

      popped    <= pop;
      credit    <= credit - 4'(fetch) + 4'(popped);
      credit_ok <= popped || credit != 4'(fetch);

      // queue
      if (staged) queue_tail <= queue_tail + 1'b1;
      if (pop) begin
        queue_head <= queue_next;
        queue_next <= next_if_pop;
      end
      queued   <= pop ? queued_if_pop : queued_if_hold;
      rd_valid <= pop ? valid_if_pop : valid_if_hold;
      rd_first <= pop ? first_if_pop : first_if_hold;
      rd_last  <= pop ? last_if_pop : last_if_hold;
    end

  always_ff @(posedge sdram_clk)
    if (staged) begin
      queue_word[queue_tail]  <= staged_word;
      queue_first[queue_tail] <= staged_first;
      queue_last[queue_tail]  <= staged_last;
    end

  assign rd_data = queue_word[queue_head];

endmodule
