#!/usr/bin/env python3
# =============================================================================
# check_floorplan.py    Floorplan, scan and spare-cell targets on a placed DEF
# =============================================================================
"""Hold a placed DEF of redhead_rlm to the floorplan, scan and spare targets.

The plan that the level's settings name (FLOW_PLAN) gives the outline, the
pin edges, the macro places and the edges that the supply straps reach. The
settings also name the grid macro (GRID_MACRO), from which the bank count
follows, and the orientation of the banks either side of each channel
(FLOW_BANK_ORIENT). Every signal pin of a macro must stand on an M4 track
of the DEF in the orientation that the macro is placed in. With
--only scan the scan rules alone are judged, which also hold for the DEF of
every later stage.

Each rule prints one line, PASS or FAIL with its figure, and the script exits
with 1 if any rule fails or cannot be judged. The targets are those of the
Redhead-RLM specification (outline, floorplan, clocks and scan) and, for the
spare cells, of the integration notes. A DEF carries no dont_touch, so that
rule reads the list that the flow writes beside the DEF (4_place.spares.txt
for 4_place.def).
"""

import argparse
import glob
import os
import re
import sys
from collections import defaultdict

# -----------------------------------------------------------------------------
# Targets
# -----------------------------------------------------------------------------
UTILIZATION = 0.46
UTILIZATION_TOLERANCE = 0.01
MACRO_EDGE_GAP = 14.0
CHANNEL_WIDTH = 20.0
FLUSH = 0.3
TABLE_MASTER = "fakeram7_256x32"
# The grid holds 2,048 words of 64 bits whatever the bank macro.
GRID_BITS = 2048 * 64
SIGNAL_TOP_LAYER = 7
SUPPLY_LAYERS = {"M8", "M9"}
# Straps that keep the inset stop at the core, 2.16 um inside the die, or a
# few nm past it where pdngen extends them to a via.
SUPPLY_INSET = 2.0
TWIN_TOLERANCE = 0.0005
CHAINS = 16
PCLK_CHAIN = 15
CENTRE_SHARE = 0.1
CHAIN_SPREAD = 0.1
SLVT_SHARE = 0.35

SPARE_PREFIX = "spare_"
SPARE_SHARE = (0.008, 0.012)
SPARE_KINDS = ("inv", "buf", "nand2", "nor2", "aoi", "oai", "flop")
SPARE_TILE = 20.0
SPARE_TILE_ROWS = 0.2
SPARE_UNITS = ("u_jobs.", "u_regs.", "u_apb.", "u_addr.", "u_cand.", "u_accum.", "u_est.")
SPARE_UNIT_RATIO = 1.25
TIE_REACH = 10.0
ROW_HEIGHT = 0.27

LAYER_LEVEL = {f"M{level}": level for level in range(1, 10)}

# Bank orientations west and east of each channel (FLOW_BANK_ORIENT)
BANK_ORIENTS = {"upright": ("MY", "R0"), "flipped": ("R180", "MX")}
ORIENT_NAME = {"N": "R0", "S": "R180", "FN": "MY", "FS": "MX",
               "W": "R90", "E": "R270", "FW": "MX90", "FE": "MY90"}
DEF_ORIENT = {name: orient for orient, name in ORIENT_NAME.items()}
# Pins of a macro in R0 or MX face west, in MY or R180 east.
FACING_EAST = {"FN", "S"}
FACING_WEST = {"N", "FS"}
PIN_LAYER = "M4"

# -----------------------------------------------------------------------------
# Plans
# -----------------------------------------------------------------------------
# The outline of release 1.0 is frozen for every later release, and the turned
# outline of redhead_rlm_ns has the same core. The level's settings name the
# plan in FLOW_PLAN and are held to its outline, aspect and strap edges.
PLANS = {
    "west_east": {
        "outline":      (202.5, 162.0),
        "aspect":       "1.25",
        "aspect_range": (1.245, 1.255),
        "long_side":    "west to east",
        "fft_edges":    ("west", "east"),
        "fft_layers":   {"M4", "M6"},
        "fft_band":     (22.0, 102.0),
        "control_edge": "north",
        "scan_edge":    "south",
        "scan_clear":   False,
        "block_flush":  None,
        "table_north":  True,
        "table_text":   "flush in the north-east corner",
        "edge_layer":   "M9",
    },
    "south_north": {
        "outline":      (162.0, 202.5),
        "aspect":       "0.80",
        "aspect_range": (0.795, 0.805),
        "long_side":    "south to north",
        "fft_edges":    ("south", "north"),
        "fft_layers":   {"M5", "M7"},
        "fft_band":     None,
        "control_edge": "east",
        "scan_edge":    "west",
        "scan_clear":   True,
        "block_flush":  "west",
        "table_north":  False,
        "table_text":   "flush with the east core edge in the north half",
        "edge_layer":   "M8",
    },
}

# along: index of the coordinate that runs along an edge
EDGES = {
    "west":  {"along": 1, "halves": ("south", "north")},
    "east":  {"along": 1, "halves": ("south", "north")},
    "south": {"along": 0, "halves": ("west", "east")},
    "north": {"along": 0, "halves": ("west", "east")},
}
AXIS_NAME = ("x", "y")

# Preferred direction of the supply layers, and the two die edges that a
# strap of each layer can reach
STRAP_AXIS = {"M8": 0, "M9": 1}
STRAP_EDGES = {0: ("west", "east"), 1: ("south", "north")}


# -----------------------------------------------------------------------------
# Reading
# -----------------------------------------------------------------------------
def unescape(name):
    return name.replace("\\", "")


def read_lef(paths):
    """Size, class, properties and pins of every LEF macro, with the pin
    shapes of block macros."""
    masters = {}
    for path in paths:
        master = None
        pin = None
        layer = None
        with open(path) as lef:
            for line in lef:
                words = line.split()
                if not words:
                    continue
                if words[0] == "MACRO":
                    master = {"size": (0.0, 0.0), "class": "", "pins": {}, "properties": {}}
                    masters[words[1]] = master
                elif master is None:
                    continue
                elif words[0] == "SIZE":
                    master["size"] = (float(words[1]), float(words[3]))
                elif words[0] == "CLASS" and pin is None:
                    master["class"] = words[1]
                elif words[0] == "PROPERTY" and pin is None and len(words) >= 3:
                    master["properties"][words[1]] = words[2]
                elif words[0] == "PIN":
                    pin = words[1]
                    layer = None
                    master["pins"][pin] = {"direction": "", "use": "SIGNAL", "shapes": []}
                elif words[0] == "DIRECTION" and pin:
                    master["pins"][pin]["direction"] = words[1]
                elif words[0] == "USE" and pin:
                    master["pins"][pin]["use"] = words[1]
                elif words[0] == "LAYER" and pin:
                    layer = words[1]
                elif words[0] == "RECT" and pin and master["class"] == "BLOCK":
                    rect = tuple(float(word) for word in words[1:5])
                    master["pins"][pin]["shapes"].append((layer, rect))
                elif words[0] == "END" and len(words) > 1 and words[1] == pin:
                    pin = None
    return masters


