Baikal-RPB integration
======================

Baikal-RPB is placed as one hard block between the switch crossbar and four
x4 ports, and data crosses it from west to east. The crossbar's write
channel, credit channel and completions enter on the west edge, and the four
ports leave on the east edge. ``core_clk`` and ``core_rst_n`` come in on the
north edge, each ``pclkN`` and its reset in its port's slice of the east
edge, and the scan ports on the south edge. Inside are 14 SRAM macros
and about 100,000 standard cells, routed on M2 to M7, with the supply
brought out as straps on M9. The pins, packet formats and registers are
given in "Baikal-RPB interface". This note covers what the chip around the
block must provide, with the figures of the latest layout, run ``route-14``,
and of its sign-off run (``sign-9`` in the run table).

The block is not signed off yet. Its outline, pins, supply straps and
constraints are ready for the chip floorplan, its GDS passes the routing,
DRC and LVS checks, and hold, clocks and slews pass, but one setup path
still misses (see Known limitations).

.. list-table::
   :header-rows: 1

   * - Figure
     - Value
     - Source
   * - Outline
     - 353.268 x 196.56 um (69,438 um2), core inset by 2.16 um
     - final database of ``route-14``
   * - Macros
     - 6 ``fakeram7_256x256``, 4 ``fakeregfile_128x64``, 4 ``fakeram7_256x32``
     - netlist
   * - Standard cells
     - 101,210, taps, fillers and decaps aside
     - final database of ``route-14`` (Vt mix check)
   * - Power, workload run at TT
     - 165.7 mW, of which 103.8 mW in the SRAMs (an estimate, see below)
     - sign-off run on ``route-14``

The power is taken from the activity of the bench's workload run, which has
no cell delays, so glitch power is left out.

Clocks
------

The block has five clock pins and contains no clock mux or divider. The
four port clocks and ``core_clk`` are asynchronous to each other, and every
crossing between them is made inside the block.

.. list-table::
   :header-rows: 1

   * - Clock
     - Pins
     - Period
     - Uncertainty, setup and hold
     - Source at chip level
   * - ``core_clk``
     - ``core_clk``
     - 941 ps (1.0625 GHz)
     - 28 ps and 8 ps
     - The crossbar's clock, on which it runs its side of the write
       channel, the credit channel and the completions.
   * - ``pclkN``
     - ``pclk0`` to ``pclk3``
     - 1000 ps (1.0 GHz)
     - 30 ps and 8 ps
     - The transmit clock of port N's PHY interface. The transmit and DLLP
       pins of port N are timed to it.
   * - ``test_clk``
     - all five clock pins
     - 10,000 ps (100 MHz)
     - 30 ps and 8 ps
     - The tester clock, put on all five pins by a chip-level mux ahead of
       the block, in shift mode only.

The block was timed with these uncertainties, so jitter and chip-level skew
beyond them are not covered. The port budgets below count from each clock's
mean arrival at the block's registers, measured from the edge at its pin.
The sign-off run on ``route-14`` gives these means (midway between the
early and the late arrival); the pclk roots are delayed to about the
``core_clk`` mean, for shift mode:

================  ==========  ==========  ==========
Clock             SS (ps)     TT (ps)     FF (ps)
================  ==========  ==========  ==========
``core_clk``      262.3       211.3       185.3
``pclk0``         266.3       207.2       175.2
``pclk1``         265.9       207.0       175.0
``pclk2``         257.4       201.4       171.3
``pclk3``         253.6       198.0       167.9
``test_clk``      262.2       210.7       184.2
================  ==========  ==========  ==========

The trees themselves are described in "Clock trees and skew schedule",
section Routed trees.

Resets
------

Each domain has its own active-low reset pin (``core_rst_n`` and
``pclk0_rst_n`` to ``pclk3_rst_n``). A pin is asynchronous and goes through
a two-flop synchronizer in its own clock, and the flops reset synchronously.
The registers take their reset values at the third edge after the pin falls
and leave reset two edges after it rises, so a pin must be held low for at
least three cycles of its own clock, and that clock must run meanwhile. The
chip can drive a reset pin from any domain, because the constraints time it
only as a crossing into the synchronizer's first stage.

