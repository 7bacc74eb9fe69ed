Route run 08: the ECO stage on the frozen outline
=================================================

Route run 06 went to fill without the ECO stage, so its hold miss at FF and its slews stood at sign-off.
This record follows the ECO stage from route run 06's routed database to the final database, over six
runs. Each started from the same routed database, which the flow rebuilds exactly on 8 threads.

Reproduction of the routed database
-----------------------------------

A clean clone of commit a0e660e, with the build folder empty, ran ``make signoff THREADS=8``. Synthesis,
the tree and detailed routing gave files identical to route run 06's (SHA-256 of ``1_synth.v`` 081b7139...,
``5_cts.odb`` d5bc1547..., ``6_route.odb`` cb9b4b55...): placement WNS +84.6 ps in 456 s, setup +5.4 ps and
hold +4.1 ps after the tree, detailed routing 3,729 s, and setup +34.4 ps, hold -4.0 ps once extracted at
each corner. The run was stopped before its ECO stage, which attempt 1 below had already run on the same
database. The flow is therefore repeatable from the committed files, and every later attempt restarts at
the ECO stage.

Attempt 1: one detailed routing (commit a0e660e)
-------------------------------------------------

The stage (``make views`` on 8 threads) extracted with the kit's rules at each corner, repaired with a 20%
slew and 10% capacitance margin, and rerouted the changed nets:

.. code-block:: text

   routed, kit rules: setup +36.5 ps, hold -4.0 ps, 39 slew violations
   [INFO RSZ-0034] Found 44 slew violations.
   [INFO RSZ-0038] Inserted 51 buffers in 37 nets.
   [INFO RSZ-0039] Resized 9 instances.
   [INFO RSZ-0046] Found 212 endpoints with hold violations.
   [INFO RSZ-0032] Inserted 235 hold buffers.
   [INFO RSZ-0098] No setup violations found
   eco: 583 nets changed by the repair, 501 more over the 295 changed cells
   [INFO GRT-0014] Routed nets: 509
   eco: 1084 nets to reroute
   [INFO DRT-0199]   Number of violations = 4978.
   [INFO DRT-0199]   Number of violations = 300.
   [INFO DRT-0199]   Number of violations = 129.
   [INFO DRT-0199]   Number of violations = 17.
   [INFO DRT-0199]   Number of violations = 11.
   [INFO DRT-0199]   Number of violations = 11.
   [INFO DRT-0199]   Number of violations = 4.
   (4 for the next 14 iterations, to the limit of 20)

The stage took 2,426 s, 28 minutes of it in detailed routing, and stopped with an error. The four
violations left were corner spacing on M2, each between a rerouted net and a kept one (``_28377_`` and
``net7555``, ``net2683`` and ``_29998_``, ``net2766`` and ``_28317_``, ``_27220_`` and ``net7557``). At the
time the cause was taken to be that the router cannot move a kept net, which has no guide; attempt 2
below showed that rerouting both nets does not clear these markers. These lines were read
from the stage's log before the next run overwrote it; the log itself was lost with the build folder.

Trial: rerouting both nets of each violation
--------------------------------------------

A driver script on the failed database (6 threads) gave both nets of each violation back their wires'
freedom. In a fresh session the incremental global router routed none of the kept nets, whose guides the
stage had cleared, so the trial gave them back the route stage's guides from ``6_route.odb``. With the
named nets alone the conflict moved to a third net; with every signal net that has metal on the same layer
within 0.3 um of a violation (46 nets for the four), detailed routing went 214, 24, 13, 3, 3, 1, 1, 1, 1:
one M2 short between ``_28541_`` and ``_29998_`` was left after 12.6 minutes of pin access and nine
iterations.

Fix (commit 7fcad0b)
--------------------

``flow/eco_route.tcl`` keeps the guides that the stage clears aside, and gives them back to any net whose
wire it destroys. The first detailed routing stops after ten iterations; if violations are left, up to two
more passes destroy the wires of the nets they name and of their neighbours within 0.3 um on the same layer,
and route those nets again with their kept guides. The stage fails, and writes ``7_eco_failed.odb``, if any
violation is still left. The list of neighbour nets is parsed from the router's report, and the parser fails
on a report whose boxes and violations do not match (seen to fail on a report with one box line removed).
The stage runs on 14 threads of its own (``ECO_THREADS``).

Attempt 2: cleanup passes (commit 7fcad0b, with 90efa6c)
--------------------------------------------------------

The flow was rebuilt on a new machine from an empty build folder (``make views``, 8 threads up to routing):
``1_synth.v``, ``5_cts.odb`` and ``6_route.odb`` came out identical to the reproduction above again (detailed
routing 22,758, 5,732, 5,103, 745, 156, 39, 0 violations; 2,707 s for the route stage). Before the ECO stage began,
commit 90efa6c widened the second cleanup pass to neighbours within 1 um and added a last resort that
reroutes every net with its kept guides. The ECO stage ran on 14 threads; its repair matched attempt 1 line
for line (44 slews, 51 buffers in 37 nets, 9 resized, 212 hold endpoints, 235 hold buffers, 1,084 nets to
reroute).

