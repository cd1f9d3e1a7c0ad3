#!/usr/bin/env python3
# =============================================================================
# stitch_synthesized.py    Scan chains on a synthesized netlist
# =============================================================================
"""Swap every flop of a synthesized netlist for its scan twin and stitch the
flops into the chains in netlist order, with a chain list in the layout's
format. This stands in for the layout's scan stages, so that the scan checks
can run on a level before its layout exists. The chains follow no placement,
so their lengths and order differ from the layout's."""

import argparse
import re
import sys

CHAINS = 16
FLOP = re.compile(r"^(\s*)DFF([HL])QNx([123])_ASAP7_75t_(L|R|SL)(\s+)(\\\S+\s|[A-Za-z_][A-Za-z0-9_$]*)(\s*\()(.*?)\s*(\);)",
                  re.M | re.S)
OUTPUT = re.compile(r"\.QN\(\s*([^()]*?)\s*\)")
BUFFER_INPUT = re.compile(r"\.A\(\s*[^()]*?\s*\)")
BUFFER = re.compile(r"^(\s*)BUF(x\d+_ASAP7_75t_(?:L|R|SL)\s)")

parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
parser.add_argument("netlist")
parser.add_argument("out_netlist")
parser.add_argument("out_chains")
args = parser.parse_args()

with open(args.netlist) as stream:
    text = stream.read()

# chains in netlist order
flops = list(FLOP.finditer(text))
if len(flops) < CHAINS:
    sys.exit(f"{args.netlist}: {len(flops)} flops, fewer than {CHAINS} chains")
bounds = [len(flops) * chain // CHAINS for chain in range(CHAINS + 1)]
scan_input = {}
last = {}
listing = ["# chain position inverted flop, stitched in netlist order"]
for chain in range(CHAINS):
    source = f"scan_in[{chain}]"
    for position, index in enumerate(range(bounds[chain], bounds[chain + 1])):
        match = flops[index]
        output = OUTPUT.search(match.group(8))
        if output is None or not output.group(1):
            sys.exit(f"{match.group(6).strip()}: no QN net")
        scan_input[index] = source
        source = output.group(1)
        listing.append(f"{chain} {position} {position % 2} {match.group(6).strip().lstrip(chr(92))}")
    last[chain] = source

# scan twins, SE on scan_en and SI from the flop before
pieces = []
start = 0
for index, match in enumerate(flops):
    edge, drive, vt = match.group(2), match.group(3), match.group(4)
    pieces.append(text[start:match.start()])
    pieces.append(f"{match.group(1)}SDF{edge}x{drive}_ASAP7_75t_{vt}{match.group(5)}{match.group(6)}{match.group(7)}"
                  f"{match.group(8)},\n    .SE(scan_en),\n    .SI({scan_input[index]})\n  {match.group(9)}")
    start = match.end()
pieces.append(text[start:])
text = "".join(pieces)

# Synthesis drives each scan_out bit by a buffer of a constant, which now
# takes the chain's last flop. Every flop passes its QN on, so a chain of
# odd length ends in an inverter instead, to give its data back unchanged.
for chain in range(CHAINS):
    pin = text.find(f".Y(scan_out[{chain}])")
    if pin < 0:
        sys.exit(f"no cell drives scan_out[{chain}] in {args.netlist}")
    begin = text.rfind(";", 0, pin) + 1
    end = text.find(");", pin)
    instance, count = BUFFER_INPUT.subn(f".A({last[chain]})", text[begin:end], count=1)
    if count != 1 or not BUFFER.match(instance):
        sys.exit(f"the cell that drives scan_out[{chain}] is not a buffer")
    if (bounds[chain + 1] - bounds[chain]) % 2:
        instance = BUFFER.sub(r"\1INV\2", instance, count=1)
    text = text[:begin] + instance + text[end:]

with open(args.out_netlist, "w") as stream:
    stream.write(text)
with open(args.out_chains, "w") as stream:
    stream.write("\n".join(listing) + "\n")
lengths = [high - low for low, high in zip(bounds, bounds[1:])]
print(f"stitched {len(flops)} flops on {CHAINS} chains of {min(lengths)} to {max(lengths)} flops")
