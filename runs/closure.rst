Frozen database on the installed kit
====================================

The first signed-off layout (commit 294f5d2) was built with the delay gates and the drive-1 buffer
and inverter kept out of synthesis and layout, ahead of the kit release that bans them, and with
an outline computed from each netlist. The frozen database that the kit-update ECO starts from
must be the design as it would have been signed off before that release, so it was rebuilt with
four changes:

- Synthesis and every layout session use the installed cell set, less the open flow platform's
  dont-use cells (``sg13g2_lgcp_1``, ``sg13g2_sighold``, ``sg13g2_dfrbp_2``).
- Synthesis and layout read the platform's Liberty, which sign-off times with. They had read the
  kit library folder's later revision (0.1.4 against 0.1.3), whose tables differ.
- The die and core are the fixed values of RTL freeze, 2,372.64 x 1,493.10 um and 2,352.48 x
  1,470.42 um, in the floorplan settings.
- The code loop normalizes its discriminator by the code amplitude (review finding DR-12), a
  change under the RTL freeze.

First rebuild
-------------

Synthesis gave 29,168 cells (28,872 before the discriminator change, 29,283 on the old cell set),
a starting utilization of 51.86% in the fixed outline. The layout reached GDS in 6 minutes on 8
threads, with 35,621 placed cells, 7,895 of them banned. A whole sign-off run of that layout
passed every check but the record, whose figures had moved with the new cell set:

::

   PASS  slack        36 of 36 items passed, 346 s
   PASS  drc          ...
   FAIL  record       14 of 17 items passed, 0 s
           fail cell_area_um2: 7.0722e+05, recorded as 7.3317e+05 (within 1.47e+04)
           fail setup_slack_ns: 0.8884, recorded as 1.2445 (within 0.17)

The own clock check on the same layout, with sign-off's slow-corner extraction, read an insertion
delay of 2.172 ns and a skew of 0.581 ns against the limit of 0.6 ns. The earliest sink was the
clock pin of ``u_search.u_spec_a1``, 1.591 ns, whose branch led its neighbouring registers by
0.464 ns. The branches are delayed at the clock stage until the lead on placement estimates is at
most 0.35 ns (a target of 0.3 ns), and routing added 0.05 to 0.18 ns to every lead. The ECO's
raised capacitance would widen the spread further, so the margin of 19 ps was not kept.

Clock branches
--------------

A target of 0.25 ns changed nothing, because every lead on the placement estimates was already
below 0.3 ns when the branches were delayed, and the layout came out byte for byte the same. With a
target of 0.15 ns (at most 0.2 ns), the clock stage added branch delays where the estimates gave
more, and the routed leads came out at 0.20 to 0.40 ns.

.. list-table::
   :header-rows: 1

   * - Figure
     - Target 0.3 ns
     - Target 0.15 ns
   * - SRAM clock arrival, final stage, slow (ns)
     - 1.647 to 1.827
     - 1.734 to 2.000
   * - Register clock arrival, final stage, slow (ns)
     - 2.031 to 2.251
     - 2.041 to 2.251
   * - Clock skew, own check (ns)
     - 0.581
     - 0.519
   * - Hold cells, share of cell area
     - 1.24%
     - 1.47%
   * - Setup WNS, final stage, slow (ns)
     - 0.802
     - 0.882

Repeatability
-------------

A call of make with ``THREADS=4`` had synthesized the RTL again on four threads, which gives a
different netlist, and every layout stage would then have run again. Synthesis now always runs
on eight threads. The same RTL then gave the netlist of the first rebuild, and the layout built
from it twice gave the same DEF, byte for byte.

Sign-off
--------

The layout of the 0.15 ns target was judged by a whole run with ``--record``, which wrote
``runs/signoff.csv``:

