#!/usr/bin/env python3
# =============================================================================
# doc_pictures.py    Layout pictures for the documents
# =============================================================================
"""Draw the unit, wiring and density pictures of redhead_rlm as PNG."""

import argparse
import collections
import csv
import re
import struct
import sys
import zlib

import klayout.db as db
import numpy as np

# -----------------------------------------------------------------------------
# Units
# -----------------------------------------------------------------------------
# Registers and clock gates keep their hierarchical names, so the first part
# of the name gives the unit. The list is in data-flow order, as the legend.
UNITS = [
    ("FFT pass-through",  r"u_fft",             "#9c755f"),
    ("channel estimator", r"u_est",             "#4e79a7"),
    ("bank ports",        r"u_(grid|table)",    "#76b7b2"),
    ("read walk, gather", r"u_(addr|gather)",   "#edc948"),
    ("SINR lanes",        r"g_lane\[\d+\]",     "#59a14f"),
    ("CCE accumulators",  r"u_accum",           "#f28e2b"),
    ("candidate engine",  r"u_cand",            "#e15759"),
    ("result output",     r"u_result",          "#b07aa1"),
    ("control, APB",      r"u_(jobs|regs|apb)", "#ff9da7"),
]

# Cells of no unit, by kind, in the order of the legend
NEUTRAL_NAMES = [
    ("clock tree", re.compile(r"^(clkbuf_|clkload|sram_clock_buffer)")),
    ("taps",       re.compile(r"^(TAP_|PHY_)")),
    ("fill",       re.compile(r"^(FILLER|DECAP)")),
    ("spares",     re.compile(r"^spare_")),
]
NEUTRAL_CLASSES = [
    ("taps", re.compile(r"WELLTAP|ENDCAP")),
    ("fill", re.compile(r"SPACER")),
]

# Nets wider than this (clock, reset, scan enable, broadcast settings) say
# nothing about where a gate belongs. A scan input joins a flip-flop to
# whichever register stood next to it at stitching, so it casts no vote.
LARGEST_NET     = 24
SILENT_PINS     = {"SI", "SE", "CLK"}
MOST_CHANGES    = 20
MOST_UNRESOLVED = 0.02

BANK_NAME  = re.compile(r"^u_grid\.bank\[(\d+)\]\.")
TABLE_NAME = re.compile(r"^u_table\.")
# Eight banks in two rows, or four tall ones in one row; channel A lies
# between the first two columns from the west, channel B between the last two.
BANK_COUNTS = (4, 8)

# -----------------------------------------------------------------------------
# Colours and sizes
# -----------------------------------------------------------------------------
BACKGROUND = "#ffffff"
TEXT       = "#202020"
NEUTRAL    = "#b4b4b4"
MACRO_FILL = "#e6e9ee"
MACRO_EDGE = "#3c3c3c"
DIE_EDGE   = "#808080"

MARGIN      = 6
TEXT_SIZE   = 9
LEGEND_STEP = 17

# Wires are half a pitch wide on M1 to M7, so a coverage of one half means
# that every track of the layer is used.
WIRE_LAYERS = [
    ("M1", "#4a6fa5"),
    ("M2", "#2b8cbe"),
    ("M3", "#238443"),
    ("M4", "#d95f0e"),
    ("M5", "#cb181d"),
    ("M6", "#6a51a3"),
    ("M7", "#252525"),
]
FULL_TRACKS = 0.5

DENSITY_SCALE = [
    (0.00, "#f7fbff"),
    (0.20, "#c6dbef"),
    (0.40, "#6baed6"),
    (0.50, "#2171b5"),
    (0.60, "#08306b"),
]
DENSITY_OVER  = "#e31a1c"
DENSITY_LIMIT = 0.60
DENSITY_TOP   = 0.70


def colour(text):
    return np.array([int(text[i:i + 2], 16) for i in (1, 3, 5)], float) / 255.0


def fail(message):
    sys.exit("doc_pictures.py: " + message)


