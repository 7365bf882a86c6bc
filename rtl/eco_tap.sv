// Threshold tap buffer

module eco_tap (
    input  logic data_in,
    output logic data_out
);

    sky130_fd_sc_hd__buf_2 u_cell (
        .A(data_in),
        .X(data_out)
    );

endmodule
