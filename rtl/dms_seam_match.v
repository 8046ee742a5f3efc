module dms_seam_match #(
    parameter LEFT_REVERSE = 0,
    parameter RIGHT_REVERSE = 1
) (
    input  wire         clk,
    input  wire         rst_n,
    input  wire         scan_en,

    input  wire [7:0]   left_address,
    input  wire         left_read,
    input  wire [3:0]   left_write,
    input  wire [59:0]  left_data,
    input  wire [12:0]  left_line,
    input  wire         left_frame,
    input  wire [1:0]   left_phase,
    input  wire         left_sof,

    input  wire [7:0]   right_address,
    input  wire         right_read,
    input  wire [3:0]   right_write,
    input  wire [59:0]  right_data,
    input  wire [12:0]  right_line,
    input  wire         right_frame,
    input  wire [1:0]   right_phase,
    input  wire         right_sof,

    input  wire         seam_invalid,
    input  wire         seam_enable,
    input  wire [12:0]  frame_lines,
    input  wire [11:0]  bright_level,

    output wire [31:0]  gain_adj,
    output wire [31:0]  offset_adj
);

    // sums close with line H-2, one line ahead of the frame end
    reg [12:0] closing_line;
    reg [12:0] last_line;

    always @(posedge clk) begin
        closing_line <= frame_lines - 13'd2;
        last_line <= frame_lines - 13'd1;
    end

    // lines 0 to H-2 hold floor(H/2) even and floor((H-1)/2) odd lines, each
    // with four pixels of every color it carries
    wire [14:0] even_line_pixels = {1'b0, frame_lines[12:1], 2'b00};
    wire [14:0] odd_line_pixels = {1'b0, last_line[12:1], 2'b00};

    // frame starts in the write words
    // stat_sof comes while the last line of the previous frame is still
    // being written, so the sums open on the first write of the new parity
    reg  left_parity;
    reg  right_parity;
    wire left_written = left_read & (|left_write);
    wire right_written = right_read & (|right_write);
    wire left_start = left_written & (left_frame ^ left_parity);
    wire right_start = right_written & (right_frame ^ right_parity);

    always @(posedge clk) begin
        if (!rst_n)
            left_parity <= 1'b0;
        else if (left_written)
            left_parity <= left_frame;
    end

    always @(posedge clk) begin
        if (!rst_n)
            right_parity <= 1'b0;
        else if (right_written)
            right_parity <= right_frame;
    end

    // left tap local columns 1272..1279, right tap local columns 0..7
    wire [103:0] left_sums;
    wire         left_done;
    wire [103:0] right_sums;
    wire         right_done;

    dms_seam_sums #(
        .FIRST_WORD   (254),
        .FIRST_COLUMN (1272),
        .REVERSE      (LEFT_REVERSE)
    ) u_left (
        .clk          (clk),
        .rst_n        (rst_n),
        .scan_en      (scan_en),
        .word_address (left_address),
        .word_read    (left_read),
        .word_write   (left_write),
        .word_data    (left_data),
        .word_line    (left_line),
        .frame_start  (left_start),
        .closing_line (closing_line),
        .sums         (left_sums),
        .done         (left_done)
    );

    dms_seam_sums #(
        .FIRST_WORD   (0),
        .FIRST_COLUMN (0),
        .REVERSE      (RIGHT_REVERSE)
    ) u_right (
        .clk          (clk),
        .rst_n        (rst_n),
        .scan_en      (scan_en),
        .word_address (right_address),
        .word_read    (right_read),
        .word_write   (right_write),
        .word_data    (right_data),
        .word_line    (right_line),
        .frame_start  (right_start),
        .closing_line (closing_line),
        .sums         (right_sums),
        .done         (right_done)
    );

    // a frame counts only if the seam stayed valid from both frame starts on
    // the seam leaves fallback a cycle after the later start, so that cycle
    // is not held against the frame
    reg sof_delayed;
    reg spoiled;
    reg decided;

    always @(posedge clk) begin
        if (!rst_n)
            sof_delayed <= 1'b0;
        else
            sof_delayed <= left_sof | right_sof;
    end

    always @(posedge clk) begin
        if (!rst_n)
            spoiled <= 1'b1;
        else if (left_sof | right_sof)
            spoiled <= 1'b0;
        else if (seam_invalid & !sof_delayed)
            spoiled <= 1'b1;
    end

    wire both_done = left_done & right_done;
    wire start = both_done & !decided & !spoiled & seam_enable;

    always @(posedge clk) begin
        if (!rst_n)
            decided <= 1'b0;
        else
            decided <= both_done;
    end

    // step engine, one color at a time, on a 28-bit adder split in two halves
    localparam [2:0] IDLE = 3'd0;
    localparam [2:0] MULTIPLY = 3'd1;
    localparam [2:0] BRIGHT = 3'd2;
    localparam [2:0] DIFFERENCE = 3'd3;
    localparam [2:0] DECREMENT = 3'd4;
    localparam [2:0] INCREMENT = 3'd5;
    localparam [2:0] APPLY = 3'd6;
    localparam [2:0] SELECT = 3'd7;

    reg  [2:0]  state;
    reg         high_half;
    reg  [1:0]  color;
    reg  [3:0]  level_bit;
    reg  [27:0] product;
    reg  [27:0] difference;
    reg         bright;
    reg         step_down;
    reg         step_up;
    reg  [13:0] low_result;
    reg         low_carry;

    // a color's sums sit at the line and column parity of its Bayer site
    // the color's sums are selected a cycle ahead of the adder, in state SELECT
    wire [1:0]  left_index = color ^ left_phase ^ {1'b0, LEFT_REVERSE[0]};
    wire [1:0]  right_index = color ^ right_phase ^ {1'b0, RIGHT_REVERSE[0]};
    reg  [25:0] left_selected;
    reg  [25:0] right_selected;
    reg         odd_site;

    always @(posedge clk) begin
        if (state == SELECT) begin
            left_selected <= left_sums[26*left_index +: 26];
            right_selected <= right_sums[26*right_index +: 26];
            odd_site <= left_index[1];
        end
    end

    wire [27:0] left_sum = {2'b00, left_selected};
    wire [27:0] right_sum = {2'b00, right_selected};
    wire [27:0] pixel_count = {13'd0, odd_site ? odd_line_pixels : even_line_pixels};
    wire [27:0] tolerance = {13'd0, right_selected[25:11]};
    wire [27:0] scaled_difference = bright ? difference : {difference[26:0], 1'b0};
    wire [27:0] bound = bright ? tolerance : pixel_count;

    reg  [27:0] operand_a;
    reg  [27:0] operand_b;
    reg         subtract;

    always @(*) begin
        case (state)
            MULTIPLY: begin
                operand_a = {product[26:0], 1'b0};
                operand_b = bright_level[level_bit] ? pixel_count : 28'd0;
                subtract = 1'b0;
            end
            BRIGHT: begin
                operand_a = left_sum;
                operand_b = product;
                subtract = 1'b1;
            end
            DIFFERENCE: begin
                operand_a = right_sum;
                operand_b = left_sum;
                subtract = 1'b1;
            end
            DECREMENT: begin
                operand_a = scaled_difference;
                operand_b = bound;
                subtract = 1'b1;
            end
            default: begin
                operand_a = scaled_difference;
                operand_b = bound;
                subtract = 1'b0;
            end
        endcase
    end

    wire [27:0] operand_b_signed = subtract ? ~operand_b : operand_b;
    wire [14:0] low_next = {1'b0, operand_a[13:0]} + {1'b0, operand_b_signed[13:0]} + {14'd0, subtract};
    wire [13:0] high_next = operand_a[27:14] + operand_b_signed[27:14] + {13'd0, low_carry};
    wire [27:0] result = {high_next, low_result};
    wire        negative = result[27];
    wire        zero = result == 28'd0;

    always @(posedge clk) begin
        if (!rst_n) begin
            state <= IDLE;
            high_half <= 1'b0;
            color <= 2'd0;
            level_bit <= 4'd11;
            product <= 28'd0;
        end else if (state == IDLE) begin
            high_half <= 1'b0;
            color <= 2'd0;
            level_bit <= 4'd11;
            product <= 28'd0;
            if (start)
                state <= SELECT;
        end else if (state == SELECT) begin
            state <= MULTIPLY;
        end else if (state == APPLY) begin
            color <= color + 2'd1;
            level_bit <= 4'd11;
            product <= 28'd0;
            state <= (color == 2'd3) ? IDLE : SELECT;
        end else if (!high_half) begin
            high_half <= 1'b1;
        end else begin
            high_half <= 1'b0;
            case (state)
                MULTIPLY: begin
                    product <= result;
                    level_bit <= level_bit - 4'd1;
                    if (level_bit == 4'd0)
                        state <= BRIGHT;
                end
                BRIGHT: state <= DIFFERENCE;
                DIFFERENCE: state <= DECREMENT;
                DECREMENT: state <= INCREMENT;
                default: state <= APPLY;
            endcase
        end
    end

    always @(posedge clk) begin
        if (!high_half) begin
            low_result <= low_next[13:0];
            low_carry <= low_next[14];
        end
        if (high_half & (state == BRIGHT))
            bright <= !negative;
        if (high_half & (state == DIFFERENCE))
            difference <= result;
        if (high_half & (state == DECREMENT))
            step_down <= !negative & !zero;
        if (high_half & (state == INCREMENT))
            step_up <= negative;
    end

    // corrections of the right tap, saturated to -128..127
    genvar index;
    generate
        for (index = 0; index < 4; index = index + 1) begin : g_adjust
            reg  [7:0] gain_step;
            reg  [7:0] offset_step;
            wire       apply = (state == APPLY) & (color == index);
            wire       down = apply & step_down;
            wire       up = apply & step_up;

            always @(posedge clk) begin
                if (!rst_n) begin
                    gain_step <= 8'd0;
                    offset_step <= 8'd0;
                end else begin
                    if (bright & down & (gain_step != 8'h80))
                        gain_step <= gain_step - 8'd1;
                    if (bright & up & (gain_step != 8'h7F))
                        gain_step <= gain_step + 8'd1;
                    if (!bright & down & (offset_step != 8'h80))
                        offset_step <= offset_step - 8'd1;
                    if (!bright & up & (offset_step != 8'h7F))
                        offset_step <= offset_step + 8'd1;
                end
            end

            assign gain_adj[8*index +: 8] = gain_step;
            assign offset_adj[8*index +: 8] = offset_step;
        end
    endgenerate

endmodule