# -----------------------------------------------------------------------------
# LEF and DEF
# -----------------------------------------------------------------------------
def read_lef(paths):
    """Class and size of every macro in the LEF files."""
    masters = {}
    for path in paths:
        name = None
        with open(path) as lef:
            for line in lef:
                words = line.split()
                if len(words) >= 2 and words[0] == "MACRO":
                    name = words[1]
                    masters[name] = {"class": "", "size": None}
                elif name and words[:1] == ["CLASS"]:
                    masters[name]["class"] = " ".join(words[1:]).rstrip(" ;")
                elif name and len(words) >= 4 and words[0] == "SIZE":
                    masters[name]["size"] = (float(words[1]), float(words[3]))
                elif name and words[:2] == ["END", name]:
                    name = None
    return masters


class Design:
    """Die, placed components and net connections of a DEF file."""

    PLACED = re.compile(r"^\s*-\s+(\S+)\s+(\S+).*?\+\s+(?:PLACED|FIXED|FIRM|COVER)\s+"
                        r"\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)")
    PIN = re.compile(r"\(\s*(\S+)\s+(\S+)\s*\)")

    def __init__(self, path, masters):
        self.dbu = 1000
        self.die = None
        self.names = []
        self.masters = []
        self.boxes = []
        self.nets = []
        self.clock_nets = set()
        self.index = {}
        self.read(path, masters)
        if self.die is None or not self.names:
            fail(f"{path} holds no die area or no placed components")

    def read(self, path, masters):
        section = None
        listing = False
        with open(path) as text:
            for line in text:
                words = line.split()
                if not words:
                    continue
                if words[0] == "END" and words[1:2] in (["COMPONENTS"], ["NETS"]):
                    section = None
                elif section == "components":
                    self.add_component(line, masters)
                elif section == "nets":
                    # The connections come before the first option of a net.
                    if words[0] == "-":
                        self.nets.append([])
                        listing = True
                        line = line.split(None, 2)[2] if len(words) > 2 else ""
                    if listing:
                        connections, option, _ = line.partition("+")
                        for inst, pin in self.PIN.findall(connections):
                            if inst in self.index:
                                self.nets[-1].append((self.index[inst], pin))
                        listing = not option and ";" not in connections
                    if "USE CLOCK" in line:
                        self.clock_nets.add(len(self.nets) - 1)
                elif words[0] == "UNITS":
                    self.dbu = int(words[3])
                elif words[0] == "DIEAREA":
                    numbers = [int(word) for word in re.findall(r"-?\d+", line)]
                    self.die = tuple(numbers[:4])
                elif words[0] == "COMPONENTS":
                    section = "components"
                elif words[0] == "NETS":
                    section = "nets"

    def add_component(self, line, masters):
        match = self.PLACED.match(line)
        if not match:
            return
        name, master, x, y, orient = match.groups()
        if master not in masters or masters[master]["size"] is None:
            fail(f"no LEF size for {master} ({name})")
        width, height = masters[master]["size"]
        if orient in ("E", "W", "FE", "FW"):
            width, height = height, width
        x0, y0 = int(x), int(y)
        self.index[name] = len(self.names)
        self.names.append(name.replace("\\", ""))
        self.masters.append(master)
        self.boxes.append((x0, y0, x0 + round(width * self.dbu), y0 + round(height * self.dbu)))


# -----------------------------------------------------------------------------
# Cells to units
# -----------------------------------------------------------------------------
def neutral_kind(name, kind):
    for label, pattern in NEUTRAL_CLASSES:
        if pattern.search(kind):
            return label
    for label, pattern in NEUTRAL_NAMES:
        if pattern.match(name):
            return label
    return None


