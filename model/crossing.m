-- gray-pointer fifo crossing of dwo_cdc_fifo, two entries

const
  FIRST_SPEC: false;
  ALIVE_SYNC_RESET: true;
  MONITOR_UNTIL_RELEASE: false;
  ALIVE_FIRST_UNRESET: false;
  IDLE_REMEMBERS_LOW: false;
  UNIT_RESET: true;

  -- unit reset as in the rtl: the domain's synchronizer and the
  -- partner-release synchronizer are anded, and running is a flop
  SPLIT_RELEASE: true;
  RUNNING_REGISTERED: true;

  -- two-bit state code in place of alive, with UNIT_RESET false
  STATE_CODE: false;
  CODE_SYNC_RESET: 3;
  RESET_TO_DROP: true;
  IDLE_CHECKS_MONITOR: true;
  RUN_LEAVES_ON_ARMED: false;
  ARMED_CHECKS_MONITOR: true;
  MONITOR_HELD: true;
  ARMED_RETRACTS: true;

  -- two-bit state code, one bit changing per step
  CODE_IDLE: 0;
  CODE_ARMED: 1;
  CODE_RUN: 3;
  CODE_DROP: 2;

type
  side_t: 0..1;
  pointer_t: 0..3;
  tag_t: 0..3;
  pending_count_t: 0..4;
  code_t: 0..3;
  state_t: enum { IDLE, READY, RUN, WAIT };

  end_t: record
    raw_reset: boolean;
    release_first: boolean;
    release_second: boolean;
    partner_first: boolean;
    partner_second: boolean;
    run: boolean;
    state: state_t;
    alive: boolean;
    partner_low: boolean;
    monitor_first: boolean;
    partner_reset_seen: boolean;
    partner_reset_held: boolean;
    alive_first: boolean;
    alive_sync: boolean;
    code: code_t;
    code_first: code_t;
    code_sync: code_t;
    pointer: pointer_t;
    pointer_first: pointer_t;
    pointer_sync: pointer_t;

    -- sampling windows and reset ordering
    alive_moved: boolean;
    code_moved: code_t;
    gray_moved: pointer_t;
    monitor_moved: boolean;
    reset_released: boolean;
    edge_before_clear: boolean;
  end;

  entry_t: record
    tag: tag_t;
    fresh: boolean;
  end;

  pending_t: record
    tag: tag_t;
    may_drop: boolean;
  end;

var
  ends: array [side_t] of end_t;
  storage: array [0..1] of entry_t;
  pending: array [0..3] of pending_t;
  pending_count: pending_count_t;
  next_tag: tag_t;
  reader_ran: boolean;
  quiet: boolean;

-- side 0 writes (clk_msg), side 1 reads (clk_smp)

function gray(value: pointer_t): pointer_t;
begin
  return value ^ (value >> 1);
end;

function within(bits: pointer_t; allowed: pointer_t): boolean;
begin
  for i: 0..1 do
    if (bits >> i) % 2 = 1 & (allowed >> i) % 2 = 0 then
      return false;
    end;
  end;
  return true;
end;

-- the reset that sets the partner's monitor
function monitored_reset(side: side_t): boolean;
begin
  return ends[side].raw_reset | (MONITOR_UNTIL_RELEASE & !ends[side].release_second);
end;

-- reset of the domain's synchronizer, or of the single one of both resets
function own_reset(side: side_t): boolean;
begin
  return ends[side].raw_reset
         | (UNIT_RESET & !SPLIT_RELEASE & ends[1 - side].raw_reset);
end;

-- reset of the partner-release synchronizer
function partner_sync_reset(side: side_t): boolean;
begin
  return UNIT_RESET & SPLIT_RELEASE & ends[1 - side].raw_reset;
end;

-- the reset of the end's own flops
function end_reset(side: side_t): boolean;
begin
  return own_reset(side) | partner_sync_reset(side);
end;

function released(side: side_t): boolean;
begin
  return ends[side].release_second & ends[side].partner_second;
end;

function cleared(side: side_t): boolean;
begin
  return (!own_reset(side) | (!ends[side].release_first & !ends[side].release_second))
         & (!partner_sync_reset(side) | (!ends[side].partner_first & !ends[side].partner_second));
