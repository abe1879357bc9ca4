// Unit testbench of cpd_ring_node: two nodes in a chain, each with a small register file
`timescale 1ns/1ps

module ring_node_tb;

    localparam [31:0] ID_BASE = 32'h43504400;

    reg clk = 1'b0;
    reg ring_clk = 1'b0;
    reg rst_n = 1'b1;
    reg ring_rst_n = 1'b1;

    initial begin
        #0.1;
        rst_n = 1'b0;
        ring_rst_n = 1'b0;
    end

    real core_half = 0.4705;

    always #(core_half) clk = ~clk;
    always #5.0 ring_clk = ~ring_clk;

    // Resets as in the top
    wire rst_n_sync;
    wire ring_rst_n_sync;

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

    // Ring: host -> node 1 -> node 2 -> host
    reg        host_valid = 1'b0;
    reg  [7:0] host_data = 8'd0;
    wire       mid_valid;
    wire [7:0] mid_data;
    wire       back_valid;
    wire [7:0] back_data;

    wire [1:0]  reg_valid;
    wire [1:0]  reg_write;
    wire [15:0] reg_addr;
    wire [63:0] reg_wdata;
    wire [63:0] reg_rdata;

    cpd_ring_node u_node_1 (
        .ring_clk       (ring_clk),
        .ring_rst       (ring_rst),
        .clk            (clk),
        .rst            (rst),
        .node_id        (4'd1),
        .ring_in_valid  (host_valid),
        .ring_in_data   (host_data),
        .ring_out_valid (mid_valid),
        .ring_out_data  (mid_data),
        .reg_valid      (reg_valid[0]),
        .reg_write      (reg_write[0]),
        .reg_addr       (reg_addr[7:0]),
        .reg_wdata      (reg_wdata[31:0]),
        .reg_rdata      (reg_rdata[31:0])
    );

    cpd_ring_node u_node_2 (
        .ring_clk       (ring_clk),
        .ring_rst       (ring_rst),
        .clk            (clk),
        .rst            (rst),
        .node_id        (4'd2),
        .ring_in_valid  (mid_valid),
        .ring_in_data   (mid_data),
        .ring_out_valid (back_valid),
        .ring_out_data  (back_data),
        .reg_valid      (reg_valid[1]),
        .reg_write      (reg_write[1]),
        .reg_addr       (reg_addr[15:8]),
        .reg_wdata      (reg_wdata[63:32]),
        .reg_rdata      (reg_rdata[63:32])
    );

    integer errors = 0;

    // Register files: ID at 0x00, scratch at 0x04, read mux registered on reg_valid
    genvar n;
    generate
        for (n = 0; n < 2; n = n + 1) begin : gen_regs
            reg [31:0] scratch;
            reg [31:0] rdata;
            reg        checking = 1'b0;
            reg [7:0]  held_addr;
            reg [31:0] held_wdata;
            reg        held_write;
            integer    accesses = 0;

            always @(posedge clk) begin
                if (rst) begin
                    scratch <= 32'd0;
                end else if (reg_valid[n] && reg_write[n] && reg_addr[8*n+7:8*n] == 8'h04) begin
                    scratch <= reg_wdata[32*n+31:32*n];
                end
                if (reg_valid[n]) begin
                    case (reg_addr[8*n+7:8*n])
                        8'h00: rdata <= ID_BASE + n + 1;
                        8'h04: rdata <= scratch;
                        default: rdata <= 32'd0;
                    endcase
                end
            end

            assign reg_rdata[32*n+31:32*n] = rdata;

            // Access count, and the bus held stable between accesses
            always @(posedge clk) begin
                // The register file ignores an access at an edge in reset.
                if (reg_valid[n] === 1'b1) begin
                    accesses = accesses + !rst;
                    checking <= 1'b1;
                    held_addr <= reg_addr[8*n+7:8*n];
                    held_wdata <= reg_wdata[32*n+31:32*n];
                    held_write <= reg_write[n];
                end else if (reg_valid[n] !== 1'b0 && !rst) begin
                    $display("ERROR node %0d: reg_valid unknown at %0t", n + 1, $time);
                    errors = errors + 1;
                end else if (checking && (held_addr !== reg_addr[8*n+7:8*n] ||
                                          held_wdata !== reg_wdata[32*n+31:32*n] ||
                                          held_write !== reg_write[n])) begin
                    $display("ERROR node %0d: register bus changed between accesses at %0t", n + 1, $time);
                    errors = errors + 1;
                    checking <= 1'b0;
                end
            end
        end
    endgenerate

    // Frames back at the host
    reg [55:0] back_frame;
    reg [55:0] last_frame;
    integer    back_bytes = 0;
    integer    frames = 0;
    integer    fragments = 0;
    time       first_byte_time;
    time       last_frame_start;

    // The output register resets at the first ring edge in reset.
    reg ring_rst_edge = 1'b0;

    always @(posedge ring_clk) begin
        ring_rst_edge <= ring_rst;
        if (ring_rst && ring_rst_edge && back_valid !== 1'b0) begin
            $display("ERROR: ring_out_valid not low in ring reset at %0t", $time);
            errors = errors + 1;
        end
        if (!ring_rst && back_valid === 1'bx) begin
            $display("ERROR: ring_out_valid unknown at %0t", $time);
            errors = errors + 1;
        end
        if (back_valid === 1'b1) begin
            if (back_bytes == 0) begin
                first_byte_time = $time;
            end
            back_frame[8*back_bytes +: 8] = back_data;
            back_bytes = back_bytes + 1;
            if (back_bytes == 7) begin
                last_frame = back_frame;
                last_frame_start = first_byte_time;
                frames = frames + 1;
                back_bytes = 0;
            end
        end else if (back_bytes != 0) begin
            fragments = fragments + 1;
            back_bytes = 0;
        end
    end

    // Host side
    function [55:0] frame;
        input [3:0]  node;
        input [7:0]  op;
        input [7:0]  addr;
        input [31:0] data;
        begin
            frame = {data, addr, op, 4'd0, node};
        end
    endfunction

    time frame_start_time;
    time frame_end_time;

    task send;
        input [55:0] value;
        integer k;
        begin
            @(posedge ring_clk);
            frame_start_time = $time;
            for (k = 0; k < 7; k = k + 1) begin
                host_valid <= 1'b1;
                host_data <= value[8*k +: 8];
                @(posedge ring_clk);
            end
            frame_end_time = $time;
            host_valid <= 1'b0;
            host_data <= 8'd0;
        end
    endtask

    // Continues the stream of the previous frame with no idle cycle
    task send_next;
        input [55:0] value;
        integer k;
        begin
            for (k = 0; k < 7; k = k + 1) begin
                host_valid <= 1'b1;
                host_data <= value[8*k +: 8];
                @(posedge ring_clk);
            end
            host_valid <= 1'b0;
            host_data <= 8'd0;
        end
    endtask

    // Waits for a frame count and reports the last frame
    task wait_frames;
        input integer count;
        input integer cycles;
        integer k;
        begin
            k = 0;
            while (frames < count && k < cycles) begin
                @(posedge ring_clk);
                k = k + 1;
            end
        end
    endtask

    task expect_response;
        input [55:0] expected;
        input [255:0] label;
        integer count_before;
        begin
            count_before = frames;
            wait_frames(count_before + 1, 100);
            if (frames != count_before + 1) begin
                $display("ERROR %0s: no response", label);
                errors = errors + 1;
            end else if (last_frame !== expected) begin
                $display("ERROR %0s: response %h, expected %h", label, last_frame, expected);
                errors = errors + 1;
            end
        end
    endtask

    integer access_gap = 10;

    task access;
        input [3:0]  node;
        input        write;
        input [7:0]  addr;
        input [31:0] data;
        input [31:0] read_data;
        input [255:0] label;
        integer count_before;
        begin
            count_before = gen_regs[0].accesses + gen_regs[1].accesses;
            send(frame(node, {7'd0, write}, addr, data));
            expect_response(frame(node, {7'd0, write} | 8'h80, addr, write ? data : read_data), label);
            repeat (access_gap) @(posedge ring_clk);
            if (gen_regs[0].accesses + gen_regs[1].accesses != count_before + 1) begin
                $display("ERROR %0s: %0d accesses instead of one", label,
                         gen_regs[0].accesses + gen_regs[1].accesses - count_before);
                errors = errors + 1;
            end
        end
    endtask

    task quiet;
        input integer cycles;
        input [255:0] label;
        integer frames_before;
        integer accesses_before;
        begin
            frames_before = frames + fragments;
            accesses_before = gen_regs[0].accesses + gen_regs[1].accesses;
            repeat (cycles) @(posedge ring_clk);
            if (frames + fragments != frames_before) begin
                $display("ERROR %0s: unrequested frame", label);
                errors = errors + 1;
            end
            if (gen_regs[0].accesses + gen_regs[1].accesses != accesses_before) begin
                $display("ERROR %0s: unrequested access", label);
                errors = errors + 1;
            end
        end
    endtask

    task release_resets;
        begin
            rst_n = 1'b1;
            ring_rst_n = 1'b1;
            repeat (3) @(posedge ring_clk);
        end
    endtask

    integer offset;
    integer outcome_normal = 0;
    integer outcome_not_ready = 0;
    integer outcome_done = 0;
    integer outcome_lost = 0;
    integer frames_before;
    integer accesses_before;
    integer accesses_done;
    reg [31:0] pattern;
    reg [7:0] response_op;

    // Core reset alone with an access outstanding, over a range of phases and lengths
    task core_reset_sweep;
        begin
            for (offset = 0; offset < 60; offset = offset + 1) begin
                pattern = 32'h10000000 + offset;
                accesses_before = gen_regs[0].accesses;
                frames_before = frames;
                fork
                    send(frame(4'd1, 8'h01, 8'h04, pattern));
                    begin
                        #(60 + offset * 1.37);
                        rst_n = 1'b0;
                        #((offset % 3 == 0) ? 1.5 : (offset % 3 == 1) ? 8.0 : 40.0);
                        rst_n = 1'b1;
                    end
                join
                wait_frames(frames_before + 1, 100);
                accesses_done = gen_regs[0].accesses - accesses_before;
                response_op = last_frame[15:8];
                if (frames != frames_before + 1) begin
                    $display("ERROR core reset offset %0d: %0d responses", offset, frames - frames_before);
                    errors = errors + 1;
                end else if (last_frame[55:16] !== {pattern, 8'h04} || last_frame[7:0] !== 8'h01) begin
                    $display("ERROR core reset offset %0d: response %h", offset, last_frame);
                    errors = errors + 1;
                end else if (response_op == 8'h81 && accesses_done != 1) begin
                    $display("ERROR core reset offset %0d: answered without one access (%0d)", offset, accesses_done);
                    errors = errors + 1;
                end else if (response_op != 8'h81 && response_op != 8'hc1) begin
                    $display("ERROR core reset offset %0d: operation %h", offset, response_op);
                    errors = errors + 1;
                end else if (accesses_done > 1) begin
                    $display("ERROR core reset offset %0d: %0d accesses", offset, accesses_done);
                    errors = errors + 1;
                end
                if (response_op == 8'h81) begin
                    outcome_normal = outcome_normal + 1;
                end else begin
                    outcome_not_ready = outcome_not_ready + 1;
                end
                quiet(40, "after core reset with an access outstanding");
                if (response_op == 8'h81 && gen_regs[0].scratch !== pattern && gen_regs[0].scratch !== 32'd0) begin
                    $display("ERROR core reset offset %0d: scratch %h", offset, gen_regs[0].scratch);
                    errors = errors + 1;
                end
                access(4'd1, 1'b1, 8'h04, 32'h0, 32'd0, "access after core reset");
            end
        end
    endtask

    // Ring reset alone with an access outstanding, then a frame in the first ring cycle after it
    // A slow core may finish the lost access after the ring reset ends, so the lost write is
    // judged by the first read after the reset: either it was done once before that read, or never.
    task ring_reset_sweep;
        reg [31:0] prior;
        begin
            for (offset = 0; offset < 60; offset = offset + 1) begin
                pattern = 32'h20000000 + offset;
                prior = gen_regs[1].scratch;
                accesses_before = gen_regs[1].accesses;
                frames_before = frames;
                fork
                    send(frame(4'd2, 8'h01, 8'h04, pattern));
                    begin
                        #(55 + offset * 1.37);
                        ring_rst_n = 1'b0;
                    end
                join
                if (ring_rst_n) begin
                    @(posedge ring_clk);
                    ring_rst_n = 1'b0;
                end
                repeat (2 + offset % 2) @(posedge ring_clk);
                #1 ring_rst_n = 1'b1;
                @(posedge ring_clk);
                if (frames != frames_before) begin
                    $display("ERROR ring reset offset %0d: response for a lost frame", offset);
                    errors = errors + 1;
                end
                fragments = 0;

                // First frame byte at the third ring edge that samples ring_rst_n high
                send(frame(4'd2, 8'h00, 8'h04, 32'd0));
                wait_frames(frames_before + 1, 100);
                accesses_done = gen_regs[1].accesses - accesses_before - 1;
                if (frames != frames_before + 1) begin
                    $display("ERROR ring reset offset %0d: %0d frames", offset, frames - frames_before);
                    errors = errors + 1;
                end else if (accesses_done == 1 && last_frame !== frame(4'd2, 8'h80, 8'h04, pattern)) begin
                    $display("ERROR ring reset offset %0d: write done, read %h", offset, last_frame);
                    errors = errors + 1;
                end else if (accesses_done == 0 && last_frame !== frame(4'd2, 8'h80, 8'h04, prior)) begin
                    $display("ERROR ring reset offset %0d: write lost, read %h", offset, last_frame);
                    errors = errors + 1;
                end else if (accesses_done != 0 && accesses_done != 1) begin
                    $display("ERROR ring reset offset %0d: %0d accesses", offset, accesses_done + 1);
                    errors = errors + 1;
                end
                if (accesses_done == 1) begin
                    outcome_done = outcome_done + 1;
                end else begin
                    outcome_lost = outcome_lost + 1;
                end
                quiet(30, "after ring reset with an access outstanding");
            end
        end
    endtask

    initial begin
        // Power-up with both resets
        repeat (5) @(posedge ring_clk);
        release_resets;
        quiet(20, "after power-up");

        // Ordinary accesses
        access(4'd1, 1'b1, 8'h04, 32'h12345678, 32'd0, "write node 1");
        access(4'd1, 1'b0, 8'h04, 32'hffffffff, 32'h12345678, "read node 1");
        access(4'd2, 1'b0, 8'h00, 32'd0, ID_BASE + 2, "read ID node 2");
        access(4'd2, 1'b1, 8'h04, 32'hcafe0002, 32'd0, "write node 2");
        access(4'd2, 1'b0, 8'h40, 32'd0, 32'd0, "read empty address");
        access(4'd1, 1'b0, 8'h04, 32'd0, 32'h12345678, "node 1 kept its value");

        // Frames that pass both nodes, one ring cycle per node
        send(frame(4'd9, 8'h01, 8'h04, 32'h01020304));
        expect_response(frame(4'd9, 8'h01, 8'h04, 32'h01020304), "absent node");
        if (last_frame_start - frame_start_time != 3 * 10) begin
            $display("ERROR: frame passed two nodes in %0t, expected 30", last_frame_start - frame_start_time);
            errors = errors + 1;
        end
        send(frame(4'd1, 8'h00, 8'h00, 32'h0));
        expect_response(frame(4'd1, 8'h80, 8'h00, ID_BASE + 1), "response of node 1 passes node 2");

        // A frame with the node's number and bit 7 set comes back unchanged, with no access
        accesses_before = gen_regs[0].accesses + gen_regs[1].accesses;
        send(frame(4'd1, 8'h81, 8'h04, 32'h55aa55aa));
        expect_response(frame(4'd1, 8'h81, 8'h04, 32'h55aa55aa), "own number with bit 7");
        quiet(20, "own number with bit 7");
        access(4'd1, 1'b0, 8'h04, 32'd0, 32'h12345678, "no write by bit 7 frame");

        // A gap abandons a frame, and the byte after the gap passes as a fragment
        frames_before = frames;
        fragments = 0;
        @(posedge ring_clk);
        host_valid <= 1'b1;
        host_data <= 8'h01;
        @(posedge ring_clk);
        host_data <= 8'h01;
        @(posedge ring_clk);
        host_data <= 8'h04;
        @(posedge ring_clk);
        host_valid <= 1'b0;
        @(posedge ring_clk);
        host_valid <= 1'b1;
        host_data <= 8'h33;
        @(posedge ring_clk);
        host_valid <= 1'b0;
        repeat (40) @(posedge ring_clk);
        if (frames != frames_before || fragments != 1) begin
            $display("ERROR frame with a gap: %0d frames, %0d fragments", frames - frames_before, fragments);
            errors = errors + 1;
        end
        fragments = 0;
        access(4'd1, 1'b0, 8'h04, 32'd0, 32'h12345678, "after a gap");

        // Two frames without a gap: the second is found at the byte after the first
        frames_before = frames;
        accesses_before = gen_regs[0].accesses;
        send(frame(4'd9, 8'h00, 8'h10, 32'h99999999));
        send_next(frame(4'd1, 8'h00, 8'h00, 32'h0));
        wait_frames(frames_before + 2, 100);
        if (frames != frames_before + 2 || last_frame !== frame(4'd1, 8'h80, 8'h00, ID_BASE + 1)
                || gen_regs[0].accesses != accesses_before + 1) begin
            $display("ERROR frames without a gap: %0d frames, last %h", frames - frames_before, last_frame);
            errors = errors + 1;
        end
        quiet(20, "frames without a gap");

        // A second request while the first is outstanding is taken off and dropped
        frames_before = frames;
        accesses_before = gen_regs[0].accesses;
        send(frame(4'd1, 8'h01, 8'h04, 32'h0000b001));
        send_next(frame(4'd1, 8'h01, 8'h04, 32'h0000b002));
        wait_frames(frames_before + 1, 100);
        quiet(40, "second request while busy");
        if (frames != frames_before + 1 || last_frame !== frame(4'd1, 8'h81, 8'h04, 32'h0000b001)
                || gen_regs[0].accesses != accesses_before + 1 || gen_regs[0].scratch !== 32'h0000b001) begin
            $display("ERROR second request while busy: %0d frames, last %h", frames - frames_before, last_frame);
            errors = errors + 1;
        end

        // Core reset alone, idle, after an odd and an even number of accesses
        access(4'd1, 1'b1, 8'h04, 32'h00000011, 32'd0, "odd count");
        rst_n = 1'b0;
        quiet(6, "core reset after odd count");
        rst_n = 1'b1;
        quiet(30, "core reset after odd count, released");
        access(4'd1, 1'b0, 8'h04, 32'd0, 32'd0, "scratch cleared by core reset");
        access(4'd1, 1'b1, 8'h04, 32'h00000022, 32'd0, "even count");
        rst_n = 1'b0;
        quiet(6, "core reset after even count");
        rst_n = 1'b1;
        quiet(30, "core reset after even count, released");

        // Ring reset alone, idle, after an odd and an even number of accesses
        access(4'd1, 1'b1, 8'h04, 32'h00000033, 32'd0, "odd count");
        ring_rst_n = 1'b0;
        quiet(6, "ring reset after odd count");
        ring_rst_n = 1'b1;
        quiet(30, "ring reset after odd count, released");
        access(4'd1, 1'b0, 8'h04, 32'd0, 32'h00000033, "ring reset keeps core registers");
        ring_rst_n = 1'b0;
        quiet(6, "ring reset after even count");
        ring_rst_n = 1'b1;
        quiet(30, "ring reset after even count, released");

        // A frame while the core is in reset is answered at once as not ready
        rst_n = 1'b0;
        repeat (4) @(posedge ring_clk);
        accesses_before = gen_regs[0].accesses + gen_regs[1].accesses;
        send(frame(4'd1, 8'h01, 8'h04, 32'h77777777));
        expect_response(frame(4'd1, 8'hc1, 8'h04, 32'h77777777), "core in reset");
        if (last_frame_start - frame_end_time > 3 * 10) begin
            $display("ERROR: not-ready answer took %0t", last_frame_start - frame_end_time);
            errors = errors + 1;
        end
        send(frame(4'd2, 8'h00, 8'h00, 32'h0));
        expect_response(frame(4'd2, 8'hc0, 8'h00, 32'h0), "core in reset, node 2");
        quiet(20, "core in reset");

        // First ring cycle after the core reset is seen released on the ring side
        rst_n = 1'b1;
        access(4'd1, 1'b0, 8'h04, 32'd0, 32'd0, "first access after core reset");

        // Reset sweeps with a fast core clock
        core_reset_sweep;
        ring_reset_sweep;

        // A core clock slower than the ring clock: back-to-back accesses need the wait for ack to fall
        core_half = 50.0;
        repeat (4) @(posedge clk);
        access_gap = 0;
        access(4'd1, 1'b1, 8'h04, 32'h0000a001, 32'd0, "slow core write");
        access(4'd1, 1'b0, 8'h04, 32'd0, 32'h0000a001, "slow core read");
        access(4'd2, 1'b0, 8'h00, 32'd0, ID_BASE + 2, "slow core read ID");
        access(4'd1, 1'b1, 8'h04, 32'h0000a002, 32'd0, "slow core write again");
        access(4'd1, 1'b0, 8'h04, 32'd0, 32'h0000a002, "slow core read again");
        access_gap = 10;

        // Reset sweeps with a core clock of twice the ring period
        core_half = 10.0;
        repeat (4) @(posedge clk);
        core_reset_sweep;
        ring_reset_sweep;

        $display("core reset: %0d answered, %0d not ready", outcome_normal, outcome_not_ready);
        $display("ring reset: %0d accesses done, %0d lost", outcome_done, outcome_lost);
        if (outcome_normal == 0 || outcome_not_ready == 0 || outcome_done == 0 || outcome_lost == 0) begin
            $display("ERROR: a reset sweep missed one of its outcomes");
            errors = errors + 1;
        end
        if (errors == 0) begin
            $display("PASS ring_node_tb");
        end else begin
            $display("FAIL ring_node_tb: %0d errors", errors);
        end
        $finish;
    end

    initial begin
        #400000;
        $display("FAIL ring_node_tb: watchdog");
        $finish;
    end

endmodule
