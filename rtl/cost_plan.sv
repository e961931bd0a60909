// Per-frame routing and interpolation controls of one pair cost unit.
module cost_plan
  import alphard_pkg::*;
  import cost_pkg::*;
#(
  parameter bit REVERSE = 1'b0            // 1 for the wide partner, whose shifts fall with h
)
(
  input  logic clk, rst,

  input  logic [15:0] offset,
  input  logic [8:0]  step,

  input  logic [1:0]  read_phase,
  output logic [CONTROL_BITS-1:0] control,   // word of read_phase two clocks earlier
  output logic signed [11:0] read_base [3],  // highest shift of each phase from m(canonical 0) - 1
  output logic        ready
);

  // SIZES
  localparam int LANES     = HYP_LANES;
  localparam int STAGES    = EXPAND_STAGES;
  localparam int WB        = WINDOW_BITS;
  localparam int EXPAND    = EXPAND_BITS;
  localparam int CW        = CONTROL_BITS;
  localparam int LANE_BITS = $clog2(LANES);

  // canonical hypothesis of lane 0 in processing order
  function automatic int lane_base(int order);
    int phase, first;
    phase = REVERSE ? 2 - order : order;
    first = group_first(phase);
    return REVERSE ? NUM_HYPOTHESES - first - LANES : first;
  endfunction

  // STATE
  typedef enum logic [3:0] {IDLE, BACK, ORIGIN, LANE, LANE_STORE, EXPANSION, FLUSH, DRAIN, STORE} state_t;
  state_t state;

  logic [15:0]             offset_used;
  logic [8:0]              step_used;
  logic signed [17:0]      position;            // p of the current canonical hypothesis, 1/256 pixel
  logic signed [9:0]       origin_shift;        // m of canonical hypothesis 0
  logic [7:0]              back_count;
  logic [1:0]              order;
  logic [LANE_BITS-1:0]    lane;
  logic [2:0]              stage;
  logic [LANE_BITS-1:0]    slot;
  logic [7:0]              first_center;

  logic [4:0]              lane_code_chain [LANES];
  logic [LANE_BITS-1:0]    shortfall [LANES];  // z of each lane
  logic [EXPAND-1:0]       expand_chain;
  logic [LANES-1:0]        expand_hits;
  logic                    expand_bit_held;
  logic [1:0]              expand_shift;        // expand_hits, then expand_bit_held, are valid
  logic [WB-1:0]           window;

  // lane results, registered to keep the sequencer out of the critical path
  logic [7:0]              center_held;
  logic [4:0]              lane_code_held;
  logic                    next_steps_held;

  // The compare of the active offset and step with the plan's copies is
  // registered before the idle state acts on it, because its result enables
  // every register of the sequencer below, which spread over the pair unit.
  // A change therefore starts the plan, and clears ready, one clock later.
  // The active registers change only in the copy at a trigger, ten clocks
  // before the frame starts and thousands before its first row. The last
  // store still takes the compare itself, so ready never rises on a plan
  // whose inputs have changed.
  logic                    changed, changed_held;
  assign changed = offset != offset_used || step != step_used;

  always_ff @(posedge clk) changed_held <= changed;

  // LANE ARITHMETIC
  logic signed [9:0]  center_shift;
  logic [7:0]         rounded_fraction;
  logic signed [4:0]  phase_offset;             // t in 1/16 pixel, -8 .. 8
  logic [3:0]         magnitude;
  logic [7:0]         center;                   // j = m - m0 + 1
  logic [4:0]         lane_code;

  always_comb begin
    center_shift     = 10'((position + 18'sd128) >>> 8);
    rounded_fraction = 8'(position + 18'sd128);
    phase_offset     = 5'(($signed({1'b0, rounded_fraction}) - 9'sd120) >>> 4);
    magnitude        = phase_offset[4] ? 4'(-phase_offset) : 4'(phase_offset);
    center           = 8'(center_shift - origin_shift + 10'sd1);

    // t = 4e + f with e in 0..2 and f coded 0, +1, +2, -1
    unique case (magnitude)
      4'd0:    lane_code[3:0] = {2'd0, 2'd0};
      4'd1:    lane_code[3:0] = {2'd0, 2'd1};
      4'd2:    lane_code[3:0] = {2'd0, 2'd2};
      4'd3:    lane_code[3:0] = {2'd1, 2'd3};
      4'd4:    lane_code[3:0] = {2'd1, 2'd0};
      4'd5:    lane_code[3:0] = {2'd1, 2'd1};
      4'd6:    lane_code[3:0] = {2'd1, 2'd2};
      4'd7:    lane_code[3:0] = {2'd2, 2'd3};
      default: lane_code[3:0] = {2'd2, 2'd0};
    endcase
    lane_code[4] = phase_offset[4];
  end

  // p steps after a lane when the next lane's hypothesis, clamped to the
  // range, is higher. The answer depends only on the lane, so it is a table.
  function automatic int clamped(int h);
    return h < 0 ? 0 : h > NUM_HYPOTHESES - 1 ? NUM_HYPOTHESES - 1 : h;
  endfunction

  typedef logic [3:0][LANES-1:0] step_table_t;

  function automatic step_table_t step_table();
    step_table_t table_bits = '0;
    for (int o = 0; o < 3; o++)
      for (int i = 0; i < LANES; i++) begin
        int here, next;
        here = lane_base(o) + i;
        next = i != LANES - 1 ? here + 1 : o < 2 ? lane_base(o + 1) : here;
        table_bits[o][i] = clamped(next) > clamped(here);
      end
    return table_bits;
  endfunction

  localparam step_table_t STEPS = step_table();

  logic next_steps;
  assign next_steps = STEPS[order][lane];

  // EXPANSION BIT
  // Stage b moves the value of lane i by 2^b at position i - (z mod 2^b).
  // The lane terms are registered before their OR, which takes one clock
  // more per word.
  always_ff @(posedge clk) begin
    logic [LANE_BITS-1:0] mask;
    mask = LANE_BITS'((1 << stage) - 1);
    for (int i = 0; i < LANES; i++)
      expand_hits[i] <= i >= int'(slot) && (shortfall[i] & mask) == LANE_BITS'(i - int'(slot)) && shortfall[i][stage];
  end

  // SEQUENCER
  always_ff @(posedge clk or posedge rst) begin
    if (rst) begin
      state        <= IDLE;
      ready        <= 1'b0;
      offset_used  <= '0;
      step_used    <= '0;
      position     <= '0;
      origin_shift <= '0;
      back_count   <= '0;
      order        <= '0;
      lane         <= '0;
      stage        <= '0;
      slot         <= '0;
      first_center <= '0;
      window       <= '0;
      expand_shift <= '0;
    end else begin
      expand_shift <= {expand_shift[0], state == EXPANSION};
      unique case (state)
        IDLE: begin
          if (changed_held || !ready) begin
            ready       <= 1'b0;
            offset_used <= offset;
            step_used   <= step;
            position    <= 18'($signed(offset));
            back_count  <= 8'(NUM_HYPOTHESES - 1);
            state       <= REVERSE ? BACK : ORIGIN;
          end
        end

        BACK: begin
          position   <= position - $signed(18'(step_used));
          back_count <= back_count - 8'd1;
          if (back_count == 8'd1) state <= ORIGIN;
        end

        ORIGIN: begin
          origin_shift <= 10'((position + 18'sd128) >>> 8);
          order        <= '0;
          lane         <= '0;
          state        <= LANE;
        end

        LANE: state <= LANE_STORE;

        LANE_STORE: begin
          state <= LANE;
          if (lane == '0) begin
            first_center <= center_held;
            window       <= WB'(center_held - 8'd1);
          end
          if (next_steps_held) position <= position + $signed(18'(step_used));
          if (lane == LANE_BITS'(LANES - 1)) begin
            lane  <= '0;
            stage <= '0;
            slot  <= LANE_BITS'(1);
            state <= EXPANSION;
          end else begin
            lane <= lane + 1'b1;
          end
        end

        EXPANSION: begin
          if (slot == LANE_BITS'(LANES - 1)) begin
            if (stage == 3'(STAGES - 1)) state <= FLUSH;
            stage <= stage + 3'd1;
            slot  <= LANE_BITS'(2 << stage);
          end else begin
            slot <= slot + 1'b1;
          end
        end

        FLUSH: state <= DRAIN;

        DRAIN: state <= STORE;

        STORE: begin
          order <= order + 2'd1;
          state <= order == 2'd2 ? IDLE : LANE;
          if (order == 2'd2) ready <= !changed;
        end

        default: state <= IDLE;
      endcase
    end
  end

  // shift chains, loaded once per word
  always_ff @(posedge clk) begin
    center_held         <= center;
    lane_code_held      <= lane_code;
    next_steps_held     <= next_steps;
    if (state == LANE_STORE) begin
      lane_code_chain[LANES-1] <= lane_code_held;
      shortfall[LANES-1]       <= LANE_BITS'(int'(lane) - int'(center_held)
                                             + (lane == '0 ? int'(center_held) : int'(first_center)));
      for (int i = 0; i < LANES - 1; i++) begin
        lane_code_chain[i] <= lane_code_chain[i+1];
        shortfall[i]       <= shortfall[i+1];
      end
    end
    expand_bit_held <= |expand_hits;
    if (expand_shift[1]) expand_chain <= {expand_bit_held, expand_chain[EXPAND-1:1]};
  end

  // WORD STORE
  logic [CW-1:0] word;
  logic [1:0]    word_phase;

  always_comb begin
    for (int i = 0; i < LANES; i++) word[5*i +: 5] = lane_code_chain[i];
    word[CW-1 -: EXPAND] = expand_chain;
    word_phase = REVERSE ? 2'd2 - order : order;
  end

  // The partner rows are read at the highest shift of the phase, which the
  // lanes of that phase see as their window offset plus SAD_LANES - 1.
  always_ff @(posedge clk) begin
    if (state == STORE) read_base[word_phase] <= 12'(origin_shift) + 12'(window) + 12'(SAD_LANES - 2);
  end

  // Three words of CW bits fill the spare block RAMs of the unit exactly
  // (CW <= 216 up to 70 hypotheses) and save the LUTs of a distributed RAM.
  (* ram_style = "block", no_rw_check *) logic [CW-1:0] memory [0:3];

  logic [CW-1:0] control_read;

  always_ff @(posedge clk) begin
    if (state == STORE) memory[word_phase] <= word;
    control_read <= memory[read_phase];
    control      <= control_read;
  end

endmodule
