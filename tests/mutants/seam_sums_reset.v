module seam_sums_reset_proof (
    input  wire        clk,
    input  wire        rst_n,
    input  wire        scan_en,
    input  wire [7:0]  word_address,
    input  wire        word_read,
    input  wire [3:0]  word_write,
    input  wire [59:0] word_data,
    input  wire [12:0] word_line,
    input  wire        frame_start,
    input  wire [12:0] closing_line
);

    wire [103:0] gold_sums;
    wire [103:0] gate_sums;
    wire         gold_done;
    wire         gate_done;

    dms_seam_sums #(
        .FIRST_WORD   (0),
        .FIRST_COLUMN (0),
        .REVERSE      (1)
    ) gold (
        .clk          (clk),
        .rst_n        (rst_n),
        .scan_en      (scan_en),
        .word_address (word_address),
        .word_read    (word_read),
        .word_write   (word_write),
        .word_data    (word_data),
        .word_line    (word_line),
        .frame_start  (frame_start),
        .closing_line (closing_line),
        .sums         (gold_sums),
        .done         (gold_done)
    );

    dms_seam_sums_mutant #(
        .FIRST_WORD   (0),
        .FIRST_COLUMN (0),
        .REVERSE      (1)
    ) gate (
        .clk          (clk),
        .rst_n        (rst_n),
        .scan_en      (scan_en),
        .word_address (word_address),
        .word_read    (word_read),
        .word_write   (word_write),
        .word_data    (word_data),
        .word_line    (word_line),
        .frame_start  (frame_start),
        .closing_line (closing_line),
        .sums         (gate_sums),
        .done         (gate_done)
    );

    // a frame start since the last reset has cleared both copies
    reg started;

    always @(posedge clk)
        started <= rst_n & (started | frame_start);

    always @(*) begin
        assert (gold_done == gate_done);
        assert (!gold_done | started);
        assert (!started | (gold_sums == gate_sums));
    end

endmodule
