Post-route ECO stages
=====================

The buffer ECO stage (``5_4_eco``) follows the Vt swap stage and feeds the
final stage. It runs in up to three rounds, each of three OpenROAD
sessions: ``flow/eco_extract.tcl``, ``flow/eco.tcl`` and
``flow/eco_route.tcl``, which share ``flow/eco_wires.tcl`` and
``flow/eco_rounds.tcl``. The first round reads ``5_3_vt_swap.odb``, and the
first session extracts it. If no check fails there (setup at SS, hold at
FF and SS in both modes, slews and loads at both corners), the second
session repairs nothing and the third copies the database to
``5_4_eco.odb`` unchanged. Otherwise the second session repairs slews,
setup and hold on the extracted parasitics, each only where its check
fails there, legalizes only the cells that the repair added or changed,
and routes only the nets that those cells touch. A net that the repair changes loses its extraction and is timed on
the placement estimate, which crosses the SRAMs that the router detours
round, so before the repair every signal net on a func setup path within
10 ps of failing at SS whose extraction exceeds its placement estimate by
a fifth and 1 fF is held (dont-touch) with its cells and keeps its
extraction. For the route every other routed net is held: it is made
special for the route and carries a copy of its wire as special wiring,
which the router keeps as fixed shapes, and it gets its own wire back
afterwards. The second session writes ``5_4_eco_routed.odb`` and the lists
that the third needs.

The third session starts from those files in a router of its own. Where
the first route left router markers that the input did not have, it frees
every held net that such a marker names, destroys the wires of those nets
and of the touched nets, keeps their guides, holds every other routed net
as before and routes again. It then checks the route, writes
``5_4_eco_rN.odb`` (N is the round), extracts it and judges the round on
that extraction against the round's input: the round is kept if no judged
figure ends worse than on the input (a slack below both its input figure
and 0, or more pins over a slew or load limit) and one is better, or
nothing fails; otherwise the input stands. ``5_4_eco.odb`` is a copy of
what stands. Where a check still fails, the next round starts from what
stands and holds (dont-touch) the touched nets whose extracted wire
capacitance exceeds the repair's estimate by a fifth and 1 fF, their
cells, and the cells that the round changed on a path that fails after the
reroute. The stage ends when nothing fails, after the third round, or
when a dropped round has nothing new to hold. The second route used to run
in the repair's session, where it stopped with ``DRT-0218`` (``eco-4``,
section "Second route"). Sections "eco-3 to eco-5 on route-5" and "Second
route" give the figures of the single-session stage under its old name
(``5_3_eco``), which the final stage did not read.

=========  ============================================  ==============================
Direction  File                                          Note
=========  ============================================  ==============================
in         ``$(RESULTS)/5_3_vt_swap.odb``                the Vt swap stage's database
out        ``$(RESULTS)/5_4_eco.odb``                    input of the final stage
out        ``$(RESULTS)/5_4_eco.spef``                   extraction of ``5_4_eco.odb``
work       ``$(RESULTS)/5_4_eco_rN.odb``, ``.spef``      each round's route and extraction
work       ``$(RESULTS)/5_4_eco_state.tcl``              the next round's input and held names
work       ``$(RESULTS)/5_4_eco_before.spef``            extraction of the round's input
work       ``$(RESULTS)/5_4_eco_routed.odb``             the database after the first route
work       ``$(RESULTS)/5_4_eco_routed.tcl``             held and touched nets, input markers
report     ``reports/5_4_eco_steps.rpt``                 figures after each step, both sessions
report     ``reports/5_4_eco.rpt``                       timing report of ``5_4_eco.odb``
report     ``reports/5_4_eco_rN.rpt``                    timing report of each round
report     ``reports/5_4_route1_drc.rpt``                router markers after the first route
report     ``reports/5_4_route2_drc.rpt``                router markers after the second route
report     ``reports/5_4_antennas.rpt``                  antenna check after the reroute
report     ``reports/5_4_congestion.rpt``                incremental global route
log        ``logs/5_4_route1_maze.log``, ``route2``      router maze logs
=========  ============================================  ==============================

The stage fails when the route leaves a router marker that its input did
not have, when a held net comes back with a different wire, when a touched
net is left without wires, when more than 3% of the signal nets would be
rerouted, when a net to route has no guides, and when the legalized
placement fails any check but padding. A failed route is written to
``5_4_eco_failed.odb`` with its extraction (``5_4_eco_failed.spef``) and its
timing figures, for inspection.

The checks can be run again without the repair and the first route, since
the second session starts from the saved files. ``ECO_PATCH`` names bad
inputs from ``tests/cases``, which the second session lays over the first
route, without a second route, before its checks. A patched database is
not timed, so the session stops once it has printed its checks. Each case
must make its own check fail with its ``FAIL`` line:

==============================  ================  ================================================
Case                            FAIL line         Bad input
==============================  ================  ================================================
``eco_marker_moved.tcl``        ``eco_markers``   one input marker, 1 nm over, in the route's report
``eco_held_rewritten.tcl``      ``eco_held``      a held net's wire removed
``eco_touched_unrouted.tcl``    ``eco_touched``   a touched net's wire removed
==============================  ================  ================================================