def def_statements(text, section):
    match = re.search(r"^\s*" + section + r"\s+\d+\s*;(.*?)^\s*END\s+" + section, text, re.S | re.M)
    if match is None:
        return []
    return [statement.split() for statement in match.group(1).split(";") if statement.strip().startswith("-")]


def read_def(path):
    with open(path) as handle:
        text = handle.read()
    design = {}
    units = re.search(r"UNITS\s+DISTANCE\s+MICRONS\s+(\d+)", text)
    scale = float(units.group(1)) if units else 1000.0
    area = re.search(r"DIEAREA\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)", text)
    design["die"] = tuple(float(value) / scale for value in area.groups()) if area else None

    rows = []
    for match in re.finditer(r"^\s*ROW\s+\S+\s+(\S+)\s+(-?\d+)\s+(-?\d+)\s+(\S+)\s+DO\s+(\d+)\s+BY\s+(\d+)\s+STEP\s+(\d+)\s+(\d+)", text, re.M):
        site, x, y, _, count_x, count_y, step_x, step_y = match.groups()
        rows.append((float(x) / scale, float(y) / scale, int(count_x), int(count_y), float(step_x) / scale))
    design["rows"] = rows

    tracks = []
    for match in re.finditer(r"^\s*TRACKS\s+([XY])\s+(-?\d+)\s+DO\s+(\d+)\s+STEP\s+(\d+)([^;]*);", text, re.M):
        axis, start, count, step, rest = match.groups()
        layers = re.search(r"LAYER\s+(.*)$", rest.strip())
        tracks.append({"axis": axis, "start": int(start), "count": int(count), "step": int(step),
                       "layers": layers.group(1).split() if layers else []})
    design["tracks"] = tracks
    design["scale"] = scale

    components = {}
    for words in def_statements(text, "COMPONENTS"):
        name, master = unescape(words[1]), words[2]
        status, place, orientation = None, None, None
        for index, word in enumerate(words):
            if word in ("PLACED", "FIXED", "FIRM", "COVER"):
                status = word
                place = (float(words[index + 2]) / scale, float(words[index + 3]) / scale)
                orientation = words[index + 5]
        components[name] = {"master": master, "status": status, "place": place, "orientation": orientation}
    design["components"] = components

    pins = {}
    for words in def_statements(text, "PINS"):
        pin = {"net": None, "layer": None, "place": None, "use": "SIGNAL"}
        for index, word in enumerate(words):
            if word == "NET":
                pin["net"] = unescape(words[index + 1])
            elif word == "USE":
                pin["use"] = words[index + 1]
            elif word == "LAYER" and pin["layer"] is None:
                pin["layer"] = words[index + 1]
            elif word in ("PLACED", "FIXED") and pin["place"] is None:
                pin["place"] = (float(words[index + 2]) / scale, float(words[index + 3]) / scale)
        pins[unescape(words[1])] = pin
    design["pins"] = pins

    nets = {}
    for words in def_statements(text, "NETS"):
        connections = []
        index = 2
        while index < len(words) and words[index] == "(":
            connections.append((unescape(words[index + 1]), unescape(words[index + 2])))
            index += 4
        nets[unescape(words[1])] = connections
    design["nets"] = nets

    special = {}
    for words in def_statements(text, "SPECIALNETS"):
        layers = {words[index + 1] for index, word in enumerate(words[:-1]) if word in ("ROUTED", "NEW", "FIXED", "SHIELD") and words[index + 1] in LAYER_LEVEL}
        connections = []
        index = 2
        while index < len(words) and words[index] == "(":
            connections.append((words[index + 1], words[index + 2]))
            index += 4
        special[unescape(words[1])] = {"layers": layers, "connections": connections,
                                       "stripes": read_stripes(words, scale)}
    design["special"] = special
    return design


def read_stripes(words, scale):
    """Supply straps of one special net as (layer, x0, y0, x1, y1), wires only."""
    stripes = []
    starts = [index for index, word in enumerate(words) if word in ("ROUTED", "NEW", "FIXED", "COVER")]
    for number, start in enumerate(starts):
        end = starts[number + 1] if number + 1 < len(starts) else len(words)
        piece = words[start:end]
        if len(piece) < 2 or piece[1] not in SUPPLY_LAYERS or "STRIPE" not in piece:
            continue
        points = []
        index = 0
        while index + 3 < len(piece):
            if piece[index] == "(" and piece[index + 3] == ")":
                previous = points[-1] if points else (None, None)
                x = previous[0] if piece[index + 1] == "*" else float(piece[index + 1]) / scale
                y = previous[1] if piece[index + 2] == "*" else float(piece[index + 2]) / scale
                points.append((x, y))
                index += 4
            else:
                index += 1
        # a point followed by a via name is a via, not a wire
        last = len(piece) - 1 - piece[::-1].index(")") if ")" in piece else len(piece) - 1
        tail = piece[last + 1:]
        if len(points) == 2 and (not tail or tail[0] == "+"):
            (xa, ya), (xb, yb) = points
            stripes.append((piece[1], min(xa, xb), min(ya, yb), max(xa, xb), max(ya, yb)))
    return stripes


def read_netlist_masters(path):
    """Count of instances of each master in a flat gate netlist."""
    counts = defaultdict(int)
    statement = re.compile(r"^\s*([A-Za-z_][A-Za-z0-9_]*)\s+(\\\S+|[A-Za-z_][A-Za-z0-9_$.\[\]]*)\s*\(", re.M)
    with open(path) as handle:
        for master, _ in statement.findall(handle.read()):
            if master not in ("module", "input", "output", "wire", "assign", "inout", "reg"):
                counts[master] += 1
    return counts


def read_settings(paths):
    """Assignments of make-style and Tcl settings files, and their text.

    The files are read in the order that make includes them, so a '?='
    assignment holds only where no earlier file set the name."""
    values = {}
    text = ""
    for path in paths:
        with open(path) as handle:
            body = handle.read()
        text += body
        for match in re.finditer(r"^\s*(?:export\s+)?([A-Z_][A-Z0-9_]*)\s*([:?+]?)=\s*(.*?)\s*$", body, re.M):
            name, kind, value = match.groups()
            if kind == "?" and name in values:
                continue
            values[name] = value
        for match in re.finditer(r"^\s*set\s+([a-z_][a-z0-9_]*)\s+([-0-9.]+)\s*$", body, re.M):
            values[match.group(1)] = match.group(2)
    return values, text


# -----------------------------------------------------------------------------
# Judging
# -----------------------------------------------------------------------------
class Verdicts:
    def __init__(self):
        self.failed = 0
        self.passed = 0

    def judge(self, rule, good, text):
        print(f"{'PASS' if good else 'FAIL'}  {rule:22s} {text}")
        if good:
            self.passed += 1
        else:
            self.failed += 1


def box_of(component, masters):
    width, height = masters[component["master"]]["size"]
    if component["orientation"] in ("E", "W", "FE", "FW"):
        width, height = height, width
    x, y = component["place"]
    return (x, y, x + width, y + height)


def core_of(design):
    if not design["rows"]:
        return None
    x0 = min(row[0] for row in design["rows"])
    y0 = min(row[1] for row in design["rows"])
    x1 = max(row[0] + row[2] * row[4] for row in design["rows"])
    y1 = max(row[1] for row in design["rows"]) + ROW_HEIGHT
    return (x0, y0, x1, y1)


