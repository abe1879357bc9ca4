// Slice node registers with identity, status, event counters and the entry peak
module cpd_slice_regs (
    input             clk,
    input             rst,
    input      [3:0]  node_id,

    input             reg_valid,
    input             reg_write,
    input      [7:0]  reg_addr,
    output reg [31:0] reg_rdata,

    input             ready,
    input      [5:0]  in_use,
    input             descriptor,
    input      [1:0]  conflicts,
    input      [7:0]  dropped_words,
    input             word_written,
    input      [1:0]  word_dropped
);

    localparam ADDR_ID = 8'h00;
    localparam ADDR_STATUS = 8'h04;
    localparam ADDR_DESCRIPTORS = 8'h08;
    localparam ADDR_CONFLICTS = 8'h0c;
    localparam ADDR_WRITES_DROPPED = 8'h10;
    localparam ADDR_WEIGHT_WORDS = 8'h14;
    localparam ADDR_WEIGHT_DROPS = 8'h18;
    localparam ADDR_ENTRIES_PEAK = 8'h1c;

    reg [31:0] descriptors_count;
    reg [31:0] conflicts_count;
    reg [31:0] writes_dropped_count;
    reg [31:0] weight_words_count;
    reg [31:0] weight_drops_count;
    reg [5:0]  entries_peak;

    // The peak including this cycle's count serves both the update and the read
    wire [5:0] entries_peak_now = (in_use > entries_peak) ? in_use : entries_peak;

    // A write to a counter clears it, and an event in the same cycle counts after the clear
    wire clear_access = reg_valid && reg_write;

    always @(posedge clk) begin
        if (rst) begin
            descriptors_count <= 32'd0;
            conflicts_count <= 32'd0;
            writes_dropped_count <= 32'd0;
            weight_words_count <= 32'd0;
            weight_drops_count <= 32'd0;
            entries_peak <= 6'd0;
        end else begin
            if (clear_access && reg_addr == ADDR_DESCRIPTORS)
                descriptors_count <= {31'd0, descriptor};
            else
                descriptors_count <= descriptors_count + {31'd0, descriptor};

            if (clear_access && reg_addr == ADDR_CONFLICTS)
                conflicts_count <= {30'd0, conflicts};
            else
                conflicts_count <= conflicts_count + {30'd0, conflicts};

            if (clear_access && reg_addr == ADDR_WRITES_DROPPED)
                writes_dropped_count <= {24'd0, dropped_words};
            else
                writes_dropped_count <= writes_dropped_count + {24'd0, dropped_words};

            if (clear_access && reg_addr == ADDR_WEIGHT_WORDS)
                weight_words_count <= {31'd0, word_written};
            else
                weight_words_count <= weight_words_count + {31'd0, word_written};

            if (clear_access && reg_addr == ADDR_WEIGHT_DROPS)
                weight_drops_count <= {30'd0, word_dropped};
            else
                weight_drops_count <= weight_drops_count + {30'd0, word_dropped};

            if (clear_access && reg_addr == ADDR_ENTRIES_PEAK)
                entries_peak <= in_use;
            else
                entries_peak <= entries_peak_now;
        end
    end

    // Read data, registered on the access and held until the next one
    always @(posedge clk) begin
        if (rst) begin
            reg_rdata <= 32'd0;
        end else if (reg_valid) begin
            case (reg_addr)
                ADDR_ID: reg_rdata <= 32'h43504400 + {28'd0, node_id};
                ADDR_STATUS: reg_rdata <= {18'd0, in_use, 7'd0, ready};
                ADDR_DESCRIPTORS: reg_rdata <= descriptors_count;
                ADDR_CONFLICTS: reg_rdata <= conflicts_count;
                ADDR_WRITES_DROPPED: reg_rdata <= writes_dropped_count;
                ADDR_WEIGHT_WORDS: reg_rdata <= weight_words_count;
                ADDR_WEIGHT_DROPS: reg_rdata <= weight_drops_count;
                ADDR_ENTRIES_PEAK: reg_rdata <= {26'd0, entries_peak_now};
                default: reg_rdata <= 32'd0;
            endcase
        end
    end

endmodule
