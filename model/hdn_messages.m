-- SIZES
const
  LANES: 2;                             -- lanes 0 and 1 meet at the node
  NODE: true;                           -- without it every lane sends markers only
  FIFO_DEPTH: 1;                        -- node and downstream FIFOs
  LANE_DEPTH: 2;                        -- lane input buffer
  TAGS: 4;                              -- 32 in the design
  WINDOW: 2;                            -- 16, input 0's marker is older by 1..WINDOW
  LEAD: 1;                              -- 15, also the joining and following range
  EVENTS: 5;                            -- events after the start, at most
  HITS: 1;                              -- hits per event per lane, at most
  RESETS: 1;                            -- core resets after power-up
  CHANGES: 3;                           -- enable changes, AXI reset included

  -- rule choices
  SEEK_OWN: true;                       -- a joining marker is also 0 to LEAD ahead of p
  LEAD_COPIES: true;                    -- lead limit reads the copies that R is made from
  EMPTY_START: true;                    -- start when every lane of the set has left it
  ALIGN_WRAP: true;                     -- a lane newer than T waits for its tags to come round
  KEEP_PLACE: false;                    -- a lane back in the set keeps its alignment position
  DELAY_R: true;                        -- lanes see positions and joined flags late
  LAG: 3;                               -- events a copy lags its lane, three edges in the design
  PROGRESS: true;                       -- check that work can always finish

type
  lane_t: 0..LANES-1;
  input_t: 0..1;
  output_t: 0..1;
  tag_t: 0..TAGS-1;
  event_t: 0..EVENTS;
  index_t: 0..HITS-1;
  span_t: 0..3;

  -- Events are numbered from the target T, which is event 0, so the tag of
  -- event e is e modulo TAGS. Link tags are rebased to T at the start.
  item_t: record
    marker: boolean;
    event: event_t;
    lane: input_t;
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

  -- FIRST, PLACED, NEWER, CATCH_UP and AT_TARGET are the alignment set, OUT is
  -- a lane outside it until the start.
  mode_t: enum { FIRST, PLACED, NEWER, CATCH_UP, AT_TARGET, OUT,
                 JOINED, OFF, SEEKING, WAITING };

  record_t: record
    span: span_t;
    delivered: span_t;
  end;

var
  lane: array [lane_t] of record
    enable: boolean;
    mode: mode_t;
    link: tag_t;                        -- next marker tag of an enabled link
    sent: 0..HITS;                      -- hits written in the open event
    align: tag_t;
    position: event_t;
    joining: event_t;
    buffer: buffer_t;
  end;
  started: boolean;
  target: tag_t;
  seen: record                          -- positions as the lanes see them
    position: array [lane_t] of event_t;
    joined: array [lane_t] of boolean;
  end;
  fresh: boolean;                       -- view updated since the last enable change
  node_in: array [input_t] of fifo_t;
  node_out: array [output_t] of fifo_t;
  expect: array [output_t] of 0..EVENTS+1;
  scoreboard: array [input_t] of array [1..EVENTS] of array [index_t] of record_t;
  far_expect: array [lane_t] of 0..EVENTS+1;  -- lanes that do not enter the node
  resets_left: 0..RESETS;
  changes_left: 0..CHANGES;

-- HELPERS
function tag(e: event_t): tag_t;
begin
  return e % TAGS;
end;

function distance(a: tag_t; b: tag_t): tag_t;
begin
  return (a + TAGS - b) % TAGS;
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

function in_set(l: lane_t): boolean;
begin
  return lane[l].mode = FIRST | lane[l].mode = PLACED
    | lane[l].mode = NEWER | lane[l].mode = CATCH_UP | lane[l].mode = AT_TARGET;
end;

-- NETWORK POSITION
-- R and the lead limit read the other lanes through the same copies. Where
-- DELAY_R is set, the copies lag for any number of steps but by LAG events at
-- most.
function seen_position(l: lane_t): event_t;
begin
  return DELAY_R ? seen.position[l] : lane[l].position;
end;

