// Core register file

module register_file #(
    parameter NUM_QP = 64
) (
    input  wire                clk,
    input  wire                reset_n,

    input  wire                access_request,
    input  wire                access_write,
    input  wire [7:0]          access_address,
    /* verilator lint_off UNUSEDSIGNAL */
    input  wire [31:0]         access_wdata,
    /* verilator lint_on UNUSEDSIGNAL */
    output wire                access_ack,
    output wire [31:0]         access_rdata,
    output wire                access_lost,

    output wire [NUM_QP*5-1:0] qp_depth,
    output wire [NUM_QP*8-1:0] qp_quota,
    output wire                functional_enable,
    output wire                inject_arm,
    output wire                inject_double,
    output wire [1:0]          inject_bank,
    input  wire                inject_done,

    input  wire                fatal,
    input  wire [2:0]          fatal_response_cause,
    input  wire                fatal_context_parity,
    input  wire                fatal_tag_map_parity,
    input  wire [7:0]          pool_level,
    input  wire                contexts_in_use,
    input  wire                scheduler_idle,
    input  wire                tracker_idle,
    input  wire                drain_idle,
    input  wire                completion_idle,
    input  wire                rsp_parity_error,
    input  wire                rsp_discarded,
    input  wire                cmd_rejected,
    input  wire                ecc_corrected,
    input  wire                ecc_uncorrectable,

    input  wire                mbist_request,
    input  wire                mbist_group,
    output wire                hold,
    output wire                mbist_start0,
    output wire                mbist_start1,
    input  wire                mbist_busy0,
    input  wire                mbist_busy1,
    input  wire                mbist_done0,
    input  wire                mbist_done1,
    input  wire [6:0]          mbist_result0,
    input  wire [6:0]          mbist_result1,
    output wire                mbist_status_request,
    output wire [10:0]         mbist_status_word,
    input  wire                mbist_status_ack
);

    localparam [7:0] QP_COUNT = NUM_QP[7:0];

    localparam ADDRESS_CONTROL           = 8'h80;
    localparam ADDRESS_STATUS            = 8'h81;
    localparam ADDRESS_POOL              = 8'h82;
    localparam ADDRESS_ECC_CORRECTED     = 8'h83;
    localparam ADDRESS_ECC_UNCORRECTABLE = 8'h84;
    localparam ADDRESS_RSP_PARITY_ERRORS = 8'h85;
    localparam ADDRESS_DISCARDED         = 8'h86;
    localparam ADDRESS_REJECTED          = 8'h87;
    localparam ADDRESS_ECC_INJECT        = 8'h88;
    localparam ADDRESS_ID                = 8'h8F;

    // Synchronize the ring request
    // The synchronizer is not reset by the core reset, so a request that is
    // still raised when the reset ends is seen in the first cycle after it.
    wire request_synced;

    sync_2ff u_request_sync (
        .clk     (clk),
        .reset_n (1'b1),
        .d       (access_request),
        .q       (request_synced)
    );

    // Handshake, core side
    // The acknowledge is kept through a core reset while the request stays
    // raised, so an access that the core executed before the reset keeps its
    // answer. A request that is raised and not yet acknowledged when the
    // reset ends may have been cut short by it, so it is answered as lost.
    // lost changes only while the acknowledge is low, so it is stable while
    // the ring node samples it behind its acknowledge synchronizer.
    reg        after_reset;
    reg        ack;
    reg        lost;
    reg [31:0] rdata;
    reg [31:0] read_value;
    wire       execute;
    wire       execute_write;

    assign execute = ~after_reset & ~ack & request_synced;
    assign execute_write = execute & access_write;

    always @(posedge clk) begin
        if (!reset_n) begin
            after_reset <= 1'b1;
            ack <= ack & request_synced;
        end else if (after_reset) begin
            after_reset <= 1'b0;
            ack <= request_synced;
        end else if (execute) begin
            ack <= 1'b1;
        end else if (ack && !request_synced) begin
            ack <= 1'b0;
        end
    end

    // Keep the answer unreset, so it stays stable while the ring samples it
    always @(posedge clk) begin
        if (reset_n && after_reset && request_synced && !ack) begin
            lost <= 1'b1;
        end else if (execute) begin
            lost <= 1'b0;
            rdata <= read_value;
        end
    end

    assign access_ack = ack;
    assign access_lost = lost;
    assign access_rdata = rdata;

    // Decode the write
    wire address_is_qp;
    wire write_control;
    wire write_inject;
    wire write_ecc_corrected;
    wire write_ecc_uncorrectable;
    wire write_rsp_parity_errors;
    wire write_discarded;
    wire write_rejected;

    assign address_is_qp = ~access_address[7] & ({1'b0, access_address[6:0]} < QP_COUNT);
    assign write_control = execute_write & (access_address == ADDRESS_CONTROL);
    assign write_inject = execute_write & (access_address == ADDRESS_ECC_INJECT);
    assign write_ecc_corrected = execute_write & (access_address == ADDRESS_ECC_CORRECTED);
    assign write_ecc_uncorrectable = execute_write & (access_address == ADDRESS_ECC_UNCORRECTABLE);
    assign write_rsp_parity_errors = execute_write & (access_address == ADDRESS_RSP_PARITY_ERRORS);
    assign write_discarded = execute_write & (access_address == ADDRESS_DISCARDED);
    assign write_rejected = execute_write & (access_address == ADDRESS_REJECTED);

    // Limit depth to 16 and quota to 128
    wire [4:0] depth_written;
    wire [7:0] quota_written;

    assign depth_written = access_wdata[4] ? 5'd16 : access_wdata[4:0];
    assign quota_written = access_wdata[15] ? 8'd128 : access_wdata[15:8];

    // Queue pair configuration
    reg [NUM_QP*5-1:0] depth;
    reg [NUM_QP*8-1:0] quota;
    integer q;

    always @(posedge clk) begin
        for (q = 0; q < NUM_QP; q = q + 1) begin
            if (!reset_n) begin
                depth[q*5 +: 5] <= 5'd0;
                quota[q*8 +: 8] <= 8'd0;
            end else if (execute_write && address_is_qp && access_address[6:0] == q[6:0]) begin
                depth[q*5 +: 5] <= depth_written;
                quota[q*8 +: 8] <= quota_written;
            end
        end
    end

    assign qp_depth = depth;
    assign qp_quota = quota;

    // Control and error injection
    reg       enable;
    reg       arm;
    reg       double;
    reg [1:0] bank;

    always @(posedge clk) begin
        if (!reset_n)
            enable <= 1'b0;
        else if (write_control)
            enable <= access_wdata[0];
    end

    always @(posedge clk) begin
        if (!reset_n) begin
            arm <= 1'b0;
            double <= 1'b0;
            bank <= 2'd0;
        end else if (write_inject) begin
            arm <= access_wdata[0];
            double <= access_wdata[1];
            bank <= access_wdata[3:2];
        end else if (inject_done) begin
            arm <= 1'b0;
        end
    end

    assign functional_enable = enable;
    assign inject_arm = arm;
    assign inject_double = double;
    assign inject_bank = bank;

    // Event counters
    // Each counter is four 8-bit segments with a registered all-ones flag per
    // segment, so a carry never ripples further than eight bits in a cycle.
    // A counter is saturated when all four flags are set.
    localparam COUNTERS = 5;

    wire [COUNTERS-1:0]    counter_event;
    wire [COUNTERS-1:0]    counter_clear;
    reg  [32*COUNTERS-1:0] counter_value;
    reg  [4*COUNTERS-1:0]  counter_full;

    assign counter_event = {cmd_rejected, rsp_discarded, rsp_parity_error, ecc_uncorrectable, ecc_corrected};
    assign counter_clear = {write_rejected, write_discarded, write_rsp_parity_errors, write_ecc_uncorrectable, write_ecc_corrected};

    genvar c;
    genvar g;
    generate
        for (c = 0; c < COUNTERS; c = c + 1) begin : counter
            wire       step;
            wire [3:0] segment_step;

            assign step = counter_event[c] & ~(&counter_full[4*c +: 4]);

            // Step a segment when every segment below it is full
            assign segment_step[0] = step;
            assign segment_step[1] = step & counter_full[4*c];
            assign segment_step[2] = step & (&counter_full[4*c +: 2]);
            assign segment_step[3] = step & (&counter_full[4*c +: 3]);

            for (g = 0; g < 4; g = g + 1) begin : segment
                always @(posedge clk) begin
                    if (!reset_n || counter_clear[c]) begin
                        counter_value[32*c+8*g +: 8] <= 8'd0;
                        counter_full[4*c+g] <= 1'b0;
                    end else if (segment_step[g]) begin
                        counter_value[32*c+8*g +: 8] <= counter_value[32*c+8*g +: 8] + 8'd1;
                        counter_full[4*c+g] <= (counter_value[32*c+8*g +: 8] == 8'hFE);
                    end
                end
            end
        end
    endgenerate

    wire [31:0] ecc_corrected_count;
    wire [31:0] ecc_uncorrectable_count;
    wire [31:0] rsp_parity_error_count;
    wire [31:0] discarded_count;
    wire [31:0] rejected_count;

    assign ecc_corrected_count = counter_value[0 +: 32];
    assign ecc_uncorrectable_count = counter_value[32 +: 32];
    assign rsp_parity_error_count = counter_value[64 +: 32];
    assign discarded_count = counter_value[96 +: 32];
    assign rejected_count = counter_value[128 +: 32];

    // Register the idle summary
    reg core_idle;

    always @(posedge clk) begin
        if (!reset_n)
            core_idle <= 1'b0;
        else
            core_idle <= ~contexts_in_use & scheduler_idle & tracker_idle & drain_idle & completion_idle;
    end

    // Read multiplexer
    wire [31:0] status_value;
    wire [31:0] pool_value;
    wire [31:0] id_value;
    wire [31:0] qp_value;
    wire [6:0]  qp_index;

    assign qp_index = access_address[6:0];
    assign qp_value = {16'd0, quota[qp_index*8 +: 8], 3'd0, depth[qp_index*5 +: 5]};
    assign status_value = {22'd0, hold, core_idle, 2'd0, fatal_tag_map_parity, fatal_context_parity, fatal_response_cause, fatal};
    assign pool_value = {15'd0, contexts_in_use, 8'd0, pool_level};
    assign id_value = {16'h5744, 8'd0, QP_COUNT};

    always @(*) begin
        if (address_is_qp) begin
            read_value = qp_value;
        end else begin
            case (access_address)
                ADDRESS_CONTROL: read_value = {31'd0, enable};
                ADDRESS_STATUS: read_value = status_value;
                ADDRESS_POOL: read_value = pool_value;
                ADDRESS_ECC_CORRECTED: read_value = ecc_corrected_count;
                ADDRESS_ECC_UNCORRECTABLE: read_value = ecc_uncorrectable_count;
                ADDRESS_RSP_PARITY_ERRORS: read_value = rsp_parity_error_count;
                ADDRESS_DISCARDED: read_value = discarded_count;
                ADDRESS_REJECTED: read_value = rejected_count;
                ADDRESS_ECC_INJECT: read_value = {28'd0, bank, double, arm};
                ADDRESS_ID: read_value = id_value;
                default: read_value = 32'd0;
            endcase
        end
    end

    // Synchronize the MBIST request and group
    // Neither is reset by the core reset, so the hold stays up across it.
    wire mbist_request_synced;
    wire mbist_group_synced;

    sync_2ff u_mbist_request_sync (
        .clk     (clk),
        .reset_n (1'b1),
        .d       (mbist_request),
        .q       (mbist_request_synced)
    );

    sync_2ff u_mbist_group_sync (
        .clk     (clk),
        .reset_n (1'b1),
        .d       (mbist_group),
        .q       (mbist_group_synced)
    );

    assign hold = mbist_request_synced;

    // Start a group only on a fresh request to an idle core
    // The edge register resets to 1, so a request held across a core reset
    // starts nothing.
    reg       request_previous;
    reg [2:0] start_delay;
    reg       start_pending;
    reg       start0;
    reg       start1;
    reg       status_busy;
    reg       status_done;
    reg       status_refused;
    reg       status_group;
    reg [6:0] status_fail;
    wire      request_edge;
    wire      start_idle;

    assign request_edge = mbist_request_synced & ~request_previous;
    assign start_idle = core_idle & ~enable;

    always @(posedge clk) begin
        if (!reset_n) begin
            request_previous <= 1'b1;
            start_delay <= 3'd0;
            start_pending <= 1'b0;
            start0 <= 1'b0;
            start1 <= 1'b0;
            status_refused <= 1'b0;
            status_group <= 1'b0;
        end else begin
            request_previous <= mbist_request_synced;

            // Take the group at the check, because its synchronizer may
            // resolve a cycle later than the request's.
            if (request_edge) begin
                start_pending <= 1'b1;
                start_delay <= 3'd3;
                status_refused <= 1'b0;
            end else if (start_pending && start_delay != 3'd0) begin
                start_delay <= start_delay - 3'd1;
            end else if (start_pending) begin
                start_pending <= 1'b0;
                status_group <= mbist_group_synced;
                start0 <= mbist_request_synced & start_idle & ~mbist_group_synced;
                start1 <= mbist_request_synced & start_idle & mbist_group_synced;
                status_refused <= mbist_request_synced & ~start_idle;
            end

            if (!mbist_request_synced) begin
                start0 <= 1'b0;
                start1 <= 1'b0;
            end
        end
    end

    // Collect the engine status
    always @(posedge clk) begin
        if (!reset_n) begin
            status_busy <= 1'b0;
            status_done <= 1'b0;
            status_fail <= 7'd0;
        end else begin
            status_busy <= mbist_busy0 | mbist_busy1;

            if (request_edge) begin
                status_done <= 1'b0;
                status_fail <= 7'd0;
            end else if (start0 && mbist_done0) begin
                status_done <= 1'b1;
                status_fail <= mbist_result0;
            end else if (start1 && mbist_done1) begin
                status_done <= 1'b1;
                status_fail <= mbist_result1;
            end
        end
    end

    assign mbist_start0 = start0;
    assign mbist_start1 = start1;

    // Hand the status to the TAP
    // The word is loaded only on the edge that raises the request, so the TAP
    // takes only values that this side held. Neither register is reset, so the
    // handshake runs on through a core reset and its clear crosses in one word.
    wire       status_ack_synced;
    reg        status_request;
    reg [10:0] status_word;

    sync_2ff u_status_ack_sync (
        .clk     (clk),
        .reset_n (1'b1),
        .d       (mbist_status_ack),
        .q       (status_ack_synced)
    );

    always @(posedge clk) begin
        status_request <= ~status_ack_synced;
        if (!status_request && !status_ack_synced)
            status_word <= {status_fail, status_group, status_refused, status_done, status_busy};
    end

    assign mbist_status_request = status_request;
    assign mbist_status_word = status_word;

endmodule
