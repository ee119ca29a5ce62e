#!/usr/bin/env python3
"""Trace the scan chains of a flat gate-level netlist, or write a copy with one chain cut."""

import argparse
import re
import sys

TOKEN = re.compile(r"\\\S+|[A-Za-z_][\w$]*(?:\[\d+\])?|\d+'[bBhHdD][0-9a-fA-FxXzZ_]+|\d+|\S")


class ChainError(Exception):
    pass


# Liberty
def read_liberty(paths):
    cells = {}
    for path in paths:
        cell = None
        pin = None
        depth = 0
        cell_depth = pin_depth = None
        with open(path) as handle:
            for line in handle:
                stripped = line.strip()
                match = re.match(r'cell\s*\(\s*"?([\w]+)"?\s*\)', stripped)
                if match and cell is None:
                    cell = {"inputs": [], "outputs": {}, "kind": "logic"}
                    cells[match.group(1)] = cell
                    cell_depth = depth
                elif cell is not None:
                    match = re.match(r'pin\s*\(\s*"?([\w\[\]]+)"?\s*\)', stripped)
                    if match and pin is None:
                        pin = match.group(1)
                        pin_depth = depth
                    elif re.match(r"(ff|ff_bank)\s*\(", stripped):
                        cell["kind"] = "flop"
                    elif re.match(r"latch\s*\(", stripped):
                        cell["kind"] = "latch"
                    elif re.match(r"clock_gating_integrated_cell\s*:", stripped):
                        cell["kind"] = "clock_gate"
                    elif pin is not None and depth == pin_depth + 1:
                        match = re.match(r'direction\s*:\s*"?(\w+)"?', stripped)
                        if match and match.group(1) == "input":
                            cell["inputs"].append(pin)
                        elif match and match.group(1) == "output":
                            cell["outputs"].setdefault(pin, None)
                        match = re.match(r'function\s*:\s*"([^"]*)"', stripped)
                        if match:
                            cell["outputs"][pin] = match.group(1).replace(" ", "")
                depth += stripped.count("{") - stripped.count("}")
                if pin is not None and depth <= pin_depth:
                    pin = None
                if cell is not None and depth <= cell_depth:
                    cell = None
    if not cells:
        raise ChainError("no cells read from the Liberty files")
    for cell in cells.values():
        outputs = list(cell["outputs"].items())
        cell["follow"] = None
        if cell["kind"] == "logic" and len(cell["inputs"]) == 1 and len(outputs) == 1:
            source = cell["inputs"][0]
            output, function = outputs[0]
            if function in (source, f"({source})"):
                cell["follow"] = (source, output, 0)
            elif function in (f"!{source}", f"!({source})", f"{source}'", f"({source})'"):
                cell["follow"] = (source, output, 1)
    return cells


