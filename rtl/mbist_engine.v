// March C- engine

module mbist_engine (
    input  wire       clk,
    input  wire       reset_n,
    input  wire       scan_en,
    input  wire       start,
    output wire       busy,
    output wire       done,
    output wire [6:0] result,

    output wire       test_select,
    output wire       test_ce,
    output wire       test_we,
    output wire [7:0] test_addr,
    output wire       test_data,
    output wire       test_compare,
    output wire       test_expect,
    output wire       test_clear,
    input  wire [6:0] test_fail
);

    localparam IDLE   = 3'd0;
    localparam CLEAR  = 3'd1;
    localparam MARCH  = 3'd2;
    localparam SETTLE = 3'd3;
    localparam DONE   = 3'd4;

    localparam LAST_ELEMENT = 3'd5;

    reg [2:0] state;

    // Stop the clock while no group is selected
    // The reset is in the enable so that a synchronous reset always reaches
    // the engine.
    wire engine_clk;
    wire clock_enable;

    assign clock_enable = start | (state != IDLE) | ~reset_n;

    clock_gate u_clock_gate (
        .clk       (clk),
        .enable    (clock_enable),
        .scan_en   (scan_en),
        .gated_clk (engine_clk)
    );

    // March position
    // Elements in order: up w0; up r0 w1; up r1 w0; down r0 w1; down r1 w0;
    // up r0. Each element but the first and last reads, then writes.
    reg [2:0] element;
    reg       second_operation;
    reg [7:0] address;
    reg [2:0] settle_count;
    wire      descending;
    wire      two_operations;
    wire      reading;
    wire      last_address;
    wire      element_done;

    assign descending = (element == 3'd3) | (element == 3'd4);
    assign two_operations = (element != 3'd0) & (element != LAST_ELEMENT);
    assign reading = (element != 3'd0) & ~second_operation;
    assign last_address = descending ? (address == 8'd0) : (address == 8'd255);
    assign element_done = last_address & (second_operation | ~two_operations);

    always @(posedge engine_clk) begin
        if (!reset_n) begin
            state <= IDLE;
        end else if (!start) begin
            state <= IDLE;
        end else begin
            case (state)
                IDLE: state <= CLEAR;
                CLEAR: state <= MARCH;
                MARCH: state <= (element == LAST_ELEMENT && element_done) ? SETTLE : MARCH;
                SETTLE: state <= (settle_count == 3'd0) ? DONE : SETTLE;
                default: state <= DONE;
            endcase
        end
    end

    always @(posedge engine_clk) begin
        if (state != MARCH) begin
            element <= 3'd0;
            second_operation <= 1'b0;
            address <= 8'd0;
        end else if (element_done) begin
            element <= element + 3'd1;
            second_operation <= 1'b0;
            address <= (element == 3'd2 || element == 3'd3) ? 8'd255 : 8'd0;
        end else if (two_operations && !second_operation) begin
            second_operation <= 1'b1;
        end else begin
            second_operation <= 1'b0;
            address <= descending ? address - 8'd1 : address + 8'd1;
        end
    end

    // Wait for the last compare to reach the fail flags
    // A read issued in cycle t is compared in cycle t+3 and seen in the
    // flag in cycle t+4.
    always @(posedge engine_clk) begin
        if (state != SETTLE)
            settle_count <= 3'd4;
        else
            settle_count <= settle_count - 3'd1;
    end

    // Register the test port
    reg       operation_valid;
    reg       operation_write;
    reg [7:0] operation_address;
    reg       operation_data;
    reg       operation_compare;
    reg       clear;

    always @(posedge engine_clk) begin
        if (!reset_n || !start) begin
            operation_valid <= 1'b0;
            operation_write <= 1'b0;
            operation_compare <= 1'b0;
            clear <= 1'b0;
        end else begin
            operation_valid <= (state == MARCH);
            operation_write <= (state == MARCH) & ~reading;
            operation_compare <= (state == MARCH) & reading;
            clear <= (state == IDLE);
        end
    end

    // Write element[0], and read back its complement
    always @(posedge engine_clk) begin
        operation_address <= address;
        operation_data <= reading ? ~element[0] : element[0];
    end

    // Sample the fail flags
    reg       engine_busy;
    reg       engine_done;
    reg [6:0] fail;

    always @(posedge engine_clk) begin
        if (!reset_n || !start) begin
            engine_busy <= 1'b0;
            engine_done <= 1'b0;
        end else begin
            engine_busy <= (state == IDLE) | (state == CLEAR) | (state == MARCH) | (state == SETTLE && settle_count != 3'd0);
            engine_done <= (state == DONE) | (state == SETTLE && settle_count == 3'd0);
        end
    end

    always @(posedge engine_clk) begin
        if (!reset_n)
            fail <= 7'd0;
        else if (state == SETTLE && settle_count == 3'd0)
            fail <= test_fail;
    end

    assign busy = engine_busy;
    assign done = engine_done;
    assign result = fail;

    assign test_select = start;
    assign test_ce = operation_valid;
    assign test_we = operation_write;
    assign test_addr = operation_address;
    assign test_data = operation_data;
    assign test_compare = operation_compare;
    assign test_expect = operation_data;
    assign test_clear = clear;

endmodule
