#!/usr/bin/env python3
# =============================================================================
# estimator_vectors.py    Estimator unit vectors from the model
# =============================================================================

import argparse
import os
import random
import sys

ROOT = os.path.dirname(os.path.dirname(os.path.dirname(os.path.dirname(os.path.abspath(__file__)))))
sys.path.insert(0, os.path.join(ROOT, "model"))

import rlm_model  # noqa: E402

# head_start counts the edges from the edge that samples cap_new to the one
# that samples a capture's first bus line. An early capture has its matching
# occasion first, 0 to EARLY_LAST edges after cap_new.
HEAD_START = 8
EARLY_LAST = 70
LOG2_WIDTH = 16
NO_LINE = 0xFFFF


# -----------------------------------------------------------------------------
# Beats
# -----------------------------------------------------------------------------
def sample(rng, reach):
    low = max(-reach, -32768)
    high = min(reach - 1, 32767)
    return rng.randint(low, high), rng.randint(low, high)


def symbol_beats(rng, cap, length, style):
    """Valid beats of one symbol. RS subcarriers of each RB get their own size."""
    reach = {}
    beats = []
    for beat in range(length):
        rb = beat // 3
        if rb not in reach:
            if style == "full":
                reach[rb] = 1 << 15
            elif style == "small":
                reach[rb] = 1 << rng.randint(0, 5)
            elif style == "flat":
                reach[rb] = 0
            else:
                reach[rb] = 1 << rng.randint(0, 15)
        samples = []
        for subcarrier in range(4):
            row = []
            for _antenna in range(4):
                if subcarrier != cap.comb:
                    row.append(sample(rng, 1 << 15))
                elif style == "full":
                    row.append((rng.choice((-32768, 32767)), rng.choice((-32768, 32767))))
                elif style == "flat":
                    row.append((1234, -4321))
                else:
                    row.append(sample(rng, reach[rb]))
            samples.append(row)
        beats.append(rlm_model.beat_pack(samples))
    return beats


def line(valid, sos, symbol, slot, carrier, data):
    return (valid << 527 | (carrier & 7) << 524 | (slot & 0x7F) << 517
            | (symbol & 0xF) << 513 | sos << 512 | data)


def stream(rng, symbols, gap):
    """Bus lines for (symbol, slot, carrier, beats) in turn, with idle lines
    between valid beats at the rate gap. An idle line may carry a stray sos."""
    lines = []
    first_lines = []
    for symbol, slot, carrier, beats in symbols:
        first_lines.append([])
        for index, data in enumerate(beats):
            while rng.random() < gap:
                lines.append(line(0, int(rng.random() < 0.1), rng.randint(0, 13), rng.randint(0, 127),
                                  rng.randint(0, 7), rng.getrandbits(512)))
            first_lines[-1].append(len(lines))
            lines.append(line(1, int(index == 0), symbol, slot, carrier, data))
    return lines, first_lines


# -----------------------------------------------------------------------------
# Captures
# -----------------------------------------------------------------------------
def plans(rng, count):
    """(descriptor, allowed, early, head_start, gap, style) for each capture."""
    fixed = [
        (dict(comb=0, rb_start=0, n_rb=6), 1, 0, HEAD_START, 0.0, "mixed"),
        (dict(comb=1, rb_start=10, n_rb=12), 1, 0, HEAD_START, 0.3, "mixed"),
        (dict(comb=2, rb_start=191, n_rb=84), 1, 0, HEAD_START, 0.0, "full"),
        (dict(comb=3, rb_start=0, n_rb=84), 1, 0, HEAD_START, 0.2, "mixed"),
        (dict(comb=1, rb_start=40, n_rb=24), 0, 0, HEAD_START, 0.0, "mixed"),
        (dict(comb=2, rb_start=3, n_rb=18), 1, 1, 10, 0.0, "mixed"),
        (dict(comb=3, rb_start=255, n_rb=18), 1, 0, HEAD_START, 0.1, "small"),
        (dict(comb=0, rb_start=100, n_rb=30), 1, 0, HEAD_START, 0.0, "flat"),
        (dict(comb=2, rb_start=1, n_rb=84), 1, 0, HEAD_START, 0.5, "mixed"),
        (dict(comb=0, rb_start=0, n_rb=12), 1, 1, 0, 0.0, "mixed"),
        (dict(comb=3, rb_start=7, n_rb=6), 1, 1, 1, 0.0, "mixed"),
        (dict(comb=1, rb_start=20, n_rb=42), 1, 1, 63, 0.0, "mixed"),
    ]
    result = []
    for index in range(count):
        if index < len(fixed):
            fields, allowed, early, head_start, gap, style = fixed[index]
        else:
            n_rb = 6 * rng.randint(1, 14)
            fields = dict(comb=rng.randint(0, 3), rb_start=rng.randint(0, min(255, 275 - n_rb)), n_rb=n_rb)
            allowed = int(rng.random() < 0.9)
            early = int(rng.random() < 0.1)
            head_start = rng.randint(0, EARLY_LAST) if early else HEAD_START
            gap = 0.0 if early else rng.choice((0.0, 0.0, 0.1, 0.4))
            style = rng.choice(("mixed", "mixed", "small", "full"))
        cap = rlm_model.CaptureDesc(snapshot=index % 2, carrier=rng.randint(0, 7), slot=rng.randint(0, 127),
                                    symbol=rng.randint(0, 13), cinit=rng.getrandbits(31), **fields)
        result.append((cap, allowed, early, head_start, gap, style))
    return result


