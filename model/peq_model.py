"""Bit-exact reference model of the Jubail-PEQ solver arithmetic."""

import math
from collections import Counter
from dataclasses import dataclass

N = 2048
STAGES = 11
SET_BEATS = N // 2
OCTANT = 256
TWIDDLE_DIAGONAL = 23170
QUOTIENT_NUMERATOR = (1 << 56) - 1


# Rounding and saturation

def rhe_shift(value, shift):
    """Return value / 2^shift rounded to the nearest integer, ties to even."""
    if shift <= 0:
        return value << -shift
    quotient = value >> shift
    remainder = value - (quotient << shift)
    half = 1 << (shift - 1)
    if remainder > half or (remainder == half and quotient & 1):
        quotient += 1
    return quotient


def saturate(value, bits, stats=None, key=None):
    high = (1 << (bits - 1)) - 1
    low = -(1 << (bits - 1))
    if value > high:
        value = high
    elif value < low:
        value = low
    else:
        return value
    if stats is not None:
        stats[key] += 1
    return value


def signed(value, bits):
    value &= (1 << bits) - 1
    if value >> (bits - 1):
        value -= 1 << bits
    return value


def bitrev11(position):
    result = 0
    for _ in range(STAGES):
        result = (result << 1) | (position & 1)
        position >>= 1
    return result


# Register fields

@dataclass
class SolveConfig:
    modem: int
    probes: int
    lam: int = 0
    window_start: int = 0
    window_length: int = N
    multiple: int = 0

    @classmethod
    def from_registers(cls, push, lam, window, denoise):
        return cls(modem=push & 0xFF,
                   probes=(push >> 8) & 0x7,
                   lam=lam & 0xFFFFFFFF,
                   window_start=window & 0x7FF,
                   window_length=(window >> 16) & 0xFFF,
                   multiple=denoise & 0xFF)

    def registers(self):
        push = (self.probes << 8) | self.modem
        window = (self.window_length << 16) | self.window_start
        return push, self.lam, window, self.multiple


# Twiddles

def default_twiddle_table():
    table = []
    for r in range(OCTANT):
        angle = 2 * math.pi * r / N
        cosine = min(32767, round(32768 * math.cos(angle)))
        sine = round(32768 * math.sin(angle))
        table.append(((sine & 0xFFFF) << 16) | (cosine & 0xFFFF))
    return table


def twiddle_entry(k):
    """Stored table entry that exponent k is derived from, None for W^256 and W^768."""
    octant = k >> 8
    r = k & 0xFF
    if octant & 1 == 0:
        return r
    if r == 0:
        return None
    return OCTANT - r


def twiddle_cos_sin(k, table):
    if not 0 <= k < 4 * OCTANT:
        raise ValueError(f"twiddle exponent {k} outside 0..1023")
    octant = k >> 8
    r = k & 0xFF

    def entry(index):
        word = table[index]
        return signed(word, 16), signed(word >> 16, 16)

    if octant == 0:
        return entry(r)
    if octant == 2:
        cosine, sine = entry(r)
        return -sine, cosine
    if r == 0:
        diagonal = TWIDDLE_DIAGONAL
        return (diagonal, diagonal) if octant == 1 else (-diagonal, diagonal)
    cosine, sine = entry(OCTANT - r)
    if octant == 1:
        return sine, cosine
    return -cosine, sine


def twiddle(k, table, inverse):
    """Complex multiplier (real, imaginary) for W^k, c - js forward and c + js inverse."""
    cosine, sine = twiddle_cos_sin(k, table)
    return (cosine, sine) if inverse else (cosine, -sine)


# Accumulation

class Bank:
    def __init__(self):
        self.sum_i = [0] * N
        self.sum_q = [0] * N
        self.excluded = [0] * N

    def add(self, tdata, stats=None):
        index = (tdata >> 32) & 0x7FF
        self.sum_i[index] = saturate(self.sum_i[index] + signed(tdata, 16), 19,
                                     stats, "accumulate")
        self.sum_q[index] = saturate(self.sum_q[index] + signed(tdata >> 16, 16), 19,
                                     stats, "accumulate")
        self.excluded[index] |= (tdata >> 43) & 1

    def word(self, index):
        return ((self.excluded[index] << 38)
                | ((self.sum_q[index] & 0x7FFFF) << 19)
                | (self.sum_i[index] & 0x7FFFF))


def probe_beat(tdata, tuser, tlast):
    return ((tlast & 1) << 72) | ((tuser & 0xFF) << 64) | (tdata & ((1 << 64) - 1))


def split_beat(beat):
    return beat & ((1 << 64) - 1), (beat >> 64) & 0xFF, (beat >> 72) & 1


