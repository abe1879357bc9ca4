// Fronthaul ingress register at the west edge
module cpd_ingress (
    input         clk,
    input         rst,
    input         fh_tvalid,
    input  [63:0] fh_tdata,
    input  [7:0]  fh_tkeep,
    input         fh_tlast,
    output        ing_valid,
    output [63:0] ing_data,
    output [7:0]  ing_keep,
    output        ing_last
);

    reg        valid;
    reg [63:0] data;
    reg [7:0]  keep;
    reg        last;

    always @(posedge clk) begin
        if (rst) begin
            valid <= 1'b0;
        end else begin
            valid <= fh_tvalid;
        end
    end

    always @(posedge clk) begin
        data <= fh_tdata;
        keep <= fh_tkeep;
        last <= fh_tlast;
    end

    assign ing_valid = valid;
    assign ing_data = data;
    assign ing_keep = keep;
    assign ing_last = last;

endmodule
