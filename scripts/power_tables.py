#!/usr/bin/env python3
"""Clock and load duty of every register group on the workload, and sign-off power by unit and cell group."""

import argparse
import collections
import json
import os
import re
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from unit_size import UNITS, Library, rst_table, unit_of_name, unit_of_port  # noqa: E402

GATE_CELL = "sg13g2_slgcp_1"
CLOCK_CELL = re.compile(r"sg13g2_(buf|inv|dlygate\w*)_\d+$")
TIE_CELL = re.compile(r"sg13g2_tie(hi|lo)$")
PHYSICAL_CELL = re.compile(r"sg13g2_(fill|decap|antenna|tap)\w*$")
SHARED = "shared"

# Columns of instances.tsv that the tables read, with total power in W
COLUMNS = {"instance": "instance name", "cell": "cell", "total_w": "total power"}

class TableError(ValueError):
    pass


def percent(value):
    return f"{100.0 * value:.1f}"


# Duty from the workload run

def read_run(path, counters, clocks):
    """Clock edges by clock and loads by counter from the monitored bench's log."""
    edges = {}
    loads = {}
    passed = False
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            line = line.rstrip("\n")
            if line.startswith("BENCH FAIL"):
                raise TableError(f"{path}:{number}: the workload run failed: {line}")
            if line == "BENCH PASS":
                passed = True
            if not line.startswith("POWER "):
                continue
            words = line.split()
            if len(words) == 4 and words[1] == "clock" and words[3].isdigit():
                edges[words[2]] = int(words[3])
            elif len(words) == 6 and words[1] == "counter" and all(word.isdigit() for word in words[2:3] + words[4:]):
                index = int(words[2])
                if index >= len(counters) or counters[index]["path"] != words[3]:
                    raise TableError(f"{path}:{number}: counter {words[2]} {words[3]} is not in the group list")
                loads[index] = (int(words[4]), int(words[5]))
            else:
                raise TableError(f"{path}:{number}: unparsed line {line!r}")
    if not passed:
        raise TableError(f"{path}: no BENCH PASS, the workload run did not end")
    missing = [name for name in clocks if name not in edges]
    missing += [counter["path"] for index, counter in enumerate(counters) if index not in loads]
    if missing:
        raise TableError(f"{path}: no count for {len(missing)} clocks and registers, such as {missing[:3]}")
    return edges, loads


def clock_label(names):
    """One clock by its name, several by a pattern with their number."""
    if len(names) == 1:
        return names[0]
    patterns = sorted({re.sub(r"\[\d+\]", "[*]", name) for name in names})
    if len(patterns) == 1:
        return f"{patterns[0]} ({len(names)})"
    if len(patterns) == 2:
        return f"{patterns[0]} and {patterns[1]} ({len(names)})"
    return f"{len(names)} clocks"


def duties(groups, counters, edges, loads, reference):
    """Per group its bits, clocks, share of cycles with its clock running and load duty, over its counters."""
    cycles = edges[reference]
    if cycles == 0:
        raise TableError(f"no {reference} edge counted in the run")
    rows = [dict(group, clocks=[], clock_bits=collections.Counter(), counted_bits=0, clocked=0.0, loaded=0.0, loads=0)
            for group in groups]
    for index, counter in enumerate(counters):
        bits, count = loads[index]
        clock_edges = edges[counter["clock"]]
        if count > clock_edges:
            raise TableError(f"{counter['path']} loads {count} times in {clock_edges} edges of its clock")
        row = rows[counter["group"]]
        row["clocks"].append(counter["clock"])
        row["clock_bits"][counter["clock"]] += bits
        row["counted_bits"] += bits
        row["clocked"] += bits * clock_edges / cycles
        row["loaded"] += bits * count / cycles
        row["loads"] += count
    for row in rows:
        if row["counted_bits"] != row["bits"]:
            raise TableError(f"{row['path']} has {row['bits']} bits, of which the bench counted {row['counted_bits']}")
        row["clock"] = clock_label(sorted(set(row["clocks"])))
        row["running"] = row["clocked"] / row["bits"] if row["bits"] else 0.0
        row["duty"] = row["loaded"] / row["clocked"] if row["clocked"] else 0.0
    return rows, cycles


