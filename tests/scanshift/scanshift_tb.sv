// Scan shift through every chain of the placed netlist
`timescale 1ns/1ps

module scanshift_tb;

  localparam int CHAINS = 12;
  localparam int MAX_CYCLES = 4096;
  localparam int MIN_PATTERN_BITS = 64;
  localparam realtime PERIOD = 10.0;

  // Ports
  logic        shift_clk = 1'b0;
  logic        scan_en = 1'b1;
  logic [11:0] scan_in = '0;
  wire  [11:0] scan_out;
  wire         core_clk = shift_clk;
  wire         cfg_clk = shift_clk;

  peq_solver dut (
    .core_clk        (core_clk),
    .cfg_clk         (cfg_clk),
    .core_rst_n      (1'b1),
    .cfg_rst_n       (1'b1),
    .scan_en         (scan_en),
    .scan_in         (scan_in),
    .scan_out        (scan_out),
    .probe_tvalid    (1'b0),
    .probe_tdata     (64'd0),
    .probe_tuser     (8'd0),
    .probe_tlast     (1'b0),
    .probe_tready    (),
    .coef_req_valid  (),
    .coef_req_ready  (1'b0),
    .coef_req_modem  (),
    .coef_in_tvalid  (1'b0),
    .coef_in_tdata   (64'd0),
    .coef_in_tuser   (8'd0),
    .coef_in_tlast   (1'b0),
    .coef_in_tready  (),
    .coef_out_tvalid (),
    .coef_out_tdata  (),
    .coef_out_tuser  (),
    .coef_out_tlast  (),
    .coef_out_tready (1'b0),
    .csr_awvalid     (1'b0),
    .csr_awaddr      (12'd0),
    .csr_awready     (),
    .csr_wvalid      (1'b0),
    .csr_wdata       (32'd0),
    .csr_wstrb       (4'd0),
    .csr_wready      (),
    .csr_bvalid      (),
    .csr_bresp       (),
    .csr_bready      (1'b0),
    .csr_arvalid     (1'b0),
    .csr_araddr      (12'd0),
    .csr_arready     (),
    .csr_rvalid      (),
    .csr_rdata       (),
    .csr_rresp       (),
    .csr_rready      (1'b0),
    .csr_irq         ()
  );

  always #(PERIOD / 2) shift_clk = ~shift_clk;

  // SRAM contents and enables
  logic checking = 1'b0;
  int   sram_enables = 0;

  function automatic logic [127:0] sram_word(int index, int address);
    logic [31:0] word;
    word = 32'(index) * 32'h9E37_79B9 ^ 32'(address) * 32'h85EB_CA6B;
    return {word, ~word, word ^ 32'h5A5A_5A5A, {word[15:0], word[31:16]}};
  endfunction

  `include "srams.svh"

  // Chain table
  int length [CHAINS];
  int parity [CHAINS];
  int max_length;

  // Shift history, indexed by rising edge
  logic [11:0] shifted_in [MAX_CYCLES];
  logic [11:0] seen_out [MAX_CYCLES];

  int flush_cycles;
  int total_cycles;
  string failed_chains;
  int changed;
  int seed;
  int table_file;
  string table_path;

  initial begin
    if (!$value$plusargs("chains=%s", table_path)) begin
      $display("result: FAIL no +chains table");
      $finish;
    end
    if (!$value$plusargs("seed=%d", seed)) seed = 1;
    table_file = $fopen(table_path, "r");
    if (table_file == 0) begin
      $display("result: FAIL cannot open %s", table_path);
      $finish;
    end
    max_length = 0;
    for (int c = 0; c < CHAINS; c++) begin
      int latches;
      if ($fscanf(table_file, "%d %d %d", length[c], parity[c], latches) != 3) begin
        $display("result: FAIL chain table %s is short", table_path);
        $finish;
      end
      if (length[c] > max_length) max_length = length[c];
    end
    $fclose(table_file);

    // An all-zero flush shows each chain's inversion, then the random pattern follows
    flush_cycles = max_length + 16;
    total_cycles = flush_cycles + max_length + MIN_PATTERN_BITS;
    if (total_cycles > MAX_CYCLES) begin
      $display("result: FAIL chains of %0d flops exceed the bench's %0d cycles", max_length, MAX_CYCLES);
      $finish;
    end
    for (int k = 0; k < total_cycles; k++) begin
      shifted_in[k] = k < flush_cycles ? 12'd0 : 12'($random(seed));
    end

    preload_srams();
    checking = 1'b1;

    // Drive and sample on the falling edge, away from the flops
    for (int k = 0; k < total_cycles; k++) begin
      @(negedge shift_clk);
      seen_out[k] = scan_out;
      scan_in = shifted_in[k];
    end
    @(negedge shift_clk);
    checking = 1'b0;

    // Each chain's output must be its input delayed by exactly its length
    failed_chains = "";
    for (int c = 0; c < CHAINS; c++) begin
      int errors;
      int first_error;
      logic learned;
      learned = seen_out[flush_cycles][c];
      errors = 0;
      first_error = -1;
      for (int k = length[c]; k < total_cycles; k++) begin
        if (seen_out[k][c] !== (shifted_in[k - length[c]][c] ^ 1'(parity[c]))) begin
          if (errors == 0) first_error = k;
          errors++;
        end
      end
      if (errors == 0 && learned === 1'(parity[c])) begin
        $display("chain %2d: %4d flops, %s, PASS", c, length[c], parity[c] ? "inverting" : "non-inverting");
      end
      else begin
        $display("chain %2d: %4d flops, %0d of %0d bits wrong from cycle %0d, flushed output %b, netlist parity %0d, %s, FAIL",
                 c, length[c], errors, total_cycles - length[c], first_error, learned, parity[c], measured_delay(c));
        failed_chains = {failed_chains, $sformatf(" %0d", c)};
      end
    end

    changed = 0;
    check_srams(changed);
    $display("srams: %0d words changed, %0d enabled clock edges", changed, sram_enables);

    if (failed_chains != "") $display("result: FAIL chain%s", failed_chains);
    else if (changed > 0 || sram_enables > 0) $display("result: FAIL SRAM written or enabled during shift");
    else $display("result: PASS");
    $finish;
  end

  // Delay and polarity at which a failing chain's output does follow its input
  function automatic string measured_delay(int c);
    for (int delay = 1; delay + flush_cycles + MIN_PATTERN_BITS / 2 <= total_cycles; delay++) begin
      for (int invert = 0; invert < 2; invert++) begin
        bit match = 1'b1;
        for (int k = flush_cycles + delay; k < total_cycles && match; k++) begin
          if (seen_out[k][c] !== (shifted_in[k - delay][c] ^ 1'(invert))) match = 1'b0;
        end
        if (match) return $sformatf("output follows input after %0d cycles", delay);
      end
    end
    return "output follows no delay of the input";
  endfunction

endmodule
