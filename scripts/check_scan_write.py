#!/usr/bin/env python3
# =============================================================================
# check_scan_write.py    SRAM write block and capture under scan
# =============================================================================
"""Prepare and judge the scan write-block and capture simulations of a flat
netlist.

prepare finds the gate that blocks each SRAM's write enable while scan_en is
1 and writes the bench's probes, and judge reads the log of that run.
capture-prepare lists the flops that capture another flop or an FFT input
through buffers and inverters alone, with the value each must capture, and
capture-judge reads the log of the capture run.
"""

import argparse
import itertools
import os
import re
import sys
from collections import defaultdict

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from check_depth import Netlist, ParseError, read_liberty, resolve_aliases  # noqa: E402
from check_scan import read_chains, verilog_expression  # noqa: E402

WORD_BITS = 128
SCAN_ENABLE = "scan_en"
MAX_GATE_INPUTS = 6
IDENTIFIER = re.compile(r"[A-Za-z_][A-Za-z0-9_$]*")
BUS_BIT = re.compile(r"([A-Za-z_][A-Za-z0-9_$]*)\[(\d+)\]")


# =============================================================================
# Netlist queries
# =============================================================================
class Design:
    def __init__(self, netlist, cells):
        self.netlist = netlist
        self.cells = cells
        self.find = resolve_aliases(netlist)
        self.drivers = {}
        self.loads = defaultdict(list)
        for instance in netlist.instances:
            cell = cells.get(instance.cell)
            if cell is None:
                if instance.pins:
                    raise ParseError(f"{instance.name}: cell {instance.cell} is not in the Liberty files")
                continue
            for pin_name, bits in instance.pins.items():
                pin = cell.pins.get(pin_name)
                if pin is None:
                    raise ParseError(f"{instance.name}: pin {pin_name} is not in the Liberty of {instance.cell}")
                for net in bits:
                    if net == "<constant>":
                        continue
                    if pin.direction == "output":
                        self.drivers[self.find(net)] = (instance, pin_name)
                    elif pin.direction == "input":
                        self.loads[self.find(net)].append((instance, pin_name))

    def inputs(self, instance):
        cell = self.cells[instance.cell]
        return [name for name in instance.pins if cell.pins[name].direction == "input"]

    def repeater(self, instance, pin_name):
        """The input and inversion of a buffer or inverter, else None."""
        cell = self.cells[instance.cell]
        if cell.sequential:
            return None
        inputs = self.inputs(instance)
        function = (cell.pins[pin_name].function or "").replace(" ", "")
        if len(inputs) != 1:
            return None
        if function in (inputs[0], f"({inputs[0]})"):
            return inputs[0], 0
        if function in (f"!{inputs[0]}", f"(!{inputs[0]})"):
            return inputs[0], 1
        return None

    def scan_tree(self):
        """Every net that follows scan_en through buffers and inverters, with
        its inversion."""
        root = self.find(SCAN_ENABLE)
        tree = {root: 0}
        frontier = [root]
        while frontier:
            following = []
            for net in frontier:
                for instance, _ in self.loads.get(net, ()):
                    cell = self.cells[instance.cell]
                    for pin_name, bits in instance.pins.items():
                        if cell.pins[pin_name].direction != "output":
                            continue
                        found = self.repeater(instance, pin_name)
                        if found is None:
                            continue
                        out = self.find(bits[0])
                        if out not in tree:
                            tree[out] = tree[net] ^ found[1]
                            following.append(out)
            frontier = following
        return tree

    def reference(self, net):
        """The net as a hierarchical name below the bench's dut."""
        if net == "<constant>":
            raise ParseError("a constant where a net was expected")
        bus = BUS_BIT.fullmatch(net)
        if IDENTIFIER.fullmatch(net) or (bus and bus.group(1) in self.netlist.ranges):
            return f"dut.{net}"
        return f"dut.\\{net} "


