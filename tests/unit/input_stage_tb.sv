// Input stage testbench

`timescale 1ns/1ps

module input_stage_tb;

    localparam real PERIOD = 12.207;
    localparam int MAX_CELLS = 4000;

    logic        clk = 1'b0;
    logic        rst_n = 1'b0;

    always #(PERIOD / 2.0) clk = !clk;

    logic        in_valid;
    logic [11:0] in_data;
    logic        in_sym_start;
    logic        in_cfg_start;
    logic        in_ready;
    logic        pend_valid;
    logic [9:0]  pend_n;
    logic [4:0]  pend_m;
    logic [9:0]  pend_quotient;
    logic [3:0]  pend_remainder;
    logic        install_now;
    logic        install_take;
    logic        config_unused;
    logic        ti_in_valid;
    logic        ti_in_ready;
    logic [11:0] ti_in_data;
    logic [9:0]  ti_in_ordinal;
    logic        ti_in_sym_start;
    logic        ti_in_sym_end;
    logic        ti_in_new_config;
    logic [9:0]  ti_in_n;
    logic [4:0]  ti_in_m;
    logic [9:0]  ti_in_quotient;
    logic [3:0]  ti_in_remainder;
    logic        ti_near_full;
    logic        ti_clearing;
    logic        event_framing;
    logic        core_configured;

    input_stage dut (
        .clk              (clk),
        .rst_n            (rst_n),
        .test_enable      (1'b0),
        .in_valid         (in_valid),
        .in_data          (in_data),
        .in_sym_start     (in_sym_start),
        .in_cfg_start     (in_cfg_start),
        .in_ready         (in_ready),
        .pend_valid       (pend_valid),
        .pend_n           (pend_n),
        .pend_m           (pend_m),
        .pend_quotient    (pend_quotient),
        .pend_remainder   (pend_remainder),
        .install_now      (install_now),
        .install_take     (install_take),
        .config_unused    (config_unused),
        .ti_in_valid      (ti_in_valid),
        .ti_in_ready      (ti_in_ready),
        .ti_in_data       (ti_in_data),
        .ti_in_ordinal    (ti_in_ordinal),
        .ti_in_sym_start  (ti_in_sym_start),
        .ti_in_sym_end    (ti_in_sym_end),
        .ti_in_new_config (ti_in_new_config),
        .ti_in_n          (ti_in_n),
        .ti_in_m          (ti_in_m),
        .ti_in_quotient   (ti_in_quotient),
        .ti_in_remainder  (ti_in_remainder),
        .ti_near_full     (ti_near_full),
        .ti_clearing      (ti_clearing),
        .event_framing    (event_framing),
        .core_configured  (core_configured)
    );

    // cells offered at the port
    logic [11:0] send_data [MAX_CELLS];
    logic        send_start [MAX_CELLS];
    logic        send_cfg [MAX_CELLS];
    int          send_total = 0;

    // cells expected towards the time interleaver
    logic [11:0] expect_data [MAX_CELLS];
    int          expect_ordinal [MAX_CELLS];
    logic        expect_start [MAX_CELLS];
    logic        expect_end [MAX_CELLS];
    logic        expect_new [MAX_CELLS];
    int          expect_n [MAX_CELLS];
    int          expect_total = 0;
    int          expect_events = 0;

    int sent = 0;
    int received = 0;
    int events = 0;
    int installs = 0;
    int errors = 0;
    int pend_cell = -1;
    int pend_taken = -1;
    int install_cell;
    int source_rate = 100;
    int sink_rate = 100;
    int near_full_rate = 5;
    int offered = 0;
    bit pend_waited = 0;

    task automatic add_cell(input logic start, input logic cfg);
        send_data[send_total] = 12'($urandom_range(1, 4095));
        send_start[send_total] = start;
        send_cfg[send_total] = cfg;
        send_total++;
    endtask

    task automatic add_symbol(input int cells, input logic cfg);
        for (int i = 0; i < cells; i++) begin
            add_cell(i == 0, cfg & (i == 0));
        end
    endtask

    // apply the framing rules to the offered cells
    task automatic build_expected(input int first_n, input int install_cell, input int second_n);
        int n;
        int ordinal;
        logic new_config;
        logic flag_next;
        n = first_n;
        ordinal = 0;
        new_config = 1'b0;
        flag_next = 1'b1;
        for (int c = 0; c < send_total; c++) begin
            if (send_start[c] && ordinal != 0) begin
                expect_events++;
                for (; ordinal < n; ordinal++) begin
                    expect_data[expect_total] = 12'd0;
                    expect_ordinal[expect_total] = ordinal;
                    expect_start[expect_total] = 1'b0;
                    expect_end[expect_total] = ordinal == n - 1;
                    expect_new[expect_total] = new_config;
                    expect_n[expect_total] = n;
                    expect_total++;
                end
                ordinal = 0;
            end
            if (!send_start[c] && ordinal == 0) begin
                expect_events++;
                continue;
            end
            if (send_start[c]) begin
                if (c == install_cell) begin
                    n = second_n;
                end
                new_config = flag_next | (c == install_cell);
                flag_next = 1'b0;
            end
            expect_data[expect_total] = send_data[c];
            expect_ordinal[expect_total] = ordinal;
            expect_start[expect_total] = ordinal == 0;
            expect_end[expect_total] = ordinal == n - 1;
            expect_new[expect_total] = new_config;
            expect_n[expect_total] = n;
            expect_total++;
            ordinal = (ordinal == n - 1) ? 0 : ordinal + 1;
        end
    endtask

    // source and sink
    always @(posedge clk) begin
        if (in_valid & in_ready) begin
            sent = sent + 1;
        end
        if (rst_n && sent < send_total && (in_valid && !in_ready || $urandom_range(1, 100) <= source_rate)) begin
            in_valid <= 1'b1;
            in_data <= send_data[sent];
            in_sym_start <= send_start[sent];
            in_cfg_start <= send_cfg[sent];
            offered <= sent;
        end else begin
            in_valid <= 1'b0;
        end
        ti_in_ready <= $urandom_range(1, 100) <= sink_rate;
        ti_near_full <= $urandom_range(1, 100) <= near_full_rate;
    end

    // pending configuration, as the configuration block offers it
    // It becomes pending once pend_cell cells have left, or in the cycle after cell pend_taken is taken. Either
    // kind of install takes it, and the fields stay as they are until the next one, as the lock holds them.
    always @(posedge clk) begin
        if (install_now | install_take) begin
            pend_valid <= 1'b0;
            installs = installs + 1;
        end else if (received == pend_cell || (in_valid && in_ready && offered == pend_taken)) begin
            pend_valid <= 1'b1;
            pend_n <= 10'd3;
            pend_m <= 5'd2;
            pend_quotient <= 10'd1;
            pend_remainder <= 4'd1;
        end
        if (pend_valid & dut.pad_cell)
            pend_waited = 1;
    end

    // check the installation terms in every cycle
    // A start cell installs if a configuration is pending in the cycle that takes it, and config_unused marks an
    // install at once until the next start cell is taken.
    logic unused_model = 1'b0;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n)
            unused_model <= 1'b0;
        else if (install_now)
            unused_model <= 1'b1;
        else if (in_valid & in_ready & in_sym_start)
            unused_model <= 1'b0;
    end

    always @(negedge clk) begin
        if (rst_n && install_take !== (in_valid & in_ready & in_sym_start & in_cfg_start & pend_valid)) begin
            $display("install_take %b at a take of valid %b ready %b start %b cfg %b with pending %b", install_take,
                     in_valid, in_ready, in_sym_start, in_cfg_start, pend_valid);
            errors = errors + 1;
        end
        if (rst_n && install_now !== (!core_configured & pend_valid)) begin
            $display("install_now %b with configured %b and pending %b", install_now, core_configured, pend_valid);
            errors = errors + 1;
        end
        if (rst_n && config_unused !== unused_model) begin
            $display("config_unused %b, expected %b", config_unused, unused_model);
            errors = errors + 1;
        end
    end

    // check every cell and the rules on ready
    always @(posedge clk) begin
        if (ti_in_valid & ti_in_ready) begin
            if (ti_in_data !== expect_data[received] || ti_in_ordinal !== 10'(expect_ordinal[received])
                || ti_in_sym_start !== expect_start[received] || ti_in_sym_end !== expect_end[received]
                || ti_in_new_config !== expect_new[received] || ti_in_n !== 10'(expect_n[received])) begin
                if (errors < 10) begin
                    $display("mismatch at cell %0d: %03x n=%0d start %b end %b new %b N %0d, expected %03x n=%0d %b %b %b %0d",
                             received, ti_in_data, ti_in_ordinal, ti_in_sym_start, ti_in_sym_end, ti_in_new_config,
                             ti_in_n, expect_data[received], expect_ordinal[received], expect_start[received],
                             expect_end[received], expect_new[received], expect_n[received]);
                end
                errors = errors + 1;
            end
            received = received + 1;
        end
        events = events + int'(event_framing);
        if (in_ready & (ti_clearing | !core_configured)) begin
            $display("in_ready high while clearing or unconfigured");
            errors = errors + 1;
        end
        if (in_ready & (dut.count == 2'd2)) begin
            $display("in_ready high while the skid buffer holds a cell");
            errors = errors + 1;
        end
    end

    task automatic run(input string name);
        int timeout;
        timeout = 0;
        while (received < expect_total && timeout < 100000) begin
            @(posedge clk);
            timeout++;
        end
        repeat (20) @(posedge clk);
        if (received != expect_total || sent != send_total) begin
            $display("%s: %0d of %0d cells out, %0d of %0d in", name, received, expect_total, sent, send_total);
            errors++;
        end
        if (events != expect_events || installs != 2) begin
            $display("%s: %0d framing events and %0d installs, expected %0d and 2", name, events, installs, expect_events);
            errors++;
        end
        $display("%s: %0d cells in, %0d out, %0d framing events, %0d errors", name, sent, received, events, errors);
    endtask

    initial begin
        in_valid = 1'b0;
        ti_in_ready = 1'b0;
        ti_near_full = 1'b0;
        ti_clearing = 1'b1;
        pend_valid = 1'b0;
        pend_n = 10'd0;
        pend_m = 5'd0;
        pend_quotient = 10'd0;
        pend_remainder = 4'd0;

        // traffic in mid-symbol, then N = 5 with a short and a long symbol and an ignored flag
        add_cell(1'b0, 1'b0);
        add_symbol(5, 1'b0);
        add_symbol(3, 1'b0);
        add_symbol(5, 1'b0);
        add_cell(1'b0, 1'b0);
        add_cell(1'b0, 1'b0);
        add_symbol(5, 1'b1);
        for (int s = 0; s < 20; s++) begin
            add_symbol(5, 1'b0);
        end

        // install N = 3 at a flagged start, behind a short symbol
        add_cell(1'b1, 1'b0);
        add_cell(1'b0, 1'b0);
        install_cell = send_total;
        add_symbol(3, 1'b1);
        for (int s = 0; s < 20; s++) begin
            add_symbol(3, 1'b0);
        end
        add_symbol(1, 1'b0);
        add_symbol(3, 1'b0);
        build_expected(5, install_cell, 3);

        // the pending configuration appears once the flagged N = 5 symbol has passed
        pend_cell = 5 + 5 + 5 + 5 + 2;

        $display("framing and installation under random back-pressure");
        source_rate = 80;
        sink_rate = 70;
        repeat (4) @(posedge clk);
        rst_n = 1'b1;
        repeat (6) @(posedge clk);
        @(negedge clk);
        pend_valid = 1'b1;
        pend_n = 10'd5;
        pend_m = 5'd2;
        pend_quotient = 10'd2;
        pend_remainder = 4'd1;
        repeat (20) @(posedge clk);
        @(negedge clk);
        ti_clearing = 1'b0;
        run("input stage");

        // a flagged start cell taken with nothing pending, which waits behind the padding of a short symbol while
        // a configuration becomes pending, installs nothing, and the next flagged start cell installs it
        $display("installation decided at the take");
        @(negedge clk);
        rst_n = 1'b0;
        ti_clearing = 1'b1;
        source_rate = 100;
        sink_rate = 100;
        near_full_rate = 0;
        send_total = 0;
        expect_total = 0;
        expect_events = 0;
        sent = 0;
        received = 0;
        events = 0;
        installs = 0;
        pend_cell = -1;
        pend_waited = 0;
        for (int s = 0; s < 3; s++) begin
            add_symbol(8, 1'b0);
        end
        add_symbol(1, 1'b0);
        pend_taken = send_total;
        add_symbol(8, 1'b1);
        for (int s = 0; s < 3; s++) begin
            add_symbol(8, 1'b0);
        end
        install_cell = send_total;
        add_symbol(3, 1'b1);
        for (int s = 0; s < 10; s++) begin
            add_symbol(3, 1'b0);
        end
        build_expected(8, install_cell, 3);
        repeat (4) @(posedge clk);
        rst_n = 1'b1;
        repeat (6) @(posedge clk);
        @(negedge clk);
        pend_valid = 1'b1;
        pend_n = 10'd8;
        pend_m = 5'd4;
        pend_quotient = 10'd2;
        pend_remainder = 4'd0;
        repeat (20) @(posedge clk);
        @(negedge clk);
        ti_clearing = 1'b0;
        run("take decision");
        if (!pend_waited) begin
            $display("take decision: no padding while the configuration was pending");
            errors++;
        end

        if (errors == 0) begin
            $display("PASS");
        end else begin
            $display("FAIL: %0d errors", errors);
        end
        $finish;
    end

    // stop a hung run
    initial begin
        #(PERIOD * 200000);
        $display("FAIL: watchdog");
        $finish;
    end

endmodule
