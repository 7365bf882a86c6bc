// Reset synchronizer

module reset_sync (
    input  logic clock,
    input  logic reset_in_n,
    input  logic scan_mode,
    output logic reset_out_n
);

    logic meta;
    logic held_n;

    // Assert at once, release after two rising edges
    always_ff @(posedge clock or negedge reset_in_n) begin
        if (!reset_in_n) begin
            meta   <= 1'b0;
            held_n <= 1'b0;
        end else begin
            meta   <= 1'b1;
            held_n <= meta;
        end
    end

    // Pass the pin straight through in scan so the tester controls the reset
    assign reset_out_n = scan_mode ? reset_in_n : held_n;

endmodule
