// AXI4-Lite register block and the transfers between cfg_clk and core_clk.
// The slave serves one access at a time. Configuration registers live here on
// cfg_clk and the core samples them directly. An access to a core register is
// passed to the scheduler as a toggle, and the answer comes back as a toggle,
// because the core cannot tell which of its edges is a cfg_clk edge.

module csr_block (
    input  logic        cfg_clk,
    input  logic        cfg_reset,
    input  logic        clk,
    input  logic        reset,
    input  logic        scan_en,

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

    output logic [31:0] config_lambda,
    output logic [10:0] config_window_start,
    output logic [11:0] config_window_length,
    output logic [7:0]  config_denoise,
    input  logic [2:0]  irq_status,

    output logic        core_access_valid,
    output logic        core_access_write,
    output logic [11:0] core_access_address,
    output logic [31:0] core_access_wdata,
    input  logic        core_access_done,
    input  logic        core_access_error,
    input  logic [31:0] core_access_rdata
);

    localparam logic [31:0] IDENTITY = 32'h5045_5101;

    // Channel holding registers
    logic        write_address_full;
    logic        write_data_full;
    logic        read_address_full;
    logic [11:0] write_address;
    logic [31:0] write_data;
    logic        write_strobe_full;
    logic [11:0] read_address;

    logic write_address_taken;
    logic write_data_taken;
    logic read_address_taken;

    assign write_address_taken = csr_awvalid & csr_awready;
    assign write_data_taken = csr_wvalid & csr_wready;
    assign read_address_taken = csr_arvalid & csr_arready;

    logic write_address_clk;
    logic write_data_clk;
    logic read_address_clk;

    clock_gate write_address_gate (
        .clk(cfg_clk),
        .enable(write_address_taken),
        .test_enable(scan_en),
        .gated_clk(write_address_clk)
    );

    clock_gate write_data_gate (
        .clk(cfg_clk),
        .enable(write_data_taken),
        .test_enable(scan_en),
        .gated_clk(write_data_clk)
    );

    clock_gate read_address_gate (
        .clk(cfg_clk),
        .enable(read_address_taken),
        .test_enable(scan_en),
        .gated_clk(read_address_clk)
    );

    always_ff @(posedge write_address_clk) begin
        write_address <= csr_awaddr;
    end

    always_ff @(posedge write_data_clk) begin
        write_data <= csr_wdata;
        write_strobe_full <= &csr_wstrb;
    end

    always_ff @(posedge read_address_clk) begin
        read_address <= csr_araddr;
    end

    // Access selection
    logic waiting_core;
    logic responding;
    logic write_complete;
    logic serve;
    logic serve_write;
    logic [11:0] serve_address;

    assign responding = csr_bvalid | csr_rvalid;
    assign write_complete = write_address_full & write_data_full;
    assign serve = ~waiting_core & ~responding & (write_complete | read_address_full);
    assign serve_write = write_complete;
    assign serve_address = serve_write ? write_address : read_address;

    // Address decode
    logic select_identity;
    logic select_lambda;
    logic select_window;
    logic select_denoise;
    logic select_irq_enable;
    logic select_core;
    logic select_cfg;
    logic local_error;

    assign select_identity = serve_address == 12'h000;
    assign select_lambda = serve_address == 12'h004;
    assign select_window = serve_address == 12'h008;
    assign select_denoise = serve_address == 12'h00C;
    assign select_irq_enable = serve_address == 12'h010;
    assign select_core = ((serve_address[11:5] == 7'b0000001 || serve_address[11:2] == 10'h010) && serve_address[1:0] == 2'b00)
                       || (serve_address[11:10] == 2'b01 && serve_address[1:0] == 2'b00);
    assign select_cfg = select_identity | select_lambda | select_window | select_denoise | select_irq_enable;
    assign local_error = ~(select_cfg | select_core) | (serve_write & ~write_strobe_full);

    logic serve_local;
    logic serve_core;

    assign serve_local = serve & (select_cfg | local_error | reset);
    assign serve_core = serve & select_core & ~local_error & ~reset;

    // Configuration registers
    logic lambda_write;
    logic window_write;
    logic denoise_write;
    logic irq_enable_write;
    logic [2:0] irq_enable;

    assign lambda_write = serve & serve_write & select_lambda & write_strobe_full;
    assign window_write = serve & serve_write & select_window & write_strobe_full;
    assign denoise_write = serve & serve_write & select_denoise & write_strobe_full;
    assign irq_enable_write = serve & serve_write & select_irq_enable & write_strobe_full;

    logic lambda_clk;
    logic window_clk;
    logic denoise_clk;

    clock_gate lambda_gate (
        .clk(cfg_clk),
        .enable(lambda_write | cfg_reset),
        .test_enable(scan_en),
        .gated_clk(lambda_clk)
    );

    clock_gate window_gate (
        .clk(cfg_clk),
        .enable(window_write | cfg_reset),
        .test_enable(scan_en),
        .gated_clk(window_clk)
    );

    clock_gate denoise_gate (
        .clk(cfg_clk),
        .enable(denoise_write | cfg_reset),
        .test_enable(scan_en),
        .gated_clk(denoise_clk)
    );

    always_ff @(posedge lambda_clk) begin
        if (cfg_reset) begin
            config_lambda <= '0;
        end else begin
            config_lambda <= write_data;
        end
    end

    always_ff @(posedge window_clk) begin
        if (cfg_reset) begin
            config_window_start <= '0;
            config_window_length <= 12'd2048;
        end else begin
            config_window_start <= write_data[10:0];
            config_window_length <= write_data[27:16];
        end
    end

    always_ff @(posedge denoise_clk) begin
        if (cfg_reset) begin
            config_denoise <= '0;
        end else begin
            config_denoise <= write_data[7:0];
        end
    end

    always_ff @(posedge cfg_clk) begin
        if (cfg_reset) begin
            irq_enable <= '0;
        end else if (irq_enable_write) begin
            irq_enable <= write_data[2:0];
        end
    end

    // Local read data
    logic [31:0] local_rdata;

    always_comb begin
        local_rdata = '0;
        if (~serve_write & ~local_error) begin
            if (select_identity) begin
                local_rdata = IDENTITY;
            end
            if (select_lambda) begin
                local_rdata = config_lambda;
            end
            if (select_window) begin
                local_rdata = {4'b0, config_window_length, 5'b0, config_window_start};
            end
            if (select_denoise) begin
                local_rdata = {24'b0, config_denoise};
            end
            if (select_irq_enable) begin
                local_rdata = {29'b0, irq_enable};
            end
        end
    end

    // Request and response toggles
    // Every request sent to the core comes back answered, by the core or by
    // its reset, so the answer agrees with what the core did.
    logic request_toggle;
    logic access_write;
    logic response_toggle;
    logic response_seen;
    logic response_arrived;
    logic answer_error;
    logic core_answer;

    assign response_arrived = response_toggle ^ response_seen;
    assign core_answer = waiting_core & response_arrived;

    always_ff @(posedge cfg_clk) begin
        response_seen <= response_toggle;
        if (cfg_reset) begin
            request_toggle <= 1'b0;
            waiting_core <= 1'b0;
        end else begin
            if (serve_core) begin
                request_toggle <= ~request_toggle;
                access_write <= serve_write;
            end
            waiting_core <= (waiting_core & ~core_answer) | serve_core;
        end
    end

    // Responses
    logic response_error;
    logic response_done;
    logic rdata_load;
    logic rdata_enable;

    assign response_done = (csr_bvalid & csr_bready) | (csr_rvalid & csr_rready);
    assign rdata_load = serve_local | core_answer;
    assign rdata_enable = (serve_local & ~serve_write) | (core_answer & ~access_write);

    always_ff @(posedge cfg_clk) begin
        if (cfg_reset) begin
            csr_bvalid <= 1'b0;
            csr_rvalid <= 1'b0;
            response_error <= 1'b0;
        end else begin
            if (rdata_load) begin
                csr_bvalid <= serve_local ? serve_write : access_write;
                csr_rvalid <= serve_local ? ~serve_write : ~access_write;
                response_error <= serve_local ? (local_error | (select_core & reset))
                                              : answer_error;
            end else if (response_done) begin
                csr_bvalid <= 1'b0;
                csr_rvalid <= 1'b0;
            end
        end
    end

    assign csr_bresp = {response_error, 1'b0};
    assign csr_rresp = {response_error, 1'b0};

    logic rdata_clk;

    clock_gate rdata_gate (
        .clk(cfg_clk),
        .enable(rdata_enable),
        .test_enable(scan_en),
        .gated_clk(rdata_clk)
    );

    always_ff @(posedge rdata_clk) begin
        if (serve_local) begin
            csr_rdata <= local_rdata;
        end else if (answer_error) begin
            csr_rdata <= '0;
        end else begin
            csr_rdata <= core_access_rdata;
        end
    end

    // Channel state and readies
    logic write_address_full_next;
    logic write_data_full_next;
    logic read_address_full_next;
    logic write_finished;
    logic read_finished;

    assign write_finished = csr_bvalid & csr_bready;
    assign read_finished = csr_rvalid & csr_rready;
    assign write_address_full_next = (write_address_full & ~write_finished) | write_address_taken;
    assign write_data_full_next = (write_data_full & ~write_finished) | write_data_taken;
    assign read_address_full_next = (read_address_full & ~read_finished) | read_address_taken;

    always_ff @(posedge cfg_clk) begin
        if (cfg_reset) begin
            write_address_full <= 1'b0;
            write_data_full <= 1'b0;
            read_address_full <= 1'b0;
            csr_awready <= 1'b0;
            csr_wready <= 1'b0;
            csr_arready <= 1'b0;
        end else begin
            write_address_full <= write_address_full_next;
            write_data_full <= write_data_full_next;
            read_address_full <= read_address_full_next;
            csr_awready <= ~write_address_full_next;
            csr_wready <= ~write_data_full_next;
            csr_arready <= ~read_address_full_next;
        end
    end

    // Interrupt
    always_ff @(posedge cfg_clk) begin
        if (cfg_reset) begin
            csr_irq <= 1'b0;
        end else begin
            csr_irq <= |(irq_status & irq_enable);
        end
    end

    // Core side of the request
    // While either side is in reset the seen copy follows the toggle, so the
    // toggle that a cfg reset clears raises no request. The cfg reset register
    // is read here one core edge before that toggle clears.
    logic request_seen;
    logic request_arrived;
    logic access_pending;
    logic access_live;
    logic access_issue;
    logic access_answered;
    logic access_refused;

    assign request_arrived = request_toggle ^ request_seen;
    assign access_issue = request_arrived & ~access_pending & ~reset & ~cfg_reset;

    // A core reset refuses a request that it meets unanswered, waiting or in
    // progress. One answered on the reset's first edge keeps its answer.
    assign access_answered = core_access_done & access_live & ~cfg_reset;
    assign access_refused = reset & ~cfg_reset & ~core_access_done
                          & (access_live | (request_arrived & ~access_pending));

    always_ff @(posedge clk) begin
        if (cfg_reset | ~access_pending) begin
            request_seen <= request_toggle;
        end
        if (reset) begin
            core_access_valid <= 1'b0;
            access_pending <= 1'b0;
            access_live <= 1'b0;
        end else begin
            core_access_valid <= access_issue;
            access_pending <= (access_pending & ~core_access_done) | access_issue;
            access_live <= ((access_live & ~core_access_done) | access_issue) & ~cfg_reset;
        end
    end

    // The answer survives a core reset, and only a cfg reset, which ends the
    // access without a response, clears it.
    always_ff @(posedge clk) begin
        if (cfg_reset) begin
            response_toggle <= 1'b0;
        end else if (access_answered | access_refused) begin
            response_toggle <= ~response_toggle;
            answer_error <= access_refused | core_access_error;
        end
    end

    logic access_clk;

    clock_gate access_gate (
        .clk(clk),
        .enable(access_issue),
        .test_enable(scan_en),
        .gated_clk(access_clk)
    );

    always_ff @(posedge access_clk) begin
        core_access_write <= access_write;
        core_access_address <= access_write ? write_address : read_address;
        core_access_wdata <= write_data;
    end

endmodule
