-- Version and refresh protocol of one slice, as messages between agents

const
  INSTRUMENTS : 2;
  CANDIDATES : 2;
  VERSIONS : 4;
  QUEUE_DEPTH : 2;
  DISPATCH_DEPTH : 2;
  SNAPSHOT_DEPTH : 2;
  CHANGES : 8;

  -- protective rules, switched off one at a time to see their counterexamples
  SET_WINS : true;
  MARK_ON_BUMP : true;
  PORT_REGISTER_FIRST : true;
  COMMIT_SETS_PENDING : true;
  BOOK_VALID_GATE : true;
  PARAMETER_VALID_GATE : true;
  CAPTURE_ON_ARRIVAL : true;

type
  Instrument : scalarset(INSTRUMENTS);
  Candidate : 0..CANDIDATES-1;
  Version : 0..VERSIONS-1;

  -- Ghost tag of a word, counted in bumps of its instrument from now: the word
  -- is current from bump `start` until bump `stop` (3 means not yet replaced).
  -- Every tag of an instrument moves down one at each of its bumps, so the tag
  -- stays bounded and never aliases the way the 2-bit version does.
  Ghost : record
    start : 0..2;
    stop : 0..3;
  end;

  DispatchKind : enum { DISPATCH_BOOK, DISPATCH_COMMIT };
  Dispatch : record
    kind : DispatchKind;
    instrument : Instrument;
    move : boolean;
    candidate : Candidate;
  end;

  SnapshotKind : enum { FORWARD, RESPONSE };
  Snapshot : record
    kind : SnapshotKind;
    instrument : Instrument;
    word : Ghost;
    bumped : boolean;
  end;

  Write : record
    instrument : Instrument;
    candidate : Candidate;
    tag : Version;
    data : Ghost;
  end;

  Entry : record
    tag : Version;
    data : Ghost;
  end;

  BufferEntry : record
    valid : boolean;
    instrument : Instrument;
    word : Ghost;
  end;

  SweepState : enum { SWEEP_IDLE, SWEEP_LOAD, SWEEP_ENUMERATE, SWEEP_DRAIN };
  Sweep : record
    state : SweepState;
    instrument : Instrument;
    tag : Version;
    marked : boolean;
    have_book : boolean;
    book : Ghost;
    have_param : boolean;
    param : Ghost;
    next : 0..CANDIDATES;
    landed : 0..CANDIDATES;
  end;

  Pick : record
    valid : boolean;
    instrument : Instrument;
    bumped : boolean;
  end;

  Request : record
    valid : boolean;
    instrument : Instrument;
  end;

  ServerState : enum { SERVER_IDLE, SERVER_HELD };

var
  -- top
  book : array [Instrument] of Ghost;
  server : ServerState;
  held : Instrument;

  -- channels
  dispatch : array [0..DISPATCH_DEPTH-1] of Dispatch;
  dispatch_count : 0..DISPATCH_DEPTH;
  snapshot : array [0..SNAPSHOT_DEPTH-1] of Snapshot;
  snapshot_count : 0..SNAPSHOT_DEPTH;
  request : Request;
  pick : Pick;

  -- slice tables
  version : array [Instrument] of Version;
  cold : array [Instrument] of boolean;
  pending : array [Instrument] of boolean;
  book_valid : array [Instrument] of boolean;
  param_valid : array [Instrument] of boolean;
  param : array [Instrument] of Ghost;
  request_open : boolean;
  request_instrument : Instrument;

  -- forward buffer, one word, so a second instrument drops the first
  buffer : BufferEntry;

  -- refresh
  sweep : Sweep;
  queue : array [0..QUEUE_DEPTH-1] of Write;
  queue_count : 0..QUEUE_DEPTH;
  decision : array [Instrument] of array [Candidate] of Entry;

  quiet : boolean;
  changes_left : 0..CHANGES;

-- ghost tags

function Bad() : Ghost;
var g : Ghost;
begin
  g.start := 0;
  g.stop := 0;
  return g;
end;

function Normal(g : Ghost) : Ghost;
begin
  if g.stop != 3 & g.stop <= g.start then
    return Bad();
  end;
  return g;
