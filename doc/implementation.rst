Implementation
==============

Valbonne-RNG is hardened flat as the block ``valbonne_rng`` on IHP SG13G2, with nine SRAM
macros. The layout is built by the scripts in ``flow/`` from the synthesized netlist and
``constraints/func.sdc``, in the stages listed under `Flow`_. Figures quoted here are those of
the netlist synthesized at the time of writing and are taken again from ``build/flow/reports``
at every run.

.. image:: images/placement.png
   :width: 800

Floorplan
---------

Outline
~~~~~~~

The outline was sized at RTL freeze from the synthesized netlist of commit 294f5d2, and is
frozen since: the floorplan settings hold the die and core as fixed values, and the floorplan
reports each new netlist's starting utilization in them (51.91% for the netlist of the frozen
database). The core area was the standard-cell area plus the macro area, divided by the starting
utilization of 0.52, 1.6 times as wide as tall, with the height rounded to whole rows of 3.78 um
and the width to whole sites of 0.48 um.

.. list-table::
   :header-rows: 1

   * - Quantity
     - Derivation
     - Value
   * - Macro area
     - 4 x 685.49 x 219.77 + 4 x 784.48 x 191.34 + 416.64 x 118.78
     - 1,252,499 um2
   * - Cell area
     - synthesized netlist, before scan
     - 545,572 um2
   * - Core area
     - (545,572 + 1,252,499) / 0.52
     - 3,457,829 um2
   * - Core height
     - sqrt(3,457,829 / 1.6), rounded to 389 rows
     - 1,470.42 um
   * - Core width
     - 1.6 x 1,470.42, rounded to 4,901 sites
     - 2,352.48 um
   * - Die
     - core plus 10.08 um (21 sites) east and west, 11.34 um (3 rows) north and south
     - 2,372.64 x 1,493.10 um
   * - Starting utilization
     - (cells + macros) / core
     - 52.0 %

The die margins are whole numbers of sites and rows, and both are multiples of the 0.42 um and
0.48 um track pitches, so the core corner lies on the row grid and on every track grid.

Macros
~~~~~~

Every SRAM has all its signal pins on the bottom edge of its master. Macros are placed in R0 or
MX only, so that the pin edge faces a logic channel, and every position is a whole number of
sites and rows from the core corner, which also puts it on the 0.005 um manufacturing grid.

.. list-table::
   :header-rows: 1

   * - Instance
     - Master
     - Orientation
     - Lower-left corner (um)
   * - ``u_ch0.u_fold.u_bank0.u_sram``
     - 2P 512x32
     - MX
     - 10.08, 60.48
   * - ``u_ch0.u_fold.u_bank1.u_sram``
     - 2P 512x32
     - R0
     - 10.08, 536.76
   * - ``u_ch1.u_fold.u_bank0.u_sram``
     - 2P 512x32
     - MX
     - 10.08, 774.90
   * - ``u_ch1.u_fold.u_bank1.u_sram``
     - 2P 512x32
     - R0
     - 10.08, 1251.18
   * - ``u_search.u_spec_a0.u_sram``
     - 1P 512x64
     - MX
     - 1428.00, 60.48
   * - ``u_search.u_spec_a1.u_sram``
     - 1P 512x64
     - R0
     - 1428.00, 563.22
   * - ``u_search.u_spec_b0.u_sram``
     - 1P 512x64
     - MX
     - 1428.00, 774.90
   * - ``u_search.u_spec_b1.u_sram``
     - 1P 512x64
     - R0
     - 1428.00, 1277.64
   * - ``u_search.u_twiddle.u_table.u_sram``
     - 1P 256x32
     - R0
     - 853.44, 703.08

The macros are found by master and instance name, and their positions are computed from the
outline.

The west column holds the fold banks flush with the core's west edge. Above a south strip of
40 um, channel 0's pair comes first and channel 1's pair above it. Within a pair the lower bank
is MX and the upper bank R0, so both pin edges face the logic channel between them, and that
channel opens west to the channel's own pins. The east column holds the spectrum buffers in two
pairs built the same way, buffer A below and buffer B above, with its east edge 150 um inside
the core's east edge. The strip east of it holds the AXI slave, the registers and the result
FIFO next to the east pins. The twiddle table is centred in the middle column at the height
between the two spectrum channels, so that the butterfly can sit between it and the spectrum
channel mouths.

Keep-outs and channels
~~~~~~~~~~~~~~~~~~~~~~

Each macro has a halo of 10 um on every side, which cuts the rows around it. The pin edge gets a
keep-out of 40 um, a placement blockage across the macro's width, because it carries up to 379
pins at about 1.8 um pitch that must escape on Metal2 to Metal4 before any cell may sit there.
The database stores a halo as a box with its low side first, so a halo alone cannot be wider on
the pin edge of both an R0 and an MX macro, and the blockage carries the difference.

In a column, what height is left after the south strip, the outer halos and the four macros is
split evenly between the two channels.

