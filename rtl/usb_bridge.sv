// USB FIFO bridge: pins, IN and OUT streams and the register request crossing.
module usb_bridge (
  input  logic        clk,                  // usb
  input  logic        rst,

  // PINS
  inout  wire  [31:0] usb_data,
  inout  wire  [3:0]  usb_be,
  input  logic        usb_txe_n,
  input  logic        usb_rxf_n,
  output logic        usb_wr_n,
  output logic        usb_rd_n,
  output logic        usb_oe_n,

  // RECORDS FROM THE OUTPUT FIFO
  input  logic        record_valid,
  input  logic [31:0] record_data,
  input  logic        record_last,
  output logic        record_ready,
  output logic        record_sent,

  // SOFT RESET WRITE
  output logic        soft_reset_write,
  output logic [5:0]  soft_reset_mask,

  // CORE REGISTER BUS
  input  logic        core_clk,
  input  logic        core_rst,
  output logic        bus_req,
  output logic        bus_write,
  output logic [15:0] bus_addr,
  output logic [31:0] bus_wdata,
  input  logic        bus_ack,
  input  logic [31:0] bus_rdata,
  input  logic [1:0]  bus_status
);

  logic        txe_n, rxf_n;
  logic [31:0] data_in, data_next;
  logic        wr_n_next, rd_n_next, oe_n_next, release_next;
  logic        request, request_write, reply;
  logic [15:0] request_addr;
  logic [31:0] request_wdata, reply_rdata;
  logic [1:0]  reply_status;

  usb_pads pads (
    .clk, .rst,
    .usb_data, .usb_be, .usb_txe_n, .usb_rxf_n, .usb_wr_n, .usb_rd_n, .usb_oe_n,
    .txe_n, .rxf_n, .data_in,
    .wr_n_next, .rd_n_next, .oe_n_next, .release_next, .data_next
  );

  usb_link link (
    .clk, .rst,
    .txe_n, .rxf_n, .data_in,
    .wr_n_next, .rd_n_next, .oe_n_next, .release_next, .data_next,
    .record_valid, .record_data, .record_last, .record_ready, .record_sent,
    .request, .request_write, .request_addr, .request_wdata,
    .reply, .reply_status, .reply_rdata,
    .soft_reset_write, .soft_reset_mask
  );

  reg_crossing crossing (
    .usb_clk(clk), .usb_rst(rst),
    .request, .request_write, .request_addr, .request_wdata,
    .reply, .reply_status, .reply_rdata,
    .core_clk, .core_rst,
    .bus_req, .bus_write, .bus_addr, .bus_wdata,
    .bus_ack, .bus_rdata, .bus_status
  );

endmodule
