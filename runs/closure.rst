Closure runs
============

``route-6`` is the first run on the frozen outline. It is ``make`` from
synthesis on the flow of commit 01aa755, and it carries every fix that the
sign-off run on ``route-5`` (``sign-2``) pointed to at once: wider bank
channels, spread crossbar pins, padding for the cells that stood beside the
router's markers, the power grid from the current, a planned ``core_clk``
tree, delayed port clock roots, and a detailed route without a round cap.

What changed and why
--------------------

Outline
   The locked limits now hold the outline, so ``flow/floorplan.tcl`` takes
   the frozen core (348.948 x 192.240 um) from the settings instead of
   sizing it from the netlist, and the floorplan check fails on any other
   core. Synthesis gave 90,591 cells (90,787 in ``route-5``, the same logic
   in the forms of commit 101479d), 52.0% of the core after the scan swap.

Bank channels
   ``route-5``'s channels held 25 to 30% cell area over their whole width,
   but their rows serve the M4 pins of two SRAMs each, and 263 of the last
   1,773 markers stood in channel 1. The east region's rows north and south
   were 10 to 28% full against 48% in its middle. Each channel now takes
   3 um from the east region (22 to 25 um), which leaves the east region
   123.4 um wide.

Crossbar pins
   The data pins sat at the SRAM pin pitch of three M4 tracks (0.144 um),
   ``xbar_data[255:0]`` between 41.9 and 78.6 um. The input registers
   packed behind them, and 367 markers lay within 30 um of the edge. The
   pins keep their bit order but are spread over their whole half, about
   seven tracks apart (0.32 um), and the control pins over the band between
   the halves.

Cell padding
   The markers left in the east region stood beside one in ten of the
   five- and six-input AND-OR and OR-AND cells (AO221, AO32, OA33, OA222),
   against one in a hundred of other cells:

   ::

      cells near markers by master (count, share of east cells of that master)
      SDFHx1                 433  of  16435  2.6%
      OA222x2                162  of   2118  7.6%
      OA33x2                 105  of    750  14.0%
      AO32x1                  62  of    559  11.1%
      AO221x1                 26  of    124  21.0%

   Those cells get two sites of padding a side in every legalization, the
   others keep one.

Power grid
   Designed from the current (``runs/power_grid.rst``).

Clock trees
   Clusters of at most 40 um, the crossbar port registers on a tree of
   their own tied in at the ``core_clk`` mean, and a buffer chain at each
   ``pclkN`` root up to the ``core_clk`` mean at SS (``doc/skew_schedule.rst``).

Detailed route
   No round cap, within the stage's 4 h limit.

Placement
---------

Global placement took 35 min 29 s, and its timing-driven passes added
2.64% of cell area. Setup at SS with ideal clocks:

=============================  ===============  ===============
core_clk at SS                 route-5          route-6
=============================  ===============  ===============
global placement               -102.3 ps        -84.4 ps
legalization                   not recorded     -87.0 ps
after placement repair         +0.5 ps          +0.8 ps
detailed placement             not recorded     +2.8 ps
=============================  ===============  ===============

The input registers of the crossbar data now sit on average 13.8 um from
the west edge and 8.3 um from their pin's row. Thirty-seven of the 512
stand in channel 0, up to 75 um east of their pin, drawn there by the bank
write-data nets. ``xbar_data[71]``, whose path missed setup by 9.9 ps in
``route-5``, has its register 2.5 um from the edge and 9.9 um from the
pin's row.

Clock trees
-----------

The tree stage took 28 min, 21 of them in the port root chains, which
inserted one buffer at a time and estimated the whole design's parasitics
after each (the stage now measures the step with the first buffer and fills
the rest of the gap at once). Its lines (placement RC, SS):

::

   Crossbar port registers: 589 on their own tree, root at 15.1 100.5 um
   Crossbar group tap, pass 1: tap at 185.2 ps, 129 um away, group mean 362.9 ps against 346.0 ps
   Crossbar group tap, pass 2: tap at 157.3 ps, 131 um away, group mean 334.6 ps against 345.9 ps
   Port tree delay: pclk0, 11 buffers, mean 353.3 ps at SS against core_clk 345.9 ps
   Port tree delay: pclk1, 11 buffers, mean 352.9 ps at SS against core_clk 345.9 ps
   Port tree delay: pclk2, 10 buffers, mean 340.7 ps at SS against core_clk 345.9 ps
   Port tree delay: pclk3, 10 buffers, mean 338.4 ps at SS against core_clk 345.9 ps

