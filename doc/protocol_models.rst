Protocol models
===============

Two Murphi models check the replay protocol and the buffer pipeline of
Baikal-RPB. ``model/replay.m`` works at the level of TLPs and DLLPs, and
``model/pipeline.m`` steps the cell store one core cycle at a time. Both are
small enough that every reachable state is visited, and both keep ghost
state (who holds a cell, what a cell contains, which TLP came before a
reset) that exists only for the checks.

``make model`` builds each model with rumur, compiles the verifier with
``cc -O2 -mcx16 -pthread``, runs it on four threads and fails if the model
reports an error, misses one of its ``cover`` corners or runs past five
minutes. ``make model-variants`` runs each model again with one rule left
out (the constant ``WITHOUT``) and passes only if the model then stops with
the counterexample given below. Logs and traces go to ``build/model``.
Neither target runs in CI. The runs below used rumur 2025.02.02 from
Debian.

Replay model
------------

Port 0 runs the transmit side as "Baikal-RPB interface", section Transmit
rules, and "Baikal-RPB design plan", section Replay rules, give it. It keeps
a ring indexed by sequence number, the next sequence number to give, the
next to send and the oldest unacknowledged, a replay pointer, REPLAY_NUM
and the TLP in transmission. A transmission has a start and an end, so
ACKs, NAKs and timeouts can fall in between. DLLPs arrive through a merge
register that keeps the latest AckNak_Seq_Num and any NAK. The replay timer
is an event that may fire at any moment while something is unacknowledged.

The link carries one TLP at a time and may lose it or corrupt it. The
receiver is the data link layer of the link partner. It delivers a TLP only
at its expected sequence number, answers duplicates with an ACK, and sends
one NAK for a corrupted or missing TLP until the expected one arrives. Its
ACK or NAK carries the expected sequence number less one and may be lost
too.

The crossbar sends single-cell TLPs to port 0, to port 1 or to both
whenever it holds the credits. Port 1 does not run the protocol. It holds
its references and may drop any of them at any moment, which covers every
order in which its own ACKs and flushes could release cells, so the
multicast reference counts see everything a second sequencer could do.
Either port may be reset at any moment. Port 0 then loses its link (wire,
merge register and receiver), flushes the TLP in transmission and its ring
one TLP per step while the crossbar and port 1 go on, and comes up with
sequence number 0.

============================  ==============  ==========================
Item                          Model           Design
============================  ==============  ==========================
Ring entries per port         4               256
Sequence numbers              modulo 8        modulo 4096
Quota of port 0               3 cells         up to 256
Quota of port 1               1 cell          up to 256
Cells                         4               768
Cells per TLP                 1               1 to 128
REPLAY_NUM                    1 bit           2 bits
TLPs between core and link    2               FIFO contents and link
============================  ==============  ==========================

A quota of 3 is the smallest at which the ring can meet a live entry (more
than half the ring), and sequence numbers modulo 8 are the smallest that
keep the receiver's window apart from its duplicates with 4 entries.

===========  =================================================================
Check        How
===========  =================================================================
Ownership    A cell is freed only by its last reference, never twice, and
             never while a port holds it. Each cell that port 0 holds is named
             by exactly one ring entry or by the TLP in transmission. Credits
             plus held cells equal the quota in every state, so every credit
             comes back exactly once.
Data         A TLP carries a ticket, its place among the TLPs accepted for
             port 0 since the link came up. The receiver checks the ticket of
             every TLP it delivers, so a lost, repeated, reordered or wrong
             TLP fails. A reset takes the ticket off every TLP accepted before
             it.
Order        A DLLP that names neither an unacknowledged TLP nor the last
             acknowledged one, a TLP outside the receiver's window and a
             receiver ahead of the transmitter are errors, as is any other
             message that its state does not expect.
Progress     From every reachable state the model runs on without loss and
             without resets, in a fixed order of events with the timer firing
             only when nothing else can move. Within 64 events every accepted
             TLP must be delivered, acknowledged and released, and every
             credit returned. rumur's own liveness check did not finish in
             five minutes on a larger version of this model, so this bounded
             check replaces it.
Corners      The run must reach a ring at its quota, a wrapped sequence
             number, REPLAY_NUM about to roll over, a replayed TLP
             acknowledged while in transmission, a merged NAK, a multicast
             cell held by both ports, and resets of either port with shared
             cells.
===========  =================================================================

