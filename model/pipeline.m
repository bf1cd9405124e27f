-- Buffer pipeline of Baikal-RPB, one rule per core cycle

const
  BANKS: 3;
  ROWS: 2;
  CELLS: 6;
  MAX_CELLS: 2;
  QUOTA: 2;
  QUEUE: 3;
  JOBS: 4;
  DRAIN_CYCLES: 40;

  -- Cells that all ports together may hold credits for, the analogue of
  -- 511 of 768. With two banks less one cell in use, at least two banks
  -- have a free cell.
  LIMIT: 3;

  -- Rule left out to show why it is needed (0 keeps every rule)
  --   1  quota rule: LIMIT is not enforced, only port quotas of 3
  --   2  readiness: a next pointer is taken from copy A even if its entry
  --      is written in the same cycle
  --   3  flush order: a port reset flushes without waiting for the TLP
  --      being written
  WITHOUT: 0;

type
  Bank: 0..BANKS-1;
  Row: 0..ROWS-1;
  CellId: 0..CELLS-1;
  PortId: 0..1;
  Action: enum { IDLE, ACKED, REPLAY, RESET };
  Length: 1..MAX_CELLS;
  Index: 0..MAX_CELLS-1;
  Spent: 0..CELLS;

  Entry: record
    next: CellId;
    last: boolean;
  end;

  -- refs is the reference count minus one
  Cell: record
    used: boolean;
    refs: 0..1;
    holder: array[PortId] of boolean;
    head: CellId;
    index: Index;
    entry: Entry;
    ready: boolean;
  end;

  Candidate: record
    valid: boolean;
    row: Row;
  end;

  Tlp: record
    head: CellId;
    length: Length;
  end;

  -- cell is the next cell to read. While it is unknown, from is the cell
  -- whose successor the walk waits for. stale marks a TLP accepted before
  -- its port was last reset.
  Walk: record
    active: boolean;
    replay: boolean;
    stale: boolean;
    tlp: Tlp;
    index: Index;
    cell: CellId;
    from: CellId;
  end;

  Sequencer: record
    down: boolean;
    queue: array[0..QUEUE-1] of Tlp;
    stale: array[0..QUEUE-1] of boolean;
    queued: 0..QUEUE;
    walk: Walk;
    sent: array[0..QUEUE-1] of Tlp;
    unacked: 0..QUEUE;
    spent: Spent;
  end;

  Job: record
    port: PortId;
    tlp: Tlp;
  end;

  FreeWalk: record
    jobs: array[0..JOBS-1] of Job;
    count: 0..JOBS;
    active: boolean;
    port: PortId;
    cell: CellId;
    left: 0..MAX_CELLS;
  end;

  -- Input register, TLP being written, link published for one cycle and
  -- the holding register for the end entry of a last cell
  Writer: record
    input: boolean;
    first: boolean;
    mask: 1..3;
    length: Length;
    head: CellId;
    index: Index;
    prev: CellId;
    link: boolean;
    link_from: CellId;
    link_to: CellId;
    hold: boolean;
    hold_cell: CellId;
    stale: array[PortId] of boolean;
  end;

  -- Every unit reads the state at the start of a cycle and writes it at
  -- the end, as registers and SRAMs do. Cell contents (head and index),
  -- holder flags and stale marks are ghost state for the checks.
  System: record
    cells: array[CellId] of Cell;
    cand: array[Bank] of Candidate;
    seqr: array[PortId] of Sequencer;
    fw: FreeWalk;
    wr: Writer;
  end;

var
  st: System;

-- Helpers

function CellOf(b: Bank; r: Row): CellId;
begin
  return b * ROWS + r;
end;

function BankOf(c: CellId): Bank;
begin
  return c / ROWS;
end;

function InMask(m: 1..3; p: PortId): boolean;
begin
  return (m / (p + 1)) % 2 = 1;
end;

-- start 1..6 encodes mask 1..3 and length 1..2
function StartMask(start: 1..6): 1..3;
begin
  return (start + 1) / 2;
end;

function StartLength(start: 1..6): Length;
begin
  return 2 - start % 2;
end;

function TotalSpent(var s: System): 0..2*CELLS;
begin
  return s.seqr[0].spent + s.seqr[1].spent;
end;

function PortQuota(): Spent;
begin
  return (WITHOUT = 1) ? 3 : QUOTA;
