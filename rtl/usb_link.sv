// Bus sequencer, command parser and IN stream of the USB FIFO bridge.
module usb_link (
  input  logic        clk,
  input  logic        rst,

  // PAD REGISTERS
  input  logic        txe_n,            // pin values at the last edge
  input  logic        rxf_n,
  input  logic [31:0] data_in,
  output logic        wr_n_next,        // pin values after the next edge
  output logic        rd_n_next,
  output logic        oe_n_next,
  output logic        release_next,
  output logic [31:0] data_next,

  // RECORDS FROM THE OUTPUT FIFO
  input  logic        record_valid,
  input  logic [31:0] record_data,
  input  logic        record_last,
  output logic        record_ready,
  output logic        record_sent,      // the bridge took a record's last word

  // REGISTER REQUESTS
  output logic        request,          // one-clock pulse
  output logic        request_write,
  output logic [15:0] request_addr,
  output logic [31:0] request_wdata,
  input  logic        reply,            // one-clock pulse
  input  logic [1:0]  reply_status,
  input  logic [31:0] reply_rdata,

  // SOFT RESET
  output logic        soft_reset_write,
  output logic [5:0]  soft_reset_mask
);

  localparam logic [15:0] MAGIC           = 16'hA1F5;
  localparam logic [15:0] SOFT_RESET_ADDR = 16'h000C;
  localparam logic [7:0]  RESPONSE_TYPE   = 8'h03;

  // BUS DIRECTION
  typedef enum logic [2:0] {
    BUS_WRITE,           // engine drives, IN words may go out
    BUS_OPEN,            // engine released, OE_N goes low
    BUS_READ,            // bridge drives, OUT words may come in
    BUS_CLOSE,           // OE_N goes high
    BUS_TURN             // bridge releases before the engine drives
  } bus_state_t;

  bus_state_t bus_state;
  logic       enter_read, leave_read;

  always_ff @(posedge clk or posedge rst)
    if (rst)
      bus_state <= BUS_CLOSE;
    else
      case (bus_state)
        BUS_WRITE: if (enter_read) bus_state <= BUS_OPEN;
        BUS_OPEN:                  bus_state <= BUS_READ;
        BUS_READ:  if (leave_read) bus_state <= BUS_CLOSE;
        BUS_CLOSE:                 bus_state <= BUS_TURN;
        default:                   bus_state <= BUS_WRITE;
      endcase

  // OUT WORDS
  logic [1:0]  read_flight;             // RD_N low one and two edges ago
  logic        read_launch, read_arrive;
  logic        rx_pop, rx_empty;
  logic [31:0] rx_word;
  logic [4:0]  rx_free;
  /* verilator lint_off UNUSEDSIGNAL */  // flow control uses the free count
  logic        rx_full;
  /* verilator lint_on UNUSEDSIGNAL */

  logic        rx_room, rx_half;          // one clock old, so one more word fits

  assign read_arrive = read_flight[1] & ~rxf_n;
  assign read_launch = (bus_state == BUS_READ) & ~leave_read & ~rxf_n & rx_room;

  // A read needs three free words, for itself and the two still in flight.
  // The flags are taken from the count one clock late, which costs at most
  // one word and keeps the count's carry chain off the pad registers.
  always_ff @(posedge clk or posedge rst)
    if (rst) begin
      read_flight <= '0;
      rx_room     <= 1'b0;
      rx_half     <= 1'b0;
    end else begin
      read_flight <= {read_flight[0], read_launch};
      rx_room     <= rx_free >= 5'd4;
      rx_half     <= rx_free >= 5'd9;
    end

  usb_fifo #(.WIDTH(32), .DEPTH_LOG2(4)) rx_fifo (
    .clk, .rst,
    .push(read_arrive), .push_data(data_in),
    .pop(rx_pop), .head(rx_word), .empty(rx_empty), .full(rx_full), .free(rx_free)
  );

  // IN WORD BUFFER
  // A word is taken at an edge where both WR_N and TXE_N are low, and the
  // engine learns the outcome two clocks after it decides the write. While
  // TXE_N is seen high it offers the oldest word in every other clock, so the
  // first clock of a ready stretch can take it. A word follows another in
  // the next clock only when TXE_N was seen low, so the word behind a refused
  // one is refused too and no word is taken out of order. A refused word is
  // offered again in the clock in which the refusal is seen.
  //
  // A pushed word is registered before it is written: the IN FIFO's buffer
  // RAM output has no time left for a route across the device and a write
  // into this buffer in one clock. The word can be offered two clocks after
  // its push, and the buffer holds five words, the words of the four clocks
  // from push to take and one more, so a stream of one word per clock never
  // waits on it. Five words are fewer than a frame trailer, so the bridge
  // holds at most one record end of the IN FIFO at a time.
  localparam logic [3:0] TX_WORDS = 4'd5;

  logic [31:0] tx_word [8];
  logic [7:0]  tx_record_end;           // the entry is the last word of a record
  logic        tx_push_end;
  logic [3:0]  tx_tail, tx_head, tx_launch_ptr, tx_send_ptr, tx_written;
  logic [1:0]  write_flight;            // WR_N low one and two edges ago
  logic        tx_push, tx_full, tx_waiting;
  logic        write_launch, write_taken, write_refused;
  logic [3:0]  tx_launch_next;
  logic        write_launch_pad;        // copy for WR_N
  logic        pad_bus_write, pad_waiting, pad_half, bus_write_next;
  logic [1:0]  pad_flight;
  logic        tx_store, tx_store_record, tx_store_end;
  logic [2:0]  tx_store_ptr;
  logic [31:0] tx_store_record_word, tx_store_response_word;

  assign tx_full       = (tx_tail - tx_head) == TX_WORDS;
  assign tx_waiting    = tx_written != tx_launch_ptr;
  assign write_taken   = write_flight[1] & ~txe_n;
  assign write_refused = write_flight[1] & txe_n;
  assign tx_send_ptr   = write_refused ? tx_head : tx_launch_ptr;
  assign write_launch  = (bus_state == BUS_WRITE) & ~enter_read & (write_refused | tx_waiting)
                         & (~txe_n | ~write_flight[0]);

  always_ff @(posedge clk or posedge rst)
    if (rst) begin
      tx_tail       <= '0;
      tx_written    <= '0;
      tx_head       <= '0;
      tx_launch_ptr <= '0;
      tx_store      <= 1'b0;
      write_flight  <= '0;
    end else begin
      write_flight <= {write_flight[0], write_launch};
      tx_store     <= tx_push;
      tx_written   <= tx_tail;
      if (tx_push)     tx_tail <= tx_tail + 1'b1;
      if (write_taken) tx_head <= tx_head + 1'b1;

      tx_launch_ptr <= tx_launch_next;
    end

  assign tx_launch_next = write_launch  ? tx_send_ptr + 1'b1 :
                          write_refused ? tx_head : tx_launch_ptr;

  assign record_sent = write_taken & tx_record_end[tx_head[2:0]];

  // BUS DECISIONS
  assign enter_read = ~rxf_n & rx_half;
  assign leave_read = (rxf_n | ~rx_room) & tx_waiting;

  assign wr_n_next    = ~write_launch_pad;
  assign rd_n_next    = ~read_launch;
  assign oe_n_next    = ~((bus_state == BUS_OPEN) | (bus_state == BUS_READ));
  assign release_next = bus_state != BUS_WRITE;
  assign data_next    = tx_word[tx_send_ptr[2:0]];

  // PAD COPY OF THE WRITE DECISION
  // WR_N takes a copy of write_launch made from flip-flops of its own, and
  // the buffer pointers keep the original. With one decision for both, it
  // was placed near the control pins, far from the buffer, and the pointer
  // loop crossed the device there and back in one clock. The keep stops
  // synthesis from merging the copies with the originals.
  assign bus_write_next = (bus_state == BUS_WRITE) ? ~enter_read
                        : !(bus_state inside {BUS_OPEN, BUS_READ, BUS_CLOSE});

  (* keep *)
  always_ff @(posedge clk or posedge rst)
    if (rst) begin
      pad_bus_write <= 1'b0;
      pad_waiting   <= 1'b0;
      pad_half      <= 1'b0;
      pad_flight    <= '0;
    end else begin
      pad_bus_write <= bus_write_next;
      pad_waiting   <= tx_tail != tx_launch_next;
      pad_half      <= rx_free >= 5'd9;
      pad_flight    <= {pad_flight[0], write_launch_pad};
    end

  assign write_launch_pad = pad_bus_write & ~(~rxf_n & pad_half) & ((pad_flight[1] & txe_n) | pad_waiting)
                            & (~txe_n | ~pad_flight[0]);

  // COMMAND PARSER
  typedef enum logic [1:0] {CMD_OPERATION, CMD_DATA, CMD_EXECUTE, CMD_WAIT} command_state_t;

  command_state_t command_state;
  logic [7:0]     tag;
  logic [15:0]    address;
  logic [31:0]    write_data;
  logic           response_full, response_push;
  logic [1:0]     response_status;
  logic [31:0]    response_data;
  logic           is_read, is_write, local_access, remote, silent;

  assign silent = is_write & local_access & write_data[2];
  assign rx_pop = ~rx_empty & ((command_state == CMD_OPERATION) | (command_state == CMD_DATA));

  // The operation and address are decoded as the command word is taken, so
  // the execute clock starts from flip-flops.
  always_ff @(posedge clk or posedge rst)
    if (rst) begin
      command_state <= CMD_OPERATION;
      is_read       <= 1'b0;
      is_write      <= 1'b0;
      local_access  <= 1'b0;
      remote        <= 1'b0;
      tag           <= '0;
      address       <= '0;
      write_data    <= '0;
    end else
      case (command_state)
        CMD_OPERATION:
          if (!rx_empty) begin
            is_read       <= rx_word[31:28] == 4'd1;
            is_write      <= rx_word[31:28] == 4'd2;
            local_access  <= rx_word[15:0] == SOFT_RESET_ADDR;
            remote        <= (rx_word[31:28] == 4'd1 || rx_word[31:28] == 4'd2) && rx_word[15:0] != SOFT_RESET_ADDR;
            tag           <= rx_word[23:16];
            address       <= rx_word[15:0];
            command_state <= CMD_DATA;
          end
        CMD_DATA:
          if (!rx_empty) begin
            write_data    <= rx_word;
            command_state <= CMD_EXECUTE;
          end
        CMD_EXECUTE:
          if (!response_full)
            command_state <= remote ? CMD_WAIT : CMD_OPERATION;
        default:
          if (reply) command_state <= CMD_OPERATION;
      endcase

  // Requests and responses leave only when the response queue has room, so
  // a response is never held back inside the parser.
  always_comb begin
    request          = (command_state == CMD_EXECUTE) & !response_full & remote;
    soft_reset_write = (command_state == CMD_EXECUTE) & !response_full & is_write & local_access;
    response_push    = 1'b0;
    response_status  = 2'd0;
    response_data    = '0;
    if (command_state == CMD_EXECUTE && !response_full && !request) begin
      response_push   = !silent;
      response_status = (is_read | is_write) ? 2'd0 : 2'd3;
    end else if (command_state == CMD_WAIT && reply) begin
      response_push   = 1'b1;
      response_status = reply_status;
      response_data   = is_write ? '0 : reply_rdata;
    end
  end

  assign request_write   = is_write;
  assign request_addr    = address;
  assign request_wdata   = write_data;
  assign soft_reset_mask = write_data[5:0];

  // RESPONSE QUEUE
  typedef struct packed {
    logic [1:0]  status;
    logic [7:0]  tag;
    logic [15:0] address;
    logic [31:0] data;
  } response_t;

  response_t response_head;
  logic      response_empty, response_pop;
  /* verilator lint_off UNUSEDSIGNAL */  // flow control uses the full flag
  logic [2:0] response_free;
  /* verilator lint_on UNUSEDSIGNAL */

  usb_fifo #(.WIDTH($bits(response_t)), .DEPTH_LOG2(2)) response_fifo (
    .clk, .rst,
    .push(response_push),
    .push_data({response_status, tag, address, response_data}),
    .pop(response_pop), .head(response_head), .empty(response_empty), .full(response_full),
    .free(response_free)
  );

  // IN STREAM
  // The source changes only between whole records, so a response never
  // splits a row record.
  typedef enum logic [1:0] {SOURCE_NONE, SOURCE_RECORD, SOURCE_RESPONSE} source_t;

  source_t     source, source_now;
  logic [1:0]  response_word;
  logic [31:0] response_out;

  always_comb begin
    source_now = source;
    if (source == SOURCE_NONE)
      source_now = !response_empty ? SOURCE_RESPONSE :
                   record_valid    ? SOURCE_RECORD   : SOURCE_NONE;
  end

  always_comb
    case (response_word)
      2'd0:    response_out = {MAGIC, 6'd0, response_head.status, RESPONSE_TYPE};
      2'd1:    response_out = {response_head.tag, 8'd0, response_head.address};
      default: response_out = response_head.data;
    endcase

  assign tx_push_end  = (source_now == SOURCE_RECORD) & record_last;

  assign record_ready = (source_now == SOURCE_RECORD) & ~tx_full;
  assign tx_push      = ((source_now == SOURCE_RECORD) & record_valid & ~tx_full) |
                        ((source_now == SOURCE_RESPONSE) & ~tx_full);
  assign response_pop = (source_now == SOURCE_RESPONSE) & ~tx_full & (response_word == 2'd2);

  always_ff @(posedge clk or posedge rst)
    if (rst) begin
      source        <= SOURCE_NONE;
      response_word <= '0;
    end else begin
      source <= source_now;
      if (source_now == SOURCE_RECORD && record_valid && !tx_full && record_last)
        source <= SOURCE_NONE;
      if (source_now == SOURCE_RESPONSE && !tx_full) begin
        response_word <= (response_word == 2'd2) ? 2'd0 : response_word + 1'b1;
        if (response_word == 2'd2) source <= SOURCE_NONE;
      end
    end

  // IN WORD BUFFER WRITE
  // The record word is registered in every clock, with no enable, so that
  // the IN FIFO's RAM output meets a flip-flop and nothing else.
  always_ff @(posedge clk) begin
    tx_store_ptr           <= tx_tail[2:0];
    tx_store_record        <= source_now == SOURCE_RECORD;
    tx_store_end           <= tx_push_end;
    tx_store_record_word   <= record_data;
    tx_store_response_word <= response_out;
  end

  always_ff @(posedge clk)
    if (tx_store) begin
      tx_word[tx_store_ptr]       <= tx_store_record ? tx_store_record_word : tx_store_response_word;
      tx_record_end[tx_store_ptr] <= tx_store_end;
    end

endmodule
