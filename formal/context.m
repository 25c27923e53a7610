-- Context pipeline of uta, cycle by cycle

const
  QueueDepth : 2;
  HalfFull : 1;
  HeaderBudget : 3;
  GrantBudget : 1;
  BufferDepth : 4;
  QuietLimit : 12;

  -- Rules of the specification that the model was run against, as fixed.
  -- Set one to false to replay its counterexample.
  SearchSeesJoin : true;
  LookupTakesBuffer : true;
  NewestOfLastCycle : true;

type
  Chan : 0..1;
  Llid : 0..1;
  Delay : 0..1;
  Age : 0..3;
  GrantId : 0..GrantBudget;
  Count : 0..HeaderBudget;
  Stage : 0..4;
  Slot : 0..BufferDepth-1;
  QueueSlot : 0..QueueDepth-1;
  Shape : enum { Single, Later, Split };
  OpKind : enum { HeaderOp, GrantOp };
  Fill : enum { Fresh, Stale, Undef };
  EventKind : enum { NoEvent, HeaderEvent, WordEvent };
  Status : enum { Waiting, Issued, Dropped };
  Phase : enum { Queued, Writing, Landing };

  Context : record
    count : Count;
    grant : GrantId;
  end;

  Lanes : record
    undef : boolean;
    value : Context;
  end;

  Header : record
    valid : boolean;
    llid : Llid;
    shape : Shape;
    reference : GrantId;
    found : boolean;
    search : GrantId;
  end;

  Op : record
    valid : boolean;
    kind : OpKind;
    llid : Llid;
    grant : GrantId;
    found : boolean;
    reference : GrantId;
    expected : Context;
    data : Lanes;
    result : Context;
    chan : Chan;
    consumed : boolean;
    lane0 : Fill;
    snooped : boolean;
  end;

  Entry : record
    valid : boolean;
    llid : Llid;
    grant : GrantId;
    age : Age;
  end;

  Event : record
    kind : EventKind;
    llid : Llid;
    bytes : boolean;
    close : boolean;
    status : Status;
  end;

  Envelope : record
    open : boolean;
    llid : Llid;
    recorded : boolean;
    started : boolean;
    run : Fill;
  end;

  Holder : record
    valid : boolean;
    llid : Llid;
    fill : Fill;
  end;

  Write : record
    valid : boolean;
    llid : Llid;
    fill : Fill;
    phase : Phase;
  end;

  History : record
    valid : boolean;
    llid : Llid;
    value : Context;
  end;

var
  delay : array [Chan] of Delay;
  headers_left : 0..HeaderBudget;
  grants_left : 0..GrantBudget;
  quiet : 0..QuietLimit;

  -- port side
  deskew : array [Chan] of array [1..2] of Header;
  reference : array [Llid] of GrantId;
  next_grant : GrantId;

  -- merge and issue
  waiting : array [Chan] of Header;
  expect : array [Chan] of boolean;
  queue : array [QueueSlot] of Entry;

  -- context pipeline C0 to C4 and write history
  pipe : array [Stage] of Op;
  history : array [0..1] of History;
  memory : array [Llid] of Context;
  sequential : array [Llid] of Context;

  -- FCS side
  line : array [Chan] of array [1..4] of Event;
  envelope : array [Chan] of Envelope;
  pending : array [Chan] of Holder;
  previous : array [Chan] of Holder;
  result : array [Chan] of Holder;
  buffer : array [Slot] of Write;
  lane0 : array [Llid] of Fill;
  made : array [Llid] of boolean;
  made_before : array [Llid] of boolean;

-- Helpers

function no_header() : Header;
var h : Header;
begin
  undefine h;
  h.valid := false;
  return h;
end;

function no_op() : Op;
var o : Op;
begin
  undefine o;
  o.valid := false;
  return o;
end;

function no_event() : Event;
var e : Event;
begin
  undefine e;
  e.kind := NoEvent;
  return e;
end;

function no_holder() : Holder;
var h : Holder;
begin
  undefine h;
  h.valid := false;
  return h;
end;

