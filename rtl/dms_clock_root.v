module dms_clock_root (
    input  wire clk_hi,
    input  wire clk_lo,
    input  wire clk_scan,
    input  wire clk_tap0,
    input  wire clk_tap1,
    input  wire clk_tap2,
    input  wire clk_tap3,
    input  wire test_mode,
    input  wire rate_sel,
    input  wire rst_hi_n,
    input  wire rst_lo_n,
    input  wire divider_clear,
    output wire clk_hi_local,
    output wire clk_lo_local,
    output wire clk_core,
    output wire clk_cfg,
    output wire clk_cfg_out,
    output wire clk_tap_root0,
    output wire clk_tap_root1,
    output wire clk_tap_root2,
    output wire clk_tap_root3
);

    // synchronizer clocks, on clk_scan in test mode
    dms_clock_mux2 u_mux_hi (
        .clk0    (clk_hi),
        .clk1    (clk_scan),
        .select  (test_mode),
        .clk_out (clk_hi_local)
    );

    dms_clock_mux2 u_mux_lo (
        .clk0    (clk_lo),
        .clk1    (clk_scan),
        .select  (test_mode),
        .clk_out (clk_lo_local)
    );

    // high side handshake
    // only this side samples rate_sel and grants clk_lo to the other side,
    // so both enables act on one request; while rst_hi_n is low the request
    // is clk_hi
    reg  enable_hi;
    reg  enable_lo;
    reg  hold_lo;
    reg  grant;
    wire rate_hi;
    wire other_hi;
    wire held_hi;

    dms_sync #(
        .WIDTH (3)
    ) u_sync_hi (
        .clk (clk_hi_local),
        .d   ({hold_lo, enable_lo, rate_sel}),
        .q   ({held_hi, other_hi, rate_hi})
    );

    wire request_lo = rate_hi & rst_hi_n;

    // the grant rises only once the clk_lo enable is seen off and falls only
    // once it is seen on, so each request completes its handshake; while the
    // clk_lo side is seen held off, the grant is withdrawn, which also clears
    // an unknown state after power-up
    wire grant_held = grant & (request_lo | !other_hi);
    wire grant_raised = request_lo & !other_hi;

    always @(posedge clk_hi_local) begin
        grant <= !held_hi & (grant_held | grant_raised);
    end

    always @(negedge clk_hi_local) begin
        enable_hi <= !grant & !other_hi;
    end

    // low side handshake
    // a reset holds the clk_lo enable off, and the hold ends only once the
    // reset has ended and the grant is seen withdrawn, so the enable rises
    // again only on a grant given after the hold
    wire grant_lo;
    wire other_lo;

    dms_sync #(
        .WIDTH (2)
    ) u_sync_lo (
        .clk (clk_lo_local),
        .d   ({enable_hi, grant}),
        .q   ({other_lo, grant_lo})
    );

    always @(negedge clk_lo_local) begin
        hold_lo <= !rst_lo_n | (hold_lo & grant_lo);
        enable_lo <= rst_lo_n & !hold_lo & grant_lo & !other_lo;
    end

    // glitch-free mux
    wire gated_hi;
    wire gated_lo;
    wire clk_selected;

    dms_clock_and2 u_gate_hi (
        .clk     (clk_hi),
        .enable  (enable_hi),
        .clk_out (gated_hi)
    );

    dms_clock_and2 u_gate_lo (
        .clk     (clk_lo),
        .enable  (enable_lo),
        .clk_out (gated_lo)
    );

    dms_clock_or2 u_merge (
        .clk_a   (gated_hi),
        .clk_b   (gated_lo),
        .clk_out (clk_selected)
    );

    dms_clock_mux2 u_mux_core (
        .clk0    (clk_selected),
        .clk1    (clk_scan),
        .select  (test_mode),
        .clk_out (clk_core)
    );

    // divide by two
    reg divider;

    always @(posedge clk_core) begin
        if (divider_clear)
            divider <= 1'b0;
        else
            divider <= !divider;
    end

    dms_clock_mux2 u_mux_cfg (
        .clk0    (divider),
        .clk1    (clk_scan),
        .select  (test_mode),
        .clk_out (clk_cfg)
    );

    dms_clock_buf u_buf_cfg_out (
        .clk     (clk_cfg),
        .clk_out (clk_cfg_out)
    );

    // tap roots
    dms_clock_mux2 u_mux_tap0 (
        .clk0    (clk_tap0),
        .clk1    (clk_scan),
        .select  (test_mode),
        .clk_out (clk_tap_root0)
    );

    dms_clock_mux2 u_mux_tap1 (
        .clk0    (clk_tap1),
        .clk1    (clk_scan),
        .select  (test_mode),
        .clk_out (clk_tap_root1)
    );

    dms_clock_mux2 u_mux_tap2 (
        .clk0    (clk_tap2),
        .clk1    (clk_scan),
        .select  (test_mode),
        .clk_out (clk_tap_root2)
    );

    dms_clock_mux2 u_mux_tap3 (
        .clk0    (clk_tap3),
        .clk1    (clk_scan),
        .select  (test_mode),
        .clk_out (clk_tap_root3)
    );

endmodule
