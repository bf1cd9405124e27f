# Baikal-RPB

Baikal-RPB is the zero-copy transmit buffer and replay engine of one PCIe switch station, in ASAP7. TLPs arrive from the switch crossbar on a 512-bit write channel in `core_clk` (1.0625 GHz) and are stored once, as linked 64-byte cells, in three banks of two 256x256 SRAMs. Four x4 ports, each in its own asynchronous 1.0 GHz `pclkN`, read them out through per-port FIFOs, add sequence numbers and LCRC, and replay them on NAK or timeout. A TLP stays in place until its port acknowledges it, so a replay is a second read, not a copy.

![Routed layout of run route-14, drawn from its final DEF by flow/layout_image.py: the six bank SRAMs in three mirrored columns, the metadata and ring columns, the standard-cell density in grey, M6 signal wires in blue and long M4 and M5 signal wires in orange](doc/images/layout_routed.png)

**Status.** The block is signed off: SIGNOFF PASS in `sign-10`. The last layout is run `route-14`: `make signoff RECORD=--record` on 12 threads on commit 10b46c2, in a copy of `route-13`'s build folder, so that the content stamps redid the Vt swap stage, the buffer ECO stage, the final stage and GDS, and kept `route-13`'s stages up to detailed routing (commit 99d4cff, whose RTL and flow up to that stage are those of 10b46c2). The Vt swap stage now tries a failing path's capture register, and the buffer ECO stage runs in rounds that are each judged on the extraction of their own route, holds the nets that the placement estimate misjudges and repairs only what fails (`runs/closure.rst`, "Layout of the setup mend (route-14)"). Its sign-off run `sign-9` passed 27 checks and failed only slack, on the pending row of `route-13`'s setup miss, which no longer fails: setup is +0.4 ps at SS and hold +1.5 ps at FF. `sign-10`, the same `signoff run --record` on `route-14`'s build with that row removed from `signoff/pending`, gave SIGNOFF PASS with 28 checks passed. The own clock report passes insertion (319.6 ps at SS) and skew (62.8 ps at SS) and fails six SRAM clock pins that sit 15.2 to 22.1 ps early at SS. The table below gives `route-13`'s figures for the stages that `route-14` kept, and `route-14`'s and `sign-9`'s for the rest, as its run column names them.


## Targets and results

Each figure names its run; `runs/runs.rst` gives each run's commit and `runs/` its record. The SRAM views are typical only, so every figure that passes through an SRAM is an estimate.

