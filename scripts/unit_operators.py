#!/usr/bin/env python3
"""Standard cells and area of ceq_top by unit and operator kind, from a synthesis that keeps each group apart."""

import argparse
import collections
import datetime
import json
import os
import re
import subprocess
import sys
import time

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import unit_size  # noqa: E402
from check_floorplan import make_variables  # noqa: E402

SCRIPT = os.path.join(os.path.dirname(os.path.abspath(__file__)), "unit_operators.tcl")

UNIT_NAMES = {
    "lane": "lane",
    "band": "band builder",
    "correlator": "header correlator",
    "interpolator": "interpolator",
    "registers": "register file",
    "frame": "frame control",
    "output": "output",
}
KINDS = [("multiplier", "multipliers"), ("adder", "adders"), ("mux", "muxes and shifters"), ("other", "other logic")]
ROLES = [("pipeline", "pipeline flops"), ("state", "state flops"), ("buffering", "buffering flops")]
OPERATOR_NAMES = {"mul": "multiplier", "shl": "shift left", "shr": "shift right", "sshl": "arithmetic shift left",
                  "sshr": "arithmetic shift right", "shift": "shift", "shiftx": "indexed select"}
LARGEST = 4


def synthesize(args, settings, work):
    if not os.path.isfile(args.rtlil):
        raise ValueError(f"no RTLIL file {args.rtlil}")
    os.makedirs(work, exist_ok=True)
    for name in os.listdir(work):
        if name.endswith((".json", ".tsv")):
            os.remove(os.path.join(work, name))
    environment = dict(os.environ, TMPDIR="/tmp", CEQ_UNIT_RTLIL=os.path.abspath(args.rtlil),
                       CEQ_UNIT_WORK=os.path.abspath(work), FLOW_HOME=args.flow_home,
                       LIB_FILES=settings["LIB_FILES"], DONT_USE_CELLS=args.dont_use,
                       MIN_BUF_CELL_AND_PORTS=args.min_buffer,
                       ABC_CLOCK_PERIOD_IN_PS=settings["ABC_CLOCK_PERIOD_IN_PS"])
    log = os.path.join(work, "unit_operators.log")
    started = time.monotonic()
    try:
        result = subprocess.run(["yosys", "-q", "-l", log, "-c", SCRIPT], env=environment, capture_output=True,
                                text=True, timeout=args.timeout)
    except subprocess.TimeoutExpired:
        raise ValueError(f"synthesis ran over {args.timeout} s, see {log}")
    seconds = time.monotonic() - started
    if result.returncode != 0:
        errors = [line for line in result.stderr.splitlines() + result.stdout.splitlines() if "ERROR" in line]
        if os.path.isfile(log):
            with open(log) as handle:
                errors += [line.strip() for line in handle if line.startswith("ERROR")]
        message = errors[0] if errors else f"yosys exited with {result.returncode}"
        message = re.sub(r"^.*?ERROR:\s*(TCL interpreter returned an error:\s*)?", "", message)
        raise ValueError(f"{message} (log {log})")
    version = subprocess.run(["yosys", "-V"], capture_output=True, text=True, check=True).stdout.strip()
    return seconds, version


def read_tsv(path):
    with open(path) as handle:
        return [line.rstrip("\n").split("\t") for line in handle if line.strip()]


def read_stat(path):
    with open(path) as handle:
        return json.load(handle)["modules"]


def group_counts(work, library):
    """Logic cells, their area and ABC buffers by (unit, kind), and flops and their area by (unit, role)."""
    groups = {f"\\{row[0]}": (row[1], row[2]) for row in read_tsv(os.path.join(work, "groups.tsv"))}
    modules = read_stat(os.path.join(work, "groups.json"))
    logic = collections.defaultdict(collections.Counter)
    flops_in_groups = 0
    for module, stat in modules.items():
        if module in groups:
            key = groups[module]
        elif module == "\\ceq_top":
            key = ("frame", "other")
        else:
            raise ValueError(f"module {module} is no group of the run")
        for kind, number in stat["num_cells_by_type"].items():
            if kind.startswith("ceq_top_") or kind in library.macros:
                continue
            if kind not in library.area:
                raise ValueError(f"cell {kind} of module {module} is not in the Liberty files")
            if unit_size.BUFFER_PATTERN.match(kind):
                logic[key]["buffers"] += number
            elif kind in library.flops:
                flops_in_groups += number
            else:
                logic[key]["cells"] += number
                logic[key]["area"] += number * library.area[kind]
    missing = sorted(set(key for key in groups.values()) - set(logic))
    if missing:
        raise ValueError(f"groups without a mapped module: {missing}")

    flops = collections.defaultdict(collections.Counter)
    for unit in UNIT_NAMES:
        for role, _ in ROLES:
            path = os.path.join(work, f"flops_{unit}_{role}.json")
            for stat in read_stat(path).values():
                for kind, number in stat["num_cells_by_type"].items():
                    if kind not in library.flops:
                        raise ValueError(f"cell {kind} counted as a {role} flop of {unit}")
                    flops[(unit, role)]["cells"] += number
                    flops[(unit, role)]["area"] += number * library.area[kind]
    counted = sum(row["cells"] for row in flops.values())
    if counted != flops_in_groups:
        raise ValueError(f"{flops_in_groups} flops in the groups and {counted} counted by role")
    return logic, flops


