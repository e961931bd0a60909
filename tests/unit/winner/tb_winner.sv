// Testbench comparing every depth word of the winner with a model vector set.
`timescale 1ns / 1ps

module tb_winner;
  import alphard_pkg::*;

  localparam int NH         = NUM_HYPOTHESES;
  localparam int W          = IMAGE_WIDTH;
  localparam int MAX_ROWS   = 64;
  localparam int MAX_PIXELS = MAX_ROWS * W;
  localparam int ROW_GAP    = 200;                       // smallest gap between rows, in clocks

  logic clk = 1'b0, rst = 1'b1;
  always #5 clk = ~clk;

  // DUT
  logic sum_valid = 1'b0;
  logic [COL_BITS-1:0] sum_x = '0;
  logic [ROW_BITS-1:0] sum_y = '0;
  logic [NH*SUM_BITS-1:0] sum = '0;
  logic [NH-1:0] sum_pair = '0;
  logic sum_full_range = 1'b0;
  logic [7:0] sum_ref_pixel = '0;
  logic sum_refwin_ok = 1'b0;
  logic [2:0] sum_row_flags = '0;
  logic [7:0] uniq_ratio, inj_tol, excl_narrow, excl_wide;
  logic [15:0] offset_narrow, offset_wide;
  logic [8:0] step_narrow, step_wide;
  logic depth_valid;
  logic [COL_BITS-1:0] depth_x;
  logic [ROW_BITS-1:0] depth_y;
  logic [15:0] depth_word;
  logic [7:0] depth_ref_pixel;

  winner dut (.*);

  // VECTORS
  string directory;
  int height, seed;
  logic [NH*12-1:0] sum_line [MAX_PIXELS];
  logic [NH-1:0]    pair_line [MAX_PIXELS], avail_line [MAX_PIXELS];
  logic [8:0]       refwin_line [MAX_PIXELS];
  logic [15:0]      depth_line [MAX_PIXELS];
  logic [2:0]       row_line [MAX_ROWS];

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

  task automatic load_registers();
    int fd, address, value, found;
    fd = $fopen({directory, "/regs.hex"}, "r");
    if (fd == 0) $fatal(1, "FAIL: cannot open %s/regs.hex", directory);
    found = 0;
    while ($fscanf(fd, "%h %h", address, value) == 2) begin
      case (address)
        'h020C: begin uniq_ratio    = value[7:0];  found++; end
        'h0210: begin inj_tol       = value[7:0];  found++; end
        'h0214: begin excl_narrow   = value[7:0];  found++; end
        'h0218: begin excl_wide     = value[7:0];  found++; end
        'h0220: begin offset_narrow = value[15:0]; found++; end
        'h0224: begin step_narrow   = value[8:0];  found++; end
        'h0228: begin offset_wide   = value[15:0]; found++; end
        'h022C: begin step_wide     = value[8:0];  found++; end
        default: ;
      endcase
    end
    $fclose(fd);
    if (found != 8) $fatal(1, "FAIL: regs.hex lacks matching registers (%0d of 8)", found);
  endtask

  task automatic load_file(string name, int expected_lines);
    int lines;
    lines = count_lines(name);
    if (lines != expected_lines)
      $fatal(1, "FAIL: %s has %0d lines, expected %0d", name, lines, expected_lines);
    case (name)
      "sum.hex":        $readmemh({directory, "/", name}, sum_line, 0, expected_lines - 1);
      "pair.hex":       $readmemh({directory, "/", name}, pair_line, 0, expected_lines - 1);
      "avail.hex":      $readmemh({directory, "/", name}, avail_line, 0, expected_lines - 1);
      "refwin.hex":     $readmemh({directory, "/", name}, refwin_line, 0, expected_lines - 1);
      "depth.hex":      $readmemh({directory, "/", name}, depth_line, 0, expected_lines - 1);
      "depth_rows.hex": $readmemh({directory, "/", name}, row_line, 0, expected_lines - 1);
      default: $fatal(1, "FAIL: unknown file %s", name);
    endcase
  endtask

  initial begin
    if (!$value$plusargs("vectors=%s", directory)) $fatal(1, "FAIL: no +vectors=DIR");
    if (!$value$plusargs("seed=%d", seed)) seed = 1;
    height = count_lines("depth_rows.hex");
    if (height < 1 || height > MAX_ROWS) $fatal(1, "FAIL: depth_rows.hex has %0d rows", height);
    load_registers();
    load_file("depth_rows.hex", height);
    load_file("sum.hex", height * W);
    load_file("pair.hex", height * W);
    load_file("avail.hex", height * W);
    load_file("refwin.hex", height * W);
    load_file("depth.hex", height * W);
  end

  // STIMULUS
  // One pixel every third clock, rows apart by the smallest gap or a little more
  int rows_sent = 0;

  function automatic logic [NH*SUM_BITS-1:0] unpack_sum(logic [NH*12-1:0] line);
    logic [NH*SUM_BITS-1:0] packed_sum;
    for (int h = 0; h < NH; h++) begin
      if (line[h*12 + SUM_BITS] !== 1'b0) $fatal(1, "FAIL: S above 11 bits in sum.hex");
      packed_sum[h*SUM_BITS +: SUM_BITS] = line[h*12 +: SUM_BITS];
    end
    return packed_sum;
  endfunction

  initial begin
    int gap, index;
    repeat (5) @(posedge clk);
    rst <= 1'b0;
    repeat (20) @(posedge clk);
    void'($urandom(seed));
    for (int y = 0; y < height; y++) begin
      for (int x = 0; x < W; x++) begin
        index = y * W + x;
        sum_valid     <= 1'b1;
        sum_x         <= COL_BITS'(x);
        sum_y         <= ROW_BITS'(y);
        sum           <= unpack_sum(sum_line[index]);
        sum_pair      <= pair_line[index];
        sum_full_range <= &avail_line[index];
        sum_ref_pixel <= refwin_line[index][7:0];
        sum_refwin_ok <= refwin_line[index][8];
        sum_row_flags <= row_line[y];
        @(posedge clk);
        sum_valid <= 1'b0;
        sum       <= {(NH*SUM_BITS){1'b1}};          // the bus is not held between pixels
        sum_pair  <= '1;
        sum_full_range <= 1'b1;
        repeat (x == W - 1 ? 0 : 2) @(posedge clk);
      end
      rows_sent++;
      gap = ($urandom % 2) ? ROW_GAP : ROW_GAP + int'($urandom % 300);
      repeat (gap - 1) @(posedge clk);
    end
  end

  // CHECK
  int received = 0, errors = 0, next_x = 0, next_y = 0;

  always @(posedge clk)
    if (depth_valid) begin
      int index;
      if (int'(depth_x) != next_x || int'(depth_y) != next_y) begin
        $display("FAIL: pixel (%0d, %0d) came out, expected (%0d, %0d)", depth_x, depth_y, next_x, next_y);
        $fatal(1, "FAIL: output order");
      end
      index = next_y * W + next_x;
      if (depth_word !== depth_line[index] || depth_ref_pixel !== refwin_line[index][7:0]) begin
        errors++;
        if (errors <= 10)
          $display("MISMATCH (%0d, %0d): depth %04h expected %04h, reference %02h expected %02h",
                   next_x, next_y, depth_word, depth_line[index], depth_ref_pixel, refwin_line[index][7:0]);
      end
      received++;
      next_x = next_x == W - 1 ? 0 : next_x + 1;
      if (next_x == 0) next_y++;
    end

  initial begin
    wait (rows_sent == height);
    repeat (2000) @(posedge clk);
    if (received != height * W) $fatal(1, "FAIL: %0d depth words, expected %0d", received, height * W);
    if (errors != 0) $fatal(1, "FAIL: %0d of %0d depth words differ (%s)", errors, received, directory);
    $display("PASS: %0d depth words of %s match", received, directory);
    $finish;
  end

  initial begin
    #50ms;
    $fatal(1, "FAIL: timeout");
  end

endmodule
