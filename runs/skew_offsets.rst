Skew offsets on route-6
=======================

The skew schedule plans every group at its domain's mean (Clock trees and
skew schedule, section "Skew schedule"). We read ``route-6``'s database
after global route and its repairs to see whether any SRAM clock pin or
FIFO write side would gain from an offset. None does on the figures that
could be read, and no offset is taken.

Reading
-------

The database was loaded as the global-route stage loads it, with the trees
propagated and ``constraints/func.sdc`` read after the wire estimate. The
parasitics are the placement estimate that the stages make before they read
the constraints (the platform's layer RC, M5 on clock nets,
``estimate_parasitics -placement``). The stage's own global routes are not
kept with the database, and a fresh global route did not give them back
(see "Fresh global route" below). Setup was read at SS and hold at FF and
at SS, in OpenROAD on two threads.

A group is one SRAM clock pin with the input pins that it captures, or one
``fifoN_write`` group as the schedule defines it, with the D pins of its
registers. Each register file gives two groups: its write clock with
``waddr``, ``wdata``, ``wen`` and ``wmask``, and its read clock with
``raddr`` and ``ren``. For every group we took the worst ``core_clk`` path
that ends at its inputs and the worst that starts at its clock. Paths with
both ends in the group, the crossings into ``pclkN`` (bounded without clock
latency) and the reset paths were left out, because an offset does not
move them.

We take the slacks as linear in the group's clock shift. An offset of d at
SS (positive when the group is early) takes d from setup into the group and
gives d to setup out of it, and the reverse for hold. The offset is built
from buffers, so it scales with the corner as the tree does, and at FF it
is d / 1.67, the ratio of the register means on this reading (346.0 ps at
SS, 206.8 ps at FF). The window is the range of d at SS that keeps setup at
SS and hold at both corners at or above zero, within 120 ps either way.
Hold at SS set no bound in any group.

Results
-------

Slacks in ps, ``route-6`` after global-route repair, placement-estimated
parasitics. The window is the offset at SS.

===============  ========  ========  ========  ========  ==============  ======
Group            Setup in  Setup     Hold in   Hold out  Window (ps)     Offset
                 SS        out SS    FF        FF
===============  ========  ========  ========  ========  ==============  ======
u_bank0_hi       23.9      435.1     8.1       217.3     -13.5 to +23.9  none
u_bank0_lo       21.3      489.5     8.5       183.9     -14.3 to +21.3  none
u_bank1_hi       20.4      475.8     27.1      181.6     -45.4 to +20.4  none
u_bank1_lo       23.4      509.9     22.4      165.9     -37.5 to +23.4  none
u_bank2_hi       65.0      454.8     21.6      189.2     -36.1 to +65.0  none
u_bank2_lo       41.9      527.4     46.6      155.3     -78.0 to +41.9  none
u_meta_a0 wclk   26.6      none      36.9      none      -61.7 to +26.6  none
u_meta_a0 rclk   195.4     507.7     55.9      195.5     -93.5 to +120   none
u_meta_a1 wclk   82.3      none      8.7       none      -14.6 to +82.3  none
u_meta_a1 rclk   233.8     486.9     15.4      209.7     -25.8 to +120   none
u_meta_b0 wclk   39.5      none      40.5      none      -67.9 to +39.5  none
u_meta_b0 rclk   321.1     302.8     9.9       174.8     -16.5 to +120   none
u_meta_b1 wclk   34.1      none      44.1      none      -73.8 to +34.1  none
u_meta_b1 rclk   373.9     272.9     8.5       176.6     -14.2 to +120   none
u_ring0          195.8     360.9     8.5       206.0     -14.2 to +120   none
u_ring1          79.9      416.2     23.2      162.0     -38.8 to +79.9  none
u_ring2          61.1      382.3     8.6       193.8     -14.4 to +61.1  none
u_ring3          99.3      468.0     49.1      141.2     -82.1 to +99.3  none
fifo0_write      229.6     439.8     8.9       8.4       -14.9 to +14.0  none
fifo1_write      237.6     289.3     8.7       8.6       -14.5 to +14.3  none
fifo2_write      226.9     481.0     17.6      8.9       -29.4 to +14.8  none
fifo3_write      188.5     271.2     9.3       9.4       -15.6 to +15.7  none
===============  ========  ========  ========  ========  ==============  ======

