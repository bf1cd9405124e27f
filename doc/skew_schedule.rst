Clock trees and skew schedule
=============================

Baikal-RPB has five clocks, all entering as pins and all asynchronous to each
other. ``core_clk`` runs at 1.0625 GHz (941 ps) and clocks the cell store
and everything up to the write side of the port FIFOs. Each ``pclkN`` runs
at 1.0 GHz (1000 ps) and clocks the read side of FIFO N and port N. The
trees must meet these limits.

================================================  =========
Limit                                             Value
================================================  =========
Insertion delay, every sink                       350 ps
Skew within a domain, outside scheduled offsets   80 ps
Scheduled offset                                  120 ps
Routed offset against its plan                    15 ps
================================================  =========

The limits and the schedule below live in ``flow/skew_schedule.tcl``, which
the clock report reads.

Domains
-------

Registers are the flop clock pins of a clock, gated flops included, and the
SRAM clock pins are counted apart as a scheduled group. The clock gates are
ICGx1 cells, one per FIFO entry, and they are tree cells, not sinks. The
counts come from the clock report on the final database of ``route-14``.

.. list-table::
   :header-rows: 1

   * - Clock
     - Period (ps)
     - Registers
     - SRAM clock pins
     - Clock gates
   * - ``core_clk``
     - 941
     - 20,631
     - 18
     - 24
   * - ``pclk0`` to ``pclk3``
     - 1000
     - 460 each
     - 0
     - 0

Tree settings
-------------

``flow/cts.tcl`` builds all five trees in one ``clock_tree_synthesis`` run on
the detailed placement, with the 18 SRAM clock pins taken off ``core_clk``.
The tree builder would otherwise give them a macro tree of their own and
clock them far from the registers.

==========================  ================================================
Setting                     Value
==========================  ================================================
Buffers                     BUFx16f, BUFx12f and BUFx8 (SLVT), BUFx24 (SLVT)
                            at the root
Sink clustering             up to 30 sinks, at most 40 um across
Port clock roots            a chain of BUFx4 (SLVT) at each ``pclkN`` root,
                            up to the ``core_clk`` mean at SS
Clock routing layers        M4 to M7
Wire RC while building      M5 for clock nets, signal nets as the platform
Non-default rule            ``clock_double_space``, twice the spacing at the
                            default width on M4 to M7, on every clock net
                            once the SRAM pins are hung
==========================  ================================================

The rule doubles spacing only. The kit's width tables allow no wire of
twice the default width on M4 to M7, and a first rule with double width
left thousands of router markers on M4 and M5.

The tree builder splits ``core_clk`` into a tree for the 24 clock gates,
whose buffers are named ``clkbuf_*_core_clk``, and a register tree, named
``clkbuf_*_core_clk_regs``. ``flow/sram_clocks.tcl`` then hangs each SRAM
clock pin on a BUFx4 of its own, ``sram_clk_feed_*``, placed at the pin,
because the pin's 25 fF would slow a whole leaf. The feed's input joins the
net of the ungated tree whose fast-corner arrival, with the feed and an
Elmore estimate of its wire, lands the pin at its planned latency. The
feed with its wire to the pin takes about 33 ps at FF. Feeds that miss by
more than 8 ps at either corner are moved in up to four more passes, and
each keeps the best source it has seen, where an early miss counts only
beyond the 30 ps that up to four BUFx2 (SLVT) buffers ahead of the feed can
then take up. A feed wire is slower
at SS than the buffers around it, so a feed tuned at FF alone landed up to
36 ps late at SS in ``route-5``. The source is now judged at both corners,
and a micron of feed wire weighs 0.5 ps of error instead of 0.2 ps, which
favours sources near the pin.

The upper levels of the register tree are laid on an H pattern that does
not see the SRAM columns. A trunk buffer whose spot falls over a macro is
legalized into the next channel and then drives its leaves across the
macro, and in ``route-7`` the leaves of channel 0 came up to 62 ps after
the mean at SS that way. The stage therefore moves every trunk buffer that
stands more than 20 um from the centre of its sinks to that centre, the
deepest level first, before it reads any arrival (``runs/closure.rst``,
section "Route-7").