| target | limit | measured | run |
|---|---|---|---|
| cells written per 1000 core cycles, credits held | 1000 | 1000 | bench `workload`, `sign-9` |
| beats per 1000 port cycles, lowest port | 1000 | 1000 | bench `workload`, `sign-9` |
| cut-through, accepted cell to first beat | at most 12,000 ps | 7,773 ps | bench `latency`, `sign-9` |
| 272-byte TLPs, lowest port | at least 903 permille | 903 permille | bench `rate272`, `sign-9` |
| coverage, lines and branches | 90% each | 100% and 100% | `sign-9` |
| mutants, all modules and control | 26 of 30, 14 of 20 | 26 of 30, 19 of 20; every survivor has a written reason (`runs/bench.rst`) | `sign-9` |
| outline | die at most 69,500 um2, 1.8 to 1 at 52% | 353.268 x 196.560 um (69,438 um2), core 348.948 x 192.240 um, 52.0% after the scan swap | `route-6` |
| cells at synthesis | planned about 50,000 | 91,273 at `FIFO_DEPTH` 6 (`doc/plan.rst` gives each unit of `route-5`) | `route-13` |
| setup after detailed placement (SS, ideal clocks) | 0 | +2.5 ps | `route-13` |
| setup and hold after the tree and repair (SS, FF, placement RC) | 0 | +4.9 ps, hold +7.9 ps, 4,349 hold buffers | `route-13` |
| SRAM clock pins against the register mean after the tree (placement RC) | within 15 ps | -7.9 to +9.4 ps at SS and FF, all 18 pins | `route-8` |
| global-route overflow | none | 0 | `route-13` |
| setup and hold at global route after repair (SS, FF) | 0 | -22.3 ps on 5 endpoints, hold +7.7 ps, after -143.4 ps on 734 endpoints and hold -21.4 ps before repair | `route-13` |
| detailed-route markers | none | 0 after 7 rounds (39,520 after the first) | `route-13` |
| setup, signoff, func (SS) | 0 | +0.4 ps, `u_config/tx_enable[0]` to `u_bank0_lo` `addr_in[6]` | `sign-9` |
| hold, signoff, func (FF) | 0 | +1.5 ps, at `u_bank0_hi` `wd_in[124]` | `sign-9` |
| hold, signoff, shift (SS, FF) | 0 | +7.2 ps at SS, +1.5 ps at FF | `sign-9` |
| routing, signoff | no marker | pass, no marker | `sign-9` |
| DRC, signoff | none | pass, no judged marker | `sign-9` |
| LVS, signoff | no short or open | pass | `sign-9` |
| IR drop, static, signoff | at most 3% | 1.48% VDD (10.3 mV), 1.09% VSS (7.66 mV) | `sign-9` |
| power, signoff (TT, workload) | none set | 165.7 mW | `sign-9` |
| core_clk port skew, signoff | at most 47.05 ps | 25.2 ps at SS, 26.5 ps at TT, 30.6 ps at FF, none of 615 port registers over | `sign-9` |
| slew, signoff (SS) | at most 320 ps; clock pins 60 ps at TT | 317.2 ps, none over; clock pins 52.7 ps at TT, none over | `sign-9` |
| insertion delay, core_clk (own clock report) | at most 350 ps | 319.6 ps at SS | `route-14` final |
| skew within a domain (own clock report) | at most 80 ps | core_clk 62.8 ps at SS, 41.9 ps at FF | `route-14` final |
| hold-buffer area (own check) | at most 10% of standard-cell area, hold clean at SS and FF in both modes | 2.80% (6,432 buffers, 468.9 of 16,755 um2); hold clean at sign-off | `route-14` final, `sign-9` |
| Vt mix (own check) | at most 25% SLVT | SLVT 14.9%, LVT 85.1%, RVT 23 cells | `route-14` final |
| sign-off | SIGNOFF PASS | SIGNOFF PASS, 28 checks passed (`sign-9` failed only on the stale pending row of `route-13`'s setup miss) | `sign-10` |

## Skew schedule

The schedule holds no offset: every group is planned at its domain's mean, and the pclk roots are delayed to the `core_clk` mean for shift mode. `doc/skew_schedule.rst` derives it, and `doc/skew_schedule_table.rst` (generated by `scripts/skew_table.py` from the clock report, `make skew-table CLOCK_RUN=route-14`) gives each group's reason. The routed latencies below are those of `route-14`, the same as `route-13`'s to 0.1 ps. Every group but the SRAM pins lands within 15 ps of plan at both corners, the crossbar input group 12.0 ps late at FF and 9.9 ps at SS. Six SRAM pins sit 15.2 to 22.1 ps early at SS (`u_meta_a0`'s rclk by 22.1 ps), and all 18 are within 15 ps at FF, the corner at which their feeds are sized. The schedule holds no offset on the evidence of the path reports in `runs/skew_offsets.rst`.

| group | clock | mode | pins | planned FF / SS (ps) | mean FF / SS (ps) | within 15 ps FF / SS |
|---|---|---|---|---|---|---|
| `sram_with_registers` | core_clk | offset | 18 | 162.4 / 283.7 | 154.8 / 274.0 | yes / no, 6 of 18 pins |
| `xbar_inputs` | core_clk | report | 539 | 162.4 / 283.7 | 174.4 / 293.6 | yes / yes |
| `xbar_outputs` | core_clk | report | 50 | 162.4 / 283.7 | 170.1 / 286.3 | yes / yes |
| `fifo0_write` | core_clk | report | 3264 | 162.4 / 283.7 | 162.7 / 286.4 | yes / yes |
| `fifo1_write` | core_clk | report | 3264 | 162.4 / 283.7 | 160.1 / 283.3 | yes / yes |
| `fifo2_write` | core_clk | report | 3264 | 162.4 / 283.7 | 158.3 / 284.2 | yes / yes |
| `fifo3_write` | core_clk | report | 3264 | 162.4 / 283.7 | 162.8 / 290.1 | yes / yes |
| `port0_registers` | pclk0 | report | 193 | 159.9 / 283.9 | 160.2 / 284.1 | yes / yes |
| `port1_registers` | pclk1 | report | 193 | 159.9 / 283.5 | 160.9 / 285.2 | yes / yes |
| `port2_registers` | pclk2 | report | 193 | 155.5 / 274.8 | 155.4 / 274.3 | yes / yes |
| `port3_registers` | pclk3 | report | 193 | 152.9 / 270.6 | 154.4 / 272.4 | yes / yes |
| `pclk0_root` | pclk0 | report | 460 | 162.4 / 283.7 | 159.9 / 283.9 | yes / yes |
| `pclk1_root` | pclk1 | report | 460 | 162.4 / 283.7 | 159.9 / 283.5 | yes / yes |
| `pclk2_root` | pclk2 | report | 460 | 162.4 / 283.7 | 155.5 / 274.8 | yes / yes |
| `pclk3_root` | pclk3 | report | 460 | 162.4 / 283.7 | 152.9 / 270.6 | yes / yes |