A trial on ``route-5``'s placement with the group buffer on ``core_clk``
itself, before the trees were built, put it among the 24 clock gates'
sinks, whose tree then spanned the core: the ``core_clk`` mean rose from
337 to 390 ps. The group's input is therefore left open while the trees are
built and tied in afterwards.

After the tree repair, setup at SS was +5.5 ps for ``core_clk`` and at
least +9.0 ps for the port clocks, and hold at FF +7.8 ps, with 4,470 hold
buffers (``route-5``: 6,261).

Shift-mode hold was read on this database with one corner loaded at a
time, the shift constraints read after the placement parasitics, as
sign-off reads them after the SPEF. It is clean at both corners, where
``route-5`` missed output hold by 77.2 ps:

::

   CORNER SS MODE shift
   worst slack min 24.72
   CORNER FF MODE shift
   worst slack min 7.52

The first reading, with the constraints read before the parasitics,
showed output hold misses of 140 ps. The constraints count every port
budget from the register nearest its clock's mean arrival, picked when they
are read; picked with no wire parasitics, that was a west-strip register
whose leaf net runs 90 um, about 190 ps after the mean once the wires were
estimated. The flow's stages read the constraints the same way, so the
budgets that they repaired against counted from such a register too
(``pclk0``'s input budgets from a pin 42 ps after its mean at global
route). From the next run, every stage after the tree estimates the
placement parasitics before it reads the constraints.

The SRAM feeds landed between 57.9 ps early and 26.4 ps late at SS by the
placement estimate, worse than ``route-5``'s at this stage, because the
0.5 ps a micron weight keeps a feed on a near source that is too early.
From the next run the sources are aimed 10 ps early and an early pin gets
up to four BUFx2 (SLVT) buffers ahead of its feed. A trial of that stage on
this database put 17 of the 18 pins within 15 ps of plan at both corners;
``u_bank2_hi`` stayed 19.2 ps early at FF and 20.8 ps at SS.

Global route
------------

The global route met no overflow after its extra rounds, with 50% of M2
and 42% of M3 in use. Before repair, setup at SS read -281.5 ps on 797
endpoints, with slews up to 336 ps on nets that the placement estimate had
called short. ``repair_design`` (185 buffers on 120 nets) took it to -150.6
ps on 400 endpoints and setup repair to -24.0 ps on 2, both on bank 0's
address pins, at the end of a path from FIFO 3's port state in the east
region through the allocator and the bank arbiter:

::

   u_fifo3/port_down$_SDFF_PP1_/CLK   352.6 (clock network delay)
   ...
   wire22891/Y (BUFx24_ASAP7_75t_L)             34.7 1147.0
   u_bank0_hi/place9409/Y (BUFx3_ASAP7_75t_SL) 178.3 1325.3
   u_bank0_hi/u_macro/addr_in[0]                      1333.3 data arrival
   u_bank0_hi/u_macro/clk                       309.7 (clock network delay)
   -150.6 slack (VIOLATED)

Hold at FF then read -52.6 ps on 779 endpoints, against +7.8 ps after the
tree repair. Hold repair with global-route parasitics put in 605 buffers in
about 78 minutes, and after the incremental route the stage ended at -25.5
ps setup on 8 ``core_clk`` endpoints (TNS -81.1 ps), every port clock
positive, and hold +4.2 ps. The stage took 2 h 15 min, against 84 minutes
in ``route-5``. The worst hold path before repair shows where the time went:

::

   u_allocator/held_cell[1]$_DFF_P_/CLK       218.2 (clock network delay)
   u_allocator/free_map[112]$_SDFF_PP1_/D     367.9 data arrival time
   u_allocator/free_map[112]$_SDFF_PP1_/CLK   418.5 (clock network delay)
   -52.6 slack (VIOLATED)

The west strip's registers outside the crossbar group hang on leaves that
the tree reaches through one long net: the tree's level-5 buffer stands at
x = 126 um over bank 1, and a repair buffer in channel 0 drives 13 leaf
buffers spread 90 um over the west strip. Those registers come about
200 ps after the others at FF. ``route-5`` hid part of this by moving the
late leaves of the crossbar registers one buffer up, which this run no
longer does.

