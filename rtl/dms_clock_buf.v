module dms_clock_buf (
    input  wire clk,
    output wire clk_out
);

    BUFx4_ASAP7_75t_R u_buf (
        .A (clk),
        .Y (clk_out)
    );

endmodule
