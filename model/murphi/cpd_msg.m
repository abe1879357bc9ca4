-- Slot and weight-table protocol of the C-plane section decoder, message level.
-- The top admits sections against the air count, sends weights for the next O-RAN slot and
-- descriptors, and the slice writes claims into its writable schedule slots while the
-- beamformer reads the air slot. Messages reach the slice at once except the strobe, which
-- waits in the distributor, so the beamformer and the top can be one strobe ahead.

const
  -- 0 is the design, other values select the broken variants of "Protocol model check"
  FAULT: 0;

  BEAMS: 2;
  -- only this beam's weight words carry data, the other's stay 0
  WATCH: 0;
  -- four symbols is the least that keeps sections for the air slot and the last-symbol rule
  SYMBOLS: 4;
  -- slot count modulo 4, as the slices see it, so that the window never wraps
  OSLOTS: 4;
  FRAME: 16;
  SCHED: 4;
  MARGIN: 3;
  DEPTH: 2;
  JUMP: 4;

type
  beam_t: 0..BEAMS-1;
  table_t: 0..1;
  data_t: 0..2;
  count_t: 0..FRAME-1;
  oslot_t: 0..OSLOTS-1;
  sched_t: 0..SCHED-1;
  index_t: 0..DEPTH-1;
  fill_t: 0..DEPTH;
  owner_t: 0..DEPTH;
  lead_t: 0..JUMP;

  -- the model runs in two parts that share no state: the weight tables with one beam and
  -- one descriptor entry, and the schedule claims with two beams and two entries
  scope_t: enum { S_WEIGHTS, S_CLAIMS };

  entry_t: record
    valid: boolean;
    copy: table_t;
    beam: beam_t;
    owner: owner_t;
    symbol: count_t;
  end;

  desc_t: record
    beam: beam_t;
    copy: table_t;
    first: count_t;
    written: boolean;
  end;

  strobe_t: record
    busy: boolean;
    restart: boolean;
    step: 0..3;
    air: count_t;
  end;

  phase_t: enum { P_IDLE, P_WEIGHTS, P_TAIL };

  section_t: record
    phase: phase_t;
    beam: beam_t;
    oslot: oslot_t;
    first: count_t;
    ext1: boolean;
    data: data_t;
    sent: boolean;
    boundary: boolean;
    dropped: boolean;
    straddles: boolean;
  end;

  word_t: record
    busy: boolean;
    beam: beam_t;
    table: table_t;
    data: data_t;
  end;

var
  scope: scope_t;

  -- beamformer, and the air count that the top takes from it at once
  air_known: boolean;
  air: count_t;
  -- reference: step of the strobe in flight (JUMP for a restart), 0 when the slice has it
  lead: lead_t;

  -- top
  top_known: boolean;
  top_loaded: array [table_t] of array [beam_t] of boolean;
  top_credits: fill_t;
  top_load_admitted: boolean;
  top_section: section_t;

  -- strobe on its way through the distributor
  flight: strobe_t;

  -- slice
  slice_known: boolean;
  slice_air: count_t;
  slice_ready: boolean;
  slice_clearing: array [sched_t] of boolean;
  slice_sched: array [sched_t] of entry_t;
  slice_table: array [table_t] of array [beam_t] of data_t;
  slice_unpack: word_t;
  slice_buffer: word_t;
  slice_buffer_recent: boolean;
  slice_desc: array [index_t] of desc_t;
  slice_desc_fill: fill_t;

  -- reference: weights loaded for the O-RAN slot that each table serves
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

function in_window(x: count_t; base: count_t; low: count_t): boolean;
begin
  return ahead(x, base) >= low & ahead(x, base) < FRAME / 2;
end;

function writable(x: count_t): boolean;
begin
  return slice_known & (ahead(x, slice_air) = 2 | ahead(x, slice_air) = 3);
end;

function depth(): fill_t;
begin
  if scope = S_WEIGHTS then
    return 1;
  end;
  return DEPTH;
end;

-- Slice: messages from the distributor

