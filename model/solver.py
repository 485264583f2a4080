# =============================================================================
# solver.py : joint offset solver and coefficient generator model
# =============================================================================

import math
import sys

import numpy as np

# -----------------------------------------------------------------------------
# Formats and constants
# -----------------------------------------------------------------------------
TURN              = 1 << 16         # phase units per full turn
SCS_HZ            = 30000.0
SYMBOL_S          = 0.5e-3 / 14
USEFUL_RATIO      = 4096 / 4384     # T_useful / T_symbol
ITERATIONS        = 8
ITERATION_CYCLES  = 32
DMRS_TIMES        = (2, 5, 8, 11)
SYMBOLS           = 14

DET_FLOOR_MIN     = 0x1000          # 2.0 in Q5.11
DET_FLOOR_DEFAULT = 0x1000          # 2.0 in Q5.11
AMP_RATIO         = 2072            # 10^(-15/10) x 2^16, smaller over larger amplitude
KEEP_SLACK        = 10              # a later iterate is kept unless 2^-10 worse
STEP_BITS         = 12              # joint step limit, each step within 12 bits signed
STEP_CAP          = 1 << 20         # saturation of a step before the limit

LAG_TOP           = 14              # largest lag 1 to 3 component below 2^14
ONE               = 1 << 14         # 1.0 in Q14
THIRD             = 21845           # 2^16 / 3
LEAK_SCALE        = 15308           # 2^15 x (4096 / 4384) / 2
SINE_POINTS       = 128             # table points per quarter turn
SINE_ONE          = 1 << 16         # table scale
TWO_PI_Q8         = 1608            # round(2 pi 2^8)

GRID_POINTS       = 32              # start grid, theta_k = 2048 k
GRID_STEP         = TURN // GRID_POINTS
PEAK_BITS         = 12              # peak search over two grid steps
HESSIAN_POINTS    = 64              # step weights over |Delta|, 512 phase units a bin
HESSIAN_SHIFT     = 9

SINE_TABLE  = [round(math.sin(i * math.pi / (2 * SINE_POINTS)) * SINE_ONE)
               for i in range(SINE_POINTS + 1)]
RECIP_TABLE = [round(32768 / (1 + i / 64)) for i in range(65)]

COS_GRID = [round(math.cos(2 * math.pi * j / GRID_POINTS) * ONE) for j in range(GRID_POINTS)]
SIN_GRID = [round(math.sin(2 * math.pi * j / GRID_POINTS) * ONE) for j in range(GRID_POINTS)]


def _grid_c(m):
    return sum(math.cos(2 * math.pi * d * m / GRID_POINTS) for d in (1, 2, 3))


def _grid_det4(m):
    angle = 2 * math.pi * m / GRID_POINTS
    return 12 - 6 * math.cos(angle) - 4 * math.cos(2 * angle) - 2 * math.cos(3 * angle)


C_GRID    = [round(_grid_c(m) * (1 << 15)) for m in range(GRID_POINTS)]
INVD_GRID = [0] + [round((1 << 17) / (9 - _grid_c(m) ** 2)) for m in range(1, GRID_POINTS)]
DET4_GRID = [round(_grid_det4(m) * 2048) for m in range(GRID_POINTS)]


# The Newton step's weights A/B and P/C at the middle of each bin of |Delta|,
# scaled from radians to phase units. They set only the step length, since
# the step is zero exactly where the gradient is.
def _hessian_weights(i):
    t = math.cos((i + 0.5) * math.pi / HESSIAN_POINTS)
    a = 2 * t * t + 3 * t + 2
    b = 2 * t * t + 10 * t + 9
    p = 2 * t ** 3 + t * t - t + 1
    c = 2 * t ** 4 + 6 * t ** 3 + 17 * t * t + 16 * t + 8
    scale = TURN / (2 * math.pi)
    return round(a / b * scale * 4), round(p / c * scale * 16)


ALPHA_TABLE = [_hessian_weights(i)[0] for i in range(HESSIAN_POINTS)]
BETA_TABLE  = [_hessian_weights(i)[1] for i in range(HESSIAN_POINTS)]


