#!/usr/bin/env python3
"""Register groups of ceq_top from its RTL, and a bench monitor that counts their clock edges and loads."""

import argparse
import collections
import json
import os
import re
import subprocess
import sys
import tempfile

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from unit_size import unit_of_name  # noqa: E402

FLOP_CELLS = {"$dff", "$dffe", "$sdff", "$sdffe", "$sdffce", "$adff", "$adffe", "$aldff", "$aldffe", "$dffsr",
              "$dffsre"}
GATE_CELL = "sg13g2_slgcp_1"


class ParseError(ValueError):
    pass


# RTL text

def strip_comments(text):
    """Comments and string contents blanked, line breaks kept for line numbers."""
    pattern = re.compile(r'//[^\n]*|/\*.*?\*/|"(?:\\.|[^"\\])*"', re.S)

    def blank(match):
        word = match.group(0)
        if word.startswith('"'):
            return '""'
        return re.sub(r"[^\n]", " ", word)

    return pattern.sub(blank, text)


def balanced(text, start, opening="(", closing=")"):
    """Index just past the bracket that closes the one at start."""
    depth = 0
    for index in range(start, len(text)):
        if text[index] == opening:
            depth += 1
        elif text[index] == closing:
            depth -= 1
            if depth == 0:
                return index + 1
    raise ParseError(f"no closing {closing!r}")


def block_end(text, start):
    """Index just past the end of the statement starting at start, a begin-end block or one statement."""
    word = re.compile(r"\b(begin|end)\b|;")
    if re.match(r"\s*begin\b", text[start:]) is None:
        match = re.compile(r";").search(text, start)
        if match is None:
            raise ParseError("always_ff without a statement")
        return match.end()
    depth = 0
    for match in word.finditer(text, start):
        if match.group(1) == "begin":
            depth += 1
        elif match.group(1) == "end":
            depth -= 1
            if depth == 0:
                return match.end()
    raise ParseError("always_ff block without its end")


def statements(body):
    """Statements of a block, split at semicolons outside brackets."""
    parts = []
    depth = 0
    start = 0
    for index, char in enumerate(body):
        if char in "([{":
            depth += 1
        elif char in ")]}":
            depth -= 1
        elif char == ";" and depth == 0:
            parts.append((start, body[start:index]))
            start = index + 1
    parts.append((start, body[start:]))
    return parts


BLOCK_WORD = re.compile(r"\s*(begin|end)(\s*:\s*\w+)?(?![\w$])")
LEADING_WORD = re.compile(r"\s*(else|endcase|unique0?|priority|default\s*:)(?![\w$])")
LEADING_CONTROL = re.compile(r"\s*(if|for|case|casez|casex|while|repeat)\s*(?=\()")
CASE_LABEL = re.compile(r"\s*[\w'{},\s]+:(?!=)")
LOOP = re.compile(r"\s*(?:int\s+|integer\s+|genvar\s+)?(\w+)\s*=\s*([^;]+);\s*(\w+)\s*(<=|<|>=|>)\s*([^;]+);"
                  r"\s*(\w+)\s*(\+\+|--)\s*$")
TARGET_NAME = re.compile(r"\s*([A-Za-z_]\w*)\s*")
ASSIGNMENT = re.compile(r"\s*(<=|=|\+\+|--|\+=|-=)")
CONCAT_TARGET = re.compile(r"\s*\{([^}]*)\}\s*<=")
CALL = re.compile(r"\s*\$?[A-Za-z_][\w.]*\s*\(")


def loop_of(header):
    """A for loop's (variable, first, operator, bound, step), or the variable alone if the loop is not simple."""
    match = LOOP.match(header)
    if match is None or not match.group(1) == match.group(3) == match.group(6):
        name = re.match(r"\s*(?:int\s+|integer\s+|genvar\s+)?(\w+)", header)
        return (name.group(1) if name else "", None, None, None, None)
    return (match.group(1), match.group(2), match.group(4), match.group(5), 1 if match.group(7) == "++" else -1)


