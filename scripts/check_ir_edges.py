#!/usr/bin/env python3
# =============================================================================
# check_ir_edges.py    Static drop with the supply fed at the edges
# =============================================================================
"""Judge the edge-fed drop report of a routed layout against the block's share."""

import argparse
import re
import sys


def read_report(path):
    nets = {}
    net = None
    fed = None
    with open(path) as report:
        for line in report:
            if line.startswith("supply fed at:"):
                fed = line.split(":", 1)[1].strip()
            match = re.match(r"^Net\s+:\s+(\S+)", line)
            if match:
                net = match.group(1)
                nets[net] = {}
                continue
            match = re.match(r"^(Worstcase IR drop|Percentage drop)\s*:\s*([-0-9.e+]+)", line)
            if match and net:
                nets[net][match.group(1)] = float(match.group(2))
    return fed, nets


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("report")
    parser.add_argument("--max-pct", type=float, required=True, help="the block's share of the drop limit")
    args = parser.parse_args()

    try:
        fed, nets = read_report(args.report)
    except OSError as error:
        print(f"FAIL  ir_edges: {error}")
        return 1

    failed = 0
    if not fed or "strap ends" not in fed:
        print(f"FAIL  ir_edges: {args.report} does not say that the supply was fed at the strap ends")
        failed = 1
    for net in ("VDD", "VSS"):
        figures = nets.get(net, {})
        if "Percentage drop" not in figures or "Worstcase IR drop" not in figures:
            print(f"FAIL  ir_edges: {args.report} has no drop of {net}")
            failed = 1
            continue
        pct = figures["Percentage drop"]
        millivolts = 1000 * figures["Worstcase IR drop"]
        good = pct <= args.max_pct
        print(f"{'PASS' if good else 'FAIL'}  ir_edges: {net} {millivolts:.1f} mV, {pct:.2f}% "
              f"with the supply fed at {fed} (at most {args.max_pct:.2f}%)")
        failed |= not good
    return failed


if __name__ == "__main__":
    sys.exit(main())
