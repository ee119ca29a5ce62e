#!/usr/bin/env python3
"""Standard cells and area of ceq_top by unit, from the flat synthesized netlist."""

import argparse
import collections
import os
import re
import sys

UNITS = ["lane", "band builder", "header correlator", "interpolator", "register file", "frame control", "output"]

# Instance name prefix to unit, first match wins
UNIT_PREFIXES = [
    ("u_lane_", "lane"),
    ("u_band.", "band builder"),
    ("u_hdr_corr.", "header correlator"),
    ("u_interp.", "interpolator"),
    ("u_axil_regs.", "register file"),
    ("u_frame_ctrl.", "frame control"),
    ("u_rx_writer.", "frame control"),
    ("u_reset_sync_", "frame control"),
    ("u_tap_skid.", "frame control"),
    ("u_gate_sample.", "frame control"),
    ("u_gate_dft_word.", "frame control"),
    ("u_out.", "output"),
    ("u_symbol_skid.", "output"),
]

# Output ports, for logic that drives a port directly
PORT_PREFIXES = [
    ("s_axi_", "register file"),
    ("sym_", "output"),
    ("tap_", "frame control"),
    ("sync_ready", "frame control"),
    ("dft_ready", "frame control"),
]

# The floorplan's remove_buffers takes out every one of these
BUFFER_PATTERN = re.compile(r"sg13g2_(buf_\d+|dlygate\w+)$")

MACRO_ROLES = [
    (re.compile(r"u_hdr_corr\.u_hdr_ram\."), "header sample RAM"),
    (re.compile(r"u_interp\.g_resp_ram\[\d+\]\."), "response RAMs"),
    (re.compile(r"u_lane_\d+\.g_bank\[\d+\]\.u_rx_[ab]\."), "receive buffers A and B"),
    (re.compile(r"u_lane_\d+\.g_bank\[\d+\]\.u_weight\."), "weight RAM"),
]


class Library:
    """Area, output pins and storage of each Liberty cell."""

    def __init__(self, paths):
        self.area = {}
        self.outputs = collections.defaultdict(set)
        self.storage = set()
        self.flops = set()
        self.macros = set()
        for path in paths:
            self.read(path)

    def read(self, path):
        with open(path) as handle:
            text = handle.read()
        cell = None
        depth = 0
        cell_depth = 0
        pins = []
        token = re.compile(r"(\{|\}|\b(cell|pin|bus)\s*\(\s*\"?([^\s\")]+)\"?\s*\)|\b(area|direction)\s*:\s*\"?([\w.]+)|"
                           r"\b(ff|latch|memory)\s*\(|\bclock_gating_integrated_cell\b)")
        for match in token.finditer(text):
            word = match.group(0)
            if word == "{":
                depth += 1
            elif word == "}":
                depth -= 1
                while pins and pins[-1][1] > depth:
                    pins.pop()
                if cell is not None and depth < cell_depth:
                    cell = None
            elif match.group(2) == "cell":
                cell = match.group(3)
                cell_depth = depth + 1
            elif cell is None:
                continue
            elif match.group(2) in ("pin", "bus"):
                pins.append((re.sub(r"\[.*", "", match.group(3)), depth + 1))
            elif match.group(4) == "area" and depth == cell_depth:
                self.area[cell] = float(match.group(5))
            elif match.group(4) == "direction" and pins and match.group(5) == "output":
                self.outputs[cell].add(pins[-1][0])
            elif match.group(6) == "memory":
                self.macros.add(cell)
            elif match.group(6) or word == "clock_gating_integrated_cell":
                self.storage.add(cell)
                if match.group(6) == "ff":
                    self.flops.add(cell)


def net_name(text):
    name = text.strip().replace("\\", "").replace(" ", "")
    if ":" in name:
        raise ValueError(f"part select in a connection: {text!r}")
    return name


def connection_nets(expression):
    expression = expression.strip()
    if expression.startswith("{"):
        parts = expression.strip("{} ").split(",")
    else:
        parts = [expression]
    return [net_name(part) for part in parts if part.strip() and not re.match(r"\s*\d+'", part)]


