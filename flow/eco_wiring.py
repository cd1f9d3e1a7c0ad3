#!/usr/bin/env python3
# =============================================================================
# eco_wiring.py    Wiring changes of an ECO, net by net
# =============================================================================
"""Compare the wiring of two routed DEFs net by net and layer by layer."""

import argparse
import math
import sys

ROUTING_LAYERS = [f"M{number}" for number in range(1, 10)]
VIA_LAYERS     = [f"V{number}" for number in range(1, 9)]
ORIENTATIONS   = {"N", "S", "E", "W", "FN", "FS", "FE", "FW"}
WIRING         = {"ROUTED", "FIXED", "COVER", "NOSHIELD"}

# net options and how many words follow each
NET_OPTIONS = {"USE": 1, "SOURCE": 1, "WEIGHT": 1, "NONDEFAULTRULE": 1, "PATTERN": 1, "ESTCAP": 1,
               "ORIGINAL": 1, "VOLTAGE": 1, "FREQUENCY": 1, "FIXEDBUMP": 0}

# A plus inside special wiring starts one of these, not a new net option.
STATEMENT_OPTIONS = {"SHAPE", "STYLE", "MASK"}

BLOCKS = {"LAYER", "VIA", "VIARULE", "SITE", "MACRO", "PROPERTYDEFINITIONS", "UNITS", "NONDEFAULTRULE",
          "SPACING"}


class DefError(Exception):
    pass


def fail(message):
    sys.exit("eco_wiring.py: " + message)


def plain(name):
    return name.replace("\\", "")


# -----------------------------------------------------------------------------
# Technology
# -----------------------------------------------------------------------------
def read_tech(path):
    """Type of every layer and the cut layer of every fixed via."""
    kinds = {}
    via_layers = {}
    block = name = None
    with open(path) as lef:
        for line in lef:
            words = line.split("#")[0].split()
            if not words:
                continue
            if block is None:
                if words[0] in BLOCKS:
                    block = words[0]
                    name = words[1] if len(words) > 1 else words[0]
                    if block == "VIA":
                        via_layers[name] = []
                continue
            if words[0] == "END" and words[1:2] == [name]:
                block = name = None
            elif block == "LAYER" and words[0] == "TYPE" and name not in kinds:
                kinds[name] = words[1]
            elif block == "VIA" and words[0] == "LAYER":
                via_layers[name].append(words[1])
    if not any(kind == "CUT" for kind in kinds.values()):
        fail(f"{path} defines no cut layers")
    cuts = {}
    for via, layers in via_layers.items():
        try:
            cuts[via] = cut_of(via, layers, kinds)
        except DefError as error:
            fail(f"{path}: {error}")
    return kinds, cuts


def cut_of(via, layers, kinds):
    found = sorted({layer for layer in layers if kinds.get(layer) == "CUT"})
    if len(found) != 1:
        raise DefError(f"via {via} has cut layers {found or 'none'}")
    return found[0]


# -----------------------------------------------------------------------------
# DEF
# -----------------------------------------------------------------------------
class Net:
    """Connections, options and wiring of one net."""

    def __init__(self, name, pins, options, shapes, length, vias):
        self.name = name
        self.pins = pins
        self.options = options
        self.shapes = shapes
        self.length = length
        self.vias = vias

    def same_wiring(self, other, layer):
        return self.shapes.get(layer, ()) == other.shapes.get(layer, ())


