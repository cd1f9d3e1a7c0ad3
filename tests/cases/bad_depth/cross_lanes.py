#!/usr/bin/env python3
# =============================================================================
# cross_lanes.py    Netlist copy with one lane fed another lane's data
# =============================================================================
"""Copy a flat netlist and feed the input register of lane 5 from the data
inputs of lane 3's, which keeps four stages but takes lane 5's words from the
banks of lane 3."""

import re
import sys

LANE = 5
SOURCE_LANE = 3

source, target = sys.argv[1], sys.argv[2]
with open(source) as stream:
    text = stream.read()

instance = r"\\{name}\[(\d+)\]\S*\s*\((.*?)\);"
lane_input = {lane: re.compile(instance.format(name=rf"g_lane\[{lane}\]\.u_lane\.word_q"), re.DOTALL)
              for lane in (LANE, SOURCE_LANE)}
data_pin = re.compile(r"\.D\(([^()]*)\)")

inputs = {}
for match in lane_input[SOURCE_LANE].finditer(text):
    pin = data_pin.search(match.group(2))
    if pin:
        inputs[match.group(1)] = pin.group(1)


def rewire(match):
    bit = match.group(1)
    if bit not in inputs:
        return match.group(0)
    body = data_pin.sub(f".D({inputs[bit]})", match.group(2))
    return match.group(0).replace(match.group(2), body)


text, count = lane_input[LANE].subn(rewire, text)
if not inputs or count == 0:
    sys.exit(f"lane {LANE} or lane {SOURCE_LANE} registers not found in {source}")
with open(target, "w") as stream:
    stream.write(text)
print(f"lane {LANE}: {count} input register bits now take the data of lane {SOURCE_LANE}")
