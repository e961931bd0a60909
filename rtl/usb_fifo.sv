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

  logic [DEPTH_LOG2:0] write_ptr, read_ptr, used;

  assign used  = write_ptr - read_ptr;
  assign empty = used == '0;
  assign full  = used[DEPTH_LOG2];
  assign free  = (DEPTH_LOG2+1)'(DEPTH) - used;

  // POINTERS
  always_ff @(posedge clk or posedge rst)
    if (rst) begin
      write_ptr <= '0;
      read_ptr  <= '0;
    end else begin
      if (push && !full) write_ptr <= write_ptr + 1'b1;
      if (pop && !empty) read_ptr  <= read_ptr + 1'b1;
    end

  // STORAGE
  (* ram_style = "distributed" *) logic [WIDTH-1:0] memory [DEPTH];

  always_ff @(posedge clk)
    if (push && !full) memory[write_ptr[DEPTH_LOG2-1:0]] <= push_data;

  assign head = memory[read_ptr[DEPTH_LOG2-1:0]];

endmodule