## Hold-buffer result

On `route-14`'s final database, hold buffers take 2.80% of the standard-cell area (6,432 buffers, 468.9 of 16,755 um2, by `scripts/check_hold_area.py`), against a limit of 10%, and `sign-9` reads hold clean: +1.5 ps at FF in func and in shift, +7.2 ps at SS in shift.

## Hand-off views

`make handoff` builds the block's hand-off views from the final routed database into `build/handoff/` and reads every view back once with a tool that consumes it. A read-back that fails makes the target fail. The final database and GDS are used as they stand, and the flow runs first only when one of them is missing. `make -j2 handoff HANDOFF_THREADS=1` builds two corners at a time (25 minutes on `route-5`), and `make handoff-cases` runs every read-back on its bad input from `tests/cases/`.

The results below are from the hand-off of `route-5`. The hand-off of `route-7` built all 14 views, and its SS timing view gave the mean arrivals quoted in `runs/closure.rst`; the hand-off of `route-8` has not been built.

| view | file | read back by | result |
|---|---|---|---|
| layout | `baikal_rpb.gds`, a copy of the flow's `final.gds` | KLayout (`klayout.db`): top cells, outline against the LEF size, M1 to M9 and V1 to V8 drawn, pin labels against the LEF pins | pass: one top cell `baikal_rpb`, 353.268 x 196.560 um, 1,469 labels |
| abstract | `baikal_rpb.lef`, from `write_abstract_lef -bloat_occupied_layers` | OpenROAD `read_lef`: class, signal pins, supply pins, OBS | pass: 1,467 signal pins on M4 and M5 at the edge, VDD (USE POWER, 16 shapes) and VSS (USE GROUND, 17 shapes) on M9, OBS on M1 to M7 |
| timing models | `baikal_rpb_SS.lib`, `baikal_rpb_TT.lib`, `baikal_rpb_FF.lib`, func mode | OpenSTA, one instance of the block in a wrapper with a corner per model: arcs of each model, clock-to-output of every output | pass: 623 setup, 618 hold and 838 clock-to-output arcs in each, SS > TT > FF on all 838 outputs (latest 725.6, 584.9 and 505.7 ps) |
| logic netlist | `baikal_rpb.v`, without taps, decaps and fillers | OpenROAD `read_verilog` and `link_design` against the kit's LEF and SS Liberty, ports against the LEF | pass: 100,588 instances, 14 macros, no warnings |
| supply netlist | `baikal_rpb_pg.v`, from `write_verilog -include_pwr_gnd`, every cell kept | OpenROAD against the kit's LEF, every supply pin on VDD or VSS | pass: 319,831 instances |
| parasitics | `baikal_rpb_SS.spef`, `baikal_rpb_TT.spef`, `baikal_rpb_FF.spef` | OpenROAD `read_spef` on the logic netlist, one corner each, then `report_parasitic_annotation` | pass: no warnings, every driver with a load annotated at each corner |
| constraints | `func_SS.sdc`, `func_TT.sdc`, `func_FF.sdc`, `shift_SS.sdc`, `shift_TT.sdc`, `shift_FF.sdc`, and `clock_arrival.txt` | OpenROAD `read_sdc` without the sign-off helper, on the logic netlist with that corner's parasitics, against `constraints/` read with the helper (below) | pass on `route-9`: every check at every corner in both modes, all 2,934 port slacks of each equal to 0.0000 ps (below) |
| pin table | `pin_order.rst`, written by `scripts/pin_order.py` from the final database | `scripts/pin_order.py` against a database made from the LEF pins | pass: 592 west, 840 east, 2 north and 33 south pins match |

### Timing models and parasitics