# -----------------------------------------------------------------------------
# Value ranges
# -----------------------------------------------------------------------------
# Every named value is checked against its format as it is formed, and the
# largest magnitude is kept for the report.
FORMATS = {
    # name            bits  signed
    "rho":           (15,   True),
    "rho_rotated":   (16,   True),
    "grid_b":        (18,   True),
    "grid_cb":       (18,   True),
    "grid_n":        (20,   True),
    "grid_power":    (18,   True),
    "phasor":        (16,   True),
    "u":             (16,   False),
    "t":             (16,   True),
    "sine":          (16,   True),
    "t_2":           (16,   True),
    "t_3":           (16,   True),
    "u_2_norm":      (17,   False),
    "a_poly":        (18,   True),
    "p_poly":        (17,   True),
    "s_poly":        (18,   True),
    "d4_poly":       (18,   True),
    "s1":            (18,   True),
    "c":             (17,   True),
    "u_a":           (18,   True),
    "det":           (18,   True),
    "w_minus":       (17,   False),
    "b":             (18,   True),
    "beta":          (18,   True),
    "n":             (18,   True),
    "e":             (17,   True),
    "e_sum":         (18,   True),
    "e_difference":  (18,   True),
    "numerator":     (18,   True),
    "pivot":         (35,   False),
    "mantissa":      (16,   False),
    "reciprocal":    (16,   False),
    "raw_step":      (36,   True),
    "fit":           (18,   True),
    "det4":          (16,   False),
}

seen = {name: 0 for name in FORMATS}
overflow = {name: 0 for name in FORMATS}


def fmt(name, value):
    bits, signed = FORMATS[name]
    seen[name] = max(seen[name], abs(value))
    top = (1 << (bits - 1)) if signed else (1 << bits)
    if (signed and not -top <= value < top) or (not signed and not 0 <= value < top):
        overflow[name] += 1
    return value


def reset_ranges():
    for name in FORMATS:
        seen[name] = 0
        overflow[name] = 0


# -----------------------------------------------------------------------------
# Integer helpers
# -----------------------------------------------------------------------------

def wrap(value, bits):
    mask = (1 << bits) - 1
    value &= mask
    return value - (1 << bits) if value >> (bits - 1) else value


def clamp(value, low, high):
    return max(low, min(high, value))


def bit_length(value):
    """Bit length of a two's complement value without its sign (-1 counts as 0)."""
    return (value if value >= 0 else ~value).bit_length()


def shift(value, amount):
    """Right shift by amount, or left shift by -amount."""
    return value >> amount if amount >= 0 else value << -amount


def conj(a):
    return (a[0], -a[1])


def shr(a, n):
    return (a[0] >> n, a[1] >> n)


def cadd(a, b):
    return (a[0] + b[0], a[1] + b[1])


def csub(a, b):
    return (a[0] - b[0], a[1] - b[1])


def cmul(a, b):
    return (a[0] * b[0] - a[1] * b[1], a[0] * b[1] + a[1] * b[0])


def cscale(a, k):
    return (a[0] * k, a[1] * k)


# -----------------------------------------------------------------------------
# Phasor
# -----------------------------------------------------------------------------
# exp(j angle) in Q1.15 from a quarter-wave sine table and one first-order
# correction. The solver and the coefficient generator use the same one.

def phasor(angle):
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


# -----------------------------------------------------------------------------
# Reciprocal
# -----------------------------------------------------------------------------
# 2^30 / m for a mantissa m of 2^15 to 2^16 - 1: the top 6 fraction bits
# address a table, the next 8 interpolate between two entries.

def reciprocal_mantissa(mantissa):
    index = (mantissa >> 9) & 63
    fraction = (mantissa >> 1) & 255
    step = RECIP_TABLE[index] - RECIP_TABLE[index + 1]
    return RECIP_TABLE[index] - ((step * fraction) >> 8)


def reciprocal(x):
    """1/x for x in Q5.11, raised to 1.0, as Q1.15."""
    x = clamp(x, 2048, 65535)
    pos = x.bit_length() - 1
    return reciprocal_mantissa((x << 15) >> pos) >> (pos - 11)


def omega_from_theta(theta):
    return wrap((theta * THIRD + 32768) >> 16, 16)


def hz_from_omega(omega):
    return omega / TURN / SYMBOL_S


def omega_from_hz(hz):
    return round(hz * SYMBOL_S * TURN)


# -----------------------------------------------------------------------------
# Lags
# -----------------------------------------------------------------------------
# Lags 1 to 3 in 54-bit arithmetic, all shifted by the amount that brings the
# largest component below 2^14 (a left shift for small lags). rho_0 holds the
# noise power and is not used.

def lags(corr_sum):
    r = [int(v) for v in corr_sum]
    r10, r20, r30, r21, r31, r32 = [(r[4 + 2 * i], r[5 + 2 * i]) for i in range(6)]
    raw = [cscale(cadd(cadd(r10, r21), r32), 4), cscale(cadd(r20, r31), 6), cscale(r30, 12)]
    largest = max(bit_length(v) for lag in raw for v in lag)
    amount = largest - LAG_TOP
    rho = [(shift(v[0], amount), shift(v[1], amount)) for v in raw]
    for lag in rho:
        fmt("rho", lag[0])
        fmt("rho", lag[1])
    return rho, amount