def evaluate(expression, values):
    text = expression.replace("1'b0", "0").replace("1'b1", "1")
    return eval(text, {"__builtins__": {}}, dict(values)) & 1


# =============================================================================
# Write block of one SRAM
# =============================================================================
class Unblocked(Exception):
    pass


class Block:
    def __init__(self, macro):
        self.name = macro.name
        self.pin_net = macro.pins["we_in"][0]
        self.enable_net = macro.pins["ce_in"][0]
        self.depth = 2 ** len(macro.pins["addr_in"])
        self.width = len(macro.pins["wd_in"])
        self.gate = None
        self.scan_pin = None
        self.inactive = None
        self.ungated = None
        self.finding = None


def trace_block(design, macro, tree):
    """The SRAM's write block. A write enable that no scan_en-derived gate
    blocks is kept as a finding, and the bench then watches the pin itself,
    so that the simulation still runs and shows what reaches the array."""
    block = Block(macro)
    try:
        find_gate(design, block, tree)
    except Unblocked as finding:
        block.finding = str(finding)
        block.ungated = design.reference(block.pin_net)
    return block


def find_gate(design, block, tree):
    # back from the pin through buffers and inverters
    net = design.find(block.pin_net)
    inversion = 0
    while True:
        if net in tree:
            raise Unblocked("the write enable follows scan_en alone")
        driver = design.drivers.get(net)
        if driver is None:
            raise Unblocked(f"write-enable net {net} has no driving cell")
        instance, pin_name = driver
        if design.cells[instance.cell].sequential:
            raise Unblocked(f"the write enable comes from {instance.name} through no gate")
        found = design.repeater(instance, pin_name)
        if found is None:
            break
        inversion ^= found[1]
        net = design.find(instance.pins[found[0]][0])

    # the gate and its scan_en input
    inputs = design.inputs(instance)
    if len(inputs) > MAX_GATE_INPUTS:
        raise Unblocked(f"gate {instance.name} has {len(inputs)} inputs")
    if any(instance.pins[name][0] == "<constant>" for name in inputs):
        raise Unblocked(f"gate {instance.name} ({instance.cell}) has a constant input")
    scan_pins = [name for name in inputs if design.find(instance.pins[name][0]) in tree]
    if len(scan_pins) != 1:
        raise Unblocked(f"gate {instance.name} ({instance.cell}) has {len(scan_pins)} inputs from scan_en")
    scan_pin = scan_pins[0]
    polarity = tree[design.find(instance.pins[scan_pin][0])]
    expression = verilog_expression(design.cells[instance.cell].pins[pin_name].function, inputs)
    others = [name for name in inputs if name != scan_pin]

    # The gate must hold the pin at 0 while scan_en is 1, whatever the
    # other inputs, and must pass some write while scan_en is 0.
    passes = False
    for values in itertools.product((0, 1), repeat=len(others)):
        given = dict(zip(others, values))
        if evaluate(expression, {**given, scan_pin: 1 ^ polarity}) ^ inversion:
            raise Unblocked(f"gate {instance.name} lets a write through while scan_en is 1")
        passes |= bool(evaluate(expression, {**given, scan_pin: polarity}) ^ inversion)
    if not passes:
        raise Unblocked(f"gate {instance.name} never passes a write")

    # ungated enable: the gate's function with scan_en taken as 0
    names = {name: design.reference(instance.pins[name][0]) for name in others}
    names[scan_pin] = f"1'b{polarity}"
    ungated = " ".join(names.get(word, word) for word in expression.split(" "))
    block.ungated = f"~({ungated})" if inversion else ungated
    block.gate = instance
    block.scan_pin = scan_pin
    block.inactive = polarity


