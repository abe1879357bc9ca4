// Unit testbench of cpd_passthru: exact two-cycle latency, valid low in reset and for two cycles after
`timescale 1ns/1ps

module passthru_tb;

    reg clk = 1'b0;
    reg rst_n = 1'b1;

    always #0.4705 clk = ~clk;

    wire rst_n_sync;

    cpd_reset_sync u_reset (
        .clk        (clk),
        .arst_n     (rst_n),
        .rst_n_sync (rst_n_sync)
    );

    wire rst = ~rst_n_sync;

    reg          in_valid = 1'b0;
    reg  [511:0] in_data = 512'd0;
    wire         out_valid;
    wire [511:0] out_data;

    cpd_passthru dut (
        .clk       (clk),
        .rst       (rst),
        .in_valid  (in_valid),
        .in_data   (in_data),
        .out_valid (out_valid),
        .out_data  (out_data)
    );

    // Input history, indexed by the count of edges since the last rst_n release
    reg          valid_history [0:3];
    reg  [511:0] data_history [0:3];
    integer      edges_high = 0;
    integer      errors = 0;
    integer      checked = 0;
    integer      k;

    always @(posedge clk) begin
        // The edge that samples rst_n high for the third time is the first that accepts a word.
        if (!rst_n) begin
            edges_high = 0;
        end else begin
            edges_high = edges_high + 1;
        end
        for (k = 3; k > 0; k = k - 1) begin
            valid_history[k] = valid_history[k-1];
            data_history[k] = data_history[k-1];
        end
        valid_history[0] = in_valid && edges_high >= 3;
        data_history[0] = in_data;
        #0.1;
        if (rst_n && edges_high >= 2 && out_valid !== (valid_history[1] && edges_high >= 4)) begin
            $display("ERROR: out_valid %b at %0t", out_valid, $time);
            errors = errors + 1;
        end
        if (!rst_n && out_valid !== 1'b0 && edges_high == 0 && $time > 2) begin
            $display("ERROR: out_valid high in reset at %0t", $time);
            errors = errors + 1;
        end
        if (rst_n && edges_high >= 4) begin
            checked = checked + 1;
            if (out_data !== data_history[1]) begin
                $display("ERROR: out_data not the word of two cycles before at %0t", $time);
                errors = errors + 1;
            end
        end
    end

    // Random words and valid bits, changed after each edge
    integer seed = 7;
    integer cycle;

    task traffic;
        input integer cycles;
        begin
            for (cycle = 0; cycle < cycles; cycle = cycle + 1) begin
                @(posedge clk);
                #0.2;
                in_valid = $random(seed);
                in_data = {16{$random(seed)}};
            end
        end
    endtask

    initial begin
        #0.1;
        rst_n = 1'b0;
        traffic(10);
        rst_n = 1'b1;
        traffic(200);

        // Reset in mid-traffic, released at several phases
        #0.3;
        rst_n = 1'b0;
        traffic(5);
        rst_n = 1'b1;
        traffic(50);
        rst_n = 1'b0;
        traffic(1);
        rst_n = 1'b1;
        traffic(50);

        // Valid every cycle
        in_valid = 1'b1;
        for (cycle = 0; cycle < 20; cycle = cycle + 1) begin
            @(posedge clk);
            #0.2;
            in_data = {16{$random(seed)}};
        end

        if (errors == 0 && checked > 250) begin
            $display("PASS passthru_tb (%0d cycles checked)", checked);
        end else begin
            $display("FAIL passthru_tb: %0d errors, %0d cycles checked", errors, checked);
        end
        $finish;
    end

endmodule
