// Full-rate testbench top: the engine with its pins and probes brought out to the C++ main loop.
module tb_rate (
  // CLOCKS FROM THE MAIN LOOP
  input  logic              clk_osc,
  input  logic              reset_n,
  input  logic              pll_core,
  input  logic              pll_sdram,
  input  logic              pll_capture,
  input  logic              pll_lock,
  input  logic              usb_clk,

  // SENSORS
  input  logic [2:0]        pclk,
  input  logic [2:0]        fv,
  input  logic [2:0]        lv,
  input  logic [9:0]        pixel0,
  input  logic [9:0]        pixel1,
  input  logic [9:0]        pixel2,
  output logic [2:0]        trigger,

  // SDRAM PINS
  output logic              sdram_cke,
  output logic              sdram_cs_n,
  output logic              sdram_ras_n,
  output logic              sdram_cas_n,
  output logic              sdram_we_n,
  output logic [1:0]        sdram_ba,
  output logic [12:0]       sdram_a,
  output logic [3:0]        sdram_dqm,
  output logic [31:0]       sdram_dq_seen,
  input  logic              board_drive,
  input  logic [31:0]       board_dq,

  // BRIDGE PINS
  input  logic              usb_txe_n,
  input  logic              usb_rxf_n,
  input  logic              host_drive,
  input  logic [31:0]       host_word,
  output logic [31:0]       usb_data_seen,
  output logic [3:0]        usb_be_seen,
  output logic              usb_wr_n,
  output logic              usb_rd_n,
  output logic              usb_oe_n,

  // PROBES
  output logic [3:0]        led,
  output logic [7:0]        hypotheses,
  output logic [31:0]       pll_timing [6],     // core, sdram and capture: start delay and half period in ps
  output logic              core_clock,
  output logic              sdram_clock,
  output logic              row_commit,
  output logic              row_dropped,
  output logic [31:0]       row_frame,
  output logic [15:0]       row_y,
  output logic [15:0]       row_length,
  output logic              ring_allocate,
  output logic [31:0]       ring_head_frame,
  output logic [31:0]       ring_used,
  output logic [1:0]        ring_frame_state,
  output logic [31:0]       ring_frame
);

  wire scl0, scl1, scl2, sda0, sda1, sda2;
  pullup (scl0); pullup (scl1); pullup (scl2);
  pullup (sda0); pullup (sda1); pullup (sda2);

  wire        sdram_clk;
  wire [31:0] sdram_dq;
  wire [31:0] usb_data;
  wire [3:0]  usb_be;
  wire        usb_reset_n;
  wire        sensor0_reset_n, sensor1_reset_n, sensor2_reset_n;

  assign sdram_dq      = board_drive ? board_dq : 'z;
  assign sdram_dq_seen = sdram_dq;
  assign usb_data      = host_drive ? host_word : 'z;
  assign usb_be        = host_drive ? 4'hF : 'z;
  assign usb_data_seen = usb_data;
  assign usb_be_seen   = usb_be;

  alphard_top dut (
    .clk_osc, .reset_n, .led,
    .sensor0_pclk(pclk[0]), .sensor1_pclk(pclk[1]), .sensor2_pclk(pclk[2]),
    .sensor0_data(pixel0), .sensor1_data(pixel1), .sensor2_data(pixel2),
    .sensor0_fv(fv[0]), .sensor1_fv(fv[1]), .sensor2_fv(fv[2]),
    .sensor0_lv(lv[0]), .sensor1_lv(lv[1]), .sensor2_lv(lv[2]),
    .sensor0_trigger(trigger[0]), .sensor1_trigger(trigger[1]), .sensor2_trigger(trigger[2]),
    .sensor0_reset_n, .sensor1_reset_n, .sensor2_reset_n,
    .sensor0_scl(scl0), .sensor1_scl(scl1), .sensor2_scl(scl2),
    .sensor0_sda(sda0), .sensor1_sda(sda1), .sensor2_sda(sda2),
    .sdram_clk, .sdram_cke, .sdram_cs_n, .sdram_ras_n, .sdram_cas_n, .sdram_we_n,
    .sdram_ba, .sdram_a, .sdram_dqm, .sdram_dq,
    .usb_clk, .usb_data, .usb_be, .usb_txe_n, .usb_rxf_n, .usb_wr_n, .usb_rd_n, .usb_oe_n, .usb_reset_n
  );

  assign hypotheses = 8'(alphard_pkg::NUM_HYPOTHESES);
  assign pll_timing = '{dut.pll0.OP_START, dut.pll0.OP_HALF, dut.pll0.OS_START, dut.pll0.OS_HALF,
                        dut.pll0.OS2_START, dut.pll0.OS2_HALF};

  // Records enter the output row FIFO in the core domain, and the frame
  // writer decides on ring slots in the sdram domain.
  assign core_clock       = dut.clk_core;
  assign sdram_clock      = dut.clk_sdram;
  assign row_commit       = dut.rec_commit;
  assign row_dropped      = dut.row_dropped;
  assign row_frame        = 32'(dut.pack.number);
  assign row_y            = 16'(dut.pack.row_y);
  assign row_length       = 16'(dut.rec_length);
  assign ring_allocate    = dut.ring.ring.allocate;
  assign ring_head_frame  = 32'(dut.ring.ring.head[1]);
  assign ring_used        = 32'(dut.ring.ring.used);
  assign ring_frame_state = 2'(dut.ring.ring.frame_state);
  assign ring_frame       = 32'(dut.ring.ring.cur_frame);

endmodule