def block_targets(body):
    """Nonblocking targets of a procedural block, as (name, [index text], [enclosing for loops], offset)."""
    found = []
    frames = []
    pending = []
    for start, piece in statements(body):
        text = piece
        while True:
            match = BLOCK_WORD.match(text)
            if match:
                if match.group(1) == "begin":
                    frames.append(pending)
                    pending = []
                elif not frames:
                    raise ParseError("end without begin")
                else:
                    frames.pop()
                text = text[match.end():]
                continue
            match = LEADING_WORD.match(text) or CASE_LABEL.match(text)
            if match and match.group(0).strip():
                text = text[match.end():]
                continue
            match = LEADING_CONTROL.match(text)
            if match:
                close = balanced(text, match.end())
                if match.group(1) == "for":
                    pending.append(loop_of(text[match.end() + 1:close - 1]))
                text = text[close:]
                continue
            break
        if not text.strip():
            continue
        loops = [loop for frame in frames for loop in frame] + pending
        pending = []
        offset = start + len(piece) - len(text.lstrip())
        match = CONCAT_TARGET.match(text)
        if match:
            found += [(re.sub(r"\[.*", "", name).strip(), [], loops, offset) for name in match.group(1).split(",")]
            continue
        match = TARGET_NAME.match(text)
        if match:
            end = match.end()
            indices = []
            while text.startswith("[", end):
                close = balanced(text, end, "[", "]")
                indices.append(text[end + 1:close - 1])
                end = close + len(text[close:]) - len(text[close:].lstrip())
            operator = ASSIGNMENT.match(text, end)
            if operator:
                if operator.group(1) == "<=":
                    found.append((match.group(1), indices, loops, offset))
                continue
        if CALL.match(text):
            continue
        raise ParseError(f"unparsed statement {' '.join(text.split())[:80]!r}")
    if frames or pending:
        raise ParseError("begin without end")
    return found


def procedural_spans(body):
    """Spans of always, initial and final blocks, functions and tasks."""
    spans = []
    for match in re.finditer(r"\b(always\w*|initial|final)\b\s*", body):
        start = match.end()
        event = re.compile(r"@\s*(\*|\()").match(body, start)
        if event:
            start = balanced(body, event.end() - 1) if event.group(1) == "(" else event.end()
        spans.append((match.start(), block_end(body, start)))
    for match in re.finditer(r"\b(function|task)\b.*?\bend\1\b", body, re.S):
        spans.append((match.start(), match.end()))
    return spans


def generate_scopes(body, where):
    """Generate blocks as (start, end, label, genvar or None) outside procedural code."""
    spans = procedural_spans(body)
    scopes = []
    for match in re.finditer(r"\b(for|if|else)\b", body):
        if any(start <= match.start() < end for start, end in spans):
            continue
        position = match.end()
        genvar = None
        if match.group(1) in ("for", "if"):
            opening = re.compile(r"\s*\(").match(body, position)
            if opening is None:
                continue
            close = balanced(body, opening.end() - 1)
            if match.group(1) == "for":
                init = re.compile(r"\s*(?:genvar\s+)?(\w+)\s*=").match(body, opening.end())
                if init is None:
                    raise ParseError(f"{where(match.start())}: generate loop without a loop variable")
                genvar = init.group(1)
            position = close
        elif re.compile(r"\s*if\b").match(body, position):
            continue
        begin = re.compile(r"\s*begin\b(\s*:\s*(\w+))?").match(body, position)
        if begin is None:
            if match.group(1) == "for":
                raise ParseError(f"{where(match.start())}: generate loop without begin")
            continue
        end = block_end(body, begin.start())
        scopes.append((begin.end(), end, begin.group(2), genvar))
    return scopes


