// Top level of the trinocular depth engine: clocks, resets, I/O registers and the unit chain.
module alphard_top
  import alphard_pkg::*;
(
  input  logic        clk_osc,
  input  logic        reset_n,
  output logic [3:0]  led,

  input  logic        sensor0_pclk, sensor1_pclk, sensor2_pclk,
  input  logic [9:0]  sensor0_data, sensor1_data, sensor2_data,
  input  logic        sensor0_fv, sensor1_fv, sensor2_fv,
  input  logic        sensor0_lv, sensor1_lv, sensor2_lv,
  output logic        sensor0_trigger, sensor1_trigger, sensor2_trigger,
  output logic        sensor0_reset_n, sensor1_reset_n, sensor2_reset_n,
  inout  wire         sensor0_scl, sensor1_scl, sensor2_scl,
  inout  wire         sensor0_sda, sensor1_sda, sensor2_sda,

  output logic        sdram_clk,
  output logic        sdram_cke, sdram_cs_n, sdram_ras_n, sdram_cas_n, sdram_we_n,
  output logic [1:0]  sdram_ba,
  output logic [12:0] sdram_a,
  output logic [3:0]  sdram_dqm,
  inout  wire  [31:0] sdram_dq,

  input  logic        usb_clk,
  inout  wire  [31:0] usb_data,
  inout  wire  [3:0]  usb_be,
  input  logic        usb_txe_n,
  input  logic        usb_rxf_n,
  output logic        usb_wr_n, usb_rd_n, usb_oe_n,
  output logic        usb_reset_n
);

  // CLOCKS
  // PLL0 sits at the lower-right corner beside the oscillator pin. VCO 750 MHz:
  // CLKOP 75 MHz core, CLKOS 125 MHz sdram, CLKOS2 125 MHz read capture 90
  // degrees (1.5 VCO periods, 2.0 ns) after CLKOS, as the SDRAM budget derives.
  localparam int CAPTURE_CPHASE = 5 + 1;
  localparam int CAPTURE_FPHASE = 4;

  logic clk_core, clk_sdram, clk_capture, pll_locked;

  (* FREQUENCY_PIN_CLKI = "25" *)
  (* FREQUENCY_PIN_CLKOP = "75" *)
  (* FREQUENCY_PIN_CLKOS = "125" *)
  (* FREQUENCY_PIN_CLKOS2 = "125" *)
  (* ICP_CURRENT = "12" *) (* LPF_RESISTOR = "8" *) (* MFG_ENABLE_FILTEROPAMP = "1" *) (* MFG_GMCREF_SEL = "2" *)
  EHXPLLL #(
    .PLLRST_ENA("DISABLED"), .INTFB_WAKE("DISABLED"), .STDBY_ENABLE("DISABLED"), .DPHASE_SOURCE("DISABLED"),
    .OUTDIVIDER_MUXA("DIVA"), .OUTDIVIDER_MUXB("DIVB"), .OUTDIVIDER_MUXC("DIVC"), .OUTDIVIDER_MUXD("DIVD"),
    .CLKI_DIV(1), .FEEDBK_PATH("CLKOP"), .CLKFB_DIV(3),
    .CLKOP_ENABLE("ENABLED"), .CLKOP_DIV(10), .CLKOP_CPHASE(9), .CLKOP_FPHASE(0),
    .CLKOS_ENABLE("ENABLED"), .CLKOS_DIV(6), .CLKOS_CPHASE(5), .CLKOS_FPHASE(0),
    .CLKOS2_ENABLE("ENABLED"), .CLKOS2_DIV(6), .CLKOS2_CPHASE(CAPTURE_CPHASE), .CLKOS2_FPHASE(CAPTURE_FPHASE)
  ) pll0 (
    .CLKI(clk_osc), .CLKFB(clk_core), .RST(1'b0), .STDBY(1'b0),
    .PHASESEL0(1'b0), .PHASESEL1(1'b0), .PHASEDIR(1'b1), .PHASESTEP(1'b1), .PHASELOADREG(1'b1),
    .PLLWAKESYNC(1'b0), .ENCLKOP(1'b0), .ENCLKOS(1'b0), .ENCLKOS2(1'b0), .ENCLKOS3(1'b0),
    .CLKOP(clk_core), .CLKOS(clk_sdram), .CLKOS2(clk_capture), .CLKOS3(),
    .LOCK(pll_locked), .INTLOCK(), .REFCLK(), .CLKINTFB()
  );

  // The bridge clock passes through the upper-right PLL as a zero-delay buffer:
  // feedback from the global net aligns the I/O registers with the pin, which
  // the bridge interface budget needs for input hold and output setup. The
  // global buffer is placed here and CLKFB taken from its output, because
  // nextpnr keeps the feedback of a clock it promotes itself ahead of the
  // buffer, which leaves the global network insertion uncancelled.
  logic clk_usb, clk_usb_global, usb_pll_locked;

  (* FREQUENCY_PIN_CLKI = "100" *)
  (* FREQUENCY_PIN_CLKOP = "100" *)
  (* ICP_CURRENT = "12" *) (* LPF_RESISTOR = "8" *) (* MFG_ENABLE_FILTEROPAMP = "1" *) (* MFG_GMCREF_SEL = "2" *)
  EHXPLLL #(
    .PLLRST_ENA("DISABLED"), .INTFB_WAKE("DISABLED"), .STDBY_ENABLE("DISABLED"), .DPHASE_SOURCE("DISABLED"),
    .OUTDIVIDER_MUXA("DIVA"), .OUTDIVIDER_MUXB("DIVB"), .OUTDIVIDER_MUXC("DIVC"), .OUTDIVIDER_MUXD("DIVD"),
    .CLKI_DIV(1), .FEEDBK_PATH("CLKOP"), .CLKFB_DIV(1),
    .CLKOP_ENABLE("ENABLED"), .CLKOP_DIV(6), .CLKOP_CPHASE(5), .CLKOP_FPHASE(0)
  ) pll1 (
    .CLKI(usb_clk), .CLKFB(clk_usb_global), .RST(1'b0), .STDBY(1'b0),
    .PHASESEL0(1'b0), .PHASESEL1(1'b0), .PHASEDIR(1'b1), .PHASESTEP(1'b1), .PHASELOADREG(1'b1),
    .PLLWAKESYNC(1'b0), .ENCLKOP(1'b0), .ENCLKOS(1'b0), .ENCLKOS2(1'b0), .ENCLKOS3(1'b0),
    .CLKOP(clk_usb), .CLKOS(), .CLKOS2(), .CLKOS3(),
    .LOCK(usb_pll_locked), .INTLOCK(), .REFCLK(), .CLKINTFB()
  );

  DCCA usb_clock_buffer (.CLKI(clk_usb), .CE(1'b1), .CLKO(clk_usb_global));

  logic [NUM_VIEWS-1:0] sensor_pclk;
  assign sensor_pclk = {sensor2_pclk, sensor1_pclk, sensor0_pclk};

  // RESETS
  logic rst_core, rst_sdram, rst_usb, rst_system;
  logic [NUM_VIEWS-1:0] rst_sensor;
  logic soft_reset_core, soft_reset_sdram, soft_reset_usb;
  logic [NUM_VIEWS-1:0] soft_reset_sensor;
  logic usb_clock_lost;

  logic core_arst, sdram_arst, rst_sdram_ring, rst_sdram_power;

  assign core_arst  = !reset_n || !pll_locked || soft_reset_core;
  assign sdram_arst = !reset_n || !pll_locked || soft_reset_sdram;

  reset_sync core_reset  (.clk(clk_core),  .arst(core_arst), .rst(rst_core));
  reset_sync system_reset (.clk(clk_core), .arst(!reset_n || !pll_locked),                     .rst(rst_system));
  reset_sync sdram_reset (.clk(clk_sdram), .arst(sdram_arst), .rst(rst_sdram));
  reset_sync sdram_power_reset (.clk(clk_sdram), .arst(!reset_n || !pll_locked), .rst(rst_sdram_power));
  reset_sync usb_reset   (.clk(clk_usb_global), .arst(!reset_n || !usb_pll_locked || usb_clock_lost || soft_reset_usb),
                          .rst(rst_usb));

  // The core reset reaches about 40,000 flip-flops, so every unit gets its own
  // copy, one clock behind the synchronizer and released in the same clock as
  // every other copy. A copy is preset by the synchronized reset, not by the
  // asynchronous source, so its only input net is the tree above it and the
  // placer can take it to its loads.
  localparam int CORE_RESET_LEAVES = 13;
  localparam int LEAF_CONTROL = 0, LEAF_CAPTURE = 1, LEAF_RECTIFIER = 4, LEAF_COSTS = 7, LEAF_SGM = 8,
                 LEAF_WINNER = 9, LEAF_PACKER = 10, LEAF_RING = 11, LEAF_BRIDGE = 12;

  logic [CORE_RESET_LEAVES-1:0] rst_leaf;

  for (genvar k = 0; k < CORE_RESET_LEAVES; k++) begin : g_core_reset_tree
    reset_copy leaf (.clk(clk_core), .arst(rst_core), .rst_in(rst_core), .rst_out(rst_leaf[k]));
  end

  // The synchronizer can be placed far from the SDRAM pins, so the ring takes
  // a copy between the two.
  reset_copy sdram_reset_leaf (.clk(clk_sdram), .arst(rst_sdram), .rst_in(rst_sdram), .rst_out(rst_sdram_ring));

  for (genvar v = 0; v < NUM_VIEWS; v++) begin : g_sensor_reset
    reset_sync sensor_reset (.clk(sensor_pclk[v]), .arst(!reset_n || soft_reset_sensor[v]), .rst(rst_sensor[v]));
  end

  // Loss of the bridge clock holds the usb domain in reset until the clock returns.
  logic       usb_toggle, usb_toggle_seen, usb_toggle_last;
  logic [7:0] usb_quiet;

  // The toggle must keep running while the usb domain is held in reset, so only
  // the board reset clears it.
  always_ff @(posedge clk_usb_global or negedge reset_n)
    if (!reset_n) usb_toggle <= 1'b0;
    else          usb_toggle <= !usb_toggle;

  sync_bit usb_activity (.clk(clk_core), .rst(rst_core), .d(usb_toggle), .q(usb_toggle_seen));

  // 255 core clocks (3.4 us, 340 bridge clocks) without an edge count as a lost clock
  always_ff @(posedge clk_core or posedge rst_core)
    if (rst_core) begin
      usb_toggle_last <= 1'b0;
      usb_quiet       <= '0;
      usb_clock_lost  <= 1'b0;
    end else begin
      usb_toggle_last <= usb_toggle_seen;
      if (usb_toggle_seen != usb_toggle_last) usb_quiet <= '0;
      else if (usb_quiet != 8'hFF)             usb_quiet <= usb_quiet + 1'b1;
      usb_clock_lost <= usb_quiet == 8'hFF;
    end

  // SENSOR INPUT REGISTERS
  logic [NUM_VIEWS-1:0][9:0] sensor_data_pin, sensor_data_q;
  logic [NUM_VIEWS-1:0]      sensor_fv_pin, sensor_lv_pin, sensor_fv_q, sensor_lv_q;

  assign sensor_data_pin = {sensor2_data, sensor1_data, sensor0_data};
  assign sensor_fv_pin   = {sensor2_fv, sensor1_fv, sensor0_fv};
  assign sensor_lv_pin   = {sensor2_lv, sensor1_lv, sensor0_lv};

  for (genvar v = 0; v < NUM_VIEWS; v++) begin : g_sensor_pins
    for (genvar b = 0; b < 10; b++) begin : g_data
      io_register data_reg (.clk(sensor_pclk[v]), .rst(rst_sensor[v]), .d(sensor_data_pin[v][b]), .q(sensor_data_q[v][b]));
    end
    io_register fv_reg (.clk(sensor_pclk[v]), .rst(rst_sensor[v]), .d(sensor_fv_pin[v]), .q(sensor_fv_q[v]));
    io_register lv_reg (.clk(sensor_pclk[v]), .rst(rst_sensor[v]), .d(sensor_lv_pin[v]), .q(sensor_lv_q[v]));
  end

  // REGISTER FILE
  logic        bus_req, bus_write, bus_ack;
  logic [15:0] bus_addr;
  logic [31:0] bus_wdata, bus_rdata;
  logic [1:0]  bus_status;

  logic                                   copy_request, reach_busy;
  logic [ROW_BITS-1:0]                    reach_addr;
  logic [NUM_VIEWS-1:0][2*REACH_BITS-1:0] reach_data;
  logic [15:0]                            active_sequence;
  logic                                   trigger_enable, depth_enable;
  logic [NUM_VIEWS-1:0]                   sensor_release;
  logic [31:0]                            frame_period, line_period, row0_delay, trigger_width, frame_height_reg;
  logic [8:0]                             p1, p2;
  logic [2:0]                             cost_shift;
  logic [7:0]                             uniq_ratio, inj_tol, excl_narrow, excl_wide, narrow_bias;
  logic [15:0]                            offset_narrow, offset_wide;
  logic [8:0]                             step_narrow, step_wide;
  logic [NUM_VIEWS-1:0][8:0][31:0]        rect_m;
  logic [NUM_VIEWS-1:0][2:0][17:0]        rect_k;
  logic [NUM_VIEWS-1:0][1:0][17:0]        rect_p;
  logic [NUM_VIEWS-1:0][15:0]             rect_fx, rect_fy;
  logic [NUM_VIEWS-1:0][13:0]             rect_cx, rect_cy;
  logic [NUM_VIEWS-1:0][1:0]              view_state;
  logic [NUM_VIEWS-1:0]                   reach_error, view_lost;
  logic                                   schedule_error, sdram_ready_core;
  logic                                   frame_done, frame_torn;
  logic [31:0]                            frame_invalid, frame_degraded, frame_number;
  logic [15:0]                            frame_dropped_rows, dropped_frames_core;
  logic [NUM_VIEWS-1:0]                   i2c_start, i2c_busy, i2c_nack;
  logic                                   i2c_read;
  logic [6:0]                             i2c_device;
  logic [7:0]                             i2c_register, i2c_data;
  logic                                   sticky_error;
  logic [NUM_VIEWS-1:0][7:0]              i2c_read_data;
  logic                                   row_dropped;
  logic [ROW_BITS-1:0]                    frame_height;
  logic                                   pll_locked_core;

  sync_bit lock_sync (.clk(clk_core), .rst(rst_core), .d(pll_locked), .q(pll_locked_core));

  assign frame_height = frame_height_reg[ROW_BITS-1:0];

  regfile registers (
    .clk(clk_core), .rst(rst_leaf[LEAF_CONTROL]), .rst_system,
    .bus_req, .bus_write, .bus_addr, .bus_wdata, .bus_ack, .bus_rdata, .bus_status,
    .copy_request, .reach_busy, .reach_addr, .reach_data, .active_sequence,
    .trigger_enable, .depth_enable, .sensor_release,
    .frame_period, .line_period, .row0_delay, .trigger_width, .frame_height(frame_height_reg),
    .p1, .p2, .cost_shift, .uniq_ratio, .inj_tol, .excl_narrow, .excl_wide, .narrow_bias,
    .offset_narrow, .step_narrow, .offset_wide, .step_wide,
    .rect_m, .rect_k, .rect_p, .rect_fx, .rect_fy, .rect_cx, .rect_cy,
    .view_state, .pll_locked(pll_locked_core), .sdram_ready(sdram_ready_core), .reach_error, .view_lost, .row_dropped,
    .schedule_error,
    .frame_done, .done_frame_number(frame_number), .done_invalid(frame_invalid),
    .done_degraded(frame_degraded), .done_dropped(frame_dropped_rows), .done_torn(frame_torn),
    .dropped_frames(dropped_frames_core),
    .i2c_start, .i2c_read, .i2c_device, .i2c_register, .i2c_data, .i2c_busy, .i2c_nack, .i2c_read_data,
    .sticky_error
  );

  // SENSOR I2C
  logic [NUM_VIEWS-1:0] scl_oe, sda_oe, scl_in, sda_in;

  for (genvar v = 0; v < NUM_VIEWS; v++) begin : g_i2c
    i2c_master i2c (
      .clk(clk_core), .rst(rst_leaf[LEAF_CONTROL]),
      .start(i2c_start[v]), .read(i2c_read), .device(i2c_device), .register_address(i2c_register),
      .data(i2c_data), .busy(i2c_busy[v]), .nack(i2c_nack[v]), .read_data(i2c_read_data[v]),
      .scl_oe(scl_oe[v]), .sda_oe(sda_oe[v]), .scl_in(scl_in[v]), .sda_in(sda_in[v])
    );
  end

  assign sensor0_scl = scl_oe[0] ? 1'b0 : 1'bz;
  assign sensor1_scl = scl_oe[1] ? 1'b0 : 1'bz;
  assign sensor2_scl = scl_oe[2] ? 1'b0 : 1'bz;
  assign sensor0_sda = sda_oe[0] ? 1'b0 : 1'bz;
  assign sensor1_sda = sda_oe[1] ? 1'b0 : 1'bz;
  assign sensor2_sda = sda_oe[2] ? 1'b0 : 1'bz;
  assign scl_in = {sensor2_scl, sensor1_scl, sensor0_scl};
  assign sda_in = {sensor2_sda, sensor1_sda, sensor0_sda};

  // SENSOR CONTROL OUTPUTS
  logic trigger;
  logic [NUM_VIEWS-1:0] trigger_pin, sensor_reset_pin;

  for (genvar v = 0; v < NUM_VIEWS; v++) begin : g_sensor_control
    io_register trigger_reg (.clk(clk_core), .rst(rst_core), .d(trigger), .q(trigger_pin[v]));
    io_register release_reg (.clk(clk_core), .rst(rst_system), .d(sensor_release[v]), .q(sensor_reset_pin[v]));
  end

  assign {sensor2_trigger, sensor1_trigger, sensor0_trigger} = trigger_pin;
  assign {sensor2_reset_n, sensor1_reset_n, sensor0_reset_n} = sensor_reset_pin;

  // CAPTURE AND FRAME SEQUENCE
  logic [NUM_VIEWS-1:0]                   raw_we, row_complete, geometry_error, pclk_lost, frame_begin;
  logic [NUM_VIEWS-1:0][ROW_BITS-1:0]     raw_row, completed_row;
  logic [NUM_VIEWS-1:0][COL_BITS-1:0]     raw_col;
  logic [NUM_VIEWS-1:0][7:0]              raw_pixel;
  logic [NUM_VIEWS-1:0]                   accept_first_row, accept_rows;

  for (genvar v = 0; v < NUM_VIEWS; v++) begin : g_capture
    sensor_capture capture (
      .pclk(sensor_pclk[v]), .sensor_arst(rst_sensor[v]),
      .sensor_data(sensor_data_q[v]), .sensor_fv(sensor_fv_q[v]), .sensor_lv(sensor_lv_q[v]),
      .clk(clk_core), .rst(rst_leaf[LEAF_CAPTURE + v]), .frame_height,
      .accept_first_row(accept_first_row[v]), .accept_rows(accept_rows[v]),
      .raw_we(raw_we[v]), .raw_row(raw_row[v]), .raw_col(raw_col[v]), .raw_pixel(raw_pixel[v]),
      .row_complete(row_complete[v]), .completed_row(completed_row[v]), .frame_begin(frame_begin[v]),
      .geometry_error(geometry_error[v]), .pclk_lost(pclk_lost[v])
    );
  end

  logic                                  frame_start;
  logic [31:0]                           frame_clocks;
  logic [NUM_VIEWS-1:0][ROW_BITS:0]      usable_rows;
  logic                                  row_start, depth_start;
  logic [ROW_BITS:0]                     row_index;
  logic [NUM_VIEWS-1:0]                  row_usable;
  logic [NUM_VIEWS-1:0][REACH_BITS-1:0]  reach_a, reach_b;
  logic [ROW_BITS-1:0]                   depth_row;
  logic                                  ref_usable, narrow_usable, wide_usable;

  sequencer frame_sequencer (
    .clk(clk_core), .rst(rst_leaf[LEAF_CONTROL]),
    .trigger_enable, .frame_period, .line_period(line_period[15:0]), .row0_delay, .trigger_width, .frame_height,
    .copy_request, .reach_busy, .reach_addr, .reach_data,
    .trigger, .frame_start, .frame_number, .frame_clocks, .nominal_row(),
    .row_complete, .completed_row, .geometry_error, .pclk_lost, .accept_first_row, .accept_rows,
    .view_state, .usable_rows, .view_lost, .schedule_error,
    .row_start, .row_index, .row_usable, .reach_a, .reach_b,
    .depth_start, .depth_row, .ref_usable, .narrow_usable, .wide_usable
  );

  // RECTIFIERS
  logic [NUM_VIEWS-1:0]               pix_valid;
  logic [NUM_VIEWS-1:0][COL_BITS-1:0] pix_x;
  logic [NUM_VIEWS-1:0][ROW_BITS:0]   pix_row;
  rect_pixel_t                        pix [NUM_VIEWS];

  for (genvar v = 0; v < NUM_VIEWS; v++) begin : g_rectifier
    rectifier rectify (
      .clk(clk_core), .rst(rst_leaf[LEAF_RECTIFIER + v]),
      .raw_we(raw_we[v]), .raw_row(raw_row[v]), .raw_col(raw_col[v]), .raw_pixel(raw_pixel[v]),
      .cal_m(rect_m[v]), .cal_k1(rect_k[v][0]), .cal_k2(rect_k[v][1]), .cal_k3(rect_k[v][2]),
      .cal_t1(rect_p[v][0]), .cal_t2(rect_p[v][1]),
      .cal_fx(rect_fx[v]), .cal_fy(rect_fy[v]), .cal_cx(rect_cx[v]), .cal_cy(rect_cy[v]),
      .frame_height,
      .row_start, .row_index, .row_usable(row_usable[v]), .reach_a(reach_a[v]), .reach_b(reach_b[v]),
      .pix_valid(pix_valid[v]), .pix_x(pix_x[v]), .pix_row(pix_row[v]), .pix(pix[v]),
      .reach_error(reach_error[v])
    );
  end

  // COST VOLUME
  logic                                  cost_valid;
  logic [COL_BITS-1:0]                   cost_x;
  logic [ROW_BITS-1:0]                   cost_y;
  logic [NUM_HYPOTHESES*COST_BITS-1:0]   cost;
  logic [NUM_HYPOTHESES-1:0]             cost_pair;
  logic                                  cost_full_range;
  logic [7:0]                            cost_ref_pixel;
  logic                                  cost_refwin_ok;
  logic [2:0]                            cost_row_flags;

  cost_volume costs (
    .clk(clk_core), .rst(rst_leaf[LEAF_COSTS]),
    .rect_valid(pix_valid[VIEW_REF]), .rect_x(pix_x[VIEW_REF]), .rect_row(pix_row[VIEW_REF]), .rect_pix(pix),
    .depth_start, .depth_row, .ref_usable, .narrow_usable, .wide_usable,
    .offset_narrow, .offset_wide, .step_narrow, .step_wide, .cost_shift, .narrow_bias, .frame_height,
    .cost_valid, .cost_x, .cost_y, .cost, .cost_pair, .cost_avail(), .full_range(cost_full_range),
    .ref_pixel(cost_ref_pixel), .refwin_ok(cost_refwin_ok), .row_flags(cost_row_flags)
  );

  // AGGREGATION
  localparam int SIDE_BITS = NUM_HYPOTHESES + 1 + 8 + 1 + 3;

  logic                                 sum_valid;
  logic [COL_BITS-1:0]                  sum_x;
  logic [ROW_BITS-1:0]                  sum_y;
  logic [NUM_HYPOTHESES*SUM_BITS-1:0]   sum;
  logic [NUM_HYPOTHESES-1:0]            sum_pair;
  logic                                 sum_full_range;
  logic [7:0]                           sum_ref_pixel;
  logic                                 sum_refwin_ok;
  logic [2:0]                           sum_row_flags;

  sgm #(.SIDE_BITS(SIDE_BITS)) aggregate (
    .clk(clk_core), .rst(rst_leaf[LEAF_SGM]), .p1, .p2,
    .in_valid(cost_valid), .in_x(cost_x), .in_y(cost_y), .in_cost(cost),
    .in_side({cost_row_flags, cost_refwin_ok, cost_ref_pixel, cost_full_range, cost_pair}),
    .out_valid(sum_valid), .out_x(sum_x), .out_y(sum_y), .out_sum(sum),
    .out_side({sum_row_flags, sum_refwin_ok, sum_ref_pixel, sum_full_range, sum_pair})
  );

  // WINNER AND VALIDITY
  logic                depth_valid;
  logic [COL_BITS-1:0] depth_x;
  logic [ROW_BITS-1:0] depth_y;
  logic [15:0]         depth_word;
  logic [7:0]          depth_ref_pixel;

  winner select (
    .clk(clk_core), .rst(rst_leaf[LEAF_WINNER]),
    .sum_valid, .sum_x, .sum_y, .sum, .sum_pair, .sum_full_range, .sum_ref_pixel, .sum_refwin_ok, .sum_row_flags,
    .uniq_ratio, .inj_tol, .excl_narrow, .excl_wide, .offset_narrow, .offset_wide, .step_narrow, .step_wide,
    .depth_valid, .depth_x, .depth_y, .depth_word, .depth_ref_pixel
  );

  // Row flags wait here for their row: a depth row leaves the winner within two
  // slots of its start, so four entries indexed by the row's low bits suffice.
  logic [3:0][2:0] row_flag_table;
  logic [2:0]      depth_row_flags;

  always_ff @(posedge clk_core)
    if (sum_valid && sum_x == '0) row_flag_table[sum_y[1:0]] <= sum_row_flags;

  assign depth_row_flags = row_flag_table[depth_y[1:0]];

  // OUTPUT ROW FIFO
  logic        rec_begin, rec_accept, rec_we, rec_commit;
  logic [8:0]  rec_index, rec_length;
  logic [31:0] rec_data;

  row_packer pack (
    .clk(clk_core), .rst(rst_leaf[LEAF_PACKER]),
    .frame_start, .frame_number, .active_sequence, .frame_height, .clocks_since_trigger(frame_clocks),
    .output_enable(depth_enable), .row_flags(depth_row_flags),
    .depth_valid, .depth_x, .depth_y, .depth_word, .depth_ref_pixel,
    .rec_begin, .rec_accept, .rec_we, .rec_index, .rec_data, .rec_commit, .rec_length,
    .frame_done, .frame_invalid, .frame_degraded, .frame_dropped_rows, .frame_torn
  );

  // rec_accept answers one clock after rec_begin
  logic rec_begun;

  always_ff @(posedge clk_core or posedge rst_leaf[LEAF_PACKER])
    if (rst_leaf[LEAF_PACKER]) rec_begun <= 1'b0;
    else          rec_begun <= rec_begin;

  assign row_dropped = rec_begun && !rec_accept;

  // SDRAM FRAME RING
  logic        record_valid, record_last, record_ready, record_sent;
  logic [31:0] record_data;

  // The four-state run shortens the SDRAM power-up wait, which the image
  // keeps at 200 us.
  parameter int SDRAM_POWERUP_PS = 200_000_000;

  // The ring's two copies of the sdram reset are fixed among their loads in
  // the SDRAM corner, because the placer left a free copy beside its parent.
  sdram_ring #(
    .T_POWERUP_PS(SDRAM_POWERUP_PS),
    .ROWS_RESET_PLACE("X84/Y88/SLICEA.FF0"),
    .RING_RESET_PLACE("X108/Y88/SLICEA.FF0")
  ) ring (
    .core_clk(clk_core), .core_rst(rst_leaf[LEAF_RING]),
    .rec_begin, .rec_accept, .rec_we, .rec_index, .rec_data, .rec_commit, .rec_length,
    .dropped_frames(dropped_frames_core), .sdram_ready(sdram_ready_core),
    .clk(clk_sdram), .clk_capture, .rst(rst_sdram_ring), .power_rst(rst_sdram_power),
    .usb_clk(clk_usb_global), .usb_rst(rst_usb),
    .usb_valid(record_valid), .usb_data(record_data), .usb_last(record_last), .usb_ready(record_ready),
    .usb_sent(record_sent),
    .sdram_clk, .sdram_cke, .sdram_cs_n, .sdram_ras_n, .sdram_cas_n, .sdram_we_n,
    .sdram_ba, .sdram_a, .sdram_dqm, .sdram_dq
  );

  // USB BRIDGE AND REGISTER CROSSING
  logic       soft_reset_write;
  logic [5:0] soft_reset_mask;

  usb_bridge bridge (
    .clk(clk_usb_global), .rst(rst_usb),
    .usb_data, .usb_be, .usb_txe_n, .usb_rxf_n, .usb_wr_n, .usb_rd_n, .usb_oe_n,
    .record_valid, .record_data, .record_last, .record_ready, .record_sent,
    .soft_reset_write, .soft_reset_mask,
    .core_clk(clk_core), .core_rst(rst_leaf[LEAF_BRIDGE]),
    .bus_req, .bus_write, .bus_addr, .bus_wdata, .bus_ack, .bus_rdata, .bus_status
  );

  // The soft reset write is registered before it fans out to the six domains.
  logic       soft_reset_write_q;
  logic [5:0] soft_reset_mask_q;

  always_ff @(posedge clk_usb_global or posedge rst_usb)
    if (rst_usb) soft_reset_write_q <= 1'b0;
    else         soft_reset_write_q <= soft_reset_write;

  always_ff @(posedge clk_usb_global) soft_reset_mask_q <= soft_reset_mask;

  soft_reset soft_resets (
    .clk(clk_usb_global), .board_rst(!reset_n), .write(soft_reset_write_q), .mask(soft_reset_mask_q),
    .core_clk(clk_core), .sdram_clk(clk_sdram), .sensor_clk(sensor_pclk),
    .soft_reset_core, .soft_reset_sdram, .soft_reset_usb, .soft_reset_sensor
  );

  // BRIDGE RESET
  // The bridge leaves reset 1 ms after the board reset. A core soft reset leaves
  // it alone, so the host can still reach the engine. The four-state run
  // shortens the wait.
  parameter int BRIDGE_RESET_CLOCKS = 75_000;

  logic [16:0] bridge_wait;
  logic        bridge_release;

  always_ff @(posedge clk_core or posedge rst_system)
    if (rst_system) begin
      bridge_wait    <= '0;
      bridge_release <= 1'b0;
    end else begin
      if (bridge_wait != 17'(BRIDGE_RESET_CLOCKS)) bridge_wait <= bridge_wait + 1'b1;
      bridge_release <= bridge_wait == 17'(BRIDGE_RESET_CLOCKS);
    end

  io_register bridge_reset_reg (.clk(clk_core), .rst(rst_system), .d(bridge_release), .q(usb_reset_n));

  // STATUS LEDS
  logic [23:0] heartbeat;
  logic        depth_seen;
  logic [31:0] frame_pixels;

  // The frame height is a static register, so its product is taken a clock
  // ahead and only the compare follows the frame's invalid count.
  always_ff @(posedge clk_core) frame_pixels <= 32'(frame_height) * 32'(IMAGE_WIDTH);

  always_ff @(posedge clk_core or posedge rst_core)
    if (rst_core) begin
      heartbeat  <= '0;
      depth_seen <= 1'b0;
      led        <= '0;
    end else begin
      heartbeat <= heartbeat + 1'b1;
      if (frame_done) depth_seen <= frame_invalid != frame_pixels;
      led <= {sticky_error, depth_seen, view_state[VIEW_REF] == 2'd1, heartbeat[23]};
    end

  // Upper bits of the wide timing registers and status the top does not use
  logic unused;
  assign unused = ^{line_period[31:16], frame_height_reg[31:ROW_BITS], frame_begin, usable_rows};

endmodule
