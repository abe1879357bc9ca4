-- Schedule writer, weight store, slot clear and read port of one slice, cycle by cycle.
-- One rule is one clock edge. The beamformer requests the air slot in every cycle and its
-- strobe reaches the slice input register LATENCY cycles later, while descriptors and weight
-- beats arrive as the top would send them. The read port has priority on every macro.

const
  -- 0 is the design, other values select the broken variants of "Protocol model check"
  FAULT: 0;

  BEAMS: 2;
  -- only this beam's weight words carry data, the other's stay 0
  WATCH: 0;
  SYMBOLS: 2;
  OSLOTS: 4;
  FRAME: 8;
  SCHED: 4;
  -- words per schedule macro, so a clear takes two cycles
  WORDS: 2;
  DEPTH: 2;
  -- strobe from bf_sym_valid to the slice input register, the contract's longest
  LATENCY: 6;
  -- shortest symbol after the strobe reaches the slice, in cycles
  GAP: 2;
  JUMP: 4;
  WAIT_LIMIT: 4;

type
  beam_t: 0..BEAMS-1;
  table_t: 0..1;
  data_t: 0..2;
  count_t: 0..FRAME-1;
  oslot_t: 0..OSLOTS-1;
  sched_t: 0..SCHED-1;
  word_t: 0..WORDS-1;
  index_t: 0..DEPTH-1;
  fill_t: 0..DEPTH;
  lead_t: 0..JUMP;
  choice_t: 0..8;
  strobe_choice_t: 0..JUMP+FRAME-1;

  entry_t: record
    valid: boolean;
    copy: table_t;
    beam: beam_t;
    symbol: count_t;
  end;

  claim_t: record
    beam: beam_t;
    symbol: count_t;
  end;

  load_t: record
    busy: boolean;
    beam: beam_t;
    table: table_t;
    data: data_t;
  end;

  -- what reaches the slice input register in one cycle
  input_t: enum { I_NONE, I_DESC, I_WT_FIRST, I_WT_LAST, I_WT_ABORT, I_RESET };

  -- what the beamformer does in one cycle besides its read
  strobe_t: enum { S_NONE, S_STEP1, S_STEP2, S_STEP3, S_JUMP };

  request_t: record
    valid: boolean;
    slot: sched_t;
    symbol: count_t;
    lead: lead_t;
    reference: array [beam_t] of data_t;
  end;

  response_t: record
    valid: boolean;
    zero: boolean;
    entry: entry_t;
    weight: data_t;
    expected: data_t;
    symbol: count_t;
    lead: lead_t;
    reference: array [beam_t] of data_t;
  end;

var
  -- beamformer
  bf_known: boolean;
  bf_air: count_t;
  -- reference: step of the strobe in flight (JUMP for a restart), 0 when the slice has it
  bf_lead: lead_t;
  strobe_timer: 0..LATENCY;
  strobe_target: count_t;
  since_strobe: 0..GAP;

  -- top, seen at the slice input
  top_loaded: array [table_t] of array [beam_t] of boolean;
  top_credits: fill_t;
  top_load: load_t;
  top_load_admitted: boolean;

  -- slice air and slots
  slice_known: boolean;
  slice_air: count_t;
  slice_ready: boolean;
  clearing: array [sched_t] of boolean;
  clear_word: array [sched_t] of word_t;
  sched: array [sched_t] of array [word_t] of entry_t;

  -- weight store
  weights: array [table_t] of array [beam_t] of data_t;
  unpack: load_t;
  buffer: load_t;
  buffer_wait: 0..WAIT_LIMIT;

  -- schedule writer
  queue: array [index_t] of claim_t;
  queue_fill: fill_t;
  writer_busy: boolean;
  writer_claim: claim_t;
  writer_old: entry_t;

  -- read port
  stage1: request_t;
  stage2: response_t;
  stage3: response_t;

  -- reference
  expect: array [table_t] of array [beam_t] of data_t;

-- Air count arithmetic

function ahead(a: count_t; b: count_t): count_t;
begin
  return (a + FRAME - b) % FRAME;
end;

function oslot_of(l: count_t): oslot_t;
begin
  return l / SYMBOLS;
end;

