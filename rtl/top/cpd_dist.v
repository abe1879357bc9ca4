// Broadcast of the window's single-copy bus, one drop register stage above each slice
module cpd_dist (
    input          clk,
    input          rst,

    // Single copy from the window
    input          dist_sym_valid,
    input          dist_sym_clear,
    input  [1:0]   dist_sym_retire,
    input  [1:0]   dist_sym_slot,
    input  [3:0]   dist_sym_symbol,
    input          dist_desc_valid,
    input  [11:0]  dist_desc_section,
    input  [5:0]   dist_desc_beam,
    input  [1:0]   dist_desc_slot,
    input  [3:0]   dist_desc_symbol,
    input  [3:0]   dist_desc_num_symbol,
    input  [13:0]  dist_desc_symbol_mask,
    input  [8:0]   dist_desc_start_prb,
    input  [8:0]   dist_desc_num_prb,
    input  [11:0]  dist_desc_re_mask,
    input          dist_desc_rbg_en,
    input  [4:0]   dist_desc_rbg_size,
    input  [27:0]  dist_desc_rbg_mask,
    input          dist_wt_valid,
    input  [63:0]  dist_wt_data,
    input          dist_wt_first,
    input          dist_wt_last,
    input          dist_wt_abort,
    input  [5:0]   dist_wt_beam,
    input          dist_wt_table,
    input  [4:0]   dist_wt_width,
    input  [3:0]   dist_wt_exponent,

    // One copy per slice, slice s in its own bits
    output [7:0]   drop_sym_valid,
    output [7:0]   drop_sym_clear,
    output [15:0]  drop_sym_retire,
    output [15:0]  drop_sym_slot,
    output [31:0]  drop_sym_symbol,
    output [7:0]   drop_desc_valid,
    output [95:0]  drop_desc_section,
    output [47:0]  drop_desc_beam,
    output [15:0]  drop_desc_slot,
    output [31:0]  drop_desc_symbol,
    output [31:0]  drop_desc_num_symbol,
    output [111:0] drop_desc_symbol_mask,
    output [71:0]  drop_desc_start_prb,
    output [71:0]  drop_desc_num_prb,
    output [95:0]  drop_desc_re_mask,
    output [7:0]   drop_desc_rbg_en,
    output [39:0]  drop_desc_rbg_size,
    output [223:0] drop_desc_rbg_mask,
    output [7:0]   drop_wt_valid,
    output [511:0] drop_wt_data,
    output [7:0]   drop_wt_first,
    output [7:0]   drop_wt_last,
    output [7:0]   drop_wt_abort,
    output [47:0]  drop_wt_beam,
    output [7:0]   drop_wt_table,
    output [39:0]  drop_wt_width,
    output [31:0]  drop_wt_exponent,

    // Slice status
    input  [7:0]   slice_credit,
    input  [7:0]   slice_ready,
    output [7:0]   sts_credit,
    output [7:0]   sts_ready
);

    // Every field of a copy has the same latency, so the strobe stays in order with the
    // descriptors. The stage of slice s is placed in the top strip above u_slice_s.
    genvar slice;

    generate
        for (slice = 0; slice < 8; slice = slice + 1) begin : gen_drop
            reg         sym_valid;
            reg         sym_clear;
            reg [1:0]   sym_retire;
            reg [1:0]   sym_slot;
            reg [3:0]   sym_symbol;
            reg         desc_valid;
            reg [11:0]  desc_section;
            reg [5:0]   desc_beam;
            reg [1:0]   desc_slot;
            reg [3:0]   desc_symbol;
            reg [3:0]   desc_num_symbol;
            reg [13:0]  desc_symbol_mask;
            reg [8:0]   desc_start_prb;
            reg [8:0]   desc_num_prb;
            reg [11:0]  desc_re_mask;
            reg         desc_rbg_en;
            reg [4:0]   desc_rbg_size;
            reg [27:0]  desc_rbg_mask;
            reg         wt_valid;
            reg [63:0]  wt_data;
            reg         wt_first;
            reg         wt_last;
            reg         wt_abort;
            reg [5:0]   wt_beam;
            reg         wt_table;
            reg [4:0]   wt_width;
            reg [3:0]   wt_exponent;
            reg         credit;
            reg         ready;

            // Valid bits
            always @(posedge clk) begin
                if (rst) begin
                    sym_valid <= 1'b0;
                    desc_valid <= 1'b0;
                    wt_valid <= 1'b0;
                    wt_abort <= 1'b0;
                end else begin
                    sym_valid <= dist_sym_valid;
                    desc_valid <= dist_desc_valid;
                    wt_valid <= dist_wt_valid;
                    wt_abort <= dist_wt_abort;
                end
            end

            // Fields, qualified by their valid bits
            always @(posedge clk) begin
                sym_clear <= dist_sym_clear;
                sym_retire <= dist_sym_retire;
                sym_slot <= dist_sym_slot;
                sym_symbol <= dist_sym_symbol;
                desc_section <= dist_desc_section;
                desc_beam <= dist_desc_beam;
                desc_slot <= dist_desc_slot;
                desc_symbol <= dist_desc_symbol;
                desc_num_symbol <= dist_desc_num_symbol;
                desc_symbol_mask <= dist_desc_symbol_mask;
                desc_start_prb <= dist_desc_start_prb;
                desc_num_prb <= dist_desc_num_prb;
                desc_re_mask <= dist_desc_re_mask;
                desc_rbg_en <= dist_desc_rbg_en;
                desc_rbg_size <= dist_desc_rbg_size;
                desc_rbg_mask <= dist_desc_rbg_mask;
                wt_data <= dist_wt_data;
                wt_first <= dist_wt_first;
                wt_last <= dist_wt_last;
                wt_beam <= dist_wt_beam;
                wt_table <= dist_wt_table;
                wt_width <= dist_wt_width;
                wt_exponent <= dist_wt_exponent;
            end

            // Slice status back to the window
            always @(posedge clk) begin
                if (rst) begin
                    credit <= 1'b0;
                    ready <= 1'b0;
                end else begin
                    credit <= slice_credit[slice];
                    ready <= slice_ready[slice];
                end
            end

            assign drop_sym_valid[slice] = sym_valid;
            assign drop_sym_clear[slice] = sym_clear;
            assign drop_sym_retire[2*slice +: 2] = sym_retire;
            assign drop_sym_slot[2*slice +: 2] = sym_slot;
            assign drop_sym_symbol[4*slice +: 4] = sym_symbol;
            assign drop_desc_valid[slice] = desc_valid;
            assign drop_desc_section[12*slice +: 12] = desc_section;
            assign drop_desc_beam[6*slice +: 6] = desc_beam;
            assign drop_desc_slot[2*slice +: 2] = desc_slot;
            assign drop_desc_symbol[4*slice +: 4] = desc_symbol;
            assign drop_desc_num_symbol[4*slice +: 4] = desc_num_symbol;
            assign drop_desc_symbol_mask[14*slice +: 14] = desc_symbol_mask;
            assign drop_desc_start_prb[9*slice +: 9] = desc_start_prb;
            assign drop_desc_num_prb[9*slice +: 9] = desc_num_prb;
            assign drop_desc_re_mask[12*slice +: 12] = desc_re_mask;
            assign drop_desc_rbg_en[slice] = desc_rbg_en;
            assign drop_desc_rbg_size[5*slice +: 5] = desc_rbg_size;
            assign drop_desc_rbg_mask[28*slice +: 28] = desc_rbg_mask;
            assign drop_wt_valid[slice] = wt_valid;
            assign drop_wt_data[64*slice +: 64] = wt_data;
            assign drop_wt_first[slice] = wt_first;
            assign drop_wt_last[slice] = wt_last;
            assign drop_wt_abort[slice] = wt_abort;
            assign drop_wt_beam[6*slice +: 6] = wt_beam;
            assign drop_wt_table[slice] = wt_table;
            assign drop_wt_width[5*slice +: 5] = wt_width;
            assign drop_wt_exponent[4*slice +: 4] = wt_exponent;
            assign sts_credit[slice] = credit;
            assign sts_ready[slice] = ready;
        end
    endgenerate

endmodule