# =============================================================================
# Bench probes
# =============================================================================
def write_probes(design, blocks, path):
    count = len(blocks)
    lines = ["// Probes of the SRAM write blocks, written by check_scan_write.py", ""]
    lines.append(f"localparam int ARRAYS = {count};")
    lines.append("localparam string ARRAY_NAME [ARRAYS] = '{" + ", ".join(f'"{block.name}"' for block in blocks) + "};")
    lines.append("localparam int ARRAY_DEPTH [ARRAYS] = '{" + ", ".join(str(block.depth) for block in blocks) + "};")
    lines.append("localparam int ARRAY_WIDTH [ARRAYS] = '{" + ", ".join(str(block.width) for block in blocks) + "};")
    lines.append("")
    lines.append("wire [ARRAYS-1:0] write_ungated;")
    lines.append("wire [ARRAYS-1:0] write_pin;")
    lines.append("wire [ARRAYS-1:0] chip_enable;")
    lines.append("")
    for index, block in enumerate(blocks):
        lines.append(f"assign write_ungated[{index}] = {block.ungated};")
        lines.append(f"assign write_pin[{index}] = {design.reference(block.pin_net)};")
        lines.append(f"assign chip_enable[{index}] = {design.reference(block.enable_net)};")
    lines.append("")
    lines.append("task automatic store_word(input int array, input int address, "
                 f"input logic [{WORD_BITS - 1}:0] value);")
    lines.append("  case (array)")
    for index, block in enumerate(blocks):
        lines.append(f"    {index}: dut.\\{block.name} .mem[address] = value[{block.width - 1}:0];")
    lines.append("    default: $display(\"ERROR scan_write: no array %0d\", array);")
    lines.append("  endcase")
    lines.append("endtask")
    lines.append("")
    lines.append(f"function automatic logic [{WORD_BITS - 1}:0] stored_word(input int array, input int address);")
    lines.append("  case (array)")
    for index, block in enumerate(blocks):
        lines.append(f"    {index}: return {WORD_BITS}'(dut.\\{block.name} .mem[address]);")
    lines.append("    default: return 'x;")
    lines.append("  endcase")
    lines.append("endfunction")
    with open(path, "w") as stream:
        stream.write("\n".join(lines) + "\n")


# =============================================================================
# Capture through register paths
# =============================================================================
CAPTURE_INPUTS = [("fft_in_data", 512), ("fft_in_valid", 1), ("fft_in_sos", 1), ("fft_in_symbol", 4),
                  ("fft_in_slot", 7), ("fft_in_carrier", 3)]
CLOCKS = ("clk", "pclk")
FFT_STAGES = re.compile(r"^u_fft\.(s1|stage2)_")


def input_bits():
    bits = {}
    offset = 0
    for name, width in CAPTURE_INPUTS:
        for bit in range(width):
            bits[f"{name}[{bit}]" if width > 1 else name] = offset + bit
        offset += width
    return bits, offset


def trace_back(design, net):
    """The driver of a net beyond buffers and inverters, the net it drives
    and the inversion on the way."""
    net = design.find(net)
    inversion = 0
    while True:
        driver = design.drivers.get(net)
        if driver is None:
            return None, net, inversion
        instance, pin_name = driver
        found = design.repeater(instance, pin_name)
        if found is None:
            return driver, net, inversion
        inversion ^= found[1]
        net = design.find(instance.pins[found[0]][0])


def flop_output(cell, pin_name, state):
    variable, inverse = [item.strip() for item in cell.ff[0].split(",")]
    expression = verilog_expression(cell.pins[pin_name].function, [variable, inverse])
    return evaluate(expression, {variable: state, inverse: 1 ^ state})


def flop_next(cell, data, scan_enable):
    """The next state as a bit, or None where it depends on more than the
    selected input."""
    inputs = [name for name, pin in cell.pins.items() if pin.direction == "input" and not pin.clock]
    expression = verilog_expression(cell.ff[2], inputs)
    selected = "SI" if scan_enable else "D"
    others = [name for name in inputs if name not in ("SE", selected)]
    results = set()
    for values in itertools.product((0, 1), repeat=len(others)):
        results.add(evaluate(expression, {**dict(zip(others, values)), "SE": scan_enable, selected: data}))
    return results.pop() if len(results) == 1 else None


