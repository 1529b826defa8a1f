Specification
=============

Valbonne-RNG is the ranging block of a dual-channel TT&C ground-station baseband chip, one
instance per die. It takes 10-bit samples of two demodulated CCSDS PN ranging signals, folds
each channel's samples modulo the six component lengths of the ranging code, finds the phase
of each component with a shared 1,024-point FFT correlator, and then tracks the composite code
with early, prompt and late correlators and a second-order loop that steers the channel's
chip-phase NCO. Results leave on a 64-bit valid/ready stream, and control is AXI4-Lite on a
clock of half the core rate. The block is hardened flat as the level ``valbonne_rng``, which is
also the top module, on IHP SG13G2 with nine kit SRAMs.

The ports, registers and result words are specified in :doc:`interface`. The findings of the
design review and the tests that cover them are listed in :doc:`design_review`.

Targets
-------

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - Quantity
     - Limit
   * - Core clock ``clk``
     - 117.5 MHz (8.51 ns), setup uncertainty 0.26 ns, hold uncertainty 50 ps
   * - AXI clock ``axi_clk``
     - 58.75 MHz, divided from ``clk`` inside the block, synchronous to it
   * - Scan shift clock
     - 25 MHz (40 ns)
   * - Corners
     - setup at the slow corner (1.08 V, 125 C) with 5% OCV, hold at the slow and fast corners
   * - Throughput
     - one sample every three core cycles on each channel, both channels at once
   * - Search time
     - at most 16,000 core cycles for one component search, with the result stream ready
   * - Chip rate
     - up to 3 Mchip/s
   * - Clock tree
     - insertion delay at most 2.7 ns, skew at most 0.6 ns
   * - Outline
     - rectangle 1.6 times as wide as tall, 52% starting utilization
   * - Routing layers
     - signals on Metal1 to Metal5, supply grid on Metal5 and TopMetal1, TopMetal2 left to the chip
   * - Static IR drop
     - at most 3% on each rail
   * - Hold buffers
     - under 8% of the cell area
   * - Power
     - at most 44.0 mW on the bench workload (see Power)

Speed grades
~~~~~~~~~~~~

The block comes in two speed grades, built from the same RTL. The base grade runs at 117.5 MHz
and is hardened four times: the frozen level on the installed kit, the kit-update ECO, the metal
revision of that ECO, and the functional ECO ``valbonne_rng_feco``, which adds time tags to the
metal revision (Time tags). The fast grade, the level ``valbonne_rng_fast``, runs at 130 MHz and
is a new mask set, built from the RTL on the later kit release, so that no ECO follows it. Every
target above holds for both grades, except the clocks and the power limit below.

.. list-table::
   :header-rows: 1
   :widths: 28 36 36

   * - Quantity
     - Base grade
     - Fast grade
   * - ``clk``, functional mode
     - 117.5 MHz (8.51 ns)
     - 130.0 MHz (7.69 ns)
   * - ``axi_clk``
     - 58.75 MHz (17.02 ns)
     - 65.0 MHz (15.38 ns)
   * - Power on the bench workload
     - at most 44.0 mW
     - at most 48.5 mW, the base limit scaled by the clock and rounded down
   * - ``ID`` reset value
     - 0x524E4701, 0x524E4702 in the metal revision, 0x524E4703 in the functional ECO
     - 0x524E4711

The uncertainty, the scan shift clock (40 ns), the clock-tree limits and the port budgets stay
as they are in nanoseconds, because the reference's jitter, the distance from the clock pin, the
demodulator's output delay and the wire across the die do not change with the period. The fast
grade keeps the base grade's outline, pins, pin layers and order, and TopMetal1 straps, so that
the chip can take either grade into the same floorplan. At 130 MHz a search of 12,417 cycles
takes 95.5 us and the 16,000-cycle limit 123 us.

Function
--------

Each channel has its own NCO, bin mapper, two fold update lanes, tracker and code loop. The
NCO keeps the chip phase of the channel's local code. For every valid sample it maps the sample
to one 1/8-chip bin of each of the six components and adds the sample to those six bins in the
channel's two fold banks. After a programmed number of samples the channel is queued for
search. The search engine, shared by both channels, reads one component's fold at a time,
correlates it with that component's code and writes the lag of the peak to the result stream.
When all six components of a channel are searched, the six lags are applied to the running NCO
at the next epoch strobe, and the channel tracks. From then on the tracker correlates every
sample with the composite code at the NCO phase and half a chip either side, and the code loop
turns the early-minus-late difference into a correction of the NCO step at every epoch. Each
tracking epoch produces a five-word record on the result stream.

.. list-table::
   :header-rows: 1
   :widths: 22 8 70

   * - Module
     - Count
     - Function
   * - ``rng_nco``
     - 2
     - chip-phase NCO, six modular chip counters, bin mapper
   * - ``rng_fold``
     - 2
     - fold control (clear, window, hand-over to search), two lanes, two fold banks
   * - ``rng_fold_lane``
     - 4
     - update pipeline of one fold bank, with forwarding
   * - ``rng_tracker``
     - 2
     - early, prompt and late correlators on the composite code
   * - ``rng_code_loop``
     - 2
     - amplitude average, discriminator (serial divider) and second-order loop filter
   * - ``rng_search``
     - 1
     - search sequencer: scan, load, transforms, split and multiply, peak
   * - ``rng_butterfly``
     - 1
     - radix-2 butterfly with complex multiply and rounding
   * - ``rng_twiddle``
     - 1
     - quarter-wave twiddle table and its symmetry
   * - ``rng_regs``
     - 1
     - register file, core domain, and the time count on the level that has it
   * - ``rng_axi``
     - 1
     - AXI4-Lite slave, ``axi_clk`` domain
   * - ``rng_results``
     - 1
     - result arbiter and 32-word FIFO
   * - ``rng_clocks``
     - 1
     - AXI clock divider, unit clock gates, reset synchronizers

Every cell that is not plain logic sits in a wrapper: ``rng_sram_fold``,
``rng_sram_spectrum``, ``rng_sram_twiddle``, ``rng_clock_gate`` (sg13g2_slgcp_1) and
``rng_sync`` (two flops). The SRAM wrappers tie the ``*_DLY`` inputs to 1, hold the BIST
inputs inactive and set every byte mask. The package ``rng_pkg`` holds ``FFT_WIDTH`` (18,
legal 16 to 20), the component table, the discriminator gains and the register and record
constants.

Ranging code
------------

Components
~~~~~~~~~~

The ranging code is built from the six component sequences of the CCSDS Recommended Standard
for Pseudo-Noise (PN) Ranging Systems, section 3.2. The standard lists each component in +1/-1
form with chip 0 first and forms the code by weighted voting,

    T4B chip = sign(4 C1 + C2 - C3 - C4 + C5 - C6),

    T2B chip = sign(2 C1 + C2 - C3 - C4 + C5 - C6).

The sum is always odd, so the sign is never zero. The code period is 2 x 7 x 11 x 15 x 19 x 23
= 1,009,470 chips.

Component k of the block (k = 0 to 5, for 2, 7, 11, 15, 19 and 23 chips) is the standard's
component C(k+1) multiplied by its sign in the voting rule. With this polarity every component
enters the composite code with a plus sign, T4B is sign(4 c0 + c1 + c2 + c3 + c4 + c5), and the
search finds each component as it appears in the received code, with a positive peak. In
``COMPONENT_CODE[k]`` bit i is chip i of component k, and a 1 stands for +1.