end;

function clearing(side: side_t): boolean;
begin
  return end_reset(side) & !cleared(side);
end;

function running(side: side_t): boolean;
begin
  if UNIT_RESET then
    if RUNNING_REGISTERED then
      return ends[side].run;
    end;
    return released(side);
  end;
  if STATE_CODE then
    return ends[side].release_second & ends[side].code = CODE_RUN
           & !ends[side].partner_reset_seen;
  end;
  return ends[side].release_second & ends[side].state = RUN
         & (FIRST_SPEC | !ends[side].partner_reset_seen);
end;

procedure set_alive(side: side_t; value: boolean);
begin
  if ends[side].alive != value then
    ends[side].alive := value;
    ends[side].alive_moved := true;
  end;
end;

procedure set_code(side: side_t; value: code_t);
begin
  if ends[side].code != value then
    ends[side].code_moved := ends[side].code ^ value;
    ends[side].code := value;
  end;
end;

procedure set_pointer(side: side_t; value: pointer_t);
begin
  if ends[side].pointer != value then
    ends[side].gray_moved := gray(ends[side].pointer) ^ gray(value);
    ends[side].pointer := value;
  end;
end;

procedure set_monitor(side: side_t);
begin
  if !ends[side].monitor_first then
    ends[side].monitor_first := true;
    ends[side].monitor_moved := true;
  end;
end;

procedure drop_all_allowed();
begin
  for i: 0..3 do
    if i < pending_count then
      pending[i].may_drop := true;
    end;
  end;
end;

-- the reader stops, so nothing written before can be read again
procedure reader_discards();
begin
  for i: 0..3 do
    if i < pending_count then
      assert pending[i].may_drop "word lost without a reset";
    end;
  end;
  undefine pending;
  pending_count := 0;
  undefine storage;
  reader_ran := false;
end;

procedure write_word();
var
  index: 0..1;
begin
  assert pending_count < 4 "writer overran the reader";
  index := ends[0].pointer % 2;
  storage[index].tag := next_tag;
  storage[index].fresh := true;
  pending[pending_count].tag := next_tag;
  pending[pending_count].may_drop := ends[0].raw_reset | ends[1].raw_reset | !running(1);
  pending_count := pending_count + 1;
  next_tag := (next_tag + 1) % 4;
end;

procedure read_word();
var
  index: 0..1;
  position: 0..4;
begin
  index := ends[1].pointer % 2;
  assert !isundefined(storage[index].tag) "stale or phantom word read";
  assert !storage[index].fresh "word read as it is written";

  position := 4;
  for i: 0..3 do
    if position = 4 & i < pending_count then
      if pending[i].tag = storage[index].tag then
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

-- dwo_cdc_alive
procedure sequence(side: side_t; partner_alive: boolean; partner_reset: boolean);
begin
  switch ends[side].state
  case IDLE:
    if (!partner_alive | (IDLE_REMEMBERS_LOW & ends[side].partner_low))
       & (FIRST_SPEC | !partner_reset) then
      ends[side].state := READY;
      set_alive(side, true);
      ends[side].partner_low := false;
    elsif IDLE_REMEMBERS_LOW & !partner_alive then
      ends[side].partner_low := true;
    end;
  case READY:
    if !FIRST_SPEC & partner_reset then
      ends[side].state := WAIT;
      set_alive(side, false);
    elsif partner_alive then
      ends[side].state := RUN;
    end;
  case RUN:
    if partner_reset | !partner_alive then
      ends[side].state := WAIT;
      set_alive(side, false);
    end;
  case WAIT:
    if partner_alive & (FIRST_SPEC | !partner_reset) then
      ends[side].state := RUN;
      set_alive(side, true);
    end;
  end;
end;

-- dwo_cdc_alive with the state code
procedure code_sequence(side: side_t; partner: code_t; partner_reset: boolean;
                        start_reset: boolean);