def duty_text(rows, cycles, edges, reference, clocks, minimum_bits):
    clock_lines = []
    for name in clocks:
        bits = sum(row["clock_bits"][name] for row in rows)
        count = sum(1 for row in rows if name in row["clocks"])
        clock_lines.append([name, f"{edges[name]:,}", percent(edges[name] / cycles), f"{count}", f"{bits:,.0f}"])
    clock_table = rst_table(["clock", "edges", f"running (% of {reference})", "groups", "bits"], clock_lines)

    unit_lines = []
    total = collections.Counter()
    for unit in UNITS:
        part = [row for row in rows if row["unit"] == unit]
        line = collections.Counter(groups=len(part), bits=sum(row["bits"] for row in part),
                                   clocked=sum(row["clocked"] for row in part),
                                   loaded=sum(row["loaded"] for row in part))
        total.update(line)
        unit_lines.append([unit, line])
    unit_lines.append(["total", total])
    unit_table = rst_table(
        ["unit", "groups", "bits", "clocked bit-cycles", "loaded bit-cycles", "loaded (% of clocked)",
         "clocked, not loaded"],
        [[unit, f"{line['groups']}", f"{line['bits']:,}", f"{line['clocked']:,.0f}", f"{line['loaded']:,.0f}",
          percent(line["loaded"] / line["clocked"]) if line["clocked"] else "",
          f"{line['clocked'] - line['loaded']:,.0f}"] for unit, line in unit_lines])

    shown = sorted((row for row in rows if row["bits"] >= minimum_bits), key=lambda row: (-row["clocked"], row["path"]))
    group_table = rst_table(
        ["group", "unit", "bits", "clock", "running (%)", "loads", "load duty (%)", "clocked bit-cycles"],
        [[row["path"], row["unit"], f"{row['bits']}", row["clock"], percent(row["running"]), f"{row['loads']:,}",
          percent(row["duty"]), f"{row['clocked']:,.1f}"] for row in shown])
    small = [row for row in rows if row["bits"] < minimum_bits]
    small_table = rst_table(
        ["group", "unit", "bits", "clock", "running (%)", "loads", "load duty (%)"],
        [[row["path"], row["unit"], f"{row['bits']}", row["clock"], percent(row["running"]), f"{row['loads']:,}",
          percent(row["duty"])] for row in sorted(small, key=lambda row: (-row["clocked"], row["path"]))])

    return "\n\n".join([
        f"Register duty on the workload, over {cycles:,} {reference} cycles from the release of the resets to "
        f"the end of the run.",
        "Clocks. A gated clock runs in the cycles in which its gate passes an edge.",
        clock_table,
        "Units. Clocked bit-cycles are the bits weighted by the share of cycles in which their clock runs, and "
        "loaded bit-cycles the bits weighted by the share of cycles in which they take a new value, both per "
        f"{reference} cycle.",
        unit_table,
        f"Register groups of {minimum_bits} bits or more, by clocked bit-cycles. The load duty is the share of "
        "the group's own clock edges at which any bit changes. The elements of an array on several clocks are "
        "counted apart and summed, so its running share is the mean over its bits and its loads are those of its "
        "elements.",
        group_table,
        f"Register groups of fewer than {minimum_bits} bits.",
        small_table,
    ]) + "\n"


# Netlist

