# Baikal-RPB

Baikal-RPB is the zero-copy transmit buffer and replay engine of one PCIe switch station, in ASAP7. TLPs arrive from the switch crossbar on a 512-bit write channel in `core_clk` (1.0625 GHz) and are stored once, as linked 64-byte cells, in three banks of two 256x256 SRAMs. Four x4 ports, each in its own asynchronous 1.0 GHz `pclkN`, read them out through per-port FIFOs, add sequence numbers and LCRC, and replay them on NAK or timeout. A TLP stays in place until its port acknowledges it, so a replay is a second read, not a copy.

The block is not signed off. The frozen RTL went through a first full pass (run `route-4`, the flow of commit 62a8e57), whose sign-off run missed setup by 314.9 ps on the allocator's candidate path. The allocator was then changed after the freeze (commits 2d7ebfa and 101479d, `doc/plan.rst`), and the flow now pads cells, moves the crossbar port registers' late leaves nearer the clock root, repairs slews, setup and hold after global route and runs three rounds of detailed routing (commit 5aacb2b). That run, `route-5`, went to GDS and through a whole `signoff run` in both modes (`runs/signoff.rst`, figures in `runs/signoff.csv`): setup misses by 9.9 ps on 2 endpoints and hold by 0.27 ps on 2, the router leaves 1,429 rule markers and 97 shorts, and DRC, LVS, IR drop, clock slew, port skew and a few slews are still over their limits. Its sdc check failed on shift-mode port budgets that counted from each port's own tree; those were taken back (commits 1d8b2b6 and c596bc3), and a run of the timing checks alone then passed sdc, constrained and exceptions, with shift-mode output hold missing by 77 ps again. Every miss stands in `signoff/pending` with its figure and cause.

![Routed layout of run route-5 from its GDS, M2 to M9 and the cell outlines, drawn by flow/layout_image.py: the three bank columns with the metadata and ring SRAMs east of them, and the port slices in the east region](doc/images/layout_routed.png)

![Placement after global route, run ci-3: the six bank SRAMs in three mirrored columns with their pins (orange) facing east, the blocked bands between their halves (pink), the metadata and ring columns, and the four port slices in the east region](doc/images/layout.png)

## Targets and results

The RTL was frozen at commit 363e8c9 and changed after the freeze in the allocator only: the candidate's clear mask (commit 2d7ebfa) and the same logic in forms that Icarus reads (commit 101479d). Figures come from the runs named in `runs/runs.rst`: the bench, coverage and mutants from `signoff run --only lock,design,bench,coverage,mutants` on the RTL and bench of commit 101479d, and the layout from runs `route-1` (the flow of commit 6ed6e1f; `runs/clock_tree.rst` tells how its global route was run), `route-2` (commit 76a2578), `route-3` (commit 956cd8a) `route-4` (commit 62a8e57; `runs/route.rst`) and `route-5` (commit 5aacb2b, on the changed RTL). Latencies and slacks before sign-off are the flow's own estimates; the SRAM views are typical only, so every figure that passes through an SRAM is an estimate.

