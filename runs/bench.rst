Testbench and mutants on the RTL
================================

The self-checking testbench runs thirteen cases in twelve simulations on
the RTL through ``signoff run signoff/baikal_rpb.toml --only design,bench``,
since sign-off allows twelve runs and ``replay_timeout_tlp`` follows
``replay_timer`` in one of them. The first full
pass, at ``FIFO_DEPTH`` 8, stopped every run at power-on:

::

   BENCH FAIL at 22.332 ns: port 1: dllp_ready while dl_reset is high

``dllp_ready`` came straight from the hold logic, while ``dl_reset`` was
registered, so the DLLP input opened one port cycle before the link came up.
``dllp_ready`` is now a register that changes on the same edge as
``dl_reset``, and a DLLP is taken only while it is high.

The mutant check then stopped before its draw, because the bench failed on
the RTL as Yosys reads it:

::

   with no mutant on, run test=workload of baikal_rpb_tb does not pass on the
   RTL as Yosys reads it: BENCH FAIL at 51.180 ns: port 0: data of TLP id 3
   seq 0 beat 12 is 8dce9c7a..., expected c749ee2d...

Comparing the two simulations cycle by cycle showed the metadata writes of
bank 1 and bank 2 cells as zero in the Yosys view. ``cell_metadata`` wrote its
lane with a part-select at a variable offset on the left side, which Yosys
turns into a shift by a negative amount that reads back as zero. The lane is
now chosen with constant slices. The same fault would have reached the
synthesized netlist.

The first mutant draw left nine survivors, most of them in one sequencer
instance that only some cases reached. Every replay case now runs on all four
ports, and the bench adds the ignored-DLLP saturation, replays of cells held
over every bank and row, and a port reset against a TLP still in the enqueue
queue.

======================  ============  ============  =====================
Item                    Before        After         Bar
======================  ============  ============  =====================
bench runs passing      0 of 9        9 of 9        9 of 9
mutants, all modules    21 of 30      26 of 30      26 of 30
mutants, control        15 of 20      18 of 20      14 of 20
coverage, lines         not run       above 90%     90%
bench simulation time   4.8 s         10.3 s        40 s
======================  ============  ============  =====================

Four survivors of the all-module draw stay. Two change only a field of copy B
or a path that a one-cell TLP never takes, so no pin shows them. Two need a
port reset in the one core cycle between a one-cell TLP's enqueue and its move
into the ring, which the port reset sweep reaches on ports 1 to 3 but not on
port 0's clock phase.

The allocator change after the freeze ("Baikal-RPB design plan", section RTL
freeze) moved the draw to 25 of 30. Its two new survivors in
``cell_allocator`` show at no pin under the quota rule: ``taken_valid``
stuck at 1 rewrites only a free candidate's count and ready bit, and one OR
of the clear mask stuck at 0 leaves one free cell out of its bank's map,
where 257 spare cells remain. The port reset sweep was then made stronger.
The TLP in queue slot 1 also goes to a holder port whose transmit stays off
for the sweep, so a flush that reads slot 1 for slot 5 (survivor 21 of the
earlier draw, ``rel_seq[2]`` stuck at 0) frees a cell that the holder still
has to send, and the holder then sends another TLP's data out of order. Each
step of the sweep also starts where a core_clk edge falls 0.4 to 0.5 ns
after a pclkN edge, so one more cycle of delay moves the TLP by one core
cycle on every port, port 0 included.

======================  ============  ============  =====================
Item                    Before        After         Bar
======================  ============  ============  =====================
mutants, all modules    25 of 30      26 of 30      26 of 30
mutants, control        18 of 20      18 of 20      14 of 20
coverage, lines         100%          100%          90%
coverage, branches      100%          100%          90%
bench simulation time   not timed     20.3 s        40 s
======================  ============  ============  =====================

Four survivors stay. Their reasons, and those of the two survivors of the
control draw, are given below.

Survivors
---------