procedure free_entries(all: boolean);
var kept: array [index_t] of desc_t;
    moved: array [owner_t] of owner_t;
    n: fill_t;
begin
  undefine kept;
  n := 0;
  for i: owner_t do
    moved[i] := DEPTH;
  end;
  for i: index_t do
    if i < slice_desc_fill then
      if all | !in_window(slice_desc[i].first, slice_air, 2) then
        assert top_credits < depth() "credit returned beyond the depth";
        top_credits := top_credits + 1;
      else
        kept[n] := slice_desc[i];
        moved[i] := n;
        n := n + 1;
      end;
    end;
  end;
  slice_desc := kept;
  slice_desc_fill := n;

  -- reference: entries follow their owners through the compaction
  for k: sched_t do
    if slice_sched[k].valid then
      slice_sched[k].owner := moved[slice_sched[k].owner];
    end;
  end;
end;

procedure drop_weights(all: boolean; t: table_t);
begin
  if slice_unpack.busy & (all | slice_unpack.table = t) then
    cover "weight load dropped by a strobe" true;
    undefine slice_unpack;
    slice_unpack.busy := false;
  end;
  if slice_buffer.busy & (all | slice_buffer.table = t) then
    cover "buffered weight word dropped by a strobe" true;
    undefine slice_buffer;
    slice_buffer.busy := false;
  end;
end;

procedure slice_strobe(s: strobe_t);
begin
  if s.restart then
    for k: sched_t do
      slice_clearing[k] := true;
    end;
    slice_known := true;
    slice_air := s.air;
    free_entries(true);
    drop_weights(true, 0);
  else
    if !slice_known then
      error "retire before the air time is known";
    end;
    assert ahead(s.air, slice_air) = s.step "strobe step differs between top and slice";

    -- a retired slot is cleared well within a symbol
    for i: 0..2 do
      if i < s.step then
        undefine slice_sched[(slice_air + i) % SCHED];
        slice_sched[(slice_air + i) % SCHED].valid := false;
      end;
    end;
    if oslot_of(s.air) != oslot_of(slice_air) then
      drop_weights(false, table_of(s.air));
    end;
    slice_air := s.air;
    free_entries(false);
  end;
end;

procedure slice_descriptor(beam: beam_t; copy: table_t; first: count_t);
begin
  if !slice_known | !slice_ready | slice_desc_fill = depth() then
    error "descriptor without a free entry or before the slice is ready";
  end;
  if !in_window(first, slice_air, MARGIN) then
    error "descriptor for a slot that is not writable";
  end;
  slice_desc[slice_desc_fill].beam := beam;
  slice_desc[slice_desc_fill].copy := copy;
  slice_desc[slice_desc_fill].first := first;
  slice_desc[slice_desc_fill].written := false;
  slice_desc_fill := slice_desc_fill + 1;
end;

procedure slice_weight_first(beam: beam_t; t: table_t);
begin
  if slice_unpack.busy then
    error "weight load starts while another is in progress";
  end;
  if !slice_known | t = table_of(slice_air) then
    error "weight load for the air table";
  end;
  slice_unpack.busy := true;
  slice_unpack.beam := beam;
  slice_unpack.table := t;
end;

procedure slice_weight_last(data: data_t);
begin
  if !slice_unpack.busy then
    error "last weight beat without a load in progress";
  end;
  if slice_buffer.busy then
    error "weight word finished while the buffer is full";
  end;
  slice_buffer := slice_unpack;
  slice_buffer.data := data;
  slice_buffer_recent := true;
  undefine slice_unpack;
  slice_unpack.busy := false;
end;

-- Top: loaded bits and strobes

procedure forget_table(t: table_t; keep_loaded: boolean);
begin
  for b: beam_t do
    if !keep_loaded then
      top_loaded[t][b] := false;
    end;
    undefine expect[t][b];
  end;
end;

procedure send_strobe(restart: boolean; step: 0..3);
begin
  flight.busy := true;
  flight.restart := restart;
  flight.step := step;
  flight.air := air;
  lead := step;
  if restart then
    lead := JUMP;
  end;
  top_load_admitted := false;
  slice_buffer_recent := false;
  if top_section.phase != P_IDLE then
    top_section.straddles := true;
  end;
