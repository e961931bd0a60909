// Small single-clock FIFO in LUT RAM with the head word always on the output.
module usb_fifo #(
  parameter int WIDTH      = 32,
  parameter int DEPTH_LOG2 = 4
) (
  input  logic                clk,
  input  logic                rst,
  input  logic                push,
  input  logic [WIDTH-1:0]    push_data,
  input  logic                pop,
  output logic [WIDTH-1:0]    head,
  output logic                empty,
  output logic                full,
  output logic [DEPTH_LOG2:0] free
);

  localparam int DEPTH = 1 << DEPTH_LOG2;

  logic [DEPTH_LOG2:0] write_ptr, read_ptr, used, used_next;
  logic                take, give;

  assign take      = push && !full;
  assign give      = pop && !empty;
  assign used_next = used + (DEPTH_LOG2+1)'(take) - (DEPTH_LOG2+1)'(give);
  assign free      = (DEPTH_LOG2+1)'(DEPTH) - used;

  // POINTERS AND FLAGS
  // The fill count and both flags are registers, so a flag never waits on
  // a pointer subtraction.
  always_ff @(posedge clk or posedge rst)
    if (rst) begin
      write_ptr <= '0;
      read_ptr  <= '0;
      used      <= '0;
      empty     <= 1'b1;
      full      <= 1'b0;
    end else begin
      if (take) write_ptr <= write_ptr + 1'b1;
      if (give) read_ptr  <= read_ptr + 1'b1;
      used  <= used_next;
      empty <= used_next == '0;
      full  <= used_next[DEPTH_LOG2];
    end

  // STORAGE
  (* ram_style = "distributed" *) logic [WIDTH-1:0] memory [DEPTH];

  always_ff @(posedge clk)
    if (take) memory[write_ptr[DEPTH_LOG2-1:0]] <= push_data;

  assign head = memory[read_ptr[DEPTH_LOG2-1:0]];

endmodule