From the next run every ungated register west of bank 0 (1,863 on this
placement, the 589 crossbar port registers among them) is on the group's
own tree. Its latency is read on the build clock, the group root is tied to
the nearest tree net early enough by 0.45 ps a micron of buffered wire, the
wire is buffered, and BUFx12f buffers ahead of the group root bring its mean
to the ``core_clk`` mean. Trials of the tree stage on this run's placement
(placement RC, SS):

=============================================  =========  ==========
West strip group variant                       group      core_clk
                                               mean       mean
=============================================  =========  ==========
crossbar registers only, as run                334.6 ps   345.9 ps
all 1,863, tap by 0.15 ps/um, no delay         354.4 ps   337.7 ps
all 1,863, tap by 0.45 ps/um, one BUFx2        362.8 ps   335.6 ps
all 1,863, tap by 0.45 ps/um, one BUFx4        360.0 ps   335.4 ps
all 1,863, tap by 0.45 ps/um, one BUFx12f      342.7 ps   333.8 ps
=============================================  =========  ==========

Tied in, the group sat 30 ps early (304.0 ps), and a buffer ahead of its
root moves it in steps of about 40 ps, because the root's input is large;
the last variant lands 8.9 ps late, within the 15 ps of its plan, and is
the one committed.

Detailed route
--------------

The first round took 47 min 56 s at 12 threads and ended with 43,171
markers, against 36,855 in ``route-5``: the routing is not ready by the
measure of a first round below a few thousand.

::

   [INFO DRT-0199]   Number of violations = 43171.
   Viol/Layer          M1     M2     V2     M3     V3     M4     V4     M5     V5     M6     V6     M7
   CutSpcTbl            0      0      0      0    851      0    855      0    139      0     26      0
   EOL                  0   1878      0    204      0    244      0     91      0     28      0      1
   Metal Spacing      147   1003      0   1471      0   1493      0    408      0     97      0      1
   Recheck              4   4743      0   3414      0   1544      0    560      0    192      0     28
   Short                0   3591     60    844     24   2135    100    596     41    270      4      5
   eolKeepOut           0  13149      0    741      0   1366      0    735      0     84      0      3

=========================  ==========  ==========
First round, by kind       route-5     route-6
=========================  ==========  ==========
M2 end-of-line keep-out    12,558      13,149
M3 spacing and shorts      1,547       2,315
M4 spacing and shorts      1,694       3,628
M5, every kind             1,017       2,390
V3 and V4 cut spacing      1,106       1,706
total                      36,855      43,171
=========================  ==========  ==========

M2 stayed where it was, so neither the padding of the wide cells nor the
spread crossbar pins moved the bulk of the markers. The growth is on M3 to
M5 and their cuts, the layers that the new power grid uses more: M5 pairs
every 5.4 um instead of 10.8 um, a pair at every row end beside a macro,
and a via stack from M2 to M5 at every crossing, twice as many as before.
That is a reading of the counts by layer, not yet of their places.

The second round took 56 min 13 s and left 4,628 markers (``route-5``:
3,615). Most of the M3 to M5 growth was gone by then (51 markers on M5),
and M2 end-of-line keep-out (2,073) and M3 spacing (425) lead again. By
region, against ``route-5`` after the same round:

=================  ==========  ==========
Region             route-5     route-6
=================  ==========  ==========
west strip         692         708
channel 0          197         413
channel 1          449         667
channel 2          191         425
metadata and ring  68          94
east region        1,993       2,258
=================  ==========  ==========

The spread crossbar pins did not thin the markers of the west strip, and
the channels, 3 um wider, hold twice as many. Each channel now carries an
M5 pair at both row ends and about four more across it, each with a via
stack from M2 at every rail, where ``route-5`` had one or two, so the cells
beside the SRAM pins lost M2 and M3 room to the grid. That is a reading of
where the markers and the straps lie, not a measured cause. The next grid should
keep the row-end pairs, which the drop at the channel edges needs, and take
the regular M5 pitch in the channels and the east region back towards
10.8 um, where the estimate leaves margin (``runs/power_grid.rst``).

The third round took 28 min 18 s and left 2,548 markers (``route-5``:
1,773 after its third and last round): 1,176 in the east region, 476 in
channel 1, 427 in the west strip, 207 and 208 in channels 0 and 2. The
route was stopped in its fourth round, so ``route-6`` has no routed
database.