end;

-- A port that is down is left out of the mask. A TLP left with no port is
-- not stored, which the model treats as no TLP at all.
function UpMask(var s: System; start: 1..6): 0..3;
var
  mask: 0..3;
begin
  mask := 0;
  for p: PortId do
    if InMask(StartMask(start), p) & !s.seqr[p].down then
      mask := mask + p + 1;
    end;
  end;
  return mask;
end;

-- The crossbar starts a TLP only with a credit for every cell on every
-- port of its mask.
function CanStart(var s: System; start: 0..6): boolean;
var
  need: 0..2*MAX_CELLS;
begin
  if start = 0 then
    return true;
  end;
  if s.wr.input & !(s.wr.index + 1 = s.wr.length) then
    return false;
  end;
  if UpMask(s, start) = 0 then
    return false;
  end;
  need := 0;
  for p: PortId do
    if InMask(StartMask(start), p) & !s.seqr[p].down then
      if s.seqr[p].spent + StartLength(start) > PortQuota() then
        return false;
      end;
      need := need + StartLength(start);
    end;
  end;
  return WITHOUT = 1 | TotalSpent(s) + need <= LIMIT;
end;

function Requests(var s: System; p: PortId): boolean;
begin
  return s.seqr[p].walk.active & !isundefined(s.seqr[p].walk.cell);
end;

-- The TLP being written, or the one in the input register, is for port p
function Writing(var s: System; p: PortId): boolean;
begin
  return s.wr.input & InMask(s.wr.mask, p);
end;

-- An acknowledged TLP is released only when it is not being read again
function ActionLegal(var s: System; p: PortId; a: Action): boolean;
begin
  -- The stall without the quota rule needs no port events, and leaving
  -- them out keeps that search short.
  if WITHOUT = 1 & a != IDLE then
    return false;
  end;
  switch a
  case IDLE:
    return true;
  case ACKED:
    return !s.seqr[p].down & s.seqr[p].unacked > 0
           & !(s.seqr[p].walk.active & s.seqr[p].walk.replay);
  case REPLAY:
    return !s.seqr[p].down & s.seqr[p].unacked > 0 & !s.seqr[p].walk.active;
  case RESET:
    return !s.seqr[p].down;
  end;
end;

-- grant 2 means that no port reads in this cycle
function ReadBank(var s: System; grant: 0..2): 0..BANKS;
begin
  if grant = 2 then
    return BANKS;
  end;
  return BankOf(s.seqr[grant].walk.cell);
end;

function Eligible(var s: System; b: Bank; read_bank: 0..BANKS): boolean;
begin
  return s.cand[b].valid & b != read_bank;
end;

function AnyEligible(var s: System; read_bank: 0..BANKS): boolean;
begin
  return exists b: Bank do Eligible(s, b, read_bank) end;
end;

-- A bank choice is legal if it is eligible. If no bank is, the read bank
-- is chosen and the cycle reports it. With no write, only bank 0 stands
-- for the cycle, so that each cycle is explored once.
function BankLegal(var s: System; grant: 0..2; bank: Bank): boolean;
var
  read_bank: 0..BANKS;
begin
  if !s.wr.input then
    return bank = 0;
  end;
  read_bank := ReadBank(s, grant);
  if AnyEligible(s, read_bank) then
    return Eligible(s, bank, read_bank);
  end;
  return bank = read_bank;
end;

-- Store

procedure Drop(var s: System; p: PortId; c: CellId);
begin
  assert s.cells[c].used "reference dropped on a free cell";
  assert s.cells[c].holder[p] "reference dropped by a port that holds none";
  s.cells[c].holder[p] := false;
  assert s.seqr[p].spent > 0 "credit returned twice";
  s.seqr[p].spent := s.seqr[p].spent - 1;
  if s.cells[c].refs = 0 then
    for q: PortId do
      assert !s.cells[c].holder[q] "cell freed while another port holds it";
    end;
    s.cells[c].used := false;
    undefine s.cells[c].refs;
    undefine s.cells[c].head;
    undefine s.cells[c].index;
    undefine s.cells[c].entry;
    s.cells[c].ready := false;
  else
    s.cells[c].refs := s.cells[c].refs - 1;
  end;
end;

