// Stitched scratch netlist for the scan shift check: two chains, one through an inverter, a buffer and a clock gate
module scan_small (clk, rst_n, scan_en, data_in, scan_in, scan_out);
    input clk;
    input rst_n;
    input scan_en;
    input [1:0] data_in;
    input [1:0] scan_in;
    output [1:0] scan_out;

    wire f0_qn;
    wire f0_inverted;
    wire f1_qn;
    wire f1_buffered;
    wire g0_qn;
    wire gated_clk;
    wire enable;

    SDFHx1_ASAP7_75t_R f0 (.CLK(clk), .D(data_in[0]), .SE(scan_en), .SI(scan_in[0]), .QN(f0_qn));
    INVx1_ASAP7_75t_R f0_inverter (.A(f0_qn), .Y(f0_inverted));
    SDFHx2_ASAP7_75t_L f1 (.CLK(clk), .D(f0_qn), .SE(scan_en), .SI(f0_inverted), .QN(f1_qn));
    BUFx2_ASAP7_75t_SL f1_buffer (.A(f1_qn), .Y(f1_buffered));
    SDFHx1_ASAP7_75t_SL f2 (.CLK(clk), .D(f1_qn), .SE(scan_en), .SI(f1_buffered), .QN(scan_out[0]));

    AND2x2_ASAP7_75t_R enable_gate (.A(rst_n), .B(data_in[1]), .Y(enable));
    ICGx1_ASAP7_75t_R clock_gate (.CLK(clk), .ENA(enable), .SE(scan_en), .GCLK(gated_clk));
    SDFHx1_ASAP7_75t_R g0 (.CLK(gated_clk), .D(data_in[1]), .SE(scan_en), .SI(scan_in[1]), .QN(g0_qn));
    SDFHx4_ASAP7_75t_R g1 (.CLK(gated_clk), .D(g0_qn), .SE(scan_en), .SI(g0_qn), .QN(scan_out[1]));
endmodule
