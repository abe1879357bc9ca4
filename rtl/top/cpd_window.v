// Window checker: air time, admission, loaded bits, credits and the broadcast bus
// The strobe is compared field by field with the air time and with the next O-RAN slot, so its step is known
// one cycle after the input register. The binary slot counts that admission needs follow each step by
// increment and are recomputed from the fields in three cycles after a jump. Section events pass one
// register stage, are compared with the air time in the next cycle and decided in the one after. Events and
// strobes are ordered where they read the air registers: an event that reads them in the cycle a strobe is
// classified comes before that strobe, and leaves in the same cycle as the strobe or earlier.
module cpd_window (
    input  wire        clk,
    input  wire        rst,
    input  wire        sym_valid,
    input  wire [21:0] sym_time,
    input  wire [2:0]  mu,
    input  wire [7:0]  sts_credit,
    input  wire [7:0]  sts_ready,

    input  wire [7:0]  par_frame,
    input  wire [3:0]  par_subframe,
    input  wire [5:0]  par_slot,
    input  wire [5:0]  par_symbol,
    input  wire        par_section_start,
    input  wire        par_start_after_end,
    input  wire        par_section_end,
    input  wire        par_weights_header,
    input  wire [11:0] par_section_id,
    input  wire        par_rb,
    input  wire        par_sym_inc,
    input  wire [9:0]  par_start_prb,
    input  wire [7:0]  par_num_prb,
    input  wire [11:0] par_re_mask,
    input  wire [3:0]  par_num_symbol,
    input  wire [14:0] par_beam,
    input  wire        par_has_weights,
    input  wire        par_has_rbg,
    input  wire [2:0]  par_rbg_code,
    input  wire [27:0] par_rbg_mask,
    input  wire [13:0] par_symbol_mask,
    input  wire [3:0]  par_wt_width,
    input  wire [3:0]  par_wt_exponent,
    input  wire        par_wt_valid,
    input  wire [63:0] par_wt_data,
    input  wire        par_wt_first,
    input  wire        par_wt_last,
    input  wire        par_wt_abort,

    output reg         dist_sym_valid,
    output reg         dist_sym_clear,
    output reg  [1:0]  dist_sym_retire,
    output reg  [1:0]  dist_sym_slot,
    output reg  [3:0]  dist_sym_symbol,
    output reg         dist_desc_valid,
    output reg  [11:0] dist_desc_section,
    output reg  [5:0]  dist_desc_beam,
    output reg  [1:0]  dist_desc_slot,
    output reg  [3:0]  dist_desc_symbol,
    output reg  [3:0]  dist_desc_num_symbol,
    output reg  [13:0] dist_desc_symbol_mask,
    output reg  [8:0]  dist_desc_start_prb,
    output reg  [8:0]  dist_desc_num_prb,
    output reg  [11:0] dist_desc_re_mask,
    output reg         dist_desc_rbg_en,
    output reg  [4:0]  dist_desc_rbg_size,
    output reg  [27:0] dist_desc_rbg_mask,
    output reg         dist_wt_valid,
    output reg  [63:0] dist_wt_data,
    output reg         dist_wt_first,
    output reg         dist_wt_last,
    output reg         dist_wt_abort,
    output reg  [5:0]  dist_wt_beam,
    output reg         dist_wt_table,
    output reg  [4:0]  dist_wt_width,
    output reg  [3:0]  dist_wt_exponent,

    output reg         evt_section,
    output reg         evt_rej_late,
    output reg         evt_rej_window,
    output reg         evt_rej_weights_late,
    output reg         evt_rej_beam_reloaded,
    output reg         evt_rej_no_weights,
    output reg         evt_rej_unsupported,
    output reg         evt_rej_no_entry,
    output reg         evt_timing_error,
    output reg         evt_weight_load,

    output wire        air_known,
    output wire [15:0] air_slot,
    output wire [3:0]  air_symbol,
    output wire        all_ready
);

    `include "cpd_params.vh"

    // Credit counts hold 0 to DESC_DEPTH, and DESC_DEPTH stays within 16 to 32.
    localparam CREDIT_BITS = 6;
    localparam [CREDIT_BITS-1:0] CREDIT_FULL = DESC_DEPTH;

    // Slots per frame cycle (2560 << mu) and half of it
    function [15:0] cycle_slots;
        input [2:0] shift;
        begin
            cycle_slots = 16'd2560 << shift;
        end
    endfunction

    function [15:0] half_slots;
        input [2:0] shift;
        begin
            half_slots = 16'd1280 << shift;
        end
    endfunction

    // Strobe input register
    reg        strobe_valid;
    reg [21:0] strobe_time;

    always @(posedge clk) begin
        if (rst) begin
            strobe_valid <= 1'b0;
        end else begin
            strobe_valid <= sym_valid;
        end
    end

    always @(posedge clk) begin
        strobe_time <= sym_time;
    end

    // Air time
    reg        air_set;
    reg [2:0]  air_mu;
    reg [7:0]  air_frame;
    reg [3:0]  air_subframe;
    reg [5:0]  air_slot_id;
    reg [3:0]  air_symbol_id;
    reg [7:0]  next_frame;
    reg [3:0]  next_subframe;
    reg [5:0]  next_slot_id;
    reg [1:0]  settle;
    reg [15:0] air_count;
    reg [15:0] air_count_next;
    reg [15:0] air_count_half;
    reg        air_front_whole;

    // Strobe classification
    wire [2:0] mu_new = (mu > 3'd4) ? 3'd4 : mu;
    wire [7:0] strobe_frame = strobe_time[21:14];
    wire [3:0] strobe_subframe = strobe_time[13:10];
    wire [5:0] strobe_slot = strobe_time[9:4];
    wire [3:0] strobe_symbol = strobe_time[3:0];

    wire       subframe_ok = (strobe_subframe < 4'd10);
    wire       slot_ok = ((strobe_slot >> mu_new) == 6'd0);
    wire       strobe_fields_ok = subframe_ok & slot_ok & (strobe_symbol < 4'd14);
    wire       fresh = ~air_set | (mu_new != air_mu);
    wire [17:0] strobe_fields = {strobe_frame, strobe_subframe, strobe_slot};
    wire        same_slot = (strobe_fields == {air_frame, air_subframe, air_slot_id});
    wire        following_slot = (strobe_fields == {next_frame, next_subframe, next_slot_id});
    wire [3:0] step_same = strobe_symbol - air_symbol_id;
    wire [3:0] step_following = strobe_symbol + (4'd14 - air_symbol_id);
    wire       repeated = ~fresh & same_slot & (step_same == 4'd0);
    wire       forward_same = ~fresh & same_slot & (strobe_symbol > air_symbol_id) & (step_same <= 4'd3);
    wire       late_in_slot = (air_symbol_id >= 4'd11) & (strobe_symbol <= 4'd2);
    wire       forward_next = ~fresh & following_slot & late_in_slot & (step_following <= 4'd3);
    // A weight load judged since the last strobe may still be on its way to the tables. A step of 2 or 3
    // into the next O-RAN slot would make its table the air table before it is written, and its beam is
    // already marked loaded, so such a strobe is taken as a jump.
    wire       stranded;
    wire       jump = (~forward_same & ~forward_next) | stranded;
    wire       accept = strobe_valid & strobe_fields_ok & ~repeated;
    wire [1:0] step = forward_same ? step_same[1:0] : step_following[1:0];

    // Low bits of the new slot count, (frame * 10 + subframe) * 2^mu + slot
    reg  [1:0] strobe_count_low;

    always @* begin
        case (mu_new)
            3'd0: strobe_count_low = {strobe_frame[0] ^ strobe_subframe[1], strobe_subframe[0]};
            3'd1: strobe_count_low = {strobe_subframe[0], strobe_slot[0]};
            default: strobe_count_low = strobe_slot[1:0];
        endcase
    end

    // A repeated strobe rewrites the same fields, so the field registers need not wait for the step.
    wire       take_fields = strobe_valid & strobe_fields_ok;

    // Fields of the O-RAN slot after the strobe's
    wire [5:0] slot_limit = 6'd1 << mu_new;
    wire       slot_wrap = ((strobe_slot + 6'd1) == slot_limit);
    wire       subframe_wrap = slot_wrap & (strobe_subframe == 4'd9);

    always @(posedge clk) begin
        if (rst) begin
            air_set <= 1'b0;
            air_mu <= 3'd0;
            air_frame <= 8'd0;
            air_subframe <= 4'd0;
            air_slot_id <= 6'd0;
            air_symbol_id <= 4'd0;
            next_frame <= 8'd0;
            next_subframe <= 4'd0;
            next_slot_id <= 6'd0;
        end else if (take_fields) begin
            air_set <= 1'b1;
            air_mu <= mu_new;
            air_frame <= strobe_frame;
            air_subframe <= strobe_subframe;
            air_slot_id <= strobe_slot;
            air_symbol_id <= strobe_symbol;
            next_slot_id <= slot_wrap ? 6'd0 : strobe_slot + 6'd1;
            if (slot_wrap) begin
                next_subframe <= (strobe_subframe == 4'd9) ? 4'd0 : strobe_subframe + 4'd1;
            end else begin
                next_subframe <= strobe_subframe;
            end
            next_frame <= subframe_wrap ? strobe_frame + 8'd1 : strobe_frame;
        end
    end

    // Slot counts recomputed from the fields after a jump
    reg [11:0] slow_base;
    reg [15:0] slow_count;

    always @(posedge clk) begin
        slow_base <= {air_frame, 3'b000} + {3'b000, air_frame, 1'b0} + {8'd0, air_subframe};
        slow_count <= ({4'd0, slow_base} << air_mu) | {10'd0, air_slot_id};
    end

    wire [15:0] cycle_now = cycle_slots(air_mu);
    wire [15:0] half_now = half_slots(air_mu);
    wire [15:0] slow_next = (slow_count == cycle_now - 16'd1) ? 16'd0 : slow_count + 16'd1;
    wire [15:0] slow_half = (slow_count >= half_now) ? slow_count - half_now : slow_count + half_now;
    wire [15:0] step_next = (air_count_next == cycle_now - 16'd1) ? 16'd0 : air_count_next + 16'd1;
    wire [15:0] step_half = (air_count_half == cycle_now - 16'd1) ? 16'd0 : air_count_half + 16'd1;

    // A jump, or any strobe while the counts settle, restarts the three-cycle recomputation.
    wire restart = accept & (jump | (settle != 2'd0));

    always @(posedge clk) begin
        if (rst) begin
            settle <= 2'd0;
        end else if (restart) begin
            settle <= 2'd3;
        end else if (settle != 2'd0) begin
            settle <= settle - 2'd1;
        end
    end

    always @(posedge clk) begin
        if (rst) begin
            air_count <= 16'd0;
            air_count_next <= 16'd0;
            air_count_half <= 16'd0;
            air_front_whole <= 1'b0;
        end else if (settle == 2'd1 & ~restart) begin
            air_count <= slow_count;
            air_count_next <= slow_next;
            air_count_half <= slow_half;
            air_front_whole <= (slow_count < half_now);
        end else if (accept & forward_next & (settle == 2'd0)) begin
            air_count <= air_count_next;
            air_count_next <= step_next;
            air_count_half <= step_half;
            air_front_whole <= (air_count_next < half_now);
        end
    end

    wire air_ready = air_set & (settle == 2'd0);

    // Strobe stage 2 and broadcast
    reg       strobe2_valid;
    reg       strobe2_clear;
    reg       strobe2_new_slot;
    reg [1:0] strobe2_retire;
    reg [1:0] strobe2_count_low;
    reg [3:0] strobe2_symbol;

    always @(posedge clk) begin
        if (rst) begin
            strobe2_valid <= 1'b0;
            strobe2_clear <= 1'b0;
            strobe2_new_slot <= 1'b0;
            evt_timing_error <= 1'b0;
        end else begin
            strobe2_valid <= accept;
            strobe2_clear <= accept & jump;
            strobe2_new_slot <= accept & forward_next;
            evt_timing_error <= strobe_valid & (~strobe_fields_ok | (~repeated & jump & air_set));
        end
    end

    always @(posedge clk) begin
        strobe2_retire <= jump ? 2'd0 : step;
        strobe2_count_low <= strobe_count_low;
        strobe2_symbol <= strobe_symbol;
    end

    always @(posedge clk) begin
        if (rst) begin
            dist_sym_valid <= 1'b0;
            dist_sym_clear <= 1'b0;
            dist_sym_retire <= 2'd0;
            dist_sym_slot <= 2'd0;
            dist_sym_symbol <= 4'd0;
        end else begin
            dist_sym_valid <= strobe2_valid;
            dist_sym_clear <= strobe2_clear;
            if (strobe2_valid) begin
                dist_sym_retire <= strobe2_retire;
                dist_sym_slot <= strobe2_count_low;
                dist_sym_symbol <= strobe2_symbol;
            end
        end
    end

    // Loaded bits of the table that the new O-RAN slot frees, or of both after a jump, are cleared one cycle
    // after the strobe stage. Events in between see them cleared through this mask.
    wire [1:0] clear_tables;
    assign clear_tables[0] = strobe2_clear | (strobe2_new_slot & strobe2_count_low[0]);
    assign clear_tables[1] = strobe2_clear | (strobe2_new_slot & ~strobe2_count_low[0]);
    wire       kill_load = strobe2_clear | strobe2_new_slot;

    // Section time: slot count of the message, two stages
    reg [11:0] base_count;
    reg [5:0]  base_slot;
    reg        base_subframe_ok;
    reg [15:0] section_count;
    reg [2:0]  section_mu;
    reg        section_time_ok;

    // Before the first strobe the slot id is checked against CONTROL.mu.
    wire [2:0] section_shift = air_set ? air_mu : mu_new;

    always @(posedge clk) begin
        base_count <= {par_frame, 3'b000} + {3'b000, par_frame, 1'b0} + {8'd0, par_subframe};
        base_slot <= par_slot;
        base_subframe_ok <= (par_subframe < 4'd10);
        section_count <= ({4'd0, base_count} << section_shift) | {10'd0, base_slot};
        section_mu <= section_shift;
        section_time_ok <= base_subframe_ok & ((base_slot >> section_shift) == 6'd0);
    end

    // Section stage 1: event register and rule 1
    reg        event_end;
    reg        event_header;
    reg        event_start;
    reg        event_start_after_end;
    reg        event_weights;
    reg        event_fields_ok;
    reg [11:0] event_section;
    reg [5:0]  event_beam;
    reg [3:0]  event_symbol;
    reg [3:0]  event_num_symbol;
    reg [13:0] event_symbol_mask;
    reg [8:0]  event_start_prb;
    reg [8:0]  event_num_prb;
    reg [11:0] event_re_mask;
    reg        event_rbg_en;
    reg [4:0]  event_rbg_size;
    reg [27:0] event_rbg_mask;
    reg [4:0]  event_width;
    reg [3:0]  event_exponent;

    wire [9:0] prb_end = par_start_prb + {2'b00, par_num_prb};
    wire [8:0] prb_rest = 9'd273 - par_start_prb[8:0];
    wire [4:0] symbol_end = {1'b0, par_symbol[3:0]} + {1'b0, par_num_symbol};
    wire       beam_ok = (par_beam[14:6] == 9'd0);
    wire       prb_ok = (par_start_prb < 10'd273) & ((par_num_prb == 8'd0) | (prb_end <= 10'd273));
    wire       count_ok = (par_num_symbol != 4'd0) & (par_num_symbol <= 4'd14) & (symbol_end <= 5'd14);

    // Symbols of extension 6: every symbolMask bit (bit n is symbol n of the slot)
    reg  [13:0] rbg_symbols;
    reg  [3:0]  rbg_first;
    integer     first_index;

    always @* begin
        rbg_first = 4'd0;
        for (first_index = 13; first_index >= 0; first_index = first_index - 1) begin
            rbg_symbols[first_index] = par_symbol_mask[first_index];
            if (rbg_symbols[first_index])
                rbg_first = first_index[3:0];
        end
    end

    // With extension 6, numSymbol is not used. A weight header met before extension 6 skips the numSymbol
    // checks, because the extension may still follow. The section's end decides, and weights sent for a
    // section that then fails go to a beam that nothing reads.
    wire       rbg_any = |rbg_symbols;
    wire       span_ok = par_has_rbg ? rbg_any : (count_ok | par_weights_header);
    wire       symbol_ok = (par_symbol < 6'd14) & span_ok;
    wire       flags_ok = ~par_rb & ~par_sym_inc;

    reg  [4:0] rbg_size;

    always @* begin
        case (par_rbg_code)
            3'd1: rbg_size = 5'd1;
            3'd2: rbg_size = 5'd2;
            3'd3: rbg_size = 5'd3;
            3'd4: rbg_size = 5'd4;
            3'd5: rbg_size = 5'd6;
            3'd6: rbg_size = 5'd8;
            default: rbg_size = 5'd16;
        endcase
    end

    always @(posedge clk) begin
        if (rst) begin
            event_end <= 1'b0;
            event_header <= 1'b0;
            event_start <= 1'b0;
            event_start_after_end <= 1'b0;
        end else begin
            event_end <= par_section_end;
            event_header <= par_weights_header;
            event_start <= par_section_start;
            event_start_after_end <= par_start_after_end;
        end
    end

    always @(posedge clk) begin
        event_weights <= par_has_weights;
        event_fields_ok <= beam_ok & prb_ok & symbol_ok & flags_ok;
        event_section <= par_section_id;
        event_beam <= par_beam[5:0];
        event_symbol <= par_has_rbg ? rbg_first : par_symbol[3:0];
        event_num_symbol <= par_num_symbol;
        event_symbol_mask <= par_has_rbg ? rbg_symbols : 14'h3FFF;
        event_start_prb <= par_start_prb[8:0];
        event_num_prb <= (par_num_prb == 8'd0) ? prb_rest : {1'b0, par_num_prb};
        event_re_mask <= par_re_mask;
        event_rbg_en <= par_has_rbg;
        event_rbg_size <= par_has_rbg ? rbg_size : 5'd0;
        event_rbg_mask <= par_has_rbg ? par_rbg_mask : 28'd0;
        event_width <= (par_wt_width == 4'd0) ? 5'd16 : {1'b0, par_wt_width};
        event_exponent <= par_wt_exponent;
    end

    // Section stage 2: compare with the air time
    reg        section_jumped;
    reg        boundary_passed;
    reg        header_unready;
    reg        header_passed;
    reg [63:0] loaded_table0;
    reg [63:0] loaded_table1;

    reg        judge_end;
    reg        judge_header;
    reg        judge_rule1;
    reg        judge_rule2;
    reg        judge_rule3;
    reg        judge_rule4;
    reg        judge_rule5;
    reg        judge_rule6;
    reg        judge_weights;
    reg        judge_table;
    reg [1:0]  judge_count_low;
    reg [3:0]  judge_symbol;
    reg [11:0] judge_section;
    reg [5:0]  judge_beam;
    reg [3:0]  judge_num_symbol;
    reg [13:0] judge_symbol_mask;
    reg [8:0]  judge_start_prb;
    reg [8:0]  judge_num_prb;
    reg [11:0] judge_re_mask;
    reg        judge_rbg_en;
    reg [4:0]  judge_rbg_size;
    reg [27:0] judge_rbg_mask;
    reg [4:0]  judge_width;
    reg [3:0]  judge_exponent;

    wire       with_weights = event_header | event_weights;
    wire       section_table = section_count[0];

    // Rule 2: the first symbol is at least three ahead of the air and less than half a frame cycle ahead.
    // In slot counts that is the same slot three symbols on, the next slot unless the air is late in its
    // slot, any slot in the front half, or exactly half a cycle on with a lower symbol.
    wire       same_as_air = (section_count == air_count);
    wire       next_to_air = (section_count == air_count_next);
    wire       half_from_air = (section_count == air_count_half);
    wire       at_or_after_air = (section_count >= air_count);
    wire       before_half = (section_count < air_count_half);
    wire       front_half = air_front_whole ? (at_or_after_air & before_half) : (at_or_after_air | before_half);
    wire [4:0] air_symbol_plus3 = {1'b0, air_symbol_id} + 5'd3;
    wire [4:0] section_symbol_plus11 = {1'b0, event_symbol} + 5'd11;
    wire       ahead_in_slot = same_as_air & ({1'b0, event_symbol} >= air_symbol_plus3);
    wire       ahead_next = next_to_air & (section_symbol_plus11 >= {1'b0, air_symbol_id});
    wire       ahead_far = front_half & ~same_as_air & ~next_to_air;
    wire       ahead_half = half_from_air & (event_symbol < air_symbol_id);
    wire       jumped_now = section_jumped & ~(event_start & ~event_start_after_end);
    wire       time_known = air_ready & (section_mu == air_mu);
    wire       header_late = event_end & header_unready;
    wire       ahead = ahead_in_slot | ahead_next | ahead_far | ahead_half;

    // A weight header met before extension 6 is judged from startSymbolId, which can be later than the
    // set's first symbol allows. Its end must not pass rule 2 where the header failed it, or the loaded
    // bit would be set for weights that never left.
    reg        header_ahead;
    wire       rule2_final;
    wire       header_was_ahead = judge_header ? rule2_final : header_ahead;
    wire       weights_ahead = ~(event_end & event_weights) | header_was_ahead;

    // A section whose weights met an O-RAN slot boundary after their header is dropped as weights late even
    // where the air has since passed its first symbol, so rules 2 and 3 let it through to rule 4.
    wire       load_cut = event_end & event_weights & boundary_passed & header_passed & ~jumped_now;
    wire       rule2 = load_cut | (time_known & ~jumped_now & ~header_late & ahead & weights_ahead);

    // Rule 3 and rule 4
    wire       rule3 = load_cut | same_as_air | next_to_air;
    wire       rule4 = ~with_weights | (next_to_air & (air_symbol_id != 4'd13) & (event_header | ~boundary_passed));

    // Rules 5 and 6 read the loaded bit, with the set decided one stage ahead and the pending clear.
    wire       loaded_stored = section_table ? loaded_table1[event_beam] : loaded_table0[event_beam];
    wire       set_loaded;
    wire       loaded_ahead = set_loaded & (judge_table == section_table) & (judge_beam == event_beam);
    wire       loaded_now = (loaded_stored | loaded_ahead) & ~clear_tables[section_table];
    wire       rule5 = ~with_weights | ~loaded_now;
    wire       rule6 = with_weights | loaded_now;

    always @(posedge clk) begin
        if (rst) begin
            judge_end <= 1'b0;
            judge_header <= 1'b0;
        end else begin
            judge_end <= event_end;
            judge_header <= event_header;
        end
    end

    // Last symbol of extension 6, as a span from the first
    reg  [3:0] rbg_last;
    integer    last_index;

    always @* begin
        rbg_last = 4'd0;
        for (last_index = 0; last_index < 14; last_index = last_index + 1) begin
            if (event_symbol_mask[last_index])
                rbg_last = last_index[3:0];
        end
    end

    wire [3:0] rbg_span = rbg_last - event_symbol + 4'd1;

    always @(posedge clk) begin
        judge_rule1 <= event_fields_ok & section_time_ok;
        judge_rule2 <= rule2;
        judge_rule3 <= rule3;
        judge_rule4 <= rule4;
        judge_rule5 <= rule5;
        judge_rule6 <= rule6;
        judge_weights <= with_weights;
        judge_table <= section_table;
        judge_count_low <= section_count[1:0];
        judge_symbol <= event_symbol;
        judge_section <= event_section;
        judge_beam <= event_beam;
        judge_num_symbol <= event_rbg_en ? rbg_span : event_num_symbol;
        judge_symbol_mask <= event_symbol_mask;
        judge_start_prb <= event_start_prb;
        judge_num_prb <= event_num_prb;
        judge_re_mask <= event_re_mask;
        judge_rbg_en <= event_rbg_en;
        judge_rbg_size <= event_rbg_size;
        judge_rbg_mask <= event_rbg_mask;
        judge_width <= event_width;
        judge_exponent <= event_exponent;
    end

    // Section flags, set by strobes ahead of the clears by events of the same cycle. A weight header met
    // while the air time settles sends no weights, so its section is late at the end as well.
    always @(posedge clk) begin
        if (rst) begin
            section_jumped <= 1'b0;
            boundary_passed <= 1'b0;
            header_unready <= 1'b0;
        end else begin
            if (event_header) begin
                header_unready <= ~time_known;
            end else if (event_start) begin
                header_unready <= 1'b0;
            end

            if (accept & jump) begin
                section_jumped <= 1'b1;
            end else if (event_start) begin
                section_jumped <= 1'b0;
            end

            if (accept & (jump | forward_next)) begin
                boundary_passed <= 1'b1;
            end else if (event_header) begin
                boundary_passed <= 1'b0;
            end
        end
    end

    // Section stage 3: decision, credits and loaded bits
    reg [CREDIT_BITS-1:0] credit [0:7];
    reg [7:0]             credit_left;

    // A section judged in the cycle that a jump is classified would leave together with the clear. It is
    // dropped as late instead, so a descriptor never shares a cycle with dist_sym_clear.
    assign rule2_final = judge_rule2 & ~strobe2_clear;
    wire rules_to_5 = judge_rule1 & rule2_final & judge_rule3 & judge_rule4 & judge_rule5;
    wire entry_free = (&credit_left) & (&sts_ready);
    wire admit = judge_end & rules_to_5 & judge_rule6 & entry_free;
    wire forward = judge_header & rules_to_5;
    assign set_loaded = judge_end & judge_weights & rules_to_5;

    reg        load_since_strobe;

    always @(posedge clk) begin
        if (rst) begin
            load_since_strobe <= 1'b0;
        end else if (accept) begin
            load_since_strobe <= 1'b0;
        end else if (set_loaded) begin
            load_since_strobe <= 1'b1;
        end
    end

    assign stranded = forward_next & (step_following != 4'd1) & (load_since_strobe | set_loaded);

    always @(posedge clk) begin
        if (rst) begin
            header_ahead <= 1'b0;
        end else if (judge_header) begin
            header_ahead <= rule2_final;
        end
    end

    always @(posedge clk) begin
        if (rst) begin
            header_passed <= 1'b0;
        end else if (forward) begin
            header_passed <= 1'b1;
        end else if (event_start) begin
            header_passed <= 1'b0;
        end
    end

    always @(posedge clk) begin
        if (rst) begin
            evt_section <= 1'b0;
            evt_rej_unsupported <= 1'b0;
            evt_rej_late <= 1'b0;
            evt_rej_window <= 1'b0;
            evt_rej_weights_late <= 1'b0;
            evt_rej_beam_reloaded <= 1'b0;
            evt_rej_no_weights <= 1'b0;
            evt_rej_no_entry <= 1'b0;
            evt_weight_load <= 1'b0;
        end else begin
            evt_section <= admit;
            evt_rej_unsupported <= judge_end & ~judge_rule1;
            evt_rej_late <= judge_end & judge_rule1 & ~rule2_final;
            evt_rej_window <= judge_end & judge_rule1 & rule2_final & ~judge_rule3;
            evt_rej_weights_late <= judge_end & judge_rule1 & rule2_final & judge_rule3 & ~judge_rule4;
            evt_rej_beam_reloaded <= judge_end & judge_rule1 & rule2_final & judge_rule3 & judge_rule4 & ~judge_rule5;
            evt_rej_no_weights <= judge_end & rules_to_5 & ~judge_rule6;
            evt_rej_no_entry <= judge_end & rules_to_5 & judge_rule6 & ~entry_free;
            evt_weight_load <= set_loaded;
        end
    end

    // Credits
    integer index;

    always @(posedge clk) begin
        for (index = 0; index < 8; index = index + 1) begin
            if (rst) begin
                credit[index] <= CREDIT_FULL;
                credit_left[index] <= 1'b1;
            end else if (admit & ~sts_credit[index]) begin
                credit[index] <= credit[index] - 1'b1;
                credit_left[index] <= (credit[index] != 1);
            end else if (~admit & sts_credit[index]) begin
                credit[index] <= credit[index] + 1'b1;
                credit_left[index] <= 1'b1;
            end
        end
    end

    // Loaded bits
    always @(posedge clk) begin
        if (rst) begin
            loaded_table0 <= 64'd0;
            loaded_table1 <= 64'd0;
        end else begin
            if (clear_tables[0]) begin
                loaded_table0 <= 64'd0;
            end else if (set_loaded & ~judge_table) begin
                loaded_table0[judge_beam] <= 1'b1;
            end

            if (clear_tables[1]) begin
                loaded_table1 <= 64'd0;
            end else if (set_loaded & judge_table) begin
                loaded_table1[judge_beam] <= 1'b1;
            end
        end
    end

    // Descriptor fields follow every judged end and count only with the valid bit, which keeps the admission
    // decision off their enables.
    always @(posedge clk) begin
        if (rst) begin
            dist_desc_valid <= 1'b0;
        end else begin
            dist_desc_valid <= admit;
        end
    end

    always @(posedge clk) begin
        if (rst) begin
            dist_desc_section <= 12'd0;
            dist_desc_beam <= 6'd0;
            dist_desc_slot <= 2'd0;
            dist_desc_symbol <= 4'd0;
            dist_desc_num_symbol <= 4'd0;
            dist_desc_symbol_mask <= 14'd0;
            dist_desc_start_prb <= 9'd0;
            dist_desc_num_prb <= 9'd0;
            dist_desc_re_mask <= 12'd0;
            dist_desc_rbg_en <= 1'b0;
            dist_desc_rbg_size <= 5'd0;
            dist_desc_rbg_mask <= 28'd0;
        end else if (judge_end) begin
            dist_desc_section <= judge_section;
            dist_desc_beam <= judge_beam;
            dist_desc_slot <= judge_count_low;
            dist_desc_symbol <= judge_symbol;
            dist_desc_num_symbol <= judge_num_symbol;
            dist_desc_symbol_mask <= judge_symbol_mask;
            dist_desc_start_prb <= judge_start_prb;
            dist_desc_num_prb <= judge_num_prb;
            dist_desc_re_mask <= judge_re_mask;
            dist_desc_rbg_en <= judge_rbg_en;
            dist_desc_rbg_size <= judge_rbg_size;
            dist_desc_rbg_mask <= judge_rbg_mask;
        end
    end

    // Weight payload: two register stages to meet the header's decision
    reg        payload1_valid;
    reg        payload1_first;
    reg        payload1_last;
    reg        payload1_abort;
    reg [63:0] payload1_data;
    reg        payload2_valid;
    reg        payload2_first;
    reg        payload2_last;
    reg        payload2_abort;
    reg [63:0] payload2_data;
    reg        load_on;

    always @(posedge clk) begin
        if (rst) begin
            payload1_valid <= 1'b0;
            payload1_first <= 1'b0;
            payload1_last <= 1'b0;
            payload1_abort <= 1'b0;
            payload2_valid <= 1'b0;
            payload2_first <= 1'b0;
            payload2_last <= 1'b0;
            payload2_abort <= 1'b0;
        end else begin
            payload1_valid <= par_wt_valid;
            payload1_first <= par_wt_first;
            payload1_last <= par_wt_last;
            payload1_abort <= par_wt_abort;
            payload2_valid <= payload1_valid;
            payload2_first <= payload1_first;
            payload2_last <= payload1_last;
            payload2_abort <= payload1_abort;
        end
    end

    always @(posedge clk) begin
        payload1_data <= par_wt_data;
        payload2_data <= payload1_data;
    end

    // A load runs from a forwarded header to its last beat. A strobe into a new O-RAN slot or a jump ends it,
    // and so does a parser error, each with an abort. A message that ends in its header's beat brings the
    // parser's abort in the cycle of the decision, so that load never starts.
    wire load_live = load_on & ~kill_load & ~payload2_abort;
    wire beat_out = load_live & payload2_valid;
    wire load_end = load_on & (kill_load | payload2_abort);

    always @(posedge clk) begin
        if (rst) begin
            load_on <= 1'b0;
        end else begin
            if (forward & ~kill_load & ~payload2_abort) begin
                load_on <= 1'b1;
            end else if (load_end | (beat_out & payload2_last)) begin
                load_on <= 1'b0;
            end
        end
    end

    always @(posedge clk) begin
        if (rst) begin
            dist_wt_valid <= 1'b0;
            dist_wt_first <= 1'b0;
            dist_wt_last <= 1'b0;
            dist_wt_abort <= 1'b0;
        end else begin
            dist_wt_valid <= beat_out;
            dist_wt_first <= beat_out & payload2_first;
            dist_wt_last <= beat_out & payload2_last;
            dist_wt_abort <= load_end;
        end
    end

    always @(posedge clk) begin
        if (rst) begin
            dist_wt_data <= 64'd0;
        end else if (payload2_valid) begin
            dist_wt_data <= payload2_data;
        end
    end

    always @(posedge clk) begin
        if (rst) begin
            dist_wt_beam <= 6'd0;
            dist_wt_table <= 1'b0;
            dist_wt_width <= 5'd0;
            dist_wt_exponent <= 4'd0;
        end else if (judge_header) begin
            dist_wt_beam <= judge_beam;
            dist_wt_table <= judge_table;
            dist_wt_width <= judge_width;
            dist_wt_exponent <= judge_exponent;
        end
    end

    // Status
    assign air_known = air_ready;
    assign air_slot = air_count;
    assign air_symbol = air_symbol_id;
    assign all_ready = &sts_ready;

endmodule
