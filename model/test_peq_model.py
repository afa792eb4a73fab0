"""Self-tests of the reference model."""

import cmath
import math
import random
import subprocess
import sys
from fractions import Fraction
from pathlib import Path

import numpy as np
import pytest

import peq_model as model

MODEL_DIR = Path(__file__).resolve().parent
TABLE = model.default_twiddle_table()


def tdata(index, i, q, excluded=0):
    return (excluded << 43) | (index << 32) | ((q & 0xFFFF) << 16) | (i & 0xFFFF)


def exact_rhe(fraction):
    floor = math.floor(fraction)
    rest = fraction - floor
    if rest > Fraction(1, 2) or (rest == Fraction(1, 2) and floor % 2):
        floor += 1
    return floor


# Rounding helpers

@pytest.mark.parametrize("value, shift, expected", [
    (1, 1, 0), (3, 1, 2), (5, 1, 2), (-1, 1, 0), (-3, 1, -2), (-5, 1, -2),
    (2, 2, 0), (6, 2, 2), (10, 2, 2), (-6, 2, -2), (-10, 2, -2),
    (7, 2, 2), (-7, 2, -2), (9, 2, 2), (-9, 2, -2), (5, 0, 5), (3, -2, 12),
])
def test_rhe_ties_and_neighbours(value, shift, expected):
    assert model.rhe_shift(value, shift) == expected


def test_rhe_against_fractions():
    rng = random.Random(1)
    for _ in range(5000):
        value = rng.randint(-(1 << 40), 1 << 40)
        shift = rng.randint(1, 30)
        if rng.random() < 0.3:
            value = (value >> shift << shift) + (1 << (shift - 1))
        assert model.rhe_shift(value, shift) == exact_rhe(Fraction(value, 1 << shift))


def test_saturate_limits():
    stats = model.new_stats()
    assert model.saturate(32767, 16, stats, "x") == 32767
    assert model.saturate(32768, 16, stats, "x") == 32767
    assert model.saturate(-32769, 16, stats, "x") == -32768
    assert model.saturate(1 << 30, 19, stats, "x") == (1 << 18) - 1
    assert stats["x"] == 3


# Accumulation

def test_accumulate_saturates_and_ors_the_flag():
    beats = [(tdata(7, -32768, 32767), 3, 0)] * 9
    beats += [(tdata(8, 100, -100, excluded=1), 3, 0), (tdata(8, 5, 5), 3, 1)]
    (bank,), dropped = model.accumulate(beats, [(3, 1)])
    assert bank.sum_i[7] == -(1 << 18)
    assert bank.sum_q[7] == (1 << 18) - 1
    assert bank.excluded[8] == 1 and bank.sum_i[8] == 105
    assert dropped == 0


def test_accumulate_drops_other_modems_and_splits_requests():
    beats = [
        (tdata(1, 10, 0), 9, 0), (tdata(2, 10, 0), 9, 1),
        (tdata(1, 1, 2), 4, 0), (tdata(3, 7, 7), 5, 0), (tdata(2, 3, 4), 4, 1),
        (tdata(1, 100, 100), 5, 1),
    ]
    banks, dropped = model.accumulate(beats, [(4, 1), (5, 1)])
    assert dropped == 1
    assert (banks[0].sum_i[1], banks[0].sum_q[2], banks[0].sum_i[3]) == (1, 4, 0)
    assert (banks[1].sum_i[1], banks[1].sum_i[3]) == (100, 0)


def test_accumulate_rejects_a_stream_that_does_not_fit():
    beats = [(tdata(0, 1, 1), 2, 1)]
    with pytest.raises(ValueError):
        model.accumulate(beats, [(2, 2)])
    with pytest.raises(ValueError):
        model.accumulate(beats + beats, [(2, 1)])


# Load

@pytest.mark.parametrize("total, probes, expected", [
    (5, 1, 5), (5, 2, 2), (7, 2, 4), (-5, 2, -2), (-7, 2, -4),
    (10, 3, 2), (14, 3, 4), (-10, 4, -2), (6, 4, 2), (-6, 4, -2),
    (70000, 1, 32767), (-131072, 2, -32768), ((1 << 18) - 1, 4, 32767),
])
def test_load_scale(total, probes, expected):
    assert model.load_scale(total, probes) == expected


