Route run 03: the leaf-level clock tree through routing and the whole sign-off
=============================================================================

This run takes the placed database of run 05 (the scan-output fix of commit 6afad88, otherwise the
floorplan and grid of run 04) through the clock tree of clock tree run 03, routing, fill and GDS, and
then through the whole sign-off and the project's own checks. The flow scripts are those of commit
43f5678, and the run used the folder ``build/flow3`` with a run-time copy of the sign-off configuration
that names this run's files and the feed points of its own grid (regenerated with the grid's own
generator, since the committed list of that time sat 0.55 um off the straps).

Flow
----

.. list-table::
   :header-rows: 1

   * - Stage
     - Setup WNS (ps)
     - Hold WNS (ps)
     - Instances
     - Time
   * - Clock tree and repair (SS and FF, placement estimates)
     - +11.6
     - +3.7
     - 56,501
     - 486 s
   * - Global route (no overflow, 603 mm)
     - -43.6
     - -3.4
     - 56,501
     - 134 s
   * - Repair at global route
     - -8.4
     - +2.7
     - 56,700
     - 245 s
   * - Detailed route, extracted
     - -4.8 (TNS -8.8)
     - -7.1
     - 56,700
     - 4,231 s

Detailed routing on 8 threads, sharing the machine with another run, converged to no violation:
22,180, 5,805, 4,947, 649, 108, 21, 2 and 0 over eight iterations, for 506 mm of wire. Against route run 01
the design has 7,396 fewer instances, mostly hold buffers, and the hold miss at FF fell from -97.5 to -7.1 ps.

ECO stage
---------

The ECO stage found 147 slew violations on extracted parasitics and repaired them with the hold and setup
misses: 17 buffers for slew, 280 hold buffers, one cell swapped, 782 nets' wires destroyed. Its incremental
detailed routing then started with 786,051 violations and had not finished its first iteration after
eight minutes, so it was stopped. The session that reads the routed database has no global routing of its
own, so ``global_route -start_incremental`` appears to route every net again, and the detailed router then
meets its new routes against the old wires. The routed database went to fill unchanged, and the ECO stage
must be reworked before the next run.

The 89 decoder-enable AND gates of the clock tree stage had nets of their own instance names, which Verilator
refuses. Their nets were renamed on the final database (89 nets, no change of shape), and the stage now
names them apart (commit 4c839eb).

Own checks on the final database
--------------------------------

.. code-block:: text

   PASS clocked pins: 0 register clock pins without a clock arrival
   PASS core_clk insertion: 344.8 ps at u_decoder.u_cnu_array.g_unit[61].u_cnu.sign_product$_DFF_P_/CLK (at most 350 ps, 11158 pins, extracted)
   FAIL core_clk skew: 104.1 ps, from 240.7 ps at arq_peer_seq[0]$_SDFFE_PP0P_/CLK (at most 80 ps)
   PASS axi_clk insertion: 297.8 ps at s_axi_rdata[23]$_DFF_P_/CLK (at most 420 ps, 94 pins, extracted)
   PASS axi_clk skew: 12.1 ps, from 285.7 ps at u_regs.read_word[9]$_DFF_P_/CLK (at most 80 ps)
   PASS SLVT share: 0.58% (327 of 56700 cells; at most 25%)
   FAIL utilization: 44.64% (cells 8959 um2, macros 6164 um2, core 33880 um2; 46 +/- 1%)
   PASS M6 straps: 22.2% of 2506 tracks over the core (at most 25%)
   PASS M7 straps: 22.4% of 3301 tracks over the core (at most 25%)
   PASS layer ceiling: no shape above M7 (9 layers checked)
   XCHECK PASS: 986 cycles checked, 43 reads, no unknown control output

The skew comes from two kinds of early sinks. One free register hung straight on an H-tree tap, above the
leaf buffers (240.7 ps, fixed in commit 901d886 by moving such sinks to a leaf net). The macros were fed to
arrive 40 ps ahead of the mean register, and came 44 to 63 ps ahead (241.6 to 260.8 ps) on extracted
parasitics, below the registers' earliest 263 ps. Registers alone span 263 to 345 ps apart from the one on
the tap. The lead must shrink to about 25 ps to stay inside the registers' spread.

Utilization missed low because the design needs fewer hold buffers than the outline was sized for, so the
outline is fixed anew at RTL freeze (see the README).

Sign-off
--------

``signoff run`` with the run-time configuration, ``-j 6 --record``, took about an hour on the shared machine.
Its lines, as printed:

.. code-block:: text

   PASS  lock         2 of 2 items passed, 0 s
   PASS  size         2 of 2 items passed, 76 s
   PASS  structure    7 of 7 items passed, 94 s
   PASS  design       14 of 14 items passed, 121 s
   PASS  crossings    4 of 4 items passed, 243 s
   PASS  coverage     3 of 3 items passed, 680 s
   PASS  lvs          7 of 7 items passed, 805 s
   PASS  placement    4 of 4 items passed, 870 s
   PASS  equiv        6 of 6 items passed, 912 s
   FAIL  electrical   7 of 13 items passed, 950 s
           fail slew/func/SS: 112 pins over; worst u_clkrst.u_decoder_clock_gate.u_icg_clone223/SE 0.3737 ns (at most 0.32), u_clkrst.u_decoder_clock_gate.u_icg_clone222/SE 0.3731 ns (at most 0.32)
           fail slew/func/TT: 84 pins over; worst u_clkrst.u_decoder_clock_gate.u_icg_clone223/SE 0.3736 ns (at most 0.32), u_clkrst.u_decoder_clock_gate.u_icg_clone222/SE 0.373 ns (at most 0.32)
           fail slew/func/FF: 86 pins over; worst u_clkrst.u_decoder_clock_gate.u_icg_clone223/SE 0.3846 ns (at most 0.32), u_clkrst.u_decoder_clock_gate.u_icg_clone222/SE 0.3839 ns (at most 0.32)
           fail slew/shift/SS: 112 pins over; worst u_clkrst.u_decoder_clock_gate.u_icg_clone223/SE 0.3737 ns (at most 0.32), u_clkrst.u_decoder_clock_gate.u_icg_clone222/SE 0.3731 ns (at most 0.32)
           fail slew/shift/TT: 84 pins over; worst u_clkrst.u_decoder_clock_gate.u_icg_clone223/SE 0.3736 ns (at most 0.32), u_clkrst.u_decoder_clock_gate.u_icg_clone222/SE 0.373 ns (at most 0.32)
           fail slew/shift/FF: 86 pins over; worst u_clkrst.u_decoder_clock_gate.u_icg_clone223/SE 0.3846 ns (at most 0.32), u_clkrst.u_decoder_clock_gate.u_icg_clone222/SE 0.3839 ns (at most 0.32)
   PASS  parasitics   3 of 3 items passed, 955 s
   PASS  corners      11 of 11 items passed, 958 s
   FAIL  slack        29 of 36 items passed, 962 s
           fail hold/func/SS: -0.004442 ns (at least 0), scan_in[15] to u_decoder.u_cnu_array.g_unit[35].u_cnu.index[0]$_DFF_P_/SI; 1 of 24656 endpoints miss, by 0.004442 ns in all
           fail hold/func/TT: -0.000785 ns (at least 0), scan_in[15] to u_decoder.u_cnu_array.g_unit[35].u_cnu.index[0]$_DFF_P_/SI; 1 of 24656 endpoints miss, by 0.000785 ns in all
           fail hold/func/FF: -0.001088 ns (at least 0), u_decoder.u_drain.g_lane[27].q[4]$_DFF_P_/QN to u_decoder.u_drain.g_lane[31].q[5]$_DFF_P_/SI; 5 of 24656 endpoints miss, by 0.002749 ns in all
           fail setup/shift/SS: -0.067121 ns (at least 0), core_rst_n to _86089__clone53/ENA; 30 of 24658 endpoints miss, by 1.154 ns in all
           fail hold/shift/SS: -0.004442 ns (at least 0), scan_in[15] to u_decoder.u_cnu_array.g_unit[35].u_cnu.index[0]$_DFF_P_/SI; 1 of 24656 endpoints miss, by 0.004442 ns in all
           fail hold/shift/TT: -0.000785 ns (at least 0), scan_in[15] to u_decoder.u_cnu_array.g_unit[35].u_cnu.index[0]$_DFF_P_/SI; 1 of 24656 endpoints miss, by 0.000785 ns in all
           fail hold/shift/FF: -0.001088 ns (at least 0), u_decoder.u_drain.g_lane[27].q[4]$_DFF_P_/QN to u_decoder.u_drain.g_lane[31].q[5]$_DFF_P_/SI; 5 of 24656 endpoints miss, by 0.002749 ns in all
   PASS  bench        15 of 15 items passed, 1085 s
   PASS  grid         7 of 7 items passed, 1270 s
   PASS  rtl          6 of 6 items passed, 1801 s
   PASS  power        3 of 3 items passed, 1996 s
   PASS  routing      7 of 7 items passed, 2115 s
   PASS  macros       11 of 11 items passed, 2381 s
   PASS  gatesim      24 of 24 items passed, 2542 s
   FAIL  ir           0 of 2 items passed, 2811 s
           fail drop/VDD: 2.7075 % (at most 2.5), 17.1 mV at u_chanstore.g_macro[3].u_rf.u_macro (8.5, 135.072)
           fail drop/VSS: 5.6816 % (at most 2.5), 35.8 mV at u_chanstore.g_macro[2].u_rf.u_macro (8.5, 101.088)
   PASS  exceptions   3 of 3 items passed, 2867 s
   PASS  constrained  19 of 19 items passed, 2869 s
   PASS  clocks       16 of 16 items passed, 2869 s
   PASS  sdc          20 of 20 items passed, 2871 s
   PASS  drc          3 of 3 items passed, 3566 s
   PASS  mutants      2 of 2 items passed, 3658 s
   PASS  goals        1 of 1 items passed, 0 s
   SIGNOFF FAIL upwind_fec (not signed off): 25 passed; failed: ir, slack, electrical; not applicable: frozen, antenna, rebuilt, levels, faults, record

Function passes on the routed netlist: the bench, gate simulation of both netlists from random and all-ones
starts, coverage, equivalence with the synthesized netlist and with the RTL, structure and crossings. Setup
passes at every corner in the functional mode, and the clock checks (clock-pin slew at TT, skew at the port
registers) pass. The misses are in ``signoff/pending``:

- hold of a few picoseconds at each corner, the last violations that the ECO stage should have taken,
- shift-mode setup of -67 ps from ``core_rst_n`` through the scan-mode reset bypass to 30 clock-gate enables,
  which the flow never times, because its constraint mode holds ``test_mode`` at 0,
- 112 slews over 320 ps, on the test-enable nets that each gate's clones share,
- static drop with the first grid, 2.71% on VDD and 5.68% on VSS, at the channel-store column.

The pending list was written after this run, so its verdict reads SIGNOFF FAIL rather than OPEN. The
mutant survivors are those of the first session (21, 25, 96 and 97), and DRC ran on 75 of the die's 374
windows, as the command draws them.
