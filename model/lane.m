-- update pipeline of one lane with its tables and the replay engine

const
  SPAN_BITS: 1;
  BIT_EPOCHS: 2;
  LAGS: 2;
  DEPTH: 6;
  MODULUS: 12;
  EPOCH_CYCLES: 4;
  QUEUE: 2;
  SQUASH_ABANDONED: true;
  ABANDON_ON_RESTART: true;
  SIGN_IN_SPAN: true;

  SPAN_EPOCHS: SPAN_BITS * BIT_EPOCHS;
  WINDOW: DEPTH - 3;
  TOO_OLD: DEPTH - 2;
  DROP_AGE: DEPTH - 1;
  TERMS: BIT_EPOCHS * LAGS;

type
  epoch_t: 0..MODULUS - 1;
  bank_t: 0..1;
  position_t: 0..SPAN_BITS - 1;
  slot_t: 0..DEPTH - 1;
  lag_t: 0..LAGS - 1;
  terms_t: 0..TERMS;
  gap_t: 0..EPOCH_CYCLES;
  queue_count_t: 0..QUEUE;
  use_t: enum { FREE, OPEN, CLOSING, RELEASED };

  bit_t: record
    correct: boolean;
    refused: boolean;
    wrong: terms_t;
    present: terms_t;
    confirmed: boolean;
    resolved: boolean;
  end;

  bank_state_t: record
    use: use_t;
    first: epoch_t;
    start: epoch_t;
    bits: array [position_t] of bit_t;
    partial: boolean;
    refused: boolean;
    replayed: boolean;
    previous_dropped: boolean;
    sent: 0..LAGS;
  end;

  history_t: record
    epoch: epoch_t;
    correct: boolean;
    accumulated: boolean;
  end;

  replay_t: record
    active: boolean;
    bit: epoch_t;
    bank: bank_t;
    span: epoch_t;
    next_read: 0..BIT_EPOCHS;
    word_valid: boolean;
    word_epoch: epoch_t;
    word_lag: lag_t;
    applied: terms_t;
  end;

var
  started: boolean;
  latest: epoch_t;
  taken: epoch_t;
  next_lag: 0..LAGS;
  gap: gap_t;
  open_bank: bank_t;
  banks: array [bank_t] of bank_state_t;
  history: array [slot_t] of history_t;
  written: array [slot_t] of epoch_t;
  queue: array [0..QUEUE - 1] of epoch_t;
  queue_count: queue_count_t;
  replay: replay_t;
  drop_pending: boolean;

function age(later: epoch_t; earlier: epoch_t): epoch_t;
begin
  return (later - earlier + MODULUS) % MODULUS;
end;

function span_start(epoch: epoch_t): epoch_t;
begin
  return epoch - epoch % SPAN_EPOCHS;
end;

function held(bank: bank_t): boolean;
begin
  return banks[bank].use = OPEN | banks[bank].use = CLOSING;
end;

function position(bit: epoch_t): position_t;
begin
  return (bit % SPAN_EPOCHS) / BIT_EPOCHS;
end;

-- bank whose held span contains the bit, or -1
function bank_of(bit: epoch_t): -1..1;
begin
  for bank: bank_t do
    if banks[bank].use != FREE & span_start(bit) = banks[bank].first then
      return bank;
    end;
  end;
  return -1;
end;

procedure free_bank(bank: bank_t);
begin
  banks[bank].use := FREE;
  undefine banks[bank].first;
  undefine banks[bank].start;
  undefine banks[bank].bits;
  undefine banks[bank].partial;
  undefine banks[bank].refused;
  undefine banks[bank].replayed;
  undefine banks[bank].previous_dropped;
  undefine banks[bank].sent;
end;

procedure clear_replay();
begin
  replay.active := false;
  undefine replay.bit;
  undefine replay.bank;
  undefine replay.span;
  undefine replay.next_read;
  replay.word_valid := false;
  undefine replay.word_epoch;
  undefine replay.word_lag;
  undefine replay.applied;
end;

