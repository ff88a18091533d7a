-- Slot pipeline, cycle by cycle

const
  SLOTS: 4;
  SOURCES: 2;
  LANE: 0;
  TABLE: 1;
  TIME_MOD: 4;
  OFFSET_LOW: 2;
  OFFSET_HIGH: 3;
  RET_MAX: 5;
  JOIN_WAIT: 7;
  RESET_WAIT: 7;
  OWED_MAX: 7;
  CLOSED_MAX: OFFSET_HIGH + 1 + JOIN_WAIT;

  -- The release counts a return once its bank write is done (true), or once
  -- the return has claimed the slot (false).
  FILLED_BY_WRITE: true;

  -- Set one of these false to check a variant of the rules. The design is
  -- the model with all of them true.
  KEEP_OWED: true;
  SAME_CYCLE_CANCEL: true;
  ALLOCATION_CLEARS_FILLED: true;
  POINTER_CURRENT: true;

  NONE: SLOTS;
  NO_REQUEST: 4;

type
  slot_t: 0..SLOTS-1;
  source_t: 0..SOURCES-1;
  time_t: 0..TIME_MOD-1;
  offset_t: OFFSET_LOW..OFFSET_HIGH;
  age_t: 0..OFFSET_HIGH;
  return_age_t: 0..RET_MAX;
  count_t: 0..SLOTS;
  owed_t: 0..OWED_MAX;
  wait_t: 0..JOIN_WAIT;
  pointer_t: 0..SLOTS;
  request_t: 0..NO_REQUEST;
  returns_t: 0..3;

  slot_r: record
    mask: array[source_t] of boolean;
    due: time_t;
    pending: array[source_t] of boolean;
    filled: array[source_t] of boolean;
    age: age_t;
    own: array[source_t] of boolean;
  end;

  write_r: record
    valid: boolean;
    row: slot_t;
    current: boolean;
  end;

  -- A return in flight is known by its key's age, since a source is named
  -- by at most one key per cycle. A LIVE return belongs to a slot in use.
  flight_t: enum { ABSENT, STALE, LATE, LIVE };

var
  time: time_t;
  alloc_ptr: slot_t;
  release_ptr: slot_t;
  used: count_t;
  slot: array[slot_t] of slot_r;
  write: array[source_t] of write_r;
  owed: array[source_t] of owed_t;
  last_pointer: array[source_t] of pointer_t;

  offset: offset_t;
  enabled: array[source_t] of boolean;
  out: array[source_t] of boolean;
  reg_offset: offset_t;
  reg_enable: array[source_t] of boolean;
  change_pending: boolean;
  wait: wait_t;

  -- ghost: returns in flight, by the age of their key
  flight: array[source_t] of array[return_age_t] of flight_t;
  in_flight: array[source_t] of 0..RET_MAX + 1;

  -- ghost: cycles that req_ready has been low since the last write or reset
  closed_for: 0..CLOSED_MAX;

function active(s: source_t): boolean;
begin
  return enabled[s] & !out[s];
end;

function ready(): boolean;
begin
  return !change_pending & wait = 0;
end;

function in_use(row: slot_t): boolean;
begin
  return (row + SLOTS - release_ptr) % SLOTS < used;
end;

function oldest_pending(s: source_t): pointer_t;
var row: slot_t;
begin
  for step := 0 to SLOTS - 1 do
    if step < used then
      row := (release_ptr + step) % SLOTS;
      if slot[row].pending[s] then
        return row;
      end;
    end;
  end;
  return NONE;
end;

-- Without POINTER_CURRENT the claim uses the search result of the cycle
-- before, which parks at the allocation pointer.
function claim_pointer(s: source_t): pointer_t;
begin
  if POINTER_CURRENT then
    return oldest_pending(s);
  elsif in_use(last_pointer[s]) then
    if slot[last_pointer[s]].pending[s] then
      return last_pointer[s];
    end;
  end;
  return NONE;
end;

function oldest_return(s: source_t): return_age_t;
begin
  for a := RET_MAX to 1 by -1 do
    if flight[s][a] != ABSENT then
      return a;
    end;
  end;
  return 0;
end;

-- A stale return was issued before a reset or a join and must never be
-- written.
procedure make_stale(s: source_t);
begin
  for a: return_age_t do
    if flight[s][a] != ABSENT then
      flight[s][a] := STALE;
    end;
  end;
end;