function table_of(l: count_t): table_t;
begin
  return (l / SYMBOLS) % 2;
end;

function last_symbol(l: count_t): boolean;
begin
  return l % SYMBOLS = SYMBOLS - 1;
end;

function writable(x: count_t): boolean;
begin
  return slice_known & (ahead(x, slice_air) = 2 | ahead(x, slice_air) = 3);
end;

function strobe_step(s: strobe_t): count_t;
begin
  switch s
  case S_STEP1: return 1;
  case S_STEP2: return 2;
  case S_STEP3: return 3;
  else return 0;
  end;
end;

-- Reset

procedure forget_loads(t: table_t);
begin
  for b: beam_t do
    top_loaded[t][b] := false;
    undefine expect[t][b];
  end;
end;

procedure forget_all_loads();
begin
  forget_loads(0);
  forget_loads(1);
end;

procedure drop_weights();
begin
  undefine unpack;
  unpack.busy := false;
  undefine buffer;
  buffer.busy := false;
  buffer_wait := 0;
end;

procedure flush_claims();
begin
  top_credits := top_credits + queue_fill;
  if writer_busy then
    top_credits := top_credits + 1;
  end;
  undefine queue;
  queue_fill := 0;
  writer_busy := false;
  undefine writer_claim;
  undefine writer_old;
end;

procedure free_claims();
var kept: array [index_t] of claim_t;
    n: fill_t;
begin
  -- entries whose symbol is frozen or on air are freed at the strobe
  undefine kept;
  n := 0;
  for i: index_t do
    if i < queue_fill then
      if writable(queue[i].symbol) then
        kept[n] := queue[i];
        n := n + 1;
      else
        cover "claim dropped at the freeze" true;
        top_credits := top_credits + 1;
      end;
    end;
  end;
  queue := kept;
  queue_fill := n;
end;

procedure core_reset();
begin
  strobe_timer := 0;
  undefine strobe_target;
  bf_lead := 0;
  since_strobe := GAP;

  forget_all_loads();
  top_credits := DEPTH;
  undefine top_load;
  top_load.busy := false;
  top_load_admitted := false;

  slice_known := false;
  undefine slice_air;
  slice_ready := false;
  for k: sched_t do
    clearing[k] := true;
    clear_word[k] := 0;
  end;
  drop_weights();
  undefine queue;
  queue_fill := 0;
  writer_busy := false;
  undefine writer_claim;
  undefine writer_old;

  undefine stage1;
  stage1.valid := false;
  undefine stage2;
  stage2.valid := false;
  undefine stage3;
  stage3.valid := false;
end;

startstate "power-up"
begin
  bf_known := false;
  undefine bf_air;
  for k: sched_t do
    for w: word_t do
      -- macro contents after power-up look like a valid entry of another symbol
      sched[k][w].valid := true;
      sched[k][w].copy := 0;
      sched[k][w].beam := WATCH;
      sched[k][w].symbol := (k + SCHED) % FRAME;
    end;
  end;
  -- only the watched beam carries weight data, the other beam's words stay 0
  for t: table_t do
    for b: beam_t do
      weights[t][b] := 0;
    end;
    weights[t][WATCH] := 2;
  end;
  core_reset();
end;

-- Strobe at the slice input, in order with descriptors and weight beats

function take_strobe(target: count_t): boolean;
var step: count_t;
    boundary: boolean;
    retire: boolean;
begin
  retire := false;
  if slice_known then
    step := ahead(target, slice_air);
    boundary := oslot_of(target) != oslot_of(slice_air);
    retire := step = 1 | (step <= 3 & !(boundary & top_load_admitted & FAULT != 4));
  end;

  if retire then
    for i: 0..2 do
      if i < step then
        clearing[(slice_air + i) % SCHED] := true;
        clear_word[(slice_air + i) % SCHED] := 0;
      end;
    end;
    if boundary then
      forget_loads(1 - table_of(target));
      if top_load.busy & top_load.table = table_of(target) then
        -- the top drops a load for the new air slot with its section
        undefine top_load;
        top_load.busy := false;
      end;
      if unpack.busy & unpack.table = table_of(target) then
        undefine unpack;
        unpack.busy := false;
      end;
      if buffer.busy & buffer.table = table_of(target) & FAULT != 3 then
        cover "buffered weight word dropped at a boundary" true;
        undefine buffer;
        buffer.busy := false;
        buffer_wait := 0;
      end;
    end;
    slice_air := target;
    free_claims();
  else
    -- restart: first strobe, step of 4 or more, or a skipped symbol just after a load
    for k: sched_t do
      clearing[k] := true;
      clear_word[k] := 0;
    end;
    forget_all_loads();
    undefine top_load;
    top_load.busy := false;
    flush_claims();
    drop_weights();
    slice_known := true;
    slice_air := target;
  end;
  top_load_admitted := false;
  bf_lead := 0;
  since_strobe := 0;
  return retire;
