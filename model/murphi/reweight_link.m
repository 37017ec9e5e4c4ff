-- Both ends of one link exchanging request and announce columns.

const
  EPOCHS: 4;          -- epoch modulo 4 (16 in the design)
  TABLES: 2;          -- table 0 is the reset table
  CAPACITY: 1;        -- columns in flight on each direction
  RESYNC_LOADS_ANY_COUNTDOWN: false;

type
  end_t: 0..1;
  epoch_t: 0..EPOCHS-1;
  table_t: 0..TABLES-1;
  countdown_t: 0..4;  -- 4 stands for idle (7 on the line)
  kind_t: enum {ANNOUNCE, REQUEST, LOST};

  column_t: record
    kind: kind_t;
    epoch: epoch_t;
    countdown: countdown_t;
    weights: table_t;   -- table of an announce, grades of a request
    dealt: table_t;     -- table with which the words after the column are dealt
  end;

  transmitter_t: record
    epoch: epoch_t;
    weights: table_t;
    switching: boolean;
    countdown: 0..3;
    next_epoch: epoch_t;
    next_weights: table_t;
    announce_next: boolean;
  end;

  receiver_t: record
    epoch: epoch_t;
    weights: table_t;
    resync: boolean;
    recorded: boolean;
    next_countdown: 0..2;
    next_epoch: epoch_t;
    next_weights: table_t;
  end;

  channel_t: record
    count: 0..CAPACITY;
    column: array [0..CAPACITY-1] of column_t;
  end;

var
  tx: array [end_t] of transmitter_t;
  rx: array [end_t] of receiver_t;
  grades: array [end_t] of table_t;     -- what the receive side of this end asks for
  link: array [end_t] of channel_t;     -- link[e] runs from end e to the other end

const
  IDLE: 4;

procedure ClearTransmitter(e: end_t);
begin
  tx[e].epoch := 0;
  tx[e].weights := 0;
  tx[e].switching := false;
  undefine tx[e].countdown;
  undefine tx[e].next_epoch;
  undefine tx[e].next_weights;
  tx[e].announce_next := true;
end;

procedure ForgetRecord(e: end_t);
begin
  rx[e].recorded := false;
  undefine rx[e].next_countdown;
  undefine rx[e].next_epoch;
  undefine rx[e].next_weights;
end;

procedure StartResync(e: end_t);
begin
  rx[e].resync := true;
  ForgetRecord(e);
end;

procedure Load(e: end_t; c: column_t);
begin
  rx[e].epoch := c.epoch;
  rx[e].weights := c.weights;
  rx[e].resync := false;
  ForgetRecord(e);
end;

procedure Push(e: end_t; c: column_t);
begin
  link[e].column[link[e].count] := c;
  link[e].count := link[e].count + 1;
end;

procedure Pop(e: end_t);
begin
  for i: 0..CAPACITY-1 do
    if i + 1 < link[e].count then
      link[e].column[i] := link[e].column[i+1];
    end;
  end;
  link[e].count := link[e].count - 1;
  undefine link[e].column[link[e].count];
end;

-- A request popped at end e goes to the transmitter of end e
procedure TakeRequest(e: end_t; c: column_t);
begin
  if !tx[e].switching & c.weights != tx[e].weights then
    tx[e].switching := true;
    tx[e].countdown := 3;
    tx[e].next_epoch := (tx[e].epoch + 1) % EPOCHS;
    tx[e].next_weights := c.weights;
  end;
end;

procedure TakeAnnounce(e: end_t; c: column_t);
begin
  if rx[e].resync then
    if c.countdown = IDLE | c.countdown = 0 | RESYNC_LOADS_ANY_COUNTDOWN then
      Load(e, c);
    end;
  elsif rx[e].recorded then
    if c.countdown = rx[e].next_countdown & c.epoch = rx[e].next_epoch & c.weights = rx[e].next_weights then
      if c.countdown = 0 then
        Load(e, c);
      else
        rx[e].next_countdown := rx[e].next_countdown - 1;
      end;
    elsif c.countdown = IDLE | c.countdown = 0 then
      Load(e, c);
    else
      StartResync(e);
    end;
  elsif c.countdown = IDLE then
    if c.epoch != rx[e].epoch | c.weights != rx[e].weights then
      Load(e, c);
    end;
  elsif c.countdown = 3 then
    if c.epoch = (rx[e].epoch + 1) % EPOCHS then
      rx[e].recorded := true;
      rx[e].next_countdown := 2;
      rx[e].next_epoch := c.epoch;
      rx[e].next_weights := c.weights;
    else
      StartResync(e);
    end;
  elsif c.countdown = 0 then
    Load(e, c);
  else
    StartResync(e);
  end;
end;

startstate
  for e: end_t do
    ClearTransmitter(e);
    rx[e].epoch := 0;
    rx[e].weights := 0;
    StartResync(e);
    grades[e] := 0;
    link[e].count := 0;
    for i: 0..CAPACITY-1 do
      undefine link[e].column[i];
    end;
  end;
end;

ruleset e: end_t do

  rule "send column"
    link[e].count < CAPACITY
  ==>
  var c: column_t;
  begin
    if tx[e].announce_next then
      c.kind := ANNOUNCE;
      if tx[e].switching then
        c.epoch := tx[e].next_epoch;
        c.countdown := tx[e].countdown;
        c.weights := tx[e].next_weights;
        if tx[e].countdown = 0 then
          tx[e].epoch := tx[e].next_epoch;
          tx[e].weights := tx[e].next_weights;
          tx[e].switching := false;
          undefine tx[e].countdown;
          undefine tx[e].next_epoch;
          undefine tx[e].next_weights;
        else
          tx[e].countdown := tx[e].countdown - 1;
        end;
      else
        c.epoch := tx[e].epoch;
        c.countdown := IDLE;
        c.weights := tx[e].weights;
      end;
    else
      c.kind := REQUEST;
      c.epoch := rx[e].epoch;
      c.countdown := IDLE;
      c.weights := grades[e];
    end;
    c.dealt := tx[e].weights;
    tx[e].announce_next := !tx[e].announce_next;
    Push(e, c);
  end;

  rule "receive column"
    link[1-e].count > 0
  ==>
  var c: column_t;
  begin
    c := link[1-e].column[0];
    Pop(1-e);
    switch c.kind
    case LOST:
      StartResync(e);
    case REQUEST:
      TakeRequest(e, c);
    case ANNOUNCE:
      TakeAnnounce(e, c);
    end;
    assert (rx[e].resync | rx[e].weights = c.dealt) "words read with a table other than the one they were dealt with";
  end;

  ruleset i: 0..CAPACITY-1 do
    rule "column lost to a CRC error"
      i < link[e].count & link[e].column[i].kind != LOST
    ==>
    begin
      link[e].column[i].kind := LOST;
      undefine link[e].column[i].epoch;
      undefine link[e].column[i].countdown;
      undefine link[e].column[i].weights;
    end;
  end;

  ruleset g: table_t do
    rule "grades change"
      grades[e] != g
    ==>
    begin
      grades[e] := g;
    end;
  end;

  rule "core reset of one end"
    true
  ==>
  begin
    ClearTransmitter(e);
    rx[e].epoch := 0;
    rx[e].weights := 0;
    StartResync(e);
  end;

end;

ruleset e: end_t do
  liveness "receiver leaves resynchronization"
    !rx[e].resync;
  liveness "a requested table is put in force"
    tx[e].weights = grades[1-e];
end;
