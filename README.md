# Upwind-FEC

Upwind-FEC is the per-lane LDPC decoder and hybrid-ARQ receiver of an optical memory-expansion link chip.
It checks every 2,304-bit codeword's syndrome and CRC at line rate, decodes the few that need it with a
layered offset min-sum decoder (64 check-node units), asks the far transmitter to resend what failed,
combines a resent copy with the stored one, and hands 256-byte flits out in order. It is built in ASAP7 at
900 MHz on a stack that ends at M7, with about 50,000 instances and 13 SRAM macros, and is signed off flat
as the level `upwind_fec`.

![Routed layout](doc/layout.png)

Route run 11, the final database (build inputs of commit 99865ff): cell density in green, macros in grey with their pin
edge in yellow, M7 straps in red (VDD) and blue (VSS), signal pins in white. Drawn by
`flow/layout_picture.py` from `build/flow/8_final.odb`.

**Status: signed off on the seven-metal stack, release 1.1.** Route run 11 ran `make signoff THREADS=8
SIGNOFF_ARGS="--record -j 12"` from an empty build folder in a clean clone of commit 99865ff and ended with
exit 0: `SIGNOFF PASS upwind_fec: 29 passed` (the `signoff` command in both modes at SS, TT and FF, every
net extracted with the seven-metal rules of `flow/tech.py`) and every own final check passing
(`runs/route_11.rst`, `runs/signoff.csv`). Route run 12 repeated that command from an empty build folder on another machine of the same kind (commit 318d3a6, the same build inputs) and read the same figures, and `signoff run signoff/upwind_fec.toml --release` on its build gave `SIGNOFF PASS upwind_fec: 31 passed` (the 8 planted faults each caught, the 16 recorded figures equal to `runs/signoff.csv`; `runs/route_12.rst`). The outline stays at 216.86 x 166.86 um. Since
release 1.0 the decoder's branch-clock enable is a register (route run 09's worst path, 5.5 ps, went
through its combinational enable), a flit delivered as a core reset begins is counted, and the flow, the
views and the sign-off extract with one rule set, the seven-metal one.

Releases are named by commit, since a tag does not reach a clone:

| Release | Commit | Extraction | Verdict |
|---|---|---|---|
| 1.1 | build inputs of 99865ff, with the records and documents of the commit that carries this table | seven-metal rules of `flow/tech.py` (route, ECO, clock-tree check, views, sign-off) | SIGNOFF PASS (29 checks), route run 11; the same figures and `--release` SIGNOFF PASS (31 checks), route run 12 |
| 1.0 | c609f21 | the kit's nine-metal rule file, read on the seven-metal technology | SIGNOFF PASS (29 checks; `--release` 31), route run 09 |

Release 1.0 was timed and signed off with the kit's rule file, which reads 5.4% less wire capacitance on
a seven-metal technology than the stack has (`runs/rcx_01.rst`); on the seven-metal rules its database
reads -21.0 ps of setup at SS. To rebuild 1.0, check out c609f21 and run `make signoff THREADS=8` from an
empty build folder. The flow repeats exactly on one machine at a fixed thread count. Across machines of
the same kind it is not guaranteed: route runs 11 and 12 gave equal figures on two machines, but
release 1.0's `make signoff THREADS=8` passed with figures close to
these but not equal (setup +6.6 ps against +5.5 ps, 58,251 cells against 58,254), since the detailed
router's first iteration already differed there.

## Targets and results

Figures come from route run 11 (commit 99865ff, sign-off on the seven-metal extraction) unless the last
column says otherwise; `runs/runs.csv` lists every run.

