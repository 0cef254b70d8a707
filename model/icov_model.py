# ============================================================================
# icov_model.py   Bit-exact reference model of Queenfish-ICE
# ============================================================================

from dataclasses import dataclass, field, replace

# ----------------------------------------------------------------------------
# Sizes
# ----------------------------------------------------------------------------

PRBS          = 8
SUBCARRIERS   = 12
SYMBOLS       = 2
BEATS         = SYMBOLS * PRBS * SUBCARRIERS
ANTENNAS      = 4
GROUP_SIZE    = 32
HYPOTHESES    = 2 * GROUP_SIZE
CELLS         = 8
DETECTED_MAX  = 4
CHANNEL_LANES = 4
OUTPUT_BEATS  = 2 * PRBS

CHANNEL_SCALE = 2731
FLOOR_SCALE   = 683
GOLD_OFFSET   = 1600

MASK31  = (1 << 31) - 1
MASK128 = (1 << 128) - 1

# ----------------------------------------------------------------------------
# Registers
# ----------------------------------------------------------------------------

ADDR_ID           = 0x00
ADDR_STATUS       = 0x01
ADDR_THRESHOLD    = 0x02
ADDR_CELL_ENABLE  = 0x03
ADDR_DMRS_SYMBOLS = 0x04
ADDR_COV_SHIFT    = 0x05
ADDR_SUBBANDS     = 0x06
ADDR_DROPS        = 0x07
ADDR_DETECTED     = 0x08
ADDR_NID          = 0x10

ID_VALUE = 0x49434F56

RESET_VALUES = {
    ADDR_ID:           ID_VALUE,
    ADDR_STATUS:       0,
    ADDR_THRESHOLD:    0x00000400,
    ADDR_CELL_ENABLE:  0x000000FF,
    ADDR_DMRS_SYMBOLS: 0x000000B2,
    ADDR_COV_SHIFT:    0x00000018,
    ADDR_SUBBANDS:     0,
    ADDR_DROPS:        0,
    ADDR_DETECTED:     0,
}
for _cell in range(CELLS):
    RESET_VALUES[ADDR_NID + _cell] = 0

RW_MASKS = {
    ADDR_THRESHOLD:    0x0000FFFF,
    ADDR_CELL_ENABLE:  0x000000FF,
    ADDR_DMRS_SYMBOLS: 0x000000FF,
    ADDR_COV_SHIFT:    0x0000003F,
}
for _cell in range(CELLS):
    RW_MASKS[ADDR_NID + _cell] = 0xFFFFFFFF


@dataclass
class Config:
    threshold:    int = 0x0400
    cell_enable:  int = 0xFF
    dmrs_symbols: int = 0xB2
    cov_shift:    int = 0x18
    nid:          list = field(default_factory=lambda: [0] * CELLS)

    def registers(self):
        """Register writes that set up this configuration, in address order."""
        writes = [
            (ADDR_THRESHOLD,    self.threshold & RW_MASKS[ADDR_THRESHOLD]),
            (ADDR_CELL_ENABLE,  self.cell_enable & RW_MASKS[ADDR_CELL_ENABLE]),
            (ADDR_DMRS_SYMBOLS, self.dmrs_symbols & RW_MASKS[ADDR_DMRS_SYMBOLS]),
            (ADDR_COV_SHIFT,    self.cov_shift & RW_MASKS[ADDR_COV_SHIFT]),
        ]
        writes += [(ADDR_NID + c, self.nid[c] & 0xFFFFFFFF) for c in range(CELLS)]
        return writes

    def symbol_index(self, d):
        return (self.dmrs_symbols >> (4 * d)) & 0xF

    def cell_nid(self, c, scid):
        return (self.nid[c] >> (16 * scid)) & 0xFFFF

    def copy(self):
        return replace(self, nid=list(self.nid))

    def write(self, address, value):
        """Apply a register write; other addresses are ignored."""
        if address not in RW_MASKS:
            return
        value &= RW_MASKS[address]
        if address == ADDR_THRESHOLD:
            self.threshold = value
        elif address == ADDR_CELL_ENABLE:
            self.cell_enable = value
        elif address == ADDR_DMRS_SYMBOLS:
            self.dmrs_symbols = value
        elif address == ADDR_COV_SHIFT:
            self.cov_shift = value
        else:
            self.nid[address - ADDR_NID] = value


# ----------------------------------------------------------------------------
# Fixed-point helpers
# ----------------------------------------------------------------------------

def round_shift(value, shift):
    """Round half up, then arithmetic right shift."""
    if shift == 0:
        return value
    return (value + (1 << (shift - 1))) >> shift


