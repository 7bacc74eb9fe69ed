ECO loss 09: setup from +20.1 ps to +5.5 ps in the second repair round of route run 09
======================================================================================

The ECO stage of route run 09 read setup WNS +20.1 ps after repair round 1 and +5.5 ps after round 2,
although round 2 changed only 12 nets by repair and rerouted 39. The stage's own lines, from
``build/flow/logs/7_eco.log``:

.. code-block:: text

   eco: after round 1 setup WNS 20.1 ps, TNS 0.0 ps, hold WNS 4.9 ps, cell area 8872 um2, 58248 instances
   eco: 6 slew and 0 capacitance violations after round 1
   [INFO RSZ-0034] Found 3 slew violations.
   [INFO RSZ-0038] Inserted 3 buffers in 3 nets.
   [INFO RSZ-0032] Inserted 3 hold buffers.
   [INFO RSZ-0098] No setup violations found
   eco: round 2: 12 nets changed by the repair, 15 more cross the 6 changed cells
   eco: round 2: 39 nets to reroute, every other signal net keeps its wire
   eco: after round 2 setup WNS 5.5 ps, TNS 0.0 ps, hold WNS 5.1 ps, cell area 8872 um2, 58254 instances

The loss is on one path, and the two slew buffers that round 2 added to it cost it more delay than
they saved in setup time. The routing of nets outside the reroute list played no part.

What was run
------------

