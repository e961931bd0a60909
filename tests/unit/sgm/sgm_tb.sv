// Testbench comparing the SGM aggregate with the model's vectors.
module sgm_tb;
  import alphard_pkg::*;

  localparam int NH          = NUM_HYPOTHESES;
  localparam int SIDE_BITS   = 4;
  localparam int MAX_FRAMES  = 64;
  localparam int MAX_PIXELS  = 100_000;
  localparam int ROW_GAP     = 200;                          // the smallest gap allowed
  localparam int FRAME_GAP   = 1000;
  localparam int LATENCY     = 9;                            // in_valid to out_valid

  logic clk = 1'b0, rst = 1'b1;
  logic [8:0] p1, p2;
  logic in_valid = 1'b0;
  logic [COL_BITS-1:0] in_x = '0;
  logic [ROW_BITS-1:0] in_y = '0;
  logic [NH*COST_BITS-1:0] in_cost = '0;
  logic [SIDE_BITS-1:0] in_side = '0;
  logic out_valid;
  logic [COL_BITS-1:0] out_x;
  logic [ROW_BITS-1:0] out_y;
  logic [NH*SUM_BITS-1:0] out_sum;
  logic [SIDE_BITS-1:0] out_side;

  sgm #(.SIDE_BITS(SIDE_BITS)) dut (.*);

  always #5 clk = ~clk;

  // VECTORS
  string directory;
  logic [NH*COST_BITS-1:0] cost [MAX_PIXELS];
  logic [NH*12-1:0]        expected [MAX_PIXELS];
  logic [35:0]             frame [MAX_FRAMES];
  int frames, pixels;

  function automatic int load(string name, int limit, int bits, output logic [NH*12-1:0] line [MAX_PIXELS]);
    int fd, count, code;
    logic [NH*12-1:0] value;
    fd = $fopen({directory, "/", name}, "r");
    if (fd == 0) $fatal(1, "FAIL: cannot open %s/%s", directory, name);
    count = 0;
    while (!$feof(fd)) begin
      value = '0;
      code = $fscanf(fd, "%h\n", value);
      if (code != 1) break;
      if (count >= limit) $fatal(1, "FAIL: %s has more than %0d lines", name, limit);
      if (bits < NH*12 && (value >> bits) != 0) $fatal(1, "FAIL: %s line %0d is too wide", name, count + 1);
      line[count] = value;
      count++;
    end
    $fclose(fd);
    return count;
  endfunction

  logic [NH*12-1:0] scratch [MAX_PIXELS];

  initial begin
    int count;
    if (!$value$plusargs("vectors=%s", directory)) $fatal(1, "FAIL: no +vectors=DIR");

    frames = load("frames.hex", MAX_FRAMES, 36, scratch);
    for (int i = 0; i < frames; i++) frame[i] = scratch[i][35:0];
    pixels = 0;
    for (int i = 0; i < frames; i++) pixels += int'(frame[i][35:24]) * IMAGE_WIDTH;
    if (frames == 0 || pixels > MAX_PIXELS) $fatal(1, "FAIL: bad frames.hex (%0d frames)", frames);

    count = load("cost.hex", MAX_PIXELS, NH*COST_BITS, scratch);
    if (count != pixels) $fatal(1, "FAIL: cost.hex has %0d lines, expected %0d", count, pixels);
    for (int i = 0; i < pixels; i++) cost[i] = scratch[i][NH*COST_BITS-1:0];

    count = load("sum.hex", MAX_PIXELS, NH*12, expected);
    if (count != pixels) $fatal(1, "FAIL: sum.hex has %0d lines, expected %0d", count, pixels);
  end

  // STIMULUS
  // Inputs change with non-blocking assignments after the edge, as a register would drive them
  /* verilator lint_off INITIALDLY */
  int sent = 0;
  longint sent_time [$];
  logic [COL_BITS-1:0] sent_x [MAX_PIXELS];
  logic [ROW_BITS-1:0] sent_y [MAX_PIXELS];

  initial begin
    static int index = 0;
    #1;
    repeat (4) @(posedge clk);
    rst <= 1'b0;
    repeat (10) @(posedge clk);

    for (int f = 0; f < frames; f++) begin
      p1 <= 9'(frame[f][23:12]);
      p2 <= 9'(frame[f][11:0]);
      repeat (FRAME_GAP) @(posedge clk);
      for (int y = 0; y < int'(frame[f][35:24]); y++) begin
        for (int x = 0; x < IMAGE_WIDTH; x++) begin
          in_valid <= 1'b1;
          in_x     <= COL_BITS'(x);
          in_y     <= ROW_BITS'(y);
          in_cost  <= cost[index];
          in_side  <= SIDE_BITS'(index);
          sent_time.push_back($time);
          sent_x[index] = COL_BITS'(x);
          sent_y[index] = ROW_BITS'(y);
          index++;
          @(posedge clk);
          in_valid <= 1'b0;
          in_x     <= COL_BITS'($urandom);
          in_y     <= ROW_BITS'($urandom);
          for (int d = 0; d < NH; d++) in_cost[d*COST_BITS +: COST_BITS] <= COST_BITS'($urandom);
          repeat (2) @(posedge clk);
        end
        repeat (ROW_GAP + (y % 2) * 57) @(posedge clk);
      end
    end
    sent = index;

    repeat (FRAME_GAP) @(posedge clk);
    finish_check();
  end

  /* verilator lint_on INITIALDLY */

  // CHECK
  int received = 0, errors = 0;

  always @(posedge clk) begin
    if (!rst && out_valid) begin
      longint issued;
      issued = sent_time.pop_front();
      if ($time - issued != LATENCY * 10) begin
        errors++;
        if (errors <= 10) $display("ERROR pixel %0d: latency %0d clocks", received, ($time - issued) / 10);
      end
      if (out_x != sent_x[received] || out_y != sent_y[received] || out_side != SIDE_BITS'(received)) begin
        errors++;
        if (errors <= 10) $display("ERROR pixel %0d: x %0d y %0d side %0d", received, out_x, out_y, out_side);
      end
      for (int d = 0; d < NH; d++) begin
        logic [11:0] want;
        want = expected[received][d*12 +: 12];
        if ({1'b0, out_sum[d*SUM_BITS +: SUM_BITS]} != want) begin
          errors++;
          if (errors <= 10)
            $display("ERROR pixel %0d (x %0d y %0d) h %0d: S %0d, model %0d",
                     received, out_x, out_y, d, out_sum[d*SUM_BITS +: SUM_BITS], want);
        end
      end
      received++;
    end
  end

  task automatic finish_check();
    if (received != sent || sent != pixels) begin
      errors++;
      $display("ERROR: sent %0d, received %0d, vectors %0d", sent, received, pixels);
    end
    if (errors != 0) $fatal(1, "FAIL: %0d mismatches in %0d pixels", errors, received);
    $display("PASS: %0d pixels of %0d frames, %0d hypotheses, all aggregates equal", received, frames, NH);
    $finish;
  endtask

endmodule
