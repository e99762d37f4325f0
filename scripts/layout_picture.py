"""Renders a DEF or GDS of the block to a PNG for the run records."""
import argparse
import glob
import os

import klayout.db as db
import klayout.lay as lay

parser = argparse.ArgumentParser()
parser.add_argument("layout")
parser.add_argument("picture")
parser.add_argument("--width", type=int, default=900)
arguments = parser.parse_args()

platform = os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"), "platforms", "asap7")
options = db.LoadLayoutOptions()
if arguments.layout.endswith(".def"):
    lefs = [os.path.join(platform, "lef", "asap7_tech_1x_201209.lef")]
    lefs += sorted(glob.glob(os.path.join(platform, "lef", "asap7sc7p5t_28_*_1x_220121a.lef")))
    lefs += [os.path.join(platform, "lef", name) for name in ("fakeram_256x128.lef", "fakeregfile_64x64.lef")]
    options.lefdef_config.lef_files = lefs
    options.lefdef_config.read_lef_with_def = False

view = lay.LayoutView()
view.load_layout(arguments.layout, options, True)
view.max_hier()

# Supply straps above M4 hide the placement, so only the lower layers and the outlines are drawn.
hidden = ("M5", "M6", "M7", "M8", "M9", "V4", "V5", "V6", "V7", "V8", "Pad")
layer = view.begin_layers()
while not layer.at_end():
    properties = layer.current()
    if properties.source_name.startswith(hidden) or properties.name.startswith(hidden):
        properties.visible = False
    layer.next()
view.zoom_fit()
view.save_image(arguments.picture, arguments.width, int(arguments.width / 1.2))
