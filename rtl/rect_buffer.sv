// Raw row buffer of one view: four banks by row and column parity.
module rect_buffer
  import alphard_pkg::*;
(
  input  logic clk, rst,

  // sensor side
  input  logic                raw_we,
  input  logic [ROW_BITS-1:0] raw_row,
  input  logic [COL_BITS-1:0] raw_col,
  input  logic [7:0]          raw_pixel,

  // gather side, pixels at rows v0 and v0 + 1, columns u0 and u0 + 1
  input  logic                read,
  input  logic [COL_BITS-1:0] u0,
  input  logic [ROW_BITS-1:0] v0,
  output logic [7:0]          pixel [4]   // index {row parity, column parity}
);

  localparam int SLOTS      = RAW_ROW_SLOTS / 2;
  localparam int ADDR_BITS  = 13;

  // Row pair n = 16 * h + l is reduced mod 25 as (16 * h mod 25) + l, which is
  // at most 39, so one conditional subtraction finishes it.
  function automatic logic [5:0] slot_partial(input logic [7:0] pair);
    logic [4:0] high;
    case (pair[7:4])
      4'd0:  high = 5'd0;   4'd1:  high = 5'd16;  4'd2:  high = 5'd7;   4'd3:  high = 5'd23;
      4'd4:  high = 5'd14;  4'd5:  high = 5'd5;   4'd6:  high = 5'd21;  4'd7:  high = 5'd12;
      4'd8:  high = 5'd3;   4'd9:  high = 5'd19;  4'd10: high = 5'd10;  4'd11: high = 5'd1;
      4'd12: high = 5'd17;  4'd13: high = 5'd8;   4'd14: high = 5'd24;  default: high = 5'd15;
    endcase
    return 6'(high) + 6'(pair[3:0]);
  endfunction

  function automatic logic [4:0] slot_final(input logic [5:0] partial);
    return partial >= 6'(SLOTS) ? 5'(partial - 6'(SLOTS)) : partial[4:0];
  endfunction

  // slot * 320 + word, formed as (5 * slot + word[8:6]) * 64 + word[5:0]
  function automatic logic [ADDR_BITS-1:0] word_address(input logic [4:0] slot, input logic [8:0] word);
    logic [6:0] high;
    high = 7'({slot, 2'b00}) + 7'(slot) + 7'(word[8:6]);
    return {high, word[5:0]};
  endfunction

  // WRITE PATH
  logic                  write_valid [3];
  logic                  write_row_odd [3], write_col_odd [3];
  logic [8:0]            write_column [3];
  logic [7:0]            write_data [3];
  logic [5:0]            write_partial;
  logic [4:0]            write_slot;
  logic [ADDR_BITS-1:0]  write_address;

  always_ff @(posedge clk or posedge rst)
    if (rst) begin
      write_valid[0] <= 1'b0;
      write_valid[1] <= 1'b0;
      write_valid[2] <= 1'b0;
    end else begin
      write_valid[0] <= raw_we;
      write_valid[1] <= write_valid[0];
      write_valid[2] <= write_valid[1];
    end

  always_ff @(posedge clk) begin
    write_partial    <= slot_partial(raw_row[8:1]);
    write_row_odd[0] <= raw_row[0];
    write_col_odd[0] <= raw_col[0];
    write_column[0]  <= raw_col[9:1];
    write_data[0]    <= raw_pixel;

    write_slot       <= slot_final(write_partial);
    write_row_odd[1] <= write_row_odd[0];
    write_col_odd[1] <= write_col_odd[0];
    write_column[1]  <= write_column[0];
    write_data[1]    <= write_data[0];

    write_address    <= word_address(write_slot, write_column[1]);
    write_row_odd[2] <= write_row_odd[1];
    write_col_odd[2] <= write_col_odd[1];
    write_data[2]    <= write_data[1];
  end

  // READ ADDRESS
  // The neighbour row v0 + 1 sits in the other row bank. When v0 is odd it
  // belongs to the next row pair, whose slot may wrap from 24 to 0.
  logic [1:0]           read_stage;
  logic [5:0]           read_partial;
  logic                 read_row_odd;
  logic [8:0]           column_even [2], column_odd [2];
  logic [4:0]           slot_even, slot_odd;
  logic [ADDR_BITS-1:0] read_address [4];

  always_ff @(posedge clk or posedge rst)
    if (rst)
      read_stage <= '0;
    else
      read_stage <= {read_stage[0], read};

  always_ff @(posedge clk) begin
    if (read) begin
      read_partial   <= slot_partial(v0[8:1]);
      read_row_odd   <= v0[0];
      column_even[0] <= u0[9:1] + 9'(u0[0]);
      column_odd[0]  <= u0[9:1];
    end

    if (read_stage[0]) begin
      slot_odd       <= slot_final(read_partial);
      if (!read_row_odd)
        slot_even    <= slot_final(read_partial);
      else if (read_partial >= 6'(SLOTS - 1))
        slot_even    <= 5'(read_partial - 6'(SLOTS - 1));
      else
        slot_even    <= 5'(read_partial + 6'd1);
      column_even[1] <= column_even[0];
      column_odd[1]  <= column_odd[0];
    end

    if (read_stage[1]) begin
      read_address[0] <= word_address(slot_even, column_even[1]);
      read_address[1] <= word_address(slot_even, column_odd[1]);
      read_address[2] <= word_address(slot_odd,  column_even[1]);
      read_address[3] <= word_address(slot_odd,  column_odd[1]);
    end
  end

  // BANKS
  for (genvar b = 0; b < 4; b++) begin : g_bank
    logic [7:0] memory [2**ADDR_BITS];
    logic       bank_write;

    assign bank_write = write_valid[2] && write_row_odd[2] == b[1] && write_col_odd[2] == b[0];

    always_ff @(posedge clk)
      if (bank_write)
        memory[write_address] <= write_data[2];

    always_ff @(posedge clk)
      pixel[b] <= memory[read_address[b]];
  end

endmodule
