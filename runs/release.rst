Releases
========

Release 1.5
-----------

Release 1.5 is commit 349ad0c. It adds the time-tag level ``valbonne_rng_feco``, a functional ECO
on the metal revision's routed database (``runs/feco.rst``), beside the four levels of release
1.4, whose netlists and DEFs do not change. A clean clone of it, with an empty home folder, ran::

   make signoff SIGNOFF_FLAGS=--release

which built the four levels of 1.4 as before, then synthesized the time-tag level's reference
netlist, wrote its design file and bench copy, ran its bench and bad cases, ran the ECO stage on
the metal DEF, synthesized the base, metal and fast netlists again and held them to release 1.4's
hashes, wrote and checked the level's views and its abstract, and ran the sign-off command with
the release bars, the record comparison, the own checks and the counted power of the level. It
took 84 minutes on 15 cores (22:34 to 23:59 on 2026-12-22), beside the extra DRC rules on the
level's GDS and a run of the level's steps alone, and ended with exit code 0:

::

   SIGNOFF PASS valbonne_rng: 30 passed; not applicable: lock, frozen, levels, faults
   OWN counted_power_mw 41.028 limit 44.0 PASS sign-off 29.680 mW, SRAMs 4.861 mW by sign-off and 16.208 mW counted
   SIGNOFF PASS valbonne_rng_eco: 31 passed; not applicable: lock, levels, faults
   OWN counted_power_mw 41.699 limit 44.0 PASS sign-off 30.353 mW, SRAMs 4.862 mW by sign-off and 16.208 mW counted
   SIGNOFF PASS valbonne_rng_metal: 31 passed; not applicable: lock, levels, faults
   OWN counted_power_mw 41.699 limit 44.0 PASS sign-off 30.353 mW, SRAMs 4.862 mW by sign-off and 16.208 mW counted
   SIGNOFF PASS valbonne_rng_fast: 30 passed; not applicable: lock, frozen, levels, faults
   OWN counted_power_mw 46.525 limit 48.5 PASS sign-off 33.969 mW, SRAMs 5.380 mW by sign-off and 17.936 mW counted
   build/synth/valbonne_rng.v: OK
   build/metal/synth/valbonne_rng.v: OK
   build/fast/synth/valbonne_rng.v: OK
   OWN abstract_changes 0 limit 0 PASS
   SIGNOFF PASS valbonne_rng_feco: 31 passed; not applicable: lock, levels, faults
   OWN counted_power_mw 43.028 limit 44.0 PASS sign-off 31.682 mW, SRAMs 4.862 mW by sign-off and 16.208 mW counted
   make signoff left the checkout as it found it

