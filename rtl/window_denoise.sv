// Window and denoise between the two transforms. During the last inverse stage
// it sums the power of the written taps that lie outside the window. Before the
// first forward stage it turns the zeroing rule 16 P count < multiple * sum
// into a threshold, P <= floor((multiple * sum - 1) / (16 count)), with a serial
// multiply and divide, so each tap read later needs only one compare.
module window_denoise (
  input  logic        clk,
  input  logic        reset,
  input  logic        scan_en,
  input  logic        solve_start,
  input  logic [10:0] window_start,
  input  logic [11:0] window_length,
  input  logic [7:0]  denoise_multiple,
  input  logic        statistics_valid,
  input  logic        statistics_last,
  input  logic [31:0] statistics_a,
  input  logic [31:0] statistics_b,
  input  logic [10:0] statistics_tap_a,
  input  logic        zero_valid,
  input  logic [31:0] zero_sample_a,
  input  logic [31:0] zero_sample_b,
  input  logic [10:0] zero_tap_a,
  output logic        zero_a,
  output logic        zero_b,
  output logic        threshold_ready
);

  // Solve configuration
  // Stage 11 writes every tap once, so the count of taps outside the window follows from the length alone.
  logic        config_clock;
  logic [10:0] start_tap;
  logic [11:0] length;
  logic [11:0] noise_count;
  logic [7:0]  multiple;

  clock_gate config_gate (
    .clk         (clk),
    .enable      (solve_start),
    .test_enable (scan_en),
    .gated_clk   (config_clock)
  );

  always_ff @(posedge config_clock) begin
    start_tap <= window_start;
    length <= window_length;
    noise_count <= window_length[11] ? 12'd0 : 12'd2048 - window_length;
    multiple <= denoise_multiple;
  end

  // Sample stage
  logic        sample_clock;
  logic        sample_valid;
  logic        sample_collect;
  logic        sample_last;
  logic [31:0] sample_a;
  logic [31:0] sample_b;
  logic [10:0] sample_tap_a;

  always_ff @(posedge clk) begin
    if (reset) begin
      sample_valid <= 1'b0;
      sample_collect <= 1'b0;
      sample_last <= 1'b0;
    end else begin
      sample_valid <= statistics_valid | zero_valid;
      sample_collect <= statistics_valid;
      sample_last <= statistics_valid & statistics_last;
    end
  end

  clock_gate sample_gate (
    .clk         (clk),
    .enable      (statistics_valid | zero_valid),
    .test_enable (scan_en),
    .gated_clk   (sample_clock)
  );

  always_ff @(posedge sample_clock) begin
    sample_a <= statistics_valid ? statistics_a : zero_sample_a;
    sample_b <= statistics_valid ? statistics_b : zero_sample_b;
    sample_tap_a <= statistics_valid ? statistics_tap_a : zero_tap_a;
  end

  // Square stage: x^2 = (h^2 << 16) + (h l << 9) + l^2 with x = 256 h + l, l unsigned
  logic [3:0][15:0] value;
  logic             square_clock;
  logic             square_valid;
  logic             square_collect;
  logic             square_last;
  logic [3:0][30:0] square_outer;
  logic [3:0][15:0] square_cross;
  logic [10:0]      square_tap_a;

  assign value = {sample_b, sample_a};

  always_ff @(posedge clk) begin
    if (reset) begin
      square_valid <= 1'b0;
      square_collect <= 1'b0;
      square_last <= 1'b0;
    end else begin
      square_valid <= sample_valid;
      square_collect <= sample_collect;
      square_last <= sample_last;
    end
  end

  clock_gate square_gate (
    .clk         (clk),
    .enable      (sample_valid),
    .test_enable (scan_en),
    .gated_clk   (square_clock)
  );

  always_ff @(posedge square_clock) begin
    for (int v = 0; v < 4; v++) begin
      square_outer[v] <= {15'($signed(value[v][15:8]) * $signed(value[v][15:8])), 16'(value[v][7:0] * value[v][7:0])};
      square_cross[v] <= 16'($signed(value[v][15:8]) * $signed({1'b0, value[v][7:0]}));
    end
    square_tap_a <= sample_tap_a;
  end

  // Power stage, with the window test: tap t is inside when (t - start) mod 2048 < length
  // Tap B is always tap A with bit 10 set, so it is formed here rather than carried in registers.
  logic [10:0] offset_a;
  logic [10:0] offset_b;

  assign offset_a = square_tap_a - start_tap;
  assign offset_b = {1'b1, square_tap_a[9:0]} - start_tap;

  function automatic logic [31:0] power_of(input logic [30:0] outer_i, input logic [30:0] outer_q,
                                           input logic [15:0] cross_i, input logic [15:0] cross_q);
    return 32'(outer_i) + 32'(outer_q) + (32'($signed(cross_i)) << 9) + (32'($signed(cross_q)) << 9);
  endfunction

  logic        power_clock;
  logic        power_valid;
  logic        power_collect;
  logic        power_last;
  logic [31:0] power_a;
  logic [31:0] power_b;
  logic        outside_a;
  logic        outside_b;

  always_ff @(posedge clk) begin
    if (reset) begin
      power_valid <= 1'b0;
      power_collect <= 1'b0;
      power_last <= 1'b0;
    end else begin
      power_valid <= square_valid;
      power_collect <= square_collect;
      power_last <= square_last;
    end
  end

  clock_gate power_gate (
    .clk         (clk),
    .enable      (square_valid),
    .test_enable (scan_en),
    .gated_clk   (power_clock)
  );

  always_ff @(posedge power_clock) begin
    power_a <= power_of(square_outer[0], square_outer[1], square_cross[0], square_cross[1]);
    power_b <= power_of(square_outer[2], square_outer[3], square_cross[2], square_cross[3]);
    outside_a <= ~length[11] & (12'(offset_a) >= length);
    outside_b <= ~length[11] & (12'(offset_b) >= length);
  end

  // Pair sum of the outside powers
  logic        pair_clock;
  logic        pair_valid;
  logic        pair_last;
  logic [32:0] pair_sum;

  always_ff @(posedge clk) begin
    if (reset) begin
      pair_valid <= 1'b0;
      pair_last <= 1'b0;
    end else begin
      pair_valid <= power_valid & power_collect;
      pair_last <= power_last;
    end
  end

  clock_gate pair_gate (
    .clk         (clk),
    .enable      (power_valid & power_collect),
    .test_enable (scan_en),
    .gated_clk   (pair_clock)
  );

  always_ff @(posedge pair_clock)
    pair_sum <= (outside_a ? 33'(power_a) : 33'd0) + (outside_b ? 33'(power_b) : 33'd0);

  // Noise sum, added in two halves: the carry out of the low half enters the high half a cycle later
  logic        noise_clock;
  logic        low_carry;
  logic        carry_valid;
  logic        statistics_done;
  logic [21:0] noise_low;
  logic [20:0] noise_high;
  logic [42:0] noise_sum;

  logic        pair_last_seen;

  always_ff @(posedge clk) begin
    if (reset) begin
      carry_valid <= 1'b0;
      pair_last_seen <= 1'b0;
      statistics_done <= 1'b0;
    end else begin
      carry_valid <= pair_valid;
      pair_last_seen <= pair_valid & pair_last;
      statistics_done <= pair_last_seen;
    end
  end

  clock_gate noise_gate (
    .clk         (clk),
    .enable      (pair_valid | carry_valid | solve_start),
    .test_enable (scan_en),
    .gated_clk   (noise_clock)
  );

  always_ff @(posedge noise_clock) begin
    if (solve_start) begin
      noise_low <= '0;
      noise_high <= '0;
      low_carry <= 1'b0;
    end else begin
      {low_carry, noise_low} <= 23'(noise_low) + 23'(pair_valid ? pair_sum[21:0] : 22'd0);
      noise_high <= noise_high + 21'(pair_valid ? pair_sum[32:22] : 11'd0) + 21'(low_carry);
    end
  end

  assign noise_sum = {noise_high, noise_low};

  // Threshold: carry-save multiply, minus one, resolve, then divide by the count
  typedef enum logic [2:0] {
    WAIT_STATISTICS,
    MULTIPLY,
    DECREMENT,
    RESOLVE_LOW,
    RESOLVE_HIGH,
    SATURATE,
    DIVIDE,
    READY
  } threshold_state_t;

  function automatic logic [101:0] compress(input logic [50:0] a, input logic [50:0] b, input logic [50:0] c);
    compress = {((a & b) | (a & c) | (b & c)) << 1, a ^ b ^ c};
  endfunction

  threshold_state_t state;
  logic [4:0]       step;
  logic             denoise_active;
  logic             saturated;
  logic             work_clock;
  logic             work_enable;
  logic [50:0]      work;
  logic [50:0]      work_carry;
  logic             resolve_carry;
  logic [12:0]      remainder;
  logic [12:0]      trial;
  logic             quotient_bit;

  // The quotient saturates at 32 bits, so the top 15 dividend bits are compared once instead of divided.
  assign saturated = work[50:36] >= 15'(noise_count);

  always_ff @(posedge clk) begin
    if (reset) begin
      state <= WAIT_STATISTICS;
      step <= '0;
      threshold_ready <= 1'b0;
      denoise_active <= 1'b0;
    end else if (solve_start) begin
      state <= WAIT_STATISTICS;
      step <= '0;
      threshold_ready <= 1'b0;
      denoise_active <= 1'b0;
    end else begin
      case (state)
        WAIT_STATISTICS: begin
          if (statistics_done) begin
            if (multiple == '0 || noise_sum == '0 || noise_count == '0) begin
              state <= READY;
              threshold_ready <= 1'b1;
            end else begin
              state <= MULTIPLY;
              step <= 5'd7;
              denoise_active <= 1'b1;
            end
          end
        end
        MULTIPLY: begin
          step <= step - 5'd1;
          if (step == 5'd0)
            state <= DECREMENT;
        end
        DECREMENT: begin
          state <= RESOLVE_LOW;
        end
        RESOLVE_LOW: begin
          state <= RESOLVE_HIGH;
        end
        RESOLVE_HIGH: begin
          state <= SATURATE;
        end
        SATURATE: begin
          if (saturated) begin
            state <= READY;
            threshold_ready <= 1'b1;
          end else begin
            state <= DIVIDE;
            step <= 5'd31;
          end
        end
        DIVIDE: begin
          step <= step - 5'd1;
          if (step == 5'd0) begin
            state <= READY;
            threshold_ready <= 1'b1;
          end
        end
        default: begin
        end
      endcase
    end
  end

  assign work_enable = ((state == WAIT_STATISTICS) & statistics_done) | ((state != WAIT_STATISTICS) & (state != READY));
  assign trial = {remainder[11:0], work[35]};
  assign quotient_bit = trial >= 13'(noise_count);

  clock_gate work_gate (
    .clk         (clk),
    .enable      (work_enable),
    .test_enable (scan_en),
    .gated_clk   (work_clock)
  );

  // The divide runs on (multiple * sum - 1) / 16, shifting quotient bits in from the right.
  always_ff @(posedge work_clock) begin
    case (state)
      MULTIPLY: begin
        {work_carry, work} <= compress(work << 1, work_carry << 1, multiple[step[2:0]] ? 51'(noise_sum) : 51'd0);
      end
      DECREMENT: begin
        {work_carry, work} <= compress(work, work_carry, '1);
      end
      RESOLVE_LOW: begin
        {resolve_carry, work[25:0]} <= 27'(work[25:0]) + 27'(work_carry[25:0]);
      end
      RESOLVE_HIGH: begin
        work[50:26] <= work[50:26] + work_carry[50:26] + 25'(resolve_carry);
      end
      SATURATE: begin
        remainder <= 13'(work[50:36]);
      end
      DIVIDE: begin
        work[35:4] <= {work[34:4], quotient_bit};
        remainder <= quotient_bit ? trial - 13'(noise_count) : trial;
      end
      default: begin
        work <= '0;
        work_carry <= '0;
      end
    endcase
  end

  logic        threshold_clock;
  logic [31:0] threshold;

  clock_gate threshold_gate (
    .clk         (clk),
    .enable      ((state == SATURATE && saturated) || (state == DIVIDE && step == 5'd0)),
    .test_enable (scan_en),
    .gated_clk   (threshold_clock)
  );

  always_ff @(posedge threshold_clock) begin
    threshold <= (state == SATURATE) ? 32'hffff_ffff : {work[34:4], quotient_bit};
  end

  // Zero flags, four cycles after the samples
  always_ff @(posedge clk) begin
    if (reset) begin
      zero_a <= 1'b0;
      zero_b <= 1'b0;
    end else begin
      zero_a <= power_valid & ~power_collect & (outside_a | (denoise_active & (power_a <= threshold)));
      zero_b <= power_valid & ~power_collect & (outside_b | (denoise_active & (power_b <= threshold)));
    end
  end

endmodule