class Reader:
    """Walks the words of one net and collects its shapes by layer."""

    def __init__(self, words, special, cuts):
        self.words = words
        self.special = special
        self.cuts = cuts
        self.index = 0
        self.shapes = {}
        self.length = {}
        self.vias = {}

    def error(self, text):
        return DefError(f"net {self.words[1]}: {text} at word {self.index} ({self.word()})")

    def word(self, ahead=0):
        if self.index + ahead >= len(self.words):
            raise DefError(f"net {self.words[1]}: statement ends early")
        return self.words[self.index + ahead]

    def number(self, text, previous=None):
        if text == "*":
            if previous is None:
                raise self.error("a repeated coordinate with no point before it")
            return previous
        try:
            return int(text)
        except ValueError:
            raise self.error(f"{text} is not a coordinate") from None

    def add(self, layer, shape):
        self.shapes.setdefault(layer, []).append(shape)

    def point(self, last):
        """A point in parentheses, with its stars taken from the last point."""
        close = self.index + 1
        while self.word(close - self.index) != ")":
            close += 1
        values = self.words[self.index + 1:close]
        if len(values) not in (2, 3):
            raise self.error("a point of neither two nor three values")
        x = self.number(values[0], last[0] if last else None)
        y = self.number(values[1], last[1] if last else None)
        extension = self.number(values[2]) if len(values) == 3 else -1
        self.index = close + 1
        return (x, y, extension)

    def read(self):
        words = self.words
        name = plain(words[1])
        self.index = 2
        pins = []
        while self.word() == "(":
            close = words.index(")", self.index)
            pins.append(" ".join(plain(word) for word in words[self.index + 1:close]))
            self.index = close + 1
        options = []
        while self.word() != ";":
            if self.word() != "+":
                raise self.error("expected an option")
            key = self.word(1)
            if key in WIRING:
                self.index += 2
                self.wiring()
            elif key == "SHIELD":
                options.append(("SHIELD", self.word(2)))
                self.index += 3
                self.wiring()
            elif key in ("RECT", "POLYGON") and self.special:
                self.index += 2
                self.polygon(key)
            elif key in NET_OPTIONS:
                count = NET_OPTIONS[key]
                options.append((key,) + tuple(words[self.index + 2:self.index + 2 + count]))
                self.index += 2 + count
            else:
                raise self.error(f"unknown net option {key}")
        shapes = {layer: tuple(sorted(found)) for layer, found in self.shapes.items()}
        return Net(name, tuple(sorted(pins)), tuple(sorted(options)), shapes, self.length, self.vias)

    def polygon(self, key):
        layer = self.word()
        self.index += 1
        modifiers = []
        while self.word() == "+" and self.word(1) in ("MASK", "DESIGNRULEWIDTH", "SPACING"):
            modifiers.append(self.word(1) + " " + self.word(2))
            self.index += 3
        points = []
        while self.word() == "(":
            points.append(self.point(points[-1] if points else None)[:2])
        if (key == "RECT" and len(points) != 2) or len(points) < 2:
            raise self.error(f"a {key} of {len(points)} points")
        self.add(layer, ("net " + key.lower(),) + tuple(points) + (tuple(modifiers),))

    def wiring(self):
        while True:
            self.statement()
            if self.word() != "NEW":
                return
            self.index += 1

    def statement(self):
        layer = self.word()
        self.index += 1
        width = -1
        if self.special:
            width = self.number(self.word())
            self.index += 1
        modifiers = []
        last = None
        joined = False
        via = None
        shapes = []
        while True:
            word = self.word()
            if word == "(":
                if via is not None:
                    raise self.error("a point after a via")
                point = self.point(last)
                if joined:
                    shapes.append(("wire",) + min(last, point) + max(last, point))
                last = point
                joined = True
            elif word == "VIRTUAL":
                self.index += 1
                last = self.point(last)
            elif word == "RECT":
                if last is None:
                    raise self.error("a patch with no point")
                if self.word(1) != "(" or self.word(6) != ")":
                    raise self.error("a patch that is not four offsets")
                left, bottom, right, top = (self.number(self.word(ahead)) for ahead in range(2, 6))
                shapes.append(("rect", last[0] + left, last[1] + bottom, last[0] + right, last[1] + top))
                self.index += 7
                joined = False
            elif word == "TAPER":
                modifiers.append(word)
                self.index += 1
            elif word in ("TAPERRULE", "STYLE", "MASK"):
                modifiers.append(word + " " + self.word(1))
                self.index += 2
            elif word == "+" and self.word(1) in STATEMENT_OPTIONS:
                modifiers.append(self.word(1) + " " + self.word(2))
                self.index += 3
            elif word in ("NEW", ";", "+"):
                break
            elif word == "DO":
                if via is None or self.word(2) != "BY" or self.word(4) != "STEP":
                    raise self.error("an array that is not of a via")
                via["array"] = tuple(self.number(self.word(ahead)) for ahead in (1, 3, 5, 6))
                self.index += 7
            else:
                if word not in self.cuts:
                    raise self.error(f"unknown via {word}")
                if last is None:
                    raise self.error(f"via {word} with no point")
                via = {"name": word, "at": last[:2], "orient": "", "array": (1, 1, 0, 0)}
                self.index += 1
                if self.word() in ORIENTATIONS:
                    via["orient"] = self.word()
                    self.index += 1
        if not shapes and via is None:
            if last is None:
                raise self.error(f"a statement on {layer} with no shape")
            shapes.append(("point",) + last)

        modifiers = tuple(modifiers)
        for shape in shapes:
            self.add(layer, shape + (width, modifiers))
            if shape[0] == "wire":
                run = math.hypot(shape[4] - shape[1], shape[5] - shape[2])
                self.length[layer] = self.length.get(layer, 0.0) + run
        if via is not None:
            cut = self.cuts[via["name"]]
            self.add(cut, ("via", via["name"]) + via["at"] + (via["orient"], via["array"], modifiers))
            self.vias[cut] = self.vias.get(cut, 0) + via["array"][0] * via["array"][1]


