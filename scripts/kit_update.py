#!/usr/bin/env python3
"""Run-time copy of the IHP SG13G2 kit views changed by the late kit update."""

import argparse
import hashlib
import os
import pathlib
import re
import shutil
import sys

FACTOR = 1.12
METALS = (1, 2, 3, 4, 5)
BANNED = ("sg13g2_dlygate4sd1_1", "sg13g2_dlygate4sd2_1", "sg13g2_buf_1", "sg13g2_mux4_1")
CORNERS = ("slow_1p08V_125C", "typ_1p20V_25C", "fast_1p32V_m40C")
RULES_NAME = "IHP_rcx_patterns.rules"


class Refusal(Exception):
    pass


def read(path, errors):
    try:
        return path.read_text()
    except OSError as error:
        errors.append(f"missing input {path} ({error.strerror})")
        return None


# Liberty

def scan(text, start):
    """Yield (index, depth) of every character outside strings and comments, from the brace at start."""
    depth = 0
    index = start
    length = len(text)
    while index < length:
        char = text[index]
        if char == '"':
            end = text.find('"', index + 1)
            index = length if end < 0 else end + 1
            continue
        if text.startswith("/*", index):
            end = text.find("*/", index + 2)
            index = length if end < 0 else end + 2
            continue
        if char == "{":
            depth += 1
        elif char == "}":
            depth -= 1
        yield index, depth
        if depth == 0:
            return
        index += 1


def cell_body(text, name):
    pattern = re.compile(r'^[ \t]*cell\s*\(\s*"?' + re.escape(name) + r'"?\s*\)\s*\{', re.MULTILINE)
    matches = list(pattern.finditer(text))
    if len(matches) != 1:
        return None, len(matches)
    opening = matches[0].end() - 1
    closing = None
    for index, depth in scan(text, opening):
        if depth == 0:
            closing = index
    if closing is None:
        return None, -1
    return (matches[0].start(), opening, closing), 1


def mark_dont_use(text, name, source, errors):
    span, count = cell_body(text, name)
    if count == 0:
        errors.append(f"{name} not found in {source}")
        return text, None
    if count > 1:
        errors.append(f"{name} is defined {count} times in {source}")
        return text, None
    if count < 0:
        errors.append(f"the group of {name} is not closed in {source}")
        return text, None
    start, opening, closing = span

    # Blank out the nested groups, so that only the cell's own attributes can match
    own = [" "] * (closing - opening + 1)
    for index, depth in scan(text, opening):
        if depth == 1 or (depth == 0 and index == closing):
            own[index - opening] = text[index]
    own = "".join(own)
    found = list(re.finditer(r"\bdont_use\s*:\s*([A-Za-z]+)\s*;", own))
    if len(found) > 1:
        errors.append(f"{name} has {len(found)} dont_use attributes in {source}")
        return text, None
    if found:
        value = found[0].group(1)
        if value == "true":
            return text, "already dont_use true"
        position = opening + found[0].start(1)
        return text[:position] + "true" + text[position + len(value):], f"dont_use {value} set to true"

    line_end = text.index("\n", opening) + 1
    next_line = text[line_end:text.find("\n", line_end)]
    indent = re.match(r"[ \t]*", next_line).group()
    if not indent or "}" in next_line:
        indent = re.match(r"[ \t]*", text[start:]).group() + "  "
    return text[:line_end] + f"{indent}dont_use : true;\n" + text[line_end:], "dont_use true added"


def update_liberty(path, errors):
    text = read(path, errors)
    if text is None:
        return None, []
    if not re.match(r"\s*(/\*.*?\*/\s*)*library\s*\(", text, re.DOTALL):
        errors.append(f"{path} does not begin with a Liberty library group")
        return None, []
    notes = []
    for name in BANNED:
        text, note = mark_dont_use(text, name, path, errors)
        if note:
            notes.append(f"{name}: {note}")
    return text, notes


# Layer RC of the flow

def scale_option(line, option, factor):
    """Scale the number after option in a Tcl command line and return the new line, old and new value."""
    match = re.search(r"(" + option + r"\s+)(\S+)", line)
    old = float(match.group(2))
    new = f"{old * factor:.6E}"
    return line[:match.start(2)] + new + line[match.end(2):], match.group(2), new