The west strip, west of bank 0, lies farthest from the clock pin, and the
crossbar port budgets count from the ``core_clk`` mean. Its ungated
registers therefore get a tree of their own (``clkbuf_*_core_clk_xbar``)
behind the buffer ``core_clk_xbar_root``, which is tied to the ``core_clk``
tree once the trees exist, with delay buffers ahead of it if the group
would land early. Only registers west of bank 0 join it. A crossbar port
register that placement puts in a channel stays on the register tree,
because the tree builder lays a group's upper levels over its whole
bounding box. In ``route-12`` 53 such registers put the strip's trunk in
channel 0, its level-3 nets ran up to 93 um across bank 0, and its latest
registers came 80 ps after the ``core_clk`` mean at SS. The trunk mover
serves both trees. A register that the tree builder hangs on a trunk net
instead of a leaf moves to the nearest leaf, since such a register came
63 ps before the mean in ``route-12``.

Clusters of at most 40 um replace the 60 um of the earlier trees. On
``route-5``'s placement they cut the latest ``core_clk`` register by 30 ps at
the same mean (``runs/route.rst``), which is the margin that insertion at SS
lacked (355.9 ps against 350 ps). They also keep the leaf nets short enough
for clock slew at TT, which only the leaves that the earlier flow had moved
one buffer up broke (72.3 ps against 60 ps on 8 pins). That move of the
crossbar port registers' leaves is dropped. The port-register groups are
now held to the domain's mean by the clock report, so that a group that
the tree builds late shows as a miss against its plan.

Port clock roots
~~~~~~~~~~~~~~~~

In shift mode the test clock drives all five clock pins in phase, and every
port budget counts from the test clock's mean arrival over all registers,
which the ``core_clk`` registers dominate. Each ``pclkN`` tree is about
200 ps shorter than ``core_clk``'s at SS (109 against 313 ps in
``route-5``), so the port outputs change about 200 ps before the arrival
that their hold budget counts from, and 772 of 838 outputs missed output
hold by up to 77.2 ps. Hold buffers on 772 outputs would also slow them in
func.

The tree stage therefore puts a chain of BUFx4 (SLVT) buffers between each
``pclkN`` pin and the root buffer of its tree, one at a time, until the
tree's mean latency at SS is within 8 ps of the ``core_clk`` mean. The
chain is built from the same SLVT buffers as the trees, so it scales with
the corner as the ``core_clk`` tree does and the match holds at FF too.
Insertion stays within 350 ps, because the port trees' own skew is under
20 ps. In func each port budget counts from its own clock's mean and every
crossing ignores latency, so the chain costs only clock power there. The
chain also takes the shift-mode input hold misses (19 endpoints at FF, up
to 8.1 ps) at their cause: the test clock's mean now lies at the
``core_clk`` mean instead of about 10 ps before it.

Skew schedule
-------------

The plan offered one offset to try: the SRAM clock pins early, about 50 ps at
FF and 80 ps at SS, to take up the SRAM input hold of about 55 ps at FF and
lengthen the read window. It was tried and left out, so the schedule holds
no offset and the SRAM pins are planned with the registers (offset 0).

The reason is setup on the write side of the macros. At placement the worst
core_clk paths end on the bank address pins, at the end of the read-request
loop through the bank arbiter and the allocator's last mux, and an early
SRAM clock takes its whole offset, 80 ps at SS, from those paths. The read
window it would lengthen is not the worst. The hold it would take up costs
little in buffers: hold repair with ideal clocks on the legal placement put
in 2,123 buffers, 1.0% of the standard-cell area, against a limit of 10%.

The question was read again on ``route-6`` after global-route repair, group
by group (run record "Skew offsets on route-6"). Every bank takes at most
14 to 24 ps early before its address pins fail setup, and at most 13.5 to
78 ps late before its write data fails hold at FF. The FIFO write sides
have more than 188 ps of setup both ways but only 8 to 18 ps of FF hold,
so their window is about 15 ps either way. No group holds the block's worst
path, so no offset raises the worst slack, and none is taken. An offset
below 15 ps could not be placed reliably anyway, because the feeds land
within 15 ps of their plan at best.

