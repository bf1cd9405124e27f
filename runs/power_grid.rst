Power grid from the route-5 current
===================================

The sign-off run on route-5 (``sign-2``) found a static drop of 6.98% on VSS
and 5.45% on VDD against a limit of 3%:

::

   Net              : VSS
   Total power      : 1.64e-01 W
   Worstcase IR drop: 4.88e-02 V
   Percentage drop  : 6.98 %

   Net              : VDD
   Worstcase IR drop: 3.82e-02 V
   Percentage drop  : 5.45 %

The stock grid was the platform's pattern with M7 to M9 added on top, and it
had not been sized for this block. The grid is now derived from the current
in the design plan (Power, Power grid), and ``flow/pdn.tcl`` builds it. This
record covers the estimate made before the grid goes into a run.

Diagnosis
---------

The VSS peak was ``clkbuf_5_3__f_core_clk_regs`` at (68.5, 70.2), one of
three clock trunk buffers on the first sites of channel 0, beside the bank 0
pins. Together they draw 160 uA. The stock M5 pitch of 10.8 um put no strap
in the west half of channel 0, so their rails ran 10 um to the nearest M5
pair at x = 78.0. At 27.9 ohm per um for the M1 and M2 rails together, that
alone is 45 mV. Channels 1 and 2 had the same fault, at 20 to 23 mV.

