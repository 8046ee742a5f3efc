module dms_tap_window (
    input  wire         clk,
    input  wire         rst_n,
    input  wire         scan_en,
    input  wire         cfg_reverse,
    input  wire         advance,
    input  wire         head_valid,
    input  wire [299:0] head_columns,
    input  wire [12:0]  head_line,
    input  wire         head_frame,
    input  wire [1:0]   head_phase,
    output wire         pop,
    input  wire [12:0]  front_line,
    input  wire         front_frame,
    output reg  [12:0]  seam_w_line,
    output reg          seam_w_frame,
    input  wire [119:0] seam_w_data,
    input  wire         seam_w_hit,
    input  wire         seam_w_invalid,
    output reg  [12:0]  seam_e_line,
    output reg          seam_e_frame,
    input  wire [119:0] seam_e_data,
    input  wire         seam_e_hit,
    input  wire         seam_e_invalid,
    output reg          window_valid,
    output wire [359:0] window,
    output reg  [1:0]   window_site0,
    output reg  [1:0]   window_site1,
    output reg          window_sof,
    output reg          window_eol
);

    localparam LAST_PAIR = 10'd637;
    localparam FIRST_OUTPUT_PAIR = 10'd2;
    localparam FIRST_OUTPUT_LINE = 13'd4;

    // a hit is trusted this many cycles after the request changed, which
    // covers the round trip through the store and both input registers
    localparam SEAM_SETTLE = 2'd3;

    // seam inputs
    reg [119:0] west_data;
    reg         west_hit;
    reg         west_invalid;
    reg [119:0] east_data;
    reg         east_hit;
    reg         east_invalid;

    always @(posedge clk) begin
        west_data <= seam_w_data;
        east_data <= seam_e_data;
    end

    always @(posedge clk) begin
        if (!rst_n) begin
            west_hit <= 1'b0;
            west_invalid <= 1'b1;
            east_hit <= 1'b0;
            east_invalid <= 1'b1;
        end else begin
            west_hit <= seam_w_hit;
            west_invalid <= seam_w_invalid;
            east_hit <= seam_e_hit;
            east_invalid <= seam_e_invalid;
        end
    end

    // unpack stage, up to six columns of five lines
    // every line has exactly 256 words, so a count marks its first and last
    // word, which keeps the head's tags off the slot multiplexer
    reg [359:0] slots;
    reg [7:0]   word_count;
    reg [2:0]   slot_count;
    reg [9:0]   pair_count;
    reg [12:0]  line;
    reg         frame;
    reg [1:0]   phase;
    reg         first_done;
    reg         last_done;
    reg [1:0]   west_settle;
    reg [1:0]   east_settle;

    reg at_first_pair;
    reg at_last_pair;
    reg output_line;

    wire west_ready = west_hit & (west_settle == 2'd0) & !west_invalid;
    wire east_ready = east_hit & (east_settle == 2'd0) & !east_invalid;
    wire first_use = cfg_reverse ? east_ready : west_ready;
    wire last_use = cfg_reverse ? west_ready : east_ready;
    wire first_invalid = cfg_reverse ? east_invalid : west_invalid;
    wire last_invalid = cfg_reverse ? west_invalid : east_invalid;
    wire first_wait = at_first_pair & output_line & !first_use & !first_invalid;
    wire last_wait = at_last_pair & output_line & !last_use & !last_invalid;

    wire       first_word = (word_count == 8'd0);
    wire       last_word = (word_count == 8'd255);
    wire       take = advance & (slot_count >= 3'd2) & !first_wait & !last_wait;
    wire [2:0] remaining = take ? slot_count - 3'd2 : slot_count;
    wire [2:0] load_size = (first_word | last_word) ? 3'd3 : 3'd5;
    wire       load = head_valid & (first_word ? (remaining == 3'd0) : ({1'b0, remaining} + {1'b0, load_size} <= 4'd6));
    wire       line_load = load & first_word;

    assign pop = load;

    // slot selects are one-hot with constant column indices, so the head word
    // reaches the slots through a single AND-OR level
    wire [359:0] shifted = {120'd0, slots[359:120]};
    reg  [359:0] next_slots;
    reg  [4:0]   select_column;
    reg          select_shift;
    reg          select_hold;
    integer slot;
    integer column;

    always @(*) begin
        for (slot = 0; slot < 6; slot = slot + 1) begin
            for (column = 0; column < 5; column = column + 1) begin
                if (first_word)
                    select_column[column] = load & (column == slot + 2);
                else
                    select_column[column] = load & (slot >= column) & ({29'd0, remaining} == slot - column) & (column < {29'd0, load_size});
            end
            select_shift = take & !(|select_column);
            select_hold = !take & !(|select_column);
            next_slots[60*slot +: 60] = ({60{select_hold}} & slots[60*slot +: 60]) | ({60{select_shift}} & shifted[60*slot +: 60]);
            for (column = 0; column < 5; column = column + 1)
                next_slots[60*slot +: 60] = next_slots[60*slot +: 60] | ({60{select_column[column]}} & head_columns[60*column +: 60]);
        end
    end

    wire clk_slots;

    dms_clock_gate u_gate_slots (
        .clk         (clk),
        .enable      (take | load),
        .test_enable (scan_en),
        .gated_clk   (clk_slots)
    );

    always @(posedge clk_slots)
        slots <= next_slots;

    always @(posedge clk) begin
        if (!rst_n) begin
            slot_count <= 3'd0;
            word_count <= 8'd0;
            pair_count <= 10'd0;
            at_first_pair <= 1'b0;
            at_last_pair <= 1'b0;
            output_line <= 1'b0;
            line <= 13'd0;
            frame <= 1'b0;
            phase <= 2'd0;
            first_done <= 1'b0;
            last_done <= 1'b0;
        end else begin
            if (load)
                slot_count <= remaining + load_size;
            else
                slot_count <= remaining;

            if (load)
                word_count <= word_count + 1'b1;

            if (line_load)
                pair_count <= 10'd0;
            else if (take)
                pair_count <= pair_count + 1'b1;

            if (line_load)
                at_first_pair <= 1'b1;
            else if (take)
                at_first_pair <= 1'b0;

            if (line_load)
                at_last_pair <= 1'b0;
            else if (take)
                at_last_pair <= (pair_count == LAST_PAIR - 1'b1);

            if (line_load)
                output_line <= (head_line >= FIRST_OUTPUT_LINE);

            if (line_load) begin
                line <= head_line;
                frame <= head_frame;
                phase <= head_phase;
            end

            if (line_load)
                first_done <= 1'b0;
            else if (take & at_first_pair)
                first_done <= 1'b1;

            if (line_load)
                last_done <= 1'b0;
            else if (take & at_last_pair)
                last_done <= 1'b1;
        end
    end

    // seam requests
    wire [13:0] first_request = first_done ? {front_frame, front_line} : {frame, line};
    wire [13:0] last_request = last_done ? {front_frame, front_line} : {frame, line};
    wire [13:0] west_request = cfg_reverse ? last_request : first_request;
    wire [13:0] east_request = cfg_reverse ? first_request : last_request;

    always @(posedge clk) begin
        if (!rst_n) begin
            seam_w_line <= 13'd0;
            seam_w_frame <= 1'b0;
            seam_e_line <= 13'd0;
            seam_e_frame <= 1'b0;
            west_settle <= SEAM_SETTLE;
            east_settle <= SEAM_SETTLE;
        end else begin
            seam_w_line <= west_request[12:0];
            seam_w_frame <= west_request[13];
            seam_e_line <= east_request[12:0];
            seam_e_frame <= east_request[13];
            if (west_request != {seam_w_frame, seam_w_line})
                west_settle <= SEAM_SETTLE;
            else if (west_settle != 2'd0)
                west_settle <= west_settle - 1'b1;
            if (east_request != {seam_e_frame, seam_e_line})
                east_settle <= SEAM_SETTLE;
            else if (east_settle != 2'd0)
                east_settle <= east_settle - 1'b1;
        end
    end

    // seam columns in stream order
    reg [119:0] west_pair;
    reg [119:0] east_pair;
    integer row;

    always @(*) begin
        for (row = 0; row < 5; row = row + 1) begin
            if (cfg_reverse) begin
                west_pair[12*row +: 12] = west_data[24*row + 12 +: 12];
                west_pair[60 + 12*row +: 12] = west_data[24*row +: 12];
                east_pair[12*row +: 12] = east_data[24*row + 12 +: 12];
                east_pair[60 + 12*row +: 12] = east_data[24*row +: 12];
            end else begin
                west_pair[12*row +: 12] = west_data[24*row +: 12];
                west_pair[60 + 12*row +: 12] = west_data[24*row + 12 +: 12];
                east_pair[12*row +: 12] = east_data[24*row +: 12];
                east_pair[60 + 12*row +: 12] = east_data[24*row + 12 +: 12];
            end
        end
    end

    wire [119:0] first_pair = cfg_reverse ? east_pair : west_pair;
    wire [119:0] last_pair = cfg_reverse ? west_pair : east_pair;
    wire [119:0] new_pair = (at_first_pair & first_use) ? first_pair
                          : (at_last_pair & last_use) ? last_pair
                          : slots[119:0];

    // window register
    reg  [359:0] columns;
    wire         clk_window;

    dms_clock_gate u_gate_window (
        .clk         (clk),
        .enable      (take),
        .test_enable (scan_en),
        .gated_clk   (clk_window)
    );

    always @(posedge clk_window) begin
        columns <= {new_pair, columns[359:120]};
        window_site0 <= phase ^ {line[0], 1'b0};
        window_site1 <= phase ^ {line[0], 1'b1};
        window_sof <= (line == FIRST_OUTPUT_LINE) & (pair_count == FIRST_OUTPUT_PAIR);
        window_eol <= at_last_pair;
    end

    always @(posedge clk) begin
        if (!rst_n)
            window_valid <= 1'b0;
        else if (advance)
            window_valid <= take & output_line & (pair_count >= FIRST_OUTPUT_PAIR);
    end

    // rows of the window, columns in stream order
    genvar window_row;
    genvar window_column;
    generate
        for (window_row = 0; window_row < 5; window_row = window_row + 1) begin : g_row
            for (window_column = 0; window_column < 6; window_column = window_column + 1) begin : g_column
                assign window[12*(6*window_row + window_column) +: 12] = columns[60*window_column + 12*window_row +: 12];
            end
        end
    endgenerate

endmodule
