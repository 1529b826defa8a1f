Functional ECO: time tags
=========================

The level ``valbonne_rng_feco`` adds the time count, ``TIMEL``, ``TIMEH`` and a time tag latch in
each channel to the metal revision's routed database (``build/metal/final.def``, SHA-256 in
``runs/metal_def.sha256``), on the later kit at 117.5 MHz. The stage is ``make feco``, described
in the implementation notes (Functional ECO). The record of the change is
``runs/feco_changes.txt``, written by ``scripts/feco_record.py`` from the stage's change list, and
compared with the build by ``make feco-record-compare`` in ``make signoff``.

The figures below come from the sign-off run with ``--record`` at commit fe8d887, which ended
``SIGNOFF PASS valbonne_rng_feco: 31 passed``, the own checks and ``make macro-energy LEVEL=feco``
on the same layout (DEF SHA-256 611181aa). A second build of the stage from the same inputs wrote
the same DEF.

Changes by class
----------------

.. list-table::
   :header-rows: 1

   * - Class
     - Count
     - Cause
   * - Registers
     - 176
     - the 48-bit count, the 16-bit read latch and write register, and a 48-bit tag latch in each
       channel, as scan flops with the names of the level's reference netlist
   * - Logic of the count, registers and tags
     - 448
     - the patch as synthesized alone: the count's incrementer and load, the address decodes, the
       read terms and the tag multiplexers and enables
   * - ORs into present nets
     - 48
     - one beside each read data register input (32) and each root of the FIFO write word's bits
       55:40 (16), where the present value is 0 for the new addresses and record words
   * - Clock leaves and gates
     - 44 and 8
     - leaves of at most 4 new registers, and a gate for each leaf of the read latch and write
       register (DR-28)
   * - Reset and scan enable buffers
     - 24 and 25
     - the new registers' reset and scan enable pins, grouped behind buffers that join the present
       trees where a net has a free slot of the fanout limit of 8
   * - Tap buffers
     - 6
     - patch inputs whose register's net had no free slot
   * - Repair
     - 61 electrical, 22 setup, 0 hold
     - slew and fanout of the new nets, and the count's carry chain
   * - Removed, resized, moved
     - 0
     - the present cells stay LOCKED; the new cells find free sites by global placement and
       legalization
   * - Present nets rerouted
     - 274
     - nets that gained a load (patch inputs, tree nets above the leaves, reset and scan enable
       nets), the 48 nets cut by an OR, the scan links cut by new flops, and the pins taken back
       from the metal revision
   * - New nets routed
     - 862
     -

The metal revision's spares ``spare_34_inv2`` and ``spare_34_nand2`` are freed: their inputs
return to ``spare_34_high`` and their outputs are open, as in the ECO database, and the read mux
pins they fed (``_29182_/A1``, ``_29149_/A``) take ``_06527_`` and ``_06484_`` again.
``spare_34_tie_high`` serves spare inputs only. ``ID`` bits 0 and 1 now come from the patch, and
the own spare check against the ECO database counts 0 spare changes.

Clock
-----

Each new branch is a buf_4 leaf, behind an slgcp gate for the read latch and write register. The
tag latches load through their input multiplexer on leaves of their channel's unit clock: no tree
net under ``u_gate_ch0`` or ``u_gate_ch1`` has gates below it whose registers arrive near the
registers' median, so a gate could not be matched there. Each branch tried the 6 nearest tree
nets above the leaves with a free slot, on placement wires, and took the one that put its
registers nearest the present registers' median (2.230 ns on placement wires). No present leaf
takes a load.

.. list-table::
   :header-rows: 1

   * - Registers (slow corner, extracted, stage)
     - Clock arrival
   * - ``u_regs.time_count`` (48)
     - 2.177 to 2.455 ns
   * - ``u_regs.time_read_high`` (16)
     - 2.290 to 2.398 ns
   * - ``u_regs.time_write_high`` (16)
     - 2.296 to 2.462 ns
   * - ``u_ch0.u_tracker.record_time`` (48)
     - 2.163 to 2.394 ns
   * - ``u_ch1.u_tracker.record_time`` (48)
     - 2.157 to 2.460 ns
   * - all registers, start / level
     - 2.148 to 2.410 / 2.157 to 2.488 ns
   * - SRAM clock pins, start / level
     - 1.892 to 2.111 / 1.895 to 2.112 ns