def module_assignments(path):
    """Per module of a file: its text and the nonblocking assignments of its always_ff blocks, as dictionaries
    of name, indices, clock, generate scopes (label, genvar) from the outside in, and source line."""
    with open(path) as handle:
        text = strip_comments(handle.read())
    modules = {}
    for module in re.finditer(r"\bmodule\s+(\w+)(.*?)\bendmodule\b", text, re.S):
        offset = module.start(2)
        body = module.group(2)

        def where(position):
            return f"{path}:{text.count(chr(10), 0, offset + position) + 1}"

        scopes = generate_scopes(body, where)
        assignments = []
        for always in re.finditer(r"\balways(_ff)?\b\s*", body):
            event = re.compile(r"@\s*\(\s*posedge\s+([A-Za-z_][\w.]*)\s*\)\s*").match(body, always.end())
            if event is None:
                if always.group(1):
                    raise ParseError(f"{where(always.start())}: always_ff with an event control other than one "
                                     f"posedge")
                continue
            enclosing = sorted((start, label, genvar) for start, end, label, genvar in scopes
                               if start <= always.start() < end)
            if any(label is None for _, label, _ in enclosing):
                raise ParseError(f"{where(always.start())}: always_ff in a generate block without a label")
            try:
                end = block_end(body, event.end())
                for name, indices, loops, start in block_targets(body[event.end():end]):
                    assignments.append({"name": name, "indices": indices, "loops": loops, "clock": event.group(1),
                                        "scopes": [(label, genvar) for _, label, genvar in enclosing],
                                        "where": where(event.end() + start)})
            except ParseError as error:
                raise ParseError(f"{where(always.start())}: {error}") from None
        modules[module.group(1)] = {"text": body, "assignments": assignments}
    return modules


def unpacked_dimensions(text, name):
    """Number of unpacked dimensions in the declaration of a variable."""
    declaration = re.search(rf"^\s*(?!(?:else|begin|end|assign|return)\b)\w[^;=()<]*?\s\b{re.escape(name)}\s*"
                            rf"((?:\[[^\]]*\]\s*)*)(?:[;,=)]|$)", text, re.M)
    if declaration is None:
        raise ParseError(f"no declaration of {name}")
    return declaration.group(1).count("[")


def constant(index, values):
    """Value of an index under known names, or None if it is not constant."""
    for name, value in values.items():
        index = re.sub(rf"\b{re.escape(name)}\b", str(value), index)
    if not re.fullmatch(r"[\d\s+\-*()]+", index):
        return None
    return eval(index)


def local_constants(text):
    """Local parameters of a module with a plain number as their value."""
    return {match.group(1): int(match.group(2)) for match in
            re.finditer(r"\blocalparam\s+(?:\w+\s+)?(?:\[[^\]]*\]\s*)?(\w+)\s*=\s*(\d+)\s*;", text)}


def index_values(indices, loops, values):
    """Every value of the indices of one assignment, as tuples with None for an index that is not constant."""
    combinations = [dict(values)]
    for name, first, operator, bound, step in loops:
        expanded = []
        for known in combinations:
            low = constant(first, known) if first is not None else None
            high = constant(bound, known) if bound is not None else None
            if low is None or high is None:
                expanded.append({key: value for key, value in known.items() if key != name})
                continue
            stop = {"<": high, "<=": high + 1, ">": high, ">=": high - 1}[operator]
            expanded += [dict(known, **{name: value}) for value in range(low, stop, step)]
        combinations = expanded
    return {tuple(constant(index, known) for index in indices) for known in combinations}


# Yosys

def run_yosys(files, libraries, top, work):
    hierarchy = os.path.join(work, "hierarchy.json")
    flat = os.path.join(work, "flat.json")
    script = "".join(f"read_liberty -lib {library}; " for library in libraries)
    script += (f"read_slang --keep-hierarchy --top {top} {' '.join(files)}; hierarchy -top {top}; proc; "
               f"write_json {hierarchy}; flatten; opt_clean; write_json {flat}")
    log = os.path.join(work, "yosys.log")
    result = subprocess.run(["yosys", "-q", "-l", log, "-p", script], capture_output=True, text=True)
    if result.returncode != 0:
        lines = [line for line in (result.stdout + result.stderr).splitlines() if line.strip()]
        raise ParseError(f"yosys exited with {result.returncode}: {lines[-1] if lines else 'no output'}, see {log}")
    with open(hierarchy) as handle:
        modules = json.load(handle)["modules"]
    with open(flat) as handle:
        flat_module = json.load(handle)["modules"][top]
    return modules, flat_module


