// Four-state reset check of the peq_solver netlist
`timescale 1ps / 1ps

module fourstate_tb;

  localparam int CORE_RESET_MINIMUM = 16;
  localparam int CFG_RESET_MINIMUM = 8;
  localparam int POWER_UP_CYCLES = 4;
  localparam int IDLE_CYCLES = 300;
  localparam int ALONE_IDLE_CYCLES = 200;
  localparam int READ_TIMEOUT_CYCLES = 64;
  localparam logic [31:0] ID_VALUE = 32'h5045_5101;

  // Clocks
  // cfg_clk toggles on every core_clk rising edge in the same time step, so
  // its rising edges line up with every second core_clk edge.
  logic core_clk = 1'b0;
  logic cfg_clk = 1'b0;

  always begin
    #471 core_clk = 1'b1;
    cfg_clk = ~cfg_clk;
    #472 core_clk = 1'b0;
  end

  // Ports
  logic        core_rst_n;
  logic        cfg_rst_n;
  logic        probe_tvalid;
  logic [63:0] probe_tdata;
  logic [7:0]  probe_tuser;
  logic        probe_tlast;
  logic        coef_req_ready;
  logic        coef_in_tvalid;
  logic [63:0] coef_in_tdata;
  logic [7:0]  coef_in_tuser;
  logic        coef_in_tlast;
  logic        coef_out_tready;
  logic        csr_awvalid;
  logic [11:0] csr_awaddr;
  logic        csr_wvalid;
  logic [31:0] csr_wdata;
  logic [3:0]  csr_wstrb;
  logic        csr_bready;
  logic        csr_arvalid;
  logic [11:0] csr_araddr;
  logic        csr_rready;
  logic        scan_en;
  logic [11:0] scan_in;

  wire        probe_tready;
  wire        coef_req_valid;
  wire [7:0]  coef_req_modem;
  wire        coef_in_tready;
  wire        coef_out_tvalid;
  wire [63:0] coef_out_tdata;
  wire [7:0]  coef_out_tuser;
  wire        coef_out_tlast;
  wire        csr_awready;
  wire        csr_wready;
  wire        csr_bvalid;
  wire [1:0]  csr_bresp;
  wire        csr_arready;
  wire        csr_rvalid;
  wire [31:0] csr_rdata;
  wire [1:0]  csr_rresp;
  wire        csr_irq;
  wire [11:0] scan_out;

  peq_solver dut (
    .core_clk       (core_clk),
    .cfg_clk        (cfg_clk),
    .core_rst_n     (core_rst_n),
    .cfg_rst_n      (cfg_rst_n),
    .probe_tvalid   (probe_tvalid),
    .probe_tready   (probe_tready),
    .probe_tdata    (probe_tdata),
    .probe_tuser    (probe_tuser),
    .probe_tlast    (probe_tlast),
    .coef_req_valid (coef_req_valid),
    .coef_req_ready (coef_req_ready),
    .coef_req_modem (coef_req_modem),
    .coef_in_tvalid (coef_in_tvalid),
    .coef_in_tready (coef_in_tready),
    .coef_in_tdata  (coef_in_tdata),
    .coef_in_tuser  (coef_in_tuser),
    .coef_in_tlast  (coef_in_tlast),
    .coef_out_tvalid(coef_out_tvalid),
    .coef_out_tready(coef_out_tready),
    .coef_out_tdata (coef_out_tdata),
    .coef_out_tuser (coef_out_tuser),
    .coef_out_tlast (coef_out_tlast),
    .csr_awvalid    (csr_awvalid),
    .csr_awready    (csr_awready),
    .csr_awaddr     (csr_awaddr),
    .csr_wvalid     (csr_wvalid),
    .csr_wready     (csr_wready),
    .csr_wdata      (csr_wdata),
    .csr_wstrb      (csr_wstrb),
    .csr_bvalid     (csr_bvalid),
    .csr_bready     (csr_bready),
    .csr_bresp      (csr_bresp),
    .csr_arvalid    (csr_arvalid),
    .csr_arready    (csr_arready),
    .csr_araddr     (csr_araddr),
    .csr_rvalid     (csr_rvalid),
    .csr_rready     (csr_rready),
    .csr_rdata      (csr_rdata),
    .csr_rresp      (csr_rresp),
    .csr_irq        (csr_irq),
    .scan_en        (scan_en),
    .scan_in        (scan_in),
    .scan_out       (scan_out)
  );

  // Input states
  task automatic core_inputs_unknown();
    probe_tvalid = 1'bx;
    probe_tdata = 'x;
    probe_tuser = 'x;
    probe_tlast = 1'bx;
    coef_req_ready = 1'bx;
    coef_in_tvalid = 1'bx;
    coef_in_tdata = 'x;
    coef_in_tuser = 'x;
    coef_in_tlast = 1'bx;
    coef_out_tready = 1'bx;
  endtask

  task automatic core_inputs_idle();
    probe_tvalid = 1'b0;
    probe_tdata = 'x;
    probe_tuser = 'x;
    probe_tlast = 1'bx;
    coef_req_ready = 1'b1;
    coef_in_tvalid = 1'b0;
    coef_in_tdata = 'x;
    coef_in_tuser = 'x;
    coef_in_tlast = 1'bx;
    coef_out_tready = 1'b1;
  endtask

  task automatic cfg_inputs_unknown();
    csr_awvalid = 1'bx;
    csr_awaddr = 'x;
    csr_wvalid = 1'bx;
    csr_wdata = 'x;
    csr_wstrb = 'x;
    csr_bready = 1'bx;
    csr_arvalid = 1'bx;
    csr_araddr = 'x;
    csr_rready = 1'bx;
  endtask

  task automatic cfg_inputs_idle();
    csr_awvalid = 1'b0;
    csr_awaddr = 'x;
    csr_wvalid = 1'b0;
    csr_wdata = 'x;
    csr_wstrb = 'x;
    csr_bready = 1'b1;
    csr_arvalid = 1'b0;
    csr_araddr = 'x;
    csr_rready = 1'b1;
  endtask

  // Output groups
  localparam int CORE_CONTROLS = 5;
  localparam int CFG_CONTROLS = 6;

  wire [CORE_CONTROLS-1:0] core_controls = {coef_out_tlast, coef_out_tvalid, coef_in_tready,
                                            coef_req_valid, probe_tready};
  wire [CFG_CONTROLS-1:0] cfg_controls = {csr_irq, csr_rvalid, csr_arready, csr_bvalid,
                                          csr_wready, csr_awready};

  string core_names [CORE_CONTROLS] = '{"probe_tready", "coef_req_valid", "coef_in_tready",
                                        "coef_out_tvalid", "coef_out_tlast"};
  string cfg_names [CFG_CONTROLS] = '{"csr_awready", "csr_wready", "csr_bvalid",
                                      "csr_arready", "csr_rvalid", "csr_irq"};

  // Error log
  // Each signal's first failure is printed, repeats are only counted.
  int errors = 0;
  string first_error = "";
  string failed_signals [$];
  int failure_counts [$];

  task automatic report(input string signal, input string message);
    int index;
    index = -1;
    foreach (failed_signals[i])
      if (failed_signals[i] == signal)
        index = i;
    if (index < 0) begin
      $display("%0t ps: %s", $time, message);
      failed_signals.push_back(signal);
      failure_counts.push_back(0);
      index = failed_signals.size() - 1;
    end
    failure_counts[index]++;
    if (errors == 0)
      first_error = message;
    errors++;
  endtask

  // Per-cycle check
  // Outputs are sampled 200 ps after each core_clk rising edge. A domain in
  // reset is not checked until its reset values are due, because its inputs
  // are unknown and can reach the outputs before the reset does. The
  // interface gives reset values for four of the five core controls
  // (coef_out_tlast has none).
  string phase = "power-up";
  int phase_cycle = 0;
  bit checking = 1'b0;
  bit core_resetting = 1'b0;
  bit cfg_resetting = 1'b0;
  bit expect_core_reset_values = 1'b0;
  bit expect_cfg_reset_values = 1'b0;

  task automatic check_outputs();
    for (int i = 0; i < CORE_CONTROLS; i++) begin
      if (core_resetting && !expect_core_reset_values)
        break;
      if ($isunknown(core_controls[i]))
        report(core_names[i], $sformatf("%s is %b in %s cycle %0d", core_names[i], core_controls[i], phase, phase_cycle));
      else if (expect_core_reset_values && i < 4 && core_controls[i] !== 1'b0)
        report(core_names[i], $sformatf("%s is %b in %s cycle %0d, expected 0", core_names[i], core_controls[i], phase, phase_cycle));
    end

    for (int i = 0; i < CFG_CONTROLS; i++) begin
      if (cfg_resetting && !expect_cfg_reset_values)
        break;
      if ($isunknown(cfg_controls[i]))
        report(cfg_names[i], $sformatf("%s is %b in %s cycle %0d", cfg_names[i], cfg_controls[i], phase, phase_cycle));
      else if (expect_cfg_reset_values && cfg_controls[i] !== 1'b0)
        report(cfg_names[i], $sformatf("%s is %b in %s cycle %0d, expected 0", cfg_names[i], cfg_controls[i], phase, phase_cycle));
    end

    if (coef_req_valid === 1'b1 && $isunknown(coef_req_modem))
      report("coef_req_modem", $sformatf("coef_req_modem is %b with coef_req_valid high in %s cycle %0d", coef_req_modem, phase, phase_cycle));
    if (coef_out_tvalid === 1'b1 && ($isunknown(coef_out_tdata) || $isunknown(coef_out_tuser)))
      report("coef_out_tdata", $sformatf("coef_out_tdata or tuser unknown with coef_out_tvalid high in %s cycle %0d", phase, phase_cycle));
    if (csr_bvalid === 1'b1 && $isunknown(csr_bresp))
      report("csr_bresp", $sformatf("csr_bresp is %b with csr_bvalid high in %s cycle %0d", csr_bresp, phase, phase_cycle));
    if (csr_rvalid === 1'b1 && ($isunknown(csr_rdata) || $isunknown(csr_rresp)))
      report("csr_rdata", $sformatf("csr_rdata %h, csr_rresp %b with csr_rvalid high in %s cycle %0d", csr_rdata, csr_rresp, phase, phase_cycle));
  endtask

  task automatic step();
    @(posedge core_clk);
    #200;
    phase_cycle++;
    if (checking)
      check_outputs();
  endtask

  task automatic start_phase(input string name);
    phase = name;
    phase_cycle = 0;
  endtask

  // Reset sequences
  // Resets change 200 ps after a cfg_clk rising edge, so a reset of N core
  // cycles is sampled by exactly N core_clk edges and N / 2 cfg_clk edges.
  // Reset values are expected in the last four cycles of a reset of at least
  // the minimum length, after the entry registers and the pipeline.
  //
  // A reset of one domain alone makes that domain's inputs unknown only in
  // those four cycles. An unknown valid taken before the reset has arrived
  // starts an access that four-state simulation never resolves, although the
  // hardware finishes it with either value.
  int core_reset_cycles = CORE_RESET_MINIMUM;
  int cfg_reset_cycles = CFG_RESET_MINIMUM;

  task automatic align_to_cfg();
    while (cfg_clk !== 1'b1)
      step();
  endtask

  task automatic hold_reset(input bit core, input bit cfg);
    int length;
    length = 0;
    if (core)
      length = core_reset_cycles;
    if (cfg && 2 * cfg_reset_cycles > length)
      length = 2 * cfg_reset_cycles;

    for (int cycle = 1; cycle <= length; cycle++) begin
      core_resetting = core && cycle <= core_reset_cycles;
      cfg_resetting = cfg && cycle <= 2 * cfg_reset_cycles;
      expect_core_reset_values = core && cycle <= core_reset_cycles && cycle > CORE_RESET_MINIMUM - 4;
      expect_cfg_reset_values = cfg && cycle <= 2 * cfg_reset_cycles && cycle > 2 * CFG_RESET_MINIMUM - 4;
      step();
      if (core && cycle == CORE_RESET_MINIMUM - 4 && cycle < core_reset_cycles)
        core_inputs_unknown();
      if (cfg && cycle == 2 * CFG_RESET_MINIMUM - 4 && cycle < 2 * cfg_reset_cycles)
        cfg_inputs_unknown();
      if (core && cycle == core_reset_cycles) begin
        core_rst_n = 1'b1;
        core_inputs_idle();
      end
      if (cfg && cycle == 2 * cfg_reset_cycles) begin
        cfg_rst_n = 1'b1;
        cfg_inputs_idle();
      end
    end

    core_resetting = 1'b0;
    cfg_resetting = 1'b0;
    expect_core_reset_values = 1'b0;
    expect_cfg_reset_values = 1'b0;
  endtask

  task automatic run_idle(input int cycles);
    for (int cycle = 1; cycle <= cycles; cycle++)
      step();
  endtask

  // Register read
  // The channel is looked at 200 ps after each cfg_clk edge, and a handshake
  // seen there completes on the next edge.
  task automatic read_register(input logic [11:0] address, output logic [31:0] data, output logic [1:0] response);
    int waited;
    bit accepted;
    align_to_cfg();
    csr_arvalid = 1'b1;
    csr_araddr = address;
    data = 'x;
    response = 'x;

    waited = 0;
    do begin
      accepted = csr_arready === 1'b1;
      step();
      step();
      waited++;
    end while (!accepted && waited < READ_TIMEOUT_CYCLES);
    csr_arvalid = 1'b0;
    csr_araddr = 'x;
    if (!accepted) begin
      report("csr_arready", $sformatf("read address %h not accepted", address));
      return;
    end

    waited = 0;
    while (csr_rvalid !== 1'b1 && waited < READ_TIMEOUT_CYCLES) begin
      step();
      step();
      waited++;
    end
    if (csr_rvalid !== 1'b1) begin
      report("csr_rvalid", $sformatf("no read response for address %h", address));
      return;
    end
    data = csr_rdata;
    response = csr_rresp;
    $display("fourstate: %s, read of %h gives %h with response %b", phase, address, data, response);
    step();
    step();
  endtask

  // Sequence
  logic [31:0] read_data;
  logic [1:0] read_response;

  initial begin
    void'($value$plusargs("core_reset_cycles=%d", core_reset_cycles));
    void'($value$plusargs("cfg_reset_cycles=%d", cfg_reset_cycles));
    $display("fourstate: core reset %0d core_clk cycles, cfg reset %0d cfg_clk cycles",
             core_reset_cycles, cfg_reset_cycles);

    // Power-up: every input unknown but the clocks and scan_en
    scan_en = 1'b0;
    scan_in = 'x;
    core_rst_n = 1'bx;
    cfg_rst_n = 1'bx;
    core_inputs_unknown();
    cfg_inputs_unknown();
    start_phase("power-up");
    run_idle(POWER_UP_CYCLES);
    align_to_cfg();

    // Both resets together
    checking = 1'b1;
    start_phase("both-reset");
    core_rst_n = 1'b0;
    cfg_rst_n = 1'b0;
    hold_reset(1'b1, 1'b1);
    start_phase("idle after both resets");
    run_idle(IDLE_CYCLES);

    // Core reset alone, then a core register read at once
    align_to_cfg();
    start_phase("core-reset");
    core_rst_n = 1'b0;
    hold_reset(1'b1, 1'b0);
    start_phase("STATUS read after core reset");
    read_register(12'h020, read_data, read_response);
    if ($isunknown(read_data) || $isunknown(read_response))
      report("STATUS", $sformatf("STATUS read after core reset gave %h response %b", read_data, read_response));
    start_phase("idle after core reset");
    run_idle(ALONE_IDLE_CYCLES);

    // cfg reset alone, then a cfg register read at once
    align_to_cfg();
    start_phase("cfg-reset");
    cfg_rst_n = 1'b0;
    hold_reset(1'b0, 1'b1);
    start_phase("ID read after cfg reset");
    read_register(12'h000, read_data, read_response);
    if (read_data !== ID_VALUE || read_response !== 2'b00)
      report("ID", $sformatf("ID read gave %h response %b, expected %h OKAY", read_data, read_response, ID_VALUE));
    start_phase("idle after cfg reset");
    run_idle(ALONE_IDLE_CYCLES);

    // Core status once both domains are idle
    start_phase("STATUS read");
    read_register(12'h020, read_data, read_response);
    if ($isunknown(read_data) || read_response !== 2'b00)
      report("STATUS", $sformatf("STATUS read gave %h response %b, expected OKAY", read_data, read_response));

    // Data outputs while their valids are low
    if ($isunknown(coef_req_modem))
      $display("fourstate: note, coef_req_modem is %b with coef_req_valid low", coef_req_modem);
    if ($isunknown(coef_out_tdata) || $isunknown(coef_out_tuser))
      $display("fourstate: note, coef_out_tdata and tuser hold unknown bits with coef_out_tvalid low");
    if ($isunknown(csr_bresp))
      $display("fourstate: note, csr_bresp is %b with csr_bvalid low", csr_bresp);
    if ($isunknown(scan_out))
      $display("fourstate: note, scan_out is %b in functional mode", scan_out);

    foreach (failed_signals[i])
      $display("fourstate: %s failed in %0d checks", failed_signals[i], failure_counts[i]);
    if (errors == 0)
      $display("fourstate: PASS");
    else
      $display("fourstate: FAIL %0d errors, first: %s", errors, first_error);
    $finish;
  end

endmodule
