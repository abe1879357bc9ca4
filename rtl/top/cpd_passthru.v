// U-plane pass-through, two register stages across the top strip
module cpd_passthru (
    input          clk,
    input          rst,
    input          in_valid,
    input  [511:0] in_data,
    output         out_valid,
    output [511:0] out_data
);

    // The two banks are placed about 230 um and 450 um from the west edge, so they stay apart.
    reg         stage1_valid;
    reg [511:0] stage1_data;
    reg         stage2_valid;
    reg [511:0] stage2_data;

    always @(posedge clk) begin
        if (rst) begin
            stage1_valid <= 1'b0;
            stage2_valid <= 1'b0;
        end else begin
            stage1_valid <= in_valid;
            stage2_valid <= stage1_valid;
        end
    end

    always @(posedge clk) begin
        stage1_data <= in_data;
        stage2_data <= stage1_data;
    end

    assign out_valid = stage2_valid;
    assign out_data = stage2_data;

endmodule