def saturate(value, width):
    high = (1 << (width - 1)) - 1
    low = -(1 << (width - 1))
    return max(low, min(high, value))


def to_signed(value, width):
    value &= (1 << width) - 1
    return value - (1 << width) if value >> (width - 1) else value


# ----------------------------------------------------------------------------
# Gold sequence
# ----------------------------------------------------------------------------

X1_POLY = (1 << 31) | (1 << 3) | 1
X2_POLY = (1 << 31) | (1 << 3) | (1 << 2) | (1 << 1) | 1


def c_init(slot, symbol, nid, scid):
    return ((1 << 17) * (14 * slot + symbol + 1) * (2 * nid + 1) + 2 * nid + scid) % (1 << 31)


def gold_stepped(cinit, start, count):
    """c(start) .. c(start + count - 1) from plainly stepped x1 and x2."""
    length = GOLD_OFFSET + start + count
    x1 = [0] * (length + 31)
    x2 = [0] * (length + 31)
    x1[0] = 1
    for i in range(31):
        x2[i] = (cinit >> i) & 1
    for n in range(length):
        x1[n + 31] = x1[n + 3] ^ x1[n]
        x2[n + 31] = x2[n + 3] ^ x2[n + 2] ^ x2[n + 1] ^ x2[n]
    return [x1[n + GOLD_OFFSET] ^ x2[n + GOLD_OFFSET] for n in range(start, start + count)]


def _poly_mulmod(a, b, poly):
    result = 0
    degree = poly.bit_length() - 1
    while b:
        if b & 1:
            result ^= a
        b >>= 1
        a <<= 1
        if (a >> degree) & 1:
            a ^= poly
    return result


def poly_powmod(exponent, poly):
    """x^exponent mod poly over GF(2)."""
    result = 1
    base = 2
    while exponent:
        if exponent & 1:
            result = _poly_mulmod(result, base, poly)
        base = _poly_mulmod(base, base, poly)
        exponent >>= 1
    return result


def _parity(value):
    return bin(value).count("1") & 1


def jump_state(state, steps, poly):
    """Advance a 31-bit register state (bit i = x(n + i)) by steps.

    x(n + steps + k) is the parity of state masked with x^(steps + k) mod p(x).
    """
    remainder = poly_powmod(steps, poly)
    result = 0
    for k in range(31):
        result |= _parity(remainder & state) << k
        remainder = _poly_mulmod(remainder, 2, poly)
    return result


def _step(state, poly):
    feedback = _parity(state & poly & MASK31)
    return (state >> 1) | (feedback << 30)


def gold_jump(cinit, start, count):
    """c(start) .. c(start + count - 1) after a jump-ahead of both registers."""
    x1 = jump_state(1, GOLD_OFFSET + start, X1_POLY)
    x2 = jump_state(cinit & MASK31, GOLD_OFFSET + start, X2_POLY)
    bits = []
    for _ in range(count):
        bits.append((x1 ^ x2) & 1)
        x1 = _step(x1, X1_POLY)
        x2 = _step(x2, X2_POLY)
    return bits


# ----------------------------------------------------------------------------
# Beat layout and hypothesis words
# ----------------------------------------------------------------------------

def beat_index(d, p, k):
    return 96 * d + 12 * p + k


def beat_fields(b):
    """(d, p, k, g, j) of beat b."""
    d, rest = divmod(b, 96)
    p, k = divmod(rest, 12)
    return d, p, k, k % 2, k // 2


def hypothesis_index(g, c, s, q):
    return 32 * g + 4 * c + 2 * s + q


def hypothesis_words(config, crb0, slot, gold=gold_jump):
    """One 64-bit hypothesis word per beat."""
    sequences = {}
    for d in range(SYMBOLS):
        symbol = config.symbol_index(d)
        for c in range(CELLS):
            for s in range(2):
                cinit = c_init(slot, symbol, config.cell_nid(c, s), s)
                sequences[d, c, s] = gold(cinit, 12 * crb0, 12 * PRBS)

    words = []
    for b in range(BEATS):
        d, p, _, _, j = beat_fields(b)
        offset = 2 * (6 * p + j)
        occ = j % 2
        word = 0
        for c in range(CELLS):
            for s in range(2):
                bits = sequences[d, c, s]
                for q in range(2):
                    l = 4 * c + 2 * s + q
                    flip = q & occ
                    word |= (bits[offset] ^ flip) << (2 * l)
                    word |= (bits[offset + 1] ^ flip) << (2 * l + 1)
        words.append(word)
    return words


