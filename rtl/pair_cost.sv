// Interpolated matching cost of one partner at every hypothesis.
module pair_cost
  import alphard_pkg::*;
  import cost_pkg::*;
#(
  parameter bit REVERSE = 1'b0              // 1 for the wide partner
)
(
  input  logic clk, rst,

  // rectified partner stream
  input  logic                write_enable,
  input  logic [COL_BITS-1:0] write_x,
  input  logic [2:0]          write_slot,
  input  rect_pixel_t         write_pixel,

  // row and schedule
  input  logic [2:0]          top_slot,
  input  logic [6:0]          row_inside,
  input  logic                partner_read,     // one clock ahead of the row read
  input  logic signed [11:0]  partner_column,   // x + 3 of the pixel tapped five clocks later, shift not added
  input  logic [1:0]          phase_next,       // shift group of the next tap clock
  input  logic                clear_sum_next,
  input  logic                clear_old_next,   // old column sums read as 0
  input  cost_t               reference_next [7],

  // registers
  input  logic [15:0]         offset,
  input  logic [8:0]          step,
  input  logic [2:0]          cost_shift,
  input  cost_t               bias,             // added to every interpolated cost, saturating

  // lane l carries canonical hypothesis base(phase) + l, PAIR_LATENCY clocks after the tap clock
  output cost_t               cost [HYP_LANES],
  output logic [HYP_LANES-1:0] cost_available,
  output logic                ready
);

  localparam int L     = SAD_LANES;
  localparam int HL    = HYP_LANES;
  localparam int WIDTH = 7 * COST_BITS + 1;

  // LOCAL COPIES
  // The row controls and the reference column reach both pair units a
  // clock early and are registered here, to keep their wide fan-out local.
  logic [1:0] phase;
  logic       clear_sum, clear_old;
  cost_t      reference [7];
  logic [2:0] cost_shift_held;
  cost_t      bias_held;

  // keep stops synthesis from merging this copy of the phase with the cost
  // volume's, whose single flip-flop then fed both pair units across the device
  (* keep *)
  always_ff @(posedge clk or posedge rst) begin
    if (rst) begin
      phase     <= '0;
      clear_sum <= 1'b0;
      clear_old <= 1'b0;
    end else begin
      phase     <= phase_next;
      clear_sum <= clear_sum_next;
      clear_old <= clear_old_next;
    end
  end

  always_ff @(posedge clk) begin
    reference       <= reference_next;
    cost_shift_held <= cost_shift;
    bias_held       <= bias;
  end

  // PLAN
  logic [CONTROL_BITS-1:0] control;
  logic signed [11:0]      read_base [3];
  logic [1:0]              read_phase;

  assign read_phase = phase == 2'd0 ? 2'd2 : phase - 2'd1;    // two clocks ahead

  cost_plan #(.REVERSE(REVERSE)) u_plan (
    .clk, .rst,
    .offset, .step,
    .read_phase,
    .control,
    .read_base,
    .ready
  );

  // PARTNER ROWS
  // Every clock reads the column that enters the taps four clocks later, at
  // the highest shift of the phase of that tap clock. The next read column
  // is summed from local registers, with the pixel step of phase 1 as the
  // carry in. The base and the step follow the registered phase, which is
  // one behind the phase of the next tap clock except at a row start. The
  // sum is therefore wrong only in the first two clocks of a row, and no read
  // follows them.
  logic signed [11:0] base_selected;
  logic signed [11:0] column_held;
  logic               read_step;
  /* verilator lint_off UNUSEDSIGNAL */
  logic [12:0]        read_sum;          // bit 0 only takes the carry in
  /* verilator lint_on UNUSEDSIGNAL */

  always_ff @(posedge clk) begin
    base_selected <= read_base[phase];
    column_held   <= partner_column;
    read_step     <= phase == 2'd0;
  end

  assign read_sum = {column_held, 1'b1} + {base_selected, read_step};

  rect_pixel_t column [7];
  logic        column_ok;

  cost_rows #(.COMPLEMENT(1'b1)) u_rows (
    .clk, .rst,
    .write_enable, .write_x, .write_slot, .write_pixel,
    .read_enable_next (partner_read), .read_x_next (read_sum[12:1]),
    .top_slot, .row_inside,
    .column, .column_ok
  );

  // PARTNER TAPS
  // Each clock phase has its own L columns. After its tap clock a phase
  // waits two clocks, moved down by one place, and comes back with the new
  // column in the top place, one pixel further. The taps hold the partner
  // pixels inverted, which the SAD lanes add directly.
  logic [WIDTH-1:0] taps [L];
  logic [WIDTH-1:0] waiting [2][L-1];
  logic [WIDTH-1:0] inserted;

  always_comb begin
    inserted[WIDTH-1] = column_ok;
    for (int i = 0; i < 7; i++) inserted[i*COST_BITS +: COST_BITS] = column[i].value;
  end

  always_ff @(posedge clk) begin
    for (int k = 0; k < L - 1; k++) begin
      waiting[0][k] <= taps[k+1];
      waiting[1][k] <= waiting[0][k];
      taps[k]       <= waiting[1][k];
    end
    taps[L-1] <= inserted;
  end

  // SAD LANES
  cost_t        sad [L];
  logic [L-1:0] sad_available;
  logic [10:0]  column_sum [L];
  logic [10:0]  old_sum [L];

  for (genvar k = 0; k < L; k++) begin : g_sad
    cost_t partner_complement [7];

    always_comb begin
      for (int i = 0; i < 7; i++) partner_complement[i] = taps[k][i*COST_BITS +: COST_BITS];
    end

    cost_sad u_sad (
      .clk,
      .reference_pixels (reference),
      .partner_complement,
      .partner_ok    (taps[k][WIDTH-1]),
      .clear_sum,
      .cost_shift    (cost_shift_held),
      .column        (column_sum[k]),
      .old_column    (old_sum[k]),
      .sad           (sad[k]),
      .sad_available (sad_available[k])
    );
  end

  // COLUMN HISTORY
  // The column sums of all lanes pass through one block RAM delay of 21
  // clocks, written every clock and read 19 addresses behind the write. The
  // read word and the old-sum register add the last two clocks.
  localparam int HISTORY_BITS = 11 * L;

  logic [HISTORY_BITS-1:0] history_write, history_read;
  logic [4:0]              write_address, read_address;

  (* ram_style = "block", no_rw_check *) logic [HISTORY_BITS-1:0] history [32];

  always_comb begin
    for (int k = 0; k < L; k++) history_write[11*k +: 11] = column_sum[k];
  end

  always_ff @(posedge clk or posedge rst) begin
    if (rst) begin
      write_address <= '0;
      read_address  <= 5'd13;
    end else begin
      write_address <= write_address + 5'd1;
      read_address  <= read_address + 5'd1;
    end
  end

  always_ff @(posedge clk) begin
    history[write_address] <= history_write;
    history_read <= history[read_address];
  end

  always_ff @(posedge clk) begin
    for (int k = 0; k < L; k++) old_sum[k] <= clear_old ? 11'd0 : history_read[11*k +: 11];
  end

  // TRIPLES
  // The lanes of a phase hold the shifts from its window offset up, so the
  // triples (sad(j-1), sad(j), sad(j+1)) come straight from neighbouring lanes.
  localparam int EXPAND_BASE = CODE_BITS * HL;

  logic [3*COST_BITS:0]    triple [HL];
  logic [EXPAND_BITS-1:0]  expand_control;
  logic [CODE_BITS*HL-1:0] codes_1;

  always_ff @(posedge clk) begin
    for (int k = 0; k < HL; k++)
      triple[k] <= {sad_available[k] & sad_available[k+1] & sad_available[k+2],
                    sad[k+2], sad[k+1], sad[k]};
    expand_control <= control[EXPAND_BASE +: EXPAND_BITS];
    codes_1        <= control[CODE_BITS*HL-1:0];
  end

  // EXPANSION
  // Stage b, most significant first, moves a triple up by 2^b where its
  // control bit is set; lane i ends with the triple of its centre shift.
  logic [3*COST_BITS:0] expand_stage [EXPAND_STAGES+1][HL];

  always_comb begin
    expand_stage[EXPAND_STAGES] = triple;
    for (int b = EXPAND_STAGES - 1; b >= 0; b--)
      for (int q = 0; q < HL; q++)
        if (q >= (1 << b) && expand_control[expand_offset(b) + q - (1 << b)])
          expand_stage[b][q] = expand_stage[b+1][q - (1 << b)];
        else
          expand_stage[b][q] = expand_stage[b+1][q];
  end

  logic [3*COST_BITS:0]    routed [HL];
  logic [CODE_BITS*HL-1:0] codes_2;

  always_ff @(posedge clk) begin
    routed  <= expand_stage[0];
    codes_2 <= codes_1;
  end

  // INTERPOLATION
  for (genvar i = 0; i < HL; i++) begin : g_lane
    cost_parabola u_parabola (
      .clk,
      .minus          (routed[i][COST_BITS-1:0]),
      .zero           (routed[i][2*COST_BITS-1:COST_BITS]),
      .plus           (routed[i][3*COST_BITS-1:2*COST_BITS]),
      .available      (routed[i][3*COST_BITS]),
      .code           (codes_2[CODE_BITS*i +: CODE_BITS]),
      .bias           (bias_held),
      .cost           (cost[i]),
      .cost_available (cost_available[i])
    );
  end

endmodule