# Distance within which a rerouted neighbour must lie from the change
NEAR_UM = 2.0


def shape_box(shape):
    """Bounding box of a wire, patch, point or via, or None for other shapes."""
    kind = shape[0]
    if kind == "wire":
        return (shape[1], shape[2], shape[4], shape[5])
    if kind == "rect":
        return (shape[1], shape[2], shape[3], shape[4])
    if kind == "point":
        return (shape[1], shape[2], shape[1], shape[2])
    if kind == "via":
        return (shape[2], shape[3], shape[2], shape[3])
    return None


def boxes_within(first, second, distance):
    return (first[0] - distance <= second[2] and second[0] - distance <= first[2]
            and first[1] - distance <= second[3] and second[1] - distance <= first[3])


def read_def(path, kinds, tech_cuts, only=None):
    """Nets and special nets of a DEF by name; only limits the nets read."""
    cuts = dict(tech_cuts)
    nets = {}
    special = {}
    dbu = None
    section = None
    words = []
    with open(path) as text:
        for number, line in enumerate(text, 1):
            parts = line.split()
            if not parts:
                continue
            if section is None:
                if parts[0] in ("VIAS", "NETS", "SPECIALNETS"):
                    section = parts[0]
                elif parts[:3] == ["UNITS", "DISTANCE", "MICRONS"]:
                    dbu = int(parts[3])
                continue
            if parts[0] == "END" and parts[1:2] == [section]:
                if words:
                    fail(f"{path} line {number}: {section} ends inside a statement")
                section = None
                continue
            words.extend(parts)
            if words[-1] != ";":
                continue
            if words[0] != "-":
                fail(f"{path} line {number}: a {section} statement that does not start with -")
            try:
                if section == "VIAS":
                    cuts[words[1]] = def_via(words, kinds)
                elif section == "SPECIALNETS" and only is None:
                    net = Reader(words, True, cuts).read()
                    special[net.name] = net
                elif section == "NETS" and (only is None or plain(words[1]) in only):
                    net = Reader(words, False, cuts).read()
                    nets[net.name] = net
            except DefError as error:
                fail(f"{path} line {number}: {error}")
            words = []
    if dbu is None or section is not None:
        fail(f"{path} has no distance units or ends inside {section}")
    if not nets:
        fail(f"{path} holds no nets")
    return nets, special, dbu