Each model is written by `write_timing_model` in an OpenROAD session of its own, with only that corner's Liberty loaded and parasitics extracted in the same session. With SS and FF loaded together, the FF model gets about the SS clock-to-output and would hide hold at the top level. The models are written against `work/func_model.sdc`, a copy of `func.sdc` made at build time without its `set_driving_cell` lines, because `write_timing_model` counts the driving cell of the clock ports into every arc. Clock-to-output arcs include the block's own clock insertion delay, which the models also give as min and max clock tree path on each clock pin.

The SRAMs have a typical Liberty view only, so every SS and FF arc that passes through an SRAM is an estimate. Note that VDD and VSS appear in the models as input pins without arcs, `scan_en` has no arc because func holds it at 0, and the five reset inputs have setup arcs only because their hold check is false.

The parasitics are extracted with the kit's `rcx_patterns.rules`, as in the flow's final stage. The rules hold a single model, so the three SPEFs carry the same values. The annotation report also lists 324 driver pins that drive no load and need no wire: 146 clock-tree dummy loads with no net and 178 unused SRAM read-data bits. The read-back counts them apart and fails on any other unannotated driver.

### Constraints and clock arrivals

The port budgets in `constraints/func.sdc` and `constraints/shift.sdc` count from the register whose clock arrival is nearest the mean of its domain. That register is picked while the file is read, by the `signoff` command's SDC helper (`/opt/signoff/sdc.tcl`), which the chip team does not have. The hand-off therefore carries one SDC per mode and corner (`func_SS.sdc`, `func_TT.sdc`, `func_FF.sdc` and the same three for `shift`), in which every budget names its register clock pin with `-reference_pin`, and any SDC reader can read them without the helper. The helper ranks the registers against the mean at the corner loaded, so the pick differs by corner and each corner must be timed with its own file. On `route-9`, for example, the `core_clk` budgets in func count from `u_fifo2/cell_data[1022]$_DFF_P_/CLK` at SS and from `u_fifo0/cell_data[241]$_DFF_P_/CLK` at FF.

Each file is written by `flow/handoff_sdc.tcl` in an OpenROAD session of its own, with only that corner's Liberty, the delivered netlist and that corner's SPEF, read before the SDC as sign-off reads them. The session sources the file from `constraints/` with the helper, records every SDC command with its arguments as evaluated, and writes the commands back with their objects by name under the source file's comments. The line that sources the helper becomes a `set_propagated_clock` of every clock, as the helper sets it once the trees are built. The head of each file names the script, the source file and the corner, and gives every clock's mean arrival and reference pin. `clock_arrival.txt` collects the same figures for every mode and corner. On `route-9` all 18 picks are the registers that the sign-off run (`sign-5`) picked in its own sessions.

| clock | mode | corner | mean arrival (ps) | reference pin |
|---|---|---|---|---|
| `core_clk` | func | SS | 267.6 | `u_fifo2/cell_data[1022]$_DFF_P_/CLK` |
| | | TT | 216.1 | `u_fifo1/cell_data[2074]$_DFF_P_/CLK` |
| | | FF | 190.1 | `u_fifo0/cell_data[241]$_DFF_P_/CLK` |
| `pclk0` | func | SS | 287.8 | `u_port0/beat_data[83]$_SDFFCE_PN0P_/CLK` |
| | | TT | 223.7 | `u_port0/beat_data[17]$_SDFFCE_PN0P_/CLK` |
| | | FF | 188.8 | `u_port0/pending_seq[5]$_DFF_P_/CLK` |
| `pclk1` | func | SS | 287.8 | `u_port1/u_retrain_request_sync/q$_DFF_P_/CLK` |
| | | TT | 224.4 | `u_port1/tx_data[0]$_DFFE_PP_/CLK` |
| | | FF | 189.9 | `u_port1/hold_seq[0]$_DFFE_PP_/CLK` |
| `pclk2` | func | SS | 296.8 | `u_port2/crc_state[31]$_DFFE_PP_/CLK` |
| | | TT | 230.8 | `u_port2/beat_len[3]$_DFFE_PP_/CLK` |
| | | FF | 195.0 | `u_port2/u_retrain_request_sync/q$_DFF_P_/CLK` |
| `pclk3` | func | SS | 292.2 | `u_port3/tx_data[1]$_DFFE_PP_/CLK` |
| | | TT | 227.2 | `u_port3/hold_seq[6]$_DFFE_PP_/CLK` |
| | | FF | 191.8 | `u_port3/tx_data[123]$_DFFE_PP_/CLK` |
| `test_clk` | shift | SS | 269.6 | `u_fifo1/cell_data[1462]$_DFF_P_/CLK` |
| | | TT | 217.0 | `u_fifo0/cell_data[584]$_DFF_P_/CLK` |
| | | FF | 190.2 | `u_fifo1/cell_data[1064]$_DFF_P_/CLK` |

