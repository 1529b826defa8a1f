"""Stimulus and expected results for the channel testbench, from the channel model."""

import argparse
import math
import pathlib
import random
import re
import sys

ROOT = pathlib.Path(__file__).resolve().parents[3]
sys.path.insert(0, str(ROOT / "model"))

from valbonne_model import channel as model  # noqa: E402
from valbonne_model.codes import COMPONENT_CODE, GAIN_T2B, GAIN_T4B, LENGTHS, composite_chip  # noqa: E402

SEARCH_CYCLES = 700
MASK32 = (1 << 32) - 1


def check_package(path):
    text = pathlib.Path(path).read_text()
    block = re.search(r"COMPONENT_CODE\s*\[[^]]*\]\s*=\s*'\{([^}]*)\}", text).group(1)
    codes = [int(value, 16) for value in re.findall(r"23'h([0-9a-fA-F_]+)", block.replace("_", ""))]
    gains = [int(re.search(name + r"\s*=\s*16'(?:d|h)([0-9a-fA-F]+)", text).group(1),
                 16 if "16'h" in re.search(name + r"\s*=\s*16'.", text).group(0) else 10)
             for name in ("DISCRIMINATOR_GAIN_T4B", "DISCRIMINATOR_GAIN_T2B")]
    if codes != list(COMPONENT_CODE) or gains != [GAIN_T4B, GAIN_T2B]:
        sys.exit(f"{path}: component codes or discriminator gains differ from the model")


class Scenario:
    """Rows of per-cycle inputs, built while the model is stepped along."""

    def __init__(self, config, seed):
        self.channel = model.Channel()
        self.channel.enable = True
        for name, value in config.items():
            setattr(self.channel, name, value)
        self.random = random.Random(seed)
        self.rows = []
        self.windows = []
        self.queues = []
        self.lag_cycle = None
        self.lags = None
        self.queued = False

    @property
    def cycle(self):
        return self.channel.cycle

    def step(self, valid=False, sample=0, rate=0, epoch=False, arm=False):
        row = {"valid": valid, "sample": sample & 0x3FF, "rate": rate & MASK32, "epoch": epoch, "arm": arm, "done": False}
        if arm:
            assert self.channel.arm()
        if self.lag_cycle is not None and self.cycle == self.lag_cycle:
            row["done"] = True
            self.channel.apply_lags(self.lags)
            self.lag_cycle = None
        if self.channel.queued and not self.queued:
            self.queues.append(self.cycle)
            self.windows.append([self.channel.banks[0][:320], self.channel.banks[1][:296]])
        self.queued = self.channel.queued
        row["state"] = self.channel.state
        self.channel.step(valid, sample, rate, epoch)
        self.rows.append(row)

    def idle(self, count, rate=0):
        for _ in range(count):
            self.step(rate=rate)

    def samples(self, gaps, value, rate=0, epoch_first=False):
        first = True
        for gap in gaps:
            for _ in range(gap - 1):
                self.step(rate=rate)
            sample = value() if callable(value) else value
            self.step(True, sample, rate, epoch=epoch_first and first)
            first = False

    def deliver(self, lags, after):
        self.lags = lags
        self.lag_cycle = self.queues[-1] + after

    def received(self, amplitude, lead):
        """A noisy sample of the composite code lead chips ahead of the model's own phase."""
        channel = self.channel
        shift = math.floor(channel.fraction / 2 ** 32 + lead)
        counters = [(channel.counters[k] + shift) % LENGTHS[k] for k in range(6)]
        value = amplitude * composite_chip(counters, channel.code) + self.random.randint(-40, 40)
        return max(-512, min(511, value))


def fold_scenario(seed):
    """Samples on one bin at spacings of 3, 4 and 5, a dropped sample, and a second window."""
    nominal = 0x1400_0000
    scenario = Scenario({"nominal": nominal, "window": 40, "k1": 0, "k2": 0, "pthresh": 0, "code": 0}, seed)
    hold = -nominal
    scenario.idle(20)
    scenario.step(arm=True, rate=hold)
    scenario.idle(340, rate=hold)
    gaps = [1, 3, 4, 5, 3, 3, 4, 5, 5, 3, 3, 3, 3, 2, 4, 3, 4, 5, 3, 3] * 2
    scenario.step(epoch=True, rate=hold)
    scenario.samples(gaps, lambda: scenario.random.randint(-512, 511), hold)
    scenario.idle(20, rate=hold)
    scenario.deliver([0] * 6, SEARCH_CYCLES)
    scenario.idle(SEARCH_CYCLES + 10, rate=hold)
    scenario.step(epoch=True, rate=hold)
    scenario.samples([3, 3, 3, 5], 7, hold)
    scenario.idle(30, rate=hold)
    scenario.step(arm=True, rate=hold)
    scenario.idle(340, rate=hold)
    scenario.samples([1, 3, 3, 4, 3, 5, 3, 3] * 5, lambda: scenario.random.randint(-512, 511), hold, epoch_first=True)
    scenario.idle(SEARCH_CYCLES, rate=hold)
    return scenario