def test_excluded_word_loads_as_zero():
    bank = model.Bank()
    bank.add(tdata(12, 1000, -1000, excluded=1))
    bank.add(tdata(13, 1000, -1000))
    real, imag = model.load(bank, 1)
    assert (real[12], imag[12], real[13], imag[13]) == (0, 0, 1000, -1000)


# Twiddles

def test_default_table_has_no_near_ties():
    for r in range(model.OCTANT):
        for function in (math.cos, math.sin):
            scaled = 32768 * function(2 * math.pi * r / model.N)
            assert r == 0 or abs(scaled % 1 - 0.5) > 1e-6


def test_twiddle_octants_follow_the_exponential():
    for k in range(1024):
        for inverse in (False, True):
            real, imag = model.twiddle(k, TABLE, inverse)
            sign = 1 if inverse else -1
            exact = 32768 * cmath.exp(sign * 2j * math.pi * k / model.N)
            assert abs(real - exact.real) <= 1.0 and abs(imag - exact.imag) <= 1.0, k


def test_twiddle_reads_one_entry_of_any_table():
    rng = random.Random(2)
    table = [rng.getrandbits(32) & 0x7FFF7FFF for _ in range(model.OCTANT)]
    for entry in (0, 1, 77, 255):
        changed = list(table)
        changed[entry] ^= 0x00010001
        moved = {k for k in range(1024)
                 if model.twiddle(k, table, False) != model.twiddle(k, changed, False)}
        assert moved == {k for k in range(1024) if model.twiddle_entry(k) == entry}
    assert model.twiddle(256, table, True) == (23170, 23170)
    assert model.twiddle(768, table, True) == (-23170, 23170)
    assert model.twiddle_entry(256) is None and model.twiddle_entry(768) is None


def test_twiddle_symmetries_of_a_random_table():
    rng = random.Random(3)
    table = [rng.getrandbits(32) & 0x7FFF7FFF for _ in range(model.OCTANT)]
    for k in range(1, 512):
        c, s = model.twiddle_cos_sin(k, table)
        # W^(k+512) = -j W^k for the forward twiddle c - js
        assert model.twiddle_cos_sin(k + 512, table) == (-s, c)
        if k < 256:
            assert model.twiddle_cos_sin(512 - k, table) == (s, c)


# Transforms

def random_spectrum(seed, amplitude):
    rng = random.Random(seed)
    real = [rng.randint(-amplitude, amplitude) for _ in range(model.N)]
    imag = [rng.randint(-amplitude, amplitude) for _ in range(model.N)]
    return real, imag


def test_inverse_transform_matches_numpy():
    real, imag = random_spectrum(4, 20000)
    out_real, out_imag = model.inverse_transform(real, imag, TABLE)
    reference = np.fft.ifft(np.array(real) + 1j * np.array(imag))
    got = np.array(out_real) + 1j * np.array(out_imag)
    expected = reference[[model.bitrev11(p) for p in range(model.N)]]
    assert np.max(np.abs(got - expected)) < 2.5


def test_forward_transform_matches_numpy():
    rng = random.Random(5)
    taps = [complex(rng.randint(-300, 300), rng.randint(-300, 300)) for _ in range(model.N)]
    positions = [taps[model.bitrev11(p)] for p in range(model.N)]
    out_real, out_imag = model.forward_transform([int(t.real) for t in positions],
                                                 [int(t.imag) for t in positions], TABLE)
    got = np.array(out_real) + 1j * np.array(out_imag)
    reference = np.fft.fft(np.array(taps))
    assert np.max(np.abs(reference)) < 32000
    assert np.max(np.abs(got - reference)) < 40


def test_forward_transform_of_one_tap():
    tap = 37
    positions_real = [0] * model.N
    positions_imag = [0] * model.N
    positions_real[model.bitrev11(tap)] = 12000
    out_real, out_imag = model.forward_transform(positions_real, positions_imag, TABLE)
    for k in range(0, model.N, 13):
        expected = 12000 * cmath.exp(-2j * math.pi * k * tap / model.N)
        assert abs(out_real[k] - expected.real) < 8 and abs(out_imag[k] - expected.imag) < 8


