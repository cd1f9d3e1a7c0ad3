#!/usr/bin/env python3
# =============================================================================
# lef_pins.py    Pins and supply shapes of a block abstract
# =============================================================================

import argparse
import sys
from decimal import Decimal, InvalidOperation
from pathlib import Path

HEADER = ("VERSION", "BUSBITCHARS", "DIVIDERCHAR", "DATABASE")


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


def main():
    parser = argparse.ArgumentParser(description="List or compare the pins and supply shapes of a LEF abstract")
    parser.add_argument("lef")
    parser.add_argument("--reference", help="canonical list that the LEF must match")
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