def steer(scenario, difference, prompt):
    """Extra samples until the open epoch's E - L and P are exactly difference and prompt.

    Where the early and late codes agree a sample moves P alone, and elsewhere it moves
    E - L by twice the sample, so E - L is always even.
    """
    channel = scenario.channel
    while (channel.early - channel.late, channel.prompt) != (difference, prompt):
        scenario.idle(2)
        first_half = (channel.fraction >> 31) == 0
        code = channel.replica(0)
        early = code if first_half else channel.replica(1)
        late = channel.replica(-1) if first_half else code
        if early != late:
            sample = (difference - channel.early + channel.late) // (early - late)
        else:
            sample = (prompt - channel.prompt) * code
        scenario.step(True, max(-512, min(511, sample)))


def steer_average(scenario, target, difference):
    """Steer the open epoch so that the amplitude average after it is target."""
    average = scenario.channel.average
    level = 4 * target - 3 * average
    half = abs(difference) >> 1
    assert abs(level) > half
    steer(scenario, difference, level + half if level < 0 else level - half)


def track_scenario(seed, code, nominal, pthresh, lead, corner, lags, arm_delay):
    """A moving NCO with drops and clamps, lags from the search, and tracking epochs.

    The first epoch is short. With corner "empty" its E - L and P are steered to 0, so
    the amplitude average stays 0 and the next epoch loads it. With corner "saturate"
    the second epoch takes the average to 1 against its sign, with E - L at 2,000, and
    D saturates. With corner "low" the fifth epoch takes the average to 5,000 with its
    sign, below PTHRESH x 256 but not 0, with E - L at 2,000, after an epoch whose D is
    not 0: its record must read D = 0 and the loop must take D = 0. The run ends with an ARM arm_delay cycles after a strobe, whose record
    must still come out while the NCO returns to the nominal step, and a second window.
    """
    scenario = Scenario({"nominal": nominal, "window": 300, "k1": 9000, "k2": 700, "pthresh": pthresh, "code": code}, seed)
    rng = scenario.random
    channel = scenario.channel
    scenario.idle(10)
    scenario.step(arm=True)
    scenario.idle(400)
    gaps = [rng.choice([1, 2, 3, 3, 3, 4, 5]) for _ in range(403)]
    gaps[5:9] = [1, 3, 2, 4]
    scenario.samples(gaps[:300], lambda: rng.randint(-512, 511), 0, epoch_first=True)
    scenario.samples(gaps[300:], lambda: rng.randint(-512, 511), 0)
    while scenario.cycle < scenario.queues[-1] + 5:
        scenario.step()
    scenario.deliver(lags, SEARCH_CYCLES)
    scenario.idle(SEARCH_CYCLES + 20)
    lengths = [200, 1300, 1300, 1300, 1300, 1300, 1300, 1300]
    for index, length in enumerate(lengths):
        strobe = True
        start = scenario.cycle
        while scenario.cycle - start < length:
            gap = rng.choice([1, 2, 3, 3, 3, 3, 4, 5])
            rate = rng.randint(-0x0100_0000, 0x0100_0000)
            if index == 5 and scenario.cycle - start < 300:
                rate = rng.choice([0x7FFF_FFFF, -0x7FFF_FFFF])
            for _ in range(gap - 1):
                scenario.step(rate=rate, epoch=strobe)
                strobe = False
            scenario.step(True, scenario.received(180, lead), rate, epoch=strobe)
            strobe = False
        if index == 0 and corner == "empty":
            steer(scenario, 0, 0)
        if index == 1 and corner == "saturate":
            steer_average(scenario, -1 if channel.average > 0 else 1, 2000)
        if index == 4 and corner == "low":
            steer_average(scenario, 5000 if channel.average > 0 else -5000, 2000)
    scenario.step(epoch=True)
    if corner == "empty":
        assert channel.records[0].flags & 4 and channel.average != 0
    if corner == "saturate":
        assert abs(channel.records[1].discriminator) in ((1 << 31) - 1, 1 << 31)
    if corner == "low":
        assert channel.pthresh << 8 > 5000
        assert channel.records[3].discriminator != 0 and not channel.records[3].flags & 4
        assert channel.records[4].discriminator == 0 and channel.records[4].flags & 4
        assert not any(record.flags & 4 for record in channel.records[5:])
    scenario.idle(arm_delay - 1)
    scenario.step(arm=True)
    gaps = [rng.choice([2, 3, 3, 4]) for _ in range(130)]
    scenario.samples(gaps, lambda: rng.randint(-512, 511), 0)
    scenario.step(epoch=True)
    gaps = [rng.choice([1, 3, 3, 4]) for _ in range(300)]
    scenario.samples(gaps, lambda: rng.randint(-512, 511), 0)
    scenario.idle(SEARCH_CYCLES)
    return scenario


