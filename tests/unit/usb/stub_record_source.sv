// Usb side of the output FIFO: records with a numbered, recomputable content.
`timescale 1ns/1ps

module stub_record_source
  import usb_tb_pkg::*;
(
  input  logic        clk,
  input  logic        rst,
  output logic        valid,
  output logic [31:0] data,
  output logic        last,
  input  logic        ready
);

  bit          enable      = 1'b0;
  int unsigned gap_percent = 20;
  int unsigned number    = 0;
  int unsigned index       = 0;
  int unsigned sent        = 0;       // whole records handed over

  assign data = record_word(number, index);
  assign last = index == record_length(number) - 1;

  // A reset flushes the FIFO, so the record in progress is abandoned and the
  // next one starts with a fresh number.
  always @(posedge clk or posedge rst)
    if (rst) begin
      valid <= 1'b0;
      if (index != 0) begin
        number <= number + 1;
        index    <= 0;
      end
    end else begin
      if (valid && ready) begin
        if (last) begin
          number <= number + 1;
          index    <= 0;
          sent     <= sent + 1;
        end else begin
          index <= index + 1;
        end
      end
      valid <= enable && ($urandom_range(99) >= gap_percent);
    end

endmodule
