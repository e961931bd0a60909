// Pipelined minimum over one group of lanes, with its index and a tag carried along.
module winner_argmin #(
  parameter int LANES      = 22,
  parameter int VALUE_BITS = 11,
  parameter int TAG_BITS   = 2,
  parameter int INDEX_BITS = $clog2(LANES)
) (
  input  logic                                   clk,
  input  logic [LANES*(TAG_BITS+VALUE_BITS)-1:0] lanes,  // {tag, value} per lane, lane 0 in the LSBs
  output logic [VALUE_BITS-1:0]                  value,
  output logic [TAG_BITS-1:0]                    tag,
  output logic [INDEX_BITS-1:0]                  index
);

  localparam int LANE_BITS  = TAG_BITS + VALUE_BITS;
  localparam int ENTRY_BITS = INDEX_BITS + LANE_BITS;

  // Two-input levels run until three entries or fewer are left, and one last node takes those
  function automatic int remaining(int levels);
    int count = LANES;
    for (int level = 0; level < levels; level++) count = (count + 1) / 2;
    return count;
  endfunction

  function automatic int pair_levels();
    int count = LANES, levels = 0;
    while (count > 3) begin
      count = (count + 1) / 2;
      levels++;
    end
    return levels;
  endfunction

  localparam int PAIR_LEVELS = pair_levels();
  localparam int LAST_COUNT  = remaining(PAIR_LEVELS);

  // TWO-INPUT LEVELS
  // The comparisons of a level share one carry chain. Ties go to the lower index, which always
  // sits on the left.
  for (genvar level = 0; level <= PAIR_LEVELS; level++) begin : tree
    localparam int NODES = remaining(level);
    logic [ENTRY_BITS-1:0] node [NODES];

    if (level == 0) begin : leaves
      for (genvar i = 0; i < NODES; i++) begin : leaf
        assign node[i] = {INDEX_BITS'(i), lanes[i*LANE_BITS +: LANE_BITS]};
      end
    end else begin : inner
      localparam int BELOW = remaining(level - 1);
      localparam int PAIRS = BELOW / 2;
      logic [PAIRS*VALUE_BITS-1:0] left_values, right_values;
      logic [PAIRS-1:0]            keep_left;

      for (genvar i = 0; i < PAIRS; i++) begin : operands
        assign left_values[i*VALUE_BITS +: VALUE_BITS]  = tree[level-1].node[2*i][VALUE_BITS-1:0];
        assign right_values[i*VALUE_BITS +: VALUE_BITS] = tree[level-1].node[2*i+1][VALUE_BITS-1:0];
      end

      winner_compare_chain #(.LANES(PAIRS), .BITS(VALUE_BITS)) compare (
        .a(right_values), .b(left_values), .at_least(keep_left)
      );

      for (genvar i = 0; i < NODES; i++) begin : pair
        if (i < PAIRS) begin : compare
          always_ff @(posedge clk)
            node[i] <= keep_left[i] ? tree[level-1].node[2*i] : tree[level-1].node[2*i+1];
        end else begin : pass
          always_ff @(posedge clk) node[i] <= tree[level-1].node[2*i];
        end
      end
    end
  end

  // LAST NODE
  logic [ENTRY_BITS-1:0] result;

  if (LAST_COUNT == 3) begin : three
    logic [ENTRY_BITS-1:0] first, second, third;
    logic [2:0] not_below;                         // second vs first, third vs first, third vs second
    logic second_below_first, third_below_first, third_below_second;

    assign first  = tree[PAIR_LEVELS].node[0];
    assign second = tree[PAIR_LEVELS].node[1];
    assign third  = tree[PAIR_LEVELS].node[2];

    winner_compare_chain #(.LANES(3), .BITS(VALUE_BITS)) compare (
      .a({third[VALUE_BITS-1:0], third[VALUE_BITS-1:0], second[VALUE_BITS-1:0]}),
      .b({second[VALUE_BITS-1:0], first[VALUE_BITS-1:0], first[VALUE_BITS-1:0]}),
      .at_least(not_below)
    );

    assign second_below_first = !not_below[0];
    assign third_below_first  = !not_below[1];
    assign third_below_second = !not_below[2];

    always_ff @(posedge clk)
      if (!second_below_first && !third_below_first) result <= first;
      else if (second_below_first && !third_below_second) result <= second;
      else result <= third;
  end else if (LAST_COUNT == 2) begin : two
    logic keep_left;

    winner_compare_chain #(.LANES(1), .BITS(VALUE_BITS)) compare (
      .a(tree[PAIR_LEVELS].node[1][VALUE_BITS-1:0]), .b(tree[PAIR_LEVELS].node[0][VALUE_BITS-1:0]),
      .at_least(keep_left)
    );

    always_ff @(posedge clk) result <= keep_left ? tree[PAIR_LEVELS].node[0] : tree[PAIR_LEVELS].node[1];
  end else begin : one
    always_ff @(posedge clk) result <= tree[PAIR_LEVELS].node[0];
  end

  assign {index, tag, value} = result;

endmodule
