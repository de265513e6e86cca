-- dwo_cdc_fifo of two entries, or dwo_cdc_mirror, between two domains that
-- each have a raw reset, a dwo_reset_sync chain and a dwo_cdc_link per end

const
  MIRROR: false;
  UNIT_RESET: false;
  TRACES: false;
  POWER_UP_FREE: false;
  POWER_UP_SIDE: 0;
  ECHO_BLOCK: true;
  ECHO_BLOCK_LATE: true;
  HELD_KEPT: true;
  UPSET: false;
  UPSET_SIDE: 2;

  -- STATUS bit of a mirror. The end in pclk (STATUS_SIDE) enters it
  -- directly, and with STATUS_ENDS the other end enters through a flop in
  -- its own clock and two stages in pclk.
  STATUS: false;
  STATUS_SIDE: 1;
  STATUS_ENDS: true;

  -- the bit must stay high from a rise with no partner reset in either
  -- monitor's first two stages, or with false from any rise
  STATUS_CLEAR_RISE: true;

  -- K of the writing or loading side and of the reading or taking side
  SOURCE_STAGES: 5;
  DESTINATION_STAGES: 8;

  -- held word values beside the tags
  CLEARED: 4;
  CORRUPT: 5;

  -- guided runs of earlier counterexamples
  RESET_ASSERT: 0;
  RESET_RELEASE: 2;
  CLOCK_EDGE: 4;
  NO_EVENT: 6;
  TRACE_COUNT: 7;
  SCRIPT_STEPS: 34;

  -- rounds of edges run at once after the resets end, edges of the faster
  -- clock in a round, and the rates tried (1 for equal rates, 3 for either
  -- clock faster too)
  ROUNDS: 64;
  SPEED: 3;
  SCHEDULES: 3;

  POWER_UP_BITS: MIRROR ? 9 : 10;
  START_COUNT: TRACES ? TRACE_COUNT : (POWER_UP_FREE ? 1 << POWER_UP_BITS : 1);

type
  side_t: 0..1;
  pointer_t: 0..3;
  late_t: 0..(MIRROR ? 1 : 3);
  tag_t: 0..3;
  word_t: 0..5;
  count_t: 0..4;
  chain_t: 0..8;
  cut_t: 0..2;
  output_t: 0..31;
  trace_t: 0..TRACE_COUNT;
  step_t: 0..SCRIPT_STEPS;
  event_t: 0..NO_EVENT;
  since_t: 0..4;

  end_t: record
    -- raw reset and dwo_reset_sync
    reset: boolean;
    chain: chain_t;
    partner_chain: 0..2;

    -- dwo_reset_monitor and dwo_cdc_link
    first: boolean;
    echo_block: boolean;
    echo_block_late: boolean;
    middle: boolean;
    seen: boolean;
    seen_late: boolean;
    pending: boolean;
    req_first: boolean;
    req_sync: boolean;
    echo_first: boolean;
    echo_sync: boolean;
    req: boolean;
    echo: boolean;
    done: boolean;
    running: boolean;

    -- binary pointer, or the request or acknowledge toggle, and its partner's synchronizer
    pointer: pointer_t;
    sync_first: pointer_t;
    sync_middle: pointer_t;
    sync: pointer_t;

    -- mirror source and destination
    was_running: boolean;
    flushed: boolean;
    holding: boolean;
    data: word_t;

    -- changes that the partner's next edge may still sample at the old value
    monitor_moved: boolean;
    moved_shared: pointer_t;
    moved_req: boolean;
    moved_echo: boolean;
  end;

  entry_t: record
    word: word_t;
    fresh: boolean;
  end;

  pending_t: record
    tag: tag_t;
    may_drop: boolean;
  end;

  tag_map_t: array [tag_t] of word_t;
  outputs_t: array [side_t] of output_t;
  ups_t: array [side_t] of boolean;

  -- run state of the end outside pclk as STATUS sees it
  observer_t: record
    flop: boolean;
    first: boolean;
    seen: boolean;
    moved: boolean;

    -- 1 once the end has been down on its own edge, then pclk edges since
    since: since_t;
  end;

var
  ends: array [side_t] of end_t;

  -- fifo storage, or the source's held word
  storage: array [0..1] of entry_t;
  held_word: word_t;
  held_fresh: boolean;

  -- words written and not yet read
  pending: array [0..3] of pending_t;
  pending_count: count_t;
  restarted: boolean;

  -- mirror load in flight
  loaded: boolean;
  in_flight: tag_t;
  in_flight_may_drop: boolean;
  flushed_since_load: boolean;

  quiet: boolean;
  trace: trace_t;
  step: step_t;

  -- STATUS, the upset taken, and 0, 1 or 2 for the bit high since the last
  -- reset, low since then, or risen again after it
  observer: observer_t;
  upset_taken: boolean;
  status_rise: 0..2;

-- side 0 writes or loads (the source), side 1 reads or takes (the destination)

