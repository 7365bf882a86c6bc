// SEC-DED correction

module secded_decode (
    input  logic [29:0] word,
    input  logic [4:0]  syndrome,
    input  logic        parity,
    output logic [23:0] data,
    output logic        corrected,
    output logic        uncorrectable
);

    // The syndrome and parity come in precomputed, from secded_encode on the stored data, so that a memory can
    // register them beside its read word and leave only this correction after the register.

    localparam logic [4:0] POSITION [24] = '{
        5'd3,  5'd5,  5'd6,  5'd7,  5'd9,  5'd10, 5'd11, 5'd12,
        5'd13, 5'd14, 5'd15, 5'd17, 5'd18, 5'd19, 5'd20, 5'd21,
        5'd22, 5'd23, 5'd24, 5'd25, 5'd26, 5'd27, 5'd28, 5'd29
    };

    logic [23:0] flip;
    logic        beyond_word;

    // locate a single error
    // Syndromes 30 and 31 name no bit of the word, so odd parity with either one is an error of three bits.
    assign beyond_word = syndrome[4] & syndrome[3] & syndrome[2] & syndrome[1];

    for (genvar i = 0; i < 24; i++) begin : g_flip
        assign flip[i] = parity & (syndrome == POSITION[i]);
    end

    // correct the data bits
    assign data = word[23:0] ^ flip;

    // classify
    assign corrected = parity & !beyond_word;
    assign uncorrectable = (!parity & (syndrome != 5'd0)) | (parity & beyond_word);

endmodule
