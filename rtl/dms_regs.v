module dms_regs (
    input  wire         clk_cfg,
    input  wire         rst_cfg_n,
    input  wire         clk_core,
    input  wire         rst_core_n,
    input  wire         scan_en,

    input  wire [11:0]  s_axil_awaddr,
    input  wire         s_axil_awvalid,
    output reg          s_axil_awready,
    input  wire [31:0]  s_axil_wdata,
    input  wire [3:0]   s_axil_wstrb,
    input  wire         s_axil_wvalid,
    output reg          s_axil_wready,
    output wire [1:0]   s_axil_bresp,
    output reg          s_axil_bvalid,
    input  wire         s_axil_bready,
    input  wire [11:0]  s_axil_araddr,
    input  wire         s_axil_arvalid,
    output reg          s_axil_arready,
    output reg  [31:0]  s_axil_rdata,
    output wire [1:0]   s_axil_rresp,
    output reg          s_axil_rvalid,
    input  wire         s_axil_rready,
    output reg          irq,

    output wire [191:0] cfg_gain,
    output wire [191:0] cfg_offset,
    output wire [7:0]   cfg_phase,
    output wire [3:0]   cfg_load,
    output wire [3:0]   cfg_hwm_clear,
    output wire [7:0]   loaded_phase,
    output reg          seam_enable,
    output reg  [12:0]  frame_lines,
    output reg  [11:0]  bright_level,

    input  wire [3:0]   stat_loaded,
    input  wire [19:0]  stat_hwm,
    input  wire [3:0]   stat_overflow,
    input  wire [3:0]   stat_short,
    input  wire [3:0]   stat_long,
    input  wire [3:0]   stat_sync,
    input  wire [3:0]   stat_busy,
    input  wire [2:0]   seam_invalid,
    input  wire [95:0]  adj_gain,
    input  wire [95:0]  adj_offset
);

    localparam [31:0] ID_VALUE = 32'h444D5301;

    assign s_axil_bresp = 2'b00;
    assign s_axil_rresp = 2'b00;

    // write channel
    // address and data are taken independently, and the write happens once
    // both are held and the response is free
    reg  [11:0] write_address;
    reg  [31:0] write_data;
    reg  [3:0]  write_strobe;
    reg         address_held;
    reg         data_held;

    wire address_taken = s_axil_awvalid & s_axil_awready;
    wire data_taken = s_axil_wvalid & s_axil_wready;
    wire write_now = address_held & data_held & !s_axil_bvalid;
    wire address_next = address_held ? !write_now : address_taken;
    wire data_next = data_held ? !write_now : data_taken;

    always @(posedge clk_cfg) begin
        if (!rst_cfg_n) begin
            address_held <= 1'b0;
            data_held <= 1'b0;
            s_axil_awready <= 1'b0;
            s_axil_wready <= 1'b0;
            s_axil_bvalid <= 1'b0;
        end else begin
            address_held <= address_next;
            data_held <= data_next;
            s_axil_awready <= !address_next;
            s_axil_wready <= !data_next;
            if (write_now)
                s_axil_bvalid <= 1'b1;
            else if (s_axil_bready)
                s_axil_bvalid <= 1'b0;
        end
    end

    always @(posedge clk_cfg) begin
        if (address_taken)
            write_address <= s_axil_awaddr;
        if (data_taken) begin
            write_data <= s_axil_wdata;
            write_strobe <= s_axil_wstrb;
        end
    end

    // decode of the held write
    wire [31:0] byte_mask = {{8{write_strobe[3]}}, {8{write_strobe[2]}}, {8{write_strobe[1]}}, {8{write_strobe[0]}}};
    wire [31:0] masked_data = write_data & byte_mask;
    wire        global_page = write_address[11:8] == 4'h0;
    wire        tap_page = write_address[11:8] == 4'h1;
    wire [3:0]  word = write_address[5:2];
    wire [1:0]  write_tap = write_address[7:6];
    wire        write_ctrl = write_now & global_page & (write_address[7:2] == 6'h01);
    wire        write_irq_enable = write_now & global_page & (write_address[7:2] == 6'h03);
    wire        write_frame_lines = write_now & global_page & (write_address[7:2] == 6'h04);
    wire        write_bright = write_now & global_page & (write_address[7:2] == 6'h05);

    // global registers
    reg  [3:0] irq_enable;
    wire       update_busy;
    wire       update_start = write_ctrl & write_strobe[0] & write_data[0] & !update_busy;
    reg        update_toggle;

    always @(posedge clk_cfg) begin
        if (!rst_cfg_n) begin
            seam_enable <= 1'b1;
            irq_enable <= 4'd0;
            frame_lines <= 13'd4916;
            bright_level <= 12'd512;
            update_toggle <= 1'b0;
        end else begin
            if (write_ctrl & write_strobe[0])
                seam_enable <= write_data[1];
            if (write_irq_enable & write_strobe[0])
                irq_enable <= write_data[3:0];
            if (write_frame_lines)
                frame_lines <= (frame_lines & ~byte_mask[12:0]) | masked_data[12:0];
            if (write_bright)
                bright_level <= (bright_level & ~byte_mask[11:0]) | masked_data[11:0];
            if (update_start)
                update_toggle <= !update_toggle;
        end
    end

    // events for the core side travel as toggles, so each one lasts exactly
    // one core cycle although the cfg cycle spans two
    reg [3:0] hwm_toggle;
    reg [3:0] err_toggle;
    reg [5:0] err_clear_mask;
    reg       update_seen;

    // per-tap staged registers and their snapshots
    wire [31:0] tap_read_word [0:3];
    wire [3:0]  err_any;
    reg  [1:0]  read_tap;
    reg  [3:0]  read_word;

    genvar tap;
    generate
        for (tap = 0; tap < 4; tap = tap + 1) begin : g_tap
            reg  [1:0]  phase;
            reg  [1:0]  phase_snapshot;
            reg  [47:0] gain_snapshot;
            reg  [47:0] offset_snapshot;
            wire        selected = write_now & tap_page & (write_tap == tap);
            wire        phase_clk;
            wire [95:0] staged;

            dms_clock_gate u_phase_gate (
                .clk         (clk_cfg),
                .enable      ((selected & (word == 4'h0) & write_strobe[0]) | !rst_cfg_n),
                .test_enable (scan_en),
                .gated_clk   (phase_clk)
            );

            always @(posedge phase_clk) begin
                if (!rst_cfg_n)
                    phase <= 2'd0;
                else
                    phase <= write_data[1:0];
            end

            // gain and offset words hold two 12-bit fields at bits 11:0 and
            // 27:16, written byte by byte through a gate each
            genvar staged_word;
            genvar lane;
            for (staged_word = 0; staged_word < 4; staged_word = staged_word + 1) begin : g_word
                localparam [23:0] RESET_VALUE = (staged_word < 2) ? {12'd1024, 12'd1024} : 24'd0;

                for (lane = 0; lane < 4; lane = lane + 1) begin : g_byte
                    localparam FIELD_LOW = (lane == 0) ? 0 : (lane == 1) ? 8 : (lane == 2) ? 12 : 20;
                    localparam WIDTH = (lane % 2 == 0) ? 8 : 4;
                    reg  [WIDTH-1:0] part;
                    wire             part_clk;

                    dms_clock_gate u_byte_gate (
                        .clk         (clk_cfg),
                        .enable      ((selected & (word == staged_word + 1) & write_strobe[lane]) | !rst_cfg_n),
                        .test_enable (scan_en),
                        .gated_clk   (part_clk)
                    );

                    always @(posedge part_clk) begin
                        if (!rst_cfg_n)
                            part <= RESET_VALUE[FIELD_LOW +: WIDTH];
                        else
                            part <= write_data[8*lane +: WIDTH];
                    end

                    assign staged[24*staged_word + FIELD_LOW +: WIDTH] = part;
                end
            end

            wire [47:0] gain = staged[47:0];
            wire [47:0] offset = staged[95:48];
            wire [31:0] gain_low = {4'd0, gain[23:12], 4'd0, gain[11:0]};
            wire [31:0] gain_high = {4'd0, gain[47:36], 4'd0, gain[35:24]};
            wire [31:0] offset_low = {4'd0, offset[23:12], 4'd0, offset[11:0]};
            wire [31:0] offset_high = {4'd0, offset[47:36], 4'd0, offset[35:24]};

            // the snapshot only changes when no tap has an update pending
            wire snapshot_clk;

            dms_clock_gate u_snapshot_gate (
                .clk         (clk_cfg),
                .enable      (update_start | !rst_cfg_n),
                .test_enable (scan_en),
                .gated_clk   (snapshot_clk)
            );

            always @(posedge snapshot_clk) begin
                if (!rst_cfg_n) begin
                    phase_snapshot <= 2'd0;
                    gain_snapshot <= {4{12'd1024}};
                    offset_snapshot <= 48'd0;
                end else begin
                    phase_snapshot <= phase;
                    gain_snapshot <= gain;
                    offset_snapshot <= offset;
                end
            end

            assign cfg_phase[2*tap +: 2] = phase_snapshot;
            assign cfg_gain[48*tap +: 48] = gain_snapshot;
            assign cfg_offset[48*tap +: 48] = offset_snapshot;

            // core side of each tap
            reg       pending;
            reg [1:0] phase_loaded;
            reg       hwm_seen;
            reg       hwm_clear;
            reg [4:0] hwm;
            reg       err_seen;
            reg [5:0] err;
            reg       busy_before;
            reg       fallback_before;
            wire      update_event = update_toggle ^ update_seen;
            wire      err_clear = err_toggle[tap] ^ err_seen;
            wire      fallback;

            if (tap == 0) begin : g_fallback_first
                assign fallback = seam_invalid[0];
            end else if (tap == 3) begin : g_fallback_last
                assign fallback = seam_invalid[2];
            end else begin : g_fallback_middle
                assign fallback = seam_invalid[tap - 1] | seam_invalid[tap];
            end

            wire [5:0] err_set = {
                stat_busy[tap] & !busy_before,
                fallback & !fallback_before,
                stat_sync[tap],
                stat_long[tap],
                stat_short[tap],
                stat_overflow[tap]
            };

            always @(posedge clk_core) begin
                if (!rst_core_n) begin
                    pending <= 1'b0;
                    phase_loaded <= 2'd0;
                    hwm_seen <= 1'b0;
                    hwm_clear <= 1'b0;
                    hwm <= 5'd0;
                    err_seen <= 1'b0;
                    err <= 6'd0;
                    busy_before <= 1'b1;
                    fallback_before <= 1'b1;
                end else begin
                    if (update_event)
                        pending <= 1'b1;
                    else if (stat_loaded[tap])
                        pending <= 1'b0;
                    if (stat_loaded[tap])
                        phase_loaded <= phase_snapshot;
                    hwm <= stat_hwm[5*tap +: 5];
                    hwm_seen <= hwm_toggle[tap];
                    hwm_clear <= hwm_toggle[tap] ^ hwm_seen;
                    err_seen <= err_toggle[tap];
                    err <= err_set | (err & ~(err_clear ? err_clear_mask : 6'd0));
                    busy_before <= stat_busy[tap];
                    fallback_before <= fallback;
                end
            end

            assign cfg_load[tap] = pending;
            assign cfg_hwm_clear[tap] = hwm_clear;
            assign loaded_phase[2*tap +: 2] = phase_loaded;
            assign err_any[tap] = |err;

            // read words of this tap
            wire [31:0] adj_gain_word;
            wire [31:0] adj_offset_word;

            if (tap == 0) begin : g_adj_reference
                assign adj_gain_word = 32'd0;
                assign adj_offset_word = 32'd0;
            end else begin : g_adj_matched
                assign adj_gain_word = adj_gain[32*(tap - 1) +: 32];
                assign adj_offset_word = adj_offset[32*(tap - 1) +: 32];
            end

            reg [31:0] tap_value;

            always @(*) begin
                case (read_word)
                    4'h0: tap_value = {30'd0, phase};
                    4'h1: tap_value = gain_low;
                    4'h2: tap_value = gain_high;
                    4'h3: tap_value = offset_low;
                    4'h4: tap_value = offset_high;
                    4'h5: tap_value = {27'd0, hwm};
                    4'h6: tap_value = {26'd0, err};
                    4'h7: tap_value = adj_gain_word;
                    4'h8: tap_value = adj_offset_word;
                    default: tap_value = 32'd0;
                endcase
            end

            assign tap_read_word[tap] = tap_value;
        end
    endgenerate

    // core side of the update bit
    always @(posedge clk_core) begin
        if (!rst_core_n)
            update_seen <= 1'b0;
        else
            update_seen <= update_toggle;
    end

    assign update_busy = |cfg_load;

    // hwm clear and error clear events
    always @(posedge clk_cfg) begin
        if (!rst_cfg_n) begin
            hwm_toggle <= 4'd0;
            err_toggle <= 4'd0;
            err_clear_mask <= 6'd0;
        end else if (write_now & tap_page) begin
            if (word == 4'h5)
                hwm_toggle[write_tap] <= !hwm_toggle[write_tap];
            if ((word == 4'h6) & write_strobe[0]) begin
                err_toggle[write_tap] <= !err_toggle[write_tap];
                err_clear_mask <= write_data[5:0];
            end
        end
    end

    // read channel
    wire [11:0] read_address = s_axil_araddr;
    wire        read_taken = s_axil_arvalid & s_axil_arready;
    reg  [31:0] global_value;

    always @(*) begin
        read_tap = read_address[7:6];
        read_word = read_address[5:2];
    end

    always @(*) begin
        case (read_address[7:2])
            6'h00: global_value = ID_VALUE;
            6'h01: global_value = {30'd0, seam_enable, update_busy};
            6'h02: global_value = {28'd0, err_any};
            6'h03: global_value = {28'd0, irq_enable};
            6'h04: global_value = {19'd0, frame_lines};
            6'h05: global_value = {20'd0, bright_level};
            default: global_value = 32'd0;
        endcase
    end

    wire [31:0] read_value = (read_address[11:8] == 4'h0) ? global_value : (read_address[11:8] == 4'h1) ? tap_read_word[read_tap] : 32'd0;

    always @(posedge clk_cfg) begin
        if (!rst_cfg_n) begin
            s_axil_arready <= 1'b0;
            s_axil_rvalid <= 1'b0;
        end else if (read_taken) begin
            s_axil_arready <= 1'b0;
            s_axil_rvalid <= 1'b1;
        end else if (s_axil_rvalid & s_axil_rready) begin
            s_axil_arready <= 1'b1;
            s_axil_rvalid <= 1'b0;
        end else if (!s_axil_rvalid) begin
            s_axil_arready <= 1'b1;
        end
    end

    always @(posedge clk_cfg) begin
        if (read_taken)
            s_axil_rdata <= read_value;
    end

    // interrupt, registered on clk_cfg for its port budget
    always @(posedge clk_cfg) begin
        if (!rst_cfg_n)
            irq <= 1'b0;
        else
            irq <= |(err_any & irq_enable);
    end

endmodule
