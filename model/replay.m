-- Replay protocol of Baikal-RPB at message level

const
  RING_SIZE: 4;
  SEQ_MOD: 8;
  QUOTA: 3;
  PARTNER_QUOTA: 1;
  CELL_COUNT: 4;
  REPLAY_ROLL: 2;
  DRAIN_STEPS: 64;

  -- Rule left out to show why it is needed (0 keeps every rule)
  --   1  the ring entry of a TLP acknowledged while in transmission is
  --      kept until the transmission ends
  --   2  an acknowledged TLP is released even while it is being sent
  --   3  a replay does not skip TLPs acknowledged before they are resent
  --   4  a port reset leaves the merge register as it is
  --   5  no replay timer
  WITHOUT: 0;

type
  PortId: 0..1;
  Seq: 0..SEQ_MOD-1;
  RingIndex: 0..RING_SIZE-1;
  CellId: scalarset(CELL_COUNT);
  Credit: 0..QUOTA;
  ReplayNum: 0..REPLAY_ROLL-1;
  Flight: 0..RING_SIZE;

  PortState: enum { UP, FLUSH };

  -- refs is the reference count minus one, as the store keeps it
  Cell: record
    used: boolean;
    refs: 0..1;
    holder: array[PortId] of boolean;
    data: Seq;
  end;

  Transmit: record
    active: boolean;
    seq: Seq;
    cell: CellId;
    data: Seq;
    replay: boolean;
    acked: boolean;
  end;

  Sequencer: record
    state: PortState;
    ring: array[RingIndex] of CellId;
    write_seq: Seq;
    send_seq: Seq;
    ack_seq: Seq;
    replaying: boolean;
    replay_seq: Seq;
    replay_num: ReplayNum;
    tx: Transmit;
  end;

  Tlp: record
    valid: boolean;
    seq: Seq;
    data: Seq;
  end;

  Dllp: record
    valid: boolean;
    nak: boolean;
    seq: Seq;
  end;

  -- Port 0 runs the whole protocol. Port 1 only shares cells through
  -- multicast and drops its references at any moment, which covers every
  -- order its own ACKs and flushes could take. Holder flags, data tickets
  -- and the accepted and delivered counts are ghost state for the checks.
  System: record
    cells: array[CellId] of Cell;
    credits: array[PortId] of Credit;
    seqr: Sequencer;
    partner: PortState;
    wire: Tlp;
    merge: Dllp;
    next_rcv: Seq;
    nak_scheduled: boolean;
    accepted: Seq;
    delivered: Seq;
  end;

var
  st: System;

-- Sequence arithmetic

function Next(s: Seq): Seq;
begin
  return (s + 1) % SEQ_MOD;
end;

function Distance(start: Seq; finish: Seq): Seq;
begin
  return (finish + SEQ_MOD - start) % SEQ_MOD;
end;

function Slot(s: Seq): RingIndex;
begin
  return s % RING_SIZE;
end;

function Unacked(var s: System): Flight;
begin
  return Distance(s.seqr.ack_seq, s.seqr.send_seq);
end;

-- Store

function Quota(p: PortId): Credit;
begin
  return (p = 0) ? QUOTA : PARTNER_QUOTA;
end;

-- Free cells are interchangeable under the symmetry of CellId, so taking
-- the first one stands for any choice of the allocator.
function FirstFree(var s: System): CellId;
begin
  for c: CellId do
    if !s.cells[c].used then
      return c;
    end;
  end;
  error "no free cell for a TLP that holds credits";
end;

procedure Release(var s: System; p: PortId; c: CellId);
begin
  assert s.cells[c].used "release of a free cell";
  assert s.cells[c].holder[p] "release by a port that holds no reference";
  s.cells[c].holder[p] := false;
  if p = 0 then
    undefine s.cells[c].data;
  end;
  if s.cells[c].refs = 0 then
    for q: PortId do
      assert !s.cells[c].holder[q] "cell freed while another port holds it";
    end;
    s.cells[c].used := false;
    undefine s.cells[c].refs;
  else
    s.cells[c].refs := s.cells[c].refs - 1;
  end;
  assert s.credits[p] < Quota(p) "cell credit returned twice";
  s.credits[p] := s.credits[p] + 1;
end;

-- A port that is down is left out of the mask and keeps its credit.
procedure Accept(var s: System; to_port: boolean; to_partner: boolean);
var
  c: CellId;
  port_up: boolean;
  partner_up: boolean;
