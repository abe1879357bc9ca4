// Unit testbench of cpd_dist: every copy is the broadcast of one cycle before, valid bits cleared in reset
`timescale 1ns/1ps

module dist_tb;

    reg clk = 1'b0;
    reg rst = 1'b1;

    always #0.4705 clk = ~clk;

    // Broadcast fields packed in port order, 201 bits
    reg  [200:0] broadcast = 201'd0;
    reg  [200:0] previous;
    reg  [7:0]   slice_credit = 8'd0;
    reg  [7:0]   slice_ready = 8'd0;
    reg  [7:0]   previous_credit;
    reg  [7:0]   previous_ready;
    wire [7:0] drop_sym_valid;
    wire [7:0] drop_sym_clear;
    wire [15:0] drop_sym_retire;
    wire [15:0] drop_sym_slot;
    wire [31:0] drop_sym_symbol;
    wire [7:0] drop_desc_valid;
    wire [95:0] drop_desc_section;
    wire [47:0] drop_desc_beam;
    wire [15:0] drop_desc_slot;
    wire [31:0] drop_desc_symbol;
    wire [31:0] drop_desc_num_symbol;
    wire [111:0] drop_desc_symbol_mask;
    wire [71:0] drop_desc_start_prb;
    wire [71:0] drop_desc_num_prb;
    wire [95:0] drop_desc_re_mask;
    wire [7:0] drop_desc_rbg_en;
    wire [39:0] drop_desc_rbg_size;
    wire [223:0] drop_desc_rbg_mask;
    wire [7:0] drop_wt_valid;
    wire [511:0] drop_wt_data;
    wire [7:0] drop_wt_first;
    wire [7:0] drop_wt_last;
    wire [7:0] drop_wt_abort;
    wire [47:0] drop_wt_beam;
    wire [7:0] drop_wt_table;
    wire [39:0] drop_wt_width;
    wire [31:0] drop_wt_exponent;
    wire [7:0]   sts_credit;
    wire [7:0]   sts_ready;

    cpd_dist dut (
        .clk          (clk),
        .rst          (rst),
        .dist_sym_valid (broadcast[200]),
        .dist_sym_clear (broadcast[199]),
        .dist_sym_retire (broadcast[198:197]),
        .dist_sym_slot (broadcast[196:195]),
        .dist_sym_symbol (broadcast[194:191]),
        .dist_desc_valid (broadcast[190]),
        .dist_desc_section (broadcast[189:178]),
        .dist_desc_beam (broadcast[177:172]),
        .dist_desc_slot (broadcast[171:170]),
        .dist_desc_symbol (broadcast[169:166]),
        .dist_desc_num_symbol (broadcast[165:162]),
        .dist_desc_symbol_mask (broadcast[161:148]),
        .dist_desc_start_prb (broadcast[147:139]),
        .dist_desc_num_prb (broadcast[138:130]),
        .dist_desc_re_mask (broadcast[129:118]),
        .dist_desc_rbg_en (broadcast[117]),
        .dist_desc_rbg_size (broadcast[116:112]),
        .dist_desc_rbg_mask (broadcast[111:84]),
        .dist_wt_valid (broadcast[83]),
        .dist_wt_data (broadcast[82:19]),
        .dist_wt_first (broadcast[18]),
        .dist_wt_last (broadcast[17]),
        .dist_wt_abort (broadcast[16]),
        .dist_wt_beam (broadcast[15:10]),
        .dist_wt_table (broadcast[9]),
        .dist_wt_width (broadcast[8:4]),
        .dist_wt_exponent (broadcast[3:0]),
        .drop_sym_valid (drop_sym_valid),
        .drop_sym_clear (drop_sym_clear),
        .drop_sym_retire (drop_sym_retire),
        .drop_sym_slot (drop_sym_slot),
        .drop_sym_symbol (drop_sym_symbol),
        .drop_desc_valid (drop_desc_valid),
        .drop_desc_section (drop_desc_section),
        .drop_desc_beam (drop_desc_beam),
        .drop_desc_slot (drop_desc_slot),
        .drop_desc_symbol (drop_desc_symbol),
        .drop_desc_num_symbol (drop_desc_num_symbol),
        .drop_desc_symbol_mask (drop_desc_symbol_mask),
        .drop_desc_start_prb (drop_desc_start_prb),
        .drop_desc_num_prb (drop_desc_num_prb),
        .drop_desc_re_mask (drop_desc_re_mask),
        .drop_desc_rbg_en (drop_desc_rbg_en),
        .drop_desc_rbg_size (drop_desc_rbg_size),
        .drop_desc_rbg_mask (drop_desc_rbg_mask),
        .drop_wt_valid (drop_wt_valid),
        .drop_wt_data (drop_wt_data),
        .drop_wt_first (drop_wt_first),
        .drop_wt_last (drop_wt_last),
        .drop_wt_abort (drop_wt_abort),
        .drop_wt_beam (drop_wt_beam),
        .drop_wt_table (drop_wt_table),
        .drop_wt_width (drop_wt_width),
        .drop_wt_exponent (drop_wt_exponent),
        .slice_credit (slice_credit),
        .slice_ready  (slice_ready),
        .sts_credit   (sts_credit),
        .sts_ready    (sts_ready)
    );

    // Copy of slice s, packed like the broadcast, with the valid bits forced to what reset leaves
    function [200:0] copy_of;
        input integer slice;
        begin
            copy_of = {
                drop_sym_valid[1*slice +: 1],
                drop_sym_clear[1*slice +: 1],
                drop_sym_retire[2*slice +: 2],
                drop_sym_slot[2*slice +: 2],
                drop_sym_symbol[4*slice +: 4],
                drop_desc_valid[1*slice +: 1],
                drop_desc_section[12*slice +: 12],
                drop_desc_beam[6*slice +: 6],
                drop_desc_slot[2*slice +: 2],
                drop_desc_symbol[4*slice +: 4],
                drop_desc_num_symbol[4*slice +: 4],
                drop_desc_symbol_mask[14*slice +: 14],
                drop_desc_start_prb[9*slice +: 9],
                drop_desc_num_prb[9*slice +: 9],
                drop_desc_re_mask[12*slice +: 12],
                drop_desc_rbg_en[1*slice +: 1],
                drop_desc_rbg_size[5*slice +: 5],
                drop_desc_rbg_mask[28*slice +: 28],
                drop_wt_valid[1*slice +: 1],
                drop_wt_data[64*slice +: 64],
                drop_wt_first[1*slice +: 1],
                drop_wt_last[1*slice +: 1],
                drop_wt_abort[1*slice +: 1],
                drop_wt_beam[6*slice +: 6],
                drop_wt_table[1*slice +: 1],
                drop_wt_width[5*slice +: 5],
                drop_wt_exponent[4*slice +: 4]
            };
        end
    endfunction

    localparam [200:0] VALID_BITS = 201'h100400000000000000000000000000800000000000000010000;

    integer errors = 0;
    integer checked = 0;
    integer seed = 11;
    integer slice;
    integer cycle;
    integer word;
    reg     in_reset;

    always @(posedge clk) begin
        previous <= broadcast;
        previous_credit <= slice_credit;
        previous_ready <= slice_ready;
        in_reset <= rst;
    end

    initial begin
        repeat (3) @(posedge clk);
        // New inputs after each edge, then the copies are checked against the inputs of that edge.
        for (cycle = 0; cycle < 400; cycle = cycle + 1) begin
            @(posedge clk);
            #0.1;
            rst = (cycle % 97) < 3;
            for (word = 0; word < 7; word = word + 1) begin
                broadcast = {broadcast, $random(seed)};
            end
            slice_credit = $random(seed);
            slice_ready = $random(seed);
            #0.1;
            for (slice = 0; slice < 8; slice = slice + 1) begin
                checked = checked + 1;
                if (in_reset && (copy_of(slice) & VALID_BITS) != 0) begin
                    $display("ERROR: slice %0d valid bit set after a reset edge at %0t", slice, $time);
                    errors = errors + 1;
                end
                if (!in_reset && copy_of(slice) !== previous) begin
                    $display("ERROR: slice %0d copy differs at %0t", slice, $time);
                    errors = errors + 1;
                end
                if (in_reset && (sts_credit[slice] || sts_ready[slice])) begin
                    $display("ERROR: slice %0d status set after a reset edge at %0t", slice, $time);
                    errors = errors + 1;
                end
                if (!in_reset && (sts_credit[slice] !== previous_credit[slice] || sts_ready[slice] !== previous_ready[slice])) begin
                    $display("ERROR: slice %0d status differs at %0t", slice, $time);
                    errors = errors + 1;
                end
            end
        end
        if (errors == 0 && checked == 3200) begin
            $display("PASS dist_tb (%0d copies checked)", checked);
        end else begin
            $display("FAIL dist_tb: %0d errors", errors);
        end
        $finish;
    end

endmodule
