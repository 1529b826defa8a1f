Integration
===========

``valbonne_rng`` is a hard block of 2,372.64 x 1,493.10 um with its signal pins on three edges,
its clock pin at the south-west corner and its supply pins on TopMetal1. It is delivered as two
databases of the same RTL and the same outline: the frozen database, built on the kit as
installed, and the ECO database, which takes the later kit release (no delay gates, drive-1
buffers or drive-1 inverters, and 10% more capacitance on Metal2 to Metal5). The chip takes the
ECO database. A third level, the metal revision ``valbonne_rng_metal``, is the ECO database with
its revision field raised by rewiring spare cells in the metal layers only, and shows that a fix
after tape-out needs no new base layers. A fourth level, ``valbonne_rng_feco``, is a functional ECO
of the metal revision that adds time tags to the epoch records (Time tags).

A faster speed grade, the level ``valbonne_rng_fast``, runs the same RTL at 130 MHz. It is a new
mask set, built from the RTL on the later kit release, and it keeps the base grade's outline,
signal pins (names, edges, places, layers and order) and TopMetal1 supply straps, so the chip can
take either grade into the same floorplan. Its macros, SRAM grids, clock tree and cells are its
own, and ``ID`` tells the grades apart at run time.

Databases
---------

.. list-table::
   :header-rows: 1
   :widths: 16 34 50

   * - Database
     - Kit
     - Built by
   * - frozen
     - as installed (cells, LEF, Liberty and extraction rules of the open flow's platform)
     - ``make final``, into ``build/flow``
   * - ECO
     - the later release, derived from the installed kit by ``make kit-update`` into
       ``build/kit_update``
     - ``make eco``, into ``build/eco``, from the signed-off frozen database
   * - metal revision
     - the later release, as for the ECO
     - ``make metal``, into ``build/metal``, from the signed-off ECO database, with the RTL,
       bench and interface changes of ``eco/metal_revision.patch`` applied to a copy
   * - functional ECO
     - the later release, as for the ECO
     - ``make feco``, into ``build/feco``, from the signed-off metal revision's routed database,
       with the RTL defines ``RNG_TIME_TAG`` and ``RNG_MASK_REVISION=3``; views in ``views/feco``
   * - fast grade
     - the later release, as for the ECO
     - ``make fast-final``, into ``build/fast``, from the RTL with ``RNG_GRADE=1`` at 7.69 ns

The four levels of the base grade are signed off against the same limits, and the fast grade
against its own, which differ in the clocks and the power limit alone. ``README.md`` gives the
figures and the commit of each, ``runs/eco.rst`` lists every instance that the ECO added or resized, and
``runs/metal.rst`` the spares and nets of the metal revision.

Views
-----

``make handoff HANDOFF_NAME=NAME``, with ``frozen``, ``eco``, ``metal`` or ``fast``, writes the views of one
database into ``build/handoff/NAME``, and ``make views`` copies the LEF, Liberty and SDC views into
``views/NAME``, where they are committed. The sign-off command compares the committed views with
the rebuilt ones. ``make check-views`` checks each set against its database.

.. list-table::
   :header-rows: 1
   :widths: 36 64

   * - File
     - Contents
   * - ``valbonne_rng.gds``, ``valbonne_rng.def``
     - the layout, merged with the kit's cell and SRAM layouts
   * - ``valbonne_rng.lef``
     - abstract: signal pins on their layers, obstructions on Metal1 to Metal5, supply pins
       ``VDD`` and ``VSS`` on TopMetal1
   * - ``valbonne_rng_slow_1p08V_125C.lib``, ``_typ_1p20V_25C.lib``, ``_fast_1p32V_m40C.lib``
     - timing models, each written in a session of its own with only that corner's Liberty and
       parasitics loaded, from the functional constraints without input drivers
   * - ``valbonne_rng.v``, ``valbonne_rng_physical.v``
     - netlist without and with the physical-only cells (fill, antenna diodes)
   * - ``valbonne_rng_CORNER.spef``
     - parasitics at each corner's wire values (maximum at slow, nominal at typical, minimum at
       fast); the ECO's with the raised capacitance
   * - ``valbonne_rng_func.sdc``, ``valbonne_rng_shift.sdc``
     - the block's constraints in each mode, standing alone, with every clock arrival resolved
       to a number
   * - ``sha256.txt``
     - SHA-256 of the GDS, DEF, SPEF and netlists

