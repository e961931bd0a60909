// Four-state check of the top level from reset: no unknown value on a control output.
`timescale 1ps/1ps

module tb_xcheck;

  // The build shortens both waits; xcheck.sh passes the values it elaborated with.
  parameter longint SDRAM_POWERUP_PS    = 200_000_000;
  parameter int     BRIDGE_RESET_CLOCKS = 75_000;

  localparam longint TIMEOUT_PS = 3_000_000_000;
  localparam int     VIEWS      = 3;

  // REGISTER ADDRESSES
  localparam logic [15:0] ID             = 16'h0000;
  localparam logic [15:0] VERSION        = 16'h0004;
  localparam logic [15:0] CONTROL        = 16'h0008;
  localparam logic [15:0] COMMIT         = 16'h0010;
  localparam logic [15:0] STATUS         = 16'h0014;
  localparam logic [15:0] STICKY         = 16'h0018;
  localparam logic [15:0] FRAME_NUMBER   = 16'h001C;
  localparam logic [15:0] SENSOR_CONTROL = 16'h0038;
  localparam logic [15:0] I2C_COMMAND    = 16'h0048;     // view 1, the bus with a device
  localparam logic [15:0] I2C_STATUS     = 16'h004C;
  localparam logic [15:0] REACH_TABLE    = 16'h1000;

  // OSCILLATOR, BRIDGE CLOCK AND BOARD RESET
  logic clk_osc = 1'b0, usb_clk = 1'b0, reset_n;

  always #20000 clk_osc = !clk_osc;
  always #5000  usb_clk = !usb_clk;

  // SENSORS
  logic [VIEWS-1:0]      pclk, fv, lv;
  logic [VIEWS-1:0][9:0] pixel_data;
  logic [VIEWS-1:0]      sensor_trigger = '0;
  wire                   trigger0, trigger1, trigger2, sensor0_reset_n, sensor1_reset_n, sensor2_reset_n;
  wire                   scl0, scl1, scl2, sda0, sda1, sda2;
  int                    height = 8;
  longint                trigger_delay [VIEWS];

  pullup (scl0); pullup (scl1); pullup (scl2);
  pullup (sda0); pullup (sda1); pullup (sda2);

  i2c_device_model #(.ADDRESS(7'h10)) narrow_control (.scl(scl1), .sda(sda1));

  sensor_model #(.HEX_FILE("raw0.hex"), .PPM(35.0), .DRIFT_PPM(20.0), .TRIGGER_DELAY(0), .SEED(11))
    sensor_reference (.trigger(sensor_trigger[0]), .frame_height(height), .start_offset(0),
                      .drop_row(-1), .torn_row(-1), .never_start(1'b0),
                      .pclk(pclk[0]), .data(pixel_data[0]), .fv(fv[0]), .lv(lv[0]));
  sensor_model #(.HEX_FILE("raw1.hex"), .PPM(-70.0), .DRIFT_PPM(30.0), .TRIGGER_DELAY(0), .SEED(12))
    sensor_narrow (.trigger(sensor_trigger[1]), .frame_height(height), .start_offset(0),
                   .drop_row(-1), .torn_row(-1), .never_start(1'b0),
                   .pclk(pclk[1]), .data(pixel_data[1]), .fv(fv[1]), .lv(lv[1]));
  sensor_model #(.HEX_FILE("raw2.hex"), .PPM(90.0), .DRIFT_PPM(25.0), .TRIGGER_DELAY(0), .SEED(13))
    sensor_wide (.trigger(sensor_trigger[2]), .frame_height(height), .start_offset(0),
                 .drop_row(-1), .torn_row(-1), .never_start(1'b0),
                 .pclk(pclk[2]), .data(pixel_data[2]), .fv(fv[2]), .lv(lv[2]));

  // SDRAM
  // The board traces of the SDRAM timing budget: 4.5 ns from the I/O
  // registers to the memory, 1.5 ns for read data on the way back.
  wire         sdram_clk, sdram_cke, sdram_cs_n, sdram_ras_n, sdram_cas_n, sdram_we_n;
  wire  [1:0]  sdram_ba;
  wire  [12:0] sdram_a;
  wire  [3:0]  sdram_dqm;
  wire  [31:0] sdram_dq;
  logic        memory_clk = 1'b0, memory_cke = 1'b0, memory_cs_n = 1'b1, memory_ras_n = 1'b1;
  logic        memory_cas_n = 1'b1, memory_we_n = 1'b1;
  logic [1:0]  memory_ba = '0;
  logic [12:0] memory_a = '0;
  logic [3:0]  memory_dqm = '1;
  logic [31:0] memory_dq_in = '0, board_dq = '0;
  logic [31:0] memory_dq_out;
  logic        memory_drive, board_drive = 1'b0;

  always @(sdram_clk) memory_clk <= #4500 sdram_clk;
  always @(sdram_cke, sdram_cs_n, sdram_ras_n, sdram_cas_n, sdram_we_n, sdram_ba, sdram_a, sdram_dqm)
    {memory_cke, memory_cs_n, memory_ras_n, memory_cas_n, memory_we_n, memory_ba, memory_a, memory_dqm} <= #4500
      {sdram_cke, sdram_cs_n, sdram_ras_n, sdram_cas_n, sdram_we_n, sdram_ba, sdram_a, sdram_dqm};
  always @(sdram_dq) memory_dq_in <= #4500 sdram_dq;
  always @(memory_drive, memory_dq_out) {board_drive, board_dq} <= #1500 {memory_drive, memory_dq_out};

  assign sdram_dq = board_drive ? board_dq : 'z;

  xcheck_sdram #(.POWERUP_PS(SDRAM_POWERUP_PS)) memory (
    .clk(memory_clk), .cke(memory_cke), .cs_n(memory_cs_n), .ras_n(memory_ras_n), .cas_n(memory_cas_n),
    .we_n(memory_we_n), .ba(memory_ba), .a(memory_a), .dqm(memory_dqm),
    .dq_in(memory_dq_in), .dq_out(memory_dq_out), .dq_oe(memory_drive)
  );

  // USB HOST
  wire [31:0] usb_data;
  wire [3:0]  usb_be;
  wire        usb_txe_n, usb_rxf_n, usb_wr_n, usb_rd_n, usb_oe_n, usb_reset_n;

  xcheck_host host (
    .usb_clk, .usb_reset_n, .usb_data, .usb_be, .usb_txe_n, .usb_rxf_n, .usb_wr_n, .usb_rd_n, .usb_oe_n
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

  // CONTROL OUTPUTS
  // Every output is sampled at the falling edge of the clock of its own
  // domain, from the release of the board reset to the end. A data or
  // address bus is checked only while it carries something: the USB data
  // and byte enables with WR_N low, the SDRAM data bits of a byte whose mask
  // is open, the SDRAM address with a command other than NOP or inhibit.
  // Z counts as unknown except on the open-drain I2C lines.
  localparam int GROUPS = 8;
  localparam int CORE = 0, I2C = 1, SDRAM_CONTROL = 2, SDRAM_ADDRESS = 3, SDRAM_DATA = 4, USB_STROBES = 5,
                 USB_DATA = 6, BRIDGE_RESET = 7;

  longint samples [GROUPS];
  longint unknown [GROUPS];
  bit     checking = 1'b0;
  int     reports = 0;

  initial foreach (samples[g]) begin
    samples[g] = 0;
    unknown[g] = 0;
  end

  function automatic string group_name(int group);
    case (group)
      CORE:          return "core outputs (led, triggers, sensor resets)";
      I2C:           return "sensor I2C lines";
      SDRAM_CONTROL: return "SDRAM clock, command and masks";
      SDRAM_ADDRESS: return "SDRAM address with a command";
      SDRAM_DATA:    return "SDRAM data of an open byte";
      USB_STROBES:   return "USB strobes";
      USB_DATA:      return "USB data and byte enables with WR_N low";
      default:       return "usb_reset_n";
    endcase
  endfunction

  // +unknown_at=<ns> forces led[3] unknown for one microsecond from that
  // time, so the run can be seen to fail.
  longint unknown_at = -1;

  initial
    if ($value$plusargs("unknown_at=%d", unknown_at)) begin
      #(unknown_at * 1000);
      force led[3] = 1'bx;
      #1000000;
      release led[3];
    end

  // The I2C lines are pulled up and the SDRAM data bus turns around inside
  // an open mask, so only X counts there.
  task automatic check(int group, logic [63:0] value, int width, bit high_impedance_ok = 1'b0);
    bit found = 1'b0;
    for (int i = 0; i < width; i++)
      if (value[i] === 1'bx || (value[i] === 1'bz && !high_impedance_ok)) found = 1'b1;
    samples[group]++;
    if (found) begin
      string bits = "";
      for (int i = width - 1; i >= 0; i--) bits = $sformatf("%s%b", bits, value[i]);
      unknown[group]++;
      if (reports < 40) $display("[%0t ns] xcheck: %s = %s", $time / 1000, group_name(group), bits);
      reports++;
    end
  endtask

  always @(negedge dut.clk_core)
    if (checking) begin
      check(CORE, {led, trigger2, trigger1, trigger0, sensor2_reset_n, sensor1_reset_n, sensor0_reset_n}, 10);
      check(BRIDGE_RESET, 64'(usb_reset_n), 1);
      check(I2C, {scl2, scl1, scl0, sda2, sda1, sda0}, 6, 1'b1);
    end

  always @(negedge dut.clk_sdram)
    if (checking) begin
      logic [31:0] open_data;
      check(SDRAM_CONTROL, {sdram_clk, sdram_cke, sdram_cs_n, sdram_ras_n, sdram_cas_n, sdram_we_n, sdram_dqm}, 10);
      if (sdram_cke === 1'b1 && sdram_cs_n === 1'b0 && {sdram_ras_n, sdram_cas_n, sdram_we_n} !== 3'b111)
        check(SDRAM_ADDRESS, {sdram_ba, sdram_a}, 15);
      for (int i = 0; i < 32; i++) open_data[i] = sdram_dqm[i / 8] === 1'b0 ? sdram_dq[i] : 1'b0;
      if (sdram_dqm !== 4'hF) check(SDRAM_DATA, 64'(open_data), 32, 1'b1);
    end

  always @(negedge usb_clk)
    if (checking) begin
      check(USB_STROBES, {usb_wr_n, usb_rd_n, usb_oe_n}, 3);
      if (usb_wr_n === 1'b0) check(USB_DATA, {usb_be, usb_data}, 36);
    end

  // PLAN
  // The case's vectors give the raw images, the register set of frame 0 and
  // the trigger delay of each sensor. Reach table rows past the frame height
  // are never read, so only the first H rows of each view are written.
  logic [15:0] write_address[$];
  logic [31:0] write_value[$];

  task automatic read_plan();
    int     file, count, code;
    longint field [6];
    file = $fopen("plan.txt", "r");
    if (file == 0) $fatal(1, "tb_xcheck: plan.txt missing");
    while (!$feof(file)) begin
      count = $fscanf(file, "%d %d %d %d %d %d %d\n", code, field[0], field[1], field[2], field[3], field[4],
                      field[5]);
      if (count < 1) break;
      case (code)
        1: height = int'(field[0]);
        4: if (field[0] == 0) trigger_delay[field[1]] = field[2];
        5: if (field[0] == 0 && !(field[1] >= REACH_TABLE && field[1] < REACH_TABLE + 3 * 16'h800
                                  && (field[1] - REACH_TABLE) % 16'h800 >= 4 * height)) begin
             write_address.push_back(16'(field[1]));
             write_value.push_back(32'(field[2]));
           end
        default: ;
      endcase
    end
    $fclose(file);
  endtask

  // TRIGGER
  // Each sensor sees the first trigger after the delay of its frame and for
  // one microsecond. Later triggers reach no sensor.
  int triggers = 0;

  task automatic delayed_trigger(int view);
    sensor_trigger[view] = 1'b0;
    #(trigger_delay[view]);
    sensor_trigger[view] = 1'b1;
    #1000000;
    sensor_trigger[view] = 1'b0;
  endtask

  always @(posedge trigger0) begin
    triggers++;
    if (triggers == 1)
      fork
        delayed_trigger(0);
        delayed_trigger(1);
        delayed_trigger(2);
      join_none
  end

  // REGISTER ACCESS
  int errors = 0;

  task automatic fail(string text);
    $display("[%0t ns] tb_xcheck: FAIL %s", $time / 1000, text);
    errors++;
  endtask

  task automatic read_ok(input logic [15:0] address, output logic [31:0] data);
    logic [7:0] tag, status;
    host.post(4'd1, address, '0, tag);
    host.collect(tag, status, data);
    if (status != 0) fail($sformatf("read of %h status %0d", address, status));
  endtask

  task automatic write_ok(input logic [15:0] address, input logic [31:0] data);
    logic [7:0]  tag, status;
    logic [31:0] ignored;
    host.post(4'd2, address, data, tag);
    host.collect(tag, status, ignored);
    if (status != 0) fail($sformatf("write of %h status %0d", address, status));
  endtask

  // The set goes out back to back, at most 64 writes in flight. The tag
  // queue is static, because Icarus fails on a queue in an automatic task.
  logic [7:0] tags[$];

  task automatic apply_writes();
    logic [7:0]  tag, status;
    logic [31:0] ignored;
    foreach (write_address[i]) begin
      host.post(4'd2, write_address[i], write_value[i], tag);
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
  endtask

  // MAIN
  // The reset edge at time zero can be lost to the order in which the
  // processes start, and a flip-flop without reset that samples the
  // unknown state at the first clock stays unknown. The PLL locks are held
  // high for one picosecond, so the board reset gives every reset
  // synchronizer a clean edge before the first clock.
  longint bridge_release_ps, ready_ps, trigger_ps, row_ps;

  initial begin
    logic [31:0] data, i2c_status;
    int          polls;

    read_plan();
    force dut.pll_locked = 1'b1;
    force dut.usb_pll_locked = 1'b1;
    reset_n = 1'b1;
    #1;
    reset_n = 1'b0;
    release dut.pll_locked;
    release dut.usb_pll_locked;
    #999999;
    reset_n = 1'b1;
    checking = 1'b1;

    fork
      begin
        #(TIMEOUT_PS);
        fail($sformatf("%0d row records and %0d trailers by %0d us", host.rows, host.trailers,
                       TIMEOUT_PS / 1_000_000));
        finish();
      end
    join_none

    // bridge out of reset, engine ready
    wait (usb_reset_n === 1'b1);
    bridge_release_ps = $time;
    do begin
      #2000000;
      read_ok(STATUS, data);
    end while (data[9:8] !== 2'b11);
    ready_ps = $time;
    read_ok(ID, data);
    if (data !== 32'h414C_5048) fail($sformatf("ID %h", data));
    read_ok(VERSION, data);

    // registers, sensor resets, an I2C write to the narrow sensor, one trigger
    write_ok(SENSOR_CONTROL, 32'h7);
    apply_writes();
    write_ok(I2C_COMMAND, 32'h8000_0000 | (32'h10 << 23) | 32'h0000_12A7);
    write_ok(CONTROL, 32'h3);
    wait (triggers == 1);
    trigger_ps = $time;
    write_ok(CONTROL, 32'h2);

    polls = 0;
    do begin
      #20000000;
      read_ok(I2C_STATUS, i2c_status);
      polls++;
    end while (i2c_status[31] && polls < 50);
    if (i2c_status[31] || i2c_status[30]) fail($sformatf("I2C write: status %h after %0d polls", i2c_status, polls));
    if (narrow_control.memory[8'h12] !== 8'hA7) fail("I2C write: device register 12 not written");

    // first row record through the ring to the host
    wait (host.rows >= 1);
    row_ps = $time;
    read_ok(FRAME_NUMBER, data);
    read_ok(STICKY, data);
    #20000000;
    finish();
  end

  task automatic finish();
    longint total;
    total = 0;
    checking = 1'b0;
    if (memory.errors != 0) fail($sformatf("%0d SDRAM model errors", memory.errors));
    if (host.errors != 0) fail($sformatf("%0d host model errors", host.errors));
    if (memory.writes == 0 || memory.reads == 0) fail("no ring write or read reached the SDRAM");
    if (host.rows == 0) fail("no row record reached the host");
    $display("xcheck: bridge release %0d ns, engine ready %0d ns, trigger %0d ns, first row %0d ns, end %0d ns",
             bridge_release_ps / 1000, ready_ps / 1000, trigger_ps / 1000, row_ps / 1000, $time / 1000);
    $display("xcheck: SDRAM %0d commands, %0d words written, %0d read; host %0d OUT words, %0d IN words, %0d responses, %0d row records, %0d trailers",
             memory.commands, memory.writes, memory.reads, host.words_out, host.words_in, host.responses,
             host.rows, host.trailers);
    foreach (samples[g]) begin
      $display("xcheck: %0d samples, %0d unknown: %s", samples[g], unknown[g], group_name(g));
      total += unknown[g];
    end
    if (total != 0 || errors != 0) $display("xcheck: FAIL");
    else                           $display("xcheck: PASS");
    $finish;
  endtask

endmodule

// Bridge chip and host for the 32-bit FIFO bus, in the subset of
// SystemVerilog that Icarus takes. It holds TXE_N and RXF_N high while
// usb_reset_n is low.
module xcheck_host (
  input  logic       usb_clk,
  input  logic       usb_reset_n,
  inout  wire [31:0] usb_data,
  inout  wire [3:0]  usb_be,
  output logic       usb_txe_n,
  output logic       usb_rxf_n,
  input  logic       usb_wr_n,
  input  logic       usb_rd_n,
  input  logic       usb_oe_n
);

  int errors = 0, rows = 0, trailers = 0, responses = 0;
  longint words_in = 0, words_out = 0;

  initial begin
    usb_txe_n = 1'b1;
    usb_rxf_n = 1'b1;
  end

  // OUT FIFO OF THE BRIDGE
  logic [31:0] out_queue[$];
  logic        driving = 1'b0;
  logic [31:0] drive_word = '0;

  assign usb_data = driving ? drive_word : 'z;
  assign usb_be   = driving ? 4'hF : 'z;

  // TXE_N low for 24 clocks and high for 8, so the engine meets refusals.
  int phase = 0;

  always @(posedge usb_clk)
    if (usb_reset_n !== 1'b1) begin
      driving   <= 1'b0;
      usb_rxf_n <= 1'b1;
      usb_txe_n <= 1'b1;
    end else begin
      if (!usb_rd_n && !usb_rxf_n) begin
        if (!driving) begin
          $display("%t host: RD_N low while the bridge does not drive the bus", $time);
          errors++;
        end else begin
          void'(out_queue.pop_front());
          words_out++;
        end
      end
      driving    <= !usb_oe_n;
      usb_rxf_n  <= out_queue.size() == 0;
      drive_word <= out_queue.size() != 0 ? out_queue[0] : 32'hDEAD_BEEF;

      if (!usb_wr_n) begin
        if (driving) begin
          $display("%t host: WR_N low while the bridge drives the bus", $time);
          errors++;
        end else if (!usb_txe_n) begin
          take_word(usb_data);
        end
      end
      phase     = (phase + 1) % 32;
      usb_txe_n <= phase >= 24;
    end

  // IN RECORDS
  logic [31:0] header, response_word;
  int          expected = 0, taken = 0;
  bit          skipping = 1'b0;

  logic        answered [256];
  logic [7:0]  status   [256];
  logic [31:0] data     [256];
  logic [7:0]  next_tag = 8'd0;

  initial foreach (answered[i]) answered[i] = 1'b0;

  task automatic take_word(logic [31:0] word);
    words_in++;
    if (expected == 0) begin
      if (word[31:16] === 16'hA1F5 && word[7:0] == 8'd1)      expected = 488;
      else if (word[31:16] === 16'hA1F5 && word[7:0] == 8'd2) expected = 8;
      else if (word[31:16] === 16'hA1F5 && word[7:0] == 8'd3) expected = 3;
      else begin
        if (!skipping) begin
          $display("%t host: word %h where a record header was expected", $time, word);
          errors++;
        end
        skipping = 1'b1;
        return;
      end
      skipping = 1'b0;
      header   = word;
      taken    = 0;
    end
    taken++;
    if (header[7:0] == 8'd3 && taken == 2) response_word = word;
    if (header[7:0] == 8'd3 && taken == 3) begin
      answered[response_word[31:24]] = 1'b1;
      status[response_word[31:24]]   = header[15:8];
      data[response_word[31:24]]     = word;
      responses++;
    end
    if (taken == expected) begin
      if (header[7:0] == 8'd1) rows++;
      if (header[7:0] == 8'd2) trailers++;
      expected = 0;
    end
  endtask

  // REGISTER COMMANDS
  task automatic post(input logic [3:0] operation, input logic [15:0] address, input logic [31:0] value,
                      output logic [7:0] tag);
    tag = next_tag;
    next_tag++;
    answered[tag] = 1'b0;
    out_queue.push_back({operation, 4'd0, tag, address});
    out_queue.push_back(value);
  endtask

  task automatic collect(input logic [7:0] tag, output logic [7:0] response_status, output logic [31:0] value);
    for (int i = 0; i < 100_000; i++) begin
      if (answered[tag]) begin
        response_status = status[tag];
        value           = data[tag];
        return;
      end
      @(posedge usb_clk);
    end
    $display("%t host: no response for tag %h", $time, tag);
    errors++;
    response_status = 8'hFF;
    value           = 'x;
  endtask

endmodule

// SDR SDRAM with full-page bursts and sparse storage, in the subset of
// SystemVerilog that Icarus takes. It checks the power-up wait and the
// initialization order; the timing checks are those of the Verilator
// bench's model.
module xcheck_sdram #(
  parameter longint POWERUP_PS  = 200_000_000,
  parameter int     CAS_LATENCY = 3
) (
  input  logic        clk,
  input  logic        cke,
  input  logic        cs_n,
  input  logic        ras_n,
  input  logic        cas_n,
  input  logic        we_n,
  input  logic [1:0]  ba,
  input  logic [12:0] a,
  input  logic [3:0]  dqm,
  input  logic [31:0] dq_in,
  output logic [31:0] dq_out,
  output logic        dq_oe
);

  int errors = 0, commands = 0, writes = 0, reads = 0;

  // STORAGE
  // A word is kept at its bank, the low five row bits and its column, and a
  // word of another row at the same place is an error of the model.
  logic [31:0] memory [65536];
  logic [23:0] owner  [65536];
  logic        used   [65536];

  initial foreach (used[i]) used[i] = 1'b0;

  function automatic logic [15:0] place(logic [23:0] key);
    return {key[23:22], key[13:0]};
  endfunction

  function automatic logic [31:0] fetch(logic [23:0] key);
    return used[place(key)] && owner[place(key)] == key ? memory[place(key)] : {8'hEE, key};
  endfunction

  task automatic store(logic [23:0] key, logic [31:0] value);
    logic [31:0] word;
    if (used[place(key)] && owner[place(key)] != key) begin
      $display("%t sdram: storage of %h taken by %h", $time, key, owner[place(key)]);
      errors++;
    end
    word = fetch(key);
    for (int b = 0; b < 4; b++) if (!dqm[b]) word[8*b +: 8] = value[8*b +: 8];
    memory[place(key)] = word;
    owner[place(key)]  = key;
    used[place(key)]   = 1'b1;
    writes++;
  endtask

  // COMMANDS
  localparam int POWER_UP = 0, WAIT_PRECHARGE = 1, WAIT_MODE = 2, READY = 3;

  int          phase = POWER_UP;
  logic [12:0] bank_row [4];
  logic        reading = 1'b0, writing = 1'b0;
  logic [1:0]  burst_bank;
  logic [8:0]  burst_column;
  logic        pipe_valid [CAS_LATENCY];
  logic [31:0] pipe_data  [CAS_LATENCY];

  initial begin
    for (int i = 0; i < CAS_LATENCY; i++) pipe_valid[i] = 1'b0;
    dq_oe  = 1'b0;
    dq_out = '0;
  end

  task automatic violation(string what);
    $display("%t sdram: %s", $time, what);
    errors++;
  endtask

  always @(posedge clk) begin
    logic [3:0]  command;
    logic        issued;
    logic [31:0] issued_data;

    command = {cs_n, ras_n, cas_n, we_n};
    if (phase != POWER_UP && cke !== 1'b1) violation("CKE low");

    if (cke && !cs_n && command != 4'b0111) begin
      if (command == 4'b0110 || command == 4'b0101 || command == 4'b0100 || command == 4'b0011
          || command == 4'b0001 || command == 4'b0000)
        {reading, writing} = 2'b00;
      if (command == 4'b0010 && (a[10] || ba == burst_bank)) {reading, writing} = 2'b00;
    end

    if (writing) begin
      if (dqm != 4'hF) store({burst_bank, bank_row[burst_bank], burst_column}, dq_in);
      burst_column++;
    end

    issued      = 1'b0;
    issued_data = '0;
    if (reading) begin
      issued      = 1'b1;
      issued_data = fetch({burst_bank, bank_row[burst_bank], burst_column});
      burst_column++;
      reads++;
    end

    if (cke === 1'b1 && cs_n === 1'b0 && command != 4'b0111) begin
      commands++;
      if (phase == POWER_UP) begin
        if ($time < POWERUP_PS) violation("command before the power-up wait ended");
        phase = WAIT_PRECHARGE;
      end
      if (phase == WAIT_PRECHARGE && !(command == 4'b0010 && a[10]))
        violation("first command after power-up is not PRECHARGE ALL");
      case (command)
        4'b0011: begin
          if (phase != READY) violation("ACTIVE before initialization");
          bank_row[ba] = a;
        end
        4'b0101, 4'b0100: begin
          if (phase != READY) violation("READ or WRITE before initialization");
          burst_bank   = ba;
          burst_column = a[8:0];
          if (command == 4'b0101) begin
            reading     = 1'b1;
            issued      = 1'b1;
            issued_data = fetch({ba, bank_row[ba], burst_column});
            reads++;
          end else begin
            writing = 1'b1;
            if (dqm != 4'hF) store({ba, bank_row[ba], burst_column}, dq_in);
          end
          burst_column++;
        end
        4'b0010: if (phase == WAIT_PRECHARGE) phase = WAIT_MODE;
        4'b0000: begin
          if (a[6:4] != 3'(CAS_LATENCY) || a[2:0] != 3'b111) violation("mode word");
          phase = READY;
        end
        4'b0110, 4'b0001: ;
        default: violation($sformatf("command %b", command));
      endcase
    end

    // CAS latency pipeline and output timing (tAC 5.4 ns, tOH 2.5 ns)
    for (int i = CAS_LATENCY - 1; i > 0; i--) begin
      pipe_valid[i] = pipe_valid[i-1];
      pipe_data[i]  = pipe_data[i-1];
    end
    pipe_valid[0] = issued;
    pipe_data[0]  = issued_data;

    if (pipe_valid[CAS_LATENCY-1]) begin
      dq_oe  <= #2500 1'b1;
      dq_out <= #2500 32'hBADD_A7A0;
      dq_out <= #5400 pipe_data[CAS_LATENCY-1];
    end else begin
      dq_oe  <= #2500 1'b0;
    end
  end

endmodule