function stages(side: side_t): chain_t;
begin
  if UNIT_RESET then
    return 2;
  end;
  if side = 0 then
    return SOURCE_STAGES;
  end;
  return DESTINATION_STAGES;
end;

function power_up(start: 0..START_COUNT - 1; side: side_t; index: 0..9): boolean;
begin
  if TRACES | !POWER_UP_FREE | side != POWER_UP_SIDE then
    return false;
  end;
  return (start >> index) % 2 = 1;
end;

function gray(value: pointer_t): pointer_t;
begin
  return value ^ (value >> 1);
end;

function within(bits: pointer_t; allowed: pointer_t): boolean;
begin
  return (bits % 2 = 0 | allowed % 2 = 1) & (bits < 2 | allowed >= 2);
end;

-- state that the partner samples
function shared(side: side_t): pointer_t;
begin
  if MIRROR then
    return ends[side].pointer;
  end;
  return gray(ends[side].pointer);
end;

function hold(side: side_t): boolean;
begin
  return !UNIT_RESET & (ends[side].seen | ends[side].pending);
end;

function running(side: side_t): boolean;
begin
  if UNIT_RESET then
    return ends[side].running;
  end;
  return ends[side].done & !hold(side);
end;

-- out of the reset of the end, so the control flops and synchronizers run
function end_active(side: side_t): boolean;
begin
  return ends[side].chain = stages(side) & (!UNIT_RESET | ends[side].partner_chain = 2);
end;

function domain_up(side: side_t): boolean;
begin
  return !ends[side].reset & ends[side].chain = stages(side);
end;

-- the partner's outputs are gated, or will be on its next edge
function isolated(side: side_t): boolean;
begin
  return ends[side].first | ends[side].middle | ends[side].seen | ends[side].pending;
end;

-- end outputs

function wr_ready(): boolean;
begin
  return running(0) & gray(ends[0].pointer) != (ends[0].sync ^ 3);
end;

function rd_valid(): boolean;
begin
  return running(1) & gray(ends[1].pointer) != ends[1].sync;
end;

function src_ready(): boolean;
begin
  return running(0) & ends[0].sync = ends[0].pointer;
end;

function src_flushed(): boolean;
begin
  if UNIT_RESET then
    return ends[0].flushed;
  end;
  return running(0) & !ends[0].was_running;
end;

function dst_valid(): boolean;
begin
  return ends[1].holding & running(1);
end;

function can_transfer(side: side_t): boolean;
begin
  if MIRROR then
    if side = 0 then
      return src_ready();
    end;
    return dst_valid();
  end;
  if side = 0 then
    return wr_ready();
  end;
  return rd_valid();
end;

function output(side: side_t): output_t;
var
  value: output_t;
begin
  value := 0;
  if running(side) then
    value := 8;
  end;
  if MIRROR then
    if side = 0 then
      if src_ready() then
        value := value + 1;
      end;
      if src_flushed() then
        value := value + 2;
      end;
    else
      if dst_valid() then
        value := value + 1 + ends[1].data;
      end;
      if ends[1].seen then
        value := value + 16;
      end;
    end;
  elsif side = 0 then
    if wr_ready() then
      value := value + 1;
    end;
  elsif rd_valid() then
    if isundefined(storage[ends[1].pointer % 2].word) then
      value := value + 7;
    else
      value := value + 1 + storage[ends[1].pointer % 2].word;
    end;
  end;
  return value;
end;

-- observer: an output of a running domain changes only on its own edge

procedure record_outputs(var before: outputs_t; var up: ups_t);
begin
  for side: side_t do
    before[side] := output(side);
    up[side] := domain_up(side);
  end;
end;

procedure observe(before: outputs_t; up: ups_t; owner: side_t);
begin
  for side: side_t do
    if side != owner & up[side] & domain_up(side) then
      assert output(side) = before[side] "output changed off its own clock edge";
    end;
  end;
end;

-- STATUS

-- the pclk synchronizers are out of reset
function observer_up(): boolean;
begin
  return end_active(STATUS_SIDE);
end;

function status(): boolean;
begin
  return running(STATUS_SIDE) & (!STATUS_ENDS | observer.seen);
end;

-- one pclk edge of the synchronizer
procedure status_edge(up: boolean; late: boolean);
begin
  if up then
    observer.seen := observer.first;
    observer.first := observer.flop != (late & observer.moved);
  end;
  observer.moved := false;
  if observer.since > 0 & observer.since < 4 then
    observer.since := observer.since + 1;
  end;
end;

-- the run-state flop takes running on an edge of its end
procedure status_flop(side: side_t; run_before: boolean);
begin
  if STATUS & side != STATUS_SIDE & observer.flop != run_before then
    observer.flop := run_before;
    observer.moved := true;
  end;
end;

function monitor_busy(side: side_t): boolean;
begin
  return ends[side].first | ends[side].middle;
end;

