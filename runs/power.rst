Power recovery
==============

Release 1.3 lowers the block's power on the bench workload from 51.5 mW (frozen) and 52.2 mW (ECO
and metal revision) to under the goal of 44.0 mW at every level, at the same function, clock,
outline and targets. The figure is sign-off's ``power_mw``: the final netlist with extracted
parasitics, at the typical corner (1.20 V, 25 C), in functional mode, over the whole
``+test=workload`` run of the locked bench. The breakdown by unit is written by
``make power-breakdown LEVEL=frozen|eco|metal`` (``scripts/power_breakdown.py``), which takes each
instance's power from the sign-off run's ``power/instances.tsv``, gives each numbered cell of the
final netlist to the unit of the registers that its output reaches, and each clock-tree buffer to
the gate or port below which it hangs. In every breakdown below the units add up to the sign-off
total, and no cell with power is left unassigned.

Workload
--------

The phases are counted on the RTL by a monitor bound into the design, on the bench's workload run
(``make power-phases``). Phases overlap, and idle is a cycle in none of them.

.. list-table::
   :header-rows: 1

   * - Phase
     - Cycles, 1.2 RTL
     - Cycles, 1.3 RTL
     - Share, 1.3
   * - both channels folding
     - 12,292
     - 12,292
     - 6.8%
   * - one channel folding
     - 0
     - 0
     - 0%
   * - search engine busy (twelve searches)
     - 147,228
     - 146,508
     - 80.7%
   * - a channel tracking
     - 92,373
     - 92,007
     - 50.7%
   * - idle
     - 3,997
     - 3,997
     - 2.2%
   * - whole run
     - 182,307 (1.551 ms)
     - 181,581 (1.545 ms)
     - 100%

The search engine is busy for four fifths of the run, so its SRAMs, its butterfly and its clock
tree take most of the power. The channels fold for only 6.8% of the run but their unit clocks run
whenever a channel is enabled, busy or tracking.

Release 1.2
-----------

The sign-off runs of release 1.2 (the recorded runs at ee4db88, DEF hashes d5c00682, 17e38c45 and
7e49c048) give, by kind, in mW:

.. list-table::
   :header-rows: 1

   * - Kind
     - Frozen
     - ECO
     - Metal revision
   * - macros
     - 23.329
     - 23.332
     - 23.332
   * - sequential
     - 13.143
     - 13.177
     - 13.177
   * - clock
     - 10.926
     - 11.197
     - 11.197
   * - combinational
     - 4.056
     - 4.536
     - 4.536
   * - total (leakage 0.013)
     - 51.454
     - 52.243
     - 52.243

The four spectrum banks took 21.1 mW. A search made 44,034 + N accesses of them (N bins), 93% in
the two transforms, whose ten single-stage passes each read both banks of one buffer and wrote both
of the other in every cycle. The twiddle table (2.0 mW) was read for every butterfly, 10,240 times
a search. The clock tree took 9.9 mW, of which 3.6 mW below the tap, 6.1 mW below the three unit
gates and 0.2 mW below the AXI clock's gate; 2,098 registers hung directly below the unit gates and were clocked in every cycle while
their unit ran, among them the spectrum and fold capture registers, the fold lanes' pipelines and
the butterfly's stage registers. The register file's 237 registers (1.2 mW) and the 152 spare flops
(0.8 mW) were clocked in every cycle.

Changes, predicted and measured
-------------------------------

Each change went where the breakdown put the power, largest share first. The prediction is the
one made before the change, from the breakdown and from the change in access or clock counts. The
measured saving is that of the recorded frozen runs of 1.2 and 1.3 by unit, and for the root
buffers that of two power-only runs of one RTL before and after the flow change. ``counted`` is the
own check of the SRAMs described below.

.. list-table:: Frozen database, sign-off figures unless marked counted, mW
   :header-rows: 1

   * - Change (commit)
     - Unit
     - Predicted saving
     - 1.2
     - 1.3
   * - two radix-2 stages a pass on four held points, one twiddle read a factor (d2f479f)
     - spectrum banks, macros
     - 9.8 (accesses 44,034 + N to 23,554 + N)
     - 21.096 (counted 25.558)
     - 4.616 (counted 13.720)
   * - the same, twiddle reads 10,240 to 2,046 a search; idle pins low (3e39d9a)
     - twiddle table, macro
     - 1.6, and 0.09 for the idle pins
     - 1.981 (counted 2.085)
     - 0.054 (counted 0.419)
   * - capture registers, fold lanes' pipelines held without work; fold read of a kept sum
       skipped (d2f479f, 42b623a)
     - fold lanes and banks, both channels
     - 2.6 of registers, little of the banks
     - 3.443 (banks counted 2.572)
     - 1.066 (banks counted 2.072)
   * - butterfly operands held between butterflies (d2f479f)
     - butterfly
     - 0.3
     - 5.214
     - 5.202
   * - the same, hold registers and factor registers added
     - search control
     - none (cost)
     - 3.269
     - 3.514
   * - root buffer behind each inferred gate from sg13g2_buf_16 to sg13g2_buf_4 (82ac744)
     - clock trees
     - 1.1
     - 31.107 (all, run power_a)
     - 30.156 (all, run power_b)