.. list-table::
   :header-rows: 1
   :widths: 5 8 8 22 36 21

   * - k
     - Chips
     - Bins N
     - Standard component, sign
     - Chips of component k, chip 0 first
     - ``COMPONENT_CODE[k]``
   * - 0
     - 2
     - 16
     - C1, +
     - ``+-``
     - 23'h000001
   * - 1
     - 7
     - 56
     - C2, +
     - ``+++--+-``
     - 23'h000027
   * - 2
     - 11
     - 88
     - C3, -
     - ``---+++-+--+``
     - 23'h0004B8
   * - 3
     - 15
     - 120
     - C4, -
     - ``----+++-++--+-+``
     - 23'h005370
   * - 4
     - 19
     - 152
     - C5, +
     - ``++++-+-+----++-++--``
     - 23'h01B0AF
   * - 5
     - 23
     - 184
     - C6, -
     - ``-----+-+--++--++-+-++++``
     - 23'h7ACCA0

Correlation properties
~~~~~~~~~~~~~~~~~~~~~~

Over one period, every combination of component phases occurs exactly once, because the
lengths are coprime. The correlation of the composite code with each component therefore
depends only on the voting rule.

.. list-table::
   :header-rows: 1

   * - Code
     - with c0
     - with c1
     - with c2
     - with c3
     - with c4
     - with c5
     - one chip off, R1
   * - T4B
     - 0.9387
     - 0.0613
     - 0.0613
     - 0.0613
     - 0.0613
     - 0.0613
     - -0.8831
   * - T2B
     - 0.6274
     - 0.2447
     - 0.2481
     - 0.2490
     - 0.2492
     - 0.2496
     - -0.4218

The component correlations agree with the tables of the CCSDS Informational Report on
Pseudo-Noise (PN) Ranging Systems, section 2, to four decimals, which checks the sequences and
the signs. R1 is the normalized periodic correlation of the composite code with itself one
chip off. It is far from zero because the alternating 2-chip clock dominates the vote.

With T4B the five long components carry 0.061 of the signal amplitude each, against 0.245 with
T2B, so a T4B fold needs about (0.245 / 0.061)^2 = 16 times as many samples for the same search
margin. T2B is the code for acquisition at low signal-to-noise ratio, and T4B gives the
stronger clock for tracking.

Units and formats
-----------------

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Quantity
     - Format
   * - Sample ``dm_sampleC``
     - 10-bit two's complement
   * - NCO fraction F
     - 32-bit unsigned, units of 2^-32 chip
   * - Chip counters n_k
     - 0 to L_k - 1, one per component
   * - Bin
     - 1/8 chip, bin_k = 8 n_k + F[31:29], 0 to N_k - 1
   * - NCO step, ``NOMINALC``
     - 32-bit unsigned, 2^-32 chip per sample
   * - Rate word ``dm_rateC``
     - 32-bit two's complement, 2^-32 chip per sample
   * - Loop correction and rate term
     - 32-bit two's complement, 2^-32 chip per sample
   * - Fold bin
     - 32-bit two's complement
   * - E, P, L
     - 40-bit two's complement
   * - Amplitude S and its average Sa
     - 41-bit two's complement
   * - Discriminator D
     - 32-bit two's complement, units of 2^-24 chip
   * - Gains K1, K2
     - 16-bit unsigned
   * - Discriminator gain G
     - 16-bit unsigned, Q0.16
   * - Twiddle entry
     - {sin[31:16], cos[15:0]}, each signed Q1.15

The core clock gives 117.5 / 3 = 39.17 Msample/s on each channel, so 3 Mchip/s is a step of
0.0766 chip per sample (329,000,000 in 2^-32 chip). The NCO step is limited to just below one
chip per sample.

NCO and fold
------------

Phase update
~~~~~~~~~~~~

A valid sample s is one for which ``dm_validC`` is high in the cycle in which the west input
registers capture it, while the channel's enable in ``CTRL`` is set. A channel with its enable
clear treats every sample as not valid, and its NCO holds. For every valid sample the NCO
computes

    step_s = NOMINALC + rate_s + corr_s,

with ``NOMINALC`` unsigned, the rate word and the loop correction corr_s signed, in at least
34 bits, and clamps the sum to the range 0 to 2^32 - 1. A clamp sets the sticky flag
``CLAMPC``. The correction is 0 until tracking starts. The bins of the sample come from the
phase before its step, bin_k = 8 n_k + F[31:29]. The NCO then adds the step to F modulo 2^32,
and a carry out of F advances all six counters by one, modulo their lengths.

The NCO advances for every valid sample, including one that the fold drops, so that a dropped
sample cannot slip the code phase.

Dropped samples
~~~~~~~~~~~~~~~

A valid sample captured fewer than three cycles after the previous accepted valid sample of its
channel is dropped. A dropped sample advances the NCO, is neither folded nor correlated,
increments ``OVERRUNC`` (saturating at 2^32 - 1) and sets the sticky flag ``OVERRUNC``. The
rule holds in every channel state. Samples at edges 0, 3, 5 and 9, for example, are accepted,
accepted, dropped and accepted, and the sample at edge 9 is folded at the phase after three
steps.

Fold update pipeline
~~~~~~~~~~~~~~~~~~~~

Each fold lane serves the three components of its bank in rotation, one update per cycle, which
sets the throughput of one sample per three cycles. Edges count from the edge that captures the
sample in the west input register.

.. list-table::
   :header-rows: 1

   * - Edge
     - Step
   * - 0
     - sample, valid, rate and epoch captured
   * - 1
     - step added, six bins and bank addresses computed
   * - 2, 3, 4
     - read addresses of slots 0, 1 and 2 presented to port B
   * - read + 1
     - read data captured beside the DOUT pins
   * - read + 2
     - forwarding mux and 32-bit add into the sum register
   * - read + 3
     - sum written through port A

Slot 2 writes at edge 7, and every update lands by edge 8. When samples come every third
cycle, a slot reads an address at the same edge at which its previous update writes it, and the
two-port SRAM then gives no defined data. Each lane therefore keeps every slot's last address
and sum, and adds to the kept sum only when the read address equals the kept address and the
slot's previous update came exactly three edges earlier. In every other case the SRAM data are
current, so a kept sum can never outlive a clear.

When the kept sum is taken, the lane does not enable the port-B read, whose data would not be
used. The update is still written at read + 3. A write left out because the slot's next update
replaces the sum would move the landing of a sample by three edges for every following sample in
the same bin, past edge 8, and a sample at edge 7 in the same bin would then read a stale word.
The lane holds its pipeline registers while no update is in flight.

Fold window
~~~~~~~~~~~

An accepted ARM of a channel latches ``WINDOW``, clears the channel's sticky record flags and
loop state, and clears every used address of its two banks (bank 0 addresses 0 to 319, bank 1
addresses 0 to 295) through port A, one address per cycle in both banks together, which takes
320 cycles. The channel then waits for an epoch strobe. A strobe captured while the channel
still clears does not open the window. The window's first sample is the valid sample captured
with the strobe, or the first valid sample after it. The window holds ``WINDOW`` valid samples,
accepted and dropped alike, and every accepted sample adds its value to its bin of all six
components. After the last sample the channel waits until every update has landed, at edge 8
after that sample, and is then queued for search.

