Baikal-RPB design plan
======================

Baikal-RPB is the transmit buffer and replay engine of one switch station.
The crossbar writes each TLP once, as linked 64-byte cells, into a 48 KB cell
store, and four x4 ports read it out, send it again on a NAK or a replay
timeout, and release it when their link partner acknowledges it. A multicast
TLP is stored once and read once per destination port, so a replay is a
second read of the store and never a copy. The pins, packet formats,
registers and outside rules are given in "Baikal-RPB interface" and are not
repeated here. This plan says how the block meets them.

Data flow
---------

A TLP enters on the west edge, one 512-bit cell per ``core_clk`` cycle. The
write port takes a free cell from the allocator for every cell, writes it into
one of three banks, records its successor in the cell metadata, and enqueues
the TLP to the sequencer of every port in its destination mask. Each sequencer
gives the TLP its sequence number and keeps its descriptor (head cell and
length) in a replay ring addressed by that number. When the port's FIFO has
room, the sequencer walks the TLP's cells through the metadata and reads them,
one cell per core cycle for the whole block, into the port's transmit FIFO.
The FIFO crosses into ``pclkN``, where the port splits each cell into four
16-byte beats, adds the LCRC and drives the PHY.

ACK and NAK DLLPs come back on the east edge and cross into ``core_clk``. An
ACK lets the sequencer release the TLPs it covers. The free walk then follows
each released TLP's cells, drops the port's reference on each, frees a cell
when its last reference goes, and returns one cell credit of that port for
every cell.

Units and pipeline
------------------

=====================  =====  ==============================================
Unit                   Clock  Job
=====================  =====  ==============================================
``write_port``         core   Input register, cell requests, bank and
                              metadata writes, enqueue to each port in the
                              mask that is up, progress of the TLP being
                              written. Configuration packets go to
                              ``config_regs``.
``cell_allocator``     core   768-bit free map, 2-bit reference counts, one
                              free candidate per bank, write bank choice.
``bank_arbiter``       core   One read per cycle among the sequencers (round
                              robin), SRAM addresses, read mux chain, read
                              data register.
``cell_metadata``      core   Copies A and B, readiness, holding register.
``port_sequencer`` x4  core   Sequence numbers, enqueue queue, replay ring,
                              transmit walk, ACK and NAK, replay timer,
                              REPLAY_NUM, release, flush.
``free_walk``          core   Release jobs, one cell per cycle via copy B.
``config_regs``        core   Registers, credit counters and messages,
                              completions.
``tx_fifo`` x4         both   ``FIFO_DEPTH`` whole-cell entries, Gray
                              pointers, reset handshakes.
``tx_port`` x4         pclkN  Beat and output registers, LCRC, nullify beat,
                              DLLP input, ACK/NAK crossing, data link reset.
=====================  =====  ==============================================

Only the wrappers (``sram_256x256``, ``sram_256x32``, ``sram_128x64_2p``,
``clock_gate``, ``sync_cell`` and ``reset_sync``) instantiate kit cells and
macros.

Cut-through pipeline
~~~~~~~~~~~~~~~~~~~~

With no contention, a cell moves as below. Edges are counted from the core
edge that accepts it.

====  =====  ===============================================================
Edge  Clock  Step
====  =====  ===============================================================
0     core   Cell captured in the ``write_port`` input register.
1     core   Cell allocated, both macros of the bank written, TLP enqueued.
2     core   Sequencer request, arbitration, read address into the bank.
3     core   Read data through the AND-OR chain into the read data register.
4     core   FIFO entry written, write pointer advanced.
5, 6  port   Write pointer through the two-stage synchronizer.
7     port   Beat mux into the beat register.
8     port   Output register, first 16 bytes on ``portN_tx_data``.
====  =====  ===============================================================

The bound is 12 cycles, so four stages are spare. If timing forces a stage,
it goes on the write bus out of the west strip, on the read bus from the read
data register to the FIFO storage in the east region, or into the
synchronizer as a third flop. Each costs one of the four.

Memories and address maps
-------------------------

Cell store
~~~~~~~~~~

The store holds 768 cells in three banks. A bank is a pair of
``fakeram7_256x256`` macros written and read together, the low macro holding
bits 255:0 of the cell and the high macro bits 511:256. A cell is named by
its index ``{bank[1:0], row[7:0]}``, bank 0 to 2 and row 0 to 255, and the
same 10-bit index is used by the free map, the metadata and every pointer.

The allocator keeps one free candidate per bank from a find-first over that
bank's 256 bits of the free map. In every cycle the bank arbiter grants at
most one read, and the write goes to a bank other than the read's, chosen in
turn among those with a free candidate. A cell leaves the free map when it
becomes its bank's candidate: the one-hot mask of the row found is
registered along with the candidate and cleared from the map in the next
cycle, in which it also masks the find-first. The find-first therefore starts
from registers, without decoding a row number, and a taken cell, being the
candidate, has left the map already. The free walk drops one reference
per cycle, and the allocator reads the cell's count over two cycles: the
cell's group of sixteen counts is registered, then one count is picked, with
the counts written by the two drops ahead forwarded. The count is written
back, or the cell freed, in the cycle after that, and the port's credit goes
back to the crossbar in the same cycle. A freed cell can be allocated from
the third cycle after it is freed ("Baikal-RPB interface", section Requests
that meet).

Cell metadata
~~~~~~~~~~~~~

Every cell has a 21-bit metadata entry:

===========  ================================
Bits         Field
===========  ================================
``[9:0]``    Next cell index
``[15:10]``  Byte count of the cell minus one
``[16]``     End of TLP
``[20:17]``  Spare, written 0
===========  ================================