The transform schedule gives exactly the access counts that the unit test of the search engine
prints: per search of component 5, 6,144 accesses of each bank of buffer A, 5,725 of each bank of
B and 2,046 twiddle reads, against 11,265, 10,844 and 10,240 in 1.2. The butterfly saved nothing:
it works in every cycle of the transforms in both releases, and the passes in which it idles are
short. The channels' unit trees lost 0.85 mW because the fold lanes' registers now sit behind
inferred gates. The root buffers saved 0.95 mW against 1.1 mW predicted, in two power-only runs
(``power_a`` before, ``power_b`` after, on the RTL of 42b623a).

Sign-off's SRAM figures
-----------------------

Sign-off prices an SRAM by the ``internal_power`` groups of its clock pin, whose ``when``
conditions name the states of MEN, WEN and REN, each weighed by the product of the pins' duty
cycles, as if the pins were independent. They are not: a read is MEN with REN, and in 1.3 all
three are low in every idle cycle. For a spectrum bank of 1.3 the duties are 0.406 (MEN) and 0.203
(WEN, REN), and sign-off gives 1.2 mW, where 0.246 reads and 0.246 writes per clock edge make
3.6 mW. ``make macro-energy`` counts every clock edge of every SRAM by state on the RTL's workload
run (``tests/power/macro_monitor.sv``) and prices each count at the Liberty energy of its state
(``scripts/macro_energy.py``). It is the project's own figure and no sign-off check.

.. list-table:: SRAMs, mW
   :header-rows: 1

   * - SRAMs
     - 1.2, sign-off
     - 1.2, counted
     - 1.3, sign-off
     - 1.3, counted
   * - four spectrum banks
     - 21.096
     - 25.558
     - 4.616
     - 13.720
   * - twiddle table
     - 1.981
     - 2.085
     - 0.054
     - 0.419
   * - four fold banks
     - 0.252
     - 2.572
     - 0.192
     - 2.072
   * - all nine
     - 23.329
     - 30.215
     - 4.861
     - 16.208

With the counted SRAMs in place of sign-off's, the block draws 58.3 mW (frozen) and 59.1 mW (ECO)
in release 1.2, and 41.0 mW (frozen) and 41.7 mW (ECO and metal revision) in 1.3. The goal of 44.0
mW holds on both figures, and the real saving is about 17 mW (29%), not the 22 mW (42%) that
sign-off shows. The difference comes from the macros alone: setting WEN and REN low in idle cycles
saves 0.09 mW of counted energy but lowers sign-off's figure of the twiddle table by 0.5 mW and,
by the same rule, that of the spectrum banks by about 8 mW, because it lowers the pins' duties. The integration notes
give the counted figure for the chip's budget.

Release 1.3
-----------

The recorded sign-off runs of release 1.3 (commit 6bd1eba, built at a5cbf40, frozen DEF a10ad13a, ECO DEF 42996f67,
metal DEF 3bec7c92) give, by kind, in mW:

.. list-table::
   :header-rows: 1

   * - Kind
     - Frozen
     - ECO
     - Metal revision
   * - macros
     - 4.861
     - 4.862
     - 4.862
   * - sequential
     - 10.612
     - 10.651
     - 10.651
   * - clock
     - 10.548
     - 10.807
     - 10.807
   * - combinational
     - 3.659
     - 4.033
     - 4.033
   * - total (leakage 0.012 to 0.013)
     - 29.680
     - 30.353
     - 30.353
   * - total with the SRAMs counted
     - 41.03
     - 41.70
     - 41.70

The power check of the frozen run, as its log and the items of its ``report.json`` give it::

   PASS  power        3 of 3 items passed, 1819 s
           note: activity comes from a run without cell delays, so glitch power is left out
   annotated   100 % (at least 95), of 140400 pins
   total       29.68 mW on the run test=workload, mode func, corner typ_1p20V_25C
   period/clk  the workload test=workload runs clk at 8.51 ns, and the mode func signs it off at 8.51 ns