def test_forward_transform_saturates_instead_of_wrapping():
    # taps 0 and 1024 sit at positions 0 and 1 and add to 40000 on even subcarriers.
    # W^0 is 32767 / 32768, so the odd subcarriers keep a residue of 1.
    real = [20000 if p < 2 else 0 for p in range(model.N)]
    stats = model.new_stats()
    out_real, _ = model.forward_transform(real, [0] * model.N, TABLE, stats)
    assert out_real[0] == 32767 and out_real[2] == 32767 and out_real[1] == 1
    assert stats["forward"] > 0


def test_inverse_then_forward_returns_the_spectrum():
    real, imag = random_spectrum(6, 8000)
    taps_real, taps_imag = model.inverse_transform(real, imag, TABLE)
    back_real, back_imag = model.forward_transform(taps_real, taps_imag, TABLE)
    error = np.abs(np.array(back_real) - real) + np.abs(np.array(back_imag) - imag)
    assert np.max(error) < 200 and np.mean(error) < 50


# Window and denoise

def test_window_wraps_and_clamps_length():
    assert model.tap_inside(3, 2040, 16) and model.tap_inside(2045, 2040, 16)
    assert not model.tap_inside(8, 2040, 16)
    assert all(model.tap_inside(t, 100, 4095) for t in range(model.N))
    assert not any(model.tap_inside(t, 100, 0) for t in range(model.N))


def test_noise_statistics():
    real = [0] * model.N
    imag = [0] * model.N
    for tap, value in ((0, 1000), (1, 3), (100, 4), (200, 2)):
        real[model.bitrev11(tap)] = value
    imag[model.bitrev11(200)] = -1
    assert model.noise_statistics(real, imag, 0, 8) == (21, 2040)
    assert model.noise_statistics(real, imag, 101, 2000) == (16, 48)


def test_denoise_threshold_is_strict():
    real = [0] * model.N
    imag = [0] * model.N
    for tap, value in ((2040, 4), (1, 3), (2, 5), (3, 4)):
        real[model.bitrev11(tap)] = value
    # mean noise power 16 / 8 = 2, times 8.0 gives 16, so power 9 goes and 16 stays
    stats = model.new_stats()
    out_real, _ = model.window_denoise(real, imag, 0, 2040, 0x80, stats)
    assert [out_real[model.bitrev11(t)] for t in (1, 2, 3, 2040)] == [0, 5, 4, 0]
    assert stats["denoised"] == 2038 and stats["windowed"] == 8


def test_full_window_and_zero_multiple_zero_nothing():
    real, imag = random_spectrum(7, 50)
    for start, length, multiple in ((9, 2048, 0xFF), (9, 3000, 0x80), (0, 64, 0)):
        out_real, out_imag = model.window_denoise(real, imag, start, length, multiple)
        inside = [p for p in range(model.N) if model.tap_inside(model.bitrev11(p), start, length)]
        assert all(out_real[p] == real[p] and out_imag[p] == imag[p] for p in inside)


# Regularized inverse

def test_reciprocal_is_the_truncated_quotient():
    rng = random.Random(8)
    divisors = [1, 2, 3, (1 << 32) - 1, 1 << 32, (1 << 33) - 1]
    divisors += [rng.randint(1, (1 << 33) - 1) for _ in range(2000)]
    for divisor in divisors:
        quotient, shift = model.reciprocal(divisor)
        normalized = divisor << shift
        assert 1 << 32 <= normalized < 1 << 33
        assert 1 << 23 <= quotient < 1 << 24
        assert quotient * normalized <= (1 << 56) - 1 < (quotient + 1) * normalized
    with pytest.raises(ValueError):
        model.reciprocal(0)


def test_gain_follows_the_regularized_inverse():
    rng = random.Random(9)
    for _ in range(2000):
        h = (rng.randint(-32768, 32767), rng.randint(-32768, 32767))
        lam = rng.choice([0, 1, 1 << 20, rng.getrandbits(32)])
        if h == (0, 0) and lam == 0:
            continue
        g = model.gain(h, lam)
        exact = complex(*h).conjugate() / (h[0] ** 2 + h[1] ** 2 + lam) * 2 ** 31
        for got, want in ((g[0], exact.real), (g[1], exact.imag)):
            want = max(-(1 << 23), min((1 << 23) - 1, want))
            assert abs(got - want) <= 1 + abs(want) * 2 ** -22


