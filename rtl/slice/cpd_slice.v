// Slice of the C-plane section decoder, with the schedule and beam weights of eight TRX
module cpd_slice (
    input          clk,
    input          rst_n,
    input          ring_clk,
    input          ring_rst_n,
    input  [2:0]   slice_id,
    input          scan_en,
    input  [3:0]   scan_in,
    output [3:0]   scan_out,

    input          ring_in_valid,
    input  [7:0]   ring_in_data,
    output         ring_out_valid,
    output [7:0]   ring_out_data,

    input          bf_req_valid,
    input  [1:0]   bf_req_slot,
    input  [8:0]   bf_req_prb,
    output         bf_rsp_valid,
    output [31:0]  bf_rsp_entry,
    output [255:0] bf_rsp_weight,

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

    output         sts_credit,
    output         sts_ready
);

`include "cpd_params.vh"

    // Chains are stitched after synthesis
    assign scan_out = 4'd0;

    // Resets
    wire rst_n_sync;
    wire ring_rst_n_sync;

    cpd_reset_sync u_reset_sync (
        .clk        (clk),
        .arst_n     (rst_n),
        .rst_n_sync (rst_n_sync)
    );

    cpd_reset_sync u_ring_reset_sync (
        .clk        (ring_clk),
        .arst_n     (ring_rst_n),
        .rst_n_sync (ring_rst_n_sync)
    );

    wire rst = ~rst_n_sync;
    wire ring_rst = ~ring_rst_n_sync;

    // Broadcast registered on arrival
    reg        sym_valid;
    reg        sym_clear;
    reg [1:0]  sym_retire;
    reg [1:0]  sym_slot;
    reg [3:0]  sym_symbol;
    reg        desc_valid;
    reg [11:0] desc_section;
    reg [5:0]  desc_beam;
    reg [1:0]  desc_slot;
    reg [3:0]  desc_symbol;
    reg [3:0]  desc_num_symbol;
    reg [13:0] desc_symbol_mask;
    reg [8:0]  desc_start_prb;
    reg [8:0]  desc_num_prb;
    reg [11:0] desc_re_mask;
    reg        desc_rbg_en;
    reg [4:0]  desc_rbg_size;
    reg [27:0] desc_rbg_mask;
    reg [3:0]  desc_rbg_offset;
    reg        wt_valid;
    reg [63:0] wt_data;
    reg        wt_first;
    reg        wt_last;
    reg        wt_abort;
    reg [5:0]  wt_beam;
    reg        wt_table;
    reg [4:0]  wt_width;
    reg [3:0]  wt_exponent;

    // Offset of startPrbc in its RBG of the grid from PRB 0. It is formed ahead of the input register,
    // because the entry fields behind that register already carry the PRB adder and a wide fanout.
    wire [3:0] prb_digits = {2'b00, dist_desc_start_prb[1:0]} + {2'b00, dist_desc_start_prb[3:2]}
                          + {2'b00, dist_desc_start_prb[5:4]} + {2'b00, dist_desc_start_prb[7:6]}
                          + {3'b000, dist_desc_start_prb[8]};
    reg  [1:0] prb_mod3;
    reg  [2:0] prb_mod6;
    reg  [3:0] rbg_offset;

    always @* begin
        case (prb_digits)
            4'd0, 4'd3, 4'd6, 4'd9, 4'd12: prb_mod3 = 2'd0;
            4'd1, 4'd4, 4'd7, 4'd10, 4'd13: prb_mod3 = 2'd1;
            default: prb_mod3 = 2'd2;
        endcase

        case ({prb_mod3, dist_desc_start_prb[0]})
            3'b011: prb_mod6 = 3'd1;
            3'b100: prb_mod6 = 3'd2;
            3'b001: prb_mod6 = 3'd3;
            3'b010: prb_mod6 = 3'd4;
            3'b101: prb_mod6 = 3'd5;
            default: prb_mod6 = 3'd0;
        endcase

        case (dist_desc_rbg_size)
            5'd2: rbg_offset = {3'd0, dist_desc_start_prb[0]};
            5'd3: rbg_offset = {2'd0, prb_mod3};
            5'd4: rbg_offset = {2'd0, dist_desc_start_prb[1:0]};
            5'd6: rbg_offset = {1'b0, prb_mod6};
            5'd8: rbg_offset = {1'b0, dist_desc_start_prb[2:0]};
            5'd16: rbg_offset = dist_desc_start_prb[3:0];
            default: rbg_offset = 4'd0;
        endcase
    end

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
        desc_rbg_offset <= rbg_offset;
        wt_data <= dist_wt_data;
        wt_first <= dist_wt_first;
        wt_last <= dist_wt_last;
        wt_beam <= dist_wt_beam;
        wt_table <= dist_wt_table;
        wt_width <= dist_wt_width;
        wt_exponent <= dist_wt_exponent;
    end

    // Only a valid strobe carries a clear
    wire strobe_clear = sym_valid && sym_clear;

    // Air symbol
    wire [1:0]  air_slot;
    wire [1:0]  air_index;
    wire [1:0]  near_slot;
    wire [13:0] near_symbol;
    wire [1:0]  near_index;
    wire [1:0]  far_slot;
    wire [13:0] far_symbol;
    wire [1:0]  far_index;
    wire [13:0] live_same;
    wire [13:0] live_next;

    cpd_slot_state u_slot_state (
        .clk         (clk),
        .rst         (rst),
        .sym_valid   (sym_valid),
        .sym_slot    (sym_slot),
        .sym_symbol  (sym_symbol),
        .air_slot    (air_slot),
        .air_index   (air_index),
        .near_slot   (near_slot),
        .near_symbol (near_symbol),
        .near_index  (near_index),
        .far_slot    (far_slot),
        .far_symbol  (far_symbol),
        .far_index   (far_index),
        .live_same   (live_same),
        .live_next   (live_next)
    );

    // Descriptor buffer
    wire        near_open;
    wire        far_open;
    wire        job_valid;
    wire        job_stale;
    wire        job_far;
    wire        job_take;
    wire [11:0] job_section;
    wire [5:0]  job_beam;
    wire        job_copy;
    wire [11:0] job_re_mask;
    wire [7:0]  job_first_word;
    wire        job_start_odd;
    wire [7:0]  job_last_word;
    wire        job_last_odd;
    wire        job_rbg_en;
    wire [4:0]  job_rbg_size;
    wire [27:0] job_rbg_mask;
    wire [3:0]  job_rbg_offset;
    wire [13:0] job_stale_symbols;
    wire [5:0]  in_use;

    cpd_desc_buffer #(
        .DEPTH (DESC_DEPTH)
    ) u_desc_buffer (
        .clk               (clk),
        .rst               (rst),
        .scan_en           (scan_en),
        .desc_valid        (desc_valid),
        .desc_section      (desc_section),
        .desc_beam         (desc_beam),
        .desc_slot         (desc_slot),
        .desc_symbol       (desc_symbol),
        .desc_num_symbol   (desc_num_symbol),
        .desc_symbol_mask  (desc_symbol_mask),
        .desc_start_prb    (desc_start_prb),
        .desc_num_prb      (desc_num_prb),
        .desc_re_mask      (desc_re_mask),
        .desc_rbg_en       (desc_rbg_en),
        .desc_rbg_size     (desc_rbg_size),
        .desc_rbg_mask     (desc_rbg_mask),
        .desc_rbg_offset   (desc_rbg_offset),
        .sym_valid         (sym_valid),
        .sym_clear         (strobe_clear),
        .air_slot          (air_slot),
        .live_same         (live_same),
        .live_next         (live_next),
        .near_slot         (near_slot),
        .near_symbol       (near_symbol),
        .far_slot          (far_slot),
        .far_symbol        (far_symbol),
        .near_open         (near_open),
        .far_open          (far_open),
        .job_valid         (job_valid),
        .job_stale         (job_stale),
        .job_far           (job_far),
        .job_take          (job_take),
        .job_section       (job_section),
        .job_beam          (job_beam),
        .job_copy          (job_copy),
        .job_re_mask       (job_re_mask),
        .job_first_word    (job_first_word),
        .job_start_odd     (job_start_odd),
        .job_last_word     (job_last_word),
        .job_last_odd      (job_last_odd),
        .job_rbg_en        (job_rbg_en),
        .job_rbg_size      (job_rbg_size),
        .job_rbg_mask      (job_rbg_mask),
        .job_rbg_offset    (job_rbg_offset),
        .job_stale_symbols (job_stale_symbols),
        .credit            (sts_credit),
        .in_use            (in_use)
    );

    // Schedule writer and the schedule macros
    wire [3:0]   clearing;
    wire [3:0]   read_sched_ce;
    wire [7:0]   read_sched_addr;
    wire [3:0]   sched_ce;
    wire [3:0]   sched_we;
    wire [31:0]  sched_addr;
    wire [255:0] sched_wdata;
    wire [255:0] sched_rdata;
    wire [1:0]   conflicts;
    wire [7:0]   dropped_words;

    cpd_sched_writer u_sched_writer (
        .clk               (clk),
        .rst               (rst),
        .sym_valid         (sym_valid),
        .sym_clear         (strobe_clear),
        .sym_retire        (sym_retire),
        .air_index         (air_index),
        .near_index        (near_index),
        .far_index         (far_index),
        .job_valid         (job_valid),
        .job_stale         (job_stale),
        .job_far           (job_far),
        .job_take          (job_take),
        .job_section       (job_section),
        .job_beam          (job_beam),
        .job_copy          (job_copy),
        .job_re_mask       (job_re_mask),
        .job_first_word    (job_first_word),
        .job_start_odd     (job_start_odd),
        .job_last_word     (job_last_word),
        .job_last_odd      (job_last_odd),
        .job_rbg_en        (job_rbg_en),
        .job_rbg_size      (job_rbg_size),
        .job_rbg_mask      (job_rbg_mask),
        .job_rbg_offset    (job_rbg_offset),
        .job_stale_symbols (job_stale_symbols),
        .read_ce           (read_sched_ce),
        .read_addr         (read_sched_addr),
        .sched_ce          (sched_ce),
        .sched_we          (sched_we),
        .sched_addr        (sched_addr),
        .sched_wdata       (sched_wdata),
        .sched_rdata       (sched_rdata),
        .clearing          (clearing),
        .near_open         (near_open),
        .far_open          (far_open),
        .ready             (sts_ready),
        .conflicts         (conflicts),
        .dropped_words     (dropped_words)
    );

    cpd_sched_ram u_sched_0 (
        .clk   (clk),
        .ce    (sched_ce[0]),
        .we    (sched_we[0]),
        .addr  (sched_addr[7:0]),
        .wdata (sched_wdata[63:0]),
        .rdata (sched_rdata[63:0])
    );

    cpd_sched_ram u_sched_1 (
        .clk   (clk),
        .ce    (sched_ce[1]),
        .we    (sched_we[1]),
        .addr  (sched_addr[15:8]),
        .wdata (sched_wdata[127:64]),
        .rdata (sched_rdata[127:64])
    );

    cpd_sched_ram u_sched_2 (
        .clk   (clk),
        .ce    (sched_ce[2]),
        .we    (sched_we[2]),
        .addr  (sched_addr[23:16]),
        .wdata (sched_wdata[191:128]),
        .rdata (sched_rdata[191:128])
    );

    cpd_sched_ram u_sched_3 (
        .clk   (clk),
        .ce    (sched_ce[3]),
        .we    (sched_we[3]),
        .addr  (sched_addr[31:24]),
        .wdata (sched_wdata[255:192]),
        .rdata (sched_rdata[255:192])
    );

    // Read port
    wire [1:0]   read_table_ce;
    wire [5:0]   read_table_addr;
    wire [511:0] table_rdata;

    cpd_read_port u_read_port (
        .clk         (clk),
        .rst         (rst),
        .scan_en     (scan_en),
        .req_valid   (bf_req_valid),
        .req_slot    (bf_req_slot),
        .req_prb     (bf_req_prb),
        .clearing    (clearing),
        .sched_ce    (read_sched_ce),
        .sched_addr  (read_sched_addr),
        .sched_rdata (sched_rdata),
        .table_ce    (read_table_ce),
        .table_addr  (read_table_addr),
        .table_rdata (table_rdata),
        .rsp_valid   (bf_rsp_valid),
        .rsp_entry   (bf_rsp_entry),
        .rsp_weight  (bf_rsp_weight)
    );

    // Weights
    wire         word_ready;
    wire [255:0] word;
    wire [5:0]   word_beam;
    wire         word_table;
    wire         beam_dropped;
    wire [1:0]   table_ce;
    wire [1:0]   table_we;
    wire [11:0]  table_addr;
    wire         word_written;
    wire [1:0]   word_dropped;

    cpd_bfp_unpack u_bfp_unpack (
        .clk          (clk),
        .rst          (rst),
        .scan_en      (scan_en),
        .slice_id     (slice_id),
        .wt_valid     (wt_valid),
        .wt_data      (wt_data),
        .wt_first     (wt_first),
        .wt_last      (wt_last),
        .wt_abort     (wt_abort),
        .wt_beam      (wt_beam),
        .wt_table     (wt_table),
        .wt_width     (wt_width),
        .wt_exponent  (wt_exponent),
        .discard      (strobe_clear),
        .word_ready   (word_ready),
        .word         (word),
        .word_beam    (word_beam),
        .word_table   (word_table),
        .beam_dropped (beam_dropped)
    );

    cpd_weight_store u_weight_store (
        .clk          (clk),
        .rst          (rst),
        .air_table    (air_slot[0]),
        .word_ready   (word_ready),
        .word_beam    (word_beam),
        .word_table   (word_table),
        .read_ce      (read_table_ce),
        .read_addr    (read_table_addr),
        .table_ce     (table_ce),
        .table_we     (table_we),
        .table_addr   (table_addr),
        .word_written (word_written),
        .word_dropped (word_dropped)
    );

    cpd_wt_ram u_wt_0 (
        .clk   (clk),
        .ce    (table_ce[0]),
        .we    (table_we[0]),
        .addr  (table_addr[5:0]),
        .wdata (word),
        .rdata (table_rdata[255:0])
    );

    cpd_wt_ram u_wt_1 (
        .clk   (clk),
        .ce    (table_ce[1]),
        .we    (table_we[1]),
        .addr  (table_addr[11:6]),
        .wdata (word),
        .rdata (table_rdata[511:256])
    );

    // Register ring node and the slice registers
    wire        reg_valid;
    wire        reg_write;
    wire [7:0]  reg_addr;
    wire [31:0] reg_rdata;
    wire [3:0]  node_id = {1'b0, slice_id} + 4'd1;

    cpd_ring_node u_ring_node (
        .ring_clk       (ring_clk),
        .ring_rst       (ring_rst),
        .clk            (clk),
        .rst            (rst),
        .node_id        (node_id),
        .ring_in_valid  (ring_in_valid),
        .ring_in_data   (ring_in_data),
        .ring_out_valid (ring_out_valid),
        .ring_out_data  (ring_out_data),
        .reg_valid      (reg_valid),
        .reg_write      (reg_write),
        .reg_addr       (reg_addr),
        .reg_wdata      (),
        .reg_rdata      (reg_rdata)
    );

    cpd_slice_regs u_slice_regs (
        .clk           (clk),
        .rst           (rst),
        .node_id       (node_id),
        .reg_valid     (reg_valid),
        .reg_write     (reg_write),
        .reg_addr      (reg_addr),
        .reg_rdata     (reg_rdata),
        .ready         (sts_ready),
        .in_use        (in_use),
        .descriptor    (desc_valid),
        .conflicts     (conflicts),
        .dropped_words (dropped_words),
        .word_written  (word_written),
        .word_dropped  ({1'b0, beam_dropped} + word_dropped)
    );

endmodule
