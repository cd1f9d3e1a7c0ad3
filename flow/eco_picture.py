#!/usr/bin/env python3
# =============================================================================
# eco_picture.py    Picture of the ECO's wired spares and nets
# =============================================================================
"""Draw the nets and spare cells of a metal-only ECO on its routed layout as PNG."""

import argparse
import math
import string
import sys

import klayout.db as db
import numpy as np

from doc_pictures import (BACKGROUND, DIE_EDGE, MACRO_EDGE, MARGIN, NEUTRAL, TEXT_SIZE, WIRE_LAYERS, Design,
                          Picture, colour, macros, read_lef, wrap)
from eco_wiring import read_def, read_list, read_tech

# -----------------------------------------------------------------------------
# Colours and sizes
# -----------------------------------------------------------------------------
LAYER_COLOURS = dict(WIRE_LAYERS, M8="#a6761d", M9="#e7298a")
MACRO_GREY    = "#b9bcc2"
CELL_SHADE    = 0.25
MARKER        = "#000000"
VIA_FILL      = "#ffffff"
VIA_EDGE      = "#202020"

WIDTH        = 1600
PIXEL        = 0.19
TITLE_HEIGHT = 24
GAP          = 14
CAPTION      = TEXT_SIZE + 7

# Spares closer than this share a detail window, which shows them, the
# wiring near them and a margin.
GROUP_DISTANCE = 20.0
NEAR           = 8.0
PANEL_MARGIN   = 1.5

# least sizes in pixels: wire, via, marker (main view, detail window)
LEAST = {"main": (3, 4, 12), "detail": (4, 6, 18)}


def fail(message):
    sys.exit("eco_picture.py: " + message)


# -----------------------------------------------------------------------------
# Inputs
# -----------------------------------------------------------------------------
def read_spares(path):
    """(name, master) of every spare that the change wired."""
    spares = []
    with open(path) as text:
        for number, line in enumerate(text, 1):
            words = line.split("#")[0].split()
            if not words:
                continue
            if len(words) < 5:
                fail(f"{path} line {number}: expected name, master, x, y and distance")
            try:
                float(words[2]), float(words[3])
            except ValueError:
                fail(f"{path} line {number}: {words[2]} {words[3]} is no position")
            spares.append((words[0], words[1]))
    if not spares:
        fail(f"{path} lists no spares")
    return spares


def find_spares(design, spares):
    index = {name: number for number, name in enumerate(design.names)}
    found = []
    for name, master in spares:
        if name not in index:
            fail(f"spare {name} of the list is not in the DEF")
        cell = index[name]
        if design.masters[cell] != master:
            fail(f"spare {name} is {design.masters[cell]} in the DEF, not {master}")
        found.append((name, master, design.boxes[cell]))
    return found


def find_nets(nets, names):
    """Wired nets of the list, and those left with one pin and no wiring."""
    # A net whose loads all moved to new nets keeps its driver alone, and the
    # router removes its wiring. It is named in the legend, not drawn.
    wired = []
    bare = []
    for name in names:
        net = nets.get(name)
        if net is None:
            fail(f"net {name} of the list is not in the DEF")
        if net.shapes:
            wired.append(net)
        elif len(net.pins) <= 1:
            bare.append(net)
        else:
            fail(f"net {name} of the list has {len(net.pins)} pins and no wiring in the DEF")
    return wired, bare


def group_spares(found, dbu):
    """Spares in groups, each spare joining any group within GROUP_DISTANCE."""
    groups = []
    reach = GROUP_DISTANCE * dbu
    for number, (_, _, box) in enumerate(found):
        centre = ((box[0] + box[2]) / 2, (box[1] + box[3]) / 2)
        near = [group for group in groups
                if any(math.dist(centre, member[1]) <= reach for member in group)]
        merged = [(number, centre)]
        for group in near:
            merged.extend(group)
            groups.remove(group)
        groups.append(merged)
    groups = [sorted(group) for group in groups]
    return sorted(groups)


