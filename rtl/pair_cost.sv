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
  input  logic signed [11:0]  partner_column,   // window edge of the lowest shift, shift not added
  input  logic [1:0]          phase_next,       // shift group of the next tap clock
  input  logic                clear_sum_next,
  input  logic                clear_old_next,   // old column sums read as 0
  input  cost_t               reference_next [7],

  // registers
  input  logic [15:0]         offset,
  input  logic [8:0]          step,
  input  logic [2:0]          cost_shift,

  // lane l carries canonical hypothesis base(phase) + l, PAIR_LATENCY clocks after the tap clock
  output cost_t               cost [HYP_LANES],
  output logic [HYP_LANES-1:0] cost_available,
  output logic                ready
);

  localparam int L     = SAD_LANES;
  localparam int N     = RING;
  localparam int HL    = HYP_LANES;
  localparam int WIDTH = 7 * COST_BITS + 1;

  // LOCAL COPIES
  // The row controls and the reference column reach both pair units a
  // clock early and are registered here, to keep their wide fan-out local.
  logic [1:0] phase;
  logic       clear_sum, clear_old;
  cost_t      reference [7];
  logic [2:0] cost_shift_held;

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
  end

  // PLAN
  logic [CONTROL_BITS-1:0] control;
  logic signed [11:0]      lowest_shift;
  logic [1:0]              read_phase;

  assign read_phase = phase == 2'd0 ? 2'd2 : phase - 2'd1;    // two clocks ahead

  cost_plan #(.REVERSE(REVERSE)) u_plan (
    .clk, .rst,
    .offset, .step,
    .read_phase,
    .control,
    .lowest_shift,
    .ready
  );

  // PARTNER ROWS
  logic               read_enable;
  logic [11:0]        read_x;

  always_ff @(posedge clk or posedge rst) begin
    if (rst) begin
      read_enable <= 1'b0;
      read_x      <= '0;
    end else begin
      read_enable <= partner_read;
      read_x      <= 12'(partner_column + lowest_shift);
    end
  end

  rect_pixel_t column [7];
  logic        column_ok;

  cost_rows u_rows (
    .clk, .rst,
    .write_enable, .write_x, .write_slot, .write_pixel,
    .read_enable, .read_x,
    .top_slot, .row_inside,
    .column, .column_ok
  );

  logic [2:0] insert_delay;

  always_ff @(posedge clk or posedge rst) begin
    if (rst) insert_delay <= '0;
    else     insert_delay <= {insert_delay[1:0], read_enable};
  end

  // PARTNER RING
  // The ring turns by L every clock, so after the three clocks of a pixel it
  // has moved by 3L = N + 1, one column. The lanes tap positions 0 .. L-1 only.
  // It holds the partner pixels inverted, which the SAD lanes add directly.
  logic [WIDTH-1:0] ring [N];
  logic [WIDTH-1:0] inserted;

  always_comb begin
    inserted[WIDTH-1] = column_ok;
    for (int i = 0; i < 7; i++) inserted[i*COST_BITS +: COST_BITS] = ~column[i].value;
  end

  always_ff @(posedge clk) begin
    for (int k = 0; k < N; k++) ring[k] <= ring[(k + L) % N];
    if (insert_delay[2]) ring[N-2] <= inserted;
  end

  // SAD LANES
  cost_t        sad [L];
  logic [L-1:0] sad_available;
  logic [10:0]  column_sum [L];
  logic [10:0]  old_sum [L];

  for (genvar k = 0; k < L; k++) begin : g_sad
    cost_t partner_complement [7];

    always_comb begin
      for (int i = 0; i < 7; i++) partner_complement[i] = ring[k][i*COST_BITS +: COST_BITS];
    end

    cost_sad u_sad (
      .clk,
      .reference_pixels (reference),
      .partner_complement,
      .partner_ok    (ring[k][WIDTH-1]),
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

  // SHIFT VECTOR OF ONE PIXEL
  // Lane k of phase g holds relative shift ((k + gL) mod N + 1) mod N.
  // The last lane of phase 2 repeats shift 1 and is dropped.
  logic [N-1:0][COST_BITS:0] collected;
  logic [N-1:0][COST_BITS:0] shifts;         // {available, sad}

  always_ff @(posedge clk) begin
    if (phase == 2'd0) for (int k = 0; k < L; k++) collected[k+1]   <= {sad_available[k], sad[k]};
    if (phase == 2'd1) for (int k = 0; k < L; k++) collected[k+L+1] <= {sad_available[k], sad[k]};
    if (phase == 2'd2) begin
      for (int r = 1; r <= 2 * L; r++) shifts[r] <= collected[r];
      for (int k = 0; k < L - 2; k++) shifts[k+2*L+1] <= {sad_available[k], sad[k]};
      shifts[0] <= {sad_available[L-2], sad[L-2]};
    end
  end

  // WINDOW OF THE PHASE
  // The shift by the window offset takes two clocks, upper bits first.
  localparam int CODE_BASE   = WINDOW_BITS;
  localparam int EXPAND_BASE = WINDOW_BITS + CODE_BITS * HL;
  localparam int LOW_BITS    = WINDOW_BITS / 2;

  logic [N-1:0][COST_BITS:0] upper_stage [WINDOW_BITS+1];
  logic [N-1:0][COST_BITS:0] upper_window;
  logic [LOW_BITS-1:0]       low_offset;
  logic [CONTROL_BITS-1:WINDOW_BITS] control_1;

  always_comb begin
    upper_stage[WINDOW_BITS] = shifts;
    for (int b = WINDOW_BITS - 1; b >= LOW_BITS; b--)
      for (int q = 0; q < N; q++)
        if (control[b]) upper_stage[b][q] = q + (1 << b) < N ? upper_stage[b+1][q + (1 << b)] : '0;
        else            upper_stage[b][q] = upper_stage[b+1][q];
  end

  always_ff @(posedge clk) begin
    upper_window <= upper_stage[LOW_BITS];
    low_offset   <= control[LOW_BITS-1:0];
    control_1    <= control[CONTROL_BITS-1:WINDOW_BITS];
  end

  logic [N-1:0][COST_BITS:0] window_stage [LOW_BITS+1];

  always_comb begin
    window_stage[LOW_BITS] = upper_window;
    for (int b = LOW_BITS - 1; b >= 0; b--)
      for (int q = 0; q < N; q++)
        if (low_offset[b]) window_stage[b][q] = q + (1 << b) < N ? window_stage[b+1][q + (1 << b)] : '0;
        else               window_stage[b][q] = window_stage[b+1][q];
  end

  // triples around the centre shifts of lanes 0 .. HL-1
  logic [3*COST_BITS:0]    triple [HL];
  logic [EXPAND_BITS-1:0]  expand_control;
  logic [CODE_BITS*HL-1:0] codes_1;

  always_ff @(posedge clk) begin
    for (int k = 0; k < HL; k++)
      triple[k] <= {window_stage[0][k][COST_BITS] & window_stage[0][k+1][COST_BITS]
                      & window_stage[0][k+2][COST_BITS],
                    window_stage[0][k+2][COST_BITS-1:0],
                    window_stage[0][k+1][COST_BITS-1:0],
                    window_stage[0][k][COST_BITS-1:0]};
    expand_control <= control_1[EXPAND_BASE +: EXPAND_BITS];
    codes_1        <= control_1[CODE_BASE +: CODE_BITS * HL];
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
      .cost           (cost[i]),
      .cost_available (cost_available[i])
    );
  end

endmodule
