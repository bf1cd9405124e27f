Run table
=========

Each run is named once here and in the records beside this file. WNS and TNS
are core_clk setup at the slow corner, the worst clock of the block, with
ideal clocks up to placement and propagated clocks after the tree. Hold is
the worst hold slack at the fast corner (ps), and DRC the router's markers
after detailed routing, or after the rounds given in brackets where the
route was stopped. Cells are counted at synthesis.

========  =======  =====  ==================  ========  ========  =====  ========  ==========  =======  =============  ==========
Run       Commit   Depth  Stage reached       WNS (ps)  TNS (ns)  Hold   Overflow  DRC         Cells    Core (um)      Area (um2)
========  =======  =====  ==================  ========  ========  =====  ========  ==========  =======  =============  ==========
place-1   (a)      8      repair              -235.5    -640.6                                 119,806  353.8 x 196.6
place-2   (b)      8      repair              +0.5      0                                      97,791   354.5 x 198.7
ci-1      6709fe4  6      global placement    -181.9    -67.6                                  89,512   346.0 x 192.2
ci-2      bab0625  6      legalization        -185.0    -72.3                                  89,512   346.0 x 192.2
ci-3      (c)      6      global route        -164.5    -41.5            0                     89,512   346.0 x 192.2
dev       (d)      6      global route        -276.8    -18.7     -7.3   0                     89,512   346.0 x 192.2
route-1   (e)      6      detailed route (1)  -270.1    -35.1     -5.0   0         69,578      90,149   346.5 x 192.2
route-2   (f)      6      detailed route (1)  -243.1    -40.5     -16.2  0         59,866      90,149   346.5 x 192.2
route-3   (g)      6      detailed route (3)  -243.1    -40.5     -16.2  0         10,539      90,149   346.5 x 192.2
grt-rep   (h)      6      global route        -253.5    -21.9     -16.2  0                     90,149   346.5 x 192.2
route-4   (i)      6      detailed route (2)  -388.4    -101.4    -17.4  0         5,732       90,149   346.5 x 192.2
sign-1    (j)      6      sign-off            -314.9    -77.8     -10.2  0         4,960       90,149   346.5 x 192.2
eco-1     (k)      6      detailed route                                                       90,149   346.5 x 192.2
route-5   (l)      6      detailed route (3)  -14.2     -0.1      +7.9   0         1,773       90,787   349.0 x 192.2
sign-2    (m)      6      sign-off            -9.9      -0.02     -0.3   0         1,429       90,787   349.0 x 192.2
route-6   (n)      6      detailed route (3)  -25.5     -0.08     +4.2   0         2,548       90,591   348.9 x 192.2
route-7   (o)      6      detailed route      +4.1      0         +7.4   0         0           90,591   348.9 x 192.2
sign-3    (p)      6      sign-off            -39.7     -0.07     -1.1   0         0           90,591   348.9 x 192.2
route-8   (q)      6      detailed route      +3.4      0         +3.3   0         0           90,591   348.9 x 192.2  16,521
sign-4    (r)      6      sign-off            -24.7     -0.15     -7.6   0         0           90,591   348.9 x 192.2  16,521
vt-1      (s)      6      Vt swap             +5.1      0         -7.6                         90,591   348.9 x 192.2  16,521
route-9   (t)      6      Vt swap, final      +5.1      0         -7.3   0         0           90,591   348.9 x 192.2  16,521
sign-5    (u)      6      sign-off            +5.1      0         -7.6   0         0           90,591   348.9 x 192.2  16,521
rc-1      (v)      6      sign-off reading    +5.1      0         -7.6                         90,591   348.9 x 192.2  16,521
gr-1      (w)      6      global route        +5.0      0         +8.0   0                     90,591   348.9 x 192.2  16,526
vt-2      (x)      6      Vt swap, final      +5.1      0         +3.0                         90,591   348.9 x 192.2  16,521
vt-3      (x)      6      Vt swap             +5.1      0         +3.0                         90,591   348.9 x 192.2  16,521
tree-1    (y)      6      tree repair         +5.8      0         +8.0                         90,591   348.9 x 192.2
gr-2      (y)      6      global route        -311.0    -39.2     -63.4                        90,591   348.9 x 192.2
route-10  (z)      6      global route        +5.0      0         +10.0  0                     90,591   348.9 x 192.2
tree-2    (z)      6      tree                                                                 90,591   348.9 x 192.2
hold-4    (z)      6      global route        +4.1      0         +8.6   0                     90,591   348.9 x 192.2
route-11  (aa)     6      Vt swap, final      +3.4      0         +1.7   0         0           90,591   348.9 x 192.2  16,841
sign-6    (aa)     6      sign-off            +3.4      0         +3.0   0         0           90,591   348.9 x 192.2  16,841
eco-6     (aa)     6      buffer ECO          -21.8     -0.05     +7.1             0           90,591   348.9 x 192.2
route-12  (bb)     6      buffer ECO, final   +5.3      0         +7.5   0         0           91,707   348.9 x 192.2  16,959
sign-7    (bb)     6      sign-off            +5.5      0         +3.6   0         0           91,707   348.9 x 192.2  16,959
tree-3    (cc)     6      SRAM clocks                                                          91,707   348.9 x 192.2
route-13  (cc)     6      buffer ECO, final   -18.5     -0.02     +6.7   0         0           91,273   348.9 x 192.2  16,763
sign-8    (cc)     6      sign-off            -18.5     -0.02     +6.7   0         0           91,273   348.9 x 192.2  16,763
eco-7     (cc)     6      buffer ECO          -8.8      -0.01     +8.0             0           91,273   348.9 x 192.2
eco-8     (dd)     6      buffer ECO          -8.2      -0.01     +6.7             0           91,273   348.9 x 192.2
route-14  (dd)     6      buffer ECO, final   +0.4      0         +1.5   0         0           91,273   348.9 x 192.2  16,755
sign-9    (dd)     6      sign-off            +0.4      0         +1.5   0         0           91,273   348.9 x 192.2  16,755
sign-10   (dd)     6      sign-off            +0.4      0         +1.5   0         0           91,273   348.9 x 192.2  16,755
========  =======  =====  ==================  ========  ========  =====  ========  ==========  =======  =============  ==========

