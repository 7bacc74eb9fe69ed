Route run 11: release 1.1, signed off on the seven-metal extraction
=====================================================================

This run is ``make signoff THREADS=8 SIGNOFF_ARGS="--record -j 12"`` from an empty build folder, in a clean
clone of commit 99865ff. Three changes stand between it and route run 09:

- The decoder's branch-clock enable is a register of the decoder's clock request and the core reset (route
  run 10 judged this change at routing, ``runs/route_10.rst``).
- A flit whose last word moves as a core reset begins is counted in ``next`` (design review, finding T1).
- The route and ECO stages, the clock-tree check, the views' SPEF and the sign-off's three corners all
  extract with the seven-metal rules of ``flow/tech.py`` (``runs/rcx_01.rst``). The sign-off's corner
  list names SS slow, TT typical and FF fast, each with ``rcx = "build/flow/tech/rcx_m7.rules"``, since
  ASAP7 has one rule set for every corner.

The whole command took 3 h 29 min (real time), beside other runs of 4 to 8 threads for most of it, and
ended with exit status 0.

Stages
------

The stages' own lines (``build/flow/logs``):

.. code-block:: text

   cts: after the tree setup WNS -3072.6 ps, TNS -1612637.8 ps, hold WNS -56.8 ps, cell area 8802 um2, 55914 instances
   cts: after design repair setup WNS 5.8 ps, TNS 0.0 ps, hold WNS -56.8 ps, cell area 8821 um2, 55995 instances
   cts: after repair setup WNS 8.9 ps, TNS 0.0 ps, hold WNS 3.3 ps, cell area 8973 um2, 58071 instances
   route: at global route setup WNS 13.8 ps, TNS 0.0 ps, hold WNS -12.2 ps, cell area 8973 um2, 58071 instances
   route: after repair at global route setup WNS 14.4 ps, TNS 0.0 ps, hold WNS -4.8 ps, cell area 9031 um2, 58828 instances
   route: 0 router violations
   route: routed setup WNS 42.0 ps, TNS 0.0 ps, hold WNS -6.0 ps, cell area 9031 um2, 58828 instances
   eco: first detailed routing: 0 router violations
   eco: routed setup WNS 48.1 ps, TNS 0.0 ps, hold WNS -11.6 ps, cell area 9031 um2, 58828 instances
   eco: 112 slew and 0 capacitance violations on extracted parasitics
   eco: round 1: 501 nets changed by the repair, 470 more cross the 256 changed cells
   eco: round 1: 1439 nets to reroute, every other signal net goes to the router with its wire
   eco: round 1: 0 router violations
   eco: after round 1 setup WNS 46.9 ps, TNS 0.0 ps, hold WNS 2.0 ps, cell area 9052 um2, 59069 instances
   eco: 0 slew and 0 capacitance violations after round 1
   finish: 100.000% of the row length covered by cells and fill

The ECO stage's first detailed routing went from 23,937 violations to 0 in nine iterations, and the
round's patch from 5,669 to 0 in seven. One repair round was enough, so the stage stopped there.

ECO setup loss
--------------

Route run 09 lost setup in its ECO stage, from +36.5 ps after the first detailed routing to +20.1 ps after
round 1 and +5.5 ps after round 2. ``runs/eco_loss_09.rst`` traces the last step to round 2's slew
repair: it put two buffers on the worst path (the core reset synchronizer to a decoder gate clone), whose
delay outweighed the clock gate's shorter setup time, and setup repair saw no violation to undo since the
slack stayed positive. The router's patch moved no other net. That path no longer exists here. The stage
now writes the worst setup path after each extraction (``build/flow/reports/eco_worst_*.txt``), so that a
change between rounds can be read off directly, and it still repairs setup whenever a round leaves a
negative slack. In this run, round 1 cost 1.2 ps of setup (48.1 to 46.9 ps) while it repaired 112 slews
and 11.6 ps of hold.

Sign-off
--------

The sign-off's own lines (notes shortened):