end;

-- One clock cycle

procedure clock(input: input_t; beam: beam_t; data: data_t; strobe: strobe_t; target: count_t;
                stall: boolean);
var busy_sched: array [sched_t] of boolean;
    busy_table: array [table_t] of boolean;
    next1: request_t;
    next2: response_t;
    next3: response_t;
    e: entry_t;
    k: sched_t;
    t: table_t;
    b: beam_t;
begin
  for i: sched_t do
    busy_sched[i] := false;
  end;
  for i: table_t do
    busy_table[i] := false;
  end;

  -- read port: response registers
  if stage3.valid then
    if stage3.zero | !stage3.entry.valid then
      assert stage3.zero | stage3.weight = 0 "weights of an invalid entry not zero";
    elsif stage3.lead = JUMP then
      cover "stale entry answered after a jump" stage3.entry.symbol != stage3.symbol;
    else
      assert stage3.entry.symbol = stage3.symbol "entry of another symbol";
      assert stage3.entry.copy = table_of(stage3.symbol) "copy bit differs from the O-RAN slot";
      assert !isundefined(stage3.expected) "entry names a beam not loaded for its O-RAN slot";
      assert stage3.weight = stage3.expected "wrong weights";
    end;
  end;

  -- read port: weight table access
  next3 := stage2;
  if stage2.valid & !stage2.zero & stage2.entry.valid then
    busy_table[stage2.entry.copy] := true;
    next3.weight := weights[stage2.entry.copy][stage2.entry.beam];
    if isundefined(stage2.reference[stage2.entry.beam]) then
      undefine next3.expected;
    else
      next3.expected := stage2.reference[stage2.entry.beam];
    end;
  elsif stage2.valid then
    next3.weight := 0;
  end;

  -- read port: schedule access, or zero while the slot is cleared
  undefine next2;
  next2.valid := stage1.valid;
  if stage1.valid then
    next2.symbol := stage1.symbol;
    next2.lead := stage1.lead;
    next2.reference := stage1.reference;
    if clearing[stage1.slot] & FAULT != 1 then
      cover "read of a slot being cleared" true;
      next2.zero := true;
    else
      busy_sched[stage1.slot] := true;
      next2.zero := clearing[stage1.slot];
      next2.entry := sched[stage1.slot][0];
      if !next2.entry.valid then
        undefine next2.entry;
        next2.entry.valid := false;
      end;
    end;
  end;

  -- read port: request register, one request every cycle
  undefine next1;
  next1.valid := bf_known;
  if bf_known then
    next1.slot := bf_air % SCHED;
    next1.symbol := bf_air;
    next1.lead := bf_lead;
    -- reference: weights loaded for the O-RAN slot on air when the request is made
    next1.reference := expect[table_of(bf_air)];
  end;

  -- slot clear, one word per cycle in every clearing macro
  for i: sched_t do
    if clearing[i] then
      -- a clear proceeds every cycle, also under reads of its slot
      if busy_sched[i] then
        error "clear waits for a read";
      else
        undefine sched[i][clear_word[i]];
        sched[i][clear_word[i]].valid := false;
        if clear_word[i] = WORDS - 1 then
          clearing[i] := false;
          clear_word[i] := 0;
        else
          clear_word[i] := clear_word[i] + 1;
        end;
      end;
    end;
  end;
  if !slice_ready & forall i: sched_t do !clearing[i] end then
    slice_ready := true;
  end;

  -- schedule writer: read, then write the merged entry
  if writer_busy then
    k := writer_claim.symbol % SCHED;
    if (!writable(writer_claim.symbol) | clearing[k]) & FAULT != 2 then
      cover "claim dropped between read and write" true;
      writer_busy := false;
      top_credits := top_credits + 1;
    elsif !busy_sched[k] then
      assert writable(writer_claim.symbol) & !clearing[k] "write to a slot that is not writable";
      if k = bf_air % SCHED then
        assert bf_lead >= 2 "write to the slot that the beamformer reads";
        cover "write to the new air slot after a step of 2 or 3" bf_lead < JUMP;
      end;
      e := writer_old;
      if !e.valid then
        e.valid := true;
        e.copy := table_of(writer_claim.symbol);
        e.beam := writer_claim.beam;
        e.symbol := writer_claim.symbol;
      else
        assert e.symbol = writer_claim.symbol "valid entry left from another symbol";
        cover "conflict" e.beam != writer_claim.beam;
      end;
      sched[k][0] := e;
      writer_busy := false;
      top_credits := top_credits + 1;
    else
      cover "writer waits for a read" true;
    end;
    if !writer_busy then
      undefine writer_claim;
      undefine writer_old;
    end;
  elsif queue_fill > 0 & stall then
    -- the writer is busy with other words of its symbol
  elsif queue_fill > 0 then
    k := queue[0].symbol % SCHED;
    assert writable(queue[0].symbol) "claim for a slot that is not writable";
    if !clearing[k] & !busy_sched[k] then
      writer_busy := true;
      writer_claim := queue[0];
      writer_old := sched[k][0];
      queue[0] := queue[1];
      undefine queue[DEPTH - 1];
      queue_fill := queue_fill - 1;
    end;
  end;

  -- weight store: write the buffered word when its table is not read
  if buffer.busy then
    t := buffer.table;
    b := buffer.beam;
    if busy_table[t] then
      cover "weight write waits for a read" true;
      assert buffer_wait < WAIT_LIMIT "weight write starved by reads";
      buffer_wait := buffer_wait + 1;
    else
      assert slice_known & t != table_of(slice_air) "weight write into the air table";
      if t = table_of(bf_air) & bf_lead != JUMP then
        assert isundefined(expect[t][b]) | expect[t][b] = buffer.data "weight write changes weights that are read";
      end;
      weights[t][b] := buffer.data;
      undefine buffer;
      buffer.busy := false;
      buffer_wait := 0;
    end;
  end;

  -- slice input register
  if strobe_timer = 1 then
    if !take_strobe(strobe_target) then
      -- reads issued since the strobe may see the schedule from before the restart
      if next1.valid then
        next1.lead := JUMP;
      end;
      if next2.valid then
        next2.lead := JUMP;
      end;
      if next3.valid & next3.lead != 0 then
        next3.lead := JUMP;
      end;
    end;
  else
    switch input
    case I_DESC:
      assert queue_fill < DEPTH "descriptor without a free entry";
      queue[queue_fill].beam := beam;
      queue[queue_fill].symbol := (slice_air + 3) % FRAME;
      queue_fill := queue_fill + 1;
      top_credits := top_credits - 1;

    case I_WT_FIRST:
      assert !unpack.busy "weight load starts while another is in progress";
      top_load.busy := true;
      top_load.beam := beam;
      top_load.table := 1 - table_of(slice_air);
      top_load.data := data;
      unpack := top_load;
      undefine unpack.data;

    case I_WT_LAST:
      -- admission at the end of the section
      cover "weights late in the last symbol" last_symbol(slice_air);
      if top_load.table = 1 - table_of(slice_air) & !last_symbol(slice_air) then
        top_loaded[top_load.table][top_load.beam] := true;
        expect[top_load.table][top_load.beam] := top_load.data;
        top_load_admitted := true;
        cover "load admitted with no free entry" top_credits = 0;
      end;
      assert unpack.busy "last weight beat without a load in progress";
      assert !buffer.busy "weight word finished while the buffer is full";
      buffer := top_load;
      buffer_wait := 0;
      undefine unpack;
      unpack.busy := false;
      undefine top_load;
      top_load.busy := false;

    case I_WT_ABORT:
      cover "truncated weight load" true;
      undefine unpack;
      unpack.busy := false;
      undefine top_load;
      top_load.busy := false;

    else
    end;
  end;

  -- beamformer strobe, seen at the slice LATENCY cycles later
  if strobe_timer > 0 then
    strobe_timer := strobe_timer - 1;
    if strobe_timer = 0 then
      undefine strobe_target;
    end;
  elsif since_strobe < GAP then
    since_strobe := since_strobe + 1;
  end;
  if strobe != S_NONE then
    if strobe = S_JUMP then
      bf_air := target;
      bf_lead := JUMP;
    else
      bf_air := (bf_air + strobe_step(strobe)) % FRAME;
      bf_lead := strobe_step(strobe);
    end;
    bf_known := true;
    strobe_timer := LATENCY;
    strobe_target := bf_air;
  end;

  stage1 := next1;
  stage2 := next2;
  stage3 := next3;
