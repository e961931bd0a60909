// Injective check on partner columns, with the output delay that lets late claims invalidate a pixel.
module winner_claims
  import alphard_pkg::*;
(
  input  logic clk, rst,
  input  logic in_valid,                           // first of the three clocks that hold the inputs
  input  logic [COL_BITS-1:0] in_x,
  input  logic [ROW_BITS-1:0] in_y,
  input  logic in_claim,                           // passed the checks before this one
  input  logic in_pair,
  input  logic [COL_BITS-1:0] in_column,           // claimed partner column, modulo 1024
  input  logic [3:0] in_residue,                   // claim disparity modulo 16, plus 8
  input  logic [SUM_BITS-1:0] in_score,
  input  logic [INVDEPTH_BITS-1:0] in_inverse,
  input  logic in_degraded,
  input  logic [7:0] in_ref_pixel,
  input  logic [7:0] inj_tol,
  output logic depth_valid,
  output logic [COL_BITS-1:0] depth_x,
  output logic [ROW_BITS-1:0] depth_y,
  output logic [15:0] depth_word,
  output logic [7:0] depth_ref_pixel
);

  localparam int DELAY      = NUM_HYPOTHESES + 8;    // pixels from claim to output
  localparam int DISTANCE_BITS = 5;                  // from a claim back to the first of its group
  localparam int DISTANCE_MAX  = 16;                 // largest such distance, for INJ_TOL up to 255
  localparam int SLOT_BITS  = 7;                     // pixel slots in flight, modulo 128
  localparam int AGE_GROUPS = (DELAY - 1) / 16 + 1;  // kill ages in groups of 16
  localparam int TABLE_BITS = 1 + COL_BITS;          // {pair, column}
  localparam int LAST_X     = IMAGE_WIDTH - 1;

  // Word 0 of a slot is read back as a holder, word 1 leaves at the output. A holder carries the
  // residue of the first pixel of its group and the distance back to it.
  typedef struct packed {
    logic                  claimed;
    logic                  pair;
    logic [COL_BITS-1:0]   column;
    logic [SUM_BITS-1:0]   score;
    logic [DISTANCE_BITS-1:0] distance;
    logic [3:0]            residue;
  } holder_t;

  typedef struct packed {
    logic [ROW_BITS-1:0]      y;
    logic                     degraded;
    logic [INVDEPTH_BITS-1:0] inverse;
    logic                     pair;
    logic [7:0]               ref_pixel;
  } result_t;

  // The slot ring must hold a pixel until its output and the alive flags of the group behind it
  if (DELAY + DISTANCE_MAX > 2**SLOT_BITS) begin : slot_ring_too_small
    $error("winner_claims: DELAY %0d plus DISTANCE_MAX %0d exceed %0d pixel slots",
           DELAY, DISTANCE_MAX, 2**SLOT_BITS);
  end

  localparam int HOLDER_BITS = $bits(holder_t);
  localparam int RESULT_BITS = $bits(result_t);
  localparam int SLOT_WORD   = HOLDER_BITS > RESULT_BITS ? HOLDER_BITS : RESULT_BITS;

  // A comparison written as the borrow of a subtraction maps to one carry chain, where the
  // synthesis flow would otherwise add an inverter in front of every bit
  localparam int COMPARE_BITS = SUM_BITS > COL_BITS ? SUM_BITS : COL_BITS;

  function automatic logic below(logic [COMPARE_BITS-1:0] a, logic [COMPARE_BITS-1:0] b);
    logic [COMPARE_BITS:0] difference;
    difference = {1'b0, a} - {1'b0, b};
    return difference[COMPARE_BITS];
  endfunction

  // PHASES
  // A pixel reads its table entry in phase 0 and has it in phase 2, reads its holder's slot in
  // phase 2 and has it in phase 4, decides there and commits in phase 5. Both memory outputs are
  // registered in the fabric because the block RAM's clock-to-out is about 5 ns.
  logic [5:1] phase;

  always_ff @(posedge clk or posedge rst)
    if (rst) phase <= '0;
    else phase <= {phase[4:1], in_valid};

  logic commit;
  assign commit = phase[5];

  // Inputs still needed once the next pixel has arrived
  logic                 late_claim, late_pair;
  logic [COL_BITS-1:0]  late_x, late_column;
  logic [SUM_BITS-1:0]  late_score;
  logic [3:0]           late_residue;

  always_ff @(posedge clk)
    if (phase[2]) begin
      late_claim   <= in_claim;
      late_pair    <= in_pair;
      late_x       <= in_x;
      late_column  <= in_column;
      late_score   <= in_score;
      late_residue <= in_residue;
    end

  // MEMORIES
  // Both start cleared so that four-state simulation sees no unknown after configuration. A read
  // that meets a write to its address is always replaced by a bypass, so the collision result
  // is left to the block RAM.
  (* no_rw_check *) logic [SLOT_BITS-1:0] claim_table [2**TABLE_BITS];     // holder slot per {pair, column}
  (* no_rw_check *) logic [SLOT_WORD-1:0] slot_store  [2**(SLOT_BITS+1)];  // {slot, word}

  initial begin
    for (int i = 0; i < 2**TABLE_BITS; i++) claim_table[i] = '0;
    for (int i = 0; i < 2**(SLOT_BITS+1); i++) slot_store[i] = '0;
  end

  logic                  table_we;
  logic [TABLE_BITS-1:0] table_write_address;
  logic [SLOT_BITS-1:0]  table_write_data;
  logic [SLOT_BITS-1:0]  table_q, table_held;

  logic                  slot_we;
  logic [SLOT_BITS:0]    slot_write_address, slot_read_address;
  logic [SLOT_WORD-1:0]  slot_write_data, slot_q, slot_held;

  always_ff @(posedge clk) begin
    if (table_we) claim_table[table_write_address] <= table_write_data;
    table_q <= claim_table[{in_pair, in_column}];
  end

  always_ff @(posedge clk) begin
    if (slot_we) slot_store[slot_write_address] <= slot_write_data;
    slot_q <= slot_store[slot_read_address];
  end

  always_ff @(posedge clk) begin
    table_held <= table_q;
    slot_held  <= slot_q;
  end

  // COMMIT REGISTERS
  logic                  commit_table;
  logic [TABLE_BITS-1:0] commit_address;
  logic [SLOT_BITS-1:0]  commit_slot;
  logic [AGE_GROUPS-1:0] commit_kill_high;          // first pixel's age over 16, one-hot, on a kill
  logic [15:0]           commit_kill_low;           // and bits 3:0 one-hot
  logic [DISTANCE_BITS-1:0] commit_distance;
  logic                  commit_alive;
  logic                  commit_last;
  holder_t               commit_holder;

  // PHASE 2: HOLDER SLOT
  // The previous pixel writes its table entry in this clock, after this pixel's read
  logic [SLOT_BITS-1:0] holder_slot, holder_slot_held;
  logic                 table_bypass;

  assign table_bypass = commit && commit_table && commit_address == {in_pair, in_column};
  assign holder_slot  = table_bypass ? commit_slot : table_held;

  always_ff @(posedge clk) holder_slot_held <= holder_slot;

  // PHASE 3: AGE
  // A slot holds a pixel of this row only if that pixel lies at or right of x = 0. Claims on one
  // column differ by 16 * age in disparity, less the residue difference.
  logic [SLOT_BITS-1:0] age, holder_age;
  logic                 holder_in_row, holder_bypass;
  logic signed [13:0]   agree_limit;

  assign age = late_x[SLOT_BITS-1:0] - holder_slot_held;

  always_ff @(posedge clk) begin
    holder_age    <= age;
    holder_in_row <= age != 0 && !below(COMPARE_BITS'(late_x), COMPARE_BITS'(age));
    holder_bypass <= holder_slot_held == commit_slot;
    agree_limit   <= 14'(inj_tol) + 14'(late_residue) - 14'({age, 4'b0000});
  end

  // PHASE 4: DECISION
  // The previous pixel wrote its slot in the clock of this pixel's read, so it is taken from
  // the commit registers, which still hold it. Claims on one column fall in disparity with x,
  // so agreeing with the group's first pixel means agreeing with every pixel of the group.
  holder_t               holder;
  logic                  holder_valid, agree, beats_holder, joins;
  logic [SLOT_BITS-1:0]  first_age;

  assign holder       = holder_bypass ? commit_holder : holder_t'(slot_held[HOLDER_BITS-1:0]);
  assign holder_valid = holder_in_row && holder.claimed && holder.pair == late_pair
                        && holder.column == late_column;
  assign agree        = agree_limit >= $signed({5'b0, holder.distance, holder.residue});
  assign beats_holder = below(COMPARE_BITS'(late_score), COMPARE_BITS'(holder.score));
  assign joins        = late_claim && holder_valid && agree;
  assign first_age    = holder_age + SLOT_BITS'(holder.distance);

  always_ff @(posedge clk)
    if (phase[4]) begin
      commit_table    <= late_claim && (!holder_valid || beats_holder);
      commit_address  <= {late_pair, late_column};
      commit_slot     <= late_x[SLOT_BITS-1:0];
      for (int k = 0; k < AGE_GROUPS; k++)
        commit_kill_high[k] <= late_claim && holder_valid && !agree && beats_holder
                               && first_age[SLOT_BITS-1:4] == (SLOT_BITS-4)'(k);
      for (int k = 0; k < 16; k++)
        commit_kill_low[k] <= first_age[3:0] == 4'(k);
      commit_distance <= joins ? first_age[DISTANCE_BITS-1:0] : '0;
      commit_alive    <= late_claim && (!holder_valid || agree || beats_holder);
      commit_last     <= late_x == COL_BITS'(LAST_X);
      commit_holder   <= '{claimed: late_claim, pair: late_pair, column: late_column, score: late_score,
                           distance: joins ? first_age[DISTANCE_BITS-1:0] : '0,
                           residue: joins ? holder.residue : late_residue};
    end

  assign table_we            = commit && commit_table;
  assign table_write_address = commit_address;
  assign table_write_data    = commit_slot;

  // FLUSH
  // After the last pixel of a row the delay empties at one pixel per clock, inside the row gap
  logic                flushing;
  logic [COL_BITS-1:0] flush_x;                    // x of the pixel that would enter, past the row

  always_ff @(posedge clk or posedge rst)
    if (rst) begin
      flushing <= 1'b0;
      flush_x  <= '0;
    end else if (commit && commit_last) begin
      flushing <= 1'b1;
      flush_x  <= COL_BITS'(LAST_X + 1);
    end else if (flushing) begin
      flush_x <= flush_x + 1'b1;
      if (flush_x == COL_BITS'(LAST_X + DELAY)) flushing <= 1'b0;
    end

  // SLOT PORTS
  // Writes: result word in phase 1, holder word at commit (phase 2 of the next pixel).
  // Reads: holder in phase 2, outgoing result in phase 3, or every clock of the flush.
  logic                out_read;
  logic [COL_BITS-1:0] out_read_x;

  assign out_read   = flushing || (phase[3] && late_x >= COL_BITS'(DELAY));
  assign out_read_x = (flushing ? flush_x : late_x) - COL_BITS'(DELAY);

  always_comb begin
    slot_we            = commit || phase[1];
    slot_write_address = commit ? {commit_slot, 1'b0} : {in_x[SLOT_BITS-1:0], 1'b1};
    slot_write_data    = commit ? SLOT_WORD'(commit_holder)
                                : SLOT_WORD'(result_t'{y: in_y, degraded: in_degraded,
                                                       inverse: in_inverse, pair: in_pair,
                                                       ref_pixel: in_ref_pixel});
    slot_read_address  = phase[2] ? {holder_slot, 1'b0} : {out_read_x[SLOT_BITS-1:0], 1'b1};
  end

  // OUTPUT TIMING
  // The outgoing result arrives two clocks after its read, when the alive flags shift
  logic [2:1]          out_pending;
  logic [2:1]          out_flush;
  logic [COL_BITS-1:0] out_x [2:1];

  always_ff @(posedge clk or posedge rst)
    if (rst) begin
      out_pending <= '0;
      out_flush   <= '0;
    end else begin
      out_pending <= {out_pending[1], out_read};
      out_flush   <= {out_flush[1], flushing};
    end

  always_ff @(posedge clk) begin
    out_x[1] <= out_read_x;
    out_x[2] <= out_x[1];
  end

  // ALIVE FLAGS
  // Bit i holds the pixel i + 1 places behind the newest one. A kill clears the first pixel of a
  // group as it shifts, and every pixel of a group takes its validity from that first pixel, whose
  // flag is kept for DISTANCE_MAX more places for this reason.
  logic [DELAY+DISTANCE_MAX-1:0]            alive;
  logic [DELAY-2:0]                  kill_mask;
  logic [DELAY-1:0][DISTANCE_BITS-1:0]  distance;

  for (genvar i = 0; i < DELAY - 1; i++) begin : kill_decode
    assign kill_mask[i] = commit && commit_kill_high[(i + 1) / 16] && commit_kill_low[(i + 1) % 16];
  end

  always_ff @(posedge clk or posedge rst)
    if (rst) alive <= '0;
    else if (commit || out_flush[2])
      alive <= {alive[DELAY+DISTANCE_MAX-2:DELAY-1], alive[DELAY-2:0] & ~kill_mask, commit && commit_alive};

  always_ff @(posedge clk)
    if (commit || out_flush[2])
      distance <= {distance[DELAY-2:0], commit ? commit_distance : DISTANCE_BITS'(0)};

  // OUTPUT
  result_t        outgoing;
  logic [DISTANCE_MAX:0] group_alive;                     // the outgoing pixel and the DISTANCE_MAX before it
  logic           outgoing_alive;

  assign outgoing       = result_t'(slot_held[RESULT_BITS-1:0]);
  assign group_alive    = alive[DELAY+DISTANCE_MAX-1:DELAY-1];
  assign outgoing_alive = group_alive[distance[DELAY-1]];

  always_ff @(posedge clk or posedge rst)
    if (rst) depth_valid <= 1'b0;
    else depth_valid <= out_pending[2];

  always_ff @(posedge clk)
    if (out_pending[2]) begin
      depth_x         <= out_x[2];
      depth_y         <= outgoing.y;
      depth_word      <= {2'b00, outgoing_alive && outgoing.pair, outgoing.degraded, outgoing_alive,
                          outgoing_alive ? outgoing.inverse : INVDEPTH_BITS'(0)};
      depth_ref_pixel <= outgoing.ref_pixel;
    end

endmodule