def assign_units(design, masters):
    """Unit of every cell (-1 for none), the macros and the neutral cells by kind."""
    count = len(design.names)
    unit = np.full(count, -1, int)
    fixed = np.zeros(count, bool)
    macro = np.zeros(count, bool)
    neutral = collections.Counter({label: 0 for label, _ in NEUTRAL_NAMES})
    patterns = [re.compile(r"^" + pattern + r"\.") for _, pattern, _ in UNITS]

    for cell, (name, master) in enumerate(zip(design.names, design.masters)):
        kind = masters[master]["class"]
        if kind.startswith("BLOCK"):
            macro[cell] = fixed[cell] = True
            continue
        label = neutral_kind(name, kind)
        if label:
            neutral[label] += 1
            fixed[cell] = True
            continue
        for number, pattern in enumerate(patterns):
            if pattern.match(name):
                unit[cell] = number
                fixed[cell] = True
                break

    # An unnamed cell on clock nets alone is a tree buffer.
    on_signal = np.zeros(count, bool)
    on_clock = np.zeros(count, bool)
    for number, pins in enumerate(design.nets):
        target = on_clock if number in design.clock_nets else on_signal
        for cell, _ in pins:
            target[cell] = True
    tree = on_clock & ~on_signal & ~fixed
    neutral["clock tree"] += int(np.sum(tree))
    fixed |= tree

    neighbours = [[] for _ in range(count)]
    for pins in design.nets:
        voters = [cell for cell, pin in pins if pin not in SILENT_PINS]
        if len(voters) < 2 or len(voters) > LARGEST_NET:
            continue
        for cell in voters:
            if not fixed[cell]:
                neighbours[cell].extend(other for other in voters if other != cell)

    # A free cell takes the unit that most of its neighbours hold and keeps
    # its own on a tie. A cell that changes puts its free neighbours back on
    # the list, until the list is empty.
    pending = collections.deque(np.flatnonzero(~fixed))
    waiting = ~fixed
    changes = 0
    while pending:
        cell = pending.popleft()
        waiting[cell] = False
        votes = collections.Counter(unit[other] for other in neighbours[cell] if unit[other] >= 0)
        if not votes:
            continue
        most = max(votes.values())
        if votes.get(unit[cell], 0) == most:
            continue
        unit[cell] = min(number for number, votes_for in votes.items() if votes_for == most)
        changes += 1
        if changes > MOST_CHANGES * count:
            fail("the unit vote does not settle")
        for other in neighbours[cell]:
            if not fixed[other] and not waiting[other]:
                waiting[other] = True
                pending.append(other)

    unresolved = int(np.sum((unit < 0) & ~fixed))
    logic = count - int(np.sum(macro)) - sum(neutral.values())
    if unresolved > MOST_UNRESOLVED * logic:
        fail(f"{unresolved} of {logic} logic cells joined no unit")
    neutral["unresolved"] = unresolved

    report = [f"{'unit':20s} {'named':>7s} {'joined':>7s}"]
    for number, (label, _, _) in enumerate(UNITS):
        named = int(np.sum((unit == number) & fixed))
        joined = int(np.sum((unit == number) & ~fixed))
        report.append(f"{label:20s} {named:7d} {joined:7d}")
    for label, cells in neutral.items():
        report.append(f"{label:20s} {cells:7d}")
    report.append(f"{'macros':20s} {int(np.sum(macro)):7d}")
    report.append(f"changes until stable: {changes}")
    return unit, macro, neutral, report


