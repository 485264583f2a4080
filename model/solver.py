# =============================================================================
# solver.py : joint offset solver and coefficient generator model
# =============================================================================

import math

import numpy as np

# -----------------------------------------------------------------------------
# Formats and constants
# -----------------------------------------------------------------------------
TURN              = 1 << 16         # phase units per full turn
SCS_HZ            = 30000.0
SYMBOL_S          = 0.5e-3 / 14
USEFUL_RATIO      = 4096 / 4384     # T_useful / T_symbol
ITERATIONS        = 8
DMRS_TIMES        = (2, 5, 8, 11)
SYMBOLS           = 14

DET_FLOOR_MIN     = 0x1000          # 2.0 in Q5.11
DET_FLOOR_DEFAULT = 0x1000          # 2.0 in Q5.11
START_OFFSET      = 3511            # 1,500 Hz as a phase step per symbol

LAG_BITS          = 18
LAG_TOP           = 15              # rho_0 is normalized below 2^15
WORD_BITS         = 18              # data path and multiplier operands
CORDIC_BITS       = 18
CORDIC_STAGES     = 12
ONE_Q14           = 1 << 14
THIRD             = 21845           # 2^16 / 3
LEAK_SCALE        = 15308           # 2^15 x (4096 / 4384) / 2
VECTOR_TOP        = 15              # vectoring input magnitude below 2^15
FIT_BITS          = 35
DET_MAX           = 0x7FFF          # just below 16.0 in Q5.11
SINE_POINTS       = 128             # table points per quarter turn
SINE_ONE          = 1 << 16         # table scale
TWO_PI_Q8         = 1608            # round(2 pi 2^8)


def cordic_angles(stages):
    return [round(math.atan(2.0 ** -k) * TURN / (2 * math.pi)) for k in range(stages)]


def cordic_gain(stages):
    gain = 1.0
    for k in range(stages):
        gain *= math.sqrt(1.0 + 2.0 ** (-2 * k))
    return gain


ANGLES      = cordic_angles(CORDIC_STAGES)
UNIT_Q14    = round(ONE_Q14 / cordic_gain(CORDIC_STAGES))        # 9949
SINE_TABLE  = [round(math.sin(i * math.pi / (2 * SINE_POINTS)) * SINE_ONE)
               for i in range(SINE_POINTS + 1)]

RECIP_TABLE = [round(32768 / (1 + i / 64)) for i in range(65)]


# -----------------------------------------------------------------------------
# Integer helpers
# -----------------------------------------------------------------------------

def wrap(value, bits):
    mask = (1 << bits) - 1
    value &= mask
    return value - (1 << bits) if value >> (bits - 1) else value


def clamp(value, low, high):
    return max(low, min(high, value))


def cmul(a, b):
    return (a[0] * b[0] - a[1] * b[1], a[0] * b[1] + a[1] * b[0])


def conj(a):
    return (a[0], -a[1])


def shr(a, n):
    return (a[0] >> n, a[1] >> n)


def cwrap(a, bits):
    return (wrap(a[0], bits), wrap(a[1], bits))


def cadd(a, b):
    return (a[0] + b[0], a[1] + b[1])


def csub(a, b):
    return (a[0] - b[0], a[1] - b[1])


def cscale(a, k):
    return (a[0] * k, a[1] * k)


def bit_length(value):
    """Bit length of a two's complement value without its sign (-1 counts as 0)."""
    return (value if value >= 0 else ~value).bit_length()


# -----------------------------------------------------------------------------
# CORDIC
# -----------------------------------------------------------------------------
# Rotation turns (x, y) by z; vectoring turns (x, y) onto the x axis and adds
# its angle to z. Both carry the gain of the stages and fold the input by a
# half turn first, so the stages see at most a quarter turn. The fold inverts
# x and y bitwise (-x - 1) so that it costs no carry chain.

