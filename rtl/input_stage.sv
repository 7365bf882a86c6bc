// Input stage

module input_stage (
    input  logic        clk,
    input  logic        rst_n,
    input  logic        test_enable,

    // cell input link
    input  logic        in_valid,
    input  logic [11:0] in_data,
    input  logic        in_sym_start,
    input  logic        in_cfg_start,
    output logic        in_ready,

    // pending configuration
    input  logic        pend_valid,
    input  logic [9:0]  pend_n,
    input  logic [4:0]  pend_m,
    input  logic [9:0]  pend_quotient,
    input  logic [3:0]  pend_remainder,
    output logic        install_now,
    output logic        install_take,
    output logic        config_unused,

    // stream into the time interleaver
    output logic        ti_in_valid,
    input  logic        ti_in_ready,
    output logic [11:0] ti_in_data,
    output logic [9:0]  ti_in_ordinal,
    output logic        ti_in_sym_start,
    output logic        ti_in_sym_end,
    output logic        ti_in_new_config,
    output logic [9:0]  ti_in_n,
    output logic [4:0]  ti_in_m,
    output logic [9:0]  ti_in_quotient,
    output logic [3:0]  ti_in_remainder,
    input  logic        ti_near_full,
    input  logic        ti_clearing,

    // status
    output logic        event_framing,
    output logic        core_configured
);

    logic [13:0] entry_0;
    logic [13:0] entry_1;
    logic [13:0] head;
    logic [1:0]  count;
    logic [1:0]  count_next;
    logic        write_pointer;
    logic        read_pointer;
    logic        push;
    logic        pop;
    logic        entry_0_clock;
    logic        entry_1_clock;

    logic        head_valid;
    logic [11:0] head_data;
    logic        head_sym_start;
    logic        head_installs;
    logic        take_installs;

    logic        configured;
    logic        flag_next_symbol;
    logic        symbol_new_config;
    logic [9:0]  n_minus_1;
    logic [9:0]  ordinal;
    logic        padding;
    logic        padding_next;
    logic        short_symbol;
    logic        advance;
    logic        pad_cell;
    logic        start_cell;
    logic        discard_cell;
    logic        data_cell;
    logic        emit;
    logic        install_at_start;
    logic        install_load;
    logic        at_last;
    logic        config_clock;
    logic        cell_clock;

    // skid buffer, written in turn so that the input pins meet flops directly
    // A start cell installs the configuration that is pending when it is taken, however long it then waits, so
    // each entry keeps that decision in place of in_cfg_start.
    assign push = in_valid & in_ready;
    assign take_installs = in_sym_start & in_cfg_start & pend_valid;
    assign install_take = push & take_installs;

    clock_gate u_entry_0_gate (
        .clock       (clk),
        .enable      (push & !write_pointer),
        .test_enable (test_enable),
        .gated_clock (entry_0_clock)
    );

    clock_gate u_entry_1_gate (
        .clock       (clk),
        .enable      (push & write_pointer),
        .test_enable (test_enable),
        .gated_clock (entry_1_clock)
    );

    always_ff @(posedge entry_0_clock) begin
        entry_0 <= {take_installs, in_sym_start, in_data};
    end

    always_ff @(posedge entry_1_clock) begin
        entry_1 <= {take_installs, in_sym_start, in_data};
    end

    assign head = read_pointer ? entry_1 : entry_0;
    assign head_valid = count != 2'd0;
    assign head_data = head[11:0];
    assign head_sym_start = head[12];
    assign head_installs = head[13];

    // classify the head cell
    assign advance = !ti_in_valid | ti_in_ready;
    assign short_symbol = head_valid & head_sym_start & (ordinal != 10'd0);
    assign pad_cell = configured & (padding | short_symbol);
    assign start_cell = configured & !pad_cell & head_valid & head_sym_start;
    assign discard_cell = configured & head_valid & !head_sym_start & (ordinal == 10'd0);
    assign data_cell = configured & !pad_cell & head_valid & !head_sym_start & (ordinal != 10'd0);
    assign emit = advance & (pad_cell | start_cell | data_cell);
    assign pop = advance & (start_cell | discard_cell | data_cell);

    // install at once when unconfigured, else at the start cell that was taken with it
    assign install_now = !configured & pend_valid;
    assign install_at_start = advance & start_cell & head_installs;
    assign install_load = install_now | install_at_start;

    assign at_last = start_cell ? (install_at_start ? pend_n == 10'd1 : n_minus_1 == 10'd0) : (ordinal == n_minus_1);

    // count skid buffer entries
    assign count_next = count + {1'b0, push} - {1'b0, pop};

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            count <= 2'd0;
            write_pointer <= 1'b0;
            read_pointer <= 1'b0;
        end else begin
            count <= count_next;
            if (push) begin
                write_pointer <= !write_pointer;
            end
            if (pop) begin
                read_pointer <= !read_pointer;
            end
        end
    end

    // hold ready low while the skid entry is taken or anything downstream stalls
    assign padding_next = emit ? (pad_cell & !at_last) : padding;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            in_ready <= 1'b0;
        end else begin
            in_ready <= configured & !ti_clearing & !ti_near_full & !padding_next & (count_next != 2'd2);
        end
    end

    // write-side configuration
    clock_gate u_config_gate (
        .clock       (clk),
        .enable      (install_load),
        .test_enable (test_enable),
        .gated_clock (config_clock)
    );

    always_ff @(posedge config_clock or negedge rst_n) begin
        if (!rst_n) begin
            ti_in_n <= 10'd0;
            ti_in_m <= 5'd0;
            ti_in_quotient <= 10'd0;
            ti_in_remainder <= 4'd0;
            n_minus_1 <= 10'd0;
        end else begin
            ti_in_n <= pend_n;
            ti_in_m <= pend_m;
            ti_in_quotient <= pend_quotient;
            ti_in_remainder <= pend_remainder;
            n_minus_1 <= pend_n - 10'd1;
        end
    end

    // framing state
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            configured <= 1'b0;
            config_unused <= 1'b0;
            flag_next_symbol <= 1'b0;
            symbol_new_config <= 1'b0;
            padding <= 1'b0;
            event_framing <= 1'b0;
            ti_in_valid <= 1'b0;
        end else begin
            if (install_now) begin
                configured <= 1'b1;
                config_unused <= 1'b1;
                flag_next_symbol <= 1'b1;
            end else if (push & in_sym_start) begin
                config_unused <= 1'b0;
            end
            if (advance & start_cell) begin
                symbol_new_config <= flag_next_symbol | install_at_start;
                flag_next_symbol <= 1'b0;
            end
            padding <= padding_next;
            event_framing <= advance & (discard_cell | (configured & !padding & short_symbol));
            if (advance) begin
                ti_in_valid <= emit;
            end
        end
    end

    // cell register towards the time interleaver
    clock_gate u_cell_gate (
        .clock       (clk),
        .enable      (emit),
        .test_enable (test_enable),
        .gated_clock (cell_clock)
    );

    always_ff @(posedge cell_clock or negedge rst_n) begin
        if (!rst_n) begin
            ordinal <= 10'd0;
            ti_in_data <= 12'd0;
            ti_in_ordinal <= 10'd0;
            ti_in_sym_start <= 1'b0;
            ti_in_sym_end <= 1'b0;
            ti_in_new_config <= 1'b0;
        end else begin
            ordinal <= at_last ? 10'd0 : ordinal + 10'd1;
            ti_in_data <= pad_cell ? 12'd0 : head_data;
            ti_in_ordinal <= ordinal;
            ti_in_sym_start <= start_cell;
            ti_in_sym_end <= at_last;
            ti_in_new_config <= start_cell ? (flag_next_symbol | install_at_start) : symbol_new_config;
        end
    end

    assign core_configured = configured;

endmodule
