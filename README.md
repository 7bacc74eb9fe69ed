# Upwind-FEC

Upwind-FEC is the per-lane LDPC decoder and hybrid-ARQ receiver of an optical memory-expansion link chip.
It checks every 2,304-bit codeword's syndrome and CRC at line rate, decodes the few that need it with a
layered offset min-sum decoder (64 check-node units), asks the far transmitter to resend what failed,
combines a resent copy with the stored one, and hands 256-byte flits out in order. It is built in ASAP7 at
900 MHz on a stack that ends at M7, with about 50,000 instances and 13 SRAM macros, and is signed off flat
as the level `upwind_fec`.

![Routed layout](doc/layout.png)

Routed block, route run 03 (flow of commit 43f5678, RTL of d3ee2fa): cell density in green, macros in grey
with their pin edge in yellow, M7 straps in red (VDD) and blue (VSS), signal pins in white. Drawn by
`flow/layout_picture.py` from the final database.

**Status: not signed off.** The RTL is frozen at commit d3ee2fa, and the outline is fixed at 216.86 x 166.86
um (36,185 um2). The whole sign-off (the `signoff` command on the full-size routed block in both modes at SS,
TT and FF, and the project's own final checks) has run once, on route run 03, which was built on the
provisional outline of 219.89 x 169.02 um and the first power grid. It ran by hand, with the commands of
`make signoff` and a run-time copy of the configuration, because the ECO stage was bypassed. Function, equivalence, layout, DRC and LVS
pass there, and so does functional setup at every corner. Hold misses by a few picoseconds, shift-mode
setup misses by 67 ps on the reset pin's path to the clock-gate enables, 112 slews on the gate clones'
test-enable nets are over, static drop fails with the first grid, the clock skew is 104 ps against 80, and
utilization is 44.6% against 46. The ECO stage that should have taken the last violations stopped. The second power grid passes static drop rebuilt on
the route run 01 database, and routed with no violation on the provisional outline (route run 04: setup
+55.3 ps and hold -4.9 ps extracted, not signed off). The frozen outline has been placed but not routed.

## Targets and results

Figures come from the runs named in the last column. Route run 03 is recorded in `runs/route_03.rst`, and
its sign-off figures in `runs/signoff.csv`; `runs/runs.csv` lists every run.

| Target | Limit | Measured | Run, commit |
|---|---|---|---|
| Throughput `line_gbps` | at least 53.125 Gb/s | 53.186 | sign-off bench, route run 03, 43f5678 |
| Bench, 12 runs | pass | pass | sign-off bench, route run 03 |
| Gate simulation (synthesized and final netlists, from random, all-ones starts) | pass | pass, 24 of 24 | sign-off, route run 03 |
| Coverage | 90% of lines and branches | pass | sign-off, route run 03; in CI since 5220cde |
| Mutants | 85% of 30, 70% of 20 in control | 28 of 30, 18 of 20 (survivors 21, 25, 96, 97) | sign-off, route run 03 |
| Equivalence (RTL and synthesized netlist against the final netlist) | pass | pass | sign-off, route run 03 |
| Structure, size, crossings, design | pass | pass (49,753 logic cells, 51,697 with buffers and ties) | sign-off, route run 03 |
| Setup, functional mode, SS/TT/FF, extracted | no negative slack | pass | sign-off, route run 03 |
| Hold, both modes | no negative slack | -4.4 ps (SS, 1 endpoint), -0.8 ps (TT), -1.1 ps (FF, 5 endpoints) | sign-off, route run 03 |
| Setup, shift mode | no negative slack | -67 ps at SS on 30 clock-gate enables from `core_rst_n` | sign-off, route run 03 |
| Slew | Liberty and SDC limits | 112 pins over at SS, worst 374 ps against 320 (gate clones' test enables) | sign-off, route run 03 |
| Clocks (clock-pin slew at TT, port skew) | 60 ps, 5% of the period | pass | sign-off, route run 03 |
| Insertion delay at SS | 350 ps, 420 ps behind the divider | 344.8 ps core, 297.8 ps AXI (extracted) | own check, route run 03 |
| Skew | 80 ps | 104.1 ps core (macros 44 to 63 ps early, one register on an H-tree tap), 12.1 ps AXI | own check, route run 03 |
| Static IR drop at SS | 2.5% per rail | 2.71% VDD, 5.68% VSS on route run 03 (first grid, 85.1 mW); 1.61% VDD, 1.74% VSS with the second grid rebuilt on route run 01 | sign-off, route run 03; 07871ee |
| Placement, grid, macros, routing, power, parasitics, corners, LVS | pass | pass | sign-off, route run 03 |
| DRC | pass | pass (75 of 374 windows, as the command draws them) | sign-off, route run 03 |
| Instances | about 50,000 | 56,700 routed, 49,753 synthesized logic cells | route run 03 |
| Utilization | 46 +/- 1% on the final database | 44.64% (provisional outline) | own check, route run 03 |
| Outline | 1.3:1, fixed at RTL freeze | 216.86 x 166.86 um die, 1.2997; placed at 43.9% before the tree | floorplan check, 63221e5 |
| M6 and M7 strap share | at most 25% of tracks | 22.2% and 22.4% (route run 03); 24.3% and 24.9% (second grid, frozen outline) | own check, route run 03; 63221e5 |
| Layer ceiling in the GDS | no shape above M7 | none | own check, route run 03 |
| SLVT share | at most 25% of cells | 0.58% (327 of 56,700) | own check, route run 03 |
| Scan | 16 chains, balanced; flush through every chain | 15 of 743 flops and 94 (AXI); flush passes on the routed netlist | own checks, route run 03 |
| Four-state reset check | no unknown control output | pass | own check, route run 03 |
| Full sign-off | SIGNOFF PASS | SIGNOFF FAIL: 25 checks pass; ir, slack and electrical fail. The pending list was written after the run, and every failed item stands in it now | route run 03 |

## Building and testing

The test command is `make ci`. It runs the reference model's tests, the bench with coverage and mutants
through `signoff`, the four-state reset check, the flow through placement with the flow, floorplan and scan
checks, `signoff --early` on the placed block, and a scan flush through every chain. It ends with a line
`ci: N passed, M failed`. On a clean clone it took about 25 minutes (commit 5220cde), most of it in
placement and the bench with mutants.

| Command | What it does |
|---|---|
| `make place` | Synthesis, floorplan, power grid and placement with scan, into `build/flow` |
| `make ci` | The landing checks above |
| `make model` | The Murphi protocol models (needs the `rumur` package; outside CI) |
| `make signoff` | Every stage to GDS, the whole sign-off run, and the own final checks (clock tree, SLVT, floorplan and grid, GDS layers, scan flush, four-state reset check) |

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
| `tests/cases/` | Generated case files that the bench reads |
| `constraints/` | SDC by clock and interface, modes `func` and `shift` |
| `flow/` | One Yosys or OpenROAD script for each stage |
| `scripts/` | The project's own checks |
| `signoff/` | Sign-off configuration, locked limits and feed points |
| `doc/` | Specification, interface, integration notes, design review |
| `runs/` | Table of runs and a record of each run that decided something |

## Open items

Every miss of route run 03 stands in `signoff/pending`, with the own checks' misses under keys of their own.

- Route and sign off the frozen outline with the second power grid. Route run 04 routed that grid cleanly
  on the provisional outline, and was stopped before the ECO stage.
- ECO stage: after 297 buffers its incremental detailed routing restarted from 786,051 violations and was
  stopped. The session that reads a routed database has no global routing, so the incremental global route
  seems to reroute every net. Until it works, the routed database goes to fill unchanged.
- Slew on the gate clones' test-enable nets (112 pins at SS): each clone joins its gate's buffered
  `scan_en` net, and no repair after routing ran.
- Shift-mode setup of -67 ps from `core_rst_n` to the decoder clone enables. The flow times a mode in which
  `test_mode` is 0, so the reset bypass of scan mode never reached repair.
- Skew: the macros' lead must come down from 40 to about 25 ps, and one register hung on an H-tree tap
  (fixed in 901d886, not yet routed).
- Hold misses of a few picoseconds at the scan inputs and drain registers, which the ECO stage would take.
- Mutant 21 (a message-magnitude bit of one check-node unit stuck at 0) survives: it shows only when that
  bit decides a drained bit's sign, which the bench's noisy groups reach rarely. Mutants 25, 96 and 97
  change no output.
- The block's own 15-bit wrap of `next` is not simulated (it needs 32,768 deliveries); the window compares
  across the wrap are.
