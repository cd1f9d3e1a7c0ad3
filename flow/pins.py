#!/usr/bin/env python3
# =============================================================================
# pins.py    Port places by interface and edge
# =============================================================================
"""Write place_pin commands for every port of the floorplan DEF."""

import argparse
import re
import sys

# -----------------------------------------------------------------------------
# Layers and bands
# -----------------------------------------------------------------------------
# Neighbouring pins of an edge alternate between its two layers.  The FFT
# band lies within the height of the bank block, which its wires cross.
FFT_BAND_UM       = (22.0, 102.0)
FFT_INSET_UM      = 2.0
RESULT_TOP_SHARE  = 0.76
HORIZONTAL_LAYERS = ("M4", "M6")
VERTICAL_LAYERS   = ("M5", "M7")
LAYER_WIDTH       = {"M4": 0.024, "M5": 0.024, "M6": 0.032, "M7": 0.032}
PIN_LENGTH        = 0.24


def bus_key(name):
    match = re.match(r"(.*?)\[(\d+)\]$", name)
    if match:
        return match.group(1), int(match.group(2))
    return name, -1


def matches(name, pattern):
    """Glob with * alone, so that bus brackets match themselves."""
    regex = ".*".join(re.escape(part) for part in pattern.split("*"))
    return re.fullmatch(regex, name) is not None


