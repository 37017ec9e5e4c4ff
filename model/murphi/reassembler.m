-- Slot pointer, column pop and table swap of the reassembler, one rule firing per core cycle.

const
  LANES: 3;
  DEPTH: 2;           -- line plus deskew FIFO, in entries, per lane
  INDEXES: 3;         -- flit length, longer than any run of one lane in a table as 8 words are in the design
  COLUMNS: 4;         -- column number modulo 4 (16 in the design)
  EPOCHS: 1;          -- epoch not distinguished here, the link model covers it
  TABLES: 2;
  TABLE_SET: 0;       -- 0: tables (1,1,1) and (2,1,0), 1: tables (1,2,2) and (2,1,0)
  MAX_SLOTS: 5;
  IDLE: 4;
  LATE_LANE: 2;       -- this lane's entries arrive after every other lane's
  FAULTS: 1;          -- CRC errors and rx resets in one run
  GAP_IS_SLIP: true;  -- a column popped in step must follow the last one
  FLIT_START_NEEDS_DATA: true;  -- an out-of-use slot at a flit start is read only while a scheduled lane has data next
  BAD_MARKER_ENTRY: true;       -- a failed fields word of a locked lane is kept as a bad marker

type
  lane_t: 0..LANES-1;
  slot_t: 0..MAX_SLOTS-1;
  index_t: 0..INDEXES-1;
  column_t: 0..COLUMNS-1;
  epoch_t: 0..EPOCHS-1;
  table_t: 0..TABLES-1;
  countdown_t: 0..4;

  -- a data entry holds its index since the last column modulo the flit, a marker entry its column number
  entry_t: record
    marker: boolean;
    value: 0..3;
    slip: boolean;        -- marker: the count check failed, as it does after a lost fields word
    bad: boolean;         -- marker: the fields word failed its checks, value and slip 0
  end;

  -- fields that every lane's marker of one column carries
  fields_t: record
    epoch: epoch_t;
    countdown: countdown_t;
    weights: table_t;     -- announce: table carried
    dealt: table_t;       -- ghost: table the far end deals with after the column
  end;

  queue_t: record
    count: 0..DEPTH;
    arrived: 0..DEPTH;
    entry: array [0..DEPTH-1] of entry_t;
  end;

var
  -- far transmitter
  tx_weights: table_t;
  tx_pointer: slot_t;
  tx_index: index_t;
  tx_column: column_t;
  tx_epoch: epoch_t;
  tx_switching: boolean;
  tx_countdown: 0..3;
  fields: array [column_t] of fields_t;

  -- lanes
  queue: array [lane_t] of queue_t;
  locked: array [lane_t] of boolean;
  count_lost: array [lane_t] of boolean;  -- a fields word was lost since the lane's last delivered marker
  faults: 0..FAULTS;

  -- reassembler
  pointer: slot_t;
  weights: table_t;
  epoch: epoch_t;
  resync: boolean;
  expected: index_t;
  recorded: boolean;
  next_countdown: 0..2;
  next_weights: table_t;
  next_epoch: epoch_t;
  in_use: array [lane_t] of boolean;
  joining: array [lane_t] of boolean;   -- popped the last column late, required at the next pop
  awaited: array [lane_t] of boolean;   -- weight 0 before the last column, reader waits at its slots
  give_up: boolean;                     -- a scheduled marker waited too long, pop without joining lanes
  column_hold: boolean;                 -- the cycle after a pop
  last_column: column_t;
  last_weights: table_t;                -- table in force before the last pop
  last_resync: boolean;                 -- the last pop was made while resynchronizing
  flit_invalid: boolean;
  flit_wrong: boolean;

-- SCHEDULE
-- Table (1,2,2) has slots 0 1 2 1 2 and groups 3 2 2 3 3. With three-word flits and an interval of
-- five flits, lane 0 sends its last word at stream word 10 and lane 2's slot starts the flit at word 12.
function Weight(t: table_t; l: lane_t): 0..2;
begin
  if t = 0 & TABLE_SET = 0 then return 1; end;
  if t = 0 then
    if l = 0 then return 1; end;
    return 2;
  end;
  if l = 0 then return 2; end;
  if l = 1 then return 1; end;
  return 0;
end;

function Length(t: table_t): 1..MAX_SLOTS;
begin
  if t = 0 & TABLE_SET = 1 then return 5; end;
  return 3;
end;

function Slot(t: table_t; p: slot_t): lane_t;
begin
  if t = 0 & TABLE_SET = 0 then return p; end;
  if t = 0 then
    if p = 0 then return 0; end;
    if p % 2 = 1 then return 1; end;
    return 2;
  end;
  if p = 1 then return 1; end;
  return 0;