def cordic(x, y, z, vectoring, stages=CORDIC_STAGES, bits=CORDIC_BITS, angles=ANGLES):
    z = wrap(z, 16)
    x, y = wrap(x, bits), wrap(y, bits)
    if vectoring:
        fold = x < 0
    else:
        fold = ((z >> 15) & 1) != ((z >> 14) & 1)
    if fold:
        x, y, z = ~x, ~y, wrap(z + 32768, 16)
    for k in range(stages):
        up = (y < 0) if vectoring else (z >= 0)
        dx, dy = y >> k, x >> k
        if up:
            x, y, z = x - dx, y + dy, z - angles[k]
        else:
            x, y, z = x + dx, y - dy, z + angles[k]
        x, y, z = wrap(x, bits), wrap(y, bits), wrap(z, 16)
    return x, y, z


def rotate(vector, angle):
    x, y, _ = cordic(vector[0], vector[1], angle, False)
    return (x, y)


def vector_angle(vector, start=0):
    return cordic(vector[0], vector[1], start, True)[2]


# -----------------------------------------------------------------------------
# Reciprocal
# -----------------------------------------------------------------------------
# 1/x for x in Q5.11 (at least 1.0), as Q1.15: a 64-entry table over the
# mantissa with linear interpolation on the next 8 bits.

def reciprocal(x):
    x = clamp(x, 2048, 65535)
    pos = x.bit_length() - 1
    mantissa = (x << 15) >> pos
    index = (mantissa >> 9) & 63
    fraction = (mantissa >> 1) & 255
    step = RECIP_TABLE[index] - RECIP_TABLE[index + 1]
    value = RECIP_TABLE[index] - ((step * fraction) >> 8)
    return value >> (pos - 11)


def omega_from_theta(theta):
    return wrap((theta * THIRD + 32768) >> 16, 16)


def hz_from_omega(omega):
    return omega / TURN / SYMBOL_S


def omega_from_hz(hz):
    return round(hz * SYMBOL_S * TURN)


# -----------------------------------------------------------------------------
# Lags
# -----------------------------------------------------------------------------

def lags(corr_sum):
    r = [int(v) for v in corr_sum]
    diag = r[0] + r[1] + r[2] + r[3]
    r10, r20, r30, r21, r31, r32 = [(r[4 + 2 * i], r[5 + 2 * i]) for i in range(6)]
    lag1 = cadd(cadd(r10, r21), r32)
    lag2 = cadd(r20, r31)
    raw = [(3 * diag, 0), cscale(lag1, 4), cscale(lag2, 6), cscale(r30, 12)]
    shift = max(0, bit_length(raw[0][0]) - LAG_TOP)
    return [cwrap(shr(v, shift), LAG_BITS) for v in raw], shift


# -----------------------------------------------------------------------------
# One iteration
# -----------------------------------------------------------------------------
# The Newton step of each offset is the angle of (curvature, slope). Both are
# multiplied by D^3, D being the clamped fit determinant, which removes every
# division: slope_i D^3 = D^2 Im(conj(n_i) beta_i) -+ D Im(conj(n_1) n_2 t) and
# curvature_i D^3 = (14 D - kappa_p) |n_i|^2, where kappa_p = 108 + 3 |t|^2 -
# 12 Re(s3 conj(t)) = 78 - 48 cos(Delta) - 30 cos(2 Delta). The fit power
# sum Re(conj(n_i) b_i) / D is compared across iterations by cross products.

def im_conj(a, b):
    return a[0] * b[1] - a[1] * b[0]


def re_conj(a, b):
    return a[0] * b[0] + a[1] * b[1]


def sat(value, bits=WORD_BITS):
    return clamp(value, -(1 << (bits - 1)), (1 << (bits - 1)) - 1)


def csat(a, bits=WORD_BITS):
    return (sat(a[0], bits), sat(a[1], bits))


def magnitude_shift(values, top):
    length = max(bit_length(v) for v in values)
    return max(0, length - top)


