# =============================================================================
# rlm_model.py    Bit-exact reference model of Redhead-RLM
# =============================================================================
"""Bit-exact model of the Redhead-RLM datapath, job rules and registers.

Every datapath step uses Python integers only.  A beat is one 512-bit integer
as it appears on fft_in_data, a grid row is a list of eight 64-bit words
(bank 0 first) and a result packet is a list of five 64-bit words.
"""

from dataclasses import dataclass, field

from rlm_tables import JINV_LUT, LOG2_LUT, MI_LUT, PHI_LUT

# -----------------------------------------------------------------------------
# Fixed numbers
# -----------------------------------------------------------------------------
LANES = 8
N_RB_MAX = 84
N_CCE_MAX = 42
SNAPSHOT_ROWS = 126
CAPTURE_QUEUE = 4
EVALUATION_QUEUE = 8
GOLD_NC = 1600
AGGREGATION_LEVELS = (2, 4, 8, 16)
WINDOW0_DATA = 0xFF
WINDOW1_DATA = 0x0F
MEAN_SCALE = 910

ERR_FLAG_MISSING = 0x20


# -----------------------------------------------------------------------------
# Integer arithmetic
# -----------------------------------------------------------------------------
def rha(value, shift):
    """RHA(value / 2^shift): round to nearest, ties away from zero."""
    if shift == 0:
        return value
    half = 1 << (shift - 1)
    if value >= 0:
        return (value + half) >> shift
    return (value + half - 1) >> shift


def sat(value, bits):
    """Clamp to the signed range of the given width."""
    high = (1 << (bits - 1)) - 1
    low = -(1 << (bits - 1))
    return min(max(value, low), high)


def clamp(value, low, high):
    return min(max(value, low), high)


def signed(value, bits):
    """Read a two's-complement field."""
    value &= (1 << bits) - 1
    if value >> (bits - 1):
        return value - (1 << bits)
    return value


def log2q(x):
    """LOG2 in 1/32 log2 units."""
    if x <= 0:
        return 0
    msb = x.bit_length() - 1
    fraction = ((x << 6) >> msb) & 63
    return 32 * msb + LOG2_LUT[fraction]


def phi(x):
    """32*log2(1 + 2^(x/32)) in L units."""
    return max(x, 0) + PHI_LUT[min(abs(x), 255)]


# -----------------------------------------------------------------------------
# Descriptors
# -----------------------------------------------------------------------------
@dataclass(frozen=True)
class CaptureDesc:
    snapshot: int = 0
    carrier: int = 0
    slot: int = 0
    symbol: int = 0
    comb: int = 0
    cinit: int = 0
    rb_start: int = 0
    n_rb: int = 84

    def registers(self):
        """CAP0, CAP1 and CAP2 register values."""
        cap0 = ((self.carrier & 0x7)
                | (self.slot & 0x7F) << 4
                | (self.symbol & 0xF) << 16
                | (self.comb & 0x3) << 24
                | (self.snapshot & 0x1) << 28)
        cap1 = self.cinit & 0x7FFFFFFF
        cap2 = (self.rb_start & 0xFF) | (self.n_rb & 0x7F) << 16
        return cap0, cap1, cap2

    @classmethod
    def from_registers(cls, cap0, cap1, cap2):
        return cls(snapshot=(cap0 >> 28) & 0x1,
                   carrier=cap0 & 0x7,
                   slot=(cap0 >> 4) & 0x7F,
                   symbol=(cap0 >> 16) & 0xF,
                   comb=(cap0 >> 24) & 0x3,
                   cinit=cap1 & 0x7FFFFFFF,
                   rb_start=cap2 & 0xFF,
                   n_rb=(cap2 >> 16) & 0x7F)

    def packed(self):
        """Value of rlm_pkg::cap_desc_t."""
        value = self.snapshot & 0x1
        for width, item in ((3, self.carrier), (7, self.slot), (4, self.symbol), (2, self.comb),
                            (31, self.cinit), (8, self.rb_start), (7, self.n_rb)):
            value = (value << width) | (item & ((1 << width) - 1))
        return value

    @property
    def first_beat(self):
        return 3 * self.rb_start

    @property
    def last_beat(self):
        return 3 * (self.rb_start + self.n_rb) - 1


