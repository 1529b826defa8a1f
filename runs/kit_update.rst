Updated kit
===========

The kit release that followed sign-off bans the delay gates (``sg13g2_dlygate4sd1_1``,
``sg13g2_dlygate4sd2_1``, ``sg13g2_dlygate4sd3_1``) and the drive-1 buffer and inverter
(``sg13g2_buf_1``, ``sg13g2_inv_1``), and raises the wire capacitance of Metal2 to Metal5 by 10%.
``make kit-update`` derives the updated views from the installed kit with
``scripts/derive_kit.py`` and writes them to ``build/kit_update/``. Each derived file begins with
a comment that names the installed file it was made from, and ``changes.txt`` lists every value
that was changed. The stage is keyed on the content of the script, its command line and the
installed files, as the layout stages are.

.. list-table::
   :header-rows: 1

   * - Derived file
     - Installed file
     - Change
   * - ``sg13g2_tech.lef``
     - the platform's technology LEF, which the layout flow and sign-off read
     - ``CAPACITANCE CPERSQDIST`` and ``EDGECAPACITANCE`` of Metal2 to Metal5 times 1.1
   * - ``setRC.tcl``
     - the platform's layer RC of the layout tool
     - ``set_layer_rc -capacitance`` of Metal2 to Metal5 and the signal and clock wire RC times 1.1
   * - ``IHP_rcx_patterns.rules``
     - the kit's OpenRCX rules, which sign-off extracts with
     - coupling and fringe of every table of a wire on Metal2 to Metal5 times 1.1
   * - ``sg13g2_stdcell.lef``
     - the platform's cell LEF
     - the five banned macros removed
   * - ``sg13g2_stdcell_slow_1p08V_125C.lib``, ``_typ_1p20V_25C.lib``, ``_fast_1p32V_m40C.lib``
     - the platform's Liberty, which sign-off reads
     - the five banned ``cell`` groups removed

The layout flow's rules file is a link to a copy with the same content as sign-off's, so one
derived file serves both, and the derived kit's ``rcx_patterns.rules`` is a link to it, as in the
platform. The derived file keeps the name ``IHP_rcx_patterns.rules``, because sign-off
recognizes the kit's rules by that name and only then applies its wire corners (capacitance times
1.12 at maximum RC and 0.88 at minimum). Everything outside the changed values is copied byte for
byte, which a line-by-line comparison of the rules confirmed (865 rows raised by exactly 1.1 in
their coupling and fringe columns, 1,402 lines unchanged).

Capacitance by layer
--------------------

The rules entry is the first row (separation 0.21 um) of the table of a wire over the layer below
it (``Metal 2 OVER 1`` for Metal2, and so on).

.. list-table::
   :header-rows: 1

   * - Value
     - Metal2
     - Metal3
     - Metal4
     - Metal5
   * - LEF area capacitance (pF/um2), installed
     - 1.81E-05
     - 1.20E-05
     - 8.94E-06
     - 7.13E-06
   * - derived
     - 1.991E-05
     - 1.32E-05
     - 9.834E-06
     - 7.843E-06
   * - LEF edge capacitance (pF/um), installed
     - 4.47E-05
     - 4.48E-05
     - 4.50E-05
     - 4.37E-05
   * - derived
     - 4.917E-05
     - 4.928E-05
     - 4.95E-05
     - 4.807E-05
   * - Layer RC capacitance (pF/um), installed
     - 1.69121E-04
     - 1.82832E-04
     - 1.66454E-04
     - 8.57431E-05
   * - derived
     - 1.860331E-04
     - 2.011152E-04
     - 1.830994E-04
     - 9.431741E-05
   * - Rules coupling, installed
     - 0.000117057
     - 0.000117179
     - 0.000118421
     - 0.00011805
   * - derived
     - 0.0001287627
     - 0.0001288969
     - 0.0001302631
     - 0.000129855
   * - Rules fringe, installed
     - 1.80866e-05
     - 1.78245e-05
     - 1.69434e-05
     - 1.66558e-05
   * - derived
     - 1.989526e-05
     - 1.960695e-05
     - 1.863774e-05
     - 1.832138e-05
   * - Rules tables raised
     - 16
     - 19
     - 19
     - 17

Metal1, TopMetal1, TopMetal2, the vias and every resistance keep their installed values.

The layer RC file also sets the wire RC of signals and clocks with values and no layer
(``set_wire_rc -signal`` 1.73072E-04 and ``-clock`` 1.44812E-04 pF/um), which the placement
estimates use. These are the open flow's averages over routed designs whose signals run on
Metal2 to Metal5 (its Metal1 capacitance is a placeholder of 1e-10), so they are raised by 10% as
well, to 1.903792E-04 and 1.592932E-04. Left as installed, the placement estimates of the ECO
would not see the rise. A wire RC that named a layer would be left alone, because it takes that
layer's values, which are already raised.

Terms raised in the rules
-------------------------

