// Subcarrier map

module subcarrier_map (
    input  logic         clk,
    input  logic         rst_n,
    input  logic         test_enable,

    // one step for each output position
    input  logic         map_step,
    input  logic         map_start,

    // read-side configuration
    input  logic [12:0]  rd_active_first,
    input  logic [689:0] rd_run_first,
    input  logic [689:0] rd_run_last,
    input  logic [5:0]   rd_run_count,

    output logic [12:0]  index
);

    logic [12:0] current_first;
    logic [12:0] current_last;
    logic        current_valid;
    logic [12:0] next_first;
    logic [12:0] next_last;
    logic        next_valid;
    logic [5:0]  pointer;

    logic [12:0] base_first;
    logic [12:0] base_last;
    logic        base_valid;
    logic [12:0] base_next_first;
    logic [12:0] base_next_last;
    logic        base_next_valid;
    logic [5:0]  base_pointer;
    logic [12:0] fetched_first;
    logic [12:0] fetched_last;
    logic [12:0] candidate;
    logic        jump;
    logic        walk_clock;

    // restart from the first run at each symbol
    assign base_first = map_start ? rd_run_first[12:0] : current_first;
    assign base_last = map_start ? rd_run_last[12:0] : current_last;
    assign base_valid = map_start ? (rd_run_count != 6'd0) : current_valid;
    assign base_next_first = map_start ? rd_run_first[25:13] : next_first;
    assign base_next_last = map_start ? rd_run_last[25:13] : next_last;
    assign base_next_valid = map_start ? (rd_run_count > 6'd1) : next_valid;
    assign base_pointer = map_start ? 6'd2 : pointer;

    // Runs never touch, so the subcarrier after a run is never excluded and one jump a step is enough.
    assign candidate = map_start ? rd_active_first : index + 13'd1;
    assign jump = base_valid & (candidate == base_first);

    // prefetch the run after next, since jumps can come on consecutive steps
    always_comb begin
        fetched_first = 13'd0;
        fetched_last = 13'd0;
        for (int r = 0; r < 53; r++) begin
            fetched_first = fetched_first | ({13{base_pointer == r[5:0]}} & rd_run_first[13 * r +: 13]);
            fetched_last = fetched_last | ({13{base_pointer == r[5:0]}} & rd_run_last[13 * r +: 13]);
        end
    end

    clock_gate u_walk_gate (
        .clock       (clk),
        .enable      (map_step),
        .test_enable (test_enable),
        .gated_clock (walk_clock)
    );

    always_ff @(posedge walk_clock or negedge rst_n) begin
        if (!rst_n) begin
            index <= 13'd0;
            current_first <= 13'd0;
            current_last <= 13'd0;
            current_valid <= 1'b0;
            next_first <= 13'd0;
            next_last <= 13'd0;
            next_valid <= 1'b0;
            pointer <= 6'd0;
        end else if (jump) begin
            index <= base_last + 13'd1;
            current_first <= base_next_first;
            current_last <= base_next_last;
            current_valid <= base_next_valid;
            next_first <= fetched_first;
            next_last <= fetched_last;
            next_valid <= base_pointer < rd_run_count;
            pointer <= base_pointer + 6'd1;
        end else begin
            index <= candidate;
            current_first <= base_first;
            current_last <= base_last;
            current_valid <= base_valid;
            next_first <= base_next_first;
            next_last <= base_next_last;
            next_valid <= base_next_valid;
            pointer <= base_pointer;
        end
    end

endmodule
