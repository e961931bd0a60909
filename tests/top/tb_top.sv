// Top-level testbench: the whole engine with three sensors, the SDRAM and the USB host.
`timescale 1ps/1ps

module tb_top;

  localparam real CORE_PS    = 1.0e6 / 75.0;
  localparam int  VIEWS      = 3;
  localparam int  MAX_FRAMES = 16;

  // PLAN CODES
  localparam int PLAN_HEIGHT   = 1;
  localparam int PLAN_FRAMES   = 3;
  localparam int PLAN_VIEW     = 4;
  localparam int PLAN_WRITE    = 5;
  localparam int PLAN_ACTION   = 6;
  localparam int PLAN_TRAILERS = 7;
  localparam int PLAN_DEADLINE = 8;
  localparam int PLAN_WIDTH    = 9;
  localparam int PLAN_FAULT    = 10;
  localparam int PLAN_I2C      = 11;
  localparam int PLAN_HYPOTHESES = 12;
  localparam int PLAN_HOST     = 13;
  localparam int PLAN_POWERUP_RESET = 14;

  localparam int RESET_CORE   = 1;
  localparam int RESET_SDRAM  = 2;
  localparam int RESET_USB    = 3;
  localparam int RESET_SENSOR = 4;
  localparam int RESET_MASK   = 5;
  localparam int HOST_STALL   = 6;
  localparam int REARM        = 7;
  localparam int CONTROL_WRITE = 8;
  localparam int BOARD_RESET  = 9;

  // SENSOR FAULT CODES
  localparam int FAULT_LINE_LENGTH = 1;
  localparam int FAULT_LONG_ROW    = 2;
  localparam int FAULT_LAST_LINE   = 3;
  localparam int FAULT_STRAY_LV    = 4;
  localparam int FAULT_PAUSE       = 5;
  localparam int FAULT_DROP_GAP    = 6;

  // REGISTER ADDRESSES
  localparam logic [15:0] ID             = 16'h0000;
  localparam logic [15:0] VERSION        = 16'h0004;
  localparam logic [15:0] CONTROL        = 16'h0008;
  localparam logic [15:0] SOFT_RESET     = 16'h000C;
  localparam logic [15:0] COMMIT         = 16'h0010;
  localparam logic [15:0] STATUS         = 16'h0014;
  localparam logic [15:0] STICKY         = 16'h0018;
  localparam logic [15:0] FRAME_NUMBER   = 16'h001C;
  localparam logic [15:0] INVALID_PIXELS = 16'h0020;
  localparam logic [15:0] DEGRADED       = 16'h0024;
  localparam logic [15:0] DROPPED_ROWS   = 16'h0028;
  localparam logic [15:0] DROPPED_FRAMES = 16'h002C;
  localparam logic [15:0] TORN_FRAMES    = 16'h0030;
  localparam logic [15:0] FRAME_PERIOD   = 16'h0100;

  // OSCILLATOR AND BOARD RESET
  logic clk_osc = 1'b0;
  logic reset_n = 1'b0;

  always #20000 clk_osc = !clk_osc;

  // SENSORS
  logic [VIEWS-1:0]      pclk, fv, lv;
  logic [VIEWS-1:0][9:0] pixel_data;
  wire                   trigger0, trigger1, trigger2;
  wire                   sensor0_reset_n, sensor1_reset_n, sensor2_reset_n;
  wire                   scl0, scl1, scl2, sda0, sda1, sda2;
  logic [VIEWS-1:0]      sensor_trigger = '0;     // trigger as each sensor sees it
  int                    height = 16;
  int                    drop_row   [VIEWS] = '{-1, -1, -1};
  int                    torn_row   [VIEWS] = '{-1, -1, -1};
  bit                    never_start[VIEWS] = '{0, 0, 0};

  pullup (scl0); pullup (scl1); pullup (scl2);
  pullup (sda0); pullup (sda1); pullup (sda2);

  // The narrow sensor's bus has a device; the other two buses have none.
`ifndef NETLIST
  i2c_device_model #(.ADDRESS(7'h10)) narrow_control (.scl(scl1), .sda(sda1));