@dataclass(frozen=True)
class EvalDesc:
    tag: int = 0
    snapshot: int = 0
    nsym: int = 2
    interleaved: int = 1
    bundle: int = 6
    interleave: int = 2
    n_rb: int = 84
    shift: int = 0
    cand: tuple = (0, 7, 3, 1)
    offset: tuple = (0, 0, 0, 0)

    def registers(self):
        """EV0 to EV3 register values."""
        ev0 = ((self.tag & 0xFF)
               | (self.snapshot & 0x1) << 8
               | (self.nsym & 0x3) << 9
               | (self.interleaved & 0x1) << 11
               | (self.bundle & 0x7) << 12
               | (self.interleave & 0x7) << 16
               | (self.n_rb & 0x7F) << 24)
        ev1 = self.shift & 0x1FF
        ev2 = 0
        ev3 = 0
        for code in range(4):
            ev2 |= (self.cand[code] & 0xF) << (4 * code)
            ev3 |= (self.offset[code] & 0x1F) << (8 * code)
        return ev0, ev1, ev2, ev3

    @classmethod
    def from_registers(cls, ev0, ev1, ev2, ev3):
        return cls(tag=ev0 & 0xFF,
                   snapshot=(ev0 >> 8) & 0x1,
                   nsym=(ev0 >> 9) & 0x3,
                   interleaved=(ev0 >> 11) & 0x1,
                   bundle=(ev0 >> 12) & 0x7,
                   interleave=(ev0 >> 16) & 0x7,
                   n_rb=(ev0 >> 24) & 0x7F,
                   shift=ev1 & 0x1FF,
                   cand=tuple((ev2 >> (4 * code)) & 0xF for code in range(4)),
                   offset=tuple((ev3 >> (8 * code)) & 0x1F for code in range(4)))

    def packed(self):
        """Value of rlm_pkg::ev_desc_t."""
        value = self.tag & 0xFF
        for width, item in ((1, self.snapshot), (2, self.nsym), (1, self.interleaved),
                            (3, self.bundle), (3, self.interleave), (7, self.n_rb), (9, self.shift)):
            value = (value << width) | (item & ((1 << width) - 1))
        for code in (3, 2, 1, 0):
            value = (value << 4) | (self.cand[code] & 0xF)
        for code in (3, 2, 1, 0):
            value = (value << 5) | (self.offset[code] & 0x1F)
        return value

    @property
    def n_reg(self):
        return self.n_rb * self.nsym

    @property
    def n_cce(self):
        return self.n_reg // 6

    @property
    def bundle_size(self):
        return self.bundle if self.interleaved else 6

    @property
    def n_bundles(self):
        return self.n_reg // self.bundle_size


# -----------------------------------------------------------------------------
# Descriptor legality
# -----------------------------------------------------------------------------
def capture_errors(cap):
    """Reasons why a capture push is refused (empty when legal)."""
    reasons = []
    if cap.n_rb % 6 != 0 or not 6 <= cap.n_rb <= N_RB_MAX:
        reasons.append("n_rb")
    if cap.rb_start + cap.n_rb > 275:
        reasons.append("rb_start")
    if cap.symbol > 13:
        reasons.append("symbol")
    return reasons


def capture_legal(cap):
    return not capture_errors(cap)


