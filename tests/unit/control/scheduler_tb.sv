// scheduler testbench with behavioural accumulator, engine, inverse and MAC
`timescale 1ns / 1ps

module scheduler_tb;

    logic clk;
    logic reset;
    logic scan_en;

    logic        core_access_valid;
    logic        core_access_write;
    logic [11:0] core_access_address;
    logic [31:0] core_access_wdata;
    logic        core_access_done;
    logic        core_access_error;
    logic [31:0] core_access_rdata;
    logic [2:0]  irq_status;

    logic [31:0] config_lambda;
    logic [10:0] config_window_start;
    logic [11:0] config_window_length;
    logic [7:0]  config_denoise;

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

    logic        coef_req_valid;
    logic        coef_req_ready;
    logic [7:0]  coef_req_modem;

    scheduler dut (.*);

    initial begin
        clk = 1'b0;
        forever begin
            #1 clk = ~clk;
        end
    end

    int errors;
    int cycle;

    always @(posedge clk) begin
        cycle <= cycle + 1;
    end

    task automatic fail(input string message);
        errors++;
        $display("FAIL %0d: %s", cycle, message);
    endtask

    task automatic tick();
        @(posedge clk);
        #0.2;
    endtask

    // Expected requests and solves
    typedef struct {
        logic [7:0]  modem;
        logic [2:0]  probes;
        logic [31:0] lambda;
        logic [10:0] window_start;
        logic [11:0] window_length;
        logic [7:0]  denoise;
    } solve_record;

    solve_record pushed [$];
    solve_record filled [$];
    solve_record loading [$];
    solve_record transformed [$];
    logic [7:0]  requested [$];
    logic [7:0]  expected_sets [$];

    // Configuration as the DUT saw it one edge ago
    logic [31:0] lambda_seen;
    logic [10:0] window_start_seen;
    logic [11:0] window_length_seen;
    logic [7:0]  denoise_seen;

    always @(posedge clk) begin
        lambda_seen <= config_lambda;
        window_start_seen <= config_window_start;
        window_length_seen <= config_window_length;
        denoise_seen <= config_denoise;
    end

    // Accumulator stand-in
    // Probes are summed when the test pulses probe_event. An abort that
    // arrives after the last probe is ignored, as in the accumulator.
    localparam int ACC_IDLE = 0;
    localparam int ACC_ACTIVE = 1;
    localparam int ACC_COMPLETING = 2;
    localparam int ACC_SWEEPING = 3;

    int   acc_state;
    int   acc_timer;
    int   ready_timer;
    logic acc_bank;
    logic [2:0] acc_probes;
    logic probe_event;
    logic bank_busy [2];
    logic bank_filled [2];
    int   fill_count;
    int   abort_count;

    always @(posedge clk) begin
        accumulate_done <= 1'b0;
        abort_done <= 1'b0;
        if (reset) begin
            acc_state <= ACC_IDLE;
            ready_timer <= 200;
            accumulator_ready <= 1'b0;
            probes_summed <= '0;
            bank_busy[0] <= 1'b0;
            bank_busy[1] <= 1'b0;
            bank_filled[0] <= 1'b0;
            bank_filled[1] <= 1'b0;
        end else begin
            if (ready_timer > 0) begin
                ready_timer <= ready_timer - 1;
            end else begin
                accumulator_ready <= 1'b1;
            end
            if (accumulate_start) begin
                if (acc_state != ACC_IDLE || !accumulator_ready) fail("accumulate_start while the accumulator is busy");
                if (bank_busy[accumulate_bank]) fail("accumulate_start on a bank in use");
                if (pushed.size() == 0) begin
                    fail("accumulate_start with no request");
                end else if (accumulate_modem != pushed[0].modem || accumulate_probes != pushed[0].probes) begin
                    fail($sformatf("accumulate_start for modem %0d/%0d, expected %0d/%0d", accumulate_modem,
                                   accumulate_probes, pushed[0].modem, pushed[0].probes));
                end
                acc_state <= ACC_ACTIVE;
                acc_bank <= accumulate_bank;
                acc_probes <= accumulate_probes;
                probes_summed <= '0;
                bank_busy[accumulate_bank] <= 1'b1;
            end
            case (acc_state)
                ACC_ACTIVE: begin
                    if (accumulate_abort) begin
                        acc_state <= ACC_SWEEPING;
                        acc_timer <= 40;
                    end else if (probe_event) begin
                        probes_summed <= probes_summed + 3'd1;
                        if (probes_summed + 3'd1 == acc_probes) begin
                            acc_state <= ACC_COMPLETING;
                            acc_timer <= 3;
                        end
                    end
                end
                ACC_COMPLETING: begin
                    if (acc_timer == 0) begin
                        accumulate_done <= 1'b1;
                        probes_summed <= '0;
                        acc_state <= ACC_IDLE;
                        bank_filled[acc_bank] <= 1'b1;
                        filled.push_back(pushed.pop_front());
                        fill_count <= fill_count + 1;
                    end else begin
                        acc_timer <= acc_timer - 1;
                    end
                end
                ACC_SWEEPING: begin
                    if (acc_timer == 0) begin
                        abort_done <= 1'b1;
                        probes_summed <= '0;
                        acc_state <= ACC_IDLE;
                        bank_busy[acc_bank] <= 1'b0;
                        abort_count <= abort_count + 1;
                        void'(pushed.pop_front());
                    end else begin
                        acc_timer <= acc_timer - 1;
                    end
                end
                default: begin
                end
            endcase
            if (accumulate_abort && acc_state != ACC_ACTIVE && acc_state != ACC_COMPLETING) begin
                fail("accumulate_abort with nothing to abort");
            end
            if (load_done) begin
                bank_busy[engine_bank] <= 1'b0;
                bank_filled[engine_bank] <= 1'b0;
            end
        end
    end

    // Engine stand-in
    localparam int ENGINE_IDLE = 0;
    localparam int ENGINE_LOAD = 1;
    localparam int ENGINE_WAIT = 2;
    localparam int ENGINE_TRANSFORM = 3;

    int   engine_state;
    int   engine_timer;
    logic engine_bank;
    int   twiddle_timer;
    logic [31:0] twiddle_table [256];
    logic inverse_reading;

    always @(posedge clk) begin
        load_done <= 1'b0;
        transform_done <= 1'b0;
        twiddle_done <= 1'b0;
        if (reset) begin
            engine_state <= ENGINE_IDLE;
            engine_idle <= 1'b1;
            twiddle_timer <= 0;
        end else begin
            engine_idle <= engine_state == ENGINE_IDLE && !solve_start;
            if (solve_start) begin
                if (engine_state != ENGINE_IDLE || twiddle_timer != 0) fail("solve_start while the engine is busy");
                if (!bank_filled[solve_bank]) fail("solve_start on a bank that is not filled");
                if (filled.size() == 0) begin
                    fail("solve_start with nothing filled");
                end else begin
                    if (solve_probes != filled[0].probes) fail("solve_probes wrong");
                    filled[0].lambda = lambda_seen;
                    filled[0].window_start = window_start_seen;
                    filled[0].window_length = window_length_seen;
                    filled[0].denoise = denoise_seen;
                    if (solve_window_start != window_start_seen || solve_window_length != window_length_seen
                        || solve_denoise != denoise_seen) begin
                        fail("solve configuration differs from the registers at load start");
                    end
                    loading.push_back(filled.pop_front());
                end
                engine_state <= ENGINE_LOAD;
                engine_timer <= 20;
                engine_bank <= solve_bank;
            end
            case (engine_state)
                ENGINE_LOAD: begin
                    if (engine_timer == 0) begin
                        load_done <= 1'b1;
                        engine_state <= ENGINE_WAIT;
                    end else begin
                        engine_timer <= engine_timer - 1;
                    end
                end
                ENGINE_WAIT: begin
                    if (half_b_free) begin
                        engine_state <= ENGINE_TRANSFORM;
                        engine_timer <= 30;
                    end
                end
                ENGINE_TRANSFORM: begin
                    if (inverse_reading) fail("transform writes half B while the inverse reads it");
                    if (engine_timer == 0) begin
                        transform_done <= 1'b1;
                        engine_state <= ENGINE_IDLE;
                        transformed.push_back(loading.pop_front());
                    end else begin
                        engine_timer <= engine_timer - 1;
                    end
                end
                default: begin
                end
            endcase
            // The table keeps its contents through a reset, and no write lands in a reset cycle
            if (twiddle_access) begin
                if (engine_state != ENGINE_IDLE || solve_start) fail("twiddle access while the engine is busy");
                twiddle_timer <= 3;
                if (twiddle_write) begin
                    twiddle_table[twiddle_index] <= twiddle_wdata;
                end
                twiddle_rdata <= twiddle_table[twiddle_index];
            end else if (twiddle_timer == 1) begin
                twiddle_done <= 1'b1;
                twiddle_timer <= 0;
            end else if (twiddle_timer > 1) begin
                twiddle_timer <= twiddle_timer - 1;
            end
        end
    end

    // Inverse and compounder stand-in
    int   inverse_timer;
    int   set_timer;
    logic inverse_busy;
    logic set_requested;
    logic [7:0] error_modem;
    int   sets_done;
    int   sets_failed;
    logic half_b_expected;

    always @(posedge clk) begin
        inverse_reads_done <= 1'b0;
        set_done <= 1'b0;
        set_error <= 1'b0;
        if (reset) begin
            inverse_busy <= 1'b0;
            inverse_reading <= 1'b0;
            set_requested <= 1'b0;
            half_b_expected <= 1'b1;
        end else begin
            if (transform_done) half_b_expected <= 1'b0;
            if (inverse_reads_done) half_b_expected <= 1'b1;
            if (inverse_start) begin
                if (inverse_busy) fail("inverse_start while the previous set is open");
                if (transformed.size() == 0) begin
                    fail("inverse_start before its transforms");
                end else begin
                    if (inverse_lambda != transformed[0].lambda || inverse_modem != transformed[0].modem) begin
                        fail($sformatf("inverse slot %0d/%08h, expected %0d/%08h", inverse_modem, inverse_lambda,
                                       transformed[0].modem, transformed[0].lambda));
                    end
                    expected_sets.push_back(transformed[0].modem);
                    void'(transformed.pop_front());
                end
                inverse_busy <= 1'b1;
                inverse_reading <= 1'b1;
                inverse_timer <= 25;
                set_requested <= 1'b0;
                set_timer <= 10;
            end else if (inverse_busy) begin
                if (inverse_timer > 0) begin
                    inverse_timer <= inverse_timer - 1;
                end else if (inverse_reading) begin
                    inverse_reads_done <= 1'b1;
                    inverse_reading <= 1'b0;
                end
                if (coef_request_accepted) begin
                    if (set_requested) fail("second coef_request_accepted for one set");
                    set_requested <= 1'b1;
                end
                if (set_requested && !inverse_reading) begin
                    if (set_timer > 0) begin
                        set_timer <= set_timer - 1;
                    end else begin
                        set_done <= 1'b1;
                        set_error <= inverse_modem == error_modem;
                        inverse_busy <= 1'b0;
                        sets_done <= sets_done + 1;
                        sets_failed <= sets_failed + (inverse_modem == error_modem ? 1 : 0);
                    end
                end
            end else if (coef_request_accepted) begin
                fail("coef_request_accepted with no open set");
            end
            if (half_b_free != half_b_expected && !transform_done && !inverse_reads_done) begin
                fail("half_b_free does not follow transform_done and inverse_reads_done");
            end
        end
    end

    // MAC stand-in
    int ready_percent;
    logic handshake_seen;

    always @(posedge clk) begin
        handshake_seen <= 1'b0;
        if (reset) begin
            coef_req_ready <= 1'b0;
        end else begin
            coef_req_ready <= ($urandom % 100) < ready_percent;
            if (coef_req_valid && coef_req_ready) begin
                requested.push_back(coef_req_modem);
                handshake_seen <= 1'b1;
            end
            if (coef_request_accepted != handshake_seen) fail("coef_request_accepted not one cycle after the handshake");
        end
    end

    // Core access rules
    // The register block sends one access at a time and refuses the open one
    // at a core reset, so a done must belong to an access that is open. A
    // twiddle write must be answered on the edge that writes the table.
    // Registers start random, so the checks wait for the first reset to end.
    int   open_accesses = 0;
    int   dones = 0;
    logic [31:0] done_rdata;
    logic done_error;
    logic twiddle_written = 1'b0;
    bit   reset_ended = 1'b0;

    always @(posedge clk) begin
        if (core_access_done && reset_ended) begin
            if (open_accesses == 0) fail("core_access_done with no access open");
            dones <= dones + 1;
            done_rdata <= core_access_rdata;
            done_error <= core_access_error;
        end
        if (core_access_valid && open_accesses != 0 && !core_access_done) begin
            fail("core access issued while another is open");
        end
        if (reset) begin
            open_accesses <= 0;
        end else begin
            open_accesses <= open_accesses + int'(core_access_valid) - int'(core_access_done);
        end
        if (twiddle_written && !core_access_done) begin
            fail($sformatf("twiddle write of entry %0d not answered on the edge that wrote it", twiddle_index));
        end
        twiddle_written <= twiddle_access && twiddle_write && !reset && reset_ended;
        if (!reset) begin
            reset_ended <= 1'b1;
        end
    end

    // Register access
    task automatic access(input logic write, input logic [11:0] address, input logic [31:0] wdata,
                          output logic [31:0] rdata, output logic error);
        int timeout;
        core_access_valid = 1'b1;
        core_access_write = write;
        core_access_address = address;
        core_access_wdata = wdata;
        tick();
        core_access_valid = 1'b0;
        core_access_address = 'x;
        core_access_wdata = 'x;
        timeout = 0;
        while (!core_access_done) begin
            tick();
            timeout++;
            if (timeout > 100) begin
                fail($sformatf("access 0x%03h never completed", address));
                error = 1'bx;
                return;
            end
        end
        rdata = core_access_rdata;
        error = core_access_error;
        tick();
    endtask

    task automatic expect_access(input logic write, input logic [11:0] address, input logic [31:0] wdata,
                                 input logic expected_error);
        logic [31:0] rdata;
        logic error;
        access(write, address, wdata, rdata, error);
        if (error !== expected_error) begin
            fail($sformatf("%s 0x%03h data 0x%08h: error %0d, expected %0d", write ? "write" : "read",
                           address, wdata, error, expected_error));
        end
    endtask

    task automatic expect_read(input logic [11:0] address, input logic [31:0] mask, input logic [31:0] expected);
        logic [31:0] rdata;
        logic error;
        access(1'b0, address, 32'h0, rdata, error);
        if (error !== 1'b0 || (rdata & mask) !== expected) begin
            fail($sformatf("read 0x%03h gave 0x%08h/%0d, expected 0x%08h under 0x%08h", address, rdata, error,
                           expected, mask));
        end
    endtask

    task automatic push(input logic [7:0] modem, input logic [2:0] probes, input logic expected_error);
        solve_record entry;
        expect_access(1'b1, 12'h028, {21'b0, probes, modem}, expected_error);
        if (!expected_error) begin
            entry.modem = modem;
            entry.probes = probes;
            pushed.push_back(entry);
        end
    endtask

    task automatic head(output logic [31:0] value);
        logic error;
        access(1'b0, 12'h024, 32'h0, value, error);
    endtask

    task automatic sum_probe();
        probe_event = 1'b1;
        tick();
        probe_event = 1'b0;
    endtask

    // Drives probes for whatever the accumulator holds until every request is
    // filled and every set has left, with configuration changing meanwhile
    task automatic run_queue(input int limit);
        for (int step = 0; step < limit; step++) begin
            if (acc_state == ACC_ACTIVE && ($urandom % 4) == 0) begin
                sum_probe();
            end else begin
                tick();
            end
            if (($urandom % 4) == 0) begin
                config_lambda = $urandom;
                config_window_start = 11'($urandom);
                config_window_length = 12'($urandom);
                config_denoise = 8'($urandom);
            end
            if (pushed.size() == 0 && filled.size() == 0 && loading.size() == 0 && transformed.size() == 0
                && !inverse_busy && engine_state == ENGINE_IDLE && acc_state == ACC_IDLE) begin
                repeat (3) tick();
                return;
            end
        end
        fail("the queue did not drain");
    endtask

    task automatic wait_ready();
        int timeout;
        timeout = 0;
        while (!accumulator_ready && timeout < 400) begin
            tick();
            timeout++;
        end
    endtask

    task automatic check_sets();
        if (requested.size() != expected_sets.size()) begin
            fail($sformatf("%0d sets requested, expected %0d", requested.size(), expected_sets.size()));
        end
        foreach (requested[index]) begin
            if (index < expected_sets.size() && requested[index] != expected_sets[index]) begin
                fail($sformatf("set %0d requested for modem %0d, expected %0d", index, requested[index],
                               expected_sets[index]));
            end
        end
    endtask

    // Core reset across a core access
    // The reset acts first on the edge that ends cycle offset of the access,
    // counting its valid cycle as 0. The access must be answered once on or
    // before that edge with its effect, or not at all and without it.
    int refused;
    int answered;

    task automatic reset_across_access(input int kind, input int offset);
        logic [11:0] address;
        logic [31:0] wdata;
        logic [31:0] kept;
        logic [31:0] value;
        logic        error;
        int          earlier;
        int          answers;
        string       label;

        address = kind == 2 ? 12'h020 : 12'h408 + 12'(4 * (offset + 16 * kind));
        wdata = $urandom;
        // STATUS shows only the sweep that the previous reset started
        if (kind == 2) begin
            kept = 32'h0000_0400;
        end else begin
            access(1'b0, address, 32'h0, kept, error);
        end
        label = $sformatf("core reset %0d cycles into a %s of 0x%03h", offset, kind == 0 ? "write" : "read", address);

        earlier = dones;
        core_access_valid = 1'b1;
        core_access_write = kind == 0;
        core_access_address = address;
        core_access_wdata = wdata;
        for (int k = 0; k < 12; k++) begin
            if (k == offset) begin
                reset = 1'b1;
            end
            tick();
            core_access_valid = 1'b0;
            core_access_address = 'x;
            core_access_wdata = 'x;
        end
        reset = 1'b1;
        repeat (16) tick();
        reset = 1'b0;
        tick();

        answers = dones - earlier;
        if (answers > 1) begin
            fail($sformatf("%s: answered %0d times", label, answers));
        end
        if (answers == 1 && (done_error !== 1'b0 || (kind != 0 && done_rdata !== kept))) begin
            fail($sformatf("%s: answered 0x%08h/%0d, expected 0x%08h/0", label, done_rdata, done_error, kept));
        end
        if (kind != 2) begin
            access(1'b0, address, 32'h0, value, error);
            if (kind == 0 && answers == 1 && value !== wdata) begin
                fail($sformatf("%s: answered, but the entry holds 0x%08h, expected 0x%08h", label, value, wdata));
            end
            if (answers == 0 && value !== kept) begin
                fail($sformatf("%s: not answered, but the entry changed to 0x%08h from 0x%08h", label, value, kept));
            end
        end
        if (answers == 0) begin
            refused++;
        end else begin
            answered++;
        end
    endtask

    task automatic core_reset();
        reset = 1'b1;
        repeat (16) tick();
        reset = 1'b0;
        pushed.delete();
        filled.delete();
        loading.delete();
        transformed.delete();
        requested.delete();
        expected_sets.delete();
        tick();
    endtask

    initial begin
        logic [31:0] value;
        logic error;
        int sequence_number;

        errors = 0;
        cycle = 0;
        fill_count = 0;
        abort_count = 0;
        sets_done = 0;
        sets_failed = 0;
        scan_en = 1'b0;
        core_access_valid = 1'b0;
        core_access_write = 1'b0;
        probe_event = 1'b0;
        probe_dropped = 1'b0;
        resync_active = 1'b0;
        error_modem = 8'd25;
        ready_percent = 3;
        config_lambda = 32'h1000;
        config_window_start = 11'd5;
        config_window_length = 12'd100;
        config_denoise = 8'd16;
        reset = 1'b1;
        repeat (16) tick();
        reset = 1'b0;
        tick();

        // State right after reset, sweep still running
        expect_read(12'h020, 32'hFFFF_FFFF, 32'h0000_0400);
        expect_read(12'h024, 32'hFFFF_FFFF, 32'h0);
        expect_read(12'h030, 32'hFFFF_FFFF, 32'h0);
        expect_read(12'h034, 32'hFFFF_FFFF, 32'h0);
        expect_read(12'h038, 32'hFFFF_FFFF, 32'h0);
        expect_read(12'h03C, 32'hFFFF_FFFF, 32'h0);

        // Register errors and write-only reads
        expect_access(1'b0, 12'h044, 32'h0, 1'b1);
        expect_read(12'h028, 32'hFFFF_FFFF, 32'h0);
        expect_read(12'h02C, 32'hFFFF_FFFF, 32'h0);
        expect_access(1'b1, 12'h020, 32'hFFFF_FFFF, 1'b0);
        push(8'd1, 3'd0, 1'b1);
        push(8'd1, 3'd5, 1'b1);
        push(8'd1, 3'd7, 1'b1);
        expect_access(1'b1, 12'h02C, 32'h0, 1'b1);

        // Abort of a head that has not started
        push(8'd10, 3'd2, 1'b0);
        push(8'd11, 3'd1, 1'b0);
        expect_read(12'h024, 32'hFFFF_FFFF, 32'h0000_820A);
        expect_read(12'h020, 32'h1F, 32'd2);
        expect_access(1'b1, 12'h02C, 32'h1, 1'b1);
        expect_access(1'b1, 12'h02C, 32'h0, 1'b0);
        void'(pushed.pop_front());
        expect_read(12'h024, 32'hFFFF_FFFF, 32'h0001_810B);
        if (accumulate_abort) fail("abort of a waiting head reached the accumulator");

        // Twiddles while the engine is idle
        expect_access(1'b1, 12'h400, 32'h7FFF_0000, 1'b0);
        expect_access(1'b1, 12'h7FC, 32'h1234_5678, 1'b0);
        expect_read(12'h400, 32'hFFFF_FFFF, 32'h7FFF_0000);
        expect_read(12'h7FC, 32'hFFFF_FFFF, 32'h1234_5678);

        // A full queue
        wait_ready();
        run_queue(2000);
        for (int index = 0; index < 16; index++) begin
            push(8'(20 + index), 3'(1 + index % 4), 1'b0);
        end
        push(8'd99, 3'd1, 1'b1);
        expect_read(12'h020, 32'h1F, 32'd16);

        // Bad sequence number, then an abort in mid-accumulation
        head(value);
        sequence_number = value[23:16];
        if (value[15] !== 1'b1 || value[7:0] != 8'd20) fail("head after the full queue");
        expect_access(1'b1, 12'h02C, 32'(sequence_number + 1), 1'b1);
        while (acc_state != ACC_ACTIVE) tick();
        expect_access(1'b1, 12'h02C, 32'(sequence_number), 1'b0);
        expect_read(12'h020, 32'h0000_0C1F, 32'h0000_040F);

        // Twiddle access while solves run
        while (engine_state == ENGINE_IDLE) begin
            if (acc_state == ACC_ACTIVE) sum_probe();
            else tick();
        end
        expect_access(1'b0, 12'h404, 32'h0, 1'b1);
        expect_read(12'h020, 32'h0000_0100, 32'h0000_0100);

        // An abort that meets the last probe loses to it
        while (!(acc_state == ACC_ACTIVE && probes_summed + 3'd1 == acc_probes)) begin
            if (acc_state == ACC_ACTIVE && probes_summed + 3'd1 != acc_probes) sum_probe();
            else tick();
        end
        head(value);
        sum_probe();
        expect_access(1'b1, 12'h02C, {24'b0, value[23:16]}, 1'b1);

        run_queue(20000);
        check_sets();
        if (fill_count != 16 || sets_done != 16) begin
            fail($sformatf("%0d fills and %0d sets, expected 16 and 16", fill_count, sets_done));
        end
        expect_read(12'h034, 32'hFFFF_FFFF, 32'(sets_done));
        expect_read(12'h03C, 32'hFFFF_FFFF, 32'd1);
        expect_read(12'h030, 32'h7, 32'h3);

        // Dropped probes and interrupt status
        probe_dropped = 1'b1;
        tick();
        tick();
        probe_dropped = 1'b0;
        expect_read(12'h038, 32'hFFFF_FFFF, 32'd2);
        expect_read(12'h030, 32'h7, 32'h7);
        expect_access(1'b1, 12'h030, 32'h5, 1'b0);
        expect_read(12'h030, 32'h7, 32'h2);
        expect_access(1'b1, 12'h030, 32'h2, 1'b0);
        expect_read(12'h030, 32'h7, 32'h0);

        // Core reset in mid-traffic
        for (int index = 0; index < 6; index++) begin
            push(8'(40 + index), 3'd2, 1'b0);
        end
        repeat (300) begin
            if (acc_state == ACC_ACTIVE) sum_probe();
            else tick();
        end
        core_reset();
        expect_read(12'h020, 32'hFFFF_FFFF, 32'h0000_0400);
        expect_read(12'h024, 32'hFFFF_FFFF, 32'h0);
        expect_read(12'h034, 32'hFFFF_FFFF, 32'h0);
        if (coef_req_valid || solve_start || inverse_start || accumulate_start || !half_b_free) begin
            fail("control outputs active after reset");
        end
        wait_ready();
        push(8'd60, 3'd3, 1'b0);
        expect_read(12'h024, 32'h00FF_8000, 32'h0000_8000);
        push(8'd61, 3'd4, 1'b0);
        ready_percent = 100;
        run_queue(5000);
        check_sets();
        expect_read(12'h034, 32'hFFFF_FFFF, 32'd2);
        expect_read(12'h400, 32'hFFFF_FFFF, 32'h7FFF_0000);

        // Core reset in each cycle of a twiddle write, a twiddle read and a
        // STATUS read, with the engine idle
        refused = 0;
        answered = 0;
        for (int kind = 0; kind < 3; kind++) begin
            for (int offset = 0; offset < 12; offset++) begin
                reset_across_access(kind, offset);
            end
        end
        $display("scheduler: core reset across an access: %0d refused, %0d answered", refused, answered);
        wait_ready();
        push(8'd62, 3'd1, 1'b0);
        run_queue(5000);
        expect_read(12'h034, 32'hFFFF_FFFF, 32'd1);

        if (errors != 0) begin
            $fatal(1, "FAIL scheduler: %0d errors", errors);
        end
        $display("PASS scheduler, %0d fills, %0d aborts", fill_count, abort_count);
        $finish;
    end

    initial begin
        #400000;
        $fatal(1, "FAIL scheduler: time-out");
    end

endmodule