# -----------------------------------------------------------------------------
# Start
# -----------------------------------------------------------------------------
# The stronger component first: the grid phase of the largest one-component
# projection b_k, then the peak of the one-component fit within one grid step
# either side, by successive approximation on the sign of its slope. The
# lags are turned back by that peak, so the stronger component sits at phase
# 0. The start is the best of the grid pairs (0, l) and (1, 31) with both
# amplitudes positive. The pair (1, 31) lies one step either side of the
# peak, where two close components of equal power put it. Pairs one grid step
# apart are skipped, since their det4 (0.76) is below the smallest floor.

START_PAIRS = [(k, l) for k, l in [(0, l) for l in range(1, GRID_POINTS)] + [(1, GRID_POINTS - 1)]
               if DET4_GRID[(l - k) % GRID_POINTS] >= DET_FLOOR_MIN]


def grid_projection(rho, k):
    total = 0
    for d in (1, 2, 3):
        j = (d * k) % GRID_POINTS
        total += rho[d - 1][0] * COS_GRID[j] + rho[d - 1][1] * SIN_GRID[j]
    return fmt("grid_b", total >> 14)


def slope(rho, theta):
    """Im(sum of d rho_d exp(-j d theta)), the slope of the one-component fit."""
    total = 0
    for d in (1, 2, 3):
        cosine, sine = phasor(d * theta)
        total += d * (rho[d - 1][1] * cosine - rho[d - 1][0] * sine)
    return total


def peak_phase(rho):
    b = [grid_projection(rho, k) for k in range(GRID_POINTS)]
    first = max(range(GRID_POINTS), key=lambda k: (b[k], -k))
    base = wrap((first - 1) * GRID_STEP, 16)
    offset = 0
    for bit in range(PEAK_BITS - 1, -1, -1):
        trial = offset | (1 << bit)
        if slope(rho, base + trial) >= 0:
            offset = trial
    return wrap(base + offset, 16), first


def rotate(rho, theta):
    rotated = []
    for d in (1, 2, 3):
        cosine, sine = phasor(d * theta)
        rotated.append((fmt("rho_rotated", (rho[d - 1][0] * cosine + rho[d - 1][1] * sine) >> 15),
                        fmt("rho_rotated", (rho[d - 1][1] * cosine - rho[d - 1][0] * sine) >> 15)))
    return rotated


def pair_start(rho):
    """Grid points (k, l) of the best start pair on the rotated lags, or None."""
    b = [grid_projection(rho, k) for k in range(GRID_POINTS)]
    best = None
    for k, l in START_PAIRS:
        m = (l - k) % GRID_POINTS
        cb_k = fmt("grid_cb", (C_GRID[m] * b[k]) >> 16)
        cb_l = fmt("grid_cb", (C_GRID[m] * b[l]) >> 16)
        n_k = fmt("grid_n", 3 * b[k] - 2 * cb_l)
        n_l = fmt("grid_n", 3 * b[l] - 2 * cb_k)
        power = fmt("grid_power", (3 * (b[k] * b[k] + b[l] * b[l]) - 4 * cb_k * b[l]) >> 17)
        fit = power * INVD_GRID[m]
        if n_k <= 0 or n_l <= 0:
            continue
        if best is None or fit > best[0]:
            best = (fit, k, l)
    return None if best is None else best[1:]


# -----------------------------------------------------------------------------
# One iteration
# -----------------------------------------------------------------------------