begin
  port_up := to_port & s.seqr.state = UP;
  partner_up := to_partner & s.partner = UP;
  if !port_up & !partner_up then
    return;
  end;

  c := FirstFree(s);
  s.cells[c].used := true;
  s.cells[c].refs := (port_up & partner_up) ? 1 : 0;

  if partner_up then
    s.credits[1] := s.credits[1] - 1;
    s.cells[c].holder[1] := true;
  end;

  if port_up then
    assert Distance(s.seqr.ack_seq, s.seqr.write_seq) < RING_SIZE "ring overflow";
    assert isundefined(s.seqr.ring[Slot(s.seqr.write_seq)]) "enqueue meets a live ring entry";
    s.credits[0] := s.credits[0] - 1;
    s.cells[c].holder[0] := true;
    s.cells[c].data := s.accepted;
    s.accepted := Next(s.accepted);
    s.seqr.ring[Slot(s.seqr.write_seq)] := c;
    s.seqr.write_seq := Next(s.seqr.write_seq);
  end;
end;

-- Sequencer

procedure ClearTransmit(var s: System);
begin
  s.seqr.tx.active := false;
  undefine s.seqr.tx.seq;
  undefine s.seqr.tx.cell;
  undefine s.seqr.tx.data;
  undefine s.seqr.tx.replay;
  undefine s.seqr.tx.acked;
end;

procedure StartTransmit(var s: System; n: Seq; replay: boolean);
var
  c: CellId;
begin
  c := s.seqr.ring[Slot(n)];
  assert !isundefined(c) "transmit from an empty ring entry";
  assert s.cells[c].holder[0] "transmit of a cell that the port does not hold";
  s.seqr.tx.active := true;
  s.seqr.tx.seq := n;
  s.seqr.tx.cell := c;
  s.seqr.tx.data := s.cells[c].data;
  s.seqr.tx.replay := replay;
  s.seqr.tx.acked := false;
end;

procedure StopReplay(var s: System);
begin
  s.seqr.replaying := false;
  undefine s.seqr.replay_seq;
end;

-- A replay with nothing unacknowledged is neither started nor counted.
procedure StartReplay(var s: System);
begin
  if Unacked(s) != 0 then
    s.seqr.replaying := true;
    s.seqr.replay_seq := s.seqr.ack_seq;
    s.seqr.replay_num := (s.seqr.replay_num + 1) % REPLAY_ROLL;
  end;
end;

procedure ResetSequencer(var s: System);
begin
  s.seqr.state := UP;
  for i: RingIndex do
    undefine s.seqr.ring[i];
  end;
  s.seqr.write_seq := 0;
  s.seqr.send_seq := 0;
  s.seqr.ack_seq := 0;
  s.seqr.replay_num := 0;
  StopReplay(s);
  ClearTransmit(s);
  s.accepted := 0;
end;

function CanStartReplay(var s: System): boolean;
begin
  return s.seqr.state = UP & !s.seqr.tx.active & s.seqr.replaying;
end;

procedure StartReplayed(var s: System);
begin
  assert Distance(s.seqr.ack_seq, s.seqr.replay_seq) < Unacked(s) "replay outside the unacknowledged TLPs";
  StartTransmit(s, s.seqr.replay_seq, true);
  s.seqr.replay_seq := Next(s.seqr.replay_seq);
  if s.seqr.replay_seq = s.seqr.send_seq then
    StopReplay(s);
  end;
end;

function CanStartNew(var s: System): boolean;
begin
  return s.seqr.state = UP & !s.seqr.tx.active & !s.seqr.replaying
         & s.seqr.send_seq != s.seqr.write_seq;
end;

procedure StartNew(var s: System);
begin
  StartTransmit(s, s.seqr.send_seq, false);
  s.seqr.send_seq := Next(s.seqr.send_seq);
end;

function CanFinish(var s: System): boolean;
begin
  return s.seqr.state = UP & s.seqr.tx.active & !s.wire.valid;
end;

procedure Finish(var s: System);
begin
  assert s.cells[s.seqr.tx.cell].holder[0] "cell dropped during its transmission";
  assert s.cells[s.seqr.tx.cell].data = s.seqr.tx.data "cell changed during its transmission";
  s.wire.valid := true;
  s.wire.seq := s.seqr.tx.seq;
  s.wire.data := s.seqr.tx.data;
  if s.seqr.tx.acked then
    if WITHOUT = 1 then
      undefine s.seqr.ring[Slot(s.seqr.tx.seq)];
    end;
    Release(s, 0, s.seqr.tx.cell);
  end;
  ClearTransmit(s);