procedure PushJob(var s: System; p: PortId; t: Tlp);
begin
  assert s.fw.count < JOBS "free walk queue overflow";
  s.fw.jobs[s.fw.count].port := p;
  s.fw.jobs[s.fw.count].tlp := t;
  s.fw.count := s.fw.count + 1;
end;

procedure PopJob(var s: System);
begin
  for i := 0 to JOBS - 2 do
    s.fw.jobs[i] := s.fw.jobs[i + 1];
  end;
  undefine s.fw.jobs[JOBS - 1];
  s.fw.count := s.fw.count - 1;
end;

procedure Enqueue(var s: System; p: PortId; t: Tlp; stale: boolean);
begin
  assert s.seqr[p].queued < QUEUE "enqueue queue overflow";
  s.seqr[p].queue[s.seqr[p].queued] := t;
  s.seqr[p].stale[s.seqr[p].queued] := stale;
  s.seqr[p].queued := s.seqr[p].queued + 1;
end;

procedure PopQueue(var s: System; p: PortId);
begin
  alias q: s.seqr[p] do
    for i := 0 to QUEUE - 2 do
      q.queue[i] := q.queue[i + 1];
      if isundefined(q.stale[i + 1]) then
        undefine q.stale[i];
      else
        q.stale[i] := q.stale[i + 1];
      end;
    end;
    undefine q.queue[QUEUE - 1];
    undefine q.stale[QUEUE - 1];
    q.queued := q.queued - 1;
  end;
end;

procedure StartWalk(var s: System; p: PortId);
begin
  alias q: s.seqr[p] do
    q.walk.active := true;
    q.walk.replay := false;
    q.walk.stale := q.stale[0];
    q.walk.tlp := q.queue[0];
    q.walk.index := 0;
    q.walk.cell := q.queue[0].head;
    undefine q.walk.from;
  end;
  PopQueue(s, p);
end;

-- A replay reads the oldest unacknowledged TLP again and leaves it there
procedure StartReplay(var s: System; p: PortId);
begin
  alias q: s.seqr[p] do
    q.walk.active := true;
    q.walk.replay := true;
    q.walk.stale := false;
    q.walk.tlp := q.sent[0];
    q.walk.index := 0;
    q.walk.cell := q.sent[0].head;
    undefine q.walk.from;
  end;
end;

procedure EndWalk(var s: System; p: PortId);
begin
  alias q: s.seqr[p] do
    if !q.walk.replay then
      assert q.unacked < QUEUE "too many unacknowledged TLPs";
      q.sent[q.unacked] := q.walk.tlp;
      q.unacked := q.unacked + 1;
    end;
    q.walk.active := false;
    undefine q.walk.replay;
    undefine q.walk.stale;
    undefine q.walk.tlp;
    undefine q.walk.index;
    undefine q.walk.cell;
    undefine q.walk.from;
  end;
end;

procedure Release(var s: System; p: PortId);
begin
  alias q: s.seqr[p] do
    PushJob(s, p, q.sent[0]);
    for i := 0 to QUEUE - 2 do
      q.sent[i] := q.sent[i + 1];
    end;
    undefine q.sent[QUEUE - 1];
    q.unacked := q.unacked - 1;
  end;
end;

-- One core cycle
--
-- Reads of the cell array, the free map and the metadata use `now`, the
-- state at the start of the cycle. Every write goes to `s`.

procedure Cycle(var s: System; start: 0..6; grant: 0..2;
                action0: Action; action1: Action; bank: Bank);
var
  now: System;
  read_bank: 0..BANKS;
  read_ok: boolean;
  alloc: boolean;
  cell: CellId;
  taken: array[Bank] of boolean;
  meta_write: boolean;
  next: CellId;
  done: boolean;
  tlp: Tlp;
  action: Action;
