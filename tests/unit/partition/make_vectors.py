#!/usr/bin/env python3
# =============================================================================
# make_vectors.py : partition unit-bench vectors from the model
# =============================================================================

import cmath
import os
import random
import sys

ROOT = os.path.abspath(os.path.join(os.path.dirname(__file__), "..", "..", ".."))
sys.path.insert(0, os.path.join(ROOT, "model"))

import partition  # noqa: E402

OUT_DIR = os.path.join(ROOT, "tests", "cases", "partition")
SEED    = 20261224

SYMBOLS       = 14
DMRS          = (2, 5, 8, 11)
SHARE_A_SUBCARRIERS = 41
SHARE_B_SUBCARRIERS = 35

# Tiles in stream order: (data subcarriers, coefficient bank, amplitude, kind).
# Bank 1 has large weights and leakage, so its full-scale tile saturates the
# estimates and cleaned samples. A weak-pilot tile saturates soft symbols and
# an empty tile has zero gain.
TILES = (
    (48, 0, 3000, "normal"),
    (48, 1, 3000, "normal"),
    (48, 0, 30000, "normal"),
    (48, 1, 30000, "normal"),
    (12, 0, 3000, "edge"),
    (48, 1, 20000, "weak_pilots"),
    (5, 0, 0, "empty"),
)


def q(value, frac_bits):
    return max(-32768, min(32767, int(round(value * (1 << frac_bits)))))


def complex_q(value, frac_bits):
    return (q(value.real, frac_bits), q(value.imag, frac_bits))


def coefficient_bank(omega_1, omega_2, leak_1, leak_2, weight):
    """52 entries of one bank, made up from two phase steps per symbol."""
    entries = []
    for omega in (omega_1, omega_2):
        for m in range(4):
            entries.append(complex_q(cmath.exp(-1j * omega * DMRS[m]) * weight, 13))
    for omega in (omega_1, omega_2):
        for l in range(SYMBOLS):
            entries.append(complex_q(cmath.exp(1j * omega * l), 15))
    for l in range(SYMBOLS):
        entries.append(complex_q(cmath.exp(1j * (omega_1 - omega_2) * l), 15))
    entries.append(complex_q(leak_1, 15))
    entries.append(complex_q(leak_2, 15))
    return entries


def random_sample(rng, amplitude):
    return (max(-32768, min(32767, int(rng.gauss(0, amplitude)))),
            max(-32768, min(32767, int(rng.gauss(0, amplitude)))))


def make_tile(rng, subcarriers, amplitude, kind, omega):
    """14 (n + 2) words of a tile: two rotating components plus noise."""
    words = []
    for k in range(subcarriers + 2):
        if kind == "empty" or kind == "edge" and k == subcarriers + 1:
            words.extend([[(0, 0)] * 4 for _ in range(SYMBOLS)])
            continue
        h = [[complex(rng.gauss(0, 1), rng.gauss(0, 1)) for _ in range(4)] for _ in range(2)]
        for l in range(SYMBOLS):
            scale = amplitude / 2000 if kind == "weak_pilots" and l in DMRS else amplitude
            word = []
            for a in range(4):
                value = scale * (h[0][a] * cmath.exp(1j * omega[0] * l) + 0.5 * h[1][a] * cmath.exp(1j * omega[1] * l))
                noise = random_sample(rng, scale / 20)
                word.append((max(-32768, min(32767, int(value.real) + noise[0])),
                             max(-32768, min(32767, int(value.imag) + noise[1]))))
            words.append(word)
    return words


def make_share(rng, subcarriers):
    words = []
    for _ in range(subcarriers * 4):
        words.append([random_sample(rng, 9000) for _ in range(4)])
    # one full-scale subcarrier to reach the accumulator's extremes
    words[0] = [(-32768, -32768)] * 4
    return words


def word_hex(word):
    return "%032x" % partition.pack_word(word)


def main():
    rng = random.Random(SEED)
    os.makedirs(OUT_DIR, exist_ok=True)

    omegas = ((0.031, -0.027), (0.012, -0.044))
    banks = (
        coefficient_bank(omegas[0][0], omegas[0][1], 0.021 + 0.004j, -0.019 + 0.003j, 0.25),
        coefficient_bank(omegas[1][0], omegas[1][1], 0.6 - 0.3j, -0.7 + 0.2j, 1.5),
    )

    share_a = make_share(rng, SHARE_A_SUBCARRIERS)
    share_b = make_share(rng, SHARE_B_SUBCARRIERS)
    tiles = [make_tile(rng, n, amp, kind, omegas[bank]) for n, bank, amp, kind in TILES]

    # stream: control nibble {pass, first, last, bank} and the word
    stream = []

    def add_share(share):
        for index, word in enumerate(share):
            control = (index == 0) << 2 | (index == len(share) - 1) << 1
            stream.append("%x%s" % (control, word_hex(word)))

    def add_tile(words, bank):
        for index, word in enumerate(words):
            control = 8 | (index == 0) << 2 | (index == len(words) - 1) << 1 | (bank if index == 0 else 0)
            stream.append("%x%s" % (control, word_hex(word)))

    add_share(share_a)
    add_tile(tiles[0], TILES[0][1])
    add_tile(tiles[1], TILES[1][1])
    add_share(share_b)
    for t in range(2, len(TILES)):
        add_tile(tiles[t], TILES[t][1])

    symbols = []
    stats = {}
    for t, (n, bank, _, _) in enumerate(TILES):
        results = partition.equalize_tile(tiles[t], banks[bank], stats)
        assert len(results) == 10 * n
        for index, (s_i, s_q, gain) in enumerate(results):
            last = index == len(results) - 1
            symbols.append("%x%016x" % (last, partition.pack_sym(s_i, s_q, gain)))

    correlation = []
    for share in (share_a, share_b):
        for index, value in enumerate(partition.correlate(share)):
            correlation.append("%x%016x" % (index == 15, partition.correlation_word(value)))

    coefficients = []
    for bank in banks:
        for re_part, im_part in bank:
            coefficients.append("%04x%04x" % (im_part & 0xFFFF, re_part & 0xFFFF))

    files = {
        "stream.hex": stream,
        "symbols.hex": symbols,
        "correlation.hex": correlation,
        "coefficients.hex": coefficients,
        "counts.hex": ["%08x" % len(stream), "%08x" % len(symbols), "%08x" % len(correlation), "%08x" % len(TILES)],
    }
    for name, lines in files.items():
        with open(os.path.join(OUT_DIR, name), "w") as handle:
            handle.write("// generated by tests/unit/partition/make_vectors.py\n")
            handle.write("\n".join(lines) + "\n")

    print("stream %d words, %d soft symbols, %d correlation words"
          % (len(stream), len(symbols), len(correlation)))
    for key in ("estimate_saturated", "cleaned_saturated", "symbol_saturated", "gain_clamped", "zero_gain"):
        print("%-20s %d" % (key, stats.get(key, 0)))


if __name__ == "__main__":
    main()
