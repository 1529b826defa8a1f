Fast grade at 130 MHz
=====================

The fast grade ``valbonne_rng_fast`` is the block's RTL with ``RNG_GRADE=1``, synthesized at
7.69 ns on the later kit release and taken through the frozen level's stage scripts with the
grade's settings folder (``flow/valbonne_rng_fast/settings``). The base grade's floorplan, macro
places, grid, clock tree with its SRAM leads, repair and spare grid were kept, and the first
placement met the period. The only change that the closure needed was in the floorplan's pins.
The whole sign-off run with ``--record`` on commit 26bc081 ended::

   SIGNOFF PASS valbonne_rng_fast: 30 passed; not applicable: frozen, levels, faults, record

Runs
----

Synthesis read the later kit's slow Liberty and technology LEF and ``constraints/fast/func.sdc``,
and barred the banned masters. It gave 30,650 cells, 0 of them banned, and its own estimate met
7.69 ns with 0.19 ns to spare (``make fast-synth``). Every layout run below is of the whole flow
(``make fast-final``, 8 threads, about two minutes), timed by the flow at the slow corner with
scan flops, clock gates, 5% OCV and 0.26 ns of uncertainty. Placement is timed with ideal clocks,
the later runs with the built tree.

.. list-table::
   :header-rows: 1

   * - Run
     - Placed setup WNS (ns)
     - After the tree (ns)
     - Routed, extracted (ns)
     - Hold, fast corner (ns)
     - Router markers
   * - 1: base settings and kit files, ``ID`` 0x01
     - 0.108
     - 0.146
     - 0.285
     - 0.113
     - 0
   * - 2: as 1 with the fast ``ID`` defines
     - not kept
     - not kept
     - 0.332
     - 0.086
     - 0
   * - 3: pins from the base abstract (signed off)
     - 0.038
     - 0.136
     - 0.308
     - 0.097
     - 0

Run 1 was the first placement: its placed WNS of +0.108 ns was within the 5% of the period
(0.38 ns) that the plan asked for before routing, and global routing left 9 gcell edges over the
capacity that the layer adjustments leave (10 in run 3), none over a layer's full capacity, and
the detailed router ended with 0 markers. A sign-off run of its timing and layout checks passed
(setup 0.292 ns, power 34.262 mW). A whole sign-off run of run 2 passed every check but ``record``, which
had no row of the grade yet (``SIGNOFF FAIL``, 30 passed; setup 0.345 ns, power 33.653 mW). The
own outline check then refused run 2's layout: 243 of the
295 signal pins stood elsewhere than in the base frozen DEF, because the pin placer orders pins by
the netlist and the scan stitch puts each scan port beside its chain's end::

   FAIL outline pin scan_en moved from (1290.72, 0.36) to (918.72, 0.36)
   FAIL outline pin s_axi_wready moved from (2372.28, 694.68) to (2372.28, 623.28)
   OWN outline_pin_changes 243 limit 0 FAIL

The fix is a floorplan setting of the grade, ``::floorplan(pin_abstract)``, which places every
signal pin, scan pins included, where the base grade's committed abstract
``views/frozen/valbonne_rng.lef`` has it, with its layer and shape, and which keeps the stitch
from moving the scan ports. The base frozen DEF kept its hash a10ad13a with the new code. Run 3
has 0 die, pin, TopMetal1 strap and core Metal5 changes against the base frozen DEF, and its
abstract equals the base one in size and pins. Run 3's placement differs from run 1's, and its
placed NCO paths had 0.038 ns where run 1's had 0.264 ns; the repair behind the tree took them to
0.694 ns. The cause of that placed difference was not looked into.

Paths by class
--------------

``make fast-path-classes`` gives the worst setup path of each class at the slow corner. The base
grade's columns are the frozen database of release 1.3 at 8.51 ns, on the installed kit, and the
fast grade's are run 3.

.. list-table::
   :header-rows: 1

   * - Class
     - Base placed
     - Base routed
     - Fast placed
     - Fast after the tree
     - Fast routed
   * - SRAM read captures
     - 0.334
     - 0.869
     - 0.088
     - 0.136
     - 0.308
   * - SRAM enables (MEN, WEN, REN)
     - 1.439
     - 2.930
     - 2.116
     - 1.850
     - 1.506
   * - SRAM address and data
     - 3.323
     - 2.341
     - 4.027
     - 3.624
     - 3.287
   * - rate words to NCO counters
     - 0.710
     - 0.860
     - 0.038
     - 0.694
     - 0.464
   * - butterfly
     - 0.930
     - 0.986
     - 0.872
     - 0.346
     - 0.552
   * - fold update loop
     - 0.802
     - 0.841
     - 0.250
     - 0.655
     - 0.554
   * - input ports on ``clk``
     - 1.674
     - 1.546
     - 0.924
     - 0.639
     - 0.786
   * - output ports on ``clk``
     - 2.564
     - 2.123
     - 1.695
     - 1.561
     - 1.458
   * - AXI inputs
     - 5.949
     - 6.391
     - 3.926
     - 4.287
     - 4.404
   * - AXI outputs
     - 6.021
     - 6.677
     - 4.724
     - 4.848
     - 4.947

