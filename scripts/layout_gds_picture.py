"""Draws the routed layout from a GDS file to a PNG, with the kit's layer colours.

Usage: layout_gds_picture.py GDS LAYER_PROPERTIES PNG
"""
import sys

import klayout.lay as lay

WIDTH = 1400
HEIGHT = 900


def main():
    if len(sys.argv) != 4:
        sys.exit(__doc__)
    gds, properties, png = sys.argv[1:]
    view = lay.LayoutView()
    view.set_config("background-color", "#ffffff")
    view.set_config("grid-visible", "false")
    view.set_config("text-visible", "false")
    view.load_layout(gds, True)
    view.load_layer_props(properties)
    view.max_hier()
    view.zoom_fit()
    view.save_image(png, WIDTH, HEIGHT)
    print(f"layout_gds_picture.py: {png} from {gds}")


if __name__ == "__main__":
    main()