-- after every step
procedure status_check();
begin
  if STATUS then
    if running(1 - STATUS_SIDE) | observer.flop then
      observer.since := 0;
    elsif observer.first | observer.seen | observer.moved then
      if observer.since = 0 then
        observer.since := 1;
      end;
    else
      -- flop and both stages low and settled, so the bound is checked at once
      observer.since := 4;
    end;
    assert observer.since < 4 | !status() "STATUS high with an end down";

    -- with upsets the run checks the bound and liveness only
    if UPSET then
      return;
    end;
    if !status() then
      assert status_rise != 2 "STATUS fell without a reset";
      status_rise := 1;
    elsif status_rise = 1 & (!STATUS_CLEAR_RISE | !(monitor_busy(0) | monitor_busy(1))) then
      status_rise := 2;
    end;
  end;
end;

-- Guided runs of earlier counterexamples, with the events of each trace in
-- order. An own edge that the earlier model took between a raw reset and the
-- reset tree's clear is taken just before the assertion here.

function script(trace: trace_t; step: step_t): event_t;
begin
  switch trace
  case 1:
    -- crossing_release_deadlock, crossing_power_up_deadlock
    switch step
    case 0: return RESET_RELEASE;
    case 1: return RESET_RELEASE + 1;
    case 7, 8, 9: return CLOCK_EDGE + 1;
    else return CLOCK_EDGE;
    end;
  case 2:
    -- crossing_stale_read
    switch step
    case 0: return RESET_RELEASE;
    case 1: return RESET_RELEASE + 1;
    case 2, 3, 4, 8, 9, 10, 11: return CLOCK_EDGE;
    case 12: return RESET_ASSERT;
    else return CLOCK_EDGE + 1;
    end;
  case 3:
    -- crossing_changed_alive_deadlock
    switch step
    case 0, 7: return RESET_RELEASE;
    case 1: return RESET_RELEASE + 1;
    case 4, 5, 9, 11, 13, 17: return CLOCK_EDGE + 1;
    case 6: return RESET_ASSERT;
    else return CLOCK_EDGE;
    end;
  case 4:
    -- crossing_code_run_leaves_on_armed
    switch step
    case 0: return RESET_RELEASE;
    case 2: return RESET_RELEASE + 1;
    case 3, 4, 5, 11, 12, 13, 14: return CLOCK_EDGE;
    else return CLOCK_EDGE + 1;
    end;
  case 5:
    -- crossing_code_stale_run
    switch step
    case 0, 7, 18: return RESET_RELEASE;
    case 1: return RESET_RELEASE + 1;
    case 5, 17: return RESET_ASSERT;
    case 8, 9, 10, 12, 13, 14, 15: return CLOCK_EDGE;
    else return CLOCK_EDGE + 1;
    end;
  case 6:
    -- crossing_code_uninformed_run
    switch step
    case 0, 12: return RESET_RELEASE;
    case 2, 4, 8, 13, 14, 15, 16, 18, 22, 24, 27, 28, 29, 31: return CLOCK_EDGE;
    case 3, 19: return RESET_RELEASE + 1;
    case 9: return RESET_ASSERT;
    case 17: return RESET_ASSERT + 1;
    else return CLOCK_EDGE + 1;
    end;
  case 7:
    -- crossing_code_retracted_armed
    switch step
    case 0: return RESET_RELEASE;
    case 2, 14: return RESET_RELEASE + 1;
    case 3, 8, 9, 11, 13, 17, 21, 23, 24, 25, 27: return CLOCK_EDGE;
    case 12: return RESET_ASSERT + 1;
    else return CLOCK_EDGE + 1;
    end;
  else
    return NO_EVENT;
  end;
end;

function script_length(trace: trace_t): step_t;
begin
  switch trace
  case 1: return 10;
  case 2: return 18;
  case 3: return 18;
  case 4: return 17;
  case 5: return 23;
  case 6: return 34;
  case 7: return 30;
  else return 0;
  end;
end;

-- once a script has run, resets end and the remaining rules are free
function allowed(kind: event_t; side: side_t): boolean;
begin
  if !TRACES | step = script_length(trace) then
    return true;
  end;
  return script(trace, step) = kind + side;
end;

-- no late sample is taken once the sampling windows have passed
procedure windows_pass();
begin
  for side: side_t do
    ends[side].monitor_moved := false;
    ends[side].moved_shared := 0;
    ends[side].moved_req := false;
    ends[side].moved_echo := false;
  end;
  observer.moved := false;
end;

function settled(): boolean;
begin
  return !ends[0].monitor_moved & !ends[1].monitor_moved
         & ends[0].moved_shared = 0 & ends[1].moved_shared = 0
         & !ends[0].moved_req & !ends[1].moved_req
         & !ends[0].moved_echo & !ends[1].moved_echo
         & !observer.moved;
end;

procedure advance();
begin
  if TRACES & step < script_length(trace) then
    step := step + 1;
    if step = script_length(trace) then
      quiet := true;
      windows_pass();
    end;
  end;
end;

function replayed(number: trace_t): boolean;
begin
  return !TRACES | (trace = number & step = script_length(number));
end;

-- fifo words