def chain_offsets(design, chains, flops):
    """For every chain position, the inversion between the flop's state and
    the data bit that the chain holds there, followed from scan_in through
    the stitch to scan_out."""
    offsets = {}
    for chain, members in sorted(chains.items()):
        offset = None
        previous = None
        for position, name in enumerate(members):
            instance = flops.get(name)
            if instance is None:
                raise ParseError(f"chain {chain} position {position}: {name} is not a flop of the netlist")
            if not {"CLK", "D", "SE", "SI"} <= set(instance.pins):
                raise ParseError(f"{name}: {instance.cell} is not a scan flop with CLK, D, SE and SI")
            driver, net, inversion = trace_back(design, instance.pins["SI"][0])
            if previous is None:
                if driver is not None or net != design.find(f"scan_in[{chain}]"):
                    raise ParseError(f"chain {chain}: {name} does not take scan_in[{chain}]")
                arriving = inversion
            else:
                if driver is None or driver[0] is not previous:
                    raise ParseError(f"chain {chain} position {position}: {name} does not follow {previous.name}")
                arriving = offset ^ flop_output(design.cells[previous.cell], driver[1], 0) ^ inversion
            shifted = [flop_next(design.cells[instance.cell], bit, 1) for bit in (0, 1)]
            if None in shifted or shifted[0] == shifted[1]:
                raise ParseError(f"{name}: the shift does not take SI")
            offset = arriving ^ shifted[0]
            offsets[name] = (chain, position, offset)
            previous = instance
        driver, net, inversion = trace_back(design, f"scan_out[{chain}]")
        if driver is None or driver[0] is not previous:
            raise ParseError(f"chain {chain}: scan_out[{chain}] does not follow {previous.name}")
        if offset ^ flop_output(design.cells[previous.cell], driver[1], 0) ^ inversion:
            raise ParseError(f"chain {chain} inverts its data")
    return offsets


def capture_pairs(design, offsets, flops):
    """Every chain flop on an ungated clock whose data input is another chain
    flop or an FFT input through buffers and inverters alone, with the chain
    bit it must capture as (source, inversion)."""
    ports = {design.find(bit): bit for bit in input_bits()[0]}
    clocks = {design.find(name) for name in CLOCKS}
    pairs = []
    for name, (chain, position, offset) in offsets.items():
        instance = flops[name]
        cell = design.cells[instance.cell]
        driver, net, inversion = trace_back(design, instance.pins["CLK"][0])
        if driver is not None or net not in clocks or inversion:
            continue
        driver, net, inversion = trace_back(design, instance.pins["D"][0])
        if driver is None:
            if net not in ports:
                continue
            source = ("input", input_bits()[0][ports[net]])
            arriving = [bit ^ inversion for bit in (0, 1)]
        else:
            source_flop, pin_name = driver
            if source_flop.name not in offsets:
                continue
            source_offset = offsets[source_flop.name][2]
            source = ("flop", source_flop.name)
            arriving = [flop_output(design.cells[source_flop.cell], pin_name, bit ^ source_offset) ^ inversion
                        for bit in (0, 1)]
        captured = [flop_next(cell, bit, 0) for bit in arriving]
        if None in captured:
            continue
        chain_bits = [bit ^ offset for bit in captured]
        if chain_bits[0] == chain_bits[1]:
            continue
        pairs.append((name, chain, position, source, chain_bits[0]))
    return pairs