def flat_counts(netlist, library):
    cells, output_bits = unit_size.read_netlist(netlist, "ceq_top")
    units, _ = unit_size.attribute(cells, output_bits, library)
    rows, _ = unit_size.size_table(cells, units, library)
    return rows


def rst_span_table(spans, header, lines):
    """Simple table whose first header row spans column groups, given as (title, number of columns)."""
    widths = [max(len(row[column]) for row in [header] + lines) for column in range(len(header))]
    start = 0
    for title, span in spans:
        room = sum(widths[start:start + span]) + 2 * (span - 1)
        if len(title) > room:
            widths[start + span - 1] += len(title) - room
        start += span

    def row_text(row):
        cells = [row[0].ljust(widths[0])] + [cell.rjust(width) for cell, width in zip(row[1:], widths[1:])]
        return "  ".join(cells).rstrip()

    span_titles = []
    span_rules = []
    start = 0
    for title, span in spans:
        room = sum(widths[start:start + span]) + 2 * (span - 1)
        span_titles.append(title.ljust(room))
        span_rules.append("-" * room)
        start += span
    rule = "  ".join("=" * width for width in widths)
    return "\n".join([rule, "  ".join(span_titles).rstrip(), "  ".join(span_rules), row_text(header), rule]
                     + [row_text(row) for row in lines] + [rule])


def size_report(logic, flops, flat):
    # An empty comment fills the first cell, because a blank first column would continue the row above
    spans = [("..", 1)] + [(title, 2) for _, title in KINDS + ROLES] + [("total", 2), ("flat netlist", 2)]
    header = ["unit"] + ["cells", "um2"] * len(KINDS) + ["flops", "um2"] * len(ROLES) + ["cells", "um2"] * 2
    lines = []
    totals = collections.Counter()
    for unit, name in UNIT_NAMES.items():
        row = [name]
        unit_total = collections.Counter()
        for kind, _ in KINDS:
            counts = logic.get((unit, kind), collections.Counter())
            row += [f"{counts['cells']:,}", f"{counts['area']:,.0f}"]
            unit_total.update({"cells": counts["cells"], "area": counts["area"]})
            totals.update({f"{kind} cells": counts["cells"], f"{kind} area": counts["area"]})
        for role, _ in ROLES:
            counts = flops.get((unit, role), collections.Counter())
            row += [f"{counts['cells']:,}", f"{counts['area']:,.0f}"]
            unit_total.update({"cells": counts["cells"], "area": counts["area"]})
            totals.update({f"{role} cells": counts["cells"], f"{role} area": counts["area"]})
        flat_row = flat[name]
        row += [f"{unit_total['cells']:,}", f"{unit_total['area']:,.0f}", f"{flat_row['cells']:,}",
                f"{flat_row['area']:,.0f}"]
        totals.update({"cells": unit_total["cells"], "area": unit_total["area"], "flat cells": flat_row["cells"],
                       "flat area": flat_row["area"]})
        lines.append(row)
    row = ["total"]
    for kind, _ in KINDS + ROLES:
        row += [f"{totals[kind + ' cells']:,}", f"{totals[kind + ' area']:,.0f}"]
    row += [f"{totals['cells']:,}", f"{totals['area']:,.0f}", f"{totals['flat cells']:,}",
            f"{totals['flat area']:,.0f}"]
    lines.append(row)
    return rst_span_table(spans, header, lines), totals


def operands(a_flag, b_flag):
    return {("0", "0"): "no", ("1", "0"): "A", ("0", "1"): "B", ("1", "1"): "A and B"}[(a_flag, b_flag)]


