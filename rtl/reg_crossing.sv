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

  // RESET HOLD
  // Either reset clears the request, the acknowledge and both synchronizers
  // at once, and each side stays cleared until its copy of the other reset
  // has been released.
  logic core_rst_seen, usb_rst_seen;
  logic usb_hold, core_hold;

  reset_sync core_into_usb (.clk(usb_clk),  .arst(core_rst), .rst(core_rst_seen));
  reset_sync usb_into_core (.clk(core_clk), .arst(usb_rst),  .rst(usb_rst_seen));

  assign usb_hold  = usb_rst | core_rst_seen;
  assign core_hold = core_rst | usb_rst_seen;

  // USB SIDE
  typedef enum logic [1:0] {U_IDLE, U_ISSUE, U_WAIT} usb_state_t;

  usb_state_t          usb_state;
  logic                req, ack_seen, core_down;
  logic                req_write;
  logic [15:0]         req_addr;
  logic [31:0]         req_wdata;
  logic [TAG_BITS-1:0] req_tag, next_tag;
  logic                ack;
  logic [TAG_BITS-1:0] ack_tag;
  logic [1:0]          ack_status;
  logic [31:0]         ack_rdata;
  logic                issue, withdraw;

  sync_bit ack_sync (.clk(usb_clk), .rst(usb_hold), .d(ack), .q(ack_seen));

  // The reset copy rises asynchronously, so the state machine reads it only
  // through a synchronizer. Until the copy arrives the request flop is held
  // clear, so a request issued in that window is answered with status 1 once
  // the copy is seen.
  sync_bit down_sync (.clk(usb_clk), .rst(usb_rst), .d(core_rst_seen), .q(core_down));

  assign issue    = (usb_state == U_ISSUE) & ~core_down & ~ack_seen;
  assign withdraw = (usb_state == U_WAIT) & (core_down | ack_seen);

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
    end else begin
      reply <= 1'b0;
      case (usb_state)
        U_IDLE:
          if (request) usb_state <= U_ISSUE;
        U_ISSUE:
          if (core_down) begin
            reply        <= 1'b1;
            reply_status <= 2'd1;
            reply_rdata  <= '0;
            usb_state    <= U_IDLE;
          end else if (issue) begin
            req_tag   <= next_tag;
            next_tag  <= next_tag + 1'b1;
            usb_state <= U_WAIT;
          end
        default:
          if (withdraw) begin
            // An acknowledge carrying another tag is never taken as the answer.
            reply        <= 1'b1;
            reply_status <= (!core_down && ack_tag == req_tag) ? ack_status : 2'd1;
            reply_rdata  <= (!core_down && ack_tag == req_tag) ? ack_rdata : '0;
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

  assign start = (core_state == C_IDLE) & req_seen & ~bus_pending & ~bus_req;

  // A usb reset can cut the handshake while the register file still works on
  // an access, so the bus side is cleared by the core reset alone and the
  // next access waits for the outstanding acknowledge. The bus registers
  // never read a signal of the handshake through an enable, because the
  // handshake clears asynchronously.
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
