// Top-level smoke testbench

`timescale 1ns/1ps

module top_smoke_tb;

    localparam real CLK_PERIOD = 12.207;
    localparam real PCLK_PERIOD = 20.0;
    localparam int N = 900;
    localparam int M = 16;
    localparam int SYMBOLS = 24;
    localparam int ACTIVE_FIRST = 100;
    localparam int ACTIVE_LAST = 1001;
    localparam int PILOT = 500;
    localparam int BAND = 700;

    logic        clk = 1'b0;
    logic        pclk = 1'b0;
    logic        rst_n = 1'b0;
    logic        preset_n = 1'b0;
    logic        in_valid = 1'b0;
    logic [11:0] in_data = 12'd0;
    logic        in_sym_start = 1'b0;
    logic        in_cfg_start = 1'b0;
    logic        in_ready;
    logic        out_valid;
    logic [11:0] out_data;
    logic [12:0] out_index;
    logic        out_sym_start;
    logic        out_sym_end;
    logic        out_ready = 1'b1;
    logic        apb_psel = 1'b0;
    logic        apb_penable = 1'b0;
    logic        apb_pwrite = 1'b0;
    logic [11:0] apb_paddr = 12'd0;
    logic [31:0] apb_pwdata = 32'd0;
    logic [31:0] apb_prdata;
    logic        apb_pready;
    logic        apb_pslverr;
    logic        irq;
    logic [7:0]  scan_out;

    always #(CLK_PERIOD / 2.0) clk = !clk;
    always #(PCLK_PERIOD / 2.0) pclk = !pclk;

    ofdm_ilv dut (
        .clk           (clk),
        .rst_n         (rst_n),
        .in_valid      (in_valid),
        .in_data       (in_data),
        .in_sym_start  (in_sym_start),
        .in_cfg_start  (in_cfg_start),
        .in_ready      (in_ready),
        .out_valid     (out_valid),
        .out_data      (out_data),
        .out_index     (out_index),
        .out_sym_start (out_sym_start),
        .out_sym_end   (out_sym_end),
        .out_ready     (out_ready),
        .pclk          (pclk),
        .preset_n      (preset_n),
        .apb_psel      (apb_psel),
        .apb_penable   (apb_penable),
        .apb_pwrite    (apb_pwrite),
        .apb_paddr     (apb_paddr),
        .apb_pwdata    (apb_pwdata),
        .apb_prdata    (apb_prdata),
        .apb_pready    (apb_pready),
        .apb_pslverr   (apb_pslverr),
        .irq           (irq),
        .scan_en       (1'b0),
        .scan_mode     (1'b0),
        .scan_in       (8'd0),
        .scan_out      (scan_out)
    );

    int errors = 0;

    // one APB transfer
    task automatic apb(input logic write, input logic [11:0] address, input logic [31:0] data, output logic [31:0] read);
        @(posedge pclk);
        apb_psel <= 1'b1;
        apb_penable <= 1'b0;
        apb_pwrite <= write;
        apb_paddr <= address;
        apb_pwdata <= data;
        @(posedge pclk);
        apb_penable <= 1'b1;
        do @(posedge pclk); while (!apb_pready);
        read = apb_prdata;
        if (apb_pslverr) begin
            $error("APB error at 0x%03x", address);
            errors++;
        end
        apb_psel <= 1'b0;
        apb_penable <= 1'b0;
    endtask

    // cells sent, and the subcarrier of each output position
    logic [11:0] sent [SYMBOLS][N];
    int subcarrier [N];
    int taken = 0;
    int received = 0;
    int cycle = 0;
    int first_in_cycle = -1;
    int last_in_cycle [SYMBOLS];
    int first_out_cycle [SYMBOLS + 1];
    int latency_max = 0;
    int in_count_window = 0;
    int out_count_window = 0;
    int window_cycles = 0;

    always @(posedge clk) begin
        cycle <= cycle + 1;
    end

    // source: always valid once configured, one symbol after another
    always @(posedge clk) begin
        if (in_valid & in_ready) begin
            if ((taken % N) == N - 1) begin
                last_in_cycle[taken / N] = cycle;
            end
            if (taken == 0) begin
                first_in_cycle = cycle;
            end
            taken = taken + 1;
        end
        if (taken < SYMBOLS * N && dut.core_configured) begin
            in_valid <= 1'b1;
            in_data <= sent[taken / N][taken % N];
            in_sym_start <= (taken % N) == 0;
        end else begin
            in_valid <= 1'b0;
        end
    end

    // expected output cell of position k in output symbol s
    function automatic logic [11:0] expected_cell(int s, int k);
        int columns;
        int rows;
        int long_columns;
        int rotation;
        int count;
        int position;
        columns = 32;
        rows = (N + columns - 1) / columns;
        long_columns = N - (rows - 1) * columns;
        rotation = (7 * (s - 1)) % columns;
        count = 0;
        position = 0;
        for (int j = 0; j < columns; j++) begin
            int c;
            c = (j + rotation) % columns;
            for (int r = 0; r < ((c < long_columns) ? rows : rows - 1); r++) begin
                if (count == k) begin
                    position = r * columns + c;
                end
                count++;
            end
        end
        if (s - 1 < position % M) begin
            return 12'd0;
        end
        return sent[s - 1 - position % M][position];
    endfunction

    // check outputs; output symbol s is made from input symbol s - 1
    always @(posedge clk) begin
        if (out_valid & out_ready) begin
            int s;
            int k;
            s = received / N + 1;
            k = received % N;
            if (k == 0) begin
                first_out_cycle[s] = cycle;
                // the cell was offered from the edge before the one that took it
                if (cycle - 1 - last_in_cycle[s - 1] > latency_max) begin
                    latency_max = cycle - 1 - last_in_cycle[s - 1];
                end
            end
            if (out_data !== expected_cell(s, k) || out_index !== subcarrier[k][12:0]
                || out_sym_start !== (k == 0) || out_sym_end !== (k == N - 1)) begin
                if (errors < 10) begin
                    $display("mismatch in symbol %0d position %0d: data %03x index %0d start %b end %b, expected %03x %0d",
                             s, k, out_data, out_index, out_sym_start, out_sym_end, expected_cell(s, k), subcarrier[k]);
                end
                errors = errors + 1;
            end
            received = received + 1;
        end
        if (received >= 4 * N && received < (SYMBOLS - 2) * N) begin
            in_count_window = in_count_window + int'(in_valid & in_ready);
            out_count_window = out_count_window + int'(out_valid & out_ready);
            window_cycles = window_cycles + 1;
        end
    end

    initial begin
        logic [31:0] value;
        int wait_cycles;
        for (int s = 0; s < SYMBOLS; s++) begin
            for (int i = 0; i < N; i++) begin
                sent[s][i] = 12'($urandom_range(1, 4095));
            end
        end
        for (int k = 0, index = ACTIVE_FIRST; k < N; index++) begin
            if (index != PILOT && index != BAND) begin
                subcarrier[k] = index;
                k++;
            end
        end

        // hold both resets for more than their minimum length
        repeat (6) @(posedge pclk);
        rst_n = 1'b1;
        preset_n = 1'b1;
        repeat (4) @(posedge pclk);

        // configure N = 900 and M = 16, with one pilot and one band
        $display("configuring over APB");
        apb(1'b1, 12'h008, M, value);
        apb(1'b1, 12'h00C, 32'd0, value);
        apb(1'b1, 12'h010, (ACTIVE_LAST << 16) | ACTIVE_FIRST, value);
        apb(1'b1, 12'h014, 32'd0, value);
        apb(1'b1, 12'h018, (1 << 8) | 1, value);
        apb(1'b1, 12'h100, (BAND << 16) | BAND, value);
        apb(1'b1, 12'h200, PILOT, value);
        apb(1'b1, 12'h000, 32'd1, value);
        wait_cycles = 0;
        do begin
            apb(1'b0, 12'h004, 32'd0, value);
            wait_cycles++;
        end while (value[0] && wait_cycles < 1000);
        $display("STATUS 0x%0x", value);
        apb(1'b0, 12'h020, 32'd0, value);
        $display("IRQ_STATUS 0x%0x", value);
        if (value[5]) begin
            $error("configuration error");
            errors++;
        end

        // stream the symbols
        $display("streaming %0d symbols of %0d cells", SYMBOLS, N);
        wait_cycles = 0;
        while (received < SYMBOLS * N && wait_cycles < SYMBOLS * N * 3) begin
            @(posedge clk);
            wait_cycles++;
            if (wait_cycles % 5000 == 0) begin
                $display("cycle %0d: %0d cells in, %0d out", cycle, taken, received);
            end
        end
        apb(1'b0, 12'h020, 32'd0, value);
        $display("IRQ_STATUS 0x%0x", value);
        if (value[2:0] != 3'd0 || value[6]) begin
            $error("unexpected error event, IRQ_STATUS 0x%0x", value);
            errors++;
        end
        if (received != SYMBOLS * N) begin
            $error("%0d of %0d cells received", received, SYMBOLS * N);
            errors++;
        end
        $display("first cell of the next output symbol offered at most %0d cycles after the last cell in", latency_max);
        $display("cells per kcycle in the steady state: in %0d, out %0d, over %0d cycles",
                 (in_count_window * 1000) / window_cycles, (out_count_window * 1000) / window_cycles, window_cycles);
        if (latency_max > 14) begin
            $error("latency over 14 cycles");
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
        #(CLK_PERIOD * 200000);
        $display("FAIL: watchdog");
        $finish;
    end

endmodule
