Upwind-FEC design review
========================

The plan was reviewed twice, each time by readers who had no part in it and who worked concrete cases
through it. The first review (R1 to R14), before design work, covered ordinary operation, limits, errors,
mode changes and budgets. The second (S1 to S5), during design, read the plan against the requirements
without running anything. Every
finding below held for the plan, and the fix is now part of the specification.

.. list-table:: Findings
   :header-rows: 1
   :widths: 6 38 8 28 20

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R1
     - A held copy had no number. A clean resend freed nothing, so the next group that failed alone was
       summed with an unrelated held copy and lost.
     - High
     - Every kept group carries its raw header number as a tag. Combine only on equal tags and let the CRC
       judge. Free the held copy when its number is stored, leaves the window or its combine fails.
     - Bench runs ``failure``; Murphi pipeline model
   * - R2
     - Layers 1 and 2 of a group's first iteration subtracted the previous group's messages, or the
       power-up contents of the macros.
     - High
     - R_old is zero in every layer of the first iteration, by a per-layer flag cleared at group start.
     - Bench run ``decode_heavy``, gate simulation from random and all-ones starts
   * - R3
     - A drain that waited for its flit slot had its state overwritten by the next group's finalize, so a
       converged group was drained wrong and NAKed.
     - High
     - The drain copies the finalized state into an idle register and never waits.
     - Bench run ``slot_race``; decoder unit bench
   * - R4
     - Ingress and the drain wrote one flit slot at once, so a flit was lost or delivered raw.
     - High
     - Flit slot states free, ingress, decoder and full. The drain takes over an ingress claim, and ingress
       never claims a decoder slot.
     - Bench run ``slot_race``; Murphi pipeline model
   * - R5
     - After a core reset ``next`` returned to a fixed value while the peer was far away, so every group was
       dropped as a duplicate for good.
     - High
     - ``next`` is kept over a core reset alone (S1 replaces the plan's first fix).
     - Bench run ``core_reset``; Murphi message model
   * - R6
     - The divider stopped during a core reset, so an AXI reset released with it never acted.
     - High
     - The divider is held only while both resets are asserted, and the AXI reset is stretched over two
       ``axi_clk`` edges.
     - Bench run ``axi_reset``; four-state Icarus run
   * - R7
     - A combined decode's first iteration read 72 columns and took 168 cycles, over the 132 allowed.
     - High
     - A 72-cycle pre-pass writes the sums into a free variable-node slot, then every iteration takes 132
       cycles.
     - Iteration-length assertion in the decoder, bench run ``failure``
   * - R8
     - Thirteen macros and seven channels needed 203.6 um in a row of a 200 um core.
     - High
     - The channel store became a column on the west side, and the north row keeps four pairs and the flit
       buffer.
     - Placed floorplan and the CI floorplan check
   * - R9
     - The forwarded acknowledgment went backwards when a slow decode finished after newer groups, or when a
       resend carried an old field.
     - Medium
     - Forward an ACK only when it is newer, and keep the newer of two in one cycle.
     - Bench run ``peer_field``
   * - R10
     - A counter clear held for two core cycles erased an event counted in the second, and a one-cycle event
       sampled on ``axi_clk`` was missed half the time.
     - Medium
     - The core acts on an AXI command once, and every event-driven bit lives in the core domain.
     - Bench run ``registers``
   * - R11
     - The NAK rules could not exclude groups whose number was not yet known, so queued groups were NAKed.
     - Medium
     - The NAK rules skip the tags of all kept groups until their decodes end.
     - Murphi pipeline model; bench run ``overload``
   * - R12
     - Static drop reached 18.9 to 26 mV beside a band of macros on the die edge, against 15.75 mV at SS.
     - Medium
     - The macro row stands about 30 um in from the edge, M5 is denser over the macros, and drop is judged at
       SS from feed points on a 40 um lattice.
     - Sign-off ``ir`` at SS
   * - R13
     - Insertion from the north-east corner exceeded 350 ps at SS, and the setup budget left out
       clock-to-output, setup and the clock derate.
     - Medium
     - SLVT trunk and upper levels, a per-stage insertion budget, and the corrected setup budget of 0.87 to
       0.90 ns.
     - The project's insertion and skew script after the clock tree
   * - R14
     - At 92.23% valid the offered rate was just under 53.125 Gb/s, so no run could pass.
     - Medium
     - The workload drives 12 valid beats in 13 cycles and ``line_gbps`` counts 2,304 bits per group
       delivered in order.
     - Bench run ``workload`` (``FIGURE line_gbps``)
   * - S1
     - With ``next`` taken from the first good group, a correctable group 0 decoded after a clean group 1 was
       dropped as a duplicate, and after a core reset the peer's replay was dropped the same way.
     - High
     - ``next`` is 0 after power-on and is kept over a core reset alone.
     - Bench runs ``core_reset`` and ``decode_heavy``; Murphi message model
   * - S2
     - Clipping L to 6 bits while the next iteration subtracted the full R turned correct bits wrong in the
       third iteration.
     - High
     - R is limited to 7, or to 5 in a combined decode, so L never needs clipping.
     - Model test on the worst-case message growth; decoder overflow assertion
   * - S3
     - After a core reset the last forwarded acknowledgment was 0 while the peer stood near 40,000, so every
       later field looked older and the transmit direction hung.
     - High
     - The last forwarded acknowledgment is kept over a core reset, with a valid bit cleared at power-on.
     - Bench runs ``core_reset`` and ``peer_field``
   * - S4
     - A NAK had no field to cross the link, so the far transmitter was never asked to resend.
     - High
     - Bit 15 of the acknowledgment field is a NAK flag, sequence numbers are 15 bits, and
       ``arq_peer_nak`` forwards NAKs without the newer-than test.
     - Bench run ``peer_field``
   * - S5
     - Two ends whose first groups both needed eight iterations filled each other's windows with groups
       carrying old acknowledgments, and the link stopped for good.
     - High
     - A transmitter with a full window sends control groups with its current acknowledgment field, and the
       receiver forwards their field without storing them.
     - Bench run ``control``; Murphi message model

Review of the registered decoder clock request
----------------------------------------------

The decoder's branch-clock enable became a register of the decoder's clock request and the core reset, and
the decoder's ``job_ready`` is ANDed with that register. The review worked the resets through this design
by reading the clock and reset unit, the decoder, its sequencer and drain, retransmission control and the
flit buffer, and by simulation. The bench runs ``core_reset``, ``axi_reset``, ``registers``,
``decode_heavy``, ``failure``, ``slot_race``, ``overload``, ``workload``, ``stall`` and ``control`` pass
on this RTL, and so does the four-state Icarus run. A probe run, not kept in the repository, forced the
synchronized core reset to begin in a chosen cycle and compared the decoder's registers across every
branch edge taken with every request term low. The same probe bench, driving only the pins, made T1.

.. list-table:: Findings
   :header-rows: 1
   :widths: 6 38 8 28 20

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - T1
     - A flit whose last word moves at the edge of a core reset's start is delivered but not counted, so
       ``next`` stays behind the port. Case A: ``eg_last`` moves in the last cycle before the
       synchronized reset, ``flit_delivered`` is 1 in the reset's first cycle, and retransmission control
       ignores it because ``next`` advances only without the core reset. Case B: ``eg_valid`` is still 1
       in the reset's first cycle, the receiver takes the last word, and the flit buffer's reset branch
       clears ``flit_delivered``. After the reset the block NAKs the delivered number and delivers the
       flit again when it is resent. Case B from the pins alone: with ``eg_ready`` held at 1,
       ``core_rst_n`` falls in the cycle after word 5 of flit 32 moves. The synchronized reset's first
       cycle shows ``eg_valid``, ``eg_ready`` and ``eg_last`` at 1 with ``next`` at 32, and about 70
       cycles later NAK 32 goes out with 33 flits delivered. Case A appeared in the probe run (flit 120).
       The fault is older than this change.
     - High
     - ``next`` counts every ``eg_last`` handshake whatever the core reset does, because ``next`` is link
       state: ``flit_delivered`` has no reset branch, and its advance in retransmission control is
       cleared only by the link reset. Holding ``eg_valid`` at 0 at the port during the core reset would
       have covered case B only, and would have put the reset on an output path.
     - Bench run ``core_reset``, whose last phase aims four resets at words 4 to 7 of a flit with
       ``eg_ready`` held high (also alone as ``+test=egress_reset_edge``). Before the fix it stopped
       with "NAK 292 outside the window at 293"; after it, the run passes with 560 flits and 29 resends.

The cases below hold. Each line says what was worked and which run covers it.

- Core reset alone with the decoder idle, with a job offered but not yet taken, in the cycle in which the
  job would have been taken, mid-decode, mid-drain and at the result flag: the probe run began the reset
  in 3, 2, 1, 2, 2 and 2 of these states. In every case the decoder held its reset state in the first
  cycle after the reset, and no decoder output that the core reads was active while the branch was
  stopped. The sequencer's own ``job_ready`` carries the reset, so an offer is never taken in a reset
  cycle. Bench run ``core_reset`` covers the reset in mid-traffic.
- The extra branch edge after the reset ends and after the request falls: in the 12 resets that the
  probe run completed, the only register that changed on such an edge was ``drain_column``, from its
  reset value to the drain's idle column, with ``drain_valid`` at 0. Retransmission control, its CRC
  and the flit buffer read ``drain_column`` and ``drain_data`` only with ``drain_valid``, so the edge
  changes nothing in effect. No memory was read or written on such an edge.
- The first decoder job after the reset waits one cycle for the branch, as the specification states, and
  the offer is held by retransmission control until it is taken (read in the RTL; bench run
  ``core_reset``).
- AXI reset alone and both resets together do not reach the new register except through the core
  reset: bench run ``axi_reset`` and the four-state Icarus run. At power-on the register is unknown
  for three cycles and is 1 from the first cycle in which the synchronized core reset is known, and
  the decoder's control state is known from then on (four-state run with a probe, not kept).
- The first DSP beat after a core reset is covered by bench run ``core_reset``, and the first AXI read
  after an AXI reset by bench run ``axi_reset``. The register cannot change what a port does in the
  first cycle after a reset, since the decoder's first output follows a job, which follows a complete
  group (read in the RTL).

Not worked: scan shift and capture with the new register was only read in the RTL (the gate passes the
clock while ``scan_en`` is 1, and in capture its enable is the scan flop's loaded value), and no capture
simulation was run. The scan flush check through every chain of route run 11's routed netlist, where the
new register sits in a chain, passed afterwards; it covers shift only. The first ``arq_*`` and ``s_axi_*`` access after a
core reset was not simulated in its first cycle. The probe run stopped at T1 after 12 of its 20 aimed
resets, so the aimed resets after that point were not worked. The flow's gate cloning with the
registered enable was not reviewed.