procedure drop_allowed();
begin
  for i: 0..3 do
    if i < pending_count then
      pending[i].may_drop := true;
    end;
  end;
  if loaded then
    in_flight_may_drop := true;
  end;
end;

procedure discard_pending();
begin
  for i: 0..3 do
    if i < pending_count then
      assert pending[i].may_drop "word lost without a reset";
    end;
  end;
  undefine pending;
  pending_count := 0;
end;

procedure reader_discards();
begin
  discard_pending();
  undefine storage;
end;

-- The smallest tag not in use. A load replaces the word in flight, so only
-- the held word and the destination's word are kept apart from it.
function free_tag(): tag_t;
var
  used: boolean;
begin
  for tag: tag_t do
    used := false;
    for i: 0..3 do
      if i < pending_count & pending[i].tag = tag then
        used := true;
      end;
    end;
    if MIRROR & (held_word = tag | ends[1].data = tag) then
      used := true;
    end;
    if !used then
      return tag;
    end;
  end;
  error "no free tag";
end;

procedure write_word(index: 0..1; may_drop: boolean);
var
  tag: tag_t;
begin
  if upset_taken then
    undefine storage[index];
    return;
  end;

  -- words of the writer's previous pointer run can no longer be read
  if restarted then
    discard_pending();
    undefine storage;
    restarted := false;
  end;
  assert pending_count < 4 "writer overran the reader";
  tag := free_tag();
  storage[index].word := tag;
  storage[index].fresh := true;
  pending[pending_count].tag := tag;
  pending[pending_count].may_drop := may_drop;
  pending_count := pending_count + 1;
end;

procedure read_word(index: 0..1);
var
  position: 0..4;
begin
  if upset_taken then
    discard_pending();
    undefine storage[index];
    return;
  end;

  assert !isundefined(storage[index].word) "stale or phantom word read";
  assert storage[index].word != CORRUPT "corrupt word read";
  assert !storage[index].fresh "word read as it is written";

  position := 4;
  for i: 0..3 do
    if position = 4 & i < pending_count then
      if pending[i].tag = storage[index].word then
        position := i;
      end;
    end;
  end;
  assert position < 4 "word read twice";

  for i: 0..3 do
    if i < position then
      assert pending[i].may_drop "word skipped without a reset";
    end;
  end;
  for i: 0..3 do
    if i + position + 1 < pending_count then
      pending[i] := pending[i + position + 1];
    else
      undefine pending[i];
    end;
  end;
  pending_count := pending_count - position - 1;
  undefine storage[index];
end;

-- mirror loads

procedure set_held(word: word_t);
begin
  if held_word != word then
    held_word := word;
    held_fresh := true;
  end;
end;

procedure load_word(may_drop: boolean);
var
  tag: tag_t;
begin
  if loaded & !upset_taken then
    assert in_flight_may_drop "load lost without a reset";
    assert flushed_since_load "load lost without a flush";
  end;
  loaded := false;
  tag := free_tag();
  set_held(tag);
  loaded := true;
  in_flight := tag;
  in_flight_may_drop := may_drop;
  flushed_since_load := false;
end;

procedure take_word(word: word_t);
begin
  if upset_taken then
    loaded := false;
    undefine in_flight;
    in_flight_may_drop := false;
    flushed_since_load := false;
    return;
  end;

  assert word != CORRUPT "corrupt word taken";
  assert word != CLEARED "cleared word taken";
  assert loaded "word taken twice or never loaded";
  assert word = in_flight "stale word taken";
  loaded := false;
  undefine in_flight;
  in_flight_may_drop := false;
  flushed_since_load := false;
end;

-- a bit that changed at this side's latest step may be sampled either way
function either(a: pointer_t; b: pointer_t): pointer_t;
var
  result: pointer_t;
begin
  result := 0;
  if a % 2 = 1 | b % 2 = 1 then
    result := 1;
  end;
  if a >= 2 | b >= 2 then
    result := result + 2;
  end;
  return result;
end;

procedure record_moves(side: side_t; shared_before: pointer_t; req_before: boolean;
                       echo_before: boolean; merge: boolean);
var
  moved: pointer_t;
begin
  moved := shared(side) ^ shared_before;
  if merge then
    moved := either(moved, ends[side].moved_shared);
  end;
  ends[side].moved_shared := moved;
  ends[side].moved_req := ends[side].req != req_before | (merge & ends[side].moved_req);
  ends[side].moved_echo := ends[side].echo != echo_before | (merge & ends[side].moved_echo);
end;

-- a bit of the partner that changed since this side's last edge may be taken late
function late_allowed(side: side_t; late_shared: pointer_t; late_req: boolean;
                      late_echo: boolean; late_seen: boolean; late_block: boolean): boolean;
begin
  return (!(late_seen | late_block) | (!UNIT_RESET & ends[side].monitor_moved))
         & (!late_req | ends[1 - side].moved_req)
         & (!late_echo | ends[1 - side].moved_echo)
         & (late_shared = 0 | within(late_shared, ends[1 - side].moved_shared));