# Netlist
class Netlist:
    def __init__(self, path, cells):
        with open(path) as handle:
            text = handle.read()
        text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S)
        text = re.sub(r"//[^\n]*", " ", text)
        self.tokens = [t.rstrip() if t.startswith("\\") else t for t in TOKEN.findall(text)]
        self.cells = cells
        self.instances = {}
        self.loads = {}
        self.drivers = {}
        self.inputs = set()
        self.outputs = set()
        self.modules = 0
        self.parse()

    @staticmethod
    def name(token):
        return token[1:] if token.startswith("\\") else token

    def parse(self):
        tokens = self.tokens
        position = 0
        count = len(tokens)
        while position < count:
            token = tokens[position]
            if token == "module":
                self.modules += 1
                if self.modules > 1:
                    raise ChainError("the netlist has more than one module, a flat netlist is needed")
                position = tokens.index(";", position) + 1
            elif token in ("input", "output", "inout", "wire"):
                end = tokens.index(";", position)
                statement = tokens[position + 1:end]
                width = None
                if statement and statement[0] == "[":
                    width = (int(statement[1]), int(statement[3]))
                    statement = statement[5:]
                for item in statement:
                    if item == ",":
                        continue
                    base = self.name(item)
                    if width is None:
                        bits = [base]
                    else:
                        low, high = sorted(width)
                        bits = [f"{base}[{i}]" for i in range(low, high + 1)]
                    if token == "input":
                        self.inputs.update(bits)
                    elif token == "output":
                        self.outputs.update(bits)
                    elif token == "inout":
                        raise ChainError(f"inout port {base} is not handled")
                position = end + 1
            elif token == "assign":
                end = tokens.index(";", position)
                raise ChainError(f"assign statement {' '.join(tokens[position:end])} is not handled")
            elif token == "endmodule":
                position += 1
            else:
                position = self.instance(position)
        if self.modules != 1:
            raise ChainError("no module in the netlist")

    def instance(self, position):
        tokens = self.tokens
        master = tokens[position]
        name = self.name(tokens[position + 1])
        if tokens[position + 2] != "(":
            raise ChainError(f"unparsed statement at {master} {name}")
        if master not in self.cells:
            raise ChainError(f"cell {master} of {name} is not in the Liberty files")
        cell = self.cells[master]
        pins = {}
        position += 3
        while tokens[position] != ")":
            if tokens[position] == ",":
                position += 1
                continue
            if tokens[position] != "." or tokens[position + 2] != "(":
                raise ChainError(f"unparsed connection in {name}")
            pin = tokens[position + 1]
            position += 3
            depth = 1
            bits = []
            while depth:
                token = tokens[position]
                if token in "({":
                    depth += token == "("
                elif token == ")":
                    depth -= 1
                elif token not in ",}":
                    bits.append(self.name(token))
                position += 1
            if len(bits) == 1:
                net = bits[0]
                pins[pin] = net
                if pin in cell["outputs"]:
                    self.drivers[net] = (name, pin)
                else:
                    self.loads.setdefault(net, []).append((name, pin))
            else:
                for net in bits:
                    self.loads.setdefault(net, []).append((name, pin))
        if tokens[position + 1] != ";":
            raise ChainError(f"unparsed end of {name}")
        self.instances[name] = (master, pins)
        return position + 2

    def master(self, name):
        return self.cells[self.instances[name][0]]

    def pin(self, name, pin):
        return self.instances[name][1].get(pin)


# Tracing
def scan_cell(cells, master):
    cell = cells[master]
    return cell["kind"] == "flop" and "SCD" in cell["inputs"] and "SCE" in cell["inputs"]


def lockup_cell(cells, master):
    cell = cells[master]
    return cell["kind"] == "latch" and "GATE_N" in cell["inputs"] and "D" in cell["inputs"]


def next_stage(netlist, net):
    """Scan loads reached from a net through buffers and inverters, with the inversion on the way."""
    found = []
    pending = [(net, 0)]
    seen = set()
    while pending:
        net, parity = pending.pop()
        if net in seen:
            continue
        seen.add(net)
        if net in netlist.outputs and net.startswith("scan_out["):
            found.append(("port", net, parity))
        for name, pin in netlist.loads.get(net, []):
            master, pins = netlist.instances[name]
            cell = netlist.cells[master]
            if cell["follow"] and pin == cell["follow"][0]:
                output = pins.get(cell["follow"][1])
                if output is not None:
                    pending.append((output, parity ^ cell["follow"][2]))
            elif pin == "SCD" and scan_cell(netlist.cells, master):
                found.append(("flop", name, parity))
            elif pin == "D" and lockup_cell(netlist.cells, master):
                found.append(("latch", name, parity))
    return found


def source(netlist, net, through_gates, cache):
    """Port behind a net through buffers, inverters and, if asked, clock gates, with the inversion."""
    path = []
    seen = set()
    parity = 0
    root, tail = None, 0
    while True:
        if net in cache:
            root, tail = cache[net]
            break
        if net in netlist.inputs:
            root = net
            break
        if net is None or net in seen or net not in netlist.drivers:
            break
        seen.add(net)
        path.append((net, parity))
        name, _ = netlist.drivers[net]
        cell = netlist.master(name)
        if cell["follow"]:
            parity ^= cell["follow"][2]
            net = netlist.pin(name, cell["follow"][0])
        elif through_gates and cell["kind"] == "clock_gate":
            net = netlist.pin(name, "CLK")
        else:
            break
    total = parity ^ tail
    for step, step_parity in path:
        cache[step] = (root, total ^ step_parity) if root else (None, 0)
    return (root, total) if root else (None, 0)


