// Descriptor buffer, which holds the sections in flight and picks the schedule writer's next job.
// A descriptor takes the lowest free entry, and an age matrix keeps the admission order.
// Each entry keeps the symbols it still has to write, and the writer is offered stale
// symbols first (to count them as dropped), then the oldest entry for air + 2 and then
// for air + 3. An entry is freed once its last symbol is frozen and nothing is left to count.
module cpd_desc_buffer #(
    parameter DEPTH = 24
) (
    input             clk,
    input             rst,
    input             scan_en,

    input             desc_valid,
    input      [11:0] desc_section,
    input      [5:0]  desc_beam,
    input      [1:0]  desc_slot,
    input      [3:0]  desc_symbol,
    input      [3:0]  desc_num_symbol,
    input      [13:0] desc_symbol_mask,
    input      [8:0]  desc_start_prb,
    input      [8:0]  desc_num_prb,
    input      [11:0] desc_re_mask,
    input             desc_rbg_en,
    input      [4:0]  desc_rbg_size,
    input      [27:0] desc_rbg_mask,
    input      [3:0]  desc_rbg_offset,

    input             sym_valid,
    input             sym_clear,
    input      [1:0]  air_slot,
    input      [13:0] live_same,
    input      [13:0] live_next,
    input      [1:0]  near_slot,
    input      [13:0] near_symbol,
    input      [1:0]  far_slot,
    input      [13:0] far_symbol,
    input             near_open,
    input             far_open,

    output            job_valid,
    output            job_stale,
    output            job_far,
    input             job_take,
    output     [11:0] job_section,
    output     [5:0]  job_beam,
    output            job_copy,
    output     [11:0] job_re_mask,
    output     [7:0]  job_first_word,
    output            job_start_odd,
    output     [7:0]  job_last_word,
    output            job_last_odd,
    output            job_rbg_en,
    output     [4:0]  job_rbg_size,
    output     [27:0] job_rbg_mask,
    output     [3:0]  job_rbg_offset,
    output     [13:0] job_stale_symbols,

    output reg        credit,
    output reg [5:0]  in_use
);

    localparam FIELD_WIDTH = 92;
    localparam PAIRS = DEPTH * (DEPTH - 1) / 2;

    localparam KIND_NONE = 2'd0;
    localparam KIND_STALE = 2'd1;
    localparam KIND_NEAR = 2'd2;
    localparam KIND_FAR = 2'd3;

    integer i;
    integer j;
    genvar e;

    // Fields of a new entry
    wire [3:0] last_symbol = desc_symbol + desc_num_symbol - 4'd1;
    wire [8:0] last_prb = desc_start_prb + desc_num_prb - 9'd1;

    reg [13:0] new_symbols;

    always @* begin
        for (i = 0; i < 14; i = i + 1)
            new_symbols[i] = desc_symbol_mask[i] && i >= desc_symbol && i <= last_symbol;
    end

    wire [FIELD_WIDTH-1:0] new_fields = {
        desc_rbg_offset,
        desc_rbg_mask,
        desc_rbg_size,
        desc_rbg_en,
        last_prb[0],
        last_prb[8:1],
        desc_start_prb[0],
        desc_start_prb[8:1],
        desc_re_mask,
        last_symbol,
        desc_slot,
        desc_beam,
        desc_section
    };

    // Allocation, lowest free entry
    wire [DEPTH-1:0] valid;
    reg  [DEPTH-1:0] allocate;
    reg              found;

    always @* begin
        allocate = {DEPTH{1'b0}};
        found = 1'b0;
        for (i = 0; i < DEPTH; i = i + 1) begin
            if (desc_valid && !found && (sym_clear || !valid[i])) begin
                allocate[i] = 1'b1;
                found = 1'b1;
            end
        end
    end

    // Age matrix, bit (i, j) for i < j is set when i is older than j
    reg [PAIRS-1:0] older;

    function integer pair;
        input integer row;
        input integer column;
        begin
            pair = row * DEPTH - row * (row + 1) / 2 + column - row - 1;
        end
    endfunction

    always @(posedge clk) begin
        for (i = 0; i < DEPTH; i = i + 1) begin
            for (j = i + 1; j < DEPTH; j = j + 1) begin
                if (allocate[j])
                    older[pair(i, j)] <= 1'b1;
                else if (allocate[i])
                    older[pair(i, j)] <= 1'b0;
            end
        end
    end

    // Entries
    wire [DEPTH*FIELD_WIDTH-1:0] fields;
    wire [DEPTH*14-1:0]          stale;
    wire [DEPTH-1:0]             near_pending;
    wire [DEPTH-1:0]             far_pending;
    wire [DEPTH-1:0]             stale_pending;
    wire [DEPTH-1:0]             retired;
    reg  [DEPTH-1:0]             free;
    reg  [DEPTH-1:0]             selected;
    reg  [1:0]                   selected_kind;

    wire take = job_take;

    generate
        for (e = 0; e < DEPTH; e = e + 1) begin : g_entry
            cpd_desc_entry #(
                .FIELD_WIDTH (FIELD_WIDTH)
            ) u_entry (
                .clk           (clk),
                .rst           (rst),
                .scan_en       (scan_en),
                .allocate      (allocate[e]),
                .free       (free[e]),
                .clear         (sym_clear),
                .fields_in     (new_fields),
                .symbols_in    (new_symbols),
                .take_near     (take && selected[e] && selected_kind == KIND_NEAR),
                .take_far      (take && selected[e] && selected_kind == KIND_FAR),
                .take_stale    (take && selected[e] && selected_kind == KIND_STALE),
                .air_slot      (air_slot),
                .live_same     (live_same),
                .live_next     (live_next),
                .near_slot     (near_slot),
                .near_symbol   (near_symbol),
                .far_slot      (far_slot),
                .far_symbol    (far_symbol),
                .valid         (valid[e]),
                .fields        (fields[e*FIELD_WIDTH +: FIELD_WIDTH]),
                .stale         (stale[e*14 +: 14]),
                .near_pending  (near_pending[e]),
                .far_pending   (far_pending[e]),
                .stale_pending (stale_pending[e]),
                .retired       (retired[e])
            );
        end
    endgenerate

    // Free one entry a cycle. The candidate vector is a cycle old, so the
    // entry freed now is masked out of it.
    reg [DEPTH-1:0] free_candidates;
    reg             free_found;

    always @* begin
        free = {DEPTH{1'b0}};
        free_found = 1'b0;
        for (i = 0; i < DEPTH; i = i + 1) begin
            if (free_candidates[i] && !free_found && !sym_clear) begin
                free[i] = 1'b1;
                free_found = 1'b1;
            end
        end
    end

    always @(posedge clk) begin
        if (rst || sym_clear)
            free_candidates <= {DEPTH{1'b0}};
        else
            free_candidates <= retired & ~free;
    end

    // Credits, one a cycle, and entries in use
    reg  [5:0] credit_backlog;
    wire       credit_due = credit_backlog != 6'd0;
    wire       allocated = |allocate;

    always @(posedge clk) begin
        if (rst) begin
            credit_backlog <= 6'd0;
            credit <= 1'b0;
            in_use <= 6'd0;
        end else begin
            credit <= credit_due;
            if (sym_clear) begin
                credit_backlog <= credit_backlog - {5'd0, credit_due} + in_use;
                in_use <= {5'd0, allocated};
            end else begin
                credit_backlog <= credit_backlog - {5'd0, credit_due} + {5'd0, free_found};
                in_use <= in_use + {5'd0, allocated} - {5'd0, free_found};
            end
        end
    end

    // Job choice stage 1, the kind of work and the entries that have it
    reg [DEPTH-1:0] candidates;
    reg [1:0]       candidate_kind;
    reg [1:0]       settle;

    always @(posedge clk) begin
        if (rst) begin
            candidates <= {DEPTH{1'b0}};
            candidate_kind <= KIND_NONE;
        end else if (|stale_pending) begin
            candidates <= stale_pending;
            candidate_kind <= KIND_STALE;
        end else if (near_open && |near_pending) begin
            candidates <= near_pending;
            candidate_kind <= KIND_NEAR;
        end else if (far_open && |far_pending) begin
            candidates <= far_pending;
            candidate_kind <= KIND_FAR;
        end else begin
            candidates <= {DEPTH{1'b0}};
            candidate_kind <= KIND_NONE;
        end
    end

    // Stage 2, the oldest candidate
    reg [DEPTH-1:0] oldest;
    reg             has_older;

    always @* begin
        for (i = 0; i < DEPTH; i = i + 1) begin
            has_older = 1'b0;
            for (j = 0; j < DEPTH; j = j + 1) begin
                if (j < i)
                    has_older = has_older | (candidates[j] & older[pair(j, i)]);
                else if (j > i)
                    has_older = has_older | (candidates[j] & ~older[pair(i, j)]);
            end
            oldest[i] = candidates[i] & ~has_older;
        end
    end

    always @(posedge clk) begin
        if (rst) begin
            selected <= {DEPTH{1'b0}};
            selected_kind <= KIND_NONE;
        end else begin
            selected <= oldest;
            selected_kind <= candidate_kind;
        end
    end

    // Both stages lag the entries by up to two cycles, so after a job is taken
    // or the air moves, the choice is held until it has seen the new state.
    always @(posedge clk) begin
        if (rst)
            settle <= 2'd0;
        else if (take || sym_valid)
            settle <= 2'd2;
        else if (settle != 2'd0)
            settle <= settle - 2'd1;
    end

    assign job_valid = selected_kind != KIND_NONE && settle == 2'd0 && !sym_valid;
    assign job_stale = selected_kind == KIND_STALE;
    assign job_far = selected_kind == KIND_FAR;

    // Fields of the chosen entry
    reg [FIELD_WIDTH-1:0] chosen_fields;
    reg [13:0]            chosen_stale;

    always @* begin
        chosen_fields = {FIELD_WIDTH{1'b0}};
        chosen_stale = 14'd0;
        for (i = 0; i < DEPTH; i = i + 1) begin
            chosen_fields = chosen_fields | ({FIELD_WIDTH{selected[i]}} & fields[i*FIELD_WIDTH +: FIELD_WIDTH]);
            chosen_stale = chosen_stale | ({14{selected[i]}} & stale[i*14 +: 14]);
        end
    end

    assign job_section = chosen_fields[11:0];
    assign job_beam = chosen_fields[17:12];
    assign job_copy = chosen_fields[18];
    assign job_re_mask = chosen_fields[35:24];
    assign job_first_word = chosen_fields[43:36];
    assign job_start_odd = chosen_fields[44];
    assign job_last_word = chosen_fields[52:45];
    assign job_last_odd = chosen_fields[53];
    assign job_rbg_en = chosen_fields[54];
    assign job_rbg_size = chosen_fields[59:55];
    assign job_rbg_mask = chosen_fields[87:60];
    assign job_rbg_offset = chosen_fields[91:88];
    assign job_stale_symbols = chosen_stale;

endmodule
