# =============================================================================
# channel.py : two-offset synthetic slot in the time domain
# =============================================================================

import numpy as np

try:
    from pilot import pilot
except ImportError:
    from model.pilot import pilot

# -----------------------------------------------------------------------------
# Numerology
# -----------------------------------------------------------------------------
FFT_SIZE     = 4096
CP_SIZE      = 288
SYMBOL_SIZE  = FFT_SIZE + CP_SIZE
SCS_HZ       = 30000.0
SAMPLE_HZ    = FFT_SIZE * SCS_HZ
SYMBOLS      = 14
ANTENNAS     = 4
DMRS_SYMBOLS = (2, 5, 8, 11)
TAPS         = 24
TAP_SPACING  = 12
TAP_DECAY    = 0.85
FULL_SCALE   = 32767
HEADROOM     = 4.0          # rms of a sample is full scale over this


def qam(bits_per_symbol, count, rng):
    if bits_per_symbol == 2:
        levels = np.array([-1.0, 1.0])
    else:
        levels = np.array([-3.0, -1.0, 1.0, 3.0])
    i = rng.choice(levels, count)
    q = rng.choice(levels, count)
    return (i + 1j * q) / np.sqrt(np.mean(levels ** 2) * 2)


def make_slot(num_prb, f1_hz, f2_hz, snr_db, seed, slot=0, dmrs_id=0, ici=True,
              power_2=1.0, modulation=2):
    rng = np.random.default_rng(seed)
    num_sub = 12 * num_prb
    bins = (np.arange(num_sub) - num_sub // 2) % FFT_SIZE

    # resource grid
    grid = qam(modulation, num_sub * SYMBOLS, rng).reshape(num_sub, SYMBOLS)
    for l in DMRS_SYMBOLS:
        values = np.array(pilot(slot, l, dmrs_id, num_sub), dtype=float)
        grid[:, l] = (values[:, 0] + 1j * values[:, 1]) / np.sqrt(2)

    # transmitted samples with cyclic prefix
    spectrum = np.zeros((SYMBOLS, FFT_SIZE), complex)
    spectrum[:, bins] = grid.T
    body = np.fft.ifft(spectrum, axis=1) * np.sqrt(FFT_SIZE)
    tx = np.concatenate([body[:, -CP_SIZE:], body], axis=1).reshape(-1)
    time = np.arange(tx.size) / SAMPLE_HZ

    # two components, each with its own taps per antenna and its own offset
    profile = TAP_DECAY ** np.arange(TAPS)
    profile /= profile.sum()
    rx = np.zeros((ANTENNAS, tx.size), complex)
    truth = []
    for offset, power in ((f1_hz, 1.0), (f2_hz, power_2)):
        taps = (rng.standard_normal((ANTENNAS, TAPS)) + 1j * rng.standard_normal((ANTENNAS, TAPS)))
        taps *= np.sqrt(profile * power / 2)
        if ici:
            rotation = np.exp(2j * np.pi * offset * time)
        else:
            start = np.repeat(np.arange(SYMBOLS) * SYMBOL_SIZE, SYMBOL_SIZE) / SAMPLE_HZ
            rotation = np.exp(2j * np.pi * offset * start)
        impulse = np.zeros((ANTENNAS, TAPS * TAP_SPACING), complex)
        impulse[:, ::TAP_SPACING] = taps
        for a in range(ANTENNAS):
            rx[a] += np.convolve(tx, impulse[a])[:tx.size] * rotation
        response = np.fft.fft(impulse, FFT_SIZE, axis=1)[:, bins].T
        truth.append(dict(offset_hz=offset, response=response))
    noise_power = (1.0 + power_2) * 10.0 ** (-snr_db / 10.0)
    rx += np.sqrt(noise_power / 2) * (rng.standard_normal(rx.shape) + 1j * rng.standard_normal(rx.shape))

    # receiver FFT per symbol and 16-bit scaling
    frames = rx.reshape(ANTENNAS, SYMBOLS, SYMBOL_SIZE)[:, :, CP_SIZE:]
    received = np.fft.fft(frames, axis=2)[:, :, bins] / np.sqrt(FFT_SIZE)
    received = received.transpose(2, 1, 0)
    scale = FULL_SCALE / HEADROOM / np.sqrt(1.0 + power_2 + noise_power)
    y = np.round(received * scale)
    y = np.clip(y.real, -32768, 32767) + 1j * np.clip(y.imag, -32768, 32767)
    return dict(y=y.astype(complex), y_i=y.real.astype(np.int64), y_q=y.imag.astype(np.int64),
                data=grid, scale=scale, noise_power=noise_power * scale ** 2,
                truth=truth, num_sub=num_sub, slot=slot, dmrs_id=dmrs_id)


def despread_dmrs(slot_data):
    """z[k][m][a] of the DMRS symbols as complex ints, as the hub forms them."""
    y_i, y_q = slot_data["y_i"], slot_data["y_q"]
    num_sub = slot_data["num_sub"]
    z = np.zeros((num_sub, 4, ANTENNAS), complex)
    for m, l in enumerate(DMRS_SYMBOLS):
        values = np.array(pilot(slot_data["slot"], l, slot_data["dmrs_id"], num_sub))
        s_i = values[:, 0][:, None]
        s_q = values[:, 1][:, None]
        yi = y_i[:, l, :]
        yq = y_q[:, l, :]
        zi = np.minimum((yi * s_i + yq * s_q) >> 1, 32767)
        zq = np.minimum((yq * s_i - yi * s_q) >> 1, 32767)
        z[:, m, :] = zi + 1j * zq
    return z
