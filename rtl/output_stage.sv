// Output stage

module output_stage (
    input  logic        clk,
    input  logic        rst_n,
    input  logic        test_enable,

    // cells from the read pipeline, which holds a credit for each
    input  logic        reserve,
    output logic        space,
    input  logic        cell_valid,
    input  logic [11:0] cell_data,
    input  logic [12:0] cell_index,
    input  logic        cell_sym_start,
    input  logic        cell_sym_end,

    // cell output link
    output logic        out_valid,
    output logic [11:0] out_data,
    output logic [12:0] out_index,
    output logic        out_sym_start,
    output logic        out_sym_end,
    input  logic        out_ready
);

    // Four credits cover the three cycles from a read's issue to its cell arriving here, at full rate.
    localparam int CREDITS = 4;

    logic [2:0]  credits_used;
    logic        pop;
    logic        load;
    logic [26:0] incoming;
    logic [26:0] entry_0;
    logic [26:0] entry_1;
    logic [26:0] entry_2;
    logic [1:0]  write_pointer;
    logic [1:0]  read_pointer;
    logic [1:0]  fill;
    logic        direct;
    logic        push;
    logic [2:0]  entry_clock;
    logic        output_clock;
    logic [26:0] next_output;

    // count credits from the read's issue until the cell leaves
    assign pop = out_valid & out_ready;
    assign space = credits_used != CREDITS[2:0];

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            credits_used <= 3'd0;
        end else begin
            credits_used <= credits_used + {2'b00, reserve} - {2'b00, pop};
        end
    end

    // queue behind the output register
    assign incoming = {cell_sym_end, cell_sym_start, cell_index, cell_data};
    assign load = !out_valid | pop;
    assign direct = load & (fill == 2'd0);
    assign push = cell_valid & !direct;

    for (genvar e = 0; e < 3; e++) begin : g_entry
        clock_gate u_gate (
            .clock       (clk),
            .enable      (push & (write_pointer == e[1:0])),
            .test_enable (test_enable),
            .gated_clock (entry_clock[e])
        );
    end

    always_ff @(posedge entry_clock[0]) begin
        entry_0 <= incoming;
    end

    always_ff @(posedge entry_clock[1]) begin
        entry_1 <= incoming;
    end

    always_ff @(posedge entry_clock[2]) begin
        entry_2 <= incoming;
    end

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            write_pointer <= 2'd0;
            read_pointer <= 2'd0;
            fill <= 2'd0;
        end else begin
            if (push) begin
                write_pointer <= (write_pointer == 2'd2) ? 2'd0 : write_pointer + 2'd1;
            end
            if (load & (fill != 2'd0)) begin
                read_pointer <= (read_pointer == 2'd2) ? 2'd0 : read_pointer + 2'd1;
            end
            fill <= fill + {1'b0, push} - {1'b0, load & (fill != 2'd0)};
        end
    end

    // output register
    assign next_output = (fill == 2'd0) ? incoming : (read_pointer == 2'd0) ? entry_0 : (read_pointer == 2'd1) ? entry_1 : entry_2;

    clock_gate u_output_gate (
        .clock       (clk),
        .enable      (load & ((fill != 2'd0) | cell_valid)),
        .test_enable (test_enable),
        .gated_clock (output_clock)
    );

    always_ff @(posedge output_clock or negedge rst_n) begin
        if (!rst_n) begin
            out_data <= 12'd0;
            out_index <= 13'd0;
            out_sym_start <= 1'b0;
            out_sym_end <= 1'b0;
        end else begin
            out_data <= next_output[11:0];
            out_index <= next_output[24:12];
            out_sym_start <= next_output[25];
            out_sym_end <= next_output[26];
        end
    end

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            out_valid <= 1'b0;
        end else if (load) begin
            out_valid <= (fill != 2'd0) | cell_valid;
        end
    end

endmodule