end;

procedure top_restart();
begin
  forget_table(0, FAULT = 1);
  forget_table(1, FAULT = 1);
  if top_section.phase != P_IDLE then
    top_section.dropped := true;
    top_section.phase := P_TAIL;
  end;
  send_strobe(true, 0);
end;

procedure top_strobe(old: count_t);
var step: count_t;
    boundary: boolean;
begin
  step := ahead(air, old);
  boundary := oslot_of(air) != oslot_of(old);

  if !top_known then
    -- first strobe after reset acts as a jump without a timing error
    top_known := true;
    top_restart();

  elsif step = 0 then
    -- repeated strobe, ignored

  elsif step = 1 | (step <= 3 & !(boundary & top_load_admitted & FAULT != 5)) then
    if boundary then
      forget_table(1 - table_of(air), false);
      if top_section.phase != P_IDLE then
        top_section.boundary := true;
      end;
      if top_section.phase = P_WEIGHTS & top_section.oslot = oslot_of(air) then
        -- the rest of the load is not sent, and the slice drops the beam in progress
        top_section.phase := P_TAIL;
      end;
    end;
    send_strobe(false, step);

  else
    -- a skipped symbol at a slot boundary can strand a weight word admitted just before
    cover "step of 2 or 3 into a new slot after a load, taken as a jump" step <= 3;
    cover "jump with loaded beams" exists t: table_t do exists b: beam_t do top_loaded[t][b] end end;
    top_restart();
  end;
end;

-- Power-up and core reset

procedure core_reset();
begin
  top_known := false;
  for t: table_t do
    for b: beam_t do
      top_loaded[t][b] := false;
      undefine expect[t][b];
    end;
  end;
  top_credits := depth();
  top_load_admitted := false;
  undefine top_section;
  top_section.phase := P_IDLE;

  undefine flight;
  flight.busy := false;
  lead := 0;

  slice_known := false;
  undefine slice_air;
  slice_ready := false;
  for k: sched_t do
    slice_clearing[k] := true;
  end;
  undefine slice_unpack;
  slice_unpack.busy := false;
  undefine slice_buffer;
  slice_buffer.busy := false;
  slice_buffer_recent := false;
  undefine slice_desc;
  slice_desc_fill := 0;
end;

ruleset part: scope_t do
startstate "power-up"
begin
  scope := part;
  air_known := false;
  undefine air;
  for k: sched_t do
    -- macro contents after power-up look like a valid entry of another symbol
    slice_sched[k].valid := true;
    slice_sched[k].copy := 0;
    slice_sched[k].beam := WATCH;
    slice_sched[k].owner := DEPTH;
    slice_sched[k].symbol := (k + SCHED) % FRAME;
  end;
  -- only the watched beam carries weight data, the other beam's words stay 0
  for t: table_t do
    for b: beam_t do
      slice_table[t][b] := 0;
    end;
    if scope = S_WEIGHTS then
      slice_table[t][WATCH] := 2;
    end;
  end;
  core_reset();
end;
end;

rule "core reset"
  true
==>
begin
  core_reset();
end;

-- Beamformer strobes: one in the distributor, and a symbol is long enough to write a
-- buffered weight word, to finish the clear after a restart and to receive a section

function strobe_allowed(): boolean;
begin
  return !flight.busy
       & (!slice_buffer.busy | slice_buffer_recent)
       & (top_section.phase = P_IDLE | !top_section.straddles)
       & (!slice_known | forall k: sched_t do !slice_clearing[k] end);
end;

ruleset step: 0..3 do
  rule "strobe step"
    air_known & strobe_allowed()
  ==>
  var old: count_t;
  begin
    old := air;
    air := (air + step) % FRAME;
    top_strobe(old);
  end;
end;

ruleset target: count_t do
  rule "strobe jump"
    (!air_known | ahead(target, air) >= JUMP) & strobe_allowed()
  ==>
  var old: count_t;
  begin
    old := target;
    if air_known then
      old := air;
    end;
    air_known := true;
    air := target;
    top_strobe(old);
  end;