-- a running replay into a bank that is dropped or discarded stops here
procedure abandon(bank: bank_t);
begin
  if replay.active & replay.bank = bank then
    banks[bank].refused := true;
    if SQUASH_ABANDONED then
      clear_replay();
    else
      replay.next_read := BIT_EPOCHS;
    end;
  end;
end;

procedure drop(bank: bank_t);
begin
  abandon(bank);
  free_bank(bank);
  drop_pending := true;
end;

procedure pop_queue();
begin
  for i: 0..QUEUE - 2 do
    if i + 1 < queue_count then
      queue[i] := queue[i + 1];
    else
      undefine queue[i];
    end;
  end;
  undefine queue[QUEUE - 1];
  queue_count := queue_count - 1;
end;

procedure open_span(bank: bank_t; epoch: epoch_t; partial: boolean);
begin
  banks[bank].use := OPEN;
  banks[bank].first := span_start(epoch);
  banks[bank].start := epoch;
  for p: position_t do
    banks[bank].bits[p].wrong := 0;
    banks[bank].bits[p].present := 0;
    banks[bank].bits[p].confirmed := false;
    banks[bank].bits[p].refused := false;
    banks[bank].bits[p].correct := true;
    banks[bank].bits[p].resolved := span_start(epoch) + (p + 1) * BIT_EPOCHS <= epoch;
  end;
  banks[bank].partial := partial;
  banks[bank].refused := false;
  banks[bank].replayed := false;
  banks[bank].previous_dropped := drop_pending;
  drop_pending := false;
  banks[bank].sent := 0;
end;

procedure restart(epoch: epoch_t);
begin
  if ABANDON_ON_RESTART then
    abandon(open_bank);
  end;
  if banks[open_bank].use = OPEN then
    free_bank(open_bank);
  end;
  for s: slot_t do
    history[s].accumulated := false;
  end;
  if banks[open_bank].use != FREE then
    open_bank := 1 - open_bank;
    if banks[open_bank].use != FREE then
      drop(open_bank);
    end;
  end;
  open_span(open_bank, epoch, true);
  started := true;
end;

-- lag 0 of a new epoch
procedure take_first_lag(epoch: epoch_t; correct: boolean; commit: boolean);
var
  slot: slot_t;
  bank: bank_t;
begin
  if !started | commit then
    restart(epoch);
  elsif epoch % SPAN_EPOCHS = 0 then
    bank := 1 - open_bank;
    if banks[bank].use != FREE then
      drop(bank);
    end;
    if banks[open_bank].use = OPEN then
      banks[open_bank].use := CLOSING;
    end;
    open_bank := bank;
    open_span(open_bank, epoch, false);
  end;

  latest := epoch;
  slot := epoch % DEPTH;
  written[slot] := epoch;
  history[slot].epoch := epoch;
  if epoch % BIT_EPOCHS = 0 | !history[(epoch - 1 + MODULUS) % MODULUS % DEPTH].accumulated then
    history[slot].correct := correct;
  else
    history[slot].correct := history[(epoch - 1 + MODULUS) % MODULUS % DEPTH].correct;
  end;
  history[slot].accumulated := true;
  next_lag := 1;
  gap := 0;
end;

procedure add_term(epoch: epoch_t);
var
  p: position_t;
begin
  p := position(epoch);
  banks[open_bank].bits[p].correct := history[epoch % DEPTH].correct;
  banks[open_bank].bits[p].present := banks[open_bank].bits[p].present + 1;
  if !history[epoch % DEPTH].correct then
    banks[open_bank].bits[p].wrong := banks[open_bank].bits[p].wrong + 1;
  end;
end;

-- one lag sum of the replay takes the update slot
procedure replay_term();
var
  bank: bank_t;
  p: position_t;