function seen_joined(l: lane_t): boolean;
begin
  return DELAY_R ? seen.joined[l] : lane[l].mode = JOINED;
end;

function view_joined(): boolean;
begin
  return exists l: lane_t do seen_joined(l) endexists;
end;

-- Oldest joined position, or the newest of all with none joined, by tags as
-- the design compares them. The event number is returned for the checks.
function view_network(): event_t;
begin
  if view_joined() then
    for i: lane_t do
      if seen_joined(i)
         & forall j: lane_t do
             !seen_joined(j)
             | distance(tag(seen_position(j)), tag(seen_position(i))) <= LEAD
           endforall then
        return seen_position(i);
      end;
    end;
    error "no joined position is oldest";
  else
    for i: lane_t do
      if forall j: lane_t do
           distance(tag(seen_position(i)), tag(seen_position(j))) <= LEAD
         endforall then
        return seen_position(i);
      end;
    end;
    error "no position is newest";
  end;
end;

function view_current(): boolean;
begin
  return forall l: lane_t do
    seen.position[l] = lane[l].position & seen.joined[l] = (lane[l].mode = JOINED)
  endforall;
end;

-- A seeking lane's joining marker is 0 to LEAD ahead of R and, where
-- SEEK_OWN is set, of its own position.
function joins_at(l: lane_t; marker: tag_t): boolean;
begin
  return distance(marker, tag(view_network())) <= LEAD
    & (!SEEK_OWN | distance(marker, tag(lane[l].position)) <= LEAD);
end;

function joining_event(marker: tag_t): event_t;
begin
  return view_network() + distance(marker, tag(view_network()));
end;

-- LANE INPUT STAGE
function lead_allows(l: lane_t): boolean;
begin
  return forall j: lane_t do
    j = l | distance(tag(lane[l].position),
                     tag(LEAD_COPIES ? seen_position(j) : lane[j].position)) != LEAD
  endforall;
end;

-- A lane moves at most one event an edge, so its copy lags it by at most
-- three events, and by LAG in the model.
function lag_allows(l: lane_t): boolean;
begin
  return !DELAY_R | lane[l].position < seen.position[l] + LAG;
end;

function link_ready(l: lane_t): boolean;
begin
  switch lane[l].mode
  case FIRST, NEWER, CATCH_UP, OUT, OFF, SEEKING:
    return true;
  case PLACED, AT_TARGET, WAITING:
    return false;
  case JOINED:
    return lane[l].buffer.count < LANE_DEPTH & lead_allows(l) & lag_allows(l);
  endswitch;
end;

procedure write(l: lane_t; it: item_t);
begin
  lane[l].buffer.entries[lane[l].buffer.count] := it;
  lane[l].buffer.count := lane[l].buffer.count + 1;
end;

procedure write_marker(l: lane_t);
var it: item_t;
begin
  assert lane[l].mode != WAITING | lane[l].position < lane[l].joining
    "waiting lane passes its joining marker";
  assert lane[l].position < EVENTS "marker beyond the last event";
  lane[l].position := lane[l].position + 1;
  it.marker := true;
  it.event := lane[l].position;
  undefine it.lane;
  undefine it.index;
  undefine it.span;
  write(l, it);
  lane[l].sent := 0;
end;

function may_follow(l: lane_t): boolean;
var gap: tag_t;
begin
  if !started | lane[l].buffer.count = LANE_DEPTH | !lag_allows(l) then
    return false;
  end;
  if lane[l].mode != OFF & lane[l].mode != SEEKING & lane[l].mode != WAITING then
    return false;
  end;
  if lane[l].mode = WAITING & tag(lane[l].position) = tag(lane[l].joining) then
    return false;
  end;
  gap := distance(tag(view_network()), tag(lane[l].position));
  if gap >= 1 & gap <= LEAD then
    return true;
  end;
  return lane[l].mode = WAITING & !view_joined() & lead_allows(l);
end;

function may_join(l: lane_t): boolean;
begin
  return lane[l].mode = WAITING & tag(lane[l].position) = tag(lane[l].joining);
