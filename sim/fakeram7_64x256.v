// Simulation model of the fakeram7_64x256 macro (the kit ships only a stub)
module fakeram7_64x256 (
    input            clk,
    input            ce_in,
    input            we_in,
    input  [5:0]     addr_in,
    input  [255:0]   wd_in,
    output reg [255:0] rd_out
);

    reg [255:0] mem [0:63];

    integer word;

    // A write replaces the word and returns the old one. Reads with ce_in low
    // give X, and an unknown address or write enable corrupts the whole array.
    always @(posedge clk) begin
        if (ce_in) begin
            if ((^we_in === 1'bx) || (^addr_in === 1'bx)) begin
                for (word = 0; word < 64; word = word + 1)
                    mem[word] <= {256{1'bx}};
            end else if (we_in) begin
                mem[addr_in] <= wd_in;
            end
            rd_out <= mem[addr_in];
        end else begin
            rd_out <= {256{1'bx}};
        end
    end

endmodule
