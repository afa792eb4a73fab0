// Four-state reset check of peq_solver: no control output unknown after reset
`timescale 1ps / 1ps

module fourstate_tb;

  localparam int CORE_RESET_CYCLES = 16;
  localparam int RUN_CYCLES = 400;
  localparam int WATCH_CYCLES = 100;

  logic core_clk;
  logic cfg_clk;
  logic core_rst_n;
  logic cfg_rst_n;

  logic        probe_tready;
  logic        coef_req_valid;
  logic [7:0]  coef_req_modem;
  logic        coef_in_tready;
  logic        coef_out_tvalid;
  logic [63:0] coef_out_tdata;
  logic [7:0]  coef_out_tuser;
  logic        coef_out_tlast;
  logic        csr_awready;
  logic        csr_wready;
  logic        csr_bvalid;
  logic [1:0]  csr_bresp;
  logic        csr_arready;
  logic        csr_rvalid;
  logic [31:0] csr_rdata;
  logic [1:0]  csr_rresp;
  logic        csr_irq;
  logic [11:0] scan_out;

  peq_solver dut (
    .core_clk       (core_clk),
    .cfg_clk        (cfg_clk),
    .core_rst_n     (core_rst_n),
    .cfg_rst_n      (cfg_rst_n),
    .probe_tvalid   (1'b0),
    .probe_tready   (probe_tready),
    .probe_tdata    (64'd0),
    .probe_tuser    (8'd0),
    .probe_tlast    (1'b0),
    .coef_req_valid (coef_req_valid),
    .coef_req_ready (1'b1),
    .coef_req_modem (coef_req_modem),
    .coef_in_tvalid (1'b0),
    .coef_in_tready (coef_in_tready),
    .coef_in_tdata  (64'd0),
    .coef_in_tuser  (8'd0),
    .coef_in_tlast  (1'b0),
    .coef_out_tvalid(coef_out_tvalid),
    .coef_out_tready(1'b1),
    .coef_out_tdata (coef_out_tdata),
    .coef_out_tuser (coef_out_tuser),
    .coef_out_tlast (coef_out_tlast),
    .csr_awvalid    (1'b0),
    .csr_awready    (csr_awready),
    .csr_awaddr     (12'd0),
    .csr_wvalid     (1'b0),
    .csr_wready     (csr_wready),
    .csr_wdata      (32'd0),
    .csr_wstrb      (4'd0),
    .csr_bvalid     (csr_bvalid),
    .csr_bready     (1'b1),
    .csr_bresp      (csr_bresp),
    .csr_arvalid    (1'b0),
    .csr_arready    (csr_arready),
    .csr_araddr     (12'd0),
    .csr_rvalid     (csr_rvalid),
    .csr_rready     (1'b1),
    .csr_rdata      (csr_rdata),
    .csr_rresp      (csr_rresp),
    .csr_irq        (csr_irq),
    .scan_en        (1'b0),
    .scan_in        (12'd0),
    .scan_out       (scan_out)
  );

  // Clocks
  // Both clocks are driven by blocking assignments in the same time step, so
  // registers on either clock sample before any of them updates.
  initial begin
    core_clk = 1'b0;
    forever begin
      #472 core_clk = 1'b1;
      #471 core_clk = 1'b0;
    end
  end

  initial begin
    cfg_clk = 1'b0;
    forever begin
      #472 cfg_clk = 1'b1;
      #943 cfg_clk = 1'b0;
      #471;
    end
  end

  // Output groups
  logic [3:0] core_outputs;
  logic [5:0] cfg_outputs;
  logic [10:0] control_outputs;

  assign core_outputs = {probe_tready, coef_in_tready, coef_req_valid, coef_out_tvalid};
  assign cfg_outputs = {csr_awready, csr_wready, csr_arready, csr_bvalid, csr_rvalid, csr_irq};

  string control_names [11] = '{"probe_tready", "coef_in_tready", "coef_req_valid", "coef_out_tvalid",
                                "coef_out_tlast", "csr_awready", "csr_wready", "csr_arready",
                                "csr_bvalid", "csr_rvalid", "csr_irq"};

  assign control_outputs = {probe_tready, coef_in_tready, coef_req_valid, coef_out_tvalid,
                            coef_out_tlast, csr_awready, csr_wready, csr_arready,
                            csr_bvalid, csr_rvalid, csr_irq};

  string core_names [4] = '{"probe_tready", "coef_in_tready", "coef_req_valid", "coef_out_tvalid"};
  string cfg_names [6] = '{"csr_awready", "csr_wready", "csr_arready", "csr_bvalid", "csr_rvalid", "csr_irq"};

  int errors = 0;
  string first_error = "";

  task automatic report(input string message);
    $display("%0t ps: %s", $time, message);
    if (errors == 0)
      first_error = message;
    errors++;
  endtask

  // Reset values, then no unknowns
  // Outputs are sampled 200 ps after a core_clk edge, clear of the edge itself.
  int cycle;
  logic value;

  initial begin
    core_rst_n = 1'b0;
    cfg_rst_n = 1'b0;

    // Minimum lengths, both together: 16 core_clk edges are 8 cfg_clk edges
    for (cycle = 1; cycle <= CORE_RESET_CYCLES; cycle++) begin
      @(posedge core_clk);
      #200;

      // The reset values are checked in the last five cycles of the reset,
      // after the entry registers and the distribution pipeline.
      if (cycle >= CORE_RESET_CYCLES - 4) begin
        for (int i = 0; i < 4; i++) begin
          value = core_outputs[3 - i];
          if (value !== 1'b0)
            report($sformatf("%s is %b in core reset cycle %0d, expected 0", core_names[i], value, cycle));
        end
        for (int i = 0; i < 6; i++) begin
          value = cfg_outputs[5 - i];
          if (value !== 1'b0)
            report($sformatf("%s is %b in cfg reset cycle %0d, expected 0", cfg_names[i], value, (cycle + 1) / 2));
        end
      end
    end

    core_rst_n = 1'b1;
    cfg_rst_n = 1'b1;

    // Idle run after release
    for (cycle = 1; cycle <= RUN_CYCLES; cycle++) begin
      @(posedge core_clk);
      #200;
      if (cycle > RUN_CYCLES - WATCH_CYCLES) begin
        for (int i = 0; i < 11; i++) begin
          value = control_outputs[10 - i];
          if (value !== 1'b0 && value !== 1'b1)
            report($sformatf("%s is %b in cycle %0d after reset", control_names[i], value, cycle));
        end
        if ((^scan_out) !== 1'b0 && (^scan_out) !== 1'b1)
          report($sformatf("scan_out is %b in cycle %0d after reset", scan_out, cycle));
      end
      if (errors > 20)
        break;
    end

    if (errors == 0)
      $display("fourstate: PASS");
    else
      $display("fourstate: FAIL %0d errors, first: %s", errors, first_error);
    $finish;
  end

  initial begin
    #2_000_000;
    $display("fourstate: FAIL simulation did not finish by 2 us");
    $finish;
  end

endmodule
