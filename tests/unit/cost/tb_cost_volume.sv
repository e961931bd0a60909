// Self-checking testbench of the cost volume against model vectors.
`timescale 1ns/1ps
module tb_cost_volume;
  import alphard_pkg::*;

  localparam int MAX_ROWS    = 64;
  localparam int MAX_PIXELS  = MAX_ROWS * IMAGE_WIDTH;
  localparam int SLOT_CLOCKS = 2160;

  // DUT
  logic clk = 1'b0, rst = 1'b1;
  logic rect_valid = 1'b0;
  logic [COL_BITS-1:0] rect_x = '0;
  logic [ROW_BITS:0] rect_row = '0;
  rect_pixel_t rect_pix [NUM_VIEWS];
  logic depth_start = 1'b0;
  logic [ROW_BITS-1:0] depth_row = '0;
  logic ref_usable = 1'b0, narrow_usable = 1'b0, wide_usable = 1'b0;
  logic [15:0] offset_narrow, offset_wide;
  logic [8:0]  step_narrow, step_wide;
  logic [2:0]  cost_shift;
  logic [7:0]  narrow_bias;
  logic [ROW_BITS-1:0] frame_height;

  logic cost_valid;
  logic [COL_BITS-1:0] cost_x;
  logic [ROW_BITS-1:0] cost_y;
  logic [NUM_HYPOTHESES*COST_BITS-1:0] cost;
  logic [NUM_HYPOTHESES-1:0] cost_pair, cost_avail;
  logic full_range;
  logic [7:0] ref_pixel;
  logic refwin_ok;
  logic [2:0] row_flags;

  cost_volume dut (.*);

  always #5 clk = ~clk;

  // VECTORS
  logic [8:0] rect [NUM_VIEWS][MAX_PIXELS];
  logic [2:0] depth_rows [MAX_ROWS];
  logic [NUM_HYPOTHESES*COST_BITS-1:0] expected_cost [MAX_PIXELS];
  logic [NUM_HYPOTHESES-1:0] expected_pair [MAX_PIXELS];
  logic [NUM_HYPOTHESES-1:0] expected_avail [MAX_PIXELS];
  logic [8:0] expected_refwin [MAX_PIXELS];

  string directory;
  int    height;

  function automatic void need(string name);
    int fd;
    fd = $fopen({directory, "/", name}, "r");
    if (fd == 0) $fatal(1, "FAIL missing vector file %s/%s", directory, name);
    $fclose(fd);
  endfunction

  function automatic void count_lines(string name, int lines);
    int fd, n;
    string line;
    fd = $fopen({directory, "/", name}, "r");
    n = 0;
    while ($fgets(line, fd)) n++;
    $fclose(fd);
    if (n != lines) $fatal(1, "FAIL %s has %0d lines, expected %0d", name, n, lines);
  endfunction

  task automatic read_registers();
    int fd, address, value;
    height = -1;
    need("regs.hex");
    fd = $fopen({directory, "/regs.hex"}, "r");
    while ($fscanf(fd, "%h %h", address, value) == 2) begin
      unique case (address)
        'h0110: height        = value;
        'h0208: cost_shift    = 3'(value);
        'h021C: narrow_bias   = 8'(value);
        'h0220: offset_narrow = 16'(value);
        'h0224: step_narrow   = 9'(value);
        'h0228: offset_wide   = 16'(value);
        'h022C: step_wide     = 9'(value);
        default: ;
      endcase
    end
    $fclose(fd);
    if (height < 8 || height > MAX_ROWS) $fatal(1, "FAIL frame height %0d outside 8 .. %0d", height, MAX_ROWS);
    frame_height = ROW_BITS'(height);
  endtask

  // ROW WRITE HOLDS
  // A partner row write that arrives while an earlier one waits would be lost.
  int holds [2] = '{0, 0};

  always @(posedge clk) begin
    if (dut.u_narrow.u_rows.deferred) holds[0]++;
    if (dut.u_wide.u_rows.deferred)   holds[1]++;
    if (dut.u_narrow.u_rows.deferred && dut.u_narrow.u_rows.write_enable
        || dut.u_wide.u_rows.deferred && dut.u_wide.u_rows.write_enable)
      $fatal(1, "FAIL a row write met a held write and was lost");
  end

  // MONITOR
  int errors = 0, checked = 0, short_range = 0;
  int row_costs [MAX_ROWS];
  int last_valid = -10;
  int start_clock = 0, clock_count = 0;
  int first_latency = 0, last_latency = 0;
  logic [COL_BITS-1:0] expected_x = '0;

  always @(posedge clk) clock_count <= clock_count + 1;

  task automatic report(string what, int y, int x);
    errors++;
    if (errors <= 20) $display("MISMATCH %s at y=%0d x=%0d", what, y, x);
  endtask

  always @(posedge clk) begin
    if (!rst && cost_valid) begin
      int index;
      index = int'(cost_y) * IMAGE_WIDTH + int'(cost_x);
      if (cost_x != 0 && clock_count - last_valid != 3) report("cadence", int'(cost_y), int'(cost_x));
      if (cost_x == 0 && clock_count - start_clock > 120) report("late start", int'(cost_y), 0);
      if (cost_x == 0) first_latency = clock_count - start_clock;
      if (cost_x == COL_BITS'(IMAGE_WIDTH - 1)) last_latency = clock_count - start_clock;
      if (clock_count - start_clock > SLOT_CLOCKS) report("late end", int'(cost_y), int'(cost_x));
      if (cost_x != expected_x) report("order", int'(cost_y), int'(cost_x));
      expected_x <= cost_x == COL_BITS'(IMAGE_WIDTH - 1) ? '0 : cost_x + 1'b1;
      last_valid <= clock_count;
      if (int'(cost_y) < height) begin
        row_costs[cost_y]++;
        checked++;
        if (cost !== expected_cost[index]) begin
          report("cost", int'(cost_y), int'(cost_x));
          if (errors <= 4)
            for (int h = 0; h < NUM_HYPOTHESES; h++)
              if (cost[h*8 +: 8] !== expected_cost[index][h*8 +: 8])
                $display("  h=%0d got %0d expected %0d", h, cost[h*8 +: 8], expected_cost[index][h*8 +: 8]);
        end
        if (cost_pair !== expected_pair[index])   report("pair", int'(cost_y), int'(cost_x));
        if (cost_avail !== expected_avail[index]) report("avail", int'(cost_y), int'(cost_x));
        if (full_range !== &expected_avail[index]) report("full range", int'(cost_y), int'(cost_x));
        if (!full_range) short_range++;
        if ({refwin_ok, ref_pixel} !== expected_refwin[index]) report("refwin", int'(cost_y), int'(cost_x));
        if (row_flags !== depth_rows[cost_y]) report("row flags", int'(cost_y), int'(cost_x));
      end else begin
        report("row number", int'(cost_y), int'(cost_x));
      end
    end
  end

  // REFERENCE ROW WRITES
  // The reference rows hold no write, so a write must never meet a read of
  // its column. The lead is counted from the write of a column to its read.
  int rect_delay = 45;                     // rectifier output after the slot start, as in the top level
  int written_at [IMAGE_WIDTH];
  int lead_min = SLOT_CLOCKS, lead_max = 0;

  initial foreach (written_at[x]) written_at[x] = -SLOT_CLOCKS;

  always @(posedge clk) begin
    if (!rst) begin
      int column, lead;
      column = int'($signed(dut.u_reference_rows.read_x_next));
      if (dut.u_reference_rows.write_enable && dut.u_reference_rows.read_enable_next
          && int'(dut.u_reference_rows.write_x) == column)
        $fatal(1, "FAIL a reference row write meets a read of column %0d", column);
      if (dut.u_reference_rows.write_enable) written_at[dut.u_reference_rows.write_x] = clock_count;
      if (dut.u_reference_rows.read_enable_next && column >= 0 && column < IMAGE_WIDTH
          && written_at[column] >= 0) begin
        lead = clock_count - written_at[column];
        if (lead < lead_min) lead_min = lead;
        if (lead > lead_max) lead_max = lead;
      end
    end
  end

  // STIMULUS
  initial begin
    int ready_wait;
    if (!$value$plusargs("vectors=%s", directory)) $fatal(1, "FAIL no +vectors=DIR");
    void'($value$plusargs("rect_delay=%d", rect_delay));
    read_registers();
    foreach (rect_pix[v]) rect_pix[v] = '0;
    for (int v = 0; v < NUM_VIEWS; v++) begin
      need($sformatf("rect%0d.hex", v));
      count_lines($sformatf("rect%0d.hex", v), height * IMAGE_WIDTH);
    end
    foreach (rect[v]) $readmemh($sformatf("%s/rect%0d.hex", directory, v), rect[v], 0, height * IMAGE_WIDTH - 1);
    need("depth_rows.hex");
    count_lines("depth_rows.hex", height);
    $readmemh({directory, "/depth_rows.hex"}, depth_rows, 0, height - 1);
    need("cost.hex");   count_lines("cost.hex", height * IMAGE_WIDTH);
    need("pair.hex");   count_lines("pair.hex", height * IMAGE_WIDTH);
    need("avail.hex");  count_lines("avail.hex", height * IMAGE_WIDTH);
    need("refwin.hex"); count_lines("refwin.hex", height * IMAGE_WIDTH);
    $readmemh({directory, "/cost.hex"}, expected_cost, 0, height * IMAGE_WIDTH - 1);
    $readmemh({directory, "/pair.hex"}, expected_pair, 0, height * IMAGE_WIDTH - 1);
    $readmemh({directory, "/avail.hex"}, expected_avail, 0, height * IMAGE_WIDTH - 1);
    $readmemh({directory, "/refwin.hex"}, expected_refwin, 0, height * IMAGE_WIDTH - 1);
    foreach (row_costs[y]) row_costs[y] = 0;

    repeat (4) @(posedge clk);
    rst <= 1'b0;

    // the per-frame plan must finish long before the first depth row
    ready_wait = 0;
    while (!dut.ready) begin
      @(posedge clk);
      ready_wait++;
      if (ready_wait > 2000) $fatal(1, "FAIL plan not ready after 2000 clocks");
    end
    $display("plan ready after %0d clocks", ready_wait);
    repeat (20) @(posedge clk);

    for (int slot = 0; slot < height + 4; slot++) begin
      fork
        begin
          if (slot >= 4) begin
            depth_start   <= 1'b1;
            depth_row     <= ROW_BITS'(slot - 4);
            {wide_usable, narrow_usable, ref_usable} <= depth_rows[slot - 4];
            start_clock   <= clock_count + 1;
            @(posedge clk);
            depth_start   <= 1'b0;
          end
        end
        begin
          repeat (rect_delay) @(posedge clk);
          for (int x = 0; x < IMAGE_WIDTH; x++) begin
            rect_valid <= 1'b1;
            rect_x     <= COL_BITS'(x);
            rect_row   <= (ROW_BITS+1)'(slot);
            for (int v = 0; v < NUM_VIEWS; v++)
              rect_pix[v] <= slot < height ? rect[v][slot * IMAGE_WIDTH + x] : 9'd0;
            @(posedge clk);
            rect_valid <= 1'b0;
            repeat (2) @(posedge clk);
          end
        end
      join
      repeat (SLOT_CLOCKS - rect_delay - 3 * IMAGE_WIDTH) @(posedge clk);
    end
    repeat (SLOT_CLOCKS) @(posedge clk);

    for (int y = 0; y < height; y++)
      if (row_costs[y] != IMAGE_WIDTH) report($sformatf("row count %0d", row_costs[y]), y, 0);

    if (errors != 0) $fatal(1, "FAIL %s: %0d mismatches in %0d pixels", directory, errors, checked);
    $display("row write holds: narrow %0d, wide %0d", holds[0], holds[1]);
    $display("reference writes lead the read of their column by %0d to %0d clocks", lead_min, lead_max);
    $display("PASS %s: %0d pixels, %0d rows, %0d without the full range, costs %0d to %0d clocks after depth_start",
             directory, checked, height, short_range, first_latency, last_latency);
    $finish;
  end

endmodule
