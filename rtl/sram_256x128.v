// SRAM wrapper, 256 x 128

module sram_256x128 (
    input  wire         clk,
    input  wire         reset_n,
    input  wire         ce,
    input  wire         we,
    input  wire [7:0]   addr,
    input  wire [127:0] wdata,
    output wire [127:0] rdata,
    input  wire         test_select,
    input  wire         test_ce,
    input  wire         test_we,
    input  wire [7:0]   test_addr,
    input  wire         test_data,
    input  wire         test_compare,
    input  wire         test_expect,
    input  wire         test_clear,
    output wire         test_fail
);

    // MBIST multiplexer
    wire         request_ce;
    wire         request_we;
    wire [7:0]   request_addr;
    wire [127:0] request_wdata;

    assign request_ce    = test_select ? test_ce : ce;
    assign request_we    = test_select ? test_we : we;
    assign request_addr  = test_select ? test_addr : addr;
    assign request_wdata = test_select ? {128{test_data}} : wdata;

    // Input register
    reg         ram_ce;
    reg         ram_we;
    reg [7:0]   ram_addr;
    reg [127:0] ram_wdata;

    always @(posedge clk) begin
        if (!reset_n)
            ram_ce <= 1'b0;
        else
            ram_ce <= request_ce;
    end

    always @(posedge clk) begin
        if (request_ce) begin
            ram_we   <= request_we;
            ram_addr <= request_addr;
        end
    end

    always @(posedge clk) begin
        if (request_ce && request_we)
            ram_wdata <= request_wdata;
    end

    // Macro
    wire [127:0] ram_rdata;

    fakeram_256x128 u_ram (
        .rd_out  (ram_rdata),
        .addr_in (ram_addr),
        .we_in   (ram_we),
        .wd_in   (ram_wdata),
        .clk     (clk),
        .ce_in   (ram_ce)
    );

    // Output register
    // The macro model drives X on rd_out after a cycle without ce_in, so the
    // register loads only in the cycle after a read.
    reg         read_returning;
    reg [127:0] read_data;

    always @(posedge clk) begin
        if (!reset_n)
            read_returning <= 1'b0;
        else
            read_returning <= ram_ce & ~ram_we;
    end

    always @(posedge clk) begin
        if (read_returning)
            read_data <= ram_rdata;
    end

    assign rdata = read_data;

    // Delay compare to the output register
    reg [2:0] compare_delay;
    reg [2:0] expect_delay;

    always @(posedge clk) begin
        if (!reset_n)
            compare_delay <= 3'b000;
        else
            compare_delay <= {compare_delay[1:0], test_select & test_compare};
    end

    always @(posedge clk) begin
        expect_delay <= {expect_delay[1:0], test_expect};
    end

    // Compare against the expected background
    wire mismatch;
    reg  fail;

    assign mismatch = expect_delay[2] ? ~&read_data : |read_data;

    always @(posedge clk) begin
        if (!reset_n)
            fail <= 1'b0;
        else if (test_clear)
            fail <= 1'b0;
        else if (compare_delay[2] && mismatch)
            fail <= 1'b1;
    end

    assign test_fail = fail;

endmodule
