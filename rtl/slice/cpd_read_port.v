// Beamformer read port, four cycles from request to response. The schedule word is
// read in cycle 1, and in cycle 2 its entry goes straight into the weight-table
// address, which is the tight path of the slice. A slot being cleared, a PRB above
// 272 and an invalid entry are answered with zeros and leave the macros alone.
module cpd_read_port (
    input              clk,
    input              rst,
    input              scan_en,

    input              req_valid,
    input      [1:0]   req_slot,
    input      [8:0]   req_prb,

    input      [3:0]   clearing,

    output     [3:0]   sched_ce,
    output     [7:0]   sched_addr,
    input      [255:0] sched_rdata,

    output     [1:0]   table_ce,
    output     [5:0]   table_addr,
    input      [511:0] table_rdata,

    output reg         rsp_valid,
    output reg [31:0]  rsp_entry,
    output reg [255:0] rsp_weight
);

    localparam LAST_PRB = 9'd272;

    integer k;

    // Cycle 0, request registers at the south edge
    reg       request;
    reg [1:0] slot;
    reg [8:0] prb;

    always @(posedge clk) begin
        if (rst)
            request <= 1'b0;
        else
            request <= req_valid;
        slot <= req_slot;
        prb <= req_prb;
    end

    // Cycle 1, schedule read
    wire       access = request && !clearing[slot] && prb <= LAST_PRB;
    reg  [7:0] half_select;
    reg        request_1;

    assign sched_addr = prb[8:1];

    genvar m;

    generate
        for (m = 0; m < 4; m = m + 1) begin : g_sched
            assign sched_ce[m] = access && slot == m;
        end
    endgenerate

    always @(posedge clk) begin
        if (rst) begin
            request_1 <= 1'b0;
            half_select <= 8'd0;
        end else begin
            request_1 <= request;
            for (k = 0; k < 8; k = k + 1)
                half_select[k] <= access && {slot, prb[0]} == k[2:0];
        end
    end

    // Cycle 2, entry select and weight-table address
    reg [31:0] entry;

    always @* begin
        entry = 32'd0;
        for (k = 0; k < 8; k = k + 1)
            entry = entry | ({32{half_select[k]}} & sched_rdata[k*32 +: 32]);
    end

    assign table_ce[0] = entry[31] && !entry[30];
    assign table_ce[1] = entry[31] && entry[30];
    assign table_addr = entry[29:24];

    reg        request_2;
    reg [31:0] entry_2;

    always @(posedge clk) begin
        if (rst) begin
            request_2 <= 1'b0;
            entry_2 <= 32'd0;
        end else begin
            request_2 <= request_1;
            entry_2 <= entry & {32{entry[31]}};
        end
    end

    // Cycle 3, table select, then the output registers
    wire         keep = entry_2[31] && !rst;
    wire [255:0] weight = entry_2[30] ? table_rdata[511:256] : table_rdata[255:0];
    wire         output_clock;

    cpd_clock_gate u_output_gate (
        .clk     (clk),
        .enable  (request_2 || rst),
        .scan_en (scan_en),
        .gclk    (output_clock)
    );

    always @(posedge clk) begin
        if (rst)
            rsp_valid <= 1'b0;
        else
            rsp_valid <= request_2;
    end

    always @(posedge output_clock) begin
        rsp_entry <= entry_2 & {32{!rst}};
        rsp_weight <= weight & {256{keep}};
    end

endmodule
