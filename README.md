# Baikal-RPB

Baikal-RPB is the zero-copy transmit buffer and replay engine of one PCIe switch station, in ASAP7. TLPs arrive from the switch crossbar on a 512-bit write channel in `core_clk` (1.0625 GHz) and are stored once, as linked 64-byte cells, in three banks of two 256x256 SRAMs. Four x4 ports, each in its own asynchronous 1.0 GHz `pclkN`, read them out through per-port FIFOs, add sequence numbers and LCRC, and replay them on NAK or timeout. A TLP stays in place until its port acknowledges it, so a replay is a second read, not a copy.

![Routed layout of run route-5, drawn from its final DEF by flow/layout_image.py: the six bank SRAMs in three mirrored columns, the metadata and ring columns, the standard-cell density in grey, M6 signal wires in blue and long M4 and M5 signal wires in orange](doc/images/layout_routed.png)

The block is not signed off. The latest whole sign-off run (`sign-2`, on run `route-5`, the flow of commit 5aacb2b on the RTL of commit 101479d) gave SIGNOFF FAIL, and every miss stands in `signoff/pending` with its figure and cause. Run `route-6`, the flow of commit 01aa755 on the frozen outline with the fixes that `sign-2` pointed to, was stopped in its fourth detailed-routing round (2,548 markers after the third). Run `route-7` (`make signoff` on the flow of commit d2e75c0) carries the fixes that route-6 pointed to and has reached detailed routing, with setup +4.1 ps and hold +7.4 ps after repair at global route; no sign-off run has been made on it yet. No release has been made.

## Targets and results

Each figure names its run; `runs/runs.rst` gives each run's commit and `runs/` its record. The SRAM views are typical only, so every figure that passes through an SRAM is an estimate.