end;

function CanTimeOut(var s: System): boolean;
begin
  return s.seqr.state = UP & Unacked(s) != 0 & WITHOUT != 5;
end;

procedure ClearMerge(var s: System);
begin
  s.merge.valid := false;
  undefine s.merge.nak;
  undefine s.merge.seq;
end;

function CanApply(var s: System): boolean;
begin
  return s.seqr.state = UP & s.merge.valid;
end;

procedure Apply(var s: System);
var
  acked: Flight;
  done: Seq;
begin
  acked := Distance(s.seqr.ack_seq, Next(s.merge.seq));
  assert acked <= Unacked(s) "DLLP names neither an unacknowledged TLP nor the last acknowledged one";

  if acked > 0 then
    for i := 1 to acked do
      done := s.seqr.ack_seq;
      if s.seqr.tx.active & s.seqr.tx.seq = done & WITHOUT != 2 then
        s.seqr.tx.acked := true;
        if WITHOUT != 1 then
          undefine s.seqr.ring[Slot(done)];
        end;
      else
        Release(s, 0, s.seqr.ring[Slot(done)]);
        undefine s.seqr.ring[Slot(done)];
      end;
      s.seqr.ack_seq := Next(done);
    end;
    s.seqr.replay_num := 0;
    if s.seqr.replaying then
      if Unacked(s) = 0 then
        StopReplay(s);
      elsif Distance(s.seqr.ack_seq, s.seqr.replay_seq) >= Unacked(s) & WITHOUT != 3 then
        s.seqr.replay_seq := s.seqr.ack_seq;
      end;
    end;
  end;

  if s.merge.nak then
    StartReplay(s);
  end;
  ClearMerge(s);
end;

-- Link and receiver
--
-- The receiver answers every TLP at once. Its DLLP carries the expected
-- sequence number less one and is either merged into the port's register
-- or lost on the way. A NAK is sent once until the expected TLP arrives.

procedure ClearTlp(var s: System);
begin
  s.wire.valid := false;
  undefine s.wire.seq;
  undefine s.wire.data;
end;

procedure ResetReceiver(var s: System);
begin
  s.next_rcv := 0;
  s.nak_scheduled := false;
  s.delivered := 0;
end;

procedure SendDllp(var s: System; nak: boolean; lost: boolean);
begin
  if !lost then
    s.merge.nak := nak | (s.merge.valid & s.merge.nak);
    s.merge.seq := (s.next_rcv + SEQ_MOD - 1) % SEQ_MOD;
    s.merge.valid := true;
  end;
end;

procedure SendNak(var s: System; lost: boolean);
begin
  if !s.nak_scheduled then
    s.nak_scheduled := true;
    SendDllp(s, true, lost);
  end;
end;

procedure Receive(var s: System; lost: boolean);
var
  ahead: Seq;
  behind: Seq;
begin
  ahead := Distance(s.next_rcv, s.wire.seq);
  behind := Distance(s.wire.seq, s.next_rcv);
  if ahead = 0 then
    assert s.wire.data = s.delivered "TLP delivered with the wrong contents";
    s.delivered := Next(s.delivered);
    s.next_rcv := Next(s.next_rcv);
    s.nak_scheduled := false;
    SendDllp(s, false, lost);
  elsif behind <= RING_SIZE then
    SendDllp(s, false, lost);
  else
    assert ahead < RING_SIZE "TLP outside the receive window";
    SendNak(s, lost);
  end;
  ClearTlp(s);
end;

-- Port 0 reset
--
-- The link goes down at once, so the wire, the merge register and the
-- link partner's receiver are cleared. The sequencer then flushes one TLP
-- per step while port 1 and the crossbar go on.

procedure ResetPort(var s: System);
begin
  s.seqr.state := FLUSH;
  StopReplay(s);
  ClearTlp(s);
  if WITHOUT != 4 then
    ClearMerge(s);
  end;
  ResetReceiver(s);
  for c: CellId do
    undefine s.cells[c].data;
  end;
end;

procedure FlushTransmit(var s: System);
begin
  if s.seqr.tx.acked then
    if WITHOUT = 1 then
      undefine s.seqr.ring[Slot(s.seqr.tx.seq)];
    end;
    Release(s, 0, s.seqr.tx.cell);
  end;
  ClearTransmit(s);
end;

