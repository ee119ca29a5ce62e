#!/usr/bin/env python3
"""Die and core of ceq_top from the cells it has at the floorplan and its SRAM macros."""

import argparse
import collections
import math
import os
import re
import subprocess
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))

from check_floorplan import make_variables  # noqa: E402
from unit_size import BUFFER_PATTERN, read_netlist  # noqa: E402

UTILIZATION = 0.56
ASPECT = 1.25
MARGIN_UM = 17.5
SITE_UM = 0.48
ROW_UM = 3.78

FF_KEYS = ("clocked_on", "next_state", "clear", "preset", "clear_preset_var1", "clear_preset_var2")
TEST_SIGNALS = ("test_scan_in", "test_scan_enable", "test_scan_enable_inverted")


class Cell:
    def __init__(self, name):
        self.name = name
        self.area = None
        self.dont_use = False
        self.memory = False
        self.pins = {}
        self.ff = None
        self.test_pins = None
        self.test_ff = None


def liberty_groups(text):
    """Yield (path, kind, argument, attributes) for every group, innermost first."""
    text = re.sub(r"/\*.*?\*/", "", text, flags=re.S)
    token = re.compile(r"(\w+)\s*\(([^)]*)\)\s*([{;])|(\w+)\s*:\s*(\"[^\"]*\"|[^;{}]*?)\s*;|(\})")
    stack = []
    for match in token.finditer(text):
        if match.group(3) == "{":
            stack.append((match.group(1), match.group(2).strip().strip('"'), {}))
        elif match.group(4):
            if not stack:
                raise ValueError(f"attribute outside a group: {match.group(0)[:60]!r}")
            stack[-1][2][match.group(4)] = match.group(5).strip().strip('"')
        elif match.group(6):
            if not stack:
                raise ValueError("unbalanced braces")
            kind, argument, attributes = stack.pop()
            yield [group[:2] for group in stack], kind, argument, attributes
    if stack:
        raise ValueError("unclosed group at the end of the file")


def read_liberty(paths):
    cells = {}
    for path in paths:
        with open(path) as handle:
            text = handle.read()
        for path_kinds, kind, argument, attributes in liberty_groups(text):
            kinds = [k for k, _ in path_kinds]
            if kind == "cell" and kinds == ["library"]:
                cell = cells.setdefault(argument, Cell(argument))
                cell.area = float(attributes["area"]) if "area" in attributes else None
                cell.dont_use = attributes.get("dont_use") == "true"
                continue
            if len(path_kinds) < 2 or path_kinds[1][0] != "cell":
                continue
            cell = cells.setdefault(path_kinds[1][1], Cell(path_kinds[1][1]))
            inside_test = "test_cell" in kinds
            if kind in ("pin", "bus") and len(kinds) in (2, 3) and kinds[-1] in ("cell", "test_cell"):
                pin = (attributes.get("direction"), attributes.get("signal_type"))
                if inside_test:
                    cell.test_pins = cell.test_pins or {}
                    cell.test_pins[argument] = pin
                else:
                    cell.pins[argument] = pin
            elif kind in ("ff", "latch"):
                function = (kind,) + tuple(attributes.get(key) for key in FF_KEYS)
                if inside_test:
                    cell.test_ff = function
                else:
                    cell.ff = function
            elif kind == "memory":
                cell.memory = True
            elif kind == "test_cell" and cell.test_pins is None:
                cell.test_pins = {}
    for cell in cells.values():
        if cell.area is None:
            raise ValueError(f"Liberty cell {cell.name} has no area")
    return cells


def scan_equivalents(library, dont_use):
    """The scan cell each plain flop becomes at the floorplan.

    A scan cell qualifies when its test view has the flop's storage function and, apart from the scan
    data and enable, the flop's pins. Of those we take the one closest in area, as scan_replace did at
    the floorplan of release 1.0 (sg13g2_dfrbpq_1 to sg13g2_sdfrbpq_1, the only flop of that netlist).
    """
    usable = [cell for cell in library.values() if cell.test_ff and not cell.dont_use and cell.name not in dont_use]
    replacements = {}
    for cell in library.values():
        if cell.ff is None or cell.test_ff is not None:
            continue
        plain_pins = {name: direction for name, (direction, _) in cell.pins.items()}
        candidates = []
        for scan in usable:
            functional = {name: direction for name, (direction, signal) in scan.test_pins.items()
                          if signal not in TEST_SIGNALS}
            if scan.test_ff == cell.ff and functional == plain_pins and set(scan.pins) > set(plain_pins):
                candidates.append(scan)
        if candidates:
            replacements[cell.name] = min(candidates, key=lambda scan: (abs(scan.area - cell.area), scan.name)).name
    return replacements


