Spare cells, first placement
============================

Release 1.2 adds spare cell groups to the base layers of both databases
(``flow/valbonne_rng/spares.tcl``, placed after global placement and before stitching). The first
run of the step, with 16-cell groups (an inverter and a buffer of drive 4 besides those of drive
2) on a staggered grid of 165 um anchored at the core corner, placed 80 groups, 72 on grid points
and 8 added where no group reached, for 1,280 cells:

::

   spare groups 80 (72 on the grid, 43 of them moved out of a keep-out, 8 added), 1280 cells
   pitch 165.0 um, group 36.48 x 7.56 um, 16465 samples of the free row area

That is 3.4% of the placed cells. Two causes were found in the group list and a map of the
groups. The grid's first row and column lay on the core edges, so half of each edge point's
diamond fell outside the core, and the drive-4 cells made every group 16 cells where about a
dozen serve. The step now takes the grid offset, in quarter pitches, that leaves the fewest
points with free area, drops the drive-4 cells, reaches 169 um from a group's centre (the
distance rule less the group's extent and the sample spacing) at a pitch of 166 um, and leaves
out a group whose samples other groups reach. It places 76 groups of 14 cells:

::

   spare groups 76 (68 grid points, 42 of them moved out of a keep-out, 9 added, 1 left out), 1064 cells
   pitch 166.0 um, grid offset 207.50 0.00 um, group 36.48 x 7.56 um, 16465 samples of the free row area

The own check reads the worst distance from a standard cell to a spare of each kind as
183.6 um (``_42117_`` to ``spare_47_nand2``) in both final databases, and 182.7 um on the placed
design of the CI flow, with 0 faults in the group mix, ties, outputs and clocking.

Before and after
----------------

Release 1.1 is the layout of commit 8f896e2, release 1.2 the one built here. Sign-off figures
come from the whole runs of each (``runs/signoff.csv``), the others from the own checks and the
cell census on the same layouts.

.. list-table::
   :header-rows: 1

   * - Figure
     - Frozen, 1.1
     - Frozen, 1.2
     - ECO, 1.1
     - ECO, 1.2
   * - Function cells
     - 36,019
     - 35,991
     - 37,592
     - 37,625
   * - Spare cells
     - 0
     - 1,064 (19,029 um2)
     - 0
     - 1,064 (19,029 um2)
   * - Cell area (um2)
     - 711,107
     - 732,706
     - 736,737
     - 758,134
   * - Utilization at the end
     - 56.77%
     - 57.39%
     - 57.51%
     - 58.13%
   * - Setup slack, slow (ns)
     - 1.031
     - 0.972
     - 0.681
     - 0.663
   * - Hold slack, worst of modes and corners (ns)
     - 0.094
     - 0.072
     - 0.103
     - 0.080
   * - Clock insertion delay, own (ns)
     - 2.125
     - 2.137
     - 2.173
     - 2.184
   * - Clock skew, own (ns)
     - 0.444
     - 0.428
     - 0.465
     - 0.446
   * - Hold buffers, share of cell area
     - 1.44%
     - 1.57%
     - 3.02%
     - 3.17%
   * - Power, bench workload (mW)
     - 49.0
     - 51.5
     - 49.8
     - 52.2

The 152 spare flops are sinks of the tree and take every clock edge, which is the likely cause
of most of the 2.4 mW more power; the power report was not broken down further. The chains grew from 790 or 791 flops to
809 or 810. The kit-update ECO left every spare in place with its master and ties; its hold
repair put a buffer on the chain link into three spare flops (``spare_0_flop1``,
``spare_4_flop1``, ``spare_5_flop1``), which the own check lists apart from the changes.

Not checked: the spare grid was not tried with three-row groups, which would reach 3 to 5 um
further, and no fix that uses a spare flop was routed.