begin
  bank := replay.bank;
  assert banks[bank].use != FREE & banks[bank].start = replay.span "replay term lands in a reused bank";
  assert banks[bank].use != RELEASED "replay term lands in a released span";
  p := position(replay.bit);
  assert banks[bank].bits[p].wrong > 0 "replay flips a term that was right or never added";
  banks[bank].bits[p].wrong := banks[bank].bits[p].wrong - 1;
  replay.applied := replay.applied + 1;
  if replay.word_lag = LAGS - 1 then
    replay.word_valid := false;
    undefine replay.word_epoch;
    undefine replay.word_lag;
  else
    replay.word_lag := replay.word_lag + 1;
  end;
  if replay.applied = TERMS then
    banks[bank].bits[p].resolved := true;
    banks[bank].bits[p].correct := true;
    banks[bank].replayed := true;
    for e: 0..BIT_EPOCHS - 1 do
      history[(replay.bit + e) % DEPTH].correct := true;
    end;
    clear_replay();
  end;
end;

procedure refuse_head();
var
  bank: -1..1;
begin
  bank := bank_of(queue[0]);
  if bank >= 0 then
    if held(bank) then
      banks[bank].refused := true;
      banks[bank].bits[position(queue[0])].resolved := true;
      banks[bank].bits[position(queue[0])].refused := true;
    end;
  end;
  pop_queue();
end;

-- admission of the replay at the head of the queue
procedure admit();
var
  bit: epoch_t;
  bank: -1..1;
  whole: boolean;
begin
  bit := queue[0];
  if age(latest, bit) < BIT_EPOCHS & taken != (bit + BIT_EPOCHS - 1) % MODULUS then
    return;
  end;
  bank := bank_of(bit);
  whole := true;
  for e: 0..BIT_EPOCHS - 1 do
    if history[(bit + e) % DEPTH].epoch != (bit + e) % MODULUS
       | !history[(bit + e) % DEPTH].accumulated then
      whole := false;
    end;
  end;
  if age(latest, bit) <= WINDOW & whole & bank >= 0 then
    if held(bank) then
      replay.active := true;
      replay.bit := bit;
      replay.bank := bank;
      replay.span := banks[bank].start;
      replay.next_read := 0;
      replay.applied := 0;
      pop_queue();
      return;
    end;
  end;
  refuse_head();
end;

procedure release_closing();
var
  bank: bank_t;
  done: boolean;
  old: boolean;
begin
  bank := 1 - open_bank;
  if banks[bank].use != CLOSING then
    return;
  end;
  if replay.active & replay.bank = bank then
    return;
  end;
  done := true;
  old := true;
  for p: position_t do
    if !banks[bank].bits[p].resolved then
      done := false;
      if age(latest, banks[bank].first + p * BIT_EPOCHS) < TOO_OLD then
        old := false;
      end;
    end;
  end;
  if done | old | (taken = latest & next_lag = LAGS & (latest + 1) % SPAN_EPOCHS = 0) then
    banks[bank].use := RELEASED;
  end;
end;

-- span output, one word a cycle while obuf_ready is high
procedure send(ready: boolean);
begin
  for bank: bank_t do
    if banks[bank].use = RELEASED & ready then
      for p: position_t do
        if banks[bank].bits[p].resolved & !banks[bank].bits[p].refused then
          assert banks[bank].bits[p].wrong = 0 "span sent as resolved holds a wrong sign";
        end;
      end;
      banks[bank].sent := banks[bank].sent + 1;
      if banks[bank].sent = LAGS then
        free_bank(bank);
      end;
      return;
    end;
  end;
end;

startstate
begin
  started := false;
  latest := 0;
  taken := 0;
  next_lag := LAGS;
  gap := EPOCH_CYCLES;
  open_bank := 0;
  for bank: bank_t do
    free_bank(bank);
  end;
  for s: slot_t do
    history[s].epoch := s;
    history[s].correct := true;
    history[s].accumulated := false;
    written[s] := s;
  end;
  undefine queue;
  queue_count := 0;
  clear_replay();
  drop_pending := false;
end;