def read_netlist(path, top):
    """Cells as name -> (type, [(pin, [net])]) and the output port bits of the top module."""
    cells = {}
    output_bits = set()
    instance = re.compile(r"^\s+([A-Za-z_]\w*)\s+(\\\S+|[A-Za-z_]\w*)\s*\($")
    connection = re.compile(r"^\s+\.(\w+)\((.*)\),?$")
    port = re.compile(r"^\s+output\s+(?:\[(\d+):(\d+)\]\s+)?(\\\S+|\w+)\s*;")
    inside = False
    current = None
    with open(path) as handle:
        for line in handle:
            if not inside:
                inside = re.match(rf"^module\s+{re.escape(top)}\s*\(", line) is not None
                continue
            if line.startswith("endmodule"):
                break
            if current is not None:
                match = connection.match(line)
                if match:
                    current[1].append((match.group(1), connection_nets(match.group(2))))
                elif line.strip() == ");":
                    current = None
                else:
                    raise ValueError(f"unparsed line in an instance: {line.rstrip()}")
                continue
            match = port.match(line)
            if match:
                name = net_name(match.group(3))
                if match.group(1) is None:
                    output_bits.add(name)
                else:
                    low, high = sorted((int(match.group(1)), int(match.group(2))))
                    output_bits.update(f"{name}[{bit}]" for bit in range(low, high + 1))
                continue
            match = instance.match(line)
            if match and match.group(1) not in ("module", "input", "output", "wire", "assign"):
                name = net_name(match.group(2))
                current = (match.group(1), [])
                cells[name] = current
    if not cells:
        raise ValueError(f"no cells of module {top} in {path}")
    return cells, output_bits


def unit_of_name(name):
    for prefix, unit in UNIT_PREFIXES:
        if name.startswith(prefix):
            return unit
    if name.startswith("u_"):
        raise ValueError(f"no unit for instance {name}")
    return "frame control"


def unit_of_port(bit):
    for prefix, unit in PORT_PREFIXES:
        if bit.startswith(prefix):
            return unit
    return None


def macro_role(name):
    for pattern, role in MACRO_ROLES:
        if pattern.match(name):
            return role
    raise ValueError(f"no role for macro {name}")


def attribute(cells, output_bits, library):
    """Unit of every cell.

    Registers, clock gates and macros take the unit in their names. Each logic cell then takes the unit that
    receives the largest share of its fan-out, where a register or macro input counts for its own unit and a
    logic cell input passes on that cell's shares, so shared logic goes by majority. Logic that reaches no
    register takes the majority of its fan-in.
    """
    drivers = {}
    loads = collections.defaultdict(list)
    for name, (kind, pins) in cells.items():
        if kind not in library.area:
            raise ValueError(f"cell {name} of type {kind} is not in the Liberty files")
        for pin, nets in pins:
            for net in nets:
                if pin in library.outputs[kind]:
                    drivers[net] = name
                else:
                    loads[net].append(name)

    fixed = {name for name, (kind, _) in cells.items()
             if kind in library.storage or kind in library.macros or not name.startswith("_")}
    shares = {name: {unit_of_name(name): 1.0} for name in fixed}
    fanout = {}
    for name, (kind, pins) in cells.items():
        if name in fixed:
            continue
        fanout[name] = [load for pin, nets in pins if pin in library.outputs[kind]
                        for net in nets for load in loads[net]]
        fanout[name] += [unit_of_port(net) for pin, nets in pins if pin in library.outputs[kind]
                         for net in nets if net in output_bits and unit_of_port(net)]

    # Reverse topological order over the logic
    waiting = {name: sum(1 for load in loads_of if load in fanout) for name, loads_of in fanout.items()}
    readers = collections.defaultdict(list)
    for name, loads_of in fanout.items():
        for load in loads_of:
            if load in fanout:
                readers[load].append(name)
    ready = [name for name, count in waiting.items() if count == 0]
    while ready:
        name = ready.pop()
        total = collections.Counter()
        for load in fanout[name]:
            if load in UNITS:
                total[load] += 1.0
            elif load in shares:
                total.update(shares[load])
        if total:
            weight = sum(total.values())
            shares[name] = {unit: value / weight for unit, value in total.items()}
        for reader in readers[name]:
            waiting[reader] -= 1
            if waiting[reader] == 0:
                ready.append(reader)

    # Logic without a register in its fan-out, by fan-in
    fanin = collections.defaultdict(list)
    for name, (kind, pins) in cells.items():
        for pin, nets in pins:
            if pin not in library.outputs[kind]:
                fanin[name] += [drivers[net] for net in nets if net in drivers]
    by_fanin = set()
    changed = True
    while changed:
        changed = False
        for name in fanout:
            if name in shares:
                continue
            total = collections.Counter()
            for driver in fanin[name]:
                total.update(shares.get(driver, {}))
            if total:
                shares[name] = dict(total)
                by_fanin.add(name)
                changed = True

    units = {name: max(sorted(shares[name]), key=shares[name].get) if name in shares else None for name in cells}
    counts = collections.Counter()
    for name in fanout:
        if name not in shares:
            continue
        if not BUFFER_PATTERN.match(cells[name][0]):
            counts["logic"] += 1
            counts["shared"] += len(shares[name]) > 1
            counts["by fan-in"] += name in by_fanin
    return units, counts


