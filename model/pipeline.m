-- Slice lookup and refresh pipeline, one rule firing per clock edge

const
  INSTRUMENTS : 2;
  CANDIDATES : 2;
  VERSIONS : 4;
  QUEUE_DEPTH : 1;
  CHANGES : 8;
  DRAIN_LIMIT : 64;

  -- protective rules, switched off one at a time to see their counterexamples
  SET_WINS : true;
  MARK_ON_BUMP : true;
  PICK_EDGE_MARK : true;
  WRAP_WINS : true;
  PORT_REGISTER_FIRST : true;
  COMMIT_SETS_PENDING : true;
  BOOK_VALID_GATE : true;
  PARAMETER_VALID_GATE : true;
  CAPTURE_ON_ARRIVAL : true;
  ENUMERATOR_STALL : true;

type
  Instrument : scalarset(INSTRUMENTS);
  Candidate : 0..CANDIDATES-1;
  Version : 0..VERSIONS-1;

  -- Ghost tag of a word, counted in bumps of its instrument from this edge on:
  -- the word is current from bump `start` until bump `stop` (3 means not yet
  -- replaced). Every tag of an instrument moves down one at each of its bumps.
  Ghost : record
    start : 0..2;
    stop : 0..3;
  end;

  Kind : enum { BOOK, COMMIT };
  Change : record
    valid : boolean;
    kind : Kind;
    instrument : Instrument;
    move : boolean;
    candidate : Candidate;
  end;

  Word : record
    valid : boolean;
    instrument : Instrument;
    word : Ghost;
    forward : boolean;
  end;

  Request : record
    valid : boolean;
    instrument : Instrument;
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
    next : Candidate;
    landed : 0..CANDIDATES;
  end;

  State : record
    -- top: book macro, dispatch register, request hold, read data, bus register
    book : array [Instrument] of Ghost;
    dispatch : Change;
    held : Request;
    read : Word;
    bus : Word;

    -- slice ports
    registered : Change;
    port : Word;
    request_out : Request;

    -- slice tables
    version : array [Instrument] of Version;
    cold : array [Instrument] of boolean;
    pending : array [Instrument] of boolean;
    book_valid : array [Instrument] of boolean;
    param_valid : array [Instrument] of boolean;
    param : array [Instrument] of Ghost;
    request_open : boolean;
    request_instrument : Instrument;

    -- forward buffer, one word
    buffer : Word;

    -- refresh
    sweep : Sweep;
    queue : array [0..QUEUE_DEPTH-1] of Write;
    queue_count : 0..QUEUE_DEPTH;
    decision : array [Instrument] of array [Candidate] of Entry;

    changes_left : 0..CHANGES;
    quarters : 0..3;
  end;

var
  slice : State;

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

procedure AgeInstrument(var n : State; i : Instrument);
begin
  Older(n.book[i]);
  Older(n.param[i]);
  if n.read.valid & n.read.instrument = i then Older(n.read.word); end;
  if n.bus.valid & n.bus.instrument = i then Older(n.bus.word); end;
  if n.port.valid & n.port.instrument = i then Older(n.port.word); end;
  if n.buffer.valid & n.buffer.instrument = i then Older(n.buffer.word); end;
  if n.sweep.state != SWEEP_IDLE & n.sweep.instrument = i then
    if n.sweep.have_book then Older(n.sweep.book); end;
    if n.sweep.have_param then Older(n.sweep.param); end;
  end;
  for q : 0..QUEUE_DEPTH-1 do
    if q < n.queue_count & n.queue[q].instrument = i then Older(n.queue[q].data); end;
  end;
  for c : Candidate do
    if !isundefined(n.decision[i][c].tag) then Older(n.decision[i][c].data); end;
  end;
end;

