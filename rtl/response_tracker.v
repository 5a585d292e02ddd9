// Response tracker

module response_tracker #(
    parameter NUM_QP = 64
) (
    input  wire                clk,
    input  wire                reset_n,
    input  wire                hold,
    input  wire [NUM_QP*8-1:0] qp_quota,

    input  wire                rsp_valid,
    output wire                rsp_ready_next,
    input  wire [255:0]        rsp_data,
    input  wire [31:0]         rsp_parity,
    input  wire [6:0]          rsp_qp,
    input  wire                rsp_last,
    input  wire                rsp_qp_parity,

    input  wire                append_valid,
    output wire                append_ready,
    input  wire [6:0]          append_qp,
    input  wire [7:0]          append_read_tag,
    input  wire [7:0]          append_context,
    input  wire [7:0]          append_beats,
    input  wire                append_last_read,

    output reg                 read_landed_valid,
    output reg  [6:0]          read_landed_qp,
    output reg  [7:0]          read_landed_tag,

    output reg                 fill_valid,
    output reg  [1:0]          fill_bank,
    output reg  [7:0]          fill_row,
    output reg  [255:0]        fill_data,
    output reg  [31:0]         fill_check,

    output reg                 landed_valid,
    output reg  [6:0]          landed_slot,
    output reg  [3:0]          landed_beats,
    output reg  [7:0]          landed_tag,
    output reg  [6:0]          landed_qp,
    output reg                 landed_last,

    output reg                 complete_valid,
    output reg  [7:0]          complete_tag,
    output reg  [6:0]          complete_qp,
    output reg                 complete_poisoned,

    input  wire                slot_free_valid,
    input  wire [6:0]          slot_free_slot,

    input  wire                inject_arm,
    input  wire                inject_double,
    input  wire [1:0]          inject_bank,
    output reg                 inject_done,

    output reg                 fatal,
    output reg  [2:0]          fatal_response_cause,
    input  wire                fatal_context_parity,
    output reg                 fatal_tag_map_parity,
    output reg                 parity_error,
    output reg                 discarded,
    output reg                 idle,

    input  wire                test_select,
    input  wire                test_ce,
    input  wire                test_we,
    input  wire [7:0]          test_addr,
    input  wire                test_data,
    input  wire                test_compare,
    input  wire                test_expect,
    input  wire                test_clear,
    output wire                test_fail
);

    integer i;
    genvar  q;
    genvar  b;

    // Outstanding-read lists, one per queue pair
    reg  [NUM_QP-1:0]   head_valid;
    reg  [NUM_QP-1:0]   head_fresh;
    reg  [NUM_QP*8-1:0] head_tag;
    reg  [NUM_QP*8-1:0] head_context;
    reg  [NUM_QP*8-1:0] head_remaining;
    reg  [NUM_QP*3-1:0] head_offset;
    reg  [NUM_QP-1:0]   head_one;
    reg  [NUM_QP*7-1:0] head_slot;
    reg  [NUM_QP-1:0]   head_last_read;

    reg  [NUM_QP-1:0]   next_valid;
    reg  [NUM_QP*8-1:0] next_tag;
    reg  [NUM_QP*8-1:0] next_context;
    reg  [NUM_QP*7-1:0] next_slot;
    reg  [NUM_QP*8-1:0] next_beats;
    reg  [NUM_QP-1:0]   next_one;
    reg  [NUM_QP-1:0]   next_last_read;

    reg  [NUM_QP-1:0]   chain_valid;
    reg  [NUM_QP-1:0]   chain_single;
    reg  [NUM_QP*8-1:0] chain_tag;
    reg  [NUM_QP-1:0]   fetch_wanted;
    reg  [NUM_QP-1:0]   fetch_busy;

    reg  [NUM_QP*8-1:0] tail_tag;
    reg  [NUM_QP*8-1:0] tail_context;
    reg  [NUM_QP*7-1:0] tail_slot;
    reg  [NUM_QP*8-1:0] tail_beats;
    reg  [NUM_QP-1:0]   tail_one;
    reg  [NUM_QP-1:0]   tail_last_read;

    reg  [NUM_QP-1:0]   command_poisoned;
    reg  [NUM_QP-1:0]   list_short;

    // West input register
    reg          response_ready;
    reg          west_valid;
    reg  [255:0] west_data;
    reg  [31:0]  west_parity;
    reg  [6:0]   west_qp;
    reg          west_last;
    reg          west_qp_parity;

    always @(posedge clk) begin
        if (!reset_n)
            west_valid <= 1'b0;
        else
            west_valid <= rsp_valid & response_ready;
    end

    always @(posedge clk) begin
        if (response_ready) begin
            west_data      <= rsp_data;
            west_parity    <= rsp_parity;
            west_qp        <= rsp_qp;
            west_last      <= rsp_last;
            west_qp_parity <= rsp_qp_parity;
        end
    end

    // Generate check bits, then check data parity
    wire [31:0] check_bits;
    wire [31:0] byte_error;
    wire        west_poisoned;

    secded_encoder u_encoder0 (
        .data  (west_data[63:0]),
        .check (check_bits[7:0])
    );

    secded_encoder u_encoder1 (
        .data  (west_data[127:64]),
        .check (check_bits[15:8])
    );

    secded_encoder u_encoder2 (
        .data  (west_data[191:128]),
        .check (check_bits[23:16])
    );

    secded_encoder u_encoder3 (
        .data  (west_data[255:192]),
        .check (check_bits[31:24])
    );

    generate
        for (b = 0; b < 32; b = b + 1) begin : byte_check
            assign byte_error[b] = ^{west_data[b*8 +: 8], west_parity[b]};
        end
    endgenerate

    assign west_poisoned = |byte_error;

    // Decode the queue pair and check its parity
    wire [NUM_QP-1:0] west_select;

    generate
        for (q = 0; q < NUM_QP; q = q + 1) begin : west_decode
            localparam [6:0] INDEX = q;

            assign west_select[q] = west_qp == INDEX;
        end
    endgenerate

    // Register the decoded beat for the lookup
    reg               beat_valid;
    reg  [255:0]      beat_data;
    reg  [31:0]       beat_check;
    reg               beat_poisoned;
    reg  [6:0]        beat_qp;
    reg               beat_last;
    reg               beat_qp_parity_ok;
    reg               beat_in_range;
    reg  [NUM_QP-1:0] beat_hit_last;
    reg  [NUM_QP-1:0] beat_hit_more;
    wire [NUM_QP-1:0] beat_select;
    wire              fatal_next;
    wire              response_fatal;
    wire              west_qp_parity_ok;

    assign west_qp_parity_ok = ~^{west_last, west_qp, west_qp_parity};
    assign beat_select       = beat_hit_last | beat_hit_more;

    // Split the select by the last flag, so that each queue pair compares it
    // with its own head without a wide fanout of the flag
    // The fatal flag is applied here for the same reason, so the beat right
    // behind the one that raised it can still update its list. The placement
    // stage and the counters drop that beat, and the lists are not used
    // again before a core reset.
    always @(posedge clk) begin
        if (!reset_n) begin
            beat_valid    <= 1'b0;
            beat_hit_last <= {NUM_QP{1'b0}};
            beat_hit_more <= {NUM_QP{1'b0}};
        end else begin
            beat_valid    <= west_valid;
            beat_hit_last <= west_select & {NUM_QP{west_valid & west_qp_parity_ok & ~fatal & west_last}};
            beat_hit_more <= west_select & {NUM_QP{west_valid & west_qp_parity_ok & ~fatal & ~west_last}};
        end
    end

    always @(posedge clk) begin
        if (west_valid) begin
            beat_data         <= west_data;
            beat_check        <= check_bits;
            beat_poisoned     <= west_poisoned;
            beat_qp           <= west_qp;
            beat_last         <= west_last;
            beat_qp_parity_ok <= west_qp_parity_ok;
            beat_in_range     <= |west_select;
        end
    end

    // Classify the beat
    // The multiplexed flags below feed only the error and counter registers.
    wire [NUM_QP-1:0] quota_zero;
    wire              lookup_go;
    wire [NUM_QP-1:0] last_match;
    wire [NUM_QP-1:0] last_mismatch;
    wire [NUM_QP-1:0] lookup_hit;
    wire              lookup_store;
    wire              lookup_pop;
    wire              selected_empty;
    wire              selected_quota_zero;
    wire              selected_mismatch;
    wire              cause_qp_parity;
    wire              cause_no_read;
    wire              cause_last;
    wire              discard_silent;

    generate
        for (q = 0; q < NUM_QP; q = q + 1) begin : quota_decode
            assign quota_zero[q] = qp_quota[q*8 +: 8] == 8'd0;
        end
    endgenerate

    assign lookup_go           = beat_valid & ~fatal & beat_qp_parity_ok;
    assign last_match          = (head_one & beat_hit_last) | (~head_one & beat_hit_more);
    assign last_mismatch       = (head_one & beat_hit_more) | (~head_one & beat_hit_last);
    assign lookup_hit          = head_valid & last_match;
    assign lookup_store        = |lookup_hit;
    assign lookup_pop          = lookup_store & beat_last;
    assign selected_empty      = |(beat_select & ~head_valid & ~chain_valid);
    assign selected_quota_zero = |(beat_select & quota_zero);
    assign selected_mismatch   = |(head_valid & last_mismatch);

    assign cause_qp_parity = beat_valid & ~fatal & ~beat_qp_parity_ok;
    assign cause_no_read   = lookup_go & selected_empty & ~selected_quota_zero;
    assign cause_last      = lookup_go & selected_mismatch;
    assign discard_silent  = beat_valid & (fatal | (beat_qp_parity_ok & (~beat_in_range | (selected_empty & selected_quota_zero))));

    // Read the head of the selected queue pair
    reg  [7:0] selected_tag;
    reg  [7:0] selected_context;
    reg  [6:0] selected_slot;
    reg  [2:0] selected_offset;
    reg        selected_fresh;
    reg        selected_last_read;
    reg        selected_poisoned;

    always @(*) begin
        selected_tag       = 8'd0;
        selected_context   = 8'd0;
        selected_slot      = 7'd0;
        selected_offset    = 3'd0;
        selected_fresh     = 1'b0;
        selected_last_read = 1'b0;
        selected_poisoned  = 1'b0;
        for (i = 0; i < NUM_QP; i = i + 1) begin
            selected_tag       = selected_tag | (head_tag[i*8 +: 8] & {8{beat_select[i]}});
            selected_context   = selected_context | (head_context[i*8 +: 8] & {8{beat_select[i]}});
            selected_slot      = selected_slot | (head_slot[i*7 +: 7] & {7{beat_select[i]}});
            selected_offset    = selected_offset | (head_offset[i*3 +: 3] & {3{beat_select[i]}});
            selected_fresh     = selected_fresh | (head_fresh[i] & beat_select[i]);
            selected_last_read = selected_last_read | (head_last_read[i] & beat_select[i]);
            selected_poisoned  = selected_poisoned | (command_poisoned[i] & beat_select[i]);
        end
    end

    // Register the beat for placement
    reg          place_valid;
    reg  [255:0] place_data;
    reg  [31:0]  place_check;
    reg  [6:0]   place_qp;
    reg  [7:0]   place_context;
    reg  [7:0]   place_read_tag;
    reg  [6:0]   place_slot;
    reg  [2:0]   place_offset;
    reg          place_new_piece;
    reg          place_forward;
    reg          place_piece_end;
    reg          place_read_end;
    reg          place_command_end;
    reg          place_poisoned;
    reg          place_beat_poisoned;

    // Piece slot written back to the head one cycle after it is taken
    reg          slot_write_valid;
    reg  [6:0]   slot_write_qp;
    reg  [6:0]   slot_write_slot;

    // Take the slot of a beat whose piece slot is not yet in its head
    // register. A piece slot taken in the placement stage reaches the head
    // register one cycle later, so a beat of the same read looked up in
    // either of those two cycles takes it from slot_write_slot instead.
    wire forward_place;
    wire forward_write;

    assign forward_place = place_valid & place_new_piece & ~place_read_end & (place_qp == beat_qp);
    assign forward_write = slot_write_valid & (slot_write_qp == beat_qp);

    always @(posedge clk) begin
        if (!reset_n)
            place_valid <= 1'b0;
        else
            place_valid <= lookup_store & ~fatal;
    end

    always @(posedge clk) begin
        if (beat_valid) begin
            place_data        <= beat_data;
            place_check       <= beat_check ^ {4{6'd0, beat_poisoned, beat_poisoned}};
            place_qp          <= beat_qp;
            place_context     <= selected_context;
            place_read_tag    <= selected_tag;
            place_slot        <= forward_write ? slot_write_slot : selected_slot;
            place_offset      <= selected_offset;
            place_new_piece   <= (selected_offset == 3'd0) & ~selected_fresh;
            place_forward     <= forward_place;
            place_piece_end   <= (selected_offset == 3'd7) | beat_last;
            place_read_end    <= beat_last;
            place_command_end <= beat_last & selected_last_read;
            place_poisoned    <= selected_poisoned | beat_poisoned;
            place_beat_poisoned <= beat_poisoned;
        end
    end

    // Free-slot lists, one per slot mod 4
    reg  [127:0] free_slots;
    reg  [23:0]  free_count;
    reg  [1:0]   free_turn;
    wire [127:0] list_bits;
    wire [127:0] list_lowest_one;
    wire [127:0] list_highest_one;
    wire [19:0]  list_lowest;
    wire [19:0]  list_highest;
    reg  [3:0]   list_nonempty;
    reg  [3:0]   list_two;

    // Isolate the lowest and the highest set bit with log-depth prefix ORs
    function [31:0] lowest_one;
        input [31:0] bits;
        integer s;
        reg [31:0] below;
        begin
            below = bits;
            for (s = 1; s < 32; s = s * 2)
                below = below | (below << s);
            lowest_one = bits & ~(below << 1);
        end
    endfunction

    function [31:0] highest_one;
        input [31:0] bits;
        integer s;
        reg [31:0] above;
        begin
            above = bits;
            for (s = 1; s < 32; s = s * 2)
                above = above | (above >> s);
            highest_one = bits & ~(above >> 1);
        end
    endfunction

    function [4:0] encode32;
        input [31:0] one;
        integer k;
        begin
            encode32 = 5'd0;
            for (k = 0; k < 32; k = k + 1)
                encode32 = encode32 | (k[4:0] & {5{one[k]}});
        end
    endfunction

    generate
        for (q = 0; q < 4; q = q + 1) begin : free_list
            for (b = 0; b < 32; b = b + 1) begin : member
                assign list_bits[q*32 + b] = free_slots[b*4 + q];
            end

            assign list_lowest_one[q*32 +: 32]  = lowest_one(list_bits[q*32 +: 32]);
            assign list_highest_one[q*32 +: 32] = highest_one(list_bits[q*32 +: 32]);
            assign list_lowest[q*5 +: 5]        = encode32(list_lowest_one[q*32 +: 32]);
            assign list_highest[q*5 +: 5]       = encode32(list_highest_one[q*32 +: 32]);
        end
    endgenerate

    // Pick the list whose turn it is, else the next one in turn order that
    // can give a slot
    function [1:0] first_list;
        input [3:0] available;
        input [1:0] start;
        integer k;
        reg [1:0] candidate;
        begin
            first_list = start;
            for (k = 3; k >= 0; k = k - 1) begin
                candidate = start + k[1:0];
                if (available[candidate])
                    first_list = candidate;
            end
        end
    endfunction

    // Take the piece slot first, then the append slot
    // Both may come from one list in one cycle: the piece takes the lowest
    // free slot of a list and the append the highest.
    wire       piece_take;
    wire [1:0] piece_list;
    wire [6:0] piece_slot;
    wire       append_take;
    wire [7:0] append_behind;
    wire [1:0] append_list;
    wire [6:0] append_slot;
    wire [3:0] piece_from;
    wire [3:0] append_from;
    wire [3:0] freed_to;

    assign piece_take       = place_valid & place_new_piece;
    assign piece_list       = first_list(list_nonempty, free_turn);
    assign piece_slot       = {list_lowest[piece_list*5 +: 5], piece_list};
    assign piece_from       = {3'd0, piece_take} << piece_list;
    assign append_take      = append_valid & append_ready;
    assign append_list      = piece_take ? append_behind[piece_list*2 +: 2] : piece_list;
    assign append_slot      = {list_highest[append_list*5 +: 5], append_list};
    assign append_from      = {3'd0, append_take} << append_list;
    assign freed_to         = {3'd0, slot_free_valid} << slot_free_slot[1:0];

    // Pick the append list for each list that the piece may take from, in
    // parallel with the piece's own pick
    generate
        for (q = 0; q < 4; q = q + 1) begin : append_choice
            localparam [1:0] LIST = q;

            wire [3:0] available;

            assign available               = list_nonempty & ~((4'd1 << q) & ~list_two);
            assign append_behind[q*2 +: 2] = first_list(available, LIST + 2'd1);
        end
    endgenerate

    // Clear taken slots and set the freed one
    wire [127:0] slot_taken;
    wire [127:0] slot_freed;

    generate
        for (q = 0; q < 4; q = q + 1) begin : free_list_update
            for (b = 0; b < 32; b = b + 1) begin : member
                assign slot_taken[b*4 + q] = (piece_from[q] & list_lowest_one[q*32 + b]) | (append_from[q] & list_highest_one[q*32 + b]);
            end

            // Select the new count and its flags rather than add after the
            // late take signals. The append take is the latest, so it selects
            // last.
            wire [5:0] count;
            wire [5:0] count_less;
            wire [5:0] count_less_two;
            wire [5:0] count_more;
            wire       count_three;
            wire       count_four;
            reg  [5:0] kept_count;
            reg        kept_nonempty;
            reg        kept_two;
            reg  [5:0] taken_count;
            reg        taken_nonempty;
            reg        taken_two;
            wire [5:0] count_next;
            wire       nonempty_next;
            wire       two_next;

            assign count          = free_count[q*6 +: 6];
            assign count_less     = count - 6'd1;
            assign count_less_two = count - 6'd2;
            assign count_more     = count + 6'd1;
            assign count_three    = count >= 6'd3;
            assign count_four     = count >= 6'd4;

            always @(*) begin
                case ({piece_from[q], freed_to[q]})
                    2'b10: begin
                        kept_count     = count_less;
                        kept_nonempty  = list_two[q];
                        kept_two       = count_three;
                        taken_count    = count_less_two;
                        taken_nonempty = count_three;
                        taken_two      = count_four;
                    end
                    2'b01: begin
                        kept_count     = count_more;
                        kept_nonempty  = 1'b1;
                        kept_two       = list_nonempty[q];
                        taken_count    = count;
                        taken_nonempty = list_nonempty[q];
                        taken_two      = list_two[q];
                    end
                    default: begin
                        kept_count     = count;
                        kept_nonempty  = list_nonempty[q];
                        kept_two       = list_two[q];
                        taken_count    = count_less;
                        taken_nonempty = list_two[q];
                        taken_two      = count_three;
                    end
                endcase
            end

            assign count_next    = append_from[q] ? taken_count : kept_count;
            assign nonempty_next = append_from[q] ? taken_nonempty : kept_nonempty;
            assign two_next      = append_from[q] ? taken_two : kept_two;

            always @(posedge clk) begin
                if (!reset_n) begin
                    free_count[q*6 +: 6] <= 6'd32;
                    list_nonempty[q]     <= 1'b1;
                    list_two[q]          <= 1'b1;
                end else begin
                    free_count[q*6 +: 6] <= count_next;
                    list_nonempty[q]     <= nonempty_next;
                    list_two[q]          <= two_next;
                end
            end
        end
    endgenerate

    assign slot_freed = {127'd0, slot_free_valid} << slot_free_slot;

    always @(posedge clk) begin
        if (!reset_n) begin
            free_slots <= {128{1'b1}};
            free_turn  <= 2'd0;
        end else begin
            free_slots <= (free_slots & ~slot_taken) | slot_freed;
            if (append_take)
                free_turn <= append_list + 2'd1;
            else if (piece_take)
                free_turn <= piece_list + 2'd1;
        end
    end

    // Compute the staging address and apply an injection
    wire [6:0] beat_slot;
    wire [1:0] beat_bank;
    wire [1:0] inject_slot;
    wire       inject_hit;

    assign beat_slot  = place_new_piece ? piece_slot : place_forward ? slot_write_slot : place_slot;
    assign beat_bank   = beat_slot[1:0] + place_offset[1:0];
    assign inject_slot = inject_bank - place_offset[1:0];
    // A beat with its own parity error takes no injection, so that its poison mark survives the decoder; a clean
    // beat of a command that an earlier beat poisoned takes it (place_poisoned carries the command's flag, for the
    // completion status alone)
    assign inject_hit  = place_valid & inject_arm & ~inject_done & ~place_beat_poisoned & (beat_slot[1:0] == inject_slot);

    always @(posedge clk) begin
        if (!reset_n) begin
            slot_write_valid <= 1'b0;
            inject_done      <= 1'b0;
        end else begin
            slot_write_valid <= piece_take & ~place_read_end & ~(lookup_pop & (beat_qp == place_qp));
            inject_done      <= inject_hit;
        end
    end

    always @(posedge clk) begin
        if (piece_take) begin
            slot_write_qp   <= place_qp;
            slot_write_slot <= piece_slot;
        end
    end

    // Drive the fill bus and start the landing pipeline
    reg        fill_piece_end;
    reg        fill_read_end;
    reg        fill_command_end;
    reg  [6:0] fill_slot;
    reg  [3:0] fill_beats;
    reg  [7:0] fill_context;
    reg  [6:0] fill_qp;
    reg  [7:0] fill_read_tag;
    reg        fill_poisoned;

    always @(posedge clk) begin
        if (!reset_n) begin
            fill_valid       <= 1'b0;
            fill_piece_end   <= 1'b0;
            fill_read_end    <= 1'b0;
            fill_command_end <= 1'b0;
        end else begin
            fill_valid       <= place_valid;
            fill_piece_end   <= place_valid & place_piece_end;
            fill_read_end    <= place_valid & place_read_end;
            fill_command_end <= place_valid & place_command_end;
        end
    end

    always @(posedge clk) begin
        if (place_valid) begin
            fill_bank     <= beat_bank;
            fill_row      <= {beat_slot, place_offset[2]};
            fill_data     <= place_data ^ {254'd0, inject_hit & inject_double, inject_hit};
            fill_check    <= place_check;
            fill_slot     <= beat_slot;
            fill_beats    <= {1'b0, place_offset} + 4'd1;
            fill_context  <= place_context;
            fill_qp       <= place_qp;
            fill_read_tag <= place_read_tag;
            fill_poisoned <= place_poisoned;
        end
    end

    // Delay landing to the write commit bound of the banks
    reg        delay1_piece_end;
    reg        delay1_read_end;
    reg        delay1_command_end;
    reg  [6:0] delay1_slot;
    reg  [3:0] delay1_beats;
    reg  [7:0] delay1_context;
    reg  [6:0] delay1_qp;
    reg  [7:0] delay1_read_tag;
    reg        delay1_poisoned;
    reg        delay2_piece_end;
    reg        delay2_read_end;
    reg        delay2_command_end;
    reg  [6:0] delay2_slot;
    reg  [3:0] delay2_beats;
    reg  [7:0] delay2_context;
    reg  [6:0] delay2_qp;
    reg  [7:0] delay2_read_tag;
    reg        delay2_poisoned;

    always @(posedge clk) begin
        if (!reset_n) begin
            delay1_piece_end   <= 1'b0;
            delay1_read_end    <= 1'b0;
            delay1_command_end <= 1'b0;
            delay2_piece_end   <= 1'b0;
            delay2_read_end    <= 1'b0;
            delay2_command_end <= 1'b0;
        end else begin
            delay1_piece_end   <= fill_piece_end;
            delay1_read_end    <= fill_read_end;
            delay1_command_end <= fill_command_end;
            delay2_piece_end   <= delay1_piece_end;
            delay2_read_end    <= delay1_read_end;
            delay2_command_end <= delay1_command_end;
        end
    end

    always @(posedge clk) begin
        if (fill_piece_end) begin
            delay1_slot      <= fill_slot;
            delay1_beats     <= fill_beats;
            delay1_context   <= fill_context;
            delay1_qp        <= fill_qp;
            delay1_read_tag  <= fill_read_tag;
            delay1_poisoned  <= fill_poisoned;
        end
        if (delay1_piece_end) begin
            delay2_slot      <= delay1_slot;
            delay2_beats     <= delay1_beats;
            delay2_context   <= delay1_context;
            delay2_qp        <= delay1_qp;
            delay2_read_tag  <= delay1_read_tag;
            delay2_poisoned  <= delay1_poisoned;
        end
    end

    // Declare landing, read landing and completion
    // Reads of one queue pair land in order, so the landing of a command's
    // last read means that every read of the command has landed. A tag map
    // parity error stops completions from the next cycle on, through the
    // fatal flag, because the check of the fetched entry is too late to gate
    // them in its own cycle. The entry belongs to a later read than any that
    // is landing.
    wire completion_stop;

    assign completion_stop = fatal | response_fatal | fatal_context_parity | fatal_tag_map_parity;

    always @(posedge clk) begin
        if (!reset_n) begin
            landed_valid      <= 1'b0;
            read_landed_valid <= 1'b0;
            complete_valid    <= 1'b0;
        end else begin
            landed_valid      <= delay2_piece_end;
            read_landed_valid <= delay2_read_end;
            complete_valid    <= delay2_command_end & ~completion_stop;
        end
    end

    always @(posedge clk) begin
        if (delay2_piece_end) begin
            landed_slot       <= delay2_slot;
            landed_beats      <= delay2_beats;
            landed_tag        <= delay2_context;
            landed_qp         <= delay2_qp;
            landed_last       <= delay2_command_end;
            read_landed_qp    <= delay2_qp;
            read_landed_tag   <= delay2_read_tag;
            complete_tag      <= delay2_context;
            complete_qp       <= delay2_qp;
            complete_poisoned <= delay2_poisoned;
        end
    end

    // Fetches in flight
    reg               fetch1_valid;
    reg  [6:0]        fetch1_qp;
    reg  [7:0]        fetch1_tag;
    reg               fetch2_valid;
    reg  [6:0]        fetch2_qp;
    reg  [7:0]        fetch2_tag;

    // Appends, registered before they reach the lists
    reg               appended_valid;
    reg  [NUM_QP-1:0] appended_select;
    wire [NUM_QP-1:0] append_qp_select;
    reg  [6:0]        appended_qp;
    reg  [7:0]        appended_tag;
    reg  [7:0]        appended_context;
    reg  [7:0]        appended_beats;
    reg               appended_one;
    reg               appended_last_read;
    reg  [6:0]        appended_slot;

    // An append is not taken in the cycle before a fetch returns, so that a
    // fetched and an appended read never load a list in the same cycle.
    assign append_ready = ~hold & ~appended_valid & ~fetch2_valid;

    generate
        for (q = 0; q < NUM_QP; q = q + 1) begin : append_qp_decode
            localparam [6:0] INDEX = q;

            assign append_qp_select[q] = append_qp == INDEX;
        end
    endgenerate

    always @(posedge clk) begin
        if (!reset_n) begin
            appended_valid  <= 1'b0;
            appended_select <= {NUM_QP{1'b0}};
        end else begin
            appended_valid  <= append_take;
            appended_select <= append_qp_select & {NUM_QP{append_take}};
        end
    end

    always @(posedge clk) begin
        if (append_take) begin
            appended_qp        <= append_qp;
            appended_tag       <= append_read_tag;
            appended_context   <= append_context;
            appended_beats     <= append_beats;
            appended_one       <= append_beats == 8'd1;
            appended_last_read <= append_last_read;
            appended_slot      <= append_slot;
        end
    end

    // Read the old tail of the appended queue pair
    wire [NUM_QP-1:0] slot_write_select;
    reg               appended_chain;
    reg  [7:0]        appended_tail_tag;
    reg  [7:0]        appended_tail_context;
    reg  [6:0]        appended_tail_slot;
    reg  [7:0]        appended_tail_beats;
    reg               appended_tail_last_read;

    generate
        for (q = 0; q < NUM_QP; q = q + 1) begin : slot_write_decode
            localparam [6:0] INDEX = q;

            assign slot_write_select[q] = slot_write_valid & (slot_write_qp == INDEX);
        end
    endgenerate

    always @(*) begin
        appended_chain          = 1'b0;
        appended_tail_tag       = 8'd0;
        appended_tail_context   = 8'd0;
        appended_tail_slot      = 7'd0;
        appended_tail_beats     = 8'd0;
        appended_tail_last_read = 1'b0;
        for (i = 0; i < NUM_QP; i = i + 1) begin
            appended_chain          = appended_chain | (chain_valid[i] & appended_select[i]);
            appended_tail_tag       = appended_tail_tag | (tail_tag[i*8 +: 8] & {8{appended_select[i]}});
            appended_tail_context   = appended_tail_context | (tail_context[i*8 +: 8] & {8{appended_select[i]}});
            appended_tail_slot      = appended_tail_slot | (tail_slot[i*7 +: 7] & {7{appended_select[i]}});
            appended_tail_beats     = appended_tail_beats | (tail_beats[i*8 +: 8] & {8{appended_select[i]}});
            appended_tail_last_read = appended_tail_last_read | (tail_last_read[i] & appended_select[i]);
        end
    end

    // Tag map: link the old tail, or fetch the read after the next one
    // The tail's own entry is written only when a read is appended behind
    // it, as a full word with the new link, and a tail that is needed
    // before then is copied from the tail registers.
    wire        tag_map_write;
    wire [31:0] link_fields;
    wire [63:0] link_entry;

    assign tag_map_write = appended_valid & appended_chain;
    assign link_fields   = {1'b1, appended_tag, appended_tail_beats, appended_tail_slot, appended_tail_context};
    assign link_entry    = {26'd0,
                            appended_tail_last_read,
                            ^link_fields[31:24],
                            ^link_fields[23:16],
                            ^link_fields[15:8],
                            ^link_fields[7:0],
                            appended_tail_last_read,
                            link_fields};

    // Pick the lowest queue pair that waits for a fetch, by groups of eight
    // The pick is registered and issued a cycle later, in a cycle without an
    // append, so that the issue does not wait for the append's tag map
    // write decision. The picked queue pair counts as busy from the pick, and
    // its chain link does not change until the fetch returns.
    localparam FETCH_GROUPS = (NUM_QP + 7) / 8;

    wire [FETCH_GROUPS-1:0] group_any;
    reg  [FETCH_GROUPS-1:0] groups_below;
    wire [FETCH_GROUPS-1:0] group_pick;
    wire [NUM_QP-1:0]       fetch_first;
    wire                    fetch_issue;
    wire                    fetch_load;
    wire [NUM_QP-1:0]       fetch_pick;
    reg                     fetch_pending;
    reg  [NUM_QP-1:0]       fetch_picked;
    reg  [6:0]              fetch_index;
    reg  [7:0]              fetch_issue_tag;

    always @(*) begin
        groups_below = group_any;
        for (i = 1; i < FETCH_GROUPS; i = i * 2)
            groups_below = groups_below | (groups_below << i);
    end

    generate
        for (q = 0; q < FETCH_GROUPS; q = q + 1) begin : fetch_group
            localparam TOP = (q*8 + 7 < NUM_QP) ? q*8 + 7 : NUM_QP - 1;

            assign group_any[q] = |fetch_wanted[TOP:q*8];
        end

        for (b = 0; b < NUM_QP; b = b + 1) begin : fetch_member
            localparam BASE = (b / 8) * 8;

            if (b == BASE) begin : group_start
                assign fetch_first[b] = fetch_wanted[b] & group_pick[b/8];
            end else begin : group_rest
                assign fetch_first[b] = fetch_wanted[b] & group_pick[b/8] & ~|fetch_wanted[b-1:BASE];
            end
        end
    endgenerate

    assign group_pick  = group_any & ~(groups_below << 1);
    assign fetch_issue = fetch_pending & ~appended_valid;
    assign fetch_load  = ~fetch_pending | ~appended_valid;
    assign fetch_pick  = fetch_first & {NUM_QP{fetch_load}};

    always @(posedge clk) begin
        if (!reset_n)
            fetch_pending <= 1'b0;
        else if (fetch_load)
            fetch_pending <= |fetch_wanted;
    end

    always @(posedge clk) begin
        if (fetch_load)
            fetch_picked <= fetch_first;
    end

    always @(*) begin
        fetch_index     = 7'd0;
        fetch_issue_tag = 8'd0;
        for (i = 0; i < NUM_QP; i = i + 1) begin
            fetch_index     = fetch_index | (i[6:0] & {7{fetch_picked[i]}});
            fetch_issue_tag = fetch_issue_tag | (chain_tag[i*8 +: 8] & {8{fetch_picked[i]}});
        end
    end

    wire [63:0] tag_map_rdata;

    sram_256x64 u_tag_map (
        .clk          (clk),
        .reset_n      (reset_n),
        .ce           (tag_map_write | fetch_issue),
        .we           (tag_map_write),
        .addr         (tag_map_write ? appended_tail_tag : fetch_issue_tag),
        .wdata        (link_entry),
        .rdata        (tag_map_rdata),
        .test_select  (test_select),
        .test_ce      (test_ce),
        .test_we      (test_we),
        .test_addr    (test_addr),
        .test_data    (test_data),
        .test_compare (test_compare),
        .test_expect  (test_expect),
        .test_clear   (test_clear),
        .test_fail    (test_fail)
    );

    // Follow each fetch to its data, three cycles after the request
    reg               return_valid;
    reg  [NUM_QP-1:0] return_select;
    reg  [7:0]        return_tag;
    wire [NUM_QP-1:0] fetch2_select;

    generate
        for (q = 0; q < NUM_QP; q = q + 1) begin : return_decode
            localparam [6:0] INDEX = q;

            assign fetch2_select[q] = fetch2_valid & (fetch2_qp == INDEX);
        end
    endgenerate

    always @(posedge clk) begin
        if (!reset_n) begin
            fetch1_valid  <= 1'b0;
            fetch2_valid  <= 1'b0;
            return_valid  <= 1'b0;
            return_select <= {NUM_QP{1'b0}};
        end else begin
            fetch1_valid  <= fetch_issue;
            fetch2_valid  <= fetch1_valid;
            return_valid  <= fetch2_valid;
            return_select <= fetch2_select;
        end
    end

    always @(posedge clk) begin
        fetch1_qp  <= fetch_index;
        fetch1_tag <= fetch_issue_tag;
        fetch2_qp  <= fetch1_qp;
        fetch2_tag <= fetch1_tag;
        return_tag <= fetch2_tag;
    end

    // Check the fetched entry
    // A nonzero reserved field counts as a parity error.
    wire [7:0] entry_context;
    wire [6:0] entry_slot;
    wire [7:0] entry_beats;
    wire [7:0] entry_link;
    wire       entry_last_read;
    wire [4:0] entry_parity;
    wire       entry_parity_error;
    reg  [7:0] return_tail_tag;
    wire       entry_link_is_tail;

    assign entry_context      = tag_map_rdata[7:0];
    assign entry_slot         = tag_map_rdata[14:8];
    assign entry_beats        = tag_map_rdata[22:15];
    assign entry_link         = tag_map_rdata[30:23];
    assign entry_last_read    = tag_map_rdata[32];
    assign entry_parity       = {^tag_map_rdata[32], ^tag_map_rdata[31:24], ^tag_map_rdata[23:16], ^tag_map_rdata[15:8], ^tag_map_rdata[7:0]};
    assign entry_parity_error = return_valid & ((entry_parity != tag_map_rdata[37:33]) | |tag_map_rdata[63:38]);

    // Register the old tail of the queue pair whose fetch returns next
    // An append taken while the fetch is in flight always goes behind the
    // chain, so it is the tail that the fetched link is compared with.
    reg  [7:0] fetch2_tail_tag;
    wire       fetch2_append;

    assign fetch2_append = appended_valid & (appended_qp == fetch2_qp);

    always @(*) begin
        fetch2_tail_tag = 8'd0;
        for (i = 0; i < NUM_QP; i = i + 1)
            fetch2_tail_tag = fetch2_tail_tag | (tail_tag[i*8 +: 8] & {8{fetch2_select[i]}});
    end

    always @(posedge clk) begin
        return_tail_tag <= fetch2_append ? appended_tag : fetch2_tail_tag;
    end

    assign entry_link_is_tail = entry_link == return_tail_tag;

    // Share one bus between fetched and appended reads
    wire [7:0] load_tag;
    wire [7:0] load_context;
    wire [6:0] load_slot;
    wire [7:0] load_beats;
    wire       load_last_read;
    wire [7:0] load_link;
    wire       load_one;

    assign load_tag       = return_valid ? return_tag : appended_tag;
    assign load_context   = return_valid ? entry_context : appended_context;
    assign load_slot      = return_valid ? entry_slot : appended_slot;
    assign load_beats     = return_valid ? entry_beats : appended_beats;
    assign load_last_read = return_valid ? entry_last_read : appended_last_read;
    assign load_link      = return_valid ? entry_link : appended_tag;
    assign load_one       = return_valid ? entry_beats == 8'd1 : appended_one;

    // Find rsp_ready for the next cycle. The port takes it from a register
    // of its own at the West edge, which loads the same value.
    wire ready_next;

    assign ready_next     = ~hold & (fatal | ~|list_short);
    assign rsp_ready_next = ready_next;

    // Update each queue pair's list
    // A queue pair can see a piece slot write-back, a stored beat, a fetched
    // entry, its head retiring, a refill of its next read and an append in
    // one cycle. They act in list order: the fetched entry fills the first
    // empty position, the retiring head makes room, the next read is
    // refilled from the tail registers or asked of the tag map, and the
    // append goes behind whatever is left. A queue pair whose fetch returns
    // refills its next read one cycle later, so that the fetched link only
    // sets the chain flag and stays off the register enables. The refill and
    // append terms are written out for the cases that can meet: a returning
    // queue pair is still busy and never refills, and an append never meets
    // a return.
    generate
        for (q = 0; q < NUM_QP; q = q + 1) begin : queue_pair
            wire       stored;
            wire       retire;
            wire       returned;
            wire       returned_head;
            wire       returned_next;
            wire       fetch_open;
            wire       single;
            wire       head_present;
            wire       next_held;
            wire       refill;
            wire       refill_from_tail;
            wire       refill_fetch;
            wire       chain_left;
            wire       next_present;
            wire       append_head;
            wire       append_next;
            wire       append_chain;
            wire       head_from_bus;
            wire       head_from_next;
            wire       next_from_bus;
            wire [7:0] remaining_next;
            wire       one_next;
            wire [2:0] head_loaded;
            wire [2:0] next_loaded;
            wire [3:0] loaded_beats;
            wire [2:0] in_flight;
            wire       short_now;
            wire       short_after;

            assign stored           = lookup_hit[q];
            assign retire           = stored & head_one[q];
            assign returned         = return_select[q];
            assign returned_head    = returned & ~head_valid[q];
            assign returned_next    = returned & head_valid[q];
            assign fetch_open       = fetch_busy[q] & ~returned;
            assign single           = chain_single[q];
            assign head_present     = retire ? next_valid[q] | returned_next : head_valid[q] | returned_head;
            assign next_held        = ~retire & (next_valid[q] | returned_next);
            assign refill           = chain_valid[q] & ~fetch_wanted[q] & ~fetch_busy[q] & (retire ? next_valid[q] : head_valid[q] & ~next_valid[q]);
            assign refill_from_tail = refill & single;
            assign refill_fetch     = refill & ~single;
            assign chain_left       = chain_valid[q] & ~refill_from_tail;
            assign next_present     = next_held | refill_from_tail;
            assign append_head      = appended_select[q] & ~chain_valid[q] & (retire ? ~next_valid[q] : ~head_valid[q]);
            assign append_next      = appended_select[q] & ~chain_valid[q] & (retire ? next_valid[q] : head_valid[q] & ~next_valid[q]);
            assign append_chain     = appended_select[q] & ~append_head & ~append_next;
            assign head_from_bus    = (returned & (retire | ~head_valid[q])) | append_head;
            assign head_from_next   = retire & next_valid[q];
            assign next_from_bus    = (returned_next & ~retire) | append_next;

            // Flags
            always @(posedge clk) begin
                if (!reset_n) begin
                    head_valid[q]       <= 1'b0;
                    next_valid[q]       <= 1'b0;
                    chain_valid[q]      <= 1'b0;
                    fetch_wanted[q]     <= 1'b0;
                    fetch_busy[q]       <= 1'b0;
                    command_poisoned[q] <= 1'b0;
                end else begin
                    head_valid[q]       <= head_present | append_head;
                    next_valid[q]       <= next_present | append_next;
                    chain_valid[q]      <= chain_left | append_chain;
                    fetch_wanted[q]     <= (fetch_wanted[q] | refill_fetch) & ~fetch_pick[q];
                    fetch_busy[q]       <= fetch_open | fetch_pick[q];
                    if (stored)
                        command_poisoned[q] <= ~(head_one[q] & head_last_read[q]) & (command_poisoned[q] | beat_poisoned);
                end
            end

            // Head entry
            always @(posedge clk) begin
                if (head_from_bus) begin
                    head_tag[q*8 +: 8]     <= load_tag;
                    head_context[q*8 +: 8] <= load_context;
                    head_last_read[q]      <= load_last_read;
                end else if (head_from_next) begin
                    head_tag[q*8 +: 8]     <= next_tag[q*8 +: 8];
                    head_context[q*8 +: 8] <= next_context[q*8 +: 8];
                    head_last_read[q]      <= next_last_read[q];
                end
            end

            assign remaining_next = head_from_bus ? load_beats
                                  : head_from_next ? next_beats[q*8 +: 8]
                                  : stored ? head_remaining[q*8 +: 8] - 8'd1
                                  : head_remaining[q*8 +: 8];

            assign one_next = head_from_bus ? load_one
                            : head_from_next ? next_one[q]
                            : head_remaining[q*8 +: 8] == 8'd2;

            always @(posedge clk) begin
                if (head_from_bus || head_from_next || stored) begin
                    head_remaining[q*8 +: 8] <= remaining_next;
                    head_one[q]              <= one_next;
                end
                if (head_from_bus || head_from_next) begin
                    head_offset[q*3 +: 3] <= 3'd0;
                    head_fresh[q]         <= 1'b1;
                end else if (stored) begin
                    head_offset[q*3 +: 3] <= head_offset[q*3 +: 3] + 3'd1;
                    head_fresh[q]         <= 1'b0;
                end
                if (head_from_bus)
                    head_slot[q*7 +: 7] <= load_slot;
                else if (head_from_next)
                    head_slot[q*7 +: 7] <= next_slot[q*7 +: 7];
                else if (slot_write_select[q])
                    head_slot[q*7 +: 7] <= slot_write_slot;
            end

            // Next entry
            always @(posedge clk) begin
                if (next_from_bus) begin
                    next_tag[q*8 +: 8]     <= load_tag;
                    next_context[q*8 +: 8] <= load_context;
                    next_slot[q*7 +: 7]    <= load_slot;
                    next_beats[q*8 +: 8]   <= load_beats;
                    next_one[q]            <= load_one;
                    next_last_read[q]      <= load_last_read;
                end else if (refill_from_tail) begin
                    next_tag[q*8 +: 8]     <= tail_tag[q*8 +: 8];
                    next_context[q*8 +: 8] <= tail_context[q*8 +: 8];
                    next_slot[q*7 +: 7]    <= tail_slot[q*7 +: 7];
                    next_beats[q*8 +: 8]   <= tail_beats[q*8 +: 8];
                    next_one[q]            <= tail_one[q];
                    next_last_read[q]      <= tail_last_read[q];
                end
            end

            // Chain and tail
            always @(posedge clk) begin
                if (returned || (append_chain && !chain_left))
                    chain_tag[q*8 +: 8] <= load_link;
                if (returned || append_chain)
                    chain_single[q] <= append_chain ? ~chain_left : entry_link_is_tail;
                if (append_chain) begin
                    tail_tag[q*8 +: 8]     <= load_tag;
                    tail_context[q*8 +: 8] <= load_context;
                    tail_slot[q*7 +: 7]    <= load_slot;
                    tail_beats[q*8 +: 8]   <= load_beats;
                    tail_one[q]            <= load_one;
                    tail_last_read[q]      <= load_last_read;
                end
            end

            // Flag a list whose loaded beats may run out before its next entry
            // The flag and rsp_ready are both registered, so a beat taken on
            // the next ready is looked up four cycles after the list state
            // used here. The flag counts every beat that can be looked up
            // before it: this queue pair's beats in the lookup and decode
            // stages and any beat taken on this and the next ready. With no
            // beat in flight it asks only for a loaded head, so it can rest
            // only on a fetch in flight. The next ready is the latest of
            // them, so it selects last.
            assign head_loaded  = ~head_valid[q] ? 3'd0 : |head_remaining[q*8+3 +: 5] ? 3'd7 : head_remaining[q*8 +: 3];
            assign next_loaded  = ~next_valid[q] ? 3'd0 : |next_beats[q*8+3 +: 5] ? 3'd7 : next_beats[q*8 +: 3];
            assign loaded_beats = {1'b0, head_loaded} + {1'b0, next_loaded};
            assign in_flight    = {2'd0, response_ready} + {2'd0, beat_select[q]} + {2'd0, west_valid & west_select[q]};
            assign short_now    = loaded_beats <= {1'b0, in_flight};
            assign short_after  = loaded_beats <= {1'b0, in_flight} + 4'd1;

            always @(posedge clk) begin
                if (!reset_n)
                    list_short[q] <= 1'b0;
                else
                    list_short[q] <= chain_valid[q] & (ready_next ? short_after : short_now);
            end
        end
    endgenerate

    // Fatal errors
    assign response_fatal = cause_qp_parity | cause_no_read | cause_last;
    assign fatal_next     = fatal | response_fatal | fatal_context_parity | fatal_tag_map_parity | entry_parity_error;

    always @(posedge clk) begin
        if (!reset_n) begin
            fatal                <= 1'b0;
            fatal_response_cause <= 3'd0;
            fatal_tag_map_parity <= 1'b0;
        end else begin
            fatal                <= fatal_next;
            fatal_response_cause <= fatal_response_cause | {cause_last, cause_no_read, cause_qp_parity};
            fatal_tag_map_parity <= fatal_tag_map_parity | entry_parity_error;
        end
    end

    // Response ready
    // Hold rsp_ready low while any queue pair might look up a beat before its
    // head entry is loaded, so that the lookup never stalls and every beat
    // reaches the fill bus a fixed number of cycles after it is taken. Keep
    // stops synthesis from merging it with the port's copy at the top.
    (* keep *)
    always @(posedge clk) begin
        if (!reset_n)
            response_ready <= 1'b0;
        else
            response_ready <= ready_next;
    end

    // Counters
    always @(posedge clk) begin
        if (!reset_n) begin
            parity_error <= 1'b0;
            discarded    <= 1'b0;
        end else begin
            parity_error <= lookup_store & ~fatal & beat_poisoned;
            discarded    <= discard_silent;
        end
    end

    // Idle
    // Register the flag so that it leaves the unit from a flop.
    always @(posedge clk) begin
        if (!reset_n)
            idle <= 1'b1;
        else
            idle <= ~west_valid & ~beat_valid & ~place_valid & ~fill_valid & ~delay1_piece_end
                  & ~delay2_piece_end & ~landed_valid & ~appended_valid & ~fetch1_valid & ~fetch2_valid
                  & ~return_valid & ~fetch_pending & ~|fetch_wanted;
    end

endmodule