``WINDOW`` is at most 2^22 samples, so a bin holds at most 2^22 x 512 = 2^31 in magnitude, even
when every sample lands in one bin. The sums wrap at 32 bits, and within this limit they never
need to.

Search engine
-------------

Order
~~~~~

A queued channel is searched when the engine is idle. When both channels are queued, the one
queued first is searched first. When they are queued less than three cycles apart, the order is
free, because the idle engine samples the queue two cycles after a channel joins it. A channel's six searches run back
to back in the order k = 5, 4, 3, 2, 1, 0 (23, 19, 15, 11, 7 and 2 chips), and each emits one
result word. A result word waits for room in the result FIFO, and the engine stalls meanwhile.

Arithmetic
~~~~~~~~~~

W is ``FFT_WIDTH``. Every value is two's complement, and rnd(x, s) = floor((x + 2^(s-1)) / 2^s)
rounds half up with an arithmetic shift. One search of component k, with N = 8 L_k fold words
f[0..N-1], runs these passes.

1. Scan. M is the OR over n of f[n] XOR (f[n] >>> 31), the ones'-complement magnitudes. b is
   the bit length of M (0 when M = 0) and the shift is s = b - (W - 2), which may be negative.
   The scaled fold is f'[n] = f[n] >>> s for s >= 0 and f[n] << -s otherwise, and lies in
   -2^(W-2) to 2^(W-2) - 1.
2. Load. Point n is z[n] = f'[n] + j c[n] for n < N and z[n] = j c[n] for N <= n < 1024. The
   code c[n] is +A when chip ((n mod N) div 8) of component k is 1 and -A otherwise, with
   A = 2^(W-2) - 1. Point n is stored at position bitrev10(n) of buffer A.
3. Forward transform. Ten radix-2 decimation-in-time stages, t = 0 to 9, pair positions i and
   i + 2^t with bit t of i clear. The twiddle index is e = (i mod 2^t) 2^(9-t) and
   w = cos(2 pi e / 1024) - j sin(2 pi e / 1024). The butterfly computes
   u_r = rnd(b_r w_r - b_i w_i, 15) and u_i = rnd(b_r w_i + b_i w_r, 15) with the 16-bit table
   values, then x0 = rnd(a + u, 1) and x1 = rnd(a - u, 1) in each part. The stages run in pairs,
   as the transform schedule below gives. Z[k] ends at position k.
4. Split and multiply. For k = 0 to 512 with k' = (1024 - k) mod 1024,
   F_r = rnd(Z_r[k] + Z_r[k'], 1), F_i = rnd(Z_i[k] - Z_i[k'], 1),
   C_r = rnd(Z_i[k] + Z_i[k'], 1), C_i = rnd(Z_r[k'] - Z_r[k], 1),
   R_r = rnd(F_r C_r + F_i C_i, W - 3) and R_i = rnd(F_r C_i - F_i C_r, W - 3).
   R[k] is written at position bitrev10(k), and for k other than 0 and 512 its conjugate
   (R_r, -R_i) at position bitrev10(k').
5. Inverse transform. The same ten stages on R with conjugate twiddles (w = cos + j sin) and no
   halving, x0 = a + u and x1 = a - u in W bits. r[tau] ends at position tau.
6. Peak. The largest real part of r[tau] over tau = 0 to N - 1, signed, with ties to the
   lowest tau. The result is the lag tau, the peak value Re r[tau] and the shift s.

The hardware multiplier is W by W bits with the twiddle placed as w << (W - 16) and the product
rounded by W - 1 bits, which gives the same numbers as rnd(., 15) on the 16-bit twiddle. In the
split-and-multiply pass the same multiplier rounds by W - 3 bits, as step 4 states.

A point of position p lies in spectrum bank parity(p) (the XOR of its ten bits) at word
p[9:1]. The two inputs of a butterfly differ in one position bit and so lie in different banks.

Transform schedule
~~~~~~~~~~~~~~~~~~

Each transform runs as five passes. Pass q takes stages s = 2q and s + 1 on groups of four
positions i, i + 2^s, i + 2^(s+1) and i + 2^s + 2^(s+1), with bits s and s + 1 of i clear. A
group occupies four cycles of the butterfly. In slots 0 and 1 the pairs (i, i + 2^s) and
(i + 2^(s+1), i + 2^(s+1) + 2^s) are read and run through stage s, and their four results are
held in registers. In slots 2 and 3 of the next group, stage s + 1 runs on (i, i + 2^(s+1)) and
(i + 2^s, i + 2^s + 2^(s+1)) from the held results, and only these results are written. Every
butterfly keeps the arithmetic above, so the spectra equal those of ten single-stage passes by
the bit.

Pass q reads buffer A when q is even and buffer B when q is odd, and writes the other. The
forward transform therefore ends in buffer B, the split-and-multiply pass reads B and writes A,
the inverse transform ends in B, and the peak reads B.

Group g (0 to 255) of pass q has i = ((g mod 2^(8-s)) << (s + 2)) + (g >> (8 - s)). The high
bits of g give i mod 2^s, so the twiddle indices of the group, e1 = (i mod 2^s) 2^(9-s) for
stage s and e2 = (i mod 2^s) 2^(8-s) and e2 + 256 for stage s + 1, change only every 2^(8-s)
groups. Each of the three is read once when it changes and held, which makes 3 x 4^q reads in
pass q and 1,023 in a transform.

.. list-table:: Accesses of one search of a component with N bins
   :header-rows: 1

   * - Pass
     - Buffer A, each bank
     - Buffer B, each bank
     - Twiddle table
   * - load
     - 512 writes
     - none
     - none
   * - forward transform
     - 1,536 reads, 1,024 writes
     - 1,024 reads, 1,536 writes
     - 1,023 reads
   * - split and multiply
     - 512 writes
     - 513 reads
     - none
   * - inverse transform
     - 1,536 reads, 1,024 writes
     - 1,024 reads, 1,536 writes
     - 1,023 reads
   * - peak
     - none
     - N / 2 reads
     - none

The split-and-multiply pass reads the 513 pairs of k and 1024 - k, so points 0 and 512, each its
own mirror, are read twice. A search makes 23,554 + N accesses of the spectrum banks, against
44,034 + N with ten single-stage passes, which read both banks of one buffer and wrote both of
the other in every cycle, and 2,046 twiddle reads against 10,240. A macro is enabled only in a
cycle whose read or write is used, and its WEN and REN pins are low in every other cycle.

Twiddle table
~~~~~~~~~~~~~

The table holds 256 entries {sin, cos} for the angles 2 pi i / 1024, i = 0 to 255, written over
AXI as round(32767 sin) and round(32767 cos). For e < 256 the forward twiddle is
w_r = cos[e], w_i = -sin[e]. For 256 <= e < 512, with e' = e - 256, cos(theta) = -sin(theta')
and sin(theta) = cos(theta'), so w_r = -sin[e'] and w_i = -cos[e']. The inverse negates w_i.
Table values lie in -32767 to 32767, so no negation can overflow 16 bits.

Scaling
~~~~~~~

The forward transform halves at every stage, so Z = DFT(z) / 1024 and no forward stage can
overflow. Since f' and c are real, the split gives F = DFT(f') / 1024 and C = DFT(c) / 1024
exactly up to rounding, and R = conj(F) C / 2^(W-3). The unscaled inverse then gives

    r[tau] = sum over n of f'[n] c[n + tau] / (1024 x 2^(W-3)).

