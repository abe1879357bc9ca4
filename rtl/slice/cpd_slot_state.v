// Air symbol as seen by the slice, with the two writable symbols and the live masks
module cpd_slot_state (
    input             clk,
    input             rst,
    input             sym_valid,
    input      [1:0]  sym_slot,
    input      [3:0]  sym_symbol,
    output reg [1:0]  air_slot,
    output reg [1:0]  air_index,
    output reg [1:0]  near_slot,
    output reg [13:0] near_symbol,
    output     [1:0]  near_index,
    output reg [1:0]  far_slot,
    output reg [13:0] far_symbol,
    output     [1:0]  far_index,
    output reg [13:0] live_same,
    output reg [13:0] live_next
);

    // Writable symbols air + 2 (near) and air + 3 (far)
    wire [4:0] near_sum = {1'b0, sym_symbol} + 5'd2;
    wire [4:0] far_sum = {1'b0, sym_symbol} + 5'd3;
    wire       near_wraps = near_sum > 5'd13;
    wire       far_wraps = far_sum > 5'd13;
    wire [3:0] near_number = near_wraps ? near_sum[3:0] - 4'd14 : near_sum[3:0];
    wire [3:0] far_number = far_wraps ? far_sum[3:0] - 4'd14 : far_sum[3:0];

    integer n;

    always @(posedge clk) begin
        if (rst) begin
            air_slot <= 2'd0;
            air_index <= 2'd0;
            near_slot <= 2'd0;
            near_symbol <= 14'b00_0000_0000_0100;
            far_slot <= 2'd0;
            far_symbol <= 14'b00_0000_0000_1000;
            live_same <= 14'b11_1111_1111_1100;
            live_next <= 14'h3fff;
        end else if (sym_valid) begin
            air_slot <= sym_slot;
            // Schedule slot of symbol L is L mod 4, and 14 * S mod 4 is 2 * S[0] mod 4
            air_index <= {sym_symbol[1] ^ sym_slot[0], sym_symbol[0]};
            near_slot <= sym_slot + {1'b0, near_wraps};
            far_slot <= sym_slot + {1'b0, far_wraps};
            for (n = 0; n < 14; n = n + 1) begin
                near_symbol[n] <= near_number == n[3:0];
                far_symbol[n] <= far_number == n[3:0];
                live_same[n] <= n >= near_sum;
                live_next[n] <= n + 14 >= near_sum;
            end
        end
    end

    assign near_index = air_index + 2'd2;
    assign far_index = air_index + 2'd3;

endmodule
