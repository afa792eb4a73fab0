// Ready queue, bank ownership and solve sequencing, and the core registers.
// The head request of the queue is handed to the accumulator in a free bank.
// A filled bank goes to the transform engine in fill order, with its own
// configuration slot. The slot's lambda and modem wait for the inverse phase,
// which serves one solve at a time and raises the request for the current set.

module scheduler (
    input  logic        clk,
    input  logic        reset,
    input  logic        scan_en,

    input  logic        core_access_valid,
    input  logic        core_access_write,
    input  logic [11:0] core_access_address,
    input  logic [31:0] core_access_wdata,
    output logic        core_access_done,
    output logic        core_access_error,
    output logic [31:0] core_access_rdata,
    output logic [2:0]  irq_status,

    input  logic [31:0] config_lambda,
    input  logic [10:0] config_window_start,
    input  logic [11:0] config_window_length,
    input  logic [7:0]  config_denoise,

    output logic        accumulate_start,
    output logic        accumulate_bank,
    output logic [7:0]  accumulate_modem,
    output logic [2:0]  accumulate_probes,
    output logic        accumulate_abort,
    input  logic        accumulate_done,
    input  logic        abort_done,
    input  logic [2:0]  probes_summed,
    input  logic        probe_dropped,
    input  logic        accumulator_ready,
    input  logic        resync_active,

    output logic        solve_start,
    output logic        solve_bank,
    output logic [2:0]  solve_probes,
    output logic [10:0] solve_window_start,
    output logic [11:0] solve_window_length,
    output logic [7:0]  solve_denoise,
    output logic        half_b_free,
    input  logic        load_done,
    input  logic        transform_done,
    input  logic        engine_idle,

    output logic        twiddle_access,
    output logic        twiddle_write,
    output logic [7:0]  twiddle_index,
    output logic [31:0] twiddle_wdata,
    input  logic        twiddle_done,
    input  logic [31:0] twiddle_rdata,

    output logic        inverse_start,
    output logic [31:0] inverse_lambda,
    output logic [7:0]  inverse_modem,
    output logic        coef_request_accepted,
    input  logic        inverse_reads_done,
    input  logic        set_done,
    input  logic        set_error,

    output logic        coef_req_valid,
    input  logic        coef_req_ready,
    output logic [7:0]  coef_req_modem
);

    localparam int QUEUE_DEPTH = 16;

    localparam logic [1:0] BANK_FREE = 2'd0;
    localparam logic [1:0] BANK_FILLING = 2'd1;
    localparam logic [1:0] BANK_FULL = 2'd2;
    localparam logic [1:0] BANK_SWEEPING = 2'd3;

    localparam logic [1:0] FILL_IDLE = 2'd0;
    localparam logic [1:0] FILL_ACTIVE = 2'd1;
    localparam logic [1:0] FILL_ABORTING = 2'd2;

    // Ready queue
    logic [10:0] queue_word [QUEUE_DEPTH];
    logic [3:0] write_pointer;
    logic [3:0] read_pointer;
    logic [4:0] queue_count;
    logic [7:0] next_sequence;

    logic       head_valid;
    logic [7:0] head_modem;
    logic [2:0] head_probes;
    logic [7:0] head_sequence;

    assign head_valid = queue_count != 5'd0;
    assign head_modem = queue_word[read_pointer][7:0];
    assign head_probes = queue_word[read_pointer][10:8];
    assign head_sequence = next_sequence - {3'b0, queue_count};

    // Access decode
    logic select_status;
    logic select_head;
    logic select_push;
    logic select_abort;
    logic select_irq;
    logic select_solved;
    logic select_dropped;
    logic select_set_errors;
    logic select_started;
    logic select_twiddle;
    logic select_listed;

    assign select_status = core_access_address == 12'h020;
    assign select_head = core_access_address == 12'h024;
    assign select_push = core_access_address == 12'h028;
    assign select_abort = core_access_address == 12'h02C;
    assign select_irq = core_access_address == 12'h030;
    assign select_solved = core_access_address == 12'h034;
    assign select_dropped = core_access_address == 12'h038;
    assign select_set_errors = core_access_address == 12'h03C;
    assign select_started = core_access_address == 12'h040;
    assign select_twiddle = core_access_address[11:10] == 2'b01 && core_access_address[1:0] == 2'b00;
    assign select_listed = select_status | select_head | select_push | select_abort | select_irq
                         | select_solved | select_dropped | select_set_errors | select_started | select_twiddle;

    // Fill state
    logic [1:0] fill_state;
    logic [1:0] bank_state [2];
    logic       fill_active;
    logic       fill_finished;

    assign fill_active = fill_state == FILL_ACTIVE;
    assign fill_finished = fill_active & accumulate_done;

    // Engine state
    logic engine_running;
    logic engine_free;
    logic twiddle_waiting;

    assign engine_free = engine_idle & ~engine_running;

    // Requests from registers
    logic push_request;
    logic push_accept;
    logic abort_request;
    logic abort_accept;
    logic twiddle_request;
    logic twiddle_accept;
    logic irq_clear;
    logic access_error;
    logic [2:0] push_probes;

    assign push_probes = core_access_wdata[10:8];
    assign push_request = core_access_valid & core_access_write & select_push;
    assign push_accept = push_request & (queue_count != 5'(QUEUE_DEPTH))
                       & (push_probes != 3'd0) & (push_probes <= 3'd4);

    // An abort that meets the head's accumulate_done loses: that head is
    // already solved, and the write's sequence number names no later request.
    assign abort_request = core_access_valid & core_access_write & select_abort;
    assign abort_accept = abort_request & head_valid & ~fill_finished
                        & (core_access_wdata[7:0] == head_sequence);

    assign twiddle_request = core_access_valid & select_twiddle;
    assign twiddle_accept = twiddle_request & engine_free;
    assign irq_clear = core_access_valid & core_access_write & select_irq;

    assign access_error = ~select_listed
                        | (push_request & ~push_accept)
                        | (abort_request & ~abort_accept)
                        | (twiddle_request & ~twiddle_accept);

    // Queue movement
    logic pop;
    logic queue_enable;
    logic queue_clk;

    assign pop = fill_finished | abort_accept;
    assign queue_enable = push_accept | pop | reset;

    clock_gate queue_gate (
        .clk(clk),
        .enable(queue_enable),
        .test_enable(scan_en),
        .gated_clk(queue_clk)
    );

    always_ff @(posedge queue_clk) begin
        if (reset) begin
            write_pointer <= '0;
            read_pointer <= '0;
            queue_count <= '0;
            next_sequence <= '0;
        end else begin
            if (push_accept) begin
                write_pointer <= write_pointer + 4'd1;
                next_sequence <= next_sequence + 8'd1;
            end
            if (pop) begin
                read_pointer <= read_pointer + 4'd1;
            end
            queue_count <= queue_count + {4'b0, push_accept} - {4'b0, pop};
        end
    end

    for (genvar entry = 0; entry < QUEUE_DEPTH; entry++) begin : queue_entry
        logic entry_clk;
        logic [10:0] word;

        clock_gate entry_gate (
            .clk(clk),
            .enable(push_accept && write_pointer == 4'(entry)),
            .test_enable(scan_en),
            .gated_clk(entry_clk)
        );

        always_ff @(posedge entry_clk) begin
            word <= core_access_wdata[10:0];
        end

        assign queue_word[entry] = word;
    end

    // Accumulator hand-off
    logic fill_start;

    assign fill_start = fill_state == FILL_IDLE && head_valid && accumulator_ready
                     && bank_state[accumulate_bank] == BANK_FREE && !abort_request;

    logic [10:0] bank_word [2];

    for (genvar bank = 0; bank < 2; bank++) begin : bank_record
        logic record_clk;
        logic [10:0] word;

        clock_gate record_gate (
            .clk(clk),
            .enable(fill_start && accumulate_bank == 1'(bank)),
            .test_enable(scan_en),
            .gated_clk(record_clk)
        );

        always_ff @(posedge record_clk) begin
            word <= {head_probes, head_modem};
        end

        assign bank_word[bank] = word;
    end

    logic accumulate_clk;

    clock_gate accumulate_gate (
        .clk(clk),
        .enable(fill_start),
        .test_enable(scan_en),
        .gated_clk(accumulate_clk)
    );

    always_ff @(posedge accumulate_clk) begin
        accumulate_modem <= head_modem;
        accumulate_probes <= head_probes;
    end

    // Abort outcome
    // The accumulator ignores an abort that arrives once the last probe has
    // been summed, and then still reports accumulate_done. The ABORT response
    // is therefore held for a window longer than its completion, and a done in
    // that window turns the abort into SLVERR with the bank kept for its solve.
    logic       abort_hold;
    logic       abort_waiting;
    logic [3:0] abort_timer;
    logic       abort_lost;
    logic       abort_taken;

    assign abort_hold = abort_accept & fill_active;
    assign abort_lost = abort_waiting & accumulate_done;
    assign abort_taken = abort_waiting & ~accumulate_done & (abort_timer == 4'd0);

    always_ff @(posedge clk) begin
        if (reset) begin
            abort_waiting <= 1'b0;
            abort_timer <= '0;
        end else begin
            abort_waiting <= (abort_waiting & ~abort_lost & ~abort_taken) | abort_hold;
            if (abort_hold) begin
                abort_timer <= 4'd15;
            end else if (abort_timer != 4'd0) begin
                abort_timer <= abort_timer - 4'd1;
            end
        end
    end

    // Bank ownership
    // accumulate_bank is the fill pointer. It moves on to the other bank only
    // when a fill completes, so fills and solves alternate between the banks
    // and the solve pointer needs no queue of its own.
    logic solve_pointer;
    logic solve_begin;

    always_ff @(posedge clk) begin
        if (reset) begin
            fill_state <= FILL_IDLE;
            accumulate_start <= 1'b0;
            accumulate_abort <= 1'b0;
            accumulate_bank <= 1'b0;
            bank_state[0] <= BANK_FREE;
            bank_state[1] <= BANK_FREE;
        end else begin
            accumulate_start <= fill_start;
            accumulate_abort <= abort_accept & fill_active;

            if (fill_start) begin
                fill_state <= FILL_ACTIVE;
                bank_state[accumulate_bank] <= BANK_FILLING;
            end else if (fill_finished) begin
                fill_state <= FILL_IDLE;
                bank_state[accumulate_bank] <= BANK_FULL;
                accumulate_bank <= ~accumulate_bank;
            end else if (abort_accept & fill_active) begin
                fill_state <= FILL_ABORTING;
                bank_state[accumulate_bank] <= BANK_SWEEPING;
            end else if (abort_lost) begin
                fill_state <= FILL_IDLE;
                bank_state[accumulate_bank] <= BANK_FULL;
                accumulate_bank <= ~accumulate_bank;
            end else if (fill_state == FILL_ABORTING && abort_done) begin
                fill_state <= FILL_IDLE;
                bank_state[accumulate_bank] <= BANK_FREE;
            end

            if (load_done) begin
                bank_state[solve_bank] <= BANK_FREE;
            end
        end
    end

    // Solve start and its slot
    logic [31:0] slot_lambda;
    logic [7:0]  slot_modem;

    assign solve_begin = engine_free && !twiddle_waiting && !twiddle_accept
                      && bank_state[solve_pointer] == BANK_FULL;

    logic slot_clk;

    clock_gate slot_gate (
        .clk(clk),
        .enable(solve_begin),
        .test_enable(scan_en),
        .gated_clk(slot_clk)
    );

    always_ff @(posedge slot_clk) begin
        solve_bank <= solve_pointer;
        solve_probes <= bank_word[solve_pointer][10:8];
        solve_window_start <= config_window_start;
        solve_window_length <= config_window_length;
        solve_denoise <= config_denoise;
        slot_lambda <= config_lambda;
        slot_modem <= bank_word[solve_pointer][7:0];
    end

    always_ff @(posedge clk) begin
        if (reset) begin
            solve_start <= 1'b0;
            solve_pointer <= 1'b0;
            engine_running <= 1'b0;
            half_b_free <= 1'b1;
        end else begin
            solve_start <= solve_begin;
            if (solve_begin) begin
                solve_pointer <= ~solve_pointer;
            end
            engine_running <= (engine_running & ~transform_done) | solve_begin;
            if (transform_done) begin
                half_b_free <= 1'b0;
            end else if (inverse_reads_done) begin
                half_b_free <= 1'b1;
            end
        end
    end

    // Second slot for the inverse phase
    // The next solve's load may start as soon as the transforms end, so the
    // inverse part of the slot moves out of the engine slot at transform_done
    // and waits here until the previous set has left.
    logic [31:0] pending_lambda;
    logic [7:0]  pending_modem;
    logic        pending_valid;
    logic        inverse_busy;
    logic        inverse_begin;

    assign inverse_begin = pending_valid & ~inverse_busy;

    logic pending_clk;

    clock_gate pending_gate (
        .clk(clk),
        .enable(transform_done),
        .test_enable(scan_en),
        .gated_clk(pending_clk)
    );

    always_ff @(posedge pending_clk) begin
        pending_lambda <= slot_lambda;
        pending_modem <= slot_modem;
    end

    logic inverse_clk;

    clock_gate inverse_gate (
        .clk(clk),
        .enable(inverse_begin),
        .test_enable(scan_en),
        .gated_clk(inverse_clk)
    );

    always_ff @(posedge inverse_clk) begin
        inverse_lambda <= pending_lambda;
        inverse_modem <= pending_modem;
    end

    assign coef_req_modem = inverse_modem;

    always_ff @(posedge clk) begin
        if (reset) begin
            pending_valid <= 1'b0;
            inverse_busy <= 1'b0;
            inverse_start <= 1'b0;
            coef_req_valid <= 1'b0;
            coef_request_accepted <= 1'b0;
        end else begin
            pending_valid <= (pending_valid & ~inverse_begin) | transform_done;
            inverse_busy <= (inverse_busy & ~set_done) | inverse_begin;
            inverse_start <= inverse_begin;
            coef_req_valid <= (coef_req_valid & ~coef_req_ready) | inverse_begin;
            coef_request_accepted <= coef_req_valid & coef_req_ready;
        end
    end

    // Twiddle access through the engine
    always_ff @(posedge clk) begin
        if (reset) begin
            twiddle_access <= 1'b0;
            twiddle_waiting <= 1'b0;
        end else begin
            twiddle_access <= twiddle_accept;
            twiddle_waiting <= (twiddle_waiting & ~twiddle_done) | twiddle_accept;
        end
    end

    logic twiddle_clk;

    clock_gate twiddle_gate (
        .clk(clk),
        .enable(twiddle_accept),
        .test_enable(scan_en),
        .gated_clk(twiddle_clk)
    );

    always_ff @(posedge twiddle_clk) begin
        twiddle_write <= core_access_write;
        twiddle_index <= core_access_address[9:2];
        twiddle_wdata <= core_access_wdata;
    end

    // Counters
    logic [31:0] solved_count;
    logic [31:0] dropped_count;
    logic [31:0] set_error_count;
    logic [31:0] started_count;
    logic        solved_clk;
    logic        started_clk;
    logic        dropped_clk;
    logic        set_error_clk;

    clock_gate solved_gate (
        .clk(clk),
        .enable(set_done | reset),
        .test_enable(scan_en),
        .gated_clk(solved_clk)
    );

    clock_gate dropped_gate (
        .clk(clk),
        .enable(probe_dropped | reset),
        .test_enable(scan_en),
        .gated_clk(dropped_clk)
    );

    clock_gate set_error_gate (
        .clk(clk),
        .enable(set_error | reset),
        .test_enable(scan_en),
        .gated_clk(set_error_clk)
    );

    clock_gate started_gate (
        .clk(clk),
        .enable(solve_start | reset),
        .test_enable(scan_en),
        .gated_clk(started_clk)
    );

    always_ff @(posedge started_clk) begin
        if (reset) begin
            started_count <= '0;
        end else begin
            started_count <= started_count + 32'd1;
        end
    end

    always_ff @(posedge solved_clk) begin
        if (reset) begin
            solved_count <= '0;
        end else begin
            solved_count <= solved_count + 32'd1;
        end
    end

    always_ff @(posedge dropped_clk) begin
        if (reset) begin
            dropped_count <= '0;
        end else begin
            dropped_count <= dropped_count + 32'd1;
        end
    end

    always_ff @(posedge set_error_clk) begin
        if (reset) begin
            set_error_count <= '0;
        end else begin
            set_error_count <= set_error_count + 32'd1;
        end
    end

    // Interrupt status
    logic [2:0] irq_events;
    logic [2:0] irq_cleared;

    assign irq_events = {probe_dropped, set_error, set_done};
    assign irq_cleared = irq_clear ? core_access_wdata[2:0] : 3'b0;

    always_ff @(posedge clk) begin
        if (reset) begin
            irq_status <= '0;
        end else begin
            irq_status <= (irq_status & ~irq_cleared) | irq_events;
        end
    end

    // Read data
    logic [31:0] status_word;
    logic [31:0] head_word;
    logic [31:0] read_word;
    logic [2:0]  head_summed;

    assign head_summed = fill_active ? probes_summed : 3'd0;
    assign status_word = {20'b0, fill_active, fill_state == FILL_ABORTING || !accumulator_ready,
                          resync_active, ~engine_free, 3'b0, queue_count};
    assign head_word = head_valid ? {8'b0, head_sequence, 1'b1, head_summed, 1'b0, head_probes, head_modem}
                                  : 32'b0;

    always_comb begin
        read_word = '0;
        if (!core_access_write) begin
            if (select_status) begin
                read_word = status_word;
            end
            if (select_head) begin
                read_word = head_word;
            end
            if (select_irq) begin
                read_word = {29'b0, irq_status};
            end
            if (select_solved) begin
                read_word = solved_count;
            end
            if (select_dropped) begin
                read_word = dropped_count;
            end
            if (select_set_errors) begin
                read_word = set_error_count;
            end
            if (select_started) begin
                read_word = started_count;
            end
        end
    end

    // Access response
    logic response_now;
    logic response_clk;

    // A twiddle write is answered on the edge that writes the table, and a read when its data
    // returns.
    assign response_now = (core_access_valid & ~twiddle_accept & ~abort_hold)
                        | (twiddle_access & twiddle_write)
                        | (twiddle_waiting & twiddle_done & ~twiddle_write)
                        | abort_lost | abort_taken;

    always_ff @(posedge clk) begin
        if (reset) begin
            core_access_done <= 1'b0;
        end else begin
            core_access_done <= response_now;
        end
    end

    clock_gate response_gate (
        .clk(clk),
        .enable(response_now),
        .test_enable(scan_en),
        .gated_clk(response_clk)
    );

    always_ff @(posedge response_clk) begin
        if (twiddle_waiting) begin
            core_access_error <= 1'b0;
            core_access_rdata <= twiddle_rdata;
        end else if (abort_waiting) begin
            core_access_error <= abort_lost;
            core_access_rdata <= '0;
        end else begin
            core_access_error <= access_error;
            core_access_rdata <= access_error ? 32'b0 : read_word;
        end
    end

    // Invariants
    // A second transform_done before its inverse_start would overwrite the
    // pending slot. half_b_free holds the engine's second stage off until the
    // previous inverse has read half B, so it cannot happen.
    always_ff @(posedge clk) begin
        if (!reset) begin
            assert (queue_count <= 5'(QUEUE_DEPTH));
            assert (!(transform_done && pending_valid && !inverse_begin));
            assert (!(accumulate_start && bank_state[accumulate_bank] != BANK_FILLING));
        end
    end

endmodule
