Route run 01: the chain from the clock tree to the GDS
=====================================================

This run takes the placed database of run 03 (commit d3ee2fa) through the clock tree, routing, the
ECO stage, fill, GDS and the hand-off views, to find the traps of the later stages. Its clock tree
is that of clock tree run 02, with hold repair bounded to 10% of the instances.

Clock tree and repair
---------------------

Setup after the tree was -75.0 ps at SS on 8 endpoints and was repaired in about a minute. Hold
repair found 5,788 endpoints at FF, inserted 5,853 buffers and stopped at its bound with
RSZ-0060. The stage then ends with:

.. code-block:: text

   cts: after repair setup WNS 9.2 ps, TNS 0.0 ps, hold WNS -178.7 ps, cell area 9103 um2, 60833 instances

The hold endpoints are data inputs (2,214), scan inputs (2,097) and the macros' inputs (about
1,000, where the fakeram needs 50 ps of hold at every corner). With ideal clocks the placed design
had -6.6 ps of hold, so nearly all of it is the skew between the gated branches: the sinks arrive
from 332 to 602 ps at SS. Scan chains are stitched by location and cross the branches, so every
chain hop between a late and an early branch is a hold path with no logic on it.

Routing
-------

Global routing on M2 to M7 (clock nets on M4 to M7, every layer adjusted by 0.25 and M2 by 0.40)
left no overflow and used 19.8% of the resources, M2 34%, M6 14% and M7 3.5%, for 611 mm of wire.
Setup at global route read +14.7 ps and hold -168.6 ps. Repair on the routed estimates took
23 minutes, most of it in hold repair, which again stopped at its bound (5%) with RSZ-0060:

.. code-block:: text

   route: after repair at global route setup WNS 23.6 ps, TNS 0.0 ps, hold WNS -127.3 ps, cell area 9341 um2, 64096 instances

Detailed routing on 8 threads took 50 minutes and converged to no violation (22,399 after the first
iteration, 5,741 after the second, then 159, 43, 8, 7 and 0). Timed on extracted parasitics, the
routed block reads setup WNS +48.7 ps at SS and hold WNS -97.5 ps at FF, with a hold TNS of
-143 ns. The stage's own report still showed the global-route estimates (+23.6 and -127.3 ps),
because ``extract_parasitics`` alone does not give OpenSTA the parasitics: the routing, ECO and
views stages and the clock tree check now write the SPEF and read it back.

Own checks on the final database and GDS
----------------------------------------

.. code-block:: text

   FAIL core_clk insertion: 582.8 ps at u_decoder.old_sign[39]$_DFF_P_/CLK (at most 350 ps, 11158 pins, extracted)
   FAIL core_clk skew: 279.4 ps, from 303.4 ps at u_decoder.u_cnu_array.g_unit[21].u_cnu.sign_product$_DFF_P_/CLK (at most 80 ps)
   FAIL axi_clk insertion: 470.5 ps at u_regs.u_axi_slave.write_data[2]$_DFF_P_/CLK (at most 420 ps, 94 pins, extracted)
   PASS axi_clk skew: 57.6 ps, from 412.9 ps at cfg_iter_limit[1]$_SDFFE_PP1P_/CLK (at most 80 ps)
   PASS SLVT share: 0.46% (293 of 64096 cells; at most 25%)
   PASS utilization: 46.07% (cells 9444 um2, macros 6164 um2, core 33880 um2; 46 +/- 1%)
   PASS M6 straps: 22.2% of 2506 tracks over the core (at most 25%)
   PASS M7 straps: 22.4% of 3301 tracks over the core (at most 25%)
   PASS layer ceiling: no shape above M7 (9 layers checked)

The floorplan check also fails its channel test (the 6 nm overlap below) and its scan tests at
this stage: it follows a chain through at most eight buffers, and hold repair put longer strings
of buffers on the scan paths between branches, so 11 chains look cut after 8 to 700 flops. Sign-off
on ``--only layout,decks`` (with a run-time copy of the configuration pointing at this run's files)
passed placement, grid, macros, routing, power, LVS and DRC, with antenna N/A (the kit has no
antenna rules). It failed on static drop at SS, at 83.2 mW against the plan's 62:

.. code-block:: text

   fail drop/VDD: 2.8906 % (at most 2.5), 18.2 mV at u_chanstore.g_macro[3].u_rf.u_macro (8.5, 135.072)
   fail drop/VSS: 6.0184 % (at most 2.5), 37.9 mV at u_chanstore.g_macro[2].u_rf.u_macro (8.5, 101.088)

Timing, bench, equivalence and the other groups were not run on this database.

A first trial of detailed routing, on the same tree without any repair and with 4 threads, needed
24 minutes for its first iteration (21,929 violations, mostly M3 corner spacing and M2 end of line)
and 46 more for the second (5,436). It was stopped there, to leave the machine to this run.

Traps in the later stages
-------------------------

- ``detailed_route -bottom_routing_layer`` is refused (DRT-0509): the layers come from
  ``set_routing_layers`` only.
- ``filler_placement`` with only the RVT fillers stops with DPL-0050 (no fillers for LVTN): every
  flavour's FILLER and FILLERxp5 must be given.
- The DEF reader of the run-time KLayout technology works in 0.25 nm units against the DEF's 1 nm
  (a warning only); the fake macros have no layout and stay empty cells in the GDS.
- The floorplan check's channel test counts cells in the row whose bottom edge lies 6 nm inside
  the flit buffer's top edge (macro top at 134.736 um, row at 134.730 um), fill included.

Figures
-------

.. list-table::
   :header-rows: 1

   * - Stage
     - Time
     - Setup WNS (ps)
     - Hold WNS (ps)
     - Instances
   * - Clock tree and repair
     - 706 s
     - +9.2
     - -178.7
     - 60,833
   * - Global route (no overflow)
     - 204 s
     - +14.7
     - -168.6
     - 60,833
   * - Repair at global route
     - 1,357 s
     - +23.6
     - -127.3
     - 64,096
   * - Detailed route, extracted
     - 3,028 s
     - +48.7
     - -97.5
     - 64,096
   * - Fill and final database
     - 26 s
     -
     -
     - 64,096 and fill

Static drop of the first grids
------------------------------

The sign-off's static drop check at SS on this routed database read 2.89% on VDD and 6.02% on VSS, against
2.5% of 0.63 V. That first grid had straps alternating at 5.714 um and its VSS feed points 20 um east and
north of the VDD points, so the channel-store column's VSS current crossed 20 um of M6 to its nearest point.
The next grid, with each VSS point one strap step from its VDD point and six-strap buses at the feed lines,
built on this routed database in place of the first, read 1.61% on VDD and 1.74% on VSS (10.1 and 11.0 mV,
worst at ``u_decoder.u_vn_memory.g_macro[1]``). Route run 17 gives the figures of the present, thinner grid.
