import functools

import pytest

from helpers import Link
from valbonne_model.channel import amplitude, discriminator, loop_update
from valbonne_model.codes import DISCRIMINATOR_GAIN, T2B, T4B, one_chip_correlation
from valbonne_model.signal import chips_to_phase

EPOCH = 20000
AMPLITUDE = 200
ERRORS = [0.0, 0.05, -0.05, 0.1, -0.1, 0.25, -0.25, 0.4, -0.4, 0.45, -0.45, 0.49, -0.49]

# Truncating D, rounding E, P and L to whole numbers and halving |E - L| move D by fewer
# than 8 units of 2^-24 chip at this amplitude.
TRUNCATION = 2.0 ** -21

# The one-chip correlation of the 1,540 chips of a 20,000-sample epoch differs from the
# period's R1, for which G is set, and the slope of E - L follows the epoch's own.
EPOCH_SLOPE = {T4B: 0.015, T2B: 0.04}
EPOCH_OFFSET = 0.002


@functools.cache
def r1(code):
    return one_chip_correlation(code)


def gain_rounding(code):
    """Relative error of G = round(65536 / (2 (1 - R1)))."""
    exact = 65536 / (2 * (1 - r1(code)))
    return abs(DISCRIMINATOR_GAIN[code] / exact - 1)


def correlations(error, code, peak=AMPLITUDE * EPOCH):
    """E, P and L of the rectangular-chip correlation, as whole numbers."""
    early = peak * (0.5 + error + (0.5 - error) * r1(code))
    late = peak * (0.5 - error + (0.5 + error) * r1(code))
    prompt = peak * (1 - abs(error) * (1 - r1(code)))
    return round(early), round(prompt), round(late)


def prompt_average_reading(records, code):
    """D of each record under the former rule, E - L divided by the averaged prompt."""
    average = 0
    readings = []
    for record in records:
        average = average + ((record.prompt - average) >> 2)
        value, _ = discriminator(record.early, record.late, average, DISCRIMINATOR_GAIN[code], 0)
        readings.append(value / (1 << 24))
    return readings


def open_loop(code, error, epochs, **options):
    link = Link(code=code, lead_chips=error, start_samples=1000, **options)
    link.start_tracking()
    link.track(epochs, EPOCH)
    assert abs(link.error_chips() - error) < 1e-9
    return link


@pytest.mark.parametrize("code", [T4B, T2B])
@pytest.mark.parametrize("error", ERRORS)
def test_discriminator_reads_the_error(code, error):
    early, prompt, late = correlations(error, code)
    assert abs(amplitude(prompt, early, late) - AMPLITUDE * EPOCH) <= 2
    assert amplitude(-prompt, -early, -late) == -amplitude(prompt, early, late)
    tolerance = abs(error) * gain_rounding(code) + TRUNCATION
    average = 0
    for _ in range(3):
        loop = loop_update(average, prompt, early, late, 0, code, 0, 0, 0)
        assert abs(loop.discriminator / (1 << 24) - error) <= tolerance
        assert not loop.lowprompt
        average = loop.average
    assert abs(average - AMPLITUDE * EPOCH) <= 2


@pytest.mark.parametrize("code", [T4B, T2B])
@pytest.mark.parametrize("error", ERRORS)
def test_open_loop_discriminator(code, error):
    link = open_loop(code, error, 6)
    records = link.channel.records
    assert records[0].flags == 4 and records[0].discriminator == 0
    tolerance = EPOCH_SLOPE[code] * abs(error) + EPOCH_OFFSET
    for record in records[1:]:
        assert abs(record.discriminator / (1 << 24) - error) <= tolerance
        assert not record.flags


def test_first_epoch_loads_the_average():
    link = open_loop(T4B, 0.25, 2)
    first = link.channel.records[1]
    assert link.channel.average == amplitude(first.prompt, first.early, first.late)
    assert abs(first.discriminator / (1 << 24) - 0.25) <= EPOCH_SLOPE[T4B] * 0.25 + EPOCH_OFFSET