The copy-B survivor (mutant 14) was thought to clear a bit of a bank 2
cell's next pointer and to show only with about 380 cells held at once. We
tried that in the banks run. Ports 0 and 1 filled their quotas (256 and 255
cells) with transmit off, so that no read broke the allocator's turn among
the banks and every bank was in use up to about row 170. Each port was then
sent, acknowledged and filled again while the other held its cells, so that
new entries above row 127 went into words that still held the other port's
entries. The case passed on the RTL but caught nothing new, and it was taken
out again.

=====================  =================  ===================  ==========
Item                   sign-2             With the trial case  Bar
=====================  =================  ===================  ==========
mutants, all modules   26 of 30           26 of 30             26 of 30
mutants, control       18 of 20           18 of 20             14 of 20
coverage, lines        984 of 984         984 of 984           90%
coverage, branches     441 of 441         441 of 441           90%
banks run              2,581 cycles       6,662 cycles
bench simulation time  14.6 s             17.3 s               40 s
=====================  =================  ===================  ==========

The trial column is a run of the lock, design, bench, coverage and mutant
checks on the committed RTL with the case in the bench. Simulation time is
the sum of the walltimes in the ten run logs. The banks run went from 0.42
to 0.88 s, and the rest of the difference is load on the machine. The
committed bench, run again alone at the end, took 14.4 s.

The mutated netlist of the trial run shows why the case could not help. The
check names the net ``u_meta_a1.wr_mask[42]``, but after synthesis bits 42
to 62 of that mask are one net (the lane 2 enable of the second macro), and
the stuck value is placed on bit 56 of the ``wmask_in`` pin of
``u_meta_b1``. A write of a bank 0 or bank 1 entry into that macro then also
writes bit 14 of the bank 2 entry in the same word with 0. That is bit 4 of
the byte count, not the next pointer. A fault in the next pointer needs no
case of its own. With a copy of the register-file model that holds bit 42
at 1 instead, the committed bench fails in workload, quota, metadata and
port_reset, each time with a wrong TLP or wrong data on a port.

======  =======  ==================  ===============================================
Mutant  Draw     Place               Change
======  =======  ==================  ===============================================
3       all      ``cell_allocator``  ``taken_valid`` high in every cycle out of reset
14      all      ``u_meta_b1``       bit 56 of ``wmask_in`` stuck at 1
25      all      ``u_sequencer1``    ``cur_sent`` set when a one-cell TLP starts
31      all      ``cell_allocator``  row 29 of bank 2 cleared from the map as well
99      control  ``u_sequencer0``    ``nxt_known`` stuck at 0
109     control  ``u_sequencer2``    the link watched for a one-cell descriptor too
======  =======  ==================  ===============================================

Mutant 3. In a cycle without an allocation, the allocator writes the
reference count of the cell it would have allocated, and ``cell_metadata``
clears that cell's ready bit. That cell is always a valid candidate, because
the write bank is chosen only among banks with one, and under the quota rule
a bank other than the read bank always has one. A free cell is never read or
dropped, and when it is allocated its count and ready bit are written again
before anything uses them.

Mutant 14. Copy B is read only by the free walk, which uses the next pointer
(bits 9:0 of the entry) and gets the cell count of each job from the ring.
Bit 14 of a copy-B entry therefore reaches no pin.

Mutant 25. After a one-cell TLP whose head entry was not yet ready at its
read, ``cur_sent`` stays set until the next TLP starts. If the link of the
next TLP's head is published in that window, the sequencer takes it into
``cur_cell`` instead of setting ``nxt_known``, and at the next start it
waits for the copy-A read of the head. The link comes one cycle after the
entry is written, so that read always finds the entry ready and returns the
same pointer on the edge at which the read slot opens anyway, two cycles
after the grant. The next read is requested in the same cycle as before.