begin
  now := s;

  -- Bank arbiter and write bank
  read_bank := ReadBank(now, grant);
  read_ok := grant != 2;
  alloc := now.wr.input;
  for b: Bank do
    taken[b] := false;
  end;
  if alloc then
    assert now.cand[bank].valid "write finds no free cell";
    -- The plan lets the write take the read bank and the read retry. The
    -- quota rule is meant to make that unreachable, so it is an error here.
    assert bank != read_bank "write finds no free cell outside the read bank";
    taken[bank] := true;
    cell := CellOf(bank, now.cand[bank].row);
  end;

  -- Cell read and copy A read of the same entry
  if read_ok then
    alias q: s.seqr[grant] do
      alias w: now.seqr[grant].walk do
        assert now.cells[w.cell].used "read of a free cell";
        assert now.cells[w.cell].holder[grant] "read of a cell the port does not hold";
        assert now.cells[w.cell].head = w.tlp.head & now.cells[w.cell].index = w.index
          "read returns another cell than the TLP's next";
        assert !w.stale "TLP accepted before a port reset is sent after it";
        if w.index + 1 = w.tlp.length then
          EndWalk(s, grant);
        else
          q.walk.index := w.index + 1;
          if now.cells[w.cell].ready | WITHOUT = 2 then
            q.walk.cell := now.cells[w.cell].entry.next;
          elsif now.wr.link & now.wr.link_from = w.cell then
            q.walk.cell := now.wr.link_to;
          else
            undefine q.walk.cell;
            q.walk.from := w.cell;
          end;
        end;
      end;
    end;
  end;

  -- A walk that missed its next pointer at the read takes it from the
  -- write port's link, which always comes later
  for p: PortId do
    alias w: now.seqr[p].walk do
      if w.active & isundefined(w.cell) then
        if now.wr.link & now.wr.link_from = w.from then
          s.seqr[p].walk.cell := now.wr.link_to;
          undefine s.seqr[p].walk.from;
        end;
      end;
    end;
  end;

  -- Write port: cell data, metadata, link and enqueue
  s.wr.link := false;
  undefine s.wr.link_from;
  undefine s.wr.link_to;
  meta_write := false;
  if alloc then
    assert !now.cells[cell].used "cell allocated twice";
    s.cells[cell].used := true;
    s.cells[cell].ready := false;
    undefine s.cells[cell].entry;
    s.cells[cell].index := now.wr.index;
    s.cells[cell].refs := (InMask(now.wr.mask, 0) & InMask(now.wr.mask, 1)) ? 1 : 0;
    if now.wr.first then
      s.cells[cell].head := cell;
      s.wr.head := cell;
    else
      s.cells[cell].head := now.wr.head;
    end;
    for p: PortId do
      s.cells[cell].holder[p] := InMask(now.wr.mask, p);
    end;

    if now.wr.first then
      tlp.head := cell;
      tlp.length := now.wr.length;
      for p: PortId do
        if InMask(now.wr.mask, p) then
          Enqueue(s, p, tlp, now.wr.stale[p]);
        end;
      end;
    else
      meta_write := true;
      s.cells[now.wr.prev].entry.next := cell;
      s.cells[now.wr.prev].entry.last := false;
      s.cells[now.wr.prev].ready := true;
      s.wr.link := true;
      s.wr.link_from := now.wr.prev;
      s.wr.link_to := cell;
    end;
    s.wr.prev := cell;
  end;

  -- Holding register: the end entry of a last cell is written one cycle late
  if now.wr.hold then
    assert !meta_write "two metadata writes in one cycle";
    assert now.cells[now.wr.hold_cell].used "end entry written to a free cell";
    s.cells[now.wr.hold_cell].entry.last := true;
    undefine s.cells[now.wr.hold_cell].entry.next;
    s.cells[now.wr.hold_cell].ready := true;
  end;
  s.wr.hold := false;
  undefine s.wr.hold_cell;
  if alloc & now.wr.index + 1 = now.wr.length then
    s.wr.hold := true;
    s.wr.hold_cell := cell;
  end;

  -- Free walk: one cell per cycle, next pointer from copy B
  if now.fw.active | now.fw.count > 0 then
    if !now.fw.active then
      s.fw.active := true;
      s.fw.port := now.fw.jobs[0].port;
      s.fw.cell := now.fw.jobs[0].tlp.head;
      s.fw.left := now.fw.jobs[0].tlp.length;
      PopJob(s);
    end;
    alias f: s.fw do
      if f.left > 1 then
        assert now.cells[f.cell].ready "free walk reads an entry before it is written";
        next := now.cells[f.cell].entry.next;
      end;
      Drop(s, f.port, f.cell);
      f.left := f.left - 1;
      if f.left = 0 then
        f.active := false;
        undefine f.port;
        undefine f.cell;
        undefine f.left;
      else
        f.cell := next;
      end;
    end;
  end;

  -- Port events: ACK, replay and reset
  for p: PortId do
    action := (p = 0) ? action0 : action1;
    switch action
    case ACKED:
      Release(s, p);
    case REPLAY:
      StartReplay(s, p);
    case RESET:
      s.seqr[p].down := true;
      if s.seqr[p].walk.active then
        EndWalk(s, p);
      end;
    else
    end;
  end;

  -- Flush of a port that is down, one TLP per cycle, once no TLP for it is
  -- still being written. The port comes up when nothing is left.
  for p: PortId do
    if now.seqr[p].down & (!Writing(now, p) | WITHOUT = 3) then
      if now.seqr[p].unacked > 0 then
        Release(s, p);
      elsif now.seqr[p].queued > 0 then
        PushJob(s, p, now.seqr[p].queue[0]);
        PopQueue(s, p);
      else
        s.seqr[p].down := false;
      end;
    end;
  end;

  -- A TLP enqueued or a walk ended in this cycle lets the next walk
  -- request in the following cycle
  for p: PortId do
    if !s.seqr[p].down & !s.seqr[p].walk.active & s.seqr[p].queued > 0 then
      StartWalk(s, p);
    end;
  end;

  -- Candidates from the free map of the start of the cycle
  for b: Bank do
    if taken[b] | !now.cand[b].valid then
      s.cand[b].valid := false;
      undefine s.cand[b].row;
      for r: Row do
        if !s.cand[b].valid & !now.cells[CellOf(b, r)].used
           & !(now.cand[b].valid & now.cand[b].row = r) then
          s.cand[b].valid := true;
          s.cand[b].row := r;
        end;
      end;
    end;
  end;

  -- Crossbar: the next cell of the TLP, or a new TLP, into the input register
  done := !alloc | now.wr.index + 1 = now.wr.length;
  if alloc & !done then
    s.wr.first := false;
    s.wr.index := now.wr.index + 1;
  elsif start != 0 then
    s.wr.input := true;
    s.wr.first := true;
    s.wr.mask := UpMask(now, start);
    s.wr.length := StartLength(start);
    s.wr.index := 0;
    undefine s.wr.head;
    undefine s.wr.prev;
    for p: PortId do
      undefine s.wr.stale[p];
      if InMask(s.wr.mask, p) then
        s.seqr[p].spent := s.seqr[p].spent + s.wr.length;
        s.wr.stale[p] := false;
      end;
    end;
  else
    s.wr.input := false;
    undefine s.wr.first;
    undefine s.wr.mask;
    undefine s.wr.length;
    undefine s.wr.index;
    undefine s.wr.head;
    undefine s.wr.prev;
    undefine s.wr.stale;
  end;

  -- Ghost marks of a port reset: the TLPs it queued and the one in the
  -- input register belong to the time before the reset
  for p: PortId do
    if ((p = 0) ? action0 : action1) = RESET then
      for i := 0 to QUEUE - 1 do
        if i < s.seqr[p].queued then
          s.seqr[p].stale[i] := true;
        end;
      end;
      if s.wr.input & InMask(s.wr.mask, p) then
        s.wr.stale[p] := true;
      end;
    end;
  end;
