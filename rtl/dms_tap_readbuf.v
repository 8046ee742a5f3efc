module dms_tap_readbuf #(
    parameter DEPTH = 8
) (
    input  wire         clk,
    input  wire         rst_n,
    input  wire         scan_en,
    input  wire         cfg_reverse,
    input  wire         issue,
    output wire         advance,
    input  wire         lb_rd,
    input  wire [59:0]  lb_wdata,
    input  wire [12:0]  lb_line,
    input  wire         lb_frame,
    input  wire [1:0]   issue_phase,
    input  wire [239:0] lb_rdata,
    input  wire         pop,
    output wire         head_valid,
    output wire [299:0] head_columns,
    output wire [12:0]  head_line,
    output wire         head_frame,
    output wire [1:0]   head_phase
);

    localparam INDEX_WIDTH = $clog2(DEPTH);
    localparam COUNT_WIDTH = $clog2(DEPTH + 1);
    localparam TAG_WIDTH = 76;
    localparam integer LAST_INDEX = DEPTH - 1;

    function [INDEX_WIDTH-1:0] next_index;
        input [INDEX_WIDTH-1:0] value;
        begin
            if (value == LAST_INDEX[INDEX_WIDTH-1:0])
                next_index = {INDEX_WIDTH{1'b0}};
            else
                next_index = value + 1'b1;
        end
    endfunction

    // an issued word holds its entry until the unpack stage takes it, so the
    // words still in flight through the SRAM always find room
    reg [COUNT_WIDTH-1:0] reserved;
    reg [COUNT_WIDTH-1:0] arrived;

    assign advance = (reserved < DEPTH);
    assign head_valid = (arrived != 0);

    always @(posedge clk) begin
        if (!rst_n)
            reserved <= {COUNT_WIDTH{1'b0}};
        else if (issue & !pop)
            reserved <= reserved + 1'b1;
        else if (pop & !issue)
            reserved <= reserved - 1'b1;
    end

    // read data returns two cycles after the SRAM edge
    reg       read_delay1;
    reg       read_delay2;
    reg [1:0] oldest_delay1;
    reg [1:0] oldest_delay2;

    always @(posedge clk) begin
        if (!rst_n) begin
            read_delay1 <= 1'b0;
            read_delay2 <= 1'b0;
        end else begin
            read_delay1 <= lb_rd;
            read_delay2 <= read_delay1;
        end
    end

    always @(posedge clk) begin
        oldest_delay1 <= lb_line[1:0];
        oldest_delay2 <= oldest_delay1;
    end

    // rows by age and pixels in stream order, arranged on the way in so
    // that the head needs only the entry multiplexer
    reg [239:0] read_rows;
    reg [59:0]  current_row;
    reg [1:0]   sram;
    integer row;
    integer column;

    always @(*) begin
        for (row = 0; row < 4; row = row + 1) begin
            sram = oldest_delay2 + row[1:0];
            for (column = 0; column < 5; column = column + 1) begin
                if (cfg_reverse)
                    read_rows[60*row + 12*column +: 12] = lb_rdata[60*sram + 12*(4-column) +: 12];
                else
                    read_rows[60*row + 12*column +: 12] = lb_rdata[60*sram + 12*column +: 12];
            end
        end
        for (column = 0; column < 5; column = column + 1) begin
            if (cfg_reverse)
                current_row[12*column +: 12] = lb_wdata[12*(4-column) +: 12];
            else
                current_row[12*column +: 12] = lb_wdata[12*column +: 12];
        end
    end

    always @(posedge clk) begin
        if (!rst_n)
            arrived <= {COUNT_WIDTH{1'b0}};
        else if (read_delay2 & !pop)
            arrived <= arrived + 1'b1;
        else if (pop & !read_delay2)
            arrived <= arrived - 1'b1;
    end

    reg [INDEX_WIDTH-1:0] tag_index;
    reg [INDEX_WIDTH-1:0] data_index;
    reg [INDEX_WIDTH-1:0] head_index;

    always @(posedge clk) begin
        if (!rst_n) begin
            tag_index <= {INDEX_WIDTH{1'b0}};
            data_index <= {INDEX_WIDTH{1'b0}};
            head_index <= {INDEX_WIDTH{1'b0}};
        end else begin
            if (lb_rd)
                tag_index <= next_index(tag_index);
            if (read_delay2)
                data_index <= next_index(data_index);
            if (pop)
                head_index <= next_index(head_index);
        end
    end

    // entries
    wire [TAG_WIDTH*DEPTH-1:0] entry_tags;
    wire [240*DEPTH-1:0]       entry_reads;

    genvar entry;
    generate
        for (entry = 0; entry < DEPTH; entry = entry + 1) begin : g_entry
            wire                 clk_tag;
            wire                 clk_read;
            reg  [TAG_WIDTH-1:0] tag;
            reg  [239:0]         read;

            dms_clock_gate u_gate_tag (
                .clk         (clk),
                .enable      (lb_rd & (tag_index == entry)),
                .test_enable (scan_en),
                .gated_clk   (clk_tag)
            );

            dms_clock_gate u_gate_read (
                .clk         (clk),
                .enable      (read_delay2 & (data_index == entry)),
                .test_enable (scan_en),
                .gated_clk   (clk_read)
            );

            always @(posedge clk_tag)
                tag <= {issue_phase, lb_frame, lb_line, current_row};

            always @(posedge clk_read)
                read <= read_rows;

            assign entry_tags[TAG_WIDTH*entry +: TAG_WIDTH] = tag;
            assign entry_reads[240*entry +: 240] = read;
        end
    endgenerate

    wire [TAG_WIDTH-1:0] tag = entry_tags[TAG_WIDTH*head_index +: TAG_WIDTH];
    wire [239:0]         read = entry_reads[240*head_index +: 240];
    wire [299:0]         rows = {tag[59:0], read};

    assign head_line = tag[72:60];
    assign head_frame = tag[73];
    assign head_phase = tag[75:74];

    genvar head_row;
    genvar head_column;
    generate
        for (head_row = 0; head_row < 5; head_row = head_row + 1) begin : g_row
            for (head_column = 0; head_column < 5; head_column = head_column + 1) begin : g_column
                assign head_columns[60*head_column + 12*head_row +: 12] = rows[60*head_row + 12*head_column +: 12];
            end
        end
    endgenerate

endmodule
