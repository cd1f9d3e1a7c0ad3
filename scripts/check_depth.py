#!/usr/bin/env python3
# =============================================================================
# check_depth.py    Bank-to-lane register depth of the netlist
# =============================================================================
"""Count the register stages from every grid bank address register through its
SRAM to every lane input register of a flat redhead_rlm netlist.

Every path must pass exactly four stages (SRAM, read-data register, transport
register, lane input register). Bank b holds read-data slots
b * slots_per_bank up to (b + 1) * slots_per_bank - 1, and slot j reaches lane
j, or lane j xor 4 for a window that starts at slot 4, so each bank must reach
exactly those lanes. The Liberty files give pin directions and say which cells
hold state.
"""

import argparse
import gzip
import re
import sys
from collections import defaultdict, namedtuple

LANES = 8
DEPTH = 4
SEARCH_LIMIT = 8

SOURCE = re.compile(r"^u_grid\.bank\[(\d+)\]\.address_q\[\d+\]")
TARGET = re.compile(r"^g_lane\[(\d+)\]\.u_lane\.word_q\[\d+\]")
PHYSICAL_ONLY = re.compile(r"^(TAPCELL|FILLER|DECAP|FILLERxp)")


class ParseError(Exception):
    pass


# =============================================================================
# Liberty
# =============================================================================
Pin = namedtuple("Pin", "direction function clock width")


class Cell:
    def __init__(self, name):
        self.name = name
        self.pins = {}
        self.ff = None
        self.latch = None
        self.clock_gate = None
        self.memory = False

    @property
    def sequential(self):
        return bool(self.ff or self.latch or self.clock_gate or self.memory)


GROUP = re.compile(r"^\s*(\w+)\s*\(([^{]*)\)\s*\{")
ATTRIBUTE = re.compile(r"^\s*(\w+)\s*:\s*(\"[^\"]*\"|[^;]*?)\s*;")
KEPT = {"library", "cell", "pin", "bus", "ff", "latch", "type", "memory"}


def open_text(path):
    if path.endswith(".gz"):
        return gzip.open(path, "rt", errors="replace")
    return open(path, errors="replace")


def read_liberty(paths, wanted=None):
    """Cells by name, with their pins and state. The first file that holds a
    cell gives it."""
    cells = {}
    for path in paths:
        widths = {}
        stack = []
        with open_text(path) as stream:
            for line in stream:
                opened = GROUP.match(line)
                if opened:
                    name = opened.group(2).strip().strip('"')
                    stack.append((opened.group(1), name, {}))
                    line = line[opened.end():]
                else:
                    for _ in range(line.count("{")):
                        stack.append(("", "", {}))
                if stack and stack[-1][0] in KEPT:
                    attribute = ATTRIBUTE.match(line)
                    if attribute:
                        stack[-1][2][attribute.group(1)] = attribute.group(2).strip('"')
                for _ in range(line.count("}")):
                    if not stack:
                        raise ParseError(f"{path}: unbalanced braces")
                    close_group(stack, cells, widths, wanted)
        if stack:
            raise ParseError(f"{path}: {len(stack)} groups left open")
    return cells


def close_group(stack, cells, widths, wanted):
    kind, name, attributes = stack.pop()
    if kind == "type":
        widths[name] = int(attributes.get("bit_width", "1"))
        return
    if kind == "cell":
        if (wanted is None or name in wanted) and name not in cells:
            cell = Cell(name)
            cell.__dict__.update(attributes.pop("_cell", {}))
            cell.pins = attributes.pop("_pins", {})
            cell.clock_gate = attributes.get("clock_gating_integrated_cell")
            cells[name] = cell
        return
    if not stack or stack[-1][0] != "cell":
        return
    parent = stack[-1][2]
    if kind in ("pin", "bus"):
        width = widths.get(attributes.get("bus_type"), 1) if kind == "bus" else 1
        pins = parent.setdefault("_pins", {})
        for pin_name in [item.strip() for item in name.split(",")]:
            pins.setdefault(pin_name, Pin(attributes.get("direction", ""),
                                          attributes.get("function") or attributes.get("state_function"),
                                          attributes.get("clock") == "true", width))
    elif kind == "ff":
        parent.setdefault("_cell", {})["ff"] = (name, attributes.get("clocked_on"), attributes.get("next_state"))
    elif kind == "latch":
        parent.setdefault("_cell", {})["latch"] = (name, attributes.get("enable"), attributes.get("data_in"))
    elif kind == "memory":
        parent.setdefault("_cell", {})["memory"] = True