end;

rule "strobe reaches the slice"
  flight.busy
==>
var s: strobe_t;
begin
  s := flight;
  undefine flight;
  flight.busy := false;
  lead := 0;
  slice_strobe(s);
end;

-- Beamformer reads of the air slot

rule "read"
  air_known
==>
var k: sched_t;
    e: entry_t;
begin
  k := air % SCHED;
  e := slice_sched[k];
  if slice_clearing[k] & FAULT != 2 then
    cover "read of a slot being cleared" true;
  elsif e.valid then
    if lead = JUMP then
      -- within the strobe latency after a restart the old schedule is still seen
      cover "stale entry read after a jump" e.symbol != air;
    else
      assert e.symbol = air "entry of another symbol";
      assert e.copy = table_of(air) "copy bit differs from the O-RAN slot";
      if scope = S_WEIGHTS then
        assert !isundefined(expect[e.copy][e.beam]) "entry names a beam not loaded for its O-RAN slot";
        assert slice_table[e.copy][e.beam] = expect[e.copy][e.beam] "wrong weights";
      end;
    end;
  end;
end;

-- Top: sections, admitted at their end

function section_first(r: 0..1; start: 0..SYMBOLS-1): count_t;
begin
  return ((oslot_of(air) + r) % OSLOTS) * SYMBOLS + start;
end;

function weights_allowed(s: section_t; at_end: boolean): boolean;
begin
  return s.oslot = (oslot_of(air) + 1) % OSLOTS
       & (!last_symbol(air) | FAULT = 3)
       & !s.boundary
       & (!top_loaded[s.oslot % 2][s.beam] | (FAULT = 4 & at_end));
end;

ruleset b: beam_t; r: 0..1; start: 0..SYMBOLS-1; ext1: boolean; data: 0..1 do
  rule "section header"
    top_known & top_section.phase = P_IDLE & !flight.busy
    & in_window(section_first(r, start), air, MARGIN)
    & (scope = S_WEIGHTS -> b = WATCH)
    & (scope = S_CLAIMS -> !ext1)
    & (ext1 | data = 0)
  ==>
  begin
    top_section.beam := b;
    top_section.oslot := (oslot_of(air) + r) % OSLOTS;
    top_section.first := section_first(r, start);
    top_section.ext1 := ext1;
    top_section.sent := false;
    top_section.boundary := false;
    top_section.dropped := false;
    top_section.straddles := false;
    top_section.phase := P_TAIL;
    if ext1 then
      top_section.data := data;
      if weights_allowed(top_section, false) then
        if FAULT = 4 then
          -- broken: loaded bit set at the extension header
          top_loaded[top_section.oslot % 2][b] := true;
          expect[top_section.oslot % 2][b] := data;
        end;
        slice_weight_first(b, top_section.oslot % 2);
        top_section.phase := P_WEIGHTS;
      end;
    end;
  end;
end;

-- The buffer is written before the next word is complete, which the cycle model checks.
rule "last weight beat"
  top_section.phase = P_WEIGHTS & !flight.busy & !slice_buffer.busy
==>
begin
  slice_weight_last(top_section.data);
  top_section.sent := true;
  top_section.phase := P_TAIL;
end;

rule "message truncated"
  top_section.phase != P_IDLE & top_section.ext1 & !flight.busy
==>
begin
  if top_section.phase = P_WEIGHTS then
    cover "truncated weight load" true;
    undefine slice_unpack;
    slice_unpack.busy := false;
  end;
  undefine top_section;
  top_section.phase := P_IDLE;
end;

rule "section end"
  top_section.phase = P_TAIL & !flight.busy
==>
var s: section_t;
    t: table_t;
    on_time: boolean;
    weights_ok: boolean;
