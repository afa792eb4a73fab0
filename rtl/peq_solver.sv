// Jubail-PEQ solver top: units, memories and the two reset pipelines
module peq_solver #(
    parameter int BUTTERFLIES = 2
) (
    input  logic        core_clk,
    input  logic        cfg_clk,
    input  logic        core_rst_n,
    input  logic        cfg_rst_n,

    input  logic        probe_tvalid,
    output logic        probe_tready,
    input  logic [63:0] probe_tdata,
    input  logic [7:0]  probe_tuser,
    input  logic        probe_tlast,

    output logic        coef_req_valid,
    input  logic        coef_req_ready,
    output logic [7:0]  coef_req_modem,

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

    input  logic        csr_awvalid,
    output logic        csr_awready,
    input  logic [11:0] csr_awaddr,
    input  logic        csr_wvalid,
    output logic        csr_wready,
    input  logic [31:0] csr_wdata,
    input  logic [3:0]  csr_wstrb,
    output logic        csr_bvalid,
    input  logic        csr_bready,
    output logic [1:0]  csr_bresp,
    input  logic        csr_arvalid,
    output logic        csr_arready,
    input  logic [11:0] csr_araddr,
    output logic        csr_rvalid,
    input  logic        csr_rready,
    output logic [31:0] csr_rdata,
    output logic [1:0]  csr_rresp,
    output logic        csr_irq,

    input  logic        scan_en,
    input  logic [11:0] scan_in,
    output logic [11:0] scan_out
);

    // Scan chains are stitched after placement
    assign scan_out = '0;

    // Resets
    logic reset;
    logic cfg_reset;

    reset_pipe core_reset_pipe (
        .clk(core_clk),
        .reset_n(core_rst_n),
        .reset(reset)
    );

    reset_pipe cfg_reset_pipe (
        .clk(cfg_clk),
        .reset_n(cfg_rst_n),
        .reset(cfg_reset)
    );

    // Register access and configuration
    logic [31:0] config_lambda;
    logic [10:0] config_window_start;
    logic [11:0] config_window_length;
    logic [7:0]  config_denoise;
    logic [2:0]  irq_status;
    logic        core_access_valid;
    logic        core_access_write;
    logic [11:0] core_access_address;
    logic [31:0] core_access_wdata;
    logic        core_access_done;
    logic        core_access_error;
    logic [31:0] core_access_rdata;

    csr_block csr_block (
        .cfg_clk(cfg_clk),
        .cfg_reset(cfg_reset),
        .clk(core_clk),
        .reset(reset),
        .scan_en(scan_en),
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
        .config_lambda(config_lambda),
        .config_window_start(config_window_start),
        .config_window_length(config_window_length),
        .config_denoise(config_denoise),
        .irq_status(irq_status),
        .core_access_valid(core_access_valid),
        .core_access_write(core_access_write),
        .core_access_address(core_access_address),
        .core_access_wdata(core_access_wdata),
        .core_access_done(core_access_done),
        .core_access_error(core_access_error),
        .core_access_rdata(core_access_rdata)
    );

    // Scheduler
    logic        accumulate_start;
    logic        accumulate_bank;
    logic [7:0]  accumulate_modem;
    logic [2:0]  accumulate_probes;
    logic        accumulate_abort;
    logic        accumulate_done;
    logic        abort_done;
    logic [2:0]  probes_summed;
    logic        probe_dropped;
    logic        accumulator_ready;
    logic        resync_active;
    logic        solve_start;
    logic        solve_bank;
    logic [2:0]  solve_probes;
    logic [10:0] solve_window_start;
    logic [11:0] solve_window_length;
    logic [7:0]  solve_denoise;
    logic        half_b_free;
    logic        load_done;
    logic        transform_done;
    logic        engine_idle;
    logic        twiddle_access;
    logic        twiddle_write;
    logic [7:0]  twiddle_index;
    logic [31:0] twiddle_wdata;
    logic        twiddle_done;
    logic [31:0] twiddle_rdata;
    logic        inverse_start;
    logic [31:0] inverse_lambda;
    logic [7:0]  inverse_modem;
    logic        coef_request_accepted;
    logic        inverse_reads_done;
    logic        set_done;
    logic        set_error;

    scheduler scheduler (
        .clk(core_clk),
        .reset(reset),
        .scan_en(scan_en),
        .core_access_valid(core_access_valid),
        .core_access_write(core_access_write),
        .core_access_address(core_access_address),
        .core_access_wdata(core_access_wdata),
        .core_access_done(core_access_done),
        .core_access_error(core_access_error),
        .core_access_rdata(core_access_rdata),
        .irq_status(irq_status),
        .config_lambda(config_lambda),
        .config_window_start(config_window_start),
        .config_window_length(config_window_length),
        .config_denoise(config_denoise),
        .accumulate_start(accumulate_start),
        .accumulate_bank(accumulate_bank),
        .accumulate_modem(accumulate_modem),
        .accumulate_probes(accumulate_probes),
        .accumulate_abort(accumulate_abort),
        .accumulate_done(accumulate_done),
        .abort_done(abort_done),
        .probes_summed(probes_summed),
        .probe_dropped(probe_dropped),
        .accumulator_ready(accumulator_ready),
        .resync_active(resync_active),
        .solve_start(solve_start),
        .solve_bank(solve_bank),
        .solve_probes(solve_probes),
        .solve_window_start(solve_window_start),
        .solve_window_length(solve_window_length),
        .solve_denoise(solve_denoise),
        .half_b_free(half_b_free),
        .load_done(load_done),
        .transform_done(transform_done),
        .engine_idle(engine_idle),
        .twiddle_access(twiddle_access),
        .twiddle_write(twiddle_write),
        .twiddle_index(twiddle_index),
        .twiddle_wdata(twiddle_wdata),
        .twiddle_done(twiddle_done),
        .twiddle_rdata(twiddle_rdata),
        .inverse_start(inverse_start),
        .inverse_lambda(inverse_lambda),
        .inverse_modem(inverse_modem),
        .coef_request_accepted(coef_request_accepted),
        .inverse_reads_done(inverse_reads_done),
        .set_done(set_done),
        .set_error(set_error),
        .coef_req_valid(coef_req_valid),
        .coef_req_ready(coef_req_ready),
        .coef_req_modem(coef_req_modem)
    );

    // Probe accumulator and its banks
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

    probe_accumulator probe_accumulator (
        .clk(core_clk),
        .reset(reset),
        .cfg_reset(cfg_reset),
        .scan_en(scan_en),
        .probe_tvalid(probe_tvalid),
        .probe_tready(probe_tready),
        .probe_tdata(probe_tdata[43:0]),
        .probe_tuser(probe_tuser),
        .probe_tlast(probe_tlast),
        .accumulate_start(accumulate_start),
        .accumulate_bank(accumulate_bank),
        .accumulate_modem(accumulate_modem),
        .accumulate_probes(accumulate_probes),
        .accumulate_abort(accumulate_abort),
        .accumulate_done(accumulate_done),
        .abort_done(abort_done),
        .probes_summed(probes_summed),
        .probe_dropped(probe_dropped),
        .accumulator_ready(accumulator_ready),
        .resync_active(resync_active),
        .load_read(load_read),
        .load_bank(load_bank),
        .load_index(load_index),
        .load_valid(load_valid),
        .load_data(load_data),
        .psum_chip_enable(psum_chip_enable),
        .psum_write_enable(psum_write_enable),
        .psum_address(psum_address),
        .psum_write_data(psum_write_data),
        .psum_read_data(psum_read_data)
    );

    sram_2048x39 psum0 (
        .clk(core_clk),
        .scan_en(scan_en),
        .chip_enable(psum_chip_enable[0]),
        .write_enable(psum_write_enable[0]),
        .address(psum_address[0]),
        .write_data(psum_write_data[0]),
        .read_data(psum_read_data[0])
    );

    sram_2048x39 psum1 (
        .clk(core_clk),
        .scan_en(scan_en),
        .chip_enable(psum_chip_enable[1]),
        .write_enable(psum_write_enable[1]),
        .address(psum_address[1]),
        .write_data(psum_write_data[1]),
        .read_data(psum_read_data[1])
    );

    // Transform engine and its buffers
    logic         result_read;
    logic [10:0]  result_index;
    logic [31:0]  result_data;
    logic         result_valid;
    logic [3:0]   wbuf_chip_enable;
    logic [3:0]   wbuf_write_enable;
    logic [7:0]   wbuf_address [4];
    logic [127:0] wbuf_write_data [4];
    logic [127:0] wbuf_read_data [4];
    logic         twid_chip_enable;
    logic         twid_write_enable;
    logic [7:0]   twid_address;
    logic [31:0]  twid_write_data;
    logic [31:0]  twid_read_data;

    transform_engine #(
        .BUTTERFLIES(BUTTERFLIES)
    ) transform_engine (
        .clk(core_clk),
        .reset(reset),
        .scan_en(scan_en),
        .solve_start(solve_start),
        .solve_bank(solve_bank),
        .solve_probes(solve_probes),
        .solve_window_start(solve_window_start),
        .solve_window_length(solve_window_length),
        .solve_denoise(solve_denoise),
        .half_b_free(half_b_free),
        .load_done(load_done),
        .transform_done(transform_done),
        .engine_idle(engine_idle),
        .twiddle_access(twiddle_access),
        .twiddle_write(twiddle_write),
        .twiddle_index(twiddle_index),
        .twiddle_wdata(twiddle_wdata),
        .twiddle_done(twiddle_done),
        .twiddle_rdata(twiddle_rdata),
        .load_read(load_read),
        .load_bank(load_bank),
        .load_index(load_index),
        .load_data(load_data),
        .load_valid(load_valid),
        .result_read(result_read),
        .result_index(result_index),
        .result_data(result_data),
        .result_valid(result_valid),
        .wbuf0_chip_enable(wbuf_chip_enable[0]),
        .wbuf0_write_enable(wbuf_write_enable[0]),
        .wbuf0_address(wbuf_address[0]),
        .wbuf0_write_data(wbuf_write_data[0]),
        .wbuf0_read_data(wbuf_read_data[0]),
        .wbuf1_chip_enable(wbuf_chip_enable[1]),
        .wbuf1_write_enable(wbuf_write_enable[1]),
        .wbuf1_address(wbuf_address[1]),
        .wbuf1_write_data(wbuf_write_data[1]),
        .wbuf1_read_data(wbuf_read_data[1]),
        .wbuf2_chip_enable(wbuf_chip_enable[2]),
        .wbuf2_write_enable(wbuf_write_enable[2]),
        .wbuf2_address(wbuf_address[2]),
        .wbuf2_write_data(wbuf_write_data[2]),
        .wbuf2_read_data(wbuf_read_data[2]),
        .wbuf3_chip_enable(wbuf_chip_enable[3]),
        .wbuf3_write_enable(wbuf_write_enable[3]),
        .wbuf3_address(wbuf_address[3]),
        .wbuf3_write_data(wbuf_write_data[3]),
        .wbuf3_read_data(wbuf_read_data[3]),
        .twid_chip_enable(twid_chip_enable),
        .twid_write_enable(twid_write_enable),
        .twid_address(twid_address),
        .twid_write_data(twid_write_data),
        .twid_read_data(twid_read_data)
    );

    sram_256x128 wbuf0 (
        .clk(core_clk),
        .scan_en(scan_en),
        .chip_enable(wbuf_chip_enable[0]),
        .write_enable(wbuf_write_enable[0]),
        .address(wbuf_address[0]),
        .write_data(wbuf_write_data[0]),
        .read_data(wbuf_read_data[0])
    );

    sram_256x128 wbuf1 (
        .clk(core_clk),
        .scan_en(scan_en),
        .chip_enable(wbuf_chip_enable[1]),
        .write_enable(wbuf_write_enable[1]),
        .address(wbuf_address[1]),
        .write_data(wbuf_write_data[1]),
        .read_data(wbuf_read_data[1])
    );

    sram_256x128 wbuf2 (
        .clk(core_clk),
        .scan_en(scan_en),
        .chip_enable(wbuf_chip_enable[2]),
        .write_enable(wbuf_write_enable[2]),
        .address(wbuf_address[2]),
        .write_data(wbuf_write_data[2]),
        .read_data(wbuf_read_data[2])
    );

    sram_256x128 wbuf3 (
        .clk(core_clk),
        .scan_en(scan_en),
        .chip_enable(wbuf_chip_enable[3]),
        .write_enable(wbuf_write_enable[3]),
        .address(wbuf_address[3]),
        .write_data(wbuf_write_data[3]),
        .read_data(wbuf_read_data[3])
    );

    sram_256x32 twid (
        .clk(core_clk),
        .scan_en(scan_en),
        .chip_enable(twid_chip_enable),
        .write_enable(twid_write_enable),
        .address(twid_address),
        .write_data(twid_write_data),
        .read_data(twid_read_data)
    );

    // Regularized inverse
    logic        gain_valid;
    logic        gain_ready;
    logic [47:0] gain_data;

    regularized_inverse regularized_inverse (
        .clk(core_clk),
        .reset(reset),
        .scan_en(scan_en),
        .inverse_start(inverse_start),
        .inverse_lambda(inverse_lambda),
        .inverse_reads_done(inverse_reads_done),
        .result_read(result_read),
        .result_index(result_index),
        .result_data(result_data),
        .result_valid(result_valid),
        .gain_valid(gain_valid),
        .gain_ready(gain_ready),
        .gain_data(gain_data)
    );

    // Compounder
    compounder compounder (
        .clk(core_clk),
        .reset(reset),
        .scan_en(scan_en),
        .inverse_start(inverse_start),
        .inverse_modem(inverse_modem),
        .coef_request_accepted(coef_request_accepted),
        .set_done(set_done),
        .set_error(set_error),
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
        .coef_out_tlast(coef_out_tlast)
    );

endmodule
