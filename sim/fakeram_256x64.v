// Simulation model of the fakeram_256x64 macro, with plain writes
module fakeram_256x64 (
    input           clk,
    input           ce_in,
    input           we_in,
    input  [7:0]    addr_in,
    input  [63:0]   wd_in,
    output reg [63:0] rd_out
);

    reg [63:0] mem [0:255];

    integer word;

    // The kit's own model ORs a write into the old word, which the macro does
    // not do. A write here replaces the word and returns the old one. Reads with
    // ce_in low give X, and an unknown address or write enable corrupts the array.
    always @(posedge clk) begin
        if (ce_in) begin
            if ((^we_in === 1'bx) || (^addr_in === 1'bx)) begin
                for (word = 0; word < 256; word = word + 1)
                    mem[word] <= {64{1'bx}};
            end else if (we_in) begin
                mem[addr_in] <= wd_in;
            end
            rd_out <= mem[addr_in];
        end else begin
            rd_out <= {64{1'bx}};
        end
    end

endmodule
