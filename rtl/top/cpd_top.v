// C-plane section decoder top: the shared logic of the north strip and the eight slices
module cpd_top (
    // Fronthaul ingress, west
    input           fh_tvalid,
    input  [63:0]   fh_tdata,
    input  [7:0]    fh_tkeep,
    input           fh_tlast,

    // Pass-through, west in and east out
    input           pt_in_valid,
    input  [511:0]  pt_in_data,
    output          pt_out_valid,
    output [511:0]  pt_out_data,

    // Beamformer, south
    input  [7:0]    bf_req_valid,
    input  [15:0]   bf_req_slot,
    input  [71:0]   bf_req_prb,
    input           bf_sym_valid,
    input  [21:0]   bf_sym_time,
    output [7:0]    bf_rsp_valid,
    output [255:0]  bf_rsp_entry,
    output [2047:0] bf_rsp_weight,

    // Register ring, west
    input           ring_in_valid,
    input  [7:0]    ring_in_data,
    output          ring_out_valid,
    output [7:0]    ring_out_data,
    input           ring_clk,
    input           ring_rst_n,

    // Clock, reset and scan
    input           clk,
    input           rst_n,
    input           scan_en,
    /* verilator lint_off UNUSEDSIGNAL */
    input  [35:0]   scan_in,
    /* verilator lint_on UNUSEDSIGNAL */
    output [35:0]   scan_out
);

    // Reset synchronizers
    wire           rst_n_sync;
    wire           ring_rst_n_sync;

    cpd_reset_sync u_core_reset (
        .clk        (clk),
        .arst_n     (rst_n),
        .rst_n_sync (rst_n_sync)
    );

    cpd_reset_sync u_ring_reset (
        .clk        (ring_clk),
        .arst_n     (ring_rst_n),
        .rst_n_sync (ring_rst_n_sync)
    );

    wire rst = ~rst_n_sync;
    wire ring_rst = ~ring_rst_n_sync;

    // Ingress
    wire           ing_valid;
    wire [63:0]    ing_data;
    wire [7:0]     ing_keep;
    wire           ing_last;

    cpd_ingress u_ingress (
        .clk       (clk),
        .rst       (rst),
        .fh_tvalid (fh_tvalid),
        .fh_tdata  (fh_tdata),
        .fh_tkeep  (fh_tkeep),
        .fh_tlast  (fh_tlast),
        .ing_valid (ing_valid),
        .ing_data  (ing_data),
        .ing_keep  (ing_keep),
        .ing_last  (ing_last)
    );

    // Parser
    wire [7:0]     par_frame;
    wire [3:0]     par_subframe;
    wire [5:0]     par_slot;
    wire [5:0]     par_symbol;
    wire           par_section_start;
    wire           par_start_after_end;
    wire           par_section_end;
    wire           par_weights_header;
    wire [11:0]    par_section_id;
    wire           par_rb;
    wire           par_sym_inc;
    wire [9:0]     par_start_prb;
    wire [7:0]     par_num_prb;
    wire [11:0]    par_re_mask;
    wire [3:0]     par_num_symbol;
    wire [14:0]    par_beam;
    wire           par_has_weights;
    wire           par_has_rbg;
    wire [2:0]     par_rbg_code;
    wire [27:0]    par_rbg_mask;
    wire [13:0]    par_symbol_mask;
    wire [3:0]     par_wt_width;
    wire [3:0]     par_wt_exponent;
    wire           par_wt_valid;
    wire [63:0]    par_wt_data;
    wire           par_wt_first;
    wire           par_wt_last;
    wire           par_wt_abort;
    wire           evt_message;
    wire           evt_err_header;
    wire           evt_err_truncated;
    wire           evt_err_malformed;
    wire [1:0]     evt_ext_skipped;

    cpd_parser u_parser (
        .clk                 (clk),
        .rst                 (rst),
        .ing_valid           (ing_valid),
        .ing_data            (ing_data),
        .ing_keep            (ing_keep),
        .ing_last            (ing_last),
        .par_frame           (par_frame),
        .par_subframe        (par_subframe),
        .par_slot            (par_slot),
        .par_symbol          (par_symbol),
        .par_section_start   (par_section_start),
        .par_start_after_end (par_start_after_end),
        .par_section_end     (par_section_end),
        .par_weights_header  (par_weights_header),
        .par_section_id      (par_section_id),
        .par_rb              (par_rb),
        .par_sym_inc         (par_sym_inc),
        .par_start_prb       (par_start_prb),
        .par_num_prb         (par_num_prb),
        .par_re_mask         (par_re_mask),
        .par_num_symbol      (par_num_symbol),
        .par_beam            (par_beam),
        .par_has_weights     (par_has_weights),
        .par_has_rbg         (par_has_rbg),
        .par_rbg_code        (par_rbg_code),
        .par_rbg_mask        (par_rbg_mask),
        .par_symbol_mask     (par_symbol_mask),
        .par_wt_width        (par_wt_width),
        .par_wt_exponent     (par_wt_exponent),
        .par_wt_valid        (par_wt_valid),
        .par_wt_data         (par_wt_data),
        .par_wt_first        (par_wt_first),
        .par_wt_last         (par_wt_last),
        .par_wt_abort        (par_wt_abort),
        .evt_message         (evt_message),
        .evt_err_header      (evt_err_header),
        .evt_err_truncated   (evt_err_truncated),
        .evt_err_malformed   (evt_err_malformed),
        .evt_ext_skipped     (evt_ext_skipped)
    );

    // Window checker
    wire           dist_sym_valid;
    wire           dist_sym_clear;
    wire [1:0]     dist_sym_retire;
    wire [1:0]     dist_sym_slot;
    wire [3:0]     dist_sym_symbol;
    wire           dist_desc_valid;
    wire [11:0]    dist_desc_section;
    wire [5:0]     dist_desc_beam;
    wire [1:0]     dist_desc_slot;
    wire [3:0]     dist_desc_symbol;
    wire [3:0]     dist_desc_num_symbol;
    wire [13:0]    dist_desc_symbol_mask;
    wire [8:0]     dist_desc_start_prb;
    wire [8:0]     dist_desc_num_prb;
    wire [11:0]    dist_desc_re_mask;
    wire           dist_desc_rbg_en;
    wire [4:0]     dist_desc_rbg_size;
    wire [27:0]    dist_desc_rbg_mask;
    wire           dist_wt_valid;
    wire [63:0]    dist_wt_data;
    wire           dist_wt_first;
    wire           dist_wt_last;
    wire           dist_wt_abort;
    wire [5:0]     dist_wt_beam;
    wire           dist_wt_table;
    wire [4:0]     dist_wt_width;
    wire [3:0]     dist_wt_exponent;
    wire           evt_section;
    wire           evt_rej_late;
    wire           evt_rej_window;
    wire           evt_rej_weights_late;
    wire           evt_rej_beam_reloaded;
    wire           evt_rej_no_weights;
    wire           evt_rej_unsupported;
    wire           evt_rej_no_entry;
    wire           evt_timing_error;
    wire           evt_weight_load;
    wire           air_known;
    wire [15:0]    air_slot;
    wire [3:0]     air_symbol;
    wire           all_ready;
    wire [2:0]     mu;
    wire [7:0]     sts_credit;
    wire [7:0]     sts_ready;

    cpd_window u_window (
        .clk                   (clk),
        .rst                   (rst),
        .sym_valid             (bf_sym_valid),
        .sym_time              (bf_sym_time),
        .mu                    (mu),
        .sts_credit            (sts_credit),
        .sts_ready             (sts_ready),
        .par_frame             (par_frame),
        .par_subframe          (par_subframe),
        .par_slot              (par_slot),
        .par_symbol            (par_symbol),
        .par_section_start     (par_section_start),
        .par_start_after_end   (par_start_after_end),
        .par_section_end       (par_section_end),
        .par_weights_header    (par_weights_header),
        .par_section_id        (par_section_id),
        .par_rb                (par_rb),
        .par_sym_inc           (par_sym_inc),
        .par_start_prb         (par_start_prb),
        .par_num_prb           (par_num_prb),
        .par_re_mask           (par_re_mask),
        .par_num_symbol        (par_num_symbol),
        .par_beam              (par_beam),
        .par_has_weights       (par_has_weights),
        .par_has_rbg           (par_has_rbg),
        .par_rbg_code          (par_rbg_code),
        .par_rbg_mask          (par_rbg_mask),
        .par_symbol_mask       (par_symbol_mask),
        .par_wt_width          (par_wt_width),
        .par_wt_exponent       (par_wt_exponent),
        .par_wt_valid          (par_wt_valid),
        .par_wt_data           (par_wt_data),
        .par_wt_first          (par_wt_first),
        .par_wt_last           (par_wt_last),
        .par_wt_abort          (par_wt_abort),
        .dist_sym_valid        (dist_sym_valid),
        .dist_sym_clear        (dist_sym_clear),
        .dist_sym_retire       (dist_sym_retire),
        .dist_sym_slot         (dist_sym_slot),
        .dist_sym_symbol       (dist_sym_symbol),
        .dist_desc_valid       (dist_desc_valid),
        .dist_desc_section     (dist_desc_section),
        .dist_desc_beam        (dist_desc_beam),
        .dist_desc_slot        (dist_desc_slot),
        .dist_desc_symbol      (dist_desc_symbol),
        .dist_desc_num_symbol  (dist_desc_num_symbol),
        .dist_desc_symbol_mask (dist_desc_symbol_mask),
        .dist_desc_start_prb   (dist_desc_start_prb),
        .dist_desc_num_prb     (dist_desc_num_prb),
        .dist_desc_re_mask     (dist_desc_re_mask),
        .dist_desc_rbg_en      (dist_desc_rbg_en),
        .dist_desc_rbg_size    (dist_desc_rbg_size),
        .dist_desc_rbg_mask    (dist_desc_rbg_mask),
        .dist_wt_valid         (dist_wt_valid),
        .dist_wt_data          (dist_wt_data),
        .dist_wt_first         (dist_wt_first),
        .dist_wt_last          (dist_wt_last),
        .dist_wt_abort         (dist_wt_abort),
        .dist_wt_beam          (dist_wt_beam),
        .dist_wt_table         (dist_wt_table),
        .dist_wt_width         (dist_wt_width),
        .dist_wt_exponent      (dist_wt_exponent),
        .evt_section           (evt_section),
        .evt_rej_late          (evt_rej_late),
        .evt_rej_window        (evt_rej_window),
        .evt_rej_weights_late  (evt_rej_weights_late),
        .evt_rej_beam_reloaded (evt_rej_beam_reloaded),
        .evt_rej_no_weights    (evt_rej_no_weights),
        .evt_rej_unsupported   (evt_rej_unsupported),
        .evt_rej_no_entry      (evt_rej_no_entry),
        .evt_timing_error      (evt_timing_error),
        .evt_weight_load       (evt_weight_load),
        .air_known             (air_known),
        .air_slot              (air_slot),
        .air_symbol            (air_symbol),
        .all_ready             (all_ready)
    );

    // Distributor
    wire [7:0]     drop_sym_valid;
    wire [7:0]     drop_sym_clear;
    wire [15:0]    drop_sym_retire;
    wire [15:0]    drop_sym_slot;
    wire [31:0]    drop_sym_symbol;
    wire [7:0]     drop_desc_valid;
    wire [95:0]    drop_desc_section;
    wire [47:0]    drop_desc_beam;
    wire [15:0]    drop_desc_slot;
    wire [31:0]    drop_desc_symbol;
    wire [31:0]    drop_desc_num_symbol;
    wire [111:0]   drop_desc_symbol_mask;
    wire [71:0]    drop_desc_start_prb;
    wire [71:0]    drop_desc_num_prb;
    wire [95:0]    drop_desc_re_mask;
    wire [7:0]     drop_desc_rbg_en;
    wire [39:0]    drop_desc_rbg_size;
    wire [223:0]   drop_desc_rbg_mask;
    wire [7:0]     drop_wt_valid;
    wire [511:0]   drop_wt_data;
    wire [7:0]     drop_wt_first;
    wire [7:0]     drop_wt_last;
    wire [7:0]     drop_wt_abort;
    wire [47:0]    drop_wt_beam;
    wire [7:0]     drop_wt_table;
    wire [39:0]    drop_wt_width;
    wire [31:0]    drop_wt_exponent;
    wire [7:0]     slice_credit;
    wire [7:0]     slice_ready;

    cpd_dist u_dist (
        .clk                   (clk),
        .rst                   (rst),
        .dist_sym_valid        (dist_sym_valid),
        .dist_sym_clear        (dist_sym_clear),
        .dist_sym_retire       (dist_sym_retire),
        .dist_sym_slot         (dist_sym_slot),
        .dist_sym_symbol       (dist_sym_symbol),
        .dist_desc_valid       (dist_desc_valid),
        .dist_desc_section     (dist_desc_section),
        .dist_desc_beam        (dist_desc_beam),
        .dist_desc_slot        (dist_desc_slot),
        .dist_desc_symbol      (dist_desc_symbol),
        .dist_desc_num_symbol  (dist_desc_num_symbol),
        .dist_desc_symbol_mask (dist_desc_symbol_mask),
        .dist_desc_start_prb   (dist_desc_start_prb),
        .dist_desc_num_prb     (dist_desc_num_prb),
        .dist_desc_re_mask     (dist_desc_re_mask),
        .dist_desc_rbg_en      (dist_desc_rbg_en),
        .dist_desc_rbg_size    (dist_desc_rbg_size),
        .dist_desc_rbg_mask    (dist_desc_rbg_mask),
        .dist_wt_valid         (dist_wt_valid),
        .dist_wt_data          (dist_wt_data),
        .dist_wt_first         (dist_wt_first),
        .dist_wt_last          (dist_wt_last),
        .dist_wt_abort         (dist_wt_abort),
        .dist_wt_beam          (dist_wt_beam),
        .dist_wt_table         (dist_wt_table),
        .dist_wt_width         (dist_wt_width),
        .dist_wt_exponent      (dist_wt_exponent),
        .drop_sym_valid        (drop_sym_valid),
        .drop_sym_clear        (drop_sym_clear),
        .drop_sym_retire       (drop_sym_retire),
        .drop_sym_slot         (drop_sym_slot),
        .drop_sym_symbol       (drop_sym_symbol),
        .drop_desc_valid       (drop_desc_valid),
        .drop_desc_section     (drop_desc_section),
        .drop_desc_beam        (drop_desc_beam),
        .drop_desc_slot        (drop_desc_slot),
        .drop_desc_symbol      (drop_desc_symbol),
        .drop_desc_num_symbol  (drop_desc_num_symbol),
        .drop_desc_symbol_mask (drop_desc_symbol_mask),
        .drop_desc_start_prb   (drop_desc_start_prb),
        .drop_desc_num_prb     (drop_desc_num_prb),
        .drop_desc_re_mask     (drop_desc_re_mask),
        .drop_desc_rbg_en      (drop_desc_rbg_en),
        .drop_desc_rbg_size    (drop_desc_rbg_size),
        .drop_desc_rbg_mask    (drop_desc_rbg_mask),
        .drop_wt_valid         (drop_wt_valid),
        .drop_wt_data          (drop_wt_data),
        .drop_wt_first         (drop_wt_first),
        .drop_wt_last          (drop_wt_last),
        .drop_wt_abort         (drop_wt_abort),
        .drop_wt_beam          (drop_wt_beam),
        .drop_wt_table         (drop_wt_table),
        .drop_wt_width         (drop_wt_width),
        .drop_wt_exponent      (drop_wt_exponent),
        .slice_credit          (slice_credit),
        .slice_ready           (slice_ready),
        .sts_credit            (sts_credit),
        .sts_ready             (sts_ready)
    );

    // Pass-through
    cpd_passthru u_passthru (
        .clk       (clk),
        .rst       (rst),
        .in_valid  (pt_in_valid),
        .in_data   (pt_in_data),
        .out_valid (pt_out_valid),
        .out_data  (pt_out_data)
    );

    // Ring node 0 and its registers
    wire [8:0]     ring_valid;
    wire [71:0]    ring_data;
    wire           reg_valid;
    wire           reg_write;
    wire [7:0]     reg_addr;
    wire [31:0]    reg_wdata;
    wire [31:0]    reg_rdata;

    cpd_ring_node u_ring_node (
        .ring_clk       (ring_clk),
        .ring_rst       (ring_rst),
        .clk            (clk),
        .rst            (rst),
        .node_id        (4'd0),
        .ring_in_valid  (ring_in_valid),
        .ring_in_data   (ring_in_data),
        .ring_out_valid (ring_valid[0]),
        .ring_out_data  (ring_data[7:0]),
        .reg_valid      (reg_valid),
        .reg_write      (reg_write),
        .reg_addr       (reg_addr),
        .reg_wdata      (reg_wdata),
        .reg_rdata      (reg_rdata)
    );

    cpd_top_regs u_top_regs (
        .clk                   (clk),
        .rst                   (rst),
        .reg_valid             (reg_valid),
        .reg_write             (reg_write),
        .reg_addr              (reg_addr),
        .reg_wdata             (reg_wdata),
        .reg_rdata             (reg_rdata),
        .evt_message           (evt_message),
        .evt_err_header        (evt_err_header),
        .evt_err_truncated     (evt_err_truncated),
        .evt_err_malformed     (evt_err_malformed),
        .evt_ext_skipped       (evt_ext_skipped),
        .evt_section           (evt_section),
        .evt_rej_late          (evt_rej_late),
        .evt_rej_window        (evt_rej_window),
        .evt_rej_weights_late  (evt_rej_weights_late),
        .evt_rej_beam_reloaded (evt_rej_beam_reloaded),
        .evt_rej_no_weights    (evt_rej_no_weights),
        .evt_rej_unsupported   (evt_rej_unsupported),
        .evt_rej_no_entry      (evt_rej_no_entry),
        .evt_timing_error      (evt_timing_error),
        .evt_weight_load       (evt_weight_load),
        .air_known             (air_known),
        .air_slot              (air_slot),
        .air_symbol            (air_symbol),
        .all_ready             (all_ready),
        .mu                    (mu)
    );

    // Slices, west to east, ring from node 0 through slices 0 to 7
    cpd_slice u_slice_0 (
        .clk                   (clk),
        .rst_n                 (rst_n),
        .ring_clk              (ring_clk),
        .ring_rst_n            (ring_rst_n),
        .scan_en               (scan_en),
        .slice_id              (3'd0),
        .scan_in               (scan_in[7:4]),
        .scan_out              (scan_out[7:4]),
        .ring_in_valid         (ring_valid[0]),
        .ring_in_data          (ring_data[7:0]),
        .ring_out_valid        (ring_valid[1]),
        .ring_out_data         (ring_data[15:8]),
        .bf_req_valid          (bf_req_valid[0]),
        .bf_req_slot           (bf_req_slot[1:0]),
        .bf_req_prb            (bf_req_prb[8:0]),
        .bf_rsp_valid          (bf_rsp_valid[0]),
        .bf_rsp_entry          (bf_rsp_entry[31:0]),
        .bf_rsp_weight         (bf_rsp_weight[255:0]),
        .dist_sym_valid        (drop_sym_valid[0]),
        .dist_sym_clear        (drop_sym_clear[0]),
        .dist_sym_retire       (drop_sym_retire[1:0]),
        .dist_sym_slot         (drop_sym_slot[1:0]),
        .dist_sym_symbol       (drop_sym_symbol[3:0]),
        .dist_desc_valid       (drop_desc_valid[0]),
        .dist_desc_section     (drop_desc_section[11:0]),
        .dist_desc_beam        (drop_desc_beam[5:0]),
        .dist_desc_slot        (drop_desc_slot[1:0]),
        .dist_desc_symbol      (drop_desc_symbol[3:0]),
        .dist_desc_num_symbol  (drop_desc_num_symbol[3:0]),
        .dist_desc_symbol_mask (drop_desc_symbol_mask[13:0]),
        .dist_desc_start_prb   (drop_desc_start_prb[8:0]),
        .dist_desc_num_prb     (drop_desc_num_prb[8:0]),
        .dist_desc_re_mask     (drop_desc_re_mask[11:0]),
        .dist_desc_rbg_en      (drop_desc_rbg_en[0]),
        .dist_desc_rbg_size    (drop_desc_rbg_size[4:0]),
        .dist_desc_rbg_mask    (drop_desc_rbg_mask[27:0]),
        .dist_wt_valid         (drop_wt_valid[0]),
        .dist_wt_data          (drop_wt_data[63:0]),
        .dist_wt_first         (drop_wt_first[0]),
        .dist_wt_last          (drop_wt_last[0]),
        .dist_wt_abort         (drop_wt_abort[0]),
        .dist_wt_beam          (drop_wt_beam[5:0]),
        .dist_wt_table         (drop_wt_table[0]),
        .dist_wt_width         (drop_wt_width[4:0]),
        .dist_wt_exponent      (drop_wt_exponent[3:0]),
        .sts_credit            (slice_credit[0]),
        .sts_ready             (slice_ready[0])
    );

    cpd_slice u_slice_1 (
        .clk                   (clk),
        .rst_n                 (rst_n),
        .ring_clk              (ring_clk),
        .ring_rst_n            (ring_rst_n),
        .scan_en               (scan_en),
        .slice_id              (3'd1),
        .scan_in               (scan_in[11:8]),
        .scan_out              (scan_out[11:8]),
        .ring_in_valid         (ring_valid[1]),
        .ring_in_data          (ring_data[15:8]),
        .ring_out_valid        (ring_valid[2]),
        .ring_out_data         (ring_data[23:16]),
        .bf_req_valid          (bf_req_valid[1]),
        .bf_req_slot           (bf_req_slot[3:2]),
        .bf_req_prb            (bf_req_prb[17:9]),
        .bf_rsp_valid          (bf_rsp_valid[1]),
        .bf_rsp_entry          (bf_rsp_entry[63:32]),
        .bf_rsp_weight         (bf_rsp_weight[511:256]),
        .dist_sym_valid        (drop_sym_valid[1]),
        .dist_sym_clear        (drop_sym_clear[1]),
        .dist_sym_retire       (drop_sym_retire[3:2]),
        .dist_sym_slot         (drop_sym_slot[3:2]),
        .dist_sym_symbol       (drop_sym_symbol[7:4]),
        .dist_desc_valid       (drop_desc_valid[1]),
        .dist_desc_section     (drop_desc_section[23:12]),
        .dist_desc_beam        (drop_desc_beam[11:6]),
        .dist_desc_slot        (drop_desc_slot[3:2]),
        .dist_desc_symbol      (drop_desc_symbol[7:4]),
        .dist_desc_num_symbol  (drop_desc_num_symbol[7:4]),
        .dist_desc_symbol_mask (drop_desc_symbol_mask[27:14]),
        .dist_desc_start_prb   (drop_desc_start_prb[17:9]),
        .dist_desc_num_prb     (drop_desc_num_prb[17:9]),
        .dist_desc_re_mask     (drop_desc_re_mask[23:12]),
        .dist_desc_rbg_en      (drop_desc_rbg_en[1]),
        .dist_desc_rbg_size    (drop_desc_rbg_size[9:5]),
        .dist_desc_rbg_mask    (drop_desc_rbg_mask[55:28]),
        .dist_wt_valid         (drop_wt_valid[1]),
        .dist_wt_data          (drop_wt_data[127:64]),
        .dist_wt_first         (drop_wt_first[1]),
        .dist_wt_last          (drop_wt_last[1]),
        .dist_wt_abort         (drop_wt_abort[1]),
        .dist_wt_beam          (drop_wt_beam[11:6]),
        .dist_wt_table         (drop_wt_table[1]),
        .dist_wt_width         (drop_wt_width[9:5]),
        .dist_wt_exponent      (drop_wt_exponent[7:4]),
        .sts_credit            (slice_credit[1]),
        .sts_ready             (slice_ready[1])
    );

    cpd_slice u_slice_2 (
        .clk                   (clk),
        .rst_n                 (rst_n),
        .ring_clk              (ring_clk),
        .ring_rst_n            (ring_rst_n),
        .scan_en               (scan_en),
        .slice_id              (3'd2),
        .scan_in               (scan_in[15:12]),
        .scan_out              (scan_out[15:12]),
        .ring_in_valid         (ring_valid[2]),
        .ring_in_data          (ring_data[23:16]),
        .ring_out_valid        (ring_valid[3]),
        .ring_out_data         (ring_data[31:24]),
        .bf_req_valid          (bf_req_valid[2]),
        .bf_req_slot           (bf_req_slot[5:4]),
        .bf_req_prb            (bf_req_prb[26:18]),
        .bf_rsp_valid          (bf_rsp_valid[2]),
        .bf_rsp_entry          (bf_rsp_entry[95:64]),
        .bf_rsp_weight         (bf_rsp_weight[767:512]),
        .dist_sym_valid        (drop_sym_valid[2]),
        .dist_sym_clear        (drop_sym_clear[2]),
        .dist_sym_retire       (drop_sym_retire[5:4]),
        .dist_sym_slot         (drop_sym_slot[5:4]),
        .dist_sym_symbol       (drop_sym_symbol[11:8]),
        .dist_desc_valid       (drop_desc_valid[2]),
        .dist_desc_section     (drop_desc_section[35:24]),
        .dist_desc_beam        (drop_desc_beam[17:12]),
        .dist_desc_slot        (drop_desc_slot[5:4]),
        .dist_desc_symbol      (drop_desc_symbol[11:8]),
        .dist_desc_num_symbol  (drop_desc_num_symbol[11:8]),
        .dist_desc_symbol_mask (drop_desc_symbol_mask[41:28]),
        .dist_desc_start_prb   (drop_desc_start_prb[26:18]),
        .dist_desc_num_prb     (drop_desc_num_prb[26:18]),
        .dist_desc_re_mask     (drop_desc_re_mask[35:24]),
        .dist_desc_rbg_en      (drop_desc_rbg_en[2]),
        .dist_desc_rbg_size    (drop_desc_rbg_size[14:10]),
        .dist_desc_rbg_mask    (drop_desc_rbg_mask[83:56]),
        .dist_wt_valid         (drop_wt_valid[2]),
        .dist_wt_data          (drop_wt_data[191:128]),
        .dist_wt_first         (drop_wt_first[2]),
        .dist_wt_last          (drop_wt_last[2]),
        .dist_wt_abort         (drop_wt_abort[2]),
        .dist_wt_beam          (drop_wt_beam[17:12]),
        .dist_wt_table         (drop_wt_table[2]),
        .dist_wt_width         (drop_wt_width[14:10]),
        .dist_wt_exponent      (drop_wt_exponent[11:8]),
        .sts_credit            (slice_credit[2]),
        .sts_ready             (slice_ready[2])
    );

    cpd_slice u_slice_3 (
        .clk                   (clk),
        .rst_n                 (rst_n),
        .ring_clk              (ring_clk),
        .ring_rst_n            (ring_rst_n),
        .scan_en               (scan_en),
        .slice_id              (3'd3),
        .scan_in               (scan_in[19:16]),
        .scan_out              (scan_out[19:16]),
        .ring_in_valid         (ring_valid[3]),
        .ring_in_data          (ring_data[31:24]),
        .ring_out_valid        (ring_valid[4]),
        .ring_out_data         (ring_data[39:32]),
        .bf_req_valid          (bf_req_valid[3]),
        .bf_req_slot           (bf_req_slot[7:6]),
        .bf_req_prb            (bf_req_prb[35:27]),
        .bf_rsp_valid          (bf_rsp_valid[3]),
        .bf_rsp_entry          (bf_rsp_entry[127:96]),
        .bf_rsp_weight         (bf_rsp_weight[1023:768]),
        .dist_sym_valid        (drop_sym_valid[3]),
        .dist_sym_clear        (drop_sym_clear[3]),
        .dist_sym_retire       (drop_sym_retire[7:6]),
        .dist_sym_slot         (drop_sym_slot[7:6]),
        .dist_sym_symbol       (drop_sym_symbol[15:12]),
        .dist_desc_valid       (drop_desc_valid[3]),
        .dist_desc_section     (drop_desc_section[47:36]),
        .dist_desc_beam        (drop_desc_beam[23:18]),
        .dist_desc_slot        (drop_desc_slot[7:6]),
        .dist_desc_symbol      (drop_desc_symbol[15:12]),
        .dist_desc_num_symbol  (drop_desc_num_symbol[15:12]),
        .dist_desc_symbol_mask (drop_desc_symbol_mask[55:42]),
        .dist_desc_start_prb   (drop_desc_start_prb[35:27]),
        .dist_desc_num_prb     (drop_desc_num_prb[35:27]),
        .dist_desc_re_mask     (drop_desc_re_mask[47:36]),
        .dist_desc_rbg_en      (drop_desc_rbg_en[3]),
        .dist_desc_rbg_size    (drop_desc_rbg_size[19:15]),
        .dist_desc_rbg_mask    (drop_desc_rbg_mask[111:84]),
        .dist_wt_valid         (drop_wt_valid[3]),
        .dist_wt_data          (drop_wt_data[255:192]),
        .dist_wt_first         (drop_wt_first[3]),
        .dist_wt_last          (drop_wt_last[3]),
        .dist_wt_abort         (drop_wt_abort[3]),
        .dist_wt_beam          (drop_wt_beam[23:18]),
        .dist_wt_table         (drop_wt_table[3]),
        .dist_wt_width         (drop_wt_width[19:15]),
        .dist_wt_exponent      (drop_wt_exponent[15:12]),
        .sts_credit            (slice_credit[3]),
        .sts_ready             (slice_ready[3])
    );

    cpd_slice u_slice_4 (
        .clk                   (clk),
        .rst_n                 (rst_n),
        .ring_clk              (ring_clk),
        .ring_rst_n            (ring_rst_n),
        .scan_en               (scan_en),
        .slice_id              (3'd4),
        .scan_in               (scan_in[23:20]),
        .scan_out              (scan_out[23:20]),
        .ring_in_valid         (ring_valid[4]),
        .ring_in_data          (ring_data[39:32]),
        .ring_out_valid        (ring_valid[5]),
        .ring_out_data         (ring_data[47:40]),
        .bf_req_valid          (bf_req_valid[4]),
        .bf_req_slot           (bf_req_slot[9:8]),
        .bf_req_prb            (bf_req_prb[44:36]),
        .bf_rsp_valid          (bf_rsp_valid[4]),
        .bf_rsp_entry          (bf_rsp_entry[159:128]),
        .bf_rsp_weight         (bf_rsp_weight[1279:1024]),
        .dist_sym_valid        (drop_sym_valid[4]),
        .dist_sym_clear        (drop_sym_clear[4]),
        .dist_sym_retire       (drop_sym_retire[9:8]),
        .dist_sym_slot         (drop_sym_slot[9:8]),
        .dist_sym_symbol       (drop_sym_symbol[19:16]),
        .dist_desc_valid       (drop_desc_valid[4]),
        .dist_desc_section     (drop_desc_section[59:48]),
        .dist_desc_beam        (drop_desc_beam[29:24]),
        .dist_desc_slot        (drop_desc_slot[9:8]),
        .dist_desc_symbol      (drop_desc_symbol[19:16]),
        .dist_desc_num_symbol  (drop_desc_num_symbol[19:16]),
        .dist_desc_symbol_mask (drop_desc_symbol_mask[69:56]),
        .dist_desc_start_prb   (drop_desc_start_prb[44:36]),
        .dist_desc_num_prb     (drop_desc_num_prb[44:36]),
        .dist_desc_re_mask     (drop_desc_re_mask[59:48]),
        .dist_desc_rbg_en      (drop_desc_rbg_en[4]),
        .dist_desc_rbg_size    (drop_desc_rbg_size[24:20]),
        .dist_desc_rbg_mask    (drop_desc_rbg_mask[139:112]),
        .dist_wt_valid         (drop_wt_valid[4]),
        .dist_wt_data          (drop_wt_data[319:256]),
        .dist_wt_first         (drop_wt_first[4]),
        .dist_wt_last          (drop_wt_last[4]),
        .dist_wt_abort         (drop_wt_abort[4]),
        .dist_wt_beam          (drop_wt_beam[29:24]),
        .dist_wt_table         (drop_wt_table[4]),
        .dist_wt_width         (drop_wt_width[24:20]),
        .dist_wt_exponent      (drop_wt_exponent[19:16]),
        .sts_credit            (slice_credit[4]),
        .sts_ready             (slice_ready[4])
    );

    cpd_slice u_slice_5 (
        .clk                   (clk),
        .rst_n                 (rst_n),
        .ring_clk              (ring_clk),
        .ring_rst_n            (ring_rst_n),
        .scan_en               (scan_en),
        .slice_id              (3'd5),
        .scan_in               (scan_in[27:24]),
        .scan_out              (scan_out[27:24]),
        .ring_in_valid         (ring_valid[5]),
        .ring_in_data          (ring_data[47:40]),
        .ring_out_valid        (ring_valid[6]),
        .ring_out_data         (ring_data[55:48]),
        .bf_req_valid          (bf_req_valid[5]),
        .bf_req_slot           (bf_req_slot[11:10]),
        .bf_req_prb            (bf_req_prb[53:45]),
        .bf_rsp_valid          (bf_rsp_valid[5]),
        .bf_rsp_entry          (bf_rsp_entry[191:160]),
        .bf_rsp_weight         (bf_rsp_weight[1535:1280]),
        .dist_sym_valid        (drop_sym_valid[5]),
        .dist_sym_clear        (drop_sym_clear[5]),
        .dist_sym_retire       (drop_sym_retire[11:10]),
        .dist_sym_slot         (drop_sym_slot[11:10]),
        .dist_sym_symbol       (drop_sym_symbol[23:20]),
        .dist_desc_valid       (drop_desc_valid[5]),
        .dist_desc_section     (drop_desc_section[71:60]),
        .dist_desc_beam        (drop_desc_beam[35:30]),
        .dist_desc_slot        (drop_desc_slot[11:10]),
        .dist_desc_symbol      (drop_desc_symbol[23:20]),
        .dist_desc_num_symbol  (drop_desc_num_symbol[23:20]),
        .dist_desc_symbol_mask (drop_desc_symbol_mask[83:70]),
        .dist_desc_start_prb   (drop_desc_start_prb[53:45]),
        .dist_desc_num_prb     (drop_desc_num_prb[53:45]),
        .dist_desc_re_mask     (drop_desc_re_mask[71:60]),
        .dist_desc_rbg_en      (drop_desc_rbg_en[5]),
        .dist_desc_rbg_size    (drop_desc_rbg_size[29:25]),
        .dist_desc_rbg_mask    (drop_desc_rbg_mask[167:140]),
        .dist_wt_valid         (drop_wt_valid[5]),
        .dist_wt_data          (drop_wt_data[383:320]),
        .dist_wt_first         (drop_wt_first[5]),
        .dist_wt_last          (drop_wt_last[5]),
        .dist_wt_abort         (drop_wt_abort[5]),
        .dist_wt_beam          (drop_wt_beam[35:30]),
        .dist_wt_table         (drop_wt_table[5]),
        .dist_wt_width         (drop_wt_width[29:25]),
        .dist_wt_exponent      (drop_wt_exponent[23:20]),
        .sts_credit            (slice_credit[5]),
        .sts_ready             (slice_ready[5])
    );

    cpd_slice u_slice_6 (
        .clk                   (clk),
        .rst_n                 (rst_n),
        .ring_clk              (ring_clk),
        .ring_rst_n            (ring_rst_n),
        .scan_en               (scan_en),
        .slice_id              (3'd6),
        .scan_in               (scan_in[31:28]),
        .scan_out              (scan_out[31:28]),
        .ring_in_valid         (ring_valid[6]),
        .ring_in_data          (ring_data[55:48]),
        .ring_out_valid        (ring_valid[7]),
        .ring_out_data         (ring_data[63:56]),
        .bf_req_valid          (bf_req_valid[6]),
        .bf_req_slot           (bf_req_slot[13:12]),
        .bf_req_prb            (bf_req_prb[62:54]),
        .bf_rsp_valid          (bf_rsp_valid[6]),
        .bf_rsp_entry          (bf_rsp_entry[223:192]),
        .bf_rsp_weight         (bf_rsp_weight[1791:1536]),
        .dist_sym_valid        (drop_sym_valid[6]),
        .dist_sym_clear        (drop_sym_clear[6]),
        .dist_sym_retire       (drop_sym_retire[13:12]),
        .dist_sym_slot         (drop_sym_slot[13:12]),
        .dist_sym_symbol       (drop_sym_symbol[27:24]),
        .dist_desc_valid       (drop_desc_valid[6]),
        .dist_desc_section     (drop_desc_section[83:72]),
        .dist_desc_beam        (drop_desc_beam[41:36]),
        .dist_desc_slot        (drop_desc_slot[13:12]),
        .dist_desc_symbol      (drop_desc_symbol[27:24]),
        .dist_desc_num_symbol  (drop_desc_num_symbol[27:24]),
        .dist_desc_symbol_mask (drop_desc_symbol_mask[97:84]),
        .dist_desc_start_prb   (drop_desc_start_prb[62:54]),
        .dist_desc_num_prb     (drop_desc_num_prb[62:54]),
        .dist_desc_re_mask     (drop_desc_re_mask[83:72]),
        .dist_desc_rbg_en      (drop_desc_rbg_en[6]),
        .dist_desc_rbg_size    (drop_desc_rbg_size[34:30]),
        .dist_desc_rbg_mask    (drop_desc_rbg_mask[195:168]),
        .dist_wt_valid         (drop_wt_valid[6]),
        .dist_wt_data          (drop_wt_data[447:384]),
        .dist_wt_first         (drop_wt_first[6]),
        .dist_wt_last          (drop_wt_last[6]),
        .dist_wt_abort         (drop_wt_abort[6]),
        .dist_wt_beam          (drop_wt_beam[41:36]),
        .dist_wt_table         (drop_wt_table[6]),
        .dist_wt_width         (drop_wt_width[34:30]),
        .dist_wt_exponent      (drop_wt_exponent[27:24]),
        .sts_credit            (slice_credit[6]),
        .sts_ready             (slice_ready[6])
    );

    cpd_slice u_slice_7 (
        .clk                   (clk),
        .rst_n                 (rst_n),
        .ring_clk              (ring_clk),
        .ring_rst_n            (ring_rst_n),
        .scan_en               (scan_en),
        .slice_id              (3'd7),
        .scan_in               (scan_in[35:32]),
        .scan_out              (scan_out[35:32]),
        .ring_in_valid         (ring_valid[7]),
        .ring_in_data          (ring_data[63:56]),
        .ring_out_valid        (ring_valid[8]),
        .ring_out_data         (ring_data[71:64]),
        .bf_req_valid          (bf_req_valid[7]),
        .bf_req_slot           (bf_req_slot[15:14]),
        .bf_req_prb            (bf_req_prb[71:63]),
        .bf_rsp_valid          (bf_rsp_valid[7]),
        .bf_rsp_entry          (bf_rsp_entry[255:224]),
        .bf_rsp_weight         (bf_rsp_weight[2047:1792]),
        .dist_sym_valid        (drop_sym_valid[7]),
        .dist_sym_clear        (drop_sym_clear[7]),
        .dist_sym_retire       (drop_sym_retire[15:14]),
        .dist_sym_slot         (drop_sym_slot[15:14]),
        .dist_sym_symbol       (drop_sym_symbol[31:28]),
        .dist_desc_valid       (drop_desc_valid[7]),
        .dist_desc_section     (drop_desc_section[95:84]),
        .dist_desc_beam        (drop_desc_beam[47:42]),
        .dist_desc_slot        (drop_desc_slot[15:14]),
        .dist_desc_symbol      (drop_desc_symbol[31:28]),
        .dist_desc_num_symbol  (drop_desc_num_symbol[31:28]),
        .dist_desc_symbol_mask (drop_desc_symbol_mask[111:98]),
        .dist_desc_start_prb   (drop_desc_start_prb[71:63]),
        .dist_desc_num_prb     (drop_desc_num_prb[71:63]),
        .dist_desc_re_mask     (drop_desc_re_mask[95:84]),
        .dist_desc_rbg_en      (drop_desc_rbg_en[7]),
        .dist_desc_rbg_size    (drop_desc_rbg_size[39:35]),
        .dist_desc_rbg_mask    (drop_desc_rbg_mask[223:196]),
        .dist_wt_valid         (drop_wt_valid[7]),
        .dist_wt_data          (drop_wt_data[511:448]),
        .dist_wt_first         (drop_wt_first[7]),
        .dist_wt_last          (drop_wt_last[7]),
        .dist_wt_abort         (drop_wt_abort[7]),
        .dist_wt_beam          (drop_wt_beam[47:42]),
        .dist_wt_table         (drop_wt_table[7]),
        .dist_wt_width         (drop_wt_width[39:35]),
        .dist_wt_exponent      (drop_wt_exponent[31:28]),
        .sts_credit            (slice_credit[7]),
        .sts_ready             (slice_ready[7])
    );

    assign ring_out_valid = ring_valid[8];
    assign ring_out_data = ring_data[71:64];

    // The top's own chains (bits 3:0) are stitched after synthesis.
    assign scan_out[3:0] = 4'd0;

endmodule