``make case-eco-route`` runs each case in a folder of its own under
``build/checks/cases``, with a link to ``5_4_eco_routed.odb`` and copies of
its lists and of ``reports/5_4_route1_drc.rpt``, since the marker case
appends to that report. It needs a run of the stage that repaired.

How OpenROAD 26Q2 reroutes a routed block
------------------------------------------

We read the global router, detailed router and resizer sources and the
command bodies of the installed ``openroad`` (``info body``). The public
sources read are not tagged 26Q2, so each point below was checked against
what the trials printed.

Global route. ``global_route -start_incremental`` on a database with wires
builds the router afresh, but hands FastRoute only the nets without wires
and counts every existing wire as used capacity
(``src/grt/src/GlobalRouter.cpp``, ``startIncremental``, ``initNetlist``
and ``findNetsObstructions``). From then on each netlist change marks its
nets dirty. When the dirty nets are updated, at ``-end_incremental`` or
after each resizer move, the router destroys the wire of every dirty net
and reroutes those whose pins moved to another gcell (``updateDirtyNets``,
``updateDirtyRoutes``). Without ``-allow_congestion`` an overflow makes it
add every net whose wires cross the overflow and destroy those wires too,
so the stage starts the incremental mode with that flag. New guides are
written only for the nets that it routed (``saveGuides``).

Detailed route does not remove guides, so the routed database still holds
the guides of the first global route on every net, 1,204,804 guides on all
102,799 signal nets of ``route-5``. Track assignment lays a wire along
every guide (``src/drt/src/ta/FlexTA_init.cpp``,
``FlexTAWorker::initIroutes``), which is what made ``eco-1`` route the
whole block again (record "Detailed route, global-route trials and the
first full pass", section "eco-1").

Detailed route. A regular net whose wire is ``ROUTED`` is read with
initial routing, a ``FIXED`` one as fixed, and a special net from its
special wiring only (``src/drt/src/io/io.cpp``, ``updateNetRouting``). If
any net has initial routing, the first three rounds run in the ``INCR``
rip-up mode, in which every worker of the whole block loads the wires of
every routed net in its area but routes only the nets without them
(``src/drt/src/dr/FlexDR_init.cpp``, ``initNetObjs`` and
``initNets_searchRepair``, and ``FlexDR_maze.cpp``,
``route_queue_init_queue``). When it ends, the router destroys every wire
that is not ``FIXED``, held by a special net or not, and writes back every
regular net from its own copy (``io::Writer::updateDb`` and
``updateDbConn``). A special net is left out of that write-back, and its
special wiring stands in every worker as fixed shapes. That is what the
stage uses. A held net has its wire detached during the route
(``dbWire::detach``, ``attach`` afterwards), since the write-back would
destroy it otherwise.

The router misreads wires that extraction has ordered. ``extract_parasitics``
rewrites every wire with junctions and terminal marks. In the database
written just before the detailed route of ``eco-2``
(``5_3_pre_route.odb``), 43,748 nets hold junctions, against none in the
routed database. The router's own check (``drt::check_drc``) over a box of
14 by 12 um at (0, 160) um found no marker in the routed database and
25,038 in the one after extraction, among them 9,110 shorts, 8,401
``Rect Only`` and 4,180 ``Min Area``. Of the shorts, 250 are against the
supply rails and 109 against cells. Extraction changes the encoding of the
wires and not their shapes, so we take these for shapes that the router
reads into ordered wires, and that as the cause of the markers by the
million and the 501 broken nets of ``eco-2``, whose router loaded every
routed net in that form. The stage therefore
never lets the router read a held wire. Its copy as special wiring is laid
shape by shape from odb's own decoding of the wire (``dbWireShapeItr``,
followed over the raw opcodes of ``odb/dbWireCodec.h``, since Tcl cannot
reach the iterator). Where the router goes wrong inside its reader was not
traced.

Pin access runs for the changed cells inside the detailed route and writes
the new access points back. With held nets, that write-back stopped the
router with ``DRT-0300`` (first run of ``eco-3``) and crashed in
``dbITerm::setAccessPoint`` when ``pin_access`` ran on its own. Once the
preferred access points of the held nets' pins were cleared before the
route, it wrote back cleanly (trial ``hold-3``), so the stage does that. Running ``pin_access`` first and the route with ``-no_pin_access``
avoids that too, but each worker then loads the access points of every
pin, and the first tenth of the first round took 5 min instead of 36 s
(trial ``hold-2``, stopped).

Resizer. ``repair_timing`` on a routed design sets the parasitics source to
``detailed_routing`` (its command body), and the estimator then updates the
changed nets through the incremental global router
(``src/est/src/EstimateParasitics.cpp``, ``updateParasitics``). That is when
the dirty nets lose their wires. ``repair_design`` keeps the source as it
is and warns ``EST-0027``, and times the unchanged nets on the SPEF. The
resizer documentation (``src/rsz/README.md``, "Repair Timing") gives the
setup moves as ``unbuffer vt_swap sizeup swap buffer clone split`` and
``-skip_buffering`` as the switch that leaves out rebuffering and load
splitting. The stage's sizing pass also leaves out cloning and buffer
removal.

