# =============================================================================
# partition.py : bit-accurate model of the ulrx_part datapath
# =============================================================================

SYMBOLS      = 14
DMRS_SYMBOLS = (2, 5, 8, 11)
DATA_SYMBOLS = (0, 1, 3, 4, 6, 7, 9, 10, 12, 13)
ANTENNAS     = 4

WEIGHT_SHIFT = 13
LEAK_SHIFT   = 15
SUM_SHIFT    = 11
PHASE_SHIFT  = 15
CROSS_SHIFT  = 3
GAIN_SHIFT   = 4
SYMBOL_MAX   = 32767

COEF_WEIGHT_1 = 0
COEF_WEIGHT_2 = 4
COEF_PHASE_1  = 8
COEF_PHASE_2  = 22
COEF_CROSS    = 36
COEF_LEAK_1   = 50
COEF_LEAK_2   = 51


# -----------------------------------------------------------------------------
# Arithmetic
# -----------------------------------------------------------------------------
# Python's >> on a negative integer is a floor shift, as in the RTL.

def saturate(value, bits):
    low = -(1 << (bits - 1))
    high = (1 << (bits - 1)) - 1
    return max(low, min(high, value))


def cmul(a, b):
    return (a[0] * b[0] - a[1] * b[1], a[0] * b[1] + a[1] * b[0])


def cmul_conj(a, b):
    """conj(a) times b, as a lane forms it with its conjugate control set."""
    return (a[0] * b[0] + a[1] * b[1], a[0] * b[1] - a[1] * b[0])


def cadd(a, b):
    return (a[0] + b[0], a[1] + b[1])


def cshift(a, shift):
    return (a[0] >> shift, a[1] >> shift)


# -----------------------------------------------------------------------------
# Correlation accumulator
# -----------------------------------------------------------------------------

def correlate(words):
    """16 correlation words of one pass-one share, in result-word order."""
    diagonal = [0] * 4
    cross = {}
    for m in range(4):
        for n in range(m):
            cross[(m, n)] = (0, 0)

    for base in range(0, len(words), 4):
        z = words[base:base + 4]
        for m in range(4):
            for a in range(ANTENNAS):
                diagonal[m] += z[m][a][0] ** 2 + z[m][a][1] ** 2
        for m in range(4):
            for n in range(m):
                for a in range(ANTENNAS):
                    cross[(m, n)] = cadd(cross[(m, n)], cmul_conj(z[n][a], z[m][a]))

    result = list(diagonal)
    for pair in ((1, 0), (2, 0), (3, 0), (2, 1), (3, 1), (3, 2)):
        result.append(cross[pair][0])
        result.append(cross[pair][1])
    return result


def correlation_word(value):
    """Correlation result as the 64-bit sym_data word."""
    return value & ((1 << 64) - 1)


# -----------------------------------------------------------------------------
# Equalizer
# -----------------------------------------------------------------------------

def count(stats, key, hit):
    if stats is not None and hit:
        stats[key] = stats.get(key, 0) + 1


def estimate(z_words, weights, stats=None):
    """h[a] of one component at one subcarrier from its four DMRS words."""
    h = []
    for a in range(ANTENNAS):
        total = (0, 0)
        for m in range(4):
            total = cadd(total, cmul(weights[m], z_words[m][a]))
        shifted = cshift(total, WEIGHT_SHIFT)
        h.append((saturate(shifted[0], 16), saturate(shifted[1], 16)))
        count(stats, "estimate_saturated", h[-1] != shifted)
    return h


def divide(numerator, gain, stats=None):
    """Q3.12 soft-symbol part, truncated toward zero and saturated."""
    count(stats, "zero_gain", gain == 0)
    if gain == 0:
        return 0
    magnitude = abs(numerator)
    quotient = (magnitude << 19) // gain
    count(stats, "symbol_saturated", quotient > SYMBOL_MAX)
    quotient = min(quotient, SYMBOL_MAX)
    return -quotient if numerator < 0 else quotient


def equalize_tile(words, coef, stats=None):
    """Soft symbols of one tile as (s_i, s_q, gain), in result order."""
    slots = len(words) // SYMBOLS
    n = slots - 2
    y = [words[k * SYMBOLS:(k + 1) * SYMBOLS] for k in range(slots)]

    weights = (coef[COEF_WEIGHT_1:COEF_WEIGHT_1 + 4], coef[COEF_WEIGHT_2:COEF_WEIGHT_2 + 4])
    phases = (coef[COEF_PHASE_1:COEF_PHASE_1 + SYMBOLS], coef[COEF_PHASE_2:COEF_PHASE_2 + SYMBOLS])
    cross_phase = coef[COEF_CROSS:COEF_CROSS + SYMBOLS]
    leak = (coef[COEF_LEAK_1], coef[COEF_LEAK_2])

    # channel estimates
    h = []
    for k in range(slots):
        z_words = [y[k][l] for l in DMRS_SYMBOLS]
        h.append((estimate(z_words, weights[0], stats), estimate(z_words, weights[1], stats)))

    results = []
    for k in range(1, n + 1):
        h1, h2 = h[k]

        # antenna cross term and power
        cross = (0, 0)
        for a in range(ANTENNAS):
            cross = cadd(cross, cmul_conj(h2[a], h1[a]))
        cross = cshift(cross, SUM_SHIFT)
        power = 0
        for a in range(ANTENNAS):
            power += h1[a][0] ** 2 + h1[a][1] ** 2 + h2[a][0] ** 2 + h2[a][1] ** 2

        for l in DATA_SYMBOLS:
            q = (0, 0)
            for i in range(2):
                total = (0, 0)
                for a in range(ANTENNAS):
                    difference = (y[k + 1][l][a][0] - y[k - 1][l][a][0],
                                  y[k + 1][l][a][1] - y[k - 1][l][a][1])
                    product = cshift(cmul(leak[i], difference), LEAK_SHIFT)
                    raw = (y[k][l][a][0] - product[0], y[k][l][a][1] - product[1])
                    cleaned = (saturate(raw[0], 16), saturate(raw[1], 16))
                    count(stats, "cleaned_saturated", cleaned != raw)
                    total = cadd(total, cmul_conj(h[k][i][a], cleaned))
                q = cadd(q, cmul_conj(phases[i][l], cshift(total, SUM_SHIFT)))
            q = cshift(q, PHASE_SHIFT)

            gain = power + (cmul(cross_phase[l], cross)[0] >> CROSS_SHIFT)
            count(stats, "gain_clamped", gain < 0)
            gain = max(0, gain) >> GAIN_SHIFT

            results.append((divide(q[0], gain, stats), divide(q[1], gain, stats), gain))
    return results


def pack_sym(s_i, s_q, gain):
    return ((gain & 0xFFFFFFFF) << 32) | ((s_q & 0xFFFF) << 16) | (s_i & 0xFFFF)


def pack_word(antennas):
    """128-bit ingress word from four (I, Q) pairs."""
    word = 0
    for a, (i, q) in enumerate(antennas):
        word |= ((q & 0xFFFF) << 16 | (i & 0xFFFF)) << (32 * a)
    return word
