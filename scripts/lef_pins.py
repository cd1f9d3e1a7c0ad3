#!/usr/bin/env python3
# =============================================================================
# lef_pins.py    Pins and supply shapes of a block abstract
# =============================================================================

import argparse
import re
import sys
from collections import Counter, defaultdict
from decimal import Decimal, InvalidOperation
from pathlib import Path

HEADER = ("VERSION", "BUSBITCHARS", "DIVIDERCHAR", "DATABASE")

# Preferred direction of the supply layers (0 along x, 1 along y) and the
# edges that a strap of each direction can reach
SUPPLY_LAYERS = ("M8", "M9")
STRAP_AXIS = {"M8": 0, "M9": 1}
STRAP_EDGES = {0: ("west", "east"), 1: ("south", "north")}
# Straps that keep the inset stop at the core, 2.16 um inside the outline,
# or a few nm past it where pdngen extends them to a via.
SUPPLY_INSET = Decimal("2.0")

PLACE_PIN = re.compile(r"place_pin -pin_name \{(\S+)\} -layer (\S+) -location \{(\S+) (\S+)\} "
                       r"-pin_size \{(\S+) (\S+)\} -force_to_die_boundary")


class LefError(Exception):
    pass


def microns(text, line_number):
    try:
        value = Decimal(text)
    except InvalidOperation:
        raise LefError(f"line {line_number}: {text} is not a number")
    return f"{value.quantize(Decimal('0.001')):.3f}"


def read_rect(words, line_number):
    if len(words) != 6 or words[5] != ";":
        raise LefError(f"line {line_number}: a RECT needs four numbers and ';'")
    return " ".join(microns(word, line_number) for word in words[1:5])


def canonical(path):
    """Rows of (pin, direction, use, port, layer, rect), sorted."""
    rows = []
    macro = None
    pin = None
    port = None
    ports = []
    layer = None
    section = None
    for line_number, line in enumerate(Path(path).read_text().splitlines(), start=1):
        words = line.split()
        if not words or words[0].startswith("#"):
            continue
        keyword = words[0]

        # library header
        if section is None and keyword in HEADER:
            continue
        if section is None and keyword == "UNITS":
            section = "units"
            continue
        if section == "units":
            if keyword == "DATABASE" and words[1:] == ["MICRONS", "1000", ";"]:
                continue
            if words == ["END", "UNITS"]:
                section = None
                continue
            raise LefError(f"line {line_number}: unparsed in UNITS: {line.strip()}")
        if section is None and keyword == "MACRO" and len(words) == 2:
            macro = words[1]
            section = "macro"
            continue
        if section is None and words == ["END", "LIBRARY"]:
            section = "done"
            continue

        # macro statements
        if section == "macro":
            if keyword in ("CLASS", "FOREIGN", "SIZE", "ORIGIN", "SYMMETRY"):
                values = [microns(word, line_number) if word[0].isdigit() else word for word in words[1:-1]]
                rows.append(("MACRO", macro, keyword, "-", "-", " ".join(values)))
                continue
            if keyword == "PIN" and len(words) == 2:
                pin = {"name": words[1], "direction": "-", "use": "-"}
                ports = []
                section = "pin"
                continue
            if words == ["OBS"]:
                ports = [[]]
                layer = None
                section = "obs"
                continue
            if words == ["END", macro]:
                section = None
                continue

        # one pin
        if section == "pin":
            if keyword == "DIRECTION" and len(words) == 3:
                pin["direction"] = words[1]
                continue
            if keyword == "USE" and len(words) == 3:
                pin["use"] = words[1]
                continue
            if words == ["PORT"]:
                port = []
                layer = None
                section = "port"
                continue
            if words == ["END", pin["name"]]:
                for index, shapes in enumerate(sorted(ports), start=1):
                    for shape_layer, rect in shapes:
                        rows.append((pin["name"], pin["direction"], pin["use"], str(index), shape_layer, rect))
                section = "macro"
                continue
        if section == "port":
            if keyword == "LAYER" and len(words) == 3:
                layer = words[1]
                continue
            if keyword == "RECT" and layer is not None:
                port.append((layer, read_rect(words, line_number)))
                continue
            if words == ["END"]:
                ports.append(sorted(port))
                section = "pin"
                continue

        # obstructions
        if section == "obs":
            if keyword == "LAYER" and len(words) == 3:
                layer = words[1]
                continue
            if keyword == "RECT" and layer is not None:
                ports[0].append((layer, read_rect(words, line_number)))
                continue
            if words == ["END"]:
                for shape_layer, rect in sorted(ports[0]):
                    rows.append(("OBS", "-", "-", "-", shape_layer, rect))
                section = "macro"
                continue

        raise LefError(f"line {line_number}: unparsed: {line.strip()}")

    if section != "done":
        raise LefError("the file ends before END LIBRARY")
    if macro is None:
        raise LefError("no MACRO was found")
    return sorted(rows)


def format_rows(rows):
    widths = [max(len(row[column]) for row in rows) for column in range(5)]
    return [" ".join(row[column].ljust(widths[column]) for column in range(5)) + " " + row[5] for row in rows]


