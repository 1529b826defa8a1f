Own checks
==========

Six short scripts measure the targets of ``valbonne_rng`` that the sign-off command does not
judge: the scan chains, unknown control outputs after reset, the clock tree's insertion delay and
skew with the SRAM clock pins included, the area of hold repair, the utilization, the
isolation of every port by a buffer of its own, and the spare cells. Three more
judge the ECO database against the frozen one: no banned cell, an unchanged power grid, and the
macros and unresized cells in their frozen places. The metal revision is judged by the same
scripts against the ECO database. The fast grade is judged by the first seven with its own
constraints, by the census of banned cells, and by a comparison of its outline, pins and
TopMetal1 straps with the base frozen DEF. The time-tag level is judged by all of them, against
the ECO database, on which the metal revision built and whose spare ties the level's freed spares
have again, with its own chain list (``build/feco/scan_chains.txt``, which the ECO stage writes)
and the outline comparison with the base frozen DEF. Their limits are those of the specification's
Targets table and of the kit update. Each script prints one line per figure, and
``scripts/own_checks.py`` runs them all, prints the lines together and writes them to
``build/own/NAME.json``.

.. list-table::
   :header-rows: 1

   * - Figure
     - Script
     - Limit
     - Measured on
   * - ``scan_failing_chains``
     - ``scripts/scan_shift/run_scan_shift.py``
     - 0 of 8 chains
     - ``build/flow/final.v``
   * - ``xcheck_unknown_outputs``
     - ``scripts/xcheck/run_xcheck.py``
     - 0 unknown samples
     - RTL
   * - ``clock_insertion_ns``
     - ``scripts/clock_report.tcl``
     - at most 2.7 ns
     - ``build/flow/final.def``
   * - ``clock_skew_ns``
     - ``scripts/clock_report.tcl``
     - at most 0.6 ns
     - ``build/flow/final.def``
   * - ``hold_area_pct``
     - ``scripts/hold_area.py``
     - under 8%
     - ``build/flow/final.def``
   * - ``utilization_start_pct``
     - ``scripts/utilization.py``
     - 52% within 1 point
     - ``build/flow/floorplan.def``
   * - ``utilization_end_pct``
     - ``scripts/utilization.py``
     - reported only
     - ``build/flow/final.def``
   * - ``port_violations``
     - ``scripts/check_ports.py``
     - 0
     - ``build/flow/final.def`` and ``build/eco/final.def``
   * - ``spare_distance_um``
     - ``scripts/check_spares.py``
     - at most 200 um
     - every ``final.def``
   * - ``spare_faults``
     - ``scripts/check_spares.py``
     - 0
     - every ``final.def``
   * - ``spare_changes``
     - ``scripts/check_spares.py``
     - 0
     - ``build/eco/final.def`` against ``build/flow/final.def``, ``build/metal/final.def``
       against ``build/eco/final.def``
   * - ``banned_instances``
     - ``scripts/cell_census.py``
     - 0
     - ``build/eco/final.def``
   * - ``grid_changes``
     - ``scripts/compare_grid.py``
     - 0 supply shapes added or removed
     - ``build/eco/final.def`` against ``build/flow/final.def``
   * - ``placement_moved``
     - ``scripts/compare_placement.py``
     - 0 macros or unresized cells moved
     - ``build/eco/final.def`` against ``build/flow/final.def``
   * - ``outline_die_changes``, ``outline_pin_changes``, ``outline_strap_changes``,
       ``outline_core_metal5_changes``
     - ``scripts/compare_outline.py``
     - 0 each
     - ``build/fast/final.def`` against ``build/flow/final.def``

Running the checks
------------------