Modes. The OpenSTA of 26Q2 has modes and scenes (``read_sdc -mode``,
``set_mode``, ``define_scene -mode``). Its command reference
(``doc/Commands.md``, ``define_corners``) calls ``define_corners``
deprecated and not for such flows, and naming a new mode deletes a lone
``default`` mode while the scenes of ``define_corners`` still point at it
(``search/Sta.cc``, ``Sta::setCmdMode``). We tried it with the flow's
libraries, which ``define_corners`` loads: ``read_sdc -mode func``, scenes
``slow`` and ``fast`` of that mode, ``read_sdc -mode shift`` and scenes
``slow_shift`` and ``fast_shift``. ``get_scenes`` then listed
``slow fast slow fast slow_shift fast_shift``, the scene ``slow`` reported
``test_clk`` paths and the two shift scenes found no path at all. The
stage therefore repairs shift hold in a pass of its own.

How the stage works
-------------------

The steps, in order:

#. Read the routed database and ``func.sdc``, extract with the platform's
   rules and read the SPEF into each corner on its own (``read_spef
   -corner``). The worst fast hold path is then timed at both corners, and
   the stage stops unless its fast arrival is the shorter.
#. The signal nets on func setup paths within 10 ps of failing at SS are
   read on the placement estimate and on the extraction, and those that
   extract more than a fifth and 1 fF heavier are held with their cells,
   together with what an earlier round named.
#. ``global_route -start_incremental -allow_congestion``, then each repair
   whose check fails on the extraction, and only those: ``repair_design``
   (slew and load margins of 10%) for slews and loads, setup repair by
   sizing only and then with buffers for func setup, and hold repair for
   func hold, on func with a setup margin of 5 ps and a hold margin of
   8 ps.
#. Shift hold, where it fails. ``sta::clear_sta`` drops the constraints
   and parasitics, ``shift.sdc`` and the SPEF are read again, output hold
   is counted and then taken out of the repair, and hold is repaired.
#. Func again, the same way, to see that the other repairs left setup
   alone. Where setup failed on the input, a sizing pass follows if setup
   fails here.
#. Every cell that the repair did not add, move or resize is locked,
   ``detailed_placement`` moves the rest, and the cells are unlocked.
   ``global_route -end_incremental -allow_congestion`` routes the dirty nets.
#. The touched nets are those of new, removed, moved or resized cells, the
   old and new nets of each reconnected pin, and every signal net left
   without wires. Their wires are destroyed.
#. Every other net with a wire is held. It gets its wire copied as special
   boxes, its guides are set aside, the preferred access points of its pins
   are cleared, its wire is detached and the net is made special. The
   timer is cleared to keep the peak of the route under 20 GB.
#. ``detailed_route`` with ``-droute_end_iter 5`` (six rounds). The held
   nets then lose their special boxes and get back their wires and guides.
#. ``5_3_eco_routed.odb`` and ``5_3_eco_routed.tcl`` are written, for a
   later run of the checks alone.
#. The checks of the route, ``check_antennas`` and ``write_db``, then a new
   extraction with func and shift figures.

The SDC helper that ``func.sdc`` and ``shift.sdc`` source refuses a second
input delay with a reference pin on a port, and keeps that record in Tcl,
so the stage clears the record together with the timer. The SPEF read in
the shift and second func steps is the one from before the repair, so the
nets that the repair made have no parasitics there until the reroute.

A special box is read by the router as a centre line and a width, so each
box is laid along a side of even length. A patch of 18 by 3 nm, which the
router writes on M3, is therefore laid upright. A box odd both ways would
be laid as two overlapping boxes, and none was met.

The rounds are capped because the first two, and every few rounds after
them one that rips up all nets of its workers, visit the whole block however
few nets are routed. In ``eco-3`` they took 9:00, 10:07, 0:19, 0:09, 0:08 and 4:36
(min:s), 24:22 in all, with pin access of the changed cells in 25 s.

Route trials
------------

``eco-2`` cleared the guides of every untouched net and ran one round of
``detailed_route``, which walked the whole block in the ``INCR`` mode,
counted markers by the million, broke 501 untouched nets and crashed after
100 minutes and 22.3 GB. The trials below ran on ``5_3_pre_route.odb``,
the database that ``eco-2`` wrote just before its detailed route (602
nets to route), on four threads.

=========  ==========================================  =========================================
Trial      Route                                       Printed
=========  ==========================================  =========================================
guides-1   old guides put back on all 102,493 routed   like ``eco-2``: 10% with 0 markers at
           nets, plain ``detailed_route``, one round   5:07 (10.0 GB), 20% at 15:36 (18.0 GB),
                                                       stopped at 21.1 GB after 20.6 min
hold-1     every routed net held, pin access in the    269, 35, 24, 19, 19, 17 markers, rounds
           route, rounds to the router's own end       of 6:39 and 6:29, then 8 to 17 s with
                                                       3:51 and 3:18 among them, stopped at
                                                       17 markers after 23 min (15.0 GB)
hold-2     as hold-1, ``pin_access`` first and the     10% with 0 markers at 5:00 (9.3 GB),
           route with ``-no_pin_access``               against 0:36 in hold-1, stopped