.. list-table::
   :header-rows: 1

   * - Channel
     - Between pin edges
     - Free height
     - Free area
   * - Fold, each channel
     - (1,470.42 - 40 - 4 x 10 - 4 x 219.77) / 2 = 255.7 um
     - 255.7 - 2 x 40 = 175.7 um
     - 175.7 x 685.49 = 120,400 um2
   * - Spectrum, each buffer
     - (1,470.42 - 40 - 4 x 10 - 4 x 191.34) / 2 = 312.5 um
     - 232.5 um
     - 232.5 x 784.48 = 182,400 um2

The design review (DR-11) sized a fold channel at about 115,000 um2 free with 40 um halos and
found that the input registers, bin mapper, lanes, pin registers and hold repair fill about 60%
of it. The channels here are 5% larger than that, and the placement report measures the cell
density in each channel (see `Placement`_).

Rows and tracks
~~~~~~~~~~~~~~~

Rows are of ``CoreSite`` (0.48 by 3.78 um). Tracks on Metal1 to Metal5 are laid at 0.48 um in
x and 0.42 um in y from the die corner, which is the pin grid of the cells rather than each
layer's own pitch, and TopMetal1 and TopMetal2 keep the pitches of the technology LEF. The
layout is built with the technology, cell and macro LEFs that sign-off reads.

Pins
----

.. list-table::
   :header-rows: 1

   * - Ports
     - Edge
     - Place
     - Layer
   * - ``dm_sample0``, ``dm_valid0``, ``dm_rate0``
     - west
     - between the pin edges of channel 0's fold pair
     - Metal3
   * - ``dm_epoch``
     - west
     - in the gap between the two fold pairs
     - Metal3
   * - ``dm_sample1``, ``dm_valid1``, ``dm_rate1``
     - west
     - between the pin edges of channel 1's fold pair
     - Metal3
   * - ``res_*``, ``axi_phase``, ``axi_rst_n``, ``s_axi_*``
     - east
     - above the south strip
     - Metal3
   * - ``clk``
     - south
     - 20 um from the south-west corner
     - Metal2
   * - ``rst_n``, ``scan_en``, ``test_mode``
     - south
     - placed for wire length
     - Metal2
   * - ``scan_in[i]``, ``scan_out[i]``
     - south
     - below the first and last register of chain i
     - Metal2

Pins are at least 2 um apart. Signal routing is limited to Metal2 to Metal5, with Metal1 used
inside the cells only.

Power grid
----------

.. list-table::
   :header-rows: 1

   * - Layer
     - Direction
     - Width
     - Pitch
     - Purpose
   * - Metal1
     - east-west
     - 0.44 um
     - every row
     - cell rails
   * - Metal5
     - east-west
     - 1.2 um
     - 52.92 um
     - straps over the core
   * - TopMetal1
     - north-south
     - 2.2 um
     - 75.6 um
     - straps over the whole core, and the block's supply pins
   * - Metal5
     - east-west
     - 1.2 um
     - 25.2 um
     - SRAM grids across the Metal4 supply pins

The rails are joined by via stacks straight up to TopMetal1. Metal5 runs in the same direction
as the rails, so its straps are placed midway between two rails (VSS and VDD rails alternate
every 3.78 um from the core edge, and the first VSS strap is centred 24.57 um above it), where
the stacks of both neighbouring rails pass beside them. A strap over a rail blocks that rail's
stacks, and a strap of 1.4 um or wider needs two cuts per via under the technology's rules,
which the stacks beside it cannot give. Both cases left rail segments unconnected, so the width
is 1.2 um. The pitch is 14 rows, so every VSS and VDD strap repeats at the same place between
rails.

Over each SRAM a macro grid lays Metal5 straps across its Metal4 pins (``VDD!`` and
``VDDARRAY!`` on VDD, ``VSS!`` on VSS) and joins them to the TopMetal1 straps above. TopMetal2
is left to the chip. Every supply pin is joined by ``global_connect``, and each net passes
``check_power_grid``. About 120 rail stacks beside the macros cannot be made, and they are
listed in ``reports/pdn_failed_vias.rpt``. The rails they belong to reach the grid elsewhere.

Scan
----

After the floorplan, every flip-flop except the first stage of each synchronizer is replaced by
its scan twin under the same instance name.

.. list-table::
   :header-rows: 1

   * - Flop
     - Scan flop
   * - ``sg13g2_dfrbp_1``
     - ``sg13g2_sdfrbp_1``
   * - ``sg13g2_dfrbp_2``
     - ``sg13g2_sdfrbp_2``
   * - ``sg13g2_dfrbpq_1``
     - ``sg13g2_sdfrbpq_1``
   * - ``sg13g2_dfrbpq_2``
     - ``sg13g2_sdfrbpq_2``

A synchronizer's first stage is the register inside ``u_core_sync`` or ``u_axi_sync`` whose
output feeds the other register of the same synchronizer. It stays a plain flop and is in no
chain.

