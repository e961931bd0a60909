// SDRAM path from the output row FIFO to the USB IN stream.
module sdram_ring #(
  parameter int SLOTS        = 68,
  parameter int T_RCD_PS     = 15000,
  parameter int T_RP_PS      = 15000,
  parameter int T_RAS_PS     = 42000,
  parameter int T_RFC_PS     = 70000,
  parameter int T_POWERUP_PS = 200000000,
  parameter int T_WR_CLOCKS  = 2,
  parameter int READ_LATENCY = 6,
  parameter string ROWS_RESET_PLACE = "",       // fixed slices of the reset copies
  parameter string RING_RESET_PLACE = ""
) (
  // core domain
  input  logic        core_clk,
  input  logic        core_rst,
  input  logic        rec_begin,
  output logic        rec_accept,
  input  logic        rec_we,
  input  logic [8:0]  rec_index,
  input  logic [31:0] rec_data,
  input  logic        rec_commit,
  input  logic [8:0]  rec_length,
  output logic [15:0] dropped_frames,
  output logic        sdram_ready,

  // sdram domain
  input  logic        clk,
  input  logic        clk_capture,
  input  logic        rst,
  input  logic        power_rst,                // board reset and PLL0 lock loss only

  // usb domain
  input  logic        usb_clk,
  input  logic        usb_rst,
  output logic        usb_valid,
  output logic [31:0] usb_data,
  output logic        usb_last,
  input  logic        usb_ready,
  input  logic        usb_sent,                 // the bridge took a record's last word

  // pins
  output logic        sdram_clk,
  output logic        sdram_cke,
  output logic        sdram_cs_n,
  output logic        sdram_ras_n,
  output logic        sdram_cas_n,
  output logic        sdram_we_n,
  output logic [1:0]  sdram_ba,
  output logic [12:0] sdram_a,
  output logic [3:0]  sdram_dqm,
  inout  wire  [31:0] sdram_dq
);

  // RESET COPIES
  // The row FIFO's read side, the frame ring and the IN FIFO's write side are
  // placed apart, and a reset net spanning all three kept its driver far from
  // most of its loads. Each takes its own copy, asserted with the reset and
  // released one clock after it, all in the same clock. The placer kept a free
  // copy beside its source, so the top level can fix the two copies of the
  // SDRAM corner among their loads.
  logic rst_rows, rst_ring, rst_in;

  reset_copy #(.PLACE(ROWS_RESET_PLACE)) rows_reset (.clk, .arst(rst), .rst_in(rst), .rst_out(rst_rows));
  reset_copy #(.PLACE(RING_RESET_PLACE)) ring_reset (.clk, .arst(rst), .rst_in(rst), .rst_out(rst_ring));
  reset_copy in_reset (.clk, .arst(rst), .rst_in(rst), .rst_out(rst_in));

  // ROW FIFO
  logic        rd_valid, rd_first, rd_last, rd_ready;
  logic [31:0] rd_data;

  row_fifo rows (
    .core_clk, .core_rst,
    .rec_begin, .rec_accept, .rec_we, .rec_index, .rec_data, .rec_commit, .rec_length,
    .sdram_clk(clk), .sdram_rst(rst_rows),
    .rd_valid, .rd_data, .rd_first, .rd_last, .rd_ready
  );

  // RING
  logic        ready;
  logic        in_valid, in_last, in_ready;
  logic [2:0]  in_epoch, numbering;
  logic [31:0] in_data;
  logic [10:0] in_free;
  logic        cmd_cke, cmd_cs_n, cmd_ras_n, cmd_cas_n, cmd_we_n, dq_release;
  logic [1:0]  cmd_ba;
  logic [12:0] cmd_addr;
  logic [3:0]  cmd_dqm;
  logic [31:0] dq_write, dq_read;

  frame_ring #(
    .SLOTS       (SLOTS),
    .T_RCD_PS    (T_RCD_PS),
    .T_RP_PS     (T_RP_PS),
    .T_RAS_PS    (T_RAS_PS),
    .T_RFC_PS    (T_RFC_PS),
    .T_POWERUP_PS(T_POWERUP_PS),
    .T_WR_CLOCKS (T_WR_CLOCKS),
    .READ_LATENCY(READ_LATENCY)
  ) ring (
    .clk, .rst(rst_ring), .power_rst, .core_rst, .numbering, .ready,
    .rec_valid(rd_valid), .rec_data(rd_data), .rec_first(rd_first), .rec_last(rd_last),
    .rec_ready(rd_ready),
    .in_valid, .in_data, .in_last, .in_epoch, .in_ready, .in_free,
    .cmd_cke, .cmd_cs_n, .cmd_ras_n, .cmd_cas_n, .cmd_we_n, .cmd_ba, .cmd_addr, .cmd_dqm,
    .dq_write, .dq_release, .dq_read
  );

  sdram_phy phy (
    .clk, .clk_capture,
    .cmd_cke, .cmd_cs_n, .cmd_ras_n, .cmd_cas_n, .cmd_we_n, .cmd_ba, .cmd_addr, .cmd_dqm,
    .dq_write, .dq_release, .dq_read,
    .sdram_clk, .sdram_cke, .sdram_cs_n, .sdram_ras_n, .sdram_cas_n, .sdram_we_n,
    .sdram_ba, .sdram_a, .sdram_dqm, .sdram_dq
  );

  // USB FIFO
  // The IN FIFO also counts the lost frames, in the core domain, so the
  // count survives the sdram and usb resets that cause most losses.
  in_fifo to_usb (
    .sdram_clk(clk), .sdram_rst(rst_in),
    .in_valid, .in_data, .in_last, .in_epoch, .in_ready, .in_free,
    .usb_clk, .usb_rst, .usb_valid, .usb_data, .usb_last, .usb_ready, .usb_sent,
    .core_clk, .core_rst, .dropped_frames, .numbering
  );

  // STATUS INTO CORE
  sync_bit ready_into_core (.clk(core_clk), .rst(core_rst), .d(ready), .q(sdram_ready));

endmodule
