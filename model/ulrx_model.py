# =============================================================================
# ulrx_model.py : end-to-end reference model of the ulrx block
# =============================================================================

import partition
import pilot
import solver

SYMBOLS          = 14
DMRS_SYMBOLS     = (2, 5, 8, 11)
DATA_SYMBOLS     = (0, 1, 3, 4, 6, 7, 9, 10, 12, 13)
PARTITIONS       = 8
TILE_SUBCARRIERS = 48
CARRIERS         = 6
MAX_PRB          = 273
BANKS            = 2

CONTROL_RESET     = 0x1
DET_FLOOR_DEFAULT = 0x1000

# SOLVE_CYCLES after a solve: 32 cycles an iteration, 8 iterations a loop
ITERATION_CYCLES  = 32
SOLVE_CYCLES      = (solver.ITERATIONS * ITERATION_CYCLES << 8) | ITERATION_CYCLES

# -----------------------------------------------------------------------------
# Register map (byte offsets)
# -----------------------------------------------------------------------------
REG_ID            = 0x000
REG_FABRIC_STATUS = 0x004
REG_CONTROL       = 0x010
REG_DET_FLOOR     = 0x014
REG_STATUS        = 0x018
REG_SOLVE_RESULT  = 0x020
REG_SOLVE_OFFSETS = 0x024
REG_FALLBACK      = 0x028
REG_SOLVE_CYCLES  = 0x02C
REG_HEADER_ERRORS = 0x030
REG_ORPHAN_PASSES = 0x034
REG_TILE_COUNT    = 0x038
REG_BIST_CONTROL  = 0x040
REG_BIST_FAIL_LO  = 0x044
REG_BIST_FAIL_HI  = 0x048

ULRX_ID = 0x554C0100

# -----------------------------------------------------------------------------
# Bench events that change the block's state
# -----------------------------------------------------------------------------
EV_WRITE        = 1
EV_READ         = 2
EV_WAIT_SOLVE   = 3
EV_DRAIN        = 4
EV_STALL_OUT    = 5
EV_RESET_CORE   = 6
EV_RESET_FABRIC = 7
EV_RESET_BOTH   = 8
EV_WAIT_CYCLES  = 9
EV_BIST         = 10
EV_SWEEP        = 11
EV_TRAFFIC      = 12
EV_WAIT_IDLE    = 13
EV_WAIT_SOLVER  = 14


# -----------------------------------------------------------------------------
# Header and RE words
# -----------------------------------------------------------------------------

def parse_header(word):
    header = {
        "carrier": word & 0x7,
        "slot":    (word >> 4) & 0x1F,
        "pass":    (word >> 12) & 0x1,
        "num_prb": (word >> 16) & 0x1FF,
        "dmrs_id": (word >> 32) & 0xFFFF,
    }
    header["valid"] = header["carrier"] < CARRIERS and 1 <= header["num_prb"] <= MAX_PRB
    header["subcarriers"] = 12 * header["num_prb"]
    return header


def signed16(value):
    return value - 0x10000 if value & 0x8000 else value


def antennas(word):
    """(I, Q) of the four antennas of a 128-bit RE word."""
    lanes = [(word >> (32 * a)) & 0xFFFFFFFF for a in range(4)]
    return [(signed16(lane & 0xFFFF), signed16(lane >> 16)) for lane in lanes]


def pass_length(header):
    per_subcarrier = SYMBOLS if header["pass"] else len(DMRS_SYMBOLS)
    return per_subcarrier * header["subcarriers"]


def despread_dmrs(header, symbol, words_by_subcarrier):
    pilots = pilot.pilot(header["slot"], symbol, header["dmrs_id"], header["subcarriers"])
    return [pilot.despread_word(word, *pilots[k]) for k, word in enumerate(words_by_subcarrier)]


# -----------------------------------------------------------------------------
# Pass one: correlation, solve and coefficients
# -----------------------------------------------------------------------------

def solve_pass_one(header, words, det_floor, leak_enable):
    subcarriers = header["subcarriers"]
    despread = [[0] * len(DMRS_SYMBOLS) for _ in range(subcarriers)]
    for m, symbol in enumerate(DMRS_SYMBOLS):
        column = [words[4 * k + m] for k in range(subcarriers)]
        for k, value in enumerate(despread_dmrs(header, symbol, column)):
            despread[k][m] = value

    total = [0] * 16
    for p in range(PARTITIONS):
        share = [antennas(value) for k in range(p, subcarriers, PARTITIONS) for value in despread[k]]
        if share:
            total = [a + b for a, b in zip(total, partition.correlate(share))]

    result = solver.solve(total, det_floor, header["num_prb"])
    coefficients = solver.coefficients(result["omega_1"], result["omega_2"], result["fallback"],
                                       leak_enable=leak_enable)
    return {
        "correlation":  total,
        "omega_1":      result["omega_1"],
        "omega_2":      result["omega_2"],
        "fallback":     int(result["fallback"]),
        "trace":        result.get("trace"),
        "coefficients": coefficients,
    }