.. code-block:: text

   eco: round 1: 4 router violations                    (first routing, 10 iterations, 997 s into the stage)
   eco: round 1: pass 1 reroutes the 46 nets of 4 violations
   eco: round 1: pass 1: 5 router violations             (1,767 s)
   eco: round 1: pass 2 reroutes the 216 nets of 5 violations
   [INFO DRT-0199]   Number of violations = 2716.
   ... 479, 406, 99, 39, 30, 30, ... 15
   eco: round 1: pass 2: 15 router violations            (2,725 s)
   eco: round 1: 15 violations left by the patch; every net is rerouted

The four corner-spacing pairs of attempt 1 came back in both passes at exactly the same boxes, although
both nets of each pair, and in pass 2 every signal net within 1 um, had been rerouted. A probe of the
repaired database before routing (the stage's repair alone, written out on one thread) found each box inside
one cell, between two of its input pins' access on M2: ``_65148_`` (AO221x1, A1 and C), ``_63160_``
(AO221x1, A1 and C), ``_63074_`` (AO22x1, B1 and B2), ``_65325_`` (AO22x1, B1 and B2) and ``_61957_``
(AO221x1, A1 and A2). None of these cells moved or changed, and only ``_65325_`` has a new cell beside it
(the slew buffer ``wire7571``). The same cells routed clean in the route stage. So the conflict sits at the
pins' access, which the router computes again in each session (4,051 pins, 364 unique patterns), and a
patch around kept wires does not clear it.


Once the passes had failed, the last resort destroyed the wire of every signal and clock net (59,582 nets)
and routed them all again with their guides, the route stage's for kept nets and the incremental global
route's for changed ones: 23,257, 5,551, 5,168, 728, 135, 43, 23, 16, 16, then 15 for fourteen more
iterations, until the router stopped at its 23rd. The 15 were the same eight corner-spacing boxes (the four
above and four more), one end-of-line spacing and six end-of-line keep-out markers, all on M2. The stage
wrote ``7_eco_failed.odb`` and stopped with an error after 4,505 s.

A control run on 6 threads read the unchanged ``6_route.odb`` in a fresh session, destroyed every wire and
routed all nets again with the route stage's guides: 22,758 violations in the first iteration, as in the
route stage, and 0 at the end. A fresh session on a routed database is therefore not enough to cause the
markers; they came with the repair's changes, and stood through every reroute that a fresh session made.

Attempt 3: routing and repair in one session (commit f01e1c7)
--------------------------------------------------------------

Route run 07 had repaired in the session that had just routed the block, and its second routing had
converged in four iterations. The ECO stage now does the same: it reads the route stage's database before
detailed routing (``6_grt.odb``), routes it in detail with the route stage's settings, extracts, repairs,
and reroutes the changed nets in the same session, in up to three rounds. It ran on 8 threads
(``ECO_THREADS``), from the routed database of attempt 2's build, in a separate build folder that was then
made the main one; every earlier stage kept its file.

.. code-block:: text

   [INFO DRT-0199]   Number of violations = 22758.     (then 5732, 5103, 745, 156, 39, 0, as the route stage)
   eco: first detailed routing: 0 router violations
   eco: first detailed routing done at 2625 s
   eco: routed setup WNS 36.5 ps, TNS 0.0 ps, hold WNS -4.0 ps, cell area 8849 um2, 57962 instances
   eco: 39 slew and 0 capacitance violations on extracted parasitics
   (repair as in attempts 1 and 2: 44 slews, 51 buffers in 37 nets, 9 resized, 235 hold buffers)
   eco: round 1: 583 nets changed by the repair, 501 more cross the 295 changed cells
   eco: round 1: 1564 nets to reroute, every other signal net keeps its wire
   [INFO DRT-0199]   Number of violations = 4403.
   [INFO DRT-0199]   Number of violations = 358.
   [INFO DRT-0199]   Number of violations = 198.
   [INFO DRT-0199]   Number of violations = 22.
   [INFO DRT-0199]   Number of violations = 0.
   eco: round 1: 0 router violations
   eco: after round 1 setup WNS 20.1 ps, TNS 0.0 ps, hold WNS 4.9 ps, cell area 8872 um2, 58248 instances
   eco: 6 slew and 0 capacitance violations after round 1
   [INFO RSZ-0034] Found 3 slew violations.
   [INFO RSZ-0038] Inserted 3 buffers in 3 nets.
   [INFO RSZ-0046] Found 3 endpoints with hold violations.
   [INFO RSZ-0032] Inserted 3 hold buffers.
   eco: round 2: 12 nets changed by the repair, 15 more cross the 6 changed cells
   eco: round 2: 39 nets to reroute, every other signal net keeps its wire
   [INFO DRT-0199]   Number of violations = 294.
   [INFO DRT-0199]   Number of violations = 1.
   [INFO DRT-0199]   Number of violations = 5.
   [INFO DRT-0199]   Number of violations = 0.
   eco: round 2: 0 router violations
   eco: after round 2 setup WNS 5.5 ps, TNS 0.0 ps, hold WNS 5.1 ps, cell area 8872 um2, 58254 instances
   eco: 0 slew and 0 capacitance violations after round 2

The stage took 5,477 s: 37 minutes for the first routing, 22 and 20 minutes for the two patches, each of
which starts with pin access over the whole block and whole-block iterations. Hold went from -4.0 to +5.1
ps and the slews from 39 to none, with 0 router violations. Setup fell from +36.5 to +20.1 ps in round 1 and
to +5.5 ps in round 2, although round 2 changed only 39 nets. The patch's iterations work on whole tiles
(its first iterations took five to six minutes each), which may move other wires too; the worst path was
not compared between the rounds, so this is not shown. The sign-off's figures below are those of the final
database.

Sign-off of attempt 3
---------------------

The final database went through fill, the GDS and the hand-off views (``make views``), and then ``make
signoff SIGNOFF_ARGS="--record -j 12"`` ran with the files of commit 1602042 (pending list empty). Every
earlier stage was up to date, so only the feed points and the sign-off ran. The sign-off's own lines:

.. code-block:: text

   PASS  electrical   13 of 13 items passed, 559 s
   PASS  slack        36 of 36 items passed, 564 s
   FAIL  lvs          6 of 7 items passed, 634 s
           fail gds/wires: 8 wires, vias or pins of the database are missing from the GDS: on M2 at 142.494 12.303 um, ...
   FAIL  drc          2 of 6 items passed, 1409 s
           fail gds/wires: 8 wires, vias or pins of the database are missing from the GDS: ...
           fail rule/M2.S.6: 11 of 'Min. corner-to-corner spacing between two M2 : 20nm' ...
           fail rule/M3.S.6: 9 of 'Min. corner-to-corner spacing between two M3 : 20nm' ...
           fail rule/V1.M2.EN.2: 16651 of 'enclosure of V1 by M2 on one side : 5nm' ...
           note: the deck ran on 75 of the die's 374 windows; --seed draws others
   FAIL  routing      6 of 15 items passed, 1941 s
           fail rules/Corner_Spacing/M2: 33 ...   (M3 23, M4 25, M5 4)
           fail rules/Min_Area/M2: 22425 ...     (M3 1397, M4 1014, M5 507, M6 37)
           note: no wire has a patch: extract_parasitics drops them, so write the database and the DEF before it
   SIGNOFF FAIL upwind_fec (not signed off): 26 passed; failed: routing, drc, lvs; not applicable: frozen, antenna, levels, faults, record

Timing and electrical pass in both modes at every corner: setup +5.5 ps at SS, +179.4 ps at TT, +257.0 ps
at FF in the functional mode, above +8.5 ns in shift; hold +5.1 ps at FF, +12.2 ps at TT, +19.5 ps at SS in
both modes (worst paths in ``runs/paths_08.rst``). Static drop 1.92% (12.1 mV), power 85.9 mW, clock-pin
slew 49.1 ps, port skew 24.5 ps, sign-off skew 68.7 ps. The project's own final checks (``make
final-checks``, run alone after the sign-off) all pass: core insertion 333.7 ps and skew 75.6 ps, AXI 288.7
and 12.7 ps, SLVT 2.25%, utilization 45.94%, straps 24.3% of M6 and 24.9% of M7, no shape above M7, scan
flush through every chain, four-state reset check, and the abstract with 697 ports. ``make signoff`` itself
did not reach them: the fix below had already been committed to the working tree, so its call of the final
checks found the ECO stage out of date and began to run it again, and was stopped.

