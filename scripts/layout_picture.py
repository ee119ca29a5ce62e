#!/usr/bin/env python3
"""Small PNG of the placed ceq_top with the standard cells colored by unit and the SRAM macros labeled."""

import argparse
import collections
import os
import re
import subprocess
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))

from check_floorplan import make_variables  # noqa: E402
from unit_size import UNITS, Library, attribute, liberty_files, read_netlist  # noqa: E402

# Drawing order, the last on top
CLASSES = [
    ("filler and antenna", 0xe4e4e4),
    ("lane", 0x4e79a7),
    ("band builder", 0xf28e2b),
    ("header correlator", 0x59a14f),
    ("interpolator", 0xe15759),
    ("register file", 0xb07aa1),
    ("frame control", 0x9c755f),
    ("output", 0xd4b21c),
    ("repair buffers", 0x76b7b2),
    ("clock tree", 0x202020),
    ("scan", 0xff4fa0),
    ("other", 0xa0a0a0),
]
assert [name for name, _ in CLASSES[1:8]] == UNITS

# Cells added by the flow after synthesis, by name prefix
ADDED_PREFIXES = [
    (("clkbuf_", "clkload", "delaybuf_", "sram_clock_", "aclk_balance_", "fix_clock_buffer_"), "clock tree"),
    (("scan_lockup_", "scan_en_"), "scan"),
    (("place", "hold", "wire", "fanout", "input", "output", "load_slew", "max_cap", "rebuffer", "split",
      "sram_output_buffer_", "fix_sram_buffer_", "fix_slew_buffer_"), "repair buffers"),
]

MACRO_LABELS = [
    (re.compile(r"u_hdr_corr\.u_hdr_ram\."), "header samples"),
    (re.compile(r"u_interp\.g_resp_ram\[(\d+)\]\."), "response {0}"),
    (re.compile(r"u_lane_\d+\.g_bank\[(\d+)\]\.u_rx_a\."), "receive buffer A\nbank {0}"),
    (re.compile(r"u_lane_\d+\.g_bank\[(\d+)\]\.u_weight\."), "weight RAM\nbank {0}"),
    (re.compile(r"u_lane_\d+\.g_bank\[(\d+)\]\.u_rx_b\."), "receive buffer B\nbank {0}"),
]

PLACED = ("PLACED", "FIRM", "LOCKED", "COVER")
FILLER_TYPES = ("CORE_SPACER", "CORE_ANTENNACELL", "CORE_WELLTAP")


def load_block(path, config):
    import odb

    if not os.path.isfile(path):
        raise FileNotFoundError(f"no database at {path}")
    db = odb.dbDatabase.create()
    if path.endswith(".def"):
        settings = make_variables(config, ["TECH_LEF", "SC_LEF", "ADDITIONAL_LEFS"])
        for lef in [settings["TECH_LEF"], settings["SC_LEF"]] + settings["ADDITIONAL_LEFS"].split():
            odb.read_lef(db, lef)
        if odb.read_def(db.getTech(), path) is None:
            raise ValueError(f"cannot read {path}")
    else:
        db = odb.read_db(db, path)
    block = db.getChip().getBlock() if db and db.getChip() else None
    if block is None:
        raise ValueError(f"no block in {path}")
    return db, block


def cell_class(name, master_type, units):
    if master_type in FILLER_TYPES or master_type.startswith("ENDCAP"):
        return "filler and antenna"
    name = name.replace("\\", "")
    if name in units:
        return units[name]
    # Tie cells are split per load and named after it
    load = re.sub(r"_\d+$", "", name)
    if load != name and load in units:
        return units[load]
    for prefixes, kind in ADDED_PREFIXES:
        if name.startswith(prefixes):
            return kind
    return "other"


def macro_label(name):
    name = name.replace("\\", "")
    for pattern, label in MACRO_LABELS:
        match = pattern.match(name)
        if match:
            return label.format(*match.groups())
    return name


def collect(block, units):
    boxes = collections.defaultdict(list)
    macros = []
    for inst in block.getInsts():
        if inst.getPlacementStatus() not in PLACED:
            continue
        box = inst.getBBox()
        corners = (box.xMin(), box.yMin(), box.xMax(), box.yMax())
        master_type = inst.getMaster().getType()
        if master_type.startswith("BLOCK"):
            macros.append((macro_label(inst.getName()), corners))
        else:
            boxes[cell_class(inst.getName(), master_type, units)].append(corners)
    return boxes, macros


def add_text(shapes, generator, dbu, text, x, y, height, width_limit=None, centered=False):
    """Lines of text in KLayout's own font, shrunk to fit width_limit."""
    import klayout.db as kdb

    lines = text.upper().split("\n")
    regions = [generator.text(line, dbu, height) for line in lines]
    widest = max(region.bbox().width() for region in regions)
    scale = 1.0
    if width_limit and widest > width_limit:
        scale = width_limit / widest
    pitch = round(height * 1.25 / dbu * scale)
    top = y + pitch * (len(lines) - 1) / 2 if centered else y
    for index, region in enumerate(regions):
        if scale != 1.0:
            region = region.transformed(kdb.ICplxTrans(scale))
        left = x - region.bbox().width() / 2 if centered else x
        bottom = top - index * pitch - (region.bbox().height() / 2 if centered else 0)
        shapes.insert(region.moved(round(left), round(bottom)))


