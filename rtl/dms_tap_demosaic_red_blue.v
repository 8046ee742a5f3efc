module dms_tap_demosaic_red_blue (
    input  wire         clk_stage1,
    input  wire         clk_stage2,
    input  wire         clk_stage3,
    input  wire [299:0] window,
    output wire [11:0]  native,
    output wire [11:0]  green,
    output wire [11:0]  opposite
);

    // window pixels, row then column
    wire [11:0] p01 = window[12*1 +: 12];
    wire [11:0] p02 = window[12*2 +: 12];
    wire [11:0] p03 = window[12*3 +: 12];
    wire [11:0] p10 = window[12*5 +: 12];
    wire [11:0] p11 = window[12*6 +: 12];
    wire [11:0] p12 = window[12*7 +: 12];
    wire [11:0] p13 = window[12*8 +: 12];
    wire [11:0] p14 = window[12*9 +: 12];
    wire [11:0] p20 = window[12*10 +: 12];
    wire [11:0] p21 = window[12*11 +: 12];
    wire [11:0] p22 = window[12*12 +: 12];
    wire [11:0] p23 = window[12*13 +: 12];
    wire [11:0] p24 = window[12*14 +: 12];
    wire [11:0] p30 = window[12*15 +: 12];
    wire [11:0] p31 = window[12*16 +: 12];
    wire [11:0] p32 = window[12*17 +: 12];
    wire [11:0] p33 = window[12*18 +: 12];
    wire [11:0] p34 = window[12*19 +: 12];
    wire [11:0] p41 = window[12*21 +: 12];
    wire [11:0] p42 = window[12*22 +: 12];
    wire [11:0] p43 = window[12*23 +: 12];

    // stage 1: laplacians, gradients, neighbor sums
    wire [14:0] laplace_h = {p22, 1'b0} - p20 - p24;
    wire [14:0] laplace_v = {p22, 1'b0} - p02 - p42;

    wire [12:0] step_h_forward = {1'b0, p21} - {1'b0, p23};
    wire [12:0] step_h_reverse = {1'b0, p23} - {1'b0, p21};
    wire [12:0] step_v_forward = {1'b0, p12} - {1'b0, p32};
    wire [12:0] step_v_reverse = {1'b0, p32} - {1'b0, p12};
    wire [11:0] gradient_h = step_h_forward[12] ? step_h_reverse[11:0] : step_h_forward[11:0];
    wire [11:0] gradient_v = step_v_forward[12] ? step_v_reverse[11:0] : step_v_forward[11:0];

    wire [12:0] pair_h = p21 + p23;
    wire [12:0] pair_v = p12 + p32;
    wire [13:0] diagonal = p11 + p13 + p31 + p33;

    // bilinear green at the four diagonal neighbors
    wire [13:0] around_11 = p10 + p12 + p01 + p21 + 14'd2;
    wire [13:0] around_13 = p12 + p14 + p03 + p23 + 14'd2;
    wire [13:0] around_31 = p30 + p32 + p21 + p41 + 14'd2;
    wire [13:0] around_33 = p32 + p34 + p23 + p43 + 14'd2;

    reg  [11:0] native_s1;
    reg  [14:0] laplace_h_s1;
    reg  [14:0] laplace_v_s1;
    reg  [11:0] gradient_h_s1;
    reg  [11:0] gradient_v_s1;
    reg  [12:0] pair_h_s1;
    reg  [12:0] pair_v_s1;
    reg  [13:0] diagonal_s1;
    reg  [11:0] green_11_s1;
    reg  [11:0] green_13_s1;
    reg  [11:0] green_31_s1;
    reg  [11:0] green_33_s1;

    always @(posedge clk_stage1) begin
        native_s1 <= p22;
        laplace_h_s1 <= laplace_h;
        laplace_v_s1 <= laplace_v;
        gradient_h_s1 <= gradient_h;
        gradient_v_s1 <= gradient_v;
        pair_h_s1 <= pair_h;
        pair_v_s1 <= pair_v;
        diagonal_s1 <= diagonal;
        green_11_s1 <= around_11[13:2];
        green_13_s1 <= around_13[13:2];
        green_31_s1 <= around_31[13:2];
        green_33_s1 <= around_33[13:2];
    end

    // stage 2: activities, green estimates, color difference
    wire [14:0] activity_h_plus = gradient_h_s1 + laplace_h_s1;
    wire [14:0] activity_h_minus = gradient_h_s1 - laplace_h_s1;
    wire [14:0] activity_v_plus = gradient_v_s1 + laplace_v_s1;
    wire [14:0] activity_v_minus = gradient_v_s1 - laplace_v_s1;
    wire [13:0] activity_h = laplace_h_s1[14] ? activity_h_minus[13:0] : activity_h_plus[13:0];
    wire [13:0] activity_v = laplace_v_s1[14] ? activity_v_minus[13:0] : activity_v_plus[13:0];

    wire [15:0] estimate_h = {pair_h_s1, 1'b0} + {laplace_h_s1[14], laplace_h_s1};
    wire [15:0] estimate_v = {pair_v_s1, 1'b0} + {laplace_v_s1[14], laplace_v_s1};

    wire [15:0] difference = diagonal_s1 + 16'd2 - green_11_s1 - green_13_s1 - green_31_s1 - green_33_s1;

    reg  [11:0] native_s2;
    reg  [13:0] activity_h_s2;
    reg  [13:0] activity_v_s2;
    reg  [15:0] estimate_h_s2;
    reg  [15:0] estimate_v_s2;
    reg  [12:0] quarter_s2;

    always @(posedge clk_stage2) begin
        native_s2 <= native_s1;
        activity_h_s2 <= activity_h;
        activity_v_s2 <= activity_v;
        estimate_h_s2 <= estimate_h;
        estimate_v_s2 <= estimate_v;
        quarter_s2 <= difference[14:2];
    end

    // stage 3: direction choice
    wire smoother_h = activity_h_s2 < activity_v_s2;
    wire smoother_v = activity_v_s2 < activity_h_s2;
    wire [16:0] estimate_both = {estimate_h_s2[15], estimate_h_s2} + {estimate_v_s2[15], estimate_v_s2};
    wire [16:0] estimate = smoother_h ? {estimate_h_s2, 1'b0} : smoother_v ? {estimate_v_s2, 1'b0} : estimate_both;

    reg  [11:0] native_s3;
    reg  [16:0] estimate_s3;
    reg  [12:0] quarter_s3;

    always @(posedge clk_stage3) begin
        native_s3 <= native_s2;
        estimate_s3 <= estimate;
        quarter_s3 <= quarter_s2;
    end

    // rounding, clip of green and of green plus difference
    // the second clip is taken from the raw green so that both adders run in parallel
    wire [13:0] green_raw = estimate_s3[16:3] + estimate_s3[2];
    wire [14:0] opposite_raw = {estimate_s3[16], estimate_s3[16:3]} + {{2{quarter_s3[12]}}, quarter_s3} + estimate_s3[2];
    wire [11:0] white_plus_quarter = 12'hfff + quarter_s3[11:0];

    wire green_low = green_raw[13];
    wire green_high = ~green_raw[13] & green_raw[12];
    wire opposite_low = opposite_raw[14];
    wire opposite_high = ~opposite_raw[14] & (opposite_raw[13] | opposite_raw[12]);
    wire quarter_low = quarter_s3[12];

    wire [11:0] opposite_at_black = quarter_low ? 12'h000 : quarter_s3[11:0];
    wire [11:0] opposite_at_white = quarter_low ? white_plus_quarter : 12'hfff;
    wire [11:0] opposite_inside = opposite_low ? 12'h000 : opposite_high ? 12'hfff : opposite_raw[11:0];

    assign native = native_s3;
    assign green = green_low ? 12'h000 : green_high ? 12'hfff : green_raw[11:0];
    assign opposite = green_low ? opposite_at_black : green_high ? opposite_at_white : opposite_inside;

endmodule
