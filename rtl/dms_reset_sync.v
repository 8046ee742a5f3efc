module dms_reset_sync (
    input  wire clk,
    input  wire rst_in_n,
    output wire rst_out_n
);

    // assertion is synchronous too: scan flops of the kit have no reset pin
    reg stage1;
    reg stage2;

    always @(posedge clk) begin
        stage1 <= rst_in_n;
        stage2 <= stage1;
    end

    assign rst_out_n = stage2;

endmodule
