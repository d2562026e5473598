import argparse
import os

import klayout.db as db
import klayout.lay as lay

parser = argparse.ArgumentParser()
parser.add_argument("--def", dest="def_file", required=True)
parser.add_argument("--lef", action="append", default=[])
parser.add_argument("--layers", required=True, help="KLayout layer properties (.lyp)")
parser.add_argument("--width", type=int, default=1600)
parser.add_argument("--hide", action="append", default=[], help="layer names to leave out")
parser.add_argument("output")
args = parser.parse_args()

options = db.LoadLayoutOptions()
lefdef = options.lefdef_config
# KLayout resolves LEF paths from the DEF's folder
lefdef.lef_files = [os.path.abspath(path) for path in args.lef]
lefdef.read_lef_with_def = False
lefdef.produce_cell_outlines = True
lefdef.cell_outline_layer = "OUTLINE"
lefdef.produce_placement_blockages = True
lefdef.placement_blockage_layer = "PLACEMENT_BLK"
lefdef.macro_resolution_mode = 1

view = lay.LayoutView()
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.set_config("text-visible", "false")
cellview = view.load_layout(args.def_file, options, True)
view.load_layer_props(args.layers)
view.add_missing_layers()
layout = view.cellview(cellview).layout()
for props in view.each_layer():
    name = props.source.split("@")[0]
    info = layout.get_info(props.layer_index()) if props.layer_index() >= 0 else None
    label = info.name if info is not None and info.name else name
    if any(hidden in label for hidden in args.hide):
        props.visible = False
view.max_hier()
box = layout.top_cell().dbbox()
height = max(1, int(args.width * box.height() / box.width()))
view.zoom_box(box)
view.save_image(args.output, args.width, height)
