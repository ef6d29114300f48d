-- One source's datagrams through a lossy channel into the stream parser

const
  WRAP: 4;
  UNITS: 4;
  LOSSES: 4;
  REPEATS: 1;
  DELAYS: 1;
  SOURCE_FAULTS: 1;
  HOLD_LIMIT: WRAP + 1;

  -- 1: a fragment of a picture before the current one is dropped
  -- 0: fragments are judged by sequence, offset and header fields only
  PICTURE_RULE: 1;

  -- two clean NAL units, each its own picture, end every run
  LAST: UNITS + 1;
  DATAGRAMS: 3 * UNITS + 4;

type
  unit_t: 0..LAST;
  offset_t: 0..2;
  length_t: 1..3;
  sequence_t: 0..WRAP-1;
  ghost_t: 0..DATAGRAMS-1;
  action_t: enum { DELIVER, DROP, DELAY, REPEAT };

  -- unit stands for the header fields that name a NAL unit (picture, row,
  -- type, nal_length); ghost is the send position and is not carried
  datagram_t: record
    unit: unit_t;
    picture: unit_t;
    length: length_t;
    offset: offset_t;
    sequence: sequence_t;
    ghost: ghost_t;
  end;

var
  -- source
  source_unit: 0..LAST+1;
  source_offset: offset_t;
  source_length: length_t;
  source_picture: unit_t;
  swapped: boolean;
  early_length: length_t;
  source_faults: 0..SOURCE_FAULTS;
  sent: 0..DATAGRAMS;

  -- channel
  held: datagram_t;
  held_age: 0..HOLD_LIMIT;
  losses: 0..LOSSES;
  repeats: 0..REPEATS;
  delays: 0..DELAYS;

  -- parser state for the source
  sync: boolean;
  expected: sequence_t;
  open: boolean;
  open_unit: unit_t;
  open_length: length_t;
  next_offset: offset_t;
  unit_corrupt: boolean;
  have_picture: boolean;
  picture: unit_t;
  picture_corrupt: boolean;

  -- checker
  expected_ghost: 0..DATAGRAMS;
  started: boolean;
  good: array [unit_t] of boolean;
  newest: -1..LAST;
  reported: boolean;
  recovered: boolean;
  gap_start: boolean;
  gap_start_good: boolean;
  hidden: boolean;
  hidden_loss: boolean;
  hidden_repeat: boolean;
  late_good: boolean;

-- Deliveries and fault reports

procedure report();
begin
  reported := true;
end;

procedure deliver();
begin
  if unit_corrupt then
    report();
  else
    if good[open_unit] then
      assert hidden "NAL unit delivered good twice";
      hidden_repeat := true;
    elsif open_unit > newest + 1 & !reported then
      assert hidden "NAL unit lost without a fault report";
      hidden_loss := true;
    end;
    if open_unit < newest then
      late_good := true;
    else
      newest := open_unit;
    end;
    good[open_unit] := true;
    recovered := recovered | reported;
    gap_start_good := gap_start_good | gap_start;
    reported := false;
    hidden := false;
  end;
  open := false;
  undefine open_unit;
  undefine open_length;
  undefine next_offset;
  undefine unit_corrupt;
  undefine gap_start;
end;

procedure append(d: datagram_t);
begin
  assert d.unit = open_unit & d.offset = next_offset & d.length = open_length
    "fragment appended to another NAL unit or out of place";
  expected := (d.sequence + 1) % WRAP;
  expected_ghost := d.ghost + 1;
  sync := true;
  if d.offset + 1 = open_length then
    deliver();
  else
    next_offset := d.offset + 1;
  end;
end;

procedure abort();
begin
  if open then
    report();
    open := false;
    undefine open_unit;
    undefine open_length;
    undefine next_offset;
    undefine unit_corrupt;
    undefine gap_start;
  end;
end;

-- Picture bookkeeping of an accepted fragment. old marks the picture of the
-- previous fragment, new the fragment's own picture.
procedure mark(d: datagram_t; old: boolean; new: boolean; start: boolean);
var same: boolean;
    was_bad: boolean;
