// Miter of the frequency interleaver against a copy with buffer 1 always selected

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

module buffer_select_miter;

    // core clock, one edge each step
    logic clk;

    formal_clock_source u_clock (
        .clk (clk)
    );

    // Inputs change just after a rising edge of clk, as the flops that drive them do.
    logic [36:0] next_inputs;
    logic [36:0] inputs;

    formal_any_value #(
        .WIDTH (37)
    ) u_next_inputs (
        .value (next_inputs)
    );

    initial inputs = '0;
    always_ff @(posedge clk) inputs <= next_inputs;

    // Scan enable stays low in operation, and a unit clock gate held open by it would capture unused read data.
    logic        test_enable;
    assign test_enable = 1'b0;

    logic        rst_n;
    logic        ti_out_valid;
    logic [11:0] ti_out_data;
    logic        ti_out_sym_start;
    logic        ti_out_sym_end;
    logic        ti_out_new_config;
    logic [9:0]  ti_out_n;
    logic        out_space;
    logic        inject_valid;
    logic [5:0]  inject_mask;
    logic        inject_target;
    logic        inject_buffer;

    assign {rst_n, ti_out_valid, ti_out_data, ti_out_sym_start, ti_out_sym_end, ti_out_new_config,
            ti_out_n, out_space, inject_valid, inject_mask, inject_target, inject_buffer} = inputs;

    // outputs of both units, in port order
    logic [24:0] outputs [2];

    freq_interleaver u_real (
        .clk                        (clk),
        .rst_n                      (rst_n),
        .test_enable                (test_enable),
        .ti_out_valid               (ti_out_valid),
        .ti_out_ready               (outputs[0][0]),
        .ti_out_data                (ti_out_data),
        .ti_out_sym_start           (ti_out_sym_start),
        .ti_out_sym_end             (ti_out_sym_end),
        .ti_out_new_config          (ti_out_new_config),
        .ti_out_n                   (ti_out_n),
        .out_space                  (out_space),
        .out_reserve                (outputs[0][1]),
        .read_take                  (outputs[0][2]),
        .map_step                   (outputs[0][3]),
        .map_start                  (outputs[0][4]),
        .cell_valid                 (outputs[0][5]),
        .cell_data                  (outputs[0][17:6]),
        .cell_sym_start             (outputs[0][18]),
        .cell_sym_end               (outputs[0][19]),
        .event_buffer_corrected     (outputs[0][20]),
        .event_buffer_uncorrectable (outputs[0][21]),
        .inject_valid               (inject_valid),
        .inject_mask                (inject_mask),
        .inject_target              (inject_target),
        .inject_buffer              (inject_buffer),
        .inject_done                (outputs[0][22]),
        .busy                       (outputs[0][23])
    );

    freq_interleaver_mutant u_mutant (
        .clk                        (clk),
        .rst_n                      (rst_n),
        .test_enable                (test_enable),
        .ti_out_valid               (ti_out_valid),
        .ti_out_ready               (outputs[1][0]),
        .ti_out_data                (ti_out_data),
        .ti_out_sym_start           (ti_out_sym_start),
        .ti_out_sym_end             (ti_out_sym_end),
        .ti_out_new_config          (ti_out_new_config),
        .ti_out_n                   (ti_out_n),
        .out_space                  (out_space),
        .out_reserve                (outputs[1][1]),
        .read_take                  (outputs[1][2]),
        .map_step                   (outputs[1][3]),
        .map_start                  (outputs[1][4]),
        .cell_valid                 (outputs[1][5]),
        .cell_data                  (outputs[1][17:6]),
        .cell_sym_start             (outputs[1][18]),
        .cell_sym_end               (outputs[1][19]),
        .event_buffer_corrected     (outputs[1][20]),
        .event_buffer_uncorrectable (outputs[1][21]),
        .inject_valid               (inject_valid),
        .inject_mask                (inject_mask),
        .inject_target              (inject_target),
        .inject_buffer              (inject_buffer),
        .inject_done                (outputs[1][22]),
        .busy                       (outputs[1][23])
    );

    assign outputs[0][24] = 1'b0;
    assign outputs[1][24] = 1'b0;

    // every output in every step
    always @* assert (outputs[0] == outputs[1]);

    // Hold the registers of both units equal, so that induction starts only from states that agree. Buffer 1's
    // read data differs after the copy's extra reads, and so do the enable of its clock gate and buffer 0's unknown
    // read data, so each read word is held equal only where the unit captures it.
    always @* begin
        assert (u_real.write_pointer == u_mutant.write_pointer);
        assert (u_real.pair_data == u_mutant.pair_data);
        assert (u_real.inject_taken == u_mutant.inject_taken);
        assert (u_real.inject_done == u_mutant.inject_done);
        assert (u_real.write_buffer == u_mutant.write_buffer);
        assert (u_real.pair_valid == u_mutant.pair_valid);
        assert (u_real.tag_last_0 == u_mutant.tag_last_0);
        assert (u_real.tag_new_0 == u_mutant.tag_new_0);
        assert (u_real.tag_last_1 == u_mutant.tag_last_1);
        assert (u_real.tag_new_1 == u_mutant.tag_new_1);
        assert (u_real.rotation == u_mutant.rotation);
        assert (u_real.rotation_step == u_mutant.rotation_step);
        assert (u_real.rotation_limit == u_mutant.rotation_limit);
        assert (u_real.rotation_pending == u_mutant.rotation_pending);
        assert (u_real.position == u_mutant.position);
        assert (u_real.row == u_mutant.row);
        assert (u_real.column == u_mutant.column);
        assert (u_real.buffer_full == u_mutant.buffer_full);
        assert (u_real.read_buffer == u_mutant.read_buffer);
        assert (u_real.first == u_mutant.first);
        assert (u_real.stage_1_valid == u_mutant.stage_1_valid);
        assert (u_real.stage_1_buffer == u_mutant.stage_1_buffer);
        assert (u_real.stage_1_half == u_mutant.stage_1_half);
        assert (u_real.stage_1_start == u_mutant.stage_1_start);
        assert (u_real.stage_1_end == u_mutant.stage_1_end);
        assert (u_real.stage_2_valid == u_mutant.stage_2_valid);
        assert (u_real.stage_2_half == u_mutant.stage_2_half);
        assert (u_real.stage_2_start == u_mutant.stage_2_start);
        assert (u_real.stage_2_end == u_mutant.stage_2_end);
        assert (u_real.stage_2_word == u_mutant.stage_2_word);
        assert (u_real.event_buffer_corrected == u_mutant.event_buffer_corrected);
        assert (u_real.event_buffer_uncorrectable == u_mutant.event_buffer_uncorrectable);
        assert (u_real.u_transfer_gate.u_cell.enable == u_mutant.u_transfer_gate.u_cell.enable);
        assert (u_real.u_tag_0_gate.u_cell.enable == u_mutant.u_tag_0_gate.u_cell.enable);
        assert (u_real.u_tag_1_gate.u_cell.enable == u_mutant.u_tag_1_gate.u_cell.enable);
        assert (u_real.u_counter_gate.u_cell.enable == u_mutant.u_counter_gate.u_cell.enable);
        assert (u_real.u_word_gate.u_cell.enable == u_mutant.u_word_gate.u_cell.enable);
