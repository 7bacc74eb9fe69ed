Route run 13: DRC draws over the release's GDS
==============================================

The DRC deck of the sign-off judges 75 of the die's 374 windows of about 10 um a run, drawn by a seed.
This run rebuilt release 1.1's GDS and ran more draws on it, to judge as many of the 374 windows as the
time allowed. It did not reach all of them.

Build
-----

``make gds THREADS=8`` from an empty build folder in a clean clone of commit 758fbc6 (build inputs of
99865ff), on a machine of the same kind as route runs 11 and 12: 144 min 48 s. Every stage line equals
those of route runs 11 and 12 (the detailed router's first iteration found 23,937 violations), and the
layout picture that ``flow/layout_picture.py`` draws from this ``8_final.odb`` is the ``doc/layout.png`` of release 1.1
byte for byte.

.. code-block:: text

   cts: after repair setup WNS 8.9 ps, TNS 0.0 ps, hold WNS 3.3 ps, cell area 8973 um2, 58071 instances
   route: routed setup WNS 42.0 ps, TNS 0.0 ps, hold WNS -6.0 ps, cell area 9031 um2, 58828 instances
   eco: after the ECO setup WNS 46.9 ps, TNS 0.0 ps, hold WNS 2.0 ps, cell area 9052 um2, 59069 instances
   SHA-256 8_final.def e4c3940b8bab765349c2...   8_final.gds cb638189248ef04f2d60...

The GDS's sum differs from route run 12's (af2b6b82...) and route run 11's (bcca371f...). Writing the
same DEF a second time with ``flow/gds.py`` gave a file whose records differ from this one only in the
date fields of the library header and of the 136 cell headers (BGNLIB and BGNSTR), so the sum of the
GDS changes with the time of writing. Whether route run 12's GDS held the same shapes as this one was not
checked, since that file is gone; the draws below count only this run's GDS.

Draws
-----

``signoff run signoff/upwind_fec.toml --only drc --seed N -j 3 --out DIR``, five side by side (four in
the first two rounds), each with its own folder. Thirteen draws ran to the end and passed: no marker
outside the rules that stock blocks break too.

.. list-table::
   :header-rows: 1

   * - Seed
     - Seconds
     - drc
     - Violations
     - Stock markers (not judged)
   * - 1
     - 1,951
     - PASS
     - 0
     - 64,391
   * - 38
     - 1,878
     - PASS
     - 0
     - 70,521
   * - 19
     - 1,983
     - PASS
     - 0
     - 62,220
   * - 15
     - 1,998
     - PASS
     - 0
     - 58,709
   * - 47
     - 1,465
     - PASS
     - 0
     - 64,171
   * - 25
     - 1,568
     - PASS
     - 0
     - 54,874
   * - 10
     - 1,510
     - PASS
     - 0
     - 60,393
   * - 49
     - 1,529
     - PASS
     - 0
     - 67,617
   * - 65
     - 1,823
     - PASS
     - 0
     - 63,007
   * - 23
     - 1,693
     - PASS
     - 0
     - 63,907
   * - 34
     - 1,718
     - PASS
     - 0
     - 66,093
   * - 53
     - 1,718
     - PASS
     - 0
     - 65,090
   * - 9
     - 1,772
     - PASS
     - 0
     - 59,279

Draws of seeds 5 and 59 stopped after about 135 s, when the machine's disk filled; they judged nothing
and are not counted. The seeds were chosen from 113 draws (seeds 1 to 113) that were stopped once their
75 window files were written, each taking the seed that added the most windows not drawn yet. That
choice used the earlier way of placing window files described below; the counts here do not use it.

Placing a window file on the grid
---------------------------------

``scripts/drc_windows.py`` names the window that each ``window*.gds`` file of a draw holds. Until this
run it matched the sides of each layer's extent to the grid lines and let the layers vote. That misplaces
a sparse window: the file of window (14, 11), over a macro, also holds a piece of a cell about 9 um below
the clip, whose fourteen front-end layers outvoted the metal and named window (14, 9). The count of 273
windows in route run 12's record was made that way and may hold such misplaced files.

The script now takes the grid cell that holds the most area of merged M1 to M7 metal (long straps add to
a whole row or column, the window's own metal to the window alone). Where two cells hold within 20% of
each other, the old vote decides, but only if it names one of the two; otherwise the file is not placed,
is listed, and the script exits 1. It was seen to fail on a made-up file with equal metal in two windows,
and on a file that is not GDS; a made-up file with metal in one window was placed there.

Result
------

``scripts/drc_windows.py --counts -j 13`` over the thirteen draws' folders (exit 1, since four files were
not placed):

.. code-block:: text

   distinct windows: 267 of 374
   ...##.########.....#..
   .###############......
   .#################...#
   #############..#.##.##
   #######..#...##....#.#
   .######....#.#......##
   .######.#..#.#.#....##
   ################.#..##
   .###############...###
   .###############...#.#
   ################.#..##
   ..################...#
   .##################.##
   .########.###########.
   .#######.##########...
   #.##....###########...
   ..#......##########...
   drc_windows: 1/drc/window74.gds holds as much metal in window (4, 2) as in (4, 1), and the sides of its layers point to (4, 0)
   drc_windows: 38/drc/window74.gds holds as much metal in window (16, 3) as in (20, 3), and the sides of its layers point to (21, 3)
   drc_windows: 19/drc/window74.gds holds as much metal in window (19, 8) as in (19, 5), and the sides of its layers point to (19, 4)
   drc_windows: 10/drc/window74.gds holds as much metal in window (0, 2) as in (0, 1), and the sides of its layers point to (0, 0)
   FAIL: 4 window files not placed; the count above leaves them out

The top line of the map is the die's top row of windows, and ``#`` marks a window that a passing draw
judged. 267 of the 374 windows are placed and judged on this GDS; the four files not placed are each the
last file of its draw, and their sides point to windows on the die's edges ((4, 0), (21, 3), (19, 4) and
(0, 0)), none of which is in the 267. The other 107 windows, along the die's edges, over the macro
columns and in the band above the bottom macros, are not counted as judged (up to four of them may be the
windows of the unplaced files).

Why not all 374
---------------

In the thirteen draws a window in the block's core was drawn up to 9 times, while the windows at the
edges and over the macros were drawn once or not at all (the full table is the ``--counts`` output of the
command above). In the 113 stopped draws, counted the earlier way, dozens of windows along the right and
left edges and the bottom row were never drawn. At about 30 minutes a draw at three cores, five side by
side, reaching every window by seeds alone would take far more draws than one release's time allows, so
this run stopped at 267.
