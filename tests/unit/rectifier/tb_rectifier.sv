// Testbench of the rectifier: all three views against a model vector set.
module tb_rectifier;
  import alphard_pkg::*;

  localparam int W          = IMAGE_WIDTH;
  localparam int SLOT       = 2160;
  localparam int FIRST_MAX  = 64;
  localparam int ROW_MAX    = 2100;
  localparam int KEEP_ROWS  = RAW_ROW_SLOTS;

  logic clk = 1'b0;
  logic rst = 1'b1;
  always #5 clk = ~clk;

  // REGISTER IMAGE
  string      dir;
  int         height;
  logic [31:0] m_reg [3][9];
  logic [31:0] lens_reg [3][9];
  logic [5:0]  reach_a_table [3][480], reach_b_table [3][480];

  task automatic load_registers();
    int fd, address, value, v, offset;
    fd = $fopen({dir, "/regs.hex"}, "r");
    if (fd == 0) $fatal(1, "FAIL: cannot open %s/regs.hex", dir);
    height = 0;
    while ($fscanf(fd, "%h %h", address, value) == 2) begin
      if (address == 'h0110)
        height = value;
      else if (address >= 'h0400 && address < 'h0580) begin
        v = (address - 'h0400) / 'h80;
        offset = (address - 'h0400) % 'h80;
        if (offset <= 'h20)
          m_reg[v][offset / 4] = value;
        else if (offset >= 'h24 && offset <= 'h44)
          lens_reg[v][(offset - 'h24) / 4] = value;
      end else if (address >= 'h1000 && address < 'h2800) begin
        v = (address - 'h1000) / 'h800;
        offset = ((address - 'h1000) % 'h800) / 4;
        reach_b_table[v][offset] = value[5:0];
        reach_a_table[v][offset] = value[13:8];
      end
    end
    $fclose(fd);
    if (height < 8 || height > 480) $fatal(1, "FAIL: frame height %0d in regs.hex", height);
  endtask

  // VECTORS
  logic [7:0] raw_image [3][480*W];
  logic [8:0] expected [3][480*W];
  logic [3:0] rect_rows [480];
  logic [3:0] reach_rows [480];

  task automatic load_hex8(string name, int v);
    logic [7:0] data [480*W];
    int fd;
    fd = $fopen({dir, "/", name}, "r");
    if (fd == 0) $fatal(1, "FAIL: cannot open %s/%s", dir, name);
    $fclose(fd);
    for (int k = 0; k < 480*W; k++) data[k] = 'x;
    $readmemh({dir, "/", name}, data, 0, height*W - 1);
    for (int k = 0; k < height*W; k++) begin
      if ($isunknown(data[k])) $fatal(1, "FAIL: %s is short", name);
      raw_image[v][k] = data[k];
    end
  endtask

  task automatic load_hex9(string name, int v);
    logic [8:0] data [480*W];
    int fd;
    fd = $fopen({dir, "/", name}, "r");
    if (fd == 0) $fatal(1, "FAIL: cannot open %s/%s", dir, name);
    $fclose(fd);
    for (int k = 0; k < 480*W; k++) data[k] = 'x;
    $readmemh({dir, "/", name}, data, 0, height*W - 1);
    for (int k = 0; k < height*W; k++) begin
      if ($isunknown(data[k])) $fatal(1, "FAIL: %s is short", name);
      expected[v][k] = data[k];
    end
  endtask

  task automatic load_rows(string name, output logic [3:0] rows [480]);
    int fd;
    fd = $fopen({dir, "/", name}, "r");
    if (fd == 0) $fatal(1, "FAIL: cannot open %s/%s", dir, name);
    $fclose(fd);
    for (int k = 0; k < 480; k++) rows[k] = 'x;
    $readmemh({dir, "/", name}, rows, 0, height - 1);
    for (int k = 0; k < height; k++)
      if ($isunknown(rows[k])) $fatal(1, "FAIL: %s is short", name);
  endtask

  // UNITS
  logic                  raw_we [3];
  logic [ROW_BITS-1:0]   raw_row [3];
  logic [COL_BITS-1:0]   raw_col [3];
  logic [7:0]            raw_pixel [3];
  logic                  row_start;
  logic [ROW_BITS:0]     row_index;
  logic                  row_usable [3];
  logic [REACH_BITS-1:0] reach_a [3], reach_b [3];
  logic                  pix_valid [3];
  logic [COL_BITS-1:0]   pix_x [3];
  logic [ROW_BITS:0]     pix_row [3];
  rect_pixel_t           pix [3];
  logic                  reach_error [3];

  for (genvar v = 0; v < 3; v++) begin : g_view
    logic [9*32-1:0] cal_m;
    for (genvar i = 0; i < 9; i++) assign cal_m[32*i +: 32] = m_reg[v][i];

    rectifier dut (
      .clk          (clk),
      .rst          (rst),
      .raw_we       (raw_we[v]),
      .raw_row      (raw_row[v]),
      .raw_col      (raw_col[v]),
      .raw_pixel    (raw_pixel[v]),
      .cal_m        (cal_m),
      .cal_k1       (lens_reg[v][0][17:0]),
      .cal_k2       (lens_reg[v][1][17:0]),
      .cal_k3       (lens_reg[v][2][17:0]),
      .cal_t1       (lens_reg[v][3][17:0]),
      .cal_t2       (lens_reg[v][4][17:0]),
      .cal_fx       (lens_reg[v][5][15:0]),
      .cal_fy       (lens_reg[v][6][15:0]),
      .cal_cx       (lens_reg[v][7][13:0]),
      .cal_cy       (lens_reg[v][8][13:0]),
      .frame_height (ROW_BITS'(height)),
      .row_start    (row_start),
      .row_index    (row_index),
      .row_usable   (row_usable[v]),
      .reach_a      (reach_a[v]),
      .reach_b      (reach_b[v]),
      .pix_valid    (pix_valid[v]),
      .pix_x        (pix_x[v]),
      .pix_row      (pix_row[v]),
      .pix          (pix[v]),
      .reach_error  (reach_error[v])
    );
  end

  // RAW WRITER
  // Each view writes its frame in raster order. Rows are written ahead of the
  // row schedule, never more than KEEP_ROWS rows past the oldest row in use.
  int written [3];            // pixels written so far
  int need_rows [3];          // rows that must be complete before the next row start
  int oldest_row [3];         // oldest raw row the running slot may read
  int write_gap [3];          // clocks between writes when not behind

  for (genvar v = 0; v < 3; v++) begin : g_writer
    int wait_clocks;
    initial begin
      raw_we[v] = 1'b0;
      wait_clocks = 0;
      @(negedge rst);
      forever begin
        @(negedge clk);
        raw_we[v] = 1'b0;
        if (written[v] < height * W && written[v] / W <= oldest_row[v] + KEEP_ROWS - 1) begin
          if (written[v] < need_rows[v] * W || wait_clocks >= write_gap[v]) begin
            raw_we[v]    = 1'b1;
            raw_row[v]   = ROW_BITS'(written[v] / W);
            raw_col[v]   = COL_BITS'(written[v] % W);
            raw_pixel[v] = raw_image[v][written[v]];
            written[v]   = written[v] + 1;
            wait_clocks  = 0;
          end else
            wait_clocks++;
        end
      end
    end
  end

  // CHECKER
  int errors = 0, checked = 0, error_rows = 0, first_delay = 0, last_delay = 0;
  int slot_clock, seen [3], last_clock [3];
  logic [3:0] reach_seen;
  longint cycle = 0;

  always @(posedge clk) cycle <= cycle + 1;

  for (genvar v = 0; v < 3; v++) begin : g_check
    always @(posedge clk) begin
      if (!rst && reach_error[v] && !pix_valid[v]) begin
        $display("ERROR view %0d: reach_error without a pixel at cycle %0d", v, cycle);
        errors++;
      end
      if (!rst && pix_valid[v]) begin
        automatic int row = int'(pix_row[v]);
        automatic int x = seen[v];
        automatic logic [8:0] want;
        automatic logic [8:0] got = {pix[v].valid, pix[v].value};
        if (x == 0) first_delay = int'(cycle) - slot_clock;
        if (x == W - 1) last_delay = int'(cycle) - slot_clock;
        if (x == 0 && cycle - slot_clock > FIRST_MAX) begin
          $display("ERROR view %0d row %0d: first pixel %0d clocks after row start", v, row, cycle - slot_clock);
          errors++;
        end
        if (x > 0 && cycle - last_clock[v] != PIXEL_CLOCKS) begin
          $display("ERROR view %0d row %0d x %0d: pixel %0d clocks after the previous one", v, row, x, cycle - last_clock[v]);
          errors++;
        end
        if (cycle - slot_clock > ROW_MAX) begin
          $display("ERROR view %0d row %0d x %0d: pixel later than %0d clocks", v, row, x, ROW_MAX);
          errors++;
        end
        if (int'(pix_x[v]) != x || row != int'(row_index)) begin
          $display("ERROR view %0d: pixel (%0d, %0d) where (%0d, %0d) was due", v, pix_x[v], row, x, row_index);
          errors++;
        end
        want = row < height ? expected[v][row*W + x] : 9'h000;
        if (got !== want) begin
          if (errors < 40)
            $display("ERROR view %0d row %0d x %0d: got valid %0d value %0d, model valid %0d value %0d",
                     v, row, x, got[8], got[7:0], want[8], want[7:0]);
          errors++;
        end
        if (reach_error[v]) reach_seen[v] = 1'b1;
        checked++;
        seen[v]++;
        last_clock[v] = int'(cycle);
      end
    end
  end

  // ROW SCHEDULE
  initial begin
    int slots, table_row, reach_last;
    if (!$value$plusargs("vectors=%s", dir)) $fatal(1, "FAIL: no +vectors=DIR");
    load_registers();
    for (int v = 0; v < 3; v++) begin
      load_hex8($sformatf("raw%0d.hex", v), v);
      load_hex9($sformatf("rect%0d.hex", v), v);
    end
    load_rows("rect_rows.hex", rect_rows);
    load_rows("reach_error.hex", reach_rows);

    for (int v = 0; v < 3; v++) begin
      written[v] = 0;
      need_rows[v] = 0;
      oldest_row[v] = 0;
      write_gap[v] = 2 + v;
    end
    row_start = 1'b0;
    row_index = '0;
    repeat (4) @(posedge clk);
    rst = 1'b0;

    slots = height + 4;
    for (int s = 0; s < slots; s++) begin
      table_row = s < 480 ? s : 479;
      for (int v = 0; v < 3; v++) begin
        reach_last = s + int'(reach_b_table[v][table_row]) + 2;
        need_rows[v] = reach_last < height ? reach_last : height;
        oldest_row[v] = s - int'(reach_a_table[v][table_row]);
      end
      // wait until the rows of this slot are in, plus the write pipeline
      for (int v = 0; v < 3; v++)
        while (written[v] < need_rows[v] * W) @(posedge clk);
      repeat (8) @(posedge clk);

      @(negedge clk);
      row_start = 1'b1;
      row_index = (ROW_BITS + 1)'(s);
      for (int v = 0; v < 3; v++) begin
        row_usable[v] = s < height ? rect_rows[s][v] : 1'b0;
        reach_a[v] = reach_a_table[v][table_row];
        reach_b[v] = reach_b_table[v][table_row];
        seen[v] = 0;
      end
      reach_seen = '0;
      @(posedge clk);
      slot_clock = int'(cycle);
      @(negedge clk);
      row_start = 1'b0;
      repeat (SLOT - 2) @(posedge clk);

      for (int v = 0; v < 3; v++) begin
        if (seen[v] != W) begin
          $display("ERROR view %0d row %0d: %0d pixels", v, s, seen[v]);
          errors++;
        end
        if (s < height && reach_seen[v] !== reach_rows[s][v]) begin
          $display("ERROR view %0d row %0d: reach error %0d, model %0d", v, s, reach_seen[v], reach_rows[s][v]);
          errors++;
        end
        if (s < height && reach_rows[s][v]) error_rows++;
      end
    end

    $display("rectifier: %0d rows, %0d pixels checked, %0d rows with reach errors, %0d mismatches",
             slots, checked, error_rows, errors);
    $display("rectifier: pixel 0 at clock %0d and pixel %0d at clock %0d after the row start",
             first_delay, W - 1, last_delay);
    if (errors != 0 || checked != 3 * W * slots) begin
      $display("0 passed, 1 failed: %s", dir);
      $fatal(1, "FAIL");
    end
    $display("1 passed, 0 failed: %s", dir);
    $finish;
  end

endmodule
