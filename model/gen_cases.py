#!/usr/bin/env python3
# =============================================================================
# gen_cases.py    Testbench case files from the reference model
# =============================================================================
"""Writes the testbench cases into tests/cases/<name>/.

    python3 model/gen_cases.py --out tests/cases

Every random choice comes from a fixed seed, so a run rewrites each file byte
for byte.  Stimulus is drawn with numpy; every expected value comes from the
integer model in rlm_model.py.
"""

import argparse
import math
import os
from dataclasses import dataclass, field

import numpy as np

from rlm_model import (ERR_FLAG_MISSING, CaptureDesc, EngineConfig, EvalDesc, JobModel, accumulate, candidate_engine,
                       capture_legal, eval_errors, eval_legal, flag_level_missing, gather, gold, lane_index_sums,
                       table_word, walk)
from rlm_tables import MI_LUT, rha_real

# -----------------------------------------------------------------------------
# Register map
# -----------------------------------------------------------------------------
ID = 0x000
STATUS = 0x004
ERR = 0x008
MISSED = 0x00C
NOISE0 = 0x010
NOISE1 = 0x014
LNP = 0x018
FLAGCFG = 0x01C
THRESH = 0x020
CAP0 = 0x040
CAP1 = 0x044
CAP2 = 0x048
CAP_PUSH = 0x04C
EV0 = 0x060
EV1 = 0x064
EV2 = 0x068
EV3 = 0x06C
EV_PUSH = 0x070
TABLE = 0x400

ID_VALUE = 0x524C4D02
RW_MASKS = {
    LNP: 0x03FF03FF,
    FLAGCFG: 0x0000001F,
    THRESH: 0xFFFFFFFF,
    CAP0: 0x130F07F7,
    CAP1: 0x7FFFFFFF,
    CAP2: 0x007F00FF,
    EV0: 0x7F077FFF,
    EV1: 0x000001FF,
    EV2: 0x0000FFFF,
    EV3: 0x1F1F1F1F,
}
RESET_VALUES = {
    ID: ID_VALUE, STATUS: 0, ERR: 0, MISSED: 0, NOISE0: 0, NOISE1: 0,
    LNP: 0x01000085, FLAGCFG: 0x00000006, THRESH: 0x051F199A,
    CAP0: 0, CAP1: 0, CAP2: 0, CAP_PUSH: 0, EV0: 0, EV1: 0, EV2: 0, EV3: 0, EV_PUSH: 0,
}
UNMAPPED = (0x024, 0x028, 0x030, 0x03C, 0x050, 0x058, 0x05C, 0x074, 0x078, 0x07C, 0x080, 0x100,
            0x200, 0x3FC, 0x800, 0x804, 0xA00, 0xFFC)

ERR_CAP_FULL = 0x1
ERR_EV_FULL = 0x2
ERR_CAP_PARAM = 0x4
ERR_EV_PARAM = 0x8
ERR_MISSED = 0x10

REVISION = "2.0"

OP_END = 0
OP_WRITE = 1
OP_READ = 2
OP_WAIT_LINE = 3
OP_WAIT_PACKETS = 4
OP_WAIT_CYCLES = 5
OP_WRITE_ERROR = 6
OP_READ_ERROR = 7

# -----------------------------------------------------------------------------
# Stimulus settings
# -----------------------------------------------------------------------------
SUBCARRIER_SPACING = 30e3
SAMPLE_RMS = 6000.0
CHANNEL_TAPS = 10
BEATS_96_RB = 288
REFERENCE_CAND = (0, 7, 3, 1)


# -----------------------------------------------------------------------------
# Timing corners of the schedule check
# -----------------------------------------------------------------------------
@dataclass(frozen=True)
class Corner:
    name: str
    apb: int
    evaluation: str
    latency: int
    advance: int
    drain: int
    script_start: int


SLOW_START = 200
NOMINAL = Corner("nominal", 43, "nominal", 20, 100, 6, 0)
CORNERS = (
    NOMINAL,
    Corner("fast", 27, "fast", 4, 20, 5, 0),
    Corner("fast bus, slow engine", 27, "slow", 48, 128, 12, SLOW_START),
    Corner("slow bus, fast engine", 64, "fast", 4, 20, 5, SLOW_START),
    Corner("slow", 64, "slow", 48, 128, 12, SLOW_START),
)
SLOW_EVALUATION = 650
SLOW_APB = 64
PUSH_LEAD = 200
EVENT_GUARD = 10


def evaluation_cycles(corner, ev, valid):
    if not valid:
        return {"nominal": 16, "fast": 6, "slow": SLOW_EVALUATION}[corner.evaluation]
    if corner.evaluation == "fast":
        return (3 * ev.n_rb) // 2 + 30
    if corner.evaluation == "slow":
        return SLOW_EVALUATION
    return 2 * ev.n_rb + 74


# -----------------------------------------------------------------------------
# FFT stream
# -----------------------------------------------------------------------------
@dataclass
class SymbolSpec:
    carrier: int
    slot: int
    symbol: int
    n_beats: int
    snr_db: float
    delay_spread: float
    line: int = 0
    reference: tuple = None
    gaps: dict = field(default_factory=dict)
    rays: tuple = None

    @property
    def key(self):
        return (self.carrier, self.slot, self.symbol)

    def beat_line(self, beat):
        return self.line + beat + sum(count for position, count in self.gaps.items() if position <= beat)

    @property
    def end_line(self):
        return self.beat_line(self.n_beats - 1) + 1


def synthesize_symbol(seed, spec):
    """Beats of one symbol through a random four-antenna channel.

    With spec.rays, a tuple of (delay in s, amplitude, phase in degrees), the
    channel is those rays instead of the random taps, the same on every
    antenna but for one random complex gain per antenna, so that all four
    antennas fade at the same subcarriers.
    """
    rng = np.random.default_rng([seed, spec.carrier, spec.slot, spec.symbol])
    n_sc = 4 * spec.n_beats
    subcarriers = np.arange(n_sc)
    if spec.rays is None:
        delays = np.sort(rng.exponential(spec.delay_spread, CHANNEL_TAPS))
        delays[0] = 0.0
        powers = np.exp(-delays / spec.delay_spread)
        powers /= powers.sum()
        gains = (rng.standard_normal((CHANNEL_TAPS, 4)) + 1j * rng.standard_normal((CHANNEL_TAPS, 4)))
        gains *= np.sqrt(powers / 2.0)[:, None]
        channel = np.exp(-2j * np.pi * SUBCARRIER_SPACING * np.outer(subcarriers, delays)) @ gains
    else:
        antenna_gains = (rng.standard_normal(4) + 1j * rng.standard_normal(4)) / math.sqrt(2.0)
        profile = np.zeros(n_sc, dtype=complex)
        for delay, amplitude, phase_deg in spec.rays:
            profile += amplitude * np.exp(1j * math.radians(phase_deg)
                                          - 2j * np.pi * SUBCARRIER_SPACING * subcarriers * delay)
        channel = np.outer(profile, antenna_gains)

    symbols = (rng.choice([-1.0, 1.0], n_sc) + 1j * rng.choice([-1.0, 1.0], n_sc)) / math.sqrt(2.0)
    if spec.reference is not None:
        comb, cinit = spec.reference
        bits = np.array(gold(cinit, 2 * spec.n_beats), dtype=float)
        symbols[4 * np.arange(spec.n_beats) + comb] = ((1 - 2 * bits[0::2]) + 1j * (1 - 2 * bits[1::2])) / math.sqrt(2.0)

    sigma = math.sqrt(10.0 ** (-spec.snr_db / 10.0) / 2.0)
    noise = sigma * (rng.standard_normal((n_sc, 4)) + 1j * rng.standard_normal((n_sc, 4)))
    received = channel * symbols[:, None] + noise
    gain = SAMPLE_RMS / math.sqrt(float(np.mean(np.abs(received) ** 2)) / 2.0)
    in_phase = np.clip(np.rint(gain * received.real), -32768, 32767).astype(np.int64)
    quadrature = np.clip(np.rint(gain * received.imag), -32768, 32767).astype(np.int64)
    words = ((quadrature & 0xFFFF) << 16 | (in_phase & 0xFFFF)).astype("<u4").reshape(spec.n_beats, 16)
    return [int.from_bytes(row.tobytes(), "little") for row in words]


