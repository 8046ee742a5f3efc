module dms_clock_mux2 (
    input  wire clk0,
    input  wire clk1,
    input  wire select,
    output wire clk_out
);

    wire select_n;

    // an AO22 with an inverted select stands in for the missing MUX2 cell and
    // leaves one arc per select value for case analysis
    INVx1_ASAP7_75t_R u_inv (
        .A (select),
        .Y (select_n)
    );

    AO22x2_ASAP7_75t_R u_ao22 (
        .A1 (clk0),
        .A2 (select_n),
        .B1 (clk1),
        .B2 (select),
        .Y  (clk_out)
    );

endmodule
