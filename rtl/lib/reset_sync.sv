// Reset bridge: asserts at once, releases on the third clock edge.
module reset_sync (
  input  logic clk,
  input  logic arst,
  output logic rst
);

  (* async_reg = "true" *) logic [2:0] stages;

  always_ff @(posedge clk or posedge arst)
    if (arst) stages <= '1;
    else      stages <= {stages[1:0], 1'b0};

  assign rst = stages[2];

endmodule
