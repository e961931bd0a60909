// Record contents shared by the stub record source and the record check.
package usb_tb_pkg;

  localparam int ROW_WORDS     = 488;
  localparam int TRAILER_WORDS = 8;

  function automatic bit is_trailer(int unsigned number);
    return number % 5 == 4;
  endfunction

  function automatic int unsigned record_length(int unsigned number);
    return is_trailer(number) ? TRAILER_WORDS : ROW_WORDS;
  endfunction

  function automatic logic [31:0] record_word(int unsigned number, int unsigned index);
    logic [31:0] mix;
    if (index == 0) return is_trailer(number) ? 32'hA1F5_0002 : 32'hA1F5_0001;
    if (index == 1) return number;
    mix = (number * 32'h9E37_79B9) ^ (index * 32'h85EB_CA6B);
    return mix ^ (mix >> 13);
  endfunction

endpackage