hold-3     as hold-1, held wires detached and their    269 markers in 9.3 min (9.8 GB), all
           pins' access points cleared, one round      602 nets routed, no held wire changed
hold-4     as hold-3, and the 362 held nets whose M1   1,832 markers (529 shorts) in 17.5 min
           or M2 shapes cross a changed cell rerouted  (13.4 GB), against 269 (153 shorts)
=========  ==========================================  =========================================

``guides-1`` read 1,206,312 guides and behaved as ``eco-2`` did with
4,257, so clearing the guides was not what made the round walk the whole
block. The plain recipe with ``-no_pin_access``, or with ``pin_access``
run first, was not tried in the ``INCR`` form. Each such run takes 20
minutes to the 20 GB limit, and by then the ordered wires explained the
markers (section "How OpenROAD 26Q2 reroutes a routed block"). Whether the
plain recipe works on wires that were never ordered, with the SPEF
extracted in another session, is open.

The first run of ``eco-3``, before the write-back fix,
routed in six rounds (322, 35, 21, 15, 15 and 14 markers, 20.0 min, 19.9
GB at its peak) and then stopped with ``DRT-0300``. All 14 markers left were M2 shorts
between a net that the repair made and a held net.

eco-3 to eco-5 on route-5
-------------------------

The input figures differ from those of ``eco-2`` because the stages after
the tree now estimate wire parasitics before they read the constraints
(commit d1c1feb), which moves the port budgets. The repair ran as follows
(``5_3_eco_steps.rpt``). Setup is at SS, hold at FF and SS, and slews count
pins over their limit.

========================  =========  ========  =============  =============  ==========
Step                      Setup      Failing   Hold FF        Hold SS        Slews SS/FF
========================  =========  ========  =============  =============  ==========
before (func)             -11.22 ps  3         -1.71 ps (2)   +15.29 ps      8 / 2
repair_design             -11.22 ps  3         -1.71 ps (2)   +15.29 ps      0 / 0
setup, sizing             +5.02 ps   0         -1.71 ps (2)   +15.29 ps      0 / 0
setup, buffers            +5.02 ps   0         -1.71 ps (2)   +15.29 ps      0 / 0
func hold                 +5.02 ps   0         +8.01 ps       +24.28 ps      0 / 0
shift, before                                  -6.74 ps (32)  +23.50 ps      2 / 0
shift hold                                     +8.05 ps       +24.28 ps      2 / 0
func after repair         +2.24 ps   0         +7.55 ps       +24.28 ps      2 / 0
func after reroute        +0.45 ps   0         +5.25 ps       +24.28 ps      0 / 0
shift after reroute                            +7.58 ps       +24.28 ps      0 / 0
========================  =========  ========  =============  =============  ==========

::

   [INFO RSZ-0034] Found 15 slew violations.
   [INFO RSZ-0038] Inserted 18 buffers in 15 nets.
   [INFO RSZ-0051] Resized 3 instances: 0 up, 0 up match, 0 down, 3 VT
   [INFO RSZ-0032] Inserted 144 hold buffers.
   ECO shift before             output hold SS  -68.68 ps, 771 of 838 outputs failing
   [INFO RSZ-0032] Inserted 152 hold buffers.

Three Vt swaps closed the setup misses, and hold took 144 buffers in func
and 152 in shift. Shift output hold stands at -68.7 ps on 771 of 838
outputs and is left to the clock trees. The two slews after the mode
changes are on nets that the repair reconnected, which keep the stale
parasitics of the SPEF until the reroute (``STA-1651``).

The legalizer moved cells by 18.9 um at most, and the incremental global
route routed the dirty nets. The route then ran on the held block:

::

   [INFO GRT-0009] rerouting 598 nets.
   ECO reroute: 317 cells added, removed, moved or resized, 334 reconnected; 617 of 102799 signal nets to route (0.60%), 0 wires destroyed
   ECO hold: 102496 nets held as 2161035 special boxes in 82 s
   [INFO DRT-0199]   Number of violations = 322.
   [INFO DRT-0199]   Number of violations = 35.
   [INFO DRT-0199]   Number of violations = 21.
   [INFO DRT-0199]   Number of violations = 15.
   [INFO DRT-0199]   Number of violations = 15.
   [INFO DRT-0199]   Number of violations = 14.
   ECO route: 617 nets routed in 25.0 min; 1773 markers before, 14 after, 14 new; 0 held wires rewritten, 0 touched nets unrouted
   ECO new marker: Short M2 237163 25416 237227 25434 {net:net13232 net:net25530}
   ECO failed: the reroute left 14 new router markers

Every touched net was routed and every held net came back with the wire it
had, but all 14 markers left are M2 shorts between a net that the repair
made (named ``net25470`` to ``net25722``) and a held net, the same 14 as
in the first run. The router cannot move a held net, and in six rounds it
found no way around them. ``check_antennas`` found 0 net and 0 pin
violations. The stage then wrote ``5_3_eco_failed.odb`` and
its extraction, and timed them. ``eco-4`` and ``eco-5`` repeated the
repair and the first route to the last printed figure and marker, with the
hold step in 80 s and 59 s and the route in 23.9 and 22.5 min.

