RCX 01: the seven-metal extraction rules against the kit's rules
=================================================================

On route run 03, OpenRCX gave 86.4 pF of wire capacitance with the seven-metal rules that
``flow/tech.py`` writes (``rcx_m7.rules``), and 82.0 pF with the kit's ``rcx_patterns.rules``.
The block has no shape above M7, and every table the two files share is identical, so this run traces where the
5.3% comes from. The cause is in how OpenRCX indexes its OVERUNDER tables. Read on a seven-metal
technology, the kit's file makes the extractor pick the wrong table. The seven-metal file is the right one,
and ``flow/tech.py`` stays as it is.

What was run
------------

All runs use OpenROAD 26Q2 on copies, in a scratch directory outside the repository, of the final routed
database of route run 09 (``8_final.odb``), of the kit's rules and of the seven-metal rules in the
build's ``tech`` directory. The extraction settings are the ones in ``read_routed_parasitics`` of
``flow/stage.tcl``::

   read_db 8_final.odb
   define_process_corner -ext_model_index 0 X
   extract_parasitics -ext_model_file RULES
   write_spef full_RULES.spef

run as ``openroad -no_init -no_splash -exit -threads 4``, once with each rule file. The per-layer
figures come from a second pair of runs with ``-max_res 0``, so that each RC segment holds one wire shape.
There the layer of each ``dbRSeg`` was taken from its wire shape, and its capacitance (with the coupling at
its node, miller factor 1) and resistance were summed by layer. The totals of these runs agree with the
first pair to 0.001 pF. A test block read from a small DEF on the seven-metal technology LEF holds the
isolated wires worked by hand below.

Rule files by section
---------------------

The kit's file has ``LayerCount 10``, one density model (``DensityRate 1 0``) and 368 ``Metal`` sections.
The seven-metal file has ``LayerCount 7``, the same density model and 166 sections. Of these, 164 are
identical to the kit's. ``strip_rcx`` drops 202 sections: every section of M8 to M10, every UNDER,
DIAGUNDER and OVERUNDER table of M1 to M7 whose neighbour above is M8 to M10, and the OVERUNDER section of
M7. It empties the width tables of ``Metal 7 UNDER`` and ``Metal 7 DIAGUNDER``, in the same form as the
kit's ``Metal 10`` sections.

OpenRCX reads the sections in a fixed order. With ``LayerCount N`` it reads UNDER and DIAGUNDER only for
metals 1 to N-1 and OVERUNDER only for metals 2 to N-1. So the emptied M7 UNDER and DIAGUNDER tables and the
missing M7 OVERUNDER section are never read, and no default takes their place. Resistance comes from the
RESOVER tables, which are the same in both files.

Cause
-----

OpenRCX stores the table of metal m over metal u and under metal o at index
(L - m - 1)(u - 1) + (o - m - 1), where L is the rule file's ``LayerCount`` plus one. When it extracts,
it computes the same index with L set to the smaller of the technology's routing layer count plus one and
the rule file's. On the seven-metal technology that is 8 with either file. The seven-metal file was stored with L = 8,
so every lookup lands on its own table. The kit's file was stored with L = 11. Every OVERUNDER lookup with
a lower neighbour above M1 then reads another table, one whose upper neighbour is further away:

.. list-table::
   :header-rows: 1

   * - Wire between (what the layout has)
     - Table read from the kit's file
   * - M3 over M2, under M4
     - M3 over M1, under M8
   * - M3 over M2, under M5
     - M3 over M1, under M9
   * - M3 over M2, under M6
     - M3 over M1, under M10 (empty table)
   * - M4 over M3, under M5
     - M4 over M2, under M5
   * - M4 over M2, under M5
     - M4 over M1, under M8
   * - M5 over M4, under M6
     - M5 over M2, under M7
   * - M5 over M3, under M6
     - M5 over M1, under M10 (empty table)
   * - M6 over M5, under M7
     - M6 over M2, under M7
   * - M6 over M4, under M7
     - M6 over M1, under M10 (empty table)

Twenty of the 35 OVERUNDER tables of M2 to M6 are read like this. Those of M2 (lower neighbour M1) are
read correctly. What the extractor does with the four that fall on empty tables was not traced.

To confirm this, a third file was written: the seven-metal file with each OVERUNDER table replaced by the
kit's table that the index above picks. Its SPEF of ``8_final.odb`` is identical to the SPEF with the kit's
file, line for line except the date. So the index accounts for the whole difference, and neither
``LayerCount`` itself, the emptied tables nor the density model adds anything.

Whole block
-----------

``8_final.odb``, capacitance in pF (SPEF net totals, so each coupling capacitor counts once for each of
its two nets) and resistance in kOhm:

.. list-table::
   :header-rows: 1

   * - Layer
     - C, kit's rules
     - C, seven-metal rules
     - Change
     - Ground C, kit / seven-metal
     - R (both)
   * - M2
     - 19.049
     - 19.049
     - 0.00%
     - 11.910 / 11.910
     - 6519.2
   * - M3
     - 25.041
     - 28.551
     - +14.02%
     - 8.968 / 11.754
     - 9184.8
   * - M4
     - 22.919
     - 23.518
     - +2.61%
     - 8.121 / 8.895
     - 2984.1
   * - M5
     - 6.643
     - 7.022
     - +5.71%
     - 2.752 / 3.316
     - 901.0
   * - M6
     - 9.222
     - 9.301
     - +0.86%
     - 3.978 / 4.208
     - 604.2
   * - M7
     - 1.865
     - 1.865
     - 0.00%
     - 1.043 / 1.043
     - 156.8
   * - Vias
     - 0
     - 0
     -
     -
     - 3409.4
   * - Total
     - 84.738
     - 89.306
     - +5.39%
     - 36.771 / 41.126
     - 23759.5