def read_verilog(path, top):
    """Cells of the top module as name -> (type, [(pin, net)]) and its output port bits."""
    with open(path) as handle:
        text = handle.read()
    match = re.search(rf"^module\s+{re.escape(top)}\b(.*?)^endmodule", text, re.S | re.M)
    if match is None:
        raise TableError(f"no module {top} in {path}")
    identifier = r"(?:\\\S+|[A-Za-z_][\w$]*)"
    instance = re.compile(rf"\s*([A-Za-z_]\w*)\s+({identifier})\s*\((.*)\)\s*$", re.S)
    pin = re.compile(rf"\.(\w+)\s*\(\s*(\{{[^}}]*\}}|{identifier}(?:\s*\[\d+\])?)?\s*\)")
    declaration = re.compile(rf"\s*(input|output|inout|wire)\b\s*(\[(\d+):(\d+)\])?\s*({identifier})\s*$", re.S)
    cells = {}
    outputs = set()
    for statement in match.group(1).split(";")[1:]:
        if not statement.strip():
            continue
        found = declaration.match(statement)
        if found:
            if found.group(1) == "output":
                name = found.group(5).lstrip("\\").strip()
                if found.group(2):
                    low, high = sorted((int(found.group(3)), int(found.group(4))))
                    outputs.update(f"{name}[{bit}]" for bit in range(low, high + 1))
                else:
                    outputs.add(name)
            continue
        found = instance.match(statement)
        if found is None:
            raise TableError(f"{path}: unparsed statement {' '.join(statement.split())[:80]!r}")
        pins = []
        body = found.group(3)
        for connection in pin.finditer(body):
            for net in (connection.group(2) or "").strip("{}").split(","):
                net = re.sub(r"\s+", "", net).lstrip("\\")
                if net and not re.match(r"\d+'", net):
                    pins.append((connection.group(1), net))
        if len(re.findall(r"\.\w+\s*\(", body)) != len(pin.findall(body)):
            raise TableError(f"{path}: unparsed connection of {found.group(2)}")
        cells[found.group(2).lstrip("\\").strip()] = (found.group(1), pins)
    if not cells:
        raise TableError(f"no cells in module {top} of {path}")
    return cells, outputs


def register_names(groups, aliases, memories):
    """Function from a flop's instance name to the index of its register group, or None."""
    arrays = {group["path"]: index for index, group in enumerate(groups) if group["path"] in memories}
    bit = re.compile(r"^(.*?)((?:\[\d+\])*)(?:\$_\w+)?$")

    def entry_offset(base):
        return aliases[base]["offset"] if base in aliases else 0

    def group_of(name):
        match = bit.match(name)
        if match is None:
            return None
        base = match.group(1)
        if base in arrays:
            return arrays[base]
        indices = [int(value) for value in re.findall(r"\d+", match.group(2))] or [entry_offset(base)]
        entry = aliases.get(base)
        if entry is None or len(indices) != 1:
            return None
        position = indices[0] - entry["offset"]
        if entry["upto"]:
            position = len(entry["owners"]) - 1 - position
        if not 0 <= position < len(entry["owners"]) or entry["owners"][position] < 0:
            return None
        return entry["owners"][position]

    return group_of


