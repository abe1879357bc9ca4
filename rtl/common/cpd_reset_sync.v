// Reset synchronizer with asynchronous assertion and release after two clock edges
module cpd_reset_sync (
    input  clk,
    input  arst_n,
    output rst_n_sync
);

    reg meta;
    reg stable;

    always @(posedge clk or negedge arst_n) begin
        if (!arst_n) begin
            meta <= 1'b0;
            stable <= 1'b0;
        end else begin
            meta <= 1'b1;
            stable <= meta;
        end
    end

    assign rst_n_sync = stable;

endmodule
