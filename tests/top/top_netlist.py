#!/usr/bin/env python3
# =============================================================================
# top_netlist.py    Netlists of the trial top and the model wrapper
# =============================================================================
"""Write the trial top, with registers on a sample of the block's ports, and a
wrapper that brings every port of the block out to a port of its own. Both
take the block's ports from its abstract."""

import argparse
import re
import sys
from collections import defaultdict

TOP        = "rlm_top_trial"
WRAPPER    = "rlm_model_wrapper"
BLOCK      = "redhead_rlm"
INSTANCE   = "u_rlm"
FLOP       = "DFFHQNx1_ASAP7_75t_L"
BUFFER     = "BUFx2_ASAP7_75t_L"
CLOCKS     = ("clk", "pclk")
SUPPLIES   = ("VDD", "VSS")

# -----------------------------------------------------------------------------
# Sampled ports and their clocks
# -----------------------------------------------------------------------------
# Sixteen FFT bits of each direction, spread over the bus so that the sample
# covers the whole length of both edges. Neighbouring bits alternate between
# two layers (M4 and M6 on the west and east edges, M5 and M7 on the south
# and north edges), so the sample takes even and odd bits in turn.
FFT_BITS = [34 * k + k % 2 for k in range(16)]

SAMPLE = (
    [(f"fft_in_data[{bit}]", "clk") for bit in FFT_BITS]
    + [(f"fft_out_data[{bit}]", "clk") for bit in FFT_BITS]
    + [("apb_psel", "pclk"), ("apb_penable", "pclk"), ("apb_pwrite", "pclk")]
    + [(f"apb_paddr[{bit}]", "pclk") for bit in range(12)]
    + [(f"apb_pwdata[{bit}]", "pclk") for bit in range(32)]
    + [(f"apb_prdata[{bit}]", "pclk") for bit in range(32)]
    + [("apb_pready", "pclk"), ("apb_pslverr", "pclk")]
    + [("res_valid", "clk"), ("res_ready", "clk"), ("res_last", "clk")]
    + [(f"res_data[{bit}]", "clk") for bit in range(64)]
    + [("rst_n", "clk"), ("presetn", "pclk")]
    + [("scan_in[0]", "clk"), ("scan_out[0]", "clk")]
    + [("scan_in[15]", "pclk"), ("scan_out[15]", "pclk")]
)

# scan_en has no arc in the models, so it gets a buffer and no register.
BUFFERED = ("scan_en",)


def read_pins(lef):
    """Return {name: direction} of the signal pins of the block."""
    pins = {}
    name = None
    with open(lef) as text:
        for line in text:
            words = line.split()
            if len(words) >= 2 and words[0] == "PIN":
                name = words[1]
            elif name and words[:1] == ["DIRECTION"]:
                pins[name] = words[1].lower()
            elif name and words[:1] == ["END"] and words[1:2] == [name]:
                name = None
    for supply in SUPPLIES:
        pins.pop(supply, None)
    return pins


def buses(pins):
    """Group bit names into {base: (direction, width or 0)} in file order."""
    groups = {}
    widths = defaultdict(int)
    for name, direction in pins.items():
        match = re.match(r"(\w+)\[(\d+)\]$", name)
        base = match.group(1) if match else name
        groups.setdefault(base, direction)
        if match:
            widths[base] = max(widths[base], int(match.group(2)) + 1)
    return {base: (direction, widths[base]) for base, direction in sorted(groups.items())}


def flat(name):
    return re.sub(r"\[(\d+)\]", r"_\1", name)


def range_of(width):
    return f"[{width - 1}:0] " if width else ""


def block_instance(groups):
    lines = [f"  {BLOCK} {INSTANCE} ("]
    connections = [f"    .{base}({base})" for base in groups]
    lines.append(",\n".join(connections))
    lines.append("  );")
    return lines


# -----------------------------------------------------------------------------
# Trial top
# -----------------------------------------------------------------------------
def write_top(pins, out):
    groups = buses(pins)
    missing = [name for name, _ in SAMPLE if name not in pins] + \
              [name for name in BUFFERED + CLOCKS if name not in pins]
    if missing:
        sys.exit(f"top_netlist.py: the abstract has no pin {', '.join(missing)}")

    ports = list(CLOCKS)
    declarations = [f"  input {clock};" for clock in CLOCKS]
    cells = []
    for name, clock in SAMPLE:
        port = flat(name)
        ports.append(port)
        if pins[name] == "input":
            declarations.append(f"  input {port};")
            cells.append(f"  {FLOP} reg_{port} (.CLK({clock}), .D({port}), .QN({name}));")
        else:
            declarations.append(f"  output {port};")
            cells.append(f"  {FLOP} reg_{port} (.CLK({clock}), .D({name}), .QN({port}));")
    for name in BUFFERED:
        ports.append(f"{name}_top")
        declarations.append(f"  input {name}_top;")
        cells.append(f"  {BUFFER} buf_{name} (.A({name}_top), .Y({name}));")

    wires = [f"  wire {range_of(width)}{base};" for base, (_, width) in groups.items()
             if base not in CLOCKS]

    lines = [f"module {TOP} ("]
    lines.append(",\n".join(f"  {port}" for port in ports))
    lines.append(");")
    lines += declarations + [""] + wires + [""] + cells + [""] + block_instance(groups)
    lines.append("endmodule")
    with open(out, "w") as text:
        text.write("\n".join(lines) + "\n")
    return len(cells)


# -----------------------------------------------------------------------------
# Wrapper with every port
# -----------------------------------------------------------------------------
def write_wrapper(pins, out):
    groups = buses(pins)
    lines = [f"module {WRAPPER} ("]
    lines.append(",\n".join(f"  {base}" for base in groups))
    lines.append(");")
    lines += [f"  {direction} {range_of(width)}{base};" for base, (direction, width) in groups.items()]
    lines += [""] + block_instance(groups)
    lines.append("endmodule")
    with open(out, "w") as text:
        text.write("\n".join(lines) + "\n")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--lef", required=True)
    parser.add_argument("--top", required=True)
    parser.add_argument("--wrapper", required=True)
    args = parser.parse_args()

    pins = read_pins(args.lef)
    cells = write_top(pins, args.top)
    write_wrapper(pins, args.wrapper)
    print(f"top_netlist.py: {len(pins)} block pins, {cells} top cells on {len(SAMPLE) + len(BUFFERED)} sampled pins")


if __name__ == "__main__":
    main()
