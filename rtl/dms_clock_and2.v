module dms_clock_and2 (
    input  wire clk,
    input  wire enable,
    output wire clk_out
);

    AND2x2_ASAP7_75t_R u_and (
        .A (clk),
        .B (enable),
        .Y (clk_out)
    );

endmodule
