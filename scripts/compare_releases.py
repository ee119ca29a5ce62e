#!/usr/bin/env python3
"""Compare the figures of two sign-off runs of ceq, as an RST table for a run record.

Reads the report.json that `signoff run` writes into its output folder (build/signoff/ceq/report.json) for each
release, and prints each figure of both runs with the change. A figure missing from either report is an error, and
so is a report whose verdict is not SIGNOFF PASS, unless --any-verdict is given.

    python3 scripts/compare_releases.py OLD/report.json NEW/report.json --names "release 1.0" "release 1.1"
"""

import argparse
import json
import sys

CORNERS = ["slow_1p08V_125C", "typ_1p20V_25C", "fast_1p32V_m40C"]
SHORT = {"slow_1p08V_125C": "slow", "typ_1p20V_25C": "typ", "fast_1p32V_m40C": "fast"}

# (label, key, format, scale)
ROWS = [
    ("logic cells at synthesis", "logic_cells", "{:,.0f}", 1),
    ("registers", "registers", "{:,.0f}", 1),
    ("die area (um2)", "die_area_um2", "{:,.0f}", 1),
    ("die width x height (um)", ("die_width_um", "die_height_um"), "{:.2f} x {:.2f}", 1),
    ("placed cells", "placed_cells", "{:,.0f}", 1),
    ("standard-cell area (um2)", "cell_area_um2", "{:,.0f}", 1),
    ("utilization (%)", "utilisation_pct", "{:.1f}", 1),
    ("wire length (um)", "wire_length_um", "{:,.0f}", 1),
    ("vias", "vias", "{:,.0f}", 1),
    ("power, workload, typical (mW)", "power_mw", "{:.2f}", 1),
    ("  clock network (mW)", "clock_power_mw", "{:.2f}", 1),
    ("  registers (mW)", "sequential_power_mw", "{:.2f}", 1),
    ("  logic (mW)", "combinational_power_mw", "{:.2f}", 1),
    ("  macros (mW)", "macro_power_mw", "{:.2f}", 1),
    ("  leakage (mW)", "leakage_power_mw", "{:.3f}", 1),
    ("workload energy (uJ)", "workload_energy_nj", "{:.1f}", 1e-3),
    ("static IR drop (%)", "ir_drop_pct", "{:.3f}", 1),
]
for corner in CORNERS:
    ROWS.append((f"clk mean arrival, {SHORT[corner]} (ns)", f"clock_arrival_clk_func_{corner}_ns", "{:.3f}", 1))
for corner in CORNERS:
    ROWS.append((f"aclk mean arrival, {SHORT[corner]} (ns)", f"clock_arrival_aclk_func_{corner}_ns", "{:.3f}", 1))
for mode in ["func", "shift"]:
    for corner in CORNERS:
        ROWS.append((f"setup, {mode}, {SHORT[corner]} (ns)", f"setup_slack_{mode}_{corner}_ns", "{:+.3f}", 1))
    for corner in CORNERS:
        ROWS.append((f"hold, {mode}, {SHORT[corner]} (ns)", f"hold_slack_{mode}_{corner}_ns", "{:+.3f}", 1))
ROWS += [
    ("frame cycles (workload)", "bench_frame_cycles", "{:,.0f}", 1),
    ("line coverage (%)", "lines_percent", "{:.1f}", 1),
    ("branch coverage (%)", "branches_percent", "{:.1f}", 1),
    ("mutants killed (%)", "mutants_percent", "{:.1f}", 1),
]


def load(path, any_verdict):
    try:
        with open(path) as handle:
            report = json.load(handle)
    except (OSError, ValueError) as error:
        sys.exit(f"compare_releases: cannot read {path}: {error}")
    verdict = str(report.get("verdict", ""))
    if not any_verdict and verdict not in ("PASS", "SIGNOFF PASS"):
        sys.exit(f"compare_releases: {path} has verdict '{verdict}', not PASS")
    figures = report.get("figures")
    if not isinstance(figures, dict):
        sys.exit(f"compare_releases: {path} has no figures")
    return figures


def value(figures, key, path):
    keys = key if isinstance(key, tuple) else (key,)
    values = []
    for name in keys:
        if name not in figures or not isinstance(figures[name], (int, float)):
            sys.exit(f"compare_releases: {path} has no figure {name}")
        values.append(float(figures[name]))
    return values


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("old")
    parser.add_argument("new")
    parser.add_argument("--names", nargs=2, default=["old", "new"])
    parser.add_argument("--any-verdict", action="store_true", help="accept a report that did not pass")
    args = parser.parse_args()
    old = load(args.old, args.any_verdict)
    new = load(args.new, args.any_verdict)
    table = [("figure (sign-off)", args.names[0], args.names[1], "change")]
    for label, key, fmt, scale in ROWS:
        a = value(old, key, args.old)
        b = value(new, key, args.new)
        text_a = fmt.format(*[x * scale for x in a])
        text_b = fmt.format(*[x * scale for x in b])
        if len(a) > 1 or "slack" in str(key) or "arrival" in str(key) or key in ("ir_drop_pct", "utilisation_pct"):
            change = "--" if len(a) > 1 else "{:+.3f}".format((b[0] - a[0]) * scale)
        elif a[0] == 0:
            change = "--"
        else:
            change = "{:+.1f}%".format(100.0 * (b[0] - a[0]) / a[0])
        table.append((label, text_a, text_b, change))
    widths = [max(len(row[i]) for row in table) for i in range(4)]
    rule = "  ".join("=" * w for w in widths)
    lines = [rule]
    for index, row in enumerate(table):
        lines.append("  ".join(
            (cell.ljust(widths[i]) if i == 0 else cell.rjust(widths[i])) for i, cell in enumerate(row)).rstrip())
        if index == 0:
            lines.append(rule)
    lines.append(rule)
    print("\n".join(lines))


if __name__ == "__main__":
    main()
