Route run 20: release 1.2's layout, signed off
==============================================

``make signoff THREADS=8 SIGNOFF_ARGS="--record -j 12"`` from an empty build folder in a clean clone of
commit ceacf7b, one run from synthesis to the own final checks. It ran 6,496 s on a machine that also ran
route run 19's sign-off for its first half hour, and ended with exit status 0: ``SIGNOFF PASS`` and every
own final check passing. Commits after ceacf7b change only documents and run records.

Its build inputs differ from route run 19's by the ECO stage's skew trim alone; every stage line up to the
ECO stage's first extraction equals route run 19's.

Stages
------

.. code-block:: text

   place: 53,623 instances, of which 11,244 scan flops; utilization 43.7%; setup WNS 84.1 ps at SS with ideal clocks
   cts: after repair setup WNS 8.7 ps, TNS 0.0 ps, hold WNS 3.1 ps, cell area 8879 um2, 58409 instances
   route: after repair at global route setup WNS 13.5 ps, TNS 0.0 ps, hold WNS 1.6 ps, cell area 8920 um2, 58946 instances
   route: via guard: 0 V1 cuts beside a pin's V1
   route: routed setup WNS 28.3 ps, TNS 0.0 ps, hold WNS -2.9 ps, cell area 8920 um2, 58946 instances
   eco: first detailed routing: 0 router violations
   eco: via guard after the first detailed routing: 0 nets with a V1 cut beside a pin's V1
   eco: routed core registers 261.4 to 347.3 ps at SS, skew 86.0 ps
   eco: skew pass 1: 83 clock cells one flavour slower, each with only registers earlier than 275.3 ps behind it
   eco: skew pass 2: 3 clock cells one flavour slower, each with only registers earlier than 275.3 ps behind it
   eco: after the flavour swaps core registers 270.5 to 347.3 ps at SS, skew 76.8 ps
   eco: routed input ports' hold at the fast corner alone: worst -4.8 ps at scan_in[15]
   eco: round 1: 62 buffers at input ports
   eco: round 1: 1824 nets to reroute, every other signal net goes to the router with its wire
   eco: round 1: 0 router violations
   eco: via guard after round 1: 0 nets with a V1 cut beside a pin's V1
   eco: after the ECO setup WNS 33.3 ps, TNS 0.0 ps, hold WNS 3.9 ps, cell area 8941 um2, 59203 instances
   eco: after the ECO core registers 270.4 to 347.7 ps at SS, skew 77.2 ps
   eco: after the ECO input ports' hold at the fast corner alone: worst 4.7 ps at dsp_llr[17]
   finish: 100.000% of the row length covered by cells and fill

The flavour swaps made the early registers' clock later, which took hold from the input ports (-4.8 ps
against route run 19's -4.1 ps before repair); the port step buffered 62 ports, and the round ended with
every port at or above 4.7 ps at the fast corner alone (the repair aims at 5 ps; the stage asks for no
negative slack).

Sign-off
--------

.. code-block:: text

   PASS  bench        15 of 15 items passed
   PASS  coverage     3 of 3 items passed
   PASS  gatesim      24 of 24 items passed
   PASS  slack        36 of 36 items passed
   PASS  drc          3 of 3 items passed
           note: the deck ran on 75 of the die's 374 windows; --seed draws others
   PASS  ir           2 of 2 items passed
   PASS  mutants      2 of 2 items passed
   SIGNOFF PASS upwind_fec: 29 passed; not applicable: frozen, antenna, levels, faults, record

Every other group passed as well (lock, rebuilt, size, structure, design, crossings, placement, grid,
electrical, parasitics, corners, lvs, equiv, rtl, macros, exceptions, constrained, clocks, sdc, power,
routing, goals). ``--record`` wrote the 14 figures to ``runs/signoff.csv``.

.. list-table:: Figures in ``report.json``
   :header-rows: 1

   * - Figure
     - Route run 17
     - Route run 20
   * - Setup at SS, TT, FF (func)
     - +13.5, +199.1, +272.3 ps
     - +40.8, +189.4, +266.4 ps
   * - Setup at SS (shift)
     - +8,557.7 ps
     - +8,524.5 ps
   * - Hold at FF, TT, SS (both modes)
     - +2.1, +12.8, +25.4 ps
     - +3.9, +15.5, +29.0 ps
   * - Skew, port skew, clock-pin slew at TT
     - 72.4, 23.9, 49.9 ps
     - 69.9, 31.5, 50.9 ps
   * - Static drop at SS
     - VDD 2.16% (13.6 mV), VSS 1.74%
     - VDD 2.22% (14.0 mV, at port_hold_428383 at (17.091, 48.33) um), VSS 1.75% (11.0 mV, at
       u_decoder.u_vn_memory.g_macro[1])
   * - Power at the workload (macros' models)
     - 86.0 mW (73.4)
     - 85.9 mW (73.4)
   * - Placed cells, cell area, utilization
     - 59,130, 9,061 um2, 46.52%
     - 59,203, 8,941 um2, 46.15%
   * - Wire length
     - 522,737 um
     - 522,989 um
   * - Coverage of lines and branches, mutants (all, control)
     - 98.8%, 97.7%, 96.7%, 85%
     - 98.8%, 97.7%, 96.7%, 85%
   * - Throughput of the bench's workload run
     - 53.192 Gb/s
     - 53.192 Gb/s

The worst setup path at SS starts at the ``eg_ready`` input and ends at ``u_flitbuf.read_index[1]``; the
worst hold path at FF runs inside the decoder, from a check-node unit's index register to
``u_decoder.final_index[287]`` (``runs/paths_20.rst``). Mutant survivors are 25, 96, 97 and 98, as on
route run 17.

Own final checks
----------------

.. code-block:: text

   PASS core_clk insertion: 347.7 ps at u_decoder.u_cnu_array.g_unit[56].u_cnu.sign_product$_DFF_P_/CLK (at most 350 ps, 11163 pins, extracted)
   PASS core_clk skew: 77.2 ps, from 270.4 ps at u_arq.ingress_slot[1]$_DFF_P_/CLK (at most 80 ps)
   PASS axi_clk insertion: 294.8 ps at s_axi_rdata[25]$_DFF_P_/CLK (at most 420 ps, 94 pins, extracted)
   PASS axi_clk skew: 12.9 ps, from 281.9 ps at s_axi_arready$_SDFF_PP0_/CLK (at most 80 ps)
   PASS SLVT share: 2.09% (1239 of 59203 cells; at most 25%)
   PASS utilization: 46.15% (cells 9041 um2, macros 6164 um2, core 32945 um2; 46 +/- 1%)
   PASS M6 straps: 23.7% of 2472 tracks over the core (at most 25%)
   PASS M7 straps: 23.9% of 3253 tracks over the core (at most 25%)
   PASS scan balance: 15 core chains of 743 to 744 flops (at most 1 apart)
   PASS layer ceiling: no shape above M7 (9 layers checked)
   PASS final checks: check-clock-tree check-slvt check-floorplan-final check-gds-layers check-scan-final xcheck check-abstract

The layout picture ``doc/layout.png`` is drawn from this run's ``build/flow/8_final.odb`` by
``flow/layout_picture.py``.