.. code-block:: text

   signoff 1.6d: upwind_fec (block, asap7)
   PASS  lock         2 of 2 items passed, 0 s
   PASS  rebuilt      1 of 1 items passed, 0 s
   PASS  size         2 of 2 items passed, 72 s
   PASS  structure    7 of 7 items passed, 83 s
   PASS  design       14 of 14 items passed, 185 s
   PASS  bench        15 of 15 items passed, 196 s
   PASS  coverage     3 of 3 items passed, 312 s
   PASS  crossings    4 of 4 items passed, 552 s
   PASS  placement    4 of 4 items passed, 593 s
   PASS  lvs          7 of 7 items passed, 703 s
   PASS  equiv        6 of 6 items passed, 781 s
   PASS  grid         7 of 7 items passed, 846 s
   PASS  electrical   13 of 13 items passed, 878 s
   PASS  parasitics   3 of 3 items passed, 884 s
   PASS  corners      14 of 14 items passed, 889 s
           note: SS takes the project's own build/flow/tech/rcx_m7.rules as given
           note: TT takes the project's own build/flow/tech/rcx_m7.rules as given
           note: FF takes the project's own build/flow/tech/rcx_m7.rules as given
           note: one set of RC rules serves the slow and the fast corner
   PASS  slack        36 of 36 items passed, 891 s
   PASS  rtl          6 of 6 items passed, 1127 s
   PASS  macros       11 of 11 items passed, 1226 s
   PASS  power        3 of 3 items passed, 1266 s
   PASS  gatesim      24 of 24 items passed, 1268 s
   PASS  exceptions   3 of 3 items passed, 1868 s
   PASS  constrained  19 of 19 items passed, 1869 s
   PASS  clocks       16 of 16 items passed, 1870 s
   PASS  sdc          20 of 20 items passed, 1872 s
   PASS  drc          3 of 3 items passed, 1910 s
           note: the deck ran on 75 of the die's 374 windows; --seed draws others
           note: 62038 markers lie in 14 rules that stock blocks break too, and are not judged
   PASS  mutants      2 of 2 items passed, 1938 s
   PASS  ir           2 of 2 items passed, 2010 s
   PASS  routing      7 of 7 items passed, 2172 s
   PASS  goals        3 of 3 items passed, 0 s
   SIGNOFF PASS upwind_fec: 29 passed; not applicable: frozen, antenna, levels, faults, record

The figures in ``report.json``:

.. list-table::
   :header-rows: 1

   * - Figure
     - Route run 09 (kit's rules)
     - Route run 11 (seven-metal rules)
   * - Setup at SS, TT, FF (func)
     - +5.5, +179.4, +257.0 ps
     - +40.2, +182.1, +254.1 ps
   * - Setup at SS (shift)
     - +8,514.1 ps
     - +8,560.6 ps
   * - Hold at FF, TT, SS (both modes)
     - +5.1, +12.2, +19.5 ps
     - +2.0, +14.4, +27.8 ps
   * - Skew, port skew, clock-pin slew at TT
     - 68.7, 24.5, 49.1 ps
     - 62.7, 24.2, 49.4 ps
   * - Static drop at SS
     - 1.92% (12.1 mV)
     - 1.84% (11.6 mV)
   * - Power at the workload (73.5 mW in the macros' models)
     - 85.9 mW
     - 86.1 mW
   * - Placed cells, cell area, utilization
     - 58,254, 8,872 um2, 45.94%
     - 59,069, 9,052 um2, 46.49%
   * - Wire length
     - 517,414 um
     - 524,651 um
   * - Coverage of lines and branches, mutants (all, control)
     - 99.0%, 97.9%, 96.7%, 90%
     - 99.4%, 98.3%, 96.7%, 90%
   * - Throughput of the bench's workload run
     - 53.186 Gb/s
     - 53.192 Gb/s

The worst setup path is now an input: ``eg_ready``, with its 560 ps input budget, into the enable of a
cloned flit-buffer gate (``runs/paths_11.rst``). The worst hold path ends at a decoder macro's write-data
pin at FF (+2.0 ps), a path through a macro whose timing view is typical only, so the sign-off notes it as
an estimate. Mutant survivors are 25, 96 and 97, as in ``runs/mutants_02.rst``. ``--record`` wrote the 14
figures to ``runs/signoff.csv``. The sign-off counts 1,772 excepted endpoints against route run 09's
3,216 with the same 7 exceptions; which endpoints left the exceptions was not traced.

Own final checks
----------------

From the same ``make signoff``:

.. code-block:: text

   PASS core_clk insertion: 332.1 ps at u_decoder.u_cnu_array.g_unit[15].u_cnu.sign_product$_DFF_P_/CLK (at most 350 ps, 11159 pins, extracted)
   PASS core_clk skew: 69.2 ps, from 262.9 ps at u_flitbuf.drain_word[0][6]$_DFF_P_/CLK (at most 80 ps)
   PASS axi_clk insertion: 294.5 ps at u_regs.u_axi_slave.write_word[4]$_DFF_P_/CLK (at most 420 ps, 94 pins, extracted)
   PASS axi_clk skew: 10.6 ps, from 284.0 ps at cfg_iter_limit[1]$_SDFFE_PP1P_/CLK (at most 80 ps)
   PASS SLVT share: 2.15% (1271 of 59069 cells; at most 25%)
   PASS outline: die 216.864 x 166.860 um, aspect 1.2997 (1.3 +/- 0.01)
   PASS utilization: 46.49% (cells 9152 um2, macros 6164 um2, core 32945 um2; 46 +/- 1%)
   PASS M6 straps: 24.3% of 2472 tracks over the core (at most 25%)
   PASS M7 straps: 24.9% of 3253 tracks over the core (at most 25%)
   PASS layer ceiling: no shape above M7 (9 layers checked)
   PASS scan balance: 15 core chains of 743 to 744 flops (at most 1 apart)
   scan_flush: PASS (build/flow/8_final.odb)
   XCHECK PASS: 986 cycles checked, 43 reads, no unknown control output
   PASS abstract: upwind_fec 216.864 x 166.86 um, 695 signal pins and VDD, VSS match the 697 ports of upwind_fec_physical.v, pins and obstructions on M1, M2, M3, M4, M5, M6, M7 only
   PASS final checks: check-clock-tree check-slvt check-floorplan-final check-gds-layers check-scan-final xcheck check-abstract

On the seven-metal rules the clock tree has 10.8 ps of skew margin (69.2 of 80 ps) and 17.9 ps of
insertion margin (332.1 of 350 ps), against route run 09's 4.4 and 16.3 ps on the kit's rules.

Hand-off views
--------------

``make views`` read back every view (``PASS views: every view read back``; 697 ports in the abstract; M6
912 of 2,607 and M7 2,215 of 3,389 tracks free across the block). The views' own timing of the netlist and
SPEF, without the sign-off's derates and port drivers: func at SS setup +50.6 ps and hold +16.2 ps, at TT
+191.6 and +7.4 ps, at FF +260.6 and +1.1 ps; shift at SS +8,572.9 and +16.2 ps, at FF +8,770.6 and
+1.1 ps. The shift reading now follows the functional one, since the shift SDC leaves the clock gates' SE
pins undecided (integration notes, section Views).

Release bars and the machine
----------------------------

``signoff run signoff/upwind_fec.toml --release -j 12`` was started on this build and had reached the
``sdc`` group when the machine that held the build folder was shut down. It did not finish, and the build
folder went with the machine, so this run has no release verdict. Route run 12 repeats the whole command on
another machine of the same kind (``runs/route_12.rst``).

Other DRC windows
-----------------

The sign-off's draw and six more, ``signoff run signoff/upwind_fec.toml --only drc --seed N`` each with
its own ``--out`` for seeds 88, 67, 97, 105, 95 and 55, passed on this GDS. The seeds were chosen from a
list of draws, read off the window files that the command writes before the deck starts, for the most
windows not judged yet. Together the seven draws judged 243 distinct windows of 374, counted then from the window files' extents (route run 12 counts with ``scripts/drc_windows.py``). Draws of seeds 117,
56 and 116 were running when the machine stopped and have no result. The other 131 windows were not run on
this GDS. Windows that lie mostly over macros turn up in one to five places of a draw, and the 121 seeds
read off that way reached about 330 of the 374 windows, so the tool's draws alone cannot bring every
window into a run in the time that one release has.

Files: SHA-256 of ``8_final.gds`` ``bcca371f3cd90700`` (the first 16 hex digits; the full sum was lost with the build folder).
