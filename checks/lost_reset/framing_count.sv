// Lost reset of the short-symbol count's low byte

module lost_reset_framing (
    input  logic       pclk,
    input  logic       preset_n,
    input  logic       request,
    input  logic [4:0] held,
    input  logic       clear
);

    logic        rst_apb_n;
    logic        ack;
    logic        ack_mutant;
    logic [15:0] count;
    logic [15:0] count_mutant;

    reset_sync u_reset_apb (
        .clock       (pclk),
        .reset_in_n  (preset_n),
        .scan_mode   (1'b0),
        .reset_out_n (rst_apb_n)
    );

    // Counter of each design, its gates held open in reset as the top holds them
    framing_counter u_counter (
        .pclk        (pclk),
        .rst_n       (rst_apb_n),
        .test_enable (!rst_apb_n),
        .request     (request),
        .held        (held),
        .clear       (clear),
        .ack         (ack),
        .count       (count)
    );

    framing_counter_mutant u_counter_mutant (
        .pclk        (pclk),
        .rst_n       (rst_apb_n),
        .test_enable (!rst_apb_n),
        .request     (request),
        .held        (held),
        .clear       (clear),
        .ack         (ack_mutant),
        .count       (count_mutant)
    );

    // Check that both counters agree wherever the count can be seen
    // The count is read only through apb_prdata, which holds its reset value while rst_apb_n is low.
    always_comb begin
        assert (ack_mutant == ack);
        if (rst_apb_n)
            assert (count_mutant == count);
    end

endmodule