In shift mode the kit's clock gates stop the rising test clock while their SE pin is 1, so the FIFO storage registers behind them (13,008 endpoints) go untimed. The generator and the read-back hold the gates' SE pins at 0 ahead of the SDC, as the flow's shift reading does (`flow/eco_common.tcl`, "Clock gates in shift mode"), so that the test clock reaches those registers as under sign-off. The delivered shift files do not hold those pins, and a reader that uses the kit's gate Liberty as it stands has to hold them the same way.

`make handoff-sdc` reads every delivered file back in OpenROAD with `scripts/handoff_check_sdc.tcl`, without the helper, and holds it against its source file read with the helper in a separate session at the same corner. A check that can't run fails.

| item | passes when |
|---|---|
| `source` | no line of the file sources another file or calls the helper, checked before anything is read |
| `read` | `read_sdc` gives no warning or error |
| `constrained` | `check_setup -verbose` reports nothing: no unconstrained endpoint, unclocked register, missing port delay or loop |
| `reference/CLOCK` | the file's reference pin is the one the helper picks in the source session |
| `slacks` | the worst setup and the worst hold slack of every port are within 0.01 ps of the source session's |
| `design` | the design's worst setup and hold slack are within 0.01 ps of the source session's |
| `constraints` | `write_sdc` gives the same lines in both sessions |

The gate pins held in shift warn once each (STA-1521) because `scan_en` sets them to 1, and only those warnings are let through. On `route-9` every check passes at every corner in both modes. With `HANDOFF_CORNERS='SS FF'`, which leaves TT out, `make -j2 handoff-sdc handoff-sdc-cases HANDOFF_THREADS=2` takes about 8 minutes once the netlist and the two SPEFs are built.

| mode | corner | ports | slacks compared (constrained) | worst difference (ps) | worst setup / hold (ps) | `write_sdc` lines |
|---|---|---|---|---|---|---|
| func | SS | 1,467 | 2,934 (2,929) | 0.0000 | +5.1 / +14.6 | 4,470 |
| func | TT | 1,467 | 2,934 (2,929) | 0.0000 | +134.3 / +5.8 | 4,470 |
| func | FF | 1,467 | 2,934 (2,929) | 0.0000 | +188.8 / -7.6 | 4,470 |
| shift | SS | 1,467 | 2,934 (2,929) | 0.0000 | +586.1 / -7.4 | 4,681 |
| shift | TT | 1,467 | 2,934 (2,929) | 0.0000 | +690.4 / +1.3 | 4,681 |
| shift | FF | 1,467 | 2,934 (2,929) | 0.0000 | +747.2 / -7.6 | 4,681 |

`make handoff-sdc-cases`, which `make handoff-cases` runs too, changes the delivered `func_SS.sdc` with each file below and passes only when the read-back fails on it with the named line. On `route-9` the reference case failed on 1,235 port slacks, by up to 289.3 ps.

| bad input (`tests/cases/`) | change | expected |
|---|---|---|
| `handoff_sdc_stray.sdc` | a budget on a port the block lacks, appended | `FAIL read` |
| `handoff_sdc_helper.sed` | the helper sourced again after the loads | `FAIL source` |
| `handoff_sdc_unconstrained.sed` | both budgets of `scan_out[12]` left out | `FAIL constrained` |
| `handoff_sdc_reference.sed` | the crossbar and scan budgets without their reference pin | `FAIL slacks` |

### Layout views

The abstract obstructs every layer that holds a shape over the whole block, so M8, M9 and the Vt implant layers are obstructed too, and the M9 OBS covers the VDD and VSS pins as OpenROAD writes it. The SRAM cells in the GDS are empty because the kit's fakeram and fakeregfile masters have no layout.

### Bad inputs

| bad input (`tests/cases/`) | read-back | expected |
|---|---|---|
| `handoff_lef_supply.sed`: VDD as a signal pin | abstract | `FAIL supply` |
| `handoff_netlist_master.sed`: register files on a master the kit lacks | logic netlist | `FAIL link` |
| `handoff_spef_nets.sed`: nets `*100` to `*199` left out of the SS SPEF | parasitics | `FAIL annotation/SS` |
| SS and FF models swapped (no file) | timing models | `FAIL order/max` |
| `handoff_gds_labels.py`: supply pin labels removed | layout | `FAIL labels` |
| `handoff_pins_moved.sed`: `xbar_data[0]` moved 18 um north | pin table | `FAIL west` |