======================  ==================  =================  =================  ==================
Figure                  route-5, sign-off   before the repair  after the repair   after the reroute
======================  ==================  =================  =================  ==================
setup at SS             -9.9 ps (2)         -11.22 ps (3)      +2.24 ps           +0.45 ps
hold at FF, func        -0.27 ps (2)        -1.71 ps (2)       +7.55 ps           +5.25 ps
hold at FF, shift       -8.1 ps (19)        -6.74 ps (32)      +8.05 ps           +7.58 ps
output hold, shift, SS  -77.2 ps (772)      -68.7 ps (771)     not repaired       -68.5 ps (771)
slews over 320 ps       8 SS, 2 TT/FF       8 SS, 2 FF         2 SS               0
router markers          1,429 (sign-off)    1,773                                 14 new
nets rerouted                                                                     617 (0.60%)
======================  ==================  =================  =================  ==================

The figures before and after the repair are the stage's own, on the SPEF
from before the repair with the new nets unextracted, and those after the
reroute on the new extraction of ``eco-3``. Sign-off's shift figures come from its later
run of the timing checks alone on ``route-5``. The stage took 62.5 min on
four threads (3,752 s) with a peak of 18.9 GB, about 24 min of it up to
the hold, 25.0 min in the route and 11 min for the extraction and timing
of the failed database.

Second route
------------

