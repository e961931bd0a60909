`timescale 1ns / 1ps

module tb_sdram;

  parameter int SLOTS    = 3;
  parameter int ROWS     = 6;
  parameter int T_RCD_PS = 15000;

  localparam int ROW_WORDS     = 488;
  localparam int TRAILER_WORDS = 8;

  // CLOCKS
  logic core_clk = 0, clk = 0, clk_capture = 0, usb_clk = 0;

  always #6.6667 core_clk = ~core_clk;
  always #4 clk = ~clk;
  initial begin
    #2;
    forever #4 clk_capture = ~clk_capture;      // rises 2 ns (90 degrees) after clk
  end
  always #5.0013 usb_clk = ~usb_clk;

  logic core_rst = 0, rst = 0, power_rst = 0, usb_rst = 0;

  // DUT
  logic        rec_begin = 0, rec_we = 0, rec_commit = 0;
  logic [8:0]  rec_index = 0, rec_length = 0;
  logic [31:0] rec_data = 0;
  logic        rec_accept;
  logic [15:0] dropped_frames;
  logic        sdram_ready;
  logic        usb_valid, usb_last;
  logic        usb_ready = 0;
  logic        usb_sent = 0;
  logic [31:0] usb_data;

  logic        sdram_clk, sdram_cke, sdram_cs_n, sdram_ras_n, sdram_cas_n, sdram_we_n;
  logic [1:0]  sdram_ba;
  logic [12:0] sdram_a;
  logic [3:0]  sdram_dqm;
  wire  [31:0] sdram_dq;

  sdram_ring #(.SLOTS(SLOTS), .T_RCD_PS(T_RCD_PS)) dut (
    .core_clk, .core_rst,
    .rec_begin, .rec_accept, .rec_we, .rec_index, .rec_data, .rec_commit, .rec_length,
    .dropped_frames, .sdram_ready,
    .clk, .clk_capture, .rst, .power_rst,
    .usb_clk, .usb_rst, .usb_valid, .usb_data, .usb_last, .usb_ready, .usb_sent,
    .sdram_clk, .sdram_cke, .sdram_cs_n, .sdram_ras_n, .sdram_cas_n, .sdram_we_n,
    .sdram_ba, .sdram_a, .sdram_dqm, .sdram_dq
  );

  // BOARD
  // Outputs reach the SDRAM 4.5 ns after the I/O register (pad and trace),
  // read data reaches the input register 1.5 ns after the SDRAM pin.
  logic        mem_clk, mem_cke, mem_cs_n, mem_ras_n, mem_cas_n, mem_we_n;
  logic [1:0]  mem_ba;
  logic [12:0] mem_a;
  logic [3:0]  mem_dqm;
  logic [31:0] mem_dq_in, mem_dq_out, board_dq;
  logic        mem_dq_oe, board_oe;

  board_delay #(.DELAY(4.5), .WIDTH(1)) clock_trace (.a(sdram_clk), .y(mem_clk));
  board_delay #(.DELAY(4.5), .WIDTH(24)) command_trace (
    .a({sdram_cke, sdram_cs_n, sdram_ras_n, sdram_cas_n, sdram_we_n, sdram_ba, sdram_a, sdram_dqm}),
    .y({mem_cke, mem_cs_n, mem_ras_n, mem_cas_n, mem_we_n, mem_ba, mem_a, mem_dqm}));
  board_delay #(.DELAY(4.5), .WIDTH(32)) write_trace (.a(sdram_dq), .y(mem_dq_in));
  board_delay #(.DELAY(1.5), .WIDTH(33)) read_trace (.a({mem_dq_oe, mem_dq_out}), .y({board_oe, board_dq}));
  assign sdram_dq = board_oe ? board_dq : 32'bz;

  sdram_model model (
    .clk(mem_clk), .cke(mem_cke), .cs_n(mem_cs_n), .ras_n(mem_ras_n), .cas_n(mem_cas_n),
    .we_n(mem_we_n), .ba(mem_ba), .a(mem_a), .dqm(mem_dqm),
    .dq_in(mem_dq_in), .dq_out(mem_dq_out), .dq_oe(mem_dq_oe)
  );


  int errors = 0;

  function automatic void fail(string what);
    $display("FAIL %0t: %s", $realtime, what);
    errors++;
  endfunction

  // DQ ownership
  always @(board_oe or dut.phy.dq_tristate)
    if (board_oe && dut.phy.dq_tristate != '1) fail("FPGA and SDRAM drive DQ together");

  // The controller sets its write pop a clock ahead; it must equal the
  // decode of the state it belongs to.
  always @(posedge clk) begin
    bit decoded;
    decoded = dut.ring.controller.writing
              && ((dut.ring.controller.state.name() == "S_ACCESS" && dut.ring.controller.wait_done)
                  || (dut.ring.controller.state.name() == "S_BURST" && dut.ring.controller.burst_more));
    if (!rst && dut.ring.controller.wr_pop != decoded) fail("write pop differs from the controller state");
  end

  // The request ready is a register of the same kind.
  always @(posedge clk) begin
    bit decoded;
    decoded = dut.ring.controller.state.name() == "S_IDLE" && dut.ring.controller.wait_done
              && dut.ring.controller.rc_done && !dut.ring.controller.refresh_due;
    if (!rst && dut.ring.controller.req_ready != decoded) fail("request ready differs from the controller state");
  end

  // The writer's burst feed flag is set a clock ahead in the same way.
  always @(posedge clk) begin
    bit decoded;
    decoded = dut.ring.writer.name() == "W_BURST" && dut.ring.write_from_fifo && !dut.ring.write_broken;
    if (!rst && dut.ring.feeding != decoded) fail("burst feed differs from the writer state");
  end

  // ROW FIFO FLAG TIMING
  // The flags of each side of the row FIFO, and the lost-frame count, may
  // change only on an edge of their own clock or at the rise of their own
  // reset. The bench places resets away from clock edges, so a change up to
  // 0.1 ns after an edge still counts as clocked.
  realtime core_edge_at = -1.0, sdram_edge_at = -1.0, core_rst_at = -1.0, sdram_rst_at = -1.0;
  int      unclocked_core_flags = 0, unclocked_sdram_flags = 0;

  always @(posedge core_clk) core_edge_at = $realtime;
  always @(posedge clk) sdram_edge_at = $realtime;
  always @(posedge core_rst) core_rst_at = $realtime;
  always @(posedge rst) sdram_rst_at = $realtime;

  always @(rec_accept, dropped_frames)
    if ($realtime > 100.0 && $realtime - core_edge_at > 0.1 && $realtime != core_rst_at) begin
      unclocked_core_flags++;
      fail($sformatf("row FIFO core flag changed %0.2f ns after a core clock edge", $realtime - core_edge_at));
    end

  always @(dut.rows.rd_valid, dut.rows.rd_first, dut.rows.rd_last)
    if ($realtime > 100.0 && $realtime - sdram_edge_at > 0.1 && $realtime != sdram_rst_at) begin
      unclocked_sdram_flags++;
      fail($sformatf("row FIFO read flag changed %0.2f ns after an sdram clock edge", $realtime - sdram_edge_at));
    end

  // The reader starts a page only with room for it, so the IN FIFO refuses a
  // word only while a reset holds it.
  always @(posedge clk)
    if (dut.ring.in_valid && !dut.ring.in_ready && !dut.to_usb.crossing.wr_closed)
      fail("IN FIFO refused a word outside a reset");

  // RECORD CONTENT
  function automatic logic [31:0] record_word(int frame, int kind, int row, int index);
    logic [31:0] x;
    case (index)
      0: return 32'hA1F5_0000 | kind;
      1: return frame;
      2: return {16'(ROWS), 16'(row)};
      default: begin
        x = 32'(frame) * 32'h9E37_79B1 ^ 32'(row) * 32'h85EB_CA6B ^ 32'(index) * 32'hC2B2_AE35
          ^ 32'(kind << 28);
        x = x ^ (x >> 15);
        x = x * 32'h2C1B_3C6D;
        return x ^ (x >> 12);
      end
    endcase
  endfunction

  // +flip_expected corrupts one expected word, to show that the check can fail.
  bit flip_expected = $test$plusargs("flip_expected");

  function automatic logic [31:0] expected_word(int frame, int kind, int row, int index);
    logic [31:0] word;
    word = record_word(frame, kind, row, index);
    if (flip_expected && frame == 1 && kind == 1 && row == 2 && index == 100) word[0] = ~word[0];
    return word;
  endfunction

  typedef struct {
    int  frame;
    int  kind;
    int  row;
    int  phase;
    int  numbering;
    bit  may_lose;
    bit  received;
  } record_t;

  record_t committed[$];
  int      next_expected = 0;
  int      phase = 0;
  int      numbering = 0;                        // frame numbers restart at 1 after a core reset
  int      refused = 0;
  int      received_records = 0;
  int      lost_records = 0;

  // ROW FIFO EXIT, for the core reset rule
  int popped_records = 0;
  always @(posedge clk)
    if (dut.rd_valid && dut.rd_ready && dut.rd_last) popped_records++;

  // CORE SIDE DRIVER
  task automatic core_cycle();
    @(posedge core_clk);
    #0.1;
  endtask

  task automatic send_record(int frame, int kind, int row, bit commit, output bit accepted);
    int length;
    length = (kind == 1) ? ROW_WORDS : TRAILER_WORDS;
    rec_begin = 1;
    core_cycle();
    rec_begin = 0;
    core_cycle();
    accepted = rec_accept;
    if (!accepted) begin
      refused++;
      return;
    end
    for (int i = 0; i < length; i++) begin
      int index;
      index = (i * 7) % length;
      rec_we    = 1;
      rec_index = 9'(index);
      rec_data  = record_word(frame, kind, row, index);
      core_cycle();
      rec_we = 0;
      if ($urandom_range(9) == 0) core_cycle();
    end
    if (commit) begin
      rec_commit = 1;
      rec_length = 9'(length);
      accepted   = rec_accept;
      core_cycle();
      rec_commit = 0;
      if (accepted)
        committed.push_back('{frame: frame, kind: kind, row: row, phase: phase,
                              numbering: numbering, may_lose: 0, received: 0});
      else
        refused++;
    end
  endtask

  task automatic send_frame(int frame, int skip_row, int gap);
    bit accepted;
    for (int row = 0; row < ROWS; row++) begin
      send_record(frame, 1, row, row != skip_row, accepted);
      repeat (gap) core_cycle();
    end
    send_record(frame, 2, ROWS, 1, accepted);
    repeat (gap) core_cycle();
  endtask

  // BRIDGE AND HOST
  // Words leave the IN FIFO into a four-word bridge buffer, as in the USB
  // link, and the host takes them from there. usb_sent marks the host taking
  // the last word of a record. A usb reset loses the buffer.
  logic [32:0] bridge[$];
  logic [31:0] words[$];
  int          stall_percent = 25;
  bit          host_stopped = 0;
  bit          hold_after_trailer = 0;          // stop taking once a trailer ends in the buffer
  bit          trailer_held = 0;

  always @(posedge usb_rst) begin
    words.delete();
    bridge.delete();
  end

  always @(posedge usb_clk) begin
    logic [32:0] word;
    usb_sent  <= 1'b0;
    usb_ready <= !usb_rst && bridge.size() < 3;
    if (!usb_rst && usb_valid && usb_ready) begin
      bridge.push_back({usb_last, usb_data});
      if (hold_after_trailer && usb_last && pending_kind == 2) trailer_held = 1;
    end
    if (!usb_rst && bridge.size() != 0 && !host_stopped && !trailer_held && $urandom_range(99) >= stall_percent) begin
      word = bridge.pop_front();
      words.push_back(word[31:0]);
      if (word[32]) begin
        usb_sent <= 1'b1;
        check_record();
        words.delete();
      end
    end
  end

  // kind of the record whose words enter the bridge
  int pending_kind = 0;
  int pending_index = 0;

  always @(posedge usb_clk)
    if (usb_rst) pending_index = 0;
    else if (usb_valid && usb_ready) begin
      if (pending_index == 0) pending_kind = int'(usb_data[7:0]);
      pending_index = usb_last ? 0 : pending_index + 1;
    end

  // LOST FRAMES
  // Frames are numbered from 1 in each numbering, so the frames of the
  // current numbering without a trailer up to the last trailer received are
  // that trailer's number less the trailers received.
  int last_trailer = 0;
  int trailers_received = 0;

  function automatic int expected_dropped();
    return last_trailer - trailers_received;
  endfunction

  task automatic check_count(string where);
    #2000;
    $display("%0t: %s, dropped_frames %0d, expected %0d", $realtime, where, dropped_frames, expected_dropped());
    if (int'(dropped_frames) != expected_dropped())
      fail($sformatf("%s: dropped_frames %0d, expected %0d", where, dropped_frames, expected_dropped()));
  endtask

  task automatic new_numbering();
    numbering++;
    last_trailer = 0;
    trailers_received = 0;
  endtask

  function automatic void check_record();
    int frame, kind, row, length, found;
    kind  = int'(words[0][7:0]);
    frame = int'(words[1]);
    row   = (kind == 1) ? int'(words[2][15:0]) : ROWS;
    length = (kind == 1) ? ROW_WORDS : TRAILER_WORDS;
    received_records++;
    if (words[0][31:16] != 16'hA1F5 || !(kind inside {1, 2})) begin
      fail($sformatf("record without a header, word 0 %h, %0d words", words[0], words.size()));
      return;
    end
    if (words.size() != length) begin
      fail($sformatf("frame %0d row %0d kind %0d has %0d words", frame, row, kind, words.size()));
      return;
    end
    found = -1;
    for (int i = next_expected; i < committed.size(); i++)
      if (committed[i].frame == frame && committed[i].kind == kind && committed[i].row == row) begin
        found = i;
        break;
      end
    if (found < 0) begin
      fail($sformatf("unexpected record frame %0d row %0d kind %0d", frame, row, kind));
      return;
    end
    for (int i = next_expected; i < found; i++) begin
      lost_records++;
      if (!committed[i].may_lose && committed[i].phase != 2)
        fail($sformatf("record frame %0d row %0d kind %0d lost", committed[i].frame,
                       committed[i].row, committed[i].kind));
    end
    for (int i = 0; i < length; i++)
      if (words[i] != expected_word(frame, kind, row, i)) begin
        fail($sformatf("frame %0d row %0d word %0d is %h, expected %h", frame, row, i,
                       words[i], expected_word(frame, kind, row, i)));
        break;
      end
    committed[found].received = 1;
    next_expected = found + 1;
    if (kind == 2 && committed[found].numbering == numbering) begin
      last_trailer = frame;
      trailers_received++;
    end
  endfunction

  function automatic void allow_loss(int from);
    for (int i = from < 0 ? 0 : from; i < committed.size(); i++)
      if (!committed[i].received) committed[i].may_lose = 1;
  endfunction

  // RESET INSIDE A FRAME
  // Records of the cut frame from index cut_from on must never arrive, its
  // trailer included, and the frame must be counted once. A following frame
  // without row 0 is discarded whole and counted as well.
  int cut_frame, cut_from, cut_dropped;

  task automatic expect_cut(int frame_number, int from);
    for (int i = from; i < committed.size(); i++)
      if (committed[i].frame == frame_number) committed[i].may_lose = 1;
  endtask

  task automatic check_cut(string reset, int frame_number, int from);
    int arrived, trailers;
    arrived  = 0;
    trailers = 0;
    foreach (committed[i])
      if (committed[i].frame == frame_number && committed[i].received) begin
        if (i >= from) arrived++;
        if (committed[i].kind == 2) trailers++;
      end
    if (arrived != 0)
      fail($sformatf("%s reset: %0d records of frame %0d arrived after the reset", reset, arrived, frame_number));
    if (trailers != 0) fail($sformatf("%s reset: frame %0d delivered its trailer", reset, frame_number));
  endtask

  task automatic wait_drained(int limit_us);
    realtime deadline;
    deadline = $realtime + limit_us * 1000.0;
    while ($realtime < deadline) begin
      int pending;
      pending = 0;
      for (int i = next_expected; i < committed.size(); i++)
        if (!committed[i].may_lose && committed[i].phase != 2) pending++;
      if (pending == 0) return;
      #1000;
    end
    fail("records still missing after the drain time");
  endtask

  // Waits until the ring, the row FIFO and the USB side stay empty for 10 us.
  task automatic wait_idle(int limit_us);
    realtime deadline;
    int quiet;
    deadline = $realtime + limit_us * 1000.0;
    quiet = 0;
    while ($realtime < deadline && quiet < 10) begin
      #1000;
      if (dut.ring.used == 0 && !dut.rd_valid && !usb_valid && bridge.size() == 0) quiet++;
      else quiet = 0;
    end
    if (quiet < 10) fail("ring did not empty");
  endtask

  // An sdram reset of 16 clocks; records from index from on may be lost.
  task automatic sdram_reset(int from);
    #3.1 rst = 1;
    allow_loss(from);
    repeat (16) @(posedge clk);
    rst <= 0;
  endtask

  // Every domain at once, as the board reset does. The SDRAM keeps its pages
  // but must see the whole initialization again.
  task automatic board_reset();
    #3.1;
    rst = 1; power_rst = 1; core_rst = 1; usb_rst = 1;
    model.restart();
    allow_loss(0);
    repeat (16) @(posedge clk);
    rst <= 0; power_rst <= 0;
    @(posedge core_clk) core_rst <= 0;
    @(posedge usb_clk) usb_rst <= 0;
    wait (sdram_ready);
    new_numbering();
  endtask

  // SEQUENCE
  int frame = 1;
  int first_stored;
  int dropped_before;
  int first_after_reset;
  int retries;
  int skipped_from;

  initial begin
    bit accepted;

    #1 rst = 1; power_rst = 1; core_rst = 1; usb_rst = 1;
    #50;
    @(posedge clk) begin rst <= 0; power_rst <= 0; end
    @(posedge core_clk) core_rst <= 0;
    @(posedge usb_clk) usb_rst <= 0;

    wait (sdram_ready);
    $display("%0t: SDRAM ready", $realtime);

    // Phase 1: frames with host stalls, dropped rows skipped in reused slots
    phase = 1;
    for (int f = 0; f < 6; f++) begin
      send_frame(frame, f == 2 ? 3 : (f == 4 ? 1 : -1), 500);
      frame++;
    end
    wait_drained(200);
    if (refused != 0) fail($sformatf("%0d records refused at the paced rate", refused));
    $display("%0t: phase 1 done, %0d records received", $realtime, received_records);

    // Phase 2: host stopped, ring full, frames dropped whole
    phase = 2;
    host_stopped = 1;
    dropped_before = dropped_frames;
    for (int f = 0; f < 6; f++) begin
      send_frame(frame, -1, 300);
      frame++;
    end
    host_stopped = 0;
    for (int f = 0; f < 2; f++) begin
      send_frame(frame, -1, 300);
      frame++;
    end
    phase = 3;
    wait_drained(400);
    wait_idle(400);
    check_whole_frames();
    $display("%0t: phase 2 done, %0d frames dropped", $realtime, dropped_frames - dropped_before);

    // Phase 4: sdram reset inside a frame, then a frame without row 0
    phase = 4;
    cut_dropped = dropped_frames;
    cut_frame   = frame;
    fork
      send_frame(frame, -1, 100);
      begin
        #20000;
        #3.1 rst = 1;
        allow_loss(0);
        cut_from = committed.size();
        repeat (16) @(posedge clk);
        rst <= 0;
        $display("%0t: sdram reset released inside frame %0d", $realtime, frame);
      end
    join
    expect_cut(cut_frame, cut_from);
    frame++;
    skipped_from = committed.size();
    send_frame(frame, 0, 100);
    expect_cut(frame, skipped_from);
    frame++;
    first_after_reset = committed.size();
    send_frame(frame, -1, 100);
    frame++;
    wait_drained(200);
    check_cut("sdram", cut_frame, cut_from);
    check_cut("sdram", cut_frame + 1, skipped_from);
    check_count("sdram reset inside a frame");
    for (int i = first_after_reset; i < committed.size(); i++)
      if (!committed[i].received) fail("record of the frame after the sdram reset is missing");

    // Phase 5: sdram reset between a trailer and the next row 0, with row 0
    // begun in the first core clock after it and again until accepted
    phase = 5;
    wait_idle(200);
    dropped_before = dropped_frames;
    #3.1 rst = 1;
    repeat (16) @(posedge clk);
    rst <= 0;
    @(posedge core_clk);
    #0.1;
    first_after_reset = committed.size();
    retries = 0;
    do begin
      send_record(frame, 1, 0, 1, accepted);
      if (!accepted) retries++;
    end while (!accepted && retries < 100);
    for (int row = 1; row < ROWS; row++) send_record(frame, 1, row, 1, accepted);
    send_record(frame, 2, ROWS, 1, accepted);
    frame++;
    wait_drained(200);
    $display("%0t: row 0 refused %0d times after the sdram reset", $realtime, retries);
    if (committed.size() - first_after_reset != ROWS + 1)
      fail("frame after an sdram reset between frames was refused");
    if (dropped_frames != dropped_before)
      fail("sdram reset between frames counted a dropped frame");

    // Phase 6: usb reset inside a frame, everything not yet read is lost
    phase = 6;
    cut_dropped = dropped_frames;
    cut_frame   = frame;
    fork
      send_frame(frame, -1, 100);
      begin
        #20000;
        #3.1 usb_rst = 1;
        allow_loss(0);
        cut_from = next_expected;
        repeat (16) @(posedge usb_clk);
        usb_rst <= 0;
        $display("%0t: usb reset released inside frame %0d", $realtime, frame);
      end
    join
    expect_cut(cut_frame, cut_from);
    frame++;
    first_after_reset = committed.size();
    send_frame(frame, -1, 100);
    frame++;
    wait_drained(200);
    check_cut("usb", cut_frame, cut_from);
    check_count("usb reset inside a frame");
    for (int i = first_after_reset; i < committed.size(); i++)
      if (!committed[i].received) fail("record of the frame after the usb reset is missing");

    // Phase 7: usb reset between a trailer and the next row 0
    phase = 7;
    wait_idle(200);
    dropped_before = dropped_frames;
    #3.1 usb_rst = 1;
    repeat (16) @(posedge usb_clk);
    usb_rst <= 0;
    @(posedge usb_clk);
    first_after_reset = committed.size();
    send_frame(frame, -1, 100);
    frame++;
    wait_drained(200);
    for (int i = first_after_reset; i < committed.size(); i++)
      if (!committed[i].received) fail("record after a usb reset between frames is missing");
    if (dropped_frames != dropped_before)
      fail("usb reset between frames counted a dropped frame");

    // Phase 8: core reset mid-record, a new frame begun in the first clock after it
    phase = 8;
    send_record(frame, 1, 0, 1, accepted);
    send_record(frame, 1, 1, 1, accepted);
    fork
      send_record(frame, 1, 2, 1, accepted);
      begin
        #3000;
        #1.7 core_rst = 1;
        allow_loss(popped_records - 1);
        repeat (16) @(posedge core_clk);
        core_rst <= 0;
      end
    join_any
    disable fork;
    rec_we = 0; rec_commit = 0; rec_begin = 0;
    wait (!core_rst);
    @(posedge core_clk);
    #0.1;
    new_numbering();
    frame = 1;
    first_after_reset = committed.size();
    send_frame(frame, -1, 100);
    frame++;
    send_frame(frame, -1, 100);
    frame++;
    wait_drained(200);
    for (int i = first_after_reset; i < committed.size(); i++)
      if (!committed[i].received) fail("record committed after the core reset is missing");
    // The descriptor FIFO stays closed until its reset handshake is done, so
    // row 0 is refused and row 1, begun 100 clocks later, is the first taken.
    if (committed[first_after_reset].row != 1 || !committed[first_after_reset].received)
      fail("record begun in the first clock after the core reset was taken, or row 1 did not arrive");
    check_count("core reset");

    // Phase 9: sdram reset with whole frames stored in the ring, host stopped
    phase = 9;
    wait_idle(200);
    host_stopped = 1;
    first_stored = committed.size();
    for (int f = 0; f < 2; f++) begin
      send_frame(frame, -1, 100);
      frame++;
    end
    sdram_reset(first_stored);
    host_stopped = 0;
    #5000;
    send_frame(frame, -1, 100);
    frame++;
    wait_drained(200);
    check_count("sdram reset with whole frames in the ring");

    // Phase 10: ring full, a frame being dropped whole, then an sdram reset
    // inside that frame
    phase = 10;
    wait_idle(200);
    host_stopped = 1;
    first_stored = committed.size();
    for (int f = 0; f < SLOTS; f++) begin
      send_frame(frame, -1, 100);
      frame++;
    end
    cut_frame = frame;
    fork
      send_frame(frame, -1, 100);
      begin
        #20000;
        if (dut.ring.frame_state != 2'd2) fail("phase 10: the frame is not being dropped at the reset");
        sdram_reset(first_stored);
      end
    join
    expect_cut(cut_frame, first_stored);
    frame++;
    host_stopped = 0;
    #5000;
    send_frame(frame, -1, 100);
    frame++;
    wait_drained(200);
    check_count("sdram reset inside a frame dropped with the ring full");

    // Phase 11: usb reset while a trailer waits in the bridge
    phase = 11;
    wait_idle(200);
    hold_after_trailer = 1;
    send_frame(frame, -1, 100);
    frame++;
    wait (trailer_held);
    #3.1 usb_rst = 1;
    allow_loss(0);
    repeat (16) @(posedge usb_clk);
    usb_rst <= 0;
    hold_after_trailer = 0;
    trailer_held = 0;
    send_frame(frame, -1, 100);
    frame++;
    wait_drained(200);
    check_count("usb reset with a trailer in the bridge");

    // Phase 12: board reset, frame 1 stored and read, board reset again and
    // frame 1 again without row 2. The old row 2 of the same slot must not
    // arrive.
    phase = 12;
    wait_idle(200);
    board_reset();
    frame = 1;
    send_frame(frame, -1, 100);
    frame++;
    wait_drained(200);
    wait_idle(200);
    board_reset();
    frame = 1;
    send_frame(frame, 2, 100);
    frame++;
    send_frame(frame, -1, 100);
    frame++;
    wait_drained(200);
    check_count("board reset");

    $display("%0t: %0d records committed, %0d received, %0d lost, %0d refused, model %0d words written, %0d read",
             $realtime, committed.size(), received_records, lost_records, refused,
             model.words_written, model.words_read);
    $display("unclocked row FIFO flag changes: core %0d, sdram %0d", unclocked_core_flags, unclocked_sdram_flags);
    if (errors == 0) begin
      $display("PASS tb_sdram");
      $finish;
    end else begin
      $fatal(1, "FAIL tb_sdram: %0d errors", errors);
    end
  end

  task automatic check_whole_frames();
    int absent;
    absent = 0;
    for (int f = 0; f < frame; f++) begin
      int total, got;
      bit in_phase;
      total = 0; got = 0; in_phase = 0;
      foreach (committed[i])
        if (committed[i].frame == f) begin
          total++;
          if (committed[i].received) got++;
          if (committed[i].phase == 2) in_phase = 1;
        end
      if (in_phase && got != 0 && got != total) begin
        fail($sformatf("frame %0d arrived in part, %0d of %0d records", f, got, total));
        foreach (committed[i])
          if (committed[i].frame == f)
            $display("  row %0d kind %0d received %0d", committed[i].row, committed[i].kind, committed[i].received);
      end
      if (in_phase && got == 0) absent++;
    end
    if (absent == 0) fail("no frame was dropped with the ring full");
    if (absent != int'(dropped_frames) - dropped_before)
      fail($sformatf("%0d frames absent, dropped_frames counted %0d", absent,
                     int'(dropped_frames) - dropped_before));
  endtask

  initial begin
    #20ms;
    $fatal(1, "FAIL tb_sdram: timeout");
  end

endmodule

// Transport delay of a board trace. A delayed continuous assignment would
// swallow the 4 ns clock pulses.
module board_delay #(
  parameter realtime DELAY = 1.0,
  parameter int      WIDTH = 1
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
      begin
        #(DELAY) y = held;
      end
    join_none
  end

endmodule
