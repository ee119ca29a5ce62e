# ECO checks on routed databases: banned cells, changed share, macro places, banned cells by stage

import argparse
import os
import re
import sys
import time

import odb

BANNED = ["sg13g2_dlygate4sd1_1", "sg13g2_dlygate4sd2_1", "sg13g2_buf_1", "sg13g2_mux4_1"]


class CannotRun(Exception):
    pass


def finish(status):
    # openroad -python gives exit 1 for a Python exception as well, so the status is set here directly
    sys.stdout.flush()
    sys.stderr.flush()
    os._exit(status)


def read_block(path):
    if not os.path.isfile(path):
        raise CannotRun(f"no database {path}")
    database = odb.dbDatabase.create()
    odb.read_db(database, path)
    chip = database.getChip()
    if chip is None or chip.getBlock() is None:
        raise CannotRun(f"no block in {path}")
    if len(chip.getBlock().getInsts()) == 0:
        raise CannotRun(f"no instance in {path}")
    return database, chip.getBlock()


def check_known(database):
    for cell in BANNED:
        if database.findMaster(cell) is None:
            raise CannotRun(f"{cell} is not in the libraries of the database")


def banned_counts(block):
    counts = dict.fromkeys(BANNED, 0)
    for inst in block.getInsts():
        name = inst.getMaster().getName()
        if name in counts:
            counts[name] += 1
    return counts


# Banned instances

def banned(arguments):
    database, block = read_block(arguments.odb)
    check_known(database)
    counts = banned_counts(block)
    for cell in BANNED:
        print(f"BANNED-CELLS {cell:22s} {counts[cell]}")
    total = sum(counts.values())
    present = ", ".join(f"{cell} {counts[cell]}" for cell in BANNED if counts[cell])
    if total:
        print(f"BANNED-CELLS FAIL {total} banned instances in {arguments.odb} ({present})")
        return 1
    print(f"BANNED-CELLS PASS no banned instance in {arguments.odb}")
    return 0


# Changed share and macros

# Fill, tap and decap cells are placed anew after every edit and carry no logic, so they are not compared
def excluded_class(inst):
    master = inst.getMaster()
    name = master.getName()
    if master.getType() == "CORE_SPACER" or name.startswith("sg13g2_fill_") or inst.getName().startswith("FILLER_"):
        return "fill"
    if master.getType() in ("CORE_WELLTAP", "ENDCAP") or inst.getName().startswith("TAP_"):
        return "tap"
    if name.startswith("sg13g2_decap_"):
        return "decap"
    return None


def placement(inst):
    x, y = inst.getLocation()
    return x, y, inst.getOrient()


def instance_table(block):
    table = {}
    excluded = {"fill": 0, "tap": 0, "decap": 0}
    for inst in block.getInsts():
        kind = excluded_class(inst)
        if kind:
            excluded[kind] += 1
            continue
        table[inst.getName()] = (inst.getMaster().getName(), placement(inst))
    return table, excluded


def signal_nets(inst):
    inputs, outputs = set(), set()
    for iterm in inst.getITerms():
        net = iterm.getNet()
        if net is None or net.getSigType() in ("POWER", "GROUND"):
            continue
        if iterm.isOutputSignal():
            outputs.add(net.getName())
        elif iterm.isInputSignal():
            inputs.add(net.getName())
    return inputs, outputs


# Cells that may stand in for a banned cell of the same function
def same_function(banned_cell, master):
    if banned_cell == "sg13g2_mux4_1":
        return master.startswith(("sg13g2_mux4_", "sg13g2_mux2_"))
    return master.startswith(("sg13g2_buf_", "sg13g2_dlygate4sd"))


def driver(net):
    for iterm in net.getITerms():
        if iterm.isOutputSignal():
            return iterm.getInst()
    return None


# Added cells that drive every output net of a removed banned instance and read exactly its input nets
def replacement_group(start_inst, eco_block, added, taken):
    banned_cell = start_inst.getMaster().getName()
    inputs, outputs = signal_nets(start_inst)
    group = {}
    reached = set()
    queue = []
    for net_name in outputs:
        net = eco_block.findNet(net_name)
        source = driver(net) if net else None
        if source is None:
            return None
        queue.append(source)
    while queue:
        inst = queue.pop()
        name = inst.getName()
        if name in group:
            continue
        master = inst.getMaster().getName()
        if name not in added or name in taken or not same_function(banned_cell, master):
            return None
        group[name] = master
        for iterm in inst.getITerms():
            net = iterm.getNet()
            if net is None or not iterm.isInputSignal() or net.getSigType() in ("POWER", "GROUND"):
                continue
            if net.getName() in inputs:
                reached.add(net.getName())
                continue
            source = driver(net)
            if source is None:
                return None
            queue.append(source)
    return group if group and reached == inputs else None


