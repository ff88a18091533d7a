-- Slot protocol messages

const
  SLOTS: 4;
  SOURCES: 2;
  LANE: 0;
  OFFSET_LOW: 2;
  OFFSET_HIGH: 3;
  RET_MAX: 5;
  JOIN_WAIT: 6;
  RESET_WAIT: 6;
  OWED_MAX: 7;
  CLOSED_MAX: OFFSET_HIGH + JOIN_WAIT - 1;

  -- Set one of these false to check a variant of the rules. The design is
  -- the model with both true.
  KEEP_OWED: true;
  KEEP_WAIT: true;

  NONE: SLOTS;

type
  slot_t: 0..SLOTS-1;
  source_t: 0..SOURCES-1;
  offset_t: OFFSET_LOW..OFFSET_HIGH;
  age_t: 0..OFFSET_HIGH;
  return_age_t: 0..RET_MAX;
  count_t: 0..SLOTS;
  owed_t: 0..OWED_MAX;
  wait_t: 0..JOIN_WAIT;
  pointer_t: 0..SLOTS;
  mask_t: 0..3;

  slot_r: record
    mask: array[source_t] of boolean;
    pending: array[source_t] of boolean;
    filled: array[source_t] of boolean;
    age: age_t;
  end;

  -- A return in flight is known by its key's age, since a source is named
  -- by at most one key per cycle. A LIVE return belongs to a slot in use.
  flight_t: enum { ABSENT, STALE, LATE, LIVE };

var
  alloc_ptr: slot_t;
  release_ptr: slot_t;
  used: count_t;
  slot: array[slot_t] of slot_r;
  owed: array[source_t] of owed_t;
  accepted: boolean;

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

function due(): boolean;
begin
  return used > 0 & slot[release_ptr].age = offset;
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

procedure reset_core();
begin
  alloc_ptr := 0;
  release_ptr := 0;
  used := 0;
  undefine slot;
  for s: source_t do
    owed[s] := 0;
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
  accepted := false;
  undefine closed_for;
end;

-- Key allocation

ruleset mask: mask_t do
rule "accept key"
  ready() & !accepted
==>
var row: slot_t;
begin
  assert used < SLOTS "slot ring overflows";
  row := alloc_ptr;
  for s: source_t do
    slot[row].mask[s] := (s = 0 & mask % 2 = 1) | (s = 1 & mask / 2 = 1);
    slot[row].pending[s] := slot[row].mask[s] & active(s);
    slot[row].filled[s] := false;
    if slot[row].mask[s] then
      flight[s][0] := active(s) ? LIVE : STALE;
      in_flight[s] := in_flight[s] + 1;
    end;
  end;
  slot[row].age := 0;
  alloc_ptr := (alloc_ptr + 1) % SLOTS;
  used := used + 1;
  accepted := true;
end;
end;

-- Return of the oldest request in flight at one source

ruleset s: source_t do
rule "return"
  in_flight[s] > 0
==>
var
  pointer: pointer_t;
  oldest: return_age_t;
begin
  pointer := oldest_pending(s);
  oldest := oldest_return(s);
  if !active(s) then
    -- drop, count UNEXP
    assert flight[s][oldest] != LIVE "return of an inactive source has a slot";
  elsif owed[s] > 0 then
    -- drop, count LATE
    assert flight[s][oldest] = LATE "return dropped as late while its key waits";
    owed[s] := owed[s] - 1;
  elsif pointer = NONE then
    -- drop, count UNEXP
    assert flight[s][oldest] = STALE "expected return dropped as unexpected";
  else
    assert flight[s][oldest] = LIVE "return not expected by the slot state";
    assert slot[pointer].age = oldest "return written into another key's slot";
    slot[pointer].pending[s] := false;
    slot[pointer].filled[s] := true;
  end;
  flight[s][oldest] := ABSENT;
  in_flight[s] := in_flight[s] - 1;
end;
end;

-- Release of the head slot at its due cycle

rule "release"
  due()
==>
begin
  alias head: slot[release_ptr] do
    for s: source_t do
      if head.filled[s] then
        assert flight[s][offset] = ABSENT "slot filled by another key's return";
      end;
      if head.mask[s] & head.pending[s] then
        assert owed[s] < OWED_MAX "owed count overflows";
        owed[s] := owed[s] + 1;
        assert flight[s][offset] = LIVE "released slot pending without a return in flight";
        flight[s][offset] := LATE;
      end;
    end;
  end;
  undefine slot[release_ptr];
  release_ptr := (release_ptr + 1) % SLOTS;
  used := used - 1;
end;

-- Clock edge

-- The release and the drain point are taken in their own cycle, and every
-- return arrives within RET_MAX cycles of its key.
rule "next cycle"
  !due() & !(change_pending & used = 0)
  & flight[0][RET_MAX] = ABSENT & flight[1][RET_MAX] = ABSENT
==>
var row: slot_t;
begin
  for step := 0 to SLOTS - 1 do
    if step < used then
      row := (release_ptr + step) % SLOTS;
      slot[row].age := slot[row].age + 1;
    end;
  end;
  for s: source_t do
    for a := RET_MAX to 1 by -1 do
      flight[s][a] := flight[s][a - 1];
    end;
    flight[s][0] := ABSENT;
  end;
  accepted := false;
  if wait > 0 then
    wait := wait - 1;
  end;
  if ready() then
    undefine closed_for;
  else
    assert closed_for < CLOSED_MAX "req_ready stays low";
    closed_for := closed_for + 1;
  end;
end;

-- Settings

ruleset enable: mask_t do
rule "write SRC_EN"
  !change_pending
==>
begin
  for s: source_t do
    reg_enable[s] := (s = 0 & enable % 2 = 1) | (s = 1 & enable / 2 = 1);
  end;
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

rule "cfg reset"
  true
==>
begin
  for s: source_t do
    reg_enable[s] := true;
  end;
  reg_offset := OFFSET_HIGH;
  if offset != reg_offset | !enabled[0] | !enabled[1] then
    change_pending := true;
    closed_for := 0;
  end;
end;

rule "drain point"
  change_pending & used = 0
==>
var joining: boolean;
begin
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
  elsif !joining & !KEEP_WAIT then
    wait := 0;
  end;
end;

-- Resets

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

