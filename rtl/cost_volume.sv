// Cost volume: reference rows, both pair costs and their combination.
module cost_volume
  import alphard_pkg::*;
  import cost_pkg::*;
(
  input  logic clk, rst,

  input  logic rect_valid,
  input  logic [COL_BITS-1:0] rect_x,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [ROW_BITS:0] rect_row,            // only the slot, row modulo 8, is used
  /* verilator lint_on UNUSEDSIGNAL */
  input  rect_pixel_t rect_pix [NUM_VIEWS],

  input  logic depth_start,
  input  logic [ROW_BITS-1:0] depth_row,
  input  logic ref_usable, narrow_usable, wide_usable,

  input  logic [15:0] offset_narrow, offset_wide,
  input  logic [8:0]  step_narrow, step_wide,
  input  logic [2:0]  cost_shift,
  input  logic [ROW_BITS-1:0] frame_height,

  output logic cost_valid,
  output logic [COL_BITS-1:0] cost_x,
  output logic [ROW_BITS-1:0] cost_y,
  output logic [NUM_HYPOTHESES*COST_BITS-1:0] cost,
  output logic [NUM_HYPOTHESES-1:0] cost_pair, cost_avail,
  output logic [7:0] ref_pixel,
  output logic refwin_ok,
  output logic [2:0] row_flags
);

  localparam int N  = RING;
  localparam int L  = SAD_LANES;
  localparam int HL = HYP_LANES;

  // SCHEDULE
  // Clock 0 is the one after depth_start. The partner rings are filled on
  // clocks 0 .. N-1 and hold the columns of pixel -6 on the first tap clock.
  localparam int READ_CLOCKS = 3;                 // row read to column register
  localparam int FIRST_TAP   = N + READ_CLOCKS;
  localparam int FIRST_COST  = FIRST_TAP + 6 * PIXEL_CLOCKS + PAIR_LATENCY + 3;
  localparam int ROW_CLOCKS  = FIRST_COST + PIXEL_CLOCKS * IMAGE_WIDTH;
  localparam int FILL_START  = ((N - 1 - ((N - 1) * L) % N) % N + N) % N;
  localparam int TICK_BITS   = $clog2(ROW_CLOCKS + 1);

  logic                 busy;
  logic [TICK_BITS-1:0] tick;
  logic [1:0]           phase;                // shift group on the lanes' tap clock
  logic [ROW_BITS-1:0]  row;
  logic [2:0]           flags;
  logic [2:0]           top_slot;
  logic [6:0]           row_inside;
  logic                 row_in_window;        // 3 <= y <= H-4

  always_ff @(posedge clk or posedge rst) begin
    if (rst) begin
      busy          <= 1'b0;
      tick          <= '0;
      phase         <= '0;
      row           <= '0;
      flags         <= '0;
      top_slot      <= '0;
      row_inside    <= '0;
      row_in_window <= 1'b0;
    end else begin
      phase <= phase == 2'd2 ? 2'd0 : phase + 2'd1;
      if (busy) tick <= tick + 1'b1;
      if (busy && tick == TICK_BITS'(ROW_CLOCKS)) busy <= 1'b0;

      if (depth_start) begin
        busy          <= 1'b1;
        tick          <= '0;
        phase         <= 2'((3 - FIRST_TAP % 3) % 3);
        row           <= depth_row;
        flags         <= {wide_usable, narrow_usable, ref_usable};
        top_slot      <= 3'(depth_row + 3'd5);
        row_in_window <= depth_row >= 3 && {1'b0, depth_row} + 10'd4 <= {1'b0, frame_height};
        for (int i = 0; i < 7; i++)
          row_inside[i] <= int'(depth_row) - 3 + i >= 0 && int'(depth_row) - 3 + i < int'(frame_height);
      end
    end
  end

  // read strobes and columns
  logic                partner_read, reference_read;
  logic signed [11:0]  partner_column, reference_column;
  logic [$clog2(N)-1:0] fill_position;
  logic                clear_sum, clear_old;

  always_comb begin
    partner_read   = busy && (tick < TICK_BITS'(N) || (tick >= TICK_BITS'(FIRST_TAP - 1) && phase == 2'd2));
    reference_read = busy && tick >= TICK_BITS'(FIRST_TAP - READ_CLOCKS) && phase == 2'd0;
    clear_old      = busy && tick >= TICK_BITS'(FIRST_TAP + 2) && tick <= TICK_BITS'(FIRST_TAP + 22);
    clear_sum      = busy && tick >= TICK_BITS'(FIRST_TAP + 3) && tick <= TICK_BITS'(FIRST_TAP + 5);
  end

  always_ff @(posedge clk or posedge rst) begin
    if (rst) begin
      fill_position    <= '0;
      partner_column   <= '0;
      reference_column <= '0;
    end else if (depth_start) begin
      fill_position    <= ($clog2(N))'(FILL_START);
      partner_column   <= 12'(FILL_START - 3);
      reference_column <= -12'sd3;
    end else begin
      if (tick < TICK_BITS'(N - 1)) begin
        fill_position  <= ($clog2(N))'((int'(fill_position) + L) % N);
        partner_column <= 12'((int'(fill_position) + L) % N - 3);
      end else if (tick == TICK_BITS'(N - 1)) begin
        partner_column <= 12'(N - 3);
      end else if (partner_read) begin
        partner_column <= partner_column + 12'sd1;
      end
      if (reference_read) reference_column <= reference_column + 12'sd1;
    end
  end

  // REFERENCE ROWS
  rect_pixel_t reference_pixels [7];
  logic        reference_ok;
  cost_t       reference [7];

  cost_rows u_reference_rows (
    .clk, .rst,
    .write_enable (rect_valid),
    .write_x      (rect_x),
    .write_slot   (rect_row[2:0]),
    .write_pixel  (rect_pix[VIEW_REF]),
    .read_enable  (reference_read),
    .read_x       (reference_column),
    .top_slot, .row_inside,
    .column       (reference_pixels),
    .column_ok    (reference_ok)
  );

  always_comb begin
    for (int i = 0; i < 7; i++) reference[i] = reference_pixels[i].value;
  end

  // PAIR UNITS
  cost_t                narrow_cost [HL], wide_cost [HL];
  logic [HL-1:0]        narrow_available, wide_available;
  logic                 narrow_ready, wide_ready;

  pair_cost #(.REVERSE(1'b0)) u_narrow (
    .clk, .rst,
    .write_enable (rect_valid), .write_x (rect_x), .write_slot (rect_row[2:0]),
    .write_pixel  (rect_pix[VIEW_NARROW]),
    .top_slot, .row_inside, .partner_read, .partner_column, .phase,
    .clear_sum, .clear_old, .reference,
    .offset (offset_narrow), .step (step_narrow), .cost_shift,
    .cost (narrow_cost), .cost_available (narrow_available), .ready (narrow_ready)
  );

  pair_cost #(.REVERSE(1'b1)) u_wide (
    .clk, .rst,
    .write_enable (rect_valid), .write_x (rect_x), .write_slot (rect_row[2:0]),
    .write_pixel  (rect_pix[VIEW_WIDE]),
    .top_slot, .row_inside, .partner_read, .partner_column, .phase,
    .clear_sum, .clear_old, .reference,
    .offset (offset_wide), .step (step_wide), .cost_shift,
    .cost (wide_cost), .cost_available (wide_available), .ready (wide_ready)
  );

  // Both plans finish a few hundred clocks after a register change, long
  // before the first depth row of the frame. The testbench checks this flag.
  /* verilator lint_off UNUSEDSIGNAL */
  logic ready;
  /* verilator lint_on UNUSEDSIGNAL */
  assign ready = narrow_ready && wide_ready;

  // COMBINATION
  // Lanes leave the pair units one group of hypotheses per clock, and the
  // wide unit delivers each group reversed.
  logic [1:0] group;
  assign group = 2'((int'(phase) + 3 - PAIR_LATENCY % 3) % 3);

  always_ff @(posedge clk) begin
    for (int g = 0; g < 3; g++) begin
      if (group == 2'(g)) begin
        for (int l = 0; l < group_size(g); l++) begin
          logic  narrow_ok, wide_ok, wide_wins;
          cost_t narrow_value, wide_value;
          narrow_value = narrow_cost[l];
          wide_value   = wide_cost[HL-1-l];
          narrow_ok    = narrow_available[l] && flags[1];
          wide_ok      = wide_available[HL-1-l] && flags[2];
          wide_wins    = wide_ok && (!narrow_ok || wide_value < narrow_value);
          cost[(group_first(g) + l) * COST_BITS +: COST_BITS] <=
            wide_wins ? wide_value : narrow_ok ? narrow_value : 8'(COST_MAX);
          cost_pair[group_first(g) + l]  <= wide_wins;
          cost_avail[group_first(g) + l] <= narrow_ok || wide_ok;
        end
      end
    end
  end

  // REFERENCE WINDOW
  logic [6:0] column_ok_history;
  cost_t      centre_history [4];

  always_ff @(posedge clk) begin
    if (busy && tick >= TICK_BITS'(FIRST_TAP) && phase == 2'd0) begin
      column_ok_history <= {column_ok_history[5:0], reference_ok};
      centre_history[0] <= reference[3];
      for (int i = 1; i < 4; i++) centre_history[i] <= centre_history[i-1];
    end
  end

  // window of pixel u is complete one clock after its tap clock
  localparam int WINDOW_DELAY = PAIR_LATENCY + 1;
  logic [8:0] window_delay [WINDOW_DELAY];

  always_ff @(posedge clk) begin
    window_delay[0] <= {&column_ok_history, centre_history[3]};
    for (int i = 1; i < WINDOW_DELAY; i++) window_delay[i] <= window_delay[i-1];
  end

  // OUTPUT
  logic [COL_BITS-1:0] next_x;

  always_ff @(posedge clk or posedge rst) begin
    if (rst) begin
      cost_valid <= 1'b0;
      cost_x     <= '0;
      cost_y     <= '0;
      next_x     <= '0;
      refwin_ok  <= 1'b0;
      ref_pixel  <= '0;
      row_flags  <= '0;
    end else begin
      cost_valid <= 1'b0;
      if (depth_start) next_x <= '0;
      if (busy && tick >= TICK_BITS'(FIRST_COST - 1) && phase == 2'((FIRST_COST - 1 - FIRST_TAP) % 3)
          && tick < TICK_BITS'(ROW_CLOCKS - 1)) begin
        cost_valid <= 1'b1;
        cost_x     <= next_x;
        cost_y     <= row;
        next_x     <= next_x + 1'b1;
        row_flags  <= flags;
        ref_pixel  <= window_delay[WINDOW_DELAY-1][7:0];
        refwin_ok  <= window_delay[WINDOW_DELAY-1][8] && flags[0] && row_in_window
                      && next_x >= COL_BITS'(3) && next_x <= COL_BITS'(IMAGE_WIDTH - 4);
      end
    end
  end

endmodule
