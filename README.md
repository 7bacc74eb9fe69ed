# Upwind-FEC

Upwind-FEC is the per-lane LDPC decoder and hybrid-ARQ receiver of an optical memory-expansion link chip.
It checks every 2,304-bit codeword's syndrome and CRC at line rate, decodes the few that need it with a
layered offset min-sum decoder (64 check-node units), asks the far transmitter to resend what failed,
combines a resent copy with the stored one, and hands 256-byte flits out in order. It is built in ASAP7 at
900 MHz on a stack that ends at M7, with about 50,000 instances and 13 SRAM macros, and is signed off flat
as the level `upwind_fec`.

![Routed layout](doc/layout.png)

Route run 20, the final database (build inputs of commit ceacf7b): cell density in green, macros in grey with
their pin edge in yellow, M7 straps in red (VDD) and blue (VSS), signal pins in white. Drawn by
`flow/layout_picture.py` from `build/flow/8_final.odb`.

**Status: release 1.2 is signed off.** Route run 20, one `make signoff THREADS=8` from an empty build folder
at commit ceacf7b, ended `SIGNOFF PASS upwind_fec: 29 passed` and every own final check passed
(`runs/route_20.rst`). Commits after ceacf7b change only documents and run records. `signoff/pending` is
empty.

Release 1.2 mends four receive-path faults of the RTL (a8ba960) and a NAK sent twice between two timer
expiries (83a89c0), each with a bench run that fails before the mend; counts the M6 and M7 strap share with
the spacing a strap's width asks and thins the grid to meet it; places the clock tree's branch buffers for
their latest register (the decoder's macro row had pushed one to the far side of the check-node array's
leaf buffers); trims the routed clock skew by threshold flavour in the ECO stage; reads input ports' hold
at the fast corner alone; and blocks router V1 cuts beside a cell pin's V1 before the router's pin access.

Releases are named by commit, since a tag does not reach a clone:

| Release | Commit | Extraction | Verdict |
|---|---|---|---|
| 1.2 | build inputs of ceacf7b, route run 20 | seven-metal rules of `flow/tech.py` | SIGNOFF PASS (29 checks); own final checks pass |
| 1.1 | build inputs of 99865ff | seven-metal rules of `flow/tech.py` (route, ECO, clock-tree check, views, sign-off) | SIGNOFF PASS (29 checks), route run 11; the same figures and `--release` SIGNOFF PASS (31 checks), route run 12 |
| 1.0 | c609f21 | the kit's nine-metal rule file, read on the seven-metal technology | SIGNOFF PASS (29 checks; `--release` 31), route run 09 |

Release 1.1 has the receive-path faults that release 1.2 mends, and its M6 and M7 straps take 27.3% and
27.9% of the tracks when counted with the spacing a strap's width asks. To rebuild 1.1, check out 99865ff
and run `make signoff THREADS=8` from an empty build folder. Release 1.0 was timed and signed off with the
kit's rule file, which reads 5.4% less wire capacitance on a seven-metal technology than the stack has
(`runs/rcx_01.rst`). Route runs 19 and 20 gave equal stage figures up to the point where their inputs
differ, with other runs beside them; route runs 14 and 15 (and route run 18's first build against route run
17) did not, so a repeat is not guaranteed under load.

## Targets and results

Figures come from route run 20 (build inputs of commit ceacf7b) unless the last column says otherwise;
`runs/runs.csv` lists every run.