def eval_errors(ev):
    """Reasons why an evaluation push is refused (empty when legal)."""
    reasons = []
    if not 1 <= ev.nsym <= 3:
        reasons.append("nsym")
    if ev.n_rb % 6 != 0 or not 6 <= ev.n_rb <= N_RB_MAX:
        reasons.append("n_rb")
    if ev.interleaved:
        allowed = (3, 6) if ev.nsym == 3 else (2, 6)
        if ev.bundle not in allowed:
            reasons.append("bundle")
        if ev.interleave not in (2, 3, 6):
            reasons.append("interleave")
        elif "bundle" not in reasons and "nsym" not in reasons:
            if (ev.n_reg // ev.bundle) % ev.interleave != 0:
                reasons.append("bundles")
    elif ev.bundle != 6:
        reasons.append("bundle")
    if ev.shift > 274:
        reasons.append("shift")
    if "nsym" not in reasons:
        for code, level in enumerate(AGGREGATION_LEVELS):
            count = ev.cand[code]
            if count == 0:
                continue
            columns = ev.n_cce // level
            if count > 8 or columns == 0 or count > columns or ev.offset[code] >= columns:
                reasons.append(f"al{level}")
    return reasons


def eval_legal(ev):
    return not eval_errors(ev)


# -----------------------------------------------------------------------------
# Gold sequence (TS 38.211 section 5.2.1)
# -----------------------------------------------------------------------------
def gold(cinit, n):
    """First n bits c(0) .. c(n-1) of the length-31 Gold sequence."""
    length = n + GOLD_NC
    x1 = [0] * (length + 31)
    x2 = [0] * (length + 31)
    x1[0] = 1
    for i in range(31):
        x2[i] = (cinit >> i) & 1
    for i in range(length):
        x1[i + 31] = x1[i + 3] ^ x1[i]
        x2[i + 31] = x2[i + 3] ^ x2[i + 2] ^ x2[i + 1] ^ x2[i]
    return [x1[i + GOLD_NC] ^ x2[i + GOLD_NC] for i in range(n)]


# -----------------------------------------------------------------------------
# Beats and grid words
# -----------------------------------------------------------------------------
def beat_sample(data, subcarrier, antenna):
    """(I, Q) of one subcarrier and antenna of a beat."""
    word = (data >> (32 * (4 * subcarrier + antenna))) & 0xFFFFFFFF
    return signed(word, 16), signed(word >> 16, 16)


def beat_pack(samples):
    """Beat from samples[subcarrier][antenna] = (I, Q)."""
    data = 0
    for subcarrier in range(4):
        for antenna in range(4):
            in_phase, quadrature = samples[subcarrier][antenna]
            word = (in_phase & 0xFFFF) | (quadrature & 0xFFFF) << 16
            data |= word << (32 * (4 * subcarrier + antenna))
    return data


def grid_word(mantissas, exponent):
    """Grid word from mantissas[antenna] = (mI, mQ) and the RB exponent."""
    word = (exponent & 0xF) << 56
    for antenna, (m_i, m_q) in enumerate(mantissas):
        word |= (m_i & 0x7F) << (14 * antenna)
        word |= (m_q & 0x7F) << (14 * antenna + 7)
    return word


def grid_fields(word):
    """((mI, mQ) per antenna, exponent) of a grid word."""
    mantissas = [(signed(word >> (14 * antenna), 7), signed(word >> (14 * antenna + 7), 7))
                 for antenna in range(4)]
    return mantissas, (word >> 56) & 0xF


# -----------------------------------------------------------------------------
# Channel estimator
# -----------------------------------------------------------------------------
def estimator_capture(beats, cap, trace=None):
    """Grid rows and noise_log of one capture.

    beats holds the valid beats of the matching symbol from its sos beat on.
    When trace is a dict it receives the intermediate values.
    """
    first = cap.first_beat
    last = cap.last_beat
    bits = gold(cap.cinit, 2 * (last + 1))

    # descrambled RS per beat and antenna
    estimate = {}
    for beat in range(first, last + 1):
        sign_i = 1 - 2 * bits[2 * beat]
        sign_q = 1 - 2 * bits[2 * beat + 1]
        row = []
        for antenna in range(4):
            y_i, y_q = beat_sample(beats[beat], cap.comb, antenna)
            h_i = sat(rha(y_i * sign_i + y_q * sign_q, 1), 16)
            h_q = sat(rha(y_q * sign_i - y_i * sign_q, 1), 16)
            row.append((h_i, h_q))
        estimate[beat] = row

    # frequency interpolation
    values = []
    for beat in range(first, last + 1):
        for position in range(4):
            if position >= cap.comb:
                left = estimate[beat]
                right = estimate[beat + 1] if beat + 1 <= last else estimate[beat]
                distance = position - cap.comb
            else:
                left = estimate[beat - 1] if beat - 1 >= first else estimate[beat]
                right = estimate[beat]
                distance = position - cap.comb + 4
            subcarrier = []
            for antenna in range(4):
                pair = []
                for component in range(2):
                    total = (4 - distance) * left[antenna][component] + distance * right[antenna][component]
                    pair.append(sat(rha(total, 2), 16))
                subcarrier.append(tuple(pair))
            values.append(subcarrier)

    # block exponent and mantissas per RB
    words = []
    exponents = []
    for rb in range(cap.n_rb):
        block = values[12 * rb:12 * rb + 12]
        magnitude = 0
        for subcarrier in block:
            for pair in subcarrier:
                for value in pair:
                    magnitude |= (value & 0x7FFF) ^ (0x7FFF if value < 0 else 0)
        exponent = max(0, magnitude.bit_length() - 6)
        exponents.append(exponent)
        for subcarrier in block:
            mantissas = [(sat(rha(v_i, exponent), 7), sat(rha(v_q, exponent), 7)) for v_i, v_q in subcarrier]
            words.append(grid_word(mantissas, exponent))
    rows = [words[8 * row:8 * row + 8] for row in range(len(words) // 8)]

    # noise from neighbouring RS differences
    noise_sum = 0
    for beat in range(first, last):
        for antenna in range(4):
            d_i = estimate[beat + 1][antenna][0] - estimate[beat][antenna][0]
            d_q = estimate[beat + 1][antenna][1] - estimate[beat][antenna][1]
            noise_sum += d_i * d_i + d_q * d_q
    count = 4 * (3 * cap.n_rb - 1)
    noise_log = sat(log2q(noise_sum) - log2q(count) - 32, 12)

    if trace is not None:
        trace["gold"] = bits
        trace["estimate"] = estimate
        trace["values"] = values
        trace["exponents"] = exponents
        trace["noise_sum"] = noise_sum
        trace["noise_count"] = count
    return rows, noise_log


# -----------------------------------------------------------------------------
# SINR lane
# -----------------------------------------------------------------------------
def lane_index_sums(word, noise_log, lnp0, lnp1):
    """(Lg >>> 2) + 64 of granularities 0 and 1 of one RE, before the clamp."""
    mantissas, exponent = grid_fields(word)
    power = sum(m_i * m_i + m_q * m_q for m_i, m_q in mantissas)
    level = sat(log2q(power) + 64 * exponent - noise_log, 12)
    result = []
    for lnp in (lnp0, lnp1):
        loss = phi(phi(level) - lnp)
        level_g = sat(level - loss, 12)
        result.append((level_g >> 2) + 64)
    return tuple(result)


def lane_mi(word, noise_log, lnp0, lnp1):
    """(MI0, MI1) of one RE."""
    return tuple(MI_LUT[clamp(index_sum, 0, 127)] for index_sum in lane_index_sums(word, noise_log, lnp0, lnp1))


# -----------------------------------------------------------------------------
# Interleaver (TS 38.211 section 7.3.2.2) and walk
# -----------------------------------------------------------------------------
def interleaver(ev):
    """f(x) for every bundle index x."""
    bundles = ev.n_bundles
    if not ev.interleaved:
        return list(range(bundles))
    rows = ev.interleave
    columns = bundles // rows
    mapping = [0] * bundles
    for column in range(columns):
        for row in range(rows):
            mapping[column * rows + row] = (row * columns + column + ev.shift) % bundles
    return mapping


def cce_bundles(ev):
    """Bundle indices of every CCE in walk order."""
    mapping = interleaver(ev)
    per_cce = 6 // ev.bundle_size
    return [[mapping[per_cce * cce + i] for i in range(per_cce)] for cce in range(ev.n_cce)]


def bundle_rbs(ev, bundle):
    """RBs of a bundle in ascending order."""
    size = ev.bundle_size
    return list(range(bundle * size // ev.nsym, (bundle + 1) * size // ev.nsym))


def cce_rbs(ev):
    """RBs of every CCE in walk order."""
    return [[rb for bundle in bundles for rb in bundle_rbs(ev, bundle)] for bundles in cce_bundles(ev)]


@dataclass(frozen=True)
class Window:
    row: int
    half: int
    data_re: int
    cce: int
    weight: int
    last: int

    def tag(self):
        """Value of rlm_pkg::win_tag_t."""
        return (self.data_re << 9) | (self.cce << 3) | (self.weight << 1) | self.last


def walk(ev):
    """Read windows of an evaluation in issue order."""
    windows = []
    for cce, rbs in enumerate(cce_rbs(ev)):
        for rb in rbs:
            half = rb % 2
            windows.append(Window(12 * rb // 8, half, WINDOW0_DATA, cce, ev.nsym, 0))
            windows.append(Window((12 * rb + 8) // 8, half, WINDOW1_DATA, cce, ev.nsym, 0))
    final = windows[-1]
    windows[-1] = Window(final.row, final.half, final.data_re, final.cce, final.weight, 1)
    return windows


def gather(rows, window):
    """Words that lanes 0..7 receive for a window.

    A lane past the end of the CORESET can read a row that no capture wrote
    (row 126 for 84 RBs); it gets None, and so must be masked.
    """
    start = 4 * window.half
    words = []
    for lane in range(LANES):
        bank = (start + lane) % 8
        row = window.row if bank >= start else window.row + 1
        written = row < len(rows) and rows[row] is not None
        if not written and (window.data_re >> lane) & 1:
            raise ValueError(f"window reads grid row {row}, which holds no capture")
        words.append(rows[row][bank] if written else None)
    return words


def window_sums(words, data_re, noise_log, lnp0, lnp1):
    """Sum of MI0 and MI1 over the used lanes of one window."""
    sums = [0, 0]
    for lane, word in enumerate(words):
        if (data_re >> lane) & 1:
            mi0, mi1 = lane_mi(word, noise_log, lnp0, lnp1)
            sums[0] += mi0
            sums[1] += mi1
    return sums


def accumulate(rows, ev, noise_log, lnp0, lnp1):
    """acc[g][cce] after the walk, 17-bit saturating."""
    acc = [[0] * ev.n_cce, [0] * ev.n_cce]
    for window in walk(ev):
        sums = window_sums(gather(rows, window), window.data_re, noise_log, lnp0, lnp1)
        for granularity in range(2):
            total = acc[granularity][window.cce] + sums[granularity] * window.weight
            acc[granularity][window.cce] = min(total, 0x1FFFF)
    return acc


# -----------------------------------------------------------------------------
# Candidates (TS 38.213 section 10.1) and candidate engine
# -----------------------------------------------------------------------------
def candidates(ev):
    """First CCE of every candidate, per aggregation level code."""
    result = {}
    for code, level in enumerate(AGGREGATION_LEVELS):
        count = ev.cand[code]
        if count == 0:
            result[code] = []
            continue
        columns = ev.n_cce // level
        result[code] = [level * ((ev.offset[code] + (m * ev.n_cce) // (level * count)) % columns)
                        for m in range(count)]
    return result


@dataclass
class EngineConfig:
    lnp0: int = 133
    lnp1: int = 256
    oos_al: int = 2
    is_al: int = 1
    flag_gran: int = 0
    q_out: int = 6554
    q_in: int = 1311

    @classmethod
    def from_registers(cls, lnp, flagcfg, thresh):
        return cls(lnp0=lnp & 0x3FF, lnp1=(lnp >> 16) & 0x3FF,
                   oos_al=flagcfg & 0x3, is_al=(flagcfg >> 2) & 0x3, flag_gran=(flagcfg >> 4) & 0x1,
                   q_out=thresh & 0xFFFF, q_in=(thresh >> 16) & 0xFFFF)

    def registers(self):
        """LNP, FLAGCFG and THRESH register values."""
        return (self.lnp0 | self.lnp1 << 16,
                self.oos_al | self.is_al << 2 | self.flag_gran << 4,
                self.q_out | self.q_in << 16)


def table_word(bler, slope):
    return (bler & 0xFFFF) | (slope & 0xFFFF) << 16


def candidate_bler(total, code, table, reads=None):
    """BLER of one candidate from its MI sum; reads collects table addresses."""
    level_log = code + 1
    mean_mi = min(1023, (total * MEAN_SCALE + (1 << (15 + level_log))) >> (16 + level_log))
    effective = min(JINV_LUT[mean_mi >> 2], 511)
    address = (code << 6) | (effective >> 3)
    if reads is not None:
        reads.add(address)
    word = table[address]
    bler = word & 0xFFFF
    slope = signed(word >> 16, 16)
    return clamp(bler + rha(slope * (effective & 7), 3), 0, 0xFFFF)


def packet_header(ev, invalid, in_sync, out_of_sync, missing):
    word = ev.tag & 0xFF
    word |= (ev.snapshot & 1) << 8
    word |= in_sync << 9
    word |= out_of_sync << 10
    word |= invalid << 11
    word |= missing << 12
    word |= (ev.n_cce & 0x3F) << 16
    word |= (ev.nsym & 0x3) << 22
    for code in range(4):
        word |= (ev.cand[code] & 0xF) << (32 + 4 * code)
    return word


def flag_level_missing(ev, config):
    """flag_al_missing: FLAGCFG names a level without candidates."""
    return int(ev.cand[config.oos_al] == 0 or ev.cand[config.is_al] == 0)


def candidate_engine(acc, ev, table, config, reads=None):
    """Five result words of a valid evaluation."""
    starts = candidates(ev)
    worst = [[0, 0] for _ in range(4)]
    mean = [[0, 0] for _ in range(4)]
    words = [0, 0, 0, 0, 0]
    for code, level in enumerate(AGGREGATION_LEVELS):
        count = ev.cand[code]
        if count == 0:
            continue
        for granularity in range(2):
            values = [candidate_bler(sum(acc[granularity][start:start + level]), code, table, reads)
                      for start in starts[code]]
            worst[code][granularity] = max(values)
            mean[code][granularity] = (sum(values) + count // 2) // count
        words[1 + code] = (worst[code][0]
                           | mean[code][0] << 16
                           | worst[code][1] << 32
                           | mean[code][1] << 48)
    # neither flag is reported while a flagged level is missing
    missing = flag_level_missing(ev, config)
    out_of_sync = int(not missing and worst[config.oos_al][config.flag_gran] > config.q_out)
    in_sync = int(not missing and worst[config.is_al][config.flag_gran] < config.q_in)
    words[0] = packet_header(ev, 0, in_sync, out_of_sync, missing)
    return words


def invalid_packet(ev, config):
    """Packet of an evaluation whose snapshot holds no valid capture."""
    return [packet_header(ev, 1, 0, 0, flag_level_missing(ev, config)), 0, 0, 0, 0]


def evaluate(rows, noise_log, ev, table, config, reads=None):
    """Packet of a valid evaluation on a snapshot's grid rows."""
    acc = accumulate(rows, ev, noise_log, config.lnp0, config.lnp1)
    return candidate_engine(acc, ev, table, config, reads)


# -----------------------------------------------------------------------------
# Jobs and snapshots
# -----------------------------------------------------------------------------
@dataclass
class Snapshot:
    rows: list = field(default_factory=lambda: [None] * SNAPSHOT_ROWS)
    noise_log: int = 0
    captures: int = 0
    last_ok: bool = False


class JobModel:
    """Job order, snapshot validity and packets, at the level of push order.

    Captures write the grid in push order and an evaluation reads the grid as
    its own capture left it, because a later capture of the same snapshot waits
    for it.  So each push can be resolved at once.  Whether a capture misses
    depends on timing and is given by the caller.
    """

    def __init__(self, table=None, config=None):
        self.snapshots = [Snapshot(), Snapshot()]
        self.table = table if table is not None else [0] * 256
        self.config = config if config is not None else EngineConfig()
        self.err = 0
        self.missed = 0
        self.packets = []
        self.table_reads = set()

    def push_capture(self, cap, beats=None, missed=False):
        """Push a capture; returns True when it is accepted."""
        if not capture_legal(cap):
            self.err |= 0x4
            return False
        snapshot = self.snapshots[cap.snapshot]
        snapshot.captures += 1
        if missed:
            snapshot.last_ok = False
            self.missed = min(self.missed + 1, 0xFFFF)
            self.err |= 0x10
            return True
        rows, noise_log = estimator_capture(beats, cap)
        for index, row in enumerate(rows):
            snapshot.rows[index] = row
        snapshot.noise_log = noise_log
        snapshot.last_ok = True
        return True

    def push_eval(self, ev):
        """Push an evaluation; returns its packet, or None when refused."""
        if not eval_legal(ev):
            self.err |= 0x8
            return None
        snapshot = self.snapshots[ev.snapshot]
        if snapshot.captures == 0 or not snapshot.last_ok:
            packet = invalid_packet(ev, self.config)
        else:
            packet = evaluate(snapshot.rows, snapshot.noise_log, ev, self.table, self.config, self.table_reads)
        if flag_level_missing(ev, self.config):
            self.err |= ERR_FLAG_MISSING
        self.packets.append(packet)
        return packet
