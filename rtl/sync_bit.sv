// Level synchronizer

module sync_bit (
    input  logic clock,
    input  logic reset_n,
    input  logic data_in,
    output logic data_out
);

    logic meta;

    always_ff @(posedge clock or negedge reset_n) begin
        if (!reset_n) begin
            meta     <= 1'b0;
            data_out <= 1'b0;
        end else begin
            meta     <= data_in;
            data_out <= meta;
        end
    end

endmodule