class Netlist:
    """Cells of the routed block by kind, with the unit of each and the register group of each flop."""

    def __init__(self, path, top, library, design, clock_ports):
        groups = design["groups"]
        self.cells, self.outputs = read_verilog(path, top)
        self.library = library
        unknown = sorted({kind for kind, _ in self.cells.values() if kind not in library.area})
        if unknown:
            raise TableError(f"cells of {path} not in the Liberty files: {', '.join(unknown[:5])}")
        self.drivers = {}
        self.loads = collections.defaultdict(list)
        for name, (kind, pins) in self.cells.items():
            for pin, net in pins:
                if pin in library.outputs[kind]:
                    self.drivers[net] = name
                else:
                    self.loads[net].append((name, pin))
        self.kind = {}
        self.unit = {}
        self.group = {}
        group_of = register_names(groups, design["aliases"], design["memories"])
        for name, (kind, _) in self.cells.items():
            if kind in library.macros:
                self.kind[name] = "SRAM"
                self.unit[name] = unit_of_name(name)
            elif kind == GATE_CELL:
                self.kind[name] = "clock gates"
            elif kind in library.storage:
                self.kind[name] = "registers"
                index = group_of(name) if kind in library.flops else None
                if index is not None:
                    self.group[name] = index
                    self.unit[name] = groups[index]["unit"]
                elif not name.startswith("_") and not name.startswith("scan_"):
                    self.unit[name] = unit_of_name(name)
            elif TIE_CELL.match(kind):
                self.kind[name] = "tie"
            else:
                self.kind[name] = "logic"
        self.clock_network(clock_ports)
        self.logic_units()

    def output_nets(self, name):
        kind, pins = self.cells[name]
        return [net for pin, net in pins if pin in self.library.outputs[kind]]

    def clock_network(self, clock_ports):
        """Buffers, inverters and gates on the clock nets, each with the sinks below it."""
        self.leaf_sinks = collections.defaultdict(list)
        order = []
        waiting = [(net, None) for net in clock_ports]
        seen = set()
        while waiting:
            net, parent = waiting.pop()
            for load, pin in self.loads.get(net, []):
                kind = self.cells[load][0]
                if load in seen:
                    continue
                if kind == GATE_CELL and pin != "CLK":
                    continue
                if kind == GATE_CELL or (CLOCK_CELL.match(kind) and self.kind[load] == "logic"):
                    seen.add(load)
                    order.append(load)
                    if kind != GATE_CELL:
                        self.kind[load] = "clock tree"
                    waiting += [(output, load) for output in self.output_nets(load)]
                elif kind in self.library.storage or kind in self.library.macros:
                    if parent is not None:
                        self.leaf_sinks[parent].append(load)
        self.clock_cells = order

        # Sink units below each clock cell, leaves first
        children = collections.defaultdict(list)
        for name in order:
            for net in self.output_nets(name):
                children[name] += [load for load, _ in self.loads.get(net, []) if load in seen]
        below = {}
        for name in reversed(order):
            units = collections.Counter()
            for sink in self.leaf_sinks[name]:
                units[self.unit.get(sink)] += 1
            for child in children[name]:
                units.update(below.get(child, {}))
            below[name] = units
        self.below = below

    def logic_units(self):
        """Logic and tie cells take the majority unit of their fan-out, as in the unit size table."""
        library = self.library
        fixed = {name for name in self.cells if name in self.unit}
        floating = [name for name in self.cells if name not in fixed and self.kind[name] not in
                    ("clock tree", "clock gates")]
        fanout = {}
        for name in floating:
            fanout[name] = [load for net in self.output_nets(name) for load, _ in self.loads.get(net, [])]
            fanout[name] += [unit_of_port(net) for net in self.output_nets(name)
                             if net in self.outputs and unit_of_port(net)]
        shares = {name: {self.unit[name]: 1.0} for name in fixed}
        waiting = {name: sum(1 for load in loads if load in fanout) for name, loads in fanout.items()}
        readers = collections.defaultdict(list)
        for name, loads in fanout.items():
            for load in loads:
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

        # Cells with no unit in their fan-out take that of their fan-in
        fanin = collections.defaultdict(list)
        for name in floating:
            kind, pins = self.cells[name]
            fanin[name] = [self.drivers[net] for pin, net in pins
                           if pin not in library.outputs[kind] and net in self.drivers]
        changed = True
        while changed:
            changed = False
            for name in floating:
                if name in shares:
                    continue
                total = collections.Counter()
                for driver in fanin[name]:
                    total.update(shares.get(driver, {}))
                if total:
                    shares[name] = dict(total)
                    changed = True
        for name in floating:
            if name in shares:
                self.unit[name] = max(sorted(shares[name]), key=shares[name].get)

        # Flops without a group take their unit like logic; clock cells take the unit of all their sinks
        for name in self.clock_cells:
            units = {unit for unit in self.below[name] if unit is not None}
            self.unit[name] = units.pop() if len(units) == 1 else SHARED
        missing = sorted(name for name in self.cells if name not in self.unit)
        if missing:
            raise TableError(f"{len(missing)} cells without a unit, such as {missing[:5]}")


# Power