# -----------------------------------------------------------------------------
# PNG
# -----------------------------------------------------------------------------
def quantize(pixels, most=256):
    """Palette of the most frequent colours and the index of every pixel."""
    flat = pixels.reshape(-1, 3)
    exact, exact_counts = np.unique(flat, axis=0, return_counts=True)
    if len(exact) <= most:
        palette = exact
    else:
        # Flat colours keep their own entry, the rest share 5-bit cells.
        coarse = (flat >> 3).astype(np.int32)
        keys = (coarse[:, 0] << 10) | (coarse[:, 1] << 5) | coarse[:, 2]
        values, counts = np.unique(keys, return_counts=True)
        chosen = values[np.argsort(counts)[::-1][:most]]
        cells = np.stack([(chosen >> 10) & 31, (chosen >> 5) & 31, chosen & 31], axis=1) * 8 + 4
        keep = exact[np.argsort(exact_counts)[::-1][:most // 4]]
        palette = np.vstack([keep, cells])[:most]
    palette = palette.astype(np.int32)

    index = np.empty(len(flat), np.uint8)
    for start in range(0, len(flat), 65536):
        part = flat[start:start + 65536].astype(np.int32)
        distance = ((part[:, None, :] - palette[None, :, :]) ** 2).sum(axis=2)
        index[start:start + 65536] = np.argmin(distance, axis=1)
    return palette.astype(np.uint8), index.reshape(pixels.shape[:2])


def write_png(path, pixels):
    height, width, _ = pixels.shape
    palette, index = quantize(pixels)
    raw = np.hstack([np.zeros((height, 1), np.uint8), index]).tobytes()

    def chunk(kind, data):
        return (struct.pack(">I", len(data)) + kind + data
                + struct.pack(">I", zlib.crc32(kind + data) & 0xFFFFFFFF))

    header = struct.pack(">IIBBBBB", width, height, 8, 3, 0, 0, 0)
    with open(path, "wb") as out:
        out.write(b"\x89PNG\r\n\x1a\n" + chunk(b"IHDR", header) + chunk(b"PLTE", palette.tobytes())
                  + chunk(b"IDAT", zlib.compress(raw, 9)) + chunk(b"IEND", b""))


# -----------------------------------------------------------------------------
# Drawing
# -----------------------------------------------------------------------------
class Picture:
    """RGB pixels with boxes and text; x grows east, y grows south."""

    def __init__(self, width, height):
        self.rgb = np.empty((height, width, 3))
        self.rgb[:] = colour(BACKGROUND)
        self.glyphs = db.TextGenerator.default_generator()

    def fill(self, box, paint, alpha=1.0):
        left, top, right, bottom = (round(value) for value in box)
        area = self.rgb[top:bottom, left:right]
        area[:] = area * (1 - alpha) + alpha * paint

    def outline(self, box, paint):
        left, top, right, bottom = (round(value) for value in box)
        self.fill((left, top, right, top + 1), paint)
        self.fill((left, bottom - 1, right, bottom), paint)
        self.fill((left, top, left + 1, bottom), paint)
        self.fill((right - 1, top, right, bottom), paint)

    def blend(self, left, top, share, paint):
        area = self.rgb[top:top + share.shape[0], left:left + share.shape[1]]
        share = share[:area.shape[0], :area.shape[1], None]
        area[:] = area * (1.0 - share) + share * paint

    @staticmethod
    def text_width(string, size):
        """Pixels taken by a string whose capitals are size pixels high."""
        return (len(string) * 0.6 - 0.1) / 0.7 * size

    def text(self, string, x, y, size, vertical=False):
        """Write a string with its lower left corner at pixel (x, y)."""
        scale = 16
        shapes = self.glyphs.text(string, 1.0 / scale, size / 0.7)
        if vertical:
            shapes.transform(db.Trans(db.Trans.R90))
        box = shapes.bbox()
        columns = -(-box.width() // scale) + 2
        rows = -(-box.height() // scale) + 2
        origin = db.Point(box.left - scale, box.bottom - scale)
        share = np.array(shapes.rasterize(origin, db.Vector(scale, scale), columns, rows), float)[::-1]
        share = np.clip(share / (scale * scale), 0.0, 1.0)
        self.blend(round(x) - 1, round(y) - rows + 1, share, colour(TEXT))

    def write(self, path):
        write_png(path, np.clip(np.round(self.rgb * 255), 0, 255).astype(np.uint8))


class Frame:
    """The die drawn into a picture at a given scale and place."""

    def __init__(self, picture, design, pixel, left, top):
        self.picture = picture
        self.die = design.die
        self.step = round(pixel * design.dbu)
        self.left = left
        self.top = top
        self.columns = -(-(self.die[2] - self.die[0]) // self.step)
        self.rows = -(-(self.die[3] - self.die[1]) // self.step)

    @staticmethod
    def size(design, pixel):
        step = round(pixel * design.dbu)
        die = design.die
        return -(-(die[2] - die[0]) // step), -(-(die[3] - die[1]) // step)

    def pixels(self, box):
        """A box of the die in DBU as (left, top, right, bottom) pixels."""
        return (self.left + (box[0] - self.die[0]) / self.step,
                self.top + self.rows - (box[3] - self.die[1]) / self.step,
                self.left + (box[2] - self.die[0]) / self.step,
                self.top + self.rows - (box[1] - self.die[1]) / self.step)

    def coverage(self, region):
        """Covered share of every pixel of the die, north row first."""
        data = region.rasterize(db.Point(self.die[0], self.die[1]), db.Vector(self.step, self.step),
                                self.columns, self.rows)
        return np.clip(np.array(data, float)[::-1] / (self.step * self.step), 0.0, 1.0)

    def blend(self, share, paint):
        self.picture.blend(self.left, self.top, share, paint)

    def die_edge(self):
        self.picture.outline(self.pixels(self.die), colour(DIE_EDGE))


def macros(design, masters):
    """(name, box, bank number or None) of every macro."""
    found = []
    for name, master, box in zip(design.names, design.masters, design.boxes):
        if masters[master]["class"].startswith("BLOCK"):
            bank = BANK_NAME.match(name)
            found.append((name, box, int(bank.group(1)) if bank else None))
    banks = sorted(bank for _, _, bank in found if bank is not None)
    tables = [name for name, _, _ in found if TABLE_NAME.match(name)]
    if len(banks) not in BANK_COUNTS or banks != list(range(len(banks))) or len(tables) != 1:
        fail(f"expected grid banks 0 to 3 or 0 to 7 and one BLER table, "
             f"found banks {banks} and {len(tables)} tables")
    return found


def draw_macros(frame, found, labels=True, filled=True):
    picture = frame.picture
    for name, box, bank in found:
        left, top, right, bottom = frame.pixels(box)
        if filled:
            picture.fill((left, top, right, bottom), colour(MACRO_FILL))
        picture.outline((left, top, right, bottom), colour(MACRO_EDGE))
        if not labels:
            continue
        middle_x = (left + right) / 2
        middle_y = (top + bottom) / 2
        if bank is not None:
            digit = str(bank)
            picture.text("bank", middle_x - picture.text_width("bank", TEXT_SIZE) / 2, middle_y - 4,
                         TEXT_SIZE)
            picture.text(digit, middle_x - picture.text_width(digit, 16) / 2, middle_y + 20, 16)
        else:
            label = "BLER table"
            picture.text(label, middle_x - TEXT_SIZE / 2 + 1,
                         middle_y + picture.text_width(label, TEXT_SIZE) / 2, TEXT_SIZE, vertical=True)


def draw_channels(frame, found):
    """Letters of the bank channels, between the two bank rows."""
    picture = frame.picture
    lowest = min(box[1] for _, box, bank in found if bank is not None)
    columns = sorted(box for _, box, bank in found if bank is not None and box[1] == lowest)
    for letter, west, east in (("A", columns[0], columns[1]), ("B", columns[2], columns[3])):
        left = frame.pixels(west)[2]
        right = frame.pixels(east)[0]
        middle_y = frame.pixels(west)[1]
        x = (left + right) / 2
        picture.fill((x - 6, middle_y - 7, x + 7, middle_y + 7), colour(BACKGROUND))
        picture.outline((x - 6, middle_y - 7, x + 7, middle_y + 7), colour(MACRO_EDGE))
        picture.text(letter, x - picture.text_width(letter, TEXT_SIZE) / 2, middle_y + 4, TEXT_SIZE)


class Legend:
    """Swatches with names, one under the other."""

    def __init__(self, picture, left, top):
        self.picture = picture
        self.x = left
        self.y = top

    def entry(self, paint, lines, edge=None):
        swatch = (self.x, self.y, self.x + 12, self.y + 12)
        self.picture.fill(swatch, paint)
        if edge is not None:
            self.picture.outline(swatch, edge)
        for number, line in enumerate(lines):
            self.picture.text(line, self.x + 18, self.y + 11 + number * (TEXT_SIZE + 5), TEXT_SIZE)
        self.y += LEGEND_STEP + (len(lines) - 1) * (TEXT_SIZE + 5)


def wrap(words, width):
    lines = [""]
    for word in words:
        if lines[-1] and len(lines[-1]) + len(word) + 1 > width:
            lines.append("")
        lines[-1] += (" " if lines[-1] else "") + word
    return lines


# -----------------------------------------------------------------------------
# Pictures
# -----------------------------------------------------------------------------
def units_picture(args, design, masters):
    unit, macro, neutral, report = assign_units(design, masters)
    found = macros(design, masters)

    columns, rows = Frame.size(design, args.pixel)
    picture = Picture(MARGIN + columns + MARGIN + 168, MARGIN + rows + MARGIN)
    frame = Frame(picture, design, args.pixel, MARGIN, MARGIN)

    regions = [db.Region() for _ in range(len(UNITS) + 1)]
    for cell, box in enumerate(design.boxes):
        if not macro[cell]:
            regions[unit[cell]].insert(db.Box(*box))
    for region, (_, _, paint) in zip(regions, UNITS):
        frame.blend(frame.coverage(region), colour(paint))
    frame.blend(frame.coverage(regions[-1]), colour(NEUTRAL))

    draw_macros(frame, found)
    draw_channels(frame, found)
    frame.die_edge()

    legend = Legend(picture, 2 * MARGIN + columns + 4, MARGIN + 2)
    for label, _, paint in UNITS:
        legend.entry(colour(paint), [label])
    legend.entry(colour(MACRO_FILL), ["SRAM macro"], edge=colour(MACRO_EDGE))
    kinds = [label for label, cells in neutral.items() if cells > 0]
    names = ", ".join(kinds[:-1]) + " and " + kinds[-1] if len(kinds) > 1 else "".join(kinds)
    legend.entry(colour(NEUTRAL), wrap((names + " cells").split(), 17))
    picture.write(args.out)

    text = "\n".join(report) + "\n"
    if args.report:
        with open(args.report, "w") as out:
            out.write(text)
    print(text, end="")


def routed_picture(args, design, masters):
    options = db.LoadLayoutOptions()
    config = options.lefdef_config
    config.lef_files = args.tech_lef + args.lef
    config.read_lef_with_def = False
    config.produce_routing = True
    for setting in ("special_routing", "via_geometry", "cell_outlines", "obstructions", "blockages",
                    "placement_blockages", "regions", "pins", "lef_pins", "labels"):
        setattr(config, "produce_" + setting, False)
    layout = db.Layout()
    layout.read(args.def_file, options)
    top = layout.top_cell()

    wires = {}
    for index in layout.layer_indexes():
        name = layout.get_info(index).name
        if name in dict(WIRE_LAYERS) and not top.shapes(index).is_empty():
            wires.setdefault(name, db.Region()).insert(top.shapes(index))
    layers = [(name, paint) for name, paint in WIRE_LAYERS if name in wires]
    if not layers:
        fail(f"{args.def_file} holds no signal wires")
    found = macros(design, masters)

    # one panel for each layer, three to a row
    columns, rows = Frame.size(design, args.pixel)
    title = TEXT_SIZE + 6
    gap = 10
    across = 3
    down = -(-len(layers) // across)
    picture = Picture(2 * MARGIN + across * columns + (across - 1) * gap,
                      2 * MARGIN + down * (title + rows) + (down - 1) * gap)
    for number, (name, paint) in enumerate(layers):
        left = MARGIN + (number % across) * (columns + gap)
        top = MARGIN + (number // across) * (title + rows + gap)
        frame = Frame(picture, design, args.pixel, left, top + title)
        share = np.clip(frame.coverage(wires[name]) / FULL_TRACKS, 0.0, 1.0)
        frame.blend(share, colour(paint))
        draw_macros(frame, found, labels=False, filled=False)
        frame.die_edge()
        picture.text(name, left + 1, top + TEXT_SIZE + 1, TEXT_SIZE)
        used = 100 * wires[name].area() / ((design.die[2] - design.die[0]) * (design.die[3] - design.die[1]))
        print(f"{name}: wires cover {used:.1f}% of the die")
    picture.write(args.out)


def scale_colour(value):
    if value > DENSITY_LIMIT:
        return colour(DENSITY_OVER)
    for (low, low_paint), (high, high_paint) in zip(DENSITY_SCALE, DENSITY_SCALE[1:]):
        if value <= high:
            part = max(value - low, 0.0) / (high - low)
            return colour(low_paint) * (1 - part) + colour(high_paint) * part
    return colour(DENSITY_SCALE[-1][1])


def density_picture(args, design, masters):
    bins = []
    with open(args.density) as table:
        for row in csv.DictReader(table):
            bins.append((float(row["x_um"]), float(row["y_um"]), float(row["density"])))
    if not bins:
        fail(f"{args.density} holds no bins")
    found = macros(design, masters)

    columns, rows = Frame.size(design, args.pixel)
    picture = Picture(MARGIN + columns + MARGIN + 60, MARGIN + rows + MARGIN)
    frame = Frame(picture, design, args.pixel, MARGIN, MARGIN)
    size = round(args.bin * design.dbu)
    over = 0
    for x, y, density in bins:
        x0 = round(x * design.dbu)
        y0 = round(y * design.dbu)
        box = (x0, y0, min(x0 + size, design.die[2]), min(y0 + size, design.die[3]))
        picture.fill(frame.pixels(box), scale_colour(density))
        over += density > DENSITY_LIMIT
    draw_macros(frame, found)
    frame.die_edge()

    # colour scale
    x = 2 * MARGIN + columns + 6
    top = MARGIN + 20
    bottom = MARGIN + rows - 4
    picture.text("density", x - 2, MARGIN + 10, TEXT_SIZE)
    for row in range(top, bottom):
        value = DENSITY_TOP * (bottom - 1 - row) / (bottom - 1 - top)
        picture.fill((x, row, x + 14, row + 1), scale_colour(value))
    picture.outline((x, top, x + 14, bottom), colour(MACRO_EDGE))
    for tenth in range(round(DENSITY_TOP * 10) + 1):
        row = bottom - 1 - (bottom - 1 - top) * tenth / (DENSITY_TOP * 10)
        picture.fill((x + 14, round(row), x + 18, round(row) + 1), colour(TEXT))
        if tenth % 2 == 0:
            picture.text(f"{tenth / 10:.1f}" if tenth else "0", x + 21, row + TEXT_SIZE / 2, TEXT_SIZE)
    picture.write(args.out)

    worst = max(bins, key=lambda item: item[2])
    print(f"densest bin {100 * worst[2]:.1f}% at x {worst[0]:.1f} y {worst[1]:.1f} um, "
          f"{over} of {len(bins)} bins over {100 * DENSITY_LIMIT:.0f}%")


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    pictures = parser.add_subparsers(dest="picture", required=True)
    units = pictures.add_parser("units", help="standard cells coloured by unit")
    routed = pictures.add_parser("routed", help="signal wires, one panel for each layer")
    density = pictures.add_parser("density", help="placement density of square bins")
    for sub, pixel in ((units, 0.45), (routed, 1.0), (density, 0.45)):
        sub.add_argument("--def", dest="def_file", required=True)
        sub.add_argument("--lef", action="append", required=True)
        sub.add_argument("--out", required=True)
        sub.add_argument("--pixel", type=float, default=pixel, help="um for each pixel")
    units.add_argument("--report")
    routed.add_argument("--tech-lef", action="append", required=True)
    density.add_argument("--density", required=True, help="CSV of x_um, y_um and density")
    density.add_argument("--bin", type=float, default=10.0, help="bin size in um")
    args = parser.parse_args()

    masters = read_lef(args.lef)
    design = Design(args.def_file, masters)
    draw = {"units": units_picture, "routed": routed_picture, "density": density_picture}
    draw[args.picture](args, design, masters)


if __name__ == "__main__":
    main()
