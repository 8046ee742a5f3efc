module dms_top (
    input  wire         clk_hi,
    input  wire         clk_lo,
    input  wire         clk_scan,
    input  wire         rst_n,
    input  wire         rate_sel,
    input  wire         test_mode,
    input  wire         scan_en,
    input  wire         clk_tap0,
    input  wire         rst_tap0_n,
    input  wire [95:0]  tap0_data,
    input  wire         tap0_valid,
    input  wire         tap0_sof,
    input  wire         tap0_sol,
    input  wire         tap0_eof,
    input  wire         clk_tap1,
    input  wire         rst_tap1_n,
    input  wire [95:0]  tap1_data,
    input  wire         tap1_valid,
    input  wire         tap1_sof,
    input  wire         tap1_sol,
    input  wire         tap1_eof,
    input  wire         clk_tap2,
    input  wire         rst_tap2_n,
    input  wire [95:0]  tap2_data,
    input  wire         tap2_valid,
    input  wire         tap2_sof,
    input  wire         tap2_sol,
    input  wire         tap2_eof,
    input  wire         clk_tap3,
    input  wire         rst_tap3_n,
    input  wire [95:0]  tap3_data,
    input  wire         tap3_valid,
    input  wire         tap3_sof,
    input  wire         tap3_sol,
    input  wire         tap3_eof,
    output wire [287:0] m_axis_tdata,
    output wire         m_axis_tvalid,
    input  wire         m_axis_tready,
    output wire         m_axis_tlast,
    output wire         m_axis_tuser,
    output wire [1:0]   m_axis_tid,

    output wire         clk_cfg_out,
    input  wire [11:0]  s_axil_awaddr,
    input  wire         s_axil_awvalid,
    output wire         s_axil_awready,
    input  wire [31:0]  s_axil_wdata,
    input  wire [3:0]   s_axil_wstrb,
    input  wire         s_axil_wvalid,
    output wire         s_axil_wready,
    output wire [1:0]   s_axil_bresp,
    output wire         s_axil_bvalid,
    input  wire         s_axil_bready,
    input  wire [11:0]  s_axil_araddr,
    input  wire         s_axil_arvalid,
    output wire         s_axil_arready,
    output wire [31:0]  s_axil_rdata,
    output wire [1:0]   s_axil_rresp,
    output wire         s_axil_rvalid,
    input  wire         s_axil_rready,
    output wire         irq,

    input  wire [42:0]  scan_in,
    output wire [42:0]  scan_out
);

    // clocks
    wire clk_hi_local;
    wire clk_lo_local;
    wire clk_core;
    wire clk_cfg;
    wire clk_tap_root0;
    wire clk_tap_root1;
    wire clk_tap_root2;
    wire clk_tap_root3;
    wire rst_hi_n;
    wire rst_lo_n;
    wire rst_sync_n;
    wire rst_core_n;
    wire rst_cfg_n;
    wire cfg_release_n;
    wire divider_clear;

    dms_clock_root u_clock_root (
        .clk_hi        (clk_hi),
        .clk_lo        (clk_lo),
        .clk_scan      (clk_scan),
        .clk_tap0      (clk_tap0),
        .clk_tap1      (clk_tap1),
        .clk_tap2      (clk_tap2),
        .clk_tap3      (clk_tap3),
        .test_mode     (test_mode),
        .rate_sel      (rate_sel),
        .rst_hi_n      (rst_hi_n),
        .rst_lo_n      (rst_lo_n),
        .divider_clear (divider_clear),
        .clk_hi_local  (clk_hi_local),
        .clk_lo_local  (clk_lo_local),
        .clk_core      (clk_core),
        .clk_cfg       (clk_cfg),
        .clk_cfg_out   (clk_cfg_out),
        .clk_tap_root0 (clk_tap_root0),
        .clk_tap_root1 (clk_tap_root1),
        .clk_tap_root2 (clk_tap_root2),
        .clk_tap_root3 (clk_tap_root3)
    );

    // resets
    dms_reset_sync u_reset_sync_hi (
        .clk       (clk_hi_local),
        .rst_in_n  (rst_n),
        .rst_out_n (rst_hi_n)
    );

    dms_reset_sync u_reset_sync_lo (
        .clk       (clk_lo_local),
        .rst_in_n  (rst_n),
        .rst_out_n (rst_lo_n)
    );

    dms_reset_sync u_reset_sync_core (
        .clk       (clk_core),
        .rst_in_n  (rst_n),
        .rst_out_n (rst_sync_n)
    );

    dms_reset_control u_reset_control (
        .clk_core      (clk_core),
        .rst_sync_n    (rst_sync_n),
        .divider_clear (divider_clear),
        .cfg_release_n (cfg_release_n),
        .rst_core_n    (rst_core_n)
    );

    dms_reset_sync u_reset_sync_cfg (
        .clk       (clk_cfg),
        .rst_in_n  (cfg_release_n),
        .rst_out_n (rst_cfg_n)
    );

    // partition signals, tap k in slice k
    wire [31:0]  lb_addr;
    wire [3:0]   lb_rd;
    wire [15:0]  lb_we;
    wire [239:0] lb_wdata;
    wire [51:0]  lb_line;
    wire [3:0]   lb_frame;
    wire [959:0] lb_rdata;
    wire [287:0] px_data;
    wire [3:0]   px_valid;
    wire [3:0]   px_ready;
    wire [3:0]   px_sof;
    wire [3:0]   px_eol;
    wire [51:0]  seam_w_line;
    wire [3:0]   seam_w_frame;
    wire [479:0] seam_w_data;
    wire [3:0]   seam_w_hit;
    wire [3:0]   seam_w_invalid;
    wire [51:0]  seam_e_line;
    wire [3:0]   seam_e_frame;
    wire [479:0] seam_e_data;
    wire [3:0]   seam_e_hit;
    wire [3:0]   seam_e_invalid;
    wire [191:0] cfg_gain;
    wire [191:0] cfg_offset;
    wire [7:0]   cfg_phase;
    wire [3:0]   cfg_load;
    wire [127:0] cfg_gain_adj;
    wire [127:0] cfg_offset_adj;
    wire [3:0]   cfg_hwm_clear;
    wire [3:0]   stat_loaded;
    wire [3:0]   stat_sof;
    wire [19:0]  stat_hwm;
    wire [3:0]   stat_overflow;
    wire [3:0]   stat_short;
    wire [3:0]   stat_long;
    wire [3:0]   stat_sync;
    wire [3:0]   stat_seam_bad;
    wire [3:0]   stat_busy;

    // the flow stitches the top's own chains
    assign scan_out[42:32] = 11'd0;

    // tap 0
    wire link_rst0_n = rst_n & rst_tap0_n;

    dms_tap u_tap0 (
        .clk_core       (clk_core),
        .clk_tap        (clk_tap_root0),
        .rst_core_n     (rst_core_n),
        .scan_en        (scan_en),
        .scan_in        (scan_in[7:0]),
        .scan_out       (scan_out[7:0]),
        .link_rst_n     (link_rst0_n),
        .link_data      (tap0_data),
        .link_valid     (tap0_valid),
        .link_sof       (tap0_sof),
        .link_sol       (tap0_sol),
        .link_eof       (tap0_eof),
        .lb_addr        (lb_addr[7:0]),
        .lb_rd          (lb_rd[0]),
        .lb_we          (lb_we[3:0]),
        .lb_wdata       (lb_wdata[59:0]),
        .lb_line        (lb_line[12:0]),
        .lb_frame       (lb_frame[0]),
        .lb_rdata       (lb_rdata[239:0]),
        .px_data        (px_data[71:0]),
        .px_valid       (px_valid[0]),
        .px_ready       (px_ready[0]),
        .px_sof         (px_sof[0]),
        .px_eol         (px_eol[0]),
        .seam_w_line    (seam_w_line[12:0]),
        .seam_w_frame   (seam_w_frame[0]),
        .seam_w_data    (seam_w_data[119:0]),
        .seam_w_hit     (seam_w_hit[0]),
        .seam_w_invalid (seam_w_invalid[0]),
        .seam_e_line    (seam_e_line[12:0]),
        .seam_e_frame   (seam_e_frame[0]),
        .seam_e_data    (seam_e_data[119:0]),
        .seam_e_hit     (seam_e_hit[0]),
        .seam_e_invalid (seam_e_invalid[0]),
        .cfg_gain       (cfg_gain[47:0]),
        .cfg_offset     (cfg_offset[47:0]),
        .cfg_phase      (cfg_phase[1:0]),
        .cfg_load       (cfg_load[0]),
        .cfg_gain_adj   (cfg_gain_adj[31:0]),
        .cfg_offset_adj (cfg_offset_adj[31:0]),
        .cfg_hwm_clear  (cfg_hwm_clear[0]),
        .cfg_reverse    (1'b0),
        .stat_loaded    (stat_loaded[0]),
        .stat_sof       (stat_sof[0]),
        .stat_hwm       (stat_hwm[4:0]),
        .stat_overflow  (stat_overflow[0]),
        .stat_short     (stat_short[0]),
        .stat_long      (stat_long[0]),
        .stat_sync      (stat_sync[0]),
        .stat_seam_bad  (stat_seam_bad[0]),
        .stat_busy      (stat_busy[0])
    );

    dms_line_sram u_sram_0_0 (
        .clk          (clk_core),
        .rst_n        (rst_core_n),
        .scan_en      (scan_en),
        .test_mode    (test_mode),
        .read_enable  (lb_rd[0]),
        .write_enable (lb_we[0]),
        .address      (lb_addr[7:0]),
        .write_data   (lb_wdata[59:0]),
        .read_data    (lb_rdata[59:0])
    );

    dms_line_sram u_sram_0_1 (
        .clk          (clk_core),
        .rst_n        (rst_core_n),
        .scan_en      (scan_en),
        .test_mode    (test_mode),
        .read_enable  (lb_rd[0]),
        .write_enable (lb_we[1]),
        .address      (lb_addr[7:0]),
        .write_data   (lb_wdata[59:0]),
        .read_data    (lb_rdata[119:60])
    );

    dms_line_sram u_sram_0_2 (
        .clk          (clk_core),
        .rst_n        (rst_core_n),
        .scan_en      (scan_en),
        .test_mode    (test_mode),
        .read_enable  (lb_rd[0]),
        .write_enable (lb_we[2]),
        .address      (lb_addr[7:0]),
        .write_data   (lb_wdata[59:0]),
        .read_data    (lb_rdata[179:120])
    );

    dms_line_sram u_sram_0_3 (
        .clk          (clk_core),
        .rst_n        (rst_core_n),
        .scan_en      (scan_en),
        .test_mode    (test_mode),
        .read_enable  (lb_rd[0]),
        .write_enable (lb_we[3]),
        .address      (lb_addr[7:0]),
        .write_data   (lb_wdata[59:0]),
        .read_data    (lb_rdata[239:180])
    );

    // tap 1
    wire link_rst1_n = rst_n & rst_tap1_n;

    dms_tap u_tap1 (
        .clk_core       (clk_core),
        .clk_tap        (clk_tap_root1),
        .rst_core_n     (rst_core_n),
        .scan_en        (scan_en),
        .scan_in        (scan_in[15:8]),
        .scan_out       (scan_out[15:8]),
        .link_rst_n     (link_rst1_n),
        .link_data      (tap1_data),
        .link_valid     (tap1_valid),
        .link_sof       (tap1_sof),
        .link_sol       (tap1_sol),
        .link_eof       (tap1_eof),
        .lb_addr        (lb_addr[15:8]),
        .lb_rd          (lb_rd[1]),
        .lb_we          (lb_we[7:4]),
        .lb_wdata       (lb_wdata[119:60]),
        .lb_line        (lb_line[25:13]),
        .lb_frame       (lb_frame[1]),
        .lb_rdata       (lb_rdata[479:240]),
        .px_data        (px_data[143:72]),
        .px_valid       (px_valid[1]),
        .px_ready       (px_ready[1]),
        .px_sof         (px_sof[1]),
        .px_eol         (px_eol[1]),
        .seam_w_line    (seam_w_line[25:13]),
        .seam_w_frame   (seam_w_frame[1]),
        .seam_w_data    (seam_w_data[239:120]),
        .seam_w_hit     (seam_w_hit[1]),
        .seam_w_invalid (seam_w_invalid[1]),
        .seam_e_line    (seam_e_line[25:13]),
        .seam_e_frame   (seam_e_frame[1]),
        .seam_e_data    (seam_e_data[239:120]),
        .seam_e_hit     (seam_e_hit[1]),
        .seam_e_invalid (seam_e_invalid[1]),
        .cfg_gain       (cfg_gain[95:48]),
        .cfg_offset     (cfg_offset[95:48]),
        .cfg_phase      (cfg_phase[3:2]),
        .cfg_load       (cfg_load[1]),
        .cfg_gain_adj   (cfg_gain_adj[63:32]),
        .cfg_offset_adj (cfg_offset_adj[63:32]),
        .cfg_hwm_clear  (cfg_hwm_clear[1]),
        .cfg_reverse    (1'b1),
        .stat_loaded    (stat_loaded[1]),
        .stat_sof       (stat_sof[1]),
        .stat_hwm       (stat_hwm[9:5]),
        .stat_overflow  (stat_overflow[1]),
        .stat_short     (stat_short[1]),
        .stat_long      (stat_long[1]),
        .stat_sync      (stat_sync[1]),
        .stat_seam_bad  (stat_seam_bad[1]),
        .stat_busy      (stat_busy[1])
    );

    dms_line_sram u_sram_1_0 (
        .clk          (clk_core),
        .rst_n        (rst_core_n),
        .scan_en      (scan_en),
        .test_mode    (test_mode),
        .read_enable  (lb_rd[1]),
        .write_enable (lb_we[4]),
        .address      (lb_addr[15:8]),
        .write_data   (lb_wdata[119:60]),
        .read_data    (lb_rdata[299:240])
    );

    dms_line_sram u_sram_1_1 (
        .clk          (clk_core),
        .rst_n        (rst_core_n),
        .scan_en      (scan_en),
        .test_mode    (test_mode),
        .read_enable  (lb_rd[1]),
        .write_enable (lb_we[5]),
        .address      (lb_addr[15:8]),
        .write_data   (lb_wdata[119:60]),
        .read_data    (lb_rdata[359:300])
    );

    dms_line_sram u_sram_1_2 (
        .clk          (clk_core),
        .rst_n        (rst_core_n),
        .scan_en      (scan_en),
        .test_mode    (test_mode),
        .read_enable  (lb_rd[1]),
        .write_enable (lb_we[6]),
        .address      (lb_addr[15:8]),
        .write_data   (lb_wdata[119:60]),
        .read_data    (lb_rdata[419:360])
    );

    dms_line_sram u_sram_1_3 (
        .clk          (clk_core),
        .rst_n        (rst_core_n),
        .scan_en      (scan_en),
        .test_mode    (test_mode),
        .read_enable  (lb_rd[1]),
        .write_enable (lb_we[7]),
        .address      (lb_addr[15:8]),
        .write_data   (lb_wdata[119:60]),
        .read_data    (lb_rdata[479:420])
    );

    // tap 2
    wire link_rst2_n = rst_n & rst_tap2_n;

    dms_tap u_tap2 (
        .clk_core       (clk_core),
        .clk_tap        (clk_tap_root2),
        .rst_core_n     (rst_core_n),
        .scan_en        (scan_en),
        .scan_in        (scan_in[23:16]),
        .scan_out       (scan_out[23:16]),
        .link_rst_n     (link_rst2_n),
        .link_data      (tap2_data),
        .link_valid     (tap2_valid),
        .link_sof       (tap2_sof),
        .link_sol       (tap2_sol),
        .link_eof       (tap2_eof),
        .lb_addr        (lb_addr[23:16]),
        .lb_rd          (lb_rd[2]),
        .lb_we          (lb_we[11:8]),
        .lb_wdata       (lb_wdata[179:120]),
        .lb_line        (lb_line[38:26]),
        .lb_frame       (lb_frame[2]),
        .lb_rdata       (lb_rdata[719:480]),
        .px_data        (px_data[215:144]),
        .px_valid       (px_valid[2]),
        .px_ready       (px_ready[2]),
        .px_sof         (px_sof[2]),
        .px_eol         (px_eol[2]),
        .seam_w_line    (seam_w_line[38:26]),
        .seam_w_frame   (seam_w_frame[2]),
        .seam_w_data    (seam_w_data[359:240]),
        .seam_w_hit     (seam_w_hit[2]),
        .seam_w_invalid (seam_w_invalid[2]),
        .seam_e_line    (seam_e_line[38:26]),
        .seam_e_frame   (seam_e_frame[2]),
        .seam_e_data    (seam_e_data[359:240]),
        .seam_e_hit     (seam_e_hit[2]),
        .seam_e_invalid (seam_e_invalid[2]),
        .cfg_gain       (cfg_gain[143:96]),
        .cfg_offset     (cfg_offset[143:96]),
        .cfg_phase      (cfg_phase[5:4]),
        .cfg_load       (cfg_load[2]),
        .cfg_gain_adj   (cfg_gain_adj[95:64]),
        .cfg_offset_adj (cfg_offset_adj[95:64]),
        .cfg_hwm_clear  (cfg_hwm_clear[2]),
        .cfg_reverse    (1'b0),
        .stat_loaded    (stat_loaded[2]),
        .stat_sof       (stat_sof[2]),
        .stat_hwm       (stat_hwm[14:10]),
        .stat_overflow  (stat_overflow[2]),
        .stat_short     (stat_short[2]),
        .stat_long      (stat_long[2]),
        .stat_sync      (stat_sync[2]),
        .stat_seam_bad  (stat_seam_bad[2]),
        .stat_busy      (stat_busy[2])
    );

    dms_line_sram u_sram_2_0 (
        .clk          (clk_core),
        .rst_n        (rst_core_n),
        .scan_en      (scan_en),
        .test_mode    (test_mode),
        .read_enable  (lb_rd[2]),
        .write_enable (lb_we[8]),
        .address      (lb_addr[23:16]),
        .write_data   (lb_wdata[179:120]),
        .read_data    (lb_rdata[539:480])
    );

    dms_line_sram u_sram_2_1 (
        .clk          (clk_core),
        .rst_n        (rst_core_n),
        .scan_en      (scan_en),
        .test_mode    (test_mode),
        .read_enable  (lb_rd[2]),
        .write_enable (lb_we[9]),
        .address      (lb_addr[23:16]),
        .write_data   (lb_wdata[179:120]),
        .read_data    (lb_rdata[599:540])
    );

    dms_line_sram u_sram_2_2 (
        .clk          (clk_core),
        .rst_n        (rst_core_n),
        .scan_en      (scan_en),
        .test_mode    (test_mode),
        .read_enable  (lb_rd[2]),
        .write_enable (lb_we[10]),
        .address      (lb_addr[23:16]),
        .write_data   (lb_wdata[179:120]),
        .read_data    (lb_rdata[659:600])
    );

    dms_line_sram u_sram_2_3 (
        .clk          (clk_core),
        .rst_n        (rst_core_n),
        .scan_en      (scan_en),
        .test_mode    (test_mode),
        .read_enable  (lb_rd[2]),
        .write_enable (lb_we[11]),
        .address      (lb_addr[23:16]),
        .write_data   (lb_wdata[179:120]),
        .read_data    (lb_rdata[719:660])
    );

    // tap 3
    wire link_rst3_n = rst_n & rst_tap3_n;

    dms_tap u_tap3 (
        .clk_core       (clk_core),
        .clk_tap        (clk_tap_root3),
        .rst_core_n     (rst_core_n),
        .scan_en        (scan_en),
        .scan_in        (scan_in[31:24]),
        .scan_out       (scan_out[31:24]),
        .link_rst_n     (link_rst3_n),
        .link_data      (tap3_data),
        .link_valid     (tap3_valid),
        .link_sof       (tap3_sof),
        .link_sol       (tap3_sol),
        .link_eof       (tap3_eof),
        .lb_addr        (lb_addr[31:24]),
        .lb_rd          (lb_rd[3]),
        .lb_we          (lb_we[15:12]),
        .lb_wdata       (lb_wdata[239:180]),
        .lb_line        (lb_line[51:39]),
        .lb_frame       (lb_frame[3]),
        .lb_rdata       (lb_rdata[959:720]),
        .px_data        (px_data[287:216]),
        .px_valid       (px_valid[3]),
        .px_ready       (px_ready[3]),
        .px_sof         (px_sof[3]),
        .px_eol         (px_eol[3]),
        .seam_w_line    (seam_w_line[51:39]),
        .seam_w_frame   (seam_w_frame[3]),
        .seam_w_data    (seam_w_data[479:360]),
        .seam_w_hit     (seam_w_hit[3]),
        .seam_w_invalid (seam_w_invalid[3]),
        .seam_e_line    (seam_e_line[51:39]),
        .seam_e_frame   (seam_e_frame[3]),
        .seam_e_data    (seam_e_data[479:360]),
        .seam_e_hit     (seam_e_hit[3]),
        .seam_e_invalid (seam_e_invalid[3]),
        .cfg_gain       (cfg_gain[191:144]),
        .cfg_offset     (cfg_offset[191:144]),
        .cfg_phase      (cfg_phase[7:6]),
        .cfg_load       (cfg_load[3]),
        .cfg_gain_adj   (cfg_gain_adj[127:96]),
        .cfg_offset_adj (cfg_offset_adj[127:96]),
        .cfg_hwm_clear  (cfg_hwm_clear[3]),
        .cfg_reverse    (1'b1),
        .stat_loaded    (stat_loaded[3]),
        .stat_sof       (stat_sof[3]),
        .stat_hwm       (stat_hwm[19:15]),
        .stat_overflow  (stat_overflow[3]),
        .stat_short     (stat_short[3]),
        .stat_long      (stat_long[3]),
        .stat_sync      (stat_sync[3]),
        .stat_seam_bad  (stat_seam_bad[3]),
        .stat_busy      (stat_busy[3])
    );

    dms_line_sram u_sram_3_0 (
        .clk          (clk_core),
        .rst_n        (rst_core_n),
        .scan_en      (scan_en),
        .test_mode    (test_mode),
        .read_enable  (lb_rd[3]),
        .write_enable (lb_we[12]),
        .address      (lb_addr[31:24]),
        .write_data   (lb_wdata[239:180]),
        .read_data    (lb_rdata[779:720])
    );

    dms_line_sram u_sram_3_1 (
        .clk          (clk_core),
        .rst_n        (rst_core_n),
        .scan_en      (scan_en),
        .test_mode    (test_mode),
        .read_enable  (lb_rd[3]),
        .write_enable (lb_we[13]),
        .address      (lb_addr[31:24]),
        .write_data   (lb_wdata[239:180]),
        .read_data    (lb_rdata[839:780])
    );

    dms_line_sram u_sram_3_2 (
        .clk          (clk_core),
        .rst_n        (rst_core_n),
        .scan_en      (scan_en),
        .test_mode    (test_mode),
        .read_enable  (lb_rd[3]),
        .write_enable (lb_we[14]),
        .address      (lb_addr[31:24]),
        .write_data   (lb_wdata[239:180]),
        .read_data    (lb_rdata[899:840])
    );

    dms_line_sram u_sram_3_3 (
        .clk          (clk_core),
        .rst_n        (rst_core_n),
        .scan_en      (scan_en),
        .test_mode    (test_mode),
        .read_enable  (lb_rd[3]),
        .write_enable (lb_we[15]),
        .address      (lb_addr[31:24]),
        .write_data   (lb_wdata[239:180]),
        .read_data    (lb_rdata[959:900])
    );

    // seam stores, east input of tap j from tap j+1 and west input of tap j+1 from tap j
    wire [359:0] store_east_data;
    wire [2:0]   store_east_hit;
    wire [2:0]   store_east_error;
    wire [359:0] store_west_data;
    wire [2:0]   store_west_hit;
    wire [2:0]   store_west_error;
    wire [2:0]   store_east_error_frame;
    wire [2:0]   store_west_error_frame;
    wire [3:0]   aligned_frame;
    wire [3:0]   aligned_w_frame;
    wire [3:0]   aligned_e_frame;

    dms_seam_store #(
        .FIRST_WORD (0)
    ) u_seam_store_0_e (
        .clk           (clk_core),
        .rst_n         (rst_core_n),
        .scan_en       (scan_en),
        .producer_busy (stat_busy[1]),
        .word_address  (lb_addr[15:8]),
        .word_read     (lb_rd[1]),
        .word_write    (lb_we[7:4]),
        .word_data     (lb_wdata[119:60]),
        .word_line     (lb_line[25:13]),
        .word_frame    (aligned_frame[1]),
        .request_line  (seam_e_line[12:0]),
        .request_frame (aligned_e_frame[0]),
        .seam_data     (store_east_data[119:0]),
        .seam_hit      (store_east_hit[0]),
        .seam_error       (store_east_error[0]),
        .seam_error_frame (store_east_error_frame[0])
    );

    dms_seam_store #(
        .FIRST_WORD (254)
    ) u_seam_store_0_w (
        .clk           (clk_core),
        .rst_n         (rst_core_n),
        .scan_en       (scan_en),
        .producer_busy (stat_busy[0]),
        .word_address  (lb_addr[7:0]),
        .word_read     (lb_rd[0]),
        .word_write    (lb_we[3:0]),
        .word_data     (lb_wdata[59:0]),
        .word_line     (lb_line[12:0]),
        .word_frame    (aligned_frame[0]),
        .request_line  (seam_w_line[25:13]),
        .request_frame (aligned_w_frame[1]),
        .seam_data     (store_west_data[119:0]),
        .seam_hit      (store_west_hit[0]),
        .seam_error       (store_west_error[0]),
        .seam_error_frame (store_west_error_frame[0])
    );

    dms_seam_store #(
        .FIRST_WORD (0)
    ) u_seam_store_1_e (
        .clk           (clk_core),
        .rst_n         (rst_core_n),
        .scan_en       (scan_en),
        .producer_busy (stat_busy[2]),
        .word_address  (lb_addr[23:16]),
        .word_read     (lb_rd[2]),
        .word_write    (lb_we[11:8]),
        .word_data     (lb_wdata[179:120]),
        .word_line     (lb_line[38:26]),
        .word_frame    (aligned_frame[2]),
        .request_line  (seam_e_line[25:13]),
        .request_frame (aligned_e_frame[1]),
        .seam_data     (store_east_data[239:120]),
        .seam_hit      (store_east_hit[1]),
        .seam_error       (store_east_error[1]),
        .seam_error_frame (store_east_error_frame[1])
    );

    dms_seam_store #(
        .FIRST_WORD (254)
    ) u_seam_store_1_w (
        .clk           (clk_core),
        .rst_n         (rst_core_n),
        .scan_en       (scan_en),
        .producer_busy (stat_busy[1]),
        .word_address  (lb_addr[15:8]),
        .word_read     (lb_rd[1]),
        .word_write    (lb_we[7:4]),
        .word_data     (lb_wdata[119:60]),
        .word_line     (lb_line[25:13]),
        .word_frame    (aligned_frame[1]),
        .request_line  (seam_w_line[38:26]),
        .request_frame (aligned_w_frame[2]),
        .seam_data     (store_west_data[239:120]),
        .seam_hit      (store_west_hit[1]),
        .seam_error       (store_west_error[1]),
        .seam_error_frame (store_west_error_frame[1])
    );

    dms_seam_store #(
        .FIRST_WORD (0)
    ) u_seam_store_2_e (
        .clk           (clk_core),
        .rst_n         (rst_core_n),
        .scan_en       (scan_en),
        .producer_busy (stat_busy[3]),
        .word_address  (lb_addr[31:24]),
        .word_read     (lb_rd[3]),
        .word_write    (lb_we[15:12]),
        .word_data     (lb_wdata[239:180]),
        .word_line     (lb_line[51:39]),
        .word_frame    (aligned_frame[3]),
        .request_line  (seam_e_line[38:26]),
        .request_frame (aligned_e_frame[2]),
        .seam_data     (store_east_data[359:240]),
        .seam_hit      (store_east_hit[2]),
        .seam_error       (store_east_error[2]),
        .seam_error_frame (store_east_error_frame[2])
    );

    dms_seam_store #(
        .FIRST_WORD (254)
    ) u_seam_store_2_w (
        .clk           (clk_core),
        .rst_n         (rst_core_n),
        .scan_en       (scan_en),
        .producer_busy (stat_busy[2]),
        .word_address  (lb_addr[23:16]),
        .word_read     (lb_rd[2]),
        .word_write    (lb_we[11:8]),
        .word_data     (lb_wdata[179:120]),
        .word_line     (lb_line[38:26]),
        .word_frame    (aligned_frame[2]),
        .request_line  (seam_w_line[51:39]),
        .request_frame (aligned_w_frame[3]),
        .seam_data     (store_west_data[359:240]),
        .seam_hit      (store_west_hit[2]),
        .seam_error       (store_west_error[2]),
        .seam_error_frame (store_west_error_frame[2])
    );

    wire [2:0] seam_invalid;

    dms_seam_xbar u_seam_xbar (
        .clk             (clk_core),
        .rst_n           (rst_core_n),
        .tap_seam_bad    (stat_seam_bad),
        .tap_sof         (stat_sof),
        .east_error      (store_east_error),
        .west_error      (store_west_error),
        .east_error_frame (store_east_error_frame),
        .west_error_frame (store_west_error_frame),
        .tap_frame       (lb_frame),
        .tap_w_frame     (seam_w_frame),
        .tap_e_frame     (seam_e_frame),
        .aligned_frame   (aligned_frame),
        .aligned_w_frame (aligned_w_frame),
        .aligned_e_frame (aligned_e_frame),
        .east_data0      (store_east_data[119:0]),
        .east_data1      (store_east_data[239:120]),
        .east_data2      (store_east_data[359:240]),
        .east_hit        (store_east_hit),
        .west_data0      (store_west_data[119:0]),
        .west_data1      (store_west_data[239:120]),
        .west_data2      (store_west_data[359:240]),
        .west_hit        (store_west_hit),
        .tap0_w_data     (seam_w_data[119:0]),
        .tap0_w_hit      (seam_w_hit[0]),
        .tap0_w_invalid  (seam_w_invalid[0]),
        .tap0_e_data     (seam_e_data[119:0]),
        .tap0_e_hit      (seam_e_hit[0]),
        .tap0_e_invalid  (seam_e_invalid[0]),
        .tap1_w_data     (seam_w_data[239:120]),
        .tap1_w_hit      (seam_w_hit[1]),
        .tap1_w_invalid  (seam_w_invalid[1]),
        .tap1_e_data     (seam_e_data[239:120]),
        .tap1_e_hit      (seam_e_hit[1]),
        .tap1_e_invalid  (seam_e_invalid[1]),
        .tap2_w_data     (seam_w_data[359:240]),
        .tap2_w_hit      (seam_w_hit[2]),
        .tap2_w_invalid  (seam_w_invalid[2]),
        .tap2_e_data     (seam_e_data[359:240]),
        .tap2_e_hit      (seam_e_hit[2]),
        .tap2_e_invalid  (seam_e_invalid[2]),
        .tap3_w_data     (seam_w_data[479:360]),
        .tap3_w_hit      (seam_w_hit[3]),
        .tap3_w_invalid  (seam_w_invalid[3]),
        .tap3_e_data     (seam_e_data[479:360]),
        .tap3_e_hit      (seam_e_hit[3]),
        .tap3_e_invalid  (seam_e_invalid[3]),
        .seam_invalid    (seam_invalid)
    );

    // seam matching, tap 0 as reference
    wire        seam_enable;
    wire [12:0] frame_lines;
    wire [11:0] bright_level;
    wire [7:0]  loaded_phase;
    wire [95:0] adj_gain;
    wire [95:0] adj_offset;

    assign cfg_gain_adj = {adj_gain, 32'd0};
    assign cfg_offset_adj = {adj_offset, 32'd0};

    dms_seam_match #(
        .LEFT_REVERSE  (0),
        .RIGHT_REVERSE (1)
    ) u_seam_match_0 (
        .clk           (clk_core),
        .rst_n         (rst_core_n),
        .scan_en       (scan_en),
        .left_address  (lb_addr[7:0]),
        .left_read     (lb_rd[0]),
        .left_write    (lb_we[3:0]),
        .left_data     (lb_wdata[59:0]),
        .left_line     (lb_line[12:0]),
        .left_frame    (lb_frame[0]),
        .left_phase    (loaded_phase[1:0]),
        .left_sof      (stat_sof[0]),
        .right_address (lb_addr[15:8]),
        .right_read    (lb_rd[1]),
        .right_write   (lb_we[7:4]),
        .right_data    (lb_wdata[119:60]),
        .right_line    (lb_line[25:13]),
        .right_frame   (lb_frame[1]),
        .right_phase   (loaded_phase[3:2]),
        .right_sof     (stat_sof[1]),
        .seam_invalid  (seam_invalid[0]),
        .seam_enable   (seam_enable),
        .frame_lines   (frame_lines),
        .bright_level  (bright_level),
        .gain_adj      (adj_gain[31:0]),
        .offset_adj    (adj_offset[31:0])
    );

    dms_seam_match #(
        .LEFT_REVERSE  (1),
        .RIGHT_REVERSE (0)
    ) u_seam_match_1 (
        .clk           (clk_core),
        .rst_n         (rst_core_n),
        .scan_en       (scan_en),
        .left_address  (lb_addr[15:8]),
        .left_read     (lb_rd[1]),
        .left_write    (lb_we[7:4]),
        .left_data     (lb_wdata[119:60]),
        .left_line     (lb_line[25:13]),
        .left_frame    (lb_frame[1]),
        .left_phase    (loaded_phase[3:2]),
        .left_sof      (stat_sof[1]),
        .right_address (lb_addr[23:16]),
        .right_read    (lb_rd[2]),
        .right_write   (lb_we[11:8]),
        .right_data    (lb_wdata[179:120]),
        .right_line    (lb_line[38:26]),
        .right_frame   (lb_frame[2]),
        .right_phase   (loaded_phase[5:4]),
        .right_sof     (stat_sof[2]),
        .seam_invalid  (seam_invalid[1]),
        .seam_enable   (seam_enable),
        .frame_lines   (frame_lines),
        .bright_level  (bright_level),
        .gain_adj      (adj_gain[63:32]),
        .offset_adj    (adj_offset[63:32])
    );

    dms_seam_match #(
        .LEFT_REVERSE  (0),
        .RIGHT_REVERSE (1)
    ) u_seam_match_2 (
        .clk           (clk_core),
        .rst_n         (rst_core_n),
        .scan_en       (scan_en),
        .left_address  (lb_addr[23:16]),
        .left_read     (lb_rd[2]),
        .left_write    (lb_we[11:8]),
        .left_data     (lb_wdata[179:120]),
        .left_line     (lb_line[38:26]),
        .left_frame    (lb_frame[2]),
        .left_phase    (loaded_phase[5:4]),
        .left_sof      (stat_sof[2]),
        .right_address (lb_addr[31:24]),
        .right_read    (lb_rd[3]),
        .right_write   (lb_we[15:12]),
        .right_data    (lb_wdata[239:180]),
        .right_line    (lb_line[51:39]),
        .right_frame   (lb_frame[3]),
        .right_phase   (loaded_phase[7:6]),
        .right_sof     (stat_sof[3]),
        .seam_invalid  (seam_invalid[2]),
        .seam_enable   (seam_enable),
        .frame_lines   (frame_lines),
        .bright_level  (bright_level),
        .gain_adj      (adj_gain[95:64]),
        .offset_adj    (adj_offset[95:64])
    );

    // output stream
    dms_out_packer u_out_packer (
        .clk           (clk_core),
        .rst_n         (rst_core_n),
        .scan_en       (scan_en),
        .tap0_data     (px_data[71:0]),
        .tap0_valid    (px_valid[0]),
        .tap0_sof      (px_sof[0]),
        .tap0_eol      (px_eol[0]),
        .tap0_ready    (px_ready[0]),
        .tap0_busy     (stat_busy[0]),
        .tap1_data     (px_data[143:72]),
        .tap1_valid    (px_valid[1]),
        .tap1_sof      (px_sof[1]),
        .tap1_eol      (px_eol[1]),
        .tap1_ready    (px_ready[1]),
        .tap1_busy     (stat_busy[1]),
        .tap2_data     (px_data[215:144]),
        .tap2_valid    (px_valid[2]),
        .tap2_sof      (px_sof[2]),
        .tap2_eol      (px_eol[2]),
        .tap2_ready    (px_ready[2]),
        .tap2_busy     (stat_busy[2]),
        .tap3_data     (px_data[287:216]),
        .tap3_valid    (px_valid[3]),
        .tap3_sof      (px_sof[3]),
        .tap3_eol      (px_eol[3]),
        .tap3_ready    (px_ready[3]),
        .tap3_busy     (stat_busy[3]),
        .m_axis_tdata  (m_axis_tdata),
        .m_axis_tvalid (m_axis_tvalid),
        .m_axis_tready (m_axis_tready),
        .m_axis_tlast  (m_axis_tlast),
        .m_axis_tuser  (m_axis_tuser),
        .m_axis_tid    (m_axis_tid)
    );

    // register file
    dms_regs u_regs (
        .clk_cfg        (clk_cfg),
        .rst_cfg_n      (rst_cfg_n),
        .clk_core       (clk_core),
        .rst_core_n     (rst_core_n),
        .scan_en        (scan_en),
        .s_axil_awaddr  (s_axil_awaddr),
        .s_axil_awvalid (s_axil_awvalid),
        .s_axil_awready (s_axil_awready),
        .s_axil_wdata   (s_axil_wdata),
        .s_axil_wstrb   (s_axil_wstrb),
        .s_axil_wvalid  (s_axil_wvalid),
        .s_axil_wready  (s_axil_wready),
        .s_axil_bresp   (s_axil_bresp),
        .s_axil_bvalid  (s_axil_bvalid),
        .s_axil_bready  (s_axil_bready),
        .s_axil_araddr  (s_axil_araddr),
        .s_axil_arvalid (s_axil_arvalid),
        .s_axil_arready (s_axil_arready),
        .s_axil_rdata   (s_axil_rdata),
        .s_axil_rresp   (s_axil_rresp),
        .s_axil_rvalid  (s_axil_rvalid),
        .s_axil_rready  (s_axil_rready),
        .irq            (irq),
        .cfg_gain       (cfg_gain),
        .cfg_offset     (cfg_offset),
        .cfg_phase      (cfg_phase),
        .cfg_load       (cfg_load),
        .cfg_hwm_clear  (cfg_hwm_clear),
        .loaded_phase   (loaded_phase),
        .seam_enable    (seam_enable),
        .frame_lines    (frame_lines),
        .bright_level   (bright_level),
        .stat_loaded    (stat_loaded),
        .stat_hwm       (stat_hwm),
        .stat_overflow  (stat_overflow),
        .stat_short     (stat_short),
        .stat_long      (stat_long),
        .stat_sync      (stat_sync),
        .stat_busy      (stat_busy),
        .seam_invalid   (seam_invalid),
        .adj_gain       (adj_gain),
        .adj_offset     (adj_offset)
    );

endmodule