Mutant 31. The OR after row 28 in group 1 of bank 2 is stuck, so when the
candidate is found in rows 16 to 28 while row 29 is free, row 29 is cleared
from the map as well. It stays out until the next core reset. FREE_CELLS
counts allocations and frees, so it still reads right. Bank 2 then offers
255 cells, and the allocator needs the missing one only if bank 2 has 255
cells in use and neither other bank can take the write. The least such state
has one of them full and the other being read, which takes 255 + 256 + 1 =
512 cells in use, one more than the quota rule allows. In every other state
the write goes to another bank, and no pin shows which bank holds a cell. A
case that fills bank 2 to its last cell does not show it either, because the
allocator then writes to another bank.

Mutant 99. Without ``nxt_known`` the sequencer does not keep a pointer seen
on the link before its cell is read, and takes it from the copy-A read
instead. As for mutant 25, a link seen earlier means that the entry was
written at least one cycle before the read, so the pointer arrives on the
edge at which the read slot opens.

Mutant 109. The head of a one-cell TLP has no successor and stays held until
its TLP is released, and a replay descriptor is dropped on any ACK that
makes progress. The head of a valid one-cell descriptor is therefore never
the source of a link, and the extra watch never hits.

We also switched each change on alone in a copy of the RTL and of the
register-file model, and hashed every output at every edge of its clock. In
all ten runs of the committed bench the hash matched the unchanged RTL,
although each change altered the block's state in most runs:

======  ======================================  ==================
Mutant  Runs in which the change was active     Runs with a change
                                                at an output
======  ======================================  ==================
3       10 (256 to 14,864 cycles a run)         0
14      10 (1 to 836 writes a run)              0
25      8                                       0
31      9                                       0
99      8                                       0
109     8                                       0
======  ======================================  ==================

The same setup with bit 42 in place of bit 56 changed the outputs and failed
the four runs named above. The comparison covers these ten runs only. No
formal proof was run for any of the six, beyond the check's own, which
stopped undecided.

Stall and replay timer runs
---------------------------

Two runs cover the fix in 2e3e5e6. It keeps a port down through a core
reset until its nullify beat has been taken, and it stops the replay timer
at a timeout. Both runs work on all four ports, so that every sequencer
instance is reached. They were added in 264f9fd.

``stall_reset`` holds the third beat of a 32-cell TLP on every port with
``tx_ready`` low while ``core_rst_n`` is low for five cycles. Three one-cell
TLPs per port arrive 50 ns after ``xbar_stop_req`` falls, and ``tx_ready``
returns 100 ns later. The run checks that ``PORT_STATUS_N`` shows each port
down while its nullify beat waits and that ``FREE_CELLS`` does not move. The
crossbar must hold its full cell and TLP credits again 20 cycles after the
TLPs, and none of them may be sent once the link is back, where the next
TLP must have sequence number 0. The reference model takes a core reset as
over when ``xbar_stop_req`` falls, so the run marks the ports as resetting
until ``dl_reset`` falls, which lets the model accept the dropped TLPs.

``replay_timer`` sets ``REPLAY_TIMEOUT`` to 100 and sends no DLLP. In part
(a) transmit is off for 5 us with one TLP unacknowledged, and each port must
count one replay and no rollover. In part (b) the PHY holds ``tx_ready`` low
for 5 us after one TLP. The replays counted must stop within the first half
and equal the copies sent once the PHY is ready again, and the retrain
pulses must equal the rollovers. In part (c) the PHY is ready, and the
second and third timer replays must follow the one before by the same time
as the first replay follows the original, within 2.5 core cycles. Each sop
waits for a pclk edge, so two gaps can differ by up to two port cycles
(2.14 core cycles) on a correct block.

On the RTL of fd71d9f, the commit before the fix, the two runs stopped with
these lines.