The runner is started from the project root, with the simulator and layout commands of
``tools/tools.mk`` in ``SIM``, ``VERILATE`` and ``PNR``::

    python3 scripts/own_checks.py                   # final netlist and layout
    python3 scripts/own_checks.py --stage placed    # place.v and clock.def, while the layout is built
    python3 scripts/own_checks.py --bad             # every bad case must be refused
    python3 scripts/own_checks.py --layout build/eco --name valbonne_rng_eco --frozen build/flow \
        --floorplan build/flow/floorplan.def --chains build/flow/scan_chains.txt   # the ECO database

``make own-checks``, ``make own-checks-eco``, ``make own-checks-metal``, ``make
own-checks-fast`` and ``make own-checks-feco`` run the five databases, and the same targets with ``-bad`` the bad cases.
``--name`` names the sign-off configuration whose slow-corner extraction the clock check reads.
For the fast grade ``--sdc constraints/fast/func.sdc`` gives the clock check its constraints,
``--base`` names the frozen DEF of the outline comparison, and ``--banned`` runs the census of
banned cells without a frozen database.

A line reads ``OWN clock_insertion_ns 2.086 limit 2.7 PASS``. The verdict is ``PASS``, ``FAIL``
or ``INFO`` for a figure without a limit. A missing input file, a build that fails or a script
that prints no figure counts as ``FAIL``, and the runner then exits with 1. With ``--bad`` each
check is run on its case from ``tests/cases`` and the line ends in ``refused`` when the case
was measured and failed. Logs are kept in ``build/own/NAME``, ``build/own/NAME_placed`` and
``build/own/NAME_bad``.

Scan shift
----------

The netlist is simulated in shift mode (``scan_en`` and ``test_mode`` high, both resets
inactive) at the 40 ns shift clock, from a random start state. Every chain is fed 0011 repeated,
then a run of zeros longer than any chain, then a single one, at a different offset on each
chain. The output of each chain must equal its input delayed by its flop count in
``build/flow/scan_chains.txt``, and the single one must arrive after exactly that many cycles.
Lockup latches add no cycle, because each one passes its data in the low phase before the next
flop's rising edge.

The cells are simulated from models that Yosys builds from the kit's Liberty functions. The
SRAMs are empty models, since no chain passes through them, and the clock gate
``sg13g2_slgcp_1``, which has no function in the Liberty file, has its own model in
``scripts/scan_shift``. Instances that share their name with a net, such as the tie cells of
the layout, are renamed in the simulated copy.

The case ``tests/cases/scan_cut_chain.txt`` (``cut 3 100``) ties low the scan input of the
101st flop of chain 3 in a copy of the netlist. That chain then shows no walking one and 428
mismatches, and the check fails.

Unknown outputs after reset
---------------------------

The RTL top is simulated in four states with the kit's SRAM and cell models for 20,000 core
cycles after both resets are released. The testbench writes every control register and the
whole twiddle table, arms both channels and polls STATUS, FLAGS and OVERRUN0, with a refused
write and an unmapped access among them, while samples arrive on both channels every third
cycle and ``res_ready`` is low about one cycle in four. Both channels are folded and queued,
and the first search result leaves on the result stream before the end. At every falling edge of ``clk`` the following outputs must be 0 or
1:

* ``res_valid``, ``axi_phase`` and ``scan_out``
* ``s_axi_awready``, ``s_axi_wready``, ``s_axi_arready``
* ``s_axi_bvalid``, ``s_axi_bresp``, ``s_axi_rvalid`` and ``s_axi_rresp``

The patch ``tests/cases/xcheck_bvalid_no_reset.patch`` takes ``s_axi_bvalid`` out of the reset
of ``rng_axi`` in a copy of the RTL under ``build/own``. The output then stays unknown from the
release until the first write response, 34 samples, and the check fails.

Clock tree
----------

The layout is read with the functional constraints at the slow corner, with their 5% OCV derates
and propagated clocks, so every arrival has an early and a late value. The sinks are the clock
pins of every flop, lockup latch and SRAM port that a clock reaches, 13 SRAM clock pins among
them. Clock gates are not sinks. A latch is measured from the falling edge, at which it opens.
``clk`` and ``axi_clk`` are measured from the ``clk`` port, and ``axi_clk`` therefore includes its
divider gate.

