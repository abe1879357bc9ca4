// The schedule writer clears retired slots and writes the claims of one section and
// symbol at a time by read-modify-write, two cycles a word. The read port has
// priority on every macro, so an access that meets a read waits, and a write that
// lost its read data reads again. A strobe that freezes the target ends the job and
// counts the words left. Stale symbols offered by the descriptor buffer are only counted.
module cpd_sched_writer (
    input              clk,
    input              rst,

    input              sym_valid,
    input              sym_clear,
    input      [1:0]   sym_retire,
    input      [1:0]   air_index,
    input      [1:0]   near_index,
    input      [1:0]   far_index,

    input              job_valid,
    input              job_stale,
    input              job_far,
    output             job_take,
    input      [11:0]  job_section,
    input      [5:0]   job_beam,
    input              job_copy,
    input      [11:0]  job_re_mask,
    input      [7:0]   job_first_word,
    input              job_start_odd,
    input      [7:0]   job_last_word,
    input              job_last_odd,
    input              job_rbg_en,
    input      [4:0]   job_rbg_size,
    input      [27:0]  job_rbg_mask,
    input      [3:0]   job_rbg_offset,
    input      [13:0]  job_stale_symbols,

    input      [3:0]   read_ce,
    input      [7:0]   read_addr,

    output     [3:0]   sched_ce,
    output     [3:0]   sched_we,
    output     [31:0]  sched_addr,
    output     [255:0] sched_wdata,
    input      [255:0] sched_rdata,

    output reg [3:0]   clearing,
    output             near_open,
    output             far_open,
    output reg         ready,
    output reg [1:0]   conflicts,
    output reg [7:0]   dropped_words
);

    localparam IDLE = 2'd0;
    localparam READ = 2'd1;
    localparam WRITE = 2'd2;
    localparam STALE = 2'd3;

    localparam LAST_WORD = 8'd136;

    integer k;

    // Clear of retired slots, and of all four after reset
    reg  [7:0] clear_word;
    reg  [3:0] retiring;
    reg  [1:0] distance;

    always @* begin
        for (k = 0; k < 4; k = k + 1) begin
            distance = k[1:0] - air_index;
            retiring[k] = distance < sym_retire;
        end
    end

    always @(posedge clk) begin
        if (rst) begin
            clearing <= 4'hf;
            clear_word <= 8'd0;
        end else if (sym_valid && sym_clear) begin
            clearing <= 4'hf;
            clear_word <= 8'd0;
        end else if (sym_valid) begin
            clearing <= clearing | retiring;
            clear_word <= 8'd0;
        end else if (clearing != 4'd0) begin
            if (clear_word == LAST_WORD) begin
                clearing <= 4'd0;
                clear_word <= 8'd0;
            end else begin
                clear_word <= clear_word + 8'd1;
            end
        end
    end

    always @(posedge clk) begin
        if (rst)
            ready <= 1'b0;
        else if (clearing == 4'd0)
            ready <= 1'b1;
    end

    assign near_open = !clearing[near_index];
    assign far_open = !clearing[far_index];

    // Job
    reg  [1:0]  state;
    reg  [1:0]  target;
    reg         target_far;
    reg  [11:0] section;
    reg  [5:0]  beam;
    reg         copy;
    reg  [11:0] re_mask;
    reg         start_odd;
    reg  [7:0]  last_word;
    reg         last_odd;
    reg         rbg_en;
    reg  [4:0]  rbg_size;
    reg  [27:0] rbg_mask;
    reg  [13:0] stale_symbols;
    reg  [7:0]  stale_words;

    wire [7:0] word;
    wire       word_last;
    wire [1:0] claim;

    assign job_take = state == IDLE && job_valid;

    // A strobe holds the writer for a cycle. Only a job for air + 3 and a step of
    // one still has a writable target afterwards.
    wire busy = state == READ || state == WRITE;
    wire target_stays = target_far && sym_retire == 2'd1 && !sym_clear;
    wire abort = busy && sym_valid && !target_stays;
    wire granted = !read_ce[target] && !sym_valid;
    wire read_access = state == READ && granted;
    wire write_access = state == WRITE && granted;
    wire [13:0] stale_rest = stale_symbols & (stale_symbols - 14'd1);

    always @(posedge clk) begin
        if (job_take) begin
            target <= job_far ? far_index : near_index;
            target_far <= job_far;
            section <= job_section;
            beam <= job_beam;
            copy <= job_copy;
            re_mask <= job_re_mask;
            start_odd <= job_start_odd;
            last_word <= job_last_word;
            last_odd <= job_last_odd;
            rbg_en <= job_rbg_en;
            rbg_size <= job_rbg_size;
            rbg_mask <= job_rbg_mask;
            stale_symbols <= job_stale_symbols;
            stale_words <= job_last_word - job_first_word + 8'd1;
        end else begin
            if (busy && sym_valid)
                target_far <= 1'b0;
            if (state == STALE)
                stale_symbols <= stale_rest;
        end
    end

    always @(posedge clk) begin
        if (rst) begin
            state <= IDLE;
        end else begin
            case (state)
                IDLE: begin
                    if (job_take)
                        state <= job_stale ? STALE : READ;
                end
                READ: begin
                    if (abort)
                        state <= IDLE;
                    else if (read_access)
                        state <= WRITE;
                end
                WRITE: begin
                    if (abort)
                        state <= IDLE;
                    else if (write_access && word_last)
                        state <= IDLE;
                    else
                        state <= READ;
                end
                default: begin
                    if (sym_clear || stale_rest == 14'd0)
                        state <= IDLE;
                end
            endcase
        end
    end

    cpd_mask_expand u_expand (
        .clk         (clk),
        .load        (job_take),
        .load_word   (job_first_word),
        .load_offset (job_rbg_offset),
        .advance     (write_access),
        .start_odd   (start_odd),
        .last_word   (last_word),
        .last_odd    (last_odd),
        .rbg_en      (rbg_en),
        .rbg_size    (rbg_size),
        .rbg_mask    (rbg_mask),
        .word        (word),
        .last        (word_last),
        .claim       (claim)
    );

    // Merge of the claims into the word read back
    wire [63:0] old_word = sched_rdata[target*64 +: 64];
    wire [31:0] new_entry = {1'b1, copy, beam, section, re_mask};

    reg [63:0] merged;
    reg [1:0]  conflict;
    reg [31:0] old_entry;

    always @* begin
        for (k = 0; k < 2; k = k + 1) begin
            old_entry = old_word[k*32 +: 32];
            merged[k*32 +: 32] = old_entry;
            conflict[k] = 1'b0;
            if (claim[k]) begin
                if (!old_entry[31])
                    merged[k*32 +: 32] = new_entry;
                else if (old_entry[29:24] == beam)
                    merged[k*32 +: 32] = old_entry | {20'd0, re_mask};
                else
                    conflict[k] = 1'b1;
            end
        end
    end

    // Events for the counters
    always @(posedge clk) begin
        if (rst) begin
            conflicts <= 2'd0;
            dropped_words <= 8'd0;
        end else begin
            conflicts <= write_access ? {1'b0, conflict[0]} + {1'b0, conflict[1]} : 2'd0;
            if (abort && !sym_clear)
                dropped_words <= last_word - word + 8'd1;
            else if (state == STALE && !sym_clear && stale_symbols != 14'd0)
                dropped_words <= stale_words;
            else
                dropped_words <= 8'd0;
        end
    end

    // Macro pins, read port first, then the clear, then the job
    genvar m;

    generate
        for (m = 0; m < 4; m = m + 1) begin : g_pins
            wire read_here = read_ce[m];
            wire job_here = (read_access || write_access) && target == m;

            assign sched_ce[m] = read_here || clearing[m] || job_here;
            assign sched_we[m] = !read_here && (clearing[m] || (write_access && target == m));
            assign sched_addr[m*8 +: 8] = read_here ? read_addr : clearing[m] ? clear_word : word;
            assign sched_wdata[m*64 +: 64] = clearing[m] ? 64'd0 : merged;
        end
    endgenerate

endmodule
