Route run 19: SIGNOFF PASS with the tree-stage and V1 mends, own clock-tree check failing on skew
===============================================================================================

``make signoff THREADS=8 SIGNOFF_ARGS="--record -j 12"`` from an empty build folder in a clean clone of
commit 47668ff (the NAK-expiry RTL mend, the tree stage's branch-buffer placement and the V1 guard before
the ECO stage's pin access). It ran 7,176 s and ended with exit status 2: the sign-off passed, and the own
clock-tree check failed on the core clock's skew. It is not the release's layout; route run 20 is.

Stages
------

.. code-block:: text

   place: 53,623 instances, utilization 43.7%, setup WNS 84.1 ps at SS with ideal clocks
   cts: 1 upper tree buffer moved for its latest register (clkbuf_3_4_0_core_clk, 7.5 um)
   cts: after repair setup WNS 8.7 ps, TNS 0.0 ps, hold WNS 3.1 ps, cell area 8879 um2, 58409 instances
   route: after repair at global route setup WNS 13.5 ps, hold WNS 1.6 ps, 58946 instances
   route: via guard: 0 V1 cuts beside a pin's V1
   route: routed setup WNS 28.3 ps, TNS 0.0 ps, hold WNS -2.9 ps, cell area 8920 um2, 58946 instances
   eco: first detailed routing: 0 router violations; via guard after it: 0 nets
   eco: routed input ports' hold at the fast corner alone: worst -4.1 ps at scan_in[15]
   eco: round 1: 43 buffers at input ports; 0 router violations; via guard after round 1: 0 nets
   eco: after the ECO setup WNS 33.3 ps, TNS 0.0 ps, hold WNS 3.9 ps, cell area 8939 um2, 59184 instances

The RTL mend of the NAK rule changed synthesis and placement (53,623 placed instances against route run
17's 54,176), and on this placement the tree builder put clkbuf_5_13__f_core_clk at the macro row's south
edge by itself, so the tree stage's new step moved only one buffer.

Sign-off
--------

``SIGNOFF PASS upwind_fec: 29 passed; not applicable: frozen, antenna, levels, faults, record``. DRC passed
on the sign-off's draw of 75 of 374 windows. Setup +41.0 ps at SS, hold +3.9 ps at FF, static drop 2.16%
(13.6 mV), power 86.0 mW, 59,184 cells, utilization 46.15%.

Own final checks
----------------

.. code-block:: text

   PASS core_clk insertion: 347.7 ps at u_decoder.u_cnu_array.g_unit[56].u_cnu.sign_product$_DFF_P_/CLK (at most 350 ps, 11163 pins, extracted)
   FAIL core_clk skew: 86.3 ps, from 261.4 ps at u_arq.ingress_slot[1]$_DFF_P_/CLK (at most 80 ps)
   PASS axi_clk insertion: 294.9 ps; PASS axi_clk skew: 12.9 ps

Every other own final check passed (SLVT 2.17%, M6 straps 23.7%, M7 straps 23.9%, scan, layers, views,
abstract, four-state reset check).

The tree stage's estimates had read the core registers from 275.7 to 341.8 ps; routed and extracted they
read 261.4 to 347.3 ps at the route stage, and the earliest two, u_arq.ingress_slot[0] and [1], sit behind
a gate of their own. The ECO stage of commit ceacf7b trims the routed skew by threshold flavour; on this
run's routed database it read 270.5 to 347.3 ps (76.8 ps) after two passes (86 cells).
