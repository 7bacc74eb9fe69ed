# Upwind-FEC

Upwind-FEC is the per-lane LDPC decoder and hybrid-ARQ receiver of an optical memory-expansion link chip.
It checks every 2,304-bit codeword's syndrome and CRC at line rate, decodes the few that need it with a
layered offset min-sum decoder (64 check-node units), asks the far transmitter to resend what failed,
combines a resent copy with the stored one, and hands 256-byte flits out in order. It is built in ASAP7 at
900 MHz on a stack that ends at M7, with about 50,000 instances and 13 SRAM macros, and is signed off flat
as the level `upwind_fec`.

![Routed layout](doc/layout.png)

Route run 09, the final database (flow of commit 00e3f58, RTL of d3ee2fa): cell density in green, macros in
grey with their pin edge in yellow, M7 straps in red (VDD) and blue (VSS), signal pins in white. Drawn by
`flow/layout_picture.py` from `build/flow/8_final.odb`.

**Status: signed off, release 1.0.** The RTL is frozen at commit d3ee2fa and the outline at 216.86 x
166.86 um. Route run 09 took the frozen outline through every stage, the ECO stage included, and `make
signoff` gave `SIGNOFF PASS upwind_fec: 29 passed` (the `signoff` command in both modes at SS, TT and FF)
with every own final check passing, from the files of commit b9aafcd with an empty pending list
(`runs/route_09.rst`, `runs/signoff.csv`). The ECO stage routes and repairs in one session, and keeps the
router's wires around each extraction (commit 00e3f58): hold went from -4.0 to +5.1 ps and 39 slews to
none, with 0 router violations, 0 DRC violations and every wire of the database in the GDS.

Release 1.0 is the commit tagged `v1.0`. Its figures come from route run 09, the sign-off of the files of
commit b9aafcd; the release commit changes only records and documents after it. To rebuild it, check out
`v1.0` and run `make signoff THREADS=8` (about four and a half hours from an empty build folder; the flow
repeats exactly on 8 threads). `signoff run signoff/upwind_fec.toml --release` on route run 09's build,
with the same files, gave `SIGNOFF PASS upwind_fec: 31 passed` (the 8 planted faults each caught, the 16
recorded figures equal to `runs/signoff.csv`).

## Targets and results

Figures come from route run 09 unless the last column says otherwise; `runs/runs.csv` lists every run.

