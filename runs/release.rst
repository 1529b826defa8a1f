Release 1.0
===========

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

Figures
-------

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

SHA-256
-------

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

Notes
-----

- The sign-off command's RTL check proves the final netlists equal to the RTL at 21,588 of
  21,590 compare points, and the two left (``u_ch0.u_nco.fraction[24]``,
  ``u_ch1.u_nco.fraction[31]``) rest on 20,000 random cycles, as it says in a note. Its
  equivalence check with the synthesized netlist is a full proof.
- The kit's extra DRC rules are not part of either run; ``runs/drc_full.rst`` has the kit's whole
  deck on the frozen GDS.