end;

-- preconditions of an edge, from the timing of the clear
function edge_allowed(side: side_t; late_echo: boolean): boolean;
begin
  if UNIT_RESET | ends[side].reset then
    return true;
  end;

  -- partner isolated before the shared state changes, (K - 1) T > T_P + B + M
  if ends[side].chain = stages(side) - 1 & !isolated(1 - side) then
    return false;
  end;

  -- no stale echo seen rising from edge K - 1 on, (K - 2) T > T_P + B + M
  if ends[side].chain = stages(side) - 2 & late_echo & ends[1 - side].echo then
    return false;
  end;
  return true;
end;

-- One edge of a side's clock, with the updates ordered so that each reads
-- the values from before the edge. A cut edge meets the reset tree's clear.
procedure edge(side: side_t; late_shared: pointer_t; late_req: boolean; late_echo: boolean;
               late_seen: boolean; late_block: boolean; offer: boolean; cut: cut_t);
var
  other: side_t;
  sampled_shared: pointer_t;
  sampled_req: boolean;
  sampled_echo: boolean;
  blocked: boolean;
  next_req: boolean;
  next_echo: boolean;
  hold_now: boolean;
  run_now: boolean;
  flushed_now: boolean;
  active: boolean;
  state_clear: boolean;
  transfer: boolean;
  may_drop: boolean;
  torn: boolean;
  chain: chain_t;
  shared_before: pointer_t;
  req_before: boolean;
  echo_before: boolean;
begin
  other := 1 - side;
  chain := ends[side].chain;
  shared_before := shared(side);
  req_before := ends[side].req;
  echo_before := ends[side].echo;
  hold_now := hold(side);
  run_now := running(side);
  flushed_now := MIRROR & side = 0 & src_flushed();
  active := end_active(side);
  state_clear := !UNIT_RESET & !ends[side].reset & chain = stages(side) - 1;
  transfer := offer & can_transfer(side);
  may_drop := ends[0].reset | ends[1].reset | ends[side].first | ends[side].middle
              | upset_taken;
  torn := false;

  -- partner signals
  sampled_shared := shared(other) ^ late_shared;
  sampled_req := ends[other].req != late_req;
  sampled_echo := ends[other].echo != late_echo;
  ends[other].moved_shared := 0;
  ends[other].moved_req := false;
  ends[other].moved_echo := false;

  -- data path
  if MIRROR & side = 0 then
    if flushed_now & loaded then
      flushed_since_load := true;
    end;
    if active then
      ends[0].was_running := run_now;
      if UNIT_RESET then
        ends[0].flushed := !ends[0].running;
      end;
    end;
    if state_clear then
      ends[0].pointer := 0;
      if !HELD_KEPT then
        set_held(CLEARED);
      end;
    elsif hold_now then
      ends[0].pointer := 0;
    elsif transfer then
      if cut = 0 then
        load_word(may_drop);
      else
        set_held(CORRUPT);
      end;
      if cut != 1 then
        ends[0].pointer := 1 - ends[0].pointer;
      end;
    end;
  elsif MIRROR then
    if transfer & cut = 0 then
      take_word(ends[1].data);
    end;
    if state_clear | hold_now then
      ends[1].pointer := 0;
    elsif ends[1].holding & offer & run_now & cut != 1 then
      ends[1].pointer := 1 - ends[1].pointer;
    end;
    if active then
      if !run_now then
        ends[1].holding := false;
        ends[1].data := CLEARED;
      elsif ends[1].holding then
        if offer then
          ends[1].holding := false;
          ends[1].data := CLEARED;
        end;
      elsif ends[1].sync != shared_before then
        torn := cut = 0 & held_fresh;
        ends[1].holding := true;
        ends[1].data := held_word;
      end;
    end;
    held_fresh := false;
  elsif side = 0 then
    if transfer then
      if cut = 0 then
        write_word(ends[0].pointer % 2, may_drop);
      else
        storage[ends[0].pointer % 2].word := CORRUPT;
        storage[ends[0].pointer % 2].fresh := true;
      end;
    end;
    if state_clear | hold_now then
      ends[0].pointer := 0;
      restarted := true;
    elsif transfer & cut != 1 then
      ends[0].pointer := (ends[0].pointer + 1) % 4;
    end;
  else
    if transfer & cut = 0 then
      read_word(ends[1].pointer % 2);
    end;
    if state_clear | hold_now then
      ends[1].pointer := 0;
      reader_discards();
    elsif transfer & cut != 1 then
      ends[1].pointer := (ends[1].pointer + 1) % 4;
    end;
    for i: 0..1 do
      if !isundefined(storage[i].fresh) then
        storage[i].fresh := false;
      end;
    end;
  end;

  -- partner monitor, pending and restart handshake
  if !UNIT_RESET then
    blocked := ECHO_BLOCK & ((ends[side].echo_block & !late_block)
                             | (ECHO_BLOCK_LATE & ends[side].echo_block_late));
    if active then
      next_req := !ends[side].done & !ends[side].echo_sync;
      next_echo := ends[side].req_sync & !blocked & !ends[side].seen
                   & !ends[side].seen_late & !ends[side].pending;
      ends[side].done := ends[side].done | (ends[side].req & ends[side].echo_sync);
      ends[side].req := next_req;
      ends[side].echo := next_echo;
    end;
    ends[side].pending := ends[side].seen
                          | (ends[side].pending & !(ends[side].req_sync & !ends[side].seen_late));
    ends[side].seen_late := ends[side].seen;
    ends[side].seen := ends[side].middle;
    ends[side].middle := ends[side].first & !late_seen;
    ends[side].first := ends[other].reset;
    ends[side].echo_block_late := ends[side].echo_block & !late_block;
    ends[side].echo_block := ends[other].reset;
    ends[side].monitor_moved := false;
    ends[side].req_sync := ends[side].req_first;
    ends[side].req_first := sampled_req;
    ends[side].echo_sync := ends[side].echo_first;
    ends[side].echo_first := sampled_echo;
  elsif active then
    ends[side].running := true;
  end;
  -- run-state flop for STATUS
  if active then
    status_flop(side, run_now);
  end;

  -- A word taken as it changes is never valid if the monitor has risen on
  -- the same edge, as after a stop of this clock in the partner's reset.
  assert !torn | hold(1) | upset_taken "held word captured as it changes";

  -- synchronizer of the partner's pointer or toggle, reset by the own domain
  if active then
    ends[side].sync := ends[side].sync_middle;
    ends[side].sync_middle := ends[side].sync_first;
    ends[side].sync_first := sampled_shared;
  end;

  -- reset chain
  if !ends[side].reset & chain < stages(side) then
    ends[side].chain := chain + 1;

    -- edge K - 1 comes after the partner's sampling window
    if chain = stages(side) - 2 then
      ends[other].monitor_moved := false;
    end;
  end;
  if UNIT_RESET & !ends[other].reset & ends[side].partner_chain < 2 then
    ends[side].partner_chain := ends[side].partner_chain + 1;
  end;

  record_moves(side, shared_before, req_before, echo_before, false);