| Target | Limit | Measured | Run |
|---|---|---|---|
| Throughput `line_gbps` | at least 53.125 Gb/s | 53.192 | sign-off bench, route run 11 |
| Bench, 12 runs | pass | pass (15 items; `core_reset` now ends with four resets aimed at a flit's last words) | sign-off, route run 11 |
| Wrap of the 15-bit `next` | crossed in simulation | pass, 32,928 flits, 14 resends (outside CI, `make wrap`) | bench run on the RTL of 99865ff |
| Gate simulation (synthesized and final netlists, from random and all-ones starts) | pass | pass, 24 of 24 | sign-off, route run 11 |
| Coverage | 90% of lines and branches | 99.4% of lines, 98.3% of branches | sign-off, route run 11 |
| Mutants | 85% of 30, 70% of 20 in control | 96.7% (29 of 30), 90% in control (survivors 25, 96, 97, argued in `runs/mutants_02.rst`) | sign-off, route run 11 |
| Equivalence (RTL and synthesized netlist against the final netlist) | pass | pass | sign-off, route run 11 |
| Structure, size, crossings, design, macros, grid, corners, parasitics, constraints, SDC | pass | pass; corners SS, TT, FF each with the seven-metal rules | sign-off, route run 11 |
| LVS, DRC, routing | pass | pass: 0 DRC violations in the sign-off's draw of 75 of 374 windows (267 distinct windows placed in thirteen draws on route run 13's GDS, all passing; `runs/drc_13.rst`), 0 router-checker markers, every database wire in the GDS | sign-off, route run 11 |
| Setup, both modes, SS/TT/FF, extracted | no negative slack | +40.2 ps at SS (func), +182.1 ps at TT, +254.1 ps at FF; +8,560.6 ps at SS (shift) | sign-off, route run 11 |
| Hold, both modes | no negative slack | +2.0 ps at FF, +14.4 ps at TT, +27.8 ps at SS, the same in both modes | sign-off, route run 11 |
| Slew | Liberty and SDC limits | none over (electrical 13 of 13) | sign-off, route run 11 |
| Clocks (clock-pin slew at TT, port skew) | 60 ps, 5% of the period | 49.4 ps, 24.2 ps | sign-off, route run 11 |
| Insertion delay at SS | 350 ps, 420 ps behind the divider | 332.1 ps core, 294.5 ps AXI (extracted, seven-metal rules) | own check, route run 11 |
| Skew | 80 ps | 69.2 ps core, 10.6 ps AXI (own check); 62.7 ps by the sign-off's measure | own check and sign-off, route run 11 |
| Static IR drop at SS | 2.5% per rail | 1.84% (11.6 mV), worst rail | sign-off, route run 11 |
| Power at the throughput workload | reported | 86.1 mW (73.5 mW in the macros' models), an estimate since the macros' power is only what their models state | sign-off, route run 11 |
| Instances | about 50,000 | 59,069 placed, 51,648 synthesized cells | route run 11 |
| Utilization | 46 +/- 1% on the final database | 46.49% | own check, route run 11 |
| Outline | 1.3:1, fixed at RTL freeze | 216.864 x 166.860 um, 1.2997 | own check, route run 11 |
| M6 and M7 strap share | at most 25% of tracks | 24.3% and 24.9% | own check, route run 11 |
| Layer ceiling in the GDS | no shape above M7 | none | own check, route run 11 |
| SLVT share | at most 25% of cells | 2.15% (1,271 of 59,069) | own check, route run 11 |
| Scan | 16 chains, balanced; flush through every chain | 15 of 743 or 744 flops and 94 (AXI); flush passes on the routed netlist | own checks, route run 11 |
| Four-state reset check | no unknown control output | pass | own check, route run 11 |
| LEF abstract | M1 to M7, every port a pin | pass, 697 ports | own check, route run 11 |
| Hand-off views | each read back by another tool | pass; the models carry `s_axi_*` arcs on `core_clk` | `make views`, route run 11 |
| Full sign-off | SIGNOFF PASS | SIGNOFF PASS: 29 checks pass; not applicable: frozen, antenna, levels, faults, record | route run 11, 99865ff |
| Release bars (`--release`) | SIGNOFF PASS, nothing open | SIGNOFF PASS: 31 checks pass, faults 8 of 8 caught, record 16 of 16 | route run 12, 318d3a6 (build inputs of 99865ff) |

## Building and testing

The test command is `make ci`. It runs the reference model's tests, the bench with coverage and mutants
through `signoff`, the four-state reset check, the flow through placement with the flow, floorplan and scan
checks, `signoff --early` on the placed block, and a scan flush through every chain, side by side where
they are independent. It ends with a line `ci: N passed, M failed`. On a clean clone of commit 99865ff it
took 785 s (13 minutes) beside one flow run of 8 threads, and 728 s on commit 9e3466b beside two DRC runs
of 4 threads each; synthesis and placement set its length.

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
| `upwind_fec_SS.spef`, `_TT.spef`, `_FF.spef` | Extracted parasitics at each sign-off corner, with the seven-metal rules |
| `upwind_fec_func.sdc`, `upwind_fec_shift.sdc` | Constraints of each mode, readable without the project's scripts; plain OpenSTA reads the sign-off's slacks with them once the budget driver is added (integration notes, section Views) |
| `upwind_fec_SS.lib`, `upwind_fec_FF.lib` | Timing models of the functional mode, every port on `core_clk` (the `s_axi_*` ports with the two-cycle paths of `axi_core_clk.sdc`), with `upwind_fec_ports.txt` against the port budgets |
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

- DRC coverage: the deck judges 75 of the die's 374 windows a run, drawn by a seed. Route run 13 rebuilt
  the release's GDS (`make gds THREADS=8` from an empty build folder, the same stage figures as route runs
  11 and 12) and ran thirteen draws on it (`--seed`), all passing; `scripts/drc_windows.py` places 267
  distinct windows of 374 and fails on four files it cannot place (`runs/drc_13.rst`). The other 107
  windows, along the die's edges and over the macro columns, were not judged, since a draw seldom takes
  them. The count of 273 in route run 12's record was made by an earlier way of placing window files
  that misplaces sparse windows, and is not relied on.
- Hold at FF is +2.0 ps, at a decoder macro's write-data pin, on the macros' typical-only timing views,
  so the figure is an estimate. The Liberty models read -6.4 ps of hold on the `s_axi_*` inputs at FF,
  where the netlist reads +1.7 ps; the port report prints it and does not fail on it.
- The flow repeats exactly on one machine at a fixed thread count, and not always across machines (see
  the release table above).
- The sign-off counts 1,772 excepted endpoints on route run 11 against 3,216 on route run 09, with the
  same seven exceptions; which endpoints left them was not traced.
- Power: 86.1 mW at the throughput workload, 73.5 mW of it in the macros' models, which are typical-only
  abstracts; the figure is an estimate.
