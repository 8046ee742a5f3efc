module dms_tap_demosaic #(
    parameter TAG_WIDTH = 8
) (
    input  wire                 clk,
    input  wire                 scan_en,
    input  wire                 rst_n,
    input  wire                 advance,
    input  wire                 in_valid,
    input  wire [359:0]         window,
    input  wire [1:0]           site0,
    input  wire [1:0]           site1,
    input  wire [TAG_WIDTH-1:0] in_tag,
    output wire                 out_valid,
    output wire [35:0]          rgb0,
    output wire [35:0]          rgb1,
    output wire [TAG_WIDTH-1:0] out_tag
);

    // advance steps from in_valid to out_valid
    localparam LATENCY = 4;

    // stage clocks
    // the gates also open in reset so that the valid bits clear while the pipeline is stalled
    wire stage_load = advance | ~rst_n;
    wire [LATENCY:1] stage_clk;

    genvar stage;
    generate
        for (stage = 1; stage <= LATENCY; stage = stage + 1) begin : gate
            dms_clock_gate u_gate (
                .clk         (clk),
                .enable      (stage_load),
                .test_enable (scan_en),
                .gated_clk   (stage_clk[stage])
            );
        end
    endgenerate

    // valid and tag
    wire [LATENCY:0] valid_chain;
    wire [TAG_WIDTH*(LATENCY+1)-1:0] tag_chain;

    assign valid_chain[0] = in_valid;
    assign tag_chain[TAG_WIDTH-1:0] = in_tag;

    generate
        for (stage = 1; stage <= LATENCY; stage = stage + 1) begin : control
            reg valid;
            reg [TAG_WIDTH-1:0] tag;

            always @(posedge stage_clk[stage]) begin
                if (!rst_n)
                    valid <= 1'b0;
                else
                    valid <= valid_chain[stage-1];
            end

            always @(posedge stage_clk[stage]) begin
                tag <= tag_chain[TAG_WIDTH*(stage-1) +: TAG_WIDTH];
            end

            assign valid_chain[stage] = valid;
            assign tag_chain[TAG_WIDTH*stage +: TAG_WIDTH] = tag;
        end
    endgenerate

    assign out_valid = valid_chain[LATENCY];
    assign out_tag = tag_chain[TAG_WIDTH*LATENCY +: TAG_WIDTH];

    // lane steering
    // lane 1 is always at site0 ^ 1 because the two centers are neighbors in a Bayer line.
    // one engine of each kind then serves both lanes, and site1 is not read.
    wire lane0_green = site0[0] ^ site0[1];
    wire blue_line = site0[1];

    wire [299:0] red_blue_window;
    wire [299:0] green_window;

    genvar row;
    genvar column;
    generate
        for (row = 0; row < 5; row = row + 1) begin : steer_row
            for (column = 0; column < 5; column = column + 1) begin : steer_column
                wire [11:0] lane0_pixel = window[12*(6*row+column) +: 12];
                wire [11:0] lane1_pixel = window[12*(6*row+column+1) +: 12];
                assign red_blue_window[12*(5*row+column) +: 12] = lane0_green ? lane1_pixel : lane0_pixel;
                assign green_window[12*(5*row+column) +: 12] = lane0_green ? lane0_pixel : lane1_pixel;
            end
        end
    endgenerate

    // engines
    wire [11:0] red_blue_native;
    wire [11:0] red_blue_green;
    wire [11:0] red_blue_opposite;
    wire [11:0] green_native;
    wire [11:0] green_across;
    wire [11:0] green_down;

    dms_tap_demosaic_red_blue u_red_blue (
        .clk_stage1 (stage_clk[1]),
        .clk_stage2 (stage_clk[2]),
        .clk_stage3 (stage_clk[3]),
        .window     (red_blue_window),
        .native     (red_blue_native),
        .green      (red_blue_green),
        .opposite   (red_blue_opposite)
    );

    dms_tap_demosaic_green u_green (
        .clk_stage1 (stage_clk[1]),
        .clk_stage2 (stage_clk[2]),
        .clk_stage3 (stage_clk[3]),
        .window     (green_window),
        .native     (green_native),
        .across     (green_across),
        .down       (green_down)
    );

    // site flags to stage 3
    reg lane0_green_s1;
    reg lane0_green_s2;
    reg lane0_green_s3;
    reg blue_line_s1;
    reg blue_line_s2;
    reg blue_line_s3;

    always @(posedge stage_clk[1]) begin
        lane0_green_s1 <= lane0_green;
        blue_line_s1 <= blue_line;
    end

    always @(posedge stage_clk[2]) begin
        lane0_green_s2 <= lane0_green_s1;
        blue_line_s2 <= blue_line_s1;
    end

    always @(posedge stage_clk[3]) begin
        lane0_green_s3 <= lane0_green_s2;
        blue_line_s3 <= blue_line_s2;
    end

    // stage 4: colors to R, G, B and lanes back in order
    wire [35:0] red_blue_rgb = blue_line_s3 ? {red_blue_native, red_blue_green, red_blue_opposite} : {red_blue_opposite, red_blue_green, red_blue_native};
    wire [35:0] green_rgb = blue_line_s3 ? {green_across, green_native, green_down} : {green_down, green_native, green_across};

    reg  [35:0] rgb0_s4;
    reg  [35:0] rgb1_s4;

    always @(posedge stage_clk[4]) begin
        rgb0_s4 <= lane0_green_s3 ? green_rgb : red_blue_rgb;
        rgb1_s4 <= lane0_green_s3 ? red_blue_rgb : green_rgb;
    end

    assign rgb0 = rgb0_s4;
    assign rgb1 = rgb1_s4;

endmodule
