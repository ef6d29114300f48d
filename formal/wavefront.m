-- Lanes, their neighbor-row stores and the start rule, one clock per rule

const
  LANES: 3;
  PICTURES: 3;
  WIDTH0: 4;
  HEIGHT0: 2;
  WIDTH1: 2;
  HEIGHT1: 1;
  COLUMNS: 4;

  -- macroblocks decoded ahead of the one the encode half writes next
  AHEAD: 2;

  -- 1: a row counts as finished only once the row above it has finished
  -- 0: a row counts as finished after its own last column
  FINISH_RULE: 1;

  PICTURE_ROWS: HEIGHT0 + HEIGHT1;
  ROWS: PICTURES * PICTURE_ROWS;
  STALL_SETS: 1 << (2 * LANES);

type
  lane_t: 0..LANES-1;
  row_t: 0..ROWS-1;
  place_t: -LANES..ROWS-1;
  column_t: 0..COLUMNS-1;
  past_t: 0..COLUMNS;
  stall_t: 0..STALL_SETS-1;
  phase_t: enum { IDLE, RUN, HOLD };

  entry_t: record
    row: row_t;
    column: column_t;
    read: boolean;
  end;

  -- Row and past together are the progress that the next lane sees. Decoded
  -- macroblocks wait for the encode half, each with its top entry.
  lane_state_t: record
    phase: phase_t;
    row: place_t;
    past: past_t;
    decoded: past_t;
    tops: array [0..AHEAD-1] of entry_t;
    top_left: entry_t;
  end;

  lanes_t: array [lane_t] of lane_state_t;

  -- row jobs leave the header unit in row order; issued is the next one
  world_t: record
    lane: lanes_t;
    store: array [lane_t] of array [column_t] of entry_t;
    issued: 0..ROWS;
  end;

var
  w: world_t;

-- Row geometry

function row_width(g: row_t): past_t;
begin
  if g % PICTURE_ROWS < HEIGHT0 then
    return WIDTH0;
  else
    return WIDTH1;
  end;
end;

function has_top(g: row_t): boolean;
var r: 0..PICTURE_ROWS-1;
begin
  r := g % PICTURE_ROWS;
  return r != 0 & r != HEIGHT0;
end;

function previous_lane(k: lane_t): lane_t;
begin
  return (k + LANES - 1) % LANES;
end;

-- Progress as seen in a given state

function passed(state: lanes_t; g: place_t; x: column_t): boolean;
var k: lane_t;
begin
  if g < 0 then
    return true;
  end;
  k := g % LANES;
  return state[k].row > g | (state[k].row = g & state[k].past > x);
end;

function finished(state: lanes_t; g: place_t): boolean;
var k: lane_t;
begin
  if g < 0 then
    return true;
  end;
  k := g % LANES;
  return state[k].row > g | (state[k].row = g & state[k].past = COLUMNS);
end;

-- The start rule reads only the previous lane's progress
function gate_open(state: lanes_t; k: lane_t; x: column_t): boolean;
var p: lane_t;
begin
  p := previous_lane(k);
  return state[p].row > state[k].row - 1
       | (state[p].row = state[k].row - 1 & state[p].past > x);
end;

function previous_finished(state: lanes_t; k: lane_t): boolean;
var p: lane_t;
begin
  p := previous_lane(k);
  return state[p].row > state[k].row - 1
       | (state[p].row = state[k].row - 1 & state[p].past = COLUMNS);
end;

-- Each half of each lane may stall in any clock: bit k of the stall set
-- holds lane k's decode half, bit LANES + k its encode half. Cross-lane
-- signals are taken from the state before the clock, so a lane never sees
-- another lane's step of the same clock.
function clock(now: world_t; stall: stall_t): world_t;
var
  next: world_t;
  p: lane_t;
  g: row_t;
  x: column_t;
  waiting: 0..AHEAD;
  entry: entry_t;
  reader: -LANES..ROWS;