The marker report of the third round names the supply in 349 markers
against 170 in ``route-5``'s last, 297 of them M3 spacing to a VDD or VSS
shape, which on M3 can only be a pad of a V2 to V4 stack. Most of the rest
are M2 end-of-line keep-out between signal nets (1,122), which the grid
touches only through the M3 sites that its stacks take from the pin
escapes.

=================================  ==========  ==========
Third round, by kind               route-5     route-6
=================================  ==========  ==========
with a supply net                  170         349
M2, signal nets only               1,166       1,725
other                              437         474
total                              1,773       2,548
=================================  ==========  ==========

The grid of ``route-7`` therefore keeps the row-end pairs and places one
VDD and one VSS strap in every 8.1 um of M5 over standard cells, spread
evenly, instead of a pair every 5.4 um. That removes a third of the stacks.
The 10.8 um pitch would remove half, but leaves a rail up to 5.4 um from
its strap, and the east region already read 17.6 mV at that pitch on the
stock grid.

.. image:: ../doc/images/route6_markers_round1.png

Route-7
-------

``route-7`` is ``make signoff`` on the flow of route-6 with three changes:
M5 over standard cells at one VDD and one VSS strap per 8.1 um
(``power_grid.rst``), the whole west strip on the crossbar group's tree,
and the constraints read after the first parasitic estimate in every stage
after the trees. Synthesis was reused (same netlist as route-6). Every
stage ran on 12 threads, because the detailed route's thread count was set
for that target and make passed it on to every stage built for it. The
flow now sets 12 for every stage (CI: 8).

Global placement took 27 min 4 s, and repair after placement ended at
+0.8 ps. The trees and the repairs after them then had to be run three
times.

SRAM feeds
   The first tree stage left two bank pins far late at SS, ``u_bank0_hi``
   by 88.8 ps and ``u_bank2_lo`` by 67.1 ps, and its hold repair took 6,295
   buffers. The stage took the feed buffer at 13 ps, where with its wire
   it measured 33 to 42 ps at FF, so its first picks were all late, and its
   corrections overshot to sources 50 to 110 ps early. The best-source rule
   then kept the late source. The stage now starts from 33 ps, corrects four
   times instead of twice, and counts an early miss only beyond the 30 ps
   that its delay buffers can take. On a copy of the tree database all 18
   pins landed within 12.4 ps of the register mean at both corners, and
   the second pass of the stage gave the same figures. Its hold repair took
   5,055 buffers.

Trunk buffers
   The second global route read -399.2 ps setup on 681 endpoints before
   repair (route-6: -281.5 ps on 797), with the launch clock of the worst
   path at 410.8 ps. A global route of the same database on its own gave
   the register clock pins a mean of 355.4 ps and 1,360 registers 40 to
   80 ps after it. On the placement estimate the same tail stood 30 to
   62 ps after a mean of 336.0 ps, on 56 leaves in channel 0, the south of
   channel 2 and a few east. Their level-4 buffers stood in the next
   channel, across an SRAM column:

   ::

      clknet_4_5__leaf_core_clk_regs   n=17 driver (132,139) sinks' centre (78,159)
      clknet_4_2__leaf_core_clk_regs   n=14 driver (145,56)  sinks' centre (190,40)
      clknet_4_1__leaf_core_clk_regs   n=17 driver (126,55)  sinks' centre (95,60)

   ``clkbuf_leaf_70``'s input arrived at 355.0 ps at SS, against 285.5 ps
   for a leaf fed from a level-4 buffer beside it. The tree stage now moves
   every trunk buffer of the register tree that stands more than 20 um
   from the centre of its sinks to that centre, deepest level first
   (16 buffers here). On a copy of the placement:

   ==========================================  ============  ============
   core_clk registers at SS, placement RC      before        after
   ==========================================  ============  ============
   mean                                        336.0 ps      332.4 ps
   latest                                      398.3 ps      380.3 ps
   earliest                                    306.6 ps      308.9 ps
   more than 30 ps after the mean              1,308         33
   ==========================================  ============  ============

   The latest register is still 30 ps over the 350 ps insertion limit on
   this estimate, before the routed wires add about 20 ps. The first 75 ps
   at SS are spent between the ``core_clk`` pin on the north edge and the
   tree root at the centre of the block, and the tree then has five levels
   of buffers. Neither was changed in this run.