def instances(modules, top):
    """Instance path ('' for the top) -> (RTL module name, Yosys module)."""
    found = {}
    waiting = [("", top)]
    while waiting:
        path, name = waiting.pop()
        module = modules[name]
        found[path] = (name.split("$")[0], module)
        for cell_name, cell in module["cells"].items():
            child = modules.get(cell["type"])
            if child is not None and not child.get("attributes", {}).get("blackbox"):
                waiting.append((f"{path}.{cell_name}" if path else cell_name, cell["type"]))
    return found


def flop_bits(module):
    """Bits of the flops that Yosys infers in one module, memories by their size."""
    bits = sum(len(cell["connections"]["Q"]) for cell in module["cells"].values() if cell["type"] in FLOP_CELLS)
    written = {cell["parameters"]["MEMID"].lstrip("\\") for cell in module["cells"].values()
               if cell["type"] == "$memwr_v2"}
    for name in written:
        memory = module.get("memories", {})[name]
        bits += int(memory["width"]) * int(memory["size"])
    return bits


def clock_sources(flat_module):
    """Bit of the flat netlist -> (clock source, its net in the bench), for a clock port or a clock gate."""
    sources = {}
    for name, port in flat_module["ports"].items():
        if port["direction"] == "input" and len(port["bits"]) == 1:
            sources[port["bits"][0]] = (name, name)
    for name, cell in flat_module["cells"].items():
        if cell["type"] == GATE_CELL:
            for bit in cell["connections"]["GCLK"]:
                sources[bit] = (re.sub(r"\.u_gate$", "", name), f"{name}.GCLK")
    return sources


def scope_prefixes(module):
    """Generate scope prefixes such as 'g_read[1].' of the names in one Yosys module."""
    prefixes = {""}
    for name in list(module["netnames"]) + list(module.get("memories", {})) + list(module["cells"]):
        parts = name.split(".")
        for count in range(1, len(parts)):
            prefixes.add(".".join(parts[:count]) + ".")
    return prefixes


def bindings(scopes, prefixes):
    """Elaborated instances of nested generate blocks, as (scope prefix, loop variable values)."""
    found = [("", {})]
    for label, genvar in scopes:
        deeper = []
        for prefix, values in found:
            if genvar is None:
                if f"{prefix}{label}." in prefixes:
                    deeper.append((f"{prefix}{label}.", values))
                continue
            pattern = re.compile(re.escape(f"{prefix}{label}") + r"\[(-?\d+)\]\.$")
            for value in sorted({int(match.group(1)) for match in map(pattern.match, prefixes) if match}):
                deeper.append((f"{prefix}{label}[{value}].", dict(values, **{genvar: value})))
        found = deeper
    return found


def resolve(name, prefix, names):
    """Scoped name of a variable or net as seen from inside a generate prefix, innermost scope first."""
    parts = prefix.split(".")[:-1]
    for count in range(len(parts), -1, -1):
        scoped = "".join(part + "." for part in parts[:count]) + name
        if scoped in names:
            return scoped
    return None