def iterate(rho, theta_1, theta_2, det_floor):
    delta = wrap(theta_2 - theta_1, 16)

    # phase terms of the offset difference, Q2.14
    e = [rotate((UNIT_Q14, 0), k * delta) for k in (1, 2, 3)]
    s3 = cadd(cadd(e[0], e[1]), e[2])
    t = cwrap(cadd(cadd(e[0], cscale(e[1], 2)), cscale(e[2], 3)), WORD_BITS)
    det_3 = clamp((6 * ONE_Q14 - 4 * e[0][0] - 2 * e[1][0]) >> 3, 0, 65535)
    det_4 = clamp((12 * ONE_Q14 - 6 * e[0][0] - 4 * e[1][0] - 2 * e[2][0]) >> 3, 0, 65535)
    kappa_p = (78 * ONE_Q14 - 48 * e[0][0] - 30 * e[1][0]) >> 5          # Q9
    det = min(max(det_3, det_floor), DET_MAX)                            # Q5.11
    bend = max(0, ((14 * det) >> 2) - kappa_p)                           # Q9
    det_square = (det * det) >> 15                                       # Q7

    # rotated lags and their projections
    y = [[rotate(rho[d], -d * theta) for d in (1, 2, 3)] for theta in (theta_1, theta_2)]
    b = [cwrap(shr(cadd(cadd(v[0], v[1]), v[2]), 1), WORD_BITS) for v in y]
    beta = [cwrap(shr(cadd(cadd(v[0], cscale(v[1], 2)), cscale(v[2], 3)), 2), WORD_BITS)
            for v in y]

    # adjugate rows n_1 = 3 b_1 - s3 b_2 and n_2 = 3 b_2 - conj(s3) b_1
    cross_2 = (0, 0)
    cross_1 = (0, 0)
    for d in range(3):
        cross_2 = cadd(cross_2, shr(cmul(conj(s3), y[0][d]), 15))
        cross_1 = cadd(cross_1, shr(cmul(s3, y[1][d]), 15))
    n1 = csat(shr(csub(cscale(b[0], 3), cross_1), 2))
    n2 = csat(shr(csub(cscale(b[1], 3), cross_2), 2))

    # slope and curvature terms
    w = cwrap(shr(cmul(n2, t), 16), WORD_BITS)
    along_1 = wrap(im_conj(n1, beta[0]) >> 15, WORD_BITS)
    along_2 = wrap(im_conj(n2, beta[1]) >> 15, WORD_BITS)
    mixed = wrap(im_conj(n1, w) >> 16, WORD_BITS)
    power_1 = wrap(re_conj(n1, n1) >> 16, WORD_BITS)
    power_2 = wrap(re_conj(n2, n2) >> 16, WORD_BITS)
    slope_1 = det_square * along_1 - det * mixed
    slope_2 = det_square * along_2 + det * mixed
    curve_1 = bend * power_1
    curve_2 = bend * power_2
    fit = wrap((re_conj(n1, b[0]) + re_conj(n2, b[1])) >> 2, FIT_BITS)

    steps = []
    for slope, curve, theta in ((slope_1, curve_1, theta_1), (slope_2, curve_2, theta_2)):
        shift = magnitude_shift((slope, curve), VECTOR_TOP)
        steps.append(vector_angle((curve >> shift, slope >> shift), theta))

    trace = dict(theta_1=theta_1, theta_2=theta_2, det=det_4, det_3=det_3, fit=fit,
                 fit_det=det, n1=n1, n2=n2)
    return steps[0], steps[1], fit, det, det_4, trace


# -----------------------------------------------------------------------------
# Solve
# -----------------------------------------------------------------------------

