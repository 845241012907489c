"""Burst phase estimator reference model"""

import math
from dataclasses import dataclass, field

PREAMBLE = 0x9C6B2D17
PREAMBLE_SYMBOLS = 16
SUBBLOCK = 16
MIN_BEATS = 4
MAX_BEATS = 256
MAX_HALF_WINDOW = 7
MAX_PASSES = 6
LLR_LIMIT = 31
ANGLE_BITS = 20
CORDIC_BITS = 22
CORDIC_STEPS = 14
APP_TIMEOUT_INDEX = 0x0E
APP_TIMEOUT_RESET = 31
APP_TIMEOUT_MASK = 0x1F
WATCHDOG_STEP = 128

QUADRANT_POINTS = ((1, 1), (-1, 1), (-1, -1), (1, -1))


def round_half_away(value):
    magnitude = math.floor(abs(value) + 0.5)
    return magnitude if value >= 0 else -magnitude


def wrap16(value):
    return ((value + 0x8000) & 0xFFFF) - 0x8000


def signed(value, bits):
    value &= (1 << bits) - 1
    return value - (1 << bits) if value >> (bits - 1) else value


def clamp(value, low, high):
    return max(low, min(high, value))


# build the tables
ATAN_TABLE = tuple(
    round_half_away(65536 * math.atan(2.0 ** -i) / (2 * math.pi))
    for i in range(CORDIC_STEPS)
)
SINE_TABLE = tuple(
    round_half_away(127 * math.sin(2 * math.pi * r / 1024)) for r in range(257)
)
SOFT_TABLE = {a: round_half_away(127 * math.tanh(a / 8)) for a in range(-32, 32)}


# beat formats
def unpack_symbol_beat(word):
    return [(signed(word >> (16 * j), 8), signed(word >> (16 * j + 8), 8))
            for j in range(4)]


def pack_symbol_beat(symbols):
    if len(symbols) != 4:
        raise ValueError("a symbol beat holds four symbols")
    word = 0
    for j, (i, q) in enumerate(symbols):
        if not (-128 <= i <= 127 and -128 <= q <= 127):
            raise ValueError(f"symbol {j} ({i}, {q}) is not signed 8-bit")
        word |= (i & 0xFF) << (16 * j) | (q & 0xFF) << (16 * j + 8)
    return word


def unpack_llr_beat(word):
    """Eight signed 6-bit values, I0, Q0, I1, Q1 and so on."""
    return [signed(word >> (6 * k), 6) for k in range(8)]


def pack_llr_beat(values):
    if len(values) != 8:
        raise ValueError("an LLR beat holds eight values")
    word = 0
    for k, value in enumerate(values):
        if not -32 <= value <= 31:
            raise ValueError(f"LLR {k} ({value}) is not signed 6-bit")
        word |= (value & 0x3F) << (6 * k)
    return word


def llr_tuser(tag, pass_index, slot):
    return (tag & 0xFF) | (pass_index & 0x7) << 8 | (slot & 0x3) << 11


def beats_to_symbols(beats):
    return [symbol for word in beats for symbol in unpack_symbol_beat(word)]


def symbols_to_beats(symbols):
    if len(symbols) % 4:
        raise ValueError("a burst is a whole number of beats")
    return [pack_symbol_beat(symbols[b:b + 4]) for b in range(0, len(symbols), 4)]


# fourth-power pass
def fourth_power(i, q):
    a = i * i - q * q
    b = 2 * i * q
    a2 = a >> 7
    b2 = b >> 7
    c = a2 * a2 - b2 * b2
    d = 2 * a2 * b2
    return -(c >> 6), -(d >> 6)