The wire ends missing from the GDS
----------------------------------

The sign-off's layout check (``lvs``, item ``gds/wires``) found 8 places where the database has M2 metal
that the GDS lacks, the first at (142.494, 12.303) um on net ``_04619_``, which the ECO did not reroute.
The routed database of the route stage, written before any extraction, holds that net's wire end as a path
of its own with no extension at its far point::

   NEW M2 ( 142500 12303 ) ( 143073 * )
   NEW M2 ( 142497 12303 0 ) ( 142500 * )

The final database holds it as the tail of a longer path, in the order that extraction leaves::

   ... VIA23 ( * 12303 ) VIA23 ( 142500 * ) ( 142497 * 0 )

OpenROAD draws the segment to 142500 with its default extension, out to 142.491 um, and the stub apart;
KLayout's DEF reader, which streams the GDS (``flow/gds.py``), ends the whole path at 142.497 um with no
extension, so 6 nm of metal go missing. The ECO stage of commit f01e1c7 had dropped the copy and restore of
each wire around extraction, since its router keeps its own view of the block; but the stage's last extraction comes after
its last routing, so the database leaves the stage in extraction's order whatever the router writes back. The fix puts the copy
and restore back around every extraction in the stage, so that the database holds the router's wires again.
It has not yet run: the next run of the ECO stage (about 90 minutes on 8 threads) and a sign-off are needed.
