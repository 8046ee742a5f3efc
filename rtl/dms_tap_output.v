module dms_tap_output (
    input  wire        clk,
    input  wire        rst_n,
    input  wire        scan_en,
    input  wire        cfg_reverse,
    output wire        advance,
    input  wire        in_valid,
    input  wire [35:0] in_rgb0,
    input  wire [35:0] in_rgb1,
    input  wire        in_sof,
    input  wire        in_eol,
    output wire [71:0] px_data,
    output wire        px_valid,
    input  wire        px_ready,
    output wire        px_sof,
    output wire        px_eol
);

    // the pipeline advance depends on the spare register alone, so px_ready
    // reaches only the two output registers
    reg        out_valid;
    reg        spare_valid;
    reg [73:0] out_entry;
    reg [73:0] spare_entry;

    wire [71:0] ordered = cfg_reverse ? {in_rgb0, in_rgb1} : {in_rgb1, in_rgb0};
    wire [73:0] incoming = {in_eol, in_sof, ordered};

    assign advance = !spare_valid;

    wire push = advance & in_valid;
    wire pop = out_valid & px_ready;
    wire load_out = (push & (!out_valid | pop)) | (pop & spare_valid);
    wire load_spare = push & out_valid & !pop;

    always @(posedge clk) begin
        if (!rst_n) begin
            out_valid <= 1'b0;
            spare_valid <= 1'b0;
        end else begin
            if (load_out)
                out_valid <= 1'b1;
            else if (pop)
                out_valid <= 1'b0;
            if (load_spare)
                spare_valid <= 1'b1;
            else if (pop)
                spare_valid <= 1'b0;
        end
    end

    wire clk_out;
    wire clk_spare;

    dms_clock_gate u_gate_out (
        .clk         (clk),
        .enable      (load_out),
        .test_enable (scan_en),
        .gated_clk   (clk_out)
    );

    dms_clock_gate u_gate_spare (
        .clk         (clk),
        .enable      (load_spare),
        .test_enable (scan_en),
        .gated_clk   (clk_spare)
    );

    always @(posedge clk_out)
        out_entry <= spare_valid ? spare_entry : incoming;

    always @(posedge clk_spare)
        spare_entry <= incoming;

    assign px_data = out_entry[71:0];
    assign px_sof = out_entry[72] & out_valid;
    assign px_eol = out_entry[73] & out_valid;
    assign px_valid = out_valid;

endmodule
