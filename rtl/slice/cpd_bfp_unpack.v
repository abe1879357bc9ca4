// Block floating-point unpacker for this slice's eight TRX of one beam.
// The slice's 16 * W bits start at byte 2 * W * slice_id of the packed field, so each
// beat is rotated by that offset and its bytes land in a 32-byte buffer. After the
// last beat, each of the 16 values is picked out by width, sign-extended, shifted
// left by the exponent and saturated, and the 256-bit word goes to the weight store.
module cpd_bfp_unpack (
    input              clk,
    input              rst,
    input              scan_en,
    input      [2:0]   slice_id,

    input              wt_valid,
    input      [63:0]  wt_data,
    input              wt_first,
    input              wt_last,
    input              wt_abort,
    input      [5:0]   wt_beam,
    input              wt_table,
    input      [4:0]   wt_width,
    input      [3:0]   wt_exponent,
    input              discard,

    output reg         word_ready,
    output reg [255:0] word,
    output reg [5:0]   word_beam,
    output reg         word_table,
    output reg         beam_dropped
);

    integer g;
    integer k;
    integer v;
    integer w;
    integer bit_index;
    genvar b;

    // Stage 1, beat accepted and its place relative to the slice's bytes
    reg        beam_open;
    reg        beat_valid;
    reg        beat_last;
    reg [63:0] beat_data;
    reg [5:0]  beat_group;
    reg [1:0]  beat_rotate;
    reg [4:0]  beam_width;
    reg [3:0]  beam_exponent;
    reg [5:0]  beam_number;
    reg        beam_table;

    // A clear acts before a beat in the same cycle, so a first beat that comes with
    // it starts a new beam. An abort also discards the beat that comes with it.
    wire [6:0] width_slice = wt_width * slice_id;
    wire       continues = beam_open && !discard;
    wire       accepted = wt_valid && !wt_abort && (wt_first || continues);

    always @(posedge clk) begin
        if (rst) begin
            beam_open <= 1'b0;
            beat_valid <= 1'b0;
            beat_last <= 1'b0;
            beam_dropped <= 1'b0;
        end else begin
            if (accepted)
                beam_open <= !wt_last;
            else if (wt_abort)
                beam_open <= 1'b0;
            else
                beam_open <= continues;
            beat_valid <= accepted;
            beat_last <= accepted && wt_last;
            beam_dropped <= beam_open && (discard || wt_abort || (wt_valid && wt_first));
        end
    end

    always @(posedge clk) begin
        beat_data <= wt_data;
        if (accepted && wt_first) begin
            beat_group <= 6'd0 - {1'b0, width_slice[6:2]};
            beat_rotate <= width_slice[1:0];
            beam_width <= wt_width;
            beam_exponent <= wt_exponent;
            beam_number <= wt_beam;
            beam_table <= wt_table;
        end else if (accepted) begin
            beat_group <= beat_group + 6'd1;
        end
    end

    // Stage 2, rotate by the byte offset and write the buffer bytes it covers
    reg [63:0] rotated;
    reg [31:0] byte_write;

    always @* begin
        case (beat_rotate)
            2'd0: rotated = beat_data;
            2'd1: rotated = {beat_data[15:0], beat_data[63:16]};
            2'd2: rotated = {beat_data[31:0], beat_data[63:32]};
            default: rotated = {beat_data[47:0], beat_data[63:48]};
        endcase
        for (g = 0; g < 4; g = g + 1) begin
            for (k = 0; k < 8; k = k + 1) begin
                if (k < 8 - 2 * beat_rotate)
                    byte_write[g*8+k] = beat_valid && beat_group == g[5:0];
                else
                    byte_write[g*8+k] = beat_valid && beat_group == g[5:0] + 6'd1;
            end
        end
    end

    wire [255:0] buffer;

    generate
        for (b = 0; b < 32; b = b + 1) begin : g_byte
            wire byte_clock;
            reg  [7:0] value;

            cpd_clock_gate u_gate (
                .clk     (clk),
                .enable  (byte_write[b]),
                .scan_en (scan_en),
                .gclk    (byte_clock)
            );

            always @(posedge byte_clock) begin
                value <= rotated[(b%8)*8 +: 8];
            end

            assign buffer[b*8 +: 8] = value;
        end
    endgenerate

    reg        done;
    reg [15:0] done_width;
    reg [3:0]  done_exponent;
    reg [5:0]  done_beam;
    reg        done_table;

    always @(posedge clk) begin
        if (rst)
            done <= 1'b0;
        else
            done <= beat_last;
        if (beat_last) begin
            for (w = 1; w <= 16; w = w + 1)
                done_width[w-1] <= beam_width == w[4:0];
            done_exponent <= beam_exponent;
            done_beam <= beam_number;
            done_table <= beam_table;
        end
    end

    // Stage 3, pick value v bit j for each width, most significant bit first in the field
    reg [255:0] mantissa;

    always @* begin
        mantissa = 256'd0;
        for (v = 0; v < 16; v = v + 1) begin
            for (k = 0; k < 16; k = k + 1) begin
                for (w = 1; w <= 16; w = w + 1) begin
                    if (k < w)
                        bit_index = v * w + w - 1 - k;
                    else
                        bit_index = v * w;
                    bit_index = 8 * (bit_index / 8) + 7 - bit_index % 8;
                    mantissa[v*16+k] = mantissa[v*16+k] | (done_width[w-1] & buffer[bit_index]);
                end
            end
        end
    end

    // Shift by the exponent and saturate
    reg [255:0] scaled;
    reg [15:0]  value_in;
    reg [15:0]  overflow_mask;
    reg         overflow;

    always @* begin
        overflow_mask = 16'h7fff & ~(16'h7fff >> done_exponent);
        for (v = 0; v < 16; v = v + 1) begin
            value_in = mantissa[v*16 +: 16];
            overflow = |((value_in ^ {16{value_in[15]}}) & overflow_mask);
            if (overflow)
                scaled[v*16 +: 16] = value_in[15] ? 16'h8000 : 16'h7fff;
            else
                scaled[v*16 +: 16] = value_in << done_exponent;
        end
    end

    wire word_clock;

    cpd_clock_gate u_word_gate (
        .clk     (clk),
        .enable  (done),
        .scan_en (scan_en),
        .gclk    (word_clock)
    );

    always @(posedge word_clock) begin
        word <= scaled;
        word_beam <= done_beam;
        word_table <= done_table;
    end

    always @(posedge clk) begin
        if (rst)
            word_ready <= 1'b0;
        else
            word_ready <= done;
    end

endmodule