def check_outline(design, masters, synthesized, plan, verdicts):
    x0, y0, x1, y1 = design["die"]
    width, height = x1 - x0, y1 - y0
    aspect = width / height
    outline = plan["outline"]
    low, high = plan["aspect_range"]
    frozen = abs(width - outline[0]) < 1e-3 and abs(height - outline[1]) < 1e-3
    long_side = width > height if outline[0] > outline[1] else height > width
    verdicts.judge("outline", frozen and low <= aspect <= high and long_side,
                   f"die {width:.3f} x {height:.3f} um, aspect {aspect:.4f} (frozen {outline[0]} x {outline[1]} um, "
                   f"target {plan['aspect']}, long side {plan['long_side']})")

    core = core_of(design)
    if core is None:
        verdicts.judge("utilization", False, "the DEF has no rows")
        return None
    core_area = (core[2] - core[0]) * (core[3] - core[1])
    cell_area, macro_area, unknown = 0.0, 0.0, []
    for master, count in synthesized.items():
        if master not in masters:
            unknown.append(master)
            continue
        size = masters[master]["size"]
        if masters[master]["class"] == "BLOCK":
            macro_area += count * size[0] * size[1]
        else:
            cell_area += count * size[0] * size[1]
    share = (cell_area + macro_area) / core_area
    verdicts.judge("utilization", not unknown and abs(share - UTILIZATION) <= UTILIZATION_TOLERANCE,
                   f"{100 * share:.1f}% of a {core_area:.0f} um2 core ({cell_area:.0f} um2 of synthesized cells, {macro_area:.0f} um2 of macros; target 46%)"
                   + (f"; masters without LEF: {' '.join(sorted(unknown))}" if unknown else ""))
    return core


def check_macros(design, masters, core, halo, plan, grid, verdicts):
    macros = {name: component for name, component in design["components"].items()
              if masters.get(component["master"], {}).get("class") == "BLOCK"}
    banks = [name for name, macro in macros.items() if macro["master"] == grid["master"]]
    tables = [name for name, macro in macros.items() if macro["master"] == TABLE_MASTER]
    others = sorted({macro["master"] for name, macro in macros.items() if name not in banks and name not in tables})
    verdicts.judge("macro_count", len(banks) == grid["banks"] and len(tables) == 1 and not others,
                   f"{len(banks)} grid banks and {len(tables)} BLER table (target {grid['banks']} and 1)"
                   + (f"; {len(macros) - len(banks) - len(tables)} other macros ({' '.join(others)}), "
                      f"the grid macro is {grid['master']}" if others else ""))

    # Banks west of a channel face east into it, those east of it face west.
    west, east = (DEF_ORIENT[name] for name in grid["orients"])
    wanted = {name: "N" for name in tables}
    columns = sorted({round(macros[name]["place"][0], 3) for name in banks if macros[name]["place"]})
    for name in banks:
        if macros[name]["place"]:
            wanted[name] = east if columns.index(round(macros[name]["place"][0], 3)) % 2 else west
    wrong = [f"{name} {ORIENT_NAME.get(macro['orientation'], macro['orientation'])}"
             + (f" (not {ORIENT_NAME[wanted[name]]})" if name in wanted
                else " (unplaced)" if name in banks else f" ({macro['master']}, no macro of the level)")
             for name, macro in macros.items() if macro["orientation"] != wanted.get(name)]
    loose = [name for name, macro in macros.items() if macro["status"] not in ("FIXED", "FIRM")]
    allowed = list(dict.fromkeys(ORIENT_NAME[orient] for orient in ("N", east, west)))
    allowed = " or ".join([", ".join(allowed[:-1]), allowed[-1]])
    verdicts.judge("macro_orientation", not wrong and not loose,
                   f"every macro {allowed} and fixed" if not wrong and not loose
                   else f"wrong orientation: {' '.join(wrong[:8]) or 'none'}; not fixed: {' '.join(loose) or 'none'}")

    boxes = {name: box_of(macro, masters) for name, macro in macros.items()}
    edge_faults = []
    for name, (x0, y0, x1, y1) in boxes.items():
        if x0 < core[0] - FLUSH / 10 or y0 < core[1] - FLUSH / 10 or x1 > core[2] + FLUSH / 10 or y1 > core[3] + FLUSH / 10:
            edge_faults.append(f"{name} outside the core")
            continue
        for label, gap in (("west", x0 - core[0]), ("south", y0 - core[1]), ("east", core[2] - x1), ("north", core[3] - y1)):
            if FLUSH < gap < MACRO_EDGE_GAP:
                edge_faults.append(f"{name} {gap:.2f} um from the {label} core edge")
    edge_faults += bank_block_faults([boxes[name] for name in banks], core, plan)
    verdicts.judge("macro_keepout", not edge_faults,
                   f"every macro flush with the core edge or {MACRO_EDGE_GAP:.0f} um from it" if not edge_faults
                   else "; ".join(edge_faults))

    # A facing neighbour must leave the channel for its registers and hold
    # buffers.
    spacing_faults = []
    names = sorted(boxes)
    for index, first in enumerate(names):
        for second in names[index + 1:]:
            a, b = boxes[first], boxes[second]
            if a[0] < b[2] and b[0] < a[2] and a[1] < b[3] and b[1] < a[3]:
                spacing_faults.append(f"{first} overlaps {second}")
                continue
            if min(a[3], b[3]) - max(a[1], b[1]) <= 0:
                continue
            left, right = (first, second) if a[0] < b[0] else (second, first)
            gap = boxes[right][0] - boxes[left][2]
            facing = macros[left]["orientation"] in FACING_EAST or macros[right]["orientation"] in FACING_WEST
            if facing and gap < CHANNEL_WIDTH - FLUSH:
                spacing_faults.append(f"{left} and {right} {gap:.2f} um apart across pins")
    verdicts.judge("macro_channels", not spacing_faults,
                   f"no overlap, and at least {CHANNEL_WIDTH:.0f} um in front of every pin edge" if not spacing_faults
                   else "; ".join(spacing_faults))

    table_faults = []
    for name in tables:
        x0, y0, x1, y1 = boxes[name]
        if macros[name]["orientation"] != "N":
            table_faults.append(f"{name} is {macros[name]['orientation']}, not R0")
        if plan["table_north"] and (core[2] - x1 > FLUSH or core[3] - y1 > FLUSH):
            table_faults.append(f"{name} is {core[2] - x1:.2f} um from the east and {core[3] - y1:.2f} um from the north core edge")
        if not plan["table_north"] and core[2] - x1 > FLUSH:
            table_faults.append(f"{name} is {core[2] - x1:.2f} um from the east core edge")
        if not plan["table_north"] and y0 < (core[1] + core[3]) / 2:
            table_faults.append(f"{name} starts at y {y0:.2f} um, below the middle of the core")
    verdicts.judge("table_corner", bool(tables) and not table_faults,
                   f"BLER table R0, {plan['table_text']}" if tables and not table_faults
                   else "; ".join(table_faults) or "no BLER table")

    inside = []
    for name, component in design["components"].items():
        master = masters.get(component["master"])
        if master is None or master["class"] == "BLOCK" or component["place"] is None:
            continue
        x, y = component["place"]
        width, height = master["size"]
        for macro, (x0, y0, x1, y1) in boxes.items():
            if x < x1 + halo[0] and x + width > x0 - halo[0] and y < y1 + halo[1] and y + height > y0 - halo[1]:
                inside.append(f"{name} at {macro}")
                break
    verdicts.judge("macro_halo", not inside,
                   f"no cell within {halo[0]:.2f} x {halo[1]:.2f} um of a macro" if not inside
                   else f"{len(inside)} cells: {' '.join(inside[:5])}")


