`timescale 1ns / 1ps

module tb_cdc;

  // CLOCKS
  // Two unrelated clocks whose periods drift slowly against each other.
  logic wr_clk = 0, rd_clk = 0;
  realtime wr_half = 5.0, rd_half = 3.65;

  initial forever begin
    #(wr_half) wr_clk = ~wr_clk;
    wr_half = 5.0 + 0.9 * $sin($realtime / 3100.0);
  end

  initial forever begin
    #(rd_half) rd_clk = ~rd_clk;
    rd_half = 3.65 + 1.6 * $sin($realtime / 1700.0 + 1.0);
  end

  logic wr_rst = 0, rd_rst = 0;

  // DUTS
  // One FIFO with LUT RAM, one with EBR
  logic        wr_en [2];
  logic [15:0] wr_data [2];
  logic        wr_full [2];
  logic        rd_en [2];
  logic [15:0] rd_data [2];
  logic        rd_empty [2];
  logic [4:0]  wr_free_small;
  logic [6:0]  wr_free_large;

  async_fifo #(.WIDTH(16), .DEPTH_LOG2(4)) lut_fifo (
    .wr_clk, .wr_rst, .wr_en(wr_en[0]), .wr_data(wr_data[0]), .wr_full(wr_full[0]),
    .wr_free(wr_free_small),
    .rd_clk, .rd_rst, .rd_en(rd_en[0]), .rd_data(rd_data[0]), .rd_empty(rd_empty[0])
  );

  async_fifo #(.WIDTH(16), .DEPTH_LOG2(6)) block_fifo (
    .wr_clk, .wr_rst, .wr_en(wr_en[1]), .wr_data(wr_data[1]), .wr_full(wr_full[1]),
    .wr_free(wr_free_large),
    .rd_clk, .rd_rst, .rd_en(rd_en[1]), .rd_data(rd_data[1]), .rd_empty(rd_empty[1])
  );

  int errors = 0;

  function automatic void fail(string what);
    $display("FAIL %0.2f ns: %s", $realtime, what);
    errors++;
  endfunction

  // FLAG TIMING
  // Zero-delay flags change on their own clock edge. The bench drives
  // resets 0.05 ns after an edge, so a change up to 0.1 ns after the edge
  // still counts as clocked. A change at the assertion of the side's own
  // reset is allowed, because the logic that samples the flag is reset by
  // the same signal.
  realtime wr_edge_at = -1.0, rd_edge_at = -1.0, wr_rst_at = -1.0, rd_rst_at = -1.0;
  bit      started = 0;

  always @(posedge wr_clk) wr_edge_at = $realtime;
  always @(posedge rd_clk) rd_edge_at = $realtime;
  always @(posedge wr_rst) wr_rst_at = $realtime;
  always @(posedge rd_rst) rd_rst_at = $realtime;

  function automatic bit clocked(realtime edge_at, realtime reset_at);
    return !started || ($realtime - edge_at) <= 0.1 || $realtime == reset_at;
  endfunction

  int unclocked_write_flags = 0, unclocked_read_flags = 0;

  always @(wr_full[0], wr_full[1], wr_free_small, wr_free_large)
    if (!clocked(wr_edge_at, wr_rst_at)) begin
      unclocked_write_flags++;
      fail($sformatf("write flags changed %0.2f ns after a write clock edge", $realtime - wr_edge_at));
    end

  always @(rd_empty[0], rd_empty[1])
    if (!clocked(rd_edge_at, rd_rst_at)) begin
      unclocked_read_flags++;
      fail($sformatf("read flag changed %0.2f ns after a read clock edge", $realtime - rd_edge_at));
    end

  // RESET AGES
  // Counted on each side after its edge, so the checks at an edge see the
  // state of the edges before. The age of the other side's reset is the
  // number of own edges since it rose. A side may take three edges to learn
  // of it, must refuse from the fourth for as long as that reset is high
  // and in the first edge after it, and must refuse in its own reset and in
  // the first edge after its own reset.
  int rd_age_at_wr = 1000, wr_age_at_rd = 1000;
  bit rd_high_at_wr = 0, wr_high_at_rd = 0;
  bit wr_ended = 0, rd_ended = 0;
  bit late_request = 0;                          // second reset of kind 2

  always @(posedge rd_rst) begin
    rd_age_at_wr  = 0;
    rd_high_at_wr = 1;
  end

  always @(posedge wr_rst) begin
    wr_age_at_rd  = 0;
    wr_high_at_rd = 1;
  end

  always @(negedge wr_rst) wr_ended = 1;
  always @(negedge rd_rst) rd_ended = 1;

  always @(posedge wr_clk) begin
    #0.01;
    if (rd_age_at_wr < 1000) rd_age_at_wr++;
    rd_high_at_wr = rd_rst;
    wr_ended      = 0;
  end

  always @(posedge rd_clk) begin
    #0.01;
    if (wr_age_at_rd < 1000) wr_age_at_rd++;
    wr_high_at_rd = wr_rst;
    rd_ended      = 0;
  end

  function automatic bit write_must_refuse();
    return wr_rst || wr_ended
           || (!late_request && rd_age_at_wr >= 3 && (rd_high_at_wr || rd_age_at_wr == 3));
  endfunction

  function automatic bit read_must_refuse();
    return rd_rst || rd_ended
           || (!late_request && wr_age_at_rd >= 3 && (wr_high_at_rd || wr_age_at_rd == 3));
  endfunction

  // SCOREBOARD
  // Data is a running sequence number. Without a reset every read is the
  // previous read plus one. A write reset marks the next number at once; a
  // read reset marks it after the third write edge, when the write side
  // must have closed. The first read after the mark must be that number, so
  // nothing stale survives and nothing written later is lost. Up to the
  // third read edge of a write reset the reader may still take older words
  // in order. Where a request can be raised late (kind 2) the words taken
  // meanwhile may be discarded, so a read out of order may be any word
  // written after the first reset since the last read rose.
  int  next_write  [2] = '{0, 0};
  int  last_read   [2] = '{-1, -1};
  int  restart     [2] = '{0, 0};
  bit  restarting  [2] = '{0, 0};
  bit  loose = 0;
  int  writes      [2] = '{0, 0};
  int  reads       [2] = '{0, 0};
  int  refused_writes = 0, refused_reads = 0;
  int  write_percent = 60, read_percent = 60;
  bit  writing = 1;
  bit  force_write = 0, force_read = 0;

  // +flip_expected expects a wrong value once, to show that the check can fail.
  bit flip_expected = $test$plusargs("flip_expected");

  always @(posedge wr_rst)
    for (int f = 0; f < 2; f++)
      if (!loose) begin
        restart[f]    = next_write[f];
        restarting[f] = 1;
      end

  for (genvar f = 0; f < 2; f++) begin : g_check
    int marks [$];

    function automatic int after_read(int value);
      return (value - last_read[f]) & 16'hFFFF;
    endfunction

    always @(posedge wr_rst or posedge rd_rst)
      if (loose) marks.push_back(next_write[f]);

    always @(posedge wr_clk) begin
      if (wr_en[f] && write_must_refuse()) begin
        if (wr_full[f]) refused_writes++;
        else fail($sformatf("fifo %0d took a write it must refuse (read reset age %0d)", f, rd_age_at_wr));
      end
      if (wr_en[f] && !wr_full[f]) begin
        next_write[f]++;
        writes[f]++;
      end
      if (rd_age_at_wr == 2 && !loose) begin
        restart[f]    = next_write[f];
        restarting[f] = 1;
      end
      #0.05;
      wr_en[f]   = force_write || (writing && $urandom_range(99) < write_percent);
      wr_data[f] = 16'(next_write[f]);
    end

    always @(posedge rd_clk) begin
      if (rd_en[f] && read_must_refuse()) begin
        if (rd_empty[f]) refused_reads++;
        else fail($sformatf("fifo %0d gave a word it must refuse (write reset age %0d)", f, wr_age_at_rd));
      end
      if (rd_en[f] && !rd_empty[f]) begin
        int  value;
        bit  in_order;
        value    = int'(rd_data[f]);
        in_order = last_read[f] < 0
                   || value == ((last_read[f] + 1 + int'(flip_expected && reads[f] == 1000)) & 16'hFFFF);
        reads[f]++;
        if (loose || marks.size() != 0) begin
          bit marked;
          marked = 0;
          foreach (marks[m])
            if (after_read(marks[m]) >= 1 && after_read(marks[m]) <= after_read(value)) marked = 1;
          if (!in_order && !(marked && after_read(value) < after_read(next_write[f])))
            fail($sformatf("fifo %0d read %0d after %0d with no reset between", f, value, last_read[f]));
          while (marks.size() != 0 && after_read(marks[0]) <= after_read(value)) void'(marks.pop_front());
        end else if (restarting[f] && value == (restart[f] & 16'hFFFF)) begin
          restarting[f] = 0;
        end else if (restarting[f] && !(in_order && wr_age_at_rd <= 2)) begin
          fail($sformatf("fifo %0d read %0d first after a reset, expected %0d", f, value, restart[f] & 16'hFFFF));
          restarting[f] = 0;
        end else if (!restarting[f] && !in_order) begin
          fail($sformatf("fifo %0d read %0d after %0d", f, value, last_read[f]));
        end
        last_read[f] = value;
      end
      #0.05;
      rd_en[f] = force_read || $urandom_range(99) < read_percent;
    end
  end

  // GRAY COUNTER AND PULSE CROSSINGS
  logic [15:0] count = 0, count_seen;
  logic        pulse = 0, pulse_seen;
  int          pulses_sent = 0, pulses_seen = 0;
  logic [15:0] last_seen = 0;

  gray_sync #(.WIDTH(16)) counter_crossing (
    .src_clk(wr_clk), .src_rst(wr_rst), .src_count(count),
    .dst_clk(rd_clk), .dst_rst(rd_rst), .dst_count(count_seen)
  );

  pulse_sync pulse_crossing (
    .src_clk(wr_clk), .src_rst(wr_rst), .src_pulse(pulse),
    .dst_clk(rd_clk), .dst_rst(rd_rst), .dst_pulse(pulse_seen)
  );

  int pulse_gap = 0;
  bit counting = 1;

  always @(posedge wr_clk or posedge wr_rst)
    if (wr_rst) begin
      count <= 0;
      pulse <= 0;
    end else begin
      if (counting && $urandom_range(3) == 0) count <= count + 1;
      pulse_gap++;
      pulse <= 0;
      if (counting && pulse_gap > 6 && $urandom_range(3) == 0) begin
        pulse <= 1;
        pulse_gap = 0;
        pulses_sent++;
      end
    end

  always @(posedge rd_clk) begin
    #0.05;
    if (pulse_seen) pulses_seen++;
    if (!rd_rst && !wr_rst && counting) begin
      if (count_seen < last_seen) fail($sformatf("gray count went back from %0d to %0d", last_seen, count_seen));
      if (count_seen > count) fail($sformatf("gray count %0d ahead of source %0d", count_seen, count));
    end
    last_seen = count_seen;
  end

  // RESET PULSES
  // A reset rises 0.2 to 2.0 ns after an edge of its clock and falls just
  // after a later edge.
  // The ports are accessed in the first clock of each side after it ends,
  // the other side's port only where its refusal is required.
  int first_clock_accesses = 0;

  task automatic pulse_reset(bit write_side, int clocks, bit other = 1);
    @(posedge (write_side ? wr_clk : rd_clk));
    #(0.2 + $urandom_range(1800) / 1000.0);
    if (write_side) begin
      wr_rst = 1;
      repeat (clocks) @(posedge wr_clk);
      #0.05 wr_rst = 0;
    end else begin
      rd_rst = 1;
      repeat (clocks) @(posedge rd_clk);
      #0.05 rd_rst = 0;
    end
    force_write = write_side || other;
    force_read  = !write_side || other;
    for (int f = 0; f < 2; f++) begin
      wr_en[f] = wr_en[f] || force_write;
      rd_en[f] = rd_en[f] || force_read;
    end
    fork
      begin
        @(posedge wr_clk);
        #0.01 force_write = 0;
      end
      begin
        @(posedge rd_clk);
        #0.01 force_read = 0;
      end
    join
    first_clock_accesses++;
  endtask

  int open_write_max = 0;

  task automatic wait_open();
    int clocks;
    clocks = 0;
    while (wr_full[0] || wr_full[1]) begin
      @(posedge wr_clk);
      #0.06;
      clocks++;
      if (clocks == 60) begin
        fail("write side still closed 60 write clocks after a reset");
        break;
      end
    end
    if (clocks > open_write_max) open_write_max = clocks;
  endtask

  // SEQUENCE
  // Kinds: 0 write side alone, 1 read side alone, 2 one side twice with a
  // short gap, 3 both sides overlapping, with writing stopped. The request
  // of a second reset can be raised after the first one's answer has
  // fallen, so the other port may still take words after that reset has
  // ended, and these are discarded. A burst of kind 2 rounds at the end
  // puts resets inside the handshake of the one before, where only the
  // order of the words is checked.
  task automatic reset_round(int kind, bit write_side, bit burst = 0);
    late_request = burst;
    counting     = 0;
    repeat (10) @(posedge rd_clk);
    if (pulses_seen != pulses_sent)
      fail($sformatf("%0d pulses sent, %0d seen", pulses_sent, pulses_seen));
    case (kind)
      0: pulse_reset(1, 1 + $urandom_range(7));
      1: pulse_reset(0, 1 + $urandom_range(7));
      2: begin
        loose = 1;
        pulse_reset(write_side, 1 + $urandom_range(7));
        repeat ($urandom_range(3)) @(posedge (write_side ? wr_clk : rd_clk));
        late_request = 1;
        pulse_reset(write_side, 1 + $urandom_range(4), 0);
      end
      default: begin
        writing = 0;
        fork
          pulse_reset(1, 1 + $urandom_range(9));
          begin
            #($urandom_range(60) / 2.0);
            pulse_reset(0, 1 + $urandom_range(9));
          end
        join
      end
    endcase
    repeat (8) @(posedge wr_clk);
    late_request = 0;
    writing      = 1;
    loose        = 0;
    wait_open();
    repeat (20) @(posedge rd_clk);
    if (pulses_seen != pulses_sent) fail("pulse seen across a reset");
    pulses_sent = 0;
    pulses_seen = 0;
    last_seen   = 0;
    counting    = 1;
  endtask

  initial begin
    for (int f = 0; f < 2; f++) begin
      wr_en[f] = 0; rd_en[f] = 0; wr_data[f] = 0;
    end
    #1 wr_rst = 1; rd_rst = 1;
    #40;
    @(posedge wr_clk) #0.05 wr_rst = 0;
    @(posedge rd_clk) #0.05 rd_rst = 0;
    started = 1;

    for (int round = 0; round < 96; round++) begin
      write_percent = $urandom_range(90, 10);
      read_percent  = $urandom_range(90, 10);
      #(10000 + $urandom_range(10000));
      reset_round(round % 4, round % 8 < 4);
    end

    write_percent = 90;
    read_percent  = 90;
    for (int round = 0; round < 2000; round++) begin
      #($urandom_range(200));
      reset_round(2, round % 2, 1);
    end

    // drain and compare counts
    writing      = 0;
    read_percent = 100;
    counting     = 0;
    #20000;
    for (int f = 0; f < 2; f++) begin
      if (!rd_empty[f]) fail($sformatf("fifo %0d not empty at the end", f));
      if (restarting[f] ? restart[f] != next_write[f] : ((last_read[f] + 1) & 16'hFFFF) != (next_write[f] & 16'hFFFF))
        fail($sformatf("fifo %0d lost words: last read %0d, next write %0d", f, last_read[f], next_write[f]));
    end
    if (count_seen != count) fail("gray count did not settle");
    if (pulses_seen != pulses_sent)
      fail($sformatf("%0d pulses sent, %0d seen", pulses_sent, pulses_seen));
    $display("writes %0d/%0d, reads %0d/%0d, first-clock accesses %0d, refused writes %0d, reads %0d",
             writes[0], writes[1], reads[0], reads[1], first_clock_accesses, refused_writes, refused_reads);
    $display("write side open again within %0d write clocks of the last check", open_write_max);
    $display("unclocked flag changes: write %0d, read %0d", unclocked_write_flags, unclocked_read_flags);
    if (errors == 0) begin
      $display("PASS tb_cdc");
      $finish;
    end else begin
      $fatal(1, "FAIL tb_cdc: %0d errors", errors);
    end
  end

endmodule
