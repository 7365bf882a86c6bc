// Apply path against a changed copy

// Input stage, apply and subcarrier map, connected as in the top
// The inputs from the time and frequency interleavers are free, which allows more than the top can do, so an
// equality proved here holds in the top too. The subcarrier map runs on clk, because its steps are free inputs.
// Every clock gate but the input stage's is held open in a core reset, as in the top. The input stage's gates stay
// shut in the reset, so that its skid entries, which have no reset, are written only by a take. An entry that the
// top writes in the reset holds the pending flag of that cycle, which a change to pend_valid's reset can alter, and
// it is never read before a take writes it again. stage_gates_miter below proves that no output of the input stage
// depends on its gates in the reset.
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
    input  logic           apply_commit,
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
    output logic [1:0]     status
);

    logic           in_ready;
    logic           pend_valid;
    logic           install_now;
    logic           install_take;
    logic           config_unused;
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
        .test_enable      (1'b0),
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
        .install_now      (install_now),
        .install_take     (install_take),
        .config_unused    (config_unused),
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
        .apply_commit       (apply_commit),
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
        .configured         (core_configured),
        .config_unused      (config_unused),
        .pend_valid         (pend_valid),
        .pend_n             (pend_n),
        .pend_m             (pend_m),
        .pend_quotient      (pend_quotient),
        .pend_remainder     (pend_remainder),
        .rd_active_first    (rd_active_first),
        .rd_run_first       (rd_run_first),
        .rd_run_last        (rd_run_last),
        .rd_run_count       (rd_run_count),
        .install_now        (install_now),
        .install_take       (install_take),
        .read_take          (read_take),
        .show_configured    (status[1]),
        .show_merged        (status[0])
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
    input  logic           apply_commit,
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
    logic [1:0]     real_status;
    logic [1:0]     changed_status;

    reset_sync u_reset_sync (
        .clock       (clk),
        .reset_in_n  (rst_n),
        .scan_mode   (1'b0),
        .reset_out_n (rst_core_n)
    );

    apply_path u_real (.*, .outputs (real_outputs), .lists (real_lists), .status (real_status));
    apply_path_changed u_changed (.*, .outputs (changed_outputs), .lists (changed_lists),
                                  .status (changed_status));

    // Compare the outputs in every cycle, and the read-side list and the status levels outside the core reset
    // The subcarrier map, which reads the list, is held in the same reset. The status levels reach the APB side,
    // where only a synchronizer reads them, so a change that moves their fall within the first cycle of a core
    // reset is not judged here.
    always_comb begin
        assert (real_outputs == changed_outputs);
        if (rst_core_n) begin
            assert (real_lists == changed_lists);
            assert (real_status == changed_status);
        end
    end

    // Lemmas that a change needs for its proof
`ifdef LEMMAS
`include "lemmas.svh"
`endif

endmodule

// Input stage with its gates open in a core reset against a copy with them shut
// Every input is free, so an equality proved here holds wherever the stage is placed, and the apply path may hold
// the stage's gates shut in the reset. The copy is the changed one, which is the stage itself unless a change must
// show that this miter sees the stage's outputs.
module stage_gates_miter (
    input  logic        clk,
    input  logic        rst_n,
    input  logic        in_valid,
    input  logic [11:0] in_data,
    input  logic        in_sym_start,
    input  logic        in_cfg_start,
    input  logic        pend_valid,
    input  logic [9:0]  pend_n,
    input  logic [4:0]  pend_m,
    input  logic [9:0]  pend_quotient,
    input  logic [3:0]  pend_remainder,
    input  logic        ti_in_ready,
    input  logic        ti_near_full,
    input  logic        ti_clearing
);

    logic        rst_core_n;
    logic [60:0] open_outputs;
    logic [60:0] shut_outputs;

    reset_sync u_reset_sync (
        .clock       (clk),
        .reset_in_n  (rst_n),
        .scan_mode   (1'b0),
        .reset_out_n (rst_core_n)
    );

    input_stage u_open (
        .clk              (clk),
        .rst_n            (rst_core_n),
        .test_enable      (!rst_core_n),
        .in_valid         (in_valid),
        .in_data          (in_data),
        .in_sym_start     (in_sym_start),
        .in_cfg_start     (in_cfg_start),
        .in_ready         (open_outputs[60]),
        .pend_valid       (pend_valid),
        .pend_n           (pend_n),
        .pend_m           (pend_m),
        .pend_quotient    (pend_quotient),
        .pend_remainder   (pend_remainder),
        .install_now      (open_outputs[59]),
        .install_take     (open_outputs[58]),
        .config_unused    (open_outputs[57]),
        .ti_in_valid      (open_outputs[56]),
        .ti_in_ready      (ti_in_ready),
        .ti_in_data       (open_outputs[55:44]),
        .ti_in_ordinal    (open_outputs[43:34]),
        .ti_in_sym_start  (open_outputs[33]),
        .ti_in_sym_end    (open_outputs[32]),
        .ti_in_new_config (open_outputs[31]),
        .ti_in_n          (open_outputs[30:21]),
        .ti_in_m          (open_outputs[20:16]),
        .ti_in_quotient   (open_outputs[15:6]),
        .ti_in_remainder  (open_outputs[5:2]),
        .ti_near_full     (ti_near_full),
        .ti_clearing      (ti_clearing),
        .event_framing    (open_outputs[1]),
        .core_configured  (open_outputs[0])
    );

    input_stage_changed u_shut (
        .clk              (clk),
        .rst_n            (rst_core_n),
        .test_enable      (1'b0),
        .in_valid         (in_valid),
        .in_data          (in_data),
        .in_sym_start     (in_sym_start),
        .in_cfg_start     (in_cfg_start),
        .in_ready         (shut_outputs[60]),
        .pend_valid       (pend_valid),
        .pend_n           (pend_n),
        .pend_m           (pend_m),
        .pend_quotient    (pend_quotient),
        .pend_remainder   (pend_remainder),
        .install_now      (shut_outputs[59]),
        .install_take     (shut_outputs[58]),
        .config_unused    (shut_outputs[57]),
        .ti_in_valid      (shut_outputs[56]),
        .ti_in_ready      (ti_in_ready),
        .ti_in_data       (shut_outputs[55:44]),
        .ti_in_ordinal    (shut_outputs[43:34]),
        .ti_in_sym_start  (shut_outputs[33]),
        .ti_in_sym_end    (shut_outputs[32]),
        .ti_in_new_config (shut_outputs[31]),
        .ti_in_n          (shut_outputs[30:21]),
        .ti_in_m          (shut_outputs[20:16]),
        .ti_in_quotient   (shut_outputs[15:6]),
        .ti_in_remainder  (shut_outputs[5:2]),
        .ti_near_full     (ti_near_full),
        .ti_clearing      (ti_clearing),
        .event_framing    (shut_outputs[1]),
        .core_configured  (shut_outputs[0])
    );

    // Compare every output in every cycle
    always_comb begin
        assert (open_outputs == shut_outputs);
    end

endmodule