-- Every word of the instrument computed from the book (or, with `of_book`
-- false, from the parameters) stops being current at bump `stop`.
procedure Replace(var n : State; i : Instrument; of_book : boolean; stop : 0..3);
begin
  if of_book then
    if n.read.valid & n.read.instrument = i then EndAt(n.read.word, stop); end;
    if n.bus.valid & n.bus.instrument = i then EndAt(n.bus.word, stop); end;
    if n.port.valid & n.port.instrument = i then EndAt(n.port.word, stop); end;
    if n.buffer.valid & n.buffer.instrument = i then EndAt(n.buffer.word, stop); end;
    if n.sweep.state != SWEEP_IDLE & n.sweep.instrument = i & n.sweep.have_book then
      EndAt(n.sweep.book, stop);
    end;
  else
    EndAt(n.param[i], stop);
    if n.sweep.state != SWEEP_IDLE & n.sweep.instrument = i & n.sweep.have_param then
      EndAt(n.sweep.param, stop);
    end;
  end;
  for q : 0..QUEUE_DEPTH-1 do
    if q < n.queue_count & n.queue[q].instrument = i then EndAt(n.queue[q].data, stop); end;
  end;
  for c : Candidate do
    if !isundefined(n.decision[i][c].tag) then EndAt(n.decision[i][c].data, stop); end;
  end;
end;

-- sweep choices

function Eligible(s : State; i : Instrument) : boolean;
begin
  return s.pending[i]
       & (s.book_valid[i] | !BOOK_VALID_GATE)
       & (s.param_valid[i] | !PARAMETER_VALID_GATE);
end;

function InPortRegister(s : State; i : Instrument) : boolean;
begin
  return s.port.valid & s.port.instrument = i;
end;

function Buffered(s : State; i : Instrument) : boolean;
begin
  return s.buffer.valid & s.buffer.instrument = i;
end;

-- The port register holds a word that reaches the buffer only at the next
-- edge, while the buffer may still hold the previous word of the same
-- instrument, so the port register is read first.
function FromPortRegister(s : State; i : Instrument) : boolean;
begin
  return InPortRegister(s, i) & (PORT_REGISTER_FIRST | !Buffered(s, i));
end;

-- The instrument that the sweep takes from a word on hand, if any. Each
-- source holds one word, so at most one instrument qualifies.
function OnHand(s : State; i : Instrument) : boolean;
var
  from_port : boolean;
  from_buffer : boolean;
begin
  from_port := s.port.valid & Eligible(s, s.port.instrument);
  from_buffer := s.buffer.valid & Eligible(s, s.buffer.instrument);
  if from_port & (PORT_REGISTER_FIRST | !from_buffer) then
    return s.port.instrument = i;
  end;
  return from_buffer & s.buffer.instrument = i;
end;

function Pickable(s : State; i : Instrument) : boolean;
begin
  if s.sweep.state != SWEEP_IDLE | !Eligible(s, i) then
    return false;
  end;
  if OnHand(s, i) then
    return true;
  end;
  return !s.request_open
       & !(exists j : Instrument do OnHand(s, j) end);
end;

-- reset

startstate "core reset"
begin
  undefine slice;
  for i : Instrument do
    slice.book[i] := Bad();
    slice.param[i] := Bad();
    slice.version[i] := 0;
    slice.cold[i] := true;
    slice.pending[i] := false;
    slice.book_valid[i] := false;
    slice.param_valid[i] := false;
  end;
  slice.dispatch.valid := false;
  slice.registered.valid := false;
  slice.held.valid := false;
  slice.read.valid := false;
  slice.bus.valid := false;
  slice.port.valid := false;
  slice.request_out.valid := false;
  slice.request_open := false;
  slice.buffer.valid := false;
  slice.sweep.state := SWEEP_IDLE;
  slice.queue_count := 0;
  slice.changes_left := CHANGES;
  slice.quarters := 0;
end;

-- One call is one clock edge. The change sampled at this edge is written to
-- the book and enters the dispatch register, `other_slice` says that another
-- slice wins the book read port, and `choice` is the sweep's pick when more
-- than one instrument can be picked.
procedure Edge(var n : State; idle : boolean; kind : Kind; i : Instrument;
               move : boolean; c : Candidate; other_slice : boolean;
               choice : Instrument);
var
  o : State;
  lookup : boolean;
  bump : boolean;
  bumped : Instrument;
  hit : boolean;
  entry : Entry;
  land : boolean;
  forced : boolean;
  w : Write;
  done : boolean;
  clears : boolean;
  pick_clears : boolean;
  wraps : boolean;
  room : boolean;
  start : 0..2;