def read_reference(path):
    lines = []
    for line in Path(path).read_text().splitlines():
        if line.strip() and not line.startswith("#"):
            lines.append(" ".join(line.split()))
    return lines


def read_plan(path):
    """Shapes (pin, layer, rect) that the flow's place_pin commands ask for."""
    shapes = []
    for line_number, line in enumerate(Path(path).read_text().splitlines(), start=1):
        text = line.strip()
        if not text or text.startswith("#"):
            continue
        match = PLACE_PIN.fullmatch(text)
        if match is None:
            raise LefError(f"line {line_number}: unparsed: {text}")
        name, layer = match.group(1), match.group(2)
        try:
            x, y, width, height = (Decimal(value) for value in match.groups()[2:])
        except InvalidOperation:
            raise LefError(f"line {line_number}: {name} has a place or size that is not a number")
        corners = (x - width / 2, y - height / 2, x + width / 2, y + height / 2)
        shapes.append((name, layer, " ".join(f"{value.quantize(Decimal('0.001')):.3f}" for value in corners)))
    if not shapes:
        raise LefError("places no pin")
    return shapes


def longest_run(pieces):
    """The longest stretch that abutting or overlapping pieces cover."""
    runs = []
    for start, end in sorted(pieces):
        if runs and start <= runs[-1][1]:
            runs[-1][1] = max(runs[-1][1], end)
        else:
            runs.append([start, end])
    return max(runs, key=lambda run: run[1] - run[0])


def supply_faults(rows, size, edge_layer):
    """Supply pins on M8 and M9 only, the edge layer's straps from one edge
    of the outline to the other, the other layer's straps inset."""
    faults = []
    insets = []
    shapes = defaultdict(list)
    for pin, _, use, _, layer, rect in rows:
        if use in ("POWER", "GROUND"):
            shapes[(pin, use)].append((layer, [Decimal(value) for value in rect.split()]))
    for pin, use in sorted(set(shapes) - {("VDD", "POWER"), ("VSS", "GROUND")}):
        faults.append(f"{pin} is a {use.lower()} pin other than VDD and VSS")
    for pin, use in (("VDD", "POWER"), ("VSS", "GROUND")):
        if (pin, use) not in shapes:
            faults.append(f"no {use.lower()} pin {pin}")
            continue
        for layer, box in shapes[(pin, use)]:
            if layer not in SUPPLY_LAYERS:
                faults.append(f"{pin} has a shape on {layer} at {' '.join(f'{value:.3f}' for value in box)}")
        for layer in SUPPLY_LAYERS:
            axis = STRAP_AXIS[layer]
            runs = defaultdict(list)
            for shape_layer, box in shapes[(pin, use)]:
                if shape_layer == layer:
                    runs[(box[1 - axis], box[3 - axis])].append((box[axis], box[axis + 2]))
            if not runs:
                faults.append(f"{pin} has no {layer} shape")
                continue
            low_edge, high_edge = STRAP_EDGES[axis]
            cross = "yx"[axis]
            for (cross_low, cross_high), pieces in sorted(runs.items()):
                where = f"{pin} {layer} strap at {cross} {cross_low:.3f} to {cross_high:.3f} um"
                start, end = longest_run(pieces)
                if layer == edge_layer:
                    if start > 0:
                        faults.append(f"{where} stops {start:.3f} um short of the {low_edge} edge")
                    if end < size[axis]:
                        faults.append(f"{where} stops {size[axis] - end:.3f} um short of the {high_edge} edge")
                    continue
                low = min(piece[0] for piece in pieces)
                high = size[axis] - max(piece[1] for piece in pieces)
                insets += [low, high]
                if low < SUPPLY_INSET:
                    faults.append(f"{where} ends {low:.3f} um from the {low_edge} edge, not {SUPPLY_INSET} or more")
                if high < SUPPLY_INSET:
                    faults.append(f"{where} ends {high:.3f} um from the {high_edge} edge, not {SUPPLY_INSET} or more")
    return faults, min(insets, default=None)


