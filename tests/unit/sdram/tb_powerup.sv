`timescale 1ns / 1ps

module tb_powerup;

  parameter int POWERUP_CLOCKS = 2000;          // T_POWERUP_PS of the netlist at 8 ns

  logic clk = 1'b0, rst = 1'b0;
  logic power_rst;                              // board reset and PLL0 lock loss, where the controller has it

  always #4 clk = !clk;

  assign power_rst = rst;

  // DUT
  // Connected by name, so the bench also runs on a controller without a
  // separate board reset.
  logic        ready, req_ready, wr_pop, rd_valid;
  logic        req_valid = 1'b0, req_write = 1'b0;
  logic [14:0] req_page = '0;
  logic [9:0]  req_length = 10'd1;
  logic [31:0] wr_data = '0, dq_read = '0;
  logic [31:0] rd_data, dq_write;
  logic        cmd_cke, cmd_cs_n, cmd_ras_n, cmd_cas_n, cmd_we_n, dq_release;
  logic [1:0]  cmd_ba;
  logic [12:0] cmd_addr;
  logic [3:0]  cmd_dqm;

  sdram_ctrl dut (.*);

  // COMMAND WATCH
  // From each reset on, every command must be known, and only NOP or INHIBIT
  // may leave before the power-up wait has run in full since the release.
  int  errors = 0;
  int  since_release = -1;
  int  first_command = -1;
  int  sequence_seen = 0;

  task automatic fail(string text);
    if (errors < 10) $display("[%0d ns] tb_powerup: FAIL %s", $time, text);
    errors++;
  endtask

  always @(posedge rst) begin
    since_release = 0;
    first_command = -1;
  end

  always @(posedge clk) begin
    logic [3:0] command;
    command = {cmd_cs_n, cmd_ras_n, cmd_cas_n, cmd_we_n};
    if (rst) since_release = 0;
    else if (since_release >= 0) since_release++;
    if (since_release >= 0) begin
      if ((^{cmd_cke, command}) === 1'bx || cmd_cke !== 1'b1)
        fail($sformatf("unknown command %b, CKE %b, %0d clocks after the release", command, cmd_cke, since_release));
      else if (first_command < 0 && command != 4'b0111 && command != 4'b1111) begin
        first_command = since_release;
        $display("[%0d ns] tb_powerup: command %b %0d clocks after the release", $time, command, since_release);
        if (since_release < POWERUP_CLOCKS)
          fail($sformatf("command %b after %0d clocks of the %0d-clock power-up wait", command, since_release,
                         POWERUP_CLOCKS));
        else if (command != 4'b0010 || cmd_addr[10] !== 1'b1)
          fail($sformatf("first command %b is not PRECHARGE ALL", command));
      end
    end
  end

  // One run of the wait to ready, with the release at the given clock
  task automatic expect_ready(string what);
    int clocks = 0;
    while (ready !== 1'b1 && clocks < POWERUP_CLOCKS + 400) begin
      @(posedge clk);
      clocks++;
    end
    if (ready !== 1'b1) fail($sformatf("%s: not ready %0d clocks after the release", what, clocks));
    else $display("[%0d ns] tb_powerup: %s ready after %0d clocks", $time, what, clocks);
  endtask

  task automatic pulse_reset(int clocks);
    #1.3 rst = 1'b1;
    repeat (clocks) @(posedge clk);
    #1.3 rst = 1'b0;
  endtask

  // SEQUENCE
  // Every register starts unknown, and the clock runs for a while before the
  // first reset, as after configuration in a four-state simulator.
  initial begin
    repeat (20) @(posedge clk);
    pulse_reset(8);

    // a second reset 30% into the wait, then the whole wait again
    repeat (POWERUP_CLOCKS * 3 / 10) @(posedge clk);
    pulse_reset(25);
    expect_ready("reset inside the wait");
    if (first_command >= 0) sequence_seen++;

    $display("tb_powerup: %0d errors", errors);
    if (errors == 0 && sequence_seen == 1) $display("tb_powerup: PASS");
    else                                   $display("tb_powerup: FAIL");
    $finish;
  end

endmodule