end;

function Group(t: table_t; p: slot_t): 1..3;
begin
  if t = 0 & TABLE_SET = 0 then return 3; end;
  if t = 0 then
    if p = 1 | p = 2 then return 2; end;
    return 3;
  end;
  if p = 2 then return 1; end;
  return 2;
end;

-- QUEUES
function Agree(a: column_t; b: column_t): boolean;
begin
  return a = b & fields[a].epoch = fields[b].epoch;
end;

function HeadMarker(l: lane_t): boolean;
begin
  return queue[l].arrived > 0 & queue[l].entry[0].marker;
end;

function HeadBad(l: lane_t): boolean;
begin
  return HeadMarker(l) & queue[l].entry[0].bad;
end;

-- a bad marker never agrees with a column
function HeadAgrees(l: lane_t; c: column_t): boolean;
begin
  return HeadMarker(l) & !queue[l].entry[0].bad & Agree(queue[l].entry[0].value, c);
end;

function HeadData(l: lane_t): boolean;
begin
  return queue[l].arrived > 0 & !queue[l].entry[0].marker;
end;

procedure Append(l: lane_t; e: entry_t);
begin
  queue[l].entry[queue[l].count] := e;
  queue[l].count := queue[l].count + 1;
end;

procedure Remove(l: lane_t; i: 0..DEPTH-1);
begin
  for j: 0..DEPTH-2 do
    if j >= i & j + 1 < queue[l].count then
      queue[l].entry[j] := queue[l].entry[j+1];
    end;
  end;
  queue[l].count := queue[l].count - 1;
  if i < queue[l].arrived then
    queue[l].arrived := queue[l].arrived - 1;
  end;
  undefine queue[l].entry[queue[l].count];
end;

-- Fields of columns that no lane holds any more are forgotten
procedure Collect();
var held: boolean;
begin
  for c: column_t do
    held := false;
    for l: lane_t do
      for i: 0..DEPTH-1 do
        if i < queue[l].count & queue[l].entry[i].marker & !queue[l].entry[i].bad & queue[l].entry[i].value = c then
          held := true;
        end;
      end;
    end;
    if !held & !isundefined(last_column) then
      if c = last_column then
        held := true;
      end;
    end;
    if !held then
      undefine fields[c];
    end;
  end;
end;

function Scheduled(l: lane_t): boolean;
begin
  return Weight(weights, l) > 0 & in_use[l];
end;

-- Every locked lane takes part in a pop while resynchronizing, else the scheduled lanes
function Participant(l: lane_t): boolean;
begin
  if resync then
    return locked[l];
  end;
  return Scheduled(l);
end;

-- Joining lanes are required as well until the pop gives up on them
function Required(l: lane_t): boolean;
begin
  return Participant(l) | (!resync & !give_up & joining[l] & locked[l]);
end;

procedure DropFlit();
begin
  flit_invalid := false;
  flit_wrong := false;
end;

-- Flits start at every column, so the word index tells where a flit ends
procedure FlitWord();
begin
  expected := (expected + 1) % INDEXES;
  if expected = 0 then
    assert (flit_invalid | !flit_wrong) "flit with a lost or reordered word delivered as valid";
    DropFlit();
  end;
end;

procedure ForgetRecord();
begin
  recorded := false;
  undefine next_countdown;
  undefine next_weights;
  undefine next_epoch;
end;

procedure StartResync();
begin
  resync := true;
  for j: lane_t do
    joining[j] := false;
    awaited[j] := false;
  end;
  DropFlit();
  undefine expected;
  ForgetRecord();
end;

procedure Load(f: fields_t);
begin
  weights := f.weights;
  epoch := f.epoch;
  resync := false;
  ForgetRecord();
end;

-- Receive protocol for the fields of a popped column
-- A contradicting announce resynchronizes, and the same column is then handled as one popped while
-- resynchronizing, so it loads only with countdown idle or 0 and a popped lane of non-zero weight in it.
procedure TakeColumn(c: column_t; weighted_pop: boolean);
var f: fields_t;
begin
  f := fields[c];
  if c % 2 = 1 then
    return;
  end;
  if !resync then
    if recorded then
      if f.countdown = next_countdown & f.epoch = next_epoch & f.weights = next_weights then
        if f.countdown = 0 then
          Load(f);
        else
          next_countdown := next_countdown - 1;
        end;
      else
        StartResync();
      end;
    elsif f.countdown = IDLE then
      if f.epoch != epoch | f.weights != weights then
        StartResync();
      end;
    elsif f.countdown = 3 & f.epoch = (epoch + 1) % EPOCHS then
      recorded := true;
      next_countdown := 2;
      next_epoch := f.epoch;
      next_weights := f.weights;
    else
      StartResync();
    end;
  end;
  if resync & (f.countdown = IDLE | f.countdown = 0) & weighted_pop then
    Load(f);
  end;