The feeds did not hold 50 ps either. With the feed at the pin and its source
picked from the tree by arrival, the first trial on a development build gave
offsets from -25 to +56 ps at FF against the planned 50 ps, because the early
sources are the upper levels of the tree and lie far from most macros.

An offset is the registers' mean latency in the same clock and corner less
the pin's latency, so an early pin has a positive offset. The planned
latency of a pin is the registers' mean latency less the planned offset.

.. list-table::
   :header-rows: 1

   * - Group
     - Pins
     - Reason
     - Offset FF / SS (ps)
     - Planned latency FF / SS (ps)
     - Routed latency FF / SS (ps)
   * - ``sram_with_registers``
     - ``*/u_macro/clk``, ``*/u_macro/wclk``, ``*/u_macro/rclk`` on
       ``core_clk``, 18 pins
     - Setup at the bank address pins; SRAM input hold left to hold repair
     - 0 / 0
     - the registers' mean
     - 168.7 to 197.4 / 300.3 to 348.9, against register means of 179.5 /
       312.8: offsets -17.9 to +10.7 ps at FF and -36.1 to +12.6 ps at SS
       (``route-5``, below)

Trial trees
-----------

The report was run on the ``4_1_cts.odb`` of a development build of the
present ``flow/cts.tcl``. The parasitics are estimated from placement, so
these are not the routed figures the schedule is judged on. The SRAM pins
are still open at that stage, so the table holds registers only.

.. list-table::
   :header-rows: 1

   * - Clock
     - Corner
     - Min (ps)
     - Mean (ps)
     - Max (ps)
     - Skew (ps)
   * - ``core_clk``
     - FF
     - 172.1
     - 189.6
     - 242.3
     - 70.1
   * - ``core_clk``
     - SS
     - 293.1
     - 320.1
     - 378.1
     - 85.0
   * - ``pclk0``
     - FF
     - 60.6
     - 64.3
     - 67.9
     - 7.3
   * - ``pclk0``
     - SS
     - 108.8
     - 113.4
     - 118.3
     - 9.5
   * - ``pclk1``
     - FF
     - 57.8
     - 60.6
     - 64.7
     - 6.9
   * - ``pclk1``
     - SS
     - 102.4
     - 106.1
     - 112.1
     - 9.7
   * - ``pclk2``
     - FF
     - 64.7
     - 69.5
     - 75.6
     - 11.0
   * - ``pclk2``
     - SS
     - 113.8
     - 119.9
     - 128.7
     - 14.9
   * - ``pclk3``
     - FF
     - 66.3
     - 71.9
     - 75.5
     - 9.2
   * - ``pclk3``
     - SS
     - 117.7
     - 123.9
     - 127.7
     - 10.0

The port trees meet every limit. ``core_clk`` meets them at FF but not at
SS, where its latest register is at 378.1 ps and its skew is 85.0 ps, both
in the write port's data input registers. The same report on a
``4_1_cts.odb`` built with the earlier settings, LVT buffers and clusters of
20, gave a mean of 410.0 ps at SS.

Running the report
------------------

``scripts/clock_report.tcl`` reads a database at both corners, with the SDC
read after ``set ::clock_tree_built 1`` so that every clock is propagated.
It picks its parasitics from what the database holds. A detail-routed
database is extracted with the kit's ``rcx_patterns.rules``, one with global
routes is estimated from them, and any other from placement with the
clock wire model of ``flow/common.tcl`` on clock nets (0.0193 kOhm and
0.130 fF a micron, measured against sign-off's extraction of ``route-9``
in ``runs/closure.rst``), as in the tree stage. It prints the choice.

::

   make clock-report
   make clock-report CLOCK_DB=build/flow/results/5_2_detail_route.odb
   make clock-report-cases