def update_set_rc(path, errors):
    text = read(path, errors)
    if text is None:
        return None, []
    notes = []
    seen = {}
    lines = text.splitlines(keepends=True)
    for number, line in enumerate(lines, 1):
        words = line.split()
        if not words or words[0] not in ("set_layer_rc", "set_wire_rc"):
            continue
        if "-capacitance" not in words:
            continue
        try:
            layer = words[words.index("-layer") + 1] if "-layer" in words else None
            if words[0] == "set_layer_rc":
                if layer is None or not re.fullmatch(r"Metal[1-5]", layer):
                    continue
                seen[layer] = seen.get(layer, 0) + 1
                lines[number - 1], old, new = scale_option(line, "-capacitance", FACTOR)
                notes.append(f"{layer} capacitance {old} -> {new}")
            else:
                # Without -layer these are the signal and clock wires of placement, which lie on Metal2 to Metal5
                if layer is not None and not re.fullmatch(r"Metal[1-5]", layer):
                    continue
                kind = " ".join(word for word in words if word in ("-signal", "-clock")) or "all wires"
                lines[number - 1], old, new = scale_option(line, "-capacitance", FACTOR)
                notes.append(f"set_wire_rc {kind}{' ' + layer if layer else ''} capacitance {old} -> {new}")
        except (AttributeError, ValueError, IndexError):
            errors.append(f"cannot read the capacitance on line {number} of {path}: {line.strip()}")
    for metal in METALS:
        count = seen.get(f"Metal{metal}", 0)
        if count != 1:
            errors.append(f"Metal{metal} has {count} set_layer_rc capacitance lines in {path}, expected 1")
    return "".join(lines), notes


# OpenRCX rules
# The rows of the OVER, UNDER, DIAGUNDER and OVER-UNDER tables are spacing, coupling capacitance, ground
# capacitance (fringe and area) and resistance, and we scale the two capacitance columns. Extraction takes the
# wire resistance from column 4 of the RESOVER tables, whose first columns are the spacings on either side, so
# those tables are copied as they are. Rules metals 1 to 7 are Metal1 to Metal5, TopMetal1 and TopMetal2.

KINDS = ("RESOVER", "OVER", "UNDER", "DIAGUNDER", "OVERUNDER")
TABLE = re.compile(r"Metal (\d+) (" + "|".join(KINDS) + r")")
SECTION = re.compile(r"Metal (\d+) (RESOVER|OVER|UNDER|DIAGUNDER) (\d+)")
SECTION_BOTH = re.compile(r"Metal (\d+) OVER (\d+) UNDER (\d+)")
HEADER = re.compile(r"Extraction Rules for OpenRCX|DIAGMODEL (ON|OFF)|LayerCount \d+|DensityRate[ \d.]+"
                    r"|DensityModel \d+|END DensityModel \d+|WIDTH Table \d+ entries:[ \d.]*")
DIST = re.compile(r"DIST count (\d+) width (\S+)")
NUMBER = r"[-+]?(\d+\.?\d*|\.\d+)([eE][-+]?\d+)?"
ROW = re.compile(r"\s*" + r"\s+".join([NUMBER] * 4) + r"\s*")


def expected_sections(metal, layers):
    above = range(metal + 1, layers + 1)
    below = range(1, metal)
    return ({("OVER", over, None) for over in range(metal)}
            | {("UNDER", None, under) for under in above}
            | {("DIAGUNDER", None, under) for under in above}
            | {("OVERUNDER", over, under) for over in below for under in above})


