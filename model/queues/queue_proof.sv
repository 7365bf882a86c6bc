// Queue invariants of the write scheduler and the nets of its queue mutants

module queue_proof #(
    parameter int WQ_DEPTH = 6,
    // queue count at which in_ready falls: WQ_DEPTH - 1 in stepping A, WQ_DEPTH - 2 from stepping B on
    parameter int READY = 4
) (
    input logic             rst_n,
    input logic             cell_valid,
    input logic [11:0]      cell_data,
    input logic             cell_bypass,
    input logic             cell_zero,
    input logic [2:0]       cell_bank,
    input logic [8:0]       cell_address,
    input logic             cell_half,
    input logic             cell_pair,
    input logic             cell_sym_start,
    input logic             cell_sym_end,
    input logic             cell_new_config,
    input logic [9:0]       cell_n,
    input logic [7:0][29:0] bank_read_word,
    input logic [7:0][4:0]  bank_read_syndrome,
    input logic [7:0]       bank_read_parity,
    input logic             ti_out_ready,
    input logic             queue_hold,
    input logic             inject_valid,
    input logic [5:0]       inject_mask,
    input logic             inject_target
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
    logic [340:0] inputs;

    assign inputs = {rst_n, cell_valid, cell_data, cell_bypass, cell_zero, cell_bank, cell_address, cell_half, cell_pair,
                     cell_sym_start, cell_sym_end, cell_new_config, cell_n, bank_read_word, bank_read_syndrome,
                     bank_read_parity, ti_out_ready, queue_hold, inject_valid, inject_mask, inject_target};

    always @(posedge global_clock) begin
        if (!clk) assume (inputs == $past(inputs));
    end

    // Scheduler, stepping E's with HELD, which takes the pair flag of the cell
    logic             check_ready;
    logic             clearing;
    logic             near_full;
    logic [7:0]       bank_select;
    logic [7:0]       bank_write;
    logic [7:0][8:0]  bank_address;
    logic [7:0][29:0] bank_write_data;
    logic             ti_out_valid;
    logic [11:0]      ti_out_data;
    logic             ti_out_sym_start;
    logic             ti_out_sym_end;
    logic             ti_out_new_config;
    logic [9:0]       ti_out_n;
    logic             inject_done;
    logic             event_store_corrected;
    logic             event_store_uncorrectable;
    logic             busy;

    write_scheduler #(
        .WQ_DEPTH (WQ_DEPTH)
    ) scheduler (
        .clk                       (clk),
        .rst_n                     (rst_n),
        .test_enable               (1'b0),
        .cell_valid                (cell_valid),
        .cell_data                 (cell_data),
        .cell_bypass               (cell_bypass),
        .cell_zero                 (cell_zero),
        .cell_bank                 (cell_bank),
        .cell_address              (cell_address),
        .cell_half                 (cell_half),
`ifdef HELD
        .cell_pair                 (cell_pair),
`endif
        .cell_sym_start            (cell_sym_start),
        .cell_sym_end              (cell_sym_end),
        .cell_new_config           (cell_new_config),
        .cell_n                    (cell_n),
        .check_ready               (check_ready),
        .clearing                  (clearing),
        .near_full                 (near_full),
        .bank_select               (bank_select),
        .bank_write                (bank_write),
        .bank_address              (bank_address),
        .bank_write_data           (bank_write_data),
        .bank_read_word            (bank_read_word),
        .bank_read_syndrome        (bank_read_syndrome),
        .bank_read_parity          (bank_read_parity),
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
        .event_store_uncorrectable (event_store_uncorrectable),
        .busy                      (busy)
    );

    // Start in reset, or with AFTER_CLEAR empty after the store clear
    // A bounded run from reset spends 512 cycles in the clear, so a run that must reach queued traffic starts after it.
    logic empty;

    always_comb begin
        empty = !scheduler.clearing && !scheduler.read_full && !scheduler.merge_full &&
                scheduler.output_count == 3'd0 && !scheduler.inject_taken && !scheduler.inject_done;
        for (int b = 0; b < 8; b++) begin
            empty &= scheduler.occupancy[b] == '0;
`ifdef HELD
            empty &= scheduler.held_valid[b] == 2'b00;
`endif
        end
`ifdef AFTER_CLEAR
        if (!started) assume (rst_n && empty);
`else
        if (!started) assume (!rst_n);
`endif
    end

    // Consecutive cells that the check stage takes for the store are in different banks
    // The address unit guarantees this at its own ports, which the bank order proof shows on it.
    logic       taken_store;
    logic       last_store = 1'b0;
    logic [2:0] last_bank = 3'd0;

    assign taken_store = cell_valid & check_ready & !cell_bypass;

    always_ff @(posedge clk) begin
        last_store <= taken_store;
        last_bank <= cell_bank;
    end

    always_comb begin
        if (last_store && taken_store) assume (cell_bank != last_bank);
    end

    // Queue invariants
    // A queue never holds more than READY entries, and a queue at READY gets no push, because the check stage never
    // reads one bank in two cycles in a row and a queue at READY writes whenever its bank has no read.
    for (genvar b = 0; b < 8; b++) begin : g_bank
        logic pushing;

        assign pushing = scheduler.merge_full && scheduler.merge_read && scheduler.merge_bank == 3'(b);

        always_comb begin
            for (int s = 1; s < WQ_DEPTH; s++) begin
                if (scheduler.occupancy[b][s]) assert (scheduler.occupancy[b][s - 1]);
            end
            assert (!scheduler.occupancy[b][READY]);
            if (scheduler.occupancy[b][READY - 1]) assert (!pushing);
            if (scheduler.clearing) assert (!scheduler.occupancy[b][0]);
        end
    end

    always_comb begin
        assert (!(scheduler.merge_full && scheduler.merge_read && scheduler.read_full && scheduler.read_read &&
                  scheduler.merge_bank == scheduler.read_bank_number));
        if (scheduler.read_full && scheduler.read_read)
            assert (last_store && last_bank == scheduler.read_bank_number);
        if (scheduler.clearing) assert (!scheduler.read_full && !scheduler.merge_full);
    end

    // Nets of the mutants
    // Each mutant changes one net. Where that net keeps its value in every state that the scheduler reaches, the
    // mutated scheduler follows the same states and drives the same outputs in every cycle.
    logic original;
    logic mutated;

    always_comb begin
        original = 1'b0;
        mutated = 1'b0;
`ifdef HIT_CELL_INVERTED
        original = scheduler.hit[1][5];
        mutated = !(scheduler.cell_store && scheduler.cell_bank == 3'd1) && scheduler.occupancy[1][5] &&
                  scheduler.entry_address[1][5] == scheduler.cell_address;
`endif
`ifdef HIT_ADDRESS_BIT5
        original = scheduler.hit[7][5];
        mutated = scheduler.cell_store && scheduler.cell_bank == 3'd7 && scheduler.occupancy[7][5] &&
                  scheduler.entry_address[7][5] == (scheduler.cell_address & 9'h1DF);
`endif
`ifdef HIT_ADDRESS_BIT1
        original = scheduler.hit[4][5];
        mutated = scheduler.cell_store && scheduler.cell_bank == 3'd4 && scheduler.occupancy[4][5] &&
                  scheduler.entry_address[4][5] == (scheduler.cell_address & 9'h1FD);
`endif
`ifdef KEPT_MERGE_LAST
        original = scheduler.g_queue[3].kept_merge[5];
        mutated = 1'b0;
`endif
`ifdef PUSH_HERE_LAST
        original = scheduler.g_queue[2].push_here[5];
        mutated = scheduler.g_queue[2].push & scheduler.g_queue[2].kept[5] & scheduler.g_queue[2].kept[4];
`endif
`ifdef OCCUPANCY_KEPT
        original = scheduler.g_queue[2].kept[4] | scheduler.g_queue[2].push_here[4];
        mutated = scheduler.g_queue[2].push_here[4];
`endif
`ifdef ADDRESS_LOAD_SHIFT
        original = scheduler.g_queue[5].address_load[3];
        mutated = scheduler.g_queue[5].push_here[3];
`endif
`ifdef WORD_LOAD_MERGE
        original = scheduler.g_queue[2].word_load[3];
        mutated = scheduler.g_queue[2].address_load[3];
`endif
`ifdef KEPT_FOURTH
        original = scheduler.g_queue[7].kept[3];
        mutated = scheduler.g_queue[7].shift[3] & scheduler.occupancy[7][4];
`endif
        assert (original == mutated);
    end

endmodule