The block's worst ``core_clk`` setup on this reading is +6.5 ps, from
``u_sequencer0/replay_seq[6]`` to ``u_config/tlp_pending[1]``, and its worst
hold at FF is +0.1 ps, on ``xbar_data[443]`` into the write port. Neither
path is in a group, and the lowest setup slack of any group is 20.4 ps, so
no offset raises the block's worst slack on these parasitics.

Decision by group
-----------------

SRAM banks
   All six have the same shape. Setup into the bank is the address (20.4 to
   65.0 ps), setup out is the read data into the bank arbiter's registers
   (435 ps or more), hold in is the write data (``wd_in``, 8.1 to 46.6 ps
   at FF) and hold out is 155 ps or more. An early clock is bounded by the
   address setup, at +20.4 to +23.9 ps for banks 0 and 1, so the 80 ps at
   SS that the plan once offered would leave those pins 56 to 60 ps short.
   This is the reason the schedule gives, now on ``route-6``. A late clock
   helps the address pins and is bounded by write-data hold at FF.

Bank 0 at the stage's figures
   The stage ended at -25.5 ps on bank 0's address pins with its own
   global-route parasitics (Closure runs, section "Global route"), where
   this reading has +23.9 and +21.3 ps. That is the only case where an
   offset would raise the block's worst slack, and it would be a late
   bank 0 clock. Within the window it buys at most 13.5 ps at SS (8 ps at
   FF), which leaves about -12 ps. Closing all 25.5 ps takes about -26 ps
   at SS (-15 ps at FF). On this reading that would fail hold on the 153
   input pins of ``u_bank0_hi`` and the 62 of ``u_bank0_lo`` that have less
   than 15 ps of hold at FF, all of them write data. Those pins have over
   500 ps of setup slack, so hold buffers on them would cost no setup, but
   the trade is hold repair for a clock move. The SRAM feeds also miss
   their plan by more than 13.5 ps on this database (``u_ring3`` is 41.0 ps
   early at FF and 57.9 ps at SS, as Closure runs also records), so an
   offset of that size would sit inside the feeds' own error. We take none.
   Note that ``u_bank0_hi`` already sits 9.3 ps early at FF and 9.8 ps at
   SS. Bringing it to its plan would give back about 10 ps at SS on the
   address pins, but would take 9.3 ps of FF hold from write data that has
   8.1 ps.

Register files and ring buffers
   No path into or out of them is within 20 ps of the block's worst. The
   tightest bounds are hold at FF on read address or write data, 8.5 to
   9.9 ps on ``u_meta_a1`` (write), ``u_meta_b0`` and ``u_meta_b1`` (read),
   ``u_ring0`` and ``u_ring2``. An offset would gain nothing.

FIFO write sides
   Setup has 188.5 ps or more in both directions, and hold at FF is 8.4 to
   17.6 ps in both, so the window is about 15 ps either way and limited by
   hold on both sides. Hold in ends at ``cell_info`` registers fed from the
   sequencer, and hold out at the scan links from the storage registers to
   the SI pin of the next flop on the chain, which the kit's scan flop
   keeps in func. The crossing into ``pclkN`` ignores clock latency, so the
   read side gains nothing either. No offset.

Shift mode
   Hold was also read with ``constraints/shift.sdc`` on the same database
   and parasitics. Every SRAM group has the same hold as in func, and each
   FIFO write side has more (49.8 ps in and 15.6 ps out at FF, at least).
   The worst hold at FF in shift is 8.1 ps, on
   ``u_bank0_hi/u_macro/wd_in[153]``, the same path as in func, so shift
   mode moves no bound.