The 14 shorts name 13 held nets (``u_allocator/_15181_`` is in two of
them), among them the clock leaf net
``clknet_leaf_8_u_fifo3\/g_entry\[4\].entry_clock``. The sign-off notes on
``DRT-1231`` (``signoff help closing``, section "asap7, at 20,000 cells
and more") destroy the wires of the
nets that a detailed route cannot handle and run it again, so ``eco-4``
tried a second route of that kind. After the first route, each held net
named by a new marker lost its special copy and its detached wire, got its
kept guides back and joined the touched nets, and a second
``detailed_route`` with the same options ran with every other held net
still held. It was a loop of at most three routes, which stopped once no
new marker named a held net.

``eco-4`` repeated the repair and the first route of ``eco-3`` to the last
figure (617 nets, 102,496 held as 2,161,035 boxes in 80 s, the same 14
shorts), with rounds of 8:13, 9:11, 0:27, 0:16, 0:11 and 5:32 (min:s). The
second route read the 655 guides of the 13 freed nets and then stopped
before its first round::

   ECO route 2: 13 held nets freed: u_sequencer2/net10642 u_allocator/net11977 ...
   [INFO DRT-0157] Number of guides:     4876
   [WARNING DRT-0215] Pin u_fifo0/place15893/A not covered by guide.
   [ERROR DRT-0218] Guide is not connected to design for net u_fifo0/net15893
   Error: eco.tcl, 757 DRT-0218

It warned ``DRT-0215`` 369 times on 123 pins of the freed nets and stopped
with ``DRT-0218`` on 10 of the 13. The router also kept what it held after
the first route. Its memory stood at 18.2 GB when the second pin access
ran, against 8.6 GB for the first, so a second route in the same session
would have passed 20 GB in its rounds in any case. The run took 45 min
(2,700 s) with a peak of 18.9 GB and wrote no database.

Two trials on ``5_2_detail_route.odb`` in a fresh session (``keep`` and
``clear``, two threads each) freed the same 13 nets, destroying their
wires and keeping their guides, and held every other routed net as the
stage does. ``clear`` also cleared the preferred access points of the 13
nets' pins, as the stage had done when they were held. Both read 655
guides with no ``DRT-0215`` and no ``DRT-0218``, passed pin access at 2.6
GB and reached track assignment, where they were stopped. So the guides
and the cleared access points do not cause the error by themselves. The
trials differ from ``eco-4`` in that their route is the first of its
session and that the ECO's cells and nets are not there, and which of
these gives ``DRT-0218`` was not settled.

The second route was therefore taken out of the stage again. The next step
is to run it in a session of its own, from ``5_3_eco_routed.odb``: hold
every routed net but those named by a new marker, destroy their wires and
route them. That also starts the router from the size of a fresh session.

Bad inputs
----------

``eco-5`` ran the stage as it now stands, without the second route, to
write ``5_3_eco_routed.odb`` and its lists. It stopped on the same 14
markers as ``eco-3`` and was then stopped during the extraction of the
failed database, after 42.5 min and a peak of 18.9 GB. Each case then
ran from those files with ``ECO_FROM_ROUTE`` in a build folder of its own,
on one thread, in about 8 min and 2.2 GB:

==============================  ======================================================  ====
Case                            Printed                                                 Exit
==============================  ======================================================  ====
``eco_marker_moved.tcl``        ``15 new router markers``, the 15th being               1
                                ``Lef58CutSpacingTable V3 289189 29832 289207 29856``
``eco_held_rewritten.tcl``      ``1 held nets were rewritten: _0000_``                  1
``eco_touched_unrouted.tcl``    ``1 touched nets have no wires: _0039_``                1
==============================  ======================================================  ====

The routed database already fails the marker check on its 14 shorts, so
each case printed that failure as well, and the marker case counts as
failing only through its 15th marker, the input marker at
(289188, 29832) moved one unit to the right. Every case found 0 antenna
violations.

What failed or went unchecked
-----------------------------

- The stage does not pass yet. Its route leaves 14 M2 shorts between new
  nets and held nets, which its marker check reports, so no
  ``5_3_eco.odb`` was written and the final stage still reads
  ``5_2_detail_route.odb``.
- The second route stopped with ``DRT-0218`` in ``eco-4`` and was taken
  out again. Its cause was narrowed by two trials but not found, and a
  second route in a session of its own was not tried.
- The database was not saved just before the route, so every route
  attempt of this round cost a whole run of the stage.
- The finding on ordered wires rests on one box of 14 by 12 um, compared
  between the routed database and the one after the repair and
  extraction. A database that differs from the routed one by the ordering
  alone was not checked, and the plain recipe was not tried on wires that
  were never ordered.
- The special copy of the wires was compared with the copy of the first
  version of the converter on 20,000 nets (no difference), not with an
  independent decoding. The layout written after the reroute was not
  streamed, nor checked by sign-off.
- The held nets come back without the preferred access points of their
  pins, which only a later detailed route would use.
- The three cases ran on a routed database that already fails the marker
  check, so none of them was seen to fail alone. The database after a
  clean route, and so the pass of every check, was not seen.
- The stage file was changed after ``eco-4`` started (the extraction
  corner was moved ahead of the resume branch and the stop after a
  patched check was added). ``eco-5`` and the cases ran the file as it
  now stands.
- The placement check fails its padding test on 3,110 cells after the
  locked legalization, although the same check passes on ``route-5`` and
  after a legalization with every cell locked. The stage lets that one
  check through. Why the neighbours of moved cells fail it was not found.
- ``sta::clear_sta`` ran five times in ``eco-3`` without fault. The SDC
  helper warns that OpenSTA can crash some time after an input delay with
  a reference pin is deleted, and that was not ruled out.
- Nothing was run on twelve threads, and no sign-off run has seen an
  ECO'd database.

Two sessions (``eco-6``)
------------------------

``eco-6`` ran the stage in its two sessions as committed with this record,
on three threads in a build folder of its own, from ``route-11``'s
``5_2_detail_route.odb`` (``ECO_DB``), which is the routed database before
the Vt swap stage and so still had misses. Figures from
``reports/5_4_eco_steps.rpt`` (own extraction, ps):

=========================  =========  ========  ========  ========  ===========
Step                       Setup SS   Hold FF   Hold SS   Shift FF  Slews SS
=========================  =========  ========  ========  ========  ===========
before                     -5.52      -3.45     +7.83     -2.40     3 over
after ``repair_design``    -5.52      -3.45     +7.83               3 over
setup, sizing and buffers  +5.10      -3.45     +7.83               3 over
func hold                  +5.10      +8.02     +17.33              3 over
shift hold                                                +8.02     3 over
after repair, stale wires  -4.17      +7.43     +17.33              3 over
sizing again               +11.39     +7.43     +17.33              3 over
after the reroute          -21.82     +7.09     +17.37    +7.39     3 over
=========================  =========  ========  ========  ========  ===========

The repair changed 172 cells and reconnected 174, so 353 of 105,017 signal
nets (0.34%) were routed again with 104,829 held as 2,196,782 special boxes
(65 s). The first session took 47 min (2,818 s, peak 15.6 GB), its route
19.6 min. That route left 8 markers that the input did not have, all M2
shorts between a touched net and a held one. The second session read the
eight held nets from the markers' sources (``net13502``,
``u_allocator/net11131``, ``u_bank_arbiter/_0135_``, ``u_fifo0/_0065_``,
``u_fifo0/_2173_``, ``u_fifo2/_5489_``, the FIFO clock leaf
``clknet_leaf_4_u_fifo0/g_entry[0].entry_clock`` and ``net20164``), freed
them, held the other 104,821 and routed 361 nets in 17.6 min: no
``DRT-0218``, no ``DRT-0215``, 0 new markers, no held wire rewritten and no
touched net unrouted. The session took 31 min with the extraction and the
timing of both modes.

So the stage now routes clean, and its hold repair holds after the reroute
(+7.09 ps at FF in func, +7.39 ps in shift). Its setup does not: the
reroute took setup from +11.39 ps on the stale wires to -21.82 ps on 3
endpoints (TNS -49.69 ps), and the three slews over the limit at SS that
``repair_design`` left are still there. The Vt swap stage, which runs
first in the flow, clears those three slews by swapping their drivers one
Vt faster; ``repair_design`` in this stage did not change them, and why
was not found. ``make case-eco-route`` was not run on this route.

In ``route-11`` the Vt swap stage left no check failing on its extraction
(setup +3.42 ps, hold +1.70 ps at FF, slews none), so the stage there
repairs nothing and passes the database through.

Vt swap stage
-------------