## Pin order

`doc/pin_order.rst` gives the pin order on every edge as placed, and the crossbar and port owners adopt it: the crossbar channel on the west edge, data bits 255:0 over the south half and 511:256 over the north half in bit order with the control pins between, the four port slices on the east edge with port 0 to the north, each `pclkN` and its reset inside its port's slice, `core_clk` and `core_rst_n` on the north edge and the scan ports on the south edge. It is generated from the database by `make pin-order` (from `route-6`'s placement), and `make check-pin-order` fails when the database and the table differ; it passes on `route-14`'s final database. `doc/integration.rst` tells the chip team how to place the block: clocks, resets, budgets, supply and IR share, shift-mode clocking, and what rests on estimates.

## Status

Closed:

- Specification, interface, review table and protocol models (`doc/`), and the RTL of every unit. After the freeze at 363e8c9 the allocator changed (2d7ebfa, 101479d), 2e3e5e6 mends the port's read-side-clear level and the replay timer, and 8a3ac2f keeps the replay timer stopped after a timeout until the replay's first TLP ends.
- Testbench: thirteen cases in twelve runs pass. Three of them fail on the RTL before a mend: `stall_reset` and `replay_timer` before 2e3e5e6, and `replay_timeout_tlp` (two replay starts instead of one on every port) before 8a3ac2f. Coverage (100% of lines and branches) and mutants (26 of 30, 19 of 20) meet their bars in CI and in `sign-9`, which ran the bench of 10b46c2 with all thirteen cases. Every mutant survivor has a written reason in `runs/bench.rst`.
- The outline is fixed at the frozen core (348.948 x 192.240 um), and the floorplan check holds it.
- Routing, DRC, LVS and IR drop pass at sign-off (`sign-9`; IR drop 1.48% on VDD and 1.09% on VSS, against 3%).
- Slack passes at sign-off (`sign-9`): setup +0.4 ps at SS in func, `u_config/tx_enable[0]` to `u_bank0_lo`'s `addr_in[6]`; hold +1.5 ps at FF in func and in shift, +12.0 ps at SS in func and +7.2 ps at SS in shift. The endpoint that `route-13` missed, `u_allocator/write_rows[1]`, passes with its capture register in SLVT.
- Clocks and electrical pass at sign-off (`sign-9`): `core_clk` port skew 25.2 ps at SS, 26.5 ps at TT and 30.6 ps at FF (limit 47.05), clock slew 52.7 ps at TT (limit 60), worst slew 317.2 ps at SS (limit 320).
- Own clock report on `route-14`: `core_clk` insertion 319.6 ps at SS (limit 350), skew 62.8 ps at SS and 41.9 ps at FF (limit 80), the crossbar input and output groups, the FIFO write sides, the port registers and the pclk roots (460 pins each, as planned) within 15 ps of plan.
- Flow in the project's own Tcl stages to GDS, with a content stamp per stage; `make handoff` builds and reads back every hand-off view; `doc/integration.rst` is written.
- The flow's shift reading times every endpoint that sign-off times, and the delivered SDC reads without the sign-off command's helper.
- Own scripts, each seen to fail on its bad input in `tests/cases/`: four-state reset check, utilization, hold-buffer area, Vt mix, pin order, floorplan and outline (in CI), scan shift simulation, clock report with its scheduled groups, the hand-off read-backs, the Vt swap stage's twin and wire checks (in CI), the buffer ECO stage's route checks and its rounds' verdict (`make case-eco-round`, in CI).

Open (each stands in `signoff/pending` with its figure; `runs/closure.rst` records the runs, `runs/eco.rst` the post-route stages):

- Clock report (`route-14`): six SRAM clock pins 15.2 to 22.1 ps early at SS (limit 15), `u_meta_a0`'s rclk (22.1) and wclk (21.8), `u_bank2_hi` (19.9), `u_meta_b0`'s rclk and wclk and `u_meta_b1`'s rclk. All 18 are within 15 ps at FF, where their feeds are sized.

Known weaknesses, not failing any check:

- The margins are thin: setup +0.4 ps at SS and hold +1.5 ps at FF at sign-off (`sign-9`, `sign-10`), the hold at an SRAM input whose view is typical only.
- The buffer ECO stage still times a net that it changes on the placement estimate; it holds the misjudged nets on near-failing setup paths and drops a round that routes worse, but it does not estimate a detour. The global route's estimate stopped `repair_design` with `RSZ-0074` and is not used.
- `route-14` kept `route-13`'s stages up to detailed routing, whose global route had ended at -22.3 ps on 5 endpoints; a run from an empty build folder on 10b46c2 was not made.
- `sign-10` is the `signoff` command run alone on `route-14`'s build after `make signoff` (`sign-9`); the own scripts ran once, in `sign-9`'s `make signoff`.

## Release 1.1

Release 1.1 has not been made. The hand-off views below are still those of `route-5`, with the SDC of `route-9`; the hand-off of `route-14` has not been built.

## Release 1.0

Release 1.0 is commit c0c63ea (tag `release-1.0`): its design and flow, as built and judged by `make signoff` in `route-8` from an empty build folder, with the records of this README. The Vt swap stage came after it and is not part of the release. The block is not signed off: `sign-4` gave SIGNOFF FAIL, and `signoff run signoff/baikal_rpb.toml --release` was not run, since its bars need every item to pass. After the release, `route-9` (commit 952342e, the release with the Vt swap stage) gave SIGNOFF OPEN in `sign-5`. What stands open is listed in `signoff/pending`:

| item | figure (`sign-4`, the release) | figure (`sign-5`) |
|---|---|---|
| `slack` | func setup -24.7 ps at SS on 11; func hold -7.6 ps at FF on 18; shift hold -7.4 ps at SS on 2 and -7.6 ps at FF on 19 | setup passes (+5.1 ps); func hold -7.6 ps at FF on 17; shift hold -7.4 ps at SS on 2 and -7.6 ps at FF on 18 |
| `clocks` | clock slew 62.7 ps at TT on 2 of 22,463 clock pins (limit 60) | the same |
| `electrical` | slew at SS 348.8 ps and 333.3 ps on 2 pins (limit 320) | 331.7 ps on 1 pin |
| `clock_report` | `core_clk` skew 80.2 ps at SS (limit 80); pclk roots 17 to 27 ps late; three SRAMs beyond 15 ps of plan | the same 14 items on `route-9`'s final database |

Closed in this release: routing, DRC, LVS, IR drop, power, the outline, the grid, the bench, coverage, mutants, gate-level simulation, equivalence, crossings, constraints and exceptions, `core_clk` insertion and port skew, the hold-buffer share and the Vt mix. The skew schedule table and the hold-buffer result above come from `route-8`; the hand-off views were last built on `route-7`.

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
| `runs/` | the run table and a record of each run that decided something (`runs/closure.rst` for `route-6` to `route-8` and their sign-off runs, `runs/eco.rst` for the post-route stages, `runs/power_grid.rst` for the grid) |

## Tools

The project needs the installed `signoff` command, which is its sign-off. It also uses OpenROAD and OpenROAD-flow-scripts (`$FLOW_HOME`) with the ASAP7 platform and its fakeram and fakeregfile macros, Yosys with `read_slang`, Verilator, Icarus Verilog, KLayout (for the GDS merge and the layout picture) and `$PYTHON_EXE` (a Python with NumPy and the klayout module). `make model` needs rumur (`apt-get install rumur`), which CI does not run.

## Test command

    make -j2 -Otarget ci THREADS=7

`.ci/run` calls it on a clean clone. The bench run and the flow run side by side (`-j2`), the bench's `signoff` run on 7 threads and the flow stages on 8, and `-Otarget` keeps each target's output together. A rehearsal with an empty HOME on a clean clone of commit 54e088f passed in 24 min 24 s under `nice -n 10`, beside the detailed-route stage of a flow run on 12 threads; one of commit 3b4a5f9 passed in 17 min 44 s, beside the last own checks of a flow run; one of commit cd96a9c passed in 16 min 47 s under `nice -n 5` beside the global-route stage of a flow run; one of commit 8d3e0f4 passed in 27 min 4 s alone on the machine; one of commit 47a2222 passed in 27 min 11 s under `nice -n 5`, beside the global-route stage of a flow run (one of commit 47604bd in 23 min 24 s); one of commit 1ee763d took 769 s (12.8 minutes) under `nice -n 10` beside a flow stage on 12 threads, and the CI run of the landing before that took 648 s. It runs `signoff run signoff/baikal_rpb.toml --only lock,design,bench,coverage,mutants`, the flow through global placement, legalization and scan stitching (which stops on an unconstrained endpoint, a constraint that matches nothing, an illegal macro or an unconnected supply), the floorplan and scan check `scripts/check_floorplan.tcl` on the stitched database, `signoff run --early` on it, the floorplan check on its three bad inputs, the four-state reset check, and every own check on its bad input, the Vt swap stage's two among them (1.6 minutes on the placed database).