end;

startstate
begin
  tx_weights := 0;
  tx_pointer := 0;
  tx_index := 0;
  tx_column := 0;
  tx_epoch := 0;
  tx_switching := false;
  undefine tx_countdown;
  faults := 0;
  for c: column_t do
    undefine fields[c];
  end;
  for l: lane_t do
    queue[l].count := 0;
    queue[l].arrived := 0;
    for i: 0..DEPTH-1 do
      undefine queue[l].entry[i];
    end;
    locked[l] := false;
    count_lost[l] := false;
    in_use[l] := false;
    joining[l] := false;
    awaited[l] := false;
  end;
  give_up := false;
  column_hold := false;
  undefine last_weights;
  undefine last_resync;
  pointer := 0;
  weights := 0;
  epoch := 0;
  StartResync();
  undefine last_column;
end;

-- FAR TRANSMITTER
rule "deal a word"
  queue[Slot(tx_weights, tx_pointer)].count < DEPTH
==>
var e: entry_t;
begin
  e.marker := false;
  e.value := tx_index;
  e.slip := false;
  e.bad := false;
  Append(Slot(tx_weights, tx_pointer), e);
  tx_index := (tx_index + 1) % INDEXES;
  tx_pointer := (tx_pointer + 1) % Length(tx_weights);
end;

-- The minimum column spacing exceeds the skew, so a column is written only once every marker before
-- it has arrived and no lane still has to pop the last column late.
rule "write a column"
  tx_index = 0
  & isundefined(fields[tx_column].epoch)
  & forall l: lane_t do queue[l].count < DEPTH end
  & forall l: lane_t do forall i: 0..DEPTH-1 do
      i < queue[l].arrived | i >= queue[l].count | !queue[l].entry[i].marker end end
  & (isundefined(last_column) | forall l: lane_t do !(locked[l] & HeadAgrees(l, last_column)) end)
==>
var
  e: entry_t;
  f: fields_t;
begin
  f.epoch := tx_epoch;
  if tx_column % 2 = 0 & tx_switching then
    f.epoch := (tx_epoch + 1) % EPOCHS;
    f.countdown := tx_countdown;
    f.weights := 1 - tx_weights;
    if tx_countdown = 0 then
      tx_weights := 1 - tx_weights;
      tx_epoch := (tx_epoch + 1) % EPOCHS;
      tx_switching := false;
      undefine tx_countdown;
    else
      tx_countdown := tx_countdown - 1;
    end;
  elsif tx_column % 2 = 0 then
    f.countdown := IDLE;
    f.weights := tx_weights;
  else
    undefine f.countdown;
    undefine f.weights;
  end;
  f.dealt := tx_weights;
  fields[tx_column] := f;
  e.marker := true;
  e.value := tx_column;
  e.slip := false;
  e.bad := false;
  for l: lane_t do
    Append(l, e);
  end;
  tx_pointer := 0;
  tx_index := 0;
  tx_column := (tx_column + 1) % COLUMNS;
end;

rule "a request asks for the other table"
  !tx_switching
==>
begin
  tx_switching := true;
  tx_countdown := 3;
end;

