Route run 17: release 1.2's layout, not signed off (one DRC marker, clock insertion 1.9 ps over)
===============================================================================================

The run began as ``make signoff THREADS=8 SIGNOFF_ARGS="--record -j 12"`` from an empty build folder in a
clean clone of commit 0595b39, and was stopped by hand in the ECO stage's first detailed routing, when
route run 14's ECO showed that the first form of the V1 guard would stop the stage. The clone was then
brought to commit 0d2a1f2, which changes only ``flow/eco.tcl`` among the build inputs, and the same
command was run again in the same build folder: every stage up to routing was up to date by its stamp,
and the ECO stage and all after it ran again (58 min 43 s, exit status 2). So synthesis to routing come
from an empty build folder at 0595b39, and the ECO stage to the sign-off from 0d2a1f2. No run from an
empty build folder at 0d2a1f2 itself was made.

Its build inputs differ from route run 11 by the RTL mends of four receive-path faults (a8ba960), the
thinner M6 and M7 strap plan (bc292de) and the ECO stage's port hold step and V1 guard (13ba8ab,
0595b39, 0d2a1f2).

Stages
------

.. code-block:: text

   cts: after repair setup WNS 33.4 ps, TNS 0.0 ps, hold WNS 1.9 ps, cell area 9015 um2, 58551 instances
   route: after repair at global route setup WNS 12.6 ps, TNS 0.0 ps, hold WNS -1.5 ps, cell area 9041 um2, 58879 instances
   route: 0 router violations
   route: routed setup WNS 13.5 ps, TNS 0.0 ps, hold WNS -3.1 ps, cell area 9041 um2, 58879 instances
   eco: first detailed routing: 0 router violations
   eco: via guard: V1 cut of clkfeed_4_net at (110.268, 133.020) um
   eco: routed input ports' hold at the fast corner alone: worst -1.0 ps at scan_in[14]
   eco: round 1: 26 buffers at input ports
   eco: round 1: 1425 nets to reroute, every other signal net goes to the router with its wire
   eco: round 1: 0 router violations
   eco: after round 1 setup WNS 13.5 ps, TNS 0.0 ps, hold WNS 2.1 ps, cell area 9061 um2, 59130 instances
   eco: after round 1 input ports' hold at the fast corner alone: worst 5.2 ps at dsp_llr[49]
   eco: via guard: V1 cut of clkfeed_4_net at (110.268, 133.020) um
   eco: via guard: 1 nets keep a V1 cut beside a pin's V1, left to the sign-off's deck
   finish: 100.000% of the row length covered by cells and fill

Every stage line up to the ECO stage's first extraction equals route run 14's. Global routing had no
overflow. The rerouted ``clkfeed_4_net`` came back with its VIA12 at the same place, beside the V1
obstruction's box: the obstruction was put in after the session's first detailed routing, and the likely
cause is that the router's pin access for the clock gate's CLK pin was made before it and kept.

Sign-off
--------

.. code-block:: text

   PASS  bench        15 of 15 items passed, 103 s
   PASS  design       14 of 14 items passed, 105 s
   PASS  coverage     3 of 3 items passed, 157 s
   PASS  lvs          7 of 7 items passed, 251 s
   PASS  slack        36 of 36 items passed, 278 s
   PASS  power        3 of 3 items passed, 490 s
   PASS  gatesim      24 of 24 items passed, 614 s
   FAIL  drc          3 of 4 items passed, 678 s
           fail rule/V1.S.2: 1 of 'Min. corner-to-corner spacing between two V1 instances—both with a 5 nm M2 end-cap : 23nm' at (110.27, 133.01) in upwind_fec; stock blocks have none
           note: the deck ran on 75 of the die's 374 windows; --seed draws others
   PASS  ir           2 of 2 items passed, 715 s
   PASS  mutants      2 of 2 items passed, 748 s
   PASS  routing      7 of 7 items passed, 774 s
   SIGNOFF FAIL upwind_fec (not signed off): 28 passed; failed: drc; not applicable: frozen, antenna, levels, faults, record

Every other group passed as well (lock, rebuilt, size, structure, parasitics, electrical, corners,
crossings, placement, equiv, grid, rtl, macros, exceptions, constrained, clocks, sdc, goals). The one DRC
marker is the VIA12 named above. ``signoff/pending`` now lists it, so that a sign-off of this layout reads
OPEN, not PASS, until it is mended.

