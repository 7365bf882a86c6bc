// OFDM time and frequency interleaver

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

    logic         rst_core_n;
    logic         rst_apb_n;

    logic         ti_in_valid;
    logic         ti_in_ready;
    logic [11:0]  ti_in_data;
    logic [9:0]   ti_in_ordinal;
    logic         ti_in_sym_start;
    logic         ti_in_sym_end;
    logic         ti_in_new_config;
    logic [9:0]   ti_in_n;
    logic [4:0]   ti_in_m;
    logic [9:0]   ti_in_quotient;
    logic [3:0]   ti_in_remainder;
    logic         ti_near_full;
    logic         ti_clearing;

    logic         ti_out_valid;
    logic         ti_out_ready;
    logic [11:0]  ti_out_data;
    logic         ti_out_sym_start;
    logic         ti_out_sym_end;
    logic         ti_out_new_config;
    logic [9:0]   ti_out_n;

    logic         out_space;
    logic         out_reserve;
    logic         map_step;
    logic         map_start;
    logic         cell_valid;
    logic [11:0]  cell_data;
    logic [12:0]  cell_index;
    logic         cell_sym_start;
    logic         cell_sym_end;

    logic         pend_valid;
    logic [9:0]   pend_n;
    logic [4:0]   pend_m;
    logic [9:0]   pend_quotient;
    logic [3:0]   pend_remainder;
    logic         install_now;
    logic         install_take;
    logic         config_unused;
    logic         read_take;
    logic [12:0]  rd_active_first;
    logic [689:0] rd_run_first;
    logic [689:0] rd_run_last;
    logic [5:0]   rd_run_count;

    logic         apply_request;
    logic         apply_commit;
    logic         apply_ack;
    logic         apply_error;
    logic [4:0]   stage_depth;
    logic         stage_spacing;
    logic [12:0]  stage_active_first;
    logic [12:0]  stage_active_last;
    logic [12:0]  stage_plc_start;
    logic         stage_plc_enable;
    logic [4:0]   stage_band_count;
    logic [5:0]   stage_pilot_count;
    logic [259:0] stage_band_first;
    logic [259:0] stage_band_last;
    logic [415:0] stage_pilot;

    logic         event_store_corrected;
    logic         event_store_uncorrectable;
    logic         event_buffer_corrected;
    logic         event_buffer_uncorrectable;
    logic         event_framing;
    logic         core_configured;
    logic         show_configured;
    logic         show_merged;
    logic         queue_hold;
    logic         inject_valid;
    logic [5:0]   inject_mask;
    logic         inject_target;
    logic         inject_buffer;
    logic         inject_done;
    logic         store_inject_done;
    logic         buffer_inject_done;

    logic         store_corrected_pulse;
    logic         store_uncorrectable_pulse;
    logic         buffer_corrected_pulse;
    logic         buffer_uncorrectable_pulse;
    logic         framing_pulse;
    logic         status_configured;
    logic         status_merged;
    logic         test_queue_hold;
    logic         inject_request;
    logic [5:0]   inject_request_mask;
    logic         inject_request_target;
    logic         inject_request_buffer;
    logic         inject_request_ack;

    // The chains are stitched in the layout, which also rewires these ports.
    logic [7:0]   unused_scan_in;
    logic         core_gates_open;
    logic         apb_gates_open;

    logic         time_busy;
    logic         frequency_busy;
    logic         time_clock;
    logic         frequency_clock;

    assign unused_scan_in = scan_in;
    assign scan_out = 8'd0;

    // resets
    reset_sync u_reset_sync_core (
        .clock       (clk),
        .reset_in_n  (rst_n),
        .scan_mode   (scan_mode),
        .reset_out_n (rst_core_n)
    );

    reset_sync u_reset_sync_apb (
        .clock       (pclk),
        .reset_in_n  (preset_n),
        .scan_mode   (scan_mode),
        .reset_out_n (rst_apb_n)
    );

    // clock gates open in reset
    // Every clock gate is held open while its domain is in reset, so that a register behind a stopped gate
    // still sees clock edges and takes its reset value from any start state in simulation.
    assign core_gates_open = scan_en | ~rst_core_n;
    assign apb_gates_open = scan_en | ~rst_apb_n;

    // unit clocks
    // Each interleaver's clock stops while the unit holds no work and is offered none, which stops the tree below
    // its own gates and its SRAM clocks too. The subcarrier map steps only with the frequency interleaver's reads.
    clock_gate u_unit_gate_time (
        .clock       (clk),
        .enable      (ti_in_valid | time_busy),
        .test_enable (core_gates_open),
        .gated_clock (time_clock)
    );

    clock_gate u_unit_gate_frequency (
        .clock       (clk),
        .enable      (frequency_busy),
        .test_enable (core_gates_open),
        .gated_clock (frequency_clock)
    );

    // data path
    input_stage u_input_stage (
        .clk              (clk),
        .rst_n            (rst_core_n),
        .test_enable      (core_gates_open),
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

    time_interleaver u_time_interleaver (
        .clk                       (time_clock),
        .rst_n                     (rst_core_n),
        .test_enable               (core_gates_open),
        .ti_in_valid               (ti_in_valid),
        .ti_in_ready               (ti_in_ready),
        .ti_in_data                (ti_in_data),
        .ti_in_ordinal             (ti_in_ordinal),
        .ti_in_sym_start           (ti_in_sym_start),
        .ti_in_sym_end             (ti_in_sym_end),
        .ti_in_new_config          (ti_in_new_config),
        .ti_in_n                   (ti_in_n),
        .ti_in_m                   (ti_in_m),
        .ti_in_quotient            (ti_in_quotient),
        .ti_in_remainder           (ti_in_remainder),
        .ti_near_full              (ti_near_full),
        .ti_clearing               (ti_clearing),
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
        .inject_done               (store_inject_done),
        .event_store_corrected     (event_store_corrected),
        .event_store_uncorrectable (event_store_uncorrectable),
        .busy                      (time_busy)
    );

    freq_interleaver u_freq_interleaver (
        .clk                        (frequency_clock),
        .rst_n                      (rst_core_n),
        .test_enable                (core_gates_open),
        .ti_out_valid               (ti_out_valid),
        .ti_out_ready               (ti_out_ready),
        .ti_out_data                (ti_out_data),
        .ti_out_sym_start           (ti_out_sym_start),
        .ti_out_sym_end             (ti_out_sym_end),
        .ti_out_new_config          (ti_out_new_config),
        .ti_out_n                   (ti_out_n),
        .out_space                  (out_space),
        .out_reserve                (out_reserve),
        .read_take                  (read_take),
        .map_step                   (map_step),
        .map_start                  (map_start),
        .cell_valid                 (cell_valid),
        .cell_data                  (cell_data),
        .cell_sym_start             (cell_sym_start),
        .cell_sym_end               (cell_sym_end),
        .event_buffer_corrected     (event_buffer_corrected),
        .event_buffer_uncorrectable (event_buffer_uncorrectable),
        .inject_valid               (inject_valid),
        .inject_mask                (inject_mask),
        .inject_target              (inject_target),
        .inject_buffer              (inject_buffer),
        .inject_done                (buffer_inject_done),
        .busy                       (frequency_busy)
    );

    subcarrier_map u_subcarrier_map (
        .clk             (frequency_clock),
        .rst_n           (rst_core_n),
        .test_enable     (core_gates_open),
        .map_step        (map_step),
        .map_start       (map_start),
        .rd_active_first (rd_active_first),
        .rd_run_first    (rd_run_first),
        .rd_run_last     (rd_run_last),
        .rd_run_count    (rd_run_count),
        .index           (cell_index)
    );

    output_stage u_output_stage (
        .clk            (clk),
        .rst_n          (rst_core_n),
        .test_enable    (core_gates_open),
        .reserve        (out_reserve),
        .space          (out_space),
        .cell_valid     (cell_valid),
        .cell_data      (cell_data),
        .cell_index     (cell_index),
        .cell_sym_start (cell_sym_start),
        .cell_sym_end   (cell_sym_end),
        .out_valid      (out_valid),
        .out_data       (out_data),
        .out_index      (out_index),
        .out_sym_start  (out_sym_start),
        .out_sym_end    (out_sym_end),
        .out_ready      (out_ready)
    );

    assign inject_done = store_inject_done | buffer_inject_done;

    // configuration
    config_regs u_config_regs (
        .pclk                       (pclk),
        .rst_apb_n                  (rst_apb_n),
        .test_enable                (apb_gates_open),
        .apb_psel                   (apb_psel),
        .apb_penable                (apb_penable),
        .apb_pwrite                 (apb_pwrite),
        .apb_paddr                  (apb_paddr),
        .apb_pwdata                 (apb_pwdata),
        .apb_prdata                 (apb_prdata),
        .apb_pready                 (apb_pready),
        .apb_pslverr                (apb_pslverr),
        .irq                        (irq),
        .apply_request              (apply_request),
        .apply_commit               (apply_commit),
        .apply_ack                  (apply_ack),
        .apply_error                (apply_error),
        .stage_depth                (stage_depth),
        .stage_spacing              (stage_spacing),
        .stage_active_first         (stage_active_first),
        .stage_active_last          (stage_active_last),
        .stage_plc_start            (stage_plc_start),
        .stage_plc_enable           (stage_plc_enable),
        .stage_band_count           (stage_band_count),
        .stage_pilot_count          (stage_pilot_count),
        .stage_band_first           (stage_band_first),
        .stage_band_last            (stage_band_last),
        .stage_pilot                (stage_pilot),
        .status_configured          (status_configured),
        .status_merged              (status_merged),
        .test_queue_hold            (test_queue_hold),
        .store_corrected_pulse      (store_corrected_pulse),
        .store_uncorrectable_pulse  (store_uncorrectable_pulse),
        .buffer_corrected_pulse     (buffer_corrected_pulse),
        .buffer_uncorrectable_pulse (buffer_uncorrectable_pulse),
        .framing_pulse              (framing_pulse),
        .inject_request             (inject_request),
        .inject_request_mask        (inject_request_mask),
        .inject_request_target      (inject_request_target),
        .inject_request_buffer      (inject_request_buffer),
        .inject_request_ack         (inject_request_ack)
    );

    config_apply u_config_apply (
        .clk                (clk),
        .rst_core_n         (rst_core_n),
        .test_enable        (core_gates_open),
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
        .show_configured    (show_configured),
        .show_merged        (show_merged)
    );

    status_sync u_status_sync (
        .clk                        (clk),
        .rst_core_n                 (rst_core_n),
        .pclk                       (pclk),
        .rst_apb_n                  (rst_apb_n),
        .event_store_corrected      (event_store_corrected),
        .event_store_uncorrectable  (event_store_uncorrectable),
        .event_buffer_corrected     (event_buffer_corrected),
        .event_buffer_uncorrectable (event_buffer_uncorrectable),
        .event_framing              (event_framing),
        .core_configured            (show_configured),
        .pend_valid                 (show_merged),
        .queue_hold                 (queue_hold),
        .inject_valid               (inject_valid),
        .inject_mask                (inject_mask),
        .inject_target              (inject_target),
        .inject_buffer              (inject_buffer),
        .inject_done                (inject_done),
        .store_corrected_pulse      (store_corrected_pulse),
        .store_uncorrectable_pulse  (store_uncorrectable_pulse),
        .buffer_corrected_pulse     (buffer_corrected_pulse),
        .buffer_uncorrectable_pulse (buffer_uncorrectable_pulse),
        .framing_pulse              (framing_pulse),
        .status_configured          (status_configured),
        .status_merged              (status_merged),
        .test_queue_hold            (test_queue_hold),
        .inject_request             (inject_request),
        .inject_request_mask        (inject_request_mask),
        .inject_request_target      (inject_request_target),
        .inject_request_buffer      (inject_request_buffer),
        .inject_request_ack         (inject_request_ack)
    );

endmodule
