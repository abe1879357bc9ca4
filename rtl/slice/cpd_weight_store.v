// Weight-table writes. The unpacker's output register serves as the one-word buffer.
// A word waits there while the read port uses its table, and it is dropped once its
// table has become the air table or a newer word has replaced it.
module cpd_weight_store (
    input             clk,
    input             rst,

    input             air_table,

    input             word_ready,
    input      [5:0]  word_beam,
    input             word_table,

    input      [1:0]  read_ce,
    input      [5:0]  read_addr,

    output     [1:0]  table_ce,
    output     [1:0]  table_we,
    output     [11:0] table_addr,

    output reg        word_written,
    output reg [1:0]  word_dropped
);

    // The word in the output register has not been written yet
    reg pending;

    wire present = pending || word_ready;
    wire late = word_table == air_table;
    wire write = present && !late && !read_ce[word_table];
    wire replaced = pending && word_ready;

    always @(posedge clk) begin
        if (rst) begin
            pending <= 1'b0;
            word_written <= 1'b0;
            word_dropped <= 2'd0;
        end else begin
            pending <= present && !write && !late;
            word_written <= write;
            word_dropped <= {1'b0, present && late} + {1'b0, replaced};
        end
    end

    genvar t;

    generate
        for (t = 0; t < 2; t = t + 1) begin : g_table
            wire write_here = write && word_table == t;

            assign table_ce[t] = read_ce[t] || write_here;
            assign table_we[t] = write_here;
            assign table_addr[t*6 +: 6] = read_ce[t] ? read_addr : word_beam;
        end
    endgenerate

endmodule