def render(block, boxes, macros, png, width, height):
    import klayout.db as kdb
    import klayout.lay as lay

    dbu = 1.0 / block.getDbUnitsPerMicron()
    layout = kdb.Layout()
    layout.dbu = dbu
    top = layout.create_cell("picture")
    generator = kdb.TextGenerator.default_generator()
    layers = []

    # Cells by class
    for index, (name, _) in enumerate(CLASSES):
        layer = layout.layer(index + 1, 0)
        region = kdb.Region()
        for corners in boxes.get(name, []):
            region.insert(kdb.Box(*corners))
        top.shapes(layer).insert(region.merged())
        layers.append((layer, CLASSES[index][1], 0, 1))

    # Macros with their roles
    macro_layer = layout.layer(20, 0)
    label_layer = layout.layer(21, 0)
    for label, corners in macros:
        top.shapes(macro_layer).insert(kdb.Box(*corners))
        center_x = (corners[0] + corners[2]) / 2
        center_y = (corners[1] + corners[3]) / 2
        text_height = 70 if corners[3] - corners[1] > 300 / dbu else 50
        add_text(top.shapes(label_layer), generator, dbu, label, center_x, center_y, text_height,
                 width_limit=0.9 * (corners[2] - corners[0]), centered=True)
    layers.append((macro_layer, 0xffffff, 0, 2))
    frames = {macro_layer: 0x303030}

    # Die outline
    die = block.getDieArea()
    die_layer = layout.layer(22, 0)
    top.shapes(die_layer).insert(kdb.Box(die.xMin(), die.yMin(), die.xMax(), die.yMax()))
    layers.append((die_layer, 0x000000, 1, 2))
    layers.append((label_layer, 0x000000, 0, 1))

    # Legend under the die, three entries a row
    legend_layers = {}
    shown = [(name, color) for name, color in CLASSES[1:] + CLASSES[:1] if name != "other" or boxes.get("other")]
    columns = 3
    column_width = (die.xMax() - die.xMin()) / columns
    row_pitch = 110 / dbu
    swatch = 60 / dbu
    for index, (name, color) in enumerate(shown):
        left = die.xMin() + (index % columns) * column_width
        bottom = die.yMin() - 130 / dbu - (index // columns) * row_pitch
        layer = legend_layers.setdefault(name, layout.layer(40 + index, 0))
        top.shapes(layer).insert(kdb.Box(round(left), round(bottom), round(left + swatch), round(bottom + swatch)))
        layers.append((layer, color, 0, 1))
        frames[layer] = 0x000000
        add_text(top.shapes(label_layer), generator, dbu, name, left + swatch + 30 / dbu, bottom + 4 / dbu, 64,
                 width_limit=column_width - swatch - 150 / dbu)

    view = lay.LayoutView()
    view.set_config("background-color", "#ffffff")
    view.set_config("grid-visible", "false")
    view.set_config("text-visible", "false")
    view.show_layout(layout, False)
    view.active_cellview().cell = top
    for layer, color, pattern, line_width in layers:
        properties = lay.LayerProperties()
        info = layout.get_info(layer)
        properties.source = f"{info.layer}/{info.datatype}@1"
        properties.fill_color = color
        properties.frame_color = frames.get(layer, color)
        properties.dither_pattern = pattern
        properties.width = line_width
        view.insert_layer(view.end_layers(), properties)
    view.max_hier()
    view.zoom_fit()
    view.save_image(png, width, height)
    if not os.path.isfile(png) or not os.path.getsize(png):
        raise OSError(f"no picture written to {png}")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("database", help="placed or routed .odb, or a .def read with the kit's LEF files")
    parser.add_argument("--netlist", required=True, help="the flat synthesized netlist of the same run")
    parser.add_argument("--config", required=True, help="flow settings that give the Liberty and LEF files")
    parser.add_argument("--png", required=True)
    parser.add_argument("--width", type=int, default=800)
    parser.add_argument("--height", type=int, default=640)
    args = parser.parse_args()

    try:
        import odb  # noqa: F401
    except ImportError:
        command = ["openroad", "-python", "-no_init", "-no_splash", "-exit", os.path.abspath(__file__)] + sys.argv[1:]
        sys.exit(subprocess.run(command).returncode)

    try:
        _, block = load_block(args.database, args.config)
        placed = sum(1 for inst in block.getInsts()
                     if inst.getPlacementStatus() in PLACED and not inst.getMaster().getType().startswith("BLOCK"))
        if placed == 0:
            raise ValueError(f"no placed standard cells in {args.database}")

        library = Library(liberty_files(args.config))
        cells, output_bits = read_netlist(args.netlist, "ceq_top")
        units, _ = attribute(cells, output_bits, library)
        boxes, macros = collect(block, units)
        render(block, boxes, macros, args.png, args.width, args.height)
    except Exception as error:  # any unreadable input fails the picture
        print(f"ERROR layout picture: {error}")
        sys.stdout.flush()
        os._exit(1)

    for name, _ in CLASSES:
        if boxes.get(name):
            print(f"{name:20s} {len(boxes[name]):8,d} cells")
    print(f"{'macros':20s} {len(macros):8,d}")
    print(f"wrote {args.png} ({os.path.getsize(args.png):,} bytes)")
    sys.stdout.flush()
    # openroad -python drops the status of sys.exit
    os._exit(0)


if __name__ == "__main__":
    main()
