Upwind-FEC integration notes
============================

The chip places sixteen copies of Upwind-FEC, one for each optical lane. Each copy is a hard block on the
seven-metal stack: its signals and its power grid use M1 to M7, and nothing lies above M7. The chip gets
the block as a GDS, a LEF abstract, a netlist, parasitics, constraints and Liberty timing models, all built
by ``make views`` from the final database.

Release 1.2 (route run 20, build inputs of ceacf7b) is signed off: its ``make signoff`` from an empty
build folder ended with SIGNOFF PASS (29 checks in both modes at SS, TT and FF, every net extracted with
the seven-metal rules of ``flow/tech.py``), and every own final check passed. It mends five faults of the
receive path's RTL that release 1.1 (route run 11, build inputs of 99865ff, SIGNOFF PASS) has
(specification, section RTL freeze), and thins the M6 and M7 straps. The measured figures
stand in the section Figures of the current run, and the pin places in the table of pins, so that the
text does not repeat them.

Outline and pins
----------------

The outline is fixed at 216.86 x 166.86 um (specification, section Floorplan). Route run 06 was built on
it, and its abstract measures 216.864 x 166.86 um. Data flows from west to east, and each interface has
its own side.

.. list-table:: Pins by side
   :header-rows: 1

   * - Interface
     - Side
     - Layer
     - Placement on route run 06
   * - ``dsp_llr``, ``dsp_valid``, ``dsp_start``
     - West
     - M4
     - ``dsp_llr`` in bit order along the channel-store column (y = 16.5 to 150.4 um, about 0.53 um apart),
       ``dsp_valid`` and ``dsp_start`` at y = 83.4 and 83.3 um
   * - ``eg_data``, ``eg_valid``, ``eg_last``, ``eg_ready``
     - East
     - M4
     - ``eg_data`` in bit order along the flit buffer (y = 48.7 to 132.4 um, about 0.33 um apart), the
       other three among the ARQ pins
   * - ``arq_req_*``, ``arq_peer_*``
     - East
     - M4
     - Between ``eg_data`` pins around the middle of the east edge (y = 81.4 to 85.5 um)
   * - ``s_axi_*``, ``axi_phase``
     - South
     - M5
     - x = 104.4 to 112.4 um. The 22 inputs that the block does not read (address bits 1 and 0,
       ``s_axi_wdata[31:16]`` and ``s_axi_wstrb[3:2]``) lie at x = 4.3 to 6.3 um.
   * - ``core_rst_n``, ``axi_rst_n``, ``test_mode``, ``scan_en``, ``scan_out``
     - North
     - M5
     - x = 107.5 to 109.4 um
   * - ``scan_in``
     - North
     - M5
     - x = 191.3 to 192.8 um
   * - ``core_clk``
     - North
     - M5
     - 8 um from the north-east corner (x = 208.86 um)
   * - ``VDD``, ``VSS``
     - Over the core
     - M7
     - 35 VDD and 35 VSS vertical straps that carry the feed points (section Power)

Every pin stands on a track at the die edge. Pins stand at least two tracks apart (0.096 um), except on
the east edge between y = 81.5 and 85.5 um, where 13 ARQ and egress control pins sit one track (0.048 um)
from an ``eg_data`` pin.

Clocks
------

``core_clk`` enters on the north edge at the east corner, where the chip's spine passes. A trunk runs from
the pin to an H-tree, and every register sees exactly one last-stage gate or buffer below the tree. The
tree targets 350 ps of insertion at SS, 420 ps behind the divider. The port budgets count from the mean
clock arrival at the block's registers, so the chip's tree should bring the clock to the ``core_clk`` pin
about that much earlier than to the chip's own registers that exchange data with the block. The figures
table gives the mean arrival at each corner, the latest register's insertion, the skew, and the clock-tree
path arcs that the Liberty models carry for the chip's tree builder.

