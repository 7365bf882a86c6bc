// Time interleaver unit testbench

`timescale 1ns/1ps

module time_interleaver_tb;

    localparam real PERIOD = 12.207;

    logic        clk;
    logic        rst_n;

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

    logic        ti_out_valid;
    logic        ti_out_ready;
    logic [11:0] ti_out_data;
    logic        ti_out_sym_start;
    logic        ti_out_sym_end;
    logic        ti_out_new_config;
    logic [9:0]  ti_out_n;

    logic        queue_hold;
    logic        inject_valid;
    logic [5:0]  inject_mask;
    logic        inject_target;
    logic        inject_done;
    logic        event_store_corrected;
    logic        event_store_uncorrectable;

    time_interleaver dut (
        .clk                       (clk),
        .rst_n                     (rst_n),
        .test_enable               (1'b0),
        .ti_in_valid               (ti_in_valid),
        .ti_in_ready               (ti_in_ready),
        .ti_in_data                (ti_in_data),
        .ti_in_ordinal             (ti_in_ordinal),
        .ti_in_sym_start           (ti_in_sym_start),
        .ti_in_sym_end             (ti_in_sym_end),
        .ti_in_new_config          (ti_in_new_config),
        .ti_in_n                   (ti_in_n),
        .ti_in_m                   (ti_in_m),
        .ti_in_quotient            (ti_in_quotient),
        .ti_in_remainder           (ti_in_remainder),
        .ti_near_full              (ti_near_full),
        .ti_clearing               (ti_clearing),
        .ti_out_valid              (ti_out_valid),
        .ti_out_ready              (ti_out_ready),
        .ti_out_data               (ti_out_data),
        .ti_out_sym_start          (ti_out_sym_start),
        .ti_out_sym_end            (ti_out_sym_end),
        .ti_out_new_config         (ti_out_new_config),
        .ti_out_n                  (ti_out_n),
        .queue_hold                (queue_hold),
        .inject_valid              (inject_valid),
        .inject_mask               (inject_mask),
        .inject_target             (inject_target),
        .inject_done               (inject_done),
        .event_store_corrected     (event_store_corrected),
        .event_store_uncorrectable (event_store_uncorrectable)
    );

    initial clk = 1'b0;
    always #(PERIOD / 2.0) clk = !clk;

    // behavioural delay lines: the cells of every symbol since the installation
    logic [11:0] history [32][900];
    logic [24:0] expected [$];

    int cycle;
    int errors;
    int cells_in;
    int cells_out;
    int corrected_events;
    int uncorrectable_events;
    int forced_cycles;
    int near_full_cycles;
    int queue_merges;
    int joins;
    int config_n;
    int config_m;
    int config_symbol;
    int valid_percent;
    int ready_percent;
    int hold_percent;
    int watchdog;
    int taken_cycle;
    int window_start;
    int window_out;
    logic abort;
    logic follow_near_full;

    always @(posedge clk) begin
        cycle <= cycle + 1;
    end

    // expected output of one input cell
    function automatic logic [24:0] expected_cell(input int n, input logic [11:0] data);
        int          delay;
        logic [11:0] label;
        delay = n % config_m;
        if (delay == 0) begin
            label = data;
        end else if (config_symbol < delay) begin
            label = 12'd0;
        end else begin
            label = history[(config_symbol - delay) % 32][n];
        end
        return {ti_in_n, ti_in_new_config, ti_in_sym_end, ti_in_sym_start, label};
    endfunction

    // sink: check every cell in order
    // Inputs are driven and handshakes judged at the falling edge, where every output of the unit is settled.
    always @(negedge clk) begin
        logic [24:0] want;
        logic [24:0] got;
        ti_out_ready = ($urandom_range(99) < ready_percent);
        if (rst_n && ti_out_valid && ti_out_ready) begin
            got = {ti_out_n, ti_out_new_config, ti_out_sym_end, ti_out_sym_start, ti_out_data};
            if (expected.size() == 0) begin
                $display("FAIL cycle %0d: cell %h with none expected", cycle, got);
                errors++;
            end else begin
                want = expected.pop_front();
                if (got !== want) begin
                    if (errors < 20) begin
                        $display("FAIL cycle %0d: cell %h, expected %h (N %0d M %0d symbol %0d)", cycle, got, want, config_n, config_m, config_symbol);
                    end
                    errors++;
                end
            end
            cells_out++;
        end
    end

    // events and scheduler corner cases
    always @(negedge clk) begin
        if (rst_n) begin
            corrected_events += event_store_corrected;
            uncorrectable_events += event_store_uncorrectable;
            forced_cycles += dut.u_write_scheduler.any_forced;
            near_full_cycles += ti_near_full;
            queue_merges += dut.u_write_scheduler.advance & dut.u_write_scheduler.queue_hit;
            joins += dut.u_write_scheduler.advance & dut.u_write_scheduler.join_merge;
        end
    end

    // hold control, toggled at random while hold_percent is set
    always @(negedge clk) begin
        if (cycle % 64 == 0) begin
            queue_hold = ($urandom_range(99) < hold_percent);
        end
    end

    // offer one cell and wait until it is taken
    task automatic send_cell(input int n, input logic new_config);
        int quotient;
        int remainder;
        quotient = config_n / config_m;
        remainder = config_n % config_m;
        @(negedge clk);
        ti_in_valid = 1'b0;
        while ($urandom_range(99) >= valid_percent || (follow_near_full && ti_near_full)) begin
            @(negedge clk);
        end
        ti_in_valid = 1'b1;
        ti_in_data = 12'($urandom());
        ti_in_ordinal = 10'(n);
        ti_in_sym_start = (n == 0);
        ti_in_sym_end = (n == config_n - 1);
        ti_in_new_config = new_config;
        ti_in_n = 10'(config_n);
        ti_in_m = 5'(config_m);
        ti_in_quotient = 10'(quotient);
        ti_in_remainder = 4'(remainder);
        while (!ti_in_ready && !abort) begin
            @(negedge clk);
        end
        if (abort) begin
            return;
        end
        history[config_symbol % 32][n] = ti_in_data;
        taken_cycle = cycle;
        if (window_start < 0) begin
            window_start = cycle;
            window_out = cells_out;
        end
        expected.push_back(expected_cell(n, ti_in_data));
        cells_in++;
    endtask

    // send symbols under one configuration
    task automatic send_symbols(input int symbols, input logic install);
        for (int s = 0; s < symbols; s++) begin
            if (install && s == 0) begin
                config_symbol = 0;
            end
            for (int n = 0; n < config_n && !abort; n++) begin
                send_cell(n, install && (config_symbol == 0));
            end
            config_symbol++;
        end
        @(negedge clk);
        ti_in_valid = 1'b0;
    endtask

    // wait until every cell sent has come out
    task automatic drain();
        int limit;
        limit = 0;
        ready_percent = 100;
        while ((expected.size() != 0 || ti_out_valid) && limit < 100000) begin
            @(negedge clk);
            limit++;
        end
        if (limit == 100000) begin
            $display("FAIL drain: %0d cells never left", expected.size());
            errors++;
        end
    endtask

    // measure the rate with a source always valid and a sink always ready
    task automatic measure(input int symbols);
        int start_in;
        int window;
        int rate_in;
        int rate_out;
        int rate;
        valid_percent = 100;
        ready_percent = 100;
        hold_percent = 0;
        window_start = -1;
        start_in = cells_in;
        send_symbols(symbols, 1'b0);
        window = taken_cycle - window_start;
        rate_in = 1000 * (cells_in - start_in - 1) / window;
        rate_out = 1000 * (cells_out - window_out) / window;
        rate = (rate_in < rate_out) ? rate_in : rate_out;
        $display("time_interleaver_tb: N %0d M %0d rate %0d cells per kcycle", config_n, config_m, rate);
        if (rate < 1000 && config_n * symbols >= 1000) begin
            $display("FAIL rate below one cell per cycle at N %0d M %0d", config_n, config_m);
            errors++;
        end
    endtask

    // arm one store injection and wait for it to be taken
    task automatic inject(input logic [5:0] mask);
        @(negedge clk);
        inject_mask = mask;
        inject_target = 1'b0;
        inject_valid = 1'b1;
        @(negedge clk);
        while (!inject_done) begin
            @(negedge clk);
        end
        inject_valid = 1'b0;
    endtask

    // run one configuration: fill at full rate, measure, then stress
    task automatic run_config(input int n, input int m, input int stress_symbols);
        int fill;
        config_n = n;
        config_m = m;
        fill = (m > 1) ? m : 1;
        if (fill * n < 2000) begin
            fill = 2000 / n + m;
        end
        $display("time_interleaver_tb: N %0d M %0d", n, m);
        valid_percent = 100;
        ready_percent = 100;
        hold_percent = 0;
        send_symbols(fill, 1'b1);
        measure((n >= 100) ? 4 : 2000 / n);
        valid_percent = 85;
        ready_percent = 70;
        hold_percent = 50;
        send_symbols(stress_symbols / 2, 1'b0);
        follow_near_full = 1'b1;
        send_symbols(stress_symbols - stress_symbols / 2, 1'b0);
        follow_near_full = 1'b0;
        hold_percent = 0;
    endtask

    // watchdog
    always @(posedge clk) begin
        watchdog <= watchdog + 1;
        if (watchdog > 3000000) begin
            $error("time_interleaver_tb: watchdog");
            $finish;
        end
    end

    initial begin
        cycle = 0;
        errors = 0;
        cells_in = 0;
        cells_out = 0;
        corrected_events = 0;
        uncorrectable_events = 0;
        forced_cycles = 0;
        near_full_cycles = 0;
        queue_merges = 0;
        joins = 0;
        watchdog = 0;
        window_start = 0;
        window_out = 0;
        abort = 1'b0;
        follow_near_full = 1'b0;
        valid_percent = 100;
        ready_percent = 100;
        hold_percent = 0;
        config_n = 1;
        config_m = 1;
        config_symbol = 0;
        ti_in_valid = 1'b0;
        ti_in_data = 12'd0;
        ti_in_ordinal = 10'd0;
        ti_in_sym_start = 1'b0;
        ti_in_sym_end = 1'b0;
        ti_in_new_config = 1'b0;
        ti_in_n = 10'd0;
        ti_in_m = 5'd0;
        ti_in_quotient = 10'd0;
        ti_in_remainder = 4'd0;
        queue_hold = 1'b0;
        inject_valid = 1'b0;
        inject_mask = 6'd0;
        inject_target = 1'b0;

        // reset and store clear
        rst_n = 1'b0;
        repeat (4) @(negedge clk);
        rst_n = 1'b1;
        @(negedge clk);
        $display("time_interleaver_tb: clearing the store");
        while (ti_clearing) begin
            if (ti_in_ready) begin
                $display("FAIL ready during the store clear");
                errors++;
            end
            @(negedge clk);
        end

        // full-size layout, with back-pressure, hold and injection
        run_config(900, 16, 20);
        $display("time_interleaver_tb: injecting a single and a double error");
        valid_percent = 90;
        ready_percent = 80;
        fork
            send_symbols(18, 1'b0);
            begin
                repeat (200) @(negedge clk);
                inject(6'b000100);
                repeat (3000) @(negedge clk);
                inject(6'b100001);
            end
        join

        // forced writes: hold every queue up to the forced threshold, past the ready threshold where the hold
        // control lets go, with the source ignoring near-full
        $display("time_interleaver_tb: forced writes");
        force dut.u_write_scheduler.hold_writes = 1'b1;
        valid_percent = 100;
        ready_percent = 90;
        send_symbols(3, 1'b0);
        release dut.u_write_scheduler.hold_writes;

        // long back-pressure, over one symbol
        $display("time_interleaver_tb: long back-pressure");
        fork
            send_symbols(3, 1'b0);
            begin
                repeat (300) @(negedge clk);
                ready_percent = 0;
                repeat (1500) @(negedge clk);
                ready_percent = 100;
            end
        join

        // other depths and sizes, each installed over the last without a clear
        run_config(900, 1, 2);
        run_config(900, 2, 4);
        run_config(899, 3, 6);
        run_config(517, 8, 10);
        run_config(600, 4, 8);
        run_config(900, 12, 6);
        run_config(784, 16, 4);
        run_config(896, 14, 4);
        run_config(768, 16, 4);
        run_config(1, 16, 200);
        run_config(2, 2, 200);
        run_config(3, 16, 100);
        run_config(37, 16, 40);
        run_config(900, 16, 2);
        drain();

        // reset in mid-traffic
        $display("time_interleaver_tb: reset in mid-traffic");
        config_n = 300;
        config_m = 5;
        fork
            send_symbols(3, 1'b1);
            begin
                repeat (400) @(negedge clk);
                abort = 1'b1;
                rst_n = 1'b0;
            end
        join
        abort = 1'b0;
        ti_in_valid = 1'b0;
        repeat (4) @(negedge clk);
        expected.delete();
        rst_n = 1'b1;
        @(negedge clk);
        while (ti_clearing) begin
            @(negedge clk);
        end
        run_config(300, 5, 10);
        drain();

        $display("time_interleaver_tb: %0d cells in, %0d out, %0d near-full cycles, %0d forced cycles, %0d queue merges, %0d joins",
                 cells_in, cells_out, near_full_cycles, forced_cycles, queue_merges, joins);
        $display("time_interleaver_tb: %0d corrected and %0d uncorrectable store events", corrected_events, uncorrectable_events);
        if (corrected_events != 1 || uncorrectable_events != 1) begin
            $display("FAIL each injection should give exactly one event");
            errors++;
        end
        if (near_full_cycles == 0 || forced_cycles == 0 || queue_merges == 0 || joins == 0) begin
            $display("FAIL a scheduler case was not reached");
            errors++;
        end
        if (errors == 0) begin
            $display("time_interleaver_tb: PASS");
        end else begin
            $error("time_interleaver_tb: %0d errors", errors);
        end
        $finish;
    end

endmodule
