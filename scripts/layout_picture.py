#!/usr/bin/env python3
import argparse

import klayout.db as db
import klayout.lay as lay

parser = argparse.ArgumentParser()
parser.add_argument("gds")
parser.add_argument("png")
parser.add_argument("--width", type=int, default=600)
parser.add_argument("--height", type=int, default=470)
arguments = parser.parse_args()

# Every layer of the whole hierarchy, drawn at three times the size and scaled
# down, so that the standard cells show as texture rather than vanish.
view = lay.LayoutView()
view.load_layout(arguments.gds, True)
view.max_hier()
view.set_config("background-color", "#000000")
view.set_config("grid-visible", "false")
view.set_config("text-visible", "false")
view.zoom_fit()
view.save_image_with_options(arguments.png, arguments.width, arguments.height, 0, 3, 0, db.DBox(), False)
