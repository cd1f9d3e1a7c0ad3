#!/usr/bin/env python3
# =============================================================================
# eco_windows.py    DRC windows that an ECO's wiring touches
# =============================================================================
"""List the DRC windows that the new or moved wiring and the claimed spares of
an ECO touch, and which of them each DRC run read."""

import argparse
import math
import re
import sys
from collections import defaultdict
from pathlib import Path

import klayout.db as db

sys.path.insert(0, str(Path(__file__).resolve().parent.parent / "flow"))
import eco_wiring  # noqa: E402

WINDOW_UM = 10.0
MARGIN_UM = 0.6
# GDS layers of M2 to M9 and V1 to V8. The cut adds the nearest tap whole,
# which can lie outside the window, so the layers below M2 do not locate it.
ROUTING_GDS_LAYERS = {20, 21, 25, 30, 35, 40, 45, 50, 55, 60, 65, 70, 75, 80, 85, 90}


def fail(message):
    sys.exit("eco_windows.py: " + message)


# -----------------------------------------------------------------------------
# Technology and cells
# -----------------------------------------------------------------------------
def read_widths_and_vias(path):
    """Default width of each routing layer and the outline of each fixed via, in um."""
    widths, vias = {}, {}
    block = name = None
    with open(path) as lef:
        for line in lef:
            words = line.split("#")[0].split()
            if not words:
                continue
            if block is None and words[0] in ("LAYER", "VIA") and len(words) > 1 and words[-1] != ";":
                block, name = words[0], words[1]
                continue
            if block and words[0] == "END" and words[1:2] == [name]:
                block = name = None
            elif block == "LAYER" and words[0] == "WIDTH" and name not in widths and len(words) == 3:
                widths[name] = float(words[1])
            elif block == "VIA" and words[0] == "RECT":
                box = [float(word) for word in words[1:5]]
                old = vias.get(name, box)
                vias[name] = [min(old[0], box[0]), min(old[1], box[1]), max(old[2], box[2]), max(old[3], box[3])]
    return widths, vias


def read_sizes(paths):
    sizes, name = {}, None
    for path in paths:
        with open(path) as lef:
            for line in lef:
                words = line.split()
                if words[:1] == ["MACRO"]:
                    name = words[1]
                elif words[:1] == ["SIZE"] and name:
                    sizes[name] = (float(words[1]), float(words[3]))
    return sizes


def read_placements(path, names):
    found = {}
    pattern = re.compile(r"^\s*- (\S+) (\S+) .*\+ (?:PLACED|FIXED) \( (-?\d+) (-?\d+) \) (\S+)")
    with open(path) as text:
        for line in text:
            match = pattern.match(line)
            if match and match.group(1) in names:
                found[match.group(1)] = (match.group(2), int(match.group(3)), int(match.group(4)), match.group(5))
    return found


# -----------------------------------------------------------------------------
# Shapes
# -----------------------------------------------------------------------------
def shape_outline(shape, layer, dbu, widths, vias):
    """Outline of one DEF wiring shape in um."""
    kind = shape[0]
    if kind == "via":
        if shape[1] not in vias:
            fail(f"via {shape[1]} has no outline in the technology LEF")
        if shape[5] != (1, 1, 0, 0):
            fail(f"via array {shape[1]} {shape[5]} is not handled")
        left, bottom, right, top = vias[shape[1]]
        x, y = shape[2] / dbu, shape[3] / dbu
        return (x + left, y + bottom, x + right, y + top)
    if layer not in widths:
        fail(f"layer {layer} has no width in the technology LEF")
    half = widths[layer] / 2
    if kind == "rect":
        return tuple(value / dbu for value in shape[1:5])
    if kind == "point":
        x, y = shape[1] / dbu, shape[2] / dbu
        return (x - half, y - half, x + half, y + half)
    if kind == "wire":
        x1, y1, x2, y2 = (shape[index] / dbu for index in (1, 2, 4, 5))
        start = half if shape[3] < 0 else shape[3] / dbu
        end = half if shape[6] < 0 else shape[6] / dbu
        if y1 == y2:
            return (x1 - start, y1 - half, x2 + end, y2 + half)
        return (x1 - half, y1 - start, x2 + half, y2 + end)
    fail(f"shape {kind} on {layer} is not handled")


def wiring_changes(before, after, names, dbu, widths, vias):
    """(net, layer, outline) of every new or moved shape, and of every removed one."""
    added, removed = [], []
    for name in names:
        old, new = before.get(name), after.get(name)
        if new is None:
            fail(f"net {name} is not in the ECO DEF")
        for layer in set(new.shapes) | set(old.shapes if old else {}):
            old_shapes = set(old.shapes.get(layer, ())) if old else set()
            new_shapes = set(new.shapes.get(layer, ()))
            added += [(name, layer, shape_outline(shape, layer, dbu, widths, vias)) for shape in new_shapes - old_shapes]
            removed += [(name, layer, shape_outline(shape, layer, dbu, widths, vias)) for shape in old_shapes - new_shapes]
    return added, removed