def iterate(rho, theta_1, theta_2):
    delta = wrap(theta_2 - theta_1, 16)

    # half-angle phasor of the offset difference
    cos_half, sin_half = phasor(delta >> 1)
    u = fmt("u", (sin_half * sin_half) >> 15)                      # 1 - cos Delta, Q14
    t = fmt("t", ONE - u)                                           # cos Delta
    sine = fmt("sine", (sin_half * cos_half) >> 15)                # sin Delta

    # polynomials in t, Q14
    t_2 = fmt("t_2", (t * t) >> 14)
    u_2 = u * u
    u_2_shift = max(0, u_2.bit_length() - 17)
    u_2_norm = fmt("u_2_norm", u_2 >> u_2_shift)
    a_poly = fmt("a_poly", 2 * t_2 + 3 * t + 2 * ONE)
    s_poly = fmt("s_poly", (12 * t_2 + 4 * t - 2 * ONE) >> 1)      # Q13
    d4_poly = fmt("d4_poly", t_2 + 2 * t + 2 * ONE)
    t_3 = fmt("t_3", (t_2 * t) >> 14)
    s1 = fmt("s1", (sine * s_poly) >> 13)
    c = fmt("c", ((2 * t + ONE) * (2 * t_2 - ONE)) >> 14)
    u_a = fmt("u_a", (u * a_poly) >> 14)
    det4 = fmt("det4", (u * d4_poly) >> 14)                        # 16 - |s|^2, Q5.11
    p_poly = fmt("p_poly", 2 * t_3 + t_2 - t + ONE)
    det = fmt("det", (u_a * p_poly) >> 13)                         # 9 - c^2, Q13

    # step weights by |Delta|
    index = (delta if delta >= 0 else ~delta) >> HESSIAN_SHIFT
    w_plus = ALPHA_TABLE[index]
    w_minus = fmt("w_minus", (u * BETA_TABLE[index]) >> 16)

    # projections of the lags rotated by -d theta_i
    b = []
    beta = []
    for theta in (theta_1, theta_2):
        real = []
        imag = []
        for d in (1, 2, 3):
            cosine, sine_d = phasor(d * theta)
            fmt("phasor", cosine)
            fmt("phasor", sine_d)
            real.append(rho[d - 1][0] * cosine + rho[d - 1][1] * sine_d)
            imag.append(rho[d - 1][1] * cosine - rho[d - 1][0] * sine_d)
        b.append(fmt("b", (real[0] + real[1] + real[2]) >> 16))
        beta.append(fmt("beta", (imag[0] + 2 * imag[1] + 3 * imag[2]) >> 17))

    # amplitudes times D, gradient terms and fit
    n = [fmt("n", (3 * b[0] * ONE - c * b[1]) >> 16),
         fmt("n", (3 * b[1] * ONE - c * b[0]) >> 16)]
    gradient = [det * beta[0] - s1 * n[1], det * beta[1] + s1 * n[0]]
    e_shift = max(0, max(bit_length(v) for v in gradient) - 16)
    e = [fmt("e", v >> e_shift) for v in gradient]
    fit = fmt("fit", (b[0] * n[0] + b[1] * n[1]) >> 15)
    e_sum = fmt("e_sum", e[0] + e[1])
    e_difference = fmt("e_difference", e[0] - e[1])
    numerator = [fmt("numerator", (w_plus * e_sum + w_minus * e_difference) >> 16),
                 fmt("numerator", (w_plus * e_sum - w_minus * e_difference) >> 16)]

    # Newton steps through the reciprocal of u^2 |n_i|
    steps = []
    for i in range(2):
        signed = -numerator[i] if n[i] < 0 else numerator[i]
        pivot = fmt("pivot", u_2_norm * abs(n[i]))
        if pivot == 0:
            steps.append(STEP_CAP if signed >= 0 else -STEP_CAP)
            continue
        exponent = pivot.bit_length() - 16
        mantissa = fmt("mantissa", shift(pivot, exponent))
        inverse = fmt("reciprocal", reciprocal_mantissa(mantissa))
        raw = fmt("raw_step", signed * inverse)
        amount = e_shift - u_2_shift - exponent - 4
        if amount > 0 and bit_length(raw) + amount > 21:
            value = STEP_CAP if raw >= 0 else -STEP_CAP
        else:
            value = clamp(shift(raw, -amount), -STEP_CAP, STEP_CAP)
        steps.append(value)

    # joint limit by a power of two, so the step keeps its direction
    limit_shift = max(0, max(bit_length(v) for v in steps) - (STEP_BITS - 1))
    steps = [v >> limit_shift for v in steps]

    record = dict(theta_1=theta_1, theta_2=theta_2, fit=fit, det=det, det4=det4, s1=s1, n=n, steps=steps)
    return wrap(theta_1 + steps[0], 16), wrap(theta_2 + steps[1], 16), record


# -----------------------------------------------------------------------------
# Solve
# -----------------------------------------------------------------------------

def keeps(new, best):
    """A later iterate replaces the kept one unless its fit is clearly lower."""
    return new >= best - (best >> KEEP_SLACK)


def solve(corr_sum, det_floor=DET_FLOOR_DEFAULT):
    det_floor = max(det_floor, DET_FLOOR_MIN)
    rho, amount = lags(corr_sum)
    peak, first = peak_phase(rho)
    rotated = rotate(rho, peak)
    start = pair_start(rotated)
    theta_1, theta_2 = (0, 0) if start is None else (wrap(start[0] * GRID_STEP, 16),
                                                       wrap(start[1] * GRID_STEP, 16))
    best = None
    trace = []
    for _ in range(ITERATIONS):
        theta_1, theta_2, record = iterate(rotated, theta_1, theta_2)
        trace.append(record)
        n = record["n"]
        if n[0] > 0 and n[1] > 0:
            if best is None or keeps(record["fit"] * best["det"], best["fit"] * record["det"]):
                best = record

    cause = ""
    if start is None or best is None:
        cause = "no fit"
    elif best["det4"] < det_floor:
        cause = "det"
    elif min(best["n"]) << 16 < AMP_RATIO * max(best["n"]):
        cause = "ratio"

    if cause == "":
        omega = (omega_from_theta(wrap(best["theta_1"] + peak, 16)),
                 omega_from_theta(wrap(best["theta_2"] + peak, 16)))
    elif cause == "ratio":
        strong = best["theta_1"] if best["n"][0] >= best["n"][1] else best["theta_2"]
        omega = (omega_from_theta(wrap(strong + peak, 16)), 0)
    else:
        omega = (omega_from_theta(peak), 0)
    return dict(omega_1=omega[0], omega_2=omega[1], fallback=int(cause != ""), cause=cause,
                det=best["det4"] if best else 0, peak=peak, first=first, start=start, rho=rho,
                shift=amount, trace=trace)