def trace(netlist, chain_count):
    errors = []
    inputs = sorted(int(p[8:-1]) for p in netlist.inputs if re.fullmatch(r"scan_in\[\d+\]", p))
    outputs = sorted(int(p[9:-1]) for p in netlist.outputs if re.fullmatch(r"scan_out\[\d+\]", p))
    if "scan_en" not in netlist.inputs:
        errors.append("no scan_en port")
    if inputs != list(range(chain_count)) or outputs != list(range(chain_count)):
        errors.append(f"{len(inputs)} scan inputs and {len(outputs)} scan outputs, {chain_count} chains expected")

    chains = []
    used = {}
    clock_cache = {}
    enable_cache = {}
    for index in inputs:
        net = f"scan_in[{index}]"
        parity = 0
        stages = []
        while True:
            found = next_stage(netlist, net)
            if not found:
                where = stages[-1][1] if stages else f"scan_in[{index}]"
                errors.append(f"chain {index} broken after {where}")
                break
            if len(found) > 1:
                where = stages[-1][1] if stages else f"scan_in[{index}]"
                errors.append(f"chain {index} branches after {where} to {len(found)} scan loads")
                break
            kind, name, inversion = found[0]
            parity ^= inversion
            if kind == "port":
                if name != f"scan_out[{index}]":
                    errors.append(f"chain {index} ends at {name}")
                stages.append((kind, name))
                break
            if name in used:
                errors.append(f"chain {index} reaches {name} of chain {used[name]} again")
                break
            used[name] = index
            stages.append((kind, name))
            net = netlist.pin(name, "Q")
            if net is None:
                errors.append(f"chain {index} stops at {name}, whose Q is open")
                break
        chains.append({"index": index, "stages": stages, "invert": parity})

    # Cells outside every chain
    missing = [n for n, (m, _) in netlist.instances.items() if scan_cell(netlist.cells, m) and n not in used]
    if missing:
        errors.append(f"{len(missing)} scan flops in no chain, first {missing[0]}")

    # Scan enable, clock domains and synchronizers along each chain
    for chain in chains:
        index = chain["index"]
        members = [s for s in chain["stages"] if s[0] != "port"]
        previous_root = None
        previous_kind = None
        for position, (kind, name) in enumerate(members):
            if kind == "flop":
                root, inversion = source(netlist, netlist.pin(name, "SCE"), False, enable_cache)
                if root != "scan_en" or inversion:
                    errors.append(f"chain {index}: SCE of {name} is not driven by scan_en")
                root, _ = source(netlist, netlist.pin(name, "CLK"), True, clock_cache)
                if root is None:
                    errors.append(f"chain {index}: clock of {name} reaches no port")
                elif previous_root and root != previous_root and previous_kind != "latch":
                    errors.append(f"chain {index}: {name} on {root} follows a {previous_root} flop without a lockup latch")
                previous_root = root
            else:
                root, _ = source(netlist, netlist.pin(name, "GATE_N"), True, clock_cache)
                if root != previous_root:
                    errors.append(f"chain {index}: lockup latch {name} opens on {root}, not on {previous_root}")
            previous_kind = kind
            if "first_stage" in name:
                second = name.replace("first_stage", "second_stage")
                if position + 1 >= len(members) or members[position + 1][1] != second:
                    errors.append(f"chain {index}: {name} is not followed by {second}")
            if "second_stage" in name:
                if position + 1 == len(members):
                    errors.append(f"chain {index} ends on synchronizer {name}")
                elif members[position + 1][0] == "latch":
                    errors.append(f"chain {index}: synchronizer {name} stands beside a lockup latch")
            if "first_stage" in name and position > 0 and members[position - 1][0] == "latch":
                errors.append(f"chain {index}: synchronizer {name} stands beside a lockup latch")
        chain["flops"] = sum(1 for s in members if s[0] == "flop")
        chain["latches"] = sum(1 for s in members if s[0] == "latch")

    # Balance
    complete = [c for c in chains if c["stages"] and c["stages"][-1][0] == "port"]
    if len(complete) != chain_count:
        errors.append(f"{len(complete)} complete chains, {chain_count} expected")
    else:
        lengths = [c["flops"] + c["latches"] for c in chains]
        allowed = 1 + max(c["latches"] for c in chains)
        if max(lengths) - min(lengths) > allowed:
            errors.append(f"chain lengths {min(lengths)} to {max(lengths)} differ by more than {allowed}")
    return chains, errors