The table is written by ``scripts/power_table.py`` from the breakdowns of the six recorded runs;
units under 0.2 mW at every level are summed as other units.

.. list-table:: Power by unit, sign-off figures in mW, recorded runs of 1.2 and 1.3
   :header-rows: 1

   * - Unit, mW
     - 1.2 frozen
     - 1.3 frozen
     - 1.2 ECO
     - 1.3 ECO
     - 1.2 metal
     - 1.3 metal
   * - spectrum banks
     - 21.810
     - 5.071
     - 22.018
     - 5.186
     - 22.018
     - 5.186
   * - butterfly
     - 5.214
     - 5.202
     - 5.371
     - 5.371
     - 5.371
     - 5.371
   * - clock tree, port clk
     - 3.606
     - 3.577
     - 3.709
     - 3.679
     - 3.709
     - 3.679
   * - search control
     - 3.269
     - 3.514
     - 3.321
     - 3.560
     - 3.321
     - 3.560
   * - clock tree, u_clocks.u_gate_search
     - 2.541
     - 2.502
     - 2.603
     - 2.574
     - 2.603
     - 2.574
   * - twiddle table
     - 2.520
     - 0.536
     - 2.541
     - 0.548
     - 2.541
     - 0.548
   * - clock tree, u_clocks.u_gate_ch0
     - 1.809
     - 1.313
     - 1.863
     - 1.354
     - 1.863
     - 1.354
   * - clock tree, u_clocks.u_gate_ch1
     - 1.775
     - 1.428
     - 1.825
     - 1.468
     - 1.825
     - 1.468
   * - ch0 fold lanes and banks
     - 1.766
     - 0.545
     - 1.794
     - 0.574
     - 1.794
     - 0.574
   * - ch1 fold lanes and banks
     - 1.677
     - 0.521
     - 1.707
     - 0.543
     - 1.707
     - 0.543
   * - register file
     - 1.198
     - 1.193
     - 1.197
     - 1.193
     - 1.197
     - 1.193
   * - spare cells
     - 0.785
     - 0.782
     - 0.785
     - 0.781
     - 0.785
     - 0.781
   * - results
     - 0.592
     - 0.591
     - 0.592
     - 0.592
     - 0.592
     - 0.592
   * - ch1 input and sequence
     - 0.446
     - 0.444
     - 0.447
     - 0.447
     - 0.447
     - 0.447
   * - ch0 input and sequence
     - 0.440
     - 0.438
     - 0.442
     - 0.440
     - 0.442
     - 0.440
   * - ch0 tracker
     - 0.395
     - 0.391
     - 0.403
     - 0.401
     - 0.403
     - 0.401
   * - axi
     - 0.282
     - 0.283
     - 0.282
     - 0.283
     - 0.282
     - 0.283
   * - ch1 tracker
     - 0.244
     - 0.241
     - 0.248
     - 0.244
     - 0.248
     - 0.244
   * - ch0 code loop
     - 0.233
     - 0.232
     - 0.233
     - 0.232
     - 0.233
     - 0.232
   * - ch1 code loop
     - 0.231
     - 0.231
     - 0.231
     - 0.231
     - 0.231
     - 0.231
   * - clock tree, u_clocks.u_axi_gate
     - 0.163
     - 0.199
     - 0.166
     - 0.204
     - 0.166
     - 0.204
   * - other units
     - 0.460
     - 0.445
     - 0.465
     - 0.446
     - 0.465
     - 0.446
   * - all units, macro
     - 23.329
     - 4.861
     - 23.332
     - 4.862
     - 23.332
     - 4.862
   * - all units, sequential
     - 13.143
     - 10.612
     - 13.177
     - 10.651
     - 13.177
     - 10.651
   * - all units, clock
     - 10.926
     - 10.548
     - 11.197
     - 10.807
     - 11.198
     - 10.807
   * - all units, combinational
     - 4.056
     - 3.659
     - 4.536
     - 4.033
     - 4.536
     - 4.033
   * - total
     - 51.454
     - 29.680
     - 52.243
     - 30.353
     - 52.243
     - 30.353

The ECO adds 0.67 mW to the frozen figure: 1,436 hold buffers, the drive-2 cells that replace the
banned drive-1 buffers and inverters, and 0.26 mW more clock. The metal revision rewires five
nets and changes no cell, and its figure is the ECO's within 0.001 mW.

