-- Envelope protocol of uta on two channels, message level

const
  -- Rules of the specification that the model was run against, as fixed.
  -- Set one to false to replay its counterexample.
  BondEndsAtRestart : true;
  SweepCloseActs : true;
  ResetSetsSkip : true;
  EmptyHeaderActs : true;
  LostBytesSetSkip : true;

type
  Chan : 0..1;
  Lane : 0..1;
  Llid : 0..1;
  Length : 1..3;
  Index : 0..2;
  Tag : 0..3;
  Kind : enum { Good, Late, Corrupt, OutOfRange };
  Status : enum { Recorded, Discarded, Swept, Ranged };
  Phase : enum { WordStart, LaneZero, LaneOne };
  Fill : enum { Restarted, Prefix, Mixed };

  Transmit : record
    open : boolean;
    llid : Llid;
    length : Length;
    next : Index;
    fe : boolean;
  end;

  Envelope : record
    open : boolean;
    status : Status;
    llid : Llid;
    length : Length;
    next : Index;
    fe : boolean;
    counted : 0..2;
  end;

  -- A Prefix CRC state holds exactly the first count EQs of the current
  -- frame (modulo 4), a Mixed one holds anything else.
  Crc : record
    fill : Fill;
    count : Tag;
  end;

  Frame : record
    count : Tag;
    cut : boolean;
  end;

  Bond : record
    present : boolean;
    llid : Llid;
    crc : Crc;
  end;

var
  sweep : boolean;
  chan : Chan;
  phase : Phase;
  eh : array [Lane] of boolean;

  tx : array [Chan] of Transmit;
  rx : array [Chan] of Envelope;

  crc : array [Llid] of Crc;
  skip : array [Llid] of boolean;
  frame : array [Llid] of Frame;
  bond : Bond;

-- CRC abstraction

function append(c : Crc; tag : Tag) : Crc;
var r : Crc;
begin
  undefine r;
  if c.fill = Restarted & tag = 0 then
    r.fill := Prefix;
    r.count := 1;
  elsif c.fill = Prefix & c.count = tag then
    r.fill := Prefix;
    r.count := (tag + 1) % 4;
  else
    r.fill := Mixed;
  endif;
  return r;
end;

function restarted() : Crc;
var r : Crc;
begin
  undefine r;
  r.fill := Restarted;
  return r;
end;

function aged(c : Crc) : Crc;
var r : Crc;
begin
  r := c;
  if c.fill = Prefix then
    undefine r;
    r.fill := Mixed;
  endif;
  return r;
end;

-- Ghost frame of each LLID

procedure frame_end(l : Llid);
begin
  frame[l].count := 0;
  frame[l].cut := false;
  crc[l] := aged(crc[l]);
  if bond.present & bond.llid = l then
    bond.crc := aged(bond.crc);
  endif;
end;

-- Frame check

procedure restart(l : Llid);
begin
  crc[l] := restarted();
  if bond.present & bond.llid = l & BondEndsAtRestart then
    undefine bond;
    bond.present := false;
  endif;
end;

procedure verdict(l : Llid);
begin
  if skip[l] then
    assert frame[l].cut "verdict withheld from a whole frame";
    skip[l] := false;
  else
    assert !frame[l].cut "verdict given over a cut frame";
    assert crc[l].fill = Prefix & crc[l].count = frame[l].count
      "verdict not over exactly the bytes of one frame";
  endif;
end;

procedure lost_close(l : Llid; fe : boolean);
begin
  if fe then
    restart(l);
    skip[l] := false;
  else
    skip[l] := true;
  endif;
end;

-- Receiver closes

procedure close(c : Chan; complete : boolean);
var l : Llid;
    fe : boolean;
begin
  if rx[c].status = Ranged then
    assert rx[c].counted = 1 "header not accounted exactly once";
    undefine rx[c];
    rx[c].open := false;
    return;
  endif;

  l := rx[c].llid;
  fe := rx[c].fe;

  if rx[c].status = Recorded then
    rx[c].counted := rx[c].counted + 1;
  endif;
  assert rx[c].counted = 1 "header not accounted exactly once";

  if !complete then
    frame[l].cut := true;
  endif;

  switch rx[c].status
  case Recorded:
    if complete & fe then
      verdict(l);
      restart(l);
      if c = 0 & bond.present & bond.llid = l then
        undefine bond;
        bond.present := false;
      endif;
    elsif !complete then
      lost_close(l, fe);
    endif;
  case Discarded:
    lost_close(l, fe);
  case Swept:
    if SweepCloseActs then
      lost_close(l, fe);
    endif;
  endswitch;

  if fe then
    frame_end(l);
  endif;

  undefine rx[c];
  rx[c].open := false;
end;

-- Payload EQ taken by the receiver

procedure take(c : Chan);
var l : Llid;
    tag : Tag;
begin
  if rx[c].status = Ranged then
    return;
  endif;

  l := rx[c].llid;
  tag := frame[l].count;
  frame[l].count := (tag + 1) % 4;
  if rx[c].status != Recorded then
    frame[l].cut := true;
    if LostBytesSetSkip & (rx[c].status = Discarded | SweepCloseActs) then
      skip[l] := true;
    endif;
    return;
  endif;

  if c = 1 & bond.present & bond.llid = l then
    crc[l] := append(bond.crc, tag);
    bond.crc := crc[l];
  else
    crc[l] := append(crc[l], tag);
  endif;

  if c = 0 then
    bond.present := true;
    bond.llid := l;
    bond.crc := crc[l];
  endif;