::

   BENCH FAIL at 389.104 ns: stall_reset: PORT_STATUS bit 24 clear on ports
   0, 1, 2 and 3 while the nullify beat waited; FREE_CELLS went from 768 to
   756 with the 12 one-cell TLPs; crossbar held 124/124/124/124 cell and
   8/8/8/8 TLP credits with tx_ready low, expected 127 and 8; 3/3/3/3 of the
   one-cell TLPs sent after the link came back, the next TLP as seq 3/3/3/3

   BENCH FAIL at 10709.051 ns: replay_timer: (a) transmit off for 5 us with
   one TLP unacknowledged: 53/53/53/53 replays, 13/13/13/13 rollovers,
   13/13/13/13 retrain pulses and 0/0/0/0 TLPs started on ports 0-3,
   expected 1, 0, 0 and 0; (b) tx_ready low for 5 us after one TLP:
   53/53/53/53 replays (27/27/27/27 in the second half), 7/7/7/7 copies sent
   once tx_ready rose, 13/13/13/13 rollovers and 13/13/13/13 retrain pulses
   on ports 0-3; (c) sop to sop of the original and three timer replays
   106.3/99.9/99.9, 105.8/99.5/100.6, 106.7/100.3/99.2, 105.9/99.5/100.6
   core cycles on ports 0-3, expected equal within 2.5 cycles

The figures were the same on all four ports except the gaps of part (c).

======================================  ===================  ===============
Item, per port                          fd71d9f              2e3e5e6
======================================  ===================  ===============
port down while the nullify beat waits  no                   yes
``FREE_CELLS`` after the 12 TLPs        756                  768
cell credits held with tx_ready low     124 of 127           127 of 127
TLPs of the down window sent            3, as seq 0 to 2     none
part (a), replays and rollovers         53 and 13            1 and 0
part (b), replays, copies, rollovers    53, 7 and 13         7, 7 and 1
part (c), later sop gaps in cycles      99.2 to 100.6        105.2 to 106.7
part (c), first sop gap in cycles       105.8 to 106.7       105.8 to 106.7
======================================  ===================  ===============

On 2e3e5e6 with the bench of 264f9fd all 12 runs pass, 19 of 19 bench
items, with the figures of the other runs unchanged. ``stall_reset`` takes
465 core cycles and 0.05 s, and ``replay_timer`` 11,417 core cycles and
1.1 s, most of them in its two 5 us waits.

Only the design and bench checks of ``signoff run`` were run, once on each
RTL, with Verilator 5.046 and the default seed of each run. Only
``FIFO_DEPTH`` 6, the default, was simulated. The count of part (b) follows
the depth, which is why the run compares it with the copies sent rather
than with a fixed number. Coverage, the mutant draws and the gate-level
simulation were not run.

In the sign-off run of ``route-12`` (``sign-7``, on the RTL of 2e3e5e6 with
both runs in the bench), all 12 runs passed and the mutant draws caught 26
of 30 in all modules and 19 of 20 in the control logic. The draw is made
from the RTL, so its numbering moved with the new registers. Control mutant
109 of that draw, ``flush_done`` inverted in ``u_fifo1``'s clearing term,
is caught by ``stall_reset``. The survivors are mutants 3, 14, 25 and 31 of
the all-module draw and 99 of the control draw, with the changes and
reasons given under Survivors.

Replay timer against a long TLP
-------------------------------

The run ``replay_timeout_tlp`` checks that a TLP which is still going out at a
timeout does not restart the replay timer ("Baikal-RPB design plan",
Replay timer, and "Baikal-RPB interface", Transmit rules and Registers).
``REPLAY_TIMEOUT`` is 100 cycles (94.1 ns), the PHY is always ready, and no
DLLP is sent until the figures are in. Each port in turn is sent a 16-DW TLP
and, right behind it on the write channel, a 1024-DW TLP of 64 cells.

In the first case the port's enable is cleared, with the timer left on, as
soon as the first beat of the long TLP is on the pins. The write completes
64.9 ns after the short TLP was accepted, before the timeout. After 5 us
``PORT_COUNT_N[15:0]`` must have counted one replay start, REPLAY_NUM must
read 1, and no TLP may have started after the long one. The timeout starts a
replay that the disabled port cannot send, so the timer has to stay stopped.

