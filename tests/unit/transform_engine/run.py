#!/usr/bin/env python3
"""Build and run the transform_engine unit testbench against the reference model."""

import argparse
import cmath
import random
import re
import subprocess
import sys
from pathlib import Path

ROOT = Path(__file__).resolve().parents[3]
sys.path.insert(0, str(ROOT / "model"))
import peq_model as model  # noqa: E402

HERE = Path(__file__).resolve().parent
N = model.N


def random_bank(rng, limit, excluded_fraction):
    bank = model.Bank()
    for n in range(N):
        bank.sum_i[n] = rng.randint(-limit, limit - 1)
        bank.sum_q[n] = rng.randint(-limit, limit - 1)
        bank.excluded[n] = int(rng.random() < excluded_fraction)
    return bank


def channel_bank(rng, probes):
    # A few echoes plus noise, summed over the probes, so that denoise has a floor to work on
    taps = {0: 0.6, 3: 0.25j, 17: -0.08, 40: 0.03 + 0.02j}
    bank = model.Bank()
    for n in range(N):
        response = sum(gain * cmath.exp(-2j * cmath.pi * n * tap / N) for tap, gain in taps.items())
        total_i = total_q = 0
        for _ in range(probes):
            total_i += round(32767 * 0.8 * response.real + rng.gauss(0, 300))
            total_q += round(32767 * 0.8 * response.imag + rng.gauss(0, 300))
        bank.sum_i[n] = model.saturate(total_i, 19)
        bank.sum_q[n] = model.saturate(total_q, 19)
    return bank


def impulse_bank(rng):
    # A flat spectrum puts nearly all power in tap 0, which the window leaves outside
    bank = model.Bank()
    for n in range(N):
        bank.sum_i[n] = 30000 + rng.randint(-40, 40)
        bank.sum_q[n] = rng.randint(-40, 40)
    return bank


def random_table(rng):
    table = [rng.getrandbits(32) for _ in range(model.OCTANT)]
    table[0] = 0x8000_8000
    table[5] = 0x7FFF_8000
    table[9] = 0x8000_7FFF
    return table


def make_cases(seed):
    rng = random.Random(seed)
    default = model.default_twiddle_table()
    # (bank, table, probes, window start, window length, multiple)
    return [
        (random_bank(rng, 1 << 18, 0.05), default, 4, 2000, 300, 0x30),
        (random_bank(rng, 40000, 0.0), random_table(rng), 1, 5, 4095, 0x10),
        (channel_bank(rng, 3), default, 3, 0, 64, 0x40),
        (channel_bank(rng, 2), default, 2, 2040, 60, 0x00),
        (impulse_bank(rng), default, 1, 1, 2047, 0xFF),
    ]


def write_cases(cases, directory):
    directory.mkdir(parents=True, exist_ok=True)
    banks, tables, expected, settings = [], [], [], []
    for s, (bank, table, probes, start, length, multiple) in enumerate(cases):
        config = model.SolveConfig(modem=s, probes=probes, window_start=start,
                                   window_length=length, multiple=multiple)
        real, imag = model.transform_bank(bank, config, table)
        banks += [f"{bank.word(n):010x}\n" for n in range(N)]
        tables += [f"{word:08x}\n" for word in table]
        expected += [f"{((imag[n] & 0xFFFF) << 16) | (real[n] & 0xFFFF):08x}\n" for n in range(N)]
        settings.append(f"{(multiple << 26) | (length << 14) | (start << 3) | probes:09x}\n")
    (directory / "banks.hex").write_text("".join(banks))
    (directory / "tables.hex").write_text("".join(tables))
    (directory / "expected.hex").write_text("".join(expected))
    (directory / "settings.hex").write_text("".join(settings))


def build(butterflies, latency, directory):
    sources = [ROOT / "rtl" / name for name in
               ("clock_gate.sv", "butterfly.sv", "window_denoise.sv", "transform_engine.sv")]
    sources += [ROOT / "tb" / "macros" / "ICGx2_ASAP7_75t_L.sv",
                HERE / "sram_model.sv", HERE / "transform_engine_tb.sv"]
    command = ["verilator", "--binary", "--timing", "--assert", "-j", "2", "-Wno-fatal",
               "--top-module", "transform_engine_tb", f"-GBUTTERFLIES={butterflies}",
               f"-GLOAD_LATENCY={latency}", "--Mdir", str(directory / "obj"),
               "-o", "transform_engine_tb"] + [str(path) for path in sources]
    result = subprocess.run(command, capture_output=True, text=True)
    (directory / "build.log").write_text(result.stdout + result.stderr)
    if result.returncode != 0:
        print(result.stdout[-3000:] + result.stderr[-3000:])
        return None
    return directory / "obj" / "transform_engine_tb"


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--butterflies", type=int, nargs="+", default=[1, 2, 4])
    parser.add_argument("--latency", type=int, default=3)
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--build", type=Path, default=ROOT / "build" / "xform" / "unit")
    arguments = parser.parse_args()

    cases = arguments.build / "cases"
    write_cases(make_cases(arguments.seed), cases)
    failed = False
    for butterflies in arguments.butterflies:
        directory = arguments.build / f"butterflies{butterflies}"
        directory.mkdir(parents=True, exist_ok=True)
        binary = build(butterflies, arguments.latency, directory)
        if binary is None:
            print(f"FAIL transform_engine butterflies={butterflies}: build")
            failed = True
            continue
        result = subprocess.run([str(binary), f"+cases={cases}"], capture_output=True, text=True,
                                timeout=600)
        output = result.stdout + result.stderr
        (directory / "run.log").write_text(output)
        print(output.strip())
        # A run that ends without its PASS line is a failure
        if not re.search(rf"^PASS transform_engine butterflies={butterflies}$", output, re.M):
            failed = True
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
