// Behavioural model of the ASAP7 clock gate, a latch open while CLK is low and an AND
module ICGx1_ASAP7_75t_R (
    input  CLK,
    input  ENA,
    input  SE,
    output GCLK
);

    reg enable_latched;

    // verilator lint_off LATCH
    always @* begin
        if (!CLK)
            enable_latched = ENA | SE;
    end
    // verilator lint_on LATCH

    assign GCLK = CLK & enable_latched;

endmodule