``git status`` in the clone was empty afterwards. Each ``report.json`` has ``"release": true``
and an empty ``not_run`` list. The lock check has nothing to compare in a clone outside the
project's work area; it passed in the recorded run of the time-tag level (``runs/feco.rst``). The
five runs compared their figures with ``runs/signoff.csv`` and the committed views with the
rebuilt ones, and the ECO, metal and time-tag records matched the build. Every own check passed
(77 lines) and every bad case was refused (66 ``OWN bad`` lines, besides the banned-cell
netlist, the ``ID`` reads of the metal and fast copies and the time-tag level's bench cases). The
five DEFs are byte for byte those of the recorded runs, and the four GDS files of 1.4 keep their
hashes (``runs/release_1.5.sha256``).

.. list-table::
   :header-rows: 1

   * - Figure
     - Frozen
     - ECO
     - Metal revision
     - Fast grade
     - Time-tag level
   * - Clock (ns)
     - 8.51
     - 8.51
     - 8.51
     - 7.69
     - 8.51
   * - Power, bench workload (mW); with the SRAMs counted (own)
     - 29.680; 41.028
     - 30.353; 41.699
     - 30.353; 41.699
     - 33.969; 46.525
     - 31.682; 43.028
   * - Setup WNS, slow (ns)
     - 0.8853
     - 0.6433
     - 0.6433
     - 0.3176
     - 0.5633
   * - Hold WNS, fast, func / shift (ns)
     - 0.1012 / 0.0805
     - 0.0881 / 0.0596
     - 0.0881 / 0.0596
     - 0.0843 / 0.0843
     - 0.0751 / 0.0597
   * - Shift setup WNS, slow (ns)
     - 18.488
     - 18.439
     - 18.439
     - 18.452
     - 18.360
   * - Static IR drop, VDD / VSS
     - 0.097% / 0.100%
     - 0.098% / 0.106%
     - 0.098% / 0.106%
     - 0.086% / 0.108%
     - 0.100% / 0.106%
   * - DEF sha256
     - a10ad13a
     - 42996f67
     - 3bec7c92
     - e3ac5ab7
     - 611181aa

The first release run of 1.5, from a clean clone of fe8d887 (21:23 to 22:28), passed the four
levels of 1.4 and stopped at the time-tag level: ``make feco`` needed the level's reference
netlist, whose register names the patch takes, before the target that synthesizes it had run
(``No rule to make target 'build/feco/synth/valbonne_rng.v'``). The patch's cell list now waits
for that synthesis, and the level's steps alone, run again in the same clone at 349ad0c, ended
``SIGNOFF PASS valbonne_rng_feco: 31 passed`` with the records matching, before the whole run
above.

The commits after 349ad0c change documents and run records alone.

Release 1.4
-----------

Release 1.4 is commit 7abab86. It adds the 130 MHz speed grade ``valbonne_rng_fast``
(``runs/fast.rst``) beside the three levels of the base grade, whose netlists and DEFs do not
change. A clean clone of it, with an empty home folder, ran::

   make signoff SIGNOFF_FLAGS=--release

which synthesized the RTL, built the frozen database, the ECO, the metal revision with its
patched copy and reference netlist, and the fast grade from the RTL on the later kit with its
design file and bench copy, then the views and view checks of each, the sign-off command with
the release bars, the own checks and the counted power of each level, and compared the ECO and
metal records with the committed ones. It took 59 minutes on 15 cores (06:19 to 07:17 on
2026-12-22), beside a DRC run of five threads until 07:07, and ended with exit code 0:

::

   check-views: PASS   (four levels)
   SIGNOFF PASS valbonne_rng: 30 passed; not applicable: lock, frozen, levels, faults
   OWN counted_power_mw 41.028 limit 44.0 PASS sign-off 29.680 mW, SRAMs 4.861 mW by sign-off and 16.208 mW counted
   records: runs/eco_changes.txt and the figures of runs/eco.rst match this build (the building commit aside)
   SIGNOFF PASS valbonne_rng_eco: 31 passed; not applicable: lock, levels, faults
   OWN counted_power_mw 41.699 limit 44.0 PASS sign-off 30.353 mW, SRAMs 4.862 mW by sign-off and 16.208 mW counted
   SIGNOFF PASS valbonne_rng_metal: 31 passed; not applicable: lock, levels, faults
   records: runs/metal_changes.txt and the figures of runs/metal.rst match this build (the building commit aside)
   OWN counted_power_mw 41.699 limit 44.0 PASS sign-off 30.353 mW, SRAMs 4.862 mW by sign-off and 16.208 mW counted
   OWN abstract_changes 0 limit 0 PASS
   SIGNOFF PASS valbonne_rng_fast: 30 passed; not applicable: lock, frozen, levels, faults
   OWN counted_power_mw 46.525 limit 48.5 PASS sign-off 33.969 mW, SRAMs 5.380 mW by sign-off and 17.936 mW counted
   make signoff left the checkout as it found it

``git status`` in the clone was empty afterwards. Each ``report.json`` has ``"release": true``
and an empty ``not_run`` list. The lock check has nothing to compare in a clone outside the
project's work area; it passed in the recorded run of the fast grade (``runs/fast.rst``). The
four runs compared their figures with ``runs/signoff.csv`` and the committed views with the
rebuilt ones. Every own check passed (58 lines), and every bad case was refused (49 ``OWN bad``
lines, the banned-cell netlist, the ``ID`` reads of the metal revision's copy and of the locked
bench on the fast RTL). The four DEFs are byte for byte those of the recorded runs. GDS files are
now written without time stamps, so their hashes repeat too: the frozen GDS of this run equals a
stream of the same DEF made earlier on another build, and the fast GDS is the one that the extra
DRC rules ran on (``runs/drc_full.rst``).

.. list-table::
   :header-rows: 1

   * - Figure
     - Frozen
     - ECO
     - Metal revision
     - Fast grade
   * - Clock (ns)
     - 8.51
     - 8.51
     - 8.51
     - 7.69
   * - Power, bench workload (mW); with the SRAMs counted (own)
     - 29.680; 41.028
     - 30.353; 41.699
     - 30.353; 41.699
     - 33.969; 46.525
   * - Setup WNS, slow (ns)
     - 0.8853
     - 0.6433
     - 0.6433
     - 0.3176
   * - Hold WNS, fast, func / shift (ns)
     - 0.1012 / 0.0805
     - 0.0881 / 0.0596
     - 0.0881 / 0.0596
     - 0.0843 / 0.0843
   * - Shift setup WNS, slow (ns)
     - 18.488
     - 18.439
     - 18.439
     - 18.452
   * - Static IR drop, VDD / VSS
     - 0.097% / 0.100%
     - 0.098% / 0.106%
     - 0.098% / 0.106%
     - 0.086% / 0.108%
   * - Longest search (cycles), cycles per sample
     - 12,417; 3.000
     - 12,417; 3.000
     - 12,417; 3.000
     - 12,417; 3.000
   * - Clock insertion, skew (own, ns)
     - 2.297, 0.486
     - 2.345, 0.513
     - 2.345, 0.513
     - 2.328, 0.474
   * - Hold buffers (own, share of cell area)
     - 1.53%
     - 2.87%
     - 2.87%
     - 3.66%
   * - Spare reach (own, um)
     - 182.5
     - 182.5
     - 182.5
     - 181.7
   * - DEF sha256
     - a10ad13a27088ed6
     - 42996f670f8c7b38
     - 3bec7c926d352348
     - e3ac5ab7acd44944
   * - GDS sha256
     - af81ae2a6d2cf706
     - b292df7dc280a77e
     - 35fbcd3b6317c6d1
     - 6bdf16b2dbeab06e

Commits after 7abab86 add this record, the DRC record and the README's status; none changes the
RTL, the benches, the constraints, the flow or the checks.

``runs/release_1.4.sha256`` holds the whole hashes of the four DEFs and GDS files, so that a
later build can be checked with ``sha256sum -c runs/release_1.4.sha256``.

A clean clone of 7abab86 with an empty home folder also ran ``.ci/run`` (``make ci`` with
``THREADS=4``): exit code 0 in 5 min 35 s.

Release 1.3
-----------

Release 1.3 is commit 6588c85. It lowers the block's power on the bench workload at the same
function, clock, outline and targets (``runs/power.rst``), and takes the kit-update ECO and the
metal revision again on the new frozen database (``runs/eco.rst``, ``runs/metal.rst``). A clean
clone of it, with an empty home folder, ran::

   make signoff SIGNOFF_FLAGS=--release

which synthesized the RTL, built the frozen database, the ECO and the metal revision with the
patched copy and its reference netlist, their views and view checks, ran the sign-off command
with the release bars on each and the own checks, and compared the ECO and metal records with
the committed ones. It took 44 minutes on 15 cores (01:54 to 02:38 on 2026-12-22), beside a DRC
run of seven threads from 02:00, and ended with exit code 0:

::

   check-views: PASS   (three levels)
   SIGNOFF PASS valbonne_rng: 30 passed; not applicable: lock, frozen, levels, faults
   records: runs/eco_changes.txt and the figures of runs/eco.rst match this build (the building commit aside)
   SIGNOFF PASS valbonne_rng_eco: 31 passed; not applicable: lock, levels, faults
   SIGNOFF PASS valbonne_rng_metal: 31 passed; not applicable: lock, levels, faults
   records: runs/metal_changes.txt and the figures of runs/metal.rst match this build (the building commit aside)
   make signoff left the checkout as it found it

``git status`` in the clone was empty afterwards. Each ``report.json`` has ``"release": true``
and an empty ``not_run`` list. The lock check has nothing to compare in a clone outside the
project's work area and was run in the recorded runs of ``runs/power.rst``. The three runs
compared their figures with ``runs/signoff.csv`` (record: 17 of 17 items passed on each) and the
committed views with the rebuilt ones. Every own check passed, and every bad case was refused (35
``OWN bad`` lines, the banned-cell netlist and the ID reads of the metal revision's copy). The
DEFs of the three levels are byte for byte those of the recorded runs (sha256 below, as in
``runs/frozen_def.sha256``, ``runs/eco_def.sha256`` and ``runs/metal.rst``), and every figure
below equals the README's.

.. list-table::
   :header-rows: 1

   * - Figure
     - Frozen
     - ECO
     - Metal revision
   * - Power, bench workload (mW)
     - 29.680
     - 30.353
     - 30.353
   * - Setup WNS, slow (ns)
     - 0.8853
     - 0.6433
     - 0.6433
   * - Hold WNS, fast, func / shift (ns)
     - 0.1012 / 0.0805
     - 0.0881 / 0.0596
     - 0.0881 / 0.0596
   * - Shift setup WNS, slow (ns)
     - 18.488
     - 18.439
     - 18.439
   * - Static IR drop, VDD / VSS
     - 0.097% / 0.100%
     - 0.098% / 0.106%
     - 0.098% / 0.106%
   * - Longest search (cycles), cycles per sample
     - 12,417; 3.000
     - 12,417; 3.000
     - 12,417; 3.000
   * - Placed cells, function and spare
     - 36,829 and 1,064
     - 38,265 and 1,064
     - 38,265 and 1,064
   * - Cells added, removed, resized, moved; nets rerouted (sign-off)
     - not applicable
     - 1,436, 0, 0, 3,517; 13,063
     - 0, 0, 0, 0; 5
   * - Clock insertion, skew (own, ns)
     - 2.297, 0.486
     - 2.345, 0.513
     - 2.345, 0.513
   * - Hold buffers (own, share of cell area)
     - 1.53%
     - 2.87%
     - 2.87%
   * - Spare reach (own, um)
     - 182.5
     - 182.5
     - 182.5
   * - DEF sha256
     - a10ad13a27088ed6
     - 42996f670f8c7b38
     - 3bec7c926d352348

The ECO's ``cells_resized`` is 0 for the reason given under release 1.2; its own record counts
8,169 resized cells. Commits after 6588c85 add records, documents and unit-bench checks with
their bad cases; none changes the RTL, the bench of ``tb/``, the constraints or the flow.

A clean clone of 6588c85 with an empty home folder also ran ``.ci/run`` (``make ci`` with
``THREADS=4``): exit code 0 in 4 min 48 s.

Release 1.2
-----------

Release 1.2 is commit 2e53059. It adds spare cells to the base layers of both databases
(``runs/spares.rst``) and the metal revision ``valbonne_rng_metal`` (``runs/metal.rst``). A
clean clone of it, with an empty home folder, ran::

   make signoff SIGNOFF_FLAGS=--release

which synthesized the RTL, built the frozen database, the ECO and the metal revision with the
patched copy and its reference netlist, their views and view checks, ran the sign-off command
with the release bars on each and the own checks, and compared the ECO and metal records with
the committed ones. It took 71 minutes on 15 cores, for most of it beside a DRC run, and ended
with exit code 0:

::

   check-views: PASS   (three levels)
   SIGNOFF PASS valbonne_rng: 30 passed; not applicable: lock, frozen, levels, faults
   records: runs/eco_changes.txt and the figures of runs/eco.rst match this build (the building commit aside)
   SIGNOFF PASS valbonne_rng_eco: 31 passed; not applicable: lock, levels, faults
   SIGNOFF PASS valbonne_rng_metal: 31 passed; not applicable: lock, levels, faults
   records: runs/metal_changes.txt and the figures of runs/metal.rst match this build (the building commit aside)
   make signoff left the checkout as it found it

``git status`` in the clone was empty afterwards. The lock check has nothing to compare in a clone
outside the project's work area and was run in the recorded runs at ee4db88. The three runs
compared their figures with ``runs/signoff.csv`` and the committed views with the rebuilt ones.
Every own check passed and every bad case was refused (35 refusals). The DEFs, slow-corner SPEFs
and netlists of the three levels are byte for byte those of the recorded runs, so every figure
below equals the README's.

.. list-table::
   :header-rows: 1

   * - Figure
     - Frozen
     - ECO
     - Metal revision
   * - Setup WNS, slow (ns)
     - 0.9723
     - 0.6629
     - 0.6629
   * - Hold WNS, fast, func / shift (ns)
     - 0.0993 / 0.0718
     - 0.0981 / 0.0795
     - 0.0982 / 0.0796
   * - Shift setup WNS, slow (ns)
     - 18.756
     - 18.756
     - 18.756
   * - Static IR drop, VDD / VSS
     - 0.118% / 0.149%
     - 0.183% / 0.152%
     - 0.183% / 0.152%
   * - Power (mW)
     - 51.454
     - 52.243
     - 52.243
   * - Placed cells, function and spare
     - 35,991 and 1,064
     - 37,625 and 1,064
     - 37,625 and 1,064
   * - Cells added, removed, resized, moved; nets rerouted (sign-off)
     - not applicable
     - 1,634, 0, 0, 3,582; 13,173
     - 0, 0, 0, 0; 5
   * - Clock insertion, skew (own, ns)
     - 2.137, 0.428
     - 2.184, 0.446
     - 2.186, 0.447
   * - Spare reach (own, um)
     - 183.6
     - 183.6
     - 183.6
   * - DEF sha256
     - d5c00682b45913c2
     - 17e38c450efbd41e
     - 7e49c0482fcca951

The ECO's ``cells_resized`` is 0 because its ``[frozen]`` start is the frozen DEF with the banned
masters already renamed (``runs/eco.rst``); its own record counts 8,019 resized cells.

Release 1.1
-----------

Release 1.1 is commit 8f896e2. It isolates every port of both databases by a buffer of its own
(``runs/ports.rst``), writes the ECO record into the build, and makes ``make signoff`` fail if
it changes the checkout. A clean clone of it, with an empty home folder, ran::

   make signoff SIGNOFF_FLAGS=--release

which synthesized the RTL, built both databases, their views and view checks, ran the sign-off
command with the release bars on each and the own checks, and compared the ECO record with the
committed one. It took 57 minutes on 15 cores, beside a DRC run, and ended with exit code 0:

::

   records: runs/eco_changes.txt and the figures of runs/eco.rst match this build (the building commit aside)
   check-views: PASS   (both databases)
   SIGNOFF PASS valbonne_rng: 30 passed; not applicable: lock, frozen, levels, faults
   SIGNOFF PASS valbonne_rng_eco: 31 passed; not applicable: lock, levels, faults
   make signoff left the checkout as it found it

``git status`` in the clone was empty afterwards. The lock check has nothing to compare in a clone
outside the project's work area and was run in the recorded runs of ``runs/ports.rst``. Both
runs compared their figures with ``runs/signoff.csv`` (record check passed) and the committed
views with the rebuilt ones (rebuilt check passed). Every own check passed and every bad case was
refused. The DEFs, SPEFs and netlists of both databases are byte for byte those of the recorded
runs, so every figure below equals the README's.

.. list-table::
   :header-rows: 1

   * - Figure
     - Frozen
     - ECO
   * - Setup WNS, slow (ns)
     - 1.0306
     - 0.6810
   * - Hold WNS, fast, func / shift (ns)
     - 0.1080 / 0.0943
     - 0.1025 / 0.1025
   * - Shift setup WNS, slow (ns)
     - 18.6164
     - 18.5094
   * - Static IR drop
     - 0.120%
     - 0.123%
   * - Power (mW)
     - 49.026
     - 49.760
   * - Placed cells
     - 36,019
     - 37,592
   * - Die area (um2)
     - 3,542,589
     - 3,542,589
   * - Clock insertion, skew (own, ns)
     - 2.125, 0.444
     - 2.173, 0.465
   * - Hold cells (own)
     - 1.44%
     - 3.02%
   * - Port violations (own)
     - 0
     - 0
   * - Banned instances (own)
     - 8,220 (not judged)
     - 0
   * - DRC markers, router violations
     - 0, 0
     - 0, 0

SHA-256 from ``build/handoff/frozen/sha256.txt`` and ``build/handoff/eco/sha256.txt`` of the
release run. The GDS streams carry the time they were written, so their hashes differ from build
to build although their shapes do not; ``make check-gds`` compares the shapes with the DEF.

::

   frozen
   535fdd4e36d4e1519792f334c009cc4344fa0710f4e7c90752d468ba0c8dc842  valbonne_rng.def
   7e3a0f58ea4273e9e4cbc96c74be0f4b696c0447d6153550022006703c76cb32  valbonne_rng_slow_1p08V_125C.spef
   d29f7116b0a6bb3beed0e6802f5f24d479d0a8e75294a7fb3e687d768e8689c5  valbonne_rng_typ_1p20V_25C.spef
   b0964e10e20ca50e43aba74aeb9244ac06e258b9a946210d8082df41f2feeb24  valbonne_rng_fast_1p32V_m40C.spef
   be2618060b3a00ea3637bfe802889dff2f08fa1fb230c1565a1e71e71c27267b  valbonne_rng.v
   e59068ae28a936e9f0be7c0c4af78ca508be10ded4fb50bbee8ead8e4dafeb23  valbonne_rng_physical.v
   cd67a06bc867296d088871917a25be4e6a2fc6a144ca85147862f81d9b98b766  valbonne_rng.gds

   eco
   8115b3024e5b18afedf9e9b125d0b3b64be81123d2522d6d77e9f266c7958965  valbonne_rng.def
   e840906adf5d71371c771dc268f381ba166b58450d171312ab3b1dc6fc507f6f  valbonne_rng_slow_1p08V_125C.spef
   9611339e0b7a8a4a29143f0f0f863bcebfb53d83d9d7f4e57a8f80e6a38a9933  valbonne_rng_typ_1p20V_25C.spef
   615f1502fe35cbca41fc2d4fbabb678b13eb1c44f9e470bbd2a0f7a28a1ce75e  valbonne_rng_fast_1p32V_m40C.spef
   76f4cdadc9ff690ed899f049c4d36fff6b950dfedf9d97c1806d5ba5783b1275  valbonne_rng.v
   8335bc792b3ba6bb2602ed1bc9f805201cc72c69c3524392b72592c24d01ae9c  valbonne_rng_physical.v
   d7141341dd148e68ec3c70cec04e1ee80e7669247c195c5f8ac11110e3fc93dd  valbonne_rng.gds

The sign-off command's RTL check proves the final netlists equal to the RTL at 21,589 of 21,590
compare points in both runs, and the one left (``u_ch0.u_nco.fraction[31]``) rests on 20,000
random cycles, as its note says. Its equivalence check with the synthesized netlist is a full
proof. The kit's extra DRC rules are not part of either run (``runs/drc_full.rst``).

Release 1.0
-----------

Release 1.0 is commit a16ef60. A clean clone of it, with an empty home folder, ran::

   make signoff SIGNOFF_FLAGS=--release THREADS=8 SIGNOFF_JOBS=8

which synthesized the RTL, built the frozen database, its hand-off views and their check, ran the
sign-off command with the release bars and the own checks, then derived the updated kit, ran the
ECO, its record, views and check, the ECO's sign-off with the release bars and its own checks. It
took 59 minutes on 15 cores and ended with exit code 0:

::

   SIGNOFF PASS valbonne_rng: 30 passed; not applicable: lock, frozen, levels, faults
   SIGNOFF PASS valbonne_rng_eco: 31 passed; not applicable: lock, levels, faults

The lock check has nothing to compare in a clone outside the project's work area, and was run
in the signed-off runs of ``runs/closure.rst`` and ``runs/eco.rst``. Both runs compared their
figures with ``runs/signoff.csv`` within 2% (record check passed) and the committed LEF, Liberty
and SDC views with the rebuilt ones (rebuilt check passed). Every own check passed and every bad
case was refused, as in the records.

The rebuilt frozen and ECO DEFs, SPEFs and netlists are byte for byte those of the signed-off
runs. The only change that the run made to committed files is the commit named in the generated
part of ``runs/eco.rst`` and the first line of ``runs/eco_changes.txt``, which are taken from it.

Figures of release 1.0
~~~~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Figure
     - README, frozen
     - Release run, frozen
     - README, ECO
     - Release run, ECO
   * - Setup WNS, slow (ns)
     - 0.973
     - 0.9734
     - 0.739
     - 0.7392
   * - Hold WNS, fast, func (ns)
     - 0.104
     - 0.1039
     - 0.101
     - 0.1006
   * - Hold WNS, fast, shift (ns)
     - 0.093
     - 0.0934
     - 0.101
     - 0.1007
   * - Shift setup WNS, slow (ns)
     - 18.569
     - 18.5687
     - 18.443
     - 18.4425
   * - Static IR drop
     - 0.113%
     - 0.1128%
     - 0.112%
     - 0.1118%
   * - Power (mW)
     - 48.9
     - 48.876
     - 49.6
     - 49.595
   * - Placed cells
     - 35,630
     - 35,630
     - 37,192
     - 37,192
   * - Die area (um2)
     - 3,542,589
     - 3,542,589
     - 3,542,589
     - 3,542,589
   * - Clock insertion, skew (own, ns)
     - 2.172, 0.489
     - 2.172, 0.489
     - 2.223, 0.517
     - 2.223, 0.517
   * - Hold cells (own)
     - 1.50%
     - 1.50%
     - 3.08%
     - 3.08%
   * - Banned instances (own)
     - 7,911
     - 7,911
     - 0
     - 0
   * - DRC markers, router violations
     - 0, 0
     - 0, 0
     - 0, 0
     - 0, 0

SHA-256 of release 1.0
~~~~~~~~~~~~~~~~~~~~~~

From ``build/handoff/frozen/sha256.txt`` and ``build/handoff/eco/sha256.txt`` of the release run.

::

   frozen
   f9d217025c5af7fdfc7a9120f5af85ced3ce628043e5017d4975419a2ce398b8  valbonne_rng.def
   963df5a9f7dd57fd55716fc9ac53296ba6d9f366da51fed5230ff41f76fa475a  valbonne_rng_slow_1p08V_125C.spef
   b06c86df46a14e908596eb053e16f8f95874e2453eae82ddad24267f7c5fb7e5  valbonne_rng_typ_1p20V_25C.spef
   192ff69040fa579067459e37b52eaa8b2514dfd1185e18de17e61299880c96bf  valbonne_rng_fast_1p32V_m40C.spef
   4bd86ae96cba0bcc31b85f8d5fd8218d6489a8a95bd7322ee49e7d4edd9769a7  valbonne_rng.v
   3244f6c17c4ecbf244fc6ea33fd01c1cd4f3bd8750db172722f169d8620fe269  valbonne_rng_physical.v
   2b0cc3e48ed175ebd11f630269edc7d694755f549e9a5ec3e638f76e55f37647  valbonne_rng.gds

   eco
   4853d780fccda7ea29ebad25a364c11558b36778e0f44f8259ee16e61a84df66  valbonne_rng.def
   fa679a2ac769ceb29d2aa8196463f1654f77df1e36a880cb4dd38234cb2f4a90  valbonne_rng_slow_1p08V_125C.spef
   2a82c2fca5d00f99fc82c647918437f2d3fc4c67f02f56b005247c761d220242  valbonne_rng_typ_1p20V_25C.spef
   a5f9e920c9ce7aaaf1d35b3986d70cad5ebb5c4a4709046c5fc1737b1dea5318  valbonne_rng_fast_1p32V_m40C.spef
   3d77c92092f0932ec95323034398a9bec93058cd79cfb4fb47d02e1bb0ed276a  valbonne_rng.v
   98f1ad2f0ce67759b92c70f2a356741fcaab0741ce9df4ac284b231e4df137e4  valbonne_rng_physical.v
   3202feb4dd9ac0f8eecf65b79f788213bef5b54bb87af76496d5b595169bf598  valbonne_rng.gds

The GDS stream carries the time it was written, so its hash differs from build to build although
its shapes do not; ``make check-gds`` compares its shapes with the DEF. The DEF, SPEF and netlist
hashes are the same in every build.

Notes on release 1.0
~~~~~~~~~~~~~~~~~~~~

- The sign-off command's RTL check proves the final netlists equal to the RTL at 21,588 of
  21,590 compare points, and the two left (``u_ch0.u_nco.fraction[24]``,
  ``u_ch1.u_nco.fraction[31]``) rest on 20,000 random cycles, as it says in a note. Its
  equivalence check with the synthesized netlist is a full proof.
- The kit's extra DRC rules are not part of either run; ``runs/drc_full.rst`` has the kit's whole
  deck on the frozen GDS.