# -----------------------------------------------------------------------------
# Grid and window files
# -----------------------------------------------------------------------------
class Grid:
    """The die cut into ceil(size / 10 um) equal windows along each side."""

    def __init__(self, left, bottom, right, top):
        self.left, self.bottom, self.right, self.top = left, bottom, right, top
        self.columns = math.ceil((right - left) / WINDOW_UM - 1e-9)
        self.rows = math.ceil((top - bottom) / WINDOW_UM - 1e-9)
        self.width = (right - left) / self.columns
        self.height = (top - bottom) / self.rows

    def box(self, column, row):
        return (self.left + column * self.width, self.bottom + row * self.height,
                self.left + (column + 1) * self.width, self.bottom + (row + 1) * self.height)

    def touched(self, outline):
        """Every window that the outline overlaps or abuts."""
        first_column = max(0, math.floor((outline[0] - self.left) / self.width - 1e-9))
        last_column = min(self.columns - 1, math.floor((outline[2] - self.left) / self.width + 1e-9))
        first_row = max(0, math.floor((outline[1] - self.bottom) / self.height - 1e-9))
        last_row = min(self.rows - 1, math.floor((outline[3] - self.bottom) / self.height + 1e-9))
        return [(column, row) for column in range(first_column, last_column + 1)
                for row in range(first_row, last_row + 1)
                if boxes_touch(outline, self.box(column, row))]


def boxes_touch(first, second):
    return first[0] <= second[2] and second[0] <= first[2] and first[1] <= second[3] and second[1] <= first[3]


def top_outline(path):
    layout = db.Layout()
    layout.read(str(path))
    box = layout.top_cell().dbbox()
    return (box.left, box.bottom, box.right, box.top)


def inner_box(path):
    """The box that every shape of a window file reaches into: its cut zone, from inside."""
    layout = db.Layout()
    layout.read(str(path))
    cell = layout.top_cell()
    left, bottom, right, top = math.inf, math.inf, -math.inf, -math.inf
    for index in layout.layer_indexes():
        if layout.get_info(index).layer not in ROUTING_GDS_LAYERS:
            continue
        for shape in cell.shapes(index).each():
            box = shape.dbbox()
            left, bottom = min(left, box.right), min(bottom, box.top)
            right, top = max(right, box.left), max(top, box.bottom)
    if left == math.inf:
        fail(f"{path} holds no shapes")
    return (left, bottom, right, top)


def holding_windows(grid, inner, width, height):
    """Windows of a grid of the given pitch whose cut zone holds the inner box."""
    found = []
    for column in range(math.ceil((grid.right - grid.left) / width - 1e-9)):
        for row in range(math.ceil((grid.top - grid.bottom) / height - 1e-9)):
            zone = (grid.left + column * width - MARGIN_UM, grid.bottom + row * height - MARGIN_UM,
                    grid.left + (column + 1) * width + MARGIN_UM, grid.bottom + (row + 1) * height + MARGIN_UM)
            if (inner[0] >= zone[0] - 1e-6 and inner[1] >= zone[1] - 1e-6
                    and inner[2] <= zone[2] + 1e-6 and inner[3] <= zone[3] + 1e-6):
                found.append((column, row))
    return found


def gap_to_zone(grid, inner, window):
    """Widest distance between the inner box and the window's cut zone within the die."""
    box = grid.box(*window)
    zone = (max(box[0] - MARGIN_UM, grid.left), max(box[1] - MARGIN_UM, grid.bottom),
            min(box[2] + MARGIN_UM, grid.right), min(box[3] + MARGIN_UM, grid.top))
    return max(inner[0] - zone[0], inner[1] - zone[1], zone[2] - inner[2], zone[3] - inner[3])


def windows_read(grid, folder):
    """Grid window of each window file, by the one cut zone that holds all its shapes."""
    files = sorted(Path(folder).glob("window*.gds"), key=lambda path: int(re.sub(r"\D", "", path.stem)))
    if not files:
        fail(f"{folder} holds no window files")
    read, plain_misfits, widest = {}, [], 0.0
    for path in files:
        inner = inner_box(path)
        holding = holding_windows(grid, inner, grid.width, grid.height)
        if len(holding) != 1:
            fail(f"{path} fits {len(holding)} windows of the grid ({inner})")
        window = holding[0]
        if window in read:
            fail(f"{path.name} and {read[window]} both fit window {window}")
        read[window] = path.name
        widest = max(widest, gap_to_zone(grid, inner, window))
        if len(holding_windows(grid, inner, WINDOW_UM, WINDOW_UM)) != 1:
            plain_misfits.append(path.name)
    return read, len(files), plain_misfits, widest


