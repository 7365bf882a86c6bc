// Control outputs after reset from an unknown state
`timescale 1ns/1ps

module reset_x_tb;

    localparam real CLK_PERIOD = 12.207;
    localparam real PCLK_PERIOD = 20.0;
    localparam int  RESET_CYCLES = 4;
    localparam int  RUN_CYCLES = 1000;

    logic clk = 1'b0;
    logic pclk = 1'b0;
    logic rst_n = 1'b1;
    logic preset_n = 1'b1;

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
    wire [7:0]  scan_out;

    // Keep every input idle and the sink ready
    ofdm_ilv dut (
        .clk          (clk),
        .rst_n        (rst_n),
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
        .preset_n     (preset_n),
        .apb_psel     (1'b0),
        .apb_penable  (1'b0),
        .apb_pwrite   (1'b0),
        .apb_paddr    (12'd0),
        .apb_pwdata   (32'd0),
        .apb_prdata   (apb_prdata),
        .apb_pready   (apb_pready),
        .apb_pslverr  (apb_pslverr),
        .irq          (irq),
        .scan_en      (1'b0),
        .scan_mode    (1'b0),
        .scan_in      (8'd0),
        .scan_out     (scan_out)
    );

    // Run both clocks from the start
    // The clocks are offset so that no edges of the two meet.
    initial forever #(CLK_PERIOD / 2) clk = !clk;
    initial begin
        #3.1;
        forever #(PCLK_PERIOD / 2) pclk = !pclk;
    end

    // Watch the control outputs of each domain once its reset has ended
    localparam int OUTPUTS = 7;
    string names [OUTPUTS] = '{"in_ready", "out_valid", "out_sym_start", "out_sym_end", "apb_pready", "apb_pslverr",
                               "irq"};
    wire [OUTPUTS-1:0] controls = {irq, apb_pslverr, apb_pready, out_sym_end, out_sym_start, out_valid, in_ready};
    logic [OUTPUTS-1:0] watched = '0;
    realtime first_unknown [OUTPUTS];
    int      unknown_count [OUTPUTS];

    task automatic check_controls();
        for (int i = 0; i < OUTPUTS; i++) begin
            if (watched[i] && $isunknown(controls[i])) begin
                if (unknown_count[i] == 0) begin
                    first_unknown[i] = $realtime;
                    $display("FAIL %s is %b at %0.3f ns", names[i], controls[i], $realtime);
                end
                unknown_count[i]++;
            end
        end
    endtask

    always @(controls or watched) check_controls();
    always @(posedge clk) check_controls();
    always @(posedge pclk) check_controls();

    // Assert both resets together and release each after its minimum length
    // Each reset starts high and falls, because a flop behind a stopped clock gate is cleared only by the edge.
    initial begin
        int failures;
        for (int i = 0; i < OUTPUTS; i++) unknown_count[i] = 0;

        #25.0;
        $display("reset_x: both resets asserted at %0.3f ns", $realtime);
        rst_n = 1'b0;
        preset_n = 1'b0;
        fork
            begin
                #(RESET_CYCLES * CLK_PERIOD);
                rst_n = 1'b1;
                watched[3:0] = '1;
                $display("reset_x: rst_n released at %0.3f ns, in_ready %b out_valid %b", $realtime, in_ready,
                         out_valid);
            end
            begin
                #(RESET_CYCLES * PCLK_PERIOD);
                preset_n = 1'b1;
                watched[6:4] = '1;
                $display("reset_x: preset_n released at %0.3f ns, apb_pready %b irq %b", $realtime, apb_pready, irq);
            end
        join

        // Run idle, then summarize each output
        for (int c = 1; c <= RUN_CYCLES; c++) begin
            @(posedge clk);
            if (c % 250 == 0) $display("reset_x: %0d clk cycles after release, in_ready %b out_valid %b apb_pready %b",
                                       c, in_ready, out_valid, apb_pready);
        end
        #1.0;
        failures = 0;
        for (int i = 0; i < OUTPUTS; i++) begin
            if (unknown_count[i] == 0) begin
                $display("reset_x: %s known throughout, ends %b", names[i], controls[i]);
            end else begin
                failures++;
                $display("FAIL %s unknown at %0d samples, first at %0.3f ns", names[i], unknown_count[i],
                         first_unknown[i]);
            end
        end
        $display("reset_x check: %0d control outputs, %0d failures", OUTPUTS, failures);
        if (failures == 0) $display("RESET_X PASS");
        else $display("RESET_X FAIL");
        $finish;
    end

endmodule