The eight chains are stitched after the first global placement. The scan flops are sorted by x
and cut into eight slices whose sizes differ by at most one. Each chain runs north through the
west half of its slice and south through the east half, in bands of three rows taken in
alternate directions, so both ends lie near the south edge. The registers on ``axi_clk`` in a
slice follow as one run at the end of its chain, and a lockup latch (``sg13g2_dllrq_1``, gated
by the clock of the register before it, ``RESET_B`` tied high) is inserted where the chain
passes between ``clk`` and ``axi_clk`` registers. The domain of a register is found by
following its clock pin back through gates and buffers to the port or to the divider's gate.

The RTL ties each ``scan_out[i]`` low. That tie is cut loose, and the last register of the chain
drives the port. ``scan_en`` drives every ``SCE`` pin through a tree of ``sg13g2_buf_4`` at a
fanout of at most 8, grouped by place. Clock gates whose test enable is tied low by synthesis
are connected to the tree too, so that no register is stopped in shift.

The chains are written to ``build/flow/scan_chains.txt`` for the scan-shift simulation. Each
chain starts with a line ``chain N scan_in[N] scan_out[N] LENGTH``, followed by one line per
element in shift order, ``flop NAME DOMAIN`` or ``lockup NAME DOMAIN``, where a lockup line gives
the domain of the register before it. Names are the instance names of the netlists
``ci_place.v`` and ``place.v`` that the flow writes, without the escape of Verilog.

Spare cells
-----------

Spare cells let a logic fix found after tape-out be made in the metal layers alone. They are
added by ``flow/valbonne_rng/spares.tcl`` right after global placement, ahead of scan stitching,
the clock tree and repair, as groups of fixed cells named ``spare_N_KIND``. Each group holds the
cells below, on two rows and 36.48 um wide. No master of a group is one that the later kit
release bans, so the kit-update ECO leaves every spare as it was placed.

.. list-table::
   :header-rows: 1

   * - Kind
     - Master
     - Inputs tied to
   * - ``flop0``, ``flop1``
     - ``sg13g2_sdfrbp_1``
     - ``D`` low, ``RESET_B`` high
   * - ``nand2``
     - ``sg13g2_nand2_2``
     - high
   * - ``nor2``
     - ``sg13g2_nor2_2``
     - low
   * - ``inv2``
     - ``sg13g2_inv_2``
     - high
   * - ``buf2``
     - ``sg13g2_buf_2``
     - high
   * - ``mux2``
     - ``sg13g2_mux2_1``
     - low
   * - ``xor2``
     - ``sg13g2_xor2_1``
     - low
   * - ``aoi21``
     - ``sg13g2_a21oi_1``
     - low
   * - ``diode0``, ``diode1``
     - ``sg13g2_antennanp``
     - low
   * - ``tie_high``, ``tie_low0``, ``tie_low1``
     - ``sg13g2_tiehi``, ``sg13g2_tielo``
     - (ties of the group, 6, 8 and 6 pins)

Every input of a spare is tied, by the group's own ties at no more than 8 pins each, so no spare
toggles and no gate floats. Spare outputs are left unconnected. The two flops are scan flops:
their clock pins are on the clock net when they are placed, so the tree builder takes them as
sinks, and stitching puts them on the chains like every other scan flop, with ``SCD`` and
``SCE`` from the chain and the enable tree. A fix that uses a spare flop therefore keeps full
scan and changes no branch of the tree. The logic cells, ties and tie nets are dont_touch, so
that repair neither sizes nor buffers them. The flops are not, because the tree builder refuses
a dont_touch sink. Every register query of the flow (the SRAM clock lead, the stage summaries
and the own clock check) takes a register only where a clock reaches its clock pin, and stops
on an arrival that is not finite.

Grid and count
~~~~~~~~~~~~~~

Every standard cell must lie within 200 um (Manhattan, centre to centre) of a spare of each
kind, which keeps a rewired net short enough to need no repeater. The centre of every kind
lies within 18.24 + 1.89 = 20.1 um of its group's centre, and a cell centre within 10.7 um of a
sample point of the free row area (every 10 um along every third row). A group must therefore
reach each sample within 200 - 20.1 - 10.7 = 169 um.

The groups stand on a staggered grid: rows of points ``pitch`` apart, points two pitches apart
in a row, and every other row shifted by one pitch. The diamonds of radius ``pitch`` around the
points tile the plane, so every sample lies within one pitch of a point. The pitch is 166 um,
3 um inside the reach. A grid point whose diamond holds no free sample gets no group. The
offset of the grid, in quarter pitches, is the one that leaves the fewest points. A point that
falls on a macro, its halo or a pin-edge keep-out moves to the nearest legal place within
120 um, and any sample that no group then reaches gets a group of its own. Last, a group whose
samples all lie within reach of other groups is left out.

In a core of 3.459 mm2, one point per diamond of 2 x 166\ :sup:`2` um2 gives 63 points. The
macros cover 36% of the core but cut across most diamonds, and the strips are narrower than a
diamond (the south strip is 40 um tall, the east strip 140 um wide), so the frozen database
holds 76 groups: 68 grid points, 42 of which moved out of a keep-out, 9 groups added and one
left out. That is 1,064 cells and 19,029 um2, 2.9% of the placed cells, against the 2% first
expected. ``reports/spares.rpt`` lists every group and how it was placed.