| target | limit | measured | run |
|---|---|---|---|
| cells written per 1000 core cycles, credits held | 1000 | 1000 | bench `workload` |
| beats per 1000 port cycles, lowest port | 1000 | 1000 | bench `workload` |
| cut-through, accepted cell to first beat | at most 12,000 ps | 7,773 ps | bench `latency` |
| 272-byte TLPs, lowest port | at least 903 permille | 903 permille | bench `rate272` |
| coverage, lines and branches | 90% each | 100% and 100% | bench on 101479d |
| mutants, all modules and control | 26 of 30, 14 of 20 | 26 of 30, 18 of 20 | bench on 101479d |
| cells at synthesis | planned about 50,000 (size check: 150,000) | 90,787 at `FIFO_DEPTH` 6 (90,149 before the allocator change) | `route-5` |
| outline | 1.8 to 1 at 52% after the scan swap | 348.9 x 192.2 um, 52.1% | `route-5` |
| core_clk setup after placement repair (SS, ideal clocks) | 0 | +0.4 ps | `route-1` |
| core_clk setup after the tree and repair (SS, placement RC) | 0 | -24.5 ps on 10 endpoints | `route-1` |
| core_clk setup at global route (SS, global-route RC) | 0 | -243.1 ps on 903 endpoints (no repair there) | `route-2` |
| port clocks setup at global route | 0 | -28.0 ps (pclk3) to +35.5 ps (pclk0) | `route-2` |
| hold at global route (FF) | 0 | -16.2 ps on 14 core_clk endpoints, -6.0 ps on 2 of pclk3 | `route-2` |
| hold after the tree and repair (FF) | 0 | +7.6 ps, 6,841 hold buffers | `route-1` |
| global-route overflow | none | 0 (60% of M2, 40% of M3 and 15% of M4 to M7 held back), after 11 extra rounds with padded cells | `route-5` |
| core_clk setup at global route, before and after repair (SS) | 0 | -37.9 ps on 75 endpoints; -14.2 ps on 6 after repair_design, setup and hold repair | `route-5` |
| hold at global route after repair (FF) | 0 | +7.9 ps (365 hold buffers at global route, 6,261 after the tree) | `route-5` |
| core_clk setup at global route, M2 and M3 held back (SS) | 0 | -388.4 ps on 964 endpoints | `route-4` |
| core_clk setup after repair at global route (SS, trial) | 0 | -253.5 ps on 1,073 endpoints, stopped after 42 minutes | `grt-rep` |
| detailed-route markers | none | 36,855, 3,615 and 1,773 after rounds 1 to 3 (route-4: 41,926 and 5,732 after two) | `route-5`, `route-4` |
| core_clk setup and hold, final stage (extracted, SS and FF) | 0 | -8.9 ps on 2 endpoints; hold -4.5 ps on 8 | `route-5` final |
| insertion delay, core_clk at SS | at most 350 ps | 355.9 ps latest register, extracted (route-4: 370.7 ps) | `route-5` final |
| skew within a domain | at most 80 ps | core_clk 56.9 ps at FF, 74.6 ps at SS; ports at most 19.8 ps, extracted (route-4: 94.9 ps at SS) | `route-5` final |
| SRAM clock pins against the register mean | within 15 ps of plan (0) | 17 of 18 within 15 ps at FF, `u_bank1_hi` 17.9 ps late; at SS four 19.3 to 36.1 ps late, extracted | `route-5` final |
| hold-buffer area (own check) | at most 10% of standard-cell area, hold clean at SS and FF | 2.91% (6,625 buffers, 483.0 of 16,604 um2); hold not clean at FF (-0.27 ps) | `route-5` final |
| Vt mix (own check) | at most 25% SLVT | 14.6% of 100,574 cells | `route-5` final |
| setup, signoff, func (SS) | 0 | -9.9 ps on 2 endpoints, `xbar_data[71]` into its register (route-4: -314.9 ps on 570) | signoff run on `route-5` |
| hold, signoff, func (FF) | 0 | -0.27 ps on 2 endpoints (route-4: -10.2 ps on 24) | signoff run on `route-5` |
| hold, signoff, shift | 0 | output hold -77.2 ps at SS on 772 of 838 outputs; hold from the inputs up to -8.1 ps at FF on 19 endpoints and -1.1 ps at TT on 1 (route-4: -180.5 ps on 87 endpoints, outputs -70.9 ps on 771) | timing checks on `route-5` with the constraints of commit c596bc3 |
| routing (signoff) | no marker | 1,429 rule markers, 97 shorts (route-4: 4,960 and 381) | signoff run on `route-5` |
| DRC (signoff) | none | 47 markers in 8 rules (route-4: 195 in 10) | signoff run on `route-5` |
| LVS (signoff, traced) | no short or open | 78 shorts (route-4: 278) | signoff run on `route-5` |
| core_clk port skew (signoff) | at most 47.05 ps | 47.4 ps at FF on 4 of 616 port registers, within at SS and TT (route-4: 62.5 ps at SS on 256) | signoff run on `route-5` |
| slew (signoff, SS) | at most 320 ps | 8 pins over, worst 366 ps (route-4: 417, worst 771 ps); clock pins 72.3 ps at TT on 8 (limit 60) | signoff run on `route-5` |
| IR drop | at most 3% | 5.45% VDD, 6.98% VSS, static (route-4: 5.45% and 5.12%) | signoff run on `route-5` |
| sign-off | SIGNOFF PASS | SIGNOFF FAIL: sdc failed on the shift-mode budgets since taken back; routing, drc, lvs, slack, clocks, electrical and ir open; 20 checks pass | signoff run on `route-5` |

