"""Small PNG of a GDS for the README and the run records."""

import argparse
import os

import klayout.lay as lay


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("gds")
    parser.add_argument("png")
    parser.add_argument("--width", type=int, default=640)
    parser.add_argument("--height", type=int, default=512)
    arguments = parser.parse_args()

    view = lay.LayoutView()
    view.set_config("background-color", "#ffffff")
    view.set_config("grid-visible", "false")
    view.load_layout(arguments.gds, True)
    layers = os.path.join(os.environ["FLOW_HOME"], "platforms", "ihp-sg13g2", "sg13g2.lyp")
    view.load_layer_props(layers)
    view.max_hier()
    view.zoom_fit()
    view.save_image(arguments.png, arguments.width, arguments.height)
    if not os.path.getsize(arguments.png):
        raise SystemExit(f"no picture written to {arguments.png}")


if __name__ == "__main__":
    main()