begin
  switch ends[side].code
  case CODE_IDLE:
    if (partner = CODE_IDLE | partner = CODE_ARMED)
       & (!IDLE_CHECKS_MONITOR | !start_reset) then
      set_code(side, CODE_ARMED);
    end;
  case CODE_ARMED:
    if (partner = CODE_ARMED | partner = CODE_RUN)
       & (!ARMED_CHECKS_MONITOR | !start_reset) then
      set_code(side, CODE_RUN);
    elsif ARMED_RETRACTS & partner_reset then
      set_code(side, CODE_IDLE);
    end;
  case CODE_RUN:
    if partner = CODE_IDLE | partner = CODE_DROP | partner_reset
       | (RUN_LEAVES_ON_ARMED & partner = CODE_ARMED) then
      set_code(side, CODE_DROP);
    end;
  case CODE_DROP:
    if partner = CODE_IDLE | partner = CODE_DROP then
      set_code(side, CODE_IDLE);
    end;
  end;
end;

procedure clear_end(side: side_t);
begin
  if own_reset(side) | !SPLIT_RELEASE then
    ends[side].release_first := false;
    ends[side].release_second := false;
  end;
  if partner_sync_reset(side) then
    ends[side].partner_first := false;
    ends[side].partner_second := false;
  end;
  ends[side].run := false;
  ends[side].state := IDLE;
  set_alive(side, false);
  ends[side].partner_low := false;
  ends[side].partner_reset_seen := true;
  ends[side].partner_reset_held := STATE_CODE & MONITOR_HELD;
  if !ALIVE_FIRST_UNRESET then
    ends[side].alive_first := ALIVE_SYNC_RESET;
  end;
  ends[side].alive_sync := ALIVE_SYNC_RESET;
  if RESET_TO_DROP then
    set_code(side, CODE_DROP);
  else
    set_code(side, CODE_IDLE);
  end;
  ends[side].code_first := CODE_SYNC_RESET;
  ends[side].code_sync := CODE_SYNC_RESET;
  set_pointer(side, 0);
  ends[side].pointer_first := 0;
  ends[side].pointer_sync := 0;
  -- a reader held in reset can never take what the writer held before
  if side = 1 | !released(1) then
    reader_discards();
  end;
end;

startstate
begin
  undefine storage;
  undefine pending;
  pending_count := 0;
  next_tag := 0;
  reader_ran := false;
  quiet := false;
  for side: side_t do
    ends[side].release_second := false;
    ends[side].partner_second := true;
    ends[side].raw_reset := true;
  end;
  for side: side_t do
    ends[side].partner_first := true;
    ends[side].monitor_first := true;
    ends[side].alive := false;
    ends[side].alive_first := ALIVE_SYNC_RESET;
    ends[side].pointer := 0;
    ends[side].code := CODE_IDLE;
    clear_end(side);
    ends[side].alive_moved := false;
    ends[side].code_moved := 0;
    ends[side].gray_moved := 0;
    ends[side].monitor_moved := false;
    ends[side].reset_released := false;
    ends[side].edge_before_clear := false;
  end;
end;

-- resets

ruleset side: side_t do

  -- the raw reset sets the partner's monitor before the reset tree clears this end
  rule "assert raw reset"
    !quiet & !ends[side].raw_reset
  ==>
  begin
    ends[side].raw_reset := true;
    ends[side].edge_before_clear := false;
    if UNIT_RESET then
      ends[1 - side].edge_before_clear := false;
    end;
    set_monitor(1 - side);
    drop_all_allowed();
  end;

  rule "reset tree clears the end"
    clearing(side)
  ==>
  begin
    clear_end(side);
  end;

  rule "release raw reset"
    ends[side].raw_reset & !clearing(side) & (!UNIT_RESET | !clearing(1 - side))
  ==>
  begin
    ends[side].raw_reset := false;
    if !monitored_reset(side) then
      ends[side].reset_released := true;
    end;
  end;

end;

rule "resets end"
  !quiet
==>
begin
  quiet := true;
end;

-- clock edges