def bank_block_faults(boxes, core, plan):
    """The bank block is centred between the west and east core edges, or
    flush with the edge that the plan names, and 14 um or more from the rest."""
    if not boxes:
        return []
    gaps = {
        "west": min(box[0] for box in boxes) - core[0],
        "south": min(box[1] for box in boxes) - core[1],
        "east": core[2] - max(box[2] for box in boxes),
        "north": core[3] - max(box[3] for box in boxes),
    }
    faults = []
    for edge, gap in gaps.items():
        if edge == plan["block_flush"]:
            if abs(gap) > FLUSH:
                faults.append(f"bank block {gap:.2f} um from the {edge} core edge, not flush")
        elif gap < MACRO_EDGE_GAP:
            faults.append(f"bank block {gap:.2f} um from the {edge} core edge")
    if plan["block_flush"] is None and abs(gaps["west"] - gaps["east"]) > 2 * FLUSH:
        faults.append(f"bank block {gaps['west']:.2f} um from the west and {gaps['east']:.2f} um from the east core edge, not centred")
    return faults


def check_pin_tracks(design, masters, verdicts):
    """Every signal pin of every macro lies on a horizontal M4 track of the
    DEF, with the macro in its placed orientation."""
    scale = design["scale"]
    tracks = [track for track in design["tracks"] if track["axis"] == "Y" and PIN_LAYER in track["layers"]]
    if not tracks:
        verdicts.judge("macro_pin_tracks", False, f"the DEF has no horizontal {PIN_LAYER} tracks (TRACKS Y ... LAYER {PIN_LAYER})")
        return

    def distance(y):
        """Distance to the nearest track in DEF units, or None on a track."""
        nearest = []
        for track in tracks:
            index = min(max(round((y - track["start"]) / track["step"]), 0), track["count"] - 1)
            nearest.append(abs(y - track["start"] - index * track["step"]))
        return min(nearest) or None

    faults, counted, macros = [], 0, 0
    for name, component in sorted(design["components"].items()):
        master = masters.get(component["master"])
        if master is None or master["class"] != "BLOCK":
            continue
        macros += 1
        if component["place"] is None or component["orientation"] not in FACING_EAST | FACING_WEST:
            faults.append(f"{name} {component['orientation'] or 'unplaced'} not judged")
            continue
        y = round(component["place"][1] * scale)
        height = round(master["size"][1] * scale)
        flipped = component["orientation"] in ("S", "FS")
        for pin, info in sorted(master["pins"].items()):
            if info["use"] in ("POWER", "GROUND"):
                continue
            for layer, rect in info["shapes"]:
                counted += 1
                centre = round((rect[1] + rect[3]) / 2 * scale)
                place = y + (height - centre if flipped else centre)
                if layer != PIN_LAYER:
                    faults.append(f"{name}/{pin} on {layer}")
                    continue
                off = distance(place)
                if off:
                    faults.append(f"{name}/{pin} at y {place / scale:.3f} um, {off / scale:.3f} um off")
    step = tracks[0]["step"] / scale
    offset = (tracks[0]["start"] % tracks[0]["step"]) / scale
    verdicts.judge("macro_pin_tracks", counted > 0 and not faults,
                   f"{counted} signal pin shapes of {macros} macros on {PIN_LAYER} tracks "
                   f"(pitch {step:.3f} um, offset {offset:.3f} um)" if counted and not faults
                   else f"{len(faults)} of {counted} signal pin shapes of {macros} macros off the {PIN_LAYER} tracks: "
                   + "; ".join(faults[:4]))


def bank_block_of(design, masters, bank_master):
    boxes = [box_of(component, masters) for component in design["components"].values()
             if component["master"] == bank_master and component["place"] is not None and bank_master in masters]
    if not boxes:
        return None
    return (min(box[0] for box in boxes), min(box[1] for box in boxes),
            max(box[2] for box in boxes), max(box[3] for box in boxes))


def pin_side(place, die):
    x, y = place
    distances = {"west": x - die[0], "east": die[2] - x, "south": y - die[1], "north": die[3] - y}
    return min(distances, key=distances.get)


def check_pins(design, masters, plan, bank_master, verdicts):
    die = design["die"]
    fft_in_edge, fft_out_edge = plan["fft_edges"]
    control = plan["control_edge"]
    rules = [
        ("fft_in_", fft_in_edge), ("fft_out_", fft_out_edge), ("res_", control), ("apb_", control),
        ("scan_", plan["scan_edge"]), ("clk", control), ("rst_n", control), ("pclk", control), ("presetn", control),
    ]

    # control edge halves
    along = EDGES[control]["along"]
    low_half, high_half = EDGES[control]["halves"]
    middle = (die[along] + die[along + 2]) / 2
    length = die[along + 2] - die[along]

    # FFT band, or the bank block's span
    fft_along = EDGES[fft_in_edge]["along"]
    block = bank_block_of(design, masters, bank_master)
    if plan["fft_band"]:
        band = (die[fft_along] + plan["fft_band"][0], die[fft_along] + plan["fft_band"][1])
        band_name = "the FFT band"
    elif block:
        band = (block[fft_along], block[fft_along + 2])
        band_name = "the span of the bank block"
    else:
        band, band_name = None, "the span of the bank block"

    faults, counted = [], 0
    fft_places = {}
    for name, pin in design["pins"].items():
        if pin["use"] in ("POWER", "GROUND"):
            continue
        base = re.sub(r"\[\d+\]$", "", name)
        wanted = None
        for prefix, side in rules:
            if base.startswith(prefix) if prefix.endswith("_") else base == prefix:
                wanted = side
                break
        if pin["place"] is None:
            faults.append(f"{name} has no place")
            continue
        counted += 1
        side = pin_side(pin["place"], die)
        place = pin["place"][along]
        if wanted is None:
            faults.append(f"{name} has no planned side")
        elif side != wanted:
            faults.append(f"{name} on the {side} edge, not {wanted}")
        elif base.startswith("fft_"):
            position = pin["place"][fft_along]
            fft_places[name] = position
            if band is None or not (band[0] <= position <= band[1] and pin["layer"] in plan["fft_layers"]):
                faults.append(f"{name} at {AXIS_NAME[fft_along]} {position - die[fft_along]:.2f} um on {pin['layer']}, "
                              f"outside {band_name}")
        elif (base.startswith("apb_") or base in ("pclk", "presetn")) and place > middle:
            faults.append(f"{name} in the {high_half} half of the {control} edge")
        elif base.startswith("res_") and place < middle:
            faults.append(f"{name} in the {low_half} half of the {control} edge")
        elif base in ("clk", "rst_n") and abs(place - middle) > CENTRE_SHARE * length:
            faults.append(f"{name} {place - middle:+.2f} um from the centre of the {control} edge")
        elif base.startswith("scan_") and plan["scan_clear"] and block:
            scan_along = EDGES[wanted]["along"]
            position = pin["place"][scan_along]
            if block[scan_along] <= position <= block[scan_along + 2]:
                faults.append(f"{name} at {AXIS_NAME[scan_along]} {position - die[scan_along]:.2f} um, beside the bank block")
        if pin["layer"] not in LAYER_LEVEL or LAYER_LEVEL[pin["layer"]] > SIGNAL_TOP_LAYER:
            faults.append(f"{name} on layer {pin['layer']}")
    faults += fft_bit_faults(fft_places, AXIS_NAME[fft_along], EDGES[fft_in_edge]["halves"][0])
    verdicts.judge("pin_sides", counted > 0 and not faults,
                   f"{counted} signal pins on their planned edges and layers" if counted and not faults
                   else f"{len(faults)} faults: {'; '.join(faults[:6])}")


