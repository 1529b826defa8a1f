"""Cycle-level model of one ranging channel: NCO, fold, alignment, tracker and code loop.

The caller advances the model one core cycle at a time with step(), giving what
the west input registers capture in that cycle, and plays the part of the
search engine: when the channel is queued it reads fold_words(), runs search()
and hands the six lags back with apply_lags(). Register values are plain
attributes (enable, code, nominal, window, k1, k2, pthresh) and are read when
they are used.
"""

from collections import namedtuple

import numpy as np

from .codes import COMPONENT_CHIPS, CLOCK_WEIGHT, DISCRIMINATOR_GAIN, LENGTHS, T4B, composite_table
from .records import EpochRecord, epoch_words

IDLE = 0
CLEARING = 1
WAIT_EPOCH = 2
FOLDING = 3
SEARCH = 4
LAGS_PENDING = 5
TRACKING = 6

COMPONENT_BANK = (0, 1, 1, 0, 1, 0)
COMPONENT_BASE = (304, 240, 152, 184, 0, 0)
BANK_USED = (320, 296)
BANK_WORDS = 512

MIN_SPACING = 3
CLEAR_CYCLES = max(BANK_USED)
DRAIN_CYCLES = 8
LOOP_LATENCY = 100
MAX_WINDOW = 1 << 22

FLAG_OVERRUN = 1
FLAG_CLAMP = 2
FLAG_LOWPROMPT = 4

MASK32 = (1 << 32) - 1

Loop = namedtuple("Loop", "average discriminator lowprompt rate correction")


def wrap(value, bits):
    value &= (1 << bits) - 1
    return value - ((value >> (bits - 1)) << bits)


def sat32(value):
    return max(-(1 << 31), min((1 << 31) - 1, value))


