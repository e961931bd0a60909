// Record FIFO from the frame reader to the USB bridge, whole records only.
module in_fifo (
  input  logic        sdram_clk,
  input  logic        sdram_rst,
  input  logic        in_valid,
  input  logic [31:0] in_data,
  input  logic        in_last,
  input  logic [2:0]  in_epoch,
  output logic        in_ready,
  output logic [10:0] in_free,

  input  logic        usb_clk,
  input  logic        usb_rst,
  output logic        usb_valid,
  output logic [31:0] usb_data,
  output logic        usb_last,
  input  logic        usb_ready,
  input  logic        usb_sent,                   // the bridge took a record's last word

  input  logic        core_clk,
  input  logic        core_rst,
  output logic [15:0] dropped_frames,
  output logic [2:0]  numbering                   // core reset epoch, gray code
);

  localparam int          BUFFER_LOG2 = 9;
  localparam logic [15:0] MAGIC       = 16'hA1F5;
  localparam logic [7:0]  TYPE_ROW     = 8'd1;
  localparam logic [7:0]  TYPE_TRAILER = 8'd2;

  typedef logic [BUFFER_LOG2:0] ptr_t;

  // CROSSING
  logic        crossing_full, crossing_empty, copy;
  logic [9:0]  crossing_free;
  logic [31:0] copy_data;
  logic        copy_last;
  logic [2:0]  copy_epoch;

  // The frame reader sits beside the SDRAM pins and the crossing beside the
  // bridge, so every word is registered once on the way.
  logic        push;
  logic [35:0] push_word;

  always_ff @(posedge sdram_clk or posedge sdram_rst)
    if (sdram_rst) push <= 1'b0;
    else           push <= in_valid;

  always_ff @(posedge sdram_clk) push_word <= {in_epoch, in_last, in_data};

  async_fifo #(.WIDTH(36), .DEPTH_LOG2(9)) crossing (
    .wr_clk  (sdram_clk),
    .wr_rst  (sdram_rst),
    .wr_en   (push),
    .wr_data (push_word),
    .wr_full (crossing_full),
    .wr_free (crossing_free),
    .rd_clk  (usb_clk),
    .rd_rst  (usb_rst),
    .rd_en   (copy),
    .rd_data ({copy_epoch, copy_last, copy_data}),
    .rd_empty(crossing_empty)
  );

  // Free count and ready leave as registers, so the reader's decisions do
  // not wait on the pointer subtraction. Ready is the full flag a clock late.
  // The reader starts a page only when the whole record fits, so ready only
  // falls while a reset holds the crossing, and the reader then abandons
  // the page.
  always_ff @(posedge sdram_clk or posedge sdram_rst)
    if (sdram_rst) begin
      in_free  <= '0;
      in_ready <= 1'b0;
    end else begin
      in_free  <= {1'b0, crossing_free};
      in_ready <= ~crossing_full;
    end

  // FLUSH SEEN FROM THE USB SIDE
  // An sdram reset empties the crossing, possibly in the middle of a record.
  // The part of that record already copied is taken back, so the bridge
  // never sees a cut record. The copy of the reset is synchronous, so the
  // take-back happens on a clock edge.
  logic sdram_rst_bridge, flush;

  reset_sync sdram_into_usb (.clk(usb_clk), .arst(sdram_rst), .rst(sdram_rst_bridge));
  sync_bit #(.RESET_VALUE(1'b1)) flush_sync (
    .clk(usb_clk), .rst(usb_rst), .d(sdram_rst_bridge), .q(flush)
  );

  // COPY STAGE
  // The crossing RAM output goes straight into registers, and every decision
  // on a copied word is taken a clock later from them.
  logic        taken, taken_last;
  logic [31:0] taken_data;
  logic [2:0]  taken_epoch;

  always_ff @(posedge usb_clk or posedge usb_rst)
    if (usb_rst) taken <= 1'b0;
    else         taken <= copy;

  always_ff @(posedge usb_clk) begin
    taken_data  <= copy_data;
    taken_last  <= copy_last;
    taken_epoch <= copy_epoch;
  end

  // RECORD HEADER
  logic [1:0]  copy_index;                        // saturates at 3
  logic        copy_row, copy_row_zero, copy_first_row;

  always_ff @(posedge usb_clk or posedge usb_rst)
    if (usb_rst)                          copy_index <= '0;
    else if (flush)                       copy_index <= '0;
    else if (taken && taken_last)         copy_index <= '0;
    else if (taken && copy_index != 2'd3) copy_index <= copy_index + 1'b1;

  always_ff @(posedge usb_clk) begin
    if (taken && copy_index == 2'd0) copy_row      <= taken_data[31:16] == MAGIC && taken_data[7:0] == TYPE_ROW;
    if (taken && copy_index == 2'd2) copy_row_zero <= taken_data[15:0] == '0;
  end

  assign copy_first_row = copy_index == 2'd3 && copy_row && copy_row_zero;

  // RECORD BUFFER
  // Words become visible to the bridge when the last word of their record
  // has been copied. After a usb reset the records in flight are gone, so
  // every record is taken back until row 0 of a new frame.
  (* ram_style = "block" *) logic [35:0] words [1 << BUFFER_LOG2];
  logic [2:0] usb_epoch;
  logic       ram_valid, ram_ready, ram_last;
  logic [2:0] ram_epoch;
  logic [31:0] ram_data;

  ptr_t write_ptr, record_end, read_ptr, read_plus, read_next;
  logic complete;
  ptr_t used;
  logic pop, ram_pop;
  logic resync;

  // Room is a clock old and leaves space for the word in the copy stage and
  // the one copied in the clock it is late.
  logic room;

  assign used = write_ptr - read_ptr;
  assign copy = ~crossing_empty & ~flush & room;

  always_ff @(posedge usb_clk or posedge usb_rst)
    if (usb_rst) room <= 1'b0;
    else         room <= used < ptr_t'((1 << BUFFER_LOG2) - 2);

  // The read side works from registers only. The incremented pointer waits
  // in read_plus, and ram_valid is set by a completed record, which always
  // lies ahead of the read pointer, or else follows the pop.
  assign ram_pop   = ram_valid & ram_ready;
  assign read_next = ram_pop ? read_plus : read_ptr;
  assign complete  = !flush && taken && taken_last && !(resync && !copy_first_row);

  always_ff @(posedge usb_clk or posedge usb_rst)
    if (usb_rst) begin
      write_ptr         <= '0;
      record_end        <= '0;
      read_ptr          <= '0;
      read_plus         <= ptr_t'(1);
      ram_valid         <= 1'b0;
      resync            <= 1'b1;
    end else begin
      read_ptr          <= read_next;
      read_plus         <= read_next + 1'b1;
      if (complete) record_end <= write_ptr + 1'b1;
      ram_valid         <= complete || (ram_pop ? read_plus != record_end : ram_valid);
      if (flush) begin
        write_ptr <= record_end;
      end else if (taken && taken_last && resync && !copy_first_row) begin
        write_ptr <= record_end;
      end else if (taken) begin
        write_ptr <= write_ptr + 1'b1;
        if (taken_last) resync <= 1'b0;
      end
    end

  always_ff @(posedge usb_clk)
    if (taken) words[write_ptr[BUFFER_LOG2-1:0]] <= {taken_epoch, taken_last, taken_data};

  always_ff @(posedge usb_clk)
    {ram_epoch, ram_last, ram_data} <= words[read_next[BUFFER_LOG2-1:0]];

  // OUTPUT STAGE
  // The bridge takes words from a two-entry register queue after the buffer
  // RAM, not from the RAM's output (5 ns from the clock), which leaves no
  // time for the link's decisions on them. The RAM is read into the queue
  // while it holds fewer than two words, so the RAM's read address and the
  // queue's write enables wait on no input of the bridge, and the bridge's
  // ready reaches only the queue's count and read select. A word per clock
  // still passes: the queue holds one word while the stream flows.
  logic [1:0]  queue_count, queue_next;
  logic        queue_write_sel, queue_read_sel;
  logic [35:0] queue_word [2];

  assign ram_ready  = queue_count != 2'd2;
  assign pop        = usb_valid & usb_ready;
  assign queue_next = queue_count + {1'b0, ram_pop} - {1'b0, pop};

  always_ff @(posedge usb_clk or posedge usb_rst)
    if (usb_rst) begin
      queue_count     <= '0;
      queue_write_sel <= 1'b0;
      queue_read_sel  <= 1'b0;
      usb_valid       <= 1'b0;
    end else begin
      queue_count     <= queue_next;
      queue_write_sel <= queue_write_sel ^ ram_pop;
      queue_read_sel  <= queue_read_sel ^ pop;
      usb_valid       <= queue_next != '0;
    end

  always_ff @(posedge usb_clk)
    if (ram_pop) queue_word[queue_write_sel] <= {ram_epoch, ram_last, ram_data};

  assign {usb_epoch, usb_last, usb_data} = queue_word[queue_read_sel];

  // TRAILERS SENT
  // The type and frame number of each record are read as the bridge takes
  // its words, from a register copy because the buffer RAM output leaves no
  // time for logic. The bridge holds at most one record end at a time,
  // because a record is longer than its buffer, so one register set follows
  // the record end on its way to the pins. The bridge can report that end
  // sent in the clock after its pop, when the copy is just being decoded.
  logic        popped, popped_last;
  logic [31:0] popped_data;
  logic [2:0]  popped_epoch;
  logic [1:0]  out_index;                         // saturates at 2
  logic        out_trailer, sent_trailer;
  logic [31:0] out_number, sent_number;
  logic [2:0]  sent_epoch;

  always_ff @(posedge usb_clk) begin
    popped_data  <= usb_data;
    popped_last  <= usb_last;
    popped_epoch <= usb_epoch;
  end

  always_ff @(posedge usb_clk or posedge usb_rst)
    if (usb_rst) begin
      popped       <= 1'b0;
      out_index    <= '0;
      sent_trailer <= 1'b0;
    end else begin
      popped <= pop;
      if (popped && popped_last) sent_trailer <= out_trailer && !usb_sent;
      else if (usb_sent)         sent_trailer <= 1'b0;
      if (popped) begin
        if (popped_last)            out_index <= '0;
        else if (out_index != 2'd2) out_index <= out_index + 1'b1;
      end
    end

  always_ff @(posedge usb_clk) begin
    if (popped && out_index == 2'd0)
      out_trailer <= popped_data[31:16] == MAGIC && popped_data[7:0] == TYPE_TRAILER;
    if (popped && out_index == 2'd1) out_number <= popped_data;
    if (popped && popped_last) begin
      sent_number <= out_number;
      sent_epoch  <= popped_epoch;
    end
  end

  // LOST FRAMES
  // A frame is lost when the bridge never takes its trailer. Frames leave in
  // the order of their numbers, so the trailers that are taken skip exactly
  // the lost frames, and each skipped number is counted once. The count
  // follows the numbering of the current core reset epoch, which is counted
  // here only and which the writer stamps on each frame; its state is kept
  // through usb resets and cleared only by the core reset.
  logic        core_rst_usb, core_running;
  logic [15:0] gap;
  logic [32:0] step;
  logic [15:0] pending, pending_next, lost;
  logic        pending_any;                         // pending != 0, registered

  // Once the bridge has reported a trailer sent, a usb reset must not stop
  // its count, so this pipeline has no reset.
  /* verilator lint_off PROCASSINIT */  // configuration values, never reset
  logic        delivered         = 1'b0;
  logic        step_valid        = 1'b0;
  logic        gap_valid         = 1'b0;
  logic        core_running_seen = 1'b0;
  logic [2:0]  core_epoch        = '0;       // gray code
  logic [31:0] last_number       = '0;
  logic [2:0]  last_epoch        = '0;
  /* verilator lint_on PROCASSINIT */

  reset_sync core_into_usb (.clk(usb_clk), .arst(core_rst), .rst(core_rst_usb));

  function automatic logic [2:0] gray_step(logic [2:0] gray);
    logic [2:0] binary;
    binary = {gray[2], ^gray[2:1], ^gray} + 1'b1;
    return binary ^ (binary >> 1);
  endfunction

  assign numbering = core_epoch;

  // The epoch steps when a core reset ends. Resets that fall while the usb
  // clock is stopped step it once, which still tells the numberings apart.
  always_ff @(posedge usb_clk or posedge core_rst_usb)
    if (core_rst_usb) core_running <= 1'b0;
    else              core_running <= 1'b1;

  // Two clocks per trailer: the step from the last number, then the gap.
  always_ff @(posedge usb_clk) begin
    delivered <= usb_sent && ((popped && popped_last) ? out_trailer : sent_trailer);

    core_running_seen <= core_running;
    if (core_running && !core_running_seen) core_epoch <= gray_step(core_epoch);

    step_valid <= delivered && sent_epoch == core_epoch;
    step       <= {1'b0, sent_number} - {1'b0, (sent_epoch == last_epoch) ? last_number : 32'd0};
    if (delivered) begin
      last_number <= sent_number;
      last_epoch  <= sent_epoch;
    end

    gap_valid <= step_valid && !step[32] && step[31:0] != '0;
    gap       <= (step[31:16] != '0) ? 16'hFFFF : 16'(step[15:0] - 1'b1);
  end

  // One lost frame per clock goes into the count, so it crosses as a gray code.
  // The count's enable comes from a registered nonzero flag, because the
  // gray register of the crossing sits by the core side of the device.
  always_comb
    if (gap_valid)        pending_next = pending + gap;
    else if (pending_any) pending_next = pending - 1'b1;
    else                  pending_next = pending;

  always_ff @(posedge usb_clk or posedge core_rst_usb)
    if (core_rst_usb) begin
      pending     <= '0;
      pending_any <= 1'b0;
      lost        <= '0;
    end else begin
      pending     <= pending_next;
      pending_any <= pending_next != '0;
      if (!gap_valid && pending_any) lost <= lost + 1'b1;
    end

  gray_sync #(.WIDTH(16)) lost_into_core (
    .src_clk(usb_clk), .src_rst(core_rst_usb), .src_count(lost),
    .dst_clk(core_clk), .dst_rst(core_rst), .dst_count(dropped_frames)
  );

endmodule