def late_epoch_scenario(seed):
    """The applying strobe without a sample, the epoch sample 150 cycles later, and the next
    strobe at the edge after it, which ends an empty first epoch; then strobes 250 to 400
    cycles apart with samples every 3 to 8 cycles, each epoch ending with a record that the
    sequence numbers 0, 1, 2, ... must follow.
    """
    scenario = Scenario({"nominal": 0x0F00_0000, "window": 300, "k1": 9000, "k2": 700, "pthresh": 0, "code": 0}, seed)
    rng = scenario.random
    channel = scenario.channel
    scenario.idle(10)
    scenario.step(arm=True)
    scenario.idle(400)
    gaps = [rng.choice([1, 2, 3, 3, 3, 4, 5]) for _ in range(403)]
    scenario.samples(gaps, lambda: rng.randint(-512, 511), 0, epoch_first=True)
    while scenario.cycle < scenario.queues[-1] + 5:
        scenario.step()
    scenario.deliver([12, 30, 70, 101, 140, 177], SEARCH_CYCLES)
    scenario.idle(SEARCH_CYCLES + 20)
    assert channel.state == 5
    scenario.step(epoch=True)
    scenario.idle(150)
    scenario.step(True, scenario.received(180, 0.2))
    scenario.step(epoch=True)
    for length in [300, 250, 400, 320, 280, 260]:
        start = scenario.cycle
        while scenario.cycle - start < length:
            for _ in range(rng.randint(2, 7)):
                scenario.step()
            scenario.step(True, scenario.received(180, 0.2))
        scenario.step(epoch=True)
    scenario.idle(SEARCH_CYCLES)
    assert [record.sequence for record in channel.records] == list(range(len(channel.records)))
    assert len(channel.records) == 7
    return scenario


def write(scenario, folder, name):
    folder.mkdir(parents=True, exist_ok=True)
    with open(folder / f"{name}_stimulus.memh", "w") as out:
        for row in scenario.rows:
            word = (row["arm"] << 63) | (row["done"] << 62) | (row["epoch"] << 61) | (row["valid"] << 60)
            word |= (row["sample"] << 48) | (row["state"] << 32) | row["rate"]
            out.write(f"{word:016x}\n")
    channel = scenario.channel
    config = [channel.nominal, channel.window, channel.k1, channel.k2, channel.pthresh, channel.code]
    config += scenario.lags or [0] * 6
    config += [len(scenario.rows), len(scenario.windows), len(channel.records), channel.overrun_count]
    config += [len(channel.pulses["clamp"]), len(channel.pulses["overrun"]), len(channel.pulses["lowprompt"])]
    config += [channel.state]
    with open(folder / f"{name}_config.memh", "w") as out:
        out.writelines(f"{value & 0xFFFF_FFFF:08x}\n" for value in config)
    with open(folder / f"{name}_fold.memh", "w") as out:
        for queue, banks in zip(scenario.queues, scenario.windows):
            out.write(f"{queue & 0xFFFF_FFFF:08x}\n")
            for bank in banks:
                out.writelines(f"{value & 0xFFFF_FFFF:08x}\n" for value in bank)
    with open(folder / f"{name}_records.memh", "w") as out:
        for record in channel.records:
            out.writelines(f"{word:016x}\n" for word in record.words)
    print(f"{name}: {len(scenario.rows)} cycles, {len(scenario.windows)} windows, {len(channel.records)} records, "
          f"{channel.overrun_count} dropped, {len(channel.pulses['clamp'])} clamped")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--package", default=str(ROOT / "rtl" / "rng_pkg.sv"))
    parser.add_argument("--out", required=True)
    parser.add_argument("--seed", type=int, default=1)
    arguments = parser.parse_args()
    check_package(arguments.package)
    folder = pathlib.Path(arguments.out)
    write(fold_scenario(arguments.seed), folder, "fold")
    write(track_scenario(arguments.seed, 0, 0x0F00_0000, 0, 0.3, "saturate", [10, 40, 77, 100, 150, 183], 1), folder, "track_t4b")
    write(track_scenario(arguments.seed + 1, 1, 0xF000_0000, 40, -0.3, "empty", [7, 2, 87, 119, 0, 100], 30), folder, "track_t2b")
    write(late_epoch_scenario(arguments.seed + 2), folder, "late_epoch")
    write(track_scenario(arguments.seed + 3, 0, 0x0F00_0000, 40, 0.3, "low", [10, 40, 77, 100, 150, 183], 1), folder, "track_low")


if __name__ == "__main__":
    main()
