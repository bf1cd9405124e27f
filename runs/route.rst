Detailed route, global-route trials and the first full pass
============================================================

``route-3`` continued ``route-2`` from its global route (the same database
and guides; commit 76a2578 for every stage up to global route) with the
detailed route of commit 956cd8a, which capped the router at four rounds
and wrote the marker report after each round from the second on. It was
ended by the flow's three-hour stage limit early in its fourth round, so
it has no routed database. ``route-4`` and ``grt-rep`` were trials at
global route on the same tree-stage database, run beside it on three
threads. ``route-4``'s global route was then taken into the stage (commit
62a8e57), and its detailed route runs one round.

route-3: rounds of detailed routing
-----------------------------------

Pin access took 9 min 21 s. The first round repeated ``route-2`` to the
marker (59,866) at the same pinned thread count (12), as expected. The
next rounds:

::

   [INFO DRT-0199]   Number of violations = 59866.
   [INFO DRT-0199]   Number of violations = 12512.
   [INFO DRT-0199]   Number of violations = 10539.

The fourth round had reached half of the block with 6,569 markers when the
stage limit ended it:

::

       Completing 50% with 6569 violations.
       elapsed time = 00:14:13, memory = 18016.16 (MB).
   Command exited with non-zero status 124
   5_2_detail_route 10802.55 s 21397836 KB
   make: *** [flow/flow.mk:104: build/flow/results/5_2_detail_route.odb] Error 1

Status 124 is the exit of ``timeout`` at the stage limit (``STAGE_TIMEOUT``,
three hours).

=====  ===============  ==========  ==============================================
Round  Markers          Time        Largest kinds after the round
=====  ===============  ==========  ==============================================
0      59,866           50 min 43   M2 end-of-line keep-out 19,692, M2 shorts 7,911
1      12,512           58 min 07   M2 end-of-line keep-out 4,446, M2 end of line 986
2      10,539           45 min 49   M2 end-of-line keep-out 3,501, M4 891
3      6,569 at half    stopped     the stage limit of three hours
=====  ===============  ==========  ==============================================

Where the markers are
~~~~~~~~~~~~~~~~~~~~~

The report after round 1 (12,512 markers) was read by
``scripts/marker_map.py``, which counts them by kind and by 10 um column
and draws their density (``doc/images/route3_markers_round1.png``, 2 um
bins, red up to 20 and black from 40). Most of them lie in three places:

- the west strip, within 10 um of the crossbar pins (2,046), mostly in its
  lower half, beside the pins of the 512-bit write channel;
- the three bank channels east of each SRAM column (x = 70 to 90 um:
  1,322; 120 to 140 um: 2,751; 180 to 200 um: 1,665), where the SRAM data
  pins and the logic that they serve share a channel of 22 um;
- the east region, spread thinly and evenly (about 300 a 10 um column).

.. image:: ../doc/images/route3_markers_round1.png

A count of cell area in 5 um bins from the global-route DEF (a one-off
script, not kept) gave at most 74% and mostly 50 to 70%, so no bin is
over-full; the markers gather at the crossbar and SRAM pin edges rather
than where the cell area is highest.

Diagnosis
~~~~~~~~~

Most markers are the end-of-line keep-out of M2, M3 and M4 (the kit's
``LEF58_EOLKEEPOUT``), then shorts on M2. The global route held back 15%
of each layer and left M2 at 33% average use. The likely cause is that it
counts as free the M2 tracks that the cells' M1 pins need for their vias,
so where pins are dense the detailed router meets more M2 wires than it
has room for; this is inferred from the kinds and places of the markers,
not measured. The rounds
after the first remove about four in five markers in round 1 and few in
round 2, at 46 to 58 minutes a round, so at this rate the routed database
cannot be brought to zero markers in one session's time.

route-4: global-route adjustment by layer
-----------------------------------------

The same global route with M2 held back by 60% and M3 by 40%, other layers
by 15% (the stage as committed holds back 15% everywhere):

