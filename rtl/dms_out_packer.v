module dms_out_packer (
    input  wire         clk,
    input  wire         rst_n,
    input  wire         scan_en,

    input  wire [71:0]  tap0_data,
    input  wire         tap0_valid,
    input  wire         tap0_sof,
    input  wire         tap0_eol,
    output wire         tap0_ready,
    input  wire         tap0_busy,
    input  wire [71:0]  tap1_data,
    input  wire         tap1_valid,
    input  wire         tap1_sof,
    input  wire         tap1_eol,
    output wire         tap1_ready,
    input  wire         tap1_busy,
    input  wire [71:0]  tap2_data,
    input  wire         tap2_valid,
    input  wire         tap2_sof,
    input  wire         tap2_eol,
    output wire         tap2_ready,
    input  wire         tap2_busy,
    input  wire [71:0]  tap3_data,
    input  wire         tap3_valid,
    input  wire         tap3_sof,
    input  wire         tap3_eol,
    output wire         tap3_ready,
    input  wire         tap3_busy,

    output reg  [287:0] m_axis_tdata,
    output reg          m_axis_tvalid,
    input  wire         m_axis_tready,
    output reg          m_axis_tlast,
    output reg          m_axis_tuser,
    output reg  [1:0]   m_axis_tid
);

    // taps 1 and 3 deliver their pairs in descending column order
    localparam [3:0] DESCENDING = 4'b1010;

    wire [287:0] pair_data = {tap3_data, tap2_data, tap1_data, tap0_data};
    wire [3:0]   pair_valid = {tap3_valid, tap2_valid, tap1_valid, tap0_valid};
    wire [3:0]   pair_sof = {tap3_sof, tap2_sof, tap1_sof, tap0_sof};
    wire [3:0]   pair_eol = {tap3_eol, tap2_eol, tap1_eol, tap0_eol};
    wire [3:0]   pair_busy = {tap3_busy, tap2_busy, tap1_busy, tap0_busy};
    wire [3:0]   pair_ready;

    assign tap0_ready = pair_ready[0];
    assign tap1_ready = pair_ready[1];
    assign tap2_ready = pair_ready[2];
    assign tap3_ready = pair_ready[3];

    // arbiter grant
    wire [3:0] grant;

    // beat queues, two beats per tap
    wire [1151:0] head_data;
    wire [3:0]    head_last;
    wire [3:0]    head_first;
    wire [3:0]    head_valid;

    genvar tap;
    generate
        for (tap = 0; tap < 4; tap = tap + 1) begin : g_tap
            reg  [1:0] pair_count;
            reg        write_entry;
            reg        read_entry;
            reg  [1:0] full_count;
            reg        ready;
            reg  [1:0] last_flag;
            reg  [1:0] first_flag;
            wire [71:0] data = pair_data[72*tap +: 72];
            wire       accept = pair_valid[tap] & ready;
            wire       beat_done = accept & ((pair_count == 2'd3) | pair_eol[tap]);
            wire       pop = grant[tap];
            wire [1:0] slot = DESCENDING[tap] ? 2'd3 - pair_count : pair_count;
            wire [1:0] next_full = full_count + {1'b0, beat_done} - {1'b0, pop};

            // a tap reset drops the partial beat, so the tap's next frame starts
            // at slot 0 and complete beats already queued still go out
            always @(posedge clk) begin
                if (!rst_n) begin
                    pair_count <= 2'd0;
                    write_entry <= 1'b0;
                    read_entry <= 1'b0;
                    full_count <= 2'd0;
                    ready <= 1'b0;
                end else begin
                    if (beat_done | pair_busy[tap])
                        pair_count <= 2'd0;
                    else if (accept)
                        pair_count <= pair_count + 2'd1;
                    if (beat_done)
                        write_entry <= !write_entry;
                    if (pop)
                        read_entry <= !read_entry;
                    full_count <= next_full;
                    ready <= next_full != 2'd2;
                end
            end

            // beat marks
            always @(posedge clk) begin
                if (!rst_n) begin
                    last_flag <= 2'b00;
                    first_flag <= 2'b00;
                end else if (accept & !write_entry) begin
                    last_flag[0] <= pair_eol[tap];
                    first_flag[0] <= pair_sof[tap] | ((pair_count != 2'd0) & first_flag[0]);
                end else if (accept) begin
                    last_flag[1] <= pair_eol[tap];
                    first_flag[1] <= pair_sof[tap] | ((pair_count != 2'd0) & first_flag[1]);
                end
            end

            // pixel pairs, one clock gate per pair slot
            wire [575:0] entry_data;
            genvar entry;
            genvar pair;
            for (entry = 0; entry < 2; entry = entry + 1) begin : g_entry
                for (pair = 0; pair < 4; pair = pair + 1) begin : g_pair
                    reg  [71:0] pixels;
                    wire        pair_clk;

                    dms_clock_gate u_pair_gate (
                        .clk         (clk),
                        .enable      (accept & (write_entry == entry) & (slot == pair)),
                        .test_enable (scan_en),
                        .gated_clk   (pair_clk)
                    );

                    always @(posedge pair_clk) begin
                        pixels <= data;
                    end

                    assign entry_data[288*entry + 72*pair +: 72] = pixels;
                end
            end

            assign pair_ready[tap] = ready;
            assign head_valid[tap] = full_count != 2'd0;
            assign head_data[288*tap +: 288] = read_entry ? entry_data[575:288] : entry_data[287:0];
            assign head_last[tap] = last_flag[read_entry];
            assign head_first[tap] = first_flag[read_entry];
        end
    endgenerate

    // round robin over taps with a full beat
    // the grant waits only for an empty skid register and never sees m_axis_tready
    reg  [1:0] last_grant;
    reg        skid_valid;
    wire       take_allowed = !skid_valid;

    wire [7:0] doubled = {head_valid, head_valid} >> (last_grant + 2'd1);
    wire [2:0] rotated = doubled[2:0];
    wire [1:0] rotated_pick = rotated[0] ? 2'd0 : rotated[1] ? 2'd1 : rotated[2] ? 2'd2 : 2'd3;
    wire       any_full = |head_valid;
    wire [1:0] pick = last_grant + 2'd1 + rotated_pick;
    wire       take = take_allowed & any_full;

    assign grant = take ? (4'b0001 << pick) : 4'b0000;

    always @(posedge clk) begin
        if (!rst_n)
            last_grant <= 2'd3;
        else if (take)
            last_grant <= pick;
    end

    wire [3:0]   pick_select = 4'b0001 << pick;
    wire [287:0] offered_data = ({288{pick_select[0]}} & head_data[287:0]) | ({288{pick_select[1]}} & head_data[575:288]) | ({288{pick_select[2]}} & head_data[863:576]) | ({288{pick_select[3]}} & head_data[1151:864]);
    wire         offered_last = |(pick_select & head_last);
    wire         offered_first = |(pick_select & head_first);

    // skid register
    // it loads on every grant but only counts as full when the port register
    // kept its beat
    reg [287:0] skid_data;
    reg         skid_last;
    reg         skid_first;
    reg [1:0]   skid_id;
    wire        skid_clk;

    dms_clock_gate u_skid_gate (
        .clk         (clk),
        .enable      (take),
        .test_enable (scan_en),
        .gated_clk   (skid_clk)
    );

    always @(posedge skid_clk) begin
        skid_data <= offered_data;
        skid_last <= offered_last;
        skid_first <= offered_first;
        skid_id <= pick;
    end

    // m_axis_tready reaches only this gate enable and the two valid flags, so
    // every 288-bit mux has a registered select
    wire port_load = m_axis_tready | !m_axis_tvalid;
    wire port_clk;

    dms_clock_gate u_port_gate (
        .clk         (clk),
        .enable      (port_load),
        .test_enable (scan_en),
        .gated_clk   (port_clk)
    );

    always @(posedge port_clk) begin
        m_axis_tdata <= skid_valid ? skid_data : offered_data;
        m_axis_tlast <= skid_valid ? skid_last : offered_last;
        m_axis_tuser <= skid_valid ? skid_first : offered_first;
        m_axis_tid <= skid_valid ? skid_id : pick;
    end

    always @(posedge clk) begin
        if (!rst_n) begin
            m_axis_tvalid <= 1'b0;
            skid_valid <= 1'b0;
        end else if (port_load) begin
            m_axis_tvalid <= skid_valid | take;
            skid_valid <= 1'b0;
        end else begin
            skid_valid <= skid_valid | take;
        end
    end

endmodule