There are two copies. Copy A is read by the transmit walks and copy B by the
free walk, and the write port writes both with the same entry in the same
cycle. Each copy is two ``fakeregfile_128x64`` macros. An entry lives in
macro ``row[7]``, word ``row[6:0]``, lane ``bank``, where lane b is bits
``[21b+20:21b]`` of the 64-bit word and is written through the write mask.
For example cell ``{2, 8'h85}`` is lane 2 of word 5 in the second macro of
each copy.

An entry falls due when its cell's successor is allocated or its TLP ends.
At the end of a TLP of two or more cells, two entries fall due in one cycle
and may need the same macro. The second then goes into a one-entry holding
register and is written in the next cycle. One entry is enough because the
cycle after such a pair can add at most one more entry, so the backlog never
exceeds one.

Readiness is kept per entry as a 768-bit map. A bit is set by the edge that
writes the entry and cleared when the cell is allocated. A reader may use an
entry only when its bit was already set in the cycle of the read, because a
macro read in the cycle of a write to the same word returns the old entry.

Replay ring
~~~~~~~~~~~

Each port has one ``fakeram7_256x32`` ring, a single-port macro indexed by
``seq[7:0]``:

===========  ================
Bits         Field
===========  ================
``[9:0]``    Head cell index
``[20:10]``  TLP length in DW
``[31:21]``  Spare, written 0
===========  ================

A port never holds more than 256 TLPs, because each one holds at least one of
the port's cell credits and a quota is at most 256. Ring reads (transmit
start, replay, release and flush) go first. Enqueue writes wait in an 8-entry
enqueue queue, and a sequencer that reaches a TLP still in that queue takes
the descriptor from there. The sequencer also keeps its own copy of the
descriptor of the TLP it is reading, so a ring entry is not needed once its
TLP is acknowledged and its release read is done.

Credits
-------

The crossbar sends only with credits in hand. There are three kinds. Cell
and TLP credits come back on the credit channel (see "Baikal-RPB interface",
section Credit channel), and the configuration credit with each completion.

====================  =====  ====================  ==========================
Kind                  Count  Spent on each         Returned
====================  =====  ====================  ==========================
Cell credit, port N   quota  cell sent to port N   when the cell drops port N
TLP credit, port N    8      TLP sent to port N    when it leaves the enqueue
                                                   queue for the ring
Configuration credit  1      configuration packet  with the completion
====================  =====  ====================  ==========================

While it waits for a message slot, the block adds up returns of one kind and
port, so one message can carry many credits. Waiting kinds and ports are
served in turn, one message per cycle.

Issued credits and quotas
~~~~~~~~~~~~~~~~~~~~~~~~~

The block counts the cell credits issued to each port. A credit counts from
the cycle it is sent until it is held back or reclaimed, and one spent on a
stored cell stays issued while the cell holds that port's reference. The
quota rules keep every quota at or below 256 and their sum at or below 511.
A quota write that breaks either is refused with an error completion.

When a cell drops port N's reference, the credit goes back to the crossbar
unless port N has more credits issued than its quota, in which case it is
held back and port N's count falls by one. When port N has fewer credits
issued than its quota and all ports together have fewer than 511, the block
issues new credits to port N. A raised quota is therefore granted as credits
come back, and a lowered quota takes effect through held-back returns.

The total of 511 matters for the banks. A cell in use holds at least one
issued credit, so at most 511 cells are in use and at least 257 are free.
One bank holds only 256 cells, so at least two banks have a free cell at
every moment, and the write always finds a bank other than the one being
read. If the quotas could add up to 768, every free cell could sit in one
bank, and reads of that bank would then stall for as long as writes went
on.

Reclaim
~~~~~~~

A port that is idle sends nothing back, so held-back returns alone would
never move quota away from it. A quota write that leaves port N's issued
credits above its new quota therefore sends a reclaim request for port N,
unless one is outstanding already. The crossbar answers once with the number
of unspent port-N credits it gave up, and the block takes that number off
port N's count. If the answer leaves port N still above its quota, the rest
comes through held-back returns. An answer that arrives while
``xbar_stop_req`` is high is ignored, and the outstanding flag is cleared by
a core reset.

Starting credits after a core reset
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

``xbar_stop_req`` is high in reset and stays high until ``xbar_stop_ack`` has
been seen high with the core out of reset. The block then sends the starting
values with ``xbar_credit_init`` high, in this order: cell credits of ports 0
to 3 (each port's quota, 127 after reset), TLP credits of ports 0 to 3 (8
each) and the configuration credit (1). "Baikal-RPB interface" (Credit
channel, Starting values) gives the cycles. The issued cell credits of each port start
at its quota. Because the values replace the crossbar's counters, credits
that it held before the reset can never add to new ones.

Cut-through rules
-----------------

A sequencer may start a TLP once its head cell is written, which happens at the
edge that allocates the cell (edge 1 of the pipeline). To read the next cell it
needs a next pointer. It takes it from metadata copy A only if that entry's
readiness bit was set at least one cycle earlier. Otherwise it takes it from
the write port's progress, which gives the last two cells allocated to the TLP
being written, in order. A sequencer that has caught up with the write port
waits for the next cell.

The holding register matters here. At the end of a TLP, the last entry may
fall due in the same cycle as the one before it and be written a cycle
later. Its readiness bit stays clear until then, so a sequencer that reaches
it in that cycle takes the pointer from the write port or waits, and never
reads the old entry. The free walk follows the same rule on copy B.

Replay rules
------------

The ports follow the data link layer as described in "Design of General
Peripheral Interface Using Serial Link" (section II.2 on the data link layer
and section III.3 on retransmission and its replay buffer addressed by
sequence number) and in "A H/W & S/W Co-Design and Functional
Co-Verification for PCI Express Controller" (section 2, and section 3 under
the handling of received ACK and NAK DLLPs and timer management). The second
runs its replay timer in firmware, while ours is in hardware, one per port.