The third pass of the tree stages ran with both fixes. All 18 SRAM clock
pins landed within 11.5 ps of the register mean at SS and FF, the tree
repair put in 5,604 hold buffers and ended at +5.3 ps setup and +7.7 ps
hold, and shift-mode hold read +22.9 ps at SS and +8.0 ps at FF, each
corner on its own.

Global route took 33 min 49 s, against 2 h 15 min in ``route-6``. It needed
12 extra rounds and ended without overflow. Repair then took setup from
-384.2 ps to +4.1 ps and put in 470 hold buffers:

=========================  ==================  ==================
core_clk at global route   before repair       after repair
=========================  ==================  ==================
setup at SS                -384.2 ps (292)     +4.1 ps
after ``repair_design``    -150.1 ps (259)
hold at FF                 -24.7 ps (62)       +7.4 ps
=========================  ==================  ==================

The worst paths before repair were weak cells in the sequencers driving 20
to 27 fF of global-route wire to the ring and bank address pins, which
``repair_design`` and 135 resized cells with 20 buffers closed. Without the
late leaves of ``route-6`` the hold repair had 435 endpoints to mend
instead of 779, and the route did not stall on it.

The detailed route started at once. Its first round took 47 min 6 s on 12
threads and ended with 39,568 markers:

::

   [INFO DRT-0199]   Number of violations = 39568.
   Viol/Layer          M1     M2     V2     M3     V3     M4     V4     M5     V5     M6     V6     M7
   CutSpcTbl            0      0      0      0    729      0    757      0    135      0     17      0
   EOL                  0   1713      0    160      0    236      0     87      0     18      0      2
   Metal Spacing      148   1036      0    701      0   1220      0    360      0     99      0      2
   Recheck              6   4814      0   3300      0   1410      0    439      0    121      0     16
   Short                0   3542     70    683     23   1796    108    482     27    214      2      4
   eolKeepOut           0  12633      0    655      0   1141      0    605      0     48      0      9

=========================  ==========  ==========  ==========
First round, by kind       route-5     route-6     route-7
=========================  ==========  ==========  ==========
M2 end-of-line keep-out    12,558      13,149      12,633
M3 spacing and shorts      1,547       2,315       1,384
M4 spacing and shorts      1,694       3,628       3,016
M5, every kind             1,017       2,390       1,973
V3 and V4 cut spacing      1,106       1,706       1,486
total                      36,855      43,171      39,568
=========================  ==========  ==========  ==========

M3 came back below ``route-5``, as the 8.1 um pitch meant it to, but M4 and
M5 kept most of route-6's growth, so the first round is still ten times
the few thousand that mark a routing ready to finish.


The second round took 54 min 52 s and left 3,787 markers (``route-6``:
4,628, ``route-5``: 3,615). Those that name a supply net fell from 575 in
``route-6`` to 293, and M2 end-of-line keep-out (1,833) leads again.

=================  ==========  ==========  ==========
Second round       route-5     route-6     route-7
=================  ==========  ==========  ==========
west strip         692         708         700
channel 0          197         413         347
channel 1          449         667         558
channel 2          191         425         274
metadata and ring  68          94          76
east region        1,993       2,258       1,813
with a supply net              575         293
total              3,615       4,628       3,787
=================  ==========  ==========  ==========

The third round took 25 min 38 s and left 2,019 markers (``route-6``:
2,548, ``route-5``: 1,773 where it was capped), 120 of them beside a supply
net (``route-6``: 349): 847 in the east region, 423 in the west strip, 369
in channel 1, 203 and 148 in channels 0 and 2. The fourth round took
9 min 1 s and left 36 markers, and the fifth took 7 s and left none. The
detailed route took 7,882.9 s in all, with a peak of 21.1 GB, restarted
from the global-route database after the session that began it had
ended. The final stage took 263.9 s and the GDS merge 26.9 s.

``route-7`` is the first run whose routed database holds no router marker.

Sign-off of route-7 (sign-3)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

``signoff run signoff/baikal_rpb.toml -j 8 --record`` on route-7's final
database and GDS gave SIGNOFF FAIL. The figures below were read from its
report before the machine that held the run was replaced; the report, the
verdict line and the own scripts' results were not kept, and its
``runs/signoff.csv`` rows were later written over by the next recorded
run.

