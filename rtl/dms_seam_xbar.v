module dms_seam_xbar (
    input  wire         clk,
    input  wire         rst_n,

    input  wire [3:0]   tap_seam_bad,
    input  wire [3:0]   tap_sof,
    input  wire [2:0]   east_error,
    input  wire [2:0]   west_error,
    input  wire [2:0]   east_error_frame,
    input  wire [2:0]   west_error_frame,

    input  wire [3:0]   tap_frame,
    input  wire [3:0]   tap_w_frame,
    input  wire [3:0]   tap_e_frame,
    output wire [3:0]   aligned_frame,
    output wire [3:0]   aligned_w_frame,
    output wire [3:0]   aligned_e_frame,

    input  wire [119:0] east_data0,
    input  wire [119:0] east_data1,
    input  wire [119:0] east_data2,
    input  wire [2:0]   east_hit,
    input  wire [119:0] west_data0,
    input  wire [119:0] west_data1,
    input  wire [119:0] west_data2,
    input  wire [2:0]   west_hit,

    output wire [119:0] tap0_w_data,
    output wire         tap0_w_hit,
    output wire         tap0_w_invalid,
    output wire [119:0] tap0_e_data,
    output wire         tap0_e_hit,
    output wire         tap0_e_invalid,
    output wire [119:0] tap1_w_data,
    output wire         tap1_w_hit,
    output wire         tap1_w_invalid,
    output wire [119:0] tap1_e_data,
    output wire         tap1_e_hit,
    output wire         tap1_e_invalid,
    output wire [119:0] tap2_w_data,
    output wire         tap2_w_hit,
    output wire         tap2_w_invalid,
    output wire [119:0] tap2_e_data,
    output wire         tap2_e_hit,
    output wire         tap2_e_invalid,
    output wire [119:0] tap3_w_data,
    output wire         tap3_w_hit,
    output wire         tap3_w_invalid,
    output wire [119:0] tap3_e_data,
    output wire         tap3_e_hit,
    output wire         tap3_e_invalid,

    output wire [2:0]   seam_invalid
);

    // a tap's bad flag may trail its clean frame start by a cycle, so it is
    // ignored in the cycle of the start and the one after
    reg [3:0] sof_delayed;

    always @(posedge clk) begin
        if (!rst_n)
            sof_delayed <= 4'd0;
        else
            sof_delayed <= tap_sof;
    end

    wire [3:0] tap_bad = tap_seam_bad & ~tap_sof & ~sof_delayed;

    // a rising bad flag is a new fault
    reg [3:0] bad_delayed;

    always @(posedge clk) begin
        if (!rst_n)
            bad_delayed <= 4'hf;
        else
            bad_delayed <= tap_bad;
    end

    wire [3:0] new_fault = tap_bad & ~bad_delayed;

    // frame parity
    // a tap held in reset over a frame start misses a toggle of its own
    // parity, so the stores take a parity that the top assigns: starts within
    // 1024 cycles of the first start of a frame belong to that frame
    reg        frame_parity;
    reg        frame_recent;
    reg  [9:0] frame_age;
    reg  [3:0] tap_parity;
    reg  [3:0] parity_flip;
    wire       starting = |tap_sof;
    wire       start_parity = frame_recent ? frame_parity : !frame_parity;

    always @(posedge clk) begin
        if (!rst_n) begin
            frame_parity <= 1'b0;
            frame_recent <= 1'b0;
            frame_age <= 10'd0;
        end else begin
            if (starting)
                frame_parity <= start_parity;

            if (starting & !frame_recent)
                frame_recent <= 1'b1;
            else if (&frame_age)
                frame_recent <= 1'b0;

            if (frame_recent)
                frame_age <= frame_age + 1'b1;
        end
    end

    // a tap's flip bit changes only when it missed a frame, so no word of
    // its previous frame is still in flight
    wire [3:0] start_parities = {4{start_parity}};

    always @(posedge clk) begin
        if (!rst_n) begin
            tap_parity <= 4'd0;
            parity_flip <= 4'd0;
        end else begin
            tap_parity <= (tap_sof & start_parities) | (~tap_sof & tap_parity);
            parity_flip <= parity_flip ^ (tap_sof & ~(tap_parity ^ start_parities));
        end
    end

    assign aligned_frame = tap_frame ^ parity_flip;
    assign aligned_w_frame = tap_w_frame ^ parity_flip;
    assign aligned_e_frame = tap_e_frame ^ parity_flip;

    // seam state
    // a tap still bad from its last frame leaves its neighbor's clean start
    // standing, because the two starts of one frame come a few cycles apart,
    // while a new fault of either tap cancels both starts
    // a store error counts only against a tap whose frame its request
    // belongs to, so an error of the previous frame neither cancels a start
    // of the new one nor puts the seam in fallback once both taps started it
    // requests still of the frame before a rejoin stay released, because
    // that frame is the one whose seam data a faulty neighbor lost
    wire [2:0] invalid;
    wire [2:0] east_invalid;
    wire [2:0] west_invalid;

    genvar seam;
    generate
        for (seam = 0; seam < 3; seam = seam + 1) begin : g_seam
            reg  seam_off;
            reg  left_started;
            reg  right_started;
            wire east_left = east_error[seam] & (east_error_frame[seam] == tap_parity[seam]);
            wire west_left = west_error[seam] & (west_error_frame[seam] == tap_parity[seam]);
            wire east_right = east_error[seam] & (east_error_frame[seam] == tap_parity[seam + 1]);
            wire west_right = west_error[seam] & (west_error_frame[seam] == tap_parity[seam + 1]);
            wire store_fault = east_left | west_left | east_right | west_right;
            wire fault = tap_bad[seam] | tap_bad[seam + 1] | store_fault;
            wire left_cancel = tap_bad[seam] | east_left | west_left | new_fault[seam + 1];
            wire right_cancel = tap_bad[seam + 1] | east_right | west_right | new_fault[seam];
            wire left_seen = tap_sof[seam] | (left_started & !left_cancel);
            wire right_seen = tap_sof[seam + 1] | (right_started & !right_cancel);

            always @(posedge clk) begin
                if (!rst_n) begin
                    seam_off <= 1'b1;
                    left_started <= 1'b0;
                    right_started <= 1'b0;
                end else begin
                    left_started <= left_seen;
                    right_started <= right_seen;
                    if (fault)
                        seam_off <= 1'b1;
                    else if (left_seen & right_seen)
                        seam_off <= 1'b0;
                end
            end

            // old requests after a rejoin
            reg  east_stale;
            reg  west_stale;
            reg  east_rejoin_frame;
            reg  west_rejoin_frame;
            wire rejoin = seam_off & !fault & left_seen & right_seen;
            wire left_frame = tap_sof[seam] ? start_parity : tap_parity[seam];
            wire right_frame = tap_sof[seam + 1] ? start_parity : tap_parity[seam + 1];
            wire east_request = aligned_e_frame[seam];
            wire west_request = aligned_w_frame[seam + 1];

            always @(posedge clk) begin
                if (!rst_n) begin
                    east_stale <= 1'b0;
                    west_stale <= 1'b0;
                    east_rejoin_frame <= 1'b0;
                    west_rejoin_frame <= 1'b0;
                end else if (rejoin) begin
                    east_stale <= east_request != left_frame;
                    west_stale <= west_request != right_frame;
                    east_rejoin_frame <= left_frame;
                    west_rejoin_frame <= right_frame;
                end else begin
                    if (east_request == east_rejoin_frame)
                        east_stale <= 1'b0;
                    if (west_request == west_rejoin_frame)
                        west_stale <= 1'b0;
                end
            end

            assign invalid[seam] = seam_off;
            assign east_invalid[seam] = seam_off | east_stale;
            assign west_invalid[seam] = seam_off | west_stale;
        end
    endgenerate

    assign seam_invalid = invalid;

    // tap 0 west and tap 3 east have no neighbor
    assign tap0_w_data = 120'd0;
    assign tap0_w_hit = 1'b0;
    assign tap0_w_invalid = 1'b1;
    assign tap0_e_data = east_data0;
    assign tap0_e_hit = east_hit[0];
    assign tap0_e_invalid = east_invalid[0];

    assign tap1_w_data = west_data0;
    assign tap1_w_hit = west_hit[0];
    assign tap1_w_invalid = west_invalid[0];
    assign tap1_e_data = east_data1;
    assign tap1_e_hit = east_hit[1];
    assign tap1_e_invalid = east_invalid[1];

    assign tap2_w_data = west_data1;
    assign tap2_w_hit = west_hit[1];
    assign tap2_w_invalid = west_invalid[1];
    assign tap2_e_data = east_data2;
    assign tap2_e_hit = east_hit[2];
    assign tap2_e_invalid = east_invalid[2];

    assign tap3_w_data = west_data2;
    assign tap3_w_hit = west_hit[2];
    assign tap3_w_invalid = west_invalid[2];
    assign tap3_e_data = 120'd0;
    assign tap3_e_hit = 1'b0;
    assign tap3_e_invalid = 1'b1;

endmodule
