module dms_tap #(
    parameter FIFO_DEPTH = 14
) (
    input  wire         clk_core,
    input  wire         clk_tap,
    input  wire         rst_core_n,
    input  wire         scan_en,
    input  wire [7:0]   scan_in,
    output wire [7:0]   scan_out,

    input  wire         link_rst_n,
    input  wire [95:0]  link_data,
    input  wire         link_valid,
    input  wire         link_sof,
    input  wire         link_sol,
    input  wire         link_eof,

    output wire [7:0]   lb_addr,
    output wire         lb_rd,
    output wire [3:0]   lb_we,
    output wire [59:0]  lb_wdata,
    output wire [12:0]  lb_line,
    output wire         lb_frame,
    input  wire [239:0] lb_rdata,

    output wire [71:0]  px_data,
    output wire         px_valid,
    input  wire         px_ready,
    output wire         px_sof,
    output wire         px_eol,

    output wire [12:0]  seam_w_line,
    output wire         seam_w_frame,
    input  wire [119:0] seam_w_data,
    input  wire         seam_w_hit,
    input  wire         seam_w_invalid,
    output wire [12:0]  seam_e_line,
    output wire         seam_e_frame,
    input  wire [119:0] seam_e_data,
    input  wire         seam_e_hit,
    input  wire         seam_e_invalid,

    input  wire [47:0]  cfg_gain,
    input  wire [47:0]  cfg_offset,
    input  wire [1:0]   cfg_phase,
    input  wire         cfg_load,
    input  wire [31:0]  cfg_gain_adj,
    input  wire [31:0]  cfg_offset_adj,
    input  wire         cfg_hwm_clear,
    input  wire         cfg_reverse,

    output wire         stat_loaded,
    output wire         stat_sof,
    output wire [4:0]   stat_hwm,
    output wire         stat_overflow,
    output wire         stat_short,
    output wire         stat_long,
    output wire         stat_sync,
    output wire         stat_seam_bad,
    output reg          stat_busy
);

    // eight read words hold the window's lag behind the packer for a neighbor
    // up to about 15 cycles late at a seam before the FIFO read must stop
    localparam READ_BUFFER_DEPTH = 8;

    assign scan_out = 8'd0;

    // resets
    wire link_reset_n;
    wire tap_reset_n;

    dms_reset_sync u_reset_link (
        .clk       (clk_tap),
        .rst_in_n  (link_rst_n),
        .rst_out_n (link_reset_n)
    );

    dms_reset_sync u_reset_tap (
        .clk       (clk_core),
        .rst_in_n  (link_rst_n),
        .rst_out_n (tap_reset_n)
    );

    wire core_reset_n = rst_core_n & tap_reset_n;

    always @(posedge clk_core)
        stat_busy <= !core_reset_n;

    // ingress
    wire        front_advance;
    wire        pair_valid;
    wire [23:0] pair_pixels;
    wire [3:0]  pair_sites;
    wire        pair_line_start;
    wire        pair_frame_start;
    wire        pair_load;
    wire [12:0] pair_line;
    wire        pair_frame;
    wire [1:0]  pair_phase;

    // the strap fans out over the whole window, so it gets a register of its own
    reg reverse;

    always @(posedge clk_core) begin
        reverse <= cfg_reverse;
    end

    dms_tap_fifo #(
        .FIFO_DEPTH (FIFO_DEPTH)
    ) u_fifo (
        .clk_tap          (clk_tap),
        .link_rst_n       (link_reset_n),
        .link_data        (link_data),
        .link_valid       (link_valid),
        .link_sof         (link_sof),
        .link_sol         (link_sol),
        .link_eof         (link_eof),
        .clk_core         (clk_core),
        .rst_n            (core_reset_n),
        .config_rst_n     (rst_core_n),
        .scan_en          (scan_en),
        .cfg_reverse      (reverse),
        .cfg_phase        (cfg_phase),
        .cfg_load         (cfg_load),
        .cfg_hwm_clear    (cfg_hwm_clear),
        .advance          (front_advance),
        .pair_valid       (pair_valid),
        .pair_pixels      (pair_pixels),
        .pair_sites       (pair_sites),
        .pair_line_start  (pair_line_start),
        .pair_frame_start (pair_frame_start),
        .pair_load        (pair_load),
        .pair_line        (pair_line),
        .pair_frame       (pair_frame),
        .pair_phase       (pair_phase),
        .stat_sof         (stat_sof),
        .stat_overflow    (stat_overflow),
        .stat_short       (stat_short),
        .stat_long        (stat_long),
        .stat_sync        (stat_sync),
        .stat_hwm         (stat_hwm),
        .stat_seam_bad    (stat_seam_bad)
    );

    // gain and offset
    wire        gained_valid;
    wire [23:0] gained_pixels;
    wire [16:0] gained_tag;

    dms_tap_gain u_gain (
        .clk            (clk_core),
        .rst_n          (core_reset_n),
        .config_rst_n   (rst_core_n),
        .scan_en        (scan_en),
        .advance        (front_advance),
        .cfg_gain       (cfg_gain),
        .cfg_offset     (cfg_offset),
        .cfg_gain_adj   (cfg_gain_adj),
        .cfg_offset_adj (cfg_offset_adj),
        .in_valid       (pair_valid),
        .in_pixels      (pair_pixels),
        .in_sites       (pair_sites),
        .in_frame_start (pair_frame_start),
        .in_load        (pair_load),
        .in_tag         ({pair_line_start, pair_phase, pair_frame, pair_line}),
        .out_valid      (gained_valid),
        .out_pixels     (gained_pixels),
        .out_tag        (gained_tag),
        .stat_loaded    (stat_loaded)
    );

    // line buffer
    wire         head_valid;
    wire [299:0] head_columns;
    wire [12:0]  head_line;
    wire         head_frame;
    wire [1:0]   head_phase;
    wire         head_pop;

    dms_tap_linebuf #(
        .BUFFER_DEPTH (READ_BUFFER_DEPTH)
    ) u_linebuf (
        .clk           (clk_core),
        .rst_n         (core_reset_n),
        .scan_en       (scan_en),
        .cfg_reverse   (reverse),
        .advance       (front_advance),
        .in_valid      (gained_valid),
        .in_pixels     (gained_pixels),
        .in_line_start (gained_tag[16]),
        .in_line       (gained_tag[12:0]),
        .in_frame      (gained_tag[13]),
        .in_phase      (gained_tag[15:14]),
        .lb_addr       (lb_addr),
        .lb_rd         (lb_rd),
        .lb_we         (lb_we),
        .lb_wdata      (lb_wdata),
        .lb_line       (lb_line),
        .lb_frame      (lb_frame),
        .lb_rdata      (lb_rdata),
        .pop           (head_pop),
        .head_valid    (head_valid),
        .head_columns  (head_columns),
        .head_line     (head_line),
        .head_frame    (head_frame),
        .head_phase    (head_phase)
    );

    // window
    wire         back_advance;
    wire         window_valid;
    wire [359:0] window;
    wire [1:0]   window_site0;
    wire [1:0]   window_site1;
    wire         window_sof;
    wire         window_eol;

    dms_tap_window u_window (
        .clk            (clk_core),
        .rst_n          (core_reset_n),
        .scan_en        (scan_en),
        .cfg_reverse    (reverse),
        .advance        (back_advance),
        .head_valid     (head_valid),
        .head_columns   (head_columns),
        .head_line      (head_line),
        .head_frame     (head_frame),
        .head_phase     (head_phase),
        .pop            (head_pop),
        .front_line     (pair_line),
        .front_frame    (pair_frame),
        .seam_w_line    (seam_w_line),
        .seam_w_frame   (seam_w_frame),
        .seam_w_data    (seam_w_data),
        .seam_w_hit     (seam_w_hit),
        .seam_w_invalid (seam_w_invalid),
        .seam_e_line    (seam_e_line),
        .seam_e_frame   (seam_e_frame),
        .seam_e_data    (seam_e_data),
        .seam_e_hit     (seam_e_hit),
        .seam_e_invalid (seam_e_invalid),
        .window_valid   (window_valid),
        .window         (window),
        .window_site0   (window_site0),
        .window_site1   (window_site1),
        .window_sof     (window_sof),
        .window_eol     (window_eol)
    );

    // demosaic
    wire        rgb_valid;
    wire [35:0] rgb0;
    wire [35:0] rgb1;
    wire [1:0]  rgb_tag;

    dms_tap_demosaic #(
        .TAG_WIDTH (2)
    ) u_demosaic (
        .clk       (clk_core),
        .scan_en   (scan_en),
        .rst_n     (core_reset_n),
        .advance   (back_advance),
        .in_valid  (window_valid),
        .window    (window),
        .site0     (window_site0),
        .site1     (window_site1),
        .in_tag    ({window_eol, window_sof}),
        .out_valid (rgb_valid),
        .rgb0      (rgb0),
        .rgb1      (rgb1),
        .out_tag   (rgb_tag)
    );

    // pixel output
    dms_tap_output u_output (
        .clk         (clk_core),
        .rst_n       (core_reset_n),
        .scan_en     (scan_en),
        .cfg_reverse (reverse),
        .advance     (back_advance),
        .in_valid    (rgb_valid),
        .in_rgb0     (rgb0),
        .in_rgb1     (rgb1),
        .in_sof      (rgb_tag[0]),
        .in_eol      (rgb_tag[1]),
        .px_data     (px_data),
        .px_valid    (px_valid),
        .px_ready    (px_ready),
        .px_sof      (px_sof),
        .px_eol      (px_eol)
    );

endmodule
