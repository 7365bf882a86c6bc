// Frequency interleaver and subcarrier map testbench

`timescale 1ns/1ps

module freq_map_tb;

    localparam real PERIOD = 12.207;
    localparam int MAX_CELLS = 40000;

    logic clk = 1'b0;
    logic rst_n = 1'b0;

    always #(PERIOD / 2.0) clk = !clk;

    // time interleaver side
    logic         ti_out_valid;
    logic         ti_out_ready;
    logic [11:0]  ti_out_data;
    logic         ti_out_sym_start;
    logic         ti_out_sym_end;
    logic         ti_out_new_config;
    logic [9:0]   ti_out_n;

    // read side
    logic         space;
    logic         reserve;
    logic         read_take;
    logic         map_step;
    logic         map_start;
    logic         cell_valid;
    logic [11:0]  cell_data;
    logic         cell_sym_start;
    logic         cell_sym_end;
    logic [12:0]  index;
    logic [12:0]  rd_active_first;
    logic [689:0] rd_run_first;
    logic [689:0] rd_run_last;
    logic [5:0]   rd_run_count;

    // output link and errors
    logic         out_valid;
    logic [11:0]  out_data;
    logic [12:0]  out_index;
    logic         out_sym_start;
    logic         out_sym_end;
    logic         out_ready;
    logic         event_corrected;
    logic         event_uncorrectable;
    logic         inject_valid;
    logic [5:0]   inject_mask;
    logic         inject_buffer;
    logic         inject_done;

    freq_interleaver u_freq_interleaver (
        .clk                        (clk),
        .rst_n                      (rst_n),
        .test_enable                (1'b0),
        .ti_out_valid               (ti_out_valid),
        .ti_out_ready               (ti_out_ready),
        .ti_out_data                (ti_out_data),
        .ti_out_sym_start           (ti_out_sym_start),
        .ti_out_sym_end             (ti_out_sym_end),
        .ti_out_new_config          (ti_out_new_config),
        .ti_out_n                   (ti_out_n),
        .out_space                  (space),
        .out_reserve                (reserve),
        .read_take                  (read_take),
        .map_step                   (map_step),
        .map_start                  (map_start),
        .cell_valid                 (cell_valid),
        .cell_data                  (cell_data),
        .cell_sym_start             (cell_sym_start),
        .cell_sym_end               (cell_sym_end),
        .event_buffer_corrected     (event_corrected),
        .event_buffer_uncorrectable (event_uncorrectable),
        .inject_valid               (inject_valid),
        .inject_mask                (inject_mask),
        .inject_target              (1'b1),
        .inject_buffer              (inject_buffer),
        .inject_done                (inject_done)
    );

    subcarrier_map u_subcarrier_map (
        .clk             (clk),
        .rst_n           (rst_n),
        .test_enable     (1'b0),
        .map_step        (map_step),
        .map_start       (map_start),
        .rd_active_first (rd_active_first),
        .rd_run_first    (rd_run_first),
        .rd_run_last     (rd_run_last),
        .rd_run_count    (rd_run_count),
        .index           (index)
    );

    output_stage u_output_stage (
        .clk            (clk),
        .rst_n          (rst_n),
        .test_enable    (1'b0),
        .reserve        (reserve),
        .space          (space),
        .cell_valid     (cell_valid),
        .cell_data      (cell_data),
        .cell_index     (index),
        .cell_sym_start (cell_sym_start),
        .cell_sym_end   (cell_sym_end),
        .out_valid      (out_valid),
        .out_data       (out_data),
        .out_index      (out_index),
        .out_sym_start  (out_sym_start),
        .out_sym_end    (out_sym_end),
        .out_ready      (out_ready)
    );

    // stimulus: cells in input order, and the expected output cells
    logic [11:0] send_data [MAX_CELLS];
    logic        send_start [MAX_CELLS];
    logic        send_end [MAX_CELLS];
    logic        send_new [MAX_CELLS];
    logic [9:0]  send_n [MAX_CELLS];
    logic        send_steady [MAX_CELLS];
    logic [11:0] expect_data [MAX_CELLS];
    logic [12:0] expect_index [MAX_CELLS];
    logic        expect_start [MAX_CELLS];
    logic        expect_end [MAX_CELLS];
    int          cell_total;

    // run lists, one for each configuration, taken on read_take
    logic [12:0]  list_active_first [16];
    logic [689:0] list_run_first [16];
    logic [689:0] list_run_last [16];
    logic [5:0]   list_run_count [16];
    int           list_total;
    int           list_taken;

    int errors = 0;
    int sent = 0;
    int received = 0;
    int stalls = 0;
    int source_rate = 100;
    int sink_rate = 100;
    int corrected_count = 0;
    int uncorrectable_count = 0;

    // make a random run list and the subcarrier of each position under it
    task automatic make_list(input int n, output int subcarrier [900]);
        int first;
        int next;
        int count;
        int position;
        int run_first [53];
        int run_last [53];
        first = $urandom_range(0, 200);
        count = $urandom_range(0, 53);
        next = first + $urandom_range(0, 3);
        for (int r = 0; r < count; r++) begin
            run_first[r] = next;
            run_last[r] = next + $urandom_range(0, 6);
            next = run_last[r] + 2 + $urandom_range(0, 40);
        end
        list_active_first[list_total] = first[12:0];
        list_run_first[list_total] = '0;
        list_run_last[list_total] = '0;
        list_run_count[list_total] = count[5:0];
        for (int r = 0; r < count; r++) begin
            list_run_first[list_total][13 * r +: 13] = run_first[r][12:0];
            list_run_last[list_total][13 * r +: 13] = run_last[r][12:0];
        end
        list_total++;
        position = 0;
        for (int s = first, r = 0; position < n; s++) begin
            if (r < count && s == run_first[r]) begin
                s = run_last[r];
                r++;
            end else begin
                subcarrier[position] = s;
                position++;
            end
        end
    endtask

    // add symbols of one configuration, with the permutation of each
    task automatic add_config(input int n, input int symbols);
        int subcarrier [900];
        int columns;
        int rows;
        int long_columns;
        int rotation;
        int k;
        int base;
        make_list(n, subcarrier);
        columns = (n < 32) ? n : 32;
        rows = (n + columns - 1) / columns;
        long_columns = n - (rows - 1) * columns;
        rotation = 0;
        for (int s = 0; s < symbols; s++) begin
            base = cell_total;
            for (int i = 0; i < n; i++) begin
                send_data[base + i] = 12'($urandom);
                send_start[base + i] = i == 0;
                send_end[base + i] = i == n - 1;
                send_new[base + i] = s == 0;
                send_n[base + i] = n[9:0];
                send_steady[base + i] = s >= 2;
            end
            k = 0;
            for (int j = 0; j < columns; j++) begin
                int c;
                c = (j + rotation) % columns;
                for (int r = 0; r < ((c < long_columns) ? rows : rows - 1); r++) begin
                    expect_data[base + k] = send_data[base + r * columns + c];
                    expect_index[base + k] = subcarrier[k][12:0];
                    expect_start[base + k] = k == 0;
                    expect_end[base + k] = k == n - 1;
                    k++;
                end
            end
            if (k != n) begin
                $error("model permutation covers %0d of %0d cells", k, n);
                errors++;
            end
            cell_total += n;
            rotation = (rotation + ((columns >= 8) ? 7 : 1)) % columns;
        end
    endtask

    // drive the stream from the time interleaver
    always @(posedge clk) begin
        if (ti_out_valid & ti_out_ready) begin
            sent = sent + 1;
        end
        if (ti_out_valid & !ti_out_ready & send_steady[sent]) begin
            stalls = stalls + 1;
        end
        if (rst_n && sent < cell_total && (ti_out_valid && !ti_out_ready || $urandom_range(1, 100) <= source_rate)) begin
            ti_out_valid <= 1'b1;
            ti_out_data <= send_data[sent];
            ti_out_sym_start <= send_start[sent];
            ti_out_sym_end <= send_end[sent];
            ti_out_new_config <= send_new[sent];
            ti_out_n <= send_n[sent];
        end else begin
            ti_out_valid <= 1'b0;
        end
        out_ready <= $urandom_range(1, 100) <= sink_rate;
    end

    // take the next run list as the configuration block does
    always @(posedge clk) begin
        if (read_take) begin
            rd_active_first <= list_active_first[list_taken];
            rd_run_first <= list_run_first[list_taken];
            rd_run_last <= list_run_last[list_taken];
            rd_run_count <= list_run_count[list_taken];
            list_taken = list_taken + 1;
        end
    end

    // check every output cell
    always @(posedge clk) begin
        if (out_valid & out_ready) begin
            if (out_data !== expect_data[received] || out_index !== expect_index[received]
                || out_sym_start !== expect_start[received] || out_sym_end !== expect_end[received]) begin
                if (errors < 10) begin
                    $display("mismatch at cell %0d: data %03x index %0d start %b end %b, expected %03x %0d %b %b",
                             received, out_data, out_index, out_sym_start, out_sym_end, expect_data[received],
                             expect_index[received], expect_start[received], expect_end[received]);
                end
                errors = errors + 1;
            end
            received = received + 1;
        end
        corrected_count = corrected_count + int'(event_corrected);
        uncorrectable_count = uncorrectable_count + int'(event_uncorrectable);
    end

    // run all cells through and wait for the last one
    task automatic run_all(input string name);
        int timeout;
        timeout = 0;
        while (received < cell_total && timeout < 200000) begin
            @(posedge clk);
            timeout++;
        end
        if (received != cell_total) begin
            $error("%s: %0d of %0d cells received", name, received, cell_total);
            errors++;
        end
        $display("%s: %0d cells, %0d steady-state stalls, %0d errors so far", name, received, stalls, errors);
    endtask

    // measure cycles from the last cell in to the next symbol's first cell out
    int latency = -1;
    int last_in_time;

    always @(posedge clk) begin
        if (ti_out_valid & ti_out_ready & ti_out_sym_end) begin
            last_in_time = $rtoi($realtime / PERIOD);
        end
        if (out_valid & out_sym_start & latency < 0 & source_rate == 100 & sent > 0) begin
            latency = $rtoi($realtime / PERIOD) - last_in_time;
        end
    end

    initial begin
        int sizes [6] = '{1, 7, 31, 32, 33, 900};
        ti_out_valid = 1'b0;
        out_ready = 1'b0;
        inject_valid = 1'b0;
        inject_mask = 6'd0;
        inject_buffer = 1'b0;
        rd_active_first = '0;
        rd_run_first = '0;
        rd_run_last = '0;
        rd_run_count = '0;
        cell_total = 0;
        list_total = 0;
        list_taken = 0;

        // random back-pressure on both sides
        $display("random back-pressure, N = 1, 7, 31, 32, 33, 900");
        for (int i = 0; i < 6; i++) begin
            add_config(sizes[i], (sizes[i] == 900) ? 5 : 12);
        end
        source_rate = 70;
        sink_rate = 60;
        repeat (4) @(posedge clk);
        rst_n = 1'b1;
        run_all("back-pressure");

        // full rate, where the steady state must never stall
        $display("full rate, N = 900, 33, 7, 1, 32");
        stalls = 0;
        add_config(900, 5);
        add_config(33, 8);
        add_config(7, 10);
        add_config(1, 12);
        add_config(32, 8);
        source_rate = 100;
        sink_rate = 100;
        run_all("full rate");
        if (stalls != 0) begin
            $error("full rate: %0d stalls in the steady state", stalls);
            errors++;
        end
        $display("latency from the last cell in to the next first cell out: %0d cycles", latency);

        // one flipped check bit, then two, in a buffer word
        $display("buffer error injection");
        add_config(64, 4);
        inject_buffer = 1'b1;
        inject_mask = 6'b000100;
        inject_valid = 1'b1;
        @(posedge clk iff inject_done);
        repeat (3) @(posedge clk);
        inject_valid = 1'b0;
        repeat (200) @(posedge clk);
        add_config(64, 4);
        inject_buffer = 1'b0;
        inject_mask = 6'b100001;
        inject_valid = 1'b1;
        @(posedge clk iff inject_done);
        repeat (3) @(posedge clk);
        inject_valid = 1'b0;
        run_all("injection");
        repeat (10) @(posedge clk);
        $display("corrected events %0d, uncorrectable events %0d", corrected_count, uncorrectable_count);
        if (corrected_count != 2 || uncorrectable_count != 2) begin
            $error("expected 2 corrected and 2 uncorrectable events");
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
        #(PERIOD * 400000);
        $display("FAIL: watchdog");
        $finish;
    end

endmodule