# =============================================================================
# Verilog netlist
# =============================================================================
TOKEN = re.compile(r"""
    (?P<space>\s+)
  | (?P<comment>//[^\n]*|/\*.*?\*/)
  | (?P<escaped>\\\S+)
  | (?P<constant>\d*'[sS]?[bBhHdDoO][0-9a-fA-FxXzZ_]+)
  | (?P<number>\d+)
  | (?P<name>[A-Za-z_][A-Za-z0-9_$]*)
  | (?P<symbol>[()\[\]{}:;,.=#])
""", re.VERBOSE | re.DOTALL)

Instance = namedtuple("Instance", "cell name pins")


def tokens_of(text):
    position = 0
    out = []
    while position < len(text):
        match = TOKEN.match(text, position)
        if not match:
            raise ParseError(f"netlist: cannot read text at offset {position}: {text[position:position + 40]!r}")
        position = match.end()
        kind = match.lastgroup
        if kind in ("space", "comment"):
            continue
        value = match.group(kind)
        if kind == "escaped":
            value = value[1:]
            kind = "name"
        out.append((kind, value))
    return out


class Netlist:
    def __init__(self, path, top):
        self.path = path
        self.top = top
        self.ports = {}
        self.ranges = {}
        self.instances = []
        self.aliases = []
        with open(path, errors="replace") as stream:
            text = stream.read()
        self.parse(tokens_of(text))

    def parse(self, tokens):
        index = 0
        found = False
        while index < len(tokens):
            kind, value = tokens[index]
            if value != "module":
                raise ParseError(f"{self.path}: expected module, found {value!r}")
            name = tokens[index + 1][1]
            end = self.statement_end(tokens, index)
            body_end = next((k for k in range(end, len(tokens)) if tokens[k][1] == "endmodule"), None)
            if body_end is None:
                raise ParseError(f"{self.path}: module {name} has no endmodule")
            if name == self.top:
                found = True
                self.read_body(tokens[end + 1:body_end])
            index = body_end + 1
        if not found:
            raise ParseError(f"{self.path}: no module {self.top}")

    @staticmethod
    def statement_end(tokens, index):
        depth = 0
        for k in range(index, len(tokens)):
            value = tokens[k][1]
            if value in "({[":
                depth += 1
            elif value in ")}]":
                depth -= 1
            elif value == ";" and depth == 0:
                return k
        raise ParseError("netlist: statement without ';'")

    def read_body(self, tokens):
        index = 0
        while index < len(tokens):
            end = self.statement_end(tokens, index)
            statement = tokens[index:end]
            index = end + 1
            head = statement[0][1]
            if head in ("input", "output", "inout", "wire", "supply0", "supply1", "tri"):
                self.read_declaration(head, statement[1:])
            elif head == "assign":
                self.read_assign(statement[1:])
            elif statement[0][0] == "name" and len(statement) >= 3:
                self.read_instance(statement)
            else:
                raise ParseError(f"{self.path}: unknown statement {' '.join(v for _, v in statement[:6])}")

    def read_declaration(self, kind, items):
        low = high = None
        if items and items[0][1] == "[":
            if items[2][1] != ":" or items[4][1] != "]":
                raise ParseError(f"{self.path}: unread range in {kind}")
            high, low = int(items[1][1]), int(items[3][1])
            items = items[5:]
        for item_kind, name in items:
            if name == ",":
                continue
            if item_kind != "name":
                raise ParseError(f"{self.path}: unread declaration {kind} {name}")
            if high is not None:
                self.ranges[name] = (high, low)
            if kind in ("input", "output", "inout"):
                self.ports[name] = kind

    def bits_of(self, items):
        """Bit nets of a connection, most significant first."""
        bits = []
        index = 0
        while index < len(items):
            kind, value = items[index]
            if value in ("{", "}", ","):
                index += 1
                continue
            if kind == "constant":
                size, _, digits = value.partition("'")
                bits.extend(["<constant>"] * int(size or "1"))
                index += 1
                continue
            if kind == "number":
                bits.append("<constant>")
                index += 1
                continue
            if kind != "name":
                raise ParseError(f"{self.path}: unread connection near {value!r}")
            if index + 1 < len(items) and items[index + 1][1] == "[":
                if items[index + 3][1] == ":":
                    high, low = int(items[index + 2][1]), int(items[index + 4][1])
                    step = -1 if high >= low else 1
                    bits.extend(f"{value}[{bit}]" for bit in range(high, low + step, step))
                    index += 6
                else:
                    bits.append(f"{value}[{items[index + 2][1]}]")
                    index += 4
                continue
            if value in self.ranges:
                high, low = self.ranges[value]
                step = -1 if high >= low else 1
                bits.extend(f"{value}[{bit}]" for bit in range(high, low + step, step))
            else:
                bits.append(value)
            index += 1
        return bits

    def read_assign(self, items):
        equal = next((k for k, item in enumerate(items) if item[1] == "="), None)
        if equal is None:
            raise ParseError(f"{self.path}: unread assign")
        left = self.bits_of(items[:equal])
        right = self.bits_of(items[equal + 1:])
        if len(left) != len(right):
            raise ParseError(f"{self.path}: assign of {len(right)} bits to {len(left)}")
        self.aliases.extend(zip(left, right))

    def read_instance(self, statement):
        cell = statement[0][1]
        index = 1
        if statement[index][1] == "#":
            raise ParseError(f"{self.path}: parameters on instance of {cell}")
        name = statement[index][1]
        if statement[index + 1][1] != "(" or statement[-1][1] != ")":
            raise ParseError(f"{self.path}: unread instance {name} of {cell}")
        body = statement[index + 2:-1]
        pins = {}
        k = 0
        while k < len(body):
            if body[k][1] == ",":
                k += 1
                continue
            if body[k][1] != "." or body[k + 2][1] != "(":
                raise ParseError(f"{self.path}: {name}: only named connections are read")
            pin = body[k + 1][1]
            depth = 0
            start = k + 3
            for end in range(start, len(body) + 1):
                if end == len(body):
                    raise ParseError(f"{self.path}: {name}: open connection of {pin}")
                value = body[end][1]
                if value in "({[":
                    depth += 1
                elif value in ")}]":
                    if depth == 0:
                        break
                    depth -= 1
            pins[pin] = self.bits_of(body[start:end])
            k = end + 1
        self.instances.append(Instance(cell, name, pins))


