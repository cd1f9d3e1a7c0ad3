#!/usr/bin/env python3
# =============================================================================
# floorplan.py    Outline and macro places from the netlist
# =============================================================================
"""Write the outline and macro places of redhead_rlm as Tcl."""

import argparse
import math
import re
import sys

# -----------------------------------------------------------------------------
# Grid
# -----------------------------------------------------------------------------
# Rows (0.27) and the M4 and M5 tracks (0.048) share a period of 2.16 um, so a
# bank whose corner sits on it has every M4 pin on a track in R0 and MY alike.
# A bank flipped upside down (R180, MX) puts its pins half a track off there,
# so its lower edge moves up by half the period, to 0.024 um modulo 0.048 um.
SITE_WIDTH     = 0.054
ROW_HEIGHT     = 0.27
M4_PITCH       = 0.048
MACRO_GRID     = 2.16
DBU            = 1000
MACRO_EDGE_GAP = 14.0

TABLE_MASTER = "fakeram7_256x32"

# Bank orientations west and east of each channel, pins facing the channel
BANK_ORIENTS = {"upright": ("MY", "R0"), "flipped": ("R180", "MX")}


def snap_near(value, step):
    return round(value / step) * step


def read_sizes(lef_files):
    sizes = {}
    for path in lef_files:
        master = None
        with open(path) as lef:
            for line in lef:
                words = line.split()
                if len(words) >= 2 and words[0] == "MACRO":
                    master = words[1]
                elif master and len(words) >= 4 and words[0] == "SIZE":
                    sizes[master] = (float(words[1]), float(words[3]))
                    master = None
    return sizes


def read_instances(netlist):
    """Yield (master, instance) for every cell of the flat netlist."""
    pattern = re.compile(r"^\s*([A-Za-z_][\w$]*)\s+(\\\S+|[A-Za-z_][\w$\[\]\.]*)\s*\(")
    keywords = {"module", "input", "output", "inout", "wire", "assign", "reg"}
    with open(netlist) as text:
        for line in text:
            match = pattern.match(line)
            if match and match.group(1) not in keywords:
                yield match.group(1), match.group(2).lstrip("\\")