# Cut copy
def cut(netlist_path, chains, chain_index, output_path):
    flops = [name for kind, name in chains[chain_index]["stages"] if kind == "flop"]
    victim = flops[len(flops) // 2]
    with open(netlist_path) as handle:
        text = handle.read()
    escaped = "\\" + victim + " " if not re.fullmatch(r"[A-Za-z_]\w*", victim) else victim
    start = text.find(" " + escaped + " (")
    if start < 0:
        start = text.find(" " + escaped + "(")
    if start < 0:
        raise ChainError(f"instance {victim} not found in the text")
    end = text.index(";", start)
    statement = text[start:end]
    changed = re.sub(r"\.SCD\((\\\S+ |[^()]+)\)", ".SCD(1'b0)", statement, count=1)
    if changed == statement:
        raise ChainError(f"no SCD connection on {victim}")
    with open(output_path, "w") as handle:
        handle.write(text[:start] + changed + text[end:])
    return victim


def main():
    # An uncaught exception would exit with 1, which reads as a finding, so every crash is turned into 2.
    try:
        return run()
    except Exception as error:
        print(f"SCAN-TRACE FAIL cannot run, {type(error).__name__}: {error}")
        return 2


def run():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("netlist")
    parser.add_argument("--liberty", action="append", required=True)
    parser.add_argument("--chains", type=int, default=8)
    parser.add_argument("--order", help="file for each chain's cells in shift order")
    parser.add_argument("--plusargs", help="file for the testbench's expected lengths")
    parser.add_argument("--cut", type=int, metavar="CHAIN", help="write a copy with this chain cut")
    parser.add_argument("--cut-output")
    arguments = parser.parse_args()

    cells = read_liberty(arguments.liberty)
    netlist = Netlist(arguments.netlist, cells)
    chains, errors = trace(netlist, arguments.chains)

    if arguments.cut is not None:
        if errors or not 0 <= arguments.cut < len(chains):
            print("SCAN-TRACE FAIL the netlist to cut is not clean, or has no such chain")
            return 2
        victim = cut(arguments.netlist, chains, arguments.cut, arguments.cut_output)
        print(f"scan chain {arguments.cut} cut at the SCD pin of {victim}")
        return 0

    print(f"{'chain':>5} {'flops':>6} {'latches':>7} {'inverted':>8}  first flop / last flop")
    for chain in chains:
        flops = [n for k, n in chain["stages"] if k == "flop"]
        ends = f"{flops[0]} / {flops[-1]}" if flops else "-"
        print(f"{chain['index']:>5} {chain.get('flops', 0):>6} {chain.get('latches', 0):>7} {chain['invert']:>8}  {ends}")

    if arguments.order:
        with open(arguments.order, "w") as handle:
            for chain in chains:
                handle.write(f"chain {chain['index']}: scan_in[{chain['index']}]\n")
                for kind, name in chain["stages"]:
                    handle.write(f"  {kind:5} {name}\n")

    if arguments.plusargs:
        with open(arguments.plusargs, "w") as handle:
            for chain in chains:
                handle.write(f"+length{chain['index']}={chain.get('flops', 0)}\n")
                handle.write(f"+invert{chain['index']}={chain['invert']}\n")

    for error in errors:
        print(f"SCAN-TRACE FAIL {error}")
    if errors:
        return 1
    total = sum(c["flops"] for c in chains)
    print(f"SCAN-TRACE PASS {len(chains)} chains, {total} flops, "
          f"{sum(c['latches'] for c in chains)} lockup latches")
    return 0


if __name__ == "__main__":
    sys.exit(main())