def fft_bit_faults(places, axis, low_end):
    """Bit i of an FFT output lies level with bit i of the input, and every
    bus rises from its lowest bit at the low end of its edge."""
    faults = []
    for name, position in sorted(places.items()):
        if not name.startswith("fft_out_"):
            continue
        twin = "fft_in_" + name[len("fft_out_"):]
        if twin not in places:
            faults.append(f"{name} has no input twin {twin}")
        elif abs(position - places[twin]) > TWIN_TOLERANCE:
            faults.append(f"{name} at {axis} {position:.3f} um, {twin} at {places[twin]:.3f} um")
    buses = defaultdict(list)
    for name, position in places.items():
        match = re.fullmatch(r"(.*)\[(\d+)\]", name)
        if match:
            buses[match.group(1)].append((int(match.group(2)), position))
    for bus, bits in sorted(buses.items()):
        bits.sort()
        for (bit, position), (previous_bit, previous) in zip(bits[1:], bits):
            if position <= previous:
                faults.append(f"{bus}[{bit}] at {axis} {position:.3f} um, not beyond bit {previous_bit} "
                              f"(lowest bit at the {low_end} end)")
                break
    return faults


def check_layers(design, settings, text, plan, verdicts):
    faults = []
    signal = re.findall(r"set_routing_layers[^\n]*-signal\s+\{?\s*(\S+?)-(\S+?)\s*\}?(?:\s|$)", text)
    top = settings.get("MAX_ROUTING_LAYER")
    tops = [high for _, high in signal] + ([top] if top else [])
    if not tops:
        faults.append("the flow's settings name no top signal layer")
    for layer in tops:
        if layer.strip("$") != f"M{SIGNAL_TOP_LAYER}" and not layer.startswith("$"):
            faults.append(f"signal routing up to {layer}")
    for net in ("VDD", "VSS"):
        if net not in design["special"]:
            faults.append(f"no {net} grid")
            continue
        layers = design["special"][net]["layers"]
        if not SUPPLY_LAYERS <= layers:
            faults.append(f"{net} has no straps on {' '.join(sorted(SUPPLY_LAYERS - layers))}")
    supply_pins = [(name, pin["layer"]) for name, pin in design["pins"].items() if pin["use"] in ("POWER", "GROUND")]
    if not supply_pins:
        faults.append("no supply pins")
    faults += [f"supply pin {name} on {layer}" for name, layer in supply_pins if layer not in SUPPLY_LAYERS]
    faults += strap_faults(design, plan["edge_layer"])
    verdicts.judge("routing_layers", not faults,
                   f"signals to M{SIGNAL_TOP_LAYER}, supplies on M8 and M9" if not faults
                   else "; ".join(faults) if len(faults) <= 6 else f"{len(faults)} faults: {'; '.join(faults[:6])}")


def strap_faults(design, edge_layer):
    """Straps of the edge layer run from die edge to die edge, and those of
    the other supply layer keep the core's inset from the die edges."""
    die = design["die"]
    faults = []
    for net in ("VDD", "VSS"):
        stripes = design["special"].get(net, {}).get("stripes", [])
        for layer in sorted(SUPPLY_LAYERS):
            axis = STRAP_AXIS[layer]
            runs = defaultdict(list)
            for stripe_layer, x0, y0, x1, y1 in stripes:
                if stripe_layer != layer:
                    continue
                box = (x0, y0, x1, y1)
                runs[(box[1 - axis], box[3 - axis])].append((box[axis], box[axis + 2]))
            if not runs:
                faults.append(f"no {layer} straps of {net}")
                continue
            low_edge, high_edge = STRAP_EDGES[axis]
            for (cross_low, cross_high), pieces in sorted(runs.items()):
                start, end = longest_run(pieces)
                where = f"{net} {layer} strap at {AXIS_NAME[1 - axis]} {cross_low:.3f} um"
                if layer == edge_layer:
                    if start > die[axis] + 1e-3:
                        faults.append(f"{where} stops {start - die[axis]:.3f} um short of the {low_edge} die edge")
                    if end < die[axis + 2] - 1e-3:
                        faults.append(f"{where} stops {die[axis + 2] - end:.3f} um short of the {high_edge} die edge")
                else:
                    low = min(piece[0] for piece in pieces) - die[axis]
                    high = die[axis + 2] - max(piece[1] for piece in pieces)
                    if low < SUPPLY_INSET:
                        faults.append(f"{where} ends {low:.3f} um from the {low_edge} die edge, not {SUPPLY_INSET:.1f} or more")
                    if high < SUPPLY_INSET:
                        faults.append(f"{where} ends {high:.3f} um from the {high_edge} die edge, not {SUPPLY_INSET:.1f} or more")
    return faults


def longest_run(pieces):
    """The longest stretch that abutting or overlapping pieces cover."""
    runs = []
    for start, end in sorted(pieces):
        if runs and start <= runs[-1][1] + 1e-6:
            runs[-1][1] = max(runs[-1][1], end)
        else:
            runs.append([start, end])
    return max(runs, key=lambda run: run[1] - run[0])


def check_flavours(design, masters, verdicts):
    counts = defaultdict(int)
    for component in design["components"].values():
        master = component["master"]
        info = masters.get(master)
        if info is None or info["class"] != "CORE" or master.startswith(("TAPCELL", "FILLER", "DECAP")):
            continue
        counts[master.rsplit("_", 1)[-1]] += 1
    cells = sum(counts.values())
    share = counts["SL"] / cells if cells else 1.0
    verdicts.judge("slvt_share", cells > 0 and share <= SLVT_SHARE,
                   f"{100 * share:.1f}% of {cells} cells are SLVT (at most {100 * SLVT_SHARE:.0f}%)")