::

   M2              616569        268124           43.49%             0 /  0 /  0
   M3             1333612        513093           38.47%             0 /  0 /  0
   M4             1490805        539647           36.20%             0 /  0 /  0
   M5             1718189        316363           18.41%             0 /  0 /  0
   M6             1393277        443695           31.85%             0 /  0 /  0
   M7             1368498         42502            3.11%             0 /  0 /  0
   [INFO GRT-0303] Global routing runtime = 00:25:13

=======================  ===============  ===============
Figure                   15% everywhere   M2 60%, M3 40%
=======================  ===============  ===============
M2 demand (gcell edges)  480,931          268,124
M3 demand                615,258          513,093
M4 demand                388,963          539,647
Overflow                 0                0
Wire length              1,421,068 um     1,447,977 um
Run time                 about 9 min      25 min 13 s (3 threads)
core_clk WNS (SS)        -243.1 ps        -388.4 ps
core_clk failing         903              964
Hold WNS (FF)            -16.2 ps         -17.4 ps
=======================  ===============  ===============

The route moves almost half of the M2 demand up to M4 and M5 without
overflow, for 2% more wire, which is what the end-of-line markers call
for. It costs 145 ps of core_clk slack at global-route RC, from longer
detours and more vias on the worst paths. After ``route-3`` was stopped,
this adjustment was committed as the stage (62a8e57) and the trial's
database, guides and reports, made by the same commands on three threads
in place of eight, were taken as the stage's results, so that the
detailed route could start at once. A clean build recomputes them on
eight threads.

grt-rep: repair at global route
--------------------------------

The committed global route, followed by ``repair_design`` and
``repair_timing -setup -max_passes 20 -skip_gate_cloning`` on global-route
parasitics, on three threads:

::

   [INFO RSZ-0034] Found 71 slew violations.
   [INFO RSZ-0036] Found 1 capacitance violations.
   [INFO RSZ-0039] Resized 6 instances.
   [INFO RSZ-0038] Inserted 113 buffers in 71 nets.
   Timing 5_1_after_design: core_clk   WNS   -477.7 ps, TNS   -81110.8 ps, 1056 failing
   [INFO RSZ-0094] Found 1073 endpoints with setup violations.
        850* |     183 |     301 |      252 |      0 |    44 |    +0.0% | -253.522 |    -9023.6 |   -21864.4 |   1073 | u_allocator/write_rows\[9\]$_SDFFE_PP0P_/D

``repair_design`` took 13 min 49 s on three threads and finished; the
earlier trial in the stage had been stopped after 13 minutes. Its buffers
made core_clk worse by 235 ps, and ``repair_timing`` then won that back
to -253.5 ps in 850 moves over 42 minutes without moving the worst
endpoint, and was stopped. Total negative slack fell from -81.1 ns to
-21.9 ns. The worst endpoint stays the allocator's candidate row, behind
the decode of the registered taken cell into a 256-bit mask and the
find-first over the free map (``placement.rst``): repair cannot shorten
it, and the cause is the logic depth of one cycle.

route-4: detailed route on the new guides
-----------------------------------------

The first round on ``route-4``'s guides took 38 min 41 s at 12 threads
(50 min 43 s for ``route-3``) and left 41,926 markers (59,866). End-of-line
keep-out on M2 fell from 19,692 to 13,839 and shorts on M2 from 7,911 to
3,611, while M4 took more (keep-out 2,165 to 1,549, spacing 962 to 1,070,
shorts 851 to 975):

::

   [INFO DRT-0199]   Number of violations = 41926.
   Viol/Layer          M1     M2     V2     M3     V3     M4     V4     M5     V5     M6     V6     M7
   EOL                  0   1942      0    292      0    333      0     58      0     26      0      5
   Metal Spacing      150   1119      0    923      0   1070      0    258      0     76      0     10
   Recheck             13   5183      0   3769      0   1540      0    579      0    169      0     41
   Short                0   3611     90    998     16    975     68    294     28    165      1     13
   eolKeepOut           0  13839      0    990      0   1549      0    252      0     82      0     15
   [INFO DRT-0267] cpu time = 07:16:15, elapsed time = 00:38:41, memory = 18190.91 (MB), peak = 19778.74 (MB)

