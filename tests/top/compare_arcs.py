#!/usr/bin/env python3
# =============================================================================
# compare_arcs.py    Model arcs against the routed block
# =============================================================================
"""Compare the port arcs of a Liberty model with the routed block at the same
corner. Setup and hold arcs are held against the block with the functional
derates, clock-to-output arcs against the block without them, because that is
how the models are written."""

import argparse
import sys

CHECKS = ("setup", "hold")


def read_table(path):
    arcs = {}
    try:
        with open(path) as text:
            for line in text:
                port, clock, kind, value = line.split()
                arcs[(port, clock, kind)] = float(value)
    except (OSError, ValueError) as error:
        sys.exit(f"compare_arcs.py: cannot read {path}: {error}")
    if not arcs:
        sys.exit(f"compare_arcs.py: {path} holds no arc")
    return arcs


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--model", required=True)
    parser.add_argument("--block", required=True)
    parser.add_argument("--derated", required=True)
    parser.add_argument("--limit", type=float, required=True, help="largest difference in ps")
    parser.add_argument("--corner", required=True)
    args = parser.parse_args()

    model = read_table(args.model)
    block = read_table(args.block)
    derated = read_table(args.derated)

    failed = 0
    print(f"{'port':<18} {'clock':<5} {'arc':<5} {'model':>8} {'block':>8} {'diff':>7}")
    for key, value in model.items():
        reference = derated if key[2] in CHECKS else block
        if key not in reference:
            print(f"FAIL  {' '.join(key)} is missing from the block's table")
            failed = 1
            continue
        difference = value - reference[key]
        mark = "" if abs(difference) <= args.limit else "  over the limit"
        failed |= bool(mark)
        print(f"{key[0]:<18} {key[1]:<5} {key[2]:<5} {value:8.2f} {reference[key]:8.2f} {difference:7.2f}{mark}")

    if failed:
        print(f"FAIL  arcs_{args.corner}: the model differs from the block by more than {args.limit} ps")
        sys.exit(1)
    print(f"pass  arcs_{args.corner}: every arc within {args.limit} ps of the block")


if __name__ == "__main__":
    main()
