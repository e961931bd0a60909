// Pipelined tree of two-input minima, cut into register stages.
module sgm_min_tree
  import sgm_pkg::*;
#(
  parameter int COUNT            = 64,
  parameter int WIDTH            = 10,
  parameter int LEVELS           = 6,
  parameter int LEVELS_PER_STAGE = 2,                        // a register follows every such level
  parameter int LEAVES_PER_CHAIN = 8,                        // stage inputs whose compares share a carry chain
  parameter int OUT_COUNT        = (COUNT + 2**LEVELS - 1) / 2**LEVELS
) (
  input  logic                       clk,
  input  logic [COUNT*WIDTH-1:0]     in_value,
  output logic [OUT_COUNT*WIDTH-1:0] out_value
);

  localparam int STAGES = (LEVELS + LEVELS_PER_STAGE - 1) / LEVELS_PER_STAGE;

  // Repeated halving rounds up, so level k holds ceil(COUNT / 2**k) nodes
  function automatic int remaining(int levels);
    return (COUNT + 2**levels - 1) / 2**levels;
  endfunction

  function automatic bit compares(int level, int i);
    return 2*i + 1 < remaining(level - 1);
  endfunction

  // NODES
  // Node i of a level is the smaller of nodes 2i and 2i + 1 below, the lower one on a tie.
  logic [WIDTH-1:0] node     [LEVELS+1][COUNT] /* verilator split_var */;
  logic             take_odd [LEVELS+1][COUNT] /* verilator split_var */;

  for (genvar i = 0; i < COUNT; i++) begin : leaf
    assign node[0][i] = in_value[i*WIDTH +: WIDTH];
  end

  for (genvar level = 1; level <= LEVELS; level++) begin : tree
    for (genvar i = 0; i < remaining(level); i++) begin : pair
      logic [WIDTH-1:0] smaller;

      if (compares(level, i)) begin : compare
        assign smaller = take_odd[level][i] ? node[level-1][2*i+1] : node[level-1][2*i];
      end else begin : pass
        assign smaller = node[level-1][2*i];
      end

      if (level % LEVELS_PER_STAGE == 0) begin : stage
        always_ff @(posedge clk) node[level][i] <= smaller;
      end else begin : direct
        assign node[level][i] = smaller;
      end
    end
  end

  for (genvar i = 0; i < OUT_COUNT; i++) begin : result
    assign out_value[i*WIDTH +: WIDTH] = node[LEVELS][i];
  end

  // COMPARE CHAINS
  // The compares of one register stage over LEAVES_PER_CHAIN of its inputs form one chain, lower
  // levels first, so the chain follows the data and its end cells are shared. A GREATER segment
  // takes its bit 0 into the junction whose sum output is the carry of the segment below, and
  // the timing graph carries those inputs on to that output. Compares fed by the stage's own
  // selects are therefore made as NOT_LESS with the operands swapped, whose junction has no
  // inputs, which also keeps the cell free of a loop.
  localparam int MAX_SEGMENTS = LEAVES_PER_CHAIN - 1;

  function automatic int first_level(int stage);
    return stage * LEVELS_PER_STAGE + 1;
  endfunction

  function automatic int last_level(int stage);
    return (stage + 1) * LEVELS_PER_STAGE < LEVELS ? (stage + 1) * LEVELS_PER_STAGE : LEVELS;
  endfunction

  function automatic int span(int stage, int level);          // nodes of a level in one chain
    return LEAVES_PER_CHAIN >> (level - first_level(stage) + 1);
  endfunction

  // Level and node of every segment of a chain, bottom first, as {level, node} in 16 bits each
  function automatic logic [MAX_SEGMENTS-1:0][31:0] segment_list(int stage, int chain);
    logic [MAX_SEGMENTS-1:0][31:0] list = '0;
    int found = 0;
    for (int level = first_level(stage); level <= last_level(stage); level++)
      for (int i = chain * span(stage, level); i < (chain + 1) * span(stage, level); i++)
        if (i < remaining(level) && compares(level, i)) begin
          list[found] = {16'(level), 16'(i)};
          found++;
        end
    return list;
  endfunction

  function automatic int segments_of(int stage, int chain);
    int found = 0;
    for (int level = first_level(stage); level <= last_level(stage); level++)
      for (int i = chain * span(stage, level); i < (chain + 1) * span(stage, level); i++)
        if (i < remaining(level) && compares(level, i)) found++;
    return found;
  endfunction

  function automatic bit fed_from_below(int stage, int chain, int segment);
    logic [MAX_SEGMENTS-1:0][31:0] list = segment_list(stage, chain);
    return int'(list[segment][31:16]) > first_level(stage);
  endfunction

  function automatic logic [2*MAX_SEGMENTS-1:0] kinds_of(int stage, int chain);
    logic [2*MAX_SEGMENTS-1:0] kinds = '0;
    for (int k = 0; k < segments_of(stage, chain); k++)
      kinds[2*(MAX_SEGMENTS-1-k) +: 2] = fed_from_below(stage, chain, k) ? NOT_LESS : GREATER;
    return kinds;
  endfunction

  for (genvar stage = 0; stage < STAGES; stage++) begin : stage_chains
    localparam int INPUTS = remaining(first_level(stage) - 1);

    for (genvar chain = 0; chain < (INPUTS + LEAVES_PER_CHAIN - 1) / LEAVES_PER_CHAIN; chain++) begin : group
      localparam int SEGMENTS = segments_of(stage, chain);
      localparam logic [MAX_SEGMENTS-1:0][31:0] LIST = segment_list(stage, chain);
      localparam logic [2*MAX_SEGMENTS-1:0] KINDS = kinds_of(stage, chain);

      if (SEGMENTS > 0) begin : compares_present
        logic [SEGMENTS-1:0][WIDTH-1:0] first_value, operand;
        logic [SEGMENTS-1:0]            carry;

        for (genvar k = 0; k < SEGMENTS; k++) begin : segment
          localparam int LEVEL = int'(LIST[k][31:16]);
          localparam int NODE  = int'(LIST[k][15:0]);
          if (fed_from_below(stage, chain, k)) begin : swapped
            assign first_value[k]          = node[LEVEL-1][2*NODE+1];
            assign operand[k]              = node[LEVEL-1][2*NODE];
            assign take_odd[LEVEL][NODE]   = !carry[k];
          end else begin : direct
            assign first_value[k]          = node[LEVEL-1][2*NODE];
            assign operand[k]              = node[LEVEL-1][2*NODE+1];
            assign take_odd[LEVEL][NODE]   = carry[k];
          end
        end

        /* verilator lint_off PINCONNECTEMPTY */  // compares give no result bits
        sgm_chain #(
          .SEGMENTS(SEGMENTS), .WIDTH_MAX(WIDTH),
          .KIND(KINDS[2*MAX_SEGMENTS-1 -: 2*SEGMENTS]), .WIDTH({SEGMENTS{5'(WIDTH)}})
        ) compare_chain (
          .select('1), .first(first_value), .second('1), .operand, .result(), .carry
        );
        /* verilator lint_on PINCONNECTEMPTY */
      end
    end
  end

endmodule
