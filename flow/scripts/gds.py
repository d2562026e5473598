import argparse
import os
import re
import sys

import klayout.db as db

parser = argparse.ArgumentParser()
parser.add_argument("--def", dest="def_file", required=True)
parser.add_argument("--tech", required=True, help="the platform's KLayout technology (.lyt)")
parser.add_argument("--lef-list", required=True, help="a file that names one LEF a line, technology first")
parser.add_argument("--gds", action="append", default=[], help="cell layouts to merge")
parser.add_argument("--block-gds", action="append", default=[], help="hardened blocks' layouts, which replace their abstracts")
parser.add_argument("--top", required=True)
parser.add_argument("--allow-empty", default="", help="regular expression on cells that may stay empty")
parser.add_argument("output")
args = parser.parse_args()

# The technology's own LEF path counts from the DEF's folder, and a DEF streamed from elsewhere
# loses its vias with a warning only. Every LEF is therefore given by its absolute path.
technology = db.Technology()
technology.load(args.tech)
options = technology.load_layout_options
with open(args.lef_list) as handle:
    lefs = [line.strip() for line in handle if line.strip()]
options.lefdef_config.lef_files = [os.path.abspath(path) for path in lefs]
options.lefdef_config.read_lef_with_def = False

layout = db.Layout()
layout.read(args.def_file, options)
top = layout.cell(args.top)
if top is None:
    sys.exit(f"{args.def_file} has no cell {args.top}")

# Cells from the LEF are emptied and filled from the cell layouts, vias excepted
for cell in layout.each_cell():
    if cell.cell_index() != top.cell_index() and not cell.name.startswith("VIA_"):
        cell.clear()
for path in args.gds:
    layout.read(path)

# A block's stream holds the standard cells and vias again, which replace the copies read above
# rather than add to them
block_options = db.LoadLayoutOptions()
block_options.cell_conflict_resolution = db.LoadLayoutOptions.CellConflictResolution.OverwriteCell
for path in args.block_gds:
    layout.read(path, block_options)

merged = db.Layout()
merged.dbu = layout.dbu
merged_top = merged.create_cell(args.top)
merged_top.copy_tree(top)

allowed = re.compile(args.allow_empty) if args.allow_empty else None
errors = 0
vias = 0
for cell in merged.each_cell():
    if cell.name.startswith("VIA"):
        vias += 1
    if cell.is_empty():
        if allowed is not None and allowed.match(cell.name):
            print(f"{cell.name} has no layout and stays an empty cell")
        else:
            print(f"error: {cell.name} has no layout")
            errors += 1
    if cell.name != args.top and cell.parent_cells() == 0:
        print(f"error: orphan cell {cell.name}")
        errors += 1
if vias == 0:
    print("error: the stream holds no via cells")
    errors += 1
if errors:
    sys.exit(f"{errors} errors, {args.output} not written")

merged.write(args.output)
print(f"wrote {args.output}: {sum(1 for _ in merged.each_cell())} cells, {vias} via cells")
