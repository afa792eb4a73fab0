// Gains conj(H) / (abs(H)^2 + lambda) for the 2048 subcarriers of a solve, in subcarrier order.
// Reads of H go out in a 13-cycle frame whose first six slots belong to the six reciprocal units,
// so subcarrier k always lands on unit k mod 6 and every unit gets an operand at most once per
// 13 cycles. Each unit may hold two subcarriers between read and gain, which bounds the samples
// of H kept for the gain product to twelve. Gains are formed in order from the units' quotients.
module regularized_inverse (
  input  logic        clk,
  input  logic        reset,
  input  logic        scan_en,
  input  logic        inverse_start,
  input  logic [31:0] inverse_lambda,
  output logic        result_read,
  output logic [10:0] result_index,
  input  logic [31:0] result_data,
  input  logic        result_valid,
  output logic        inverse_reads_done,
  output logic        gain_valid,
  input  logic        gain_ready,
  output logic [47:0] gain_data
);

  localparam int UNITS = 6;
  localparam int FRAME = 13;
  localparam int HELD = 2 * UNITS;

  // Lambda of the solve
  logic        lambda_clk;
  logic [31:0] lambda;

  clock_gate lambda_gate (
    .clk(clk),
    .enable(inverse_start),
    .test_enable(scan_en),
    .gated_clk(lambda_clk)
  );

  always_ff @(posedge lambda_clk) begin
    lambda <= inverse_lambda;
  end

  // Read issue
  logic       reading;
  logic [10:0] read_index;
  logic [3:0] frame_slot;
  logic [2:0] issue_unit;
  logic [1:0] outstanding [UNITS];
  logic       issue;
  logic       take;
  logic [2:0] take_unit;

  assign issue = reading && frame_slot == {1'b0, issue_unit} && outstanding[issue_unit] != 2'd2;

  always_ff @(posedge clk) begin
    if (reset) begin
      reading <= 1'b0;
      read_index <= 11'd0;
      frame_slot <= 4'd0;
      issue_unit <= 3'd0;
      result_read <= 1'b0;
    end else begin
      frame_slot <= frame_slot == 4'(FRAME - 1) ? 4'd0 : frame_slot + 4'd1;
      result_read <= issue;
      if (inverse_start) begin
        reading <= 1'b1;
        read_index <= 11'd0;
      end else if (issue) begin
        reading <= read_index != 11'd2047;
        read_index <= read_index + 11'd1;
      end
      if (issue) begin
        issue_unit <= issue_unit == 3'(UNITS - 1) ? 3'd0 : issue_unit + 3'd1;
      end
    end
  end

  for (genvar u = 0; u < UNITS; u++) begin : credit
    logic issued;
    logic returned;

    assign issued = issue && issue_unit == 3'(u);
    assign returned = take && take_unit == 3'(u);

    always_ff @(posedge clk) begin
      if (reset) begin
        outstanding[u] <= 2'd0;
      end else if (issued && !returned) begin
        outstanding[u] <= outstanding[u] + 2'd1;
      end else if (returned && !issued) begin
        outstanding[u] <= outstanding[u] - 2'd1;
      end
    end
  end

  logic index_clk;

  clock_gate index_gate (
    .clk(clk),
    .enable(issue),
    .test_enable(scan_en),
    .gated_clk(index_clk)
  );

  always_ff @(posedge index_clk) begin
    result_index <= read_index;
  end

  // Arrivals
  logic [3:0]  write_slot;
  logic [2:0]  write_unit;
  logic [10:0] arrivals;

  always_ff @(posedge clk) begin
    if (reset) begin
      write_slot <= 4'd0;
      write_unit <= 3'd0;
      arrivals <= 11'd0;
      inverse_reads_done <= 1'b0;
    end else begin
      inverse_reads_done <= result_valid && arrivals == 11'd2047;
      if (result_valid) begin
        write_slot <= write_slot == 4'(HELD - 1) ? 4'd0 : write_slot + 4'd1;
        write_unit <= write_unit == 3'(UNITS - 1) ? 3'd0 : write_unit + 3'd1;
        arrivals <= arrivals + 11'd1;
      end
    end
  end

  // Samples kept for the gain product
  logic [31:0] held_sample [HELD];

  for (genvar e = 0; e < HELD; e++) begin : hold
    logic        held_clk;
    logic [31:0] value;

    assign held_sample[e] = value;

    clock_gate held_gate (
      .clk(clk),
      .enable(result_valid && write_slot == 4'(e)),
      .test_enable(scan_en),
      .gated_clk(held_clk)
    );

    always_ff @(posedge held_clk) begin
      value <= result_data;
    end
  end

  // Squares
  // Both squares stay in carry-save form with lambda added into the first, and the divisor stage
  // adds the four rows modulo 2^33, which is exact because the divisor is below 2^33.
  logic        square_valid;
  logic [2:0]  square_unit;
  logic [32:0] square_rows [4];
  logic [32:0] next_rows [4];
  logic        square_clk;

  booth_multiplier #(
    .A_WIDTH(16),
    .WIDTH(33),
    .ADD(1'b1)
  ) square_i_multiplier (
    .multiplicand(result_data[15:0]),
    .multiplier(result_data[15:0]),
    .addend(33'(lambda)),
    .product_sum(next_rows[0]),
    .product_carry(next_rows[1])
  );

  booth_multiplier #(
    .A_WIDTH(16),
    .WIDTH(33)
  ) square_q_multiplier (
    .multiplicand(result_data[31:16]),
    .multiplier(result_data[31:16]),
    .addend(33'd0),
    .product_sum(next_rows[2]),
    .product_carry(next_rows[3])
  );

  always_ff @(posedge clk) begin
    if (reset) begin
      square_valid <= 1'b0;
    end else begin
      square_valid <= result_valid;
    end
  end

  clock_gate square_gate (
    .clk(clk),
    .enable(result_valid),
    .test_enable(scan_en),
    .gated_clk(square_clk)
  );

  always_ff @(posedge square_clk) begin
    square_unit <= write_unit;
    square_rows <= next_rows;
  end

  // Divisor
  logic        divisor_valid;
  logic [2:0]  divisor_unit;
  logic [32:0] divisor;
  logic        divisor_clk;
  logic [32:0] partial_sum;
  logic [32:0] partial_carry;
  logic [32:0] final_sum;
  logic [32:0] final_carry;

  assign partial_sum = square_rows[0] ^ square_rows[1] ^ square_rows[2];
  assign partial_carry = {(square_rows[0][31:0] & square_rows[1][31:0]) | (square_rows[0][31:0] & square_rows[2][31:0])
                          | (square_rows[1][31:0] & square_rows[2][31:0]), 1'b0};
  assign final_sum = partial_sum ^ partial_carry ^ square_rows[3];
  assign final_carry = {(partial_sum[31:0] & partial_carry[31:0]) | (partial_sum[31:0] & square_rows[3][31:0])
                        | (partial_carry[31:0] & square_rows[3][31:0]), 1'b0};

  always_ff @(posedge clk) begin
    if (reset) begin
      divisor_valid <= 1'b0;
    end else begin
      divisor_valid <= square_valid;
    end
  end

  clock_gate divisor_gate (
    .clk(clk),
    .enable(square_valid),
    .test_enable(scan_en),
    .gated_clk(divisor_clk)
  );

  // The add is split at bit 16 with the upper half formed for both carries, because
  // synthesis without ABC maps a plain 33-bit + to a ripple of about 20 gates, which with
  // the compression ahead of it left this stage 64 ps short at the slow corner.
  logic [16:0] low_sum;
  logic [16:0] high_sum;
  logic [16:0] high_sum_carry;

  assign low_sum = {1'b0, final_sum[15:0]} + {1'b0, final_carry[15:0]};
  assign high_sum = final_sum[32:16] + final_carry[32:16];
  assign high_sum_carry = final_sum[32:16] + final_carry[32:16] + 17'd1;

  always_ff @(posedge divisor_clk) begin
    divisor_unit <= square_unit;
    divisor <= {low_sum[16] ? high_sum_carry : high_sum, low_sum[15:0]};
  end

  // Reciprocal units
  logic        quotient_valid [UNITS];
  logic        quotient_taken [UNITS];
  logic [23:0] quotient [UNITS];
  logic [5:0]  quotient_shift [UNITS];
  logic        divisor_zero [UNITS];

  for (genvar u = 0; u < UNITS; u++) begin : unit
    assign quotient_taken[u] = take && take_unit == 3'(u);

    reciprocal_unit reciprocal (
      .clk(clk),
      .reset(reset),
      .scan_en(scan_en),
      .operand_valid(divisor_valid && divisor_unit == 3'(u)),
      .divisor(divisor),
      .quotient_taken(quotient_taken[u]),
      .quotient_valid(quotient_valid[u]),
      .quotient(quotient[u]),
      .quotient_shift(quotient_shift[u]),
      .divisor_zero(divisor_zero[u])
    );
  end

  // Gain pipeline control
  // Five stages (take, rows, product, shift, round) advance as one elastic pipeline under
  // gain_ready.
  logic       take_valid;
  logic       rows_valid;
  logic       product_valid;
  logic       shift_valid;
  logic       advance_take;
  logic       advance_rows;
  logic       advance_product;
  logic       advance_shift;
  logic       advance_gain;
  logic [3:0] take_slot;

  assign advance_gain = !gain_valid || gain_ready;
  assign advance_shift = !shift_valid || advance_gain;
  assign advance_product = !product_valid || advance_shift;
  assign advance_rows = !rows_valid || advance_product;
  assign advance_take = !take_valid || advance_rows;
  assign take = advance_take && quotient_valid[take_unit];

  always_ff @(posedge clk) begin
    if (reset) begin
      take_valid <= 1'b0;
      rows_valid <= 1'b0;
      product_valid <= 1'b0;
      shift_valid <= 1'b0;
      gain_valid <= 1'b0;
      take_slot <= 4'd0;
      take_unit <= 3'd0;
    end else begin
      if (advance_take) begin
        take_valid <= take;
      end
      if (advance_rows) begin
        rows_valid <= take_valid;
      end
      if (advance_product) begin
        product_valid <= rows_valid;
      end
      if (advance_shift) begin
        shift_valid <= product_valid;
      end
      if (advance_gain) begin
        gain_valid <= shift_valid;
      end
      if (take) begin
        take_slot <= take_slot == 4'(HELD - 1) ? 4'd0 : take_slot + 4'd1;
        take_unit <= take_unit == 3'(UNITS - 1) ? 3'd0 : take_unit + 3'd1;
      end
    end
  end

  // Take
  logic [31:0] sample;
  logic [22:0] taken_fraction;
  logic [23:0] taken_quotient;
  logic [5:0]  taken_shift;
  logic        taken_zero;
  logic        take_clk;

  clock_gate take_gate (
    .clk(clk),
    .enable(take),
    .test_enable(scan_en),
    .gated_clk(take_clk)
  );

  always_ff @(posedge take_clk) begin
    sample <= held_sample[take_slot];
    taken_fraction <= quotient[take_unit][22:0];
    taken_shift <= quotient_shift[take_unit];
    taken_zero <= divisor_zero[take_unit];
  end

  // Every quotient has its leading one at bit 23, so that bit is not taken.
  assign taken_quotient = {1'b1, taken_fraction};

  // Products H.I Q and -H.Q Q
  logic [39:0] product_rows [4];
  logic [39:0] next_product_rows [4];
  logic [5:0]  rows_shift;
  logic        rows_zero;
  logic        rows_clk;

  booth_multiplier #(
    .A_WIDTH(25),
    .WIDTH(40)
  ) product_i_multiplier (
    .multiplicand({1'b0, taken_quotient}),
    .multiplier(sample[15:0]),
    .addend(40'd0),
    .product_sum(next_product_rows[0]),
    .product_carry(next_product_rows[1])
  );

  // The negated product -H.Q Q is formed as (~H.Q) Q + Q to avoid negating H.Q.
  booth_multiplier #(
    .A_WIDTH(25),
    .WIDTH(40),
    .ADD(1'b1)
  ) product_q_multiplier (
    .multiplicand({1'b0, taken_quotient}),
    .multiplier(~sample[31:16]),
    .addend({16'd0, taken_quotient}),
    .product_sum(next_product_rows[2]),
    .product_carry(next_product_rows[3])
  );

  clock_gate rows_gate (
    .clk(clk),
    .enable(advance_rows && take_valid),
    .test_enable(scan_en),
    .gated_clk(rows_clk)
  );

  always_ff @(posedge rows_clk) begin
    product_rows <= next_product_rows;
    rows_shift <= taken_shift;
    rows_zero <= taken_zero;
  end

  logic signed [39:0] product_i;
  logic signed [39:0] product_q;
  logic [5:0]         product_shift;
  logic               product_zero;
  logic               product_clk;

  clock_gate product_gate (
    .clk(clk),
    .enable(advance_product && rows_valid),
    .test_enable(scan_en),
    .gated_clk(product_clk)
  );

  always_ff @(posedge product_clk) begin
    product_i <= product_rows[0] + product_rows[1];
    product_q <= product_rows[2] + product_rows[3];
    product_shift <= rows_shift;
    product_zero <= rows_zero;
  end

  // Scale by 2^(n - 25)
  // The product is taken up by 2^7 first so that every n from 0 to 32 is one right shift by 32 - n
  // with rounding.
  logic [5:0]  right_shift;
  logic [24:0] shifted_i;
  logic [24:0] shifted_q;
  logic        fits_i;
  logic        fits_q;
  logic        round_i;
  logic        round_q;
  logic        shifted_zero;
  logic        shift_clk;

  assign right_shift = 6'd32 - product_shift;

  function automatic logic [26:0] scale(input logic signed [39:0] product, input logic [5:0] amount);
    logic signed [46:0] scaled;
    logic signed [46:0] kept;
    logic [46:0]        lost;
    logic               half;
    logic               sticky;
    logic               fits;
    scaled = {product, 7'd0};
    kept = scaled >>> amount;
    lost = scaled & ~({47{1'b1}} << amount);
    half = amount != 6'd0 && lost[amount - 6'd1];
    sticky = |(lost & ~({47{1'b1}} << (amount - 6'd1)));
    fits = kept[46:24] == {23{kept[24]}};
    scale = {fits, half && (sticky || kept[0]), kept[46], kept[23:0]};
  endfunction

  clock_gate shift_gate (
    .clk(clk),
    .enable(advance_shift && product_valid),
    .test_enable(scan_en),
    .gated_clk(shift_clk)
  );

  always_ff @(posedge shift_clk) begin
    {fits_i, round_i, shifted_i} <= scale(product_i, right_shift);
    {fits_q, round_q, shifted_q} <= scale(product_q, right_shift);
    shifted_zero <= product_zero;
  end

  // Round and saturate
  // A value that does not fit keeps its true sign in the top bit.
  function automatic logic [23:0] saturate(input logic [24:0] value, input logic fits, input logic round_up);
    logic signed [25:0] rounded;
    rounded = $signed({value[24], value}) + $signed({25'd0, round_up});
    if (!fits) begin
      saturate = value[24] ? 24'h80_0000 : 24'h7F_FFFF;
    end else if (rounded > 26'sd8388607) begin
      saturate = 24'h7F_FFFF;
    end else if (rounded < -26'sd8388608) begin
      saturate = 24'h80_0000;
    end else begin
      saturate = rounded[23:0];
    end
  endfunction

  logic gain_clk;

  clock_gate gain_gate (
    .clk(clk),
    .enable(advance_gain && shift_valid),
    .test_enable(scan_en),
    .gated_clk(gain_clk)
  );

  always_ff @(posedge gain_clk) begin
    if (shifted_zero) begin
      gain_data <= 48'd0;
    end else begin
      gain_data <= {saturate(shifted_q, fits_q, round_q), saturate(shifted_i, fits_i, round_i)};
    end
  end

  // Operating rules
  always_ff @(posedge clk) begin
    if (!reset) begin
      assert (!(inverse_start && reading));
    end
  end

endmodule
