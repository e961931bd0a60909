// Single-byte I2C register write or read with an 8-bit register address.
module i2c_master #(
  parameter int CLOCK_HZ = 75_000_000,
  parameter int BUS_HZ   = 400_000
) (
  input  logic       clk,
  input  logic       rst,

  input  logic       start,
  input  logic       read,
  input  logic [6:0] device,
  input  logic [7:0] register_address,
  input  logic [7:0] data,
  output logic       busy,
  output logic       nack,
  output logic [7:0] read_data,

  output logic       scl_oe,        // 1 pulls SCL low
  output logic       sda_oe,        // 1 pulls SDA low
  input  logic       scl_in,
  input  logic       sda_in
);

  localparam int QUARTER      = (CLOCK_HZ + 4 * BUS_HZ - 1) / (4 * BUS_HZ);
  localparam int QUARTER_BITS = $clog2(QUARTER);

  // PIN SYNCHRONIZERS
  logic scl_seen, sda_seen;

  sync_bit #(.STAGES(2), .RESET_VALUE(1'b1)) scl_sync (.clk(clk), .rst(rst), .d(scl_in), .q(scl_seen));
  sync_bit #(.STAGES(2), .RESET_VALUE(1'b1)) sda_sync (.clk(clk), .rst(rst), .d(sda_in), .q(sda_seen));

  // SYMBOLS
  // Every symbol takes four quarters. SCL is low in quarters 0 and 3 and
  // released in 1 and 2, except that a stop leaves it released in quarter 3.
  typedef enum logic [2:0] {S_IDLE, S_START, S_BIT, S_STOP} symbol_t;

  symbol_t                 symbol;
  logic [1:0]              quarter;
  logic [QUARTER_BITS-1:0] tick;
  logic                    quarter_end;
  logic [8:0]              shift;          // byte and acknowledge slot
  logic [3:0]              bit_number;     // 8 .. 0, 0 is the acknowledge slot
  logic [1:0]              byte_number;
  logic                    reading;        // current byte comes from the device
  logic                    command_read;
  logic [7:0]              command_register, command_data;
  logic [6:0]              command_device;
  logic                    sda_release;

  // SCL is released in quarter 1 only once the pin is seen high, so a device
  // can stretch the clock.
  assign quarter_end = (tick == QUARTER_BITS'(QUARTER - 1)) & !(quarter == 2'd1 & !scl_seen & symbol != S_IDLE);

  always_comb begin
    case (symbol)
      S_START: begin
        scl_oe      = quarter == 2'd0 || quarter == 2'd3;
        sda_release = quarter <= 2'd1;
      end
      S_BIT: begin
        scl_oe      = quarter == 2'd0 || quarter == 2'd3;
        sda_release = shift[8];
      end
      S_STOP: begin
        scl_oe      = quarter == 2'd0;
        sda_release = quarter >= 2'd2;
      end
      default: begin
        scl_oe      = 1'b0;
        sda_release = 1'b1;
      end
    endcase
  end

  assign busy = symbol != S_IDLE;

  always_ff @(posedge clk or posedge rst)
    if (rst) sda_oe <= 1'b0;
    else     sda_oe <= ~sda_release;

  always_ff @(posedge clk or posedge rst)
    if (rst) begin
      symbol           <= S_IDLE;
      quarter          <= '0;
      tick             <= '0;
      shift            <= '1;
      bit_number       <= '0;
      byte_number      <= '0;
      reading          <= 1'b0;
      command_read     <= 1'b0;
      command_register <= '0;
      command_data     <= '0;
      command_device   <= '0;
      nack             <= 1'b0;
      read_data        <= '0;
    end else if (symbol == S_IDLE) begin
      tick    <= '0;
      quarter <= '0;
      if (start) begin
        symbol           <= S_START;
        command_read     <= read;
        command_device   <= device;
        command_register <= register_address;
        command_data     <= data;
        byte_number      <= '0;
        nack             <= 1'b0;
      end
    end else begin
      tick <= quarter_end ? '0 : tick + 1'b1;

      // sample SDA in the middle of the high phase
      if (symbol == S_BIT && quarter == 2'd2 && tick == '0) begin
        if (bit_number == 0) begin
          if (!reading && sda_seen) nack <= 1'b1;
        end else if (reading) begin
          read_data <= {read_data[6:0], sda_seen};
        end
      end

      if (quarter_end) begin
        quarter <= quarter + 1'b1;
        if (quarter == 2'd3) begin
          case (symbol)
            S_START: begin
              symbol     <= S_BIT;
              bit_number <= 4'd8;
              reading    <= 1'b0;
              shift      <= {command_device, byte_number == 2'd2, 1'b1};
            end
            S_BIT:
              if (bit_number != 0) begin
                bit_number <= bit_number - 1'b1;
                shift      <= {shift[7:0], 1'b1};
              end else if (nack) begin
                symbol <= S_STOP;
              end else begin
                byte_number <= byte_number + 1'b1;
                bit_number  <= 4'd8;
                case (byte_number)
                  2'd0: begin
                    reading <= 1'b0;
                    shift   <= {command_register, 1'b1};
                  end
                  2'd1:
                    if (command_read) begin
                      symbol <= S_START;
                    end else begin
                      reading <= 1'b0;
                      shift   <= {command_data, 1'b1};
                    end
                  2'd2:
                    if (command_read) begin
                      // device data, then the master's no-acknowledge
                      reading <= 1'b1;
                      shift   <= 9'h1FF;
                    end else begin
                      symbol <= S_STOP;
                    end
                  default: symbol <= S_STOP;
                endcase
              end
            S_STOP:  symbol <= S_IDLE;
            default: symbol <= S_IDLE;
          endcase
        end
      end
    end

endmodule