function apply(o : Op; c : Context) : Context;
var r : Context;
begin
  r := c;
  if o.kind = HeaderOp then
    r.count := c.count + 1;
  else
    r.grant := o.grant;
  endif;
  return r;
end;

function queue_count() : 0..QueueDepth;
var n : 0..QueueDepth;
begin
  n := 0;
  for q : QueueSlot do
    if queue[q].valid then
      n := n + 1;
    endif;
  endfor;
  return n;
end;

function head_eligible() : boolean;
var dmax : Delay;
begin
  dmax := delay[0] > delay[1] ? delay[0] : delay[1];
  return queue[0].valid & queue[0].age >= 1 + dmax;
end;

-- Newest queued grant of the LLID that arrived no later than a header with
-- the given delay. The joining grant enters the queue at the end of this cycle.
procedure search(var h : Header; d : Delay; joining : Entry);
begin
  h.found := false;
  undefine h.search;
  for q : QueueSlot do
    if queue[q].valid & queue[q].llid = h.llid & queue[q].age >= d then
      h.found := true;
      h.search := queue[q].grant;
    endif;
  endfor;
  if SearchSeesJoin & joining.valid & joining.llid = h.llid & d = 0 then
    h.found := true;
    h.search := joining.grant;
  endif;
end;

-- Lane-0 state

-- A queued write is newer than the one on port 0, which is newer than the
-- one landing.
function newest_write(l : Llid) : -1..BufferDepth-1;
var found : -1..BufferDepth-1;
begin
  found := -1;
  for p : Phase do
    for s : Slot do
      if found < 0 & buffer[s].valid & buffer[s].llid = l & buffer[s].phase = p then
        found := s;
      endif;
    endfor;
  endfor;
  return found;
end;

-- A new CRC state of the LLID is made in X0. Every register on the snoop
-- list takes it, every other copy is then stale.
procedure make_state(l : Llid; c : Chan; slot : boolean);
begin
  lane0[l] := lane0[l] = Undef ? Undef : Stale;
  for s : Slot do
    if buffer[s].valid & buffer[s].llid = l then
      buffer[s].fill := Stale;
    endif;
  endfor;
  for k : Chan do
    if previous[k].valid & previous[k].llid = l then
      previous[k].fill := Stale;
    endif;
    if result[k].valid & result[k].llid = l then
      result[k].fill := Stale;
    endif;
  endfor;

  for k : Stage do
    if k <= 3 & pipe[k].valid & pipe[k].kind = HeaderOp & pipe[k].llid = l then
      pipe[k].lane0 := Fresh;
      pipe[k].snooped := true;
    endif;
  endfor;
  for k : Chan do
    if pending[k].valid & pending[k].llid = l then
      pending[k].fill := Fresh;
    endif;
    if envelope[k].open & envelope[k].started & envelope[k].llid = l then
      envelope[k].run := Fresh;
    endif;
  endfor;

  if slot then
    result[c].valid := true;
    result[c].llid := l;
    result[c].fill := Fresh;
  endif;
  made[l] := true;
end;

-- Start state of the envelope on channel c, by the priority of the FCS engine
procedure start_state(c : Chan);
var l : Llid;
    fill : Fill;
    chosen : boolean;
    oldest : Stage;
begin
  l := envelope[c].llid;
  chosen := false;
  undefine fill;

  if made[l] then
    fill := Fresh;
    chosen := true;
  endif;

  if NewestOfLastCycle then
    if !chosen & made_before[l] then
      fill := Fresh;
      chosen := true;
    endif;
  else
    for k := 1 to 0 by -1 do
      if !chosen & previous[k].valid & previous[k].llid = l then
        fill := previous[k].fill;
        chosen := true;
      endif;
    endfor;
  endif;

  for k : Chan do
    if !chosen & envelope[k].open & envelope[k].started & envelope[k].llid = l then
      fill := envelope[k].run;
      chosen := true;
    endif;
  endfor;

  if !chosen & newest_write(l) >= 0 then
    fill := buffer[newest_write(l)].fill;
    chosen := true;
  endif;

  if !envelope[c].started then
    if pending[c].valid then
      if !chosen then
        fill := pending[c].fill;
        chosen := true;
      endif;
      pending[c] := no_holder();
    else
      undefine oldest;
      for k : Stage do
        if k <= 3 & pipe[k].valid & pipe[k].kind = HeaderOp & pipe[k].chan = c & !pipe[k].consumed then
          oldest := k;
        endif;
      endfor;
      assert !isundefined(oldest) & oldest >= 2 "operation of the envelope not in C2 or C3";
      pipe[oldest].consumed := true;
      if !chosen then
        fill := pipe[oldest].lane0;
        chosen := true;
      endif;
    endif;
  endif;

  assert chosen "no start state for the envelope";
  assert fill = Fresh "start state in X0 is not the newest CRC state";
  envelope[c].started := true;
  envelope[c].run := Fresh;