def floor_next_to(corr_sum, below):
    """A floor one LSB above the kept determinant (below=True) or equal to it."""
    det = solve(corr_sum)["det"]
    floor = det + 1 if below else det
    if floor <= DET_FLOOR_MIN:
        raise ValueError("determinant too small for a floor case")
    return floor


# -----------------------------------------------------------------------------
# Float reference of the same algorithm
# -----------------------------------------------------------------------------
# Exact Gauss-Newton weights, a step scaled to exactly the limit, a peak
# found by bisection, and the same start, keep rule and fallback tests.

D_INDEX = np.arange(1, 4)


def solve_float(corr_sum, det_floor=DET_FLOOR_DEFAULT):
    r = [float(v) for v in corr_sum]
    pairs = [complex(r[4 + 2 * i], r[5 + 2 * i]) for i in range(6)]
    lag = np.array([4 * (pairs[0] + pairs[3] + pairs[5]), 6 * (pairs[1] + pairs[4]), 12 * pairs[2]])
    floor = max(det_floor, DET_FLOOR_MIN) / 2048.0

    def geometry(delta):
        cosine = np.cos(D_INDEX * delta)
        return cosine.sum(), (D_INDEX * np.sin(D_INDEX * delta)).sum(), (D_INDEX ** 2 * cosine).sum()

    def projection(theta):
        return (lag * np.exp(-1j * D_INDEX * theta)).sum().real

    def slope(theta):
        return (D_INDEX * lag * np.exp(-1j * D_INDEX * theta)).sum().imag

    # stronger component, then the second on the grid with the first held
    grid_step = 2 * np.pi / GRID_POINTS
    first = max(range(GRID_POINTS), key=lambda k: (projection(k * grid_step), -k))
    low, high = (first - 1) * grid_step, (first + 1) * grid_step
    for _ in range(40):
        middle = (low + high) / 2
        low, high = (middle, high) if slope(middle) >= 0 else (low, middle)
    peak = (low + np.pi) % (2 * np.pi) - np.pi
    start = None
    for k, l in START_PAIRS:
        b_k, b_l = projection(peak + k * grid_step), projection(peak + l * grid_step)
        c = geometry((l - k) * grid_step)[0]
        n_k, n_l = 3 * b_k - c * b_l, 3 * b_l - c * b_k
        if n_k <= 0 or n_l <= 0:
            continue
        fit = (b_k * n_k + b_l * n_l) / (9 - c * c)
        if start is None or fit > start[0]:
            start = (fit, k, l)

    best = None
    if start is not None:
        theta = (peak + np.array(start[1:]) * grid_step + np.pi) % (2 * np.pi) - np.pi
        for _ in range(ITERATIONS):
            rotated = [lag * np.exp(-1j * D_INDEX * t) for t in theta]
            b_i = np.array([y.sum().real for y in rotated])
            beta = np.array([(D_INDEX * y).sum().imag for y in rotated])
            c, s1, c2 = geometry(theta[1] - theta[0])
            det = 9 - c * c
            n = np.array([3 * b_i[0] - c * b_i[1], 3 * b_i[1] - c * b_i[0]])
            fit = b_i @ n
            if n.min() > 0 and (best is None or fit * best[1] >= best[0] * det * (1 - 2.0 ** -KEEP_SLACK)):
                best = (fit, det, theta.copy(), n.copy())
            square = s1 * s1
            k_term = 14 * det - 3 * square
            m_term = c2 * det - c * square
            e = np.array([det * beta[0] - s1 * n[1], det * beta[1] + s1 * n[0]])
            numerator = det * np.array([k_term * e[0] - m_term * e[1], k_term * e[1] - m_term * e[0]])
            with np.errstate(all="ignore"):
                step = numerator / ((k_term - m_term) * (k_term + m_term) * n)
            step[~np.isfinite(step)] = 0.0
            limit = 2 * np.pi * 2048 / TURN
            if np.max(np.abs(step)) > limit:
                step *= limit / np.max(np.abs(step))
            theta = (theta + step + np.pi) % (2 * np.pi) - np.pi

    single = peak / 3
    if best is None:
        return dict(omega_hz=[single / (2 * np.pi * SYMBOL_S), 0.0], fallback=1, cause="no fit")
    _, _, theta, n = best
    delta = theta[1] - theta[0]
    det4 = 12 - 6 * np.cos(delta) - 4 * np.cos(2 * delta) - 2 * np.cos(3 * delta)
    if det4 < floor:
        return dict(omega_hz=[single / (2 * np.pi * SYMBOL_S), 0.0], fallback=1, cause="det")
    if n.min() * TURN < AMP_RATIO * n.max():
        strong = theta[int(np.argmax(n))] / 3
        return dict(omega_hz=[strong / (2 * np.pi * SYMBOL_S), 0.0], fallback=1, cause="ratio")
    return dict(omega_hz=list(theta / 3 / (2 * np.pi * SYMBOL_S)), fallback=0, cause="")