``axi_clk`` is made inside the block by a divide-by-two clock gate and never leaves it. It rises on every
other rising edge of ``core_clk``, and ``axi_phase`` is high in the core cycle that ends on a rising edge of
``axi_clk``. The chip's AXI interconnect for this port runs on a divided clock of its own, derived from the
same ``core_clk``, and aligns to the block with ``axi_phase``: it changes the AXI inputs and samples the
outputs only at core edges that end a cycle in which ``axi_phase`` is 1.

Resets
------

Both reset pins are asynchronous at the pin and synchronized on ``core_clk`` inside the block, so
``core_clk`` must run while either one is low. Each must be held low for at least 8 core cycles. Either
pin may be released first, since the block stretches its AXI reset over at least two ``axi_clk`` edges.
A reset of one domain alone must not overlap a reset of the other, because any overlap, even of one core
cycle, clears the link state as a power-on does.

.. list-table:: What each reset does
   :header-rows: 1

   * - Reset
     - Effect
     - When to use it
   * - Both pins low together
     - Everything is cleared, the link state too: ``next`` becomes 0 and the forwarded acknowledgment
       invalid. ``axi_clk`` pulses every core cycle, so that the AXI registers take their reset.
     - Power-on, and only then, because the far end must restart its numbering as well
   * - ``core_rst_n`` alone
     - Ingress, decoder, retransmission tables, flit buffer, egress and counters are cleared, and groups in
       flight are lost. ``next``, the last forwarded acknowledgment, the AXI registers and ``axi_clk`` are
       kept.
     - Safe in traffic: the far end's resends recover the lost groups, and the numbering carries on
   * - ``axi_rst_n`` alone
     - ``CTRL`` and ``NAK_PERIOD`` return to their reset values, and an AXI transfer in flight is dropped.
       The core keeps running with the reset configuration.
     - Recovery of the register port

No port accepts a transfer while the logic behind it is in reset. A DSP beat in the first cycle after a
core reset ends is taken, and an AXI access in the first ``axi_clk`` cycle after either reset ends is
served (interface document, section Clocks and resets).

Power
-----

Each rail is fed on M7 at points on a 40 um lattice. Every VSS point stands one strap step (0.714 um) east
and north of its VDD point, the first column of points lies 2 um inside the west core edge, and one row
runs through the middle of the decoder row. ``make signoff`` writes the coordinates from the final grid
into the sign-off configuration's feed-point list. A point beside the macros delivers about 13 mA
(specification, section Power grid).

The block's static drop comes on top of the drop in the chip's grid above the feed points, so the chip's
budget for each rail must leave room for the block's figure in the figures table.

The block's M6 and M7 straps take at most a quarter of those layers' tracks. The abstract closes M1 to M5
over the whole die, and on M6 and M7 it blocks only the block's own straps and wires, widened by one
pitch. The chip can route across the block in the tracks that are left, which the figures table counts.
The block's parasitics were extracted without any chip wire above it, so the chip's timing must extract
such wires together with the block's nets.

Link protocol
-------------

The block is the receiving half of a selective-repeat ARQ link. The transmitting half is the chip's local
transmitter, and it must do the following for the link to work:

- Keep at most 32 groups unacknowledged, and resend a NAKed group bit for bit. A NAK of a number that it
  no longer holds is ignored.
- Free its copies below each cumulative ACK that the block forwards on ``arq_peer_*``, and resend each NAK
  forwarded there. A forwarded NAK always comes before an ACK forwarded in the same cycle.
- Put each request from ``arq_req_*`` into the acknowledgment field of a later group, with bit 15 set for
  a NAK. The requests are one-cycle pulses without a ready, so the transmitter must queue them.
- When its window is full, send control groups (bit 15 of the sequence field set, flit columns zero) that
  carry its current acknowledgment field. Without them, two ends that both wait on a long decode stop for
  good.

Sequence numbers are 15 bits on both sides of the link. The ACK round trip should stay under about 90
cycles, or an 8-iteration decode at the edge of the window stalls the far transmitter for a while
(specification, section Timing of a long decode).

Port budgets
------------