def solve(corr_sum, det_floor=DET_FLOOR_DEFAULT):
    det_floor = max(det_floor, DET_FLOOR_MIN)
    rho, shift = lags(corr_sum)
    single = vector_angle(rho[1])
    theta_1 = 3 * START_OFFSET
    theta_2 = -3 * START_OFFSET
    best = None
    trace = []
    for _ in range(ITERATIONS):
        new_1, new_2, fit, fit_det, det, step = iterate(rho, theta_1, theta_2, det_floor)
        trace.append(step)
        # fit / fit_det above best_fit / best_det, both determinants positive
        if best is None or fit * best[1] > best[0] * fit_det:
            best = (fit, fit_det, theta_1, theta_2, det)
        theta_1, theta_2 = new_1, new_2
    _, _, theta_1, theta_2, det = best
    fallback = int(det < det_floor)
    if fallback:
        omega_1, omega_2 = omega_from_theta(single), 0
    else:
        omega_1, omega_2 = omega_from_theta(theta_1), omega_from_theta(theta_2)
    return dict(omega_1=omega_1, omega_2=omega_2, fallback=fallback, det=det,
                shift=shift, rho=rho, trace=trace)


def floor_next_to(corr_sum, below):
    """A floor one LSB above (below=True) or under the determinant it yields."""
    offset = 1 if below else -1
    floor = DET_FLOOR_DEFAULT
    for _ in range(64):
        target = max(solve(corr_sum, floor)["det"] + offset, DET_FLOOR_MIN)
        if target == floor:
            return floor
        floor = target
    raise ValueError("no floor next to the determinant")


# -----------------------------------------------------------------------------
# Float reference of the same algorithm
# -----------------------------------------------------------------------------

def solve_float(corr_sum, det_floor=DET_FLOOR_DEFAULT):
    r = [float(v) for v in corr_sum]
    c = [complex(r[4 + 2 * i], r[5 + 2 * i]) for i in range(6)]
    rho = np.array([3 * sum(r[:4]), 4 * (c[0] + c[3] + c[5]), 6 * (c[1] + c[4]), 12 * c[2]])
    d = np.arange(1, 4)
    floor = det_floor / 2048.0
    theta = np.array([1.0, -1.0]) * 3 * START_OFFSET * 2 * np.pi / TURN
    best = None
    for _ in range(ITERATIONS):
        u = np.exp(1j * np.outer(theta, d))
        delta = theta[1] - theta[0]
        s3 = np.sum(np.exp(1j * d * delta))
        t = np.sum(d * np.exp(1j * d * delta))
        det_3 = 9 - abs(s3) ** 2
        det_4 = 16 - abs(1 + s3) ** 2
        inv = 1.0 / max(det_3, floor)
        b = np.conj(u) @ rho[1:]
        beta = (np.conj(u) * d) @ rho[1:]
        n = np.array([3 * b[0] - s3 * b[1], 3 * b[1] - np.conj(s3) * b[0]])
        amp = n * inv
        fit = np.real(np.sum(np.conj(amp) * b))
        if best is None or fit > best[0]:
            best = (fit, theta.copy(), det_4)
        kappa = 14 - inv * (108 + 3 * abs(t) ** 2 - 12 * np.real(s3 * np.conj(t)))
        cross = np.array([amp[1] * t, amp[0] * np.conj(t)])
        numerator = np.imag(np.conj(amp) * (beta - cross))
        denominator = kappa * abs(amp) ** 2
        theta = np.angle(np.exp(1j * (theta + np.arctan2(numerator, denominator))))
    _, theta, det = best
    fallback = det < floor
    if fallback:
        omega = [np.angle(rho[1]) / 3, 0.0]
    else:
        omega = list(theta / 3)
    return dict(omega_hz=[w / (2 * np.pi * SYMBOL_S) for w in omega], fallback=int(fallback),
                det=det)


# -----------------------------------------------------------------------------
# Coefficient generator
# -----------------------------------------------------------------------------

