// Four-state check of cpd_top: no control output is X or Z once reset has acted
`timescale 1ps/1ps

module fourstate_tb;

    reg clk = 1'b0;
    reg ring_clk = 1'b0;
    reg rst_n = 1'b0;
    reg ring_rst_n = 1'b0;

    reg fh_tvalid = 1'b0;
    reg [63:0] fh_tdata = 64'd0;
    reg [7:0] fh_tkeep = 8'd0;
    reg fh_tlast = 1'b0;
    reg pt_in_valid = 1'b0;
    reg [511:0] pt_in_data = 512'd0;
    reg [7:0] bf_req_valid = 8'd0;
    reg [15:0] bf_req_slot = 16'd0;
    reg [71:0] bf_req_prb = 72'd0;
    reg bf_sym_valid = 1'b0;
    reg [21:0] bf_sym_time = 22'd0;
    reg ring_in_valid = 1'b0;
    reg [7:0] ring_in_data = 8'd0;

    wire pt_out_valid;
    wire [511:0] pt_out_data;
    wire [7:0] bf_rsp_valid;
    wire [255:0] bf_rsp_entry;
    wire [2047:0] bf_rsp_weight;
    wire ring_out_valid;
    wire [7:0] ring_out_data;
    wire [35:0] scan_out;

    cpd_top dut (
        .fh_tvalid(fh_tvalid),
        .fh_tdata(fh_tdata),
        .fh_tkeep(fh_tkeep),
        .fh_tlast(fh_tlast),
        .pt_in_valid(pt_in_valid),
        .pt_in_data(pt_in_data),
        .pt_out_valid(pt_out_valid),
        .pt_out_data(pt_out_data),
        .bf_req_valid(bf_req_valid),
        .bf_req_slot(bf_req_slot),
        .bf_req_prb(bf_req_prb),
        .bf_sym_valid(bf_sym_valid),
        .bf_sym_time(bf_sym_time),
        .bf_rsp_valid(bf_rsp_valid),
        .bf_rsp_entry(bf_rsp_entry),
        .bf_rsp_weight(bf_rsp_weight),
        .ring_in_valid(ring_in_valid),
        .ring_in_data(ring_in_data),
        .ring_out_valid(ring_out_valid),
        .ring_out_data(ring_out_data),
        .ring_clk(ring_clk),
        .ring_rst_n(ring_rst_n),
        .clk(clk),
        .rst_n(rst_n),
        .scan_en(1'b0),
        .scan_in(36'd0),
        .scan_out(scan_out)
    );

    // Core clock 941 ps, ring clock 10 ns
    always begin
        #470 clk = 1'b1;
        #471 clk = 1'b0;
    end

    always begin
        #5000 ring_clk = 1'b1;
        #5000 ring_clk = 1'b0;
    end

    // Checks, half a cycle after each edge
    reg check_core = 1'b0;
    reg check_ring = 1'b0;
    integer misses = 0;
    integer core_cycles = 0;
    integer ring_cycles = 0;
    integer responses = 0;
    integer passed_words = 0;
    integer ring_bytes = 0;
    integer valid_entries = 0;

    task miss;
        input [8*24-1:0] name;
        begin
            misses = misses + 1;
            if (misses <= 20)
                $display("X/Z on %0s at %0t ps", name, $time);
        end
    endtask

    always @(negedge clk) begin
        if (check_core) begin
            core_cycles = core_cycles + 1;
            if (^bf_rsp_valid === 1'bx)
                miss("bf_rsp_valid");
            if (pt_out_valid === 1'bx || pt_out_valid === 1'bz)
                miss("pt_out_valid");
            if (pt_out_valid === 1'b1 && ^pt_out_data === 1'bx)
                miss("pt_out_data");
            if (pt_out_valid === 1'b1)
                passed_words = passed_words + 1;
            if (|bf_rsp_valid === 1'b1) begin
                responses = responses + 1;
                if (bf_rsp_valid[0] === 1'b1 && bf_rsp_entry[31] === 1'b1)
                    valid_entries = valid_entries + 1;
                if (^bf_rsp_entry === 1'bx)
                    miss("bf_rsp_entry");
                if (^bf_rsp_weight === 1'bx)
                    miss("bf_rsp_weight");
            end
        end
    end

    always @(negedge ring_clk) begin
        if (check_ring) begin
            ring_cycles = ring_cycles + 1;
            if (ring_out_valid === 1'bx || ring_out_valid === 1'bz)
                miss("ring_out_valid");
            if (^ring_out_data === 1'bx)
                miss("ring_out_data");
            if (ring_out_valid === 1'b1)
                ring_bytes = ring_bytes + 1;
        end
    end

    // Requests, strobes and pass-through words
    reg traffic = 1'b0;
    reg [15:0] air_symbol = 16'd0;
    reg [8:0] prb = 9'd0;
    reg [31:0] lfsr = 32'h1d2c3b4a;
    integer slice;

    always @(posedge clk) begin
        lfsr <= {lfsr[30:0], lfsr[31] ^ lfsr[21] ^ lfsr[1] ^ lfsr[0]};
        if (traffic) begin
            bf_req_valid <= 8'hff;
            for (slice = 0; slice < 8; slice = slice + 1) begin
                bf_req_slot[2*slice +: 2] <= air_symbol[1:0];
                bf_req_prb[9*slice +: 9] <= prb;
            end
            prb <= (prb == 9'd272) ? 9'd0 : prb + 9'd1;
            pt_in_valid <= lfsr[3];
            pt_in_data <= {16{lfsr}};
        end else begin
            bf_req_valid <= 8'd0;
            pt_in_valid <= 1'b0;
        end
    end

    // The schedule slot is the running symbol count mod 4, here 14 * slot + symbol
    task strobe;
        input [5:0] slot;
        input [3:0] symbol;
        begin
            @(posedge clk);
            bf_sym_valid <= 1'b1;
            bf_sym_time <= {8'd0, 4'd0, slot, symbol};
            @(posedge clk);
            bf_sym_valid <= 1'b0;
            air_symbol = 14 * slot + symbol;
        end
    endtask

    // One fronthaul message, byte by byte, eight to a beat
    reg [7:0] message [0:255];
    integer message_length;
    integer index;
    integer lane;

    task send_message;
        begin
            index = 0;
            while (index < message_length) begin
                @(posedge clk);
                fh_tvalid <= 1'b1;
                for (lane = 0; lane < 8; lane = lane + 1) begin
                    fh_tdata[8*lane +: 8] <= (index + lane < message_length) ? message[index + lane] : 8'd0;
                    fh_tkeep[lane] <= (index + lane < message_length);
                end
                fh_tlast <= (index + 8 >= message_length);
                index = index + 8;
            end
            @(posedge clk);
            fh_tvalid <= 1'b0;
            fh_tlast <= 1'b0;
            fh_tkeep <= 8'd0;
        end
    endtask

    // Section type 1 for O-RAN slot 1, symbol 0, beam 5 with its weights (extension 1, 9-bit
    // block floating point). The eCPRI payload is 4 + 8 + 8 + 148 = 168 bytes.
    task build_section;
        begin
            message[0] = 8'h10;
            message[1] = 8'h02;
            message[2] = 8'h00;
            message[3] = 8'd168;
            message[4] = 8'h12;
            message[5] = 8'h34;
            message[6] = 8'h56;
            message[7] = 8'h00;
            message[8] = 8'h90;
            message[9] = 8'h00;
            message[10] = 8'h00;
            message[11] = 8'h40;
            message[12] = 8'h01;
            message[13] = 8'h01;
            message[14] = 8'h00;
            message[15] = 8'h00;
            message[16] = 8'h00;
            message[17] = 8'h70;
            message[18] = 8'h00;
            message[19] = 8'd10;
            message[20] = 8'hff;
            message[21] = 8'hf1;
            message[22] = 8'h80;
            message[23] = 8'h05;
            message[24] = 8'h01;
            message[25] = 8'd37;
            message[26] = 8'h91;
            message[27] = 8'h03;
            for (index = 28; index < 172; index = index + 1)
                message[index] = lfsr[7:0] ^ index[7:0];
            message_length = 172;
        end
    endtask

    // Ring read of node 0 register 0 (ID)
    task ring_frame;
        input [7:0] node;
        integer byte_index;
        reg [7:0] frame [0:6];
        begin
            frame[0] = node;
            frame[1] = 8'h00;
            frame[2] = 8'h00;
            frame[3] = 8'h00;
            frame[4] = 8'h00;
            frame[5] = 8'h00;
            frame[6] = 8'h00;
            for (byte_index = 0; byte_index < 7; byte_index = byte_index + 1) begin
                @(posedge ring_clk);
                ring_in_valid <= 1'b1;
                ring_in_data <= frame[byte_index];
            end
            @(posedge ring_clk);
            ring_in_valid <= 1'b0;
            ring_in_data <= 8'd0;
        end
    endtask

    integer step;

    initial begin
        // Both resets from time zero, inputs known
        repeat (4) @(posedge clk);
        check_core = 1'b1;
        repeat (3) @(posedge ring_clk);
        check_ring = 1'b1;
        repeat (2) @(posedge ring_clk);
        rst_n = 1'b1;
        ring_rst_n = 1'b1;

        // Traffic once the slices have cleared their schedule
        repeat (200) @(posedge clk);
        traffic = 1'b1;
        strobe(6'd0, 4'd0);
        repeat (20) @(posedge clk);
        build_section;
        send_message;

        // Step the air time to the section's symbol, so that its entries are read
        fork
            ring_frame(8'd0);
            begin
                for (step = 1; step < 16; step = step + 1) begin
                    repeat (150) @(posedge clk);
                    strobe(step / 14, step % 14);
                end
            end
        join
        repeat (400) @(posedge clk);

        // Core reset alone in mid-traffic, then the same again
        @(posedge clk);
        rst_n <= 1'b0;
        repeat (5) @(posedge clk);
        rst_n <= 1'b1;
        repeat (200) @(posedge clk);
        strobe(6'd0, 4'd0);
        send_message;
        ring_frame(8'd3);
        repeat (300) @(posedge clk);
        traffic = 1'b0;
        repeat (20) @(posedge clk);

        $display("FIGURE core_cycles %0d", core_cycles);
        $display("FIGURE ring_cycles %0d", ring_cycles);
        $display("FIGURE responses %0d", responses);
        $display("FIGURE passed_words %0d", passed_words);
        $display("FIGURE ring_bytes %0d", ring_bytes);
        $display("FIGURE valid_entries %0d", valid_entries);
        if (responses == 0 || passed_words == 0 || ring_bytes == 0 || valid_entries == 0)
            $display("FOURSTATE FAIL no traffic came out of the design");
        else if (misses != 0)
            $display("FOURSTATE FAIL %0d unknown values", misses);
        else
            $display("FOURSTATE PASS");
        $finish;
    end

    // Watchdog
    initial begin
        #20000000;
        $display("FOURSTATE FAIL watchdog");
        $finish;
    end

endmodule
