// Reset synchronizer
module reset_sync (
    input  wire clk,
    input  wire async_rst_n,
    input  wire test_mode,
    output wire sync_rst_n
);

    reg first_stage;
    reg second_stage;

    // Assert at once, release after two edges
    always @(posedge clk or negedge async_rst_n) begin
        if (!async_rst_n) begin
            first_stage <= 1'b0;
            second_stage <= 1'b0;
        end else begin
            first_stage <= 1'b1;
            second_stage <= first_stage;
        end
    end

    // Let the tester drive reset directly in scan
    assign sync_rst_n = test_mode ? async_rst_n : second_stage;

endmodule
