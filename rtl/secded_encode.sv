// SEC-DED check bits

module secded_encode (
    input  logic [23:0] data,
    output logic [5:0]  check
);

    // data bits whose code position has bit k set
    localparam logic [23:0] COVER_0 = 24'hAAAD5B;
    localparam logic [23:0] COVER_1 = 24'h33366D;
    localparam logic [23:0] COVER_2 = 24'hC3C78E;
    localparam logic [23:0] COVER_3 = 24'hFC07F0;
    localparam logic [23:0] COVER_4 = 24'hFFF800;

    // Hamming bits
    assign check[0] = ^(data & COVER_0);
    assign check[1] = ^(data & COVER_1);
    assign check[2] = ^(data & COVER_2);
    assign check[3] = ^(data & COVER_3);
    assign check[4] = ^(data & COVER_4);

    // overall parity
    assign check[5] = ^{data, check[4:0]};

endmodule