| Target | Limit | Measured | Run, commit |
|---|---|---|---|
| Throughput `line_gbps` | at least 53.125 Gb/s | 53.186 | sign-off bench, route run 09, b9aafcd |
| Bench, 12 runs | pass | pass (15 items) | sign-off, route run 09 |
| Wrap of the 15-bit `next` | crossed in simulation | pass, 32,928 flits (outside CI, `make wrap`) | bench run, 2d67b56 |
| Gate simulation (synthesized and final netlists, from random and all-ones starts) | pass | pass, 24 of 24 | sign-off, route run 09 |
| Coverage | 90% of lines and branches | 99.0% of lines, 97.9% of branches | sign-off, route run 09 |
| Mutants | 85% of 30, 70% of 20 in control | 96.7% (29 of 30), 90% in control (survivors 25, 96, 97, argued in `runs/mutants_02.rst`) | sign-off, route run 09 |
| Equivalence (RTL and synthesized netlist against the final netlist) | pass | pass | sign-off, route run 09 |
| Structure, size, crossings, design, macros, grid, corners, parasitics, constraints, SDC | pass | pass | sign-off, route run 09 |
| LVS, DRC, routing | pass | pass: 0 DRC violations in 75 of 374 windows (the sign-off's draw; 231 distinct windows with seeds 2 to 9, all passing), 0 router-checker markers, every database wire in the GDS | sign-off, route run 09 |
| Setup, both modes, SS/TT/FF, extracted | no negative slack | +5.5 ps at SS (func), +179.4 ps at TT, +257.0 ps at FF; +8,514 ps at SS (shift) | sign-off, route run 09 |
| Hold, both modes | no negative slack | +5.1 ps at FF, +12.2 ps at TT, +19.5 ps at SS, the same in both modes | sign-off, route run 09 |
| Slew | Liberty and SDC limits | none over (electrical 13 of 13) | sign-off, route run 09 |
| Clocks (clock-pin slew at TT, port skew) | 60 ps, 5% of the period | 49.1 ps, 24.5 ps | sign-off, route run 09 |
| Insertion delay at SS | 350 ps, 420 ps behind the divider | 333.7 ps core, 288.7 ps AXI (extracted) | own check, route run 09 |
| Skew | 80 ps | 75.6 ps core, 12.7 ps AXI (own check); 68.7 ps by the sign-off's measure | own check and sign-off, route run 09 |
| Static IR drop at SS | 2.5% per rail | 1.92% (12.1 mV), worst rail | sign-off, route run 09 |
| Power at the throughput workload | reported | 85.9 mW at TT (73.5 mW in the macros' models), with the activity of the sign-off's throughput run (the bench's `line_gbps` run), an estimate since the macros' power is only what their models state | sign-off, route run 09 |
| Instances | about 50,000 | 58,254 placed, 49,753 synthesized logic cells | route run 09 |
| Utilization | 46 +/- 1% on the final database | 45.94% | own check, route run 09 |
| Outline | 1.3:1, fixed at RTL freeze | 216.864 x 166.860 um, 1.2997 | own check, route run 09 |
| M6 and M7 strap share | at most 25% of tracks | 24.3% and 24.9% | own check, route run 09 |
| Layer ceiling in the GDS | no shape above M7 | none | own check, route run 09 |
| SLVT share | at most 25% of cells | 2.25% (1,309 of 58,254) | own check, route run 09 |
| Scan | 16 chains, balanced; flush through every chain | 15 of 743 flops and 94 (AXI); flush passes on the routed netlist | own checks, route run 09 |
| Four-state reset check | no unknown control output | pass | own check, route run 09 |
| LEF abstract | M1 to M7, every port a pin | pass, 697 ports | own check, route run 09 |
| Hand-off views | each read back by another tool | pass | `make views`, route run 09 |
| Full sign-off | SIGNOFF PASS | SIGNOFF PASS: 29 checks pass; not applicable: frozen, antenna, levels, faults, record | route run 09, b9aafcd |
| Release bars (`--release`) | SIGNOFF PASS, nothing open | SIGNOFF PASS: 31 checks pass, faults 8 of 8 caught, record 16 of 16 | route run 09, b9aafcd |

## Building and testing

The test command is `make ci`. It runs the reference model's tests, the bench with coverage and mutants
through `signoff`, the four-state reset check, the flow through placement with the flow, floorplan and scan
checks, `signoff --early` on the placed block, and a scan flush through every chain, side by side where
they are independent. It ends with a line `ci: N passed, M failed`. On a clean clone of commit 9e3466b it
took 728 s (12 minutes) beside two DRC runs of 4 threads each, 743 s on commit 474e770 alone, 828 s on
commit 7fcad0b beside one other run, and 1,268 s on commit 3cb0712 beside three; synthesis and placement
set its length.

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

`signoff/pending` is empty: nothing of the sign-off is open.

- `make signoff` for route run 09 ran in a build folder whose stages up to detailed routing were up to date
  by their content stamps (built from an empty folder in route run 08, and shown there to rebuild to
  identical files); it was not run from an empty build folder on the release commit.
- The DRC deck judges 75 of the die's 374 windows a run. The sign-off's default draw and eight more
  (`--only drc --seed 2` to `--seed 9`) passed, 231 distinct windows in all; the other 143 windows were
  not run.
- Setup margin after the ECO: +5.5 ps at SS, against +36.5 ps before the repair and +20.1 ps after its
  first round, although the second round changed only 39 nets. The worst path, a clock-gate enable from
  the core reset synchronizer (`runs/paths_09.rst`), was not compared between the rounds; the patches'
  iterations reroute whole tiles, which may move wires that the repair did not change.
- Noticed and not yet resolved: the views' own timing of the netlist and SPEF, without the sign-off's
  derates and port drivers, reads hold -0.3 ps in the functional mode at FF and -67.1 ps in the shift mode
  at SS (`build/flow/logs/9_views_*.log`), where the sign-off reads +5.1 and +19.5 ps. The port report
  puts the first at the `dsp_*` inputs (the integration notes list it). The second was read in OpenSTA on
  the views (netlist, SS SPEF, shift SDC): it runs from `u_regs.clear_request` on `axi_clk` to the D pin of
  `u_regs.u_counters.clear_seen` on `core_clk`, and `axi_clk` starts at its gate with no source latency
  (59.3 ps at the launch register, where the functional session reads a mean of 246.1 ps), so the launch
  is about 190 ps early. In shift that register takes SI, whose hold reads +77.4 ps. Why OpenSTA drops
  the generated clock's source latency under the shift SDC was not found.
- The ECO stage's opening comment (`flow/eco.tcl`) says that its router reroutes only the nets that the
  repair changed; the stage's log shows pin access over the whole block and whole-block iterations at
  each patch (`runs/route_09.rst`). The comment was left as it is, since any change to the file makes the
  stage run again (about 95 minutes); the specification's flow section states what the log shows.
- Power: 85.9 mW at the throughput workload, 73.5 mW of it in the macros' models, which are typical-only
  abstracts; the figure is an estimate.