procedure clear_slot(row: slot_t);
begin
  undefine slot[row];
  if !ALLOCATION_CLEARS_FILLED then
    for s: source_t do
      slot[row].filled[s] := false;
    end;
  end;
end;

procedure clear_write(var stage: write_r);
begin
  stage.valid := false;
  undefine stage.row;
  undefine stage.current;
end;

procedure reset_core();
begin
  time := 0;
  alloc_ptr := 0;
  release_ptr := 0;
  used := 0;
  for row: slot_t do
    clear_slot(row);
  end;
  for s: source_t do
    clear_write(write[s]);
    owed[s] := 0;
    if POINTER_CURRENT then
      undefine last_pointer[s];
    else
      last_pointer[s] := 0;
    end;
    enabled[s] := reg_enable[s];
    out[s] := false;
    make_stale(s);
  end;
  offset := reg_offset;
  change_pending := false;
  wait := RESET_WAIT;
  closed_for := 0;
end;

startstate "after reset"
begin
  for s: source_t do
    reg_enable[s] := true;
    for a: return_age_t do
      flight[s][a] := ABSENT;
    end;
    in_flight[s] := 0;
  end;
  reg_offset := OFFSET_HIGH;
  reset_core();
  wait := 0;
  undefine closed_for;
end;

-- One core_clk cycle. The request is req_valid with its mask (NO_REQUEST
-- when low), and bit s of returns is a return of source s at the claim
-- stage.
ruleset request: request_t; returns: returns_t do
rule "cycle"
  (request = NO_REQUEST | ready())
  & (returns % 2 = 1 ? in_flight[0] > 0 : flight[0][RET_MAX] = ABSENT)
  & (returns / 2 = 1 ? in_flight[1] > 0 : flight[1][RET_MAX] = ABSENT)
==>
var
  releasing: boolean;
  released: slot_t;
  rel: array[source_t] of boolean;
  hit: boolean;
  named: boolean;
  pointer: pointer_t;
  search: array[source_t] of pointer_t;
  oldest: return_age_t;
  next_write: array[source_t] of write_r;
  next_owed: 0..OWED_MAX + 1;
  joining: boolean;
  row: slot_t;