def write_capture(pairs, offsets, path):
    count = len(pairs)
    kinds, chains, positions, inversions = [], [], [], []
    for _, _, _, (kind, source), inversion in pairs:
        if kind == "input":
            kinds.append("1")
            chains.append("0")
            positions.append(str(source))
        else:
            kinds.append("0")
            chains.append(str(offsets[source][0]))
            positions.append(str(offsets[source][1]))
        inversions.append(str(inversion))

    def table(kind, name, values):
        return f"localparam {kind} {name} [PAIRS] = '{{" + ", ".join(values) + "};"

    _, width = input_bits()
    lines = ["// Register paths of the capture test, written by check_scan_write.py", ""]
    lines.append(f"localparam int PAIRS = {count};")
    lines.append(f"localparam int CAPTURE_INPUTS = {width};")
    lines.append(table("int", "TARGET_CHAIN", [str(pair[1]) for pair in pairs]))
    lines.append(table("int", "TARGET_POSITION", [str(pair[2]) for pair in pairs]))
    lines.append(table("bit", "FROM_INPUT", kinds))
    lines.append(table("int", "SOURCE_CHAIN", chains))
    lines.append(table("int", "SOURCE_POSITION", positions))
    lines.append(table("bit", "INVERTED", inversions))
    with open(path, "w") as stream:
        stream.write("\n".join(lines) + "\n")


# =============================================================================
# Commands
# =============================================================================
def prepare(args):
    if not os.path.exists(args.netlist):
        print(f"FAIL  no netlist: {args.netlist} does not exist")
        return 1
    netlist = Netlist(args.netlist, args.top)
    used = {instance.cell for instance in netlist.instances}
    cells = read_liberty(args.lib, used)
    print(f"read   {args.netlist}: {len(netlist.instances)} instances of {len(used)} cells")
    design = Design(netlist, cells)
    if SCAN_ENABLE not in netlist.ports:
        print(f"FAIL  the netlist has no port {SCAN_ENABLE}")
        return 1
    tree = design.scan_tree()
    print(f"found  {len(tree)} nets of the {SCAN_ENABLE} tree")

    arrays = [f"u_grid.bank[{bank}].u_sram.u_ram" for bank in range(args.banks)] + ["u_table.u_sram.u_ram"]
    macros = {instance.name: instance for instance in netlist.instances
              if instance.cell in cells and cells[instance.cell].memory}
    failures = []
    if sorted(macros) != sorted(arrays):
        failures.append(f"SRAMs {sorted(macros)}, expected {arrays}")
    wide = [name for name, macro in macros.items() if len(macro.pins["wd_in"]) > WORD_BITS]
    if wide:
        failures.append(f"SRAMs wider than the bench's {WORD_BITS}-bit words: {' '.join(sorted(wide))}")
    blocks = []
    for name in arrays:
        if name not in macros:
            continue
        blocks.append(trace_block(design, macros[name], tree))

    print(f"{'array':<28} {'gate':<22} {'cell':<20} {'pin':<4} ungated write enable")
    for block in blocks:
        if block.gate:
            print(f"{block.name:<28} {block.gate.name:<22} {block.gate.cell:<20} {block.scan_pin:<4} {block.ungated}")
        else:
            print(f"{block.name:<28} {'none':<22} {'':<20} {'':<4} {block.ungated} ({block.finding})")
    os.makedirs(args.out, exist_ok=True)
    if not failures:
        write_probes(design, blocks, os.path.join(args.out, "probes.svh"))
        with open(os.path.join(args.out, "arrays.txt"), "w") as stream:
            for block in blocks:
                stream.write(f"{block.name} {block.depth} {block.finding or 'blocked'}\n")
    for failure in failures:
        print(f"FAIL  {failure}")
    return 1 if failures else 0


ARRAY_LINE = re.compile(r"^ARRAY (\d+) (\S+) words (\d+) changed (\d+) enabled (\d+) leaked (\d+)$")


