// One descriptor entry with the section's fields and the symbols it still has to write
module cpd_desc_entry #(
    parameter FIELD_WIDTH = 92
) (
    input                    clk,
    input                    rst,
    input                    scan_en,
    input                    allocate,
    input                    free,
    input                    clear,
    input  [FIELD_WIDTH-1:0] fields_in,
    input  [13:0]            symbols_in,
    input                    take_near,
    input                    take_far,
    input                    take_stale,
    input  [1:0]             air_slot,
    input  [13:0]            live_same,
    input  [13:0]            live_next,
    input  [1:0]             near_slot,
    input  [13:0]            near_symbol,
    input  [1:0]             far_slot,
    input  [13:0]            far_symbol,
    output reg               valid,
    output reg [FIELD_WIDTH-1:0] fields,
    output [13:0]            stale,
    output                   near_pending,
    output                   far_pending,
    output                   stale_pending,
    output                   retired
);

    wire       entry_clock;
    wire [1:0] slot = fields[19:18];
    wire [3:0] last_symbol = fields[23:20];

    reg [13:0] pending;

    // Static fields
    cpd_clock_gate u_gate (
        .clk     (clk),
        .enable  (allocate),
        .scan_en (scan_en),
        .gclk    (entry_clock)
    );

    always @(posedge entry_clock) begin
        fields <= fields_in;
    end

    // Symbols not yet past the frozen slot
    wire       same_slot = slot == air_slot;
    wire       next_slot = slot == air_slot + 2'd1;
    wire [13:0] live = ({14{same_slot}} & live_same) | ({14{next_slot}} & live_next);

    assign stale = pending & ~live;
    assign stale_pending = |stale;
    assign near_pending = (slot == near_slot) & |(pending & near_symbol);
    assign far_pending = (slot == far_slot) & |(pending & far_symbol);
    assign retired = valid & ~live[last_symbol] & ~|pending;

    // Pending symbols and valid
    always @(posedge clk) begin
        if (rst) begin
            valid <= 1'b0;
            pending <= 14'd0;
        end else if (allocate) begin
            valid <= 1'b1;
            pending <= symbols_in;
        end else if (clear) begin
            valid <= 1'b0;
            pending <= 14'd0;
        end else begin
            if (free)
                valid <= 1'b0;
            if (take_near)
                pending <= pending & ~near_symbol;
            else if (take_far)
                pending <= pending & ~far_symbol;
            else if (take_stale)
                pending <= pending & live;
        end
    end

endmodule
