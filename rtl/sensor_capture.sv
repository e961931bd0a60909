// Capture of one sensor stream into the core with geometry and clock checks.
module sensor_capture
  import alphard_pkg::*;
#(
  parameter int LOST_CLOCKS = 150
) (
  // SENSOR SIDE
  input  logic        pclk,
  input  logic        sensor_arst,          // asynchronous, released on PCLK
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [9:0]  sensor_data,          // registered in the I/O cell, bits 1:0 unused
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic        sensor_fv,
  input  logic        sensor_lv,

  // CORE SIDE
  input  logic                clk,
  input  logic                rst,
  input  logic [ROW_BITS-1:0] frame_height,
  input  logic                accept_first_row,
  input  logic                accept_rows,

  output logic                raw_we,
  output logic [ROW_BITS-1:0] raw_row,
  output logic [COL_BITS-1:0] raw_col,
  output logic [7:0]          raw_pixel,

  output logic                row_complete,
  output logic [ROW_BITS-1:0] completed_row,
  output logic                frame_begin,
  output logic                geometry_error,
  output logic                pclk_lost
);

  // FIFO WORD
  typedef struct packed {
    logic       sync_error;    // LV outside FV
    logic       line_end;      // LV fell
    logic       frame_end;     // FV fell
    logic       frame_open;    // FV rose
    logic       line_open;     // first pixel of a line
    logic       pixel_valid;
    logic [7:0] pixel;
  } marker_t;

  localparam int WORD_BITS = $bits(marker_t);

  // SENSOR RESET
  // The core also samples this reset as data, to end the frame it interrupts.
  /* verilator lint_off SYNCASYNCNET */
  logic pclk_rst;
  /* verilator lint_on SYNCASYNCNET */

  reset_sync sensor_reset (.clk(pclk), .arst(sensor_arst), .rst(pclk_rst));

  // SENSOR SIDE EDGES
  // The previous FV and LV reset high, so a release in mid-frame or mid-line
  // produces no opening marker and the core ignores the rest of that frame.
  logic    fv_last, lv_last;
  logic    pclk_toggle;
  logic    push;
  marker_t push_word;

  always_ff @(posedge pclk or posedge pclk_rst)
    if (pclk_rst) begin
      fv_last     <= 1'b1;
      lv_last     <= 1'b1;
      pclk_toggle <= 1'b0;
      push        <= 1'b0;
    end else begin
      fv_last     <= sensor_fv;
      lv_last     <= sensor_lv;
      pclk_toggle <= ~pclk_toggle;
      push        <= sensor_lv | (sensor_fv ^ fv_last) | (lv_last & ~sensor_lv);
    end

  always_ff @(posedge pclk) begin
    push_word.pixel       <= sensor_data[9:2];
    push_word.pixel_valid <= sensor_lv;
    push_word.line_open   <= sensor_lv & ~lv_last;
    push_word.frame_open  <= sensor_fv & ~fv_last;
    push_word.frame_end   <= ~sensor_fv & fv_last;
    push_word.line_end    <= ~sensor_lv & lv_last;
    push_word.sync_error  <= sensor_lv & ~sensor_fv;
  end

  // CROSSING
  logic [WORD_BITS-1:0] pop_bits;
  logic                 fifo_empty;
  marker_t              word;

  // An overflow drops pixels, which the line length check reports.
  /* verilator lint_off UNUSEDSIGNAL */
  logic                 fifo_full;
  logic [4:0]           fifo_free;

  async_fifo #(.WIDTH(WORD_BITS), .DEPTH_LOG2(4)) crossing (
    .wr_clk(pclk), .wr_rst(pclk_rst), .wr_en(push), .wr_data(push_word),
    .wr_full(fifo_full), .wr_free(fifo_free),
    .rd_clk(clk), .rd_rst(rst), .rd_en(1'b1), .rd_data(pop_bits), .rd_empty(fifo_empty)
  );
  /* verilator lint_on UNUSEDSIGNAL */

  assign word = marker_t'(pop_bits);

  // PCLK ACTIVITY
  logic                         toggle_seen, toggle_last, sensor_in_reset, reset_last;
  localparam int QUIET_BITS = $clog2(LOST_CLOCKS + 1);
  logic [QUIET_BITS-1:0]        quiet;

  sync_bit #(.STAGES(2), .RESET_VALUE(1'b0)) toggle_sync (
    .clk(clk), .rst(rst), .d(pclk_toggle), .q(toggle_seen));

  sync_bit #(.STAGES(2), .RESET_VALUE(1'b1)) reset_seen (
    .clk(clk), .rst(rst), .d(pclk_rst), .q(sensor_in_reset));

  always_ff @(posedge clk or posedge rst)
    if (rst) begin
      toggle_last <= 1'b0;
      reset_last  <= 1'b1;
      quiet       <= '0;
      pclk_lost   <= 1'b0;
    end else begin
      toggle_last <= toggle_seen;
      reset_last  <= sensor_in_reset;
      if (toggle_seen != toggle_last)  quiet <= '0;
      else if (quiet != QUIET_BITS'(LOST_CLOCKS)) quiet <= quiet + 1'b1;
      pclk_lost <= quiet == QUIET_BITS'(LOST_CLOCKS);
    end

  // GEOMETRY
  logic                in_frame, in_line, line_whole;
  logic [ROW_BITS:0]   lines;            // lines opened in this frame
  logic [ROW_BITS:0]   line_row;         // row of the open line
  logic [COL_BITS:0]   column;           // pixels seen in the open line
  logic                abandon;
  logic                take_line_end, take_frame_end, take_frame_open, take_pixel;
  logic                accept_now, write_now;
  logic [ROW_BITS:0]   open_row;         // row of a line that opens with this word

  assign abandon         = pclk_lost | (sensor_in_reset & ~reset_last);
  assign take_line_end   = !fifo_empty & word.line_end & in_frame & in_line;
  assign take_frame_end  = !fifo_empty & word.frame_end & in_frame;
  assign take_frame_open = !fifo_empty & word.frame_open;
  assign take_pixel      = !fifo_empty & word.pixel_valid
                         & (word.line_open ? (in_frame | word.frame_open) : (in_frame & in_line));

  assign open_row = word.frame_open ? '0 : lines;

  // Row 0 may be taken while the view waits, later rows only while it is live.
  always_comb begin
    if (word.line_open)
      accept_now = (open_row == 0) ? (accept_first_row | accept_rows) : accept_rows;
    else
      accept_now = (line_row == 0) ? (accept_first_row | accept_rows) : accept_rows;
  end

  always_comb begin
    if (word.line_open)
      write_now = take_pixel & accept_now & (open_row < {1'b0, frame_height});
    else
      write_now = take_pixel & line_whole & accept_now & (column < (COL_BITS+1)'(IMAGE_WIDTH))
                & (line_row < {1'b0, frame_height});
  end

  always_ff @(posedge clk or posedge rst)
    if (rst) begin
      in_frame       <= 1'b0;
      in_line        <= 1'b0;
      line_whole     <= 1'b0;
      lines          <= '0;
      line_row       <= '0;
      column         <= '0;
      geometry_error <= 1'b0;
      raw_we         <= 1'b0;
      row_complete   <= 1'b0;
      frame_begin    <= 1'b0;
    end else begin
      geometry_error <= 1'b0;
      raw_we         <= write_now;
      row_complete   <= 1'b0;
      frame_begin    <= 1'b0;

      if (abandon) begin
        in_frame       <= 1'b0;
        in_line        <= 1'b0;
        geometry_error <= sensor_in_reset & ~reset_last;
        raw_we         <= 1'b0;
      end else if (!fifo_empty) begin
        // line end, frame end, frame open and pixel, in stream order
        // A row counts only once its line has ended, because a 641st pixel
        // still tears it.
        if (take_line_end) begin
          in_line <= 1'b0;
          if (column != (COL_BITS+1)'(IMAGE_WIDTH)) geometry_error <= 1'b1;
          else if (line_whole)                      row_complete   <= 1'b1;
        end

        if (take_frame_end) begin
          in_frame <= 1'b0;
          if (lines != {1'b0, frame_height}) geometry_error <= 1'b1;
        end

        if (take_frame_open) begin
          in_frame <= 1'b1;
          lines    <= '0;
          in_line  <= 1'b0;
          if (in_frame && !take_frame_end) geometry_error <= 1'b1;
        end

        if (take_pixel) begin
          if (word.line_open) begin
            in_line    <= 1'b1;
            line_row    <= open_row;
            lines       <= open_row + 1'b1;
            column      <= (COL_BITS+1)'(1);
            line_whole  <= write_now;
            frame_begin <= open_row == 0;
            if (open_row >= {1'b0, frame_height}) geometry_error <= 1'b1;
          end else begin
            column     <= column + 1'b1;
            line_whole <= line_whole & write_now;
            if (column >= (COL_BITS+1)'(IMAGE_WIDTH)) geometry_error <= 1'b1;
          end
        end

        if (word.sync_error) geometry_error <= 1'b1;
      end
    end

  // RAW WRITE PORT
  always_ff @(posedge clk) begin
    raw_row       <= word.line_open ? open_row[ROW_BITS-1:0] : line_row[ROW_BITS-1:0];
    raw_col       <= word.line_open ? '0 : column[COL_BITS-1:0];
    raw_pixel     <= word.pixel;
    completed_row <= line_row[ROW_BITS-1:0];
  end

endmodule