end;

procedure take_marker(l: lane_t);
var marker: tag_t;
begin
  -- A joined link's tags follow the lane's position, so they are not kept.
  if lane[l].mode = JOINED then
    write_marker(l);
    return;
  end;
  marker := lane[l].link;
  lane[l].link := (marker + 1) % TAGS;
  switch lane[l].mode
  case FIRST:
    lane[l].align := marker;
    lane[l].mode := PLACED;
  case NEWER:
    if distance(marker, target) > LEAD then
      lane[l].mode := CATCH_UP;
    end;
  case CATCH_UP:
    if distance(marker, target) <= LEAD then
      lane[l].mode := AT_TARGET;
    end;
  case OUT, OFF:
  case SEEKING:
    if joins_at(l, marker) then
      lane[l].joining := joining_event(marker);
      lane[l].mode := WAITING;
      undefine lane[l].link;
    end;
  else
    error "marker taken while hit_ready is low";
  endswitch;
end;

procedure enter(l: input_t);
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

procedure deliver(o: output_t; it: item_t);
begin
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

-- ALIGNMENT
procedure reset_core();
begin
  for l: lane_t do
    if lane[l].mode = JOINED then
      lane[l].link := (lane[l].position + 1) % TAGS;
    elsif lane[l].mode = WAITING then
      lane[l].link := (lane[l].joining + 1) % TAGS;
    end;
    lane[l].mode := lane[l].enable ? FIRST : OUT;
    undefine lane[l].sent;
    undefine lane[l].align;
    undefine lane[l].position;
    undefine lane[l].joining;
    undefine lane[l].buffer.entries;
    lane[l].buffer.count := 0;
  end;
  for i: input_t do
    empty(node_in[i]);
  end;
  for o: output_t do
    empty(node_out[o]);
    undefine expect[o];
  end;
  started := false;
  undefine target;
  undefine seen;
  undefine scoreboard;
  undefine far_expect;
end;

function set_empty(): boolean;
begin
  return forall l: lane_t do !in_set(l) endforall;
end;

function may_fix(): boolean;
begin
  return !started & isundefined(target) & !set_empty()
    & forall l: lane_t do !in_set(l) | lane[l].mode = PLACED endforall;
end;

function may_start(): boolean;
begin
  return !started & !isundefined(target) & (EMPTY_START | !set_empty())
    & forall l: lane_t do !in_set(l) | lane[l].mode = AT_TARGET endforall;
end;

function quiescent(): boolean;
begin
  for i: input_t do
    if node_in[i].count > 0 then
      return false;
    end;
  end;
  for l: lane_t do
    if lane[l].buffer.count > 0 | lane[l].mode = WAITING
       | (lane[l].mode = JOINED & lane[l].position < EVENTS)
       | (!started & lane[l].enable) then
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

-- LINKS
ruleset l: input_t; s: span_t do
  rule "joined link sends hit"
    NODE & lane[l].mode = JOINED & link_ready(l) & lane[l].sent < HITS
    & lane[l].position < EVENTS
  ==>
  var it: item_t;
  begin
    it.marker := false;
    it.event := lane[l].position + 1;
    it.lane := l;
    it.index := lane[l].sent;
    it.span := s;
    lane[l].sent := lane[l].sent + 1;
    write(l, it);
    scoreboard[l][it.event][it.index].span := it.span;
    scoreboard[l][it.event][it.index].delivered := 0;
  end;
endruleset;

-- Hits on a lane that is not joined are discarded and change nothing, and a
-- disabled link's tags are chosen when the lane is enabled again.
ruleset l: lane_t do
  rule "enabled link sends marker"
    lane[l].enable & link_ready(l)
    & (lane[l].mode != JOINED | lane[l].position < EVENTS)
    & (lane[l].mode != SEEKING | !joins_at(l, lane[l].link)
       | view_network() + distance(lane[l].link, tag(view_network())) <= EVENTS)
  ==>
  begin
    take_marker(l);
  end;
endruleset;