def hypothesis_symbol(word, l):
    """(sI, sQ) of local hypothesis l in a hypothesis word."""
    return 1 - 2 * ((word >> (2 * l)) & 1), 1 - 2 * ((word >> (2 * l + 1)) & 1)


# ----------------------------------------------------------------------------
# Beats
# ----------------------------------------------------------------------------

def pack_samples(antennas):
    """tdata of one beat from four (yI, yQ) pairs."""
    tdata = 0
    for a, (y_i, y_q) in enumerate(antennas):
        tdata |= (y_i & 0xFFFF) << (32 * a)
        tdata |= (y_q & 0xFFFF) << (32 * a + 16)
    return tdata


def unpack_samples(tdata):
    return [(to_signed(tdata >> (32 * a), 16), to_signed(tdata >> (32 * a + 16), 16))
            for a in range(ANTENNAS)]


def framing(crb0, slot, first):
    return ((slot & 0x1F) << 10) | ((crb0 & 0x1FF) << 1) | (1 if first else 0)


def input_beats(samples, crb0, slot):
    """(tdata, tuser, tlast) of the 192 input beats of a subband."""
    return [(pack_samples(samples[b]), framing(crb0, slot, b == 0), int(b == BEATS - 1))
            for b in range(BEATS)]


# ----------------------------------------------------------------------------
# Subband
# ----------------------------------------------------------------------------

@dataclass
class Result:
    total_energy:     int
    energies:         list
    eligible:         list
    candidates:       list
    final:            list
    lanes:            list
    channels:         dict
    residual_energy:  list
    floors:           list
    words:            list
    beats:            list
    detected:         int


def coherent_sums(samples, words, h, p):
    """(S_I, S_Q) for each antenna of hypothesis h in PRB p."""
    g, l = divmod(h, GROUP_SIZE)
    sums = []
    for a in range(ANTENNAS):
        sum_i = 0
        sum_q = 0
        for d in range(SYMBOLS):
            for j in range(6):
                b = beat_index(d, p, 2 * j + g)
                s_i, s_q = hypothesis_symbol(words[b], l)
                y_i, y_q = samples[b][a]
                sum_i += y_i * s_i + y_q * s_q
                sum_q += y_q * s_i - y_i * s_q
        sums.append((sum_i, sum_q))
    return sums


def rank_key(energies):
    return lambda h: (-energies[h], h)


def assign_lanes(candidates, final):
    """Channel lane of each final-list member, None for an idle lane."""
    lanes = [None] * CHANNEL_LANES
    for lane, h in enumerate(candidates):
        if h in final:
            lanes[lane] = h
    for h in final:
        if h >= GROUP_SIZE:
            lanes[lanes.index(None)] = h
    return lanes


def detected_word(final):
    value = 0
    for rank, h in enumerate(final):
        value |= (0x80 | h) << (8 * rank)
    return value


def covariance_entries(channels, lanes, p, floor):
    """The 16 exact entries of PRB p, in word order."""
    active = [k for k in range(CHANNEL_LANES) if lanes[k] is not None]

    def channel(k, a):
        return channels[k, p, a]

    diagonal = []
    for a in range(ANTENNAS):
        total = floor
        for k in active:
            h_i, h_q = channel(k, a)
            total += h_i * h_i + h_q * h_q
        diagonal.append(total)

    entries = list(diagonal)
    for a, b in [(0, 1), (0, 2), (0, 3), (1, 2), (1, 3), (2, 3)]:
        real = 0
        imag = 0
        for k in active:
            a_i, a_q = channel(k, a)
            b_i, b_q = channel(k, b)
            real += a_i * b_i + a_q * b_q
            imag += a_q * b_i - a_i * b_q
        entries += [real, imag]
    return entries