begin
  -- keep the search result for the next cycle
  if !POINTER_CURRENT then
    for s: source_t do
      search[s] := oldest_pending(s);
      if search[s] = NONE then
        search[s] := alloc_ptr;
      end;
    end;
  end;

  -- release the head slot at its due stamp
  releasing := false;
  released := release_ptr;
  for s: source_t do
    rel[s] := false;
  end;
  if used > 0 then
    releasing := slot[released].due = time;
  end;
  if releasing then
    assert slot[released].age = offset "result not at the applied latency";
    for s: source_t do
      rel[s] := slot[released].mask[s] & slot[released].pending[s];
      hit := slot[released].mask[s] & slot[released].filled[s] & active(s);
      assert !hit | slot[released].own[s] "hit carries another key's return";
      assert hit | !(slot[released].own[s] & active(s)) "return in time reported missing";
      if flight[s][offset] = LIVE then
        flight[s][offset] := LATE;
      end;
      if write[s].valid then
        if write[s].row = released then
          write[s].current := false;
        end;
      end;
    end;
  end;

  -- take each source's return at the claim stage
  for s: source_t do
    clear_write(next_write[s]);
    next_owed := owed[s] + (rel[s] ? 1 : 0);
    if (s = 0 & returns % 2 = 1) | (s = 1 & returns / 2 = 1) then
      pointer := claim_pointer(s);
      oldest := oldest_return(s);
      if !active(s) then
        -- drop as unexpected
        assert flight[s][oldest] != LIVE "return of an inactive source has a slot";
      elsif owed[s] > 0 then
        -- drop as late
        assert flight[s][oldest] = LATE "return dropped as late while its key waits";
        next_owed := owed[s] - 1 + (rel[s] ? 1 : 0);
      elsif pointer = NONE then
        -- drop as unexpected
        assert flight[s][oldest] = STALE "expected return dropped as unexpected";
      elsif releasing & pointer = released then
        -- The return missed its release by the same cycle. Drop it as late
        -- and cancel the release's increment.
        assert flight[s][oldest] = LATE "return dropped as late while its key waits";
        if SAME_CYCLE_CANCEL then
          next_owed := owed[s];
        end;
      else
        -- claim the pointer slot
        assert flight[s][oldest] = LIVE & slot[pointer].age = oldest "return written into another key's slot";
        slot[pointer].pending[s] := false;
        if !FILLED_BY_WRITE then
          slot[pointer].filled[s] := true;
          slot[pointer].own[s] := true;
        end;
        next_write[s].valid := true;
        next_write[s].row := pointer;
        next_write[s].current := true;
      end;
      flight[s][oldest] := ABSENT;
      in_flight[s] := in_flight[s] - 1;
    end;
    assert next_owed <= OWED_MAX "owed count overflows";
    owed[s] := next_owed;
  end;

  -- age the slots and the returns in flight
  for step := 0 to SLOTS - 1 do
    if step < used then
      row := (release_ptr + step) % SLOTS;
      if !(releasing & row = released) then
        assert slot[row].age < offset "slot passed its due cycle";
        slot[row].age := slot[row].age + 1;
      end;
    end;
  end;
  for s: source_t do
    for a := RET_MAX to 1 by -1 do
      flight[s][a] := flight[s][a - 1];
    end;
    flight[s][0] := ABSENT;
  end;

  -- free the released slot
  if releasing then
    clear_slot(released);
    release_ptr := (release_ptr + 1) % SLOTS;
    used := used - 1;
  end;

  -- complete the bank writes from the write register
  for s: source_t do
    if write[s].valid & FILLED_BY_WRITE then
      row := write[s].row;
      if in_use(row) then
        slot[row].filled[s] := true;
        slot[row].own[s] := write[s].current;
      elsif !ALLOCATION_CLEARS_FILLED then
        slot[row].filled[s] := true;
      end;
    end;
    write[s] := next_write[s];
  end;

  -- apply the registers at a drain point
  if wait > 0 then
    wait := wait - 1;
  end;
  if change_pending & used = 0 & !releasing then
    joining := false;
    for s: source_t do
      if reg_enable[s] & (!enabled[s] | out[s]) then
        joining := true;
        owed[s] := 0;
        make_stale(s);
      elsif !reg_enable[s] then
        owed[s] := 0;
        make_stale(s);
      elsif !KEEP_OWED then
        owed[s] := 0;
      end;
      enabled[s] := reg_enable[s];
      out[s] := false;
    end;
    offset := reg_offset;
    change_pending := false;
    -- A join restarts the wait but never shortens a reset wait.
    if joining & wait < JOIN_WAIT then
      wait := JOIN_WAIT;
    end;
  end;

  -- accept the key into the next slot
  if request != NO_REQUEST then
    assert used < SLOTS "slot ring overflows";
    row := alloc_ptr;
    for s: source_t do
      named := (s = 0 & request % 2 = 1) | (s = 1 & request / 2 = 1);
      slot[row].mask[s] := named;
      slot[row].pending[s] := named & active(s);
      if ALLOCATION_CLEARS_FILLED then
        slot[row].filled[s] := false;
      end;
      slot[row].own[s] := false;
      if named then
        flight[s][0] := active(s) ? LIVE : STALE;
        in_flight[s] := in_flight[s] + 1;
      end;
    end;
    slot[row].due := (time + 1 + offset) % TIME_MOD;
    slot[row].age := 0;
    alloc_ptr := (alloc_ptr + 1) % SLOTS;
    used := used + 1;
  end;

  time := (time + 1) % TIME_MOD;
  if !POINTER_CURRENT then
    last_pointer := search;
  end;

  -- check that req_ready comes back
  if ready() then
    undefine closed_for;
  else
    assert closed_for < CLOSED_MAX "req_ready stays low";
    closed_for := closed_for + 1;
  end;
end;
end;

-- Events at a clock edge, between two cycles

ruleset enable_table: boolean do
rule "write SRC_EN"
  !change_pending
==>
begin
  reg_enable[LANE] := true;
  reg_enable[TABLE] := enable_table;
  change_pending := true;
  closed_for := 0;
end;
end;

ruleset value: offset_t do
rule "write LATENCY"
  !change_pending
==>
begin
  reg_offset := value;
  change_pending := true;
  closed_for := 0;
end;
end;

rule "lane reset"
  !out[LANE]
==>
begin
  out[LANE] := true;
  owed[LANE] := 0;
  for step := 0 to SLOTS - 1 do
    if step < used then
      slot[(release_ptr + step) % SLOTS].pending[LANE] := false;
    end;
  end;
  make_stale(LANE);
end;

rule "core reset"
  true
==>
begin
  reset_core();
end;