Each sequencer keeps the next sequence number to give, the next to send, and
the last acknowledged (4095 after a reset, so the first TLP is 0). A TLP
counts as sent from the cycle its head cell is read for the FIFO, and is
unacknowledged from then until an ACK or NAK covers it.

ACK and NAK
  A DLLP with AckNak_Seq_Num n, where n is an unacknowledged TLP,
  acknowledges every TLP up to n. This is progress, which sets REPLAY_NUM to
  0 and restarts the timer, or stops it when nothing is left. A DLLP whose n
  is the last acknowledged TLP makes no progress. Any other n is ignored and
  counted in ``PORT_COUNT_N``. A NAK, once applied, also asks for a replay.

Replay timer
  The timer counts core cycles while the port has unacknowledged TLPs and
  ``CONTROL[8]`` is set. It restarts when the last cell of a TLP is read for
  the FIFO and the timer is not running, and on progress. When it reaches
  ``REPLAY_TIMEOUT`` a replay starts and the timer stops, so it runs again
  from the first TLP that the replay sends.

REPLAY_NUM
  Every replay start adds one to the 2-bit REPLAY_NUM. The replay that takes
  it from 3 to 0 is a rollover. It still runs, and it also pulses
  ``portN_retrain`` for one port cycle and counts in ``PORT_COUNT_N``. A
  replay request with nothing unacknowledged is not started and not counted.

Replay order
  The sequencer first finishes reading the TLP it is sending. It then sends
  every unacknowledged TLP again, oldest first, with its own sequence number
  and ``tx_replay`` high, and only then goes on with new TLPs. Note that TLPs
  whose cells are already in the FIFO go out ahead of the replay, because a
  FIFO entry cannot be taken back.

Skip and finish
  A TLP acknowledged during a replay before it is read again is skipped. One
  that is being read when its ACK arrives is finished. A NAK during a replay
  starts it again from the oldest unacknowledged TLP once the TLP being read
  is finished.

Release
  A TLP is released when it is acknowledged and the sequencer is not reading
  it. The TLPs that an ACK covers are released oldest first, one ring read
  each, and each read hands the free walk a job (port, head cell, cell
  count). The TLP being read when its ACK arrives is released from the
  sequencer's own copy of its descriptor after its last cell is read. The
  free walk takes one cell per cycle, so a TLP of 5 cells frees its cells
  and returns 5 credits over 5 cycles.

A port whose enable bit in ``CONTROL`` is 0 starts no TLP, new or replayed,
and finishes the one it is reading.

Resets
------

Every flop with a reset value resets synchronously, because no ASAP7 scan flop
has an asynchronous reset. Each reset pin goes through ``reset_sync``, two
flops in its own clock. The synchronizer output is set by the second edge after
the pin falls, so the logic holds its reset values from the third edge on. This
is why every reset pin must stay low for three cycles. Release takes two edges
the same way. In the tables below, an edge marked + counts from the step
above it in that clock. All counts are planned and assume that the other
domain's clock runs.

Core reset alone
~~~~~~~~~~~~~~~~

The store, the rings and every credit counter are lost, so every link must go
down and start again from sequence 0.

=====  ===========  ==========================================================
Clock  Edge         Step
=====  ===========  ==========================================================
core   1, 2         ``core_rst_n`` through ``reset_sync``.
core   3            Core logic at reset values, ``xbar_stop_req`` high, cells
                    discarded. The FIFO write pointers keep their values. A
                    core-down level goes to each port.
pclkN  1, 2         Core-down through ``sync_cell``.
pclkN  3            The port stops reading its FIFO, ``dllp_ready`` low, read
                    pointer 0, port side of the ACK/NAK handshake cleared. A
                    TLP in transmission gets its nullify beat once the beat
                    on the pins is taken.
pclkN  3, or later  At 3, or at the edge that takes the nullify beat:
                    ``portN_dl_reset`` high.
pclkN  +1           A read-side-clear level goes to the core. It never rises
                    while a nullify beat waits for the PHY.
core   +1, +2       Read-side clear through ``sync_cell``.
core   +3           Once the core is out of reset (third edge after the pin
                    rises) and the read side is clear, the FIFO write pointer
                    is cleared.
core   +1 to +7     The cleared pointer settles for seven cycles, then a
                    release level goes to the port.
pclkN  +1 to +3     Release through ``sync_cell``, then ``portN_dl_reset``
                    falls and ``dllp_ready`` rises.
=====  ===========  ==========================================================

Meanwhile the credit channel restarts as described under Credits.

The nullify beat carries zero data, ``dw`` 3, ``eop`` and ``nullify`` high,
and the inverse of the LCRC over every beat of the TLP including itself.
A port that is still down when TLPs arrive is treated as in a port reset: it
is left out of their masks and its credits go back at once.

The reset moves the write pointer to 0 in one step, which can change several
Gray bits at once. The read side therefore ignores its copy of the write
pointer from core-down until the release, by which time the copy has settled.

Port reset alone
~~~~~~~~~~~~~~~~

The port's own logic resets at once, without waiting for the core. The core
then flushes every TLP of that port and only then lets the port come up.

=====  ===========  ==========================================================
Clock  Edge         Step
=====  ===========  ==========================================================
pclkN  1, 2         ``portN_rst_n`` through ``reset_sync``.
pclkN  3            ``tx_valid`` low without ending the TLP,
                    ``portN_dl_reset`` high, ``dllp_ready`` low, read pointer
                    0. The port is held, and a port-down level goes to the
                    core.
core   1, 2         Port-down through ``sync_cell``.
core   3            New TLPs leave the port out of their masks and its credits
                    go back at once. The sequencer stops filling the FIFO and
                    clears its side of the ACK/NAK handshake.
core   then         After the TLP being written ends, the flush hands every
                    queued, unacknowledged or in-transmission TLP to the free
                    walk, one ring read per TLP.