end;

procedure enqueue_write(l : Llid);
var placed : boolean;
begin
  placed := false;
  for s : Slot do
    if !placed & buffer[s].valid & buffer[s].llid = l & buffer[s].phase = Queued then
      buffer[s].fill := Fresh;
      placed := true;
    endif;
  endfor;
  for s : Slot do
    if !placed & !buffer[s].valid then
      buffer[s].valid := true;
      buffer[s].llid := l;
      buffer[s].fill := Fresh;
      buffer[s].phase := Queued;
      placed := true;
    endif;
  endfor;
  assert placed "lane-0 write buffer full";
end;

procedure bytes(c : Chan);
begin
  if envelope[c].recorded then
    start_state(c);
    make_state(envelope[c].llid, c, true);
  endif;
end;

-- Every close is taken as a restart, which makes a new state. A complete
-- close belongs to the slot of its last bytes, a truncation to none.
procedure close(c : Chan; complete : boolean);
var l : Llid;
begin
  l := envelope[c].llid;
  if envelope[c].recorded & !envelope[c].started then
    start_state(c);
  endif;
  make_state(l, c, complete & envelope[c].recorded);
  enqueue_write(l);
  undefine envelope[c];
  envelope[c].open := false;
end;

procedure x0(c : Chan);
var e : Event;
begin
  e := line[c][4];
  if e.kind = HeaderEvent then
    if envelope[c].open then
      close(c, false);
    endif;
    assert e.status != Waiting "header status unknown in X0";
    envelope[c].open := true;
    envelope[c].llid := e.llid;
    envelope[c].recorded := e.status = Issued;
    envelope[c].started := false;
    undefine envelope[c].run;
    if e.bytes then
      bytes(c);
    endif;
    if e.close then
      close(c, true);
    endif;
  elsif e.kind = WordEvent then
    if !envelope[c].open then
      error "payload word while no envelope is open";
    endif;
    bytes(c);
    close(c, true);
  endif;
end;

-- One core cycle

procedure take_op(var o : Op; h : Header; c : Chan);
begin
  o.valid := true;
  o.kind := HeaderOp;
  o.llid := h.llid;
  o.found := h.found;
  if h.found then
    o.grant := h.search;
  endif;
  o.reference := h.reference;
  o.chan := c;
end;

procedure cycle(var port : array [Chan] of Header; gate : Entry; word : array [Chan] of boolean);
var m0 : array [Chan] of Header;
    event : array [Chan] of Event;
    selected : Lanes;
    issued : Op;
    choice : 0..5;
    joins : boolean;
    joining : Entry;
    dmax : Delay;
    port_slot : -1..BufferDepth-1;
    reader : -1..BufferDepth-1;
    n : 0..QueueDepth;
