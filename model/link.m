-- Link from tile A to tile B with its reset handshake, B forwarding to C

-- The lanes hold up to six codes in flight and the credit lanes four
const
  Depth: 24;
  SegmentFlits: 9;
  CreditUnit: 4;
  ForwardCredit: SegmentFlits;
  OwnCredit: 2 * SegmentFlits;
  LaneSlots: 6;
  CreditSlots: 4;

type
  Fill: 0 .. Depth;
  Slot: 0 .. Depth - 1;
  FlitCount: 0 .. SegmentFlits;

  -- Segments 0 and 1 are A's own, segment 2 is one that A forwards
  SegmentId: 0 .. 2;
  OwnIndex: 0 .. 2;

  -- LinkDown and LinkUp mark where the LINKDOWN code starts and ends on
  -- the lanes, since only those edges matter to the receiver.
  LaneCode: enum { Head, Body, Tail, Abort, LinkDown, LinkUp };
  Flit: record
    kind: LaneCode;
    segment: SegmentId;
  end;
  CreditCode: enum { CreditReturn, Grant, CreditDown };

  Passing: enum { NotArrived, Waiting, Sending, Finished, Dropped };
  Mode: enum { Idle, Own, Forward };

  Transmitter: record
    reset: boolean;
    waiting: boolean;
    creditDown: boolean;
    credit: Fill;
    mode: Mode;
    sent: FlitCount;
    nextOwn: OwnIndex;
    passing: Passing;
  end;

  Receiver: record
    reset: boolean;
    controlDown: boolean;
    sendingDown: boolean;
    slots: array [Slot] of Flit;
    filled: Fill;
    forward: Fill;
    landing: Fill;
    freed: Fill;
    open: boolean;
    flits: FlitCount;
    segment: SegmentId;
  end;

  Forwarder: record
    credit: Fill;
    mode: Mode;
    sent: FlitCount;
  end;

  Downstream: record
    open: boolean;
    flits: FlitCount;
    segment: SegmentId;
    freed: Fill;
  end;

  History: record
    sentWhole: boolean;
    landed: boolean;
    received: boolean;
    lostAtB: boolean;
    lostAtC: boolean;
  end;

var
  resetsAllowed: boolean;
  a: Transmitter;
  lanes: array [0 .. LaneSlots - 1] of Flit;
  laneCount: 0 .. LaneSlots;
  creditLanes: array [0 .. CreditSlots - 1] of CreditCode;
  creditCount: 0 .. CreditSlots;
  b: Receiver;
  bx: Forwarder;
  c: Downstream;
  log: array [SegmentId] of History;

-- Lane queues
procedure SendFlit(kind: LaneCode; segment: SegmentId);
begin
  assert laneCount < LaneSlots "lane queue full";
  lanes[laneCount].kind := kind;
  if kind = Abort | kind = LinkDown | kind = LinkUp then
    undefine lanes[laneCount].segment;
  else
    lanes[laneCount].segment := segment;
  end;
  laneCount := laneCount + 1;
end;

procedure PopFlit();
begin
  for i: 0 .. LaneSlots - 2 do
    if i + 1 < laneCount then
      lanes[i] := lanes[i + 1];
    end;
  end;
  laneCount := laneCount - 1;
  undefine lanes[laneCount];
end;

procedure SendCredit(code: CreditCode);
begin
  assert creditCount < CreditSlots "credit lane queue full";
  creditLanes[creditCount] := code;
  creditCount := creditCount + 1;
end;

procedure PopCredit();
begin
  for i: 0 .. CreditSlots - 2 do
    if i + 1 < creditCount then
      creditLanes[i] := creditLanes[i + 1];
    end;
  end;
  creditCount := creditCount - 1;
  undefine creditLanes[creditCount];
end;

function LaneFlitCount(): 0 .. LaneSlots;
var
  count: 0 .. LaneSlots;
begin
  count := 0;
  for i: 0 .. LaneSlots - 1 do
    if i < laneCount & lanes[i].kind != LinkDown & lanes[i].kind != LinkUp then
      count := count + 1;
    end;
  end;
  return count;
