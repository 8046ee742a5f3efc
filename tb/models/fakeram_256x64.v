module fakeram_256x64 (
    output reg  [63:0] rd_out,
    input  wire [7:0]  addr_in,
    input  wire        we_in,
    input  wire [63:0] wd_in,
    input  wire        clk,
    input  wire        ce_in
);

    reg [63:0] memory [0:255];
    integer    index;

    // read before write, and a write replaces the word
    always @(posedge clk) begin
        if (ce_in === 1'b1)
            rd_out <= memory[addr_in];
        else
            rd_out <= {64{1'bx}};

        // an unknown enable or address spoils what it may have written
        if (ce_in !== 1'b0 && we_in !== 1'b0) begin
            if (^addr_in === 1'bx) begin
                for (index = 0; index < 256; index = index + 1)
                    memory[index] <= {64{1'bx}};
            end else if (ce_in === 1'b1 && we_in === 1'b1) begin
                memory[addr_in] <= wd_in;
            end else begin
                memory[addr_in] <= {64{1'bx}};
            end
        end
    end

endmodule