def constant_loads(cells, output_bits, library, tie):
    """Pins and output ports that a tie cell reaches through buffers, each of which gets its own tie."""
    loads = collections.defaultdict(list)
    for name, (kind, pins) in cells.items():
        for pin, nets in pins:
            if library[kind].pins.get(pin, (None,))[0] != "output":
                for net in nets:
                    loads[net].append(name)
    outputs = [net for pin, nets in cells[tie][1] if library[cells[tie][0]].pins.get(pin, (None,))[0] == "output"
               for net in nets]
    count = 0
    while outputs:
        net = outputs.pop()
        count += net in output_bits
        for load in loads[net]:
            kind, pins = cells[load]
            if BUFFER_PATTERN.match(kind):
                outputs += [n for pin, nets in pins if library[kind].pins[pin][0] == "output" for n in nets]
            else:
                count += 1
    return count


def netlist_area(path, library, dont_use):
    with open(path) as handle:
        if any(re.match(r"\s*assign\b", line) for line in handle):
            raise ValueError(f"{path} has assign statements, which this count does not follow")
    cells, output_bits = read_netlist(path, "ceq_top")
    unknown = sorted({kind for kind, _ in cells.values() if kind not in library})
    if unknown:
        raise ValueError(f"cells not in the Liberty files: {', '.join(unknown[:5])}")

    replacements = scan_equivalents(library, dont_use)
    figures = collections.Counter()
    for name, (kind, _) in cells.items():
        cell = library[kind]
        if cell.memory:
            figures["macros"] += 1
            figures["macro area"] += cell.area
            continue
        if BUFFER_PATTERN.match(kind):
            figures["buffers"] += 1
            continue
        figures["cells"] += 1
        if cell.pins and all(direction == "output" for direction, _ in cell.pins.values()):
            # The floorplan gives every constant load its own tie cell
            ties = constant_loads(cells, output_bits, library, name)
            figures["tie cells"] += ties
            figures["cell area"] += ties * cell.area
        elif kind in replacements:
            figures["scan flops"] += 1
            figures["cell area"] += library[replacements[kind]].area
        else:
            figures["cell area"] += cell.area
    if not figures["cells"]:
        raise ValueError(f"no standard cells in {path}")
    return figures


def database_area(path):
    """Cell and macro area of a floorplan database, from the LEF sizes, run under openroad -python."""
    script = (
        "import odb, os, sys\n"
        "db = odb.read_db(odb.dbDatabase.create(), sys.argv[1])\n"
        "block = db.getChip().getBlock() if db and db.getChip() else None\n"
        "if block is None:\n"
        "    print('no block'); sys.stdout.flush(); os._exit(1)\n"
        "dbu = block.getDbUnitsPerMicron()\n"
        "for inst in block.getInsts():\n"
        "    master = inst.getMaster()\n"
        "    print('macro' if master.isBlock() else 'cell', master.getWidth() * master.getHeight() / dbu / dbu)\n"
        "sys.stdout.flush(); os._exit(0)\n"
    )
    if not os.path.isfile(path):
        raise FileNotFoundError(f"no database at {path}")
    result = subprocess.run(["openroad", "-python", "-no_init", "-no_splash", "-exit", "/dev/stdin", path],
                            input=script, capture_output=True, text=True)
    figures = collections.Counter()
    for line in result.stdout.splitlines():
        match = re.fullmatch(r"(macro|cell) ([\d.e+-]+)", line)
        if match:
            figures[match.group(1) + "s"] += 1
            figures[match.group(1) + " area"] += float(match.group(2))
    if result.returncode != 0 or not figures["cells"]:
        raise ValueError(f"cannot read the instances of {path}: {result.stdout[-200:]}{result.stderr[-200:]}")
    return figures