The SPEFs written with the flow's settings read 84.737 pF and 89.305 pF. Ground capacitance grows by 4.36 pF and
coupling by 0.21 pF. M1 carries no routed wire. M2 and M7 do not change because M2 only ever lies over M1
and M7 has no layer above it. Some named nets:

.. list-table::
   :header-rows: 1

   * - Net
     - Layers
     - C, kit's rules (fF)
     - C, seven-metal rules (fF)
     - R (Ohm, both)
   * - ``clknet_5_30__leaf_core_clk``
     - clock leaf
     - 33.683
     - 34.404
     - 3961.9
   * - ``_00224_`` (QN of ``u_clkrst.core_rst_n_sync$_DFF_P_``)
     - short local net
     - 0.137
     - 0.137
     - 169.1
   * - ``_00260_``
     - 82.9 um on M7, rest M2 to M6
     - 15.444
     - 15.538
     - 2014.4
   * - ``_00665_``
     - 48.8 um on M7, 10.9 um on M6
     - 12.293
     - 12.346
     - 965.3
   * - ``_13559_``
     - 26.6 um on M2, 0.5 um on M3
     - 3.319
     - 3.322
     - 895.5
   * - ``_00283_``
     - 17.2 um on M2, 1.1 um on M3
     - 3.480
     - 3.602
     - 773.4

Hand-worked wires
-----------------

The test block holds 20 um wires, drawn far apart, with 2 um wide ground straps above and below where a
neighbour layer is wanted. The extracted length includes the half-width end extensions (20.024 um on M4).
The rule files give, for each side of a wire, a coupling and a fringe value per nm at each distance to the
neighbour on that side. A side with no neighbour takes the fringe of the last row. The wire's ground
capacitance is then the sum of both sides' fringe times the length, its coupling the coupling value times
the length, and its resistance the RESOVER value times the length.

M4 wire over an M3 strap and under an M5 strap, 20.024 um:

- Seven-metal rules, table ``Metal 4 OVER 3 UNDER 5``, last row (0.288 um) fringe 7.87823e-05 fF/nm:
  C = 2 x 7.87823e-05 x 20024 = 3.1551 fF. OpenRCX writes 3.1551 fF.
- Kit's rules, read from ``Metal 4 OVER 2 UNDER 5``, fringe 6.48076e-05 fF/nm: C = 2.5954 fF. OpenRCX
  writes 2.5954 fF, 18% less.
- R = 0.0180365 Ohm/nm (``Metal 4 RESOVER 0``) x 20024 = 361.16 Ohm under both files. OpenRCX writes
  361.163 Ohm.

The M6 wire over M5 and under M7 gives 2.8680 fF with the seven-metal rules (``Metal 6 OVER 5 UNDER 7``)
against 2.4702 fF with the kit's (``Metal 6 OVER 2 UNDER 7``), both matched by hand. Two M2 wires 18 nm
apart give 1.9257 fF of coupling (9.61991e-05 x 20018) and 0.8040 fF to ground each
((8.84607e-06 + 3.1316e-05) x 20018), the same with both files. Isolated M2, M4 and M7 wires (``OVER 0``
tables) give 1.2538, 1.3393 and 1.6688 fF and 594.8, 361.2 and 250.6 Ohm with both files, all matched by
hand.

Verdict
-------

The seven-metal rules are right for this stack. On a seven-metal technology, the kit's file gives wires
between two layers the capacitance of wires with their lower neighbour further away. For example, every M3
wire over M2 and under M4 gets the table for M1 below and M8 above. The 5.4% that it reads low is an
indexing fault, not a difference of stack. ``strip_rcx`` keeps every table of M1 to M7 and writes them in
the order and count that OpenRCX expects for ``LayerCount 7``, so ``flow/tech.py`` is not changed. The
route, ECO and view stages, the clock-tree check and the sign-off corners already extract with
``rcx_m7.rules``.

The rules check of ``flow/tech.py``
-----------------------------------

``strip_rcx`` stops when the kit's file does not have the layout that it expects (a ``LayerCount`` line
in the header and an ``END DensityModel`` line). Fed the first 2,000 bytes of the kit's file without its
``LayerCount`` line, it stopped with exit status 1::

   tech.py: unexpected layout of /var/cache/upwind_fec/techfail/bad.rules

Not run or not checked
----------------------

- No timing was run on either SPEF. The hold and setup effect of the change is not measured here.
- The record of hold gap 01 still says that the kit's rules are the sign-off's and that the seven-metal
  copy reads 5.3% high; it records that run and is left as it was. The specification's flow section now
  states the cause above.
- What OpenRCX writes for a wire whose lookup falls on an empty kit table was not traced.
- The tables themselves were not checked against a field solver. The kit's M7 tables assume the kit's
  dielectric above M7, and the kit gives no other.
- The two extractions of each pair ran at the same time, each with ``-threads 4``. Each used about one
  core.