def changes(arguments):
    start_database, start_block = read_block(arguments.start)
    eco_database, eco_block = read_block(arguments.eco)
    check_known(start_database)
    start, start_excluded = instance_table(start_block)
    eco, eco_excluded = instance_table(eco_block)

    added = {name for name in eco if name not in start}
    removed = {name for name in start if name not in eco}
    lines = []
    resized = set()
    moved = set()
    replaced = {}
    for name, (master, place) in start.items():
        if name in removed:
            continue
        new_master, new_place = eco[name]
        if master in BANNED and new_master not in BANNED:
            replaced[name] = new_master
            lines.append(f"replaced {name} {master} by {new_master} of the same name"
                         + (" and moved" if new_place != place else ""))
            continue
        if new_master != master:
            resized.add(name)
        if new_place != place:
            moved.add(name)
        if name in resized or name in moved:
            what = " ".join(kind for kind, found in (("resized", name in resized), ("moved", name in moved)) if found)
            lines.append(f"{what} {name} {master} {place[0]} {place[1]} {place[2]} to {new_master} "
                         f"{new_place[0]} {new_place[1]} {new_place[2]}")

    replacement_cells = set()
    for name in sorted(removed):
        if start[name][0] not in BANNED:
            continue
        group = replacement_group(start_block.findInst(name), eco_block, added, replacement_cells)
        if group:
            replaced[name] = " ".join(f"{cell} {group[cell]}" for cell in sorted(group))
            replacement_cells.update(group)
            lines.append(f"replaced {name} {start[name][0]} by {replaced[name]}")
    removed -= set(replaced)
    added -= replacement_cells
    lines += [f"added {name} {eco[name][0]}" for name in sorted(added)]
    lines += [f"removed {name} {start[name][0]}" for name in sorted(removed)]

    changed = len(added) + len(removed) + len(resized | moved)
    share = 100.0 * changed / len(start) if start else 100.0
    with open(arguments.list, "w") as listing:
        listing.write(f"# start {arguments.start}\n# ECO {arguments.eco}\n")
        listing.writelines(line + "\n" for line in lines)

    print(f"ECO-CHANGES start {arguments.start}")
    print(f"ECO-CHANGES ECO   {arguments.eco}")
    for kind in ("fill", "tap", "decap"):
        print(f"ECO-CHANGES excluded {kind:5s} {start_excluded[kind]} in start, {eco_excluded[kind]} in ECO")
    print(f"ECO-CHANGES compared {len(start)} start instances, {len(eco)} ECO instances")
    print(f"ECO-CHANGES replaced banned {len(replaced)}, with {len(replacement_cells)} added cells in their place")
    print(f"ECO-CHANGES added {len(added)}, removed {len(removed)}, resized {len(resized)}, moved {len(moved)}, "
          f"both {len(resized & moved)}, changed {changed}")
    print(f"ECO-CHANGES list in {arguments.list}")
    status = 0
    if share > arguments.limit:
        print(f"ECO-CHANGES FAIL share {share:.3f} % above the limit of {arguments.limit:g} %")
        status = 1
    else:
        print(f"ECO-CHANGES PASS share {share:.3f} % within the limit of {arguments.limit:g} %")

    macros = 0
    misplaced = []
    for inst in start_block.getInsts():
        if not inst.getMaster().isBlock():
            continue
        macros += 1
        name = inst.getName()
        master = inst.getMaster().getName()
        other = eco_block.findInst(name)
        if other is None:
            misplaced.append(f"{name} is missing")
            continue
        status_name = other.getPlacementStatus()
        if other.getMaster().getName() != master:
            misplaced.append(f"{name} is now {other.getMaster().getName()}, was {master}")
        if placement(other) != placement(inst):
            misplaced.append("{} moved from {} {} {} to {} {} {}".format(name, *placement(inst), *placement(other)))
        if status_name not in ("FIRM", "FIXED"):
            misplaced.append(f"{name} is {status_name}, not FIRM or FIXED")
    if macros == 0:
        raise CannotRun(f"no macro in {arguments.start}")
    for line in misplaced:
        print(f"ECO-MACROS FAIL {line}")
    if misplaced:
        print(f"ECO-MACROS FAIL {len({line.split()[0] for line in misplaced})} of {macros} macros out of place")
        status = 1
    else:
        print(f"ECO-MACROS PASS {macros} macros with the same master, place and orientation, FIRM or FIXED")
    return status


# Banned cells by stage

def netlist_counts(path):
    if not os.path.isfile(path):
        raise CannotRun(f"no netlist {path}")
    counts = dict.fromkeys(BANNED, 0)
    pattern = re.compile(r"^\s*(\S+)\s+\S+\s*\($")
    with open(path) as netlist:
        for line in netlist:
            found = pattern.match(line)
            if found and found.group(1) in counts:
                counts[found.group(1)] += 1
    return counts


