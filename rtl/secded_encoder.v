// SEC-DED check bit encoder

module secded_encoder (
    input  wire [63:0] data,
    output wire [7:0]  check
);

    // Hsiao (72,64) rows: every weight-3 column, then eight weight-5 columns,
    // 26 data bits per check bit
    localparam [63:0] ROW0 = 64'h3e000000001fffff;
    localparam [63:0] ROW1 = 64'h7c00000fffe0003f;
    localparam [63:0] ROW2 = 64'hf8003ff003e007c1;
    localparam [63:0] ROW3 = 64'hf10fc0f03c207842;
    localparam [63:0] ROW4 = 64'he371c711c4438884;
    localparam [63:0] ROW5 = 64'hc7b65926488c9108;
    localparam [63:0] ROW6 = 64'h8fdaaa4a91152210;
    localparam [63:0] ROW7 = 64'h1fed348d221a4420;

    assign check[0] = ^(data & ROW0);
    assign check[1] = ^(data & ROW1);
    assign check[2] = ^(data & ROW2);
    assign check[3] = ^(data & ROW3);
    assign check[4] = ^(data & ROW4);
    assign check[5] = ^(data & ROW5);
    assign check[6] = ^(data & ROW6);
    assign check[7] = ^(data & ROW7);

endmodule