The budgets count from the mean clock arrival at the block's registers. Inputs are budgeted for a
``BUFx2_ASAP7_75t_R`` driver and outputs for a 4 fF load, and every port has its own buffer inside the
block. The hold side of an input budget (0 ps) counts the driver's own delay: with an ideal edge at the
pin, the DSP and scan inputs miss hold at FF by a few picoseconds (figures table).

.. list-table:: Port budgets
   :header-rows: 1

   * - Ports
     - Side
     - Budget
   * - ``dsp_*``
     - West
     - Input delay 400 ps on ``core_clk``
   * - ``eg_valid``, ``eg_data``, ``eg_last``
     - East
     - Output delay 560 ps on ``core_clk``
   * - ``eg_ready``
     - East
     - Input delay 560 ps on ``core_clk``
   * - ``arq_*``
     - East
     - Output delay 610 ps on ``core_clk`` (the transmitter is across the die)
   * - ``s_axi_*``
     - South
     - Input and output delay 1.0 ns on ``axi_clk`` (two ``core_clk`` cycles, section Views)
   * - ``axi_phase``
     - South
     - Output delay 560 ps on ``core_clk``
   * - ``scan_in``, ``scan_out``
     - North
     - Input delay 400 ps and output delay 560 ps on ``core_clk``, in both modes

The block has 16 scan chains on ``scan_in[15:0]`` and ``scan_out[15:0]``, shifted at 100 MHz with
``test_mode`` and ``scan_en`` both 1. The scan flop has only an inverted output, so a chain with an odd
number of inversions inverts, and the tester's patterns must allow for it. One chain holds only the AXI
domain's flops.

Views
-----

``make views`` builds the views into ``build/flow/views/``, and ``make signoff`` builds them first.
Each is read back by a tool other than its writer before the list ``HANDOFF`` is written there with the
files' checksums.

.. list-table:: Hand-off views
   :header-rows: 1

   * - File
     - Content
     - Written by, read back by
   * - ``upwind_fec.gds``
     - Layout, no shape above M7 (the ``gds`` target's ``8_final.gds``)
     - KLayout from the final DEF, KLayout
   * - ``upwind_fec.lef``
     - Abstract: outline, signal and supply pins, obstructions on M1 to M7
     - OpenROAD, KLayout and ``scripts/check_abstract.py``
   * - ``upwind_fec.v``
     - Netlist without fill, decap and tap cells (tie cells kept)
     - OpenROAD, Yosys and OpenSTA
   * - ``upwind_fec_physical.v``
     - Netlist with every cell and the ``VDD`` and ``VSS`` ports
     - OpenROAD, Yosys
   * - ``upwind_fec_SS.spef``, ``_TT``, ``_FF``
     - Parasitics at each sign-off corner, extracted with the seven-metal rules of ``flow/tech.py`` as the
       sign-off extracts them. ASAP7 has one set of rules for every corner, so the three files differ only
       in their date line.
     - OpenROAD, OpenSTA
   * - ``upwind_fec_func.sdc``, ``upwind_fec_shift.sdc``
     - Constraints of each mode, plain SDC without port drivers
     - OpenROAD, OpenSTA
   * - ``upwind_fec_SS.lib``, ``upwind_fec_FF.lib``
     - Timing models of the functional mode, one corner each, every port on ``core_clk``
     - OpenROAD, OpenSTA and Yosys
   * - ``upwind_fec_ports.txt``
     - Port timing of the models and of the netlist against the budgets above
     - OpenSTA
   * - ``asap7_tech_m7.lef``, ``tech.py``
     - Technology LEF of the seven-metal stack, and ``flow/tech.py``, the script that removes M8, M9 and
       their vias from the kit's technology LEF, routing layers and extraction rules
     - ``flow/tech.py`` (``make tech``)

The constraints carry no ``set_driving_cell``, because the chip's own drivers replace it. A port budget
counts from the clock pin of the register nearest the block's mean arrival, named with
``-reference_pin``. Both SDC files are written in the SS session, so their reference pins are the ones
nearest the mean at SS, and the sign-off picks its own at each corner.

In shift every clock gate has its SE pin at 1. The kit's gates have an unconditional arc from CLK to GCLK
and a falling-only arc under the condition ``ENA + !ENA * SE``. OpenSTA disables an unconditional arc
wherever a conditional arc between the same pins evaluates to 1, which it does with SE at 1, so no rising
edge of ``core_clk`` passes any gate. ``axi_clk``, generated on its gate with ``-divide_by 1``, then starts
there without source latency, and the registers behind the other gates are not clocked at all. The shift
SDC therefore sets the gates' SE pins to don't-care (``set_logic_dc``), which keeps the unconditional arc.
OpenSTA warns once for each of the 964 gates (STA-1521) that the propagated value 1 differs, and lists
the gates' own SE checks, whose data is the constant ``scan_en``, as unconstrained endpoints. The
read-back accepts those and no other unconstrained endpoint in either mode.

Plain OpenSTA, with the netlist, a SPEF and these SDC files and nothing of the project's, reads what the
sign-off reads once the sign-off's port driver is added
(``set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]``). On route run 11's views, one
OpenSTA session for each mode and corner:

.. list-table:: Worst slack (ps), plain OpenSTA on the views with the budget driver, against the sign-off
   :header-rows: 1

   * - Mode and corner
     - Plain OpenSTA, setup and hold
     - Sign-off, setup and hold
   * - Functional, SS
     - +40.2, +27.8
     - +40.2, +27.8
   * - Functional, FF
     - +254.2, +2.0
     - +254.1, +2.0
   * - Shift, SS
     - +8560.6, +27.8
     - +8560.6, +27.8
   * - Shift, FF
     - +8765.5, +2.0
     - +8765.2, +2.0

On route run 09's database, whose sign-off used the kit's rule file, the same reading on views rewritten
with the seven-metal rules gave -21.0 ps of setup at SS against the sign-off's +5.5 ps; on the sign-off's
own parasitics of that run it agreed within 3 ps.

A chip with its own drivers on the ``dsp_*`` inputs gets their hold as the budget driver gives it when its
drivers are at least as slow as a ``BUFx2_ASAP7_75t_R``. With that driver and the sign-off's derates,
plain OpenSTA reads +9.5 ps of hold at the ``dsp_*`` inputs at FF on route run 11's views. Without any
driver the same inputs read +1.1 ps there and +2.9 ps on route run 20 (port report); an ideal edge at the
pin is faster than the budget assumes, so that figure can fall below zero on another layout. The sign-off,
with the budget driver, reads +3.9 ps at FF for the whole block on route run 20.

The Liberty models time every port against ``core_clk``. ``axi_clk`` has no port, so the model is written
with ``core_clk`` reaching the AXI registers through the divider's gate, and each ``s_axi_*`` arc counts
from the ``core_clk`` edge that is also a rising edge of ``axi_clk``. The arcs are single-cycle figures. The
AXI master changes the inputs and samples the outputs only at core edges that end a cycle in which
``axi_phase`` is 1 (interface document, section Clocks and resets; specification, section Clocks, resets,
modes and scan), and the testbench's AXI4-Lite master does exactly that, so the chip's STA must give
these ports two core cycles for setup and check hold at the launching edge, on paths through the pins of
each block instance (``$block`` below):

.. code-block:: tcl

   set_multicycle_path 2 -setup -through [get_pins $block/s_axi_*]
   set_multicycle_path 1 -hold -through [get_pins $block/s_axi_*]

The block's own statement of this relation, against its ports, comes with the views as
``axi_core_clk.sdc``. The port report applies it to the models together with the
``axi_clk`` budgets, each moved to ``core_clk`` by the clock arrival at its reference register. On route
run 09's database with the views rewritten, the models read +793.9 ps of setup and +10.3 ps of hold on the
AXI inputs at SS, and -4.8 ps of hold at FF, where the netlist reads +2.7 ps; on route run 11 the
models read +9.1 ps at SS and -6.4 ps at FF, where the netlist reads +20.1 and +1.7 ps. The models need some further
care:

- The tool that writes them leaves the SDC's 5% derates out of the arcs. Under the chip's own derate, the
  models' port slacks on route run 06 differ from the netlist's by 15 to 34 ps at SS and 6 to 17 ps at
  FF, and by 51 and 41 ps on the scan inputs' setup (the port report has both). The reset pins, which
  have no budget, differ by more. The models therefore serve planning, and the chip's sign-off times the
  block flat.
- Each arc has one value, so the SS model is for setup and the FF model for hold.

Figures of the current run
--------------------------

Every figure below is from route run 20 (runs table, route run 20 record), the layout of release 1.2,
unless it names another run. Figures that rest on the macros' abstract, typical-only timing or assumed
macro power are estimates.

.. list-table:: Route run 20
   :header-rows: 1

   * - Figure
     - Value
     - Source
   * - Die of the views
     - 216.864 x 166.86 um (frozen outline)
     - Final database, abstract
   * - Clock insertion at SS, latest register
     - 347.7 ps for ``core_clk`` (limit 350 ps), 294.8 ps for ``axi_clk`` (limit 420 ps)
     - Own clock-tree check, extracted, 5% derate
   * - Register skew at SS
     - 77.2 ps for ``core_clk`` (limit 80 ps), 12.9 ps for ``axi_clk``. The sign-off reads 69.9 ps.
     - Own clock-tree check, sign-off
   * - Spread of the port registers' clock at SS
     - 31.5 ps from the mean arrival of ``core_clk`` (limit 55.6 ps)
     - Sign-off
   * - Mean register arrival of ``core_clk``
     - 265.5 ps at SS without a port driver on route run 17's views (not read on route run 20's). The
       sign-off, with a ``BUFx2_ASAP7_75t_R`` at the clock pin and the 5% derate, reads 280.0, 221.3 and
       190.1 ps at SS, TT and FF.
     - Views, sign-off
   * - Clock-tree path arcs of the models
     - Route run 06: 218.9 to 312.5 ps at SS, 153.7 to 216.3 ps at FF
     - Liberty models, without derate
   * - Worst setup slack, functional mode
     - +40.8 ps at SS, +189.4 ps at TT, +266.4 ps at FF; at SS from the ``eg_ready`` input to
       ``u_flitbuf.read_index[1]``
     - Sign-off
   * - Worst hold slack, functional mode
     - +29.0 ps at SS, +15.5 ps at TT, +3.9 ps at FF; at FF from a check-node unit's index register to
       ``u_decoder.final_index[287]``
     - Sign-off
   * - Worst slack, shift mode
     - Setup above +8.5 ns at every corner, hold as in the functional mode
     - Sign-off
   * - Slew over the 320 ps limit
     - None at any corner
     - Sign-off
   * - Power at the workload (estimate)
     - 85.9 mW, 73.4 mW of it in the macros' Liberty models
     - Sign-off power check
   * - Static drop at SS (estimate)
     - 2.22% (14.0 mV) on VDD, 1.75% (11.0 mV) on VSS, against 2.5%
     - Sign-off
   * - Strap share of the tracks over the core
     - 23.7% of M6, 23.9% of M7, a track counted as taken where a minimum wire on it would break the
       spacing that a strap's width asks
     - Own floorplan check
   * - Tracks that cross the block free in the abstract
     - 985 of 2,607 on M6 (37.8%), 2,312 of 3,389 on M7 (68.2%)
     - Abstract check
   * - Worst port slack at SS, setup
     - ``eg_ready`` +56.0 ps, ``arq_*`` +126.5 ps, ``scan_out`` +175.0 ps, every other group above +260 ps
     - Port report, netlist without port drivers
   * - Worst port slack at FF, hold
     - ``dsp_*`` +2.9 ps, ``s_axi_*`` +3.6 ps, ``scan_in`` +7.3 ps, ``eg_ready`` +39.1 ps, outputs above
       +49 ps, with an ideal edge at each input pin. The models read -3.9 ps on the ``s_axi_*`` inputs.
     - Port report, netlist without port drivers
