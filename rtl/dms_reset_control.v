module dms_reset_control (
    input  wire clk_core,
    input  wire rst_sync_n,
    output wire divider_clear,
    output reg  cfg_release_n,
    output reg  rst_core_n
);

    // the divider is cleared in the first cycle after the synchronized reset
    // ends and not at its start, because a one-shot inside a held reset never
    // leaves X in four-state simulation and clk_cfg must keep running during
    // reset for the cfg domain to see its own reset
    reg       released;
    reg [3:0] count;

    always @(posedge clk_core) begin
        released <= rst_sync_n;
    end

    assign divider_clear = rst_sync_n & !released;

    // clk_cfg reset, then core reset, after the divider restarts
    always @(posedge clk_core) begin
        if (!rst_sync_n) begin
            count <= 4'd0;
            cfg_release_n <= 1'b0;
            rst_core_n <= 1'b0;
        end else begin
            if (count != 4'd15)
                count <= count + 4'd1;
            cfg_release_n <= count >= 4'd7;
            rst_core_n <= count == 4'd15;
        end
    end

endmodule