# -----------------------------------------------------------------------------
# Pass two: tiles with guards and soft symbols
# -----------------------------------------------------------------------------

def tile_count(subcarriers):
    return (subcarriers + TILE_SUBCARRIERS - 1) // TILE_SUBCARRIERS


def tile_size(subcarriers, tile):
    return min(TILE_SUBCARRIERS, subcarriers - TILE_SUBCARRIERS * tile)


def dealt_subcarriers(header, received):
    """Subcarriers that the dealer sends of a pass two after `received` RE words."""
    subcarriers = header["subcarriers"]
    if received >= SYMBOLS * subcarriers:
        return subcarriers

    # A cut pass ends with the PRB of its last word, and tile 0 is one PRB
    # when no RE word came. A last word in subcarrier 48t + 47 has opened tile
    # t + 1 as its lower guard, so that tile gets one more PRB of zero words.
    last = max(received - 1, 0) // SYMBOLS
    prbs = last // 12 + 1
    if received > 0 and last % TILE_SUBCARRIERS == TILE_SUBCARRIERS - 1 and last + 1 < subcarriers:
        prbs += 1
    return 12 * prbs


def pass_two_grid(header, words, received):
    """Words by (k, l), de-spread on DMRS symbols. Words past `received` are zero."""
    subcarriers = header["subcarriers"]
    grid = [[0] * SYMBOLS for _ in range(subcarriers)]
    for index in range(min(received, len(words), SYMBOLS * subcarriers)):
        grid[index // SYMBOLS][index % SYMBOLS] = words[index]
    for symbol in DMRS_SYMBOLS:
        column = [grid[k][symbol] for k in range(subcarriers)]
        for k, value in enumerate(despread_dmrs(header, symbol, column)):
            if SYMBOLS * k + symbol < received:
                grid[k][symbol] = value
    return grid


def equalize_pass(header, words, received, coefficients):
    """Soft symbols of the tiles dealt after `received` words, as (tile, symbol,
    subcarrier, data), and the number of subcarriers dealt. Words past the
    cut of a cut pass are zero."""
    subcarriers = dealt_subcarriers(header, received)
    grid = pass_two_grid(header, words, received)
    zero_row = [0] * SYMBOLS
    results = []
    for tile in range(tile_count(subcarriers)):
        size = tile_size(subcarriers, tile)
        first = TILE_SUBCARRIERS * tile - 1
        tile_words = []
        for local in range(size + 2):
            k = first + local
            row = grid[k] if 0 <= k < subcarriers else zero_row
            tile_words.extend(row)
        symbols = partition.equalize_tile([antennas(word) for word in tile_words], coefficients)
        if len(symbols) != size * len(DATA_SYMBOLS):
            raise ValueError(f"equalize_tile gave {len(symbols)} results for {size} subcarriers")
        position = 0
        for local in range(1, size + 1):
            for symbol in DATA_SYMBOLS:
                s_i, s_q, gain = symbols[position]
                position += 1
                results.append((tile, symbol, first + local, partition.pack_sym(s_i, s_q, gain)))
    return results, subcarriers


# -----------------------------------------------------------------------------
# Block
# -----------------------------------------------------------------------------

class Block:
    """The block's state across a stream of passes, bench events included."""

    def __init__(self):
        self.groups = []
        self.solves = []
        self.core_reset()

    def core_reset(self):
        self.control = CONTROL_RESET
        self.det_floor = DET_FLOOR_DEFAULT
        self.solve_result = 0
        self.solve_offsets = 0
        self.fallback = 0
        self.solve_cycles = 0
        self.header_errors = 0
        self.orphan_passes = 0
        self.tiles_dealt = 0
        self.tags = {}
        self.dropping = True
        self.open_pass = None

    # Registers as a read returns them
    def read(self, address):
        if address == REG_ID:
            return ULRX_ID
        if address == REG_CONTROL:
            return self.control
        if address == REG_DET_FLOOR:
            return self.det_floor
        if address == REG_SOLVE_RESULT:
            return self.solve_result
        if address == REG_SOLVE_OFFSETS:
            return self.solve_offsets
        if address == REG_FALLBACK:
            return self.fallback
        if address == REG_SOLVE_CYCLES:
            return self.solve_cycles
        if address == REG_HEADER_ERRORS:
            value = self.header_errors
            self.header_errors = 0
            return value
        if address == REG_ORPHAN_PASSES:
            value = self.orphan_passes
            self.orphan_passes = 0
            return value
        if address == REG_TILE_COUNT:
            return self.tiles_dealt & 0xFFFFFFFF
        raise ValueError(f"the model does not hold register 0x{address:03x}")

    def apply_event(self, event):
        action = event["action"]
        if action in (EV_RESET_CORE, EV_RESET_BOTH, EV_SWEEP):
            self.core_reset()
        elif action == EV_BIST:
            self.tags = {}
        elif action == EV_WRITE and not event.get("error"):
            if event["address"] == REG_CONTROL:
                self.control = event["value"] & 0x1
            elif event["address"] == REG_DET_FLOOR:
                self.det_floor = event["value"] & 0xFFFF
        elif action == EV_READ and event.get("model"):
            event["value"] = self.read(event["address"])

    # Passes
    def open(self, header_word, index):
        header = parse_header(header_word)
        if not header["valid"]:
            self.header_errors += 1
            self.dropping = True
            return
        entry = {"header": header, "index": index, "words": [], "orphan": False, "coefficients": None}
        if header["pass"]:
            key = (header["carrier"], header["slot"])
            if key in self.tags:
                entry["coefficients"] = self.tags.pop(key)
            else:
                entry["orphan"] = True
                self.orphan_passes += 1
        self.open_pass = entry
        self.dropping = False

    def close(self, error):
        entry = self.open_pass
        self.open_pass = None
        self.dropping = error
        header = entry["header"]
        if error:
            self.header_errors += 1
        if header["pass"] == 0:
            # A failed pass one also drops a solved bank of its own carrier
            # and slot, whose pass two then becomes an orphan
            if error:
                self.tags.pop((header["carrier"], header["slot"]), None)
                return
            solved = solve_pass_one(header, entry["words"], self.det_floor, self.control & 1)
            solved["carrier"] = header["carrier"]
            solved["slot"] = header["slot"]
            solved["det_floor"] = self.det_floor
            self.solves.append(solved)
            self.tags[(header["carrier"], header["slot"])] = solved["coefficients"]
            if len(self.tags) > BANKS:
                raise ValueError("stimulus holds more solved carriers than banks")
            self.solve_result = header["carrier"] | (header["slot"] << 4) | (solved["fallback"] << 12)
            self.solve_offsets = (solved["omega_1"] & 0xFFFF) | ((solved["omega_2"] & 0xFFFF) << 16)
            self.solve_cycles = SOLVE_CYCLES
            if solved["fallback"]:
                self.fallback |= 1 << header["carrier"]
            else:
                self.fallback &= ~(1 << header["carrier"])
            return
        if entry["orphan"]:
            return
        received = min(len(entry["words"]), pass_length(header))
        words, subcarriers = equalize_pass(header, entry["words"], received, entry["coefficients"])
        self.tiles_dealt += tile_count(subcarriers)
        self.groups.append({
            "carrier":     header["carrier"],
            "slot":        header["slot"],
            "index":       entry["index"],
            "subcarriers": subcarriers,
            "words":       words,
        })

    def word(self, data, first, last, index):
        if first:
            if self.open_pass is not None:
                self.close(error=True)
            self.open(data, index)
            if last and self.open_pass is not None:
                self.close(error=pass_length(self.open_pass["header"]) != 0)
            return
        if self.dropping or self.open_pass is None:
            return
        entry = self.open_pass
        entry["words"].append(data)
        count = len(entry["words"])
        expected = pass_length(entry["header"])
        if last:
            self.close(error=count != expected)
        elif count == expected:
            self.close(error=True)

    def run(self, stream, events):
        """stream: list of (data, first, last). events: list of dicts with
        'index' and 'action', in stream order. Fills model reads in place."""
        position = 0
        for index, (data, first, last) in enumerate(stream):
            while position < len(events) and events[position]["index"] == index:
                self.apply_event(events[position])
                position += 1
            self.word(data, first, last, index)
        while position < len(events):
            self.apply_event(events[position])
            position += 1
        return self.groups
