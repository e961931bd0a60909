// One side of the reset handshake between the two clocks of an asynchronous FIFO.
module reset_handshake (
  input  logic clk,
  input  logic rst,
  input  logic remote_down,                // request of the other side, on its clock
  input  logic remote_seen,                // the other side's copy of our request
  output logic down,                       // our request, held until answered
  output logic seen,                       // our copy of the other side's request
  output logic closed
);

  // OTHER SIDE
  logic answered;

  sync_bit request_sync (.clk, .rst, .d(remote_down), .q(seen));
  sync_bit answer_sync (.clk, .rst(1'b0), .d(remote_seen), .q(answered));

  // REQUEST
  // A reset raises the request at once unless the answer to the previous one
  // is still high. That request waits until the answer has fallen, so the
  // other side never takes an old answer for a new request.
  logic pending, set_down;

  assign set_down = rst & ~answered;

  always_ff @(posedge clk or posedge rst)
    if (rst)                   pending <= 1'b1;
    else if (down && answered) pending <= 1'b0;

  always_ff @(posedge clk or posedge set_down)
    if (set_down)      down <= 1'b1;
    else if (answered) down <= down & pending;
    else               down <= pending;

  assign closed = pending | answered | seen;

endmodule