# -----------------------------------------------------------------------------
# Coefficient generator
# -----------------------------------------------------------------------------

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

def _slot_corr(num_prb, f1, f2, snr_db, seed, **options):
    import channel
    slot = channel.make_slot(num_prb, f1, f2, snr_db, seed, **options)
    return slot, correlation(channel.despread_dmrs(slot))


def ideal_corr(f1, f2, power_2=1.0):
    """Correlation words of an exact two-offset matrix, without noise or cross term."""
    u = [np.exp(2j * np.pi * f * 3 * SYMBOL_S) for f in (f1, f2)]
    scale = float(1 << 36)
    words = [int(scale * (1 + power_2))] * 4
    for m, n in ((1, 0), (2, 0), (3, 0), (2, 1), (3, 1), (3, 2)):
        value = scale * (u[0] ** (m - n) + power_2 * u[1] ** (m - n))
        words.extend([int(round(value.real)), int(round(value.imag))])
    return words


def offsets_hz(result):
    return (hz_from_omega(result["omega_1"]), hz_from_omega(result["omega_2"]))


DMRS_PER_PRB = 48                   # de-spread samples per PRB and DMRS symbol, 4 antennas


def noise_ratio(corr_sum, result, num_prb):
    """p_min sqrt(N) / rho_0 of a two-offset solve, in float at its offsets."""
    r = [float(v) for v in corr_sum]
    rho_0 = sum(r[0:4])
    r10, r20, r30, r21, r31, r32 = [complex(r[4 + 2 * i], r[5 + 2 * i]) for i in range(6)]
    rho = np.array([4 * (r10 + r21 + r32), 6 * (r20 + r31), 12 * r30])
    theta = [3 * 2 * math.pi * result[name] / TURN for name in ("omega_1", "omega_2")]
    v = np.array([[np.exp(1j * d * t) for t in theta] for d in (1, 2, 3)])
    amplitude = np.linalg.solve(np.real(v.conj().T @ v), np.real(v.conj().T @ rho))
    return min(amplitude) * math.sqrt(DMRS_PER_PRB * num_prb) / rho_0


def pair_error(found, f1, f2):
    return min(max(abs(found[0] - f1), abs(found[1] - f2)), max(abs(found[0] - f2), abs(found[1] - f1)))


def _mark(result):
    return {"": "", "det": "det", "ratio": "ratio", "no fit": "no fit"}[result["cause"]]