core   +1           Sequencer pointers and FIFO write pointer at 0.
pclkN  then         Once its own reset has ended and the core has
                    acknowledged it, the port's down request falls.
core   +1, +2       Down request low through ``sync_cell``.
core   +1           Release level to the port.
pclkN  +1 to +3     Release through ``sync_cell``. The port leaves the held
                    state, ``portN_dl_reset`` falls, ``dllp_ready`` rises,
                    and the next TLP has sequence 0.
=====  ===========  ==========================================================

For an empty port the flush takes a few cycles, and the port comes up about
24 ns after the pin falls, or about 10 ns after it rises, whichever is
later. The worst flush, a 128-cell TLP still being written followed by 256
cells of the port, takes about 400 core cycles.

Holding the read pointer and the port until the release matters. The core
sees the port down two or three core cycles late, and may write cells into
the FIFO in that time. Because the write pointer is cleared only after the
flush and the read side waits for the release, none of those cells is sent
on the new link. The quota is not granted again, and the port's credits come
back only as the flush releases its cells.

Throughput and rate bounds
--------------------------

The store writes one cell and reads one cell in every core cycle, and each
port sends one 16-byte beat per port cycle.

For TLPs of whole cells the four ports need 4 cells per 4 ns, against 1.0625
reads per ns. The arbiter may therefore lose at most one read slot in 17.
Writes never take a read slot, because the write goes to another bank.

A TLP that ends in a partial cell costs a whole read and a whole free-walk
step for fewer beats. Four ports busy with 272-byte TLPs (5 cells, 17 beats)
would need 1.18 reads per ns, so each port reaches at most
1.0625 x 17 / 20 = 903 permille. In general, with all four ports busy, each
port reaches ``1.0625 * beats / (4 * cells)`` of full rate, and the bench
holds it to at least that.

A FIFO entry holds one cell whatever the TLP's length, so TLPs shorter than
a cell also run below full rate. The same formula gives 266 permille for
one-beat TLPs with four ports busy. A port alone is bounded by its refill
loop instead: ``FIFO_DEPTH`` one-beat TLPs last 8 ns at depth 8, while the
loop through both pointer crossings, the arbiter and the read takes about
10 ns (planned).

Sizes and margins
-----------------

Cell count
~~~~~~~~~~

The planned column is the estimate the outline was first sized with. The
measured column is the synthesized netlist of run ``route-5`` (the RTL of
commit 2d7ebfa at ``FIFO_DEPTH`` 6), counted per module from the synthesis
statistics. Synthesis keeps the boundary of every unit above 1,000 cells, so
``write_port`` and ``free_walk`` are merged into the top level.

==========================================  =================  ===============
Unit                                        Cells (planned)    Cells (route-5)
==========================================  =================  ===============
``tx_fifo`` x4 (entries, beat mux)          31,600 at depth 8  25,014 at depth 6
``clock_gate``, one per FIFO entry          in ``tx_fifo``     24
``cell_allocator``                          7,000              21,591
``tx_port`` x4                              6,200              14,115
``port_sequencer`` x4                       3,200              14,833
``config_regs``, credits and completions    2,000 with         5,146
                                            ``write_port``
``bank_arbiter`` and read data register     2,000              1,937
``cell_metadata``                           1,700 with         6,089
                                            ``free_walk`` and
                                            synchronizers
``sync_cell`` and ``reset_sync``            in the row above   281
Top level (``write_port``, ``free_walk``)   in the rows above  1,743
SRAM macros                                 not counted        14
Total                                       about 53,700       90,787
Flops in the total                          about 23,000       22,463
==========================================  =================  ===============

The 90,787 cells are 90,773 standard cells and the 14 macros. Two things
raise every unit. Every flop of the kit has only a QN output, so many
registers cost an inverter as well (6,793 inverters in the netlist), and
synthesis buffers long nets (7,289 buffers), most of which global placement
takes out again. Unit by unit:

- ``tx_fifo`` is below its estimate because ``FIFO_DEPTH`` is 6, not 8. One
  entry of one port costs about 1,040 cells (549 flops, its share of the
  beat mux in OA22 and OA222 cells, and buffers), near the 990 planned.
- ``cell_allocator`` is three times its estimate. Its state alone is 3,072
  flops: the 768-bit free map, the 768 two-bit reference counts and, since
  the change after the freeze, a registered 256-bit clear mask per bank.
  Every count has a three-way write select, a drop reads its group of
  sixteen counts through a 48-to-1 mux, and each bank has two find-firsts
  over 256 bits, one for the row number and one for the one-hot mask. The
  change after the freeze added 638 cells (90,149 in the netlist of
  ``route-4``), and no other RTL changed between the two.
- ``tx_port`` is more than twice its estimate. The LCRC takes a whole
  128-bit beat per cycle, and each of its 32 next-state bits is the parity
  of a fixed subset of 128 bits, into which the running state and the beat
  (shifted into place when it is the last) are folded. That takes most of
  the 5,387 XOR and XNOR cells of the four ports. Each port also holds 434
  flops.
- ``port_sequencer`` is 4.6 times its estimate. Each port keeps five 12-bit
  sequence pointers and compares them modulo 4096 on every ACK, NAK and
  queue lookup, searches its 8-entry enqueue queue of 21-bit descriptors by
  sequence number, and runs a 16-bit replay timer, with 434 flops in all.
- ``config_regs`` alone is 2.6 times the estimate for it and ``write_port``
  together. Each port has 9-bit quota and issued-credit counters with the
  adders of the quota rules, accumulators for returns of each kind, a
  three-step grant of new credits and 32 bits of saturating counters for
  ``PORT_COUNT_N``.
