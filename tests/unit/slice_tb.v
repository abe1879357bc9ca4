// Unit testbench of cpd_slice, with eight slices on one broadcast checked against a reference model
`timescale 1ns/1ps

module slice_tb;

    localparam [31:0] ID_BASE = 32'h43504400;
    localparam DEPTH = 24;

    reg clk = 1'b0;
    reg ring_clk = 1'b0;
    reg rst_n = 1'b0;
    reg ring_rst_n = 1'b0;

    always #0.4705 clk = ~clk;
    always #5.0 ring_clk = ~ring_clk;

    integer errors = 0;
    integer seed = 7;

    // Broadcast
    reg         sym_valid = 1'b0;
    reg         sym_clear = 1'b0;
    reg  [1:0]  sym_retire = 2'd0;
    reg  [1:0]  sym_slot = 2'd0;
    reg  [3:0]  sym_symbol = 4'd0;
    reg         desc_valid = 1'b0;
    reg  [11:0] desc_section = 12'd0;
    reg  [5:0]  desc_beam = 6'd0;
    reg  [1:0]  desc_slot = 2'd0;
    reg  [3:0]  desc_symbol = 4'd0;
    reg  [3:0]  desc_num_symbol = 4'd0;
    reg  [13:0] desc_symbol_mask = 14'd0;
    reg  [8:0]  desc_start_prb = 9'd0;
    reg  [8:0]  desc_num_prb = 9'd0;
    reg  [11:0] desc_re_mask = 12'd0;
    reg         desc_rbg_en = 1'b0;
    reg  [4:0]  desc_rbg_size = 5'd0;
    reg  [27:0] desc_rbg_mask = 28'd0;
    reg         wt_valid = 1'b0;
    reg  [63:0] wt_data = 64'd0;
    reg         wt_first = 1'b0;
    reg         wt_last = 1'b0;
    reg         wt_abort = 1'b0;
    reg  [5:0]  wt_beam = 6'd0;
    reg         wt_table = 1'b0;
    reg  [4:0]  wt_width = 5'd0;
    reg  [3:0]  wt_exponent = 4'd0;

    // Read ports, the same request on every slice
    reg         req_valid = 1'b0;
    reg  [1:0]  req_slot = 2'd0;
    reg  [8:0]  req_prb = 9'd0;

    wire [7:0]    rsp_valid;
    wire [255:0]  rsp_entry;
    wire [2047:0] rsp_weight;
    wire [7:0]    credit;
    wire [7:0]    ready;
    wire [8:0]    ring_valid;
    wire [71:0]   ring_data;
    wire [31:0]   scan_out;

    reg        host_valid = 1'b0;
    reg  [7:0] host_data = 8'd0;

    assign ring_valid[0] = host_valid;
    assign ring_data[7:0] = host_data;

    genvar s;

    generate
        for (s = 0; s < 8; s = s + 1) begin : g_slice
            cpd_slice dut (
                .clk                   (clk),
                .rst_n                 (rst_n),
                .ring_clk              (ring_clk),
                .ring_rst_n            (ring_rst_n),
                .slice_id              (s[2:0]),
                .scan_en               (1'b0),
                .scan_in               (4'd0),
                .scan_out              (scan_out[4*s +: 4]),
                .ring_in_valid         (ring_valid[s]),
                .ring_in_data          (ring_data[8*s +: 8]),
                .ring_out_valid        (ring_valid[s+1]),
                .ring_out_data         (ring_data[8*s+8 +: 8]),
                .bf_req_valid          (req_valid),
                .bf_req_slot           (req_slot),
                .bf_req_prb            (req_prb),
                .bf_rsp_valid          (rsp_valid[s]),
                .bf_rsp_entry          (rsp_entry[32*s +: 32]),
                .bf_rsp_weight         (rsp_weight[256*s +: 256]),
                .dist_sym_valid        (sym_valid),
                .dist_sym_clear        (sym_clear),
                .dist_sym_retire       (sym_retire),
                .dist_sym_slot         (sym_slot),
                .dist_sym_symbol       (sym_symbol),
                .dist_desc_valid       (desc_valid),
                .dist_desc_section     (desc_section),
                .dist_desc_beam        (desc_beam),
                .dist_desc_slot        (desc_slot),
                .dist_desc_symbol      (desc_symbol),
                .dist_desc_num_symbol  (desc_num_symbol),
                .dist_desc_symbol_mask (desc_symbol_mask),
                .dist_desc_start_prb   (desc_start_prb),
                .dist_desc_num_prb     (desc_num_prb),
                .dist_desc_re_mask     (desc_re_mask),
                .dist_desc_rbg_en      (desc_rbg_en),
                .dist_desc_rbg_size    (desc_rbg_size),
                .dist_desc_rbg_mask    (desc_rbg_mask),
                .dist_wt_valid         (wt_valid),
                .dist_wt_data          (wt_data),
                .dist_wt_first         (wt_first),
                .dist_wt_last          (wt_last),
                .dist_wt_abort         (wt_abort),
                .dist_wt_beam          (wt_beam),
                .dist_wt_table         (wt_table),
                .dist_wt_width         (wt_width),
                .dist_wt_exponent      (wt_exponent),
                .sts_credit            (credit[s]),
                .sts_ready             (ready[s])
            );
        end
    endgenerate

    // Reference model with the descriptors in admission order and the weight tables
    localparam MAX_DESC = 128;

    integer d_count = 0;
    integer d_section [0:MAX_DESC-1];
    integer d_beam [0:MAX_DESC-1];
    integer d_slot [0:MAX_DESC-1];
    integer d_symbol [0:MAX_DESC-1];
    integer d_num_symbol [0:MAX_DESC-1];
    integer d_symbol_mask [0:MAX_DESC-1];
    integer d_start [0:MAX_DESC-1];
    integer d_num [0:MAX_DESC-1];
    integer d_re_mask [0:MAX_DESC-1];
    integer d_rbg_en [0:MAX_DESC-1];
    integer d_rbg_size [0:MAX_DESC-1];
    integer d_rbg_mask [0:MAX_DESC-1];
    integer d_model [0:MAX_DESC-1];

    reg [255:0] table_model [0:15][0:63];

    integer model_conflicts;

    function claims;
        input integer d;
        input integer symbol_count;
        input integer prb;
        integer n;
        integer group;
        begin
            n = symbol_count - 14 * d_slot[d];
            claims = 0;
            if (d_model[d] && n >= d_symbol[d] && n < d_symbol[d] + d_num_symbol[d] &&
                ((d_symbol_mask[d] >> n) & 1) && prb >= d_start[d] && prb < d_start[d] + d_num[d]) begin
                group = d_rbg_en[d] ? prb / d_rbg_size[d] - d_start[d] / d_rbg_size[d] : 0;
                claims = !d_rbg_en[d] || (group < 28 && ((d_rbg_mask[d] >> group) & 1));
            end
        end
    endfunction

    // Entry of one PRB after every claim in admission order, conflicts counted on request
    function [31:0] model_entry;
        input integer symbol_count;
        input integer prb;
        input integer count_conflicts;
        integer d;
        begin
            model_entry = 32'd0;
            for (d = 0; d < d_count; d = d + 1) begin
                if (claims(d, symbol_count, prb)) begin
                    if (!model_entry[31])
                        model_entry = {1'b1, d_slot[d][0], d_beam[d][5:0], d_section[d][11:0], d_re_mask[d][11:0]};
                    else if (model_entry[29:24] == d_beam[d][5:0])
                        model_entry[11:0] = model_entry[11:0] | d_re_mask[d][11:0];
                    else if (count_conflicts)
                        model_conflicts = model_conflicts + 1;
                end
            end
        end
    endfunction

    // Broadcast tasks
    integer air;

    task strobe;
        input integer symbol_count;
        input integer clear;
        integer step;
        begin
            step = symbol_count - air;
            @(posedge clk);
            sym_valid <= 1'b1;
            sym_clear <= clear;
            sym_retire <= clear ? 2'd0 : step[1:0];
            sym_slot <= symbol_count / 14;
            sym_symbol <= symbol_count % 14;
            @(posedge clk);
            sym_valid <= 1'b0;
            sym_clear <= 1'b0;
            air = symbol_count;
        end
    endtask

    task descriptor;
        input integer beam;
        input integer symbol_count;
        input integer num_symbol;
        input integer symbol_mask;
        input integer start;
        input integer num;
        input integer re_mask;
        input integer rbg_size;
        input integer rbg_mask;
        begin
            d_section[d_count] = 100 + d_count;
            d_beam[d_count] = beam;
            d_slot[d_count] = symbol_count / 14;
            d_symbol[d_count] = symbol_count % 14;
            d_num_symbol[d_count] = num_symbol;
            d_symbol_mask[d_count] = symbol_mask;
            d_start[d_count] = start;
            d_num[d_count] = num;
            d_re_mask[d_count] = re_mask;
            d_rbg_en[d_count] = rbg_size != 0;
            d_rbg_size[d_count] = rbg_size;
            d_rbg_mask[d_count] = rbg_mask;
            d_model[d_count] = 1;
            @(posedge clk);
            desc_valid <= 1'b1;
            desc_section <= 100 + d_count;
            desc_beam <= beam;
            desc_slot <= symbol_count / 14;
            desc_symbol <= symbol_count % 14;
            desc_num_symbol <= num_symbol;
            desc_symbol_mask <= symbol_mask;
            desc_start_prb <= start;
            desc_num_prb <= num;
            desc_re_mask <= re_mask;
            desc_rbg_en <= rbg_size != 0;
            desc_rbg_size <= rbg_size;
            desc_rbg_mask <= rbg_mask;
            @(posedge clk);
            desc_valid <= 1'b0;
            desc_section <= 12'hxxx;
            desc_beam <= 6'hxx;
            desc_start_prb <= 9'hxxx;
            d_count = d_count + 1;
        end
    endtask

    // Weight load of one beam for all 64 TRX, with idle cycles between beats when gaps is set
    reg [2047:0] field;
    integer      values [0:127];

    function [15:0] saturate;
        input integer value;
        input integer exponent;
        integer shifted;
        begin
            shifted = value * (1 << exponent);
            if (shifted > 32767)
                saturate = 16'h7fff;
            else if (shifted < -32768)
                saturate = 16'h8000;
            else
                saturate = shifted[15:0];
        end
    endfunction

    task load_beam;
        input integer beam;
        input integer table_number;
        input integer width;
        input integer exponent;
        input integer gaps;
        input integer abort_at;
        input integer expect_written;
        integer v;
        integer b;
        integer f;
        integer slice;
        integer a;
        reg [255:0] expected;
        begin
            field = 2048'd0;
            for (v = 0; v < 128; v = v + 1) begin
                values[v] = $random(seed) & ((1 << width) - 1);
                if (values[v] >= (1 << (width - 1)))
                    values[v] = values[v] - (1 << width);
                if (v % 16 == 0)
                    values[v] = (1 << (width - 1)) - 1;
                if (v % 16 == 1)
                    values[v] = -(1 << (width - 1));
                for (b = 0; b < width; b = b + 1) begin
                    f = v * width + b;
                    field[8 * (f / 8) + 7 - f % 8] = (values[v] >> (width - 1 - b)) & 1;
                end
            end
            for (b = 0; b < 2 * width; b = b + 1) begin
                @(posedge clk);
                wt_valid <= 1'b1;
                wt_data <= field[64*b +: 64];
                wt_first <= b == 0;
                wt_last <= b == 2 * width - 1;
                wt_beam <= beam;
                wt_table <= table_number;
                wt_width <= width;
                wt_exponent <= exponent;
                wt_abort <= b == abort_at;
                if (gaps && b % 3 == 1) begin
                    @(posedge clk);
                    wt_valid <= 1'b0;
                    wt_abort <= 1'b0;
                end
            end
            @(posedge clk);
            wt_valid <= 1'b0;
            wt_first <= 1'b0;
            wt_last <= 1'b0;
            wt_abort <= 1'b0;
            if (expect_written) begin
                for (slice = 0; slice < 8; slice = slice + 1) begin
                    for (a = 0; a < 8; a = a + 1) begin
                        expected[32*a +: 16] = saturate(values[2 * (8 * slice + a)], exponent);
                        expected[32*a+16 +: 16] = saturate(values[2 * (8 * slice + a) + 1], exponent);
                    end
                    table_model[2 * slice + table_number][beam] = expected;
                end
            end
        end
    endtask

    // Read checks, where the response must follow the request by exactly four cycles
    localparam QUEUE = 64;

    reg [3:0]    request_history = 4'd0;
    reg [31:0]   expect_entry [0:QUEUE-1];
    reg [2047:0] expect_weight [0:QUEUE-1];
    integer      expect_in = 0;
    integer      expect_out = 0;
    integer      responses = 0;
    integer      valid_entries = 0;
    integer      check_entries = 1;
    reg          checking = 1'b0;

    // The core takes transfers from the third edge at which rst_n is sampled high
    integer high_edges = 0;

    reg [31:0]   request_entry;
    reg [2047:0] request_weight;

    always @(posedge clk) begin
        high_edges <= rst_n ? high_edges + 1 : 0;
        request_history <= {request_history[2:0], rst_n && high_edges >= 2 && req_valid};
        if (!rst_n) begin
            request_history <= 4'd0;
            expect_out = expect_in;
        end
        if (rst_n && high_edges >= 2 && req_valid) begin
            expect_entry[expect_in % QUEUE] = request_entry;
            expect_weight[expect_in % QUEUE] = request_weight;
            expect_in = expect_in + 1;
        end
        if (checking && rsp_valid !== {8{request_history[3]}}) begin
            $display("ERROR: bf_rsp_valid %b, expected %b at %0t", rsp_valid, {8{request_history[3]}}, $time);
            errors = errors + 1;
        end
        if (request_history[3]) begin
            if (check_entries && rsp_entry !== {8{expect_entry[expect_out % QUEUE]}}) begin
                $display("ERROR: entry %h, expected %h at %0t", rsp_entry[31:0], expect_entry[expect_out % QUEUE], $time);
                errors = errors + 1;
            end else if (check_entries && rsp_weight !== expect_weight[expect_out % QUEUE]) begin
                $display("ERROR: weights of entry %h differ at %0t", rsp_entry[31:0], $time);
                errors = errors + 1;
            end
            valid_entries = valid_entries + rsp_entry[31];
            expect_out = expect_out + 1;
            responses = responses + 1;
        end
    end

    task request;
        input integer slot;
        input integer prb;
        input [31:0] entry;
        integer slice;
        begin
            @(posedge clk);
            req_valid <= 1'b1;
            req_slot <= slot;
            req_prb <= prb;
            request_entry <= entry;
            for (slice = 0; slice < 8; slice = slice + 1) begin
                if (entry[31])
                    request_weight[256*slice +: 256] <= table_model[2 * slice + entry[30]][entry[29:24]];
                else
                    request_weight[256*slice +: 256] <= 256'd0;
            end
        end
    endtask

    task request_idle;
        begin
            @(posedge clk);
            req_valid <= 1'b0;
            req_prb <= 9'hxxx;
        end
    endtask

    // Reads every PRB of the air symbol and a few past 272
    task read_air;
        integer prb;
        begin
            for (prb = 0; prb < 280; prb = prb + 1)
                request(air % 4, prb, prb < 273 ? model_entry(air, prb, 1) : 32'd0);
            request_idle;
            repeat (6) @(posedge clk);
        end
    endtask

    // Register ring
    reg [55:0] back_frame;
    reg [55:0] last_frame;
    integer    back_bytes = 0;
    integer    frames = 0;

    always @(posedge ring_clk) begin
        if (ring_valid[8] === 1'b1) begin
            back_frame[8*back_bytes +: 8] = ring_data[71:64];
            back_bytes = back_bytes + 1;
            if (back_bytes == 7) begin
                last_frame = back_frame;
                frames = frames + 1;
                back_bytes = 0;
            end
        end else begin
            back_bytes = 0;
        end
    end

    task ring_access;
        input integer node;
        input integer write;
        input [7:0] addr;
        input [31:0] data;
        output [31:0] result;
        integer k;
        integer count_before;
        begin
            count_before = frames;
            @(posedge ring_clk);
            for (k = 0; k < 7; k = k + 1) begin
                host_valid <= 1'b1;
                case (k)
                    0: host_data <= node;
                    1: host_data <= write;
                    2: host_data <= addr;
                    default: host_data <= data[8*(k-3) +: 8];
                endcase
                @(posedge ring_clk);
            end
            host_valid <= 1'b0;
            k = 0;
            while (frames == count_before && k < 200) begin
                @(posedge ring_clk);
                k = k + 1;
            end
            result = last_frame[55:24];
            if (frames == count_before) begin
                $display("ERROR: no ring response from node %0d", node);
                errors = errors + 1;
            end else if (last_frame[15:8] !== (8'h80 | write)) begin
                $display("ERROR: ring response from node %0d has operation %h", node, last_frame[15:8]);
                errors = errors + 1;
            end
        end
    endtask

    task expect_register;
        input [7:0] addr;
        input [31:0] expected;
        input [127:0] label;
        integer node;
        reg [31:0] value;
        begin
            for (node = 1; node <= 8; node = node + 1) begin
                ring_access(node, 0, addr, 32'd0, value);
                if (value !== expected) begin
                    $display("ERROR: node %0d %0s reads %h, expected %h", node, label, value, expected);
                    errors = errors + 1;
                end
            end
        end
    endtask

    task clear_counters;
        integer node;
        integer addr;
        reg [31:0] value;
        begin
            for (node = 1; node <= 8; node = node + 1)
                for (addr = 8; addr <= 24; addr = addr + 4)
                    ring_access(node, 1, addr, 32'hffffffff, value);
        end
    endtask

    // Credits
    integer credits [0:7];
    integer c;
    integer k;

    initial begin
        for (c = 0; c < 8; c = c + 1)
            credits[c] = 0;
    end

    always @(posedge clk) begin
        for (c = 0; c < 8; c = c + 1)
            credits[c] = credits[c] + (checking && credit[c] === 1'b1);
    end

    task expect_credits;
        input integer expected;
        integer slice;
        begin
            for (slice = 0; slice < 8; slice = slice + 1) begin
                if (credits[slice] != expected) begin
                    $display("ERROR: slice %0d returned %0d credits, expected %0d", slice, credits[slice], expected);
                    errors = errors + 1;
                end
            end
        end
    endtask

    // No unknown control output once reset has acted
    always @(posedge clk) begin
        if (ready === 8'hff && (^rsp_valid === 1'bx || ^credit === 1'bx || ^scan_out === 1'bx)) begin
            $display("ERROR: unknown control output at %0t", $time);
            errors = errors + 1;
        end
    end

    task step;
        input integer symbols;
        begin
            strobe(air + symbols, 0);
            repeat (2000) @(posedge clk);
        end
    endtask

    // A full-band section for air + 3 whose symbol freezes before the writer is done.
    // The words written and the words counted as dropped must add up to 137.
    integer words_seen;
    integer valid_before;
    reg [31:0] dropped;

    task cut_short;
        input integer second_step;
        integer prb;
        begin
            step(1);
            descriptor(3, air + 3, 1, 14'h3fff, 0, 273, 12'h00f, 0, 0);
            d_model[d_count - 1] = 0;
            repeat (150) @(posedge clk);
            if (second_step == 1) begin
                strobe(air + 1, 0);
                repeat (30) @(posedge clk);
                strobe(air + 1, 0);
            end else begin
                strobe(air + 2, 0);
            end
            repeat (200) @(posedge clk);
            strobe(air + 1, 0);
            repeat (200) @(posedge clk);
            valid_before = valid_entries;
            check_entries = 0;
            for (prb = 0; prb < 273; prb = prb + 1)
                request(air % 4, prb, 32'd0);
            request_idle;
            repeat (8) @(posedge clk);
            check_entries = 1;
            words_seen = (valid_entries - valid_before + 1) / 2;
            ring_access(1, 0, 8'h10, 0, dropped);
            $display("cut short: %0d words written, %0d dropped", words_seen, dropped);
            if (words_seen == 0 || words_seen == 137 || words_seen + dropped != 137) begin
                $display("ERROR: %0d words written and %0d counted as dropped", words_seen, dropped);
                errors = errors + 1;
            end
            clear_counters;
        end
    endtask

    integer cycles;
    integer slot_count;
    integer prb;
    reg [31:0] value;

    initial begin
        // Reset, with a request at the first accepted edge
        model_conflicts = 0;
        repeat (4) @(posedge ring_clk);
        ring_rst_n <= 1'b1;
        repeat (3) @(posedge clk);
        checking = 1'b1;
        @(negedge clk);
        rst_n = 1'b1;
        @(posedge clk);
        air = 0;
        request(0, 0, 32'd0);
        for (prb = 1; prb < 150; prb = prb + 1)
            request(prb % 4, prb, 32'd0);
        request_idle;
        cycles = 150;
        while (ready !== 8'hff && cycles < 400) begin
            @(posedge clk);
            cycles = cycles + 1;
        end
        $display("ready %0d cycles after reset", cycles);
        if (ready !== 8'hff || cycles < 137) begin
            $display("ERROR: sts_ready %b after %0d cycles", ready, cycles);
            errors = errors + 1;
        end

        // Air in symbol 9 of O-RAN slot 6, then loads for slot 7 (table 1)
        slot_count = 6;
        strobe(14 * slot_count + 9, 1);
        repeat (150) @(posedge clk);

        load_beam(3, 1, 9, 2, 0, -1, 1);
        load_beam(9, 1, 16, 0, 1, -1, 1);
        load_beam(17, 1, 1, 15, 0, -1, 1);
        load_beam(40, 1, 5, 13, 1, -1, 1);
        load_beam(63, 1, 12, 7, 0, -1, 1);
        load_beam(50, 1, 7, 3, 0, 5, 0);
        load_beam(51, 0, 4, 1, 0, -1, 0);
        load_beam(52, 1, 2, 0, 0, -1, 1);

        // Sections of slot 7. Beam 9 goes ahead of beam 3 so that it keeps PRBs 10 to 19 of symbol 1, and
        // beams 52 and 63 so that their RBGs on the grid from PRB 0 show between its claims in symbol 2.
        descriptor(52, 14 * 7 + 2, 1, 14'h3fff, 9, 8, 12'h003, 2, 28'h5053565);
        descriptor(63, 14 * 7 + 2, 1, 14'h3fff, 130, 50, 12'h003, 6, $random(seed));
        descriptor(9, 14 * 7 + 1, 1, 14'h3fff, 10, 10, 12'h0c0, 0, 0);
        descriptor(3, 14 * 7 + 0, 3, 14'h3fff, 0, 273, 12'hf3f, 0, 0);
        descriptor(3, 14 * 7 + 1, 1, 14'h3fff, 100, 6, 12'h0c0, 0, 0);
        descriptor(17, 14 * 7 + 3, 3, 14'h3fef, 5, 60, 12'hfff, 3, $random(seed));
        descriptor(40, 14 * 7 + 2, 2, 14'h3fff, 201, 2, 12'h00f, 0, 0);
        descriptor(63, 14 * 7 + 3, 1, 14'h3fff, 272, 1, 12'h001, 0, 0);
        descriptor(9, 14 * 7 + 5, 1, 14'h3fff, 0, 273, 12'h0f0, 16, $random(seed));
        descriptor(63, 14 * 7 + 6, 1, 14'h3fff, 100, 60, 12'h00f, 1, $random(seed));
        descriptor(40, 14 * 7 + 6, 1, 14'h3fff, 17, 200, 12'h0f0, 8, $random(seed));
        descriptor(3, 14 * 7 + 6, 1, 14'h3fff, 0, 273, 12'hf00, 2, $random(seed));
        descriptor(17, 14 * 7 + 6, 1, 14'h3fff, 31, 100, 12'h111, 4, $random(seed));
        descriptor(52, 14 * 7 + 4, 2, 14'h3fff, 1, 271, 12'h222, 0, 0);

        repeat (100) @(posedge clk);
        expect_register(8'h04, 32'h0000_0e01, "STATUS");

        // Step through slot 7 and read every air symbol
        while (air < 14 * 7 + 6) begin
            step(1);
            if (air >= 14 * 7)
                read_air;
        end

        expect_register(8'h08, 32'd14, "DESCRIPTORS");
        expect_register(8'h0c, model_conflicts, "CONFLICTS");
        expect_register(8'h10, 32'd0, "WRITES_DROPPED");
        expect_register(8'h14, 32'd6, "WEIGHT_WORDS");
        expect_register(8'h18, 32'd2, "WEIGHT_DROPS");
        $display("%0d responses, %0d valid, %0d conflicts", responses, valid_entries, model_conflicts);
        clear_counters;

        // Writes cut short by two quick strobes, and by one step of 2. Beam 20 is loaded
        // for slot 8 first, while the air is still in slot 7.
        load_beam(20, 0, 8, 4, 0, -1, 1);
        cut_short(1);
        cut_short(2);
        expect_credits(d_count);

        // A step of 3 freezes air + 4 before it ever opened, so its words are counted as dropped
        step(1);
        descriptor(20, air + 3, 2, 14'h3fff, 0, 273, 12'h00f, 0, 0);
        repeat (600) @(posedge clk);
        strobe(air + 3, 0);
        d_symbol_mask[d_count - 1] = d_symbol_mask[d_count - 1] & ~(1 << ((air + 1) % 14));
        repeat (300) @(posedge clk);
        read_air;
        strobe(air + 1, 0);
        repeat (300) @(posedge clk);
        read_air;
        expect_register(8'h10, 32'd137, "WRITES_DROPPED");
        expect_register(8'h0c, 32'd0, "CONFLICTS");
        clear_counters;
        expect_credits(d_count);

        // A step of 4 or more frees every entry and clears every slot
        descriptor(20, air + 3, 3, 14'h3fff, 50, 20, 12'h0f0, 0, 0);
        descriptor(20, air + 4, 1, 14'h3fff, 70, 20, 12'h00f, 0, 0);
        descriptor(20, air + 5, 1, 14'h3fff, 90, 20, 12'h00f, 0, 0);
        repeat (300) @(posedge clk);
        expect_register(8'h04, 32'h0000_0301, "STATUS");
        strobe(air + 40, 1);
        for (prb = 0; prb < 140; prb = prb + 1)
            request(prb % 4, prb, 32'd0);
        request_idle;
        repeat (20) @(posedge clk);
        expect_credits(d_count);
        expect_register(8'h04, 32'h0000_0001, "STATUS");

        // Core reset in mid-traffic, then a request at the first accepted edge
        load_beam(21, 0, 9, 1, 0, -1, 1);
        descriptor(21, air + 3, 2, 14'h3fff, 0, 273, 12'h00f, 0, 0);
        repeat (100) @(posedge clk);
        fork
            begin
                for (prb = 0; prb < 60; prb = prb + 1)
                    request(air % 4, prb, 32'd0);
                request_idle;
            end
            begin
                repeat (20) @(posedge clk);
                wt_valid <= 1'b1;
                wt_first <= 1'b1;
                wt_beam <= 6'd22;
                wt_width <= 5'd4;
                @(posedge clk);
                wt_first <= 1'b0;
                @(negedge clk);
                rst_n = 1'b0;
                repeat (3) @(posedge clk);
                wt_valid <= 1'b0;
                @(negedge clk);
                rst_n = 1'b1;
            end
        join
        for (k = 0; k < d_count; k = k + 1)
            d_model[k] = 0;
        for (k = 0; k < 8; k = k + 1)
            credits[k] = 0;
        if (ready !== 8'h00) begin
            $display("ERROR: sts_ready %b straight after reset", ready);
            errors = errors + 1;
        end
        for (prb = 0; prb < 150; prb = prb + 1)
            request(prb % 4, prb, 32'd0);
        request_idle;
        repeat (10) @(posedge clk);
        if (ready !== 8'hff) begin
            $display("ERROR: sts_ready %b after the clear", ready);
            errors = errors + 1;
        end
        expect_register(8'h04, 32'h0000_0001, "STATUS");
        expect_register(8'h08, 32'd0, "DESCRIPTORS");
        expect_register(8'h14, 32'd0, "WEIGHT_WORDS");
        expect_register(8'h18, 32'd0, "WEIGHT_DROPS");

        // Ring reset alone leaves the core registers as they are
        strobe(14 * 20 + 5, 1);
        descriptor(21, air + 3, 1, 14'h3fff, 0, 10, 12'h00f, 0, 0);
        repeat (50) @(posedge clk);
        @(negedge ring_clk);
        ring_rst_n = 1'b0;
        repeat (3) @(posedge ring_clk);
        @(negedge ring_clk);
        ring_rst_n = 1'b1;
        repeat (3) @(posedge ring_clk);
        expect_register(8'h08, 32'd1, "DESCRIPTORS");
        expect_register(8'h04, 32'h0000_0101, "STATUS");
        for (k = 1; k <= 8; k = k + 1) begin
            ring_access(k, 0, 8'h00, 32'd0, value);
            if (value !== ID_BASE + k) begin
                $display("ERROR: node %0d ID reads %h", k, value);
                errors = errors + 1;
            end
        end
        expect_credits(0);

        $display("BENCH %0s, %0d errors", errors == 0 ? "PASS" : "FAIL", errors);
        $finish;
    end

    // Watchdog
    initial begin
        #3000000;
        $display("ERROR: watchdog");
        $display("BENCH FAIL");
        $finish;
    end

endmodule