==============================  ==============================================
Item                            Result
==============================  ==============================================
lock, size, structure           pass
placement, design, grid         pass
equiv, crossings                pass
bench, coverage                 pass (17 bench figures)
parasitics, corners             pass
macros                          pass (15)
power                           pass (163.4 mW)
gatesim                         pass (20)
rebuilt, frozen, antenna        not applicable
routing                         pass: no marker, no short
lvs                             pass
ir                              pass: VDD 1.27% (worst 8.87 mV), VSS 1.20%
                                (8.40 mV), against 3% (21 mV)
slack                           fail: func setup -39.7 ps at SS on 7
                                endpoints, TNS 68.6 ps; func hold -1.1 ps
                                at FF; shift hold -15.3 ps at SS on 3
electrical                      fail: slew 355.7 ps at SS on 1 pin
drc, clocks                     not read
sdc, constrained, exceptions    not read
mutants, record                 not read
==============================  ==============================================

The routing, LVS and IR rows of ``signoff/pending`` were taken out, since
the run reported that nothing failed under them. The worst setup path runs
from ``u_sequencer2/enq_seq[10]`` to ``u_sequencer2/desc_len[4]`` (+4.1 ps
after repair at global route, with global-route RC); the worst func hold
from ``u_metadata/ready[320]`` to the scan input of
``u_fifo1/cell_data[1073]``, and the worst shift hold from ``scan_in[13]``
to the scan input of ``u_fifo1/rd_entry[1]``. The slew miss stands on
``u_sequencer2/_5745_/B``.

The hand-off views of route-7 were built (14 views, 9 read-backs passed),
and its SS timing view with routed parasitics gave mean arrivals of
289.3 ps for ``core_clk``, 308.3 to 316.8 ps for ``pclk0`` to ``pclk3``
and 297.0 ps for ``test_clk``. Route-7's clock report on the routed
database was not read before the machine was replaced.

Route-8
-------

``route-8`` is ``make signoff RECORD=--record`` on commit c0c63ea from an
empty build folder, with the netlist of route-6 and route-7 and four
changes to the ``core_clk`` trees, each from a path read on route-7's
placement:

Single-load stages
   The tree builder hangs the registers behind a split buffer of their own
   (``clkbuf_regs_0_core_clk``) that drives one buffer 4 um away, pads the
   clock gates' tree with delay buffers to match it, and breaks each
   level-2 branch with a repeater that drives one buffer. The split buffer
   alone added 31 ps at SS to 7,600 registers, of the 75 ps between the
   ``core_clk`` pin and the first level. Every buffer of the ``core_clk``
   trees that drives a single buffer or clock gate is now taken out and
   its load joined to its input.

Clock gates
   The builder clusters the 24 FIFO clock gates like registers, so one leaf
   drove entries 1 and 3 of ``u_fifo1`` and entries 0 and 5 of
   ``u_fifo3``, 85 um apart, and those entries held the latest FIFO
   registers. The leaves that drive only gates are taken out, and each
   gate takes its clock from the nearest buffer that then drives gates.

Far leaves
   The leaf of ``u_port1``'s ``core_clk`` registers at the east edge hung
   135 um from its driver, a buffer that net repair had split off a
   level-4 net, and its registers were the latest of the domain at
   381.7 ps. A leaf more than 40 um from its driver now moves to the
   nearest buffer of the deepest trunk level if that one is at least 20 um
   nearer.

West trunk
   The ``u_bank0_hi`` feed was hung on the west strip group's trunk from
   154 um away, and its wire took the group from 2.6 ps to 23.4 ps after
   the ``core_clk`` mean at SS. The trunk nets of that group are no longer
   a source for SRAM feeds, and the group's tap is the one with the
   earliest estimate, since no tap may now leave it 30 ps early.

On route-7's placement, with placement RC at SS, the tree and its repair
then gave:

==========================================  ============  ============
core_clk registers at SS, placement RC      route-7       route-8 tree
==========================================  ============  ============
latest                                      381.7 ps      337.2 ps
mean                                        336.4 ps      311.0 ps
crossbar group mean                         359.8 ps      312.0 ps
hold buffers after the tree repair          5,604         4,810
setup after the tree repair                 +5.3 ps       +4.9 ps
hold after the tree repair                  +7.7 ps       +7.6 ps
==========================================  ============  ============