The path was timed in OpenSTA 3.1.0 on one thread (``sta -no_init -exit``), with the SS Liberty of
``build/flow/lib`` and the kit's two macro models, on the hand-off netlist ``views/upwind_fec.v`` of
route run 09. Each session read one SPEF: ``7_eco_1.spef`` (extracted after round 1) or
``7_eco_2.spef`` (after round 2). Two constraint sets were read. The hand-off ``upwind_fec_func.sdc``
(func mode, propagated clocks and 5% derates included) gives the figures below. The flow's own
``constraints/*.sdc`` with no mode set and the clock tree marked as built is how the ECO stage reads
them, and gives the same paths within 0.002 ps.

The hand-off netlist is the netlist after round 2. Read with it, ``7_eco_1.spef`` leaves 6 nets
unannotated (``net7820`` to ``net7825``, the outputs of the six cells that round 2 inserted), 6 drivers
partly annotated and 150 pins named in the SPEF but no longer on their net (STA-1651). That session
reads +37.8 ps with a different worst path, so it does not stand for round 1. For round 1 the session
took the six round-2 buffers out again before reading the SPEF (loads moved back to the input net,
buffer and output net deleted, in OpenSTA's netlist edit commands):

.. code-block:: text

   revert wire7836 (BUFx2_ASAP7_75t_L): net7534 -> net7820, 7 loads
   revert load_slew7837 (BUFx12f_ASAP7_75t_R): net7535 -> net7821, 31 loads
   revert load_slew7838 (BUFx6f_ASAP7_75t_L): net2751 -> net7822, 34 loads
   revert hold7839 (BUFx2_ASAP7_75t_R): _06974_ -> net7823, 1 loads
   revert hold7840 (BUFx2_ASAP7_75t_R): _09352_ -> net7824, 1 loads
   revert hold7841 (BUFx2_ASAP7_75t_R): _11498_ -> net7825, 1 loads

The rebuilt round-1 netlist reads ``7_eco_1.spef`` with no STA-1651 warning and the same 35 unannotated
drivers as the final netlist with ``7_eco_2.spef`` (22 AXI4-Lite input ports, 12 outputs of one macro
and one clock buffer). Worst setup slack, SS, from these sessions:

.. list-table::
   :header-rows: 1

   * - Netlist and SPEF
     - func SDC
     - Flow constraints
     - ECO log
   * - Round 1, ``7_eco_1.spef``
     - +20.11 ps
     - +20.11 ps
     - +20.1 ps
   * - Final, ``7_eco_2.spef``
     - +5.50 ps
     - +5.51 ps
     - +5.5 ps

The SPEFs were compared net by net with a scratch Python reader (total capacitance, ground and coupling
capacitance, resistor sum and pin count of every ``*D_NET``, and the coupling capacitance between each
pair of nets). The cell positions come from ``7_eco.odb`` read in OpenROAD on one thread. The scripts were
scratch files outside the repository and are not kept.

The worst path
--------------

Both SPEFs give the same worst path: ``u_clkrst.core_rst_n_sync$_DFF_P_`` through the decoder-enable
buffer tree to the clock-gate enable ``_86089__clone53/ENA`` (ICGx3). The launch and capture clock
paths read the same in both sessions. The data path differs only where round 2 inserted
``load_slew7837`` and ``wire7836``. Times in ps, func SDC:

.. list-table::
   :header-rows: 1

   * - Stage
     - Round 1
     - Round 2
     - Change
   * - Launch clock at ``core_rst_n_sync/CLK``
     - 255.29
     - 255.29
     - 0.00
   * - Clock pin to ``wire7551/A`` (11 stages, nets unchanged)
     - 442.57
     - 442.57
     - 0.00
   * - ``wire7551/A`` to ``load_slew5139/A``
     - 137.32
     - 160.00
     - +22.68
   * - ``load_slew5139/A`` to ``load_slew7550/A`` (5 stages, nets unchanged)
     - 209.21
     - 204.93
     - -4.28
   * - ``load_slew7550/A`` to ``_86089__clone53/ENA``
     - 152.05
     - 170.86
     - +18.82
   * - Data arrival
     - 1196.43
     - 1233.65
     - +37.22
   * - Capture clock at ``_86089__clone53/CLK``
     - 1317.72
     - 1317.72
     - +0.003
   * - Setup time of the clock gate
     - 80.09
     - 57.48
     - -22.61
   * - Slack
     - +20.11
     - +5.50
     - -14.61

The three segments that changed, in the sessions' own lines (fanout, capacitance in fF, slew and delay
in ps). Round 1:

.. code-block:: text

    41   51.7969   21.1549   46.3810  744.2386 v wire7551/Y (BUFx16f_ASAP7_75t_R)
                  274.1431   90.9357  835.1744 v load_slew5139/A (BUFx12f_ASAP7_75t_SL)
    15   38.0189  122.7642   42.1749 1086.5559 v load_slew7550/Y (BUFx3_ASAP7_75t_L)
                  334.5607  109.8710 1196.4270 v _86089__clone53/ENA (ICGx3_ASAP7_75t_SL)

Round 2:

.. code-block:: text

    11   15.2883   23.6648   45.1601  743.0156 v wire7551/Y (BUFx16f_ASAP7_75t_R)
                   25.4285    3.5036  746.5193 v load_slew7837/A (BUFx12f_ASAP7_75t_R)
    31   39.9626   20.7123   33.8679  780.3872 v load_slew7837/Y (BUFx12f_ASAP7_75t_R)
                  234.0881   77.4681  857.8553 v load_slew5139/A (BUFx12f_ASAP7_75t_SL)
     9   14.9471   54.0902   39.1889 1101.9716 v load_slew7550/Y (BUFx3_ASAP7_75t_L)
                   80.2273   21.4031 1123.3746 v wire7836/A (BUFx2_ASAP7_75t_L)
     7   23.5232  120.0927   65.7290 1189.1036 v wire7836/Y (BUFx2_ASAP7_75t_L)
                  169.5385   44.5436 1233.6472 v _86089__clone53/ENA (ICGx3_ASAP7_75t_SL)

The nets of the path in the two SPEFs (wire capacitance without pins, resistor sum):

.. list-table::
   :header-rows: 1

   * - Net (driver)
     - After round 1
     - After round 2
     - Rerouted in round 2
   * - ``net7535`` (``wire7551``)
     - 30.30 fF, 10,227 ohm, 42 pins
     - 7.11 fF, 2,454 ohm, 12 pins
     - yes
   * - ``net7821`` (``load_slew7837``, new)
     - none
     - 24.47 fF, 7,603 ohm, 32 pins
     - yes
   * - ``net7534`` (``load_slew7550``)
     - 31.64 fF, 6,965 ohm, 16 pins
     - 11.02 fF, 3,638 ohm, 10 pins
     - yes
   * - ``net7820`` (``wire7836``, new)
     - none
     - 20.55 fF, 4,057 ohm, 8 pins
     - yes
   * - 16 other data nets
     - 
     - resistance equal, capacitance within 0.073 fF (``net5102``)
     - no
   * - 14 clock nets of launch and capture
     - 
     - resistance equal, capacitance within 0.003 fF
     - no

Every net of the path whose wire changed is in the round-2 reroute list. Launch arrival is 255.2877 ps
in both sessions and capture arrival moves by 0.003 ps. Among the 766 nets with ``clk`` in their name,
7 changed total capacitance by more than 1% (the largest change 0.137 fF, ``clknet_leaf_39_core_clk``).
The clock net in the reroute list, ``dec_clk_clone21`` (1.98 to 1.85 fF), is not on this path.

In the sessions with the flow's constraints, the round-1 netlist had 6 slew violations after round 1,
all on ``net7534`` (limit 320 ps):

.. code-block:: text

   _86089__clone53/ENA                   320.0000  356.1866  -36.1866 (VIOLATED)
   _86089__clone52/ENA                   320.0000  355.1925  -35.1925 (VIOLATED)
   _86089__clone33/ENA                   320.0000  345.1303  -25.1303 (VIOLATED)
   _86089__clone35/ENA                   320.0000  339.5462  -19.5462 (VIOLATED)
   _86089__clone34/ENA                   320.0000  331.5166  -11.5166 (VIOLATED)
   _86089__clone32/ENA                   320.0000  321.4498   -1.4498 (VIOLATED)

After round 2 none is left, and the worst slew slack is +60.6 ps. The other clock gates on ``net7820``
that are among both sessions' ten worst endpoints lost setup slack as well (``_86089__clone52`` from
+39.65 to +25.12 ps, ``_86089__clone33`` from +44.98 to +31.88 ps, ``_86089__clone35`` from +47.96 to
+36.71 ps, ``_86089__clone32`` from +49.69 to +39.80 ps).

In ``7_eco.odb`` ``load_slew7837`` is at (50.7, 59.7) um,
3.5 um from ``wire7551`` at (54.1, 59.7) um, while its load ``load_slew5139`` is at (41.2, 111.0) um,
51 um higher. ``wire7836`` (BUFx2) is at (44.1, 96.9) um, 46 um below its driver ``load_slew7550`` at
(29.3, 142.8) um and 82 um left of ``_86089__clone53`` at (126.5, 87.5) um.

Nets that changed across the block
----------------------------------

Between ``7_eco_1.spef`` (59,582 nets) and ``7_eco_2.spef`` (59,588 nets, the 6 new ones added):

.. list-table::
   :header-rows: 1

   * - Change between the SPEFs
     - Nets
     - In the reroute list
     - Not in the list
   * - Total capacitance by more than 1%
     - 526
     - 25
     - 501
   * - Total capacitance by more than 5%
     - 150
     - 17
     - 133
   * - Total capacitance by more than 10%
     - 62
     - 9
     - 53
   * - Resistor sum or pin count, any change
     - 32
     - 32
     - 0
   * - New nets
     - 6
     - 6
     - 0

Of the 39 listed nets, 6 are new, 32 changed resistance or pin count and ``_00899_`` came out the same.
Of the 59,549 nets outside the list, none changed its resistor sum or pin count, so their capacitance
changes come from coupling and not from their own wires. 398 of the 501 have a coupling capacitor to a
listed net in one of the two SPEFs. The largest change, ``net3819`` (16.19 to 13.85 fF), is 2.59 fF less
coupling to the rerouted ``net2073``. The other 103 change by small amounts. The extractor grounds
couplings under 0.1 fF (RCX-0440), so a coupling to a moved net can appear as ground capacitance. These
nets were not traced one by one. A wire moved to another track at the same length and via count keeps its
resistance, and this comparison would not see it. No round-1 database exists to compare the wires
themselves.

Cause
-----

Round 2's repair was a slew repair. After round 1, ``load_slew7550`` (BUFx3) drove 38 fF with up to
356 ps at six clock-gate enables, and ``wire7551`` drove 52 fF with 274 ps at ``load_slew5139``. Both
nets are on the block's worst setup path, and ``repair_design`` buffered both. ``load_slew7837`` was
placed next to its driver, so the 51 um wire to ``load_slew5139`` stayed on its output. It added 37.4 ps
of cell and wire delay and saved 13.5 ps on the remaining wire (77.5 against 90.9 ps). ``wire7836`` is a
BUFx2 that drives 23.5 fF out to a clock gate 82 um away. It added 65.7 ps of cell delay and 21.4 ps of
wire delay in front of it, and the enable still sees 170 ps of slew. Arrival at ``_86089__clone53/ENA``
grew by 37.2 ps, while the sharper enable slew cut the clock gate's setup time by 22.6 ps (80.1 to
57.5 ps). The net loss is 14.6 ps, from +20.11 to +5.50 ps. The setup repair that followed in the same
round reported no violation, and the log shows ``[WARNING EST-0027] no estimated parasitics. Using wire
load models.`` before each repair call of the round. Every net of the path whose wire changed was
changed by the round-2 repair and is in its reroute list. The clocks did not move, and no net outside
the list changed its resistance.

What was not run
----------------

- The FF corner and hold were not timed. The ECO stage times setup at SS and FF together. Only SS was
  run here, and it reproduces the stage's figures.
- The sign-off's own timing setup was not run on these SPEFs.
- The parasitics that ``repair_design`` and ``repair_timing`` used for the new nets in round 2 were
  not reproduced. The EST-0027 line is the log's and was not traced further.
- Wire geometry was not compared. The stage keeps no database after round 1, so the count of changed
  nets rests on the SPEF values alone. The 103 capacitance changes that have no coupling to a listed net
  were not traced.
- No fix was tried, such as a larger or better-placed buffer, or keeping this path out of the slew
  repair, and the stage was not run again.