Decisive paths
--------------

Setup at SS into ``u_bank0_hi``, the address end of the read-request loop
(placement RC, trimmed):

::

   Startpoint: u_sequencer3/tx_left[1]$_DFFE_PP_
   Endpoint: u_bank0_hi/u_macro
    329.6  329.6   clock network delay (propagated)
   ...
     36.5 1041.4 v place9413/Y (BUFx24_ASAP7_75t_L)
     96.9 1138.2 v u_bank0_hi/place9412/Y (BUFx12f_ASAP7_75t_SL)
      7.4 1145.6 v u_bank0_hi/u_macro/addr_in[1] (fakeram7_256x256)
    296.8 1237.8   clock network delay (propagated)
    -55.0 1169.5   library setup time
           23.9   slack (MET)

Hold at FF into the same macro, which bounds a late clock:

::

   Startpoint: u_write_port.write_data[409]$_DFF_P_
   Endpoint: u_bank0_hi/u_macro
    215.1  215.1   clock network delay (propagated)
     37.1  252.3 ^ u_write_port.write_data[409]$_DFF_P_/QN (SDFHx1_ASAP7_75t_L)
     15.4  267.7 v _1276_/Y (INVx2_ASAP7_75t_L)
     15.0  282.7 v u_bank0_hi/u_macro/wd_in[153] (fakeram7_256x256)
    224.0  224.0   clock network delay (propagated)
     55.0  274.6   library hold time
            8.1   slack (MET)

Hold at FF into FIFO 0's write side. The gated entry clock arrives 40 ps
after the launching register's:

::

   Startpoint: u_sequencer0/tx_len[7]$_DFFE_PP_
   Endpoint: u_fifo0/cell_info[157]$_DFF_P_
    199.5  199.5   clock network delay (propagated)
      0.8  257.0 v u_fifo0/cell_info[157]$_DFF_P_/D (SDFHx1_ASAP7_75t_L)
    239.7  239.7   clock network delay (propagated)
      4.9  248.1   library hold time
            8.9   slack (MET)

Fresh global route
------------------

To get nearer the stage's parasitics we also ran ``global_route`` on the
database with the stage's layers and adjustments (7 minutes on two
threads), then ``estimate_parasitics -global_routing``. It routed every net
at once, where the stage rerouted incrementally after each repair, and left
one congested GCell. Its figures are far from the stage's.

====================  ===================  ============  =================
Reading               core_clk setup SS    Hold FF       Bank 0 address SS
====================  ===================  ============  =================
stage, as recorded    -25.5 (8 endpoints)  +4.2          -25.5
placement estimate    +6.5                 +0.1          +23.9 / +21.3
fresh global route    -68.1 (55)           -28.1 (126)   +2.3 / +6.7
====================  ===================  ============  =================

The bank 0 column gives ``u_bank0_hi`` first, then ``u_bank0_lo``. The
fresh route's worst path ends at ``u_ring2``'s address, through an XNOR2
stage of 114 ps and an inverter stage of 131 ps, which points to long or
detoured wires. We did not use it for the decision. The groups keep the
same shape on it (address setup tight, read data ample, write-data hold 1.8
to 7.9 ps at FF on bank 0). A late ``u_ring2`` clock could take only
14.8 ps of its -68.1 ps before write-data hold at FF fails, so no offset
would close it there either.

Not checked
-----------

- The stage's own global-route parasitics. Bank 0's -25.5 ps was not
  reproduced, and its address and write-data slacks at those parasitics are
  not known.
- Routed and extracted timing, since ``route-6`` has no routed database.
- The linear model itself. A real offset moves a feed and its wire, and
  changes slews and clock reconvergence pessimism, and none of that was
  modelled.
- The SI pins of the FIFO write registers were not in their input set, so
  scan links into a write side from outside it are missing from "Hold in".
- The groups that were not read: ``xbar_inputs``, ``xbar_outputs``,
  ``portN_registers`` and the ``pclkN`` roots.
