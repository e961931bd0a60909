// Trigger timer, nominal row position, view states and row-slot schedule.
module sequencer
  import alphard_pkg::*;
#(
  parameter int SLOT_CLOCKS = 2160
) (
  input  logic clk,
  input  logic rst,

  // ACTIVE REGISTERS
  input  logic                trigger_enable,
  input  logic [31:0]         frame_period,
  input  logic [15:0]         line_period,
  input  logic [31:0]         row0_delay,
  input  logic [31:0]         trigger_width,
  input  logic [ROW_BITS-1:0] frame_height,

  // REGISTER SET COPY AND REACH TABLES
  output logic                                     copy_request,
  input  logic                                     reach_busy,
  output logic [ROW_BITS-1:0]                      reach_addr,
  input  logic [NUM_VIEWS-1:0][2*REACH_BITS-1:0]   reach_data,   // {a, b}, one clock after reach_addr

  // FRAME TIMING
  output logic                       trigger,
  output logic                       frame_start,
  output logic [31:0]                frame_number,
  output logic [31:0]                frame_clocks,
  output logic signed [ROW_BITS+1:0] nominal_row,

  // CAPTURE
  input  logic [NUM_VIEWS-1:0]               row_complete,
  input  logic [NUM_VIEWS-1:0][ROW_BITS-1:0] completed_row,
  input  logic [NUM_VIEWS-1:0]               geometry_error,
  input  logic [NUM_VIEWS-1:0]               pclk_lost,
  output logic [NUM_VIEWS-1:0]               accept_first_row,
  output logic [NUM_VIEWS-1:0]               accept_rows,

  // VIEW STATE
  output logic [NUM_VIEWS-1:0][1:0]        view_state,
  output logic [NUM_VIEWS-1:0][ROW_BITS:0] usable_rows,
  output logic [NUM_VIEWS-1:0]             view_lost,
  output logic                             schedule_error,

  // RECTIFIER SLOTS
  output logic                                  row_start,
  output logic [ROW_BITS:0]                     row_index,
  output logic [NUM_VIEWS-1:0]                  row_usable,
  output logic [NUM_VIEWS-1:0][REACH_BITS-1:0]  reach_a,
  output logic [NUM_VIEWS-1:0][REACH_BITS-1:0]  reach_b,

  // COST UNIT SLOTS
  output logic                depth_start,
  output logic [ROW_BITS-1:0] depth_row,
  output logic                ref_usable,
  output logic                narrow_usable,
  output logic                wide_usable
);

  localparam int NBITS        = ROW_BITS + 2;      // signed nominal row
  localparam int SEED_STEPS   = 9;                 // nominal row floor is 1 - SEED_STEPS
  localparam int START_DELAY  = SEED_STEPS + 3;    // copy clock to frame start
  localparam int SINCE_BITS   = $clog2(SLOT_CLOCKS + 1);
  localparam logic [1:0] WAITING = 2'd0;
  localparam logic [1:0] LIVE    = 2'd1;
  localparam logic [1:0] LOST    = 2'd2;

  typedef logic signed [NBITS-1:0] row_pos_t;

  localparam row_pos_t NOMINAL_FLOOR = row_pos_t'(1 - SEED_STEPS);
  localparam row_pos_t NOMINAL_CEIL  = row_pos_t'((1 << (NBITS - 1)) - 1);

  // TRIGGER TIMER
  // The register file copies the staged set in the clock after the due clock,
  // so the period is reloaded two clocks after it and the frame start counts
  // from the copy. A frame period changed by this copy then sets the next one.
  // The timer keeps counting while the trigger is disabled, so a trigger that
  // is enabled again fires no earlier than FRAME_PERIOD after the previous one
  // and never in the middle of a frame. Only a reset makes it idle.
  logic [31:0] until_trigger;
  logic        timer_idle, reload_wait, timer_reload;
  logic        trigger_due, copy_due;

  assign trigger_due  = trigger_enable & !reload_wait & !timer_reload & (timer_idle | until_trigger == '0);
  assign copy_request = trigger_due;

  always_ff @(posedge clk or posedge rst)
    if (rst) begin
      until_trigger <= '0;
      timer_idle    <= 1'b1;
      reload_wait   <= 1'b0;
      timer_reload  <= 1'b0;
    end else if (trigger_due) begin
      timer_idle    <= 1'b0;
      reload_wait   <= 1'b1;
    end else if (reload_wait) begin
      reload_wait   <= 1'b0;
      timer_reload  <= 1'b1;
    end else if (timer_reload) begin
      until_trigger <= (frame_period > 32'd3) ? frame_period - 32'd3 : '0;
      timer_reload  <= 1'b0;
    end else if (until_trigger != '0) begin
      until_trigger <= until_trigger - 1'b1;
    end

  logic [START_DELAY-1:0] start_pipe;

  always_ff @(posedge clk or posedge rst)
    if (rst) begin
      copy_due   <= 1'b0;
      start_pipe <= '0;
    end else begin
      copy_due   <= trigger_due;
      start_pipe <= {start_pipe[START_DELAY-2:0], copy_due};
    end

  assign frame_start = start_pipe[START_DELAY-1];

  // NOMINAL ROW START VALUE
  // N(0) = 1 - ceil(ROW0_DELAY / LINE_PERIOD), found by repeated subtraction
  // of the new set's line period. Values below the floor behave like the floor.
  logic signed [32:0] seed_rest;      // ROW0_DELAY - steps * LINE_PERIOD
  logic [3:0]         seed_steps;
  row_pos_t           start_row;
  logic [31:0]        start_wait;

  always_ff @(posedge clk) begin
    if (start_pipe[0]) begin
      seed_rest  <= {1'b0, row0_delay};
      seed_steps <= '0;
    end else if (seed_rest > 0 && seed_steps != 4'(SEED_STEPS)) begin
      seed_rest  <= seed_rest - {17'd0, line_period};
      seed_steps <= seed_steps + 1'b1;
    end
  end

  assign start_row  = row_pos_t'(1) - row_pos_t'(seed_steps);
  assign start_wait = 32'(seed_rest + {17'd0, line_period});

  // NOMINAL ROW
  logic [31:0] until_step;
  logic        in_frame;
  logic        frame_load;
  logic        nominal_step;
  row_pos_t    nominal_next;

  assign frame_load   = start_pipe[START_DELAY-2];

  // FRAME HEIGHT
  // A frame takes its height, and the two figures derived from it, from
  // registers loaded at its start. The active set lies across the device, so
  // the height reaches these registers in one hop and no compare of the slot
  // logic waits on that route. The set is copied START_DELAY - 2 clocks
  // before the frame start, so the registers hold the copied height.
  logic [ROW_BITS-1:0] height;                     // H
  logic [ROW_BITS:0]   height_end;                 // H + 3, the last slot
  logic [ROW_BITS+1:0] height_last;                // H - 1, the last raw row

  always_ff @(posedge clk or posedge rst)
    if (rst) begin
      height      <= '0;
      height_end  <= 10'd3;
      height_last <= '1;
    end else if (frame_load) begin
      height      <= frame_height;
      height_end  <= {1'b0, frame_height} + 10'd3;
      height_last <= {2'b0, frame_height} - 11'd1;
    end
  assign nominal_step = in_frame && until_step == 32'd1 && nominal_row != NOMINAL_CEIL;
  assign nominal_next = frame_load ? start_row : nominal_step ? nominal_row + 1'b1 : nominal_row;

  always_ff @(posedge clk or posedge rst)
    if (rst) begin
      nominal_row  <= NOMINAL_FLOOR;
      until_step   <= '0;
      in_frame     <= 1'b0;
      frame_clocks <= '0;
      frame_number <= '0;
    end else if (frame_load) begin
      nominal_row  <= nominal_next;
      until_step   <= start_wait;
      in_frame     <= 1'b1;
      frame_clocks <= '0;
      frame_number <= frame_number + 1'b1;
    end else if (in_frame) begin
      if (frame_clocks != '1) frame_clocks <= frame_clocks + 1'b1;
      if (until_step == 32'd1) begin
        until_step  <= {16'd0, line_period};
        nominal_row <= nominal_next;
      end else begin
        until_step <= until_step - 1'b1;
      end
    end

  // TRIGGER OUTPUT
  logic [31:0] trigger_left;

  always_ff @(posedge clk or posedge rst)
    if (rst)                     trigger_left <= '0;
    else if (frame_load)      trigger_left <= trigger_width;
    else if (trigger_left != 0)  trigger_left <= trigger_left - 1'b1;

  assign trigger = trigger_left != 0;

  // SLOT COUNTERS
  logic [ROW_BITS:0]          slot;
  logic                       slot_active;
  logic [SINCE_BITS-1:0]      since_slot;
  logic                       slot_real;          // slot < H
  logic                       slot_go;

  // REACH FETCH
  logic [1:0]                               fetch_wait;
  logic                                     fetch_capture, fetch_settle, fetch_compare, reach_ready;
  logic [NUM_VIEWS-1:0][REACH_BITS-1:0]     next_a, next_b;
  logic [REACH_BITS-1:0]                    deepest;
  row_pos_t                                 slot_target;
  logic                                     target_reached;     // N >= s + D(s)
  logic [NUM_VIEWS-1:0][ROW_BITS-1:0]       last_row;

  assign slot_real  = slot < {1'b0, height};
  assign reach_addr = slot[ROW_BITS-1:0];

  always_comb begin
    deepest = '0;
    for (int v = 0; v < NUM_VIEWS; v++)
      if (next_b[v] > deepest) deepest = next_b[v];
  end

  assign slot_go = slot_active & reach_ready & (since_slot == SINCE_BITS'(SLOT_CLOCKS))
                 & (!slot_real | target_reached);

  // The target compare is registered from the next nominal row, so it is never late. It needs
  // one clock after the target is written, which the fetch waits for.
  always_ff @(posedge clk) target_reached <= nominal_next >= slot_target;

  always_ff @(posedge clk or posedge rst)
    if (rst) begin
      slot          <= '0;
      slot_active   <= 1'b0;
      since_slot    <= '0;
      fetch_wait    <= '0;
      fetch_capture <= 1'b0;
      fetch_settle  <= 1'b0;
      fetch_compare <= 1'b0;
      reach_ready   <= 1'b0;
      next_a        <= '0;
      next_b        <= '0;
      slot_target   <= '0;
      last_row      <= '0;
    end else begin
      fetch_capture <= 1'b0;
      fetch_settle  <= fetch_capture;
      fetch_compare <= fetch_settle;

      if (frame_load) begin
        slot        <= '0;
        slot_active <= 1'b1;
        since_slot  <= SINCE_BITS'(SLOT_CLOCKS);
        fetch_wait  <= 2'd2;
        reach_ready <= 1'b0;
      end else if (slot_go) begin
        slot        <= slot + 1'b1;
        slot_active <= slot != height_end;
        since_slot  <= SINCE_BITS'(1);
        fetch_wait  <= 2'd2;
        reach_ready <= 1'b0;
      end else begin
        if (since_slot != SINCE_BITS'(SLOT_CLOCKS)) since_slot <= since_slot + 1'b1;
        if (reach_busy)           fetch_wait <= 2'd2;
        else if (fetch_wait != 0) fetch_wait <= fetch_wait - 1'b1;
        fetch_capture <= !reach_busy && fetch_wait == 2'd1;
        if (fetch_compare) reach_ready <= 1'b1;
      end

      // Virtual rows keep zero reach values.
      if (fetch_capture) begin
        for (int v = 0; v < NUM_VIEWS; v++) begin
          next_b[v] <= slot_real ? reach_data[v][REACH_BITS-1:0] : '0;
          next_a[v] <= slot_real ? reach_data[v][2*REACH_BITS-1:REACH_BITS] : '0;
        end
      end

      if (fetch_settle) begin
        slot_target <= row_pos_t'(slot) + row_pos_t'(deepest) + row_pos_t'(5);
        for (int v = 0; v < NUM_VIEWS; v++)
          if ({1'b0, slot} + {5'd0, next_b[v]} + 11'd1 >= height_last)
            last_row[v] <= height_last[ROW_BITS-1:0];
          else
            last_row[v] <= ROW_BITS'(slot + 1'b1) + ROW_BITS'(next_b[v]);
      end
    end

  // VIEW STATES
  logic [NUM_VIEWS-1:0][ROW_BITS:0] completed;     // C_v
  logic [NUM_VIEWS-1:0][ROW_BITS:0] kept;          // U_v once lost
  logic [NUM_VIEWS-1:0]             rows_present;  // C_v or U_v covers the slot's last raw row
  logic [NUM_VIEWS-1:0]             slot_short;    // live view without the slot's rows
  row_pos_t                         lead_limit, lag_limit;
  logic                             start_band, start_passed;

  // Limits and start tests are registered from the next nominal row, so they follow it exactly
  always_ff @(posedge clk or posedge rst)
    if (rst) begin
      lead_limit   <= NOMINAL_FLOOR + row_pos_t'(3);
      lag_limit    <= NOMINAL_FLOOR - row_pos_t'(3);
      start_band   <= 1'b0;
      start_passed <= 1'b0;
    end else begin
      lead_limit   <= nominal_next + row_pos_t'(3);
      lag_limit    <= nominal_next - row_pos_t'(3);
      start_band   <= nominal_next >= -row_pos_t'(1) && nominal_next <= row_pos_t'(3);
      start_passed <= nominal_next > row_pos_t'(3);
    end

  always_comb begin
    for (int v = 0; v < NUM_VIEWS; v++) begin
      case (view_state[v])
        LIVE:    rows_present[v] = completed[v] > {1'b0, last_row[v]};
        LOST:    rows_present[v] = kept[v] > {1'b0, last_row[v]};
        default: rows_present[v] = 1'b0;
      endcase
      slot_short[v] = slot_go & slot_real & (view_state[v] == LIVE) & !rows_present[v];
    end
  end

  always_ff @(posedge clk or posedge rst)
    if (rst) begin
      view_state     <= '0;
      completed      <= '0;
      kept           <= '0;
      view_lost      <= '0;
      schedule_error <= 1'b0;
    end else begin
      view_lost      <= '0;
      schedule_error <= |slot_short;
      for (int v = 0; v < NUM_VIEWS; v++) begin
        if (frame_load) begin
          view_state[v] <= WAITING;
          completed[v]  <= '0;
          kept[v]       <= '0;
        end else if (in_frame) begin
          case (view_state[v])
            WAITING:
              if (pclk_lost[v] || geometry_error[v]) begin
                view_state[v] <= LOST;
                view_lost[v]  <= 1'b1;
              end else if (row_complete[v] && completed_row[v] == '0) begin
                if (start_band) begin
                  view_state[v] <= LIVE;
                  completed[v]  <= 10'd1;
                end else begin
                  view_state[v] <= LOST;
                  view_lost[v]  <= 1'b1;
                end
              end else if (start_passed) begin
                // A view that has not started by now lags by more than three rows.
                view_state[v] <= LOST;
                view_lost[v]  <= 1'b1;
              end
            LIVE:
              if (pclk_lost[v] || geometry_error[v] || slot_short[v]
                  || (completed[v] < {1'b0, height}
                      && (row_pos_t'(completed[v]) > lead_limit || row_pos_t'(completed[v]) < lag_limit))) begin
                view_state[v] <= LOST;
                view_lost[v]  <= 1'b1;
                kept[v]       <= completed[v];
              end else if (row_complete[v] && completed[v] < {1'b0, height}) begin
                completed[v] <= completed[v] + 1'b1;
              end
            default: ;
          endcase
        end
      end
    end

  always_comb begin
    for (int v = 0; v < NUM_VIEWS; v++) begin
      accept_first_row[v] = in_frame & (view_state[v] == WAITING);
      accept_rows[v]      = (view_state[v] == LIVE) & (completed[v] < {1'b0, height});
      usable_rows[v]      = (view_state[v] == LIVE) ? completed[v] : kept[v];
    end
  end

  // USABLE ROW HISTORY
  logic [NUM_VIEWS-1:0][6:0] history;               // rows s-1 .. s-7

  always_ff @(posedge clk or posedge rst)
    if (rst)                history <= '0;
    else if (frame_load) history <= '0;
    else if (slot_go)
      for (int v = 0; v < NUM_VIEWS; v++)
        history[v] <= {history[v][5:0], slot_real & rows_present[v]};

  // SLOT OUTPUTS
  // Registered, because the slot strobes fan out to the rectifiers and the
  // cost volume across the device; every output moves by the same clock.
  always_ff @(posedge clk or posedge rst)
    if (rst) begin
      row_start   <= 1'b0;
      depth_start <= 1'b0;
    end else begin
      row_start   <= slot_go;
      depth_start <= slot_go & (slot >= 10'd4);
    end

  always_ff @(posedge clk) begin
    row_index     <= slot;
    row_usable    <= slot_real ? rows_present : '0;
    reach_a       <= next_a;
    reach_b       <= next_b;
    depth_row     <= ROW_BITS'(slot - 10'd4);
    ref_usable    <= &history[VIEW_REF];
    narrow_usable <= &history[VIEW_REF] & (&history[VIEW_NARROW]);
    wide_usable   <= &history[VIEW_REF] & (&history[VIEW_WIDE]);
  end

endmodule