* ``clock_insertion_ns`` is the latest late arrival at any sink.
* ``clock_skew_ns`` is the largest skew between two sinks of one clock: the late arrival at one
  less the early arrival at the other, less the pessimism of their common path. That pessimism
  is the late less the early arrival at the last tree pin that both paths pass, the output of the
  buffer or gate whose net the two branches leave by different loads. Where one sink takes the
  rise and the other the fall, the smaller of the two edges' pessimism is taken.

The script walks from every sink up the clock nets to the port, through the one input of each
buffer, inverter or gate that the clock reaches, and fails on a net with more than one driver or
a cell that the clock reaches on more than one input. The worst pair is found at the pin where
their branches part, from the latest late and the earliest early arrival below each branch, and
the log names both sinks, the common pin and its pessimism. The SRAM clock pins run ahead of the
registers by design, so the earliest sink is usually an SRAM. The log also gives the mean
arrival over registers alone, midway between early and late, as the sign-off command reports
it, and the SRAMs' lead on it. Before routing, the wires are estimated from placement. A routed
layout is extracted with the flow's rules, unless the sign-off run has left a slow-corner SPEF
newer than the layout, which is then read instead, because sign-off extracts that corner with
maximum wire values.

The case ``tests/cases/clock_loaded_leaf.tcl`` adds 5 pF of wire to the clock net of the
spectrum bank ``u_search.u_spec_b1``. That pin then arrives after every other sink, and the
check fails on skew and insertion.

Hold-buffer area
----------------

Hold repair names its buffers ``hold`` followed by a number, whatever their master, and the ECO
names its own the same way. The area of these instances and of every delay gate
(``sg13g2_dlygate*``) under any name is divided by the standard-cell area, which leaves out the
SRAMs and the fill and decap cells. A delay gate that the ECO swaps for a buffer in place keeps
its ``hold`` name and is still counted.

The case ``tests/cases/hold_heavy.def`` holds 30 cells, four of them hold buffers and two delay
gates, for 9.64% of the cell area. The check fails on it.

Utilization
-----------

Utilization is the area of cells and macros over the core area, which is the box of the rows.
Fill and decap cells are left out. The start is measured on the floorplan, which holds the
synthesized netlist and the placed macros, and must lie within 1 point of 52%. The tolerance
covers the rounding of the outline to whole rows and sites and the small change in cell area
between the netlist that sized the outline and the floorplan. The end is measured on the final
layout and reported. It includes the clock tree, the scan-enable tree and all repair.

The case ``tests/cases/util_small_outline.def`` is a floorplan with the twiddle SRAM and 40 cells
on an outline too small for them, at 58.51%. The check fails on it.

Port isolation
--------------

Chip integration requires every signal port to be isolated by a buffer of its own.
``scripts/check_ports.py`` reads the cells, ports and nets of a DEF, takes the direction of each
cell and SRAM pin from the kit's LEF files, and holds every port to these rules:

* The net of an output port holds the port and the output of one buffer (``sg13g2_buf_*``), and
  no other pin.
* The net of an input port drives the input of one buffer. Antenna diodes (``sg13g2_antennanp``)
  may also sit on it.
* The buffer is named after its port, with the prefix ``place(port_buffer_prefix)`` of the flow
  settings and each run of characters other than letters, digits and underscores turned into one
  underscore (``res_data[36]`` is buffered by ``port_buffer_res_data_36``). The clock port is
  buffered by the root of the clock trunk, ``clk_trunk_0``.
* The buffer of each scan output is driven by the Q pin of the last element of its chain in the
  scan chain list, directly or through hold and repair buffers, and no scan input (SCD) sits on
  any port net.
* A cell named as a port buffer sits on the net of the port that it names, and has no port on its
  other side.