end;

function Current(g : Ghost) : boolean;
begin
  return g.start = 0 & g.stop != 0;
end;

function Fresh(start : 0..2) : Ghost;
var g : Ghost;
begin
  g.start := start;
  g.stop := 3;
  return g;
end;

function Both(a : Ghost; b : Ghost) : Ghost;
var g : Ghost;
begin
  g.start := a.start;
  if b.start > g.start then g.start := b.start; end;
  g.stop := a.stop;
  if b.stop < g.stop then g.stop := b.stop; end;
  return Normal(g);
end;

procedure Older(var g : Ghost);
begin
  if g.start > 0 then g.start := g.start - 1; end;
  if g.stop = 1 | g.stop = 2 then g.stop := g.stop - 1; end;
  g := Normal(g);
end;

procedure EndAt(var g : Ghost; stop : 0..3);
begin
  if stop < g.stop then g.stop := stop; end;
  g := Normal(g);
end;

procedure AgeInstrument(i : Instrument);
begin
  Older(book[i]);
  Older(param[i]);
  for n : 0..SNAPSHOT_DEPTH-1 do
    if n < snapshot_count & snapshot[n].instrument = i then Older(snapshot[n].word); end;
  end;
  if buffer.valid & buffer.instrument = i then Older(buffer.word); end;
  if sweep.state != SWEEP_IDLE & sweep.instrument = i then
    if sweep.have_book then Older(sweep.book); end;
    if sweep.have_param then Older(sweep.param); end;
  end;
  for n : 0..QUEUE_DEPTH-1 do
    if n < queue_count & queue[n].instrument = i then Older(queue[n].data); end;
  end;
  for c : Candidate do
    if !isundefined(decision[i][c].tag) then Older(decision[i][c].data); end;
  end;
end;

-- Every word of the instrument computed from the book (or, with `of_book`
-- false, from the parameters) stops being current at bump `stop`.
procedure Replace(i : Instrument; of_book : boolean; stop : 0..3);
begin
  if of_book then
    for n : 0..SNAPSHOT_DEPTH-1 do
      if n < snapshot_count & snapshot[n].instrument = i then EndAt(snapshot[n].word, stop); end;
    end;
    if buffer.valid & buffer.instrument = i then EndAt(buffer.word, stop); end;
    if sweep.state != SWEEP_IDLE & sweep.instrument = i & sweep.have_book then
      EndAt(sweep.book, stop);
    end;
  else
    EndAt(param[i], stop);
    if sweep.state != SWEEP_IDLE & sweep.instrument = i & sweep.have_param then
      EndAt(sweep.param, stop);
    end;
  end;
  for n : 0..QUEUE_DEPTH-1 do
    if n < queue_count & queue[n].instrument = i then EndAt(queue[n].data, stop); end;
  end;
  for c : Candidate do
    if !isundefined(decision[i][c].tag) then EndAt(decision[i][c].data, stop); end;
  end;
end;

-- helpers

function DispatchesFor(i : Instrument) : 0..DISPATCH_DEPTH;
var count : 0..DISPATCH_DEPTH;
begin
  count := 0;
  for n : 0..DISPATCH_DEPTH-1 do
    if n < dispatch_count & dispatch[n].instrument = i then count := count + 1; end;
  end;
  return count;
end;

-- A word has reached the slice's port register once it and every word ahead
-- of it in the channel is a response or a bumped forward.
function Arrived(n : 0..SNAPSHOT_DEPTH-1) : boolean;
begin
  return forall m : 0..SNAPSHOT_DEPTH-1 do
    m > n | (m < snapshot_count & (snapshot[m].kind = RESPONSE | snapshot[m].bumped))
  end;
end;

function InPortRegister(i : Instrument) : boolean;
begin
  return exists n : 0..SNAPSHOT_DEPTH-1 do
    Arrived(n) & snapshot[n].instrument = i
  end;
end;

-- the newest word of the instrument that has arrived
function PortWord(i : Instrument) : Ghost;
var word : Ghost;
begin
  for n : 0..SNAPSHOT_DEPTH-1 do
    if Arrived(n) & snapshot[n].instrument = i then
      word := snapshot[n].word;
    end;
  end;
  return word;
