// Four-state check of the top level from reset: no unknown value on a control output.
`timescale 1ps/1ps

module tb_xcheck;

  localparam longint CHECK_FROM_PS = 3_000_000;     // PLL lock at 2 us, core reset released after it
  localparam int     CORE_CLOCKS   = 4000;
  localparam longint CORE_PS       = 13_333;

  // CLOCKS AND BOARD RESET
  logic       clk_osc = 1'b0, usb_clk = 1'b0, reset_n;
  logic [2:0] pclk = '0;

  always #20000 clk_osc = !clk_osc;
  always #5000  usb_clk = !usb_clk;
  always #19841 pclk[0] = !pclk[0];
  always #19838 pclk[1] = !pclk[1];
  always #19843 pclk[2] = !pclk[2];

  // PINS
  wire  [3:0]  led;
  wire         trigger0, trigger1, trigger2, sensor0_reset_n, sensor1_reset_n, sensor2_reset_n;
  wire         scl0, scl1, scl2, sda0, sda1, sda2;
  wire         sdram_clk, sdram_cke, sdram_cs_n, sdram_ras_n, sdram_cas_n, sdram_we_n;
  wire  [1:0]  sdram_ba;
  wire  [12:0] sdram_a;
  wire  [3:0]  sdram_dqm;
  wire  [31:0] sdram_dq, usb_data;
  wire  [3:0]  usb_be;
  wire         usb_wr_n, usb_rd_n, usb_oe_n, usb_reset_n;

  pullup (scl0); pullup (scl1); pullup (scl2);
  pullup (sda0); pullup (sda1); pullup (sda2);

  // Sensors idle with FV low, the bridge has nothing to send and no room.
  alphard_top dut (
    .clk_osc, .reset_n, .led,
    .sensor0_pclk(pclk[0]), .sensor1_pclk(pclk[1]), .sensor2_pclk(pclk[2]),
    .sensor0_data(10'd0), .sensor1_data(10'd0), .sensor2_data(10'd0),
    .sensor0_fv(1'b0), .sensor1_fv(1'b0), .sensor2_fv(1'b0),
    .sensor0_lv(1'b0), .sensor1_lv(1'b0), .sensor2_lv(1'b0),
    .sensor0_trigger(trigger0), .sensor1_trigger(trigger1), .sensor2_trigger(trigger2),
    .sensor0_reset_n, .sensor1_reset_n, .sensor2_reset_n,
    .sensor0_scl(scl0), .sensor1_scl(scl1), .sensor2_scl(scl2),
    .sensor0_sda(sda0), .sensor1_sda(sda1), .sensor2_sda(sda2),
    .sdram_clk, .sdram_cke, .sdram_cs_n, .sdram_ras_n, .sdram_cas_n, .sdram_we_n,
    .sdram_ba, .sdram_a, .sdram_dqm, .sdram_dq,
    .usb_clk, .usb_data, .usb_be, .usb_txe_n(1'b1), .usb_rxf_n(1'b1),
    .usb_wr_n, .usb_rd_n, .usb_oe_n, .usb_reset_n
  );

  // CONTROL OUTPUTS
  // A data or address bus is checked only while it carries something: the
  // USB data and byte enables with WR_N low, the SDRAM data bits that are
  // driven while a byte mask is open, the SDRAM address with a command
  // other than NOP or inhibit.
  int samples = 0, unknown = 0;

  function automatic int unknown_bits(input logic [31:0] value, input int width);
    int count = 0;
    for (int i = 0; i < width; i++)
      if (value[i] === 1'bx || value[i] === 1'bz) count++;
    return count;
  endfunction

  task automatic report(string name, logic [31:0] value, int width);
    int found;
    found = unknown_bits(value, width);
    if (found != 0 && unknown < 40)
      $display("[%0t ns] xcheck: %s = %b", $time / 1000, name, value[12:0]);
    if (found != 0) unknown++;
  endtask

  task automatic sample();
    logic command;
    samples++;
    report("led", 32'(led), 4);
    report("sensor_trigger", {trigger2, trigger1, trigger0}, 3);
    report("sensor_reset_n", {sensor2_reset_n, sensor1_reset_n, sensor0_reset_n}, 3);
    for (int i = 0; i < 6; i++)
      if ({scl0, scl1, scl2, sda0, sda1, sda2} >> i === 1'bx) report("i2c", 32'bx, 1);
    report("sdram_clk", 32'(sdram_clk), 1);
    report("sdram_command", {sdram_cke, sdram_cs_n, sdram_ras_n, sdram_cas_n, sdram_we_n}, 5);
    report("sdram_dqm", 32'(sdram_dqm), 4);
    command = sdram_cke === 1'b1 && sdram_cs_n === 1'b0 && {sdram_ras_n, sdram_cas_n, sdram_we_n} !== 3'b111;
    if (command) report("sdram_address", {sdram_ba, sdram_a}, 15);
    for (int b = 0; b < 4; b++)
      if (sdram_dqm[b] === 1'b0)
        for (int i = 8 * b; i < 8 * b + 8; i++)
          if (sdram_dq[i] === 1'bx) report("sdram_dq", 32'bx, 1);
    report("usb_strobes", {usb_wr_n, usb_rd_n, usb_oe_n, usb_reset_n}, 4);
    if (usb_wr_n === 1'b0) begin
      report("usb_data", usb_data, 32);
      report("usb_be", 32'(usb_be), 4);
    end
  endtask

  // The reset edge at time zero can be lost to the order in which the
  // processes start, and a flip-flop without reset that samples the
  // unknown state at the first clock stays unknown. The PLL locks are held
  // high for one picosecond, so the board reset gives every reset
  // synchronizer a clean edge before the first clock.
  int clocks = CORE_CLOCKS;

  initial begin
    if ($value$plusargs("clocks=%d", clocks)) ;
    force dut.pll_locked = 1'b1;
    force dut.usb_pll_locked = 1'b1;
    reset_n = 1'b1;
    #1;
    reset_n = 1'b0;
    release dut.pll_locked;
    release dut.usb_pll_locked;
    #999999;
    reset_n = 1'b1;
    #(CHECK_FROM_PS - 1000000);
    repeat (clocks * 4) begin
      sample();
      #(CORE_PS / 4);
    end
    $display("xcheck: %0d samples over %0d core clocks from %0d ns, %0d with unknown control outputs",
             samples, clocks, CHECK_FROM_PS / 1000, unknown);
    if (unknown != 0) $display("xcheck: FAIL");
    else              $display("xcheck: PASS");
    $finish;
  end

endmodule
