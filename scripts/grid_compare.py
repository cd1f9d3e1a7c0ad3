#!/usr/bin/env python3
# =============================================================================
# grid_compare.py    Cycle traces of two grids must match
# =============================================================================
"""Compare the output traces that the grid comparison bench wrote for the
grid of release 2.1 (reference) and another grid on the same stimulus.

The check fails on a missing, empty, short or unfinished trace, on the first
cycle where any output differs, and when an event that the stimulus must
contain was counted zero times or counted differently in the two runs.
"""

import argparse
import sys

FIELDS = ("rq_ready", "rd_valid", "rd_half", "rd_tag", "rd_data")

EVENTS = (
    "write_snapshot0",
    "write_snapshot1",
    "write_row127",
    "window_half0",
    "window_half1",
    "row127_half0",
    "row127_half1_snapshot0",
    "row127_half1_snapshot1",
    "write_with_window",
    "reset_in_traffic",
    "reset_read_in_flight",
    "scan_en_rise",
    "scan_en_with_access",
)


class TraceError(Exception):
    pass


def read_trace(path):
    try:
        with open(path) as handle:
            lines = handle.read().splitlines()
    except OSError as error:
        raise TraceError(f"{path}: {error.strerror}")
    if not lines:
        raise TraceError(f"{path} is empty")

    header = None
    cycles = []
    events = {}
    finished = False
    for number, line in enumerate(lines, 1):
        if line.startswith("# grid trace "):
            header = line
        elif line == "# end":
            finished = True
        elif line.startswith("#"):
            continue
        elif line.startswith("EVENT "):
            words = line.split()
            if len(words) != 3 or not words[2].isdigit():
                raise TraceError(f"{path}:{number}: bad event line")
            events[words[1]] = int(words[2])
        else:
            words = line.split()
            if len(words) != 1 + len(FIELDS) or not words[0].isdigit():
                raise TraceError(f"{path}:{number}: bad trace line")
            if int(words[0]) != len(cycles):
                raise TraceError(f"{path}:{number}: cycle {words[0]} out of order")
            cycles.append(words[1:])
    if header is None:
        raise TraceError(f"{path} has no header")
    if not finished:
        raise TraceError(f"{path} ends before the end of the run")
    return header, cycles, events


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("reference")
    parser.add_argument("candidate")
    parser.add_argument("--min-cycles", type=int, default=1000)
    arguments = parser.parse_args()

    try:
        reference = read_trace(arguments.reference)
        candidate = read_trace(arguments.candidate)
    except TraceError as error:
        print(f"FAIL  {error}")
        return 1

    header, reference_cycles, reference_events = reference
    candidate_header, candidate_cycles, candidate_events = candidate
    if header != candidate_header:
        print(f"FAIL  the runs differ in seed or length: '{header}' and '{candidate_header}'")
        return 1
    for name, cycles in ((arguments.reference, reference_cycles), (arguments.candidate, candidate_cycles)):
        if len(cycles) < arguments.min_cycles:
            print(f"FAIL  {name} holds {len(cycles)} cycles, fewer than {arguments.min_cycles}")
            return 1

    # First differing cycle
    for cycle, (expected, seen) in enumerate(zip(reference_cycles, candidate_cycles)):
        if expected != seen:
            fields = [field for field, a, b in zip(FIELDS, expected, seen) if a != b]
            print(f"FAIL  first difference at cycle {cycle} in {', '.join(fields)}")
            for field, a, b in zip(FIELDS, expected, seen):
                if a != b:
                    print(f"      {field}: reference {a}, candidate {b}")
            return 1
    if len(reference_cycles) != len(candidate_cycles):
        print(f"FAIL  the traces hold {len(reference_cycles)} and {len(candidate_cycles)} cycles")
        return 1

    # Events of the stimulus
    failed = False
    for event in EVENTS:
        count = reference_events.get(event)
        if count is None or candidate_events.get(event) is None:
            print(f"FAIL  event {event} is not counted")
            failed = True
        elif count != candidate_events[event]:
            print(f"FAIL  event {event} counted {count} and {candidate_events[event]} times")
            failed = True
        elif count == 0:
            print(f"FAIL  event {event} never happened")
            failed = True
        else:
            print(f"event {event:24s} {count:6d}")
    if failed:
        return 1

    print(f"PASS  {len(reference_cycles)} cycles equal ({header[2:]})")
    return 0


if __name__ == "__main__":
    sys.exit(main())