ruleset side: side_t; late_gray: pointer_t; late_alive: boolean; late_code: code_t;
        late_monitor: boolean; late_release: boolean; offer: boolean do

  -- one own edge may fall between the raw reset and the reset tree, and a
  -- monitor set just before the edge can be missed only while its reset
  -- is still asserted, because a reset pulse outlasts the sampling window
  rule "clock edge"
    (!clearing(side) | (released(side) & !ends[side].edge_before_clear))
    & within(late_gray, ends[1 - side].gray_moved)
    & (!late_alive | ends[1 - side].alive_moved)
    & within(late_code, ends[1 - side].code_moved)
    & (!late_monitor | (ends[side].monitor_moved & monitored_reset(1 - side)))
    & (!late_release | ends[1 - side].reset_released)
  ==>
  var
    other: side_t;
    sampled_gray: pointer_t;
    sampled_alive: boolean;
    sampled_code: code_t;
    sampled_monitor: boolean;
    next_monitor: boolean;
    partner_alive: boolean;
    partner_reset: boolean;
    start_reset: boolean;
    active: boolean;
    full: boolean;
  begin
    other := 1 - side;

    -- a bit that moved since the last edge resolves either way
    sampled_gray := gray(ends[other].pointer) ^ late_gray;
    sampled_alive := ends[other].alive != late_alive;
    sampled_code := ends[other].code ^ late_code;
    sampled_monitor := ends[side].monitor_first & !late_monitor;
    next_monitor := monitored_reset(other) | late_release;
    ends[other].gray_moved := 0;
    ends[other].alive_moved := false;
    ends[other].code_moved := 0;
    ends[side].monitor_moved := false;
    ends[other].reset_released := false;

    if clearing(side) then
      ends[side].edge_before_clear := true;
    end;

    if !released(side) then
      ends[side].release_second := ends[side].release_first;
      ends[side].release_first := !own_reset(side);
      ends[side].partner_second := ends[side].partner_first;
      ends[side].partner_first := !partner_sync_reset(side);
      ends[side].monitor_first := next_monitor;
      if ALIVE_FIRST_UNRESET then
        ends[side].alive_first := sampled_alive;
      end;
      if MONITOR_UNTIL_RELEASE & ends[side].release_second then
        ends[side].reset_released := true;
      end;
    else
      partner_alive := ends[side].alive_sync;
      partner_reset := ends[side].partner_reset_seen;
      start_reset := partner_reset | ends[side].partner_reset_held;
      active := running(side);
      if UNIT_RESET & RUNNING_REGISTERED then
        ends[side].run := true;
      end;

      -- transfer
      if side = 0 then
        full := gray(ends[0].pointer) = (ends[0].pointer_sync ^ 3);
        if active & offer & !full then
          write_word();
          set_pointer(0, (ends[0].pointer + 1) % 4);
        end;
      else
        if active & offer & gray(ends[1].pointer) != ends[1].pointer_sync then
          read_word();
          set_pointer(1, (ends[1].pointer + 1) % 4);
        end;
        if active then
          reader_ran := true;
        elsif reader_ran then
          reader_discards();
        end;
      end;
      if !active then
        set_pointer(side, 0);
      end;

      if STATE_CODE then
        code_sequence(side, ends[side].code_sync, partner_reset, start_reset);
      elsif !UNIT_RESET then
        sequence(side, partner_alive, partner_reset);
      end;

      ends[side].code_sync := ends[side].code_first;
      ends[side].code_first := sampled_code;

      ends[side].pointer_sync := ends[side].pointer_first;
      ends[side].pointer_first := sampled_gray;
      if !STATE_CODE then
        ends[side].alive_sync := ends[side].alive_first;
        ends[side].alive_first := sampled_alive;
      end;
      if STATE_CODE & MONITOR_HELD then
        ends[side].partner_reset_held := ends[side].partner_reset_seen;
      end;
      ends[side].partner_reset_seen := sampled_monitor;
      ends[side].monitor_first := next_monitor;
    end;

    if side = 1 then
      for i: 0..1 do
        if !isundefined(storage[i].fresh) then
          storage[i].fresh := false;
        end;
      end;
    end;
  end;

end;

-- properties

function delivered(): boolean;
begin
  for i: 0..3 do
    if i < pending_count & !pending[i].may_drop then
      return false;
    end;
  end;
  return true;
end;

liveness "both ends run and every word arrives"
  running(0) & running(1) & delivered();