Sizing was not changed for power. The kit-update ECO kept 0.643 ns of setup slack at the slow
corner on the raised capacitance, above the 0.3 ns that sizing for power would have to keep
(DR-21), and the ECO database's power figure is in the table above.

.. list-table:: Slack, power and the other targets that a power change could move, recorded runs
   :header-rows: 1

   * - Figure
     - 1.2 frozen
     - 1.3 frozen
     - 1.2 ECO
     - 1.3 ECO
     - 1.3 metal revision
   * - setup WNS, slow (ns)
     - 0.972
     - 0.885
     - 0.663
     - 0.643
     - 0.643
   * - hold WNS, fast, func / shift (ns)
     - 0.099 / 0.072
     - 0.101 / 0.081
     - 0.098 / 0.080
     - 0.088 / 0.060
     - 0.088 / 0.060
   * - clock insertion / skew, every sink (own, ns)
     - 2.137 / 0.428
     - 2.297 / 0.486
     - 2.184 / 0.446
     - 2.345 / 0.513
     - 2.345 / 0.513
   * - static IR drop, VDD / VSS
     - 0.118% / 0.149%
     - 0.097% / 0.100%
     - 0.183% / 0.152%
     - 0.098% / 0.106%
     - 0.098% / 0.106%
   * - longest search (cycles)
     - 12,477
     - 12,417
     - 12,477
     - 12,417
     - 12,417
   * - power (mW)
     - 51.454
     - 29.680
     - 52.243
     - 30.353
     - 30.353

Not done
--------

- The register file's 237 registers (1.19 mW) are still clocked in every cycle. Synthesis infers
  no gate for them in the flat build, while it gives the same unit alone 28 gates for 223 bits.
  Their enables come from registers of the AXI clock, and the synthesis tool's manual asks that an
  enable reaching a module by a port be timed to the clock of its registers. Taking each write
  into core registers first would gate about 150 of them for about 0.6 mW, at the cost of a
  cycle's delay on every register write; it was not done, because the goal is met without it.
- The 152 spare flops (0.78 mW) are clocked in every cycle. The goal is met without a gate for
  them, which would add a cell to every group and a tie that a metal-only change has to raise.
- The correlators' adders (the trackers, 0.63 mW) got no held operands: the breakdown shows
  0.14 mW of combinational power there.
- The counted SRAM figure covers the clock pins' energy of each state and no switching of the
  macros' input pins, which sign-off counts (a few uW a macro).
- Mutant 28 of sign-off's draw survives (``u_search.write_word1[7]`` stuck at 0 in the hold path of
  the transform writes): it changes only the write address that a spectrum macro's address pins
  show while the macro is not enabled. Sign-off sets such mutants aside by rule, but kept this one,
  and no test at the ports or of the macros' contents can see it. The search engine's unit bench
  (``tests/unit/search``) now counts, in the transform passes, the cycles in which a macro that was
  not enabled in the last cycle and is not enabled now shows a new address while nothing is
  written. The design gives none in any search of the bench; the mutant, applied to a copy of the
  RTL by ``make search-idle-bad``, gives 1,537 in every search, and the bench fails. Sign-off's
  mutant check runs the locked bench and still lists the survivor.

Runs
----

- ``power12_frozen`` and ``power12_eco``: ``signoff run --only power,goals`` on the databases of
  release 1.2 rebuilt at 91de0e8 (DEF hashes equal to those of ee4db88): 51.454 and 52.243 mW.
  The metal revision of 1.2 is taken from its recorded run at ee4db88.
- ``power_a`` and ``power_b``: ``signoff run --only power`` on two frozen builds of the 1.3 RTL
  before the twiddle table's idle pins, without and with the root buffer change.
- The recorded runs of 1.3: the first frozen and ECO runs ended ``SIGNOFF FAIL`` on one item only,
  ``nothing fails under the pending row valbonne_rng:goals:power_mw: remove the row`` (and the
  same for the ECO), because the goal's open row was still listed. The row was removed (f786c4a)
  and both runs were made again on the same builds: ``SIGNOFF PASS valbonne_rng: 30 passed`` and
  ``SIGNOFF PASS valbonne_rng_eco: 31 passed``. The first metal run failed as ``runs/metal.rst``
  says, and the second ended ``SIGNOFF PASS valbonne_rng_metal: 31 passed``.
- The own checks passed on the three layouts and refused every bad case, with clock insertion
  2.297, 2.345 and 2.345 ns, skew 0.486, 0.513 and 0.513 ns, hold buffers 1.53%, 2.87% and 2.87%
  of the cell area, and the worst spare reach 182.5 um.
