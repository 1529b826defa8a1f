Runs
====

Each row is a run that decided something, with its record. Slack is at the slow corner for setup
and the worst of the slow and fast corners for hold, in the functional mode unless the record
says otherwise. Runs before routing are timed on estimated wires, and runs before the clock tree
with ideal clocks.

.. list-table::
   :header-rows: 1

   * - Record
     - Stage reached
     - Setup WNS (ns)
     - Setup TNS (ns)
     - Hold WNS (ns)
     - Overflow
     - DRC markers
     - Cells, cell area (um2)
   * - ``synth_first.rst``
     - synthesis, FFT_WIDTH 18
     - 0.17 (estimate)
     - 0
     - not timed
     - not routed
     - not run
     - 29,234, 545,446
   * - ``fft_width.rst``
     - model and bench vectors at 16, 17 and 18
     - not timed
     - not timed
     - not timed
     - not routed
     - not run
     - 27,779 at 16, 29,283 at 18 (synthesis)
   * - ``place_first.rst``
     - detailed placement, first tree
     - 0.878
     - 0
     - -0.468 (ideal clocks)
     - not routed
     - not run
     - 33,558, placed
   * - ``place_ties.rst``, ``place_grid.rst``, ``place_lefs.rst``
     - floorplan and placement
     - as ``place_first.rst``
     - 0
     - as ``place_first.rst``
     - not routed
     - not run
     - as ``place_first.rst``
   * - ``place_sram_clock.rst``
     - first tree, SRAM clocks moved
     - 0.744
     - 0
     - -0.459
     - not routed
     - not run
     - as ``place_first.rst``
   * - ``clock_trunk.rst``
     - clock trunk, SRAM branches, hold repair
     - 1.023
     - 0
     - 0.100
     - not routed
     - not run
     - see record
   * - ``route_first.rst``
     - detailed routing, GDS
     - 1.189 (extracted)
     - 0
     - -0.014 (fast, extracted)
     - 0
     - 0 router violations
     - see record
   * - ``route_first.rst`` (final)
     - final hold repair on extracted wires, GDS
     - 1.187
     - 0
     - 0.105 (fast)
     - 0
     - 0 router violations
     - see record
   * - ``signoff_first.rst``
     - whole sign-off run, both modes, three corners
     - 1.349
     - 0
     - 0.105 (func), -0.062 (shift)
     - 0
     - 0
     - 37,172, 731,370
   * - ``signoff_second.rst``, second run
     - whole sign-off run
     - 1.235
     - 0
     - 0.101
     - 0
     - 0
     - 37,172
   * - ``signoff_second.rst``, third run
     - whole sign-off run
     - 1.208
     - 0
     - 0.062
     - 0
     - 0
     - 37,468, 735,797
   * - ``signoff_second.rst``, fourth run (commit 294f5d2)
     - whole sign-off run, ``SIGNOFF PASS``
     - 1.245
     - 0
     - 0.115
     - 0
     - 0
     - 37,250, 733,168
   * - ``signoff_second.rst``, clean rebuild (commit c63af60)
     - ``make signoff`` from a clean checkout, ``SIGNOFF PASS``
     - 1.245
     - 0
     - 0.115
     - 0
     - 0
     - 37,250, 733,168
   * - ``kit_update.rst``
     - updated kit derived, frozen layout extracted with both kits
     - not timed
     - not timed
     - not timed
     - not routed
     - not run
     - every net's capacitance x 1.1000
   * - ``closure.rst``, first rebuild
     - installed cell set, fixed outline, DR-12 RTL, whole sign-off run
     - 0.888
     - 0
     - 0.076
     - 0
     - 0
     - 35,621, 707,220; record failed, skew 0.581 ns (own)
   * - ``closure.rst``, SRAM lead 0.15 ns (commit 706af77)
     - frozen database, whole sign-off run, ``SIGNOFF PASS``
     - 0.973
     - 0
     - 0.093
     - 0
     - 0
     - 35,630, 708,173; 7,911 banned
   * - ``eco.rst`` (commit 706af77)
     - kit-update ECO, whole sign-off run at raised capacitance, ``SIGNOFF PASS``
     - 0.739
     - 0
     - 0.101
     - 0
     - 0
     - 37,192, 733,094; 0 banned
   * - ``release.rst`` (commit a16ef60)
     - ``make signoff SIGNOFF_FLAGS=--release`` from a clean checkout, both ``SIGNOFF PASS``
     - 0.973 frozen, 0.739 ECO
     - 0
     - 0.093 frozen, 0.101 ECO
     - 0
     - 0
     - 35,630 and 37,192; same DEFs as recorded
   * - ``drc_full.rst``, ordinary rules
     - kit's full DRC deck without density on the frozen GDS
     - not timed
     - not timed
     - not timed
     - not routed here
     - 4,608, all inside the 1P SRAM layouts; extra rules unfinished after 3 h 45 min
     - release frozen GDS
   * - ``ports.rst``, frozen (commit 09c8595)
     - every port isolated, whole sign-off run, ``SIGNOFF PASS``
     - 1.031
     - 0
     - 0.094
     - 0
     - 0
     - 36,019, 711,107; 8,220 banned; 0 port violations (own)
   * - ``ports.rst``, ECO (commit 09c8595)
     - kit-update ECO on it, whole sign-off run, ``SIGNOFF PASS``
     - 0.681
     - 0
     - 0.103
     - 0
     - 0
     - 37,592, 736,737; 0 banned; 0 port violations (own)
   * - ``release.rst``, release 1.1 (commit 8f896e2)
     - ``make signoff SIGNOFF_FLAGS=--release`` from a clean checkout, both ``SIGNOFF PASS``
     - 1.031 frozen, 0.681 ECO
     - 0
     - 0.094 frozen, 0.103 ECO
     - 0
     - 0
     - 36,019 and 37,592; same DEFs as recorded; checkout unchanged
   * - ``drc_full.rst``, extra rules (commit a1189d9)
     - kit's extra rules in tiling mode on the frozen and ECO GDS of release 1.1 and the bare SRAMs
     - not timed
     - not timed
     - not timed
     - not routed here
     - 0 and 0, in 2 h 27 min and 2 h 30 min; 0 on each bare SRAM
     - release 1.1 DEFs
   * - ``spares.rst``, first placement
     - global placement, spare groups of 16 cells on a 165 um grid at the core corner
     - not timed
     - not timed
     - not timed
     - not routed
     - not run
     - 80 groups, 1,280 spare cells (3.4%)
   * - ``spares.rst``, frozen (commit ee4db88)
     - 76 groups of 14 cells, whole sign-off run with ``--record``, ``SIGNOFF PASS``
     - 0.972
     - 0
     - 0.072
     - 0
     - 0
     - 35,991 function and 1,064 spare cells, 732,706; 8,019 banned; spares 183.6 um (own)
   * - ``spares.rst``, ECO (commit ee4db88)
     - kit-update ECO on it, whole sign-off run with ``--record``, ``SIGNOFF PASS``
     - 0.663
     - 0
     - 0.080
     - 0
     - 0
     - 37,625 function and 1,064 spare cells, 758,134; 0 banned; no spare changed (own)
   * - ``metal.rst``, first run
     - metal revision with bit 1 of ``ID`` changed alone
     - 0.663
     - 0
     - 0.080
     - 0
     - 0
     - equivalence failed on ``u_regs.read_data[0]``
   * - ``metal.rst`` (commit ee4db88)
     - metal revision, whole sign-off run with ``--record``, ``SIGNOFF PASS``
     - 0.663
     - 0
     - 0.080
     - 0
     - 0
     - the ECO's cells, 3 spares used, 0 cells changed, 5 nets rerouted
   * - ``drc_full.rst``, extra rules on the metal revision of 1.2
     - kit's extra rules in tiling mode on the metal revision's GDS
     - not timed
     - not timed
     - not timed
     - not routed here
     - 0, in 2 h 19 min
     - metal DEF 7e49c048
   * - ``drc_full.rst``, extra rules on the ECO database of 1.2
     - kit's extra rules in tiling mode on the ECO GDS, twelve windows at a time
     - not timed
     - not timed
     - not timed
     - not routed here
     - 0, in 1 h 18 min
     - ECO DEF 17e38c45
   * - ``power.rst``, run ``power_a`` (commit 42b623a)
     - 1.3 RTL of the two-stage passes and the fold lanes, frozen flow, power only
     - 0.938
     - 0
     - 0.075
     - 0
     - not run
     - 31.107 mW; one cell without a load (``rebuffer20``) refused by the power breakdown
   * - ``power.rst``, run ``power_b`` (commit 82ac744)
     - the same RTL with the root buffers behind inferred gates resized, power only
     - 0.912
     - 0
     - 0.098
     - 0
     - not run
     - 30.156 mW, 0.951 mW under ``power_a``
   * - ``metal.rst``, first metal stage of the final 1.3 build
     - metal revision stage on the 1.3 ECO database
     - not timed
     - not timed
     - not timed
     - not routed
     - not run
     - stopped: ``_06736_ does not feed the load enable``, the nets of an intermediate netlist
   * - ``metal.rst``, first whole run of the 1.3 metal revision
     - metal revision, whole sign-off run with ``--record``
     - 0.643
     - 0
     - 0.060
     - 0
     - 0
     - ``SIGNOFF FAIL``: power and IR found no run ``test=workload``
   * - ``power.rst`` (commit 6bd1eba, built at a5cbf40)
     - frozen database, whole sign-off run with ``--record``, ``SIGNOFF PASS``
     - 0.885
     - 0
     - 0.081
     - 0
     - 0
     - 36,829 function and 1,064 spare cells, 745,579; 29.680 mW
   * - ``power.rst``, ``eco.rst`` (commit 6bd1eba, built at a5cbf40)
     - ECO database, whole sign-off run with ``--record``, ``SIGNOFF PASS``
     - 0.643
     - 0
     - 0.060
     - 0
     - 0
     - 38,265 function and 1,064 spare cells, 769,485; 0 banned; 30.353 mW
   * - ``power.rst``, ``metal.rst`` (commit 6bd1eba, built at a5cbf40)
     - metal revision, whole sign-off run with ``--record``, ``SIGNOFF PASS``
     - 0.643
     - 0
     - 0.060
     - 0
     - 0
     - the ECO's cells, 3 spares used, 0 cells changed, 5 nets rerouted; 30.353 mW
   * - ``release.rst``, release 1.3 (commit 6588c85)
     - ``make signoff SIGNOFF_FLAGS=--release`` from a clean checkout, three ``SIGNOFF PASS``
     - 0.885 frozen, 0.643 ECO and metal
     - 0
     - 0.081 frozen, 0.060 ECO and metal
     - 0
     - 0
     - 36,829 and 38,265 function cells, 1,064 spares; same DEFs as recorded; 29.680, 30.353 and 30.353 mW; checkout unchanged
   * - ``drc_full.rst``, extra rules on release 1.3
     - kit's extra rules in tiling mode on the frozen, ECO and metal GDS of the release run
     - not timed
     - not timed
     - not timed
     - not routed here
     - 0, 0 and 0, in 69, 66 and 64 min
     - frozen DEF a10ad13a, ECO DEF 42996f67, metal DEF 3bec7c92
   * - ``fast.rst``, run 1 (built before commit 8e7a618)
     - fast grade at 7.69 ns, base settings, pins by the placer; timing and layout checks of
       sign-off passed, own outline check refused 243 moved pins
     - 0.285 (flow, extracted)
     - 0
     - 0.113
     - 9 edges over the adjusted capacity, none over full
     - 0
     - 30,570 synthesized; 34.262 mW
   * - ``fast.rst``, run 3 (commit 26bc081)
     - fast grade, pins from the base abstract, whole sign-off run with ``--record``,
       ``SIGNOFF PASS``
     - 0.318
     - 0
     - 0.084
     - 10 edges over the adjusted capacity, none over full
     - 0
     - 30,650 synthesized, 783,071; 0 banned; 33.969 mW, 46.525 mW counted
   * - ``release.rst``, release 1.4 (commit 7abab86)
     - ``make signoff SIGNOFF_FLAGS=--release`` from a clean checkout, four ``SIGNOFF PASS``
     - 0.885 frozen, 0.643 ECO and metal, 0.318 fast
     - 0
     - 0.081 frozen, 0.060 ECO and metal, 0.084 fast
     - 0
     - 0
     - the DEFs of the recorded runs, GDS hashes in ``release_1.4.sha256``; 29.680, 30.353, 30.353 and 33.969 mW; checkout unchanged
   * - ``drc_full.rst``, extra rules on the fast grade
     - kit's extra rules in tiling mode on the fast GDS of release 1.4
     - not timed
     - not timed
     - not timed
     - not routed here
     - 0, in 75 min
     - fast DEF e3ac5ab7, GDS 6bdf16b2
   * - ``feco.rst``, first stage builds of the time-tag level
     - functional ECO stage on the metal revision, several builds
     - -0.165 to 0.56
     - -2.30 to 0
     - -0.73 to 0.09
     - 0
     - 0
     - register clock spread 0.33 to 1.53 ns; 0 to 896 present cells moved; each build changed the script
   * - ``feco.rst`` (commit fe8d887)
     - time-tag level, whole sign-off run with ``--record``, ``SIGNOFF PASS``
     - 0.563
     - 0
     - 0.060
     - 0
     - 0
     - 862 cells added, 0 moved, resized or removed, 274 present nets rerouted; 788,812; 31.682 mW, 43.028 mW counted
   * - ``release.rst``, release 1.5 (commit 349ad0c)
     - ``make signoff SIGNOFF_FLAGS=--release`` from a clean checkout, five ``SIGNOFF PASS``
     - 0.885 frozen, 0.643 ECO and metal, 0.318 fast, 0.563 time-tag
     - 0
     - 0.081 frozen, 0.060 ECO and metal, 0.084 fast, 0.060 time-tag
     - 0
     - 0
     - the DEFs of the recorded runs, GDS hashes in ``release_1.5.sha256``; checkout unchanged
   * - ``drc_full.rst``, extra rules on the time-tag level
     - kit's extra rules in tiling mode on the time-tag level's GDS of release 1.5
     - not timed
     - not timed
     - not timed
     - not routed here
     - 0, in 76 min
     - DEF 611181aa, GDS 8ebb719b
   * - ``clock_ocv.rst`` (commit bd39e0f)
     - the five levels laid out from the mended RTL, each a whole sign-off run with ``--record``, five ``SIGNOFF PASS``; own clock skew with OCV
     - 0.916 frozen, 0.627 ECO and metal, 0.236 fast, 0.546 time-tag
     - 0
     - 0.085 frozen, 0.084 ECO and metal, 0.069 fast, 0.042 time-tag
     - 0
     - 0
     - skew 0.471, 0.521, 0.521, 0.502 and 0.639 ns (time-tag level missed, in ``tb/pending``); 871 cells added by the functional ECO