def judge(args):
    for path in (args.arrays, args.log):
        if not os.path.exists(path):
            print(f"FAIL  {path} does not exist")
            return 1
    with open(args.arrays) as stream:
        expected = {}
        findings = {}
        for line in stream:
            words = line.split(maxsplit=2)
            if len(words) != 3 or not words[1].isdigit():
                print(f"FAIL  unread line in {args.arrays}: {line.strip()}")
                return 1
            expected[words[0]] = int(words[1])
            if words[2].strip() != "blocked":
                findings[words[0]] = words[2].strip()
    results = {}
    errors = []
    notes = []
    closing = None
    with open(args.log, errors="replace") as stream:
        lines = stream.read().splitlines()
    for line in lines:
        match = ARRAY_LINE.match(line)
        if match:
            results[match.group(2)] = tuple(int(value) for value in match.groups()[2:])
        elif line.startswith("ERROR"):
            errors.append(line)
        elif line.startswith("NOTE"):
            notes.append(line)
        elif line.startswith("BENCH"):
            closing = line
        elif line.startswith("ARRAY"):
            errors.append(f"unread line: {line}")
    print(f"read   {args.log}: {len(lines)} lines, {len(results)} array results")
    for line in notes[:10] + errors[:10]:
        print(line)

    passed = 0
    for name, depth in expected.items():
        if name not in results:
            print(f"FAIL  array {name}: no result in the log")
            continue
        words, changed, enabled, leaked = results[name]
        problems = []
        if changed:
            problems.append(f"{changed} of {depth} words changed")
        if words != depth:
            problems.append(f"{words} of {depth} words compared")
        if enabled == 0:
            problems.append("the write enable was never seen asserted with the chip enable")
        if leaked:
            problems.append(f"the write-enable pin was active with the chip enable in {leaked} cycles")
        if name in findings:
            problems.append(f"no write block in the netlist ({findings[name]})")
        if problems:
            print(f"FAIL  array {name}: {', '.join(problems)}")
        else:
            passed += 1
            print(f"PASS  array {name}: {depth} words unchanged, write enable asserted in {enabled} shift cycles")
    for name in sorted(set(results) - set(expected)):
        errors.append(f"result for an unknown array {name}")
        print(f"FAIL  array {name}: not in {args.arrays}")
    print(f"FIGURE scan_write_arrays_passed {passed}")
    if expected and passed == len(expected) and not errors and closing == "BENCH PASS":
        print(f"PASS  no write reached any of the {len(expected)} arrays while scan_en was 1")
        return 0
    print(f"FAIL  {len(expected) - passed} of {len(expected)} arrays fail; the run closed with: "
          f"{closing or 'no closing line'}")
    return 1


def capture_prepare(args):
    for path in (args.netlist, args.chains):
        if not os.path.exists(path):
            print(f"FAIL  {path} does not exist")
            return 1
    netlist = Netlist(args.netlist, args.top)
    used = {instance.cell for instance in netlist.instances}
    cells = read_liberty(args.lib, used)
    print(f"read   {args.netlist}: {len(netlist.instances)} instances of {len(used)} cells")
    design = Design(netlist, cells)
    chains = read_chains(args.chains)
    flops = {instance.name: instance for instance in netlist.instances
             if instance.cell in cells and cells[instance.cell].ff}
    offsets = chain_offsets(design, chains, flops)
    print(f"found  {len(offsets)} flops on {len(chains)} chains, every chain followed from scan_in to scan_out")
    pairs = capture_pairs(design, offsets, flops)
    from_inputs = sum(1 for pair in pairs if pair[3][0] == "input")
    print(f"found  {len(pairs)} flops that capture through buffers and inverters alone: "
          f"{len(pairs) - from_inputs} from a flop, {from_inputs} from an FFT input")

    failures = []
    captured = {pair[0] for pair in pairs}
    stages = sorted(name for name in flops if FFT_STAGES.match(name))
    missing = [name for name in stages if name not in captured]
    print(f"found  {len(stages) - len(missing)} of {len(stages)} FFT pass-through flops among them")
    if not stages:
        failures.append("no FFT pass-through flops in the netlist")
    if missing:
        failures.append(f"{len(missing)} FFT pass-through flops capture through other logic, such as {missing[0]}")
    os.makedirs(args.out, exist_ok=True)
    write_capture(pairs, offsets, os.path.join(args.out, "capture.svh"))
    with open(os.path.join(args.out, "pairs.txt"), "w") as stream:
        for name, _, _, (kind, source), inversion in pairs:
            stream.write(f"{name} {kind} {source} {inversion}\n")
    for failure in failures:
        print(f"FAIL  {failure}")
    return 1 if failures else 0


