module dms_seam_sums #(
    parameter FIRST_WORD = 0,
    parameter FIRST_COLUMN = 0,
    parameter REVERSE = 0
) (
    input  wire         clk,
    input  wire         rst_n,
    input  wire         scan_en,

    input  wire [7:0]   word_address,
    input  wire         word_read,
    input  wire [3:0]   word_write,
    input  wire [59:0]  word_data,
    input  wire [12:0]  word_line,
    input  wire         frame_start,
    input  wire [12:0]  closing_line,

    output wire [103:0] sums,
    output reg          done
);

    // the second shared word in stream order closes the frame's sums
    localparam CLOSING_WORD = REVERSE ? FIRST_WORD : FIRST_WORD + 1;

    reg  open;
    wire second_word = word_address == FIRST_WORD + 1;
    wire shared = (word_address == FIRST_WORD) | second_word;
    wire take = word_read & (|word_write) & shared & (open | frame_start);
    wire closing = take & (word_address == CLOSING_WORD) & (word_line == closing_line);

    always @(posedge clk) begin
        if (!rst_n)
            open <= 1'b0;
        else if (frame_start)
            open <= 1'b1;
        else if (closing)
            open <= 1'b0;
    end

    // shared pixels by column parity, FIRST_COLUMN must be even
    reg [35:0] first_even;
    reg [35:0] first_odd;
    reg [35:0] second_even;
    reg [35:0] second_odd;
    integer    pixel;
    integer    column;
    integer    even_slot;
    integer    odd_slot;

    always @(*) begin
        first_even = 36'd0;
        first_odd = 36'd0;
        second_even = 36'd0;
        second_odd = 36'd0;
        even_slot = 0;
        odd_slot = 0;
        for (pixel = 0; pixel < 5; pixel = pixel + 1) begin
            column = 5 * FIRST_WORD + pixel;
            if (column >= FIRST_COLUMN && column < FIRST_COLUMN + 8) begin
                if (column % 2 == 0) begin
                    first_even[12*even_slot +: 12] = word_data[12*pixel +: 12];
                    even_slot = even_slot + 1;
                end else begin
                    first_odd[12*odd_slot +: 12] = word_data[12*pixel +: 12];
                    odd_slot = odd_slot + 1;
                end
            end
        end
        even_slot = 0;
        odd_slot = 0;
        for (pixel = 0; pixel < 5; pixel = pixel + 1) begin
            column = 5 * (FIRST_WORD + 1) + pixel;
            if (column >= FIRST_COLUMN && column < FIRST_COLUMN + 8) begin
                if (column % 2 == 0) begin
                    second_even[12*even_slot +: 12] = word_data[12*pixel +: 12];
                    even_slot = even_slot + 1;
                end else begin
                    second_odd[12*odd_slot +: 12] = word_data[12*pixel +: 12];
                    odd_slot = odd_slot + 1;
                end
            end
        end
    end

    wire [35:0] even_terms = second_word ? second_even : first_even;
    wire [35:0] odd_terms = second_word ? second_odd : first_odd;

    // three terms each, reduced to two before the register
    reg        word_valid;
    reg        word_odd_line;
    reg [11:0] even_save;
    reg [11:0] even_carry;
    reg [11:0] odd_save;
    reg [11:0] odd_carry;
    wire       word_clk;

    always @(posedge clk) begin
        if (!rst_n)
            word_valid <= 1'b0;
        else
            word_valid <= take;
    end

    dms_clock_gate u_word_gate (
        .clk         (clk),
        .enable      (take),
        .test_enable (scan_en),
        .gated_clk   (word_clk)
    );

    always @(posedge word_clk) begin
        word_odd_line <= word_line[0];
        even_save <= even_terms[11:0] ^ even_terms[23:12] ^ even_terms[35:24];
        even_carry <= (even_terms[11:0] & even_terms[23:12]) | (even_terms[11:0] & even_terms[35:24]) | (even_terms[23:12] & even_terms[35:24]);
        odd_save <= odd_terms[11:0] ^ odd_terms[23:12] ^ odd_terms[35:24];
        odd_carry <= (odd_terms[11:0] & odd_terms[23:12]) | (odd_terms[11:0] & odd_terms[35:24]) | (odd_terms[23:12] & odd_terms[35:24]);
    end

    reg        part_valid;
    reg        part_odd_line;
    reg [13:0] even_sum;
    reg [13:0] odd_sum;

    always @(posedge clk) begin
        if (!rst_n)
            part_valid <= 1'b0;
        else
            part_valid <= word_valid;
    end

    wire part_clk;

    dms_clock_gate u_part_gate (
        .clk         (clk),
        .enable      (word_valid),
        .test_enable (scan_en),
        .gated_clk   (part_clk)
    );

    always @(posedge part_clk) begin
        part_odd_line <= word_odd_line;
        even_sum <= {2'b00, even_save} + {1'b0, even_carry, 1'b0};
        odd_sum <= {2'b00, odd_save} + {1'b0, odd_carry, 1'b0};
    end

    // sums by line and column parity
    // each sum is a low half with a registered carry into its high half, so
    // done waits for the last carry
    reg [3:0] closing_delay;

    always @(posedge clk) begin
        if (!rst_n | frame_start) begin
            closing_delay <= 4'd0;
            done <= 1'b0;
        end else begin
            closing_delay <= {closing_delay[2:0], closing};
            if (closing_delay[3])
                done <= 1'b1;
        end
    end

    wire clear = !rst_n | frame_start;

    genvar index;
    generate
        for (index = 0; index < 4; index = index + 1) begin : g_sum
            reg  [13:0] sum_low;
            reg  [11:0] sum_high;
            reg         carry;
            wire [13:0] addend = (index % 2 == 1) ? odd_sum : even_sum;
            wire        selected = part_valid & (part_odd_line == (index >= 2));
            wire [14:0] low_next = {1'b0, sum_low} + {1'b0, addend};
            wire        low_clk;
            wire        high_clk;

            dms_clock_gate u_low_gate (
                .clk         (clk),
                .enable      (selected | clear),
                .test_enable (scan_en),
                .gated_clk   (low_clk)
            );

            dms_clock_gate u_high_gate (
                .clk         (clk),
                .enable      (carry | clear),
                .test_enable (scan_en),
                .gated_clk   (high_clk)
            );

            always @(posedge low_clk) begin
                if (clear)
                    sum_low <= 14'd0;
                else
                    sum_low <= low_next[13:0];
            end

            always @(posedge high_clk) begin
                if (clear)
                    sum_high <= 12'd0;
                else
                    sum_high <= sum_high + 12'd1;
            end

            always @(posedge clk) begin
                if (clear)
                    carry <= 1'b0;
                else
                    carry <= selected & low_next[14];
            end

            assign sums[26*index +: 26] = {sum_high, sum_low};
        end
    endgenerate

endmodule