end;

-- Inputs of one cycle: what reaches the slice input register, and the beamformer's strobe

function input_of(c: choice_t): input_t;
begin
  switch c
  case 0: return I_NONE;
  case 1, 2: return I_DESC;
  case 3, 4, 5: return I_WT_FIRST;
  case 6: return I_WT_LAST;
  case 7: return I_WT_ABORT;
  else return I_RESET;
  end;
end;

function beam_of(c: choice_t): beam_t;
begin
  switch c
  case 2, 5: return 1;
  else return WATCH;
  end;
end;

function data_of(c: choice_t): data_t;
begin
  switch c
  case 4: return 1;
  else return 0;
  end;
end;

function strobe_of(x: strobe_choice_t): strobe_t;
begin
  switch x
  case 0: return S_NONE;
  case 1: return S_STEP1;
  case 2: return S_STEP2;
  case 3: return S_STEP3;
  else return S_JUMP;
  end;
end;

function target_of(x: strobe_choice_t): count_t;
begin
  if x >= JUMP then
    return x - JUMP;
  end;
  return 0;
end;

ruleset choice: choice_t; strobe_choice: strobe_choice_t; stall: boolean do
  rule "cycle"
    (!stall | (queue_fill > 0 & !writer_busy))

    -- top: what it may send under the admission rules
    & (input_of(choice) != I_DESC
       | (strobe_timer != 1 & slice_known & slice_ready & top_credits > 0
          & top_loaded[table_of((slice_air + 3) % FRAME)][beam_of(choice)]
          & ahead(oslot_of((slice_air + 3) % FRAME), oslot_of(slice_air)) <= 1))
    & (input_of(choice) != I_WT_FIRST
       | (strobe_timer != 1 & slice_known & !top_load.busy & !last_symbol(slice_air)
          & !top_loaded[1 - table_of(slice_air)][beam_of(choice)]))
    & ((input_of(choice) != I_WT_LAST & input_of(choice) != I_WT_ABORT)
       | (strobe_timer != 1 & top_load.busy))

    -- beamformer: one strobe in flight, symbols at least GAP cycles apart
    & (strobe_choice = 0
       | (strobe_timer = 0 & since_strobe = GAP & input_of(choice) != I_RESET
          & (bf_known | strobe_choice >= JUMP)
          & (strobe_choice < JUMP | !bf_known | ahead(target_of(strobe_choice), bf_air) >= JUMP)
          & (strobe_choice != 3 | bf_air % SYMBOLS = 0)))
  ==>
  begin
    if input_of(choice) = I_RESET then
      cover "reset while a weight word waits" buffer.busy;
      core_reset();
    else
      clock(input_of(choice), beam_of(choice), data_of(choice), strobe_of(strobe_choice),
            target_of(strobe_choice), stall);
    end;
  end;
end;

-- Properties

invariant "credits are conserved"
  top_credits + queue_fill + (writer_busy ? 1 : 0) = DEPTH;

invariant "weights of the watched beam are known once loaded"
  forall t: table_t do
    (top_loaded[t][WATCH] & slice_known & t = table_of(slice_air)) -> weights[t][WATCH] != 2
  end;

liveness "settles"
  slice_ready & !buffer.busy & queue_fill = 0 & !writer_busy
  & forall i: sched_t do !clearing[i] end;