`ifdef MACRO_GATES
        assert (u_real.g_buffer_gate[0].u_gate_buffer.u_cell.enable
                == u_mutant.g_buffer_gate[0].u_gate_buffer.u_cell.enable);
`endif
        if (u_real.stage_1_valid && !u_real.stage_1_buffer) assert (u_real.read_data[0] == u_mutant.read_data[0]);
        if (u_real.stage_1_valid && u_real.stage_1_buffer) assert (u_real.read_data[1] == u_mutant.read_data[1]);
    end

`ifdef COVER_READS
    // The unit captures a word of buffer 1 after the copy has read that buffer in a cycle in which the unit did not.
    logic extra_read;
    initial extra_read = 1'b0;
    always_ff @(posedge clk) extra_read <= extra_read || (!u_real.select[1] && u_mutant.select[1]);
    always @* cover (extra_read && u_real.stage_1_valid && u_real.stage_1_buffer);
`endif

    // both buffers hold the same words
    for (genvar a = 0; a < 512; a++) begin : g_word
        always @* begin
            assert (u_real.u_buffer_0.u_macro.memory[a] == u_mutant.u_buffer_0.u_macro.memory[a]);
            assert (u_real.u_buffer_1.u_macro.memory[a] == u_mutant.u_buffer_1.u_macro.memory[a]);
        end
    end

endmodule