## Skew schedule

The schedule holds no offset. The plan's SRAM clock offset (50 ps early at FF) was tried and dropped, because the bank address pins end the worst setup paths and an early SRAM clock takes its offset from them, while the SRAM input hold it would cover costs few hold buffers. The SRAM clock pins are hung on the register tree through a buffer each and planned with the registers. `doc/skew_schedule.rst` gives the trees, the table and its reasons, and the routed latencies of `route-4`: the SRAM pins lie from 20.5 ps late to 11.6 ps early at FF and from 41.9 ps late to 14.1 ps early at SS, so the 15 ps tolerance is met at FF by 17 of 18 pins and missed at SS by five.

## Pin order

`doc/pin_order.rst` gives the pin order on both edges as placed: the crossbar channel on the west edge, in the row order of the bank SRAMs' data pins, the four port slices on the east edge, the clocks and resets on the north edge and the scan ports on the south edge. It is generated from the database by `make pin-order`, and `make check-pin-order` fails when the database and the table differ.

## Status

Closed:

- Specification (`doc/plan.rst`), interface (`doc/interface.rst`), review table (`doc/design_review.rst`), protocol models (`doc/protocol_models.rst`).
- RTL of every unit, frozen at 363e8c9. The last changes before the freeze split the reference-count read of a drop over two cycles (the worst path at global route in run `ci-3`), reset the beat flags of `tx_port`, and wrote variable selects in forms that Icarus reads. After the freeze, the allocator clears a new candidate from its map through a registered one-hot mask (2d7ebfa, with the same logic in forms that Icarus reads in 101479d), the reason being the setup miss of the sign-off run on `route-4`.
- Testbench: ten runs pass, coverage (100% of lines and of branches) and mutants (26 of 30, 18 of 20) meet their bars, all in CI. The port reset run was strengthened when the allocator change moved the mutant draw to 25 of 30 (`runs/bench.rst`).
- Shift-mode constraints: the port-to-core crossing endpoints (synchronizer first stages, and the `ack_seq` and `ack_nak` scan flops) keep their crossing bound without a hold check while shifting, and the reset pins are asynchronous inputs as in func, each with its reason in `constraints/shift.sdc`. In `route-5` shift-mode hold then misses only at the ports (below).
- The clock-domain crossings are listed under `[[crossing]]`; signoff's crossings check passes them on the final netlist of `route-5`.
- Flow in the project's own Tcl stages to GDS: scan stitching by location into 16 chains (12 in core_clk, one per port clock), cells padded in placement, clock trees with the SRAM clock pins hung afterwards and the crossbar port registers' late leaves moved one buffer nearer the root, chains reordered along the clock leaves, setup and hold repair at both corners, global route on M2 to M7 with 60% of M2 and 40% of M3 held back followed by slew, setup and hold repair, detailed route (three rounds), fill, final database with extracted timing, and the GDS.
- Own scripts, each seen to fail on its bad input in `tests/cases/`: four-state reset check, utilization, hold-buffer area, Vt mix, pin order (all in CI), scan shift simulation and clock report (in `make signoff`). On the final database of `route-5` the reset check, utilization (38.4%), hold-buffer area (2.91%), Vt mix (14.6% SLVT) and pin order pass, and the scan shift simulation pushes its pattern through all 16 chains of the final netlist.
- Whole sign-off run on the routed design of `route-5`, recorded in `runs/signoff.csv`: gatesim, equiv, rtl, structure, crossings, placement, macros, grid, power, corners, parasitics, constrained, exceptions, bench, coverage, mutants and goals pass every item.