begin
  -- oldest queued lane-0 write drives port 0
  port_slot := -1;
  for s : Slot do
    if port_slot < 0 & buffer[s].valid & buffer[s].phase = Queued then
      port_slot := s;
    endif;
  endfor;
  if port_slot >= 0 then
    buffer[port_slot].phase := Writing;
  endif;

  -- C3 modify
  if pipe[3].valid then
    assert !pipe[3].data.undef "C3 uses an undefined read";
    assert pipe[3].data.value = pipe[3].expected "C3 input differs from the sequential context";
    if pipe[3].kind = HeaderOp then
      assert (pipe[3].found ? pipe[3].grant : pipe[3].data.value.grant) = pipe[3].reference
        "header checked against a grant out of port-arrival order";
    endif;
    pipe[3].result := apply(pipe[3], pipe[3].data.value);
  endif;

  -- C2 forwarding, newest source last
  if pipe[2].valid then
    selected := pipe[2].data;
    for k := 1 to 0 by -1 do
      if history[k].valid & history[k].llid = pipe[2].llid then
        selected.undef := false;
        selected.value := history[k].value;
      endif;
    endfor;
    if pipe[4].valid & pipe[4].llid = pipe[2].llid then
      selected.undef := false;
      selected.value := pipe[4].result;
    endif;
    if pipe[3].valid & pipe[3].llid = pipe[2].llid then
      selected.undef := false;
      selected.value := pipe[3].result;
    endif;
    pipe[2].data := selected;
  endif;

  -- lookup in C0 takes a lane-0 write still in the buffer
  if LookupTakesBuffer & pipe[0].valid & pipe[0].kind = HeaderOp then
    reader := newest_write(pipe[0].llid);
    if reader >= 0 & !pipe[0].snooped then
      pipe[0].lane0 := buffer[reader].fill;
      pipe[0].snooped := true;
    endif;
  endif;

  -- writes land and C1 reads at the falling edge
  if history[0].valid then
    memory[history[0].llid] := history[0].value;
  endif;
  for s : Slot do
    if buffer[s].valid & buffer[s].phase = Landing then
      lane0[buffer[s].llid] := buffer[s].fill;
    endif;
  endfor;
  if pipe[1].valid then
    pipe[1].data.undef := history[0].valid & history[0].llid = pipe[1].llid;
    if pipe[1].data.undef then
      undefine pipe[1].data.value;
    else
      pipe[1].data.value := memory[pipe[1].llid];
    endif;
    if pipe[1].kind = HeaderOp & !pipe[1].snooped then
      pipe[1].lane0 := lane0[pipe[1].llid];
      for s : Slot do
        if buffer[s].valid & buffer[s].phase = Landing & buffer[s].llid = pipe[1].llid then
          pipe[1].lane0 := Undef;
        endif;
      endfor;
    endif;
  endif;

  -- X0, channel 0 first
  for l : Llid do
    made[l] := false;
  endfor;
  x0(0);
  x0(1);

  -- issue decision
  for c : Chan do
    if delay[c] = 0 then
      m0[c] := port[c];
    else
      m0[c] := deskew[c][delay[c]];
    endif;
  endfor;
  choice := 0;
  if head_eligible() & queue_count() >= HalfFull then
    choice := 1;
  elsif waiting[0].valid then
    choice := 2;
  elsif waiting[1].valid then
    choice := 3;
  elsif m0[0].valid then
    choice := 4;
  elsif m0[1].valid then
    choice := 5;
  elsif head_eligible() then
    choice := 1;
  endif;

  -- grant join and port-arrival reference
  n := queue_count();
  joins := gate.valid & (n < QueueDepth | choice = 1);
  undefine joining;
  joining.valid := false;
  if joins then
    joining := gate;
    reference[gate.llid] := gate.grant;
  endif;
  for c : Chan do
    if port[c].valid then
      port[c].reference := reference[port[c].llid];
    endif;
    if delay[c] = 0 then
      m0[c] := port[c];
    endif;
    if m0[c].valid then
      search(m0[c], delay[c], joining);
    endif;
  endfor;

  -- operation of this cycle
  issued := no_op();
  switch choice
  case 1:
    issued.valid := true;
    issued.kind := GrantOp;
    issued.llid := queue[0].llid;
    issued.grant := queue[0].grant;
  case 2, 3:
    take_op(issued, waiting[choice - 2], choice - 2);
    line[choice - 2][1].status := Issued;
    waiting[choice - 2] := no_header();
  case 4, 5:
    take_op(issued, m0[choice - 4], choice - 4);
  endswitch;

  -- unserved waiting headers are dropped, unserved M0 headers wait
  for c : Chan do
    if waiting[c].valid then
      line[c][1].status := Dropped;
    endif;
    waiting[c] := no_header();

    event[c] := no_event();
    if m0[c].valid then
      event[c].kind := HeaderEvent;
      event[c].llid := m0[c].llid;
      event[c].bytes := m0[c].shape != Later;
      event[c].close := m0[c].shape = Single;
      if choice = 4 + c then
        event[c].status := Issued;
      else
        event[c].status := Waiting;
        waiting[c] := m0[c];
      endif;
      expect[c] := m0[c].shape != Single;
    elsif word[c] then
      event[c].kind := WordEvent;
      event[c].close := true;
      expect[c] := false;
    endif;
  endfor;

  -- sequential context in issue order
  if issued.valid then
    issued.expected := sequential[issued.llid];
    sequential[issued.llid] := apply(issued, sequential[issued.llid]);
    issued.data.undef := true;
    if issued.kind = HeaderOp then
      issued.consumed := false;
      issued.lane0 := Undef;
      issued.snooped := false;
    endif;
  endif;

  -- C4 write latched, pipeline advances
  history[1] := history[0];
  undefine history[0];
  history[0].valid := false;
  if pipe[4].valid then
    history[0].valid := true;
    history[0].llid := pipe[4].llid;
    history[0].value := pipe[4].result;
  endif;
  if pipe[3].valid & pipe[3].kind = HeaderOp & !pipe[3].consumed then
    assert !pending[pipe[3].chan].valid "pending start state already taken";
    pending[pipe[3].chan].valid := true;
    pending[pipe[3].chan].llid := pipe[3].llid;
    pending[pipe[3].chan].fill := pipe[3].lane0;
  endif;
  for k := 4 to 1 by -1 do
    pipe[k] := pipe[k - 1];
  endfor;
  pipe[0] := issued;
  if pipe[4].valid then
    undefine pipe[4].data;
    undefine pipe[4].expected;
    undefine pipe[4].found;
    undefine pipe[4].reference;
    undefine pipe[4].consumed;
    undefine pipe[4].lane0;
    undefine pipe[4].snooped;
  endif;
  previous := result;
  for c : Chan do
    result[c] := no_holder();
  endfor;
  made_before := made;

  -- lane-0 write buffer advances
  for s : Slot do
    if buffer[s].valid & buffer[s].phase = Landing then
      undefine buffer[s];
      buffer[s].valid := false;
    endif;
  endfor;
  for s : Slot do
    if buffer[s].valid & buffer[s].phase = Writing then
      buffer[s].phase := Landing;
    endif;
  endfor;

  -- grant queue advances
  if choice = 1 then
    for q := 0 to QueueDepth - 2 do
      queue[q] := queue[q + 1];
    endfor;
    undefine queue[QueueDepth - 1];
    queue[QueueDepth - 1].valid := false;
  endif;
  dmax := delay[0] > delay[1] ? delay[0] : delay[1];
  for q : QueueSlot do
    if queue[q].valid & queue[q].age < 1 + dmax then
      queue[q].age := queue[q].age + 1;
    endif;
  endfor;
  if joins then
    queue[queue_count()] := gate;
    queue[queue_count() - 1].age := 1;
  endif;

  -- deskew and payload delay lines advance
  for c : Chan do
    deskew[c][2] := deskew[c][1];
    deskew[c][1] := port[c];
    if delay[c] = 1 then
      deskew[c][2] := no_header();
    endif;
    if delay[c] = 0 then
      deskew[c][1] := no_header();
    endif;
    for k := 4 to 2 by -1 do
      line[c][k] := line[c][k - 1];
    endfor;
    line[c][1] := event[c];
  endfor;
