// Truncated reciprocal floor((2^56 - 1) / Dn) of a 33-bit divisor by radix-4 SRT division.
// The divisor is normalized into [2^32, 2^33) as it arrives, and the known leading quotient bit is
// folded into the starting remainder 1/2 - d/2. Twelve cycles then retire one digit from -2 to 2
// each from a carry-save remainder, converting the digits on the fly. The next cycle takes the sign
// of the final remainder and the one after registers the corrected quotient, 15 cycles in all.
module reciprocal_unit (
  input  logic        clk,
  input  logic        reset,
  input  logic        scan_en,
  input  logic        operand_valid,
  input  logic [32:0] divisor,
  input  logic        quotient_taken,
  output logic        quotient_valid,
  output logic [23:0] quotient,
  output logic [5:0]  quotient_shift,
  output logic        divisor_zero
);

  // Normalize
  logic [5:0]  leading_zeros;
  logic [32:0] normalized;

  always_comb begin
    leading_zeros = 6'd33;
    for (int i = 0; i <= 32; i++) begin
      if (divisor[i]) begin
        leading_zeros = 6'(32 - i);
      end
    end
  end

  assign normalized = divisor << leading_zeros;

  // Loop control
  logic       loop_busy;
  logic       loop_done;
  logic [3:0] digit_count;

  always_ff @(posedge clk) begin
    if (reset) begin
      loop_busy <= 1'b0;
      loop_done <= 1'b0;
      digit_count <= 4'd0;
    end else begin
      loop_done <= loop_busy && digit_count == 4'd11;
      if (operand_valid) begin
        loop_busy <= 1'b1;
        digit_count <= 4'd0;
      end else if (loop_busy) begin
        loop_busy <= digit_count != 4'd11;
        digit_count <= digit_count + 4'd1;
      end
    end
  end

  // Divisor register
  logic        divisor_clk;
  logic [31:0] divisor_fraction;
  logic [5:0]  loop_shift;
  logic        loop_zero;

  clock_gate divisor_gate (
    .clk(clk),
    .enable(operand_valid),
    .test_enable(scan_en),
    .gated_clk(divisor_clk)
  );

  always_ff @(posedge divisor_clk) begin
    divisor_fraction <= normalized[31:0];
    loop_shift <= leading_zeros;
    loop_zero <= divisor == 33'd0;
  end

  // Digit selection
  // The remainder has 3 integer and 34 fraction bits. The estimate is the truncated sum of the
  // top seven bits of 4*sum and 4*carry, in units of 1/16, and may wrap because only its low
  // seven bits are meaningful.
  logic [36:0]       remainder_sum;
  logic [36:0]       remainder_carry;
  logic signed [6:0] estimate;
  logic signed [6:0] above_plus_two;
  logic signed [6:0] above_plus_one;
  logic signed [6:0] above_zero;
  logic signed [6:0] above_minus_one;
  logic              digit_positive;
  logic              digit_negative;
  logic              digit_two;
  logic              digit_one;

  assign estimate = remainder_sum[34:28] + remainder_carry[34:28];

  // Thresholds per divisor interval [1/2 + i/16, 1/2 + (i + 1)/16), in units of 1/16
  always_comb begin
    case (divisor_fraction[31:29])
      3'd0: begin
        above_plus_two = 7'sd12;
        above_plus_one = 7'sd4;
        above_zero = -7'sd5;
        above_minus_one = -7'sd13;
      end
      3'd1: begin
        above_plus_two = 7'sd14;
        above_plus_one = 7'sd4;
        above_zero = -7'sd5;
        above_minus_one = -7'sd15;
      end
      3'd2: begin
        above_plus_two = 7'sd15;
        above_plus_one = 7'sd4;
        above_zero = -7'sd5;
        above_minus_one = -7'sd16;
      end
      3'd3: begin
        above_plus_two = 7'sd16;
        above_plus_one = 7'sd4;
        above_zero = -7'sd5;
        above_minus_one = -7'sd17;
      end
      3'd4: begin
        above_plus_two = 7'sd18;
        above_plus_one = 7'sd6;
        above_zero = -7'sd7;
        above_minus_one = -7'sd19;
      end
      3'd5: begin
        above_plus_two = 7'sd20;
        above_plus_one = 7'sd6;
        above_zero = -7'sd7;
        above_minus_one = -7'sd21;
      end
      3'd6: begin
        above_plus_two = 7'sd20;
        above_plus_one = 7'sd6;
        above_zero = -7'sd7;
        above_minus_one = -7'sd21;
      end
      default: begin
        above_plus_two = 7'sd24;
        above_plus_one = 7'sd6;
        above_zero = -7'sd7;
        above_minus_one = -7'sd25;
      end
    endcase
  end

  assign digit_positive = estimate >= above_plus_one;
  assign digit_negative = estimate < above_zero;
  assign digit_two = estimate >= above_plus_two || estimate < above_minus_one;
  assign digit_one = (digit_positive || digit_negative) && !digit_two;

  // Remainder update
  logic        loop_clk;
  logic [36:0] divisor_once;
  logic [36:0] divisor_twice;
  logic [36:0] multiple;
  logic [36:0] shifted_sum;
  logic [36:0] shifted_carry;
  logic [36:0] next_sum;
  logic [36:0] next_carry;

  assign divisor_once = {3'b000, 1'b1, divisor_fraction, 1'b0};
  assign divisor_twice = {2'b00, 1'b1, divisor_fraction, 2'b00};
  assign multiple = ({37{digit_two}} & divisor_twice | {37{digit_one}} & divisor_once) ^ {37{digit_positive}};
  assign shifted_sum = {remainder_sum[34:0], 2'b00};
  assign shifted_carry = {remainder_carry[34:0], 2'b00};
  assign next_sum = shifted_sum ^ shifted_carry ^ multiple;
  assign next_carry = {(shifted_sum[35:0] & shifted_carry[35:0]) | (shifted_sum[35:0] & multiple[35:0]) | (shifted_carry[35:0] & multiple[35:0]), digit_positive};

  clock_gate loop_gate (
    .clk(clk),
    .enable(operand_valid || loop_busy),
    .test_enable(scan_en),
    .gated_clk(loop_clk)
  );

  // The starting remainder 1/2 - d/2 goes in as 1/2 + 2^-34 plus the complement of d/2, so that
  // no carry chain sits in front of the loop.
  always_ff @(posedge loop_clk) begin
    if (operand_valid) begin
      remainder_sum <= {3'b000, 1'b1, 32'd0, 1'b1};
      remainder_carry <= ~{4'b0000, normalized};
    end else begin
      remainder_sum <= next_sum;
      remainder_carry <= next_carry;
    end
  end

  // On-the-fly conversion
  // Only the 23 bits below the known leading one are kept, modulo 2^23.
  logic        convert_clk;
  logic [22:0] quotient_digits;
  logic [22:0] quotient_less_one;
  logic [20:0] prefix;
  logic [20:0] prefix_less_one;

  assign prefix = digit_count == 4'd0 ? 21'd0 : quotient_digits[20:0];
  assign prefix_less_one = digit_count == 4'd0 ? '1 : quotient_less_one[20:0];

  clock_gate convert_gate (
    .clk(clk),
    .enable(loop_busy),
    .test_enable(scan_en),
    .gated_clk(convert_clk)
  );

  always_ff @(posedge convert_clk) begin
    if (digit_positive) begin
      quotient_digits <= {prefix, digit_two, digit_one};
      quotient_less_one <= {prefix, 1'b0, digit_two};
    end else if (digit_negative) begin
      quotient_digits <= {prefix_less_one, 1'b1, digit_one};
      quotient_less_one <= {prefix_less_one, digit_one, digit_two};
    end else begin
      quotient_digits <= {prefix, 2'b00};
      quotient_less_one <= {prefix_less_one, 2'b11};
    end
  end

  // Final remainder sign
  // The last digit is one too large when the remainder of 2^56 is zero or negative, which is
  // the sign of the remainder less one LSB.
  logic        sign_valid;
  logic        sign_clk;
  logic        remainder_not_positive;
  logic [5:0]  sign_shift;
  logic        sign_zero;
  logic [36:0] remainder_less_lsb;

  assign remainder_less_lsb = remainder_sum + remainder_carry - 37'd1;

  always_ff @(posedge clk) begin
    if (reset) begin
      sign_valid <= 1'b0;
    end else if (loop_done) begin
      sign_valid <= 1'b1;
    end else if (!quotient_valid || quotient_taken) begin
      sign_valid <= 1'b0;
    end
  end

  clock_gate sign_gate (
    .clk(clk),
    .enable(loop_done),
    .test_enable(scan_en),
    .gated_clk(sign_clk)
  );

  always_ff @(posedge sign_clk) begin
    remainder_not_positive <= remainder_less_lsb[36];
    sign_shift <= loop_shift;
    sign_zero <= loop_zero;
  end

  // Quotient register
  // The leading one is known, so only the 23 bits below it are stored.
  logic        quotient_load;
  logic        quotient_clk;
  logic [22:0] quotient_fraction;

  assign quotient_load = sign_valid && (!quotient_valid || quotient_taken);

  always_ff @(posedge clk) begin
    if (reset) begin
      quotient_valid <= 1'b0;
    end else if (quotient_load) begin
      quotient_valid <= 1'b1;
    end else if (quotient_taken) begin
      quotient_valid <= 1'b0;
    end
  end

  clock_gate quotient_gate (
    .clk(clk),
    .enable(quotient_load),
    .test_enable(scan_en),
    .gated_clk(quotient_clk)
  );

  always_ff @(posedge quotient_clk) begin
    quotient_fraction <= remainder_not_positive ? quotient_less_one : quotient_digits;
    quotient_shift <= sign_shift;
    divisor_zero <= sign_zero;
  end

  assign quotient = {1'b1, quotient_fraction};

  // Caller contract
  // An operand may arrive only when the loop is free, and a result may wait in the sign stage only
  // while no new digits overwrite the converted quotient.
  always_ff @(posedge clk) begin
    if (!reset) begin
      assert (!(operand_valid && loop_busy));
      assert (!(loop_done && sign_valid && !quotient_load));
      assert (!(sign_valid && !quotient_load && loop_busy && digit_count == 4'd0));
    end
  end

endmodule