.. list-table:: Figures in ``report.json``
   :header-rows: 1

   * - Figure
     - Route run 11 (release 1.1)
     - Route run 17
   * - Setup at SS, TT, FF (func)
     - +40.2, +182.1, +254.1 ps
     - +13.5, +199.1, +272.3 ps
   * - Setup at SS (shift)
     - +8,560.6 ps
     - +8,557.7 ps
   * - Hold at FF, TT, SS (both modes)
     - +2.0, +14.4, +27.8 ps
     - +2.1, +12.8, +25.4 ps
   * - Skew, port skew, clock-pin slew at TT
     - 62.7, 24.2, 49.4 ps
     - 72.4, 23.9, 49.9 ps
   * - Static drop at SS, worst rail
     - 1.84% (11.6 mV)
     - 2.16% (13.6 mV, VDD at clkmacro_0); VSS 1.74% (11.0 mV)
   * - Power at the workload (macros' models)
     - 86.1 mW (73.5)
     - 86.0 mW (73.4)
   * - Placed cells, cell area, utilization
     - 59,069, 9,052 um2, 46.49%
     - 59,130, 9,061 um2, 46.52%
   * - Wire length
     - 524,651 um
     - 522,737 um
   * - Coverage of lines and branches, mutants (all, control)
     - 99.4%, 98.3%, 96.7%, 90%
     - 98.8%, 97.7%, 96.7%, 85%
   * - Throughput of the bench's workload run
     - 53.192 Gb/s
     - 53.192 Gb/s

The worst setup path runs from the decoder's branch-clock request register through the enable tree to a
cloned decoder clock gate (``runs/paths_17.rst``); the worst hold path ends at the flit buffer macro's
write-data pin at FF. The static drop rose from 1.84% to 2.16% on the thinner grid, within the 2.5%
limit; before the run, an estimate on the placed block had put it at 1.93% to 2.20%. Mutant survivors
are 25, 96, 97 and 98 (``runs/mutants_03.rst``). ``--record`` wrote the 14 figures to
``runs/signoff.csv``.

Own final checks
----------------

.. code-block:: text

   FAIL core_clk insertion: 351.9 ps at u_decoder.u_cnu_array.g_unit[63].u_cnu.sign_product$_DFF_P_/CLK (at most 350 ps, 11163 pins, extracted)
   PASS core_clk skew: 79.9 ps, from 272.0 ps at u_arq.u_request.blocked_rot[23]$_DFF_P_/CLK (at most 80 ps)
   PASS axi_clk insertion: 303.2 ps at s_axi_rdata[25]$_DFF_P_/CLK (at most 420 ps, 94 pins, extracted)
   PASS axi_clk skew: 14.6 ps, from 288.6 ps at cfg_iter_limit[1]$_SDFFE_PP1P_/CLK (at most 80 ps)
   PASS SLVT share: 2.24% (1322 of 59130 cells; at most 25%)
   PASS utilization: 46.52% (cells 9161 um2, macros 6164 um2, core 32945 um2; 46 +/- 1%)
   PASS M6 straps: 23.7% of 2472 tracks over the core (at most 25%)
   PASS M7 straps: 23.9% of 3253 tracks over the core (at most 25%)
   PASS content: 666013 shapes in build/flow/8_final.gds
   scan_flush: PASS (build/flow/8_final.odb)
   XCHECK PASS: 986 cycles checked, 43 reads, no unknown control output
   PASS abstract: upwind_fec 216.864 x 166.86 um, 695 signal pins and VDD, VSS match the 697 ports of upwind_fec_physical.v, pins and obstructions on M1, M2, M3, M4, M5, M6, M7 only
   FAIL final checks: check-clock-tree

The core clock's insertion at SS is 1.9 ps over the specification's 350 ps, at the far corner of the
check-node array, and its skew is 0.1 ps under the 80 ps limit, against route run 11's 332.1 and 69.2 ps
with the same clock-tree flow. The cause was not traced in this run. The hand-off views were written and
read back (``PASS views: every view read back``); the abstract leaves 939 of 2,607 M6 tracks (36.0%) and
2,308 of 3,389 M7 tracks (68.1%) free across the block. The views' own timing of the netlist and SPEF
without port drivers reads func setup +13.5 ps and hold +14.0 ps at SS, and hold -2.2 ps at FF, where an
ideal edge at an input pin is faster than the sign-off's budget driver.

Open
----

- The V1.S.2 marker. A mend that fits the finding is to find such cuts on the route stage's database and
  put the V1 obstructions in before the ECO stage's first detailed routing, so that the router's pin access
  sees them; it was not run. A trial on a copy of the final database outside the build, rerouting the
  net in a fresh session with the obstruction in place, stopped in detailed routing with DRT-1231 (a pin
  without an access point).
- The core clock's insertion, 351.9 ps against 350 ps.