Every table of the rules describes the wire on its first metal. For a wire on Metal2 to Metal5,
the coupling and fringe columns of the ``OVER``, ``UNDER``, ``DIAGUNDER`` and ``OVER ... UNDER``
tables are raised. The last row of each table holds the total (coupling plus fringe) in its
fringe column, so it rises with them. The separation and resistance columns and the ``RESOVER``
tables (resistance against the neighbours' spacing) are unchanged.

Sixteen further tables describe a Metal1 or TopMetal wire against a Metal2 to Metal5 plane
(``Metal 1 UNDER 2`` to ``5``, ``Metal 6 OVER 2`` to ``5`` alone and under metal 7, and
``Metal 7 OVER 2`` to ``5``). The Metal1 ``DIAGUNDER`` tables against those layers hold no
capacitance. The sixteen tables are left as installed. The capacitance that rises is that of a wire on Metal2 to Metal5, and the technology
LEF and the layer RC raise only those layers, so the three views agree on which wires change.
The cost is that a coupling between a Metal1 or TopMetal wire and a Metal2 to Metal5 wire rises
only as seen from the latter, and a Metal1 or TopMetal net's capacitance to those layers reads up
to 10% low. In this block the choice changes nothing, because no signal or clock wire lies on
Metal1 or a TopMetal layer. An extraction with these sixteen tables raised as well
(``--cross-layer``) gave a SPEF identical to the one below.

Extracted capacitance
---------------------

The routed layout of the frozen design (``build/snap_base/final.def``) was extracted twice in
OpenROAD, with the SRAM LEFs that the flow reads:

::

   read_lef TECH_LEF ; read_lef CELL_LEF ; read_lef SRAM_LEF (three)
   read_def build/snap_base/final.def
   define_process_corner -ext_model_index 0 nominal
   extract_parasitics -ext_model_file RULES
   write_spef OUT.spef        (openroad -no_splash -exit -threads 4)

The first run took the installed technology LEF, cell LEF and rules, the second the derived ones.
Both extracted 37,972 nets (``RCX-0045 Extract 37972 nets, 260682 rsegs, 260682 caps, 357151
ccs``) in about 30 s. Net lengths by layer were summed from the DEF's routes. The router's
lowest signal layer is Metal2, and Metal1 carries only the Via1 landings at cell pins, so no net
lies mostly on Metal1 and none has wire on a TopMetal layer.

.. list-table::
   :header-rows: 1

   * - Net
     - Wire (um), by layer
     - Installed (pF)
     - Derived (pF)
     - Ratio
   * - ``net1537``, longest signal net
     - 1,672.9: Metal2 79.9, Metal3 359.9, Metal4 215.0, Metal5 1,018.1
     - 0.25101
     - 0.27611
     - 1.1000
   * - ``res_valid``, output port
     - 1,356.1: Metal2 1.3, Metal4 254.2, Metal5 1,100.6
     - 0.15942
     - 0.17536
     - 1.1000
   * - ``clknet_0__00548_``, longest clock net
     - 817.4: Metal2 0.8, Metal3 9.6, Metal4 82.7, Metal5 724.2
     - 0.15168
     - 0.16685
     - 1.1000
   * - all 37,722 nets with wire
     - sum of the nets' totals
     - 385.26
     - 423.79
     - 1.1000

Every net rose by 1.1000, within 1e-5 of the SPEF's rounding. The SPEF leaves pin capacitance
out, so a net's load in timing rises by less than 10%. A copy of the installed rules with only
the generated-by line added extracted the same SPEF as the installed file, so that line does not
disturb the rules reader. The second run used the derived cell LEF as well, and gave the same
SPEF as with the installed one, because the frozen layout holds no instance of a banned cell.

Cells
-----

The derived cell LEF and each derived Liberty hold 79 cells, against 84 installed. OpenROAD and
the layout tool read all five derived views, found no banned cell in any Liberty, and read the
derived layer values back from the technology LEF. The layout tool also sourced the derived
``setRC.tcl``.

Refused inputs
--------------

The script refuses an input that it cannot parse (a missing layer, a capacitance statement of
another form, a rules table of another shape, a banned cell that is not there) with exit code 1,
before it writes anything. ``make kit-update-bad`` feeds it two bad inputs from ``tests/cases/``
and passes only when each is refused with its own message:

::

   derive_kit: refused: tests/cases/kit_metal3_no_capacitance.lef: Metal3 has no CAPACITANCE CPERSQDIST statement
   refused, as expected
   derive_kit: refused: tests/cases/kit_rules_short_row.rules:16: Metal 2 OVER 1: row 2 is not four numbers (separation, coupling, fringe, resistance)
   refused, as expected

Open
----

- The platform's Liberty files, which sign-off reads and from which the derived ones are made,
  are revision 0.1.3. The kit's library folder holds revision 0.1.4, which differs in about
  2,500 lines a corner (pin capacitance ranges, SDF conditions, footprints and some timing
  tables). The first frozen layout was repaired on 0.1.4 and signed off on 0.1.3. Synthesis and
  the layout flow now read the platform's files too, so the frozen design and the ECO are
  repaired on the tables that sign-off times with.
- Nothing was timed on the derived kit here. Timing, the ECO itself and its sign-off
  configuration, which must name the derived LEFs, Liberty and rules, follow in the ECO.
- The SRAM and I/O views are not derived and are read as installed.