# Names, indices and clocks come from the RTL text, widths, generate instances and clock drivers from Yosys.
# The bits of the groups found in each instance must add up to the flops that Yosys infers there.
def find_groups(files, libraries, top):
    rtl = {}
    for path in files:
        rtl.update(module_assignments(path))
    with tempfile.TemporaryDirectory() as work:
        modules, flat_module = run_yosys(files, libraries, top, work)
    sources = clock_sources(flat_module)
    netnames = flat_module["netnames"]
    groups = []
    counters = []
    for path, (module_name, module) in sorted(instances(modules, top).items()):
        if module_name not in rtl:
            if flop_bits(module):
                raise ParseError(f"no RTL file defines {module_name}, which has flops in {path}")
            continue
        prefix = f"{path}." if path else ""
        variables = set(module["netnames"]) | set(module.get("memories", {}))
        prefixes = scope_prefixes(module)

        # Clock source of every assignment in every elaborated generate instance
        loads = collections.defaultdict(list)
        for assignment in rtl[module_name]["assignments"]:
            where = assignment["where"]
            for scope, values in bindings(assignment["scopes"], prefixes):
                name = resolve(assignment["name"], scope, variables)
                if name is None:
                    raise ParseError(f"{where}: {assignment['name']} is not a variable of {path or top} after "
                                     f"elaboration")
                clock = resolve(assignment["clock"], scope, module["netnames"])
                clock_net = netnames.get(prefix + clock) if clock else None
                if clock_net is None or len(clock_net["bits"]) != 1:
                    raise ParseError(f"{where}: clock {assignment['clock']} is not a one-bit net of {path or top}")
                source = sources.get(clock_net["bits"][0])
                if source is None:
                    raise ParseError(f"{where}: clock {assignment['clock']} comes neither from a clock port nor "
                                     f"from a {GATE_CELL}")
                known = dict(local_constants(rtl[module_name]["text"]), **values)
                for indices in index_values(assignment["indices"], assignment["loops"], known):
                    loads[name].append((source[0], prefix + clock, list(indices), where))

        bits = 0
        for name, entries in sorted(loads.items()):
            if name in module.get("memories", {}):
                memory = module["memories"][name]
                width = int(memory["width"]) * int(memory["size"])
            else:
                width = len(module["netnames"][name]["bits"])
            array = name in module.get("memories", {}) or unpacked_dimensions(rtl[module_name]["text"],
                                                                              name.split(".")[-1]) > 0
            index = len(groups)
            groups.append({"path": prefix + name, "module": module_name, "unit": unit_of_name(prefix + name),
                           "bits": width, "array": array, "source": entries[0][3]})
            bits += width

            # An array whose elements are on different clocks counts each element apart
            if len({entry[0] for entry in entries}) == 1:
                counters.append({"group": index, "path": prefix + name, "clock": entries[0][0],
                                 "clock_net": entries[0][1]})
                continue
            dimensions = unpacked_dimensions(rtl[module_name]["text"], name.split(".")[-1])
            elements = {}
            for source, clock_net, indices, where in entries:
                element = indices[:dimensions]
                if dimensions == 0 or len(element) < dimensions or None in element:
                    raise ParseError(f"{where}: {name} is on more than one clock, and this assignment does not name "
                                     f"one element of it by constant indices")
                key = "".join(f"[{value}]" for value in element)
                if elements.setdefault(key, (source, clock_net))[0] != source:
                    raise ParseError(f"{where}: element {name}{key} is on more than one clock")
            for key, (source, clock_net) in sorted(elements.items()):
                counters.append({"group": index, "path": f"{prefix}{name}{key}", "clock": source,
                                 "clock_net": clock_net})
        inferred = flop_bits(module)
        if bits != inferred:
            raise ParseError(f"{path or top}: the groups found in the RTL hold {bits} bits, Yosys infers {inferred}")

    # Flat net bits of each group, for names of flops in a netlist
    bit_group = {}
    for index, group in enumerate(groups):
        net = netnames.get(group["path"])
        if net is not None and group["path"] not in flat_module.get("memories", {}):
            for bit in net["bits"]:
                if isinstance(bit, int):
                    bit_group[bit] = index
    aliases = {}
    for name, net in netnames.items():
        if net["hide_name"]:
            continue
        owners = [bit_group.get(bit, -1) if isinstance(bit, int) else -1 for bit in net["bits"]]
        if any(owner >= 0 for owner in owners):
            aliases[name] = {"offset": net.get("offset", 0), "upto": bool(net.get("upto", 0)), "owners": owners}
    memories = sorted(group["path"] for group in groups if group["path"] in flat_module.get("memories", {}))
    used = {counter["clock"] for counter in counters}
    clocks = {name: net for name, net in sorted(set(sources.values()), key=lambda item: (item[0] not in used, item))
              if name not in flat_module["ports"] or name in used}
    return groups, counters, aliases, memories, clocks


