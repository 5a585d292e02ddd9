// Read scheduler

module read_scheduler #(
    parameter NUM_QP = 64
) (
    input  wire                clk,
    input  wire                reset_n,
    input  wire                hold,
    input  wire                fatal,
    input  wire [NUM_QP*5-1:0] qp_depth,
    input  wire [NUM_QP*8-1:0] qp_quota,

    input  wire                new_valid,
    output wire                new_ready,
    input  wire [7:0]          new_tag,
    input  wire [6:0]          new_qp,
    input  wire [127:0]        new_context,
    input  wire [4:0]          new_first_count,

    output wire                desc_valid,
    input  wire                desc_ready,
    output wire [127:0]        desc_data,
    output wire [15:0]         desc_parity,

    output wire                append_valid,
    input  wire                append_ready,
    output wire [6:0]          append_qp,
    output wire [7:0]          append_read_tag,
    output wire [7:0]          append_context,
    output wire [7:0]          append_beats,
    output wire                append_last_read,

    input  wire                read_landed_valid,
    input  wire [6:0]          read_landed_qp,
    input  wire [7:0]          read_landed_tag,

    input  wire                slot_free_valid,
    input  wire [6:0]          slot_free_qp,

    output wire [7:0]          pool_level,
    output reg                 idle,
    output reg                 fatal_context_parity,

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

    genvar i;

    wire stopped;

    assign stopped = hold || fatal || fatal_context_parity;

    // Select stage

    reg  [NUM_QP-1:0] eligible;
    reg               grant_stage_valid;
    reg  [6:0]        grant_stage_qp;
    reg  [1:0]        grant_count;
    reg  [NUM_QP-1:0] grant_stage_onehot;
    wire              select_found;
    wire [6:0]        select_qp;
    wire              select_valid;

    round_robin_arbiter #(
        .WIDTH      (NUM_QP),
        .INDEX_BITS (7)
    ) u_arbiter (
        .request (eligible & ~grant_stage_onehot),
        .last    (grant_stage_qp),
        .found   (select_found),
        .index   (select_qp)
    );

    // Pick only when the grant queue has room for this pick and the one
    // in the grant stage
    assign select_valid = select_found && ({1'b0, grant_count} + {2'b00, grant_stage_valid} < 3'd2);

    always @(posedge clk) begin
        if (!reset_n)
            grant_stage_valid <= 1'b0;
        else
            grant_stage_valid <= select_valid;
    end

    // The last pick is also the round-robin pointer
    always @(posedge clk) begin
        if (!reset_n)
            grant_stage_qp <= 7'd0;
        else if (select_valid)
            grant_stage_qp <= select_qp;
    end

    // Keep the pick also one-hot, to select the chosen queue pair's state
    // with an AND-OR tree in the grant stage
    generate
        for (i = 0; i < NUM_QP; i = i + 1) begin : pick_decode
            localparam [6:0] QP = i;

            always @(posedge clk) begin
                if (!reset_n)
                    grant_stage_onehot[i] <= 1'b0;
                else
                    grant_stage_onehot[i] <= select_valid && select_qp == QP;
            end
        end
    endgenerate

    // Grant stage

    localparam RECORD = 30;

    wire [NUM_QP*RECORD-1:0] record_all;
    wire [NUM_QP*9-1:0]      list_all;
    wire [RECORD-1:0]        grant_record;

    reg  [7:0] pool;
    reg        reserved_valid;
    reg  [6:0] reserved_qp;

    wire [4:0] grant_slots;
    wire [7:0] grant_held;
    wire [7:0] grant_quota;
    wire [4:0] grant_need;
    wire [7:0] grant_held_next;
    wire       grant_freed;
    wire [7:0] grant_context;
    wire       grant_depth_ok;
    wire       grant_quota_ok;
    wire       grant_pool_ok;
    wire       grant_allowed;
    wire       grant;
    wire       pool_short;

    // Select the chosen queue pair's state
    genvar b;

    generate
        for (b = 0; b < RECORD; b = b + 1) begin : grant_select
            wire [NUM_QP-1:0] column;

            for (i = 0; i < NUM_QP; i = i + 1) begin : column_bit
                assign column[i] = record_all[RECORD*i + b];
            end

            assign grant_record[b] = |(column & grant_stage_onehot);
        end
    endgenerate

    assign {grant_depth_ok, grant_quota, grant_held, grant_slots, grant_context} = grant_record;

    // Exact check of the chosen queue pair only. The need is the slot count
    // limited to the quota, so that a quota lowered below a waiting count
    // still lets a shorter read through. The tests are written on the count
    // and the quota separately, to keep the minimum off the grant path.
    assign grant_quota_ok  = grant_quota != 8'd0 && (grant_held == 8'd0 || {1'b0, grant_held} + {4'd0, grant_slots} <= {1'b0, grant_quota});
    assign grant_pool_ok   = {3'd0, grant_slots} <= pool || grant_quota <= pool;
    assign grant_need      = grant_quota < {3'd0, grant_slots} ? grant_quota[4:0] : grant_slots;
    assign grant_freed     = slot_free_valid && slot_free_qp == grant_stage_qp;
    assign grant_held_next = grant_held + {3'd0, grant_need} - {7'd0, grant_freed};

    // Read tags
    reg  [255:0] tag_free;
    wire [255:0] tag_taking;
    reg          free_low_found;
    reg          free_high_found;
    reg  [7:0]   free_low;
    reg  [7:0]   free_high;
    reg          use_high;
    wire         search_low_found;
    wire         search_high_found;
    wire [7:0]   search_low;
    wire [7:0]   search_high;
    wire         grant_tag_found;
    wire [7:0]   grant_read_tag;

    priority_encoder #(
        .INDEX_BITS (8),
        .HIGHEST    (0)
    ) u_free_low (
        .request (tag_free),
        .found   (search_low_found),
        .index   (search_low)
    );

    priority_encoder #(
        .INDEX_BITS (8),
        .HIGHEST    (1)
    ) u_free_high (
        .request (tag_free),
        .found   (search_high_found),
        .index   (search_high)
    );

    // Keep the lowest and the highest free tag, and use them in turn. A
    // taken tag stays in the search for two more cycles, but no three grants
    // come in a row (the grant queue has two places), and with at most 128
    // reads outstanding the two ends of the search never meet.
    always @(posedge clk) begin
        if (!reset_n) begin
            free_low_found  <= 1'b0;
            free_high_found <= 1'b0;
        end else begin
            free_low_found  <= search_low_found;
            free_high_found <= search_high_found;
        end
    end

    always @(posedge clk) begin
        free_low  <= search_low;
        free_high <= search_high;
    end

    assign grant_tag_found = use_high ? free_high_found : free_low_found;
    assign grant_read_tag  = use_high ? free_high : free_low;

    // Check the chosen queue pair
    assign grant_allowed = grant_stage_valid && !stopped && grant_tag_found && (!reserved_valid || reserved_qp == grant_stage_qp);
    assign grant         = grant_allowed && grant_depth_ok && grant_quota_ok && grant_pool_ok;
    assign pool_short    = grant_allowed && grant_depth_ok && grant_quota_ok && !grant_pool_ok;

    always @(posedge clk) begin
        if (!reset_n)
            use_high <= 1'b0;
        else if (grant)
            use_high <= !use_high;
    end

    // Apply a grant to the queue pair's counters and the tag bits one cycle
    // later, to keep their wide fan-out off the grant path. The queue pair
    // is busy by then, so nothing reads the late counters.
    reg       applied_valid;
    reg [6:0] applied_qp;
    reg [7:0] applied_tag;
    reg [7:0] applied_held;

    always @(posedge clk) begin
        if (!reset_n)
            applied_valid <= 1'b0;
        else
            applied_valid <= grant;
    end

    always @(posedge clk) begin
        applied_qp   <= grant_stage_qp;
        applied_tag  <= grant_read_tag;
        applied_held <= grant_held_next;
    end

    generate
        for (i = 0; i < 256; i = i + 1) begin : read_tag_state
            localparam [7:0] TAG = i;

            assign tag_taking[i] = applied_valid && applied_tag == TAG;

            always @(posedge clk) begin
                if (!reset_n)
                    tag_free[i] <= 1'b1;
                else if (tag_taking[i])
                    tag_free[i] <= 1'b0;
                else if (read_landed_valid && read_landed_tag == TAG)
                    tag_free[i] <= 1'b1;
            end
        end
    endgenerate

    // Reserve the pool for a queue pair that lacks only pool slots
    always @(posedge clk) begin
        if (!reset_n)
            reserved_valid <= 1'b0;
        else if (pool_short)
            reserved_valid <= 1'b1;
        else if (grant_allowed)
            reserved_valid <= 1'b0;
    end

    always @(posedge clk) begin
        if (pool_short)
            reserved_qp <= grant_stage_qp;
    end

    // Pool of unreserved slots. Both sums are formed before the grant is
    // known, so that the grant only selects one.
    wire [7:0] pool_freed;
    wire [7:0] pool_granted;

    assign pool_freed   = pool + {7'd0, slot_free_valid};
    assign pool_granted = pool_freed - {3'd0, grant_need};

    always @(posedge clk) begin
        if (!reset_n)
            pool <= 8'd128;
        else
            pool <= grant ? pool_granted : pool_freed;
    end

    assign pool_level = pool;

    // Grant queue

    reg  [27:0] grant_entry [0:1];
    reg         grant_write;
    reg         grant_read;
    wire        grant_pop;
    wire [27:0] grant_head;

    always @(posedge clk) begin
        if (grant)
            grant_entry[grant_write] <= {grant_read_tag, grant_need, grant_context, grant_stage_qp};
    end

    always @(posedge clk) begin
        if (!reset_n) begin
            grant_write <= 1'b0;
            grant_read  <= 1'b0;
            grant_count <= 2'd0;
        end else begin
            if (grant)
                grant_write <= !grant_write;
            if (grant_pop)
                grant_read <= !grant_read;
            if (grant && !grant_pop)
                grant_count <= grant_count + 2'd1;
            else if (grant_pop && !grant)
                grant_count <= grant_count - 2'd1;
        end
    end

    assign grant_head = grant_entry[grant_read];

    // Context RAM port

    localparam OUT_DEPTH = 2;

    reg  [1:0]   out_reserved;
    reg          prefer_intake;
    wire         writeback_request;
    wire         read_request;
    wire         new_write;
    wire         ram_ce;
    wire         ram_we;
    wire [7:0]   ram_addr;
    wire [127:0] ram_wdata;
    wire [127:0] ram_rdata;

    reg          finish_valid;
    reg          finish_last;
    reg          finish_parity_error;
    reg  [7:0]   finish_context_tag;
    reg  [127:0] finish_context;

    // The write-back always wins the port, so the pipeline behind the
    // read never stalls. Reads and new commands take turns.
    assign writeback_request = finish_valid && !finish_last && !finish_parity_error;
    assign read_request      = grant_count != 2'd0 && out_reserved < OUT_DEPTH;
    assign new_ready         = !writeback_request && (!read_request || prefer_intake);
    assign new_write         = new_valid && new_ready;
    assign grant_pop         = !writeback_request && read_request && (!new_valid || !prefer_intake);

    always @(posedge clk) begin
        if (!reset_n)
            prefer_intake <= 1'b0;
        else if (grant_pop && new_valid)
            prefer_intake <= 1'b1;
        else if (new_write && read_request)
            prefer_intake <= 1'b0;
    end

    assign ram_ce    = writeback_request || grant_pop || new_write;
    assign ram_we    = writeback_request || new_write;
    assign ram_addr  = writeback_request ? finish_context_tag : grant_pop ? grant_head[14:7] : new_tag;
    assign ram_wdata = writeback_request ? finish_context : new_context;

    sram_256x128 u_context_ram (
        .clk          (clk),
        .reset_n      (reset_n),
        .ce           (ram_ce),
        .we           (ram_we),
        .addr         (ram_addr),
        .wdata        (ram_wdata),
        .rdata        (ram_rdata),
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

    // Follow the read through the wrapper
    reg  [2:0]  read_valid;
    reg  [27:0] read_entry1;
    reg  [27:0] read_entry2;
    reg  [27:0] read_entry3;

    always @(posedge clk) begin
        if (!reset_n)
            read_valid <= 3'b000;
        else
            read_valid <= {read_valid[1:0], grant_pop};
    end

    always @(posedge clk) begin
        read_entry1 <= grant_head;
        read_entry2 <= read_entry1;
        read_entry3 <= read_entry2;
    end

    // Context check and read length

    wire [58:0] context_address;
    wire [31:0] context_key;
    wire [14:0] context_remaining;
    wire [6:0]  context_qp;
    wire [14:0] context_byte_error;
    wire        context_parity_error;

    assign context_address   = ram_rdata[58:0];
    assign context_key       = ram_rdata[90:59];
    assign context_remaining = ram_rdata[105:91];
    assign context_qp        = ram_rdata[112:106];

    generate
        for (i = 0; i < 14; i = i + 1) begin : context_parity_check
            assign context_byte_error[i] = ^{ram_rdata[8*i +: 8], ram_rdata[113+i]};
        end
    endgenerate

    assign context_byte_error[14] = ram_rdata[112] ^ ram_rdata[127];
    assign context_parity_error   = |context_byte_error;

    // Limit the read by the 4 KiB boundary, the granted slots and the
    // remaining length
    wire [4:0] read_need;
    wire [7:0] boundary_beats;
    wire [7:0] granted_beats;
    wire [7:0] limit_beats;
    wire [7:0] read_beats;

    assign read_need      = read_entry3[19:15];
    assign boundary_beats = 8'd128 - {1'b0, context_address[6:0]};
    assign granted_beats  = {read_need, 3'b000};
    assign limit_beats    = granted_beats < boundary_beats ? granted_beats : boundary_beats;
    assign read_beats     = context_remaining < {7'd0, limit_beats} ? context_remaining[7:0] : limit_beats;

    always @(posedge clk) begin
        if (!reset_n)
            fatal_context_parity <= 1'b0;
        else if (read_valid[2] && context_parity_error)
            fatal_context_parity <= 1'b1;
    end

    reg         build_valid;
    reg         build_parity_error;
    reg  [6:0]  build_qp;
    reg  [7:0]  build_context_tag;
    reg  [7:0]  build_read_tag;
    reg  [58:0] build_address;
    reg  [31:0] build_key;
    reg  [14:0] build_remaining;
    reg  [6:0]  build_context_qp;
    reg  [7:0]  build_beats;

    always @(posedge clk) begin
        if (!reset_n)
            build_valid <= 1'b0;
        else
            build_valid <= read_valid[2];
    end

    always @(posedge clk) begin
        if (read_valid[2]) begin
            build_parity_error <= context_parity_error;
            build_qp           <= read_entry3[6:0];
            build_context_tag  <= read_entry3[14:7];
            build_read_tag     <= read_entry3[27:20];
            build_address      <= context_address;
            build_key          <= context_key;
            build_remaining    <= context_remaining;
            build_context_qp   <= context_qp;
            build_beats        <= read_beats;
        end
    end

    // Descriptor and advanced context

    wire [58:0]  advanced_address;
    wire [14:0]  advanced_remaining;
    wire         build_last;
    wire [127:0] descriptor;
    wire [15:0]  descriptor_parity;
    wire [112:0] advanced_fields;
    wire [13:0]  advanced_parity;

    assign advanced_address   = build_address + {51'd0, build_beats};
    assign advanced_remaining = build_remaining - {7'd0, build_beats};
    assign build_last         = build_remaining == {7'd0, build_beats};

    assign descriptor = {4'd0, build_read_tag, build_context_qp, build_beats, 5'd0, build_key, build_address, 5'd0};

    generate
        for (i = 0; i < 16; i = i + 1) begin : descriptor_parity_generate
            assign descriptor_parity[i] = ^descriptor[8*i +: 8];
        end
    endgenerate

    assign advanced_fields = {build_context_qp, advanced_remaining, build_key, advanced_address};

    generate
        for (i = 0; i < 14; i = i + 1) begin : context_parity_generate
            assign advanced_parity[i] = ^advanced_fields[8*i +: 8];
        end
    endgenerate

    // Find the command behind this one, taking an append of this cycle
    // into account
    reg  [2047:0] link;
    reg  [1279:0] first_count;
    wire          link_write;
    wire [7:0]    link_write_tag;
    wire          link_to_build;
    wire          build_successor_valid;
    wire [7:0]    build_successor_tag;

    assign link_to_build         = link_write && link_write_tag == build_context_tag;
    assign build_successor_valid = list_all[build_qp*9 +: 8] != build_context_tag || link_to_build;
    assign build_successor_tag   = link_to_build ? new_tag : link[build_context_tag*8 +: 8];

    reg  [6:0] finish_qp;
    reg        finish_successor_valid;
    reg  [7:0] finish_successor_tag;

    always @(posedge clk) begin
        if (!reset_n)
            finish_valid <= 1'b0;
        else
            finish_valid <= build_valid;
    end

    always @(posedge clk) begin
        if (build_valid) begin
            finish_parity_error    <= build_parity_error;
            finish_last            <= build_last;
            finish_qp              <= build_qp;
            finish_context_tag     <= build_context_tag;
            finish_context         <= {advanced_fields[112], advanced_parity, advanced_fields};
            finish_successor_valid <= build_successor_valid;
            finish_successor_tag   <= build_successor_tag;
        end
    end

    // Descriptor queue. Entry 0 is the oldest and drives the desc port. An
    // entry is appended to the tracker before its descriptor is offered.
    reg  [1:0]   out_valid;
    reg  [1:0]   out_appended;
    reg  [127:0] out_descriptor0;
    reg  [127:0] out_descriptor1;
    reg  [15:0]  out_parity0;
    reg  [15:0]  out_parity1;
    reg  [7:0]   out_context0;
    reg  [7:0]   out_context1;
    reg          out_last0;
    reg          out_last1;
    wire         out_push;
    wire         out_pop;
    wire         out_drop;
    wire         append_second;
    wire         append_take;
    wire [1:0]   appended_now;

    assign out_push = build_valid && !build_parity_error;
    assign out_drop = build_valid && build_parity_error;
    assign out_pop  = desc_valid && desc_ready;

    assign desc_valid  = out_valid[0] && out_appended[0];
    assign desc_data   = out_descriptor0;
    assign desc_parity = out_parity0;

    assign append_second     = out_appended[0];
    assign append_valid      = !fatal && !fatal_context_parity && (append_second ? out_valid[1] && !out_appended[1] : out_valid[0]);
    assign append_take       = append_valid && append_ready;
    assign appended_now      = out_appended | {append_take && append_second, append_take && !append_second};
    assign append_qp         = append_second ? out_descriptor1[115:109] : out_descriptor0[115:109];
    assign append_read_tag   = append_second ? out_descriptor1[123:116] : out_descriptor0[123:116];
    assign append_beats      = append_second ? out_descriptor1[108:101] : out_descriptor0[108:101];
    assign append_context    = append_second ? out_context1 : out_context0;
    assign append_last_read  = append_second ? out_last1 : out_last0;

    wire load0_from1;
    wire load0_from_push;
    wire load1_from_push;

    assign load0_from1     = out_pop && out_valid[1];
    assign load0_from_push = out_push && (out_pop ? !out_valid[1] : !out_valid[0]);
    assign load1_from_push = out_push && !load0_from_push;

    always @(posedge clk) begin
        if (!reset_n) begin
            out_valid    <= 2'b00;
            out_appended <= 2'b00;
        end else begin
            if (load0_from1) begin
                out_valid[0]    <= 1'b1;
                out_appended[0] <= appended_now[1];
            end else if (load0_from_push) begin
                out_valid[0]    <= 1'b1;
                out_appended[0] <= 1'b0;
            end else if (out_pop) begin
                out_valid[0]    <= 1'b0;
                out_appended[0] <= 1'b0;
            end else begin
                out_appended[0] <= appended_now[0];
            end

            if (load1_from_push) begin
                out_valid[1]    <= 1'b1;
                out_appended[1] <= 1'b0;
            end else if (out_pop) begin
                out_valid[1]    <= 1'b0;
                out_appended[1] <= 1'b0;
            end else begin
                out_appended[1] <= appended_now[1];
            end
        end
    end

    always @(posedge clk) begin
        if (load0_from1) begin
            out_descriptor0 <= out_descriptor1;
            out_parity0     <= out_parity1;
            out_context0    <= out_context1;
            out_last0       <= out_last1;
        end else if (load0_from_push) begin
            out_descriptor0 <= descriptor;
            out_parity0     <= descriptor_parity;
            out_context0    <= build_context_tag;
            out_last0       <= build_last;
        end
    end

    always @(posedge clk) begin
        if (load1_from_push) begin
            out_descriptor1 <= descriptor;
            out_parity1     <= descriptor_parity;
            out_context1    <= build_context_tag;
            out_last1       <= build_last;
        end
    end

    // Count reads from the RAM read to the desc port against the queue size
    always @(posedge clk) begin
        if (!reset_n)
            out_reserved <= 2'd0;
        else
            out_reserved <= out_reserved + {1'b0, grant_pop} - {1'b0, out_pop} - {1'b0, out_drop};
    end

    // Context finish

    wire [7:0] next_boundary_beats;
    wire [7:0] next_beats;
    wire [4:0] next_count;
    wire [4:0] successor_count;
    wire       finish_done;

    assign next_boundary_beats = 8'd128 - {1'b0, finish_context[6:0]};
    assign next_beats          = finish_context[105:91] < {7'd0, next_boundary_beats} ? finish_context[98:91] : next_boundary_beats;
    assign next_count          = next_beats[7:3] + {4'd0, |next_beats[2:0]};
    assign successor_count     = first_count[finish_successor_tag*5 +: 5];
    assign finish_done         = finish_valid && !finish_parity_error;

    // Pending lists

    wire       list_emptied;
    wire       new_list_empty;
    wire [8:0] new_list;

    // An append to a list whose last command retires in this cycle becomes
    // the head
    assign list_emptied   = finish_done && finish_last && !finish_successor_valid;
    assign new_list       = list_all[new_qp*9 +: 9];
    assign new_list_empty = !new_list[8] || (list_emptied && finish_qp == new_qp);
    assign link_write     = new_write && !new_list_empty;
    assign link_write_tag = new_list[7:0];

    generate
        for (i = 0; i < 256; i = i + 1) begin : context_state
            localparam [7:0] TAG = i;

            always @(posedge clk) begin
                if (link_write && link_write_tag == TAG)
                    link[8*i +: 8] <= new_tag;
            end

            always @(posedge clk) begin
                if (new_write && new_tag == TAG)
                    first_count[5*i +: 5] <= new_first_count;
            end
        end
    endgenerate

    // Queue pair state

    generate
        for (i = 0; i < NUM_QP; i = i + 1) begin : qp_state
            localparam [6:0] QP = i;

            reg        nonempty;
            reg  [7:0] head;
            reg  [7:0] tail;
            reg  [4:0] count;
            reg        busy;
            reg  [4:0] outstanding;
            reg  [7:0] held;

            wire [4:0] depth;
            wire [7:0] quota;
            wire       depth_ok;
            wire       below_quota;
            wire       append;
            wire       append_head;
            wire       finish;
            wire       retire;
            wire       granted;
            wire       landed;
            wire       freed;

            assign depth          = qp_depth[5*i +: 5];
            assign quota          = qp_quota[8*i +: 8];
            assign depth_ok       = outstanding < depth;
            assign below_quota    = held < quota;

            assign append      = new_write && new_qp == QP;
            assign finish      = finish_done && finish_qp == QP;
            assign retire      = finish && finish_last;
            assign append_head = append && (!nonempty || (retire && !finish_successor_valid));
            assign granted     = applied_valid && applied_qp == QP;
            assign landed      = read_landed_valid && read_landed_qp == QP;
            assign freed       = slot_free_valid && slot_free_qp == QP;

            // List ends
            always @(posedge clk) begin
                if (!reset_n)
                    nonempty <= 1'b0;
                else if (append)
                    nonempty <= 1'b1;
                else if (retire && !finish_successor_valid)
                    nonempty <= 1'b0;
            end

            always @(posedge clk) begin
                if (append_head)
                    head <= new_tag;
                else if (retire && finish_successor_valid)
                    head <= finish_successor_tag;
            end

            always @(posedge clk) begin
                if (append)
                    tail <= new_tag;
            end

            // Slot count of the head command's next read
            always @(posedge clk) begin
                if (append_head)
                    count <= new_first_count;
                else if (retire && finish_successor_valid)
                    count <= successor_count;
                else if (finish && !finish_last)
                    count <= next_count;
            end

            // Busy from the grant until the context is written back
            always @(posedge clk) begin
                if (!reset_n)
                    busy <= 1'b0;
                else if (granted)
                    busy <= 1'b1;
                else if (finish)
                    busy <= 1'b0;
            end

            // Counters, each changed in one expression
            always @(posedge clk) begin
                if (!reset_n)
                    outstanding <= 5'd0;
                else
                    outstanding <= outstanding + {4'd0, granted} - {4'd0, landed};
            end

            always @(posedge clk) begin
                if (!reset_n)
                    held <= 8'd0;
                else
                    held <= (granted ? applied_held : held) - {7'd0, freed};
            end

            // Eligibility for the next select. Below the quota is enough here,
            // and the grant stage makes the exact check.
            always @(posedge clk) begin
                if (!reset_n)
                    eligible[i] <= 1'b0;
                else
                    eligible[i] <= nonempty && !busy && !grant_stage_onehot[i] && !granted && !stopped
                                   && (reserved_valid ? reserved_qp == QP : depth_ok && below_quota);
            end

            assign record_all[RECORD*i +: RECORD] = {depth_ok, quota, held, count, head};
            assign list_all[9*i +: 9]             = {nonempty, tail};
        end
    endgenerate

    // Idle

    // Every granted read holds pool slots until its data drains, so a full
    // pool means that no read is in the pipeline
    always @(posedge clk) begin
        if (!reset_n)
            idle <= 1'b0;
        else
            idle <= pool == 8'd128 && !grant_stage_valid;
    end

endmodule