end;

function LanesHoldDown(): boolean;
begin
  return exists i: 0 .. LaneSlots - 1 do
           i < laneCount & lanes[i].kind = LinkDown
         end;
end;

function ReturnCount(): 0 .. CreditSlots;
var
  count: 0 .. CreditSlots;
begin
  count := 0;
  for i: 0 .. CreditSlots - 1 do
    if i < creditCount & creditLanes[i] = CreditReturn then
      count := count + 1;
    end;
  end;
  return count;
end;

-- Transmitter A
function Reserved(): Fill;
begin
  if a.mode = Idle then
    return 0;
  end;
  return SegmentFlits - a.sent;
end;

function CanSend(): boolean;
begin
  return !a.reset & !a.waiting & laneCount < LaneSlots;
end;

-- Tile C lands at once and only checks the segment stream
procedure Deliver(kind: LaneCode; segment: SegmentId);
begin
  switch kind
  case Head:
    c.open := true;
    c.flits := 1;
    c.segment := segment;
  case Body:
    assert c.open "BODY with no open segment at C";
    assert c.flits < SegmentFlits - 1 "BODY where the TAIL is due at C";
    assert c.segment = segment "BODY of another segment at C";
    c.flits := c.flits + 1;
  case Tail:
    assert c.open "TAIL with no open segment at C";
    assert c.flits = SegmentFlits - 1 "TAIL too early at C";
    assert c.segment = segment "TAIL of another segment at C";
    assert !log[segment].received "segment received twice at C";
    assert !log[segment].lostAtC "segment received at C after it was lost";
    log[segment].received := true;
    c.open := false;
  case Abort:
    assert c.open "ABORT with no open segment at C";
    c.open := false;
  end;
  if !c.open then
    c.flits := 0;
    undefine c.segment;
  end;
  c.freed := c.freed + 1;
end;

-- Forward pointer of B, which sends to C
procedure ForwardAbort();
begin
  Deliver(Abort, 0);
  bx.sent := bx.sent + 1;
  bx.credit := bx.credit + SegmentFlits - bx.sent;
  bx.mode := Idle;
  bx.sent := 0;
end;

-- FIFO of B
procedure Release();
begin
  while b.forward > 0 & b.landing > 0 do
    for i: Slot do
      if i + 1 < b.filled then
        b.slots[i] := b.slots[i + 1];
      end;
    end;
    undefine b.slots[b.filled - 1];
    b.filled := b.filled - 1;
    b.forward := b.forward - 1;
    b.landing := b.landing - 1;
    b.freed := b.freed + 1;
  end;
end;

procedure Land();
var
  flit: Flit;
begin
  flit := b.slots[b.landing];
  switch flit.kind
  case Head:
    b.open := true;
    b.flits := 1;
    b.segment := flit.segment;
  case Body:
    assert b.open "BODY with no open segment at B";
    assert b.flits < SegmentFlits - 1 "BODY where the TAIL is due at B";
    assert b.segment = flit.segment "BODY of another segment at B";
    b.flits := b.flits + 1;
  case Tail:
    assert b.open "TAIL with no open segment at B";
    assert b.flits = SegmentFlits - 1 "TAIL too early at B";
    assert b.segment = flit.segment "TAIL of another segment at B";
    assert !log[flit.segment].landed "segment landed twice at B";
    assert !log[flit.segment].lostAtB "segment landed at B after it was lost";
    log[flit.segment].landed := true;
    b.open := false;
  case Abort:
    assert b.open "ABORT with no open segment at B";
    b.open := false;
  else
    error "link code in the FIFO";
  end;
  if !b.open then
    b.flits := 0;
    undefine b.segment;
  end;
  b.landing := b.landing + 1;
end;

-- Landing at B keeps up, so we land every flit as it is written
procedure Write(flit: Flit);
begin
  assert b.filled < Depth "FIFO overflow at B";
  b.slots[b.filled] := flit;
  b.filled := b.filled + 1;
  Land();
  Release();
