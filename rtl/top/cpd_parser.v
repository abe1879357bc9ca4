// C-plane message parser
// We walk each eCPRI message as 32-bit words, two per beat. Every element of a message (headers, section
// fields, extensions) is a whole number of words long, so realigning a field only means choosing between the
// two halves of a beat. The first stage predecodes both words, the second walks them in order with two
// chained cpd_parser_word steps and marks the role of each word, and the third captures the section fields
// and sends one event per section end or extension-1 header together with the realigned weight payload.
// Every stage takes one beat per cycle, so there is no back-pressure and no buffer.
module cpd_parser (
    input  wire        clk,
    input  wire        rst,
    input  wire        ing_valid,
    input  wire [63:0] ing_data,
    input  wire [7:0]  ing_keep,
    input  wire        ing_last,

    output reg  [7:0]  par_frame,
    output reg  [3:0]  par_subframe,
    output reg  [5:0]  par_slot,
    output reg  [5:0]  par_symbol,

    output reg         par_section_start,
    output reg         par_start_after_end,
    output reg         par_section_end,
    output reg         par_weights_header,
    output wire [11:0] par_section_id,
    output wire        par_rb,
    output wire        par_sym_inc,
    output wire [9:0]  par_start_prb,
    output wire [7:0]  par_num_prb,
    output wire [11:0] par_re_mask,
    output wire [3:0]  par_num_symbol,
    output wire [14:0] par_beam,
    output reg         par_has_weights,
    output reg         par_has_rbg,
    output wire [2:0]  par_rbg_code,
    output wire [27:0] par_rbg_mask,
    output wire [13:0] par_symbol_mask,
    output wire [3:0]  par_wt_width,
    output wire [3:0]  par_wt_exponent,

    output reg         par_wt_valid,
    output reg  [63:0] par_wt_data,
    output reg         par_wt_first,
    output reg         par_wt_last,
    output reg         par_wt_abort,

    output reg         evt_message,
    output reg         evt_err_header,
    output reg         evt_err_truncated,
    output reg         evt_err_malformed,
    output reg  [1:0]  evt_ext_skipped
);

    localparam PHASE_ECPRI  = 2'd0;
    localparam PHASE_COMMON = 2'd1;
    localparam PHASE_BODY   = 2'd2;
    localparam PHASE_DROP   = 2'd3;

    localparam ROLE_H4   = 3'd0;
    localparam ROLE_S0   = 3'd1;
    localparam ROLE_EB   = 3'd5;
    localparam ROLE_TAIL = 3'd6;

    // Predecode stage
    reg        pre_valid;
    reg        pre_last;
    reg        pre_ok0;
    reg        pre_ok1;
    reg [63:0] pre_data;
    reg        pre0_word_ef;
    reg        pre0_section_ef;
    reg [15:0] pre0_len_minus_one;
    reg [15:0] pre0_len_minus_two;
    reg        pre0_len_is_zero;
    reg        pre0_len_is_one;
    reg        pre0_len_is_two;
    reg        pre0_len_is_three;
    reg        pre0_len_is_four;
    reg        pre0_type_weights;
    reg        pre0_type_rbg;
    reg        pre0_weights_ok;
    reg        pre0_rbg_ok;
    reg        pre1_word_ef;
    reg        pre1_section_ef;
    reg [15:0] pre1_len_minus_one;
    reg        pre1_len_is_zero;
    reg        pre1_len_is_one;
    reg        pre1_len_is_two;
    reg        pre1_len_is_three;
    reg        pre1_type_weights;
    reg        pre1_type_rbg;
    reg        pre1_weights_ok;
    reg        pre1_rbg_ok;

    wire        dec0_word_ef;
    wire        dec0_section_ef;
    wire [15:0] dec0_len_minus_one;
    wire [15:0] dec0_len_minus_two;
    wire        dec0_len_is_zero;
    wire        dec0_len_is_one;
    wire        dec0_len_is_two;
    wire        dec0_len_is_three;
    wire        dec0_len_is_four;
    wire        dec0_type_weights;
    wire        dec0_type_rbg;
    wire        dec0_weights_ok;
    wire        dec0_rbg_ok;
    wire        dec1_word_ef;
    wire        dec1_section_ef;
    wire [15:0] dec1_len_minus_one;
    wire        dec1_len_is_zero;
    wire        dec1_len_is_one;
    wire        dec1_len_is_two;
    wire        dec1_len_is_three;
    wire        dec1_type_weights;
    wire        dec1_type_rbg;
    wire        dec1_weights_ok;
    wire        dec1_rbg_ok;

    cpd_parser_decode u_decode0 (
        .word          (ing_data[23:0]),
        .word_ef       (dec0_word_ef),
        .section_ef    (dec0_section_ef),
        .len_minus_one (dec0_len_minus_one),
        .len_minus_two (dec0_len_minus_two),
        .len_is_zero   (dec0_len_is_zero),
        .len_is_one    (dec0_len_is_one),
        .len_is_two    (dec0_len_is_two),
        .len_is_three  (dec0_len_is_three),
        .len_is_four   (dec0_len_is_four),
        .type_weights  (dec0_type_weights),
        .type_rbg      (dec0_type_rbg),
        .weights_ok    (dec0_weights_ok),
        .rbg_ok        (dec0_rbg_ok)
    );

    cpd_parser_decode u_decode1 (
        .word          (ing_data[55:32]),
        .word_ef       (dec1_word_ef),
        .section_ef    (dec1_section_ef),
        .len_minus_one (dec1_len_minus_one),
        .len_minus_two (),
        .len_is_zero   (dec1_len_is_zero),
        .len_is_one    (dec1_len_is_one),
        .len_is_two    (dec1_len_is_two),
        .len_is_three  (dec1_len_is_three),
        .len_is_four   (),
        .type_weights  (dec1_type_weights),
        .type_rbg      (dec1_type_rbg),
        .weights_ok    (dec1_weights_ok),
        .rbg_ok        (dec1_rbg_ok)
    );

    always @(posedge clk) begin
        if (rst) begin
            pre_valid <= 1'b0;
        end else begin
            pre_valid <= ing_valid;
        end
    end

    // A word counts only if all four of its bytes are kept. Keep is looked at on the last beat alone.
    wire keep0 = &ing_keep[3:0];
    wire keep1 = keep0 & (&ing_keep[7:4]);

    always @(posedge clk) begin
        pre_last <= ing_last;
        pre_ok0 <= ~ing_last | keep0;
        pre_ok1 <= ~ing_last | keep1;
        pre_data <= ing_data;
        pre0_word_ef <= dec0_word_ef;
        pre0_section_ef <= dec0_section_ef;
        pre0_len_minus_one <= dec0_len_minus_one;
        pre0_len_minus_two <= dec0_len_minus_two;
        pre0_len_is_zero <= dec0_len_is_zero;
        pre0_len_is_one <= dec0_len_is_one;
        pre0_len_is_two <= dec0_len_is_two;
        pre0_len_is_three <= dec0_len_is_three;
        pre0_len_is_four <= dec0_len_is_four;
        pre0_type_weights <= dec0_type_weights;
        pre0_type_rbg <= dec0_type_rbg;
        pre0_weights_ok <= dec0_weights_ok;
        pre0_rbg_ok <= dec0_rbg_ok;
        pre1_word_ef <= dec1_word_ef;
        pre1_section_ef <= dec1_section_ef;
        pre1_len_minus_one <= dec1_len_minus_one;
        pre1_len_is_zero <= dec1_len_is_zero;
        pre1_len_is_one <= dec1_len_is_one;
        pre1_len_is_two <= dec1_len_is_two;
        pre1_len_is_three <= dec1_len_is_three;
        pre1_type_weights <= dec1_type_weights;
        pre1_type_rbg <= dec1_type_rbg;
        pre1_weights_ok <= dec1_weights_ok;
        pre1_rbg_ok <= dec1_rbg_ok;
    end

    // Walk state
    reg [1:0]  phase;
    reg [2:0]  role;
    reg [15:0] rem;
    reg        rem_one;
    reg        rem_two;
    reg [7:0]  left;
    reg        last_section;
    reg        section_ef;
    reg        ext_ef;
    reg [1:0]  kind;
    reg        seen_weights;
    reg        seen_rbg;
    reg        type3;

    // Section fields as they arrive
    reg [31:0] held_s0;
    reg [30:0] held_s1;
    reg [7:0]  held_weights;
    reg [14:0] held_rbg_head;
    reg [29:0] held_rbg_tail;

    // Weight realignment
    reg        weight_odd;
    reg [31:0] carry;
    reg        weight_first;
    reg        load_busy;

    wire in_body = pre_valid & (phase == PHASE_BODY);

    wire [2:0]  step0_role;
    wire [7:0]  step0_left;
    wire        step0_last_section;
    wire        step0_section_ef;
    wire        step0_ext_ef;
    wire [1:0]  step0_kind;
    wire        step0_seen_weights;
    wire        step0_seen_rbg;
    wire        step0_rem_load;
    wire        step0_rem_step;
    wire        step0_take_s0;
    wire        step0_take_s1;
    wire        step0_take_weights;
    wire        step0_take_rbg;
    wire        step0_take_rbg_tail;
    wire        step0_skip;
    wire        step0_payload;
    wire        step0_payload_last;
    wire        step0_section_end;
    wire        step0_error;

    wire [2:0]  step1_role;
    wire [7:0]  step1_left;
    wire        step1_last_section;
    wire        step1_section_ef;
    wire        step1_ext_ef;
    wire [1:0]  step1_kind;
    wire        step1_seen_weights;
    wire        step1_seen_rbg;
    wire        step1_rem_load;
    wire        step1_rem_step;
    wire        step1_take_s0;
    wire        step1_take_s1;
    wire        step1_take_weights;
    wire        step1_take_rbg;
    wire        step1_take_rbg_tail;
    wire        step1_skip;
    wire        step1_payload;
    wire        step1_payload_last;
    wire        step1_section_end;
    wire        step1_error;

    // The second word walks an extension body only if the first word was in it or opened it.
    wire walking = (role == ROLE_EB);
    wire step1_rem_is_one = walking ? rem_two : pre0_len_is_two;

    cpd_parser_word u_step0 (
        .active           (in_body & pre_ok0),
        .type3            (type3),
        .role_in          (role),
        .rem_is_one       (rem_one),
        .left_in          (left),
        .last_section_in  (last_section),
        .section_ef_in    (section_ef),
        .ext_ef_in        (ext_ef),
        .kind_in          (kind),
        .seen_weights_in  (seen_weights),
        .seen_rbg_in      (seen_rbg),
        .word_ef          (pre0_word_ef),
        .section_ef       (pre0_section_ef),
        .len_is_zero      (pre0_len_is_zero),
        .len_is_one       (pre0_len_is_one),
        .type_weights     (pre0_type_weights),
        .type_rbg         (pre0_type_rbg),
        .weights_ok       (pre0_weights_ok),
        .rbg_ok           (pre0_rbg_ok),
        .role_out         (step0_role),
        .left_out         (step0_left),
        .last_section_out (step0_last_section),
        .section_ef_out   (step0_section_ef),
        .ext_ef_out       (step0_ext_ef),
        .kind_out         (step0_kind),
        .seen_weights_out (step0_seen_weights),
        .seen_rbg_out     (step0_seen_rbg),
        .rem_load         (step0_rem_load),
        .rem_step         (step0_rem_step),
        .take_s0          (step0_take_s0),
        .take_s1          (step0_take_s1),
        .take_weights     (step0_take_weights),
        .take_rbg         (step0_take_rbg),
        .take_rbg_tail    (step0_take_rbg_tail),
        .skip             (step0_skip),
        .payload          (step0_payload),
        .payload_last     (step0_payload_last),
        .section_end      (step0_section_end),
        .error            (step0_error)
    );

    // The second word is not walked after an error in the first.
    cpd_parser_word u_step1 (
        .active           (in_body & pre_ok1 & ~step0_error),
        .type3            (type3),
        .role_in          (step0_role),
        .rem_is_one       (step1_rem_is_one),
        .left_in          (step0_left),
        .last_section_in  (step0_last_section),
        .section_ef_in    (step0_section_ef),
        .ext_ef_in        (step0_ext_ef),
        .kind_in          (step0_kind),
        .seen_weights_in  (step0_seen_weights),
        .seen_rbg_in      (step0_seen_rbg),
        .word_ef          (pre1_word_ef),
        .section_ef       (pre1_section_ef),
        .len_is_zero      (pre1_len_is_zero),
        .len_is_one       (pre1_len_is_one),
        .type_weights     (pre1_type_weights),
        .type_rbg         (pre1_type_rbg),
        .weights_ok       (pre1_weights_ok),
        .rbg_ok           (pre1_rbg_ok),
        .role_out         (step1_role),
        .left_out         (step1_left),
        .last_section_out (step1_last_section),
        .section_ef_out   (step1_section_ef),
        .ext_ef_out       (step1_ext_ef),
        .kind_out         (step1_kind),
        .seen_weights_out (step1_seen_weights),
        .seen_rbg_out     (step1_seen_rbg),
        .rem_load         (step1_rem_load),
        .rem_step         (step1_rem_step),
        .take_s0          (step1_take_s0),
        .take_s1          (step1_take_s1),
        .take_weights     (step1_take_weights),
        .take_rbg         (step1_take_rbg),
        .take_rbg_tail    (step1_take_rbg_tail),
        .skip             (step1_skip),
        .payload          (step1_payload),
        .payload_last     (step1_payload_last),
        .section_end      (step1_section_end),
        .error            (step1_error)
    );

    // Header checks
    wire [3:0] revision = pre_data[7:4];
    wire       concatenation = pre_data[0];
    wire [7:0] message_type = pre_data[15:8];
    wire [2:0] payload_version = pre_data[6:4];
    wire [7:0] section_count = pre_data[39:32];
    wire [7:0] section_type = pre_data[47:40];
    wire       ecpri_ok = pre_ok0 & (revision == 4'd1) & ~concatenation & (message_type == 8'd2);
    wire       is_type3 = (section_type == 8'd3);
    wire       type_ok = (section_type == 8'd1) | is_type3;
    wire       common_ok = pre_ok0 & pre_ok1 & (payload_version == 3'd1) & type_ok;

    // Errors that end a message before its last beat
    wire body_error = step0_error | step1_error;
    wire early_error = ((phase == PHASE_ECPRI) & ~ecpri_ok) | ((phase == PHASE_COMMON) & ~common_ok) |
                       ((phase == PHASE_BODY) & body_error);
    wire message_failed = pre_valid & early_error;

    // Phase
    always @(posedge clk) begin
        if (rst) begin
            phase <= PHASE_ECPRI;
        end else if (pre_valid) begin
            if (pre_last) begin
                phase <= PHASE_ECPRI;
            end else if (message_failed) begin
                phase <= PHASE_DROP;
            end else if (phase == PHASE_ECPRI) begin
                phase <= PHASE_COMMON;
            end else if (phase == PHASE_COMMON) begin
                phase <= PHASE_BODY;
            end
        end
    end

    // Extension count
    // rem counts the words of an extension body still to come, and rem_one and rem_two flag the values
    // 1 and 2. Every candidate and its flags are formed from the registers and the predecode beside the
    // walk, and the steps only pick one, so the count adds no arithmetic to the two-step chain.
    wire [15:0] rem_minus_one = rem - 16'd1;
    wire [15:0] rem_minus_two = rem - 16'd2;
    wire        rem_three = (rem == 16'd3);
    wire        rem_four = (rem == 16'd4);

    reg [15:0] rem_next;
    reg        rem_one_next;
    reg        rem_two_next;

    always @* begin
        if (step1_rem_step & walking) begin
            {rem_next, rem_one_next, rem_two_next} = {rem_minus_two, rem_three, rem_four};
        end else if (step1_rem_step) begin
            {rem_next, rem_one_next, rem_two_next} = {pre0_len_minus_two, pre0_len_is_three, pre0_len_is_four};
        end else if (step1_rem_load) begin
            {rem_next, rem_one_next, rem_two_next} = {pre1_len_minus_one, pre1_len_is_two, pre1_len_is_three};
        end else if (step0_rem_step) begin
            {rem_next, rem_one_next, rem_two_next} = {rem_minus_one, rem_two, rem_three};
        end else if (step0_rem_load) begin
            {rem_next, rem_one_next, rem_two_next} = {pre0_len_minus_one, pre0_len_is_two, pre0_len_is_three};
        end else begin
            {rem_next, rem_one_next, rem_two_next} = {rem, rem_one, rem_two};
        end
    end

    // Walk registers
    always @(posedge clk) begin
        if (pre_valid & (phase == PHASE_COMMON)) begin
            // The rest of the walk state is cleared too, although every role writes it before it is
            // read: gate simulation otherwise keeps the power-up X of rem, whose load logic
            // reconverges on its own output.
            rem <= 16'd0;
            rem_one <= 1'b0;
            rem_two <= 1'b0;
            last_section <= 1'b0;
            section_ef <= 1'b0;
            ext_ef <= 1'b0;
            kind <= 2'd0;
            seen_weights <= 1'b0;
            seen_rbg <= 1'b0;
            type3 <= is_type3;
            left <= section_count;
            if (is_type3) begin
                role <= ROLE_H4;
            end else if (section_count == 8'd0) begin
                role <= ROLE_TAIL;
            end else begin
                role <= ROLE_S0;
            end
        end else if (in_body) begin
            role <= step1_role;
            rem <= rem_next;
            rem_one <= rem_one_next;
            rem_two <= rem_two_next;
            left <= step1_left;
            last_section <= step1_last_section;
            section_ef <= step1_section_ef;
            ext_ef <= step1_ext_ef;
            kind <= step1_kind;
            seen_weights <= step1_seen_weights;
            seen_rbg <= step1_seen_rbg;
        end
    end

    // Marking stage: role strobes of both words, cut from the walk loop before the wide captures
    reg        mark_valid;
    reg        mark_common;
    reg [63:0] mark_data;
    reg        mark0_take_s0;
    reg        mark0_take_s1;
    reg        mark0_take_weights;
    reg        mark0_take_rbg;
    reg        mark0_take_rbg_tail;
    reg        mark0_skip;
    reg        mark0_payload;
    reg        mark0_payload_last;
    reg        mark0_section_end;
    reg        mark0_seen_weights;
    reg        mark0_seen_rbg;
    reg        mark1_take_s0;
    reg        mark1_take_s1;
    reg        mark1_take_weights;
    reg        mark1_take_rbg;
    reg        mark1_take_rbg_tail;
    reg        mark1_skip;
    reg        mark1_payload;
    reg        mark1_payload_last;
    reg        mark1_section_end;
    reg        mark1_seen_weights;
    reg        mark1_seen_rbg;
    reg        mark_beat;
    reg        mark_last;
    reg [1:0]  mark_phase;
    reg        mark_ecpri_ok;
    reg        mark_common_ok;
    reg        mark_type3;
    reg        mark_count_zero;
    reg        mark_body_error;

    always @(posedge clk) begin
        if (rst) begin
            mark_valid <= 1'b0;
            mark_common <= 1'b0;
            mark0_take_s0 <= 1'b0;
            mark0_take_s1 <= 1'b0;
            mark0_take_weights <= 1'b0;
            mark0_take_rbg <= 1'b0;
            mark0_take_rbg_tail <= 1'b0;
            mark0_skip <= 1'b0;
            mark0_payload <= 1'b0;
            mark0_payload_last <= 1'b0;
            mark0_section_end <= 1'b0;
            mark1_take_s0 <= 1'b0;
            mark1_take_s1 <= 1'b0;
            mark1_take_weights <= 1'b0;
            mark1_take_rbg <= 1'b0;
            mark1_take_rbg_tail <= 1'b0;
            mark1_skip <= 1'b0;
            mark1_payload <= 1'b0;
            mark1_payload_last <= 1'b0;
            mark1_section_end <= 1'b0;
            mark_beat <= 1'b0;
        end else begin
            mark_valid <= in_body;
            mark_common <= pre_valid & (phase == PHASE_COMMON);
            mark0_take_s0 <= step0_take_s0;
            mark0_take_s1 <= step0_take_s1;
            mark0_take_weights <= step0_take_weights;
            mark0_take_rbg <= step0_take_rbg;
            mark0_take_rbg_tail <= step0_take_rbg_tail;
            mark0_skip <= step0_skip;
            mark0_payload <= step0_payload;
            mark0_payload_last <= step0_payload_last;
            mark0_section_end <= step0_section_end;
            mark1_take_s0 <= step1_take_s0;
            mark1_take_s1 <= step1_take_s1;
            mark1_take_weights <= step1_take_weights;
            mark1_take_rbg <= step1_take_rbg;
            mark1_take_rbg_tail <= step1_take_rbg_tail;
            mark1_skip <= step1_skip;
            mark1_payload <= step1_payload;
            mark1_payload_last <= step1_payload_last;
            mark1_section_end <= step1_section_end;
            mark_beat <= pre_valid;
        end
    end

    always @(posedge clk) begin
        mark_last <= pre_last;
        mark_phase <= phase;
        mark_ecpri_ok <= ecpri_ok;
        mark_common_ok <= common_ok;
        mark_type3 <= is_type3;
        mark_count_zero <= (section_count == 8'd0);
        mark_body_error <= body_error;
        mark_data <= pre_data;
        mark0_seen_weights <= step0_seen_weights;
        mark0_seen_rbg <= step0_seen_rbg;
        mark1_seen_weights <= step1_seen_weights;
        mark1_seen_rbg <= step1_seen_rbg;
    end

    wire [31:0] data0 = mark_data[31:0];
    wire [31:0] data1 = mark_data[63:32];

    // Message outcome. The walk register role already holds the role after the marked beat.
    reg  end_message;
    reg  end_err_header;
    reg  end_err_truncated;
    reg  end_err_malformed;

    always @* begin
        end_message = 1'b0;
        end_err_header = 1'b0;
        end_err_truncated = 1'b0;
        end_err_malformed = 1'b0;
        if (mark_beat) begin
            case (mark_phase)
                PHASE_ECPRI: begin
                    end_err_header = ~mark_ecpri_ok | mark_last;
                end

                PHASE_COMMON: begin
                    if (~mark_common_ok) begin
                        end_err_header = 1'b1;
                    end else if (mark_last) begin
                        end_err_header = mark_type3;
                        end_message = ~mark_type3 & mark_count_zero;
                        end_err_truncated = ~mark_type3 & ~mark_count_zero;
                    end
                end

                PHASE_BODY: begin
                    if (mark_body_error) begin
                        end_err_malformed = 1'b1;
                    end else if (mark_last) begin
                        end_message = (role == ROLE_TAIL);
                        end_err_header = (role == ROLE_H4);
                        end_err_truncated = (role != ROLE_TAIL) & (role != ROLE_H4);
                    end
                end

                default: begin
                    end_message = 1'b0;
                end
            endcase
        end
    end

    wire mark_failed = end_err_header | end_err_truncated | end_err_malformed;

    // Message time
    always @(posedge clk) begin
        if (mark_common) begin
            par_frame <= data0[15:8];
            par_subframe <= data0[23:20];
            par_slot <= {data0[19:16], data0[31:30]};
            par_symbol <= data0[29:24];
        end
    end

    // Field groups of each word, bytes in network order
    wire [30:0] s1_fields0 = {data0[7:0], data0[15:12], data0[11:8], data0[22:16], data0[31:24]};
    wire [30:0] s1_fields1 = {data1[7:0], data1[15:12], data1[11:8], data1[22:16], data1[31:24]};
    wire [7:0]  weights_fields0 = {data0[23:20], data0[27:24]};
    wire [7:0]  weights_fields1 = {data1[23:20], data1[27:24]};
    wire [14:0] rbg_head_fields0 = {data0[22:20], data0[19:16], data0[31:24]};
    wire [14:0] rbg_head_fields1 = {data1[22:20], data1[19:16], data1[31:24]};
    wire [29:0] rbg_tail_fields0 = {data0[7:0], data0[15:8], data0[21:16], data0[31:24]};
    wire [29:0] rbg_tail_fields1 = {data1[7:0], data1[15:8], data1[21:16], data1[31:24]};

    // Fields after the first and after the second word of the beat
    wire [31:0] s0_after0 = mark0_take_s0 ? data0 : held_s0;
    wire [31:0] s0_after1 = mark1_take_s0 ? data1 : s0_after0;
    wire [30:0] s1_after0 = mark0_take_s1 ? s1_fields0 : held_s1;
    wire [30:0] s1_after1 = mark1_take_s1 ? s1_fields1 : s1_after0;
    wire [7:0]  weights_after0 = mark0_take_weights ? weights_fields0 : held_weights;
    wire [7:0]  weights_after1 = mark1_take_weights ? weights_fields1 : weights_after0;
    wire [14:0] rbg_head_after0 = mark0_take_rbg ? rbg_head_fields0 : held_rbg_head;
    wire [14:0] rbg_head_after1 = mark1_take_rbg ? rbg_head_fields1 : rbg_head_after0;
    wire [29:0] rbg_tail_after0 = mark0_take_rbg_tail ? rbg_tail_fields0 : held_rbg_tail;
    wire [29:0] rbg_tail_after1 = mark1_take_rbg_tail ? rbg_tail_fields1 : rbg_tail_after0;

    always @(posedge clk) begin
        if (mark_valid) begin
            held_s0 <= s0_after1;
            held_s1 <= s1_after1;
            held_weights <= weights_after1;
            held_rbg_head <= rbg_head_after1;
            held_rbg_tail <= rbg_tail_after1;
        end
    end

    // Section events
    // At most one section end or weight header falls in a beat, because a section with its weight header
    // spans more than two words. A new section can start in the word after an end.
    wire event0 = mark0_section_end | mark0_take_weights;
    wire event1 = mark1_section_end | mark1_take_weights;

    reg [31:0] event_s0;
    reg [30:0] event_s1;
    reg [7:0]  event_weights;
    reg [14:0] event_rbg_head;
    reg [29:0] event_rbg_tail;

    always @(posedge clk) begin
        if (rst) begin
            par_section_start <= 1'b0;
            par_start_after_end <= 1'b0;
            par_section_end <= 1'b0;
            par_weights_header <= 1'b0;
        end else begin
            par_section_start <= mark0_take_s0 | mark1_take_s0;
            par_start_after_end <= mark0_section_end & mark1_take_s0;
            par_section_end <= mark0_section_end | mark1_section_end;
            par_weights_header <= mark0_take_weights | mark1_take_weights;
        end
    end

    always @(posedge clk) begin
        if (event0) begin
            event_s0 <= s0_after0;
            event_s1 <= s1_after0;
            event_weights <= weights_after0;
            event_rbg_head <= rbg_head_after0;
            event_rbg_tail <= rbg_tail_after0;
            par_has_weights <= mark0_seen_weights;
            par_has_rbg <= mark0_seen_rbg;
        end else if (event1) begin
            event_s0 <= s0_after1;
            event_s1 <= s1_after1;
            event_weights <= weights_after1;
            event_rbg_head <= rbg_head_after1;
            event_rbg_tail <= rbg_tail_after1;
            par_has_weights <= mark1_seen_weights;
            par_has_rbg <= mark1_seen_rbg;
        end
    end

    assign par_section_id = {event_s0[7:0], event_s0[15:12]};
    assign par_rb = event_s0[11];
    assign par_sym_inc = event_s0[10];
    assign par_start_prb = {event_s0[9:8], event_s0[23:16]};
    assign par_num_prb = event_s0[31:24];
    assign par_re_mask = event_s1[30:19];
    assign par_num_symbol = event_s1[18:15];
    assign par_beam = event_s1[14:0];
    assign par_wt_width = event_weights[7:4];
    assign par_wt_exponent = event_weights[3:0];
    assign par_rbg_code = event_rbg_head[14:12];
    assign par_rbg_mask = {event_rbg_head[11:0], event_rbg_tail[29:14]};
    assign par_symbol_mask = event_rbg_tail[13:0];

    // Weight payload
    // With the extension header in the first word, the payload starts in the second word and every output
    // beat joins the second word of one beat with the first word of the next (odd mode).
    wire odd_now = mark0_take_weights | weight_odd;
    wire beat_out = odd_now ? mark0_payload : (mark0_payload & mark1_payload);
    wire beat_last = odd_now ? mark0_payload_last : mark1_payload_last;
    wire load_starts = mark0_take_weights | mark1_take_weights;
    wire load_open = load_busy | load_starts;
    wire load_done = beat_out & beat_last;
    wire load_abort = load_open & ~load_done & mark_failed;

    always @(posedge clk) begin
        if (mark1_payload & odd_now) begin
            carry <= data1;
        end
    end

    always @(posedge clk) begin
        if (rst) begin
            weight_odd <= 1'b0;
            weight_first <= 1'b0;
            load_busy <= 1'b0;
        end else begin
            if (mark0_take_weights) begin
                weight_odd <= 1'b1;
            end else if (mark1_take_weights) begin
                weight_odd <= 1'b0;
            end

            if (load_starts) begin
                weight_first <= 1'b1;
            end else if (beat_out) begin
                weight_first <= 1'b0;
            end

            load_busy <= load_open & ~load_done & ~load_abort;
        end
    end

    always @(posedge clk) begin
        if (rst) begin
            par_wt_valid <= 1'b0;
            par_wt_first <= 1'b0;
            par_wt_last <= 1'b0;
            par_wt_abort <= 1'b0;
        end else begin
            par_wt_valid <= beat_out;
            par_wt_first <= beat_out & weight_first;
            par_wt_last <= load_done;
            par_wt_abort <= load_abort;
        end
    end

    always @(posedge clk) begin
        if (beat_out) begin
            par_wt_data <= odd_now ? {data0, carry} : {data1, data0};
        end
    end

    // Counter events
    always @(posedge clk) begin
        if (rst) begin
            evt_message <= 1'b0;
            evt_err_header <= 1'b0;
            evt_err_truncated <= 1'b0;
            evt_err_malformed <= 1'b0;
            evt_ext_skipped <= 2'd0;
        end else begin
            evt_message <= end_message;
            evt_err_header <= end_err_header;
            evt_err_truncated <= end_err_truncated;
            evt_err_malformed <= end_err_malformed;
            evt_ext_skipped <= {1'b0, mark0_skip} + {1'b0, mark1_skip};
        end
    end

endmodule
