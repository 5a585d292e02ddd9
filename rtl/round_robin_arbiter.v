// Round-robin arbiter

module round_robin_arbiter #(
    parameter WIDTH      = 64,
    parameter INDEX_BITS = 7
) (
    input  wire [WIDTH-1:0]      request,
    input  wire [INDEX_BITS-1:0] last,
    output wire                  found,
    output wire [INDEX_BITS-1:0] index
);

    localparam SIZE = 1 << INDEX_BITS;

    // Pad to a power of two
    wire [SIZE-1:0] padded;

    generate
        if (SIZE > WIDTH) begin : pad
            assign padded = {{(SIZE-WIDTH){1'b0}}, request};
        end else begin : exact
            assign padded = request;
        end
    endgenerate

    // Keep requests above the last winner
    wire [SIZE-1:0] above_last;

    genvar i;

    generate
        for (i = 0; i < SIZE; i = i + 1) begin : mask
            localparam [INDEX_BITS-1:0] POSITION = i;

            if (i == 0) begin : bottom
                assign above_last[i] = 1'b0;
            end else begin : compare
                assign above_last[i] = last < POSITION;
            end
        end
    endgenerate

    // Search above the last winner first, then from the bottom
    wire                  masked_found;
    wire [INDEX_BITS-1:0] masked_index;
    wire                  any_found;
    wire [INDEX_BITS-1:0] any_index;

    priority_encoder #(
        .INDEX_BITS (INDEX_BITS),
        .HIGHEST    (0)
    ) u_masked (
        .request (padded & above_last),
        .found   (masked_found),
        .index   (masked_index)
    );

    priority_encoder #(
        .INDEX_BITS (INDEX_BITS),
        .HIGHEST    (0)
    ) u_any (
        .request (padded),
        .found   (any_found),
        .index   (any_index)
    );

    assign found = any_found;
    assign index = masked_found ? masked_index : any_index;

endmodule
