// SEC-DED syndrome decoder

module secded_decoder (
    input  wire [63:0] data,
    input  wire [7:0]  syndrome,
    output wire [63:0] corrected,
    output wire        single_error,
    output wire        double_error,
    output wire [7:0]  byte_flip
);

    // Hsiao (72,64) rows, as in the encoder
    localparam [63:0] ROW0 = 64'h3e000000001fffff;
    localparam [63:0] ROW1 = 64'h7c00000fffe0003f;
    localparam [63:0] ROW2 = 64'hf8003ff003e007c1;
    localparam [63:0] ROW3 = 64'hf10fc0f03c207842;
    localparam [63:0] ROW4 = 64'he371c711c4438884;
    localparam [63:0] ROW5 = 64'hc7b65926488c9108;
    localparam [63:0] ROW6 = 64'h8fdaaa4a91152210;
    localparam [63:0] ROW7 = 64'h1fed348d221a4420;

    // Match the syndrome against each data column
    wire [63:0] flip;

    genvar i;
    generate
        for (i = 0; i < 64; i = i + 1) begin : match
            wire [7:0] column;
            assign column = {ROW7[i], ROW6[i], ROW5[i], ROW4[i], ROW3[i], ROW2[i], ROW1[i], ROW0[i]};
            assign flip[i] = (syndrome == column);
        end
    endgenerate

    // Match against the check columns
    wire check_error;

    assign check_error = (syndrome == 8'h01) | (syndrome == 8'h02) | (syndrome == 8'h04) | (syndrome == 8'h08) |
                         (syndrome == 8'h10) | (syndrome == 8'h20) | (syndrome == 8'h40) | (syndrome == 8'h80);

    // Correct one data bit
    assign corrected = data ^ flip;

    // Flag the byte that holds it
    genvar k;
    generate
        for (k = 0; k < 8; k = k + 1) begin : flag
            assign byte_flip[k] = |flip[8*k+7:8*k];
        end
    endgenerate

    // Classify
    // Even syndromes and the odd ones that match no column are uncorrectable.
    // Check bits 0 and 1 inverted together give syndrome 0x03, the poison mark.
    assign single_error = (|flip) | check_error;
    assign double_error = (|syndrome) & ~single_error;

endmodule
