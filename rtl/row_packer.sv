// Packs depth rows into row records and closes every frame with a trailer record.
module row_packer
  import alphard_pkg::*;
(
  input  logic clk, rst,
  input  logic frame_start,
  input  logic [31:0] frame_number,
  input  logic [15:0] active_sequence,
  input  logic [ROW_BITS-1:0] frame_height,
  input  logic [31:0] clocks_since_trigger,
  input  logic output_enable,
  input  logic [2:0] row_flags,
  input  logic depth_valid,
  input  logic [COL_BITS-1:0] depth_x,
  input  logic [ROW_BITS-1:0] depth_y,
  input  logic [15:0] depth_word,
  input  logic [7:0] depth_ref_pixel,
  output logic rec_begin,
  input  logic rec_accept,
  output logic rec_we,
  output logic [8:0] rec_index,
  output logic [31:0] rec_data,
  output logic rec_commit,
  output logic [8:0] rec_length,
  output logic frame_done,
  output logic [31:0] frame_invalid, frame_degraded,
  output logic [15:0] frame_dropped_rows,
  output logic frame_torn
);

  localparam int W             = IMAGE_WIDTH;
  localparam int HEADER_WORDS  = 8;
  localparam int DEPTH_BASE    = HEADER_WORDS;                 // two pixels a word
  localparam int REF_BASE      = DEPTH_BASE + W / 2;           // four pixels a word
  localparam int ROW_WORDS     = REF_BASE + W / 4;             // 488
  localparam logic [31:0] MAGIC = 32'hA1F5_0000;
  localparam logic [7:0]  TYPE_ROW = 8'd1, TYPE_TRAILER = 8'd2;

  // FRAME CONTEXT
  // Sampled one clock after the trigger pulse, so a sequencer that updates it with the pulse is seen.
  // The output enable is taken here as well and holds for every row and the trailer of the frame.
  logic        frame_start_seen;
  logic [31:0] number;
  logic [15:0] sequence_number;
  logic [ROW_BITS-1:0] height;
  logic        frame_enable;

  always_ff @(posedge clk or posedge rst)
    if (rst) frame_start_seen <= 1'b0;
    else frame_start_seen <= frame_start;

  always_ff @(posedge clk or posedge rst)
    if (rst) begin
      number          <= '0;
      sequence_number <= '0;
      height          <= '0;
      frame_enable    <= 1'b0;
    end else if (frame_start_seen) begin
      number          <= frame_number;
      sequence_number <= active_sequence;
      height          <= frame_height;
      frame_enable    <= output_enable;
    end

  // PIXEL PIPELINE
  // Two stages, so that the record's acceptance is known before the first word is written
  logic                valid1, valid2;
  logic [COL_BITS-1:0] x1, x2;
  logic [15:0]         word1, word2;
  logic [7:0]          pixel1, pixel2;

  always_ff @(posedge clk or posedge rst)
    if (rst) {valid1, valid2} <= '0;
    else {valid1, valid2} <= {depth_valid, valid1};

  always_ff @(posedge clk) begin
    {x1, word1, pixel1} <= {depth_x, depth_word, depth_ref_pixel};
    {x2, word2, pixel2} <= {x1, word1, pixel1};
  end

  // ROW CONTEXT
  logic                row_first;
  logic                row_live;               // record accepted, words are written
  logic [ROW_BITS-1:0] row_y;
  logic [2:0]          row_usable;
  logic [31:0]         row_clocks;
  logic                torn_before;
  logic [15:0]         dropped_before;
  logic [COL_BITS-1:0] row_invalid, row_degraded;

  logic        torn;
  logic [15:0] dropped;
  logic [15:0] rows_written;
  logic [31:0] invalid_total, degraded_total;

  assign row_first = depth_valid && depth_x == '0;

  always_ff @(posedge clk)
    if (row_first) begin
      row_y          <= depth_y;
      row_usable     <= row_flags;
      torn_before    <= torn;
      dropped_before <= dropped;
    end

  logic begin_row, accept_row;

  always_ff @(posedge clk or posedge rst)
    if (rst) begin
      begin_row  <= 1'b0;
      accept_row <= 1'b0;
    end else begin
      begin_row  <= row_first && frame_enable;
      accept_row <= begin_row;
    end

  always_ff @(posedge clk or posedge rst)
    if (rst) row_live <= 1'b0;
    else if (accept_row) row_live <= rec_accept;
    else if (row_first) row_live <= 1'b0;

  always_ff @(posedge clk)
    if (accept_row) row_clocks <= clocks_since_trigger;

  // PIXEL WORDS
  // A depth word goes out in the clock after an odd pixel, a reference word one clock later, which
  // is free because the pixel after a fourth one is even. The header follows the last reference word.
  logic [15:0] depth_low;
  logic [23:0] ref_low;
  logic        depth_write, ref_due, ref_write;
  logic [8:0]  depth_index, ref_index;
  logic [31:0] depth_data, ref_data;
  logic        row_end, row_done;

  always_ff @(posedge clk) begin
    if (valid2) begin
      if (!x2[0]) depth_low <= word2;
      depth_data  <= {word2, depth_low};
      depth_index <= 9'(DEPTH_BASE) + 9'(x2[COL_BITS-1:1]);
      ref_low[8*x2[1:0] +: 8] <= pixel2;
      if (x2[1:0] == 2'd3) begin
        ref_data  <= {pixel2, ref_low};
        ref_index <= 9'(REF_BASE) + 9'(x2[COL_BITS-1:2]);
      end
    end
  end

  always_ff @(posedge clk or posedge rst)
    if (rst) begin
      depth_write <= 1'b0;
      ref_due     <= 1'b0;
      ref_write   <= 1'b0;
      row_end     <= 1'b0;
      row_done    <= 1'b0;
    end else begin
      depth_write <= valid2 && row_live && x2[0];
      ref_due     <= valid2 && row_live && x2[1:0] == 2'd3;
      ref_write   <= ref_due;
      row_end     <= valid2 && x2 == COL_BITS'(W - 1);
      row_done    <= row_end;
    end

  // Counts of the row, complete in the clock of row_done
  always_ff @(posedge clk)
    if (valid2) begin
      row_invalid  <= (x2 == '0 ? COL_BITS'(0) : row_invalid) + COL_BITS'(!word2[DEPTH_VALID_BIT]);
      row_degraded <= (x2 == '0 ? COL_BITS'(0) : row_degraded) + COL_BITS'(word2[DEPTH_DEGRADED_BIT]);
    end

  // RECORD CLOSING
  // After a row: its header (when the record was accepted), then the trailer after the frame's
  // last row. The header needs the row's invalid count, so it is written last.
  typedef enum logic [2:0] {IDLE, HEADER, TRAILER_BEGIN, TRAILER_ACCEPT, TRAILER} close_t;

  close_t      close;
  logic [2:0]  word_number;
  logic [31:0] xor_sum;
  logic        last_row;

  assign last_row = row_y == height - 1'b1;

  logic [31:0] header_word, trailer_word;

  always_comb begin
    case (word_number)
      3'd0:    header_word = MAGIC | 32'(TYPE_ROW);
      3'd1:    header_word = number;
      3'd2:    header_word = {16'(height), 16'(row_y)};
      3'd3:    header_word = {11'b0, torn_before, row_usable[0] && (row_usable[1] ^ row_usable[2]),
                              row_usable, sequence_number};
      3'd4:    header_word = {dropped_before, 16'(row_invalid)};
      3'd5:    header_word = row_clocks;
      3'd6:    header_word = '0;
      default: header_word = xor_sum;
    endcase
    case (word_number)
      3'd0:    trailer_word = MAGIC | 32'(TYPE_TRAILER);
      3'd1:    trailer_word = number;
      3'd2:    trailer_word = {16'(height), rows_written};
      3'd3:    trailer_word = {11'b0, torn, 4'b0, sequence_number};
      3'd4:    trailer_word = {16'b0, dropped};
      3'd5:    trailer_word = invalid_total;
      3'd6:    trailer_word = degraded_total;
      default: trailer_word = xor_sum;
    endcase
  end

  logic header_write, trailer_write;

  assign header_write  = close == HEADER;
  assign trailer_write = close == TRAILER;

  always_ff @(posedge clk or posedge rst)
    if (rst) begin
      close       <= IDLE;
      word_number <= '0;
    end else begin
      case (close)
        IDLE:
          if (row_done) begin
            word_number <= '0;
            close <= row_live ? HEADER : last_row ? TRAILER_BEGIN : IDLE;
          end
        HEADER: begin
          word_number <= word_number + 1'b1;
          if (word_number == 3'd7) close <= last_row ? TRAILER_BEGIN : IDLE;
        end
        TRAILER_BEGIN: begin
          word_number <= '0;
          close <= frame_enable ? TRAILER_ACCEPT : IDLE;
        end
        TRAILER_ACCEPT: close <= rec_accept ? TRAILER : IDLE;
        TRAILER: begin
          word_number <= word_number + 1'b1;
          if (word_number == 3'd7) close <= IDLE;
        end
        default: close <= IDLE;
      endcase
    end

  logic [31:0] rec_write_word;
  assign rec_write_word = header_write ? header_word : trailer_word;

  always_ff @(posedge clk)
    if (header_write || trailer_write) xor_sum <= word_number == '0 ? rec_write_word : xor_sum ^ rec_write_word;

  // FRAME COUNTS
  // Every depth row counts towards the totals, whether or not its record was placed
  logic frame_close;

  assign frame_close = (close == TRAILER_BEGIN && !frame_enable) || close == TRAILER_ACCEPT;

  always_ff @(posedge clk or posedge rst)
    if (rst) begin
      torn           <= 1'b0;
      dropped        <= '0;
      rows_written   <= '0;
      invalid_total  <= '0;
      degraded_total <= '0;
    end else if (frame_start) begin
      torn           <= 1'b0;
      dropped        <= '0;
      rows_written   <= '0;
      invalid_total  <= '0;
      degraded_total <= '0;
    end else begin
      if (accept_row && !rec_accept) begin
        torn    <= 1'b1;
        dropped <= dropped + 1'b1;
      end
      if (rec_commit && close == HEADER) rows_written <= rows_written + 1'b1;
      if (row_end) begin
        invalid_total  <= invalid_total + 32'(row_invalid);
        degraded_total <= degraded_total + 32'(row_degraded);
      end
    end

  // A trailer that finds no room marks the frame torn in the registers
  always_ff @(posedge clk or posedge rst)
    if (rst) begin
      frame_done         <= 1'b0;
      frame_invalid      <= '0;
      frame_degraded     <= '0;
      frame_dropped_rows <= '0;
      frame_torn         <= 1'b0;
    end else begin
      frame_done <= frame_close;
      if (frame_close) begin
        frame_invalid      <= invalid_total;
        frame_degraded     <= degraded_total;
        frame_dropped_rows <= dropped;
        frame_torn         <= torn || (close == TRAILER_ACCEPT && !rec_accept);
      end
    end

  // RECORD PORT
  always_comb begin
    rec_begin  = begin_row || (close == TRAILER_BEGIN && frame_enable);
    rec_we     = depth_write || ref_write || header_write || trailer_write;
    rec_index  = depth_write ? depth_index : ref_write ? ref_index : 9'(word_number);
    rec_data   = depth_write ? depth_data : ref_write ? ref_data : rec_write_word;
    rec_commit = (header_write || trailer_write) && word_number == 3'd7;
    rec_length = header_write ? 9'(ROW_WORDS) : 9'(HEADER_WORDS);
  end

endmodule