def check_settings(settings, plan, verdicts):
    faults = []
    for name, wanted in (("FLOW_UTILIZATION", str(UTILIZATION)), ("FLOW_ASPECT", plan["aspect"])):
        value = settings.get(name)
        try:
            if abs(float(value) - float(wanted)) > 1e-6:
                faults.append(f"{name} is {value}, not {wanted}")
        except (TypeError, ValueError):
            faults.append(f"the flow's settings give no {name}")
    outline = "x".join(str(size) for size in plan["outline"])
    if settings.get("FLOW_OUTLINE") != outline:
        faults.append(f"FLOW_OUTLINE is {settings.get('FLOW_OUTLINE')}, not {outline}")
    if settings.get("PDN_EDGE_LAYER") != plan["edge_layer"]:
        faults.append(f"PDN_EDGE_LAYER is {settings.get('PDN_EDGE_LAYER')}, not {plan['edge_layer']}")
    verdicts.judge("flow_settings", not faults,
                   f"the flow sizes the core at {100 * UTILIZATION:.0f}% and aspect {plan['aspect']}" if not faults
                   else "; ".join(faults))


def check_supplies(design, masters, verdicts):
    faults = []
    for net, use in (("VDD", "POWER"), ("VSS", "GROUND")):
        special = design["special"].get(net)
        if special is None:
            faults.append(f"no special net {net}")
            continue
        everywhere = {pin for instance, pin in special["connections"] if instance == "*"}
        named = {(unescape(instance), pin) for instance, pin in special["connections"] if instance != "*"}
        for name, component in design["components"].items():
            master = masters.get(component["master"])
            if master is None:
                continue
            for pin, info in master["pins"].items():
                if info["use"] == use and pin not in everywhere and (name, pin) not in named:
                    faults.append(f"{name}/{pin}")
    verdicts.judge("supplies", not faults,
                   "every supply pin of every cell and macro on VDD or VSS" if not faults
                   else f"{len(faults)} unconnected: {' '.join(faults[:6])}")


def trace_chains(design, masters, verdicts):
    components = design["components"]
    nets = design["nets"]
    net_of = {}
    for net, connections in nets.items():
        for instance, pin in connections:
            net_of[(instance, pin)] = net

    def is_flop(master):
        return master.startswith(("DFF", "SDF"))

    flops = {name for name, component in components.items() if is_flop(component["master"])}
    plain = sorted(name for name in flops if not components[name]["master"].startswith("SDF"))
    verdicts.judge("scan_flops", bool(flops) and not plain,
                   f"all {len(flops)} flip-flops are scan flip-flops" if flops and not plain
                   else f"{len(plain)} of {len(flops)} are not: {' '.join(plain[:5])}")

    # flip-flops and clock gates stay LVT
    clocked = {name for name, component in components.items() if is_flop(component["master"]) or component["master"].startswith("ICG")}
    flavours = defaultdict(int)
    for name in clocked:
        flavours[components[name]["master"].rsplit("_", 1)[-1]] += 1
    others = {flavour: count for flavour, count in flavours.items() if flavour != "L"}
    verdicts.judge("register_flavour", bool(clocked) and not others,
                   f"all {len(clocked)} flip-flops and clock gates are LVT" if clocked and not others
                   else "not LVT: " + ", ".join(f"{count} of flavour {flavour}" for flavour, count in sorted(others.items())))

    def through(net):
        """Loads of a net, seen through buffers and inverters."""
        loads = []
        for instance, pin in nets.get(net, []):
            if instance == "PIN":
                loads.append(("PIN", pin))
                continue
            master = components.get(instance, {}).get("master", "")
            if master.startswith(("BUF", "INV", "HB")) and pin == "A":
                loads += through(net_of.get((instance, "Y"), ""))
            elif pin != "Y":
                loads.append((instance, pin))
        return loads

    def clock_root(instance):
        net = net_of.get((instance, "CLK"))
        for _ in range(64):
            if net is None:
                return None
            driver = [(other, pin) for other, pin in nets.get(net, []) if other == "PIN" or pin in ("Y", "GCLK")]
            if not driver:
                return None
            other, pin = driver[0]
            if other == "PIN":
                return pin
            net = net_of.get((other, "A" if pin == "Y" else "CLK"))
        return None

    seen = set()
    faults = []
    lengths = {}
    orders = {}
    for chain in range(CHAINS):
        net = design["pins"].get(f"scan_in[{chain}]", {}).get("net")
        expected = "pclk" if chain == PCLK_CHAIN else "clk"
        length, last = 0, None
        order = orders.setdefault(chain, [])
        while net is not None and length <= len(flops):
            loads = through(net)
            following = [(instance, pin) for instance, pin in loads if pin == "SI"]
            if ("PIN", f"scan_out[{chain}]") in loads and not following:
                break
            if len(following) != 1:
                faults.append(f"chain {chain} branches or stops after {length} flops")
                net = None
                break
            flop = following[0][0]
            if flop in seen:
                faults.append(f"chain {chain} reaches {flop} twice")
                net = None
                break
            seen.add(flop)
            root = clock_root(flop)
            if root != expected:
                faults.append(f"chain {chain} holds {flop} on {root}")
            length += 1
            last = flop
            order.append(flop)
            net = net_of.get((flop, "QN")) or net_of.get((flop, "Q"))
        if net is None:
            if length == 0:
                faults.append(f"chain {chain} has no flops")
            lengths[chain] = length
            continue
        lengths[chain] = length
        if last and re.search(r"sync\.stage", last):
            faults.append(f"chain {chain} ends on the synchronizer stage {last}")
    missing = len(flops - seen)
    if missing:
        faults.append(f"{missing} flip-flops on no chain")
    clk_lengths = [lengths[chain] for chain in lengths if chain != PCLK_CHAIN]
    if clk_lengths and max(clk_lengths) > (1 + CHAIN_SPREAD) * min(clk_lengths) + 1:
        faults.append(f"clk chains from {min(clk_lengths)} to {max(clk_lengths)} flops")
    verdicts.judge("scan_chains", not faults,
                   f"{CHAINS} chains, {sum(lengths.values())} flops, clk chains {min(clk_lengths)} to {max(clk_lengths)}, pclk chain {lengths.get(PCLK_CHAIN)}"
                   if not faults else f"{len(faults)} faults: {'; '.join(faults[:6])}")

    enable = design["pins"].get("scan_en", {}).get("net")
    reached = {instance for instance, pin in through(enable) if pin in ("SE",)} if enable else set()
    gates = {name for name, component in components.items() if component["master"].startswith(("SDF", "ICG"))}
    unreached = sorted(gates - reached)
    verdicts.judge("scan_enable", bool(gates) and not unreached,
                   f"scan_en reaches the SE pin of all {len(gates)} scan flip-flops and clock gates" if gates and not unreached
                   else f"{len(unreached)} SE pins not on scan_en: {' '.join(unreached[:5])}")
    return orders


def check_chain_list(path, orders, verdicts):
    """The chain list that the shift simulation reads must name the flops of
    each chain in the order that the DEF traces them."""
    listed = defaultdict(list)
    try:
        with open(path) as stream:
            for line in stream:
                words = line.split()
                if not words or words[0].startswith("#"):
                    continue
                if len(words) != 4 or not words[0].isdigit():
                    raise ValueError(f"unread line: {line.strip()}")
                listed[int(words[0])].append(words[3])
    except (OSError, ValueError) as error:
        verdicts.judge("scan_chain_list", False, f"{path}: {error}")
        return
    faults = []
    for chain in range(CHAINS):
        traced, names = orders.get(chain, []), listed.get(chain, [])
        if traced == names:
            continue
        position = next((index for index, (one, other) in enumerate(zip(traced, names)) if one != other),
                        min(len(traced), len(names)))
        faults.append(f"chain {chain} differs from position {position} ({len(traced)} traced, {len(names)} listed)")
    verdicts.judge("scan_chain_list", not faults,
                   f"{os.path.basename(path)} gives every chain in the traced order" if not faults
                   else f"{len(faults)} faults: {'; '.join(faults[:6])}")


