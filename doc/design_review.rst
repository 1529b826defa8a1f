Design review
=============

The plan was reviewed before design work by reviewers who had only the requirements and the
plan, and again after it had been changed for the first findings. Each finding below was shown
with a concrete failing case, and the plan and :doc:`specification` have been fixed for all of
them. Tests named ``test_*`` are the reference model's tests in ``model/tests``, and runs named
``+test=NAME`` are runs of the top-level testbench.

.. list-table::
   :header-rows: 1
   :widths: 6 30 8 28 28

   * - Finding
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - DR-1
     - Halving in all 20 FFT stages scales r by 2^-20. A full-scale 2-chip fold at 18 bits
       peaks at 2 LSB against 1.5 LSB one bin away, and at 16 bits the peak rounds to 0.
     - high
     - Halve in the forward stages only. The unscaled inverse cannot overflow, because the
       sum of ``|R|`` is bounded by Parseval's theorem.
     - ``test_short_components_at_known_lags`` (2 and 7 chips, W = 16 and 18, full-scale and
       weak folds), ``test_inverse_input_within_parseval_bound``, ``test_split_against_float_fft``,
       ``+test=workload``
   * - DR-2
     - D = (E - L) / (2 (E + L)) assumes R1 = 0. For T4B at 0.25 chip it reads 4.03 chips, and
       at lock E + L is 0.12 of the peak, so noise can take the denominator through zero.
     - high
     - D = (E - L) G / Pa with G = 1 / (2 (1 - R1)) per code and Pa the prompt averaged over
       epochs, held at 0 below a prompt threshold.
     - ``test_open_loop_discriminator`` (0.05, 0.25 and 0.45 chip, both signs, both codes),
       ``test_closed_loop_settles_after_a_phase_step``,
       ``test_second_order_loop_absorbs_a_rate_offset``, ``+test=tracking``, ``+test=loop``
   * - DR-3
     - A true offset of 3.5 chips with a 23-chip lag of 27 and a clock lag of 13, each rounded
       alone, puts the 23-chip counter one chip off, and the composite loses that term.
     - medium
     - Take the sub-chip phase from the 2-chip lag, set each counter to
       round((lag - phase) / 8) mod L, and apply all six at one epoch after the last search.
     - ``test_lag_errors_of_one_bin_keep_components_together`` (3.5 and 4.0 chips, every
       combination of -1, 0 and +1 bin), ``test_review_example_of_a_split_clock``,
       ``+test=tracking``
   * - DR-4
     - Window 1 leaves slot 2 with address 311 and sum 40,000. The first sample of window 2
       lands in bin 311 after the clear, and forwarding on the address alone writes
       40,000 + x.
     - high
     - Forward only when the kept write falls on the read edge, that is, when the slot's
       previous update came exactly three edges earlier.
     - ``+test=fold`` (spacings of 3, 4 and 5 cycles on one bin, two windows in a row), the
       assertion in ``rng_fold_lane`` that every update lands by edge 8
   * - DR-5
     - ``axi_rst_n`` falls 0.1 ns before a core edge during a write to NOMINAL, and the
       register takes a mix of old and new bits. Under ``rst_n`` a READY that stays high for
       up to 17 ns accepts a handshake while the registers are in reset.
     - high
     - Assert and release both resets synchronously on ``clk`` in functional mode. The core
       reset reaches ``rng_axi`` before the core units, and ``rng_regs`` ignores requests from
       the cycle in which the synchronized AXI reset asserts.
     - ``+test=resets`` (each reset alone at every phase of a read and a write, register
       contents, READY, the first access after release)
   * - DR-6
     - The scan can start about edge 2 after the last sample while its updates land at edges 5
       to 7. A bin at 131,000 is scanned before its last +400, no shift is chosen, and 131,400
       overflows 18 bits and flips the peak. Arming a queued channel clears its fold before it
       is read.
     - medium
     - Queue the channel at edge 8 after its last sample. Arming a busy channel gets SLVERR.
     - ``test_scan_shift_at_the_scale_boundary``, ``+test=handover`` (largest bin lifted across
       the scale boundary by the last sample, ARM in every busy state)
   * - DR-7
     - 32-bit correlators wrap after 4.2 M full-scale samples, an empty epoch divides by zero,
       K1 D can push the step past one chip or below zero, and a long window overflows a bin.
     - high
     - 40-bit correlators with an epoch of at most 2^30 samples, D = 0 on a low prompt, the
       step clamped with a sticky flag, windows of at most 2^22 samples.
     - ``test_full_scale_over_a_long_epoch_fits_40_bits``,
       ``test_empty_epoch_gives_zero_and_low_prompt``,
       ``test_loop_correction_beyond_the_step_range_clamps``, ``test_step_clamp_high_and_low``,
       ``+test=fold``, ``+test=tracking``
   * - DR-8
     - Samples at edges 0, 3, 5 and 9. The one at edge 5 is dropped, and if the NCO advanced
       only for accepted samples, every later sample would be a step late, 7.7 m at
       3 Mchip/s.
     - medium
     - The NCO advances for every valid sample, and only the fold and correlator skip a
       dropped one, which is counted.
     - ``test_dropped_sample_still_advances_the_nco``, ``+test=fold`` (later fold and tracker
       phase against the model)
   * - DR-9
     - A register beside an SRAM pin gives 0.33 ns (slow) and 0.15 ns (fast) against hold
       times of up to 1.04 ns and 0.41 ns, down to -0.78 ns on about 570 pins. Delay gates or
       buffers alone would take 3% to 6.9% of the cell area.
     - high
     - Put the slot, bank and address muxes between the registers and the pins, clock the
       macros about 0.1 ns early, within the skew limit with OCV, and let the flow repair the
       rest.
     - hold at the fast and slow corners in the sign-off timing check of every run from the
       first clock tree on, and the hold-buffer area against the 8% limit in the clock-tree run
       records
   * - DR-10
     - About 1,960 constant SRAM pins, one tie cell each, exceed the allowance of 3,600 cells
       for ties, trees, hold and repair before any timing repair.
     - medium
     - Share a tie cell among up to 8 pins, allow about 5,000 cells after synthesis, and set
       ``FFT_WIDTH`` after the first placed count.
     - the cell count by class (logic, ties, tree, hold, repair) in the run record of the first
       placement
   * - DR-11
     - With 40 um halos a west channel has about 115,000 um2 free, and the NCO, fold control
       and two lanes fill 59% of it, 78% with the tracker, while the middle is at 30%.
     - medium
     - Keep only the input registers, bin mapper, lanes, pin registers and hold repair in the
       channels, move the NCO step logic and the trackers to the middle, cut the south strip
       to about 40 um.
     - the density map of the first placement in its run record
   * - SR-1
     - The lags are loaded into the NCO at the epoch. They were measured against the running
       NCO, whose counters are not zero then, so the code phase jumps. With counters at
       (1, 3, 5, 7, 9, 11) and lags of zero the jump is 252,367 chips.
     - high
     - Apply the lags as a correction of the running NCO at the epoch sample, F + step +
       (phi << 29) with its carries, and n_k + c + d_k.
     - ``test_lags_correct_a_running_nco`` (3.5, 4.0 and 517.25 chips, with the overwrite shown
       to fail), ``test_lag_application_carries``, ``+test=tracking``
   * - SR-2
     - A core-only reset begins while ``rng_axi`` holds an accepted write. The write is lost,
       and the master gets no response or an OKAY for a write that never happened.
     - high
     - READY outputs drop at an ``axi_clk`` edge before the core units enter reset and stay low
       until it ends. An accepted transfer not yet answered gets SLVERR, read data 0.
     - ``+test=resets`` (core reset at every phase of a write and of a read)
   * - SR-3
     - A channel is armed again at edge 5 after its window's last sample, or while its lags
       wait. The clear runs while slot 2 still writes at edge 7, and the new window starts
       with a stale sum, or pending lags are lost.
     - medium
     - A channel is busy from an accepted ARM until its lags are applied, and ARM of a busy
       channel gets SLVERR and changes nothing.
     - ``test_arm_refused_while_busy_or_disabled``, ``+test=handover`` (ARM while clearing,
       waiting, folding, draining, queued, searching and with lags pending)
   * - SR-4
     - With ``res_ready`` held low, an epoch record meets a FIFO with three free words. Three
       words enter and two are lost, and the reader loses the record boundaries.
     - medium
     - A record enters only whole, by request and grant with five words reserved. Otherwise
       it is dropped and counted in ``RECLOST``, its sequence number is used up, and search
       results wait.
     - ``test_records_dropped_whole_and_results_wait``, ``test_sequence_counts_every_record``,
       ``+test=tracking`` (``res_ready`` held low over several epochs)
   * - DR-12
     - A constant error of 0.4 chip in T4B. The prompt falls with the error to 0.247 A, so D
       divided by the averaged prompt reads 1.62 chip. At 0.5 chip it reads 8.6 chips, and
       the prompt of 0.058 A is held below any ``PTHRESH`` above that, which sets D to 0. In
       the first epoch the average is a quarter of the prompt, and D reads four times more.
     - high
     - Divide by the average of S = sign(P) (``|P|`` + ``|E - L|`` / 2), which equals A over
       +/-1/2 chip, and load the average with the first epoch's S. ``PTHRESH`` compares that
       average. The change was made under the RTL freeze because of this finding.
     - ``test_prompt_average_over_reads_at_0_4_chip``, ``test_discriminator_reads_the_error``
       and ``test_open_loop_discriminator`` (0 to 0.49 chip, both signs, both codes),
       ``test_first_epoch_loads_the_average``, ``test_error_step_needs_no_settling``,
       ``test_low_prompt_still_holds_d_at_zero``, ``+test=pullin`` (tracking from 0.4 chip off),
       the channel bench's case ``track_low`` (a low prompt after an epoch whose D is not 0; its
       bad case, ``make code-loop-lowprompt-bad``)
   * - DR-13
     - Release 1.0 leaves ports open to the chip's load. In its netlists 25 output nets carry
       block logic behind the port buffer (``res_valid`` feeds a nand2b, an a21oi, a repair
       buffer and a scan input), 75 output nets carry a scan flop's SCD, no ``scan_out`` has a
       buffer and three share nets with ``s_axi_rdata[5]``, ``s_axi_rvalid`` and
       ``s_axi_rresp[1]``, 27 outputs are driven by timing-repair buffers, ``dm_sample0[5]``
       drives a hold delay gate and ``rst_n`` a repair buffer. The timing models then read up to
       1.44 ns pessimistic.
     - high
     - Insert the port buffers right after scan stitching, move everything but the pin to the
       buffer's core side, give each port that shares a net a net and buffer of its own, and
       mark port nets and buffers dont_touch for repair, hold fixing and the ECO.
     - ``scripts/check_ports.py`` in ``make check-floorplan`` on the placed design and in the own
       checks of both final databases (``port_violations``), refused on
       ``tests/cases/ports_bad.def`` by ``make check-ports-bad`` and the own checks' bad mode;
       ``make check-views`` at the plain tolerances
   * - DR-14
     - Spare flops with their clock pins on a tie net would be taken by the register query of
       the tree stage, which took every register whose clock pin has a net. A tied pin has no
       arrival, the lead over it reads minus infinity, and no SRAM branch would get its delay.
       At a 190 um pitch a group lies within the 150 um radius around each fold bank's clock
       leaf, and a looser lead had given 0.581 ns of skew against the limit of 0.6 ns.
     - high
     - Spare flops are sinks of the tree and on the chains. Every register query of the flow
       takes a register only where a clock reaches its clock pin, and stops on an arrival that
       is not finite.
     - ``make clock-query-bad`` (a spare with its clock pin tied: the old query takes it at
       -INF, the new one leaves it out, and the arrival query stops), the stage summaries'
       register arrivals and the own clock check (``clock_skew_ns``) on every database
   * - DR-15
     - A spare flop with a tied clock cannot be used: a fix would join its clock to a leaf that
       already drives 8 pins, the fanout limit, change the kept clock tree, and leave the flop
       off the chains, against full scan.
     - medium
     - The spare flops are scan flops clocked by the tree and stitched into the chains from the
       start, with ``D`` tied low and ``RESET_B`` tied high.
     - the scan shift simulation of every chain on the three databases (own checks
       ``scan_failing_chains``), the ``[frozen]`` item ``clock_tree`` of the metal revision
   * - DR-16
     - Synthesis of the patched RTL with the installed cell set puts drive-1 buffers and
       inverters in the metal revision's reference netlist, which the later kit's Liberty does
       not hold, so its size, equivalence and gate-level checks cannot run.
     - medium
     - The reference netlist is synthesized from the patched RTL with the later kit's banned
       cells barred (``make metal-synth``), and the target refuses a netlist with a banned cell.
     - the equivalence and gate-level simulation items of the metal revision's sign-off run,
       the bad case of ``make metal-synth``
   * - DR-17
     - A grid that left out both spectrum channels would leave the search engine's capture,
       write and bank-mux logic (about 150,000 um2 of cells) about 400 um from the nearest group,
       along a channel closed by macros on both sides.
     - medium
     - Groups stand on every standard-cell region, and every standard cell lies within 200 um
       of a spare of each kind.
     - ``scripts/check_spares.py`` (``spare_distance_um``, ``spare_faults``) in
       ``make check-floorplan`` on the placed design and in the own checks of all three
       databases, refused on ``tests/cases/spares_bad.def`` by ``make check-spares-bad``
   * - DR-18
     - Spare cells, the revision field and the third level were not placed in the
       specification: spares read as cells without function or a padded size, ``ID`` had no
       revision field, and the metal level was tied to no change.
     - medium
     - Spares are a class of their own in the size table and the census. ``ID[7:0]`` is the
       revision of the base layers. The metal revision is the level that proves a metal-only
       change on the later-kit database, and it changes only the revision field.
     - the cell census by class (``reports/census.rpt``), the metal revision's bench, which
       reads ``ID`` as 0x524E4702 (``make metal-bench`` and its sign-off run)
   * - DR-19
     - Letting a lane skip the write of a sum that the slot's next update replaces: with samples
       at edges 0 and 3 in one bin, the first sum reaches the bank only with the second's write
       at edge 10, a run of k such samples delays the first by 3 (k - 1) edges, and a sample at
       edge 7 in the same bin reads the bank at spacing 4 and loses both earlier sums.
     - high
     - Every update is written at read + 3. Only the port-B read is skipped when the kept sum
       is taken.
     - the lane's edge-8 assertion in ``+test=fold`` and ``+test=workload``, and
       ``tests/unit/fold_lane`` (runs of 2 to 6 samples in one bin at spacings 3 and 4, with a
       build that drops one write refused)
   * - DR-20
     - Closing a unit gate as soon as its unit idles: after its sixth search result a channel
       waits for an epoch strobe that its gated west input registers would never capture,
       twiddle writes would never reach the table, and the search's done pulse, set on the edge
       at which busy falls, would stay high, so a re-armed channel would leave the search at
       once with the old lags.
     - high
     - The unit gates keep the enables of release 1.2, and savings come from gates inferred
       inside the units and from the tree.
     - ``+test=handover``, ``+test=tracking`` and ``+test=workload`` on the RTL and both
       netlists, and ``tests/unit/handover`` (a search on an all-zero table, the table written
       while the engine idles, a second search that must give the model's words; a clock unit
       without the twiddle-write term refused)
   * - DR-21
     - Sizing for power with 0.3 ns of setup slack kept on the frozen database: the kit-update
       ECO cost 0.35 ns in release 1.1 and 0.31 ns in 1.2, so the ECO database would land near
       zero, and drive-1 buffers and inverters come back as drive 2 in the ECO, so their saving
       never reaches the database that a tape-out takes.
     - high
     - Sizing is judged on the ECO database at the raised capacitance, which keeps at least
       0.3 ns of setup slack at the slow corner, and by the ECO level's power figure.
     - the recorded sign-off runs of the ECO and metal levels, with slack and power in the
       before-and-after table of ``runs/power.rst``
   * - DR-22
     - Summing the per-instance power table by name: in the flat netlist only registers, macros
       and cells that the flow added keep a unit's name, so the multiplier, adders and muxes,
       4.1 mW of release 1.2, could neither be ranked nor shown to save anything.
     - medium
     - Each numbered cell is assigned to the unit of the registers that its output reaches, by
       a script on the final netlist, and the unassigned share is reported.
     - ``scripts/power_breakdown.py`` (``make power-breakdown``), whose units add up to the
       sign-off total, refused on a cell in a loop, a cell that drives nothing and a table
       without a column (``make power-breakdown-bad``)
   * - DR-23
     - Port budgets taken as shares of the period at 130 MHz. The demodulator's output delay and
       the wire across the die do not shrink, so the west inputs would have had 4.61 ns inside
       the block where 3.4 ns is all that the outside leaves, the result stream 0.42 ns more and
       AXI 0.81 ns more.
     - high
     - The fast grade keeps the base grade's budgets in nanoseconds: 3.4 ns west, 4.3 ns for
       ``res_*`` and ``axi_phase``, 8.5 ns for AXI and 2.1 ns for the test ports in the
       functional mode, 10 ns in shift.
     - the fast level's sign-off run (``sdc`` and ``slack`` in both modes at every corner),
       with the port classes of ``runs/fast.rst``
   * - DR-24
     - Floorplan and clock settings shared between the grades. A register file moved for the
       fast grade's NCO paths would have moved the frozen DEF, stopped the ECO and the metal
       revision on their recorded start hashes and broken the base views.
     - high
     - Every setting that the fast grade changes lives in ``flow/valbonne_rng_fast/settings``,
       which each stage reads after the base settings of the same stage. The base settings are
       unchanged.
     - ``make final`` on the refactored flow giving the recorded frozen DEF hash, and the
       release run rebuilding the three base DEFs with their recorded hashes
   * - DR-25
     - An ``ID`` set by the design file. The metal patch replaced the exact ``BLOCK_ID`` line and
       would no longer apply, the locked bench would fail on the fast level by design, and a copy
       of the base design file would run the workload at 8.51 ns.
     - high
     - ``ID`` is built from the ``RNG_GRADE`` and ``RNG_MASK_REVISION`` defines, whose defaults
       give 0x524E4701. The metal patch sets the mask revision at the define's default line, and
       the fast design file sets ``RNG_GRADE=1`` and ``clk`` at 7.69 ns. Each level runs its own
       bench, and the fast copy differs from the locked bench only in the expected ``ID``.
     - ``make fast-bench`` (in CI: the locked bench on the fast RTL fails at both ``ID`` reads
       and nowhere else), the base and metal netlists byte-identical to release 1.3's, and the
       metal level signed off in the release run
   * - DR-26
     - The power goal held on sign-off's figure alone, which prices the SRAMs as if their
       enables were independent. At 130 MHz the counted figure could reach 49 mW and still pass
       sign-off by 12 mW, while the integration notes tell the chip to budget the counted figure.
     - medium
     - ``make macro-energy LEVEL=...`` holds each level's total with the SRAMs counted by access
       to its own limit (44.0 mW base, 48.5 mW fast), and fails above it.
     - ``make macro-energy`` in each level's sign-off sequence, and its above-limit case in
       ``make macro-energy-bad`` (CI)
   * - DR-27
     - A kept power grid with moved macros. Each SRAM's Metal5 grid is built over its Metal4
       supply pins, so a moved fold bank would be left unconnected or its straps would move.
     - medium
     - The fast grade keeps the TopMetal1 straps and the core's Metal5 pattern, the SRAM grids
       follow the macros, and IR drop is signed off again.
     - the fast level's sign-off ``macros``, ``grid`` and ``ir`` checks, and
       ``scripts/compare_outline.py`` (own check ``outline``), which holds the outline, pins and
       TopMetal1 straps to the base frozen DEF and refuses ``tests/cases/outline_bad.def``
   * - DR-28
     - New flops on the kept leaves. Every leaf already drives the Liberty's fanout limit of 8, and
       a latch bank behind a new gate on a leaf would arrive about 0.26 to 0.33 ns later than its
       leaf, beyond the 0.6 ns skew to the SRAM clock pins.
     - high
     - The ECO adds its own buf_4 leaves of at most 4 registers, with slgcp gates for the read
       latch and write register, on tree nets above the leaves. Each branch takes the nearest net
       that, measured on placement wires, lands its registers nearest the present registers'
       median. No present leaf takes a load. The tag latches use enable flops on leaves of the
       channel clocks, where no gate could be matched.
     - own check ``clock`` (insertion and skew over every sink) on the level, sign-off's fanout,
       slew and ``frozen`` (``clock_tree``) checks, and the clock lines of
       ``runs/feco_changes.txt``
   * - DR-29
     - One ``TIMEH`` latch for the read snapshot and the write staging. A ``TIMEL`` read between
       the ``TIMEH`` and ``TIMEL`` writes of a load would reload it, and T would be loaded wrong
       with every response OKAY.
     - high
     - A read latch loaded by ``TIMEL`` reads and returned by ``TIMEH`` reads, and a separate write
       register set by ``TIMEH`` writes and used by ``TIMEL`` writes. Requests on one resource
       states the outcome of a read and a write taken together.
     - the level's tracking run (a ``TIMEL`` read between the two writes of a load, and each read
       and write pair taken at one edge), and its bad case with the read latch loaded a cycle late
   * - DR-30
     - The vector script cannot know the cycle of a strobe, which the search time, polls and AXI
       back-pressure decide, and no command placed a transfer at a given cycle.
     - high
     - The level's bench counts core edges from the reset release itself, moves the count at each
       load's taking edge, and checks each record's tag against it. A bench command starts a
       transfer at a given cycle of a played block.
     - the level's tracking run, with loads below the carries into T[16], T[32] and T[48], a
       ``TIMEL`` read at T[31:0] = 0xFFFFFFFF and strobes at and before a loading edge
   * - DR-31
     - "The strobe's cycle" and "the epoch sample" named two cycles, since most tracking strobes
       come without a sample on some channel.
     - medium
     - The tag is T of the strobe's cycle, when words 3 and 4 are latched. Each channel has its
       own tag latch, so no assertion on the spacing of the two channels' records is needed.
     - the level's bench, which checks every record's tag, on strobes with and without samples
   * - DR-32
     - The locked bench probes 0x0034, 0x0038 and 0x0040 as unmapped. Registers there would make
       the locked bench fail at more than the ``ID`` reads and the tag bits.
     - medium
     - ``TIMEL`` at 0x0044 and ``TIMEH`` at 0x0048. The three probed addresses stay unmapped.
     - ``make feco-bench``: the locked bench on the level's RTL fails at the ``ID`` reads and the
       tag bits of record words 0 to 2 and nowhere else, within its first 20 failures

The plan's power recovery of release 1.3 was reviewed the same way before any change, with the
landed design to read as well. DR-19 to DR-22 are its findings. The faster speed grade of
release 1.4 was reviewed in the same way, and DR-23 to DR-27 are its findings. DR-28 to DR-32
are the findings on the time tags of release 1.5. That review also
corrected the SRAMs' address and data setup, which is negative at the slow corner, so that hold
governs those pins and only MEN, WEN and REN have positive setup.

The review of the spare cells also corrected three smaller points: a group's ties serve at most
8 pins each, as every tie of the block does; each group holds two spare antenna diodes, because
a metal revision cannot add one; and the pitch is set by the distance rule, with 2% of the
placed cells only an expectation.