def outline(area):
    """Whole rows from the die's aspect, then whole sites enough for the area."""
    core_target = area / UTILIZATION
    # (ASPECT * h - 2m)(h - 2m) = core_target, for the die height h
    b = -2 * MARGIN_UM * (ASPECT + 1)
    c = 4 * MARGIN_UM ** 2 - core_target
    die_height = (-b + math.sqrt(b * b - 4 * ASPECT * c)) / (2 * ASPECT)
    rows = round((die_height - 2 * MARGIN_UM) / ROW_UM)
    sites = math.ceil(core_target / (rows * ROW_UM) / SITE_UM - 1e-9)
    return core_target, sites, rows


def flow_core(sites, rows):
    """The rows initialize_floorplan makes: it moves the lower left corner up onto the site and row grid."""
    left = math.ceil(MARGIN_UM / SITE_UM - 1e-9) * SITE_UM
    bottom = math.ceil(MARGIN_UM / ROW_UM - 1e-9) * ROW_UM
    right = MARGIN_UM + sites * SITE_UM
    top = MARGIN_UM + rows * ROW_UM
    return math.floor((right - left) / SITE_UM + 1e-9), math.floor((top - bottom) / ROW_UM + 1e-9)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    source = parser.add_mutually_exclusive_group(required=True)
    source.add_argument("--netlist", help="the flat synthesized netlist (1_2_yosys.v)")
    source.add_argument("--odb", help="a floorplan database (2_1_floorplan.odb), after scan replacement")
    parser.add_argument("--config", required=True, help="flow settings that give LIB_FILES")
    parser.add_argument("--dont-use", default="", help="cells the flow may not use")
    parser.add_argument("--cell-area", type=float, help="standard-cell area in um2 in place of the measured one")
    args = parser.parse_args()

    try:
        if args.netlist:
            library = read_liberty(make_variables(args.config, ["LIB_FILES"])["LIB_FILES"].split())
            figures = netlist_area(args.netlist, library, set(args.dont_use.split()))
        else:
            figures = database_area(args.odb)
        if figures["macros"] != 10:
            raise ValueError(f"{figures['macros']} SRAM macros, expected 10")
    except (OSError, ValueError, KeyError, subprocess.CalledProcessError) as error:
        print(f"ERROR outline: {error}")
        return 1

    cell_area = figures["cell area"] if args.cell_area is None else args.cell_area
    area = cell_area + figures["macro area"]
    core_target, sites, rows = outline(area)
    core_width = sites * SITE_UM
    core_height = rows * ROW_UM
    flow_sites, flow_rows = flow_core(sites, rows)
    flow_area = flow_sites * SITE_UM * flow_rows * ROW_UM

    notes = []
    if args.netlist:
        notes.append(("synthesis", f"{figures['cells']:,} cells without {figures['buffers']:,} ABC buffers"))
        notes.append(("cells at the floorplan", f"{figures['cell area']:,.0f} um2, with {figures['scan flops']:,} scan "
                                                f"flops and {figures['tie cells']:,} tie cells"))
    else:
        notes.append(("cells at the floorplan", f"{figures['cell area']:,.0f} um2, {figures['cells']:,} cells"))
    if args.cell_area is not None:
        notes.append(("cell area taken", f"{cell_area:,.0f} um2"))
    notes.append(("macros", f"{figures['macro area']:,.0f} um2, {figures['macros']} macros"))
    notes.append((f"core for {UTILIZATION:.0%}", f"{core_target:,.0f} um2, {sites:,} sites by {rows:,} rows, "
                                                f"{core_width:.2f} x {core_height:.2f} um"))
    notes.append(("rows of the floorplan", f"{flow_sites:,} sites by {flow_rows:,} rows, {flow_area:,.0f} um2, "
                                           f"{100 * area / flow_area:.1f}%"))
    for label, text in notes:
        print(f"# {label:24s}{text}")
    print(f"export DIE_AREA = 0 0 {core_width + 2 * MARGIN_UM:.2f} {core_height + 2 * MARGIN_UM:.2f}")
    print(f"export CORE_AREA = {MARGIN_UM} {MARGIN_UM} {core_width + MARGIN_UM:.2f} {core_height + MARGIN_UM:.2f}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