`endif

  // The trigger delay of each sensor is set per frame, so row 0 completes at
  // the case's start offset plus a fixed 300-clock margin past the nominal row
  // boundary. The margin keeps every sensor event off the boundaries on which
  // the model and the RTL could order events differently.
  sensor_model #(.HEX_FILE("raw0.hex"), .PPM(35.0), .DRIFT_PPM(20.0), .TRIGGER_DELAY(0), .SEED(11))
    sensor_reference (.trigger(sensor_trigger[0]), .frame_height(height), .start_offset(0),
                      .drop_row(drop_row[0]), .torn_row(torn_row[0]), .never_start(never_start[0]),
                      .pclk(pclk[0]), .data(pixel_data[0]), .fv(fv[0]), .lv(lv[0]));
  sensor_model #(.HEX_FILE("raw1.hex"), .PPM(-70.0), .DRIFT_PPM(30.0), .TRIGGER_DELAY(0), .SEED(12))
    sensor_narrow (.trigger(sensor_trigger[1]), .frame_height(height), .start_offset(0),
                   .drop_row(drop_row[1]), .torn_row(torn_row[1]), .never_start(never_start[1]),
                   .pclk(pclk[1]), .data(pixel_data[1]), .fv(fv[1]), .lv(lv[1]));
  sensor_model #(.HEX_FILE("raw2.hex"), .PPM(90.0), .DRIFT_PPM(25.0), .TRIGGER_DELAY(0), .SEED(13))
    sensor_wide (.trigger(sensor_trigger[2]), .frame_height(height), .start_offset(0),
                 .drop_row(drop_row[2]), .torn_row(torn_row[2]), .never_start(never_start[2]),
                 .pclk(pclk[2]), .data(pixel_data[2]), .fv(fv[2]), .lv(lv[2]));

  // SDRAM
  // The board traces of the SDRAM timing budget: 4.5 ns from the I/O
  // registers to the memory, 1.5 ns for read data on the way back.
  wire         sdram_clk, sdram_cke, sdram_cs_n, sdram_ras_n, sdram_cas_n, sdram_we_n;
  wire  [1:0]  sdram_ba;
  wire  [12:0] sdram_a;
  wire  [3:0]  sdram_dqm;
  wire  [31:0] sdram_dq;
  logic        memory_clk, memory_cke, memory_cs_n, memory_ras_n, memory_cas_n, memory_we_n;
  logic [1:0]  memory_ba;
  logic [12:0] memory_a;
  logic [3:0]  memory_dqm;
  logic [31:0] memory_dq_in, memory_dq_out, board_dq;
  logic        memory_drive, board_drive;

  board_trace #(.DELAY_PS(4500), .WIDTH(1)) clock_trace (.a(sdram_clk), .y(memory_clk));
  board_trace #(.DELAY_PS(4500), .WIDTH(24)) command_trace (
    .a({sdram_cke, sdram_cs_n, sdram_ras_n, sdram_cas_n, sdram_we_n, sdram_ba, sdram_a, sdram_dqm}),
    .y({memory_cke, memory_cs_n, memory_ras_n, memory_cas_n, memory_we_n, memory_ba, memory_a, memory_dqm}));
  board_trace #(.DELAY_PS(4500), .WIDTH(32)) write_trace (.a(sdram_dq), .y(memory_dq_in));
  board_trace #(.DELAY_PS(1500), .WIDTH(33)) read_trace (.a({memory_drive, memory_dq_out}), .y({board_drive, board_dq}));

  assign sdram_dq = board_drive ? board_dq : 'z;

  sdram_model memory (
    .clk(memory_clk), .cke(memory_cke), .cs_n(memory_cs_n), .ras_n(memory_ras_n), .cas_n(memory_cas_n),
    .we_n(memory_we_n), .ba(memory_ba), .a(memory_a), .dqm(memory_dqm),
    .dq_in(memory_dq_in), .dq_out(memory_dq_out), .dq_oe(memory_drive)
  );

  // SDRAM POWER-UP
  // Only NOP or INHIBIT may reach the SDRAM until its clock has run for the
  // power-up wait since the last release of the board reset. A gap of more
  // than 100 ns between clock edges counts as a stopped clock.
  localparam realtime POWERUP_PS = 200.0e6;

  realtime board_released = 0.0, memory_clock_since = 0.0, memory_clock_last = -1.0e9;
  bit      awaiting_first_command = 1'b0;

  always @(posedge reset_n) begin
    board_released         = $realtime;
    awaiting_first_command = 1'b1;
  end

  always @(posedge memory_clk) begin
    if ($realtime - memory_clock_last > 100000.0) memory_clock_since = $realtime;
    memory_clock_last = $realtime;
    if (awaiting_first_command && memory_cke === 1'b1 && memory_cs_n === 1'b0
        && {memory_ras_n, memory_cas_n, memory_we_n} !== 3'b111) begin
      awaiting_first_command = 1'b0;
      $fwrite(out, "P %0d sdram_first_command %0d %0d\n", $time / 1000, longint'($realtime - board_released),
              longint'($realtime - memory_clock_since));
      if ($realtime - board_released < POWERUP_PS || $realtime - memory_clock_since < POWERUP_PS)
        fail($sformatf("SDRAM command %b %0.0f ns after the board reset and %0.0f ns after its clock started",
                       {memory_cs_n, memory_ras_n, memory_cas_n, memory_we_n}, ($realtime - board_released) / 1000.0,
                       ($realtime - memory_clock_since) / 1000.0));
    end
  end

  // USB HOST
  wire        usb_clk;
  wire [31:0] usb_data;
  wire [3:0]  usb_be;
  wire        usb_txe_n, usb_rxf_n, usb_wr_n, usb_rd_n, usb_oe_n, usb_reset_n;

  usb_host_model #(.SEED(5)) host (
    .usb_clk, .usb_data, .usb_be, .usb_txe_n, .usb_rxf_n, .usb_wr_n, .usb_rd_n, .usb_oe_n
  );

  // DESIGN
  wire [3:0] led;

  alphard_top dut (
    .clk_osc, .reset_n, .led,
    .sensor0_pclk(pclk[0]), .sensor1_pclk(pclk[1]), .sensor2_pclk(pclk[2]),
    .sensor0_data(pixel_data[0]), .sensor1_data(pixel_data[1]), .sensor2_data(pixel_data[2]),
    .sensor0_fv(fv[0]), .sensor1_fv(fv[1]), .sensor2_fv(fv[2]),
    .sensor0_lv(lv[0]), .sensor1_lv(lv[1]), .sensor2_lv(lv[2]),
    .sensor0_trigger(trigger0), .sensor1_trigger(trigger1), .sensor2_trigger(trigger2),
    .sensor0_reset_n, .sensor1_reset_n, .sensor2_reset_n,
    .sensor0_scl(scl0), .sensor1_scl(scl1), .sensor2_scl(scl2),
    .sensor0_sda(sda0), .sensor1_sda(sda1), .sensor2_sda(sda2),
    .sdram_clk, .sdram_cke, .sdram_cs_n, .sdram_ras_n, .sdram_cas_n, .sdram_we_n,
    .sdram_ba, .sdram_a, .sdram_dqm, .sdram_dq,
    .usb_clk, .usb_data, .usb_be, .usb_txe_n, .usb_rxf_n, .usb_wr_n, .usb_rd_n, .usb_oe_n, .usb_reset_n
  );

  // INTERNAL PROBES
  // The netlist run has none of these names. It supports only cases without
  // resets, where frame numbers follow the triggers.
`ifdef NETLIST
  logic        core_in_reset = 1'b0, sdram_in_reset = 1'b0, usb_in_reset = 1'b0, probe_clock = 1'b0;
  logic [2:0]  row_complete = '0;
  logic [2:0][8:0] completed_row = '0;
  logic [31:0] frame_clocks = '0;