A first run of route-8 reached its sign-off run, which wrote its figures
to ``runs/signoff.csv``, but the machine that held it was replaced before
its reports were read, and every other result of it was lost. The run was
made again from an empty build folder on the same commit and thread
counts, and its sign-off run wrote the same 18 figures to the last digit,
so the flow repeats exactly from synthesis to sign-off.

The run took 3 h 2 min from synthesis to the last own check on this
machine: synthesis 2 min 30 s, the floorplan stages 2 min 44 s, global
placement 16 min 38 s, legalization to detailed placement 4 min 19 s, the
trees 4 min 19 s, the SRAM feeds, scan reorder and tree repair 7 min 23 s,
global route 20 min 43 s, detailed route 52 min 44 s, the final stage
3 min 5 s, the GDS 13 s, the ``signoff`` command about 45 min and the own
scripts about 20 min.

The tree stages gave what the trial on route-7's placement gave: the
single-load stages (7 of them), the gates' leaves (6) and 9 far leaves were
taken out, the west strip group was tied in at 308.4 ps against a mean of
309.3 ps at SS, each pclk root took 9 delay buffers, all 18 SRAM clock pins
landed within 9.4 ps of the register mean at both corners, and the tree
repair ended at +4.9 ps setup and +7.6 ps hold with 4,810 hold buffers.

Global route needed 10 extra rounds and ended without overflow. Repair took
setup from -289.2 ps on 313 endpoints (``route-7``: -384.2 ps on 292) to
+3.4 ps and hold from -27.4 ps to +3.3 ps with 726 hold buffers. The
detailed route ran 8 rounds to no marker in 52 min 44 s with a peak of
21.0 GB: 39,683, 3,849, 2,255, 59, 5, 4, 4 and 0.

Sign-off of route-8 (sign-4)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

``signoff run signoff/baikal_rpb.toml -j 8 --record`` gave SIGNOFF FAIL:
24 checks passed; drc failed only on its pending row, since nothing failed
under it; slack, clocks and electrical stayed open on their rows; frozen,
antenna, rebuilt, levels, faults and record were not applicable.

==============================  ==============================================
Item                            Result
==============================  ==============================================
routing                         pass: no marker
drc                             pass on the deck (0 judged markers on 144 of
                                720 windows; 61,712 markers in 18 rules that
                                stock blocks break too, not judged); the
                                pending row failed
lvs                             pass
ir                              pass: VDD 1.30% (9.07 mV), VSS 1.21%
                                (8.44 mV), against 3%
power                           pass: 163.3 mW
slack                           func setup -24.7 ps at SS on 11 endpoints
                                (TNS 151.9 ps); func hold -7.6 ps at FF on
                                18; shift hold -7.4 ps at SS on 2 and
                                -7.6 ps at FF on 19
electrical                      slew at SS on 2 pins, 348.8 ps and 333.3 ps
                                (limit 320)
clocks                          clock slew at TT 62.7 ps on 2 of 22,463 pins
                                (limit 60); core_clk port skew 22.5 ps
                                (limit 47.05)
==============================  ==============================================

The worst setup path runs from ``u_allocator/clear_pending[0]`` through
five buffers and seven gates to ``u_allocator/clear_mask[101]``; its launch clock arrives at 277.4 ps and
its capture clock at 230.4 ps at SS, so 47 ps of the miss is skew inside
the ``core_clk`` tree. The worst func hold path is a scan path from
``u_metadata/ready[320]`` to the scan input of ``u_fifo1/cell_data[1073]``,
the worst shift hold at SS runs from ``scan_in[13]`` to the scan input of
``u_fifo1/rd_entry[1]``. The two clock pins over 60 ps at TT hang on
``clkbuf_leaf_59_core_clk_xbar``, a ``BUFx16f`` in SLVT with 30 sinks.

The own scripts on the final database: utilization 38.2% (bar 60%), hold
buffers 2.44% of the standard-cell area (5,536 buffers, 403.6 of
16,521 um2), SLVT 15.3% of 99,200 standard cells, pin order, four-state
reset and the scan shift simulation (1,970 shift cycles) passed, and each
bad input failed as it must. The clock report failed 14 items:

- ``core_clk`` skew 80.2 ps at SS against 80 ps; insertion passes at
  330.2 ps (``route-5``: 355.9 ps), mean 289.2 ps;
