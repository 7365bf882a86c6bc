// Bank order of the cells that the address unit hands to the check stage

module bank_order (
    input logic        rst_n,
    input logic        ti_in_valid,
    input logic [11:0] ti_in_data,
    input logic        ti_in_sym_start,
    input logic        ti_in_sym_end,
    input logic        ti_in_new_config,
    input logic [9:0]  ti_in_n,
    input logic [4:0]  ti_in_m,
    input logic [9:0]  ti_in_quotient,
    input logic [3:0]  ti_in_remainder,
    // scheduler controls, as free as the other inputs
    input logic        check_ready,
    input logic        clearing
);

    // clk toggles at every step of the global clock, so a clk cycle is two steps
    (* gclk *) wire global_clock;
    logic clk = 1'b0;
    logic started = 1'b0;

    always @(posedge global_clock) begin
        clk <= !clk;
        started <= 1'b1;
    end

    // Inputs change only in the step after a rising edge of clk and hold through the next one
    logic [47:0] inputs;

    assign inputs = {rst_n, ti_in_valid, ti_in_data, ti_in_sym_start, ti_in_sym_end, ti_in_new_config, ti_in_n,
                     ti_in_m, ti_in_quotient, ti_in_remainder, check_ready, clearing};

    always @(posedge global_clock) begin
        if (!clk) assume (inputs == $past(inputs));
    end

    always_comb begin
        if (!started) assume (!rst_n);
    end

    // Address unit, stepping E's with PAIR, which has the pair flag as an extra output
    logic        ti_in_ready;
    logic        cell_valid;
    logic [11:0] cell_data;
    logic        cell_bypass;
    logic        cell_zero;
    logic [2:0]  cell_bank;
    logic [8:0]  cell_address;
    logic        cell_half;
    logic        cell_sym_start;
    logic        cell_sym_end;
    logic        cell_new_config;
    logic [9:0]  cell_n;
    logic        busy;
`ifdef PAIR
    logic        cell_pair;
`endif

    delay_address unit (
        .clk              (clk),
        .rst_n            (rst_n),
        .test_enable      (1'b0),
        .ti_in_valid      (ti_in_valid),
        .ti_in_ready      (ti_in_ready),
        .ti_in_data       (ti_in_data),
        .ti_in_sym_start  (ti_in_sym_start),
        .ti_in_sym_end    (ti_in_sym_end),
        .ti_in_new_config (ti_in_new_config),
        .ti_in_n          (ti_in_n),
        .ti_in_m          (ti_in_m),
        .ti_in_quotient   (ti_in_quotient),
        .ti_in_remainder  (ti_in_remainder),
        .check_ready      (check_ready),
        .clearing         (clearing),
        .cell_valid       (cell_valid),
        .cell_data        (cell_data),
        .cell_bypass      (cell_bypass),
        .cell_zero        (cell_zero),
        .cell_bank        (cell_bank),
        .cell_address     (cell_address),
        .cell_half        (cell_half),
`ifdef PAIR
        .cell_pair        (cell_pair),
`endif
        .cell_sym_start   (cell_sym_start),
        .cell_sym_end     (cell_sym_end),
        .cell_new_config  (cell_new_config),
        .cell_n           (cell_n),
        .busy             (busy)
    );

    // The same record of the last cell taken as the scheduler miter keeps
    logic       taken_store;
    logic       last_store = 1'b0;
    logic [2:0] last_bank = 3'd0;

    assign taken_store = cell_valid & check_ready & !cell_bypass;

    always_ff @(posedge clk) begin
        last_store <= taken_store;
        last_bank <= cell_bank;
    end

    // Consecutive cells taken for the store are in different banks
    always_comb begin
        if (last_store && taken_store) assert (cell_bank != last_bank);
    end

    // The cell after a store cell of class c and line l is of class c + 1 and line l, or of class 0
    always_comb begin
        if (cell_valid && !cell_bypass && unit.next_class != 4'd0)
            assert (3'(unit.next_class[2:0] + unit.next_line[3:1]) == 3'(cell_bank + 3'd1));
        if (last_store && cell_valid && !cell_bypass) assert (cell_bank == 3'(last_bank + 3'd1));
    end

endmodule