Since n + tau is at most 2N - 2, which is 366 for N = 184, r equals the periodic correlation of the fold with the
component for every lag from 0 to N - 1. If the fold is f[n] = c[n + d], that is, the received
component leads the NCO by d bins, the peak is at tau = d.

For a fold at full scale that matches the code, f' = +-2^(W-2) and the peak is about
N 2^(2W-4) / 2^(W+7) = N 2^(W-11), which is 2,048 for the 2-chip component and 23,552 for the
23-chip component at W = 18, and a quarter of that at W = 16. One bin off the peak the
correlation falls by 2 t_k / N, where t_k is the number of chip changes in one period (2 for
the clock, 4 for the 7-chip component), so the 2-chip peak of 512 at W = 16 stands against 384.
Halving in the inverse stages as well would divide r by a further 1,024 and leave the 2-chip
peak at 2 LSB at W = 18.

Overflow bound of the inverse
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Every value inside the inverse transform is a partial sum of the R[k], each turned by twiddles
of magnitude below 1, plus the rounding of the u products. A u product is rounded by at most
2^(-1/2) LSB in magnitude, and each stage doubles the error that it receives. After all ten
stages every value x, and so each of its parts, therefore satisfies::

    |x| <= sum |R[k]| + 2^(-1/2) (2^10 - 1) = sum |R[k]| + 723

With ``||F||`` and ``||C||`` the norms of the spectra over all 1,024 lines, the
Cauchy-Schwarz inequality gives::

    sum |R[k]| <= ||F|| ||C|| / 2^(W-3) + 1024 x 2^(-1/2)

