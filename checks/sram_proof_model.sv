// SRAM macro model for proofs

module sky130_sram_2kbyte_1rw1r_32x512_8 (
    input         clk0,
    input         csb0,
    input         web0,
    input  [3:0]  wmask0,
    input  [8:0]  addr0,
    input  [31:0] din0,
    output reg [31:0] dout0,
    input         clk1,
    input         csb1,
    input  [8:0]  addr1,
    output [31:0] dout1
);

    // The kit's model writes and reads half a cycle after the rising edge and leaves the read data unknown after
    // every other edge. Nothing samples the macro before the next rising edge, so here both happen at the edge, and
    // an edge without a read leaves any value.
    reg [31:0] memory [0:511];
    wire [31:0] unknown;

    formal_any_value #(
        .WIDTH (32)
    ) u_unknown (
        .value (unknown)
    );

    // start from zeros, as the mutant check does
    initial begin
        for (int a = 0; a < 512; a++) memory[a] = 32'd0;
        dout0 = 32'd0;
    end

    // port 0
    always @(posedge clk0) begin
        if (!csb0 && !web0) begin
            if (wmask0[0]) memory[addr0][7:0] <= din0[7:0];
            if (wmask0[1]) memory[addr0][15:8] <= din0[15:8];
            if (wmask0[2]) memory[addr0][23:16] <= din0[23:16];
            if (wmask0[3]) memory[addr0][31:24] <= din0[31:24];
        end
        dout0 <= (!csb0 && web0) ? memory[addr0] : unknown;
    end

    // port 1 is tied off in the wrapper
    assign dout1 = 32'd0;

endmodule