-- FOLLOWING
ruleset l: lane_t do
  rule "lane writes own marker"
    may_follow(l)
  ==>
  begin
    write_marker(l);
  end;

  rule "waiting lane joins"
    may_join(l)
  ==>
  begin
    assert lane[l].position = lane[l].joining "lane joins at another event than its joining marker";
    lane[l].mode := JOINED;
    undefine lane[l].joining;
  end;
endruleset;

-- The copies take the positions and joined flags as they stand now. Taken
-- at any step, within LAG events of each lane, they cover the design's three
-- edges.
rule "network position reaches the lanes"
  DELAY_R & started & !view_current()
==>
begin
  for l: lane_t do
    seen.position[l] := lane[l].position;
    seen.joined[l] := lane[l].mode = JOINED;
  end;
  fresh := true;
end;

-- ENABLES
-- Two enable writes are at least four edges apart, so the lanes' view of R
-- at a change is newer than the previous change.
function may_change(): boolean;
begin
  return changes_left > 0 & (!DELAY_R | !started | fresh | view_current());
end;

procedure changed();
begin
  changes_left := changes_left - 1;
  fresh := false;
end;

ruleset l: lane_t; next: tag_t do
  rule "lane enabled"
    may_change() & !lane[l].enable
  ==>
  begin
    changed();
    lane[l].enable := true;
    lane[l].link := next;
    if !started & isundefined(target) then
      lane[l].mode := (KEEP_PLACE & !isundefined(lane[l].align)) ? PLACED : FIRST;
    elsif started then
      lane[l].mode := SEEKING;
    end;
  end;
endruleset;

ruleset l: lane_t do
  rule "lane disabled"
    may_change() & lane[l].enable
  ==>
  begin
    changed();
    lane[l].enable := false;
    undefine lane[l].link;
    if !KEEP_PLACE | lane[l].mode != PLACED then
      undefine lane[l].align;
    end;
    undefine lane[l].joining;
    if !started then
      lane[l].mode := OUT;
    else
      lane[l].mode := OFF;
    end;
  end;
endruleset;

-- TARGET AND START
rule "choose target"
  may_fix()
==>
var newest: boolean;
begin
  for i: lane_t do
    if in_set(i) & isundefined(target) then
      newest := forall j: lane_t do
        !in_set(j) | distance(lane[i].align, lane[j].align) <= LEAD
      endforall;
      if newest then
        target := lane[i].align;
      end;
    end;
  end;
  -- lowest-numbered lane of the set when no position is newest
  if isundefined(target) then
    for i: lane_t do
      if in_set(i) & isundefined(target) then
        target := lane[i].align;
      end;
    end;
  end;
  for l: lane_t do
    if in_set(l) then
      if lane[l].align = target then
        lane[l].mode := AT_TARGET;
      elsif ALIGN_WRAP & distance(lane[l].align, target) <= LEAD then
        lane[l].mode := NEWER;
      else
        lane[l].mode := CATCH_UP;
      end;
    end;
    undefine lane[l].align;
  end;
end;

rule "start together"
  may_start()
==>
begin
  for l: lane_t do
    lane[l].position := 0;
    lane[l].sent := 0;
    if lane[l].mode = AT_TARGET then
      assert lane[l].link = (target + 1) % TAGS "lane starts on another event than T+1";
      lane[l].mode := JOINED;
      undefine lane[l].link;
    elsif lane[l].enable then
      lane[l].mode := SEEKING;
      lane[l].link := distance(lane[l].link, target);
    else
      lane[l].mode := OFF;
    end;
  end;
  undefine target;
  started := true;
  for l: lane_t do
    seen.position[l] := 0;
    seen.joined[l] := lane[l].mode = JOINED;
  end;
  for o: output_t do
    expect[o] := 1;
  end;
  for l: lane_t do
    far_expect[l] := 1;
  end;
end;

-- LOOKUP
ruleset l: input_t do
  rule "enter node"
    NODE & lane[l].buffer.count > 0 & node_in[l].count < FIFO_DEPTH
  ==>
  begin
    enter(l);
  end;