end;

-- A flush loses every segment that A has sent whole and B or C has not
-- taken yet. An open forwarded segment is closed at C by an ABORT.
procedure Flush();
begin
  for s: SegmentId do
    if log[s].sentWhole then
      if !log[s].landed then
        log[s].lostAtB := true;
      end;
      if !log[s].received then
        log[s].lostAtC := true;
      end;
    end;
  end;
  if bx.mode = Forward then
    cover "flush closes the forwarded segment at C" true;
    ForwardAbort();
  end;
  undefine b.slots;
  b.filled := 0;
  b.forward := 0;
  b.landing := 0;
  b.freed := 0;
  b.open := false;
  b.flits := 0;
  undefine b.segment;
end;

procedure CreditDownStart();
begin
  if !b.sendingDown then
    SendCredit(CreditDown);
    b.sendingDown := true;
  end;
end;

-- One GRANT once B is out of reset and the control lanes are up
procedure GrantIfReady();
begin
  if b.sendingDown & !b.reset & !b.controlDown then
    SendCredit(Grant);
    b.sendingDown := false;
  end;
end;

function Quiescent(): boolean;
begin
  return !resetsAllowed & !a.reset & !a.waiting & a.mode = Idle &
         a.nextOwn = 2 & (a.passing = Finished | a.passing = Dropped) &
         laneCount = 0 & creditCount = 0 &
         !b.reset & !b.sendingDown & b.filled = 0 & b.freed < CreditUnit &
         bx.mode = Idle & c.freed < CreditUnit;
end;

startstate "link up"
begin
  resetsAllowed := true;
  a.reset := false;
  a.waiting := false;
  a.creditDown := false;
  a.credit := Depth;
  a.mode := Idle;
  a.sent := 0;
  a.nextOwn := 0;
  a.passing := NotArrived;
  undefine lanes;
  laneCount := 0;
  undefine creditLanes;
  creditCount := 0;
  undefine b.slots;
  b.reset := false;
  b.controlDown := false;
  b.sendingDown := false;
  b.filled := 0;
  b.forward := 0;
  b.landing := 0;
  b.freed := 0;
  b.open := false;
  b.flits := 0;
  undefine b.segment;
  bx.credit := Depth;
  bx.mode := Idle;
  bx.sent := 0;
  c.open := false;
  c.flits := 0;
  undefine c.segment;
  c.freed := 0;
  for s: SegmentId do
    log[s].sentWhole := false;
    log[s].landed := false;
    log[s].received := false;
    log[s].lostAtB := false;
    log[s].lostAtC := false;
  end;
end;

-- Traffic at A
rule "forwarded segment reaches A"
  a.passing = NotArrived & !a.reset
==>
begin
  a.passing := Waiting;
end;

rule "own head"
  CanSend() & a.mode = Idle & a.nextOwn < 2 & a.credit >= OwnCredit &
  a.passing != Waiting
==>
begin
  a.credit := a.credit - SegmentFlits;
  SendFlit(Head, a.nextOwn);
  a.mode := Own;
  a.sent := 1;
end;

rule "own body or tail"
  CanSend() & a.mode = Own & a.passing != Waiting
==>
begin
  a.sent := a.sent + 1;
  if a.sent = SegmentFlits then
    SendFlit(Tail, a.nextOwn);
    log[a.nextOwn].sentWhole := true;
    a.mode := Idle;
    a.sent := 0;
    a.nextOwn := a.nextOwn + 1;
  else
    SendFlit(Body, a.nextOwn);
  end;
end;

rule "forwarded head, cutting an own segment"
  CanSend() & a.passing = Waiting & a.credit + Reserved() >= ForwardCredit
==>
begin
  cover "own segment cut" a.mode = Own;
  a.credit := a.credit + Reserved() - ForwardCredit;
  SendFlit(Head, 2);
  a.mode := Forward;
  a.sent := 1;
  a.passing := Sending;
end;