def update_rules(path, errors):
    text = read(path, errors)
    if text is None:
        return None, []
    layers = None
    sections = {metal: {} for metal in METALS}
    section = None
    rows_left = 0
    lines = text.splitlines(keepends=True)
    for number, line in enumerate(lines, 1):
        stripped = line.strip()
        if rows_left:
            if not ROW.fullmatch(stripped):
                errors.append(f"line {number} of {path} is not a row of 4 numbers: {stripped}")
                return None, []
            rows_left -= 1
            metal, key = section
            if metal in sections and key[0] != "RESOVER":
                parts = re.split(r"(\s+)", line.rstrip("\r\n"))
                first = 2 if parts[0] == "" else 0
                for column in (first + 2, first + 4):
                    value = float(parts[column])
                    if value != 0:
                        parts[column] = f"{value * FACTOR:.9g}"
                        sections[metal][key]["changed"] += 1
                    sections[metal][key]["values"] += 1
                lines[number - 1] = "".join(parts) + line[len(line.rstrip("\r\n")):]
            continue
        if not stripped or stripped == "END DIST" or HEADER.fullmatch(stripped):
            if stripped.startswith("LayerCount"):
                layers = int(stripped.split()[1])
            continue
        match = SECTION_BOTH.fullmatch(stripped)
        if match:
            metal, key = int(match.group(1)), ("OVERUNDER", int(match.group(2)), int(match.group(3)))
        else:
            match = SECTION.fullmatch(stripped)
            if match:
                kind, other = match.group(2), int(match.group(3))
                over = other if kind in ("OVER", "RESOVER") else None
                under = other if kind in ("UNDER", "DIAGUNDER") else None
                metal, key = int(match.group(1)), (kind, over, under)
        if match:
            section = (metal, key)
            if metal in sections and key[0] != "RESOVER":
                if key in sections[metal]:
                    errors.append(f"line {number} of {path} repeats the section {stripped}")
                sections[metal][key] = {"blocks": [], "values": 0, "changed": 0}
            continue
        if TABLE.fullmatch(stripped):
            section = None
            continue
        match = DIST.fullmatch(stripped)
        if match and section is not None:
            rows_left = int(match.group(1))
            metal, key = section
            if metal in sections and key[0] != "RESOVER":
                sections[metal][key]["blocks"].append(rows_left)
            continue
        errors.append(f"cannot parse line {number} of {path}: {stripped}")
        return None, []
    if rows_left:
        errors.append(f"{path} ends inside a DIST table, {rows_left} rows short")
        return None, []
    if layers is None:
        errors.append(f"no LayerCount in {path}")
        return None, []

    # Every wire pattern carries the same distance table, and the diagonal ones one more row or none
    plain = {rows for metal in METALS for key, entry in sections[metal].items()
             if key[0] != "DIAGUNDER" for rows in entry["blocks"]}
    if len(plain) > 1:
        errors.append(f"OVER, UNDER and OVER-UNDER tables of Metal1 to Metal5 differ in length in {path}: "
                      + ", ".join(str(rows) for rows in sorted(plain)) + " rows")
    diagonal = {rows for metal in METALS for key, entry in sections[metal].items()
                if key[0] == "DIAGUNDER" for rows in entry["blocks"]}
    if plain and not diagonal <= {0, min(plain) + 1}:
        errors.append("DIAGUNDER tables of Metal1 to Metal5 have " + ", ".join(map(str, sorted(diagonal)))
                      + f" rows in {path}, expected 0 or {min(plain) + 1}")

    notes = []
    for metal in METALS:
        found = sections[metal]
        if not found:
            errors.append(f"no Metal{metal} pattern sections (Metal {metal} ...) in {path}")
            continue
        missing = expected_sections(metal, layers) - set(found)
        extra = set(found) - expected_sections(metal, layers)
        for kind, over, under in sorted(missing, key=str):
            errors.append(f"Metal{metal} {kind} over {over} under {under} missing from {path}")
        for kind, over, under in sorted(extra, key=str):
            errors.append(f"unexpected section Metal{metal} {kind} over {over} under {under} in {path}")
        for key, entry in found.items():
            if not entry["blocks"]:
                errors.append(f"Metal{metal} {key[0]} section without a DIST table in {path}")
        rows = sum(sum(entry["blocks"]) for entry in found.values())
        values = sum(entry["values"] for entry in found.values())
        changed = sum(entry["changed"] for entry in found.values())
        notes.append(f"Metal{metal} (rules metal {metal}): {len(found)} sections, {rows} rows, "
                     f"{values} values scaled, {changed} of them nonzero")
    return "".join(lines), notes


# Output

