// Schedule slot, 256 words x 64 bits (two PRB entries a word)
module cpd_sched_ram (
    input         clk,
    input         ce,
    input         we,
    input  [7:0]  addr,
    input  [63:0] wdata,
    output [63:0] rdata
);

    fakeram_256x64 u_ram (
        .clk     (clk),
        .ce_in   (ce),
        .we_in   (we),
        .addr_in (addr),
        .wd_in   (wdata),
        .rd_out  (rdata)
    );

endmodule
