module dms_line_sram (
    input  wire        clk,
    input  wire        rst_n,
    input  wire        scan_en,
    input  wire        test_mode,
    input  wire        read_enable,
    input  wire        write_enable,
    input  wire [7:0]  address,
    input  wire [59:0] write_data,
    output reg  [59:0] read_data
);

    wire        chip_enable = read_enable & !test_mode;
    wire [63:0] ram_data;

    fakeram_256x64 u_ram (
        .rd_out  (ram_data),
        .addr_in (address),
        .we_in   (write_enable),
        .wd_in   ({4'b0000, write_data}),
        .clk     (clk),
        .ce_in   (chip_enable)
    );

    // the capture register follows the read and never the pipeline advance,
    // because the macro drives X in every cycle without chip enable
    reg  capture_pending;
    wire capture_clk;

    always @(posedge clk) begin
        if (!rst_n)
            capture_pending <= 1'b0;
        else
            capture_pending <= chip_enable;
    end

    dms_clock_gate u_capture_gate (
        .clk         (clk),
        .enable      (capture_pending),
        .test_enable (scan_en),
        .gated_clk   (capture_clk)
    );

    always @(posedge capture_clk) begin
        read_data <= ram_data[59:0];
    end

endmodule
