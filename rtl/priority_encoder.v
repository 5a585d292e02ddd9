// Tree priority encoder

module priority_encoder #(
    parameter INDEX_BITS = 8,
    parameter HIGHEST    = 0
) (
    input  wire [(1 << INDEX_BITS)-1:0] request,
    output wire                         found,
    output wire [INDEX_BITS-1:0]        index,
    output wire [(1 << INDEX_BITS)-1:0] first
);

    // Merge pairs of subtrees, one index bit per level, so that the depth
    // grows with the log of the width rather than with the width.
    genvar level;
    genvar node;

    generate
        for (level = 1; level <= INDEX_BITS; level = level + 1) begin : tree
            localparam NODES = 1 << (INDEX_BITS - level);

            wire [NODES-1:0]       node_found;
            wire [NODES*level-1:0] node_index;

            for (node = 0; node < NODES; node = node + 1) begin : merge
                wire                low_found;
                wire                high_found;
                wire [level-1:0]    low_index;
                wire [level-1:0]    high_index;

                if (level == 1) begin : leaf
                    assign low_found  = request[2*node];
                    assign high_found = request[2*node+1];
                    assign low_index  = 1'b0;
                    assign high_index = 1'b1;
                end else begin : inner
                    assign low_found  = tree[level-1].node_found[2*node];
                    assign high_found = tree[level-1].node_found[2*node+1];
                    assign low_index  = {1'b0, tree[level-1].node_index[(2*node)*(level-1) +: level-1]};
                    assign high_index = {1'b1, tree[level-1].node_index[(2*node+1)*(level-1) +: level-1]};
                end

                assign node_found[node] = low_found | high_found;

                if (HIGHEST) begin : prefer_high
                    assign node_index[node*level +: level] = high_found ? high_index : low_index;
                end else begin : prefer_low
                    assign node_index[node*level +: level] = low_found ? low_index : high_index;
                end
            end
        end
    endgenerate

    assign found = tree[INDEX_BITS].node_found[0];
    assign index = tree[INDEX_BITS].node_index[INDEX_BITS-1:0];

    // Mark the chosen request one-hot. A request loses when the preferred
    // sibling of any subtree that holds it has a request, so the one-hot
    // output is only an AND-OR behind the tree's found signals.
    genvar position;
    genvar depth;

    generate
        for (position = 0; position < (1 << INDEX_BITS); position = position + 1) begin : choose
            wire [INDEX_BITS-1:0] blocked;

            for (depth = 1; depth <= INDEX_BITS; depth = depth + 1) begin : subtree
                localparam SIBLING = (position >> (depth - 1)) ^ 1;
                localparam UPPER   = (position >> (depth - 1)) & 1;

                if ((HIGHEST != 0) == (UPPER == 0)) begin : competing
                    if (depth == 1) begin : leaf
                        assign blocked[depth-1] = request[SIBLING];
                    end else begin : inner
                        assign blocked[depth-1] = tree[depth-1].node_found[SIBLING];
                    end
                end else begin : preferred
                    assign blocked[depth-1] = 1'b0;
                end
            end

            assign first[position] = request[position] & ~|blocked;
        end
    endgenerate

endmodule
