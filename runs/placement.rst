Placed timing and the core_clk paths
====================================

Placement is timed at the slow corner with scan flops and clock gates in,
5% OCV, the SRAMs derated by 10% and the uncertainties of the limits, with
ideal clocks and placement RC.

First placement
---------------

The first placement of the whole RTL (``place-1``, ``FIFO_DEPTH`` 8) missed
core_clk by most of a period:

::

   Timing 3_1_global_place: core_clk   WNS   -874.7 ps, TNS -2713289.7 ps, 4113 failing
   Timing 3_2_repair:       core_clk   WNS   -235.5 ps, TNS  -640589.4 ps, 3946 failing

The worst path started at the core reset synchronizer and ran through the
FIFO's combinational ``wr_ready``, a sequencer's read request, the bank
arbiter's round robin and grant, and the allocator's choice of write bank,
its candidate row mux and 256-bit take decode into the free map. The write
bank of cycle 1 waited for the read grant of the same cycle, and a second
family ended on the metadata ready bits behind the same grant.

Fix
---

The RTL was changed where the paths start, not by more repair:

- the allocator chooses a write bank and cell ahead, from registers, for each
  possible read bank, so the read grant only steers a last mux, and the free
  map and reference count updates are applied a cycle later with the taken
  cell masked meanwhile;
- ``tx_fifo``'s ``wr_ready`` is a register, and the core reset no longer
  reaches the sequencers' request logic;
- the metadata ready bits are cleared from the allocator's registered take,
  and the lookup is made from a registered cell a cycle after the read;
- drop credits reach ``config_regs`` a cycle later.

None of this moved a figure of the bench: write and port rates stay at 1000
permille and the cut-through latency at 7,773 ps.

Results
-------

=========================  ============  ============  =============  ==========
Run                        core_clk at   core_clk      pclk0..3       FIFO_DEPTH
                           global place  after repair  after repair
=========================  ============  ============  =============  ==========
``place-1``                -874.7 ps     -235.5 ps     +59 to +144    8
``place-2``                -145.0 ps     +0.5 ps       +66 to +132    8
``ci-1`` (commit 6709fe4)  -181.9 ps     not run       not run        6
``ci-3`` (commit bab0625)  -181.9 ps     -8.3 ps       +73 to +115    6
=========================  ============  ============  =============  ==========

After detailed placement ``ci-3`` reads -5.0 ps on two endpoints of core_clk
(0.5% of the period) and +85.5 to +118.2 ps on the port clocks:

::

   clock        WNS (ps)     TNS (ps)    failing
   core_clk         -5.0         -5.0          2
   pclk0            85.5          0.0          0
   pclk1           115.6          0.0          0
   pclk2            89.9          0.0          0
   pclk3           118.2          0.0          0

Both failing endpoints are address pins of ``u_bank0_hi``, at the end of the
read-request loop from ``u_config/tx_enable[0]`` through ``u_sequencer0``,
the arbiter and the allocator's last mux, with 94 ps of wire to the macro.
Repair left 15.0% of the cells in SLVT.

``place-2`` synthesized the RTL with the allocator, ``wr_ready`` and metadata
take changes and met every clock after repair. Its later stages stopped
(``PSM-0069``) because the legalization then checked the supply grid while
the scan inputs were tied to VSS. ``ci-1`` is the committed RTL at
``FIFO_DEPTH`` 6 through global placement. Its worst path is the same
read-request loop, now from ``tx_enable`` through the arbiter and the
allocator's last mux to a bank address pin, with two long wires of about
150 ps each, which repair buffers.

A further change was tried and not taken: registering the arbiter's grant,
so that the SRAM and metadata addresses come from a register. On an
unrepaired quick placement it took core_clk from -777 to -613 ps, at the cost
of one core cycle of latency (8,728 ps) and one mutant of the bar. Repair
already closes placement without it.

Global route
------------

The global route of ``ci-3`` (M2 to M7, 1.17 m of wire) ends with no
overflow. M6 over the bank SRAMs carries on average 22 and 18% of its tracks
over bank 0, 35 and 34% over bank 1, and 49 and 43% over bank 2 (low and high
halves), with one routing cell at 101% over bank 2 (``doc/images``). With
global-route parasitics core_clk reads -164.5 ps on 653 endpoints and the
port clocks +44 to +61 ps. The worst path now starts at the free walk's
``drop_cell`` and runs through three buffers of a 52-load fanout into the
allocator's 768-way reference count read (``held_count``): the drop's cell
decode, not the read loop. That read is the next RTL fix, a register on the
decoded drop cell ahead of the count mux.

Not run: hold at the fast corner and any timing with a clock tree or with
routed parasitics.
