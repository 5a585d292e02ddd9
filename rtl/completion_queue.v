// Completion queue

module completion_queue (
    input  wire        clk,
    input  wire        reset_n,

    input  wire        complete_valid,
    input  wire [7:0]  complete_tag,
    input  wire [6:0]  complete_qp,
    input  wire        complete_poisoned,

    input  wire        reject_valid,
    output wire        reject_ready,
    input  wire [31:0] reject_data,

    output reg         cpl_valid,
    input  wire        cpl_ready,
    output reg  [31:0] cpl_data,
    output reg  [3:0]  cpl_parity,

    output reg         release_valid,
    output reg  [7:0]  release_tag,
    output wire        idle
);

    // Pending completions by tag
    reg  [255:0] pending;
    reg  [255:0] poisoned;
    reg  [1791:0] pending_qp;
    wire [255:0] pending_next;

    // Selected tag, kept out of the search until it leaves
    reg          selected_valid;
    reg  [7:0]   selected_tag;
    wire [255:0] selected_onehot;
    wire         selected_take;
    wire         select_load;
    wire         search_found;
    wire [7:0]   search_tag;

    round_robin_arbiter #(
        .WIDTH      (256),
        .INDEX_BITS (8)
    ) u_search (
        .request (pending & ~selected_onehot),
        .last    (selected_tag),
        .found   (search_found),
        .index   (search_tag)
    );

    assign select_load = search_found && (!selected_valid || selected_take);

    genvar i;

    generate
        for (i = 0; i < 256; i = i + 1) begin : tag_state
            localparam [7:0] TAG = i;

            wire set;
            wire clear;

            assign selected_onehot[i] = selected_valid && selected_tag == TAG;
            assign set                = complete_valid && complete_tag == TAG;
            assign clear              = selected_take && selected_onehot[i];

            assign pending_next[i] = set || (pending[i] && !clear);

            always @(posedge clk) begin
                if (!reset_n)
                    pending[i] <= 1'b0;
                else
                    pending[i] <= pending_next[i];
            end

            always @(posedge clk) begin
                if (set) begin
                    poisoned[i]          <= complete_poisoned;
                    pending_qp[7*i +: 7] <= complete_qp;
                end
            end
        end
    endgenerate

    always @(posedge clk) begin
        if (!reset_n)
            selected_valid <= 1'b0;
        else if (select_load)
            selected_valid <= 1'b1;
        else if (selected_take)
            selected_valid <= 1'b0;
    end

    always @(posedge clk) begin
        if (!reset_n)
            selected_tag <= 8'd0;
        else if (select_load)
            selected_tag <= search_tag;
    end

    // Rejection FIFO
    reg  [31:0] reject_entry [0:1];
    reg         reject_write;
    reg         reject_read;
    reg  [1:0]  reject_count;
    wire        reject_push;
    wire        reject_take;
    wire        reject_waiting;

    assign reject_ready   = reject_count != 2'd2;
    assign reject_push    = reject_valid && reject_ready;
    assign reject_waiting = reject_count != 2'd0;

    always @(posedge clk) begin
        if (reject_push)
            reject_entry[reject_write] <= reject_data;
    end

    always @(posedge clk) begin
        if (!reset_n) begin
            reject_write <= 1'b0;
            reject_read  <= 1'b0;
            reject_count <= 2'd0;
        end else begin
            if (reject_push)
                reject_write <= !reject_write;
            if (reject_take)
                reject_read <= !reject_read;
            if (reject_push && !reject_take)
                reject_count <= reject_count + 2'd1;
            else if (reject_take && !reject_push)
                reject_count <= reject_count - 2'd1;
        end
    end

    // Fetch the selected tag's queue pair and poisoned bit into a register,
    // because the 256-way read does not fit in the cycle with the output
    reg         fetched_valid;
    reg  [15:0] fetched_word;
    wire        fetched_take;

    assign selected_take = selected_valid && (!fetched_valid || fetched_take);

    always @(posedge clk) begin
        if (!reset_n)
            fetched_valid <= 1'b0;
        else if (selected_take)
            fetched_valid <= 1'b1;
        else if (fetched_take)
            fetched_valid <= 1'b0;
    end

    always @(posedge clk) begin
        if (selected_take)
            fetched_word <= {poisoned[selected_tag], pending_qp[7*selected_tag +: 7], selected_tag};
    end

    // Alternate between executed and rejected commands when both wait
    reg  prefer_reject;
    wire output_load;
    wire take_reject;

    assign output_load  = !cpl_valid || cpl_ready;
    assign take_reject  = reject_waiting && (!fetched_valid || prefer_reject);
    assign reject_take  = output_load && take_reject;
    assign fetched_take = output_load && fetched_valid && !take_reject;

    always @(posedge clk) begin
        if (!reset_n)
            prefer_reject <= 1'b0;
        else if (reject_take)
            prefer_reject <= 1'b0;
        else if (fetched_take)
            prefer_reject <= 1'b1;
    end

    // Completion word and parity
    wire [31:0] executed_word;
    wire [31:0] next_word;
    reg         executed;

    assign executed_word = {12'd0, 3'd0, fetched_word[15], 1'b0, fetched_word[14:0]};
    assign next_word     = take_reject ? reject_entry[reject_read] : executed_word;

    always @(posedge clk) begin
        if (!reset_n)
            cpl_valid <= 1'b0;
        else if (output_load)
            cpl_valid <= reject_waiting || fetched_valid;
    end

    always @(posedge clk) begin
        if (reject_take || fetched_take) begin
            cpl_data      <= next_word;
            cpl_parity[0] <= ^next_word[7:0];
            cpl_parity[1] <= ^next_word[15:8];
            cpl_parity[2] <= ^next_word[23:16];
            cpl_parity[3] <= ^next_word[31:24];
            executed      <= !take_reject;
        end
    end

    // Release the tag of an executed command after its completion leaves
    always @(posedge clk) begin
        if (!reset_n)
            release_valid <= 1'b0;
        else
            release_valid <= cpl_valid && cpl_ready && executed;
    end

    always @(posedge clk) begin
        if (cpl_valid && cpl_ready)
            release_tag <= cpl_data[7:0];
    end

    // Idle when nothing is pending
    reg none_pending;

    always @(posedge clk) begin
        if (!reset_n)
            none_pending <= 1'b1;
        else
            none_pending <= ~|pending && !complete_valid;
    end

    assign idle = none_pending && !selected_valid && !fetched_valid && !cpl_valid && !reject_waiting;

endmodule