begin
  o := n;

  -- edge 4: lookup, then bump
  bump := o.registered.valid;
  lookup := bump & o.registered.kind = BOOK & o.registered.move;
  if bump then
    bumped := o.registered.instrument;
  end;
  if lookup then
    entry := o.decision[bumped][o.registered.candidate];
    hit := !o.cold[bumped] & entry.tag = o.version[bumped];
    if hit then
      cover "hit" true;
      assert "hit carries a decision from the book and parameters current at the move"
        Current(entry.data);
    end;
  end;
  if bump & o.registered.kind = BOOK then
    assert "forward reaches the port register at its bump edge"
      o.bus.valid & o.bus.forward & o.bus.instrument = bumped;
  end;

  -- queued write, only in a cycle with no lookup
  room := o.queue_count < QUEUE_DEPTH | !lookup;
  forced := !ENUMERATOR_STALL & !room
          & o.sweep.have_book & o.sweep.have_param
          & (o.sweep.state = SWEEP_LOAD | o.sweep.state = SWEEP_ENUMERATE);
  land := o.queue_count > 0 & (!lookup | forced);
  assert "lookup owns the decision port in the cycle after it is registered"
    !(lookup & land);

  done := false;
  clears := false;
  if land then
    w := o.queue[0];
    for q : 0..QUEUE_DEPTH-1 do
      if q + 1 < QUEUE_DEPTH then n.queue[q] := n.queue[q + 1]; end;
    end;
    n.queue_count := n.queue_count - 1;
    undefine n.queue[n.queue_count];
    switch o.sweep.state
    case SWEEP_ENUMERATE, SWEEP_DRAIN:
      if w.instrument != o.sweep.instrument | w.candidate != o.sweep.landed then
        error "write out of order";
      end;
    else
      error "write with no refresh in flight";
    end;
    n.decision[w.instrument][w.candidate].tag := w.tag;
    n.decision[w.instrument][w.candidate].data := w.data;
    n.sweep.landed := o.sweep.landed + 1;
    if n.sweep.landed = CANDIDATES then
      done := true;
      clears := !o.sweep.marked;
      if o.sweep.marked then
        cover "marked refresh completes" true;
      end;
    end;
  end;

  -- versions, pending, valid bits
  wraps := false;
  if bump then
    if o.version[bumped] = VERSIONS - 1 then
      n.version[bumped] := 0;
      wraps := true;
      cover "version wraps" true;
    else
      n.version[bumped] := o.version[bumped] + 1;
    end;
    if o.sweep.state != SWEEP_IDLE & o.sweep.instrument = bumped & MARK_ON_BUMP then
      n.sweep.marked := true;
    end;
    switch o.registered.kind
    case BOOK:
      n.book_valid[bumped] := true;
    case COMMIT:
      n.param_valid[bumped] := true;
    end;
  end;

  if done then
    for d : Candidate do
      assert "cold clears only after every write of the refresh"
        !clears
        | (!isundefined(n.decision[w.instrument][d].tag)
           & n.decision[w.instrument][d].tag = o.sweep.tag);
    end;
    if clears & bump & bumped = w.instrument & wraps then
      cover "wrap meets the last write" true;
    end;
  end;
  for j : Instrument do
    if bump & bumped = j & wraps & (WRAP_WINS | !(done & clears & w.instrument = j)) then
      n.cold[j] := true;
    elsif done & clears & w.instrument = j then
      n.cold[j] := false;
    end;
  end;
  if done then
    undefine n.sweep;
    n.sweep.state := SWEEP_IDLE;
  end;

  -- snapshot path: port register (edge 4) into the buffer (edge 5)
  if o.port.valid then
    if !o.port.forward then
      if !o.request_open | o.request_instrument != o.port.instrument then
        error "response without a request";
      end;
      n.request_open := false;
      undefine n.request_instrument;
    end;
    if o.buffer.valid & o.buffer.instrument != o.port.instrument then
      cover "buffer drops a word" true;
    end;
    n.buffer := o.port;
  end;
  n.port := o.bus;
  n.port.forward := o.bus.valid & o.bus.forward;

  -- bus register (top edge 3): the forward of the word written last edge,
  -- or the book read data of last edge
  if o.dispatch.valid & o.dispatch.kind = BOOK then
    assert "forward and book read meet on the bus" !o.read.valid;
    n.bus.valid := true;
    n.bus.instrument := o.dispatch.instrument;
    n.bus.word := o.book[o.dispatch.instrument];
    n.bus.forward := true;
  elsif o.read.valid then
    n.bus := o.read;
    n.bus.forward := false;
  else
    undefine n.bus;
    n.bus.valid := false;
  end;

  -- book port (top edge 2): a BOOK writes it, else a held request reads it
  undefine n.read;
  n.read.valid := false;
  if (idle | kind != BOOK) & o.held.valid & !other_slice then
    n.read.valid := true;
    n.read.instrument := o.held.instrument;
    n.read.word := o.book[o.held.instrument];
    undefine n.held;
    n.held.valid := false;
    cover "book read" true;
  end;
  if o.request_out.valid then
    if n.held.valid then
      error "request while one is held";
    end;
    n.held := o.request_out;
  end;
  undefine n.request_out;
  n.request_out.valid := false;

  -- sweep: pick, operands, enumerate
  pick_clears := false;
  switch o.sweep.state
  case SWEEP_IDLE:
    if Pickable(o, choice) then
      pick_clears := true;
      undefine n.sweep;
      n.sweep.state := SWEEP_LOAD;
      n.sweep.instrument := choice;
      n.sweep.tag := o.version[choice];
      n.sweep.marked := PICK_EDGE_MARK & bump & bumped = choice;
      n.sweep.next := 0;
      n.sweep.landed := 0;
      if bump & bumped = choice then
        cover "bump on the pick edge" true;
      end;
      if FromPortRegister(o, choice) then
        n.sweep.have_book := true;
        n.sweep.book := o.port.word;
        if Buffered(o, choice) then
          cover "pick passes over the buffered word" true;
        end;
        if bump & bumped = choice then
          cover "pick from the port register meets a bump" true;
        end;
      elsif Buffered(o, choice) then
        n.sweep.have_book := true;
        n.sweep.book := o.buffer.word;
      else
        n.sweep.have_book := false;
        n.request_out.valid := true;
        n.request_out.instrument := choice;
        n.request_open := true;
        n.request_instrument := choice;
      end;
      n.sweep.have_param := false;
      if !(bump & o.registered.kind = COMMIT) then
        n.sweep.have_param := true;
        n.sweep.param := o.param[choice];
      end;
    end;

  case SWEEP_LOAD, SWEEP_ENUMERATE:
    if !o.sweep.have_param & !(bump & o.registered.kind = COMMIT) then
      n.sweep.have_param := true;
      n.sweep.param := o.param[o.sweep.instrument];
    end;
    if !o.sweep.have_book then
      if CAPTURE_ON_ARRIVAL & FromPortRegister(o, o.sweep.instrument) then
        n.sweep.have_book := true;
        n.sweep.book := o.port.word;
      elsif Buffered(o, o.sweep.instrument) then
        n.sweep.have_book := true;
        n.sweep.book := o.buffer.word;
      end;
    end;
    if o.sweep.have_book & o.sweep.have_param & (room | forced) then
      n.queue[n.queue_count].instrument := o.sweep.instrument;
      n.queue[n.queue_count].candidate := o.sweep.next;
      n.queue[n.queue_count].tag := o.sweep.tag;
      n.queue[n.queue_count].data := Both(o.sweep.book, o.sweep.param);
      n.queue_count := n.queue_count + 1;
      if o.sweep.next = CANDIDATES - 1 then
        n.sweep.state := SWEEP_DRAIN;
        undefine n.sweep.next;
        undefine n.sweep.book;
        undefine n.sweep.param;
        n.sweep.have_book := false;
        n.sweep.have_param := false;
      else
        n.sweep.state := SWEEP_ENUMERATE;
        n.sweep.next := o.sweep.next + 1;
      end;
    end;

  case SWEEP_DRAIN:
  end;

  -- pending: set by the bump, cleared by the pick
  for j : Instrument do
    if bump & bumped = j & (o.registered.kind = BOOK | COMMIT_SETS_PENDING) then
      if pick_clears & choice = j & !SET_WINS then
        n.pending[j] := false;
      else
        n.pending[j] := true;
      end;
      if pick_clears & choice = j then
        cover "bump meets the pick" true;
      end;
    elsif pick_clears & choice = j then
      n.pending[j] := false;
    end;
  end;

  -- ghost tags: replaced parameters end at this bump, then every tag of the
  -- bumped instrument moves down one
  if bump & o.registered.kind = COMMIT then
    Replace(n, bumped, false, 1);
  end;
  if bump then
    AgeInstrument(n, bumped);
  end;
  if bump & o.registered.kind = COMMIT then
    n.param[bumped] := Fresh(0);
  end;

  -- the new book word becomes current at its own bump, two edges on
  if !idle & kind = BOOK then
    start := 1;
    if o.dispatch.valid & o.dispatch.instrument = i then
      start := 2;
    end;
    Replace(n, i, true, start);
    n.book[i] := Fresh(start);
  end;

  -- dispatch register and dsp_ port register
  n.registered := o.dispatch;
  if idle then
    undefine n.dispatch;
    n.dispatch.valid := false;
  else
    n.dispatch.valid := true;
    n.dispatch.kind := kind;
    n.dispatch.instrument := i;
    n.dispatch.move := move;
    if move then
      n.dispatch.candidate := c;
    else
      undefine n.dispatch.candidate;
    end;
    n.changes_left := o.changes_left - 1;
  end;

  -- parameter quarters 0 to 2 ride in otherwise idle cycles
  if !idle & kind = COMMIT then
    n.quarters := 0;
  elsif idle & o.quarters < 3 then
    n.quarters := o.quarters + 1;
  end;
