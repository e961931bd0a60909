// Check of the carry-chain segments against the plain expressions.
module chain_tb;
  logic [5:0]       select;
  logic [5:0][10:0] first, second, operand;
  logic [5:0][10:0] result;
  logic [5:0]       carry;
  int               errors = 0;

  chain_check dut (.*);

  function automatic int width_of(int k);
    case (k)
      0, 1:    return 9;
      2:       return 8;
      3, 4:    return 10;
      default: return 11;
    endcase
  endfunction

  task automatic expect_value(int k, logic [11:0] got, logic [11:0] want);
    if (got !== want) begin
      errors++;
      if (errors < 10)
        $display("ERROR segment %0d: select %b first %h second %h operand %h gives %h, expected %h",
                 k, select[k], first[k], second[k], operand[k], got, want);
    end
  endtask

  initial begin
    for (int n = 0; n < 200000; n++) begin
      logic [11:0] x, y, mask;
      for (int k = 0; k < 6; k++) begin
        select[k]  = 1'($urandom);
        first[k]   = 11'($urandom);
        second[k]  = 11'($urandom);
        operand[k] = 11'($urandom);
        // small values make equal and near-equal operands common
        if (n % 4 == 1) begin
          first[k]   = 11'($urandom_range(0, 3));
          second[k]  = 11'($urandom_range(0, 3));
          operand[k] = 11'($urandom_range(0, 3));
        end
        if (n % 4 == 2) operand[k] = select[k] ? first[k] : second[k];
      end
      #1;
      for (int k = 0; k < 6; k++) begin
        mask = (12'd1 << width_of(k)) - 12'd1;
        x = (k == 0 || k == 4 ? 12'(first[k]) : 12'(select[k] ? first[k] : second[k])) & mask;
        y = 12'(operand[k]) & mask;
        case (k)
          0, 4: expect_value(k, 12'(carry[k]), 12'(x > y));
          1, 5: expect_value(k, (12'(carry[k]) << width_of(k)) | (12'(result[k]) & mask), x + y);
          2:    expect_value(k, {carry[k], 11'(result[k] & 11'(mask))}, {x >= y, 11'((x - y) & mask)});
          3:    expect_value(k, 12'(carry[k]), 12'(x >= y));
          default: ;
        endcase
      end
    end
    if (errors != 0) $fatal(1, "FAIL: %0d wrong segment results", errors);
    $display("PASS: carry-chain segments");
    $finish;
  end
endmodule
