// I2C register device with an 8-bit register address, for a sensor's control bus.
`timescale 1ns/1ps

module i2c_device_model #(
  parameter logic [6:0] ADDRESS   = 7'h10,
  parameter int         REGISTERS = 240       // register addresses from here on are refused
) (
  input  wire scl,
  inout  wire sda
);

  typedef enum {IDLE, DEVICE, REGISTER, WRITE, SEND} phase_t;

  // STATE AND RESULTS
  logic [7:0] memory [256];
  logic       pull = 1'b0;
  phase_t     phase = IDLE;
  int         bits = 0;               // data bits of the current byte seen so far
  bit         in_acknowledge = 1'b0;
  bit         opening = 1'b0;         // SCL still has to fall after a start
  bit         accepted = 1'b0;        // the device acknowledges the current byte
  bit         master_acknowledge = 1'b0;
  logic [7:0] shift = '0;
  logic [7:0] pointer = '0;
  logic [7:0] outgoing = '0;
  int         writes = 0;
  int         reads = 0;

  assign sda = pull ? 1'b0 : 1'bz;

  initial foreach (memory[i]) memory[i] = 8'(i ^ 8'h5A);

  // START AND STOP
  always @(negedge sda)
    if (scl === 1'b1) begin
      phase          = DEVICE;
      bits           = 0;
      in_acknowledge = 1'b0;
      opening        = 1'b1;
      pull           = 1'b0;
    end

  always @(posedge sda)
    if (scl === 1'b1) begin
      phase = IDLE;
      pull  = 1'b0;
    end

  // SAMPLING ON THE RISING EDGE
  always @(posedge scl)
    if (phase != IDLE) begin
      if (in_acknowledge)      master_acknowledge = sda === 1'b0;
      else if (bits < 8) begin
        if (phase != SEND) shift = {shift[6:0], sda === 1'b1};
        bits++;
      end
    end

  // The device acknowledges the address, a register below REGISTERS and every
  // data byte; it refuses anything else by leaving SDA released.
  function automatic bit accept(phase_t now, logic [7:0] value);
    case (now)
      DEVICE:   return value[7:1] == ADDRESS;
      REGISTER: return value < 8'(REGISTERS);
      default:  return 1'b1;
    endcase
  endfunction

  // DRIVING ON THE FALLING EDGE
  always @(negedge scl) begin
    if (phase == IDLE) begin
      pull = 1'b0;
    end else if (opening) begin
      opening = 1'b0;
    end else if (!in_acknowledge && bits < 8) begin
      if (phase == SEND) pull = !outgoing[7 - bits];
    end else if (!in_acknowledge) begin
      in_acknowledge = 1'b1;
      if (phase == SEND) begin
        pull = 1'b0;
      end else begin
        accepted = accept(phase, shift);
        pull     = accepted;
      end
    end else begin
      in_acknowledge = 1'b0;
      bits           = 0;
      pull           = 1'b0;
      case (phase)
        DEVICE:
          if (!accepted) phase = IDLE;
          else if (shift[0]) begin
            phase    = SEND;
            outgoing = memory[pointer];
            pointer  = pointer + 1'b1;
            reads++;
            pull     = !outgoing[7];
          end else phase = REGISTER;
        REGISTER:
          if (!accepted) phase = IDLE;
          else begin
            pointer = shift;
            phase   = WRITE;
          end
        WRITE: begin
          memory[pointer] = shift;
          pointer = pointer + 1'b1;
          writes++;
        end
        SEND:
          if (master_acknowledge) begin
            outgoing = memory[pointer];
            pointer  = pointer + 1'b1;
            reads++;
            pull     = !outgoing[7];
          end else phase = IDLE;
        default: phase = IDLE;
      endcase
    end
  end

endmodule
