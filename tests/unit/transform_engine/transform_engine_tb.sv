// Unit testbench of transform_engine: solves back to back against the reference model
`timescale 1ns / 1ps

module transform_engine_tb;

  parameter int BUTTERFLIES = 2;
  parameter int LOAD_LATENCY = 3;
  parameter int SOLVES = 5;

  logic clk = 1'b0;
  always #1 clk = ~clk;

  int unsigned cycle = 0;
  always @(posedge clk)
    cycle <= cycle + 1;

  int errors = 0;

  // Unit
  logic         reset;
  logic         solve_start;
  logic         solve_bank;
  logic [2:0]   solve_probes;
  logic [10:0]  solve_window_start;
  logic [11:0]  solve_window_length;
  logic [7:0]   solve_denoise;
  logic         half_b_free;
  logic         load_done;
  logic         transform_done;
  logic         engine_idle;
  logic         twiddle_access;
  logic         twiddle_write;
  logic [7:0]   twiddle_index;
  logic [31:0]  twiddle_wdata;
  logic         twiddle_done;
  logic [31:0]  twiddle_rdata;
  logic         load_read;
  logic         load_bank;
  logic [10:0]  load_index;
  logic [38:0]  load_data;
  logic         load_valid;
  logic         result_read;
  logic [10:0]  result_index;
  logic [31:0]  result_data;
  logic         result_valid;
  logic [3:0]         wbuf_chip_enable;
  logic [3:0]         wbuf_write_enable;
  logic [3:0][7:0]    wbuf_address;
  logic [3:0][127:0]  wbuf_write_data;
  logic [3:0][127:0]  wbuf_read_data;
  logic         twid_chip_enable;
  logic         twid_write_enable;
  logic [7:0]   twid_address;
  logic [31:0]  twid_write_data;
  logic [31:0]  twid_read_data;

  transform_engine #(.BUTTERFLIES(BUTTERFLIES)) dut (
    .clk                 (clk),
    .reset               (reset),
    .scan_en             (1'b0),
    .solve_start         (solve_start),
    .solve_bank          (solve_bank),
    .solve_probes        (solve_probes),
    .solve_window_start  (solve_window_start),
    .solve_window_length (solve_window_length),
    .solve_denoise       (solve_denoise),
    .half_b_free         (half_b_free),
    .load_done           (load_done),
    .transform_done      (transform_done),
    .engine_idle         (engine_idle),
    .twiddle_access      (twiddle_access),
    .twiddle_write       (twiddle_write),
    .twiddle_index       (twiddle_index),
    .twiddle_wdata       (twiddle_wdata),
    .twiddle_done        (twiddle_done),
    .twiddle_rdata       (twiddle_rdata),
    .load_read           (load_read),
    .load_bank           (load_bank),
    .load_index          (load_index),
    .load_data           (load_data),
    .load_valid          (load_valid),
    .result_read         (result_read),
    .result_index        (result_index),
    .result_data         (result_data),
    .result_valid        (result_valid),
    .wbuf0_chip_enable   (wbuf_chip_enable[0]),
    .wbuf0_write_enable  (wbuf_write_enable[0]),
    .wbuf0_address       (wbuf_address[0]),
    .wbuf0_write_data    (wbuf_write_data[0]),
    .wbuf0_read_data     (wbuf_read_data[0]),
    .wbuf1_chip_enable   (wbuf_chip_enable[1]),
    .wbuf1_write_enable  (wbuf_write_enable[1]),
    .wbuf1_address       (wbuf_address[1]),
    .wbuf1_write_data    (wbuf_write_data[1]),
    .wbuf1_read_data     (wbuf_read_data[1]),
    .wbuf2_chip_enable   (wbuf_chip_enable[2]),
    .wbuf2_write_enable  (wbuf_write_enable[2]),
    .wbuf2_address       (wbuf_address[2]),
    .wbuf2_write_data    (wbuf_write_data[2]),
    .wbuf2_read_data     (wbuf_read_data[2]),
    .wbuf3_chip_enable   (wbuf_chip_enable[3]),
    .wbuf3_write_enable  (wbuf_write_enable[3]),
    .wbuf3_address       (wbuf_address[3]),
    .wbuf3_write_data    (wbuf_write_data[3]),
    .wbuf3_read_data     (wbuf_read_data[3]),
    .twid_chip_enable    (twid_chip_enable),
    .twid_write_enable   (twid_write_enable),
    .twid_address        (twid_address),
    .twid_write_data     (twid_write_data),
    .twid_read_data      (twid_read_data)
  );

  // Memories
  for (genvar m = 0; m < 4; m++) begin : buffers
    sram_model #(.WIDTH(128)) wbuf (
      .clk          (clk),
      .chip_enable  (wbuf_chip_enable[m]),
      .write_enable (wbuf_write_enable[m]),
      .address      (wbuf_address[m]),
      .write_data   (wbuf_write_data[m]),
      .read_data    (wbuf_read_data[m])
    );
  end

  sram_model #(.WIDTH(32)) twid (
    .clk          (clk),
    .chip_enable  (twid_chip_enable),
    .write_enable (twid_write_enable),
    .address      (twid_address),
    .write_data   (twid_write_data),
    .read_data    (twid_read_data)
  );

  // Case files from the runner
  logic [38:0] bank_words [SOLVES * 2048];
  logic [31:0] tables [SOLVES * 256];
  logic [33:0] settings [SOLVES];
  logic [31:0] expected [SOLVES * 2048];
  string       case_dir;
  string       case_files [4] = '{"banks.hex", "tables.hex", "expected.hex", "settings.hex"};

  initial begin
    if (!$value$plusargs("cases=%s", case_dir)) begin
      $display("FAIL no +cases directory");
      $finish;
    end
    // A missing case file would leave zeros, which the engine reproduces
    foreach (case_files[i]) begin
      int file;
      file = $fopen($sformatf("%s/%s", case_dir, case_files[i]), "r");
      if (file == 0) begin
        $display("FAIL transform_engine missing %s/%s", case_dir, case_files[i]);
        $finish;
      end
      $fclose(file);
    end
    $readmemh($sformatf("%s/banks.hex", case_dir), bank_words);
    $readmemh($sformatf("%s/tables.hex", case_dir), tables);
    $readmemh($sformatf("%s/expected.hex", case_dir), expected);
    $readmemh($sformatf("%s/settings.hex", case_dir), settings);
  end

  // Accumulator stand-in: fixed read latency, clear in the cycle after the read
  logic [38:0] bank_memory [2][2048];
  logic [38:0] return_data [LOAD_LATENCY];
  logic        return_valid [LOAD_LATENCY];
  logic        clear_pending = 1'b0;
  logic        clear_bank;
  logic [10:0] clear_index;
  int unsigned last_read = 0;
  logic        expected_bank;

  always @(posedge clk) begin
    if (clear_pending)
      bank_memory[clear_bank][clear_index] <= '0;
    clear_pending <= load_read;
    clear_bank <= load_bank;
    clear_index <= load_index;
    if (load_read) begin
      if (cycle - last_read < 2) begin
        $display("ERROR load_read at cycle %0d follows one at %0d", cycle, last_read);
        errors++;
      end
      if (load_bank != expected_bank) begin
        $display("ERROR load_bank %0d, bank %0d expected", load_bank, expected_bank);
        errors++;
      end
      last_read <= cycle;
    end
    return_valid[0] <= load_read;
    return_data[0] <= bank_memory[load_bank][load_index];
    for (int i = 1; i < LOAD_LATENCY; i++) begin
      return_valid[i] <= return_valid[i - 1];
      return_data[i] <= return_data[i - 1];
    end
  end

  assign load_valid = return_valid[LOAD_LATENCY - 1];
  assign load_data = load_valid ? return_data[LOAD_LATENCY - 1] : 39'h55_5555_5555;

  // Result reader: random gaps, fixed latency of two cycles
  int unsigned read_cycle [$];
  int          read_solve;
  int          read_count;

  always @(posedge clk) begin
    if (result_valid) begin
      int unsigned issued;
      issued = read_cycle.pop_front();
      if (cycle - issued != 2) begin
        $display("ERROR result latency %0d", cycle - issued);
        errors++;
      end
      if (result_data !== expected[read_solve * 2048 + read_count]) begin
        if (errors < 20)
          $display("ERROR solve %0d sample %0d: %08h, expected %08h", read_solve, read_count, result_data, expected[read_solve * 2048 + read_count]);
        errors++;
      end
      read_count <= read_count + 1;
    end
  end

  task automatic read_results(input int s);
    read_solve = s;
    read_count = 0;
    for (int n = 0; n < 2048; n++) begin
      result_read = 1'b1;
      result_index = 11'(n);
      read_cycle.push_back(cycle);
      step();
      result_read = 1'b0;
      // Solve 1 is read slowly, so that the next solve's stage 2 waits for half B
      if (s == 1)
        repeat (2) step();
      else if ($urandom_range(3) == 0)
        repeat ($urandom_range(3)) step();
    end
    repeat (4) step();
    if (read_count != 2048) begin
      $display("ERROR solve %0d returned %0d results", s, read_count);
      errors++;
    end
    half_b_free = 1'b1;
  endtask

  function automatic bit table_changes(input int s);
    for (int r = 0; r < 256; r++)
      if (tables[s * 256 + r] != tables[(s - 1) * 256 + r])
        return 1'b1;
    return 1'b0;
  endfunction

  // Stimulus changes just after a clock edge
  task automatic step();
    @(posedge clk);
    #0.1;
  endtask

  // Twiddle table through the host port
  task automatic program_table(input int s);
    for (int r = 0; r < 256; r++) begin
      twiddle_access = 1'b1;
      twiddle_write = 1'b1;
      twiddle_index = 8'(r);
      twiddle_wdata = tables[s * 256 + r];
      step();
      twiddle_access = 1'b0;
      while (!twiddle_done)
        step();
    end
    for (int n = 0; n < 8; n++) begin
      int r;
      r = $urandom_range(255);
      twiddle_access = 1'b1;
      twiddle_write = 1'b0;
      twiddle_index = 8'(r);
      step();
      twiddle_access = 1'b0;
      while (!twiddle_done)
        step();
      if (twiddle_rdata !== tables[s * 256 + r]) begin
        $display("ERROR twiddle %0d read back %08h", r, twiddle_rdata);
        errors++;
      end
    end
  endtask

  // Half B belongs to the reader until it is released
  always @(posedge clk) begin
    if (!half_b_free && ((wbuf_chip_enable[2] && wbuf_write_enable[2]) || (wbuf_chip_enable[3] && wbuf_write_enable[3]))) begin
      $display("ERROR half B written at cycle %0d while it is being read", cycle);
      errors++;
    end
  end

  // Phase timing from the engine's own stage register
  int unsigned stage_start [SOLVES][23];
  int          solve_index = 0;
  int unsigned threshold_wait [SOLVES];

  always @(posedge clk) begin
    if (dut.state == 2'd3 && dut.stage == 5'd11 && !dut.busy && !dut.threshold_ready)
      threshold_wait[solve_index]++;
    if (dut.state == 2'd2 && dut.unit == 0 && dut.phase == 0)
      stage_start[solve_index][dut.stage] = cycle;
  end

  // Solves
  int unsigned start_cycle [SOLVES];
  int unsigned load_cycle [SOLVES];
  int unsigned done_cycle [SOLVES];

  initial begin
    reset = 1'b1;
    solve_start = 1'b0;
    half_b_free = 1'b1;
    twiddle_access = 1'b0;
    result_read = 1'b0;
    repeat (10) step();
    reset = 1'b0;
    repeat (3) step();

    for (int s = 0; s < SOLVES; s++) begin
      if (s == 0 || table_changes(s))
        program_table(s);
      for (int n = 0; n < 2048; n++)
        bank_memory[s % 2][n] = bank_words[s * 2048 + n];
      expected_bank = 1'(s % 2);
      while (!engine_idle)
        step();
      solve_index = s;
      solve_start = 1'b1;
      solve_bank = 1'(s % 2);
      {solve_denoise, solve_window_length, solve_window_start, solve_probes} = settings[s];
      start_cycle[s] = cycle;
      step();
      solve_start = 1'b0;
      while (!load_done)
        step();
      load_cycle[s] = cycle;
      step();
      for (int n = 0; n < 2048; n++) begin
        if (bank_memory[s % 2][n] != '0) begin
          $display("ERROR bank word %0d not cleared", n);
          errors++;
          break;
        end
      end
      while (!transform_done)
        step();
      done_cycle[s] = cycle;
      half_b_free = 1'b0;
      fork
        read_results(s);
      join_none
      step();
    end
    wait fork;
    while (!half_b_free)
      step();

    for (int s = 0; s < SOLVES; s++) begin
      $display("CYCLES butterflies=%0d solve=%0d load=%0d wait=%0d inverse=%0d threshold=%0d forward=%0d total=%0d",
               BUTTERFLIES, s, load_cycle[s] - start_cycle[s], stage_start[s][2] - load_cycle[s],
               stage_start[s][12] - stage_start[s][2] - threshold_wait[s], threshold_wait[s],
               done_cycle[s] - stage_start[s][12], done_cycle[s] - start_cycle[s]);
    end
    if (errors == 0)
      $display("PASS transform_engine butterflies=%0d", BUTTERFLIES);
    else
      $display("FAIL transform_engine butterflies=%0d errors=%0d", BUTTERFLIES, errors);
    $finish;
  end

  initial begin
    #(2 * 400000);
    $display("FAIL transform_engine timeout");
    $finish;
  end

endmodule
