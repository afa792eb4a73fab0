// Unit testbench of probe_accumulator against a beat-level scoreboard
module probe_accumulator_tb;

  // Clocks
  // cfg_clk changes with every rising clk edge, as the chip's divider gives it
  logic clk = 1'b0;
  logic cfg_clk = 1'b0;

  always begin
    #1;
    clk = 1'b1;
    cfg_clk = ~cfg_clk;
    #1;
    clk = 1'b0;
  end

  // Reset entry
  logic rst_n;
  logic reset;
  logic cfg_rst_n;
  logic cfg_reset;

  reset_pipe #(.DEPTH(2)) reset_entry (
    .clk    (clk),
    .reset_n(rst_n),
    .reset  (reset)
  );

  reset_pipe #(.DEPTH(2)) cfg_reset_entry (
    .clk    (cfg_clk),
    .reset_n(cfg_rst_n),
    .reset  (cfg_reset)
  );

  // Unit and banks
  logic             probe_tvalid;
  logic             probe_tready;
  logic [43:0]      probe_tdata;
  logic [7:0]       probe_tuser;
  logic             probe_tlast;
  logic             accumulate_start;
  logic             accumulate_bank;
  logic [7:0]       accumulate_modem;
  logic [2:0]       accumulate_probes;
  logic             accumulate_abort;
  logic             accumulate_done;
  logic             abort_done;
  logic [2:0]       probes_summed;
  logic             probe_dropped;
  logic             accumulator_ready;
  logic             resync_active;
  logic             load_read;
  logic             load_bank;
  logic [10:0]      load_index;
  logic             load_valid;
  logic [38:0]      load_data;
  logic [1:0]       psum_chip_enable;
  logic [1:0]       psum_write_enable;
  logic [1:0][10:0] psum_address;
  logic [1:0][38:0] psum_write_data;
  logic [1:0][38:0] psum_read_data;

  probe_accumulator dut (
    .clk              (clk),
    .reset            (reset),
    .cfg_reset        (cfg_reset),
    .scan_en          (1'b0),
    .probe_tvalid     (probe_tvalid),
    .probe_tready     (probe_tready),
    .probe_tdata      (probe_tdata),
    .probe_tuser      (probe_tuser),
    .probe_tlast      (probe_tlast),
    .accumulate_start (accumulate_start),
    .accumulate_bank  (accumulate_bank),
    .accumulate_modem (accumulate_modem),
    .accumulate_probes(accumulate_probes),
    .accumulate_abort (accumulate_abort),
    .accumulate_done  (accumulate_done),
    .abort_done       (abort_done),
    .probes_summed    (probes_summed),
    .probe_dropped    (probe_dropped),
    .accumulator_ready(accumulator_ready),
    .resync_active    (resync_active),
    .load_read        (load_read),
    .load_bank        (load_bank),
    .load_index       (load_index),
    .load_valid       (load_valid),
    .load_data        (load_data),
    .psum_chip_enable (psum_chip_enable),
    .psum_write_enable(psum_write_enable),
    .psum_address     (psum_address),
    .psum_write_data  (psum_write_data),
    .psum_read_data   (psum_read_data)
  );

  sram_2048x39 psum0 (
    .clk         (clk),
    .scan_en     (1'b0),
    .chip_enable (psum_chip_enable[0]),
    .write_enable(psum_write_enable[0]),
    .address     (psum_address[0]),
    .write_data  (psum_write_data[0]),
    .read_data   (psum_read_data[0])
  );

  sram_2048x39 psum1 (
    .clk         (clk),
    .scan_en     (1'b0),
    .chip_enable (psum_chip_enable[1]),
    .write_enable(psum_write_enable[1]),
    .address     (psum_address[1]),
    .write_data  (psum_write_data[1]),
    .read_data   (psum_read_data[1])
  );

  // Errors and counters
  int errors = 0;
  int cycle = 0;
  int beats_summed = 0;
  int bypass_uses = 0;
  int saturations = 0;
  int loads_checked = 0;

  always @(posedge clk) begin
    cycle <= cycle + 1;
  end

  function automatic void fail(string message);
    errors++;
    if (errors <= 40) begin
      $display("ERROR cycle %0d: %s", cycle, message);
    end
  endfunction

  // Beat stream
  typedef struct packed {
    logic [7:0]  modem;
    logic        last;
    logic        excluded;
    logic [10:0] index;
    logic [15:0] q;
    logic [15:0] i;
  } beat_t;

  beat_t stream[$];
  int    gap_percent = 30;
  bit    hold_stream = 1'b0;
  bit    beat_at_reset = 1'b0;
  bit    beat_at_cfg_reset = 1'b0;
  bit    send_one = 1'b0;
  beat_t presented;
  bit    took;

  function automatic void present_next();
    presented = stream.pop_front();
    probe_tdata = {presented.excluded, presented.index, presented.q, presented.i};
    probe_tuser = presented.modem;
    probe_tlast = presented.last;
    probe_tvalid = 1'b1;
  endfunction

  initial begin
    probe_tvalid = 1'b0;
    probe_tdata = '0;
    probe_tuser = '0;
    probe_tlast = 1'b0;
    forever begin
      @(negedge clk);
      if (probe_tvalid && took) begin
        probe_tvalid = 1'b0;
      end
      if (!probe_tvalid && !hold_stream && stream.size() > 0 && $urandom_range(99) >= gap_percent) begin
        present_next();
      end

      // One beat for the first edge of a reset that finds probe_tready high, then the sender pauses
      if (beat_at_reset && reset && probe_tready && !probe_tvalid && stream.size() > 0) begin
        present_next();
        beat_at_reset = 1'b0;
        hold_stream = 1'b1;
      end
      if (beat_at_cfg_reset && cfg_reset && probe_tready && !probe_tvalid && stream.size() > 0) begin
        present_next();
        beat_at_cfg_reset = 1'b0;
        hold_stream = 1'b1;
      end

      // One beat while the stream is held
      if (send_one && !probe_tvalid && stream.size() > 0) begin
        present_next();
        send_one = 1'b0;
      end
    end
  end

  function automatic logic [15:0] sample_value(int mode);
    case (mode)
      1: return $urandom_range(1) != 0 ? 16'h7fff : 16'h8000;
      2: return 16'h7fff;
      3: return 16'h8000;
      default: return 16'($urandom);
    endcase
  endfunction

  function automatic void push_beat(logic [7:0] modem, int index, logic last, int mode, int excluded_percent);
    beat_t x;
    x.modem = modem;
    x.last = last;
    x.excluded = $urandom_range(99) < excluded_percent;
    x.index = 11'(index);
    x.i = sample_value(mode);
    x.q = sample_value(mode);
    stream.push_back(x);
  endfunction

  function automatic void push_range(logic [7:0] modem, int first, int final_index, int mode, int excluded_percent);
    for (int k = first; k <= final_index; k++) begin
      push_beat(modem, k, k == final_index, mode, excluded_percent);
    end
  endfunction

  // A probe cut before its TLAST
  function automatic void push_cut(logic [7:0] modem, int first, int final_index);
    for (int k = first; k <= final_index; k++) begin
      push_beat(modem, k, 1'b0, 0, 0);
    end
  endfunction

  // Same subcarrier back to back, then alternating pairs, with extreme values
  function automatic void push_hazards(logic [7:0] modem, int count);
    for (int n = 0; n < count; n++) begin
      int k = $urandom_range(2047);
      int j = $urandom_range(2047);
      int mode = $urandom_range(3);
      for (int r = 0; r < 6; r++) begin
        push_beat(modem, k, 1'b0, mode, 1);
      end
      for (int r = 0; r < 6; r++) begin
        push_beat(modem, r[0] ? j : k, 1'b0, mode, 1);
      end
    end
    push_beat(modem, $urandom_range(2047), 1'b1, 0, 0);
  endfunction

  // Reference state
  typedef enum {
    REF_SWEEP,
    REF_IDLE,
    REF_ACTIVE,
    REF_COMPLETE,
    REF_ABORTING
  } ref_state_t;

  logic [38:0] model [2][2048];
  ref_state_t  ref_state = REF_SWEEP;
  int          ref_bank;
  logic [7:0]  ref_modem;
  int          ref_probes;
  int          ref_summed;
  bit          ref_resync;
  bit          ref_abort_tail;
  bit          ref_mid_probe = 1'b0;
  bit          ref_record_known = 1'b0;
  int          dropped_expected = 0;
  int          dropped_seen = 0;
  int          done_seen = 0;
  int          abort_done_seen = 0;
  bit          pending_valid = 1'b0;
  beat_t       pending;
  bit          took_before = 1'b0;
  logic        reset_before = 1'b0;
  int          reset_edge_beats = 0;
  logic        cfg_reset_before = 1'b0;
  int          cfg_reset_edges = 0;
  int          cfg_reset_beats = 0;
  int          cfg_first_edge_beats = 0;
  int          last_beat_cfg_reset_edge = 0;
  int          beats_on_last_cfg_reset_edge = 0;
  int          beats_after_cfg_reset_edge = 0;

  // Beats since each domain's last reset. Both start set, so that the first reset at power-up
  // is taken as alone and the record stays unknown until the other reset has acted.
  bit          beat_since_core_reset = 1'b1;
  bit          beat_since_cfg_reset = 1'b1;

  // The unit's state is random until its first core reset has acted, so nothing is judged
  // before then. The pin has been low for six edges once the unit's outputs show the reset.
  bit          armed = 1'b0;
  int          core_pin_low_edges = 0;

  function automatic logic [18:0] saturate_add(logic [18:0] total, logic [15:0] sample);
    int wide = int'($signed(total)) + int'($signed(sample));
    if (wide > 262143) begin
      saturations++;
      return 19'h3ffff;
    end
    if (wide < -262144) begin
      saturations++;
      return 19'h40000;
    end
    return 19'(wide);
  endfunction

  function automatic logic [38:0] bank_word(int b, int k);
    return b == 0 ? psum0.ram.mem[k] : psum1.ram.mem[k];
  endfunction

  function automatic void compare_bank(int b, string where);
    int mismatches = 0;
    for (int k = 0; k < 2048; k++) begin
      if (bank_word(b, k) !== model[b][k]) begin
        if (mismatches < 3) begin
          fail($sformatf("%s: bank %0d word %0d is %h, expected %h", where, b, k, bank_word(b, k), model[b][k]));
        end
        mismatches++;
      end
    end
    if (mismatches > 3) begin
      fail($sformatf("%s: bank %0d has %0d wrong words", where, b, mismatches));
    end
  endfunction

  function automatic void clear_model(int b);
    for (int k = 0; k < 2048; k++) begin
      model[b][k] = '0;
    end
  endfunction

  // A beat is judged in the cycle after it was taken, with that cycle's abort, as the unit issues it
  function automatic void judge(beat_t x);
    bit discarding = ref_resync || ref_abort_tail;
    if (ref_state == REF_ACTIVE && !discarding) begin
      if (x.modem == ref_modem) begin
        logic [38:0] w = model[ref_bank][x.index];
        w[18:0] = saturate_add(w[18:0], x.i);
        w[37:19] = saturate_add(w[37:19], x.q);
        w[38] = w[38] | x.excluded;
        model[ref_bank][x.index] = w;
        beats_summed++;
        if (x.last) begin
          ref_summed++;
          if (ref_summed == ref_probes) begin
            ref_state = REF_COMPLETE;
          end
        end
      end
      else if (x.last) begin
        dropped_expected++;
      end
    end
    else if (discarding) begin
      if (x.last) begin
        ref_resync = 1'b0;
        ref_abort_tail = 1'b0;
      end
    end
    else if (ref_state != REF_ABORTING) begin
      fail($sformatf("beat for subcarrier %0d taken with no request (state %s)", x.index, ref_state.name()));
    end
  endfunction

  // Both resets with no beat between them
  function automatic void clear_record();
    ref_mid_probe = 1'b0;
    ref_record_known = 1'b1;
    ref_resync = 1'b0;
    ref_abort_tail = 1'b0;
  endfunction

  always @(posedge clk) begin
    core_pin_low_edges = rst_n ? 0 : core_pin_low_edges + 1;
    if (core_pin_low_edges >= 6) begin
      armed = 1'b1;
    end
    reset_before <= reset;
    cfg_reset_before <= cfg_reset;
    took = probe_tvalid && probe_tready;
    cfg_reset_edges = cfg_reset ? cfg_reset_edges + 1 : 0;

    if (armed) begin
      // Beats at the end of a cfg reset
      if (cfg_reset_before && !cfg_reset) begin
        if (took_before) begin
          beats_on_last_cfg_reset_edge++;
        end
        if (took) begin
          beats_after_cfg_reset_edge++;
        end
      end

      // Handshake rules
      if (took && took_before) begin
        fail("beats taken in two consecutive cycles");
      end
      took_before = took;
      if (took && reset && !reset_before) begin
        reset_edge_beats++;
      end
      if (took) begin
        last_beat_cfg_reset_edge = cfg_reset_edges;
        if (cfg_reset) begin
          cfg_reset_beats++;
        end
        if (cfg_reset_edges == 1) begin
          cfg_first_edge_beats++;
        end
      end
      // The abort's sweep is over in the cycle that shows abort_done, and with a drop under way
      // the unit can take a beat on that edge
      if (probe_tready && ((reset && reset_before) || ref_state == REF_SWEEP || (ref_state == REF_ABORTING && !abort_done))) begin
        fail($sformatf("probe_tready high in state %s", ref_state.name()));
      end
      if (dut.sum_ready && dut.stage_bypass) begin
        bypass_uses++;
      end

      // A beat taken on an edge at which a reset acts counts before that reset
      if (took) begin
        beat_since_core_reset = 1'b1;
        beat_since_cfg_reset = 1'b1;
      end

      if (reset) begin
        ref_state = REF_SWEEP;
        ref_resync = 1'b0;
        ref_abort_tail = 1'b0;
        ref_summed = 0;
        pending_valid = 1'b0;
        clear_model(0);
        clear_model(1);
        if (accumulator_ready && reset_before) begin
          fail("accumulator_ready high during reset");
        end

        if (took) begin
          ref_mid_probe = !probe_tlast;
        end
        if (!beat_since_cfg_reset) begin
          clear_record();
        end
        beat_since_core_reset = 1'b0;
      end
      else begin
        if (ref_state == REF_SWEEP && accumulator_ready) begin
          compare_bank(0, "after the reset sweep");
          compare_bank(1, "after the reset sweep");
          // The bench sends no beat while the record is unknown
          ref_resync = ref_record_known && ref_mid_probe;
          ref_state = REF_IDLE;
        end

        if (accumulate_abort && ref_state == REF_ACTIVE) begin
          ref_state = REF_ABORTING;
          clear_model(ref_bank);
        end

        if (pending_valid) begin
          judge(pending);
        end
        pending_valid = took;
        pending = {probe_tuser, probe_tlast, probe_tdata[43], probe_tdata[42:32], probe_tdata[31:16], probe_tdata[15:0]};

        if (accumulate_start) begin
          if (ref_state != REF_IDLE) begin
            fail("accumulate_start outside idle");
          end
          ref_state = REF_ACTIVE;
          ref_bank = int'(accumulate_bank);
          ref_modem = accumulate_modem;
          ref_probes = int'(accumulate_probes);
          ref_summed = 0;
        end

        if (accumulate_done) begin
          done_seen++;
          if (ref_state != REF_COMPLETE) begin
            fail($sformatf("accumulate_done in state %s", ref_state.name()));
          end
          compare_bank(ref_bank, "at accumulate_done");
          ref_state = REF_IDLE;
        end

        if (abort_done) begin
          abort_done_seen++;
          if (ref_state != REF_ABORTING) begin
            fail($sformatf("abort_done in state %s", ref_state.name()));
          end
          compare_bank(ref_bank, "at abort_done");
          ref_abort_tail = ref_mid_probe;
          ref_state = REF_IDLE;
        end

        if (probe_dropped) begin
          dropped_seen++;
        end

        // Updated last, since a beat taken with abort_done must not set the abort's tail
        if (took) begin
          ref_mid_probe = !probe_tlast;
        end
      end
    end

    // The cfg reset is handled also before the core's first reset, for the power-up orders
    if (cfg_reset) begin
      if (!beat_since_core_reset) begin
        clear_record();
      end
      beat_since_cfg_reset = 1'b0;
    end
  end

  // Engine side: load reads every second cycle
  int    load_due[$];
  int    load_word_bank[$];
  int    load_word_index[$];
  int    load_check_bank;
  int    load_check_index;
  int    load_mismatches = 0;

  always @(posedge clk) begin
    if (reset || !armed) begin
      load_due.delete();
      load_word_bank.delete();
      load_word_index.delete();
    end
    else begin
      if (load_valid) begin
        if (load_due.size() == 0 || load_due[0] != cycle) begin
          fail("load_valid without a read three cycles earlier");
        end
        else begin
          load_check_bank = load_word_bank.pop_front();
          load_check_index = load_word_index.pop_front();
          void'(load_due.pop_front());
          if (load_data !== model[load_check_bank][load_check_index]) begin
            load_mismatches++;
            if (load_mismatches <= 3) begin
              fail($sformatf("load of bank %0d word %0d gave %h, expected %h", load_check_bank, load_check_index,
                             load_data, model[load_check_bank][load_check_index]));
            end
          end
          model[load_check_bank][load_check_index] = '0;
          loads_checked++;
        end
      end
      else if (load_due.size() > 0 && load_due[0] <= cycle) begin
        fail("load_valid missing three cycles after load_read");
        void'(load_due.pop_front());
        void'(load_word_bank.pop_front());
        void'(load_word_index.pop_front());
      end
      if (load_read) begin
        load_due.push_back(cycle + 3);
        load_word_bank.push_back(int'(load_bank));
        load_word_index.push_back(int'(load_index));
      end
    end
  end

  // The engine is reset with the core, so the load stops at a reset
  task automatic load_whole_bank(int b);
    load_mismatches = 0;
    for (int k = 0; k < 2048 && rst_n && !reset; k++) begin
      @(negedge clk);
      load_read = 1'b1;
      load_bank = 1'(b);
      load_index = 11'(k);
      @(negedge clk);
      load_read = 1'b0;
    end
    repeat (6) @(negedge clk);
    if (load_mismatches > 3) begin
      fail($sformatf("load of bank %0d gave %0d wrong words", b, load_mismatches));
    end
  endtask

  // Scheduler side
  // Waits count from the request or abort, since a load may run while the pulse goes by
  int done_target = 0;
  int abort_target = 0;

  task automatic start_request(int b, logic [7:0] modem, int probes);
    @(negedge clk);
    accumulate_start = 1'b1;
    accumulate_bank = 1'(b);
    accumulate_modem = modem;
    accumulate_probes = 3'(probes);
    done_target = done_seen + 1;
    @(negedge clk);
    accumulate_start = 1'b0;
  endtask

  task automatic abort_request();
    @(negedge clk);
    accumulate_abort = 1'b1;
    abort_target = abort_done_seen + 1;
    done_target = done_target - 1;
    @(negedge clk);
    accumulate_abort = 1'b0;
  endtask

  task automatic wait_ready();
    int n = 0;
    while (!accumulator_ready && n < 2200) begin
      @(negedge clk);
      n++;
    end
    if (!accumulator_ready) begin
      fail("timed out waiting for accumulator_ready");
    end
  endtask

  task automatic wait_done();
    int n = 0;
    while (done_seen < done_target && n < 40000) begin
      @(negedge clk);
      n++;
    end
    if (done_seen < done_target) begin
      fail($sformatf("timed out waiting for accumulate_done (unit state %s, scoreboard %s, %0d of %0d probes, %0d beats queued)",
                     dut.state.name(), ref_state.name(), ref_summed, ref_probes, stream.size()));
    end
  endtask

  task automatic wait_abort_done();
    int n = 0;
    while (abort_done_seen < abort_target && n < 10000) begin
      @(negedge clk);
      n++;
    end
    if (abort_done_seen < abort_target) begin
      fail($sformatf("timed out waiting for abort_done (unit state %s, scoreboard %s)", dut.state.name(), ref_state.name()));
    end
  endtask

  task automatic wait_stream_idle();
    int n = 0;
    while ((stream.size() > 0 || probe_tvalid) && n < 40000) begin
      @(negedge clk);
      n++;
    end
    // Queued beats are dropped on a time-out so that they do not run into the next case
    if (stream.size() > 0 || probe_tvalid) begin
      fail($sformatf("timed out waiting for the stream to drain (%0d beats queued)", stream.size()));
      stream.delete();
    end
    repeat (8) @(negedge clk);
  endtask

  task automatic core_reset();
    @(negedge clk);
    rst_n = 1'b0;
    repeat (16) @(negedge clk);
    rst_n = 1'b1;
  endtask

  task automatic cfg_reset_pulse();
    @(negedge clk);
    cfg_rst_n = 1'b0;
    repeat (16) @(negedge clk);
    cfg_rst_n = 1'b1;
  endtask

  task automatic wait_cfg_reset_end();
    while (cfg_reset) begin
      @(negedge clk);
    end
    repeat (2) @(negedge clk);
  endtask

  task automatic both_resets();
    @(negedge clk);
    rst_n = 1'b0;
    cfg_rst_n = 1'b0;
    repeat (16) @(negedge clk);
    rst_n = 1'b1;
    cfg_rst_n = 1'b1;
  endtask

  // A failed case leaves the unit, the sender and the scoreboard apart, so all three start
  // again from both resets before the next case
  int case_errors = 0;

  task automatic end_case(string name);
    wait_stream_idle();
    if (errors > case_errors) begin
      $display("CASE FAIL %s: %0d failed checks", name, errors - case_errors);
      stream.delete();
      hold_stream = 1'b0;
      beat_at_reset = 1'b0;
      beat_at_cfg_reset = 1'b0;
      send_one = 1'b0;
      @(negedge clk);
      probe_tvalid = 1'b0;
      both_resets();
      wait_ready();
      done_target = done_seen;
    end
    case_errors = errors;
  endtask

  task automatic check_resync(bit expected, string where);
    wait_ready();
    @(negedge clk);
    if (resync_active != expected) begin
      fail($sformatf("%s: resync_active %0d after the sweep, expected %0d", where, resync_active, expected));
    end
  endtask

  task automatic check_summed(int expected, string where);
    if (int'(probes_summed) != expected) begin
      fail($sformatf("%s: probes_summed %0d, expected %0d", where, probes_summed, expected));
    end
  endtask

  task automatic check_bank_zero(int b, string where);
    for (int k = 0; k < 2048; k++) begin
      if (bank_word(b, k) !== '0) begin
        fail($sformatf("%s: bank %0d word %0d not cleared", where, b, k));
        break;
      end
    end
  endtask

  // Power-up in the order named by +power_up, from whatever state the registers hold
  string power_up_order = "together";

  task automatic power_up();
    void'($value$plusargs("power_up=%s", power_up_order));

    // A pin held high since before power-up has left its entry registers idle. Without this a
    // random entry state can raise a short reset of its own at time zero.
    if (power_up_order != "together") begin
      if (power_up_order == "cfg_then_core") begin
        reset_entry.entry = 2'b11;
        reset_entry.pipe = '0;
      end
      else begin
        cfg_reset_entry.entry = 2'b11;
        cfg_reset_entry.pipe = '0;
      end
    end

    case (power_up_order)
      "together": begin
        rst_n = 1'b0;
        cfg_rst_n = 1'b0;
        repeat (16) @(negedge clk);
        rst_n = 1'b1;
        cfg_rst_n = 1'b1;
      end
      "cfg_then_core": begin
        cfg_rst_n = 1'b0;
        repeat (16) @(negedge clk);
        cfg_rst_n = 1'b1;
        repeat (20) @(negedge clk);
        core_reset();
      end
      "core_then_cfg_in_sweep": begin
        rst_n = 1'b0;
        repeat (16) @(negedge clk);
        rst_n = 1'b1;
        repeat (400) @(negedge clk);
        cfg_reset_pulse();
      end
      "core_then_cfg_after_sweep": begin
        rst_n = 1'b0;
        repeat (16) @(negedge clk);
        rst_n = 1'b1;
        wait_ready();
        @(negedge clk);
        $display("power-up: resync_active %0d at the end of the sweep", resync_active);
        cfg_reset_pulse();
        if (resync_active) begin
          fail("power-up: resync_active still high after the cfg reset");
        end
      end
      default: begin
        $fatal(1, "FAIL probe_accumulator: unknown power-up order %s", power_up_order);
      end
    endcase
  endtask

  // Scenarios
  int earlier_edge_beats;
  int earlier_cfg_reset_beats;
  bit core_reset_alone;

  initial begin
    rst_n = 1'b1;
    cfg_rst_n = 1'b1;
    accumulate_start = 1'b0;
    accumulate_bank = 1'b0;
    accumulate_modem = '0;
    accumulate_probes = '0;
    accumulate_abort = 1'b0;
    load_read = 1'b0;
    load_bank = 1'b0;
    load_index = '0;
    for (int k = 0; k < 2048; k++) begin
      psum0.ram.mem[k] = {7'($urandom), $urandom};
      psum1.ram.mem[k] = {7'($urandom), $urandom};
    end

    // The unit's immediate assertions hold only once its core reset has acted
    $assertoff;
    fork
      begin
        wait (armed);
        $asserton;
      end
    join_none

    // Power-up sweep over random bank contents, then a probe that must be summed whole.
    // Where the order allows, the probe is raised during the sweep.
    power_up();
    push_range(8'h60, 0, 2047, 0, 1);
    if (power_up_order != "core_then_cfg_after_sweep") begin
      repeat (20) @(negedge clk);
      if (!probe_tvalid || accumulator_ready) begin
        fail("power-up: the first probe was not raised during the sweep");
      end
    end
    check_resync(1'b0, {"power-up, ", power_up_order});
    start_request(0, 8'h60, 1);
    wait_done();
    load_whole_bank(0);
    check_bank_zero(0, "after the power-up load");
    end_case({"power-up ", power_up_order});

    // Four probes with a dropped one, hazards, a partial probe and saturation
    start_request(0, 8'h21, 4);
    push_range(8'h21, 0, 2047, 0, 2);
    push_range(8'h33, 0, 300, 0, 0);
    gap_percent = 0;
    push_hazards(8'h21, 40);
    wait_stream_idle();
    check_summed(2, "after two probes");
    gap_percent = 30;
    push_range(8'h21, 74, 1973, 0, 0);
    gap_percent = 10;
    for (int n = 0; n < 30; n++) begin
      push_beat(8'h21, 5, 1'b0, 2, 0);
      push_beat(8'h21, 6, 1'b0, 3, 0);
    end
    push_beat(8'h21, 7, 1'b1, 1, 100);
    wait_done();
    gap_percent = 20;

    // Next modem into the other bank while the engine loads the first
    start_request(1, 8'h05, 2);
    for (int n = 0; n < 2; n++) begin
      for (int k = 0; k < 700; k++) begin
        push_beat(($urandom_range(9) == 0) ? 8'h06 : 8'h05, $urandom_range(2047), 1'b0, 0, 1);
      end
      push_beat(8'h05, 2047, 1'b1, 0, 0);
      push_range(8'h77, 10, 20, 0, 0);
    end
    load_whole_bank(0);
    check_bank_zero(0, "after the load");
    wait_done();
    load_whole_bank(1);
    check_bank_zero(1, "after the load");

    // Abort in mid-probe, then a new request in the same bank
    start_request(0, 8'h44, 3);
    push_range(8'h44, 0, 2047, 0, 0);
    push_range(8'h44, 0, 999, 0, 0);
    stream.pop_back();
    push_beat(8'h44, 999, 1'b0, 0, 0);
    wait_stream_idle();
    check_summed(1, "before the abort");
    hold_stream = 1'b1;
    push_range(8'h44, 1000, 2047, 0, 0);
    abort_request();
    repeat (20) @(negedge clk);
    hold_stream = 1'b0;
    wait_abort_done();
    start_request(0, 8'h44, 1);
    push_range(8'h44, 100, 200, 0, 0);
    wait_done();

    // Abort on a probe boundary while the other bank loads
    start_request(1, 8'h45, 2);
    push_range(8'h45, 0, 511, 0, 0);
    wait_stream_idle();
    fork
      abort_request();
      load_whole_bank(0);
    join
    wait_abort_done();
    start_request(1, 8'h45, 1);
    push_range(8'h45, 600, 700, 0, 0);
    wait_done();
    load_whole_bank(1);

    // Core reset alone in mid-probe with the sender still valid: resync drops the rest of the probe
    start_request(0, 8'h09, 2);
    push_range(8'h09, 0, 2047, 0, 0);
    push_range(8'h09, 0, 2047, 0, 0);
    fork
      load_whole_bank(1);
      begin
        repeat (1500) @(negedge clk);
        core_reset();
      end
    join
    if (accumulator_ready) begin
      fail("accumulator_ready high right after reset");
    end
    wait_ready();
    @(negedge clk);
    if (!resync_active) begin
      fail("no resync after a reset in mid-probe");
    end
    start_request(0, 8'h09, 1);
    wait_done();
    if (resync_active) begin
      fail("resync still active after the tail was dropped");
    end
    wait_stream_idle();

    // Reset with the stream idle: the first beat starts a probe
    core_reset();
    wait_ready();
    @(negedge clk);
    if (resync_active) begin
      fail("resync after a reset with probe_tvalid low");
    end
    start_request(1, 8'h10, 1);
    gap_percent = 0;
    push_hazards(8'h10, 30);
    wait_done();
    wait_stream_idle();
    gap_percent = 20;
    end_case("opening sequence");

    // Core reset alone while the sender pauses in mid-probe: the tail after the sweep is dropped
    start_request(0, 8'h50, 1);
    push_range(8'h50, 0, 899, 0, 0);
    stream.pop_back();
    push_beat(8'h50, 899, 1'b0, 0, 0);
    wait_stream_idle();
    check_summed(0, "before the reset in a pause");
    core_reset();
    check_resync(1'b1, "core reset in a paused probe");
    push_range(8'h50, 900, 2047, 0, 0);
    wait_stream_idle();
    if (resync_active) begin
      fail("resync still active after the paused probe's tail");
    end
    start_request(0, 8'h50, 1);
    push_range(8'h50, 0, 2047, 0, 0);
    wait_done();
    end_case("core reset in a paused probe");

    // A beat taken on the edge at which a core reset acts opens a probe.
    // The pin falls in a cycle with probe_tready high, and the reset acts four edges later, in
    // the next cycle of that parity, where the sender places the beat. In pass 1 a cfg reset
    // comes first at a probe boundary, and only the beat makes the core reset alone.
    for (int pass = 0; pass < 2; pass++) begin
      start_request(1, 8'h53, 2);
      push_range(8'h53, 0, 2047, 0, 0);
      wait_stream_idle();
      check_summed(1, "before the reset with a beat on its edge");
      if (pass == 1) begin
        cfg_reset_pulse();
        wait_cfg_reset_end();
      end
      hold_stream = 1'b1;
      beat_at_reset = 1'b1;
      push_range(8'h53, 0, 2047, 0, 0);
      earlier_edge_beats = reset_edge_beats;
      @(negedge clk);
      while (probe_tready) begin
        @(negedge clk);
      end
      core_reset();
      if (reset_edge_beats != earlier_edge_beats + 1) begin
        fail("no beat was taken on the reset's first edge");
      end
      check_resync(1'b1, "core reset with a first beat on its edge");
      start_request(1, 8'h53, 1);
      hold_stream = 1'b0;
      wait_stream_idle();
      push_range(8'h53, 0, 2047, 0, 0);
      wait_done();
      end_case(pass == 0 ? "core reset with a beat on its edge"
                         : "core reset after a cfg reset with a beat on its edge");
    end

    // Core reset alone between probes, with the next probe raised during the sweep and a cfg
    // reset alone in the probe before
    start_request(0, 8'h51, 2);
    push_range(8'h51, 0, 2047, 0, 0);
    repeat (1000) @(negedge clk);
    cfg_reset_pulse();
    wait_stream_idle();
    check_summed(1, "after a cfg reset alone in a probe");
    core_reset();
    repeat (1000) @(negedge clk);
    push_range(8'h51, 0, 2047, 0, 0);
    repeat (20) @(negedge clk);
    if (!probe_tvalid || accumulator_ready) begin
      fail("the next probe was not raised during the sweep");
    end
    check_resync(1'b0, "core reset between probes");
    start_request(0, 8'h51, 1);
    wait_done();
    end_case("core reset between probes");

    // Both resets in mid-probe with the sender holding TVALID: the rest of the cut probe and
    // the probe after it are both summed
    start_request(1, 8'h52, 2);
    push_range(8'h52, 0, 2047, 0, 0);
    push_range(8'h52, 0, 2047, 0, 0);
    repeat (1500) @(negedge clk);
    both_resets();
    check_resync(1'b0, "both resets in mid-probe");
    start_request(1, 8'h52, 2);
    wait_done();
    end_case("both resets in mid-probe");

    // Both resets between probes, with the stream idle and with the next probe raised during
    // the sweep: either way the next probe is summed whole
    start_request(0, 8'h54, 2);
    push_range(8'h54, 0, 2047, 0, 0);
    wait_stream_idle();
    check_summed(1, "before both resets between probes");
    both_resets();
    check_resync(1'b0, "both resets between probes, stream idle");
    start_request(0, 8'h54, 2);
    push_range(8'h54, 0, 2047, 0, 0);
    wait_stream_idle();
    check_summed(1, "after both resets between probes");
    both_resets();
    repeat (1000) @(negedge clk);
    push_range(8'h54, 0, 2047, 0, 0);
    repeat (20) @(negedge clk);
    if (!probe_tvalid || accumulator_ready) begin
      fail("both resets: the next probe was not raised during the sweep");
    end
    check_resync(1'b0, "both resets between probes, next probe raised in the sweep");
    start_request(0, 8'h54, 1);
    wait_done();
    end_case("both resets between probes");

    // Cfg reset alone in an open probe, then a core reset. With no beat after the cfg reset the
    // pair clears the record, and the rest of the probe is summed whole. In pass 1 the last beat
    // before the pause is taken while the cfg reset acts, so it still comes before that reset.
    // In pass 2 one beat is taken after the cfg reset, which makes the core reset alone, and the
    // rest is dropped in a resync.
    for (int pass = 0; pass < 3; pass++) begin
      start_request(1, 8'h55, 2);
      push_range(8'h55, 0, 2047, 0, 0);
      push_cut(8'h55, 0, 1199);
      if (pass != 1) begin
        wait_stream_idle();
        check_summed(1, "before a cfg reset in a paused probe");
        cfg_reset_pulse();
      end
      else begin
        while (stream.size() > 600) begin
          @(negedge clk);
        end
        earlier_cfg_reset_beats = cfg_reset_beats;
        fork
          cfg_reset_pulse();
          begin
            wait (cfg_reset);
            repeat (6) @(negedge clk);
            hold_stream = 1'b1;
          end
        join
        repeat (10) @(negedge clk);
        if (cfg_reset_beats == earlier_cfg_reset_beats || last_beat_cfg_reset_edge == 0) begin
          fail("the last beat before the pause was not taken during the cfg reset");
        end
        check_summed(1, "after a cfg reset in a running probe");
      end
      compare_bank(1, "after a cfg reset alone in a probe");
      hold_stream = 1'b1;
      push_range(8'h55, 1200, 2047, 0, 0);
      if (pass == 2) begin
        wait_cfg_reset_end();
        send_one = 1'b1;
        while (send_one || probe_tvalid) begin
          @(negedge clk);
        end
        if (last_beat_cfg_reset_edge != 0) begin
          fail("the beat after the cfg reset was taken while it acted");
        end
      end
      repeat (20) @(negedge clk);
      core_reset();
      check_resync(pass == 2, "cfg reset in an open probe, then a core reset");
      start_request(1, 8'h55, 1);
      hold_stream = 1'b0;
      if (pass == 2) begin
        push_range(8'h55, 0, 2047, 0, 0);
      end
      wait_done();
      load_whole_bank(1);
      case (pass)
        0: end_case("core reset after a cfg reset with no beat between clears the record");
        1: end_case("core reset after a cfg reset with a beat taken during it clears the record");
        default: end_case("core reset after a cfg reset with one beat between keeps the record");
      endcase
    end

    // One beat taken around the last edge of a cfg reset that follows a core reset, then a
    // second core reset. A beat taken while the cfg reset acts comes before that reset, so the
    // pair clears the record. A beat taken after it makes the second core reset alone, and the
    // rest is dropped. The core reset before each pass is released on either phase of cfg_clk,
    // which sets the parity of the unit's beat cycles against the cfg reset's edges.
    beats_on_last_cfg_reset_edge = 0;
    beats_after_cfg_reset_edge = 0;
    for (int pass = 0; pass < 8; pass++) begin
      @(negedge clk);
      if (cfg_clk != pass[0]) begin
        @(negedge clk);
      end
      core_reset();
      wait_ready();

      start_request(0, 8'h59, 1);
      hold_stream = 1'b1;
      push_cut(8'h59, 0, 0);
      push_range(8'h59, 1, 2047, 0, 0);
      push_range(8'h59, 0, 2047, 0, 0);
      fork
        cfg_reset_pulse();
        begin
          wait (cfg_reset);
          repeat (13 + pass / 2) @(posedge clk);
          send_one = 1'b1;
        end
      join
      while (send_one || probe_tvalid) begin
        @(negedge clk);
      end
      repeat (20) @(negedge clk);

      core_reset_alone = last_beat_cfg_reset_edge == 0;
      core_reset();
      check_resync(core_reset_alone, $sformatf("beat at the end of a cfg reset, pass %0d", pass));
      start_request(0, 8'h59, core_reset_alone ? 1 : 2);
      hold_stream = 1'b0;
      wait_done();
      load_whole_bank(0);
      end_case($sformatf("beat at the end of a cfg reset, pass %0d", pass));
    end
    if (beats_on_last_cfg_reset_edge == 0 || beats_after_cfg_reset_edge == 0) begin
      fail($sformatf("beats at the end of a cfg reset: %0d on its last edge, %0d on the edge after",
                     beats_on_last_cfg_reset_edge, beats_after_cfg_reset_edge));
    end
    end_case("beats on both sides of a cfg reset's end");

    // Cfg reset alone during a resync: the drop goes on to the cut probe's TLAST
    start_request(0, 8'h56, 2);
    push_range(8'h56, 0, 2047, 0, 0);
    push_cut(8'h56, 0, 899);
    wait_stream_idle();
    check_summed(1, "before a core reset in a paused probe");
    core_reset();
    check_resync(1'b1, "core reset in a paused probe, before a cfg reset");
    push_cut(8'h56, 900, 1199);
    wait_stream_idle();
    if (!resync_active) begin
      fail("resync ended before the cut probe's TLAST");
    end
    cfg_reset_pulse();
    wait_cfg_reset_end();
    if (!resync_active) begin
      fail("resync ended by a cfg reset alone");
    end
    push_range(8'h56, 1200, 2047, 0, 0);
    wait_stream_idle();
    if (resync_active) begin
      fail("resync still active after the cut probe's TLAST");
    end
    start_request(0, 8'h56, 1);
    push_range(8'h56, 0, 2047, 0, 0);
    wait_done();
    end_case("cfg reset alone during a resync keeps the drop to the TLAST");

    // Cfg reset after a core reset in a paused probe, with no beat between: the resync ends
    // and the next probe is summed whole
    start_request(1, 8'h5a, 2);
    push_range(8'h5a, 0, 2047, 0, 0);
    push_cut(8'h5a, 0, 699);
    wait_stream_idle();
    check_summed(1, "before a core reset and a cfg reset in its resync");
    core_reset();
    check_resync(1'b1, "core reset in a paused probe, before a cfg reset in its resync");
    repeat (100) @(negedge clk);
    cfg_reset_pulse();
    wait_cfg_reset_end();
    if (resync_active) begin
      fail("resync_active still high after a core reset and a cfg reset with no beat between");
    end
    start_request(1, 8'h5a, 1);
    push_range(8'h5a, 0, 2047, 0, 0);
    wait_done();
    load_whole_bank(1);
    end_case("cfg reset after a core reset with no beat between ends the resync");

    // Core reset alone in a paused probe, then a cfg reset during the sweep with no beat
    // between: no resync, and the rest of the probe, raised during the sweep, is summed whole
    start_request(1, 8'h57, 2);
    push_range(8'h57, 0, 2047, 0, 0);
    push_cut(8'h57, 0, 899);
    wait_stream_idle();
    check_summed(1, "before a core reset and a cfg reset in its sweep");
    core_reset();
    repeat (400) @(negedge clk);
    cfg_reset_pulse();
    push_range(8'h57, 900, 2047, 0, 0);
    repeat (20) @(negedge clk);
    if (!probe_tvalid || accumulator_ready) begin
      fail("cfg reset in the sweep: the rest was not raised during the sweep");
    end
    check_resync(1'b0, "core reset in a paused probe, cfg reset in its sweep");
    start_request(1, 8'h57, 1);
    wait_done();
    end_case("core reset in a paused probe, cfg reset in its sweep");

    // Core reset alone in a paused probe, then a cfg reset with a beat of the resync on its first
    // edge. That beat comes before the cfg reset, so the cfg reset is alone and the drop goes on
    // to the TLAST. The core reset is released on either phase of cfg_clk. Where the beat can
    // only land on a later edge, the cfg reset has ended the resync by then and the beat starts
    // a probe.
    cfg_first_edge_beats = 0;
    for (int pass = 0; pass < 2; pass++) begin
      start_request(0, 8'h5c, 2);
      push_range(8'h5c, 0, 2047, 0, 0);
      push_cut(8'h5c, 0, 799);
      wait_stream_idle();
      check_summed(1, "before a core reset and a cfg reset with a beat on its edge");
      @(negedge clk);
      if (cfg_clk != pass[0]) begin
        @(negedge clk);
      end
      core_reset();
      check_resync(1'b1, "core reset in a paused probe, before a cfg reset with a beat on its edge");
      start_request(0, 8'h5c, 2);
      hold_stream = 1'b1;
      beat_at_cfg_reset = 1'b1;
      push_cut(8'h5c, 800, 800);
      push_range(8'h5c, 801, 2047, 0, 0);
      push_range(8'h5c, 0, 2047, 0, 0);
      cfg_reset_pulse();
      wait_cfg_reset_end();
      if (beat_at_cfg_reset) begin
        fail("no beat was taken during the cfg reset");
        beat_at_cfg_reset = 1'b0;
      end
      $display("cfg reset after a core reset, pass %0d: beat on edge %0d of the cfg reset", pass,
               last_beat_cfg_reset_edge);
      if (last_beat_cfg_reset_edge == 1) begin
        if (!resync_active) begin
          fail("resync ended by a cfg reset with a beat on its first edge");
        end
        push_range(8'h5c, 0, 2047, 0, 0);
      end
      else if (resync_active) begin
        fail("resync_active still high after a cfg reset that acted before the beat");
      end
      hold_stream = 1'b0;
      wait_done();
      load_whole_bank(0);
      end_case($sformatf("beat on the first edge of a cfg reset after a core reset, pass %0d", pass));
    end
    if (cfg_first_edge_beats == 0) begin
      fail("no beat was taken on the first edge of a cfg reset");
    end
    end_case("beat on the first edge of a cfg reset after a core reset");

    // Cfg reset alone during an abort's sweep: the rest of the cut probe is dropped after the
    // sweep, and the probe after it is summed
    start_request(0, 8'h58, 3);
    push_range(8'h58, 0, 2047, 0, 0);
    push_cut(8'h58, 0, 999);
    wait_stream_idle();
    check_summed(1, "before an abort in a paused probe");
    abort_request();
    repeat (200) @(negedge clk);
    cfg_reset_pulse();
    wait_abort_done();
    start_request(0, 8'h58, 1);
    push_range(8'h58, 1000, 2047, 0, 0);
    push_range(8'h58, 0, 2047, 0, 0);
    wait_done();
    load_whole_bank(0);
    check_bank_zero(0, "after the load");
    end_case("cfg reset alone in an abort's sweep keeps the abort drop");

    // Core reset alone in a paused probe, an abort of a request started during the resync, and
    // a cfg reset after the abort's sweep with no beat since the core reset. The pair ends both
    // drops and the next probe is summed whole.
    start_request(1, 8'h5b, 2);
    push_range(8'h5b, 0, 2047, 0, 0);
    push_cut(8'h5b, 0, 1099);
    wait_stream_idle();
    check_summed(1, "before a core reset, an abort and a cfg reset");
    core_reset();
    check_resync(1'b1, "core reset in a paused probe, before an abort");
    start_request(1, 8'h5b, 3);
    repeat (20) @(negedge clk);
    abort_request();
    wait_abort_done();
    repeat (20) @(negedge clk);
    cfg_reset_pulse();
    wait_cfg_reset_end();
    if (resync_active) begin
      fail("resync_active still high after a cfg reset with no beat since the core reset");
    end
    start_request(1, 8'h5b, 1);
    push_range(8'h5b, 0, 2047, 0, 0);
    wait_done();
    load_whole_bank(1);
    check_bank_zero(1, "after the load");
    end_case("cfg reset after an abort's sweep ends the abort drop");

    // One beat of a new probe taken while a cfg reset acts opens the record like any other, so
    // an abort after it drops the rest of that probe. In pass 0 the cfg reset is alone. In pass
    // 1 it follows a core reset with no beat between, and the beat is taken after its first edge.
    for (int pass = 0; pass < 2; pass++) begin
      if (pass == 0) begin
        start_request(1, 8'h5d, 3);
        push_range(8'h5d, 0, 2047, 0, 0);
        wait_stream_idle();
        check_summed(1, "before a cfg reset with a beat during it");
      end
      else begin
        core_reset();
        check_resync(1'b0, "core reset before a cfg reset with a beat during it");
        start_request(1, 8'h5d, 2);
      end
      hold_stream = 1'b1;
      push_cut(8'h5d, 0, 0);
      push_range(8'h5d, 1, 2047, 0, 0);
      fork
        cfg_reset_pulse();
        begin
          wait (cfg_reset);
          repeat (4) @(negedge clk);
          send_one = 1'b1;
        end
      join
      wait_cfg_reset_end();
      if (send_one || last_beat_cfg_reset_edge < 2) begin
        fail($sformatf("the beat was not taken after the first edge of the cfg reset (edge %0d)",
                       last_beat_cfg_reset_edge));
        send_one = 1'b0;
      end
      abort_request();
      wait_abort_done();
      start_request(1, 8'h5d, 1);
      hold_stream = 1'b0;
      push_range(8'h5d, 0, 2047, 0, 0);
      wait_done();
      load_whole_bank(1);
      check_bank_zero(1, "after the load");
      end_case(pass == 0 ? "beat during a cfg reset alone opens the record for an abort"
                         : "beat during a cfg reset after a core reset opens the record for an abort");
    end

    if (dropped_seen != dropped_expected) begin
      fail($sformatf("probe_dropped pulsed %0d times, expected %0d", dropped_seen, dropped_expected));
    end
    if (bypass_uses < 100 || saturations < 100 || loads_checked < 8000) begin
      fail($sformatf("weak coverage: %0d bypasses, %0d saturations, %0d loads", bypass_uses, saturations, loads_checked));
    end
    $display("cycles %0d, beats summed %0d, bypasses %0d, saturations %0d, loads %0d, dropped probes %0d",
             cycle, beats_summed, bypass_uses, saturations, loads_checked, dropped_seen);
    $display("beats on the last edge of a cfg reset %0d, on the edge after %0d", beats_on_last_cfg_reset_edge,
             beats_after_cfg_reset_edge);
    if (errors == 0) begin
      $display("PASS probe_accumulator");
      $finish;
    end
    else begin
      $fatal(1, "FAIL probe_accumulator: %0d errors", errors);
    end
  end

  initial begin
    #2000000;
    $fatal(1, "FAIL probe_accumulator: time-out");
  end

endmodule
