// Netlist check of the select-and-add carry cells against the plain expression.
module select_add_tb;
  localparam int WIDTH = 9;

  logic                 select;
  logic [WIDTH-1:0]     when_set, when_clear, addend;
  logic [WIDTH:0]       sum;
  int                   errors = 0;

  sgm_select_add dut (.*);

  initial begin
    for (int i = 0; i < 200000; i++) begin
      select     = 1'($urandom);
      when_set   = WIDTH'($urandom);
      when_clear = WIDTH'($urandom);
      addend     = WIDTH'($urandom);
      if (i < 4096) {select, when_set[1:0], when_clear[1:0], addend[1:0]} = 7'(i);
      #1;
      if (sum !== (WIDTH+1)'(select ? when_set : when_clear) + (WIDTH+1)'(addend)) begin
        errors++;
        if (errors < 5) $display("ERROR %b %h %h %h -> %h", select, when_set, when_clear, addend, sum);
      end
    end
    if (errors != 0) $fatal(1, "FAIL: %0d wrong sums", errors);
    $display("PASS: select-and-add netlist");
    $finish;
  end
endmodule