# Monitor

def monitor_text(counters, clocks, scope, reference, resets):
    lines = [
        "// Generated by scripts/power_monitor.py from the RTL in design.json; do not edit",
        "",
        "module ceq_power_monitor;",
        "",
        "  bit counting = 0;",
        "  longint clock_edges [string];",
        "  longint loads [int];",
        "",
    ]
    for index, counter in enumerate(counters):
        lines.append(f"  var type({scope}.{counter['path']}) last_{index};")
    lines.append("")

    lines.append("  // Counts start at the first clk edge with every reset released")
    released = " && ".join(f"{scope}.{port}" for port in resets)
    lines.append(f"  always @(posedge {scope}.{reference}) begin")
    lines.append(f"    if ({released}) counting = 1;")
    lines.append("  end")
    lines.append("")

    by_clock = collections.defaultdict(list)
    for index, counter in enumerate(counters):
        by_clock[counter["clock"]].append(index)
    for name, net in clocks.items():
        lines.append(f"  always @(posedge {scope}.{net}) begin")
        lines.append("    if (counting) begin")
        lines.append(f'      clock_edges["{name}"]++;')
        for index in by_clock[name]:
            lines.append(f"      if ({scope}.{counters[index]['path']} != last_{index}) loads[{index}]++;")
        lines.append("    end")
        for index in by_clock[name]:
            lines.append(f"    last_{index} = {scope}.{counters[index]['path']};")
        lines.append("  end")
        lines.append("")

    lines.append("  final begin")
    for name in clocks:
        lines.append(f'    $display("POWER clock {name} %0d", clock_edges["{name}"]);')
    for index, counter in enumerate(counters):
        lines.append(f'    $display("POWER counter {index} {counter["path"]} %0d %0d", $bits(last_{index}), '
                     f'loads[{index}]);')
    lines.append("  end")
    lines.append("")
    lines.append("endmodule")
    lines.append("")
    lines.append(f"bind {scope.split('.')[0]} ceq_power_monitor u_power_monitor ();")
    lines.append("")
    return "\n".join(lines)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--root", default=".", help="the project tree whose design.json and RTL are read")
    parser.add_argument("--liberty", action="append", default=[], help="cells and macros the RTL instantiates")
    parser.add_argument("--scope", default="ceq_tb.dut", help="the block's instance in the bench")
    parser.add_argument("--groups", required=True, help="group list written as JSON")
    parser.add_argument("--monitor", required=True, help="monitor written as SystemVerilog")
    args = parser.parse_args()

    try:
        with open(os.path.join(args.root, "design.json")) as handle:
            design = json.load(handle)
        resets = [design["reset"]["port"]] + [reset["port"] for reset in design.get("more_resets", [])]
        if any(reset["active"] != "low" for reset in [design["reset"]] + design.get("more_resets", [])):
            raise ParseError("the monitor expects active-low resets")
        reference = design["clocks"][0]["port"]
        groups, counters, aliases, memories, clocks = find_groups(
            [os.path.join(args.root, path) for path in design["files"]], args.liberty, design["top"])
        if reference not in clocks:
            raise ParseError(f"no register group on {reference}, the first clock of the design")
    except (OSError, KeyError, ValueError) as error:
        print(f"ERROR power monitor: {error}")
        return 1

    with open(args.groups, "w") as handle:
        json.dump({"top": design["top"], "reference": reference, "clocks": clocks, "groups": groups,
                   "counters": counters, "memories": memories, "aliases": aliases}, handle, indent=1)
    with open(args.monitor, "w") as handle:
        handle.write(monitor_text(counters, clocks, args.scope, reference, resets))
    bits = sum(group["bits"] for group in groups)
    gates = sum(1 for net in clocks.values() if net.endswith(".GCLK"))
    print(f"power monitor: {len(groups)} register groups, {bits:,} bits, {len(counters)} counters, {gates} clock gates")
    return 0


if __name__ == "__main__":
    sys.exit(main())
