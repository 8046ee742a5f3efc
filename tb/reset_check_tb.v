`timescale 1ns / 1ps

module reset_check_tb;

    localparam real RESET_NS = 40.0;
    localparam real SETTLE_NS = 50.0;
    localparam real WINDOW_NS = 300.0;

    reg low_mode;
    real tap_half_ns;

    reg clk_hi = 1'b0;
    reg clk_lo = 1'b0;
    reg clk_tap = 1'b0;
    reg rst_n = 1'b1;

    wire [287:0] m_axis_tdata;
    wire         m_axis_tvalid;
    wire         m_axis_tlast;
    wire         m_axis_tuser;
    wire [1:0]   m_axis_tid;
    wire         clk_cfg_out;
    wire         s_axil_awready;
    wire         s_axil_wready;
    wire [1:0]   s_axil_bresp;
    wire         s_axil_bvalid;
    wire         s_axil_arready;
    wire [31:0]  s_axil_rdata;
    wire [1:0]   s_axil_rresp;
    wire         s_axil_rvalid;
    wire         irq;
    wire [42:0]  scan_out;

    initial begin
        low_mode = $test$plusargs("low");
        tap_half_ns = low_mode ? 2.0 : 1.6;
    end

    // both pll clocks run in either mode, out of phase with each other
    always #0.5 clk_hi = !clk_hi;

    initial begin
        #0.1;
        forever #0.625 clk_lo = !clk_lo;
    end

    initial begin
        #0.3;
        forever #(tap_half_ns) clk_tap = !clk_tap;
    end

    dms_top dut (
        .clk_hi         (clk_hi),
        .clk_lo         (clk_lo),
        .clk_scan       (1'b0),
        .rst_n          (rst_n),
        .rate_sel       (low_mode),
        .test_mode      (1'b0),
        .scan_en        (1'b0),
        .clk_tap0       (clk_tap),
        .rst_tap0_n     (1'b1),
        .tap0_data      (96'd0),
        .tap0_valid     (1'b0),
        .tap0_sof       (1'b0),
        .tap0_sol       (1'b0),
        .tap0_eof       (1'b0),
        .clk_tap1       (clk_tap),
        .rst_tap1_n     (1'b1),
        .tap1_data      (96'd0),
        .tap1_valid     (1'b0),
        .tap1_sof       (1'b0),
        .tap1_sol       (1'b0),
        .tap1_eof       (1'b0),
        .clk_tap2       (clk_tap),
        .rst_tap2_n     (1'b1),
        .tap2_data      (96'd0),
        .tap2_valid     (1'b0),
        .tap2_sof       (1'b0),
        .tap2_sol       (1'b0),
        .tap2_eof       (1'b0),
        .clk_tap3       (clk_tap),
        .rst_tap3_n     (1'b1),
        .tap3_data      (96'd0),
        .tap3_valid     (1'b0),
        .tap3_sof       (1'b0),
        .tap3_sol       (1'b0),
        .tap3_eof       (1'b0),
        .m_axis_tdata   (m_axis_tdata),
        .m_axis_tvalid  (m_axis_tvalid),
        .m_axis_tready  (1'b1),
        .m_axis_tlast   (m_axis_tlast),
        .m_axis_tuser   (m_axis_tuser),
        .m_axis_tid     (m_axis_tid),
        .clk_cfg_out    (clk_cfg_out),
        .s_axil_awaddr  (12'd0),
        .s_axil_awvalid (1'b0),
        .s_axil_awready (s_axil_awready),
        .s_axil_wdata   (32'd0),
        .s_axil_wstrb   (4'd0),
        .s_axil_wvalid  (1'b0),
        .s_axil_wready  (s_axil_wready),
        .s_axil_bresp   (s_axil_bresp),
        .s_axil_bvalid  (s_axil_bvalid),
        .s_axil_bready  (1'b1),
        .s_axil_araddr  (12'd0),
        .s_axil_arvalid (1'b0),
        .s_axil_arready (s_axil_arready),
        .s_axil_rdata   (s_axil_rdata),
        .s_axil_rresp   (s_axil_rresp),
        .s_axil_rvalid  (s_axil_rvalid),
        .s_axil_rready  (1'b1),
        .irq            (irq),
        .scan_in        (43'd0),
        .scan_out       (scan_out)
    );

    wire [13:0] control = {m_axis_tvalid, m_axis_tlast, m_axis_tuser, m_axis_tid,
                           s_axil_awready, s_axil_wready, s_axil_bresp, s_axil_bvalid,
                           s_axil_arready, s_axil_rresp, s_axil_rvalid};
    wire        unknown = ^{control, irq, clk_cfg_out} === 1'bx;

    task report_unknown;
        begin
            if (^m_axis_tvalid === 1'bx) $display("  m_axis_tvalid = %b", m_axis_tvalid);
            if (^m_axis_tlast === 1'bx) $display("  m_axis_tlast = %b", m_axis_tlast);
            if (^m_axis_tuser === 1'bx) $display("  m_axis_tuser = %b", m_axis_tuser);
            if (^m_axis_tid === 1'bx) $display("  m_axis_tid = %b", m_axis_tid);
            if (^s_axil_awready === 1'bx) $display("  s_axil_awready = %b", s_axil_awready);
            if (^s_axil_wready === 1'bx) $display("  s_axil_wready = %b", s_axil_wready);
            if (^s_axil_bresp === 1'bx) $display("  s_axil_bresp = %b", s_axil_bresp);
            if (^s_axil_bvalid === 1'bx) $display("  s_axil_bvalid = %b", s_axil_bvalid);
            if (^s_axil_arready === 1'bx) $display("  s_axil_arready = %b", s_axil_arready);
            if (^s_axil_rresp === 1'bx) $display("  s_axil_rresp = %b", s_axil_rresp);
            if (^s_axil_rvalid === 1'bx) $display("  s_axil_rvalid = %b", s_axil_rvalid);
            if (^irq === 1'bx) $display("  irq = %b", irq);
            if (^clk_cfg_out === 1'bx) $display("  clk_cfg_out = %b", clk_cfg_out);
        end
    endtask

    // sampled on both edges of clk_hi from the release of rst_n
    reg     watching = 1'b0;
    reg     strict = 1'b0;
    real    release_ns = 0.0;
    real    last_unknown_ns = -1.0;
    integer late_samples = 0;
    integer cfg_edges = 0;

    always @(clk_hi) begin
        if (watching && unknown) begin
            last_unknown_ns = $realtime;
            if (strict) begin
                if (late_samples == 0) begin
                    $display("unknown control outputs at %0.3f ns, %0.3f ns after rst_n rose:",
                             $realtime, $realtime - release_ns);
                    report_unknown;
                end
                late_samples = late_samples + 1;
            end
        end
    end

    always @(posedge clk_cfg_out) begin
        if (strict)
            cfg_edges = cfg_edges + 1;
    end

    initial begin
`ifndef SKIP_RESET
        rst_n = 1'b0;
        #(RESET_NS);
        rst_n = 1'b1;
`endif
        release_ns = $realtime;
        watching = 1'b1;
        #(SETTLE_NS);
        strict = 1'b1;
        #(WINDOW_NS);
        strict = 1'b0;
        watching = 1'b0;

        if (late_samples != 0) begin
            $display("RESET CHECK FAIL %0s: %0d samples with an unknown control output later than %0.0f ns after rst_n rose",
                     low_mode ? "low" : "high", late_samples, SETTLE_NS);
            $fatal(1);
        end
        if (cfg_edges < WINDOW_NS / (low_mode ? 2.5 : 2.0) - 2) begin
            $display("RESET CHECK FAIL %0s: clk_cfg_out rose %0d times in %0.0f ns",
                     low_mode ? "low" : "high", cfg_edges, WINDOW_NS);
            $fatal(1);
        end
        $display("RESET CHECK PASS %0s: control outputs known from %0.3f ns after rst_n rose, clk_cfg_out rose %0d times in %0.0f ns",
                 low_mode ? "low" : "high", last_unknown_ns < 0.0 ? 0.0 : last_unknown_ns - release_ns,
                 cfg_edges, WINDOW_NS);
        $finish;
    end

endmodule