def phasor(angle):
    """exp(j angle) in Q1.15 from a quarter-wave sine table and one correction."""
    angle &= 0xFFFF
    quadrant = angle >> 14
    within = angle & 0x3FFF
    index = (within + SINE_POINTS // 2) >> 7
    offset = within - (index << 7)                                       # -64 to 63
    sine = SINE_TABLE[index]
    cosine = SINE_TABLE[SINE_POINTS - index]
    step = offset * TWO_PI_Q8
    x = cosine - ((step * sine) >> 24)
    y = sine + ((step * cosine) >> 24)
    x, y = ((x, y), (-y, x), (-x, -y), (y, -x))[quadrant]
    return (clamp((x + 1) >> 1, -32768, 32767), clamp((y + 1) >> 1, -32768, 32767))


def leak(omega):
    return wrap((omega * LEAK_SCALE + 16384) >> 15, 16)


def coefficients(omega_1, omega_2, fallback, leak_enable=1):
    omega_1 = wrap(omega_1, 16)
    omega_2 = 0 if fallback else wrap(omega_2, 16)
    phi_1 = [phasor(omega_1 * l) for l in range(SYMBOLS)]
    phi_2 = [phasor(omega_2 * l) for l in range(SYMBOLS)]
    psi = [phasor((omega_1 - omega_2) * l) for l in range(SYMBOLS)]
    zero = (0, 0)

    if fallback:
        w_1 = [shr(conj(phi_1[l]), 4) for l in DMRS_TIMES]
        w_2 = [zero] * 4
        phi_2 = [zero] * SYMBOLS
        psi = [zero] * SYMBOLS
    else:
        # s = sum over m of conj(phi_1) phi_2 = sum of conj(psi), Q1.15
        s = (sum(psi[l][0] for l in DMRS_TIMES), -sum(psi[l][1] for l in DMRS_TIMES))
        s_q = shr(s, 4)
        magnitude = (s_q[0] * s_q[0] + s_q[1] * s_q[1]) >> 11
        det = clamp(16 * 2048 - magnitude, DET_FLOOR_MIN, 65535)
        r = reciprocal(det)
        w_1, w_2 = [], []
        for l in DMRS_TIMES:
            a_1, a_2 = conj(phi_1[l]), conj(phi_2[l])
            n_1 = csub(cscale(a_1, 4), shr(cmul(s_q, a_2), 11))
            n_2 = csub(cscale(a_2, 4), shr(cmul(conj(s_q), a_1), 11))
            w_1.append(tuple(clamp(v, -32768, 32767) for v in shr(cscale(shr(n_1, 2), r), 15)))
            w_2.append(tuple(clamp(v, -32768, 32767) for v in shr(cscale(shr(n_2, 2), r), 15)))

    if leak_enable:
        c_1, c_2 = (leak(omega_1), 0), (0 if fallback else leak(omega_2), 0)
    else:
        c_1, c_2 = zero, zero
    return w_1 + w_2 + phi_1 + phi_2 + psi + [c_1, c_2]


def pack(entry):
    return (entry[0] & 0xFFFF) | ((entry[1] & 0xFFFF) << 16)


# -----------------------------------------------------------------------------
# Correlation sum from de-spread DMRS samples
# -----------------------------------------------------------------------------

def correlation(z):
    """z[k][m][a] as complex ints; returns the 16 words in partition order."""
    z = np.asarray(z)
    flat = z.transpose(1, 0, 2).reshape(4, -1)
    re = flat.real.astype(np.int64)
    im = flat.imag.astype(np.int64)

    def entry(m, n):
        real = int(np.sum(re[m] * re[n]) + np.sum(im[m] * im[n]))
        imag = int(np.sum(im[m] * re[n]) - np.sum(re[m] * im[n]))
        return real, imag

    words = [entry(m, m)[0] for m in range(4)]
    for m, n in ((1, 0), (2, 0), (3, 0), (2, 1), (3, 1), (3, 2)):
        words.extend(entry(m, n))
    return words


# -----------------------------------------------------------------------------
# Float equalizer check of the coefficients
# -----------------------------------------------------------------------------

def equalizer_evm(slot_data, entries):
    """EVM in dB of a float equalizer that uses the coefficient entries."""
    y = slot_data["y"]
    grid = slot_data["data"]
    num_sub = slot_data["num_sub"]
    value = [complex(re, im) for re, im in entries]
    weights = [np.array(value[0:4]) / 8192.0, np.array(value[4:8]) / 8192.0]
    phases = [np.array(value[8:22]) / 32768.0, np.array(value[22:36]) / 32768.0]
    leaks = [value[50].real / 32768.0, value[51].real / 32768.0]

    pilots = grid[:, list(DMRS_TIMES)]
    z = y[:, list(DMRS_TIMES), :] / pilots[:, :, None]
    channel = [np.einsum("m,kma->ka", w, z) for w in weights]

    upper = np.zeros_like(y)
    lower = np.zeros_like(y)
    upper[:-1] = y[1:]
    lower[1:] = y[:-1]
    error = 0.0
    power = 0.0
    for l in range(SYMBOLS):
        if l in DMRS_TIMES:
            continue
        soft = 0
        effective = 0
        for i in range(2):
            cleaned = y[:, l, :] - leaks[i] * (upper[:, l, :] - lower[:, l, :])
            soft = soft + np.conj(phases[i][l]) * np.sum(np.conj(channel[i]) * cleaned, axis=1)
            effective = effective + channel[i] * phases[i][l]
        gain = np.sum(np.abs(effective) ** 2, axis=1)
        estimate = soft / gain
        error += np.sum(np.abs(estimate[1:-1] - grid[1:-1, l]) ** 2)
        power += np.sum(np.abs(grid[1:-1, l]) ** 2)
    return 10 * np.log10(error / power)


# -----------------------------------------------------------------------------
# Report
# -----------------------------------------------------------------------------

def _hz(theta):
    return theta / 3 / TURN / SYMBOL_S


def _corr(num_prb, f1, f2, snr_db, seed, **options):
    import channel
    slot = channel.make_slot(num_prb, f1, f2, snr_db, seed, **options)
    return slot, correlation(channel.despread_dmrs(slot))


def main():
    print("Solver model, START_OFFSET %d (%.0f Hz), DET_FLOOR %d (%.2f)"
          % (START_OFFSET, hz_from_omega(START_OFFSET), DET_FLOOR_DEFAULT, DET_FLOOR_DEFAULT / 2048))

    print("\n1. Offsets per iteration, +-1600 Hz, 273 PRB, 20 dB")
    slot, corr = _corr(273, 1600.0, -1600.0, 20, 1)
    result = solve(corr)
    reference = solve_float(corr)
    print("  iteration  offset_1 Hz  offset_2 Hz  det Q5.11  fit")
    for k, step in enumerate(result["trace"]):
        print("  %9d  %11.1f  %11.1f  %9d  %d" % (k, _hz(step["theta_1"]), _hz(step["theta_2"]),
                                                  step["det"], step["fit"]))
    print("  true       %11.1f  %11.1f" % (1600.0, -1600.0))
    print("  result     %11.1f  %11.1f  fallback %d" % (hz_from_omega(result["omega_1"]),
                                                        hz_from_omega(result["omega_2"]), result["fallback"]))
    print("  float      %11.1f  %11.1f  fallback %d" % (reference["omega_hz"][0],
                                                        reference["omega_hz"][1], reference["fallback"]))

    print("\n2. Review cases (offset difference, 100 PRB, 20 dB)")
    print("  case                 det Q5.11  floor  fallback  offset_1 Hz  offset_2 Hz  float Hz")
    rows = [("0 Hz", 0.0), ("6.5 Hz", 6.5), ("2268 Hz", 2268.0), ("9343 Hz", 9343.0)]
    for name, difference in rows:
        _, corr = _corr(100, difference / 2, -difference / 2, 20, 5)
        result = solve(corr)
        reference = solve_float(corr)
        print("  %-19s  %9d  %5d  %8d  %11.1f  %11.1f  %.0f/%.0f" % (
            name, result["det"], DET_FLOOR_DEFAULT, result["fallback"],
            hz_from_omega(result["omega_1"]), hz_from_omega(result["omega_2"]),
            reference["omega_hz"][0], reference["omega_hz"][1]))
    _, corr = _corr(24, 150.0, -150.0, 20, 12)
    for name, below in (("floor plus one LSB", False), ("floor minus one LSB", True)):
        floor = floor_next_to(corr, below)
        result = solve(corr, floor)
        print("  %-19s  %9d  %5d  %8d  %11.1f  %11.1f" % (
            name, result["det"], floor, result["fallback"],
            hz_from_omega(result["omega_1"]), hz_from_omega(result["omega_2"])))

    print("\n3. Stop and depart, one solve per slot (100 PRB, 20 dB)")
    print("  slot  true Hz     offset_1 Hz  offset_2 Hz  det Q5.11  fallback")
    for slot_index, offset in enumerate((0.0, 0.0, 200.0, 600.0, 1000.0, 1400.0, 1800.0)):
        _, corr = _corr(100, offset, -offset, 20, 20 + slot_index)
        result = solve(corr)
        print("  %4d  +-%-8.0f  %11.1f  %11.1f  %9d  %8d" % (
            slot_index, offset, hz_from_omega(result["omega_1"]), hz_from_omega(result["omega_2"]),
            result["det"], result["fallback"]))

    print("\n4. Fixed point against the float reference, 40 random slots")
    rng = np.random.default_rng(2027)
    errors = []
    agree = 0
    for run in range(40):
        f1, f2 = rng.uniform(-4600, 4600, 2)
        _, corr = _corr(int(rng.integers(4, 60)), f1, f2, rng.uniform(5, 30), 300 + run)
        result = solve(corr)
        reference = solve_float(corr)
        agree += int(result["fallback"] == reference["fallback"])
        if result["fallback"] or reference["fallback"]:
            continue
        fixed = (hz_from_omega(result["omega_1"]), hz_from_omega(result["omega_2"]))
        errors.append(max(abs(fixed[0] - reference["omega_hz"][0]),
                          abs(fixed[1] - reference["omega_hz"][1])))
    errors = np.sort(errors)
    print("  fallback decisions equal   %d of 40" % agree)
    print("  two-offset solves          %d" % len(errors))
    print("  offset error, median       %.1f Hz" % np.median(errors))
    print("  offset error, 90th pct     %.1f Hz" % errors[int(0.9 * (len(errors) - 1))])
    print("  within 20 Hz               %d" % np.sum(errors <= 20.0))

    print("\n5. Float equalizer EVM with the generated coefficients (100 PRB, 16QAM, 40 dB)")
    print("  offsets Hz     offsets used        ICI  leakage off  leakage on")
    for f1, f2, ici, solved in ((1600.0, 1600.0, True, False), (1600.0, -1600.0, True, False),
                                (1600.0, -1600.0, True, True), (1600.0, -1600.0, False, True)):
        slot, corr = _corr(100, f1, f2, 40, 3, modulation=4, ici=ici)
        if solved:
            result = solve(corr)
            omega_1, omega_2, fallback = result["omega_1"], result["omega_2"], result["fallback"]
        else:
            omega_1, omega_2 = omega_from_hz(f1), omega_from_hz(f2)
            fallback = int(f1 == f2)
        values = []
        for enable in (0, 1):
            entries = coefficients(omega_1, omega_2, fallback, enable)
            values.append(equalizer_evm(slot, entries))
        print("  %+5.0f/%+5.0f    %+6.0f/%+6.0f %s  %3s  %8.1f dB  %8.1f dB" % (
            f1, f2, hz_from_omega(omega_1), hz_from_omega(omega_2),
            "fallback" if fallback else "        ", "yes" if ici else "no", values[0], values[1]))


if __name__ == "__main__":
    main()