end;

function Eligible(i : Instrument) : boolean;
begin
  return pending[i]
       & (book_valid[i] | !BOOK_VALID_GATE)
       & (param_valid[i] | !PARAMETER_VALID_GATE);
end;

function Buffered(i : Instrument) : boolean;
begin
  return buffer.valid & buffer.instrument = i;
end;

function OnHand(i : Instrument) : boolean;
begin
  return InPortRegister(i) | Buffered(i);
end;

procedure PushSnapshot(kind : SnapshotKind; i : Instrument; word : Ghost);
begin
  snapshot[snapshot_count].kind := kind;
  snapshot[snapshot_count].instrument := i;
  snapshot[snapshot_count].word := word;
  snapshot[snapshot_count].bumped := false;
  snapshot_count := snapshot_count + 1;
end;

procedure PopSnapshot();
begin
  for n : 0..SNAPSHOT_DEPTH-1 do
    if n + 1 < SNAPSHOT_DEPTH then snapshot[n] := snapshot[n + 1]; end;
  end;
  snapshot_count := snapshot_count - 1;
  undefine snapshot[snapshot_count];
end;

procedure PopDispatch();
begin
  for n : 0..DISPATCH_DEPTH-1 do
    if n + 1 < DISPATCH_DEPTH then dispatch[n] := dispatch[n + 1]; end;
  end;
  dispatch_count := dispatch_count - 1;
  undefine dispatch[dispatch_count];
end;

procedure PopQueue();
begin
  for n : 0..QUEUE_DEPTH-1 do
    if n + 1 < QUEUE_DEPTH then queue[n] := queue[n + 1]; end;
  end;
  queue_count := queue_count - 1;
  undefine queue[queue_count];
end;

procedure Bump(i : Instrument);
begin
  if sweep.state != SWEEP_IDLE & sweep.instrument = i & MARK_ON_BUMP then
    sweep.marked := true;
  end;
  if pick.valid & pick.instrument = i then
    pick.bumped := true;
  end;
  if version[i] = VERSIONS - 1 then
    version[i] := 0;
    cold[i] := true;
  else
    version[i] := version[i] + 1;
  end;
  AgeInstrument(i);
end;

-- reset

startstate "core reset"
begin
  for i : Instrument do
    book[i] := Bad();
    param[i] := Bad();
    version[i] := 0;
    cold[i] := true;
    pending[i] := false;
    book_valid[i] := false;
    param_valid[i] := false;
  end;
  undefine decision;
  server := SERVER_IDLE;
  undefine held;
  undefine dispatch;
  dispatch_count := 0;
  undefine snapshot;
  snapshot_count := 0;
  undefine request;
  request.valid := false;
  undefine pick;
  pick.valid := false;
  request_open := false;
  undefine request_instrument;
  undefine buffer;
  buffer.valid := false;
  undefine sweep;
  sweep.state := SWEEP_IDLE;
  undefine queue;
  queue_count := 0;
  quiet := false;
  changes_left := CHANGES;
end;

-- changes

ruleset i : Instrument; move : boolean; c : Candidate do
  rule "BOOK"
    !quiet & changes_left > 0 & dispatch_count < DISPATCH_DEPTH & snapshot_count < SNAPSHOT_DEPTH
    & (move | c = 0)
  ==>
  var start : 0..2;
  begin
    changes_left := changes_left - 1;
    start := DispatchesFor(i) + 1;
    Replace(i, true, start);
    book[i] := Fresh(start);
    PushSnapshot(FORWARD, i, book[i]);

    dispatch[dispatch_count].kind := DISPATCH_BOOK;
    dispatch[dispatch_count].instrument := i;
    dispatch[dispatch_count].move := move;
    if move then
      dispatch[dispatch_count].candidate := c;
    end;
    dispatch_count := dispatch_count + 1;
  end;
end;