::

   PASS  rebuilt      6 of 6 items passed
   PASS  electrical   19 of 19 items passed
   PASS  slack        36 of 36 items passed
   PASS  clocks       13 of 13 items passed
   PASS  lvs          12 of 12 items passed
   PASS  drc          3 of 3 items passed
           note: the kit's extra rules were not run: decks.extra_rules is false in a design of over 10,000 cells
   PASS  goals        4 of 4 items passed
   SIGNOFF PASS valbonne_rng: 30 passed; not applicable: frozen, levels, faults, record

The goals include the die area, 3,542,589 um2 within 3,530,000 to 3,555,000 um2. The own checks
then passed on the same layout and refused every bad case.

.. list-table::
   :header-rows: 1

   * - Figure
     - Commit 294f5d2
     - This database
   * - Setup WNS, slow (ns)
     - 1.245
     - 0.973
   * - Hold WNS, fast, func and shift (ns)
     - 0.115
     - 0.104 and 0.093
   * - Synthesized cells
     - 29,283
     - 29,168
   * - Placed cells, cell area (um2)
     - 37,250, 733,168
     - 35,630, 708,173
   * - Banned instances
     - 0
     - 7,911
   * - Hold cells, share of cell area (own)
     - 3.35%
     - 1.50%
   * - Insertion delay, skew over every sink (own, ns)
     - 2.080, 0.488
     - 2.172, 0.489
   * - Starting utilization (own)
     - 52.1%
     - 51.91%
   * - Static IR drop
     - 0.28%
     - 0.113%
   * - Power, bench workload (mW)
     - 49.3
     - 48.9

Setup slack fell by 0.27 ns because repair now sizes with the smaller cells of the whole set; the
worst path runs from the nominal-step register ``u_regs.nominal0[5]`` to the NCO counter
``u_ch0.u_nco.counter[15]``. The delay gates that
hold repair may now use take less area than drive-2 buffers, so hold area fell to under half.

Banned cells
------------

``scripts/cell_census.py`` counts the cells of the frozen DEF by the step that placed them
(``build/flow/reports/census.rpt``). These are the instances that the ECO must remove or replace:

::

   origin                          cells     area_um2  banned  banned_um2
   synthesis: logic                20359     198491.7    1833      9977.4
   synthesis: flops                 6327     401904.1       0         0.0
   timing repair                    4832      32581.2    4248     27228.7
   clock tree                       1159      35239.3       0         0.0
   hold repair                       860      10382.0     843     10195.1
   scan-enable tree                  715       5261.8     699      5073.1
   synthesis: clock gates            516      15915.9       0         0.0
   electrical repair                 336       2643.6     288      2090.2
   ties                              266       1930.5       0         0.0
   port buffers                      255       3701.4       0         0.0
   scan lockup latches                 4        116.1       0         0.0
   diodes                              1          5.4       0         0.0
   placed cells                    35630     708173.0
   banned instances                 7911      54564.5

   banned masters by origin
     electrical repair          sg13g2_buf_1              288     2090.2
     hold repair                sg13g2_buf_1              354     2569.2
     hold repair                sg13g2_dlygate4sd1_1       88     1277.3
     hold repair                sg13g2_dlygate4sd2_1      110     1596.7
     hold repair                sg13g2_dlygate4sd3_1      291     4751.9
     scan-enable tree           sg13g2_buf_1              699     5073.1
     synthesis: logic           sg13g2_inv_1             1833      9977.4
     timing repair              sg13g2_buf_1             2186    15865.1
     timing repair              sg13g2_dlygate4sd1_1        1       14.5
     timing repair              sg13g2_dlygate4sd3_1       12      196.0
     timing repair              sg13g2_inv_1             2049    11153.1

The clock tree uses ``sg13g2_buf_4`` to ``sg13g2_buf_16`` only and holds none. The scan-enable
tree is placed as 936 ``sg13g2_buf_4``, and timing repair behind the clock tree removes 221 of them
and sizes 699 down to ``sg13g2_buf_1``, since the enable is held by case analysis in the
functional mode.