def test_gain_zero_divisor_and_large_shift():
    stats = model.new_stats()
    assert model.gain((0, 0), 0, stats) == (0, 0) and stats["zero_divisor"] == 1
    assert model.gain((0, 0), 5) == (0, 0)
    assert model.gain((1, -1), 0, stats) == ((1 << 23) - 1, (1 << 23) - 1)
    assert model.gain((-1, 0), 0) == (-(1 << 23), 0)
    assert stats["gain"] == 2


def test_gain_rounds_half_to_even():
    # D of 256 to 511 gives n = 24, so G = rhe(H Q / 2) and an odd Q is a tie
    ties = 0
    for lam in range(255, 511):
        quotient, shift = model.reciprocal(1 + lam)
        assert shift == 24
        g_re, _ = model.gain((1, 0), lam)
        _, g_im = model.gain((0, 1), lam)
        assert g_re == model.saturate(model.rhe_shift(quotient, 1), 24)
        assert g_im == model.rhe_shift(-quotient, 1)
        if quotient & 1 and quotient < (1 << 24) - 1:
            ties += 1
            assert g_re % 2 == 0 and g_im == -g_re
    assert ties > 50
    # D = 2^32 needs no shift and gives Q = 2^24 - 1
    assert model.reciprocal(1 << 32) == ((1 << 24) - 1, 0)
    assert model.gain((3, 0), (1 << 32) - 9) == (1, 0)


# Compounding

def test_compound_rounding_and_saturation():
    assert model.compound((1 << 16, 0), (1234, -4321)) == (1234, -4321)
    assert model.compound((1 << 15, 0), (3, 5)) == (2, 2)
    assert model.compound((1 << 15, 0), (-3, -5)) == (-2, -2)
    assert model.compound(((1 << 23) - 1, 0), (32767, -32768)) == (32767, -32768)
    assert model.compound((-(1 << 23), -(1 << 23)), (-32768, -32768)) == (0, 32767)


def test_set_checks():
    gains = [(1 << 16, 0)] * model.N
    word = model.pack_coefficients((100, -100), (-200, 200))
    good = [(word, 7, int(j == 1023)) for j in range(1024)]
    assert model.compound_set(gains, [word] * 1024, 7) == ([word] * 1024, False)

    other = list(good)
    other[10] = (word, 8, 0)
    result, error = model.compound_set(gains, other, 7)
    assert error and result[10] == 0 and result[9] == word and result[11] == word

    short = good[:500] + [(word, 7, 1)]
    result, error = model.compound_set(gains, short, 7)
    assert error and result[500] == word and result[501:] == [0] * 523

    long = good[:1023] + [(word, 7, 0), (word, 7, 0), (word, 7, 1)]
    result, error = model.compound_set(gains, long, 7)
    assert error and result == [word] * 1024


# Whole solve

def test_flat_channel_solve():
    level = (16384, 0)
    beats = [(tdata(k, *level), 0x3C, int(k == model.N - 1)) for k in range(model.N)]
    config = model.SolveConfig(0x3C, 1, lam=0, window_start=0, window_length=2048)
    current = [model.pack_coefficients((8192, 0), (0, 8192))] * 1024
    result = model.solve(beats, config, TABLE, current)
    for beat in result:
        first, second = model.unpack_coefficients(beat)
        assert abs(first[0] - 16384) <= 4 and abs(first[1]) <= 4
        assert abs(second[1] - 16384) <= 4 and abs(second[0]) <= 4


def test_register_round_trip():
    config = model.SolveConfig(0xA5, 3, 0x89ABCDEF, 2040, 4095, 0x7F)
    assert model.SolveConfig.from_registers(*config.registers()) == config


# Committed cases

def test_cases_match_the_generator():
    result = subprocess.run([sys.executable, str(MODEL_DIR / "gen_cases.py"), "--check"],
                            capture_output=True, text=True, timeout=120)
    assert result.returncode == 0, result.stdout + result.stderr


# Schedule check

def test_schedule_check_passes_on_the_specified_layout():
    result = subprocess.run([sys.executable, str(MODEL_DIR / "check_schedule.py")],
                            capture_output=True, text=True, timeout=120)
    assert result.returncode == 0, result.stdout + result.stderr


def test_schedule_check_fails_on_a_bad_layout():
    result = subprocess.run([sys.executable, str(MODEL_DIR / "check_schedule.py"),
                             "--layout", "bit0"], capture_output=True, text=True, timeout=120)
    assert result.returncode != 0
    assert "conflict" in result.stdout