def read_def(path):
    text = open(path).read()
    units = int(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    box = re.search(r"DIEAREA\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)", text)
    die = [int(value) / units for value in box.groups()]
    tracks = {}
    for axis, start, count, step, layer in re.findall(
            r"TRACKS\s+([XY])\s+(-?\d+)\s+DO\s+(\d+)\s+STEP\s+(\d+)\s+LAYER\s+(\S+)", text):
        tracks[(layer, axis)] = (int(start) / units, int(step) / units, int(count))
    section = re.search(r"\nPINS\s+\d+\s*;(.*?)END PINS", text, re.S).group(1)
    ports = []
    for entry in section.split(";"):
        match = re.search(r"-\s+(\S+)\s+\+\s+NET\s+\S+.*?DIRECTION\s+(\w+)", entry, re.S)
        if match and "USE POWER" not in entry and "USE GROUND" not in entry:
            ports.append((match.group(1).replace("\\", ""), match.group(2)))
    return die, tracks, ports


def read_macros(path, master):
    """Lower-left corners of the components of one master in a DEF."""
    text = open(path).read()
    units = int(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    section = re.search(r"\nCOMPONENTS\s+\d+\s*;(.*?)END COMPONENTS", text, re.S).group(1)
    corners = []
    for entry in section.split(";"):
        match = re.search(r"-\s+\S+\s+" + re.escape(master) + r"\s.*?\(\s*(-?\d+)\s+(-?\d+)\s*\)", entry, re.S)
        if match:
            corners.append((int(match.group(1)) / units, int(match.group(2)) / units))
    return corners


def read_size(path, master):
    with open(path) as lef:
        inside = False
        for line in lef:
            words = line.split()
            if words[:2] == ["MACRO", master]:
                inside = True
            elif inside and words[:1] == ["SIZE"]:
                return float(words[1]), float(words[3])
    sys.exit(f"pins.py: no size of {master} in {path}")


def on_track(value, track):
    start, step, count = track
    index = min(max(round((value - start) / step), 0), count - 1)
    return start + index * step


def spread(names, low, high):
    pitch = (high - low) / len(names)
    return [(name, low + (index + 0.5) * pitch) for index, name in enumerate(names)]


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--out", required=True)
    # west_east: FFT bus on the west and east edges, APB, clocks and results
    # on the north edge, scan on the south edge. south_north: FFT bus on the
    # south and north edges, APB, clocks and results on the east edge, scan
    # on the west edge.
    parser.add_argument("--plan", choices=("west_east", "south_north"), default="west_east")
    parser.add_argument("--bank-lef", help="LEF of the grid bank, whose span bounds the FFT pins")
    parser.add_argument("--bank-master", default="fakeram_256x64")
    args = parser.parse_args()

    die, tracks, ports = read_def(args.def_file)
    x0, y0, x1, y1 = die
    width = x1 - x0
    names = [name for name, _ in ports]
    taken = set()

    def select(patterns):
        chosen = []
        for pattern in patterns:
            hits = [n for n in names if matches(n, pattern) and n not in taken]
            hits.sort(key=bus_key)
            chosen.extend(hits)
            taken.update(hits)
        return chosen

    # -------------------------------------------------------------------------
    # Interfaces
    # -------------------------------------------------------------------------
    fft_order = ["*_data[*]", "*_valid", "*_sos", "*_symbol[*]", "*_slot[*]", "*_carrier[*]"]
    fft_in = select(["fft_in" + p for p in fft_order])
    fft_out = select(["fft_out" + p for p in fft_order])
    clock_reset = select(["clk", "rst_n"])
    apb = select(["pclk", "presetn", "apb_psel", "apb_penable", "apb_pwrite",
                  "apb_paddr[*]", "apb_pwdata[*]", "apb_prdata[*]", "apb_pready",
                  "apb_pslverr"])
    result = select(["res_ready", "res_valid", "res_last", "res_data[*]"])

    # Chain 15 (pclk) leaves at the west end of the south edge, the clk
    # chains follow from west to east in their order, scan_en in the middle.
    scan_in = dict((bus_key(n)[1], n) for n in select(["scan_in[*]"]))
    scan_out = dict((bus_key(n)[1], n) for n in select(["scan_out[*]"]))
    scan_enable = select(["scan_en"])
    chains = sorted(scan_in, key=lambda index: (index != 15, index))
    south = []
    for position, chain in enumerate(chains):
        if position == (len(chains) + 1) // 2:
            south.extend(scan_enable)
        south.extend([scan_in[chain], scan_out[chain]])

    left = [n for n in names if n not in taken]
    if left:
        sys.exit(f"pins.py: {len(left)} ports with no edge, such as " + " ".join(left[:8]))

    # -------------------------------------------------------------------------
    # Places
    # -------------------------------------------------------------------------
    if args.plan == "south_north":
        places = south_north_places(args, die, fft_in, fft_out, apb, clock_reset, result,
                                    [scan_in[chain] for chain in chains], [scan_out[chain] for chain in chains],
                                    chains, scan_enable)
        write_places(args, tracks, die, places)
        return

    centre = x0 + width / 2
    places = []
    band_low = y0 + FFT_BAND_UM[0]
    band_high = y0 + FFT_BAND_UM[1]
    for edge, group in (("west", fft_in), ("east", fft_out)):
        for name, y in spread(group, band_low, band_high):
            places.append((name, edge, y))
    for name, x in spread(apb, x0 + 0.05 * width, centre - 0.05 * width):
        places.append((name, "north", x))
    for name, x in spread(clock_reset, centre - 1.0, centre + 1.0):
        places.append((name, "north", x))
    for name, x in spread(result, centre + 0.05 * width, x0 + 0.90 * width):
        places.append((name, "north", x))
    for name, x in spread(south, x0 + 0.03 * width, x0 + 0.97 * width):
        places.append((name, "south", x))

    write_places(args, tracks, die, places)


def south_north_places(args, die, fft_in, fft_out, apb, clock_reset, result, scan_in, scan_out, chains,
                       scan_enable):
    x0, y0, x1, y1 = die
    height = y1 - y0
    middle = y0 + height / 2
    places = []

    # FFT pins over the bank block, whose wires cross it on M7. Bit i of
    # both buses lies at the same x, the lowest bit at the west end.
    if not args.bank_lef:
        sys.exit("pins.py: the south_north plan needs --bank-lef")
    banks = read_macros(args.def_file, args.bank_master)
    if len(banks) != 8:
        sys.exit(f"pins.py: {len(banks)} grid banks in {args.def_file}, not 8")
    bank_width, bank_height = read_size(args.bank_lef, args.bank_master)
    span_low = min(x for x, _ in banks) + FFT_INSET_UM
    span_high = max(x for x, _ in banks) + bank_width - FFT_INSET_UM
    for edge, group in (("south", fft_in), ("north", fft_out)):
        for name, x in spread(group, span_low, span_high):
            places.append((name, edge, x))

    # East edge: APB in the south half beside the control unit, clocks in
    # the middle, results in the north half below the BLER table.
    for name, y in spread(apb, y0 + 0.05 * height, middle - 0.05 * height):
        places.append((name, "east", y))
    for name, y in spread(clock_reset, middle - 1.0, middle + 1.0):
        places.append((name, "east", y))
    for name, y in spread(result, middle + 0.05 * height, y0 + RESULT_TOP_SHARE * height):
        places.append((name, "east", y))

    # West edge: the bank block leaves only M6 there, so the scan ports sit
    # beside the south and north bands, each chain's pair near its strip.
    banks_low = min(y for _, y in banks)
    banks_high = max(y for _, y in banks) + bank_height
    south, north = [], []
    for position, chain in enumerate(chains):
        band = south if position < (len(chains) + 1) // 2 else north
        if position == (len(chains) + 1) // 2 - 1:
            south.extend(scan_enable)
        band.extend([scan_in[position], scan_out[position]])
    for name, y in spread(south, y0 + 4.0, banks_low - 2.0):
        places.append((name, "west", y))
    for name, y in spread(north, banks_high + 2.0, y1 - 4.0):
        places.append((name, "west", y))
    return places


def write_places(args, tracks, die, places):
    x0, y0, x1, y1 = die

    # -------------------------------------------------------------------------
    # Tcl
    # -------------------------------------------------------------------------
    lines = ["# Written by flow/pins.py from " + args.def_file]
    counts = {}
    for name, edge, along in places:
        index = counts.get(edge, 0)
        counts[edge] = index + 1
        if edge in ("west", "east"):
            layer = HORIZONTAL_LAYERS[index % 2]
            along = on_track(along, tracks[(layer, "Y")])
            x = x0 + PIN_LENGTH / 2 if edge == "west" else x1 - PIN_LENGTH / 2
            size = (PIN_LENGTH, LAYER_WIDTH[layer])
            location = (x, along)
        else:
            layer = VERTICAL_LAYERS[index % 2]
            along = on_track(along, tracks[(layer, "X")])
            y = y0 + PIN_LENGTH / 2 if edge == "south" else y1 - PIN_LENGTH / 2
            size = (LAYER_WIDTH[layer], PIN_LENGTH)
            location = (along, y)
        lines.append(f"place_pin -pin_name {{{name}}} -layer {layer} "
                     f"-location {{{location[0]:.3f} {location[1]:.3f}}} "
                     f"-pin_size {{{size[0]:.3f} {size[1]:.3f}}} -force_to_die_boundary")

    with open(args.out, "w") as out:
        out.write("\n".join(lines) + "\n")
    print("pins.py: " + ", ".join(f"{edge} {count}" for edge, count in sorted(counts.items())))


if __name__ == "__main__":
    main()