end;

-- Rules

ruleset h0 : 0..6; h1 : 0..6; g : 0..2; w0 : boolean; w1 : boolean do
  rule "cycle"
    (h0 = 0 ? 0 : 1) + (h1 = 0 ? 0 : 1) <= headers_left
    & (g = 0 | grants_left > 0)
    & (!w0 | (expect[0] & !(delay[0] = 0 ? h0 != 0 : deskew[0][delay[0]].valid)))
    & (!w1 | (expect[1] & !(delay[1] = 0 ? h1 != 0 : deskew[1][delay[1]].valid)))
  ==>
  var port : array [Chan] of Header;
      gate : Entry;
      word : array [Chan] of boolean;
  begin
    for c : Chan do
      port[c] := no_header();
    endfor;
    if h0 != 0 then
      port[0].valid := true;
      port[0].llid := (h0 - 1) / 3;
      port[0].shape := (h0 - 1) % 3 = 0 ? Single : ((h0 - 1) % 3 = 1 ? Later : Split);
      headers_left := headers_left - 1;
    endif;
    if h1 != 0 then
      port[1].valid := true;
      port[1].llid := (h1 - 1) / 3;
      port[1].shape := (h1 - 1) % 3 = 0 ? Single : ((h1 - 1) % 3 = 1 ? Later : Split);
      headers_left := headers_left - 1;
    endif;

    undefine gate;
    gate.valid := false;
    if g != 0 then
      gate.valid := true;
      gate.llid := g - 1;
      gate.grant := 1;
      gate.age := 0;
      grants_left := grants_left - 1;
    endif;

    word[0] := w0;
    word[1] := w1;

    if headers_left = 0 & grants_left = 0 & !w0 & !w1 then
      if quiet < QuietLimit then
        quiet := quiet + 1;
      endif;
    else
      quiet := 0;
    endif;

    cycle(port, gate, word);
  end;