The stage above still stops on its reroute. The misses that ``route-8``
left after its detailed route are few: func setup -24.7 ps on 11 endpoints,
func hold -7.6 ps at FF on 18, shift hold -12.1 ps at SS on 2 and -2.9 ps
at FF on 8, and two pins over their slew limit at SS (the stage's own
extraction; the setup and hold figures agree with those that the sign-off
run of ``route-8`` recorded in ``signoff.csv`` to 0.01 ps). A repair that needs no route at all is tried first: the kit draws
each LVT cell and its SLVT twin with the same outline, pins and
obstructions on every routing and cut layer, and they differ only in their
implant layers. ``flow/eco_vt.tcl`` swaps cells between the two:

- it pairs every LVT and SLVT master of the design with its twin and stops
  (``FAIL twin``) if any pair differs in outline, pins or routing and cut
  obstructions (92 pairs, all alike);
- on extracted parasitics, with both corners loaded, it takes the slowest
  cells of each path that misses setup by less than 5 ps to SLVT, one at a
  time, then the launch register and last the capture register, keeping a
  swap only if the path gains, hold through the cell stays above 3 ps or
  no worse, and a register's own setup and hold keep their margins;
- it takes the driver of each pin over its slew limit at SS to SLVT;
- it takes the fastest SLVT cells of each path under 3 ps of hold margin,
  at FF and SS in func and in shift, back to LVT, keeping a swap only if
  setup through the cell stays above 5 ps or no worse; swaps for shift hold
  are held against func setup afterwards;
- it leaves the clock network alone, keeps SLVT under the 25% of the Vt mix
  check, repeats up to four passes while anything changes, and stops
  (``FAIL wires``) if any wire or cell place differs from the routed
  database at the end.

A trial on ``route-8``'s global route with the global-route estimate and
wider margins (20 ps setup, 8 ps hold) ran the passes through: 52 swaps
took the worst setup from +3.40 ps to +5.21 ps. On the routed database of
``route-8`` (run ``vt-1``, four threads, 27 min, 5.4 GB):

==========================  ====================  ====================
Extracted, own timing       before                after 10 swaps
==========================  ====================  ====================
func setup at SS            -24.74 ps (11)        +5.10 ps
func hold at FF             -7.59 ps (18)         -7.59 ps (17)
func hold at SS             +14.76 ps             +14.76 ps
shift hold at FF            -2.85 ps (8)          -2.85 ps (8)
shift hold at SS            -12.12 ps (2)         -12.12 ps (2)
pins over slew at SS        2                     1
SLVT share                  14.1%                 14.1%
==========================  ====================  ====================

Eight cells went to SLVT, six of them on the worst setup path, which runs
from ``u_allocator/clear_pending[0]`` through three ``BUFx6f`` repeaters
to ``u_allocator/clear_mask[101]`` and whose capture clock arrives 47 ps
before its launch clock; two went back to LVT. Setup is closed with the
swaps alone.

Hold is not: every cell on the failing hold paths is already LVT, the
slowest Vt that the flow loads. The worst func hold path runs from
``u_write_port.write_data[98]`` through its hold buffer and an inverter to
``u_bank0_lo``'s ``wd_in[98]``, whose clock at FF arrives 22.5 ps after the
launch register's, against a hold time of 55 ps in the SRAM's typical
view. Slower cells in the same drawing exist only in RVT, which no stage,
no GDS merge and no hand-off view loads yet; a buffer needs the reroute
above.

The stage then went into ``make`` between detailed route and the final
stage. Its first run there (``route-9``, on ``route-8``'s routed database)
made the same ten swaps and then stopped on its own wire check, with
101,415 nets read as changed: extraction reorders the wires of the
database that it extracts, and the check compared their encoding. The
swaps are now laid on a copy of the routed database read afresh, which is
the stage's output and whose wires and places the check holds; extraction
only serves the timing. A trial with the placement estimate and a 30 ps
setup margin made 33 swaps on that copy and kept all 209,056 wires and
places, and ``route-9`` was started again.

Bad inputs, on the CI placement (1.6 min together):

==========================  ==================================================
Case                        Printed
==========================  ==================================================
``eco_vt_twin.tcl``         ``FAIL twin: 2 pairs differ in outline, pins or
                            obstructions: BUFx2_ASAP7_75t_L/BUFx4_ASAP7_75t_SL``
``eco_vt_moved.tcl``        ``FAIL wires: 1 wires or places changed: inst:_1112_``
==========================  ==================================================

``route-9`` ran the stage in ``make`` on 12 threads in 19 min 22 s (peak
6.1 GB), with the same ten swaps and all 209,056 wires and places of the
routed database kept. The final stage read +5.1 ps setup and -7.3 ps hold
on its own extraction, and the sign-off run on the result (``sign-5``)
gave SIGNOFF OPEN: setup passed at every corner (+5.1 ps at SS in func),
routing, drc and lvs passed as before the swaps, one pin stayed over its
slew limit at SS (331.7 ps, ``sign-4``: 348.8 ps and 333.3 ps), and hold
read as in ``sign-4`` (-7.6 ps at FF on 17 endpoints in func).
The own scripts on ``route-9``'s final database gave what they gave on
``route-8``'s: utilization 38.2%, hold buffers 2.44% (5,536), SLVT 15.3%
(15,200 of 99,200 cells, six more than before the swaps), pin order,
four-state reset and scan shift passed, and the clock report failed the
same 14 items, since the stage leaves the clock network alone.

RVT in the Vt swap stage (``vt-2``)
-----------------------------------

Every stage now loads RVT, so the stage has a slower twin for the LVT
cells that ``vt-1`` could not slow. It groups each master's RVT, LVT and
SLVT drawings into one family and checks every pair in it (268 pairs among
272 masters, 88 of them RVT, all alike). Setup and slew swaps go one Vt
faster (RVT to LVT, LVT to SLVT) and hold swaps one Vt slower (SLVT to LVT,
LVT to RVT). A hold swap is kept only where the path gains, func setup at
SS through the cell keeps 5 ps or gets no worse, and no slew at SS on its
nets gets worse. Launch registers are tried last; before, the path's
points began at the register's output and a path whose only candidate was
its launch register kept its miss (-4.89 ps on 4 endpoints in a first
try). Swaps for shift hold are undone newest first when func setup needs
it, so each cell goes back to the Vt it had. XOR2, XNOR2 and HAxp5 never go
to RVT, since the kit's RVT FF library gives them an arc that its SS
library lacks (STA-1111). The SLVT share is counted as the Vt mix check
counts it, without taps, decaps and fillers.

On ``route-9``'s routed database with the RVT LEF read in (four threads,
22 min, 6.3 GB), timed on its own extraction with the shift reading of
the time (which left the FIFO registers behind the clock gates untimed):