# -----------------------------------------------------------------------------
# Spare cells
# -----------------------------------------------------------------------------
def spare_kind(master):
    for prefix, kind in (("INV", "inv"), ("BUF", "buf"), ("NAND2", "nand2"), ("NOR2", "nor2"), ("AOI2", "aoi"),
                         ("OAI2", "oai"), ("SDF", "flop"), ("DFF", "flop"), ("TIE", "tie")):
        if master.startswith(prefix):
            return kind
    return None


def centre_of(component, masters):
    x0, y0, x1, y1 = box_of(component, masters)
    return ((x0 + x1) / 2, (y0 + y1) / 2)


def tiles_of(core):
    """Tiles of SPARE_TILE from the south-west corner of the core."""
    tiles = []
    x = core[0]
    while x < core[2] - 1e-6:
        y = core[1]
        while y < core[3] - 1e-6:
            tiles.append((x, y, min(x + SPARE_TILE, core[2]), min(y + SPARE_TILE, core[3])))
            y += SPARE_TILE
        x += SPARE_TILE
    return tiles


def row_share(tile, rows):
    x0, y0, x1, y1 = tile
    area = 0.0
    for row_x, row_y, count_x, count_y, step_x in rows:
        width = min(x1, row_x + count_x * step_x) - max(x0, row_x)
        height = min(y1, row_y + count_y * ROW_HEIGHT) - max(y0, row_y)
        if width > 0 and height > 0:
            area += width * height
    return area / ((x1 - x0) * (y1 - y0))


def tile_index(point, tiles):
    for index, (x0, y0, x1, y1) in enumerate(tiles):
        if x0 <= point[0] < x1 and y0 <= point[1] < y1:
            return index
    return None


def read_spare_list(path):
    listed = {}
    with open(path) as stream:
        for line in stream:
            words = line.split()
            if not words or words[0].startswith("#"):
                continue
            if len(words) != 3 or words[2] not in ("0", "1"):
                raise ValueError(f"unread line in {path}: {line.strip()}")
            listed[words[0]] = (words[1], words[2] == "1")
    return listed


def read_used_spares(path):
    """Spares that a metal-only change wired, from its record (first word a line)."""
    used = set()
    with open(path) as file:
        for line in file:
            words = line.split()
            if words and not words[0].startswith("#"):
                used.add(words[0])
    if not used:
        raise ValueError(f"{path} names no spare")
    return used


def check_spares(design, masters, synthesized, core, list_path, verdicts, used=frozenset()):
    components = design["components"]
    spares = {name: component for name, component in components.items() if name.startswith(SPARE_PREFIX)}
    kinds = {name: spare_kind(component["master"]) for name, component in spares.items()}
    gates = {name: spares[name] for name, kind in kinds.items() if kind != "tie"}

    counts = defaultdict(int)
    for name in gates:
        counts[kinds[name] or "other"] += 1
    logic = sum(count for master, count in synthesized.items()
                if masters.get(master, {}).get("class") != "BLOCK" and not master.startswith(("BUF", "HB", "TIE")))
    share = len(gates) / logic if logic else 0.0
    missing = [kind for kind in SPARE_KINDS if not counts[kind]]
    faults = ([f"no {' '.join(missing)}"] if missing else []) + ([f"{counts['other']} of no spare kind"] if counts["other"] else [])
    verdicts.judge("spare_count", SPARE_SHARE[0] <= share <= SPARE_SHARE[1] and not faults,
                   f"{len(gates)} spares, {100 * share:.2f}% of {logic} logic cells "
                   f"(target {100 * SPARE_SHARE[0]:.1f}% to {100 * SPARE_SHARE[1]:.1f}%): "
                   + ", ".join(f"{counts[kind]} {kind}" for kind in SPARE_KINDS)
                   + (f"; {'; '.join(faults)}" if faults else ""))

    unplaced = sorted(name for name, component in gates.items()
                      if component["place"] is None or component["master"] not in masters)
    placed = {name: centre_of(component, masters) for name, component in gates.items() if name not in unplaced}
    tiles = tiles_of(core)
    shares = [row_share(tile, design["rows"]) for tile in tiles]
    held = defaultdict(int)
    for point in placed.values():
        index = tile_index(point, tiles)
        if index is not None:
            held[index] += 1
    judged = [index for index, value in enumerate(shares) if value >= SPARE_TILE_ROWS]
    empty = [index for index in judged if not held[index]]
    text = (f"each of {len(judged)} tiles of {SPARE_TILE:.0f} um with at least {100 * SPARE_TILE_ROWS:.0f}% rows "
            f"holds spares ({min((held[index] for index in judged), default=0)} to {max((held[index] for index in judged), default=0)})")
    if empty or unplaced or not judged:
        text = (f"{len(empty)} of {len(judged)} tiles hold no spare, such as "
                + " ".join(f"({tiles[index][0]:.0f}, {tiles[index][1]:.0f})" for index in empty[:5])
                + (f"; {len(unplaced)} spares unplaced" if unplaced else ""))
    verdicts.judge("spare_spread", bool(judged) and not empty and not unplaced, text)

    # A tile is near the units when their registers are most of its own.
    named, registers = defaultdict(int), defaultdict(int)
    for name, component in components.items():
        if (name.startswith(SPARE_PREFIX) or component["place"] is None or component["master"] not in masters
                or spare_kind(component["master"]) != "flop"):
            continue
        index = tile_index(centre_of(component, masters), tiles)
        if index is None:
            continue
        registers[index] += 1
        if name.startswith(SPARE_UNITS):
            named[index] += 1
    near = [index for index in judged if named[index] > registers[index] / 2]
    other = [index for index in judged if named[index] <= registers[index] / 2]
    if near and other:
        near_mean = sum(held[index] for index in near) / len(near)
        other_mean = sum(held[index] for index in other) / len(other)
        ratio = near_mean / other_mean if other_mean else (float("inf") if near_mean else 0.0)
        verdicts.judge("spare_units", ratio >= SPARE_UNIT_RATIO,
                       f"{near_mean:.1f} spares a tile near the named units ({len(near)} tiles), {other_mean:.1f} elsewhere "
                       f"({len(other)} tiles), ratio {ratio:.2f} (at least {SPARE_UNIT_RATIO})")
    else:
        verdicts.judge("spare_units", False, f"{len(near)} tiles near the named units and {len(other)} elsewhere, so the ratio is not judged")

    net_of = {}
    for net, connections in design["nets"].items():
        for instance, pin in connections:
            net_of[(instance, pin)] = net
    faults = [f"{name} is not a spare of this DEF" for name in sorted(used - set(gates))]
    for name, component in sorted(gates.items()):
        if name in used:
            continue
        pins = masters.get(component["master"], {}).get("pins", {})
        if kinds[name] == "flop":
            inputs, outputs = ["D"], []
        else:
            inputs = [pin for pin, info in pins.items() if info["direction"] == "INPUT" and info["use"] == "SIGNAL"]
            outputs = [pin for pin, info in pins.items() if info["direction"] == "OUTPUT"]
        if not inputs:
            faults.append(f"{name} has no inputs in its LEF")
        for pin in inputs:
            net = net_of.get((name, pin))
            ties = [instance for instance, _ in design["nets"].get(net, [])
                    if spare_kind(components.get(instance, {}).get("master", "")) == "tie"]
            if not ties:
                faults.append(f"{name}/{pin} not tied")
            elif component["place"] is None or components[ties[0]]["place"] is None:
                faults.append(f"{name}/{pin} or its tie cell unplaced")
            else:
                (x, y), (tie_x, tie_y) = component["place"], components[ties[0]]["place"]
                if abs(x - tie_x) + abs(y - tie_y) > TIE_REACH:
                    faults.append(f"{name}/{pin} tied from {abs(x - tie_x) + abs(y - tie_y):.1f} um")
        for pin in outputs:
            loads = [connection for connection in design["nets"].get(net_of.get((name, pin)), []) if connection != (name, pin)]
            if loads:
                faults.append(f"{name}/{pin} drives {len(loads)} pins")
    wired = f", {len(used)} wired by the change" if used else ""
    verdicts.judge("spare_ties", bool(gates) and not faults,
                   f"every input of the {len(gates) - len(used)} unused spares tied low within {TIE_REACH:.0f} um, "
                   f"every gate output free{wired}"
                   if gates and not faults else f"{len(faults)} faults: {'; '.join(faults[:6])}" if faults else "no spares")

    if not os.path.exists(list_path):
        verdicts.judge("spare_dont_touch", False, f"no spare list: {list_path} does not exist")
        return
    try:
        listed = read_spare_list(list_path)
    except ValueError as error:
        verdicts.judge("spare_dont_touch", False, str(error))
        return
    faults = [f"{name} not in the list" for name in sorted(set(spares) - set(listed))]
    faults += [f"{name} not in the DEF" for name in sorted(set(listed) - set(spares))]
    for name in sorted(set(spares) & set(listed)):
        master, held_fast = listed[name]
        if master != spares[name]["master"]:
            faults.append(f"{name} is {spares[name]['master']}, listed {master}")
        elif held_fast != (kinds[name] != "flop"):
            faults.append(f"{name} {'dont_touch' if held_fast else 'free'}")
    verdicts.judge("spare_dont_touch", bool(spares) and not faults,
                   f"all {len(spares) - counts['flop']} spare gates and tie cells dont_touch, the {counts['flop']} flip-flops free"
                   if spares and not faults else f"{len(faults)} faults: {'; '.join(faults[:6])}" if faults else "no spares")