With ``-droute_end_iter 1`` the router went on into a second round
(``Start 1st optimization iteration``), so the cap counts the rounds after
the first. The second round took 53 min 56 s and left 5,732 markers, the
stage 1 h 43 min 42 s in all (pin access, two rounds and the antenna
check, which found no violation):

::

   [INFO DRT-0199]   Number of violations = 5732.
   Viol/Layer          M1     M2     V2     M3     V3     M4     V4     M5     V5     M6     V6     M7
   CutSpcTbl            0      0      0      0    174      0     90      0     17      0      3      0
   EOL                  0    464      0     52      0     86      0     15      0      3      0      1
   Metal Spacing       45    107      0    365      0    119      0     34      0      3      0      1
   Recheck              5    405      0    248      0     23      0      3      0      0      0      0
   Short                0    254      4     72      0     72      0      1      0      4      0      0
   eolKeepOut           0   2409      0    204      0    380      0     54      0     12      0      3
   [INFO ANT-0002] Found 0 net violations.
   [INFO ANT-0001] Found 0 pin violations.

=====  ==================  ==================
Round  route-3 (markers)   route-4 (markers)
=====  ==================  ==================
0      59,866 (50 min)     41,926 (39 min)
1      12,512 (58 min)     5,732 (54 min)
2      10,539 (46 min)     not run
=====  ==================  ==================

The markers left sit where those of ``route-3`` did
(``doc/images/route4_markers.png``, drawn from the final report by
``scripts/marker_map.py``): 559 within 10 um of the crossbar pins, 485,
953 and 651 in the three bank channels, and 150 to 260 a 10 um column
over the east region. Wire length is 1,210,886 um with 1,251,713 vias.

.. image:: ../doc/images/route4_markers.png

This routed database, with its 5,732 markers, is the one that the final
stage, the GDS and the whole sign-off run take (``signoff.rst``).

eco-1: repair and detailed routing on the routed database
----------------------------------------------------------

A trial stage read ``route-4``'s detailed route, extracted it (the slack
read -314.9 ps and hold -10.2 ps, as in sign-off), ran ``repair_design``
and hold repair (260 buffers for 269 slews, 80 hold buffers), legalized the
new cells with the others locked, removed the wires of the 414 nets that
they touched, and ran ``global_route -start_incremental`` and
``-end_incremental`` and then ``detailed_route``, on six threads. Pin access
took 18.5 minutes, and the router then routed every net again over the old
wires:

::

   [INFO DRT-0195] Start 0th optimization iteration.
       Completing 30% with 1694006 violations.

The global route of a database read afresh has no routes in memory, so the
incremental call routed every net and wrote guides for all of them. The
trial was stopped and is not a stage of the flow. Slews and hold are
repaired at global route instead (``route-5``).

route-5: the allocator change, cell padding and repair at global route
-----------------------------------------------------------------------

The allocator now clears a new candidate from its bank's map through a
registered one-hot mask (``doc/plan.rst``, RTL freeze), so the find-first
starts from registers. Cells are padded by two sites on each side in global
placement and by one site in every legalization, for the M2 end-of-line
keep-out that made half of ``route-4``'s markers. After the tree, each
leaf that clocks crossbar port registers more than 30 ps after the mean of
the core_clk registers at SS takes its input one buffer nearer the root
(30 of 47 such leaves), against ``route-4``'s port skew of 62.5 ps. Global
route is followed by ``repair_design``, setup and hold repair, each with
legalization and an incremental global route.

=============================  ===============  ===============
core_clk at SS                 route-4          route-5
=============================  ===============  ===============
global placement               -200.3 ps        -102.3 ps
after placement repair         +0.4 ps (a)      +0.5 ps
after the tree and repair      -24.5 ps (a)     +5.7 ps
global route, before repair    -388.4 ps        -37.9 ps
failing endpoints there        964              75
=============================  ===============  ===============

(a) The stages that ``route-1`` to ``route-4`` share, on the RTL before this
change.

Global placement took 40 minutes (31 without padding), and global route
needed 11 extra rounds to reach no overflow (9 min 29 s):