begin
  s := top_section;
  t := s.oslot % 2;

  -- admission rules 2 to 6
  on_time := !s.dropped
           & in_window(s.first, air, MARGIN)
           & (s.oslot = oslot_of(air) | s.oslot = (oslot_of(air) + 1) % OSLOTS);
  if s.ext1 then
    weights_ok := on_time & weights_allowed(s, true);
    if weights_ok then
      assert s.sent "load admitted whose weights did not reach the slices";
      top_loaded[t][s.beam] := true;
      top_load_admitted := true;
      expect[t][s.beam] := s.data;
    else
      cover "weights late in the last symbol" on_time & s.sent & last_symbol(air);
    end;
  else
    -- every beam counts as loaded in the claims part
    weights_ok := on_time & (top_loaded[t][s.beam] | scope = S_CLAIMS);
  end;

  -- rule 7: credits gate only the claim
  if weights_ok then
    if top_credits > 0 & slice_ready then
      top_credits := top_credits - 1;
      slice_descriptor(s.beam, t, s.first);
    elsif s.ext1 then
      cover "load admitted without an entry" true;
    end;
  end;

  undefine top_section;
  top_section.phase := P_IDLE;
end;

-- Slice: clear after reset and restart, weight store, schedule writer

rule "slot clear"
  exists k: sched_t do slice_clearing[k] end
==>
begin
  for k: sched_t do
    if slice_clearing[k] then
      undefine slice_sched[k];
      slice_sched[k].valid := false;
      slice_clearing[k] := false;
    end;
  end;
  slice_ready := true;
end;

rule "weight write"
  slice_buffer.busy
==>
var t: table_t;
    b: beam_t;
begin
  t := slice_buffer.table;
  b := slice_buffer.beam;
  assert slice_known & t != table_of(slice_air) "weight write into the air table";
  if t = table_of(air) then
    assert isundefined(expect[t][b]) | expect[t][b] = slice_buffer.data "weight write changes weights that are read";
  end;
  slice_table[t][b] := slice_buffer.data;
  undefine slice_buffer;
  slice_buffer.busy := false;
  slice_buffer_recent := false;
end;

function earlier_claim(i: index_t; x: count_t): boolean;
begin
  return exists i2: index_t do
           i2 < i & !slice_desc[i2].written & slice_desc[i2].first = x
         end;
end;

ruleset i: index_t do
  rule "schedule write"
    i < slice_desc_fill & !slice_desc[i].written
    & writable(slice_desc[i].first)
    & !slice_clearing[slice_desc[i].first % SCHED]
    & (FAULT = 6 | !earlier_claim(i, slice_desc[i].first))
  ==>
  var x: count_t;
      k: sched_t;
      e: entry_t;
  begin
    x := slice_desc[i].first;
    k := x % SCHED;
    e := slice_sched[k];

    -- ownership
    if k = air % SCHED then
      assert lead >= 2 "write to the slot that the beamformer reads";
      cover "write to the new air slot after a step of 2 or 3" lead < JUMP;
    end;

    if !e.valid then
      e.valid := true;
      e.copy := slice_desc[i].copy;
      e.beam := slice_desc[i].beam;
      e.owner := i;
      e.symbol := x;
      slice_sched[k] := e;
    else
      assert e.symbol = x "valid entry left from another symbol";
      if e.beam != slice_desc[i].beam then
        -- conflict: the earlier section keeps the PRB
        assert e.owner < i "later section took the PRB";
        cover "conflict" true;
      end;
    end;
    slice_desc[i].written := true;
  end;
end;

-- Properties

invariant "credits are conserved"
  top_credits + slice_desc_fill = depth();

invariant "slice follows the top"
  (slice_known & !flight.busy) -> slice_air = air;

-- Deadlock: every entry in use is freed by a later strobe, and the strobe itself can only
-- wait for work that is always enabled (a strobe in flight, a buffered word, a clear, a section).
invariant "entries are freed by the strobes to come"
  forall i: index_t do
    i < slice_desc_fill -> in_window(slice_desc[i].first, slice_air, 2)
  end;

invariant "a strobe waits only for work in progress"
  strobe_allowed() | flight.busy | slice_buffer.busy | top_section.phase != P_IDLE
  | exists k: sched_t do slice_clearing[k] end;
