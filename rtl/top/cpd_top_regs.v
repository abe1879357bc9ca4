// Node 0 registers: identity, control, status and the event counters of parser and window
module cpd_top_regs (
    input         clk,
    input         rst,

    // Ring node bus
    input         reg_valid,
    input         reg_write,
    input  [7:0]  reg_addr,
    // Only CONTROL takes write data, and it has three bits.
    /* verilator lint_off UNUSEDSIGNAL */
    input  [31:0] reg_wdata,
    /* verilator lint_on UNUSEDSIGNAL */
    output [31:0] reg_rdata,

    // Parser events
    input         evt_message,
    input         evt_err_header,
    input         evt_err_truncated,
    input         evt_err_malformed,
    input  [1:0]  evt_ext_skipped,

    // Window events
    input         evt_section,
    input         evt_rej_late,
    input         evt_rej_window,
    input         evt_rej_weights_late,
    input         evt_rej_beam_reloaded,
    input         evt_rej_no_weights,
    input         evt_rej_unsupported,
    input         evt_rej_no_entry,
    input         evt_timing_error,
    input         evt_weight_load,

    // Window status
    input         air_known,
    input  [15:0] air_slot,
    input  [3:0]  air_symbol,
    input         all_ready,

    output [2:0]  mu
);

    localparam [31:0] ID_VALUE = 32'h43504400;
    localparam [2:0]  MU_RESET = 3'd3;
    localparam [2:0]  MU_MAX = 3'd4;
    localparam COUNTERS = 15;

    // Counter increments in address order from 0x10. The parser can skip two extensions in one
    // cycle, so EXT_SKIPPED takes a count.
    wire [2*COUNTERS-1:0] increments = {
        1'b0, evt_weight_load,
        1'b0, evt_timing_error,
        evt_ext_skipped,
        1'b0, evt_err_malformed,
        1'b0, evt_err_truncated,
        1'b0, evt_err_header,
        1'b0, evt_rej_no_entry,
        1'b0, evt_rej_unsupported,
        1'b0, evt_rej_no_weights,
        1'b0, evt_rej_beam_reloaded,
        1'b0, evt_rej_weights_late,
        1'b0, evt_rej_window,
        1'b0, evt_rej_late,
        1'b0, evt_section,
        1'b0, evt_message
    };

    // Register words are addressed by bits 6:2, and an address outside them selects no register.
    wire [4:0] word = reg_addr[6:2];
    wire in_map = !reg_addr[7] && reg_addr[1:0] == 2'd0;
    wire write = reg_valid && reg_write && in_map;

    // Control
    reg [2:0] control_mu;

    always @(posedge clk) begin
        if (rst) begin
            control_mu <= MU_RESET;
        end else if (write && word == 5'd1) begin
            control_mu <= reg_wdata[2:0];
        end
    end

    assign mu = (control_mu > MU_MAX) ? MU_MAX : control_mu;

    // Event counters. A write clears the counter, and an event in the same cycle is counted after
    // the clear, so no event is lost.
    wire [32*COUNTERS-1:0] counter_values;

    genvar index;

    generate
        for (index = 0; index < COUNTERS; index = index + 1) begin : gen_counter
            reg [31:0] count;

            always @(posedge clk) begin
                if (rst) begin
                    count <= 32'd0;
                end else if (write && word == index + 4) begin
                    count <= {30'd0, increments[2*index +: 2]};
                end else begin
                    count <= count + {30'd0, increments[2*index +: 2]};
                end
            end

            assign counter_values[32*index +: 32] = count;
        end
    endgenerate

    // Read data, registered on the access
    reg [31:0] read_data;

    always @(posedge clk) begin
        if (reg_valid) begin
            if (!in_map) begin
                read_data <= 32'd0;
            end else if (word == 5'd0) begin
                read_data <= ID_VALUE;
            end else if (word == 5'd1) begin
                read_data <= {29'd0, control_mu};
            end else if (word == 5'd2) begin
                read_data <= {30'd0, air_known, all_ready};
            end else if (word == 5'd3) begin
                read_data <= {12'd0, air_slot, air_symbol};
            end else if (word < COUNTERS + 4) begin
                read_data <= counter_values[32*(word-4) +: 32];
            end else begin
                read_data <= 32'd0;
            end
        end
    end

    assign reg_rdata = read_data;

endmodule