def read_instances(path):
    """Power of each instance in mW, and its cell where the report names one."""
    with open(path) as handle:
        lines = [line.rstrip("\n") for line in handle if line.strip() and not line.startswith("#")]
    if not lines:
        raise TableError(f"{path} is empty")
    header = [word.strip() for word in lines[0].split("\t")]
    missing = [f"{name} ({what})" for name, what in COLUMNS.items() if name not in header]
    if missing:
        raise TableError(f"{path} has no {' and no '.join(missing)} column; its header is {', '.join(header)}")
    instance_column, cell_column, total_column = (header.index(name) for name in COLUMNS)
    power = {}
    cells = {}
    for number, line in enumerate(lines[1:], 2):
        words = line.split("\t")
        if len(words) != len(header):
            raise TableError(f"{path}:{number}: {len(words)} fields for {len(header)} columns")
        try:
            value = float(words[total_column]) * 1000.0
        except ValueError:
            raise TableError(f"{path}:{number}: total power {words[total_column]!r} is not a number") from None
        name = words[instance_column].strip()
        if name in power:
            raise TableError(f"{path}:{number}: instance {name} listed twice")
        power[name] = value
        cells[name] = words[cell_column].strip()
    if not power:
        raise TableError(f"{path} lists no instance")
    return power, cells