Clock structure
---------------

The clock enters at the south-west corner. A trunk of ``sg13g2_buf_16`` runs from the pin east
along the south strip to the middle column and north up its centre line, and ends 20 um south of
the twiddle table's keep-out. Its buffers are placed by the tree stage about 350 um apart, are
fixed and marked dont_touch, and its nets are routed at double width and double spacing
(non-default rule ``clock_trunk``). The last trunk net is the tap. The unit clock gates of both
channels and of the search engine are placed beside it, and every other load of ``clk`` is moved
onto it.

The tree below the tap is built for the whole clock, so that the branches behind the unit gates
and the inferred register-bank gates are balanced against the ungated registers. Leaves drive at
most 8 pins, which the IHP Liberty binds, with buffers of drive 4 to 16.

Synthesis infers a register-bank gate (``sg13g2_slgcp_1``) for each set of at least 8 register
bits that load under one enable, and puts at most 8 bits behind one gate. Release 1.3 has 703
such gates for 5,432 bits, where 1.2 had 512 for 3,946, because the spectrum and fold capture
registers, the fold lanes' pipeline and the butterfly's stage registers now load only when they
hold work. The tree builder puts one root buffer of the root master (``sg13g2_buf_16``) behind
each gate, and the gate switches it in every open cycle. The tree stage gives every such buffer
that drives only registers the master of a leaf of 8 registers elsewhere in the tree
(``sg13g2_buf_4``), and counts them in ``clock_summary.rpt``.

The SRAM clock pins are taken off their gated clocks before the tree and get branches of their
own afterwards. The branches of one unit gate share an ``sg13g2_buf_8`` at the gate output, ahead
of the tree, because the gate has drive 1 and stronger loads there would make every register
behind it late. Each macro then has a chain of ``sg13g2_buf_16`` about 400 um apart, first north
or south from the tap and then along its channel, beside any macro in the way. The chain ends in a
leaf buffer 6 um beyond the keep-out of the pin edge, in front of the clock pins. The stage then
measures the late clock arrival at the slow corner of the SRAM and of the registers within 150 um
of that leaf, and puts ``sg13g2_buf_2`` cells at the start of the branch until the SRAM leads both
them and the mean of all registers by at most 0.10 ns on placement wires (0.15 ns in the fast
grade). The registers around the spectrum banks run early, and a lead on them alone left those
SRAMs the earliest sinks. The branches are delayed again after setup repair, which moves the
registers. Routed and extracted, the leads come out about 0.1 ns larger, near 0.1 ns on the
register mean (``runs/clock_ocv.rst``), which leaves the skew with OCV within its limit and
still widens the hold margin at the SRAM inputs (design review DR-9).

.. list-table::
   :header-rows: 1

   * - Figure, slow corner, frozen database, flow extraction
     - Limit
     - Value
   * - Clock skew with OCV, every sink
     - 0.6 ns
     - 0.427 ns
   * - Insertion delay, latest late arrival
     - 2.7 ns
     - 2.318 ns
   * - SRAM clock pins ahead of the register mean
     -
     - 0.092 ns

Behind the tree the constraints are read again with ``::clock_tree_built`` set, so that the port
budgets count from the mean clock arrival at the registers. Setup and then hold are repaired at
the slow and fast corners together, with the slow and fast Liberty of the cells and of the three
SRAM masters loaded. Hold is repaired to a margin of 0.1 ns, which the SRAM inputs need. Hold
cells are named ``hold`` followed by a number, and their area is held against 8% of the
standard-cell area.

Placement
---------

Global placement is timing-driven at a target density of 0.62 and is followed by stitching,
port buffering, ``repair_design`` with 10% slew and capacitance margins, and detailed placement. Timing is then
read at the slow corner (1.08 V, 125 C) with the derates and uncertainty of
``constraints/func.sdc`` and placement parasitics.

Right after stitching, every signal port gets an ``sg13g2_buf_4`` of its own, named
``port_buffer_`` and the port's name, and placed at its pin. Everything else on the port's net
moves to the buffer's core side: block logic, scan inputs stitched onto it, and any other port
that shared the net, which then gets a net and buffer of its own. Port nets and port buffers are
marked dont_touch, so repair, hold fixing and the ECO can neither buffer a port's net nor put a
load on it. Inputs that nothing reads get no buffer. The clock port is left out, because the trunk
of the tree starts with a buffer at the pin. ``ports.rpt`` counts the buffers and lists the
unread inputs.

Timing-driven global placement can leave a repair inverter whose output drives nothing. Such
cells, and any driver that they leave without a load, are removed before repair and listed in
``place_summary.rpt`` (one in the 1.3 build).

Constant SRAM pins are driven by ties that each keep at most 8 neighbouring pins. These ties
are made at the floorplan next to their pins and marked so that repair leaves them, because
repair would otherwise give each SRAM pin its own tie.

