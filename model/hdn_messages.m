-- SIZES
const
  FIFO_DEPTH: 2;                        -- node and downstream FIFOs, also run at 1
  LANE_DEPTH: 2;                        -- lane input buffer
  TAGS: 4;                              -- 32 in the design
  WINDOW: 2;                            -- 16, input 0's marker is older by 1..WINDOW
  LEAD: 1;                              -- 15, one below the window as in the design
  EVENTS: 5;                            -- events per lane, counting from power-up
  HITS: 1;                              -- hits per event per lane, at most
  RESETS: 2;

type
  lane_t: 0..1;
  output_t: 0..1;
  tag_t: 0..TAGS-1;
  event_t: 0..EVENTS;
  index_t: 0..HITS-1;
  span_t: 0..3;

  item_t: record
    marker: boolean;
    event: event_t;
    lane: lane_t;
    index: index_t;
    span: span_t;
  end;

  fifo_t: record
    entries: array [0..FIFO_DEPTH-1] of item_t;
    count: 0..FIFO_DEPTH;
  end;

  buffer_t: record
    entries: array [0..LANE_DEPTH-1] of item_t;
    count: 0..LANE_DEPTH;
  end;

  phase_t: enum { FIND, WAIT, CATCH_UP, HOLD, PASS };

  record_t: record
    span: span_t;
    delivered: span_t;
  end;

var
  sender: array [lane_t] of record
    event: event_t;
    sent: 0..HITS;
  end;
  lane: array [lane_t] of record
    phase: phase_t;
    position: event_t;
    buffer: buffer_t;
    markers: event_t;
    started: boolean;
  end;
  target: event_t;
  node_in: array [lane_t] of fifo_t;
  node_out: array [output_t] of fifo_t;
  expect: array [output_t] of event_t;
  first_event: event_t;
  scoreboard: array [lane_t] of array [0..EVENTS-1] of array [index_t] of record_t;
  resets_left: 0..RESETS;

-- HELPERS
function tag(e: event_t): tag_t;
begin
  return e % TAGS;
end;

function reaches(span: span_t; o: output_t): boolean;
begin
  return (o = 0 & (span = 1 | span = 3)) | (o = 1 & (span = 2 | span = 3));
end;

function bit(o: output_t): span_t;
begin
  return (o = 0) ? 1 : 2;
end;

procedure push(var f: fifo_t; it: item_t);
begin
  f.entries[f.count] := it;
  f.count := f.count + 1;
end;

procedure pop(var f: fifo_t);
begin
  for i: 0..FIFO_DEPTH-1 do
    if i + 1 < f.count then
      f.entries[i] := f.entries[i+1];
    end;
  end;
  f.count := f.count - 1;
  undefine f.entries[f.count];
end;

procedure empty(var f: fifo_t);
begin
  undefine f.entries;
  f.count := 0;
end;

-- LANE INPUT STAGE
function fewest(): event_t;
begin
  return (lane[0].markers < lane[1].markers) ? lane[0].markers : lane[1].markers;
end;

function lane_ready(l: lane_t): boolean;
begin
  switch lane[l].phase
  case FIND, CATCH_UP:
    return true;
  case WAIT, HOLD:
    return false;
  case PASS:
    return lane[l].buffer.count < LANE_DEPTH & lane[l].markers - fewest() < LEAD;
  endswitch;
end;

-- newer-or-equal test on tags
function newer_or_equal(a: event_t; b: event_t): boolean;
begin
  return (tag(a) + TAGS - tag(b)) % TAGS < WINDOW;
end;

procedure reset_lanes();
begin
  for l: lane_t do
    lane[l].phase := FIND;
    undefine lane[l].position;
    undefine lane[l].buffer.entries;
    lane[l].buffer.count := 0;
    lane[l].markers := 0;
    lane[l].started := false;
    empty(node_in[l]);
  end;
  for o: output_t do
    empty(node_out[o]);
    undefine expect[o];
  end;
  undefine target;
  undefine first_event;
  undefine scoreboard;
end;

procedure enter(l: lane_t);
begin
  push(node_in[l], lane[l].buffer.entries[0]);
  for i: 0..LANE_DEPTH-1 do
    if i + 1 < lane[l].buffer.count then
      lane[l].buffer.entries[i] := lane[l].buffer.entries[i+1];
    end;
  end;
  lane[l].buffer.count := lane[l].buffer.count - 1;
  undefine lane[l].buffer.entries[lane[l].buffer.count];