CAPTURE_LINE = re.compile(r"^CAPTURE pairs (\d+) patterns (\d+) compared (\d+) wrong (\d+)$")
WRONG_LINE = re.compile(r"^WRONG (\d+) in (\d+) of (\d+)$")


def capture_judge(args):
    for path in (args.pairs, args.log):
        if not os.path.exists(path):
            print(f"FAIL  {path} does not exist")
            return 1
    with open(args.pairs) as stream:
        names = [line.split()[0] for line in stream if line.strip()]
    with open(args.log, errors="replace") as stream:
        lines = stream.read().splitlines()
    summary = None
    wrong = []
    errors = []
    closing = None
    for line in lines:
        if CAPTURE_LINE.match(line):
            summary = tuple(int(value) for value in CAPTURE_LINE.match(line).groups())
        elif WRONG_LINE.match(line):
            wrong.append(tuple(int(value) for value in WRONG_LINE.match(line).groups()))
        elif line.startswith("ERROR"):
            errors.append(line)
        elif line.startswith("BENCH"):
            closing = line
    print(f"read   {args.log}: {len(lines)} lines")
    for line in errors[:10]:
        print(line)
    for index, count, patterns in wrong[:20]:
        name = names[index] if index < len(names) else f"pair {index}"
        print(f"FAIL  capture {name}: wrong in {count} of {patterns} patterns")
    if summary is None:
        print("FAIL  the capture run gave no summary")
        return 1
    pairs, patterns, compared, count = summary
    print(f"FIGURE scan_capture_flops {pairs}")
    print(f"FIGURE scan_capture_wrong {count}")
    problems = []
    if pairs != len(names) or pairs == 0:
        problems.append(f"{pairs} flops compared, {len(names)} listed")
    if patterns < 2 or compared != pairs * patterns:
        problems.append(f"{compared} captures compared for {pairs} flops and {patterns} patterns")
    if count:
        problems.append(f"{count} captures wrong")
    if errors or closing != "BENCH PASS":
        problems.append(f"the run closed with: {closing or 'no closing line'}")
    if problems:
        print(f"FAIL  {', '.join(problems)}")
        return 1
    print(f"PASS  {pairs} flops capture the value that the netlist gives them, in each of {patterns} patterns")
    return 0


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    commands = parser.add_subparsers(dest="command", required=True)
    first = commands.add_parser("prepare")
    first.add_argument("--top", default="redhead_rlm")
    first.add_argument("--netlist", required=True)
    first.add_argument("--lib", action="append", required=True)
    first.add_argument("--banks", type=int, default=8, help="grid banks")
    first.add_argument("--out", required=True)
    second = commands.add_parser("judge")
    second.add_argument("--arrays", required=True)
    second.add_argument("--log", required=True)
    third = commands.add_parser("capture-prepare")
    third.add_argument("--top", default="redhead_rlm")
    third.add_argument("--netlist", required=True)
    third.add_argument("--chains", required=True)
    third.add_argument("--lib", action="append", required=True)
    third.add_argument("--out", required=True)
    fourth = commands.add_parser("capture-judge")
    fourth.add_argument("--pairs", required=True)
    fourth.add_argument("--log", required=True)
    args = parser.parse_args()
    run = {"prepare": prepare, "judge": judge, "capture-prepare": capture_prepare, "capture-judge": capture_judge}
    try:
        return run[args.command](args)
    except (OSError, ParseError, ValueError, IndexError, KeyError, SyntaxError) as error:
        print(f"FAIL  {type(error).__name__}: {error}")
        return 1


if __name__ == "__main__":
    sys.exit(main())