| Target | Limit | Measured | Run |
|---|---|---|---|
| Throughput `line_gbps` | at least 53.125 Gb/s | 53.192 | sign-off bench, route run 20 |
| Bench, 12 runs | pass | pass (15 items; `receive_path` holds the five receive-path parts, `nak_expiry` among them, and `resets` the core and AXI reset runs) | sign-off, route run 20 |
| Wrap of the 15-bit `next` | crossed in simulation | pass, 32,928 flits, 14 resends (outside CI, `make wrap`) | bench run on the RTL of 868a091 |
| Gate simulation (synthesized and final netlists, from random and all-ones starts) | pass | pass, 24 of 24 | sign-off, route run 20 |
| Coverage | 90% of lines and branches | 98.8% of lines, 97.7% of branches | sign-off, route run 20 |
| Mutants | 85% of 30, 70% of 20 in control | 96.7% (29 of 30), 85% in control (survivors 25, 96, 97, 98, argued in `runs/mutants_02.rst` and `runs/mutants_03.rst`) | sign-off, route run 20 |
| Equivalence (RTL and synthesized netlist against the final netlist) | pass | pass | sign-off, route run 20 |
| Structure, size, crossings, design, macros, grid, corners, parasitics, constraints, SDC | pass | pass; corners SS, TT, FF each with the seven-metal rules | sign-off, route run 20 |
| LVS, routing | pass | pass: every database wire in the GDS, 0 router-checker markers | sign-off, route run 20 |
| DRC | pass | pass, 0 markers in the sign-off's draw of 75 of 374 windows; no other draw was run on this GDS | sign-off, route run 20 |
| Setup, both modes, SS/TT/FF, extracted | no negative slack | +40.8 ps at SS (func), +189.4 ps at TT, +266.4 ps at FF; +8,524.5 ps at SS (shift) | sign-off, route run 20 |
| Hold, both modes | no negative slack | +3.9 ps at FF, +15.5 ps at TT, +29.0 ps at SS, the same in both modes | sign-off, route run 20 |
| Slew | Liberty and SDC limits | none over (electrical 13 of 13) | sign-off, route run 20 |
| Clocks (clock-pin slew at TT, port skew) | 60 ps, 5% of the period | 50.9 ps, 31.5 ps | sign-off, route run 20 |
| Insertion delay at SS | 350 ps, 420 ps behind the divider | 347.7 ps core, 294.8 ps AXI (extracted, seven-metal rules) | own check, route run 20 |
| Skew | 80 ps | 77.2 ps core, 12.9 ps AXI (own check); 69.9 ps by the sign-off's measure | own check and sign-off, route run 20 |
| Static IR drop at SS | 2.5% per rail | 2.22% (14.0 mV) on VDD, 1.75% (11.0 mV) on VSS | sign-off, route run 20 |
| Power at the throughput workload | reported | 85.9 mW (73.4 mW in the macros' models), an estimate since the macros' power is only what their models state | sign-off, route run 20 |
| Instances | about 50,000 | 59,203 placed, 52,143 synthesized cells | route run 20 |
| Utilization | 46 +/- 1% on the final database | 46.15% | own check, route run 20 |
| Outline | 1.3:1, fixed at RTL freeze | 216.864 x 166.860 um, 1.2997 | own check, route run 20 |
| M6 and M7 strap share | at most 25% of tracks | 23.7% and 23.9%, counting a track as taken where a minimum wire on it would break the spacing a strap's width asks | own check, route run 20 |
| Layer ceiling in the GDS | no shape above M7 | none | own check, route run 20 |
| SLVT share | at most 25% of cells | 2.09% (1,239 of 59,203) | own check, route run 20 |
| Scan | 16 chains, balanced; flush through every chain | 15 of 743 or 744 flops and 94 (AXI); flush passes on the routed netlist | own checks, route run 20 |
| Four-state reset check | no unknown control output | pass | own check, route run 20 |
| LEF abstract | M1 to M7, every port a pin | pass, 697 ports | own check, route run 20 |
| Hand-off views | each read back by another tool | pass; the models carry `s_axi_*` arcs on `core_clk` | `make views`, route run 20 |
| Full sign-off | SIGNOFF PASS | SIGNOFF PASS: 29 checks pass; not applicable: frozen, antenna, levels, faults, record | route run 20, ceacf7b |
| Release bars (`--release`) | SIGNOFF PASS, nothing open | not run on release 1.2; release 1.1: SIGNOFF PASS, 31 checks, route run 12 | route run 12, 318d3a6 (build inputs of 99865ff) |

## Building and testing

The test command is `make ci`. It runs the reference model's tests, the bench with coverage and mutants
through `signoff`, the four-state reset check, the flow through placement with the flow, floorplan and scan
checks, `signoff --early` on the placed block, and a scan flush through every chain, side by side where
they are independent. It ends with a line `ci: N passed, M failed`. On a clean clone of commit fc546d6, through `.ci/run`, it
took 503 s with nothing else running on the machine; synthesis and placement set its length.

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

`signoff/pending` is empty: nothing is open at the sign-off.

- Margins of release 1.2's own clock-tree figures are small: insertion 347.7 ps of 350, skew 77.2 ps of 80.
  The ECO stage's skew trim aims at 72 ps but stops at the slowest flavour: the earliest two registers,
  `u_arq.ingress_slot[0]` and `[1]`, sit behind a gate clone of two registers, which reaches RVT at
  270.4 ps. The tree stage's step for branch buffers reads the block's latest register before the
  divider's gate is hung again, so its 10 ps window can be set by the AXI branch; on route run 20's
  placement it moved one buffer.
- Bench parts and what they do not show: `word_cut`'s case with a second group that names the same flit
  slot can only end as a duplicate, so it passes on the RTL before the mends as well; `window_edge` asks
  only for some ACK after the duplicate, and ACKs come anyway as `next` moves; the 40-cycle ACK bound of
  `ack_turn` and the 16- and 12-cycle bounds of `decoder_busy` are margins around measured values, not
  specified figures; `decoder_busy`'s second group converges in one layer, not two. `nak_expiry` tries one
  traffic shape (clean groups, gaps lost whole, `eg_ready` held at 1, the group above the gaps 12 to 20
  cycles after the flit that moved `next`), checks only the first NAK of `next` against its expiry, and
  stops at the first double NAK without naming its case. Its case with the first beat 16 cycles after the
  flit passes on the RTL before the mend; the failing request sequence appears in the case at 12 cycles.
- Mutant survivors 25, 96 and 98 change no output (`runs/mutants_02.rst`, where 98 is numbered 97), nor
  does survivor 97, a store command let through while its own words still arrive, which cannot happen
  (`runs/mutants_03.rst`). Both are readings of the RTL, not proofs by a tool.
- DRC coverage: the deck judges 75 of the die's 374 windows a run, drawn by a seed. The thirteen further
  draws on release 1.1's GDS (`runs/drc_13.rst`) judged 267 distinct windows of that layout; on this
  release's GDS only the sign-off's own draw was run.
- The V1 guard covers router cuts beside a cell pin's V1; two router cuts diagonally within the deck's
  corner spacing of each other are not searched for, and the sign-off's draws have not shown one.
- The detailed router did not repeat itself between route runs 14 and 15, nor between route run 17 and
  route run 18's first build (routed setup 13.5 against 12.2 ps), whose inputs were equal, with other runs
  beside them on the machine.
- The sign-off counts fewer excepted endpoints than route run 09 did (1,776 on route runs 17 and 20 and
  1,772 on route run 11 against 3,216, with the same seven exceptions); which endpoints left them was not
  traced.
- Hold at FF is +3.9 ps on the macros' typical-only timing views, so the figure is an estimate; the input
  ports' hold at the fast corner alone ended at +4.7 ps in the ECO stage, under its 5 ps repair aim.
- Power: 85.9 mW at the throughput workload, 73.4 mW of it in the macros' models, which are typical-only
  abstracts; the figure is an estimate.