def power_text(netlist, power, cells, rows, largest):
    """Power by unit and kind, by SRAM, by register group, and the expected saving of a gate per group."""
    missing = sorted(name for name in netlist.cells if name not in power)
    if missing:
        raise TableError(f"{len(missing)} cells of the netlist have no power in the report, such as {missing[:5]}")
    changed = sorted(name for name, (kind, _) in netlist.cells.items() if cells[name] != kind)
    if changed:
        raise TableError(f"{len(changed)} cells differ between the netlist and the report, such as {changed[0]} "
                         f"({netlist.cells[changed[0]][0]} and {cells[changed[0]]})")
    physical = collections.Counter()
    for name in power:
        if name in netlist.cells:
            continue
        cell = cells[name]
        if not PHYSICAL_CELL.match(cell):
            raise TableError(f"instance {name} ({cell}) is not in the netlist and is no fill, tap or antenna cell")
        physical[cell] += power[name]
    total = sum(power.values())

    kinds = ["clock tree", "clock gates", "registers", "logic", "SRAM", "tie"]
    table = collections.defaultdict(collections.Counter)
    for name, kind in netlist.kind.items():
        table[netlist.unit[name]][kind] += power[name]
    units = UNITS + ([SHARED] if SHARED in table else [])
    lines = []
    column_total = collections.Counter()
    for unit in units:
        row = table[unit]
        column_total.update(row)
        lines.append([unit] + [f"{row[kind]:.3f}" for kind in kinds] + [f"{sum(row.values()):.3f}"])
    lines.append(["fill, tap, antenna"] + [""] * len(kinds) + [f"{sum(physical.values()):.3f}"])
    lines.append(["total"] + [f"{column_total[kind]:.3f}" for kind in kinds] + [f"{total:.3f}"])
    unit_table = rst_table(["unit"] + kinds + ["total"], lines)

    macro_lines = [[name, netlist.cells[name][0], f"{power[name]:.3f}"]
                   for name in sorted(netlist.cells) if netlist.kind[name] == "SRAM"]
    macro_table = rst_table(["SRAM", "macro", "power (mW)"], macro_lines)

    # Flop power and leaf clock buffer share of each group
    flops = collections.Counter()
    count = collections.Counter()
    leaf = collections.Counter()
    for name, index in netlist.group.items():
        flops[index] += power[name]
        count[index] += 1
    for buffer, sinks in netlist.leaf_sinks.items():
        if netlist.kind[buffer] != "clock tree" or not sinks:
            continue
        for sink in sinks:
            if sink in netlist.group:
                leaf[netlist.group[sink]] += power[buffer] / len(sinks)
    unmapped = [name for name in netlist.cells if netlist.kind[name] == "registers" and name not in netlist.group]
    register_power = sum(power[name] for name in netlist.cells if netlist.kind[name] == "registers")
    register_lines = []
    for unit in units:
        part = [index for index in flops if rows[index]["unit"] == unit]
        if part:
            register_lines.append([unit, "all groups", f"{sum(count[index] for index in part):,}",
                                   f"{sum(flops[index] for index in part):.3f}",
                                   f"{sum(leaf[index] for index in part):.3f}"])
    register_lines.append(["", "registers without a group", f"{len(unmapped):,}",
                           f"{sum(power[name] for name in unmapped):.3f}", ""])
    for index in sorted(flops, key=lambda index: -flops[index])[:largest]:
        register_lines.append([rows[index]["unit"], rows[index]["path"], f"{count[index]}", f"{flops[index]:.3f}",
                               f"{leaf[index]:.3f}"])
    register_table = rst_table(["unit", "group", "cells", "flop power (mW)", "leaf clock share (mW)"],
                               register_lines)

    saving_lines = []
    saving_total = 0.0
    candidates = sorted(flops, key=lambda index: -(1.0 - rows[index]["duty"]) * (flops[index] + leaf[index]))
    for index in candidates[:largest]:
        row = rows[index]
        saving = (1.0 - row["duty"]) * (flops[index] + leaf[index])
        saving_total += saving
        saving_lines.append([row["path"], row["unit"], row["clock"], percent(row["running"]), percent(row["duty"]),
                             f"{flops[index] + leaf[index]:.3f}", f"{saving:.3f}"])
    saving_lines.append(["these groups", "", "", "", "", "", f"{saving_total:.3f}"])
    saving_table = rst_table(["group", "unit", "clock", "running (%)", "load duty (%)", "flop and leaf (mW)",
                              "expected saving (mW)"], saving_lines)

    tree = [name for name in netlist.clock_cells if netlist.kind[name] == "clock tree"]
    named = sum(1 for name in tree if re.match(r"clk(buf|load)", name))
    return "\n\n".join([
        f"Power by unit and cell group in mW, {total:.3f} mW in all. The clock tree is the {len(tree):,} buffers, "
        f"inverters and delay cells on the clock nets ({named:,} of them named by the tree builder). Each goes to "
        f"the unit of all the registers and SRAMs below it, and to the shared row when those belong to more than "
        f"one unit. Logic and tie cells take the majority unit of their fan-out.",
        unit_table,
        "SRAMs.",
        macro_table,
        f"Register cells by unit and the {largest} largest register groups, with each group's share of the leaf "
        f"clock buffers that drive it. Register cells total {register_power:.3f} mW.",
        register_table,
        "Expected saving of a clock gate for each group, (1 - load duty) x (flop power + leaf clock share), where "
        "the load duty is the share of the group's present clock edges at which it takes a new value.",
        saving_table,
    ]) + "\n"


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--groups", required=True, help="group list of scripts/power_monitor.py")
    parser.add_argument("--run", required=True, help="log of the workload run with the power monitor")
    parser.add_argument("--instances", help="instances.tsv of a sign-off power run")
    parser.add_argument("--netlist", help="routed netlist that the power run read")
    parser.add_argument("--liberty", action="append", default=[], help="Liberty files of the netlist's cells")
    parser.add_argument("--minimum-bits", type=int, default=8)
    parser.add_argument("--largest", type=int, default=30)
    parser.add_argument("--out")
    args = parser.parse_args()

    try:
        if bool(args.instances) != bool(args.netlist):
            raise TableError("the power tables need both --instances and --netlist")
        if args.instances:
            power, cells = read_instances(args.instances)
            if not args.liberty:
                raise TableError("the power tables need the Liberty files of the netlist (--liberty)")
        with open(args.groups) as handle:
            design = json.load(handle)
        edges, loads = read_run(args.run, design["counters"], design["clocks"])
        rows, cycles = duties(design["groups"], design["counters"], edges, loads, design["reference"])
        text = duty_text(rows, cycles, edges, design["reference"], design["clocks"], args.minimum_bits)
        if args.instances:
            netlist = Netlist(args.netlist, design["top"], Library(args.liberty), design,
                              [name for name in design["clocks"] if not design["clocks"][name].endswith(".GCLK")])
            text += "\n" + power_text(netlist, power, cells, rows, args.largest)
    except (OSError, KeyError, ValueError) as error:
        print(f"ERROR power tables: {error}")
        return 1

    print(text, end="")
    if args.out:
        with open(args.out, "w") as handle:
            handle.write(text)
    return 0


if __name__ == "__main__":
    sys.exit(main())