def process_subband(samples, crb0, slot, config, gold=gold_jump):
    words = hypothesis_words(config, crb0, slot, gold)

    # total energy
    total_energy = sum(y_i * y_i + y_q * y_q for beat in samples for y_i, y_q in beat)

    # correlation
    sums = {}
    energies = []
    for h in range(HYPOTHESES):
        energy = 0
        for p in range(PRBS):
            sums[h, p] = coherent_sums(samples, words, h, p)
            energy += sum(s_i * s_i + s_q * s_q for s_i, s_q in sums[h, p])
        energies.append(energy)

    # detection
    eligible = [h for h in range(HYPOTHESES)
                if (config.cell_enable >> ((h % GROUP_SIZE) >> 2)) & 1
                and 256 * energies[h] >= config.threshold * total_energy]
    key = rank_key(energies)
    final = sorted(eligible, key=key)[:DETECTED_MAX]
    candidates = sorted([h for h in eligible if h < GROUP_SIZE], key=key)[:DETECTED_MAX]
    lanes = assign_lanes(candidates, final)

    # channel pass A
    channels = {}
    for k in range(CHANNEL_LANES):
        for p in range(PRBS):
            for a in range(ANTENNAS):
                if lanes[k] is None:
                    channels[k, p, a] = (0, 0)
                    continue
                s_i, s_q = sums[lanes[k], p][a]
                channels[k, p, a] = (saturate(round_shift(CHANNEL_SCALE * s_i, 8), 24),
                                     saturate(round_shift(CHANNEL_SCALE * s_q, 8), 24))

    # channel pass B
    residual_energy = [0] * PRBS
    for b in range(BEATS):
        _, p, _, g, _ = beat_fields(b)
        members = [k for k in range(CHANNEL_LANES)
                   if lanes[k] is not None and lanes[k] // GROUP_SIZE == g]
        for a in range(ANTENNAS):
            y_i, y_q = samples[b][a]
            fx_i = 256 * y_i
            fx_q = 256 * y_q
            for k in members:
                s_i, s_q = hypothesis_symbol(words[b], lanes[k] % GROUP_SIZE)
                h_i, h_q = channels[k, p, a]
                fx_i -= h_i * s_i - h_q * s_q
                fx_q -= h_i * s_q + h_q * s_i
            r_i = saturate(round_shift(fx_i, 8), 16)
            r_q = saturate(round_shift(fx_q, 8), 16)
            residual_energy[p] += r_i * r_i + r_q * r_q
    floors = [FLOOR_SCALE * r for r in residual_energy]

    # covariance words
    cov_words = []
    for p in range(PRBS):
        word = 0
        for e, value in enumerate(covariance_entries(channels, lanes, p, floors[p])):
            reduced = saturate(round_shift(value, config.cov_shift), 16)
            word |= (reduced & 0xFFFF) << (16 * e)
        cov_words.append(word)

    # output beats
    beats = []
    for n in range(OUTPUT_BEATS):
        p, half = divmod(n, 2)
        tdata = (cov_words[p] >> (128 * half)) & MASK128
        beats.append((tdata, framing(crb0, slot, n == 0), int(n == OUTPUT_BEATS - 1)))

    return Result(total_energy, energies, eligible, candidates, final, lanes, channels,
                  residual_energy, floors, cov_words, beats, detected_word(final))


def entry_values(word):
    """The 16 signed entries of a covariance word."""
    return [to_signed(word >> (16 * e), 16) for e in range(16)]


# ----------------------------------------------------------------------------
# Sample stream and settings
# ----------------------------------------------------------------------------

@dataclass
class Received:
    crb0:    int
    slot:    int
    config:  Config
    samples: list


class Ingress:
    """Framing, drops and the settings copy, one accepted beat at a time.

    Events are applied in the order in which they take effect in the core. A
    register write carried out in the same cycle as a first beat is applied
    after that beat, so it is not in the beat's settings copy.
    """

    def __init__(self, config=None):
        self.config = config.copy() if config else Config()
        self.frame_error = 0
        self.drops = 0
        self.received = []
        self._open = None

    def write(self, address, value):
        if address == ADDR_STATUS and value & 1:
            self.frame_error = 0
        self.config.write(address, value)

    def _drop(self):
        self.drops += 1
        self.frame_error = 1

    def beat(self, tdata, tuser, tlast):
        if tuser & 1:
            if self._open is not None:
                self._drop()
                self._open = None
            if tlast:
                self._drop()
                return
            crb0 = (tuser >> 1) & 0x1FF
            slot = (tuser >> 10) & 0x1F
            self._open = Received(crb0, slot, self.config.copy(), [unpack_samples(tdata)])
            return

        if self._open is None:
            self.frame_error = 1
            return

        self._open.samples.append(unpack_samples(tdata))
        last_beat = len(self._open.samples) == BEATS
        if tlast and last_beat:
            self.received.append(self._open)
            self._open = None
        elif tlast or last_beat:
            self._drop()
            self._open = None

    def beats(self, beats):
        for tdata, tuser, tlast in beats:
            self.beat(tdata, tuser, tlast)

    def results(self, gold=gold_jump):
        """Result of every complete subband, in arrival order, each with its own copy."""
        return [process_subband(r.samples, r.crb0, r.slot, r.config, gold) for r in self.received]
