// Apply path against a changed copy

// Input stage, apply and subcarrier map, connected as in the top
// The inputs from the time and frequency interleavers are free, which allows more than the top can do, so an
// equality proved here holds in the top too. The subcarrier map runs on clk, because its steps are free inputs.
// Every clock gate is held open in a core reset, as in the top.
module apply_path (
    input  logic           clk,
    input  logic           rst_core_n,
    input  logic           in_valid,
    input  logic [11:0]    in_data,
    input  logic           in_sym_start,
    input  logic           in_cfg_start,
    input  logic           ti_in_ready,
    input  logic           ti_near_full,
    input  logic           ti_clearing,
    input  logic           apply_request,
    input  logic [4:0]     stage_depth,
    input  logic           stage_spacing,
    input  logic [12:0]    stage_active_first,
    input  logic [12:0]    stage_active_last,
    input  logic [12:0]    stage_plc_start,
    input  logic           stage_plc_enable,
    input  logic [4:0]     stage_band_count,
    input  logic [5:0]     stage_pilot_count,
    input  logic [259:0]   stage_band_first,
    input  logic [259:0]   stage_band_last,
    input  logic [415:0]   stage_pilot,
    input  logic           read_take,
    input  logic           map_step,
    input  logic           map_start,
    output logic [72:0]    outputs,
    output logic [1398:0]  lists,
    output logic           pend_valid
);

    logic           in_ready;
    logic           install;
    logic [9:0]     pend_n;
    logic [4:0]     pend_m;
    logic [9:0]     pend_quotient;
    logic [3:0]     pend_remainder;
    logic           ti_in_valid;
    logic [11:0]    ti_in_data;
    logic [9:0]     ti_in_ordinal;
    logic           ti_in_sym_start;
    logic           ti_in_sym_end;
    logic           ti_in_new_config;
    logic [9:0]     ti_in_n;
    logic [4:0]     ti_in_m;
    logic [9:0]     ti_in_quotient;
    logic [3:0]     ti_in_remainder;
    logic           event_framing;
    logic           core_configured;
    logic           apply_ack;
    logic           apply_error;
    logic [12:0]    rd_active_first;
    logic [689:0]   rd_run_first;
    logic [689:0]   rd_run_last;
    logic [5:0]     rd_run_count;
    logic [12:0]    index;

    input_stage u_input_stage (
        .clk              (clk),
        .rst_n            (rst_core_n),
        .test_enable      (!rst_core_n),
        .in_valid         (in_valid),
        .in_data          (in_data),
        .in_sym_start     (in_sym_start),
        .in_cfg_start     (in_cfg_start),
        .in_ready         (in_ready),
        .pend_valid       (pend_valid),
        .pend_n           (pend_n),
        .pend_m           (pend_m),
        .pend_quotient    (pend_quotient),
        .pend_remainder   (pend_remainder),
        .install          (install),
        .ti_in_valid      (ti_in_valid),
        .ti_in_ready      (ti_in_ready),
        .ti_in_data       (ti_in_data),
        .ti_in_ordinal    (ti_in_ordinal),
        .ti_in_sym_start  (ti_in_sym_start),
        .ti_in_sym_end    (ti_in_sym_end),
        .ti_in_new_config (ti_in_new_config),
        .ti_in_n          (ti_in_n),
        .ti_in_m          (ti_in_m),
        .ti_in_quotient   (ti_in_quotient),
        .ti_in_remainder  (ti_in_remainder),
        .ti_near_full     (ti_near_full),
        .ti_clearing      (ti_clearing),
        .event_framing    (event_framing),
        .core_configured  (core_configured)
    );

    config_apply u_config_apply (
        .clk                (clk),
        .rst_core_n         (rst_core_n),
        .test_enable        (!rst_core_n),
        .apply_request      (apply_request),
        .apply_ack          (apply_ack),
        .apply_error        (apply_error),
        .stage_depth        (stage_depth),
        .stage_spacing      (stage_spacing),
        .stage_active_first (stage_active_first),
        .stage_active_last  (stage_active_last),
        .stage_plc_start    (stage_plc_start),
        .stage_plc_enable   (stage_plc_enable),
        .stage_band_count   (stage_band_count),
        .stage_pilot_count  (stage_pilot_count),
        .stage_band_first   (stage_band_first),
        .stage_band_last    (stage_band_last),
        .stage_pilot        (stage_pilot),
        .pend_valid         (pend_valid),
        .pend_n             (pend_n),
        .pend_m             (pend_m),
        .pend_quotient      (pend_quotient),
        .pend_remainder     (pend_remainder),
        .rd_active_first    (rd_active_first),
        .rd_run_first       (rd_run_first),
        .rd_run_last        (rd_run_last),
        .rd_run_count       (rd_run_count),
        .install            (install),
        .read_take          (read_take)
    );

    subcarrier_map u_subcarrier_map (
        .clk             (clk),
        .rst_n           (rst_core_n),
        .test_enable     (!rst_core_n),
        .map_step        (map_step),
        .map_start       (map_start),
        .rd_active_first (rd_active_first),
        .rd_run_first    (rd_run_first),
        .rd_run_last     (rd_run_last),
        .rd_run_count    (rd_run_count),
        .index           (index)
    );

    assign outputs = {in_ready, ti_in_valid, ti_in_data, ti_in_ordinal, ti_in_sym_start, ti_in_sym_end,
                      ti_in_new_config, ti_in_n, ti_in_m, ti_in_quotient, ti_in_remainder, event_framing,
                      core_configured, apply_ack, apply_error, index};
    assign lists = {rd_active_first, rd_run_first, rd_run_last, rd_run_count};