begin
  same := have_picture & d.picture = picture;
  was_bad := same & (picture_corrupt | old);
  if old & have_picture & !picture_corrupt then
    report();
  end;
  if new & !was_bad then
    report();
  end;
  if same then
    picture_corrupt := picture_corrupt | old | new;
  else
    have_picture := true;
    picture := d.picture;
    picture_corrupt := new;
  end;
  if start then
    open := true;
    open_unit := d.unit;
    open_length := d.length;
    next_offset := 0;
    unit_corrupt := new | was_bad;
    gap_start := old;
  end;
end;

procedure resync_wait();
begin
  sync := false;
  undefine expected;
  undefine expected_ghost;
end;

-- The parser's decision for one fragment. Every combination of parser
-- state, sequence check and offset lands in exactly one branch.
procedure receive(d: datagram_t);
var gap: boolean;
    zero: boolean;
    same: boolean;
    follows: boolean;
begin
  zero := d.offset = 0;

  -- A stale fragment counts as a gap that marks the current picture. The
  -- expected sequence number and the open unit's place stay as they were.
  if PICTURE_RULE = 1 & have_picture & d.picture < picture then
    if !picture_corrupt then
      report();
    end;
    picture_corrupt := true;
    if open then
      unit_corrupt := true;
    end;
    return;
  end;

  if !sync then
    assert !open "open NAL unit while waiting for offset 0";
    if zero then
      -- datagrams before the first one taken cannot be missed
      if !started then
        started := true;
        newest := d.unit - 1;
      end;
      mark(d, false, false, true);
      append(d);
    end;
    return;
  end;

  gap := d.sequence != expected;
  same := have_picture & d.picture = picture;

  if d.ghost != expected_ghost & d.ghost % WRAP = expected_ghost % WRAP & zero & !open then
    hidden := true;
  end;

  if !open then
    if zero then
      mark(d, gap, gap & same, true);
      append(d);
    else
      mark(d, true, true, false);
      resync_wait();
    end;
  elsif gap then
    abort();
    if zero then
      mark(d, true, same, true);
      append(d);
    else
      mark(d, true, true, false);
      resync_wait();
    end;
  else
    follows := d.offset = next_offset & d.unit = open_unit & d.length = open_length & same;
    if follows then
      mark(d, false, false, false);
      append(d);
    else
      abort();
      mark(d, true, true, zero);
      if zero then
        append(d);
      else
        resync_wait();
      end;
    end;
  end;
end;

-- Source and channel

function datagram(unit: unit_t; length: length_t; offset: offset_t): datagram_t;
var d: datagram_t;
begin
  d.unit := unit;
  d.picture := source_picture;
  d.length := length;
  d.offset := offset;
  d.sequence := sent % WRAP;
  d.ghost := sent;
  return d;
end;

-- A fragment sent out of turn has already moved the source on.
procedure advance(step: boolean);
begin
  sent := sent + 1;
  if !isundefined(held.unit) then
    held_age := held_age + 1;
  end;
  if !step then
    return;
  end;

  if swapped then
    swapped := false;
    source_offset := source_offset + 1;
  end;
  if source_offset + 1 < source_length then
    source_offset := source_offset + 1;
  elsif isundefined(early_length) then
    source_unit := source_unit + 1;
    source_offset := 0;
    undefine source_length;
  elsif early_length = 1 then
    source_unit := source_unit + 2;
    source_offset := 0;
    undefine source_length;
    undefine early_length;
  else
    source_unit := source_unit + 1;
    source_offset := 1;
    source_length := early_length;
    undefine early_length;
  end;
end;

procedure transmit(d: datagram_t; action: action_t);
begin
  switch action
  case DELIVER:
    receive(d);
  case DROP:
    losses := losses - 1;
  case DELAY:
    delays := delays - 1;
    held := d;
    held_age := 0;
  case REPEAT:
    repeats := repeats - 1;
    receive(d);
    held := d;
    held_age := 0;
  end;
end;