Every rule that a port breaks counts once, in one of the categories below, and
``port_violations`` is the total. An input that nothing reads needs no buffer, so it is listed
but not counted. Supply pins are not judged. A missing file or setting, a DEF section whose count
differs from its entries, an unreadable net or chain line, and a pin without a direction in the
LEF files stop the check, which then fails.

.. list-table::
   :header-rows: 1

   * - Category
     - Rule broken
   * - ``no_net``
     - no net connects the port
   * - ``output_driver``
     - the output is not driven by exactly one buffer
   * - ``output_logic``
     - block logic is on the output's net
   * - ``scan_pin``
     - a scan input is on the port's net
   * - ``shared_net``
     - a second port is on the net
   * - ``scan_out``
     - the scan output has no buffer of its own on the end of its chain
   * - ``input_logic``
     - the input drives more than its buffer
   * - ``foreign_buffer``
     - the port's buffer is not named as its own, such as a timing-repair ``rebuffer`` cell
   * - ``stray_buffer``
     - a cell named as a port buffer is not on its port

``scripts/check_floorplan.py`` holds the placed design to the same rules in CI, with the
functions of ``check_ports.py``. The ends of the chains are taken from its own trace, and the
clock port is not judged there, because the clock tree stage adds the trunk buffer.

The case ``tests/cases/ports_bad.def``, with its chain in ``tests/cases/ports_bad_chains.txt``,
has ten ports, and five of them are broken. ``res_data[0]`` feeds an inverter, ``res_data[1]``
feeds the scan input of the next flop, ``scan_out[0]`` is driven by the last flop without a
buffer, ``dm_sample0[0]`` drives a delay gate and ``res_data[2]`` is driven by ``rebuffer7``.
The check counts 6 violations, since ``scan_out[0]`` also breaks the output rule, and fails.
``make check-ports-bad`` runs the placed-design check on the same case and requires each of the
five faults.

The databases of release 1.0 fail the check as follows.

.. list-table::
   :header-rows: 1

   * - Category
     - Frozen ``final.def``
     - ECO ``final.def``
     - ``ci_place.def``
   * - ``output_driver``
     - 0
     - 0
     - 87
   * - ``output_logic``
     - 25
     - 25
     - 24
   * - ``scan_pin``
     - 75
     - 75
     - 84
   * - ``shared_net``
     - 6
     - 6
     - 6
   * - ``scan_out``
     - 8
     - 8
     - 8
   * - ``input_logic``
     - 1
     - 0
     - 167
   * - ``foreign_buffer``
     - 283
     - 284
     - 30
   * - ``port_violations``
     - 398
     - 398
     - 406

That release numbered its port buffers (``port_buffer5790``), so 248 of the frozen database's
``foreign_buffer`` counts are buffers of their own port under the old names. The other 35 are 29
timing-repair buffers (27 AXI read-data outputs, ``rst_n`` and ``axi_rst_n``) and 6 hold buffers
on AXI inputs. ``scan_out[5]`` to ``scan_out[7]`` share their nets with ``s_axi_rdata[5]``,
``s_axi_rvalid`` and ``s_axi_rresp[1]``. The ECO swapped the delay gate on ``dm_sample0[5]``
for a buffer, which moves that port from ``input_logic`` to ``foreign_buffer``. The placed
design of that release had no port buffers yet, and its clock port was not judged.

Spare cells
-----------

``scripts/check_spares.py`` reads the kinds, masters and tie plan of the spare groups from
``flow/valbonne_rng/settings/spares.tcl`` and holds the cells named ``spare_N_KIND`` of a DEF to
them:

* Every group holds every kind with its master and its three ties, and no other cell is named
  ``spare_*``.
* Every spare input is on the net of the tie that the settings name, that net is driven by that
  tie alone, and no tie serves more than 8 pins or a pin outside its group.
