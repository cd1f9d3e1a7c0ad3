#!/usr/bin/env python3
# =============================================================================
# eco_compare.py    Base layers of an ECO layout against the routed one
# =============================================================================
"""Compare the cells, pins and supply wiring of two DEF files, and list the rerouted nets."""

import argparse
import hashlib
import re
import sys


def sections(path):
    """Statements of COMPONENTS and NETS, and digests of PINS and SPECIALNETS."""
    cells = {}
    nets = {}
    digests = {}
    section = None
    statement = []
    digest = None
    with open(path) as handle:
        for line in handle:
            words = line.split()
            if not words:
                continue
            if section is None:
                if words[0] in ("COMPONENTS", "NETS", "PINS", "SPECIALNETS") and words[-1] == ";":
                    section = words[0]
                    digest = hashlib.sha256()
                continue
            if words[0] == "END" and len(words) > 1 and words[1] == section:
                digests[section] = digest.hexdigest()
                section = None
                continue
            digest.update(" ".join(words).encode())
            if section not in ("COMPONENTS", "NETS"):
                continue
            statement.extend(words)
            if words[-1] != ";":
                continue
            if section == "COMPONENTS":
                name, value = component(statement)
                cells[name] = value
            else:
                name, value = net(statement)
                nets[name] = value
            statement = []
    for required in ("COMPONENTS", "NETS", "PINS", "SPECIALNETS"):
        if required not in digests:
            sys.exit(f"eco_compare: {path} has no complete {required} section")
    return cells, nets, digests


def component(words):
    name, master = words[1].replace("\\", ""), words[2]
    place = None
    for index, word in enumerate(words):
        if word in ("PLACED", "FIXED", "FIRM", "COVER"):
            place = (word, words[index + 2], words[index + 3], words[index + 5])
    return name, (master, place)


def net(words):
    name = words[1].replace("\\", "")
    pins = set()
    index = 2
    while index + 3 < len(words) and words[index] == "(":
        pins.add((words[index + 1].replace("\\", ""), words[index + 2]))
        index += 4
    text = " ".join(words[index:]).rstrip(" ;")
    wiring = re.split(r"\s+(?:NEW|\+ ROUTED|\+ FIXED|\+ NOSHIELD)\s+", " " + text)
    return name, (frozenset(pins), tuple(sorted(part.strip() for part in wiring if part.strip())))


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--before", required=True, help="routed layout")
    parser.add_argument("--after", required=True, help="ECO layout")
    parser.add_argument("--nets-changed", help="nets whose pins the edit changed, one a line")
    parser.add_argument("--report", required=True)
    args = parser.parse_args()

    cells_before, nets_before, digests_before = sections(args.before)
    cells_after, nets_after, digests_after = sections(args.after)

    added = sorted(set(cells_after) - set(cells_before))
    removed = sorted(set(cells_before) - set(cells_after))
    resized = sorted(name for name in cells_after
                     if name in cells_before and cells_after[name][0] != cells_before[name][0])
    moved = sorted(name for name in cells_after
                   if name in cells_before and cells_after[name][1] != cells_before[name][1])

    expected = None
    if args.nets_changed:
        with open(args.nets_changed) as handle:
            expected = {line.strip().replace("\\", "") for line in handle if line.strip()}

    new_nets = sorted(set(nets_after) - set(nets_before))
    lost_nets = sorted(set(nets_before) - set(nets_after))
    reconnected = sorted(name for name in nets_after
                         if name in nets_before and nets_after[name][0] != nets_before[name][0])
    rerouted = sorted(name for name in nets_after
                      if name in nets_before and nets_after[name][1] != nets_before[name][1])
    unrouted = sorted(name for name, (pins, wiring) in nets_after.items() if len(pins) > 1 and not wiring)
    unexpected = []
    if expected is not None:
        unexpected = sorted(name for name in new_nets + reconnected if name not in expected)

    results = [
        ("cells", not (added or removed or resized or moved),
         f"{len(cells_after)} of {len(cells_before)} cells kept; added {len(added)}, removed {len(removed)}, "
         f"resized {len(resized)}, moved or turned {len(moved)}"
         + (f" (first: {(added + removed + resized + moved)[0]})" if added or removed or resized or moved else "")),
        ("pins", digests_after["PINS"] == digests_before["PINS"], "block pins unchanged"
         if digests_after["PINS"] == digests_before["PINS"] else "block pins differ"),
        ("supply", digests_after["SPECIALNETS"] == digests_before["SPECIALNETS"], "supply wiring unchanged"
         if digests_after["SPECIALNETS"] == digests_before["SPECIALNETS"] else "supply wiring differs"),
        ("nets", not lost_nets and not unexpected and not unrouted,
         f"{len(new_nets)} new, {len(reconnected)} reconnected, {len(lost_nets)} lost, "
         f"{len(unrouted)} unrouted, {len(unexpected)} changed outside the edit"),
    ]

    with open(args.report, "w") as out:
        out.write(f"# {args.after} against {args.before}\n")
        for name, passed, detail in results:
            out.write(f"{'pass' if passed else 'FAIL'}  {name}: {detail}\n")
        for title, names in (("cells added", added), ("cells removed", removed), ("cells resized", resized),
                             ("cells moved", moved), ("nets new", new_nets), ("nets lost", lost_nets),
                             ("nets reconnected", reconnected), ("nets changed outside the edit", unexpected),
                             ("nets unrouted", unrouted), ("nets rerouted", rerouted)):
            out.write(f"\n{title}: {len(names)}\n")
            for name in names:
                out.write(f"  {name}\n")

    for name, passed, detail in results:
        print(f"{'pass' if passed else 'FAIL'}  {name}: {detail}")
    print(f"rerouted nets: {len(rerouted)} ({', '.join(rerouted[:12])}{', ...' if len(rerouted) > 12 else ''})")
    if not all(passed for _, passed, _ in results):
        sys.exit(1)


if __name__ == "__main__":
    main()