def def_via(words, kinds):
    layers = []
    for index, word in enumerate(words):
        if word == "LAYERS":
            layers.extend(words[index + 1:index + 4])
        elif word in ("RECT", "POLYGON") and words[index - 1] == "+":
            layers.append(words[index + 1])
    return cut_of(words[1], layers, kinds)


def count(items, noun):
    return f"{len(items)} {noun}" + ("" if len(items) == 1 else "s")


def read_list(path, empty_allowed=False):
    names = []
    with open(path) as text:
        for line in text:
            line = line.split("#")[0].strip()
            if not line:
                continue
            if len(line.split()) != 1:
                fail(f"{path}: '{line}' is not one net name")
            names.append(plain(line))
    if not names and not empty_allowed:
        fail(f"{path} lists no nets")
    return names


# -----------------------------------------------------------------------------
# Comparison
# -----------------------------------------------------------------------------
def changed_layers(before, after, layers):
    """Layers on which a net's shapes differ; a missing net has none."""
    if before is None or after is None:
        present = before or after
        return {layer for layer in layers if present.shapes.get(layer)}
    return {layer for layer in layers if not before.same_wiring(after, layer)}


def layer_order(layers):
    known = []
    for number in range(1, 10):
        known.append(f"M{number}")
        if number < 9:
            known.append(f"V{number}")
    return known + sorted(set(layers) - set(known))


