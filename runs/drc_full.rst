Kit DRC deck beyond sign-off
============================

Sign-off runs the kit's KLayout deck without its extra rules, as it does for a design of over
10,000 cells, and the density rules are the filled chip's. ``make drc-full`` runs the kit's deck
(``run_drc.py``) on the frozen GDS with the extra rules and without the density rules, and
``scripts/drc_summary.py`` then counts the markers by rule and tells those inside the SRAM
layouts from those in the block's own layout. ``make drc-sram`` runs the same deck on each SRAM's
bare layout from the kit. ``make drc-extra`` runs the extra rules alone in tiling mode, on the
frozen GDS or on the ECO's, and ``make drc-extra-sram`` on the bare SRAM layouts.

Ordinary rules, release 1.0
---------------------------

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

Extra rules, release 1.0: deep mode
-----------------------------------

The extra rules run as one more part of the deck (``sg13g2_maximal``), in deep mode on one
KLayout process. On the earlier GDS it was stopped after 88 minutes without a result. On the
release 1.0 GDS it started at 23:03 and had not finished at 02:48, after 3 h 45 min and 234
minutes of processor time, with no output in its log. The ECO GDS of release 1.0 was not run.

Extra rules, release 1.1: tiling mode
-------------------------------------

The kit's ``run_drc.py`` offers only deep and flat modes. ``make drc-extra`` runs the kit's
``sg13g2_maximal`` deck unchanged in KLayout's tiling mode instead, window by window
(``doc/implementation.rst``, GDS and DRC): windows of 395.44 x 373.28 um (6 x 4 over the block)
with a 50 um border, each window one tile of 700 um, seven windows at a time on one thread each
(six for the ECO GDS, which ran beside it), at most 35 million flat shapes in the running windows
of one run, and a bound of three hours a run. The bound is the ``--timeout`` of
``scripts/drc_windows.py``: at it, every window still running is stopped and the run fails.

Both GDS files are those of release 1.1, rebuilt from commit a1189d9 with the same DEFs as the
release run (frozen DEF sha256 535fdd4e36d4e151, ECO DEF 8115b3024e5b18af). Both runs started at
13:00 with at most 20 million shapes, which let only two or three windows run at a time, and were
stopped at 13:18 after one window each had finished. The runs with the settings above then took
that window from the first run and ran the other 23:

.. list-table::
   :header-rows: 1

   * - GDS
     - Wall time
     - Processor time
     - Largest window (r2c4, over SRAMs)
     - Peak of a run
     - Rules run
     - Markers
   * - frozen
     - 2 h 27 min (13:18 to 15:45), 2 h 44 min from the first start
     - 13.4 h (48,327 s, the first window included)
     - 10.1 M shapes, 3,139 s, 4.1 GB
     - 14.7 GB
     - all 272, in tiling mode, in every window
     - 0
   * - ECO
     - 2 h 30 min (13:18 to 15:48), 2 h 46 min from the first start
     - 13.3 h (48,022 s)
     - 10.1 M shapes, 3,147 s, 3.9 GB
     - 15.4 GB
     - all 272, in tiling mode, in every window
     - 0

From ``build/flow/drc_extra.log``, ``build/flow/drc_extra.txt`` and ``build/flow/drc_extra_cut.txt``
(frozen), and the same files under ``build/eco/``:

::

   build/flow/final.gds: 2372.64 x 1493.10 um, 6 x 4 windows of 395.44 x 373.28 um with a 50.0 um border, 272 rules
   7 windows at a time, 1 threads each, tiles of 700.0 um with a 30.0 um border, bound 10800 s
   valbonne_rng_r2c4              10054035 shapes  exit   0  wall    3139 s  cpu    3131 s  peak    4123 MB
   every window ran all 272 rules in tiling mode
   wall 8805 s, processor 47441 s, largest window peak 4123 MB, peak of the running windows together 14725 MB
   DRC markers 0 in 1 reports
   46912 markers in 24 window reports, the farthest 0.710 um from its window's outline

   build/eco/final.gds: 2372.64 x 1493.10 um, 6 x 4 windows of 395.44 x 373.28 um with a 50.0 um border, 272 rules
   6 windows at a time, 1 threads each, tiles of 700.0 um with a 30.0 um border, bound 10800 s
   valbonne_rng_r2c4              10060033 shapes  exit   0  wall    3147 s  cpu    3141 s  peak    3929 MB
   every window ran all 272 rules in tiling mode
   wall 8975 s, processor 47167 s, largest window peak 3929 MB, peak of the running windows together 15385 MB
   DRC markers 0 in 1 reports
   47944 markers in 24 window reports, the farthest 0.710 um from its window's outline

The wall and processor times of these lines leave out the window taken from the first run (886 s
frozen, 855 s ECO); ``scripts/drc_cut_markers.py`` was run by hand on the finished runs, as the
target now runs it. Both end ``DRC markers 0 in 1 reports`` (``scripts/drc_summary.py`` on the merged report): the
extra rules give no marker in the block's own layout and none inside the SRAM layouts, on either
GDS, within the stated bound.

The windows' own reports hold 46,912 markers (frozen) and 47,944 (ECO), all left out of the
merged report because their centres lie in another window's core. ``scripts/drc_cut_markers.py``
finds every one of them within 0.71 um of its window's outline: they come from the cut itself,
chiefly NW.c, pSD.c, NW.e and M1.d where wells, implants and wires are cut open, and each lies in
the border of a window whose neighbour holds the same place 50 um from its own outline.

The bare SRAM layouts of the kit, run the same way (``make drc-extra-sram``, one window of each at
a time), give no marker either:

::

   RM_IHPSG13_2P_512x32_c2_bm_bist    2 windows    724 s    DRC markers 0
   RM_IHPSG13_1P_512x64_c2_bm_bist    2 windows  1,002 s    DRC markers 0
   RM_IHPSG13_1P_256x32_c2_bm_bist    2 windows    358 s    DRC markers 0

``make drc-extra-bad`` builds a row of kit cells with a Metal2 island under the minimum area, a
Metal2 wire ending flush with its Via1, and a 4 x 4 Via1 array at the spacing of a small group,
and runs it the same way with windows of 10 um: the run flags M2.c1, M2.d and V1.b1 (and M2.c),
as it must. It is part of ``make ci``.

What was not run: the density rules (the filled chip's), and ``make drc-full`` (the deck's
ordinary rules) on the release 1.1 GDS. Sign-off's own DRC run, without the extra rules, gave 0
markers on each database of release 1.1.

Extra rules on the metal revision of release 1.2
------------------------------------------------

``make drc-extra DRC_GDS=build/metal/final.gds DRC_DEF=build/metal/final.def
DRC_EXTRA_DIR=build/metal/drc_extra DRC_EXTRA_JOBS=6`` ran on the GDS of the metal revision (DEF
sha256 7e49c0482fcca951, the one of ``runs/metal.rst``) with the settings above, six windows at
a time, from 17:16 to 19:35, beside the sign-off runs of the three levels and the release run, so
the machine ran about 20 threads on 15 cores for most of it:

::

   build/metal/final.gds: 2372.64 x 1493.10 um, 6 x 4 windows of 395.44 x 373.28 um with a 50.0 um border, 272 rules
   6 windows at a time, 1 threads each, tiles of 700.0 um with a 30.0 um border, bound 10800 s
   valbonne_rng_r2c4              10059694 shapes  exit   0  wall    3428 s  cpu    3378 s  peak    3908 MB
   every window ran all 272 rules in tiling mode
   wall 8343 s, processor 44416 s, largest window peak 3908 MB, peak of the running windows together 15084 MB
   DRC markers 0 in 1 reports
   48361 markers in 24 window reports, the farthest 0.515 um from its window's outline

