// Word predecode: extension header checks that do not depend on the parser state
module cpd_parser_decode (
    input  wire [23:0] word,
    output wire        word_ef,
    output wire        section_ef,
    output wire [15:0] len_minus_one,
    output wire [15:0] len_minus_two,
    output wire        len_is_zero,
    output wire        len_is_one,
    output wire        len_is_two,
    output wire        len_is_three,
    output wire        len_is_four,
    output wire        type_weights,
    output wire        type_rbg,
    output wire        weights_ok,
    output wire        rbg_ok
);

    wire [7:0] byte0 = word[7:0];
    wire [7:0] byte1 = word[15:8];
    wire [7:0] byte2 = word[23:16];

    // extension header
    wire [6:0] ext_type = byte0[6:0];
    assign word_ef = byte0[7];
    assign type_weights = (ext_type == 7'd1);
    assign type_rbg = (ext_type == 7'd6);

    // extLen, two bytes for extTypes 11, 19 and 20
    // Both readings are decoded in full and the type only selects between them, so the type compare
    // runs beside the subtracts instead of ahead of them.
    wire        long_len = (ext_type == 7'd11) | (ext_type == 7'd19) | (ext_type == 7'd20);
    wire [15:0] len_short = {8'd0, byte1};
    wire [15:0] len_long = {byte1, byte2};
    assign len_minus_one = long_len ? len_long - 16'd1 : len_short - 16'd1;
    assign len_minus_two = long_len ? len_long - 16'd2 : len_short - 16'd2;
    assign len_is_zero = long_len ? (len_long == 16'd0) : (byte1 == 8'd0);
    assign len_is_one = long_len ? (len_long == 16'd1) : (byte1 == 8'd1);
    assign len_is_two = long_len ? (len_long == 16'd2) : (byte1 == 8'd2);
    assign len_is_three = long_len ? (len_long == 16'd3) : (byte1 == 8'd3);
    assign len_is_four = long_len ? (len_long == 16'd4) : (byte1 == 8'd4);

    // ef of the second section word
    assign section_ef = byte2[7];

    // extension 1: block floating point, extLen = 1 + 4 * width
    wire [7:0] weights_len = (byte2[7:4] == 4'd0) ? 8'd65 : {2'b00, byte2[7:4], 2'b01};
    assign weights_ok = (byte2[3:0] == 4'd1) & (byte1 == weights_len);

    // extension 6: two words, rbgSize code 1 to 7, no repetition
    wire [2:0] rbg_code = byte2[6:4];
    assign rbg_ok = (byte1 == 8'd2) & ~byte2[7] & (rbg_code != 3'd0);

endmodule
