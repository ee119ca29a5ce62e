#!/usr/bin/env python3
"""Hold a placed ceq_top to its floorplan and scan targets."""

import argparse
import os
import subprocess
import sys

UTILIZATION_TARGET = 56.0
UTILIZATION_TOLERANCE = 3.0
ASPECT_TARGET = 1.25
ASPECT_TOLERANCE = 0.01
HALO_UM = 5.0
CHAIN_COUNT = 8
SIGNAL_TOP_LAYER = "Metal5"
SUPPLY_TOP_LAYER = "TopMetal1"
CHIP_LAYER = "TopMetal2"

# Pin edge by name prefix
PIN_SIDES = [
    ("s_axi_", "north"), ("aclk", "north"), ("aresetn", "north"),
    ("sync_", "west"), ("tap_", "west"), ("dft_", "west"), ("scan_", "west"),
    ("test_mode", "west"), ("clk", "west"), ("rst_n", "west"),
    ("sym_", "east"),
]
NORTH_STRIP_PREFIXES = ("s_axi_", "aclk", "aresetn")
SMALL_MACRO = "RM_IHPSG13_1P_256x32_c2_bm_bist"
FILLER_PREFIXES = ("sg13g2_fill", "sg13g2_decap")
FORBIDDEN_ORIENTS = ("R90", "R270", "MXR90", "MYR90")


def make_variables(config, names):
    rules = "".join(f"print-{n}:\n\t@echo $({n})\n" for n in names)
    command = ["make", "--no-print-directory", "-s", "-f", config, "-f", "-"] + [f"print-{n}" for n in names]
    result = subprocess.run(command, input=rules, capture_output=True, text=True, check=True)
    lines = result.stdout.splitlines()
    if len(lines) != len(names):
        raise ValueError(f"cannot read {names} from {config}")
    return dict(zip(names, lines))


class Report:
    def __init__(self):
        self.misses = []

    def check(self, passed, message):
        print(("pass  " if passed else "MISS  ") + message)
        if not passed:
            self.misses.append(message)


def load(args, settings):
    import odb

    db = odb.dbDatabase.create()
    if args.odb:
        if not os.path.isfile(args.odb):
            raise FileNotFoundError(args.odb)
        db = odb.read_db(db, args.odb)
    else:
        if not os.path.isfile(args.def_file):
            raise FileNotFoundError(args.def_file)
        lefs = [settings["TECH_LEF"], settings["SC_LEF"]] + settings["ADDITIONAL_LEFS"].split()
        for lef in lefs:
            odb.read_lef(db, lef)
        if odb.read_def(db.getTech(), args.def_file) is None:
            raise ValueError(f"cannot parse {args.def_file}")
    block = db.getChip().getBlock() if db and db.getChip() else None
    if block is None:
        raise ValueError("no block in the input")
    return db, block


def box_um(box, dbu):
    return [box.xMin() / dbu, box.yMin() / dbu, box.xMax() / dbu, box.yMax() / dbu]


def overlaps(a, b):
    return a[0] < b[2] and b[0] < a[2] and a[1] < b[3] and b[1] < a[3]


def check_outline(report, block, settings, dbu):
    die = box_um(block.getDieArea(), dbu)
    core = box_um(block.getCoreArea(), dbu)
    configured_die = [float(v) for v in settings["DIE_AREA"].split()]
    report.check(all(abs(a - b) < 0.01 for a, b in zip(die, configured_die)),
                 f"die {die} as configured {configured_die}")
    aspect = (die[2] - die[0]) / (die[3] - die[1])
    report.check(abs(aspect - ASPECT_TARGET) <= ASPECT_TOLERANCE, f"die aspect {aspect:.3f}, target {ASPECT_TARGET}")
    core_area = (core[2] - core[0]) * (core[3] - core[1])
    used = 0.0
    for inst in block.getInsts():
        master = inst.getMaster()
        if master.getName().startswith(FILLER_PREFIXES):
            continue
        used += master.getWidth() * master.getHeight() / dbu / dbu
    utilization = 100.0 * used / core_area if core_area > 0 else 0.0
    report.check(abs(utilization - UTILIZATION_TARGET) <= UTILIZATION_TOLERANCE,
                 f"utilization {utilization:.1f}% of the core, band {UTILIZATION_TARGET} +- {UTILIZATION_TOLERANCE}")
    return die


