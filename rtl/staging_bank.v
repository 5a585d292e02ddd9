// Staging bank

module staging_bank #(
    parameter BANK = 0
) (
    input  wire         clk,
    input  wire         reset_n,
    input  wire         fill_valid,
    input  wire [1:0]   fill_bank,
    input  wire [7:0]   fill_row,
    input  wire [255:0] fill_data,
    input  wire [31:0]  fill_check,
    input  wire         read_valid,
    input  wire [7:0]   read_row,
    output wire         write_urgent,
    output wire [287:0] read_data,
    input  wire         test_select,
    input  wire         test_ce,
    input  wire         test_we,
    input  wire [7:0]   test_addr,
    input  wire         test_data,
    input  wire         test_compare,
    input  wire         test_expect,
    input  wire         test_clear,
    output wire [2:0]   test_fail
);

    // Write queue in three places, with one-hot head and tail
    reg [2:0]   head;
    reg [2:0]   tail;
    reg [2:0]   entry_valid;
    reg [1:0]   entry0_age;
    reg [1:0]   entry1_age;
    reg [1:0]   entry2_age;
    reg [295:0] entry0;
    reg [295:0] entry1;
    reg [295:0] entry2;
    reg         urgent;

    // Arbitrate the macros
    // A read never waits. The oldest write waits at most two cycles, then
    // takes the macros while the drain holds its read.
    wire read_go;
    wire write_go;
    wire fill_take;

    assign read_go   = read_valid & ~urgent;
    assign write_go  = ~read_go & |(entry_valid & head);
    assign fill_take = fill_valid & (fill_bank == BANK);

    // Take and release places
    // The queue cannot overflow: with three entries the oldest has waited two
    // cycles, so it leaves in the cycle in which a fourth write may arrive.
    wire [2:0] load;
    wire [2:0] release_place;
    wire [2:0] next_valid;
    wire [2:0] next_head;

    assign load          = fill_take ? tail : 3'b000;
    assign release_place = write_go ? head : 3'b000;
    assign next_valid    = load | (entry_valid & ~release_place);
    assign next_head     = write_go ? {head[1:0], head[2]} : head;

    // Age the entries
    wire [1:0] next_age0;
    wire [1:0] next_age1;
    wire [1:0] next_age2;
    wire [1:0] next_head_age;

    assign next_age0     = load[0] ? 2'd0 : entry0_age + 2'd1;
    assign next_age1     = load[1] ? 2'd0 : entry1_age + 2'd1;
    assign next_age2     = load[2] ? 2'd0 : entry2_age + 2'd1;
    assign next_head_age = ({2{next_head[0]}} & next_age0) | ({2{next_head[1]}} & next_age1) | ({2{next_head[2]}} & next_age2);

    always @(posedge clk) begin
        if (!reset_n) begin
            head        <= 3'b001;
            tail        <= 3'b001;
            entry_valid <= 3'b000;
            urgent      <= 1'b0;
        end else begin
            head        <= next_head;
            tail        <= fill_take ? {tail[1:0], tail[2]} : tail;
            entry_valid <= next_valid;
            urgent      <= |(next_valid & next_head) & (next_head_age == 2'd2);
        end
    end

    always @(posedge clk) begin
        entry0_age <= next_age0;
        entry1_age <= next_age1;
        entry2_age <= next_age2;
    end

    // Store the arriving write, {row, check, data}
    always @(posedge clk) begin
        if (load[0])
            entry0 <= {fill_row, fill_check, fill_data};
    end

    always @(posedge clk) begin
        if (load[1])
            entry1 <= {fill_row, fill_check, fill_data};
    end

    always @(posedge clk) begin
        if (load[2])
            entry2 <= {fill_row, fill_check, fill_data};
    end

    // Read the oldest entry
    wire [295:0] oldest;

    assign oldest = ({296{head[0]}} & entry0) | ({296{head[1]}} & entry1) | ({296{head[2]}} & entry2);

    assign write_urgent = urgent;

    // Macro request
    wire       ram_ce;
    wire [7:0] ram_addr;

    assign ram_ce   = read_go | write_go;
    assign ram_addr = read_go ? read_row : oldest[295:288];

    // Macros
    wire [127:0] data0_rdata;
    wire [127:0] data1_rdata;
    wire [31:0]  check_rdata;
    wire         data0_fail;
    wire         data1_fail;
    wire         check_fail;

    sram_256x128 u_data0 (
        .clk          (clk),
        .reset_n      (reset_n),
        .ce           (ram_ce),
        .we           (write_go),
        .addr         (ram_addr),
        .wdata        (oldest[127:0]),
        .rdata        (data0_rdata),
        .test_select  (test_select),
        .test_ce      (test_ce),
        .test_we      (test_we),
        .test_addr    (test_addr),
        .test_data    (test_data),
        .test_compare (test_compare),
        .test_expect  (test_expect),
        .test_clear   (test_clear),
        .test_fail    (data0_fail)
    );

    sram_256x128 u_data1 (
        .clk          (clk),
        .reset_n      (reset_n),
        .ce           (ram_ce),
        .we           (write_go),
        .addr         (ram_addr),
        .wdata        (oldest[255:128]),
        .rdata        (data1_rdata),
        .test_select  (test_select),
        .test_ce      (test_ce),
        .test_we      (test_we),
        .test_addr    (test_addr),
        .test_data    (test_data),
        .test_compare (test_compare),
        .test_expect  (test_expect),
        .test_clear   (test_clear),
        .test_fail    (data1_fail)
    );

    sram_256x32 u_check (
        .clk          (clk),
        .reset_n      (reset_n),
        .ce           (ram_ce),
        .we           (write_go),
        .addr         (ram_addr),
        .wdata        (oldest[287:256]),
        .rdata        (check_rdata),
        .test_select  (test_select),
        .test_ce      (test_ce),
        .test_we      (test_we),
        .test_addr    (test_addr),
        .test_data    (test_data),
        .test_compare (test_compare),
        .test_expect  (test_expect),
        .test_clear   (test_clear),
        .test_fail    (check_fail)
    );

    // Follow the functional read to the output registers
    reg [2:0] read_returning;

    always @(posedge clk) begin
        if (!reset_n)
            read_returning <= 3'b000;
        else
            read_returning <= {read_returning[1:0], read_go};
    end

    // Drive the read word only in the cycle it returns
    // The drain ORs the four banks together, so an idle bank drives zeros.
    assign read_data = {288{read_returning[2]}} & {check_rdata, data1_rdata, data0_rdata};
    assign test_fail = {check_fail, data1_fail, data0_fail};

endmodule
