// Lost reset of the buffer-corrected event

module lost_reset_frequency (
    input  logic        clk,
    input  logic        pclk,
    input  logic        rst_n,
    input  logic        preset_n,
    input  logic [15:0] crossing_in
);

    logic        rst_core_n;
    logic        rst_apb_n;
    logic        busy;
    logic        busy_mutant;
    logic        frequency_clock;
    logic        frequency_clock_mutant;
    logic        corrected;
    logic        corrected_mutant;
    logic        uncorrectable;
    logic [17:0] crossing_out;
    logic [17:0] crossing_out_mutant;

    reset_sync u_reset_core (
        .clock       (clk),
        .reset_in_n  (rst_n),
        .scan_mode   (1'b0),
        .reset_out_n (rst_core_n)
    );

    reset_sync u_reset_apb (
        .clock       (pclk),
        .reset_in_n  (preset_n),
        .scan_mode   (1'b0),
        .reset_out_n (rst_apb_n)
    );

    // Unit clock of each design, held open in reset as the top holds it
    clock_gate u_gate (
        .clock       (clk),
        .enable      (busy),
        .test_enable (!rst_core_n),
        .gated_clock (frequency_clock)
    );

    clock_gate u_gate_mutant (
        .clock       (clk),
        .enable      (busy_mutant),
        .test_enable (!rst_core_n),
        .gated_clock (frequency_clock_mutant)
    );

    // Frequency interleaver with the mutated register beside the real one, every other input free
    freq_interleaver_shadow u_frequency (
        .clk                           (frequency_clock),
        .rst_n                         (rst_core_n),
        .test_enable                   (!rst_core_n),
        .event_buffer_corrected        (corrected),
        .event_buffer_uncorrectable    (uncorrectable),
        .busy                          (busy),
        .event_buffer_corrected_mutant (corrected_mutant),
        .busy_mutant                   (busy_mutant)
    );

    // Event crossing of each design, on the same inputs but for the event
    status_sync u_crossing (
        .clk                        (clk),
        .rst_core_n                 (rst_core_n),
        .pclk                       (pclk),
        .rst_apb_n                  (rst_apb_n),
        .event_store_corrected      (crossing_in[0]),
        .event_store_uncorrectable  (crossing_in[1]),
        .event_buffer_corrected     (corrected),
        .event_buffer_uncorrectable (uncorrectable),
        .event_framing              (crossing_in[2]),
        .core_configured            (crossing_in[3]),
        .pend_valid                 (crossing_in[4]),
        .queue_hold                 (crossing_out[0]),
        .inject_valid               (crossing_out[1]),
        .inject_mask                (crossing_out[7:2]),
        .inject_target              (crossing_out[8]),
        .inject_buffer              (crossing_out[9]),
        .inject_done                (crossing_in[5]),
        .store_corrected_pulse      (crossing_out[10]),
        .store_uncorrectable_pulse  (crossing_out[11]),
        .buffer_corrected_pulse     (crossing_out[12]),
        .buffer_uncorrectable_pulse (crossing_out[13]),
        .framing_pulse              (crossing_out[14]),
        .status_configured          (crossing_out[15]),
        .status_merged              (crossing_out[16]),
        .test_queue_hold            (crossing_in[6]),
        .inject_request             (crossing_in[7]),
        .inject_request_mask        (crossing_in[13:8]),
        .inject_request_target      (crossing_in[14]),
        .inject_request_buffer      (crossing_in[15]),
        .inject_request_ack         (crossing_out[17])
    );

    status_sync u_crossing_mutant (
        .clk                        (clk),
        .rst_core_n                 (rst_core_n),
        .pclk                       (pclk),
        .rst_apb_n                  (rst_apb_n),
        .event_store_corrected      (crossing_in[0]),
        .event_store_uncorrectable  (crossing_in[1]),
        .event_buffer_corrected     (corrected_mutant),
        .event_buffer_uncorrectable (uncorrectable),
        .event_framing              (crossing_in[2]),
        .core_configured            (crossing_in[3]),
        .pend_valid                 (crossing_in[4]),
        .queue_hold                 (crossing_out_mutant[0]),
        .inject_valid               (crossing_out_mutant[1]),
        .inject_mask                (crossing_out_mutant[7:2]),
        .inject_target              (crossing_out_mutant[8]),
        .inject_buffer              (crossing_out_mutant[9]),
        .inject_done                (crossing_in[5]),
        .store_corrected_pulse      (crossing_out_mutant[10]),
        .store_uncorrectable_pulse  (crossing_out_mutant[11]),
        .buffer_corrected_pulse     (crossing_out_mutant[12]),
        .buffer_uncorrectable_pulse (crossing_out_mutant[13]),
        .framing_pulse              (crossing_out_mutant[14]),
        .status_configured          (crossing_out_mutant[15]),
        .status_merged              (crossing_out_mutant[16]),
        .test_queue_hold            (crossing_in[6]),
        .inject_request             (crossing_in[7]),
        .inject_request_mask        (crossing_in[13:8]),
        .inject_request_target      (crossing_in[14]),
        .inject_request_buffer      (crossing_in[15]),
        .inject_request_ack         (crossing_out_mutant[17])
    );

    // Check that the unit clock and everything that crosses agree in every step
    always_comb begin
        assert (frequency_clock_mutant == frequency_clock);
        assert (crossing_out_mutant == crossing_out);
    end

endmodule
