// Register map with staged and active sets, counters and the core side of the register bus.
module regfile
  import alphard_pkg::*;
(
  input  logic clk,
  input  logic rst,
  input  logic rst_system,                 // board reset and PLL lock only

  // REGISTER BUS
  input  logic        bus_req,
  input  logic        bus_write,
  input  logic [15:0] bus_addr,
  input  logic [31:0] bus_wdata,
  output logic        bus_ack,
  output logic [31:0] bus_rdata,
  output logic [1:0]  bus_status,

  // SET COPY AND REACH READ PORT
  input  logic                                   copy_request,
  output logic                                   reach_busy,
  input  logic [ROW_BITS-1:0]                    reach_addr,
  output logic [NUM_VIEWS-1:0][2*REACH_BITS-1:0] reach_data,     // {a, b}
  output logic [15:0]                            active_sequence,

  // CONTROL
  output logic                 trigger_enable,
  output logic                 depth_enable,
  output logic [NUM_VIEWS-1:0] sensor_release,

  // ACTIVE FRAME TIMING
  output logic [31:0] frame_period,
  output logic [31:0] line_period,
  output logic [31:0] row0_delay,
  output logic [31:0] trigger_width,
  output logic [31:0] frame_height,

  // ACTIVE MATCHING
  output logic [8:0]  p1,
  output logic [8:0]  p2,
  output logic [2:0]  cost_shift,
  output logic [7:0]  uniq_ratio,
  output logic [7:0]  inj_tol,
  output logic [7:0]  excl_narrow,
  output logic [7:0]  excl_wide,
  output logic [7:0]  narrow_bias,
  output logic [15:0] offset_narrow,
  output logic [8:0]  step_narrow,
  output logic [15:0] offset_wide,
  output logic [8:0]  step_wide,

  // ACTIVE RECTIFICATION
  output logic [NUM_VIEWS-1:0][8:0][31:0] rect_m,        // M00 .. M22
  output logic [NUM_VIEWS-1:0][2:0][17:0] rect_k,        // K1 .. K3
  output logic [NUM_VIEWS-1:0][1:0][17:0] rect_p,        // TANGENTIAL1, TANGENTIAL2
  output logic [NUM_VIEWS-1:0][15:0]      rect_fx,
  output logic [NUM_VIEWS-1:0][15:0]      rect_fy,
  output logic [NUM_VIEWS-1:0][13:0]      rect_cx,
  output logic [NUM_VIEWS-1:0][13:0]      rect_cy,

  // STATUS AND STICKY SOURCES
  input  logic [NUM_VIEWS-1:0][1:0] view_state,
  input  logic                      pll_locked,
  input  logic                      sdram_ready,
  input  logic [NUM_VIEWS-1:0]      reach_error,
  input  logic [NUM_VIEWS-1:0]      view_lost,
  input  logic                      row_dropped,
  input  logic                      schedule_error,

  // FRAME COUNTERS
  input  logic        frame_done,
  input  logic [31:0] done_frame_number,
  input  logic [31:0] done_invalid,
  input  logic [31:0] done_degraded,
  input  logic [15:0] done_dropped,
  input  logic        done_torn,
  input  logic [15:0] dropped_frames,

  // SENSOR I2C
  output logic [NUM_VIEWS-1:0]       i2c_start,
  output logic                       i2c_read,
  output logic [6:0]                 i2c_device,
  output logic [7:0]                 i2c_register,
  output logic [7:0]                 i2c_data,
  output logic                       sticky_error,
  input  logic [NUM_VIEWS-1:0]       i2c_busy,
  input  logic [NUM_VIEWS-1:0]       i2c_nack,
  input  logic [NUM_VIEWS-1:0][7:0]  i2c_read_data
);

  localparam logic [31:0] ID_VALUE  = 32'h414C_5048;
  localparam int          SCALARS   = 71;
  localparam int          MATCH_0   = 5;
  localparam int          VIEW_0    = 17;
  localparam int          VIEW_REGS = 18;
  localparam int          REACH_ROWS = IMAGE_HEIGHT;
  localparam int          ENTRY_BITS = 2 * REACH_BITS;

  // STAGED SCALAR TABLE
  typedef logic [31:0] word_t;

  function automatic word_t matching_mask(int k);
    case (k)
      0, 1, 8, 10: return 32'h0000_01FF;
      2:           return 32'h0000_0007;
      7, 9:        return 32'h0000_FFFF;
      default:     return 32'h0000_00FF;
    endcase
  endfunction

  function automatic word_t view_mask(int k);
    case (k)
      0, 1, 2, 3, 4, 5, 6, 7, 8: return 32'hFFFF_FFFF;
      9, 10, 11, 12, 13:         return 32'h0003_FFFF;
      14, 15:                    return 32'h0000_FFFF;
      default:                   return 32'h0000_3FFF;
    endcase
  endfunction

  function automatic word_t scalar_mask(int index);
    if (index < MATCH_0) return 32'hFFFF_FFFF;
    if (index < VIEW_0)  return matching_mask(index - MATCH_0);
    return view_mask((index - VIEW_0) % VIEW_REGS);
  endfunction

  function automatic word_t scalar_reset(int index);
    case (index)
      0:           return 32'd1_250_000;
      1:           return 32'd2_381;
      2:           return 32'd4_500;
      3:           return 32'd75;
      4:           return 32'd480;
      MATCH_0 + 4: return 32'd24;          // INJ_TOL
      default:     return 32'd0;
    endcase
  endfunction

  // ADDRESS DECODE
  typedef enum logic [3:0] {
    A_UNMAPPED, A_ID, A_VERSION, A_CONTROL, A_SOFT_RESET, A_COMMIT, A_STATUS, A_STICKY,
    A_COUNTER, A_SENSOR_CONTROL, A_I2C_COMMAND, A_I2C_STATUS, A_SCALAR, A_REACH
  } area_t;

  typedef struct packed {
    area_t         area;
    logic [31:0]   mask;       // writable bits of a staged scalar
    logic [6:0]    index;      // scalar index, counter number or I2C view
    logic [1:0]    view;       // reach view
    logic [8:0]    row;        // reach row
  } decode_t;

  function automatic decode_t decode(logic [15:0] addr);
    decode_t d;
    logic [8:0]  offset;
    d = '{area: A_UNMAPPED, mask: 32'hFFFF_FFFF, index: '0, view: '0, row: '0};
    if (addr[1:0] != 2'b00) return d;
    case (addr)
      16'h0000: d.area = A_ID;
      16'h0004: d.area = A_VERSION;
      16'h0008: d.area = A_CONTROL;
      16'h000C: d.area = A_SOFT_RESET;
      16'h0010: d.area = A_COMMIT;
      16'h0014: d.area = A_STATUS;
      16'h0018: d.area = A_STICKY;
      16'h001C, 16'h0020, 16'h0024, 16'h0028, 16'h002C, 16'h0030: begin
        d.area  = A_COUNTER;
        d.index = 7'((addr - 16'h001C) >> 2);
      end
      16'h0038: d.area = A_SENSOR_CONTROL;
      16'h0040, 16'h0048, 16'h0050: begin
        d.area  = A_I2C_COMMAND;
        d.index = 7'((addr - 16'h0040) >> 3);
      end
      16'h0044, 16'h004C, 16'h0054: begin
        d.area  = A_I2C_STATUS;
        d.index = 7'((addr - 16'h0044) >> 3);
      end
      16'h0100, 16'h0104, 16'h0108, 16'h010C, 16'h0110: begin
        d.area  = A_SCALAR;
        d.index = 7'((addr - 16'h0100) >> 2);
      end
      16'h0200, 16'h0204, 16'h0208, 16'h020C, 16'h0210, 16'h0214, 16'h0218: begin
        d.area  = A_SCALAR;
        d.index = 7'(MATCH_0) + 7'((addr - 16'h0200) >> 2);
        d.mask  = matching_mask(int'(addr[4:2]));
      end
      16'h0220, 16'h0224, 16'h0228, 16'h022C: begin
        d.area  = A_SCALAR;
        d.index = 7'(MATCH_0 + 7) + 7'((addr - 16'h0220) >> 2);
        d.mask  = matching_mask(7 + int'(addr[3:2]));
      end
      16'h021C: begin
        d.area  = A_SCALAR;
        d.index = 7'(MATCH_0 + 11);
        d.mask  = matching_mask(11);
      end
      default: begin
        if (addr >= 16'h0400 && addr < 16'h0580) begin
          offset = 9'(addr - 16'h0400);
          if (offset[6:0] <= 7'h44) begin
            d.area  = A_SCALAR;
            d.mask  = view_mask(int'(offset[6:2]));
            d.index = 7'(VIEW_0) + 7'({offset[8:7], 4'd0}) + 7'({offset[8:7], 1'b0}) + 7'(offset[6:2]);
          end
        end else if (addr >= 16'h1000 && addr < 16'h2800 && addr[10:2] < 9'(REACH_ROWS)) begin
          d.area = A_REACH;
          d.view = 2'((addr - 16'h1000) >> 11);
          d.row  = addr[10:2];
        end
      end
    endcase
    return d;
  endfunction

  // Address of each staged scalar, the inverse of decode
  function automatic logic [15:0] scalar_address(int index);
    if (index < MATCH_0)       return 16'('h0100 + 4 * index);
    if (index < MATCH_0 + 7)   return 16'('h0200 + 4 * (index - MATCH_0));
    if (index < MATCH_0 + 11)  return 16'('h0220 + 4 * (index - MATCH_0 - 7));
    if (index == MATCH_0 + 11) return 16'h021C;
    return 16'('h0400 + 'h80 * ((index - VIEW_0) / VIEW_REGS) + 4 * ((index - VIEW_0) % VIEW_REGS));
  endfunction

  for (genvar i = 0; i < SCALARS; i++) begin : scalar_map
    if (decode(scalar_address(i)).area != A_SCALAR || decode(scalar_address(i)).index != 7'(i)) begin : wrong
      $error("regfile: scalar %0d has no address of its own", i);
    end
  end

  // STAGING AND ACTIVE SCALARS
  word_t staging [SCALARS];
  word_t active  [SCALARS];

  // COPY AND CLEAR ENGINE
  // After a core reset the reach RAMs are swept to zero, because RAM contents
  // survive the reset and the active set must come back empty.
  logic                copy_start;           // the staged set goes active in this clock
  logic                sweeping, clearing;
  logic [8:0]          sweep_row;
  logic                sweep_write;          // staging data of the previous row is on the RAM output
  logic [8:0]          sweep_write_row;
  logic                pending;
  logic                staged_hold;

  // The copy strobe leaves a register, because it enables every active
  // register across the device. Staged writes wait in the copy clock, so the
  // set copied is the one staged up to the trigger clock.
  always_ff @(posedge clk or posedge rst)
    if (rst) copy_start <= 1'b0;
    else     copy_start <= copy_request & pending;

  assign reach_busy  = sweeping | sweep_write;
  assign staged_hold = sweeping | sweep_write | copy_start;

  always_ff @(posedge clk or posedge rst)
    if (rst) begin
      sweeping        <= 1'b1;
      clearing        <= 1'b1;
      sweep_row       <= '0;
      sweep_write     <= 1'b0;
      sweep_write_row <= '0;
    end else begin
      sweep_write     <= sweeping & ~clearing;
      sweep_write_row <= sweep_row;
      if (copy_start && !sweeping) begin
        sweeping  <= 1'b1;
        clearing  <= 1'b0;
        sweep_row <= '0;
      end else if (sweeping) begin
        if (sweep_row == 9'(REACH_ROWS - 1)) begin
          sweeping <= 1'b0;
          clearing <= 1'b0;
        end
        sweep_row <= sweep_row + 1'b1;
      end
    end

  // BUS SEQUENCE
  typedef enum logic [2:0] {B_IDLE, B_DECODE, B_EXECUTE, B_HOLD, B_REPLY} bus_state_t;

  bus_state_t  bus_state;
  logic        req_write;
  logic [15:0] req_addr;
  logic [31:0] req_wdata;
  decode_t     req;
  logic        req_staged;
  logic        execute;

  assign req_staged = (req.area == A_SCALAR) | (req.area == A_REACH);
  assign execute    = (bus_state == B_EXECUTE) & !(req_staged & staged_hold);

  // REACH STAGING RAMS
  logic [NUM_VIEWS-1:0][ENTRY_BITS-1:0] staging_out;
  logic [8:0]            staging_addr;
  logic [NUM_VIEWS-1:0]  staging_we;
  logic [ENTRY_BITS-1:0] staging_wdata;

  always_comb begin
    staging_addr  = sweeping ? sweep_row : req.row;
    staging_wdata = clearing ? '0 : {req_wdata[8 +: REACH_BITS], req_wdata[0 +: REACH_BITS]};
    for (int v = 0; v < NUM_VIEWS; v++)
      staging_we[v] = clearing | (execute & req_write & (req.area == A_REACH) & (req.view == 2'(v)));
  end

  for (genvar v = 0; v < NUM_VIEWS; v++) begin : g_staging
    logic [ENTRY_BITS-1:0] entries [512];

    always_ff @(posedge clk) begin
      if (staging_we[v]) entries[staging_addr] <= staging_wdata;
      staging_out[v] <= entries[staging_addr];
    end
  end

  // ACTIVE REACH RAM
  logic [NUM_VIEWS*ENTRY_BITS-1:0] active_reach [512];
  logic                            active_we;
  logic [8:0]                      active_addr;
  logic [NUM_VIEWS*ENTRY_BITS-1:0] active_wdata;

  assign active_we    = clearing | sweep_write;
  assign active_addr  = clearing ? sweep_row : sweep_write_row;
  assign active_wdata = clearing ? '0 : staging_out;

  always_ff @(posedge clk) begin
    if (active_we) active_reach[active_addr] <= active_wdata;
    reach_data <= active_reach[reach_addr];
  end

  // SCALAR READBACK RAM
  // A RAM copy of the staged scalars answers reads, to avoid a 70-way read
  // multiplexer. The clear sweep loads it with the reset values.
  logic [31:0] readback [128];
  logic [31:0] readback_out;
  logic [6:0]  readback_addr;
  logic        readback_we;
  logic [31:0] readback_wdata;

  always_comb begin
    readback_addr  = clearing ? sweep_row[6:0] : req.index;
    readback_we    = (clearing & (sweep_row < 9'(SCALARS))) | (execute & req_write & (req.area == A_SCALAR));
    readback_wdata = clearing ? scalar_reset(int'(sweep_row)) : req_wdata & req.mask;
  end

  always_ff @(posedge clk) begin
    if (readback_we) readback[readback_addr] <= readback_wdata;
    readback_out <= readback[readback_addr];
  end

  // SCALAR REGISTERS
  // The staging registers sit beside the units that use them, so each write
  // enable is one gate of a registered one-hot hit and a common go. Each hit
  // compares the address with its own constant, which keeps the decode's
  // offset arithmetic out of the hit registers' cone.
  logic [SCALARS-1:0] scalar_we, scalar_hit;
  logic               scalar_go;
  decode_t            next_req;

  assign next_req  = decode(req_addr);
  assign scalar_go = (bus_state == B_EXECUTE) & !staged_hold;
  assign scalar_we = scalar_hit & {SCALARS{scalar_go}};

  always_ff @(posedge clk or posedge rst)
    if (rst)
      scalar_hit <= '0;
    else if (bus_state == B_DECODE)
      for (int i = 0; i < SCALARS; i++)
        scalar_hit[i] <= req_write & (req_addr == scalar_address(i));

  always_ff @(posedge clk or posedge rst)
    if (rst) begin
      for (int i = 0; i < SCALARS; i++) begin
        staging[i] <= scalar_reset(i);
        active[i]  <= scalar_reset(i);
      end
    end else begin
      for (int i = 0; i < SCALARS; i++) begin
        if (scalar_we[i]) staging[i] <= req_wdata & scalar_mask(i);
        if (copy_start)   active[i]  <= staging[i];
      end
    end

  // CONTROL REGISTERS
  logic [1:0]              control;
  logic [NUM_VIEWS-1:0]    sensor_control;
  logic [8:0]              sticky;
  logic [15:0]             sequence_number;
  logic [15:0]             dropped_frames_last;
  logic                    dropped_primed;
  logic [31:0]             frame_number_count, invalid_count, degraded_count, torn_count;
  logic [15:0]             dropped_count;
  logic                    commit_write, sticky_write;
  logic [8:0]              sticky_set;

  assign commit_write = execute & req_write & (req.area == A_COMMIT) & req_wdata[0];
  assign sticky_write = execute & req_write & (req.area == A_STICKY);
  assign sticky_error = |sticky;
  assign sticky_set   = {schedule_error, dropped_primed && dropped_frames != dropped_frames_last,
                         row_dropped, view_lost, reach_error};

  // A core soft reset must not reset the sensors, so SENSOR_CONTROL keeps its
  // value until the board reset.
  always_ff @(posedge clk or posedge rst_system)
    if (rst_system)                                            sensor_control <= '0;
    else if (execute && req_write && req.area == A_SENSOR_CONTROL) sensor_control <= req_wdata[NUM_VIEWS-1:0];

  always_ff @(posedge clk or posedge rst)
    if (rst) begin
      control             <= '0;
      pending             <= 1'b0;
      sequence_number     <= '0;
      sticky              <= '0;
      dropped_frames_last <= '0;
      dropped_primed      <= 1'b0;
      frame_number_count  <= '0;
      invalid_count       <= '0;
      degraded_count      <= '0;
      dropped_count       <= '0;
      torn_count          <= '0;
    end else begin
      if (execute && req_write && req.area == A_CONTROL)        control        <= req_wdata[1:0];

      // A commit written in the trigger clock is kept for the following trigger.
      pending <= (pending & ~copy_request) | commit_write;
      if (copy_start) sequence_number <= sequence_number + 1'b1;

      sticky <= (sticky & ~(sticky_write ? req_wdata[8:0] : 9'd0)) | sticky_set;
      dropped_frames_last <= dropped_frames;
      dropped_primed      <= 1'b1;

      if (frame_done) begin
        frame_number_count <= done_frame_number;
        invalid_count      <= done_invalid;
        degraded_count     <= done_degraded;
        dropped_count      <= done_dropped;
        if (done_torn) torn_count <= torn_count + 1'b1;
      end
    end

  // I2C COMMANDS
  always_ff @(posedge clk or posedge rst)
    if (rst) begin
      i2c_start    <= '0;
      i2c_read     <= 1'b0;
      i2c_device   <= '0;
      i2c_register <= '0;
      i2c_data     <= '0;
    end else begin
      i2c_start <= '0;
      if (execute && req_write && req.area == A_I2C_COMMAND && req_wdata[31]) begin
        for (int v = 0; v < NUM_VIEWS; v++)
          i2c_start[v] <= (req.index == 7'(v)) & ~i2c_busy[v];
        i2c_read     <= req_wdata[30];
        i2c_device   <= req_wdata[29:23];
        i2c_register <= req_wdata[15:8];
        i2c_data     <= req_wdata[7:0];
      end
    end

  // READ DATA
  // Every read answers two clocks after its execute clock, through two
  // register levels. The sources of the read data lie across the device: the
  // first level registers each group of sources (counters, status, I2C,
  // local registers) chosen by the request index, where the placer can put it
  // beside its group, and the second chooses the group by the request's
  // area. The request holds from the execute clock to the reply, and every
  // source is sampled at the end of the execute clock, as a sticky bit
  // cleared by a write is.
  word_t counter_word, status_word, i2c_word, local_word, read_word_held;

  always_ff @(posedge clk) begin
    case (req.index[2:0])
      3'd0:    counter_word <= frame_number_count;
      3'd1:    counter_word <= invalid_count;
      3'd2:    counter_word <= degraded_count;
      3'd3:    counter_word <= {16'd0, dropped_count};
      3'd4:    counter_word <= {16'd0, dropped_frames};
      default: counter_word <= torn_count;
    endcase
    status_word <= {22'd0, sdram_ready, pll_locked, 2'd0, view_state[2], view_state[1], view_state[0]};
    i2c_word    <= {i2c_busy[req.index[1:0]], i2c_nack[req.index[1:0]], 22'd0, i2c_read_data[req.index[1:0]]};
    case (req.area)
      A_ID:             local_word <= ID_VALUE;
      A_VERSION:        local_word <= {16'd0, 8'd1, 8'(NUM_HYPOTHESES)};
      A_CONTROL:        local_word <= {30'd0, control};
      A_COMMIT:         local_word <= {sequence_number, 15'd0, pending};
      A_STICKY:         local_word <= {23'd0, sticky};
      A_SENSOR_CONTROL: local_word <= {29'd0, sensor_control};
      default:          local_word <= '0;
    endcase
  end

  always_ff @(posedge clk)
    case (req.area)
      A_STATUS:     read_word_held <= status_word;
      A_COUNTER:    read_word_held <= counter_word;
      A_I2C_STATUS: read_word_held <= i2c_word;
      default:      read_word_held <= local_word;
    endcase

  always_ff @(posedge clk or posedge rst)
    if (rst) begin
      bus_state  <= B_IDLE;
      req_write  <= 1'b0;
      req_addr   <= '0;
      req_wdata  <= '0;
      req        <= '{area: A_UNMAPPED, mask: '0, index: '0, view: '0, row: '0};
      bus_ack    <= 1'b0;
      bus_rdata  <= '0;
      bus_status <= '0;
    end else begin
      bus_ack <= 1'b0;
      case (bus_state)
        B_IDLE:
          if (bus_req) begin
            req_write <= bus_write;
            req_addr  <= bus_addr;
            req_wdata <= bus_wdata;
            bus_state <= B_DECODE;
          end
        B_DECODE: begin
          req       <= next_req;
          bus_state <= B_EXECUTE;
        end
        B_EXECUTE:
          if (execute) begin
            if (!req_write) begin
              bus_state <= B_HOLD;
            end else begin
              bus_ack    <= 1'b1;
              bus_rdata  <= '0;
              bus_status <= (req.area == A_UNMAPPED) ? 2'd2 : 2'd0;
              bus_state  <= B_IDLE;
            end
          end
        B_HOLD:
          bus_state <= B_REPLY;
        default: begin
          bus_ack    <= 1'b1;
          if (req.area == A_SCALAR)
            bus_rdata <= readback_out;
          else if (req.area == A_REACH)
            bus_rdata <= {18'd0, staging_out[req.view][ENTRY_BITS-1:REACH_BITS], 2'd0,
                          staging_out[req.view][REACH_BITS-1:0]};
          else
            bus_rdata <= read_word_held;
          bus_status <= (req.area == A_UNMAPPED) ? 2'd2 : 2'd0;
          bus_state  <= B_IDLE;
        end
      endcase
    end

  // ACTIVE OUTPUTS
  always_comb begin
    trigger_enable  = control[0];
    depth_enable    = control[1];
    sensor_release  = sensor_control;
    active_sequence = sequence_number;

    frame_period  = active[0];
    line_period   = active[1];
    row0_delay    = active[2];
    trigger_width = active[3];
    frame_height  = active[4];

    p1            = active[MATCH_0 + 0][8:0];
    p2            = active[MATCH_0 + 1][8:0];
    cost_shift    = active[MATCH_0 + 2][2:0];
    uniq_ratio    = active[MATCH_0 + 3][7:0];
    inj_tol       = active[MATCH_0 + 4][7:0];
    excl_narrow   = active[MATCH_0 + 5][7:0];
    excl_wide     = active[MATCH_0 + 6][7:0];
    offset_narrow = active[MATCH_0 + 7][15:0];
    step_narrow   = active[MATCH_0 + 8][8:0];
    offset_wide   = active[MATCH_0 + 9][15:0];
    step_wide     = active[MATCH_0 + 10][8:0];
    narrow_bias   = active[MATCH_0 + 11][7:0];

    for (int v = 0; v < NUM_VIEWS; v++) begin
      for (int i = 0; i < 9; i++) rect_m[v][i] = active[VIEW_0 + VIEW_REGS * v + i];
      for (int i = 0; i < 3; i++) rect_k[v][i] = active[VIEW_0 + VIEW_REGS * v + 9 + i][17:0];
      for (int i = 0; i < 2; i++) rect_p[v][i] = active[VIEW_0 + VIEW_REGS * v + 12 + i][17:0];
      rect_fx[v] = active[VIEW_0 + VIEW_REGS * v + 14][15:0];
      rect_fy[v] = active[VIEW_0 + VIEW_REGS * v + 15][15:0];
      rect_cx[v] = active[VIEW_0 + VIEW_REGS * v + 16][13:0];
      rect_cy[v] = active[VIEW_0 + VIEW_REGS * v + 17][13:0];
    end
  end

endmodule
