// Top-level testbench of cpd_top: plays a case file and checks every output in every cycle
`timescale 1ns/1ps

module cpd_tb;

  localparam int LINES = 1 << 17;
  localparam int PRBS = 273;
  localparam longint RING_DEADLINE = 40;
  localparam longint RING_SILENCE = 60;
  localparam longint RING_NODES = 9;
  localparam int MAX_ERRORS = 20;
  localparam longint STARTUP_CYCLES = 3;
  localparam int NOTES = 64;

  // opcodes of the case files (tests/cases/gen_cases.py)
  localparam logic [7:0] OP_BEAT = 8'h01;
  localparam logic [7:0] OP_IDLE = 8'h02;
  localparam logic [7:0] OP_STROBE = 8'h03;
  localparam logic [7:0] OP_READS = 8'h04;
  localparam logic [7:0] OP_READ = 8'h05;
  localparam logic [7:0] OP_IMAGE_OFF = 8'h10;
  localparam logic [7:0] OP_IMAGE_ZERO = 8'h11;
  localparam logic [7:0] OP_IMAGE_FILL = 8'h12;
  localparam logic [7:0] OP_IMAGE_MODE = 8'h13;
  localparam logic [7:0] OP_WEIGHT = 8'h20;
  localparam logic [7:0] OP_RING = 8'h30;
  localparam logic [7:0] OP_RING_SYNC = 8'h31;
  localparam logic [7:0] OP_RING_RESET_ON = 8'h38;
  localparam logic [7:0] OP_RING_RESET_OFF = 8'h39;
  localparam logic [7:0] OP_CORE_RESET_ON = 8'h40;
  localparam logic [7:0] OP_CORE_RESET_OFF = 8'h41;
  localparam logic [7:0] OP_MARK = 8'h50;
  localparam logic [7:0] OP_REPORT = 8'h51;
  localparam logic [7:0] OP_SWEEP = 8'h52;
  localparam logic [7:0] OP_STEP = 8'h60;
  localparam logic [7:0] OP_LIMIT = 8'h70;
  localparam logic [7:0] OP_END = 8'h7F;

  // image modes
  localparam logic [1:0] IMAGE_OFF = 2'd0;
  localparam logic [1:0] IMAGE_EXACT = 2'd1;
  localparam logic [1:0] IMAGE_EITHER = 2'd2;

  // ring expectations
  localparam logic [2:0] RING_RESPONSE = 3'd1;
  localparam logic [2:0] RING_FORWARD = 3'd2;
  localparam logic [2:0] RING_SILENT = 3'd3;
  localparam logic [2:0] RING_ANY = 3'd4;
  localparam logic [2:0] RING_NOT_READY = 3'd5;
  localparam logic [2:0] RING_RETURN = 3'd6;

  // design ports
  // initialised in the declaration, so that no start value makes an edge at time zero
  logic clk = 1'b0;
  logic rst_n;
  logic ring_clk = 1'b0;
  wire ring_rst_n;
  logic scan_en;
  logic [35:0] scan_in;
  wire [35:0] scan_out;
  logic fh_tvalid;
  logic [63:0] fh_tdata;
  logic [7:0] fh_tkeep;
  logic fh_tlast;
  logic pt_in_valid;
  logic [511:0] pt_in_data;
  wire pt_out_valid;
  wire [511:0] pt_out_data;
  logic [7:0] bf_req_valid;
  logic [15:0] bf_req_slot;
  logic [71:0] bf_req_prb;
  logic bf_sym_valid;
  logic [21:0] bf_sym_time;
  wire [7:0] bf_rsp_valid;
  wire [255:0] bf_rsp_entry;
  wire [2047:0] bf_rsp_weight;
  logic ring_in_valid;
  logic [7:0] ring_in_data;
  wire ring_out_valid;
  wire [7:0] ring_out_data;

  cpd_top dut (
    .clk(clk),
    .rst_n(rst_n),
    .ring_clk(ring_clk),
    .ring_rst_n(ring_rst_n),
    .scan_en(scan_en),
    .scan_in(scan_in),
    .scan_out(scan_out),
    .fh_tvalid(fh_tvalid),
    .fh_tdata(fh_tdata),
    .fh_tkeep(fh_tkeep),
    .fh_tlast(fh_tlast),
    .pt_in_valid(pt_in_valid),
    .pt_in_data(pt_in_data),
    .pt_out_valid(pt_out_valid),
    .pt_out_data(pt_out_data),
    .bf_req_valid(bf_req_valid),
    .bf_req_slot(bf_req_slot),
    .bf_req_prb(bf_req_prb),
    .bf_sym_valid(bf_sym_valid),
    .bf_sym_time(bf_sym_time),
    .bf_rsp_valid(bf_rsp_valid),
    .bf_rsp_entry(bf_rsp_entry),
    .bf_rsp_weight(bf_rsp_weight),
    .ring_in_valid(ring_in_valid),
    .ring_in_data(ring_in_data),
    .ring_out_valid(ring_out_valid),
    .ring_out_data(ring_out_data)
  );

  // script and expectations
  logic [191:0] script [0:LINES-1];
  logic [31:0] image [0:3][0:PRBS-1];
  logic [1:0] image_mode [0:3];
  logic [255:0] weight [0:1][0:63][0:7];
  logic weight_known [0:1][0:63];

  string test_name;
  string case_file;
  real period_ns;
  real ring_period_ns;
  real clk_high_ns;
  real ring_high_ns;

  int errors;
  int pointer;
  int step_id;
  longint cycle;
  longint cycle_limit;
  longint idle_left;
  logic finished;
  logic done;

  // reset acceptance, counted in rising edges with the reset sampled high
  int core_high;
  int ring_high;
  logic core_accept;
  logic ring_accept;

  // request pipeline, index = age in cycles minus one
  logic [7:0] pipe_valid [0:3];
  logic [7:0] pipe_check [0:3];
  logic [7:0] pipe_either [0:3];
  logic [31:0] pipe_entry [0:3][0:7];
  logic [255:0] pipe_weight [0:3][0:7];
  logic pipe_ok [0:3];
  logic [31:0] last_entry [0:7];
  logic [255:0] last_weight [0:7];
  logic outputs_seen;

  // pass-through pipeline
  logic pt_valid_hist [0:1];
  logic [511:0] pt_data_hist [0:1];
  logic pt_ok [0:1];

  // beamformer request state
  logic [1:0] air_slot;
  logic [7:0] background_mask;
  logic background_fixed;
  logic background_sparse;
  logic [1:0] background_slot;
  int background_length;
  int background_prb [0:7];
  logic [7:0] read_mask;
  logic [1:0] read_slot;
  logic [8:0] read_prb;

  // measured figures
  longint mark_cycle [0:3];
  real mark_time [0:3];
  longint request_time [0:7][0:7];
  int request_head [0:7];
  int request_tail [0:7];
  int latency_max;
  longint compared;
  longint uncompared;
  longint response_count [0:7];
  longint response_base [0:7];

  // beam load, from the fronthaul port as the design samples it
  localparam int WATCH_HEADER = 0;
  localparam int WATCH_SECTION = 1;
  localparam int WATCH_EXT_TYPE = 2;
  localparam int WATCH_EXT_LEN = 3;
  localparam int WATCH_EXT_BODY = 4;
  localparam int WATCH_SKIP = 5;
  localparam int WATCH_EXT_LEN_LOW = 6;
  int watch_state;
  int watch_offset;
  int watch_header_bytes;
  int watch_section_bytes;
  int watch_sections_left;
  int watch_field;
  int watch_ext_left;
  logic [6:0] watch_ext_type;
  logic watch_ext_more;
  logic watch_ef;
  logic [14:0] watch_beam;
  logic watch_has_ext1;
  longint watch_section_first;
  longint watch_ext_first;
  longint watch_ext1_first;
  longint watch_ext1_last;
  longint ext1_section_first [$];
  longint ext1_section_last [$];
  longint ext1_first [$];
  longint ext1_last [$];
  int ext1_beam [$];
  longint weight_cycle [0:1][0:63];
  logic read_back [0:7][0:1][0:63];
  logic burst_beam [0:63];
  logic burst_measured;
  int beam_load_cycles;
  real beam_interval_cycles;

  // ring host; the core side issues, the ring side takes and completes
  int ring_issued;
  int ring_taken;
  int ring_completed;
  logic [55:0] ring_frame;
  logic [31:0] ring_low;
  logic [31:0] ring_high_value;
  logic [2:0] ring_mode;
  int ring_bytes;
  logic ring_reset_on;
  logic ring_reset_armed;
  logic ring_noise;
  int ring_reset_delay;
  logic ring_level;
  int ring_edges;
  int ring_state;
  int ring_index;
  int ring_offset;
  int ring_received;
  longint ring_cycle;
  longint ring_sent_at;
  longint ring_deadline;
  logic [55:0] ring_active_frame;
  logic [2:0] ring_active_mode;
  int ring_active_bytes;
  logic [31:0] ring_active_low;
  logic [31:0] ring_active_high;
  logic [7:0] ring_got [0:6];

  // Register values noted by one access and compared with a later one. A note holds the value
  // shifted and less a base, or bit 32 set and the frame data for a not-ready answer.
  logic [32:0] note [0:NOTES-1];
  int ring_note;
  int ring_same;
  int ring_shift;
  logic [31:0] ring_base;
  int ring_active_note;
  int ring_active_same;
  int ring_active_shift;
  logic [31:0] ring_active_base;
  int drain;
  logic trace;

  assign ring_rst_n = ring_level & ~ring_reset_on;

  task automatic fail(input string message);
    errors = errors + 1;
    if (errors <= MAX_ERRORS) begin
      $display("ERROR cycle %0d step %0d: %s", cycle, step_id, message);
    end
    if (errors == MAX_ERRORS) begin
      $display("BENCH FAIL (%0d errors, stopped)", errors);
      $finish;
    end
  endtask

  // clocks
  initial begin
    period_ns = 0.941;
    ring_period_ns = 10.0;
    if (!$value$plusargs("period_ns=%f", period_ns)) begin
      period_ns = 0.941;
    end
    if (!$value$plusargs("ring_period_ns=%f", ring_period_ns)) begin
      ring_period_ns = 10.0;
    end
    clk_high_ns = $floor(period_ns * 500.0) / 1000.0;
    ring_high_ns = $floor(ring_period_ns * 500.0) / 1000.0;
  end

  initial begin
    #(0.1);
    forever begin
      #(period_ns - clk_high_ns) clk = 1'b1;
      #(clk_high_ns) clk = 1'b0;
    end
  end

  initial begin
    // the ring clock starts with an offset so that its edges drift against clk
    #(3.3);
    // a case may set its own ring clock period and a further start offset in ps, loaded by now
    if (script[0][31:0] != 0) begin
      ring_period_ns = real'(script[0][31:0]) / 1000.0;
      ring_high_ns = $floor(ring_period_ns * 500.0) / 1000.0;
    end
    #(real'(script[0][63:32]) / 1000.0);
    forever begin
      #(ring_period_ns - ring_high_ns) ring_clk = 1'b1;
      #(ring_high_ns) ring_clk = 1'b0;
    end
  end

  // state at time zero
  initial begin
    errors = 0;
    pointer = 0;
    step_id = 0;
    cycle = 0;
    cycle_limit = 400000;
    idle_left = 0;
    finished = 1'b0;
    done = 1'b0;
    core_high = 0;
    ring_high = 0;
    core_accept = 1'b0;
    ring_accept = 1'b0;
    outputs_seen = 1'b0;
    air_slot = 2'd0;
    background_mask = 8'h00;
    background_fixed = 1'b0;
    background_sparse = 1'b0;
    background_slot = 2'd0;
    background_length = PRBS;
    read_mask = 8'h00;
    read_slot = 2'd0;
    read_prb = 9'd0;
    latency_max = 0;
    compared = 0;
    uncompared = 0;
    ring_issued = 0;
    ring_taken = 0;
    ring_completed = 0;
    ring_frame = '0;
    ring_low = '0;
    ring_high_value = '0;
    ring_mode = '0;
    ring_bytes = 0;
    ring_reset_on = 1'b1;
    ring_reset_armed = 1'b0;
    ring_noise = 1'b0;
    ring_reset_delay = 0;
    ring_level = 1'b0;
    ring_edges = 0;
    ring_state = 0;
    ring_index = 0;
    ring_offset = 0;
    ring_received = 0;
    ring_cycle = 0;
    ring_sent_at = 0;
    ring_deadline = 0;
    drain = 8;
    trace = $test$plusargs("trace");
    ring_active_frame = '0;
    ring_active_mode = '0;
    ring_active_bytes = 0;
    ring_note = 0;
    ring_same = 0;
    ring_shift = 0;
    ring_base = '0;
    ring_active_note = 0;
    ring_active_same = 0;
    ring_active_shift = 0;
    ring_active_base = '0;
    for (int k = 0; k < NOTES; k++) begin
      note[k] = '0;
    end
    ring_active_low = '0;
    ring_active_high = '0;
    for (int k = 0; k < 4; k++) begin
      image_mode[k] = IMAGE_EXACT;
      mark_cycle[k] = 0;
      mark_time[k] = 0.0;
      pipe_valid[k] = '0;
      pipe_check[k] = '0;
      pipe_either[k] = '0;
      pipe_ok[k] = 1'b0;
      for (int s = 0; s < 8; s++) begin
        pipe_entry[k][s] = '0;
        pipe_weight[k][s] = '0;
      end
      for (int p = 0; p < PRBS; p++) begin
        image[k][p] = '0;
      end
    end
    for (int t = 0; t < 2; t++) begin
      pt_valid_hist[t] = 1'b0;
      pt_data_hist[t] = '0;
      pt_ok[t] = 1'b0;
      for (int b = 0; b < 64; b++) begin
        weight_known[t][b] = 1'b0;
        for (int s = 0; s < 8; s++) begin
          weight[t][b][s] = '0;
        end
      end
    end
    for (int s = 0; s < 8; s++) begin
      background_prb[s] = 34 * s;
      last_entry[s] = '0;
      last_weight[s] = '0;
      request_head[s] = 0;
      request_tail[s] = 0;
      response_count[s] = 0;
      response_base[s] = 0;
      for (int k = 0; k < 8; k++) begin
        request_time[s][k] = 0;
      end
    end
    for (int k = 0; k < 7; k++) begin
      ring_got[k] = '0;
    end
    watch_reset();
    burst_measured = 1'b0;
    beam_load_cycles = 0;
    beam_interval_cycles = 0.0;
    for (int b = 0; b < 64; b++) begin
      burst_beam[b] = 1'b0;
      for (int t = 0; t < 2; t++) begin
        weight_cycle[t][b] = -1;
        for (int s = 0; s < 8; s++) begin
          read_back[s][t][b] = 1'b0;
        end
      end
    end

    // inputs
    rst_n = 1'b0;
    scan_en = 1'b0;
    scan_in = '0;
    fh_tvalid = 1'b0;
    fh_tdata = '0;
    fh_tkeep = '0;
    fh_tlast = 1'b0;
    pt_in_valid = 1'b0;
    pt_in_data = '0;
    bf_req_valid = '0;
    bf_req_slot = '0;
    bf_req_prb = '0;
    bf_sym_valid = 1'b0;
    bf_sym_time = '0;
    ring_in_valid = 1'b0;
    ring_in_data = '0;

    if (!$value$plusargs("test=%s", test_name)) begin
      $display("ERROR: no +test=NAME given");
      $display("BENCH FAIL");
      $finish;
    end
    case_file = {"tests/cases/", test_name, ".hex"};
    for (int k = 0; k < LINES; k++) begin
      script[k] = {8'h00, 184'h0};
    end
    $readmemh(case_file, script);
    if (script[0][191:184] != OP_LIMIT) begin
      $display("ERROR: %s is missing or does not start with a cycle limit", case_file);
      $display("BENCH FAIL");
      $finish;
    end
  end

  // reset sampling at the rising edges
  always @(posedge clk) begin
    if (rst_n) begin
      if (core_high < 3) begin
        core_high <= core_high + 1;
      end
    end else begin
      core_high <= 0;
    end
  end

  always @(posedge ring_clk) begin
    if (ring_rst_n) begin
      if (ring_high < 3) begin
        ring_high <= ring_high + 1;
      end
    end else begin
      ring_high <= 0;
    end
  end

  // expected answer to one request, from the images and the weight tables
  task automatic expect_answer(input int slice, input logic [1:0] slot, input logic [8:0] prb,
                               output logic check, output logic either,
                               output logic [31:0] entry, output logic [255:0] word);
    // a PRB above 272 is answered with zeros whatever the state of its slot
    check = (image_mode[slot] != IMAGE_OFF) || int'(prb) >= PRBS;
    either = (image_mode[slot] == IMAGE_EITHER) && int'(prb) < PRBS;
    entry = '0;
    word = '0;
    if (check && int'(prb) < PRBS) begin
      entry = image[slot][prb];
    end
    if (check && entry[31]) begin
      if (!weight_known[entry[30]][entry[29:24]]) begin
        fail($sformatf("case file names weights of table %0d beam %0d that it never loaded",
                       entry[30], entry[29:24]));
      end
      word = weight[entry[30]][entry[29:24]][slice];
    end
  endtask

  // outputs of the cycle that ends at the next rising edge
  task automatic check_outputs();
    logic expect_valid;
    // rst_n is low from time zero, but the flops reach their reset values only at the edges
    // after it, so the outputs of the first cycles are not judged
    if (cycle < STARTUP_CYCLES) begin
      for (int s = 0; s < 8; s++) begin
        last_entry[s] = bf_rsp_entry[32*s +: 32];
        last_weight[s] = bf_rsp_weight[256*s +: 256];
      end
      return;
    end
    for (int k = 0; k < 4; k++) begin
      pipe_ok[k] = pipe_ok[k] & core_accept;
    end
    for (int k = 0; k < 2; k++) begin
      pt_ok[k] = pt_ok[k] & core_accept;
    end

    // pass-through, two cycles
    expect_valid = pt_valid_hist[1] & pt_ok[1];
    if (pt_out_valid !== expect_valid) begin
      fail($sformatf("pt_out_valid %b, expected %b", pt_out_valid, expect_valid));
    end
    if (pt_ok[1] && pt_out_data !== pt_data_hist[1]) begin
      fail("pt_out_data differs from pt_in_data of two cycles before");
    end

    // beamformer responses, four cycles
    for (int s = 0; s < 8; s++) begin
      expect_valid = pipe_valid[3][s] & pipe_ok[3];
      if (bf_rsp_valid[s] !== expect_valid) begin
        fail($sformatf("slice %0d bf_rsp_valid %b, expected %b", s, bf_rsp_valid[s], expect_valid));
      end
      if (bf_rsp_valid[s] === 1'b1) begin
        response_count[s] = response_count[s] + 1;
        if (request_head[s] != request_tail[s]) begin
          if (cycle - request_time[s][request_head[s]] > longint'(latency_max)) begin
            latency_max = int'(cycle - request_time[s][request_head[s]]);
          end
          request_head[s] = (request_head[s] + 1) % 8;
        end
      end
      if (expect_valid) begin
        if (pipe_check[3][s]) begin
          compared = compared + 1;
        end else begin
          uncompared = uncompared + 1;
        end
      end
      if (expect_valid && pipe_check[3][s]) begin
        if (bf_rsp_entry[32*s +: 32] !== pipe_entry[3][s]
            && !(pipe_either[3][s] && bf_rsp_entry[32*s +: 32] === 32'h0)) begin
          fail($sformatf("slice %0d entry %h, expected %h%s", s, bf_rsp_entry[32*s +: 32],
                         pipe_entry[3][s], pipe_either[3][s] ? " or zero" : ""));
        end else if (bf_rsp_weight[256*s +: 256]
                     !== (bf_rsp_entry[32*s +: 32] === 32'h0 ? 256'h0 : pipe_weight[3][s])) begin
          fail($sformatf("slice %0d weights of entry %h differ: %h", s, bf_rsp_entry[32*s +: 32],
                         bf_rsp_weight[256*s +: 256]));
        end else if (bf_rsp_entry[32*s + 31] === 1'b1) begin
          read_back[s][bf_rsp_entry[32*s + 30]][bf_rsp_entry[32*s + 24 +: 6]] = 1'b1;
        end
      end
      if (outputs_seen && !expect_valid) begin
        if (core_accept) begin
          if (bf_rsp_entry[32*s +: 32] !== last_entry[s]
              || bf_rsp_weight[256*s +: 256] !== last_weight[s]) begin
            fail($sformatf("slice %0d entry or weights changed outside a response", s));
          end
        end else begin
          if ((bf_rsp_entry[32*s +: 32] !== last_entry[s] && bf_rsp_entry[32*s +: 32] !== 32'h0)
              || (bf_rsp_weight[256*s +: 256] !== last_weight[s]
                  && bf_rsp_weight[256*s +: 256] !== 256'h0)) begin
            fail($sformatf("slice %0d entry or weights neither held nor cleared in reset", s));
          end
        end
      end
      last_entry[s] = bf_rsp_entry[32*s +: 32];
      last_weight[s] = bf_rsp_weight[256*s +: 256];
    end
    if (!core_accept) begin
      outputs_seen = 1'b1;
      for (int s = 0; s < 8; s++) begin
        request_head[s] = 0;
        request_tail[s] = 0;
      end
    end
  endtask

  // one line of the script; returns 1 when it ends the cycle
  task automatic run_line(output logic advance);
    logic [191:0] line;
    logic [7:0] opcode;
    logic [55:0] a;
    logic [127:0] b;
    int changes;
    line = script[pointer];
    opcode = line[191:184];
    a = line[183:128];
    b = line[127:0];
    pointer = pointer + 1;
    advance = 1'b0;
    case (opcode)
      OP_BEAT: begin
        fh_tvalid = 1'b1;
        fh_tdata = b[63:0];
        fh_tkeep = b[71:64];
        fh_tlast = b[72];
        advance = 1'b1;
      end
      OP_IDLE: begin
        idle_left = longint'(a[31:0]) - 1;
        advance = 1'b1;
      end
      OP_STROBE: begin
        bf_sym_valid = 1'b1;
        bf_sym_time = b[21:0];
        air_slot = a[1:0];
      end
      OP_READS: begin
        background_mask = a[7:0];
        background_fixed = a[8];
        background_slot = a[10:9];
        background_sparse = a[11];
        background_length = int'(a[24:16]);
        for (int s = 0; s < 8; s++) begin
          background_prb[s] = (int'(b[8:0]) + 34 * s) % background_length;
        end
      end
      OP_READ: begin
        read_mask = a[7:0];
        read_slot = a[9:8];
        read_prb = a[24:16];
      end
      OP_IMAGE_OFF: begin
        image_mode[a[1:0]] = IMAGE_OFF;
      end
      OP_IMAGE_ZERO: begin
        image_mode[a[1:0]] = IMAGE_EXACT;
        for (int p = 0; p < PRBS; p++) begin
          image[a[1:0]][p] = '0;
        end
      end
      OP_IMAGE_FILL: begin
        for (int p = 0; p < int'(a[40:32]); p++) begin
          image[a[1:0]][int'(a[24:16]) + p] = b[31:0];
        end
      end
      OP_IMAGE_MODE: begin
        image_mode[a[1:0]] = a[9:8];
      end
      OP_WEIGHT: begin
        if (a[24]) begin
          weight[a[8]][a[5:0]][a[18:16]][255:128] = b;
        end else begin
          weight[a[8]][a[5:0]][a[18:16]][127:0] = b;
        end
        weight_known[a[8]][a[5:0]] = 1'b1;
        weight_cycle[a[8]][a[5:0]] = cycle;
      end
      OP_RING: begin
        if (ring_issued != ring_completed) begin
          pointer = pointer - 1;
          advance = 1'b1;
        end else begin
          ring_frame = b[55:0];
          ring_low = b[87:56];
          ring_high_value = b[119:88];
          ring_mode = a[2:0];
          ring_bytes = int'(a[15:8]);
          ring_note = int'(a[23:16]);
          ring_same = int'(a[31:24]);
          ring_shift = int'(a[36:32]);
          ring_base = 32'(a[47:40]);
          ring_issued = ring_issued + 1;
        end
      end
      OP_RING_SYNC: begin
        if (ring_issued != ring_completed) begin
          pointer = pointer - 1;
          advance = 1'b1;
        end
      end
      OP_RING_RESET_ON: begin
        // with a[0] the ring side asserts it a[15:8] ring cycles after the last byte of the next frame.
        // With a[1] the host drives valid bytes until its next frame, through the reset and the two
        // edges after it that must be ignored, and a frame issued meanwhile waits for the first edge
        // that accepts it.
        if (a[0]) begin
          ring_reset_armed = 1'b1;
          ring_reset_delay = int'(a[15:8]);
        end else begin
          ring_reset_on = 1'b1;
          ring_noise = a[1];
        end
      end
      OP_RING_RESET_OFF: begin
        ring_reset_on = 1'b0;
      end
      OP_CORE_RESET_ON: begin
        rst_n = 1'b0;
      end
      OP_CORE_RESET_OFF: begin
        rst_n = 1'b1;
      end
      OP_MARK: begin
        mark_cycle[a[1:0]] = cycle;
        mark_time[a[1:0]] = $realtime;
        if (a[1:0] == 2'd2) begin
          for (int s = 0; s < 8; s++) begin
            response_base[s] = response_count[s];
          end
        end
      end
      OP_REPORT: begin
        report(int'(a[7:0]));
      end
      OP_SWEEP: begin
        // the notes of a sweep of one access against an event, one cycle apart, change exactly once
        changes = 0;
        for (int k = int'(a[7:0]); k < int'(a[15:8]); k++) begin
          if (note[k] !== note[k+1]) begin
            changes = changes + 1;
          end
        end
        if (changes != 1) begin
          fail($sformatf("notes %0d to %0d change %0d times, once expected", a[7:0], a[15:8], changes));
        end
      end
      OP_STEP: begin
        step_id = int'(a[15:0]);
        if (trace) begin
          $display("cycle %0d: step %0d", cycle, step_id);
        end
      end
      OP_LIMIT: begin
        cycle_limit = longint'(a[31:0]);
      end
      OP_END: begin
        finished = 1'b1;
        pointer = pointer - 1;
        advance = 1'b1;
      end
      default: begin
        fail($sformatf("unknown opcode %h at line %0d of %s", opcode, pointer - 1, case_file));
        finished = 1'b1;
        advance = 1'b1;
      end
    endcase
  endtask

  // beam load at the fronthaul port
  task automatic watch_reset();
    watch_state = WATCH_HEADER;
    watch_offset = 0;
    watch_header_bytes = 16;
    watch_section_bytes = 8;
    watch_sections_left = 0;
    watch_field = 0;
    watch_ext_left = 0;
    watch_ext_type = '0;
    watch_ext_more = 1'b0;
    watch_ef = 1'b0;
    watch_beam = '0;
    watch_has_ext1 = 1'b0;
    watch_section_first = 0;
    watch_ext_first = 0;
    watch_ext1_first = 0;
    watch_ext1_last = 0;
  endtask

  task automatic watch_section_end(input longint at);
    if (watch_has_ext1) begin
      ext1_section_first.push_back(watch_section_first);
      ext1_section_last.push_back(at);
      ext1_first.push_back(watch_ext1_first);
      ext1_last.push_back(watch_ext1_last);
      ext1_beam.push_back(int'(watch_beam));
    end
    watch_sections_left = watch_sections_left - 1;
    watch_field = 0;
    watch_has_ext1 = 1'b0;
    watch_state = (watch_sections_left > 0) ? WATCH_SECTION : WATCH_SKIP;
  endtask

  task automatic watch_byte(input logic [7:0] value, input longint at);
    case (watch_state)
      WATCH_HEADER: begin
        if (watch_offset == 1 && value != 8'd2) begin
          watch_state = WATCH_SKIP;
        end else if (watch_offset == 12) begin
          watch_sections_left = int'(value);
        end else if (watch_offset == 13) begin
          if (value == 8'd3) begin
            watch_header_bytes = 20;
            watch_section_bytes = 12;
          end else if (value != 8'd1) begin
            watch_state = WATCH_SKIP;
          end
        end
        if (watch_state == WATCH_HEADER && watch_offset == watch_header_bytes - 1) begin
          watch_field = 0;
          watch_state = (watch_sections_left > 0) ? WATCH_SECTION : WATCH_SKIP;
        end
      end
      WATCH_SECTION: begin
        if (watch_field == 0) begin
          watch_section_first = at;
        end
        if (watch_field == 6) begin
          watch_ef = value[7];
          watch_beam[14:8] = value[6:0];
        end
        if (watch_field == 7) begin
          watch_beam[7:0] = value;
        end
        watch_field = watch_field + 1;
        if (watch_field == watch_section_bytes) begin
          if (watch_ef) begin
            watch_state = WATCH_EXT_TYPE;
          end else begin
            watch_section_end(at);
          end
        end
      end
      WATCH_EXT_TYPE: begin
        watch_ext_first = at;
        watch_ext_more = value[7];
        watch_ext_type = value[6:0];
        watch_state = WATCH_EXT_LEN;
      end
      WATCH_EXT_LEN: begin
        // extLen counts 4-byte words, with the type and length bytes. Types 11, 19 and 20 carry it in
        // two bytes, high byte first.
        if (watch_ext_type == 7'd11 || watch_ext_type == 7'd19 || watch_ext_type == 7'd20) begin
          watch_ext_left = 256 * int'(value);
          watch_state = WATCH_EXT_LEN_LOW;
        end else begin
          watch_ext_left = 4 * int'(value) - 2;
          watch_state = (value == 8'd0) ? WATCH_SKIP : WATCH_EXT_BODY;
        end
      end
      WATCH_EXT_LEN_LOW: begin
        watch_ext_left = 4 * (watch_ext_left + int'(value)) - 3;
        watch_state = (watch_ext_left < 0) ? WATCH_SKIP : WATCH_EXT_BODY;
      end
      WATCH_EXT_BODY: begin
        watch_ext_left = watch_ext_left - 1;
        if (watch_ext_left == 0) begin
          if (watch_ext_type == 7'd1) begin
            watch_has_ext1 = 1'b1;
            watch_ext1_first = watch_ext_first;
            watch_ext1_last = at;
          end
          if (watch_ext_more) begin
            watch_state = WATCH_EXT_TYPE;
          end else begin
            watch_section_end(at);
          end
        end
      end
      default: begin
      end
    endcase
    watch_offset = watch_offset + 1;
  endtask

  // Beats that the design takes, from the third edge with rst_n high. The beat of drive cycle c is
  // sampled at the edge where cycle is already c + 1.
  always @(posedge clk) begin
    if (rst_n !== 1'b1 || core_high < 2) begin
      watch_reset();
    end else if (fh_tvalid === 1'b1) begin
      for (int k = 0; k < 8; k++) begin
        if (fh_tkeep[k] === 1'b1) begin
          watch_byte(fh_tdata[8*k +: 8], cycle - 1);
        end
      end
      if (fh_tlast === 1'b1) begin
        watch_reset();
      end
    end
  end

  // the sections of the burst are those between marks 0 and 1
  task automatic measure_burst(input int beams);
    int count;
    longint first;
    longint last;
    count = 0;
    first = 0;
    last = 0;
    beam_load_cycles = 0;
    for (int k = 0; k < ext1_first.size(); k++) begin
      if (ext1_section_first[k] >= mark_cycle[0] && ext1_section_last[k] <= mark_cycle[1]) begin
        if (count == 0 || ext1_section_first[k] < first) begin
          first = ext1_section_first[k];
        end
        if (ext1_section_last[k] > last) begin
          last = ext1_section_last[k];
        end
        if (int'(ext1_last[k] - ext1_first[k] + 1) > beam_load_cycles) begin
          beam_load_cycles = int'(ext1_last[k] - ext1_first[k] + 1);
        end
        if (ext1_beam[k] < 64) begin
          burst_beam[ext1_beam[k]] = 1'b1;
        end else begin
          fail($sformatf("burst section names beam %0d", ext1_beam[k]));
        end
        count = count + 1;
      end
    end
    if (count != beams) begin
      fail($sformatf("the burst carries %0d sections with extension 1, %0d expected", count, beams));
      return;
    end
    beam_interval_cycles = real'(last - first + 1) / real'(count);
    burst_measured = 1'b1;
    for (int s = 0; s < 8; s++) begin
      for (int t = 0; t < 2; t++) begin
        for (int b = 0; b < 64; b++) begin
          read_back[s][t][b] = 1'b0;
        end
      end
    end
  endtask

  // The beam figures stand only if every beam of the burst came back correct from its table in
  // every slice after the burst. Its table is the one whose expected weights the burst changed.
  task automatic report_beams();
    int table_index;
    logic [7:0] missing;
    if (!burst_measured) begin
      return;
    end
    for (int b = 0; b < 64; b++) begin
      if (burst_beam[b]) begin
        table_index = -1;
        for (int t = 0; t < 2; t++) begin
          if (weight_cycle[t][b] >= mark_cycle[0]) begin
            table_index = (table_index < 0) ? t : 2;
          end
        end
        if (table_index < 0 || table_index > 1) begin
          fail($sformatf("beam %0d of the burst has weights loaded into %s table", b,
                         table_index < 0 ? "no" : "more than one"));
        end else begin
          missing = '0;
          for (int s = 0; s < 8; s++) begin
            missing[s] = !read_back[s][table_index][b];
          end
          if (missing != 8'h00) begin
            fail($sformatf("beam %0d of the burst is never read back from table %0d in slices %b (7 to 0)",
                           b, table_index, missing));
          end
        end
      end
    end
    if (errors == 0) begin
      $display("FIGURE beam_load_cycles %0d", beam_load_cycles);
      $display("FIGURE beam_interval_cycles %0.2f", beam_interval_cycles);
    end
  endtask

  task automatic report(input int beams);
    real read_cycles;
    longint least;
    if (beams > 0) begin
      measure_burst(beams);
      $display("FIGURE burst_start_ns %0.3f", mark_time[0]);
      $display("FIGURE burst_end_ns %0.3f", mark_time[1] + period_ns);
    end
    least = response_count[0] - response_base[0];
    for (int s = 1; s < 8; s++) begin
      if (response_count[s] - response_base[s] < least) begin
        least = response_count[s] - response_base[s];
      end
    end
    if (least > 0) begin
      read_cycles = real'(mark_cycle[3] - mark_cycle[2]) / real'(least);
      $display("FIGURE read_cycles_per_prb %0.3f", read_cycles);
    end else begin
      fail("no responses in the read window");
    end
  endtask

  // inputs of the next cycle
  task automatic drive_inputs();
    logic advance;
    logic check;
    logic either;
    logic [31:0] entry;
    logic [255:0] word;
    logic [1:0] slot;
    logic [8:0] prb;

    fh_tvalid = 1'b0;
    fh_tdata = {$urandom, $urandom};
    fh_tkeep = 8'($urandom);
    fh_tlast = 1'($urandom);
    bf_sym_valid = 1'b0;
    bf_sym_time = 22'($urandom);
    read_mask = 8'h00;
    // a word at every edge around a reset release, so the first accepted edge always carries one
    pt_in_valid = ($urandom % 4) != 0 || core_high < 4;
    for (int k = 0; k < 16; k++) begin
      pt_in_data[32*k +: 32] = $urandom;
    end

    advance = 1'b0;
    if (idle_left > 0) begin
      idle_left = idle_left - 1;
      advance = 1'b1;
    end
    while (!advance && !finished) begin
      run_line(advance);
    end
    if (finished && ring_issued == ring_completed && idle_left == 0) begin
      background_mask = 8'h00;
      if (drain == 0) begin
        done = 1'b1;
      end
      drain = drain - 1;
    end

    // requests
    bf_req_valid = '0;
    bf_req_slot = 16'($urandom);
    bf_req_prb = {8'($urandom), $urandom, $urandom};
    for (int s = 0; s < 8; s++) begin
      pipe_valid[0][s] = 1'b0;
      pipe_check[0][s] = 1'b0;
      pipe_either[0][s] = 1'b0;
      pipe_entry[0][s] = '0;
      pipe_weight[0][s] = '0;
      if (read_mask[s] || (background_mask[s] && (!background_sparse || ($urandom % 4) != 0))) begin
        if (read_mask[s]) begin
          slot = read_slot;
          prb = read_prb;
        end else begin
          slot = background_fixed ? background_slot : air_slot;
          prb = 9'(background_prb[s]);
          background_prb[s] = (background_prb[s] + 1) % background_length;
        end
        bf_req_valid[s] = 1'b1;
        bf_req_slot[2*s +: 2] = slot;
        bf_req_prb[9*s +: 9] = prb;
        expect_answer(s, slot, prb, check, either, entry, word);
        pipe_valid[0][s] = 1'b1;
        pipe_check[0][s] = check;
        pipe_either[0][s] = either;
        pipe_entry[0][s] = entry;
        pipe_weight[0][s] = word;
        request_time[s][request_tail[s]] = cycle;
        request_tail[s] = (request_tail[s] + 1) % 8;
      end
    end
    pipe_ok[0] = 1'b1;
    pt_valid_hist[0] = pt_in_valid;
    pt_data_hist[0] = pt_in_data;
    pt_ok[0] = 1'b1;
  endtask

  // core side: check at the falling edge, then drive the next cycle
  always @(negedge clk) begin
    core_accept = (core_high >= 3);
    check_outputs();
    for (int k = 3; k > 0; k--) begin
      pipe_valid[k] = pipe_valid[k-1];
      pipe_check[k] = pipe_check[k-1];
      pipe_either[k] = pipe_either[k-1];
      pipe_ok[k] = pipe_ok[k-1];
      for (int s = 0; s < 8; s++) begin
        pipe_entry[k][s] = pipe_entry[k-1][s];
        pipe_weight[k][s] = pipe_weight[k-1][s];
      end
    end
    pt_valid_hist[1] = pt_valid_hist[0];
    pt_data_hist[1] = pt_data_hist[0];
    pt_ok[1] = pt_ok[0];

    if (done) begin
      if (latency_max > 0) begin
        $display("FIGURE read_latency_cycles %0d", latency_max);
      end
      report_beams();
      $display("responses compared %0d, not compared %0d", compared, uncompared);
      if (errors == 0) begin
        $display("cycles %0d", cycle);
        $display("BENCH PASS");
      end else begin
        $display("BENCH FAIL (%0d errors)", errors);
      end
      $finish;
    end
    drive_inputs();
    cycle = cycle + 1;
    if (cycle > cycle_limit) begin
      $display("ERROR: watchdog at cycle %0d, step %0d, line %0d", cycle, step_id, pointer);
      $display("BENCH FAIL");
      $finish;
    end
  end

  // ring host: sends one frame at a time and checks every byte that comes back
  task automatic ring_check_byte(input int index);
    logic [7:0] want;
    logic [31:0] data;
    logic [32:0] seen;
    if (index < 6) begin
      ring_got[index] = ring_out_data;
    end
    case (index)
      0: want = ring_active_frame[7:0];
      2: want = ring_active_frame[23:16];
      default: want = ring_out_data;
    endcase
    if (ring_active_mode == RING_RETURN) begin
      want = ring_active_frame[8*index +: 8];
    end else if (index == 1) begin
      if (ring_active_mode == RING_RESPONSE) begin
        want = ring_active_frame[15:8] | 8'h80;
      end else if (ring_active_mode == RING_NOT_READY) begin
        want = ring_active_frame[15:8] | 8'hC0;
      end else if (ring_out_data[6]) begin
        want = ring_active_frame[15:8] | 8'hC0;
      end else begin
        want = ring_active_frame[15:8] | 8'h80;
      end
    end
    if (ring_out_data !== want) begin
      fail($sformatf("ring response byte %0d is %h, expected %h", index, ring_out_data, want));
    end
    if (index == 6 && ring_active_mode != RING_RETURN) begin
      data = {ring_out_data, ring_got[5], ring_got[4], ring_got[3]};
      seen = ring_got[1][6] ? {1'b1, data} : {1'b0, (data >> ring_active_shift) - ring_active_base};
      if (ring_active_note > 0) begin
        note[ring_active_note - 1] = seen;
      end
      if (ring_active_same > 0 && seen !== note[ring_active_same - 1]) begin
        fail($sformatf("node %0d register %h reads %h, which differs from note %0d (%h)", ring_active_frame[7:0],
                       ring_active_frame[23:16], data, ring_active_same - 1, note[ring_active_same - 1]));
      end
      if (ring_got[1][6] || ring_active_frame[8]) begin
        if (data !== ring_active_frame[55:24]) begin
          fail($sformatf("ring response data %h, expected %h", data, ring_active_frame[55:24]));
        end
      end else if (data < ring_active_low || data > ring_active_high) begin
        if (ring_active_low == ring_active_high) begin
          fail($sformatf("node %0d register %h reads %h, expected %h", ring_active_frame[7:0],
                         ring_active_frame[23:16], data, ring_active_low));
        end else begin
          fail($sformatf("node %0d register %h reads %h, expected %h to %h", ring_active_frame[7:0],
                         ring_active_frame[23:16], data, ring_active_low, ring_active_high));
        end
      end
    end
  endtask

  always @(posedge ring_clk) begin
    ring_edges <= ring_edges + 1;
  end

  always @(negedge ring_clk) begin
    ring_accept = (ring_high >= 3);
    ring_cycle = ring_cycle + 1;
    if (ring_reset_armed && ring_state == 2) begin
      if (ring_reset_delay <= 1) begin
        ring_reset_on = 1'b1;
        ring_reset_armed = 1'b0;
      end
      ring_reset_delay = ring_reset_delay - 1;
    end
    ring_level = ~ring_reset_on;

    // a reset cancels the frame in transit, which must never come back
    if (ring_reset_on || !ring_level) begin
      ring_state = 0;
      ring_received = 0;
      if (!ring_noise) begin
        ring_taken = ring_issued;
      end
      ring_completed = ring_taken;
    end

    if (trace && ring_out_valid === 1'b1) begin
      $display("ring cycle %0d (sent at %0d): out %h", ring_cycle, ring_sent_at, ring_out_data);
    end

    // returning bytes
    if (!ring_accept) begin
      // from a random start the output register is reset only at the second ring edge
      if (ring_edges > 1 && ring_out_valid !== 1'b0) begin
        fail("ring_out_valid high while the ring is in reset");
      end
    end else if (ring_state == 2 && ring_active_mode == RING_FORWARD) begin
      if (ring_cycle >= ring_sent_at + RING_NODES && ring_cycle < ring_sent_at + RING_NODES + 7) begin
        ring_offset = int'(ring_cycle - ring_sent_at - RING_NODES);
        if (ring_out_valid !== 1'b1 || ring_out_data !== ring_active_frame[8*ring_offset +: 8]) begin
          fail($sformatf("forwarded frame byte %0d wrong or late", ring_offset));
        end
      end else if (ring_out_valid !== 1'b0) begin
        fail("ring byte outside the forwarded frame");
      end
      if (ring_cycle == ring_sent_at + RING_NODES + 6) begin
        ring_state = 0;
        ring_completed = ring_taken;
      end
    end else if (ring_out_valid === 1'b1) begin
      if (ring_state == 2 && ring_active_mode != RING_SILENT) begin
        ring_check_byte(ring_received);
        ring_received = ring_received + 1;
        if (ring_received == 7) begin
          ring_state = 0;
          ring_received = 0;
          ring_completed = ring_taken;
        end
      end else begin
        fail($sformatf("unrequested ring byte %h", ring_out_data));
      end
    end else if (ring_out_valid !== 1'b0) begin
      fail("ring_out_valid unknown");
    end else if (ring_received != 0) begin
      fail("ring response frame with a gap");
      ring_state = 0;
      ring_received = 0;
      ring_completed = ring_taken;
    end
    if (ring_state == 2 && ring_received == 0 && ring_cycle > ring_deadline
        && ring_active_mode != RING_FORWARD) begin
      if (ring_active_mode != RING_SILENT) begin
        fail($sformatf("no ring response from node %0d within %0d ring cycles",
                       ring_active_frame[7:0], RING_DEADLINE));
      end
      ring_state = 0;
      ring_completed = ring_taken;
    end

    // sending
    ring_in_valid = 1'b0;
    ring_in_data = 8'($urandom);
    if (ring_state == 0 && ring_taken != ring_issued && ring_rst_n && ring_high >= 2) begin
      ring_taken = ring_issued;
      ring_active_frame = ring_frame;
      ring_active_mode = ring_mode;
      ring_active_bytes = ring_bytes;
      ring_active_note = ring_note;
      ring_active_same = ring_same;
      ring_active_shift = ring_shift;
      ring_active_base = ring_base;
      ring_active_low = ring_low;
      ring_active_high = ring_high_value;
      ring_index = 0;
      ring_received = 0;
      ring_state = 1;
      ring_sent_at = ring_cycle;
      ring_noise = 1'b0;
    end
    if (ring_state == 1) begin
      ring_in_valid = 1'b1;
      ring_in_data = ring_active_frame[8*ring_index +: 8];
      ring_index = ring_index + 1;
      if (ring_index == ring_active_bytes) begin
        ring_state = 2;
        ring_deadline = ring_cycle + (ring_active_mode == RING_SILENT ? RING_SILENCE : RING_DEADLINE);
      end
    end else if (ring_noise) begin
      ring_in_valid = 1'b1;
    end
  end

endmodule