ruleset i : Instrument do
  rule "parameter commit"
    !quiet & changes_left > 0 & dispatch_count < DISPATCH_DEPTH
  ==>
  begin
    changes_left := changes_left - 1;
    dispatch[dispatch_count].kind := DISPATCH_COMMIT;
    dispatch[dispatch_count].instrument := i;
    dispatch[dispatch_count].move := false;
    dispatch_count := dispatch_count + 1;
  end;
end;

rule "inputs go idle"
  !quiet
==>
begin
  quiet := true;
end;

-- slice: lookup, bump and pending set

rule "dispatch"
  dispatch_count > 0
==>
var d : Dispatch;
    e : Entry;
    found : boolean;
begin
  d := dispatch[0];
  PopDispatch();
  switch d.kind
  case DISPATCH_BOOK:
    if d.move then
      e := decision[d.instrument][d.candidate];
      if !cold[d.instrument] & e.tag = version[d.instrument] then
        cover "hit" true;
        assert "hit carries a decision from the book and parameters current at the move"
          Current(e.data);
      end;
    end;

    -- the oldest unbumped forward belongs to this change
    found := false;
    for n : 0..SNAPSHOT_DEPTH-1 do
      if !found & n < snapshot_count & snapshot[n].kind = FORWARD & !snapshot[n].bumped then
        assert "forwards reach the slice in change order" snapshot[n].instrument = d.instrument;
        snapshot[n].bumped := true;
        found := true;
      end;
    end;
    assert "every BOOK has its forward" found;

    Bump(d.instrument);
    pending[d.instrument] := true;
    book_valid[d.instrument] := true;

  case DISPATCH_COMMIT:
    Replace(d.instrument, false, 1);
    Bump(d.instrument);
    param[d.instrument] := Fresh(0);
    if COMMIT_SETS_PENDING then
      pending[d.instrument] := true;
    end;
    param_valid[d.instrument] := true;

  else
    error "unexpected dispatch";
  end;
end;

rule "pending clear"
  pick.valid
==>
begin
  if !pending[pick.instrument] then
    error "pick of an instrument that is not pending";
  end;
  if !(SET_WINS & pick.bumped) then
    pending[pick.instrument] := false;
  end;
  if pick.bumped then
    cover "bump meets the pick" true;
  end;
  undefine pick;
  pick.valid := false;
end;

-- snapshot bus into the slice buffer

rule "snapshot word"
  snapshot_count > 0 & (snapshot[0].kind = RESPONSE | snapshot[0].bumped)
==>
var s : Snapshot;
begin
  s := snapshot[0];
  PopSnapshot();
  switch s.kind
  case FORWARD:
  case RESPONSE:
    if !request_open | request_instrument != s.instrument then
      error "response without a request";
    end;
    request_open := false;
    undefine request_instrument;
  else
    error "unexpected snapshot word";
  end;
  if buffer.valid & buffer.instrument != s.instrument then
    cover "buffer drops a word" true;
  end;
  buffer.valid := true;
  buffer.instrument := s.instrument;
  buffer.word := s.word;

  -- The waiting refresh loads the word as it enters the buffer, because the
  -- next forwarded word can evict it before the sweep would read it back.
  if CAPTURE_ON_ARRIVAL & sweep.state = SWEEP_LOAD & !sweep.have_book
     & sweep.instrument = s.instrument then
    sweep.have_book := true;
    sweep.book := s.word;
  end;
end;

-- top: snapshot requests

rule "request reaches the top"
  request.valid
==>
begin
  switch server
  case SERVER_IDLE:
    server := SERVER_HELD;
    held := request.instrument;
  else
    error "request while one is held";
  end;
  undefine request;
  request.valid := false;
end;

rule "book read"
  server = SERVER_HELD & snapshot_count < SNAPSHOT_DEPTH
==>
begin
  PushSnapshot(RESPONSE, held, book[held]);
  server := SERVER_IDLE;
  undefine held;
end;

-- refresh sweep