end;

-- Step to the next lane, channel or cycle

procedure end_cycle();
begin
  for l : Llid do
    if frame[l].cut then
      frame[l].count := 0;
      crc[l] := aged(crc[l]);
    endif;
  endfor;
  undefine bond;
  bond.present := false;
end;

procedure advance();
begin
  if phase = LaneZero then
    phase := LaneOne;
  else
    phase := WordStart;
    undefine eh;
    if chan = 0 then
      chan := 1;
    else
      chan := 0;
      end_cycle();
    endif;
  endif;
end;

-- Header in a lane

procedure header(c : Chan; k : Lane; l : Llid; n : Length; fe : boolean; kind : Kind);
begin
  -- sender
  undefine tx[c];
  tx[c].open := false;
  if kind != Corrupt then
    tx[c].open := true;
    tx[c].llid := l;
    tx[c].length := n;
    tx[c].next := 0;
    tx[c].fe := fe;
  endif;

  -- receiver
  if rx[c].open then
    close(c, false);
  endif;

  if kind = Corrupt then
    return;
  endif;

  -- A lane-0 header followed by a lane-1 header holds no byte and counts
  -- on HDR_ERROR. Its LLID and FE are still good, and the sender lost the
  -- envelope, so it acts on the LLID like a discarded close.
  if k = 0 & eh[1] then
    if kind != OutOfRange then
      if EmptyHeaderActs then
        lost_close(l, fe);
      endif;
      frame[l].cut := true;
      if fe then
        frame_end(l);
      endif;
    endif;
    undefine tx[c];
    tx[c].open := false;
    return;
  endif;

  rx[c].open := true;
  rx[c].llid := l;
  rx[c].length := n;
  rx[c].next := 0;
  rx[c].fe := fe;
  rx[c].counted := 0;
  if kind = OutOfRange then
    undefine rx[c].llid;
    rx[c].status := Ranged;
    rx[c].counted := 1;
  elsif sweep then
    rx[c].status := Swept;
    rx[c].counted := 1;
  elsif kind = Late then
    rx[c].status := Discarded;
    rx[c].counted := 1;
  else
    rx[c].status := Recorded;
  endif;
end;

-- Rules

rule "sweep ends"
  sweep & chan = 0 & phase = WordStart
==>
  sweep := false;
end;

rule "no word"
  phase = WordStart
==>
  if chan = 0 then
    chan := 1;
  else
    chan := 0;
    end_cycle();
  endif;
end;

ruleset burst : boolean; h0 : boolean; h1 : boolean do
  rule "word"
    phase = WordStart
  ==>
    eh[0] := h0;
    eh[1] := h1;
    phase := LaneZero;
    if burst then
      if rx[chan].open then
        close(chan, false);
      endif;
      undefine tx[chan];
      tx[chan].open := false;
    endif;
  end;
end;

rule "payload or idle EQ"
  phase != WordStart & !eh[phase = LaneOne ? 1 : 0]
==>
  if tx[chan].open then
    if !rx[chan].open then
      error "payload EQ while no envelope is open";
    endif;
    if rx[chan].next != tx[chan].next then
      error "payload EQ of another envelope";
    endif;

    take(chan);
    if tx[chan].next + 1 = tx[chan].length then
      undefine tx[chan];
      tx[chan].open := false;
      close(chan, true);
    else
      tx[chan].next := tx[chan].next + 1;
      rx[chan].next := rx[chan].next + 1;
    endif;
  elsif rx[chan].open then
    error "idle EQ taken as payload";
  endif;
  advance();
end;

ruleset l : Llid; n : Length; fe : boolean; kind : Kind do
  rule "header"
    phase != WordStart & eh[phase = LaneOne ? 1 : 0]
    & (kind = Good | kind = Late | l = 0)
    & (kind != Corrupt | (n = 1 & !fe))
    & (kind != OutOfRange | !fe)
    & (!sweep | kind != Late)
    & (kind != Late | phase = LaneOne | !eh[1])
  ==>
    header(chan, phase = LaneOne ? 1 : 0, l, n, fe, kind);
    advance();
  end;
end;

-- Start after a core reset

startstate
begin
  sweep := true;
  chan := 0;
  phase := WordStart;
  undefine eh;
  undefine bond;
  bond.present := false;
  for c : Chan do
    undefine tx[c];
    tx[c].open := false;
    undefine rx[c];
    rx[c].open := false;
  endfor;

  -- A frame of either LLID may have been in flight when the reset came.
  for l : Llid do
    crc[l] := restarted();
    skip[l] := ResetSetsSkip;
    frame[l].count := 0;
    frame[l].cut := true;
  endfor;
end;

-- Properties

invariant "bytes of a whole frame taken in merged order"
  phase != WordStart | chan != 0 |
  forall l : Llid do
    frame[l].cut
    | (crc[l].fill = Restarted & frame[l].count = 0)
    | (crc[l].fill = Prefix & crc[l].count = frame[l].count)
  endforall;
