// Register request crossing from the usb domain to the core register bus.
module reg_crossing (
  // USB SIDE
  input  logic        usb_clk,
  input  logic        usb_rst,
  input  logic        request,              // one-clock pulse, only while idle
  input  logic        request_write,
  input  logic [15:0] request_addr,
  input  logic [31:0] request_wdata,
  output logic        reply,                // one-clock pulse
  output logic [1:0]  reply_status,         // 1 when the core was in reset
  output logic [31:0] reply_rdata,

  // CORE SIDE
  input  logic        core_clk,
  input  logic        core_rst,
  output logic        bus_req,              // one-clock pulse
  output logic        bus_write,
  output logic [15:0] bus_addr,
  output logic [31:0] bus_wdata,
  input  logic        bus_ack,              // one-clock pulse
  input  logic [31:0] bus_rdata,
  input  logic [1:0]  bus_status
);

  localparam int TAG_BITS = 4;

  // RESET HANDSHAKE
  // Each side learns of the other side's reset through a synchronizer, so
  // the handshake flags change only on their own clock. The core side
  // starts no access while its side is closed, so a request cut by a reset
  // is never carried out after it.
  logic usb_down, usb_seen, usb_closed;
  logic core_down, core_seen, core_closed;
  logic usb_hold, core_hold;

  reset_handshake usb_side (
    .clk(usb_clk), .rst(usb_rst), .remote_down(core_down), .remote_seen(core_seen),
    .down(usb_down), .seen(usb_seen), .closed(usb_closed)
  );

  reset_handshake core_side (
    .clk(core_clk), .rst(core_rst), .remote_down(usb_down), .remote_seen(usb_seen),
    .down(core_down), .seen(core_seen), .closed(core_closed)
  );

  assign usb_hold  = usb_rst | usb_seen;
  assign core_hold = core_rst | core_seen;

  // USB SIDE
  typedef enum logic [1:0] {U_IDLE, U_ISSUE, U_WAIT} usb_state_t;

  usb_state_t          usb_state;
  logic                req, ack_seen;
  logic                req_write;
  logic [15:0]         req_addr;
  logic [31:0]         req_wdata;
  logic [TAG_BITS-1:0] req_tag, next_tag;
  logic                ack;
  logic [TAG_BITS-1:0] ack_tag;
  logic [1:0]          ack_status;
  logic [31:0]         ack_rdata;
  logic                issue, withdraw;
  logic [2:0]          wait_left;

  sync_bit ack_sync (.clk(usb_clk), .rst(usb_hold), .d(ack), .q(ack_seen));

  assign issue    = (usb_state == U_ISSUE) & ~usb_closed & ~ack_seen;
  assign withdraw = (usb_state == U_WAIT) & (usb_closed | ack_seen);

  always_ff @(posedge usb_clk or posedge usb_hold)
    if (usb_hold)      req <= 1'b0;
    else if (issue)    req <= 1'b1;
    else if (withdraw) req <= 1'b0;

  always_ff @(posedge usb_clk or posedge usb_rst)
    if (usb_rst) begin
      usb_state    <= U_IDLE;
      next_tag     <= '0;
      req_tag      <= '0;
      reply        <= 1'b0;
      reply_status <= '0;
      reply_rdata  <= '0;
      wait_left    <= '0;
    end else begin
      reply <= 1'b0;
      case (usb_state)
        U_IDLE:
          if (request) begin
            usb_state <= U_ISSUE;
            wait_left <= '1;
          end

        // A request waits while its own side is still closing. While the
        // core's reset request is seen it waits up to seven clocks more, so
        // that a request just after a short core reset is carried out, and
        // then gets status 1, so a long core reset never hangs the host.
        U_ISSUE:
          if (usb_seen && wait_left == '0) begin
            reply        <= 1'b1;
            reply_status <= 2'd1;
            reply_rdata  <= '0;
            usb_state    <= U_IDLE;
          end else if (issue) begin
            req_tag   <= next_tag;
            next_tag  <= next_tag + 1'b1;
            usb_state <= U_WAIT;
          end else if (usb_seen) begin
            wait_left <= wait_left - 1'b1;
          end
        default:
          if (withdraw) begin
            // An acknowledge carrying another tag is never taken as the answer.
            reply        <= 1'b1;
            reply_status <= (!usb_closed && ack_tag == req_tag) ? ack_status : 2'd1;
            reply_rdata  <= (!usb_closed && ack_tag == req_tag) ? ack_rdata : '0;
            usb_state    <= U_IDLE;
          end
      endcase
    end

  always_ff @(posedge usb_clk)
    if (request && usb_state == U_IDLE) begin
      req_write <= request_write;
      req_addr  <= request_addr;
      req_wdata <= request_wdata;
    end

  // CORE SIDE
  typedef enum logic [1:0] {C_IDLE, C_BUSY, C_DONE} core_state_t;

  core_state_t         core_state;
  logic                req_seen, bus_pending, start;
  logic [TAG_BITS-1:0] core_tag;

  sync_bit req_sync (.clk(core_clk), .rst(core_hold), .d(req), .q(req_seen));

  assign start = (core_state == C_IDLE) & req_seen & ~bus_pending & ~bus_req & ~core_closed;

  // A usb reset can cut the handshake while the register file still works on
  // an access, so the bus side is cleared by the core reset alone and the
  // next access waits for the outstanding acknowledge.
  always_ff @(posedge core_clk or posedge core_rst)
    if (core_rst) begin
      bus_req     <= 1'b0;
      bus_pending <= 1'b0;
    end else begin
      bus_req     <= start;
      bus_pending <= (bus_pending & ~bus_ack) | bus_req;
    end

  always_ff @(posedge core_clk)
    if (!bus_req && !bus_pending) begin
      bus_write <= req_write;
      bus_addr  <= req_addr;
      bus_wdata <= req_wdata;
      core_tag  <= req_tag;
    end

  always_ff @(posedge core_clk or posedge core_hold)
    if (core_hold) begin
      core_state <= C_IDLE;
      ack        <= 1'b0;
    end else
      case (core_state)
        C_IDLE:
          if (start) core_state <= C_BUSY;
        C_BUSY:
          if (bus_ack) begin
            ack        <= 1'b1;
            core_state <= C_DONE;
          end
        default:
          if (!req_seen) begin
            ack        <= 1'b0;
            core_state <= C_IDLE;
          end
      endcase

  always_ff @(posedge core_clk)
    if (core_state == C_BUSY && bus_ack) begin
      ack_tag    <= core_tag;
      ack_status <= bus_status;
      ack_rdata  <= bus_rdata;
    end

endmodule