begin
  next := now;

  -- decode half: top reads under the start rule
  for k: lane_t do
    if ((stall >> k) & 1) = 0 & now.lane[k].phase = RUN then
      g := now.lane[k].row;
      waiting := now.lane[k].decoded - now.lane[k].past;
      if now.lane[k].decoded < row_width(g) & waiting < AHEAD then
        x := now.lane[k].decoded;
        p := previous_lane(k);
        if gate_open(now.lane, k, x) then
          if has_top(g) then
            entry := now.store[p][x];
            assert !isundefined(entry.row) "top read of an entry never written";
            assert entry.row = g - 1 & entry.column = x "top read of another row's entry";
            assert !next.store[p][x].read "top entry fetched twice";
            next.store[p][x].read := true;
            next.lane[k].tops[waiting] := entry;
          end;
          next.lane[k].decoded := x + 1;
        end;
      end;
    end;
  end;

  -- encode half: macroblocks finish and write their entries
  for k: lane_t do
    if ((stall >> (LANES + k)) & 1) = 0 & now.lane[k].phase = RUN
       & now.lane[k].past < now.lane[k].decoded then
      g := now.lane[k].row;
      x := now.lane[k].past;

      assert passed(now.lane, g - 1, x) "row finished a column before the row above it";
      if has_top(g) then
        if x > 0 then
          assert next.lane[k].top_left.row = g - 1 & next.lane[k].top_left.column = x - 1
            "wrong top-left entry";
        end;
        next.lane[k].top_left := next.lane[k].tops[0];
        for i := 1 to AHEAD - 1 do
          next.lane[k].tops[i - 1] := next.lane[k].tops[i];
        end;
        undefine next.lane[k].tops[AHEAD - 1];
      end;

      -- the entry being replaced must have served the row below its writer
      if !isundefined(now.store[k][x].row) then
        reader := now.store[k][x].row + 1;
        if reader < ROWS then
          if has_top(reader) & x < row_width(reader) then
            assert next.store[k][x].read "entry overwritten before the row below read it";
            assert passed(now.lane, reader, x) "entry overwritten before the row below passed it";
          end;
        end;
      end;
      next.store[k][x].row := g;
      next.store[k][x].column := x;
      next.store[k][x].read := false;

      if x + 1 < row_width(g) then
        next.lane[k].past := x + 1;
      else
        undefine next.lane[k].decoded;
        undefine next.lane[k].tops;
        undefine next.lane[k].top_left;
        if FINISH_RULE = 0 | previous_finished(now.lane, k) then
          next.lane[k].past := COLUMNS;
          next.lane[k].phase := IDLE;
        else
          next.lane[k].past := x + 1;
          next.lane[k].phase := HOLD;
        end;
      end;
    end;
  end;

  -- a coded row waits for the row above before it counts as finished
  for k: lane_t do
    if ((stall >> (LANES + k)) & 1) = 0 & now.lane[k].phase = HOLD then
      if previous_finished(now.lane, k) then
        next.lane[k].past := COLUMNS;
        next.lane[k].phase := IDLE;
      end;
    end;
  end;

  -- the next row job goes to its lane once that lane is idle
  for k: lane_t do
    if ((stall >> k) & 1) = 0 & now.lane[k].phase = IDLE & now.issued < ROWS then
      if now.issued % LANES = k then
        next.lane[k].row := now.issued;
        next.lane[k].past := 0;
        next.lane[k].decoded := 0;
        next.lane[k].phase := RUN;
        next.issued := now.issued + 1;
      end;
    end;
  end;

  return next;
end;

function all_finished(now: world_t): boolean;
begin
  return now.issued = ROWS & forall k: lane_t do now.lane[k].phase = IDLE end;
end;

-- Every step of a clock moves a row forward, so a clock without stalls that
-- changes nothing is the only way for the lanes to stop short of the end.
function stuck(now: world_t): boolean;
var after: world_t;
begin
  after := clock(now, 0);
  return !all_finished(now) & after = now;
end;

startstate
begin
  for k: lane_t do
    w.lane[k].phase := IDLE;
    w.lane[k].row := k - LANES;
    w.lane[k].past := COLUMNS;
    undefine w.lane[k].decoded;
    undefine w.lane[k].tops;
    undefine w.lane[k].top_left;
    for x: column_t do
      undefine w.store[k][x];
    end;
  end;
  w.issued := 0;
end;

-- A clock in which only one half moves is enough. Every half reads only
-- the state before the clock, and reads in a clock come before writes, so a
-- clock in which several halves move ends in the same state as a run of
-- clocks that move them one at a time (decode halves, then rows waiting to
-- finish, then the other encode halves, then job intake). The checker
-- therefore explores single-half clocks, which reach the same states.
ruleset k: lane_t; half: 0..1 do
  rule "clock"
  begin
    w := clock(w, (STALL_SETS - 1) - (1 << (half * LANES + k)));
  end;
end;

invariant "no deadlock"
  !stuck(w);

invariant "lane holds its own rows"
  forall k: lane_t do
    w.lane[k].row < 0 | w.lane[k].row % LANES = k
  end;

cover "a row waits at the start rule"
  exists k: lane_t do
    w.lane[k].phase = RUN & w.lane[k].decoded < row_width(w.lane[k].row)
    & !gate_open(w.lane, k, w.lane[k].decoded)
  end;

cover "decode runs ahead of the store as far as it may"
  exists k: lane_t do
    w.lane[k].phase = RUN & w.lane[k].decoded = w.lane[k].past + AHEAD
  end;

cover "a row is coded while the row above is still open"
  exists k: lane_t do
    (w.lane[k].phase = IDLE | w.lane[k].phase = HOLD) & w.lane[k].row >= 1
    & !finished(w.lane, w.lane[k].row - 1)
  end;