# -----------------------------------------------------------------------------
# Report
# -----------------------------------------------------------------------------
def neighbours_of(report):
    names = []
    with open(report) as text:
        for line in text:
            words = line.split()
            if len(words) >= 3 and words[-1] == "neighbour":
                names.append(words[0])
    return names


def name_list(window):
    return f"({window[0]},{window[1]})"


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--tech-lef", required=True)
    parser.add_argument("--lef", action="append", default=[], help="cell LEF, for the spares' sizes")
    parser.add_argument("--before", required=True, help="routed DEF before the change")
    parser.add_argument("--after", required=True, help="routed DEF after the change")
    parser.add_argument("--nets", required=True, help="the change's record of nets")
    parser.add_argument("--wiring", required=True, help="wiring report, for the neighbours it names")
    parser.add_argument("--spares", required=True, help="the change's record of spares")
    parser.add_argument("--gds", required=True, help="layout GDS, whose top cell sets the grid")
    parser.add_argument("--drc", action="append", default=[], metavar="NAME=FOLDER", help="a DRC folder of window files")
    args = parser.parse_args()

    # grid
    grid = Grid(*top_outline(args.gds))
    print(f"grid     {grid.columns} x {grid.rows} windows of {grid.width:.4f} x {grid.height:.4f} um "
          f"from ({grid.left:g}, {grid.bottom:g}) to ({grid.right:g}, {grid.top:g})")

    # changed wiring
    names = eco_wiring.read_list(args.nets)
    neighbours = [name for name in neighbours_of(args.wiring) if name not in names]
    kinds, cuts = eco_wiring.read_tech(args.tech_lef)
    widths, vias = read_widths_and_vias(args.tech_lef)
    wanted = set(names + neighbours)
    before, _, dbu = eco_wiring.read_def(args.before, kinds, cuts, only=wanted)
    after, _, dbu_after = eco_wiring.read_def(args.after, kinds, cuts, only=wanted)
    if dbu != dbu_after:
        fail("the DEFs differ in units")
    added, removed = wiring_changes(before, after, names + neighbours, dbu, widths, vias)
    print(f"nets     {len(names)} of the record, neighbours {' '.join(neighbours) or 'none'}")
    print(f"shapes   {len(added)} new or moved, {len(removed)} removed")

    by_window = defaultdict(lambda: {"shapes": 0, "nets": set(), "spares": []})
    for name, layer, outline in added:
        for window in grid.touched(outline):
            by_window[window]["shapes"] += 1
            by_window[window]["nets"].add(name)
    removed_only = sorted({window for _, _, outline in removed for window in grid.touched(outline)} - set(by_window))

    # spares
    spares = [line.split()[0] for line in open(args.spares) if line.strip() and not line.startswith("#")]
    sizes = read_sizes(args.lef)
    placed = read_placements(args.after, set(spares))
    for spare in spares:
        if spare not in placed:
            fail(f"spare {spare} is not placed in {args.after}")
        master, x, y, orient = placed[spare]
        if master not in sizes:
            fail(f"master {master} has no size in the cell LEFs")
        width, height = sizes[master]
        if orient in ("E", "W", "FE", "FW"):
            width, height = height, width
        outline = (x / dbu, y / dbu, x / dbu + width, y / dbu + height)
        for window in grid.touched(outline):
            by_window[window]["spares"].append(spare)

    wanted_windows = sorted(by_window)
    print(f"\nwindows  {len(wanted_windows)} touched by the change")
    print(f"{'window':9s} {'x um':>15s} {'y um':>15s} {'shapes':>6s}  nets, spares")
    for window in wanted_windows:
        box = grid.box(*window)
        entry = by_window[window]
        print(f"{name_list(window):9s} {box[0]:7.2f}-{box[2]:7.2f} {box[1]:7.2f}-{box[3]:7.2f} {entry['shapes']:6d}  "
              f"{' '.join(sorted(entry['nets']))}{' | ' if entry['spares'] else ''}{' '.join(sorted(entry['spares']))}")
    print(f"removed wiring only: {' '.join(map(name_list, removed_only)) or 'none'}")

    # runs
    missing = set(wanted_windows)
    for item in args.drc:
        label, _, folder = item.partition("=")
        read, files, plain_misfits, widest = windows_read(grid, folder)
        hit = sorted(set(read) & set(wanted_windows))
        missing -= set(hit)
        print(f"\nrun      {label}: {files} window files, each held by one cut zone of the grid "
              f"(widest gap {widest:.3f} um); {len(plain_misfits)} fit no single window of a 10 um pitch")
        print(f"  read   {' '.join(f'{name_list(window)}={read[window]}' for window in hit) or 'none of the wanted'}")
        print(f"  all    {' '.join(map(name_list, sorted(read)))}")
    print(f"\nunread   {len(missing)}: {' '.join(map(name_list, sorted(missing))) or 'none'}")


if __name__ == "__main__":
    main()
