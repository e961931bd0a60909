// Sequencer and three captures against three drifting sensor models.
`timescale 1ps/1ps
module tb_sequencer;
  import alphard_pkg::*;

  localparam int STROBE_LATENCY = 1;                 // slot strobes leave through a register

  localparam int  HEIGHT        = 16;
  localparam int  LINE_PERIOD   = 2381;
  localparam int  ROW0_DELAY    = 12000;
  localparam int  FRAME_PERIOD  = 84000;
  localparam int  TRIGGER_WIDTH = 75;
  localparam int  SLOT_CLOCKS   = 2160;
  localparam int  FRAMES        = 15;
  localparam int  REARM_FRAME   = 8;               // trigger disabled for 300 clocks during depth rows
  localparam int  REARM_AT      = 40000;
  localparam int  SCENARIO_WORDS = 16;
  localparam int  EXPECT_WORDS  = 3 + 2 * HEIGHT;
  // On time, row 0 completes about half a line after its nominal instant.
  localparam int  TRIGGER_DELAY = int'((ROW0_DELAY + LINE_PERIOD / 2 - 20) * 25.2 / 75.0) - 16 - 640 - 3;

  string dir;

  // CLOCK AND RESET
  logic clk = 1'b0;
  logic rst = 1'b1;
  logic [NUM_VIEWS-1:0] sensor_arst = '1;

  always #6667 clk = ~clk;

  // STIMULUS TABLES
  logic [31:0]           scenario [FRAMES * SCENARIO_WORDS];
  logic [31:0]           expect_words [FRAMES * EXPECT_WORDS];
  logic [11:0]           reach_table [NUM_VIEWS * 512];
  logic [7:0]            raw_image [NUM_VIEWS][HEIGHT * 640];

  // SENSORS
  int         start_offset [NUM_VIEWS];
  int         drop_row     [NUM_VIEWS];
  int         torn_row     [NUM_VIEWS];
  bit         never_start  [NUM_VIEWS];
  logic       trigger;
  logic [NUM_VIEWS-1:0]       pclk, model_fv, model_lv, pin_fv, pin_lv;
  logic [NUM_VIEWS-1:0][9:0]  model_data, pin_data;

  sensor_model #(.HEX_FILE("raw0.hex"), .PPM(0.0),   .DRIFT_PPM(20.0), .TRIGGER_DELAY(TRIGGER_DELAY), .SEED(1))
    sensor_ref (.trigger(trigger), .frame_height(HEIGHT), .start_offset(start_offset[0]), .drop_row(drop_row[0]),
                .torn_row(torn_row[0]), .never_start(never_start[0]),
                .pclk(pclk[0]), .data(model_data[0]), .fv(model_fv[0]), .lv(model_lv[0]));
  sensor_model #(.HEX_FILE("raw1.hex"), .PPM(80.0),  .DRIFT_PPM(30.0), .TRIGGER_DELAY(TRIGGER_DELAY), .SEED(2))
    sensor_narrow (.trigger(trigger), .frame_height(HEIGHT), .start_offset(start_offset[1]), .drop_row(drop_row[1]),
                   .torn_row(torn_row[1]), .never_start(never_start[1]),
                   .pclk(pclk[1]), .data(model_data[1]), .fv(model_fv[1]), .lv(model_lv[1]));
  sensor_model #(.HEX_FILE("raw2.hex"), .PPM(-60.0), .DRIFT_PPM(30.0), .TRIGGER_DELAY(TRIGGER_DELAY), .SEED(3))
    sensor_wide (.trigger(trigger), .frame_height(HEIGHT), .start_offset(start_offset[2]), .drop_row(drop_row[2]),
                 .torn_row(torn_row[2]), .never_start(never_start[2]),
                 .pclk(pclk[2]), .data(model_data[2]), .fv(model_fv[2]), .lv(model_lv[2]));

  // input registers of the I/O cells
  for (genvar v = 0; v < NUM_VIEWS; v++) begin : g_pins
    always_ff @(posedge pclk[v]) begin
      pin_data[v] <= model_data[v];
      pin_fv[v]   <= model_fv[v];
      pin_lv[v]   <= model_lv[v];
    end
  end

  // DESIGN
  logic                                   copy_request, reach_busy, trigger_enable;
  logic [ROW_BITS-1:0]                    reach_addr;
  logic [NUM_VIEWS-1:0][2*REACH_BITS-1:0] reach_data;
  logic                                   frame_start;
  logic [31:0]                            frame_number, frame_clocks;
  logic signed [ROW_BITS+1:0]             nominal_row;
  logic [NUM_VIEWS-1:0]                   row_complete, geometry_error, pclk_lost, frame_begin;
  logic [NUM_VIEWS-1:0][ROW_BITS-1:0]     completed_row;
  logic [NUM_VIEWS-1:0]                   accept_first_row, accept_rows;
  logic [NUM_VIEWS-1:0][1:0]              view_state;
  logic [NUM_VIEWS-1:0][ROW_BITS:0]       usable_rows;
  logic [NUM_VIEWS-1:0]                   view_lost;
  logic                                   schedule_error;
  logic                                   row_start, depth_start;
  logic [ROW_BITS:0]                      row_index;
  logic [NUM_VIEWS-1:0]                   row_usable;
  logic [NUM_VIEWS-1:0][REACH_BITS-1:0]   reach_a, reach_b;
  logic [ROW_BITS-1:0]                    depth_row;
  logic                                   ref_usable, narrow_usable, wide_usable;
  logic [NUM_VIEWS-1:0]                   raw_we;
  logic [NUM_VIEWS-1:0][ROW_BITS-1:0]     raw_row;
  logic [NUM_VIEWS-1:0][COL_BITS-1:0]     raw_col;
  logic [NUM_VIEWS-1:0][7:0]              raw_pixel;

  sequencer #(.SLOT_CLOCKS(SLOT_CLOCKS)) dut (
    .clk, .rst,
    .trigger_enable, .frame_period(FRAME_PERIOD), .line_period(16'(LINE_PERIOD)), .row0_delay(ROW0_DELAY),
    .trigger_width(TRIGGER_WIDTH), .frame_height(ROW_BITS'(HEIGHT)),
    .copy_request, .reach_busy, .reach_addr, .reach_data,
    .trigger, .frame_start, .frame_number, .frame_clocks, .nominal_row,
    .row_complete, .completed_row, .geometry_error, .pclk_lost, .accept_first_row, .accept_rows,
    .view_state, .usable_rows, .view_lost, .schedule_error,
    .row_start, .row_index, .row_usable, .reach_a, .reach_b,
    .depth_start, .depth_row, .ref_usable, .narrow_usable, .wide_usable);

  for (genvar v = 0; v < NUM_VIEWS; v++) begin : g_capture
    sensor_capture capture (
      .pclk(pclk[v]), .sensor_arst(sensor_arst[v]), .sensor_data(pin_data[v]), .sensor_fv(pin_fv[v]),
      .sensor_lv(pin_lv[v]),
      .clk, .rst, .frame_height(ROW_BITS'(HEIGHT)),
      .accept_first_row(accept_first_row[v]), .accept_rows(accept_rows[v]),
      .raw_we(raw_we[v]), .raw_row(raw_row[v]), .raw_col(raw_col[v]), .raw_pixel(raw_pixel[v]),
      .row_complete(row_complete[v]), .completed_row(completed_row[v]), .frame_begin(frame_begin[v]),
      .geometry_error(geometry_error[v]), .pclk_lost(pclk_lost[v]));
  end

  // REACH TABLE AND COPY TIMING
  int busy_left;

  always_ff @(posedge clk) begin
    for (int v = 0; v < NUM_VIEWS; v++) reach_data[v] <= reach_table[v * 512 + int'(reach_addr)];
    if (rst)               busy_left <= 480;
    else if (copy_request) busy_left <= 481;
    else if (busy_left > 0) busy_left <= busy_left - 1;
  end

  assign reach_busy = busy_left > 0;

  // REFERENCE TIMING
  int errors = 0;
  int frame = -1;
  int t;
  int slot_expected;
  int slot_due;
  int last_start;
  int start_count;
  int trigger_high;

  task automatic fail(string what);
    errors++;
    if (errors <= 20) $display("FAIL frame %0d t %0d: %s", frame, t, what);
  endtask

  function automatic int floor_div(int a, int b);
    return (a >= 0) ? a / b : -((-a + b - 1) / b);
  endfunction

  function automatic int nominal(int clock);
    int n;
    n = floor_div(clock - ROW0_DELAY, LINE_PERIOD) + 1;
    return n < -8 ? -8 : n;
  endfunction

  function automatic int delay_of(int s);
    int deepest = 0;
    for (int v = 0; v < NUM_VIEWS; v++)
      if (int'(reach_table[v * 512 + s][5:0]) > deepest) deepest = int'(reach_table[v * 512 + s][5:0]);
    return deepest + 5;
  endfunction

  // first clock of slot s by the schedule rule
  function automatic int slot_time(int s, int previous);
    int target, start;
    if (s >= HEIGHT) return previous + SLOT_CLOCKS;
    target = s + delay_of(s);
    start  = ROW0_DELAY + (target - 1) * LINE_PERIOD;
    if (start < 0) start = 0;
    if (s > 0 && start < previous + SLOT_CLOCKS) start = previous + SLOT_CLOCKS;
    return start;
  endfunction

  function automatic int expect_word(int f, int i);
    return int'(expect_words[f * EXPECT_WORDS + i]);
  endfunction

  function automatic bit checked(int f);
    return f >= 0 && f < FRAMES && scenario[f * SCENARIO_WORDS + 13] != 0;
  endfunction

  // RAW WRITES
  int row_writes [NUM_VIEWS][HEIGHT];

  always @(posedge clk) begin
    for (int v = 0; v < NUM_VIEWS; v++)
      if (!rst && raw_we[v]) begin
        if (int'(raw_row[v]) >= HEIGHT || int'(raw_col[v]) >= 640) fail($sformatf("view %0d write outside the frame", v));
        else begin
          row_writes[v][raw_row[v]]++;
          if (raw_pixel[v] != raw_image[v][int'(raw_row[v]) * 640 + int'(raw_col[v])])
            fail($sformatf("view %0d pixel (%0d, %0d) wrong", v, raw_row[v], raw_col[v]));
        end
      end
  end

  task automatic check_frame_end();
    int usable;
    $display("frame %0d: usable rows %0d %0d %0d, states %0d %0d %0d, %0d slots", frame,
             usable_rows[0], usable_rows[1], usable_rows[2], view_state[0], view_state[1], view_state[2],
             start_count);
    if (!checked(frame)) return;
    for (int v = 0; v < NUM_VIEWS; v++) begin
      usable = expect_word(frame, v);
      if (int'(usable_rows[v]) != usable)
        fail($sformatf("view %0d usable rows %0d, expected %0d", v, usable_rows[v], usable));
      // a view that sent one line too many keeps every row but ends lost
      if (view_state[v] != ((usable == HEIGHT && torn_row[v] != HEIGHT) ? 2'd1 : 2'd2))
        fail($sformatf("view %0d ends in state %0d", v, view_state[v]));
      for (int r = 0; r < HEIGHT; r++) begin
        if (r < usable && row_writes[v][r] != 640)
          fail($sformatf("view %0d row %0d has %0d writes", v, r, row_writes[v][r]));
        if (r > usable && r > 0 && row_writes[v][r] != 0)
          fail($sformatf("view %0d row %0d written after the loss", v, r));
      end
    end
    if (start_count != HEIGHT + 4) fail($sformatf("%0d slots in the frame", start_count));
  endtask

  // PER-CLOCK CHECKS
  always @(posedge clk) begin
    if (rst) begin
      t = -1;
    end else begin
      if (frame_start) begin
        if (frame >= 0 && t >= 0 && t + 1 != FRAME_PERIOD && checked(frame))
          fail($sformatf("frame period %0d", t + 1));
        frame++;
        t = 0;
        slot_expected = 0;
        last_start = 0;
        slot_due = slot_time(0, 0);
        start_count = 0;
        trigger_high = 0;
        for (int v = 0; v < NUM_VIEWS; v++)
          for (int r = 0; r < HEIGHT; r++) row_writes[v][r] = 0;
        if (frame < FRAMES) begin
          for (int v = 0; v < NUM_VIEWS; v++) begin
            start_offset[v] = int'(scenario[frame * SCENARIO_WORDS + v]);
            drop_row[v]     = int'(scenario[frame * SCENARIO_WORDS + 3 + v]);
            torn_row[v]     = int'(scenario[frame * SCENARIO_WORDS + 6 + v]);
            never_start[v]  = scenario[frame * SCENARIO_WORDS + 9 + v] != 0;
          end
        end
      end else if (t >= 0) begin
        t++;
      end

      if (t >= 0) begin
        if (int'(nominal_row) != nominal(t)) fail($sformatf("nominal row %0d, expected %0d", nominal_row, nominal(t)));
        if (trigger) trigger_high++;
        if (t == TRIGGER_WIDTH + 2 && trigger_high != TRIGGER_WIDTH) fail($sformatf("trigger high %0d clocks", trigger_high));
        if (t == 100 && frame_clocks != 32'(t)) fail("frame clock count");

        if (row_start) begin
          start_count++;
          if (int'(row_index) != slot_expected) fail($sformatf("slot %0d started, expected %0d", row_index, slot_expected));
          else if (t != slot_due + STROBE_LATENCY)
            fail($sformatf("slot %0d at %0d, rule gives %0d", slot_expected, t, slot_due + STROBE_LATENCY));
          if (slot_expected < HEIGHT) begin
            for (int v = 0; v < NUM_VIEWS; v++) begin
              if (reach_b[v] != reach_table[v * 512 + slot_expected][5:0] || reach_a[v] != reach_table[v * 512 + slot_expected][11:6])
                fail($sformatf("slot %0d view %0d reach", slot_expected, v));
            end
            if (checked(frame) && 32'(row_usable) != 32'(expect_word(frame, 3 + slot_expected)))
              fail($sformatf("slot %0d row usable %b, expected %0h", slot_expected, row_usable, expect_word(frame, 3 + slot_expected)));
          end else if (row_usable != 0) fail("virtual row usable");
          if (depth_start != (slot_expected >= 4)) fail("depth start");
          if (depth_start) begin
            if (int'(depth_row) != slot_expected - 4) fail("depth row");
            if (checked(frame) && {29'd0, wide_usable, narrow_usable, ref_usable} != 32'(expect_word(frame, 3 + HEIGHT + slot_expected - 4)))
              fail($sformatf("depth row %0d usable %b%b%b", slot_expected - 4, wide_usable, narrow_usable, ref_usable));
          end
          last_start = t - STROBE_LATENCY;
          slot_expected++;
          slot_due = slot_time(slot_expected, last_start);
        end else if (depth_start) fail("depth start without row start");

        if (schedule_error) fail("schedule error");
        if (t == FRAME_PERIOD - 1) check_frame_end();
      end
    end
  end

  // SEQUENCE
  initial begin
    if (!$value$plusargs("dir=%s", dir)) dir = ".";
    $readmemh({dir, "/scenario.hex"}, scenario);
    $readmemh({dir, "/expect.hex"}, expect_words);
    $readmemh({dir, "/reach.hex"}, reach_table);
    for (int v = 0; v < NUM_VIEWS; v++) begin
      logic [7:0] image [HEIGHT * 640];
      $readmemh($sformatf("%s/raw%0d.hex", dir, v), image);
      for (int i = 0; i < HEIGHT * 640; i++) raw_image[v][i] = image[i];
    end
    if ($isunknown(scenario[FRAMES * SCENARIO_WORDS - 1]) || $isunknown(expect_words[FRAMES * EXPECT_WORDS - 1]))
      $fatal(1, "FAIL: stimulus files missing in %s", dir);

    for (int v = 0; v < NUM_VIEWS; v++) begin
      start_offset[v] = 0;
      drop_row[v]     = -1;
      torn_row[v]     = -1;
      never_start[v]  = 1'b0;
    end
    trigger_enable = 1'b0;
    repeat (20) @(posedge clk);
    @(negedge clk);
    sensor_arst = '0;
    rst = 1'b0;
    repeat (600) @(posedge clk);
    @(negedge clk);
    trigger_enable = 1'b1;

    // core reset alone in the middle of a frame, trigger in the first clock after it
    for (int f = 0; f < FRAMES; f++) begin
      wait (frame == f);
      if (f == REARM_FRAME) begin
        wait (t == REARM_AT);
        @(negedge clk);
        trigger_enable = 1'b0;
        repeat (300) @(negedge clk);
        trigger_enable = 1'b1;
      end
      if (int'(scenario[f * SCENARIO_WORDS + 14]) >= 0) begin
        // sensor-side reset of one view for about 16 PCLKs inside a row
        wait (t == int'(scenario[f * SCENARIO_WORDS + 15]));
        @(negedge clk);
        sensor_arst[scenario[f * SCENARIO_WORDS + 14]] = 1'b1;
        repeat (50) @(negedge clk);
        sensor_arst = '0;
      end
      if (scenario[f * SCENARIO_WORDS + 12] != 0) begin
        wait (t == int'(scenario[f * SCENARIO_WORDS + 12]));
        @(negedge clk);
        rst = 1'b1;
        repeat (20) @(negedge clk);
        rst = 1'b0;
        @(posedge clk);
        if (!copy_request) fail("no trigger in the first clock after the reset");
      end
    end
    wait (frame == FRAMES);
    @(posedge clk);

    $display("sequencer: %0d frames, %0d errors", FRAMES, errors);
    if (errors != 0) begin
      $display("0 passed, 1 failed");
      $fatal(1, "sequencer bench failed");
    end
    $display("1 passed, 0 failed");
    $finish;
  end

  initial begin
    #(64'd1_300_000_000 * 64'(FRAMES + 2) / 64'd1000 * 64'd1000);
    $display("0 passed, 1 failed");
    $fatal(1, "FAIL: timeout");
  end

endmodule
