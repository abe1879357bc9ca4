// Parser and window unit bench: plays a line per cycle from a file and prints every broadcast and counter event
`timescale 1ns/1ps
module window_tb;

    reg         clk;
    reg         rst;
    reg         ing_valid;
    reg  [63:0] ing_data;
    reg  [7:0]  ing_keep;
    reg         ing_last;
    reg         sym_valid;
    reg  [21:0] sym_time;
    reg  [2:0]  mu;
    reg  [7:0]  sts_credit;
    reg  [7:0]  sts_ready;

    wire [7:0]  par_frame;
    wire [3:0]  par_subframe;
    wire [5:0]  par_slot;
    wire [5:0]  par_symbol;
    wire        par_section_start;
    wire        par_start_after_end;
    wire        par_section_end;
    wire        par_weights_header;
    wire [11:0] par_section_id;
    wire        par_rb;
    wire        par_sym_inc;
    wire [9:0]  par_start_prb;
    wire [7:0]  par_num_prb;
    wire [11:0] par_re_mask;
    wire [3:0]  par_num_symbol;
    wire [14:0] par_beam;
    wire        par_has_weights;
    wire        par_has_rbg;
    wire [2:0]  par_rbg_code;
    wire [27:0] par_rbg_mask;
    wire [13:0] par_symbol_mask;
    wire [3:0]  par_wt_width;
    wire [3:0]  par_wt_exponent;
    wire        par_wt_valid;
    wire [63:0] par_wt_data;
    wire        par_wt_first;
    wire        par_wt_last;
    wire        par_wt_abort;
    wire        evt_message;
    wire        evt_err_header;
    wire        evt_err_truncated;
    wire        evt_err_malformed;
    wire [1:0]  evt_ext_skipped;

    wire        dist_sym_valid;
    wire        dist_sym_clear;
    wire [1:0]  dist_sym_retire;
    wire [1:0]  dist_sym_slot;
    wire [3:0]  dist_sym_symbol;
    wire        dist_desc_valid;
    wire [11:0] dist_desc_section;
    wire [5:0]  dist_desc_beam;
    wire [1:0]  dist_desc_slot;
    wire [3:0]  dist_desc_symbol;
    wire [3:0]  dist_desc_num_symbol;
    wire [13:0] dist_desc_symbol_mask;
    wire [8:0]  dist_desc_start_prb;
    wire [8:0]  dist_desc_num_prb;
    wire [11:0] dist_desc_re_mask;
    wire        dist_desc_rbg_en;
    wire [4:0]  dist_desc_rbg_size;
    wire [27:0] dist_desc_rbg_mask;
    wire        dist_wt_valid;
    wire [63:0] dist_wt_data;
    wire        dist_wt_first;
    wire        dist_wt_last;
    wire        dist_wt_abort;
    wire [5:0]  dist_wt_beam;
    wire        dist_wt_table;
    wire [4:0]  dist_wt_width;
    wire [3:0]  dist_wt_exponent;
    wire        evt_section;
    wire        evt_rej_late;
    wire        evt_rej_window;
    wire        evt_rej_weights_late;
    wire        evt_rej_beam_reloaded;
    wire        evt_rej_no_weights;
    wire        evt_rej_unsupported;
    wire        evt_rej_no_entry;
    wire        evt_timing_error;
    wire        evt_weight_load;
    wire        air_known;
    wire [14:0] air_slot;
    wire [3:0]  air_symbol;
    wire        all_ready;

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

    cpd_window u_window (
        .clk                   (clk),
        .rst                   (rst),
        .sym_valid             (sym_valid),
        .sym_time              (sym_time),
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

    reg [127:0]  stimulus [0:262143];
    reg [1023:0] stimulus_file;
    integer      cycle;
    integer      index;
    reg          air_known_seen;

    initial begin
        clk = 1'b0;
        forever #0.5 clk = ~clk;
    end

    // Line layout: end, fh valid, last, keep, data, strobe, time, mu, credit, ready
    initial begin
        if (!$value$plusargs("stimulus=%s", stimulus_file)) begin
            $display("BENCH FAIL no stimulus");
            $finish;
        end
        $readmemh(stimulus_file, stimulus);
        rst = 1'b1;
        ing_valid = 1'b0;
        ing_data = 64'd0;
        ing_keep = 8'd0;
        ing_last = 1'b0;
        sym_valid = 1'b0;
        sym_time = 22'd0;
        mu = 3'd3;
        sts_credit = 8'd0;
        sts_ready = 8'd0;
        cycle = -3;
        index = 0;
        air_known_seen = 1'b0;
        repeat (3) @(posedge clk);
        #0.1;
        rst = 1'b0;
        while (stimulus[index][116] !== 1'b1) begin
            if (index == 262143 || ^stimulus[index] === 1'bx) begin
                $display("BENCH FAIL stimulus line %0d unreadable", index);
                $finish;
            end
            ing_valid = stimulus[index][115];
            ing_last = stimulus[index][114];
            ing_keep = stimulus[index][113:106];
            ing_data = stimulus[index][105:42];
            sym_valid = stimulus[index][41];
            sym_time = stimulus[index][40:19];
            mu = stimulus[index][18:16];
            sts_credit = stimulus[index][15:8];
            sts_ready = stimulus[index][7:0];
            index = index + 1;
            @(posedge clk);
            #0.1;
        end
        ing_valid = 1'b0;
        sym_valid = 1'b0;
        sts_credit = 8'd0;
        repeat (12) @(posedge clk);
        $display("DONE %0d", cycle);
        $finish;
    end

    always @(posedge clk) begin
        cycle <= cycle + 1;
    end

    // Every output of the window and every counter event is known from the first cycle after reset.
    wire [245:0] known_outputs = {dist_sym_valid, dist_sym_clear, dist_sym_retire, dist_sym_slot, dist_sym_symbol,
                                  dist_desc_valid, dist_desc_section, dist_desc_beam, dist_desc_slot,
                                  dist_desc_symbol, dist_desc_num_symbol, dist_desc_symbol_mask,
                                  dist_desc_start_prb, dist_desc_num_prb, dist_desc_re_mask, dist_desc_rbg_en,
                                  dist_desc_rbg_size, dist_desc_rbg_mask, dist_wt_valid, dist_wt_data,
                                  dist_wt_first, dist_wt_last, dist_wt_abort, dist_wt_beam, dist_wt_table,
                                  dist_wt_width, dist_wt_exponent, evt_section, evt_rej_late, evt_rej_window,
                                  evt_rej_weights_late, evt_rej_beam_reloaded, evt_rej_no_weights,
                                  evt_rej_unsupported, evt_rej_no_entry, evt_timing_error, evt_weight_load,
                                  air_known, air_slot, air_symbol, all_ready, evt_message, evt_err_header,
                                  evt_err_truncated, evt_err_malformed, evt_ext_skipped, par_wt_valid,
                                  par_wt_first, par_wt_last, par_wt_abort, par_section_start,
                                  par_start_after_end, par_section_end, par_weights_header};

    always @(negedge clk) begin
        if (!rst && ((^known_outputs) === 1'bx)) begin
            $display("UNKNOWN %0d %b", cycle, known_outputs);
        end
    end

    always @(negedge clk) begin
        if (!rst) begin
            if (dist_sym_valid) begin
                $display("SYM %0d %0d %0d %0d %0d", cycle, dist_sym_clear, dist_sym_retire, dist_sym_slot,
                         dist_sym_symbol);
            end
            if (dist_desc_valid) begin
                $display("DESC %0d %0d %0d %0d %0d %0d %0d %0d %0d %0d %0d %0d %0d", cycle, dist_desc_section,
                         dist_desc_beam, dist_desc_slot, dist_desc_symbol, dist_desc_num_symbol,
                         dist_desc_symbol_mask, dist_desc_start_prb, dist_desc_num_prb, dist_desc_re_mask,
                         dist_desc_rbg_en, dist_desc_rbg_size, dist_desc_rbg_mask);
            end
            if (dist_wt_valid) begin
                $display("WT %0d %h %0d %0d %0d %0d %0d %0d", cycle, dist_wt_data, dist_wt_first, dist_wt_last,
                         dist_wt_beam, dist_wt_table, dist_wt_width, dist_wt_exponent);
            end
            if (dist_wt_abort) begin
                $display("WT_ABORT %0d", cycle);
            end
            if (evt_section) $display("EVT %0d section", cycle);
            if (evt_rej_late) $display("EVT %0d late", cycle);
            if (evt_rej_window) $display("EVT %0d window", cycle);
            if (evt_rej_weights_late) $display("EVT %0d weights_late", cycle);
            if (evt_rej_beam_reloaded) $display("EVT %0d beam_reloaded", cycle);
            if (evt_rej_no_weights) $display("EVT %0d no_weights", cycle);
            if (evt_rej_unsupported) $display("EVT %0d unsupported", cycle);
            if (evt_rej_no_entry) $display("EVT %0d no_entry", cycle);
            if (evt_timing_error) $display("EVT %0d timing_error", cycle);
            if (evt_weight_load) $display("EVT %0d weight_load", cycle);
            if (evt_message) $display("EVT %0d message", cycle);
            if (evt_err_header) $display("EVT %0d err_header", cycle);
            if (evt_err_truncated) $display("EVT %0d err_truncated", cycle);
            if (evt_err_malformed) $display("EVT %0d err_malformed", cycle);
            if (air_known !== air_known_seen) begin
                $display("AIR %0d %0d %0d %0d", cycle, air_known, air_slot, air_symbol);
                air_known_seen = air_known;
            end
        end
    end

endmodule