end;

procedure accept(l: lane_t; it: item_t);
begin
  switch lane[l].phase
  case FIND:
    if it.marker then
      lane[l].position := it.event;
      lane[l].phase := WAIT;
    end;
  case CATCH_UP:
    -- A lane that reaches the target waits for the others. Started on its own,
    -- the newest lane runs LEAD events ahead of a lane still discarding, and a
    -- reset then leaves the lanes further apart than the window.
    if it.marker & newer_or_equal(it.event, target) then
      lane[l].phase := HOLD;
    end;
  case PASS:
    if !lane[l].started then
      if isundefined(first_event) then
        first_event := it.event;
      else
        assert first_event = it.event "lanes start on different events";
      end;
      lane[l].started := true;
    end;
    lane[l].buffer.entries[lane[l].buffer.count] := it;
    lane[l].buffer.count := lane[l].buffer.count + 1;
    -- Count markers as they are accepted at the port, not as they enter the
    -- node. Counted at entry, the lane buffer adds two events to the lead.
    if it.marker then
      lane[l].markers := lane[l].markers + 1;
    end;
    if !it.marker then
      scoreboard[l][it.event][it.index].span := it.span;
      scoreboard[l][it.event][it.index].delivered := 0;
    end;
  else
    error "transfer accepted while hit_ready is low";
  endswitch;
end;

procedure deliver(o: output_t; it: item_t);
begin
  if isundefined(expect[o]) then
    assert it.event = first_event "first item after alignment is of the wrong event";
    expect[o] := it.event;
  end;
  assert it.event = expect[o] "item of another event before its marker";
  if it.marker then
    expect[o] := expect[o] + 1;
  else
    assert reaches(it.span, o) "hit delivered outside its span";
    assert !isundefined(scoreboard[it.lane][it.event][it.index].span) "hit not in the scoreboard";
    alias r: scoreboard[it.lane][it.event][it.index] do
      assert !reaches(r.delivered, o) "hit delivered twice to one output";
      r.delivered := r.delivered + bit(o);
      if r.delivered = r.span then
        undefine r;
      end;
    end;
  end;
end;

function quiescent(): boolean;
begin
  for l: lane_t do
    if sender[l].event < EVENTS | lane[l].buffer.count > 0 | node_in[l].count > 0 then
      return false;
    end;
  end;
  for o: output_t do
    if node_out[o].count > 0 then
      return false;
    end;
  end;
  return true;
end;

-- SENDERS
ruleset l: lane_t; s: span_t do
  rule "send hit"
    sender[l].event < EVENTS & sender[l].sent < HITS & lane_ready(l)
  ==>
  var it: item_t;
  begin
    it.marker := false;
    it.event := sender[l].event;
    it.lane := l;
    it.index := sender[l].sent;
    it.span := s;
    sender[l].sent := sender[l].sent + 1;
    accept(l, it);
  end;
endruleset;

ruleset l: lane_t do
  rule "send marker"
    sender[l].event < EVENTS & lane_ready(l)
  ==>
  var it: item_t;
  begin
    it.marker := true;
    it.event := sender[l].event;
    it.lane := l;
    undefine it.index;
    undefine it.span;
    sender[l].event := sender[l].event + 1;
    sender[l].sent := 0;
    accept(l, it);
  end;
endruleset;

-- ALIGNMENT
rule "choose target"
  lane[0].phase = WAIT & lane[1].phase = WAIT
==>
begin
  if newer_or_equal(lane[0].position, lane[1].position) then
    target := lane[0].position;
  elsif newer_or_equal(lane[1].position, lane[0].position) then
    target := lane[1].position;
  else
    error "no lane position is newest";
  end;
  for l: lane_t do
    if tag(lane[l].position) = tag(target) then
      lane[l].phase := HOLD;
    else
      lane[l].phase := CATCH_UP;
    end;
  end;
end;

rule "start together"
  lane[0].phase = HOLD & lane[1].phase = HOLD
==>
begin
  for l: lane_t do
    lane[l].phase := PASS;
  end;
end;