- ``u_bank2_hi`` 21.2 ps late at SS, and ``u_meta_b0`` and ``u_meta_b1``
  18.8 to 28.0 ps early at both corners, against 15 ps;
- the four ``pclkN_root`` groups 17.3 to 26.7 ps late at SS against the
  ``core_clk`` mean.

The routed ``core_clk`` tree came out 20 ps faster than the placement
estimate that the tree stage plans with (mean 289.2 ps against 309.3 ps at
SS), while the pclk trees, built to that estimate with their delay
buffers, did not: so the pclk roots stand late against the routed mean,
and the SRAM feeds, sized against it too, miss in both directions.

Attempts on the open items
--------------------------

Each item that ``signoff/pending`` still holds has had the following
attempts, each in a run of its own, with the record that gives its figures.

.. list-table::
   :header-rows: 1

   * - Item
     - Attempt and its result
     - Record
   * - routing, drc, lvs
     - M2 and M3 held back in global route (60% and 40%) and one site of padding a side: 1,773 markers after three capped rounds, 1,429 at sign-off
     - ``route.rst`` (route-5), ``signoff.rst``
   * - 
     - Bank channels 3 um wider, crossbar pins spread, wide AND-OR cells padded by two sites, no round cap: first round 43,171, third 2,548
     - this record, route-6
   * - 
     - M5 over standard cells at 8.1 um instead of 5.4 um pairs: first round 39,568, second 3,787, third 2,019, fifth none; routing and LVS pass at sign-off
     - this record, route-7 and sign-3
   * - ir
     - Stock grid: 6.98% at sign-off
     - ``signoff.rst`` (sign-2)
   * - 
     - Grid from the current, M5 pairs at 5.4 um with row-end pairs, M8 at 10.8 um: 1.21% estimated
     - ``power_grid.rst``
   * - 
     - M5 at 8.1 um: a study variant at 1.67%; sign-off on route-7 measured VDD 1.27% and VSS 1.20%, a pass
     - ``power_grid.rst``, this record (sign-3)
   * - slack
     - Repair at global route with margins: setup -9.9 ps and hold -0.27 ps at sign-off
     - ``route.rst``, ``signoff.rst``
   * - 
     - Port roots delayed to the core_clk mean for shift hold: +22.9 ps at SS and +8.0 ps at FF after the tree (route-7, placement estimate)
     - ``doc/skew_schedule.rst``, this record
   * - 
     - Post-route ECO on a copy of route-5: setup +0.45 ps, hold +5.25 ps (func) and +7.58 ps (shift) at FF, 14 new shorts
     - ``eco.rst`` (eco-3)
   * - 
     - Post-route Vt swap on route-8's routed database, no wire changed: setup -24.7 ps to +5.1 ps on the stage's own extraction; hold unchanged, every cell on its paths already LVT
     - ``eco.rst`` (vt-1)
   * - clocks, clock report
     - Clusters of at most 40 um: latest register 30 ps earlier on route-5's placement
     - ``route.rst``
   * - 
     - West strip on the crossbar group's tree, tied in at the mean, and SRAM feeds judged at both corners
     - this record, route-6
   * - 
     - Trunk buffers moved to their sinks and the SRAM feed estimate corrected: SRAM pins within 11.5 ps, latest register 380.3 ps at SS (placement estimate)
     - this record, route-7
   * - 
     - Single-load stages, gates' leaves and far leaves taken out of the trees, west trunk no feed source: latest register 337.2 ps at SS on route-7's placement (placement estimate); routed, insertion 330.2 ps passes and port skew passes, but skew is 80.2 ps against 80, two clock pins are at 62.7 ps at TT, the pclk roots stand 17 to 27 ps late and three SRAMs miss their plan
     - this record, route-8 and sign-4
   * - electrical
     - ``repair_design`` at global route with 15% margins: 8 pins over 320 ps at SS at sign-off
     - ``signoff.rst`` (sign-2)
   * - 
     - The same on route-7's global route: none left at global-route RC
     - this record
   * - 
     - Post-route ECO on a copy of route-5: no slew over its limit after the reroute
     - ``eco.rst`` (eco-3)
   * - 
     - Post-route Vt swap of the two drivers over the limit in route-8: one pin left over on the stage's own extraction
     - ``eco.rst`` (vt-1)
