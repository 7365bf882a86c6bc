// Event and status crossings

module status_sync (
    input  logic       clk,
    input  logic       rst_core_n,
    input  logic       pclk,
    input  logic       rst_apb_n,

    input  logic       event_store_corrected,
    input  logic       event_store_uncorrectable,
    input  logic       event_buffer_corrected,
    input  logic       event_buffer_uncorrectable,
    input  logic       event_framing,
    input  logic       core_configured,
    input  logic       pend_valid,
    output logic       queue_hold,
    output logic       inject_valid,
    output logic [5:0] inject_mask,
    output logic       inject_target,
    output logic       inject_buffer,
    input  logic       inject_done,

    output logic       store_corrected_pulse,
    output logic       store_uncorrectable_pulse,
    output logic       buffer_corrected_pulse,
    output logic       buffer_uncorrectable_pulse,
    output logic       framing_pulse,
    output logic       status_configured,
    output logic       status_merged,
    input  logic       test_queue_hold,
    input  logic       inject_request,
    input  logic [5:0] inject_request_mask,
    input  logic       inject_request_target,
    input  logic       inject_request_buffer,
    output logic       inject_request_ack
);

    localparam int KINDS = 5;

    logic [KINDS-1:0] event_in;
    logic [KINDS-1:0] event_pulse;

    assign event_in = {event_framing, event_buffer_uncorrectable, event_buffer_corrected, event_store_uncorrectable,
                                          event_store_corrected};
    assign {framing_pulse, buffer_uncorrectable_pulse, buffer_corrected_pulse, store_uncorrectable_pulse,
                    store_corrected_pulse} = event_pulse;

    // Pass each kind of event by its own handshake
    // The core counts the events not yet sent and raises a request for each. The APB side turns the rising
    // request into one pulse and returns it as the acknowledge. A request rises only after the acknowledge of the
    // last one has fallen, so either reset alone leaves at most one transfer in doubt:
    //  - a core reset drops the request and the held count. The APB side sees the fall and drops its acknowledge
    //    within three pclk cycles. Until the core sees that fall, its acknowledge synchronizer may still read 0
    //    from its own reset, but the data path raises no event while it clears the store after the reset.
    //  - an APB reset drops the acknowledge. A request that it had answered falls within three clk cycles, well
    //    inside the four pclk cycles of the reset, so it is not counted again. A request that was not yet
    //    answered is counted after the reset.
    for (genvar k = 0; k < KINDS; k++) begin : kind
        logic [3:0] pending;
        logic       request;
        logic       request_synced;
        logic       ack;
        logic       ack_synced;
        logic       raise;

        sync_bit u_sync_ack (
            .clock(clk),
            .reset_n(rst_core_n),
            .data_in(ack),
            .data_out(ack_synced)
        );

        assign raise = !request && !ack_synced && pending != 4'd0;

        // Hold up to 15 events beside the one in flight
        always_ff @(posedge clk or negedge rst_core_n) begin
            if (!rst_core_n) begin
                pending <= '0;
                request <= 1'b0;
            end else begin
                if (raise)
                    request <= 1'b1;
                else if (request && ack_synced)
                    request <= 1'b0;

                if (event_in[k] && !raise && pending != 4'd15)
                    pending <= pending + 4'd1;
                else if (!event_in[k] && raise)
                    pending <= pending - 4'd1;
            end
        end

        sync_bit u_sync_request (
            .clock(pclk),
            .reset_n(rst_apb_n),
            .data_in(request),
            .data_out(request_synced)
        );

        always_ff @(posedge pclk or negedge rst_apb_n) begin
            if (!rst_apb_n)
                ack <= 1'b0;
            else
                ack <= request_synced;
        end

        assign event_pulse[k] = request_synced && !ack;
    end

    // Synchronize the status levels
    sync_bit u_sync_configured (
        .clock(pclk),
        .reset_n(rst_apb_n),
        .data_in(core_configured),
        .data_out(status_configured)
    );

    sync_bit u_sync_merged (
        .clock(pclk),
        .reset_n(rst_apb_n),
        .data_in(pend_valid),
        .data_out(status_merged)
    );

    sync_bit u_sync_queue_hold (
        .clock(clk),
        .reset_n(rst_core_n),
        .data_in(test_queue_hold),
        .data_out(queue_hold)
    );

    // Take the injection request into the core
    // The fields are held while the request is high and are taken when the synchronized request first shows.
    // A request that falls before the data path has used it was dropped by an APB reset, so it is abandoned.
    // A core reset alone drops the valid and the acknowledge, and the request that is still high is taken again.
    logic inject_request_synced;
    logic inject_ack;
    logic inject_start;

    sync_bit u_sync_inject_request (
        .clock(clk),
        .reset_n(rst_core_n),
        .data_in(inject_request),
        .data_out(inject_request_synced)
    );

    assign inject_start = inject_request_synced && !inject_valid && !inject_ack;

    always_ff @(posedge clk or negedge rst_core_n) begin
        if (!rst_core_n) begin
            inject_valid <= 1'b0;
            inject_ack <= 1'b0;
        end else begin
            if (inject_start)
                inject_valid <= 1'b1;
            else if (inject_valid && (inject_done || !inject_request_synced))
                inject_valid <= 1'b0;

            if (inject_valid && inject_done)
                inject_ack <= 1'b1;
            else if (!inject_request_synced)
                inject_ack <= 1'b0;
        end
    end

    always_ff @(posedge clk or negedge rst_core_n) begin
        if (!rst_core_n) begin
            inject_mask <= '0;
            inject_target <= 1'b0;
            inject_buffer <= 1'b0;
        end else if (inject_start) begin
            inject_mask <= inject_request_mask;
            inject_target <= inject_request_target;
            inject_buffer <= inject_request_buffer;
        end
    end

    sync_bit u_sync_inject_ack (
        .clock(pclk),
        .reset_n(rst_apb_n),
        .data_in(inject_ack),
        .data_out(inject_request_ack)
    );

endmodule
