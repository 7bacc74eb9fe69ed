# Upwind-FEC

Upwind-FEC is the per-lane LDPC decoder and hybrid-ARQ receiver of an optical memory-expansion link chip.
It checks every 2,304-bit codeword's syndrome and CRC at line rate, decodes the few that need it with a
layered offset min-sum decoder (64 check-node units), asks the far transmitter to resend what failed,
combines a resent copy with the stored one, and hands 256-byte flits out in order. It is built in ASAP7 at
900 MHz on a stack that ends at M7, with about 50,000 instances and 13 SRAM macros, and is signed off flat
as the level `upwind_fec`.

![Routed layout](doc/layout.png)

Route run 17, the final database (build inputs of commit 0d2a1f2): cell density in green, macros in grey with
their pin edge in yellow, M7 straps in red (VDD) and blue (VSS), signal pins in white. Drawn by
`flow/layout_picture.py` from `build/flow/8_final.odb`.

**Status: release 1.2 is not signed off; release 1.1 (route run 11) is the last signed-off release.**
Release 1.2 mends four receive-path faults of the RTL (a8ba960, each with a bench run that fails before the
mend), counts the M6 and M7 strap share with the spacing a strap's width asks and thins the grid to meet it,
and adds two steps to the ECO stage (input ports' hold read at the fast corner alone, and a guard of router
V1 cuts beside a cell pin's V1). Its layout, route run 17, ended `SIGNOFF FAIL upwind_fec: 28 passed; failed:
drc` on one V1.S.2 marker at (110.27, 133.01) um, and the own clock-tree check fails on the core clock's
insertion, 351.9 ps at SS against 350 ps; every other own final check passes (`runs/route_17.rst`). The
marker stands in `signoff/pending`, so a sign-off of this layout reads OPEN until it is mended. Route run 17
is not a single run from an empty build folder: synthesis to routing ran from one at commit 0595b39, and
the ECO stage to the sign-off again at 0d2a1f2, which changes only the ECO stage's script.

Releases are named by commit, since a tag does not reach a clone:

| Release | Commit | Extraction | Verdict |
|---|---|---|---|
| 1.2 (candidate) | build inputs of 0d2a1f2, route run 17 | seven-metal rules of `flow/tech.py` | SIGNOFF FAIL (28 checks pass, drc fails on one marker); own clock-tree check fails (insertion 351.9 ps) |
| 1.1 | build inputs of 99865ff | seven-metal rules of `flow/tech.py` (route, ECO, clock-tree check, views, sign-off) | SIGNOFF PASS (29 checks), route run 11; the same figures and `--release` SIGNOFF PASS (31 checks), route run 12 |
| 1.0 | c609f21 | the kit's nine-metal rule file, read on the seven-metal technology | SIGNOFF PASS (29 checks; `--release` 31), route run 09 |

Release 1.1 has the four receive-path faults that release 1.2 mends, and its M6 and M7 straps take 27.3%
and 27.9% of the tracks when counted with the spacing a strap's width asks (its records give 24.3% and
24.9%, counted with the layer's minimum spacing). To rebuild 1.1, check out 99865ff and run `make signoff
THREADS=8` from an empty build folder. Release 1.0 was timed and signed off with the kit's rule file, which
reads 5.4% less wire capacitance on a seven-metal technology than the stack has (`runs/rcx_01.rst`). The
flow repeated exactly on one machine at a fixed thread count up to release 1.1 (route runs 11, 12 and 13
gave equal figures on two machines); route runs 14 and 15, with equal inputs, read different routed setup
(13.5 and 12.2 ps) with other runs beside them, so a repeat is not guaranteed.

## Targets and results

Figures come from route run 17 (build inputs of commit 0d2a1f2) unless the last column says otherwise;
`runs/runs.csv` lists every run.

| Target | Limit | Measured | Run |
|---|---|---|---|
| Throughput `line_gbps` | at least 53.125 Gb/s | 53.192 | sign-off bench, route run 17 |
| Bench, 12 runs | pass | pass (15 items; `receive_path` holds the four runs of the receive-path mends, `resets` the core and AXI reset runs) | sign-off, route run 17 |
| Wrap of the 15-bit `next` | crossed in simulation | pass, 32,928 flits, 14 resends (outside CI, `make wrap`) | bench run on the RTL of 868a091 |
| Gate simulation (synthesized and final netlists, from random and all-ones starts) | pass | pass, 24 of 24 | sign-off, route run 17 |
| Coverage | 90% of lines and branches | 98.8% of lines, 97.7% of branches | sign-off, route run 17 |
| Mutants | 85% of 30, 70% of 20 in control | 96.7% (29 of 30), 85% in control (survivors 25, 96, 97, 98, argued in `runs/mutants_02.rst` and `runs/mutants_03.rst`) | sign-off, route run 17 |
| Equivalence (RTL and synthesized netlist against the final netlist) | pass | pass | sign-off, route run 17 |
| Structure, size, crossings, design, macros, grid, corners, parasitics, constraints, SDC | pass | pass; corners SS, TT, FF each with the seven-metal rules | sign-off, route run 17 |
| LVS, routing | pass | pass: every database wire in the GDS, 0 router-checker markers | sign-off, route run 17 |
| DRC | pass | **fail**: 1 V1.S.2 marker at (110.27, 133.01) um in the sign-off's draw of 75 of 374 windows; no other draw was run on this GDS | sign-off, route run 17 |
| Setup, both modes, SS/TT/FF, extracted | no negative slack | +13.5 ps at SS (func), +199.1 ps at TT, +272.3 ps at FF; +8,557.7 ps at SS (shift) | sign-off, route run 17 |
| Hold, both modes | no negative slack | +2.1 ps at FF, +12.8 ps at TT, +25.4 ps at SS, the same in both modes | sign-off, route run 17 |
| Slew | Liberty and SDC limits | none over (electrical 13 of 13) | sign-off, route run 17 |
| Clocks (clock-pin slew at TT, port skew) | 60 ps, 5% of the period | 49.9 ps, 23.9 ps | sign-off, route run 17 |
| Insertion delay at SS | 350 ps, 420 ps behind the divider | **351.9 ps core (over)**, 303.2 ps AXI (extracted, seven-metal rules) | own check, route run 17 |
| Skew | 80 ps | 79.9 ps core, 14.6 ps AXI (own check); 72.4 ps by the sign-off's measure | own check and sign-off, route run 17 |
| Static IR drop at SS | 2.5% per rail | 2.16% (13.6 mV) on VDD, 1.74% (11.0 mV) on VSS | sign-off, route run 17 |
| Power at the throughput workload | reported | 86.0 mW (73.4 mW in the macros' models), an estimate since the macros' power is only what their models state | sign-off, route run 17 |
| Instances | about 50,000 | 59,130 placed, 52,030 synthesized cells | route run 17 |
| Utilization | 46 +/- 1% on the final database | 46.52% | own check, route run 17 |
| Outline | 1.3:1, fixed at RTL freeze | 216.864 x 166.860 um, 1.2997 | own check, route run 17 |
| M6 and M7 strap share | at most 25% of tracks | 23.7% and 23.9%, counting a track as taken where a minimum wire on it would break the spacing a strap's width asks | own check, route run 17 |
| Layer ceiling in the GDS | no shape above M7 | none | own check, route run 17 |
| SLVT share | at most 25% of cells | 2.24% (1,322 of 59,130) | own check, route run 17 |
| Scan | 16 chains, balanced; flush through every chain | 15 of 743 or 744 flops and 94 (AXI); flush passes on the routed netlist | own checks, route run 17 |
| Four-state reset check | no unknown control output | pass | own check, route run 17 |
| LEF abstract | M1 to M7, every port a pin | pass, 697 ports | own check, route run 17 |
| Hand-off views | each read back by another tool | pass; the models carry `s_axi_*` arcs on `core_clk` | `make views`, route run 17 |
| Full sign-off | SIGNOFF PASS | **SIGNOFF FAIL**: 28 checks pass, drc fails; not applicable: frozen, antenna, levels, faults, record | route run 17, 0d2a1f2 |
| Release bars (`--release`) | SIGNOFF PASS, nothing open | not run on release 1.2; release 1.1: SIGNOFF PASS, 31 checks, route run 12 | route run 12, 318d3a6 (build inputs of 99865ff) |

## Building and testing

The test command is `make ci`. It runs the reference model's tests, the bench with coverage and mutants
through `signoff`, the four-state reset check, the flow through placement with the flow, floorplan and scan
checks, `signoff --early` on the placed block, and a scan flush through every chain, side by side where
they are independent. It ends with a line `ci: N passed, M failed`. On a clean clone of commit 0d2a1f2 it took 342 s
beside one ECO stage of 8 threads, and 785 s on commit 99865ff beside one flow run of 8 threads; synthesis and placement set its length.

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

`signoff/pending` holds one row: the DRC marker below.

- DRC: one V1.S.2 marker at (110.27, 133.01) um on route run 17, a router VIA12 of `clkfeed_4_net` 18.4 nm
  from the corner of a pin cut of an ICGx5p33DC clock gate (23 nm asked). The ECO stage's guard found it and
  blocked it after the first detailed routing, but the rerouted net kept the via; the likely cause is that
  the router's pin access was made before the obstruction. The obstruction belongs before the ECO stage's
  first detailed routing; that was not run (`runs/route_17.rst`).
- Clock insertion: the core clock reaches its latest register at 351.9 ps at SS, 1.9 ps over the
  specification's 350 ps, and its skew is 79.9 ps of 80 (route run 11: 332.1 and 69.2 ps with the same
  clock-tree flow); the cause was not traced.

- The NAK rule "each number is NAKed at most once between two expiries" (interface, Receiving rules 2) did
  not hold in release 1.2's RTL when a gap NAK was still waiting to leave at an expiry: it left after the
  expiry, the expiry had cleared its bit, and the gap rule NAKed the number again in the new period. The RTL
  of 83a89c0 counts such a NAK in the new period; the layout of route run 17 and its sign-off are of the RTL
  before that change. Part `nak_expiry` of the bench run `receive_path` stores a good group above four or
  five missing numbers 12 to 20 cycles after the flit that moved `next`, at `NAK_PERIOD` 4 and 5 written
  before or after `next` moves, and watches each of its 72 cases for 300 cycles with the bench's NAK
  monitor. It fails on the RTL before the change ("NAK 63 twice within 2 cycles, with no timer expiry
  between") and passes on the RTL of 83a89c0.
- Bench runs of the four receive-path mends, and what they do not show: `word_cut`'s case with a second
  group that names the same flit slot can only end as a duplicate, so it passes on the RTL before the
  mends as well; `window_edge` asks only for some ACK after the duplicate, and ACKs come anyway as `next`
  moves; the 40-cycle ACK bound of `ack_turn` and the 16- and 12-cycle bounds of `decoder_busy` are
  margins around measured values, not specified figures; `decoder_busy`'s second group converges in one
  layer, not two.
- Mutant survivors 25, 96 and 98 change no output (`runs/mutants_02.rst`, where 98 is numbered 97), nor
  does survivor 97, a store command let through while its own words still arrive, which cannot happen
  (`runs/mutants_03.rst`). Both are readings of the RTL, not proofs by a tool.
- DRC coverage: the deck judges 75 of the die's 374 windows a run, drawn by a seed. The thirteen further
  draws on release 1.1's GDS (`runs/drc_13.rst`) judged 267 distinct windows of that layout; on this
  release's GDS only the sign-off's own draw was run.
- The ECO stage's guard of V1 cuts covers router cuts beside a cell pin's V1; two router cuts diagonally
  within the deck's corner spacing of each other are not searched for, and the sign-off's draws have not
  shown one.
- The detailed router did not repeat itself between route runs 14 and 15, whose inputs and earlier stages
  were equal (routed setup 13.5 against 12.2 ps), with other runs beside them on the machine. Release 1.1's
  route runs 11, 12 and 13 had repeated exactly.
- The sign-off counts fewer excepted endpoints than route run 09 did (1,776 on route run 17 and 1,772 on route run 11 against 3,216,
  with the same seven exceptions); which endpoints left them was not traced.
- Hold at FF is +2.1 ps, at the flit buffer macro's write-data pin, on the macros' typical-only timing
  views, so the figure is an estimate.
- Power: 86.0 mW at the throughput workload, 73.4 mW of it in the macros' models, which are typical-only
  abstracts; the figure is an estimate.
