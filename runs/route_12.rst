Route run 12: release 1.1 repeated on another machine, and its release bars
============================================================================

The machine that held route run 11's build folder was shut down before that run's release bars had
finished. This run repeats route run 11's command, ``make signoff THREADS=8 SIGNOFF_ARGS="--record -j 12"``,
from an empty build folder in a clean clone of commit 318d3a6, on another machine of the same kind. Commit
318d3a6 adds only records and documents to commit 99865ff, so every build input is route run 11's. The
command took 1 h 47 min and ended with exit status 0.

Repeat across machines
----------------------

Every stage line and every sign-off figure equals route run 11's. The ECO stage's first detailed routing
started from the same 23,937 violations, and the layout picture that ``flow/layout_picture.py`` draws from
``8_final.odb`` is the same file, byte for byte, as route run 11's ``doc/layout.png``. ``--record`` wrote a
``runs/signoff.csv`` equal to the committed one.

.. code-block:: text

   route: routed setup WNS 42.0 ps, TNS 0.0 ps, hold WNS -6.0 ps, cell area 9031 um2, 58828 instances
   eco: after the ECO setup WNS 46.9 ps, TNS 0.0 ps, hold WNS 2.0 ps, cell area 9052 um2, 59069 instances
   figures: bench_line_gbps=53.192 synth_cells=51648 die_area_um2=36186 core_area_um2=32945 cell_area_um2=9051.9 wire_length_um=5.2465e+05 power_mw=86.083 period_ns=1.111 setup_slack_ns=0.040207 hold_slack_ns=0.002012 timed_endpoints=49950 exceptions=7
   SIGNOFF PASS upwind_fec: 28 passed; not applicable: lock, frozen, antenna, levels, faults, record
   PASS final checks: check-clock-tree check-slvt check-floorplan-final check-gds-layers check-scan-final xcheck check-abstract

The sign-off counted 28 checks here against route run 11's 29, because the clone had no locked copy of
the limits beside it, so ``lock`` had nothing to compare. The release run below ran with it and passed
``lock``. Release 1.0 had shown different figures across two machines; these two machines gave equal
ones, so the README states only that the flow repeats exactly on one machine at a fixed thread count.

Release bars
------------

``signoff run signoff/upwind_fec.toml --release -j 8 --out build/signoff_release`` on this build, 1,494 s:

.. code-block:: text

   PASS  lock         2 of 2 items passed, 0 s
   PASS  slack        36 of 36 items passed, 379 s
   PASS  drc          3 of 3 items passed, 1221 s
   PASS  mutants      2 of 2 items passed, 1309 s
   PASS  faults       8 of 8 items passed, 177 s
   PASS  record       16 of 16 items passed, 0 s
   figures: ... setup_slack_ns=0.040207 hold_slack_ns=0.002012 timed_endpoints=49950 exceptions=7 excepted_endpoints=1772 max_delays_ns=11.111
   SIGNOFF PASS upwind_fec: 31 passed; not applicable: frozen, antenna, levels

Other DRC windows
-----------------

The deck judges 75 of the die's 374 windows of about 10 um a run, drawn by a seed. Beside the sign-off's
draw, ``signoff run signoff/upwind_fec.toml --only drc --seed N -j 4`` ran on this build's GDS, each with
its own ``--out``, for seeds 88, 67, 97, 105, 95, 55, 117, 56, 116, 214 and 215. Every draw passed (no
marker outside the rules that stock blocks break too, 60,489 to 70,058 of those a draw). The last two
seeds were chosen from 18 more draws (seeds 200 to 217) that were stopped once their window files were
written, for the most windows not judged yet.

``scripts/drc_windows.py`` reads each window file's edges against the 22 by 17 grid of windows and counts
the windows that the twelve draws judged: 273 distinct windows of 374. The other 101 windows were not
run. They lie along the die's edges and over the macro columns, where a draw takes few windows (the
greedy picks above each added three to six), so reaching all 374 would take many more draws than one
release's time allows:

.. code-block:: text

   distinct windows: 273 of 374
   ..###.########....#...
   #.##############......
   .#################..#.
   .######.##.#####.###.#
   #######.##.##.##..#.##
   .######........#.##.##
   .#########.###.#....##
   .################..###
   ##################..##
   .###############....##
   .###############.##.##
   .###############....##
   .##################...
   .#################..#.
   .###################..
   .##...#.###########...
   .........########.....

The top line of the map is the die's top row of windows, and ``#`` marks a judged window.

This count placed each window file by voting the sides of its layers' extents against the grid, which
misplaces a sparse window (route run 13's record shows one over a macro read two rows low), so the 273
may hold misplaced files. Route run 13 counts its own draws with the corrected script.
