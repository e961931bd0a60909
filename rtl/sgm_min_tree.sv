// Pipelined tree of two-input minima, cut into register stages.
module sgm_min_tree #(
  parameter int COUNT            = 64,
  parameter int WIDTH            = 10,
  parameter int LEVELS_PER_STAGE = 2,
  parameter int STAGES           = 3,
  parameter int OUT_COUNT        = (COUNT + 2**(LEVELS_PER_STAGE*STAGES) - 1) / 2**(LEVELS_PER_STAGE*STAGES)
) (
  input  logic                       clk,
  input  logic [COUNT*WIDTH-1:0]     in_value,
  output logic [OUT_COUNT*WIDTH-1:0] out_value
);

  localparam int LEVELS = LEVELS_PER_STAGE * STAGES;

  // Repeated halving rounds up, so level k holds ceil(COUNT / 2**k) nodes
  function automatic int remaining(int count, int levels);
    return (count + 2**levels - 1) / 2**levels;
  endfunction

  for (genvar level = 0; level <= LEVELS; level++) begin : tree
    localparam int NODES = remaining(COUNT, level);
    logic [WIDTH-1:0] node [NODES];

    if (level == 0) begin : leaves
      for (genvar i = 0; i < NODES; i++) begin : leaf
        assign node[i] = in_value[i*WIDTH +: WIDTH];
      end
    end else begin : inner
      localparam int BELOW = remaining(COUNT, level - 1);
      localparam bit REGISTERED = (level % LEVELS_PER_STAGE) == 0;

      for (genvar i = 0; i < NODES; i++) begin : pair
        logic [WIDTH-1:0] smaller;
        if (2*i + 1 < BELOW) begin : compare
          assign smaller = tree[level-1].node[2*i+1] < tree[level-1].node[2*i]
                         ? tree[level-1].node[2*i+1] : tree[level-1].node[2*i];
        end else begin : pass
          assign smaller = tree[level-1].node[2*i];
        end

        if (REGISTERED) begin : stage
          always_ff @(posedge clk) node[i] <= smaller;
        end else begin : direct
          assign node[i] = smaller;
        end
      end
    end
  end

  for (genvar i = 0; i < OUT_COUNT; i++) begin : result
    assign out_value[i*WIDTH +: WIDTH] = tree[LEVELS].node[i];
  end

endmodule
