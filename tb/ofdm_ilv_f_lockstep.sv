// Lockstep of stepping F beside stepping E

module ofdm_ilv (
    input  logic        clk,
    input  logic        rst_n,

    // cell input link
    input  logic        in_valid,
    input  logic [11:0] in_data,
    input  logic        in_sym_start,
    input  logic        in_cfg_start,
    output logic        in_ready,

    // cell output link
    output logic        out_valid,
    output logic [11:0] out_data,
    output logic [12:0] out_index,
    output logic        out_sym_start,
    output logic        out_sym_end,
    input  logic        out_ready,

    // APB
    input  logic        pclk,
    input  logic        preset_n,
    input  logic        apb_psel,
    input  logic        apb_penable,
    input  logic        apb_pwrite,
    input  logic [11:0] apb_paddr,
    input  logic [31:0] apb_pwdata,
    output logic [31:0] apb_prdata,
    output logic        apb_pready,
    output logic        apb_pslverr,
    output logic        irq,

    // scan
    input  logic        scan_en,
    input  logic        scan_mode,
    input  logic [7:0]  scan_in,
    output logic [7:0]  scan_out
);

    // Mismatches beyond this count are counted but not printed.
    localparam longint PRINT_LIMIT = 20;

    logic        f_in_ready;
    logic        f_out_valid;
    logic [11:0] f_out_data;
    logic [12:0] f_out_index;
    logic        f_out_sym_start;
    logic        f_out_sym_end;
    logic [31:0] f_apb_prdata;
    logic        f_apb_pready;
    logic        f_apb_pslverr;
    logic        f_irq;
    logic [7:0]  f_scan_out;

    longint      clk_cycles = 0;
    longint      pclk_cycles = 0;
    longint      mismatches = 0;
    longint      allowed = 0;
    longint      framing_accesses = 0;

    // The response registers hold an access to SHORT_SYMBOLS or DISCARDED_CELLS
    logic [9:0]  response_word = '0;
    bit          framing_response = 0;

    // stepping E drives the ports
    e_ofdm_ilv u_stepping_e (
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
        .scan_en       (scan_en),
        .scan_mode     (scan_mode),
        .scan_in       (scan_in),
        .scan_out      (scan_out)
    );

    // stepping F sees the same inputs
    f_ofdm_ilv u_stepping_f (
        .clk           (clk),
        .rst_n         (rst_n),
        .in_valid      (in_valid),
        .in_data       (in_data),
        .in_sym_start  (in_sym_start),
        .in_cfg_start  (in_cfg_start),
        .in_ready      (f_in_ready),
        .out_valid     (f_out_valid),
        .out_data      (f_out_data),
        .out_index     (f_out_index),
        .out_sym_start (f_out_sym_start),
        .out_sym_end   (f_out_sym_end),
        .out_ready     (out_ready),
        .pclk          (pclk),
        .preset_n      (preset_n),
        .apb_psel      (apb_psel),
        .apb_penable   (apb_penable),
        .apb_pwrite    (apb_pwrite),
        .apb_paddr     (apb_paddr),
        .apb_pwdata    (apb_pwdata),
        .apb_prdata    (f_apb_prdata),
        .apb_pready    (f_apb_pready),
        .apb_pslverr   (f_apb_pslverr),
        .irq           (f_irq),
        .scan_en       (scan_en),
        .scan_mode     (scan_mode),
        .scan_in       (scan_in),
        .scan_out      (f_scan_out)
    );

    function automatic void mismatch(string port, string clock, longint cycle, string e_value, string f_value);
        mismatches++;
        if (mismatches <= PRINT_LIMIT) begin
            $display("LOCKSTEP MISMATCH %s at %0.3f ns, %s cycle %0d: stepping E %s, stepping F %s",
                     port, $realtime, clock, cycle, e_value, f_value);
        end
        if (mismatches == PRINT_LIMIT) begin
            $display("LOCKSTEP further mismatches are counted only");
        end
    endfunction

    // Count a difference in the response to a framing counter access
    // Stepping E refuses 0x040 and 0x044 with a slave error and reads 0, and stepping F answers with its counter.
    function automatic void response(string port, string clock, longint cycle, string e_value, string f_value);
        if (!framing_response) begin
            mismatch(port, clock, cycle, e_value, f_value);
            return;
        end
        allowed++;
        if (allowed <= PRINT_LIMIT) begin
            $display("LOCKSTEP ALLOWED %s at %0.3f ns, %s cycle %0d, access to %03x: stepping E %s, stepping F %s",
                     port, $realtime, clock, cycle, {response_word, 2'b00}, e_value, f_value);
        end
    endfunction

    // compare every output port, unknown bits included
    function automatic void compare(string clock, longint cycle);
        if (in_ready !== f_in_ready)
            mismatch("in_ready", clock, cycle, $sformatf("%b", in_ready), $sformatf("%b", f_in_ready));
        if (out_valid !== f_out_valid)
            mismatch("out_valid", clock, cycle, $sformatf("%b", out_valid), $sformatf("%b", f_out_valid));
        if (out_data !== f_out_data)
            mismatch("out_data", clock, cycle, $sformatf("12'h%h", out_data), $sformatf("12'h%h", f_out_data));
        if (out_index !== f_out_index)
            mismatch("out_index", clock, cycle, $sformatf("13'h%h", out_index), $sformatf("13'h%h", f_out_index));
        if (out_sym_start !== f_out_sym_start)
            mismatch("out_sym_start", clock, cycle, $sformatf("%b", out_sym_start), $sformatf("%b", f_out_sym_start));
        if (out_sym_end !== f_out_sym_end)
            mismatch("out_sym_end", clock, cycle, $sformatf("%b", out_sym_end), $sformatf("%b", f_out_sym_end));
        if (apb_prdata !== f_apb_prdata)
            response("apb_prdata", clock, cycle, $sformatf("32'h%h", apb_prdata), $sformatf("32'h%h", f_apb_prdata));
        if (apb_pready !== f_apb_pready)
            mismatch("apb_pready", clock, cycle, $sformatf("%b", apb_pready), $sformatf("%b", f_apb_pready));
        if (apb_pslverr !== f_apb_pslverr)
            response("apb_pslverr", clock, cycle, $sformatf("%b", apb_pslverr), $sformatf("%b", f_apb_pslverr));
        if (irq !== f_irq)
            mismatch("irq", clock, cycle, $sformatf("%b", irq), $sformatf("%b", f_irq));
        if (scan_out !== f_scan_out)
            mismatch("scan_out", clock, cycle, $sformatf("8'h%h", scan_out), $sformatf("8'h%h", f_scan_out));
    endfunction

    // sample at each rising edge of both clocks
    // The ports are read before the edge's own updates, as a register at the port would take them. The response
    // registers take a new access at the pclk edge that ends its setup phase, and an APB reset clears them.
    always @(posedge clk) begin
        clk_cycles++;
        compare("clk", clk_cycles);
    end

    always @(posedge pclk) begin
        pclk_cycles++;
        compare("pclk", pclk_cycles);
        if (apb_psel && !(apb_penable && apb_pready)) begin
            response_word = apb_paddr[11:2];
            framing_response = response_word == 10'h010 || response_word == 10'h011;
            if (framing_response && preset_n) framing_accesses++;
        end
        if (!preset_n) framing_response = 0;
    end

    always @(negedge preset_n) begin
        framing_response = 0;
    end

    // report the count
    final begin
        $display("LOCKSTEP clk_cycles %0d pclk_cycles %0d mismatches %0d", clk_cycles, pclk_cycles, mismatches);
        $display("LOCKSTEP allowed %0d at %0d pclk edges of accesses to 0x040 and 0x044", allowed, framing_accesses);
        if (mismatches != 0 || clk_cycles == 0 || pclk_cycles == 0) begin
            $display("LOCKSTEP FAIL");
        end else begin
            $display("LOCKSTEP PASS");
        end
    end

endmodule
