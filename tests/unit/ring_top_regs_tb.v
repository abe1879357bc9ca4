// Unit testbench of the node 0 registers (cpd_top_regs) reached through cpd_ring_node
`timescale 1ns/1ps

module ring_top_regs_tb;

    reg clk = 1'b0;
    reg ring_clk = 1'b0;
    reg rst_n = 1'b1;
    reg ring_rst_n = 1'b1;

    always #0.4705 clk = ~clk;
    always #5.0 ring_clk = ~ring_clk;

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

    reg        host_valid = 1'b0;
    reg  [7:0] host_data = 8'd0;
    wire       back_valid;
    wire [7:0] back_data;

    wire        reg_valid;
    wire        reg_write;
    wire [7:0]  reg_addr;
    wire [31:0] reg_wdata;
    wire [31:0] reg_rdata;

    cpd_ring_node u_node (
        .ring_clk       (ring_clk),
        .ring_rst       (ring_rst),
        .clk            (clk),
        .rst            (rst),
        .node_id        (4'd0),
        .ring_in_valid  (host_valid),
        .ring_in_data   (host_data),
        .ring_out_valid (back_valid),
        .ring_out_data  (back_data),
        .reg_valid      (reg_valid),
        .reg_write      (reg_write),
        .reg_addr       (reg_addr),
        .reg_wdata      (reg_wdata),
        .reg_rdata      (reg_rdata)
    );

    // Events in counter order, from MESSAGES at 0x10 to WEIGHT_LOADS at 0x48
    reg [14:0] events = 15'd0;
    reg        air_known = 1'b0;
    reg [14:0] air_slot = 15'd0;
    reg [3:0]  air_symbol = 4'd0;
    reg        all_ready = 1'b0;
    wire [2:0] mu;

    // SECTIONS event raised in the cycle of a write to SECTIONS, while armed
    reg  arm_same_cycle = 1'b0;
    reg  ext_second = 1'b0;
    wire section_event = events[1] | (arm_same_cycle && reg_valid && reg_write && reg_addr == 8'h14);

    cpd_top_regs dut (
        .clk                   (clk),
        .rst                   (rst),
        .reg_valid             (reg_valid),
        .reg_write             (reg_write),
        .reg_addr              (reg_addr),
        .reg_wdata             (reg_wdata),
        .reg_rdata             (reg_rdata),
        .evt_message           (events[0]),
        .evt_section           (section_event),
        .evt_rej_late          (events[2]),
        .evt_rej_window        (events[3]),
        .evt_rej_weights_late  (events[4]),
        .evt_rej_beam_reloaded (events[5]),
        .evt_rej_no_weights    (events[6]),
        .evt_rej_unsupported   (events[7]),
        .evt_rej_no_entry      (events[8]),
        .evt_err_header        (events[9]),
        .evt_err_truncated     (events[10]),
        .evt_err_malformed     (events[11]),
        .evt_ext_skipped       ({1'b0, events[12]} + {1'b0, ext_second}),
        .evt_timing_error      (events[13]),
        .evt_weight_load       (events[14]),
        .air_known             (air_known),
        .air_slot              (air_slot),
        .air_symbol            (air_symbol),
        .all_ready             (all_ready),
        .mu                    (mu)
    );

    integer errors = 0;

    // Frames back at the host
    reg [55:0] back_frame;
    reg [55:0] last_frame;
    integer    back_bytes = 0;
    integer    frames = 0;

    always @(posedge ring_clk) begin
        if (back_valid === 1'b1) begin
            back_frame[8*back_bytes +: 8] = back_data;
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

    task send;
        input [55:0] value;
        integer k;
        begin
            @(posedge ring_clk);
            for (k = 0; k < 7; k = k + 1) begin
                host_valid <= 1'b1;
                host_data <= value[8*k +: 8];
                @(posedge ring_clk);
            end
            host_valid <= 1'b0;
            host_data <= 8'd0;
        end
    endtask

    task transfer;
        input        write;
        input [7:0]  addr;
        input [31:0] data;
        output [31:0] result;
        integer count_before;
        integer k;
        begin
            count_before = frames;
            send({data, addr, 7'd0, write, 8'd0});
            k = 0;
            while (frames == count_before && k < 60) begin
                @(posedge ring_clk);
                k = k + 1;
            end
            if (frames != count_before + 1 || last_frame[15:8] !== {7'b1000000, write}
                    || last_frame[23:16] !== addr || last_frame[7:0] !== 8'd0) begin
                $display("ERROR: access to %h gave frame %h", addr, last_frame);
                errors = errors + 1;
            end
            result = last_frame[55:24];
        end
    endtask

    reg [31:0] value;

    task expect_read;
        input [7:0]  addr;
        input [31:0] expected;
        begin
            transfer(1'b0, addr, 32'd0, value);
            if (value !== expected) begin
                $display("ERROR: read %h gave %h, expected %h", addr, value, expected);
                errors = errors + 1;
            end
        end
    endtask

    task write_register;
        input [7:0]  addr;
        input [31:0] data;
        begin
            transfer(1'b1, addr, data, value);
            if (value !== data) begin
                $display("ERROR: write %h returned %h", addr, value);
                errors = errors + 1;
            end
        end
    endtask

    // Pulses each counter's event index + 1 times, spread over cycles with gaps
    task pulse_events;
        integer round;
        integer index;
        begin
            for (round = 0; round < 15; round = round + 1) begin
                @(posedge clk);
                for (index = 0; index < 15; index = index + 1) begin
                    events[index] <= round <= index;
                end
                @(posedge clk);
                events <= 15'd0;
            end
        end
    endtask

    integer index;

    initial begin
        #0.1;
        rst_n = 1'b0;
        ring_rst_n = 1'b0;
        repeat (4) @(posedge ring_clk);
        rst_n = 1'b1;
        ring_rst_n = 1'b1;
        repeat (4) @(posedge ring_clk);

        // Identity, control and status
        expect_read(8'h00, 32'h43504400);
        expect_read(8'h04, 32'd3);
        if (mu !== 3'd3) begin
            $display("ERROR: mu %0d after reset", mu);
            errors = errors + 1;
        end
        write_register(8'h04, 32'hfffffff5);
        expect_read(8'h04, 32'd5);
        if (mu !== 3'd4) begin
            $display("ERROR: CONTROL 5 gives mu %0d", mu);
            errors = errors + 1;
        end
        write_register(8'h04, 32'd2);
        if (mu !== 3'd2) begin
            $display("ERROR: CONTROL 2 gives mu %0d", mu);
            errors = errors + 1;
        end
        write_register(8'h05, 32'd1);
        expect_read(8'h04, 32'd2);
        expect_read(8'h05, 32'd0);
        write_register(8'h84, 32'd1);
        expect_read(8'h04, 32'd2);
        expect_read(8'h08, 32'd0);
        all_ready = 1'b1;
        expect_read(8'h08, 32'd1);
        air_known = 1'b1;
        air_slot = 15'h5a5a;
        air_symbol = 4'hd;
        expect_read(8'h08, 32'd3);
        expect_read(8'h0c, {13'd0, 15'h5a5a, 4'hd});
        expect_read(8'h00, 32'h43504400);
        write_register(8'h00, 32'h12345678);
        expect_read(8'h00, 32'h43504400);

        // Counters
        pulse_events;
        for (index = 0; index < 15; index = index + 1) begin
            expect_read(8'h10 + 4 * index, index + 1);
        end
        expect_read(8'h4c, 32'd0);
        expect_read(8'h7c, 32'd0);
        write_register(8'h4c, 32'hffffffff);
        for (index = 0; index < 15; index = index + 2) begin
            write_register(8'h10 + 4 * index, 32'hffffffff);
        end
        for (index = 0; index < 15; index = index + 1) begin
            expect_read(8'h10 + 4 * index, (index % 2) ? index + 1 : 0);
        end

        // A clear and an event in the same cycle leave a count of one
        arm_same_cycle = 1'b1;
        write_register(8'h14, 32'd0);
        arm_same_cycle = 1'b0;
        expect_read(8'h14, 32'd1);

        // Two skipped extensions in one cycle
        @(posedge clk);
        #0.2;
        events[12] = 1'b1;
        ext_second = 1'b1;
        @(posedge clk);
        #0.2;
        events[12] = 1'b0;
        @(posedge clk);
        #0.2;
        ext_second = 1'b0;
        expect_read(8'h40, 32'd3);

        // Core reset alone clears counters and control
        rst_n = 1'b0;
        repeat (2) @(posedge ring_clk);
        rst_n = 1'b1;
        repeat (4) @(posedge ring_clk);
        expect_read(8'h04, 32'd3);
        for (index = 0; index < 15; index = index + 1) begin
            expect_read(8'h10 + 4 * index, 32'd0);
        end

        if (errors == 0) begin
            $display("PASS ring_top_regs_tb");
        end else begin
            $display("FAIL ring_top_regs_tb: %0d errors", errors);
        end
        $finish;
    end

    initial begin
        #200000;
        $display("FAIL ring_top_regs_tb: watchdog");
        $finish;
    end

endmodule