def replace_folder(out, files):
    if out.exists() and any(out.iterdir()) and not (out / "changes.txt").is_file():
        raise Refusal(f"{out} is not empty and holds no changes.txt, so it is not replaced")
    staging = out.with_name(out.name + ".new")
    shutil.rmtree(staging, ignore_errors=True)
    for name, text in files.items():
        target = staging / name
        target.parent.mkdir(parents=True, exist_ok=True)
        target.write_text(text)
    shutil.rmtree(out, ignore_errors=True)
    staging.rename(out)


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--pdk-root", default=os.environ.get("PDK_ROOT", ""))
    parser.add_argument("--flow-home", default=os.environ.get("FLOW_HOME", ""))
    parser.add_argument("--liberty", type=pathlib.Path, action="append",
                        help="standard-cell Liberty file, repeated (default: the slow, typical and fast corners)")
    parser.add_argument("--setrc", type=pathlib.Path, help="layer RC script of the flow platform")
    parser.add_argument("--rules", type=pathlib.Path, help="OpenRCX rules file")
    parser.add_argument("--out", type=pathlib.Path, required=True)
    args = parser.parse_args()

    errors = []
    kit = pathlib.Path(args.pdk_root) / "ihp-sg13g2"
    if not args.pdk_root and args.rules is None:
        errors.append("PDK_ROOT is not set and --rules is not given")
    if not args.flow_home and (args.setrc is None or args.liberty is None):
        errors.append("FLOW_HOME is not set and --setrc or --liberty is not given")
    if errors:
        for error in errors:
            print(f"kit_update: {error}", file=sys.stderr)
        return 1
    # The flow platform's copies, which sign-off also reads for this kit
    platform = pathlib.Path(args.flow_home) / "platforms/ihp-sg13g2"
    libraries = args.liberty or [platform / "lib" / f"sg13g2_stdcell_{corner}.lib" for corner in CORNERS]
    set_rc = args.setrc or platform / "setRC.tcl"
    rules = args.rules or kit / "libs.tech/librelane/openrcx" / RULES_NAME

    names = [library.name for library in libraries]
    if len(set(names)) != len(names):
        errors.append("two Liberty inputs have the same file name: " + " ".join(names))
    if rules.name != RULES_NAME:
        errors.append(f"the rules input must be named {RULES_NAME}, the name sign-off keys its corner scaling on")

    files = {}
    summary = [f"Late kit update: Metal1 to Metal5 capacitance x{FACTOR}, dont_use on " + " ".join(BANNED), ""]
    for library in libraries:
        text, notes = update_liberty(library, errors)
        if text is not None:
            files[f"lib/{library.name}"] = text
            summary += [f"lib/{library.name}", f"  from {library.resolve()}"] + [f"  {note}" for note in notes]

    text, notes = update_set_rc(set_rc, errors)
    if text is not None:
        files["setRC.tcl"] = text
        summary += ["setRC.tcl", f"  from {set_rc.resolve()}",
                    f"  capacitance x{FACTOR} on Metal1 to Metal5 and on set_wire_rc, resistance and vias unchanged"]
        summary += [f"  {note}" for note in notes]

    text, notes = update_rules(rules, errors)
    if text is not None:
        files[f"rcx/{RULES_NAME}"] = text
        summary += [f"rcx/{RULES_NAME}", f"  from {rules.resolve()}",
                    f"  coupling (column 2) and ground (column 3) capacitance x{FACTOR} in the OVER, UNDER, "
                    "DIAGUNDER and OVER-UNDER tables of Metal1 to Metal5",
                    "  resistance (column 4), RESOVER tables and Metal 6 and 7 (TopMetal1, TopMetal2) unchanged"]
        summary += [f"  {note}" for note in notes]

    files["dont_use.txt"] = "".join(f"{name}\n" for name in BANNED)
    summary += ["dont_use.txt", "  " + " ".join(BANNED)]

    if errors:
        for error in errors:
            print(f"kit_update: {error}", file=sys.stderr)
        print(f"kit_update: refused, {len(errors)} error(s), {args.out} left as it was", file=sys.stderr)
        return 1

    summary += ["", "Input checksums (sha256)"]
    for source in [*libraries, set_rc, rules]:
        summary.append(f"  {hashlib.sha256(source.read_bytes()).hexdigest()}  {source.resolve()}")
    files["changes.txt"] = "\n".join(summary) + "\n"
    try:
        replace_folder(args.out, files)
    except (Refusal, OSError) as error:
        print(f"kit_update: {error}", file=sys.stderr)
        return 1
    print(files["changes.txt"], end="")
    print(f"kit_update: wrote {args.out}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
