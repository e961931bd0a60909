// Core register file stand-in with a settable access time of up to 600 clocks.
`timescale 1ns/1ps

module stub_register_file #(
  parameter string NAME = "file"
) (
  input  logic        clk,
  input  logic        rst,
  input  logic        bus_req,
  input  logic        bus_write,
  input  logic [15:0] bus_addr,
  input  logic [31:0] bus_wdata,
  output logic        bus_ack,
  output logic [31:0] bus_rdata,
  output logic [1:0]  bus_status
);

  localparam int WORDS = 256;          // mapped at 0x0000 .. 0x03FC

  int unsigned latency_max  = 8;
  int unsigned latency_next = 0;       // access time of the next access when set
  int          errors       = 0;
  int          accesses     = 0;
  bit          busy         = 1'b0;

  logic [31:0] memory [WORDS];
  int unsigned countdown;
  logic        pending_write;
  logic [15:0] pending_addr;
  logic [31:0] pending_wdata;

  function automatic logic [31:0] reset_value(int index);
    return 32'h5EED_0000 | index;
  endfunction

  function automatic bit mapped(logic [15:0] address);
    return address < 16'h0400 && address[1:0] == 2'b00;
  endfunction

  always @(posedge clk or posedge rst)
    if (rst) begin
      for (int i = 0; i < WORDS; i++) memory[i] <= reset_value(i);
      busy    <= 1'b0;
      bus_ack <= 1'b0;
    end else begin
      bus_ack <= 1'b0;
      if (bus_req) begin
        if (busy) begin
          $display("%t %s: request while an access is in progress", $time, NAME);
          errors++;
        end else begin
          busy          <= 1'b1;
          pending_write <= bus_write;
          pending_addr  <= bus_addr;
          pending_wdata <= bus_wdata;
          countdown     <= latency_next != 0 ? latency_next : 1 + $urandom_range(latency_max - 1);
          latency_next  <= 0;
          accesses++;
        end
      end else if (busy) begin
        if (countdown > 1) begin
          countdown <= countdown - 1;
        end else begin
          busy       <= 1'b0;
          bus_ack    <= 1'b1;
          bus_status <= mapped(pending_addr) ? 2'd0 : 2'd2;
          bus_rdata  <= (!pending_write && mapped(pending_addr)) ? memory[pending_addr[9:2]] : '0;
          if (pending_write && mapped(pending_addr)) memory[pending_addr[9:2]] <= pending_wdata;
        end
      end
    end

endmodule
