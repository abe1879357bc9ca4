// PRB claims of one section, a schedule word (two PRBs) at a time.
// The walk keeps the RBG index and the offset inside the RBG of the next PRB in
// range, so extension 6 needs no division. RBGs lie on the grid from PRB 0, so the
// walk starts at the offset of startPrbc in its RBG. RBGs past the 28 mask bits claim nothing.
module cpd_mask_expand (
    input             clk,
    input             load,
    input      [7:0]  load_word,
    input      [3:0]  load_offset,
    input             advance,
    input             start_odd,
    input      [7:0]  last_word,
    input             last_odd,
    input             rbg_en,
    input      [4:0]  rbg_size,
    input      [27:0] rbg_mask,
    output reg [7:0]  word,
    output            last,
    output     [1:0]  claim
);

    reg       first;
    reg [4:0] group;
    reg [3:0] offset;

    // One PRB further
    wire       group_ends = {1'b0, offset} + 5'd1 == rbg_size;
    wire [4:0] group_plus = group == 5'd28 ? group : group + 5'd1;
    wire [4:0] second_group = group_ends ? group_plus : group;
    wire [3:0] second_offset = group_ends ? 4'd0 : offset + 4'd1;

    // Two PRBs further
    wire       second_ends = {1'b0, second_offset} + 5'd1 == rbg_size;
    wire [4:0] second_plus = second_group == 5'd28 ? second_group : second_group + 5'd1;
    wire [4:0] third_group = second_ends ? second_plus : second_group;
    wire [3:0] third_offset = second_ends ? 4'd0 : second_offset + 4'd1;

    // The first word of an odd start holds only its odd PRB
    wire       odd_only = first && start_odd;
    wire [4:0] odd_group = odd_only ? group : second_group;

    wire even_in_group = !rbg_en || (group < 5'd28 && rbg_mask[group]);
    wire odd_in_group = !rbg_en || (odd_group < 5'd28 && rbg_mask[odd_group]);

    assign last = word == last_word;
    assign claim[0] = !odd_only && even_in_group;
    assign claim[1] = !(last && !last_odd) && odd_in_group;

    always @(posedge clk) begin
        if (load) begin
            word <= load_word;
            first <= 1'b1;
            group <= 5'd0;
            offset <= load_offset;
        end else if (advance) begin
            word <= word + 8'd1;
            first <= 1'b0;
            group <= odd_only ? second_group : third_group;
            offset <= odd_only ? second_offset : third_offset;
        end
    end

endmodule