def resolve_aliases(netlist):
    """One name for every set of nets joined by assign statements."""
    parent = {}

    def find(net):
        while parent.get(net, net) != net:
            net = parent[net]
        return net

    for left, right in netlist.aliases:
        left_root, right_root = find(left), find(right)
        if left_root != right_root:
            parent[left_root] = right_root
    return find


# =============================================================================
# Depth search
# =============================================================================
def pin_role(cell, pin_name):
    if cell is None:
        return None
    pin = cell.pins.get(pin_name)
    return pin.direction if pin else None


def build_graph(netlist, cells):
    find = resolve_aliases(netlist)
    loads = defaultdict(list)
    outputs = {}
    missing = set()
    for instance in netlist.instances:
        cell = cells.get(instance.cell)
        if cell is None:
            if not PHYSICAL_ONLY.match(instance.cell) or instance.pins:
                missing.add(instance.cell)
            continue
        driven = []
        for pin_name, bits in instance.pins.items():
            direction = pin_role(cell, pin_name)
            if direction is None:
                raise ParseError(f"{instance.name}: pin {pin_name} is not in the Liberty of {instance.cell}")
            for net in bits:
                if net == "<constant>":
                    continue
                net = find(net)
                if direction == "output":
                    driven.append(net)
                elif direction == "input":
                    loads[net].append((instance, pin_name))
                else:
                    raise ParseError(f"{instance.name}: pin {pin_name} is {direction}")
        outputs[instance.name] = driven
    if missing:
        raise ParseError("cells not in the Liberty files: " + " ".join(sorted(missing)))
    return loads, outputs


def search(netlist, cells):
    loads, outputs = build_graph(netlist, cells)
    sources = defaultdict(list)
    targets = {}
    for instance in netlist.instances:
        source = SOURCE.match(instance.name)
        if source:
            sources[int(source.group(1))].append(instance)
        target = TARGET.match(instance.name)
        if target:
            targets[instance.name] = int(target.group(1))

    found = defaultdict(set)
    for bank, registers in sources.items():
        frontier = [(net, 0, False) for register in registers for net in outputs[register.name]]
        seen = set(frontier)
        while frontier:
            following = []
            for net, depth, through_sram in frontier:
                for instance, pin_name in loads.get(net, ()):
                    cell = cells[instance.cell]
                    pin = cell.pins[pin_name]
                    if pin.clock or cell.clock_gate or pin_name in ("SE", "SI"):
                        continue
                    if instance.name in targets:
                        found[(bank, targets[instance.name])].add((depth + 1, through_sram))
                        continue
                    stage = depth + 1 if cell.sequential else depth
                    if stage > SEARCH_LIMIT:
                        found[(bank, None)].add((stage, through_sram))
                        continue
                    passed = through_sram or cell.memory
                    for out in outputs[instance.name]:
                        state = (out, stage, passed)
                        if state not in seen:
                            seen.add(state)
                            following.append(state)
            frontier = following
    return sources, targets, found