def clock_cell(inst):
    if re.match(r"(clkbuf_|clkload|delaybuf_|sram_clock_|a?clk_balance_|fix_clock_buffer_)", inst.getName()):
        return True
    for iterm in inst.getITerms():
        if iterm.isOutputSignal() and iterm.getNet() is not None and iterm.getNet().getSigType() == "CLOCK":
            return True
    return False


STAGES = ["synthesis", "placement repair", "clock tree", "post-CTS repair", "hold repair", "global route",
          "fix stage"]


def stage_of(name, first, clock):
    if re.search(r"(^|/)hold\d+$", name) or name.startswith("fix_hold_"):
        return "hold repair"
    if first == "2_floorplan":
        return "synthesis"
    if first == "3_place":
        return "placement repair"
    if first == "4_cts":
        return "clock tree" if clock else "post-CTS repair"
    if first in ("5_2_route", "5_route", "6_final"):
        return "global route"
    return "fix stage"


def stages(arguments):
    route = os.path.join(arguments.flow, "5_2_route.odb")
    if not os.path.isfile(route):
        route = os.path.join(arguments.flow, "5_route.odb")
    views = [("2_floorplan", os.path.join(arguments.flow, "2_floorplan.odb")),
             ("3_place", os.path.join(arguments.flow, "3_place.odb")),
             ("4_cts", os.path.join(arguments.flow, "4_cts.odb")),
             (os.path.basename(route)[:-4], route),
             ("6_final", os.path.join(arguments.flow, "6_final.odb")),
             ("fix 6_final", os.path.join(arguments.fix, "6_final.odb"))]
    for label, path in views:
        if not os.path.isfile(path):
            raise CannotRun(f"no database {path} for {label}")

    netlist = os.path.join(arguments.flow, "1_2_yosys.v")
    counts = {"1_2_yosys.v": netlist_counts(netlist)}

    # Banned instances of the signed-off database and whether each drives a clock net
    database, block = read_block(views[-1][1])
    check_known(database)
    final = {}
    for inst in block.getInsts():
        master = inst.getMaster().getName()
        if master in BANNED:
            final[inst.getName()] = (master, clock_cell(inst))
    counts["fix 6_final"] = banned_counts(block)
    odb.dbDatabase.destroy(database)

    first = {}
    for label, path in views[:-1]:
        database, block = read_block(path)
        counts[label] = banned_counts(block)
        for name in final:
            if name not in first and block.findInst(name) is not None:
                first[name] = label
        odb.dbDatabase.destroy(database)

    table = {cell: dict.fromkeys(STAGES, 0) for cell in BANNED}
    for name, (master, clock) in final.items():
        table[master][stage_of(name, first.get(name), clock)] += 1

    columns = ["1_2_yosys.v"] + [label for label, path in views]
    print(f"BANNED-BY-STAGE flow {arguments.flow}")
    print(f"BANNED-BY-STAGE fix  {arguments.fix}")
    print()
    print("Banned instances in each view")
    print(f"{'cell':22s}" + "".join(f"{column:>13s}" for column in columns))
    for cell in BANNED:
        print(f"{cell:22s}" + "".join(f"{counts[column][cell]:13d}" for column in columns))
    print()
    print("Banned instances of the fixed 6_final.odb by the stage that created them")
    print(f"{'cell':22s}" + "".join(f"{stage:>18s}" for stage in STAGES) + f"{'total':>8s}")
    for cell in BANNED:
        row = table[cell]
        print(f"{cell:22s}" + "".join(f"{row[stage]:18d}" for stage in STAGES) + f"{sum(row.values()):8d}")
    total = {stage: sum(table[cell][stage] for cell in BANNED) for stage in STAGES}
    print(f"{'all':22s}" + "".join(f"{total[stage]:18d}" for stage in STAGES) + f"{sum(total.values()):8d}")
    return 0


def main():
    parser = argparse.ArgumentParser(prog="eco_checks.py")
    commands = parser.add_subparsers(dest="command", required=True)
    command = commands.add_parser("banned")
    command.add_argument("odb")
    command = commands.add_parser("changes")
    command.add_argument("start")
    command.add_argument("eco")
    command.add_argument("--limit", type=float, default=5.0)
    command.add_argument("--list", required=True)
    command = commands.add_parser("stages")
    command.add_argument("flow")
    command.add_argument("fix")
    try:
        arguments = parser.parse_args(sys.argv[1:])
    except SystemExit:
        return 2
    tag = {"banned": "BANNED-CELLS", "changes": "ECO-CHANGES", "stages": "BANNED-BY-STAGE"}[arguments.command]
    begin = time.time()
    try:
        status = {"banned": banned, "changes": changes, "stages": stages}[arguments.command](arguments)
    except CannotRun as problem:
        print(f"{tag} FAIL cannot run: {problem}")
        status = 2
    except Exception as problem:
        print(f"{tag} FAIL cannot run: {type(problem).__name__}: {problem}")
        status = 2
    print(f"{tag} took {time.time() - begin:.0f} s")
    return status


if __name__ == "__main__":
    finish(main())
