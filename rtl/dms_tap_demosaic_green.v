module dms_tap_demosaic_green (
    input  wire         clk_stage1,
    input  wire         clk_stage2,
    input  wire         clk_stage3,
    input  wire [299:0] window,
    output wire [11:0]  native,
    output wire [11:0]  across,
    output wire [11:0]  down
);

    // window pixels, row then column
    wire [11:0] p02 = window[12*2 +: 12];
    wire [11:0] p11 = window[12*6 +: 12];
    wire [11:0] p12 = window[12*7 +: 12];
    wire [11:0] p13 = window[12*8 +: 12];
    wire [11:0] p20 = window[12*10 +: 12];
    wire [11:0] p21 = window[12*11 +: 12];
    wire [11:0] p22 = window[12*12 +: 12];
    wire [11:0] p23 = window[12*13 +: 12];
    wire [11:0] p24 = window[12*14 +: 12];
    wire [11:0] p31 = window[12*16 +: 12];
    wire [11:0] p32 = window[12*17 +: 12];
    wire [11:0] p33 = window[12*18 +: 12];
    wire [11:0] p42 = window[12*22 +: 12];

    // stage 1: bilinear green at the four direct neighbors
    wire [13:0] around_21 = p20 + p22 + p11 + p31 + 14'd2;
    wire [13:0] around_23 = p22 + p24 + p13 + p33 + 14'd2;
    wire [13:0] around_12 = p11 + p13 + p02 + p22 + 14'd2;
    wire [13:0] around_32 = p31 + p33 + p22 + p42 + 14'd2;

    // the center is added twice ahead of the halving, which keeps the rounding exact
    wire [13:0] base_h = {p22, 1'b0} + p21 + p23 + 14'd1;
    wire [13:0] base_v = {p22, 1'b0} + p12 + p32 + 14'd1;

    reg  [11:0] native_s1;
    reg  [13:0] base_h_s1;
    reg  [13:0] base_v_s1;
    reg  [11:0] green_21_s1;
    reg  [11:0] green_23_s1;
    reg  [11:0] green_12_s1;
    reg  [11:0] green_32_s1;

    always @(posedge clk_stage1) begin
        native_s1 <= p22;
        base_h_s1 <= base_h;
        base_v_s1 <= base_v;
        green_21_s1 <= around_21[13:2];
        green_23_s1 <= around_23[13:2];
        green_12_s1 <= around_12[13:2];
        green_32_s1 <= around_32[13:2];
    end

    // stage 2: color differences and clip
    wire [15:0] sum_h = base_h_s1 - green_21_s1 - green_23_s1;
    wire [15:0] sum_v = base_v_s1 - green_12_s1 - green_32_s1;

    wire across_low = sum_h[15];
    wire across_high = ~sum_h[15] & (sum_h[14] | sum_h[13]);
    wire down_low = sum_v[15];
    wire down_high = ~sum_v[15] & (sum_v[14] | sum_v[13]);

    wire [11:0] across_clipped = across_low ? 12'h000 : across_high ? 12'hfff : sum_h[12:1];
    wire [11:0] down_clipped = down_low ? 12'h000 : down_high ? 12'hfff : sum_v[12:1];

    reg  [11:0] native_s2;
    reg  [11:0] across_s2;
    reg  [11:0] down_s2;

    always @(posedge clk_stage2) begin
        native_s2 <= native_s1;
        across_s2 <= across_clipped;
        down_s2 <= down_clipped;
    end

    // stage 3: delay to match the red and blue path
    reg  [11:0] native_s3;
    reg  [11:0] across_s3;
    reg  [11:0] down_s3;

    always @(posedge clk_stage3) begin
        native_s3 <= native_s2;
        across_s3 <= across_s2;
        down_s3 <= down_s2;
    end

    assign native = native_s3;
    assign across = across_s3;
    assign down = down_s3;

endmodule