end;

-- the reset tree clears the end's control flops asynchronously
procedure clear_end(side: side_t);
var
  shared_before: pointer_t;
  req_before: boolean;
  echo_before: boolean;
begin
  shared_before := shared(side);
  req_before := ends[side].req;
  echo_before := ends[side].echo;

  ends[side].req := false;
  ends[side].echo := false;
  ends[side].done := false;
  ends[side].running := false;
  ends[side].sync_first := 0;
  ends[side].sync_middle := 0;
  ends[side].sync := 0;
  ends[side].was_running := false;
  ends[side].flushed := false;
  ends[side].holding := false;
  ends[side].data := CLEARED;
  status_flop(side, false);
  if STATUS & side = STATUS_SIDE then
    observer.first := false;
    observer.seen := false;
  end;

  -- the unit reset also clears the shared state at once
  if UNIT_RESET then
    ends[side].pointer := 0;
    if MIRROR & side = 0 then
      set_held(CLEARED);
    end;
    if !MIRROR & side = 0 then
      restarted := true;
    end;
  end;

  record_moves(side, shared_before, req_before, echo_before, true);
  if !MIRROR & side = 1 then
    reader_discards();
  end;
end;

-- power-up: both resets asserted, and every flop without a reset at any
-- value (a guided run starts from zeros)

ruleset start: 0..START_COUNT - 1 do
  startstate
  begin
    for side: side_t do
      ends[side].reset := true;
      ends[side].chain := 0;
      ends[side].partner_chain := 0;
      ends[side].first := true;
      ends[side].echo_block := true;
      ends[side].echo_block_late := false;
      ends[side].monitor_moved := false;
      ends[side].req := false;
      ends[side].echo := false;
      ends[side].done := false;
      ends[side].running := false;
      ends[side].sync_first := 0;
      ends[side].sync_middle := 0;
      ends[side].sync := 0;
      ends[side].moved_shared := 0;
      ends[side].moved_req := false;
      ends[side].moved_echo := false;
      ends[side].was_running := false;
      ends[side].flushed := false;
      ends[side].holding := false;
      ends[side].data := CLEARED;

      -- eight link flops and the pointer or toggle
      ends[side].middle := power_up(start, side, 0);
      ends[side].seen := power_up(start, side, 1);
      ends[side].seen_late := power_up(start, side, 2);
      ends[side].pending := power_up(start, side, 3);
      ends[side].req_first := power_up(start, side, 4);
      ends[side].req_sync := power_up(start, side, 5);
      ends[side].echo_first := power_up(start, side, 6);
      ends[side].echo_sync := power_up(start, side, 7);
      ends[side].pointer := 0;
      if power_up(start, side, 8) then
        ends[side].pointer := 1;
      end;
      if !MIRROR & power_up(start, side, 9) then
        ends[side].pointer := ends[side].pointer + 2;
      end;
    end;

    undefine storage;
    held_word := CORRUPT;
    held_fresh := false;
    undefine pending;
    pending_count := 0;
    restarted := false;
    loaded := false;
    undefine in_flight;
    in_flight_may_drop := false;
    flushed_since_load := false;
    quiet := false;
    trace := 0;
    step := 0;
    observer.flop := false;
    observer.first := false;
    observer.seen := false;
    observer.moved := false;
    observer.since := 0;
    upset_taken := false;
    status_rise := 0;
    status_check();
    if TRACES then
      trace := start + 1;
    end;
  end;
