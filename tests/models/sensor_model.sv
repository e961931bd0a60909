// Triggered 640-pixel sensor with its own drifting pixel clock.
`timescale 1ps/1ps
module sensor_model #(
  parameter string HEX_FILE        = "raw0.hex",
  parameter int    MAX_HEIGHT      = 480,
  parameter real   PPM             = 0.0,        // static PCLK offset
  parameter real   DRIFT_PPM       = 0.0,        // peak of the slow drift around PPM
  parameter real   DRIFT_PERIOD_NS = 2.0e6,
  parameter int    TRIGGER_DELAY   = 3768,       // PCLKs from the trigger edge to FV, on time
  parameter int    FV_LEAD         = 16,
  parameter int    FV_TAIL         = 16,
  parameter real   DROP_GAP_NS     = 100.0e3,    // PCLK silence after a drop
  parameter int    SEED            = 1
) (
  input  logic       trigger,
  input  int         frame_height,
  input  int         start_offset,     // lines, negative when early
  input  int         drop_row,         // PCLK stops inside this row, -1 for none
  input  int         torn_row,         // this line is short, -1 for none; the frame height adds one extra line
  input  bit         never_start,
  output logic       pclk,
  output logic [9:0] data,
  output logic       fv,
  output logic       lv
);

  localparam real NOMINAL_HALF_PS = 1.0e12 / 25.2e6 / 2.0;
  localparam int  LINE            = 800;
  localparam int  ACTIVE          = 640;
  localparam int  TORN_LENGTH     = 600;
  localparam int  LONG_LENGTH     = 680;

  // PER-FRAME FAULTS
  // A bench may set these before the trigger; the defaults leave the frame
  // as the ports describe it.
  int  line_length = LINE;                  // PCLKs per line
  int  long_row    = -1;                    // this line carries long_length pixels
  int  long_length = LONG_LENGTH;
  int  last_line   = -1;                    // FV falls after this many lines
  bit  stray_lv    = 1'b0;                  // an LV pulse before FV rises
  int  pause_row   = -1;                    // PCLK halts inside this row ...
  real pause_ps    = 0.0;                   // ... for this long, then the row goes on
  real drop_gap_ps = DROP_GAP_NS * 1000.0;  // PCLK silence after a drop

  logic [7:0] pixels [MAX_HEIGHT * ACTIVE];
  logic       trigger_now, trigger_before;
  int         frames_sent;
  int unsigned random_state;

  initial $readmemh(HEX_FILE, pixels);

  // CLOCK
  function automatic real half_period();
    real phase, ppm_now;
    phase   = $realtime / (DRIFT_PERIOD_NS * 1000.0);
    phase   = phase - $floor(phase);
    ppm_now = PPM + DRIFT_PPM * (phase < 0.5 ? 4.0 * phase - 1.0 : 3.0 - 4.0 * phase);
    return NOMINAL_HALF_PS / (1.0 + ppm_now * 1.0e-6);
  endfunction

  // Outputs change at the falling edge, half a period before the sampling edge.
  task automatic cycle();
    #(half_period());
    pclk           = 1'b1;
    trigger_before = trigger_now;
    trigger_now    = trigger;
    #(half_period());
    pclk           = 1'b0;
  endtask

  function automatic logic [1:0] low_bits();
    random_state = random_state * 1103515245 + 12345;
    return random_state[17:16];
  endfunction

  // FRAMES
  initial begin
    int  height, offset, drop, torn, length, blank, line, long_line, long_pixels, lines, pause;
    bit  dropped;
    real gap, halt;

    random_state   = SEED;
    pclk           = 1'b0;
    fv             = 1'b0;
    lv             = 1'b0;
    data           = '0;
    trigger_now    = 1'b0;
    trigger_before = 1'b0;
    frames_sent    = 0;

    forever begin
      cycle();
      if (trigger_now && !trigger_before && !never_start) begin
        height  = frame_height;
        offset  = start_offset;
        drop    = drop_row;
        torn    = torn_row;
        blank   = (45 * height + 479) / 480;
        dropped = 1'b0;
        line        = line_length;
        long_line   = long_row;
        long_pixels = long_length;
        lines       = last_line >= 0 ? last_line : height + (torn == height ? 1 : 0);
        pause       = pause_row;
        halt        = pause_ps;
        gap         = drop_gap_ps;

        repeat (TRIGGER_DELAY + offset * line) cycle();

        if (stray_lv) begin
          lv = 1'b1;
          repeat (8) cycle();
          lv = 1'b0;
          repeat (8) cycle();
        end

        fv = 1'b1;
        repeat (FV_LEAD) cycle();

        for (int row = 0; row < lines && !dropped; row++) begin
          length = (row == torn && torn != height) ? TORN_LENGTH : (row == long_line ? long_pixels : ACTIVE);
          for (int column = 0; column < line; column++) begin
            if (row == drop && column == ACTIVE / 2) begin
              dropped = 1'b1;
              break;
            end
            if (row == pause && column == ACTIVE / 2) #(halt);
            lv   = column < length;
            data = lv ? {pixels[(row % height) * ACTIVE + column % ACTIVE], low_bits()} : 10'd0;
            cycle();
          end
        end

        if (dropped) begin
          #(gap);
          fv   = 1'b0;
          lv   = 1'b0;
          data = '0;
        end else begin
          lv = 1'b0;
          repeat (FV_TAIL) cycle();
          fv = 1'b0;
          repeat (blank * line) cycle();
        end
        frames_sent++;
      end
    end
  end

endmodule
