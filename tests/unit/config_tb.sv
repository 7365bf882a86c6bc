// Configuration unit testbench

`timescale 1ns/1ps

module config_tb;

    // Hold one configuration
    class Config;
        int depth;
        int spacing;
        int active_first;
        int active_last;
        int plc_start;
        int plc_enable;
        int band_count;
        int pilot_count;
        int band_first [20];
        int band_last [20];
        int pilot [32];
    endclass

    // Hold the expected result of a merge
    class Result;
        bit error;
        int n;
        int active_first;
        int count;
        int run_first [53];
        int run_last [53];
    endclass

    logic clk = 1'b0;
    logic pclk = 1'b0;
    logic rst_n = 1'b1;
    logic preset_n = 1'b1;
    bit   started = 0;
    logic scan_en = 1'b0;
    logic scan_mode = 1'b0;

    logic        apb_psel = 1'b0;
    logic        apb_penable = 1'b0;
    logic        apb_pwrite = 1'b0;
    logic [11:0] apb_paddr = '0;
    logic [31:0] apb_pwdata = '0;
    logic [31:0] apb_prdata;
    logic        apb_pready;
    logic        apb_pslverr;
    logic        irq;

    logic         rst_core_n;
    logic         rst_apb_n;
    logic         apply_request;
    logic         apply_commit;
    logic         apply_ack;
    logic         apply_error;
    logic [4:0]   stage_depth;
    logic         stage_spacing;
    logic [12:0]  stage_active_first;
    logic [12:0]  stage_active_last;
    logic [12:0]  stage_plc_start;
    logic         stage_plc_enable;
    logic [4:0]   stage_band_count;
    logic [5:0]   stage_pilot_count;
    logic [259:0] stage_band_first;
    logic [259:0] stage_band_last;
    logic [415:0] stage_pilot;
    logic         pend_valid;
    logic [9:0]   pend_n;
    logic [4:0]   pend_m;
    logic [9:0]   pend_quotient;
    logic [3:0]   pend_remainder;
    logic [12:0]  rd_active_first;
    logic [689:0] rd_run_first;
    logic [689:0] rd_run_last;
    logic [5:0]   rd_run_count;
    logic         install_now;
    logic         install_take;
    logic         read_take = 1'b0;
    logic         show_configured;
    logic         show_merged;

    logic       status_configured;
    logic       status_merged;
    logic       test_queue_hold;
    logic       store_corrected_pulse;
    logic       store_uncorrectable_pulse;
    logic       buffer_corrected_pulse;
    logic       buffer_uncorrectable_pulse;
    logic       framing_pulse;
    logic       inject_request;
    logic [5:0] inject_request_mask;
    logic       inject_request_target;
    logic       inject_request_buffer;
    logic       inject_request_ack;
    logic [4:0] events = '0;
    logic       core_configured = 1'b0;
    logic       config_unused = 1'b0;
    logic       queue_hold;
    logic       inject_valid;
    logic [5:0] inject_mask;
    logic       inject_target;
    logic       inject_buffer;
    logic       inject_done = 1'b0;

    int errors = 0;

    // Hold events off after a core reset, as the data path does while it clears the store
    int core_quiet = 0;
    logic [4:0] core_events;

    always @(posedge clk or negedge rst_core_n) begin
        if (!rst_core_n)
            core_quiet <= 16;
        else if (core_quiet > 0)
            core_quiet <= core_quiet - 1;
    end

    assign core_events = core_quiet == 0 ? events : 5'd0;

    // Run the clocks at unrelated periods
    always #6.1035 clk = ~clk;
    always #10.0 pclk = ~pclk;

    reset_sync u_reset_sync_core (
        .clock       (clk),
        .reset_in_n  (rst_n),
        .scan_mode   (scan_mode),
        .reset_out_n (rst_core_n)
    );

    reset_sync u_reset_sync_apb (
        .clock       (pclk),
        .reset_in_n  (preset_n),
        .scan_mode   (scan_mode),
        .reset_out_n (rst_apb_n)
    );

    config_regs u_config_regs (
        .pclk                       (pclk),
        .rst_apb_n                  (rst_apb_n),
        .test_enable                (scan_en),
        .apb_psel                   (apb_psel),
        .apb_penable                (apb_penable),
        .apb_pwrite                 (apb_pwrite),
        .apb_paddr                  (apb_paddr),
        .apb_pwdata                 (apb_pwdata),
        .apb_prdata                 (apb_prdata),
        .apb_pready                 (apb_pready),
        .apb_pslverr                (apb_pslverr),
        .irq                        (irq),
        .apply_request              (apply_request),
        .apply_commit               (apply_commit),
        .apply_ack                  (apply_ack),
        .apply_error                (apply_error),
        .stage_depth                (stage_depth),
        .stage_spacing              (stage_spacing),
        .stage_active_first         (stage_active_first),
        .stage_active_last          (stage_active_last),
        .stage_plc_start            (stage_plc_start),
        .stage_plc_enable           (stage_plc_enable),
        .stage_band_count           (stage_band_count),
        .stage_pilot_count          (stage_pilot_count),
        .stage_band_first           (stage_band_first),
        .stage_band_last            (stage_band_last),
        .stage_pilot                (stage_pilot),
        .status_configured          (status_configured),
        .status_merged              (status_merged),
        .test_queue_hold            (test_queue_hold),
        .store_corrected_pulse      (store_corrected_pulse),
        .store_uncorrectable_pulse  (store_uncorrectable_pulse),
        .buffer_corrected_pulse     (buffer_corrected_pulse),
        .buffer_uncorrectable_pulse (buffer_uncorrectable_pulse),
        .framing_pulse              (framing_pulse),
        .inject_request             (inject_request),
        .inject_request_mask        (inject_request_mask),
        .inject_request_target      (inject_request_target),
        .inject_request_buffer      (inject_request_buffer),
        .inject_request_ack         (inject_request_ack)
    );

    config_apply u_config_apply (
        .clk                (clk),
        .rst_core_n         (rst_core_n),
        .test_enable        (scan_en),
        .apply_request      (apply_request),
        .apply_commit       (apply_commit),
        .apply_ack          (apply_ack),
        .apply_error        (apply_error),
        .stage_depth        (stage_depth),
        .stage_spacing      (stage_spacing),
        .stage_active_first (stage_active_first),
        .stage_active_last  (stage_active_last),
        .stage_plc_start    (stage_plc_start),
        .stage_plc_enable   (stage_plc_enable),
        .stage_band_count   (stage_band_count),
        .stage_pilot_count  (stage_pilot_count),
        .stage_band_first   (stage_band_first),
        .stage_band_last    (stage_band_last),
        .stage_pilot        (stage_pilot),
        .configured         (core_configured),
        .config_unused      (config_unused),
        .pend_valid         (pend_valid),
        .pend_n             (pend_n),
        .pend_m             (pend_m),
        .pend_quotient      (pend_quotient),
        .pend_remainder     (pend_remainder),
        .rd_active_first    (rd_active_first),
        .rd_run_first       (rd_run_first),
        .rd_run_last        (rd_run_last),
        .rd_run_count       (rd_run_count),
        .install_now        (install_now),
        .install_take       (install_take),
        .read_take          (read_take),
        .show_configured    (show_configured),
        .show_merged        (show_merged)
    );

    status_sync u_status_sync (
        .clk                        (clk),
        .rst_core_n                 (rst_core_n),
        .pclk                       (pclk),
        .rst_apb_n                  (rst_apb_n),
        .event_store_corrected      (core_events[0]),
        .event_store_uncorrectable  (core_events[1]),
        .event_buffer_corrected     (core_events[2]),
        .event_buffer_uncorrectable (core_events[3]),
        .event_framing              (core_events[4]),
        .core_configured            (show_configured),
        .pend_valid                 (show_merged),
        .queue_hold                 (queue_hold),
        .inject_valid               (inject_valid),
        .inject_mask                (inject_mask),
        .inject_target              (inject_target),
        .inject_buffer              (inject_buffer),
        .inject_done                (inject_done),
        .store_corrected_pulse      (store_corrected_pulse),
        .store_uncorrectable_pulse  (store_uncorrectable_pulse),
        .buffer_corrected_pulse     (buffer_corrected_pulse),
        .buffer_uncorrectable_pulse (buffer_uncorrectable_pulse),
        .framing_pulse              (framing_pulse),
        .status_configured          (status_configured),
        .status_merged              (status_merged),
        .test_queue_hold            (test_queue_hold),
        .inject_request             (inject_request),
        .inject_request_mask        (inject_request_mask),
        .inject_request_target      (inject_request_target),
        .inject_request_buffer      (inject_request_buffer),
        .inject_request_ack         (inject_request_ack)
    );

    // Register addresses
    localparam logic [11:0] CTRL = 12'h000;
    localparam logic [11:0] STATUS = 12'h004;
    localparam logic [11:0] DEPTH = 12'h008;
    localparam logic [11:0] SPACING = 12'h00C;
    localparam logic [11:0] ACTIVE = 12'h010;
    localparam logic [11:0] PLC = 12'h014;
    localparam logic [11:0] COUNTS = 12'h018;
    localparam logic [11:0] TEST = 12'h01C;
    localparam logic [11:0] IRQ_STATUS = 12'h020;
    localparam logic [11:0] IRQ_MASK = 12'h024;
    localparam logic [11:0] INJECT = 12'h028;
    localparam logic [11:0] COUNTER = 12'h030;
    localparam logic [11:0] BAND = 12'h100;
    localparam logic [11:0] PILOT = 12'h200;

    localparam logic [6:0] APPLY_DONE = 7'h10;
    localparam logic [6:0] CONFIG_ERROR = 7'h20;

    // Print the first failures only, since the checks of every cycle can repeat one fault many times
    function automatic void fail(input string message);
        if (errors < 40)
            $display("FAIL %0t: %s", $time, message);
        errors++;
    endfunction

    // Note the time of each event pulse
    time pulse_edge [5];
    logic [4:0] pulses;

    assign pulses = {framing_pulse, buffer_uncorrectable_pulse, buffer_corrected_pulse, store_uncorrectable_pulse,
                     store_corrected_pulse};

    always @(posedge pclk)
        for (int k = 0; k < 5; k++)
            if (pulses[k])
                pulse_edge[k] = $time;

    // Run one APB transfer
    time access_edge;

    task automatic apb(input bit write, input logic [11:0] address, input logic [31:0] data,
                       output logic [31:0] read_data, output logic error);
        @(posedge pclk);
        #1;
        apb_psel = 1'b1;
        apb_penable = 1'b0;
        apb_pwrite = write;
        apb_paddr = address;
        apb_pwdata = data;
        @(posedge pclk);
        #1;
        apb_penable = 1'b1;
        forever begin
            @(posedge pclk);
            if (apb_pready)
                break;
        end
        access_edge = $time;
        read_data = apb_prdata;
        error = apb_pslverr;
        #1;
        apb_psel = 1'b0;
        apb_penable = 1'b0;
    endtask

    task automatic write_register(input logic [11:0] address, input logic [31:0] data, input bit want_error = 0);
        logic [31:0] unused;
        logic error;
        apb(1, address, data, unused, error);
        if (error !== want_error)
            fail($sformatf("write %h: pslverr %b, expected %b", address, error, want_error));
    endtask

    task automatic read_register(input logic [11:0] address, output logic [31:0] data, input bit want_error = 0);
        logic error;
        apb(0, address, 32'h0, data, error);
        if (error !== want_error)
            fail($sformatf("read %h: pslverr %b, expected %b", address, error, want_error));
    endtask

    task automatic expect_register(input logic [11:0] address, input logic [31:0] want, input string what);
        logic [31:0] data;
        read_register(address, data);
        if (data !== want)
            fail($sformatf("%s: %h reads %h, expected %h", what, address, data, want));
    endtask

    // Compute the merge from the tables
    function automatic Result merge_model(Config c);
        Result r = new();
        int covered [8208];
        int plc_length;
        r.error = 0;
        r.count = 0;
        r.n = 0;
        r.active_first = c.active_first;
        if (c.depth == 0 || c.depth > 16 || c.band_count > 20 || c.pilot_count > 32)
            r.error = 1;
        if (c.active_first > c.active_last || (c.spacing == 0 && c.active_last > 4095))
            r.error = 1;
        if (r.error)
            return r;
        foreach (covered[k])
            covered[k] = 0;
        for (int b = 0; b < c.band_count; b++) begin
            if (c.band_first[b] > c.band_last[b])
                r.error = 1;
            if (b > 0 && c.band_first[b] <= c.band_last[b - 1])
                r.error = 1;
            if (c.band_first[b] < c.active_first || c.band_last[b] > c.active_last)
                r.error = 1;
            for (int k = c.band_first[b]; k <= c.band_last[b]; k++)
                covered[k]++;
        end
        for (int p = 0; p < c.pilot_count; p++) begin
            if (p > 0 && c.pilot[p] <= c.pilot[p - 1])
                r.error = 1;
            if (c.pilot[p] < c.active_first || c.pilot[p] > c.active_last)
                r.error = 1;
            covered[c.pilot[p]]++;
        end
        if (c.plc_enable) begin
            plc_length = c.spacing ? 16 : 8;
            if (c.plc_start < c.active_first || c.plc_start + plc_length - 1 > c.active_last)
                r.error = 1;
            for (int k = c.plc_start; k < c.plc_start + plc_length; k++)
                covered[k]++;
        end
        foreach (covered[k])
            if (covered[k] > 1)
                r.error = 1;
        if (r.error)
            return r;
        for (int k = c.active_first; k <= c.active_last; k++) begin
            if (covered[k] == 0) begin
                r.n++;
            end else if (k == 0 || covered[k - 1] == 0) begin
                r.run_first[r.count] = k;
                r.run_last[r.count] = k;
                r.count++;
            end else begin
                r.run_last[r.count - 1] = k;
            end
        end
        if (r.n == 0 || r.n > 900)
            r.error = 1;
        return r;
    endfunction

    // Draw a configuration, mostly valid, with touching runs
    function automatic Config random_config();
        Config c = new();
        int position;
        int size;
        int limit;
        int items [$];
        c.depth = 1 + $urandom_range(15);
        c.spacing = $urandom_range(1);
        limit = c.spacing ? 8191 : 4095;
        size = 1 + $urandom_range(1150);
        c.active_first = $urandom_range(limit - size);
        c.active_last = c.active_first + size - 1;
        c.plc_enable = 0;
        c.plc_start = $urandom_range(limit);
        for (int b = 0; b < 20; b++) begin
            c.band_first[b] = $urandom_range(8191);
            c.band_last[b] = $urandom_range(8191);
        end
        for (int p = 0; p < 32; p++)
            c.pilot[p] = $urandom_range(8191);

        // Lay the runs out in ascending order
        for (int b = $urandom_range(20); b > 0; b--)
            items.push_back(0);
        for (int p = $urandom_range(32); p > 0; p--)
            items.push_back(1);
        if ($urandom_range(1))
            items.push_back(2);
        items.shuffle();
        c.band_count = 0;
        c.pilot_count = 0;
        position = c.active_first + ($urandom_range(3) == 0 ? 0 : $urandom_range(10));
        foreach (items[i]) begin
            int length;
            length = items[i] == 0 ? 1 + $urandom_range(12) : items[i] == 1 ? 1 : (c.spacing ? 16 : 8);
            if (position + length - 1 > c.active_last)
                break;
            if (items[i] == 0) begin
                c.band_first[c.band_count] = position;
                c.band_last[c.band_count] = position + length - 1;
                c.band_count++;
            end else if (items[i] == 1) begin
                c.pilot[c.pilot_count] = position;
                c.pilot_count++;
            end else begin
                c.plc_start = position;
                c.plc_enable = 1;
            end
            position += length + ($urandom_range(2) == 0 ? 0 : $urandom_range(25));
        end
        return c;
    endfunction

    function automatic Config copy_config(Config c);
        Config d = new();
        d.depth = c.depth;
        d.spacing = c.spacing;
        d.active_first = c.active_first;
        d.active_last = c.active_last;
        d.plc_start = c.plc_start;
        d.plc_enable = c.plc_enable;
        d.band_count = c.band_count;
        d.pilot_count = c.pilot_count;
        d.band_first = c.band_first;
        d.band_last = c.band_last;
        d.pilot = c.pilot;
        return d;
    endfunction

    // Model the data path around the apply
    // A start cell taken at the port installs the pending configuration if it carries in_cfg_start, as the input
    // stage decides at the take, and the read side starts the symbols in the order taken. An install at once copies
    // the configuration to the read side, and every read take copies the configuration of its own symbol.
    Result expected_merge;
    Result committed;
    Result installed;
    Result read_side;
    Result symbol_config [$];
    bit    symbol_new [$];
    bit    symbol_locks [$];
    logic  last_pend_valid = 1'b0;
    logic  cell_taken = 1'b0;
    logic  cell_cfg = 1'b0;
    logic  symbol_read = 1'b0;
    bit    flag_next = 0;
    bit    model_locked = 0;
    bit    commit_raised = 0;
    int    commits = 0;

    // Note the commit of each merge
    // A merge starts only after the last commit has fallen, and an APB reset can take the commit down again before
    // the configuration that it made installable is checked.
    always @(posedge apply_commit)
        commit_raised = 1;

    assign install_now = !core_configured && pend_valid;
    assign install_take = cell_taken && cell_cfg && core_configured && pend_valid;

    always @(posedge clk) begin
        if (started && rst_core_n) begin
            // Check each commit
            if (u_config_apply.state == 1)
                commit_raised = 0;
            if (pend_valid && !last_pend_valid) begin
                commits++;
                if (!commit_raised)
                    fail("a configuration became installable before the commit");
                if (expected_merge == null || expected_merge.error) begin
                    fail("a configuration was committed that should not be");
                end else if (pend_n !== 10'(expected_merge.n) || pend_quotient !== 10'(expected_merge.n / pend_m)
                             || pend_remainder !== 4'(expected_merge.n % pend_m)) begin
                    fail($sformatf("pending N %0d q %0d r %0d M %0d, expected N %0d", pend_n, pend_quotient,
                                   pend_remainder, pend_m, expected_merge.n));
                end
                committed = expected_merge;
            end

            // Install at once while unconfigured
            if (install_now) begin
                installed = committed;
                read_side = committed;
                core_configured <= 1'b1;
                config_unused <= 1'b1;
                flag_next = 1;
            end

            // Take a start cell
            if (cell_taken) begin
                if (install_take)
                    installed = committed;
                symbol_new.push_back(flag_next || install_take);
                symbol_config.push_back(installed);
                symbol_locks.push_back(install_take);
                flag_next = 0;
                config_unused <= 1'b0;
            end

            // Start the oldest symbol on the read side
            if (symbol_read) begin
                if (symbol_new[0])
                    read_side = symbol_config[0];
                void'(symbol_new.pop_front());
                void'(symbol_config.pop_front());
                void'(symbol_locks.pop_front());
            end

            // Hold the list from an installing take to the read take of its symbol
            model_locked = 0;
            foreach (symbol_locks[i])
                model_locked |= symbol_locks[i];
        end
        last_pend_valid = rst_core_n ? pend_valid : 1'b0;
    end

    always @(negedge rst_core_n) begin
        core_configured <= 1'b0;
        config_unused <= 1'b0;
        flag_next = 0;
        model_locked = 0;
        read_side = null;
        symbol_new.delete();
        symbol_config.delete();
        symbol_locks.delete();
    end

    // Check the lock, the status levels and the read side in every cycle
    // STATUS.CONFIGURED shows a configuration in force or acknowledged without error, and STATUS.MERGED one
    // acknowledged or pending while the core is configured.
    Result        shown_side;
    logic [689:0] shown_mask;
    logic [689:0] shown_first;
    logic [689:0] shown_last;

    always @(negedge clk) begin
        if (started && rst_core_n) begin
            if (u_config_apply.locked !== model_locked)
                fail($sformatf("lock %b, expected %b", u_config_apply.locked, model_locked));
            if (show_merged !== (core_configured && ((apply_ack && !apply_error) || pend_valid)))
                fail($sformatf("show_merged %b with configured %b, ack %b, error %b, pending %b", show_merged,
                               core_configured, apply_ack, apply_error, pend_valid));
            if (show_configured !== (core_configured || (apply_ack && !apply_error) || pend_valid))
                fail($sformatf("show_configured %b with configured %b, ack %b, error %b, pending %b",
                               show_configured, core_configured, apply_ack, apply_error, pend_valid));
            if (read_side != null) begin
                if (read_side != shown_side) begin
                    shown_side = read_side;
                    shown_mask = '0;
                    shown_first = '0;
                    shown_last = '0;
                    for (int k = 0; k < read_side.count && k < 53; k++) begin
                        shown_mask[13*k +: 13] = '1;
                        shown_first[13*k +: 13] = 13'(read_side.run_first[k]);
                        shown_last[13*k +: 13] = 13'(read_side.run_last[k]);
                    end
                end
                if (rd_run_count !== 6'(read_side.count) || rd_active_first !== 13'(read_side.active_first)
                    || (rd_run_first & shown_mask) !== shown_first || (rd_run_last & shown_mask) !== shown_last)
                    fail($sformatf("read side of %0d runs from %0d, expected %0d runs from %0d", rd_run_count,
                                   rd_active_first, read_side.count, read_side.active_first));
            end
        end
    end

    task automatic check_read_side(input Result r);
        if (rd_run_count !== 6'(r.count))
            fail($sformatf("read side has %0d runs, expected %0d", rd_run_count, r.count));
        if (rd_active_first !== 13'(r.active_first))
            fail("read side active first index differs");
        for (int k = 0; k < r.count && k < 53; k++)
            if (rd_run_first[13*k +: 13] !== 13'(r.run_first[k]) || rd_run_last[13*k +: 13] !== 13'(r.run_last[k]))
                fail($sformatf("run %0d is %0d..%0d, expected %0d..%0d", k, rd_run_first[13*k +: 13],
                               rd_run_last[13*k +: 13], r.run_first[k], r.run_last[k]));
    endtask

    // Take a start cell at the port, with in_cfg_start or without
    task automatic take_start(input bit cfg);
        @(posedge clk);
        #1;
        if (!core_configured) begin
            fail("a start cell offered to an unconfigured core");
            return;
        end
        cell_taken = 1'b1;
        cell_cfg = cfg;
        @(posedge clk);
        #1;
        cell_taken = 1'b0;
        cell_cfg = 1'b0;
    endtask

    // Start the oldest symbol on the read side, with a read take if it is the first of a configuration
    task automatic read_symbol();
        @(posedge clk);
        #1;
        if (symbol_new.size() == 0) begin
            fail("no symbol to read");
            return;
        end
        symbol_read = 1'b1;
        read_take = symbol_new[0];
        @(posedge clk);
        #1;
        symbol_read = 1'b0;
        read_take = 1'b0;
    endtask

    task automatic read_symbols();
        while (symbol_new.size() > 0)
            read_symbol();
    endtask

    // Write the staging registers
    task automatic stage(input Config c);
        write_register(DEPTH, c.depth);
        write_register(SPACING, c.spacing);
        write_register(ACTIVE, (c.active_last << 16) | c.active_first);
        write_register(PLC, (c.plc_enable << 31) | c.plc_start);
        write_register(COUNTS, (c.pilot_count << 8) | c.band_count);
        for (int b = 0; b < 20; b++)
            write_register(BAND + 12'(4 * b), (c.band_last[b] << 16) | c.band_first[b]);
        for (int p = 0; p < 32; p++)
            write_register(PILOT + 12'(4 * p), c.pilot[p]);
    endtask

    task automatic wait_apply_done(output bit done);
        logic [31:0] data;
        done = 0;
        for (int poll = 0; poll < 400; poll++) begin
            read_register(CTRL, data);
            if (data[0] == 1'b0) begin
                done = 1;
                return;
            end
        end
        fail("apply did not finish");
    endtask

    // Apply a configuration and check its outcome
    // An unconfigured core installs at once, so STATUS.MERGED stays 0 and the read side holds the list at once.
    task automatic apply(input Config c, input bit take = 1);
        Result r;
        logic [31:0] data;
        bit done;
        bit configured;
        r = merge_model(c);
        stage(c);
        expected_merge = r;
        configured = core_configured;
        write_register(CTRL, 1);
        wait_apply_done(done);
        read_register(IRQ_STATUS, data);
        if ((data[6:0] & (APPLY_DONE | CONFIG_ERROR)) !== (r.error ? (APPLY_DONE | CONFIG_ERROR) : APPLY_DONE))
            fail($sformatf("IRQ_STATUS %h after apply, model error %0d", data, r.error));
        write_register(IRQ_STATUS, APPLY_DONE | CONFIG_ERROR);
        read_register(STATUS, data);
        if (data[2] !== (configured && !r.error))
            fail($sformatf("STATUS.MERGED %b, model error %0d, configured %b", data[2], r.error, configured));
        if (data[1] !== (configured || !r.error))
            fail($sformatf("STATUS.CONFIGURED %b, model error %0d, configured %b", data[1], r.error, configured));
        if (!r.error && !configured) begin
            if (!core_configured || pend_valid)
                fail("an unconfigured core did not install at once");
            check_read_side(r);
        end else if (!r.error) begin
            if (!pend_valid)
                fail("a committed configuration is not pending");
            if (pend_m !== 5'(c.depth))
                fail("pending M differs");
            if (take) begin
                take_start(1);
                if (pend_valid)
                    fail("pend_valid stays after install");
                read_symbols();
                @(posedge clk);
                check_read_side(r);
            end
        end
    endtask

    // Drive events into the core
    task automatic send_events(input logic [4:0] kinds, input int count, input int spacing);
        for (int i = 0; i < count; i++) begin
            @(posedge clk);
            #1;
            events = kinds;
            @(posedge clk);
            #1;
            events = '0;
            repeat (spacing)
                @(posedge clk);
        end
    endtask

    task automatic settle(input int cycles = 60);
        repeat (cycles)
            @(posedge pclk);
    endtask

    // Reset one side for its minimum length
    task automatic reset_core(input int cycles = 4);
        @(posedge clk);
        #2;
        rst_n = 1'b0;
        repeat (cycles)
            @(posedge clk);
        #2;
        rst_n = 1'b1;
    endtask

    task automatic reset_apb(input int cycles = 4);
        @(posedge pclk);
        #3;
        preset_n = 1'b0;
        repeat (cycles)
            @(posedge pclk);
        #3;
        preset_n = 1'b1;
    endtask

    // Check apb_pready around every APB reset
    int ready_edges = -1;

    always @(posedge pclk) begin
        if (!started) begin
        end else if (!preset_n) begin
            ready_edges = 0;
            if (apb_pready || irq)
                fail("pready or irq high during the APB reset");
        end else if (ready_edges >= 0) begin
            ready_edges++;
            if (ready_edges <= 3 && apb_pready)
                fail($sformatf("pready high before the third edge after reset (edge %0d)", ready_edges));
            if (ready_edges == 4) begin
                if (!apb_pready)
                    fail("pready low after the third edge after reset");
                ready_edges = -1;
            end
        end
    end

    // Note whether a merge began, and whether an apply was in flight at a core reset
    bit merge_started = 0;
    bit reset_in_flight = 0;

    always @(posedge clk)
        if (u_config_apply.state == 1)
            merge_started = 1;

    always @(negedge rst_n)
        reset_in_flight = u_config_regs.apply_pending && !apply_ack;

    // Note where an APB reset meets the apply: while CTRL.APPLY reads 1, while the core waits for the commit, or
    // more than a clk cycle after the edge that ended the apply
    localparam int ACKNOWLEDGE = 5;

    time apply_write_time = 0;
    time apply_end_time = 0;
    bit  apb_reset_pending = 0;
    bit  apb_reset_acknowledged = 0;
    bit  apb_reset_after_end = 0;

    always @(posedge pclk)
        if (rst_apb_n && u_config_regs.apply_done)
            apply_end_time = $time;

    always @(negedge preset_n) begin
        apb_reset_pending = u_config_regs.apply_pending;
        apb_reset_acknowledged = apb_reset_pending && u_config_apply.state == ACKNOWLEDGE;
        apb_reset_after_end = !apb_reset_pending && apply_end_time > apply_write_time
                              && $time - apply_end_time > 13ns;
    end

    // Check that the handshakes are idle
    task automatic expect_idle(input string what);
        settle(20);
        if (apply_request || apply_commit || apply_ack || u_config_apply.state != 0)
            fail($sformatf("%s: apply handshake not idle (request %b commit %b ack %b state %0d)", what,
                           apply_request, apply_commit, apply_ack, u_config_apply.state));
        if (inject_valid)
            fail($sformatf("%s: injection still valid", what));
    endtask

    // Test the registers and their access rules
    task automatic test_registers();
        logic [31:0] data;
        $display("config_tb: register defaults and access rules");
        expect_register(CTRL, 0, "CTRL default");
        expect_register(STATUS, 0, "STATUS default");
        expect_register(DEPTH, 1, "DEPTH default");
        expect_register(SPACING, 0, "SPACING default");
        expect_register(ACTIVE, 0, "ACTIVE default");
        expect_register(PLC, 0, "PLC default");
        expect_register(COUNTS, 0, "COUNTS default");
        expect_register(TEST, 0, "TEST default");
        expect_register(IRQ_STATUS, 0, "IRQ_STATUS default");
        expect_register(IRQ_MASK, 0, "IRQ_MASK default");
        expect_register(INJECT, 0, "INJECT default");
        for (int k = 0; k < 4; k++)
            expect_register(COUNTER + 12'(4 * k), 0, "counter default");
        expect_register(BAND + 12'h04C, 0, "BAND[19] default");
        expect_register(PILOT + 12'h07C, 0, "PILOT[31] default");

        // Write ones and read back the listed bits
        write_register(DEPTH, 32'hFFFF_FFFF);
        expect_register(DEPTH, 32'h1F, "DEPTH bits");
        write_register(SPACING, 32'hFFFF_FFFF);
        expect_register(SPACING, 32'h1, "SPACING bits");
        write_register(ACTIVE, 32'hFFFF_FFFF);
        expect_register(ACTIVE, 32'h1FFF_1FFF, "ACTIVE bits");
        write_register(PLC, 32'hFFFF_FFFF);
        expect_register(PLC, 32'h8000_1FFF, "PLC bits");
        write_register(COUNTS, 32'hFFFF_FFFF);
        expect_register(COUNTS, 32'h3F1F, "COUNTS bits");
        write_register(TEST, 32'hFFFF_FFFF);
        expect_register(TEST, 32'h1, "TEST bits");
        write_register(IRQ_MASK, 32'hFFFF_FFFF);
        expect_register(IRQ_MASK, 32'h77, "IRQ_MASK bits, bit 3 reserved");
        write_register(IRQ_MASK, 0);
        write_register(INJECT, 32'h7FFF_FFFF);
        expect_register(INJECT, 32'h33F, "INJECT bits");
        write_register(INJECT, 0);
        write_register(STATUS, 32'hFFFF_FFFF);
        expect_register(STATUS, 0, "STATUS is read only");
        for (int b = 0; b < 20; b++)
            write_register(BAND + 12'(4 * b), 32'hA000_0000 | (b << 16) | (b * 3 + 1));
        for (int p = 0; p < 32; p++)
            write_register(PILOT + 12'(4 * p), 32'hFFFF_E000 | (p * 5 + 2));
        for (int b = 0; b < 20; b++)
            expect_register(BAND + 12'(4 * b), (b << 16) | (b * 3 + 1), "BAND readback");
        for (int p = 0; p < 32; p++)
            expect_register(PILOT + 12'(4 * p), p * 5 + 2, "PILOT readback");

        // Unlisted addresses
        read_register(12'h02C, data, 1);
        if (data !== 0)
            fail("unlisted address reads nonzero");
        write_register(12'h02C, 32'hFFFF_FFFF, 1);
        read_register(12'h040, data, 1);
        read_register(12'h150, data, 1);
        write_register(12'h150, 32'h1, 1);
        read_register(12'h280, data, 1);
        read_register(12'h300, data, 1);
        read_register(12'hFFC, data, 1);
        write_register(12'h0FC, 32'h1, 1);
        expect_register(12'h10B, 32'h0002_0007, "byte address bits ignored");

        // Queue hold reaches the core
        write_register(TEST, 1);
        repeat (4)
            @(posedge clk);
        if (!queue_hold)
            fail("queue hold did not reach the core");
        write_register(TEST, 0);
        repeat (4)
            @(posedge clk);
        if (queue_hold)
            fail("queue hold did not fall in the core");
    endtask

    // Test random merges against the model
    task automatic test_random_merges(input int count);
        int valid = 0;
        int touching = 0;
        $display("config_tb: %0d random merges against the model", count);
        for (int i = 0; i < count; i++) begin
            Config c = random_config();
            Result r = merge_model(c);
            if (!r.error)
                valid++;
            apply(c);
        end
        $display("config_tb: %0d of %0d merges were valid", valid, count);
        if (valid < count / 3)
            fail("too few valid random merges");
    endtask

    // Build a valid configuration with every kind of run
    function automatic Config base_config();
        Config c = new();
        c.depth = 7;
        c.spacing = 0;
        c.active_first = 100;
        c.active_last = 899;
        c.band_count = 3;
        c.band_first = '{default: 0};
        c.band_last = '{default: 0};
        c.pilot = '{default: 0};
        c.band_first[0] = 120;
        c.band_last[0] = 129;
        c.band_first[1] = 130;
        c.band_last[1] = 139;
        c.band_first[2] = 400;
        c.band_last[2] = 410;
        c.pilot_count = 4;
        c.pilot[0] = 140;
        c.pilot[1] = 141;
        c.pilot[2] = 300;
        c.pilot[3] = 411;
        c.plc_enable = 1;
        c.plc_start = 412;
        return c;
    endfunction

    // Test each configuration error
    task automatic test_errors();
        Config c;
        Result r;
        $display("config_tb: every configuration error");
        c = base_config();
        r = merge_model(c);
        if (r.error || r.count != 3 || r.n != 800 - 10 - 10 - 11 - 4 - 8)
            fail($sformatf("base configuration model: error %0d, %0d runs, N %0d", r.error, r.count, r.n));
        apply(c);

        c = base_config(); c.depth = 0; apply(c);
        c = base_config(); c.depth = 17; apply(c);
        c = base_config(); c.depth = 16; apply(c);
        c = base_config(); c.band_count = 21; apply(c);
        c = base_config(); c.pilot_count = 33; apply(c);
        c = base_config(); c.active_first = 900; c.active_last = 899; apply(c);
        c = base_config(); c.active_first = 3500; c.active_last = 4096; c.band_count = 0; c.pilot_count = 0;
        c.plc_enable = 0; apply(c);
        c.spacing = 1; apply(c);
        c = base_config(); c.band_first[2] = 411; c.band_last[2] = 410; apply(c);
        c = base_config(); c.band_first[1] = 129; apply(c);
        c = base_config(); c.band_first[2] = 50; c.band_last[2] = 60; apply(c);
        c = base_config(); c.pilot[1] = 140; apply(c);
        c = base_config(); c.pilot[2] = 100; apply(c);
        c = base_config(); c.band_first[0] = 99; apply(c);
        c = base_config(); c.band_count = 4; c.band_first[3] = 890; c.band_last[3] = 900; apply(c);
        c = base_config(); c.pilot[3] = 950; apply(c);
        c = base_config(); c.plc_start = 895; c.pilot_count = 3; apply(c);
        c = base_config(); c.spacing = 1; c.active_last = 8191; c.plc_start = 8190; apply(c);
        c = base_config(); c.pilot[2] = 405; apply(c);
        c = base_config(); c.plc_start = 405; c.pilot_count = 3; apply(c);
        c = base_config(); c.plc_start = 300; apply(c);
        c = base_config(); c.plc_start = 139; apply(c);

        // Size of the symbol
        c = base_config(); c.active_first = 120; c.active_last = 139; c.band_count = 2; c.pilot_count = 0;
        c.plc_enable = 0; apply(c);
        c = base_config(); c.active_first = 0; c.active_last = 900; c.band_count = 0; c.pilot_count = 0;
        c.plc_enable = 0; apply(c);
        c.active_last = 899; apply(c);
        c.active_first = 5; c.active_last = 5; c.depth = 16; apply(c);

        // A failed apply discards a pending configuration
        c = base_config();
        apply(c, 0);
        c.depth = 0;
        apply(c);
        if (pend_valid)
            fail("a failed apply left the earlier configuration pending");
    endtask

    // Test the pending list lock
    task automatic test_lock();
        Config first;
        Config second;
        Result first_result;
        Result second_result;
        logic [31:0] data;
        bit done;
        int first_takes = 0;
        int empty_takes = 0;
        int second_takes = 0;
        $display("config_tb: pending list lock between install and read take");
        first = base_config();
        first_result = merge_model(first);
        apply(first, 0);
        take_start(1);
        if (!u_config_apply.locked)
            fail("install did not lock the list");
        second = random_config();
        while (merge_model(second).error)
            second = random_config();
        second_result = merge_model(second);
        stage(second);
        expected_merge = second_result;
        write_register(CTRL, 1);
        write_register(DEPTH, 3, 1);
        write_register(PILOT, 3, 1);
        write_register(CTRL, 1);
        settle(100);
        read_register(CTRL, data);
        if (data[0] !== 1'b1 || pend_valid || u_config_apply.state != 0)
            fail("the merge did not wait for the lock");
        read_symbols();
        @(posedge clk);
        check_read_side(first_result);
        wait_apply_done(done);
        read_register(STATUS, data);
        if (data[2] !== 1'b1)
            fail("second configuration not merged after read take");
        write_register(IRQ_STATUS, APPLY_DONE);
        take_start(1);
        read_symbols();
        @(posedge clk);
        check_read_side(second_result);
        expect_register(DEPTH, second.depth, "refused staging write changed DEPTH");

        // Take an installing cell against the start and the commit of the next merge, at every offset
        // A take before the merge starts installs the first configuration and holds the merge until its read take,
        // a take during the merge finds nothing pending, and a take after the commit installs the second.
        for (int offset = 0; offset < 200 && second_takes < 4; offset++) begin
            apply(first, 0);
            installed = null;
            expected_merge = second_result;
            stage(second);
            fork
                write_register(CTRL, 1);
                begin
                    repeat (offset)
                        @(posedge clk);
                    take_start(1);
                end
            join
            if (installed == second_result)
                second_takes++;
            else if (installed != null)
                first_takes++;
            else
                empty_takes++;
            read_symbols();
            @(posedge clk);
            if (installed == second_result)
                check_read_side(second_result);
            else if (installed != null)
                check_read_side(first_result);
            wait_apply_done(done);
            write_register(IRQ_STATUS, APPLY_DONE);
            if (installed != second_result) begin
                if (!pend_valid)
                    fail("the merge after an install race did not commit");
                take_start(1);
                read_symbols();
                @(posedge clk);
                check_read_side(second_result);
            end
        end
        $display("config_tb: takes that installed the first configuration %0d, nothing %0d, the second %0d",
                 first_takes, empty_takes, second_takes);
        if (first_takes == 0 || empty_takes == 0 || second_takes == 0)
            fail("the takes missed a phase of the apply");
    endtask

    // Test applies after an install at once, before any traffic
    // The list installed at once is on the read side already, so the lock stays free, and the read take of the
    // first symbol copies nothing unless that symbol's start cell installed a later configuration.
    task automatic test_install_at_once();
        Config first;
        Config second;
        Result first_result;
        Result second_result;
        $display("config_tb: applies after an install at once");
        first = base_config();
        first_result = merge_model(first);
        second = random_config();
        while (merge_model(second).error || merge_model(second).count == first_result.count)
            second = random_config();
        second_result = merge_model(second);

        // The first start cell installs the second configuration
        reset_core();
        settle(4);
        apply(first, 0);
        if (u_config_apply.locked)
            fail("an install at once locked the list");
        apply(second, 0);
        if (!pend_valid)
            fail("the apply after an install at once did not commit");
        take_start(1);
        read_symbol();
        @(posedge clk);
        check_read_side(second_result);

        // A start cell without in_cfg_start comes first, and the second configuration installs at the next
        reset_core();
        settle(4);
        apply(first, 0);
        apply(second, 0);
        take_start(0);
        take_start(1);
        read_symbol();
        @(posedge clk);
        check_read_side(first_result);
        if (!u_config_apply.locked)
            fail("the read take of the first symbol freed the list of the second");
        read_symbol();
        @(posedge clk);
        check_read_side(second_result);

        // The second apply merges after the first symbol is taken and before it is read
        reset_core();
        settle(4);
        apply(first, 0);
        take_start(0);
        apply(second, 0);
        read_symbol();
        @(posedge clk);
        check_read_side(first_result);
        take_start(1);
        read_symbol();
        @(posedge clk);
        check_read_side(second_result);
    endtask

    // Test the event crossing
    task automatic test_events();
        logic [31:0] data;
        int count;
        $display("config_tb: event counting through the crossing");
        write_register(IRQ_STATUS, 32'h7F);
        for (int k = 0; k < 4; k++)
            write_register(COUNTER + 12'(4 * k), 0);

        // All kinds in one cycle, spaced apart
        send_events(5'h1F, 5, 20);
        settle();
        for (int k = 0; k < 4; k++)
            expect_register(COUNTER + 12'(4 * k), 5, "spaced events");
        expect_register(IRQ_STATUS, 32'h47, "event interrupt bits, bit 3 reserved");

        // Interrupt follows the mask
        write_register(IRQ_MASK, 32'h08);
        if (irq)
            fail("irq high with only the reserved bit enabled");
        write_register(IRQ_MASK, 32'h40);
        if (!irq)
            fail("irq low with FRAMING set and enabled");
        write_register(IRQ_STATUS, 32'h40);
        if (irq)
            fail("irq high after clearing FRAMING");
        write_register(IRQ_MASK, 0);
        write_register(IRQ_STATUS, 32'h7F);

        // Back-to-back events beyond the handshake
        for (int k = 0; k < 4; k++)
            write_register(COUNTER + 12'(4 * k), 0);
        send_events(5'h01, 16, 0);
        send_events(5'h02, 40, 0);
        settle(400);
        expect_register(COUNTER, 16, "16 back-to-back events");
        read_register(COUNTER + 12'h4, data);
        if (data < 16 || data >= 40)
            fail($sformatf("40 back-to-back events counted %0d", data));

        // Saturation
        write_register(COUNTER + 12'h8, 0);
        while (u_config_regs.counter[2] != 16'hFFFF)
            send_events(5'h04, 1000, 0);
        send_events(5'h04, 50, 0);
        wait (u_status_sync.kind[2].pending == 0 && !u_status_sync.kind[2].request);
        settle();
        expect_register(COUNTER + 12'h8, 32'hFFFF, "counter saturation");
        write_register(COUNTER + 12'h8, 32'h1234);
        expect_register(COUNTER + 12'h8, 0, "counter clear");
    endtask

    // Test a counter clear and an interrupt clear against an arriving event
    // Whether a sweep of the event lands on the clear's own edge depends on the phase of the two clocks, so a sweep
    // that misses it runs again with the clear one pclk cycle earlier and then one later.
    localparam int CLEAR_DELAYS [3] = '{8, 7, 9};

    task automatic test_meeting();
        logic [31:0] data;
        int same_counter = 0;
        time clear_edge;
        int same_irq = 0;
        $display("config_tb: clear against increment at every offset");
        for (int pass = 0; pass < 3 && same_counter == 0; pass++) begin
            for (int offset = 0; offset < 40; offset++) begin
                send_events(5'h01, 3, 20);
                settle();
                fork
                    begin
                        repeat (offset)
                            @(posedge clk);
                        send_events(5'h01, 1, 0);
                    end
                    begin
                        repeat (CLEAR_DELAYS[pass])
                            @(posedge pclk);
                        write_register(COUNTER, 0);
                        clear_edge = access_edge;
                    end
                join
                settle();
                read_register(COUNTER, data);
                if (pulse_edge[0] == clear_edge)
                    same_counter++;
                if (data !== (pulse_edge[0] >= clear_edge ? 1 : 0))
                    fail($sformatf("counter reads %0d with the event at %0t and the clear at %0t", data,
                                   pulse_edge[0], clear_edge));
            end
        end
        for (int pass = 0; pass < 3 && same_irq == 0; pass++) begin
            for (int offset = 0; offset < 40; offset++) begin
                send_events(5'h10, 1, 0);
                settle();
                fork
                    begin
                        repeat (offset)
                            @(posedge clk);
                        send_events(5'h10, 1, 0);
                    end
                    begin
                        repeat (CLEAR_DELAYS[pass])
                            @(posedge pclk);
                        write_register(IRQ_STATUS, 32'h40);
                        clear_edge = access_edge;
                    end
                join
                settle();
                read_register(IRQ_STATUS, data);
                if (pulse_edge[4] == clear_edge)
                    same_irq++;
                if (data[6] !== (pulse_edge[4] >= clear_edge))
                    fail($sformatf("FRAMING reads %0d with the event at %0t and the clear at %0t", data[6],
                                   pulse_edge[4], clear_edge));
            end
        end
        $display("config_tb: %0d counter and %0d interrupt clears met their event", same_counter, same_irq);
        if (same_counter == 0 || same_irq == 0)
            fail("no clear met its event in the same cycle");
        write_register(IRQ_STATUS, 32'h7F);
    endtask

    // Test the injection handshake
    task automatic injection(input logic [31:0] value, input int delay);
        logic [31:0] data;
        write_register(INJECT, value);
        fork
            begin
                wait (inject_valid);
                if (inject_mask !== value[5:0] || inject_target !== value[8] || inject_buffer !== value[9])
                    fail("injection fields differ in the core");
            end
            begin
                repeat (200)
                    @(posedge clk);
                fail("injection request did not reach the core");
            end
        join_any
        disable fork;
        write_register(INJECT, 32'h8000_0000, 1);
        expect_register(INJECT, value, "INJECT while armed");
        repeat (delay)
            @(posedge clk);
        @(posedge clk);
        #1;
        inject_done = 1'b1;
        @(posedge clk);
        #1;
        inject_done = 1'b0;
        if (inject_valid)
            fail("inject_valid did not fall after inject_done");
        settle(20);
        expect_register(INJECT, value & 32'h7FFF_FFFF, "INJECT after the flip");
        if (inject_valid)
            fail("inject_valid rose again");
    endtask

    task automatic test_injection();
        $display("config_tb: injection handshake");
        injection(32'h8000_0305, 3);
        injection(32'h8000_0030, 0);
        injection(32'h8000_0101, 40);
        write_register(INJECT, 32'h0000_0003);
        repeat (20)
            @(posedge clk);
        if (inject_valid)
            fail("INJECT without ARM raised a request");
    endtask

    // Test each reset alone during the apply handshake
    task automatic test_apply_resets();
        Config c;
        Config earlier;
        logic [31:0] data;
        bit done;
        bit write_finished;
        int merges_abandoned = 0;
        int merges_kept = 0;
        int merges_repeated = 0;
        int acknowledge_drops = 0;
        int commits_kept = 0;
        $display("config_tb: APB reset at every point of an apply");
        earlier = base_config();
        for (int offset = 0; offset < 160; offset++) begin
            apply(earlier, 0);
            c = random_config();
            while (merge_model(c).error)
                c = random_config();
            stage(c);
            expected_merge = merge_model(c);
            merge_started = 0;
            apply_write_time = $time;
            fork
                write_register(CTRL, 1);
            join_none
            repeat (offset)
                @(posedge clk);
            reset_apb();
            disable fork;
            apb_psel = 1'b0;
            apb_penable = 1'b0;
            expect_idle("APB reset");
            expect_register(CTRL, 0, "CTRL after APB reset");
            expect_register(DEPTH, 1, "DEPTH after APB reset");
            expect_register(IRQ_STATUS, 0, "IRQ_STATUS after APB reset");
            read_register(STATUS, data);
            if (!merge_started && !data[2])
                fail("an APB reset before the merge lost the merged configuration");
            if (merge_started)
                merges_abandoned += pend_valid ? 0 : 1;
            else
                merges_kept++;
            if (pend_valid && committed != expected_merge && merge_started)
                fail("the earlier configuration survived a merge that began");

            // Install nothing from an apply that was pending, and keep one that had ended
            if (apb_reset_pending && pend_valid && committed == expected_merge)
                fail("an apply abandoned by an APB reset became installable");
            if (apb_reset_pending && merge_started && (data[2] || show_merged))
                fail("STATUS.MERGED reads 1 after an abandoned merge");
            if (apb_reset_after_end && (!pend_valid || committed != expected_merge))
                fail("an apply that had ended was lost at an APB reset");
            acknowledge_drops += apb_reset_acknowledged;
            commits_kept += apb_reset_after_end;

            if (pend_valid)
                take_start(1);
            read_symbols();
            apply(random_config());
        end

        $display("config_tb: %0d merges abandoned, %0d earlier configurations kept", merges_abandoned, merges_kept);
        $display("config_tb: %0d requests dropped while the core waited for the commit, %0d applies kept after their end",
                 acknowledge_drops, commits_kept);
        if (merges_abandoned == 0 || merges_kept == 0)
            fail("the APB resets missed a phase of the apply");
        if (acknowledge_drops == 0 || commits_kept == 0)
            fail("the APB resets missed the wait for the commit or the end of the apply");
        $display("config_tb: core reset at every point of an apply");
        for (int offset = 0; offset < 200; offset++) begin
            c = random_config();
            while (merge_model(c).error)
                c = random_config();
            stage(c);
            expected_merge = merge_model(c);
            write_finished = 0;
            fork
                begin
                    write_register(CTRL, 1);
                    write_finished = 1;
                end
            join_none
            repeat (offset)
                @(posedge clk);
            reset_core();
            wait (write_finished);
            wait_apply_done(done);
            write_register(IRQ_STATUS, APPLY_DONE | CONFIG_ERROR);
            expect_idle("core reset");
            read_register(STATUS, data);
            if (reset_in_flight && !data[1])
                fail("an apply pending at a core reset did not complete after it");
            if (data[2])
                fail("STATUS.MERGED reads 1 on a core that was reset and installs at once");
            if (reset_in_flight)
                merges_repeated++;
            if (u_config_apply.locked)
                fail("locked after a core reset");
            if (reset_in_flight)
                check_read_side(expected_merge);
            apply(random_config());
        end
        $display("config_tb: %0d applies completed after a core reset", merges_repeated);
        if (merges_repeated == 0)
            fail("no core reset met an apply in flight");
    endtask

    // Test each reset alone during event and injection transfers
    task automatic test_other_resets();
        logic [31:0] data;
        int earlier_count;
        $display("config_tb: resets during event and injection transfers");
        for (int offset = 0; offset < 60; offset += 2) begin
            write_register(COUNTER, 0);
            fork
                send_events(5'h01, 10, 0);
                begin
                    repeat (offset)
                        @(posedge clk);
                    if (offset % 4 == 0)
                        reset_core();
                    else
                        reset_apb();
                end
            join
            repeat (40)
                @(posedge clk);
            settle(200);
            read_register(COUNTER, data);
            if (data > 10)
                fail($sformatf("%0d events counted of 10", data));
            earlier_count = data;
            send_events(5'h01, 3, 30);
            settle(100);
            expect_register(COUNTER, earlier_count + 3, "events after a reset");
        end

        // APB reset while an injection is armed
        write_register(INJECT, 32'h8000_0001);
        wait (inject_valid);
        reset_apb();
        settle(10);
        if (inject_valid)
            fail("injection not abandoned after an APB reset");
        expect_register(INJECT, 0, "INJECT after APB reset");
        injection(32'h8000_0202, 5);

        // Core reset while an injection is armed
        write_register(INJECT, 32'h8000_0104);
        wait (inject_valid);
        reset_core();
        repeat (10)
            @(posedge clk);
        if (!inject_valid || inject_mask !== 6'h04)
            fail("injection not taken again after a core reset");
        @(posedge clk);
        #1;
        inject_done = 1'b1;
        @(posedge clk);
        #1;
        inject_done = 1'b0;
        settle(20);
        expect_register(INJECT, 32'h104, "INJECT after the flip following a core reset");

        // Both resets together, in either order
        for (int offset = 0; offset < 40; offset += 2) begin
            Config c = random_config();
            stage(c);
            expected_merge = merge_model(c);
            fork
                write_register(CTRL, 1);
            join_none
            repeat (offset)
                @(posedge clk);
            fork
                reset_core(6);
                reset_apb(4);
            join
            disable fork;
            apb_psel = 1'b0;
            apb_penable = 1'b0;
            expect_idle("both resets");
            if (pend_valid)
                fail("a configuration is pending after both resets");
            apply(random_config());
        end
    endtask

    // Test an access in the first cycle after the APB reset
    task automatic test_first_access();
        logic [31:0] data;
        logic error;
        $display("config_tb: access in the first cycle after an APB reset");
        write_register(DEPTH, 9);
        @(posedge pclk);
        #3;
        preset_n = 1'b0;
        repeat (4)
            @(posedge pclk);
        #3;
        preset_n = 1'b1;
        apb(1, DEPTH, 5, data, error);
        if (error)
            fail("first write after reset");
        expect_register(DEPTH, 5, "first write after reset");
    endtask

    // Stop a run that hangs
    initial begin
        #50ms;
        fail("watchdog");
        $display("BENCH FAIL");
        $finish;
    end

    // Release the synchronizers first, so that both resets assert with an edge from any start state
    initial begin
        $display("config_tb: reset");
        repeat (3)
            @(posedge pclk);
        #1;
        rst_n = 1'b0;
        preset_n = 1'b0;
        started = 1;
        repeat (5)
            @(posedge pclk);
        rst_n = 1'b1;
        #3;
        preset_n = 1'b1;
        repeat (5)
            @(posedge pclk);

        test_registers();
        test_errors();
        test_random_merges(150);
        test_lock();
        test_install_at_once();
        test_events();
        test_meeting();
        test_injection();
        test_apply_resets();
        test_other_resets();
        test_first_access();

        $display("config_tb: %0d commits checked", commits);
        if (errors == 0) begin
            $display("config_tb: all checks passed");
            $display("BENCH PASS");
        end else begin
            $display("config_tb: %0d checks failed", errors);
            $display("BENCH FAIL");
        end
        $finish;
    end

endmodule
