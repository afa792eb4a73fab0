// csr_block testbench with a behavioural core responder
`timescale 1ns / 1ps

module csr_block_tb;

    logic core_clk;
    logic cfg_clk;
    logic reset;
    logic cfg_reset;
    logic scan_en;

    logic        csr_awvalid;
    logic        csr_awready;
    logic [11:0] csr_awaddr;
    logic        csr_wvalid;
    logic        csr_wready;
    logic [31:0] csr_wdata;
    logic [3:0]  csr_wstrb;
    logic        csr_bvalid;
    logic        csr_bready;
    logic [1:0]  csr_bresp;
    logic        csr_arvalid;
    logic        csr_arready;
    logic [11:0] csr_araddr;
    logic        csr_rvalid;
    logic        csr_rready;
    logic [31:0] csr_rdata;
    logic [1:0]  csr_rresp;
    logic        csr_irq;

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

    csr_block dut (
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

    // Clocks
    // cfg_clk changes on every core_clk rising edge, so its rising edges meet
    // every second core edge. +phase=1 starts it high, so the first core edge
    // is a falling cfg_clk edge.
    int phase;
    int core_cycle;

    initial begin
        if (!$value$plusargs("phase=%d", phase)) begin
            phase = 0;
        end
        core_clk = 1'b0;
        cfg_clk = phase[0];
        core_cycle = 0;
        forever begin
            #1;
            core_clk = 1'b1;
            cfg_clk = ~cfg_clk;
            core_cycle++;
            #1;
            core_clk = 1'b0;
        end
    end

    int errors;

    task automatic fail(input string message);
        errors++;
        $display("FAIL %0d phase %0d: %s", core_cycle, phase, message);
    endtask

    // Core responder
    // It answers every request after latency cycles, or in the next cycle for
    // latency 0, with an error for address 0x7FC. Reads return data made from
    // the address, except in the twiddle range, which is a table that keeps
    // its contents through resets. A write to the table lands on the edge
    // that raises core_access_done, and a core reset stops both or neither,
    // as in the scheduler.
    int latency;
    int requests;
    int answers;
    int responder_busy;
    logic [11:0] last_address;
    logic        last_write;
    logic [31:0] last_wdata;
    logic [31:0] core_table [256];

    function automatic logic [31:0] core_value(input logic [11:0] address);
        if (address == 12'h7FC) begin
            return 32'h0;
        end
        if (address[11:10] == 2'b01) begin
            return core_table[address[9:2]];
        end
        return {20'hA5A5A, address};
    endfunction

    always @(posedge core_clk) begin
        logic        answer_now;
        logic [11:0] address;
        logic        write;
        logic [31:0] wdata;
        answer_now = 1'b0;
        address = last_address;
        write = last_write;
        wdata = last_wdata;
        core_access_done <= 1'b0;
        if (reset) begin
            responder_busy <= 0;
        end else if (core_access_valid) begin
            if (responder_busy != 0) begin
                fail("request while the previous one is open");
            end
            requests <= requests + 1;
            last_address <= core_access_address;
            last_write <= core_access_write;
            last_wdata <= core_access_wdata;
            responder_busy <= latency;
            answer_now = latency == 0;
            address = core_access_address;
            write = core_access_write;
            wdata = core_access_wdata;
        end else if (responder_busy > 1) begin
            responder_busy <= responder_busy - 1;
        end else if (responder_busy == 1) begin
            responder_busy <= 0;
            answer_now = 1'b1;
        end
        if (answer_now) begin
            answers <= answers + 1;
            core_access_done <= 1'b1;
            core_access_error <= address == 12'h7FC;
            core_access_rdata <= core_value(address);
            if (write && address[11:10] == 2'b01 && address != 12'h7FC) begin
                core_table[address[9:2]] <= wdata;
            end
        end
    end

    // Answers that the core raised for the edge at which a reset acts
    logic reset_before;
    int   answers_on_reset_edge;

    always @(posedge core_clk) begin
        reset_before <= reset;
        if (reset && !reset_before && core_access_done) begin
            answers_on_reset_edge++;
        end
    end

    // Handshakes as the DUT saw them at the last cfg_clk edge
    logic        aw_handshake;
    logic        w_handshake;
    logic        ar_handshake;
    logic        b_handshake;
    logic        r_handshake;
    logic [1:0]  b_response;
    logic [1:0]  r_response;
    logic [31:0] r_data;

    always @(posedge cfg_clk) begin
        aw_handshake <= csr_awvalid & csr_awready;
        w_handshake <= csr_wvalid & csr_wready;
        ar_handshake <= csr_arvalid & csr_arready;
        b_handshake <= csr_bvalid & csr_bready;
        r_handshake <= csr_rvalid & csr_rready;
        b_response <= csr_bresp;
        r_response <= csr_rresp;
        r_data <= csr_rdata;
    end

    // Stimulus changes a little after each edge, away from every clock edge
    task automatic cfg_tick();
        @(posedge cfg_clk);
        #0.2;
    endtask

    task automatic core_tick();
        @(posedge core_clk);
        #0.2;
    endtask

    // Reset drivers
    task automatic core_reset_cycles(input int cycles);
        core_tick();
        reset = 1'b1;
        repeat (cycles) core_tick();
        reset = 1'b0;
    endtask

    task automatic cfg_reset_cycles(input int cycles);
        cfg_tick();
        cfg_reset = 1'b1;
        repeat (cycles) cfg_tick();
        cfg_reset = 1'b0;
    endtask

    // Outputs held low in cfg reset
    always @(posedge cfg_clk) begin
        if (cfg_reset && core_cycle > 8) begin
            if (csr_awready | csr_wready | csr_arready | csr_bvalid | csr_rvalid | csr_irq) begin
                #0.1;
                if (cfg_reset && (csr_awready | csr_wready | csr_arready | csr_bvalid | csr_rvalid | csr_irq)) begin
                    fail("AXI ready, valid or irq high during cfg reset");
                end
            end
        end
    end

    // Bus master
    // An access is abandoned without a response when the cfg domain is reset.
    int abandoned;

    task automatic idle_bus();
        csr_awvalid = 1'b0;
        csr_wvalid = 1'b0;
        csr_arvalid = 1'b0;
        csr_bready = 1'b0;
        csr_rready = 1'b0;
    endtask

    task automatic axi_write(input logic [11:0] address, input logic [31:0] data, input logic [3:0] strobe,
                             input int order, output logic [1:0] response);
        bit address_done;
        bit data_done;
        int timeout;
        address_done = 0;
        data_done = 0;
        abandoned = 0;
        response = 2'bxx;
        timeout = 0;
        csr_awaddr = address;
        csr_wdata = data;
        csr_wstrb = strobe;
        if (order != 2) begin
            csr_awvalid = 1'b1;
        end
        if (order != 1) begin
            csr_wvalid = 1'b1;
        end
        while (!(address_done && data_done)) begin
            cfg_tick();
            if (cfg_reset) begin
                abandoned = 1;
                idle_bus();
                return;
            end
            if (aw_handshake) begin
                address_done = 1;
                csr_awvalid = 1'b0;
                if (order == 1) begin
                    csr_wvalid = 1'b1;
                end
            end
            if (w_handshake) begin
                data_done = 1;
                csr_wvalid = 1'b0;
                if (order == 2) begin
                    csr_awvalid = 1'b1;
                end
            end
            timeout++;
            if (timeout > 200) begin
                fail("write address or data never accepted");
                return;
            end
        end
        csr_bready = 1'b1;
        forever begin
            cfg_tick();
            if (cfg_reset) begin
                abandoned = 1;
                idle_bus();
                return;
            end
            if (b_handshake) begin
                response = b_response;
                csr_bready = 1'b0;
                return;
            end
            timeout++;
            if (timeout > 200) begin
                fail("write response never came");
                return;
            end
        end
    endtask

    task automatic axi_read(input logic [11:0] address, output logic [31:0] data, output logic [1:0] response);
        int timeout;
        abandoned = 0;
        timeout = 0;
        response = 2'bxx;
        data = 'x;
        csr_araddr = address;
        csr_arvalid = 1'b1;
        forever begin
            cfg_tick();
            if (cfg_reset) begin
                abandoned = 1;
                idle_bus();
                return;
            end
            if (ar_handshake) begin
                csr_arvalid = 1'b0;
                csr_rready = 1'b1;
            end
            if (r_handshake) begin
                data = r_data;
                response = r_response;
                csr_rready = 1'b0;
                return;
            end
            timeout++;
            if (timeout > 200) begin
                fail("read never completed");
                return;
            end
        end
    endtask

    task automatic expect_read(input logic [11:0] address, input logic [31:0] expected, input logic [1:0] expected_response);
        logic [31:0] data;
        logic [1:0] response;
        axi_read(address, data, response);
        if (response !== expected_response || data !== expected) begin
            fail($sformatf("read 0x%03h gave 0x%08h/%0d, expected 0x%08h/%0d",
                           address, data, response, expected, expected_response));
        end
    endtask

    task automatic expect_write(input logic [11:0] address, input logic [31:0] data, input logic [3:0] strobe,
                                input logic [1:0] expected_response);
        logic [1:0] response;
        axi_write(address, data, strobe, 0, response);
        if (response !== expected_response) begin
            fail($sformatf("write 0x%03h gave %0d, expected %0d", address, response, expected_response));
        end
    endtask

    // A core access that must reach the responder exactly once
    task automatic core_read_once(input logic [11:0] address);
        int earlier;
        earlier = requests;
        expect_read(address, {20'hA5A5A, address}, 2'b00);
        repeat (4) core_tick();
        if (requests != earlier + 1) begin
            fail($sformatf("core read 0x%03h made %0d requests", address, requests - earlier));
        end
    endtask

    // Core reset across a core access
    // The access must come back as the core answered it, or with SLVERR, read
    // data zero and no effect, and exactly once. The table entry is read back
    // through the bus to show the effect.
    int not_sent;
    int refused_waiting;
    int refused_in_progress;
    int answered;
    int answered_on_edge;

    task automatic reset_across_access(input bit write, input int offset);
        logic [11:0] address;
        logic [31:0] value;
        logic [31:0] kept;
        logic [31:0] data;
        logic [1:0]  response;
        logic        toggle_before;
        logic        toggled;
        int          earlier_requests;
        int          earlier_answers;
        int          earlier_edge;
        int          sent;
        int          core_answers;
        string       label;

        address = 12'h404 + 12'(4 * offset);
        value = $urandom;
        kept = core_table[address[9:2]];
        toggle_before = dut.request_toggle;
        earlier_requests = requests;
        earlier_answers = answers;
        earlier_edge = answers_on_reset_edge;
        label = $sformatf("core reset %0d cycles into a %s of 0x%03h, latency %0d", offset,
                          write ? "write" : "read", address, latency);
        fork
            begin
                if (write) begin
                    axi_write(address, value, 4'hF, 0, response);
                end else begin
                    axi_read(address, data, response);
                end
            end
            begin
                repeat (offset) core_tick();
                core_reset_cycles(16);
            end
        join
        quiet_check(8, label);
        toggled = dut.request_toggle != toggle_before;

        sent = requests - earlier_requests;
        core_answers = answers - earlier_answers;
        if (sent > 1 || core_answers > sent) begin
            fail($sformatf("%s: %0d requests and %0d answers", label, sent, core_answers));
        end
        if (core_answers == 1 && response !== 2'b00) begin
            fail($sformatf("%s: the core answered, but the response is %0d", label, response));
        end
        if (core_answers == 0 && response !== 2'b10) begin
            fail($sformatf("%s: the core did not answer, but the response is %0d", label, response));
        end
        if (!write && response === 2'b00 && data !== kept) begin
            fail($sformatf("%s: read 0x%08h, expected 0x%08h", label, data, kept));
        end
        if (!write && response === 2'b10 && data !== 32'h0) begin
            fail($sformatf("%s: SLVERR with read data 0x%08h", label, data));
        end
        expect_read(address, (write && response === 2'b00) ? value : kept, 2'b00);

        if (sent == 0 && !toggled) begin
            not_sent++;
        end else if (sent == 0) begin
            refused_waiting++;
        end else if (core_answers == 0) begin
            refused_in_progress++;
        end else begin
            answered++;
            answered_on_edge += answers_on_reset_edge - earlier_edge;
        end
    endtask

    // No request may appear while the bus is idle
    task automatic quiet_check(input int cycles, input string label);
        int earlier;
        earlier = requests;
        repeat (cycles) core_tick();
        if (requests != earlier) begin
            fail($sformatf("%s: %0d requests with an idle bus", label, requests - earlier));
        end
        if (csr_bvalid || csr_rvalid) begin
            fail($sformatf("%s: response with an idle bus", label));
        end
    endtask

    initial begin
        logic [31:0] data;
        logic [1:0] response;
        int earlier;
        int count;
        int latencies[3] = '{0, 1, 5};

        errors = 0;
        requests = 0;
        answers = 0;
        answers_on_reset_edge = 0;
        for (int index = 0; index < 256; index++) begin
            core_table[index] = {20'hA5A5A, 12'h400 + 12'(4 * index)};
        end
        latency = 3;
        scan_en = 1'b0;
        irq_status = 3'b0;
        reset = 1'b1;
        cfg_reset = 1'b1;
        idle_bus();
        csr_awaddr = '0;
        csr_wdata = '0;
        csr_wstrb = '0;
        csr_araddr = '0;
        repeat (20) core_tick();
        reset = 1'b0;
        cfg_reset = 1'b0;
        repeat (4) cfg_tick();

        // Configuration registers
        expect_read(12'h000, 32'h5045_5101, 2'b00);
        expect_read(12'h004, 32'h0, 2'b00);
        expect_read(12'h008, 32'h0800_0000, 2'b00);
        expect_read(12'h00C, 32'h0, 2'b00);
        expect_read(12'h010, 32'h0, 2'b00);
        expect_write(12'h004, 32'hDEAD_BEEF, 4'hF, 2'b00);
        expect_write(12'h008, 32'hFFFF_FFFF, 4'hF, 2'b00);
        expect_write(12'h00C, 32'h1234_5678, 4'hF, 2'b00);
        expect_write(12'h010, 32'hFFFF_FFFF, 4'hF, 2'b00);
        expect_read(12'h004, 32'hDEAD_BEEF, 2'b00);
        expect_read(12'h008, 32'h0FFF_07FF, 2'b00);
        expect_read(12'h00C, 32'h0000_0078, 2'b00);
        expect_read(12'h010, 32'h0000_0007, 2'b00);
        if (config_lambda !== 32'hDEAD_BEEF || config_window_start !== 11'h7FF
            || config_window_length !== 12'hFFF || config_denoise !== 8'h78) begin
            fail("configuration outputs do not follow the registers");
        end
        expect_write(12'h000, 32'h0, 4'hF, 2'b00);
        expect_read(12'h000, 32'h5045_5101, 2'b00);

        // Errors
        expect_write(12'h004, 32'h1, 4'h7, 2'b10);
        expect_read(12'h004, 32'hDEAD_BEEF, 2'b00);
        expect_write(12'h006, 32'h1, 4'hF, 2'b10);
        expect_read(12'h014, 32'h0, 2'b10);
        expect_read(12'h044, 32'h0, 2'b10);
        expect_read(12'h401, 32'h0, 2'b10);
        expect_read(12'h800, 32'h0, 2'b10);
        earlier = requests;
        expect_write(12'h028, 32'h1, 4'h3, 2'b10);
        repeat (4) core_tick();
        if (requests != earlier) begin
            fail("a write with a partial strobe reached the core");
        end

        // Core accesses
        core_read_once(12'h020);
        core_read_once(12'h400);
        expect_read(12'h7FC, 32'h0, 2'b10);
        earlier = requests;
        expect_write(12'h028, 32'h0000_0312, 4'hF, 2'b00);
        if (requests != earlier + 1 || !last_write || last_address != 12'h028 || last_wdata != 32'h0000_0312) begin
            fail("core write did not arrive once with its data");
        end

        // Write channel orders
        for (int order = 0; order < 3; order++) begin
            axi_write(12'h004, 32'h100 + order, 4'hF, order, response);
            if (response !== 2'b00) begin
                fail($sformatf("write with order %0d failed", order));
            end
            expect_read(12'h004, 32'h100 + order, 2'b00);
        end

        // A read and a complete write waiting together: the write goes first
        latency = 6;
        earlier = requests;
        csr_awaddr = 12'h02C;
        csr_wdata = 32'h55;
        csr_wstrb = 4'hF;
        csr_araddr = 12'h024;
        csr_awvalid = 1'b1;
        csr_wvalid = 1'b1;
        csr_arvalid = 1'b1;
        csr_bready = 1'b1;
        csr_rready = 1'b1;
        count = 0;
        for (int cycle = 0; cycle < 100 && count < 2; cycle++) begin
            cfg_tick();
            if (aw_handshake) csr_awvalid = 1'b0;
            if (w_handshake) csr_wvalid = 1'b0;
            if (ar_handshake) csr_arvalid = 1'b0;
            if (b_handshake) begin
                if (count != 0) fail("read answered before the waiting write");
                count++;
            end
            if (r_handshake) begin
                if (count != 1 || r_data != {20'hA5A5A, 12'h024}) fail("read answered out of order or wrong");
                count++;
            end
        end
        idle_bus();
        if (count != 2 || requests != earlier + 2) begin
            fail("write and read together did not both complete once");
        end
        latency = 3;

        // Interrupt
        expect_write(12'h010, 32'h2, 4'hF, 2'b00);
        irq_status = 3'b101;
        repeat (4) core_tick();
        if (csr_irq) fail("irq without an enabled status bit");
        irq_status = 3'b010;
        repeat (4) core_tick();
        if (!csr_irq) fail("irq missing for an enabled status bit");
        irq_status = 3'b000;
        repeat (4) core_tick();
        if (csr_irq) fail("irq stays high after the status clears");

        // Each reset alone, after an odd and an even number of requests
        for (int round = 0; round < 4; round++) begin
            for (int extra = 0; extra < 2; extra++) begin
                if ((round < 2 ? dut.response_toggle : dut.request_toggle) != round[0]) begin
                    core_read_once(12'h030);
                end
            end
            if ((round < 2 ? dut.response_toggle : dut.request_toggle) != round[0]) begin
                fail("toggle parity not reached");
            end
            quiet_check(6, "before reset");
            earlier = requests;
            if (round < 2) begin
                core_reset_cycles(16);
            end else begin
                cfg_reset_cycles(8);
            end
            quiet_check(10, "after reset");
            if (requests != earlier) begin
                fail($sformatf("reset %0d alone made %0d requests", round, requests - earlier));
            end
            if (round >= 2) begin
                expect_read(12'h008, 32'h0800_0000, 2'b00);
            end
            core_read_once(12'h038);
            quiet_check(6, "after the next access");
        end

        // Both resets together
        core_read_once(12'h030);
        fork
            core_reset_cycles(16);
            cfg_reset_cycles(8);
        join
        quiet_check(10, "after both resets");
        core_read_once(12'h03C);

        // Accesses during a core reset
        expect_write(12'h004, 32'h77, 4'hF, 2'b00);
        fork
            core_reset_cycles(60);
            begin
                repeat (6) core_tick();
                earlier = requests;
                expect_read(12'h020, 32'h0, 2'b10);
                expect_write(12'h028, 32'h1, 4'hF, 2'b10);
                expect_read(12'h004, 32'h77, 2'b00);
                expect_write(12'h004, 32'h78, 4'hF, 2'b00);
                if (requests != earlier) fail("an access reached the core in reset");
            end
        join
        expect_read(12'h004, 32'h78, 2'b00);
        core_read_once(12'h020);

        // Core reset in each cycle around a core access, with either toggle
        // value, for a core that answers in the next cycle, the one after and
        // five cycles later
        not_sent = 0;
        refused_waiting = 0;
        refused_in_progress = 0;
        answered = 0;
        answered_on_edge = 0;
        foreach (latencies[index]) begin
            latency = latencies[index];
            for (int parity = 0; parity < 2; parity++) begin
                for (int write = 0; write < 2; write++) begin
                    for (int offset = 0; offset < 24; offset++) begin
                        if (dut.response_toggle != parity[0]) begin
                            core_read_once(12'h034);
                        end
                        reset_across_access(write[0], offset);
                    end
                end
            end
        end
        $display("csr_block phase %0d: core reset across an access: %0d not sent, %0d refused waiting, %0d refused in progress, %0d answered, %0d of them on the reset's first edge",
                 phase, not_sent, refused_waiting, refused_in_progress, answered, answered_on_edge);
        if (not_sent == 0 || refused_waiting == 0 || refused_in_progress == 0 || answered_on_edge == 0
            || answered == answered_on_edge) begin
            fail("core reset across an access missed a case");
        end
        core_read_once(12'h034);

        // cfg reset in every cycle of a core access, also with a core slower
        // than the reset, whose late answer must not be taken for the next one
        for (int slow = 0; slow < 2; slow++) begin
            latency = slow ? 40 : 5;
            for (int parity = 0; parity < 2; parity++) begin
                for (int offset = 0; offset < 24; offset++) begin
                    if (dut.request_toggle != parity[0]) begin
                        core_read_once(12'h034);
                    end
                    earlier = requests;
                    fork
                        begin
                            axi_read(12'h024, data, response);
                            if (!abandoned && !(response == 2'b00 && data == {20'hA5A5A, 12'h024})) begin
                                fail($sformatf("cfg reset at offset %0d: read gave 0x%08h/%0d", offset, data, response));
                            end
                        end
                        begin
                            repeat (offset) core_tick();
                            cfg_reset_cycles(8);
                        end
                    join
                    if (requests > earlier + 1) begin
                        fail($sformatf("cfg reset at offset %0d repeated a request", offset));
                    end
                    if (csr_bvalid || csr_rvalid) begin
                        fail("response after a cfg reset with an idle bus");
                    end
                    core_read_once(12'h038);
                    quiet_check(4, "after a cfg reset in an access");
                end
            end
        end
        latency = 3;

        // First cycle after each reset
        // After a core reset the read arrives as the reset falls. After a cfg
        // reset it waits on the bus and is taken by the first ready.
        for (int which = 0; which < 2; which++) begin
            fork
                begin
                    if (which == 0) core_reset_cycles(16);
                    else cfg_reset_cycles(8);
                end
                begin
                    repeat (4) core_tick();
                    if (which == 0) begin
                        wait (reset);
                        wait (!reset);
                    end
                    csr_araddr = 12'h020;
                    csr_arvalid = 1'b1;
                end
            join
            csr_rready = 1'b1;
            count = 0;
            for (int cycle = 0; cycle < 60; cycle++) begin
                cfg_tick();
                if (ar_handshake) csr_arvalid = 1'b0;
                if (r_handshake) begin
                    count++;
                    if (r_response != 2'b00 || r_data != {20'hA5A5A, 12'h020}) begin
                        fail($sformatf("access right after reset %0d gave 0x%08h/%0d", which, r_data, r_response));
                    end
                end
            end
            idle_bus();
            if (count != 1) fail($sformatf("access right after reset %0d answered %0d times", which, count));
        end

        quiet_check(20, "end");

        if (errors != 0) begin
            $fatal(1, "FAIL csr_block phase %0d: %0d errors", phase, errors);
        end
        $display("PASS csr_block phase %0d", phase);
        $finish;
    end

    initial begin
        #200000;
        $fatal(1, "FAIL csr_block phase %0d: time-out", phase);
    end

endmodule