def line_value(valid, carrier, slot, symbol, sos, data):
    return (valid << 527) | (carrier << 524) | (slot << 517) | (symbol << 513) | (sos << 512) | data


def render_stream(seed, specs, length):
    """beats.hex lines for symbols placed at their lines, idle elsewhere."""
    rng = np.random.default_rng([seed, 999])
    lines = []
    for spec in sorted(specs, key=lambda item: item.line):
        if spec.line < len(lines):
            raise ValueError(f"symbol {spec.key} overlaps the previous one")
        lines.extend(["0" * 132] * (spec.line - len(lines)))
        beats = synthesize_symbol(seed, spec)
        for beat, data in enumerate(beats):
            for _ in range(spec.gaps.get(beat, 0)):
                noise = int.from_bytes(rng.bytes(64), "little")
                sideband = int(rng.integers(0, 1 << 15))
                lines.append(f"{line_value(0, 0, 0, 0, 0, 0) | noise | (sideband << 512):0132x}")
            lines.append(f"{line_value(1, spec.carrier, spec.slot, spec.symbol, int(beat == 0), data):0132x}")
    lines.extend(["0" * 132] * max(0, length - len(lines)))
    return lines


# -----------------------------------------------------------------------------
# APB script
# -----------------------------------------------------------------------------
class Late:
    """An expected value known only after the model has run."""

    def __init__(self, function):
        self.function = function


class Script:
    def __init__(self):
        self.ops = []
        self.shadow = {address: 0 for address in (CAP0, CAP1, CAP2, EV0, EV1, EV2, EV3)}
        self.waited = 0

    def add(self, op, address=0, data=0, event=None):
        self.ops.append([op, address, data, event])

    def write(self, address, data, event=None):
        self.add(OP_WRITE, address, data, event)

    def read(self, address, data, event=None):
        self.add(OP_READ, address, data, event)

    def write_error(self, address, data, event=None):
        self.add(OP_WRITE_ERROR, address, data, event)

    def read_error(self, address, event=None):
        self.add(OP_READ_ERROR, address, 0, event)

    def wait_line(self, line):
        self.add(OP_WAIT_LINE, 0, line)

    def wait_packets(self, count):
        if count > self.waited:
            self.add(OP_WAIT_PACKETS, 0, count)
            self.waited = count

    def set_registers(self, pairs):
        for address, value in pairs:
            if self.shadow[address] != value:
                self.write(address, value)
                self.shadow[address] = value

    def render(self):
        lines = []
        for op, address, data, _ in self.ops:
            if isinstance(data, Late):
                data = data.function()
            lines.append(f"{op:01x}{address & 0xFFF:03x}{data & 0xFFFFFFFF:08x}")
        lines.append(f"{OP_END:01x}{0:03x}{0:08x}")
        return lines


# -----------------------------------------------------------------------------
# Case program: pushes, model and schedule check
# -----------------------------------------------------------------------------
@dataclass
class CaptureJob:
    desc: CaptureDesc
    spec: SymbolSpec
    missed: bool
    preceding: list
    after_op: int = None


@dataclass
class EvaluationJob:
    desc: EvalDesc
    depends: int


class Program:
    def __init__(self, seed):
        self.seed = seed
        self.script = Script()
        self.captures = []
        self.evaluations = []
        self.actions = []
        self.last_capture = [None, None]
        self.evaluations_on = [[], []]
        self.table = [0] * 256
        self.config = EngineConfig()
        self.specs = []
        self.model = None
        self.flagged = []
        self.expectations = {}

    # pushes
    def capture(self, desc, spec, missed=False):
        index = len(self.captures)
        if index >= 4:
            # the capture queue has room once the capture four places ahead has ended
            ahead = self.captures[index - 4]
            ended = ahead.spec.line if ahead.missed else ahead.spec.beat_line(ahead.desc.last_beat)
            self.script.wait_line(ended + 64)
        job = CaptureJob(desc, spec, missed, list(self.evaluations_on[desc.snapshot]))
        self.captures.append(job)
        self.last_capture[desc.snapshot] = index
        self.script.set_registers(zip((CAP0, CAP1, CAP2), desc.registers()))
        self.script.write(CAP_PUSH, 0, ("capture", index))
        self.actions.append(("capture", index))
        return index

    def capture_refused(self, desc, event):
        self.script.set_registers(zip((CAP0, CAP1, CAP2), desc.registers()))
        self.script.write_error(CAP_PUSH, 0, event)

    def evaluation(self, desc):
        index = len(self.evaluations)
        if index >= 8:
            self.script.wait_packets(index - 7)
        self.evaluations.append(EvaluationJob(desc, self.last_capture[desc.snapshot]))
        self.evaluations_on[desc.snapshot].append(index)
        if flag_level_missing(desc, self.config):
            self.flagged.append(index)
        self.script.set_registers(zip((EV0, EV1, EV2, EV3), desc.registers()))
        self.script.write(EV_PUSH, 0, ("evaluation", index))
        self.actions.append(("evaluation", index))
        return index

    def evaluation_refused(self, desc, event):
        self.script.set_registers(zip((EV0, EV1, EV2, EV3), desc.registers()))
        self.script.write_error(EV_PUSH, 0, event)

    def set_config(self, config):
        """New engine settings, written while no evaluation is queued."""
        self.script.wait_packets(len(self.evaluations))
        for address, value, old in zip((LNP, FLAGCFG, THRESH), config.registers(), self.config.registers()):
            if value != old:
                self.script.write(address, value)
        self.config = config
        self.actions.append(("config", config))

    def load_table(self, table, addresses=None):
        for address in (range(256) if addresses is None else sorted(addresses)):
            self.script.write(TABLE + 4 * address, table[address])
        self.table = list(table)
        self.actions.append(("table", list(table)))

    def wait_all(self):
        self.script.wait_packets(len(self.evaluations))

    # ERR, with flag_missing from the flagged evaluations pushed since it was cleared
    def read_err(self, bits):
        done = [index for index in self.flagged if index < self.script.waited]
        queued = [index for index in self.flagged if index >= self.script.waited]
        if queued:
            self.expectations[len(self.script.ops)] = expect_not_started(queued)
        self.script.read(ERR, bits | (ERR_FLAG_MISSING if done else 0))

    def clear_err(self, bits):
        if bits & ERR_FLAG_MISSING:
            if any(index >= self.script.waited for index in self.flagged):
                raise ValueError("flag_missing cleared before every flagged evaluation has ended")
            self.flagged = []
        self.script.write(ERR, bits)

    # model
    def run_model(self):
        beats = {}
        model = JobModel()
        for kind, item in self.actions:
            if kind == "table":
                model.table = item
            elif kind == "config":
                model.config = item
            elif kind == "capture":
                job = self.captures[item]
                if not job.missed and job.spec.key not in beats:
                    beats[job.spec.key] = synthesize_symbol(self.seed, job.spec)
                model.push_capture(job.desc, beats.get(job.spec.key), missed=job.missed)
                job.noise_log = model.snapshots[job.desc.snapshot].noise_log
            else:
                job = self.evaluations[item]
                job.packet = model.push_eval(job.desc)
        self.model = model
        return model

    def noise_after(self, index):
        return Late(lambda: self.captures[index].noise_log & 0xFFF)