-- one clk_smp cycle
ruleset action: 0..3; correct: boolean; ready: boolean do
  rule "cycle"
    (action != 2 | next_lag < LAGS)
    & (action != 1 & action != 3 | next_lag = LAGS & gap = EPOCH_CYCLES)
    & (correct | action = 1 | action = 3)
  ==>
  var
    ingest: boolean;
    epoch: epoch_t;
  begin
    ingest := action != 0;

    -- ingest has the update slot first
    if action = 1 | action = 3 then
      epoch := (latest + 1) % MODULUS;
      take_first_lag(epoch, correct, action = 3);
      add_term(epoch);
    elsif action = 2 then
      if started then
        add_term(latest);
      end;
      next_lag := next_lag + 1;
      if next_lag = LAGS then
        taken := latest;
      end;
    end;

    -- replay word into the lane
    if replay.word_valid & !ingest then
      replay_term();
    end;

    -- delay-line read for the running replay
    if replay.active & !replay.word_valid & replay.next_read < BIT_EPOCHS then
      epoch := (replay.bit + replay.next_read) % MODULUS;
      assert written[epoch % DEPTH] = epoch "replay reads an overwritten slot";
      replay.word_valid := true;
      replay.word_epoch := epoch;
      replay.word_lag := 0;
      replay.next_read := replay.next_read + 1;
    end;
    if replay.active & !replay.word_valid & replay.next_read = BIT_EPOCHS & !SQUASH_ABANDONED then
      if replay.applied < TERMS & !(banks[replay.bank].use != FREE & banks[replay.bank].start = replay.span) then
        clear_replay();
      end;
    end;

    if !replay.active & queue_count > 0 then
      admit();
    end;

    -- drop by age
    for bank: bank_t do
      if bank != open_bank & banks[bank].use != FREE then
        if age(latest, banks[bank].first + SPAN_EPOCHS - 1) >= DROP_AGE then
          drop(bank);
        end;
      end;
    end;

    release_closing();
    send(ready);

    if gap < EPOCH_CYCLES then
      gap := gap + 1;
    end;
  end;
end;

-- confirmation of the bit at a chosen distance from the latest epoch
ruleset back: 0..SPAN_EPOCHS * 2 + BIT_EPOCHS do
  rule "confirmation"
    started & (back - BIT_EPOCHS) % BIT_EPOCHS = 0
  ==>
  var
    bit: epoch_t;
    bank: -1..1;
    p: position_t;
  begin
    bit := (latest - latest % BIT_EPOCHS + MODULUS * 2 - back + BIT_EPOCHS) % MODULUS;
    bank := bank_of(bit);
    if bank < 0 then
      return;
    end;
    if bank = open_bank & bit % SPAN_EPOCHS > latest % SPAN_EPOCHS then
      return;
    end;
    if !held(bank) then
      return;
    end;
    if bit != banks[bank].start & age(banks[bank].start, bit) < MODULUS / 2 then
      return;
    end;
    p := position(bit);
    if banks[bank].bits[p].confirmed then
      return;
    end;
    banks[bank].bits[p].confirmed := true;
    if SIGN_IN_SPAN & banks[bank].bits[p].correct | !SIGN_IN_SPAN & history[bit % DEPTH].correct then
      banks[bank].bits[p].resolved := true;
    elsif queue_count = QUEUE then
      banks[bank].refused := true;
      banks[bank].bits[p].resolved := true;
      banks[bank].bits[p].refused := true;
    else
      queue[queue_count] := bit;
      queue_count := queue_count + 1;
    end;
  end;
end;

rule "reset"
  started | queue_count > 0 | replay.active
==>
begin
  started := false;
  next_lag := LAGS;
  taken := latest;
  for bank: bank_t do
    free_bank(bank);
  end;
  for s: slot_t do
    history[s].accumulated := false;
  end;
  undefine queue;
  queue_count := 0;
  clear_replay();
  drop_pending := false;
end;

invariant "held spans leave within the bound"
  forall bank: bank_t do
    bank = open_bank | banks[bank].use = FREE
    | age(latest, banks[bank].first + SPAN_EPOCHS - 1) <= DROP_AGE
  end;

liveness "closing spans leave"
  banks[1 - open_bank].use = FREE & queue_count = 0 & !replay.active;