The timing models hold the block's setup, hold and clock-to-output arcs at each port, related to
``clk`` also for the AXI ports, because ``axi_clk`` is made inside the block. Their figures
include the block's 5% on-chip variation derates, so the chip's own cell derates apply to the
arcs' delays but no further check derate, and they hold no clock uncertainty, which the chip's
constraints add. Every port is isolated by a buffer of its own (see Pins), so the chip's load on
an output changes that buffer's delay and nothing inside the block, and the models agree with the
block's own timing over the loads of their tables. ``make check-views`` compares every port's
setup, hold and clock-to-output with the timer on the full database at each corner, within 2 ps
for setup and hold and 5 ps for clock-to-output, on either side. The setup of ``s_axi_arvalid``,
``s_axi_awvalid`` and ``s_axi_wvalid`` reads up to 4.3 ps later in the models than in the timer,
which is pessimistic, and those three figures alone are allowed 5 ps. The cause of that
difference is not established.

Pins
----

Signal pins are 2 um apart on Metal3 on the west and east edges and on Metal2 on the south
edge. The north edge has none. The ports and their timing are specified in :doc:`interface`.

Every signal port but the clock has a ``sg13g2_buf_4`` of its own beside its pin, named
``port_buffer_`` and the port's name with brackets turned into underscores
(``port_buffer_res_data_36``). An output's net holds only that buffer's output and the pin, and an
input's net only the pin and the buffer's input, with at most an antenna diode besides. No block
logic, scan input, repair or hold cell sits on a port's net. ``clk`` drives the root buffer of the
clock trunk alone. The ten AXI address and protection inputs that the block does not read
(``s_axi_araddr[1:0]``, ``s_axi_awaddr[1:0]``, ``s_axi_arprot``, ``s_axi_awprot``) have no buffer
and no load.

.. list-table::
   :header-rows: 1
   :widths: 12 48 40

   * - Edge
     - Ports
     - Place (from the south-west corner)
   * - west
     - ``dm_sample0``, ``dm_valid0``, ``dm_rate0``
     - y 373 to 535 um
   * - west
     - ``dm_epoch``
     - y 758 um
   * - west
     - ``dm_sample1``, ``dm_valid1``, ``dm_rate1``
     - y 995 to 1,083 um
   * - east
     - ``res_data``, ``res_valid``, ``res_ready``, ``axi_phase``, ``axi_rst_n``, ``s_axi_*``
     - y 52 to 812 um (three unread ``AxPROT`` bits spread further)
   * - south
     - ``clk``
     - x 30.24 um, beside the south-west corner
   * - south
     - ``rst_n``, ``test_mode``, ``scan_en``, ``scan_in[7:0]``, ``scan_out[7:0]``
     - x 270 to 2,354 um

Clock
-----

``clk`` enters at the south-west corner. The block's tree, built from that pin, reaches every
register at a mean of about 2.1 ns at the slow corner, and its SRAMs about 0.1 ns earlier on
purpose. The chip's tree must arrive at ``clk`` with that insertion delay in mind. The port
budgets below are taken against the block's own clock arrival at the registers on each port,
which is what the sign-off command times. The insertion delay and skew of each database, with
OCV and SRAM clock pins included, are given in ``README.md``.

``axi_clk`` is made inside the block from ``clk``. ``axi_phase`` tells the chip which core edge
starts an AXI cycle, as :doc:`interface` describes.

The base grade runs ``clk`` at 117.5 MHz (8.51 ns) and ``axi_clk`` at 58.75 MHz. The fast grade
runs ``clk`` at 130 MHz (7.69 ns) and ``axi_clk`` at 65 MHz, with the same uncertainty, the same
scan shift clock and the same insertion-delay and skew limits. The fast grade's tree reaches its
port registers at a mean of about 2.12 ns at the slow corner, with its SRAMs about 0.1 to 0.2 ns earlier.
The views of each grade carry its own clock.

Port budgets
------------