The worst paths of run 3, routed:

::

   SRAM read      u_ch1.u_fold.u_bank1.u_sram/B_DOUT[12] -> u_ch1.u_fold.fold_rdata1[12]      0.308
   rate word      u_ch0.in_rate[20] -> u_ch0.u_nco.counter[13]                              0.464
   butterfly      u_search.u_butterfly.imag_sum_4[2] -> u_search.u_butterfly.product_im_5[20] 0.552
   fold loop      u_ch0.u_fold.u_lane1.forward[2] -> u_ch0.u_fold.u_lane1.sum[31]             0.554
   input port     res_ready -> u_results.fill[5]                                            0.786
   output port    u_results.res_data[14] -> res_data[14]                                    1.458

The SRAM reads set the period, as the plan expected. The fold banks' data arrive 6.56 ns after
the macro clock at the slow corner and the spectrum banks' 6.42 ns, and the flow clocks each
macro ahead of the registers around it (0.25 to 0.36 ns routed, 0.09 ns for the twiddle table,
whose reads arrive 5.13 ns after its clock), which leaves 0.31 ns on the worst fold bank read at
7.69 ns. Placed with ideal clocks the same reads had 0.09 ns, which is the lead that
the tree adds. The register file's rate words, the worst logic path of 1.3, reach the NCO counters
through the channel's input registers (``in_rate``) and keep 0.46 ns. The SRAM enables keep
1.5 ns, so the enable registers and the hold muxes behind them needed no move. The east outputs
keep 1.46 ns of their 4.3 ns budget and the AXI inputs 4.40 ns of 8.5 ns, against about 1.6 ns and
6.9 ns in the plan.

None of the fixes that the plan held ready was needed: the register file stays where the base
floorplan has it, the butterfly's placement is the placer's, the capture registers stay beside
the DOUT pins by placement alone, and the macro leads are the base settings'. No sizing setting
and no RTL change was made for the grade.

Sign-off
--------

From ``build/signoff/valbonne_rng_fast/report.json`` of the recorded run:

::

   setup/func/slow_1p08V_125C   0.31759 ns  u_ch1.u_fold.u_bank1.u_sram/B_DOUT[12] to u_ch1.u_fold.fold_rdata1[12]
   hold/func/fast_1p32V_m40C    0.084329 ns spare_33_flop0/Q to u_regs.tw_data[25]/SCD
   hold/shift/fast_1p32V_m40C   0.084329 ns spare_33_flop0/Q to u_regs.tw_data[25]/SCD
   output_setup/func/slow       1.5924 ns   u_results.res_data[14] to res_data[14]
   port_skew/func/slow/clk      0.10783 ns  (at most 0.5)
   drop/VDD 0.08575 %, drop/VSS 0.10783 %
   power total 33.97 mW on the run test=workload, mode func, corner typ_1p20V_25C
   mutants: 28 of 30 caught, control 20 of 20
   lvs: compared 336527 instances, 41019 nets and 297 ports

.. list-table::
   :header-rows: 1

   * - Figure
     - Limit
     - Fast grade
   * - Setup WNS, slow, func
     - 0 ns at 7.69 ns
     - 0.318 ns
   * - Hold WNS, fast, func and shift
     - 0 ns
     - 0.084 ns
   * - Shift setup WNS, slow
     - 0 ns at 40 ns
     - 18.452 ns
   * - Power, bench workload at 7.69 ns
     - 48.5 mW
     - 33.969 mW; 46.525 mW with the SRAMs counted (own)
   * - Static IR drop
     - 3%
     - 0.086% VDD, 0.108% VSS
   * - Clock insertion, skew (own, every sink)
     - 2.7 ns, 0.6 ns
     - 2.328 ns, 0.474 ns
   * - Hold buffers (own)
     - under 8% of cell area
     - 3.66%
   * - Throughput, longest search
     - 3.0 cycles a sample, 16,000 cycles
     - 3.000, 12,417 cycles (95.5 us)
   * - Cells
     - 62,000
     - 30,650 synthesized; 783,071 um2 of cell area placed
   * - Banned cells (own)
     - 0
     - 0
   * - Outline, pins, straps against the base (own)
     - 0 changes
     - 0
   * - Spare reach (own)
     - 200 um
     - 181.7 um, 0 faults
   * - Port isolation, scan chains, four-state run (own)
     - 0 faults
     - 0 violations, 8 chains flushed, 0 unknown outputs

The SRAMs counted by access draw 17.94 mW on the workload against sign-off's 5.38 mW, so the
counted total is 46.5 mW, 2.0 mW under the grade's limit. The clock raises it from the base
grade's 41.7 mW (ECO) by about the ratio of the periods, and the later kit's raised capacitance
and the drive-2 cells that replace the banned ones add a little more.

Not run on the fast grade: the kit's density rules, and ``make drc-full``. The kit's extra DRC
rules ran in tiling mode on its GDS (``runs/drc_full.rst``).
