// Regularized inverse and compounder against the reference model, with a modelled engine, scheduler and MAC
module east_tb;

  localparam int N = 2048;
  localparam int BEATS = 1024;
  localparam int MAX_BEATS = 1100;
  localparam int RESET_KIND = 4;
  localparam int SET_CYCLE_LIMIT = 4500;

  logic clk = 1'b0;
  logic reset = 1'b1;

  always #5 clk = ~clk;

  // Stimulus
  logic        inverse_start = 1'b0;
  logic [31:0] inverse_lambda = '0;
  logic [7:0]  inverse_modem = '0;
  logic        coef_request_accepted = 1'b0;
  logic        coef_in_tvalid = 1'b0;
  logic [63:0] coef_in_tdata = '0;
  logic [7:0]  coef_in_tuser = '0;
  logic        coef_in_tlast = 1'b0;
  logic        coef_out_tready = 1'b0;
  logic        result_valid;
  logic [31:0] result_data;

  // Responses
  logic        result_read;
  logic [10:0] result_index;
  logic        inverse_reads_done;
  logic        gain_valid;
  logic        gain_ready;
  logic [47:0] gain_data;
  logic        coef_in_tready;
  logic        coef_out_tvalid;
  logic [63:0] coef_out_tdata;
  logic [7:0]  coef_out_tuser;
  logic        coef_out_tlast;
  logic        set_done;
  logic        set_error;

  regularized_inverse inverse (
    .clk(clk),
    .reset(reset),
    .scan_en(1'b0),
    .inverse_start(inverse_start),
    .inverse_lambda(inverse_lambda),
    .result_read(result_read),
    .result_index(result_index),
    .result_data(result_data),
    .result_valid(result_valid),
    .inverse_reads_done(inverse_reads_done),
    .gain_valid(gain_valid),
    .gain_ready(gain_ready),
    .gain_data(gain_data)
  );

  compounder compound (
    .clk(clk),
    .reset(reset),
    .scan_en(1'b0),
    .inverse_start(inverse_start),
    .inverse_modem(inverse_modem),
    .coef_request_accepted(coef_request_accepted),
    .gain_valid(gain_valid),
    .gain_ready(gain_ready),
    .gain_data(gain_data),
    .coef_in_tvalid(coef_in_tvalid),
    .coef_in_tready(coef_in_tready),
    .coef_in_tdata(coef_in_tdata),
    .coef_in_tuser(coef_in_tuser),
    .coef_in_tlast(coef_in_tlast),
    .coef_out_tvalid(coef_out_tvalid),
    .coef_out_tready(coef_out_tready),
    .coef_out_tdata(coef_out_tdata),
    .coef_out_tuser(coef_out_tuser),
    .coef_out_tlast(coef_out_tlast),
    .set_done(set_done),
    .set_error(set_error)
  );

  // Set data
  string       cases;
  logic [63:0] set_info [0:63];
  logic [31:0] channel [0:N-1];
  logic [47:0] expected_gain [0:N-1];
  logic [72:0] current [0:MAX_BEATS-1];
  logic [63:0] expected_beat [0:BEATS-1];
  int          current_count;
  int          ready_percent;
  int          valid_percent;
  int          failures = 0;
  longint      cycle = 0;

  task automatic load_set(input int index);
    $readmemh($sformatf("%s/set%0d_channel.hex", cases, index), channel);
    $readmemh($sformatf("%s/set%0d_gain.hex", cases, index), expected_gain);
    $readmemh($sformatf("%s/set%0d_current.hex", cases, index), current);
    $readmemh($sformatf("%s/set%0d_new.hex", cases, index), expected_beat);
  endtask

  task automatic fail(input string message);
    if (failures < 20) begin
      $display("FAIL cycle %0d: %s", cycle, message);
    end
    failures++;
  endtask

  always @(posedge clk) begin
    cycle <= cycle + 1;
  end

  // Transform engine result port
  int          result_latency;
  logic [32:0] result_line [0:15];
  int          next_read = 0;
  bit          reads_open = 1'b0;

  assign result_valid = result_line[result_latency - 1][32];
  assign result_data = result_line[result_latency - 1][31:0];

  always @(posedge clk) begin
    result_line[0] <= {result_read && !reset, channel[result_index]};
    for (int i = 1; i < 16; i++) begin
      result_line[i] <= reset ? 33'd0 : result_line[i - 1];
    end
    if (!reset && result_read) begin
      if (!reads_open || int'(result_index) != next_read) begin
        fail($sformatf("read of sample %0d, expected %0d", result_index, next_read));
      end
      next_read <= next_read + 1;
    end
  end

  // MAC, current set
  logic coef_in_tready_seen = 1'b0;
  int  beat_sent = 0;
  int  beat_limit = 0;
  bit  sending = 1'b0;

  always @(negedge clk) begin
    if (coef_in_tvalid && coef_in_tready_seen) begin
      coef_in_tvalid <= 1'b0;
    end
    if (sending && beat_sent < beat_limit && (!coef_in_tvalid || coef_in_tready_seen)
        && $urandom_range(1, 100) <= valid_percent) begin
      coef_in_tvalid <= 1'b1;
      {coef_in_tlast, coef_in_tuser, coef_in_tdata} <= current[beat_sent];
      beat_sent = beat_sent + 1;
    end
  end

  // Outputs are checked from the second cycle of a reset, since it acts on a clock edge
  int reset_cycles = 0;

  always @(posedge clk) begin
    reset_cycles <= reset ? reset_cycles + 1 : 0;
  end

  always @(posedge clk) begin
    coef_in_tready_seen <= coef_in_tready;
    if (reset && reset_cycles > 0 && coef_in_tready) begin
      fail("coef_in_tready high in reset");
    end
  end

  // MAC, new set
  int  beat_received = 0;
  int  gain_received = 0;
  int  errors_seen = 0;
  int  done_seen = 0;
  bit  checking = 1'b1;
  logic [7:0] modem;

  always @(negedge clk) begin
    coef_out_tready <= $urandom_range(1, 100) <= ready_percent;
  end

  always @(posedge clk) begin
    if (reset) begin
      if (reset_cycles > 0 && (coef_out_tvalid || gain_ready)) begin
        fail("coef_out_tvalid or gain_ready high in reset");
      end
    end else begin
      if (coef_out_tvalid && coef_out_tready) begin
        if (checking) begin
          if (beat_received >= BEATS) begin
            fail("beat after the end of the set");
          end else if (coef_out_tdata != expected_beat[beat_received] || coef_out_tuser != modem
                       || coef_out_tlast != (beat_received == BEATS - 1)) begin
            fail($sformatf("beat %0d: %h user %h last %0d, expected %h user %h", beat_received, coef_out_tdata,
                           coef_out_tuser, coef_out_tlast, expected_beat[beat_received], modem));
          end
        end
        beat_received <= beat_received + 1;
      end
      if (gain_valid && gain_ready) begin
        if (checking && gain_data != expected_gain[gain_received]) begin
          fail($sformatf("gain %0d: %h, expected %h", gain_received, gain_data, expected_gain[gain_received]));
        end
        gain_received <= gain_received + 1;
      end
      if (set_error) begin
        errors_seen <= errors_seen + 1;
      end
      if (set_done) begin
        done_seen <= done_seen + 1;
      end
    end
  end

  // Scheduler
  task automatic request_current_set();
    repeat ($urandom_range(0, 30)) @(negedge clk);
    coef_request_accepted <= 1'b1;
    sending = 1'b1;
    @(negedge clk);
    coef_request_accepted <= 1'b0;
  endtask

  task automatic start_set(input logic [31:0] lambda, input logic [7:0] set_modem);
    inverse_start <= 1'b1;
    inverse_lambda <= lambda;
    inverse_modem <= set_modem;
    modem = set_modem;
    next_read = 0;
    reads_open = 1'b1;
    @(negedge clk);
    inverse_start <= 1'b0;
  endtask

  initial begin
    int     set_count;
    int     kind;
    int     expect_error;
    longint started;
    longint gains_done;
    longint reads_done_at;

    if (!$value$plusargs("cases=%s", cases)) begin
      $display("FAIL no +cases directory");
      $finish;
    end
    if (!$value$plusargs("result_latency=%d", result_latency)) begin
      result_latency = 3;
    end
    if (!$value$plusargs("sets=%d", set_count)) begin
      set_count = 7;
    end
    begin
      int handle;
      handle = $fopen({cases, "/sets.hex"}, "r");
      if (handle == 0) begin
        $display("FAIL no sets in %s", cases);
        $display("0 passed, 1 failed");
        $finish;
      end
      $fclose(handle);
    end
    $readmemh({cases, "/sets.hex"}, set_info);
    for (int i = 0; i < 16; i++) begin
      result_line[i] = 33'd0;
    end

    repeat (20) @(negedge clk);
    reset <= 1'b0;
    repeat (5) @(negedge clk);

    for (int s = 0; s < set_count; s++) begin
      load_set(s);
      kind = int'(set_info[2 * s][6:4]);
      expect_error = int'(set_info[2 * s][7]);
      current_count = int'(set_info[2 * s][23:8]);
      ready_percent = int'(set_info[2 * s + 1][15:8]);
      valid_percent = int'(set_info[2 * s + 1][7:0]);
      beat_sent = 0;
      beat_limit = current_count;
      beat_received = 0;
      gain_received = 0;
      errors_seen = 0;
      done_seen = 0;
      checking = 1'b1;
      started = cycle;
      gains_done = 0;
      reads_done_at = 0;

      start_set(set_info[2 * s][63:32], set_info[2 * s][31:24]);
      fork
        request_current_set();
      join_none

      if (kind == RESET_KIND) begin
        // Core reset in mid-set, with the MAC still sending the rest of the interrupted set
        wait (beat_received >= 600);
        @(negedge clk);
        checking = 1'b0;
        reset <= 1'b1;
        reads_open = 1'b0;
        repeat (16) @(negedge clk);
        reset <= 1'b0;
        wait (beat_sent == beat_limit && !coef_in_tvalid);
        repeat (10) @(negedge clk);
        if (coef_out_tvalid || gain_valid) begin
          fail("output after reset without a set");
        end
        sending = 1'b0;
        $display("east: set %0d kind %0d, core reset after 600 beats, rest of the set dropped", s, kind);
        continue;
      end

      fork
        begin
          wait (gain_received == N);
          gains_done = cycle;
        end
        begin
          wait (inverse_reads_done);
          reads_done_at = cycle;
        end
        wait (done_seen == 1);
      join
      repeat (20) @(negedge clk);
      sending = 1'b0;
      reads_open = 1'b0;
      if (beat_received != BEATS || gain_received != N || done_seen != 1) begin
        fail($sformatf("set %0d: %0d beats, %0d gains, %0d set_done", s, beat_received, gain_received, done_seen));
      end
      if (errors_seen != expect_error) begin
        fail($sformatf("set %0d: %0d set_error pulses, expected %0d", s, errors_seen, expect_error));
      end
      if (beat_sent != current_count || coef_in_tvalid) begin
        fail($sformatf("set %0d: %0d of %0d current beats taken", s, beat_sent, current_count));
      end
      $display("east: set %0d kind %0d, reads done after %0d cycles, last gain after %0d, set done after %0d", s,
               kind, reads_done_at - started, gains_done - started, cycle - 20 - started);
      if (ready_percent == 100 && valid_percent == 100 && gains_done - started > SET_CYCLE_LIMIT) begin
        fail($sformatf("set %0d: gains took %0d cycles, limit %0d", s, gains_done - started, SET_CYCLE_LIMIT));
      end
    end

    if (failures == 0) begin
      $display("PASS east");
      $display("1 passed, 0 failed");
    end else begin
      $display("FAIL east: %0d errors", failures);
      $display("0 passed, 1 failed");
    end
    $finish;
  end

  initial begin
    #100ms;
    $display("FAIL east: time-out");
    $display("0 passed, 1 failed");
    $finish;
  end

endmodule