def operator_report(rows):
    sizes = collections.defaultdict(collections.Counter)
    for unit, kind, a_width, b_width, y_width, a_signed, b_signed, a_constant, b_constant in rows:
        operator = "multiplier" if kind == "mul" else "shifter"
        sizes[(unit, operator)][(int(a_width), int(b_width), int(y_width), OPERATOR_NAMES[kind],
                                 operands(a_signed, b_signed), operands(a_constant, b_constant))] += 1
    lines = []
    for unit, name in UNIT_NAMES.items():
        for operator in ("multiplier", "shifter"):
            found = sizes.get((unit, operator))
            if not found:
                continue
            largest = sorted(found.items(), key=lambda item: (-item[0][0] * item[0][1] * item[1], item[0]))
            for (a_width, b_width, y_width, kind, signed, constant), number in largest[:LARGEST]:
                lines.append([name, kind, f"{a_width} x {b_width}", f"{y_width}", signed, constant, f"{number}"])
    if not lines:
        return "There are no multipliers or shifters.", 0
    header = ["unit", "operator", "A x B bits", "Y bits", "signed", "constant", "count"]
    return unit_size.rst_table(header, lines), sum(sum(found.values()) for found in sizes.values())


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("rtlil", help="the flow's canonicalized RTLIL of ceq_top")
    parser.add_argument("--netlist", required=True, help="the flow's flat netlist of the same run")
    parser.add_argument("--config", required=True, help="flow settings that give LIB_FILES and the ABC clock")
    parser.add_argument("--dont-use", required=True, help="cells barred from mapping, as the flow passes them")
    parser.add_argument("--min-buffer", required=True, help="the flow's synthesis buffer, cell and ports")
    parser.add_argument("--lib-files", help="Liberty files in place of the flow settings' LIB_FILES")
    parser.add_argument("--flow-home", default=os.environ.get("FLOW_HOME", "/opt/orfs/flow"))
    parser.add_argument("--work", required=True, help="folder for the synthesis log and counts")
    parser.add_argument("--timeout", type=int, default=1200)
    parser.add_argument("--out")
    args = parser.parse_args()

    try:
        settings = make_variables(args.config, ["LIB_FILES", "ABC_CLOCK_PERIOD_IN_PS"])
        if args.lib_files:
            settings["LIB_FILES"] = args.lib_files
        seconds, version = synthesize(args, settings, args.work)
        library = unit_size.Library(settings["LIB_FILES"].split())
        logic, flops = group_counts(args.work, library)
        operators = read_tsv(os.path.join(args.work, "operators.tsv"))
        if not os.path.isfile(args.netlist):
            raise ValueError(f"no netlist {args.netlist}")
        flat = flat_counts(args.netlist, library)
    except (OSError, ValueError, subprocess.CalledProcessError) as error:
        print(f"ERROR unit operators: {error}")
        return 1

    sizes, totals = size_report(logic, flops, flat)
    largest, operator_count = operator_report(operators)
    cells_over = 100.0 * (totals["cells"] / totals["flat cells"] - 1.0)
    area_over = 100.0 * (totals["area"] / totals["flat area"] - 1.0)
    buffers = sum(row["buffers"] for row in logic.values())
    run = (f"Synthesis of {os.path.abspath(args.rtlil)} by {version} on {datetime.date.today().isoformat()}, "
           f"{seconds:.0f} s, compared with the flat netlist {os.path.abspath(args.netlist)}.")
    split = (f"Each (unit, kind) group was mapped in a module of its own, so no optimization crosses a group "
             f"boundary after the split. The groups add up to {totals['cells']:,} cells and "
             f"{totals['area']:,.0f} um2, {cells_over:+.1f}% and {area_over:+.1f}% against the "
             f"{totals['flat cells']:,} cells and {totals['flat area']:,.0f} um2 of the flat netlist. Both counts "
             f"leave out ABC buffers ({buffers:,} in the groups) and macros. Flop columns count the flops by "
             f"the role of their register. A flop's load enable and reset are counted with the logic that "
             f"drives its data input, and the top level's tie cells with frame control. The flat netlist "
             f"columns attribute the cells as make unit_size does.")
    operators_text = (f"Largest multipliers and shifters of each unit, out of {operator_count} in the design, "
                      f"ranked by A x B bits times the count. Widths are those after word-length reduction, "
                      f"and signed and constant name the operands that are signed or constant.")
    text = "\n\n".join([run, split, sizes, operators_text, largest]) + "\n"
    print(text, end="")
    if args.out:
        with open(args.out, "w") as handle:
            handle.write(text)
    return 0


if __name__ == "__main__":
    sys.exit(main())