ruleset i : Instrument do
  rule "pick"
    sweep.state = SWEEP_IDLE & !pick.valid & Eligible(i)
    & (OnHand(i) | (!request_open & !(exists j : Instrument do Eligible(j) & OnHand(j) end)))
  ==>
  begin
    undefine sweep;
    sweep.state := SWEEP_LOAD;
    sweep.instrument := i;
    sweep.tag := version[i];
    sweep.marked := false;
    sweep.next := 0;
    sweep.landed := 0;
    sweep.have_param := false;
    -- The port register's word is newer than the buffer's copy.
    if InPortRegister(i) & (PORT_REGISTER_FIRST | !Buffered(i)) then
      sweep.have_book := true;
      sweep.book := PortWord(i);
      if Buffered(i) then
        cover "pick passes over the buffered word" true;
      end;
    elsif Buffered(i) then
      sweep.have_book := true;
      sweep.book := buffer.word;
    else
      sweep.have_book := false;
      request_open := true;
      request_instrument := i;
      request.valid := true;
      request.instrument := i;
    end;
    pick.valid := true;
    pick.instrument := i;
    pick.bumped := false;
  end;
end;

rule "parameter read"
  sweep.state = SWEEP_LOAD & !sweep.have_param
==>
begin
  sweep.have_param := true;
  sweep.param := param[sweep.instrument];
end;

rule "book word from the buffer"
  !CAPTURE_ON_ARRIVAL & sweep.state = SWEEP_LOAD & !sweep.have_book & Buffered(sweep.instrument)
==>
begin
  sweep.have_book := true;
  sweep.book := buffer.word;
end;

rule "enumerate"
  (sweep.state = SWEEP_LOAD | sweep.state = SWEEP_ENUMERATE)
  & sweep.have_book & sweep.have_param & queue_count < QUEUE_DEPTH
==>
begin
  queue[queue_count].instrument := sweep.instrument;
  queue[queue_count].candidate := sweep.next;
  queue[queue_count].tag := sweep.tag;
  queue[queue_count].data := Both(sweep.book, sweep.param);
  queue_count := queue_count + 1;
  if sweep.next = CANDIDATES - 1 then
    sweep.state := SWEEP_DRAIN;
    undefine sweep.next;
    undefine sweep.book;
    undefine sweep.param;
    sweep.have_book := false;
    sweep.have_param := false;
  else
    sweep.state := SWEEP_ENUMERATE;
    sweep.next := sweep.next + 1;
  end;
end;

-- A queued write lands only while no lookup waits at the head of the
-- dispatch channel, which stands for a lookup in the dsp_ port register.
rule "write lands"
  queue_count > 0
  & !(dispatch_count > 0 & dispatch[0].kind = DISPATCH_BOOK & dispatch[0].move)
==>
var w : Write;
begin
  w := queue[0];
  PopQueue();
  switch sweep.state
  case SWEEP_ENUMERATE, SWEEP_DRAIN:
    if w.instrument != sweep.instrument | w.candidate != sweep.landed then
      error "write out of order";
    end;
  else
    error "write with no refresh in flight";
  end;

  decision[w.instrument][w.candidate].tag := w.tag;
  decision[w.instrument][w.candidate].data := w.data;
  sweep.landed := sweep.landed + 1;

  if sweep.landed = CANDIDATES then
    if sweep.marked then
      cover "marked refresh completes" true;
    else
      for c : Candidate do
        assert "cold clears only after every write of the refresh"
          !isundefined(decision[w.instrument][c].tag)
          & decision[w.instrument][c].tag = sweep.tag;
      end;
      cold[w.instrument] := false;
    end;
    undefine sweep;
    sweep.state := SWEEP_IDLE;
  end;
end;

-- checks

invariant "an instrument with no parameter commit stays cold"
  forall i : Instrument do !param_valid[i] -> cold[i] end;

cover "version wraps" exists i : Instrument do version[i] = 0 & book_valid[i] end;

function Settled(i : Instrument) : boolean;
begin
  return !(book_valid[i] & param_valid[i])
       | (!pending[i] & !cold[i]
          & !(sweep.state != SWEEP_IDLE & sweep.instrument = i)
          & forall c : Candidate do
              decision[i][c].tag = version[i] & Current(decision[i][c].data)
            end);
end;

liveness "every configured instrument is refreshed once inputs go idle"
  quiet & forall i : Instrument do Settled(i) end;
