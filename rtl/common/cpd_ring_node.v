// Register ring node. Frames for other nodes pass through the output register with one ring cycle of
// delay, and a request for this node is taken off the ring, held in ring-side registers and answered
// with a response frame. The access crosses into clk by a four-phase level handshake (req, ack) whose
// idle level is the reset level of both sides. A side in reset takes the other side's level as
// already seen, so a reset of either domain alone never starts or repeats an access.
module cpd_ring_node (
    input         ring_clk,
    input         ring_rst,
    input         clk,
    input         rst,
    input  [3:0]  node_id,
    input         ring_in_valid,
    input  [7:0]  ring_in_data,
    output        ring_out_valid,
    output [7:0]  ring_out_data,
    output        reg_valid,
    output        reg_write,
    output [7:0]  reg_addr,
    output [31:0] reg_wdata,
    input  [31:0] reg_rdata
);

    localparam LAST_BYTE = 3'd6;

    // Ring side state
    reg [2:0]  rx_index;
    reg        rx_take;
    reg        rx_keep;
    reg [7:0]  frame_op;
    reg [7:0]  frame_addr;
    reg [31:0] frame_data;
    reg        waiting;
    reg        req;
    reg        sending;
    reg [2:0]  tx_index;
    reg [7:0]  tx_byte;
    reg        out_valid;
    reg [7:0]  out_data;

    // Core side state
    reg        ack;
    reg        resp_not_ready;
    reg [31:0] resp_data;
    reg        access_valid;
    reg        access_wait;
    reg        access_write;
    reg [7:0]  access_addr;
    reg [31:0] access_wdata;

    // Crossings
    wire ack_ring;
    wire core_rst_ring;
    wire req_core;
    wire ring_rst_core;

    cpd_sync u_sync_ack (
        .clk (ring_clk),
        .d   (ack),
        .q   (ack_ring)
    );

    cpd_sync u_sync_core_rst (
        .clk (ring_clk),
        .d   (rst),
        .q   (core_rst_ring)
    );

    cpd_sync u_sync_req (
        .clk (clk),
        .d   (req),
        .q   (req_core)
    );

    cpd_sync u_sync_ring_rst (
        .clk (clk),
        .d   (ring_rst),
        .q   (ring_rst_core)
    );

    // Frame position
    wire busy = waiting | sending;
    wire own_first = ring_in_valid & (rx_index == 3'd0) & (ring_in_data == {4'd0, node_id});
    wire take_byte = own_first | (ring_in_valid & rx_take);
    wire keep_byte = ring_in_valid & rx_take & rx_keep;
    wire frame_end = keep_byte & (rx_index == LAST_BYTE);

    always @(posedge ring_clk) begin
        if (ring_rst) begin
            rx_index <= 3'd0;
        end else if (!ring_in_valid || rx_index == LAST_BYTE) begin
            rx_index <= 3'd0;
        end else begin
            rx_index <= rx_index + 3'd1;
        end
    end

    // A frame for this node that starts while the node is busy is taken off and dropped.
    always @(posedge ring_clk) begin
        if (ring_rst) begin
            rx_take <= 1'b0;
            rx_keep <= 1'b0;
        end else if (own_first) begin
            rx_take <= 1'b1;
            rx_keep <= !busy;
        end else if (!ring_in_valid || rx_index == LAST_BYTE) begin
            rx_take <= 1'b0;
            rx_keep <= 1'b0;
        end
    end

    // Frame end decisions
    wire pass_own = frame_end & frame_op[7];
    wire core_down = frame_end & !frame_op[7] & core_rst_ring;
    wire start_wait = frame_end & !frame_op[7] & !core_rst_ring;
    wire answer = waiting & req & ack_ring;
    wire start_send = pass_own | core_down | answer;

    // Held frame
    always @(posedge ring_clk) begin
        if (keep_byte && rx_index == 3'd1) begin
            frame_op <= ring_in_data;
        end else if (core_down) begin
            frame_op <= frame_op | 8'hc0;
        end else if (answer) begin
            frame_op <= frame_op | {1'b1, resp_not_ready, 6'd0};
        end
    end

    always @(posedge ring_clk) begin
        if (keep_byte && rx_index == 3'd2) begin
            frame_addr <= ring_in_data;
        end
    end

    always @(posedge ring_clk) begin
        if (keep_byte) begin
            case (rx_index)
                3'd3: frame_data[7:0] <= ring_in_data;
                3'd4: frame_data[15:8] <= ring_in_data;
                3'd5: frame_data[23:16] <= ring_in_data;
                3'd6: frame_data[31:24] <= ring_in_data;
                default: frame_data <= frame_data;
            endcase
        end else if (answer && !resp_not_ready && !frame_op[0]) begin
            frame_data <= resp_data;
        end
    end

    // Request handshake, ring side. A new request waits for ack to fall, which also covers an
    // access that the core was still finishing when the ring side was reset.
    always @(posedge ring_clk) begin
        if (ring_rst || answer) begin
            waiting <= 1'b0;
            req <= 1'b0;
        end else if (start_wait) begin
            waiting <= 1'b1;
        end else if (waiting && !ack_ring) begin
            req <= 1'b1;
        end
    end

    // Response frame
    always @(posedge ring_clk) begin
        if (ring_rst) begin
            sending <= 1'b0;
            tx_index <= 3'd0;
        end else if (start_send) begin
            sending <= 1'b1;
            tx_index <= 3'd0;
        end else if (sending) begin
            sending <= tx_index != LAST_BYTE;
            tx_index <= tx_index + 3'd1;
        end
    end

    always @* begin
        case (tx_index)
            3'd0: tx_byte = {4'd0, node_id};
            3'd1: tx_byte = frame_op;
            3'd2: tx_byte = frame_addr;
            3'd3: tx_byte = frame_data[7:0];
            3'd4: tx_byte = frame_data[15:8];
            3'd5: tx_byte = frame_data[23:16];
            default: tx_byte = frame_data[31:24];
        endcase
    end

    // Output register. The response has priority, so bytes that arrive while it is sent are lost.
    always @(posedge ring_clk) begin
        if (ring_rst) begin
            out_valid <= 1'b0;
            out_data <= 8'd0;
        end else if (sending) begin
            out_valid <= 1'b1;
            out_data <= tx_byte;
        end else begin
            out_valid <= ring_in_valid & !take_byte;
            out_data <= ring_in_data;
        end
    end

    assign ring_out_valid = out_valid;
    assign ring_out_data = out_data;

    // Core side access. No access starts while the ring side is seen in reset, because its request
    // is being withdrawn.
    wire access_start = req_core & !ack & !access_valid & !access_wait & !ring_rst_core & !rst;

    always @(posedge clk) begin
        if (rst) begin
            access_valid <= 1'b0;
            access_wait <= 1'b0;
        end else begin
            access_valid <= access_start;
            access_wait <= access_valid;
        end
    end

    // The frame fields are stable while req is high.
    always @(posedge clk) begin
        if (access_start) begin
            access_write <= frame_op[0];
            access_addr <= frame_addr;
            access_wdata <= frame_data;
        end
    end

    // Request handshake, core side. In reset ack follows req, so a request that is still high
    // afterwards is not performed again, and the one it acknowledges is answered as not ready.
    always @(posedge clk) begin
        if (rst) begin
            ack <= req_core;
        end else if (access_wait) begin
            ack <= 1'b1;
        end else if (!req_core) begin
            ack <= 1'b0;
        end
    end

    always @(posedge clk) begin
        if (rst && req_core && !ack) begin
            resp_not_ready <= 1'b1;
        end else if (access_wait) begin
            resp_not_ready <= 1'b0;
        end
    end

    always @(posedge clk) begin
        if (access_wait) begin
            resp_data <= reg_rdata;
        end
    end

    assign reg_valid = access_valid;
    assign reg_write = access_write;
    assign reg_addr = access_addr;
    assign reg_wdata = access_wdata;

endmodule
