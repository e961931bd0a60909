// Register file bench: map, access types, staging and commit, counters, I2C and core reset.
`timescale 1ps/1ps
module tb_regfile;
  import alphard_pkg::*;

  localparam int MAX_LATENCY = 600;

  logic sticky_error;
  logic clk = 1'b0;
  logic rst = 1'b1;
  logic rst_system;
  assign rst_system = rst;

  always #6667 clk = ~clk;

  // DESIGN
  logic        bus_req = 1'b0, bus_write = 1'b0, bus_ack;
  logic [15:0] bus_addr = '0;
  logic [31:0] bus_wdata = '0, bus_rdata;
  logic [1:0]  bus_status;

  logic                                   copy_request = 1'b0, reach_busy;
  logic [ROW_BITS-1:0]                    reach_addr = '0;
  logic [NUM_VIEWS-1:0][2*REACH_BITS-1:0] reach_data;
  logic [15:0]                            active_sequence;
  logic                                   trigger_enable, depth_enable;
  logic [NUM_VIEWS-1:0]                   sensor_release;
  logic [31:0]                            frame_period, line_period, row0_delay, trigger_width, frame_height;
  logic [8:0]                             p1, p2, step_narrow, step_wide;
  logic [2:0]                             cost_shift;
  logic [7:0]                             uniq_ratio, inj_tol, excl_narrow, excl_wide, narrow_bias;
  logic [15:0]                            offset_narrow, offset_wide;
  logic [NUM_VIEWS-1:0][8:0][31:0]        rect_m;
  logic [NUM_VIEWS-1:0][2:0][17:0]        rect_k;
  logic [NUM_VIEWS-1:0][1:0][17:0]        rect_p;
  logic [NUM_VIEWS-1:0][15:0]             rect_fx, rect_fy;
  logic [NUM_VIEWS-1:0][13:0]             rect_cx, rect_cy;

  logic [NUM_VIEWS-1:0][1:0] view_state = '0;
  logic                      pll_locked = 1'b1, sdram_ready = 1'b0;
  logic [NUM_VIEWS-1:0]      reach_error = '0, view_lost = '0;
  logic                      row_dropped = 1'b0, schedule_error = 1'b0;
  logic                      frame_done = 1'b0, done_torn = 1'b0;
  logic [31:0]               done_frame_number = '0, done_invalid = '0, done_degraded = '0;
  logic [15:0]               done_dropped = '0, dropped_frames = '0;

  logic [NUM_VIEWS-1:0]      i2c_start, i2c_busy, i2c_nack, scl_oe, sda_oe;
  logic                      i2c_read;
  logic [6:0]                i2c_device;
  logic [7:0]                i2c_register, i2c_data;
  logic [NUM_VIEWS-1:0][7:0] i2c_read_data;

  regfile dut (.*);

  // SENSOR I2C
  logic [NUM_VIEWS-1:0] scl, sda, device_pull;

  for (genvar v = 0; v < NUM_VIEWS; v++) begin : g_i2c
    i2c_master #(.CLOCK_HZ(75_000_000), .BUS_HZ(400_000)) master (
      .clk, .rst, .start(i2c_start[v]), .read(i2c_read), .device(i2c_device), .register_address(i2c_register),
      .data(i2c_data), .busy(i2c_busy[v]), .nack(i2c_nack[v]), .read_data(i2c_read_data[v]),
      .scl_oe(scl_oe[v]), .sda_oe(sda_oe[v]), .scl_in(scl[v]), .sda_in(sda[v]));
    assign scl[v] = !scl_oe[v];
    assign sda[v] = !(sda_oe[v] | device_pull[v]);
  end

  // a device on the reference bus only
  i2c_device_model #(.ADDRESS(7'h36)) device (.scl(scl[0]), .sda(sda[0]), .pull(device_pull[0]));
  assign device_pull[2:1] = '0;

  // CHECK TASKS
  int errors = 0;
  int checks = 0;

  task automatic fail(string what);
    errors++;
    if (errors <= 30) $display("FAIL %0t: %s", $time, what);
  endtask

  task automatic expect_equal(string what, logic [31:0] got, logic [31:0] want);
    checks++;
    if (got !== want) fail($sformatf("%s = %08h, expected %08h", what, got, want));
  endtask

  int last_latency;

  task automatic access(input bit write, input logic [15:0] addr, input logic [31:0] wdata,
                        output logic [31:0] rdata, output logic [1:0] status);
    int clocks;
    @(negedge clk);
    bus_req   = 1'b1;
    bus_write = write;
    bus_addr  = addr;
    bus_wdata = wdata;
    @(negedge clk);
    bus_req   = 1'b0;
    clocks    = 1;
    while (!bus_ack) begin
      @(negedge clk);
      clocks++;
      if (clocks > MAX_LATENCY) begin
        fail($sformatf("no acknowledge for %04h", addr));
        break;
      end
    end
    rdata        = bus_rdata;
    status       = bus_status;
    last_latency = clocks;
  endtask

  task automatic write_reg(input logic [15:0] addr, input logic [31:0] value);
    logic [31:0] rdata;
    logic [1:0]  status;
    access(1'b1, addr, value, rdata, status);
    expect_equal($sformatf("write status %04h", addr), 32'(status), 32'd0);
  endtask

  task automatic read_reg(input logic [15:0] addr, output logic [31:0] value);
    logic [1:0] status;
    access(1'b0, addr, '0, value, status);
    expect_equal($sformatf("read status %04h", addr), 32'(status), 32'd0);
  endtask

  task automatic expect_reg(input logic [15:0] addr, input logic [31:0] want);
    logic [31:0] value;
    read_reg(addr, value);
    expect_equal($sformatf("register %04h", addr), value, want);
  endtask

  task automatic pulse_copy();
    @(negedge clk);
    copy_request = 1'b1;
    @(negedge clk);
    copy_request = 1'b0;
  endtask

  task automatic wait_i2c(int v);
    repeat (4) @(negedge clk);
    while (i2c_busy[v]) @(negedge clk);
  endtask

  task automatic wait_idle();
    while (reach_busy) @(negedge clk);
    @(negedge clk);
  endtask

  // REGISTER TABLE
  typedef struct {
    logic [15:0] addr;
    logic [31:0] reset;
    logic [31:0] mask;      // writable bits, 0 for read-only
    bit          write_only;
  } entry_t;

  entry_t table_rows[$];
  logic [31:0] version_value = {16'd0, 8'd1, 8'(NUM_HYPOTHESES)};

  function automatic logic [31:0] view_mask(int offset);
    if (offset <= 8'h20) return 32'hFFFF_FFFF;
    if (offset <= 8'h34) return 32'h0003_FFFF;
    if (offset <= 8'h3C) return 32'h0000_FFFF;
    return 32'h0000_3FFF;
  endfunction

  task automatic build_table();
    table_rows.push_back('{16'h0000, 32'h414C_5048, 32'h0, 0});
    table_rows.push_back('{16'h0004, version_value, 32'h0, 0});
    table_rows.push_back('{16'h0008, 32'h0, 32'h3, 0});
    table_rows.push_back('{16'h000C, 32'h0, 32'h0, 1});
    table_rows.push_back('{16'h001C, 32'h0, 32'h0, 0});
    table_rows.push_back('{16'h0020, 32'h0, 32'h0, 0});
    table_rows.push_back('{16'h0024, 32'h0, 32'h0, 0});
    table_rows.push_back('{16'h0028, 32'h0, 32'h0, 0});
    table_rows.push_back('{16'h002C, 32'h0, 32'h0, 0});
    table_rows.push_back('{16'h0030, 32'h0, 32'h0, 0});
    table_rows.push_back('{16'h0038, 32'h0, 32'h7, 0});
    for (int v = 0; v < 3; v++) begin
      table_rows.push_back('{16'(16'h0040 + 8 * v), 32'h0, 32'h0, 1});
      table_rows.push_back('{16'(16'h0044 + 8 * v), 32'h0, 32'h0, 0});
    end
    table_rows.push_back('{16'h0100, 32'd1_250_000, 32'hFFFF_FFFF, 0});
    table_rows.push_back('{16'h0104, 32'd2_381, 32'hFFFF_FFFF, 0});
    table_rows.push_back('{16'h0108, 32'd4_500, 32'hFFFF_FFFF, 0});
    table_rows.push_back('{16'h010C, 32'd75, 32'hFFFF_FFFF, 0});
    table_rows.push_back('{16'h0110, 32'd480, 32'hFFFF_FFFF, 0});
    table_rows.push_back('{16'h0200, 32'd0, 32'h1FF, 0});
    table_rows.push_back('{16'h0204, 32'd0, 32'h1FF, 0});
    table_rows.push_back('{16'h0208, 32'd0, 32'h7, 0});
    table_rows.push_back('{16'h020C, 32'd0, 32'hFF, 0});
    table_rows.push_back('{16'h0210, 32'd24, 32'hFF, 0});
    table_rows.push_back('{16'h0214, 32'd0, 32'hFF, 0});
    table_rows.push_back('{16'h0218, 32'd0, 32'hFF, 0});
    table_rows.push_back('{16'h021C, 32'd0, 32'hFF, 0});
    table_rows.push_back('{16'h0220, 32'd0, 32'hFFFF, 0});
    table_rows.push_back('{16'h0224, 32'd0, 32'h1FF, 0});
    table_rows.push_back('{16'h0228, 32'd0, 32'hFFFF, 0});
    table_rows.push_back('{16'h022C, 32'd0, 32'h1FF, 0});
    for (int v = 0; v < 3; v++)
      for (int offset = 0; offset <= 8'h44; offset += 4)
        table_rows.push_back('{16'(16'h0400 + 16'h80 * v + offset), 32'd0, view_mask(offset), 0});
  endtask

  logic [15:0] unmapped [] = '{16'h0034, 16'h003C, 16'h0058, 16'h005C, 16'h0060, 16'h00FC, 16'h0114,
                               16'h01FC, 16'h0230, 16'h0234, 16'h0300, 16'h03FC, 16'h0448, 16'h047C,
                               16'h04C8, 16'h0548, 16'h0580, 16'h0FFC, 16'h1780, 16'h17FC, 16'h1F80,
                               16'h2780, 16'h2800, 16'hFFFC, 16'h0102, 16'h1001};

  // ACTIVE OUTPUT OF ONE STAGED ADDRESS
  function automatic logic [31:0] active_value(logic [15:0] addr);
    int v, offset;
    case (addr)
      16'h0100: return frame_period;
      16'h0104: return line_period;
      16'h0108: return row0_delay;
      16'h010C: return trigger_width;
      16'h0110: return frame_height;
      16'h0200: return 32'(p1);
      16'h0204: return 32'(p2);
      16'h0208: return 32'(cost_shift);
      16'h020C: return 32'(uniq_ratio);
      16'h0210: return 32'(inj_tol);
      16'h0214: return 32'(excl_narrow);
      16'h0218: return 32'(excl_wide);
      16'h021C: return 32'(narrow_bias);
      16'h0220: return 32'(offset_narrow);
      16'h0224: return 32'(step_narrow);
      16'h0228: return 32'(offset_wide);
      16'h022C: return 32'(step_wide);
      default: begin
        v      = (int'(addr) - 16'h0400) / 16'h80;
        offset = (int'(addr) - 16'h0400) % 16'h80;
        if (offset <= 8'h20) return rect_m[v][offset / 4];
        if (offset <= 8'h2C) return 32'(rect_k[v][(offset - 8'h24) / 4]);
        if (offset <= 8'h34) return 32'(rect_p[v][(offset - 8'h30) / 4]);
        if (offset == 8'h38) return 32'(rect_fx[v]);
        if (offset == 8'h3C) return 32'(rect_fy[v]);
        if (offset == 8'h40) return 32'(rect_cx[v]);
        return 32'(rect_cy[v]);
      end
    endcase
  endfunction

  function automatic logic [11:0] reach_entry(int seed, int v, int j);
    logic [31:0] h = 32'(seed * 7919 + v * 104729 + j * 31337);
    h = h ^ (h >> 7) ^ (h << 3);
    return h[11:0];
  endfunction

  function automatic logic [15:0] reach_address(int v, int j);
    return 16'(16'h1000 + 16'h800 * v + 4 * j);
  endfunction

  task automatic check_active_reach(int seed, string what);
    int bad = 0;
    for (int j = 0; j < IMAGE_HEIGHT; j++) begin
      @(negedge clk);
      reach_addr = 9'(j);
      @(negedge clk);
      @(negedge clk);
      for (int v = 0; v < NUM_VIEWS; v++)
        if (reach_data[v] !== reach_entry(seed, v, j)) bad++;
    end
    checks++;
    if (bad != 0) fail($sformatf("%s: %0d active reach entries differ", what, bad));
  endtask

  task automatic write_staged_set(int seed, ref logic [31:0] expected [logic [15:0]]);
    logic [31:0] value;
    foreach (table_rows[i]) begin
      if (table_rows[i].addr < 16'h0100) continue;
      value = 32'(seed * 1000003 + i * 7777777) ^ 32'h5A5A_1234;
      write_reg(table_rows[i].addr, value);
      expected[table_rows[i].addr] = value & table_rows[i].mask;
    end
    for (int v = 0; v < NUM_VIEWS; v++)
      for (int j = 0; j < IMAGE_HEIGHT; j++) begin
        logic [11:0] e;
        e = reach_entry(seed, v, j);
        write_reg(reach_address(v, j), {18'h3FFFF, e[11:6], 2'b11, e[5:0]});
      end
  endtask

  // SEQUENCE
  logic [31:0] value, height_before;
  logic [1:0]  status;
  logic [31:0] staged_a [logic [15:0]];
  logic [31:0] staged_b [logic [15:0]];
  logic [31:0] reset_active [logic [15:0]];

  initial begin
    build_table();
    repeat (5) @(negedge clk);
    rst = 1'b0;

    // RESET VALUES
    wait_idle();
    foreach (table_rows[i]) expect_reg(table_rows[i].addr, table_rows[i].reset);
    expect_reg(16'h0010, 32'h0);
    expect_reg(16'h0014, 32'h0000_0100);
    expect_reg(16'h0018, 32'h0);
    for (int v = 0; v < NUM_VIEWS; v++) begin
      expect_reg(reach_address(v, 0), 32'h0);
      expect_reg(reach_address(v, 479), 32'h0);
    end
    foreach (table_rows[i])
      if (table_rows[i].addr >= 16'h0100) begin
        reset_active[table_rows[i].addr] = active_value(table_rows[i].addr);
        expect_equal($sformatf("active reset %04h", table_rows[i].addr), active_value(table_rows[i].addr), table_rows[i].reset);
      end
    expect_equal("sequence after reset", 32'(active_sequence), 0);

    // ACCESS TYPES
    foreach (table_rows[i]) begin
      if (table_rows[i].addr >= 16'h0040 && table_rows[i].addr < 16'h0058 && table_rows[i].write_only) continue;
      write_reg(table_rows[i].addr, 32'hFFFF_FFFF);
      expect_reg(table_rows[i].addr, table_rows[i].write_only ? 32'h0 : (table_rows[i].mask == 0 ? table_rows[i].reset : table_rows[i].mask));
      write_reg(table_rows[i].addr, 32'h0);
    end
    for (int i = 0; i < 64; i++) begin
      int pick = $urandom_range(table_rows.size() - 1);
      logic [31:0] pattern = $urandom;
      if (table_rows[pick].mask == 0) continue;
      write_reg(table_rows[pick].addr, pattern);
      expect_reg(table_rows[pick].addr, pattern & table_rows[pick].mask);
    end
    write_reg(16'h0008, 32'h3);
    expect_equal("control outputs", {30'd0, depth_enable, trigger_enable}, 32'h3);
    write_reg(16'h0038, 32'h5);
    expect_equal("sensor release", 32'(sensor_release), 32'h5);

    // STATUS AND STICKY
    view_state  = {2'd2, 2'd0, 2'd1};
    sdram_ready = 1'b1;
    expect_reg(16'h0014, 32'h0000_0321);
    @(negedge clk); reach_error = 3'b010; view_lost = 3'b100; @(negedge clk); reach_error = '0; view_lost = '0;
    @(negedge clk); row_dropped = 1'b1; schedule_error = 1'b1; @(negedge clk); row_dropped = 1'b0; schedule_error = 1'b0;
    @(negedge clk); dropped_frames = 16'd3;
    expect_reg(16'h0018, 32'h0000_01E2);
    expect_reg(16'h002C, 32'h0000_0003);
    write_reg(16'h0018, 32'h0000_0102);
    expect_reg(16'h0018, 32'h0000_00E0);
    fork
      write_reg(16'h0018, 32'h0000_00E0);
      begin
        // a set in the clearing clock wins
        repeat (3) @(negedge clk);
        view_lost = 3'b100;
        @(negedge clk);
        view_lost = '0;
      end
    join
    expect_reg(16'h0018, 32'h0000_0020);
    write_reg(16'h0018, 32'hFFFF_FFFF);
    expect_reg(16'h0018, 32'h0);

    // UNMAPPED ADDRESSES
    read_reg(16'h0110, height_before);
    foreach (unmapped[i]) begin
      access(1'b1, unmapped[i], 32'hFFFF_FFFF, value, status);
      expect_equal($sformatf("write status %04h", unmapped[i]), 32'(status), 32'd2);
      access(1'b0, unmapped[i], 32'h0, value, status);
      expect_equal($sformatf("read status %04h", unmapped[i]), 32'(status), 32'd2);
      expect_equal($sformatf("read data %04h", unmapped[i]), value, 32'h0);
    end
    expect_reg(16'h0110, height_before);
    expect_reg(16'h0000, 32'h414C_5048);

    // ACKNOWLEDGE TIMES (control unit note, register file table)
    read_reg(16'h0000, value);
    expect_equal("clocks to acknowledge a read below 0x0100", 32'(last_latency), 5);
    read_reg(16'h0110, value);
    expect_equal("clocks to acknowledge a staged read", 32'(last_latency), 5);
    write_reg(16'h0018, 32'h0);
    expect_equal("clocks to acknowledge a write below 0x0100", 32'(last_latency), 3);

    // STAGING AND COMMIT
    write_staged_set(1, staged_a);
    foreach (staged_a[a]) expect_reg(a, staged_a[a]);
    for (int v = 0; v < NUM_VIEWS; v++) begin
      logic [11:0] e;
      e = reach_entry(1, v, 77);
      expect_reg(reach_address(v, 77), {18'd0, e[11:6], 2'd0, e[5:0]});
    end
    foreach (staged_a[a]) expect_equal($sformatf("active height_before commit %04h", a), active_value(a), reset_active[a]);
    pulse_copy();
    wait_idle();
    expect_equal("no copy without commit", 32'(active_sequence), 0);
    foreach (staged_a[a]) expect_equal($sformatf("active without commit %04h", a), active_value(a), reset_active[a]);
    write_reg(16'h0010, 32'h1);
    write_reg(16'h0010, 32'h1);
    expect_reg(16'h0010, 32'h0000_0001);
    pulse_copy();
    wait_idle();
    expect_reg(16'h0010, 32'h0001_0000);
    foreach (staged_a[a]) expect_equal($sformatf("active after commit %04h", a), active_value(a), staged_a[a]);
    check_active_reach(1, "first commit");
    pulse_copy();
    wait_idle();
    expect_equal("one copy per commit", 32'(active_sequence), 1);

    // WRITE AND COMMIT DURING THE COPY
    write_staged_set(2, staged_b);
    write_reg(16'h0010, 32'h1);
    pulse_copy();
    repeat (3) @(negedge clk);
    write_reg(16'h0010, 32'h1);
    if (last_latency > 4) fail($sformatf("commit took %0d clocks during the copy", last_latency));
    write_reg(16'h0200, 32'h0000_0123);
    expect_equal("staged write waited for the copy", 32'(reach_busy), 0);
    if (last_latency < 400) fail($sformatf("staged write took only %0d clocks during the copy", last_latency));
    wait_idle();
    expect_equal("sequence after second copy", 32'(active_sequence), 2);
    foreach (staged_b[a]) expect_equal($sformatf("active after second commit %04h", a), active_value(a), staged_b[a]);
    check_active_reach(2, "second commit");
    expect_reg(16'h0200, 32'h0000_0123);
    expect_reg(16'h0010, 32'h0002_0001);

    // a reach write in the copy waits too, so the copy keeps the old entry
    pulse_copy();
    repeat (2) @(negedge clk);
    write_reg(reach_address(2, 479), 32'h0000_3F3F);
    wait_idle();
    expect_equal("copy of a commit made during the copy", 32'(active_sequence), 3);
    expect_equal("P1 after third copy", 32'(p1), 32'h123);
    check_active_reach(2, "reach write during the copy");
    expect_reg(reach_address(2, 479), 32'h0000_3F3F);

    // FRAME COUNTERS
    @(negedge clk);
    done_frame_number = 32'd41; done_invalid = 32'd1000; done_degraded = 32'd200; done_dropped = 16'd2; done_torn = 1'b1;
    frame_done = 1'b1;
    @(negedge clk);
    frame_done = 1'b0;
    expect_reg(16'h001C, 32'd41);
    expect_reg(16'h0020, 32'd1000);
    expect_reg(16'h0024, 32'd200);
    expect_reg(16'h0028, 32'd2);
    expect_reg(16'h0030, 32'd1);
    // a read meeting the update returns the old or the new count
    for (int offset = 0; offset < 4; offset++) begin
      fork
        begin
          read_reg(16'h0020, value);
          checks++;
          if (value != 32'd1000 + 32'(offset) && value != 32'd1001 + 32'(offset))
            fail($sformatf("counter read %0d during its update", value));
        end
        begin
          repeat (offset + 1) @(negedge clk);
          done_frame_number = 32'd42 + 32'(offset); done_invalid = 32'd1001 + 32'(offset); done_torn = 1'b0;
          frame_done = 1'b1;
          @(negedge clk);
          frame_done = 1'b0;
        end
      join
    end
    expect_reg(16'h001C, 32'd45);
    expect_reg(16'h0020, 32'd1004);
    expect_reg(16'h0030, 32'd1);

    // SENSOR I2C
    write_reg(16'h0040, {1'b1, 1'b0, 7'h36, 7'd0, 8'h12, 8'hA5});
    expect_reg(16'h0044, 32'h8000_0000);
    wait_i2c(0);
    expect_reg(16'h0044, 32'h0000_0000);
    expect_equal("device register written", 32'(device.registers[8'h12]), 32'hA5);
    device.registers[8'h34] = 8'h5C;
    write_reg(16'h0040, {1'b1, 1'b1, 7'h36, 7'd0, 8'h34, 8'h00});
    wait_i2c(0);
    expect_reg(16'h0044, 32'h0000_005C);
    write_reg(16'h0048, {1'b1, 1'b0, 7'h36, 7'd0, 8'h12, 8'h00});
    wait_i2c(1);
    expect_reg(16'h004C, 32'h4000_0000);
    write_reg(16'h0040, {1'b1, 1'b1, 7'h37, 7'd0, 8'h34, 8'h00});
    wait_i2c(0);
    expect_reg(16'h0044, 32'h4000_0000 | 32'(i2c_read_data[0]));

    // CORE RESET IN MID-TRAFFIC
    write_reg(16'h0010, 32'h1);
    pulse_copy();
    fork
      access(1'b1, 16'h0204, 32'h0000_0077, value, status);
      begin
        repeat (100) @(negedge clk);
        rst = 1'b1;
        repeat (4) @(negedge clk);
        rst = 1'b0;
        // access in the first clock after the reset
        bus_req   = 1'b1;
        bus_write = 1'b0;
        bus_addr  = 16'h0000;
        @(negedge clk);
        bus_req = 1'b0;
      end
    join
    expect_equal("first access after the reset", value, 32'h414C_5048);
    expect_equal("first access status", 32'(status), 32'd0);
    expect_reg(16'h0204, 32'h0);
    expect_reg(16'h0100, 32'd1_250_000);
    if (last_latency > MAX_LATENCY) fail("staged read after the reset too slow");
    expect_reg(16'h0010, 32'h0);
    expect_reg(16'h0008, 32'h0);
    for (int v = 0; v < NUM_VIEWS; v++) expect_reg(reach_address(v, 300), 32'h0);
    foreach (reset_active[a]) expect_equal($sformatf("active after reset %04h", a), active_value(a), reset_active[a]);
    @(negedge clk);
    reach_addr = 9'd479;
    repeat (2) @(negedge clk);
    expect_equal("active reach after reset", 32'(reach_data), 32'h0);

    $display("regfile: %0d checks, %0d errors", checks, errors);
    if (errors != 0) begin
      $display("0 passed, 1 failed");
      $fatal(1, "regfile bench failed");
    end
    $display("1 passed, 0 failed");
    $finish;
  end

  initial begin
    #(64'd400_000_000_000);
    $display("0 passed, 1 failed");
    $fatal(1, "FAIL: timeout");
  end

endmodule

// Byte-register I2C device that answers one address.
module i2c_device_model #(
  parameter logic [6:0] ADDRESS = 7'h36
) (
  input  logic scl,
  input  logic sda,
  output logic pull
);

  typedef enum {IDLE, ADDR, REG, WDATA, RDATA} state_t;

  logic [7:0] registers [256];
  state_t     state = IDLE;
  int         count = 0;
  bit         ack_phase = 0;
  logic [7:0] shift = '0, pointer = '0, out = '0;

  initial begin
    pull = 1'b0;
    foreach (registers[i]) registers[i] = 8'(i);
  end

  always @(negedge sda) if (scl === 1'b1) begin
    state = ADDR; count = 0; ack_phase = 0; pull = 1'b0;
  end

  always @(posedge sda) if (scl === 1'b1) begin
    state = IDLE; pull = 1'b0;
  end

  always @(posedge scl) begin
    if (!ack_phase && (state == ADDR || state == REG || state == WDATA)) begin
      shift = {shift[6:0], sda};
      count++;
    end else if (!ack_phase && state == RDATA) begin
      count++;
    end
  end

  always @(negedge scl) begin
    if (ack_phase) begin
      ack_phase = 0;
      pull = 1'b0;
      if (state == RDATA) begin
        pull = !out[7];
        out = out << 1;
        count = 0;
      end
    end else if (count == 8) begin
      count = 0;
      case (state)
        ADDR:
          if (shift[7:1] == ADDRESS) begin
            ack_phase = 1; pull = 1'b1;
            if (shift[0]) begin state = RDATA; out = registers[pointer]; end
            else state = REG;
          end else state = IDLE;
        REG:   begin pointer = shift; ack_phase = 1; pull = 1'b1; state = WDATA; end
        WDATA: begin registers[pointer] = shift; ack_phase = 1; pull = 1'b1; end
        RDATA: begin pull = 1'b0; state = IDLE; end
        default: ;
      endcase
    end else if (state == RDATA && count > 0) begin
      pull = !out[7];
      out = out << 1;
    end
  end

endmodule