Open (each stands in `signoff/pending` with its figure; `runs/signoff.rst` gives the tool's lines and causes):

- Routing, DRC and LVS: `route-5`'s three rounds of detailed routing (42, 55 and 24 minutes) leave 1,773 router markers, so signoff finds 1,429 rule markers and 97 shorts, 47 DRC markers and 78 LVS shorts, at the crossbar pins, in the channel east of bank 1 and over the east region (`runs/route.rst` maps them). More rounds are next; the fourth would end near 2 h 30 min.
- Setup: -9.9 ps at SS on 2 endpoints, the crossbar input `xbar_data[71]` into its register (`route-5`; `route-4` missed by 314.9 ps on the allocator path that the RTL change removed).
- Hold: -0.27 ps at FF on 2 endpoints, `port0_dllp_seq` into `pending_seq`, in both modes. In shift mode every port budget counts from the whole test clock's mean, so the port outputs, launched on the short port trees, miss output hold by 77.2 ps at SS on 772 of 838 outputs, and paths from 19 inputs, `scan_in` to SI among them, miss hold at FF by up to 8.1 ps. The flow repairs hold in func only; a repair against the shift constraints is next.
- Clocks: core_clk port skew 47.4 ps at FF (limit 47.05) on 4 of 616 port registers, and clock slew 72.3 ps at TT on 8 clock pins of the write channel's registers (limit 60). The clock report on the routed database gives core_clk insertion 355.9 ps at SS (limit 350) and skew within 80 ps at both corners; four SRAM clock pins are 17.9 to 36.1 ps late against their plan. The padded placement made the tree about 20 ps later than `route-4`'s, and clusters of at most 40 um cut the latest arrival by 30 ps in a trial of the tree stage alone (`runs/route.rst`).
- Electrical: 8 slews over 320 ps at SS (worst 366 ps, in the allocator) and 2 at TT and FF, after `repair_design` at global route with a 15% margin; no load is over its limit.
- IR drop: 6.98% on VSS and 5.45% on VDD, static (`route-5`). In `route-4` only 287 of 271,432 supply nodes were over 3%, at the west ends of the rows in the channel east of bank 0, where the M2 rails run up to about 10 um to the first M5 strap, at rows near the metadata column, and at `u_meta_a0`, whose current comes down a single M7 strap; `route-5`'s VSS peak is at a core_clk tree buffer in that same channel. Denser M5 straps in the core grid are the likely fix; the grid has not been changed.
- Post-route repair: a trial that repaired slews and hold on the extracted routed database and rerouted the touched nets (`eco-1`) made the router route every net again, so no repair stage follows detailed routing yet (`runs/route.rst`).

The design has one level, so flat timing across a hierarchy does not arise.

## Documents

| document | contents |
|---|---|
| `doc/plan.rst` | the specification: units, pipeline, memories, credits, replay and reset rules, sizes, floorplan, clocking, RTL freeze, verification plan |
| `doc/interface.rst` | every pin, packet format, register and rule seen outside the block |
| `doc/design_review.rst` | the review findings, their fixes and the runs that cover them |
| `doc/protocol_models.rst` | the two Murphi models, what they check and their counterexamples |
| `doc/skew_schedule.rst` | the clock trees, the skew schedule and the clock report |
| `doc/pin_order.rst` | the placed pin order on every edge (generated) |
| `runs/` | the run table and a record of each run that decided something |

## Tools

The project needs the installed `signoff` command, which is its sign-off. It also uses OpenROAD and OpenROAD-flow-scripts (`$FLOW_HOME`) with the ASAP7 platform and its fakeram and fakeregfile macros, Yosys with `read_slang`, Verilator, Icarus Verilog, KLayout (for the GDS merge and the layout picture) and `$PYTHON_EXE` (a Python with NumPy and the klayout module). `make model` needs rumur (`apt-get install rumur`), which CI does not run.

## Test command

    make ci

`.ci/run` calls it on a clean clone, in 60 to 80 minutes (64 minutes in the latest rehearsal with an empty HOME, at commit 0b0133a, with global placement taking 32 of them). It runs `signoff run signoff/baikal_rpb.toml --only lock,design,bench,coverage,mutants`, the flow through global placement, legalization and scan stitching (which stops on an unconstrained endpoint, a constraint that matches nothing, an illegal macro or an unconnected supply), the floorplan and scan check `scripts/check_floorplan.tcl` on the stitched database, `signoff run --early` on it, the floorplan check on its two bad inputs, the four-state reset check, and every own check on its bad input.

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
| `make clock-report`, `clock-report-cases` | insertion, skew and offsets by domain and corner on `CLOCK_DB`, and with one register's clock delayed |
| `make model`, `make model-variants` | the protocol models, and each model with one rule left out |
| `make lint` | Verilator lint of the RTL |
