// Out-of-context top: the bridge logic with fabric registers in place of the I/O cells.
module usb_ooc (
  input  logic        clk,
  input  logic        rst,
  input  logic        txe_n_pin,
  input  logic        rxf_n_pin,
  input  logic [31:0] data_pin,
  output logic        wr_n_pin,
  output logic        rd_n_pin,
  output logic        oe_n_pin,
  output logic        release_pin,
  output logic [31:0] data_out_pin,
  input  logic        record_valid,
  input  logic [31:0] record_data,
  input  logic        record_last,
  output logic        record_ready,
  output logic        soft_reset_write,
  output logic [5:0]  soft_reset_mask,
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

  logic        txe_n, rxf_n, wr_n_next, rd_n_next, oe_n_next, release_next;
  logic [31:0] data_in, data_next;
  logic        request, request_write, reply;
  logic [15:0] request_addr;
  logic [31:0] request_wdata, reply_rdata;
  logic [1:0]  reply_status;

  // I/O CELL STAND-INS
  always_ff @(posedge clk or posedge rst)
    if (rst) begin
      txe_n        <= 1'b1;
      rxf_n        <= 1'b1;
      data_in      <= '0;
      wr_n_pin     <= 1'b1;
      rd_n_pin     <= 1'b1;
      oe_n_pin     <= 1'b1;
      release_pin  <= 1'b1;
      data_out_pin <= '0;
    end else begin
      txe_n        <= txe_n_pin;
      rxf_n        <= rxf_n_pin;
      data_in      <= data_pin;
      wr_n_pin     <= wr_n_next;
      rd_n_pin     <= rd_n_next;
      oe_n_pin     <= oe_n_next;
      release_pin  <= release_next;
      data_out_pin <= data_next;
    end

  usb_link link (
    .clk, .rst,
    .txe_n, .rxf_n, .data_in,
    .wr_n_next, .rd_n_next, .oe_n_next, .release_next, .data_next,
    .record_valid, .record_data, .record_last, .record_ready,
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