-- LOOKUP
ruleset l: lane_t do
  rule "enter node"
    lane[l].buffer.count > 0 & node_in[l].count < FIFO_DEPTH
  ==>
  begin
    enter(l);
  end;
endruleset;

-- NODE
ruleset l: lane_t do
  rule "hit moves"
    node_in[l].count > 0 & !node_in[l].entries[0].marker
    & (reaches(node_in[l].entries[0].span, 0) -> node_out[0].count < FIFO_DEPTH)
    & (reaches(node_in[l].entries[0].span, 1) -> node_out[1].count < FIFO_DEPTH)
  ==>
  var it: item_t;
  begin
    it := node_in[l].entries[0];
    pop(node_in[l]);
    if it.span = 0 then
      undefine scoreboard[it.lane][it.event][it.index];
    end;
    for o: output_t do
      if reaches(it.span, o) then
        push(node_out[o], it);
      end;
    end;
  end;
endruleset;

rule "markers meet"
  node_in[0].count > 0 & node_in[0].entries[0].marker
  & node_in[1].count > 0 & node_in[1].entries[0].marker
  & (tag(node_in[0].entries[0].event) != tag(node_in[1].entries[0].event)
     | (node_out[0].count < FIFO_DEPTH & node_out[1].count < FIFO_DEPTH))
==>
var it: item_t;
var difference: tag_t;
begin
  it := node_in[0].entries[0];
  difference := (tag(node_in[1].entries[0].event) + TAGS - tag(it.event)) % TAGS;
  if difference = 0 then
    assert it.event = node_in[1].entries[0].event "markers of different events merged";
    pop(node_in[0]);
    pop(node_in[1]);
    for o: output_t do
      push(node_out[o], it);
    end;
  -- Aligned lanes never meet with different tags, so a drop is an error here.
  elsif difference <= WINDOW then
    error "marker dropped at the node after alignment (input 0 older)";
  else
    error "marker dropped at the node after alignment (input 1 older)";
  end;
end;

-- ENGINES
ruleset o: output_t do
  rule "engine takes"
    node_out[o].count > 0
  ==>
  var it: item_t;
  begin
    it := node_out[o].entries[0];
    pop(node_out[o]);
    deliver(o, it);
  end;
endruleset;

-- CORE RESET
-- A reset is not repeated before every lane has sent a marker. Each such
-- reset moves the lanes that did send one a further event ahead.
-- Senders must have an event left, or alignment cannot finish.
rule "core reset"
  resets_left > 0 & sender[0].event < EVENTS & sender[1].event < EVENTS
  & lane[0].phase != FIND & lane[1].phase != FIND
==>
begin
  resets_left := resets_left - 1;
  reset_lanes();
end;

rule "done"
  quiescent()
==>
begin
end;

-- POWER-UP
-- Lane 1 starts up to LEAD events ahead of lane 0.
ruleset start: 0..LEAD do
  startstate "power-up"
  begin
    sender[0].event := 0;
    sender[1].event := start;
    for l: lane_t do
      sender[l].sent := 0;
    end;
    resets_left := RESETS;
    reset_lanes();
  end;
endruleset;

-- PROPERTIES
invariant "every hit delivered when quiescent"
  quiescent() -> forall l: lane_t do forall e: 0..EVENTS-1 do forall i: index_t do
    isundefined(scoreboard[l][e][i].span) endforall endforall endforall;

invariant "pending work has a move"
  quiescent()
  | (exists l: lane_t do
       (sender[l].event < EVENTS & lane_ready(l))
       | (lane[l].buffer.count > 0 & node_in[l].count < FIFO_DEPTH)
       | (node_in[l].count > 0 & !node_in[l].entries[0].marker
          & (reaches(node_in[l].entries[0].span, 0) -> node_out[0].count < FIFO_DEPTH)
          & (reaches(node_in[l].entries[0].span, 1) -> node_out[1].count < FIFO_DEPTH))
     endexists)
  | (lane[0].phase = WAIT & lane[1].phase = WAIT)
  | (lane[0].phase = HOLD & lane[1].phase = HOLD)
  | (node_in[0].count > 0 & node_in[0].entries[0].marker
     & node_in[1].count > 0 & node_in[1].entries[0].marker)
  | (exists o: output_t do node_out[o].count > 0 endexists);

liveness "work can always finish"
  quiescent();
