// SEC-DED unit testbench

module secded_tb;

    logic [23:0] data;
    logic [5:0]  check;
    logic [29:0] word;
    logic [5:0]  stored_check;
    logic [4:0]  syndrome;
    logic        parity;
    logic [23:0] decoded;
    logic        corrected;
    logic        uncorrectable;
    int          errors;

    secded_encode u_encode (
        .data  (data),
        .check (check)
    );

    secded_encode u_recompute (
        .data  (word[23:0]),
        .check (stored_check)
    );

    assign syndrome = word[28:24] ^ stored_check[4:0];
    assign parity = ^word;

    secded_decode u_decode (
        .word          (word),
        .syndrome      (syndrome),
        .parity        (parity),
        .data          (decoded),
        .corrected     (corrected),
        .uncorrectable (uncorrectable)
    );

    // codewords worked by hand from the code positions
    localparam int CASES = 6;
    localparam logic [29:0] CODEWORD [CASES] = '{
        30'h00000000, 30'h23000001, 30'h1EFFFFFF, 30'h3EABC123, 30'h3D800000, 30'h115A5A5A
    };

    task automatic expect_decode(input logic [23:0] want, input logic want_corrected, input logic want_uncorrectable);
        #1;
        if (corrected !== want_corrected || uncorrectable !== want_uncorrectable) begin
            $display("FAIL word %h: corrected %b uncorrectable %b", word, corrected, uncorrectable);
            errors++;
        end else if (!want_uncorrectable && decoded !== want) begin
            $display("FAIL word %h: data %h, expected %h", word, decoded, want);
            errors++;
        end
    endtask

    initial begin
        errors = 0;

        // check the encoder
        $display("secded_tb: encoding %0d codewords", CASES);
        for (int c = 0; c < CASES; c++) begin
            data = CODEWORD[c][23:0];
            word = CODEWORD[c];
            #1;
            if ({check, data} !== CODEWORD[c]) begin
                $display("FAIL encode %h: check %h", data, check);
                errors++;
            end
            expect_decode(CODEWORD[c][23:0], 1'b0, 1'b0);
        end

        // flip every single bit
        $display("secded_tb: single and double errors");
        for (int c = 0; c < CASES; c++) begin
            for (int i = 0; i < 30; i++) begin
                word = CODEWORD[c] ^ (30'd1 << i);
                expect_decode(CODEWORD[c][23:0], 1'b1, 1'b0);
            end
        end

        // flip every pair of bits
        for (int c = 0; c < CASES; c++) begin
            for (int i = 0; i < 30; i++) begin
                for (int j = i + 1; j < 30; j++) begin
                    word = CODEWORD[c] ^ (30'd1 << i) ^ (30'd1 << j);
                    expect_decode(CODEWORD[c][23:0], 1'b0, 1'b1);
                end
            end
        end

        if (errors == 0) begin
            $display("secded_tb: PASS");
        end else begin
            $error("secded_tb: %0d errors", errors);
        end
        $finish;
    end

endmodule