end;

-- tags are renamed in their order of writing, as only their equality matters
procedure rename(var word: word_t; var map: tag_map_t; var next: count_t);
begin
  if word < CLEARED then
    if map[word] = CLEARED then
      map[word] := next;
      next := next + 1;
    end;
    word := map[word];
  end;
end;

-- states that no later step can tell apart are merged
procedure normalize();
var
  map: tag_map_t;
  next: count_t;
  word: word_t;
  outstanding: boolean;
begin
  -- the synchronizer of an end in its own reset takes nothing on its next edge
  for side: side_t do
    if !end_active(1 - side) then
      ends[side].moved_shared := 0;
    end;
  end;

  if !observer_up() then
    observer.moved := false;
  end;

  -- The late echo block matters only once the block itself has fallen, or
  -- where the next edge may miss a block just set.
  for side: side_t do
    if !ECHO_BLOCK_LATE | (ends[side].echo_block & !ends[side].monitor_moved) then
      ends[side].echo_block_late := ECHO_BLOCK_LATE;
    end;
  end;
  if !MIRROR & pending_count = 0 then
    restarted := false;
  end;

  -- tags
  for tag: tag_t do
    map[tag] := CLEARED;
  end;
  next := 0;
  if MIRROR then
    if loaded then
      word := in_flight;
      rename(word, map, next);
      in_flight := word;
    end;
    rename(held_word, map, next);
    rename(ends[1].data, map, next);
  else
    for i: 0..3 do
      if i < pending_count then
        word := pending[i].tag;
        rename(word, map, next);
        pending[i].tag := word;
      end;
    end;

    -- an entry whose word is no longer outstanding is never read without an error
    for i: 0..1 do
      if !isundefined(storage[i].word) then
        if storage[i].word < CLEARED then
          outstanding := map[storage[i].word] != CLEARED;
          if outstanding then
            storage[i].word := map[storage[i].word];
          else
            undefine storage[i];
          end;
        end;
      end;
    end;
  end;
end;

-- resets and clock edges

-- The reset tree is faster than a partner period, so its clear is part of
-- the assertion, and only the partner's next edge may take the values from
-- before it. The clear may meet an own edge that was writing the shared state.
procedure assert_reset(side: side_t; cut: cut_t);
var
  before: outputs_t;
  up: ups_t;
begin
  record_outputs(before, up);
  if cut > 0 then
    edge(side, 0, false, false, false, false, true, cut);
  end;
  ends[side].reset := true;
  ends[side].chain := 0;
  ends[1 - side].monitor_moved := ends[1 - side].monitor_moved | !ends[1 - side].first;
  ends[1 - side].first := true;
  ends[1 - side].echo_block := true;
  drop_allowed();
  clear_end(side);
  if UNIT_RESET then
    ends[1 - side].partner_chain := 0;
    clear_end(1 - side);
  end;
  observe(before, up, side);
  status_rise := 0;
  status_check();
end;

-- a pulse outlasts the partner's sampling window
procedure release_reset(side: side_t);
var
  before: outputs_t;
  up: ups_t;
begin
  record_outputs(before, up);
  ends[side].reset := false;
  ends[1 - side].monitor_moved := false;
  observe(before, up, side);
  status_check();
end;

procedure clock_edge(side: side_t; late_shared: pointer_t; late_req: boolean;
                     late_echo: boolean; late_seen: boolean; late_block: boolean;
                     offer: boolean; late_status: boolean);
var
  before: outputs_t;
  up: ups_t;
  synchronizer_up: boolean;
begin
  record_outputs(before, up);
  synchronizer_up := observer_up();
  edge(side, late_shared, late_req, late_echo, late_seen, late_block, offer, 0);
  observe(before, up, side);
  if STATUS & side = STATUS_SIDE then
    status_edge(synchronizer_up, late_status);
  end;
  status_check();
end;

-- properties

function delivered(): boolean;
begin
  if upset_taken then
    return true;
  end;
  if MIRROR then
    return !loaded | (in_flight_may_drop & flushed_since_load);
  end;
  for i: 0..3 do
    if i < pending_count & !pending[i].may_drop then
      return false;
    end;
  end;
  return true;
end;

function live(): boolean;
begin
  return running(0) & running(1) & delivered();
end;