-- LANES
ruleset l: lane_t do

  -- everything in flight on a lane arrives at once
  rule "entries arrive"
    queue[l].arrived < queue[l].count
    & (l != LATE_LANE | forall k: lane_t do k = LATE_LANE | queue[k].arrived = queue[k].count end)
  ==>
  begin
    while queue[l].arrived < queue[l].count do
      if locked[l] then
        if queue[l].entry[queue[l].arrived].marker & !queue[l].entry[queue[l].arrived].bad & count_lost[l] then
          queue[l].entry[queue[l].arrived].slip := true;
          count_lost[l] := false;
        end;
        queue[l].arrived := queue[l].arrived + 1;
      elsif queue[l].entry[queue[l].arrived].marker & !queue[l].entry[queue[l].arrived].bad then
        locked[l] := true;
        count_lost[l] := false;
        queue[l].entry[queue[l].arrived].slip := false;
        queue[l].arrived := queue[l].arrived + 1;
      else
        Remove(l, queue[l].arrived);
      end;
    end;
  end;

  -- A locked lane keeps the failed fields word as a bad marker, and a hunting lane drops it on arrival.
  -- The bad marker does not restart the count, so the next marker fails the count check if the lane
  -- counted data words before the bad one. The slip bit is set only where a queued word shows this,
  -- which never credits the check with more.
  ruleset i: 0..DEPTH-1 do
    rule "fields word fails its CRC"
      faults < FAULTS & i >= queue[l].arrived & i < queue[l].count & queue[l].entry[i].marker
    ==>
    var
      slip: boolean;
      marked: boolean;
      after: 0..DEPTH;
    begin
      slip := locked[l] & i = 1 & !queue[l].entry[0].marker;
      queue[l].entry[i].bad := true;
      queue[l].entry[i].value := 0;
      queue[l].entry[i].slip := false;
      after := i + 1;
      if !BAD_MARKER_ENTRY then
        Remove(l, i);
        after := i;
      end;
      marked := false;
      for j: 0..DEPTH-1 do
        if !marked & j >= after & j < queue[l].count then
          if queue[l].entry[j].marker then
            queue[l].entry[j].slip := slip;
            marked := true;
          end;
        end;
      end;
      if !marked then
        count_lost[l] := slip;
      end;
      faults := faults + 1;
      Collect();
    end;
  end;

  rule "rx reset of one lane"
    faults < FAULTS & (locked[l] | queue[l].arrived > 0)
  ==>
  begin
    while queue[l].arrived > 0 do
      Remove(l, 0);
    end;
    locked[l] := false;
    count_lost[l] := false;
    in_use[l] := false;
    joining[l] := false;
    awaited[l] := false;
    faults := faults + 1;
    Collect();
  end;

  -- MARKER_WAIT exceeds every skew of a healthy link, so the drop comes only once everything sent has arrived
  rule "head marker waited too long"
    HeadMarker(l) & !HeadBad(l)
    & forall k: lane_t do queue[k].arrived = queue[k].count end
    & !(forall k: lane_t do !Participant(k) | HeadAgrees(k, queue[l].entry[0].value) end)
  ==>
  begin
    if Participant(l) then
      StartResync();
    end;
    in_use[l] := false;
    joining[l] := false;
    awaited[l] := false;
    Remove(l, 0);
    Collect();
  end;

end;

-- MARKER_WAIT or a nearly full FIFO ends the wait for joining lanes
rule "pop gives up on joining lanes"
  !give_up & !resync
  & (exists l: lane_t do joining[l] end)
  & (exists l: lane_t do Participant(l) & HeadMarker(l) & !HeadBad(l)
       & (queue[l].count = DEPTH | forall k: lane_t do queue[k].arrived = queue[k].count end) end)
==>
begin
  give_up := true;
end;

-- MARKER_WAIT cycles after a pop the reader stops waiting at awaited lanes
rule "wait for awaited lanes ends"
  (exists l: lane_t do awaited[l] end)
  & forall k: lane_t do queue[k].arrived = queue[k].count end
==>
begin
  for l: lane_t do
    awaited[l] := false;
  end;
end;

-- REASSEMBLER, ONE CORE CYCLE
rule "reassembler cycle"
  true
==>
var
  c: column_t;
  found: boolean;
  all_markers: boolean;
  any_data: boolean;
  any_participant: boolean;
  marker_ahead: boolean;
  data_next: array [lane_t] of boolean;
  passed: array [lane_t] of boolean;
  flit_start_open: boolean;
  bad_head: array [lane_t] of boolean;
  bad_resync: boolean;
  stop: boolean;
  k: 0..3;
  l: lane_t;
  p: slot_t;
  was_resync: boolean;
  weighted_pop: boolean;
  slip_pop: boolean;
  popped: array [lane_t] of boolean;
  resynchronizing: boolean;
  hold: boolean;
  moved: boolean;
