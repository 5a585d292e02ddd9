// Drain engine

module drain_engine (
    input  wire         clk,
    input  wire         reset_n,
    input  wire         landed_valid,
    input  wire [6:0]   landed_slot,
    /* verilator lint_off UNUSEDSIGNAL */
    input  wire [3:0]   landed_beats,
    /* verilator lint_on UNUSEDSIGNAL */
    input  wire [7:0]   landed_tag,
    input  wire [6:0]   landed_qp,
    input  wire         landed_last,
    output wire [3:0]   bank_read_valid,
    output wire [7:0]   bank_read_row,
    input  wire [3:0]   bank_write_urgent,
    input  wire [287:0] bank_read_data0,
    input  wire [287:0] bank_read_data1,
    input  wire [287:0] bank_read_data2,
    input  wire [287:0] bank_read_data3,
    output wire         drain_valid,
    input  wire         drain_ready,
    output wire [255:0] drain_data,
    output wire [31:0]  drain_parity,
    output wire [7:0]   drain_tag,
    output wire         drain_last,
    output wire         drain_tag_parity,
    output wire         slot_free_valid,
    output wire [6:0]   slot_free_slot,
    output wire [6:0]   slot_free_qp,
    output wire         corrected,
    output wire         uncorrectable,
    output wire         idle
);

    // Output buffer size
    // A beat takes seven cycles from the issue decision to the credit that
    // its transfer returns, so seven places (the output register and six
    // buffer entries) sustain one beat per cycle.
    localparam CREDITS      = 3'd7;
    localparam BUFFER_LAST  = 3'd5;

    // Landed-slot queue, {qp, tag, last, beats - 1, slot}
    reg [25:0] landed_queue [0:127];
    reg [6:0]  queue_head;
    reg [6:0]  queue_tail;
    reg [7:0]  queue_count;

    wire [25:0] landed_entry;
    wire [2:0]  landed_last_beat;
    wire        head_load;

    // Take the beat count modulo 8, so that eight beats give a last beat of 7
    assign landed_last_beat = landed_beats[2:0] - 3'd1;
    assign landed_entry     = {landed_qp, landed_tag, landed_last, landed_last_beat, landed_slot};

    always @(posedge clk) begin
        if (landed_valid)
            landed_queue[queue_tail] <= landed_entry;
    end

    // Read the head entry through an AND-OR of decoded selects
    wire [127:0] queue_head_select;
    reg  [25:0]  queue_head_entry;
    integer q;

    assign queue_head_select = 128'd1 << queue_head;

    always @(*) begin
        queue_head_entry = 26'd0;
        for (q = 0; q < 128; q = q + 1)
            queue_head_entry = queue_head_entry | ({26{queue_head_select[q]}} & landed_queue[q]);
    end

    always @(posedge clk) begin
        if (!reset_n) begin
            queue_head  <= 7'd0;
            queue_tail  <= 7'd0;
            queue_count <= 8'd0;
        end else begin
            if (landed_valid)
                queue_tail <= queue_tail + 7'd1;
            if (head_load)
                queue_head <= queue_head + 7'd1;
            queue_count <= queue_count + {7'd0, landed_valid} - {7'd0, head_load};
        end
    end

    // Head slot
    reg       head_valid;
    reg [6:0] head_slot;
    reg [2:0] head_last_beat;
    reg       head_command_last;
    reg [7:0] head_tag;
    reg [6:0] head_qp;
    reg [2:0] head_beat;

    wire       head_slot_end;
    wire       head_done;
    wire       issue_load;
    wire [1:0] head_bank;
    wire [3:0] head_bank_select;

    assign head_slot_end    = (head_beat == head_last_beat);
    assign head_done        = issue_load & head_slot_end;
    assign head_load        = (~head_valid | head_done) & (queue_count != 8'd0);
    assign head_bank        = head_slot[1:0] + head_beat[1:0];
    assign head_bank_select = 4'b0001 << head_bank;

    always @(posedge clk) begin
        if (!reset_n)
            head_valid <= 1'b0;
        else if (head_load)
            head_valid <= 1'b1;
        else if (head_done)
            head_valid <= 1'b0;
    end

    always @(posedge clk) begin
        if (head_load) begin
            {head_qp, head_tag, head_command_last, head_last_beat, head_slot} <= queue_head_entry;
        end
    end

    always @(posedge clk) begin
        if (head_load)
            head_beat <= 3'd0;
        else if (issue_load)
            head_beat <= head_beat + 3'd1;
    end

    // Bank read request
    // A request is held while its bank is urgent, because the bank then
    // serves its oldest write and ignores the read.
    reg [3:0] issue_select;
    reg [7:0] issue_row;
    reg [7:0] issue_tag;
    reg       issue_command_last;
    reg       issue_slot_end;
    reg [6:0] issue_slot;
    reg [6:0] issue_qp;
    reg [2:0] credit;

    wire issue_valid;
    wire issue_accept;
    wire buffer_transfer;

    assign issue_valid  = |issue_select;
    assign issue_accept = |(issue_select & ~bank_write_urgent);
    assign issue_load   = (~issue_valid | issue_accept) & head_valid & (credit != 3'd0);

    always @(posedge clk) begin
        if (!reset_n)
            issue_select <= 4'b0000;
        else if (issue_load)
            issue_select <= head_bank_select;
        else if (issue_accept)
            issue_select <= 4'b0000;
    end

    always @(posedge clk) begin
        if (issue_load) begin
            issue_row          <= {head_slot, head_beat[2]};
            issue_tag          <= head_tag;
            issue_command_last <= head_command_last & head_slot_end;
            issue_slot_end     <= head_slot_end;
            issue_slot         <= head_slot;
            issue_qp           <= head_qp;
        end
    end

    assign bank_read_valid = issue_select;
    assign bank_read_row   = issue_row;

    // Count credits for the output buffer
    always @(posedge clk) begin
        if (!reset_n)
            credit <= CREDITS;
        else
            credit <= credit - {2'd0, issue_load} + {2'd0, buffer_transfer};
    end

    // Free the slot after its last read
    reg       free_valid;
    reg [6:0] free_slot;
    reg [6:0] free_qp;

    always @(posedge clk) begin
        if (!reset_n)
            free_valid <= 1'b0;
        else
            free_valid <= issue_accept & issue_slot_end;
    end

    always @(posedge clk) begin
        if (issue_accept && issue_slot_end) begin
            free_slot <= issue_slot;
            free_qp   <= issue_qp;
        end
    end

    assign slot_free_valid = free_valid;
    assign slot_free_slot  = free_slot;
    assign slot_free_qp    = free_qp;

    // Follow the read through the bank
    reg [3:0] return1_select;
    reg [3:0] return2_select;
    reg [3:0] return3_select;
    reg [7:0] return1_tag;
    reg [7:0] return2_tag;
    reg [7:0] return3_tag;
    reg       return1_last;
    reg       return2_last;
    reg       return3_last;

    always @(posedge clk) begin
        if (!reset_n) begin
            return1_select <= 4'b0000;
            return2_select <= 4'b0000;
            return3_select <= 4'b0000;
        end else begin
            return1_select <= issue_accept ? issue_select : 4'b0000;
            return2_select <= return1_select;
            return3_select <= return2_select;
        end
    end

    always @(posedge clk) begin
        if (issue_accept) begin
            return1_tag  <= issue_tag;
            return1_last <= issue_command_last;
        end
    end

    always @(posedge clk) begin
        if (|return1_select) begin
            return2_tag  <= return1_tag;
            return2_last <= return1_last;
        end
    end

    always @(posedge clk) begin
        if (|return2_select) begin
            return3_tag  <= return2_tag;
            return3_last <= return2_last;
        end
    end

    // Select the returning bank
    wire         return_valid;
    wire [287:0] raw_word;

    assign return_valid = |return3_select;
    assign raw_word     = ({288{return3_select[0]}} & bank_read_data0) |
                          ({288{return3_select[1]}} & bank_read_data1) |
                          ({288{return3_select[2]}} & bank_read_data2) |
                          ({288{return3_select[3]}} & bank_read_data3);

    // Generate output parity from the raw data
    wire [31:0] raw_parity;

    genvar b;
    generate
        for (b = 0; b < 32; b = b + 1) begin : byte_parity
            assign raw_parity[b] = ^raw_word[8*b+7:8*b];
        end
    endgenerate

    // Compute syndromes
    wire [31:0] raw_syndrome;

    genvar w;
    generate
        for (w = 0; w < 4; w = w + 1) begin : syndrome
            wire [7:0] recomputed;

            secded_encoder u_encoder (
                .data  (raw_word[64*w+63:64*w]),
                .check (recomputed)
            );

            assign raw_syndrome[8*w+7:8*w] = recomputed ^ raw_word[256+8*w+7:256+8*w];
        end
    endgenerate

    // Register the checked beat
    reg         checked_valid;
    reg [255:0] checked_data;
    reg [31:0]  checked_parity;
    reg [31:0]  checked_syndrome;
    reg [7:0]   checked_tag;
    reg         checked_last;

    always @(posedge clk) begin
        if (!reset_n)
            checked_valid <= 1'b0;
        else
            checked_valid <= return_valid;
    end

    always @(posedge clk) begin
        if (return_valid) begin
            checked_data     <= raw_word[255:0];
            checked_parity   <= raw_parity;
            checked_syndrome <= raw_syndrome;
            checked_tag      <= return3_tag;
            checked_last     <= return3_last;
        end
    end

    // Correct each word and fix its parity
    // A corrected data bit flips the parity of its byte. An uncorrectable or
    // poisoned word leaves as read, with all eight parity bits inverted.
    wire [255:0] fixed_data;
    wire [31:0]  fixed_parity;
    wire [3:0]   word_single;
    wire [3:0]   word_double;

    generate
        for (w = 0; w < 4; w = w + 1) begin : correction
            wire [7:0] byte_flip;

            secded_decoder u_decoder (
                .data         (checked_data[64*w+63:64*w]),
                .syndrome     (checked_syndrome[8*w+7:8*w]),
                .corrected    (fixed_data[64*w+63:64*w]),
                .single_error (word_single[w]),
                .double_error (word_double[w]),
                .byte_flip    (byte_flip)
            );

            assign fixed_parity[8*w+7:8*w] = checked_parity[8*w+7:8*w] ^ byte_flip ^ {8{word_double[w]}};
        end
    endgenerate

    // Count corrected and poisoned beats
    reg corrected_pulse;
    reg uncorrectable_pulse;

    always @(posedge clk) begin
        if (!reset_n) begin
            corrected_pulse     <= 1'b0;
            uncorrectable_pulse <= 1'b0;
        end else begin
            corrected_pulse     <= checked_valid & (|word_single);
            uncorrectable_pulse <= checked_valid & (|word_double);
        end
    end

    assign corrected     = corrected_pulse;
    assign uncorrectable = uncorrectable_pulse;

    // Output buffer, {tag parity, last, tag, parity, data}
    wire [297:0] fresh_word;

    assign fresh_word = {^{checked_last, checked_tag}, checked_last, checked_tag, fixed_parity, fixed_data};

    reg [297:0] buffer_word [0:5];
    reg [2:0]   buffer_head;
    reg [2:0]   buffer_tail;
    reg [2:0]   buffer_count;
    reg         out_valid;
    reg [297:0] out_word;

    wire out_open;
    wire buffer_empty;
    wire out_from_buffer;
    wire out_from_fresh;
    wire buffer_push;

    assign buffer_transfer = out_valid & drain_ready;
    assign out_open        = ~out_valid | drain_ready;
    assign buffer_empty    = (buffer_count == 3'd0);
    assign out_from_buffer = out_open & ~buffer_empty;
    assign out_from_fresh  = out_open & buffer_empty & checked_valid;
    assign buffer_push     = checked_valid & ~out_from_fresh;

    always @(posedge clk) begin
        if (buffer_push)
            buffer_word[buffer_tail] <= fresh_word;
    end

    // Read the buffer head
    wire [5:0]   buffer_head_select;
    reg  [297:0] buffer_head_word;
    integer k;

    assign buffer_head_select = 6'd1 << buffer_head;

    always @(*) begin
        buffer_head_word = 298'd0;
        for (k = 0; k < 6; k = k + 1)
            buffer_head_word = buffer_head_word | ({298{buffer_head_select[k]}} & buffer_word[k]);
    end

    always @(posedge clk) begin
        if (!reset_n) begin
            buffer_head  <= 3'd0;
            buffer_tail  <= 3'd0;
            buffer_count <= 3'd0;
        end else begin
            if (buffer_push)
                buffer_tail <= (buffer_tail == BUFFER_LAST) ? 3'd0 : buffer_tail + 3'd1;
            if (out_from_buffer)
                buffer_head <= (buffer_head == BUFFER_LAST) ? 3'd0 : buffer_head + 3'd1;
            buffer_count <= buffer_count + {2'd0, buffer_push} - {2'd0, out_from_buffer};
        end
    end

    // East output register
    always @(posedge clk) begin
        if (!reset_n)
            out_valid <= 1'b0;
        else if (out_open)
            out_valid <= ~buffer_empty | checked_valid;
    end

    always @(posedge clk) begin
        if (out_from_buffer)
            out_word <= buffer_head_word;
        else if (out_from_fresh)
            out_word <= fresh_word;
    end

    assign drain_valid      = out_valid;
    assign drain_data       = out_word[255:0];
    assign drain_parity     = out_word[287:256];
    assign drain_tag        = out_word[295:288];
    assign drain_last       = out_word[296];
    assign drain_tag_parity = out_word[297];

    // Idle when no slot waits and no beat is in flight
    assign idle = (queue_count == 8'd0) & ~head_valid & ~issue_valid & ~free_valid &
                  ~(|return1_select) & ~(|return2_select) & ~return_valid &
                  ~checked_valid & buffer_empty & ~out_valid;

endmodule
