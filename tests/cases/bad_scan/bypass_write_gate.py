#!/usr/bin/env python3
# =============================================================================
# bypass_write_gate.py    Netlist copy with one SRAM write unblocked
# =============================================================================
"""Copy a flat netlist and tie the scan_en input of one SRAM's write gate to
its inactive level, so that the SRAM's write-enable pin follows the ungated
enable during scan shift."""

import argparse
import os
import re
import sys

sys.path.insert(0, os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "..", "..", "scripts"))
from check_depth import Netlist, read_liberty  # noqa: E402
from check_scan_write import Design, trace_block  # noqa: E402

parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
parser.add_argument("--top", default="redhead_rlm")
parser.add_argument("--array", required=True)
parser.add_argument("--lib", action="append", required=True)
parser.add_argument("source")
parser.add_argument("target")
args = parser.parse_args()

netlist = Netlist(args.source, args.top)
cells = read_liberty(args.lib, {instance.cell for instance in netlist.instances})
design = Design(netlist, cells)
macro = next((instance for instance in netlist.instances if instance.name == args.array), None)
if macro is None:
    sys.exit(f"{args.array} not found in {args.source}")
block = trace_block(design, macro, design.scan_tree())
if block.gate is None:
    sys.exit(f"{args.array}: {block.finding}")

with open(args.source) as stream:
    text = stream.read()
name = re.escape(block.gate.name)
instance = re.compile(rf"^(\s*{re.escape(block.gate.cell)}\s+(?:{name}|\\{name}\s)\s*\()(.*?)(\);)", re.M | re.S)
pin = re.compile(rf"\.{block.scan_pin}\(\s*[^()]*?\s*\)")
text, count = instance.subn(lambda match: match.group(1) + pin.sub(f".{block.scan_pin}(1'b{block.inactive})",
                                                                    match.group(2), count=1) + match.group(3),
                            text, count=1)
if count != 1:
    sys.exit(f"gate {block.gate.name} not found in the text of {args.source}")
with open(args.target, "w") as stream:
    stream.write(text)
print(f"{args.array}: input {block.scan_pin} of {block.gate.name} ({block.gate.cell}) tied to {block.inactive}")
