# Upwind-FEC

Upwind-FEC is the per-lane LDPC decoder and hybrid-ARQ receiver of an optical memory-expansion link chip.
It checks every 2,304-bit codeword's syndrome and CRC at line rate, decodes the few that need it with a
layered offset min-sum decoder (64 check-node units), asks the far transmitter to resend what failed,
combines a resent copy with the stored one, and hands 256-byte flits out in order. It is built in ASAP7 at
900 MHz on a stack that ends at M7, with about 50,000 instances and 13 SRAM macros, and is signed off flat
as the level `upwind_fec`.

![Routed layout](doc/layout.png)

Route run 08, the final database (flow of commit f01e1c7, RTL of d3ee2fa): cell density in green, macros in
grey with their pin edge in yellow, M7 straps in red (VDD) and blue (VSS), signal pins in white. Drawn by
`flow/layout_picture.py` from `build/flow/8_final.odb`.

**Status: not signed off.** The RTL is frozen at commit d3ee2fa and the outline at 216.86 x 166.86 um. Route
run 08 took the frozen outline through every stage, the ECO stage included, and through the whole sign-off
(the `signoff` command in both modes at SS, TT and FF) and the project's own final checks. Setup, hold and
slew now pass at every corner in both modes: the ECO stage, which routes and repairs in one session since
commit f01e1c7, took hold from -4.0 to +5.1 ps and 39 slews to none with 0 router violations
(`runs/route_08.rst`). One sign-off item fails: the layout check finds 8 short pieces of M2 wire end (up to
6 nm each) in the database that the GDS lacks. Their cause is the extraction inside the ECO stage, which
rewrites the wires in an order whose DEF streams to GDS with those ends cut; commit %FIX% keeps the router's
wires around each extraction again, as the stage did before f01e1c7, but has not yet run. It stands in
`signoff/pending`. The figures below come from route run 08, recorded in `runs/route_08.rst` and
`runs/signoff.csv`; the sign-off read the files of commit %REC%.

Release 1.0 is not named yet: it waits for a run of the ECO stage with the fix and a sign-off without misses.

## Targets and results

Figures come from route run 06 unless the last column says otherwise; `runs/runs.csv` lists every run.