The merged report holds no marker: the spare cells, their ties and the rewired nets of the
revision give none, nor does the rest of the block. The 48,361 markers of the windows' own
reports lie within 0.52 um of their window's outline and come from the cut, as before. An
earlier start on the GDS of the first metal run, at 16:56, was stopped at 17:13 when that run
was replaced, and left no result.

The ECO GDS of release 1.2 (DEF sha256 17e38c450efbd41e), the database that the chip takes, ran
afterwards on an otherwise idle machine, twelve windows at a time and at most 70 million shapes
in the running windows (``DRC_EXTRA`` given on the command line, the other settings as above),
from 20:08 to 21:26:

::

   build/eco/final.gds: 2372.64 x 1493.10 um, 6 x 4 windows of 395.44 x 373.28 um with a 50.0 um border, 272 rules
   12 windows at a time, 1 threads each, tiles of 700.0 um with a 30.0 um border, bound 10800 s
   valbonne_rng_r2c4              10059694 shapes  exit   0  wall    3033 s  cpu    3021 s  peak    4089 MB
   every window ran all 272 rules in tiling mode
   wall 4672 s, processor 45559 s, largest window peak 4089 MB, peak of the running windows together 29016 MB
   DRC markers 0 in 1 reports
   48361 markers in 24 window reports, the farthest 0.515 um from its window's outline

It gives no marker either, and the same 48,361 markers of the cut in the windows' own reports.

Not run on release 1.2: the extra rules on the frozen GDS, which differs from the ECO's in every
cell that the ECO resized or added; ``make drc-full``; and the density rules.
Sign-off's own DRC run gave 0 markers on each of the three levels.

Extra rules on release 1.3
--------------------------

The frozen and ECO GDS of release 1.3 are those of the release run of ``runs/release.rst``
(commit 6588c85; frozen DEF sha256 a10ad13a27088ed6, ECO DEF 42996f670f8c7b38, the DEFs of the
recorded runs), copied out of its build. ``make drc-extra`` ran on each with the settings above
and ``DRC_EXTRA_JOBS=7``, the frozen GDS from 02:00 to 03:08 beside the release run and the ECO
GDS, from 02:42 to 03:48, beside the frozen one:

::

   frozen.gds: 2372.64 x 1493.10 um, 6 x 4 windows of 395.44 x 373.28 um with a 50.0 um border, 272 rules
   7 windows at a time, 1 threads each, tiles of 700.0 um with a 30.0 um border, bound 10800 s
   valbonne_rng_r2c4              10036953 shapes  exit   0  wall    1502 s  cpu    1498 s  peak    3945 MB
   every window ran all 272 rules in tiling mode
   wall 4118 s, processor 22720 s, largest window peak 3945 MB, peak of the running windows together 14613 MB
   DRC markers 0 in 1 reports
   46321 markers in 24 window reports, the farthest 0.515 um from its window's outline

   eco.gds: 2372.64 x 1493.10 um, 6 x 4 windows of 395.44 x 373.28 um with a 50.0 um border, 272 rules
   7 windows at a time, 1 threads each, tiles of 700.0 um with a 30.0 um border, bound 10800 s
   valbonne_rng_r2c4              10042369 shapes  exit   0  wall    1504 s  cpu    1487 s  peak    3948 MB
   every window ran all 272 rules in tiling mode
   wall 3946 s, processor 21660 s, largest window peak 3948 MB, peak of the running windows together 14746 MB
   DRC markers 0 in 1 reports
   47287 markers in 24 window reports, the farthest 0.515 um from its window's outline

Both merged reports hold no marker: the extra rules give none in the block's own layout or inside
the SRAM layouts of either database. The windows' own reports hold 46,321 and 47,287 markers, all
within 0.52 um of their window's outline, which come from the cut as before. The processor time of
a window is about half that of the runs of 1.2 on the same settings, although the largest window
has the same shapes within 0.2%; the cause was not looked into, and each window's log shows all
272 rules run.