def simulate(program, corner):
    """Coarse schedule of one corner: op times, capture and evaluation times."""
    ops = program.script.ops
    captures = program.captures
    evaluations = program.evaluations
    valid = [job.depends is not None and not captures[job.depends].missed for job in evaluations]
    received = [0] * len(evaluations)
    for _ in range(500):
        time = corner.script_start
        op_times = []
        pushes = {}
        for op, address, data, event in ops:
            start = time
            if op in (OP_WRITE, OP_READ, OP_WRITE_ERROR, OP_READ_ERROR):
                time += corner.apb
            elif op == OP_WAIT_LINE:
                time = max(time, data)
            elif op == OP_WAIT_PACKETS:
                time = max(time, received[data - 1] if data else 0)
            elif op == OP_WAIT_CYCLES:
                time += data
            op_times.append((start, time))
            if event is not None:
                pushes[event] = time

        capture_heads = []
        capture_ends = []
        write_spans = []
        for index, job in enumerate(captures):
            head = max(pushes[("capture", index)], capture_ends[-1] if capture_ends else 0)
            capture_heads.append(head)
            if job.missed:
                capture_ends.append(max(head, job.spec.line) + 1)
                write_spans.append((0, 0))
            else:
                first = job.spec.beat_line(job.desc.first_beat)
                last = job.spec.beat_line(job.desc.last_beat) + corner.latency
                capture_ends.append(max(head, last))
                write_spans.append((first, last))

        starts = []
        ends = []
        for index, job in enumerate(evaluations):
            start = max(pushes[("evaluation", index)], ends[-1] if ends else 0)
            if job.depends is not None:
                start = max(start, capture_ends[job.depends])
            cycles = evaluation_cycles(corner, job.desc, valid[index])
            if corner.evaluation == "nominal" and valid[index]:
                walk_end = start + 2 * job.desc.n_rb + 12
                stall = sum(max(0, min(walk_end, last) - max(start, first)) for first, last in write_spans)
                cycles += stall // 2
            starts.append(start)
            ends.append(start + cycles)
        new_received = [end + corner.drain for end in ends]
        if new_received == received:
            break
        received = new_received
    else:
        raise RuntimeError("schedule did not settle")
    return dict(op_times=op_times, pushes=pushes, capture_heads=capture_heads, capture_ends=capture_ends,
                write_spans=write_spans, starts=starts, ends=ends, received=received, end=time)


def check_schedule(program, expectations):
    """Raise unless every corner gives the outcome that the files expect."""
    results = {}
    for corner in CORNERS:
        timeline = simulate(program, corner)
        results[corner.name] = timeline
        problems = []
        pushes = timeline["pushes"]
        for index, job in enumerate(program.captures):
            occasion = job.spec.line
            head = timeline["capture_heads"][index]
            previous = max((timeline["ends"][i] for i in job.preceding), default=0)
            if job.missed:
                if head + EVENT_GUARD > occasion or previous < occasion + EVENT_GUARD:
                    problems.append(f"capture {index} may not miss")
            else:
                if pushes[("capture", index)] + PUSH_LEAD > occasion:
                    problems.append(f"capture {index} pushed late")
                if head + corner.advance > occasion:
                    problems.append(f"capture {index} not ready at its occasion")
                if previous + EVENT_GUARD > occasion:
                    problems.append(f"capture {index} may miss")
        for index in range(len(program.evaluations)):
            time = pushes[("evaluation", index)]
            outstanding = sum(1 for i in range(index) if timeline["received"][i] > time - corner.apb)
            if outstanding > 7:
                problems.append(f"evaluation {index} may find the queue full")
        for index in range(len(program.captures)):
            time = pushes[("capture", index)]
            outstanding = sum(1 for i in range(index) if timeline["capture_ends"][i] > time - corner.apb)
            if outstanding > 3:
                problems.append(f"capture {index} may find the queue full")
        for position, check in sorted(expectations.items()):
            begin, end = timeline["op_times"][position]
            problem = check(timeline, begin, end)
            if problem:
                problems.append(f"op {position}: {problem}")
        if problems:
            raise RuntimeError(f"schedule fails in corner '{corner.name}': " + "; ".join(problems[:6]))
    return results


def steady(values, begin, end):
    return all(not begin <= value <= end for value in values)


def expect_levels(captures_pending, evaluations_queued):
    """Check that queue levels are settled at this op and equal the given ones."""
    def check(timeline, begin, end):
        events = (list(timeline["capture_ends"]) + list(timeline["starts"]) + list(timeline["ends"])
                  + [value for pair in timeline["write_spans"] for value in pair])
        if not steady(events, begin - EVENT_GUARD, end + EVENT_GUARD):
            return "status changes during the read"
        pushes = timeline["pushes"]
        pending = sum(1 for index, ended in enumerate(timeline["capture_ends"])
                      if pushes[("capture", index)] <= begin and ended > end)
        queued = sum(1 for index, started in enumerate(timeline["starts"])
                     if pushes[("evaluation", index)] <= begin and started > end)
        active = sum(1 for start, finish in zip(timeline["starts"], timeline["ends"]) if start <= end and finish > begin)
        writing = sum(1 for first, last in timeline["write_spans"] if first <= end and last > begin)
        if (pending, queued, active, writing) != (captures_pending, evaluations_queued, 0, 0):
            return f"levels {pending}, {queued}, {active}, {writing}"
        return None
    return check


def expect_not_started(indices):
    def check(timeline, begin, end):
        if any(timeline["starts"][index] <= end + EVENT_GUARD for index in indices):
            return "a flagged evaluation may start before the ERR read ends"
        return None
    return check


def joined(expectations, more):
    """Both sets of checks; an op that has one in each gets both."""
    result = dict(expectations)
    for position, check in more.items():
        if position in result:
            first = result[position]
            result[position] = lambda timeline, begin, end, first=first, check=check: (
                first(timeline, begin, end) or check(timeline, begin, end))
        else:
            result[position] = check
    return result


def expect_captures_ended(indices):
    def check(timeline, begin, end):
        if any(timeline["capture_ends"][index] + EVENT_GUARD >= begin for index in indices):
            return "capture not ended before the read"
        return None
    return check


