// Testbench comparing the records of the row packer with the model's, refused records included.
`timescale 1ns / 1ps

module tb_row_packer;
  import alphard_pkg::*;

  localparam int W          = IMAGE_WIDTH;
  localparam int MAX_FRAMES = 8;
  localparam int MAX_ROWS   = 8 * 64;
  localparam int MAX_WORDS  = MAX_FRAMES * (64 * 488 + 8);
  localparam int FLUSHED    = NUM_HYPOTHESES + 8;      // pixels a row ends with at one per clock

  logic clk = 1'b0, rst = 1'b1;
  always #5 clk = ~clk;

  // DUT
  logic frame_start = 1'b0;
  logic [31:0] frame_number = '0;
  logic [15:0] active_sequence = '0;
  logic [ROW_BITS-1:0] frame_height = '0;
  logic [31:0] clocks_since_trigger = '0;
  logic output_enable = 1'b1;
  logic [2:0] row_flags = '0;
  logic depth_valid = 1'b0;
  logic [COL_BITS-1:0] depth_x = '0;
  logic [ROW_BITS-1:0] depth_y = '0;
  logic [15:0] depth_word = '0;
  logic [7:0] depth_ref_pixel = '0;
  logic rec_begin, rec_accept, rec_we, rec_commit;
  logic [8:0] rec_index, rec_length;
  logic [31:0] rec_data;
  logic frame_done;
  logic [31:0] frame_invalid, frame_degraded;
  logic [15:0] frame_dropped_rows;
  logic frame_torn;

  row_packer dut (.*);

  // CASE
  string directory;
  int frames, total_rows, expected_words;
  int number [MAX_FRAMES], sequence_number [MAX_FRAMES], height [MAX_FRAMES];
  int refused_row [MAX_FRAMES], trailer_refused [MAX_FRAMES], disabled_row [MAX_FRAMES];
  logic [15:0] depth_line [MAX_ROWS * W];
  logic [7:0]  ref_line [MAX_ROWS * W];
  logic [2:0]  row_line [MAX_ROWS];
  logic [31:0] expected [MAX_WORDS];
  logic [31:0] counts [MAX_FRAMES * 4];

  function automatic int count_lines(string name);
    int fd, count;
    string text;
    fd = $fopen({directory, "/", name}, "r");
    if (fd == 0) $fatal(1, "FAIL: cannot open %s/%s", directory, name);
    count = 0;
    while ($fgets(text, fd) > 0) count++;
    $fclose(fd);
    return count;
  endfunction

  initial begin
    int fd, lines;
    if (!$value$plusargs("case=%s", directory)) $fatal(1, "FAIL: no +case=DIR");
    fd = $fopen({directory, "/frames.txt"}, "r");
    if (fd == 0) $fatal(1, "FAIL: cannot open %s/frames.txt", directory);
    frames = 0;
    total_rows = 0;
    while ($fscanf(fd, "%d %d %d %d %d %d", number[frames], sequence_number[frames], height[frames],
                   refused_row[frames], trailer_refused[frames], disabled_row[frames]) == 6) begin
      total_rows += height[frames];
      frames++;
    end
    $fclose(fd);
    if (frames == 0) $fatal(1, "FAIL: no frames in %s/frames.txt", directory);

    lines = count_lines("rows.hex");
    if (lines != total_rows) $fatal(1, "FAIL: rows.hex has %0d lines, expected %0d", lines, total_rows);
    $readmemh({directory, "/rows.hex"}, row_line, 0, total_rows - 1);
    lines = count_lines("depth.hex");
    if (lines != total_rows * W) $fatal(1, "FAIL: depth.hex has %0d lines", lines);
    $readmemh({directory, "/depth.hex"}, depth_line, 0, total_rows * W - 1);
    lines = count_lines("ref.hex");
    if (lines != total_rows * W) $fatal(1, "FAIL: ref.hex has %0d lines", lines);
    $readmemh({directory, "/ref.hex"}, ref_line, 0, total_rows * W - 1);
    expected_words = count_lines("records.hex");
    if (expected_words == 0 || expected_words > MAX_WORDS) $fatal(1, "FAIL: records.hex has %0d lines", expected_words);
    $readmemh({directory, "/records.hex"}, expected, 0, expected_words - 1);
    lines = count_lines("counts.hex");
    if (lines != frames) $fatal(1, "FAIL: counts.hex has %0d lines, expected %0d", lines, frames);
    $readmemh({directory, "/counts.hex"}, counts, 0, 4 * frames - 1);
  end

  // RECORD FIFO
  // Accepts a record one clock after its begin unless the case refuses it, like the row FIFO
  logic        refuse_next = 1'b0;
  logic [31:0] record [512];
  logic [511:0] written;
  int          received = 0, errors = 0, records_seen = 0;
  logic [31:0] got [MAX_WORDS];

  always @(posedge clk)
    if (rst) rec_accept <= 1'b0;
    else if (rec_begin) rec_accept <= !refuse_next;
    else if (rec_commit) rec_accept <= 1'b0;

  always @(posedge clk)
    if (!rst) begin
      if (rec_begin) written <= '0;
      if (rec_we && rec_accept) begin
        if (written[rec_index]) $fatal(1, "FAIL: record word %0d written twice", rec_index);
        record[rec_index] = rec_data;
        written[rec_index] <= 1'b1;
      end
      if (rec_we && !rec_accept) $fatal(1, "FAIL: write of word %0d outside an accepted record", rec_index);
      if (rec_commit && rec_accept) begin
        logic [511:0] all;
        all = written;
        if (rec_we) all[rec_index] = 1'b1;
        for (int i = 0; i < int'(rec_length); i++) begin
          if (!all[i]) $fatal(1, "FAIL: record %0d committed without word %0d", records_seen, i);
          if (received + i < MAX_WORDS) got[received + i] = record[i];
        end
        for (int i = int'(rec_length); i < 512; i++)
          if (all[i]) $fatal(1, "FAIL: record %0d has word %0d past its length", records_seen, i);
        received += int'(rec_length);
        records_seen++;
      end
    end

  // FRAME RESULTS
  int frames_done = 0;

  always @(posedge clk)
    if (frame_done) begin
      int f;
      f = frames_done;
      if (f >= frames) $fatal(1, "FAIL: more frame_done pulses than frames");
      if (frame_invalid !== counts[4*f] || frame_degraded !== counts[4*f+1]
          || 32'(frame_dropped_rows) !== counts[4*f+2] || 32'(frame_torn) !== counts[4*f+3]) begin
        $display("MISMATCH frame %0d: invalid %0d/%0d degraded %0d/%0d dropped %0d/%0d torn %0d/%0d", f,
                 frame_invalid, counts[4*f], frame_degraded, counts[4*f+1], frame_dropped_rows, counts[4*f+2],
                 frame_torn, counts[4*f+3]);
        errors++;
      end
      frames_done++;
    end

  // STIMULUS
  // Pixels every third clock, the last FLUSHED of a row at one per clock as the winner flushes them
  always @(posedge clk) clocks_since_trigger <= frame_start ? 32'd0 : clocks_since_trigger + 1;

  initial begin
    int row;
    repeat (5) @(posedge clk);
    rst <= 1'b0;
    repeat (10) @(posedge clk);
    row = 0;
    wait (frames > 0);
    for (int f = 0; f < frames; f++) begin
      frame_start     <= 1'b1;
      frame_number    <= 32'(number[f]);
      active_sequence <= 16'(sequence_number[f]);
      frame_height    <= ROW_BITS'(height[f]);
      @(posedge clk);
      frame_start <= 1'b0;
      repeat (300) @(posedge clk);
      for (int y = 0; y < height[f]; y++, row++) begin
        output_enable <= y != disabled_row[f];
        refuse_next   <= y == refused_row[f];
        row_flags     <= row_line[row];
        for (int x = 0; x < W; x++) begin
          depth_valid     <= 1'b1;
          depth_x         <= COL_BITS'(x);
          depth_y         <= ROW_BITS'(y);
          depth_word      <= depth_line[row * W + x];
          depth_ref_pixel <= ref_line[row * W + x];
          @(posedge clk);
          depth_valid <= 1'b0;
          depth_word  <= 'x;
          if (x < W - FLUSHED) repeat (2) @(posedge clk);
        end
        row_flags <= 'x;
        refuse_next <= y + 1 == height[f] && trailer_refused[f] != 0;
        repeat (130) @(posedge clk);
        output_enable <= 1'b1;
      end
      repeat (200) @(posedge clk);
      refuse_next <= 1'b0;
    end
    repeat (100) @(posedge clk);

    // CHECK
    if (received != expected_words) $fatal(1, "FAIL: %0d record words, expected %0d", received, expected_words);
    if (frames_done != frames) $fatal(1, "FAIL: %0d frame_done pulses, expected %0d", frames_done, frames);
    for (int i = 0; i < received; ) begin
      int size;
      logic row_record;
      row_record = got[i] == 32'hA1F5_0001;
      size = row_record ? 488 : 8;
      for (int j = 0; j < size; j++) begin
        logic [31:0] value;
        value = got[i + j];
        // Word 5 of a row header is a timing figure, left out of the check sum as well
        if (row_record && j == 5) continue;
        if (row_record && j == 7) value ^= got[i + 5];
        if (value !== expected[i + j]) begin
          errors++;
          if (errors <= 10) $display("MISMATCH word %0d (record word %0d): %08h expected %08h", i + j, j, value, expected[i + j]);
        end
      end
      i += size;
    end
    if (errors != 0) $fatal(1, "FAIL: %0d mismatches in %s", errors, directory);
    $display("PASS: %0d records, %0d words and %0d frame results of %s match", records_seen, received, frames, directory);
    $finish;
  end

  initial begin
    #200ms;
    $fatal(1, "FAIL: timeout");
  end

endmodule
