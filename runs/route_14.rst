Route run 14: the receive-path mends and the thinner M6 and M7 grid, and two misses at sign-off
==============================================================================================

This run is ``make signoff THREADS=8 SIGNOFF_ARGS="--record -j 12"`` from an empty build folder, in a clean
clone of commit 55125c1. Two changes stand between it and route run 11:

- The RTL mends of four receive-path faults (a8ba960): an ingress end command that stores nothing acts at
  once, a good group is judged against the window of its claim, a due ACK takes its turn behind NAKs, and
  decoder busy covers the cycle of ``drain_start``.
- The M6 and M7 strap plan is thinner (bc292de), since the floorplan check now counts a track as taken with
  the spacing that a strap's width asks (916536b): on route run 11's grid it reads 27.3% of M6 and 27.9% of
  M7, where the minimum spacing read 24.3% and 24.9%.

Stages
------

.. code-block:: text

   cts: after repair setup WNS 33.4 ps, TNS 0.0 ps, hold WNS 1.9 ps, cell area 9015 um2, 58551 instances
   route: after repair at global route setup WNS 12.6 ps, TNS 0.0 ps, hold WNS -1.5 ps, cell area 9041 um2, 58879 instances
   route: 0 router violations
   route: routed setup WNS 13.5 ps, TNS 0.0 ps, hold WNS -3.1 ps, cell area 9041 um2, 58879 instances
   eco: first detailed routing: 0 router violations
   eco: routed setup WNS 13.5 ps, TNS 0.0 ps, hold WNS -3.1 ps, cell area 9041 um2, 58879 instances
   eco: after round 1 setup WNS 11.3 ps, TNS 0.0 ps, hold WNS 2.1 ps, cell area 9059 um2, 59104 instances

Global routing had no overflow (20.8% of the resources, M6 15.5% and M7 3.7%). The worst setup path after
the ECO stage runs from the decoder's branch-clock request register ``dec_clk_running`` through the enable
tree to a cloned decoder clock gate (13.5 ps after the first extraction).

Sign-off
--------

The sign-off ran until ``routing`` and was then stopped by hand together with another run, so it has no
verdict line. Before that it had printed three failures and every other group passing, ``ir`` included:

.. code-block:: text

   FAIL  design       13 of 14 items passed, 95 s
           fail bench/runs: 16 runs (at most 12)
   FAIL  slack        34 of 36 items passed, 345 s
           fail hold/func/FF: -0.001815 ns (at least 0), scan_in[13] to u_decoder.u_cnu_array.g_unit[39].u_cnu.min2[2]$_DFFE_PP_/SI; 1 of 24680 endpoints miss, by 0.001815 ns in all
           fail hold/shift/FF: -0.001815 ns (at least 0), the same path
   FAIL  drc          3 of 4 items passed, 729 s
           fail rule/V1.S.2: 1 of 'Min. corner-to-corner spacing between two V1 instances—both with a 5 nm M2 end-cap : 23nm' at (110.27, 133.01) in upwind_fec; stock blocks have none

- The bench had sixteen runs, against the sign-off's twelve: the four new bench runs were folded into one,
  ``receive_path``, and ``core_reset`` and ``axi_reset`` into ``resets`` (26baf72), every check kept.
- The hold miss is the port budget's reference. The sign-off times each corner alone and counts the
  ``scan_in`` budget from the register nearest the fast corner's mean arrival (176.9 ps at FF). The ECO
  stage holds the slow and the fast corner in one session, where ``at_mean_arrival`` names one register
  for both, with 192.5 ps at FF: in that session the path read +13.8 ps, in a session of the fast corner
  alone on the same database -0.9 ps. The ECO stage now reads the input
  ports' hold in a session of the fast corner alone and buffers each port under its hold margin (13ba8ab).
- The V1.S.2 marker is a VIA12 of ``clkfeed_4_net`` at (110.268, 133.020) um, 4 nm beside and 18 nm
  below the corner of a pin cut of an ICGx5p33DC clock gate, 18.4 nm corner to corner against 23 nm. The
  technology LEF gives V1 only an 18 nm spacing, so the router does not see the corner rule. The ECO stage
  now blocks such cuts and routes their nets again (0595b39); on this run's final database its search
  finds that cut and no other.

Route runs 15 and 16
--------------------

Route run 15 (commit 868a091, the folded bench) and route run 16 (commit 13ba8ab, the port hold step) were
started from empty build folders and stopped by hand in their ECO and placement stages, when the next
change was committed. Route run 15's route stage read 12.2 ps of routed setup where route run 14 read
13.5 ps, with every earlier stage line equal, so the detailed router did not repeat itself between two runs
of the same inputs on this machine, with other runs beside it.

The ECO stage again, on this run's routing
------------------------------------------

With commit 0595b39 (the port hold step and a first form of the V1 guard) the ECO stage was run again on
this run's route stage (``make signoff`` in the same build folder; every earlier stage was up to date). Its
first detailed routing repeated the route stage's result (routed setup 13.5 ps, hold -3.1 ps), the port
probe read -1.0 ps at ``scan_in[14]``, and the repair buffered 26 input ports in two passes, after which
the worst port read +5.2 ps at ``dsp_llr[49]``. The guard found the one cut of ``clkfeed_4_net`` after the
first detailed routing and again after rounds 1 and 2, and that form of the guard would have failed the
stage after round 3, so the run was stopped by hand in round 3. Route run 17 records what the cut did.
