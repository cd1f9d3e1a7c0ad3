#!/usr/bin/env python3
# =============================================================================
# tie_scan_enable.py    Netlist copy with scan enable held on eight flops
# =============================================================================
"""Copy a stitched netlist and tie SE of FFT pass-through flops
stage2_data[0] to stage2_data[7] to 1, so that they shift instead of
capturing while scan_en is low."""

import re
import sys

BITS = range(8)

source, target = sys.argv[1], sys.argv[2]
with open(source) as stream:
    text = stream.read()

tied = 0
for bit in BITS:
    instance = re.compile(rf"(\\u_fft\.stage2_data\[{bit}\]\S*\s*\()(.*?)(\);)", re.DOTALL)
    text, count = instance.subn(lambda match: match.group(1) + re.sub(r"\.SE\([^()]*\)", ".SE(1'b1)", match.group(2))
                                + match.group(3), text, count=1)
    tied += count
if tied != len(BITS):
    sys.exit(f"{tied} of {len(BITS)} flops u_fft.stage2_data[0:7] found in {source}")
with open(target, "w") as stream:
    stream.write(text)
print("SE of u_fft.stage2_data[0] to [7] tied to 1")
