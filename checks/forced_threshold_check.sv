// Write queues against the forced-write threshold, with the store's bank order as the only rule on cells

// The clock and the free values come from the other frontend, which has the solver's global clock and $anyseq.
(* blackbox *)
module formal_clock_source (
    output logic clk
);
endmodule

(* blackbox *)
module formal_any_value #(
    parameter int WIDTH = 1
) (
    output logic [WIDTH-1:0] value
);
endmodule

module forced_threshold_check;

    localparam int WQ_DEPTH = 6;

    // occupancy bit of the forced-write tap: WQ_DEPTH - 1 in stepping A, WQ_DEPTH - 2 from stepping B on
`ifdef FORCED_AT_DEPTH
    localparam int FORCED_TAP = WQ_DEPTH - 1;
`else
    localparam int FORCED_TAP = WQ_DEPTH - 2;
`endif

    logic clk;

    formal_clock_source u_clock (
        .clk (clk)
    );

    // Controls change just after a rising edge, as the flops that drive them do. Scan enable stays low.
    logic [10:0] next_controls;
    logic [10:0] controls;
    logic        rst_n;
    logic        ti_out_ready;
    logic        queue_hold;
    logic        inject_valid;
    logic [5:0]  inject_mask;
    logic        inject_target;

    formal_any_value #(
        .WIDTH (11)
    ) u_next_controls (
        .value (next_controls)
    );

    // The proof starts in reset. Its cover and free runs start with the store cleared, since the clear takes 512
    // cycles.
`ifdef START_CLEARED
    initial controls = 11'h400;
`else
    initial controls = '0;
`endif
    always_ff @(posedge clk) controls <= next_controls;
    assign {rst_n, ti_out_ready, queue_hold, inject_valid, inject_mask, inject_target} = controls;

    // read words of the banks, any value
    logic [7:0][29:0] bank_read_word;
    logic [7:0][4:0]  bank_read_syndrome;
    logic [7:0]       bank_read_parity;

    formal_any_value #(
        .WIDTH (288)
    ) u_read (
        .value ({bank_read_word, bank_read_syndrome, bank_read_parity})
    );

    // Cells come from a register that loads the next one when it is empty or its cell moves on, as in the address
    // unit, and stays while the reset clear runs.
    logic [40:0] next_fields;
    logic [39:0] fields;
    logic        cell_valid;
    logic [11:0] cell_data;
    logic        cell_bypass;
    logic        cell_zero;
    logic [2:0]  cell_bank;
    logic [8:0]  cell_address;
    logic        cell_half;
    logic        cell_pair;
    logic        cell_sym_start;
    logic        cell_sym_end;
    logic        cell_new_config;
    logic [9:0]  cell_n;
    logic        check_ready;
    logic        clearing;

    formal_any_value #(
        .WIDTH (41)
    ) u_next_cell (
        .value (next_fields)
    );

    initial cell_valid = 1'b0;
    initial fields = '0;
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            cell_valid <= 1'b0;
        end else if (!clearing && (!cell_valid || check_ready)) begin
            cell_valid <= next_fields[40];
        end
    end

    always_ff @(posedge clk) begin
        if (!clearing && (!cell_valid || check_ready)) begin
            fields <= next_fields[39:0];
        end
    end

    assign {cell_data, cell_bypass, cell_zero, cell_bank, cell_address, cell_half, cell_pair,
            cell_sym_start, cell_sym_end, cell_new_config, cell_n} = fields;

    // Adjacent cells of a symbol that use the store are in different banks (the reference model's check of the
    // store, for every N and M), and cell 0 of every symbol bypasses it.
    logic       last_store;
    logic [2:0] last_bank;

    initial last_store = 1'b0;
    initial last_bank = 3'd0;
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            last_store <= 1'b0;
        end else if (cell_valid && check_ready) begin
            last_store <= !cell_bypass;
        end
    end

    always_ff @(posedge clk) begin
        if (cell_valid && check_ready) begin
            last_bank <= cell_bank;
        end
    end

`ifndef FREE_BANKS
    always @* assume (!(cell_valid && !cell_bypass && last_store && cell_bank == last_bank));
`endif

    write_scheduler #(
        .WQ_DEPTH (WQ_DEPTH)
    ) u_scheduler (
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
`ifdef CELL_PAIR
        .cell_pair                 (cell_pair),
`endif
        .cell_sym_start            (cell_sym_start),
        .cell_sym_end              (cell_sym_end),
        .cell_new_config           (cell_new_config),
        .cell_n                    (cell_n),
        .check_ready               (check_ready),
        .clearing                  (clearing),
        .near_full                 (),
        .bank_select               (),
        .bank_write                (),
        .bank_address              (),
        .bank_write_data           (),
        .bank_read_word            (bank_read_word),
        .bank_read_syndrome        (bank_read_syndrome),
        .bank_read_parity          (bank_read_parity),
        .ti_out_valid              (),
        .ti_out_ready              (ti_out_ready),
        .ti_out_data               (),
        .ti_out_sym_start          (),
        .ti_out_sym_end            (),
        .ti_out_new_config         (),
        .ti_out_n                  (),
        .queue_hold                (queue_hold),
        .inject_valid              (inject_valid),
        .inject_mask               (inject_mask),
        .inject_target             (inject_target),
        .inject_done               (),
        .event_store_corrected     (),
        .event_store_uncorrectable (),
        .busy                      ()
    );

    // Hold the induction to states that the pipeline can reach. The read stage holds the last cell that moved on,
    // and the reset clear starts from empty queues and stages. The free run keeps only the tap itself.
`ifndef FREE_BANKS
    always @* begin
        if (u_scheduler.read_full && u_scheduler.read_read)
            assert (last_store && last_bank == u_scheduler.read_bank_number);
        if (u_scheduler.read_full && u_scheduler.read_read && u_scheduler.merge_full && u_scheduler.merge_read)
            assert (u_scheduler.read_bank_number != u_scheduler.merge_bank);
        if (u_scheduler.clearing)
            assert (!u_scheduler.read_full && !u_scheduler.merge_full);
    end
`endif

    // Queues are thermometer codes. A queue one entry below the tap never has a word in the merge stage, because
    // its last push came from the read before, and no queue reaches the tap.
    for (genvar b = 0; b < 8; b++) begin : g_bank
`ifndef FREE_BANKS
        for (genvar s = 1; s < WQ_DEPTH; s++) begin : g_slot
            always @* assert (!u_scheduler.occupancy[b][s] || u_scheduler.occupancy[b][s - 1]);
        end

        always @* begin
            if (u_scheduler.clearing) assert (u_scheduler.occupancy[b] == '0);
            if (u_scheduler.occupancy[b][FORCED_TAP - 1])
                assert (!(u_scheduler.merge_full && u_scheduler.merge_read && u_scheduler.merge_bank == 3'(b)));
        end
`endif

        always @* assert (!u_scheduler.occupancy[b][FORCED_TAP]);

`ifdef COVER_QUEUES
        // the queue fills to one entry below the tap under the hold, and its bank is read there
        always @* cover (u_scheduler.occupancy[b][FORCED_TAP - 1] && queue_hold && u_scheduler.read_bank[b]);
`endif
    end

endmodule
