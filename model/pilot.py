# =============================================================================
# pilot.py : DMRS Gold sequence, de-spreading and header words
# =============================================================================

GOLD_NC     = 1600
STATE_BITS  = 31
STATE_MASK  = (1 << STATE_BITS) - 1
SYMBOLS     = 14
DMRS_SYMBOLS = (2, 5, 8, 11)


# -----------------------------------------------------------------------------
# Gold sequence (TS 38.211 section 5.2.1)
# -----------------------------------------------------------------------------
# A state holds x(n) in bit 0 up to x(n+30) in bit 30.

def _step_x1(state):
    feedback = (state ^ (state >> 3)) & 1
    return (state >> 1) | (feedback << 30)


def _step_x2(state):
    feedback = (state ^ (state >> 1) ^ (state >> 2) ^ (state >> 3)) & 1
    return (state >> 1) | (feedback << 30)


def _advance_x1(state, steps):
    for _ in range(steps):
        state = _step_x1(state)
    return state


def x2_matrix(steps=GOLD_NC):
    """Columns of the GF(2) matrix that moves x2 forward by `steps`."""
    columns = []
    for bit in range(STATE_BITS):
        state = 1 << bit
        for _ in range(steps):
            state = _step_x2(state)
        columns.append(state)
    return columns


X1_START = _advance_x1(1, GOLD_NC)
X2_COLUMNS = x2_matrix()


def x2_start(c_init):
    """x2 state at n = Nc, as the RTL forms it from c_init."""
    state = 0
    for bit in range(STATE_BITS):
        if (c_init >> bit) & 1:
            state ^= X2_COLUMNS[bit]
    return state


def gold(c_init, length):
    """c(0) to c(length - 1) by the fast-forward used in the RTL."""
    x1 = X1_START
    x2 = x2_start(c_init & STATE_MASK)
    bits = []
    for _ in range(length):
        bits.append((x1 ^ x2) & 1)
        x1 = _step_x1(x1)
        x2 = _step_x2(x2)
    return bits


def gold_direct(c_init, length):
    """c(n) from the sequence definition, running both registers from n = 0."""
    x1 = [1] + [0] * 30
    x2 = [(c_init >> i) & 1 for i in range(STATE_BITS)]
    total = GOLD_NC + length
    for n in range(total):
        x1.append(x1[n + 3] ^ x1[n])
        x2.append(x2[n + 3] ^ x2[n + 2] ^ x2[n + 1] ^ x2[n])
    return [x1[n + GOLD_NC] ^ x2[n + GOLD_NC] for n in range(length)]


# -----------------------------------------------------------------------------
# Pilot values
# -----------------------------------------------------------------------------

def c_init(slot, l, dmrs_id):
    value = (1 << 17) * (SYMBOLS * slot + l + 1) * (2 * dmrs_id + 1) + 2 * dmrs_id
    return value & STATE_MASK


def pilot(slot, l, dmrs_id, num_sub):
    """QPSK pilot of subcarriers 0 to num_sub - 1 as (s_i, s_q) of +-1."""
    bits = gold(c_init(slot, l, dmrs_id), 2 * num_sub)
    return [(1 - 2 * bits[2 * k], 1 - 2 * bits[2 * k + 1]) for k in range(num_sub)]


# -----------------------------------------------------------------------------
# De-spreading
# -----------------------------------------------------------------------------
# floor(y conj(s) / 2) reaches +32768 only for y = -32768 - 32768j with
# s = -1 - j (and its mirror cases), and the RTL saturates that one value.

def _to_16(value):
    return min(value, 32767)


def despread(y_i, y_q, s_i, s_q):
    z_i = (y_i * s_i + y_q * s_q) >> 1
    z_q = (y_q * s_i - y_i * s_q) >> 1
    return _to_16(z_i), _to_16(z_q)


def despread_word(word, s_i, s_q):
    """De-spreads all four antennas of a 128-bit RE word."""
    result = 0
    for antenna in range(4):
        lane = (word >> (32 * antenna)) & 0xFFFFFFFF
        y_i = _signed16(lane & 0xFFFF)
        y_q = _signed16(lane >> 16)
        z_i, z_q = despread(y_i, y_q, s_i, s_q)
        lane = (z_i & 0xFFFF) | ((z_q & 0xFFFF) << 16)
        result |= lane << (32 * antenna)
    return result


def _signed16(value):
    return value - 0x10000 if value & 0x8000 else value


# -----------------------------------------------------------------------------
# Header word
# -----------------------------------------------------------------------------

def header_word(carrier, slot, pass_, num_prb, dmrs_id):
    word = carrier & 0x7
    word |= (slot & 0x1F) << 4
    word |= (pass_ & 1) << 12
    word |= (num_prb & 0x1FF) << 16
    word |= (dmrs_id & 0xFFFF) << 32
    return word


# -----------------------------------------------------------------------------
# Self-check
# -----------------------------------------------------------------------------

def _self_check():
    cases = [(0, 2, 0), (19, 11, 65535), (7, 5, 1007), (3, 8, 12345)]
    for slot, l, dmrs_id in cases:
        seed = c_init(slot, l, dmrs_id)
        if gold(seed, 6552) != gold_direct(seed, 6552):
            raise SystemExit(f"gold mismatch at slot {slot} l {l} id {dmrs_id}")

    # c_init = 0 leaves x2 at zero, so c(n) is x1 alone: a known m-sequence
    if gold(0, 8) != gold_direct(0, 8):
        raise SystemExit("gold mismatch for c_init 0")

    z = despread(-32768, -32768, -1, -1)
    if z != (32767, 0):
        raise SystemExit(f"despread corner gives {z}")
    print("pilot model self-check passed")


if __name__ == "__main__":
    _self_check()