The VDD peak was the metadata macro ``u_meta_a0``, which draws 10.5 mA
(7.4 mW with the limits' 1.5 mW) through an 8.36 um wide macro. The SRAM
grid's 10.8 um M7 pitch gave it a single M7 pair, which carried the whole
macro's current up to 10.8 um to the next M8 strap.

The fix
-------

``flow/pdn.tcl`` now builds:

* M1 and M2 follow-pin rails, as before.
* Over standard cells, 0.12 um M5 pairs every 5.4 um (was 10.8 um), and one
  more pair on the first or last sites of every row segment that ends at a
  macro column. These end pairs are placed from the macro positions in the
  database, so they follow the wider channels of the next floorplan.
* M6 0.288 um every 10.8 um and M7 0.544 um every 21.6 um over standard
  cells, as before.
* M8 1.6 um every 10.8 um (was 21.6 um).
* M9 1.6 um every 21.6 um, full height, holding the supply pins, as before.
* Bank macros keep the stock SRAM grid (M5 every 5.4 um, M6 and M7 every
  10.8 um), so M6 over the banks stays sparse.
* Metadata and ring macros get a grid of their own: 0.216 um M5 every
  2.4 um, M6 every 5.4 um and two 0.544 um M7 pairs per macro (4.2 um
  pitch).
* The kit's cut pitches on V6 (0.078 um) and V8 (0.114 um) are kept.

Estimate
--------

``flow/ir_estimate.tcl`` solves both rails on a database with the instance
power of the sign-off power run and the limits' macro figures, with the
block's M9 pins as the sources. The kit's wire models stop at M7, so it
takes M8 and M9 at M7's sheet resistance. The database was route-5's
tree-repair stage, once as it stands (stock grid) and once with its supply
wires and pins removed and the stage rebuilt by the new ``flow/pdn.tcl``.
It matched 115.24 of the 115.69 mW of the power run, 163.24 mW with the
macros. The solver's lines for the stock grid:

::

   Net              : VDD
   Total power      : 1.63e-01 W
   Worstcase IR drop: 3.91e-02 V
   Percentage drop  : 5.59 %
   Net              : VSS
   Worstcase IR drop: 5.10e-02 V
   Percentage drop  : 7.28 %
   VDD worst 39.1 mV 5.59% at clkbuf_5_3__f_core_clk_regs (68.5, 69.9)
   VSS worst 51.0 mV 7.28% at clkbuf_5_3__f_core_clk_regs (68.5, 70.2)

And for the new grid:

::

   Net              : VDD
   Total power      : 1.63e-01 W
   Worstcase IR drop: 8.46e-03 V
   Percentage drop  : 1.21 %
   Net              : VSS
   Worstcase IR drop: 7.51e-03 V
   Percentage drop  : 1.07 %
   VDD worst 8.5 mV 1.21% at clkbuf_leaf_15_core_clk_regs (12.0, 61.8)
   VSS worst 7.5 mV 1.07% at clkbuf_4_0_0_core_clk_regs (70.7, 70.2)

The stock figures lie within 0.3 points of the sign-off's, which ran on the
routed database of the same placement. Worst drop by region, from the
report's columns:

=======================  ===============  ===============  ===============
Region                   Stock, VDD/VSS   New, VDD/VSS     Limit
                         (mV)             (mV)             (mV)
=======================  ===============  ===============  ===============
West strip               15.4 / 15.7      8.5 / 7.4        21
Channel 0                39.1 / 51.0      7.1 / 7.5        21
Channel 1                22.6 / 23.3      6.5 / 5.8        21
Channel 2                21.3 / 20.5      6.1 / 5.4        21
Bank macros              6.4 / 5.8        4.6 / 4.1        21
Metadata macros          38.2 / 35.9      4.8 / 5.1        21
Ring macros              16.1 / 15.1      3.7 / 3.6        21
East region              17.6 / 16.4      6.4 / 5.5        21
=======================  ===============  ===============  ===============

Track cost
----------

Share of the signal tracks that the supply straps take, counting the
0.072 um wide-metal spacing on each side:

=============================  =============  =============  =============
Region                         M5, stock/new  M6, stock/new  M7, stock/new
=============================  =============  =============  =============
West strip                     5.1 / 11.3%    6.7 / 7.7%     9.4 / 9.5%
Bank channels                  2.5 / 11.2%    2.5 / 6.4%     5.9 / 6.0%
Over the bank macros           8.6 / 8.6%     6.6 / 6.6%     11.5 / 11.7%
Over metadata and ring macros  11.1 / 31.0%   5.3 / 13.7%    12.9 / 29.5%
East region                    4.3 / 9.1%     7.3 / 7.7%     6.0 / 6.1%
=============================  =============  =============  =============

M6 in the channels grows because its straps now run the full channel width
between the two end pairs. M8 takes no signal tracks, since signals stop at
M7.

M5 pitch after route-6
----------------------

``route-6`` was the first routed run on this grid. After three rounds of
detailed routing its marker report named a supply net in 349 markers,
against 170 in ``route-5`` on the stock grid, and 297 of them were M3
spacing to the pad of a V2 to V4 stack (``closure.rst``). Every M5 strap
takes such a stack on every rail of its net, and at 5.4 um pairs the
channels and the east region held twice the stacks of the stock grid.

From ``route-7`` on, the regular M5 over standard cells is one VDD and one
VSS strap in every 8.1 um, spread evenly (``-spacing 3.93``), and the
row-end pairs stay. A study variant with the same 8.1 um M5 and row-end
pairs, on route-5's placement with the instance power of its sign-off run,
gave:

=======  ======  ======  ========================================
Grid     VDD     VSS     M5 share in the channels
=======  ======  ======  ========================================
5.4 um   1.43%   1.10%   13.6 to 14.6%
8.1 um   1.67%   1.35%   10.4 to 11.7%
=======  ======  ======  ========================================

That variant also had M6 over the banks at 21.6 um and the metadata M7 at
4.32 um, where the flow keeps 10.8 um and 4.2 um, so its figures stand for
the change of pitch and not for the flow's grid. The estimate was also
run on ``route-7``'s database after the SRAM clock stage, and stopped as
it should:

::

   ir_estimate: 101.90 of 115.69 mW matched to instances, 149.90 mW with the macro figures
   Error: ir_estimate.tcl, 88 ir_estimate: less than 99% of the listed power matches the database

The new trees and repair buffers carry new names, so route-5's power no
longer fits, and the flow's grid at 8.1 um is measured first by the
sign-off run on ``route-7``.

What was not checked
--------------------

* The sign-off figure comes only from the next routed run. The estimate
  above uses route-5's placement with 22 um channels, while the next run
  has 25 um channels and a new placement.
* The stage was run on a copy of route-5's tap-stage database, the input
  it gets in the flow. ``check_power_grid`` passed on both nets, and the
  stage took 205 s on three threads. No routing or DRC was run on the new
  grid, so the new V2 to V4 stacks, the end pairs beside the halos and the
  denser M8 have not been through the router or the kit's DRC deck.
* The M3 and M4 sites taken by the extra via stacks from M2 to M5 were not
  counted.
* Current density (EM) was not looked at.
