module dms_tap_fifo #(
    parameter FIFO_DEPTH = 16
) (
    input  wire        clk_tap,
    input  wire        link_rst_n,
    input  wire [95:0] link_data,
    input  wire        link_valid,
    input  wire        link_sof,
    input  wire        link_sol,
    input  wire        link_eof,
    input  wire        clk_core,
    input  wire        rst_n,
    input  wire        config_rst_n,
    input  wire        scan_en,
    input  wire        cfg_reverse,
    input  wire [1:0]  cfg_phase,
    input  wire        cfg_load,
    input  wire        cfg_hwm_clear,
    input  wire        advance,
    output wire        pair_valid,
    output wire [23:0] pair_pixels,
    output wire [3:0]  pair_sites,
    output wire        pair_line_start,
    output wire        pair_frame_start,
    output wire        pair_load,
    output wire [12:0] pair_line,
    output wire        pair_frame,
    output wire [1:0]  pair_phase,
    output wire        stat_sof,
    output reg         stat_overflow,
    output wire        stat_short,
    output wire        stat_long,
    output wire        stat_sync,
    output reg  [4:0]  stat_hwm,
    output reg         stat_seam_bad
);

    // pointers count modulo twice the depth, and the Gray code is the middle
    // part of a reflected Gray code, so the wrap also changes one bit
    localparam POINTER_RANGE = 2 * FIFO_DEPTH;
    localparam POINTER_WIDTH = $clog2(POINTER_RANGE);
    localparam GRAY_OFFSET = ((1 << POINTER_WIDTH) - POINTER_RANGE) / 2;
    localparam INDEX_WIDTH = $clog2(FIFO_DEPTH);
    localparam WORD_WIDTH = 100;
    localparam integer LAST_INDEX = FIFO_DEPTH - 1;
    localparam integer LAST_POINTER = POINTER_RANGE - 1;

    function [POINTER_WIDTH-1:0] to_gray;
        input [POINTER_WIDTH-1:0] value;
        reg [POINTER_WIDTH-1:0] shifted;
        begin
            shifted = value + GRAY_OFFSET[POINTER_WIDTH-1:0];
            to_gray = shifted ^ (shifted >> 1);
        end
    endfunction

    function [POINTER_WIDTH-1:0] from_gray;
        input [POINTER_WIDTH-1:0] gray;
        reg [POINTER_WIDTH-1:0] binary;
        integer bit_index;
        begin
            binary[POINTER_WIDTH-1] = gray[POINTER_WIDTH-1];
            for (bit_index = POINTER_WIDTH - 2; bit_index >= 0; bit_index = bit_index - 1)
                binary[bit_index] = binary[bit_index + 1] ^ gray[bit_index];
            from_gray = binary - GRAY_OFFSET[POINTER_WIDTH-1:0];
        end
    endfunction

    function [POINTER_WIDTH-1:0] next_pointer;
        input [POINTER_WIDTH-1:0] value;
        begin
            if (value == LAST_POINTER[POINTER_WIDTH-1:0])
                next_pointer = {POINTER_WIDTH{1'b0}};
            else
                next_pointer = value + 1'b1;
        end
    endfunction

    function [INDEX_WIDTH-1:0] next_index;
        input [INDEX_WIDTH-1:0] value;
        begin
            if (value == LAST_INDEX[INDEX_WIDTH-1:0])
                next_index = {INDEX_WIDTH{1'b0}};
            else
                next_index = value + 1'b1;
        end
    endfunction

    function [POINTER_WIDTH:0] distance;
        input [POINTER_WIDTH-1:0] ahead;
        input [POINTER_WIDTH-1:0] behind;
        reg [POINTER_WIDTH:0] difference;
        begin
            difference = {1'b0, ahead} - {1'b0, behind};
            if (difference[POINTER_WIDTH])
                distance = difference + POINTER_RANGE[POINTER_WIDTH:0];
            else
                distance = difference;
        end
    endfunction

    // link port registers
    reg [95:0] port_data;
    reg        port_sof;
    reg        port_sol;
    reg        port_eof;
    reg        port_valid;

    always @(posedge clk_tap) begin
        port_data <= link_data;
        port_sof <= link_sof;
        port_sol <= link_sol;
        port_eof <= link_eof;
    end

    always @(posedge clk_tap) begin
        if (!link_rst_n)
            port_valid <= 1'b0;
        else
            port_valid <= link_valid;
    end

    // write side
    reg  [POINTER_WIDTH-1:0] write_pointer;
    reg  [INDEX_WIDTH-1:0]   write_index;
    reg  [POINTER_WIDTH-1:0] write_gray;
    reg  [POINTER_WIDTH-1:0] read_gray;
    reg                      dropping;
    reg                      marker_pending;
    reg                      overflow_toggle;
    wire [POINTER_WIDTH-1:0] read_gray_tap;

    dms_sync #(
        .WIDTH (POINTER_WIDTH)
    ) u_sync_read_pointer (
        .clk (clk_tap),
        .d   (read_gray),
        .q   (read_gray_tap)
    );

    wire [POINTER_WIDTH:0] write_occupancy = distance(write_pointer, from_gray(read_gray_tap));
    wire full = (write_occupancy >= FIFO_DEPTH[POINTER_WIDTH:0]);
    wire port_start = port_sol | port_sof;
    wire port_blocked = dropping & !port_start;
    wire write_word = port_valid & !port_blocked & !full;
    wire overflow_start = port_valid & !port_blocked & full & !dropping;

    // a marker entry follows the last word before a drop as soon as there is
    // room, so that the read side pads the cut line while the link still sends
    // it. Padding at the next sol would let the next line overflow as well.
    wire write_marker = marker_pending & !full & !write_word;
    wire write_enable = write_word | write_marker;
    wire [WORD_WIDTH-1:0] write_data = write_marker ? {1'b1, 99'd0} : {1'b0, port_eof, port_sol, port_sof, port_data};

    always @(posedge clk_tap) begin
        if (!link_rst_n) begin
            write_pointer <= {POINTER_WIDTH{1'b0}};
            write_index <= {INDEX_WIDTH{1'b0}};
            write_gray <= to_gray({POINTER_WIDTH{1'b0}});
            dropping <= 1'b0;
            marker_pending <= 1'b0;
            overflow_toggle <= 1'b0;
        end else begin
            if (write_enable) begin
                write_pointer <= next_pointer(write_pointer);
                write_index <= next_index(write_index);
                write_gray <= to_gray(next_pointer(write_pointer));
            end
            if (write_word)
                dropping <= 1'b0;
            else if (port_valid & !port_blocked & full)
                dropping <= 1'b1;
            if (write_enable)
                marker_pending <= 1'b0;
            else if (overflow_start)
                marker_pending <= 1'b1;
            if (overflow_start)
                overflow_toggle <= !overflow_toggle;
        end
    end

    // entries
    wire [WORD_WIDTH*FIFO_DEPTH-1:0] entry_words;

    genvar entry;
    generate
        for (entry = 0; entry < FIFO_DEPTH; entry = entry + 1) begin : g_entry
            wire             clk_entry;
            reg [WORD_WIDTH-1:0] word;

            dms_clock_gate u_gate (
                .clk         (clk_tap),
                .enable      (write_enable & (write_index == entry)),
                .test_enable (scan_en),
                .gated_clk   (clk_entry)
            );

            always @(posedge clk_entry)
                word <= write_data;

            assign entry_words[WORD_WIDTH*entry +: WORD_WIDTH] = word;
        end
    endgenerate

    // read side pointers
    reg  [POINTER_WIDTH-1:0] read_pointer;
    reg  [INDEX_WIDTH-1:0]   read_index;
    reg  [POINTER_WIDTH-1:0] write_pointer_core;
    wire [POINTER_WIDTH-1:0] write_gray_core;
    wire                     pop;

    dms_sync #(
        .WIDTH (POINTER_WIDTH)
    ) u_sync_write_pointer (
        .clk (clk_core),
        .d   (write_gray),
        .q   (write_gray_core)
    );

    always @(posedge clk_core)
        write_pointer_core <= from_gray(write_gray_core);

    wire [POINTER_WIDTH:0] occupancy = distance(write_pointer_core, read_pointer);
    wire head_valid = (occupancy != 0);
    wire [WORD_WIDTH-1:0] head_word = entry_words[WORD_WIDTH*read_index +: WORD_WIDTH];

    always @(posedge clk_core) begin
        if (!rst_n) begin
            read_pointer <= {POINTER_WIDTH{1'b0}};
            read_index <= {INDEX_WIDTH{1'b0}};
            read_gray <= to_gray({POINTER_WIDTH{1'b0}});
        end else if (pop) begin
            read_pointer <= next_pointer(read_pointer);
            read_index <= next_index(read_index);
            read_gray <= to_gray(next_pointer(read_pointer));
        end
    end

    // high-water mark
    always @(posedge clk_core) begin
        if (!rst_n | cfg_hwm_clear)
            stat_hwm <= 5'd0;
        else if (occupancy[4:0] > stat_hwm)
            stat_hwm <= occupancy[4:0];
    end

    // overflow event into clk_core
    wire overflow_toggle_core;
    reg  overflow_toggle_seen;

    dms_sync #(
        .WIDTH (1)
    ) u_sync_overflow (
        .clk (clk_core),
        .d   (overflow_toggle),
        .q   (overflow_toggle_core)
    );

    always @(posedge clk_core)
        overflow_toggle_seen <= overflow_toggle_core;

    wire overflow_event = rst_n & (overflow_toggle_core ^ overflow_toggle_seen);

    always @(posedge clk_core)
        stat_overflow <= overflow_event;

    // line framing
    wire frame_start_event;
    wire error_event;

    dms_tap_framer u_framer (
        .clk              (clk_core),
        .rst_n            (rst_n),
        .config_rst_n     (config_rst_n),
        .scan_en          (scan_en),
        .cfg_reverse      (cfg_reverse),
        .cfg_phase        (cfg_phase),
        .cfg_load         (cfg_load),
        .advance          (advance),
        .head_valid       (head_valid),
        .head_word        (head_word),
        .pop              (pop),
        .pair_valid       (pair_valid),
        .pair_pixels      (pair_pixels),
        .pair_sites       (pair_sites),
        .pair_line_start  (pair_line_start),
        .pair_frame_start (pair_frame_start),
        .pair_load        (pair_load),
        .pair_line        (pair_line),
        .pair_frame       (pair_frame),
        .pair_phase       (pair_phase),
        .frame_start      (frame_start_event),
        .line_error       (error_event),
        .stat_sof         (stat_sof),
        .stat_short       (stat_short),
        .stat_long        (stat_long),
        .stat_sync        (stat_sync)
    );

    // the framer reads a drop's marker entry in the frame whose words the
    // overflow dropped, so the marker marks that frame, even where the
    // overflow event reached clk_core before the frame's start
    wire marker_taken = pop & head_word[WORD_WIDTH-1];

    // a sync error found at a frame start belongs to the frame that ended,
    // so only an overflow can mark the new frame in that cycle
    always @(posedge clk_core) begin
        if (!rst_n)
            stat_seam_bad <= 1'b1;
        else if (overflow_event | marker_taken | (error_event & !frame_start_event))
            stat_seam_bad <= 1'b1;
        else if (frame_start_event)
            stat_seam_bad <= 1'b0;
    end

endmodule