.. list-table::
   :header-rows: 1
   :widths: 28 12 20 20 20

   * - Ports
     - Mode
     - Input delay (max)
     - Output delay (max)
     - Clock
   * - ``dm_*``
     - func
     - 3.4 ns
     - none
     - ``clk``
   * - ``res_data``, ``res_valid``, ``res_ready``, ``axi_phase``
     - func
     - 4.3 ns
     - 4.3 ns
     - ``clk``
   * - ``s_axi_*``
     - func
     - 8.5 ns
     - 8.5 ns
     - ``axi_clk``
   * - ``rst_n``, ``axi_rst_n``
     - func
     - at most 4.0 ns from the pin to the synchronizer's first stage, no hold check
     - none
     - none
   * - ``scan_*``, ``test_mode``
     - func
     - 2.1 ns
     - 2.1 ns
     - ``clk``
   * - every port
     - shift
     - 10 ns
     - 10 ns
     - ``clk`` at 40 ns

Minimum delays are 0 ns. Every input is driven by a ``sg13g2_buf_4`` and every output loads 10 fF
in the block's own sign-off. The integration SDCs hold the same figures. Both grades have the
same budgets in nanoseconds, so the chip's paths to and from the block keep their delays when
the fast grade is taken, and only the block's share inside it shrinks with the period.

Resets, test mode and scan
--------------------------

``rst_n`` resets the core domain and ``axi_rst_n`` the AXI domain. Each reset passes through a
two-flop synchronizer on ``clk``, which takes both its assertion and its release, so ``clk`` must
run while a reset is low. A reset acts when it is low at one rising edge of ``clk`` or more.
Counting from e1, the first rising edge at which the reset is low, ``axi_rst_n`` holds the AXI
domain in reset from e2, and ``rst_n`` takes the AXI READY outputs low at the first ``axi_clk``
edge after e2 (e3 or e4) and holds the core units in reset from e6. Until then the outputs
keep their state. The behaviour of each reset alone and together is in :doc:`interface`.
``test_mode`` high bypasses the synchronizers, holds the AXI clock divider open and makes every
register run on ``clk``. The chip must hold ``test_mode`` and ``scan_en`` low in functional
operation.

Eight scan chains of 809 or 810 flops, the spare flops among them, run from ``scan_in[i]`` to ``scan_out[i]``, with
``scan_en`` high to shift at 25 MHz. A chain that passes between ``clk`` and ``axi_clk`` registers
has a lockup latch there (four in all). Each ``scan_out[i]`` has its own port buffer, fed from the
last flop of its chain on the register side, through hold buffers where shift timing needs them.
In functional mode ``scan_out`` shows the last flop of each chain and must be ignored.

Spare cells and metal revisions
-------------------------------

Both databases hold 76 groups of spare cells in their base layers, 1,064 cells in all, named
``spare_N_KIND``. Every standard-cell region has them (the middle column, both fold channels,
both spectrum channels, the south strip and the east strip), and every standard cell lies within
200 um of a spare of each kind. A group holds a two-input NAND and NOR, an inverter and a buffer
of drive 2, a two-input mux, an XOR, an AND-OR-invert, two scan flops with reset, two antenna
diodes and their three ties. Every spare input is tied and every spare output is open. The spare
flops are clocked by the tree and lie on the scan chains, with ``D`` tied low and reset held
inactive, so a fix that uses one keeps full scan and the clock tree. :doc:`implementation`
gives the grid and ``build/flow/reports/spares.rpt`` every group's place.

``ID[31:8]`` is the block code 0x524E47, ``ID[7:4]`` the speed grade (0 for 117.5 MHz, 1 for 130
MHz) and ``ID[3:0]`` the mask revision of the grade, 1 in both databases of the 117.5 MHz grade
and 3 in its functional ECO.
Every metal revision raises the mask revision, so software can tell the layers apart. The field
names a mask set, not a release: no release of the block has been taped out, so releases 1.2 and 1.3
both read 0x01 in their base layers and 0x02 in their metal revision, and a chip that tapes out a
release keeps the value that its masks carry. The metal revision ``valbonne_rng_metal`` reads ``ID``
as 0x524E4702 and makes no other change. Its views are committed in ``views/metal`` and are built as
those of the other levels.

