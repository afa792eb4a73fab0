// Radix-2 butterfly shared by the inverse (DIF, scaled) and forward (DIT,
// saturating) transforms. Operands enter the pre stage, which forms the four
// multiplier inputs so that every twiddle sign and octant rotation is taken
// from the operands and never from the twiddle. Each butterfly keeps its own
// twiddle as radix-4 Booth digits, the multiply stage sums both products of a
// component in carry-save form, and the add stage resolves them before the
// result is rounded and combined with the other operand in the final stage.
module butterfly (
  input  logic               clk,
  input  logic               scan_en,
  input  logic               inverse,
  input  logic               pre_enable,
  input  logic               multiply_enable,
  input  logic               add_enable,
  input  logic               round_enable,
  input  logic               rotate,
  input  logic [31:0]        a,
  input  logic [31:0]        b,
  input  logic [31:0]        twiddle_word,
  input  logic               twiddle_swap,
  input  logic               twiddle_fixed,
  input  logic               zero_a,
  input  logic               zero_b,
  output logic [31:0]        a_out,
  output logic [31:0]        b_out
);

  function automatic logic signed [15:0] saturate(input logic signed [18:0] value);
    if (value > 19'sd32767)
      return 16'sh7fff;
    if (value < -19'sd32768)
      return 16'sh8000;
    return value[15:0];
  endfunction

  // Pre stage
  logic signed [15:0] a_i;
  logic signed [15:0] a_q;
  logic signed [15:0] b_i;
  logic signed [15:0] b_q;
  logic signed [16:0] diff_i;
  logic signed [16:0] diff_q;
  logic signed [16:0] neg_i;
  logic signed [16:0] neg_q;
  logic signed [16:0] u_i;
  logic signed [16:0] v_i;
  logic signed [16:0] u_q;
  logic signed [16:0] v_q;
  logic               odd_i;
  logic               odd_q;
  logic signed [17:0] half_i;
  logic signed [17:0] half_q;
  logic [31:0]        pass_a;

  assign a_i = a[15:0];
  assign a_q = a[31:16];
  assign b_i = b[15:0];
  assign b_q = b[31:16];

  always_comb begin
    if (inverse) begin
      diff_i = 17'(a_i) - 17'(b_i);
      diff_q = 17'(a_q) - 17'(b_q);
      neg_i = 17'(b_i) - 17'(a_i);
      neg_q = 17'(b_q) - 17'(a_q);
    end else begin
      diff_i = 17'(b_i);
      diff_q = 17'(b_q);
      neg_i = -17'(b_i);
      neg_q = -17'(b_q);
    end
  end

  // A rotated twiddle is j (inverse) or -j (forward) times the stored one.
  always_comb begin
    case ({inverse, rotate})
      2'b10: begin
        u_i = diff_i;
        v_i = neg_q;
        u_q = diff_q;
        v_q = diff_i;
      end
      2'b11: begin
        u_i = neg_q;
        v_i = neg_i;
        u_q = diff_i;
        v_q = neg_q;
      end
      2'b00: begin
        u_i = diff_i;
        v_i = diff_q;
        u_q = diff_q;
        v_q = neg_i;
      end
      default: begin
        u_i = diff_q;
        v_i = neg_i;
        u_q = neg_i;
        v_q = neg_q;
      end
    endcase
  end

  // (a + b) / 2 half to even is (a + b + bit 1 of the sum) / 2, which always fits 16 bits.
  assign odd_i = a_i[1] ^ b_i[1] ^ (a_i[0] & b_i[0]);
  assign odd_q = a_q[1] ^ b_q[1] ^ (a_q[0] & b_q[0]);
  assign half_i = 18'(a_i) + 18'(b_i) + 18'(odd_i);
  assign half_q = 18'(a_q) + 18'(b_q) + 18'(odd_q);
  assign pass_a = inverse ? {half_q[16:1], half_i[16:1]} : a;

  logic               pre_clock;
  logic signed [16:0] pre_u_i;
  logic signed [16:0] pre_v_i;
  logic signed [16:0] pre_u_q;
  logic signed [16:0] pre_v_q;
  logic [31:0]        pre_a;

  clock_gate pre_gate (
    .clk         (clk),
    .enable      (pre_enable),
    .test_enable (scan_en),
    .gated_clk   (pre_clock)
  );

  always_ff @(posedge pre_clock) begin
    pre_u_i <= u_i;
    pre_v_i <= v_i;
    pre_u_q <= u_q;
    pre_v_q <= v_q;
    pre_a <= pass_a;
  end

  // Twiddle select and radix-4 Booth digits, one set per butterfly
  // A digit is (one, two, negative) from twiddle bits 2d+1, 2d and 2d-1.
  logic [15:0] select_x;
  logic [15:0] select_y;

  always_comb begin
    if (twiddle_fixed) begin
      select_x = 16'd23170;
      select_y = 16'd23170;
    end else if (twiddle_swap) begin
      select_x = twiddle_word[31:16];
      select_y = twiddle_word[15:0];
    end else begin
      select_x = twiddle_word[15:0];
      select_y = twiddle_word[31:16];
    end
  end

  function automatic logic [23:0] booth_digits(input logic [15:0] twiddle);
    logic [16:0] bits;
    bits = {twiddle, 1'b0};
    for (int d = 0; d < 8; d++) begin
      booth_digits[d] = bits[2*d+1] ^ bits[2*d];
      booth_digits[8+d] = (bits[2*d+2] & ~bits[2*d+1] & ~bits[2*d]) | (~bits[2*d+2] & bits[2*d+1] & bits[2*d]);
      booth_digits[16+d] = bits[2*d+2];
    end
  endfunction

  logic [23:0] digits_x;
  logic [23:0] digits_y;

  always_ff @(posedge pre_clock) begin
    digits_x <= booth_digits(select_x);
    digits_y <= booth_digits(select_y);
  end

  // Multiply stage: u x + v y for I and Q as two carry-save rows each
  function automatic logic [67:0] compress(input logic [33:0] x, input logic [33:0] y, input logic [33:0] z);
    compress = {((x & y) | (x & z) | (y & z)) << 1, x ^ y ^ z};
  endfunction

  // Negative digits invert their row, and the +1 of both products goes into one correction row.
  function automatic logic [67:0] product_pair(input logic signed [16:0] u, input logic [23:0] x,
                                               input logic signed [16:0] v, input logic [23:0] y);
    logic [33:0] rows [17];
    logic [33:0] level1 [12];
    logic [33:0] level2 [8];
    logic [33:0] level3 [6];
    logic [33:0] level4 [4];
    logic [33:0] level5 [3];
    logic [33:0] wide_u;
    logic [33:0] wide_v;
    wide_u = 34'(u);
    wide_v = 34'(v);
    rows[16] = '0;
    for (int d = 0; d < 8; d++) begin
      rows[d] = ((({34{x[d]}} & wide_u) | ({34{x[8+d]}} & (wide_u << 1))) ^ {34{x[16+d]}}) << (2 * d);
      rows[8+d] = ((({34{y[d]}} & wide_v) | ({34{y[8+d]}} & (wide_v << 1))) ^ {34{y[16+d]}}) << (2 * d);
      rows[16][2*d] = x[16+d] ^ y[16+d];
      rows[16][2*d+1] = x[16+d] & y[16+d];
    end
    for (int g = 0; g < 5; g++)
      {level1[2*g+1], level1[2*g]} = compress(rows[3*g], rows[3*g+1], rows[3*g+2]);
    level1[10] = rows[15];
    level1[11] = rows[16];
    for (int g = 0; g < 4; g++)
      {level2[2*g+1], level2[2*g]} = compress(level1[3*g], level1[3*g+1], level1[3*g+2]);
    for (int g = 0; g < 2; g++)
      {level3[2*g+1], level3[2*g]} = compress(level2[3*g], level2[3*g+1], level2[3*g+2]);
    level3[4] = level2[6];
    level3[5] = level2[7];
    for (int g = 0; g < 2; g++)
      {level4[2*g+1], level4[2*g]} = compress(level3[3*g], level3[3*g+1], level3[3*g+2]);
    {level5[1], level5[0]} = compress(level4[0], level4[1], level4[2]);
    level5[2] = level4[3];
    return compress(level5[0], level5[1], level5[2]);
  endfunction

  logic        multiply_clock;
  logic [33:0] row_sum_i;
  logic [33:0] row_carry_i;
  logic [33:0] row_sum_q;
  logic [33:0] row_carry_q;
  logic [31:0] multiply_a;

  clock_gate multiply_gate (
    .clk         (clk),
    .enable      (multiply_enable),
    .test_enable (scan_en),
    .gated_clk   (multiply_clock)
  );

  always_ff @(posedge multiply_clock) begin
    {row_carry_i, row_sum_i} <= product_pair(pre_u_i, digits_x, pre_v_i, digits_y);
    {row_carry_q, row_sum_q} <= product_pair(pre_u_q, digits_x, pre_v_q, digits_y);
    multiply_a <= pre_a;
  end

  // Add stage, keeping bits 33:14 and whether any bit below is set
  logic [33:0] product_i;
  logic [33:0] product_q;

  assign product_i = row_sum_i + row_carry_i;
  assign product_q = row_sum_q + row_carry_q;

  logic               add_clock;
  logic signed [19:0] add_i;
  logic signed [19:0] add_q;
  logic               sticky_i;
  logic               sticky_q;
  logic [31:0]        add_a;

  clock_gate add_gate (
    .clk         (clk),
    .enable      (add_enable),
    .test_enable (scan_en),
    .gated_clk   (add_clock)
  );

  always_ff @(posedge add_clock) begin
    add_i <= product_i[33:14];
    add_q <= product_q[33:14];
    sticky_i <= |product_i[13:0];
    sticky_q <= |product_q[13:0];
    add_a <= multiply_a;
  end

  // Round stage, half to even: by 2^16 and saturated (inverse), by 2^15 (forward)
  logic signed [17:0] inverse_i;
  logic signed [17:0] inverse_q;
  logic signed [17:0] forward_i;
  logic signed [17:0] forward_q;
  logic signed [17:0] rounded_i;
  logic signed [17:0] rounded_q;

  logic               inverse_up_i;
  logic               inverse_up_q;
  logic               forward_up_i;
  logic               forward_up_q;

  assign inverse_up_i = add_i[1] & (add_i[0] | sticky_i | add_i[2]);
  assign inverse_up_q = add_q[1] & (add_q[0] | sticky_q | add_q[2]);
  assign forward_up_i = add_i[0] & (sticky_i | add_i[1]);
  assign forward_up_q = add_q[0] & (sticky_q | add_q[1]);
  assign inverse_i = add_i[19:2] + 18'(inverse_up_i);
  assign inverse_q = add_q[19:2] + 18'(inverse_up_q);
  assign forward_i = add_i[18:1] + 18'(forward_up_i);
  assign forward_q = add_q[18:1] + 18'(forward_up_q);
  assign rounded_i = inverse ? 18'(saturate(19'(inverse_i))) : forward_i;
  assign rounded_q = inverse ? 18'(saturate(19'(inverse_q))) : forward_q;

  logic               round_clock;
  logic signed [17:0] round_i;
  logic signed [17:0] round_q;
  logic [31:0]        round_a;

  clock_gate round_gate (
    .clk         (clk),
    .enable      (round_enable),
    .test_enable (scan_en),
    .gated_clk   (round_clock)
  );

  always_ff @(posedge round_clock) begin
    round_i <= rounded_i;
    round_q <= rounded_q;
    round_a <= add_a;
  end

  // Final stage, with the window and denoise zeroing of the forward operands
  // The zero flags select among finished results, so they stay out of the adders.
  logic signed [15:0] round_a_i;
  logic signed [15:0] round_a_q;

  assign round_a_i = round_a[15:0];
  assign round_a_q = round_a[31:16];

  always_comb begin
    if (inverse) begin
      a_out = round_a;
      b_out = {round_q[15:0], round_i[15:0]};
    end else if (zero_b) begin
      a_out = zero_a ? 32'd0 : round_a;
      b_out = zero_a ? 32'd0 : round_a;
    end else if (zero_a) begin
      a_out = {saturate(19'(round_q)), saturate(19'(round_i))};
      b_out = {saturate(-19'(round_q)), saturate(-19'(round_i))};
    end else begin
      a_out = {saturate(19'(round_a_q) + 19'(round_q)), saturate(19'(round_a_i) + 19'(round_i))};
      b_out = {saturate(19'(round_a_q) - 19'(round_q)), saturate(19'(round_a_i) - 19'(round_i))};
    end
  end

endmodule