def occasion_needs(program, timeline, corner):
    """Earliest line at which each capture that must not miss can have its occasion."""
    needs = {}
    pushes = timeline["pushes"]
    for index, job in enumerate(program.captures):
        if job.missed:
            continue
        need = max(pushes[("capture", index)] + PUSH_LEAD,
                   timeline["capture_heads"][index] + corner.advance,
                   max((timeline["ends"][i] for i in job.preceding), default=0) + EVENT_GUARD)
        if job.after_op is not None:
            need = max(need, timeline["op_times"][job.after_op][1] + EVENT_GUARD)
        if need > job.spec.line:
            needs[index] = need
    return needs


def settle(builder, align=1):
    """Move occasions later until every corner of the schedule holds."""
    lines = {}
    for _ in range(200):
        program, expectations = builder(lines)
        needs = {}
        for corner in CORNERS:
            for index, need in occasion_needs(program, simulate(program, corner), corner).items():
                needs[index] = max(needs.get(index, 0), need)
        if not needs:
            return program, check_schedule(program, expectations)
        index = min(needs)
        lines[index] = -(-needs[index] // align) * align
    raise RuntimeError("no schedule found")


class Placer:
    """Lines of symbols in stream order; settle() may move captures later."""

    def __init__(self, lines, align=1):
        self.lines = lines
        self.align = align
        self.cursor = 0

    def place(self, spec, index=None, gap=0, earliest=0):
        line = max(self.lines.get(index, 0) if index is not None else 0, self.cursor + gap, earliest)
        spec.line = -(-line // self.align) * self.align
        self.cursor = spec.end_line
        return spec


# -----------------------------------------------------------------------------
# BLER tables
# -----------------------------------------------------------------------------
# The lanes use |h|^2 of the noisy estimate, so four antennas report about +4 dB
# per RE on noise alone; the midpoints sit on that scale, not on the AWGN one.
LOGISTIC_MIDPOINT = (7.0, 5.0, 3.0, 1.5)
LOGISTIC_WIDTH = (0.9, 0.8, 0.7, 0.6)


def logistic_bler(code, sinr_db):
    return 1.0 / (1.0 + math.exp((sinr_db - LOGISTIC_MIDPOINT[code]) / LOGISTIC_WIDTH[code]))


def logistic_table():
    """16-bit BLER against effective SINR, with the slope to the next bin."""
    table = []
    for code in range(4):
        for bin_index in range(64):
            low = rha_real(65535.0 * logistic_bler(code, -12.0 + 0.5 * bin_index))
            high = rha_real(65535.0 * logistic_bler(code, -12.0 + 0.5 * (bin_index + 1)))
            table.append(table_word(low, high - low))
    return table


def stressed_table(seed):
    """Logistic table with words that drive the interpolation to both clamps."""
    rng = np.random.default_rng([seed, 77])
    table = logistic_table()
    for address in range(256):
        choice = address % 5
        if choice == 1:
            table[address] = table_word(int(rng.integers(0, 2000)), -int(rng.integers(4000, 32768)))
        elif choice == 3:
            table[address] = table_word(int(rng.integers(63000, 65536)), int(rng.integers(4000, 32768)))
    return table


# -----------------------------------------------------------------------------
# Descriptor packing
# -----------------------------------------------------------------------------
def csi_rs_cinit(slot, symbol, scrambling_id):
    return ((1 << 10) * (14 * slot + symbol + 1) * (2 * scrambling_id + 1) + scrambling_id) % (1 << 31)


def random_candidates(rng, n_cce, allow_empty=True):
    cand = []
    offset = []
    for level in (2, 4, 8, 16):
        columns = n_cce // level
        if columns == 0 or (allow_empty and rng.random() < 0.2):
            cand.append(0)
            offset.append(0)
            continue
        cand.append(int(rng.integers(1, min(8, columns) + 1)))
        offset.append(int(rng.integers(0, columns)))
    return tuple(cand), tuple(offset)


def reference_eval(rng, tag, snapshot):
    """84-RB two-symbol interleaved CORESET with AL 4, 8 and 16."""
    if rng.random() < 0.75:
        bundle, interleave = 6, 2
    else:
        bundle, interleave = 2, 3
    offsets = (0, int(rng.integers(0, 7)), int(rng.integers(0, 3)), 0)
    return EvalDesc(tag=tag, snapshot=snapshot, nsym=2, interleaved=1, bundle=bundle, interleave=interleave,
                    n_rb=84, shift=int(rng.integers(0, 275)), cand=REFERENCE_CAND, offset=offsets)


# -----------------------------------------------------------------------------
# Case: workload
# -----------------------------------------------------------------------------
WORKLOAD_SEED = 1001
WORKLOAD_SNR = (-8.0, 6.0, 20.0)
WORKLOAD_SNAPSHOTS = [0] * 4 + [1] * 12 + [0] * 4


def workload_symbol(index, reference=None, snr_db=None):
    rng = np.random.default_rng([WORKLOAD_SEED, 5, index])
    drawn_snr = float(rng.uniform(-8.0, 20.0))
    spread = float(rng.uniform(60e-9, 300e-9))
    return SymbolSpec(carrier=0, slot=(index // 14) % 20, symbol=index % 14, n_beats=BEATS_96_RB,
                      snr_db=drawn_snr if snr_db is None else snr_db, delay_spread=spread,
                      line=index * BEATS_96_RB, reference=reference)


def build_workload(lines):
    rng = np.random.default_rng([WORKLOAD_SEED, 1])
    draws = [(int(rng.integers(0, 4)), int(rng.integers(0, 1024)), int(rng.integers(0, 13))) for _ in range(3)]
    evaluations = [reference_eval(rng, tag, snapshot) for tag, snapshot in enumerate(WORKLOAD_SNAPSHOTS)]
    program = Program(WORKLOAD_SEED)
    script = program.script
    script.read(ID, ID_VALUE)

    # occasions: the first after the table load and four pushes, the second two symbols on
    anchor = SLOW_START + SLOW_APB * (1 + 8 + 256 + 1)
    earliest = anchor + NOMINAL.apb * 17 + 100
    descs = []
    specs = []
    for number, (comb, scrambling_id, rb_start) in enumerate(draws):
        line = max(lines.get(number, 0), earliest)
        index = -(-line // BEATS_96_RB)
        slot = (index // 14) % 20
        symbol = index % 14
        desc = CaptureDesc(snapshot=number % 2, carrier=0, slot=slot, symbol=symbol, comb=comb,
                           cinit=csi_rs_cinit(slot, symbol, scrambling_id), rb_start=rb_start, n_rb=84)
        descs.append(desc)
        specs.append(workload_symbol(index, (comb, desc.cinit), WORKLOAD_SNR[number]))
        earliest = (index + 2) * BEATS_96_RB

    program.capture(descs[0], specs[0])
    program.capture(descs[1], specs[1])
    program.load_table(logistic_table())
    script.wait_line(anchor)
    for ev in evaluations[:4]:
        program.evaluation(ev)
    program.capture(descs[2], specs[2])
    for ev in evaluations[4:]:
        program.evaluation(ev)
    program.wait_all()

    expectations = {}
    program.read_err(0)
    script.read(MISSED, 0)
    script.read(NOISE0, program.noise_after(2))
    expectations[len(script.ops) - 1] = expect_captures_ended([2])
    script.read(NOISE1, program.noise_after(1))
    script.read(STATUS, 0xC00)
    expectations[len(script.ops) - 1] = expect_levels(0, 0)
    program.specs = specs
    return program, joined(expectations, program.expectations)


def workload_case():
    program, timelines = settle(build_workload, BEATS_96_RB)
    program.run_model()
    symbols = -(-int(timelines["nominal"]["end"] * 1.05) // BEATS_96_RB)
    captured = {spec.line // BEATS_96_RB: spec for spec in program.specs}
    specs = [captured.get(index) or workload_symbol(index) for index in range(symbols)]
    return program, specs, symbols * BEATS_96_RB, timelines


# -----------------------------------------------------------------------------
# Case: coreset_configs
# -----------------------------------------------------------------------------
CONFIGS_SEED = 2002
CONFIGS_ENGINE = (
    EngineConfig(),
    EngineConfig(lnp0=0, lnp1=1023, oos_al=3, is_al=0, flag_gran=1, q_out=30000, q_in=40000),
    EngineConfig(lnp0=300, lnp1=40, oos_al=1, is_al=2, flag_gran=0, q_out=0, q_in=65535),
    EngineConfig(lnp0=900, lnp1=600, oos_al=0, is_al=3, flag_gran=1, q_out=1000, q_in=20000),
)


def configs_evaluations(rng):
    """Legal CORESET settings that cover sizes, bundles, interleavers and levels."""
    modes = []
    for nsym in (1, 2, 3):
        modes.append((nsym, 0, 6, 0))
        for bundle in ((2, 6) if nsym < 3 else (3, 6)):
            for interleave in (2, 3, 6):
                modes.append((nsym, 1, bundle, interleave))
    settings = []
    for nsym, interleaved, bundle, interleave in modes:
        sizes = [n for n in range(6, 85, 6)
                 if eval_legal(EvalDesc(nsym=nsym, interleaved=interleaved, bundle=bundle, interleave=interleave,
                                        n_rb=n, cand=(0, 0, 0, 0)))]
        settings.append((nsym, interleaved, bundle, interleave, sizes[-1]))
        settings.append((nsym, interleaved, bundle, interleave, sizes[int(rng.integers(0, len(sizes)))]))
    settings += [(1, 0, 6, 0, 6), (2, 1, 2, 6, 6), (3, 1, 3, 6, 6), (3, 1, 3, 3, 84), (2, 1, 6, 2, 84)]

    evaluations = []
    for number, (nsym, interleaved, bundle, interleave, n_rb) in enumerate(settings):
        cand, offset = random_candidates(rng, n_rb * nsym // 6)
        shift = int(rng.choice([0, 1, 5, 17, 100, 273, 274, int(rng.integers(0, 275))]))
        evaluations.append(EvalDesc(tag=0x40 + number, snapshot=int(rng.integers(0, 2)), nsym=nsym,
                                    interleaved=interleaved, bundle=bundle,
                                    interleave=interleave if interleaved else int(rng.integers(0, 8)),
                                    n_rb=n_rb, shift=shift if interleaved else 0, cand=cand, offset=offset))
    evaluations.append(EvalDesc(tag=0x3F, snapshot=1, nsym=3, interleaved=1, bundle=6, interleave=3, n_rb=84,
                                shift=274, cand=(8, 8, 5, 2), offset=(20, 9, 4, 1)))
    evaluations.append(EvalDesc(tag=0x3E, snapshot=0, nsym=1, interleaved=0, bundle=6, interleave=2, n_rb=6,
                                cand=(0, 0, 0, 0), offset=(0, 0, 0, 0)))
    for ev in evaluations:
        assert eval_legal(ev), (ev, eval_errors(ev))
    return [evaluations[index] for index in rng.permutation(len(evaluations))]


def build_configs(lines):
    rng = np.random.default_rng([CONFIGS_SEED, 1])
    gaps = {int(beat): int(rng.integers(1, 4)) for beat in rng.choice(np.arange(1, BEATS_96_RB), 24, replace=False)}
    evaluations = configs_evaluations(rng)
    program = Program(CONFIGS_SEED)
    script = program.script
    placer = Placer(lines)

    # all captures come before any evaluation, so their timing is free
    wide = CaptureDesc(snapshot=0, carrier=2, slot=3, symbol=5, comb=1, cinit=csi_rs_cinit(3, 5, 417),
                       rb_start=3, n_rb=84)
    narrow = CaptureDesc(snapshot=0, carrier=2, slot=3, symbol=9, comb=0, cinit=csi_rs_cinit(3, 9, 63),
                         rb_start=40, n_rb=30)
    other = CaptureDesc(snapshot=1, carrier=2, slot=4, symbol=0, comb=3, cinit=csi_rs_cinit(4, 0, 1000),
                        rb_start=12, n_rb=84)
    wide_spec = placer.place(SymbolSpec(2, 3, 5, BEATS_96_RB, 6.0, 250e-9, reference=(wide.comb, wide.cinit)),
                             0, earliest=SLOW_APB * 12 + PUSH_LEAD + 600)
    decoys = [SymbolSpec(3, 3, 5, BEATS_96_RB, 10.0, 100e-9, line=wide_spec.line - 600),
              SymbolSpec(2, 2, 5, BEATS_96_RB, 10.0, 100e-9, line=wide_spec.line - 300)]
    narrow_spec = placer.place(SymbolSpec(2, 3, 9, BEATS_96_RB, -4.0, 150e-9, reference=(narrow.comb, narrow.cinit),
                                          gaps=gaps), 1, gap=300)
    other_spec = placer.place(SymbolSpec(2, 4, 0, BEATS_96_RB, 16.0, 80e-9, reference=(other.comb, other.cinit)),
                              2, gap=300)
    program.capture(wide, wide_spec)
    program.capture(narrow, narrow_spec)
    program.capture(other, other_spec)
    program.specs = decoys + [wide_spec, narrow_spec, other_spec]

    program.load_table(stressed_table(CONFIGS_SEED))
    group = -(-len(evaluations) // len(CONFIGS_ENGINE))
    for number, config in enumerate(CONFIGS_ENGINE):
        if number:
            program.set_config(config)
        for ev in evaluations[number * group:(number + 1) * group]:
            program.evaluation(ev)
    program.wait_all()
    program.read_err(0)
    program.clear_err(ERR_FLAG_MISSING)
    program.read_err(0)
    script.read(NOISE0, program.noise_after(1))
    script.read(NOISE1, program.noise_after(2))
    script.read(STATUS, 0xC00)
    return program, joined({len(script.ops) - 1: expect_levels(0, 0)}, program.expectations)


def configs_case():
    program, timelines = settle(build_configs)
    program.run_model()
    return program, program.specs, max(spec.end_line for spec in program.specs) + 16, timelines


# -----------------------------------------------------------------------------
# Case: regs
# -----------------------------------------------------------------------------
REGS_SEED = 3003


def regs_case():
    rng = np.random.default_rng([REGS_SEED, 1])
    program = Program(REGS_SEED)
    script = program.script

    # reset values
    for address, value in RESET_VALUES.items():
        script.read(address, value)

    # read and write of every RW register
    patterns = [0xFFFFFFFF, 0x00000000, 0xA5A5A5A5, 0x5A5A5A5A, int(rng.integers(0, 1 << 32))]
    for address, mask in RW_MASKS.items():
        for pattern in patterns:
            script.write(address, pattern)
            script.read(address, pattern & mask)
        script.write(address, RESET_VALUES[address])
        script.read(address, RESET_VALUES[address])

    # read-only, write-clear and push registers
    for address in (ID, STATUS, NOISE0, NOISE1):
        script.write(address, 0xFFFFFFFF)
        script.read(address, RESET_VALUES[address])
    script.write(ERR, 0xFFFFFFFF)
    script.read(ERR, 0)
    script.write(MISSED, 0xFFFFFFFF)
    script.read(MISSED, 0)
    script.read(CAP_PUSH, 0)
    script.read(EV_PUSH, 0)

    # address bits 1:0 are ignored
    script.read(ID + 3, ID_VALUE)
    script.write(LNP + 2, 0x02AA0155)
    script.read(LNP, 0x02AA0155)
    script.write(LNP, RESET_VALUES[LNP])

    # unmapped addresses take no effect and read 0
    for address in UNMAPPED:
        script.write_error(address, 0xFFFFFFFF)
        script.read_error(address)
    for address, value in RESET_VALUES.items():
        script.read(address, value)

    # table
    words = [int(value) for value in rng.integers(0, 1 << 32, 256)]
    for address, word in enumerate(words):
        script.write(TABLE + 4 * address, word)
    for address, word in enumerate(words):
        script.read(TABLE + 4 * address, word)
    script.write(TABLE + 4 * 17, 0x0000FFFF)
    script.write(TABLE + 4 * 17 + 1, 0xFFFF0000)
    script.read(TABLE + 4 * 17, 0xFFFF0000)
    script.read(TABLE + 0x3FF, words[255])
    script.read(STATUS, 0)

    timelines = check_schedule(program, {})
    program.run_model()
    return program, [SymbolSpec(7, 0, 0, 64, 10.0, 100e-9, line=0)], 64, timelines


# -----------------------------------------------------------------------------
# Case: errors
# -----------------------------------------------------------------------------
ERRORS_SEED = 4004
SYMBOL_GAP = 2 * 128


def illegal_captures():
    base = dict(snapshot=0, carrier=0, slot=1, symbol=2, comb=0, cinit=1, rb_start=0, n_rb=84)
    changes = [dict(n_rb=0), dict(n_rb=5), dict(n_rb=7), dict(n_rb=83), dict(n_rb=90), dict(n_rb=126),
               dict(n_rb=127), dict(rb_start=192, n_rb=84), dict(rb_start=255, n_rb=24), dict(rb_start=246, n_rb=36),
               dict(symbol=14), dict(symbol=15)]
    descs = []
    for change in changes:
        desc = CaptureDesc(**{**base, **change})
        assert not capture_legal(desc), change
        descs.append(desc)
    return descs


def illegal_evaluations():
    base = dict(tag=0x99, snapshot=0, nsym=2, interleaved=1, bundle=6, interleave=2, n_rb=84, shift=0,
                cand=(0, 7, 3, 1), offset=(0, 0, 0, 0))
    changes = [
        dict(nsym=0),
        dict(n_rb=0), dict(n_rb=5), dict(n_rb=90), dict(n_rb=127),
        dict(interleaved=0, bundle=2), dict(interleaved=0, bundle=3),
        dict(nsym=1, bundle=3), dict(nsym=2, bundle=3), dict(nsym=3, bundle=2, cand=(0, 0, 0, 0)),
        dict(bundle=0), dict(bundle=1), dict(bundle=4), dict(bundle=7),
        dict(interleave=0), dict(interleave=1), dict(interleave=4), dict(interleave=5), dict(interleave=7),
        dict(interleave=3),
        dict(nsym=1, n_rb=6, interleave=2, cand=(0, 0, 0, 0)),
        dict(nsym=1, n_rb=12, interleave=6, cand=(0, 0, 0, 0)),
        dict(shift=275), dict(shift=511),
        dict(cand=(9, 0, 0, 0)), dict(cand=(15, 7, 3, 1)),
        dict(nsym=1, n_rb=6, interleaved=0, cand=(1, 0, 0, 0)),
        dict(nsym=1, cand=(0, 3, 1, 1)),
        dict(cand=(0, 7, 4, 1)), dict(cand=(0, 8, 3, 1)), dict(cand=(0, 7, 3, 2)),
        dict(offset=(0, 7, 0, 0)), dict(offset=(0, 0, 3, 0)), dict(offset=(0, 0, 0, 1)), dict(offset=(0, 31, 0, 0)),
    ]
    descs = []
    for change in changes:
        desc = EvalDesc(**{**base, **change})
        assert not eval_legal(desc), change
        descs.append(desc)
    return descs


def boundary_evaluations():
    """Legal settings at the edge of every rule, all on snapshot 1."""
    return [
        EvalDesc(tag=0x10, snapshot=1, nsym=1, interleaved=0, bundle=6, interleave=0, n_rb=84, shift=0,
                 cand=(7, 3, 1, 0), offset=(6, 2, 0, 0)),
        EvalDesc(tag=0x11, snapshot=1, nsym=2, interleaved=1, bundle=2, interleave=6, n_rb=84, shift=274,
                 cand=(8, 7, 3, 1), offset=(13, 6, 2, 0)),
        EvalDesc(tag=0x12, snapshot=1, nsym=3, interleaved=1, bundle=3, interleave=2, n_rb=84, shift=1,
                 cand=(8, 8, 5, 2), offset=(20, 9, 4, 1)),
        EvalDesc(tag=0x13, snapshot=1, nsym=1, interleaved=0, bundle=6, interleave=7, n_rb=6, shift=0,
                 cand=(0, 0, 0, 0), offset=(0, 0, 0, 0)),
        EvalDesc(tag=0x14, snapshot=1, nsym=3, interleaved=1, bundle=3, interleave=6, n_rb=6, shift=274,
                 cand=(1, 0, 0, 0), offset=(0, 0, 0, 0)),
        EvalDesc(tag=0x15, snapshot=1, nsym=3, interleaved=1, bundle=6, interleave=3, n_rb=84, shift=137,
                 cand=(2, 4, 5, 2), offset=(3, 1, 0, 1)),
        EvalDesc(tag=0x16, snapshot=1, nsym=1, interleaved=1, bundle=6, interleave=6, n_rb=36, shift=200,
                 cand=(3, 1, 0, 0), offset=(2, 0, 0, 0)),
        EvalDesc(tag=0x17, snapshot=1, nsym=2, interleaved=1, bundle=6, interleave=2, n_rb=84, shift=0,
                 cand=(0, 7, 3, 1), offset=(0, 6, 2, 0)),
    ]


def build_errors(lines, table_addresses=None):
    rng = np.random.default_rng([ERRORS_SEED, 1])
    program = Program(ERRORS_SEED)
    script = program.script
    placer = Placer(lines)
    expectations = {}
    program.read_err(0)
    script.read(STATUS, 0)

    # evaluations on snapshots that never held a capture
    program.evaluation(reference_eval(rng, 0x01, 1))
    program.evaluation(reference_eval(rng, 0x02, 0))
    program.wait_all()
    program.load_table(logistic_table(), table_addresses)

    # both queues full: four captures of snapshot 1 wait for later occasions
    queued = [
        (CaptureDesc(snapshot=1, carrier=1, slot=9, symbol=13, comb=2, cinit=csi_rs_cinit(9, 13, 5),
                     rb_start=191, n_rb=84), 825, 8.0, 200e-9),
        (CaptureDesc(snapshot=1, carrier=0, slot=10, symbol=0, comb=1, cinit=csi_rs_cinit(10, 0, 6),
                     rb_start=0, n_rb=6), BEATS_96_RB, 14.0, 90e-9),
        (CaptureDesc(snapshot=1, carrier=0, slot=10, symbol=3, comb=3, cinit=csi_rs_cinit(10, 3, 7),
                     rb_start=50, n_rb=30), BEATS_96_RB, -2.0, 280e-9),
        (CaptureDesc(snapshot=1, carrier=0, slot=10, symbol=6, comb=0, cinit=csi_rs_cinit(10, 6, 8),
                     rb_start=80, n_rb=12), BEATS_96_RB, 20.0, 150e-9),
    ]
    specs = []
    for desc, beats, snr_db, spread in queued:
        spec = placer.place(SymbolSpec(desc.carrier, desc.slot, desc.symbol, beats, snr_db, spread,
                                       reference=(desc.comb, desc.cinit)), len(program.captures), gap=SYMBOL_GAP)
        specs.append(spec)
        program.capture(desc, spec)
    script.read(STATUS, 0x004)
    expectations[len(script.ops) - 1] = expect_levels(4, 0)
    extra = CaptureDesc(snapshot=1, carrier=0, slot=11, symbol=1, comb=0, cinit=9, rb_start=0, n_rb=12)
    program.capture_refused(extra, ("capture_full",))
    expectations[len(script.ops) - 1] = expect_levels(4, 0)
    program.read_err(ERR_CAP_FULL)
    program.clear_err(ERR_CAP_FULL)
    program.read_err(0)
    for ev in boundary_evaluations():
        program.evaluation(ev)
    script.read(STATUS, 0x084)
    expectations[len(script.ops) - 1] = expect_levels(4, 8)
    program.evaluation_refused(reference_eval(rng, 0x18, 1), ("evaluation_full",))
    expectations[len(script.ops) - 1] = expect_levels(4, 8)
    program.read_err(ERR_EV_FULL)
    program.clear_err(ERR_EV_FULL)
    program.read_err(0)
    program.captures[0].after_op = len(script.ops) - 1

    # missed capture: snapshot 0 is still being read when its next occasion comes
    first = CaptureDesc(snapshot=0, carrier=0, slot=12, symbol=4, comb=2, cinit=csi_rs_cinit(12, 4, 77),
                        rb_start=12, n_rb=84)
    small = CaptureDesc(snapshot=1, carrier=0, slot=12, symbol=8, comb=1, cinit=csi_rs_cinit(12, 8, 78),
                        rb_start=0, n_rb=6)
    missed = CaptureDesc(snapshot=0, carrier=0, slot=12, symbol=9, comb=0, cinit=csi_rs_cinit(12, 9, 79),
                         rb_start=12, n_rb=84)
    again = CaptureDesc(snapshot=0, carrier=0, slot=13, symbol=2, comb=3, cinit=csi_rs_cinit(13, 2, 80),
                        rb_start=6, n_rb=84)
    scenario = [(first, 0.0, 220e-9, SYMBOL_GAP), (small, 5.0, 120e-9, SYMBOL_GAP), (missed, 5.0, 120e-9, 0),
                (again, 17.0, 100e-9, SYMBOL_GAP)]
    for desc, snr_db, spread, gap in scenario:
        reference = None if desc is missed else (desc.comb, desc.cinit)
        index = len(specs)
        specs.append(placer.place(SymbolSpec(desc.carrier, desc.slot, desc.symbol, BEATS_96_RB, snr_db, spread,
                                             reference=reference), None if desc is missed else index, gap=gap))
    program.capture(first, specs[4])
    program.capture(small, specs[5])
    program.evaluation(reference_eval(rng, 0x20, 1))
    program.evaluation(reference_eval(rng, 0x21, 1))
    program.evaluation(reference_eval(rng, 0x22, 0))
    program.capture(missed, specs[6], missed=True)
    program.evaluation(reference_eval(rng, 0x23, 0))
    program.capture(again, specs[7])
    program.evaluation(reference_eval(rng, 0x24, 0))
    program.wait_all()

    program.read_err(ERR_MISSED)
    expectations[len(script.ops) - 1] = expect_captures_ended(range(len(program.captures)))
    script.read(MISSED, 1)
    script.write(MISSED, 0)
    script.read(MISSED, 0)
    program.clear_err(ERR_MISSED)
    program.read_err(0)
    program.clear_err(ERR_FLAG_MISSING)
    program.read_err(0)
    script.read(NOISE0, program.noise_after(7))
    script.read(NOISE1, program.noise_after(5))
    script.read(STATUS, 0xC00)
    expectations[len(script.ops) - 1] = expect_levels(0, 0)

    # every illegal field is refused and flagged
    for desc in illegal_captures():
        program.capture_refused(desc, None)
        program.read_err(ERR_CAP_PARAM)
        program.clear_err(ERR_CAP_PARAM)
    for desc in illegal_evaluations():
        program.evaluation_refused(desc, None)
        program.read_err(ERR_EV_PARAM)
        program.clear_err(ERR_EV_PARAM)
    program.read_err(0)

    # ERR bits clear one at a time
    program.capture_refused(illegal_captures()[0], None)
    program.evaluation_refused(illegal_evaluations()[0], None)
    program.read_err(ERR_CAP_PARAM | ERR_EV_PARAM)
    program.clear_err(0)
    program.read_err(ERR_CAP_PARAM | ERR_EV_PARAM)
    program.clear_err(ERR_CAP_PARAM)
    program.read_err(ERR_EV_PARAM)
    program.clear_err(ERR_EV_PARAM)
    program.read_err(0)
    script.read(STATUS, 0xC00)
    expectations[len(script.ops) - 1] = expect_levels(0, 0)
    program.wait_all()
    program.specs = specs
    return program, joined(expectations, program.expectations)


def errors_case():
    # only the table words that the evaluations read are written
    probe, _ = build_errors({})
    probe.run_model()
    addresses = set(probe.model.table_reads)
    program, timelines = settle(lambda lines: build_errors(lines, addresses))
    program.run_model()
    assert program.model.table_reads <= addresses
    return program, program.specs, max(spec.end_line for spec in program.specs) + 16, timelines


# -----------------------------------------------------------------------------
# Case: deep_fade
# -----------------------------------------------------------------------------
# Two equal rays 3.6 us apart fade all four antennas at the same subcarriers,
# and the RS differences read as noise (noise_log 801). At subcarrier 1 of RBs
# 19 and 73 the per-RE SINR is -257, so the index sum of granularity 1 in
# lane 1 is -1 with LNP1 = 256, and at subcarrier 9 of RB 60 it is -1 with
# LNP1 = 30. Sign-off mutant 29 reads such a sum as index 127.
DEEP_FADE_SEED = 5005
DEEP_FADE_RAYS = ((0.0, 1.0, 0.0), (3.6e-6, 1.0, 0.0))
DEEP_FADE_SNR = 40.0
DEEP_FADE_ENGINE = (
    EngineConfig(),
    EngineConfig(lnp0=133, lnp1=30, flag_gran=1),
)
MUTANT_29_LANE = 1


def deep_fade_evaluations(tag):
    """Two-symbol interleaved reference CORESET, one and three symbols, all on snapshot 0."""
    return [
        EvalDesc(tag=tag, snapshot=0, nsym=2, interleaved=1, bundle=6, interleave=2, n_rb=84, shift=0,
                 cand=REFERENCE_CAND, offset=(0, 0, 0, 0)),
        EvalDesc(tag=tag + 1, snapshot=0, nsym=1, interleaved=0, bundle=6, interleave=0, n_rb=84, shift=0,
                 cand=(7, 3, 1, 0), offset=(0, 0, 0, 0)),
        EvalDesc(tag=tag + 2, snapshot=0, nsym=3, interleaved=0, bundle=6, interleave=0, n_rb=84, shift=0,
                 cand=(8, 8, 5, 2), offset=(0, 0, 0, 0)),
    ]


def mutant_29_packet(rows, noise_log, ev, table, config, reads=None):
    """Packet under sign-off mutant 29 and the lane-1 REs that it reads otherwise.

    The mutant compares the index sum of granularity 1 in lane 1 with -1 in
    place of 0, so a sum of exactly -1 gives index 127 there.
    """
    acc = accumulate(rows, ev, noise_log, config.lnp0, config.lnp1)
    changed = []
    for window in walk(ev):
        word = gather(rows, window)[MUTANT_29_LANE]
        if (window.data_re >> MUTANT_29_LANE) & 1 and lane_index_sums(word, noise_log, config.lnp0,
                                                                        config.lnp1)[1] == -1:
            acc[1][window.cce] = min(acc[1][window.cce] + (MI_LUT[127] - MI_LUT[0]) * window.weight, 0x1FFFF)
            changed.append(window)
    return candidate_engine(acc, ev, table, config, reads), changed


def deep_fade_mutant(program):
    """Packets of mutant 29 for every evaluation, and the table words that they read."""
    reads = set()
    packets = []
    config = EngineConfig()
    snapshot = program.model.snapshots[0]
    for kind, item in program.actions:
        if kind == "config":
            config = item
        elif kind == "evaluation":
            ev = program.evaluations[item].desc
            packet, changed = mutant_29_packet(snapshot.rows, snapshot.noise_log, ev, program.table, config, reads)
            packets.append((packet, changed))
    return packets, reads


def build_deep_fade(lines, table_addresses=None):
    program = Program(DEEP_FADE_SEED)
    script = program.script
    placer = Placer(lines)
    desc = CaptureDesc(snapshot=0, carrier=0, slot=4, symbol=6, comb=1, cinit=csi_rs_cinit(4, 6, 29),
                       rb_start=6, n_rb=84)
    spec = placer.place(SymbolSpec(desc.carrier, desc.slot, desc.symbol, BEATS_96_RB, DEEP_FADE_SNR, 0.0,
                                   reference=(desc.comb, desc.cinit), rays=DEEP_FADE_RAYS), 0)
    program.capture(desc, spec)
    program.load_table(logistic_table(), table_addresses)
    for number, config in enumerate(DEEP_FADE_ENGINE):
        if number:
            program.set_config(config)
        for ev in deep_fade_evaluations(0x50 + 3 * number):
            program.evaluation(ev)
    program.wait_all()
    program.read_err(0)
    script.read(NOISE0, program.noise_after(0))
    expectations = {len(script.ops) - 1: expect_captures_ended([0])}
    script.read(STATUS, 0x400)
    expectations[len(script.ops) - 1] = expect_levels(0, 0)
    program.specs = [spec]
    return program, joined(expectations, program.expectations)


def deep_fade_case():
    # table words read on the block and under mutant 29
    probe, _ = build_deep_fade({})
    probe.run_model()
    _, mutant_reads = deep_fade_mutant(probe)
    addresses = set(probe.model.table_reads) | mutant_reads
    program, timelines = settle(lambda lines: build_deep_fade(lines, addresses))
    program.run_model()
    assert program.model.table_reads <= addresses
    mutant, reads = deep_fade_mutant(program)
    assert reads <= addresses
    for job, (packet, changed) in zip(program.evaluations, mutant):
        if not changed or packet == job.packet:
            raise RuntimeError(f"evaluation {job.desc.tag:#x} does not tell mutant 29 from the block")
    return program, program.specs, max(spec.end_line for spec in program.specs) + 16, timelines


# -----------------------------------------------------------------------------
# Output
# -----------------------------------------------------------------------------
CASE_NOTES = {
    "workload": "Sustained workload: continuous FFT traffic of a 96-RB carrier, BLER table load, 20 reference "
                "evaluations over both snapshots with captures overlapping them.",
    "coreset_configs": "CORESET settings: symbols, bundle and interleaver sizes, shifts, sizes, aggregation "
                       "levels and candidate offsets, under four engine settings.",
    "regs": "Register reset values, read and write, table writes and readback, unmapped addresses.",
    "errors": "Illegal capture and evaluation fields, ERR clearing, both queues full, evaluations without a valid "
              "capture, a missed capture and ERR.flag_missing.",
    "deep_fade": "Deep fade: a capture through two equal rays 3.6 us apart on all four antennas, so that the index "
                 "sum of granularity 1 is -1 at lane 1 of three notch REs, and six evaluations under two LNP "
                 "settings whose packets change if such a sum reads as index 127 (sign-off mutant 29).",
}


def write_case(root, name, program, specs, length, timelines):
    folder = os.path.join(root, name)
    os.makedirs(folder, exist_ok=True)
    beats = render_stream(program.seed, specs, length)
    apb = program.script.render()
    packets = [f"{word:016x}" for job in program.evaluations for word in job.packet]
    for file_name, lines in (("beats.hex", beats), ("apb.hex", apb), ("packets.hex", packets)):
        with open(os.path.join(folder, file_name), "w", encoding="ascii", newline="\n") as handle:
            handle.write("\n".join(lines) + ("\n" if lines else ""))
    nominal = timelines["nominal"]["end"]
    slow = max(timeline["end"] for timeline in timelines.values())
    readme = [
        f"Case {name}, revision {REVISION}: generated by model/gen_cases.py (python3 model/gen_cases.py --out tests/cases).",
        "Do not edit these files; change the generator and run it again.",
        "",
        CASE_NOTES[name],
        "",
        f"beats.hex    {len(beats)} lines. After the last line the bench drives beats with valid = 0.",
        f"apb.hex      {len(apb)} operations.",
        f"packets.hex  {len(packets) // 5} packets.",
        f"Estimated run: {nominal} clk cycles at nominal timing, at most {slow} in the slowest corner checked.",
        "",
    ]
    with open(os.path.join(folder, "README.txt"), "w", encoding="ascii", newline="\n") as handle:
        handle.write("\n".join(readme))
    return len(beats), len(apb), len(packets) // 5, nominal, slow


def main():
    root = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
    parser = argparse.ArgumentParser(description="Write the testbench cases.")
    parser.add_argument("--out", default=os.path.join(root, "tests", "cases"))
    parser.add_argument("--case", action="append", choices=sorted(CASE_NOTES), help="write only these cases")
    arguments = parser.parse_args()
    builders = {"workload": workload_case, "coreset_configs": configs_case, "regs": regs_case,
                "errors": errors_case, "deep_fade": deep_fade_case}
    for name in arguments.case or builders:
        lines, ops, packets, nominal, slow = write_case(arguments.out, name, *builders[name]())
        print(f"{name:16s} {lines:6d} beat lines {ops:5d} ops {packets:3d} packets "
              f"{nominal:6d} cycles (slowest corner {slow})")


if __name__ == "__main__":
    main()
