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
  input  logic [7:0]  narrow_bias,
  input  logic [ROW_BITS-1:0] frame_height,

  output logic cost_valid,
  output logic [COL_BITS-1:0] cost_x,
  output logic [ROW_BITS-1:0] cost_y,
  output logic [NUM_HYPOTHESES*COST_BITS-1:0] cost,
  output logic [NUM_HYPOTHESES-1:0] cost_pair, cost_avail,
  output logic full_range,
  output logic [7:0] ref_pixel,
  output logic refwin_ok,
  output logic [2:0] row_flags
);

  localparam int L  = SAD_LANES;
  localparam int HL = HYP_LANES;

  // SCHEDULE
  // Clock 0 is the one after depth_start. A phase of the partner taps holds
  // L columns, which come from the reads of the last L pixels, so the reads
  // start 3 (L - 1) + 4 clocks ahead of the first tap clock, at pixel -6.
  localparam int READ_CLOCKS = 3;                 // row read to column register
  localparam int FIRST_TAP   = 3 * (L - 1) + 6;
  localparam int FIRST_READ  = FIRST_TAP - 3 * (L - 1) - 4;
  localparam int FIRST_COST  = FIRST_TAP + 6 * PIXEL_CLOCKS + PAIR_LATENCY + 3;
  localparam int ROW_CLOCKS  = FIRST_COST + PIXEL_CLOCKS * IMAGE_WIDTH;
  localparam int TICK_BITS   = $clog2(ROW_CLOCKS + 1);

  localparam int START_PHASE = (3 - FIRST_TAP % 3) % 3;

  logic                 busy;
  logic [TICK_BITS-1:0] tick;
  logic [1:0]           phase;                // shift group on the lanes' tap clock
  logic [ROW_BITS-1:0]  row;
  logic [2:0]           flags;
  logic [2:0]           top_slot;
  logic [6:0]           row_inside;           // at each column position of the rows
  logic [2:0]           centre_position;      // column position of row y
  logic                 row_in_window;        // 3 <= y <= H-4

  // The strobes are decoded from the next state, so that every one of them
  // leaves a register.
  logic                 busy_next;
  logic [TICK_BITS-1:0] tick_next;
  logic [1:0]           phase_next;

  logic [2:0] top_next, spare_slot;          // slots of rows y-3 and y+4

  always_comb begin
    top_next   = depth_row[2:0] + 3'd5;
    spare_slot = depth_row[2:0] + 3'd4;
    busy_next  = depth_start || (busy && tick != TICK_BITS'(ROW_CLOCKS));
    tick_next  = depth_start ? '0 : busy ? tick + 1'b1 : tick;
    phase_next = depth_start ? 2'(START_PHASE) : phase == 2'd2 ? 2'd0 : phase + 2'd1;
  end

  (* keep *)
  always_ff @(posedge clk or posedge rst) begin
    if (rst) begin
      busy          <= 1'b0;
      tick          <= '0;
      phase         <= '0;
      row           <= '0;
      flags         <= '0;
      top_slot      <= '0;
      row_inside      <= '0;
      centre_position <= '0;
      row_in_window   <= 1'b0;
    end else begin
      busy  <= busy_next;
      tick  <= tick_next;
      phase <= phase_next;
      if (depth_start) begin
        row           <= depth_row;
        flags         <= {wide_usable, narrow_usable, ref_usable};
        top_slot      <= top_next;
        row_in_window <= depth_row >= 3 && {1'b0, depth_row} + 10'd4 <= {1'b0, frame_height};
        for (int i = 0; i < 7; i++) begin
          logic [2:0] slot, distance;
          int         window_row;
          slot       = 3'(i) + (3'(i) >= spare_slot ? 3'd1 : 3'd0);
          distance   = slot - top_next;
          window_row = int'(depth_row) - 3 + int'(distance);
          row_inside[i] <= window_row >= 0 && window_row < int'(frame_height);
        end
        centre_position <= depth_row[2:0] > spare_slot ? depth_row[2:0] - 3'd1 : depth_row[2:0];
      end
    end
  end

  // READ STROBES AND COLUMNS
  // The partner rows are read on every clock. The column steps once per
  // pixel, on the reads for phase 0 taps, and starts at x + 3 of pixel
  // -6 - (L - 1).
  logic                 reference_read, reference_read_next;
  logic                 partner_read_next;
  logic signed [11:0]   partner_column, partner_column_next;
  logic signed [11:0]   reference_column, reference_column_next;
  logic                 clear_sum_next, clear_old_next;

  always_comb begin
    clear_old_next    = busy_next && tick_next >= TICK_BITS'(FIRST_TAP + 2) && tick_next <= TICK_BITS'(FIRST_TAP + 22);
    clear_sum_next    = busy_next && tick_next >= TICK_BITS'(FIRST_TAP + 3) && tick_next <= TICK_BITS'(FIRST_TAP + 5);
    partner_read_next = busy_next && !depth_start && tick >= TICK_BITS'(FIRST_READ - 1);

    // The first step comes on the first read, clock FIRST_READ, which is in
    // phase 2. Between rows the column runs on unused.
    partner_column_next = partner_column;
    if (depth_start)             partner_column_next = -12'sd3 - 12'(L);
    else if (phase_next == 2'd2) partner_column_next = partner_column + 12'sd1;

    // the reference read window is compared on tick itself, not on its increment
    reference_read_next   = !depth_start && busy && tick != TICK_BITS'(ROW_CLOCKS)
                            && tick >= TICK_BITS'(FIRST_TAP - READ_CLOCKS - 2) && phase_next == 2'd2;
    reference_column_next = reference_column;
    if (depth_start)         reference_column_next = -12'sd3;
    else if (reference_read) reference_column_next = reference_column + 12'sd1;
  end

  always_ff @(posedge clk or posedge rst) begin
    if (rst) begin
      reference_read   <= 1'b0;
      partner_column   <= '0;
      reference_column <= '0;
    end else begin
      reference_read   <= reference_read_next;
      partner_column   <= partner_column_next;
      reference_column <= reference_column_next;
    end
  end

  // REFERENCE ROWS
  rect_pixel_t reference_pixels [7];
  logic        reference_ok;
  cost_t       reference [7];

  // A reference write leads the read of its column by 35 clocks (41 at 70
  // hypotheses) in every slot, so these rows never hold a write.
  cost_rows #(.HOLD_WRITES(1'b0)) u_reference_rows (
    .clk, .rst,
    .write_enable (rect_valid),
    .write_x      (rect_x),
    .write_slot   (rect_row[2:0]),
    .write_pixel  (rect_pix[VIEW_REF]),
    .read_enable_next (reference_read_next),
    .read_x_next      (reference_column_next),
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
    .top_slot, .row_inside, .phase_next,
    .partner_read (partner_read_next), .partner_column (partner_column_next),
    .clear_sum_next, .clear_old_next, .reference_next (reference),
    .offset (offset_narrow), .step (step_narrow), .cost_shift, .bias (narrow_bias),
    .cost (narrow_cost), .cost_available (narrow_available), .ready (narrow_ready)
  );

  pair_cost #(.REVERSE(1'b1)) u_wide (
    .clk, .rst,
    .write_enable (rect_valid), .write_x (rect_x), .write_slot (rect_row[2:0]),
    .write_pixel  (rect_pix[VIEW_WIDE]),
    .top_slot, .row_inside, .phase_next,
    .partner_read (partner_read_next), .partner_column (partner_column_next),
    .clear_sum_next, .clear_old_next, .reference_next (reference),
    .offset (offset_wide), .step (step_wide), .cost_shift, .bias (8'd0),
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

  logic range_so_far;                         // groups 0 and 1 of the pixel fully available

  always_ff @(posedge clk) begin
    for (int g = 0; g < 3; g++) begin
      if (group == 2'(g)) begin
        logic group_full;
        group_full = 1'b1;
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
          group_full &= narrow_ok || wide_ok;
        end

        // FULL RANGE
        // Group 2 closes a pixel in the clock before its cost leaves, so the
        // bit is registered with the last group's lanes.
        if (g == 0)      range_so_far <= group_full;
        else if (g == 1) range_so_far <= range_so_far && group_full;
        else             full_range   <= range_so_far && group_full;
      end
    end
  end

  // REFERENCE WINDOW
  logic [6:0] column_ok_history;
  cost_t      centre_history [4];
  logic       window_step;

  always_ff @(posedge clk or posedge rst) begin
    if (rst) window_step <= 1'b0;
    else     window_step <= busy_next && tick_next >= TICK_BITS'(FIRST_TAP) && phase_next == 2'd0;
  end

  always_ff @(posedge clk) begin
    if (window_step) begin
      column_ok_history <= {column_ok_history[5:0], reference_ok};
      centre_history[0] <= reference[centre_position];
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
  // The output clock is decided a clock ahead from the next state, so that its enable of
  // every output register leaves a flip-flop.
  logic [COL_BITS-1:0] next_x;
  logic                emit;

  always_ff @(posedge clk or posedge rst) begin
    if (rst) emit <= 1'b0;
    else     emit <= busy_next && tick_next >= TICK_BITS'(FIRST_COST - 1) && tick_next < TICK_BITS'(ROW_CLOCKS - 1)
                     && phase_next == 2'((FIRST_COST - 1 - FIRST_TAP) % 3);
  end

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
      if (emit) begin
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