invariant "cut leaves credit for the forwarded head"
  !(a.mode = Own & a.passing = Waiting & !a.waiting & !a.reset &
    a.credit + Reserved() < ForwardCredit);

rule "forwarded body or tail"
  CanSend() & a.mode = Forward
==>
begin
  a.sent := a.sent + 1;
  if a.sent = SegmentFlits then
    SendFlit(Tail, 2);
    log[2].sentWhole := true;
    a.mode := Idle;
    a.sent := 0;
    a.passing := Finished;
  else
    SendFlit(Body, 2);
  end;
end;

-- Credit codes at A
rule "A takes a credit code"
  creditCount > 0
==>
var
  code: CreditCode;
begin
  code := creditLanes[0];
  PopCredit();
  if code = CreditDown then
    a.creditDown := true;
  elsif code = Grant then
    a.creditDown := false;
  end;
  if !a.reset then
    switch code
    case CreditReturn:
      assert !a.waiting "RETURN before the GRANT";
      assert a.credit + CreditUnit <= Depth "credit above FIFO depth";
      a.credit := a.credit + CreditUnit;
    case Grant:
      assert a.waiting & a.credit = 0 "GRANT while the transmitter has credit";
      assert b.filled = 0 & LaneFlitCount() = 0 "GRANT before the FIFO is empty";
      a.credit := Depth;
      a.waiting := false;
    case CreditDown:
      -- An own segment is sent again whole. The rest of a forwarded one
      -- is read from A's FIFO and dropped.
      cover "own segment closed by LINKDOWN" a.mode = Own;
      if a.mode = Forward then
        cover "forwarded segment closed by LINKDOWN" true;
        a.passing := Dropped;
        log[2].lostAtB := true;
        log[2].lostAtC := true;
      end;
      a.credit := 0;
      a.mode := Idle;
      a.sent := 0;
      a.waiting := true;
    end;
  end;
end;

-- Lanes at B
rule "B takes a lane code"
  laneCount > 0 & creditCount < CreditSlots
==>
var
  flit: Flit;
begin
  flit := lanes[0];
  PopFlit();
  switch flit.kind
  case LinkDown:
    assert !b.controlDown "LINKDOWN twice";
    b.controlDown := true;
    if !b.reset then
      Flush();
    end;
    CreditDownStart();
  case LinkUp:
    assert b.controlDown "LINKDOWN ends twice";
    b.controlDown := false;
    GrantIfReady();
  else
    assert !b.controlDown "flit while the control lanes are down";
    if b.reset then
      cover "flit dropped in rx reset" true;
      if flit.kind = Tail then
        log[flit.segment].lostAtB := true;
        log[flit.segment].lostAtC := true;
      end;
    else
      assert !b.sendingDown "flit before the GRANT";
      Write(flit);
    end;
  end;
end;

-- B forwards to C
rule "B forwards a head"
  b.forward < b.filled & b.slots[b.forward].kind = Head &
  bx.credit + (bx.mode = Forward ? SegmentFlits - bx.sent : 0) >= ForwardCredit
==>
begin
  if bx.mode = Forward then
    bx.credit := bx.credit + SegmentFlits - bx.sent;
  end;
  bx.credit := bx.credit - ForwardCredit;
  Deliver(Head, b.slots[b.forward].segment);
  bx.mode := Forward;
  bx.sent := 1;
  b.forward := b.forward + 1;
  Release();
end;

rule "B forwards a body, tail or abort"
  b.forward < b.filled & b.slots[b.forward].kind != Head
==>
var
  flit: Flit;
begin
  flit := b.slots[b.forward];
  assert bx.mode = Forward "forwarded flit with no segment open";
  if flit.kind = Abort then
    ForwardAbort();
  else
    Deliver(flit.kind, flit.segment);
    bx.sent := bx.sent + 1;
    if flit.kind = Tail then
      assert bx.sent = SegmentFlits "forwarded TAIL too early";
      bx.mode := Idle;
      bx.sent := 0;
    end;
  end;
  b.forward := b.forward + 1;
  Release();