The first command reports on ``4_2_sram_clocks.odb``, the first database
with every SRAM pin hung, and the second on the routed database. Each check
prints ``PASS item: figure`` or ``FAIL item: figure``, and the table goes to
``build/flow/reports/clock_report.txt``. The items are ``insertion``,
``skew`` and ``offset`` by domain or group and corner, ``plan`` for each
scheduled pin at the corner it was sized at, and ``pins`` for the size of
each group. The report fails, and exits non-zero, on any failed item and on
anything it cannot measure. A clock missing from the SDC, a clock left ideal,
a clock with no register, a clock whose own net still reaches its registers
(no tree), a missing corner or a clock net without parasitics all stop it
before the figures.

Latencies are taken at each register's active clock edge, with the SDC's 5%
derates. The fast figure is the early arrival at FF, ``arrival_min`` of the
pin, and the slow figure is the late arrival at SS, ``arrival_max``. Those
pin properties are the extremes over both corners, so the report also reads
every pin's arrival from the timer's paths of the named corner and fails
``corners`` if the two differ by more than 0.01 ps.

``make clock-report-cases`` runs the report with
``tests/cases/clock_skew_pclk2.tcl`` laid over the database in memory. It
puts three HB4xp67 hold buffers ahead of the first ``pclk2`` register found
down the tree, and the target passes only if the report fails with
``FAIL skew/pclk2/fast``.

Routed trees
------------

The clock report on the final database of ``route-5``, with parasitics
extracted from the detailed routes (``make clock-report
CLOCK_DB=build/flow/results/final.odb``, run by ``make signoff``):

::

   domain    corner   sinks registers scheduled  gates      min     mean      max     skew
   core_clk  fast     20645     20627        18     24    157.6    179.5    214.5     56.9
   core_clk  slow     20645     20627        18     24    281.3    312.8    355.9     74.6
   pclk0     fast       459       459         0      0     54.6     60.6     65.6     11.0
   pclk0     slow       459       459         0      0    100.4    109.3    116.3     15.9
   pclk1     fast       459       459         0      0     53.1     57.3     65.8     12.7
   pclk1     slow       459       459         0      0     97.4    103.7    115.7     18.3
   pclk2     fast       459       459         0      0     58.0     62.7     68.8     10.8
   pclk2     slow       459       459         0      0    106.4    112.9    121.5     15.1
   pclk3     fast       459       459         0      0     59.7     66.5     73.6     13.9
   pclk3     slow       459       459         0      0    109.1    119.1    129.0     19.8
   FAIL insertion/core_clk/slow: 355.9 ps latest sink, registers 281.3 to 355.9 mean 312.8, limit 350
   FAIL plan/u_bank1_hi/u_macro/clk/fast: offset -17.9 ps at fast, plan 0.0, tolerance 15, feeds sized at fast
   FAIL plan/u_bank1_hi/u_macro/clk/slow: offset -36.1 ps at slow, plan 0.0, tolerance 15, feeds sized at fast
   clock_report: 6 failed, table in /work/main/build/flow/reports/clock_report.txt

The port trees meet every limit, and core_clk's skew now meets its limit
at both corners (74.6 ps at SS, 94.9 ps in ``route-4``). Its latest register
at SS is 5.9 ps over the 350 ps insertion target (370.7 ps in ``route-4``).
Four SRAM clock pins are beyond the 15 ps tolerance, all late:

==============================  =============  =============
Pin                             FF offset      SS offset
==============================  =============  =============
``u_bank1_hi/u_macro/clk``      -17.9          -36.1
``u_meta_b1/u_macro/rclk``      -14.0          -30.3
``u_bank1_lo/u_macro/clk``      -9.0           -22.6
``u_ring2/u_macro/clk``         -7.9           -19.3
==============================  =============  =============

with ``u_bank1_hi`` failing at both corners and the other three at SS only.
The feeds are placed by their FF arrival, so a feed on a long wire, whose
delay grows more than a buffer's from FF to SS, lands late at SS. The
report holds the tolerance at both corners.

In ``route-4`` the same report gave core_clk 370.7 ps and 94.9 ps at SS
(latest register ``u_write_port.write_data[490]``), and five SRAM pins
17.8 to 41.9 ps late at SS (``u_meta_a1`` read clock 20.5 ps late at FF).
