// Top-level testbench of peq_solver, checked against the reference model's cases
`timescale 1ns/1ps

module peq_solver_tb;

  // Sizes and limits
  localparam int SET_BEATS = 1024;
  localparam int MAX_SOLVES = 16;
  localparam int MAX_REQUESTS = 16;
  localparam int MAX_PROBE_BEATS = 1 << 16;
  localparam int MAX_STREAM_BEATS = 1 << 17;
  localparam int CORE_RESET_CYCLES = 16;
  localparam int CFG_RESET_CYCLES = 8;
  localparam int STALL_CYCLES = 1000;

  // An access that starts this many core cycles or fewer after a core reset
  // ends may still find the core in reset, since the reset is pipelined on
  // entry. Only such an access may complete with SLVERR.
  localparam int SETTLE_CYCLES = 16;

  // Register map
  localparam logic [11:0] REG_ID = 12'h000;
  localparam logic [11:0] REG_LAMBDA = 12'h004;
  localparam logic [11:0] REG_WINDOW = 12'h008;
  localparam logic [11:0] REG_DENOISE = 12'h00C;
  localparam logic [11:0] REG_IRQ_ENABLE = 12'h010;
  localparam logic [11:0] REG_STATUS = 12'h020;
  localparam logic [11:0] REG_HEAD = 12'h024;
  localparam logic [11:0] REG_PUSH = 12'h028;
  localparam logic [11:0] REG_ABORT = 12'h02C;
  localparam logic [11:0] REG_IRQ_STATUS = 12'h030;
  localparam logic [11:0] REG_SOLVED = 12'h034;
  localparam logic [11:0] REG_DROPPED = 12'h038;
  localparam logic [11:0] REG_SET_ERRORS = 12'h03C;
  localparam logic [11:0] REG_STARTED = 12'h040;
  localparam logic [11:0] REG_TWIDDLE = 12'h400;

  localparam logic [31:0] ID_VALUE = 32'h5045_5101;
  localparam logic [31:0] WINDOW_RESET = 32'h0800_0000;
  localparam logic [1:0] OKAY = 2'b00;
  localparam logic [1:0] SLVERR = 2'b10;

  localparam logic [63:0] MISSING_WORD = 64'hBAD0_5EED_BAD0_5EED;

  // Ports
  logic core_clk = 1'b0;
  logic cfg_clk = 1'b0;
  logic core_rst_n = 1'b0;
  logic cfg_rst_n = 1'b0;

  logic probe_tvalid = 1'b0;
  logic probe_tready;
  logic [63:0] probe_tdata = '0;
  logic [7:0] probe_tuser = '0;
  logic probe_tlast = 1'b0;

  logic coef_req_valid;
  logic coef_req_ready = 1'b0;
  logic [7:0] coef_req_modem;

  logic coef_in_tvalid = 1'b0;
  logic coef_in_tready;
  logic [63:0] coef_in_tdata = '0;
  logic [7:0] coef_in_tuser = '0;
  logic coef_in_tlast = 1'b0;

  logic coef_out_tvalid;
  logic coef_out_tready = 1'b0;
  logic [63:0] coef_out_tdata;
  logic [7:0] coef_out_tuser;
  logic coef_out_tlast;

  logic csr_awvalid = 1'b0;
  logic csr_awready;
  logic [11:0] csr_awaddr = '0;
  logic csr_wvalid = 1'b0;
  logic csr_wready;
  logic [31:0] csr_wdata = '0;
  logic [3:0] csr_wstrb = '0;
  logic csr_bvalid;
  logic csr_bready = 1'b0;
  logic [1:0] csr_bresp;
  logic csr_arvalid = 1'b0;
  logic csr_arready;
  logic [11:0] csr_araddr = '0;
  logic csr_rvalid;
  logic csr_rready = 1'b0;
  logic [31:0] csr_rdata;
  logic [1:0] csr_rresp;
  logic csr_irq;

  logic scan_en = 1'b0;
  logic [11:0] scan_in = '0;
  logic [11:0] scan_out;

  peq_solver dut (
    .core_clk(core_clk),
    .cfg_clk(cfg_clk),
    .core_rst_n(core_rst_n),
    .cfg_rst_n(cfg_rst_n),
    .probe_tvalid(probe_tvalid),
    .probe_tready(probe_tready),
    .probe_tdata(probe_tdata),
    .probe_tuser(probe_tuser),
    .probe_tlast(probe_tlast),
    .coef_req_valid(coef_req_valid),
    .coef_req_ready(coef_req_ready),
    .coef_req_modem(coef_req_modem),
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
    .csr_awvalid(csr_awvalid),
    .csr_awready(csr_awready),
    .csr_awaddr(csr_awaddr),
    .csr_wvalid(csr_wvalid),
    .csr_wready(csr_wready),
    .csr_wdata(csr_wdata),
    .csr_wstrb(csr_wstrb),
    .csr_bvalid(csr_bvalid),
    .csr_bready(csr_bready),
    .csr_bresp(csr_bresp),
    .csr_arvalid(csr_arvalid),
    .csr_arready(csr_arready),
    .csr_araddr(csr_araddr),
    .csr_rvalid(csr_rvalid),
    .csr_rready(csr_rready),
    .csr_rdata(csr_rdata),
    .csr_rresp(csr_rresp),
    .csr_irq(csr_irq),
    .scan_en(scan_en),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );

  // Run state and failures
  string run_name = "";
  int error_count = 0;
  longint core_cycle = 0;
  longint watchdog_cycles = 1_000_000;
  longint core_release_cycle = 0;

  function automatic void fail(string message);
    error_count++;
    $display("BENCH FAIL %s: %s (core cycle %0d)", run_name, message, core_cycle);
    if (error_count >= 12) begin
      $display("BENCH FAIL %s: stopped after %0d failures", run_name, error_count);
      $finish;
    end
  endfunction

  function automatic void stop(string message);
    error_count++;
    $display("BENCH FAIL %s: %s (core cycle %0d)", run_name, message, core_cycle);
    $finish;
  endfunction

  // Clocks
  // cfg_clk toggles in the same step as every core_clk rise, so both clock
  // the design from one event and every second core edge is a cfg edge.
  real period_ns = 0.943;
  real high_ns;
  real low_ns;

  initial begin
    if (!$value$plusargs("period_ns=%f", period_ns))
      period_ns = 0.943;
    high_ns = $floor(period_ns * 500.0) / 1000.0;
    low_ns = period_ns - high_ns;
    forever begin
      #(low_ns);
      core_clk = 1'b1;
      cfg_clk = !cfg_clk;
      core_cycle++;
      if (core_cycle > watchdog_cycles)
        stop($sformatf("watchdog: no verdict after %0d core cycles: %s", watchdog_cycles, traffic_state()));
      #(high_ns);
      core_clk = 1'b0;
    end
  end

  // The bench works on falling core edges. A cfg tick is a falling core edge
  // with cfg_clk low, just before a rising cfg edge.
  task automatic core_wait(int cycles);
    repeat (cycles) @(negedge core_clk);
  endtask

  task automatic cfg_tick(int cycles = 1);
    repeat (cycles) begin
      @(negedge core_clk);
      if (cfg_clk !== 1'b0)
        @(negedge core_clk);
    end
  endtask

  task automatic align_tick();
    if (cfg_clk !== 1'b0)
      @(negedge core_clk);
  endtask

  // Case data
  string case_root = "tests/cases";
  string case_name = "";
  logic [31:0] case_meta [0:2];
  logic [31:0] case_twiddle [0:255];
  logic [31:0] case_solves [0:4*MAX_SOLVES-1];
  logic [79:0] case_probes [0:MAX_PROBE_BEATS-1];
  logic [63:0] case_current [0:MAX_SOLVES*SET_BEATS-1];
  logic [63:0] case_expected [0:MAX_SOLVES*SET_BEATS-1];
  int solve_count = 0;
  int probe_count = 0;

  function automatic logic [7:0] solve_modem(int solve_number);
    return case_solves[4*solve_number][7:0];
  endfunction

  function automatic int solve_probes(int solve_number);
    return int'(case_solves[4*solve_number][10:8]);
  endfunction

  function automatic bit same_config(int first, int second);
    return case_solves[4*first+1] == case_solves[4*second+1]
        && case_solves[4*first+2] == case_solves[4*second+2]
        && case_solves[4*first+3] == case_solves[4*second+3];
  endfunction

  task automatic load_case(string name);
    string folder;
    folder = {case_root, "/", name, "/"};
    case_name = name;
    foreach (case_meta[i])
      case_meta[i] = '1;
    $readmemh({folder, "meta.hex"}, case_meta);
    if (case_meta[0] == '1 || case_meta[1] == '1 || case_meta[2] == '1)
      stop($sformatf("case %s: meta.hex is missing or short", name));
    solve_count = int'(case_meta[0]);
    probe_count = int'(case_meta[1]);
    if (solve_count < 1 || solve_count > MAX_SOLVES || probe_count < 1 || probe_count > MAX_PROBE_BEATS)
      stop($sformatf("case %s: %0d solves and %0d probe beats are outside the bench's sizes", name, solve_count, probe_count));
    if (case_meta[2] != case_meta[0])
      stop($sformatf("case %s: %0d requests for %0d solves", name, case_meta[2], solve_count));

    case_twiddle[255] = '1;
    case_solves[4*solve_count-1] = '1;
    case_probes[probe_count-1] = '1;
    case_current[solve_count*SET_BEATS-1] = MISSING_WORD;
    case_expected[solve_count*SET_BEATS-1] = MISSING_WORD;
    $readmemh({folder, "twiddle.hex"}, case_twiddle);
    $readmemh({folder, "solves.hex"}, case_solves);
    $readmemh({folder, "probes.hex"}, case_probes);
    $readmemh({folder, "current.hex"}, case_current);
    $readmemh({folder, "expected.hex"}, case_expected);
    if (case_twiddle[255] == '1 || case_solves[4*solve_count-1] == '1 || case_probes[probe_count-1] == '1
        || case_current[solve_count*SET_BEATS-1] == MISSING_WORD || case_expected[solve_count*SET_BEATS-1] == MISSING_WORD)
      stop($sformatf("case %s: a file is missing or shorter than meta.hex states", name));
    for (int solve_number = 0; solve_number < solve_count; solve_number++)
      if (solve_probes(solve_number) < 1 || solve_probes(solve_number) > 4)
        stop($sformatf("case %s: solve %0d has probe count %0d", name, solve_number, solve_probes(solve_number)));
  endtask

  // Probe stream
  logic [79:0] stream_beats [0:MAX_STREAM_BEATS-1];
  int stream_gate [0:MAX_STREAM_BEATS-1];
  int stream_length = 0;
  int probe_next = 0;
  int probe_stop = 0;
  int probe_gap_percent = 0;
  int probe_idle_min = 0;
  int probe_idle_max = 0;
  int probe_idle = 0;
  int config_ready = 0;
  longint gate_wait_cycles = 0;
  bit probe_fire = 1'b0;

  // A sender that is reset with the block drops TVALID, and one that is not
  // holds its beat across the reset, as AXI4 requires.
  bit hold_in_reset = 1'b0;

  always @(negedge core_clk) begin
    if (probe_fire) begin
      probe_next++;
      probe_tvalid = 1'b0;
      if (probe_idle_max > 0)
        probe_idle = $urandom_range(probe_idle_max, probe_idle_min);
    end
    if (!core_rst_n && !hold_in_reset)
      probe_tvalid = 1'b0;
    if (probe_idle > 0)
      probe_idle--;
    else if (!probe_tvalid && (core_rst_n || hold_in_reset) && probe_next < probe_stop) begin
      if (stream_gate[probe_next] > config_ready)
        gate_wait_cycles++;
      else if ($urandom_range(99) >= probe_gap_percent) begin
        probe_tdata = stream_beats[probe_next][63:0];
        probe_tuser = stream_beats[probe_next][71:64];
        probe_tlast = stream_beats[probe_next][72];
        probe_tvalid = 1'b1;
      end
    end
    probe_fire = probe_tvalid && probe_tready === 1'b1;
  end

  // The stream is closed before it is rewound, so the sender never offers a
  // beat of the old stream under the new index.
  function automatic void rewind_stream();
    probe_stop = 0;
    probe_next = 0;
  endfunction

  function automatic void stream_append(int first, int count);
    if (stream_length + count > MAX_STREAM_BEATS)
      stop("the probe stream is longer than the bench holds");
    for (int beat = first; beat < first + count; beat++) begin
      stream_beats[stream_length] = case_probes[beat];
      stream_gate[stream_length] = -1;
      stream_length++;
    end
  endfunction

  function automatic int probe_end(int beat);
    while (beat < probe_count && !case_probes[beat][72])
      beat++;
    return beat;
  endfunction

  // Requests of a play, in queue order, each naming its solve in the case
  int request_total = 0;
  int request_solve [0:MAX_REQUESTS-1];
  int planned_drops = 0;

  // Walks the stream from a beat as the accumulator will, gating the beat
  // that completes each request until that request's configuration is
  // written. Returns the number of probes that are dropped.
  function automatic int plan_stream(int from);
    int request = 0;
    int summed = 0;
    int dropped = 0;
    for (int beat = from; beat < stream_length; beat++) begin
      stream_gate[beat] = -1;
      if (request >= request_total)
        stop($sformatf("case %s: the stream runs on past its last request at beat %0d", case_name, beat - from));
      if (stream_beats[beat][72]) begin
        if (stream_beats[beat][71:64] == solve_modem(request_solve[request])) begin
          summed++;
          if (summed == solve_probes(request_solve[request])) begin
            stream_gate[beat] = request;
            request++;
            summed = 0;
          end
        end else
          dropped++;
      end
    end
    if (request < request_total)
      stop($sformatf("case %s: the stream ends at request %0d of %0d", case_name, request, request_total));
    return dropped;
  endfunction

  // Coefficient requests, current sets and new sets
  bit monitors_on = 1'b0;
  int request_expected = 0;
  int request_count = 0;
  int request_ready_percent = 100;
  int in_set = 0;
  int in_beat = 0;
  int in_gap_percent = 0;
  int in_wait = 0;
  bit in_fire = 1'b0;
  int out_set = 0;
  int out_beat = 0;
  int out_ready_percent = 100;
  longint set_end_cycle [0:MAX_REQUESTS-1];

  // Deliberate faults of the MAC, by request
  int set_bad_tuser_beat [0:MAX_REQUESTS-1];
  int set_short_last [0:MAX_REQUESTS-1];
  int set_long_extra [0:MAX_REQUESTS-1];
  bit set_send_first [0:MAX_REQUESTS-1];
  bit set_stalled [0:MAX_REQUESTS-1];
  int stalls_seen = 0;
  int planned_set_errors = 0;

  function automatic void clear_set_faults();
    for (int request = 0; request < MAX_REQUESTS; request++) begin
      set_bad_tuser_beat[request] = -1;
      set_short_last[request] = -1;
      set_long_extra[request] = 0;
      set_send_first[request] = 1'b0;
      set_stalled[request] = 1'b0;
    end
    planned_set_errors = 0;
  endfunction

  always @(negedge core_clk) begin
    coef_req_ready = $urandom_range(99) < request_ready_percent;
    if (monitors_on && coef_req_valid === 1'b1 && coef_req_ready) begin
      if (request_count >= request_expected)
        fail($sformatf("coef_req for modem %02h with no request outstanding", coef_req_modem));
      else begin
        if (coef_req_modem !== solve_modem(request_solve[request_count]))
          fail($sformatf("coef_req %0d names modem %02h, expected %02h", request_count, coef_req_modem,
                         solve_modem(request_solve[request_count])));
        request_count++;
      end
    end
  end

  always @(negedge core_clk) begin
    int solve_number;
    int last;
    if (in_fire) begin
      coef_in_tvalid = 1'b0;
      if (coef_in_tlast) begin
        in_set++;
        in_beat = 0;
      end else
        in_beat++;
    end
    if (!core_rst_n && !hold_in_reset)
      coef_in_tvalid = 1'b0;
    if (!coef_in_tvalid && (core_rst_n || hold_in_reset) && in_set < request_count && $urandom_range(99) >= in_gap_percent) begin
      solve_number = request_solve[in_set];
      last = set_short_last[in_set] >= 0 ? set_short_last[in_set] : SET_BEATS - 1 + set_long_extra[in_set];
      coef_in_tdata = in_beat < SET_BEATS ? case_current[solve_number*SET_BEATS+in_beat] : {$urandom, $urandom};
      coef_in_tuser = in_beat == set_bad_tuser_beat[in_set] ? solve_modem(solve_number) ^ 8'h81 : solve_modem(solve_number);
      coef_in_tlast = in_beat == last;
      coef_in_tvalid = 1'b1;
    end
    in_fire = coef_in_tvalid && coef_in_tready === 1'b1;
    in_wait = coef_in_tvalid && !in_fire ? in_wait + 1 : 0;
  end

  // A MAC that sends the whole current set before it takes the new one.
  // The block must stall coef_in_* with no beat lost, so the bench holds
  // coef_out_tready low until coef_in_* has stalled for STALL_CYCLES.
  function automatic bit holding_new_set();
    if (out_set >= request_expected || !set_send_first[out_set] || set_stalled[out_set])
      return 1'b0;
    if (in_set > out_set) begin
      fail($sformatf("set %0d: the block took the whole current set while no beat of the new set was accepted", out_set));
      set_stalled[out_set] = 1'b1;
      return 1'b0;
    end
    if (in_set == out_set && in_wait > STALL_CYCLES) begin
      $display("note %s: set %0d: coef_in_* stalled at beat %0d while the new set was held", run_name, out_set, in_beat);
      set_stalled[out_set] = 1'b1;
      stalls_seen++;
      return 1'b0;
    end
    return 1'b1;
  endfunction

  always @(negedge core_clk) begin
    coef_out_tready = !holding_new_set() && $urandom_range(99) < out_ready_percent;
    if (monitors_on && coef_out_tvalid === 1'b1 && coef_out_tready)
      check_new_beat();
  end

  function automatic void check_new_beat();
    int solve_number;
    logic [63:0] expected;
    if (out_set >= request_expected) begin
      fail($sformatf("coef_out beat %08h_%08h (modem %02h) with no set expected", coef_out_tdata[63:32],
                     coef_out_tdata[31:0], coef_out_tuser));
      return;
    end
    solve_number = request_solve[out_set];
    expected = case_expected[solve_number*SET_BEATS+out_beat];
    if (out_beat == set_bad_tuser_beat[out_set])
      expected = '0;
    if (set_short_last[out_set] >= 0 && out_beat > set_short_last[out_set])
      expected = '0;
    if (coef_out_tdata !== expected || coef_out_tuser !== solve_modem(solve_number) || coef_out_tlast !== (out_beat == SET_BEATS - 1))
      fail($sformatf("case %s set %0d (solve %0d) beat %0d: got %08h_%08h user %02h last %b, expected %08h_%08h user %02h last %b",
                     case_name, out_set, solve_number, out_beat, coef_out_tdata[63:32], coef_out_tdata[31:0], coef_out_tuser,
                     coef_out_tlast, expected[63:32], expected[31:0], solve_modem(solve_number), out_beat == SET_BEATS - 1));
    out_beat++;
    if (out_beat == SET_BEATS) begin
      set_end_cycle[out_set] = core_cycle;
      out_set++;
      out_beat = 0;
    end
  endfunction

  function automatic string traffic_state();
    return $sformatf("probe beat %0d of %0d, request %0d of %0d, current set %0d beat %0d, new set %0d beat %0d",
                     probe_next, probe_stop, request_count, request_expected, in_set, in_beat, out_set, out_beat);
  endfunction

  // AXI4-Lite master
  bit csr_random_order = 1'b0;
  bit csr_random_ready = 1'b0;
  bit csr_locked = 1'b0;
  longint csr_start_cycle = 0;
  longint csr_end_cycle = 0;
  longint csr_handshake_cycle = 0;

  task automatic csr_acquire();
    while (csr_locked)
      @(negedge core_clk);
    csr_locked = 1'b1;
    align_tick();
    csr_start_cycle = core_cycle;
  endtask

  function automatic bit csr_ready_draw();
    return !csr_random_ready || $urandom_range(1) == 1;
  endfunction

  // Address and data go together, or in either order when csr_random_order
  // is set. A cfg reset ends the access with no response.
  task automatic csr_write(input logic [11:0] address, input logic [31:0] data, input logic [3:0] strobe,
                           output logic [1:0] response, output bit answered);
    int order;
    int waited;
    bit address_fire;
    bit data_fire;
    bit response_fire;
    logic [1:0] response_seen;
    csr_acquire();
    order = csr_random_order ? $urandom_range(2) : 0;
    answered = 1'b0;
    response = 2'bxx;
    waited = 0;
    csr_awaddr = address;
    csr_wdata = data;
    csr_wstrb = strobe;
    csr_awvalid = order != 2;
    csr_wvalid = order != 1;
    csr_bready = csr_ready_draw();
    forever begin
      address_fire = csr_awvalid && csr_awready === 1'b1;
      data_fire = csr_wvalid && csr_wready === 1'b1;
      response_fire = csr_bready && csr_bvalid === 1'b1;
      response_seen = csr_bresp;
      if (address_fire || data_fire)
        csr_handshake_cycle = core_cycle + 1;
      cfg_tick();
      if (address_fire) begin
        csr_awvalid = 1'b0;
        if (order == 1)
          csr_wvalid = 1'b1;
      end
      if (data_fire) begin
        csr_wvalid = 1'b0;
        if (order == 2)
          csr_awvalid = 1'b1;
      end
      if (response_fire) begin
        response = response_seen;
        answered = 1'b1;
        break;
      end
      if (!cfg_rst_n)
        break;
      csr_bready = csr_ready_draw();
      waited++;
      if (waited > 2000) begin
        fail($sformatf("write to %03h: no response in 2000 cfg cycles", address));
        break;
      end
    end
    csr_awvalid = 1'b0;
    csr_wvalid = 1'b0;
    csr_bready = 1'b0;
    csr_end_cycle = core_cycle;
    csr_locked = 1'b0;
  endtask

  task automatic csr_read(input logic [11:0] address, output logic [31:0] data, output logic [1:0] response,
                          output bit answered);
    int waited;
    bit address_fire;
    bit response_fire;
    logic [31:0] data_seen;
    logic [1:0] response_seen;
    csr_acquire();
    answered = 1'b0;
    response = 2'bxx;
    data = 'x;
    waited = 0;
    csr_araddr = address;
    csr_arvalid = 1'b1;
    csr_rready = csr_ready_draw();
    forever begin
      address_fire = csr_arvalid && csr_arready === 1'b1;
      response_fire = csr_rready && csr_rvalid === 1'b1;
      data_seen = csr_rdata;
      response_seen = csr_rresp;
      if (address_fire)
        csr_handshake_cycle = core_cycle + 1;
      cfg_tick();
      if (address_fire)
        csr_arvalid = 1'b0;
      if (response_fire) begin
        data = data_seen;
        response = response_seen;
        answered = 1'b1;
        break;
      end
      if (!cfg_rst_n)
        break;
      csr_rready = csr_ready_draw();
      waited++;
      if (waited > 2000) begin
        fail($sformatf("read of %03h: no response in 2000 cfg cycles", address));
        break;
      end
    end
    csr_arvalid = 1'b0;
    csr_rready = 1'b0;
    csr_end_cycle = core_cycle;
    csr_locked = 1'b0;
  endtask

  // A write and a read raised in the same cycle
  task automatic csr_write_and_read(input logic [11:0] address, input logic [31:0] data, output logic [31:0] read_data,
                                    output logic [1:0] write_response, output logic [1:0] read_response);
    int waited = 0;
    bit write_done = 1'b0;
    bit read_done = 1'b0;
    bit address_fire;
    bit data_fire;
    bit read_address_fire;
    bit write_fire;
    bit read_fire;
    logic [31:0] data_seen;
    logic [1:0] write_seen;
    logic [1:0] read_seen;
    csr_acquire();
    write_response = 2'bxx;
    read_response = 2'bxx;
    read_data = 'x;
    csr_awaddr = address;
    csr_wdata = data;
    csr_wstrb = 4'hF;
    csr_araddr = address;
    csr_awvalid = 1'b1;
    csr_wvalid = 1'b1;
    csr_arvalid = 1'b1;
    csr_bready = 1'b1;
    csr_rready = 1'b1;
    while (!(write_done && read_done)) begin
      address_fire = csr_awvalid && csr_awready === 1'b1;
      data_fire = csr_wvalid && csr_wready === 1'b1;
      read_address_fire = csr_arvalid && csr_arready === 1'b1;
      write_fire = csr_bready && csr_bvalid === 1'b1;
      read_fire = csr_rready && csr_rvalid === 1'b1;
      write_seen = csr_bresp;
      read_seen = csr_rresp;
      data_seen = csr_rdata;
      cfg_tick();
      if (address_fire)
        csr_awvalid = 1'b0;
      if (data_fire)
        csr_wvalid = 1'b0;
      if (read_address_fire)
        csr_arvalid = 1'b0;
      if (write_fire) begin
        write_response = write_seen;
        write_done = 1'b1;
        csr_bready = 1'b0;
      end
      if (read_fire) begin
        read_response = read_seen;
        read_data = data_seen;
        read_done = 1'b1;
        csr_rready = 1'b0;
      end
      waited++;
      if (waited > 2000) begin
        fail($sformatf("write and read of %03h together: no response in 2000 cfg cycles", address));
        break;
      end
    end
    csr_awvalid = 1'b0;
    csr_wvalid = 1'b0;
    csr_arvalid = 1'b0;
    csr_bready = 1'b0;
    csr_rready = 1'b0;
    csr_locked = 1'b0;
  endtask

  function automatic string outcome(bit answered, logic [1:0] response);
    return answered ? $sformatf("response %b", response) : "no response";
  endfunction

  function automatic bit core_side(logic [11:0] address);
    return address >= REG_STATUS;
  endfunction

  // Register access that expects OKAY. Shortly after a core reset a core
  // register may answer SLVERR with no effect, and is then asked again.
  task automatic reg_write(input logic [11:0] address, input logic [31:0] data);
    logic [1:0] response;
    bit answered;
    repeat (8) begin
      csr_write(address, data, 4'hF, response, answered);
      if (answered && response === OKAY)
        return;
      if (!(answered && response === SLVERR && core_side(address) && csr_start_cycle <= core_release_cycle + SETTLE_CYCLES))
        break;
    end
    fail($sformatf("write of %08h to %03h: %s, expected OKAY", data, address, outcome(answered, response)));
  endtask

  task automatic reg_read(input logic [11:0] address, output logic [31:0] data);
    logic [1:0] response;
    bit answered;
    repeat (8) begin
      csr_read(address, data, response, answered);
      if (answered && response === OKAY)
        return;
      if (!(answered && response === SLVERR && core_side(address) && csr_start_cycle <= core_release_cycle + SETTLE_CYCLES))
        break;
      if (data !== '0)
        fail($sformatf("read of %03h answered SLVERR with data %08h, expected zero", address, data));
    end
    fail($sformatf("read of %03h: %s, expected OKAY", address, outcome(answered, response)));
  endtask

  task automatic reg_check(input logic [11:0] address, input logic [31:0] expected, input logic [31:0] mask, input string what);
    logic [31:0] data;
    reg_read(address, data);
    if ((data & mask) !== (expected & mask))
      fail($sformatf("%s: register %03h reads %08h, expected %08h under mask %08h", what, address, data, expected, mask));
  endtask

  task automatic expect_write_error(input logic [11:0] address, input logic [31:0] data, input logic [3:0] strobe, input string what);
    logic [1:0] response;
    bit answered;
    csr_write(address, data, strobe, response, answered);
    if (!answered || response !== SLVERR)
      fail($sformatf("%s: write of %08h to %03h with strobe %b: %s, expected SLVERR", what, data, address, strobe,
                     outcome(answered, response)));
  endtask

  task automatic expect_read_error(input logic [11:0] address, input string what);
    logic [31:0] data;
    logic [1:0] response;
    bit answered;
    csr_read(address, data, response, answered);
    if (!answered || response !== SLVERR || data !== '0)
      fail($sformatf("%s: read of %03h: %s with data %08h, expected SLVERR with zero", what, address,
                     outcome(answered, response), data));
  endtask

  // Core status
  task automatic read_status(output logic [31:0] status);
    reg_read(REG_STATUS, status);
  endtask

  task automatic queued_requests(output int count);
    logic [31:0] status;
    reg_read(REG_STATUS, status);
    count = int'(status[4:0]);
  endtask

  task automatic wait_sweep_end();
    logic [31:0] status;
    longint start = core_cycle;
    do begin
      read_status(status);
      if (core_cycle - start > 8000)
        stop($sformatf("STATUS %08h: the sweep after reset has not ended after 8000 cycles", status));
    end while (status[10] !== 1'b0);
  endtask

  task automatic wait_engine_idle();
    logic [31:0] status;
    longint start = core_cycle;
    do begin
      read_status(status);
      if (core_cycle - start > 60000)
        stop($sformatf("STATUS %08h: the engine is still busy after 60000 cycles", status));
    end while (status[8] !== 1'b0);
  endtask

  task automatic wait_requests(int count);
    longint start = core_cycle;
    while (request_count < count) begin
      @(negedge core_clk);
      if (core_cycle - start > 200000)
        stop($sformatf("no coef_req %0d after 200000 cycles: %s", count - 1, traffic_state()));
    end
  endtask

  task automatic wait_sets(int count);
    longint start = core_cycle;
    while (out_set < count) begin
      @(negedge core_clk);
      if (core_cycle - start > 300000)
        stop($sformatf("new set %0d not complete after 300000 cycles: %s", count - 1, traffic_state()));
    end
  endtask

  task automatic wait_new_beat(int set, int beat);
    longint start = core_cycle;
    while (out_set < set || (out_set == set && out_beat < beat)) begin
      @(negedge core_clk);
      if (core_cycle - start > 200000)
        stop($sformatf("new set %0d beat %0d not reached: %s", set, beat, traffic_state()));
    end
  endtask

  task automatic wait_stream_sent();
    longint start = core_cycle;
    while (probe_next < probe_stop || probe_tvalid) begin
      @(negedge core_clk);
      if (core_cycle - start > 100000)
        stop($sformatf("probe stream not taken: %s", traffic_state()));
    end
  endtask

  // Resets
  task automatic check_core_ports_in_reset(string what);
    if (probe_tready !== 1'b0 || coef_in_tready !== 1'b0 || coef_req_valid !== 1'b0 || coef_out_tvalid !== 1'b0)
      fail($sformatf("%s: in core reset probe_tready %b coef_in_tready %b coef_req_valid %b coef_out_tvalid %b, expected all low",
                     what, probe_tready, coef_in_tready, coef_req_valid, coef_out_tvalid));
  endtask

  task automatic check_cfg_ports_in_reset(string what);
    if (csr_awready !== 1'b0 || csr_wready !== 1'b0 || csr_arready !== 1'b0 || csr_bvalid !== 1'b0 || csr_rvalid !== 1'b0
        || csr_irq !== 1'b0)
      fail($sformatf("%s: in cfg reset awready %b wready %b arready %b bvalid %b rvalid %b irq %b, expected all low",
                     what, csr_awready, csr_wready, csr_arready, csr_bvalid, csr_rvalid, csr_irq));
  endtask

  // Traffic that the core reset cuts is given up before the release, unless
  // the senders hold their beats across it.
  task automatic cut_traffic();
    request_expected = 0;
    out_set = 0;
    out_beat = 0;
    if (hold_in_reset) begin
      probe_stop = probe_next;
      if (probe_tvalid) begin
        while (probe_stop < stream_length - 1 && !stream_beats[probe_stop][72])
          probe_stop++;
        probe_stop++;
      end
    end else begin
      probe_stop = probe_next;
      request_count = 0;
      in_set = 0;
      in_beat = 0;
    end
  endtask

  task automatic core_release();
    core_rst_n <= 1'b1;
    core_release_cycle = core_cycle + 1;
  endtask

  task automatic core_reset_pulse();
    core_rst_n <= 1'b0;
    core_wait(CORE_RESET_CYCLES);
    check_core_ports_in_reset("core reset");
    cut_traffic();
    core_release();
  endtask

  task automatic cfg_reset_pulse();
    align_tick();
    cfg_rst_n <= 1'b0;
    cfg_tick(CFG_RESET_CYCLES);
    check_cfg_ports_in_reset("cfg reset");
    cfg_rst_n <= 1'b1;
  endtask

  // Both resets at the minimum length, released core_delay and cfg_delay
  // core cycles after the sixteenth core cycle. cfg_delay is 0 or 2.
  task automatic both_reset_pulse(int core_delay, int cfg_delay);
    align_tick();
    core_rst_n <= 1'b0;
    cfg_rst_n <= 1'b0;
    cfg_tick(CFG_RESET_CYCLES);
    for (int step = 0; step <= 3; step++) begin
      if (step == core_delay) begin
        check_core_ports_in_reset($sformatf("both resets, core released %0d after", core_delay));
        cut_traffic();
        core_release();
      end
      if (step == cfg_delay) begin
        check_cfg_ports_in_reset($sformatf("both resets, cfg released %0d after", cfg_delay));
        cfg_rst_n <= 1'b1;
      end
      if (step >= core_delay && step >= cfg_delay)
        break;
      @(negedge core_clk);
    end
  endtask

  // Both resets from the random start state, at the minimum length
  task automatic power_on_reset();
    core_rst_n = 1'b0;
    cfg_rst_n = 1'b0;
    both_reset_pulse(0, 0);
    $asserton;
    monitors_on = 1'b1;
  endtask

  // Configuration and twiddles
  logic [31:0] loaded_twiddle [0:255];
  bit twiddle_loaded = 1'b0;
  logic [31:0] written_config [0:2];

  task automatic write_config(int solve_number);
    reg_write(REG_LAMBDA, case_solves[4*solve_number+1]);
    reg_write(REG_WINDOW, case_solves[4*solve_number+2]);
    reg_write(REG_DENOISE, case_solves[4*solve_number+3]);
    for (int field = 0; field < 3; field++)
      written_config[field] = case_solves[4*solve_number+1+field];
  endtask

  task automatic check_config_kept(string what);
    reg_check(REG_LAMBDA, written_config[0], '1, what);
    reg_check(REG_WINDOW, written_config[1], 32'h0FFF_07FF, what);
    reg_check(REG_DENOISE, written_config[2], 32'h0000_00FF, what);
  endtask

  task automatic check_config_reset(string what);
    reg_check(REG_LAMBDA, '0, '1, what);
    reg_check(REG_WINDOW, WINDOW_RESET, '1, what);
    reg_check(REG_DENOISE, '0, '1, what);
    reg_check(REG_IRQ_ENABLE, '0, '1, what);
  endtask

  task automatic check_twiddles_kept(string what);
    int entries [3] = '{0, 97, 255};
    wait_engine_idle();
    foreach (entries[i])
      reg_check(REG_TWIDDLE + 12'(4 * entries[i]), loaded_twiddle[entries[i]], '1, what);
  endtask

  task automatic ensure_twiddles();
    bit same = twiddle_loaded;
    for (int entry = 0; entry < 256; entry++)
      if (loaded_twiddle[entry] !== case_twiddle[entry])
        same = 1'b0;
    if (same)
      return;
    wait_engine_idle();
    for (int entry = 0; entry < 256; entry++) begin
      reg_write(REG_TWIDDLE + 12'(4 * entry), case_twiddle[entry]);
      loaded_twiddle[entry] = case_twiddle[entry];
    end
    twiddle_loaded = 1'b1;
    check_twiddles_kept("twiddle read-back");
  endtask

  // Plays
  logic [31:0] base_solved;
  logic [31:0] base_dropped;
  logic [31:0] base_set_errors;

  task automatic plain_requests();
    request_total = solve_count;
    for (int request = 0; request < request_total; request++)
      request_solve[request] = request;
  endtask

  task automatic arm_monitors();
    request_expected = request_total;
    request_count = 0;
    in_set = 0;
    in_beat = 0;
    out_set = 0;
    out_beat = 0;
  endtask

  task automatic read_counters();
    reg_read(REG_SOLVED, base_solved);
    reg_read(REG_DROPPED, base_dropped);
    reg_read(REG_SET_ERRORS, base_set_errors);
  endtask

  task automatic push_requests();
    for (int request = 0; request < request_total; request++)
      reg_write(REG_PUSH, case_solves[4*request_solve[request]]);
  endtask

  // Writes the next request's configuration once the one before it is in
  // its last phase (coef_req), which is after that request's load began.
  // The stream holds back the beat that completes a request until then.
  task automatic pace_configs();
    for (int request = 1; request < request_total; request++) begin
      if (!same_config(request_solve[request - 1], request_solve[request])) begin
        wait_requests(request);
        write_config(request_solve[request]);
      end
      config_ready = request;
    end
  endtask

  // Pushes every request and opens the stream, whose beats from prefix on
  // carry the requests' probes.
  task automatic start_play(int prefix);
    ensure_twiddles();
    read_counters();
    write_config(request_solve[0]);
    config_ready = 0;
    arm_monitors();
    for (int beat = probe_next; beat < prefix; beat++)
      stream_gate[beat] = -1;
    planned_drops = plan_stream(prefix);
    push_requests();
    probe_stop = stream_length;
  endtask

  task automatic begin_play(int prefix);
    stream_length = prefix;
    stream_append(0, probe_count);
    start_play(prefix);
  endtask

  task automatic end_play(bit check_drops);
    logic [31:0] count;
    wait_sets(request_total);
    reg_read(REG_SOLVED, count);
    if (count - base_solved != request_total)
      fail($sformatf("case %s: SOLVED rose by %0d, expected %0d", case_name, count - base_solved, request_total));
    reg_read(REG_SET_ERRORS, count);
    if (count - base_set_errors != planned_set_errors)
      fail($sformatf("case %s: SET_ERRORS rose by %0d, expected %0d", case_name, count - base_set_errors, planned_set_errors));
    if (check_drops) begin
      reg_read(REG_DROPPED, count);
      if (count - base_dropped != planned_drops)
        fail($sformatf("case %s: DROPPED rose by %0d, expected %0d", case_name, count - base_dropped, planned_drops));
    end
    clear_set_faults();
  endtask

  task automatic play_case(string name);
    int errors_before = error_count;
    if (name != case_name)
      load_case(name);
    plain_requests();
    rewind_stream();
    begin_play(0);
    pace_configs();
    end_play(1'b1);
    if (error_count == errors_before)
      $display("%s: case %s passed, %0d sets bit-exact", run_name, name, request_total);
  endtask

  task automatic check_core_cleared(string what);
    logic [31:0] status;
    read_status(status);
    if (status[4:0] !== 5'd0 || status[8] !== 1'b0 || status[11] !== 1'b0)
      fail($sformatf("%s: STATUS %08h, expected an empty queue and an idle engine", what, status));
    reg_check(REG_HEAD, '0, 32'h0000_8000, what);
    reg_check(REG_IRQ_STATUS, '0, '1, what);
    reg_check(REG_SOLVED, '0, '1, what);
    reg_check(REG_DROPPED, '0, '1, what);
    reg_check(REG_SET_ERRORS, '0, '1, what);
  endtask

  // Workload
  task automatic test_workload();
    longint interval;
    longint worst = 0;
    watchdog_cycles = 200_000;
    power_on_reset();
    wait_sweep_end();
    play_case("workload");
    reg_check(REG_STARTED, request_total, '1, "STARTED after the workload");
    if (request_total < 3)
      fail($sformatf("the workload case has %0d solves, at least three are needed", request_total));
    for (int set = 1; set < request_total; set++) begin
      interval = set_end_cycle[set] - set_end_cycle[set - 1];
      $display("workload: sets %0d to %0d ended %0d core cycles apart", set - 1, set, interval);
      if (set >= 2 && interval > worst)
        worst = interval;
    end
    if (gate_wait_cycles != 0)
      $display("note workload: the probe stream waited %0d cycles for configuration writes", gate_wait_cycles);
    $display("FIGURE solve_interval %0d", worst);
  endtask

  // Back-pressure on every stream and on the register port
  task automatic test_backpressure();
    watchdog_cycles = 400_000;
    probe_gap_percent = 35;
    in_gap_percent = 35;
    out_ready_percent = 55;
    request_ready_percent = 5;
    csr_random_order = 1'b1;
    csr_random_ready = 1'b1;
    power_on_reset();
    wait_sweep_end();
    play_case("partial");
    play_case("dropped");
  endtask

  // Partial, dropped and extreme cases at full rate
  task automatic test_cases();
    watchdog_cycles = 400_000;
    power_on_reset();
    wait_sweep_end();
    play_case("partial");
    play_case("dropped");
    play_case("extremes");
  endtask

  // Outcome of a PUSH raised right after a reset: OKAY adds exactly one
  // request, and SLVERR is only allowed while the core may still be in reset.
  task automatic judge_push(int queued_before, logic [7:0] modem, bit answered, logic [1:0] response, bit core_was_reset, string what);
    int queued_after;
    logic [31:0] head;
    $display("resets: %s: PUSH %s", what, outcome(answered, response));
    if (!answered)
      fail($sformatf("%s: PUSH had no response", what));
    else if (response === OKAY) begin
      queued_requests(queued_after);
      if (queued_after != queued_before + 1)
        fail($sformatf("%s: PUSH answered OKAY and the queue went from %0d to %0d requests", what, queued_before, queued_after));
      if (core_was_reset) begin
        reg_read(REG_HEAD, head);
        if (head[15] !== 1'b1 || head[7:0] !== modem || head[23:16] !== 8'd0)
          fail($sformatf("%s: HEAD %08h, expected modem %02h with sequence number 0", what, head, modem));
      end
    end else if (response === SLVERR && core_was_reset && csr_start_cycle <= core_release_cycle + SETTLE_CYCLES) begin
      queued_requests(queued_after);
      if (queued_after != queued_before)
        fail($sformatf("%s: PUSH answered SLVERR and the queue went from %0d to %0d requests", what, queued_before, queued_after));
    end else
      fail($sformatf("%s: PUSH %s", what, outcome(answered, response)));
  endtask

  task automatic check_queue_steady(int expected, string what);
    int count;
    int later;
    queued_requests(count);
    core_wait(40);
    queued_requests(later);
    if (count != expected || later != expected)
      fail($sformatf("%s: %0d then %0d requests queued, expected %0d", what, count, later, expected));
  endtask

  task automatic clean_push(logic [7:0] modem, int queued_before, bit fresh, string what);
    int queued_after;
    logic [31:0] head;
    reg_write(REG_PUSH, {21'd0, 3'd1, modem});
    queued_requests(queued_after);
    if (queued_after != queued_before + 1)
      fail($sformatf("%s: a PUSH took the queue from %0d to %0d requests", what, queued_before, queued_after));
    if (fresh) begin
      reg_read(REG_HEAD, head);
      if (head[15] !== 1'b1 || head[7:0] !== modem || head[23:16] !== 8'd0)
        fail($sformatf("%s: HEAD %08h, expected modem %02h with sequence number 0", what, head, modem));
    end
  endtask

  task automatic test_resets();
    logic [1:0] response;
    logic [31:0] data;
    bit answered;
    longint start;
    int latency;
    int queued_before;
    int queued_after;
    int variants [6][2] = '{'{0, 0}, '{0, 2}, '{1, 0}, '{2, 0}, '{1, 2}, '{3, 2}};
    int tally [3];
    watchdog_cycles = 700_000;
    power_on_reset();
    wait_sweep_end();
    load_case("reset");
    ensure_twiddles();
    write_config(0);

    // Length of a PUSH, which crosses to the core and back
    align_tick();
    start = core_cycle;
    csr_write(REG_PUSH, 32'h0000_017E, 4'hF, response, answered);
    latency = int'(csr_end_cycle - start);
    if (!answered || response !== OKAY)
      fail($sformatf("PUSH on an idle block: %s", outcome(answered, response)));
    $display("resets: a PUSH takes %0d core cycles", latency);

    // Access in the first cycle after each reset
    for (int phase = 0; phase < 2; phase++) begin
      align_tick();
      if (phase == 1)
        @(negedge core_clk);
      core_reset_pulse();
      if (phase == 1)
        @(negedge core_clk);
      csr_write(REG_PUSH, {21'd0, 3'd1, 8'h60 + 8'(phase)}, 4'hF, response, answered);
      judge_push(0, 8'h60 + 8'(phase), answered, response, 1'b1,
                 $sformatf("access in the first cycle after a core reset released at phase %0d", phase));
    end
    queued_requests(queued_before);
    cfg_reset_pulse();
    csr_write(REG_PUSH, 32'h0000_0162, 4'hF, response, answered);
    judge_push(queued_before, 8'h62, answered, response, 1'b0, "access in the first cycle after a cfg reset");
    check_config_reset("after a cfg reset");
    foreach (variants[v]) begin
      both_reset_pulse(variants[v][0], variants[v][1]);
      align_tick();
      csr_write(REG_PUSH, {21'd0, 3'd1, 8'h68 + 8'(v)}, 4'hF, response, answered);
      judge_push(0, 8'h68 + 8'(v), answered, response, 1'b1,
                 $sformatf("access in the first cycle after both resets, core released %0d and cfg %0d cycles late",
                           variants[v][0], variants[v][1]));
    end
    check_config_reset("after both resets");
    $display("resets: accesses right after each reset passed");

    // A core reset in each cycle of a PUSH
    tally = '{0, 0, 0};
    for (int delay = 0; delay <= latency + 1; delay++) begin
      align_tick();
      fork
        csr_write(REG_PUSH, {21'd0, 3'd1, 8'h80 + 8'(delay)}, 4'hF, response, answered);
        begin
          core_wait(delay);
          core_reset_pulse();
        end
      join
      if (answered && response === OKAY && csr_end_cycle > core_release_cycle + 1)
        fail($sformatf("a PUSH waiting across a core reset (start +%0d) completed with OKAY", delay));
      tally[!answered ? 2 : response === OKAY ? 0 : 1]++;
      check_queue_steady(0, $sformatf("core reset %0d cycles into a PUSH", delay));
      clean_push(8'h90, 0, 1'b1, $sformatf("after a core reset %0d cycles into a PUSH", delay));
    end

    $display("resets: core reset in each of %0d cycles of a PUSH: %0d OKAY, %0d SLVERR, %0d unanswered", latency + 2,
             tally[0], tally[1], tally[2]);

    // A cfg reset in each cycle of a PUSH
    tally = '{0, 0, 0};
    for (int delay = 0; delay <= latency / 2 + 1; delay++) begin
      queued_requests(queued_before);
      if (queued_before > 12) begin
        align_tick();
        core_reset_pulse();
        wait_sweep_end();
        queued_before = 0;
      end
      align_tick();
      fork
        csr_write(REG_PUSH, {21'd0, 3'd1, 8'hA0 + 8'(delay)}, 4'hF, response, answered);
        begin
          cfg_tick(delay);
          cfg_reset_pulse();
        end
      join
      queued_requests(queued_after);
      if (answered && response === OKAY && queued_after != queued_before + 1)
        fail($sformatf("cfg reset %0d cycles into a PUSH answered OKAY: queue went from %0d to %0d", delay, queued_before, queued_after));
      if (answered && response !== OKAY)
        fail($sformatf("cfg reset %0d cycles into a PUSH: %s", delay, outcome(answered, response)));
      if (queued_after != queued_before && queued_after != queued_before + 1)
        fail($sformatf("cfg reset %0d cycles into a PUSH: queue went from %0d to %0d", delay, queued_before, queued_after));
      check_queue_steady(queued_after, $sformatf("cfg reset %0d cycles into a PUSH", delay));
      clean_push(8'hB0, queued_after, 1'b0, $sformatf("after a cfg reset %0d cycles into a PUSH", delay));
      tally[answered ? 0 : queued_after != queued_before ? 1 : 2]++;
    end
    $display("resets: cfg reset in each of %0d cfg cycles of a PUSH: %0d OKAY, %0d cut after the push, %0d cut before it",
             latency / 2 + 2, tally[0], tally[1], tally[2]);

    // Both resets in each cycle of a PUSH
    for (int delay = 0; delay <= latency / 2 + 1; delay++) begin
      align_tick();
      fork
        csr_write(REG_PUSH, {21'd0, 3'd1, 8'hC0 + 8'(delay)}, 4'hF, response, answered);
        begin
          cfg_tick(delay);
          both_reset_pulse(0, 0);
        end
      join
      check_queue_steady(0, $sformatf("both resets %0d cycles into a PUSH", delay));
      clean_push(8'hD0, 0, 1'b1, $sformatf("after both resets %0d cycles into a PUSH", delay));
    end
    align_tick();
    core_reset_pulse();
    wait_sweep_end();
    $display("resets: resets in each cycle of a PUSH passed");

    // Core reset alone in mid-traffic, then the case again
    plain_requests();
    rewind_stream();
    begin_play(0);
    pace_configs();
    wait_new_beat(0, 300);
    core_reset_pulse();
    check_core_cleared("after a core reset in mid-traffic");
    check_config_kept("after a core reset in mid-traffic");
    check_twiddles_kept("after a core reset in mid-traffic");
    wait_sweep_end();
    play_case("reset");

    // cfg reset alone while a solve runs and a register read is in flight
    plain_requests();
    rewind_stream();
    begin_play(0);
    wait_requests(1);
    fork
      csr_read(REG_STATUS, data, response, answered);
      begin
        cfg_tick(1);
        cfg_reset_pulse();
      end
    join
    check_config_reset("after a cfg reset in mid-traffic");
    write_config(1);
    config_ready = 1;
    end_play(1'b1);
    $display("%s: cfg reset in mid-traffic passed", run_name);

    // Both resets in mid-traffic, core released first and cfg released first
    for (int order = 0; order < 2; order++) begin
      plain_requests();
      rewind_stream();
      begin_play(0);
      pace_configs();
      wait_new_beat(0, 300);
      if (order == 0)
        both_reset_pulse(0, 2);
      else
        both_reset_pulse(1, 0);
      check_config_reset("after both resets in mid-traffic");
      check_core_cleared("after both resets in mid-traffic");
      check_twiddles_kept("after both resets in mid-traffic");
      wait_sweep_end();
      play_case("reset");
    end
  endtask

  // Core reset with both senders holding their beats across it
  task automatic test_coef_reset();
    logic [31:0] status;
    longint start;
    int remaining;
    watchdog_cycles = 300_000;
    power_on_reset();
    wait_sweep_end();
    load_case("reset");

    // The second probe arrives slowly, so it is still streaming when the
    // first new set is half out.
    plain_requests();
    rewind_stream();
    probe_gap_percent = 90;
    set_bad_tuser_beat[0] = 100;
    begin_play(0);
    pace_configs();
    wait_new_beat(0, 400);
    probe_gap_percent = 0;
    core_wait(2);
    if (!probe_tvalid || probe_next >= probe_stop - 8)
      fail($sformatf("the core reset was meant to cut a probe: %s", traffic_state()));
    hold_in_reset = 1'b1;
    core_reset_pulse();

    // The old current set is taken and dropped before any new request
    start = core_cycle;
    while (in_set < request_count) begin
      @(negedge core_clk);
      if (core_cycle - start > 10000)
        stop($sformatf("the current set held across a core reset was not taken: %s", traffic_state()));
    end
    check_core_cleared("after a core reset with senders holding");
    // The cut set had an error, which the reset must not carry into the replay
    clear_set_faults();
    wait_sweep_end();
    remaining = probe_stop - probe_next;
    read_status(status);
    if (remaining > 50 && status[9] !== 1'b1)
      fail($sformatf("STATUS %08h after the sweep with %0d beats of a cut probe waiting, expected resync", status, remaining));
    hold_in_reset = 1'b0;

    // The rest of the cut probe must be dropped. The replay starts with the
    // cut probe's modem, so a kept beat would show in its set.
    request_total = 2;
    request_solve[0] = 1;
    request_solve[1] = 0;
    stream_length = probe_stop;
    stream_append(probe_end(0) + 1, probe_count - probe_end(0) - 1);
    stream_append(0, probe_end(0) + 1);
    start_play(probe_stop);
    pace_configs();
    end_play(1'b0);
    $display("%s: replay after the cut passed", run_name);
    play_case("reset");
  endtask

  // Registers, queue and twiddle errors, interrupts
  task automatic test_registers();
    logic [31:0] data;
    logic [31:0] head;
    logic [31:0] status;
    longint start;
    logic [1:0] write_response;
    logic [1:0] read_response;
    int count;
    logic [11:0] unmapped [12] = '{12'h014, 12'h018, 12'h01C, 12'h048, 12'h044, 12'h100, 12'h3FC, 12'h800, 12'hFFC,
                                   12'h006, 12'h025, 12'h402};
    logic [3:0] partial_strobes [6] = '{4'b0000, 4'b0001, 4'b0011, 4'b0111, 4'b1110, 4'b1000};
    watchdog_cycles = 300_000;
    csr_random_order = 1'b1;
    csr_random_ready = 1'b1;
    power_on_reset();
    wait_sweep_end();

    // Identity and reset values
    reg_check(REG_ID, ID_VALUE, '1, "ID");
    check_config_reset("after power-on reset");
    check_core_cleared("after power-on reset");
    reg_check(REG_STATUS, '0, '1, "STATUS after the sweep");

    // Read-write fields and reserved bits
    reg_write(REG_LAMBDA, '1);
    reg_write(REG_WINDOW, '1);
    reg_write(REG_DENOISE, '1);
    reg_write(REG_IRQ_ENABLE, '1);
    reg_check(REG_LAMBDA, '1, '1, "LAMBDA all ones");
    reg_check(REG_WINDOW, 32'h0FFF_07FF, '1, "WINDOW all ones");
    reg_check(REG_DENOISE, 32'h0000_00FF, '1, "DENOISE all ones");
    reg_check(REG_IRQ_ENABLE, 32'h0000_0007, '1, "IRQ_ENABLE all ones");
    reg_write(REG_LAMBDA, 32'h1234_5678);
    reg_write(REG_WINDOW, 32'h0123_0456);
    reg_write(REG_DENOISE, 32'h0000_00A5);
    reg_write(REG_IRQ_ENABLE, '0);
    written_config = '{32'h1234_5678, 32'h0123_0456, 32'h0000_00A5};
    reg_check(REG_PUSH, '0, '1, "PUSH reads as zero");
    reg_check(REG_ABORT, '0, '1, "ABORT reads as zero");

    // Unmapped and misaligned addresses, partial strobes
    foreach (unmapped[i]) begin
      expect_read_error(unmapped[i], "unmapped address");
      expect_write_error(unmapped[i], 32'hFFFF_FFFF, 4'hF, "unmapped address");
    end
    foreach (partial_strobes[i]) begin
      expect_write_error(REG_LAMBDA, 32'hFFFF_FFFF, partial_strobes[i], "partial strobe");
      expect_write_error(REG_PUSH, 32'h0000_0155, partial_strobes[i], "partial strobe");
    end
    reg_check(REG_LAMBDA, 32'h1234_5678, '1, "LAMBDA after refused writes");
    reg_check(REG_WINDOW, 32'h0123_0456, '1, "WINDOW after refused writes");
    reg_check(REG_DENOISE, 32'h0000_00A5, '1, "DENOISE after refused writes");
    reg_check(REG_IRQ_ENABLE, '0, '1, "IRQ_ENABLE after refused writes");
    reg_check(REG_STATUS, '0, 32'h0000_001F, "queue after refused pushes");

    // A write and a read that meet: the write is served first
    csr_write_and_read(REG_LAMBDA, 32'h0BAD_F00D, data, write_response, read_response);
    if (write_response !== OKAY || read_response !== OKAY || data !== 32'h0BAD_F00D)
      fail($sformatf("write and read of LAMBDA together: responses %b %b, read %08h, expected the written 0badf00d",
                     write_response, read_response, data));
    written_config[0] = 32'h0BAD_F00D;

    // Ready queue
    expect_write_error(REG_PUSH, 32'h0000_0055, 4'hF, "probe count 0");
    expect_write_error(REG_PUSH, 32'h0000_0555, 4'hF, "probe count 5");
    expect_write_error(REG_PUSH, 32'h0000_0755, 4'hF, "probe count 7");
    expect_write_error(REG_ABORT, 32'h0000_0000, 4'hF, "abort with an empty queue");
    reg_check(REG_STATUS, '0, 32'h0000_001F, "queue after refused pushes");
    for (int request = 0; request < 16; request++)
      reg_write(REG_PUSH, {21'd0, 3'(request % 4 + 1), 8'h80 + 8'(request)});
    expect_write_error(REG_PUSH, 32'h0000_0190, 4'hF, "push to a full queue");
    reg_check(REG_STATUS, 32'd16, 32'h0000_001F, "full queue");
    reg_check(REG_HEAD, 32'h0000_8180, 32'h00FF_FFFF, "HEAD of a full queue");
    expect_write_error(REG_ABORT, 32'h0000_0001, 4'hF, "abort with a later sequence number");
    expect_write_error(REG_ABORT, 32'h0000_0080, 4'hF, "abort with a stale sequence number");
    reg_check(REG_STATUS, 32'd16, 32'h0000_001F, "queue after refused aborts");
    reg_write(REG_ABORT, 32'h0000_0000);
    reg_check(REG_HEAD, 32'h0001_8281, 32'h00FF_FFFF, "HEAD after an abort");
    reg_check(REG_STATUS, 32'd15, 32'h0000_001F, "queue after an abort");
    reg_write(REG_PUSH, 32'h0000_0191);
    reg_check(REG_STATUS, 32'd16, 32'h0000_001F, "queue refilled");
    align_tick();
    core_reset_pulse();
    check_core_cleared("after a core reset with a full queue");
    expect_write_error(REG_ABORT, 32'h0000_0001, 4'hF, "abort after a core reset");
    reg_write(REG_PUSH, 32'h0000_0192);
    reg_check(REG_HEAD, 32'h0000_8192, 32'h00FF_FFFF, "sequence numbers restart after a core reset");
    align_tick();
    core_reset_pulse();
    wait_sweep_end();
    check_config_kept("after core resets");

    // Twiddles while idle and while busy
    load_case("reset");
    ensure_twiddles();
    expect_write_error(REG_TWIDDLE + 12'd12, ~loaded_twiddle[3], 4'b0011, "twiddle with a partial strobe");
    reg_check(REG_TWIDDLE + 12'd12, loaded_twiddle[3], '1, "twiddle after a refused write");
    reg_write(REG_IRQ_ENABLE, 32'h0000_0001);
    reg_write(REG_IRQ_STATUS, 32'h0000_0007);
    plain_requests();
    rewind_stream();
    begin_play(0);
    fork
      pace_configs();
      begin
        start = core_cycle;
        do begin
          read_status(status);
          if (core_cycle - start > 40000)
            stop("the engine never reported busy");
        end while (status[8] !== 1'b1);
        expect_write_error(REG_TWIDDLE + 12'd12, ~loaded_twiddle[3], 4'hF, "twiddle write while busy");
        expect_read_error(REG_TWIDDLE + 12'd12, "twiddle read while busy");
      end
    join
    end_play(1'b1);
    reg_check(REG_TWIDDLE + 12'd12, loaded_twiddle[3], '1, "twiddle after a refused write while busy");

    // Interrupts
    cfg_tick(4);
    reg_check(REG_IRQ_STATUS, 32'h0000_0001, '1, "IRQ_STATUS after solves");
    if (csr_irq !== 1'b1)
      fail("csr_irq is low with solve done set and enabled");
    reg_write(REG_IRQ_STATUS, 32'h0000_0006);
    reg_check(REG_IRQ_STATUS, 32'h0000_0001, '1, "IRQ_STATUS after clearing other bits");
    reg_write(REG_IRQ_ENABLE, 32'h0000_0006);
    cfg_tick(8);
    if (csr_irq !== 1'b0)
      fail("csr_irq is high with solve done set but not enabled");
    reg_write(REG_IRQ_STATUS, 32'h0000_0001);
    reg_check(REG_IRQ_STATUS, 32'h0000_0000, '1, "IRQ_STATUS after clearing");

    // A dropped probe raises its interrupt
    reg_write(REG_PUSH, 32'h0000_0177);
    stream_length = 0;
    stream_append(0, 16);
    stream_beats[15][72] = 1'b1;
    read_counters();
    rewind_stream();
    probe_stop = stream_length;
    wait_stream_sent();
    cfg_tick(8);
    reg_check(REG_DROPPED, base_dropped + 1, '1, "DROPPED after a probe of another modem");
    reg_check(REG_IRQ_STATUS, 32'h0000_0004, '1, "IRQ_STATUS after a dropped probe");
    if (csr_irq !== 1'b1)
      fail("csr_irq is low with probe dropped set and enabled");
    reg_write(REG_IRQ_STATUS, 32'h0000_0004);
    cfg_tick(8);
    if (csr_irq !== 1'b0)
      fail("csr_irq stays high after IRQ_STATUS was cleared");
    reg_read(REG_HEAD, head);
    reg_write(REG_ABORT, {24'd0, head[23:16]});
    queued_requests(count);
    if (count != 0)
      fail($sformatf("%0d requests queued after the last abort", count));
  endtask

  // Abort of a partly summed request, and a new request in its bank
  task automatic test_abort();
    logic [31:0] head;
    logic [31:0] status;
    int first_probe;
    int half;
    longint start;
    watchdog_cycles = 300_000;
    power_on_reset();
    wait_sweep_end();
    load_case("extremes");
    if (!same_config(0, 1) || solve_probes(0) != 1 || solve_probes(1) != 1)
      stop("case extremes: solves 0 and 1 must share a configuration and take one probe each");
    ensure_twiddles();
    read_counters();
    write_config(0);

    // Solve 0 and solve 1 take both banks. Request A then sums one probe
    // and half of another in the bank that solve 0 freed, and is aborted
    // before solve 1 leaves its bank, so request B must use A's bank.
    first_probe = probe_end(0) + 1;
    half = first_probe / 2;
    request_total = 3;
    request_solve[0] = 0;
    request_solve[1] = 1;
    request_solve[2] = 0;
    config_ready = 0;
    arm_monitors();
    stream_length = 0;
    stream_append(0, probe_end(first_probe) + 1);
    stream_append(0, first_probe);
    stream_append(0, half);
    reg_write(REG_PUSH, case_solves[0]);
    reg_write(REG_PUSH, case_solves[4]);
    reg_write(REG_PUSH, {21'd0, 3'd4, solve_modem(0)});
    rewind_stream();
    probe_stop = stream_length;
    wait_stream_sent();
    start = core_cycle;
    do begin
      reg_read(REG_HEAD, head);
      if (core_cycle - start > 2000)
        stop($sformatf("HEAD %08h: request A never showed one probe summed", head));
    end while (head[14:12] != 3'd1);
    if (head[15] !== 1'b1 || head[7:0] !== solve_modem(0) || head[10:8] !== 3'd4 || head[23:16] !== 8'd2)
      fail($sformatf("HEAD %08h during request A, expected modem %02h, 4 probes, sequence number 2", head, solve_modem(0)));
    read_status(status);
    if (status[4:0] !== 5'd1 || status[11] !== 1'b1)
      fail($sformatf("STATUS %08h during request A, expected one request being accumulated", status));
    if (request_count != 0)
      fail("solve 0 reached its last phase before request A was aborted, so the bank order is not as planned");

    // A stale or later sequence number changes nothing
    expect_write_error(REG_ABORT, 32'h0000_0001, 4'hF, "abort with a stale sequence number");
    expect_write_error(REG_ABORT, 32'h0000_0003, 4'hF, "abort with a later sequence number");
    reg_check(REG_HEAD, head, '1, "HEAD after refused aborts");
    reg_write(REG_ABORT, 32'h0000_0002);
    reg_check(REG_STATUS, '0, 32'h0000_001F, "queue after the abort");

    // Rest of A's cut probe, then request B with solve 0's probe
    reg_write(REG_PUSH, case_solves[0]);
    stream_append(half, first_probe - half);
    stream_append(0, first_probe);
    probe_stop = stream_length;
    start = core_cycle;
    while (probe_next < stream_length - first_probe / 2) begin
      @(negedge core_clk);
      if (core_cycle - start > 20000)
        stop($sformatf("request B's probe was not taken after the abort: %s", traffic_state()));
    end
    reg_check(REG_HEAD, {8'd0, 8'd3, 1'b1, 3'd0, 1'b0, 3'd1, solve_modem(0)}, 32'h00FF_FFFF, "HEAD during request B");
    expect_write_error(REG_ABORT, 32'h0000_0002, 4'hF, "abort of the aborted request");
    expect_write_error(REG_ABORT, 32'h0000_0004, 4'hF, "abort with a later sequence number");
    planned_drops = 0;
    end_play(1'b0);
    reg_check(REG_HEAD, '0, 32'h0000_8000, "HEAD after the last request");
    $display("%s: abort and the request after it passed", run_name);
    play_case("reset");
  endtask

  // Faulty current sets and a MAC that sends a whole set first
  task automatic test_sets();
    watchdog_cycles = 300_000;
    power_on_reset();
    wait_sweep_end();
    reg_write(REG_IRQ_ENABLE, 32'h0000_0002);
    clear_set_faults();
    set_bad_tuser_beat[0] = 100;
    set_short_last[1] = 700;
    planned_set_errors = 2;
    play_case("reset");
    cfg_tick(4);
    reg_check(REG_IRQ_STATUS, 32'h0000_0002, 32'h0000_0002, "IRQ_STATUS after set errors");
    if (csr_irq !== 1'b1)
      fail("csr_irq is low with set error set and enabled");
    reg_write(REG_IRQ_STATUS, 32'h0000_0007);
    set_long_extra[0] = 3;
    set_send_first[1] = 1'b1;
    planned_set_errors = 1;
    play_case("reset");
    if (stalls_seen != 1)
      fail("the MAC that sends the whole set first never saw coef_in_* stall");
    reg_check(REG_SET_ERRORS, 32'd3, '1, "SET_ERRORS after three faulty sets");
  endtask

  // Probes and register accesses cut by a core reset
  localparam logic [7:0] CUT_MODEM = 8'h44;
  localparam int PROBE_BEATS = 2048;
  localparam int CUT_BEAT = 1000;
  localparam int CUT_ENTRY = 200;

  function automatic logic [31:0] head_value(int summed, logic [7:0] modem, int probes, int sequence_number = 0);
    return {8'd0, 8'(sequence_number), 1'b1, 3'(summed), 1'b0, 3'(probes), modem};
  endfunction

  function automatic void stream_probe(logic [7:0] modem, int beats);
    if (stream_length + beats > MAX_STREAM_BEATS)
      stop("the probe stream is longer than the bench holds");
    for (int subcarrier = 0; subcarrier < beats; subcarrier++) begin
      stream_beats[stream_length] = {7'd0, subcarrier == beats - 1, modem, 20'd0, 1'b0, 11'(subcarrier),
                                     16'(3 * subcarrier), 16'h2000};
      stream_gate[stream_length] = -1;
      stream_length++;
    end
  endfunction

  task automatic wait_after_release(int cycles);
    while (core_cycle < core_release_cycle + cycles)
      @(negedge core_clk);
  endtask

  // Reads STATUS until the stream reaches beat limit and notes whether
  // resync was seen once the sweep had ended
  task automatic watch_resync(int limit, output bit seen);
    logic [31:0] status;
    seen = 1'b0;
    while (probe_next < limit) begin
      read_status(status);
      if (status[10] === 1'b0 && status[9] === 1'b1)
        seen = 1'b1;
    end
  endtask

  task automatic fresh_block();
    power_on_reset();
    wait_sweep_end();
    rewind_stream();
    stream_length = 0;
  endtask

  // A probe of CUT_MODEM is cut at beat CUT_BEAT by a core reset. The sender
  // either pauses before the reset or raises the next beat while the core is
  // in reset and holds it. Either way the tail must be dropped.
  task automatic cut_probe(bit held);
    string what = held ? "probe held across a core reset" : "probe cut between beats";
    logic [31:0] head;
    logic [31:0] status;
    logic [31:0] dropped;
    bit resync_seen;
    int errors_before = error_count;

    fresh_block();
    stream_probe(CUT_MODEM, PROBE_BEATS);
    stream_probe(CUT_MODEM, PROBE_BEATS);
    reg_write(REG_PUSH, {21'd0, 3'd2, CUT_MODEM});
    probe_stop = CUT_BEAT;
    wait_stream_sent();

    // The beat is raised once the reset has acted, because a beat raised
    // before then would still be accepted.
    align_tick();
    if (held) begin
      hold_in_reset = 1'b1;
      fork
        core_reset_pulse();
        begin
          core_wait(8);
          probe_stop = PROBE_BEATS;
        end
      join
      if (probe_next != CUT_BEAT || !probe_tvalid)
        fail($sformatf("%s: beat %0d was meant to wait across the reset: %s", what, CUT_BEAT, traffic_state()));
    end else
      core_reset_pulse();

    // New request during the sweep
    wait_after_release(40);
    reg_write(REG_PUSH, {21'd0, 3'd2, CUT_MODEM});
    reg_check(REG_HEAD, head_value(0, CUT_MODEM, 2), 32'h00FF_FFFF, {what, ": HEAD after the PUSH"});
    reg_read(REG_DROPPED, dropped);

    // Tail of the cut probe
    if (!held) begin
      wait_after_release(2400);
      probe_stop = PROBE_BEATS;
    end
    fork
      wait_stream_sent();
      watch_resync(PROBE_BEATS - 32, resync_seen);
    join
    hold_in_reset = 1'b0;
    core_wait(8);
    read_status(status);
    reg_read(REG_HEAD, head);
    $display("%s: %s: after the tail HEAD %08h, STATUS %08h, resync %0s during the tail", run_name, what, head, status,
             resync_seen ? "seen" : "not seen");
    if (!resync_seen)
      fail($sformatf("%s: STATUS[9] never read high while the tail of the cut probe was taken", what));
    if (status[9] !== 1'b0)
      fail($sformatf("%s: STATUS %08h after the tail's TLAST, expected resync low", what, status));
    reg_check(REG_DROPPED, dropped, '1, {what, ": DROPPED after the tail"});
    if (head[15] !== 1'b1 || head[14:12] !== 3'd0) begin
      fail($sformatf("%s: HEAD %08h after the tail of the cut probe, expected 0 probes summed", what, head));
      // A second summed probe would complete the request and start a solve
      return;
    end

    // A whole probe after the tail
    probe_stop = 2 * PROBE_BEATS;
    wait_stream_sent();
    core_wait(8);
    reg_check(REG_HEAD, head_value(1, CUT_MODEM, 2), 32'h00FF_FFFF, {what, ": HEAD after a whole probe"});
    reg_check(REG_DROPPED, dropped, '1, {what, ": DROPPED after a whole probe"});
    if (error_count == errors_before)
      $display("%s: %s passed", run_name, what);
  endtask

  // The sender is between probes when the core reset comes and raises the
  // first beat of a new probe during the sweep. That probe must be summed.
  task automatic probe_in_sweep();
    string what = "new probe raised during the sweep";
    logic [31:0] head;
    logic [31:0] dropped;
    bit resync_seen;
    int errors_before = error_count;

    fresh_block();
    stream_probe(CUT_MODEM, PROBE_BEATS);
    stream_probe(CUT_MODEM, PROBE_BEATS);
    reg_write(REG_PUSH, {21'd0, 3'd2, CUT_MODEM});
    probe_stop = PROBE_BEATS;
    wait_stream_sent();
    core_wait(8);
    reg_check(REG_HEAD, head_value(1, CUT_MODEM, 2), 32'h00FF_FFFF, {what, ": HEAD after the probe before the reset"});

    align_tick();
    core_reset_pulse();
    wait_after_release(40);
    reg_write(REG_PUSH, {21'd0, 3'd2, CUT_MODEM});
    reg_check(REG_HEAD, head_value(0, CUT_MODEM, 2), 32'h00FF_FFFF, {what, ": HEAD after the PUSH"});
    reg_read(REG_DROPPED, dropped);

    wait_after_release(200);
    probe_stop = 2 * PROBE_BEATS;
    fork
      wait_stream_sent();
      watch_resync(2 * PROBE_BEATS - 32, resync_seen);
    join
    core_wait(8);
    reg_read(REG_HEAD, head);
    $display("%s: %s: after its TLAST HEAD %08h, resync %0s", run_name, what, head, resync_seen ? "seen" : "not seen");
    if (resync_seen)
      fail($sformatf("%s: STATUS[9] read high after the sweep with no probe open at the reset", what));
    if (head[15] !== 1'b1 || head[14:12] !== 3'd1)
      fail($sformatf("%s: HEAD %08h after the probe's TLAST, expected 1 probe summed", what, head));
    reg_check(REG_DROPPED, dropped, '1, {what, ": DROPPED after the probe"});
    if (error_count == errors_before)
      $display("%s: %s passed", run_name, what);
  endtask

  // A TWIDDLE access with core_rst_n falling on the falling edge offset
  // core cycles after its handshake edge. With offset -1 the pin falls half
  // a cycle before the handshake.
  task automatic twiddle_cut(bit write, int offset, input logic [31:0] value, output logic [1:0] response,
                             output logic [31:0] data, output bit answered, output int measured);
    logic [11:0] address = REG_TWIDDLE + 12'(4 * CUT_ENTRY);
    int lead = offset < -1 ? -offset / 2 * 2 : 0;
    longint reset_cycle;
    data = 'x;
    align_tick();
    fork
      begin
        core_wait(lead);
        if (write)
          csr_write(address, value, 4'hF, response, answered);
        else
          csr_read(address, data, response, answered);
      end
      begin
        core_wait(lead + offset + 1);
        reset_cycle = core_cycle;
        core_reset_pulse();
      end
    join
    measured = int'(reset_cycle - csr_handshake_cycle);
  endtask

  // Every answer must agree with its effect: SLVERR leaves the entry as it
  // was and OKAY changes it. A refused read returns zero.
  task automatic twiddle_cuts(bit write);
    logic [11:0] address = REG_TWIDDLE + 12'(4 * CUT_ENTRY);
    string kind = write ? "write" : "read";
    string wrong = "";
    logic [31:0] entry;
    logic [31:0] value;
    logic [31:0] data;
    logic [31:0] kept;
    logic [1:0] response;
    bit answered;
    bit right;
    int measured;

    fresh_block();
    reg_read(address, entry);
    for (int offset = -6; offset <= 12; offset++) begin
      value = {16'h5A00 + 16'(offset + 16), ~entry[15:0]};
      twiddle_cut(write, offset, value, response, data, answered, measured);
      wait_after_release(2300);
      reg_read(address, kept);
      if (write) begin
        right = answered && (response === SLVERR && kept === entry || response === OKAY && kept === value);
        $display("%s: TWIDDLE[%0d] write, core reset %0d cycles after the handshake: %s, entry %s", run_name, CUT_ENTRY,
                 measured, outcome(answered, response),
                 kept === value ? "changed" : kept === entry ? "unchanged" : $sformatf("reads %08h", kept));
        entry = kept;
      end else begin
        right = answered && kept === entry && (response === SLVERR && data === '0 || response === OKAY && data === entry);
        $display("%s: TWIDDLE[%0d] read, core reset %0d cycles after the handshake: %s, data %08h, entry %08h", run_name,
                 CUT_ENTRY, measured, outcome(answered, response), data, kept);
      end
      if (!right)
        wrong = {wrong, $sformatf(" %0d", measured)};
    end
    if (wrong != "")
      fail($sformatf("TWIDDLE[%0d] %s with core_rst_n falling N cycles after the handshake: answer and entry disagree for N =%s",
                     CUT_ENTRY, kind, wrong));

    reg_write(address, loaded_twiddle[CUT_ENTRY]);
    reg_check(address, loaded_twiddle[CUT_ENTRY], '1, "twiddle entry restored");
  endtask

  task automatic test_reset_cuts();
    watchdog_cycles = 400_000;
    power_on_reset();
    wait_sweep_end();
    load_case("reset");
    ensure_twiddles();
    cut_probe(1'b0);
    probe_in_sweep();
    cut_probe(1'b1);
    twiddle_cuts(1'b1);
    twiddle_cuts(1'b0);
  endtask

  // Power-up with the resets one at a time, then a core reset alone and both
  // resets together with the receiver between probes
  localparam logic [7:0] FIRST_MODEM = 8'd21;
  localparam int SHORT_PROBE_BEATS = 40;
  localparam int BURST_PROBE_BEATS = 7;

  bit idle_ready_watch = 1'b0;

  always @(negedge core_clk)
    if (idle_ready_watch && probe_tready !== 1'b0) begin
      fail($sformatf("probe_tready %b with an empty queue after the resets", probe_tready));
      idle_ready_watch = 1'b0;
    end

  task automatic resets_in_order(bit cfg_first);
    int delay;
    if (cfg_first) begin
      cfg_reset_pulse();
      delay = $urandom_range(60, 25);
      core_wait(delay);
      core_reset_pulse();
      $display("%s: cfg reset, core reset %0d cycles after its release", run_name, delay);
    end else begin
      core_reset_pulse();
      delay = $urandom_range(59, 20);
      core_wait(delay);
      cfg_reset_pulse();
      $display("%s: core reset, cfg reset %0d cycles after its release", run_name, delay);
    end
  endtask

  // The pins stay high for the first cycles, so the block runs from its
  // random start state before either reset reaches it.
  task automatic power_up(bit cfg_first);
    core_rst_n = 1'b1;
    cfg_rst_n = 1'b1;
    core_wait(CORE_RESET_CYCLES);
    resets_in_order(cfg_first);
    $asserton;
    monitors_on = 1'b1;
  endtask

  // Empty queue through the sweep, then a probe that must be summed
  task automatic first_probe_after(string what);
    idle_ready_watch = 1'b1;
    wait_after_release(2300);
    reg_check(REG_STATUS, '0, '1, {"STATUS ", what});
    idle_ready_watch = 1'b0;
    reg_write(REG_PUSH, {21'd0, 3'd2, FIRST_MODEM});
    rewind_stream();
    stream_length = 0;
    stream_probe(FIRST_MODEM, SHORT_PROBE_BEATS);
    probe_stop = stream_length;
    wait_stream_sent();
    core_wait(8);
    reg_check(REG_HEAD, head_value(1, FIRST_MODEM, 2), '1, {"HEAD after the first probe ", what});
    reg_check(REG_DROPPED, '0, '1, {"DROPPED after the first probe ", what});
  endtask

  task automatic test_power_up(bit cfg_first);
    logic [7:0] core_reset_modem = 8'd42;
    logic [7:0] burst_modem = 8'd63;
    logic [31:0] count;
    longint start;
    int raise;
    watchdog_cycles = 60_000;

    power_up(cfg_first);
    first_probe_after("after power-up");

    // A random start leaves a probe open only now and then, so the same
    // order is repeated with the receiver stopped in the middle of a probe.
    stream_probe(FIRST_MODEM, SHORT_PROBE_BEATS);
    probe_stop = stream_length - SHORT_PROBE_BEATS / 2;
    wait_stream_sent();
    resets_in_order(cfg_first);
    first_probe_after("after the resets in order with a probe open");

    // The request of the burst below starts a solve
    load_case("reset");
    ensure_twiddles();

    // Core reset alone, probe raised during the sweep
    align_tick();
    core_reset_pulse();
    wait_after_release(40);
    reg_write(REG_PUSH, {21'd0, 3'd2, core_reset_modem});
    raise = $urandom_range(1600, 200);
    wait_after_release(raise);
    stream_probe(core_reset_modem, SHORT_PROBE_BEATS);
    probe_stop = stream_length;
    wait_stream_sent();
    core_wait(8);
    $display("%s: core reset alone, probe raised %0d cycles after the release", run_name, raise);
    reg_check(REG_HEAD, head_value(1, core_reset_modem, 2), '1, "HEAD after a probe raised in the sweep after a core reset");
    reg_check(REG_DROPPED, '0, '1, "DROPPED after a probe raised in the sweep after a core reset");

    // Both resets, burst raised during the sweep and held to its TLAST
    both_reset_pulse(0, 0);
    raise = $urandom_range(1600, 100);
    wait_after_release(raise);
    stream_probe(burst_modem, BURST_PROBE_BEATS);
    probe_stop = stream_length;
    core_wait(30);
    reg_write(REG_PUSH, {21'd0, 3'd1, burst_modem});
    wait_stream_sent();
    core_wait(8);
    $display("%s: both resets, burst raised %0d cycles after the release", run_name, raise);
    reg_check(REG_HEAD, '0, '1, "HEAD after a burst raised in the sweep after both resets");
    reg_check(REG_STATUS, '0, 32'h0000_001F, "queue after a burst raised in the sweep after both resets");
    reg_check(REG_DROPPED, '0, '1, "DROPPED after a burst raised in the sweep after both resets");
    start = core_cycle;
    do begin
      reg_read(REG_STARTED, count);
      if (core_cycle - start > 1000) begin
        fail("no solve started after the burst's request completed");
        break;
      end
    end while (count !== 1);
  endtask

  // Resets of one domain alone against the open-probe record and drops
  localparam logic [7:0] ABORT_MODEM = 8'd52;
  localparam logic [7:0] OTHER_MODEM = 8'd53;
  localparam logic [7:0] DROP_MODEM = 8'd54;
  localparam logic [7:0] BOTH_MODEM = 8'd56;
  localparam int SWEEP_CYCLES = 2048;
  localparam int ABORT_WAIT_CYCLES = 16;

  task automatic wait_probe_beat(int beat);
    longint start = core_cycle;
    while (probe_next < beat) begin
      @(negedge core_clk);
      if (core_cycle - start > 40000)
        stop($sformatf("probe beat %0d not taken: %s", beat, traffic_state()));
    end
  endtask

  // ABORT of the head while it is being accumulated
  task automatic abort_head(int sequence_number, string what, output longint start);
    logic [1:0] response;
    bit answered;
    int latency;
    csr_write(REG_ABORT, 32'(sequence_number), 4'hF, response, answered);
    start = csr_start_cycle;
    latency = int'(csr_end_cycle - csr_start_cycle);
    $display("%s: %s: ABORT %s after %0d core cycles", run_name, what, outcome(answered, response), latency);
    if (!answered || response !== OKAY)
      fail($sformatf("%s: ABORT of sequence number %0d: %s, expected OKAY", what, sequence_number, outcome(answered, response)));
    else if (latency < ABORT_WAIT_CYCLES)
      fail($sformatf("%s: ABORT of a head being accumulated answered after %0d core cycles, expected %0d or more", what,
                     latency, ABORT_WAIT_CYCLES));
  endtask

  // Reads STATUS until the stream reaches beat limit and fails on any read
  // with resync low
  task automatic check_resync_held(int limit, string what);
    logic [31:0] status;
    while (probe_next < limit) begin
      read_status(status);
      if (status[9] !== 1'b1) begin
        fail($sformatf("%s: STATUS %08h at probe beat %0d, expected resync high until the TLAST", what, status, probe_next));
        return;
      end
    end
  endtask

  // A whole probe of the head after the checked TLAST must be summed, which
  // shows that the drop ended there
  task automatic probe_after_drop(logic [7:0] modem, int sequence_number, string what);
    stream_probe(modem, PROBE_BEATS);
    probe_stop = stream_length;
    wait_stream_sent();
    core_wait(60);
    reg_check(REG_HEAD, head_value(1, modem, 2, sequence_number), '1, {what, ": HEAD after a whole probe"});
    reg_check(REG_DROPPED, '0, '1, {what, ": DROPPED after a whole probe"});
  endtask

  // A cfg reset alone while the receiver pauses in a probe, then an abort.
  // The rest of the paused probe is dropped whatever its modem.
  task automatic abort_after_cfg(logic [7:0] probe_modem);
    string what = probe_modem == ABORT_MODEM ? "abort after a cfg reset alone" : "abort after a cfg reset alone, other modem";
    logic [31:0] head;
    longint abort_start;
    int pause;
    int delay;

    fresh_block();
    ensure_twiddles();
    stream_probe(probe_modem, PROBE_BEATS);
    reg_write(REG_PUSH, {21'd0, 3'd1, ABORT_MODEM});
    reg_check(REG_STATUS, 32'h0000_0801, 32'h0000_0F1F, {what, ": STATUS after the PUSH"});

    pause = $urandom_range(420, 20);
    probe_stop = pause;
    wait_stream_sent();
    delay = $urandom_range(10, 0);
    core_wait(delay);
    cfg_reset_pulse();
    $display("%s: %s: paused after beat %0d, cfg reset %0d cycles later", run_name, what, pause - 1, delay);

    core_wait(20);
    abort_head(0, what, abort_start);
    probe_stop = PROBE_BEATS;
    reg_write(REG_PUSH, {21'd0, 3'd2, ABORT_MODEM});

    // The next beat waits for the end of the abort's sweep
    wait_probe_beat(pause + 1);
    $display("%s: %s: beat %0d taken %0d cycles after the ABORT started", run_name, what, pause, core_cycle - abort_start);
    if (core_cycle < abort_start + SWEEP_CYCLES)
      fail($sformatf("%s: beat %0d taken %0d cycles after the ABORT started, during the abort's sweep", what, pause,
                     core_cycle - abort_start));

    wait_stream_sent();
    core_wait(60);
    reg_read(REG_HEAD, head);
    if (head !== head_value(0, ABORT_MODEM, 2, 1)) begin
      fail($sformatf("%s: HEAD %08h after the TLAST of the paused probe, expected %08h", what, head,
                     head_value(0, ABORT_MODEM, 2, 1)));
      return;
    end
    reg_check(REG_DROPPED, '0, '1, {what, ": DROPPED after the TLAST of the paused probe"});
    probe_after_drop(ABORT_MODEM, 1, what);
  endtask

  // A request for one probe, and a core reset with the receiver paused
  // 300 to 800 beats into that probe
  task automatic core_reset_in_probe(logic [7:0] modem, output int cut);
    fresh_block();
    ensure_twiddles();
    stream_probe(modem, PROBE_BEATS);
    reg_write(REG_PUSH, {21'd0, 3'd1, modem});
    cut = $urandom_range(800, 300);
    probe_stop = cut;
    wait_stream_sent();
    align_tick();
    core_reset_pulse();
    wait_after_release(40);
  endtask

  // A cfg reset alone while the rest of a probe cut by a core reset is
  // being dropped, with beats arriving before, during and after it
  task automatic drop_across_cfg();
    string what = "drop across a cfg reset alone";
    logic [31:0] head;
    logic [31:0] status;
    int cut;
    int dropped;

    core_reset_in_probe(DROP_MODEM, cut);
    reg_write(REG_PUSH, {21'd0, 3'd2, DROP_MODEM});
    reg_check(REG_HEAD, head_value(0, DROP_MODEM, 2), '1, {what, ": HEAD after the PUSH"});

    // Rest of the cut probe
    probe_idle_min = 1;
    probe_idle_max = 6;
    probe_stop = PROBE_BEATS;
    dropped = $urandom_range(320, 20);
    wait_probe_beat(cut + dropped);
    read_status(status);
    if (status[10] !== 1'b0 || status[9] !== 1'b1)
      fail($sformatf("%s: STATUS %08h while the rest of the cut probe arrives, expected resync high after the sweep", what,
                     status));
    $display("%s: %s: cut after beat %0d, cfg reset after %0d beats dropped", run_name, what, cut - 1, probe_next - cut);
    cfg_reset_pulse();
    check_resync_held(PROBE_BEATS - 16, what);
    wait_stream_sent();
    probe_idle_min = 0;
    probe_idle_max = 0;

    core_wait(60);
    read_status(status);
    if (status[9] !== 1'b0)
      fail($sformatf("%s: STATUS %08h after the TLAST of the cut probe, expected resync low", what, status));
    reg_read(REG_HEAD, head);
    if (head !== head_value(0, DROP_MODEM, 2)) begin
      fail($sformatf("%s: HEAD %08h after the TLAST of the cut probe, expected %08h", what, head,
                     head_value(0, DROP_MODEM, 2)));
      return;
    end
    reg_check(REG_DROPPED, '0, '1, {what, ": DROPPED after the TLAST of the cut probe"});
    probe_after_drop(DROP_MODEM, 0, what);
  endtask

  // A core reset cuts a probe and an abort follows the sweep. The cfg reset
  // after the abort's sweep comes with no beat accepted since the core
  // reset, so it is a reset of both domains.
  task automatic abort_drop_both();
    string what = "abort, then a reset of both domains";
    longint abort_start;
    int cut;
    int gap;

    core_reset_in_probe(BOTH_MODEM, cut);
    reg_write(REG_PUSH, {21'd0, 3'd1, BOTH_MODEM});
    core_wait(2400);
    reg_check(REG_STATUS, 32'h0000_0A01, 32'h0000_0F1F, {what, ": STATUS with the rest of the cut probe awaited"});
    abort_head(0, what, abort_start);

    gap = $urandom_range(2800, 2300);
    core_wait(gap);
    cfg_reset_pulse();
    $display("%s: %s: cut after beat %0d, cfg reset %0d cycles after the ABORT", run_name, what, cut - 1, gap);
    if (probe_next != cut)
      fail($sformatf("%s: a beat was taken between the core reset and the cfg reset: %s", what, traffic_state()));

    // The receiver begins the symbol again
    rewind_stream();
    stream_length = 0;
    stream_probe(BOTH_MODEM, PROBE_BEATS);
    core_wait(20);
    reg_check(REG_STATUS, '0, 32'h0000_0F1F, {what, ": STATUS after the cfg reset"});
    reg_write(REG_PUSH, {21'd0, 3'd2, BOTH_MODEM});
    probe_stop = PROBE_BEATS;
    wait_stream_sent();
    core_wait(60);
    reg_check(REG_HEAD, head_value(1, BOTH_MODEM, 2, 1), '1, {what, ": HEAD after the new probe"});
    reg_check(REG_DROPPED, '0, '1, {what, ": DROPPED after the new probe"});
  endtask

  task automatic test_reset_alone(string only);
    string names [4] = '{"abort_after_cfg", "abort_after_cfg_other", "drop_across_cfg", "abort_drop_both"};
    int errors_before;
    bit found = 1'b0;
    watchdog_cycles = 400_000;
    load_case("reset");
    foreach (names[i]) begin
      if (only != "" && only != names[i])
        continue;
      found = 1'b1;
      errors_before = error_count;
      run_name = $sformatf("test=reset_alone case=%s", names[i]);
      case (i)
        0: abort_after_cfg(ABORT_MODEM);
        1: abort_after_cfg(OTHER_MODEM);
        2: drop_across_cfg();
        default: abort_drop_both();
      endcase
      if (error_count == errors_before)
        $display("%s: passed", run_name);
    end
    if (!found)
      stop($sformatf("unknown case %s", only));
    if (only == "")
      run_name = "test=reset_alone";
  endtask

  initial begin
    string test;
    string order;
    string only = "";
    int seed = 1;
    // RTL assertions hold only once the resets have acted, and a random
    // start state trips them at time zero. power_on_reset and power_up turn
    // them on when both resets have acted.
    $assertoff;
    clear_set_faults();
    for (int entry = 0; entry < MAX_STREAM_BEATS; entry++)
      stream_gate[entry] = -1;
    if (!$value$plusargs("test=%s", test))
      test = "workload";
    if ($value$plusargs("seed=%d", seed))
      void'($urandom(seed));
    void'($value$plusargs("cases=%s", case_root));
    void'($value$plusargs("case=%s", only));
    if (!$value$plusargs("order=%s", order))
      order = "cfg_first";
    if (order != "cfg_first" && order != "core_first")
      stop($sformatf("unknown reset order %s", order));
    run_name = test == "power_up" ? $sformatf("test=%s order=%s", test, order) : $sformatf("test=%s", test);
    case (test)
      "workload": test_workload();
      "backpressure": test_backpressure();
      "cases": test_cases();
      "resets": test_resets();
      "coef_reset": test_coef_reset();
      "registers": test_registers();
      "abort": test_abort();
      "sets": test_sets();
      "reset_cuts": test_reset_cuts();
      "power_up": test_power_up(order == "cfg_first");
      "reset_alone": test_reset_alone(only);
      default: stop($sformatf("unknown test %s", test));
    endcase
    core_wait(20);
    if (error_count == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL %s: %0d failures", run_name, error_count);
    $finish;
  end

endmodule
