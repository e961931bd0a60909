// Testbench of the USB FIFO bridge, register crossing and soft resets.
`timescale 1ns/1ps

module tb_usb;
  import usb_tb_pkg::*;

  // CLOCKS
  logic       usb_clk;
  logic       core_clk = 1'b0, sdram_clk = 1'b0;
  logic [2:0] sensor_clk = '0;

  always #6.667 core_clk  = ~core_clk;
  always #4.0   sdram_clk = ~sdram_clk;
  always #19.84 sensor_clk[0] = ~sensor_clk[0];
  always #19.80 sensor_clk[1] = ~sensor_clk[1];
  always #19.88 sensor_clk[2] = ~sensor_clk[2];

  // RESETS AS THE TOP LEVEL MAKES THEM
  logic       board_rst = 1'b1;
  logic       usb_kick = 1'b0, core_kick = 1'b0;          // test resets
  logic       direct_usb_kick = 1'b0, direct_core_kick = 1'b0;
  logic       soft_reset_core, soft_reset_sdram, soft_reset_usb;
  logic [2:0] soft_reset_sensor;
  logic       usb_rst, core_rst, sdram_rst, direct_usb_rst, direct_core_rst;
  logic [2:0] sensor_rst;

  reset_sync usb_reset   (.clk(usb_clk),   .arst(board_rst | usb_kick | soft_reset_usb),   .rst(usb_rst));
  reset_sync core_reset  (.clk(core_clk),  .arst(board_rst | core_kick | soft_reset_core), .rst(core_rst));
  reset_sync sdram_reset (.clk(sdram_clk), .arst(board_rst | soft_reset_sdram),            .rst(sdram_rst));
  reset_sync direct_usb_reset  (.clk(usb_clk),  .arst(board_rst | direct_usb_kick),  .rst(direct_usb_rst));
  reset_sync direct_core_reset (.clk(core_clk), .arst(board_rst | direct_core_kick), .rst(direct_core_rst));

  for (genvar v = 0; v < 3; v++) begin : g_sensor
    reset_sync sensor_reset (.clk(sensor_clk[v]), .arst(board_rst | soft_reset_sensor[v]), .rst(sensor_rst[v]));
  end

  // HOST AND BRIDGE
  wire  [31:0] usb_data;
  wire  [3:0]  usb_be;
  logic        usb_txe_n, usb_rxf_n, usb_wr_n, usb_rd_n, usb_oe_n;

  usb_host_model #(.SEED(7)) host (.*);

  logic        record_valid, record_last, record_ready;
  logic [31:0] record_data;
  logic        soft_reset_write;
  logic [5:0]  soft_reset_mask;
  logic        bus_req, bus_write, bus_ack;
  logic [15:0] bus_addr;
  logic [31:0] bus_wdata, bus_rdata;
  logic [1:0]  bus_status;

  usb_bridge dut (
    .clk(usb_clk), .rst(usb_rst),
    .usb_data, .usb_be, .usb_txe_n, .usb_rxf_n, .usb_wr_n, .usb_rd_n, .usb_oe_n,
    .record_valid, .record_data, .record_last, .record_ready,
    .soft_reset_write, .soft_reset_mask,
    .core_clk, .core_rst,
    .bus_req, .bus_write, .bus_addr, .bus_wdata, .bus_ack, .bus_rdata, .bus_status
  );

  soft_reset resets (
    .clk(usb_clk), .board_rst,
    .write(soft_reset_write), .mask(soft_reset_mask),
    .core_clk, .sdram_clk, .sensor_clk,
    .soft_reset_core, .soft_reset_sdram, .soft_reset_usb, .soft_reset_sensor
  );

  stub_record_source source (
    .clk(usb_clk), .rst(usb_rst),
    .valid(record_valid), .data(record_data), .last(record_last), .ready(record_ready)
  );

  stub_register_file #(.NAME("register file")) file (
    .clk(core_clk), .rst(core_rst),
    .bus_req, .bus_write, .bus_addr, .bus_wdata, .bus_ack, .bus_rdata, .bus_status
  );

  // CROSSING DRIVEN DIRECTLY
  // A second crossing with its own resets takes requests from the testbench,
  // so a request can be placed in the first clock after a reset.
  logic        direct_request = 1'b0, direct_write = 1'b0, direct_reply;
  logic [15:0] direct_addr = '0;
  logic [31:0] direct_wdata = '0, direct_rdata;
  logic [1:0]  direct_status;
  logic        direct_bus_req, direct_bus_write, direct_bus_ack;
  logic [15:0] direct_bus_addr;
  logic [31:0] direct_bus_wdata, direct_bus_rdata;
  logic [1:0]  direct_bus_status;

  reg_crossing direct (
    .usb_clk, .usb_rst(direct_usb_rst),
    .request(direct_request), .request_write(direct_write), .request_addr(direct_addr),
    .request_wdata(direct_wdata),
    .reply(direct_reply), .reply_status(direct_status), .reply_rdata(direct_rdata),
    .core_clk, .core_rst(direct_core_rst),
    .bus_req(direct_bus_req), .bus_write(direct_bus_write), .bus_addr(direct_bus_addr),
    .bus_wdata(direct_bus_wdata), .bus_ack(direct_bus_ack), .bus_rdata(direct_bus_rdata),
    .bus_status(direct_bus_status)
  );

  stub_register_file #(.NAME("direct register file")) direct_file (
    .clk(core_clk), .rst(direct_core_rst),
    .bus_req(direct_bus_req), .bus_write(direct_bus_write), .bus_addr(direct_bus_addr),
    .bus_wdata(direct_bus_wdata), .bus_ack(direct_bus_ack), .bus_rdata(direct_bus_rdata),
    .bus_status(direct_bus_status)
  );

  // IN FIFO DRIVEN DIRECTLY
  // Frames of four rows and a trailer pass an in_fifo with its own usb reset,
  // so a reset can be placed inside a frame or between two frames.
  localparam int FRAME_ROWS = 4;

  logic        fifo_usb_kick = 1'b0, fifo_usb_rst;
  logic        fifo_in_valid = 1'b0, fifo_in_last = 1'b0, fifo_in_ready;
  logic [31:0] fifo_in_data = '0;
  logic [10:0] fifo_in_free;
  logic        fifo_valid, fifo_last, fifo_ready = 1'b0, fifo_sent = 1'b0;
  logic [31:0] fifo_data;
  logic [15:0] fifo_dropped_frames;

  reset_sync fifo_usb_reset (.clk(usb_clk), .arst(board_rst | fifo_usb_kick), .rst(fifo_usb_rst));

  // The sink takes every word at once, so a record end counts as sent a
  // clock after its pop. Frames carry the numbering epoch of the board reset.
  in_fifo direct_in (
    .sdram_clk, .sdram_rst,
    .in_valid(fifo_in_valid), .in_data(fifo_in_data), .in_last(fifo_in_last), .in_epoch(3'd1),
    .in_ready(fifo_in_ready), .in_free(fifo_in_free),
    .usb_clk, .usb_rst(fifo_usb_rst),
    .usb_valid(fifo_valid), .usb_data(fifo_data), .usb_last(fifo_last), .usb_ready(fifo_ready),
    .usb_sent(fifo_sent),
    .core_clk, .core_rst(board_rst), .dropped_frames(fifo_dropped_frames), .numbering()
  );

  typedef struct {
    int frame;
    int row;                                  // FRAME_ROWS for the trailer
  } frame_record_t;

  function automatic int frame_record_length(frame_record_t record);
    return record.row == FRAME_ROWS ? TRAILER_WORDS : ROW_WORDS;
  endfunction

  function automatic logic [31:0] frame_record_word(frame_record_t record, int index);
    case (index)
      0:       return record.row == FRAME_ROWS ? 32'hA1F5_0002 : 32'hA1F5_0001;
      1:       return 32'(record.frame);
      2:       return {16'(FRAME_ROWS), 16'(record.row)};
      default: return record_word(32'(record.frame * 8 + record.row), 32'(index));
    endcase
  endfunction

  // Source as the frame reader drives it: a record starts only with room
  // for all of it, and a refused word drops the rest.
  frame_record_t fifo_queue[$];
  frame_record_t fifo_current;
  bit            fifo_busy = 1'b0, fifo_refused = 1'b0;
  int            fifo_word = 0;

  always @(posedge sdram_clk) begin
    if (fifo_in_valid && !fifo_in_ready) fifo_refused = 1'b1;
    if (!fifo_busy && fifo_queue.size() != 0
        && int'(fifo_in_free) >= frame_record_length(fifo_queue[0]) + 2) begin
      fifo_current = fifo_queue.pop_front();
      fifo_busy    = 1'b1;
      fifo_word    = 0;
      fifo_refused = 1'b0;
    end
    if (fifo_busy) begin
      fifo_in_valid <= !fifo_refused;
      fifo_in_data  <= frame_record_word(fifo_current, fifo_word);
      fifo_in_last  <= fifo_word == frame_record_length(fifo_current) - 1;
      fifo_word++;
      if (fifo_word == frame_record_length(fifo_current)) fifo_busy = 1'b0;
    end else begin
      fifo_in_valid <= 1'b0;
      fifo_in_last  <= 1'b0;
    end
  end

  task automatic fifo_send(int frame, int first_row, int last_row);
    for (int row = first_row; row <= last_row; row++) fifo_queue.push_back('{frame, row});
  endtask

  // Sink with random stalls
  logic [31:0]   fifo_words[$];
  frame_record_t fifo_received[$];
  int            fifo_drops = 0;

  always @(posedge fifo_usb_rst) fifo_words.delete();

  always @(posedge usb_clk) begin
    fifo_ready <= $urandom_range(99) >= 20;
    fifo_sent  <= fifo_valid && fifo_ready && fifo_last;
    fifo_drops = int'(fifo_dropped_frames);
    if (fifo_valid && fifo_ready) begin
      fifo_words.push_back(fifo_data);
      if (fifo_last) begin
        automatic frame_record_t record = '{int'(fifo_words[1]), int'(fifo_words[2][15:0])};
        if (fifo_words.size() != frame_record_length(record))
          fail($sformatf("IN FIFO record frame %0d row %0d has %0d words", record.frame, record.row,
                         fifo_words.size()));
        else
          foreach (fifo_words[i])
            if (fifo_words[i] != frame_record_word(record, i)) begin
              fail($sformatf("IN FIFO record frame %0d row %0d word %0d is %h, expected %h", record.frame,
                             record.row, i, fifo_words[i], frame_record_word(record, i)));
              break;
            end
        fifo_received.push_back(record);
        fifo_words.delete();
      end
    end
  end

  task automatic fifo_wait_received(int count);
    realtime start;
    start = $realtime;
    while (fifo_received.size() < count && $realtime - start < 200us) @(posedge usb_clk);
    if (fifo_received.size() < count)
      fail($sformatf("IN FIFO: %0d records received, expected %0d", fifo_received.size(), count));
  endtask

  task automatic fifo_reset_usb();
    fifo_usb_kick = 1'b1;
    repeat (16) @(posedge usb_clk);
    fifo_usb_kick = 1'b0;
    @(negedge fifo_usb_rst);
  endtask

  task automatic fifo_expect(int from, int frame, int rows);
    if (fifo_received.size() - from != rows + 1) begin
      fail($sformatf("IN FIFO: %0d records after the reset, expected frame %0d whole", fifo_received.size() - from,
                     frame));
      return;
    end
    for (int i = 0; i <= rows; i++)
      if (fifo_received[from + i].frame != frame || fifo_received[from + i].row != i)
        fail($sformatf("IN FIFO: record %0d after the reset is frame %0d row %0d, expected frame %0d row %0d", i,
                       fifo_received[from + i].frame, fifo_received[from + i].row, frame, i));
  endtask

  // SCOREBOARD
  int          errors = 0;
  logic [31:0] expected [256];
  logic [31:0] direct_expected [256];

  task automatic fail(string message);
    $display("%t FAIL: %s", $time, message);
    errors++;
  endtask

  always @(posedge core_rst)
    for (int i = 0; i < 256; i++) expected[i] = 32'h5EED_0000 | i;

  always @(posedge direct_core_rst)
    for (int i = 0; i < 256; i++) direct_expected[i] = 32'h5EED_0000 | i;

  // Bus contention: the engine and the bridge must never drive together.
  always @(negedge usb_clk)
    if (host.driving && !dut.pads.pin_release[0]) fail("engine and bridge drive the bus together");

  // The WR_N copy of the write decision must equal the original in every clock.
  always @(posedge usb_clk)
    if (!usb_rst && dut.link.write_launch_pad != dut.link.write_launch) fail("WR_N copy differs from the write decision");

  // No transfer while the usb domain is in reset
  always @(posedge usb_clk)
    if (usb_rst && (!usb_wr_n || !usb_rd_n)) fail("WR_N or RD_N low while the usb domain is in reset");


  // RECORD CHECK
  longint last_number = -1;
  bit     gap_allowed   = 1'b1;
  int     records_checked = 0;

  always @(posedge usb_rst) gap_allowed = 1'b1;

  always @(posedge usb_clk)
    while (host.records.size() != 0) begin
      automatic logic [31:0] record[$] = host.records.pop_front();
      automatic int unsigned number = record[1];
      if (record.size() != record_length(number))
        fail($sformatf("record %0d has %0d words", number, record.size()));
      else
        foreach (record[i])
          if (record[i] != record_word(number, i)) begin
            fail($sformatf("record %0d word %0d is %h, expected %h", number, i,
                           record[i], record_word(number, i)));
            break;
          end
      if (longint'(number) <= last_number || (longint'(number) != last_number + 1 && !gap_allowed))
        fail($sformatf("record %0d follows record %0d", number, last_number));
      last_number = number;
      gap_allowed   = 1'b0;
      records_checked++;
    end

  // RESET LENGTH MONITORS
  int reset_clocks [6];
  int shortest_reset [6] = '{default: 1_000_000};
  int soft_resets_seen [6];
  logic [5:0] domain_rst_clk;
  logic [5:0] domain_rst;

  assign domain_rst_clk = {sensor_clk, usb_clk, sdram_clk, core_clk};
  assign domain_rst     = {sensor_rst, usb_rst, sdram_rst, core_rst};

  // Only pulses that a soft reset request covered are counted.
  for (genvar d = 0; d < 6; d++) begin : g_monitor
    bit soft_pulse = 1'b0;
    always @(posedge domain_rst_clk[d])
      if (domain_rst[d]) begin
        reset_clocks[d]++;
        if (resets.request[d]) soft_pulse = 1'b1;
      end else if (reset_clocks[d] != 0) begin
        if (soft_pulse) begin
          if (reset_clocks[d] < shortest_reset[d]) shortest_reset[d] = reset_clocks[d];
          soft_resets_seen[d]++;
        end
        soft_pulse      = 1'b0;
        reset_clocks[d] = 0;
      end
  end

  // BRIDGE ACCESSES
  task automatic check_read(logic [15:0] address, bit allow_reset = 1'b0);
    logic [7:0]  status;
    logic [31:0] data;
    host.transact(4'd1, address, '0, status, data);
    if (status == 8'd1 && allow_reset) return;
    if (address < 16'h0400 && address[1:0] == 0) begin
      if (status != 0 || data != expected[address[9:2]])
        fail($sformatf("read %h status %0d data %h, expected %h", address, status, data,
                       expected[address[9:2]]));
    end else if (status != 2 || data != 0)
      fail($sformatf("read of unmapped %h status %0d data %h", address, status, data));
  endtask

  task automatic write(logic [15:0] address, logic [31:0] data);
    host.reg_write(address, data);
    if (address < 16'h0400) expected[address[9:2]] = data;
  endtask

  // HANDSHAKE FLAG TIMING
  // The state of each side of the direct crossing may change only on its
  // own clock edge or at the rise of its own reset. The bench places resets
  // away from clock edges, so a change up to 0.1 ns after an edge still
  // counts as clocked.
  realtime usb_edge_at = -1.0, core_edge_at = -1.0, usb_rst_at = -1.0, core_rst_at = -1.0;
  int      unclocked_usb_flags = 0, unclocked_core_flags = 0;

  always @(posedge usb_clk) usb_edge_at = $realtime;
  always @(posedge core_clk) core_edge_at = $realtime;
  always @(posedge direct_usb_rst) usb_rst_at = $realtime;
  always @(posedge direct_core_rst) core_rst_at = $realtime;

  always @(direct.issue, direct.withdraw, direct.ack_seen, direct.usb_state)
    if (!board_rst && $realtime - usb_edge_at > 0.1 && $realtime != usb_rst_at) begin
      unclocked_usb_flags++;
      fail($sformatf("usb side of the crossing changed %0.2f ns after a usb clock edge", $realtime - usb_edge_at));
    end

  always @(direct.start, direct.req_seen, direct.core_state)
    if (!board_rst && $realtime - core_edge_at > 0.1 && $realtime != core_rst_at) begin
      unclocked_core_flags++;
      fail($sformatf("core side of the crossing changed %0.2f ns after a core clock edge", $realtime - core_edge_at));
    end

  // DIRECT ACCESSES
  int unsigned longest_direct = 0;           // core clocks from request to reply
  int          first_clock_reads = 0;

  task automatic direct_access(input bit is_write, input logic [15:0] address, input logic [31:0] data,
                               output logic [1:0] status, output logic [31:0] read_data,
                               output bit lost, input bit immediate = 1'b0);
    realtime start;
    // An immediate request is placed in the clock in which the caller
    // resumed, which is the first clock after a reset when the caller waited
    // for the reset to fall.
    if (!immediate) begin
      @(posedge usb_clk);
      #1;
    end
    direct_request = 1'b1;
    direct_write   = is_write;
    direct_addr    = address;
    direct_wdata   = data;
    @(posedge usb_clk);
    #1;
    direct_request = 1'b0;
    start = $realtime;
    lost  = 1'b0;
    forever begin
      @(posedge usb_clk);
      if (direct_reply === 1'b1) begin
        status    = direct_status;
        read_data = direct_rdata;
        break;
      end
      if (direct_usb_rst) begin
        lost = 1'b1;
        break;
      end
      if ($realtime - start > 25us) begin
        fail($sformatf("direct access to %h got no reply", address));
        lost = 1'b1;
        break;
      end
    end
    if (!lost && int'(($realtime - start) / 13.333) > longest_direct)
      longest_direct = int'(($realtime - start) / 13.333);
  endtask

  task automatic direct_check(bit is_write, logic [15:0] address, logic [31:0] data,
                              bit allow_reset, string label, bit immediate = 1'b0);
    logic [1:0]  status;
    logic [31:0] read_data;
    bit          lost;
    direct_access(is_write, address, data, status, read_data, lost, immediate);
    if (lost) begin
      fail($sformatf("%s: access lost", label));
    end else if (status == 2'd1) begin
      if (!allow_reset) fail($sformatf("%s: status 1", label));
    end else if (status != 2'd0) begin
      fail($sformatf("%s: status %0d", label, status));
    end else if (is_write) begin
      direct_expected[address[9:2]] = data;
    end else if (read_data != direct_expected[address[9:2]]) begin
      fail($sformatf("%s: read %h returned %h, expected %h", label, address, read_data,
                     direct_expected[address[9:2]]));
    end
  endtask

  // IN RATE
  // By the protocol the engine can lose one clock at the start of every
  // ready stretch and no other, when it always has words to send.
  task automatic measure_rate(int unsigned mean, int clocks, real most_lost);
    longint words, ready, stretches;
    real    lost;
    host.stall_mean = mean;
    repeat (100) @(posedge usb_clk);
    words     = host.words_in;
    ready     = host.clocks_ready;
    stretches = host.ready_stretches;
    repeat (clocks) @(posedge usb_clk);
    words     = host.words_in - words;
    ready     = host.clocks_ready - ready;
    stretches = host.ready_stretches - stretches;
    lost      = real'(ready - words) / real'(stretches);
    $display("stretches of %0d clocks on average: %0.1f MB/s offered, %0.1f MB/s taken, %0.3f clocks lost per ready stretch",
             mean, 400.0 * ready / clocks, 400.0 * words / clocks, lost);
    if (lost > most_lost)
      fail($sformatf("%0.3f clocks lost per ready stretch, at most %0.2f expected", lost, most_lost));
  endtask

  // SEQUENCE
  initial begin
    logic [7:0]  tags[$];
    logic [7:0]  tag, status;
    logic [31:0] data;
    bit          lost;
    logic [1:0]  direct_status_seen;
    longint      words_before, clocks_before;

    repeat (5) @(posedge usb_clk);
    board_rst = 1'b0;
    repeat (20) @(posedge usb_clk);
    source.enable = 1'b1;

    // REGISTER READS AND WRITES
    $display("%t reads and writes", $time);
    for (int i = 0; i < 16; i++) write(16'(16'h0080 + 4 * i), 32'hA500_0000 + i);
    for (int i = 0; i < 16; i++) check_read(16'(16'h0080 + 4 * i));
    check_read(16'h0800);
    check_read(16'h0102);
    host.transact(4'd1, 16'h000C, '0, status, data);
    if (status != 0 || data != 0) fail($sformatf("SOFT_RESET read status %0d data %h", status, data));

    // BAD OPERATIONS
    $display("%t bad operations", $time);
    for (int i = 0; i < 3; i++) begin
      automatic logic [3:0] operation = (i == 0) ? 4'd0 : (i == 1) ? 4'd3 : 4'd15;
      host.transact(operation, 16'h0004, 32'hDEAD_0000, status, data);
      if (status != 3 || data != 0) fail($sformatf("operation %0d status %0d data %h", operation, status, data));
    end
    check_read(16'h0004);

    // COMMANDS BACK TO BACK
    $display("%t commands back to back", $time);
    file.latency_max = 40;
    for (int i = 0; i < 24; i++) begin
      case (i % 4)
        0: host.post(4'd2, 16'(16'h0100 + 4 * i), 32'hB000_0000 + i, tag);
        1: host.post(4'd1, 16'(16'h0100 + 4 * (i - 1)), '0, tag);
        2: host.post(4'd7, 16'h0010, '0, tag);
        default: host.post(4'd1, 16'h2000, '0, tag);
      endcase
      tags.push_back(tag);
    end
    foreach (tags[i]) begin
      host.collect(tags[i], status, data);
      case (i % 4)
        0: if (status != 0) fail("pipelined write");
           else expected[(16'h0100 + 4 * i) >> 2] = 32'hB000_0000 + i;
        1: if (status != 0 || data != 32'hB000_0000 + i - 1) fail($sformatf("pipelined read %h", data));
        2: if (status != 3) fail("pipelined bad operation");
        default: if (status != 2) fail("pipelined unmapped read");
      endcase
    end
    tags.delete();

    // SLOW REGISTER FILE
    $display("%t slow accesses", $time);
    file.latency_max = 600;
    for (int i = 0; i < 6; i++) begin
      write(16'(16'h0200 + 4 * i), 32'hC000_0000 + i);
      check_read(16'(16'h0200 + 4 * i));
    end
    file.latency_max = 8;

    // USB RESET ALONE DURING AN ACCESS
    // The read is cut while the register file works on it, and the next read
    // reaches the engine as soon as its reset ends.
    $display("%t usb reset during an access", $time);
    file.latency_next = 500;
    host.post(4'd1, 16'h0008, '0, tag);
    wait (file.busy);
    repeat (20) @(posedge core_clk);
    usb_kick = 1'b1;
    #1;
    usb_kick = 1'b0;
    host.flush();
    host.post(4'd1, 16'h0040, '0, tag);
    host.collect(tag, status, data);
    if (status != 0 || data != expected[16'h0040 >> 2]) fail($sformatf("read after usb reset status %0d data %h", status, data));
    check_read(16'h0008);

    // USB RESET WHILE A WRITE WAITS
    file.latency_next = 300;
    host.post(4'd2, 16'h0044, 32'h1234_5678, tag);
    wait (file.busy);
    usb_kick = 1'b1;
    repeat (4) @(posedge usb_clk);
    usb_kick = 1'b0;
    host.flush();
    write(16'h0044, 32'h8765_4321);
    check_read(16'h0044);

    // CORE RESET ALONE DURING AN ACCESS
    $display("%t core reset during an access", $time);
    file.latency_next = 400;
    host.post(4'd2, 16'h0048, 32'hFFFF_0000, tag);
    wait (file.busy);
    core_kick = 1'b1;
    repeat (20) @(posedge core_clk);
    host.collect(tag, status, data);
    if (status != 1) fail($sformatf("write during core reset status %0d", status));
    host.transact(4'd1, 16'h0048, '0, status, data);
    if (status != 1 || data != 0) fail($sformatf("read while core in reset status %0d data %h", status, data));

    // Reads posted across the end of the core reset, so one of them is
    // issued in the first clock after the core side is seen out of reset.
    for (int i = 0; i < 12; i++) begin
      host.post(4'd1, 16'(16'h0080 + 4 * i), '0, tag);
      tags.push_back(tag);
    end
    repeat (6) @(posedge usb_clk);
    core_kick = 1'b0;
    foreach (tags[i]) begin
      host.collect(tags[i], status, data);
      if (status == 0 && data != expected[32 + i]) fail($sformatf("read after core reset returned %h", data));
      if (status != 0 && status != 1) fail($sformatf("read after core reset status %0d", status));
    end
    tags.delete();
    check_read(16'h0048);
    check_read(16'h0000);

    // SOFT RESETS
    $display("%t soft resets", $time);
    write(16'h0010, 32'h0000_00AA);
    host.transact(4'd2, 16'h000C, 32'h0000_003B, status, data);
    if (status != 0) fail($sformatf("SOFT_RESET write status %0d", status));
    wait (!core_rst && !resets.request[0]);
    repeat (10) @(posedge usb_clk);
    check_read(16'h0010);
    foreach (soft_resets_seen[d])
      if (d != 2 && soft_resets_seen[d] == 0) fail($sformatf("no soft reset seen in domain %0d", d));

    host.post(4'd2, 16'h000C, 32'h0000_0004, tag, 1'b0);
    wait (usb_rst);
    host.flush();
    wait (!usb_rst);
    repeat (200) @(posedge usb_clk);
    if (soft_resets_seen[2] == 0) fail("no usb soft reset seen");
    check_read(16'h0010);
    foreach (shortest_reset[d])
      if (soft_resets_seen[d] != 0 && shortest_reset[d] < 16)
        fail($sformatf("domain %0d reset for %0d clocks", d, shortest_reset[d]));

    // DIRECT CROSSING
    $display("%t crossing resets in the first clock", $time);
    for (int i = 0; i < 8; i++) direct_check(1'b1, 16'(4 * i), 32'hD000_0000 + i, 1'b0, "direct write");
    for (int i = 0; i < 8; i++) direct_check(1'b0, 16'(4 * i), '0, 1'b0, "direct read");

    // usb reset while the core holds the acknowledge
    direct_file.latency_next = 3;
    fork
      direct_access(1'b0, 16'h0004, '0, direct_status_seen, data, lost);
      begin
        wait (direct.ack);
        direct_usb_kick = 1'b1;
        #1;
        direct_usb_kick = 1'b0;
      end
    join
    if (direct_usb_rst) @(negedge direct_usb_rst);
    direct_check(1'b0, 16'h0008, '0, 1'b0, "read in the first clock after a usb reset, acknowledge held", 1'b1);

    // usb reset while the register file works
    direct_file.latency_next = 400;
    fork
      direct_access(1'b1, 16'h000C, 32'hEEEE_0000, direct_status_seen, data, lost);
      begin
        wait (direct_file.busy);
        repeat (10) @(posedge core_clk);
        direct_usb_kick = 1'b1;
        #1;
        direct_usb_kick = 1'b0;
      end
    join
    direct_expected[3] = 32'hEEEE_0000;      // performed after the reset
    if (direct_usb_rst) @(negedge direct_usb_rst);
    direct_check(1'b0, 16'h0010, '0, 1'b0, "read in the first clock after a usb reset, access in progress", 1'b1);
    direct_check(1'b0, 16'h000C, '0, 1'b0, "read of the write cut by a usb reset");

    // core reset during an access
    direct_file.latency_next = 400;
    fork
      direct_check(1'b1, 16'h0014, 32'h7777_0000, 1'b1, "write during a core reset");
      begin
        wait (direct_file.busy);
        direct_core_kick = 1'b1;
        repeat (30) @(posedge core_clk);
      end
    join
    direct_access(1'b0, 16'h0000, '0, direct_status_seen, data, lost);
    if (direct_status_seen != 1) fail("direct read while core in reset");
    direct_core_kick = 1'b0;
    if (direct_core_rst) @(negedge direct_core_rst);
    direct_check(1'b0, 16'h0018, '0, 1'b1, "read in the first clock after a core reset", 1'b1);
    direct_check(1'b0, 16'h0014, '0, 1'b0, "read after a core reset");

    // core reset while the core holds the acknowledge
    direct_file.latency_next = 3;
    fork
      direct_check(1'b0, 16'h001C, '0, 1'b1, "read with acknowledge cut by a core reset");
      begin
        wait (direct.ack);
        direct_core_kick = 1'b1;
        #1;
        direct_core_kick = 1'b0;
      end
    join
    if (direct_core_rst) @(negedge direct_core_rst);
    direct_check(1'b0, 16'h0020, '0, 1'b1, "read in the first clock after a short core reset", 1'b1);
    direct_check(1'b0, 16'h0020, '0, 1'b0, "read after a short core reset");

    // one side reset alone in a stream of reads, at any phase of either
    // clock, then a read in the first clock after the reset
    $display("%t crossing resets in mid-traffic", $time);
    for (int round = 0; round < 64; round++) begin
      bit core_side, stop, streaming;
      core_side = round % 2 == 1;
      stop      = 1'b0;
      streaming = 1'b1;
      direct_file.latency_max = 1 + round % 7;
      fork
        begin
          while (!stop) begin
            logic [15:0] address;
            address = 16'(4 * $urandom_range(15));
            direct_access(1'b0, address, '0, direct_status_seen, data, lost);
            if (!lost && direct_status_seen == 2'd0 && data != direct_expected[address[9:2]])
              fail($sformatf("read %h in mid-traffic returned %h", address, data));
            if (!lost && direct_status_seen > 2'd1)
              fail($sformatf("read in mid-traffic status %0d", direct_status_seen));
          end
          streaming = 1'b0;
        end
        begin
          #(20 + $urandom_range(300) + $urandom_range(999) / 1000.0);
          stop = 1'b1;
          if (core_side) direct_core_kick = 1'b1;
          else           direct_usb_kick = 1'b1;
          #(1 + $urandom_range(60) + $urandom_range(999) / 1000.0);
          direct_core_kick = 1'b0;
          direct_usb_kick  = 1'b0;
          if (core_side) @(negedge direct_core_rst);
          else           @(negedge direct_usb_rst);
          if (!streaming) begin
            first_clock_reads++;
            direct_check(1'b0, 16'(4 * $urandom_range(15)), '0, core_side,
                         "read in the first clock after a reset in mid-traffic", 1'b1);
          end
        end
      join
    end
    direct_file.latency_max = 8;
    $display("mid-traffic resets: %0d of 64 followed by a read in the first clock", first_clock_reads);
    if (first_clock_reads < 48) fail("too few reads in the first clock after a mid-traffic reset");
    $display("unclocked crossing changes: usb side %0d, core side %0d", unclocked_usb_flags, unclocked_core_flags);

    // IN FIFO ACROSS A USB RESET
    // Inside a frame: the rest of frame 1 reaches the FIFO after the reset
    // and is discarded, frame 2 has no row 0 and is discarded whole, frame 3
    // arrives whole, and frames 1 and 2 count once each. Between frames:
    // nothing is discarded and nothing counted.
    $display("%t IN FIFO usb resets", $time);
    begin
      int from, drops;
      fifo_send(0, 0, FRAME_ROWS);
      fifo_send(1, 0, 1);
      fifo_wait_received(FRAME_ROWS + 3);
      drops = fifo_drops;
      fifo_reset_usb();
      from = fifo_received.size();
      fifo_send(1, 2, FRAME_ROWS);
      fifo_send(2, 1, FRAME_ROWS);
      fifo_send(3, 0, FRAME_ROWS);
      fifo_wait_received(from + FRAME_ROWS + 1);
      repeat (2000) @(posedge usb_clk);
      fifo_expect(from, 3, FRAME_ROWS);
      if (fifo_drops - drops != 2)
        fail($sformatf("IN FIFO: usb reset inside a frame counted %0d frames, expected 2", fifo_drops - drops));

      drops = fifo_drops;
      fifo_reset_usb();
      from = fifo_received.size();
      fifo_send(4, 0, FRAME_ROWS);
      fifo_wait_received(from + FRAME_ROWS + 1);
      repeat (2000) @(posedge usb_clk);
      fifo_expect(from, 4, FRAME_ROWS);
      if (fifo_drops != drops)
        fail($sformatf("IN FIFO: usb reset between frames counted %0d frames", fifo_drops - drops));
      $display("%t IN FIFO: %0d records received, %0d frames counted", $time, fifo_received.size(), fifo_drops);
    end

    // IN STREAM ACROSS USB RESETS
    // A usb reset at any phase of the clock while records stream through
    // short or long ready stretches, with a read waiting at the pins when the
    // reset ends, so the engine meets both streams in its first clock.
    $display("%t IN stream usb resets", $time);
    source.gap_percent = 0;
    for (int round = 0; round < 32; round++) begin
      int records_before;
      host.stall_mean = round % 2 == 0 ? 2 : 16;
      repeat (100 + $urandom_range(600)) @(posedge usb_clk);
      #($urandom_range(9999) / 1000.0);
      usb_kick = 1'b1;
      #0.1;
      host.flush();
      host.post(4'd1, 16'(16'h0080 + 4 * (round % 16)), '0, tag);
      #($urandom_range(50) + $urandom_range(999) / 1000.0);
      usb_kick = 1'b0;
      @(negedge usb_rst);
      records_before = records_checked;
      host.collect(tag, status, data);
      if (status != 0 || data != expected[32 + round % 16])
        fail($sformatf("read in the first clock after a usb reset: status %0d data %h", status, data));
      for (int i = 0; i < 30000 && records_checked - records_before < 2; i++) @(posedge usb_clk);
      if (records_checked - records_before < 2)
        fail($sformatf("%0d records in 30,000 clocks after a usb reset", records_checked - records_before));
    end

    // HOST RATE
    // Stretches of 1 to 3 clocks ready and 2 clocks refused, then the
    // 16-clock mean of the full-rate runs.
    $display("%t host rate", $time);
    host.stall_enable  = 1'b0;
    repeat (100) @(posedge usb_clk);
    words_before  = host.words_in;
    clocks_before = host.clocks;
    repeat (5000) @(posedge usb_clk);
    $display("IN words per clock without stalls: %0.3f",
             real'(host.words_in - words_before) / real'(host.clocks - clocks_before));
    host.stall_enable = 1'b1;
    measure_rate(2, 20000, 1.02);
    measure_rate(16, 40000, 1.02);

    // Register reads against a host that is always ready: the full-rate
    // check leaves 9 clocks per read out of its lost clocks.
    host.stall_enable = 1'b0;
    repeat (100) @(posedge usb_clk);
    words_before  = host.words_in;
    clocks_before = host.clocks;
    for (int i = 0; i < 100; i++) begin
      check_read(16'(16'h0080 + 4 * (i % 16)));
      repeat (60) @(posedge usb_clk);
    end
    begin
      real turned;
      turned = real'((host.clocks - clocks_before) - (host.words_in - words_before)) / 100.0;
      $display("clocks without IN words per register read: %0.2f", turned);
      if (turned > 9.0) fail($sformatf("%0.2f clocks without IN words per register read, at most 9 expected", turned));
    end

    // RESULT
    source.enable = 1'b0;
    repeat (2000) @(posedge usb_clk);
    errors += host.errors + file.errors + direct_file.errors;
    if (records_checked < 20) fail($sformatf("only %0d records arrived", records_checked));
    $display("records checked %0d, longest direct access %0d core clocks", records_checked, longest_direct);
    $display("soft reset clocks: core %0d, sdram %0d, usb %0d, sensor %0d %0d %0d",
             shortest_reset[0], shortest_reset[1], shortest_reset[2],
             shortest_reset[3], shortest_reset[4], shortest_reset[5]);
    if (errors == 0) begin
      $display("usb: 1 passed, 0 failed");
      $finish;
    end else begin
      $display("usb: 0 passed, 1 failed (%0d errors)", errors);
      $fatal(1);
    end
  end

  initial begin
    #20ms;
    $display("usb: time limit reached");
    $fatal(1);
  end

endmodule
