Port isolation
==============

Release 1.0 buffered its ports after placement, each with one ``insert_buffer -net`` on the port's
net. That command puts the new buffer right after the net's driver and moves every load behind
it, the port among them, so block logic that read the same net stayed on the port's side of the
buffer. Ports whose only cell was a buffer from synthesis were skipped, and timing repair later
replaced 27 of those buffers with its own ``rebuffer`` cells. The port nets were not protected
either, so hold repair put a delay gate on ``dm_sample0[5]`` and electrical repair a buffer on
``rst_n``. Scan stitching, which runs before port buffering, had joined scan inputs to register
outputs that were port nets, and connected each ``scan_out`` straight to its chain's last flop,
which for three chains was the net of an AXI output.

Port buffering now follows scan stitching at global placement (``flow/valbonne_rng/ports.tcl``).
Every signal port but the clock gets an ``sg13g2_buf_4`` named after it at its pin, everything on
the port's net but the pin moves to the buffer's core side, a port that shared a net gets a net
and buffer of its own, and port nets and buffers are marked dont_touch for every later repair and
for the ECO. The ten unread AXI inputs get no buffer. ``scripts/check_ports.py`` holds both final
databases and the placed design to the rule (``doc/own_checks.rst``, finding DR-13).

What the check finds on release 1.0
-----------------------------------

Counted by ``scripts/check_ports.py`` on the databases of commit a16ef60. Release 1.0 numbered
its port buffers (``port_buffer5790``), so 248 of the frozen database's ``foreign_buffer`` counts
are buffers of their own port under the old name. The other 35 are 29 timing-repair buffers (the
27 AXI read-data outputs, ``rst_n`` and ``axi_rst_n``) and 6 hold buffers on AXI inputs. The
placed design of that release had no port buffers yet.

.. list-table::
   :header-rows: 1

   * - Category
     - Frozen ``final.def``
     - ECO ``final.def``
     - Placed ``ci_place.def``
   * - output not driven by exactly one buffer
     - 0
     - 0
     - 87
   * - block logic on an output port's net
     - 25
     - 25
     - 24
   * - scan input on a port's net
     - 75
     - 75
     - 84
   * - port net shared with another port
     - 6
     - 6
     - 6
   * - scan output without its own buffer
     - 8
     - 8
     - 8
   * - input net drives more than its buffer
     - 1
     - 0
     - 167
   * - port buffer not named as the port's own
     - 283
     - 284
     - 30
   * - total
     - 398
     - 398
     - 406

Rebuild
-------

The frozen database was rebuilt from the unchanged netlist of synthesis with the new step, and
the ECO, the views and both whole sign-off runs with ``--record`` followed from it. Both ended
``SIGNOFF PASS`` (30 and 31 passed), and the own checks passed on the same layouts and refused
every bad case. The flow and ECO inputs are those of commit 09c8595.

::

   SIGNOFF PASS valbonne_rng: 30 passed; not applicable: frozen, levels, faults, record
   SIGNOFF PASS valbonne_rng_eco: 31 passed; not applicable: levels, faults, record
   OWN port_violations 0 limit 0 PASS        (both databases)
   OWN bad port_violations 6 limit 0 refused (tests/cases/ports_bad.def)

.. list-table::
   :header-rows: 1

   * - Figure
     - Frozen 1.0
     - Frozen 1.1
     - ECO 1.0
     - ECO 1.1
   * - Setup slack, slow (ns)
     - 0.973
     - 1.031
     - 0.739
     - 0.681
   * - Hold slack, fast, func / shift (ns)
     - 0.104 / 0.093
     - 0.108 / 0.094
     - 0.101 / 0.101
     - 0.103 / 0.103
   * - Scan shift setup slack (ns)
     - 18.569
     - 18.616
     - 18.443
     - 18.509
   * - Clock insertion delay, skew (ns, own)
     - 2.172, 0.489
     - 2.125, 0.444
     - 2.223, 0.517
     - 2.173, 0.465
   * - Port buffers
     - 255
     - 284
     - 255
     - 284
   * - Placed cells
     - 35,630
     - 36,019
     - 37,192
     - 37,592
   * - Cell area (um2)
     - 708,173
     - 711,107
     - 733,094
     - 736,737
   * - Hold cells, share of cell area (own)
     - 1.50%
     - 1.44%
     - 3.08%
     - 3.02%
   * - Banned cells resized by the ECO
     - 7,911
     -
     -
     - 8,220
   * - Power, bench workload (mW)
     - 48.9
     - 49.0
     - 49.6
     - 49.8
   * - Port violations (own)
     - 398
     - 0
     - 398
     - 0

The ECO's setup slack fell from 0.739 to 0.681 ns, on the path from ``u_regs.nominal0[6]`` to
the NCO counter of channel 0, where the ECO's resized cells and raised capacitance act as before.
The frozen database holds 389 more placed cells, 29 of them port buffers and the rest the repairs
and hold cells of a different placement, and 309 more banned cells for the ECO to resize.

Port timing
-----------

``make port-change`` compares each database's slow-corner timing model with release 1.0's at
ideal slews and the constraints' loads (``runs/port_change_frozen.txt`` and
``runs/port_change_eco.txt``, generated by ``scripts/port_change.py``). Some ports of the frozen
database:

::

   edge   port               figure           edge    before    after   change
   west   dm_sample0[0]      setup            rise   -0.8701  -1.1770  -0.3069
   west   dm_epoch           setup            rise   -0.9886  -1.0479  -0.0593
   east   res_data[36]       clock to output  rise    2.7908   3.2027  +0.4120
   east   res_valid          clock to output  rise    2.8660   3.0718  +0.2059
   east   axi_phase          clock to output  rise    3.0194   3.6689  +0.6496
   east   s_axi_awvalid      setup            rise   -0.1722  -0.2275  -0.0553
   east   s_axi_rdata[31]    clock to output  rise    4.9241   3.6444  -1.2797
   east   s_axi_rvalid       clock to output  rise    3.9373   2.9905  -0.9467
   south  scan_in[0]         setup            rise   -1.1203  -1.0739  +0.0464
   south  scan_out[0]        clock to output  rise    2.7058   3.0395  +0.3337
   south  scan_out[7]        clock to output  rise    3.9507   3.2993  -0.6514

   largest changes over all ports
   setup             +0.5485  axi_rst_n rise (east)
   setup             -0.3613  scan_in[5] fall (south)
   clock to output   +0.8278  s_axi_rdata[17] rise (east)
   clock to output   -1.2797  s_axi_rdata[31] rise (east)

The outputs that shared a net with block logic or with another output lose the most, because the
1.0 models timed them with the other outputs at the end of their tables. Outputs gain where the
buffer now stands at the pin and the register drives the wire to it, as ``axi_phase`` and
``s_axi_rdata[17]`` do. The worst output budget is still met with 2.385 ns of slack
(``axi_phase``, slow corner, frozen database) and 2.534 ns (``res_data[60]``, ECO database).

``make check-views`` now holds every model figure to the timer at the constraints' loads within
2 ps (setup and hold) and 5 ps (clock-to-output) on either side, on 3,360 figures of 294 ports at
three corners. The setup of ``s_axi_arvalid`` and ``s_axi_awvalid`` reads 2.5 to 4.1 ps later in
the models than in the timer on both databases, which is pessimistic. Both ports start the AXI
address capture, whose worst paths end behind hold delay gates, and the loads of other outputs do
not change the timer's figure. The cause was not found, so these two figures keep 5 ps on the
pessimistic side by name in ``scripts/check_views.py``, and the point stays open.