The model leaves out the core reset (which would only return it to its
start state), the enqueue queue and TLP credits, ring port contention, quota
changes and reclaim, the enable bits, the exact restart points of the timer
(any timeout is allowed), LCRC, TLPs of more than one cell, and the FIFO. At
most one TLP is on the link besides the one in transmission. Port 1's own
protocol is the same as port 0's and is not run twice.

Pipeline model
--------------

Each rule firing is one core cycle. Every unit reads the state at the start
of the cycle and writes its registers and macros at the end, so a read in
the cycle of a write sees the old value. The inputs of a cycle are chosen
freely within the rules: whether the crossbar starts a TLP (to port 0, port
1 or both, one or two cells, within the credits), which port the bank
arbiter grants (none stands for a full FIFO or a lost arbitration), for each
port an ACK that releases its oldest sent TLP, a replay that reads that TLP
again or a port reset, and which eligible bank the write takes.

The units follow "Baikal-RPB design plan", sections Units and pipeline,
Cell metadata and Cut-through rules:

* The write port allocates one cell per cycle from the bank candidates. When
  a cell's successor is allocated, the cell's pointer entry is written to
  both metadata copies and the link from the cell to its successor is
  published in the next cycle. The end entry of a last cell goes through the
  holding register and is written one cycle later.
* The allocator keeps the free map, the reference counts (count minus one)
  and one candidate per bank. A bank refreshes its candidate from the free
  map of the start of the cycle when its candidate is taken or missing. The
  write goes to a bank with a candidate other than the bank being read.
* A port reads a cell and its copy A entry in one grant. It uses the
  pointer if the entry was ready at the start of the cycle, and otherwise
  waits for the write port's link from that cell.
* The free walk drops one reference per cycle and reads the copy B pointer
  that addresses its next cell in the following cycle.
* A port reset leaves the port out of new masks, waits until no TLP for the
  port is being written, flushes its TLPs one per cycle to the free walk and
  then brings the port up.

==============================  ==============  ==============
Item                            Model           Design
==============================  ==============  ==============
Banks and cells per bank        3 and 2         3 and 256
Ports                           2               4
Quota of each port              2 (one bank)    up to 256
Credits of all ports together   3               511
Cells per TLP                   1 or 2          1 to 128
TLPs per port until release     3               256
==============================  ==============  ==============

The total of 3 is the quota rule at this size: two banks less one cell, so
that at least two banks always have a free cell.

===========  =================================================================
Check        How
===========  =================================================================
Ownership    No cell is allocated while in use, a reference is dropped only
             by a port that holds one, a cell is freed only by its last
             reference, every cell in use is held by a port, and each port's
             credits equal its held cells plus the cells still to come from
             the crossbar. At most 3 cells are in use.
Banks        The write always finds a candidate outside the bank read in the
             same cycle.
Data         Every read is of a cell in use that the reading port holds, and
             its contents (head cell and index) must be the cell that the walk
             expects, so a wrong next pointer fails at the next read. An entry
             read before it is written is undefined and fails. The free walk
             reads only ready entries, and the holding register never meets a
             pointer write.
Order        Each port reads its TLPs in the order they were enqueued and the
             cells of each in order. No TLP accepted before a port reset is
             read after it.
Progress     From every reachable state, with the crossbar stopped after the
             TLP in progress, every read granted and every TLP acknowledged as
             soon as it is read, the store must be empty within 40 cycles.
Corners      The run must reach two entries due at a TLP end, a pointer taken
             from the link, a multicast cell read by both ports, the free walk
             beside a write, a replay read beside a write, a port down while a
             TLP for it is written, and the credit total at its limit.
===========  =================================================================

The model leaves out the ring and its enqueue queue, the FIFO and the port
clocks, configuration and quota changes, the core reset, replays of any TLP
but the oldest, the split of each metadata copy into two macros, and the
release of a TLP acknowledged while it is being read (releases here come in
order). The write port's progress is a link held for one cycle rather than
the last two cells. A credit returned by the free walk may be spent by the
crossbar in the next cycle, one cycle earlier than the pins allow, which
makes the bank check stricter.

Decisions
---------

The models had to settle these points, and the specification should carry
those that it does not yet. The runs named in points 2, 5 and 11 were
one-off edits of the models and are not part of ``make``.

1. A TLP counts as unacknowledged from the start of its first
   transmission. A receiver cannot acknowledge it earlier, so the choice is
   not visible at the pins.
