// One 32-bit word of the message walk: role, counters and field strobes
module cpd_parser_word (
    input  wire        active,
    input  wire        type3,
    input  wire [2:0]  role_in,
    input  wire        rem_is_one,
    input  wire [7:0]  left_in,
    input  wire        last_section_in,
    input  wire        section_ef_in,
    input  wire        ext_ef_in,
    input  wire [1:0]  kind_in,
    input  wire        seen_weights_in,
    input  wire        seen_rbg_in,
    input  wire        word_ef,
    input  wire        section_ef,
    input  wire        len_is_zero,
    input  wire        len_is_one,
    input  wire        type_weights,
    input  wire        type_rbg,
    input  wire        weights_ok,
    input  wire        rbg_ok,
    output reg  [2:0]  role_out,
    output reg  [7:0]  left_out,
    output reg         last_section_out,
    output reg         section_ef_out,
    output reg         ext_ef_out,
    output reg  [1:0]  kind_out,
    output reg         seen_weights_out,
    output reg         seen_rbg_out,
    // The caller keeps the extension count: rem_load opens a body of extLen - 1 words, rem_step takes
    // one word off it, and rem_is_one marks the last word of the body.
    output reg         rem_load,
    output reg         rem_step,
    output reg         take_s0,
    output reg         take_s1,
    output reg         take_weights,
    output reg         take_rbg,
    output reg         take_rbg_tail,
    output reg         skip,
    output reg         payload,
    output reg         payload_last,
    output reg         section_end,
    output reg         error
);

    localparam ROLE_H4   = 3'd0;
    localparam ROLE_S0   = 3'd1;
    localparam ROLE_S1   = 3'd2;
    localparam ROLE_S2   = 3'd3;
    localparam ROLE_E0   = 3'd4;
    localparam ROLE_EB   = 3'd5;
    localparam ROLE_TAIL = 3'd6;

    localparam KIND_SKIP    = 2'd0;
    localparam KIND_WEIGHTS = 2'd1;
    localparam KIND_RBG     = 2'd2;

    wire [2:0] after_section = last_section_in ? ROLE_TAIL : ROLE_S0;

    always @* begin
        role_out = role_in;
        left_out = left_in;
        last_section_out = last_section_in;
        section_ef_out = section_ef_in;
        ext_ef_out = ext_ef_in;
        kind_out = kind_in;
        seen_weights_out = seen_weights_in;
        seen_rbg_out = seen_rbg_in;
        rem_load = 1'b0;
        rem_step = 1'b0;
        take_s0 = 1'b0;
        take_s1 = 1'b0;
        take_weights = 1'b0;
        take_rbg = 1'b0;
        take_rbg_tail = 1'b0;
        skip = 1'b0;
        payload = 1'b0;
        payload_last = 1'b0;
        section_end = 1'b0;
        error = 1'b0;

        if (active) begin
            case (role_in)
                ROLE_H4: begin
                    role_out = (left_in == 8'd0) ? ROLE_TAIL : ROLE_S0;
                end

                ROLE_S0: begin
                    take_s0 = 1'b1;
                    left_out = left_in - 8'd1;
                    last_section_out = (left_in == 8'd1);
                    seen_weights_out = 1'b0;
                    seen_rbg_out = 1'b0;
                    role_out = ROLE_S1;
                end

                ROLE_S1: begin
                    take_s1 = 1'b1;
                    section_ef_out = section_ef;
                    if (type3) begin
                        role_out = ROLE_S2;
                    end else if (section_ef) begin
                        role_out = ROLE_E0;
                    end else begin
                        section_end = 1'b1;
                        role_out = after_section;
                    end
                end

                ROLE_S2: begin
                    if (section_ef_in) begin
                        role_out = ROLE_E0;
                    end else begin
                        section_end = 1'b1;
                        role_out = after_section;
                    end
                end

                ROLE_E0: begin
                    ext_ef_out = word_ef;
                    if (len_is_zero) begin
                        error = 1'b1;
                    end else if (type_weights) begin
                        error = seen_weights_in | ~weights_ok;
                        take_weights = ~error;
                        seen_weights_out = 1'b1;
                        kind_out = KIND_WEIGHTS;
                    end else if (type_rbg) begin
                        error = seen_rbg_in | ~rbg_ok;
                        take_rbg = ~error;
                        seen_rbg_out = 1'b1;
                        kind_out = KIND_RBG;
                    end else begin
                        skip = 1'b1;
                        kind_out = KIND_SKIP;
                    end

                    // single-word extension closes at once
                    if (len_is_one) begin
                        if (word_ef) begin
                            role_out = ROLE_E0;
                        end else begin
                            section_end = ~error;
                            role_out = after_section;
                        end
                    end else begin
                        role_out = ROLE_EB;
                        rem_load = 1'b1;
                    end
                end

                ROLE_EB: begin
                    rem_step = 1'b1;
                    payload = (kind_in == KIND_WEIGHTS);
                    take_rbg_tail = (kind_in == KIND_RBG);
                    if (rem_is_one) begin
                        payload_last = (kind_in == KIND_WEIGHTS);
                        if (ext_ef_in) begin
                            role_out = ROLE_E0;
                        end else begin
                            section_end = 1'b1;
                            role_out = after_section;
                        end
                    end
                end

                default: begin
                    role_out = role_in;
                end
            endcase
        end
    end

endmodule
