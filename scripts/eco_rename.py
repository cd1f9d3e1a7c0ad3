#!/usr/bin/env python3
# =============================================================================
# eco_rename.py    Spare registers named after the RTL registers they hold
# =============================================================================

# A copy of the ECO netlist for the equivalence job only: each spare
# flip-flop that took over an RTL register is renamed to that register's
# instance in the reference netlist, so that registers pair by name.

import argparse
import re
import sys

parser = argparse.ArgumentParser()
parser.add_argument("--map", required=True, help="lines of: spare instance, RTL register")
parser.add_argument("--reference", required=True)
parser.add_argument("netlist")
parser.add_argument("out")
args = parser.parse_args()

reference = open(args.reference).read()
text = open(args.netlist).read()

pairs = []
for line in open(args.map):
    line = line.strip()
    if line and not line.startswith("#"):
        pairs.append(line.split())
if not pairs:
    sys.exit(f"{args.map}: no register taken over")

for spare, register in pairs:
    # Instance names in the reference: \NAME$SUFFIX followed by a space
    found = set(re.findall(r"^\s*\w+\s+(\\" + re.escape(register) + r"\$\S*)\s", reference, re.M))
    if len(found) != 1:
        sys.exit(f"{register}: {len(found)} instances in {args.reference}")
    target = found.pop()
    pattern = re.compile(r"^(\s*\w+\s+)" + re.escape(spare) + r"(\s*\()", re.M)
    text, count = pattern.subn(lambda match: match.group(1) + target + " " + match.group(2), text)
    if count != 1:
        sys.exit(f"{spare}: {count} instances in {args.netlist}")
    print(f"{spare} -> {target}")

open(args.out, "w").write(text)
