The first whole sign-off run
============================

``make signoff RECORD=--record`` ran on the routed database of ``route-4``:
the flow of commit 62a8e57 up to global route and detailed route (two
rounds, 5,732 router markers, ``route.rst``), then the final stage (fill,
final database, netlist, DEF and extracted timing, 5 min 9 s), the GDS
(33 s) and the layout picture, then ``signoff run signoff/baikal_rpb.toml
-j 8 --record`` with both modes (``func`` and ``shift``) at the one level
(the configuration and pending list of commit 6f36636),
and then the project's own scripts. The command took 68 minutes and wrote
its figures to ``runs/signoff.csv``. Its verdict:

::

   SIGNOFF FAIL baikal_rpb (not signed off): 10 passed; failed: gatesim, equiv, structure,
   crossings, placement, macros, grid, antenna, power, corners, parasitics, record; open: rtl,
   routing, ir, drc, lvs, slack, clocks, electrical; not applicable: frozen, rebuilt, levels, faults

Every check in the failed list failed on one item only, ``pending/*``: the
pending list still held a row, written before any final database
existed, for a check that now passes (``nothing fails under the pending
row baikal_rpb:gatesim: remove the row``). Those rows are removed, so on
this database gatesim, equiv, structure, crossings, placement, macros,
grid, antenna, power, corners, parasitics and record pass their own
items. The command has not been run again since.

What passed
-----------

lock, design, bench (17 items), coverage, mutants, size, sdc,
constrained, exceptions and goals passed outright. The gate-level
simulation of the final netlist, the equivalence of the final netlist
with the synthesized one (with ``scan_en`` held at 0), the crossings check
on the final netlist, placement, macros, the supply grid, the antenna
check (the kit has no antenna rules), power, corners and parasitics
passed every item but the stale pending row.

What is open
------------

Each stands in ``signoff/pending`` with its figure.

===========  ==================================================================  =======================================================
Check        Figure                                                              Cause
===========  ==================================================================  =======================================================
routing      4,960 rule markers, 381 shorts (2,412 M2 end-of-line keep-out)       detailed route stops after two rounds
drc          195 markers in 10 rules on 144 of 720 windows                       the same places as the router's markers
lvs          278 shorts                                                           the routing shorts
slack        func setup -314.9 ps at SS on 570 endpoints; hold -10.2 ps at FF     the allocator's candidate path; no hold repair after
             on 24; shift hold -180.5 ps on 87, output hold -70.9 ps on 771       routing; shift times every crossing on one test clock
clocks       core_clk port skew 62.5 ps (limit 47.05); clock slew 104.5 ps at    the write channel's input registers on the tree's
             TT (limit 60) on 39 pins                                             long branches; not diagnosed
electrical   417 slews over 320 ps at SS (worst 771 ps), 2 loads over 23.04 fF   no repair_design after global route
ir           5.45% on VDD, 5.12% on VSS (limit 3%) at u_meta_a0                   not diagnosed
rtl          43 registers and 16 macro inputs differed                           three registers merged by synthesis, now [[retimed]]; passes
===========  ==================================================================  =======================================================

The tool's lines for the largest:

::

   fail setup/func/SS: -0.31491 ns (at least 0), u_allocator/taken_cell[3]$_DFF_P_/QN to
        u_allocator/write_rows[8]$_SDFFE_PP0P_/D; 570 of 45510 endpoints miss, by 77.81 ns in all
   fail hold/func/FF: -0.010176 ns (at least 0), u_fifo0/cell_data[2867]$_DFF_P_/QN to
        u_bank_arbiter/read_data[360]$_DFF_P_/SI; 24 of 45441 endpoints miss, by 0.1034 ns in all
   fail hold/shift/SS: -0.18049 ns (at least 0), u_port1/retrain_seen$_DFF_P_/QN to
        u_port1/u_retrain_seen_sync/stage1$_DFF_P_/D; 87 of 45510 endpoints miss, by 9.085 ns in all
   fail output_hold/shift/SS: -0.070869 ns (at least 0), u_port1/tx_data[77]$_DFFE_PP_/QN to
        port1_tx_data[77]; 771 of 838 endpoints miss, by 37.79 ns in all
   fail port_skew/func/SS/core_clk: 0.062537 ns (at most 0.04705), u_write_port.write_data[490]$_DFF_P_/CLK
        at 0.343, mean 0.2805; 256 of 615 port registers over
   fail drop/VDD: 5.4536 % (at most 3), 38.2 mV at u_meta_a0/u_macro (202.252, 176.784)
   fail registers: 43 of 21707 registers' next states differ from the RTL: u_allocator.staged_cell[8], ...
   note: 3 registers of the RTL have no partner: drop_cell[8], u_free_walk.read_bank[1], u_free_walk.read_macro

Diagnosis and what follows
--------------------------

- Setup. The worst path is the one that every run since ``ci-3`` has
  named: the allocator's registered taken cell, decoded into a 256-bit
  mask, masks the free map ahead of a find-first whose result is the next
  candidate row. The flow's own extracted report gave -314.9 ps on the
  same database (``Timing 6_final``), against -388.4 ps at global route;
  repair at global route left it at -253.5 ps (``route.rst``). The cause is
  the depth of one cycle, so the fix is in the RTL (for instance a
  registered one-hot copy of the candidate, which takes the decode out of
  the path) and needs a change after the freeze, with this report as its
  reason. It has not been made.
- Hold. 24 endpoints at FF miss by up to 10.2 ps after routing, where no
  hold repair runs; a hold ECO on the routed database is the fix. In
  shift mode one test clock drives all five clock pins, so the crossings
  into the synchronizers and the port outputs are timed as one clock. The
  synchronizers are not on any chain and the port outputs are not read
  while shifting, but an exception inside one clock needs a proof or an
  assertion, which does not exist yet, so they stand as misses.
- Routing, DRC and LVS. All three follow from the router's 5,732 markers
  after its two rounds; the DRC and LVS markers lie where the router's do.
- Clocks. The write channel's 615 input registers sit in the west strip,
  far from where core_clk enters on the north edge; 256 of them are
  clocked over 47 ps from their mean. The cause is likely the tree's
  branches into the strip; not yet diagnosed.
- Electrical. Long wires after the per-layer global route keep slews up
  to 771 ps; repair_design at global route, which finished in 14 minutes
  in ``grt-rep``, is the fix.
- IR drop. Worst at a metadata SRAM near the north edge; not diagnosed.
- rtl. Synthesis merged three registers of the free walk with equal ones
  (``read_bank`` and ``read_macro`` copy bits of ``drop_cell``); they are
  listed under ``[[retimed]]`` with that reason. ``signoff run --only rtl``
  on the same netlist then passed every item of its own (13 min 15 s), so
  its pending row is removed:

  ::

     FAIL  rtl          7 of 8 items passed, 795 s
             fail pending/*: nothing fails under the pending row baikal_rpb:rtl: remove the row
             note: not a full proof: 257 of 68280 compare points rest on 20000 random cycles


Own scripts on the final database
---------------------------------

Run by ``make signoff`` after the command, on ``final.odb`` and
``final.v``:

::

   check_reset_x: 63 items, 0 failed
   PASS final: 38.3% (16636 um2 of standard cells with taps, without fillers and decaps, over 43477 um2
        of the 66615 um2 core outside the SRAMs and their 2 um halos), bar 60%, build/flow/results/final.odb
   PASS hold_area: 3.04% of the standard-cell area (6841 hold buffers, 498.7 of 16381 um2, taps, fillers
        and decaps left out), limit 10%, masters BUFx2_ASAP7_75t_L, build/flow/results/final.odb
   PASS vt_mix: SLVT 15.3% of 100393 standard cells, limit 25%; LVT 85023 (84.7%, 14216 um2),
        SLVT 15370 (15.3%, 2164 um2); 171025 taps, fillers and decaps left out of both counts
   PASS west: 592 pins in 19 rows match doc/pin_order.rst
   PASS east: 840 pins in 80 rows match doc/pin_order.rst

The hold-buffer area is within its limit, but hold is not clean at FF
(above), so that target is not met.

The scan shift simulation of ``final.v``, with the chain list as reordered
after the tree, passed: every chain shifted its pattern through with no
mismatch and no unknown bit.

::

   chain length inverts compared mismatches unknown  structure
       0   1649       1      257          0       0  ok
      12    441       1     1465          0       0  ok
   scan_shift: PASS, 1906 shift cycles, 801 s, log build/flow/scan_shift/final/scan_shift.log

(chains 1 to 11 as chain 0, of 1,649 or 1,650 flops; 13 to 15 as chain 12).

The clock report on ``final.odb``, with extracted parasitics, failed
core_clk insertion 370.7 ps and skew 94.9 ps at SS (limits 350 and 80),
and the read clock of ``u_meta_a1`` 20.5 ps late at FF (tolerance 15).
It then held the SRAM pins to their plan at the feeds' sizing corner
only; run again with the rule held at both corners, it failed eight
items, the five pins at SS that lie 17.8 to 41.9 ps late among them. The
port trees meet every limit. ``doc/skew_schedule.rst`` gives the table.

The second whole sign-off run (route-5)
=======================================

``signoff run signoff/baikal_rpb.toml -j 8 --record`` ran on the final
database and GDS of ``route-5``: the allocator change (RTL of commit
2d7ebfa, whose logic 101479d keeps), the flow of commit 5aacb2b, three
rounds of detailed routing, and the shift-mode constraints of commit
8d475b3. The command took 59 minutes, and ``runs/signoff.csv`` holds its
figures. Its verdict:

::

   SIGNOFF FAIL baikal_rpb (not signed off): 20 passed; failed: sdc; open: routing, ir, drc, lvs,
   slack, clocks, electrical; not applicable: frozen, antenna, rebuilt, levels, faults, record

gatesim, equiv, rtl, crossings, power, bench, coverage, mutants and the
rest passed, rtl now without a pending row.

===========  =====================================  =====================================
Check        route-4                                route-5
===========  =====================================  =====================================
setup, SS    -314.9 ps on 570 endpoints             -9.9 ps on 2 (``xbar_data[71]`` into
                                                    its input register)
hold, FF     -10.2 ps on 24                         -0.27 ps on 2 (``port0_dllp_seq`` into
                                                    ``pending_seq``), in both modes
shift hold   -180.5 ps on 87; outputs -70.9 ps on   passes at SS and TT (with the per-tree
             771                                    budgets that sdc then failed)
routing      4,960 rule markers, 381 shorts         1,429 rule markers, 97 shorts
drc          195 markers in 10 rules                47 markers in 8 rules
lvs          278 shorts                             78 shorts
electrical   417 slews over 320 ps at SS, 2 loads   8 slews at SS (worst 366 ps), 2 at TT
                                                    and FF; no load over
clocks       port skew 62.5 ps at SS on 256; clock  port skew 47.4 ps at FF on 4 of 616
             slew 104.5 ps at TT on 39              (limit 47.05); clock slew 72.3 ps at
                                                    TT on 8
ir           VDD 5.45%, VSS 5.12%                   VDD 5.45%, VSS 6.98%
===========  =====================================  =====================================

The tool's lines for the largest:

::

   fail setup/func/SS: -0.009949 ns (at least 0), xbar_data[71] to u_write_port.write_data[71]$_DFF_P_/D;
        2 of 47052 endpoints miss, by 0.01771 ns in all
   fail hold/func/FF: -0.000269 ns (at least 0), port0_dllp_seq[1] to u_port0/pending_seq[1]$_DFF_P_/D;
        2 of 46983 endpoints miss, by 0.000425 ns in all
   fail port_skew/func/FF/core_clk: 0.047355 ns (at most 0.04705), u_config/xbar_cpl_data[26]$_SDFF_PP0_/CLK
        at 0.2504, mean 0.2031; 4 of 616 port registers over
   fail drop/VSS: 6.9766 % (at most 3), 48.8 mV at clkbuf_5_3__f_core_clk_regs (68.472, 70.2)
   fail input_delay/shift: port0_dllp_nak, port0_dllp_seq[0], port0_dllp_seq[10] and 13 more:
        [-0.1742, 2.826] ns against the mean clock arrival at SS (min at most 0, max at least 3)

What the run showed
-------------------

- sdc. Signoff holds every port budget to the mean arrival of the whole
  clock, so the shift-mode budgets counted from each port's own tree
  (commit 8d475b3) fail it. They are taken back (commit 1d8b2b6), and the
  crossing exceptions stay. The shift-mode figures with that constraint
  file come from a run of the timing checks alone (below).
- Setup and hold. Both misses are ports' paths: the crossbar input
  ``xbar_data[71]`` reaches its register 9.9 ps late at SS, and
  ``port0_dllp_seq`` reaches ``pending_seq`` 0.27 ps early at FF. The
  allocator path is gone from the list.
- Routing, DRC and LVS. They follow the router's 1,773 markers after three
  rounds, most of them at the crossbar pins, in the channel east of bank 1
  and spread over the east region.
- IR drop. The VSS drop, now the larger, peaks at a core_clk tree buffer
  in the channel east of bank 0 (68.5, 70.2), where the VDD hot spots of
  ``route-4`` were too. The grid is unchanged.

Shift mode with the budgets taken back
--------------------------------------

``signoff run --only sdc,slack,constrained,exceptions`` on the same
database with the constraints of commit c596bc3 (budgets on the whole test
clock's mean, reset pins as asynchronous inputs, the crossing exceptions):

::

   fail output_hold/shift/SS: -0.077178 ns (at least 0), u_port1/tx_lcrc[3]$_DFFE_PP_/QN to port1_tx_lcrc[3];
        772 of 838 endpoints miss, by 43.46 ns in all
   fail hold/shift/TT: -0.001052 ns (at least 0), scan_in[10] to u_fifo3/cell_data[1696]$_DFF_P_/SI;
        1 of 46931 endpoints miss
   fail hold/shift/FF: -0.00814 ns (at least 0), xbar_mask[3] to u_write_port.in_mask[3]$_DFF_P_/D;
        19 of 46931 endpoints miss, by 0.05966 ns in all

The same run passed sdc (26 of 26 items), constrained (19 of 19) and
exceptions (3 of 3), so the constraints as committed meet the command's
rules; only slack stays open among those checks. Shift-mode hold is clean
at SS inside the block; what misses is at the ports. The port slices' outputs leave their short trees about 0.18 ns
before the test clock's mean arrival, and the inputs that feed core_clk
registers arrive against a mean that the port trees pull early. The flow
repairs hold against the func constraints only, so a hold repair against
the shift constraints is the fix; it has not been written.

The third whole sign-off run (route-7)
--------------------------------------

``make signoff RECORD=--record`` on the flow of commit d2e75c0 took
``route-7`` through five rounds of detailed routing to no router marker,
the final stage and the GDS, and ran ``signoff run signoff/baikal_rpb.toml
-j 8 --record`` on its final database (``sign-3``). It gave SIGNOFF FAIL.
The machine that held the run was replaced before its whole report had
been read, so the verdict line, the drc, clocks, sdc, constrained,
exceptions, mutants and record results and the own scripts' results were
not kept. ``closure.rst`` (section "Sign-off of route-7") gives what was
read:

- routing (no marker, no short), LVS and IR drop (VDD 1.27%, VSS 1.20%
  against 3%) passed, and their rows left ``signoff/pending``;
- slack failed: func setup -39.7 ps at SS on 7 endpoints in
  ``u_sequencer2``, func hold -1.1 ps at FF, shift hold -15.3 ps at SS on
  3 endpoints from ``scan_in[13]``;
- electrical failed: one pin at 355.7 ps at SS against 320 ps.

Its figures in ``signoff.csv`` were written over by the first run of
``route-8``, whose other results were lost with the machine as well.

The fourth whole sign-off run (route-8)
---------------------------------------

``make signoff RECORD=--record`` on commit c0c63ea from an empty build
folder took ``route-8`` through the flow and ran ``signoff run
signoff/baikal_rpb.toml -j 8 --record`` on its final database
(``sign-4``, about 45 min). Its verdict:

::

   SIGNOFF FAIL baikal_rpb (not signed off): 24 passed; failed: drc; open: slack, clocks, electrical; not applicable: frozen, antenna, rebuilt, levels, faults, record

drc failed only on its pending row (``nothing fails under the pending row
baikal_rpb:drc: remove the row``), and the row is gone. The open items, as
the command printed them:

::

   fail setup/func/SS: -0.024743 ns (at least 0), u_allocator/clear_pending[0]$_SDFF_PP0_/QN to u_allocator/clear_mask[101]$_DFF_P_/D; 11 of 47052 endpoints miss, by 0.1519 ns in all
   fail hold/func/FF: -0.007594 ns (at least 0), u_metadata/ready[320]$_SDFF_PP0_/QN to u_fifo1/cell_data[1073]$_DFF_P_/SI; 18 of 46983 endpoints miss, by 0.03992 ns in all
   fail hold/shift/SS: -0.007446 ns (at least 0), scan_in[13] to u_fifo1/rd_entry[1]$_SDFFE_PP0P_/SI; 2 of 46931 endpoints miss, by 0.008343 ns in all
   fail hold/shift/FF: -0.007594 ns (at least 0), u_metadata/ready[320]$_SDFF_PP0_/QN to u_fifo1/cell_data[1073]$_DFF_P_/SI; 19 of 46931 endpoints miss, by 0.04071 ns in all
   fail slew/func/SS: 2 pins over; worst u_bank_arbiter/_1888_/A 0.3488 ns (at most 0.32), _1710_/A 0.3333 ns (at most 0.32)
   fail slew/func/TT: 62.695 ps (at most 60), u_write_port.in_sop$_DFF_P_/CLK; 2 of 22463 pins over

(electrical and clocks print the same lines for shift.) Routing, LVS, IR
drop (VDD 1.30%, VSS 1.21%), power (163.3 mW), bench, coverage, mutants,
gatesim, equiv, crossings, sdc, constrained and exceptions passed.
``closure.rst`` (section "Sign-off of route-8") gives the causes and the
own scripts' results.

The fifth whole sign-off run (route-9)
--------------------------------------

``make signoff RECORD=--record`` on commit 952342e continued from
``route-8``'s stages, ran the Vt swap stage on its routed database, then
the final stage and the GDS, and ``signoff run signoff/baikal_rpb.toml -j 8
--record`` on the result (``sign-5``, about 42 min). Its verdict:

::

   SIGNOFF OPEN baikal_rpb (not signed off): 25 passed; open: slack, clocks, electrical; not applicable: frozen, antenna, rebuilt, levels, faults, record

Every failure stood on a pending row. Setup passed at every corner (func
+5.1 ps at SS, ``u_sequencer2/send_seq[0]`` to ``u_sequencer2/desc_len[0]``),
and routing, drc, lvs, ir (VDD 1.30%), power (163.3 mW) and the rest passed
as in ``sign-4``, so the swaps left the layout checks as they were. What
stays open:

::

   fail hold/func/FF: -0.007594 ns (at least 0), u_metadata/ready[320]$_SDFF_PP0_/QN to u_fifo1/cell_data[1073]$_DFF_P_/SI; 17 of 46983 endpoints miss, by 0.03886 ns in all
   fail hold/shift/SS: -0.007446 ns (at least 0), scan_in[13] to u_fifo1/rd_entry[1]$_SDFFE_PP0P_/SI; 2 of 46931 endpoints miss, by 0.008343 ns in all
   fail hold/shift/FF: -0.007594 ns (at least 0), u_metadata/ready[320]$_SDFF_PP0_/QN to u_fifo1/cell_data[1073]$_DFF_P_/SI; 18 of 46931 endpoints miss, by 0.03965 ns in all
   fail slew/func/SS: 1 pins over; worst u_bank_arbiter/_1888_/A 0.3317 ns (at most 0.32)
   fail slew/func/TT: 62.695 ps (at most 60), u_write_port.in_sop$_DFF_P_/CLK; 2 of 22463 pins over

(electrical and clocks print the same lines for shift.)