def check_macros(report, block, dbu):
    macros = [i for i in block.getInsts() if i.getMaster().isBlock()]
    report.check(len(macros) == 10, f"{len(macros)} macros, expected 10")
    halos = []
    for inst in macros:
        orient = inst.getOrient()
        report.check(orient not in FORBIDDEN_ORIENTS and inst.isFixed(), f"macro {inst.getName()} fixed at {orient}")
        box = box_um(inst.getBBox(), dbu)
        halos.append((inst.getName(), [box[0] - HALO_UM, box[1] - HALO_UM, box[2] + HALO_UM, box[3] + HALO_UM]))
    intruders = {}
    for inst in block.getInsts():
        if inst.getMaster().isBlock() or not inst.isPlaced():
            continue
        box = box_um(inst.getBBox(), dbu)
        for name, halo in halos:
            if overlaps(box, halo):
                intruders.setdefault(name, []).append(inst.getName())
    for name, _ in halos:
        cells = intruders.get(name, [])
        report.check(not cells, f"keep-out of {HALO_UM} um around {name} clear" + (f", holds {cells[:3]}" if cells else ""))
    return macros


def side_of(box, die):
    distances = {"west": box[0] - die[0], "east": die[2] - box[2], "south": box[1] - die[1], "north": die[3] - box[3]}
    return min(distances, key=distances.get)


def check_pins(report, block, die, macros, dbu):
    strip_right = max((box_um(m.getBBox(), dbu)[2] for m in macros if m.getMaster().getName() == SMALL_MACRO), default=None)
    wrong = []
    for bterm in block.getBTerms():
        name = bterm.getName()
        if bterm.getSigType() in ("POWER", "GROUND"):
            continue
        expected = next((side for prefix, side in PIN_SIDES if name.startswith(prefix)), None)
        boxes = [box_um(box, dbu) for pin in bterm.getBPins() for box in pin.getBoxes()]
        if expected is None or not boxes:
            wrong.append(f"{name} (no rule or unplaced)")
            continue
        side = side_of(boxes[0], die)
        if side != expected:
            wrong.append(f"{name} on {side}")
        elif name.startswith(NORTH_STRIP_PREFIXES) and (strip_right is None or boxes[0][2] > strip_right):
            wrong.append(f"{name} beyond the west strip")
    report.check(not wrong, "pins on their edges" + (f", misplaced {wrong[:6]}" if wrong else ""))


def next_scan_sink(net, out_name):
    """The scan input, lockup latch or scan port that a net reaches through buffers."""
    frontier = [net]
    for _ in range(16):
        buffered = []
        for current in frontier:
            if any(b.getName() == out_name for b in current.getBTerms()):
                return "end"
            for iterm in current.getITerms():
                pin = iterm.getMTerm().getName()
                inst = iterm.getInst()
                master = inst.getMaster().getName()
                if pin == "SCD":
                    return inst, 1
                if master.startswith("sg13g2_dllrq") and pin == "D":
                    return inst, 0
                if master.startswith("sg13g2_buf") and pin == "A" and inst.findITerm("X").getNet():
                    buffered.append(inst.findITerm("X").getNet())
        frontier = buffered
    return None


def follow_chain(start_net, out_name):
    """The scan cells and lockup latches from a scan input to its output, or None if it breaks."""
    cells = []
    net = start_net
    for _ in range(100000):
        sink = next_scan_sink(net, out_name) if net is not None else None
        if sink is None:
            return None
        if sink == "end":
            return cells
        inst, is_scan_cell = sink
        cells.append((inst.getName(), is_scan_cell))
        net = inst.findITerm("Q").getNet()
    return None


def check_synchronizers(report, index, cells):
    names = [name for name, _ in cells]
    for position, (name, _) in enumerate(cells):
        if "first_stage" not in name:
            continue
        second = name.replace("first_stage", "second_stage")
        inside = 0 < position and position + 2 < len(cells)
        in_order = position + 1 < len(cells) and names[position + 1] == second
        clear = inside and cells[position - 1][1] and cells[position + 2][1]
        report.check(in_order and clear, f"{name} and its second stage in order inside chain {index}, away from latches")


