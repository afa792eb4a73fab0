// Radix-2 butterfly shared by the inverse (DIF, scaled) and forward (DIT,
// saturating) transforms. Operands enter the pre stage, which forms the four
// multiplier inputs so that every twiddle sign and octant rotation is taken
// from the operands and never from the twiddle. The products are split on the
// twiddle byte boundary to keep each multiplier inside one cycle, then summed,
// added in two steps, rounded, and combined with the other operand in the
// final stage. Every butterfly keeps its own copy of the twiddle.
module butterfly (
  input  logic               clk,
  input  logic               scan_en,
  input  logic               inverse,
  input  logic               pre_enable,
  input  logic               multiply_enable,
  input  logic               partial_enable,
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
  logic signed [16:0] sum_i;
  logic signed [16:0] sum_q;
  logic signed [18:0] half_i;
  logic signed [18:0] half_q;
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

  assign sum_i = 17'(a_i) + 17'(b_i);
  assign sum_q = 17'(a_q) + 17'(b_q);
  assign half_i = 19'(sum_i >>> 1) + 19'($signed({1'b0, sum_i[0] & sum_i[1]}));
  assign half_q = 19'(sum_q >>> 1) + 19'($signed({1'b0, sum_q[0] & sum_q[1]}));
  assign pass_a = inverse ? {saturate(half_q), saturate(half_i)} : a;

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

  // Twiddle select: octant swap and the fixed W^256
  logic signed [15:0] twiddle_x;
  logic signed [15:0] twiddle_y;

  always_ff @(posedge pre_clock) begin
    if (twiddle_fixed) begin
      twiddle_x <= 16'sd23170;
      twiddle_y <= 16'sd23170;
    end else if (twiddle_swap) begin
      twiddle_x <= twiddle_word[31:16];
      twiddle_y <= twiddle_word[15:0];
    end else begin
      twiddle_x <= twiddle_word[15:0];
      twiddle_y <= twiddle_word[31:16];
    end
  end

  // Multiply stage
  logic signed [7:0]  x_high;
  logic signed [8:0]  x_low;
  logic signed [7:0]  y_high;
  logic signed [8:0]  y_low;

  assign x_high = twiddle_x[15:8];
  assign x_low = $signed({1'b0, twiddle_x[7:0]});
  assign y_high = twiddle_y[15:8];
  assign y_low = $signed({1'b0, twiddle_y[7:0]});

  logic               multiply_clock;
  logic signed [24:0] ui_xh;
  logic signed [24:0] ui_xl;
  logic signed [24:0] vi_yh;
  logic signed [24:0] vi_yl;
  logic signed [24:0] uq_xh;
  logic signed [24:0] uq_xl;
  logic signed [24:0] vq_yh;
  logic signed [24:0] vq_yl;
  logic [31:0]        multiply_a;

  clock_gate multiply_gate (
    .clk         (clk),
    .enable      (multiply_enable),
    .test_enable (scan_en),
    .gated_clk   (multiply_clock)
  );

  always_ff @(posedge multiply_clock) begin
    ui_xh <= pre_u_i * x_high;
    ui_xl <= pre_u_i * x_low;
    vi_yh <= pre_v_i * y_high;
    vi_yl <= pre_v_i * y_low;
    uq_xh <= pre_u_q * x_high;
    uq_xl <= pre_u_q * x_low;
    vq_yh <= pre_v_q * y_high;
    vq_yl <= pre_v_q * y_low;
    multiply_a <= pre_a;
  end

  // Partial sums of the high and low twiddle bytes
  logic               partial_clock;
  logic signed [25:0] high_i;
  logic signed [25:0] low_i;
  logic signed [25:0] high_q;
  logic signed [25:0] low_q;
  logic [31:0]        partial_a;

  clock_gate partial_gate (
    .clk         (clk),
    .enable      (partial_enable),
    .test_enable (scan_en),
    .gated_clk   (partial_clock)
  );

  always_ff @(posedge partial_clock) begin
    high_i <= 26'(ui_xh) + 26'(vi_yh);
    low_i <= 26'(ui_xl) + 26'(vi_yl);
    high_q <= 26'(uq_xh) + 26'(vq_yh);
    low_q <= 26'(uq_xl) + 26'(vq_yl);
    partial_a <= multiply_a;
  end

  // Add stage, keeping bits 33:14 and whether any bit below is set
  logic signed [33:0] product_i;
  logic signed [33:0] product_q;

  assign product_i = (34'(high_i) <<< 8) + 34'(low_i);
  assign product_q = (34'(high_q) <<< 8) + 34'(low_q);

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
    add_a <= partial_a;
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
  logic signed [15:0] kept_a_i;
  logic signed [15:0] kept_a_q;
  logic signed [17:0] kept_t_i;
  logic signed [17:0] kept_t_q;

  assign kept_a_i = zero_a ? 16'sd0 : round_a[15:0];
  assign kept_a_q = zero_a ? 16'sd0 : round_a[31:16];
  assign kept_t_i = zero_b ? 18'sd0 : round_i;
  assign kept_t_q = zero_b ? 18'sd0 : round_q;

  always_comb begin
    if (inverse) begin
      a_out = round_a;
      b_out = {round_q[15:0], round_i[15:0]};
    end else begin
      a_out = {saturate(19'(kept_a_q) + 19'(kept_t_q)), saturate(19'(kept_a_i) + 19'(kept_t_i))};
      b_out = {saturate(19'(kept_a_q) - 19'(kept_t_q)), saturate(19'(kept_a_i) - 19'(kept_t_i))};
    end
  end

endmodule
