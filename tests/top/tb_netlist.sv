// Netlist testbench: the synthesized top on 800-clock sensor lines, the SDRAM and a 200 MB/s host, with timing.
`timescale 1ps/1ps

module tb_netlist;

  localparam int VIEWS      = 3;
  localparam int MAX_FRAMES = 128;

  // PLAN CODES
  localparam int PLAN_HEIGHT   = 1;
  localparam int PLAN_FRAMES   = 2;
  localparam int PLAN_WIDTH    = 3;
  localparam int PLAN_VIEW     = 4;
  localparam int PLAN_WRITE    = 5;
  localparam int PLAN_STALL    = 6;
  localparam int PLAN_DEADLINE = 7;

  // REGISTER ADDRESSES
  localparam logic [15:0] ID             = 16'h0000;
  localparam logic [15:0] VERSION        = 16'h0004;
  localparam logic [15:0] CONTROL        = 16'h0008;
  localparam logic [15:0] STATUS         = 16'h0014;
  localparam logic [15:0] STICKY         = 16'h0018;
  localparam logic [15:0] FRAME_NUMBER   = 16'h001C;
  localparam logic [15:0] INVALID_PIXELS = 16'h0020;
  localparam logic [15:0] DEGRADED       = 16'h0024;
  localparam logic [15:0] DROPPED_ROWS   = 16'h0028;
  localparam logic [15:0] DROPPED_FRAMES = 16'h002C;
  localparam logic [15:0] TORN_FRAMES    = 16'h0030;

  // OSCILLATOR AND BOARD RESET
  logic clk_osc = 1'b0;
  logic reset_n = 1'b0;

  always #20000 clk_osc = !clk_osc;

  // SENSORS
  // The clocks start together and drift apart to the assumed tolerance of
  // 100 ppm within 50 ms: the reference up, the narrow view down, and the
  // wide view from one end of the range to the other.
  logic [VIEWS-1:0]      pclk, fv, lv;
  logic [VIEWS-1:0][9:0] pixel_data;
  wire                   trigger0, trigger1, trigger2;
  wire                   sensor0_reset_n, sensor1_reset_n, sensor2_reset_n;
  wire                   scl0, scl1, scl2, sda0, sda1, sda2;
  logic [VIEWS-1:0]      sensor_trigger = '0;
  int                    height = 480;

  pullup (scl0); pullup (scl1); pullup (scl2);
  pullup (sda0); pullup (sda1); pullup (sda2);

  rate_sensor #(.HEX_FILE("raw0.hex"), .PPM(50.0), .DRIFT_PPM(50.0), .SEED(11))
    sensor_reference (.trigger(sensor_trigger[0]), .frame_height(height),
                      .pclk(pclk[0]), .data(pixel_data[0]), .fv(fv[0]), .lv(lv[0]));
  rate_sensor #(.HEX_FILE("raw1.hex"), .PPM(-50.0), .DRIFT_PPM(-50.0), .SEED(12))
    sensor_narrow (.trigger(sensor_trigger[1]), .frame_height(height),
                   .pclk(pclk[1]), .data(pixel_data[1]), .fv(fv[1]), .lv(lv[1]));
  rate_sensor #(.HEX_FILE("raw2.hex"), .PPM(0.0), .DRIFT_PPM(-100.0), .SEED(13))
    sensor_wide (.trigger(sensor_trigger[2]), .frame_height(height),
                 .pclk(pclk[2]), .data(pixel_data[2]), .fv(fv[2]), .lv(lv[2]));

  // SDRAM BEHIND THE BOARD TRACES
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

  rate_trace #(.DELAY_PS(4500), .WIDTH(1)) clock_trace (.a(sdram_clk), .y(memory_clk));
  rate_trace #(.DELAY_PS(4500), .WIDTH(24)) command_trace (
    .a({sdram_cke, sdram_cs_n, sdram_ras_n, sdram_cas_n, sdram_we_n, sdram_ba, sdram_a, sdram_dqm}),
    .y({memory_cke, memory_cs_n, memory_ras_n, memory_cas_n, memory_we_n, memory_ba, memory_a, memory_dqm}));
  rate_trace #(.DELAY_PS(4500), .WIDTH(32)) write_trace (.a(sdram_dq), .y(memory_dq_in));
  rate_trace #(.DELAY_PS(1500), .WIDTH(33)) read_trace (.a({memory_drive, memory_dq_out}), .y({board_drive, board_dq}));

  assign sdram_dq = board_drive ? board_dq : 'z;

  sdram_model memory (
    .clk(memory_clk), .cke(memory_cke), .cs_n(memory_cs_n), .ras_n(memory_ras_n), .cas_n(memory_cas_n),
    .we_n(memory_we_n), .ba(memory_ba), .a(memory_a), .dqm(memory_dqm),
    .dq_in(memory_dq_in), .dq_out(memory_dq_out), .dq_oe(memory_drive)
  );

  // USB HOST
  // TXE_N low half of the time, in random stretches of 16 clocks on average:
  // 200 MB/s of the bridge's 400 MB/s.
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

  // PLAN
  typedef struct {
    logic [15:0] address;
    logic [31:0] value;
  } write_t;

  int      frames = 1;
  int      trigger_width = 75;
  longint  deadline_ps = 0;
  int      stall_frame = -1;
  longint  stall_ps = 0;
  longint  delay_ps [MAX_FRAMES][VIEWS];
  write_t  writes[$];

  task automatic read_plan();
    int     file, code, count;
    longint field [3];
    file = $fopen("plan.txt", "r");
    if (file == 0) $fatal(1, "tb_rate: plan.txt missing");
    while (!$feof(file)) begin
      count = $fscanf(file, "%d %d %d %d\n", code, field[0], field[1], field[2]);
      if (count < 1) break;
      case (code)
        PLAN_HEIGHT:   height = int'(field[0]);
        PLAN_FRAMES: begin
          frames = int'(field[0]);
          if (frames > MAX_FRAMES) $fatal(1, "tb_rate: %0d frames, at most %0d", frames, MAX_FRAMES);
        end
        PLAN_WIDTH:    trigger_width = int'(field[0]);
        PLAN_VIEW:     delay_ps[field[0]][field[1]] = field[2];
        PLAN_WRITE:    writes.push_back('{16'(field[0]), 32'(field[1])});
        PLAN_STALL: begin
          stall_frame = int'(field[0]);
          stall_ps    = field[1];
        end
        PLAN_DEADLINE: deadline_ps = field[0];
        default:       $fatal(1, "tb_rate: plan code %0d", code);
      endcase
    end
    $fclose(file);
  endtask

  // LOG
  int out;
  int errors = 0;

  task automatic fail(string text);
    $display("[%0t ns] tb_rate: FAIL %s", $time / 1000, text);
    $fwrite(out, "E %0d %s\n", $time / 1000, text);
    errors++;
  endtask

  task automatic read_ok(input logic [15:0] address, output logic [31:0] data);
    logic [7:0] status;
    host.transact(4'd1, address, '0, status, data);
    if (status != 0) fail($sformatf("read of %h status %0d", address, status));
  endtask

  task automatic write_ok(input logic [15:0] address, input logic [31:0] data);
    logic [7:0]  status;
    logic [31:0] ignored;
    host.transact(4'd2, address, data, status, ignored);
    if (status != 0) fail($sformatf("write of %h status %0d", address, status));
  endtask

  // The register set goes out with up to 64 writes outstanding.
  task automatic apply_writes();
    logic [7:0]  tags[$];
    logic [7:0]  tag, status;
    logic [31:0] ignored;
    foreach (writes[i]) begin
      host.post(4'd2, writes[i].address, writes[i].value, tag);
      tags.push_back(tag);
      if (tags.size() == 64) begin
        host.collect(tags.pop_front(), status, ignored);
        if (status != 0) fail($sformatf("write status %0d", status));
      end
    end
    while (tags.size() != 0) begin
      host.collect(tags.pop_front(), status, ignored);
      if (status != 0) fail($sformatf("write status %0d", status));
    end
    $fwrite(out, "W %0d %0d\n", $time / 1000, writes.size());
  endtask

  // TRIGGER PER SENSOR
  int trigger_count [VIEWS] = '{0, 0, 0};

  task automatic delayed_trigger(int view);
    int frame;
    frame = trigger_count[view];
    trigger_count[view]++;
    if (frame >= frames) return;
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

  // TRIGGERS AND TRAFFIC COUNTS
  // At every trigger the bench logs the SDRAM words moved and the host's
  // ready clocks and stretches, so every frame period gets its own bandwidth
  // figures.
  realtime trigger_rise;
  int      triggers = 0;

  // The netlist has no internal probes.
  int ring_slots = -1;

  task automatic log_traffic(int index);
    $fwrite(out, "B %0d %0d %0d %0d %0d %0d %0d %0d %0d %0d\n", $time / 1000, index, memory.words_written,
            memory.words_read, memory.cycle, host.clocks, host.clocks_ready, host.words_in, ring_slots,
            host.ready_stretches);
  endtask

  always @(posedge trigger0) begin
    trigger_rise = $realtime;
    if (!(trigger1 && trigger2)) fail("trigger outputs not together");
    $fwrite(out, "T %0d %0d\n", $time / 1000, triggers);
    log_traffic(triggers);
    triggers++;
  end

  always @(negedge trigger0) begin
    int width;
    width = int'(($realtime - trigger_rise) * 75.0e-6);
    if (width != trigger_width) fail($sformatf("trigger %0d clocks wide, expected %0d", width, trigger_width));
    $fwrite(out, "Y %0d %0d\n", $time / 1000, longint'($realtime - trigger_rise));
  end

  // PROGRESS
  // One flushed line a frame, so a long run shows how far it has come.
  int progress = 0;

  always @(posedge trigger0) begin
    $display("[%0t ns] tb_rate: trigger %0d of %0d", $time / 1000, progress, frames);
    $fflush();
    progress++;
  end

  // LAST PIXEL OF EVERY REFERENCE ROW
  // Taken at the PCLK edge on which the engine's input register samples it
  int reference_frame = -1, reference_row = 0, reference_column = 0;
  bit reference_fv = 1'b0;

  always @(posedge pclk[0]) begin
    if (fv[0] && !reference_fv) begin
      reference_frame++;
      reference_row = 0;
      reference_column = 0;
    end
    reference_fv = fv[0];
    if (fv[0] && lv[0]) begin
      reference_column++;
      if (reference_column == 640) begin
        $fwrite(out, "P %0d %0d %0d\n", $time / 1000, reference_frame, reference_row);
        reference_row++;
        reference_column = 0;
      end
    end
  end

  // HOST STALL
  // The bridge refuses every word while the host does not read, so TXE_N is
  // held high for the whole stall.
  task automatic host_stall();
    $fwrite(out, "S %0d 1 %0d\n", $time / 1000, host.words_in);
    force host.usb_txe_n = 1'b1;
    #(stall_ps);
    release host.usb_txe_n;
    $fwrite(out, "S %0d 0 %0d\n", $time / 1000, host.words_in);
  endtask

  // RECORDS
  int trailers = 0;
  int rows = 0;
  bit last_trailer = 1'b0;

  task automatic read_counters(string tag);
    logic [7:0]  status;
    logic [31:0] value [9];
    logic [15:0] address [9] = '{FRAME_NUMBER, INVALID_PIXELS, DEGRADED, DROPPED_ROWS, TORN_FRAMES,
                                DROPPED_FRAMES, STICKY, STATUS, CONTROL};
    logic [7:0]  worst = 0;
    foreach (address[i]) begin
      host.transact(4'd1, address[i], '0, status, value[i]);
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
        if (record[1] == 32'(frames)) last_trailer = 1'b1;
        fork
          read_counters("C");
        join_none
      end else begin
        rows++;
      end
    end
  end

  // FRAME SEQUENCE
  task automatic run_frames();
    for (int frame = 0; frame < frames; frame++) begin
      @(posedge trigger0);
      if (frame == stall_frame)
        fork
          host_stall();
        join_none
      if (frame == frames - 1) write_ok(CONTROL, 32'h2);
    end
  endtask

  // MAIN
  initial begin
    logic [31:0] data;

    out = $fopen("bench.out", "w");
    read_plan();

    #1000000;
    reset_n = 1'b1;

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

    apply_writes();
    fork
      run_frames();
    join_none
    write_ok(CONTROL, 32'h3);

    // every frame, then the last frame's trailer or the deadline
    wait (triggers == frames);
    fork : finish
      wait (last_trailer);
      #(deadline_ps);
    join_any
    disable finish;
    if (!last_trailer) $fwrite(out, "X %0d no trailer of the last frame by the deadline\n", $time / 1000);

    #50000000;
    log_traffic(triggers);
    read_counters("F");
    $fwrite(out, "L %h\n", led);
    $fwrite(out, "H %0d %0d %0d %0d\n", host.errors, host.words_in, host.clocks, host.clocks_ready);
    if (host.errors != 0) fail($sformatf("%0d host model errors", host.errors));
    $fwrite(out, "D %0d %0d %0d\n", errors, rows, trailers);
    $fclose(out);
    $display("[%0t ns] tb_rate: %0d rows, %0d trailers, %0d bench errors", $time / 1000, rows, trailers, errors);
    $finish;
  end

endmodule

// Transport delay of a board trace.
module rate_trace #(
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