Core reset
~~~~~~~~~~

A core reset loses every stored TLP and every credit count. All four links
therefore go down and start again from sequence 0. The crossbar takes part
through ``xbar_stop_req`` and ``xbar_stop_ack``:

.. list-table::
   :header-rows: 1

   * - Step
     - Block
     - Neighbour
   * - Third core edge after ``core_rst_n`` falls
     - ``xbar_stop_req`` rises, and any cell presented is discarded. The
       ports are told that the core is down.
     - The crossbar stops sending, clears every credit it holds for the
       block, then raises ``xbar_stop_ack`` and holds it until
       ``xbar_stop_req`` falls.
   * - Port N sees the core down
     - A TLP in transmission is ended with a nullified beat once the beat on
       the pins is taken. ``portN_dl_reset`` rises and ``portN_dllp_ready``
       falls.
     - The PHY takes the link down. Holding ``tx_ready`` low delays the
       nullified beat and keeps the port down.
   * - Core out of reset, ``xbar_stop_ack`` high
     - Nine messages with ``xbar_credit_init`` high on consecutive cycles:
       cell credits of ports 0 to 3 (each port's quota, 127 after reset),
       TLP credits of ports 0 to 3 (8 each) and the configuration credit.
     - The crossbar replaces its counters with these values.
   * - Cycle after the last message
     - ``xbar_stop_req`` falls.
     - The crossbar may send from the next cycle.
   * - Both sides of port N's FIFO clear
     - ``portN_dl_reset`` falls and ``portN_dllp_ready`` rises.
     - The PHY brings the link up with sequence numbers from 0.

"Baikal-RPB interface" (Credit channel, Starting values) gives the cycle of
each message. A port counts as down for the
crossbar channel until its ``portN_dl_reset`` falls, so a port whose
``pclkN`` does not run stays down and is treated as in a port reset.
Quotas, the replay timeout and the enables return to their reset values.

Port reset
~~~~~~~~~~

A port reset takes the port's transmit side down at once: ``tx_valid`` falls
without ending the TLP, ``portN_dl_reset`` rises and ``portN_dllp_ready``
falls. The core then flushes every TLP of that port and only then lets the
port come up, with sequence number 0. The flush runs in ``core_clk``, which
must keep running. While the port is down, TLPs that arrive leave it out of
their mask, and their cell and TLP credits for the port go back to the
crossbar at once. The crossbar keeps the credits it holds for the port. The
block does not grant the quota again, and the credits spent on the port's
stored cells come back as the flush releases them. An empty port comes up
about 24 ns after the pin falls, or about 10 ns after it rises, whichever is
later. The worst flush (a 128-cell TLP still being written,
then 256 cells of the port) takes about 400 core cycles. Bit 24 of
``PORT_STATUS_N`` shows the port down.

Credit reclaim
~~~~~~~~~~~~~~

A quota write that leaves port N with more credits issued than its new quota
sends a reclaim request for port N (``xbar_credit_kind`` 3), with at most
one outstanding per port. The crossbar answers each request once on
``xbar_reclaim_valid``, with every unspent port-N credit it holds at that
moment. An answer in a cycle in which ``xbar_stop_req`` is high is ignored,
and a core reset clears the block's record of the outstanding request. Any
answer taken while ``xbar_stop_req`` is low is subtracted from the port's
issued credits, so the crossbar must drop an unanswered request when it
clears its credits for a core reset. An answer sent after ``xbar_stop_req``
falls would be taken off the fresh count.

The rules of both resets are given in "Baikal-RPB interface", section
Resets, and their timing edge by edge in "Baikal-RPB design plan", section
Resets. The reclaim is in the same two documents, sections Credit channel and
Reclaim.

Port budgets
------------

Every signal port except the resets is timed to one clock, and its budget is
the time the chip may spend outside the block. The budgets count from the
clock's mean arrival at the block's registers, not from the clock pin. The
constraints take as reference the register clock pin nearest that mean at
every corner.

The hand-off carries those constraints as one SDC file per mode and corner
(``func_SS.sdc``, ``func_TT.sdc``, ``func_FF.sdc`` and the same three for
``shift``), in which every budget names its reference register clock pin
with ``-reference_pin``. The pin differs by corner, so each corner is timed
with its own file; ``clock_arrival.txt`` gives every clock's mean and pin.
The files need no script of the project's and read in any SDC reader. On
``route-9``'s netlist and parasitics every port's worst setup and hold
slack from them equals that of the project's own constraints at each mode
and corner (``make handoff-sdc``). In ``shift`` mode the kit's clock gate
model stops the rising test clock while the gate's SE pin is 1, which
leaves the FIFO storage registers untimed in OpenSTA: a reader that uses
that model as it stands holds the 24 gates' SE pins at 0, as the project's
own readings do.

.. list-table::
   :header-rows: 1

   * - Ports
     - Edge
     - Clock
     - Input, max and min (ps)
     - Output, max and min (ps)
   * - ``xbar_*``
     - west
     - ``core_clk``
     - 423 and 0
     - 470 and 0
   * - ``portN_*``
     - east
     - ``pclkN``
     - 400 and 0
     - 400 and 0
   * - ``scan_en``, ``scan_in[11:0]``, ``scan_out[11:0]``
     - south
     - ``core_clk``
     - 283 and 0
     - 283 and 0
   * - ``scan_in[12+N]``, ``scan_out[12+N]``
     - south
     - ``pclkN``
     - 300 and 0
     - 300 and 0
   * - ``core_rst_n``, ``pclkN_rst_n``
     - north, east
     - own clock
     - asynchronous, at most 940 ps to the first synchronizer stage, no
       hold check
     -
   * - every port but the resets, shift mode
     - all
     - ``test_clk``
     - 3000 and 0
     - 3000 and 0

Each input is driven by a ``BUFx4_ASAP7_75t_L`` and each output sees 5 fF.
A weaker driver or a larger load at chip level takes time from the block's
side. In ``func`` mode ``scan_en`` is held at 0.

An input must reach the pin no later than its maximum after the mean
arrival. At SS in ``route-14`` that is 262.3 + 423 = 685.3 ps after the
``core_clk`` edge enters its pin for ``xbar_data``. The minimum of 0 means
that the data must not change at the pin before that mean, which at FF is
185.3 ps after the edge enters the pin. A crossbar register clocked from the
same chip node as ``core_clk`` with a short path to the pin will therefore
need hold delay on these nets, or a clock delayed by about the block's
insertion. An output is valid at the pin by the period less its maximum and
the setup uncertainty after the mean arrival (941 - 470 - 28 = 443 ps for
the ``xbar_*`` outputs), and the chip has the maximum from there to its
capturing register.

Pin order
---------

Every signal pin is on M4 (west and east edges) or M5 (north and south
edges). "Baikal-RPB pin order" gives every pin's position as placed, and is
generated from the layout database. The order on each edge is:

.. list-table::
   :header-rows: 1

   * - Edge
     - Layer
     - Order
   * - West
     - M4
     - ``xbar_data[255:0]`` over the south half, bit 0 to the south, in the
       bit order of the bank SRAM pins they feed. Then the 80 other
       ``xbar_`` pins in the order of their names (``xbar_cpl_data[31:0]``
       first, ``xbar_valid`` last, buses bit 0 to the south). Then
       ``xbar_data[511:256]`` over the north half, bit 256 to the south.
   * - East
     - M4
     - One slice of 210 pins per port, port 3 at the south end and port 0 at
       the north end. Within a slice, from the south: ``dl_reset``,
       ``dllp_nak``, ``dllp_ready``, ``dllp_seq[11:0]``, ``dllp_valid``,
       ``retrain``, ``tx_data[86:0]``, ``pclkN_rst_n``, ``pclkN``,
       ``tx_data[127:87]``, then the other ``tx_`` pins in the order of their
       names, ``tx_valid`` last. Buses run bit 0 to the south.
   * - North
     - M5
     - ``core_clk`` and ``core_rst_n``, over the channel east of bank 2.
   * - South
     - M5
     - ``scan_en``, then ``scan_in[15:0]`` and ``scan_out[15:0]``, bit 0 to
       the west.

Supply pins and IR drop
-----------------------

The block has one supply pair, ``VDD`` and ``VSS``, and both come out as M9
straps that run north to south across the core. In ``route-5`` these are:

=======  =====  =====  ==========  ==========  ===================
Net      Layer  Count  Width (um)  Pitch (um)  First strap, x (um)
=======  =====  =====  ==========  ==========  ===================
``VDD``  M9     16     1.6         21.6        5.36 to 6.96
``VSS``  M9     17     1.6         21.6        3.36 to 4.96
=======  =====  =====  ==========  ==========  ===================

Each strap spans y = 2.151 to 194.409 um. A ``VSS`` strap lies 0.4 um west
of every ``VDD`` strap, and one more ``VSS`` strap closes the east side, at
348.96 um. The IR analysis of the sign-off run takes every strap as an ideal
source, and the chip grid must feed all of them. Below M9 the block has its
own grid, and its strap plan is given in "Baikal-RPB design plan", section
Power. From ``route-6`` on, that grid is designed from the block's current,
and the M9 straps keep the count and pitch above.

The block's share of static IR drop is 3% on each rail, measured from its M9
straps. The drop in the chip grid up to the straps adds to it. The sign-off
run on ``route-14`` gives 1.48% (10.3 mV) on ``VDD``, worst at a buffer of
the west strip's clock tree by the west edge, and 1.09% (7.66 mV) on
``VSS``, worst at ``u_meta_a1``, so the share is met with room for the chip grid
(on the platform's stock grid, ``route-5`` read 6.98% on ``VSS``).

Shift mode
----------

While shifting, the tester clock (``test_clk``) drives all five clock pins
in phase and ``scan_en`` is held at 1. ``scan_en`` is also the test enable
of every clock gate, which lets the gated FIFO entries shift. Every flop
except the synchronizer stages is a scan flop, on one of 16 chains, and no
chain crosses a domain. In ``route-14`` the chains are:

================================  ============  ======  ================
Chains                            Clock (func)  Length  ``scan_out``
================================  ============  ======  ================
0, 4, 8                           ``core_clk``  1,713   inverted
1, 2, 3, 5, 6, 7, 9, 10, 11       ``core_clk``  1,714   not inverted
12, 13, 14, 15 (12 + N)           ``pclkN``     442     not inverted
================================  ============  ======  ================

Chain k runs from ``scan_in[k]`` to ``scan_out[k]``. Data comes out of a
chain inverted when its length is odd, as the scan shift simulation of the
final netlist of ``route-14`` showed for all 16 chains. A full load takes
1,714 shift cycles, 17.1 us at 100 MHz.

Each ``pclkN`` tree has a chain of buffers at its root that brings its
mean latency to the ``core_clk`` mean, because the port budgets in shift
mode count from the test clock's mean arrival over all registers. In func
each port budget counts from its own clock's mean, so the chain shows only
as port clock latency in the timing models.

The constraints assume that the five clock pins see the test clock at the
same time. Skew between them at chip level moves the port slices against
the rest of the block and changes the hold at the ports, where shift mode
has 1.5 ps of hold slack at FF in ``sign-9``. Only
shifting is timed. A capture with ``scan_en`` low under the test clock has
no mode of its own in the constraints.

Estimates from the SRAM views
-----------------------------

The fakeram and fakeregfile macros come with one typical Liberty view each,
used at SS, TT and FF alike. The constraints derate the macros' delays by
10% early and late and their setup and hold checks by 10%, twice the OCV of
the kit's cells. These figures rest on those views and are estimates:

- Every slack at SS and FF on a path that starts or ends at an SRAM pin. No
  port budget is among them, because every input is registered and every
  output comes from a register.
- The 103.8 mW of SRAM power in the figures above, and so the total power.
- The IR drop, whose current map contains that SRAM power.

Known limitations
-----------------

The sign-off run on ``route-14`` (``sign-9``) failed no check of the
layout. Setup at SS in func has 0.4 ps of slack and hold at FF 1.5 ps, so
the block keeps no margin of its own beyond the constraints'
uncertainties. The project's own clock report still places six SRAM clock
pins 15.2 to 22.1 ps early at SS against its 15 ps tolerance; that report
is not part of sign-off (run record, "Layout of the setup mend
(route-14)").
