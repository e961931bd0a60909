// Behavioural 32-bit SDR SDRAM with timing checks, sparse storage.
`timescale 1ns / 1ps

/* verilator lint_off BLKSEQ */       // behavioural model, ordered updates within one edge
/* verilator lint_off PROCASSINIT */  // state starts at power-up values

module sdram_model #(
  parameter realtime T_RCD          = 15.0,
  parameter realtime T_RP           = 15.0,
  parameter realtime T_RC           = 60.0,
  parameter realtime T_RAS          = 42.0,
  parameter realtime T_RAS_MAX      = 100000.0,
  parameter realtime T_RFC          = 60.0,
  parameter realtime T_REFI         = 7812.5,
  parameter int      REFRESH_SLACK  = 8,          // refreshes that may be postponed
  parameter realtime T_POWERUP      = 200000.0,
  parameter int      INIT_REFRESHES = 2,
  parameter int      T_WR_CLOCKS    = 2,
  parameter int      T_MRD_CLOCKS   = 2,
  parameter int      CAS_LATENCY    = 3,
  parameter realtime T_AC           = 5.4,
  parameter realtime T_OH           = 2.5
) (
  input  logic        clk,
  input  logic        cke,
  input  logic        cs_n,
  input  logic        ras_n,
  input  logic        cas_n,
  input  logic        we_n,
  input  logic [1:0]  ba,
  input  logic [12:0] a,
  input  logic [3:0]  dqm,
  input  logic [31:0] dq_in,
  output logic [31:0] dq_out,
  output logic        dq_oe
);

  localparam realtime SLACK = 0.001;

  typedef enum logic [1:0] {POWER_UP, WAIT_PRECHARGE, WAIT_MODE, READY} phase_t;

  // STORAGE
  logic [31:0] memory [bit [23:0]];

  function automatic logic [31:0] fetch(logic [1:0] bank, logic [12:0] row, logic [8:0] column);
    bit [23:0] key;
    key = {bank, row, column};
    // Words never written read back as a pattern no record header can match.
    return memory.exists(key) ? memory[key] : {8'hEE, key};
  endfunction

  // STATE
  phase_t      phase = POWER_UP;
  realtime     powered_at = 0.0;
  int          init_refreshes = 0;
  longint      cycle = 0;
  realtime     ready_time = 0.0;
  longint      refreshes_since_ready = 0;
  realtime     last_refresh = -1.0e9;
  longint      mode_cycle = -1000;

  logic        bank_open   [4] = '{default: 1'b0};
  logic [12:0] bank_row    [4];
  realtime     last_active [4] = '{default: -1.0e9};
  realtime     last_precharge [4] = '{default: -1.0e9};
  longint      last_write_cycle [4] = '{default: -1000};

  logic        reading = 1'b0, writing = 1'b0;
  logic [1:0]  burst_bank;
  logic [8:0]  burst_column;

  logic        pipe_valid [CAS_LATENCY];
  logic [31:0] pipe_data  [CAS_LATENCY];

  int          commands = 0;
  int          words_written = 0;
  int          words_read = 0;

  initial begin
    for (int i = 0; i < CAS_LATENCY; i++) pipe_valid[i] = 1'b0;
    dq_oe  = 1'b0;
    dq_out = '0;
  end

  // A board reset of the FPGA leaves the part powered but unrefreshed, so the
  // bench calls this to require the whole initialization again from then on.
  task automatic restart();
    phase      = POWER_UP;
    powered_at = $realtime;
  endtask

  task automatic violation(string what);
    $fatal(1, "sdram_model: %s at %0.1f ns (cycle %0d)", what, $realtime, cycle);
  endtask

  task automatic require(bit condition, string what);
    if (!condition) violation(what);
  endtask

  function automatic bit all_idle();
    return !(bank_open[0] || bank_open[1] || bank_open[2] || bank_open[3]);
  endfunction

  function automatic realtime latest_precharge();
    realtime latest = -1.0e9;
    for (int b = 0; b < 4; b++) if (last_precharge[b] > latest) latest = last_precharge[b];
    return latest;
  endfunction

  // COMMANDS
  always @(posedge clk) begin
    realtime now;
    logic [3:0] command;
    logic [31:0] issued_data;
    logic issued;

    now = $realtime;
    cycle++;
    command = {cs_n, ras_n, cas_n, we_n};

    if (phase != POWER_UP || now - powered_at >= T_POWERUP) require(cke === 1'b1, "CKE low");

    // read and write bursts run until a command stops them on this edge
    if (cke && !cs_n && command != 4'b0111) begin
      if (command inside {4'b0110, 4'b0101, 4'b0100, 4'b0011, 4'b0001, 4'b0000})
        {reading, writing} = 2'b00;
      if (command == 4'b0010 && (a[10] || ba == burst_bank))
        {reading, writing} = 2'b00;
    end

    if (writing) begin
      logic [31:0] word;
      word = fetch(burst_bank, bank_row[burst_bank], burst_column);
      for (int b = 0; b < 4; b++) if (!dqm[b]) word[8*b +: 8] = dq_in[8*b +: 8];
      if (dqm != 4'hF) begin
        memory[{burst_bank, bank_row[burst_bank], burst_column}] = word;
        last_write_cycle[burst_bank] = cycle;
        words_written++;
      end
      burst_column++;
    end

    issued = 1'b0;
    issued_data = '0;
    if (reading) begin
      issued = 1'b1;
      issued_data = fetch(burst_bank, bank_row[burst_bank], burst_column);
      burst_column++;
      words_read++;
    end

    if (cke && !cs_n && command != 4'b0111) begin
      commands++;
      if (phase == POWER_UP) begin
        require(now - powered_at >= T_POWERUP, "command before the power-up wait ended");
        phase = WAIT_PRECHARGE;
      end
      if (phase == WAIT_PRECHARGE)
        require(command == 4'b0010 && a[10], "first command after power-up is not PRECHARGE ALL");

      case (command)
        4'b0011: begin  // ACTIVE
          require(phase == READY, "ACTIVE before initialization");
          require(!bank_open[ba], "ACTIVE to an open bank");
          require(now - last_precharge[ba] >= T_RP - SLACK, "tRP");
          require(now - last_active[ba] >= T_RC - SLACK, "tRC");
          require(now - last_refresh >= T_RFC - SLACK, "tRFC before ACTIVE");
          require(cycle - mode_cycle >= longint'(T_MRD_CLOCKS), "tMRD before ACTIVE");
          bank_open[ba]   = 1'b1;
          bank_row[ba]    = a;
          last_active[ba] = now;
        end

        4'b0101, 4'b0100: begin  // READ, WRITE
          require(phase == READY, "READ or WRITE before initialization");
          require(bank_open[ba], "READ or WRITE to a closed bank");
          require(now - last_active[ba] >= T_RCD - SLACK, "tRCD");
          require(!a[10], "auto precharge with a full-page burst");
          burst_bank   = ba;
          burst_column = a[8:0];
          if (command == 4'b0101) begin
            reading      = 1'b1;
            issued       = 1'b1;
            issued_data  = fetch(ba, bank_row[ba], burst_column);
            burst_column++;
            words_read++;
          end else begin
            logic [31:0] word;
            writing = 1'b1;
            word = fetch(ba, bank_row[ba], burst_column);
            for (int b = 0; b < 4; b++) if (!dqm[b]) word[8*b +: 8] = dq_in[8*b +: 8];
            if (dqm != 4'hF) begin
              memory[{ba, bank_row[ba], burst_column}] = word;
              last_write_cycle[ba] = cycle;
              words_written++;
            end
            burst_column++;
          end
        end

        4'b0110: ;  // BURST TERMINATE

        4'b0010: begin  // PRECHARGE
          for (int b = 0; b < 4; b++)
            if ((a[10] || ba == 2'(b)) && bank_open[b]) begin
              require(now - last_active[b] >= T_RAS - SLACK, "tRAS");
              require(cycle - last_write_cycle[b] >= longint'(T_WR_CLOCKS), "tWR");
              bank_open[b]      = 1'b0;
              last_precharge[b] = now;
            end else if (a[10] || ba == 2'(b)) begin
              if (phase != READY) last_precharge[b] = now;
            end
          if (phase == WAIT_PRECHARGE) begin
            phase          = WAIT_MODE;
            init_refreshes = 0;
          end
        end

        4'b0001: begin  // AUTO REFRESH
          require(all_idle(), "AUTO REFRESH with an open bank");
          require(now - latest_precharge() >= T_RP - SLACK, "tRP before AUTO REFRESH");
          require(now - last_refresh >= T_RFC - SLACK, "tRFC");
          require(cycle - mode_cycle >= longint'(T_MRD_CLOCKS), "tMRD before AUTO REFRESH");
          last_refresh = now;
          if (phase == WAIT_MODE) init_refreshes++;
          if (phase == READY) refreshes_since_ready++;
        end

        4'b0000: begin  // LOAD MODE REGISTER
          require(all_idle(), "LOAD MODE with an open bank");
          require(now - latest_precharge() >= T_RP - SLACK, "tRP before LOAD MODE");
          require(now - last_refresh >= T_RFC - SLACK, "tRFC before LOAD MODE");
          require(phase == READY || init_refreshes >= INIT_REFRESHES,
                  "LOAD MODE before the initial refreshes");
          require(a[2:0] == 3'b111 && !a[3] && a[6:4] == 3'(CAS_LATENCY) && a[8:7] == 2'b00 && !a[9],
                  "mode word is not full page, sequential, the expected CAS latency");
          mode_cycle = cycle;
          if (phase != READY) begin
            phase                 = READY;
            ready_time            = now;
            refreshes_since_ready = 0;
          end
        end

        default: violation("unsupported command");
      endcase
    end

    // refresh rate and row open time
    if (phase == READY) begin
      longint due;
      due = longint'((now - ready_time) / T_REFI);
      require(due - refreshes_since_ready <= longint'(REFRESH_SLACK), "refresh interval");
      for (int b = 0; b < 4; b++)
        if (bank_open[b]) require(now - last_active[b] <= T_RAS_MAX, "tRAS maximum");
    end

    // CAS latency pipeline and output timing
    for (int i = CAS_LATENCY - 1; i > 0; i--) begin
      pipe_valid[i] = pipe_valid[i-1];
      pipe_data[i]  = pipe_data[i-1];
    end
    pipe_valid[0] = issued;
    pipe_data[0]  = issued_data;

    if (pipe_valid[CAS_LATENCY-1]) begin
      dq_oe  <= #(T_OH) 1'b1;
      dq_out <= #(T_OH) 32'hBADD_A7A0;
      dq_out <= #(T_AC) pipe_data[CAS_LATENCY-1];
    end else begin
      dq_oe  <= #(T_OH) 1'b0;
    end
  end

endmodule

/* verilator lint_on PROCASSINIT */
/* verilator lint_on BLKSEQ */