| Target | Limit | Measured | Run, commit |
|---|---|---|---|
| Throughput `line_gbps` | at least 53.125 Gb/s | 53.186 | sign-off bench, route run 06, 5d6c59c |
| Bench, 12 runs | pass | pass (15 items) | sign-off, route run 06 |
| Wrap of the 15-bit `next` | crossed in simulation | pass, 32,928 flits (outside CI, `make wrap`) | bench run, 2d67b56 |
| Gate simulation (synthesized and final netlists, from random and all-ones starts) | pass | pass, 24 of 24 | sign-off, route run 06 |
| Coverage | 90% of lines and branches | 99.0% of lines, 97.9% of branches | sign-off, route run 06 |
| Mutants | 85% of 30, 70% of 20 in control | 29 of 30, 18 of 20 (survivors 25, 96, 97, argued in `runs/mutants_02.rst`) | sign-off, route run 06 |
| Equivalence (RTL and synthesized netlist against the final netlist) | pass | pass | sign-off, route run 06 |
| Structure, size, crossings, design, LVS, DRC, routing, macros, grid, corners, parasitics | pass | pass (DRC 0 violations) | sign-off, route run 06 |
| Setup, both modes, SS/TT/FF, extracted | no negative slack | +34.6 ps at SS (func), +8,557 ps at SS (shift) | sign-off, route run 06 |
| Hold, both modes | no negative slack | -3.96 ps at FF, 9 endpoints at the flit buffer RAM's inputs; +17.5 ps at SS, +7.3 ps at TT | sign-off, route run 06 |
| Slew | Liberty and SDC limits | 38 pins over at SS, worst 427 ps against 320 (decoder enable nets) | sign-off, route run 06 |
| Clocks (clock-pin slew at TT, port skew) | 60 ps, 5% of the period | 49.2 ps, 24.5 ps | sign-off, route run 06 |
| Insertion delay at SS | 350 ps, 420 ps behind the divider | 333.6 ps core, 288.7 ps AXI (extracted) | own check, route run 06 |
| Skew | 80 ps | 75.7 ps core, 12.7 ps AXI (own check); 68.7 ps by the sign-off's measure | own check and sign-off, route run 06 |
| Static IR drop at SS | 2.5% per rail | 1.92% VDD (12.1 mV), 1.71% VSS | sign-off, route run 06 |
| Power at the throughput workload | reported | 85.9 mW at TT (73.5 mW in the macros' models) | sign-off, route run 06 |
| Instances | about 50,000 | 57,962 placed, 49,753 synthesized logic cells | route run 06 |
| Utilization | 46 +/- 1% on the final database | 45.87% | own check, route run 06 |
| Outline | 1.3:1, fixed at RTL freeze | 216.864 x 166.860 um, 1.2997 | own check, route run 06 |
| M6 and M7 strap share | at most 25% of tracks | 24.3% and 24.9% | own check, route run 06 |
| Layer ceiling in the GDS | no shape above M7 | none | own check, route run 06 |
| SLVT share | at most 25% of cells | 2.24% (1,297 of 57,962) | own check, route run 06 |
| Scan | 16 chains, balanced; flush through every chain | 15 of 743 flops and 94 (AXI); flush passes on the routed netlist | own checks, route run 06 |
| Four-state reset check | no unknown control output | pass | own check, route run 06 |
| LEF abstract | M1 to M7, every port a pin | pass, 697 ports | own check, route run 06 |
| Hand-off views | each read back by another tool | pass | `make views`, route run 06 |
| Full sign-off | SIGNOFF PASS | SIGNOFF FAIL: 26 checks pass; hold and slew fail, and two stale pending rows (shift setup, static drop) failed as nothing failed under them; they are removed now | route run 06 |

## Building and testing

The test command is `make ci`. It runs the reference model's tests, the bench with coverage and mutants
through `signoff`, the four-state reset check, the flow through placement with the flow, floorplan and scan
checks, `signoff --early` on the placed block, and a scan flush through every chain, side by side where
they are independent. It ends with a line `ci: N passed, M failed`. On a clean clone of commit 12dad31 it
took 904 s (15 minutes) beside one other run, and 1,268 s on commit 3cb0712 beside three; synthesis and
placement set its length.

| Command | What it does |
|---|---|
| `make place` | Synthesis, floorplan, power grid and placement with scan, into `build/flow` |
| `make ci` | The landing checks above |
| `make signoff` | Every stage to GDS, the hand-off views, the feed points from the final grid, the whole sign-off run (`SIGNOFF_ARGS=--record` writes `runs/signoff.csv`), and the own final checks |
| `make views` | The hand-off views into `build/flow/views`, each read back by another tool, and the list `build/flow/views/HANDOFF` |
| `make check-final` | The own final checks: clock tree, SLVT share, outline, utilization and grid, GDS layers, scan flush through every chain, four-state reset check, LEF abstract |
| `make wrap` | The bench run across the 15-bit wrap of `next` (outside CI, about 5 minutes) |
| `make model` | The Murphi protocol models (needs the `rumur` package; outside CI) |

Hand-off views, built by `make views` from the final database:

| File in `build/flow/views` | View |
|---|---|
| `upwind_fec.gds` | Layout on M1 to M7, no shape above M7 |
| `upwind_fec.lef` | Abstract: outline, signal and supply pins, obstructions on M1 to M7 |
| `upwind_fec.v`, `upwind_fec_physical.v` | Netlist without and with fill, decap and tap cells |
| `upwind_fec_SS.spef`, `_TT.spef`, `_FF.spef` | Extracted parasitics at each sign-off corner |
| `upwind_fec_func.sdc`, `upwind_fec_shift.sdc` | Constraints of each mode, readable without the project's scripts |
| `upwind_fec_SS.lib`, `upwind_fec_FF.lib` | Timing models of the functional mode (core_clk ports only), with `upwind_fec_ports.txt` against the port budgets |
| `asap7_tech_m7.lef`, `tech.py` | The seven-metal technology LEF, and `flow/tech.py`, the script that removes M8, M9 and their vias from the kit's technology LEF, routing layers and extraction |

Required tools: the installed `signoff` command (the project's sign-off), Yosys with `read_slang`,
OpenROAD, Verilator, Icarus Verilog, KLayout with its Python module, Python 3 with NumPy and pytest, and
the ASAP7 kit and platform files under `$PDK_ROOT` and `$FLOW_HOME`. `build/` may be a link to a cache
folder; every result is rebuilt from the committed files.

## Repository

| Folder | Content |
|---|---|
| `rtl/` | SystemVerilog, one folder for each unit, wrappers in `rtl/common`, macro models in `rtl/macros` |
| `tb/` | Top-level self-checking bench, and unit benches in `tb/unit` |
| `model/` | Python reference model, case generator, Murphi models in `model/murphi` |
| `tests/` | Generated case files that the bench reads, and the own checks' deliberate faults |
| `constraints/` | SDC by clock and interface, modes `func` and `shift` |
| `flow/` | One Yosys or OpenROAD script for each stage, and the hand-off views |
| `scripts/` | The project's own checks |
| `signoff/` | Sign-off configuration, locked limits, feed points and the pending list |
| `doc/` | Specification, interface, integration notes, design review |
| `runs/` | Table of runs and a record of each run that decided something |

## Open items

`signoff/pending` lists what is open.

- ECO stage. The stage now reroutes only the nets it changed (commit f3f2f78, `runs/eco_01.rst`): on route
  run 04's database in a fresh session it rerouted 1,224 nets, went from 4,021 router violations to none in
  six iterations (44 minutes on 4 threads), and took hold from -4.9 to +4.3 ps and slews from 44 to 2. The
  cause was that extraction rewrites every wire in an order that the detailed router reads wrongly, so the
  stage keeps the wires from before each extraction. It has not run on route run 06 or been signed off.
  Route run 07 showed the same repair converging inside the routing session (`runs/route_07.rst`).
- Hold of -3.96 ps at FF on nine inputs of the flit buffer RAM. The RAM needs 50 ps of hold, and its clock
  is fed 15 ps ahead of the mean register to keep the skew under 80 ps; only a repair on extracted
  parasitics (the ECO stage) takes these. On route run 07's repaired database the sign-off's slack check
  passes in both modes at every corner (`--only slack,electrical`, a run-time copy of the configuration).
- 38 slews at SS, worst 427 ps against 320, on the decoder enable nets that setup repair buffered for the
  scan-mode reset bypass. The repair at global route saw them under the limit. After route run 07's repair
  five remain, on the enables of five clones of one gate (worst 352 ps at SS).
- Release 1.0 waits for the ECO stage and a sign-off without misses.