# =============================================================================
# Main
# =============================================================================
def bank_lanes(banks, slots_per_bank):
    """Lanes that each bank's read data reaches through the gather."""
    lanes = {}
    for bank in range(banks):
        slots = range(bank * slots_per_bank, (bank + 1) * slots_per_bank)
        lanes[bank] = sorted(set(slots) | {slot ^ 4 for slot in slots})
    return lanes


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--top", default="redhead_rlm")
    parser.add_argument("--lib", action="append", required=True, help="Liberty file (repeat)")
    parser.add_argument("--banks", type=int, default=8, help="grid banks")
    parser.add_argument("--slots-per-bank", type=int, default=1, help="read-data slots of one bank word")
    parser.add_argument("netlist")
    args = parser.parse_args()

    if args.banks < 1 or args.slots_per_bank < 1 or args.banks * args.slots_per_bank != LANES:
        print(f"FAIL  {args.banks} banks of {args.slots_per_bank} slots do not fill the {LANES} read-data slots")
        return 1
    expected_lanes = bank_lanes(args.banks, args.slots_per_bank)

    try:
        netlist = Netlist(args.netlist, args.top)
        used = {instance.cell for instance in netlist.instances}
        cells = read_liberty(args.lib, used)
        print(f"read   {args.netlist}: {len(netlist.instances)} instances of {len(used)} cells")
        print(f"read   {len(args.lib)} Liberty files, {len(cells)} of the used cells found")
        sources, targets, found = search(netlist, cells)
    except (OSError, ParseError, IndexError, ValueError) as error:
        print(f"FAIL  cannot read the inputs: {error}")
        return 1

    failures = []
    lane_widths = defaultdict(int)
    for lane in targets.values():
        lane_widths[lane] += 1
    print(f"found  {sum(len(r) for r in sources.values())} bank address register bits in banks "
          f"{sorted(sources)}, {len(targets)} lane input register bits in lanes {sorted(lane_widths)}")
    if sorted(sources) != list(range(args.banks)):
        failures.append(f"bank address registers of banks {sorted(sources)}, expected 0 to {args.banks - 1}")
    if sorted(lane_widths) != list(range(LANES)):
        failures.append(f"lane input registers of lanes {sorted(lane_widths)}, expected 0 to {LANES - 1}")

    print()
    print(f"{'bank':>4}  {'lane':>4}  {'stages':<10} through SRAM")
    largest = 0
    reached_lanes = set()
    for bank in range(args.banks):
        banks_lanes = sorted(lane for (source, lane) in found if source == bank and lane is not None)
        if not banks_lanes:
            failures.append(f"bank {bank} reaches no lane input register")
        for lane in sorted(set(expected_lanes[bank]) - set(banks_lanes)):
            failures.append(f"bank {bank} does not reach lane {lane}, which its slots feed")
        for lane in sorted(set(banks_lanes) - set(expected_lanes[bank])):
            failures.append(f"bank {bank} reaches lane {lane}, which none of its slots feeds")
        for lane in banks_lanes:
            reached_lanes.add(lane)
            depths = sorted({depth for depth, _ in found[(bank, lane)]})
            sram = all(through for _, through in found[(bank, lane)])
            largest = max(largest, max(depths))
            print(f"{bank:>4}  {lane:>4}  {','.join(map(str, depths)):<10} {'yes' if sram else 'NO'}")
            if depths != [DEPTH]:
                failures.append(f"bank {bank} to lane {lane}: {depths} stages, expected exactly {DEPTH}")
            if not sram:
                failures.append(f"bank {bank} to lane {lane}: a path avoids the SRAM")
        if (bank, None) in found:
            failures.append(f"bank {bank}: paths run past {SEARCH_LIMIT} stages without a lane input register")
    for lane in sorted(set(range(LANES)) - reached_lanes):
        failures.append(f"lane {lane} is reached from no bank")

    print()
    print(f"FIGURE netlist_bank_to_lane_stages {largest}")
    for failure in failures:
        print(f"FAIL  {failure}")
    if failures:
        return 1
    print(f"PASS  every bank address register reaches its lanes through exactly {DEPTH} stages")
    return 0


if __name__ == "__main__":
    sys.exit(main())
