// Round-robin arbiter

module round_robin_arbiter #(
    parameter WIDTH      = 64,
    parameter INDEX_BITS = 7
) (
    input  wire [WIDTH-1:0]      request,
    input  wire [INDEX_BITS-1:0] last,
    output wire                  found,
    output wire [INDEX_BITS-1:0] index,
    output wire [WIDTH-1:0]      first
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

    // Keep requests above the last winner. The comparison is split into
    // the upper and the lower half of the index, to keep it shallow.
    localparam LOW_BITS  = INDEX_BITS / 2;
    localparam HIGH_BITS = INDEX_BITS - LOW_BITS;

    wire [(1 << HIGH_BITS)-1:0] group_above;
    wire [(1 << HIGH_BITS)-1:0] group_equal;
    wire [(1 << LOW_BITS)-1:0]  member_above;
    wire [SIZE-1:0]             above_last;

    genvar i;
    genvar j;

    generate
        for (i = 0; i < (1 << HIGH_BITS); i = i + 1) begin : group_compare
            localparam [HIGH_BITS-1:0] GROUP = i;

            if (i == 0) begin : bottom
                assign group_above[i] = 1'b0;
            end else begin : compare
                assign group_above[i] = last[INDEX_BITS-1:LOW_BITS] < GROUP;
            end

            assign group_equal[i] = last[INDEX_BITS-1:LOW_BITS] == GROUP;
        end

        for (j = 0; j < (1 << LOW_BITS); j = j + 1) begin : member_compare
            localparam [LOW_BITS-1:0] MEMBER = j;

            if (j == 0) begin : bottom
                assign member_above[j] = 1'b0;
            end else begin : compare
                assign member_above[j] = last[LOW_BITS-1:0] < MEMBER;
            end
        end

        for (i = 0; i < (1 << HIGH_BITS); i = i + 1) begin : mask_group
            for (j = 0; j < (1 << LOW_BITS); j = j + 1) begin : mask_member
                assign above_last[(i << LOW_BITS) + j] = group_above[i] | (group_equal[i] & member_above[j]);
            end
        end
    endgenerate

    // Search above the last winner first, then from the bottom
    wire                  masked_found;
    wire [INDEX_BITS-1:0] masked_index;
    wire [SIZE-1:0]       masked_first;
    wire                  any_found;
    wire [INDEX_BITS-1:0] any_index;
    wire [SIZE-1:0]       any_first;
    wire [SIZE-1:0]       chosen;

    priority_encoder #(
        .INDEX_BITS (INDEX_BITS),
        .HIGHEST    (0)
    ) u_masked (
        .request (padded & above_last),
        .found   (masked_found),
        .index   (masked_index),
        .first   (masked_first)
    );

    priority_encoder #(
        .INDEX_BITS (INDEX_BITS),
        .HIGHEST    (0)
    ) u_any (
        .request (padded),
        .found   (any_found),
        .index   (any_index),
        .first   (any_first)
    );

    assign found  = any_found;
    assign index  = masked_found ? masked_index : any_index;
    assign chosen = masked_found ? masked_first : any_first;
    assign first  = chosen[WIDTH-1:0];

    // The padding never wins
    generate
        if (SIZE > WIDTH) begin : padding_unused
            wire unused_padding = |chosen[SIZE-1:WIDTH];
        end
    endgenerate

endmodule
