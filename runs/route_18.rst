Route run 18: the core clock's insertion on release 1.2's placement, and the V1 guard before pin access
==========================================================================================================

Route run 17 read 351.9 ps of core clock insertion at SS (own clock-tree check, 350 ps allowed) where
route run 11 had read 332.1 ps with the same clock-tree flow, and one V1.S.2 marker that the ECO stage's
guard had blocked only after the router's pin access. This run rebuilt both cases from empty build folders
to find the cause of the first and to try the mend of the second. None of its databases was signed off.

Builds
------

Each is ``make route`` from an empty build folder in a clean clone, side by side on one machine:

.. list-table::
   :header-rows: 1

   * - Build
     - Inputs
     - Threads
     - Tree stage after repair (setup, hold)
     - Routed setup, hold (route stage)
   * - A
     - commit 98a2124 (release 1.2's RTL and grid, route run 17's flow up to routing)
     - 8
     - +33.4, +1.9 ps, 58,551 instances (route run 17's line exactly)
     - +12.2, -3.1 ps, 58,879 instances
   * - B
     - commit 99865ff (release 1.1)
     - 4
     - +8.9, +3.3 ps, 58,071 instances (route run 11's line exactly)
     - +41.5, -6.5 ps, 58,828 instances
   * - C
     - commit 98a2124 with ``flow/pdn.tcl`` of release 1.1's grid
     - 4
     - as A
     - +24.3, -6.2 ps, 58,840 instances

Build A's routed setup is route run 15's figure (12.2 ps), not route run 17's (13.5 ps), from the same
inputs, so the router again did not repeat itself with other runs beside it.

Where the insertion went
------------------------

Clock arrivals at SS were read on each database with the tree stage's clock wire estimate (placement) and
with the route stage's SPEF (routed), by a probe script outside the repository that walks the tree from
the register's clock pin up to the port.

.. code-block:: text

   u_decoder.u_cnu_array.g_unit[63].u_cnu.sign_product, check-node array at (74.8, 95.2) um
                                        B (release 1.1)   A (release 1.2)   C (1.2, old grid)
   placement estimate                   329.7 ps          347.0 ps          347.0 ps
   routed, extracted                    328.1 ps          351.7 ps          358.5 ps
   latest register, routed              330.6 ps          351.7 ps          358.5 ps

   A, placement estimate (arrival at each cell's input, ps):
     clkbuf_3_3_0_core_clk     (61.6, 122.0) um   178.4
     clkbuf_5_13__f_core_clk   (86.5, 133.1) um   213.2   drives 5 leaf buffers
     clkbuf_leaf_45_core_clk   (94.3,  90.2) um   249.5   43 um south, across the macro row
     gate clone _86725__clone3                    298.9   fanout 12
     register                                     347.0
   B: clkbuf_5_13__f_core_clk at (85.6, 98.4) um, 212.4; its leaf buffer 9 um away, 241.1; gate clone 285.2

The two trees are built by the same code and differ in one branch. The builder's clkbuf_5_13__f_core_clk
has leaf buffers both north and south of the decoder's macro row, which with the hard blockages between its
macros is a wall 34 um tall (y 99.0 to 132.6 um). Its branch point falls inside the row, and legalization
put it at the row's south edge on release 1.1's placement and at the north edge on release 1.2's, where it
drives the check-node array's two leaf buffers over 43 um (36.3 ps for the stage against 28.7), and that
leaf buffer drove one more gate clone (49.4 ps against 44.1). The placement itself changed with the
receive-path RTL mends (54,176 instances placed against 53,931). The thinner grid is not the cause: build C,
with release 1.1's grid on release 1.2's placement and tree, read more, not less.

The mend in the tree stage
--------------------------

``straighten_tree`` (``flow/clock_gates.tcl``, commit 47668ff) moves builder branch buffers for their latest
register, within a 10 ps window of the block's latest and without making any register earlier than the
block's earliest. ``make cts THREADS=4`` on build A's placement:

.. code-block:: text

   before:  all registers 283 to 350 ps (stage report), latest 347.0 ps, earliest 281.4 ps (probe)
   after:   all registers 283 to 344 ps (stage report), latest 340.0 ps, earliest 279.6 ps (probe)
            five buffers moved, clkbuf_5_13__f_core_clk 42.1 um south; setup after repair +33.8 ps, hold +0.7 ps

A first form without the window and the bound moved 17 buffers: latest 335.3 ps but earliest 265.8 ps,
and setup after repair +4.0 ps at the ``eg_ready`` input, whose budget counts from the mean register.

The V1 guard before pin access
------------------------------

On build A's routing the guard (``flow/via_guard.tcl``) lists one cut, the same as route run 17's:

.. code-block:: text

   clkfeed_4_net 110268 133020 110286 133038

The ECO stage of commit 47668ff then ran on build A's databases (``flow/eco.tcl`` called directly, 8
threads):

.. code-block:: text

   eco: via guard: V1 cut of clkfeed_4_net at (110.268, 133.020) um
   eco: via guard before the first detailed routing: 1 nets with a V1 cut beside a pin's V1 on the route stage's routing
   eco: first detailed routing: 0 router violations
   eco: via guard after the first detailed routing: 0 nets with a V1 cut beside a pin's V1
   eco: round 1: 26 buffers at input ports
   eco: round 1: 0 router violations
   eco: via guard after round 1: 0 nets with a V1 cut beside a pin's V1
   eco: after the ECO setup WNS 7.6 ps, TNS 0.0 ps, hold WNS 2.5 ps, cell area 9061 um2, 59131 instances

The router made its pin access with the obstruction in place, without DRT-1231, and the via moved. This
database was not finished or signed off.
