Kit update by ECO
=================

The kit release that follows sign-off bans the delay gates (``sg13g2_dlygate*``), ``sg13g2_buf_1``
and ``sg13g2_inv_1``, and raises the wire capacitance of Metal2 to Metal5 by 10% in the technology
LEF, the layer values and the extraction rules. The ECO stage (``make eco``,
``flow/valbonne_rng/eco.tcl``) takes that release on the signed-off frozen database. ``make eco
eco-record`` writes the figures under `Results`_ and the list of changed instances into
``build/eco/record``. ``make eco-record-update`` copies them here and into ``runs/eco_changes.txt``
after a run that decides them, and ``make signoff`` compares its own record with these copies,
the commit that built them aside, and fails on any other difference. The development
runs described under `Delay gates`_ and `Clock`_ were made on an earlier frozen database, built
with the banned cells allowed but before the last changes to the frozen flow.

Stage
-----

The stage reads the frozen ``final.def`` only if its SHA-256 is the one kept in
``runs/frozen_def.sha256``, and stops otherwise. The DEF is read with the updated technology LEF
and the installed cell LEF and Liberty (the platform's copies, which sign-off reads), so that the
banned cells can still be placed and timed.
The routed wires are extracted with the updated rules and scaled by 1.12 for the slow corner and
0.88 for the fast corner, as in the final stage. The constraints are then read behind the tree.

DEF carries neither dont_touch marks nor supply connection rules, so the stage sets both again. The
marks go on the cells of the frozen flow that had them (clock trunk, SRAM clock branches, SRAM ties
and port buffers) and on every net among them, which takes in the net of every port. Every cell that the ECO does not change is LOCKED
before the first edit and while the changed ones are legalized, so that repairs and legalization
move nothing else.

The edits follow in this order:

#. Every ``sg13g2_buf_1`` becomes ``sg13g2_buf_2`` and every ``sg13g2_inv_1`` becomes
   ``sg13g2_inv_2`` in its own place. Both are one site wider, and where the next site is taken
   the legalizer moves the resized cell.
#. Every delay gate becomes ``sg13g2_buf_2`` in its own place. The buffer is narrower, so it never
   moves, and it keeps the name of the hold cell it replaces.
#. Slew, capacitance and fanout are repaired, then setup and hold at the slow and fast corners
   together, with the final stage's hold margin of 0.05 ns. New cells are named
   ``eco_electrical``, ``eco_setup`` and ``eco_hold`` followed by a number.
#. Only the changed cells are legalized. The wires of every net on a changed or moved cell are
   removed, and these nets are routed again incrementally, with the route stage's global routing
   capacities. Antenna repair and routing are repeated while antenna violations remain, and the
   rows are filled again.

The database is extracted once more. Another round of repairs follows while hold misses its
margin, setup misses, or the electrical violations exceed those of the frozen database, up to
three rounds. The stage stops if a macro, a trunk or branch buffer or a unit clock gate has moved,
or if a banned cell is left. It writes ``final.odb``, ``final.def``, ``final.v``, the extraction
and its scaled corners, ``gds_inputs.txt`` with the updated LEFs, the worst paths at both corners,
``reports/eco_summary.rpt`` and ``eco_changes.tsv``, which lists every cell that each step added,
removed or resized. The summary also counts the clock nets whose wires the router moved. The GDS
is streamed from the DEF as for the frozen database, scan shift is timed on the new extraction,
and the project's clock check is run on both databases with the stage's slow-corner extraction.
``runs/eco_changes.txt`` is generated from both DEFs and the stage's list by
``scripts/eco_record.py``, which stops on a change between the DEFs that the stage did not list.
``make eco-frozen-bad`` and ``make eco-record-bad`` show both refusals on DEFs kept in
``tests/cases``.

Delay gates
-----------

Two ways of replacing the delay gates were run on the same frozen database. Swapping them in
place for ``sg13g2_buf_2`` left hold repair to add buffers only where the faster cell broke hold.
Taking them out and repairing hold afresh removed 517 of the 546 gates (29 could not be removed and
were swapped) and needed more hold buffers. The swap was kept, because it moves or removes fewer
frozen cells and adds less hold area.

.. list-table::
   :header-rows: 1

   * - Development run, frozen DEF sha256 82dc8b9eeffd306e
     - Swap in place
     - Remove and repair
   * - Hold cells added
     - 1,026
     - 1,620
   * - Frozen cells removed
     - 0
     - 517
   * - Frozen cells moved by legalization
     - 3,418
     - 3,342
   * - Hold cells, share of cell area
     - 2.65%
     - 2.77%
   * - Hold WNS, fast corner
     - 0.081 ns
     - 0.077 ns

Clock
-----

The first complete run routed the changed nets with the global router's default capacities. The
router then moved the wires of 99 clock nets, two SRAM branch nets among them, and the project's
clock check read a skew of 0.598 ns against the limit of 0.6 ns. The skew is taken over every sink,
so it includes the lead of about 0.35 ns that the SRAM branches are built with. The latest register
clock arrival rose from 2.192 ns to 2.211 ns (``u_ch1.in_rate[23]``), because the tree net
``clknet_4_10__f__00550_`` above it grew from 72 fF to 80 fF when it was routed again. With the
route stage's capacities the router still moves 99 clock nets but only one branch net, and the skew
is 0.582 ns, 5 ps over the frozen database's on the same wires. The stage now sets these capacities.
The frozen flow then aimed the SRAM branches at a smaller lead (``runs/closure.rst``), and on the
databases of release 1.1 the skew is 0.444 ns (frozen) and 0.465 ns (ECO), with no trunk or branch
net routed again.

::

   frozen         register clock arrival 2.072 to 2.301 ns, spread 0.229 ns, 6325 registers
   register clock arrival 2.073 to 2.305 ns, spread 0.232 ns, 6325 registers
   clock nets rerouted 99 of 1752, trunk and branch nets rerouted 1 sram_clk_root_2_net_0

Capacitance limit of the 1P SRAM outputs
-----------------------------------------

The layout tool counts 144 capacitance violations on the frozen database and the same 144 after the
ECO. They are all ``A_DOUT`` pins of the four 1P 512x64 SRAMs, for which the tool reads a limit of
zero, while their Liberty gives 0.064 pF. The largest of these nets is 0.015 pF. OpenROAD finds no
capacitance violation on the ECO database of the first run. The tool counts the same 144 pins on the
frozen databases built with and without the banned cells, and sign-off's electrical check passed the
signed-off one, so the stage repeats a round only for violations beyond the frozen count.

::

   frozen         slew violations 0, capacitance violations 144, fanout violations 0
   final          slew violations 0, capacitance violations 144, fanout violations 0

Results
-------

.. figures generated by scripts/eco_record.py

The figures below come from the frozen database ``build/flow/final.def`` (DEF sha256
9d52bf313fb9857a) and the ECO database ``build/eco/final.def`` (DEF sha256 26988081a02fdcae), built
at commit d11001e-dirty.

.. list-table::
   :header-rows: 1

   * - Reason
     - Added
     - Removed
     - Resized
   * - banned cell
     - 0
     - 0
     - 8,465
   * - hold
     - 1,982
     - 0
     - 0

Banned cells went from 8,465 to 0. Of the resized frozen cells, 3,781 were moved to a legal place,
and no frozen cell that the ECO left unchanged moved. The router moved the wires of 92 of the 2,020
nets of the clock network to make way. Of these, 0 nets belong to the trunk or the SRAM branches
(none).

.. list-table::
   :header-rows: 1

   * - Figure
     - Frozen, installed kit
     - Frozen, raised capacitance
     - ECO, raised capacitance
   * - Setup WNS, slow (ns)
     - 0.808
     - 0.626
     - 0.527
   * - Setup TNS, slow (ns)
     - 0.00
     - 0.00
     - 0.00
   * - Hold WNS, slow (ns)
     - 0.341
     - 0.327
     - 0.317
   * - Hold WNS, fast (ns)
     - 0.112
     - 0.105
     - 0.082
   * - Hold TNS, fast (ns)
     - 0.00
     - 0.00
     - 0.00
   * - Shift hold WNS, fast (ns)
     - 0.094
     - not run
     - 0.082
   * - Clock insertion delay, stage summary (ns)
     - 2.388
     - 2.448
     - 2.467
   * - Register clock spread, stage summary (ns)
     - 0.290
     - 0.298
     - 0.325
   * - Clock insertion delay, own check (ns)
     - not run
     - 2.448
     - 2.467
   * - Clock skew, own check (ns)
     - not run
     - 0.487
     - 0.506
   * - Hold cells, share of cell area
     - 1.80%
     - 1.80%
     - 3.74%
   * - Standard-cell area (um2)
     - 749,402
     - 749,402
     - 778,454
   * - Utilization, cells and macros over the core
     - 57.87%
     - 57.87%
     - 58.71%
   * - Router violations, antenna nets
     - 0, 0
     - 0, 0
     - 0, 0

Worst setup path at the slow corner and worst hold path at the fast corner of the ECO database:

::

   Startpoint: u_ch0.u_loop.operation[2]$_DFF_PP0_
   Endpoint: u_ch0.u_loop.lowprompt$_DFFE_PP0P_
   0.527   slack (MET)

   Startpoint: u_search.write_x1[10]$_DFFE_PP_
   Endpoint: u_search.u_spec_a0.u_sram
   0.082   slack (MET)

.. end of generated figures

On the raised capacitance the frozen database itself reads more setup slack at the slow corner and
more hold slack at the fast corner than on the installed kit, and its clock arrives later. The worst
setup paths run from ``u_regs.nominal0`` or ``u_regs.nominal1`` to the NCO counters, as in the
frozen database, and the worst hold end at the fast corner is a scan input of the channel
trackers.

The stage took under a minute on 8 threads, the GDS 19 s, the shift timing 4 s and the clock
checks 6 s. Two runs on the same inputs gave the same DEF, byte for byte.

Sign-off
--------

The whole run of ``signoff/valbonne_rng_eco.toml`` with ``--record`` on the ECO database of
release 1.3 (DEF sha256 42996f670f8c7b38) ended ``SIGNOFF PASS valbonne_rng_eco: 31 passed``, and
the release run of ``runs/release.rst`` gave the same DEF and the same verdict. It reads the
database with the updated kit's LEF as its platform, the updated Liberty at each corner and the
raised-capacitance rules, so a banned instance would have no LEF or Liberty. Its frozen comparison
reads the frozen DEF with each banned master renamed to its replacement
(``scripts/eco_reference.py``), because the updated LEF has no banned cell, and found the logic
(sizes and buffers only), ports, pins, pin order, outline, clock tree and the TopMetal1 grid
unchanged. For the same reason its figures count ``cells_resized 0``: a resized cell has the same
master in both DEFs that it compares. The 8,169 resized cells of `Results`_ come from comparing the
real frozen DEF with the ECO's, and the own checks stand for the placement that sign-off does not
keep. From the release run's ``report.json`` and log:

::

   cells_added 1436   cells_removed 0   cells_resized 0   cells_moved 3517   nets_rerouted 13063

::

   PASS  frozen       8 of 8 items passed
   PASS  slack        36 of 36 items passed
   PASS  electrical   19 of 19 items passed
   PASS  drc          3 of 3 items passed
   PASS  lvs          12 of 12 items passed
   PASS  power        3 of 3 items passed
   SIGNOFF PASS valbonne_rng_eco: 31 passed; not applicable: lock, levels, faults

Setup slack is 0.643 ns at the slow corner, hold slack 0.088 ns (func) and 0.060 ns (shift) at the
fast corner, the static IR drop 0.098% (VDD) and 0.106% (VSS), power 30.353 mW on the bench
workload. The own checks on the same database read an insertion delay of 2.345 ns, a skew of
0.513 ns over every sink, hold cells at 2.87% of the cell area, every port isolated by its own
buffer, no banned instance, no change to the grid's supply shapes, and no macro or unresized cell
moved.

Not checked
-----------

Scan shift is timed (hold slack 0.060 ns at the fast corner in sign-off) but was not repaired by
the stage, which found nothing to repair. The kit's extra DRC rules were left out of the ECO's
sign-off, as for the frozen database, and the density rules belong to the filled chip.
