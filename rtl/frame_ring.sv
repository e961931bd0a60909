// Frame ring in SDRAM: page writer, in-order page reader and controller.
module frame_ring #(
  parameter int SLOTS        = 68,
  parameter int T_RCD_PS     = 15000,
  parameter int T_RP_PS      = 15000,
  parameter int T_RAS_PS     = 42000,
  parameter int T_RFC_PS     = 70000,
  parameter int T_POWERUP_PS = 200000000,
  parameter int T_WR_CLOCKS  = 2,
  parameter int READ_LATENCY = 6
) (
  input  logic        clk,
  input  logic        rst,
  input  logic        power_rst,                    // board reset and PLL0 lock loss only
  input  logic        core_rst,
  input  logic [2:0]  numbering,                    // IN FIFO's epoch, gray code on the usb clock
  output logic        ready,

  // row FIFO
  input  logic        rec_valid,
  input  logic [31:0] rec_data,
  input  logic        rec_first,
  input  logic        rec_last,
  output logic        rec_ready,

  // towards the USB FIFO
  output logic        in_valid,
  output logic [31:0] in_data,
  output logic        in_last,
  output logic [2:0]  in_epoch,                     // numbering of the page's frame
  input  logic        in_ready,
  input  logic [10:0] in_free,

  // phy
  output logic        cmd_cke,
  output logic        cmd_cs_n,
  output logic        cmd_ras_n,
  output logic        cmd_cas_n,
  output logic        cmd_we_n,
  output logic [1:0]  cmd_ba,
  output logic [12:0] cmd_addr,
  output logic [3:0]  cmd_dqm,
  output logic [31:0] dq_write,
  output logic        dq_release,
  input  logic [31:0] dq_read
);

  localparam int SLOT_PAGES    = 481;
  localparam int TRAILER_PAGE  = 480;
  localparam int ROW_WORDS     = 488;
  localparam int TRAILER_WORDS = 8;
  localparam int SLOT_BITS     = $clog2(SLOTS + 1);

  localparam logic [15:0] MAGIC        = 16'hA1F5;
  localparam logic [7:0]  TYPE_ROW     = 8'd1;
  localparam logic [7:0]  TYPE_TRAILER = 8'd2;

  typedef logic [SLOT_BITS-1:0] slot_t;
  typedef logic [14:0]          page_t;

  function automatic slot_t next_slot(slot_t slot);
    return (slot == slot_t'(SLOTS - 1)) ? '0 : slot + 1'b1;
  endfunction

  function automatic page_t next_base(slot_t slot, page_t base);
    return (slot == slot_t'(SLOTS - 1)) ? '0 : base + page_t'(SLOT_PAGES);
  endfunction

  // CONTROLLER
  logic        req_valid, req_write, req_ready;
  page_t       req_page;
  logic [9:0]  req_length;
  logic        wr_pop, rd_valid;
  logic [31:0] wr_data, rd_data;

  sdram_ctrl #(
    .T_RCD_PS    (T_RCD_PS),
    .T_RP_PS     (T_RP_PS),
    .T_RAS_PS    (T_RAS_PS),
    .T_RFC_PS    (T_RFC_PS),
    .T_POWERUP_PS(T_POWERUP_PS),
    .T_WR_CLOCKS (T_WR_CLOCKS),
    .READ_LATENCY(READ_LATENCY)
  ) controller (
    .clk, .rst, .power_rst, .ready,
    .req_valid, .req_write, .req_page, .req_length, .req_ready,
    .wr_pop, .wr_data, .rd_valid, .rd_data,
    .cmd_cke, .cmd_cs_n, .cmd_ras_n, .cmd_cas_n, .cmd_we_n, .cmd_ba, .cmd_addr, .cmd_dqm,
    .dq_write, .dq_release, .dq_read
  );

  // CORE RESET
  // A core reset abandons the frame in progress, so the writer closes it.
  // The reset can be over before the writer finishes a page, hence the flag.
  // The writer samples the reset as data, so it passes a level synchronizer
  // and never a bridge that would assert off the sdram clock. Every core
  // reset lasts at least three core clocks, so none is missed.
  logic core_flush, flush_pending;

  sync_bit #(.STAGES(3)) core_into_sdram (.clk, .rst(1'b0), .d(core_rst), .q(core_flush));

  // NUMBERING EPOCH
  // The IN FIFO alone counts core resets, so the two sides can never count a
  // different number of them. Its count arrives as a gray code, one bit
  // changing per core reset, and goes with every word of a frame back to the
  // IN FIFO. A new numbering can only begin after the host has configured the
  // engine again, long after the count has crossed.
  logic [2:0] epoch;

  for (genvar b = 0; b < 3; b++) begin : g_epoch
    sync_bit epoch_into_sdram (.clk, .rst(1'b0), .d(numbering[b]), .q(epoch[b]));
  end

  // SLOT BOOKKEEPING
  typedef enum logic [1:0] {F_NONE, F_OPEN, F_DROPPING} frame_state_t;

  frame_state_t frame_state;
  slot_t        used;
  slot_t        alloc_slot, cur_slot, tail;
  page_t        alloc_base, cur_base, tail_base;
  logic [31:0]  cur_frame;
  logic [8:0]   cur_rows_end;                   // pages below are final
  logic [2:0]   cur_epoch;
  logic         allocate, release_tail;

  // Closed slots, written once when the writer leaves the slot. The write
  // lands a clock after the decision, and the slot counts as live until then.
  (* ram_style = "distributed" *) logic [31:0] closed_frame    [SLOTS];
  (* ram_style = "distributed" *) logic [8:0]  closed_rows_end [SLOTS];
  (* ram_style = "distributed" *) logic        closed_trailer  [SLOTS];
  (* ram_style = "distributed" *) logic [2:0]  closed_epoch    [SLOTS];
  logic         close_we, close_trailer, close_pending, close_trailer_q;
  slot_t        close_slot;
  logic [31:0]  close_frame;
  logic [8:0]   close_rows_end;
  logic [2:0]   close_epoch;

  always_ff @(posedge clk or posedge rst)
    if (rst) close_pending <= 1'b0;
    else     close_pending <= close_we;

  always_ff @(posedge clk) begin
    close_slot      <= cur_slot;
    close_frame     <= cur_frame;
    close_rows_end  <= cur_rows_end;
    close_trailer_q <= close_trailer;
    close_epoch     <= cur_epoch;
    if (close_pending) begin
      closed_frame[close_slot]    <= close_frame;
      closed_rows_end[close_slot] <= close_rows_end;
      closed_trailer[close_slot]  <= close_trailer_q;
      closed_epoch[close_slot]    <= close_epoch;
    end
  end

  slot_t used_next;
  logic  ring_full;

  assign used_next = used + slot_t'(allocate) - slot_t'(release_tail);

  always_ff @(posedge clk or posedge rst)
    if (rst) begin
      used      <= '0;
      ring_full <= 1'b0;
    end else begin
      used <= used_next;
      if (allocate && !release_tail)      ring_full <= used == slot_t'(SLOTS - 1);
      else if (release_tail && !allocate) ring_full <= 1'b0;
    end

  // WRITER
  typedef enum logic [3:0] {
    W_WAIT, W_HEAD, W_COMPARE, W_DECIDE, W_ALLOCATE, W_PLACE, W_REQUEST, W_BURST, W_PUBLISH,
    W_DISCARD
  } writer_t;

  writer_t     writer;
  logic [31:0] head [3];
  logic [1:0]  head_count;
  logic [9:0]  write_index;
  logic [9:0]  write_length;
  logic [8:0]  write_page;
  logic        write_trailer;
  logic        write_broken;
  logic        writer_request;
  logic        write_granted;
  logic        write_end;                       // last pop of the page
  logic        write_from_fifo;                 // past the three header words
  logic        feeding;                         // burst words come from the row FIFO
  (* keep *) logic taking;                      // header, discard or record skip
  logic        marking;                         // page of a row that never arrived
  page_t       write_address;
  logic        write_armed;

  logic [7:0]  head_type;
  logic [15:0] head_row;
  logic        head_trailer;
  logic        head_good, same_frame;             // registered in W_COMPARE
  logic        head_first_row;                    // row 0, registered in W_COMPARE

  // Resynchronization after an sdram reset. The ring and the row FIFO lost
  // an unknown part of the frame in progress, so every record is discarded
  // until row 0 of a new frame. Each frame cut this way is dropped and
  // counted like a frame that found the ring full.
  logic        resync;

  assign head_type    = head[0][7:0];
  assign head_row     = head[2][15:0];
  assign head_trailer = head_type == TYPE_TRAILER;

  // The header words carry no reset, so the reset never reaches their enable.
  always_ff @(posedge clk)
    if (writer == W_HEAD && rec_valid) head[head_count] <= rec_data;

  always_ff @(posedge clk) begin
    head_good      <= head[0][31:16] == MAGIC
                      && (head_trailer || (head_type == TYPE_ROW && head_row < 16'(TRAILER_PAGE)));
    head_first_row <= head_type == TYPE_ROW && head_row == '0;
    same_frame     <= head[1] == cur_frame
                      && (frame_state == F_DROPPING
                          || (frame_state == F_OPEN && (head_trailer || head_row >= 16'(cur_rows_end))));
  end

  assign writer_request = writer == W_REQUEST && write_armed;

  always_ff @(posedge clk) begin
    write_address <= cur_base + page_t'(write_page);
    write_armed   <= writer == W_REQUEST;
  end

  assign close_we = (writer == W_WAIT && flush_pending && frame_state == F_OPEN)
                  || (writer == W_DECIDE && head_good && !same_frame && frame_state == F_OPEN)
                  || (writer == W_PUBLISH && !write_broken && write_trailer);
  assign close_trailer = writer == W_PUBLISH;
  assign allocate      = writer == W_ALLOCATE && !ring_full;

  // The first three words come from the header registers, the rest straight
  // from the row FIFO.
  assign wr_data   = marking ? '0 : write_from_fifo ? rec_data : head[write_index[1:0]];
  assign taking    = (writer == W_HEAD) || (writer == W_DISCARD) || (writer == W_WAIT && rec_valid && !rec_first);
  assign rec_ready = taking || (wr_pop && feeding);

  // BURST FEED
  // A register for writer == W_BURST && write_from_fifo && !write_broken,
  // set from the next values of the three. The write pop then meets only
  // this flag and the kept term of the other states on its way into the row
  // FIFO, whose pop it is.
  always_ff @(posedge clk or posedge rst)
    if (rst)
      feeding <= 1'b0;
    else if (writer != W_BURST)
      feeding <= 1'b0;
    else if (wr_pop)
      feeding <= !write_end && (write_from_fifo || write_index == 10'd2)
                 && !write_broken && !(write_from_fifo && (!rec_valid || rec_last != write_end));

  always_ff @(posedge clk or posedge rst)
    if (rst) begin
      writer         <= W_WAIT;
      frame_state    <= F_NONE;
      head_count     <= '0;
      write_index    <= '0;
      write_length   <= '0;
      write_page     <= '0;
      write_trailer  <= 1'b0;
      write_broken   <= 1'b0;
      write_end      <= 1'b0;
      write_from_fifo <= 1'b0;
      marking        <= 1'b0;
      alloc_slot     <= '0;
      alloc_base     <= '0;
      cur_slot       <= '0;
      cur_base       <= '0;
      cur_frame      <= '0;
      cur_rows_end   <= '0;
      cur_epoch      <= '0;
      resync         <= 1'b1;
      flush_pending  <= 1'b0;
    end else begin
      if (core_flush) flush_pending <= 1'b1;

      case (writer)
        W_WAIT:
          if (flush_pending) begin
            flush_pending <= core_flush;
            frame_state   <= F_NONE;
          end else if (rec_valid && rec_first) begin
            head_count <= '0;
            writer     <= W_HEAD;
          end

        W_HEAD:
          if (!rec_valid) begin
            writer <= W_WAIT;
          end else begin
            head_count <= head_count + 1'b1;
            if (rec_last)                writer <= W_WAIT;
            else if (head_count == 2'd2) writer <= W_COMPARE;
          end

        W_COMPARE:
          writer <= W_DECIDE;

        W_DECIDE: begin
          write_trailer <= head_trailer;
          if (head_good && head_first_row) resync <= 1'b0;

          if (!head_good || (same_frame && frame_state == F_DROPPING)) begin
            writer <= W_DISCARD;
          end else if (resync && !head_first_row) begin
            cur_frame   <= head[1];
            frame_state <= F_DROPPING;
            writer      <= W_DISCARD;
          end else if (same_frame) begin
            writer <= W_PLACE;
          end else begin
            frame_state <= F_NONE;
            writer      <= W_ALLOCATE;
          end
        end

        W_ALLOCATE: begin
          cur_frame <= head[1];
          if (ring_full) begin
            frame_state <= F_DROPPING;
            writer      <= W_DISCARD;
          end else begin
            frame_state  <= F_OPEN;
            cur_slot     <= alloc_slot;
            cur_base     <= alloc_base;
            cur_rows_end <= '0;
            cur_epoch    <= epoch;
            alloc_slot   <= next_slot(alloc_slot);
            alloc_base   <= next_base(alloc_slot, alloc_base);
            writer       <= W_PLACE;
          end
        end

        // Every row page below the new row that was not written in this use
        // of the slot gets a one-word mark first, so the reader never meets
        // a page left by an earlier frame or an earlier session.
        W_PLACE: begin
          marking <= !write_trailer && head_row[8:0] != cur_rows_end;
          if (!write_trailer && head_row[8:0] != cur_rows_end) begin
            write_page   <= cur_rows_end;
            write_length <= 10'd1;
          end else begin
            write_page   <= write_trailer ? 9'(TRAILER_PAGE) : head_row[8:0];
            write_length <= write_trailer ? 10'(TRAILER_WORDS) : 10'(ROW_WORDS);
          end
          writer <= W_REQUEST;
        end

        W_REQUEST:
          if (write_granted) begin
            write_index     <= '0;
            write_end       <= write_length == 10'd1;
            write_from_fifo <= 1'b0;
            write_broken    <= 1'b0;
            writer          <= W_BURST;
          end

        W_BURST:
          if (wr_pop) begin
            write_index <= write_index + 1'b1;
            write_end   <= write_index == write_length - 10'd2;
            if (write_index == 10'd2) write_from_fifo <= 1'b1;
            if (write_from_fifo && !write_broken && (!rec_valid || rec_last != write_end))
              write_broken <= 1'b1;
            if (write_end) writer <= W_PUBLISH;
          end

        // A page that lost words keeps its old progress and is never read.
        W_PUBLISH:
          if (write_broken) begin
            writer <= (rec_valid && !rec_first) ? W_DISCARD : W_WAIT;
          end else if (write_trailer) begin
            frame_state <= F_NONE;
            writer      <= W_WAIT;
          end else begin
            cur_rows_end <= write_page + 1'b1;
            writer       <= marking ? W_PLACE : W_WAIT;
          end

        W_DISCARD:
          if (!rec_valid || rec_last) writer <= W_WAIT;

        default: writer <= W_WAIT;
      endcase
    end

  // READER
  typedef enum logic [1:0] {R_IDLE, R_REQUEST, R_DATA} reader_t;

  reader_t     reader;
  logic [8:0]  read_page;                       // next row page of the tail slot
  logic        trailer_sent;
  logic [31:0] read_frame;
  logic [2:0]  read_epoch;
  logic [7:0]  read_type;
  logic [9:0]  read_length;
  logic [9:0]  read_index;
  logic        read_end;                        // last word of the burst arrives
  logic        read_granted;
  logic        reader_request;
  page_t       read_address;
  logic        read_armed;

  // Tail slot snapshot
  // The reader decides on a registered copy of the slot state. A copy two
  // clocks old is safe because a live slot only grows and a closed slot only
  // changes when the reader itself moves on, after which it waits two clocks.
  logic        live;
  logic        table_used, table_live, table_trailer, table_trailer_sent;
  logic [31:0] table_frame, table_cur_frame;
  logic [2:0]  table_epoch, table_cur_epoch, snap_epoch;
  logic [8:0]  table_rows_end, table_cur_rows_end, table_read_page;
  logic        snap_used, snap_more_rows, snap_trailer_due, snap_done;
  logic        table_more_rows, table_trailer_due;
  logic [31:0] snap_frame;
  logic [1:0]  settle;

  assign live = (tail == cur_slot) && (frame_state == F_OPEN || close_pending);

  // Two stages: the slot table read, then the comparisons
  always_ff @(posedge clk) begin
    table_used         <= used != '0;
    table_live         <= live;
    table_frame        <= closed_frame[tail];
    table_epoch        <= closed_epoch[tail];
    table_cur_epoch    <= cur_epoch;
    table_rows_end     <= closed_rows_end[tail];
    table_trailer      <= closed_trailer[tail];
    table_cur_frame    <= cur_frame;
    table_cur_rows_end <= cur_rows_end;
    table_read_page    <= read_page;
    table_trailer_sent <= trailer_sent;

    snap_used        <= table_used;
    snap_frame       <= table_live ? table_cur_frame : table_frame;
    snap_epoch       <= table_live ? table_cur_epoch : table_epoch;
    snap_more_rows   <= table_more_rows;
    snap_trailer_due <= table_trailer_due;
    snap_done        <= table_used && !table_live && !table_more_rows && !table_trailer_due;
  end

  assign table_more_rows   = table_read_page < (table_live ? table_cur_rows_end : table_rows_end);
  assign table_trailer_due = !table_live && table_trailer && !table_trailer_sent;

  assign release_tail = reader == R_IDLE && settle == '0 && snap_done;

  assign reader_request = reader == R_REQUEST && read_armed;

  // Room in the IN FIFO. The free count arrives a clock old and is compared
  // here in another clock, so up to three words of the previous page and two
  // in flight (one in the IN FIFO's input register) may be missing from it;
  // five words more are asked for.
  logic room_row, room_trailer;

  always_ff @(posedge clk) begin
    room_row     <= in_free >= 11'(ROW_WORDS + 5);
    room_trailer <= in_free >= 11'(TRAILER_WORDS + 5);
  end

  always_ff @(posedge clk) begin
    read_address <= tail_base + ((read_type == TYPE_TRAILER) ? page_t'(TRAILER_PAGE) : page_t'(read_page));
    read_armed   <= reader == R_REQUEST;
  end

  // Header check
  // Words go to the IN FIFO two clocks behind the SDRAM. Word 0 and word 1
  // are compared into registers as they arrive, so the decision on the page
  // is ready when word 0 leaves. The burst has no gaps, so the delay line
  // shifts on every clock.
  logic [31:0] delayed_data [2];
  logic [1:0]  delayed_valid, delayed_last;
  logic        word_good, frame_good, abandon;

  always_ff @(posedge clk or posedge rst)
    if (rst) begin
      delayed_valid <= '0;
      delayed_last  <= '0;
    end else begin
      delayed_valid <= {delayed_valid[0], reader == R_DATA && rd_valid};
      delayed_last  <= {delayed_last[0], read_end};
    end

  always_ff @(posedge clk) begin
    delayed_data[0] <= rd_data;
    delayed_data[1] <= delayed_data[0];
    in_data         <= delayed_data[1];
    if (rd_valid && read_index == 10'd0)
      word_good <= rd_data[31:16] == MAGIC && rd_data[7:0] == read_type;
    if (rd_valid && read_index == 10'd1)
      frame_good <= rd_data == read_frame;
  end

  always_ff @(posedge clk or posedge rst)
    if (rst) begin
      reader       <= R_IDLE;
      read_page    <= '0;
      trailer_sent <= 1'b0;
      read_frame   <= '0;
      read_epoch   <= '0;
      read_type    <= '0;
      read_length  <= '0;
      read_index   <= '0;
      read_end     <= 1'b0;
      tail         <= '0;
      tail_base    <= '0;
      settle       <= '0;
      abandon      <= 1'b0;
      in_valid     <= 1'b0;
      in_last      <= 1'b0;
    end else begin
      if (release_tail || (delayed_valid[1] && delayed_last[1])) settle <= 2'd2;
      else if (settle != '0)                                     settle <= settle - 1'b1;
      if (in_valid && !in_ready) abandon <= 1'b1;

      in_valid <= delayed_valid[1] && word_good && frame_good && !abandon && !(in_valid && !in_ready);
      in_last  <= delayed_last[1];

      case (reader)
        R_IDLE: begin
          read_frame <= snap_frame;
          read_epoch <= snap_epoch;
          read_index <= '0;
          abandon    <= 1'b0;
          if (release_tail) begin
            tail         <= next_slot(tail);
            tail_base    <= next_base(tail, tail_base);
            read_page    <= '0;
            trailer_sent <= 1'b0;
          end else if (snap_used && settle == '0) begin
            if (snap_more_rows) begin
              read_type   <= TYPE_ROW;
              read_length <= 10'(ROW_WORDS);
              read_end    <= 1'b0;
              if (room_row) reader <= R_REQUEST;
            end else if (snap_trailer_due) begin
              read_type   <= TYPE_TRAILER;
              read_length <= 10'(TRAILER_WORDS);
              read_end    <= 1'b0;
              if (room_trailer) reader <= R_REQUEST;
            end
          end
        end

        R_REQUEST:
          if (read_granted) reader <= R_DATA;

        // The page is done when its last word leaves the delay line.
        R_DATA: begin
          if (rd_valid) begin
            read_index <= read_index + 1'b1;
            read_end   <= read_index == read_length - 10'd2;
          end
          if (delayed_valid[1] && delayed_last[1]) begin
            if (read_type == TYPE_TRAILER) trailer_sent <= 1'b1;
            else                           read_page    <= read_page + 1'b1;
            reader <= R_IDLE;
          end
        end

        default: reader <= R_IDLE;
      endcase
    end

  assign in_epoch = read_epoch;

  // ARBITER
  // One decision per page, taken into the request registers while the
  // controller is busy, so the choice between writer and reader never
  // reaches the command decode. Pages alternate when both wait.
  logic last_was_write, pick_write;

  assign pick_write    = writer_request && (!reader_request || !last_was_write);
  assign write_granted = req_valid && req_ready && req_write;
  assign read_granted  = req_valid && req_ready && !req_write;

  always_ff @(posedge clk or posedge rst)
    if (rst) begin
      req_valid      <= 1'b0;
      req_write      <= 1'b0;
      req_page       <= '0;
      req_length     <= '0;
      last_was_write <= 1'b0;
    end else if (req_valid) begin
      if (req_ready) begin
        req_valid      <= 1'b0;
        last_was_write <= req_write;
      end
    end else if (writer_request || reader_request) begin
      req_valid  <= 1'b1;
      req_write  <= pick_write;
      req_page   <= pick_write ? write_address : read_address;
      req_length <= pick_write ? write_length : read_length;
    end

endmodule