- ``bank_arbiter`` is at its estimate: 517 flops, nearly all of them the
  read data register, 544 inverters and one AO222 per bit for the read
  mux. Note that synthesis merged the three AND-OR stages into that one
  cell per bit, so the netlist has no stage beside each bank as the
  floorplan below assumes.
- ``cell_metadata`` is 3.6 times the estimate for it, ``free_walk`` and the
  synchronizers together. The 768-bit readiness map takes 768 flops, a set
  and a clear decoder per bank and a 768-to-1 mux for the lookup, and the
  write side steers 64-bit data and mask words into two macros.
- The top level holds 637 flops (594 in ``write_port``, whose 512-bit input
  register is among them, and 43 in ``free_walk``) and 628 inverters, and
  little logic besides.

The first synthesis counted 119,806 cells at depth 8 (run record "First
synthesis and FIFO depth"), where each FIFO entry cost about 7,500 cells over
the four ports, with the beat mux mapped to NAND2 cells and inverters rather
than the OA22 and OA222 cells of later netlists. No allowed depth comes near
the planned 50,000 cells, so ``FIFO_DEPTH`` is 6, the smallest value at which
a port holds full rate. Below 6 a port cannot hold full rate, because about
three entries are in flight around the refill loop and the arbiter can delay a
port by up to three more cycles. The size check of the sign-off run on
``route-5`` counts 83,478 cells with buffers and ties left out, against its
bar of 150,000.

Layout changes the count again. We count the final database of ``route-5``
by instance name, with taps and fillers left out:

=========================================  ========
Cells                                      Count
=========================================  ========
Synthesized netlist                        90,787
Synthesis buffers and ties removed         -7,223
Repair buffers                             +7,762
Hold buffers                               +6,625
Port buffers                               +1,461
Clock tree cells and SRAM clock feeds      +1,104
Tie cells, one per load                    +72
Final database                             100,588
=========================================  ========

Timing-driven global placement removes 7,207 of the synthesis buffers and
puts in its own (named ``place``), and repair after placement and at global
route adds more (``wire``, ``load_slew``, ``rebuffer``). The hold buffers
(``hold``) come from hold repair after the tree (6,261) and at global route.
The scan swap replaces 22,325 flops by scan flops one for one, so it changes
area but not the count, and the 138 synchronizer flops stay as they are.
The final database holds 100,574 standard cells and the 14 macros. Two
thirds of the new cells carry no unit prefix. The allocator, for example,
ends at 21,275 cells (its 1,844 synthesis buffers out, 1,478 repair buffers
and 50 hold buffers in), while the top level, which holds 6,360 of the hold
buffers, every port buffer and the clock trees, grows from 1,743 to 13,039
cells.

Outline
~~~~~~~

Utilization is counted after the scan-flop swap. Standard cells then take
about 11,100 um2 (23,000 ``SDFHx1`` at 0.3645 um2 and 30,000 gates at about
0.09 um2). The macros take 19,286 um2:

======================  =====  ============  ==========
Macro                   Count  Size (um)     Area (um2)
======================  =====  ============  ==========
``fakeram7_256x256``    6      33.25 x 84.0  2,793 each
``fakeregfile_128x64``  4      8.36 x 33.6   281 each
``fakeram7_256x32``     4      8.36 x 42.0   351 each
======================  =====  ============  ==========

At 52% the core would be about 58,400 um2, which at 1.8 to 1 is about 324 um
wide and 180 um tall. The floorplan stage recomputes the outline from the
synthesized netlist, counting every flop as ``SDFHx1``: with the netlist of
the first placement (25,968 flops, 71,809 other cells) the core is
354.5 x 198.7 um at 52.0%. The two bank macros stacked take 168 um of that
height, and the band between them is a placement blockage.

Read bandwidth and latency
~~~~~~~~~~~~~~~~~~~~~~~~~~

Whole-cell traffic uses 16 of every 17 read slots, as shown above. The
uncontended cut-through path takes 8 of the 12 allowed cycles. Counting
4 core cycles, up to one port cycle of phase and 4 port cycles, the planned
worst case is about 8,800 ps against 12,000 ps.

Timing budget
~~~~~~~~~~~~~

The budget is at SS, 0.63 V, 100 C with 5% OCV. The fakeram views are
typical only, so they are derated by 10%: clock to read data 218 ps becomes
240 ps, and setup and hold 50 ps become 55 ps. Every figure here is an
estimate until the first placed timing run.

=======================================  =====  ===============================
Path                                     Clock  Estimate (ps)
=======================================  =====  ===============================
Free walk: copy-B read, select, address  core   240 + 70 + 40 + 55 + 28 = 433
SRAM read, bank mux, read data register  core   240 + 60 + 50 + 25 + 28 = 403
Write bus to the farthest SRAM (170 um)  core   50 + 130 + 55 + 28 = 263
Sequencer request to SRAM address        core   50 + 80 + 60 + 110 + 55 + 28 = 383
Find-first over a 256-bit bank map       core   about 380
West inputs, 423 ps outside              core   941 - 423 - 28 = 490 left
West outputs, 470 ps outside             core   941 - 470 - 28 = 443 left
East inputs and outputs, 400 ps outside  port   1000 - 400 - 30 = 570 left
LCRC over 128 bits, partial last beat    port   about 400 (10 XOR levels)
=======================================  =====  ===============================

Scan adds about 18 ps to each path. The free walk loop cannot be pipelined,
because the next pointer read in one cycle is the read address of the next.

Floorplan
---------

Data flows west to east, and so does the floorplan. Fakeram obstructs M1 to
M4 and has its pins on one vertical edge (M4). M5 and M7 run north to south,
so M6 is the only layer on which a bus can cross a macro from west to east.

====================  ==========  ============================================
Column, west to east  Width (um)  Contents
====================  ==========  ============================================
West strip            30          Crossbar input register, configuration,
                                  credits, completions
Bank 0                33.25       Low macro on the south edge, high macro on
                                  the north edge
Channel 0             20          Bank 0 pins, first read mux stage, allocator
Bank 1                33.25       As bank 0
Channel 1             20          Bank 1 pins, second mux stage, allocator,
                                  bank arbiter
Bank 2                33.25       As bank 0
Channel 2             20          Bank 2 pins, last mux stage, read data
                                  register, free walk, clock root
Metadata column       8.4         Copy A to the north, copy B to the south
                                  beside the free walk
Sequencer channel     12          Four port sequencers
Ring column           8.4         Rings of ports 0 to 3, port 0 to the north
East region           about 105   Port slices 0 to 3, north to south
====================  ==========  ============================================

Each bank's low macro is flush with the south edge and its high macro flush
with the north edge. The 12 um band between them is a placement blockage and
carries only control nets. All six bank macros are mirrored (MY) so that
their pins face east into a channel at least 20 um wide. The metadata and
ring macros keep their pins on the west side, facing the free walk and the
sequencers.

The read mux is an AND-OR chain with one stage in each bank channel. Each
stage ANDs its bank's read data with that bank's select and ORs in the
result from the west. No macro row then carries more than its 256-bit write
half and its 256-bit read half on M6. An 84 um macro has about 1,310 M6
tracks, so that is about 40% of them. With a single mux east of bank 2,
1,536 nets would cross bank 2, 768 over each macro.

Each port slice in the east region is about 45 um tall and contains that
port's FIFO storage, beat mux, LCRC, output registers and DLLP input.

Pins
~~~~

=====  =======================================================================
Edge   Pins
=====  =======================================================================
West   ``xbar_data[255:0]`` in the south half and ``[511:256]`` in the north
       half, ordered by bit so that each bit sits at the row of the SRAM pin
       it feeds. The other ``xbar_`` pins in the middle, level with the band.
East   Each port's pins, ``pclkN`` and ``pclkN_rst_n`` within its slice, port
       0 to the north.
North  ``core_clk`` and ``core_rst_n`` over channel 2, the channel nearest the
       middle, because the middle itself lies over bank 2.
South  ``scan_en``, ``scan_in`` and ``scan_out``, over the channels and the
       east region, never under a macro.
=====  =======================================================================

A script places macros, halos, blockages and pins by querying the design for
them and derives every position from the core size.

Clocking
--------

``core_clk`` (1.0625 GHz) and ``pclk0`` to ``pclk3`` (1.0 GHz) are
asynchronous to each other. In the ``shift`` mode ``test_clk`` (100 MHz) is
defined on all five clock pins at once and arrives in phase, so the block
has no clock mux.

Clock domain crossings
~~~~~~~~~~~~~~~~~~~~~~

================================  ================  ==========================
Crossing                          Direction         Method
================================  ================  ==========================
FIFO write pointer                core to pclkN     Gray code, ``sync_cell``
FIFO read pointer                 pclkN to core     Gray code, ``sync_cell``
FIFO storage to the beat mux      core to pclkN     Guarded by the write
                                                    pointer
ACK/NAK sequence number and flag  pclkN to core     Request and acknowledge
                                                    handshake, data held
Retrain request                   core to pclkN     Four-phase level
                                                    handshake, ``sync_cell``
Core-down and release             core to pclkN     Level, ``sync_cell``
Port-down and read-side clear     pclkN to core     Level, ``sync_cell``
Reset pins                        pin to own clock  ``reset_sync``
================================  ================  ==========================

FIFO pointers count modulo 2 x ``FIFO_DEPTH`` in a reflected Gray code taken
from the middle of the power-of-two sequence, so every step, the wrap
included, changes one bit. Every crossing path is bounded by
``set_max_delay -ignore_clock_latency`` of at most 0.94 ns, with
``set_false_path -hold``, so that a bit arrives within one core period.

Clock tree
~~~~~~~~~~

``core_clk`` reaches about 21,500 flops, one ``clock_gate`` per FIFO entry
(32 at depth 8) and 18 SRAM clock pins. Each ``pclkN`` reaches about 400
flops. Insertion delay must stay at or below 350 ps and skew at or below
80 ps within a domain, apart from scheduled offsets of at most 120 ps.

The plan offered one offset to try, the SRAM clock pins early by about
50 ps at FF (80 ps at SS), to take up the 55 ps SRAM input hold at FF and
lengthen the read window. It was tried and left out, because the bank
address pins end the worst setup paths and an early SRAM clock takes its
offset from them. The SRAM pins are therefore planned with the registers,
and their input hold is left to hold repair. The SRAM clock pins are
disconnected before the tree is built and hung on the register tree
afterwards, each through a buffer of its own, so that the tool does not
give them a macro tree. The skew table with its reasons and the routed
latencies is doc/skew_schedule.rst. Clock nets use a non-default rule and
the wire RC of M5.

Power
-----

M1 and M2 carry follow-pin rails. Sparse M5 and M6 straps run over the
standard cells, with macro grids over the SRAMs, whose supply pins are on M4.
M7 straps tie them to an M8 and M9 mesh, and the block's supply pins are on
M9. Signals use M2 to M7.

Static IR drop must stay at or below 3% on each rail. The macro power is
estimated at 6 mW per ``fakeram7_256x256`` and 1.5 mW per smaller macro,
48 mW for all fourteen, and the standard-cell power comes from the activity
of the workload run. The block is one flat level, so the whole 3% is its
own.

Power grid
~~~~~~~~~~

The grid is sized from the current that route-5 puts on it. Every instance
draws the power of the sign-off power run at its route-5 location, and every
SRAM draws the sign-off limits' fixed figure on top of its simulated power
(6 mW for a bank macro, 1.5 mW for a metadata or ring macro). That comes to
163 mW, or 233 mA on each rail at 0.7 V, and the SRAMs draw 104 mW of it.

====================  =============  ==========  ============  ================
Region                Size (um)      Power (mW)  Current (mA)  Density (uW/um2)
====================  =============  ==========  ============  ================
West strip            30 x 192       9.7         13.9          1.7
Channel 0             22 x 192       5.4         7.8           1.3
Channel 1             22 x 192       6.6         9.4           1.5
Channel 2             22 x 192       5.7         8.2           1.4
Metadata and ring     21 x 192       0.5         0.8           0.1
East region           132 x 192      31.5        45.1          1.2
Bank macro, each      33.25 x 84     9.0 to 9.9  12.9 to 14.2  3.2 to 3.6
Metadata macro, each  8.36 x 33.6    7.4         10.5          26
Ring macro, each      8.36 x 42      4.5         6.4           13
====================  =============  ==========  ============  ================

The densest standard cells are along the west edge, at 3.2 uW/um2 in the
first 6 um of the west strip. The largest point loads are the
clock trunk buffers. At the west end of channel 0, two ``BUFx24`` and a
``BUFx16f`` draw 160 uA together within 3 um. A metadata macro draws eight
times the current density of a bank macro.

The limit is 21 mV on each rail. We design to 17.5 mV (2.5%), which leaves
3.5 mV for routing and for a placement that moves, and split it as follows:

============================================================  ===========
Part of the path                                              Budget (mV)
============================================================  ===========
M1 and M2 rails, and the V2 to V4 stacks up to M5             7
M5 and M6 straps, with the SRAMs' M4 bars and their vias      4
M7 straps and the M8 and M9 mesh                              6.5
Margin for routing and placement                              3.5
============================================================  ===========

The resistances are the kit's wire models. The kit stops at M7, so M8 and
M9 are taken at M7's sheet resistance, which is above the flow's own
figures for them.

=======================  ==========  ==========
Wire                     Width (um)  Ohm per um
=======================  ==========  ==========
M1 and M2 rail together  0.018       27.9
M5 strap                 0.12        3.86
M5 strap (SRAM columns)  0.216       2.14
M6 strap                 0.288       1.32
M7 strap                 0.544       0.74
M8 strap                 1.6         0.25
=======================  ==========  ==========

A stack from an M2 rail to an M5 strap has 3, 2 and 2 cuts on V2, V3 and
V4, about 20 ohm.

Rails and M5
^^^^^^^^^^^^

A rail carries its row's current to the nearest M5 strap of its net. A
uniform load j per um between straps P apart drops j r P\ :sup:`2`/8. At
3.2 uW/um2 a rail feeds a 0.54 um band, so j is 2.5 uA/um, and even the
stock pitch of 10.8 um drops only 1.0 mV. A point load I at a distance d
from a strap drops I r d instead. The trunk buffers' 160 uA sat about 10 um from
the nearest M5 pair, because the stock pitch left the west end of channel 0
bare, and 160 uA x 27.9 ohm/um x 10 um is 45 mV, which is the route-5 peak.

We therefore place one 0.12 um VDD strap and one VSS strap in every 8.1 um
of M5 over all standard cells, spread evenly, so that no rail is more than
4.05 um from a strap of its net. A leaf buffer (about 50 uA) then drops at
most 5.7 mV on its rail. Every row segment that ends at a macro column also
gets one pair on its first or last sites, derived from the macro positions
in the database, so the pin logic and the trunk buffers beside the bank pins
and the metadata pins sit under a strap. A pair that would come within
spacing of a regular strap is moved past it, into the rows.

The first grid of this design had pairs every 5.4 um. Its routed run
(route-6) met twice as many router markers beside the supply as route-5 on
the stock grid, because every strap takes a V2 to V4 stack on every rail of
its net, and those stacks' M3 and M4 pads crowd the pin access of the cells
below. The 8.1 um pitch takes a third of those stacks away. On route-5's
placement it was estimated at 1.67% on VDD and 1.35% on VSS, against 1.21%
and 1.07% for 5.4 um pairs (run record "Power grid from the route-5
current").

A cluster of trunk buffers like the one in channel 0 must stay within
about 1.3 um of a strap of each net to remain below 6 mV. Route-5's
clusters stand at the channel ends, under the end pairs. If a later tree
puts several trunk buffers together elsewhere, the tree stage should move
them onto the sites under the nearest strap.

Each M5 crossing of a rail then feeds about 13 uA through 20 ohm, 0.3 mV.

Straps and mesh
^^^^^^^^^^^^^^^

Over standard cells, M6 stays at the stock 0.288 um pairs every 10.8 um and
M7 at 0.544 um pairs every 21.6 um. M8 (1.6 um) goes from a 21.6 um to a
10.8 um pitch. That halves the length of every M7 segment between M8 straps
and quarters its drop, and it costs no tracks, because signals stop at M7.
M9 is unchanged (1.6 um every 21.6 um, full height) and holds the block's
supply pins, so the block looks the same from above.

SRAMs
^^^^^

The SRAM supply pins are M4 bars across the macro, one per net every
0.768 um. They are picked up by M5, then M6, then M7, which lands on M8.

A bank macro draws up to 14.2 mA. Its grid keeps the stock pattern: 0.12 um
M5 pairs every 5.4 um (six per macro, each crossing 109 bars per net),
0.288 um M6 pairs every 10.8 um (eight per macro) and 0.544 um M7 pairs
every 10.8 um (three per macro). An M5 segment between M6 straps carries
0.30 mA, 1.6 mV. M6 takes 7% of the M6 tracks over a bank, which leaves
the 512-bit buses the room they need (about 40% of the tracks).

A metadata macro draws 10.5 mA through 8.36 um. The stock grid gave it one
M7 pair, which was the route-5 VDD peak. Metadata and ring macros now have
a grid of their own: 0.216 um M5 pairs every 2.4 um (four per macro),
0.288 um M6 pairs every 5.4 um and 0.544 um M7 pairs every 4.2 um (two per
macro). An M7 segment between M8 straps then carries about 1.8 mA, 1.8 mV.
A third M7 pair would save about 0.6 mV and take another 15% of the M7
tracks over these macros.

Track cost
^^^^^^^^^^

A track counts as taken where a supply strap, with the wide-metal spacing of
0.072 um, covers it. Shares of the signal tracks:

=========================  =============  =============  =============
Region                     M5, stock/new  M6, stock/new  M7, stock/new
=========================  =============  =============  =============
West strip                 5.1 / 11.3%    6.7 / 7.7%     9.4 / 9.5%
Bank channels              2.5 / 11.2%    2.5 / 6.4%     5.9 / 6.0%
Over the bank macros       8.6 / 8.6%     6.6 / 6.6%     11.5 / 11.7%
Over metadata and rings    11.1 / 31.0%   5.3 / 13.7%    12.9 / 29.5%
East region                4.3 / 9.1%     7.3 / 7.7%     6.0 / 6.1%
=========================  =============  =============  =============

The "new" column is the 5.4 um grid of route-6. At 8.1 um the M5 share over
standard cells is two thirds of it (about 7.5% in the channels and 6% in
the east region). Route-5 used about 18% of M5 for signals, so M5 keeps
room either way. The cost that matters is the V2 to V4 stack at every rail
that a strap crosses, which takes M3 and M4 sites at the cells' pins, and
route-6's markers are its measure (above).

With route-5's placement and power, the estimate of the 8.1 um grid is
1.67% on VDD and 1.35% on VSS, against 5.59% and 7.28% for the stock grid
(run record "Power grid from the route-5 current"). The sign-off figure
comes from the next routed run.

Scan and test
-------------

Every flop except synchronizer stages is a scan flop (``SDFHx1`` and its
sizes), swapped in at the floorplan. There are 16 chains: 12 in
``core_clk`` of about 1,800 flops each and one in each ``pclkN`` of about
400 flops. No chain crosses a domain, and since synchronizer stages stay out
of the chains, no chain ends on a synchronizer's first stage.

``scan_en`` is held at 0 in ``func`` and at 1 in ``shift``, and it is also
the test enable of every ``clock_gate``. The scan ports stand in the RTL
with ``scan_out`` tied low until the chains are stitched after global
placement.

RTL freeze
----------

The RTL is frozen at commit 363e8c9, the RTL that the first routed run was
built from. A later change to rtl/ needs a reason from a report, a review
finding or a failing test, written in its commit message.

Changes after the freeze:

- The allocator's candidate loop (``cell_allocator``): the candidate's
  one-hot mask is registered and the taken-cell decode is gone from the
  find-first. Reason: the sign-off run on ``route-4`` (``runs/signoff.rst``)
  missed setup at SS by 314.9 ps on the path from ``taken_cell`` through the
  256-bit row decode and the find-first into ``write_rows``, of which the
  decode and its fan-out took about 370 ps, and repair at global route
  could not shorten it (``grt-rep``, ``runs/route.rst``).
- The same allocator logic with the found row and the bank map copied to
  loop variables before their bits are selected. Reason: the four-state
  reset check failed to compile, since Icarus takes no bit select after a
  variable bank index in a process.

Verification plan
-----------------

The top-level testbench is written from "Baikal-RPB interface" and checks
the block against its own reference model. Its runs are:

==============  ==============================================================
Run             Contents
==============  ==============================================================
``workload``    Sustained whole-cell traffic on all ports, multicast included,
                with ACKs. Prints ``FIGURE write_cells_permille`` and
                ``FIGURE port_beats_permille``, both 1000, and gives the power
                activity.
``latency``     Single cells into idle ports over the drift of each ``pclkN``
                against ``core_clk``. Prints ``FIGURE cut_through_ps``, at
                most 12,000.
``rate272``     272-byte TLPs on four ports, held to 903 permille. Then a
                burst of 40 single-cell TLPs to one idle port, which must run
                at full rate, and one-beat TLPs held to their bound.
``replay``      NAK, timeout, ACK during a replay (skip and finish), NAK
                during a replay, rollover and retrain, ignored DLLPs, port
                enable off.
``quota``       Quota writes under full traffic, refused writes, held-back
                returns, and a reclaim from an idle port.
``metadata``    Two entries due at the end of a TLP into a full FIFO, and a
                long cut-through TLP behind a full FIFO.
``core_reset``  Core reset in mid-traffic, nullify beats, the stop handshake,
                the starting credits, and a cell and a configuration packet in
                the first cycle allowed after the reset.
``port_reset``  Port reset with TLPs queued, unacknowledged, in transmission
                and being written. Every cell free and every credit back at
                the end, and a DLLP in the first cycle ``dllp_ready`` is high.
``banks``       Traffic that drives free cells towards one bank while reads
                continue, with the read slot loss held to one in 17.
==============  ==============================================================

The tenth run, ``models``, replays the counterexamples of the protocol
models (R-1 to R-5 and P-3; P-1 and P-2 are covered by ``banks`` and
``metadata``). The credit ledger and the port streams are checked in every
cycle of every run. All ten runs pass, and the measured cut-through latency is
7,773 ps.

The protocol models are two Murphi models, one of the replay messages and one
of the buffer pipeline cycle by cycle. ``make model`` runs them with rumur
outside CI. Their sizes, findings and what they leave out are given in
doc/protocol_models.rst.

The bench runs also drive mutant and coverage checks. Mutants are checked
from the first landing whose bench passes, and coverage from RTL freeze on.
A scan shift simulation through every chain and a four-state simulation of
the control outputs after reset run beside them.
