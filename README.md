# Baikal-RPB

Baikal-RPB is the zero-copy transmit buffer and replay engine of one PCIe switch station, in ASAP7. TLPs arrive from the switch crossbar on a 512-bit write channel in `core_clk` (1.0625 GHz) and are stored once, as linked 64-byte cells, in three banks of two 256x256 SRAMs. Four x4 ports, each in its own asynchronous 1.0 GHz `pclkN`, read them out through per-port FIFOs, add sequence numbers and LCRC, and replay them on NAK or timeout. A TLP stays in place until its port acknowledges it, so a replay is a second read, not a copy.

The block is not signed off. The flow ends at global route, and core timing at placement is still open.

![Placement after global route, run ci-3: the six bank SRAMs in three mirrored columns with their pins (orange) facing east, the blocked bands between their halves (pink), the metadata and ring columns, and the four port slices in the east region](doc/images/layout.png)

## Targets and results

Figures come from the runs named in `runs/runs.rst`: the bench, coverage and mutants from `make bench` at commit bab0625, the flow from run `ci-3`, which is commit bab0625 with the grid check taken out of detailed placement as committed next.

| target | limit | measured | run |
|---|---|---|---|
| cells written per 1000 core cycles, credits held | 1000 | 1000 | bench `workload` |
| beats per 1000 port cycles, lowest port | 1000 | 1000 | bench `workload` |
| cut-through, accepted cell to first beat | at most 12,000 ps | 7,773 ps | bench `latency` |
| 272-byte TLPs, lowest port | at least 903 permille | 903 permille | bench `rate272` |
| coverage, lines and branches | 90% each | 100% and 99.8% | `make bench` |
| mutants, all modules and control | 26 of 30, 14 of 20 | 26 of 30, 18 of 20 | `make bench` |
| cells at synthesis | planned about 50,000 (size check: 150,000) | 89,512 at `FIFO_DEPTH` 6 | `ci-1` |
| outline | 1.8 to 1 at 52% after the scan swap | 346.0 x 192.2 um, 52.1% | `ci-3` |
| core_clk setup after placement repair (SS, 5% OCV) | within about 5% of 941 ps | -5.0 ps on 2 endpoints (0.5%) | `ci-3` |
| pclk0 to pclk3 setup after placement repair | within about 5% of 1000 ps | +85.5 to +118.2 ps | `ci-3` |
| core_clk setup at global route, global-route RC | | -164.5 ps, 653 endpoints | `ci-3` |
| global-route overflow | none | 0; M6 over the banks 18 to 49% on average, one routing cell at 101% over bank 2 | `ci-3` |
| SLVT share of cells | at most 25% | 15.0% after repair (21.9% at synthesis) | `ci-3` |
| insertion delay, skew, hold buffers, IR drop | 350 ps, 80 ps, 10%, 3% | not built yet | |
| sign-off | SIGNOFF PASS | not run: no routed database | |


## Status

Main is at the commit that adds this text. The RTL, the bench and the flow's
scripts are complete at full size; the block is not signed off.

Closed:

- Specification (`doc/plan.rst`), interface (`doc/interface.rst`), review table (`doc/design_review.rst`).
- Protocol models: `make model` passes both Murphi models (replay 500,496 states in 26 s, pipeline 172,944 states in 38 s), and `make model-variants` shows each of eight rules failing with its counterexample when it is left out. Each counterexample is a case of bench run `models`.
- RTL of every unit, hand-written, one module per file, with `FIFO_DEPTH` 6 (the smallest allowed value, because no depth comes near 50,000 cells: `runs/synthesis.rst`).
- Testbench: ten runs, all passing; coverage and mutants meet their bars and run in CI.
- Constraints for `func` and `shift`, and the flow through global route in our own Tcl stages; early sign-off and the floorplan check pass on the legal placement in CI.

Open (each stands in `signoff/pending` with its figure):

- Scan chains are not stitched (flops are swapped to `SDFH`, `SI` tied low).
- No clock tree, detailed routing, GDS or full sign-off run yet, so every layout, timing-with-parasitics and deck check is open.
- The `[[crossing]]` list is not written, and gate-level simulation has not been run.
- Placed timing is within 5% of the period on every clock (core_clk -5.0 ps on two endpoints after detailed placement in `ci-3`), with ideal clocks, placement RC and the slow corner. With global-route RC core_clk reads -164.5 ps (`runs/placement.rst` names the path). Hold, the fast corner and the clock tree are not built.


## Documents

| document | contents |
|---|---|
| `doc/plan.rst` | the specification: units, pipeline, memories, credits, replay and reset rules, sizes, floorplan, clocking, verification plan |
| `doc/interface.rst` | every pin, packet format, register and rule seen outside the block |
| `doc/design_review.rst` | the review findings, their fixes and the runs that cover them |
| `doc/protocol_models.rst` | the two Murphi models, what they check and their counterexamples |
| `runs/` | the run table and a record of each run that decided something |

## Tools

The project needs the installed `signoff` command, which is its sign-off. It also uses OpenROAD and OpenROAD-flow-scripts (`$FLOW_HOME`) with the ASAP7 platform and its fakeram and fakeregfile macros, Yosys with `read_slang`, Verilator, and `$PYTHON_EXE` (a Python with NumPy). `make model` needs rumur (`apt-get install rumur`), which CI does not run.

## Test command

    make ci

`.ci/run` calls it on a clean clone. It runs `signoff run signoff/baikal_rpb.toml --only lock,design,bench,coverage,mutants`, the flow through global placement (which stops on an unconstrained endpoint, a constraint that matches nothing, an illegal macro or an unconnected supply), the floorplan and scan check `scripts/check_floorplan.tcl` on the placed database, `signoff run --early` on it, and the floorplan check on its two bad inputs in `tests/cases/`, each of which must fail.

## Make targets

| target | what it does |
|---|---|
| `make bench` | lock, design, bench, coverage and mutants through `signoff` |
| `make synth`, `floorplan`, `place`, `groute` | the flow stages into `build/flow/`; each stage reruns only when its inputs' content changes |
| `make check-floorplan` | the floorplan and scan check on the placed database |
| `make signoff-early` | `signoff run --early` on the placed database |
| `make signoff` | the whole sign-off on what the flow has built |
| `make model`, `make model-variants` | the protocol models, and each model with one rule left out |
| `make lint` | Verilator lint of the RTL |