end;

-- Progress
--
-- From the current state the crossbar stops after the TLP in progress,
-- every FIFO has room and every TLP is acknowledged as soon as it is sent.
-- The store must then empty within DRAIN_CYCLES cycles.

function Empty(var s: System): boolean;
begin
  return !s.wr.input & !s.wr.hold & !s.fw.active & s.fw.count = 0
         & (forall p: PortId do
              !s.seqr[p].down & !s.seqr[p].walk.active & s.seqr[p].queued = 0
              & s.seqr[p].unacked = 0 & s.seqr[p].spent = 0
            end)
         & (forall x: CellId do !s.cells[x].used end);
end;

function Drains(var s: System): boolean;
var
  t: System;
  grant: 0..2;
  bank: Bank;
begin
  t := s;
  for cycle := 1 to DRAIN_CYCLES do
    if Empty(t) then
      return true;
    end;
    grant := 2;
    if Requests(t, 0) then
      grant := 0;
    elsif Requests(t, 1) then
      grant := 1;
    end;
    bank := 0;
    while bank < BANKS - 1 & !BankLegal(t, grant, bank) do
      bank := bank + 1;
    end;
    Cycle(t, 0, grant, ActionLegal(t, 0, ACKED) ? ACKED : IDLE,
          ActionLegal(t, 1, ACKED) ? ACKED : IDLE, bank);
  end;
  return Empty(t);