.. list-table::
   :header-rows: 1

   * - Report
     - Contents
   * - ``place_summary.rpt``
     - cells and area by class, utilization, setup and hold WNS and TNS, channel densities
   * - ``place_setup_paths.rpt``, ``place_hold_paths.rpt``
     - the worst paths in full
   * - ``place_setup_units.rpt``
     - endpoints within 1 ns of failing, grouped by the units at both ends of the path
   * - ``scan_stitch.rpt``, ``scan_swap.rpt``
     - chain lengths, lockup latches, enable tree, and the flops left plain

Cell classes are logic and flops from the netlist, ties, tree (scan enable and clock buffers),
lockup latches, hold buffers, and repair (every other cell that the layout adds). The pictures
``images/placement.png`` and ``images/density.png`` are drawn from the placed DEF.

.. image:: images/density.png
   :width: 800

Cell set
--------

The frozen design uses the installed kit's whole cell set, less the cells that the open flow's
platform excludes (``sg13g2_lgcp_1``, ``sg13g2_sighold`` and ``sg13g2_dfrbp_2``). Its clock gate
``sg13g2_slgcp_1`` is on that platform list too, and is taken back because the design instantiates
it. Synthesis, hold repair, timing and electrical repair therefore choose freely among delay
gates, drive-1 buffers and drive-1 inverters. The clock tree uses ``sg13g2_buf_4`` to
``sg13g2_buf_16`` only, for its slew.

A later release of the kit bans the delay gates (``sg13g2_dlygate*``) and the drive-1 buffer and
inverter (``sg13g2_buf_1``, ``sg13g2_inv_1``), and raises the capacitance of Metal2 to Metal5 by
10%. The release is taken by an ECO on the frozen database, which replaces every banned instance
and repairs timing at the raised capacitance. The stage summaries count the banned instances, and
``scripts/cell_census.py`` splits them by the step that placed them.

Kit-update ECO
--------------

``make kit-update`` derives the later kit release from the installed kit into
``build/kit_update`` (``scripts/derive_kit.py``, record in ``runs/kit_update.rst``). ``make eco``
then runs ``flow/valbonne_rng/eco.tcl`` on the frozen DEF, once its SHA-256 matches
``runs/frozen_def.sha256``. The stage reads the updated technology LEF and wire values, times the
layout on the raised-capacitance extraction at the slow and fast corners, and swaps every banned
instance in place: ``sg13g2_buf_1`` and ``sg13g2_inv_1`` become their drive-2 cells and every
delay gate an ``sg13g2_buf_2``, which keeps its ``hold`` name. It then repairs slew, capacitance
and fanout, setup and hold, with every unchanged cell locked, legalizes only the changed cells,
routes the nets on changed or moved pins again, repairs antennas and fills. Macros, the clock
trunk and SRAM branches, pins, outline and grid stay as frozen, and the stage stops if any of
them moves. Every change is listed with its reason in ``build/eco/eco_changes.tsv``, from which
``make eco-record`` writes ``runs/eco_changes.txt`` and the figures of ``runs/eco.rst``.

Metal revision
--------------

``make metal`` runs ``flow/valbonne_rng/metal.tcl`` on the ECO DEF, once its SHA-256 matches
``runs/eco_def.sha256``, with the later kit's LEFs, Liberty and extraction rules. The script
rewires spares, ties and existing nets, routes the touched nets incrementally, and stops if any
cell differs from the start in master, place or orientation, fill included. It never adds,
removes, moves or resizes a cell, and the tree is left as it is. The change raises the revision
field of ``ID``: bit 1 of the read value is ORed with the address-0 decode, and bit 0's read mux
loses that decode to a spare tie (``runs/metal.rst``). Synthesis decides how the decode is built,
so its net, cell and polarity are settings (``settings/metal.tcl``). The present netlist builds
the decode as a NOR2B that is high at address 0, so bit 1 takes a spare NOR2 and inverter, and
the AND-OR-invert of bit 0 that takes the decode at its OR input takes the group's low tie. A
decode that is low at address 0 takes a spare inverter and NAND2, and its NAND input the high
tie. A rewired net
that breaks the antenna rule takes a spare diode of the same group. The stage writes the spares
used to ``build/metal/spares_used.txt``, for the own spare check, and every spare and net it
touched to ``build/metal/metal_changes.tsv``, from which ``make metal-record`` writes
``runs/metal_changes.txt`` and the figures of ``runs/metal.rst``.

Functional ECO
--------------

The time-tag level ``valbonne_rng_feco`` is the metal revision's routed database with the time
count, ``TIMEL``, ``TIMEH`` and a tag latch in each channel added by a scripted stage
(``make feco``, ``flow/valbonne_rng/feco.tcl`` with ``settings/feco.tcl``). The stage starts only
from the metal DEF whose SHA-256 is in ``runs/metal_def.sha256`` and reads the later kit
throughout.

The added logic is described in ``eco/feco_patch.sv``, whose ports are nets of the database, and
is synthesized alone on the later kit without the banned cells (``constraints/feco_patch.sdc``,
5 ns, so that the 48-bit carry chain keeps room for the longer wires of free sites). Its registers
take the names that the level's reference netlist gives them, so that equivalence matches them
register by register, and become scan flops. The stage then:

1. takes the metal revision back: the two spare gates return to their own ties and the read mux
   pins they fed take their released nets again, so ``ID`` bits 0 and 1 come from the patch,
2. joins the patch inputs to register outputs of the database, and ORs its terms in beside the
   read data register's input and beside the root of the buffers that carry each FIFO write bit
   to the 31 store slots, where the present value is 0 for the new addresses and record words,
3. places the new cells at the mean of the pins they share a net with, spreads them by global
   placement with every present cell locked, and legalizes them into free sites, so no present
   cell moves,
4. moves a patch input to another net of the same buffer tree, or behind a new buffer, where its
   register's net has no fanout slot left, and hangs the reset and scan enable pins on new buffers
   that join the nearest nets of the present trees with a free slot,
5. builds the clock (below), stitches the new flops into the chains (below), repairs on the new
   cells alone with every present cell and net ``dont_touch``, and routes only the new and changed
   nets incrementally, with a second round of repair on the extracted wires.

Clock. Each register group gets buf_4 leaves of at most 4 registers, clustered by place, since
free sites spread the new registers wider than a present leaf's. The count hangs on the core
tree, and the read latch and write register each behind an slgcp gate on the core tree. The tag
latches load through their input multiplexers on leaves of their channel's unit clock, because no
tree net under ``u_gate_ch0`` or ``u_gate_ch1`` has gates below it whose registers arrive near the
median, so a new gate could not be matched there. A leaf or gate hangs on a tree net above the
leaves with a free slot, never on a present leaf. Each branch tries the 10 nearest such nets in
turn, with the wires estimated from placement, and takes the one with the smallest miss: the
distance of its registers' mean arrival from the present registers' median, measured the same
way, plus the delay that its load adds to the present loads of the net. The branches are hung one
after the other, so that each sees the load of those before it. A register net without a free slot
gives up its present load nearest the new ones, which goes behind the new tap buffer with them.

Scan. The chains are followed from each scan input through buffers, inverter pairs and lockup
latches. Each new flop goes to the chain whose nearest link between two ``clk`` registers passes
nearest, the shortest chain taking the next flop so that the lengths stay within one flop, and
a link's new flops go in ahead of its far flop. No chain changes clock, so no lockup latch is
added. The stage writes the chains as they run to ``build/feco/scan_chains.txt`` for the shift
simulation.

The stage stops if a present cell changed master or was removed, and lists every added cell, tree
cell with its arrival, register with its clock arrival, chain change, spare, pin taken back and
present net rerouted in ``build/feco/feco_changes.tsv``, from which ``make feco-record`` writes
``runs/feco_changes.txt``.

Fast grade
----------

The 130 MHz grade runs the same stage scripts as the frozen level into ``build/fast``, with its
own netlist, constraints and kit (``make fast-final``). Synthesis reads the later kit's slow
Liberty and technology LEF, ``constraints/fast/func.sdc`` at 7.69 ns and the defines
``RNG_GRADE=1 RNG_MASK_REVISION=1``, and bars the banned masters, which the later kit's views
no longer hold (``make fast-synth``). Every stage sources the base settings of its stage and then
the file of the same name in ``flow/valbonne_rng_fast/settings``, which holds only what the grade
changes.

.. list-table::
   :header-rows: 1

   * - File
     - Change
   * - ``kit.tcl``
     - technology and cell LEF, cell Liberty at each corner, wire values and extraction rules of
       the later kit release in ``build/kit_update``
   * - ``floorplan.tcl``
     - every signal pin, scan pins included, is placed where the base grade's committed abstract
       ``views/frozen/valbonne_rng.lef`` has it, on the same layer and with the same shape

Macro places, the power grid, placement, the clock tree with its SRAM leads, repair and the
spare grid are those of the base grade, because the first placement at 7.69 ns met the period
with them (``runs/fast.rst``). The pin placer and the scan stitch would have placed 243 pins
elsewhere, because they follow the netlist, so both grades take the pins from
``flow/valbonne_rng/pins.lef``, the signal pins of release 1.5's frozen abstract, and the stitch
leaves the scan ports where they are. The SRAM grids follow the macros'
places, which are unchanged, so the grade's TopMetal1 straps, the core's Metal5 pattern and the
pins equal those of the base frozen DEF (own check ``outline``). The grade's stages key on its
settings folder and its kit files as well, and the base stages do not read them.

The grade's tree is built by the base clock settings on its own placement, with a larger SRAM lead
(``settings/clock.tcl`` of the grade), because the fold reads set its period: the trunk from the
south-west pin, the SRAM branches with their leads and the leaf clusters of eight. Routed and
extracted with the flow's rules it reaches every sink within 2.317 ns late, with 0.445 ns of skew
with OCV (``runs/clock_ocv.rst``). Hold buffers take 4.29% of the cell area, against 1.78%
in the frozen database, because the later kit has no delay gates and its buffers are of drive 2
and more.

Routing
-------

Signals and clocks are routed on Metal2 to Metal5, and Metal1 is used inside the cells and for
pin access only. Nothing is routed above Metal5 except the power grid on Metal5 and TopMetal1.
Global routing holds back part of each layer's tracks, so that the detailed router is not
crowded on the lower layers.

