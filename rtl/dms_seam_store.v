module dms_seam_store #(
    parameter FIRST_WORD = 0
) (
    input  wire         clk,
    input  wire         rst_n,
    input  wire         scan_en,
    input  wire         producer_busy,

    input  wire [7:0]   word_address,
    input  wire         word_read,
    input  wire [3:0]   word_write,
    input  wire [59:0]  word_data,
    input  wire [12:0]  word_line,
    input  wire         word_frame,

    input  wire [12:0]  request_line,
    input  wire         request_frame,
    output reg  [119:0] seam_data,
    output reg          seam_hit,
    output reg          seam_error,
    output reg          seam_error_frame
);

    // input register
    wire first_word = word_address == FIRST_WORD;
    wire second_word = word_address == FIRST_WORD + 1;
    wire take = word_read & (|word_write) & (first_word | second_word);

    reg        in_valid;
    reg        in_high;
    reg [11:0] in_pixel;
    reg [13:0] in_tag;
    wire       in_clk;

    always @(posedge clk) begin
        if (!rst_n)
            in_valid <= 1'b0;
        else
            in_valid <= take;
    end

    dms_clock_gate u_in_gate (
        .clk         (clk),
        .enable      (take),
        .test_enable (scan_en),
        .gated_clk   (in_clk)
    );

    // lower column is pixel 4 of the first word, higher column pixel 0 of the second
    always @(posedge in_clk) begin
        in_high <= second_word;
        in_pixel <= second_word ? word_data[11:0] : word_data[59:48];
        in_tag <= {word_frame, word_line};
    end

    // six lines in write order, newest at position 0
    // lines arrive in sequence across frame ends too, so the position of line
    // L alone places lines L-4 to L and only the three newest tags are needed
    reg  [13:0] tag0;
    reg  [13:0] tag1;
    reg  [13:0] tag2;
    reg  [5:0]  low_valid;
    reg  [5:0]  high_valid;
    wire [71:0] low_data;
    wire [71:0] high_data;
    wire        new_line = in_valid & (!(low_valid[0] | high_valid[0]) | (in_tag != tag0));
    wire        shift_clk;
    wire        tag_clk;

    // lines of a frame that a tap reset cut short would read as a producer
    // running ahead, so the ring is emptied while the producer is in reset
    always @(posedge clk) begin
        if (!rst_n | producer_busy) begin
            low_valid <= 6'd0;
            high_valid <= 6'd0;
        end else if (new_line) begin
            low_valid <= {low_valid[4:0], !in_high};
            high_valid <= {high_valid[4:0], in_high};
        end else if (in_valid) begin
            low_valid[0] <= low_valid[0] | !in_high;
            high_valid[0] <= high_valid[0] | in_high;
        end
    end

    dms_clock_gate u_shift_gate (
        .clk         (clk),
        .enable      (new_line),
        .test_enable (scan_en),
        .gated_clk   (shift_clk)
    );

    dms_clock_gate u_tag_gate (
        .clk         (clk),
        .enable      (new_line),
        .test_enable (scan_en),
        .gated_clk   (tag_clk)
    );

    always @(posedge tag_clk) begin
        tag0 <= in_tag;
    end

    always @(posedge shift_clk) begin
        tag1 <= tag0;
        tag2 <= tag1;
    end

    // position 0 takes the halves, the others take the line before them
    reg  [11:0] newest_low;
    reg  [11:0] newest_high;
    wire        low_clk;
    wire        high_clk;

    dms_clock_gate u_low_gate (
        .clk         (clk),
        .enable      (in_valid & !in_high),
        .test_enable (scan_en),
        .gated_clk   (low_clk)
    );

    dms_clock_gate u_high_gate (
        .clk         (clk),
        .enable      (in_valid & in_high),
        .test_enable (scan_en),
        .gated_clk   (high_clk)
    );

    always @(posedge low_clk) begin
        newest_low <= in_pixel;
    end

    always @(posedge high_clk) begin
        newest_high <= in_pixel;
    end

    assign low_data[11:0] = newest_low;
    assign high_data[11:0] = newest_high;

    genvar position;
    generate
        for (position = 1; position < 6; position = position + 1) begin : g_position
            reg [11:0] low;
            reg [11:0] high;

            always @(posedge shift_clk) begin
                low <= low_data[12*position - 12 +: 12];
                high <= high_data[12*position - 12 +: 12];
            end

            assign low_data[12*position +: 12] = low;
            assign high_data[12*position +: 12] = high;
        end
    endgenerate

    // line L at position 0 or 1 gives lines L-4..L at positions 4..0 or 5..1
    wire [13:0] request = {request_frame, request_line};
    wire [2:0]  written = low_valid[2:0] | high_valid[2:0];
    wire        at_first = written[0] & (tag0 == request);
    wire        at_second = written[1] & (tag1 == request);
    wire        at_third = written[2] & (tag2 == request);
    wire        request_low = request_line[12:2] == 11'd0;

    wire [4:0]   present;
    wire [119:0] lookup_data;

    genvar row;
    generate
        for (row = 0; row < 5; row = row + 1) begin : g_row
            localparam [2:0] MISSING = 4 - row;
            wire negative = request_low & ({1'b0, request_line[1:0]} < MISSING);
            wire near_present = low_valid[4 - row] & high_valid[4 - row];
            wire far_present = low_valid[5 - row] & high_valid[5 - row];

            assign present[row] = negative | (at_first ? near_present : far_present);
            assign lookup_data[24*row +: 12] = at_first ? low_data[12*(4 - row) +: 12] : low_data[12*(5 - row) +: 12];
            assign lookup_data[24*row + 12 +: 12] = at_first ? high_data[12*(4 - row) +: 12] : high_data[12*(5 - row) +: 12];
        end
    endgenerate

    // neighbor two or more lines past L
    // an entry of the other frame parity is older when its line is higher
    wire newest_same_frame = tag0[13] == request_frame;
    wire newest_ahead = newest_same_frame ? (tag0[12:0] > request_line) : (tag0[12:0] < request_line);
    wire ran_ahead = at_third | (!at_first & !at_second & newest_ahead & written[0]);

    always @(posedge clk) begin
        seam_data <= lookup_data;
        seam_error_frame <= request_frame;
    end

    always @(posedge clk) begin
        if (!rst_n) begin
            seam_hit <= 1'b0;
            seam_error <= 1'b0;
        end else begin
            seam_hit <= (at_first | at_second) & (&present);
            seam_error <= !request_low & ran_ahead;
        end
    end

endmodule