end;

startstate "reset"
begin
  for x: CellId do
    st.cells[x].used := false;
    undefine st.cells[x].refs;
    st.cells[x].holder[0] := false;
    st.cells[x].holder[1] := false;
    undefine st.cells[x].head;
    undefine st.cells[x].index;
    undefine st.cells[x].entry;
    st.cells[x].ready := false;
  end;
  for b: Bank do
    st.cand[b].valid := true;
    st.cand[b].row := 0;
  end;
  for p: PortId do
    undefine st.seqr[p].queue;
    undefine st.seqr[p].stale;
    st.seqr[p].queued := 0;
    st.seqr[p].down := false;
    st.seqr[p].walk.active := false;
    undefine st.seqr[p].walk.replay;
    undefine st.seqr[p].walk.tlp;
    undefine st.seqr[p].walk.index;
    undefine st.seqr[p].walk.cell;
    undefine st.seqr[p].walk.from;
    undefine st.seqr[p].sent;
    st.seqr[p].unacked := 0;
    st.seqr[p].spent := 0;
  end;
  undefine st.fw;
  st.fw.count := 0;
  st.fw.active := false;
  undefine st.wr;
  st.wr.input := false;
  st.wr.link := false;
  st.wr.hold := false;
end;

-- The grant stands for any arbiter and any FIFO state: a port that is
-- not granted either has no room or lost the arbitration.
ruleset start: 0..6; grant: 0..2; action0: Action; action1: Action; bank: Bank do
  rule "cycle"
    (grant = 2 | Requests(st, grant))
    & ActionLegal(st, 0, action0) & ActionLegal(st, 1, action1)
    & CanStart(st, start) & BankLegal(st, grant, bank)
  ==>
  begin
    Cycle(st, start, grant, action0, action1, bank);
  end;
end;

-- Ownership: every used cell is held by the ports of its TLP until the
-- free walk drops them, and credits match the references plus the cells
-- still to come from the crossbar.

function Owned(var s: System): boolean;
var
  held: array[PortId] of Spent;
  used: 0..CELLS;
begin
  used := 0;
  for p: PortId do
    held[p] := 0;
  end;
  for x: CellId do
    if s.cells[x].used then
      used := used + 1;
      assert exists p: PortId do s.cells[x].holder[p] end "used cell held by no port";
    end;
    for p: PortId do
      if s.cells[x].holder[p] then
        held[p] := held[p] + 1;
      end;
    end;
  end;
  for p: PortId do
    if s.wr.input & InMask(s.wr.mask, p) then
      held[p] := held[p] + s.wr.length - s.wr.index;
    end;
    assert held[p] = s.seqr[p].spent "credits do not match the cells held";
  end;
  if WITHOUT != 1 then
    assert used <= LIMIT "more cells in use than the quota rule allows";
  end;
  return true;
end;

invariant "ownership" Owned(st);

-- Only the model as written is held to progress, so that a variant
-- reports the first broken rule rather than a failed drain.
invariant "traffic drains" WITHOUT != 0 | Drains(st);

-- Corners that the run must reach
cover "two entries due at a TLP end"
  st.wr.hold & st.wr.link;
cover "next pointer taken from the write port"
  exists p: PortId do
    st.seqr[p].walk.active & !isundefined(st.seqr[p].walk.from)
    & st.wr.link & st.wr.link_from = st.seqr[p].walk.from
  end;
cover "multicast cell read by both ports"
  exists x: CellId do st.cells[x].used & st.cells[x].refs = 1 end;
cover "free walk and write port in one cycle"
  st.fw.active & st.wr.input;
cover "replay read while the write port writes"
  exists p: PortId do st.seqr[p].walk.active & st.seqr[p].walk.replay end & st.wr.input;
cover "port down while a TLP for it is still written"
  exists p: PortId do st.seqr[p].down & Writing(st, p) & !st.wr.first end;
cover "port down while the other port holds a multicast cell"
  exists p: PortId do st.seqr[p].down end
  & exists x: CellId do st.cells[x].used & st.cells[x].refs = 1 end;
cover "limit reached"
  st.seqr[0].spent + st.seqr[1].spent = LIMIT;
