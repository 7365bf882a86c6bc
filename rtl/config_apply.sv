// Configuration merge and install

module config_apply (
    input  logic         clk,
    input  logic         rst_core_n,
    input  logic         test_enable,

    input  logic         apply_request,
    input  logic         apply_commit,
    output logic         apply_ack,
    output logic         apply_error,
    input  logic [4:0]   stage_depth,
    input  logic         stage_spacing,
    input  logic [12:0]  stage_active_first,
    input  logic [12:0]  stage_active_last,
    input  logic [12:0]  stage_plc_start,
    input  logic         stage_plc_enable,
    input  logic [4:0]   stage_band_count,
    input  logic [5:0]   stage_pilot_count,
    input  logic [259:0] stage_band_first,
    input  logic [259:0] stage_band_last,
    input  logic [415:0] stage_pilot,

    input  logic         configured,
    input  logic         config_unused,
    output logic         pend_valid,
    output logic [9:0]   pend_n,
    output logic [4:0]   pend_m,
    output logic [9:0]   pend_quotient,
    output logic [3:0]   pend_remainder,
    output logic [12:0]  rd_active_first,
    output logic [689:0] rd_run_first,
    output logic [689:0] rd_run_last,
    output logic [5:0]   rd_run_count,
    input  logic         install_now,
    input  logic         install_take,
    input  logic         read_take,
    output logic         show_configured,
    output logic         show_merged
);

    localparam int BANDS = 20;
    localparam int PILOTS = 32;
    localparam int RUNS = 53;
    localparam int MAX_CELLS = 900;

    typedef enum logic [2:0] {
        IDLE,
        LOAD,
        CHECK,
        MERGE,
        DIVIDE,
        ACKNOWLEDGE
    } state_t;

    state_t state;
    logic   request_synced;
    logic   commit_synced;
    logic   install;
    logic   locked;
    logic   taken_early;
    logic   busy;
    logic   abandon;
    logic   start;
    logic   error;
    logic   scalar_error;
    logic   pick_any;
    logic   divide_done;

    sync_bit u_sync_request (
        .clock(clk),
        .reset_n(rst_core_n),
        .data_in(apply_request),
        .data_out(request_synced)
    );

    sync_bit u_sync_commit (
        .clock(clk),
        .reset_n(rst_core_n),
        .data_in(apply_commit),
        .data_out(commit_synced)
    );

    // Start a merge only while the pending list is free
    // The request stays high after a commit until the acknowledge has fallen, so a committed request starts nothing.
    assign install = install_now || install_take;
    assign start = state == IDLE && request_synced && !commit_synced && !locked && !install;
    assign busy = state == LOAD || state == CHECK || state == MERGE || state == DIVIDE;
    assign abandon = busy && !request_synced;

    // Sequence the apply
    // A request that falls before the commit was dropped by an APB reset, and the merge is discarded. The commit
    // rises at the pclk edge that ends the apply, so a configuration becomes installable only after software can
    // see the end. The status levels show the outcome from the acknowledge on, ahead of that edge, and fall again
    // if the apply is abandoned. The pending configuration was cleared when the merge began, because the merge
    // overwrites it.
    always_ff @(posedge clk or negedge rst_core_n) begin
        if (!rst_core_n) begin
            state <= IDLE;
            apply_ack <= 1'b0;
            apply_error <= 1'b0;
            pend_valid <= 1'b0;
            show_configured <= 1'b0;
            show_merged <= 1'b0;
        end else begin
            if (install) begin
                pend_valid <= 1'b0;
                show_merged <= 1'b0;
            end

            case (state)
                IDLE: begin
                    if (start) begin
                        state <= LOAD;
                        pend_valid <= 1'b0;
                        show_merged <= 1'b0;
                    end
                end
                LOAD: begin
                    state <= abandon ? IDLE : CHECK;
                end
                CHECK: begin
                    if (abandon)
                        state <= IDLE;
                    else if (scalar_error)
                        state <= DIVIDE;
                    else
                        state <= MERGE;
                end
                MERGE: begin
                    if (abandon)
                        state <= IDLE;
                    else if (!pick_any)
                        state <= DIVIDE;
                end
                DIVIDE: begin
                    if (abandon) begin
                        state <= IDLE;
                    end else if (divide_done) begin
                        state <= ACKNOWLEDGE;
                        apply_ack <= 1'b1;
                        apply_error <= error;
                        show_configured <= show_configured || !error;
                        show_merged <= configured && !error;
                    end
                end
                ACKNOWLEDGE: begin
                    if (commit_synced) begin
                        state <= IDLE;
                        apply_ack <= 1'b0;
                        pend_valid <= !error;
                    end else if (!request_synced) begin
                        state <= IDLE;
                        apply_ack <= 1'b0;
                        show_configured <= configured;
                        show_merged <= 1'b0;
                    end
                end
                default: begin
                    state <= IDLE;
                end
            endcase
        end
    end

    // Lock the pending list from install to read take
    // A configuration installed at once is copied to the read side at once and leaves the list free, so a further
    // apply need not wait for traffic. The read take of its first symbol then copies nothing. If the first start
    // cell installs a later configuration, that symbol is the later one's and its read take copies as usual.
    always_ff @(posedge clk or negedge rst_core_n) begin
        if (!rst_core_n) begin
            locked <= 1'b0;
            taken_early <= 1'b0;
        end else begin
            if (install_now)
                taken_early <= 1'b1;
            else if (read_take || (install_take && config_unused))
                taken_early <= 1'b0;

            if (install_take)
                locked <= 1'b1;
            else if (read_take && !taken_early)
                locked <= 1'b0;
        end
    end

    // Gate the merge clock
    // The gates of the staging reads and of the pending list open only while a merge runs, so their shared clock
    // stops otherwise. The merge registers' own gate has the same enable and the read-side copy's gate drives the
    // deepest tree of the block, so both stay on the free clock, where a second gate adds no saving and no delay.
    // The state machine, the lock and the request synchronizer stay on the free clock too.
    logic merge_clock;

    clock_gate u_unit_gate (
        .clock(clk),
        .enable(busy),
        .test_enable(test_enable),
        .gated_clock(merge_clock)
    );

    // Take the scalar staging registers
    logic        load_clock;
    logic [4:0]  cfg_depth;
    logic        cfg_spacing;
    logic [12:0] cfg_active_first;
    logic [12:0] cfg_active_last;
    logic [12:0] cfg_plc_start;
    logic        cfg_plc_enable;
    logic [4:0]  cfg_band_count;
    logic [5:0]  cfg_pilot_count;

    clock_gate u_gate_load (
        .clock(merge_clock),
        .enable(state == LOAD && request_synced),
        .test_enable(test_enable),
        .gated_clock(load_clock)
    );

    always_ff @(posedge load_clock or negedge rst_core_n) begin
        if (!rst_core_n) begin
            cfg_depth <= '0;
            cfg_spacing <= 1'b0;
            cfg_active_first <= '0;
            cfg_active_last <= '0;
            cfg_plc_start <= '0;
            cfg_plc_enable <= 1'b0;
            cfg_band_count <= '0;
            cfg_pilot_count <= '0;
        end else begin
            cfg_depth <= stage_depth;
            cfg_spacing <= stage_spacing;
            cfg_active_first <= stage_active_first;
            cfg_active_last <= stage_active_last;
            cfg_plc_start <= stage_plc_start;
            cfg_plc_enable <= stage_plc_enable;
            cfg_band_count <= stage_band_count;
            cfg_pilot_count <= stage_pilot_count;
        end
    end

    // Check the scalar fields
    assign scalar_error = cfg_depth == 5'd0 || cfg_depth > 5'd16 || cfg_band_count > 5'(BANDS)
                                            || cfg_pilot_count > 6'(PILOTS) || cfg_active_first > cfg_active_last
                                            || (!cfg_spacing && cfg_active_last[12]);

    // Read the band and pilot tables
    // The band table is padded to 32 entries with zeros, so the fetch past the last band reads a defined value.
    logic [12:0] band_first_table [32];
    logic [12:0] band_last_table [32];
    logic [12:0] pilot_table [PILOTS];

    for (genvar b = 0; b < 32; b++) begin : band_table
        if (b < BANDS) begin : staged
            assign band_first_table[b] = stage_band_first[13*b +: 13];
            assign band_last_table[b] = stage_band_last[13*b +: 13];
        end else begin : padding
            assign band_first_table[b] = '0;
            assign band_last_table[b] = '0;
        end
    end

    for (genvar p = 0; p < PILOTS; p++) begin : pilot_table_entry
        assign pilot_table[p] = stage_pilot[13*p +: 13];
    end

    // Fetch the head of each table
    logic        work_clock;
    logic        band_clock;
    logic        pilot_clock;
    logic [4:0]  band_fetch;
    logic [5:0]  pilot_fetch;
    logic        band_valid;
    logic [12:0] band_first;
    logic [12:0] band_last;
    logic        pilot_valid;
    logic [12:0] pilot_index;
    logic        take_band;
    logic        take_pilot;
    logic        take_plc;
    logic        plc_taken;
    logic        plc_valid;
    logic [13:0] plc_last;

    clock_gate u_gate_band (
        .clock(merge_clock),
        .enable(request_synced && (state == CHECK || (state == MERGE && take_band))),
        .test_enable(test_enable),
        .gated_clock(band_clock)
    );

    clock_gate u_gate_pilot (
        .clock(merge_clock),
        .enable(request_synced && (state == CHECK || (state == MERGE && take_pilot))),
        .test_enable(test_enable),
        .gated_clock(pilot_clock)
    );

    always_ff @(posedge band_clock or negedge rst_core_n) begin
        if (!rst_core_n) begin
            band_valid <= 1'b0;
            band_first <= '0;
            band_last <= '0;
        end else begin
            band_valid <= band_fetch < cfg_band_count;
            band_first <= band_first_table[band_fetch];
            band_last <= band_last_table[band_fetch];
        end
    end

    always_ff @(posedge pilot_clock or negedge rst_core_n) begin
        if (!rst_core_n) begin
            pilot_valid <= 1'b0;
            pilot_index <= '0;
        end else begin
            pilot_valid <= pilot_fetch < cfg_pilot_count;
            pilot_index <= pilot_table[pilot_fetch[4:0]];
        end
    end

    // Pick the lowest head
    // Equal first indices are an overlap, which the next stage reports whichever head goes first.
    assign plc_valid = cfg_plc_enable && !plc_taken;
    assign plc_last = {1'b0, cfg_plc_start} + (cfg_spacing ? 14'd15 : 14'd7);

    assign take_band = band_valid && (!pilot_valid || band_first <= pilot_index)
                                      && (!plc_valid || band_first <= cfg_plc_start);
    assign take_pilot = pilot_valid && !take_band && (!plc_valid || pilot_index <= cfg_plc_start);
    assign take_plc = plc_valid && !take_band && !take_pilot;
    assign pick_any = take_band || take_pilot || take_plc;

    // Gate the merge registers while no apply runs
    clock_gate u_gate_work (
        .clock(clk),
        .enable(busy),
        .test_enable(test_enable),
        .gated_clock(work_clock)
    );

    // Run the merge pipeline
    // Stage one picks the head, stage two checks it against the open run and either extends that run or opens
    // a new one, and stage three writes the run into its pending entry.
    logic        element_valid;
    logic [12:0] element_first;
    logic [13:0] element_last;
    logic [13:0] element_length;
    logic        open_valid;
    logic [12:0] open_first;
    logic [13:0] open_last;
    logic        joins;
    logic        faulty;
    logic [5:0]  run_count;
    logic        write_valid;
    logic [5:0]  write_index;
    logic [12:0] write_first;
    logic [12:0] write_last;
    logic [13:0] cell_count;
    logic [3:0]  divide_step;
    logic [9:0]  quotient;
    logic [3:0]  remainder;
    logic [4:0]  trial;
    logic        fits;

    assign element_length = element_last - {1'b0, element_first} + 14'd1;
    assign joins = open_valid && {1'b0, element_first} == open_last + 14'd1;
    assign faulty = {1'b0, element_first} > element_last
                              || element_first < cfg_active_first
                              || element_last > {1'b0, cfg_active_last}
                              || (open_valid && {1'b0, element_first} <= open_last);

    assign trial = {remainder, quotient[9]};
    assign fits = trial >= cfg_depth;
    assign divide_done = divide_step == 4'd10;

    always_ff @(posedge work_clock or negedge rst_core_n) begin
        if (!rst_core_n) begin
            band_fetch <= '0;
            pilot_fetch <= '0;
            plc_taken <= 1'b0;
            element_valid <= 1'b0;
            element_first <= '0;
            element_last <= '0;
            open_valid <= 1'b0;
            open_first <= '0;
            open_last <= '0;
            run_count <= '0;
            write_valid <= 1'b0;
            write_index <= '0;
            write_first <= '0;
            write_last <= '0;
            cell_count <= '0;
            error <= 1'b0;
            divide_step <= '0;
            quotient <= '0;
            remainder <= '0;
        end else begin
            case (state)
                LOAD: begin
                    band_fetch <= '0;
                    pilot_fetch <= '0;
                    plc_taken <= 1'b0;
                    element_valid <= 1'b0;
                    open_valid <= 1'b0;
                    run_count <= '0;
                    write_valid <= 1'b0;
                    error <= 1'b0;
                    divide_step <= '0;
                end

                CHECK: begin
                    band_fetch <= 5'd1;
                    pilot_fetch <= 6'd1;
                    error <= scalar_error;
                    cell_count <= {1'b0, cfg_active_last} - {1'b0, cfg_active_first} + 14'd1;
                end

                MERGE: begin
                    // Pick
                    element_valid <= pick_any;
                    if (take_band) begin
                        band_fetch <= band_fetch + 5'd1;
                        element_first <= band_first;
                        element_last <= {1'b0, band_last};
                    end else if (take_pilot) begin
                        pilot_fetch <= pilot_fetch + 6'd1;
                        element_first <= pilot_index;
                        element_last <= {1'b0, pilot_index};
                    end else if (take_plc) begin
                        plc_taken <= 1'b1;
                        element_first <= cfg_plc_start;
                        element_last <= plc_last;
                    end

                    // Check and join
                    write_valid <= element_valid;
                    if (element_valid) begin
                        if (faulty)
                            error <= 1'b1;
                        cell_count <= cell_count - element_length;
                        open_valid <= 1'b1;
                        open_last <= element_last;
                        write_last <= element_last[12:0];
                        if (joins) begin
                            write_index <= run_count - 6'd1;
                            write_first <= open_first;
                        end else begin
                            write_index <= run_count;
                            write_first <= element_first;
                            open_first <= element_first;
                            run_count <= run_count + 6'd1;
                        end
                    end
                end

                DIVIDE: begin
                    write_valid <= 1'b0;
                    divide_step <= divide_step + 4'd1;
                    if (divide_step == 4'd0) begin
                        quotient <= cell_count[9:0];
                        remainder <= '0;
                        if (cell_count == 14'd0 || cell_count > 14'(MAX_CELLS))
                            error <= 1'b1;
                    end else begin
                        quotient <= {quotient[8:0], fits};
                        remainder <= fits ? 4'(trial - cfg_depth) : trial[3:0];
                    end
                end

                default: begin
                end
            endcase
        end
    end

    // Write the pending list
    logic [12:0] pend_first [RUNS];
    logic [12:0] pend_last [RUNS];

    for (genvar r = 0; r < RUNS; r++) begin : pending_entry
        logic clock;

        clock_gate u_gate (
            .clock(merge_clock),
            .enable(busy && write_valid && write_index == 6'(r)),
            .test_enable(test_enable),
            .gated_clock(clock)
        );

        logic [12:0] first_index;
        logic [12:0] last_index;

        always_ff @(posedge clock or negedge rst_core_n) begin
            if (!rst_core_n) begin
                first_index <= '0;
                last_index <= '0;
            end else begin
                first_index <= write_first;
                last_index <= write_last;
            end
        end

        assign pend_first[r] = first_index;
        assign pend_last[r] = last_index;
    end

    assign pend_n = cell_count[9:0];
    assign pend_m = cfg_depth;
    assign pend_quotient = quotient;
    assign pend_remainder = remainder;

    // Copy the pending list to the read side
    logic take_clock;

    clock_gate u_gate_take (
        .clock(clk),
        .enable(install_now || (read_take && locked && !taken_early)),
        .test_enable(test_enable),
        .gated_clock(take_clock)
    );

    always_ff @(posedge take_clock or negedge rst_core_n) begin
        if (!rst_core_n) begin
            rd_active_first <= '0;
            rd_run_count <= '0;
        end else begin
            rd_active_first <= cfg_active_first;
            rd_run_count <= run_count;
        end
    end

    // The list ports carry one spare bit above the last run
    assign rd_run_first[689] = 1'b0;
    assign rd_run_last[689] = 1'b0;

    for (genvar r = 0; r < RUNS; r++) begin : read_entry
        always_ff @(posedge take_clock or negedge rst_core_n) begin
            if (!rst_core_n) begin
                rd_run_first[13*r +: 13] <= '0;
                rd_run_last[13*r +: 13] <= '0;
            end else begin
                rd_run_first[13*r +: 13] <= pend_first[r];
                rd_run_last[13*r +: 13] <= pend_last[r];
            end
        end
    end

endmodule
