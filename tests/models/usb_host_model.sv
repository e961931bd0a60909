// Bridge chip and host for the 32-bit synchronous FIFO bus, for Verilator with --timing.
`timescale 1ns/1ps

module usb_host_model #(
  parameter int SEED = 1
) (
  output logic       usb_clk,
  inout  wire [31:0] usb_data,
  inout  wire [3:0]  usb_be,
  output logic       usb_txe_n,
  output logic       usb_rxf_n,
  input  logic       usb_wr_n,
  input  logic       usb_rd_n,
  input  logic       usb_oe_n
);

  typedef logic [31:0] word_t;
  typedef word_t       record_t[$];

  // SETTINGS AND RESULTS
  bit          stall_enable = 1'b1;    // TXE_N high for random stretches
  int unsigned stall_mean   = 16;      // mean clocks of each low and high stretch
  bit          hold         = 1'b0;    // TXE_N high for as long as this is set
  bit          clock_stopped = 1'b0;   // usb_clk held low for as long as this is set
  int          errors       = 0;
  record_t     records[$];             // row records and trailers, in arrival order
  longint      words_in     = 0;
  longint      words_out    = 0;
  longint      clocks       = 0;
  longint      clocks_ready = 0;       // clocks with TXE_N low
  longint      ready_stretches = 0;    // TXE_N low after high
  longint      words_refused = 0;      // WR_N low while TXE_N high, ignored

  // CLOCK
  initial begin
    usb_clk = 1'b0;
    forever #5 usb_clk = !usb_clk && !clock_stopped;
  end

  // OUT FIFO OF THE BRIDGE
  word_t out_queue[$];
  logic  driving;
  word_t drive_word;

  assign usb_data = driving ? drive_word : 'z;
  assign usb_be   = driving ? 4'hF : 'z;

  initial begin
    int seed;
    if (!$value$plusargs("seed=%d", seed)) seed = SEED;
    void'($urandom(seed));
    driving   = 1'b0;
    usb_rxf_n = 1'b1;
    usb_txe_n = 1'b1;
  end

  // Words are taken at an edge where RD_N and RXF_N are both low, and the
  // bridge drives the bus from the edge after it samples OE_N low until the
  // edge after it samples OE_N high.
  always @(posedge usb_clk) begin
    if (!usb_rd_n && !usb_rxf_n) begin
      if (!driving) begin
        $display("%t host: RD_N low while the bridge does not drive the bus", $time);
        errors++;
      end else begin
        void'(out_queue.pop_front());
        words_out++;
      end
    end
    driving    <= !usb_oe_n;
    usb_rxf_n  <= out_queue.size() == 0;
    drive_word <= out_queue.size() != 0 ? out_queue[0] : 32'hDEAD_BEEF;
  end

  // IN FIFO OF THE BRIDGE
  // A word offered while TXE_N is high is ignored, which the protocol allows.
  // TXE_N stays high for at least two clocks, the shortest refusal that the
  // engine can replay in order.
  int unsigned stretch = 0;
  logic        txe_n_before = 1'b1;
  int unsigned high_clocks = 2;

  always @(posedge usb_clk) begin
    clocks++;
    if (!usb_txe_n) clocks_ready++;
    if (!usb_txe_n && txe_n_before) ready_stretches++;
    if (!usb_txe_n && high_clocks == 1) begin
      $display("%t host: TXE_N high for one clock only", $time);
      errors++;
    end
    high_clocks  = usb_txe_n ? high_clocks + 1 : 0;
    txe_n_before = usb_txe_n;

    if (!usb_wr_n) begin
      if (driving) begin
        $display("%t host: WR_N low while the bridge drives the bus", $time);
        errors++;
      end else if (usb_be !== 4'hF) begin
        $display("%t host: byte enables %b on an IN word", $time, usb_be);
        errors++;
      end else if (usb_txe_n) begin
        words_refused++;
      end else begin
        take_word(usb_data);
      end
    end

    if (hold) begin
      usb_txe_n <= 1'b1;
      stretch = 0;
    end else if (stretch > 1) begin
      stretch--;
    end else if (usb_txe_n || !stall_enable) begin
      usb_txe_n <= 1'b0;
      stretch = stall_enable ? 1 + $urandom_range(2 * stall_mean - 2) : 1;
    end else begin
      usb_txe_n <= 1'b1;
      stretch = 2 + $urandom_range(2 * stall_mean - 4);
    end
  end

  // IN RECORD FRAMING
  record_t     assembling;
  int unsigned expected_words = 0;
  bit          skipping       = 1'b0;

  function automatic int unsigned record_words(word_t header);
    if (header[31:16] != 16'hA1F5) return 0;
    case (header[7:0])
      8'd1:    return 488;
      8'd2:    return 8;
      8'd3:    return 3;
      default: return 0;
    endcase
  endfunction

  task automatic take_word(word_t word);
    words_in++;
    if (expected_words == 0) begin
      expected_words = record_words(word);
      if (expected_words == 0) begin
        if (!skipping) begin
          $display("%t host: word %h where a record header was expected", $time, word);
          errors++;
        end
        skipping = 1'b1;
        return;
      end
      skipping = 1'b0;
      assembling.delete();
    end
    assembling.push_back(word);
    if (assembling.size() == expected_words) begin
      if (assembling[0][7:0] == 8'd3)
        take_response(assembling);
      else
        records.push_back(assembling);
      expected_words = 0;
    end
  endtask

  // REGISTER COMMANDS
  typedef struct {
    logic [7:0]  tag;
    logic [15:0] address;
    bit          answered;
    logic [7:0]  status;
    word_t       data;
  } command_t;

  command_t    commands[$];               // sent, oldest first
  logic [7:0]  next_tag = 8'd0;

  // Responses must come back in command order, each with the tag and address
  // of the oldest command that has no response yet.
  task automatic take_response(record_t response);
    int index;
    index = -1;
    foreach (commands[i])
      if (!commands[i].answered) begin
        index = i;
        break;
      end
    if (index < 0) begin
      $display("%t host: response %h %h %h with no command waiting", $time,
               response[0], response[1], response[2]);
      errors++;
      return;
    end
    if (response[1][31:24] != commands[index].tag || response[1][15:0] != commands[index].address
        || response[1][23:16] != 8'd0) begin
      $display("%t host: response tag %h address %h, expected tag %h address %h", $time,
               response[1][31:24], response[1][15:0], commands[index].tag, commands[index].address);
      errors++;
    end
    commands[index].answered = 1'b1;
    commands[index].status   = response[0][15:8];
    commands[index].data     = response[2];
  endtask

  task automatic post(input logic [3:0] operation, input logic [15:0] address, input word_t data,
                      output logic [7:0] tag, input bit expect_response = 1'b1);
    command_t entry;
    tag = next_tag;
    next_tag++;
    out_queue.push_back({operation, 4'd0, tag, address});
    out_queue.push_back(data);
    if (expect_response) begin
      entry.tag      = tag;
      entry.address  = address;
      entry.answered = 1'b0;
      entry.status   = 8'd0;
      entry.data     = '0;
      commands.push_back(entry);
    end
  endtask

  task automatic collect(input logic [7:0] tag, output logic [7:0] status, output word_t data,
                         input int unsigned timeout = 100_000);
    int index;
    repeat (timeout) begin
      index = -1;
      foreach (commands[i])
        if (commands[i].tag == tag) index = i;
      if (index >= 0 && commands[index].answered) begin
        status = commands[index].status;
        data   = commands[index].data;
        commands.delete(index);
        return;
      end
      @(posedge usb_clk);
    end
    $display("%t host: no response for tag %h", $time, tag);
    errors++;
    status = 8'hFF;
    data   = 'x;
  endtask

  task automatic transact(input logic [3:0] operation, input logic [15:0] address, input word_t data,
                          output logic [7:0] status, output word_t read_data);
    logic [7:0] tag;
    post(operation, address, data, tag);
    collect(tag, status, read_data);
  endtask

  task automatic reg_write(input logic [15:0] address, input word_t data);
    logic [7:0] status;
    word_t      ignored;
    transact(4'd2, address, data, status, ignored);
    if (status != 8'd0) begin
      $display("%t host: write of %h status %0d", $time, address, status);
      errors++;
    end
  endtask

  task automatic reg_read(input logic [15:0] address, output word_t data);
    logic [7:0] status;
    transact(4'd1, address, '0, status, data);
    if (status != 8'd0) begin
      $display("%t host: read of %h status %0d", $time, address, status);
      errors++;
    end
  endtask

  // A usb reset loses the packets in flight, so the host drops what the
  // engine has not read, every unanswered command and any partial record.
  task automatic flush();
    out_queue.delete();
    commands.delete();
    expected_words = 0;
    skipping       = 1'b0;
  endtask

endmodule