def liberty_files(config):
    sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
    from check_floorplan import make_variables

    return make_variables(config, ["LIB_FILES"])["LIB_FILES"].split()


def size_table(cells, units, library):
    rows = {unit: collections.Counter() for unit in UNITS}
    macros = collections.defaultdict(collections.Counter)
    for name, (kind, _) in cells.items():
        area = library.area[kind]
        if kind in library.macros:
            role = macro_role(name)
            macros[(role, kind)]["count"] += 1
            macros[(role, kind)]["area"] += area
            continue
        row = rows[units[name]]
        if BUFFER_PATTERN.match(kind):
            row["buffers"] += 1
            continue
        row["cells"] += 1
        row["area"] += area
        if kind in library.flops:
            row["registers"] += 1
    return rows, macros


def rst_table(header, lines):
    widths = [max(len(str(row[column])) for row in [header] + lines) for column in range(len(header))]
    rule = "  ".join("=" * width for width in widths)

    numeric = [all(re.fullmatch(r"[\d,.]*", str(row[column])) for row in lines) for column in range(len(header))]

    def row_text(row):
        return "  ".join(str(cell).rjust(width) if numeric[column] else str(cell).ljust(width)
                         for column, (cell, width) in enumerate(zip(row, widths))).rstrip()

    return "\n".join([rule, row_text(header), rule] + [row_text(row) for row in lines] + [rule])


def report(rows, macros, counts):
    total = collections.Counter()
    lines = []
    for unit in UNITS:
        row = rows[unit]
        total.update(row)
        lines.append([unit, f"{row['registers']:,}", f"{row['cells']:,}", f"{row['area']:,.0f}", f"{row['buffers']:,}"])
    lines.append(["total", f"{total['registers']:,}", f"{total['cells']:,}", f"{total['area']:,.0f}",
                  f"{total['buffers']:,}"])
    cells_text = rst_table(["unit", "registers", "cells", "area (um2)", "ABC buffers"], lines)

    macro_lines = []
    macro_total = collections.Counter()
    for (role, kind), row in sorted(macros.items(), key=lambda item: (-item[1]["area"], item[0])):
        macro_total.update(row)
        macro_lines.append([role, kind, f"{row['count']}", f"{row['area']:,.0f}"])
    macro_lines.append(["total", "", f"{macro_total['count']}", f"{macro_total['area']:,.0f}"])
    macro_text = rst_table(["role", "macro", "count", "area (um2)"], macro_lines)
    notes = (f"{counts['shared']:,} of {counts['logic']:,} logic cells feed more than one unit and went by majority, "
             f"{counts['by fan-in']:,} reach no register and went by fan-in.")
    return cells_text + "\n\n" + notes + "\n\n" + macro_text + "\n"


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("netlist")
    parser.add_argument("--config", required=True, help="flow settings that give LIB_FILES")
    parser.add_argument("--top", default="ceq_top")
    parser.add_argument("--out")
    args = parser.parse_args()

    try:
        library = Library(liberty_files(args.config))
        cells, output_bits = read_netlist(args.netlist, args.top)
        units, counts = attribute(cells, output_bits, library)
        missing = sorted(name for name, unit in units.items() if unit is None)
        if missing:
            raise ValueError(f"{len(missing)} cells without a unit, such as {missing[:5]}")
        rows, macros = size_table(cells, units, library)
    except (OSError, ValueError) as error:
        print(f"ERROR unit size: {error}")
        return 1

    text = report(rows, macros, counts)
    print(text, end="")
    if args.out:
        with open(args.out, "w") as handle:
            handle.write(text)
    return 0


if __name__ == "__main__":
    sys.exit(main())
