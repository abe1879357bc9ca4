// Parser unit bench: plays beats from a file and prints every output event with its cycle
`timescale 1ns/1ps
module parser_tb;

    reg         clk;
    reg         rst;
    reg         ing_valid;
    reg  [63:0] ing_data;
    reg  [7:0]  ing_keep;
    reg         ing_last;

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

    cpd_parser dut (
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

    reg [75:0] stimulus [0:262143];
    reg [1023:0] stimulus_file;
    integer cycle;
    integer index;

    initial begin
        clk = 1'b0;
        forever #0.5 clk = ~clk;
    end

    // Beats are applied after each rising edge, so cycle N drives the beat of line N.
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
        cycle = -3;
        index = 0;
        repeat (3) @(posedge clk);
        #0.1;
        rst = 1'b0;
        while (stimulus[index][75] !== 1'b1) begin
            if (index == 262143 || ^stimulus[index] === 1'bx) begin
                $display("BENCH FAIL stimulus line %0d unreadable", index);
                $finish;
            end
            ing_valid = stimulus[index][74];
            ing_last = stimulus[index][73];
            ing_keep = stimulus[index][72:65];
            ing_data = stimulus[index][63:0];
            index = index + 1;
            @(posedge clk);
            #0.1;
        end
        ing_valid = 1'b0;
        repeat (8) @(posedge clk);
        $display("DONE %0d", cycle);
        $finish;
    end

    always @(posedge clk) begin
        cycle <= cycle + 1;
    end

    always @(negedge clk) begin
        if (!rst) begin
            if (par_section_start) begin
                $display("START %0d %0d", cycle, par_start_after_end);
            end
            if (par_section_end) begin
                $display("END %0d %0d %0d %0d %0d %0d %0d %0d %0d %0d %0d %0d %0d %0d %0d %0d %0d %0d %0d %0d",
                         cycle, par_frame, par_subframe, par_slot, par_symbol, par_section_id, par_rb,
                         par_sym_inc, par_start_prb, par_num_prb, par_re_mask, par_num_symbol, par_beam,
                         par_has_weights, par_has_rbg, par_rbg_code, par_rbg_mask, par_symbol_mask,
                         par_wt_width, par_wt_exponent);
            end
            if (par_weights_header) begin
                $display("HEADER %0d %0d %0d %0d %0d %0d %0d %0d %0d %0d %0d %0d %0d %0d %0d %0d %0d %0d %0d %0d",
                         cycle, par_frame, par_subframe, par_slot, par_symbol, par_section_id, par_rb,
                         par_sym_inc, par_start_prb, par_num_prb, par_re_mask, par_num_symbol, par_beam,
                         par_has_weights, par_has_rbg, par_rbg_code, par_rbg_mask, par_symbol_mask,
                         par_wt_width, par_wt_exponent);
            end
            if (par_wt_valid) begin
                $display("WEIGHTS %0d %h %0d %0d", cycle, par_wt_data, par_wt_first, par_wt_last);
            end
            if (par_wt_abort) begin
                $display("ABORT %0d", cycle);
            end
            if (evt_message) begin
                $display("MESSAGE %0d", cycle);
            end
            if (evt_err_header) begin
                $display("ERR_HEADER %0d", cycle);
            end
            if (evt_err_truncated) begin
                $display("ERR_TRUNCATED %0d", cycle);
            end
            if (evt_err_malformed) begin
                $display("ERR_MALFORMED %0d", cycle);
            end
            if (evt_ext_skipped != 2'd0) begin
                $display("SKIP %0d %0d", cycle, evt_ext_skipped);
            end
        end
    end

endmodule
