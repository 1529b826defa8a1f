#!/usr/bin/env python3

import argparse
import pathlib
import sys

ROOT = pathlib.Path(__file__).resolve().parents[3]
sys.path.insert(0, str(ROOT / "model"))

from valbonne_model import Channel, T4B, search, search_word, standard_words  # noqa: E402
from valbonne_model.channel import SEARCH, TRACKING, WAIT_EPOCH  # noqa: E402
from valbonne_model.signal import chips_to_phase, received_samples  # noqa: E402

WIDTH = 18
WINDOW = 1200
NOMINAL = 329_000_000
SPACING = 3
ORDER = (5, 4, 3, 2, 1, 0)


def run_until(channel, state, limit=10_000):
    for _ in range(limit):
        if channel.state == state:
            return
        channel.step()
    raise SystemExit(f"the model never reached state {state}")


def play(channel, samples):
    """The first sample comes with the epoch strobe, the others every third cycle."""
    for index, value in enumerate(samples):
        channel.step(True, int(value), 0, epoch=index == 0)
        for _ in range(SPACING - 1):
            channel.step()


def searches(channel, table):
    return [search(channel.fold_words(k), k, WIDTH, table) for k in ORDER]


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--out", type=pathlib.Path, required=True)
    arguments = parser.parse_args()

    zero_table = [0] * 256
    standard = standard_words()

    # received T4B code 37.25 chips ahead of the NCO, with noise
    stream = received_samples(chips_to_phase(37.25), NOMINAL, 2 * WINDOW + 1, 120, T4B, noise=40.0, seed=5)
    first_window = stream[:WINDOW]
    epoch_sample = stream[WINDOW]
    second_window = stream[WINDOW + 1:]

    channel = Channel(0)
    channel.enable = True
    channel.code = T4B
    channel.nominal = NOMINAL
    channel.window = WINDOW

    # first window, searched with the zero table
    assert channel.arm()
    run_until(channel, WAIT_EPOCH)
    play(channel, first_window)
    run_until(channel, SEARCH)
    first = searches(channel, zero_table)
    first_standard = searches(channel, standard)
    first_words = [search_word(0, k, result) for k, result in zip(ORDER, first)]
    first_standard_words = [search_word(0, k, result) for k, result in zip(ORDER, first_standard)]
    for k, wrong, right in zip(ORDER, first_words, first_standard_words):
        assert wrong != right, f"component {k} gives the same word with both tables"

    # the lags of the zero table are applied at the next strobe, then the channel tracks
    lags = [0] * 6
    for k, result in zip(ORDER, first):
        lags[k] = result.lag
    channel.apply_lags(lags)
    channel.step(True, int(epoch_sample), 0, epoch=True)
    assert channel.state == TRACKING
    for _ in range(SPACING - 1):
        channel.step()

    # second window, searched with the standard table
    assert channel.arm()
    run_until(channel, WAIT_EPOCH)
    play(channel, second_window)
    run_until(channel, SEARCH)
    second_words = [search_word(0, k, result) for k, result in zip(ORDER, searches(channel, standard))]

    arguments.out.mkdir(parents=True, exist_ok=True)
    with open(arguments.out / "config.hex", "w") as handle:
        handle.write(f"{WINDOW:08x}\n{NOMINAL:08x}\n")
    with open(arguments.out / "samples.hex", "w") as handle:
        handle.writelines(f"{int(value) & 0x3FF:03x}\n" for value in stream)
    with open(arguments.out / "twiddle.hex", "w") as handle:
        handle.writelines(f"{word:08x}\n" for word in standard)
    with open(arguments.out / "expected.hex", "w") as handle:
        handle.writelines(f"{word:016x}\n" for word in first_words + first_standard_words + second_words)
    for name, words in (("zero table", first_words), ("standard table", first_standard_words),
                        ("second window", second_words)):
        print(f"{name}: " + " ".join(f"{word:016x}" for word in words))


if __name__ == "__main__":
    main()