2. A NAK or a timeout during a replay starts it again from the oldest
   unacknowledged TLP once the TLP in transmission ends, as Replay rules in
   the design plan say. The other reading of Transmit rules was also run, in
   which the replay goes on after the TLP in transmission, and it passed
   too (500,496 states). The interface should still name one.
3. A NAK or a timeout with nothing unacknowledged starts no replay and
   leaves REPLAY_NUM alone.
4. When an ACK covers the TLP in transmission, its ring entry is free at
   once, and the TLP is released from the sequencer's own copy of its
   descriptor when its transmission ends. Later TLPs covered by the same
   ACK are released at once. Keeping the entry instead fails (R-1). Holding
   back the later releases until the transmission ends should avoid R-1 as
   well, because the ring then never holds more TLPs than the port has
   credits. It returns credits later than the Release rule says, and the
   model did not run it.
5. The merge register ORs NAKs into the latest AckNak_Seq_Num. A register
   that keeps only the latest DLLP, so that an ACK can overwrite a NAK, also
   passed (472,720 states), because the timer recovers. The rule is kept
   for speed.
6. A DLLP taken before a port reset is dropped with the link (R-4).
7. A TLP accepted in the core cycle in which a port reset takes effect still
   goes to that port, and the flush releases it after its last cell (P-3).
8. Pointer entries are written in the cycle that allocates the successor,
   and the end entry of a last cell always goes through the holding
   register. The cycle after a TLP end holds no cell or a head cell, so the
   holding register never meets a pointer write.
9. A port reads the copy A entry in the grant of its cell. If the entry is
   not ready then, the link from that cell always comes later, so no second
   copy A read is needed and nothing is missed.
10. A freed cell is in the free map from the next cycle and can be allocated
    two cycles after it was freed, since the candidates are registered.
    "Baikal-RPB interface", section Requests that meet, says from the next
    cycle. The model holds with the later time, because the credit of a
    freed cell cannot come back as a new cell any sooner.
11. With port quotas of 2 and no total at all (up to four cells, two
    banks), a run found no bank conflict either (1,052,480 states, 180 s,
    without the progress check). The total of 511 therefore keeps one cell
    of margin.

Counterexamples
---------------

Each case comes from a run of ``make model-variants`` and is a testbench
case. Traces are in ``build/model/NAME-N.log``. With four threads the
search order varies, so a rerun can print another trace with the same
failing check.

R-1. Ring entry kept until its transmission ends
   ``replay`` with ``WITHOUT`` 1 stops with "enqueue meets a live ring
   entry".
   Port 0 holds TLPs 0, 1 and 2 unacknowledged. The timer expires and TLP 0
   is being sent again with ``tx_replay`` high when an ACK naming 2
   arrives. TLPs 1 and 2 are released and their credits return, and the
   crossbar sends two TLPs, which get sequence numbers 3 and 4. Sequence 4
   has the ring index of sequence 0, which is still in transmission. In the
   design this takes a quota above 128. Testbench case: quota 256 on one
   port, 256 single-cell TLPs sent and not acknowledged, ``tx_ready`` held
   low in the middle of the replayed TLP 0, an ACK naming 255, 255 new
   single-cell TLPs, then ``tx_ready`` high again. TLP 0 must end with its
   own data and LCRC, and the new TLPs must follow as 256 onwards with
   their own data.

R-2. Release while the TLP is being sent
   ``replay`` with ``WITHOUT`` 2 stops with "cell dropped during its
   transmission".
   A single TLP is sent and not acknowledged, the timer replays it, and its
   ACK arrives while the replay is in transmission. Released at the ACK, its
   cell and credit are free while its beats are still being read.
   In the design the port's FIFO holds a copy of every cell read for it, so
   the hazard lies in the cells still in the store. Testbench case: a 12-cell TLP, ``tx_ready`` low after the replay's
   ``sop`` beat, the ACK, and a new TLP as soon as a credit returns. No cell
   credit of the port may return while ``tx_ready`` stays low, because at
   most ``FIFO_DEPTH`` of the cells can have left the store, and the
   replayed beats and LCRC must match the first transmission.