def test_error_step_needs_no_settling():
    link = open_loop(T4B, 0.0, 4)
    settled = link.channel.average
    link.received += chips_to_phase(0.4)
    link.track(1, EPOCH)
    link.track(1, EPOCH)
    record = link.channel.records[-1]
    assert abs(record.discriminator / (1 << 24) - 0.4) <= EPOCH_SLOPE[T4B] * 0.4 + EPOCH_OFFSET
    assert abs(link.channel.average - settled) < 0.01 * settled


@pytest.mark.parametrize("code", [T4B, T2B])
def test_low_prompt_still_holds_d_at_zero(code):
    pthresh = (AMPLITUDE * EPOCH // 2) >> 8
    weak = Link(code=code, amplitude=AMPLITUDE // 4, lead_chips=0.25, start_samples=1000)
    weak.start_tracking()
    weak.channel.pthresh = pthresh
    weak.track(4, EPOCH)
    for record in weak.channel.records:
        assert record.discriminator == 0 and record.flags & 4
    assert len(weak.channel.pulses["lowprompt"]) == 4

    strong = Link(code=code, lead_chips=0.49, start_samples=1000)
    strong.start_tracking()
    strong.channel.pthresh = pthresh
    strong.track(4, EPOCH)
    for record in strong.channel.records[1:]:
        assert not record.flags & 4
        assert abs(record.discriminator / (1 << 24) - 0.49) <= EPOCH_SLOPE[code] * 0.49 + EPOCH_OFFSET
        assert abs(record.prompt) < pthresh << 8


def test_prompt_average_over_reads_at_0_4_chip():
    early, prompt, late = correlations(0.4, T4B)
    average = 0
    for _ in range(40):
        average = average + ((prompt - average) >> 2)
    value, _ = discriminator(early, late, average, DISCRIMINATOR_GAIN[T4B], 0)
    assert abs(value / (1 << 24) - 1.62) < 0.005

    link = open_loop(T4B, 0.4, 25)
    records = link.channel.records[1:]
    former = prompt_average_reading(records, T4B)
    assert former[0] > 4 * 1.5
    for reading, record in zip(former[-5:], records[-5:]):
        assert reading > 1.5
        assert abs(record.discriminator / (1 << 24) - 0.4) <= EPOCH_SLOPE[T4B] * 0.4 + EPOCH_OFFSET


@pytest.mark.parametrize("code, window", [(T4B, 1 << 17), (T2B, 8192)])
def test_closed_loop_settles_after_a_phase_step(code, window):
    link = Link(code=code, lead_chips=3.5, start_samples=500, noise=30)
    link.acquire(window)
    channel = link.channel
    channel.k1, channel.k2, channel.pthresh = 420, 40, 100
    link.send(3, epoch=True)
    link.track(20, EPOCH)
    assert abs(link.error_chips()) < 0.01
    link.received += chips_to_phase(0.3)
    errors = []
    for _ in range(40):
        link.track(1, EPOCH)
        errors.append(link.error_chips())
    assert abs(errors[0]) > 0.25
    assert all(abs(error) < 0.05 for error in errors[10:])
    assert all(abs(error) < 0.01 for error in errors[30:])
    assert abs(channel.records[-1].discriminator) < 0.02 * (1 << 24)


def test_second_order_loop_absorbs_a_rate_offset():
    link = Link(code=T2B, lead_chips=0.0, start_samples=100)
    link.start_tracking()
    channel = link.channel
    channel.k1, channel.k2, channel.pthresh = 420, 40, 100
    offset = 3000
    link.step += offset
    for _ in range(80):
        link.track(1, EPOCH)
    assert abs(link.error_chips()) < 0.01
    assert abs(channel.correction - offset) < 0.05 * offset