Over every sink, with the sign-off parasitics, the own clock check gives 2.416 ns of insertion and
0.581 ns of skew, against 2.345 and 0.513 ns on the metal revision and limits of 2.7 and 0.6 ns.
The latest register is a present one whose tree net took a new branch.

Scan
----

The chains are followed from each scan input through buffers, inverter pairs and lockup latches.
Each new flop joins the chain whose nearest link between two ``clk`` registers passes nearest it,
the shortest chain taking the next flop, so the chains run 868 flops (867 for chain 7) against 846
(845) before, the same spread of one flop. Because the chains are vertical slices of the die and
the new flops lie in the middle, balancing sends some flops to far chains: the longest distance
from a new flop to its link is 926 um. Shift timing keeps 18.36 ns of setup slack and 0.060 ns of
hold slack, and the shift simulation flushes all eight chains. No chain changes clock, so no
lockup latch was added.

Before and after
----------------

.. list-table::
   :header-rows: 1

   * - Figure
     - Metal revision
     - Time-tag level
   * - Setup slack, func, slow (sign-off)
     - 0.643 ns
     - 0.563 ns
   * - Hold slack, worst mode and corner (sign-off)
     - 0.060 ns (shift, fast)
     - 0.060 ns (shift, fast); func 0.075 ns at the fast corner
   * - Clock insertion delay (own)
     - 2.345 ns
     - 2.416 ns
   * - Clock skew over every sink (own)
     - 0.513 ns
     - 0.581 ns
   * - Hold buffers, share of cell area (own)
     - 2.87%
     - 2.80%
   * - Static IR drop, VDD / VSS (sign-off)
     - 0.098% / 0.106%
     - 0.100% / 0.106%
   * - Power, workload (sign-off)
     - 30.353 mW
     - 31.682 mW
   * - Power with the SRAMs counted by access (own)
     - 41.7 mW
     - 43.028 mW (limit 44.0)
   * - Cell area (sign-off)
     - 769,485 um2
     - 788,812 um2
   * - Synthesized cells of the reference netlist
     - 30,399
     - 31,160

The worst setup path of the level is a present one (``u_regs.nominal1[29]`` to
``u_ch1.u_nco.counter[28]``, 0.563 ns), 0.080 ns less than on the metal revision. The new
branches load tree nets that clock present registers too, and the cause of this path's loss was
not traced further. The worst path through the
new logic is the count's carry chain, ``u_regs.time_count[2]`` to ``u_regs.time_count[47]``, with
0.712 ns at the stage's extraction. The worst functional hold path at the fast corner runs from
``u_ch1.u_tracker.record_time[46]`` to the scan input of ``u_ch0.u_loop.correction[20]``, a new
chain link, with 0.075 ns.

Attempts
--------

The first stage builds missed in ways that each changed the script:

- The patch synthesized for 8.51 ns had its 48-bit carry chain spread over free sites, and missed
  setup by 7.1 ns before repair and 2.6 ns after. Synthesized for 5 ns, it met with 0.4 ns or
  more at every later build.
- With the ORs inside the patch, the FIFO write word's roots drove 0.3 to 0.5 mm of wire to the
  patch and back (-0.165 ns on ``u_results.store[14][40]``), and the present nets, being
  ``dont_touch``, could not be repaired. The ORs now stand beside the pins they join.
- Letting the legalizer shift present cells near new ones (up to 40 um) moved 840 to 896 cells and
  rerouted 1,652 present nets. Every present cell is now locked and the new cells alone find free
  sites, at the cost of longer wires to the farthest of them.
- Branches chosen by an arrival offset measured on the present tree landed 0.15 to 0.2 ns late,
  and corrections on estimated and extracted wires moved 10 to 17 branches in every pass without
  settling; one build reached 1.5 ns of spread. Branches chosen beside siblings of a given arrival
  found those siblings up to 1.5 mm away. The branch is now tried on its nearest candidates and
  measured, and leaves of 4 registers keep the spread of a leaf's registers small.
- Gates for the tag latches found no tree net under the channel clocks with gated siblings near
  the median, so the tag latches load through their input multiplexers instead.

Not done
--------

The spare grid was not used by the ECO. The tag latches are ungated, which the counted power
carries (43.0 mW against 44.0 mW). Sign-off's mutant check on the level lists survivors 4 and 28,
as on the base levels, whose unit benches refuse both, and no survivor in the new logic. Its RTL
check leaves two compare points, ``u_ch0.u_nco.fraction[24]`` and ``[27]``, to 20,000 random
cycles, one more than on the base levels.