* Every spare output is open, but for the Q pin of a spare flop, which may drive the scan path
  only (the next flop's SCD, a lockup latch, hold and repair buffers, a scan-out port buffer).
* A spare flop's clock pin is reached from ``clk`` through clock buffers, its SCD from the
  chain and its SCE from ``scan_en``.
* Every standard cell but fill lies within 200 um (Manhattan, centre to centre) of a spare of
  each kind: the flops, the NAND2, NOR2, inverter, buffer, MUX2, XOR2, AOI21 and the diodes.
  ``spare_distance_um`` is the worst distance over cells and kinds.

``spare_faults`` counts the faults of the first four rules. With ``--start``, ``spare_changes``
counts the spares of the start database that changed master, place or any connection, other than
the scan pins of a spare flop, where hold repair may put a buffer on the chain link (those are
listed apart). The spares that a metal revision used are given with ``--used`` and are exempt
from the tie, open-output and change rules. ``make check-floorplan`` runs the same check on the
placed design, where, before legalization, cells that global placement left on a macro or in a
keep-out are not measured. ``tests/cases/spares_bad.def`` (written by
``tests/cases/spares_bad.py``) has a group without its XOR2, an open NAND2 input, a NOR2 output
driving logic, a tie serving nine pins, a spare flop with a tied clock and a cell over 300 um from
every spare, and ``make check-spares-bad`` requires each fault's line.

Results
-------

The figures below were measured on ``final.v`` and ``final.def`` of both databases of release
1.1 (``make own-checks own-checks-bad`` and ``make own-checks-eco own-checks-eco-bad`` after the
recorded sign-off runs of ``runs/ports.rst``), with the sign-off command's slow-corner parasitics,
and on the bad cases of ``tests/cases``. The two clock rows are measured with OCV on the frozen and
ECO databases of commit bd39e0f, on the slow-corner parasitics of their recorded sign-off runs
(``runs/clock_ocv.rst``).

.. list-table::
   :header-rows: 1

   * - Figure
     - Frozen database
     - ECO database
     - Bad case
   * - ``scan_failing_chains``
     - 0 (five chains of 791 flops, three of 790, four lockup latches)
     - 0
     - 1
   * - ``xcheck_unknown_outputs``
     - 0
     - 0
     - 34
   * - ``clock_insertion_ns``
     - 2.425
     - 2.507
     - 3.474
   * - ``clock_skew_ns``
     - 0.471
     - 0.521
     - 1.583
   * - ``hold_area_pct``
     - 1.44
     - 3.02
     - 9.64
   * - ``utilization_start_pct``
     - 51.91
     - 51.91
     - 58.51
   * - ``utilization_end_pct``
     - 56.77
     - 57.51
     -
   * - ``port_violations``
     - 0 (398 on release 1.0, see `Port isolation`_)
     - 0
     - 6
   * - ``banned_instances``
     - not judged
     - 0
     - 1
   * - ``grid_changes``
     - not judged
     - 0
     - 2
   * - ``placement_moved``
     - not judged
     - 0
     - 1

In the frozen database of commit bd39e0f the SRAM clock pins arrive 0.127 ns ahead of the
register mean of 2.178 ns.

Not checked
-----------

The scripts do not simulate scan capture, and they do not measure the shift mode's clock tree or
the fast corner. The four-state run has no reset in the middle of traffic, and it runs on the RTL
only.

Banned cells
------------

``scripts/cell_census.py`` counts the cells of a DEF by the step that placed them, read from the
names that each step gives (``holdN`` from hold repair, ``rebufferN`` and ``remapN`` from timing
repair, ``fanoutN`` from electrical repair, ``clkbuf_*`` and ``sram_clk_*`` from the tree, and so
on), and counts the delay gates, ``sg13g2_buf_1`` and ``sg13g2_inv_1`` among them. With
``--limit-banned 0`` it judges the ECO database. The case ``tests/cases/banned_cell.def`` holds
one delay gate and fails.

Outline, pins and straps
------------------------

``scripts/compare_outline.py`` holds a level's DEF to the base frozen DEF, so that the chip can
take either grade into one floorplan. It compares the die area, every signal and supply pin
(direction, use, layers, shapes, place, orientation and the order of the PINS section), the
TopMetal1 wires of ``VDD`` and ``VSS``, and the TopVia1 vias and core Metal5 wires outside the
macro bands. A band is a macro's outline and halo, widened by one strap pitch and width across
the straps and by one row along them. Inside it the SRAM grids, the ends of the core stripes and
the rail stacks follow the macro, which the fast grade may move, so they are left out and counted.
The case ``tests/cases/outline_bad.def`` (written by ``tests/cases/outline_bad.py``) has a wider
die, a moved pin, a pin on another layer, two pins in swapped order, a moved TopMetal1 strap and
a moved Metal5 stripe, and ``make outline-compare-bad`` requires a line for each fault. A case
whose macro moved with its SRAM grid must pass.

``scripts/compare_abstract.py`` (``make abstract-compare``) holds the fast grade's LEF abstract
to the base grade's committed one in size and in every pin's direction, use, layers and shapes.
Its bad case, written by ``make abstract-compare-bad`` from ``tests/cases/abstract_base.lef``, has
a wider outline, a moved pin, a pin on another layer, a pin of the other direction and a missing
pin, and each must be named.

Power grid
----------

``scripts/compare_grid.py`` compares every special wire and via of the supply nets, Metal1
rails, Metal5 straps, TopMetal1 straps and their vias, between the frozen and the ECO DEF. The
sign-off command's own comparison covers TopMetal1 only, because Metal5 also carries signal
wires that the ECO reroutes. The case ``tests/cases/grid_moved.def`` moves one Metal5 strap of
``tests/cases/grid_start.def`` by a row, and the check fails with two changes.

Placement
---------

``scripts/compare_placement.py`` compares the place and orientation of every cell of the
frozen DEF with the ECO DEF, fill left out. A macro, and a cell that kept its master, must not
move. A cell resized from drive 1 is wider and may move to the nearest free sites, so resized
cells are only counted. The case ``tests/cases/placement_moved.def`` moves one NAND gate of
``tests/cases/hold_heavy.def`` by one site, and the check fails.

SRAM energy from counted accesses
---------------------------------

Sign-off's power figure weighs each state of an SRAM's MEN, WEN and REN pins by the product of
their duty cycles, as if the pins were independent, which understates the SRAMs when the enables
move together. ``make macro-energy`` runs the bench's workload on the RTL with a monitor bound
into the three SRAM wrappers (``tests/power/macro_monitor.sv``), which counts every rising edge of
each macro's clock by the state of its pins, and ``scripts/macro_energy.py`` prices each count at
the rise energy of the clock pin's ``internal_power`` group whose ``when`` condition the state
meets, in the typical Liberty of the macro. It prints each macro's counted power beside sign-off's
figure from a run's ``power/instances.tsv``. The level's total with the SRAMs counted is
sign-off's total less sign-off's SRAM power plus the counted SRAM power, and it must not exceed
the level's ``power_mw`` goal: 44.0 mW for the frozen, ECO and metal levels and 48.5 mW for the
fast grade (``make macro-energy LEVEL=frozen|eco|metal|fast``, in each level's sign-off sequence).
The base levels share one count, because the metal revision changes ``ID`` and no SRAM access,
and the fast grade counts its own bench copy at 7.69 ns. ``make macro-energy-bad`` feeds it
eleven small cases, among them a state that no ``when`` group matches, a missing Liberty file,
an unparsed line, an unknown enable after a known state, an instance missing from the power
table, a total above the limit and a run without a power figure, and each must be refused with
its message.

The power breakdown (``make power-breakdown``) is described in ``runs/power.rst``; its bad cases
(``make power-breakdown-bad``) are a cell in a combinational loop, a cell whose output drives
nothing and a power table without a column.
