// Test access port

module tap_controller (
    input  wire       tck,
    input  wire       reset_n,
    input  wire       tms,
    input  wire       tdi,
    output wire       tdo,

    output wire       mbist_request,
    output wire       mbist_group,
    input  wire        mbist_status_request,
    input  wire [10:0] mbist_status_word,
    output wire        mbist_status_ack
);

    localparam TEST_LOGIC_RESET = 4'd0;
    localparam RUN_TEST_IDLE    = 4'd1;
    localparam SELECT_DR        = 4'd2;
    localparam CAPTURE_DR       = 4'd3;
    localparam SHIFT_DR         = 4'd4;
    localparam EXIT1_DR         = 4'd5;
    localparam PAUSE_DR         = 4'd6;
    localparam EXIT2_DR         = 4'd7;
    localparam UPDATE_DR        = 4'd8;
    localparam SELECT_IR        = 4'd9;
    localparam CAPTURE_IR       = 4'd10;
    localparam SHIFT_IR         = 4'd11;
    localparam EXIT1_IR         = 4'd12;
    localparam PAUSE_IR         = 4'd13;
    localparam EXIT2_IR         = 4'd14;
    localparam UPDATE_IR        = 4'd15;

    localparam IDCODE        = 4'b0001;
    localparam MBIST_CONTROL = 4'b1000;
    localparam MBIST_STATUS  = 4'b1001;

    localparam [31:0] IDCODE_VALUE = 32'h10574001;

    // Controller state
    reg [3:0] state;
    reg [3:0] next_state;

    always @(*) begin
        case (state)
            TEST_LOGIC_RESET: next_state = tms ? TEST_LOGIC_RESET : RUN_TEST_IDLE;
            RUN_TEST_IDLE:    next_state = tms ? SELECT_DR : RUN_TEST_IDLE;
            SELECT_DR:        next_state = tms ? SELECT_IR : CAPTURE_DR;
            CAPTURE_DR:       next_state = tms ? EXIT1_DR : SHIFT_DR;
            SHIFT_DR:         next_state = tms ? EXIT1_DR : SHIFT_DR;
            EXIT1_DR:         next_state = tms ? UPDATE_DR : PAUSE_DR;
            PAUSE_DR:         next_state = tms ? EXIT2_DR : PAUSE_DR;
            EXIT2_DR:         next_state = tms ? UPDATE_DR : SHIFT_DR;
            UPDATE_DR:        next_state = tms ? SELECT_DR : RUN_TEST_IDLE;
            SELECT_IR:        next_state = tms ? TEST_LOGIC_RESET : CAPTURE_IR;
            CAPTURE_IR:       next_state = tms ? EXIT1_IR : SHIFT_IR;
            SHIFT_IR:         next_state = tms ? EXIT1_IR : SHIFT_IR;
            EXIT1_IR:         next_state = tms ? UPDATE_IR : PAUSE_IR;
            PAUSE_IR:         next_state = tms ? EXIT2_IR : PAUSE_IR;
            EXIT2_IR:         next_state = tms ? UPDATE_IR : SHIFT_IR;
            default:          next_state = tms ? SELECT_DR : RUN_TEST_IDLE;
        endcase
    end

    always @(posedge tck or negedge reset_n) begin
        if (!reset_n)
            state <= TEST_LOGIC_RESET;
        else
            state <= next_state;
    end

    // Instruction register
    reg [3:0] instruction;
    reg [3:0] instruction_shift;

    always @(posedge tck or negedge reset_n) begin
        if (!reset_n)
            instruction_shift <= 4'b0001;
        else if (state == CAPTURE_IR)
            instruction_shift <= 4'b0001;
        else if (state == SHIFT_IR)
            instruction_shift <= {tdi, instruction_shift[3:1]};
    end

    always @(posedge tck or negedge reset_n) begin
        if (!reset_n)
            instruction <= IDCODE;
        else if (state == TEST_LOGIC_RESET)
            instruction <= IDCODE;
        else if (state == UPDATE_IR)
            instruction <= instruction_shift;
    end

    // Take the MBIST status from clk
    // The TAP reset sets the acknowledge and the request synchronizer, so
    // after it the TAP first waits for the core to drop its request and takes
    // a word only from the next one, which the core holds stable.
    wire       status_request_synced;
    reg        status_ack;
    reg [10:0] status_value;

    sync_2ff #(
        .RESET_VALUE (1'b1)
    ) u_status_request_sync (
        .clk     (tck),
        .reset_n (reset_n),
        .d       (mbist_status_request),
        .q       (status_request_synced)
    );

    always @(posedge tck or negedge reset_n) begin
        if (!reset_n) begin
            status_ack <= 1'b1;
            status_value <= 11'd0;
        end else if (status_request_synced && !status_ack) begin
            status_ack <= 1'b1;
            status_value <= mbist_status_word;
        end else if (!status_request_synced && status_ack) begin
            status_ack <= 1'b0;
        end
    end

    assign mbist_status_ack = status_ack;

    // Data registers share one shift register
    reg        request;
    reg        group;
    reg [31:0] data_shift;
    reg [31:0] data_capture;
    reg [31:0] data_shifted;

    always @(*) begin
        case (instruction)
            IDCODE: begin
                data_capture = IDCODE_VALUE;
                data_shifted = {tdi, data_shift[31:1]};
            end
            MBIST_CONTROL: begin
                data_capture = {30'd0, group, request};
                data_shifted = {30'd0, tdi, data_shift[1]};
            end
            MBIST_STATUS: begin
                data_capture = {20'd0, request, status_value};
                data_shifted = {20'd0, tdi, data_shift[11:1]};
            end
            default: begin
                data_capture = 32'd0;
                data_shifted = {31'd0, tdi};
            end
        endcase
    end

    always @(posedge tck or negedge reset_n) begin
        if (!reset_n)
            data_shift <= 32'd0;
        else if (state == CAPTURE_DR)
            data_shift <= data_capture;
        else if (state == SHIFT_DR)
            data_shift <= data_shifted;
    end

    // Update MBIST control
    // The group is taken only while the request is low, so a running test
    // never changes group. Test-Logic-Reset withdraws the request.
    always @(posedge tck or negedge reset_n) begin
        if (!reset_n) begin
            request <= 1'b0;
            group <= 1'b0;
        end else if (state == TEST_LOGIC_RESET) begin
            request <= 1'b0;
        end else if (state == UPDATE_DR && instruction == MBIST_CONTROL) begin
            request <= data_shift[0];
            if (!request)
                group <= data_shift[1];
        end
    end

    assign mbist_request = request;
    assign mbist_group = group;

    // Drive tdo on the falling edge
    reg tdo_value;

    always @(negedge tck or negedge reset_n) begin
        if (!reset_n)
            tdo_value <= 1'b0;
        else if (state == SHIFT_IR)
            tdo_value <= instruction_shift[0];
        else if (state == SHIFT_DR)
            tdo_value <= data_shift[0];
        else
            tdo_value <= 1'b0;
    end

    assign tdo = tdo_value;

endmodule