The metal revision's GDS of the same release run (DEF sha256 3bec7c926d352348) ran afterwards,
from 03:22 to 04:26 (``make drc-extra`` in another clean clone, at bab3c4e, whose DRC
scripts are those of 6588c85), beside the ECO run for its first 26 minutes:

::

   metal.gds: 2372.64 x 1493.10 um, 6 x 4 windows of 395.44 x 373.28 um with a 50.0 um border, 272 rules
   7 windows at a time, 1 threads each, tiles of 700.0 um with a 30.0 um border, bound 10800 s
   valbonne_rng_r2c4              10042369 shapes  exit   0  wall    1442 s  cpu    1437 s  peak    3981 MB
   every window ran all 272 rules in tiling mode
   wall 3831 s, processor 21142 s, largest window peak 3981 MB, peak of the running windows together 14627 MB
   DRC markers 0 in 1 reports
   47287 markers in 24 window reports, the farthest 0.515 um from its window's outline

It gives no marker either: the spare cells, their tie and the five rewired nets of the revision
add none.

Extra rules on the fast grade of release 1.4
--------------------------------------------

The fast grade's GDS (DEF sha256 e3ac5ab7acd44944, GDS sha256 6bdf16b2dbeab06e) was streamed by
the recorded build of ``runs/fast.rst``, copied out of it, and run with the settings above and
``DRC_EXTRA_JOBS=5`` from 05:52 to 07:07 on 2026-12-22, beside the recorded sign-off run and the
release run. The release run of 1.4 streamed a GDS with the same hash::

   build/fast_drc.gds: 2372.64 x 1493.10 um, 6 x 4 windows of 395.44 x 373.28 um with a 50.0 um border, 272 rules
   5 windows at a time, 1 threads each, tiles of 700.0 um with a 30.0 um border, bound 10800 s
   valbonne_rng_r2c4              10046033 shapes  exit   0  wall    1375 s  cpu    1371 s  peak    3932 MB
   every window ran all 272 rules in tiling mode
   wall 4513 s, processor 20865 s, largest window peak 3932 MB, peak of the running windows together 14033 MB
   DRC markers 0 in 1 reports
   45679 markers in 24 window reports, the farthest 0.515 um from its window's outline

The merged report holds no marker, and the windows' own markers all lie within 0.52 um of their
window's outline, from the cut. The base grade's three GDS files of release 1.4 have the DEFs of
release 1.3, on which the extra rules gave no marker above, and were not run again.

Extra rules on the time-tag level of release 1.5
------------------------------------------------

The time-tag level's GDS (DEF sha256 611181aa1ffda01d, GDS sha256 8ebb719b16aac1ee) was streamed
by the build of the recorded run in ``runs/feco.rst`` and run with the settings above and
``DRC_EXTRA_JOBS=6`` from 21:50 to 23:06 on 2026-12-22, beside the release runs::

   build/feco/final.gds: 2372.64 x 1493.10 um, 6 x 4 windows of 395.44 x 373.28 um with a 50.0 um border, 272 rules
   6 windows at a time, 1 threads each, tiles of 700.0 um with a 30.0 um border, bound 10800 s
   valbonne_rng_r2c4              10042366 shapes  exit   0  wall    1747 s  cpu    1742 s  peak    3935 MB
   every window ran all 272 rules in tiling mode
   wall 4549 s, processor 23486 s, largest window peak 3935 MB, peak of the running windows together 14952 MB
   DRC markers 0 in 1 reports
   47835 markers in 24 window reports, the farthest 0.515 um from its window's outline

The 862 added cells and the rerouted nets add no marker.

Not run on releases 1.3, 1.4 and 1.5: ``make drc-full`` (whose ordinary rules are those of sign-off's
DRC check, 0 markers on each level) and the density rules. Sign-off's own DRC run gave 0 markers
on each level of both releases.

