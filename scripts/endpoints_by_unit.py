#!/usr/bin/env python3
"""Sort the failing setup endpoints of one timing run by unit and register.

Reads the CSV that flow/endpoints.tcl writes (endpoint,slack_ps,startpoint)
and prints, for each unit of the block, how many endpoints are under the
bound and the worst slack; then each register group (a register name with
its bit indices and the netlist's pin removed) with its count, worst slack
and the units its worst paths start in. The unit of a name is its first
instance component with generate indices removed (g_lane[3] counts as
g_lane), with the second component added inside the estimator, whose
sub-units are planned apart (Architecture, section 14).

A line that does not parse, or a file with no header, fails the run: a
missing or empty list must never read as "no failing endpoints".
"""
import argparse
import collections
import re
import sys

INDEX = re.compile(r"\[\d+\]")


def split_name(name):
    """Instance components of a flat netlist name."""
    name = name.replace("\\", "")
    pin = ""
    if "/" in name:
        name, pin = name.rsplit("/", 1)
    return name.split("."), pin


def unit_of(name):
    if "/" not in name and "." not in name:
        return "(port)"
    parts, _ = split_name(name)
    if len(parts) == 1:
        return "(top)"
    first = INDEX.sub("", parts[0])
    if first == "u_est" and len(parts) > 2:
        return first + "." + INDEX.sub("", parts[1])
    return first


def group_of(name):
    if "/" not in name and "." not in name:
        return INDEX.sub("", name)
    parts, pin = split_name(name)
    leaf = re.sub(r"\$_[A-Z0-9_]+$", "", parts[-1])
    leaf = re.sub(r"_reg(\[\d+\])*(_\d+)?$", "_reg", leaf)
    leaf = INDEX.sub("", leaf)
    path = [INDEX.sub("[*]", p) for p in parts[:-1]] + [leaf]
    return ".".join(path) + ("/" + pin if pin and not pin.startswith("D") else "")


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("csv")
    parser.add_argument("--bound", type=float, default=None,
                        help="only count endpoints under this slack (ps)")
    parser.add_argument("--groups", type=int, default=40,
                        help="register groups to list")
    args = parser.parse_args()

    rows = []
    header = None
    comments = []
    with open(args.csv) as stream:
        for number, line in enumerate(stream, 1):
            line = line.rstrip("\n")
            if not line:
                continue
            if line.startswith("#"):
                comments.append(line)
                continue
            if header is None:
                if line != "endpoint,slack_ps,startpoint":
                    sys.exit(f"FAIL  {args.csv}:{number}: no header, got {line!r}")
                header = line
                continue
            fields = line.split(",")
            if len(fields) != 3:
                sys.exit(f"FAIL  {args.csv}:{number}: unparsed line {line!r}")
            try:
                slack = float(fields[1])
            except ValueError:
                sys.exit(f"FAIL  {args.csv}:{number}: slack {fields[1]!r} is no number")
            rows.append((fields[0], slack, fields[2]))
    if header is None:
        sys.exit(f"FAIL  {args.csv}: no header line, so no list was written")
    if args.bound is not None:
        rows = [row for row in rows if row[1] < args.bound]

    for comment in comments:
        print(comment)
    bound = f"under {args.bound:g} ps" if args.bound is not None else "in the list"
    print(f"endpoints {bound}: {len(rows)}")
    print()

    units = collections.defaultdict(list)
    for row in rows:
        units[unit_of(row[0])].append(row)
    print(f"{'unit':24} {'endpoints':>9} {'worst ps':>9} {'TNS ps':>10}  start units of those paths")
    for unit, members in sorted(units.items(), key=lambda item: min(r[1] for r in item[1])):
        starts = collections.Counter(unit_of(r[2]) for r in members)
        start_text = ", ".join(f"{name} {count}" for name, count in starts.most_common(4))
        tns = sum(min(r[1], 0.0) for r in members)
        print(f"{unit:24} {len(members):9d} {min(r[1] for r in members):9.1f} {tns:10.1f}  {start_text}")
    print()

    groups = collections.defaultdict(list)
    for row in rows:
        groups[group_of(row[0])].append(row)
    print(f"{'register group (endpoint)':60} {'count':>6} {'worst ps':>9}  worst startpoint group")
    ordered = sorted(groups.items(), key=lambda item: min(r[1] for r in item[1]))
    for group, members in ordered[:args.groups]:
        worst = min(members, key=lambda r: r[1])
        print(f"{group:60} {len(members):6d} {worst[1]:9.1f}  {group_of(worst[2])}")
    if len(ordered) > args.groups:
        print(f"... {len(ordered) - args.groups} more groups")


if __name__ == "__main__":
    main()
