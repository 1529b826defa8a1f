Sequence number mend and clock skew with OCV
============================================

Two changes reach every level in one set of layouts. The tracker's sequence counter was cleared by
the delayed alignment pulse ahead of the increment of a strobe in the same cycle, so a strobe at
the edge after a late epoch sample left the count at 0 and every later record one low. The mend
changes the shared RTL, and with it every netlist, so all five levels are laid out again: the
frozen database and the fast grade from the RTL, and the ECO, the metal revision and the time-tag
level by their scripted stages on the new databases.

The own clock check took each sink's arrival midway between early and late, which with the
symmetric 5% derates is the nominal arrival, so its skew and insertion held no OCV. It now takes
the latest late arrival for insertion and, for skew, the late arrival at one sink less the early
arrival at another less the common path's pessimism (``doc/own_checks.rst``).

Release 1.5 measured with OCV
-----------------------------

Release 1.5's databases were rebuilt from commit 9807412 and measured by the new check with the
flow's extraction (the ECO levels on their own raised-capacitance extraction):

.. list-table::
   :header-rows: 1

   * - Level
     - Skew, midway (release 1.5's figure)
     - Skew with OCV
     - Insertion, late
     - Worst pair
   * - frozen
     - 0.486
     - 0.548
     - 2.307
     - ``u_search.capture[1][35]`` late, spectrum bank A0 early
   * - ECO and metal revision
     - 0.513
     - 0.599
     - 2.410
     - the same pair
   * - time-tag level
     - 0.581
     - 0.699
     - 2.488
     - ``u_ch1.u_loop.multiplier[7]`` late, spectrum bank A0 early
   * - fast grade
     - 0.474
     - 0.545
     - 2.292
     - ``u_ch0.overrun_set`` late, spectrum bank A0 early

The SRAMs' lead of 0.3 ns on the registers around them made an SRAM the earliest sink of every
level, and the spectrum A banks, whose neighbours run early, the earliest of all. Below the trunk's
tap, the last pin that distant sinks share, about 1.5 ns of tree to the latest register and 1.0 ns
to the SRAMs cost 0.12 ns of OCV on top of the nominal spread.

Changes
-------

Clock stage (``flow/valbonne_rng/clock.tcl``):

1. The lead target at placement went from 0.15 to 0.05 ns (0.10 ns in the fast grade, whose fold
   reads set its period). Frozen skew with OCV 0.598 to 0.503 ns.
2. A branch is also delayed until its SRAM leads the mean of all registers by no more than the
   target, not only its neighbours. 0.503 to 0.483 ns.
3. The branches are delayed again after setup repair, which had moved the SRAMs by up to 0.07 ns
   after the first pass. 0.483 to 0.418 ns.

A faster tree builder target (``max_skew`` 0.15 in place of 0.3 ns) built the same tree (its own
figure 111.7 ps either way), and was dropped.

Floorplan: the pin placer and the scan stitch follow the netlist, and the new netlist moved 237
pins. Both grades now place every signal pin from ``flow/valbonne_rng/pins.lef``, the pins of
release 1.5's frozen abstract. The final frozen database, with those pins, measured 0.427 ns.

Metal revision: the new synthesis builds the address-0 decode as a NOR2B high at address 0, so the
settings name its nets and cells, and the revision uses a spare nor2 and inverter (group 34).

Functional ECO (``flow/valbonne_rng/feco.tcl``):

1. The freed spares go back to their own ties (the nor2 to low0, the inverter to high).
2. A patch input on a register net with no free slot sent the buffer grouping into an endless
   loop, which ran the layout tool out of memory (49 GB, killed). Such a tree now gives up the
   present load nearest the new ones, which goes behind the new tap buffer with them.
3. A store slot's D pin on the root of its bit's buffer tree is taken by the ORed-in term too.
4. Clock branches: 10 candidate nets instead of 6, and the miss counts the delay that the branch
   adds to the net's present loads besides the distance from the median. On the frozen candidate
   of step 3 above the level's skew went from 0.601 to 0.534 ns, but on the final frozen database
   it reached 0.629 ns.
5. The added delay measured at the outputs of the present loads, so that a slower edge into a
   gate counts: 0.631 ns, the same leaves chosen.
6. No branch on a net that drives a clock gate: see the results below.

The worst pair of attempts 4 and 5 is ``u_ch0.u_loop.high[3]`` late (2.598 ns) against channel 1's
fold bank 1 early (1.890 ns). Two tag latch leaves of channel 0 hang on
``clknet_leaf_30__00549_``, 430 and 511 um from their driver, beside the drive-1 gate
``clockgate$_312``. Routed, the slower edge into that gate makes its registers 0.2 ns later than
in the metal revision, where placement wires showed 0.01 to 0.14 ns.

Results
-------

Attempt 6, which kept every branch off nets that drive a clock gate, left the far tag latches of
channel 0 with worse nets: 0.739 ns. It was dropped, and the level is built by attempt 4's rules.

The five levels of commit bd39e0f, each signed off by a whole run with ``--record`` (``SIGNOFF
PASS``: frozen 30, ECO 31, metal 31, fast 30, time-tag 31), and the own clock check on each run's
slow-corner SPEF:

.. list-table::
   :header-rows: 1

   * - Level
     - Skew with OCV, limit 0.6 ns
     - Insertion, late, limit 2.7 ns
     - Setup slack
     - Hold slack, fast corner
   * - frozen
     - 0.471
     - 2.425
     - 0.916
     - 0.085
   * - ECO and metal revision
     - 0.521
     - 2.507
     - 0.627
     - 0.084
   * - time-tag level
     - 0.639, missed
     - 2.632
     - 0.546
     - 0.042
   * - fast grade (7.69 ns)
     - 0.502
     - 2.478
     - 0.236
     - 0.069

The ECO's raised capacitance slows the register leaves more than the SRAM branches of strong
buffers, so the ECO levels' skew is 0.05 ns above the frozen one. The time-tag level misses by
0.039 ns and stands in ``tb/pending``. The fast grade's setup slack fell from 0.318 to 0.236 ns,
on a fold bank read, because its SRAM lead is now about 0.2 ns.

Not run on these layouts: the kit's extra DRC rules and the full deck (``make drc-extra``,
``make drc-full``), and a release run from a clean checkout.