A chip team asks for a metal-only change by naming the database it taped out, by the SHA-256 of
its DEF (``runs/eco_def.sha256`` for the ECO database of this release), and by stating the new
behaviour at the ports and registers against :doc:`interface`. The change is then made as for
the revision of this release: a patch to the RTL, bench and interface in ``eco/``, applied to a
copy, and a script on that database that rewires existing cells, ties and spares
(``flow/valbonne_rng/metal.tcl``). The new level keeps every cell, the clock tree, the pins, the
outline and TopMetal1 with its vias, which its sign-off configuration holds in a ``[frozen]``
table, raises the revision field, and comes with its own views, sign-off run and record of the
spares used and the nets rewired. A change that needs more spares than the groups near its logic
hold, or a new cell, is not metal-only and needs new base layers.

Time tags
---------

In release 1.5 only ``valbonne_rng_feco`` has time tags. Its epoch records carry the 48-bit count
of core clock edges at their strobe, which software can relate to station time. The frozen and
ECO databases, the metal revision and the fast grade have no count, and their records read 0 in
the tag bits, so software that ignores those bits runs unchanged on every level. Software sets
the count by writing ``TIMEH`` and then ``TIMEL``, and reads it by reading ``TIMEL`` and then
``TIMEH``, as :doc:`interface` describes under Time registers.

The chip takes the level's views, DEF and GDS as it takes the metal revision's. The outline, the
signal pins with their places, layers and order, the macros and the power grid with its TopMetal1
straps are those of the metal revision, so the chip's floorplan and supply connections stay as
they are. Unlike a metal revision, the functional ECO places new cells in the base layers (the
count, the two time registers, each channel's tag latch and their clock-tree leaves), so a chip that
takes it changes its base masks as well as its metal masks. The chip's timing is run again with
the level's timing models, or with its netlist and SPEF, and its SDCs, because the logic and
clock tree inside the block have changed although the port budgets have not. The ECO record,
``runs/feco.rst``, gives the cells added and moved and the level's timing and power figures.

Power
-----

On the bench's workload the block draws 29.7 mW in the frozen database and 30.4 mW in the ECO
database and the metal revision, by sign-off's power figure at the typical corner (1.20 V, 25 C)
in functional mode. The workload is the bench's ``+test=workload`` run of 181,581 core cycles
(1.55 ms): both channels fold for 6.8% of the cycles, the search engine is busy for 80.7% (twelve
searches), a channel tracks for 50.7%, and 2.2% are idle. A chip that searches less often draws
less, because the search engine and its SRAMs take most of the power.

Sign-off prices the SRAMs by the duty cycles of their enable pins taken as independent, which
understates them: counting every access of the workload and pricing it at the macros' Liberty
energies gives 16.2 mW for the nine SRAMs where sign-off gives 4.9 mW. With that count the block
draws about 41.0 mW (frozen) and 41.7 mW (ECO), which is the figure to budget.
``runs/power.rst`` has both figures by unit.

The fast grade draws 34.0 mW by sign-off's figure on the same workload run at 7.69 ns (1.40 ms),
and 46.5 mW with the SRAMs counted (17.9 mW for the nine SRAMs), against its limit of 48.5 mW
(``runs/fast.rst``). Its static IR drop is 0.086% on ``VDD`` and 0.108% on ``VSS``, computed in
the same way.

``VDD`` and ``VSS`` are block pins on TopMetal1: 31 straps of each net, 2.2 um wide, running
north to south at a pitch of 75.6 um, over a Metal5 grid and Metal1 rails. The block uses
nothing above TopMetal1, and TopMetal2 is left to the chip. The static IR drop of the block is
computed with every TopMetal1 strap held at the supply over its whole length, which stands for a
chip grid that crosses all 62 straps on TopMetal2, densely along their length. A chip grid that
feeds the straps at fewer points adds drop along them, and that drop, like the chip's own, comes
out of the chip's share of the 3% limit.

Density and fill
----------------

The block holds filler cells in its rows but no metal fill, and the kit's density rules were not
run on it. Metal and active fill, and the density checks, belong to the chip.