function allowed(action: action_t): boolean;
begin
  return held_age < HOLD_LIMIT
       & (source_unit < UNITS | action = DELIVER)
       & (action != DROP | losses > 0)
       & (action != DELAY | (delays > 0 & isundefined(held.unit)))
       & (action != REPEAT | (repeats > 0 & isundefined(held.unit)));
end;

startstate
begin
  source_unit := 0;
  source_offset := 0;
  undefine source_length;
  source_picture := 0;
  swapped := false;
  undefine early_length;
  source_faults := SOURCE_FAULTS;
  sent := 0;

  undefine held;
  held_age := 0;
  losses := LOSSES;
  repeats := REPEATS;
  delays := DELAYS;

  sync := false;
  undefine expected;
  open := false;
  undefine open_unit;
  undefine open_length;
  undefine next_offset;
  undefine unit_corrupt;
  undefine gap_start;
  have_picture := false;
  undefine picture;
  picture_corrupt := false;

  undefine expected_ghost;
  started := false;
  for u: unit_t do
    good[u] := false;
  end;
  newest := -1;
  reported := false;
  recovered := false;
  gap_start_good := false;
  hidden := false;
  hidden_loss := false;
  hidden_repeat := false;
  late_good := false;
end;

-- A unit's first fragment picks its length and whether it opens a picture.
-- The last two units each open a picture and are never disturbed.
ruleset length: length_t; fresh: boolean do
  rule "start NAL unit"
    source_unit <= LAST & source_offset = 0 & isundefined(source_length)
    & (source_unit < UNITS | (length = 2 & fresh & isundefined(held.unit)))
    & (source_unit > 0 | !fresh)
  ==>
  begin
    source_length := length;
    if fresh then
      source_picture := source_picture + 1;
    end;
  end;
end;

ruleset action: action_t do
  rule "send"
    source_unit <= LAST & !isundefined(source_length) & allowed(action)
  ==>
  var d: datagram_t;
  begin
    d := datagram(source_unit, source_length, source_offset);
    advance(true);
    transmit(d, action);
  end;
end;

-- Source faults: the next fragment of a unit goes first, or the next unit
-- starts before this one has ended.
ruleset action: action_t do
  rule "send the next fragment first"
    source_unit < UNITS & !isundefined(source_length) & allowed(action)
    & source_faults > 0 & !swapped & source_offset + 1 < source_length
  ==>
  var d: datagram_t;
  begin
    source_faults := source_faults - 1;
    d := datagram(source_unit, source_length, source_offset + 1);
    swapped := true;
    advance(false);
    transmit(d, action);
  end;
end;

ruleset action: action_t; length: length_t do
  rule "start the next unit early"
    source_unit + 1 < UNITS & !isundefined(source_length) & allowed(action)
    & source_faults > 0 & source_offset > 0 & !swapped
  ==>
  var d: datagram_t;
  begin
    source_faults := source_faults - 1;
    d := datagram(source_unit + 1, length, 0);
    early_length := length;
    advance(false);
    transmit(d, action);
  end;
end;

rule "release held datagram"
  !isundefined(held.unit)
==>
var d: datagram_t;
begin
  d := held;
  undefine held;
  held_age := 0;
  receive(d);
end;

-- Every rule sends or releases a datagram, so every run ends. The checker
-- is built to report a stuck state, and this rule keeps the end from being
-- one.
rule "run over"
  source_unit = LAST + 1 & isundefined(held.unit)
==>
begin
end;

invariant "the last NAL unit is delivered good"
  source_unit = LAST + 1 -> newest = LAST;

invariant "fault-free run delivers every NAL unit"
  source_unit = LAST + 1 & losses = LOSSES & repeats = REPEATS & delays = DELAYS
  & source_faults = SOURCE_FAULTS
  -> !reported & !hidden_loss & !hidden_repeat;

cover "a loss of one wrap at a unit boundary passes the sequence check"
  hidden_loss;

cover "a repeat one wrap late passes the sequence check"
  hidden_repeat;

cover "a whole NAL unit that arrives late is delivered good"
  late_good;

cover "good data again after a fault"
  recovered;

cover "a NAL unit that starts right after a gap in a new picture is good"
  gap_start_good;