def accumulate(beats, requests, stats=None):
    """Sum a probe stream into one bank per request, in queue order.

    beats holds (tdata, tuser, tlast) tuples in stream order and requests
    holds (modem, probe count) pairs. A probe belongs to the modem in the
    TUSER of its TLAST beat. Returns the banks and the number of dropped
    probes. A stream that ends before the last request, or runs on after it,
    is an error, because the block would stall it.
    """
    banks = []
    dropped = 0
    position = 0
    for modem, probes in requests:
        if not 1 <= probes <= 4:
            raise ValueError(f"probe count {probes} outside 1..4")
        bank = Bank()
        summed = 0
        while summed < probes:
            if position >= len(beats):
                raise ValueError(f"stream ends with modem {modem:#04x} at {summed} of {probes} probes")
            tdata, tuser, tlast = beats[position]
            position += 1
            if tuser == modem:
                bank.add(tdata, stats)
            if tlast:
                if tuser == modem:
                    summed += 1
                else:
                    dropped += 1
        banks.append(bank)
    if position != len(beats):
        raise ValueError(f"{len(beats) - position} beats follow the last request")
    return banks, dropped


# Load

LOAD_SHIFT = {1: 0, 2: 1, 3: 2, 4: 2}


def load_scale(total, probes, stats=None):
    return saturate(rhe_shift(total, LOAD_SHIFT[probes]), 16, stats, "load")


def load(bank, probes, stats=None):
    real = [0] * N
    imag = [0] * N
    for index in range(N):
        if bank.excluded[index]:
            continue
        real[index] = load_scale(bank.sum_i[index], probes, stats)
        imag[index] = load_scale(bank.sum_q[index], probes, stats)
    return real, imag


# Transforms

