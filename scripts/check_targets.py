#!/usr/bin/env python3
# =============================================================================
# check_targets.py    Hold-buffer goals of the layout, and its leakage
# =============================================================================
"""Judge the layout's own goals that the sign-off run does not report: hold
buffers in all and on scan inputs (cell-growth report). The leakage at the
power corner (leakage report) is printed beside release 2.0's and is not a
goal from release 2.1 on, since SLVT cells are allowed up to 35% of the cells;
a missing or unparsed leakage report still fails. A miss whose key stands in
the pending list is reported as open, with its figure."""

import argparse
import re
import sys

FIGURE = re.compile(r"^FIGURE (\w+) ([-0-9.]+)$")


class ParseError(Exception):
    pass


def read_figures(path, wanted):
    figures = {}
    try:
        with open(path) as stream:
            for line in stream:
                match = FIGURE.match(line.strip())
                if match:
                    figures[match.group(1)] = float(match.group(2))
    except OSError as error:
        raise ParseError(f"{path}: {error.strerror}")
    missing = [name for name in wanted if name not in figures]
    if missing:
        raise ParseError(f"{path}: no figure {', '.join(missing)}")
    return figures


def read_pending(path):
    keys = set()
    if not path:
        return keys
    try:
        with open(path) as stream:
            for line in stream:
                words = line.split()
                if words and not words[0].startswith("#"):
                    keys.add(words[0])
    except FileNotFoundError:
        pass
    return keys


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--cells", required=True, help="cell-growth report")
    parser.add_argument("--leakage", required=True, help="leakage report")
    parser.add_argument("--pending", help="pending list whose own keys mark a known miss")
    parser.add_argument("--max-hold-buffers", type=int, required=True)
    parser.add_argument("--max-scan-hold-buffers", type=int, required=True)
    parser.add_argument("--reference-leakage-mw", type=float, required=True,
                        help="release 2.0's leakage by the same report, printed beside this one")
    args = parser.parse_args()

    try:
        cells = read_figures(args.cells, ["hold_buffers", "hold_buffers_scan"])
        leakage = read_figures(args.leakage, ["leakage_mw"])
    except ParseError as error:
        print(f"FAIL  {error}")
        return 1
    pending = read_pending(args.pending)

    goals = [
        ("hold_buffers", cells["hold_buffers"], args.max_hold_buffers, "hold buffers in the routed layout", "{:,.0f}"),
        ("hold_buffers_scan", cells["hold_buffers_scan"], args.max_scan_hold_buffers,
         "hold buffers on scan inputs", "{:,.0f}"),
    ]
    failed = 0
    for key, figure, bound, label, style in goals:
        text = f"{label}: {style.format(figure)}, at most {style.format(bound)}"
        if figure <= bound:
            print(f"PASS  {key}  {text}")
        elif key in pending:
            print(f"OPEN  {key}  {text} (listed in the pending list)")
        else:
            print(f"FAIL  {key}  {text}")
            failed += 1
    change = leakage["leakage_mw"] - args.reference_leakage_mw
    print(f"REPORT  leakage_mw  leakage at the power corner, mW: {leakage['leakage_mw']:.4f}, "
          f"release 2.0 {args.reference_leakage_mw:.4f} ({change:+.4f}); not a goal")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