==========================  =====================  ====================================
Extracted, own timing       before                 after 97 swaps
==========================  =====================  ====================================
func setup at SS            -24.74 ps (11)         +5.10 ps
func hold at FF             -7.59 ps (18)          +3.01 ps
func hold at SS             +15.62 ps              +20.56 ps
shift hold at FF            -2.85 ps (8)           +3.02 ps
shift hold at SS            -12.12 ps (2)          +1.87 ps
pins over slew at SS        2                      1
Vt mix                      LVT 84.7%, SLVT 15.3%  LVT 84.6%, RVT 0.1%, SLVT 15.3%
==========================  =====================  ====================================

The swaps were 87 from LVT to RVT (28 hold buffers and 15 launch registers
among them), 8 from LVT to SLVT and 2 from SLVT to LVT, and all 209,056
wires and places stayed as routed. The final stage on the result read
-1.6 ps of hold on five SRAM write-data inputs at FF, where the stage had
read +3.04 ps. That final stage read its SPEF once, without a corner, and
so timed FF with the wrong parasitics; it now reads it for each corner.

Run ``vt-3`` is the same stage with the new shift reading
(``runs/closure.rst``) on the same database, four threads. It read shift
hold before its swaps as sign-off does, -7.59 ps at FF on 19 endpoints and
-6.70 ps at SS on 2, and ended at +3.01 ps at FF and +7.29 ps at SS in
shift, +3.01 ps at FF in func and +5.10 ps setup, with 77 swaps (67 from
LVT to RVT, 8 to SLVT, 2 back to LVT) and all 209,056 wires and places
kept.

Rounds on route-13's database (``eco-8``, ``route-14``)
--------------------------------------------------------

``eco-8`` ran the stage's rounds as of commit 40b92fc, which repaired
every check once any failed, on ``route-13``'s ``5_3_vt_swap.odb``. Figures
of its first round from ``reports/5_4_eco_steps.rpt`` (own extraction, ps):

==============================  =========  ========  ========  ========
Step                            Setup SS   Hold FF   Hold SS   Slews SS
==============================  =========  ========  ========  ========
before                          -0.66      +3.09     +13.02    3 over
``repair_design``               -0.66      +3.09     +13.02    0
setup, sizing                   -19.91     +3.09     +13.02    0
setup, buffers                  -18.97     +3.09     +13.02    0
func hold (111 buffers)         -18.97     +8.01     +24.68    0
after repair, stale wires       -9.72      +8.01     +24.68    0
sizing again                    +1.28      +8.01     +24.68    0
after the reroute               -8.21      +6.73     +24.68    0
==============================  =========  ========  ========  ========

Its sizing pass made no move and still ended 19 ps worse than it began. A
probe session that repeated the pass on the same input read the held nets
at their extraction throughout; the worst path after it gave 52.4 ps to
``rebuffer18203`` and the 100 um net before it, against 36.2 ps in
``sign-8``. That the pass left that net on the placement estimate after a
move that it tried and undid is the likely reading; it was not checked.
Without the held nets the same pass read +8.7 ps, as in ``route-13``. The
round
touched 308 nets, 7 of which routed more than a fifth heavier than
estimated, and it was dropped for its setup, so ``5_3_vt_swap.odb`` stood.

``route-14`` ran the stage as it now stands on the Vt swap stage's new
output (setup +0.60 ps, hold +3.09 ps at FF, 3 slews over at SS). Only
slews failed, so its one round ran ``repair_design`` alone (19 buffers),
routed 38 nets to no marker, read setup +0.39 ps, hold +1.47 ps at FF and
no slew over after the reroute, was kept, and ended the stage
(``closure.rst``, "Layout of the setup mend (route-14)").
