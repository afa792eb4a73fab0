#!/usr/bin/env python3
"""Check the quotient digit thresholds of reciprocal_unit over every estimate and divisor interval.

The remainder w satisfies abs(w) <= 2/3 d, and the estimate y of 4w is the sum of the two truncated
carry-save words, so 4w lies in [y, y + 2/16). A digit q is safe for (interval, y) when
4w - q d stays within [-2/3 d, 2/3 d] at every corner of that region, which is enough because the
bounds are linear in d and w. The thresholds are read from the RTL itself.
"""

import re
import sys
from fractions import Fraction
from pathlib import Path

ESTIMATE_STEP = Fraction(1, 16)
NAMES = ("above_plus_two", "above_plus_one", "above_zero", "above_minus_one")


def read_thresholds(path):
    text = Path(path).read_text()
    block = text[text.index("case (divisor_fraction[31:29])"):]
    block = block[:block.index("endcase")]
    thresholds = []
    for arm in re.split(r"\n\s+(?:3'd\d|default):", block)[1:]:
        values = {}
        for name, sign, value in re.findall(r"(\w+) = (-?)7'sd(\d+);", arm):
            values[name] = -int(value) if sign else int(value)
        thresholds.append(tuple(values[name] for name in NAMES))
    if len(thresholds) != 8:
        raise SystemExit(f"FAIL selection table: found {len(thresholds)} divisor intervals, expected 8")
    return thresholds


def corners(low, high, estimate):
    top = estimate + 2 * ESTIMATE_STEP
    bound = Fraction(8, 3)
    points = [(d, w) for d in (low, high) for w in (estimate, top)]
    points += [(d, sign * bound * d) for d in (low, high) for sign in (1, -1)]
    points += [(w / (sign * bound), w) for w in (estimate, top) for sign in (1, -1)]
    return [(d, w) for d, w in points if low <= d <= high and estimate <= w <= top and abs(w) <= bound * d]


def digit(estimate, thresholds):
    plus_two, plus_one, zero, minus_one = (value * ESTIMATE_STEP for value in thresholds)
    if estimate >= plus_two:
        return 2
    if estimate >= plus_one:
        return 1
    if estimate >= zero:
        return 0
    if estimate >= minus_one:
        return -1
    return -2


def main():
    path = sys.argv[1] if len(sys.argv) > 1 else Path(__file__).resolve().parents[3] / "rtl" / "reciprocal_unit.sv"
    failures = 0
    checked = 0
    for interval, thresholds in enumerate(read_thresholds(path)):
        low = Fraction(1, 2) + interval * Fraction(1, 16)
        high = low + Fraction(1, 16)
        for code in range(-64, 64):
            estimate = code * ESTIMATE_STEP
            q = digit(estimate, thresholds)
            for d, w in corners(low, high, estimate):
                checked += 1
                if abs(w - q * d) > Fraction(2, 3) * d:
                    failures += 1
                    print(f"FAIL interval {interval} estimate {code}/16: digit {q} leaves {w - q * d} at d = {d}")
                    break
    print(f"selection table: {checked} corners checked over 8 intervals and 128 estimates")
    if failures:
        print("FAIL selection table")
        return 1
    print("PASS selection table")
    return 0


if __name__ == "__main__":
    sys.exit(main())
