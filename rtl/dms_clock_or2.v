module dms_clock_or2 (
    input  wire clk_a,
    input  wire clk_b,
    output wire clk_out
);

    OR2x2_ASAP7_75t_R u_or (
        .A (clk_a),
        .B (clk_b),
        .Y (clk_out)
    );

endmodule