endmodule

// Both copies from one reset synchronizer and one set of inputs
module apply_miter (
    input  logic           clk,
    input  logic           rst_n,
    input  logic           in_valid,
    input  logic [11:0]    in_data,
    input  logic           in_sym_start,
    input  logic           in_cfg_start,
    input  logic           ti_in_ready,
    input  logic           ti_near_full,
    input  logic           ti_clearing,
    input  logic           apply_request,
    input  logic [4:0]     stage_depth,
    input  logic           stage_spacing,
    input  logic [12:0]    stage_active_first,
    input  logic [12:0]    stage_active_last,
    input  logic [12:0]    stage_plc_start,
    input  logic           stage_plc_enable,
    input  logic [4:0]     stage_band_count,
    input  logic [5:0]     stage_pilot_count,
    input  logic [259:0]   stage_band_first,
    input  logic [259:0]   stage_band_last,
    input  logic [415:0]   stage_pilot,
    input  logic           read_take,
    input  logic           map_step,
    input  logic           map_start
);

    logic           rst_core_n;
    logic [72:0]    real_outputs;
    logic [72:0]    changed_outputs;
    logic [1398:0]  real_lists;
    logic [1398:0]  changed_lists;
    logic           real_pend_valid;
    logic           changed_pend_valid;

    reset_sync u_reset_sync (
        .clock       (clk),
        .reset_in_n  (rst_n),
        .scan_mode   (1'b0),
        .reset_out_n (rst_core_n)
    );

    apply_path u_real (.*, .outputs (real_outputs), .lists (real_lists), .pend_valid (real_pend_valid));
    apply_path_changed u_changed (.*, .outputs (changed_outputs), .lists (changed_lists),
                                  .pend_valid (changed_pend_valid));

    // Compare the outputs in every cycle, and the read-side list and pend_valid outside the core reset
    // The subcarrier map, which reads the list, is held in the same reset. pend_valid also reaches the APB side,
    // where only a synchronizer reads it, so a change that moves its fall within the first cycle of a core reset
    // is not judged here.
    always_comb begin
        assert (real_outputs == changed_outputs);
        if (rst_core_n) begin
            assert (real_lists == changed_lists);
            assert (real_pend_valid == changed_pend_valid);
        end
    end

    // Lemmas that a change needs for its proof
`ifdef LEMMAS
`include "lemmas.svh"
`endif

endmodule