procedure FlushEntry(var s: System);
begin
  Release(s, 0, s.seqr.ring[Slot(s.seqr.ack_seq)]);
  undefine s.seqr.ring[Slot(s.seqr.ack_seq)];
  if s.seqr.send_seq = s.seqr.ack_seq then
    s.seqr.send_seq := Next(s.seqr.send_seq);
  end;
  s.seqr.ack_seq := Next(s.seqr.ack_seq);
end;

function PartnerHolds(var s: System): boolean;
begin
  return exists c: CellId do s.cells[c].holder[1] end;
end;

function FirstHeld(var s: System): CellId;
begin
  for c: CellId do
    if s.cells[c].holder[1] then
      return c;
    end;
  end;
  error "port 1 holds no cell";
end;

-- Progress
--
-- From the current state, run the link without loss and without resets
-- under a fixed order of events, with the crossbar idle and the timer
-- firing only when nothing else can move. Every accepted TLP must then
-- be delivered and every credit returned within DRAIN_STEPS events.

function Drained(var s: System): boolean;
begin
  return s.seqr.state = UP & s.partner = UP & !s.seqr.tx.active
         & s.seqr.ack_seq = s.seqr.write_seq & !s.wire.valid & !s.merge.valid
         & s.credits[0] = QUOTA & s.credits[1] = PARTNER_QUOTA
         & s.delivered = s.accepted;
end;

function Drains(var s: System): boolean;
var
  t: System;
begin
  t := s;
  for step := 1 to DRAIN_STEPS do
    if t.seqr.state = FLUSH then
      if t.seqr.tx.active then
        FlushTransmit(t);
      elsif t.seqr.ack_seq != t.seqr.write_seq then
        FlushEntry(t);
      else
        ResetSequencer(t);
      end;
    elsif t.partner = FLUSH & !PartnerHolds(t) then
      t.partner := UP;
    elsif t.wire.valid then
      Receive(t, false);
    elsif CanApply(t) then
      Apply(t);
    elsif CanFinish(t) then
      Finish(t);
    elsif CanStartReplay(t) then
      StartReplayed(t);
    elsif CanStartNew(t) then
      StartNew(t);
    elsif PartnerHolds(t) then
      Release(t, 1, FirstHeld(t));
    elsif CanTimeOut(t) then
      StartReplay(t);
    else
      return Drained(t);
    end;
  end;
  return false;
end;

startstate "links up"
begin
  for c: CellId do
    st.cells[c].used := false;
    undefine st.cells[c].refs;
    st.cells[c].holder[0] := false;
    st.cells[c].holder[1] := false;
    undefine st.cells[c].data;
  end;
  st.credits[0] := QUOTA;
  st.credits[1] := PARTNER_QUOTA;
  st.partner := UP;
  ResetSequencer(st);
  ResetReceiver(st);
  ClearTlp(st);
  ClearMerge(st);
end;

-- Crossbar

rule "crossbar sends a TLP to port 0"
  st.credits[0] > 0
==>
begin
  Accept(st, true, false);
end;

rule "crossbar sends a TLP to port 1"
  st.credits[1] > 0
==>
begin
  Accept(st, false, true);
end;

rule "crossbar sends a multicast TLP"
  st.credits[0] > 0 & st.credits[1] > 0
==>
begin
  Accept(st, true, true);
end;

-- Transmitter

rule "start a replayed TLP"
  CanStartReplay(st)
==>
begin
  StartReplayed(st);
end;

rule "start a new TLP"
  CanStartNew(st)
==>
begin
  StartNew(st);
end;

rule "finish the TLP in transmission"
  CanFinish(st)
==>
begin
  Finish(st);
end;

-- The timer runs only while something is unacknowledged, and the timeout
-- is left free to fire at any such moment.
rule "replay timer expires"
  CanTimeOut(st)
==>
begin
  StartReplay(st);
end;

rule "apply ACK or NAK"
  CanApply(st)
==>
begin
  Apply(st);
end;

-- Link

rule "TLP lost on the link"
  st.wire.valid
==>
begin
  ClearTlp(st);
end;

ruleset lost: boolean do

  rule "receiver takes a corrupted TLP"
    st.wire.valid
  ==>
  begin
    SendNak(st, lost);
    ClearTlp(st);
  end;

  rule "receiver takes a TLP"
    st.wire.valid
  ==>
  begin
    Receive(st, lost);
  end;

end;

-- Port 0 reset and flush

rule "port 0 reset"
  st.seqr.state = UP
==>
begin
  ResetPort(st);
end;

rule "flush the TLP in transmission"
  st.seqr.state = FLUSH & st.seqr.tx.active
==>
begin
  FlushTransmit(st);
