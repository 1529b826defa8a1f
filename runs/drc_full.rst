Kit DRC deck on the frozen GDS
==============================

Sign-off runs the kit's KLayout deck without its extra rules, as it does for a design of over
10,000 cells, and the density rules are the filled chip's. ``make drc-full`` runs the kit's deck
(``run_drc.py``) on the frozen GDS with the extra rules and without the density rules, and
``scripts/drc_summary.py`` then counts the markers by rule and tells those inside the SRAM
layouts from those in the block's own layout. ``make drc-sram`` runs the same deck on each SRAM's
bare layout from the kit.

Runs
----

The deck was run on two frozen GDS files, two tables at a time (``--mp=2``, ``--mp=4`` for the
first), beside other runs:

- the GDS of the earlier frozen layout (commit 294f5d2, DEF as in ``runs/signoff_second.rst``),
- the GDS of the signed-off frozen layout of release 1.0 (DEF sha256 f9d217025c5af7fd).

Both gave the same result in the deck's 37 tables of ordinary rules, whose run times add up to
2.6 and 2.8 hours:

::

   metal1_pin_Offgrid             4608
     metal1_pin_Offgrid              512 in the layout of RM_IHPSG13_1P_256x32_c2_bm_bist
     metal1_pin_Offgrid             4096 inside an instance of RM_IHPSG13_1P_512x64_c2_bm_bist
   DRC markers 4608 in 37 reports

Every other rule of those tables (Activ to TopMetal2, vias, pins, latch-up, forbidden layers,
angles and the remaining off-grid rules) gave no marker.

The markers are inside the kit's SRAMs
--------------------------------------

All 4,608 markers are ``metal1_pin_Offgrid`` on pin shapes inside the kit's single-port SRAM
layouts: 512 reported in the cell of the 256x32 twiddle table, and 4,096 inside the four 512x64
spectrum banks, 1,024 each. The deck on the bare SRAM layouts of the kit gives the same count for
each master and none for the two-port 512x32 fold banks:

::

   RM_IHPSG13_1P_256x32_c2_bm_bist    metal1_pin_Offgrid  512
   RM_IHPSG13_1P_512x64_c2_bm_bist    metal1_pin_Offgrid 1024
   RM_IHPSG13_2P_512x32_c2_bm_bist    no marker

The block's own layout, its cells, wires, vias and pins, has no marker. The SRAM layouts are the
kit's and are not changed here, so these markers stay, and the report lists them for the chip.

Extra rules
-----------

The extra rules run as one more part of the deck (``sg13g2_maximal``), in deep mode on one
KLayout process. On the earlier GDS it was stopped after 88 minutes without a result. On the
release GDS it started at 23:03 and had not finished at 02:48, after 3 h 45 min and 234 minutes of
processor time, with no output in its log. Its result is therefore not known, and the extra rules
stay open for the frozen and the ECO GDS.

The ECO GDS was not run through the deck. Its cells and SRAMs are the same kit cells, and its
changes are sizes, buffers and rerouted wires, which sign-off's own DRC run passed.
