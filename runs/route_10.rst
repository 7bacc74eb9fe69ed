Route run 10: the registered decoder clock request, judged at routing
========================================================================

Route run 09's worst setup path ran from the core reset synchronizer through the reset's fan-out, the OR
of the decoder's clock request and about fifteen buffers across the die into the enable of a cloned
decoder clock gate, with 5.5 ps left (``runs/paths_09.rst``). The decoder's own request terms reached the
same enable with 7.9 ps (``step_valid`` of the drain) and 11.7 ps (``ev_iteration``), so a reset register
near the gates alone would have moved the limit to the request by about 2 ps. Commit d397063 registers
the whole enable of the branch gate in the clock and reset unit (the request or the core reset of the
cycle before), so that the distribution to the gate clones starts at a register and neither the request
nor the reset crosses the die in the cycle in which it changes. The decoder takes an offered job only in
a cycle that ends on a branch edge. Commit d397063 also moved the routed timing to the seven-metal
extraction rules (``runs/rcx_01.rst``).

This run was ``make signoff THREADS=8`` from an empty build folder on commit d397063. It was stopped at
the start of the ECO stage, because the design review of the change found a fault in the egress
accounting (design review, finding T1) and commit 6596e1e changed the RTL again. Its figures against route
run 09, which had the combinational enable and the kit's extraction rules:

.. list-table::
   :header-rows: 1

   * - Stage, SS setup WNS
     - Route run 09
     - Route run 10
   * - After the tree, after design repair
     - -370.8 ps
     - -3.6 ps
   * - After the tree's repair
     - +5.4 ps
     - +31.0 ps
   * - At global route
     - -72.2 ps
     - -2.4 ps
   * - After repair at global route
     - -6.4 ps
     - +15.9 ps
   * - Routed, extracted
     - +36.5 ps (kit's rules)
     - +44.7 ps (seven-metal rules)

The routed reading of route run 10 is on rules that read about 5% more wire capacitance than route run
09's, so the register gained more than the 8 ps that the last row shows. Routed hold was -8.3 ps, which
is the ECO stage's to repair, and the router left 0 violations. Cell area after the repair at global route
was 8,818 um2 against 8,849.