def compare(args):
    kinds, cuts = read_tech(args.tech_lef)
    listed = read_list(args.nets, args.no_change)
    before, special_before, dbu = read_def(args.before, kinds, cuts)
    after, special_after, dbu_after = read_def(args.after, kinds, cuts)
    if dbu != dbu_after:
        fail(f"the DEFs differ in units ({dbu} and {dbu_after})")

    every_layer = set()
    for group in (before, after, special_before, special_after):
        for net in group.values():
            every_layer.update(net.shapes)
    rows = layer_order(set(ROUTING_LAYERS + VIA_LAYERS) | every_layer)

    # signal nets
    per_layer = {layer: 0 for layer in rows}
    changed = []
    for name in sorted(set(before) | set(after)):
        old, new = before.get(name), after.get(name)
        layers = changed_layers(old, new, rows)
        for layer in layers:
            per_layer[layer] += 1
        if layers or old is None or new is None or old.pins != new.pins or old.options != new.options:
            changed.append(name)

    def total(nets, field, layer):
        return sum(getattr(net, field).get(layer, 0) for net in nets.values())

    # special nets
    supply = {layer: [] for layer in rows}
    for name in sorted(set(special_before) | set(special_after)):
        old, new = special_before.get(name), special_after.get(name)
        for layer in changed_layers(old, new, rows):
            supply[layer].append((name, len(old.shapes.get(layer, ())) if old else 0,
                                  len(new.shapes.get(layer, ())) if new else 0))

    lines = [
        "ECO wiring, net by net",
        f"before   {args.before}",
        f"after    {args.after}",
        f"nets     {len(before)} before, {len(after)} after",
        f"supply   {' '.join(sorted(set(special_before) | set(special_after))) or 'none'}",
        "",
        "Wire length and vias are those of the signal nets. The supply column compares the",
        "special nets shape by shape.",
        "",
        f"{'layer':6s} {'nets changed':>12s} {'wire before um':>15s} {'wire after um':>14s} "
        f"{'change um':>10s} {'vias before':>12s} {'vias after':>11s}  supply",
    ]
    for layer in rows:
        if kinds.get(layer) == "CUT":
            old, new = total(before, "vias", layer), total(after, "vias", layer)
            wire = f"{'-':>15s} {'-':>14s} {'-':>10s} {old:12d} {new:11d}"
        else:
            old = total(before, "length", layer) / dbu
            new = total(after, "length", layer) / dbu
            wire = f"{old:15.3f} {new:14.3f} {new - old:+10.3f} {'-':>12s} {'-':>11s}"
        state = "same" if not supply[layer] else f"{len(supply[layer])} differ"
        lines.append(f"{layer:6s} {per_layer[layer]:12d} {wire}  {state}")

    listed_set = set(listed)
    changed_set = set(changed)
    # The detailed router may move a few neighbours of the changed nets. Up to
    # the plan's allowance they pass, named, as long as their pins stay and
    # every moved shape lies within NEAR_UM of the new wiring of a listed net.
    outside = [name for name in changed if name not in listed_set]
    near = NEAR_UM * dbu
    listed_boxes = [box for name in listed if name in after
                    for shapes in after[name].shapes.values() for box in map(shape_box, shapes) if box]

    def beside_change(name):
        for layer in set(before[name].shapes) | set(after[name].shapes):
            old_shapes = set(before[name].shapes.get(layer, ()))
            new_shapes = set(after[name].shapes.get(layer, ()))
            for shape in old_shapes ^ new_shapes:
                moved = shape_box(shape)
                if moved is None or not any(boxes_within(moved, box, near) for box in listed_boxes):
                    return False
        return True

    neighbours = [name for name in outside if name in before and name in after
                  and before[name].pins == after[name].pins and beside_change(name)]
    if len(neighbours) <= args.neighbours:
        outside = [name for name in outside if name not in neighbours]
    else:
        neighbours = []
    unchanged = [name for name in listed if name not in changed_set]
    lines += ["", f"changed nets ({len(changed)}):"]
    for name in changed:
        old, new = before.get(name), after.get(name)
        layers = " ".join(layer for layer in rows if layer in changed_layers(old, new, rows))
        if old is None or new is None:
            state = "new" if old is None else "removed"
        elif old.pins != new.pins:
            state = "pins changed"
        else:
            state = "rerouted" if layers else "options"
        mark = "" if name in listed_set else "  neighbour" if name in neighbours else "  NOT LISTED"
        lines.append(f"  {name:28s} {state:13s} {layers or '-'}{mark}")

    lines.append("")
    failed = False
    if outside:
        failed = True
        lines.append(f"FAIL  changed outside the list ({count(outside, 'net')}): {' '.join(outside[:10])}")
    if unchanged:
        failed = True
        lines.append(f"FAIL  listed but unchanged ({count(unchanged, 'net')}): {' '.join(unchanged[:10])}")
    if len(listed_set) != len(listed):
        failed = True
        lines.append(f"FAIL  {args.nets} names a net more than once")
    for layer in rows:
        for name, old, new in supply[layer]:
            failed = True
            lines.append(f"FAIL  supply net {name} differs on {layer} ({old} against {new} shapes)")
    if not failed:
        moved = f", with {count(neighbours, 'neighbour')} rerouted by the router" if neighbours else ""
        lines.append(f"PASS  the {len(changed)} changed nets match the list{moved}, "
                     f"and the supply nets are unchanged on every layer")

    text = "\n".join(lines) + "\n"
    print(text, end="")
    if args.report:
        with open(args.report, "w") as out:
            out.write(text)
    return 1 if failed else 0


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--tech-lef", required=True)
    parser.add_argument("--before", required=True, help="routed DEF before the change")
    parser.add_argument("--after", required=True, help="routed DEF after the change")
    parser.add_argument("--nets", required=True, help="the nets that the change may touch, one a line")
    parser.add_argument("--neighbours", type=int, default=0,
                        help="nets outside the list that the router may reroute, pins unchanged")
    parser.add_argument("--no-change", action="store_true",
                        help="an empty list is allowed, for a layout compared with its own base")
    parser.add_argument("--report")
    sys.exit(compare(parser.parse_args()))


if __name__ == "__main__":
    main()