def inverse_transform(real, imag, table, stats=None):
    """Scaled DIF transform; position p of the result holds tap bitrev11(p)."""
    real = list(real)
    imag = list(imag)
    span = N // 2
    while span >= 1:
        step = (N // 2) // span
        factors = [twiddle(offset * step, table, inverse=True) for offset in range(span)]
        for base in range(0, N, 2 * span):
            for offset in range(span):
                top = base + offset
                bottom = top + span
                a_re, a_im = real[top], imag[top]
                b_re, b_im = real[bottom], imag[bottom]
                d_re = a_re - b_re
                d_im = a_im - b_im
                c, s = factors[offset]
                real[top] = saturate(rhe_shift(a_re + b_re, 1), 16, stats, "inverse")
                imag[top] = saturate(rhe_shift(a_im + b_im, 1), 16, stats, "inverse")
                real[bottom] = saturate(rhe_shift(d_re * c - d_im * s, 16), 16, stats, "inverse")
                imag[bottom] = saturate(rhe_shift(d_im * c + d_re * s, 16), 16, stats, "inverse")
        span //= 2
    return real, imag


def forward_transform(real, imag, table, stats=None):
    """Unscaled saturating DIT transform from bit-reversed to natural order."""
    real = list(real)
    imag = list(imag)
    span = 1
    while span < N:
        step = (N // 2) // span
        factors = [twiddle(offset * step, table, inverse=False) for offset in range(span)]
        for base in range(0, N, 2 * span):
            for offset in range(span):
                top = base + offset
                bottom = top + span
                b_re, b_im = real[bottom], imag[bottom]
                c, s = factors[offset]
                t_re = rhe_shift(b_re * c - b_im * s, 15)
                t_im = rhe_shift(b_im * c + b_re * s, 15)
                a_re, a_im = real[top], imag[top]
                real[top] = saturate(a_re + t_re, 16, stats, "forward")
                imag[top] = saturate(a_im + t_im, 16, stats, "forward")
                real[bottom] = saturate(a_re - t_re, 16, stats, "forward")
                imag[bottom] = saturate(a_im - t_im, 16, stats, "forward")
        span *= 2
    return real, imag


# Window and denoise

def tap_inside(tap, window_start, window_length):
    return (tap - window_start) % N < min(window_length, N)


def noise_statistics(real, imag, window_start, window_length):
    """Power sum and count of the taps outside the window, from bit-reversed positions."""
    noise_sum = 0
    noise_count = 0
    for position in range(N):
        if not tap_inside(bitrev11(position), window_start, window_length):
            noise_sum += real[position] ** 2 + imag[position] ** 2
            noise_count += 1
    assert noise_sum < 1 << 43 and noise_count < 1 << 12
    return noise_sum, noise_count


def window_denoise(real, imag, window_start, window_length, multiple, stats=None):
    noise_sum, noise_count = noise_statistics(real, imag, window_start, window_length)
    threshold = multiple * noise_sum
    real = list(real)
    imag = list(imag)
    for position in range(N):
        power = real[position] ** 2 + imag[position] ** 2
        if not tap_inside(bitrev11(position), window_start, window_length):
            key = "windowed"
        elif 16 * power * noise_count < threshold:
            key = "denoised"
        else:
            continue
        real[position] = 0
        imag[position] = 0
        if stats is not None:
            stats[key] += 1
    return real, imag


# Regularized inverse

def reciprocal(divisor):
    """Truncated 24-bit quotient Q and normalizing shift n for a 33-bit divisor."""
    if not 0 < divisor < 1 << 33:
        raise ValueError(f"divisor {divisor} outside 1..2^33-1")
    shift = 33 - divisor.bit_length()
    quotient = QUOTIENT_NUMERATOR // (divisor << shift)
    return quotient, shift


def gain(h, lam, stats=None):
    h_re, h_im = h
    divisor = h_re * h_re + h_im * h_im + lam
    if divisor == 0:
        if stats is not None:
            stats["zero_divisor"] += 1
        return 0, 0
    quotient, shift = reciprocal(divisor)
    g_re = saturate(rhe_shift(h_re * quotient, 25 - shift), 24, stats, "gain")
    g_im = saturate(rhe_shift(-h_im * quotient, 25 - shift), 24, stats, "gain")
    return g_re, g_im


# Compounding

def compound(g, c, stats=None):
    g_re, g_im = g
    c_re, c_im = c
    n_re = saturate(rhe_shift(g_re * c_re - g_im * c_im, 16), 16, stats, "compound")
    n_im = saturate(rhe_shift(g_re * c_im + g_im * c_re, 16), 16, stats, "compound")
    return n_re, n_im


def unpack_coefficients(tdata):
    first = (signed(tdata, 16), signed(tdata >> 16, 16))
    second = (signed(tdata >> 32, 16), signed(tdata >> 48, 16))
    return first, second


def pack_coefficients(first, second):
    word = 0
    for shift, value in zip((0, 16, 32, 48), (*first, *second)):
        word |= (value & 0xFFFF) << shift
    return word


def compound_set(gains, current, modem, stats=None):
    """New set from the gains and the current set with the set checks applied.

    current holds tdata words (TUSER the modem, TLAST on beat 1023) or
    (tdata, tuser, tlast) tuples. Returns the 1,024 new beats and whether the
    set had an error. An early TLAST beat is itself used, and only the beats
    after it give zeros.
    """
    beats = [item if isinstance(item, tuple) else (item, modem, int(j == SET_BEATS - 1))
             for j, item in enumerate(current)]
    error = False
    result = []
    ended = False
    for j in range(SET_BEATS):
        if ended or j >= len(beats):
            if not ended:
                error = True
                ended = True
            result.append(0)
            continue
        tdata, tuser, tlast = beats[j]
        if tuser != modem:
            error = True
            result.append(0)
        else:
            first, second = unpack_coefficients(tdata)
            result.append(pack_coefficients(compound(gains[2 * j], first, stats),
                                            compound(gains[2 * j + 1], second, stats)))
        if tlast and j < SET_BEATS - 1:
            error = True
            ended = True
    if not ended and beats[SET_BEATS - 1][2] == 0:
        error = True
    return result, error


# Solve

def transform_bank(bank, config, table, stats=None):
    real, imag = load(bank, config.probes, stats)
    real, imag = inverse_transform(real, imag, table, stats)
    real, imag = window_denoise(real, imag, config.window_start, config.window_length,
                                config.multiple, stats)
    return forward_transform(real, imag, table, stats)


def solve(source, config, table, current_set, stats=None):
    """New set for one solve from a bank or a list of (tdata, tuser, tlast) probe beats."""
    if isinstance(source, Bank):
        bank = source
    else:
        banks, _ = accumulate(source, [(config.modem, config.probes)], stats)
        bank = banks[0]
    h_real, h_imag = transform_bank(bank, config, table, stats)
    gains = [gain((h_real[k], h_imag[k]), config.lam, stats) for k in range(N)]
    result, _ = compound_set(gains, current_set, config.modem, stats)
    return result


def run_stream(beats, configs, table, current_sets, stats=None):
    """Every new set for a stream of probe beats and requests pushed in order."""
    banks, dropped = accumulate(beats, [(c.modem, c.probes) for c in configs], stats)
    sets = [solve(bank, config, table, current, stats)
            for bank, config, current in zip(banks, configs, current_sets)]
    return sets, dropped


def new_stats():
    return Counter()
