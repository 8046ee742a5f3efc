module dms_tap_framer (
    input  wire        clk,
    input  wire        rst_n,
    input  wire        config_rst_n,
    input  wire        scan_en,
    input  wire        cfg_reverse,
    input  wire [1:0]  cfg_phase,
    input  wire        cfg_load,
    input  wire        advance,
    input  wire        head_valid,
    input  wire [99:0] head_word,
    output wire        pop,
    output wire        pair_valid,
    output wire [23:0] pair_pixels,
    output wire [3:0]  pair_sites,
    output wire        pair_line_start,
    output wire        pair_frame_start,
    output wire        pair_load,
    output wire [12:0] pair_line,
    output wire        pair_frame,
    output wire [1:0]  pair_phase,
    output wire        frame_start,
    output wire        line_error,
    output reg         stat_sof,
    output reg         stat_short,
    output reg         stat_long,
    output reg         stat_sync
);

    localparam LINE_WORDS = 8'd160;

    wire [95:0] head_data = head_word[95:0];
    wire head_sof = head_word[96];
    wire head_sol = head_word[97];
    wire head_eof = head_word[98];
    wire head_marker = head_word[99];
    wire head_start = head_sol | head_sof;

    // line state
    reg [7:0]  word_count;
    reg        frame_open;
    reg        last_line;
    reg        padding;
    reg        cutting;
    reg        quiet;
    reg [12:0] line_number;
    reg        frame_parity;
    reg [1:0]  phase;

    // word being serialized
    reg [95:0] word_pixels;
    reg        word_valid;
    reg [1:0]  pair_index;
    reg        word_line_start;
    reg        word_frame_start;
    reg        word_load;

    wire line_open = (word_count != LINE_WORDS);
    wire line_ending = (word_count == LINE_WORDS - 1'b1);
    wire need_word = !word_valid | (advance & (pair_index == 2'd3));

    // word decision
    wire take_pad = need_word & line_open & padding;
    wire take_short = need_word & line_open & !padding & head_valid & head_start;
    wire take_cut = need_word & line_open & !padding & head_valid & head_marker;
    wire take_word = need_word & line_open & !padding & head_valid & !head_start & !head_marker;
    wire take_frame = need_word & !line_open & head_valid & head_sof;
    wire take_line = need_word & !line_open & head_valid & !head_sof & head_sol & frame_open;
    wire drop_unframed = need_word & !line_open & head_valid & !head_sof & head_sol & !frame_open;
    wire drop_extra = need_word & !line_open & head_valid & !head_start;

    wire fill = take_pad | take_short | take_cut;
    wire emit = fill | take_word | take_frame | take_line;
    wire closes_frame = (last_line | (take_word & head_eof)) & line_ending & (fill | take_word);

    assign pop = take_word | take_cut | take_frame | take_line | drop_unframed | drop_extra;

    wire error_short = take_short;
    wire error_long = drop_extra & frame_open & !cutting & !head_marker;
    wire error_sync = (drop_unframed & !quiet)
                    | (take_frame & (frame_open | !head_sol))
                    | (take_word & head_eof & !line_ending);

    assign frame_start = take_frame;
    assign line_error = error_short | error_long | error_sync;

    always @(posedge clk) begin
        if (!rst_n) begin
            word_count <= LINE_WORDS;
            frame_open <= 1'b0;
            last_line <= 1'b0;
            padding <= 1'b0;
            cutting <= 1'b0;
            quiet <= 1'b1;
            line_number <= 13'd0;
        end else begin
            if (take_frame | take_line)
                word_count <= 8'd1;
            else if (fill | take_word)
                word_count <= word_count + 1'b1;

            if (take_frame)
                frame_open <= 1'b1;
            else if (closes_frame)
                frame_open <= 1'b0;

            if (take_frame | take_line)
                last_line <= head_eof;
            else if (take_word & head_eof)
                last_line <= 1'b1;

            if (fill)
                padding <= !line_ending;

            if (take_frame | take_line)
                cutting <= 1'b0;
            else if (error_long)
                cutting <= 1'b1;

            if (take_frame)
                quiet <= 1'b0;

            if (take_frame)
                line_number <= 13'd0;
            else if (take_line)
                line_number <= line_number + 1'b1;
        end
    end

    // frame parity and phase survive a tap reset
    // a frame start that the FIFO offers while the tap is still in reset is
    // ignored, so the parity toggles only on frame starts that stat_sof reports
    always @(posedge clk) begin
        if (!config_rst_n) begin
            frame_parity <= 1'b0;
            phase <= 2'd0;
        end else if (take_frame & rst_n) begin
            frame_parity <= !frame_parity;
            if (cfg_load)
                phase <= cfg_phase;
        end
    end

    // serializer
    wire clk_word;

    dms_clock_gate u_gate_word (
        .clk         (clk),
        .enable      (need_word),
        .test_enable (scan_en),
        .gated_clk   (clk_word)
    );

    reg [95:0] stream_pixels;
    integer pixel;

    always @(*) begin
        for (pixel = 0; pixel < 8; pixel = pixel + 1) begin
            if (!fill & cfg_reverse)
                stream_pixels[12*pixel +: 12] = head_data[12*(7-pixel) +: 12];
            else if (!fill)
                stream_pixels[12*pixel +: 12] = head_data[12*pixel +: 12];
            else
                stream_pixels[12*pixel +: 12] = 12'd0;
        end
    end

    always @(posedge clk_word) begin
        word_pixels <= stream_pixels;
        word_line_start <= take_frame | take_line;
        word_frame_start <= take_frame;
        word_load <= take_frame & cfg_load;
    end

    always @(posedge clk) begin
        if (!rst_n) begin
            word_valid <= 1'b0;
            pair_index <= 2'd0;
        end else begin
            if (need_word)
                word_valid <= emit;
            if (need_word)
                pair_index <= 2'd0;
            else if (advance)
                pair_index <= pair_index + 1'b1;
        end
    end

    assign pair_valid = word_valid;
    assign pair_pixels = word_pixels[24*pair_index +: 24];
    assign pair_line_start = word_line_start & (pair_index == 2'd0);
    assign pair_frame_start = word_frame_start & (pair_index == 2'd0);
    assign pair_load = word_load;
    assign pair_line = line_number;
    assign pair_frame = frame_parity;
    assign pair_phase = phase;
    assign pair_sites = {phase ^ {line_number[0], 1'b1}, phase ^ {line_number[0], 1'b0}};

    // status pulses
    always @(posedge clk) begin
        if (!rst_n) begin
            stat_sof <= 1'b0;
            stat_short <= 1'b0;
            stat_long <= 1'b0;
            stat_sync <= 1'b0;
        end else begin
            stat_sof <= take_frame;
            stat_short <= error_short;
            stat_long <= error_long;
            stat_sync <= error_sync;
        end
    end

endmodule
