// Unit testbench of cpd_bfp_unpack over every width and slice, with back-to-back beams, gaps and aborts
`timescale 1ns/1ps

module bfp_unpack_tb;

    reg clk = 1'b0;
    reg rst = 1'b1;

    always #0.4705 clk = ~clk;

    integer errors = 0;
    integer seed = 11;

    reg        wt_valid = 1'b0;
    reg [63:0] wt_data = 64'd0;
    reg        wt_first = 1'b0;
    reg        wt_last = 1'b0;
    reg        wt_abort = 1'b0;
    reg [5:0]  wt_beam = 6'd0;
    reg        wt_table = 1'b0;
    reg [4:0]  wt_width = 5'd0;
    reg [3:0]  wt_exponent = 4'd0;
    reg        discard = 1'b0;

    wire [7:0]    word_ready;
    wire [2047:0] word;
    wire [47:0]   word_beam;
    wire [7:0]    word_table;
    wire [7:0]    beam_dropped;

    genvar s;

    generate
        for (s = 0; s < 8; s = s + 1) begin : g_unpack
            cpd_bfp_unpack dut (
                .clk          (clk),
                .rst          (rst),
                .scan_en      (1'b0),
                .slice_id     (s[2:0]),
                .wt_valid     (wt_valid),
                .wt_data      (wt_data),
                .wt_first     (wt_first),
                .wt_last      (wt_last),
                .wt_abort     (wt_abort),
                .wt_beam      (wt_beam),
                .wt_table     (wt_table),
                .wt_width     (wt_width),
                .wt_exponent  (wt_exponent),
                .discard      (discard),
                .word_ready   (word_ready[s]),
                .word         (word[256*s +: 256]),
                .word_beam    (word_beam[6*s +: 6]),
                .word_table   (word_table[s]),
                .beam_dropped (beam_dropped[s])
            );
        end
    endgenerate

    // Expected words, in order
    localparam QUEUE = 16;

    reg [2047:0] expect_word [0:QUEUE-1];
    reg [6:0]    expect_tag [0:QUEUE-1];
    integer      expect_in = 0;
    integer      expect_out = 0;
    integer      drops = 0;

    always @(posedge clk) begin
        if (!rst && word_ready !== 8'h00 && word_ready !== 8'hff) begin
            $display("ERROR: slices disagree on word_ready %b at %0t", word_ready, $time);
            errors = errors + 1;
        end
        if (word_ready === 8'hff) begin
            if (expect_out == expect_in) begin
                $display("ERROR: unexpected word at %0t", $time);
                errors = errors + 1;
            end else begin
                if (word !== expect_word[expect_out % QUEUE]) begin
                    $display("ERROR: word %0d differs, beam %0d", expect_out, expect_tag[expect_out % QUEUE][5:0]);
                    errors = errors + 1;
                end
                if (word_beam !== {8{expect_tag[expect_out % QUEUE][5:0]}} ||
                    word_table !== {8{expect_tag[expect_out % QUEUE][6]}}) begin
                    $display("ERROR: word %0d has beam %h table %h", expect_out, word_beam, word_table);
                    errors = errors + 1;
                end
                expect_out = expect_out + 1;
            end
        end
        if (beam_dropped === 8'hff)
            drops = drops + 1;
        else if (!rst && beam_dropped !== 8'h00) begin
            $display("ERROR: beam_dropped %b at %0t", beam_dropped, $time);
            errors = errors + 1;
        end
    end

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

    // One beam. Gap selects idle cycles between beats, and stop_at ends it early with an
    // abort (mode 1), a clear (mode 2) or a new first beat (mode 3)
    reg [2047:0] field;
    integer      values [0:127];
    reg          clear_at_first = 1'b0;

    task beam;
        input integer number;
        input integer table_number;
        input integer width;
        input integer exponent;
        input integer gap;
        input integer stop_at;
        input integer mode;
        integer v;
        integer b;
        integer f;
        integer slice;
        integer a;
        reg [2047:0] expected;
        begin
            field = 2048'd0;
            for (v = 0; v < 128; v = v + 1) begin
                values[v] = $random(seed) & ((1 << width) - 1);
                if (values[v] >= (1 << (width - 1)))
                    values[v] = values[v] - (1 << width);
                if (v % 16 == 2)
                    values[v] = (1 << (width - 1)) - 1;
                if (v % 16 == 5)
                    values[v] = -(1 << (width - 1));
                for (b = 0; b < width; b = b + 1) begin
                    f = v * width + b;
                    field[8 * (f / 8) + 7 - f % 8] = (values[v] >> (width - 1 - b)) & 1;
                end
            end
            for (slice = 0; slice < 8; slice = slice + 1) begin
                for (a = 0; a < 8; a = a + 1) begin
                    expected[256*slice+32*a +: 16] = saturate(values[2 * (8 * slice + a)], exponent);
                    expected[256*slice+32*a+16 +: 16] = saturate(values[2 * (8 * slice + a) + 1], exponent);
                end
            end
            for (b = 0; b < 2 * width; b = b + 1) begin
                if (b == stop_at && mode != 3) begin
                    wt_valid <= mode == 1 && b % 2 == 1;
                    wt_abort <= mode == 1;
                    discard <= mode == 2;
                    wt_first <= 1'b0;
                    wt_last <= 1'b0;
                    @(posedge clk);
                    wt_valid <= 1'b0;
                    wt_abort <= 1'b0;
                    discard <= 1'b0;
                    b = 2 * width;
                end else if (b == stop_at) begin
                    b = 2 * width;
                end else begin
                    wt_valid <= 1'b1;
                    wt_data <= field[64*b +: 64];
                    wt_first <= b == 0;
                    wt_last <= b == 2 * width - 1;
                    wt_beam <= number;
                    wt_table <= table_number;
                    wt_width <= width;
                    wt_exponent <= exponent;
                    discard <= clear_at_first && b == 0;
                    @(posedge clk);
                    discard <= 1'b0;
                    if (gap > 0 && b % gap == gap - 1) begin
                        wt_valid <= 1'b0;
                        wt_data <= {64{1'bx}};
                        @(posedge clk);
                    end
                end
            end
            wt_valid <= 1'b0;
            wt_first <= 1'b0;
            wt_last <= 1'b0;
            if (stop_at < 0) begin
                expect_word[expect_in % QUEUE] = expected;
                expect_tag[expect_in % QUEUE] = {table_number[0], number[5:0]};
                expect_in = expect_in + 1;
            end
        end
    endtask

    integer width;
    integer exponent;
    integer expected_drops;

    initial begin
        repeat (4) @(posedge clk);
        rst <= 1'b0;
        repeat (2) @(posedge clk);

        // Every width with a spread of exponents, beams back to back
        for (width = 1; width <= 16; width = width + 1)
            for (exponent = 0; exponent < 16; exponent = exponent + 5)
                beam(width + exponent, exponent % 2, width, exponent, 0, -1, 0);

        // Idle beats between beats
        for (width = 1; width <= 16; width = width + 3)
            beam(40 + width, 1, width, 15 - width % 16, width % 3 + 1, -1, 0);

        // Ended early by an abort, a clear and a restart, each followed by a good beam
        expected_drops = 0;
        beam(60, 0, 9, 2, 0, 7, 1);
        expected_drops = expected_drops + 1;
        beam(61, 1, 9, 2, 0, -1, 0);
        beam(62, 0, 16, 0, 1, 20, 2);
        expected_drops = expected_drops + 1;
        beam(63, 1, 3, 4, 0, -1, 0);
        beam(1, 0, 12, 1, 0, 5, 3);
        expected_drops = expected_drops + 1;
        beam(2, 1, 12, 1, 0, -1, 0);

        // A clear that comes with the first beat of the next beam ends only the open one
        beam(4, 0, 6, 3, 0, 4, 3);
        clear_at_first = 1'b1;
        beam(5, 1, 6, 3, 0, -1, 0);
        clear_at_first = 1'b0;
        expected_drops = expected_drops + 1;

        // An abort with no beam in progress drops nothing
        wt_abort <= 1'b1;
        @(posedge clk);
        wt_abort <= 1'b0;
        beam(3, 0, 8, 8, 0, -1, 0);

        repeat (8) @(posedge clk);
        if (expect_out != expect_in) begin
            $display("ERROR: %0d words expected, %0d seen", expect_in, expect_out);
            errors = errors + 1;
        end
        if (drops != expected_drops) begin
            $display("ERROR: %0d beams dropped, expected %0d", drops, expected_drops);
            errors = errors + 1;
        end
        $display("%0d words checked, %0d beams dropped", expect_out, drops);
        $display("BENCH %0s, %0d errors", errors == 0 ? "PASS" : "FAIL", errors);
        $finish;
    end

    initial begin
        #200000;
        $display("ERROR: watchdog");
        $display("BENCH FAIL");
        $finish;
    end

endmodule