The last term is the rounding of R. For exact transforms, Parseval's theorem gives
``||F|| = (sum f'^2 / 1024)^(1/2) <= N^(1/2) 2^(W-7)`` and ``||C|| = A < 2^(W-2)``, whatever
the fold and the code. The computed spectra lie within a norm e of these. Every forward stage
adds at most 1.06 LSB to each point (half a u rounding and one halving rounding), 34 in norm,
and every later stage scales a norm by at most 2^(-1/2), so the ten stages add at most 112. The
split adds at most 23 in norm. The table values lie within 1.71 / 32768 of the exact
twiddles, which moves Z by at most 1.6 x 10^-5 of the norm of z. That norm is at most
2^(W-2) (N + 1024)^(1/2), so this term is 9 at W = 16 and 149 at W = 20. The split cannot raise
the norm of an error, and e is 144 at W = 16 and 283 at W = 20.

A single product is bounded in the same way, with ``|F[k]| <= N 2^(W-2) / 1024 + e_1`` and
``|C[k]| <= A + e_1``, where e_1 is the largest error of one line (17 at W = 16, 108 at
W = 20). For the 23-chip component (N = 184, the largest fold) the bounds are these.

.. list-table::
   :header-rows: 1

   * - W
     - Full scale
     - Largest ``|R[k]|``
     - Largest inverse value
     - Share of full scale
   * - 16
     - 32,768
     - 5,929
     - 15,750
     - 0.48
   * - 17
     - 65,536
     - 11,832
     - 29,665
     - 0.45
   * - 18
     - 131,072
     - 23,636
     - 57,498
     - 0.44
   * - 19
     - 262,144
     - 47,245
     - 113,164
     - 0.43
   * - 20
     - 524,288
     - 94,463
     - 224,497
     - 0.43

No inverse stage can overflow at any width from 16 to 20, and the model asserts it. Matched,
reversed, constant and random folds at full scale reach at most 0.30 of full scale in the sum
of ``|R[k]|`` and 0.18 in any inverse value. Rounding by W - 4 would still fit, at 0.92 of full
scale for W = 16, and rounding by W - 5 would not.

Rounding noise
~~~~~~~~~~~~~~

R is rounded to whole LSBs, and the unscaled inverse adds 1,024 such errors into every r[tau],
so r carries about 9 LSB rms of rounding noise wherever the code spectrum is dense, whatever
W is. The product is rounded by W - 3 bits rather than W - 1 to make r four times larger
against this noise. The forward rounding grows with R and adds a few LSB more, so that r
carries about 11 LSB rms at W = 16 and 13 LSB at W = 18. Only the 2-chip component is free of
the rounding of R, because its 16-bin period divides 1,024 and its spectrum has 16 lines. At
W = 16 the 7-chip peak of a matched full-scale fold is 1,764, and the largest other lag 1,553.

An empty fold (shift -(W - 2)) still gives a peak of a few LSB at an arbitrary lag, from the
forward rounding of the code alone.

A window of 3,000 samples of the composite code can leave the 23-chip correlation only 1.7%
higher at the true lag than two bins away. At W = 16 and 17 this peak moves by three and two
bins. At W = 18 it holds, 29 LSB above its neighbour against 50 in exact arithmetic, so
``FFT_WIDTH`` is 18.

Cycle budget
~~~~~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 55 45

   * - Pass
     - Cycles
   * - scan of N <= 184 bins, one fold word per cycle, with pipeline
     - 200
   * - load of 1,024 points into buffer A, one fold word per cycle from port B
     - 610
   * - forward transform, 5 passes of 257 groups of four cycles, with pipeline drain
     - 5,190
   * - split and multiply, two cycles for each pair k, 1024 - k (513 pairs)
     - 1,060
   * - inverse transform
     - 5,190
   * - peak over at most 184 lags, and the result word
     - 210
   * - total
     - 12,460

A search takes 12,460 cycles against the limit of 16,000, a margin of 3,540 cycles (22%). Each
pass issues 257 groups of four cycles, one more than it holds because stage s + 1 of a group
runs in the next group's slots, and drains the pipeline in 10 cycles. A channel's six searches
take 74,760 cycles, 0.64 ms. The bench measures 12,417 cycles for the longest search.

Butterfly pipeline
~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Stage
     - Step
   * - 1
     - read addresses beside the address pins, twiddle read four cycles ahead when its index
       changes
   * - 2
     - SRAM read into the capture registers
   * - 3
     - transport to the butterfly and bank swap
   * - 4
     - complex multiply, partial products and compression
   * - 5
     - carry-propagate adds
   * - 6
     - add, subtract and rounding
   * - 7
     - transport to the write registers beside the DIN pins
   * - 8
     - SRAM write

The split-and-multiply pass uses the butterfly's W by W multiplier. In a transform pass the
results of stage s go from stage 6 into the four hold registers instead of the write registers,
and return to stage 3 as the inputs of stage s + 1. The stage registers of the butterfly load
only while a butterfly is in the stage, so its multiplier and adders see no new operands
between butterflies.

Alignment
---------

The six lags of a channel are applied together, at the first epoch strobe after the channel's
sixth search result has been written into the result FIFO. The sub-chip phase is taken from
the 2-chip lag, phi = tau_0 mod 8, and every component gets the chip correction

    d_k = floor((tau_k - phi + 4) / 8) mod L_k.

At the epoch sample, which is the valid sample captured with the strobe or, if the strobe has
none, the next valid sample, the NCO update becomes

    F' = (F + step_s + (phi << 29)) mod 2^32,  c = (F + step_s + (phi << 29)) >> 32,

    n_k' = (n_k + c + d_k) mod L_k,

with step_s clamped as usual before the phi term is added. The carry c is 0, 1 or 2. The epoch
sample is neither folded nor correlated. The channel then tracks. A strobe captured while the
channel waits for its epoch sample is ignored.

The lags measure the received code against the NCO's own running phase, because every sample
was folded at the NCO's bins. The correction is therefore added to the running NCO. Loading the
lags into the NCO instead would discard its phase, which is never zero by the time the lags
arrive.

Every component takes the sub-chip phase of the 2-chip component, so a lag error of one bin
moves every component by the same bin and cannot split them by a chip. With a true offset of
3.5 chips (28 bins), a 23-chip lag of 27 and a 2-chip lag of 13 give phi = 5, d_5 = 3 and
d_0 = 1, so both components are set to 29 bins, modulo their periods, one bin from the true
28.

Tracker and code loop
---------------------

Correlators
~~~~~~~~~~~

For every accepted valid sample while the channel tracks, with b = F[31:29] and the composite
chip P(n_0, ..., n_5) of the code that ``CTRL`` selects,

* the prompt code is P(n),
* the early code is P(n + 1) if b >= 4, else P(n),
* the late code is P(n - 1) if b < 4, else P(n),

where n + 1 and n - 1 move all six counters together, modulo their lengths. The early and late
codes are therefore the composite chips half a chip ahead of and behind the NCO phase. Each
correlator adds the sample if its code is +1 and subtracts it otherwise, in 40 bits with
wrap-around.

An epoch strobe while the channel tracks ends the epoch. E, P and L of the ended epoch are
latched with the NCO state at the strobe, the accumulators restart with the strobe's own sample
if that is valid and accepted, and a record is formed. The first record after the lags are
applied covers the samples after the applying epoch sample. The longest epoch is 2^30 samples,
27 s at the full sample rate. In it ``|E|``, ``|P|`` and ``|L|`` stay within 512 x 2^30 = 2^39, and only
the sum +2^39, every sample -512 against a -1 chip, would wrap.

Discriminator
~~~~~~~~~~~~~

With rectangular chips the correlation of the composite code at an offset of x chips, for
``|x| <= 1``, is ``(1 - |x|) + |x| R1``, linear between whole chips. If the received code leads the NCO
by epsilon chips, with ``|epsilon| <= 1/2``, and A is the amplitude::

    E = A (1/2 + epsilon + (1/2 - epsilon) R1),
    L = A (1/2 - epsilon + (1/2 + epsilon) R1),
    P = A (1 - |epsilon| (1 - R1)),

so E - L = 2 (1 - R1) A epsilon. The sum E + L = A (1 + R1) is only 0.117 A for T4B, too
small to divide by, and P falls as the error grows. What the prompt loses, half the difference
makes up exactly, because ``|E - L| / 2 = (1 - R1) |A| |epsilon|``, and the amplitude::

    S = sign(P) (|P| + |E - L| / 2)

therefore equals A over the whole +/-1/2 chip. P keeps the sign of A there, because its
factor is at least (1 + R1) / 2, which is 0.058 for T4B. The discriminator divides E - L by an
average of S and by a constant of the code,

    G = round(65536 / (2 (1 - R1))),

.. list-table::
   :header-rows: 1

   * - Code
     - R1
     - 1 / (2 (1 - R1))
     - G
   * - T4B
     - -0.883059
     - 0.265525
     - 17,401 (16'h43F9)
   * - T2B
     - -0.421772
     - 0.351674
     - 23,047 (16'h5A07)

At each epoch the code loop forms S from the ended epoch, updates the amplitude average Sa and
then forms D from the new average::

    S = P + (|E - L| >> 1) if P >= 0, else P - (|E - L| >> 1),

    Sa <- S if Sa = 0, else Sa + ((S - Sa) >>> 2),

    D = 0 and a low-prompt flag, if Sa = 0 or |Sa| < (PTHRESH << 8),

    D = sat32(trunc((E - L) G 2^8 / Sa)) otherwise.

The quotient is truncated toward zero, and sat32 limits D to the 32-bit range. D is in units of
2^-24 chip and is positive when the received code leads the NCO. A low prompt sets the sticky
flag ``LOWPROMPTC``. Because Sa measures the amplitude at any error, ``PTHRESH`` is a floor on
the signal, and a signal above it is tracked at every error within +/-1/2 chip.

Sa is cleared when tracking starts, and an epoch that finds it at 0 loads it with S instead of
averaging. The first record of tracking therefore reads the error already, where an average
rising from 0 would make D four times too large in the first epoch and 16/7 times in the
second. An empty first epoch gives S = 0 and leaves the load to the next one.

.. list-table::
   :header-rows: 1

   * - Quantity
     - Width
     - Bound over an epoch of 2^30 samples
   * - E, P, L
     - 40 bits
     - ``|E|``, ``|P|``, ``|L|`` at most 2^39
   * - E - L
     - 41 bits
     - ``|E - L|`` below 2^40
   * - S, Sa
     - 41 bits
     - ``|S|`` and ``|Sa|`` below 2^40
   * - S - Sa
     - 42 bits
     - below 2^41
   * - ``|E - L| G``
     - 56 bits
     - below 2^56
   * - Quotient
     - 31 bits and sign
     - saturates at 2^31 or more

Nothing wraps. ``|S|`` is at most 2^39 + 2^39 - 1, and each new Sa lies between the old Sa and
S, so Sa stays within the range of S. The divider compares ``|E - L| G 2^8`` with ``|Sa| 2^31``
before it starts and saturates D instead of dividing when the quotient would not fit.

For a constant amplitude the discriminator reads::

    D / 2^24 = epsilon,

over the whole +/-1/2 chip and from the first epoch of tracking, within the rounding of G
(2.7e-5 of epsilon for T4B, 1.3e-5 for T2B) and a few units of 2^-24 chip from truncation. A
step of the error leaves Sa unchanged, and only a change of amplitude settles, by a quarter of
the remaining step at each epoch. In an epoch of finite length the slope of E - L follows the
one-chip correlation of that epoch's chips rather than R1. In noise-free epochs of 20,000
samples at 0.077 chip per sample, D stays within 3% of epsilon plus 0.002 chip for T4B, and
within 7% plus 0.002 chip for T2B, because the chip-transition density of the 1,532 chips that
such an epoch spans departs from its mean by up to 2.5% for T4B and 6.3% for T2B, depending on
where in the code period the epoch starts.

Loop filter
~~~~~~~~~~~

Once D is formed, at each epoch,

    rate <- sat32(rate + ((K2 D) >>> 16)),

    corr <- sat32(((K1 D) >>> 16) + rate),

with K1 and K2 from ``LOOP`` and the new rate. Rate and corr start at 0 when tracking starts, and
an accepted ARM sets both to 0. The new correction is used in the step of every valid sample
captured more than 100 cycles after the strobe's cycle, and the samples before that use the old
one. The code loop starts at the fourth edge after the strobe is captured and shares one 42-bit
adder between its steps. It has D after 55 cycles, 32 of them in the serial divider, and the
new correction after 89, at edge 93, which it holds until edge 101. Epoch strobes must
therefore be more than 100 cycles apart while a channel tracks.

A phase error epsilon gives corr = K1 epsilon 2^8 in units of 2^-32 chip per sample, and over an
epoch of M samples the NCO moves by M K1 epsilon / 2^24 chips. A loop that removes a fraction
alpha of the error per epoch therefore has K1 = alpha 2^24 / M, for example K1 = 210 for
alpha = 1/4 and M = 20,000, with K2 about a tenth of K1.

Records
~~~~~~~

Each tracking epoch forms one record of five words with E, P, L, the counters and the fraction
at the epoch sample (the phase before its step), D, a sequence number and flags, and on the
level with time tags the time of its strobe. The flags
carry the low-prompt result of this epoch and the channel's own clamp and overrun sticky bits,
which an accepted ARM clears and which hold every event up to the sample before the strobe. The sequence number
counts the records formed since tracking started, modulo 256, from 0, dropped records
included. The word formats are given in :doc:`interface`.

Result stream
-------------

Search result words and epoch records share a FIFO of 32 words of 64 bits on ``res_data``,
``res_valid`` and ``res_ready``. A search result waits for a free word. An epoch record enters
the FIFO only whole. When it is offered and fewer than five words are free, beyond any reserved
for a record already granted, it is dropped, ``RECLOST`` counts it and the sticky flag
``RECLOST`` is set. When both channels offer a record in the same cycle, channel 0's is taken
first.

Time tags
---------

The level ``valbonne_rng_feco`` marks every epoch record with the time of its strobe, counted in
core clock edges, so that a range measurement can be referred to station time. Software reads and
loads the count through ``TIMEL`` and ``TIMEH`` (:doc:`interface`, Time registers).

Time count
~~~~~~~~~~

T is a 48-bit count of the rising edges of ``clk``. The core reset clears it and holds it at 0.
In functional mode the core reset ends six edges after ``rst_n`` rises. Counting the rising edges
of ``clk`` from e1, the first at which ``rst_n`` is high, T is 0 in the cycle begun by e6 and
k - 6 in the cycle begun by ek, for every k of 6 or more. T wraps from 2^48 - 1 to 0 every 27.7
days at 117.5 MHz. No mode of operation, channel state or clock gate stops the count.

The count's flops are scan flops like every other register, so T is undefined after a scan shift
until the next core reset.

Tags
~~~~

Every epoch record carries T of its strobe's cycle, which is the cycle begun by the edge that
captures ``dm_epoch`` high. The counters and the fraction of the record are latched in the same
cycle, and the tag is the same whether or not a valid sample comes with the strobe. Each channel
latches its own tag at each of its strobes. A record that is dropped whole therefore drops its
tag with it, and a record that is sent carries the T of its own strobe, not that of a later one.
The tag fills bits [55:40] of record words 0 to 2 (:doc:`interface`, Epoch record).

Levels
~~~~~~

In this release only ``valbonne_rng_feco`` has time tags. It is the base grade at 117.5 MHz on
the later kit release, made by a functional ECO on the metal revision's routed database. Its new
cells change the base layers, so it is mask revision 3 of the grade. The frozen level, the
kit-update ECO, the metal revision and the 130 MHz grade have no count. On them ``TIMEL`` and
``TIMEH`` are unmapped addresses and the tag bits read 0. The RTL keeps the tags behind the define
``RNG_TIME_TAG``, which only this level sets, so the RTL of every other level is unchanged.

Clocks, resets and modes
------------------------

Clocks
~~~~~~

.. list-table::
   :header-rows: 1

   * - Clock
     - Source
     - Period
     - Mode
   * - ``clk``
     - port ``clk``, south-west corner
     - 8.51 ns
     - func
   * - ``axi_clk``
     - output of the divider's clock gate ``u_clocks.u_axi_gate``
     - 17.02 ns
     - func
   * - ``clk``
     - port ``clk``
     - 40 ns
     - shift

The divider is an ``rng_clock_gate`` whose enable register toggles every core cycle, so
``axi_clk`` rises at every second rising edge of ``clk`` and is high for half a core period. The
output ``axi_phase`` is that enable register, which gives the chip the phase of ``axi_clk`` at
the boundary. ``axi_clk`` rises at the core edge that ends a cycle in which ``axi_phase`` is
high. All paths between ``clk`` and ``axi_clk`` are timed as synchronous, with no exception. The
gate's SCE input is ``test_mode``, so in shift mode every register runs on ``clk``. The unit
clock gates ``u_gate_ch0``, ``u_gate_ch1`` and ``u_gate_search`` have SCE on ``scan_en``, and
their enables keep a unit clocked whenever it holds work: a channel's gate is open while the
channel is enabled, busy or tracking, and the search engine's while a channel is queued, the
engine is busy or a twiddle entry is written, each for 15 cycles after the last of these.

Resets
~~~~~~

``rst_n`` resets the core domain and ``axi_rst_n`` the AXI domain. Both pass through an
``rng_sync`` on ``clk``, and in functional mode both their assertion and their release are
synchronous, because an asynchronous assertion could reach one domain's registers inside the
setup window of the other domain's, which keeps running. With ``test_mode`` high the
synchronizers are bypassed and the resets act directly.

A reset of the core domain alone resets every unit except ``rng_axi`` and the divider. The
synchronized reset reaches ``rng_axi`` first, which drops AWREADY, WREADY and ARREADY at the
next ``axi_clk`` edge and keeps them low until the core domain is released. The core units enter
reset only after an ``axi_clk`` edge has passed with the READY outputs low. A transfer that was
accepted but not yet answered when the core reset begins is answered with SLVERR, with read data
0. Every register returns to its reset value, both channels return to idle with the NCO at
phase 0 and the overrun counters at 0, the search engine stops, the result FIFO empties and
``res_valid`` stays low throughout. ``axi_clk`` and ``axi_phase`` keep running. The SRAMs are
not cleared. The twiddle table keeps its entries, and the fold banks are cleared by the next
ARM.

A reset of the AXI domain alone ends any transfer in progress without a response, and
``rng_regs`` ignores requests from the cycle in which the synchronized AXI reset asserts. A write
that reached ``rng_regs`` before that cycle takes effect although it gets no response. The
reset also holds the divider, so ``axi_clk`` stops and ``axi_phase`` stays low while the AXI
domain is in reset. Folding, searching, tracking and the result stream go on, and the registers,
which are in the core domain, keep their values.

No port accepts a transfer while the logic behind it is in reset.

Modes
~~~~~

.. list-table::
   :header-rows: 1

   * - Mode
     - ``scan_en``
     - ``test_mode``
     - Clocks
   * - func
     - 0
     - 0
     - ``clk`` at 8.51 ns, ``axi_clk`` divided
   * - shift
     - 1
     - 1
     - ``clk`` at 40 ns, every clock gate open, no ``axi_clk``

Scan and clock gating
~~~~~~~~~~~~~~~~~~~~~

Every register except the synchronizers' first stages is a scan flop, in eight chains balanced
within one flop and stitched by placement after the first global placement, with a lockup latch
wherever a chain passes between ``clk`` and ``axi_clk`` registers. ``scan_in[i]`` and
``scan_out[i]`` are on the south edge. ``scan_out`` is tied low in the RTL and driven from the
chain ends in the layout, so in functional mode it shows the last register of each chain and is
not checked. Unit clock gates are instantiated through ``rng_clock_gate``, and
register-bank gates are inferred by synthesis.

Memories
--------

.. list-table::
   :header-rows: 1

   * - Instance
     - Macro
     - Count
     - Holds
   * - ``u_chC.u_fold.u_bank0``, ``u_bank1``
     - RM_IHPSG13_2P_512x32_c2_bm_bist
     - 4
     - fold bins, port B reads, port A writes
   * - ``u_search.u_spec_a0``, ``a1``, ``b0``, ``b1``
     - RM_IHPSG13_1P_512x64_c2_bm_bist
     - 4
     - spectrum buffers A and B, banks 0 and 1, one complex point per word
   * - ``u_search.u_twiddle.u_table``
     - RM_IHPSG13_1P_256x32_c2_bm_bist
     - 1
     - twiddle table

.. list-table::
   :header-rows: 1

   * - k
     - Chips
     - Bank
     - Addresses
     - Lane slot
   * - 5
     - 23
     - 0
     - 0 to 183
     - 0
   * - 3
     - 15
     - 0
     - 184 to 303
     - 1
   * - 0
     - 2
     - 0
     - 304 to 319
     - 2
   * - 4
     - 19
     - 1
     - 0 to 151
     - 0
   * - 2
     - 11
     - 1
     - 152 to 239
     - 1
   * - 1
     - 7
     - 1
     - 240 to 295
     - 2

Bin n of component k is at its bank's base address plus n. The 616 bins of a channel fill 320
and 296 words of its two banks.

SRAM read data arrive 6.56 ns (fold), 6.42 ns (spectrum) and 5.13 ns (twiddle) after the clock
at the slow corner. Every SRAM output is therefore captured by a register placed beside its pin,
with no logic before it, and bank selection muxes come after the capture registers. The SRAM
inputs have negative setup times but long hold times (data 1.04 ns slow and 0.41 ns fast,
address 0.92 and 0.38 ns), so the slot, bank and address muxes are placed between the input
registers and the SRAM pins, where their delay counts toward hold, and no register drives an
SRAM pin directly.

Power
-----

The power target is sign-off's figure for the final netlist with extracted parasitics, at the
typical corner (1.20 V, 25 C), in functional mode, over the whole ``+test=workload`` run of the
bench: 181,581 core cycles, in which both channels fold for 6.8%, the search engine is busy for
80.7% with twelve searches, a channel tracks for 50.7% and 2.2% are idle. The limit is 44.0 mW
at every level of the base grade, and 48.5 mW for the fast grade, whose workload runs at 7.69 ns.
Sign-off prices the SRAMs by the duty of each enable pin, which understates them, so the same
limit also holds for the total with the SRAMs counted by access (``make macro-energy``).

Most of the power follows the search engine. The design keeps it low as follows.

* The transforms take two radix-2 stages a pass on four held points (Transform schedule), which
  halves the spectrum banks' accesses, and read each twiddle factor once for every run of groups
  that uses it.
* An SRAM is enabled only in a cycle whose read or write is used, and its WEN and REN pins are low
  in every other cycle. A fold lane does not read a bin whose kept sum it takes.
  In the transform passes the write registers hold between writes, so a spectrum bank that is
  not enabled keeps its address pins still unless the engine writes in that cycle.
* Registers that hold work only now and then load under an enable, so that synthesis puts them
  behind a register-bank gate: the SRAM capture registers, the fold lanes' pipelines and the
  butterfly's stage registers, whose operands stay still between butterflies.
* The unit gates keep their enables (Clocks), because the west input registers, the epoch
  strobe, the twiddle writes and the search's done pulse run on the gated clocks.

``runs/power.rst`` gives the figure of each level by unit and kind, and an own count of the SRAMs'
accesses, which sign-off's figure understates.

Physical design
---------------

The figures here are those of the plan. The built floorplan, with its exact positions, is
described in :doc:`implementation`.

Floorplan
~~~~~~~~~

The SRAMs are placed in R0 or MX only, with their pin edges facing logic. Macros block Metal1 to
Metal4, so signals and the clock cross between columns through the south strip, the channels
and the middle.

* A south strip about 40 um tall runs the width of the core. It holds the clock entry at the
  south-west corner, the root buffers, the divider, the reset synchronizers and the clock trunk.
* The west column holds the fold banks. Channel 0's pair sits above the south strip and channel
  1's pair above it. In each pair the lower bank is MX and the upper bank R0, so both pin edges
  face the logic channel between them, which opens west to that channel's pins. A channel holds
  only the west input registers, the bin mapper, the two lanes, their pin registers and hold
  repair. The NCO step logic and the tracker sit at the channel's east mouth in the middle.
* The east column, about 150 um in from the east edge, holds the spectrum buffers as two pairs
  built the same way, buffer A below and buffer B above. The strip east of it holds ``rng_axi``,
  ``rng_regs`` and ``rng_results`` with the east pins.
* The middle, about 750 um wide, holds the search sequencer and the butterfly at the height
  between the two spectrum channels, with the twiddle macro beside the butterfly, and the loops.

Each channel's west pins are placed at the height of that channel's logic channel, and the
result stream, ``axi_phase``, ``axi_rst_n`` and AXI pins on the east edge. ``clk`` enters at the
south-west corner, and ``rst_n``, ``scan_en``, ``test_mode``, ``scan_in`` and ``scan_out`` on
the south edge.

Power grid
~~~~~~~~~~

Cells take Metal1 rails. TopMetal1 straps run north to south over the whole core and Metal5
straps east to west, and over each SRAM the Metal5 straps cross its Metal4 supply pins (VDD!
and VDDARRAY! on VDD, VSS! on VSS). The block's supply pins are its TopMetal1 straps, and
TopMetal2 is left to the chip. The 3% static IR drop is the block's own share, from its
TopMetal1 pins to the cells, because the drop in the chip's grid above adds to it.

Clock structure
~~~~~~~~~~~~~~~

The clock enters at the south-west corner. Root buffers, the divider gate and the unit gates
sit in the south strip, and the trunk runs east along the strip and north through the middle,
with placed strong buffers and double-width, double-spacing wires. The SRAM clock pins are
clocked about 0.1 ns ahead of the registers around them and of the mean of all registers (about
0.2 ns in the fast grade), which widens both the hold margin at the SRAM inputs and the
read-capture margin while the skew with OCV stays within its limit.

Sizes and margins
-----------------

Outline
~~~~~~~

The core area is the cell area plus the macro area, divided by the starting utilization, with
an aspect ratio of 1.6.

.. list-table::
   :header-rows: 1
   :widths: 30 45 25

   * - Quantity
     - Derivation
     - Value
   * - Macro area
     - 4 x 685.49 x 219.77 + 4 x 784.48 x 191.34 + 416.64 x 118.78 um2
     - 1.2525 mm2
   * - Cell area
     - plan estimate after synthesis
     - 0.58 mm2
   * - Core area
     - (0.58 + 1.2525) / 0.52
     - 3.524 mm2
   * - Core height
     - (3.524 / 1.6)^(1/2)
     - 1,485 um
   * - Core width
     - 1.6 x 1,485
     - 2,375 um

Channel heights
~~~~~~~~~~~~~~~

In the west column the south strip and the four fold banks take 40 + 4 x 219.77 = 919 um of the
1,485 um. With a 10 um halo on the outer edge of every bank, each of the two logic channels is
(1,485 - 40 - 4 x 219.77 - 4 x 10) / 2 = 263 um high between its pin edges, and after a 40 um
keep-out on both pin edges it has 183 um x 685 um = 125,000 um2 free. The review found that the
input registers, bin mapper, lanes, pin registers and hold repair need about 69,000 um2, 55% of
that. The same derivation gives each spectrum channel (1,485 - 40 - 4 x 191.34 - 40) / 2 = 319
um between pin edges and 239 um x 784 um = 188,000 um2 free.

Clock insertion budget
~~~~~~~~~~~~~~~~~~~~~~

The farthest sinks, at the north end of the east strip, are a core width plus a core height from
the clock pin, 2,375 + 1,485 = 3,860 um of wire. Of the 2.7 ns insertion limit, 0.9 ns is
allotted to the gates and the local tree below the trunk, which leaves 1.8 ns for the trunk, or
at most 0.47 ns per mm, the reason for the strong buffers and the double-width wires. Skew is
counted with OCV, as the late arrival at one sink less the early arrival at another, less the
pessimism of their common path. Below the trunk's tap, the last pin that distant sinks share,
about 1.5 ns of tree to the latest register and 1.0 ns to an SRAM cost 0.12 ns of 5% derate. Of
the 0.6 ns skew limit, the register spread takes 0.25 ns and OCV 0.15 ns, which leaves 0.2 ns for
the SRAM lead and for the later capacitance and added leaves of the ECO levels, so the SRAMs run
about 0.1 ns early and no earlier than the earliest registers.

Hold budget
~~~~~~~~~~~

A register beside an SRAM pin launches data 0.33 ns (slow) and 0.15 ns (fast) after its clock,
against hold times of up to 1.04 ns and 0.41 ns and a hold uncertainty of 0.05 ns, a deficit of
up to 0.76 ns (slow) and 0.31 ns (fast) on about 570 pins. Clocking the macros 0.1 ns early
reduces it to 0.66 ns and 0.21 ns, and the selection muxes in every path add their own delay
before the flow repairs the rest. The 8% limit on hold buffers is 46,400 um2 at 0.58 mm2 of
cells, room for 5,100 drive-2 buffers (9.07 um2), or 9 per SRAM pin. The frozen design repairs hold
with the installed kit's delay gates. The later kit release bans them, and its ECO replaces them
with buffers of the allowed sizes within the same 8%.

Read-capture margin
~~~~~~~~~~~~~~~~~~~

Fold read data arrive 6.56 ns after the macro clock. With the macro clocked 0.1 ns ahead of the
capture register and 0.26 ns of setup uncertainty, 8.51 + 0.1 - 0.26 - 6.56 = 1.79 ns remain for
the wire from the DOUT pin and the register's setup time, and 1.93 ns and 3.22 ns for the
spectrum and twiddle macros. At 7.69 ns the fast grade keeps 7.69 + 0.2 - 0.26 - 6.56 = 1.07 ns
for the fold reads. The capture registers are therefore placed beside the pins.

Size
~~~~

.. list-table::
   :header-rows: 1

   * - Part
     - Cells
   * - NCOs, fold control and four lanes
     - 6,000
   * - trackers and loops
     - 4,200
   * - butterfly and multiplier at 18 bits
     - 6,800
   * - search control, twiddle, capture and write registers, peak
     - 4,600
   * - AXI, registers, results
     - 4,000
   * - clocks, resets and other logic
     - 400
   * - synthesized
     - 26,000
   * - ties (about 1,960 constant SRAM pins, up to 8 per tie cell)
     - 250
   * - clock and scan-enable trees at a fanout of 8
     - 700
   * - SRAM input hold repair
     - 1,100
   * - timing and electrical repair
     - 2,950
   * - placed
     - 31,000

``FFT_WIDTH`` moves the size most, through the butterfly's W by W multiplier, and is set within
16 to 20 after the first synthesis to come nearest 31,000 placed cells. The throughput does not
depend on it.

The first synthesis at ``FFT_WIDTH`` 18 gave 29,283 cells, 3,300 more than planned, mostly in the
butterfly and the trackers. A width of 16 or 17 loses a search of the testbench, so 18 stays, and
the plan is corrected to about 29,300 synthesized and 37,000 placed cells. The frozen database
of release 1.2 holds the cells below, counted by ``scripts/cell_census.py`` from the names that
each step of the flow gives its cells (fill cells and the nine SRAMs are not counted). Spare
cells are a class of their own: they serve a later metal-only fix and neither belong to the
function nor count toward its size. Their number follows from the distance rule of the spare
grid (:doc:`implementation`, Spare cells).

.. list-table::
   :header-rows: 1

   * - Class
     - Cells
     - Area (um2)
   * - logic from synthesis
     - 20,557
     - 200,578
   * - flops
     - 6,327
     - 401,935
   * - clock gates
     - 516
     - 15,916
   * - clock tree (trunk, SRAM branches and leaves)
     - 1,265
     - 37,983
   * - scan-enable tree
     - 769
     - 5,639
   * - scan lockup latches
     - 4
     - 116
   * - hold repair
     - 951
     - 11,336
   * - timing repair
     - 4,712
     - 31,416
   * - electrical repair
     - 340
     - 2,704
   * - port buffers
     - 284
     - 4,122
   * - ties
     - 266
     - 1,931
   * - function cells
     - 35,991
     - 713,676
   * - spare cells (76 groups)
     - 1,064
     - 19,029
   * - placed
     - 37,055
     - 732,706

Flops count their scan twins (``sg13g2_sdfrbpq_1``), which are 30% larger than the plain flops
of the synthesized netlist.

Spare cells and metal revisions
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Both databases carry spare cells in their base layers, so that a logic fix after tape-out costs
only metal masks. Every standard cell lies within 200 um (Manhattan) of a spare of each kind,
which keeps a rewired net short enough to need no repeater. Every metal revision, like every
other later mask set of a grade, raises the mask revision in ``ID[3:0]``. The third level, the
metal revision ``valbonne_rng_metal``, is built from the ECO database, which a new tape-out would
use, and changes only that field, to 2, by rewiring spares, ties and existing cells. It adds, removes, moves or resizes no cell and
leaves the clock tree, pins, outline and TopMetal1 as they are.

``ID`` holds the block code 0x524E47 in [31:8], the speed grade in [7:4] and the mask revision
of that grade in [3:0]. The two fields are set by the defines ``RNG_GRADE`` and
``RNG_MASK_REVISION``, given as plain decimal numbers. Their defaults, 0 and 1, give 0x524E4701
for the base layers of the 117.5 MHz grade, so the base levels are built without them. The
130 MHz grade ``valbonne_rng_fast`` sets ``RNG_GRADE`` to 1 and reads 0x524E4711. The functional
ECO ``valbonne_rng_feco`` sets ``RNG_MASK_REVISION`` to 3.

Reference model
---------------

The Python package ``model/valbonne_model`` is the bit-exact reference of the arithmetic above,
at any ``FFT_WIDTH`` from 16 to 20. ``engine.search()`` runs one search, and ``Channel`` models
one channel cycle by cycle from the captured west inputs: the NCO with its clamp, dropped
samples, fold windows, the lag application, the tracker, the code loop and the epoch records.
``ResultFifo`` keeps the FIFO's whole-record drop bookkeeping. The model asserts every width
limit stated here, so an overflow stops it instead of wrapping. Its tests run with::

    python3 -m pytest model/tests
