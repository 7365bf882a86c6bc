// Clock and free values for proofs

// core clock, one edge at each step of the solver
module formal_clock_source (
    output reg clk
);

    initial clk = 1'b0;

    always @($global_clock) clk <= !clk;

endmodule

// any value in each step
module formal_any_value #(
    parameter WIDTH = 1
) (
    output [WIDTH-1:0] value
);

    assign value = $anyseq;

endmodule
