// Weight table, 64 beams x 256 bits
module cpd_wt_ram (
    input          clk,
    input          ce,
    input          we,
    input  [5:0]   addr,
    input  [255:0] wdata,
    output [255:0] rdata
);

    fakeram7_64x256 u_ram (
        .clk     (clk),
        .ce_in   (ce),
        .we_in   (we),
        .addr_in (addr),
        .wd_in   (wdata),
        .rd_out  (rdata)
    );

endmodule
