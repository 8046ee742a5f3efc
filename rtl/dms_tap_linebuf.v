module dms_tap_linebuf #(
    parameter BUFFER_DEPTH = 8
) (
    input  wire         clk,
    input  wire         rst_n,
    input  wire         scan_en,
    input  wire         cfg_reverse,
    output wire         advance,
    input  wire         in_valid,
    input  wire [23:0]  in_pixels,
    input  wire         in_line_start,
    input  wire [12:0]  in_line,
    input  wire         in_frame,
    input  wire [1:0]   in_phase,
    output reg  [7:0]   lb_addr,
    output reg          lb_rd,
    output reg  [3:0]   lb_we,
    output reg  [59:0]  lb_wdata,
    output reg  [12:0]  lb_line,
    output reg          lb_frame,
    input  wire [239:0] lb_rdata,
    input  wire         pop,
    output wire         head_valid,
    output wire [299:0] head_columns,
    output wire [12:0]  head_line,
    output wire         head_frame,
    output wire [1:0]   head_phase
);

    // packing of five pixels in stream order
    reg  [2:0]  position;
    reg  [7:0]  word_index;
    reg  [47:0] partial;
    wire [2:0]  start_position = in_line_start ? 3'd0 : position;
    wire        step = advance & in_valid;
    wire        completes = (start_position == 3'd3) | (start_position == 3'd4);
    wire        issue = step & completes;
    wire [7:0]  start_index = in_line_start ? 8'd0 : word_index;

    reg [59:0] packed_word;
    reg [47:0] next_partial;

    always @(*) begin
        packed_word = {in_pixels[11:0], partial};
        next_partial = partial;
        case (start_position)
            3'd0: next_partial[23:0] = in_pixels;
            3'd1: next_partial[35:12] = in_pixels;
            3'd2: next_partial[47:24] = in_pixels;
            3'd3: packed_word = {in_pixels, partial[35:0]};
            default: next_partial[11:0] = in_pixels[23:12];
        endcase
    end

    always @(posedge clk) begin
        if (!rst_n) begin
            position <= 3'd0;
            word_index <= 8'd0;
        end else if (step) begin
            case (start_position)
                3'd3: position <= 3'd0;
                3'd4: position <= 3'd1;
                default: position <= start_position + 2'd2;
            endcase
            if (issue)
                word_index <= start_index + 1'b1;
            else
                word_index <= start_index;
        end
    end

    wire clk_partial;

    dms_clock_gate u_gate_partial (
        .clk         (clk),
        .enable      (step),
        .test_enable (scan_en),
        .gated_clk   (clk_partial)
    );

    always @(posedge clk_partial)
        partial <= next_partial;

    // line-buffer access
    reg [59:0] column_word;
    integer column;

    always @(*) begin
        for (column = 0; column < 5; column = column + 1) begin
            if (cfg_reverse)
                column_word[12*column +: 12] = packed_word[12*(4-column) +: 12];
            else
                column_word[12*column +: 12] = packed_word[12*column +: 12];
        end
    end

    reg [1:0] issue_phase;
    wire      clk_issue;

    dms_clock_gate u_gate_issue (
        .clk         (clk),
        .enable      (issue),
        .test_enable (scan_en),
        .gated_clk   (clk_issue)
    );

    always @(posedge clk_issue) begin
        lb_addr <= cfg_reverse ? ~start_index : start_index;
        lb_wdata <= column_word;
        lb_line <= in_line;
        lb_frame <= in_frame;
        issue_phase <= in_phase;
    end

    always @(posedge clk) begin
        if (!rst_n) begin
            lb_rd <= 1'b0;
            lb_we <= 4'd0;
        end else begin
            lb_rd <= issue;
            lb_we <= issue ? (4'd1 << in_line[1:0]) : 4'd0;
        end
    end

    // read words
    dms_tap_readbuf #(
        .DEPTH (BUFFER_DEPTH)
    ) u_readbuf (
        .clk          (clk),
        .rst_n        (rst_n),
        .scan_en      (scan_en),
        .cfg_reverse  (cfg_reverse),
        .issue        (issue),
        .advance      (advance),
        .lb_rd        (lb_rd),
        .lb_wdata     (lb_wdata),
        .lb_line      (lb_line),
        .lb_frame     (lb_frame),
        .issue_phase  (issue_phase),
        .lb_rdata     (lb_rdata),
        .pop          (pop),
        .head_valid   (head_valid),
        .head_columns (head_columns),
        .head_line    (head_line),
        .head_frame   (head_frame),
        .head_phase   (head_phase)
    );

endmodule
