// APB configuration registers

module config_regs (
    input  logic         pclk,
    input  logic         rst_apb_n,
    input  logic         test_enable,

    input  logic         apb_psel,
    input  logic         apb_penable,
    input  logic         apb_pwrite,
    input  logic [11:0]  apb_paddr,
    input  logic [31:0]  apb_pwdata,
    output logic [31:0]  apb_prdata,
    output logic         apb_pready,
    output logic         apb_pslverr,
    output logic         irq,

    output logic         apply_request,
    output logic         apply_commit,
    input  logic         apply_ack,
    input  logic         apply_error,
    output logic [4:0]   stage_depth,
    output logic         stage_spacing,
    output logic [12:0]  stage_active_first,
    output logic [12:0]  stage_active_last,
    output logic [12:0]  stage_plc_start,
    output logic         stage_plc_enable,
    output logic [4:0]   stage_band_count,
    output logic [5:0]   stage_pilot_count,
    output logic [259:0] stage_band_first,
    output logic [259:0] stage_band_last,
    output logic [415:0] stage_pilot,

    input  logic         status_configured,
    input  logic         status_merged,
    output logic         test_queue_hold,

    input  logic         store_corrected_pulse,
    input  logic         store_uncorrectable_pulse,
    input  logic         buffer_corrected_pulse,
    input  logic         buffer_uncorrectable_pulse,
    input  logic         framing_pulse,

    output logic         inject_request,
    output logic [5:0]   inject_request_mask,
    output logic         inject_request_target,
    output logic         inject_request_buffer,
    input  logic         inject_request_ack
);

    localparam int BANDS = 20;
    localparam int PILOTS = 32;

    // Decode the word address
    logic [9:0] word;
    logic       select_ctrl;
    logic       select_status;
    logic       select_depth;
    logic       select_spacing;
    logic       select_active;
    logic       select_plc;
    logic       select_counts;
    logic       select_test;
    logic       select_irq_status;
    logic       select_irq_mask;
    logic       select_inject;
    logic [3:0] select_counter;
    logic       select_band;
    logic       select_pilot;
    logic [4:0] table_index;
    logic       listed;
    logic       staging;

    assign word = apb_paddr[11:2];
    assign select_ctrl = word == 10'h000;
    assign select_status = word == 10'h001;
    assign select_depth = word == 10'h002;
    assign select_spacing = word == 10'h003;
    assign select_active = word == 10'h004;
    assign select_plc = word == 10'h005;
    assign select_counts = word == 10'h006;
    assign select_test = word == 10'h007;
    assign select_irq_status = word == 10'h008;
    assign select_irq_mask = word == 10'h009;
    assign select_inject = word == 10'h00A;
    assign select_counter[0] = word == 10'h00C;
    assign select_counter[1] = word == 10'h00D;
    assign select_counter[2] = word == 10'h00E;
    assign select_counter[3] = word == 10'h00F;
    assign select_band = word[9:6] == 4'h1 && word[5:0] < 6'(BANDS);
    assign select_pilot = word[9:5] == 5'b00100;
    assign table_index = word[4:0];

    assign staging = select_depth | select_spacing | select_active | select_plc | select_counts | select_band
                                  | select_pilot;
    assign listed = staging | select_ctrl | select_status | select_test | select_irq_status | select_irq_mask
                                | select_inject | (|select_counter);

    // Hold ready low for one cycle after the reset synchronizer releases
    always_ff @(posedge pclk or negedge rst_apb_n) begin
        if (!rst_apb_n)
            apb_pready <= 1'b0;
        else
            apb_pready <= 1'b1;
    end

    // Decide the response at the setup phase
    // A transfer that starts while ready is low is decided again in every waiting cycle, so the write and the
    // read data follow the state in the cycle before the one that completes it.
    logic        capture;
    logic        access;
    logic        apply_pending;
    logic        inject_arm;
    logic        refused;
    logic        write_allowed;
    logic        write;
    logic [31:0] read_value;

    assign capture = apb_psel && !(apb_penable && apb_pready);
    assign access = apb_psel && apb_penable && apb_pready;
    assign refused = apb_pwrite && ((staging && apply_pending) || (select_inject && inject_arm));

    always_ff @(posedge pclk or negedge rst_apb_n) begin
        if (!rst_apb_n) begin
            apb_prdata <= '0;
            apb_pslverr <= 1'b0;
            write_allowed <= 1'b0;
        end else if (capture) begin
            apb_pslverr <= !listed || refused;
            write_allowed <= apb_pwrite && listed && !refused;
            if (!apb_pwrite)
                apb_prdata <= read_value;
        end
    end

    assign write = access && write_allowed;

    // Gate the staging registers
    // Every staging and table register loads only on an APB write, so the clock of their gates stops otherwise.
    logic        staging_clock;
    logic        spacing_clock;
    logic        active_clock;
    logic        plc_clock;
    logic        counts_clock;

    clock_gate u_unit_gate (
        .clock(pclk),
        .enable(write),
        .test_enable(test_enable),
        .gated_clock(staging_clock)
    );

    clock_gate u_gate_spacing (
        .clock(staging_clock),
        .enable(write && select_spacing),
        .test_enable(test_enable),
        .gated_clock(spacing_clock)
    );

    clock_gate u_gate_active (
        .clock(staging_clock),
        .enable(write && select_active),
        .test_enable(test_enable),
        .gated_clock(active_clock)
    );

    clock_gate u_gate_plc (
        .clock(staging_clock),
        .enable(write && select_plc),
        .test_enable(test_enable),
        .gated_clock(plc_clock)
    );

    clock_gate u_gate_counts (
        .clock(staging_clock),
        .enable(write && select_counts),
        .test_enable(test_enable),
        .gated_clock(counts_clock)
    );

    // Store the staging registers
    // Keep DEPTH on the free-running clock so that its nonzero default loads at any clock edge in reset
    always_ff @(posedge pclk or negedge rst_apb_n) begin
        if (!rst_apb_n)
            stage_depth <= 5'd1;
        else if (write && select_depth)
            stage_depth <= apb_pwdata[4:0];
    end

    always_ff @(posedge spacing_clock or negedge rst_apb_n) begin
        if (!rst_apb_n)
            stage_spacing <= 1'b0;
        else
            stage_spacing <= apb_pwdata[0];
    end

    always_ff @(posedge active_clock or negedge rst_apb_n) begin
        if (!rst_apb_n) begin
            stage_active_first <= '0;
            stage_active_last <= '0;
        end else begin
            stage_active_first <= apb_pwdata[12:0];
            stage_active_last <= apb_pwdata[28:16];
        end
    end

    always_ff @(posedge plc_clock or negedge rst_apb_n) begin
        if (!rst_apb_n) begin
            stage_plc_start <= '0;
            stage_plc_enable <= 1'b0;
        end else begin
            stage_plc_start <= apb_pwdata[12:0];
            stage_plc_enable <= apb_pwdata[31];
        end
    end

    always_ff @(posedge counts_clock or negedge rst_apb_n) begin
        if (!rst_apb_n) begin
            stage_band_count <= '0;
            stage_pilot_count <= '0;
        end else begin
            stage_band_count <= apb_pwdata[4:0];
            stage_pilot_count <= apb_pwdata[13:8];
        end
    end

    // Store the band and pilot tables
    logic [12:0] band_first [BANDS];
    logic [12:0] band_last [BANDS];
    logic [12:0] pilot [PILOTS];

    for (genvar b = 0; b < BANDS; b++) begin : band
        logic clock;

        clock_gate u_gate (
            .clock(staging_clock),
            .enable(write && select_band && table_index == 5'(b)),
            .test_enable(test_enable),
            .gated_clock(clock)
        );

        logic [12:0] first_index;
        logic [12:0] last_index;

        always_ff @(posedge clock or negedge rst_apb_n) begin
            if (!rst_apb_n) begin
                first_index <= '0;
                last_index <= '0;
            end else begin
                first_index <= apb_pwdata[12:0];
                last_index <= apb_pwdata[28:16];
            end
        end

        assign band_first[b] = first_index;
        assign band_last[b] = last_index;

        assign stage_band_first[13*b +: 13] = band_first[b];
        assign stage_band_last[13*b +: 13] = band_last[b];
    end

    for (genvar p = 0; p < PILOTS; p++) begin : pilot_entry
        logic clock;

        clock_gate u_gate (
            .clock(staging_clock),
            .enable(write && select_pilot && table_index == 5'(p)),
            .test_enable(test_enable),
            .gated_clock(clock)
        );

        logic [12:0] index;

        always_ff @(posedge clock or negedge rst_apb_n) begin
            if (!rst_apb_n)
                index <= '0;
            else
                index <= apb_pwdata[12:0];
        end

        assign pilot[p] = index;

        assign stage_pilot[13*p +: 13] = pilot[p];
    end

    // Run the apply handshake
    // The request rises only once the acknowledge of the previous apply has fallen, and the error flag is taken
    // while the acknowledge is high. The commit rises at the edge that ends the apply, so the core can tell the
    // end from a request dropped by preset_n. Request and commit stay high until the acknowledge falls, and the
    // request falls first.
    typedef enum logic [2:0] {
        APPLY_IDLE,
        APPLY_REQUEST,
        APPLY_FINISH,
        APPLY_CLOSE,
        APPLY_DROP
    } apply_state_t;

    apply_state_t apply_state;
    logic         apply_ack_synced;
    logic         apply_error_taken;
    logic         apply_done;

    sync_bit u_sync_apply_ack (
        .clock(pclk),
        .reset_n(rst_apb_n),
        .data_in(apply_ack),
        .data_out(apply_ack_synced)
    );

    always_ff @(posedge pclk or negedge rst_apb_n) begin
        if (!rst_apb_n) begin
            apply_state <= APPLY_IDLE;
            apply_pending <= 1'b0;
            apply_request <= 1'b0;
            apply_commit <= 1'b0;
            apply_error_taken <= 1'b0;
        end else begin
            if (write && select_ctrl && apb_pwdata[0])
                apply_pending <= 1'b1;

            case (apply_state)
                APPLY_IDLE: begin
                    if (apply_pending && !apply_ack_synced) begin
                        apply_state <= APPLY_REQUEST;
                        apply_request <= 1'b1;
                    end
                end
                APPLY_REQUEST: begin
                    if (apply_ack_synced) begin
                        apply_state <= APPLY_FINISH;
                        apply_error_taken <= apply_error;
                    end
                end
                APPLY_FINISH: begin
                    apply_state <= APPLY_CLOSE;
                    apply_pending <= 1'b0;
                    apply_commit <= 1'b1;
                end
                APPLY_CLOSE: begin
                    if (!apply_ack_synced) begin
                        apply_state <= APPLY_DROP;
                        apply_request <= 1'b0;
                    end
                end
                APPLY_DROP: begin
                    apply_state <= APPLY_IDLE;
                    apply_commit <= 1'b0;
                end
                default: begin
                    apply_state <= APPLY_IDLE;
                end
            endcase
        end
    end

    assign apply_done = apply_state == APPLY_FINISH;

    // Keep the test control
    always_ff @(posedge pclk or negedge rst_apb_n) begin
        if (!rst_apb_n)
            test_queue_hold <= 1'b0;
        else if (write && select_test)
            test_queue_hold <= apb_pwdata[0];
    end

    // Set and clear the interrupt status
    // Bit 3 has no flop in this stepping and reads 0.
    logic [6:0] irq_status;
    logic [6:0] irq_mask;
    logic [6:0] irq_set;
    logic [6:0] irq_clear;

    assign irq_set = {framing_pulse, apply_done && apply_error_taken, apply_done, 1'b0, buffer_corrected_pulse,
                                        store_uncorrectable_pulse, store_corrected_pulse};
    assign irq_clear = (write && select_irq_status) ? apb_pwdata[6:0] : 7'd0;

    always_ff @(posedge pclk or negedge rst_apb_n) begin
        if (!rst_apb_n) begin
            irq_status[2:0] <= '0;
            irq_status[6:4] <= '0;
        end else begin
            irq_status[2:0] <= (irq_status[2:0] & ~irq_clear[2:0]) | irq_set[2:0];
            irq_status[6:4] <= (irq_status[6:4] & ~irq_clear[6:4]) | irq_set[6:4];
        end
    end

    always_ff @(posedge pclk or negedge rst_apb_n) begin
        if (!rst_apb_n) begin
            irq_mask[2:0] <= '0;
            irq_mask[6:4] <= '0;
        end else if (write && select_irq_mask) begin
            irq_mask[2:0] <= apb_pwdata[2:0];
            irq_mask[6:4] <= apb_pwdata[6:4];
        end
    end

    assign irq_status[3] = 1'b0;
    assign irq_mask[3] = 1'b0;
    assign irq = |(irq_status & irq_mask);

    // Count the error events
    logic [3:0]  counter_event;
    logic [15:0] counter [4];

    assign counter_event = {buffer_uncorrectable_pulse, buffer_corrected_pulse, store_uncorrectable_pulse,
                                                    store_corrected_pulse};

    for (genvar c = 0; c < 4; c++) begin : error_counter
        logic clock;
        logic clear;

        assign clear = write && select_counter[c];

        clock_gate u_gate (
            .clock(pclk),
            .enable(clear || counter_event[c]),
            .test_enable(test_enable),
            .gated_clock(clock)
        );

        // Saturate at 0xFFFF, and let an event in the clearing cycle count as the first
        logic [15:0] count;

        always_ff @(posedge clock or negedge rst_apb_n) begin
            if (!rst_apb_n)
                count <= '0;
            else if (clear)
                count <= {15'd0, counter_event[c]};
            else if (count != 16'hFFFF)
                count <= count + 16'd1;
        end

        assign counter[c] = count;
    end

    // Arm the error injection
    // A new request waits until the acknowledge of the last one has fallen.
    always_ff @(posedge pclk or negedge rst_apb_n) begin
        if (!rst_apb_n) begin
            inject_arm <= 1'b0;
            inject_request <= 1'b0;
            inject_request_mask <= '0;
            inject_request_target <= 1'b0;
            inject_request_buffer <= 1'b0;
        end else begin
            if (write && select_inject) begin
                inject_arm <= apb_pwdata[31];
                inject_request_mask <= apb_pwdata[5:0];
                inject_request_target <= apb_pwdata[8];
                inject_request_buffer <= apb_pwdata[9];
            end else if (inject_request && inject_request_ack) begin
                inject_arm <= 1'b0;
            end

            if (inject_request && inject_request_ack)
                inject_request <= 1'b0;
            else if (inject_arm && !inject_request_ack)
                inject_request <= 1'b1;
        end
    end

    // Select the read data
    always_comb begin
        read_value = '0;
        unique case (1'b1)
            select_ctrl:       read_value[0] = apply_pending;
            select_status:     read_value[2:0] = {status_merged, status_configured, apply_pending};
            select_depth:      read_value[4:0] = stage_depth;
            select_spacing:    read_value[0] = stage_spacing;
            select_active:     read_value = {3'd0, stage_active_last, 3'd0, stage_active_first};
            select_plc:        read_value = {stage_plc_enable, 18'd0, stage_plc_start};
            select_counts:     read_value = {18'd0, stage_pilot_count, 3'd0, stage_band_count};
            select_test:       read_value[0] = test_queue_hold;
            select_irq_status: read_value[6:0] = irq_status;
            select_irq_mask:   read_value[6:0] = irq_mask;
            select_inject:     read_value = {inject_arm, 21'd0, inject_request_buffer, inject_request_target, 2'd0,
                                                                              inject_request_mask};
            select_counter[0]: read_value[15:0] = counter[0];
            select_counter[1]: read_value[15:0] = counter[1];
            select_counter[2]: read_value[15:0] = counter[2];
            select_counter[3]: read_value[15:0] = counter[3];
            select_band:       read_value = {3'd0, band_last[table_index], 3'd0, band_first[table_index]};
            select_pilot:      read_value[12:0] = pilot[table_index];
            default:           read_value = '0;
        endcase
    end

endmodule