`else
  wire         core_in_reset = dut.rst_core, sdram_in_reset = dut.rst_sdram, usb_in_reset = dut.rst_usb;
  wire         probe_clock = dut.clk_core;
  wire  [2:0]  row_complete = dut.row_complete;
  wire  [2:0][8:0] completed_row = dut.completed_row;
  wire  [31:0] frame_clocks = dut.frame_clocks;
`endif

  // PLAN
  typedef struct {
    int          frame;
    logic [15:0] address;
    logic [31:0] value;
  } write_t;

  typedef struct {
    int      frame;
    int      kind;
    int      argument;
    longint  at_ps;
    int      align;        // 1 + view whose next LV fall starts the wait, 0 for none
    longint  extra_ps;     // wait after that LV fall, or the length of a stall
  } action_t;

  typedef struct {
    int  line_length;
    int  long_row;
    int  long_length;
    int  last_line;
    bit  stray_lv;
    int  pause_row;
    real pause_ps;
    real drop_gap_ps;
  } fault_t;

  int       frames = 1;
  int       trigger_width = 75;
  int       expect_trailers = 1;
  longint   deadline_ps = 0;
  longint   delay_ps   [MAX_FRAMES][VIEWS];
  int       plan_drop  [MAX_FRAMES][VIEWS];
  int       plan_torn  [MAX_FRAMES][VIEWS];
  bit       plan_never [MAX_FRAMES][VIEWS];
  fault_t   plan_fault [MAX_FRAMES][VIEWS];
  int       i2c_level = 0;
  int       plan_hypotheses = 0;
  bit       host_ready = 1'b0;       // TXE_N low throughout
  longint   powerup_reset_after_ps = 0;     // reset_n pulled low again this long after its first release
  longint   powerup_reset_low_ps = 0;
  write_t   writes[$];
  action_t  actions[$];

  task automatic set_fault(int frame, int view, int kind, longint value, longint extra);
    case (kind)
      FAULT_LINE_LENGTH: plan_fault[frame][view].line_length = int'(value);
      FAULT_LONG_ROW: begin
        plan_fault[frame][view].long_row = int'(value);
        if (extra != 0) plan_fault[frame][view].long_length = int'(extra);
      end
      FAULT_LAST_LINE:   plan_fault[frame][view].last_line = int'(value);
      FAULT_STRAY_LV:    plan_fault[frame][view].stray_lv = value != 0;
      FAULT_PAUSE: begin
        plan_fault[frame][view].pause_row = int'(value);
        plan_fault[frame][view].pause_ps  = real'(extra);
      end
      FAULT_DROP_GAP:    plan_fault[frame][view].drop_gap_ps = real'(value);
      default:           $fatal(1, "tb_top: sensor fault code %0d", kind);
    endcase
  endtask

  task automatic read_plan();
    int     file, code, count;
    longint field [6];
    file = $fopen("plan.txt", "r");
    if (file == 0) $fatal(1, "tb_top: plan.txt missing");
    while (!$feof(file)) begin
      count = $fscanf(file, "%d %d %d %d %d %d %d\n", code, field[0], field[1], field[2], field[3], field[4],
                      field[5]);
      if (count < 1) break;
      case (code)
        PLAN_HEIGHT:   height = int'(field[0]);
        PLAN_FRAMES: begin
          frames = int'(field[0]);
          if (frames > MAX_FRAMES) $fatal(1, "tb_top: %0d frames, at most %0d", frames, MAX_FRAMES);
        end
        PLAN_WIDTH:    trigger_width = int'(field[0]);
        PLAN_VIEW: begin
          delay_ps[field[0]][field[1]]   = field[2];
          plan_drop[field[0]][field[1]]  = int'(field[3]);
          plan_torn[field[0]][field[1]]  = int'(field[4]);
          plan_never[field[0]][field[1]] = field[5] != 0;
        end
        PLAN_WRITE:    writes.push_back('{int'(field[0]), 16'(field[1]), 32'(field[2])});
        PLAN_ACTION:   actions.push_back('{int'(field[0]), int'(field[1]), int'(field[2]), field[3],
                                         int'(field[4]), field[5]});
        PLAN_FAULT:    set_fault(int'(field[0]), int'(field[1]), int'(field[2]), field[3], field[4]);
        PLAN_I2C:      i2c_level = int'(field[0]);
        PLAN_HYPOTHESES: plan_hypotheses = int'(field[0]);
        PLAN_HOST:     host_ready = field[0] != 0;
        PLAN_POWERUP_RESET: begin
          powerup_reset_after_ps = field[0];
          powerup_reset_low_ps   = field[1];
        end
        PLAN_TRAILERS: expect_trailers = int'(field[0]);
        PLAN_DEADLINE: deadline_ps = field[0];
        default:       $fatal(1, "tb_top: plan code %0d", code);
      endcase
    end
    $fclose(file);
  endtask

  // LOG
  int out;
  int errors = 0;

  task automatic fail(string text);
    $display("[%0t ns] tb_top: FAIL %s", $time / 1000, text);
    $fwrite(out, "E %0d %s\n", $time / 1000, text);
    errors++;
  endtask

  // REGISTER ACCESS
  task automatic access(input logic [3:0] operation, input logic [15:0] address, input logic [31:0] data,
                        output logic [7:0] status, output logic [31:0] read_data);
    host.transact(operation, address, data, status, read_data);
  endtask

  task automatic read_ok(input logic [15:0] address, output logic [31:0] data);
    logic [7:0] status;
    access(4'd1, address, '0, status, data);
    if (status != 0) fail($sformatf("read of %h status %0d", address, status));
  endtask

  task automatic write_ok(input logic [15:0] address, input logic [31:0] data);
    logic [7:0]  status;
    logic [31:0] ignored;
    access(4'd2, address, data, status, ignored);
    if (status != 0) fail($sformatf("write of %h status %0d", address, status));
  endtask

  // Writes of one frame go out back to back and are collected afterwards, so
  // the full register set does not wait for each response in turn.
  task automatic apply_writes(int frame);
    logic [7:0]  tags[$];
    logic [7:0]  tag, status;
    logic [31:0] ignored;
    int          sent = 0;
    foreach (writes[i]) begin
      if (writes[i].frame != frame) continue;
      host.post(4'd2, writes[i].address, writes[i].value, tag);
      tags.push_back(tag);
      sent++;
      if (tags.size() == 64) begin
        host.collect(tags.pop_front(), status, ignored);
        if (status != 0) fail($sformatf("frame %0d write status %0d", frame, status));
      end
    end
    while (tags.size() != 0) begin
      host.collect(tags.pop_front(), status, ignored);
      if (status != 0) fail($sformatf("frame %0d write status %0d", frame, status));
    end
    $fwrite(out, "W %0d %0d %0d\n", $time / 1000, frame, sent);
  endtask

  // TRIGGER PER SENSOR
`define SENSOR_FAULTS(unit, fault) \
  begin \
    unit.line_length = fault.line_length; \
    unit.long_row    = fault.long_row; \
    unit.long_length = fault.long_length; \
    unit.last_line   = fault.last_line; \
    unit.stray_lv    = fault.stray_lv; \
    unit.pause_row   = fault.pause_row; \
    unit.pause_ps    = fault.pause_ps; \
    unit.drop_gap_ps = fault.drop_gap_ps; \
  end

  // Each sensor sees the trigger after the delay of its frame and for one
  // microsecond, long enough for any PCLK to sample it.
  int trigger_count [VIEWS] = '{0, 0, 0};

  task automatic delayed_trigger(int view);
    int frame;
    frame = trigger_count[view];
    trigger_count[view]++;
    if (frame >= frames) return;
    drop_row[view]    = plan_drop[frame][view];
    torn_row[view]    = plan_torn[frame][view];
    never_start[view] = plan_never[frame][view];
    case (view)
      0:       `SENSOR_FAULTS(sensor_reference, plan_fault[frame][view])
      1:       `SENSOR_FAULTS(sensor_narrow, plan_fault[frame][view])
      default: `SENSOR_FAULTS(sensor_wide, plan_fault[frame][view])
    endcase
    fork
      begin
        #(delay_ps[frame][view]);
        sensor_trigger[view] = 1'b1;
        #1000000;
        sensor_trigger[view] = 1'b0;
      end
    join_none
  endtask

  always @(posedge trigger0) delayed_trigger(0);
  always @(posedge trigger1) delayed_trigger(1);
  always @(posedge trigger2) delayed_trigger(2);

  // Trigger pulse width and all three pins together
  realtime trigger_rise;
  int      triggers = 0;

  always @(posedge trigger0) begin
    trigger_rise = $realtime;
    if (!(trigger1 && trigger2)) fail("trigger outputs not together");
    #1;
`ifdef NETLIST
    $fwrite(out, "T %0d %0d %0d\n", $time / 1000, triggers, triggers + 1);
`else
    $fwrite(out, "T %0d %0d %0d\n", $time / 1000, triggers, dut.frame_number);
`endif
    triggers++;
  end

  // The pulse width also gives the simulated core clock period, which the PLL
  // model rounds to whole picoseconds.
  always @(negedge trigger0) begin
    int width;
    width = int'(($realtime - trigger_rise) / CORE_PS);
    if (width != trigger_width) fail($sformatf("trigger %0d clocks wide, expected %0d", width, trigger_width));
    $fwrite(out, "Y %0d %0d\n", $time / 1000, longint'($realtime - trigger_rise));
  end

  // Row 0 completion of every view, for the alignment with the model's timing
  for (genvar v = 0; v < VIEWS; v++) begin : g_row0
    always @(posedge probe_clock)
      if (row_complete[v] && completed_row[v] == '0)
        $fwrite(out, "K %0d %0d %0d\n", $time / 1000, v, frame_clocks);
  end

  always @(usb_reset_n) if (out != 0) $fwrite(out, "U %0d %b\n", $time / 1000, usb_reset_n);

  // Frame results as the core closes each frame. A frame cut by an sdram or
  // usb reset never delivers its trailer, so these stand in for it.
`ifndef NETLIST
  always @(posedge probe_clock)
    if (dut.frame_done)
      $fwrite(out, "Q %0d %0d %0d %0d\n", $time / 1000, dut.pack.number, dut.frame_torn, dut.frame_dropped_rows);
`endif

  // RECORDS
  int trailers = 0;
  int rows = 0;

  task automatic read_counters(string tag);
    logic [7:0]  status;
    logic [31:0] value [10];
    logic [15:0] address [10] = '{FRAME_NUMBER, INVALID_PIXELS, DEGRADED, DROPPED_ROWS, TORN_FRAMES,
                                 DROPPED_FRAMES, STICKY, STATUS, COMMIT, CONTROL};
    logic [7:0]  worst = 0;
    foreach (address[i]) begin
      access(4'd1, address[i], '0, status, value[i]);
      if (status > worst) worst = status;
    end
    $fwrite(out, "%s %0d %0d", tag, $time / 1000, worst);
    foreach (value[i]) $fwrite(out, " %h", value[i]);
    $fwrite(out, "\n");
  endtask

  initial begin
    logic [31:0] record[$];
    wait (out != 0);
    forever begin
      wait (host.records.size() != 0);
      record = host.records.pop_front();
      $fwrite(out, "R %0d %0d", $time / 1000, record.size());
      foreach (record[i]) $fwrite(out, " %h", record[i]);
      $fwrite(out, "\n");
      if (record[0][7:0] == 8'd2) begin
        trailers++;
        read_counters("C");
      end else begin
        rows++;
      end
    end
  end

  // RESETS OF ONE DOMAIN
  int reset_rises [4] = '{0, 0, 0, 0};

  always @(posedge core_in_reset)  reset_rises[RESET_CORE]++;
  always @(posedge sdram_in_reset) reset_rises[RESET_SDRAM]++;
  always @(posedge usb_in_reset)   reset_rises[RESET_USB]++;

  always @(core_in_reset or sdram_in_reset or usb_in_reset)
    if (out != 0 && reset_n)
      $fwrite(out, "Z %0d %b%b%b %0d\n", $time / 1000, core_in_reset, sdram_in_reset, usb_in_reset, frame_clocks);

  function automatic logic in_reset(int domain);
    case (domain)
      RESET_CORE:  return core_in_reset;
      RESET_SDRAM: return sdram_in_reset;
      default:     return usb_in_reset;
    endcase
  endfunction

  task automatic wait_reset_rise(int domain, int rises_before);
    longint start;
    start = longint'($realtime);
    while (reset_rises[domain] == rises_before && longint'($realtime) - start < 10_000_000) @(posedge usb_clk);
    if (reset_rises[domain] == rises_before) fail($sformatf("reset of domain %0d not seen within 10 us", domain));
  endtask

  task automatic wait_reset_end(int domain);
    longint start;
    start = longint'($realtime);
    while (in_reset(domain) !== 1'b0 && longint'($realtime) - start < 10_000_000) @(posedge usb_clk);
    if (in_reset(domain) !== 1'b0) fail($sformatf("reset of domain %0d not over within 10 us", domain));
  endtask

  task automatic probe(string name, logic [15:0] address, logic [31:0] expect_data, bit allow_error);
    logic [7:0]  status;
    logic [31:0] data;
    access(4'd1, address, '0, status, data);
    $fwrite(out, "P %0d %s %0d %h\n", $time / 1000, name, status, data);
    if (status == 0 && data !== expect_data)
      fail($sformatf("%s: data %h, expected %h", name, data, expect_data));
    else if (status == 1 && !allow_error)
      fail($sformatf("%s: status 1 although the domain is out of reset", name));
    else if (status > 1)
      fail($sformatf("%s: status %0d", name, status));
    else if (status == 1 && data !== '0)
      fail($sformatf("%s: error response carries data %h", name, data));
  endtask

  // Reads of ID back to back from the soft reset on. Any read may return the
  // ID or fail with status 1 and no data, but once reads have failed and one
  // has succeeded again, none may fail.
  task automatic sweep_core_reset();
    logic [7:0]  tag, status;
    logic [31:0] data;
    int          errors_seen = 0, good_after = 0, reads = 0;
    while (good_after < 3 && reads < 1000) begin
      host.post(4'd1, ID, '0, tag);
      host.collect(tag, status, data);
      reads++;
      if (status == 1 && data == '0 && good_after == 0) errors_seen++;
      else if (status == 0 && data == 32'h414C_5048) good_after += errors_seen != 0;
      else fail($sformatf("read of ID around the core reset: status %0d data %h", status, data));
    end
    $fwrite(out, "P %0d core_sweep %0d reads, %0d error responses\n", $time / 1000, reads, errors_seen);
    if (errors_seen == 0) fail("no error response while the core was in reset");
  endtask

  // After a core reset the registers are back at their defaults, so the
  // frame-0 set is loaded and committed again before triggers resume.
  task automatic core_reset();
    logic [7:0]  tag_reset, status;
    logic [31:0] data;
    int          rises;
    rises = reset_rises[RESET_CORE];
    host.post(4'd2, SOFT_RESET, 32'h1, tag_reset);
    fork
      sweep_core_reset();
    join_none
    wait_reset_rise(RESET_CORE, rises);
    host.collect(tag_reset, status, data);
    if (status != 0) fail($sformatf("SOFT_RESET write status %0d", status));
    wait fork;
    wait_reset_end(RESET_CORE);
    probe("core_frame_period", FRAME_PERIOD, 32'd1_250_000, 1'b0);
    probe("core_control", CONTROL, 32'h0, 1'b0);
    probe("core_commit", COMMIT, 32'h0, 1'b0);
    apply_writes(0);
    write_ok(CONTROL, 32'h3);
  endtask

  // Register accesses go on through an sdram reset, because the register
  // file is in the core domain. The SDRAM restart is short, so STATUS bit 9
  // is only logged.
  task automatic sdram_reset();
    logic [7:0]  tag, status;
    logic [31:0] data;
    int          rises, not_ready = 0;
    rises = reset_rises[RESET_SDRAM];
    host.post(4'd2, SOFT_RESET, 32'h2, tag);
    wait_reset_rise(RESET_SDRAM, rises);
    host.collect(tag, status, data);
    if (status != 0) fail($sformatf("SOFT_RESET write status %0d", status));
    repeat (20) begin
      access(4'd1, STATUS, '0, status, data);
      if (status != 0) fail($sformatf("STATUS read during the sdram restart: status %0d", status));
      if (!data[9]) not_ready++;
      if (data[9] && not_ready != 0) break;
    end
    $fwrite(out, "P %0d sdram_not_ready %0d\n", $time / 1000, not_ready);
    probe("sdram_after", ID, 32'h414C_5048, 1'b0);
  endtask

  // The host loses what was in flight, and a read of ID waits in the bridge
  // while the usb domain is in reset. No bridge word may be taken meanwhile.
  task automatic read_through_usb_reset(output logic [7:0] tag);
    longint taken;
    host.flush();
    host.post(4'd1, ID, '0, tag);
    taken = host.words_out;
    while (usb_in_reset === 1'b1) begin
      @(posedge usb_clk);
      if (host.words_out != taken) fail("bridge word taken while the usb domain is in reset");
    end
  endtask

  // The usb reset cuts the response of the read posted just before it, and a
  // read is waiting in the bridge when the reset ends, so the engine can take
  // it in its first clock out of reset.
  task automatic usb_reset();
    logic [7:0]  tag, status;
    logic [31:0] data;
    int          rises;
    rises = reset_rises[RESET_USB];
    host.post(4'd1, STATUS, '0, tag);
    host.post(4'd2, SOFT_RESET, 32'h4, tag, 1'b0);
    wait_reset_rise(RESET_USB, rises);
    read_through_usb_reset(tag);
    host.collect(tag, status, data);
    $fwrite(out, "P %0d usb_first %0d %h\n", $time / 1000, status, data);
    if (status != 0 || data != 32'h414C_5048)
      fail($sformatf("first access after the usb reset: status %0d data %h", status, data));
    probe("usb_second", CONTROL, 32'h3, 1'b0);
  endtask

  task automatic sensor_reset(int view);
    write_ok(SOFT_RESET, 32'(1 << (3 + view)));
  endtask

  // Several domains from one SOFT_RESET word. With the usb domain among them
  // the write gets no response, and a read waits in the bridge for the first
  // clock after the reset; with the core among them that read may be refused
  // with status 1. A core reset is followed by the reload of the set.
  task automatic reset_domains(int mask);
    logic [7:0]  tag, status;
    logic [31:0] data;
    int          rises [4];
    bit          core, sdram, usb;
    core  = mask[0];
    sdram = mask[1];
    usb   = mask[2];
    rises = reset_rises;
    if (usb) begin
      host.post(4'd1, STATUS, '0, tag);
      host.post(4'd2, SOFT_RESET, 32'(mask), tag, 1'b0);
    end else begin
      host.post(4'd2, SOFT_RESET, 32'(mask), tag);
    end
    if (core)  wait_reset_rise(RESET_CORE, rises[RESET_CORE]);
    if (sdram) wait_reset_rise(RESET_SDRAM, rises[RESET_SDRAM]);
    if (usb) begin
      wait_reset_rise(RESET_USB, rises[RESET_USB]);
      read_through_usb_reset(tag);
    end
    host.collect(tag, status, data);
    $fwrite(out, "P %0d mask_first %0d %0d %h %b\n", $time / 1000, mask, status, data, core_in_reset);
    if (usb && !(status == 0 && data == 32'h414C_5048) && !(core && status == 1 && data == '0))
      fail($sformatf("first access after the reset of domains %b: status %0d data %h", mask, status, data));
    else if (!usb && status != 0)
      fail($sformatf("SOFT_RESET write of domains %b: status %0d", mask, status));
    if (core) begin
      wait_reset_end(RESET_CORE);
      probe("mask_frame_period", FRAME_PERIOD, 32'd1_250_000, 1'b0);
      probe("mask_control", CONTROL, 32'h0, 1'b0);
      apply_writes(0);
      write_ok(CONTROL, 32'h3);
    end else begin
      if (sdram) wait_reset_end(RESET_SDRAM);
      probe("mask_control", CONTROL, 32'h3, 1'b0);
    end
  endtask

  // The host refuses every IN word for the stall, so no register access can
  // complete meanwhile and none is made.
  task automatic host_stall(longint length_ps);
    host.hold = 1'b1;
    #(length_ps);
    host.hold = 1'b0;
    $fwrite(out, "P %0d stall_end\n", $time / 1000);
  endtask

  // The trigger is disabled and enabled again around the next frame's writes,
  // and COMMIT is read back while that set must still be pending.
  task automatic rearm(int frame, logic [31:0] commit_pending);
    $fwrite(out, "P %0d rearm_clear\n", $time / 1000);
    write_ok(CONTROL, 32'h2);
    apply_writes(frame + 1);
    write_ok(CONTROL, 32'h3);
    $fwrite(out, "P %0d rearm_set\n", $time / 1000);
    probe("rearm_commit", COMMIT, commit_pending, 1'b0);
  endtask

  // CONTROL takes the action's value. The depth output enable counts from
  // the next trigger, so the checker requires the write to end before it.
  task automatic control_write(logic [31:0] value);
    write_ok(CONTROL, value);
    $fwrite(out, "P %0d control_written %h\n", $time / 1000, value);
  endtask

  // Board reset pulses 2 us long and 20 us apart, with usb_clk stopped
  // throughout when the argument has bit 8 set. Once the bridge is out of
  // reset and the engine ready, the set is written again as at power-up.
  // The SDRAM stays powered but is not refreshed from each pulse on, so the
  // memory model requires the whole initialization again after each.
  task automatic board_reset(int argument);
    logic [31:0] data;
    int          pulses, polls = 0;
    pulses = argument & 32'hFF;
    if (host.commands.size() != 0) fail("register access in flight at the board reset");
    if (argument[8]) host.clock_stopped = 1'b1;
    for (int k = 0; k < pulses; k++) begin
      if (k != 0) #20_000_000;
      reset_n = 1'b0;
      memory.restart();
      #2_000_000;
      reset_n = 1'b1;
    end
    host.clock_stopped = 1'b0;
    $fwrite(out, "P %0d board_released %0d\n", $time / 1000, pulses);

    fork : bridge_wait
      wait (usb_reset_n === 1'b1);
      begin
        #(64'd3_000_000_000);
        fail("usb_reset_n not high within 3 ms of the board reset");
      end
    join_any
    disable bridge_wait;
    do begin
      #10000000;
      read_ok(STATUS, data);
      polls++;
    end while (data[9:8] != 2'b11 && polls < 200);
    if (data[9:8] != 2'b11) fail($sformatf("STATUS %h after the board reset", data));
    probe("board_control", CONTROL, 32'h0, 1'b0);
    probe("board_dropped_frames", DROPPED_FRAMES, 32'h0, 1'b0);
    apply_writes(0);
    write_ok(CONTROL, 32'h3);
    $fwrite(out, "P %0d board_ready %0d\n", $time / 1000, polls);
  endtask

  // An aligned action waits for the next LV fall of its view and then for
  // its extra time, so that a reset can end just before a line begins.
  task automatic run_action(action_t action);
    #(action.at_ps);
    if (action.align != 0 && action.kind != HOST_STALL) begin
      case (action.align - 1)
        0:       @(negedge lv[0]);
        1:       @(negedge lv[1]);
        default: @(negedge lv[2]);
      endcase
      #(action.extra_ps);
    end
    $fwrite(out, "A %0d %0d %0d %0d\n", $time / 1000, action.frame, action.kind, action.argument);
    case (action.kind)
      RESET_CORE:   core_reset();
      RESET_SDRAM:  sdram_reset();
      RESET_USB:    usb_reset();
      RESET_SENSOR: sensor_reset(action.argument);
      RESET_MASK:   reset_domains(action.argument);
      HOST_STALL:   host_stall(action.extra_ps);
      REARM:        rearm(action.frame, action.argument);
      CONTROL_WRITE: control_write(action.argument);
      BOARD_RESET:  board_reset(action.argument);
      default:      fail($sformatf("action kind %0d", action.kind));
    endcase
  endtask

  // FIRST EVENTS AFTER A RESET
  // Each release is logged with the delay to the first line start of every
  // view, the first row offered to the output FIFO and the first bridge words
  // each way, so the checker can show what came in the first clocks after it.
`ifndef NETLIST
  task automatic first_events(string domain);
    realtime released;
    released = $realtime;
    $fwrite(out, "J %0d %s release 0\n", $time / 1000, domain);
    fork
      begin @(posedge lv[0]); log_first(domain, "lv0", released); end
      begin @(posedge lv[1]); log_first(domain, "lv1", released); end
      begin @(posedge lv[2]); log_first(domain, "lv2", released); end
      begin @(posedge probe_clock iff dut.rec_begin); log_first(domain, "row", released); end
      begin @(posedge usb_clk iff (!usb_rd_n && !usb_rxf_n)); log_first(domain, "out", released); end
      begin @(posedge usb_clk iff (!usb_wr_n && !usb_txe_n)); log_first(domain, "in", released); end
    join_none
  endtask

  task automatic log_first(string domain, string event_name, realtime released);
    $fwrite(out, "J %0d %s %s %0d\n", $time / 1000, domain, event_name, longint'($realtime - released));
  endtask

  always @(negedge core_in_reset)  if (reset_n) first_events("core");
  always @(negedge sdram_in_reset) if (reset_n) first_events("sdram");
  always @(negedge usb_in_reset)   if (reset_n) first_events("usb");
  always @(negedge dut.rst_sensor[0]) if (reset_n) first_events("sensor0");
  always @(negedge dut.rst_sensor[1]) if (reset_n) first_events("sensor1");
  always @(negedge dut.rst_sensor[2]) if (reset_n) first_events("sensor2");
`endif

  task automatic i2c_command(int view, logic [31:0] command);
    logic [31:0] status;
    int          polls = 0;
    write_ok(16'(16'h0040 + 8 * view), command);
    do begin
      #20000000;
      read_ok(16'(16'h0044 + 8 * view), status);
      polls++;
    end while (status[31] && polls < 50);
    $fwrite(out, "P %0d i2c%0d %0d %h\n", $time / 1000, view, polls, status);
    if (status[31]) fail($sformatf("I2C master of view %0d still busy after 1 ms", view));
    else if (!status[30]) fail($sformatf("I2C master of view %0d saw an acknowledge with no device", view));
  endtask

  // Commands to the narrow sensor's device: a write and a read back that it
  // acknowledges, a read of a register it holds from reset, then a register
  // it refuses and an address that nothing answers.
`ifndef NETLIST
  task automatic i2c_device_command(logic [31:0] command, bit expect_ack, logic [7:0] expect_data, string name);
    logic [31:0] status;
    int          polls = 0;
    write_ok(16'h0048, command);
    do begin
      #20000000;
      read_ok(16'h004C, status);
      polls++;
    end while (status[31] && polls < 50);
    $fwrite(out, "P %0d i2c1_%s %0d %h\n", $time / 1000, name, polls, status);
    if (status[31]) fail($sformatf("I2C %s still busy after 1 ms", name));
    else if (status[30] == expect_ack) fail($sformatf("I2C %s: no acknowledge bit %0d", name, status[30]));
    else if (command[30] && expect_ack && status[7:0] != expect_data)
      fail($sformatf("I2C %s: read data %h, expected %h", name, status[7:0], expect_data));
  endtask

  task automatic i2c_device_sequence();
    int writes;
    i2c_device_command(32'h8000_0000 | (32'h10 << 23) | 32'h0000_12A7, 1'b1, 8'h00, "write");
    if (narrow_control.memory[8'h12] != 8'hA7 || narrow_control.writes != 1)
      fail($sformatf("I2C write: device register 12 holds %h after %0d writes", narrow_control.memory[8'h12],
                     narrow_control.writes));
    i2c_device_command(32'hC000_0000 | (32'h10 << 23) | 32'h0000_1200, 1'b1, 8'hA7, "read_back");
    i2c_device_command(32'hC000_0000 | (32'h10 << 23) | 32'h0000_3300, 1'b1, 8'h33 ^ 8'h5A, "read_reset");
    writes = narrow_control.writes;
    i2c_device_command(32'h8000_0000 | (32'h10 << 23) | 32'h0000_F555, 1'b0, 8'h00, "refused_register");
    i2c_device_command(32'hC000_0000 | (32'h11 << 23) | 32'h0000_1200, 1'b0, 8'h00, "no_device");
    if (narrow_control.memory[8'hF5] != (8'hF5 ^ 8'h5A) || narrow_control.writes != writes)
      fail("I2C write to a refused register changed the device");
  endtask
`endif

  // FRAME SEQUENCE
  // Writes for frame n + 1 go out right after trigger n, so a COMMIT among
  // them takes effect at trigger n + 1 exactly as in the model's session. A
  // re-arm action in frame n sends them itself.
  // Triggers stop after the last frame of the plan.
  task automatic run_frames();
    for (int frame = 0; frame < frames; frame++) begin
      bit rearmed = 1'b0;
      @(posedge trigger0);
      foreach (actions[i])
        if (actions[i].frame == frame) begin
          rearmed |= actions[i].kind == REARM;
          fork
            automatic action_t action = actions[i];
            run_action(action);
          join_none
        end
      if (frame == frames - 1) write_ok(CONTROL, 32'h2);
      else if (!rearmed)       apply_writes(frame + 1);
    end
  endtask

  // MAIN
  initial begin
    logic [31:0] data, sticky_after;
    longint      last_trigger;

    foreach (plan_fault[f, v]) plan_fault[f][v] = '{800, -1, 680, -1, 1'b0, -1, 0.0, 100.0e6};
    out = $fopen("bench.out", "w");
    read_plan();
    host.stall_enable = !host_ready;
    if (plan_hypotheses != alphard_pkg::NUM_HYPOTHESES)
      $fatal(1, "tb_top: the case's vectors carry %0d hypotheses, the build %0d", plan_hypotheses,
             alphard_pkg::NUM_HYPOTHESES);
    foreach (plan_drop[f, v]) begin
      if (f >= frames) begin
        plan_drop[f][v]  = -1;
        plan_torn[f][v]  = -1;
        plan_never[f][v] = 1'b0;
      end
    end

    #1000000;
    reset_n = 1'b1;
    if (powerup_reset_after_ps != 0) begin
      #(powerup_reset_after_ps);
      reset_n = 1'b0;
      #(powerup_reset_low_ps);
      reset_n = 1'b1;
      $fwrite(out, "P %0d powerup_reset_end\n", $time / 1000);
    end

    // engine ready
    fork : ready
      begin
        do begin
          #10000000;
          read_ok(STATUS, data);
        end while (data[9:8] != 2'b11);
      end
      begin
        #2000000000;
        fail("PLL lock or SDRAM ready not seen within 2 ms");
        $fwrite(out, "X timeout\n");
        $fclose(out);
        $finish;
      end
    join_any
    disable ready;

    read_ok(ID, data);
    if (data != 32'h414C_5048) fail($sformatf("ID %h", data));
    read_ok(VERSION, data);
    if (data[15:0] != {8'd1, 8'(alphard_pkg::NUM_HYPOTHESES)}) fail($sformatf("VERSION %h", data));
    $fwrite(out, "S %0d ready\n", $time / 1000);

    // sensor I2C: no device answers on buses 0 and 2, so both commands end without acknowledge
    i2c_command(0, 32'h8000_0000 | (32'h10 << 23) | 32'h0000_1234);
    i2c_command(2, 32'hC000_0000 | (32'h10 << 23) | 32'h0000_3000);
`ifndef NETLIST
    if (i2c_level != 0) i2c_device_sequence();
`endif

    apply_writes(0);
    fork
      run_frames();
    join_none
    write_ok(CONTROL, 32'h3);

    // wait for every trailer of the plan or the deadline
    wait (triggers == frames);
    last_trigger = longint'($realtime);
    fork : finish
      wait (trailers >= expect_trailers);
      #(deadline_ps);
    join_any
    disable finish;
    if (trailers < expect_trailers)
      $fwrite(out, "X %0d %0d of %0d trailers by the deadline\n", $time / 1000, trailers, expect_trailers);

    // settle, then the final state
    #50000000;
    read_counters("F");
    $fwrite(out, "L %h\n", led);

    // STICKY clears where a 1 is written
    read_ok(STICKY, data);
    write_ok(STICKY, data & 32'h0000_00AA);
    read_ok(STICKY, sticky_after);
    $fwrite(out, "G %h %h\n", data, sticky_after);
    if (sticky_after != (data & ~32'h0000_00AA)) fail($sformatf("STICKY %h after writing %h to %h", sticky_after,
                                                              data & 32'h0000_00AA, data));
    write_ok(STICKY, 32'h0000_01FF);
    read_ok(STICKY, sticky_after);
    if (sticky_after != 0) fail($sformatf("STICKY %h after writing 1FF", sticky_after));
    $fwrite(out, "H %0d %0d %0d %0d\n", host.errors, host.words_in, host.clocks, host.clocks_ready);
    if (host.errors != 0) fail($sformatf("%0d host model errors", host.errors));
    $fwrite(out, "D %0d %0d %0d\n", errors, rows, trailers);
    $fclose(out);
    $display("[%0t ns] tb_top: %0d rows, %0d trailers, %0d bench errors", $time / 1000, rows, trailers, errors);
    $finish;
  end

endmodule

// Transport delay of a board trace.
module board_trace #(
  parameter int DELAY_PS = 1000,
  parameter int WIDTH    = 1
) (
  input  logic [WIDTH-1:0] a,
  output logic [WIDTH-1:0] y
);

  initial y = '0;

  always @(a) begin
    logic [WIDTH-1:0] value;
    value = a;
    fork
      automatic logic [WIDTH-1:0] held = value;
      #(DELAY_PS) y = held;
    join_none
  end

endmodule