(a) The RTL of commit 183cd02 with ``FIFO_DEPTH`` 8, before the flow
scripts were committed. Detailed placement stopped with ``DPL-0033``.

(b) The RTL of commit 6b043a3 as it stood while being written, with
``FIFO_DEPTH`` 8. Legalization stopped with ``PSM-0069`` (scan inputs tied
to VSS while the supply grid was checked).

(c) Commit bab0625 with the supply grid check taken out of detailed
placement, which the next commit makes. It continued the stages of ``ci-1``
and ``ci-2``, whose inputs are the same. Repair gave -8.3 ps on 2 endpoints
and 34,962 um2 of cells (53% utilization); detailed placement -5.0 ps on
2 endpoints; global route, with its own parasitic estimate, -164.5 ps on 653
endpoints and no overflow.

(d) The RTL of commit 395020e with the flow of this record's commits, on a
copy of its legal placement with the scan chains not stitched, to try the
tree, SRAM feed and routing stages (``clock_tree.rst``). Global route took
20 min 49 s and reached no overflow; its repair was stopped.

(e) The frozen RTL (363e8c9) with the flow of commit 6ed6e1f. Global route
was run with the committed commands, from a copy of the stage, while the
stage with the platform's adjustment was still overflowing
(``clock_tree.rst``).

(f) Commit 76a2578: ``route-1`` again from the SRAM feeds on, with the clock
rule at double spacing and default width. Its global route took 8 min 53 s
with no overflow. Timing is at global route, with global-route RC. Its
detailed routing was stopped early in its second round for lack of time.

(g) ``route-2``'s global route with the detailed route of commit 956cd8a
(four rounds at most). The stage limit of three hours ended it early in
its fourth round (``route.rst``); DRC is the count after the third.

(h) ``route-2``'s global route followed by ``repair_design`` and
``repair_timing`` on global-route parasitics, on three threads, stopped
after 42 minutes of ``repair_timing``; not a committed stage
(``route.rst``).

(i) Commit 62a8e57: global route with 60% of M2 and 40% of M3 held back,
then two rounds of detailed routing (``route.rst``), fill, the final
database and the GDS. Timing in this table is at global route; the
sign-off figures are in ``signoff.rst``.

(j) ``signoff run`` on ``route-4``'s final database and GDS, with
extracted parasitics: setup at SS and hold at FF in ``func``; DRC is the
routing check's rule markers, beside 381 shorts (``signoff.rst``).

