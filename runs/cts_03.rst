Clock tree run 03: gate clones at the leaf level
===============================================

Route run 01 missed insertion (582.8 ps) and skew (279.4 ps), and hold repair ran out of buffers. Its tree
followed the netlist: synthesis gives one clock gate to each enable, 89 of them sat behind the decoder's
branch gate, and each gate's registers came a whole subtree after the free registers. We now change the
clock netlist before the tree (``flow/clock_gates.tcl``):

- the gates behind the decoder's branch gate move onto ``core_clk``, with the two enables ANDed (89 AND2),
- every gate but the divider's is cloned into copies that each drive at most 16 registers within 40 um,
  and each macro gets a clone of its own (119 gates became 965),
- after the tree, each free register cluster gets a BUFx3 of about a clone's delay, so that every register
  has exactly one last-stage cell below the H-tree,
- each macro's driver (its clone, or a BUFx12f for the five macros on the free clock) is fed from the tree
  net that clocks it about 40 ps ahead of the mean register, through a feed buffer next to that net's driver.

Trials
------

All trials start from the same placed database, and the arrivals are late arrivals at SS on placement
estimates, as the stage reports them (``clock balance ...`` lines). The builder's obstruction awareness moved
the H-tree's branch points south of the macro row, so some leaves hung 100 um from their parent:

.. code-block:: text

   obstruction aware:     gated 303 to 478 ps (median 370), free 308 to 420 ps
   -no_obstruction_aware: gated 293 to 380 ps (median 346), free 298 to 374 ps

.. list-table::
   :header-rows: 1

   * - Trial (commit)
     - Registers and macros, SS
     - Hold buffers
     - After repair
   * - Route run 01 tree (c1653ac)
     - 332 to 632 ps
     - 5,853, stopped at the bound
     - setup +9.2 ps, hold -178.7 ps
   * - Clones, macros one level up (a747e2e)
     - 265 to 385 ps, macros the latest
     - 3,505
     - setup +18.9 ps, hold -1.6 ps, 58,808 instances
   * - Clones, fed macro drivers (6993f9b)
     - 271 to 359 ps, macros 271 to 324 ps
     - 1,179
     - setup +11.6 ps, hold +3.7 ps, 56,500 instances

The first clone trial left the decoder's macros last (381.8 ps at ``u_vn_memory.g_macro[1]``): a regfile's
two clock pins take 50 fF, its clone was legalized 34 um away, and a clone hung on an upper net dragged the
whole subtree below that net. The feed buffers fixed both.

Enables
-------

A cloned gate's enable now reaches up to 280 gate inputs across the decoder. Right after the tree the
gating checks read -4.3 ns (the decoder enable's OR3 drove 357 pins unbuffered); design repair brought that
to -0.31 ns and setup repair closed it in about 90 s. The deprecated ``repair_design -buffer_gain`` stops with
EST-0104 and is not used.

Dropped sink
------------

The builder took 2,826 sinks on ``core_clk`` and connected 2,825 (``CTS-0010`` against ``CTS-0099``). The
gate clone ``_86072__clone7`` was left with its clock pin open, so two flit-buffer registers had no clock at
all; the project's clock-tree check found them (``2 register clock pins without a clock arrival``). The stage
now records the root nets' pins before the tree and joins any open one to the nearest leaf net afterwards,
and says so in its log.

Left open
---------

The spread of 88 ps on placement estimates is above the 80 ps target, and the insertion of 359 ps above 350
ps. Both are judged again on the routed and extracted database (route run 03).