begin
  hold := column_hold;
  moved := hold;
  resynchronizing := resync;
  bad_resync := false;
  for j: lane_t do
    popped[j] := false;
    bad_head[j] := HeadBad(j);
    if bad_head[j] & Participant(j) then
      bad_resync := true;
    end;
  end;

  -- column pop
  found := false;
  all_markers := true;
  any_participant := false;
  undefine c;
  if !column_hold then
    for j: lane_t do
      if Participant(j) then
        any_participant := true;
      end;
      if Required(j) then
        if HeadMarker(j) & !HeadBad(j) then
          if !found then
            c := queue[j].entry[0].value;
            found := true;
          elsif !Agree(c, queue[j].entry[0].value) then
            all_markers := false;
          end;
        else
          all_markers := false;
        end;
      end;
    end;
  end;

  if !column_hold & any_participant & all_markers then
    was_resync := resync;
    last_weights := weights;
    last_resync := resync;
    weighted_pop := false;
    slip_pop := false;
    for j: lane_t do
      if locked[j] & HeadAgrees(j, c) then
        if Scheduled(j) & queue[j].entry[0].slip then
          slip_pop := true;
        end;
        if c % 2 = 0 then
          if Weight(fields[c].weights, j) > 0 then
            weighted_pop := true;
          end;
        end;
        Remove(j, 0);
        popped[j] := true;
        in_use[j] := true;
        awaited[j] := false;
      else
        in_use[j] := false;
        awaited[j] := !was_resync & locked[j] & Weight(last_weights, j) = 0;
      end;
      joining[j] := false;
    end;
    give_up := false;
    if !resync & (slip_pop | (GAP_IS_SLIP & c != (last_column + 1) % COLUMNS)) then
      StartResync();
    end;
    TakeColumn(c, weighted_pop);
    if !resync then
      assert (weights = fields[c].dealt) "both ends did not switch at the same column";
      expected := 0;
    end;
    DropFlit();
    last_column := c;
    pointer := 0;
    column_hold := true;
    moved := true;
  else
    column_hold := false;
  end;

  -- A head marker of the last popped column pops late, and no reading in that cycle. A lane of weight 0
  -- before the column goes into use at once only while the reader has not passed its slots of the new
  -- table (it is awaited or still has weight 0), else it joins at the next column.
  if !moved & !isundefined(last_column) then
    for j: lane_t do
      if locked[j] & HeadMarker(j) then
        if HeadAgrees(j, last_column) then
          Remove(j, 0);
          popped[j] := true;
          if !resync then
            if !last_resync & Weight(last_weights, j) = 0 & (awaited[j] | Weight(weights, j) = 0) then
              in_use[j] := true;
            else
              joining[j] := true;
            end;
          end;
          awaited[j] := false;
          moved := true;
        end;
      end;
    end;
  end;

  -- while resynchronizing, a head marker with a full queue behind it is dropped at once
  if resynchronizing then
    for j: lane_t do
      if !popped[j] & HeadMarker(j) & !HeadBad(j) & queue[j].arrived = DEPTH then
        Remove(j, 0);
        in_use[j] := false;
      end;
    end;
  end;

  -- slip: the lane at the pointer has its marker next while a scheduled lane has data next
  if !moved & !resync then
    any_data := false;
    for j: lane_t do
      if Scheduled(j) & HeadData(j) then
        any_data := true;
      end;
    end;
    l := Slot(weights, pointer);
    if Scheduled(l) & HeadMarker(l) & any_data then
      StartResync();
    elsif !(exists j: lane_t do Scheduled(j) end) then
      StartResync();
    end;
  end;

  -- read up to G[p] words at the slot pointer
  if !resync & !moved then
    marker_ahead := exists j: lane_t do Scheduled(j) & HeadMarker(j) end;
    for j: lane_t do
      data_next[j] := Scheduled(j) & HeadData(j);
      passed[j] := false;
    end;
    p := pointer;
    stop := false;
    k := 0;
    while !stop & k < Group(weights, p) do
      l := Slot(weights, (p + k) % Length(weights));
      -- at a flit start within the group, the lanes read before it end the previous flit and do not count
      if FLIT_START_NEEDS_DATA then
        flit_start_open := exists j: lane_t do data_next[j] & !passed[j] end;
      else
        flit_start_open := !marker_ahead;
      end;
      passed[l] := true;
      if !in_use[l] & !awaited[l] & (expected != 0 | flit_start_open) then
        k := k + 1;
        flit_invalid := true;
        FlitWord();
      elsif in_use[l] & HeadData(l) then
        if queue[l].entry[0].value != expected then
          flit_wrong := true;
        end;
        Remove(l, 0);
        k := k + 1;
        FlitWord();
      else
        stop := true;
      end;
    end;
    pointer := (p + k) % Length(weights);
  end;

  -- words nobody reads are discarded, except in the cycle of a pop and the one after
  if !hold & !column_hold then
    for j: lane_t do
      if HeadData(j) & (resync | !Scheduled(j)) then
        Remove(j, 0);
      end;
    end;
  end;

  -- a bad head marker is dropped at once, like a marker that waited too long
  for j: lane_t do
    if bad_head[j] then
      Remove(j, 0);
      in_use[j] := false;
      joining[j] := false;
      awaited[j] := false;
    end;
  end;
  if bad_resync then
    StartResync();
  end;
  Collect();
end;
