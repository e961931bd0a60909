// Triggered sensor with 800-clock lines that idles from the end of its frame until the next trigger.
`timescale 1ps/1ps
module rate_sensor #(
  parameter string HEX_FILE        = "raw0.hex",
  parameter int    MAX_HEIGHT      = 480,
  parameter real   PPM             = 0.0,        // centre of the drift
  parameter real   DRIFT_PPM       = 0.0,        // signed, the clock starts at PPM - DRIFT_PPM
  parameter real   DRIFT_PERIOD_NS = 100.0e6,
  parameter int    FV_LEAD         = 16,
  parameter int    FV_TAIL         = 16,
  parameter int    SEED            = 1
) (
  input  logic       trigger,
  input  int         frame_height,
  output logic       pclk,
  output logic [9:0] data,
  output logic       fv,
  output logic       lv
);

  localparam real NOMINAL_HALF_PS = 1.0e12 / 25.2e6 / 2.0;
  localparam int  LINE            = 800;
  localparam int  ACTIVE          = 640;

  logic [7:0]  pixels [MAX_HEIGHT * ACTIVE];
  logic        trigger_now, trigger_before;
  int unsigned random_state;
  int          frames_sent = 0;
  real         ppm_now;

  initial $readmemh(HEX_FILE, pixels);

  // CLOCK
  // A triangle between PPM - DRIFT_PPM and PPM + DRIFT_PPM, rising first
  function automatic real half_period();
    real phase;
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
    int height;

    random_state   = SEED;
    pclk           = 1'b0;
    fv             = 1'b0;
    lv             = 1'b0;
    data           = '0;
    trigger_now    = 1'b0;
    trigger_before = 1'b0;

    forever begin
      cycle();
      if (trigger_now && !trigger_before) begin
        height = frame_height;
        fv     = 1'b1;
        repeat (FV_LEAD) cycle();
        for (int row = 0; row < height; row++)
          for (int column = 0; column < LINE; column++) begin
            lv   = column < ACTIVE;
            data = lv ? {pixels[row * ACTIVE + column], low_bits()} : 10'd0;
            cycle();
          end
        lv = 1'b0;
        repeat (FV_TAIL) cycle();
        fv = 1'b0;
        frames_sent++;
      end
    end
  end

endmodule