R-3. Replay without the skip
   ``replay`` with ``WITHOUT`` 3 stops with "replay outside the
   unacknowledged TLPs".
   TLPs 0 and 1 are sent, the timer starts a replay, and an ACK naming 0 is
   applied before the replay resends TLP 0. Without the skip the replay
   starts from the released TLP 0. Testbench case: ``REPLAY_TIMEOUT`` 16,
   the ACK for TLP 0 held back until just after the timeout and then
   presented while ``tx_ready`` is low. The replay must send TLP 1 alone,
   and no beat of TLP 0 may follow with ``tx_replay`` high.

R-4. Merge register kept through a port reset
   ``replay`` with ``WITHOUT`` 4 stops with "DLLP names neither an
   unacknowledged TLP nor the last acknowledged one".
   A TLP is sent and its ACK is taken by the port, and the port is reset
   before the core applies it. After the port comes up the old ACK is
   applied. In the trace it names nothing, so the design would ignore it and
   count it in ``PORT_COUNT_N``. Once the new TLP 0 has been sent, the same
   DLLP would acknowledge it unseen, and the TLP would be released without
   ever being delivered. Testbench case: an ACK presented in the last port
   cycle before ``pclkN_rst_n`` falls, then after ``portN_dl_reset`` falls a
   new TLP with no ACK. It must be replayed after the timeout, its credit
   must not return, and the count of ignored DLLPs must not change.

R-5. No replay timer
   ``replay`` with ``WITHOUT`` 5 fails its progress check.
   One TLP is sent and lost on the link, and nothing follows it. Testbench
   case: one TLP and no DLLP. It must be sent again with ``tx_replay`` high
   after ``REPLAY_TIMEOUT`` core cycles.

P-1. No quota rule
   ``pipeline`` with ``WITHOUT`` 1 (port quotas of 3, no total, and no
   port events to keep the search short) stops with "write finds no free
   cell outside the read bank".
   Two banks fill with four cells, the third holds the fifth, which a port
   is reading, and the sixth arrives in that cycle. Its only free cell is
   in the read bank, so the write takes the bank and the read waits. In the
   design, with quotas adding up to 768, this repeats for every write of a
   burst and the port reading that bank runs dry (design review finding S1).
   Testbench case: a quota write that makes the sum 512 is refused, and
   with quotas adding up to 511 and the store at its fullest the ports keep
   ``port_beats_permille`` at 1000 (bench run ``banks``).

P-2. No readiness check
   ``pipeline`` with ``WITHOUT`` 2 stops with "read of undefined value".
   A two-cell TLP goes to an idle port. The head cell is read in the cycle
   that allocates the second cell, which is also the cycle that writes the
   head's entry, so copy A returns the old entry. With the rule the port
   takes the pointer from the write port's link a cycle later (design
   review finding R2). Testbench case: 32-DW TLPs back to back to an idle
   port, then the same behind a full FIFO so that the head read falls in
   other cycles. Every cell's data and LCRC must be right (bench run
   ``metadata``).

P-3. Flush that does not wait for the TLP being written
   ``pipeline`` with ``WITHOUT`` 3 stops with "TLP accepted before a port
   reset is sent after it".
   A single-cell TLP for a port is accepted in the cycle in which that
   port's reset takes effect, and its cell is written and enqueued in the
   next cycle. A flush that does not wait finds nothing, the port comes up,
   and the TLP goes out after the reset. Testbench case: a TLP for port N
   presented in each of the cycles around the arrival of port N's reset in
   ``core_clk``. After ``portN_dl_reset`` falls no beat of that TLP may
   appear, and its credits must return (bench run ``port_reset``).

Last run
--------

Both models pass as written. The figures are from one run of ``make model``
and ``make model-variants`` on four threads, which took 4 min 13 s in all
with the ten verifiers built from scratch (about 20 s each).

===========================  ==========  ============  =========
Run                          States      Rules fired   Time
===========================  ==========  ============  =========
``replay``                   500,496     4,138,304     26 s
``pipeline``                 172,944     1,633,464     38 s
``replay`` without rule 1    29,984      176,335       below 1 s
``replay`` without rule 2    1,228       3,966         below 1 s
``replay`` without rule 3    2,553       10,138        below 1 s
``replay`` without rule 4    1,144       3,425         below 1 s
``replay`` without rule 5    38          56            below 1 s
``pipeline`` without rule 1  23,982      36,594        1 s
``pipeline`` without rule 2  658         1,060         below 1 s
``pipeline`` without rule 3  120         183           below 1 s
===========================  ==========  ============  =========

A variant stops at its first error, so its state count depends on the
search order and changes from run to run.