def bank_index(name, master):
    """The last number of a bank's hierarchical name is its bank."""
    numbers = re.findall(r"(\d+)", name.replace(master, ""))
    return int(numbers[-1]) if numbers else -1


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--lef", action="append", required=True)
    parser.add_argument("--out", required=True)
    parser.add_argument("--utilization", type=float, default=0.46)
    parser.add_argument("--aspect", type=float, default=1.25)
    parser.add_argument("--margin", type=float, default=2.16)
    parser.add_argument("--channel", type=float, default=20.0)
    parser.add_argument("--corridor", type=float, default=19.44)
    # The upper bank row stands ten M4 tracks above the lower one, because the
    # bottom pin of a bank is too close to the top of a bank that abuts it.
    parser.add_argument("--row_gap", type=float, default=0.48)
    # A frozen outline, WIDTHxHEIGHT in um, takes the place of the size that
    # the utilization and aspect give.
    parser.add_argument("--outline")
    # west_east centres the bank block (FFT bus from west to east), and
    # south_north puts it flush with the west core edge above the south band
    # (FFT bus from south to north).
    parser.add_argument("--plan", choices=("west_east", "south_north"), default="west_east")
    # Eight banks stand in two rows of four columns. Four banks of twice the
    # height stand in one row, banks 0, 2, 1 and 3 from west to east, so that
    # channel A serves banks 0 and 2 and channel B banks 1 and 3.
    parser.add_argument("--bank-master", default="fakeram_256x64")
    parser.add_argument("--bank-orient", choices=sorted(BANK_ORIENTS), default="upright")
    args = parser.parse_args()
    bank_master = args.bank_master

    sizes = read_sizes(args.lef)

    # -------------------------------------------------------------------------
    # Synthesized area
    # -------------------------------------------------------------------------
    cell_area = 0.0
    macro_area = 0.0
    banks = []
    tables = []
    unknown = set()
    for master, name in read_instances(args.netlist):
        if master not in sizes:
            unknown.add(master)
            continue
        width, height = sizes[master]
        if master == bank_master:
            banks.append(name)
            macro_area += width * height
        elif master == TABLE_MASTER:
            tables.append(name)
            macro_area += width * height
        else:
            cell_area += width * height
    if unknown:
        sys.exit("floorplan.py: masters without LEF: " + " ".join(sorted(unknown)))
    if len(banks) not in (4, 8) or len(tables) != 1:
        sys.exit(f"floorplan.py: expected 4 or 8 banks and 1 table, found {len(banks)} and {len(tables)}")
    bank_count = len(banks)

    # -------------------------------------------------------------------------
    # Outline
    # -------------------------------------------------------------------------
    margin = args.margin
    if args.outline:
        die_width, die_height = (float(value) for value in args.outline.split("x"))
        core_height = snap_near(die_height - 2 * margin, ROW_HEIGHT)
        core_width = snap_near(die_width - 2 * margin, SITE_WIDTH)
        if abs(core_height + 2 * margin - die_height) > 1e-6 or abs(core_width + 2 * margin - die_width) > 1e-6:
            sys.exit(f"floorplan.py: the outline {args.outline} does not fit the rows and the sites")
    else:
        core_target = (cell_area + macro_area) / args.utilization
        # (aspect * H - 2m) * (H - 2m) = core area, solved for the die height H
        a = args.aspect
        b = -2 * margin * (a + 1)
        c = 4 * margin * margin - core_target
        die_height = (-b + math.sqrt(b * b - 4 * a * c)) / (2 * a)
        core_height = snap_near(die_height - 2 * margin, MACRO_GRID)
        die_height = core_height + 2 * margin
        core_width = snap_near(a * die_height - 2 * margin, SITE_WIDTH)
        die_width = core_width + 2 * margin
    aspect = die_width / die_height

    core_x0 = margin
    core_y0 = margin
    core_x1 = core_x0 + core_width
    core_y1 = core_y0 + core_height

    # -------------------------------------------------------------------------
    # Bank block
    # -------------------------------------------------------------------------
    bank_width, bank_height = sizes[bank_master]
    block_width = 4 * bank_width + 2 * args.channel
    if args.plan == "south_north":
        block_x0 = core_x0
    else:
        block_x0 = core_x0 + snap_near((core_width - block_width) / 2, SITE_WIDTH)
    block_y0 = core_y0 + snap_near(args.corridor, MACRO_GRID)
    if args.bank_orient == "flipped":
        block_y0 += MACRO_GRID / 2
    rows = bank_count // 4
    block_x1 = block_x0 + block_width
    block_y1 = block_y0 + rows * bank_height + (rows - 1) * args.row_gap

    # Columns from west to east: bank pins face the channel on either side.
    west, east = BANK_ORIENTS[args.bank_orient]
    columns = [
        (block_x0, west),
        (block_x0 + bank_width + args.channel, east),
        (block_x0 + 2 * bank_width + args.channel, west),
        (block_x0 + 3 * bank_width + 2 * args.channel, east),
    ]
    column_of = [0, 1, 2, 3] if rows == 2 else [0, 2, 1, 3]
    places = {}
    for bank in range(bank_count):
        x, orient = columns[column_of[bank % 4]]
        y = block_y0 + (bank // 4) * (bank_height + args.row_gap)
        places[bank] = (x, y, orient)

    by_index = {}
    for name in banks:
        by_index.setdefault(bank_index(name, bank_master), []).append(name)
    if sorted(by_index) != list(range(bank_count)) or any(len(v) != 1 for v in by_index.values()):
        sys.exit(f"floorplan.py: bank numbers 0 to {bank_count - 1} not found in " + " ".join(sorted(banks)))

    table_width, table_height = sizes[TABLE_MASTER]
    table_x = core_x1 - table_width
    # The table's pins stand on M4 tracks only if its lower edge is on the
    # track period. A core height that is no multiple of 2.16 um puts the
    # table up to one track below the core's top edge.
    table_y = math.floor((core_y1 - table_height) / M4_PITCH + 1e-6) * M4_PITCH

    # Rows under 14 um beside a macro get no taps, and the table's pins need
    # a full channel in front of them.
    gaps = {
        "west": block_x0 - core_x0,
        "south": block_y0 - core_y0,
        "east": core_x1 - block_x1,
        "north": core_y1 - block_y1,
    }
    for edge, gap in gaps.items():
        if 1e-6 < gap < MACRO_EDGE_GAP or gap < -1e-6:
            sys.exit(f"floorplan.py: bank block {gap:.2f} um from the {edge} core edge")
    if table_y < block_y1 and table_x - block_x1 < args.channel:
        sys.exit(f"floorplan.py: BLER table {table_x - block_x1:.2f} um from the bank block")

    # -------------------------------------------------------------------------
    # Tcl
    # -------------------------------------------------------------------------
    def um(value):
        return f"{round(value * DBU) / DBU:.3f}"

    lines = [
        "# Written by flow/floorplan.py from " + args.netlist,
        "",
        f"# plan {args.plan}",
        f"# cell area {cell_area:.1f} um2, macro area {macro_area:.1f} um2, "
        f"utilization {(cell_area + macro_area) / (core_width * core_height):.4f}",
        f"# die {um(die_width)} x {um(die_height)} um, aspect {aspect:.4f}",
        "",
        f"set floorplan_cell_area  {cell_area:.3f}",
        f"set floorplan_macro_area {macro_area:.3f}",
        f"set floorplan_die_area   {{0 0 {um(die_width)} {um(die_height)}}}",
        f"set floorplan_core_area  {{{um(core_x0)} {um(core_y0)} {um(core_x1)} {um(core_y1)}}}",
        f"set floorplan_bank_block {{{um(block_x0)} {um(block_y0)} {um(block_x1)} {um(block_y1)}}}",
        f"set floorplan_channel_a  {{{um(columns[0][0] + bank_width)} {um(block_y0)} "
        f"{um(columns[1][0])} {um(block_y1)}}}",
        f"set floorplan_channel_b  {{{um(columns[2][0] + bank_width)} {um(block_y0)} "
        f"{um(columns[3][0])} {um(block_y1)}}}",
        f"set floorplan_table      {{{um(table_x)} {um(table_y)} {um(table_x + table_width)} {um(table_y + table_height)}}}",
        "",
        "set floorplan_macros {",
    ]
    for bank in range(bank_count):
        x, y, orient = places[bank]
        lines.append(f"  {{{{{by_index[bank][0]}}} {um(x)} {um(y)} {orient}}}")
    lines.append(f"  {{{{{tables[0]}}} {um(table_x)} {um(table_y)} R0}}")
    lines.append("}")

    with open(args.out, "w") as out:
        out.write("\n".join(lines) + "\n")

    print(f"floorplan.py: die {um(die_width)} x {um(die_height)} (aspect {aspect:.4f}), "
          f"core {um(core_width)} x {um(core_height)}, "
          f"utilization {(cell_area + macro_area) / (core_width * core_height):.4f}")


if __name__ == "__main__":
    main()