In the second case the port stays enabled. The replay must begin with the
short TLP, after the eop of the long one, and the timer runs again from that
TLP. The run reads ``PORT_COUNT_N`` back to back, which places each replay
start within a window of about 9 core cycles. The second start must come at
least a timeout after the first and no later than a timeout after the sop of
the replayed short TLP, and REPLAY_NUM must then read 2.

The sign-off check allows twelve bench runs, so the new run shares a
simulation with ``replay_timer``. The entry
``+test=replay_timer+replay_timeout_tlp`` runs the two in turn with a drain
in between. The seed is taken from the first name, so ``replay_timer`` gets
the same stimulus as before and still takes 11,417 cycles with the same
figures. ``+test=replay_timeout_tlp`` also runs on its own.

On the RTL of 2bb80dd the run stopped with this line.

::

   BENCH FAIL at 34266.045 ns: replay_timeout_tlp: port disabled at the first
   beat of the 1024-DW TLP: 2/2/2/2 replay starts, REPLAY_NUM 2/2/2/2,
   0/0/0/0 rollovers, 0/0/0/0 retrain pulses and 0/0/0/0 TLPs started after
   it on ports 0-3 in 5 us, expected 1, 1, 0, 0 and 0

The timer was restarted when the long TLP had been read, although that TLP is
not one that the replay sends, and it timed out a second time with nothing
able to go out. The mend of the timer in ``port_sequencer`` (8a3ac2f) keeps
the timer from restarting after a timeout until the replay has begun. On
that RTL the run passes.

::

   replay_timeout_tlp: ports 0-3 disabled at the first beat of the 1024-DW
   TLP (CONTROL written 64.9/64.9/64.9/64.9 ns after the 16-DW TLP) counted
   one replay start each in 5 us, REPLAY_NUM 1, no TLP started
   replay_timeout_tlp: ports 0-3 enabled: replay of the 16-DW TLP
   1.0/1.0/1.0/1.0 ns after the eop of the 1024-DW TLP, second start 76.6 to
   85.1, 76.9 to 85.4, 75.6 to 84.1, 73.9 to 82.4 ns after its sop (timeout
   94.1 ns)

==============================================  ================  ===============
Item, per port                                  2bb80dd           8a3ac2f
==============================================  ================  ===============
port disabled, replay starts in 5 us            2                 1
port disabled, REPLAY_NUM                       2                 1
port disabled, TLPs started after the long one  0                 0
port enabled, replay sop after the long eop     1.0 ns            1.0 ns
port enabled, second start after replay sop     69.2 to 80.7 ns   73.9 to 85.4 ns
same at ``FIFO_DEPTH`` 12                       44.6 to 56.5 ns   51.0 to 62.6 ns
shared run, core cycles                         stops at 34.3 us  36,483
shared run, walltime                            2.3 s             2.1 s
==============================================  ================  ===============

On 8a3ac2f all 12 runs pass, 19 of 19 bench items, and the other runs
take the same cycles as before. The walltimes of the 12 runs add up to
about 10 s.

The second case passes on 2bb80dd as well, so only the first case tells the
two RTLs apart. On 2bb80dd the second start comes about 4.7 ns earlier,
one cell time, which is less than the read window. Both lie within the
bounds, because the plan counts a TLP as sent when its head cell is read for
the FIFO, and that read can be up to ``FIFO_DEPTH`` cells ahead of the pins.
The bench does not know the depth, so it cannot bound the start more closely.

Only the lock, design and bench checks of ``signoff run`` were run, once on
each RTL, with Verilator 5.046 and the default seeds. ``FIFO_DEPTH`` 12 was
simulated outside ``signoff run``, on a copy of the RTL with the default
depth changed, since the bench may not override parameters. It gave the same
verdicts and the same counts as depth 6. Seeds 2 to 5 of the new run alone
gave the same verdicts at depth 6 on both RTLs and at depth 12 on 8a3ac2f.
Coverage, the mutant draws and the gate-level simulation were not run.