# -----------------------------------------------------------------------------
# Views
# -----------------------------------------------------------------------------
class View:
    """A window of the layout in DBU drawn into a rectangle of the picture."""

    def __init__(self, picture, window, left, top, step, kind):
        self.picture = picture
        self.step = step
        self.left = left
        self.top = top
        self.columns = -(-(window[2] - window[0]) // step)
        self.rows = -(-(window[3] - window[1]) // step)
        self.window = (window[0], window[1], window[0] + self.columns * step, window[1] + self.rows * step)
        self.wire, self.via, self.marker = LEAST[kind]

    def x(self, value):
        return self.left + (value - self.window[0]) / self.step

    def y(self, value):
        return self.top + self.rows - (value - self.window[1]) / self.step

    def pixels(self, box):
        return (self.x(box[0]), self.y(box[3]), self.x(box[2]), self.y(box[1]))

    def inside(self, box):
        return (box[0] >= self.left and box[1] >= self.top and box[2] <= self.left + self.columns
                and box[3] <= self.top + self.rows)

    def fill(self, box, paint, alpha=1.0):
        left = max(round(box[0]), self.left)
        top = max(round(box[1]), self.top)
        right = min(round(box[2]), self.left + self.columns)
        bottom = min(round(box[3]), self.top + self.rows)
        if right > left and bottom > top:
            self.picture.fill((left, top, right, bottom), paint, alpha)

    def outline(self, box, paint, thickness=1):
        left, top, right, bottom = box
        self.fill((left, top, right, top + thickness), paint)
        self.fill((left, bottom - thickness, right, bottom), paint)
        self.fill((left, top, left + thickness, bottom), paint)
        self.fill((right - thickness, top, right, bottom), paint)

    def square(self, x, y, size):
        return (x - size / 2, y - size / 2, x + size / 2, y + size / 2)

    def line(self, start, end, paint):
        count = int(max(abs(end[0] - start[0]), abs(end[1] - start[1]))) + 1
        for x, y in zip(np.linspace(start[0], end[0], count), np.linspace(start[1], end[1], count)):
            self.fill((x, y, x + 1, y + 1), paint)

    def shade(self, region, paint, alpha):
        """Blend paint over the covered share of every pixel."""
        clipped = region & db.Region(db.Box(*self.window))
        data = clipped.rasterize(db.Point(self.window[0], self.window[1]), db.Vector(self.step, self.step),
                                 self.columns, self.rows)
        share = np.clip(np.array(data, float)[::-1] / (self.step * self.step), 0.0, 1.0) * alpha
        self.picture.blend(self.left, self.top, share, paint)

    def frame(self):
        self.picture.outline((self.left - 1, self.top - 1, self.left + self.columns + 1,
                              self.top + self.rows + 1), colour(DIE_EDGE))


# -----------------------------------------------------------------------------
# Drawing
# -----------------------------------------------------------------------------
def draw_layout(view, design, cells, found_macros, labels):
    view.shade(cells, colour(NEUTRAL), CELL_SHADE)
    for _, box, bank in found_macros:
        pixels = view.pixels(box)
        view.fill(pixels, colour(MACRO_GREY))
        view.outline(pixels, colour(MACRO_EDGE))
        if labels:
            label = f"bank {bank}" if bank is not None else "BLER table"
            width = view.picture.text_width(label, TEXT_SIZE)
            middle_x = (pixels[0] + pixels[2]) / 2
            middle_y = (pixels[1] + pixels[3]) / 2
            if width < pixels[2] - pixels[0] - 4:
                view.picture.text(label, middle_x - width / 2, middle_y + TEXT_SIZE / 2, TEXT_SIZE)
            else:
                view.picture.text(label, middle_x - TEXT_SIZE / 2 + 1, middle_y + width / 2, TEXT_SIZE,
                                  vertical=True)
    view.outline(view.pixels(design.die), colour(DIE_EDGE))


def draw_wiring(view, nets, layers):
    """Wires and patches layer by layer from the bottom, then the vias on top."""
    half = view.wire / 2
    for layer in layers:
        paint = colour(LAYER_COLOURS[layer])
        for net in nets:
            for shape in net.shapes.get(layer, ()):
                if shape[0] == "wire":
                    x0, y0, x1, y1 = view.x(shape[1]), view.y(shape[2]), view.x(shape[4]), view.y(shape[5])
                    if x0 == x1 or y0 == y1:
                        view.fill((min(x0, x1) - half, min(y0, y1) - half, max(x0, x1) + half,
                                   max(y0, y1) + half), paint)
                    else:
                        view.line((x0, y0), (x1, y1), paint)
                elif shape[0] == "rect":
                    left, top, right, bottom = view.pixels(shape[1:5])
                    wide = max(0.0, view.wire - 1 - (right - left)) / 2
                    tall = max(0.0, view.wire - 1 - (bottom - top)) / 2
                    view.fill((left - wide, top - tall, right + wide, bottom + tall), paint)
                elif shape[0] == "point":
                    view.fill(view.square(view.x(shape[1]), view.y(shape[2]), view.wire), paint)
    for net in nets:
        for layer, shapes in net.shapes.items():
            for shape in shapes:
                if shape[0] == "via":
                    box = view.square(view.x(shape[2]), view.y(shape[3]), view.via)
                    view.fill(box, colour(VIA_FILL))
                    view.outline(box, colour(VIA_EDGE))


def number_box(picture, x, y, number):
    """A white box with the spare's number, its top left corner at (x, y)."""
    text = str(number)
    width = picture.text_width(text, TEXT_SIZE) + 7
    box = (x, y, x + width, y + TEXT_SIZE + 6)
    picture.fill(box, colour(BACKGROUND))
    picture.outline(box, colour(MARKER))
    picture.text(text, x + 4, y + TEXT_SIZE + 3, TEXT_SIZE)
    return box


def overlaps(box, others):
    return any(box[0] < other[2] and other[0] < box[2] and box[1] < other[3] and other[1] < box[3]
               for other in others)


def draw_spares(view, marked):
    """Rings round the wired spares and numbered labels clear of each other."""
    rings = []
    for _, box in marked:
        left, top, right, bottom = view.pixels(box)
        middle_x, middle_y = (left + right) / 2, (top + bottom) / 2
        size = max(view.marker, right - left + 4, bottom - top + 4)
        rings.append(view.square(middle_x, middle_y, size))

    # A label tries eight directions at growing distance and takes the first
    # place that is free and inside the view.
    placed = []
    for (number, _), ring in zip(marked, rings):
        width = view.picture.text_width(str(number), TEXT_SIZE) + 7
        height = TEXT_SIZE + 6
        middle_x, middle_y = (ring[0] + ring[2]) / 2, (ring[1] + ring[3]) / 2
        choice = None
        for distance in range(6, 120, 8):
            reach = (ring[2] - ring[0]) / 2 + distance
            for angle in range(45, 405, 45):
                x = middle_x + reach * math.cos(math.radians(angle)) - width / 2
                y = middle_y - reach * math.sin(math.radians(angle)) - height / 2
                box = (x, y, x + width, y + height)
                if view.inside(box) and not overlaps(box, placed + rings):
                    choice = box
                    break
            if choice:
                break
        if choice is None:
            choice = (ring[2] + 2, ring[1] - height, ring[2] + 2 + width, ring[1])
        placed.append(choice)

    for ring, box in zip(rings, placed):
        view.line(((ring[0] + ring[2]) / 2, (ring[1] + ring[3]) / 2),
                  ((box[0] + box[2]) / 2, (box[1] + box[3]) / 2), colour(MARKER))
    for ring in rings:
        view.outline(ring, colour(BACKGROUND), 4)
        view.outline((ring[0] + 1, ring[1] + 1, ring[2] - 1, ring[3] - 1), colour(MARKER), 2)
    for (number, _), box in zip(marked, placed):
        number_box(view.picture, round(box[0]), round(box[1]), number)


def shape_points(shape):
    if shape[0] == "wire":
        return [shape[1:3], shape[4:6]]
    if shape[0] == "via":
        return [shape[2:4]]
    return [shape[1:3]]


def detail_window(found, group, wired, aspect, die, dbu):
    """Window round a group of spares and the wiring near them, in the panel's shape."""
    boxes = [found[number][2] for number, _ in group]
    reach = NEAR * dbu
    points = [corner for box in boxes for corner in ((box[0], box[1]), (box[2], box[3]))]
    for net in wired:
        for shapes in net.shapes.values():
            for shape in shapes:
                points.extend(end for end in shape_points(shape)
                              if any(math.dist(end, centre) <= reach for _, centre in group))
    margin = PANEL_MARGIN * dbu
    left = min(x for x, _ in points) - margin
    bottom = min(y for _, y in points) - margin
    right = max(x for x, _ in points) + margin
    top = max(y for _, y in points) + margin
    width, height = right - left, top - bottom
    if width / height < aspect:
        grow = (height * aspect - width) / 2
        left, right = left - grow, right + grow
    else:
        grow = (width / aspect - height) / 2
        bottom, top = bottom - grow, top + grow

    # kept on the die where it fits
    shift_x = max(die[0] - left, 0) + min(die[2] - right, 0)
    shift_y = max(die[1] - bottom, 0) + min(die[3] - top, 0)
    return tuple(round(value) for value in (left + shift_x, bottom + shift_y, right + shift_x, top + shift_y))


class Column:
    """One column of the legend: a heading, then rows of 17 pixels."""

    def __init__(self, picture, left, top, heading):
        self.picture = picture
        self.x = left
        self.y = top + 20
        self.right = left + picture.text_width(heading, TEXT_SIZE)
        picture.text(heading, left, top + TEXT_SIZE + 2, TEXT_SIZE)

    def row(self, text, indent=18):
        self.picture.text(text, self.x + indent, self.y + 11, TEXT_SIZE)
        self.right = max(self.right, self.x + indent + self.picture.text_width(text, TEXT_SIZE))
        self.y += 17

    def swatch(self, paint, text, edge=None):
        box = (self.x, self.y, self.x + 12, self.y + 12)
        self.picture.fill(box, paint)
        if edge is not None:
            self.picture.outline(box, edge)
        self.row(text)


def draw_legend(picture, top, layers, found, wired, bare):
    """Legend under the die; returns its lowest pixel row."""
    wiring = Column(picture, MARGIN, top, "Wiring of the changed nets")
    for layer in layers:
        wiring.swatch(colour(LAYER_COLOURS[layer]), layer)
    box = (wiring.x + 3, wiring.y + 3, wiring.x + 10, wiring.y + 10)
    picture.fill(box, colour(VIA_FILL))
    picture.outline(box, colour(VIA_EDGE))
    wiring.row("via")

    layout = Column(picture, wiring.right + 40, top, "Layout")
    layout.swatch(colour(MACRO_GREY), "SRAM macro", edge=colour(MACRO_EDGE))
    layout.swatch(colour(NEUTRAL) * CELL_SHADE + colour(BACKGROUND) * (1 - CELL_SHADE), "standard cells",
                  edge=colour(NEUTRAL))
    ring = (layout.x, layout.y, layout.x + 12, layout.y + 12)
    picture.outline(ring, colour(MARKER))
    picture.outline((ring[0] + 1, ring[1] + 1, ring[2] - 1, ring[3] - 1), colour(MARKER))
    layout.row("spare wired by the change")
    picture.outline((layout.x, layout.y, layout.x + 12, layout.y + 12), colour(DIE_EDGE))
    layout.row("detail window")
    layout.y += 6
    layout.row(f"{len(wired) + len(bare)} nets of the change, {len(wired)} of them wired.", indent=0)
    if bare:
        layout.row("No wiring, only the driver left:", indent=0)
        for line in wrap([net.name for net in bare], 40):
            layout.row(line, indent=0)

    spares = Column(picture, layout.right + 40, top, "Spares wired by the change")
    half = -(-len(found) // 2)
    first = spares.y
    for number, (name, master, _) in enumerate(found, 1):
        if number == half + 1:
            spares.x = spares.right + 30
            spares.y = first
        number_box(picture, spares.x, spares.y, number)
        spares.row(f"{name}  {master}", indent=26)
    if spares.right > picture.rgb.shape[1] - MARGIN:
        fail("the list of spares is too wide for the picture")
    return max(wiring.y, layout.y, first + half * 17)


# -----------------------------------------------------------------------------
# Picture
# -----------------------------------------------------------------------------
def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--lef", action="append", required=True)
    parser.add_argument("--tech-lef", required=True)
    parser.add_argument("--spares", required=True, help="spares that the change wired")
    parser.add_argument("--nets", required=True, help="nets that the change touched, one a line")
    parser.add_argument("--title", required=True)
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    masters = read_lef(args.lef)
    spares = read_spares(args.spares)
    names = read_list(args.nets)
    design = Design(args.def_file, masters)
    found = find_spares(design, spares)
    kinds, cuts = read_tech(args.tech_lef)
    nets, _, _ = read_def(args.def_file, kinds, cuts, only=set(names))
    wired, bare = find_nets(nets, names)
    layers = [layer for layer, _ in LAYER_COLOURS.items() if any(layer in net.shapes for net in wired)]
    dbu = design.dbu

    found_macros = macros(design, masters)
    cells = db.Region()
    for master, box in zip(design.masters, design.boxes):
        if not masters[master]["class"].startswith("BLOCK"):
            cells.insert(db.Box(*box))

    # die on the left, one detail window for each group of spares on the right
    step = round(PIXEL * dbu)
    columns = -(-(design.die[2] - design.die[0]) // step)
    rows = -(-(design.die[3] - design.die[1]) // step)
    picture = Picture(WIDTH, MARGIN + TITLE_HEIGHT + rows + GAP + 600)
    picture.text(args.title, MARGIN, MARGIN + 12, 12)

    top = MARGIN + TITLE_HEIGHT
    main_view = View(picture, design.die, MARGIN, top, step, "main")
    draw_layout(main_view, design, cells, found_macros, labels=True)

    groups = group_spares(found, dbu)
    panel_left = MARGIN + columns + GAP
    panel_width = WIDTH - MARGIN - panel_left
    panel_height = (rows - (len(groups) - 1) * GAP) // len(groups) - CAPTION
    if panel_height < 80:
        fail(f"{len(groups)} groups of spares leave no room for their detail windows")
    details = []
    for number, group in enumerate(groups):
        window = detail_window(found, group, wired, panel_width / panel_height, design.die, dbu)
        panel_step = max(-(-(window[2] - window[0]) // panel_width),
                         -(-(window[3] - window[1]) // panel_height), 1)
        panel_top = top + number * (panel_height + CAPTION + GAP) + CAPTION
        view = View(picture, window, panel_left, panel_top, panel_step, "detail")
        draw_layout(view, design, cells, found_macros, labels=False)
        details.append((string.ascii_uppercase[number], view, group))

    # window outlines on the die, then wiring and spares everywhere
    for letter, view, _ in details:
        box = main_view.pixels(view.window)
        main_view.outline(box, colour(DIE_EDGE))
        picture.text(letter, box[0] + 2, box[1] - 3, TEXT_SIZE)
    for view in [main_view] + [view for _, view, _ in details]:
        draw_wiring(view, wired, layers)
    draw_spares(main_view, [(number, box) for number, (_, _, box) in enumerate(found, 1)])
    for letter, view, group in details:
        draw_spares(view, [(number + 1, found[number][2]) for number, _ in group])
        view.frame()
        x0, y0 = (view.window[0] / dbu, view.window[1] / dbu)
        x1, y1 = (view.window[2] / dbu, view.window[3] / dbu)
        picture.text(f"{letter}   x {x0:.1f} to {x1:.1f} um, y {y0:.1f} to {y1:.1f} um",
                     view.left, view.top - 6, TEXT_SIZE)

    bottom = draw_legend(picture, top + rows + GAP, layers, found, wired, bare)
    footer = "Generated by flow/eco_picture.py (make eco-picture)"
    picture.text(footer, WIDTH - MARGIN - picture.text_width(footer, TEXT_SIZE), bottom + 11, TEXT_SIZE)
    picture.rgb = picture.rgb[:bottom + 17 + MARGIN]
    picture.write(args.out)

    print(f"{len(wired)} nets drawn on {' '.join(layers)}, {len(bare)} left with one pin and no wiring"
          + (": " + " ".join(net.name for net in bare) if bare else ""))
    for number, (name, master, box) in enumerate(found, 1):
        print(f"{number}  {name:24s} {master:22s} x {box[0] / dbu:8.3f} y {box[1] / dbu:8.3f} um")
    for letter, view, group in details:
        print(f"window {letter}: spares {' '.join(str(number + 1) for number, _ in group)}, "
              f"{view.step / dbu:.3f} um a pixel")


if __name__ == "__main__":
    main()