| target | limit | measured | run |
|---|---|---|---|
| cells written per 1000 core cycles, credits held | 1000 | 1000 | bench `workload`, commit 101479d |
| beats per 1000 port cycles, lowest port | 1000 | 1000 | bench `workload`, commit 101479d |
| cut-through, accepted cell to first beat | at most 12,000 ps | 7,773 ps | bench `latency`, commit 101479d |
| 272-byte TLPs, lowest port | at least 903 permille | 903 permille | bench `rate272`, commit 101479d |
| coverage, lines and branches | 90% each | 100% and 100% | bench, commit 101479d |
| mutants, all modules and control | 26 of 30, 14 of 20 | 26 of 30, 18 of 20; every survivor has a written reason (`runs/bench.rst`) | bench, commit 101479d |
| outline | die at most 69,500 um2, 1.8 to 1 at 52% | 353.268 x 196.560 um (69,438 um2), core 348.948 x 192.240 um, 52.0% after the scan swap | `route-6` |
| cells at synthesis | planned about 50,000 | 90,591 at `FIFO_DEPTH` 6 (`doc/plan.rst` gives each unit) | `route-6` |
| setup after placement repair (SS, ideal clocks) | 0 | +0.8 ps | `route-7` |
| setup and hold after the tree and repair (SS, FF, placement RC) | 0 | +5.3 ps, hold +7.7 ps, 5,604 hold buffers | `route-7` |
| SRAM clock pins against the register mean after the tree (placement RC) | within 15 ps | -8.4 to +11.5 ps at SS and FF, all 18 pins | `route-7` |
| core_clk registers after the tree (SS, placement RC) | latest at most 350 ps | mean 332.4 ps, latest 380.3 ps (copy of `route-7`'s placement, same tree stage) | `route-7` |
| shift-mode hold after the tree (placement RC, one corner at a time) | 0 | +22.9 ps at SS, +8.0 ps at FF (`route-5` sign-off: -77.2 ps) | `route-7` |
| global-route overflow | none | 0 | `route-7` |
| setup and hold at global route after repair (SS, FF) | 0 | +4.1 ps, every clock positive, after -384.2 ps on 292 endpoints before repair; hold +7.4 ps, 470 hold buffers (`route-6`: -25.5 ps after repair) | `route-7` |
| detailed-route markers | none; a first round below a few thousand | 39,568, 3,787 and 2,019 after the first three rounds, the router running on (`route-6`: 43,171, 4,628 and 2,548 after three rounds, then stopped; `route-5`: 36,855, 3,615 and 1,773, where it was capped) | `route-7` |
| setup, signoff, func (SS) | 0 | -9.9 ps on 2 endpoints | `sign-2` |
| hold, signoff, func (FF) | 0 | -0.27 ps on 2 endpoints | `sign-2` |
| hold, signoff, shift | 0 | outputs -77.2 ps at SS on 772 of 838; inputs -8.1 ps at FF on 19 | timing checks on `route-5`, constraints of commit c596bc3 |
| routing, signoff | no marker | 1,429 rule markers, 97 shorts | `sign-2` |
| DRC, signoff | none | 47 markers in 8 rules | `sign-2` |
| LVS, signoff | no short or open | 78 shorts | `sign-2` |
| core_clk port skew, signoff | at most 47.05 ps | 47.4 ps at FF on 4 of 616 | `sign-2` |
| slew, signoff (SS) | at most 320 ps; clock pins 60 ps at TT | 8 pins over, worst 366 ps; clock pins 72.3 ps at TT on 8 | `sign-2` |
| IR drop, static | at most 3% | 5.45% VDD, 6.98% VSS; the new grid estimates 1.21% and 1.07% on `route-5`'s placement (`runs/power_grid.rst`) | `sign-2` |
| insertion delay, core_clk (own clock report) | at most 350 ps | 355.9 ps at SS | `route-5` final |
| skew within a domain (own clock report) | at most 80 ps | core_clk 74.6 ps at SS, ports at most 19.8 ps | `route-5` final |
| hold-buffer area (own check) | at most 10% of standard-cell area, hold clean at SS and FF in both modes | 2.91% (6,625 buffers, 483.0 of 16,604 um2); hold not clean | `route-5` final |
| Vt mix (own check) | at most 25% SLVT | 14.6% | `route-5` final |
| sign-off | SIGNOFF PASS | SIGNOFF FAIL: routing, drc, lvs, slack, clocks, electrical and ir open | `sign-2` |

## Skew schedule

The schedule holds no offset: every group is planned at its domain's mean, and the pclk roots are delayed to the `core_clk` mean for shift mode. `doc/skew_schedule.rst` derives it, and `doc/skew_schedule_table.rst` (generated by `scripts/skew_table.py` from the clock report) gives each group's reason. The routed latencies below are those of `route-5`, whose trees had neither the crossbar group's own tree nor the delayed pclk roots, so its `pclkN_root` and crossbar rows miss by design of that run; the table will be made again from the routed database of `route-7`. The schedule holds no offset on the evidence of the path reports in `runs/skew_offsets.rst`.

| group | clock | mode | pins | planned FF / SS (ps) | mean FF / SS (ps) | within 15 ps FF / SS |
|---|---|---|---|---|---|---|
| `sram_with_registers` | core_clk | offset | 18 | 179.5 / 312.8 | 180.0 / 318.7 | no, 1 of 18 pins / no, 4 of 18 pins |
| `xbar_inputs` | core_clk | report | 539 | 179.5 / 312.8 | 202.1 / 338.4 | no, mean 22.6 late / no, mean 25.6 late |
| `xbar_outputs` | core_clk | report | 50 | 179.5 / 312.8 | 208.9 / 348.2 | no, mean 29.5 late / no, mean 35.3 late |
| `fifo0_write` | core_clk | report | 3264 | 179.5 / 312.8 | 174.5 / 308.9 | yes / yes |
| `fifo1_write` | core_clk | report | 3264 | 179.5 / 312.8 | 175.6 / 309.3 | yes / yes |
| `fifo2_write` | core_clk | report | 3264 | 179.5 / 312.8 | 177.9 / 314.3 | yes / yes |
| `fifo3_write` | core_clk | report | 3264 | 179.5 / 312.8 | 175.0 / 309.7 | yes / yes |
| `port0_registers` | pclk0 | report | 193 | 60.6 / 109.3 | 61.5 / 110.5 | yes / yes |
| `port1_registers` | pclk1 | report | 193 | 57.3 / 103.7 | 56.8 / 102.9 | yes / yes |
| `port2_registers` | pclk2 | report | 193 | 62.7 / 112.9 | 62.9 / 112.9 | yes / yes |
| `port3_registers` | pclk3 | report | 193 | 66.5 / 119.1 | 66.7 / 119.3 | yes / yes |
| `pclk0_root` | pclk0 | report | 459 | 179.5 / 312.8 | 60.6 / 109.3 | no, mean 118.9 early / no, mean 203.6 early |
| `pclk1_root` | pclk1 | report | 459 | 179.5 / 312.8 | 57.3 / 103.7 | no, mean 122.1 early / no, mean 209.2 early |
| `pclk2_root` | pclk2 | report | 459 | 179.5 / 312.8 | 62.7 / 112.9 | no, mean 116.8 early / no, mean 200.0 early |
| `pclk3_root` | pclk3 | report | 459 | 179.5 / 312.8 | 66.5 / 119.1 | no, mean 113.0 early / no, mean 193.8 early |

## Hold-buffer result

On the final database of `route-5`, hold buffers take 2.91% of the standard-cell area (6,625 buffers, 483.0 of 16,604 um2), against a limit of 10%. Hold is not yet clean: -0.27 ps at FF in func and the shift-mode misses above (`sign-2`). `route-6` placed 4,470 hold buffers after the tree and repairs hold again at global route.

## Hand-off views

`make handoff` builds the block's hand-off views from the final routed database into `build/handoff/` and reads every view back once with a tool that consumes it. A read-back that fails makes the target fail. The final database and GDS are used as they stand, and the flow runs first only when one of them is missing. `make -j2 handoff HANDOFF_THREADS=1` builds two corners at a time (25 minutes on `route-5`), and `make handoff-cases` runs every read-back on its bad input from `tests/cases/`.

The results below are from the hand-off of `route-5`.

| view | file | read back by | result |
|---|---|---|---|
| layout | `baikal_rpb.gds`, a copy of the flow's `final.gds` | KLayout (`klayout.db`): top cells, outline against the LEF size, M1 to M9 and V1 to V8 drawn, pin labels against the LEF pins | pass: one top cell `baikal_rpb`, 353.268 x 196.560 um, 1,469 labels |
| abstract | `baikal_rpb.lef`, from `write_abstract_lef -bloat_occupied_layers` | OpenROAD `read_lef`: class, signal pins, supply pins, OBS | pass: 1,467 signal pins on M4 and M5 at the edge, VDD (USE POWER, 16 shapes) and VSS (USE GROUND, 17 shapes) on M9, OBS on M1 to M7 |
| timing models | `baikal_rpb_SS.lib`, `baikal_rpb_TT.lib`, `baikal_rpb_FF.lib`, func mode | OpenSTA, one instance of the block in a wrapper with a corner per model: arcs of each model, clock-to-output of every output | pass: 623 setup, 618 hold and 838 clock-to-output arcs in each, SS > TT > FF on all 838 outputs (latest 725.6, 584.9 and 505.7 ps) |
| logic netlist | `baikal_rpb.v`, without taps, decaps and fillers | OpenROAD `read_verilog` and `link_design` against the kit's LEF and SS Liberty, ports against the LEF | pass: 100,588 instances, 14 macros, no warnings |
| supply netlist | `baikal_rpb_pg.v`, from `write_verilog -include_pwr_gnd`, every cell kept | OpenROAD against the kit's LEF, every supply pin on VDD or VSS | pass: 319,831 instances |
| parasitics | `baikal_rpb_SS.spef`, `baikal_rpb_TT.spef`, `baikal_rpb_FF.spef` | OpenROAD `read_spef` on the logic netlist, one corner each, then `report_parasitic_annotation` | pass: no warnings, every driver with a load annotated at each corner |
| constraints | `func.sdc` and `shift.sdc` as in `constraints/`, and `clock_arrival.txt` | OpenROAD `read_sdc` on the logic netlist with the SS parasitics, the arrivals against `clock_arrival.txt`, `check_setup` in func | pass: no warnings in either mode, the SS arrivals match, `check_setup` clean in func |
| pin table | `pin_order.rst`, written by `scripts/pin_order.py` from the final database | `scripts/pin_order.py` against a database made from the LEF pins | pass: 592 west, 840 east, 2 north and 33 south pins match |

### Timing models and parasitics

Each model is written by `write_timing_model` in an OpenROAD session of its own, with only that corner's Liberty loaded and parasitics extracted in the same session. With SS and FF loaded together, the FF model gets about the SS clock-to-output and would hide hold at the top level. The models are written against `work/func_model.sdc`, a copy of `func.sdc` made at build time without its `set_driving_cell` lines, because `write_timing_model` counts the driving cell of the clock ports into every arc. Clock-to-output arcs include the block's own clock insertion delay, which the models also give as min and max clock tree path on each clock pin.

The SRAMs have a typical Liberty view only, so every SS and FF arc that passes through an SRAM is an estimate. Note that VDD and VSS appear in the models as input pins without arcs, `scan_en` has no arc because func holds it at 0, and the five reset inputs have setup arcs only because their hold check is false.

The parasitics are extracted with the kit's `rcx_patterns.rules`, as in the flow's final stage. The rules hold a single model, so the three SPEFs carry the same values. The annotation report also lists 324 driver pins that drive no load and need no wire: 146 clock-tree dummy loads with no net and 178 unused SRAM read-data bits. The read-back counts them apart and fails on any other unannotated driver.

### Constraints and clock arrivals

Both SDC files count the port budgets from the register whose clock arrival is nearest the mean of its domain, which the `signoff` command's SDC helper picks when the file is read. That register depends on the corner loaded and on the driving cells, so `clock_arrival.txt` gives the mean arrival and the chosen register for every mode, corner and clock, each from a session with the delivered SDC and a single corner. At SS in func, for example, the `core_clk` budgets count from `u_fifo2/cell_data[2848]$_DFF_P_/CLK`, near the mean of 290.5 ps.

| clock | SS (ps) | TT (ps) | FF (ps) |
|---|---|---|---|
| `core_clk` | 290.5 | 232.5 | 203.1 |
| `pclk0` | 101.0 | 80.2 | 69.7 |
| `pclk1` | 95.7 | 75.8 | 65.8 |
| `pclk2` | 104.4 | 82.8 | 71.9 |
| `pclk3` | 110.2 | 87.6 | 76.3 |
| `test_clk` (shift) | 257.6 | 207.7 | 182.8 |

In shift mode `check_setup` reports 13,008 unconstrained endpoints (scan flop SI pins and six `scan_out` ports) on the same netlist and parasitics, and the same count on the final database without parasitics. The read-back prints that figure and does not hold it, and its cause has not been looked into.

### Layout views

The abstract obstructs every layer that holds a shape over the whole block, so M8, M9 and the Vt implant layers are obstructed too, and the M9 OBS covers the VDD and VSS pins as OpenROAD writes it. The SRAM cells in the GDS are empty because the kit's fakeram and fakeregfile masters have no layout.

### Bad inputs

| bad input (`tests/cases/`) | read-back | expected |
|---|---|---|
| `handoff_lef_supply.sed`: VDD as a signal pin | abstract | `FAIL supply` |
| `handoff_netlist_master.sed`: register files on a master the kit lacks | logic netlist | `FAIL link` |
| `handoff_spef_nets.sed`: nets `*100` to `*199` left out of the SS SPEF | parasitics | `FAIL annotation/SS` |
| `handoff_sdc_stray.sdc`: a budget on a port the block lacks, after `func.sdc` | constraints | `FAIL read` |
| SS and FF models swapped (no file) | timing models | `FAIL order/max` |
| `handoff_gds_labels.py`: supply pin labels removed | layout | `FAIL labels` |
| `handoff_pins_moved.sed`: `xbar_data[0]` moved 18 um north | pin table | `FAIL west` |


## Pin order

`doc/pin_order.rst` gives the pin order on every edge as placed, and the crossbar and port owners adopt it: the crossbar channel on the west edge, data bits 255:0 over the south half and 511:256 over the north half in bit order with the control pins between, the four port slices on the east edge with port 0 to the north, the clocks and the core reset on the north edge and the scan ports on the south edge. It is generated from the database by `make pin-order` (from `route-6`'s placement), and `make check-pin-order` fails when the database and the table differ. `doc/integration.rst` tells the chip team how to place the block: clocks, resets, budgets, supply and IR share, shift-mode clocking, and what rests on estimates.

## Status

Closed:

- Specification, interface, review table and protocol models (`doc/`), and the RTL of every unit, frozen at 363e8c9 and changed after the freeze in the allocator only (commits 2d7ebfa and 101479d, on the setup miss of `route-4`'s sign-off run).
- Testbench: ten runs pass, and coverage (100% of lines and branches) and mutants (26 of 30, 18 of 20) meet their bars in CI. A case that held 511 cells did not kill the copy-B survivor, whose stuck bit lies in a byte count that copy B never reads; every survivor has a written reason in `runs/bench.rst`.
- The outline is fixed at the frozen core (348.948 x 192.240 um), and the floorplan check holds it.
- Flow in the project's own Tcl stages to GDS; `make handoff` builds and reads back every hand-off view; `doc/integration.rst` is written.
- Own scripts, each seen to fail on its bad input in `tests/cases/`: four-state reset check, utilization, hold-buffer area, Vt mix, pin order, floorplan and outline (in CI), scan shift simulation, clock report with its scheduled groups, and the hand-off read-backs.
- Shift-mode output hold is fixed at its cause in the trees: the pclk roots are delayed to the `core_clk` mean, and `route-7`'s tree stage reads shift-mode hold of +22.9 ps at SS and +8.0 ps at FF by the placement estimate (`runs/closure.rst`).

Open (each stands in `signoff/pending` with its figure; `runs/closure.rst` records `route-6` and `route-7`):

- Sign-off: `route-7` must be routed, taken through the final stage and signed off. Its figures so far are in the table above.
- Routing, DRC and LVS (`sign-2`: 1,429 router markers and 97 shorts, 47 DRC markers, 78 LVS shorts). `route-6`'s rounds ended with 43,171, 4,628 and 2,548 markers against `route-5`'s 36,855, 3,615 and 1,773. M2 end-of-line keep-out leads, and its third round named a supply net in 349 markers against 170, most of them M3 spacing to the pads of the via stacks under the 5.4 um M5 pairs. `route-7` runs on M5 at 8.1 um: its rounds ended with 39,568, 3,787 and 2,019 markers, 120 of them beside a supply net after the third against 349 in `route-6`. The routing is not ready by the measure of a first round below a few thousand.
- Setup and hold after routing: `route-7` ends global-route repair at +4.1 ps setup and +7.4 ps hold; the routed and extracted figures are not in yet.
- Clock tree: after the trunk buffer move the latest `core_clk` register is 380.3 ps at SS on the placement estimate, against 350 ps, at a mean of 332.4 ps. About 75 ps of it lies between the `core_clk` pin on the north edge and the tree root at the block's centre, and the tree has five levels below the root. The root path and the levels are not yet planned for the limit.
- IR drop: the grid at 8.1 um must be measured by sign-off on `route-7`.
- Post-route repair stage (`flow/eco.tcl`, not in `make`): on a copy of `route-5` it repairs setup, slews and hold in both modes and routes the 617 touched nets with every other net held as special wiring, which comes back unchanged (setup +0.45 ps, hold +5.25 ps in func and +7.58 ps in shift at FF, no slew over its limit, on its own extraction). The route leaves 14 M2 shorts against held nets, so the stage stops on its marker check and writes no database; a second route of the 13 nets named, in the same session, stopped with `DRT-0218` (`runs/eco.rst`). Each of its checks was seen to fail on its bad input in `tests/cases/`.
- Shift mode in OpenROAD leaves the FIFO storage registers untimed (13,008 endpoints behind clock gates whose test enable is held at 1), so the flow's own shift reading covers only the other registers; sign-off times them all.
- CI takes about 31 minutes (30.7 in the latest rehearsal, beside a flow run), against its 20-minute aim; synthesis and the flow to the stitched placement are its longest path.

## Release 1.0

No release has been made. Release 1.0 follows a clean `make signoff` that gives SIGNOFF PASS; until then the block is not signed off, and `signoff/pending` lists what stands open.

## Documents

| document | contents |
|---|---|
| `doc/plan.rst` | the specification: units, pipeline, memories, credits, replay and reset rules, sizes, floorplan, clocking, RTL freeze, verification plan |
| `doc/interface.rst` | every pin, packet format, register and rule seen outside the block |
| `doc/design_review.rst` | the review findings, their fixes and the runs that cover them |
| `doc/protocol_models.rst` | the two Murphi models, what they check and their counterexamples |
| `doc/skew_schedule.rst` | the clock trees, the skew schedule and the clock report |
| `doc/skew_schedule_table.rst` | every scheduled group with its plan, reason and routed latencies (generated) |
| `doc/pin_order.rst` | the placed pin order on every edge (generated) |
| `doc/integration.rst` | notes for the chip team that places the block |
| `runs/` | the run table and a record of each run that decided something (`runs/closure.rst` for `route-6`, `runs/power_grid.rst` for the grid) |

## Tools

The project needs the installed `signoff` command, which is its sign-off. It also uses OpenROAD and OpenROAD-flow-scripts (`$FLOW_HOME`) with the ASAP7 platform and its fakeram and fakeregfile macros, Yosys with `read_slang`, Verilator, Icarus Verilog, KLayout (for the GDS merge and the layout picture) and `$PYTHON_EXE` (a Python with NumPy and the klayout module). `make model` needs rumur (`apt-get install rumur`), which CI does not run.

## Test command

    make -j2 -Otarget ci THREADS=7

`.ci/run` calls it on a clean clone. The bench run and the flow run side by side (`-j2`), the bench's `signoff` run on 7 threads and the flow stages on 8, and `-Otarget` keeps each target's output together. The latest rehearsal with an empty HOME, at commit 4e6b31d under `nice -n 10` beside a flow run, took 30.7 minutes, of which synthesis took 12.8 minutes (6.6 minutes on an idle machine). It runs `signoff run signoff/baikal_rpb.toml --only lock,design,bench,coverage,mutants`, the flow through global placement, legalization and scan stitching (which stops on an unconstrained endpoint, a constraint that matches nothing, an illegal macro or an unconnected supply), the floorplan and scan check `scripts/check_floorplan.tcl` on the stitched database, `signoff run --early` on it, the floorplan check on its three bad inputs, the four-state reset check, and every own check on its bad input.

CI places without the placer's timing-driven passes (`GPL_TIMING_DRIVEN=0`), which took 32 of its 64 minutes; global placement now takes 3 minutes there. Those passes move cells and add buffers for timing, but every check that CI makes on the placed database (constraints, macros, supplies, utilization within two points, keep-outs, pin sides, orientations, chains and routing layers) holds either way, and the stage's content stamp records the choice, so a CI database is never taken for a `make signoff` one.

## Build time

`make signoff` runs each stage on 12 threads (`NUM_CORES`) and the `signoff` command with `-j 8`. The detailed route's 12 threads used to be set for its target alone, and make passed them on to every stage that it built for that target, so `route-7` already ran every stage on 12 threads; the flow now sets 12 for every stage, and CI sets 8. Stage times on this machine (15 cores, 48 GB), while other work shared it:

| stage | `route-7` | `route-6` |
|---|---|---|
| synthesis | reused | 6 min 38 s |
| floorplan, macros, pins, taps, power grid, scan swap | 5 min 0 s | 5 min 3 s |
| global placement | 27 min 4 s | 35 min 29 s |
| legalization, scan stitching, repair, detailed placement | 7 min 58 s | 11 min 44 s |
| clock trees | 10 min 50 s (third pass) | 27 min 59 s |
| SRAM clocks, scan reorder, tree repair | 19 min 13 s | 11 min 22 s |
| global route with repair | 33 min 49 s | 2 h 15 min 2 s |
| detailed route | 47 min 6 s, 54 min 52 s and 25 min 38 s for the first three rounds; running | 47 min 56 s, 56 min 13 s and 28 min 18 s for the first three rounds; stopped in the fourth |

The route-5 run took 2 h 2 min for three capped rounds of detailed routing, and 59 minutes for the whole `signoff` run. Up to detailed route, `route-7` takes 1 h 44 min. A `make signoff` within six hours then needs a detailed route that ends in about three hours, which has not been shown yet.

## Make targets

| target | what it does |
|---|---|
| `make bench` | lock, design, bench, coverage and mutants through `signoff` |
| `make synth`, `floorplan`, `place`, `cts`, `groute`, `route`, `gds` | the flow stages into `build/flow/`; each stage reruns only when its inputs' content changes |
| `make check-floorplan` | the floorplan and scan check on the stitched database |
| `make signoff-early` | `signoff run --early` on the stitched database |
| `make signoff` | the flow to GDS, the whole sign-off, then every own script and its bad input (`RECORD=--record` writes `runs/signoff.csv`) |
| `make own-checks`, `own-checks-cases` | four-state reset, utilization, hold-buffer area, Vt mix and pin order on `CHECK_DB`, and each on its bad input |
| `make scan-shift`, `scan-shift-cases` | the scan shift simulation of the final netlist, and of a netlist with one chain cut |
| `make clock-report`, `clock-report-cases` | insertion, skew and every scheduled group by domain and corner on `CLOCK_DB`, and its two bad inputs |
| `make skew-table CLOCK_RUN=...` | `doc/skew_schedule_table.rst` and the README's table from the clock report |
| `make handoff`, `handoff-cases` | the hand-off views into `build/handoff/`, each read back, and each read-back on its bad input |
| `make pin-order`, `check-pin-order` | the pin table from the database, and the database held against it |
| `make model`, `make model-variants` | the protocol models, and each model with one rule left out |
| `make lint` | Verilator lint of the RTL |
