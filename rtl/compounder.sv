// Multiplies each gain into the current coefficient of its subcarrier and streams the new set.
// A gain is paired with lane k mod 2 of the waiting coef_in beat, and the beat is released with
// the odd subcarrier. Beats with the wrong modem or after an early TLAST give zero coefficients,
// and a set without TLAST on beat 1023 drops beats up to the next TLAST. At most two new beats are
// in flight between issue and coef_out, which is all that the assembly and output registers hold.
module compounder (
  input  logic        clk,
  input  logic        reset,
  input  logic        scan_en,
  input  logic        inverse_start,
  input  logic [7:0]  inverse_modem,
  input  logic        coef_request_accepted,
  input  logic        gain_valid,
  output logic        gain_ready,
  input  logic [47:0] gain_data,
  input  logic        coef_in_tvalid,
  output logic        coef_in_tready,
  input  logic [63:0] coef_in_tdata,
  input  logic [7:0]  coef_in_tuser,
  input  logic        coef_in_tlast,
  output logic        coef_out_tvalid,
  input  logic        coef_out_tready,
  output logic [63:0] coef_out_tdata,
  output logic [7:0]  coef_out_tuser,
  output logic        coef_out_tlast,
  output logic        set_done,
  output logic        set_error
);

  // Modem of the set
  logic       modem_clk;
  logic [7:0] modem;

  clock_gate modem_gate (
    .clk(clk),
    .enable(inverse_start),
    .test_enable(scan_en),
    .gated_clk(modem_clk)
  );

  always_ff @(posedge modem_clk) begin
    modem <= inverse_modem;
  end

  // Gain buffer
  logic        gain_main_valid;
  logic        gain_spare_valid;
  logic [47:0] gain_main;
  logic [47:0] gain_spare;
  logic        gain_accept;
  logic        gain_consume;
  logic        gain_main_load;
  logic        gain_spare_load;

  assign gain_accept = gain_valid && gain_ready;
  assign gain_main_load = (!gain_main_valid || gain_consume) && (gain_spare_valid || gain_accept);
  assign gain_spare_load = gain_main_valid && !gain_consume && gain_accept;

  always_ff @(posedge clk) begin
    if (reset) begin
      gain_main_valid <= 1'b0;
      gain_spare_valid <= 1'b0;
      gain_ready <= 1'b0;
    end else begin
      if (!gain_main_valid || gain_consume) begin
        gain_main_valid <= gain_spare_valid || gain_accept;
        gain_spare_valid <= 1'b0;
        gain_ready <= 1'b1;
      end else if (gain_accept) begin
        gain_spare_valid <= 1'b1;
        gain_ready <= 1'b0;
      end
    end
  end

  logic gain_main_clk;
  logic gain_spare_clk;

  clock_gate gain_main_gate (
    .clk(clk),
    .enable(gain_main_load),
    .test_enable(scan_en),
    .gated_clk(gain_main_clk)
  );

  clock_gate gain_spare_gate (
    .clk(clk),
    .enable(gain_spare_load),
    .test_enable(scan_en),
    .gated_clk(gain_spare_clk)
  );

  always_ff @(posedge gain_main_clk) begin
    gain_main <= gain_spare_valid ? gain_spare : gain_data;
  end

  always_ff @(posedge gain_spare_clk) begin
    gain_spare <= gain_data;
  end

  // Current set input
  // The port lands in the main register, or in the spare when main is held, so coef_in_tready
  // can come straight from a register.
  logic        beat_main_valid;
  logic        beat_spare_valid;
  logic [72:0] beat_main;
  logic [72:0] beat_spare;
  logic        beat_accept;
  logic        beat_consume;
  logic        beat_main_load;
  logic        beat_spare_load;

  assign beat_accept = coef_in_tvalid && coef_in_tready;
  assign beat_main_load = (!beat_main_valid || beat_consume) && (beat_spare_valid || beat_accept);
  assign beat_spare_load = beat_main_valid && !beat_consume && beat_accept;

  always_ff @(posedge clk) begin
    if (reset) begin
      beat_main_valid <= 1'b0;
      beat_spare_valid <= 1'b0;
      coef_in_tready <= 1'b0;
    end else begin
      if (!beat_main_valid || beat_consume) begin
        beat_main_valid <= beat_spare_valid || beat_accept;
        beat_spare_valid <= 1'b0;
        coef_in_tready <= 1'b1;
      end else if (beat_accept) begin
        beat_spare_valid <= 1'b1;
        coef_in_tready <= 1'b0;
      end
    end
  end

  logic beat_main_clk;
  logic beat_spare_clk;

  clock_gate beat_main_gate (
    .clk(clk),
    .enable(beat_main_load),
    .test_enable(scan_en),
    .gated_clk(beat_main_clk)
  );

  clock_gate beat_spare_gate (
    .clk(clk),
    .enable(beat_spare_load),
    .test_enable(scan_en),
    .gated_clk(beat_spare_clk)
  );

  always_ff @(posedge beat_main_clk) begin
    beat_main <= beat_spare_valid ? beat_spare : {coef_in_tlast, coef_in_tuser, coef_in_tdata};
  end

  always_ff @(posedge beat_spare_clk) begin
    beat_spare <= {coef_in_tlast, coef_in_tuser, coef_in_tdata};
  end

  // Issue
  logic        set_active;
  logic [10:0] subcarrier;
  logic        truncated;
  logic        error_seen;
  logic        drop_after_reset;
  logic        drop_to_last;
  logic [1:0]  beats_in_flight;
  logic        out_accepted;
  logic        lane;
  logic        beat_last;
  logic        beat_needed;
  logic        beat_usable;
  logic        issue;
  logic        issue_first;
  logic        issue_final;
  logic        beat_release;
  logic        drop_release;
  logic        wrong_modem;
  logic        early_last;
  logic        missing_last;
  logic        error_now;

  assign lane = subcarrier[0];
  assign beat_last = beat_main[72];
  assign beat_needed = !truncated;
  assign beat_usable = beat_main_valid && !(drop_after_reset && !coef_request_accepted) && !drop_to_last;
  assign issue = set_active && gain_main_valid && (lane || beats_in_flight != 2'd2) && (!beat_needed || beat_usable);
  assign issue_first = issue && !lane;
  assign issue_final = issue && subcarrier == 11'd2047;
  assign beat_release = issue && beat_needed && lane;
  assign drop_release = beat_main_valid && (drop_after_reset && !coef_request_accepted || drop_to_last);
  assign wrong_modem = beat_main[71:64] != modem;
  assign early_last = beat_last && subcarrier[10:1] != 10'd1023;
  assign missing_last = !beat_last && subcarrier[10:1] == 10'd1023;
  assign error_now = issue && beat_needed && (!lane && wrong_modem || lane && (early_last || missing_last));
  assign gain_consume = issue;
  assign beat_consume = beat_release || drop_release;

  always_ff @(posedge clk) begin
    if (reset) begin
      set_active <= 1'b0;
      subcarrier <= 11'd0;
      truncated <= 1'b0;
      error_seen <= 1'b0;
      drop_after_reset <= 1'b1;
      drop_to_last <= 1'b0;
      beats_in_flight <= 2'd0;
      set_error <= 1'b0;
    end else begin
      set_error <= issue_final && (error_seen || error_now);
      beats_in_flight <= beats_in_flight + 2'(issue_first) - 2'(out_accepted);
      if (coef_request_accepted) begin
        drop_after_reset <= 1'b0;
      end
      if (drop_release && beat_last) begin
        drop_to_last <= 1'b0;
      end
      if (beat_release && missing_last) begin
        drop_to_last <= 1'b1;
      end
      if (inverse_start) begin
        set_active <= 1'b1;
        subcarrier <= 11'd0;
      end else if (issue) begin
        set_active <= !issue_final;
        subcarrier <= subcarrier + 11'd1;
      end
      if (issue_final) begin
        truncated <= 1'b0;
        error_seen <= 1'b0;
      end else begin
        if (beat_release && early_last) begin
          truncated <= 1'b1;
        end
        if (error_now) begin
          error_seen <= 1'b1;
        end
      end
    end
  end

  function automatic logic [81:0] compress(input logic [40:0] a, input logic [40:0] b, input logic [40:0] c);
    compress = {((a & b) | (a & c) | (b & c)) << 1, a ^ b ^ c};
  endfunction

  // Products
  // The four products are taken modulo 2^41, which is wide enough for both sums to come out
  // exact, and each sum is left as two carry-save rows for the next stage.
  logic signed [23:0] gain_i;
  logic signed [23:0] gain_q;
  logic [40:0]        products [8];
  logic [40:0]        rows [4];
  logic [40:0]        next_rows [4];
  logic [40:0]        partial_i [2];
  logic [40:0]        partial_q [2];
  logic               rows_valid;
  logic               rows_lane;
  logic               rows_zero;
  logic               rows_last;
  logic               rows_clk;

  assign gain_i = gain_main[23:0];
  assign gain_q = gain_main[47:24];
  // Lane select pair
  // A one-hot copy of subcarrier[0] drives the coefficient selects, so that the control
  // register does not fan out to 64 mux bits. The pair follows the count exactly.
  logic select_even;
  logic select_odd;

  always_ff @(posedge clk) begin
    if (reset || inverse_start) begin
      select_even <= 1'b1;
      select_odd <= 1'b0;
    end else if (issue) begin
      select_even <= lane;
      select_odd <= !lane;
    end
  end

  logic signed [15:0] coefficient_i;
  logic signed [15:0] coefficient_q;

  assign coefficient_i = ({16{select_odd}} & beat_main[47:32]) | ({16{select_even}} & beat_main[15:0]);
  assign coefficient_q = ({16{select_odd}} & beat_main[63:48]) | ({16{select_even}} & beat_main[31:16]);

  booth_multiplier #(
    .WIDTH(41)
  ) ii_multiplier (
    .multiplicand(gain_i),
    .multiplier(coefficient_i),
    .addend(41'd0),
    .product_sum(products[0]),
    .product_carry(products[1])
  );

  booth_multiplier #(
    .WIDTH(41)
  ) qq_multiplier (
    .multiplicand(gain_q),
    .multiplier(coefficient_q),
    .addend(41'd0),
    .product_sum(products[2]),
    .product_carry(products[3])
  );

  booth_multiplier #(
    .WIDTH(41)
  ) iq_multiplier (
    .multiplicand(gain_i),
    .multiplier(coefficient_q),
    .addend(41'd0),
    .product_sum(products[4]),
    .product_carry(products[5])
  );

  booth_multiplier #(
    .WIDTH(41)
  ) qi_multiplier (
    .multiplicand(gain_q),
    .multiplier(coefficient_i),
    .addend(41'd0),
    .product_sum(products[6]),
    .product_carry(products[7])
  );

  // The difference adds the complements of the GQ CQ rows and two LSBs in the free carry bits.
  assign {partial_i[1], partial_i[0]} = compress(products[0], products[1], ~products[2]);
  assign {next_rows[1], next_rows[0]} = compress(partial_i[0], {partial_i[1][40:1], 1'b1}, ~products[3]);
  assign {partial_q[1], partial_q[0]} = compress(products[4], products[5], products[6]);
  assign {next_rows[3], next_rows[2]} = compress(partial_q[0], partial_q[1], products[7]);

  always_ff @(posedge clk) begin
    if (reset) begin
      rows_valid <= 1'b0;
    end else begin
      rows_valid <= issue;
    end
  end

  clock_gate rows_gate (
    .clk(clk),
    .enable(issue),
    .test_enable(scan_en),
    .gated_clk(rows_clk)
  );

  // Bits 1:0 of the GI CI carry row are not stored. Bit 1 is always 1, the carry of the forced
  // LSB and the complemented carry row's set LSB, and bit 0 is the free slot of the second LSB.
  always_ff @(posedge rows_clk) begin
    rows[0] <= next_rows[0];
    rows[1][40:2] <= next_rows[1][40:2];
    rows[2] <= next_rows[2];
    rows[3] <= next_rows[3];
    rows_lane <= lane;
    rows_zero <= !beat_needed || wrong_modem;
    rows_last <= subcarrier == 11'd2047;
  end

  // Sums GI CI - GQ CQ and GI CQ + GQ CI
  logic signed [40:0] sum_i;
  logic signed [40:0] sum_q;
  logic               sum_valid;
  logic               sum_lane;
  logic               sum_zero;
  logic               sum_last;
  logic               sum_clk;

  always_ff @(posedge clk) begin
    if (reset) begin
      sum_valid <= 1'b0;
    end else begin
      sum_valid <= rows_valid;
    end
  end

  clock_gate sum_gate (
    .clk(clk),
    .enable(rows_valid),
    .test_enable(scan_en),
    .gated_clk(sum_clk)
  );

  always_ff @(posedge sum_clk) begin
    sum_i <= {rows[1][40:2], 2'b11} + rows[0];
    sum_q <= rows[2] + rows[3];
    sum_lane <= rows_lane;
    sum_zero <= rows_zero;
    sum_last <= rows_last;
  end

  // Round and saturate
  function automatic logic [15:0] round_saturate(input logic signed [40:0] sum);
    logic signed [24:0] kept;
    logic signed [25:0] rounded;
    logic               up;
    kept = sum[40:16];
    up = sum[15] && (|sum[14:0] || kept[0]);
    rounded = $signed({kept[24], kept}) + $signed({25'd0, up});
    if (rounded > 26'sd32767) begin
      round_saturate = 16'h7FFF;
    end else if (rounded < -26'sd32768) begin
      round_saturate = 16'h8000;
    end else begin
      round_saturate = rounded[15:0];
    end
  endfunction

  logic        new_valid;
  logic        new_lane;
  logic        new_last;
  logic [31:0] new_coefficient;
  logic        new_clk;

  always_ff @(posedge clk) begin
    if (reset) begin
      new_valid <= 1'b0;
    end else begin
      new_valid <= sum_valid;
    end
  end

  clock_gate new_gate (
    .clk(clk),
    .enable(sum_valid),
    .test_enable(scan_en),
    .gated_clk(new_clk)
  );

  always_ff @(posedge new_clk) begin
    new_lane <= sum_lane;
    new_last <= sum_last;
    if (sum_zero) begin
      new_coefficient <= 32'd0;
    end else begin
      new_coefficient <= {round_saturate(sum_q), round_saturate(sum_i)};
    end
  end

  // Beat assembly
  logic        assembly_valid;
  logic        assembly_last;
  logic [31:0] assembly_low;
  logic [31:0] assembly_high;
  logic        out_load;
  logic        low_clk;
  logic        high_clk;

  assign out_load = assembly_valid && (!coef_out_tvalid || coef_out_tready);

  always_ff @(posedge clk) begin
    if (reset) begin
      assembly_valid <= 1'b0;
    end else if (new_valid && new_lane) begin
      assembly_valid <= 1'b1;
    end else if (out_load) begin
      assembly_valid <= 1'b0;
    end
  end

  clock_gate low_gate (
    .clk(clk),
    .enable(new_valid && !new_lane),
    .test_enable(scan_en),
    .gated_clk(low_clk)
  );

  clock_gate high_gate (
    .clk(clk),
    .enable(new_valid && new_lane),
    .test_enable(scan_en),
    .gated_clk(high_clk)
  );

  always_ff @(posedge low_clk) begin
    assembly_low <= new_coefficient;
  end

  always_ff @(posedge high_clk) begin
    assembly_high <= new_coefficient;
    assembly_last <= new_last;
  end

  // New set output
  logic out_clk;

  always_ff @(posedge clk) begin
    if (reset) begin
      coef_out_tvalid <= 1'b0;
      coef_out_tlast <= 1'b0;
      out_accepted <= 1'b0;
      set_done <= 1'b0;
    end else begin
      out_accepted <= coef_out_tvalid && coef_out_tready;
      set_done <= coef_out_tvalid && coef_out_tready && coef_out_tlast;
      if (out_load) begin
        coef_out_tvalid <= 1'b1;
        coef_out_tlast <= assembly_last;
      end else if (coef_out_tready) begin
        coef_out_tvalid <= 1'b0;
      end
    end
  end

  clock_gate out_gate (
    .clk(clk),
    .enable(out_load),
    .test_enable(scan_en),
    .gated_clk(out_clk)
  );

  always_ff @(posedge out_clk) begin
    coef_out_tdata <= {assembly_high, assembly_low};
    coef_out_tuser <= modem;
  end

  // Operating rules
  // A new set may start only after the previous one has left, and a complete beat in assembly is
  // never overwritten.
  always_ff @(posedge clk) begin
    if (!reset) begin
      assert (!(inverse_start && set_active));
      assert (!(new_valid && assembly_valid && !out_load));
    end
  end

endmodule
