// Page-burst controller for a 32-bit SDR SDRAM, one open row at a time.
module sdram_ctrl #(
  parameter int CLOCK_PS        = 8000,
  parameter int T_RCD_PS        = 15000,
  parameter int T_RP_PS         = 15000,
  parameter int T_RC_PS         = 60000,
  parameter int T_RAS_PS        = 42000,
  parameter int T_RFC_PS        = 70000,
  parameter int T_REFI_PS       = 7800000,   // 64 ms / 8192, rounded down
  parameter int T_POWERUP_PS    = 200000000,
  parameter int T_WR_CLOCKS     = 2,
  parameter int T_MRD_CLOCKS    = 2,
  parameter int CAS_LATENCY     = 3,
  parameter int INIT_REFRESHES  = 8,
  parameter int READ_LATENCY    = 6          // command register to dq_read, see the timing budget
) (
  input  logic        clk,
  input  logic        rst,
  input  logic        power_rst,               // board reset and PLL0 lock loss only
  output logic        ready,

  // requests, one page each
  input  logic        req_valid,
  input  logic        req_write,
  input  logic [14:0] req_page,                // bank in bits 14:13
  input  logic [9:0]  req_length,              // words from column 0, 1 to 512
  output logic        req_ready,

  output logic        wr_pop,                  // wr_data is consumed in this clock
  input  logic [31:0] wr_data,
  output logic        rd_valid,
  output logic [31:0] rd_data,

  // phy
  output logic        cmd_cke,
  output logic        cmd_cs_n,
  output logic        cmd_ras_n,
  output logic        cmd_cas_n,
  output logic        cmd_we_n,
  output logic [1:0]  cmd_ba,
  output logic [12:0] cmd_addr,
  output logic [3:0]  cmd_dqm,
  output logic [31:0] dq_write,
  output logic        dq_release,                  // high while the DQ pins are released
  input  logic [31:0] dq_read
);

  function automatic int clocks(int picoseconds);
    return (picoseconds + CLOCK_PS - 1) / CLOCK_PS;
  endfunction

  localparam int RCD_CLOCKS     = clocks(T_RCD_PS);
  localparam int RP_CLOCKS      = clocks(T_RP_PS);
  localparam int RC_CLOCKS      = clocks(T_RC_PS);
  localparam int RAS_CLOCKS     = clocks(T_RAS_PS);
  localparam int RFC_CLOCKS     = clocks(T_RFC_PS);
  localparam int REFI_CLOCKS    = T_REFI_PS / CLOCK_PS;
  localparam int POWERUP_CLOCKS = clocks(T_POWERUP_PS);

  // burst length full page, sequential, CAS latency, programmed write bursts
  localparam logic [12:0] MODE_WORD = 13'(7 | (CAS_LATENCY << 4));

  // SDRAM commands as {cs_n, ras_n, cas_n, we_n}
  localparam logic [3:0] CMD_INHIBIT   = 4'b1111;
  localparam logic [3:0] CMD_NOP       = 4'b0111;
  localparam logic [3:0] CMD_ACTIVE    = 4'b0011;
  localparam logic [3:0] CMD_READ      = 4'b0101;
  localparam logic [3:0] CMD_WRITE     = 4'b0100;
  localparam logic [3:0] CMD_TERMINATE = 4'b0110;
  localparam logic [3:0] CMD_PRECHARGE = 4'b0010;
  localparam logic [3:0] CMD_REFRESH   = 4'b0001;
  localparam logic [3:0] CMD_MODE      = 4'b0000;

  typedef enum logic [3:0] {
    S_POWERUP,
    S_INIT_PRECHARGE,
    S_INIT_REFRESH,
    S_INIT_MODE,
    S_IDLE,
    S_REFRESH,
    S_ACCESS,
    S_BURST,
    S_RECOVER
  } state_t;

  // POWER-UP FLAG
  // Set when the power-up wait has run to its end. Only the board reset and
  // PLL0 lock loss clear it, so a soft reset of the domain repeats only the
  // short part of the initialization, and any other reset restarts the wait.
  logic powered_up;

  // STATE
  // Every wait counter has a registered flag that is true exactly when the
  // counter is zero, which keeps the wide compares off the command decision.
  state_t      state;
  logic [15:0] powerup_count;
  logic        powerup_done;
  logic [4:0]  wait_count;                     // clocks before the next command
  logic        wait_done;
  logic [3:0]  rc_count;                       // activate to activate
  logic        rc_done;
  logic [3:0]  ras_count;                      // activate to precharge
  logic        ras_done;
  logic [3:0]  refreshes_left;
  logic [3:0]  refresh_owed;
  logic        refresh_due;
  logic [9:0]  refresh_timer;
  logic [9:0]  words_left;
  logic        burst_more;
  logic        writing;
  logic [1:0]  bank;
  logic [9:0]  length;

  logic [3:0]  command;
  logic        burst_word;                     // command register carries a burst beat

  logic        load_wait;
  logic [4:0]  wait_value;

  // WRITE POP
  // The pop is a register set a clock ahead, because it travels through the
  // writer into the row FIFO queue. It is high in the clock of the WRITE
  // decision and in every burst clock that still has a word to send.
  logic start_write, pop_next;

  assign start_write = state == S_IDLE && wait_done && !refresh_due && req_valid && rc_done && req_write;

  always_comb begin
    pop_next = 1'b0;
    case (state)
      S_IDLE:   pop_next = start_write && RCD_CLOCKS <= 1;
      S_ACCESS: pop_next = writing && (wait_done ? length != 10'd1 : wait_count == 5'd1);
      S_BURST:  pop_next = writing && burst_more && words_left != 10'd1;
      default:  pop_next = 1'b0;
    endcase
  end

  always_ff @(posedge clk or posedge rst)
    if (rst) wr_pop <= 1'b0;
    else     wr_pop <= pop_next;

  // REFRESH TIMER
  // The interval count runs down and raises a registered tick, so the owed
  // count only ever adds or removes one and refresh_due stays a short path.
  logic       refresh_tick;
  logic       refresh_issued;
  logic [3:0] owed;

  assign refresh_issued = (state == S_IDLE) && wait_done && refresh_due;

  always_comb
    case ({refresh_tick, refresh_issued})
      2'b10:   owed = refresh_owed + 1'b1;
      2'b01:   owed = refresh_owed - 1'b1;
      default: owed = refresh_owed;
    endcase

  always_ff @(posedge clk or posedge rst)
    if (rst) begin
      refresh_timer <= 10'(REFI_CLOCKS - 1);
      refresh_tick  <= 1'b0;
      refresh_owed  <= '0;
      refresh_due   <= 1'b0;
    end else begin
      if (!ready || refresh_timer == '0) refresh_timer <= 10'(REFI_CLOCKS - 1);
      else                               refresh_timer <= refresh_timer - 1'b1;
      refresh_tick <= ready && refresh_timer == 10'd1;
      refresh_owed <= owed;
      refresh_due  <= owed != '0;
    end

  // WAIT COUNTERS
  always_ff @(posedge clk or posedge rst)
    if (rst) begin
      wait_count <= '0;
      wait_done  <= 1'b1;
    end else if (load_wait) begin
      wait_count <= wait_value;
      wait_done  <= wait_value == '0;
    end else if (!wait_done) begin
      wait_count <= wait_count - 1'b1;
      wait_done  <= wait_count == 5'd1;
    end

  always_ff @(posedge clk or posedge rst)
    if (rst) begin
      rc_count  <= '0;
      rc_done   <= 1'b1;
      ras_count <= '0;
      ras_done  <= 1'b1;
    end else if (state == S_IDLE && wait_done && !refresh_due && req_valid && rc_done) begin
      rc_count  <= 4'(RC_CLOCKS - 1);
      rc_done   <= RC_CLOCKS <= 1;
      ras_count <= 4'(RAS_CLOCKS - 1);
      ras_done  <= RAS_CLOCKS <= 1;
    end else begin
      if (!rc_done) begin
        rc_count <= rc_count - 1'b1;
        rc_done  <= rc_count == 4'd1;
      end
      if (!ras_done) begin
        ras_count <= ras_count - 1'b1;
        ras_done  <= ras_count == 4'd1;
      end
    end

  // REQUEST READY
  // A register set from the next values of the state, the wait flags and
  // the owed refreshes, so the ring's grant logic starts from a flip-flop.
  // The ring and the controller are placed apart, and the decode of ready
  // had joined the ring's request logic in a path that crossed the device
  // twice in one clock.
  logic take, idle_next, wait_done_next, rc_done_next;

  assign take = state == S_IDLE && wait_done && !refresh_due && req_valid && rc_done;

  always_comb begin
    case (state)
      S_INIT_MODE: idle_next = wait_done;
      S_IDLE:      idle_next = !take;
      S_RECOVER:   idle_next = wait_done && ras_done;
      S_POWERUP, S_INIT_PRECHARGE, S_INIT_REFRESH, S_ACCESS, S_BURST:
                   idle_next = 1'b0;
      default:     idle_next = 1'b1;
    endcase

    if (load_wait)       wait_done_next = wait_value == '0;
    else if (!wait_done) wait_done_next = wait_count == 5'd1;
    else                 wait_done_next = 1'b1;

    if (take)          rc_done_next = RC_CLOCKS <= 1;
    else if (!rc_done) rc_done_next = rc_count == 4'd1;
    else               rc_done_next = 1'b1;
  end

  always_ff @(posedge clk or posedge rst)
    if (rst) req_ready <= 1'b0;
    else     req_ready <= idle_next && wait_done_next && rc_done_next && owed == '0;

  // SEQUENCER
  always_comb begin
    load_wait  = 1'b0;
    wait_value = '0;
    case (state)
      S_INIT_PRECHARGE:
        if (powerup_done) begin
          load_wait  = 1'b1;
          wait_value = 5'(RP_CLOCKS - 1);
        end
      S_INIT_REFRESH:
        if (wait_done) begin
          load_wait  = 1'b1;
          wait_value = (refreshes_left == '0) ? 5'(T_MRD_CLOCKS - 1) : 5'(RFC_CLOCKS - 1);
        end
      S_IDLE:
        if (wait_done && (refresh_due || (req_valid && rc_done))) begin
          load_wait  = 1'b1;
          wait_value = refresh_due ? 5'(RFC_CLOCKS - 1) : 5'(RCD_CLOCKS - 1);
        end
      S_BURST:
        if (!burst_more) begin
          load_wait  = 1'b1;
          wait_value = writing ? 5'(T_WR_CLOCKS > 1 ? T_WR_CLOCKS - 2 : 0) : '0;
        end
      S_RECOVER:
        if (wait_done && ras_done) begin
          load_wait  = 1'b1;
          wait_value = 5'(RP_CLOCKS - 1);
        end
      default: ;
    endcase
  end

  always_ff @(posedge clk or posedge rst)
    if (rst) begin
      state          <= S_POWERUP;
      powerup_count  <= '0;
      powerup_done   <= 1'b0;
      refreshes_left <= '0;
      words_left     <= '0;
      burst_more     <= 1'b0;
      writing        <= 1'b0;
      bank           <= '0;
      length         <= '0;
      ready          <= 1'b0;
      command        <= CMD_INHIBIT;
      cmd_ba         <= '0;
      cmd_addr       <= '0;
      cmd_dqm        <= '1;
      dq_release     <= 1'b1;
      burst_word     <= 1'b0;
    end else begin
      command    <= CMD_NOP;
      burst_word <= 1'b0;

      case (state)
        S_POWERUP: begin
          command       <= CMD_INHIBIT;
          powerup_count <= powered_up ? '0 : 16'(POWERUP_CLOCKS);
          state         <= S_INIT_PRECHARGE;
        end

        // The done flag is a clock late here, which only lengthens the wait.
        S_INIT_PRECHARGE: begin
          command <= CMD_INHIBIT;
          if (powerup_count != '0) powerup_count <= powerup_count - 1'b1;
          powerup_done <= powerup_count == '0;
          if (powerup_done) begin
            command        <= CMD_PRECHARGE;
            cmd_addr       <= 13'h0400;           // all banks
            refreshes_left <= 4'(INIT_REFRESHES);
            state          <= S_INIT_REFRESH;
          end
        end

        S_INIT_REFRESH:
          if (wait_done) begin
            if (refreshes_left == '0) begin
              command  <= CMD_MODE;
              cmd_ba   <= '0;
              cmd_addr <= MODE_WORD;
              state    <= S_INIT_MODE;
            end else begin
              command        <= CMD_REFRESH;
              refreshes_left <= refreshes_left - 1'b1;
            end
          end

        S_INIT_MODE:
          if (wait_done) begin
            ready   <= 1'b1;
            cmd_dqm <= '0;
            state   <= S_IDLE;
          end

        S_IDLE:
          if (wait_done) begin
            if (refresh_due) begin
              command <= CMD_REFRESH;
            end else if (req_valid && rc_done) begin
              command  <= CMD_ACTIVE;
              cmd_ba   <= req_page[14:13];
              cmd_addr <= req_page[12:0];
              bank     <= req_page[14:13];
              writing  <= req_write;
              length   <= req_length;
              state    <= S_ACCESS;
            end
          end

        S_ACCESS:
          if (wait_done) begin
            command    <= writing ? CMD_WRITE : CMD_READ;
            cmd_ba     <= bank;
            cmd_addr   <= '0;
            dq_release <= !writing;
            burst_word <= 1'b1;
            words_left <= length - 1'b1;
            burst_more <= length != 10'd1;
            state      <= S_BURST;
          end

        S_BURST:
          if (burst_more) begin
            burst_word <= 1'b1;
            words_left <= words_left - 1'b1;
            burst_more <= words_left != 10'd1;
          end else begin
            command  <= CMD_TERMINATE;
            dq_release <= 1'b1;
            state    <= S_RECOVER;
          end

        S_RECOVER:
          if (wait_done && ras_done) begin
            command  <= CMD_PRECHARGE;
            cmd_ba   <= bank;
            cmd_addr <= '0;
            state    <= S_IDLE;
          end

        default: state <= S_IDLE;
      endcase
    end

  always_ff @(posedge clk or posedge power_rst)
    if (power_rst)                                      powered_up <= 1'b0;
    else if (state == S_INIT_PRECHARGE && powerup_done) powered_up <= 1'b1;

  assign cmd_cke = 1'b1;
  assign {cmd_cs_n, cmd_ras_n, cmd_cas_n, cmd_we_n} = command;

  // WRITE DATA
  always_ff @(posedge clk)
    if (wr_pop) dq_write <= wr_data;

  // READ DATA
  logic [READ_LATENCY-1:0] read_beats;

  always_ff @(posedge clk or posedge rst)
    if (rst) read_beats <= '0;
    else     read_beats <= {read_beats[READ_LATENCY-2:0], burst_word & ~writing};

  assign rd_valid = read_beats[READ_LATENCY-1];
  assign rd_data  = dq_read;

endmodule
