// Per-pixel rectifier of one view: lens model, raw row buffer and bilinear gather.
module rectifier
  import alphard_pkg::*;
(
  input  logic clk, rst,

  input  logic                raw_we,
  input  logic [ROW_BITS-1:0] raw_row,
  input  logic [COL_BITS-1:0] raw_col,
  input  logic [7:0]          raw_pixel,

  input  logic [9*32-1:0]     cal_m,
  input  logic [17:0]         cal_k1, cal_k2, cal_k3, cal_t1, cal_t2,
  input  logic [15:0]         cal_fx, cal_fy,
  input  logic [13:0]         cal_cx, cal_cy,
  input  logic [ROW_BITS-1:0] frame_height,

  input  logic                  row_start,
  input  logic [ROW_BITS:0]     row_index,
  input  logic                  row_usable,
  input  logic [REACH_BITS-1:0] reach_a, reach_b,

  output logic                pix_valid,
  output logic [COL_BITS-1:0] pix_x,
  output logic [ROW_BITS:0]   pix_row,
  output rect_pixel_t         pix,
  output logic                reach_error
);

  // A pixel occupies PIXEL_CLOCKS clocks at every step. token[k] is high in the
  // k-th clock after the pixel's ray sums were formed, and the stages below are
  // named by that clock.
  localparam int LAST_STAGE = 32;

  logic [LAST_STAGE:0] token;

  function automatic logic signed [31:0] m_entry(input int index);
    return cal_m[32*index +: 32];
  endfunction

  // ROW CONTROL
  typedef enum logic [1:0] {IDLE, SCALE, OFFSET, RUN} row_state_t;

  row_state_t                state;
  logic [3:0]                bit_index;
  logic [1:0]                phase;
  logic [COL_BITS-1:0]       column;
  logic [ROW_BITS:0]         row, row_bits;
  logic                      usable, real_row;
  logic signed [ROW_BITS+1:0] reach_low, reach_high;
  logic [ROW_BITS-1:0]       last_v0;

  always_ff @(posedge clk or posedge rst)
    if (rst) begin
      state     <= IDLE;
      bit_index <= '0;
      phase     <= '0;
      column    <= '0;
    end else if (row_start) begin
      state     <= SCALE;
      bit_index <= 4'(ROW_BITS);
      phase     <= '0;
      column    <= '0;
    end else
      case (state)
        SCALE:  if (bit_index == 0) state <= OFFSET;
                else bit_index <= bit_index - 1'b1;
        OFFSET: state <= RUN;
        RUN:    if (phase == 2'd2) begin
                  phase  <= '0;
                  column <= column + 1'b1;
                  if (column == COL_BITS'(IMAGE_WIDTH - 1))
                    state <= IDLE;
                end else
                  phase <= phase + 1'b1;
        default: ;
      endcase

  // row_bits presents the bits of j to the ray sums from the top, one per clock
  always_ff @(posedge clk)
    if (row_start)
      row_bits <= row_index;
    else if (state == SCALE)
      row_bits <= row_bits << 1;

  always_ff @(posedge clk)
    if (row_start) begin
      row        <= row_index;
      usable     <= row_usable;
      real_row   <= row_index < {1'b0, frame_height};
      reach_low  <= $signed({1'b0, row_index}) - $signed((ROW_BITS+2)'(reach_a));
      reach_high <= $signed({1'b0, row_index}) + $signed((ROW_BITS+2)'(reach_b));
      last_v0    <= frame_height - ROW_BITS'(2);
    end

  assign token[0] = state == RUN && phase == 2'd0;

  always_ff @(posedge clk or posedge rst)
    if (rst)
      token[LAST_STAGE:1] <= '0;
    else
      token[LAST_STAGE:1] <= token[LAST_STAGE-1:0];

  // RAY SUMS
  // X, Y and Z start as m01 * j + m02 by shift and add over the bits of j, then
  // step by m00 once per pixel. Partial sums may wrap in 32 bits, which is
  // harmless because the calibration keeps every final sum within 32 bits.
  logic signed [31:0] ray [3];

  for (genvar c = 0; c < 3; c++) begin : g_ray
    logic signed [31:0] addend, base;

    always_comb begin
      base = state == SCALE ? ray[c] <<< 1 : ray[c];
      case (state)
        SCALE:   addend = row_bits[ROW_BITS] ? m_entry(3 * c + 1) : '0;
        OFFSET:  addend = m_entry(3 * c + 2);
        default: addend = m_entry(3 * c);
      endcase
    end

    always_ff @(posedge clk)
      if (row_start)
        ray[c] <= '0;
      else if (state == SCALE || state == OFFSET || (state == RUN && phase == 2'd2))
        ray[c] <= base + addend;
  end

  // RECIPROCAL
  logic signed [21:0] zq, xs, ys;
  logic               z_ok, xs_ok, ys_ok;
  logic [16:0]        zq_op, r0, r0_late, r1;
  /* verilator lint_off UNUSEDSIGNAL */  // the >> 8 drops the low bits after the negation
  logic [25:0]        zq_r0, residual;
  /* verilator lint_on UNUSEDSIGNAL */
  logic signed [17:0] e;
  logic signed [35:0] r0_e;
  logic               ok_z, ok_s, ok_s_late;

  assign zq    = 22'(ray[2] >>> 10);
  assign xs    = 22'(ray[0] >>> 10);
  assign ys    = 22'(ray[1] >>> 10);
  assign z_ok  = zq > 22'sd32768 && zq < 22'sd98304;
  assign xs_ok = xs > -22'sd131072 && xs < 22'sd131072;
  assign ys_ok = ys > -22'sd131072 && ys < 22'sd131072;

  rect_seed u_seed (
    .clk    (clk),
    .enable (token[0]),
    .index  ({zq[16], zq[14:9]}),
    .seed   (r0)
  );

  assign residual = -zq_r0;

  always_ff @(posedge clk) begin
    if (token[0]) begin
      zq_op <= zq[16:0];
      ok_z  <= z_ok;
    end

    zq_r0 <= zq_op * r0;

    if (token[2]) begin
      e    <= residual[25:8];
      ok_s <= ok_z && xs_ok && ys_ok;
    end

    r0_e <= e * $signed({1'b0, r0});

    if (token[3])
      r0_late <= r0;

    if (token[5])
      ok_s_late <= ok_s;

    if (token[4])
      r1 <= 17'($signed({1'b0, r0_late}) + (r0_e >>> 24));
  end

  // NORMALIZED COORDINATES
  // From here the x and y lanes share each multiplier, y one clock behind x.
  logic signed [17:0] xs_hold, ys_hold, s_lane;
  /* verilator lint_off UNUSEDSIGNAL */  // the >> 16 drops the low product bits
  logic signed [34:0] n_product;
  /* verilator lint_on UNUSEDSIGNAL */
  logic signed [16:0] n_lane, xn;
  logic               n_ok, ok_x, ok_n;

  assign n_lane = n_product[32:16];
  assign n_ok   = $signed(n_product[34:16]) > -19'sd65536 && $signed(n_product[34:16]) < 19'sd65536;

  always_ff @(posedge clk) begin
    if (token[2]) begin
      xs_hold <= xs[17:0];
      ys_hold <= ys[17:0];
    end

    s_lane    <= token[4] ? xs_hold : ys_hold;
    n_product <= s_lane * $signed({1'b0, r1});

    if (token[6]) begin
      xn   <= n_lane;
      ok_x <= ok_s_late && n_ok;
    end
    if (token[7])
      ok_n <= ok_x && n_ok;
  end

  // LENS MODEL
  /* verilator lint_off UNUSEDSIGNAL */  // the >> 16 drops the low product bits
  logic [31:0]        square;
  logic signed [32:0] xn_yn;
  logic [31:0]        r4_product, r6_product;
  /* verilator lint_on UNUSEDSIGNAL */
  logic [15:0]        x2, square_late [2];
  logic [16:0]        r2;
  logic [15:0]        power;
  logic signed [17:0] k_coef, p_cross, p_square, xy2;
  logic [17:0]        s_tangential;
  logic signed [33:0] k_product;
  logic signed [35:0] cross_product, square_product;
  logic signed [35:0] k_first, k_pair;
  logic signed [19:0] radial;
  logic signed [37:0] tangential;
  logic               ok_r;

  always_ff @(posedge clk) begin
    square <= n_lane * n_lane;

    if (token[7]) begin
      x2    <= square[31:16];
      xn_yn <= xn * n_lane;
    end

    if (token[8])
      r2 <= 17'(x2) + 17'(square[31:16]);

    square_late[0] <= square[31:16];
    square_late[1] <= square_late[0];

    if (token[9]) begin
      ok_r       <= ok_n && r2 < 17'd65536;
      r4_product <= r2[15:0] * r2[15:0];
      xy2        <= {xn_yn[32:16], 1'b0};
    end
    if (token[10])
      r6_product <= r4_product[31:16] * r2[15:0];

    // radial polynomial, one term per clock
    power <= token[9] ? r2[15:0] : token[10] ? r4_product[31:16] : r6_product[31:16];
    k_coef <= token[9] ? cal_k1 : token[10] ? cal_k2 : cal_k3;
    k_product <= k_coef * $signed({1'b0, power});
    if (token[11])
      k_first <= 36'(k_product);
    if (token[12])
      k_pair <= k_first + 36'(k_product);
    if (token[13])
      radial <= 20'((k_pair + 36'(k_product) + (36'sd1 <<< 32)) >>> 16);

    // tangential terms, p1 and p2 swap between the lanes
    s_tangential <= 18'(r2[15:0]) + {1'b0, square_late[1], 1'b0};
    p_cross      <= token[9] ? cal_t1 : cal_t2;
    p_square     <= token[9] ? cal_t2 : cal_t1;
    cross_product  <= p_cross * xy2;
    square_product <= p_square * $signed({1'b0, s_tangential});
    tangential     <= 38'(cross_product) + 38'(square_product);
  end

  // DISTORTED COORDINATES
  logic signed [16:0] n_delay [9];
  logic signed [21:0] t_delay [3];
  logic signed [35:0] n_radial;
  logic signed [22:0] distorted_part, radial_high, radial_term, distorted;
  logic [15:0]        focal;
  logic [13:0]        center, center_late;
  logic [33:0]        low_product;
  logic signed [21:0] high_product;
  logic signed [22:0] scaled;
  logic signed [23:0] position;

  // radial = 2^18 * high + low with low unsigned, so the high part of
  // n * radial is at most two shifted copies of n and is kept out of the DSP
  always_comb
    case (radial[19:18])
      2'b01:   radial_high = 23'(n_delay[8]) <<< 2;
      2'b11:   radial_high = -(23'(n_delay[8]) <<< 2);
      2'b10:   radial_high = -(23'(n_delay[8]) <<< 3);
      default: radial_high = '0;
    endcase

  always_ff @(posedge clk) begin
    n_delay[0] <= n_lane;
    for (int k = 1; k < 9; k++)
      n_delay[k] <= n_delay[k-1];

    t_delay[0] <= 22'(tangential >>> 16);
    t_delay[1] <= t_delay[0];
    t_delay[2] <= t_delay[1];

    n_radial       <= n_delay[7] * $signed({1'b0, radial[17:0]});
    distorted_part <= 23'(n_radial >>> 16) + 23'(t_delay[2]);
    radial_term    <= radial_high;
    distorted      <= distorted_part + radial_term;

    // projection, fx * d split at bit 18 of d
    focal        <= token[16] ? cal_fx : cal_fy;
    low_product  <= focal * 18'(distorted[17:0]);
    high_product <= $signed({1'b0, focal}) * $signed(distorted[22:18]);
    center       <= token[17] ? cal_cx : cal_cy;
    center_late  <= center;
    scaled       <= 23'(low_product >> 18) + 23'(high_product);
    position     <= 24'(scaled) + $signed({10'b0, center_late});
  end

  // INSIDE AND REACH
  logic signed [19:0] position_int;
  logic [9:0]         ok_delay;
  logic               u_inside, v_inside, v_reach;
  logic [COL_BITS-1:0] u0;
  logic [ROW_BITS-1:0] v0;
  logic [3:0]         fu, fv;

  assign position_int = position[23:4];

  always_ff @(posedge clk) begin
    ok_delay <= {ok_delay[8:0], ok_r};

    if (token[20]) begin
      u0       <= position_int[COL_BITS-1:0];
      fu       <= position[3:0];
      u_inside <= ok_delay[9] && position_int >= 0 && position_int <= 20'sd638;
    end
    if (token[21]) begin
      v0       <= position_int[ROW_BITS-1:0];
      fv       <= position[3:0];
      v_inside <= u_inside && position_int >= 0 && position_int <= $signed({11'b0, last_v0});
      v_reach  <= position_int >= 20'(reach_low) && position_int <= 20'(reach_high);
    end
  end

  // GATHER
  logic [7:0] neighbour [4];
  logic [4:0] weight_u, weight_v, weight_u_late, weight_v_mid, weight_v_late;
  logic       gather_valid, gather_error, middle_valid, middle_error;
  logic       late_valid, late_error, final_valid, final_error;

  rect_buffer u_buffer (
    .clk       (clk),
    .rst       (rst),
    .raw_we    (raw_we),
    .raw_row   (raw_row),
    .raw_col   (raw_col),
    .raw_pixel (raw_pixel),
    .read      (token[22]),
    .u0        (u0),
    .v0        (v0),
    .pixel     (neighbour)
  );

  // The weights go to the odd column and the odd row, so the banks need no swap.
  always_ff @(posedge clk) begin
    if (token[22]) begin
      weight_u     <= u0[0] ? 5'd16 - 5'(fu) : 5'(fu);
      weight_v     <= v0[0] ? 5'd16 - 5'(fv) : 5'(fv);
      gather_valid <= v_inside && v_reach && usable && real_row;
      gather_error <= v_inside && !v_reach && real_row;
    end
    if (token[25]) begin
      weight_u_late <= weight_u;
      weight_v_mid  <= weight_v;
      middle_valid  <= gather_valid;
      middle_error  <= gather_error;
    end
    if (token[28]) begin
      weight_v_late <= weight_v_mid;
      late_valid    <= middle_valid;
      late_error    <= middle_error;
    end
    if (token[31]) begin
      final_valid   <= late_valid;
      final_error   <= late_error;
    end
  end

  // BILINEAR
  // Each row is 16 * a + t * (b - a) for t in 0 .. 16, with t = 16 taken as
  // 16 * b. The four partial products are summed over two clocks.
  typedef struct packed {
    logic [11:0]        base;
    logic signed [12:0] low, high;
  } blend_t;

  function automatic blend_t blend_parts(input logic [7:0] a, input logic [7:0] b, input logic [4:0] t);
    logic signed [12:0] d;
    blend_t parts;
    d          = 13'($signed({1'b0, b}) - $signed({1'b0, a}));
    parts.base = {(t[4] ? b : a), 4'b0};
    parts.low  = (t[0] ? d : 13'sd0) + (t[1] ? d <<< 1 : 13'sd0);
    parts.high = (t[2] ? d <<< 2 : 13'sd0) + (t[3] ? d <<< 3 : 13'sd0);
    return parts;
  endfunction

  function automatic logic [11:0] blend_sum(input blend_t parts);
    return 12'($signed({1'b0, parts.base}) + parts.low + parts.high);
  endfunction

  logic [7:0]         sample [4];
  blend_t             part_even, part_odd;
  logic [11:0]        row_even, row_odd;
  logic signed [12:0] row_step;
  logic signed [17:0] vertical;
  logic [15:0]        total;

  always_ff @(posedge clk) begin
    if (token[26])
      sample <= neighbour;
    if (token[27]) begin
      part_even <= blend_parts(sample[0], sample[1], weight_u_late);
      part_odd  <= blend_parts(sample[2], sample[3], weight_u_late);
    end
    if (token[28]) begin
      row_even <= blend_sum(part_even);
      row_odd  <= blend_sum(part_odd);
    end
    if (token[29])
      row_step <= $signed({1'b0, row_odd}) - $signed({1'b0, row_even});
    vertical <= $signed({1'b0, weight_v_late}) * row_step;
    if (token[31])
      total <= 16'($signed({2'b0, row_even, 4'b0}) + vertical);
  end

  // OUTPUT
  always_ff @(posedge clk or posedge rst)
    if (rst) begin
      pix_valid   <= 1'b0;
      reach_error <= 1'b0;
      pix_x       <= '0;
    end else begin
      pix_valid   <= token[LAST_STAGE];
      reach_error <= token[LAST_STAGE] && final_error;
      if (row_start)
        pix_x <= '0;
      else if (pix_valid)
        pix_x <= pix_x + 1'b1;
    end

  always_ff @(posedge clk)
    if (token[LAST_STAGE]) begin
      pix_row     <= row;
      pix.valid   <= final_valid;
      pix.value   <= final_valid ? 8'((total + 16'd128) >> 8) : 8'd0;
    end

endmodule
