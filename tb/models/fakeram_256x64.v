// clock edges and accesses that each instance sees on its pins, read by the testbench
package fakeram_256x64_pins;

    localparam int INSTANCES = 64;

    int          count = 0;
    string       names [INSTANCES];
    int unsigned edges [INSTANCES];
    int unsigned last_access [INSTANCES];

    // entries are cleared here, since gate-level runs fill uninitialised variables at random
    function automatic int enroll(string name);
        names[count] = name;
        edges[count] = 0;
        last_access[count] = 0;
        count++;
        return count - 1;
    endfunction

    function automatic void note_edge(int index, bit access);
        edges[index] = edges[index] + 1;
        if (access)
            last_access[index] = edges[index];
    endfunction

endpackage

module fakeram_256x64 (
    output reg  [63:0] rd_out,
    input  wire [7:0]  addr_in,
    input  wire        we_in,
    input  wire [63:0] wd_in,
    input  wire        clk,
    input  wire        ce_in
);

    import fakeram_256x64_pins::*;

    reg [63:0] memory [0:255];
    integer    index;
    int        pins_index;

    // read before write, and a write replaces the word
    always @(posedge clk) begin
        if (ce_in === 1'b1)
            rd_out <= memory[addr_in];
        else
            rd_out <= {64{1'bx}};

        // an unknown enable or address spoils what it may have written, and with the macro enabled an unknown write
        // enable or address spoils the whole array, as in the kit's model
        if (ce_in === 1'b1 && ((we_in !== 1'b0 && we_in !== 1'b1) || ^addr_in === 1'bx)) begin
            for (index = 0; index < 256; index = index + 1)
                memory[index] <= {64{1'bx}};
        end else if (ce_in !== 1'b0 && we_in !== 1'b0) begin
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

    // access record
    initial
        pins_index = enroll($sformatf("%m"));

    always @(posedge clk)
        note_edge(pins_index, ce_in !== 1'b0 || we_in !== 1'b0);

endmodule