end;

-- Start after the sweep

-- Two traffic mixes keep the run short, three headers without a grant or
-- two headers and one grant.
ruleset d0 : Delay; d1 : Delay; grants : 0..GrantBudget do
  startstate "sweep done"
  begin
    delay[0] := d0;
    delay[1] := d1;
    headers_left := HeaderBudget - grants;
    grants_left := grants;
    quiet := 0;

    for l : Llid do
      reference[l] := 0;
      memory[l].count := 0;
      memory[l].grant := 0;
      sequential[l] := memory[l];
      lane0[l] := Fresh;
      made[l] := false;
      made_before[l] := false;
    endfor;

    for c : Chan do
      for k := 1 to 2 do
        deskew[c][k] := no_header();
      endfor;
      for k := 1 to 4 do
        line[c][k] := no_event();
      endfor;
      waiting[c] := no_header();
      expect[c] := false;
      undefine envelope[c];
      envelope[c].open := false;
      pending[c] := no_holder();
      previous[c] := no_holder();
      result[c] := no_holder();
    endfor;

    for q : QueueSlot do
      undefine queue[q];
      queue[q].valid := false;
    endfor;
    for k : Stage do
      pipe[k] := no_op();
    endfor;
    for k := 0 to 1 do
      undefine history[k];
      history[k].valid := false;
    endfor;
    for s : Slot do
      undefine buffer[s];
      buffer[s].valid := false;
    endfor;
  end;
end;

-- Properties

invariant "context memory holds the newest lanes 1 to 3 when no operation has them"
  forall l : Llid do
    (exists k : Stage do pipe[k].valid & pipe[k].llid = l endexists)
    | (exists k : 0..1 do history[k].valid & history[k].llid = l endexists)
    | memory[l] = sequential[l]
  endforall;

invariant "newest CRC state is where the FCS engine looks"
  forall l : Llid do
    (exists c : Chan do envelope[c].open & envelope[c].started & envelope[c].llid = l endexists)
    | (newest_write(l) >= 0 ? buffer[newest_write(l)].fill = Fresh : lane0[l] = Fresh)
  endforall;

invariant "pipeline, queue and write buffer drain"
  quiet < QuietLimit
  | ((forall k : Stage do !pipe[k].valid endforall)
     & (forall k : 0..1 do !history[k].valid endforall)
     & (forall q : QueueSlot do !queue[q].valid endforall)
     & (forall s : Slot do !buffer[s].valid endforall)
     & (forall c : Chan do !waiting[c].valid endforall));