::

   Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
   M2              618357        315396           51.01%             0 /  0 /  0
   M3             1346646        560462           41.62%             0 /  0 /  0
   M4             1504425        543130           36.10%             0 /  0 /  0
   Total          7978204       2121574           26.59%             0 /  0 /  0

The repair after global route ran as follows (``flow/global_route.tcl``):

=============================  ==========  ==========  ====================
Step                           core_clk    failing     hold at FF
=============================  ==========  ==========  ====================
global route                   -37.9 ps    75          -14.8 ps on 46
repair_design                  -37.9 ps    76          -13.8 ps on 46
setup repair (margin 5 ps)     +5.2 ps     0
hold repair and reroute        -14.2 ps    6           +7.9 ps
=============================  ==========  ==========  ====================

``repair_design`` fixed 105 slews with 154 buffers and 34 resizes, and
setup repair made 108 moves. Hold repair inserted 365 buffers but, with
global-route parasitics, took 30 minutes. The last setup miss is a
``config_regs`` path into ``cell_pending`` whose launching register is
clocked 389.6 ps after the edge and its capturing register 336.3 ps, so the
insertion delay at SS stands above the 350 ps target on this tree too.
Detailed routing was started from this global route.

The core_clk tree of ``route-5`` is later than ``route-4``'s. With
placement RC on each global-route database, at SS:

===========================  ===============  ===============
core_clk registers           route-4          route-5
===========================  ===============  ===============
mean arrival                 321.4 ps         341.2 ps
latest arrival               388.4 ps         402.2 ps
write_data registers, mean   375.3 ps         372.3 ps
write_data, latest           388.4 ps         391.2 ps
===========================  ===============  ===============

Trees built again from ``route-5``'s placement, without the SRAM feeds and
the leaf move, show where the 20 ps come from (placement RC, SS):

===============================  ========  ========  ===============
Tree stage variant               mean      latest    write_data mean
===============================  ========  ========  ===============
as committed (diameter 60 um)    341.4 ps  425.1 ps  382.9 ps
with ``-balance_levels``         341.4 ps  425.1 ps  382.9 ps
cluster diameter 40 um           341.3 ps  395.4 ps  379.6 ps
===============================  ========  ========  ===============

The padded placement itself gives the later tree, and the leaf move then
took the write-channel registers from 382.9 to 372.3 ps on average and the
latest of them from 406.4 to 391.2 ps. Port skew against the mean, about 50
ps by this estimate, is still over the 47 ps budget. A cluster diameter of
40 um cut the latest arrival by 30 ps at the same mean; it has not been
taken through routing.

route-5: detailed route
-----------------------

Three rounds took 2 h 1 min 39 s at 12 threads, and the antenna check found
no violation. The padded cells cut the first round's M2 end-of-line
keep-out only from 13,839 to 12,558, but the later rounds converged faster:

=====  ==================  ==================
Round  route-4 (markers)   route-5 (markers)
=====  ==================  ==================
0      41,926 (39 min)     36,855 (42 min)
1      5,732 (54 min)      3,615 (55 min)
2      not run             1,773 (24 min)
=====  ==================  ==================

::

   [INFO DRT-0199]   Number of violations = 1773.
   Viol/Layer          M1     M2     M3     V3     M4     V4     M5     V5     M6
   CutSpcTbl            0      0      0     64      0     35      0     18      0
   EOL                  0    141      7      0     16      0      3      0      2
   Metal Spacing        9     38    127      0     34      0     13      0      2
   Recheck              1    170    130      0     16      0      0      0      0
   Short                0     75     16      0      9      0      1      0      0
   eolKeepOut           0    741     31      0     58      0      9      0      6

The markers left gather where ``route-4``'s did (``doc/images/route5_markers.png``):
367 within 30 um of the crossbar pins, 257 in the channel east of bank 1,
and about 1,000 spread over the east region. Extracted timing in the final
stage reads core_clk -8.9 ps on 2 endpoints (TNS -15.5 ps) and hold -4.5 ps
on 8 endpoints, against -314.9 ps and -10.6 ps for ``route-4``.

.. image:: ../doc/images/route5_markers.png