endruleset;

-- NODE
ruleset l: input_t do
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
  difference := distance(tag(node_in[1].entries[0].event), tag(it.event));
  if difference = 0 then
    assert it.event = node_in[1].entries[0].event "markers of different events merged";
    pop(node_in[0]);
    pop(node_in[1]);
    for o: output_t do
      push(node_out[o], it);
    end;
  -- Every lane writes its tags in sequence from T, so a drop is an error here.
  elsif difference <= WINDOW then
    error "marker dropped at the node (input 0 older)";
  else
    error "marker dropped at the node (input 1 older)";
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

-- OTHER HALF
-- Lanes 2 and up send markers only, which meet lanes 0 and 1 at a later
-- level. They leave without backpressure, checked only for their sequence.
ruleset l: lane_t do
  rule "other half takes"
    (l >= 2 | !NODE) & lane[l].buffer.count > 0
  ==>
  begin
    assert lane[l].buffer.entries[0].marker "hit on a lane of the other half";
    assert lane[l].buffer.entries[0].event = far_expect[l] "marker out of sequence on the other half";
    far_expect[l] := far_expect[l] + 1;
    for i: 0..LANE_DEPTH-1 do
      if i + 1 < lane[l].buffer.count then
        lane[l].buffer.entries[i] := lane[l].buffer.entries[i+1];
      end;
    end;
    lane[l].buffer.count := lane[l].buffer.count - 1;
    undefine lane[l].buffer.entries[lane[l].buffer.count];
  end;
endruleset;

-- CORE RESET
-- A reset is not repeated before every enabled lane has sent a marker.
rule "core reset"
  resets_left > 0 & forall l: lane_t do lane[l].mode != FIRST endforall
==>
begin
  resets_left := resets_left - 1;
  reset_core();
end;

-- POWER-UP
-- The first AXI reset has enabled every lane, and lane 1's link starts up to
-- LEAD events ahead of the others.
ruleset start: 0..LEAD do
  startstate "power-up"
  begin
    for l: lane_t do
      lane[l].enable := true;
      lane[l].mode := OUT;
      lane[l].link := (l = 1) ? start : 0;
    end;
    resets_left := RESETS;
    changes_left := CHANGES;
    fresh := true;
    reset_core();
  end;
endruleset;

-- PROPERTIES
invariant "only enabled lanes are joined"
  forall l: lane_t do lane[l].mode = JOINED -> lane[l].enable endforall;

invariant "positions within the lead limit"
  started -> forall i: lane_t do forall j: lane_t do
    lane[i].position <= lane[j].position + LEAD endforall endforall;

invariant "every hit delivered when quiescent"
  quiescent() -> forall l: input_t do forall e: 1..EVENTS do forall i: index_t do
    isundefined(scoreboard[l][e][i].span) endforall endforall endforall;

invariant "pending work has a move"
  quiescent()
  | (exists l: lane_t do
       (lane[l].enable & link_ready(l) & (lane[l].mode != JOINED | lane[l].position < EVENTS))
       | may_follow(l) | may_join(l)
       | ((l >= 2 | !NODE) & lane[l].buffer.count > 0)
     endexists)
  | (exists i: input_t do
       (NODE & lane[i].buffer.count > 0 & node_in[i].count < FIFO_DEPTH)
       | (node_in[i].count > 0 & !node_in[i].entries[0].marker
          & (reaches(node_in[i].entries[0].span, 0) -> node_out[0].count < FIFO_DEPTH)
          & (reaches(node_in[i].entries[0].span, 1) -> node_out[1].count < FIFO_DEPTH))
     endexists)
  | may_fix() | may_start()
  | (DELAY_R & started & !view_current())
  | (node_in[0].count > 0 & node_in[0].entries[0].marker
     & node_in[1].count > 0 & node_in[1].entries[0].marker)
  | (exists o: output_t do node_out[o].count > 0 endexists);

liveness "work can always finish"
  !PROGRESS | quiescent();
