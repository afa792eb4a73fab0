// Transform engine: loads a probe-sum bank into the working buffer and runs the
// 2048-point inverse and forward transforms as 22 radix-2 stages. Stage 1 is
// the load fused with the span-1024 inverse stage, and every later stage reads
// one buffer half and writes the other, so the result ends in half B. A stage
// issues beats of up to BUTTERFLIES butterflies that share one twiddle word,
// and it starts reading only when the previous stage has drained.
module transform_engine #(
  parameter int BUTTERFLIES = 2
) (
  input  logic         clk,
  input  logic         reset,
  input  logic         scan_en,

  input  logic         solve_start,
  input  logic         solve_bank,
  input  logic [2:0]   solve_probes,
  input  logic [10:0]  solve_window_start,
  input  logic [11:0]  solve_window_length,
  input  logic [7:0]   solve_denoise,
  input  logic         half_b_free,
  output logic         load_done,
  output logic         transform_done,
  output logic         engine_idle,

  input  logic         twiddle_access,
  input  logic         twiddle_write,
  input  logic [7:0]   twiddle_index,
  input  logic [31:0]  twiddle_wdata,
  output logic         twiddle_done,
  output logic [31:0]  twiddle_rdata,

  output logic         load_read,
  output logic         load_bank,
  output logic [10:0]  load_index,
  input  logic [38:0]  load_data,
  input  logic         load_valid,

  input  logic         result_read,
  input  logic [10:0]  result_index,
  output logic [31:0]  result_data,
  output logic         result_valid,

  output logic         wbuf0_chip_enable,
  output logic         wbuf0_write_enable,
  output logic [7:0]   wbuf0_address,
  output logic [127:0] wbuf0_write_data,
  input  logic [127:0] wbuf0_read_data,
  output logic         wbuf1_chip_enable,
  output logic         wbuf1_write_enable,
  output logic [7:0]   wbuf1_address,
  output logic [127:0] wbuf1_write_data,
  input  logic [127:0] wbuf1_read_data,
  output logic         wbuf2_chip_enable,
  output logic         wbuf2_write_enable,
  output logic [7:0]   wbuf2_address,
  output logic [127:0] wbuf2_write_data,
  input  logic [127:0] wbuf2_read_data,
  output logic         wbuf3_chip_enable,
  output logic         wbuf3_write_enable,
  output logic [7:0]   wbuf3_address,
  output logic [127:0] wbuf3_write_data,
  input  logic [127:0] wbuf3_read_data,

  output logic         twid_chip_enable,
  output logic         twid_write_enable,
  output logic [7:0]   twid_address,
  output logic [31:0]  twid_write_data,
  input  logic [31:0]  twid_read_data
);

  localparam int PAIR_BEATS = (4 + BUTTERFLIES - 1) / BUTTERFLIES;
  localparam int WORD_BEATS = (2 + BUTTERFLIES - 1) / BUTTERFLIES;

  typedef enum logic [1:0] {
    IDLE,
    LOAD,
    ISSUE,
    DRAIN
  } state_t;

  typedef struct packed {
    logic                   first;
    logic                   last;
    logic                   final_beat;
    logic [1:0]             phase;
    logic [8:0]             word;
    logic                   swap;
    logic                   fixed;
    logic                   rotate;
    logic [BUTTERFLIES-1:0] active;
    logic [BUTTERFLIES-1:0][1:0] lane;
  } beat_t;

  function automatic logic [10:0] bit_reverse(input logic [10:0] position);
    for (int i = 0; i < 11; i++)
      bit_reverse[i] = position[10 - i];
  endfunction

  // Butterfly slot of a beat: a lane for pair stages, an operand pair within the word otherwise
  function automatic logic [3:0] slot_of(input logic narrow_beat, input logic [1:0] beat_phase, input int index);
    if (narrow_beat)
      return 4'(beat_phase);
    return 4'(beat_phase * BUTTERFLIES + index);
  endfunction

  typedef struct packed {
    logic       inverse;
    logic [3:0] span_log;
    logic [8:0] span_bit;
    logic [8:0] span_mask;
    logic       single;
    logic       span_1024;
    logic       collect_stage;
    logic       zero_stage;
    logic       narrow;
    logic       read_half_b;
    logic       write_half_b;
    logic [1:0] last_phase;
    logic [8:0] last_unit;
  } mode_t;

  // Stage decode, registered with the stage number to keep it off the datapath
  function automatic mode_t decode(input logic [4:0] stage_number);
    mode_t result;
    result.inverse = stage_number <= 5'd11;
    result.span_log = result.inverse ? 4'(5'd11 - stage_number) : 4'(stage_number - 5'd12);
    result.span_bit = 9'd1 << result.span_log;
    result.span_mask = result.span_bit - 9'd1;
    result.single = result.span_log >= 4'd9;
    result.span_1024 = result.span_log == 4'd10;
    result.collect_stage = stage_number == 5'd11;
    result.zero_stage = stage_number == 5'd12;
    // The window unit squares two samples a cycle, so stages 11 and 12 run one butterfly a beat.
    result.narrow = result.collect_stage | result.zero_stage;
    result.read_half_b = stage_number[0];
    result.write_half_b = ~stage_number[0];
    result.last_unit = result.single ? 9'd511 : 9'd255;
    if (result.single)
      result.last_phase = 2'(WORD_BEATS - 1);
    else if (result.narrow)
      result.last_phase = 2'd3;
    else
      result.last_phase = 2'(PAIR_BEATS - 1);
    return result;
  endfunction

  state_t     state;
  logic [4:0] stage;
  mode_t      mode;
  logic       threshold_ready;

  logic       inverse;
  logic [3:0] span_log;
  logic [8:0] span_bit;
  logic [8:0] span_mask;
  logic       single;
  logic       span_1024;
  logic       collect_stage;
  logic       zero_stage;
  logic       narrow;
  logic       read_half_b;
  logic       write_half_b;
  logic [1:0] last_phase;
  logic [8:0] last_unit;

  assign inverse = mode.inverse;
  assign span_log = mode.span_log;
  assign span_bit = mode.span_bit;
  assign span_mask = mode.span_mask;
  assign single = mode.single;
  assign span_1024 = mode.span_1024;
  assign collect_stage = mode.collect_stage;
  assign zero_stage = mode.zero_stage;
  assign narrow = mode.narrow;
  assign read_half_b = mode.read_half_b;
  assign write_half_b = mode.write_half_b;
  assign last_phase = mode.last_phase;
  assign last_unit = mode.last_unit;

  // Beat issue
  logic       issue_clock;
  logic [8:0] unit;
  logic [1:0] phase;
  logic       final_beat;

  assign final_beat = (unit == last_unit) & (phase == last_phase);

  clock_gate issue_gate (
    .clk         (clk),
    .enable      ((state == ISSUE) | reset),
    .test_enable (scan_en),
    .gated_clk   (issue_clock)
  );

  always_ff @(posedge issue_clock) begin
    if (reset | final_beat) begin
      unit <= '0;
      phase <= '0;
    end else if (phase == last_phase) begin
      unit <= unit + 9'd1;
      phase <= '0;
    end else begin
      phase <= phase + 2'd1;
    end
  end

  function automatic logic [BUTTERFLIES-1:0] active_of(input logic narrow_beat, input logic single_beat, input logic [1:0] beat_phase);
    for (int k = 0; k < BUTTERFLIES; k++) begin
      if (narrow_beat)
        active_of[k] = k == 0;
      else if (single_beat)
        active_of[k] = slot_of(1'b0, beat_phase, k) < 4'd2;
      else
        active_of[k] = slot_of(1'b0, beat_phase, k) < 4'd4;
    end
  endfunction

  // Odd octants read entry 256 - r
  function automatic logic [BUTTERFLIES-1:0][1:0] lanes_of(input logic narrow_beat, input logic [1:0] beat_phase);
    for (int k = 0; k < BUTTERFLIES; k++) begin
      logic [3:0] slot;
      slot = slot_of(narrow_beat, beat_phase, k);
      lanes_of[k] = slot[1:0];
    end
  endfunction

  function automatic logic [7:0] twiddle_address_of(input logic [8:0] power);
    return power[8] ? 8'(-power[7:0]) : power[7:0];
  endfunction

  logic [8:0] pair_word;
  logic [9:0] exponent;
  beat_t      beat;

  assign pair_word = ((9'(unit[7:0]) & ~span_mask) << 1) | (9'(unit[7:0]) & span_mask);

  always_comb begin
    if (span_1024)
      exponent = 10'(unit);
    else if (single)
      exponent = {unit, 1'b0};
    else
      exponent = 10'(9'(unit[7:0]) & span_mask) << (4'd10 - span_log);
  end

  always_comb begin
    beat.first = phase == 2'd0;
    beat.last = phase == last_phase;
    beat.final_beat = final_beat;
    beat.phase = phase;
    beat.word = single ? unit : pair_word;
    beat.swap = exponent[8];
    beat.fixed = exponent[8] & (exponent[7:0] == 8'd0);
    beat.rotate = exponent[9];
    beat.active = active_of(narrow, single, phase);
    beat.lane = lanes_of(narrow, phase);
  end

  // Load from the probe-sum bank
  logic        load_clock;
  logic        load_enable;
  logic [11:0] load_issued;
  logic [11:0] load_returned;
  logic [1:0]  load_shift;
  logic        load_issue;
  logic [1:0]  return_lane;
  logic [8:0]  return_word;
  logic        load_twiddle;
  logic        load_inject;
  logic        load_second;

  assign load_issue = (state == LOAD) & ~load_issued[11] & ~load_read;
  assign return_lane = load_returned[1:0];
  assign return_word = load_returned[10:2];
  assign load_twiddle = load_valid & (return_lane == 2'd2);
  assign load_inject = load_valid & (return_lane == 2'd3);
  assign load_enable = solve_start | load_issue | load_valid | reset;

  clock_gate load_gate (
    .clk         (clk),
    .enable      (load_enable),
    .test_enable (scan_en),
    .gated_clk   (load_clock)
  );

  always_ff @(posedge load_clock) begin
    if (reset | solve_start) begin
      load_issued <= '0;
      load_returned <= '0;
    end else begin
      if (load_issue)
        load_issued <= load_issued + 12'd1;
      if (load_valid)
        load_returned <= load_returned + 12'd1;
    end
  end

  always_ff @(posedge load_clock) begin
    if (solve_start) begin
      load_bank <= solve_bank;
      load_shift <= (solve_probes == 3'd1) ? 2'd0 : (solve_probes == 3'd2) ? 2'd1 : 2'd2;
    end
    if (load_issue)
      load_index <= {load_issued[1:0], load_issued[10:2]};
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      load_read <= 1'b0;
      load_second <= 1'b0;
    end else begin
      load_read <= load_issue;
      load_second <= (WORD_BEATS == 2) & load_inject;
    end
  end

  // Sum scaled by the probe count, half to even, saturated, zero when excluded
  function automatic logic [15:0] scale(input logic [18:0] sum, input logic [1:0] shift);
    logic signed [18:0] value;
    logic signed [18:0] rounded;
    logic               up;
    value = sum;
    case (shift)
      2'd0: begin
        rounded = value;
      end
      2'd1: begin
        up = value[0] & value[1];
        rounded = (value >>> 1) + 19'($signed({1'b0, up}));
      end
      default: begin
        up = value[1] & (value[0] | value[2]);
        rounded = (value >>> 2) + 19'($signed({1'b0, up}));
      end
    endcase
    if (rounded > 19'sd32767)
      return 16'h7fff;
    if (rounded < -19'sd32768)
      return 16'h8000;
    return rounded[15:0];
  endfunction

  logic [31:0] load_sample;

  assign load_sample = load_data[38] ? 32'd0 : {scale(load_data[37:19], load_shift), scale(load_data[18:0], load_shift)};

  // Beat pipeline: tag[n] travels with the data n cycles after the read
  beat_t      tag [1:7];
  logic [7:1] tag_valid;
  beat_t      load_beat;
  logic       busy;

  always_comb begin
    load_beat.first = 1'b1;
    load_beat.last = WORD_BEATS == 1;
    load_beat.final_beat = 1'b0;
    load_beat.phase = 2'd0;
    load_beat.word = return_word;
    load_beat.swap = return_word[8];
    load_beat.fixed = return_word[8] & (return_word[7:0] == 8'd0);
    load_beat.rotate = 1'b0;
    load_beat.active = active_of(1'b0, 1'b1, 2'd0);
    load_beat.lane = lanes_of(1'b0, 2'd0);
    if (load_second) begin
      load_beat = tag[2];
      load_beat.first = 1'b0;
      load_beat.last = 1'b1;
      load_beat.phase = 2'd1;
      load_beat.active = active_of(1'b0, 1'b1, 2'd1);
      load_beat.lane = lanes_of(1'b0, 2'd1);
    end
  end

  beat_t operand_beat;

  assign operand_beat = (load_inject | load_second) ? load_beat : tag[1];

  always_ff @(posedge clk) begin
    tag[1] <= beat;
    tag[2] <= operand_beat;
    for (int n = 3; n <= 7; n++)
      tag[n] <= tag[n - 1];
  end

  always_ff @(posedge clk) begin
    if (reset)
      tag_valid <= '0;
    else
      tag_valid <= {tag_valid[6:2], tag_valid[1] | load_inject | load_second, state == ISSUE};
  end

  assign busy = (|tag_valid) | load_second;

  // Control
  always_ff @(posedge clk) begin
    if (reset) begin
      state <= IDLE;
      stage <= 5'd1;
      mode <= decode(5'd1);
      engine_idle <= 1'b1;
      load_done <= 1'b0;
      transform_done <= 1'b0;
    end else begin
      load_done <= 1'b0;
      transform_done <= 1'b0;
      case (state)
        IDLE: begin
          if (solve_start) begin
            state <= LOAD;
            stage <= 5'd1;
            mode <= decode(5'd1);
            engine_idle <= 1'b0;
          end
        end
        LOAD: begin
          if (load_valid & (load_returned == 12'd2047)) begin
            state <= DRAIN;
            load_done <= 1'b1;
          end
        end
        ISSUE: begin
          if (final_beat)
            state <= DRAIN;
        end
        default: begin
          if (!busy && (stage != 5'd1 || half_b_free) && (stage != 5'd11 || threshold_ready)) begin
            if (stage == 5'd22) begin
              state <= IDLE;
              engine_idle <= 1'b1;
              transform_done <= 1'b1;
            end else begin
              state <= ISSUE;
              stage <= stage + 5'd1;
              mode <= decode(stage + 5'd1);
            end
          end
        end
      endcase
    end
  end

  // Twiddle reads, one stored word per unit
  logic        engine_twiddle_read;
  logic [7:0]  engine_twiddle_address;
  logic        twiddle_pending;
  logic        host_pending;
  logic        host_read_pending;

  assign engine_twiddle_read = ((state == ISSUE) & beat.first) | ((state == LOAD) & load_twiddle);
  assign engine_twiddle_address = (state == LOAD) ? twiddle_address_of(return_word) : twiddle_address_of(exponent[8:0]);

  assign twid_chip_enable = engine_twiddle_read | twiddle_access;
  // A host write lands on the edge that answers it, so a core reset stops both or neither
  assign twid_write_enable = twiddle_access & twiddle_write & ~reset;
  assign twid_address = twiddle_access ? twiddle_index : engine_twiddle_address;
  assign twid_write_data = twiddle_wdata;

  always_ff @(posedge clk) begin
    if (reset) begin
      twiddle_pending <= 1'b0;
      host_pending <= 1'b0;
      host_read_pending <= 1'b0;
      twiddle_done <= 1'b0;
    end else begin
      twiddle_pending <= engine_twiddle_read;
      host_pending <= twiddle_access;
      host_read_pending <= twiddle_access & ~twiddle_write;
      twiddle_done <= host_pending;
    end
  end

  logic        twiddle_clock;
  logic [31:0] twiddle_word;

  clock_gate twiddle_gate (
    .clk         (clk),
    .enable      (twiddle_pending),
    .test_enable (scan_en),
    .gated_clk   (twiddle_clock)
  );

  always_ff @(posedge twiddle_clock)
    twiddle_word <= twid_read_data;

  logic host_clock;

  clock_gate host_gate (
    .clk         (clk),
    .enable      (host_read_pending),
    .test_enable (scan_en),
    .gated_clk   (host_clock)
  );

  always_ff @(posedge host_clock)
    twiddle_rdata <= twid_read_data;

  // Operand registers: the a word and its partner, captured one cycle after the read
  logic [127:0]    macro0_data;
  logic [127:0]    macro1_data;
  logic            read_parity;
  logic [3:0]      operand_a_clock;
  logic            operand_b_clock;
  logic [31:0]     operand_a [4];
  logic [3:0][31:0] operand_b;
  logic            operand_capture;

  assign macro0_data = read_half_b ? wbuf2_read_data : wbuf0_read_data;
  assign macro1_data = read_half_b ? wbuf3_read_data : wbuf1_read_data;
  assign read_parity = ^tag[1].word;
  assign operand_capture = tag_valid[1] & tag[1].first;

  for (genvar lane = 0; lane < 4; lane++) begin : operand_lanes
    clock_gate operand_a_gate (
      .clk         (clk),
      .enable      (operand_capture | (load_valid & (return_lane == lane))),
      .test_enable (scan_en),
      .gated_clk   (operand_a_clock[lane])
    );

    logic [31:0] sample;

    always_ff @(posedge operand_a_clock[lane]) begin
      if (state == LOAD)
        sample <= load_sample;
      else
        sample <= read_parity ? macro1_data[32*lane +: 32] : macro0_data[32*lane +: 32];
    end

    assign operand_a[lane] = sample;
  end

  clock_gate operand_b_gate (
    .clk         (clk),
    .enable      (operand_capture & ~single),
    .test_enable (scan_en),
    .gated_clk   (operand_b_clock)
  );

  always_ff @(posedge operand_b_clock)
    operand_b <= read_parity ? macro0_data : macro1_data;

  // Butterflies
  logic [BUTTERFLIES-1:0][31:0] butterfly_a;
  logic [BUTTERFLIES-1:0][31:0] butterfly_b;
  logic [BUTTERFLIES-1:0]       butterfly_rotate;
  logic [BUTTERFLIES-1:0][31:0] result_a;
  logic [BUTTERFLIES-1:0][31:0] result_b;
  logic                         zero_a;
  logic                         zero_b;

  for (genvar k = 0; k < BUTTERFLIES; k++) begin : butterflies
    logic       odd_slot;
    logic [1:0] next_slot;
    logic [3:0] a_decode;
    logic [7:0] b_decode;
    logic [3:0] a_select;
    logic [6:1] b_held;
    logic [7:0] b_select;

    assign odd_slot = tag[2].lane[k][0];
    assign next_slot = operand_beat.lane[k];

    always_comb begin
      a_decode = '0;
      b_decode = '0;
      if (!single) begin
        a_decode[next_slot] = 1'b1;
        b_decode[{1'b1, next_slot}] = 1'b1;
      end else if (span_1024) begin
        a_decode[{1'b0, next_slot[0]}] = 1'b1;
        b_decode[{2'b01, next_slot[0]}] = 1'b1;
      end else begin
        a_decode[{next_slot[0], 1'b0}] = 1'b1;
        b_decode[{1'b0, next_slot[0], 1'b1}] = 1'b1;
      end
    end

    // Operand selects are decoded a cycle early as one-hot registers, because they fan out to every operand bit.
    // B select 7 decodes exactly as A select 3 and B select 0 is never set, so neither gets a flop of its own.
    always_ff @(posedge clk) begin
      a_select <= a_decode;
      b_held <= b_decode[6:1];
    end

    assign b_select = {a_select[3], b_held, 1'b0};

    always_comb begin
      butterfly_a[k] = '0;
      butterfly_b[k] = '0;
      for (int lane = 0; lane < 4; lane++) begin
        butterfly_a[k] |= {32{a_select[lane]}} & operand_a[lane];
        butterfly_b[k] |= ({32{b_select[lane]}} & operand_a[lane]) | ({32{b_select[4+lane]}} & operand_b[lane]);
      end
    end

    // The second butterfly of a span-1024 word uses W^(k+512) = j W^k from the same word.
    assign butterfly_rotate[k] = tag[2].rotate ^ (span_1024 & odd_slot);

    butterfly unit_butterfly (
      .clk             (clk),
      .scan_en         (scan_en),
      .inverse         (inverse),
      .pre_enable      (tag_valid[2] & tag[2].active[k]),
      .multiply_enable (tag_valid[3] & tag[3].active[k]),
      .add_enable      (tag_valid[4] & tag[4].active[k]),
      .round_enable    (tag_valid[5] & tag[5].active[k]),
      .rotate          (butterfly_rotate[k]),
      .a               (butterfly_a[k]),
      .b               (butterfly_b[k]),
      .twiddle_word    (twiddle_word),
      .twiddle_swap    (tag[2].swap),
      .twiddle_fixed   (tag[2].fixed),
      .zero_a          ((k == 0) ? zero_a : 1'b0),
      .zero_b          ((k == 0) ? zero_b : 1'b0),
      .a_out           (result_a[k]),
      .b_out           (result_b[k])
    );
  end

  // Result words: lanes fill over the beats of a unit
  logic [3:0]       result_a_enable;
  logic [3:0]       result_b_enable;
  logic [3:0][31:0] result_a_next;
  logic [3:0][31:0] result_b_next;
  logic [3:0]       result_a_clock;
  logic [3:0]       result_b_clock;
  logic [31:0]      word_a [4];
  logic [31:0]      word_b [4];

  // Lane sources, registered one-hot a cycle ahead like the operand selects
  logic [3:0][2*BUTTERFLIES-1:0] word_a_source;
  logic [3:0][BUTTERFLIES-1:0]   word_b_source;

  always_ff @(posedge clk) begin
    word_a_source <= '0;
    word_b_source <= '0;
    for (int k = 0; k < BUTTERFLIES; k++) begin
      logic [1:0] slot;
      slot = tag[5].lane[k];
      if (tag_valid[5] && tag[5].active[k]) begin
        if (!single) begin
          word_a_source[slot][k] <= 1'b1;
          word_b_source[slot][k] <= 1'b1;
        end else if (span_1024) begin
          word_a_source[{1'b0, slot[0]}][k] <= 1'b1;
          word_a_source[{1'b1, slot[0]}][BUTTERFLIES + k] <= 1'b1;
        end else begin
          word_a_source[{slot[0], 1'b0}][k] <= 1'b1;
          word_a_source[{slot[0], 1'b1}][BUTTERFLIES + k] <= 1'b1;
        end
      end
    end
  end

  always_comb begin
    result_a_next = '0;
    result_b_next = '0;
    for (int lane = 0; lane < 4; lane++) begin
      result_a_enable[lane] = |word_a_source[lane];
      result_b_enable[lane] = |word_b_source[lane];
      for (int k = 0; k < BUTTERFLIES; k++) begin
        result_a_next[lane] |= {32{word_a_source[lane][k]}} & result_a[k];
        result_a_next[lane] |= {32{word_a_source[lane][BUTTERFLIES + k]}} & result_b[k];
        result_b_next[lane] |= {32{word_b_source[lane][k]}} & result_b[k];
      end
    end
  end

  for (genvar lane = 0; lane < 4; lane++) begin : result_lanes
    clock_gate word_a_gate (
      .clk         (clk),
      .enable      (result_a_enable[lane]),
      .test_enable (scan_en),
      .gated_clk   (result_a_clock[lane])
    );

    clock_gate word_b_gate (
      .clk         (clk),
      .enable      (result_b_enable[lane]),
      .test_enable (scan_en),
      .gated_clk   (result_b_clock[lane])
    );

    logic [31:0] sample_a;
    logic [31:0] sample_b;

    always_ff @(posedge result_a_clock[lane])
      sample_a <= result_a_next[lane];

    always_ff @(posedge result_b_clock[lane])
      sample_b <= result_b_next[lane];

    assign word_a[lane] = sample_a;
    assign word_b[lane] = sample_b;
  end

  // Window and denoise
  logic [1:0] collect_lane;

  assign collect_lane = tag[7].phase;

  window_denoise window (
    .clk              (clk),
    .reset            (reset),
    .scan_en          (scan_en),
    .solve_start      (solve_start & engine_idle),
    .window_start     (solve_window_start),
    .window_length    (solve_window_length),
    .denoise_multiple (solve_denoise),
    .statistics_valid (tag_valid[7] & collect_stage),
    .statistics_last  (tag[7].final_beat),
    .statistics_a     (word_a[collect_lane]),
    .statistics_b     (word_b[collect_lane]),
    .statistics_tap_a (bit_reverse({tag[7].phase, tag[7].word})),
    .zero_valid       (tag_valid[2] & zero_stage),
    .zero_sample_a    (butterfly_a[0]),
    .zero_sample_b    (butterfly_b[0]),
    .zero_tap_a       (bit_reverse({tag[2].phase, tag[2].word})),
    .zero_a           (zero_a),
    .zero_b           (zero_b),
    .threshold_ready  (threshold_ready)
  );

  // Buffer ports: reads at the issue of a unit, writes after its last beat, result reads on half B
  logic [8:0]   read_partner;
  logic         issue_parity;
  logic [8:0]   write_partner;
  logic         write_parity;
  logic [1:0]   engine_read;
  logic [1:0]   engine_write;
  logic [1:0][7:0]   read_address;
  logic [1:0][7:0]   write_address;
  logic [1:0][127:0] write_word;
  logic         result_parity;
  logic [1:0]   result_access;

  assign issue_parity = ^beat.word;
  assign read_partner = beat.word | span_bit;
  assign write_parity = ^tag[7].word;
  assign write_partner = tag[7].word | span_bit;
  assign result_parity = ^result_index[8:0];

  for (genvar m = 0; m < 2; m++) begin : macro_ports
    assign engine_read[m] = (state == ISSUE) & beat.first & (!single | (issue_parity == m));
    assign engine_write[m] = tag_valid[7] & tag[7].last & (!single | (write_parity == m));
    assign read_address[m] = (issue_parity == m) ? beat.word[8:1] : read_partner[8:1];
    assign write_address[m] = (write_parity == m) ? tag[7].word[8:1] : write_partner[8:1];
    assign write_word[m] = (write_parity == m) ? {word_a[3], word_a[2], word_a[1], word_a[0]} : {word_b[3], word_b[2], word_b[1], word_b[0]};
    assign result_access[m] = result_read & (result_parity == m);
  end

  assign wbuf0_chip_enable = (engine_read[0] & !read_half_b) | (engine_write[0] & !write_half_b);
  assign wbuf0_write_enable = engine_write[0] & !write_half_b;
  assign wbuf0_address = wbuf0_write_enable ? write_address[0] : read_address[0];
  assign wbuf0_write_data = write_word[0];

  assign wbuf1_chip_enable = (engine_read[1] & !read_half_b) | (engine_write[1] & !write_half_b);
  assign wbuf1_write_enable = engine_write[1] & !write_half_b;
  assign wbuf1_address = wbuf1_write_enable ? write_address[1] : read_address[1];
  assign wbuf1_write_data = write_word[1];

  assign wbuf2_chip_enable = (engine_read[0] & read_half_b) | (engine_write[0] & write_half_b) | result_access[0];
  assign wbuf2_write_enable = engine_write[0] & write_half_b;
  assign wbuf2_address = wbuf2_write_enable ? write_address[0] : result_access[0] ? result_index[8:1] : read_address[0];
  assign wbuf2_write_data = write_word[0];

  assign wbuf3_chip_enable = (engine_read[1] & read_half_b) | (engine_write[1] & write_half_b) | result_access[1];
  assign wbuf3_write_enable = engine_write[1] & write_half_b;
  assign wbuf3_address = wbuf3_write_enable ? write_address[1] : result_access[1] ? result_index[8:1] : read_address[1];
  assign wbuf3_write_data = write_word[1];

  // Result port, two cycles from result_read to result_valid
  logic       result_pending;
  logic       result_macro;
  logic [1:0] result_lane;
  logic       result_clock;

  always_ff @(posedge clk) begin
    if (reset) begin
      result_pending <= 1'b0;
      result_valid <= 1'b0;
    end else begin
      result_pending <= result_read;
      result_valid <= result_pending;
    end
  end

  always_ff @(posedge clk) begin
    result_macro <= result_parity;
    result_lane <= result_index[10:9];
  end

  clock_gate result_gate (
    .clk         (clk),
    .enable      (result_pending),
    .test_enable (scan_en),
    .gated_clk   (result_clock)
  );

  always_ff @(posedge result_clock)
    result_data <= result_macro ? wbuf3_read_data[32*result_lane +: 32] : wbuf2_read_data[32*result_lane +: 32];

  // Protocol checks
  logic half_b_in_use;

  assign half_b_in_use = (state == ISSUE) | ((state == DRAIN) & (stage != 5'd1));

  always_ff @(posedge clk) begin
    if (!reset) begin
      assert (!(solve_start && !engine_idle));
      assert (!(twiddle_access && !engine_idle));
      assert (!(result_read && half_b_in_use));
      assert (!(load_valid && state != LOAD));
    end
  end

endmodule