end;

-- inputs: 0 idle, 1 idle with the book port taken by another slice,
-- 2 BOOK without a move, 3 and 4 BOOK with move 0 or 1, 5 parameter commit
-- (quarter 3, after quarters 0 to 2 in three earlier idle cycles)
ruleset i : Instrument; input : 0..5; choice : Instrument do
  rule "edge"
    (input <= 1 | slice.changes_left > 0)
    & (input != 5 | slice.quarters = 3)
    & (input > 1 | i = choice)
    & (Pickable(slice, choice)
       | (!(exists j : Instrument do Pickable(slice, j) end) & choice = i))
  ==>
  begin
    switch input
    case 0: Edge(slice, true, BOOK, i, false, 0, false, choice);
    case 1: Edge(slice, true, BOOK, i, false, 0, true, choice);
    case 2: Edge(slice, false, BOOK, i, false, 0, false, choice);
    case 3: Edge(slice, false, BOOK, i, true, 0, false, choice);
    case 4: Edge(slice, false, BOOK, i, true, 1, false, choice);
    case 5: Edge(slice, false, COMMIT, i, false, 0, false, choice);
    end;
  end;
end;

-- checks

invariant "an instrument with no parameter commit stays cold"
  forall i : Instrument do !slice.param_valid[i] -> slice.cold[i] end;