CI places without the placer's timing-driven passes (`GPL_TIMING_DRIVEN=0`), which took 32 of its 64 minutes; global placement now takes 3 minutes there. Those passes move cells and add buffers for timing, but every check that CI makes on the placed database (constraints, macros, supplies, utilization within two points, keep-outs, pin sides, orientations, chains and routing layers) holds either way, and the stage's content stamp records the choice, so a CI database is never taken for a `make signoff` one.

## Build time

`make signoff` runs each stage on 12 threads (`NUM_CORES`) and the `signoff` command with `-j 8`, or with `THREADS`. Stage times on this machine (15 cores, 48 GB) for `route-13`, from an empty build folder with `THREADS=12`, beside the CI rehearsal during its detailed-route stage, and for `route-8` (commit c0c63ea, which had neither the Vt swap nor the buffer ECO stage):

| stage | `route-13` | `route-8` |
|---|---|---|
| synthesis | 2 min 50 s | 2 min 30 s |
| floorplan, macros, pins, taps, power grid, scan swap | 2 min 49 s | 2 min 44 s |
| global placement | 15 min 31 s | 16 min 38 s |
| legalization, scan stitching, repair, detailed placement | 4 min 31 s | 4 min 19 s |
| clock trees | 4 min 43 s | 4 min 19 s |
| SRAM clocks, scan reorder, tree repair | 9 min 2 s | 7 min 23 s |
| global route with repair | 1 h 14 min 41 s | 20 min 43 s |
| detailed route, to no marker | 55 min 28 s (7 rounds) | 52 min 44 s (8 rounds) |
| Vt swap | 20 min 59 s | |
| buffer ECO, three sessions | 25 min 46 s | |
| final stage and GDS | 4 min 23 s | 3 min 18 s |
| `signoff` command | about 32 min | about 45 min |
| own scripts, scan shift simulation and clock report with their bad inputs | about 27 min | about 22 min |
| whole `make signoff` | about 4 h 40 min | 3 h 2 min |

`route-14` redid only the stages after detailed routing in a copy of `route-13`'s folder: Vt swap 21 min 52 s, buffer ECO 24 min 28 s (one round at work, rounds 2 and 3 not needed), final stage and GDS 4 min 22 s, the `signoff` command 34 min 46 s and the own scripts about 26 min, with a CI rehearsal beside the buffer ECO stage.

## Make targets

| target | what it does |
|---|---|
| `make bench` | lock, design, bench, coverage and mutants through `signoff` |
| `make synth`, `floorplan`, `place`, `cts`, `groute`, `route`, `eco`, `gds` | the flow stages into `build/flow/`; each stage reruns only when its inputs' content changes |
| `make check-floorplan` | the floorplan and scan check on the stitched database |
| `make signoff-early` | `signoff run --early` on the stitched database |
| `make signoff` | the flow to GDS, the whole sign-off, then every own script and its bad input (`RECORD=--record` writes `runs/signoff.csv`) |
| `make own-checks`, `own-checks-cases` | four-state reset, utilization, hold-buffer area, Vt mix and pin order on `CHECK_DB`, and each on its bad input, with the Vt swap stage's two |
| `make scan-shift`, `scan-shift-cases` | the scan shift simulation of the final netlist, and of a netlist with one chain cut |
| `make clock-report`, `clock-report-cases` | insertion, skew and every scheduled group by domain and corner on `CLOCK_DB`, and its two bad inputs |
| `make skew-table CLOCK_RUN=...` | `doc/skew_schedule_table.rst` and the README's table from the clock report |
| `make handoff`, `handoff-cases` | the hand-off views into `build/handoff/`, each read back, and each read-back on its bad input |
| `make handoff-sdc`, `handoff-sdc-cases` | the delivered SDC of each mode and corner, read back without the helper, and the read-back on its four bad inputs |
| `make pin-order`, `check-pin-order` | the pin table from the database, and the database held against it |
| `make model`, `make model-variants` | the protocol models, and each model with one rule left out |
| `make lint` | Verilator lint of the RTL |
