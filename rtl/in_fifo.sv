// Record FIFO from the frame reader to the USB bridge, whole records only.
module in_fifo (
  input  logic        sdram_clk,
  input  logic        sdram_rst,
  input  logic        in_valid,
  input  logic [31:0] in_data,
  input  logic        in_last,
  output logic        in_ready,
  output logic [10:0] in_free,

  input  logic        usb_clk,
  input  logic        usb_rst,
  output logic        usb_valid,
  output logic [31:0] usb_data,
  output logic        usb_last,
  input  logic        usb_ready,
  output logic        usb_frame_dropped           // one clock per frame lost
);

  localparam int          BUFFER_LOG2 = 9;
  localparam logic [15:0] MAGIC       = 16'hA1F5;

  typedef logic [BUFFER_LOG2:0] ptr_t;

  // CROSSING
  logic        crossing_full, crossing_empty, copy;
  logic [9:0]  crossing_free;
  logic [31:0] copy_data;
  logic        copy_last;

  async_fifo #(.WIDTH(33), .DEPTH_LOG2(9)) crossing (
    .wr_clk  (sdram_clk),
    .wr_rst  (sdram_rst),
    .wr_en   (in_valid),
    .wr_data ({in_last, in_data}),
    .wr_full (crossing_full),
    .wr_free (crossing_free),
    .rd_clk  (usb_clk),
    .rd_rst  (usb_rst),
    .rd_en   (copy),
    .rd_data ({copy_last, copy_data}),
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

  always_ff @(posedge usb_clk or posedge usb_rst)
    if (usb_rst) taken <= 1'b0;
    else         taken <= copy;

  always_ff @(posedge usb_clk) begin
    taken_data <= copy_data;
    taken_last <= copy_last;
  end

  // RECORD HEADER
  logic [1:0]  copy_index;                        // saturates at 3
  logic        copy_row, copy_row_zero, copy_first_row;
  logic [31:0] copy_frame, cut_frame;
  logic        copy_same_cut;

  always_ff @(posedge usb_clk or posedge usb_rst)
    if (usb_rst)                          copy_index <= '0;
    else if (flush)                       copy_index <= '0;
    else if (taken && taken_last)         copy_index <= '0;
    else if (taken && copy_index != 2'd3) copy_index <= copy_index + 1'b1;

  always_ff @(posedge usb_clk) begin
    if (taken && copy_index == 2'd0) copy_row      <= taken_data[31:16] == MAGIC && taken_data[7:0] == 8'd1;
    if (taken && copy_index == 2'd1) copy_frame    <= taken_data;
    if (taken && copy_index == 2'd2) copy_row_zero <= taken_data[15:0] == '0;
    if (taken && copy_index == 2'd2) copy_same_cut <= copy_frame == cut_frame;
  end

  assign copy_first_row = copy_index == 2'd3 && copy_row && copy_row_zero;

  // RECORD BUFFER
  // Words become visible to the bridge when the last word of their record
  // has been copied. After a usb reset the records in flight are gone, so
  // every record is taken back until row 0 of a new frame, and each frame
  // cut this way is counted once.
  (* ram_style = "block" *) logic [32:0] words [1 << BUFFER_LOG2];

  ptr_t write_ptr, record_end, read_ptr, read_plus, read_next;
  logic complete;
  ptr_t used;
  logic pop;
  logic resync, resync_lost;

  // Room is a clock old and leaves space for the word in the copy stage and
  // the one copied in the clock it is late.
  logic room;

  assign used = write_ptr - read_ptr;
  assign copy = ~crossing_empty & ~flush & room;

  always_ff @(posedge usb_clk or posedge usb_rst)
    if (usb_rst) room <= 1'b0;
    else         room <= used < ptr_t'((1 << BUFFER_LOG2) - 2);

  // The read side works from registers only. The incremented pointer waits
  // in read_plus, and usb_valid is set by a completed record, which always
  // lies ahead of the read pointer, or else follows the pop.
  assign pop       = usb_valid & usb_ready;
  assign read_next = pop ? read_plus : read_ptr;
  assign complete  = !flush && taken && taken_last && !(resync && !copy_first_row);

  always_ff @(posedge usb_clk or posedge usb_rst)
    if (usb_rst) begin
      write_ptr         <= '0;
      record_end        <= '0;
      read_ptr          <= '0;
      read_plus         <= ptr_t'(1);
      usb_valid         <= 1'b0;
      resync            <= 1'b1;
      resync_lost       <= 1'b0;
      usb_frame_dropped <= 1'b0;
    end else begin
      read_ptr          <= read_next;
      read_plus         <= read_next + 1'b1;
      if (complete) record_end <= write_ptr + 1'b1;
      usb_valid         <= complete || (pop ? read_plus != record_end : usb_valid);
      usb_frame_dropped <= 1'b0;
      if (flush) begin
        write_ptr <= record_end;
      end else if (taken && taken_last && resync && !copy_first_row) begin
        write_ptr         <= record_end;
        resync_lost       <= 1'b1;
        usb_frame_dropped <= !resync_lost || !copy_same_cut;
      end else if (taken) begin
        write_ptr <= write_ptr + 1'b1;
        if (taken_last) resync <= 1'b0;
      end
    end

  always_ff @(posedge usb_clk)
    if (taken && taken_last && resync) cut_frame <= copy_frame;

  always_ff @(posedge usb_clk)
    if (taken) words[write_ptr[BUFFER_LOG2-1:0]] <= {taken_last, taken_data};

  always_ff @(posedge usb_clk)
    {usb_last, usb_data} <= words[read_next[BUFFER_LOG2-1:0]];

endmodule