end;

-- Credit returns
rule "B returns a credit unit"
  b.freed >= CreditUnit & !b.sendingDown & creditCount < CreditSlots
==>
begin
  b.freed := b.freed - CreditUnit;
  SendCredit(CreditReturn);
end;

rule "C returns a credit unit"
  c.freed >= CreditUnit
==>
begin
  c.freed := c.freed - CreditUnit;
  assert bx.credit + CreditUnit <= Depth "credit above FIFO depth at B";
  bx.credit := bx.credit + CreditUnit;
end;

-- Resets. Each minimum length is taken as a guard on its end: core reset
-- ends once LINKDOWN has gone to B and come back with every older credit
-- code, rx reset once A has seen LINKDOWN and its older flits have arrived.
rule "core reset of A starts"
  resetsAllowed & !a.reset & laneCount < LaneSlots
==>
begin
  a.reset := true;
  for s: OwnIndex do
    if s >= a.nextOwn & s < 2 then
      log[s].lostAtB := true;
      log[s].lostAtC := true;
    end;
  end;
  if a.passing = Waiting | a.passing = Sending then
    a.passing := Dropped;
    log[2].lostAtB := true;
    log[2].lostAtC := true;
  end;
  a.nextOwn := 2;
  a.credit := 0;
  a.mode := Idle;
  a.sent := 0;
  a.waiting := true;
  SendFlit(LinkDown, 0);
end;

rule "core reset of A ends"
  a.reset & laneCount < LaneSlots & !LanesHoldDown() &
  creditCount = 0 & a.creditDown
==>
begin
  a.reset := false;
  SendFlit(LinkUp, 0);
end;

rule "rx reset of B starts"
  resetsAllowed & !b.reset & (creditCount < CreditSlots | b.sendingDown)
==>
begin
  b.reset := true;
  Flush();
  CreditDownStart();
end;

rule "rx reset of B ends"
  b.reset & creditCount = 0 & a.creditDown & LaneFlitCount() = 0
==>
begin
  b.reset := false;
  GrantIfReady();
end;

-- A's upstream FIFO is flushed under the forwarded segment
rule "rx reset of A flushes its FIFO"
  resetsAllowed & !a.reset & (a.passing = Waiting | a.passing = Sending) &
  (a.mode != Forward | laneCount < LaneSlots)
==>
begin
  if a.mode = Forward then
    cover "ABORT from A" true;
    SendFlit(Abort, 0);
    a.sent := a.sent + 1;
    a.credit := a.credit + SegmentFlits - a.sent;
    a.mode := Idle;
    a.sent := 0;
  end;
  a.passing := Dropped;
  log[2].lostAtB := true;
  log[2].lostAtC := true;
end;

rule "resets stop"
  resetsAllowed
==>
begin
  resetsAllowed := false;
end;

-- Credit accounting, on A's link while it is up and no link code is on its
-- way
invariant "credit accounting toward B"
  (!a.reset & !a.waiting & !b.reset & !b.sendingDown & !b.controlDown &
   LaneFlitCount() = laneCount & ReturnCount() = creditCount) ->
  a.credit + Reserved() + LaneFlitCount() + b.filled + b.freed +
  CreditUnit * ReturnCount() = Depth;

invariant "credit accounting toward C"
  bx.credit + (bx.mode = Forward ? SegmentFlits - bx.sent : 0) + c.freed = Depth;

-- End of traffic
rule "link quiet"
  Quiescent()
==>
begin
  assert a.credit + b.freed = Depth "credit lost on the link";
  cover "every segment delivered" forall s: SegmentId do log[s].received end;
  cover "quiet after segments were lost" exists s: SegmentId do log[s].lostAtC end;
  assert !c.open "segment left open at C";
  assert !b.open "segment left open at B";
  for s: SegmentId do
    assert log[s].landed | log[s].lostAtB "segment lost at B";
    assert log[s].received | log[s].lostAtC "segment lost at C";
  end;
end;