def main():
    reset_ranges()
    print("Solver model: grid of %d phases, %d iterations, DET_FLOOR %.2f, AMP_RATIO %d (-15 dB)"
          % (GRID_POINTS, ITERATIONS, DET_FLOOR_DEFAULT / 2048, AMP_RATIO))

    print("\n1. Iterations on the synthetic channel, +-1600 Hz, 273 PRB, 20 dB")
    _, corr = _slot_corr(273, 1600.0, -1600.0, 20, 1)
    result = solve(corr)
    peak = result["peak"]
    print("  peak %+.0f Hz (grid point %d), start %+.0f / %+.0f Hz (pair %d, %d from the peak)" % (
        hz_from_omega(omega_from_theta(peak)), result["first"],
        *[hz_from_omega(omega_from_theta(wrap(peak + k * GRID_STEP, 16))) for k in result["start"]],
        *result["start"]))
    print("  iteration  offset_1 Hz  offset_2 Hz  det4 Q5.11  fit     step_1  step_2")
    for k, step in enumerate(result["trace"]):
        print("  %9d  %11.1f  %11.1f  %10d  %6d  %6d  %6d" % (
            k, hz_from_omega(omega_from_theta(wrap(step["theta_1"] + peak, 16))),
            hz_from_omega(omega_from_theta(wrap(step["theta_2"] + peak, 16))),
            step["det4"], step["fit"], step["steps"][0], step["steps"][1]))
    reference = solve_float(corr)
    print("  result     %11.1f  %11.1f  fallback %d" % (*offsets_hz(result), result["fallback"]))
    print("  float      %11.1f  %11.1f  fallback %d" % (*reference["omega_hz"], reference["fallback"]))

    print("\n2. Determinant cases (offset difference, 100 PRB, 20 dB) and review cases")
    print("   (exact two-offset matrix, then 273 PRB at 20 dB)")
    print("  case                       true Hz          det4   cause   result Hz        slot result Hz   cause")
    cases = [("difference 0 Hz",          0.0,     0.0,     1.0),
             ("difference 6.5 Hz",        3.25,    -3.25,   1.0),
             ("difference 2,268 Hz",      1134.0,  -1134.0, 1.0),
             ("difference 9,343 Hz",      4671.5,  -4671.5, 1.0),
             ("equal power +-1,167 Hz",   1167.0,  -1167.0, 1.0),
             ("+1,600 / -800 Hz",         1600.0,  -800.0,  1.0),
             ("+-2,269 Hz",               2269.0,  -2269.0, 1.0),
             ("+1,600 / -1,600 at -10 dB", 1600.0, -1600.0, 0.1),
             ("+1,600 / -800 at -14 dB",  1600.0,  -800.0,  10 ** -1.4),
             ("+1,600 Hz alone",          1600.0,  -1600.0, 0.0),
             ("second at -20 dB",         1600.0,  -1600.0, 0.01),
             ("both at 0 Hz",             0.0,     0.0,     1.0)]
    for name, f1, f2, power_2 in cases:
        ideal = solve(ideal_corr(f1, f2, power_2))
        slot_result = solve(_slot_corr(273 if not name.startswith("difference") else 100,
                                       f1, f2, 20, 5, power_2=power_2)[1])
        print("  %-25s  %+6.0f/%+6.0f  %6d  %-6s  %+6.0f/%+6.0f  %+6.0f/%+6.0f  %s" % (
            name, f1, f2, ideal["det"], _mark(ideal), *offsets_hz(ideal), *offsets_hz(slot_result),
            _mark(slot_result)))
    _, corr = _slot_corr(24, 600.0, -600.0, 20, 12)
    kept = solve(corr)["det"]
    for name, floor in (("floor one LSB below det4", kept - 1), ("floor equal to det4", kept),
                        ("floor one LSB above det4", kept + 1)):
        result = solve(corr, floor)
        print("  %-25s  floor %5d    %6d  %-6s  %+6.0f/%+6.0f" % (
            name, floor, result["det"], _mark(result), *offsets_hz(result)))

    print("\n3. Equal-power sweep on exact matrices, +-250 to +-2,500 Hz in 25 Hz steps")
    misses = []
    errors = []
    for f in range(250, 2501, 25):
        result = solve(ideal_corr(f, -f))
        error = pair_error(offsets_hz(result), f, -f)
        errors.append(error)
        if result["fallback"] or error > 50:
            misses.append("%d Hz (%s%.0f Hz off)" % (f, "fallback, " if result["fallback"] else "", error))
    print("  rows %d, fallback or more than 50 Hz off: %d" % (len(errors), len(misses)))
    for text in misses:
        print("    " + text)
    print("  median error %.1f Hz, rows within 1 Hz %d" % (np.median(errors), sum(e <= 1 for e in errors)))

    print("\n4. Power-ratio sweep on exact matrices, 100 random pairs (offsets within")
    print("   +-4 kHz and at least 1 kHz apart), fallback or more than 50 Hz off")
    rng = np.random.default_rng(7)
    pairs = []
    while len(pairs) < 100:
        f1, f2 = rng.uniform(-4000, 4000, 2)
        if abs(f1 - f2) >= 1000:
            pairs.append((f1, f2))
    print("  second component  misses  fallbacks")
    sweep_misses = 0
    for level in (0, -4, -8, -10, -12, -14):
        missed = fallbacks = 0
        for f1, f2 in pairs:
            result = solve(ideal_corr(f1, f2, 10 ** (level / 10)))
            fallbacks += result["fallback"]
            missed += result["fallback"] or pair_error(offsets_hz(result), f1, f2) > 50
        sweep_misses += missed
        print("  %+10d dB      %6d  %9d" % (level, missed, fallbacks))

    print("\n5. Fixed point against the float reference, 40 random slots (offsets within")
    print("   +-4 kHz and 1 kHz apart, 8 to 273 PRB, 0 to 30 dB)")
    rng = np.random.default_rng(2027)
    agree = 0
    differences = []
    truth = []
    for run in range(40):
        while True:
            f1, f2 = rng.uniform(-4000, 4000, 2)
            if abs(f1 - f2) >= 1000:
                break
        _, corr = _slot_corr(int(rng.integers(8, 274)), f1, f2, rng.uniform(0, 30), 300 + run)
        result = solve(corr)
        reference = solve_float(corr)
        agree += int(result["fallback"] == reference["fallback"])
        if result["fallback"] or reference["fallback"]:
            continue
        found = offsets_hz(result)
        differences.append(pair_error(found, *reference["omega_hz"]))
        truth.append(pair_error(found, f1, f2))
    print("  fallback decisions equal   %d of 40" % agree)
    print("  two-offset solves          %d" % len(differences))
    print("  against float, median/p90  %.1f / %.1f Hz" % (np.median(differences), np.percentile(differences, 90)))
    print("  against truth, median/p90  %.1f / %.1f Hz" % (np.median(truth), np.percentile(truth, 90)))

    print("\n6. Float equalizer EVM with the generated coefficients (100 PRB, 16QAM, 30 dB)")
    print("  true Hz         solved Hz              two offsets   one offset   leakage on")
    for f1, f2 in ((1600.0, -1600.0), (1600.0, -800.0), (1167.0, -1167.0), (2269.0, -2269.0)):
        slot, corr = _slot_corr(100, f1, f2, 30, 3, modulation=4)
        result = solve(corr)
        values = [equalizer_evm(slot, coefficients(result["omega_1"], result["omega_2"], result["fallback"], 0)),
                  equalizer_evm(slot, coefficients(result["omega_1"], 0, 1, 0)),
                  equalizer_evm(slot, coefficients(result["omega_1"], result["omega_2"], result["fallback"], 1))]
        print("  %+5.0f/%+5.0f    %+6.0f/%+6.0f %-8s  %8.1f dB  %8.1f dB  %8.1f dB" % (
            f1, f2, *offsets_hz(result), "fallback" if result["fallback"] else "", *values))

    print("\n7. Largest magnitude of each format over this run")
    print("  value          bits  sign  largest      limit        overflows")
    for name, (bits, signed) in FORMATS.items():
        limit = (1 << (bits - 1)) if signed else (1 << bits)
        print("  %-14s %4d  %-4s  %11d  %11d  %9d" % (name, bits, "s" if signed else "u", seen[name], limit,
                                                      overflow[name]))
    global LAG_TOP
    keep, saved = LAG_TOP, dict(overflow)
    LAG_TOP = 17
    for name in overflow:
        overflow[name] = 0
    solve(ideal_corr(1600.0, -800.0))
    bad = sorted(name for name, count in overflow.items() if count)
    LAG_TOP = keep
    overflow.update(saved)
    print("  check on lags normalized below 2^17: %s" % ("overflows in " + ", ".join(bad) if bad else "none found"))

    # s1 must be Q14 like c, or the step's gradient terms mix scales
    s1_error = 0
    for delta in range(-32768, 32768, 64):
        term = iterate([(0, 0)] * 3, 0, delta)[2]["s1"]
        exact = sum(d * math.sin(2 * math.pi * d * delta / TURN) for d in (1, 2, 3)) * ONE
        s1_error = max(s1_error, abs(term - exact))
    print("  s1 against 2^14 (sin Delta + 2 sin 2 Delta + 3 sin 3 Delta), 1,024 values of Delta: "
          "largest error %.1f LSB" % s1_error)
    if any(saved.values()) or not bad or s1_error > 64 or sweep_misses > 2:
        sys.exit("format, s1 or power-ratio check failed")

    # A candidate noise test for DR48, not part of the solve
    print("\n8. Smaller amplitude against the lag noise, T = p_min sqrt(N) / rho_0 at the")
    print("   solved offsets, N = %d samples per PRB (float, two-offset solves only)" % DMRS_PER_PRB)
    print("  exact matrices of section 4, smallest T of the 100 pairs")
    print("  second component  8 PRB  273 PRB")
    for level in (0, -4, -8, -10, -12, -14):
        values = {8: [], 273: []}
        for f1, f2 in pairs:
            words = ideal_corr(f1, f2, 10 ** (level / 10))
            result = solve(words)
            if result["fallback"]:
                continue
            for num_prb in values:
                values[num_prb].append(noise_ratio(words, result, num_prb))
        print("  %+10d dB      %5.1f  %7.1f" % (level, min(values[8]), min(values[273])))
    print("  synthetic slots, 4 seeds, T from lowest to highest and the two-offset solves")
    print("  case             PRB    +10 dB             0 dB               -5 dB              -10 dB")
    for name, f1, f2, power_2 in (("one offset", 1600.0, 0.0, 0.0), ("+-1600 Hz", 1600.0, -1600.0, 1.0),
                                  ("second -10 dB", 1600.0, -800.0, 0.1)):
        for num_prb in (8, 25, 100, 273):
            cells = []
            for snr in (10, 0, -5, -10):
                values = []
                for seed in range(4):
                    _, words = _slot_corr(num_prb, f1, f2, snr, 1000 + seed, power_2=power_2)
                    result = solve(words)
                    if not result["fallback"]:
                        values.append(noise_ratio(words, result, num_prb))
                cells.append("%5.1f to %5.1f (%d)" % (min(values), max(values), len(values)) if values
                             else "%-18s" % "none (0)")
            print("  %-14s %5d  %s" % (name, num_prb, "  ".join(cells)))


if __name__ == "__main__":
    main()