-- After the resets end, the resets are released and both clocks run, one
-- of them SPEED times as fast as the other or both at one rate. Nothing new
-- is written or loaded, and every word is taken when valid. Rounds are run
-- within one rule until both ends run with every word delivered, so that
-- these states are not stored. Each of these edges is also taken by the free
-- rules from the same state, where it is observed.
procedure settle(schedule: 0..2);
var
  rounds: 0..ROUNDS;
  count: 0..SPEED;
  synchronizer_up: boolean;
begin
  for side: side_t do
    if ends[side].reset then
      release_reset(side);
    end;
  end;
  rounds := 0;
  while rounds < ROUNDS & !(live() & (!STATUS | status())) do
    for side: side_t do
      count := 1;
      if schedule = side + 1 then
        count := SPEED;
      end;
      for i: 1..SPEED do
        if i <= count & edge_allowed(side, false) then
          synchronizer_up := observer_up();
          edge(side, 0, false, false, false, false, side = 1 & can_transfer(1), 0);
          if STATUS & side = STATUS_SIDE then
            status_edge(synchronizer_up, false);
          end;
          status_check();
        end;
      end;
    end;
    rounds := rounds + 1;
  end;
end;

-- free rules

ruleset side: side_t; cut: cut_t do

  rule "assert raw reset"
    !quiet & !ends[side].reset & allowed(RESET_ASSERT, side) & !(STATUS & upset_taken)
    & (cut = 0 | can_transfer(side))
  ==>
  begin
    assert_reset(side, cut);
    advance();
    normalize();
  end;

end;

ruleset side: side_t do

  rule "release raw reset"
    !quiet & ends[side].reset & allowed(RESET_RELEASE, side) & !(STATUS & upset_taken)
  ==>
  begin
    release_reset(side);
    advance();
    normalize();
  end;

end;

function edge_enabled(side: side_t; late_shared: late_t; late_req: boolean; late_echo: boolean;
                      late_seen: boolean; late_block: boolean; offer: boolean): boolean;
begin
  return !quiet
         & late_allowed(side, late_shared, late_req, late_echo, late_seen, late_block)
         & (!offer | can_transfer(side))
         & allowed(CLOCK_EDGE, side)
         & edge_allowed(side, late_echo);
end;

-- the pclk edge may take a run-state flop that has just changed at its old value
function status_late_allowed(side: side_t; late_status: boolean): boolean;
begin
  return !late_status | (STATUS & side = STATUS_SIDE & observer.moved);
end;

ruleset side: side_t; late_shared: late_t; late_req: boolean; late_echo: boolean;
        late_seen: boolean; late_block: boolean; offer: boolean; late_status: boolean do

  rule "clock edge"
    status_late_allowed(side, late_status)
    & edge_enabled(side, late_shared, late_req, late_echo, late_seen, late_block, offer)
  ==>
  begin
    clock_edge(side, late_shared, late_req, late_echo, late_seen, late_block, offer, late_status);
    advance();
    normalize();
  end;

  -- An upset of pending is taken on the next edge of its end. Until then it
  -- reaches only the end's own outputs, which its domain samples on that
  -- edge. With STATUS a run takes one upset at most, which sets pending at
  -- a running end, and from then on words are not checked, since the upset
  -- can lose or repeat them. No reset follows it.
  rule "clock edge after an upset of pending"
    UPSET & (UPSET_SIDE = 2 | side = UPSET_SIDE)
    & !(STATUS & (upset_taken | !running(side) | ends[side].pending))
    & status_late_allowed(side, late_status)
    & edge_enabled(side, late_shared, late_req, late_echo, late_seen, late_block, offer)
  ==>
  begin
    ends[side].pending := !ends[side].pending;
    if STATUS then
      upset_taken := true;
      drop_allowed();
    end;
    clock_edge(side, late_shared, late_req, late_echo, late_seen, late_block, offer, late_status);
    advance();
    normalize();
  end;

end;

rule "sampling windows pass"
  !quiet & !settled()
==>
begin
  windows_pass();
end;

ruleset schedule: 0..SCHEDULES - 1 do

  rule "resets end"
    !quiet & !TRACES & settled()
  ==>
  begin
    quiet := true;
    settle(schedule);
    normalize();
  end;

  -- a state not settled within the rounds, or at the end of a guided run
  rule "clocks run"
    quiet & !(live() & (!STATUS | status()))
  ==>
  begin
    settle(schedule);
    normalize();
  end;

end;

liveness "both ends run and every word arrives once resets end"
  !quiet | live() | STATUS;

liveness "STATUS high with both ends running, or low with an end held after an upset"
  !STATUS | !quiet | (live() & status())
  | (upset_taken & !status() & !(running(0) & running(1)));

cover "crossing_release_deadlock replayed" replayed(1);
cover "crossing_stale_read replayed" replayed(2);
cover "crossing_changed_alive_deadlock replayed" replayed(3);
cover "crossing_code_run_leaves_on_armed replayed" replayed(4);
cover "crossing_code_stale_run replayed" replayed(5);
cover "crossing_code_uninformed_run replayed" replayed(6);
cover "crossing_code_retracted_armed replayed" replayed(7);