def check_scan(report, block):
    lengths = []
    for index in range(CHAIN_COUNT):
        scan_in = block.findBTerm(f"scan_in[{index}]")
        if scan_in is None:
            report.check(False, f"scan_in[{index}] exists")
            continue
        cells = follow_chain(scan_in.getNet(), f"scan_out[{index}]")
        length = sum(1 for _, is_scan_cell in cells if is_scan_cell) if cells else 0
        report.check(length > 0, f"scan chain {index} reaches scan_out[{index}]")
        if length:
            lengths.append(length)
            check_synchronizers(report, index, cells)
    scan_cells = sum(1 for i in block.getInsts() if i.findITerm("SCD") is not None)
    report.check(len(lengths) == CHAIN_COUNT and sum(lengths) == scan_cells,
                 f"{len(lengths)} chains of {lengths} cover {scan_cells} scan cells")
    if lengths:
        report.check(max(lengths) - min(lengths) <= 2, f"chains balanced within 2 cells ({min(lengths)} to {max(lengths)})")
    synchronizers = sum(1 for i in block.getInsts() if "first_stage" in i.getName() and i.findITerm("SCD") is not None)
    report.check(synchronizers == 2, f"{synchronizers} reset synchronizers found, expected 2")


def check_layers(report, block, settings):
    report.check(settings["MAX_ROUTING_LAYER"] == SIGNAL_TOP_LAYER, f"flow routes signals up to {settings['MAX_ROUTING_LAYER']}")
    tech = block.getDataBase().getTech()
    top = tech.findLayer(SIGNAL_TOP_LAYER).getRoutingLevel()
    high = []
    for bterm in block.getBTerms():
        for pin in bterm.getBPins():
            for box in pin.getBoxes():
                layer = box.getTechLayer()
                supply = bterm.getSigType() in ("POWER", "GROUND")
                limit = tech.findLayer(SUPPLY_TOP_LAYER).getRoutingLevel() if supply else top
                if layer is not None and layer.getRoutingLevel() > limit:
                    high.append(f"{bterm.getName()} on {layer.getName()}")
    for net in block.getNets():
        if net.isSpecial():
            for swire in net.getSWires():
                for wire in swire.getWires():
                    layer = wire.getTechLayer()
                    if layer is not None and layer.getName() == CHIP_LAYER:
                        high.append(f"{net.getName()} strap on {CHIP_LAYER}")
                        break
    report.check(not high, f"signals up to {SIGNAL_TOP_LAYER}, supply up to {SUPPLY_TOP_LAYER}" + (f", found {high[:4]}" if high else ""))


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--config", required=True)
    source = parser.add_mutually_exclusive_group(required=True)
    source.add_argument("--odb")
    source.add_argument("--def", dest="def_file")
    args = parser.parse_args()

    try:
        import odb  # noqa: F401
    except ImportError:
        command = ["openroad", "-python", "-no_splash", "-exit", os.path.abspath(__file__)] + sys.argv[1:]
        sys.exit(subprocess.run(command).returncode)

    try:
        names = ["DIE_AREA", "MAX_ROUTING_LAYER", "TECH_LEF", "SC_LEF", "ADDITIONAL_LEFS"]
        settings = make_variables(args.config, names)
        db, block = load(args, settings)
        dbu = block.getDbUnitsPerMicron()
        report = Report()
        die = check_outline(report, block, settings, dbu)
        macros = check_macros(report, block, dbu)
        check_pins(report, block, die, macros, dbu)
        check_scan(report, block)
        check_layers(report, block, settings)
    except Exception as error:  # any unreadable input fails the check
        print(f"ERROR cannot check the floorplan: {error!r}")
        sys.stdout.flush()
        os._exit(2)

    print(f"{len(report.misses)} misses")
    sys.stdout.flush()
    # openroad -python drops the status of sys.exit
    os._exit(1 if report.misses else 0)


if __name__ == "__main__":
    main()