def capture_lines(rng, cap, early, gap, style):
    """Bus lines of one capture, the expected outcome and the line of its last span beat."""
    length = cap.last_beat + 1 + rng.randint(0, 12)
    matching = symbol_beats(rng, cap, length, style)
    other_symbol = (cap.symbol + 1) % 14
    symbols = []
    if not early:
        # occasions that differ in one field only
        symbols.append((other_symbol, cap.slot, cap.carrier, symbol_beats(rng, cap, rng.randint(4, 30), "mixed")))
        symbols.append((cap.symbol, (cap.slot + 1) % 128, cap.carrier, symbol_beats(rng, cap, rng.randint(4, 30), "mixed")))
        symbols.append((cap.symbol, cap.slot, (cap.carrier + 1) % 8, symbol_beats(rng, cap, rng.randint(4, 30), "mixed")))
    symbols.append((cap.symbol, cap.slot, cap.carrier, matching))
    # the same occasion again must not be taken a second time
    symbols.append((cap.symbol, cap.slot, cap.carrier, symbol_beats(rng, cap, rng.randint(4, 40), "mixed")))
    lines, first_lines = stream(rng, symbols, gap)
    last_line = first_lines[len(symbols) - 2][cap.last_beat]
    rows, noise_log = rlm_model.estimator_capture(matching, cap)
    return lines, rows, noise_log, last_line


# -----------------------------------------------------------------------------
# Files
# -----------------------------------------------------------------------------
def write_hex(path, values, digits):
    with open(path, "w") as handle:
        for value in values:
            handle.write(f"{value:0{digits}x}\n")


def main():
    parser = argparse.ArgumentParser(description="Write the estimator unit vectors.")
    parser.add_argument("--out", required=True, help="folder for the vector files, outside the checkout")
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--captures", type=int, default=24)
    args = parser.parse_args()
    rng = random.Random(args.seed)
    os.makedirs(args.out, exist_ok=True)

    beats = []
    captures = []
    rows = []
    missed_count = 0
    for cap, allowed, early, head_start, gap, style in plans(rng, args.captures):
        lines, cap_rows, noise_log, last_line = capture_lines(rng, cap, early, gap, style)
        missed = int(not allowed)
        missed_count += missed
        if missed:
            cap_rows = []
            noise_log = 0
            last_line = NO_LINE
        captures.append(cap.packed() << 80 | allowed << 76 | head_start << 60 | len(lines) << 44
                        | last_line << 28 | missed << 24 | (noise_log & 0xFFF) << 8 | len(cap_rows))
        beats.extend(lines)
        for index, row in enumerate(cap_rows):
            data = 0
            for bank, word in enumerate(row):
                data |= word << (64 * bank)
            rows.append(index << 512 | data)

    write_hex(os.path.join(args.out, "sizes.hex"), [len(captures), len(beats), len(rows)], 8)
    write_hex(os.path.join(args.out, "log2.hex"), [rlm_model.log2q(x) for x in range(1 << LOG2_WIDTH)], 3)
    write_hex(os.path.join(args.out, "captures.hex"), captures, 36)
    write_hex(os.path.join(args.out, "beats.hex"), beats, 132)
    write_hex(os.path.join(args.out, "rows.hex"), rows, 130)
    print(f"{len(captures)} captures ({missed_count} missed), {len(beats)} bus lines, {len(rows)} rows in {args.out}")


if __name__ == "__main__":
    main()
