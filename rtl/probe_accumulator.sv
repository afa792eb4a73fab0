// The accumulator sums the head request's probes into its bank, one beat every two cycles, with a
// read on an even cycle and the write of the new sum three cycles later. A beat whose word is still
// being written takes the previous sum from the bank's write data register instead of the stale read.
// It also owns both banks' ports for the engine's load (read, then clear) and for the sweeps after a
// core reset and after an abort, and drops beats up to a TLAST when it must find the start of a probe.
// Whether a probe is open is kept through a reset of either domain alone, so the rest of a probe that
// a core reset cut is dropped however the sender spaces its beats. Both resets with no beat accepted
// between them clear that record and end every drop.
module probe_accumulator (
  input  logic              clk,
  input  logic              reset,
  input  logic              cfg_reset,
  input  logic              scan_en,

  input  logic              probe_tvalid,
  output logic              probe_tready,
  input  logic [43:0]       probe_tdata,
  input  logic [7:0]        probe_tuser,
  input  logic              probe_tlast,

  input  logic              accumulate_start,
  input  logic              accumulate_bank,
  input  logic [7:0]        accumulate_modem,
  input  logic [2:0]        accumulate_probes,
  input  logic              accumulate_abort,
  output logic              accumulate_done,
  output logic              abort_done,
  output logic [2:0]        probes_summed,
  output logic              probe_dropped,
  output logic              accumulator_ready,
  output logic              resync_active,

  input  logic              load_read,
  input  logic              load_bank,
  input  logic [10:0]       load_index,
  output logic              load_valid,
  output logic [38:0]       load_data,

  output logic [1:0]        psum_chip_enable,
  output logic [1:0]        psum_write_enable,
  output logic [1:0][10:0]  psum_address,
  output logic [1:0][38:0]  psum_write_data,
  input  logic [1:0][38:0]  psum_read_data
);

  typedef enum logic [2:0] {
    RESET_SWEEP,
    IDLE,
    ACTIVE,
    COMPLETING,
    ABORT_FLUSH,
    ABORT_SWEEP
  } state_t;

  state_t state;
  state_t state_next;

  // Beat slot parity
  logic phase;

  always_ff @(posedge clk) begin
    if (reset) begin
      phase <= 1'b0;
    end
    else begin
      phase <= ~phase;
    end
  end

  // Boundary register
  logic        beat_valid;
  logic [15:0] beat_i;
  logic [15:0] beat_q;
  logic [10:0] beat_index;
  logic        beat_excluded;
  logic [7:0]  beat_modem;
  logic        beat_last;
  logic        beat_clk;

  wire beat_accept = probe_tvalid & probe_tready;

  clock_gate beat_gate (
    .clk        (clk),
    .enable     (beat_accept),
    .test_enable(scan_en),
    .gated_clk  (beat_clk)
  );

  always_ff @(posedge beat_clk) begin
    beat_i <= probe_tdata[15:0];
    beat_q <= probe_tdata[31:16];
    beat_index <= probe_tdata[42:32];
    beat_excluded <= probe_tdata[43];
    beat_modem <= probe_tuser;
    beat_last <= probe_tlast;
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      beat_valid <= 1'b0;
    end
    else begin
      beat_valid <= beat_accept;
    end
  end

  // Request registers
  logic       request_bank;
  logic [7:0] request_modem;
  logic [2:0] request_probes;
  logic       request_clk;

  clock_gate request_gate (
    .clk        (clk),
    .enable     (accumulate_start),
    .test_enable(scan_en),
    .gated_clk  (request_clk)
  );

  always_ff @(posedge request_clk) begin
    request_bank <= accumulate_bank;
    request_modem <= accumulate_modem;
    request_probes <= accumulate_probes;
  end

  // Beat decode
  logic resync;
  logic abort_tail;
  logic mid_probe;
  logic read_pending;
  logic read_returned;
  logic sum_ready;

  wire discarding = resync | abort_tail;
  wire abort_now = accumulate_abort & (state == ACTIVE);
  wire summing = (state == ACTIVE) & ~abort_now & ~discarding;
  wire modem_match = beat_modem == request_modem;
  wire issue_summed = beat_valid & summing & modem_match;
  wire probe_end = issue_summed & beat_last;
  wire request_final = probe_end & (probes_summed + 3'd1 == request_probes);
  wire other_probe_end = beat_valid & summing & ~modem_match & beat_last;
  wire pipe_busy = beat_valid | read_pending | read_returned | sum_ready;

  // Sweep counter
  logic [10:0] sweep_count;
  logic        sweep_clk;
  logic        reset_sweep_end;
  logic        abort_sweep_end;

  wire sweeping = (state == RESET_SWEEP) | (state == ABORT_SWEEP);
  wire sweep_last = sweep_count == 11'h7ff;

  clock_gate sweep_gate (
    .clk        (clk),
    .enable     (sweeping | reset),
    .test_enable(scan_en),
    .gated_clk  (sweep_clk)
  );

  always_ff @(posedge sweep_clk) begin
    if (reset) begin
      sweep_count <= '0;
    end
    else begin
      sweep_count <= sweep_count + 11'd1;
    end
  end

  // Request state
  always_comb begin
    state_next = state;
    case (state)
      RESET_SWEEP: begin
        if (sweep_last) begin
          state_next = IDLE;
        end
      end
      IDLE: begin
        if (accumulate_start) begin
          state_next = ACTIVE;
        end
      end
      ACTIVE: begin
        if (abort_now) begin
          state_next = ABORT_FLUSH;
        end
        else if (request_final) begin
          state_next = COMPLETING;
        end
      end
      COMPLETING: begin
        if (~pipe_busy) begin
          state_next = IDLE;
        end
      end
      ABORT_FLUSH: begin
        if (~pipe_busy) begin
          state_next = ABORT_SWEEP;
        end
      end
      ABORT_SWEEP: begin
        if (sweep_last) begin
          state_next = IDLE;
        end
      end
      default: begin
        state_next = RESET_SWEEP;
      end
    endcase
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      state <= RESET_SWEEP;
    end
    else begin
      state <= state_next;
    end
  end

  // Open probe record
  // A reset is alone when a beat has been accepted since the other domain's last reset, and a beat
  // taken on an edge where a reset acts counts before that reset. A reset alone leaves the record and
  // any drop. Both resets with no beat between them, together or in either order, clear the record
  // and end every drop, so the next beat starts a probe. The flags are settled by whichever reset
  // comes first at power-up, so the second one settles the record.
  logic beat_since_core_reset;
  logic beat_since_cfg_reset;

  always_ff @(posedge clk) begin
    if (reset) begin
      beat_since_core_reset <= 1'b0;
    end
    else if (beat_accept) begin
      beat_since_core_reset <= 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (cfg_reset) begin
      beat_since_cfg_reset <= 1'b0;
    end
    else if (beat_accept) begin
      beat_since_cfg_reset <= 1'b1;
    end
  end

  wire settle_by_cfg = cfg_reset & (reset | ~(beat_since_core_reset | beat_accept));
  wire settle_by_core = reset & ~(beat_since_cfg_reset | beat_accept);

  always_ff @(posedge clk) begin
    if (settle_by_cfg | settle_by_core) begin
      mid_probe <= 1'b0;
    end
    else if (beat_accept) begin
      mid_probe <= ~probe_tlast;
    end
  end

  // Resync and abort tail
  logic resync_next;
  logic abort_tail_next;

  always_comb begin
    resync_next = resync;
    abort_tail_next = abort_tail;
    if (beat_valid & beat_last) begin
      resync_next = 1'b0;
      abort_tail_next = 1'b0;
    end
    if (reset_sweep_end) begin
      resync_next = mid_probe;
    end
    if (abort_sweep_end) begin
      abort_tail_next = mid_probe;
    end
    if (settle_by_cfg) begin
      resync_next = 1'b0;
      abort_tail_next = 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      resync <= 1'b0;
      abort_tail <= 1'b0;
    end
    else begin
      resync <= resync_next;
      abort_tail <= abort_tail_next;
    end
  end

  // Stream ready
  // Ready is raised only for even cycles, so a beat taken in one is issued in the next and the
  // decision for the following slot already sees it. No second skid entry is needed.
  wire accepting_next = (state_next == ACTIVE) |
                        ((state == IDLE) & (state_next == IDLE) & (resync_next | abort_tail_next));

  always_ff @(posedge clk) begin
    if (reset) begin
      probe_tready <= 1'b0;
    end
    else begin
      probe_tready <= phase & accepting_next;
    end
  end

  // Scheduler responses
  always_ff @(posedge clk) begin
    if (reset) begin
      reset_sweep_end <= 1'b0;
      abort_sweep_end <= 1'b0;
      accumulator_ready <= 1'b0;
      abort_done <= 1'b0;
      accumulate_done <= 1'b0;
      probe_dropped <= 1'b0;
      probes_summed <= '0;
    end
    else begin
      reset_sweep_end <= (state == RESET_SWEEP) & sweep_last;
      abort_sweep_end <= (state == ABORT_SWEEP) & sweep_last;
      accumulator_ready <= accumulator_ready | reset_sweep_end;
      abort_done <= abort_sweep_end;
      accumulate_done <= (state == COMPLETING) & ~pipe_busy;
      probe_dropped <= other_probe_end;
      if (accumulate_start | accumulate_done | abort_done) begin
        probes_summed <= '0;
      end
      else if (probe_end) begin
        probes_summed <= probes_summed + 3'd1;
      end
    end
  end

  assign resync_active = resync;

  // Read-modify-write pipeline
  always_ff @(posedge clk) begin
    if (reset) begin
      read_pending <= 1'b0;
      read_returned <= 1'b0;
      sum_ready <= 1'b0;
    end
    else begin
      read_pending <= issue_summed;
      read_returned <= read_pending;
      sum_ready <= read_returned;
    end
  end

  logic [15:0] stage_i;
  logic [15:0] stage_q;
  logic [10:0] stage_index;
  logic        stage_excluded;
  logic        stage_bypass;
  logic        stage_clk;

  clock_gate stage_gate (
    .clk        (clk),
    .enable     (read_pending),
    .test_enable(scan_en),
    .gated_clk  (stage_clk)
  );

  // The beat ahead is in its sum cycle now, and its write lands one edge after this beat's read
  always_ff @(posedge stage_clk) begin
    stage_i <= beat_i;
    stage_q <= beat_q;
    stage_index <= beat_index;
    stage_excluded <= beat_excluded;
    stage_bypass <= sum_ready & (beat_index == stage_index);
  end

  logic [38:0] read_word;
  logic        read_clk;

  clock_gate read_gate (
    .clk        (clk),
    .enable     (read_returned),
    .test_enable(scan_en),
    .gated_clk  (read_clk)
  );

  always_ff @(posedge read_clk) begin
    read_word <= psum_read_data[request_bank];
  end

  // Saturating sum
  function automatic logic [18:0] add_saturate(logic [18:0] total, logic [15:0] sample);
    logic [19:0] wide;
    wide = {total[18], total} + {{4{sample[15]}}, sample};
    if (wide[19] != wide[18]) begin
      add_saturate = {wide[19], {18{~wide[19]}}};
    end
    else begin
      add_saturate = wide[18:0];
    end
  endfunction

  // Bypass copy of the last sum
  // A private copy of the word just written keeps the bank select out of the add's path.
  logic [38:0] last_sum;
  logic        last_sum_clk;

  clock_gate last_sum_gate (
    .clk        (clk),
    .enable     (sum_ready),
    .test_enable(scan_en),
    .gated_clk  (last_sum_clk)
  );

  always_ff @(posedge last_sum_clk) begin
    last_sum <= new_word;
  end

  wire [38:0] old_word = stage_bypass ? last_sum : read_word;

  wire [38:0] new_word = {old_word[38] | stage_excluded,
                          add_saturate(old_word[37:19], stage_q),
                          add_saturate(old_word[18:0], stage_i)};

  // Load pipeline
  logic load_pending;
  logic load_pending_bank;
  logic load_returned;
  logic load_returned_bank;
  logic load_clk;

  always_ff @(posedge clk) begin
    if (reset) begin
      load_pending <= 1'b0;
      load_returned <= 1'b0;
      load_valid <= 1'b0;
    end
    else begin
      load_pending <= load_read;
      load_returned <= load_pending;
      load_valid <= load_returned;
    end
  end

  always_ff @(posedge clk) begin
    load_pending_bank <= load_bank;
    load_returned_bank <= load_pending_bank;
  end

  clock_gate load_gate (
    .clk        (clk),
    .enable     (load_returned),
    .test_enable(scan_en),
    .gated_clk  (load_clk)
  );

  always_ff @(posedge load_clk) begin
    load_data <= psum_read_data[load_returned_bank];
  end

  // Bank ports
  for (genvar b = 0; b < 2; b++) begin : bank
    wire sweep_write = (state == RESET_SWEEP) | ((state == ABORT_SWEEP) & (request_bank == b));
    wire accumulate_read = issue_summed & (request_bank == b);
    wire accumulate_write = sum_ready & (request_bank == b);
    wire load_start = load_read & (load_bank == b);
    wire load_clear = load_pending & (load_pending_bank == b);
    wire write_next = sweep_write | accumulate_write | load_clear;
    wire address_load = sweep_write | accumulate_read | accumulate_write | load_start;

    logic [10:0] address;
    logic [38:0] write_data;
    logic        address_clk;
    logic        data_clk;

    always_ff @(posedge clk) begin
      if (reset) begin
        psum_chip_enable[b] <= 1'b0;
        psum_write_enable[b] <= 1'b0;
      end
      else begin
        psum_chip_enable[b] <= address_load | load_clear;
        psum_write_enable[b] <= write_next;
      end
    end

    clock_gate address_gate (
      .clk        (clk),
      .enable     (address_load),
      .test_enable(scan_en),
      .gated_clk  (address_clk)
    );

    always_ff @(posedge address_clk) begin
      if (sweep_write) begin
        address <= sweep_count;
      end
      else if (accumulate_read) begin
        address <= beat_index;
      end
      else if (accumulate_write) begin
        address <= stage_index;
      end
      else begin
        address <= load_index;
      end
    end

    clock_gate data_gate (
      .clk        (clk),
      .enable     (write_next),
      .test_enable(scan_en),
      .gated_clk  (data_clk)
    );

    always_ff @(posedge data_clk) begin
      write_data <= accumulate_write ? new_word : '0;
    end

    assign psum_address[b] = address;
    assign psum_write_data[b] = write_data;

    // Port owners
    // The scheduler keeps the load bank and the accumulation bank apart and the engine spaces its
    // reads, so no two owners ever drive one port in the same cycle.
    always @(posedge clk) begin
      if (~reset) begin
        assert (~(load_start & (sweep_write | accumulate_read | accumulate_write | load_clear)));
        assert (~(load_clear & (sweep_write | accumulate_read | accumulate_write)));
      end
    end
  end

  // Handshake rules
  always @(posedge clk) begin
    if (~reset) begin
      assert (~accumulate_start | ((state == IDLE) & accumulator_ready));
      assert (~accumulate_start | ((accumulate_probes != 3'd0) & (accumulate_probes <= 3'd4)));
      assert (~(load_read & load_pending));
    end
  end

endmodule
