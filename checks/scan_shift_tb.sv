// Scan shift of the netlist
`timescale 1ns/1ps

module scan_shift_tb;

    localparam int CHAINS = 8;
    localparam real PERIOD = 40.0;
    localparam int MARGIN = 100;
    localparam int MAX_CYCLES = 8192;

    logic       clk = 1'b0;
    logic       pclk = 1'b0;
    logic [7:0] scan_in = '0;
    wire  [7:0] scan_out;

    wire        in_ready;
    wire        out_valid;
    wire [11:0] out_data;
    wire [12:0] out_index;
    wire        out_sym_start;
    wire        out_sym_end;
    wire [31:0] apb_prdata;
    wire        apb_pready;
    wire        apb_pslverr;
    wire        irq;

    // Hold the resets off and the block in shift mode
    // With scan_mode high the reset synchronizers are bypassed, so the ports reach every flop directly.
    ofdm_ilv dut (
        .clk          (clk),
        .rst_n        (1'b1),
        .in_valid     (1'b0),
        .in_sym_start (1'b0),
        .in_cfg_start (1'b0),
        .in_data      (12'd0),
        .in_ready     (in_ready),
        .out_valid    (out_valid),
        .out_data     (out_data),
        .out_index    (out_index),
        .out_sym_start(out_sym_start),
        .out_sym_end  (out_sym_end),
        .out_ready    (1'b1),
        .pclk         (pclk),
        .preset_n     (1'b1),
        .apb_psel     (1'b0),
        .apb_penable  (1'b0),
        .apb_pwrite   (1'b0),
        .apb_paddr    (12'd0),
        .apb_pwdata   (32'd0),
        .apb_prdata   (apb_prdata),
        .apb_pready   (apb_pready),
        .apb_pslverr  (apb_pslverr),
        .irq          (irq),
        .scan_en      (1'b1),
        .scan_mode    (1'b1),
        .scan_in      (scan_in),
        .scan_out     (scan_out)
    );

    int   length [CHAINS];
    logic sent [CHAINS][MAX_CYCLES];
    logic seen [CHAINS][MAX_CYCLES];
    int   failures = 0;

    // Read the chain lengths from the layout's scan report
    task automatic read_report(string path);
        int    file;
        string line;
        int    chain;
        string clock;
        int    count;
        bit    found [CHAINS];
        file = $fopen(path, "r");
        if (file == 0) begin
            $display("FAIL cannot open the scan report %s", path);
            failures++;
            return;
        end
        while ($fgets(line, file)) begin
            if (line == "\n") continue;
            if ($sscanf(line, "chain %d clock %s length %d", chain, clock, count) != 3 || chain < 0 || chain >= CHAINS
                    || count < 1) begin
                $display("FAIL unparsed line in the scan report: %s", line);
                failures++;
                continue;
            end
            if (found[chain]) begin
                $display("FAIL chain %0d is listed twice", chain);
                failures++;
            end
            found[chain] = 1'b1;
            length[chain] = count;
            $display("scan: chain %0d on %s, %0d flops in the report", chain, clock, count);
        end
        $fclose(file);
        for (int i = 0; i < CHAINS; i++) begin
            if (!found[i]) begin
                $display("FAIL chain %0d is missing from the scan report", i);
                failures++;
            end
        end
    endtask

    // Find the delay at which a chain's output matches its input
    // Used only to explain a failure. Returns -1 when no delay up to the run's length fits.
    function automatic int measured_delay(int chain, int cycles, int pattern);
        for (int delay = 1; delay + pattern <= cycles; delay++) begin
            bit match;
            match = 1'b1;
            for (int c = delay; c < delay + pattern && match; c++) begin
                if (seen[chain][c] !== sent[chain][c - delay]) match = 1'b0;
            end
            if (match) return delay;
        end
        return -1;
    endfunction

    initial begin
        string  report;
        int     longest;
        int     pattern;
        int     cycles;
        logic [31:0] lfsr [CHAINS];

        if (!$value$plusargs("chains=%s", report)) begin
            $display("FAIL no +chains=REPORT given");
            $display("SCAN FAIL");
            $finish;
        end
        read_report(report);
        longest = 0;
        for (int i = 0; i < CHAINS; i++) longest = length[i] > longest ? length[i] : longest;
        pattern = longest + MARGIN;
        cycles = longest + pattern;
        if (failures != 0 || cycles > MAX_CYCLES) begin
            if (cycles > MAX_CYCLES) $display("FAIL a chain of %0d flops is longer than the testbench allows", longest);
            $display("SCAN FAIL");
            $finish;
        end
        $display("scan: shifting %0d bits into every chain over %0d cycles of both clocks", pattern, cycles);

        // Draw a different pseudo-random pattern for each chain
        for (int i = 0; i < CHAINS; i++) begin
            lfsr[i] = 32'h1 + 32'h9e3779b9 * (i + 1);
            for (int c = 0; c < cycles; c++) begin
                lfsr[i] = {lfsr[i][30:0], lfsr[i][31] ^ lfsr[i][21] ^ lfsr[i][1] ^ lfsr[i][0]};
                sent[i][c] = lfsr[i][0];
            end
        end

        // Shift, sampling each output before the rising edge
        for (int c = 0; c < cycles; c++) begin
            for (int i = 0; i < CHAINS; i++) scan_in[i] = sent[i][c];
            #(PERIOD / 4);
            for (int i = 0; i < CHAINS; i++) seen[i][c] = scan_out[i];
            #(PERIOD / 4);
            clk = 1'b1;
            pclk = 1'b1;
            #(PERIOD / 2);
            clk = 1'b0;
            pclk = 1'b0;
            if (c > 0 && c % 500 == 0) $display("scan: %0d cycles shifted", c);
        end

        // Compare each output with its input, one chain length later
        for (int i = 0; i < CHAINS; i++) begin
            int unknown;
            int wrong;
            int first;
            unknown = 0;
            wrong = 0;
            first = -1;
            for (int c = length[i]; c < length[i] + pattern; c++) begin
                if ($isunknown(seen[i][c])) unknown++;
                else if (seen[i][c] !== sent[i][c - length[i]]) wrong++;
                else continue;
                if (first < 0) first = c;
            end
            if (unknown == 0 && wrong == 0) begin
                $display("scan: chain %0d pass, %0d bits out after %0d cycles", i, pattern, length[i]);
            end else begin
                int delay;
                delay = measured_delay(i, cycles, MARGIN);
                failures++;
                $display("FAIL chain %0d: %0d unknown and %0d wrong bits of %0d, the first at cycle %0d", i, unknown,
                         wrong, pattern, first);
                if (delay < 0) $display("FAIL chain %0d: its pattern never comes out", i);
                else $display("FAIL chain %0d: its pattern comes out after %0d cycles, not %0d", i, delay, length[i]);
            end
        end

        $display("scan check: %0d chains, %0d failures", CHAINS, failures);
        if (failures == 0) $display("SCAN PASS");
        else $display("SCAN FAIL");
        $finish;
    end

endmodule
