// Clock multiplexer
module clock_mux (
    input  wire functional_clk,
    input  wire test_clk,
    input  wire test_mode,
    output wire clk_out
);

    wire functional_select;

    // Build from kit cells so synthesis keeps one AND-OR path per clock
    INVx1_ASAP7_75t_R u_select_inv (
        .A (test_mode),
        .Y (functional_select)
    );

    AO22x1_ASAP7_75t_R u_clock_ao (
        .A1 (functional_clk),
        .A2 (functional_select),
        .B1 (test_clk),
        .B2 (test_mode),
        .Y  (clk_out)
    );

endmodule
