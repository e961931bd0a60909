// Segment kinds and carry-cell tables of the SGM carry chains.
package sgm_pkg;

  // SEGMENT KINDS
  // With X = select ? first : second, a segment gives X + operand, X - operand, X > operand or
  // X >= operand. GREATER ignores the select and takes first.
  typedef enum logic [1:0] {
    ADD,
    SUBTRACT,
    GREATER,
    NOT_LESS
  } segment_t;

  // LUT TABLES
  // Index {D, C, B, A}, with A the operand bit, B the select, C the first and D the second bit.
  // The low nibble doubles as the LUT2 on A and B that generates the carry.
  parameter logic [15:0] SELECT_ADD       = 16'h596A;        // X ^ A, generate A
  parameter logic [15:0] SELECT_SUBTRACT  = 16'hA695;        // X ^ ~A, generate ~A
  parameter logic [15:0] JUNCTION_ZERO    = 16'h0000;        // inputs high, carry out 0
  parameter logic [15:0] JUNCTION_ONE     = 16'h0008;        // inputs high, carry out 1
  parameter logic [15:0] JUNCTION_GREATER = 16'h0004;        // C, D high, carry out B & ~A

endpackage
