Route run 09: the ECO stage with the router's wires kept, and the sign-off
=========================================================================

Route run 08's third attempt routed and repaired in one session and ended with 0 router violations, but
its last extraction left every wire of the database in extraction's order, without the router's patches.
The sign-off then failed on the wires alone (``runs/route_08.rst``). Commit 00e3f58 copies each wire into
the net's global wire before every extraction of the ECO stage and puts it back once the parasitics are
read. This run is that stage, then fill, the GDS, the hand-off views and the whole sign-off.

Probe of the copy and restore
-----------------------------

Before the stage reached its first extraction, a probe session on 2 threads read the route stage's
``6_route.odb``, wrote its DEF, copied every wire, extracted with the kit's rules, wrote the DEF again,
restored every wire and wrote a third DEF. The extracted DEF differed from the first (33.8 MB against 66.9
MB, the router's patches and short stubs gone); the restored DEF was byte for byte the first. The probe
was a scratch script outside the repository and is not kept.

The stage
---------

``make views THREADS=8`` ran in the build folder of route run 08, whose earlier stages were up to date
by their content stamps (SHA-256 of ``1_synth.v`` 081b7139..., ``5_cts.odb`` d5bc1547..., ``6_route.odb``
cb9b4b55..., as in route run 08's reproduction from a clean clone). Only the ECO stage and what follows it
ran, with the files of commit 00e3f58. The stage's own lines, from ``build/flow/logs/7_eco.log``:

.. code-block:: text

   [INFO DRT-0199]   Number of violations = 22758.     (then 5732, 5103, 745, 156, 39, 0)
   eco: first detailed routing: 0 router violations
   eco: first detailed routing done at 2592 s
   eco: routed setup WNS 36.5 ps, TNS 0.0 ps, hold WNS -4.0 ps, cell area 8849 um2, 57962 instances
   eco: 39 slew and 0 capacitance violations on extracted parasitics
   eco: round 1: 583 nets changed by the repair, 501 more cross the 295 changed cells
   eco: round 1: 1564 nets to reroute, every other signal net keeps its wire
   [INFO DRT-0199]   Number of violations = 4403.     (then 358, 198, 22, 0)
   eco: round 1: 0 router violations
   eco: after round 1 setup WNS 20.1 ps, TNS 0.0 ps, hold WNS 4.9 ps, cell area 8872 um2, 58248 instances
   eco: 6 slew and 0 capacitance violations after round 1
   eco: round 2: 12 nets changed by the repair, 15 more cross the 6 changed cells
   eco: round 2: 39 nets to reroute, every other signal net keeps its wire
   [INFO DRT-0199]   Number of violations = 294.      (then 1, 5, 0)
   eco: round 2: 0 router violations
   eco: after the ECO setup WNS 5.5 ps, TNS 0.0 ps, hold WNS 5.1 ps, cell area 8872 um2, 58254 instances
   eco: 0 slew and 0 capacitance violations after the ECO

Every figure is route run 08's third attempt again; the stage took 5,621 s to its last routing. The
restored wires did not change the router's course: the router of this session reads the block's wires
again at each patch (pin access over the whole block, whole-block iterations), and found the same counts
in the same order. The net ``_04619_``, whose wire end was cut in route run 08's GDS, leaves the stage in
the router's form (``8_final.def``)::

   NEW M2 ( 142500 12303 ) ( 143073 * )
   NEW M2 ( 142497 12303 0 ) ( 142500 * )

The timing paths in ``runs/paths_09.rst`` are line for line those of route run 08, and the layout picture
drawn from this run's final database is byte for byte route run 08's.

Hand-off views
--------------

``make views`` wrote and read back every view (``PASS views: every view read back``; the abstract with 697
ports; M6 935 of 2,607 and M7 2,202 of 3,389 tracks free across the block). The views' own timing of the
netlist and SPEF, without the sign-off's derates and port drivers, read: func at SS setup +5.5 ps and hold
+10.6 ps, at TT +190.7 and +4.7 ps, at FF +262.8 and -0.3 ps; shift at SS setup +8,520.8 ps and hold
-67.1 ps. The sign-off below reads hold +5.1 ps at FF and +19.5 ps in shift at SS. The views' two hold
readings were not traced to their paths.

Sign-off
--------

``make signoff SIGNOFF_ARGS="--record -j 12"`` ran with the files of commit b9aafcd (the pending list
empty). Every stage was up to date, so the feed points, the sign-off and the own final checks ran. The
sign-off's own lines (notes shortened):

.. code-block:: text

   signoff 1.6d: upwind_fec (block, asap7)
   PASS  lock         2 of 2 items passed, 0 s
   PASS  rebuilt      1 of 1 items passed, 0 s
   PASS  size         2 of 2 items passed, 51 s
   PASS  structure    7 of 7 items passed, 67 s
   PASS  design       14 of 14 items passed, 135 s
   PASS  bench        15 of 15 items passed, 139 s
   PASS  coverage     3 of 3 items passed, 219 s
   PASS  placement    4 of 4 items passed, 249 s
   PASS  equiv        6 of 6 items passed, 367 s
   PASS  grid         7 of 7 items passed, 368 s
   PASS  electrical   13 of 13 items passed, 388 s
   PASS  parasitics   3 of 3 items passed, 390 s
   PASS  corners      11 of 11 items passed, 392 s
   PASS  slack        36 of 36 items passed, 394 s
   PASS  crossings    4 of 4 items passed, 420 s
   PASS  lvs          7 of 7 items passed, 446 s
   PASS  power        3 of 3 items passed, 536 s
   PASS  macros       11 of 11 items passed, 597 s
   PASS  rtl          6 of 6 items passed, 649 s
   PASS  gatesim      24 of 24 items passed, 710 s
   PASS  exceptions   3 of 3 items passed, 949 s
   PASS  constrained  19 of 19 items passed, 950 s
   PASS  clocks       16 of 16 items passed, 950 s
   PASS  sdc          20 of 20 items passed, 952 s
   PASS  ir           2 of 2 items passed, 1096 s
   PASS  drc          3 of 3 items passed, 1152 s
           note: the deck ran on 75 of the die's 374 windows; --seed draws others
           note: 63107 markers lie in 14 rules that stock blocks break too, and are not judged
   PASS  mutants      2 of 2 items passed, 1161 s
   PASS  routing      7 of 7 items passed, 1429 s
   PASS  goals        3 of 3 items passed, 0 s
   SIGNOFF PASS upwind_fec: 29 passed; not applicable: frozen, antenna, levels, faults, record

The figures in ``report.json``: setup +5.5 ps at SS, +179.4 ps at TT, +257.0 ps at FF (func), +8,514.1 ps
at SS (shift); hold +5.1 ps at FF, +12.2 ps at TT, +19.5 ps at SS in both modes; 0 DRC violations, 0
router violations; static drop 1.92% (12.1 mV); power 85.9 mW (73.5 mW of it in the macros' models);
clock-pin slew 49.1 ps, port skew 24.5 ps, skew 68.7 ps; 58,254 placed cells; wire length 517,414 um;
throughput 53.186 Gb/s. ``--record`` wrote the same 14 figures to ``runs/signoff.csv`` as route run 08's
sign-off, so the file did not change. The DRC deck judged 75 of the die's 374 windows, the sign-off's
default draw; other windows were not run.

The own final checks ran from the same ``make signoff`` and passed:

.. code-block:: text

   PASS core_clk insertion: 333.7 ps at u_decoder.u_cnu_array.g_unit[51].u_cnu.sign_product$_DFF_P_/CLK (at most 350 ps, 11158 pins, extracted)
   PASS core_clk skew: 75.6 ps, from 258.1 ps at u_decoder.u_check_memory.next_sign[57]$_DFF_P_/CLK (at most 80 ps)
   PASS axi_clk insertion: 288.7 ps at s_axi_rdata[16]$_DFF_P_/CLK (at most 420 ps, 94 pins, extracted)
   PASS axi_clk skew: 12.7 ps, from 276.0 ps at cfg_iter_limit[1]$_SDFFE_PP1P_/CLK (at most 80 ps)
   PASS SLVT share: 2.25% (1309 of 58254 cells; at most 25%)
   PASS outline: die 216.864 x 166.860 um, aspect 1.2997 (1.3 +/- 0.01)
   PASS utilization: 45.94% (cells 8973 um2, macros 6164 um2, core 32945 um2; 46 +/- 1%)
   PASS M6 straps: 24.3% of 2472 tracks over the core (at most 25%)
   PASS M7 straps: 24.9% of 3253 tracks over the core (at most 25%)
   PASS layer ceiling: no shape above M7 (9 layers checked)
   PASS abstract: upwind_fec 216.864 x 166.86 um, 695 signal pins and VDD, VSS match the 697 ports of upwind_fec_physical.v, pins and obstructions on M1, M2, M3, M4, M5, M6, M7 only
   PASS final checks: check-clock-tree check-slvt check-floorplan-final check-gds-layers check-scan-final xcheck check-abstract

``make signoff`` ended with exit status 0.

Release run
-----------

``signoff run signoff/upwind_fec.toml --release -j 12 --out build/signoff_release`` then ran on the same
build and files. Its own closing lines:

.. code-block:: text

   PASS  routing      7 of 7 items passed, 1315 s
   N/A   levels       no macro is a hardened block with a gds and no netlist
   PASS  goals        3 of 3 items passed, 0 s
   PASS  faults       8 of 8 items passed, 228 s
           note: the project is over 3 GB, so its copies lack 114 built files of over 1 MB; a fault's needs = [paths] adds some
   PASS  record       16 of 16 items passed, 0 s
   SIGNOFF PASS upwind_fec: 31 passed; not applicable: frozen, antenna, levels

Every other group passed as in the run above, with the same figures. The eight planted faults of the
own final checks (clock tree on RVT cells, SLVT overuse, extra M7 straps, an M8 shape in the GDS, a cut
scan enable, an unreset ARQ peer flop, shifted feed points, an M8 obstruction in the abstract) were each
caught by their check.

Other DRC windows
-----------------

The DRC deck judges 75 of the die's 374 windows, drawn by a seed. ``signoff run signoff/upwind_fec.toml
--only drc --seed N -j 4`` ran with seeds 2 to 9 on the same GDS, three at a time, each into its own
folder. Every draw passed:

.. code-block:: text

   PASS  drc          3 of 3 items passed, 1439 s     (seed 2; 70182 markers in the rules that stock blocks break too)
   PASS  drc          3 of 3 items passed, 1457 s     (seed 3; 67149)
   PASS  drc          3 of 3 items passed, 1597 s     (seed 4; 67650)
   PASS  drc          3 of 3 items passed, 1576 s     (seed 5; 62298)
   PASS  drc          3 of 3 items passed, 1428 s     (seed 6; 71739)
   PASS  drc          3 of 3 items passed, 1590 s     (seed 7; 56989)
   PASS  drc          3 of 3 items passed, 1582 s     (seed 8; 64874)
   PASS  drc          3 of 3 items passed, 1600 s     (seed 9; 60176)

The draws share windows. Compared by the content of their window files, with the GDS time stamps set to
zero, the sign-off's draw and these eight hold 231 distinct windows of 374. The other 143 windows were
not run.

What was not run
----------------

The sign-off ran in a build folder whose stages up to detailed routing were built from an empty folder in
route run 08 (attempt 2) and were then up to date by their content stamps; ``make signoff`` was not run
from an empty build folder on this commit, which takes about four hours. Route run 08 showed that those
stages rebuild to identical files on 8 threads from a clean clone.

Files: SHA-256 of ``7_eco.odb`` 2ce36eba1e9fc8b4..., of ``8_final.gds`` b3f18fb3d8dc0008....