def lag_corrections(lags):
    """Sub-chip phase phi and chip corrections d_k from the six lags (bins).

    phi is the 2-chip lag modulo 8, and d_k = floor((tau_k - phi + 4) / 8) mod L_k,
    so that every component takes the 2-chip component's sub-chip phase and a lag
    error of one bin cannot move a counter by a chip.
    """
    phi = lags[0] % 8
    return phi, [((lags[k] - phi + 4) // 8) % LENGTHS[k] for k in range(6)]


def discriminator(early, late, average, gain, pthresh):
    """D in units of 2^-24 chip, and whether the amplitude average was too low."""
    if average == 0 or abs(average) < (pthresh << 8):
        return 0, True
    numerator = (early - late) * gain * 256
    quotient = abs(numerator) // abs(average)
    if (numerator < 0) != (average < 0):
        quotient = -quotient
    return sat32(quotient), False


def amplitude(prompt, early, late):
    """S, the prompt plus half the early-minus-late difference, with the prompt's sign."""
    half = abs(early - late) >> 1
    return prompt - half if prompt < 0 else prompt + half


def loop_update(average, prompt, early, late, rate, code, k1, k2, pthresh):
    """One epoch of the amplitude average, discriminator and second-order loop.

    An average of 0, as at the start of tracking, is loaded with the epoch's S.
    """
    level = amplitude(prompt, early, late)
    average = level if average == 0 else average + ((level - average) >> 2)
    value, low = discriminator(early, late, average, DISCRIMINATOR_GAIN[code], pthresh)
    rate = sat32(rate + ((k2 * value) >> 16))
    correction = sat32(((k1 * value) >> 16) + rate)
    return Loop(average, value, low, rate, correction)


class Channel:
    """One channel. Call step() once per core cycle.

    Outputs for a bench: state, busy, queued, overrun_count, the bank contents
    (banks, fold_words()), records (EpochRecord per tracking epoch, in order),
    and pulses, a dict of lists of the cycles in which clamp, overrun and
    lowprompt pulses were raised.
    """

    def __init__(self, channel=0, clear_cycles=CLEAR_CYCLES, drain_cycles=DRAIN_CYCLES, loop_latency=LOOP_LATENCY):
        self.channel = channel
        self.clear_cycles = clear_cycles
        self.drain_cycles = drain_cycles
        self.loop_latency = loop_latency

        self.enable = False
        self.code = T4B
        self.nominal = 0
        self.window = 1024
        self.k1 = 0
        self.k2 = 0
        self.pthresh = 0

        self.cycle = 0
        self.fraction = 0
        self.counters = [0] * 6
        self.last_accepted = None
        self.overrun_count = 0
        self.state = IDLE
        self.banks = [[0] * BANK_WORDS, [0] * BANK_WORDS]
        self.records = []
        self.pulses = {"clamp": [], "overrun": [], "lowprompt": []}

        self._reset_acquisition()
        self._tables = {}

    # registers and control

    def _reset_acquisition(self):
        self.sticky = 0
        self.clear_end = None
        self.window_length = 0
        self.window_open = False
        self.window_count = 0
        self.queue_cycle = None
        self.lags = None
        self.apply_pending = False
        self.applied = None
        self._reset_tracking()

    def _reset_tracking(self):
        self.early = 0
        self.prompt = 0
        self.late = 0
        self.average = 0
        self.rate = 0
        self.correction = 0
        self.pending_correction = None
        self.sequence = 0

    @property
    def busy(self):
        return self.state in (CLEARING, WAIT_EPOCH, FOLDING, SEARCH, LAGS_PENDING)

    @property
    def queued(self):
        return self.state == SEARCH and self.lags is None

    def arm(self):
        """ARM request reaching the channel before the current cycle; False (SLVERR) if refused.

        The clear runs for clear_cycles cycles from the next step(); an epoch strobe
        before it ends does not start the window. Arming also stops tracking and
        clears the loop state and the record flags.
        """
        if self.busy or not self.enable:
            return False
        assert 1 <= self.window <= MAX_WINDOW
        self._reset_acquisition()
        self.banks = [[0] * BANK_WORDS, [0] * BANK_WORDS]
        self.window_length = self.window
        self.state = CLEARING
        self.clear_end = self.cycle + self.clear_cycles
        return True

    def fold_words(self, k):
        """The N = 8 L_k signed fold words of component k, bin 0 first."""
        bank = self.banks[COMPONENT_BANK[k]]
        base = COMPONENT_BASE[k]
        return bank[base:base + 8 * LENGTHS[k]]

    def apply_lags(self, lags):
        """The six search lags (index k); they are applied at the next epoch strobe."""
        assert self.state == SEARCH and self.lags is None
        self.lags = list(lags)
        self.state = LAGS_PENDING

    # phase and codes

    def bins(self):
        top = self.fraction >> 29
        return [8 * n + top for n in self.counters]

    def table(self):
        if self.code not in self._tables:
            self._tables[self.code] = composite_table(self.code)
        return self._tables[self.code]

    def replica(self, offset):
        """Composite chip at the counters moved by offset chips (all together)."""
        weight = CLOCK_WEIGHT[self.code]
        total = weight * COMPONENT_CHIPS[0][(self.counters[0] + offset) % 2]
        for k in range(1, 6):
            total += COMPONENT_CHIPS[k][(self.counters[k] + offset) % LENGTHS[k]]
        return 1 if total > 0 else -1

    def step_size(self, rate):
        """Clamped NCO step and whether it clamped."""
        raw = self.nominal + wrap(rate, 32) + self.correction
        if raw < 0:
            return 0, True
        if raw > MASK32:
            return MASK32, True
        return raw, False

    # one core cycle

    def step(self, valid=False, sample=0, rate=0, epoch=False):
        cycle = self.cycle
        valid = bool(valid) and self.enable

        if self.pending_correction is not None and cycle >= self.pending_correction[0]:
            self.correction = self.pending_correction[1]
            self.pending_correction = None

        if epoch:
            if self.state == WAIT_EPOCH:
                self.state = FOLDING
                self.window_open = True
                self.window_count = 0
            elif self.state == LAGS_PENDING:
                self.apply_pending = True
            elif self.state == TRACKING:
                self._close_epoch(cycle)

        if valid:
            self._sample(cycle, wrap(sample, 10), rate)

        self.cycle += 1
        if self.state == CLEARING and self.cycle >= self.clear_end:
            self.state = WAIT_EPOCH
        if self.state == FOLDING and self.queue_cycle is not None and self.cycle >= self.queue_cycle:
            self.state = SEARCH

    def _sample(self, cycle, sample, rate):
        accepted = self.last_accepted is None or cycle - self.last_accepted >= MIN_SPACING
        if accepted:
            self.last_accepted = cycle
        else:
            self.overrun_count = min(self.overrun_count + 1, MASK32)
            self.sticky |= FLAG_OVERRUN
            self.pulses["overrun"].append(cycle)

        step, clamped = self.step_size(rate)
        if clamped:
            self.sticky |= FLAG_CLAMP
            self.pulses["clamp"].append(cycle)

        if self.state == FOLDING and self.window_open:
            if accepted:
                self._fold(sample)
            self.window_count += 1
            if self.window_count == self.window_length:
                self.window_open = False
                self.queue_cycle = cycle + self.drain_cycles

        if self.state == TRACKING and accepted:
            self._correlate(sample)

        if self.apply_pending:
            self._advance(step, self._take_lags())
            self.apply_pending = False
            self.state = TRACKING
        else:
            self._advance(step, None)

    def _take_lags(self):
        phi, chips = lag_corrections(self.lags)
        self.applied = (phi, chips)
        self._reset_tracking()
        return phi, chips

    def _advance(self, step, corrections):
        total = self.fraction + step
        chips = [0] * 6
        if corrections is not None:
            phi, chips = corrections
            total += phi << 29
        carry = total >> 32
        self.fraction = total & MASK32
        self.counters = [(self.counters[k] + carry + chips[k]) % LENGTHS[k] for k in range(6)]

    def _fold(self, sample):
        top = self.fraction >> 29
        for k in range(6):
            bank = self.banks[COMPONENT_BANK[k]]
            address = COMPONENT_BASE[k] + 8 * self.counters[k] + top
            bank[address] = wrap(bank[address] + sample, 32)

    def _correlate(self, sample):
        first_half = (self.fraction >> 31) == 0
        prompt = self.replica(0)
        early = prompt if first_half else self.replica(1)
        late = self.replica(-1) if first_half else prompt
        self.early = wrap(self.early + early * sample, 40)
        self.prompt = wrap(self.prompt + prompt * sample, 40)
        self.late = wrap(self.late + late * sample, 40)

    def _close_epoch(self, cycle):
        loop = loop_update(
            self.average, self.prompt, self.early, self.late, self.rate,
            self.code, self.k1, self.k2, self.pthresh,
        )
        if loop.lowprompt:
            self.pulses["lowprompt"].append(cycle)
        flags = (self.sticky & (FLAG_OVERRUN | FLAG_CLAMP)) | (FLAG_LOWPROMPT if loop.lowprompt else 0)
        words = epoch_words(
            self.channel, self.early, self.prompt, self.late, self.counters,
            loop.discriminator, self.sequence, flags, self.fraction,
        )
        self.records.append(EpochRecord(
            cycle, self.channel, self.sequence, self.early, self.prompt, self.late,
            tuple(self.counters), loop.discriminator, flags, self.fraction, words,
        ))
        self.sequence = (self.sequence + 1) & 0xFF
        self.average = loop.average
        self.rate = loop.rate
        self.pending_correction = (cycle + self.loop_latency + 1, loop.correction)
        self.early = 0
        self.prompt = 0
        self.late = 0

    # fast path

    def feed(self, samples, rate=0, spacing=MIN_SPACING):
        """Feed valid samples at a fixed spacing of cycles with no epoch strobe.

        Gives exactly what step() gives for the same cycles. Runs vectorized while
        the channel is idle, waiting for search or tracking, and falls back to
        step() otherwise.
        """
        samples = np.asarray(samples, dtype=np.int64)
        position = 0
        while position < len(samples):
            if not self._can_vectorize(spacing):
                self.step(True, int(samples[position]), rate)
                for _ in range(spacing - 1):
                    self.step()
                position += 1
                continue
            count = len(samples) - position
            if self.pending_correction is not None:
                count = min(count, max(1, -(-(self.pending_correction[0] - self.cycle) // spacing)))
            if self.state == CLEARING:
                count = min(count, max(1, -(-(self.clear_end - self.cycle) // spacing)))
            if self.state == FOLDING:
                count = min(count, self.window_length - self.window_count)
            self._feed_block(samples[position:position + count], rate, spacing)
            position += count

    def _can_vectorize(self, spacing):
        if not self.enable or spacing < MIN_SPACING or self.apply_pending:
            return False
        if self.last_accepted is not None and self.cycle - self.last_accepted < MIN_SPACING:
            return False
        if self.pending_correction is not None and self.cycle >= self.pending_correction[0]:
            return False
        if self.state == CLEARING and self.cycle >= self.clear_end:
            return False
        if self.state == FOLDING:
            return self.window_open
        return self.state in (IDLE, CLEARING, WAIT_EPOCH, SEARCH, LAGS_PENDING, TRACKING)

    def _feed_block(self, samples, rate, spacing):
        count = len(samples)
        step, clamped = self.step_size(rate)
        cycles = self.cycle + spacing * np.arange(count, dtype=np.int64)
        if clamped:
            self.sticky |= FLAG_CLAMP
            self.pulses["clamp"].extend(int(c) for c in cycles)

        if self.state == TRACKING:
            phase = self.fraction + step * np.arange(count + 1, dtype=np.int64)
            carries = phase[:count] >> 32
            first_half = ((phase[:count] >> 31) & 1) == 0
            counters = [(self.counters[k] + carries) % LENGTHS[k] for k in range(6)]
            table = self.table()
            prompt = table[tuple(counters)].astype(np.int64)
            ahead = table[tuple((counters[k] + 1) % LENGTHS[k] for k in range(6))].astype(np.int64)
            behind = table[tuple((counters[k] - 1) % LENGTHS[k] for k in range(6))].astype(np.int64)
            early = np.where(first_half, prompt, ahead)
            late = np.where(first_half, behind, prompt)
            values = ((samples + 512) & 1023) - 512
            self.early = wrap(self.early + int(np.dot(early, values)), 40)
            self.prompt = wrap(self.prompt + int(np.dot(prompt, values)), 40)
            self.late = wrap(self.late + int(np.dot(late, values)), 40)
            total = int(phase[count])
        elif self.state == FOLDING:
            phase = self.fraction + step * np.arange(count + 1, dtype=np.int64)
            top = (phase[:count] >> 29) & 7
            carries = phase[:count] >> 32
            values = ((samples + 512) & 1023) - 512
            for k in range(6):
                bank = self.banks[COMPONENT_BANK[k]]
                bins = 8 * ((self.counters[k] + carries) % LENGTHS[k]) + top
                sums = np.bincount(bins, weights=values, minlength=8 * LENGTHS[k]).astype(np.int64)
                base = COMPONENT_BASE[k]
                for n, value in enumerate(sums):
                    bank[base + n] = wrap(bank[base + n] + int(value), 32)
            self.window_count += count
            if self.window_count == self.window_length:
                self.window_open = False
                self.queue_cycle = int(cycles[-1]) + self.drain_cycles
            total = int(phase[count])
        else:
            total = self.fraction + step * count

        carry = total >> 32
        self.fraction = total & MASK32
        self.counters = [(self.counters[k] + carry) % LENGTHS[k] for k in range(6)]
        self.last_accepted = int(cycles[-1])
        self.cycle = int(cycles[-1]) + spacing
        if self.state == CLEARING and self.cycle >= self.clear_end:
            self.state = WAIT_EPOCH
