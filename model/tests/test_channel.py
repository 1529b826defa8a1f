import numpy as np

from helpers import Link
from valbonne_model import Channel, ResultFifo, search_word
from valbonne_model.channel import (
    CLEARING, COMPONENT_BANK, COMPONENT_BASE, FOLDING, IDLE, MASK32, SEARCH, WAIT_EPOCH,
    amplitude, loop_update, wrap,
)
from valbonne_model.codes import LENGTHS, T2B, T4B
from valbonne_model.engine import SearchResult
from valbonne_model.records import decode
from valbonne_model.signal import chips_to_phase


def armed_channel(step, window):
    channel = Channel()
    channel.enable = True
    channel.nominal = step
    channel.window = window
    assert channel.arm()
    for _ in range(channel.clear_cycles):
        channel.step()
    assert channel.state == WAIT_EPOCH
    return channel


def expected_banks(phases, samples):
    banks = [[0] * 512, [0] * 512]
    for phase, sample in zip(phases, samples):
        chip, top = phase >> 32, (phase >> 29) & 7
        for k in range(6):
            address = COMPONENT_BASE[k] + 8 * (chip % LENGTHS[k]) + top
            banks[COMPONENT_BANK[k]][address] += sample
    return banks


def test_dropped_sample_still_advances_the_nco():
    step = chips_to_phase(0.3)
    channel = armed_channel(step, 4)
    start = channel.cycle
    samples = {0: 101, 3: -57, 5: 300, 9: 77}
    for edge in range(10):
        channel.step(edge in samples, samples.get(edge, 0), 0, epoch=edge == 0)
    assert channel.overrun_count == 1
    assert channel.pulses["overrun"] == [start + 5]
    assert channel.fraction + (channel.counters[5] << 32) == 4 * step
    assert channel.banks == expected_banks([0, step, 3 * step], [101, -57, 77])
    for _ in range(6):
        channel.step()
    assert channel.state == FOLDING
    channel.step()
    assert channel.state == SEARCH and channel.queued


def test_window_starts_with_the_first_valid_sample_after_the_strobe():
    step = chips_to_phase(0.125)
    channel = armed_channel(step, 3)
    channel.step(False, 0, 0, epoch=True)
    channel.step()
    for value in (10, 20, 30, 40):
        channel.step(True, value)
        channel.step()
        channel.step()
    assert channel.banks == expected_banks([0, step, 2 * step], [10, 20, 30])


def test_strobe_while_clearing_is_ignored():
    channel = Channel()
    channel.enable = True
    channel.nominal = chips_to_phase(0.1)
    assert channel.arm()
    channel.step(True, 5, 0, epoch=True)
    for _ in range(channel.clear_cycles - 1):
        channel.step()
    assert channel.state == WAIT_EPOCH
    assert not any(channel.banks[0]) and not any(channel.banks[1])


def test_arm_refused_while_busy_or_disabled():
    channel = Channel()
    assert not channel.arm()
    channel.enable = True
    channel.window = 2
    assert channel.arm() and channel.state == CLEARING
    assert not channel.arm()
    link = Link(code=T2B)
    link.start_tracking()
    link.channel.k1 = 100
    link.track(2, 300)
    assert link.channel.arm()
    assert link.channel.state == CLEARING
    assert link.channel.correction == 0 and link.channel.rate == 0


def test_disabled_channel_ignores_samples():
    channel = Channel()
    channel.nominal = 12345
    for edge in range(6):
        channel.step(True, 100)
    assert channel.fraction == 0 and channel.overrun_count == 0
    channel.enable = True
    channel.step(True, 100)
    assert channel.fraction == 12345 and channel.state == IDLE


def drive(channel, segments, fast):
    """Play segments of stimulus through step() alone, or through feed() where it can."""
    for kind, value in segments:
        if kind == "idle":
            for _ in range(value):
                channel.step()
        elif kind == "strobe":
            channel.step(True, int(value), 0, epoch=True)
            channel.step()
            channel.step()
        elif kind == "samples":
            if fast:
                channel.feed(value, 0, 3)
            else:
                for sample in value:
                    channel.step(True, int(sample))
                    channel.step()
                    channel.step()
        elif kind == "arm":
            assert channel.arm()
        elif kind == "lags":
            assert channel.queued
            channel.apply_lags(value)


