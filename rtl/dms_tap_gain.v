module dms_tap_gain (
    input  wire        clk,
    input  wire        rst_n,
    input  wire        config_rst_n,
    input  wire        scan_en,
    input  wire        advance,
    input  wire [47:0] cfg_gain,
    input  wire [47:0] cfg_offset,
    input  wire [31:0] cfg_gain_adj,
    input  wire [31:0] cfg_offset_adj,
    input  wire        in_valid,
    input  wire [23:0] in_pixels,
    input  wire [3:0]  in_sites,
    input  wire        in_frame_start,
    input  wire        in_load,
    input  wire [16:0] in_tag,
    output wire        out_valid,
    output wire [23:0] out_pixels,
    output wire [16:0] out_tag,
    output reg         stat_loaded
);

    function [51:0] compress;
        input [25:0] a;
        input [25:0] b;
        input [25:0] c;
        reg   [25:0] majority;
        begin
            majority = (a & b) | (a & c) | (b & c);
            compress = {majority[24:0], 1'b0, a ^ b ^ c};
        end
    endfunction

    // stage valids
    reg [4:0] valid;
    reg       frame_start1;

    always @(posedge clk) begin
        if (!rst_n)
            valid <= 5'd0;
        else if (advance)
            valid <= {valid[3:0], in_valid};
    end

    assign out_valid = valid[4];

    // values are loaded as the frame-start pair enters stage 1 and take
    // effect as it leaves, so the pixels ahead of it keep the values of their frame
    wire frame_load = advance & in_valid & in_frame_start;
    wire frame_apply = advance & valid[0] & frame_start1;

    reg [47:0] base_gain;
    reg [47:0] base_offset;
    reg [31:0] gain_adjust;
    reg [31:0] offset_adjust;
    reg [47:0] gain;
    reg [47:0] offset;

    always @(posedge clk) begin
        if (!config_rst_n) begin
            base_gain <= {4{12'd1024}};
            base_offset <= 48'd0;
            gain_adjust <= 32'd0;
            offset_adjust <= 32'd0;
        end else if (frame_load) begin
            if (in_load)
                base_gain <= cfg_gain;
            if (in_load)
                base_offset <= cfg_offset;
            gain_adjust <= cfg_gain_adj;
            offset_adjust <= cfg_offset_adj;
        end
    end

    always @(posedge clk) begin
        if (!rst_n)
            frame_start1 <= 1'b0;
        else if (advance)
            frame_start1 <= in_valid & in_frame_start;
    end

    always @(posedge clk) begin
        if (!rst_n)
            stat_loaded <= 1'b0;
        else
            stat_loaded <= frame_load & in_load;
    end

    // effective gain and offset
    reg [47:0] next_gain;
    reg [47:0] next_offset;
    reg signed [13:0] gain_sum;
    reg signed [13:0] offset_sum;
    integer color;

    always @(*) begin
        for (color = 0; color < 4; color = color + 1) begin
            gain_sum = $signed({2'b00, base_gain[12*color +: 12]}) + $signed({{6{gain_adjust[8*color+7]}}, gain_adjust[8*color +: 8]});
            offset_sum = $signed({{2{base_offset[12*color+11]}}, base_offset[12*color +: 12]}) + $signed({{6{offset_adjust[8*color+7]}}, offset_adjust[8*color +: 8]});
            if (gain_sum < 0)
                next_gain[12*color +: 12] = 12'd0;
            else if (gain_sum > 14'sd4095)
                next_gain[12*color +: 12] = 12'd4095;
            else
                next_gain[12*color +: 12] = gain_sum[11:0];
            if (offset_sum < -14'sd2048)
                next_offset[12*color +: 12] = 12'h800;
            else if (offset_sum > 14'sd2047)
                next_offset[12*color +: 12] = 12'h7ff;
            else
                next_offset[12*color +: 12] = offset_sum[11:0];
        end
    end

    always @(posedge clk) begin
        if (!config_rst_n) begin
            gain <= {4{12'd1024}};
            offset <= 48'd0;
        end else if (frame_apply) begin
            gain <= next_gain;
            offset <= next_offset;
        end
    end

    // stage clocks
    wire clk_stage;

    dms_clock_gate u_gate_stage (
        .clk         (clk),
        .enable      (advance),
        .test_enable (scan_en),
        .gated_clk   (clk_stage)
    );

    reg [16:0] tag1;
    reg [16:0] tag2;
    reg [16:0] tag3;
    reg [16:0] tag4;
    reg [16:0] tag5;

    always @(posedge clk_stage) begin
        tag1 <= in_tag;
        tag2 <= tag1;
        tag3 <= tag2;
        tag4 <= tag3;
        tag5 <= tag4;
    end

    assign out_tag = tag5;

    // the offset joins the product as o * 1024, which leaves the rounded
    // quotient unchanged, so the whole sum is one carry-save tree whose two
    // halves are added in separate stages to keep each carry chain short
    genvar lane;
    generate
        for (lane = 0; lane < 2; lane = lane + 1) begin : g_lane
            reg  [11:0] pixel1;
            reg  [1:0]  site1;
            reg  [11:0] pixel2;
            reg  [1:0]  site2;
            reg  [25:0] save_sum;
            reg  [25:0] save_carry;
            reg  [12:0] high_sum;
            reg  [12:0] high_carry;
            reg         low_carry;
            reg  [2:0]  low_bits;
            reg  [11:0] result;

            // select and partial products
            wire [11:0] lane_gain = gain[12*site2 +: 12];
            wire [11:0] lane_offset = offset[12*site2 +: 12];
            wire [25:0] bias = {{4{lane_offset[11]}}, lane_offset, 10'd512};
            wire [25:0] row [0:11];

            genvar bit_index;
            for (bit_index = 0; bit_index < 12; bit_index = bit_index + 1) begin : g_row
                assign row[bit_index] = {14'd0, pixel2 & {12{lane_gain[bit_index]}}} << bit_index;
            end

            // carry-save tree, thirteen rows to two
            wire [51:0] level1a = compress(row[0], row[1], row[2]);
            wire [51:0] level1b = compress(row[3], row[4], row[5]);
            wire [51:0] level1c = compress(row[6], row[7], row[8]);
            wire [51:0] level1d = compress(row[9], row[10], row[11]);
            wire [51:0] level2a = compress(level1a[25:0], level1a[51:26], level1b[25:0]);
            wire [51:0] level2b = compress(level1b[51:26], level1c[25:0], level1c[51:26]);
            wire [51:0] level2c = compress(level1d[25:0], level1d[51:26], bias);
            wire [51:0] level3a = compress(level2a[25:0], level2a[51:26], level2b[25:0]);
            wire [51:0] level3b = compress(level2b[51:26], level2c[25:0], level2c[51:26]);
            wire [51:0] level4 = compress(level3a[25:0], level3a[51:26], level3b[25:0]);
            wire [51:0] level5 = compress(level4[25:0], level4[51:26], level3b[51:26]);

            // low half
            wire [13:0] low_total = {1'b0, save_sum[12:0]} + {1'b0, save_carry[12:0]};

            // high half and clip
            wire [12:0] high_total = high_sum + high_carry + {12'd0, low_carry};
            wire        below = high_total[12];
            wire        above = !high_total[12] & (|high_total[11:9]);

            always @(posedge clk_stage) begin
                pixel1 <= in_pixels[12*lane +: 12];
                site1 <= in_sites[2*lane +: 2];
                pixel2 <= pixel1;
                site2 <= site1;
                save_sum <= level5[25:0];
                save_carry <= level5[51:26];
                high_sum <= save_sum[25:13];
                high_carry <= save_carry[25:13];
                low_carry <= low_total[13];
                low_bits <= low_total[12:10];
                if (below)
                    result <= 12'd0;
                else if (above)
                    result <= 12'd4095;
                else
                    result <= {high_total[8:0], low_bits};
            end

            assign out_pixels[12*lane +: 12] = result;
        end
    endgenerate

endmodule