end;

rule "flush the oldest ring entry"
  st.seqr.state = FLUSH & !st.seqr.tx.active & st.seqr.ack_seq != st.seqr.write_seq
==>
begin
  FlushEntry(st);
end;

rule "port 0 comes up"
  st.seqr.state = FLUSH & !st.seqr.tx.active & st.seqr.ack_seq = st.seqr.write_seq
==>
begin
  ResetSequencer(st);
end;

-- Port 1

ruleset c: CellId do
  rule "port 1 releases a TLP"
    st.cells[c].holder[1]
  ==>
  begin
    Release(st, 1, c);
  end;
end;

rule "port 1 reset"
  st.partner = UP
==>
begin
  st.partner := FLUSH;
end;

rule "port 1 comes up"
  st.partner = FLUSH & !PartnerHolds(st)
==>
begin
  st.partner := UP;
end;

-- Ownership
--
-- Every cell that port 0 holds must be named exactly once, by a ring
-- entry or by the TLP in transmission after its entry was freed.

function StoreConsistent(var s: System): boolean;
var
  named: array[CellId] of 0..RING_SIZE+1;
  held: array[PortId] of 0..CELL_COUNT;
  holders: 0..2;
  occupied: Flight;
begin
  for c: CellId do
    named[c] := 0;
  end;
  occupied := Distance(s.seqr.ack_seq, s.seqr.write_seq);
  for i: RingIndex do
    if (i + RING_SIZE - Slot(s.seqr.ack_seq)) % RING_SIZE < occupied then
      assert !isundefined(s.seqr.ring[i]) "ring entry lost before release";
    end;
    if !isundefined(s.seqr.ring[i]) then
      named[s.seqr.ring[i]] := named[s.seqr.ring[i]] + 1;
    end;
  end;
  if s.seqr.tx.active & WITHOUT != 1 then
    if s.seqr.tx.acked then
      named[s.seqr.tx.cell] := named[s.seqr.tx.cell] + 1;
    end;
  end;

  held[0] := 0;
  held[1] := 0;
  for c: CellId do
    holders := 0;
    for p: PortId do
      if s.cells[c].holder[p] then
        holders := holders + 1;
        held[p] := held[p] + 1;
        assert s.cells[c].used "free cell still held";
      end;
    end;
    assert named[c] = (s.cells[c].holder[0] ? 1 : 0) "held cell not named exactly once by port 0";
    if s.cells[c].used then
      assert s.cells[c].refs + 1 = holders "reference count does not match the holders";
    end;
  end;

  for p: PortId do
    assert s.credits[p] + held[p] = Quota(p) "credits and held cells do not add up to the quota";
  end;
  return true;
end;

invariant "store ownership" StoreConsistent(st);

invariant "a free cell for every TLP the crossbar may send"
  (st.credits[0] > 0 | st.credits[1] > 0) -> exists c: CellId do !st.cells[c].used end;

invariant "send pointer lies between the ack and write pointers"
  Distance(st.seqr.ack_seq, st.seqr.send_seq) <= Distance(st.seqr.ack_seq, st.seqr.write_seq);

-- Order
invariant "receiver expects no more than was sent"
  st.seqr.state = UP -> Distance(st.seqr.ack_seq, st.next_rcv) <= Unacked(st);

-- A variant is held to progress only where progress is what it breaks,
-- so that the others report the first broken rule.
invariant "traffic drains once the link stops losing messages"
  (WITHOUT != 0 & WITHOUT != 5) | Drains(st);

-- Corners that the run must reach
cover "ring holds as many TLPs as the quota allows"
  Distance(st.seqr.ack_seq, st.seqr.write_seq) = QUOTA;
cover "sequence number wrapped"
  st.seqr.ack_seq > st.seqr.write_seq;
cover "REPLAY_NUM about to roll over"
  st.seqr.replay_num = REPLAY_ROLL - 1;
cover "replayed TLP acknowledged while in transmission"
  st.seqr.tx.active & st.seqr.tx.replay & st.seqr.tx.acked;
cover "merged NAK waiting for the core"
  st.merge.valid & st.merge.nak;
cover "multicast cell held by both ports"
  exists c: CellId do st.cells[c].used & st.cells[c].refs = 1 end;
cover "port 1 flushes while port 0 sends"
  st.partner = FLUSH & st.seqr.tx.active;
cover "port 0 flushes while holding a multicast cell"
  st.seqr.state = FLUSH & exists c: CellId do st.cells[c].used & st.cells[c].refs = 1 end;