(k) A trial stage on ``route-4``'s detailed route: repair on extracted
parasitics and an incremental detailed route, which routed every net again
and was stopped in its first round (``route.rst``).

(l) Commit 5aacb2b on the RTL of commit 2d7ebfa (the allocator change,
whose logic commit 101479d keeps): padded cells, earlier leaves for the
crossbar port registers, repair at global route, three rounds of detailed
routing, fill, the final database and the GDS. Timing is after the repair
at global route, with global-route RC; the final stage's extracted timing
is -8.9 ps on 2 endpoints and hold -4.5 ps (``route.rst``).

(m) ``signoff run`` on ``route-5``'s final database and GDS with extracted
parasitics; DRC is the routing check's rule markers, beside 97 shorts
(``signoff.rst``). Its shift-mode budgets failed the sdc check and were
taken back.

(n) ``make`` from synthesis on the flow of commit 01aa755, the frozen
outline with every fix that ``sign-2`` pointed to (``closure.rst``). WNS,
TNS and hold are those after repair at global route. Its detailed route
runs without a round cap from the global-route database of that flow,
and was stopped in its fourth round.

(o) ``make signoff`` on the flow of commit d2e75c0 with the netlist of
``route-6``: M5 at 8.1 um, the whole west strip on the crossbar group's
tree, SRAM feeds and trunk buffers as in ``closure.rst`` (section
"Route-7"), whose tree stages ran three times. WNS, TNS and hold are those
after repair at global route, with global-route RC (-384.2 ps, -31.7 ns
and -24.7 ps before it). Its detailed route ended after five rounds with
no router marker, restarted from the global-route database once.

(p) ``signoff run`` on ``route-7``'s final database and GDS with extracted
parasitics: setup at SS and hold at FF in ``func``; DRC is the routing
check, which passed (``signoff.rst``). Shift-mode hold missed by 15.3 ps
at SS. Part of its report was lost with the machine that held it.

(q) ``make signoff RECORD=--record`` on commit c0c63ea from an empty build
folder: the ``core_clk`` trees without single-load stages, gates' leaves
and far leaves (``closure.rst``, section "Route-8"). WNS, TNS and hold are
those after repair at global route; the detailed route ran eight rounds to
no marker in 52 min 44 s. A first run of the same commit, whose results
were lost with its machine, recorded the same sign-off figures.

(r) ``signoff run`` on ``route-8``'s final database and GDS: setup at SS
and hold at FF in ``func`` (shift hold -7.4 ps at SS, -7.6 ps at FF);
routing, drc, lvs and ir pass (``signoff.rst``).

(s) ``flow/eco_vt.tcl`` on a copy of ``route-8``'s routed database, on
four threads, with its own extraction (``eco.rst``): ten cells swapped
between LVT and SLVT, no wire changed.

(t) ``make signoff RECORD=--record`` on commit 952342e, continuing from
``route-8``'s stages, whose inputs it left unchanged: the Vt swap stage
(19 min 22 s on 12 threads, ten swaps), then the final stage and the GDS.
WNS and hold are the final stage's extracted figures. Its first start, on
commit 326a911, stopped at the stage's wire check (``eco.rst``).

(u) ``signoff run`` on ``route-9``'s final database and GDS: SIGNOFF OPEN,
every failure on a pending row; setup passes, hold and one slew stay open
(``signoff.rst``).

(v) ``flow/rc_correlation.tcl`` (commit 49ac676) on ``route-9``'s
databases: the placement and global-route estimates against sign-off's
SPEF, one corner per session (``closure.rst``). The figures in the row are
the SPEF reading, equal to ``sign-5``'s.

(w) ``flow/global_route.tcl`` with the hold repair in both modes at an
8 ps margin, on ``route-9``'s tree-repair database, four threads. WNS and
hold are the stage's figures on the global-route estimate.

(x) ``flow/eco_vt.tcl`` with RVT on ``route-9``'s routed database with the
RVT LEF read in, four threads (``eco.rst``): ``vt-2`` with the old shift
reading and then the final stage, ``vt-3`` with the new one. WNS and hold
are the stage's own extracted figures.

(y) The tree stages of commit ad03d3a as trimmed in 49ac676 (``tree-1``)
and the global-route stage with a wire length cap (``gr-2``, stopped in its
electrical repair, figures before repair), on ``route-9``'s placement, four
threads (``closure.rst``).