# -----------------------------------------------------------------------------
# Main
# -----------------------------------------------------------------------------
def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("def_file", metavar="DEF")
    parser.add_argument("--platform", required=True, help="the kit's platform folder")
    parser.add_argument("--netlist", required=True, help="the synthesized netlist")
    parser.add_argument("--settings", action="append", default=[],
                        help="a settings file of the flow, in the order that make includes them")
    parser.add_argument("--spares", help="the spare list, if not the one beside the DEF")
    parser.add_argument("--used", help="the spares that a metal-only change wired")
    parser.add_argument("--chains", help="a chain list to hold to the traced chains")
    parser.add_argument("--only", choices=("scan",),
                        help="judge the scan rules alone, as on the layouts after the clock trees")
    arguments = parser.parse_args()
    used = frozenset()
    if arguments.used:
        try:
            used = frozenset(read_used_spares(arguments.used))
        except (OSError, ValueError) as error:
            print(f"FAIL  spare_ties              {error}")
            sys.exit(1)

    design = read_def(arguments.def_file)
    synthesized = read_netlist_masters(arguments.netlist)
    settings, text = read_settings(arguments.settings)
    verdicts = Verdicts()

    # The level's grid macro, and the LEF of every other macro of the DEF
    # that the kit holds, so that a bank of the wrong master is named.
    lef_folder = os.path.join(arguments.platform, "lef")
    grid_master = settings.get("GRID_MACRO")
    lef_files = [os.path.join(lef_folder, "asap7_tech_1x_201209.lef")]
    lef_files += sorted(glob.glob(os.path.join(lef_folder, "asap7sc7p5t_28_*_1x_220121a.lef")))
    lef_files += [os.path.join(lef_folder, f"{name}.lef") for name in (grid_master, TABLE_MASTER) if name]
    lef_files += sorted({os.path.join(lef_folder, f"{component['master']}.lef") for component in design["components"].values()}
                        - set(lef_files))
    masters = read_lef([path for path in lef_files if os.path.isfile(path)])
    grid = {"master": grid_master, "orients": BANK_ORIENTS.get(settings.get("FLOW_BANK_ORIENT")), "banks": 0}
    properties = masters.get(grid_master, {}).get("properties", {})
    if "width" in properties and "depth" in properties:
        grid["banks"] = GRID_BITS // (int(properties["width"]) * int(properties["depth"]))

    if design["die"] is None or not design["components"]:
        verdicts.judge("read", False, f"{arguments.def_file} has no die area or no components")
    elif arguments.only == "scan":
        orders = trace_chains(design, masters, verdicts)
        if arguments.chains:
            check_chain_list(arguments.chains, orders, verdicts)
    elif settings.get("FLOW_PLAN") not in PLANS:
        verdicts.judge("flow_settings", False, f"the flow's settings name no known plan (FLOW_PLAN {settings.get('FLOW_PLAN', 'unset')}, "
                       f"known: {' '.join(PLANS)})")
    elif not grid["banks"] or grid["orients"] is None:
        verdicts.judge("flow_settings", False, f"the flow's settings name no grid macro of the kit or no bank orientation "
                       f"(GRID_MACRO {grid_master or 'unset'}, FLOW_BANK_ORIENT {settings.get('FLOW_BANK_ORIENT', 'unset')}, "
                       f"known: {' '.join(BANK_ORIENTS)})")
    else:
        plan = PLANS[settings["FLOW_PLAN"]]
        core = check_outline(design, masters, synthesized, plan, verdicts)
        if core is not None:
            # the flow's row-cutting halo, less the rounding of placement
            halo = tuple(max(0.0, float(settings.get(name, 0.0)) - 0.01) for name in ("halo_x", "halo_y"))
            check_macros(design, masters, core, halo, plan, grid, verdicts)
            check_pin_tracks(design, masters, verdicts)
            check_spares(design, masters, synthesized, core,
                         arguments.spares or os.path.splitext(arguments.def_file)[0] + ".spares.txt", verdicts, used)
        check_pins(design, masters, plan, grid["master"], verdicts)
        check_layers(design, settings, text, plan, verdicts)
        check_settings(settings, plan, verdicts)
        check_supplies(design, masters, verdicts)
        check_flavours(design, masters, verdicts)
        orders = trace_chains(design, masters, verdicts)
        if arguments.chains:
            check_chain_list(arguments.chains, orders, verdicts)

    print(f"{verdicts.passed} of {verdicts.passed + verdicts.failed} rules hold")
    sys.exit(1 if verdicts.failed else 0)


if __name__ == "__main__":
    main()