def test_feed_matches_step():
    rng = np.random.default_rng(2)
    noise = [rng.integers(-512, 512, size) for size in (700, 1500, 400, 900, 900, 900)]
    segments = [
        ("samples", noise[0]), ("arm", None), ("samples", noise[1][:200]), ("idle", 30),
        ("strobe", 17), ("samples", noise[1][200:]), ("idle", 20),
        ("lags", [3, 40, 70, 100, 33, 180]), ("samples", noise[2]), ("strobe", -3),
        ("samples", noise[3]), ("strobe", 99), ("samples", noise[4]), ("strobe", 5), ("samples", noise[5]), ("strobe", 0),
    ]
    channels = []
    for fast in (False, True):
        channel = Channel()
        channel.enable = True
        channel.code = T2B
        channel.nominal = chips_to_phase(0.0771)
        channel.window = 1000
        channel.k1, channel.k2 = 3000, 300
        drive(channel, segments, fast)
        channels.append(channel)
    slow, fast = channels
    assert slow.cycle == fast.cycle
    assert slow.queue_cycle == fast.queue_cycle
    assert slow.banks == fast.banks
    assert (slow.fraction, slow.counters) == (fast.fraction, fast.counters)
    assert [r.words for r in slow.records] == [r.words for r in fast.records]
    assert len(slow.records) == 3 and any(r.discriminator for r in slow.records)
    assert slow.correction == fast.correction != 0


def test_step_clamp_high_and_low():
    channel = Channel()
    channel.enable = True
    channel.nominal = MASK32 - 1000
    channel.step(True, 0, 5000)
    assert channel.fraction == MASK32 and channel.pulses["clamp"] == [0]
    for _ in range(3):
        channel.step()
    channel.nominal = 100
    channel.step(True, 0, -1000)
    assert channel.fraction == MASK32 and channel.pulses["clamp"] == [0, 4]
    for _ in range(3):
        channel.step()
    channel.step(True, 0, (1 << 32) - 50)
    assert channel.fraction == (MASK32 + 50) & MASK32
    assert channel.pulses["clamp"] == [0, 4]


def test_loop_correction_beyond_the_step_range_clamps():
    link = Link(code=T4B, step=chips_to_phase(0.999), lead_chips=0.45, start_samples=10)
    link.start_tracking()
    channel = link.channel
    channel.k1 = 65535
    link.track(1, 2000)
    assert not channel.pulses["clamp"]
    link.track(1, 2000)
    assert channel.correction > MASK32 - channel.nominal
    assert channel.pulses["clamp"] and not channel.records[-1].flags & 2
    before = channel.fraction + (channel.counters[5] << 32)
    link.send(1)
    after = channel.fraction + (channel.counters[5] << 32)
    assert (after - before) % (23 << 32) == MASK32
    link.track(1, 10)
    assert channel.records[-1].flags & 2


def test_correction_takes_effect_101_cycles_after_the_strobe():
    link = Link(code=T2B, lead_chips=0.2)
    link.start_tracking()
    channel = link.channel
    channel.k1 = 4000
    link.send(600)
    strobe = channel.cycle
    channel.step(False, 0, 0, epoch=True)
    while channel.cycle < strobe + 100:
        channel.step()
    steps = []
    for _ in range(2):
        before = channel.fraction + (channel.counters[5] << 32)
        channel.step(True, 0)
        steps.append((channel.fraction + (channel.counters[5] << 32) - before) % (23 << 32))
    assert steps[0] == channel.nominal
    assert steps[1] == channel.nominal + channel.correction and channel.correction > 0
    assert channel.overrun_count == 1


def test_empty_epoch_gives_zero_and_low_prompt():
    link = Link(code=T2B, lead_chips=0.1)
    link.start_tracking()
    channel = link.channel
    channel.step(False, 0, 0, epoch=True)
    for _ in range(200):
        channel.step()
    channel.step(False, 0, 0, epoch=True)
    record = channel.records[-1]
    assert (record.early, record.prompt, record.late) == (0, 0, 0)
    assert record.discriminator == 0 and record.flags & 4
    assert channel.pulses["lowprompt"]

    link.track(3, 2000)
    assert not channel.records[-1].flags & 4 and channel.records[-1].discriminator != 0
    channel.pthresh = abs(channel.average) >> 6
    link.track(1, 2000)
    assert channel.records[-1].flags & 4 and channel.records[-1].discriminator == 0


