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
    $display("FAIL %0.1f ns: %s", $realtime, what);
    errors++;
  endfunction

  // SCOREBOARD
  // Data is a running sequence number. Without a reset every read is the
  // previous read plus one. A reset flushes, so the next read must have been
  // written after the flush began.
  int  next_write [2] = '{0, 0};
  int  last_read  [2] = '{-1, -1};
  int  flush_mark [2] = '{0, 0};
  bit  flushed    [2] = '{0, 0};
  int  writes     [2] = '{0, 0};
  int  reads      [2] = '{0, 0};
  int  write_percent = 60, read_percent = 60;
  bit  force_write = 0, force_read = 0;
  int  first_cycle_writes = 0, first_cycle_reads = 0;

  // +flip_expected expects a wrong value once, to show that the check can fail.
  bit flip_expected = $test$plusargs("flip_expected");

  task automatic mark_flush();
    for (int f = 0; f < 2; f++) begin
      flush_mark[f] = next_write[f];
      flushed[f]    = 1;
    end
  endtask

  for (genvar f = 0; f < 2; f++) begin : g_check
    always @(posedge wr_clk) begin
      if (wr_en[f] && !wr_full[f]) begin
        next_write[f]++;
        writes[f]++;
      end
      if ((wr_rst || rd_rst) && !wr_full[f]) fail("write side open during a reset");
      #0.05;
      wr_en[f]   = !wr_rst && (force_write || $urandom_range(99) < write_percent);
      wr_data[f] = 16'(next_write[f]);
    end

    always @(posedge rd_clk) begin
      if (rd_en[f] && !rd_empty[f]) begin
        int value;
        value = int'(rd_data[f]);
        reads[f]++;
        if (flushed[f]) begin
          if (value < (flush_mark[f] & 16'hFFFF) && flush_mark[f] - value < 30000)
            fail($sformatf("fifo %0d read %0d written before the flush at %0d", f, value, flush_mark[f]));
          flushed[f] = 0;
        end else if (last_read[f] >= 0
                     && value != ((last_read[f] + 1 + int'(flip_expected && reads[f] == 1000)) & 16'hFFFF)) begin
          fail($sformatf("fifo %0d read %0d after %0d", f, value, last_read[f]));
        end
        last_read[f] = value;
      end
      if ((wr_rst || rd_rst) && !rd_empty[f]) fail("read side open during a reset");
      #0.05;
      rd_en[f] = !rd_rst && (force_read || $urandom_range(99) < read_percent);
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

  // SEQUENCE
  task automatic reset_side(bit write_side, realtime at_ns);
    counting = 0;
    repeat (10) @(posedge rd_clk);
    if (pulses_seen != pulses_sent)
      fail($sformatf("%0d pulses sent, %0d seen", pulses_sent, pulses_seen));
    #(at_ns);
    if (write_side) wr_rst = 1; else rd_rst = 1;
    mark_flush();
    if (write_side) begin
      repeat (5) @(posedge wr_clk);
      #0.05 wr_rst = 0;
      force_write = 1;                          // first clock after the reset
      @(posedge wr_clk);
      if (wr_full[0] || wr_full[1]) fail("write refused in the first clock after the write reset");
      #0.1 force_write = 0;
      first_cycle_writes++;
    end else begin
      repeat (5) @(posedge rd_clk);
      #0.05 rd_rst = 0;
      force_read = 1;
      @(posedge rd_clk);
      #0.1 force_read = 0;
      first_cycle_reads++;
    end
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

    for (int round = 0; round < 24; round++) begin
      write_percent = $urandom_range(90, 10);
      read_percent  = $urandom_range(90, 10);
      #(20000 + $urandom_range(20000));
      reset_side(round % 2 == 0, 3.3 + $urandom_range(7));
    end

    // drain and compare counts
    write_percent = 0;
    read_percent  = 100;
    counting      = 0;
    #20000;
    for (int f = 0; f < 2; f++)
      if (!rd_empty[f]) fail($sformatf("fifo %0d not empty at the end", f));
    if (count_seen != count) fail("gray count did not settle");
    if (pulses_seen != pulses_sent)
      fail($sformatf("%0d pulses sent, %0d seen", pulses_sent, pulses_seen));
    $display("writes %0d/%0d, reads %0d/%0d, first-clock writes %0d, reads %0d",
             writes[0], writes[1], reads[0], reads[1], first_cycle_writes, first_cycle_reads);
    if (errors == 0) begin
      $display("PASS tb_cdc");
      $finish;
    end else begin
      $fatal(1, "FAIL tb_cdc: %0d errors", errors);
    end
  end

endmodule