function Settled(s : State) : boolean;
begin
  return forall i : Instrument do
    !(s.book_valid[i] & s.param_valid[i])
    | (!s.pending[i] & !s.cold[i]
       & !(s.sweep.state != SWEEP_IDLE & s.sweep.instrument = i)
       & forall c : Candidate do
           s.decision[i][c].tag = s.version[i] & Current(s.decision[i][c].data)
         end)
  end;
end;

-- Inputs go idle here: run the slice on for DRAIN_LIMIT edges, picking the
-- first instrument that can be picked, and see every configured instrument
-- refreshed. The run starts only where no change is in flight, because the
-- idle edges from any other state reach such a state, which is checked
-- there, and the run costs most of the check time.
function Drains(s : State) : boolean;
var t : State;
    choice : Instrument;
    found : boolean;
begin
  t := s;
  for k : 0..DRAIN_LIMIT do
    if Settled(t) then
      return true;
    end;
    found := false;
    for j : Instrument do
      if !found & Pickable(t, j) then
        choice := j;
        found := true;
      end;
    end;
    if !found then
      for j : Instrument do choice := j; end;
    end;
    Edge(t, true, BOOK, choice, false, 0, false, choice);
  end;
  return false;
end;

invariant "every configured instrument is refreshed once inputs go idle"
  slice.dispatch.valid | slice.registered.valid | Drains(slice);