def subblock_count(symbol_count):
    return -(-symbol_count // SUBBLOCK)


def subblock_sums(products):
    """Sum per-symbol (x, y) over each sub-block of 16 symbols."""
    sums = []
    for start in range(0, len(products), SUBBLOCK):
        block = products[start:start + SUBBLOCK]
        sums.append((sum(x for x, _ in block), sum(y for _, y in block)))
    return sums


def windows(sums, h):
    count = len(sums)
    result = []
    for m in range(count):
        span = sums[max(0, m - h):min(count - 1, m + h) + 1]
        result.append((sum(x for x, _ in span), sum(y for _, y in span)))
    return result


def angle(x_in, y_in):
    limit = 1 << (ANGLE_BITS - 1)
    for name, value in (("X", x_in), ("Y", y_in)):
        if not -limit <= value < limit:
            raise ValueError(f"angle input {name} = {value} exceeds {ANGLE_BITS} signed bits")

    # pre-rotate the left half-plane
    if x_in < 0:
        x, y, z = -x_in, -y_in, 0x8000
    else:
        x, y, z = x_in, y_in, 0

    # rotate towards the x axis
    bound = 1 << (CORDIC_BITS - 1)
    for i in range(CORDIC_STEPS):
        if y >= 0:
            x, y, z = x + (y >> i), y - (x >> i), z + ATAN_TABLE[i]
        else:
            x, y, z = x - (y >> i), y + (x >> i), z - ATAN_TABLE[i]
        if not (-bound <= x < bound and -bound <= y < bound):
            raise ArithmeticError(f"CORDIC step {i} left {CORDIC_BITS} bits")
    return z % 65536


def preamble_points():
    return [QUADRANT_POINTS[(PREAMBLE >> (2 * n)) & 3] for n in range(PREAMBLE_SYMBOLS)]


def preamble_sum(symbols):
    cx = cy = 0
    for (u, v), (i, q) in zip(preamble_points(), symbols[:PREAMBLE_SYMBOLS]):
        cx += u * i + v * q
        cy += u * q - v * i
    return cx, cy


def resolve_quarter(phi_0, psi):
    base = phi_0 >> 2
    k = ((((psi - base) % 65536) + 0x2000) >> 14) % 4
    return (base + 0x4000 * k) % 65536


def unwrap_step(theta, phi):
    return (theta + (wrap16(phi - 4 * theta) >> 2)) % 65536


def trajectory_fourth(symbols, h):
    """Trajectory 1 of a burst given as a list of (I, Q)."""
    phis = [angle(x, y) for x, y in
            windows(subblock_sums([fourth_power(i, q) for i, q in symbols]), h)]
    psi = angle(*preamble_sum(symbols))
    thetas = [resolve_quarter(phis[0], psi)]
    for phi in phis[1:]:
        thetas.append(unwrap_step(thetas[-1], phi))
    return thetas


# code-aided passes
def correlate(i, q, soft_i, soft_q):
    return (i * soft_i + q * soft_q) >> 6, (q * soft_i - i * soft_q) >> 6


def trajectory_code_aided(symbols, softs, h):
    """Next trajectory from received symbols and soft symbols, both lists of pairs."""
    if len(softs) != len(symbols):
        raise ValueError("one soft symbol is needed for every symbol")
    products = [correlate(i, q, soft_i, soft_q)
                for (i, q), (soft_i, soft_q) in zip(symbols, softs)]
    return [angle(x, y) for x, y in windows(subblock_sums(products), h)]


# interpolation and derotation
def interpolate(phases, n, M):
    """Phase of symbol n from the first M entries of phases."""
    if not 0 <= n < SUBBLOCK * M:
        raise ValueError(f"symbol {n} lies outside {M} sub-blocks")
    m = n >> 4
    r = n % 16
    if r < 8:
        lo, hi, t = m - 1, m, 2 * r + 17
    else:
        lo, hi, t = m, m + 1, 2 * r - 15
    if lo < 0:
        return phases[0]
    if hi > M - 1:
        return phases[M - 1]
    return (phases[lo] + ((wrap16(phases[hi] - phases[lo]) * t) >> 5)) % 65536


def sincos(phase):
    idx = ((phase + 32) % 65536) >> 6
    quadrant = idx >> 8
    r = idx % 256
    if quadrant == 0:
        return SINE_TABLE[256 - r], SINE_TABLE[r]
    if quadrant == 1:
        return -SINE_TABLE[r], SINE_TABLE[256 - r]
    if quadrant == 2:
        return -SINE_TABLE[256 - r], -SINE_TABLE[r]
    return SINE_TABLE[r], -SINE_TABLE[256 - r]


def derotate(i, q, phase):
    c, s = sincos(phase)
    return i * c + q * s, q * c - i * s


def llr(y, shift):
    return clamp(y >> shift, -LLR_LIMIT, LLR_LIMIT)


def llr_beats(symbols, phases, shift):
    M = len(phases)
    beats = []
    for start in range(0, len(symbols), 4):
        values = []
        for n in range(start, start + 4):
            yi, yq = derotate(*symbols[n], interpolate(phases, n, M))
            values += [llr(yi, shift), llr(yq, shift)]
        beats.append(pack_llr_beat(values))
    return beats


# soft symbols
def soft_symbol(app_llr):
    if app_llr not in SOFT_TABLE:
        raise ValueError(f"APP LLR {app_llr} is not signed 6-bit")
    return SOFT_TABLE[app_llr]


def soft_symbols(app_beat):
    values = [soft_symbol(a) for a in unpack_llr_beat(app_beat)]
    return list(zip(values[0::2], values[1::2]))


# residual
RESIDUAL_SHIFT = 4


def residual_terms(llr_beat, softs):
    """Per-symbol residual products of one four-symbol LLR beat with its soft symbols."""
    values = unpack_llr_beat(llr_beat)
    terms = []
    for (llr_i, llr_q), (soft_i, soft_q) in zip(zip(values[0::2], values[1::2]), softs):
        terms.append(((llr_i * soft_i + llr_q * soft_q) >> RESIDUAL_SHIFT,
                      (llr_q * soft_i - llr_i * soft_q) >> RESIDUAL_SHIFT))
    return terms


def residual(llr_beats_in, softs):
    """|wrap16| of the angle between a pass's LLRs and the soft symbols it was swept with."""
    rx = ry = 0
    for b, word in enumerate(llr_beats_in):
        for x, y in residual_terms(word, softs[4 * b:4 * b + 4]):
            rx += x
            ry += y
    return abs(wrap16(angle(rx, ry)))


# decoder models
def decoder_double(llr_beats_in):
    return [pack_llr_beat([clamp(2 * v, -32, 31) for v in unpack_llr_beat(word)])
            for word in llr_beats_in]


# APP watchdog
def app_timeout_written(wdata):
    """Value that APP_TIMEOUT keeps from a register write, bits 4:0."""
    if not 0 <= wdata < 1 << 32:
        raise ValueError("a register write is a 32-bit word")
    return wdata & APP_TIMEOUT_MASK


def watchdog_limit(timeout=APP_TIMEOUT_RESET):
    """Cycles without a matching APP beat after which an open pass is abandoned."""
    if not 0 <= timeout <= APP_TIMEOUT_MASK:
        raise ValueError(f"APP_TIMEOUT {timeout} is outside 0 to {APP_TIMEOUT_MASK}")
    return WATCHDOG_STEP * (timeout + 1)


def watchdog_abandon(start, matches=(), writes=(), timeout=APP_TIMEOUT_RESET, close=None):
    """Edge on which the watchdog abandons a pass that starts on edge start, or None.

    matches are the edges on which matching APP beats are accepted and taken at
    once, and each restarts the count two edges later. writes are (edge, wdata) pairs of
    APP_TIMEOUT writes, the register holding the new value from that edge, and
    timeout is its value before them. close is the edge of the pass's TLAST beat,
    after which the pass is closed and None is returned.
    """
    accepted = {edge for edge in matches if edge >= start}
    if close is not None:
        accepted.add(close)
    pending = sorted(writes)
    last_event = max([start, *accepted, *(edge for edge, _ in pending)])
    value = timeout
    restart = start

    # cycle k lies between edges k and k + 1
    for k in range(start, last_event + watchdog_limit(APP_TIMEOUT_MASK) + 2):
        while pending and pending[0][0] <= k:
            value = app_timeout_written(pending.pop(0)[1])
        if close is not None and k > close:
            return None
        if k - 1 in accepted:
            restart = k + 1
        elif k - restart >= watchdog_limit(value) - 1:
            return k + 1
    return None


# whole burst
@dataclass
class BurstResult:
    beats: int
    subblocks: int
    passes: int
    runt: bool = False
    overrun: bool = False
    llr: dict = field(default_factory=dict)
    app: dict = field(default_factory=dict)
    trajectories: dict = field(default_factory=dict)
    softs: list = field(default_factory=list)
    length_passes: list = field(default_factory=list)
    final_phase: int = 0
    residual: int = 0

    @property
    def length(self):
        """LENGTH flag of the report, from the APP of every code-aided pass."""
        return bool(self.length_passes)

    @property
    def report(self):
        return None if self.runt else (self.final_phase, self.residual)


def _per_pass(value, passes, name):
    if value is None or isinstance(value, int):
        return {k: value for k in range(1, passes + 1)}
    if isinstance(value, dict):
        return {k: value.get(k) for k in range(1, passes + 1)}
    if len(value) != passes:
        raise ValueError(f"{name} needs one entry for each of the {passes} passes")
    return {k: value[k - 1] for k in range(1, passes + 1)}


def run_burst(beats, h, passes, llr_shift, decoder=decoder_double,
              app_beats=None, initial_softs=None):
    """Run one burst through pass 0 and code-aided passes 1 to passes.

    llr_shift and app_beats take one value for every pass (an int, a list
    for passes 1 to N, or a dict by pass). app_beats limits how many APP beats
    of a pass arrive before TLAST, and None means all that the decoder gave.
    initial_softs are the (SI, SQ) pairs the slot's soft banks hold before the
    first APP, needed only for a residual that reads soft symbols no APP wrote.
    """
    if not 0 <= h <= MAX_HALF_WINDOW:
        raise ValueError(f"h = {h} is outside 0 to {MAX_HALF_WINDOW}")
    if not 1 <= passes <= MAX_PASSES:
        raise ValueError(f"N = {passes} is outside 1 to {MAX_PASSES}")
    shifts = _per_pass(llr_shift, passes, "llr_shift")
    counts = _per_pass(app_beats, passes, "app_beats")
    for k, shift in shifts.items():
        if not isinstance(shift, int) or not 0 <= shift <= 15:
            raise ValueError(f"LLR shift {shift} of pass {k} is outside 0 to 15")

    # accept the burst
    if any(not 0 <= word < 1 << 64 for word in beats):
        raise ValueError("a symbol beat is a 64-bit word")
    if len(beats) < MIN_BEATS:
        return BurstResult(beats=len(beats), subblocks=0, passes=passes, runt=True)
    overrun = len(beats) > MAX_BEATS
    kept = list(beats[:MAX_BEATS])
    symbols = beats_to_symbols(kept)
    M = subblock_count(len(symbols))
    result = BurstResult(beats=len(kept), subblocks=M, passes=passes, overrun=overrun)

    # build trajectory 1
    result.trajectories[1] = trajectory_fourth(symbols, h)

    if initial_softs is None:
        softs = [None] * len(symbols)
    else:
        if len(initial_softs) != len(symbols):
            raise ValueError("initial_softs needs one pair for every symbol")
        softs = [tuple(pair) for pair in initial_softs]

    # run the code-aided passes
    for k in range(1, passes + 1):
        result.llr[k] = llr_beats(symbols, result.trajectories[k], shifts[k])

        # measure the residual of the last pass against the soft symbols of APP k - 1
        if k == passes and k >= 2:
            unknown = [n >> 2 for n, pair in enumerate(softs) if pair is None]
            if unknown:
                raise ValueError(
                    f"the residual of pass {k} reads soft symbols of beats {unknown[0]} to "
                    f"{unknown[-1]}, which no APP beat wrote: give initial_softs")
            result.residual = residual(result.llr[k], softs)

        # take the APP beats up to TLAST
        app = list(decoder(result.llr[k]))
        count = len(app) if counts[k] is None else counts[k]
        if not 1 <= count <= len(app):
            raise ValueError(f"pass {k}: {count} APP beats asked, decoder gave {len(app)}")
        app = app[:count]
        if any(not 0 <= word < 1 << 48 for word in app):
            raise ValueError(f"pass {k}: an APP beat is a 48-bit word")
        result.app[k] = app
        if count != len(kept):
            result.length_passes.append(k)

        # correlate the APP as it arrives, with missing beats as soft symbol 0
        received = [(0, 0)] * len(symbols)
        for b, word in enumerate(app[:len(kept)]):
            pairs = soft_symbols(word)
            softs[4 * b:4 * b + 4] = pairs
            received[4 * b:4 * b + 4] = pairs
        result.trajectories[k + 1] = trajectory_code_aided(symbols, received, h)

    # build the report
    result.softs = softs
    result.final_phase = result.trajectories[passes + 1][M - 1]
    return result