(z) ``make signoff RECORD=--record`` on commit 47604bd from an empty build
folder (``closure.rst``). The global-route stage stopped with ``ORD-2018``
in its last electrical repair, 2 h 58 min in, before it wrote its
database; WNS and hold are its figures on the global-route estimate after
its second hold round. ``tree-2``: the tree stage of commit 47604bd with
``repair_clock_nets -max_wire_length 60`` on ``route-10``'s placement,
stopped after the tree stage (``closure.rst``). ``hold-4``: the
global-route stage with the clock's global-route delays held for its first
hold round, from ``route-10``'s tree-repair database; WNS and hold are its
final figures on the global-route estimate (``closure.rst``).

(aa) ``make signoff RECORD=--record`` on commit 082f902, continuing in
``route-10``'s build folder: make found the content stamps of synthesis to
tree repair (``route-10``) and global route (``hold-4``) unchanged and took
those stages over; detailed route, the Vt swap stage, the final stage, GDS,
sign-off (``sign-6``) and the own scripts ran in ``route-11``. WNS and hold
of ``route-11`` are the Vt swap stage's figures on its own extraction;
``sign-6``'s are sign-off's. ``eco-6``: the buffer ECO stage in its two
sessions (``runs/eco.rst``), on three threads, from ``route-11``'s detailed
route before the Vt swap; WNS and hold are its figures after the reroute
on its own extraction (``closure.rst``).

(bb) ``make signoff RECORD=--record`` on commit 2e3e5e6 on 12 threads from
an empty build folder, continued in the same folder on commits 680e5a8 and
5684022 from the buffer ECO stage on, after the first sign-off run of that
database had failed drc and lvs on wires reordered by the stage's
extraction (``closure.rst``). WNS and hold of ``route-12`` are the buffer
ECO stage's figures on its own extraction, ``sign-7``'s are sign-off's.

(cc) ``tree-3``: the tree and SRAM clock stages of the flow of commit
99d4cff on ``route-12``'s detailed placement, three threads, read with the
clock report on the placement estimate (``closure.rst``). ``route-13``:
``make signoff RECORD=--record`` on commit 99d4cff on 12 threads from an
empty build folder. WNS and hold of ``route-13`` are the buffer ECO stage's
figures after its reroute, on its own extraction, ``sign-8``'s are
sign-off's. ``eco-7``: a second round of the buffer ECO stage's three
sessions on ``route-13``'s ``5_4_eco.odb`` (``ECO_DB``), eight threads, in
a folder of its own; WNS and hold are its figures after the reroute on its
own extraction. It is not part of the flow.

(dd) ``eco-8``: the buffer ECO stage's rounds of commit 40b92fc on
``route-13``'s ``5_3_vt_swap.odb``, twelve threads, stopped in its second
round; WNS and hold are its first round's figures after the reroute, on its
own extraction, and that round was dropped. ``route-14``: ``make signoff
RECORD=--record`` on commit 10b46c2 on 12 threads in a copy of
``route-13``'s build folder, which redid the Vt swap stage, the buffer ECO
stage, the final stage and GDS; every stage up to detailed routing is
``route-13``'s. WNS and hold of ``route-14`` are the buffer ECO stage's
figures after its reroute, ``sign-9``'s are sign-off's. ``sign-10``:
``signoff run --record`` again on ``route-14``'s build, with the pending
row of ``route-13``'s setup miss removed (``closure.rst``).

The area column is the standard-cell area that the hold-buffer check
counts, given from ``route-8`` on.

``ci-1`` ended in a failed early sign-off (11 cells of the unlegalized
placement over 30 um from a tap, on the blocked bank bands). ``ci-2`` is the
CI path as committed: legalization, the floorplan check with its two bad
inputs, and early sign-off, which passed (placement taps, sdc, constrained,
exceptions).

Records: ``bench.rst`` (bench, coverage and mutants), ``synthesis.rst``
(first synthesis and the FIFO depth), ``placement.rst`` (placed timing and
the core_clk paths), ``clock_tree.rst`` (trees, SRAM feeds, scan order,
global route), ``route.rst`` (detailed route, the global-route trials and the first
full pass), ``signoff.rst`` (the first whole sign-off run), ``power_grid.rst`` (the
grid designed from the current), ``closure.rst`` (``route-6``),
``eco.rst`` (the post-route repair stage), ``skew_offsets.rst`` (offsets
read group by group on ``route-6``); ``closure.rst`` also holds ``route-7``,
``sign-3`` and ``route-8``.
