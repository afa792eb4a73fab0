#!/usr/bin/env python3
"""Sets for the regularized inverse and compounder testbench, with expected gains and beats."""

import argparse
import random
import sys
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parents[3] / "model"))
import peq_model as model  # noqa: E402

N = model.N
BEATS = model.SET_BEATS

# Set kinds
NORMAL = 0
WRONG_MODEM = 1
EARLY_LAST = 2
MISSING_LAST = 3
RESET = 4


def channel(rng, style):
    samples = []
    for k in range(N):
        if style == "full":
            re, im = rng.randint(-32768, 32767), rng.randint(-32768, 32767)
        elif style == "small":
            re, im = rng.randint(-20, 20), rng.randint(-20, 20)
            if k % 7 == 0:
                re, im = 0, 0
        else:
            magnitude = 1 << rng.randint(0, 15)
            re = rng.choice((-32768, 32767, magnitude - 1, -magnitude, 0, 1, -1))
            im = rng.choice((-32768, 32767, magnitude - 1, -magnitude, 0, 1, -1))
        samples.append((re, im))
    return samples


def current_set(rng, modem):
    beats = []
    for j in range(BEATS):
        values = [rng.randint(-32768, 32767) for _ in range(4)]
        if j % 97 == 5:
            values = [rng.choice((-32768, 32767)) for _ in range(4)]
        data = 0
        for position, value in enumerate(values):
            data |= (value & 0xFFFF) << (16 * position)
        beats.append((data, modem, int(j == BEATS - 1)))
    return beats


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--out", required=True)
    parser.add_argument("--seed", type=int, default=1)
    arguments = parser.parse_args()
    rng = random.Random(arguments.seed)
    out = Path(arguments.out)
    out.mkdir(parents=True, exist_ok=True)

    # kind, lambda, channel style, out ready percent, in valid percent
    plan = [
        (NORMAL, 1 << 20, "full", 100, 100),
        (WRONG_MODEM, 0, "small", 70, 80),
        (EARLY_LAST, 0xFFFF_FFFF, "edge", 50, 60),
        (MISSING_LAST, 3, "edge", 90, 100),
        (RESET, 1 << 28, "full", 80, 90),
        (NORMAL, 0, "edge", 25, 40),
        (NORMAL, rng.randint(0, 0xFFFF_FFFF), "full", 100, 100),
    ]

    info = []
    for index, (kind, lam, style, ready, valid) in enumerate(plan):
        modem = rng.randint(0, 255)
        samples = channel(rng, style)
        gains = [model.gain(h, lam) for h in samples]
        beats = current_set(rng, modem)
        if kind == WRONG_MODEM:
            for j in rng.sample(range(BEATS), 40) + [0, BEATS - 1]:
                data, _, last = beats[j]
                beats[j] = (data, modem ^ (1 << rng.randint(0, 7)), last)
        elif kind == EARLY_LAST:
            beats = beats[:700]
            data, user, _ = beats[-1]
            beats[-1] = (data, user, 1)
        elif kind == MISSING_LAST:
            data, user, _ = beats[-1]
            beats[-1] = (data, user, 0)
            for extra in range(3):
                beats.append((rng.getrandbits(64), modem, int(extra == 2)))
        expected, error = model.compound_set(gains, beats, modem)

        info.append((lam << 32) | (modem << 24) | (len(beats) << 8) | (int(error) << 7) | (kind << 4))
        info.append((ready << 8) | valid)
        with open(out / f"set{index}_channel.hex", "w") as handle:
            for re, im in samples:
                handle.write(f"{(im & 0xFFFF) << 16 | (re & 0xFFFF):08x}\n")
        with open(out / f"set{index}_gain.hex", "w") as handle:
            for gain_re, gain_im in gains:
                handle.write(f"{(gain_im & 0xFFFFFF) << 24 | (gain_re & 0xFFFFFF):012x}\n")
        with open(out / f"set{index}_current.hex", "w") as handle:
            for data, user, last in beats:
                handle.write(f"{last << 72 | user << 64 | data:019x}\n")
        with open(out / f"set{index}_new.hex", "w") as handle:
            for word in expected:
                handle.write(f"{word:016x}\n")

    with open(out / "sets.hex", "w") as handle:
        for word in info:
            handle.write(f"{word:016x}\n")
    print(f"{len(plan)} sets written to {out}")


if __name__ == "__main__":
    main()
