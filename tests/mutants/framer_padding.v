module framer_padding_proof (
    input  wire        clk,
    input  wire        rst_n,
    input  wire        config_rst_n,
    input  wire        cfg_reverse,
    input  wire [1:0]  cfg_phase,
    input  wire        cfg_load,
    input  wire        advance,
    input  wire        head_valid,
    input  wire [99:0] head_word
);

    wire pop;

    dms_tap_framer u_framer (
        .clk              (clk),
        .rst_n            (rst_n),
        .config_rst_n     (config_rst_n),
        .scan_en          (1'b0),
        .cfg_reverse      (cfg_reverse),
        .cfg_phase        (cfg_phase),
        .cfg_load         (cfg_load),
        .advance          (advance),
        .head_valid       (head_valid),
        .head_word        (head_word),
        .pop              (pop),
        .pair_valid       (),
        .pair_pixels      (),
        .pair_sites       (),
        .pair_line_start  (),
        .pair_frame_start (),
        .pair_load        (),
        .pair_line        (),
        .pair_frame       (),
        .pair_phase       (),
        .frame_start      (),
        .line_error       (),
        .stat_sof         (),
        .stat_short       (),
        .stat_long        (),
        .stat_sync        ()
    );

    // the FIFO's head as the write side fills it: a word stays at the head until it is popped, a marker carries
    // no other mark, and the entry after a marker is a start word (the write-side proof)
    reg        head_held;
    reg [99:0] held_word;
    reg        marker_popped;

    always @(posedge clk) begin
        head_held <= rst_n & head_valid & !pop;
        held_word <= head_word;
        if (!rst_n)
            marker_popped <= 1'b0;
        else if (pop)
            marker_popped <= head_word[99];
    end

    always @(*) begin
        if (head_held)
            assume (head_valid && (head_word == held_word));
        if (head_word[99])
            assume (head_word[98:96] == 3'd0);
        if (marker_popped && head_valid)
            assume (head_word[96] || head_word[97]);
    end

endmodule