.. list-table::
   :header-rows: 1

   * - Layer
     - Capacity held back
   * - Metal2
     - 65%
   * - Metal3
     - 50%
   * - Metal4, Metal5
     - 15%

After global routing, hold is repaired on the routes to the same 0.1 ns margin as behind the tree,
and antenna violations are repaired with ``sg13g2_antennanp`` diodes and jumpers at a ratio margin
of 30%. The rows are then filled with ``sg13g2_fill_1`` and ``sg13g2_fill_2`` only, because
decap cells break rule M1.b of the kit's DRC deck, and the design is routed in detail.

Each stage that routes in detail (route, final, ECO and metal revision) deletes its router report
before the run and takes the count of router markers in its summary from that run's report. A
missing report stops the stage, and a final stage that routes nothing reports the route stage's
count. ``make router-report-bad`` checks the count on a two-marker report and the stop on a
missing one.

The routed database is extracted with the platform's rules, whose values are nominal. The final
stage scales the extracted resistances and capacitances by 1.12 for the slow corner and by 0.88 for
the fast corner (``scripts/scale_spef.py``), which is the spread of sign-off's wire corners. Where
hold misses its margin of 0.05 ns on these wires, the final stage takes the fill out, repairs hold
again, routes the new cells incrementally and fills the rows again. It writes ``final.odb``,
``final.def`` and ``final.v`` (without fill cells) and times the result once more on a new
extraction. Scan shift is only timed, in a session of its own with ``constraints/shift.sdc``, and
gets no repair.

.. list-table::
   :header-rows: 1

   * - Final database, extracted
     - Slow corner
     - Fast corner
   * - Setup WNS
     - 1.187 ns
     - 2.967 ns
   * - Hold WNS
     - 0.328 ns
     - 0.105 ns
   * - Scan shift, setup and hold WNS
     - 18.872 ns, 0.171 ns
     - 19.386 ns, 0.034 ns
   * - Hold cells, all repairs
     - 2,552 cells, 23,827 um2, 3.3% of the standard-cell area
     -
   * - Router violations, antenna violations
     - 0, 0
     -

.. list-table::
   :header-rows: 1

   * - Report
     - Contents
   * - ``clock_summary.rpt``
     - timing behind the tree, register and SRAM clock arrivals, SRAM leads, hold cells and area
   * - ``route_summary.rpt``
     - timing at global route and extracted, congestion, router violations, antennas, fill
   * - ``final_summary.rpt``
     - timing of the final database at both corners, its clock arrivals, and the hold cells of
       the last repair
   * - ``final_setup_paths_CORNER.rpt``, ``final_hold_paths_CORNER.rpt``
     - the worst paths in full at each corner
   * - ``shift_summary.rpt``, ``shift_hold_paths_CORNER.rpt``
     - the final database timed with ``constraints/shift.sdc``

.. image:: images/routed.png
   :width: 600

Stream
------

``scripts/def_to_gds.py`` streams ``final.def`` to ``final.gds`` in KLayout, with the layer map
and technology file of the open flow's IHP platform and the same LEFs as the layout. The cells and
SRAMs come in as LEF abstracts, whose contents are replaced by the kit's own GDS. The stage lists
the views it used in ``gds_inputs.txt``. Pins come out on datatype 2, where the kit's DRC deck
reads them, with their labels on datatype 25.

``scripts/check_gds.py`` compares the GDS with the DEF it was made from. Every placed instance
must be there under its master, every via of the signal and supply nets, every wire, patch and
pin shape on each routing layer, and at least one pin shape for each pin. ``make drc`` runs the
kit's KLayout DRC deck on the GDS as an early warning, without its extra rules and its density
rules, because the block has no metal fill. It still reports off-grid Metal1 pin shapes that lie
inside the kit's 1P SRAM layouts. Sign-off runs its own deck.

The kit's extra rules (``sg13g2_maximal``) did not finish in deep mode on the whole block, and the
kit's ``run_drc.py`` offers only deep and flat modes. ``make drc-extra`` therefore cuts the GDS
into windows of about 400 um, each with a 50 um border, wider than the longest distance of any
rule on the block's layers (the 30 um width above which a metal needs slits, and the 20 um of the
latch-up rules; the larger figures of the deck belong to pad, MIM and LBE layers, which the block
does not draw), so that the cut edges of a window give markers only in its border. ``scripts/drc_extra.drc`` runs the kit's deck
unchanged on each window, but sets KLayout's tiling mode where the deck asks for deep or flat
mode, with one tile that holds the whole window, because tile seams give false markers.
``scripts/drc_windows.py`` runs the windows in parallel, fails a window whose log does not show
every rule of the deck run in tiling mode, and keeps each marker only in the window whose core
holds its centre. ``runs/drc_full.rst`` records the runs.

Checks
------

``scripts/check_floorplan.py`` holds the floorplan DEF, the placed DEF and the flow's settings
to these targets:

- starting utilization within 1 percentage point of 52%,
- nine SRAMs, each fixed in R0 or MX, with a halo on every side and the 40 um keep-out on its
  pin edge, the lower bank of each pair in MX, the fold banks on the west edge and the spectrum
  banks 150 um from the east edge,
- every pin on its edge and on Metal2 to Metal5, ``clk`` within 50 um of the south-west
  corner, each channel's ``dm_*`` pins within its channel and ``dm_epoch`` between the pairs,
- signal layers within Metal1 to Metal5, straps and supply pins on Metal5 and TopMetal1 only,
- eight chains, traced through the netlist from ``scan_in`` to ``scan_out`` across buffers and
  lockup latches, of scan flops only, balanced within one flop,
- with ``--legal``, no cell inside a keep-out.

``make check-floorplan-bad`` runs the check on ``tests/cases/bad_floorplan.def``, which has a
turned macro, a macro without halo, a pin on the wrong edge, a clock pin on TopMetal2 and no
chains, and passes only if the check refuses it.

Flow
----

.. list-table::
   :header-rows: 1

   * - Stage
     - Script
     - Database
   * - Floorplan, pins, ties
     - ``flow/valbonne_rng/floorplan.tcl``
     - ``1_floorplan.odb``, ``floorplan.def``
   * - Scan flop swap
     - ``scan.tcl``
     - ``2_scan.odb``
   * - Power grid
     - ``pdn.tcl``
     - ``3_pdn.odb``
   * - Global placement, spare cells, stitching, port buffers
     - ``global_place.tcl``, ``spares.tcl``, ``stitch.tcl``, ``ports.tcl``
     - ``4_global_place.odb``, ``ci_place.def``
   * - Repair, detailed placement, timing
     - ``place.tcl``
     - ``5_place.odb``, ``place.def``
   * - Trunk, clock tree, SRAM branches, setup and hold repair
     - ``clock.tcl``
     - ``6_clock.odb``, ``clock.def``
   * - Global route, hold repair, antennas, fill, detailed route
     - ``route.tcl``
     - ``7_route.odb``, ``7_route.spef``
   * - Hold repair on extracted wires, final views and timing
     - ``final.tcl``
     - ``final.odb``, ``final.def``, ``final.v``, ``final.spef``, ``final_slow.spef``,
       ``final_fast.spef``
   * - Scan shift timing
     - ``timing_shift.tcl``
     - ``reports/shift_summary.rpt``
   * - Stream
     - ``scripts/def_to_gds.py``
     - ``final.gds``

Settings are kept by stage in ``flow/valbonne_rng/settings``, and a level other than the base
grade names a folder of its own in ``LEVEL_SETTINGS``, whose file of the same stage is read after
the base one. Each stage has a key holding a
hash of its scripts, its settings, the key of the stage before it and the layout command, and
it runs again only when that key changes, so a change in placement settings starts from the
stored power grid. The thread count is pinned by ``THREADS`` (8 by default), so runs repeat
exactly.

The GDS has a key of its own, from the final stage's key and the stream script. Every stage from
the tree on loads the slow and fast corners.

The global placement stage fails on a constraint that matches nothing, on an endpoint that no
constraint reaches, on an illegal macro (unfixed, outside the core, off the manufacturing grid,
turned, without halo or overlapping another) and on an unconnected supply pin or grid.

.. list-table::
   :header-rows: 1

   * - Target
     - Does
   * - ``make floorplan``
     - the floorplan stage
   * - ``make place``
     - all stages through detailed placement and the timing reports
   * - ``make clock``
     - the clock tree and repair behind it, on top of ``make place``
   * - ``make route``
     - routing and the final database, on top of ``make clock``
   * - ``make gds``
     - the GDS of the final database
   * - ``make final``
     - all of the above, the GDS check, scan shift timing and the routed picture
   * - ``make drc``
     - the kit's DRC deck on the GDS, in ``build/flow/drc``
   * - ``make ci-place``
     - synthesis, floorplan, scan swap, power grid, global placement, spare cells and stitching
   * - ``make check-floorplan``
     - the floorplan and scan check on the latest placed DEF
   * - ``make check-floorplan-bad``
     - shows the check refusing a bad floorplan
   * - ``make pictures``
     - redraws the two pictures from the placed DEF
   * - ``make kit-update``
     - the updated kit in ``build/kit_update``
   * - ``make eco``
     - the ECO database in ``build/eco``, its GDS and scan shift timing
   * - ``make handoff``
     - the hand-off views of one database (``HANDOFF_NAME`` frozen or eco)
   * - ``make drc-full``
     - the kit's whole DRC deck without density rules, on the frozen GDS
   * - ``make drc-extra``
     - the kit's extra rules (``sg13g2_maximal``) in tiling mode, window by window, on the frozen
       GDS (``DRC_GDS``, ``DRC_DEF`` and ``DRC_EXTRA_DIR`` name another, such as the ECO's)
   * - ``make drc-extra-sram``
     - the same on each bare SRAM layout of the kit
   * - ``make drc-extra-bad``
     - shows the extra-rules run flagging a generated layout with three defects