def compare_plan(arguments, rows):
    """The signal pins of the abstract are those of the pin plan, and the
    supply pins are the level's grid."""
    if arguments.edge_layer not in SUPPLY_LAYERS:
        print(f"FAIL  lef_pins: the edge layer must be one of {' '.join(SUPPLY_LAYERS)}, not {arguments.edge_layer}")
        return 1
    if not Path(arguments.plan).is_file():
        print(f"FAIL  lef_pins: the pin plan {arguments.plan} does not exist")
        return 1
    try:
        planned = read_plan(arguments.plan)
    except LefError as error:
        print(f"FAIL  lef_pins: {arguments.plan} {error}")
        return 1

    sizes = [row[5].split() for row in rows if row[0] == "MACRO" and row[2] == "SIZE"]
    if len(sizes) != 1 or len(sizes[0]) != 3 or sizes[0][1] != "BY":
        print(f"FAIL  lef_pins: {arguments.lef} gives no SIZE")
        return 1
    size = (Decimal(sizes[0][0]), Decimal(sizes[0][2]))

    # signal pins
    found = Counter((row[0], row[4], row[5]) for row in rows
                    if row[0] not in ("MACRO", "OBS") and row[2] not in ("POWER", "GROUND"))
    expected = Counter(planned)
    missing = sorted((expected - found).elements())
    extra = sorted((found - expected).elements())
    boxes = [[Decimal(value) for value in rect.split()] for _, _, rect in planned]
    span = (max(box[2] for box in boxes), max(box[3] for box in boxes))
    outline_faults = []
    if min(box[0] for box in boxes) != 0 or min(box[1] for box in boxes) != 0 or span != size:
        outline_faults.append(f"SIZE {size[0]:.3f} BY {size[1]:.3f}, but the planned pins reach "
                              f"x {span[0]:.3f} and y {span[1]:.3f}")

    # supply pins
    faults, inset = supply_faults(rows, size, arguments.edge_layer)
    faults = outline_faults + faults

    if not missing and not extra and not faults:
        other = next(layer for layer in SUPPLY_LAYERS if layer != arguments.edge_layer)
        reach = STRAP_EDGES[STRAP_AXIS[arguments.edge_layer]]
        keep = STRAP_EDGES[STRAP_AXIS[other]]
        print(f"pass  lef_pins: {arguments.lef} has the {len(set(name for name, _, _ in planned))} signal pins of "
              f"{arguments.plan} at their places, layers and sizes; VDD and VSS on M8 and M9 only, "
              f"{arguments.edge_layer} out to the {reach[0]} and {reach[1]} edges, "
              f"{other} at least {inset:.3f} um inside the {keep[0]} and {keep[1]} edges")
        return 0
    for pin, layer, rect in missing[:arguments.limit]:
        print(f"FAIL  lef_pins: missing  {pin} {layer} {rect}")
    for pin, layer, rect in extra[:arguments.limit]:
        print(f"FAIL  lef_pins: extra    {pin} {layer} {rect}")
    for fault in faults[:arguments.limit]:
        print(f"FAIL  lef_pins: {fault}")
    print(f"FAIL  lef_pins: {arguments.lef} differs from {arguments.plan} "
          f"({len(missing)} missing, {len(extra)} extra, {len(faults)} outline and supply faults)")
    return 1


def main():
    parser = argparse.ArgumentParser(description="List or compare the pins and supply shapes of a LEF abstract")
    parser.add_argument("lef")
    parser.add_argument("--reference", help="canonical list that the LEF must match")
    parser.add_argument("--plan", help="the flow's pin plan, whose pins the LEF must hold exactly")
    parser.add_argument("--edge-layer", help="with --plan, the supply layer whose straps reach the edges")
    parser.add_argument("--release", default="", help="release named in the written list's header")
    parser.add_argument("--limit", type=int, default=20, help="differences printed at most")
    arguments = parser.parse_args()

    # extraction
    if not Path(arguments.lef).is_file():
        print(f"FAIL  lef_pins: {arguments.lef} does not exist")
        return 1
    try:
        rows = canonical(arguments.lef)
    except LefError as error:
        print(f"FAIL  lef_pins: {arguments.lef} {error}")
        return 1

    if arguments.plan is not None:
        return compare_plan(arguments, rows)

    if arguments.reference is None:
        release = f" of release {arguments.release}" if arguments.release else ""
        print(f"# Generated by scripts/lef_pins.py from {arguments.lef}{release}. Do not edit.")
        print("# One line for each pin shape (pin, direction, use, port, layer, x0 y0 x1 y1 in um),")
        print("# each obstruction and each statement of the macro itself")
        print("\n".join(format_rows(rows)))
        return 0

    # comparison
    if not Path(arguments.reference).is_file():
        print(f"FAIL  lef_pins: the reference {arguments.reference} does not exist")
        return 1
    expected = read_reference(arguments.reference)
    found = [" ".join(line.split()) for line in format_rows(rows)]
    if not expected:
        print(f"FAIL  lef_pins: the reference {arguments.reference} holds no shape")
        return 1
    missing = sorted(set(expected) - set(found))
    extra = sorted(set(found) - set(expected))
    if sorted(expected) == sorted(found):
        pins = len({line.split()[0] for line in found if line.split()[0] not in ("MACRO", "OBS")})
        print(f"pass  lef_pins: {arguments.lef} has the {pins} pins and {len(found)} shapes and statements "
              f"of {arguments.reference}")
        return 0
    for line in missing[:arguments.limit]:
        print(f"FAIL  lef_pins: missing  {line}")
    for line in extra[:arguments.limit]:
        print(f"FAIL  lef_pins: extra    {line}")
    if not missing and not extra:
        print("FAIL  lef_pins: a shape is repeated a different number of times")
    print(f"FAIL  lef_pins: {arguments.lef} differs from {arguments.reference} "
          f"({len(missing)} missing, {len(extra)} extra)")
    return 1


if __name__ == "__main__":
    sys.exit(main())