def test_full_scale_over_a_long_epoch_fits_40_bits():
    longest = 1 << 30
    assert wrap(-512 * longest, 40) == -512 * longest
    assert wrap(511 * longest, 40) == 511 * longest
    loop = loop_update(-512 * longest, -512 * longest, 511 * longest, -512 * longest, 0, T4B, 65535, 65535, 0)
    assert -(1 << 40) < loop.average < (1 << 40) and loop.discriminator < 0
    lowest = amplitude(-(1 << 39), (1 << 39) - 1, -(1 << 39))
    highest = amplitude((1 << 39) - 1, -(1 << 39), (1 << 39) - 1)
    assert (lowest, highest) == (-(1 << 40) + 1, (1 << 40) - 2)
    assert loop_update(lowest, (1 << 39) - 1, -(1 << 39), (1 << 39) - 1, 0, T4B, 0, 0, 0).average < (1 << 40)
    assert loop_update(highest, -(1 << 39), (1 << 39) - 1, -(1 << 39), 0, T4B, 0, 0, 0).average > -(1 << 40)

    # an average of the other sign that the update takes to 1
    against = -((amplitude(1024, 511 * longest, -512 * longest) - 4) // 3)
    loop = loop_update(against, 1024, 511 * longest, -512 * longest, 0, T4B, 65535, 65535, 0)
    assert loop.average == 1 and loop.discriminator == (1 << 31) - 1
    loop = loop_update(against, 1024, -512 * longest, 511 * longest, -(1 << 31), T2B, 65535, 65535, 0)
    assert (loop.discriminator, loop.rate, loop.correction) == (-(1 << 31), -(1 << 31), -(1 << 31))

    for fast in (False, True):
        link = Link(code=T2B, amplitude=511)
        link.start_tracking()
        link.channel.prompt = (1 << 39) - 10
        if fast:
            link.channel.feed([511, 511, 511])
        else:
            for _ in range(3):
                link.channel.step(True, 511)
                link.channel.step()
                link.channel.step()
        assert link.channel.prompt == -(1 << 39) + 3 * 511 - 10

    link = Link(code=T4B, amplitude=511)
    link.start_tracking()
    link.send(1 << 20)
    link.send(1, epoch=True)
    record = link.channel.records[-1]
    assert record.prompt == 511 << 20
    assert decode(record.words[1])["value"] == 511 << 20


def test_record_words():
    link = Link(code=T2B, lead_chips=0.05, start_samples=333)
    link.start_tracking()
    link.track(2, 1000)
    record = link.channel.records[-1]
    fields = [decode(word) for word in record.words]
    assert [f["index"] for f in fields] == [0, 1, 2, 3, 4]
    assert all(f["type"] == 2 and f["channel"] == 0 for f in fields)
    assert [f["value"] for f in fields[:3]] == [record.early, record.prompt, record.late]
    n0, n1, n2, n3, n4, n5 = record.counters
    assert fields[3]["counters"] == n0 | n1 << 1 | n2 << 4 | n3 << 8 | n4 << 12 | n5 << 17
    assert fields[3]["discriminator"] == record.discriminator
    assert (fields[4]["sequence"], fields[4]["fraction"]) == (1, record.fraction)
    word = search_word(1, 5, SearchResult(183, -77, -3))
    assert decode(word) == {"type": 1, "channel": 1, "index": 5, "shift": -3, "lag": 183, "peak": -77}
    assert word == 0x1D_F4_B7_00_FF_FF_FF_B3


def test_records_dropped_whole_and_results_wait():
    fifo = ResultFifo()
    record = [0x2000000000000000 | index << 56 for index in range(5)]
    for _ in range(5):
        assert fifo.offer_record(record)
    for _ in range(3):
        assert fifo.push_search(0x1 << 60)
    assert not fifo.offer_record(record)
    assert (fifo.reclost, fifo.reclost_flag, fifo.free) == (1, True, 4)
    fifo.pop()
    assert fifo.offer_record(record) and fifo.full
    assert not fifo.push_search(0x1 << 60)
    assert not fifo.offer_record(record) and fifo.reclost == 2
    fifo.pop()
    assert fifo.push_search(0x1 << 60) and fifo.full


def test_sequence_counts_every_record():
    link = Link(code=T2B)
    link.start_tracking()
    channel = link.channel
    for _ in range(258):
        channel.step(False, 0, 0, epoch=True)
        for _ in range(127):
            channel.step()
    assert [r.sequence for r in channel.records[254:258]] == [254, 255, 0, 1]
