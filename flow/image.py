"""Render a placed DEF to a PNG: image.py LAYOUT.def OUT.png LEF..."""
import sys

import klayout.db as db
import klayout.lay as lay


def main():
    layout_file, image_file = sys.argv[1], sys.argv[2]
    options = db.LoadLayoutOptions()
    options.lefdef_config.lef_files = sys.argv[3:]
    options.lefdef_config.read_lef_with_def = False
    view = lay.LayoutView()
    view.load_layout(layout_file, options, True)
    view.max_hier()
    view.set_config("background-color", "#ffffff")
    view.set_config("grid-visible", "false")
    view.set_config("text-visible", "false")
    view.set_config("cell-box-text-font", "0")
    view.zoom_fit()
    view.save_image(image_file, 2400, 1250)


if __name__ == "__main__":
    main()
