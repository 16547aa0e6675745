#!/usr/bin/env python3
# GDS of the top from its DEF

import argparse
import os
import sys

import klayout.db as db

parser = argparse.ArgumentParser()
parser.add_argument("--def", dest="def_file", required=True)
parser.add_argument("--lyt", required=True, help="the platform's KLayout technology, for its layer map")
parser.add_argument("--lef", nargs="+", required=True, help="technology LEF first, then cells and macros")
parser.add_argument("--gds", nargs="+", required=True, help="layouts of the cells and hardened blocks")
parser.add_argument("--black-box", nargs="*", default=[], help="macros that have no layout")
parser.add_argument("--top", required=True)
parser.add_argument("--out", required=True)
args = parser.parse_args()

# take the layer map from the platform's technology
# The LEF files are named here with their full paths, since the reader
# counts other paths from the DEF's folder.
technology = db.Technology()
technology.load(args.lyt)
options = technology.load_layout_options
config = options.lefdef_config
config.lef_files = [os.path.abspath(path) for path in args.lef]
config.read_lef_with_def = False

# load the cell and block layouts that replace the LEF views
macro_layouts = []
for path in args.gds:
    layout = db.Layout()
    layout.read(path)
    macro_layouts.append(layout)
    print(f"gds: read {path}, {layout.cells()} cells")
config.macro_layouts = macro_layouts

# read the routed DEF
top_layout = db.Layout()
top_layout.read(args.def_file, options)
top = top_layout.cell(args.top)
if top is None:
    sys.exit(f"gds: no cell {args.top} in {args.def_file}")

# check that every placed cell has a layout, black boxes aside
# A cell that only the LEF describes holds pins and no devices. Vias are
# cells of the DEF's own and are left out.
macros = set()
for path in args.lef:
    with open(path) as handle:
        macros.update(line.split()[1] for line in handle if line.startswith("MACRO "))
drawn = set()
for layout in macro_layouts:
    drawn.update(cell.name for cell in layout.each_cell())
missing = {}
for instance in top.each_inst():
    name = instance.cell.name
    if name in macros and name not in drawn and name not in args.black_box:
        missing[name] = missing.get(name, 0) + 1
if missing:
    for name, count in sorted(missing.items()):
        print(f"gds: {count} instances of {name} have no layout")
    sys.exit("gds: cells without a layout")

# check that the routes came through with their vias
via_layer = top_layout.find_layer(db.LayerInfo(21, 0))
if via_layer is None or top.begin_shapes_rec(via_layer).at_end():
    sys.exit("gds: the layout has no V1 shapes, so the vias were lost")

# write the stream without time stamps, so that the same layout gives the
# same file and the hand-off sums repeat
save_options = db.SaveLayoutOptions()
save_options.gds2_write_timestamps = False
top_layout.write(args.out, save_options)
print(f"gds: wrote {args.out} with {sum(1 for _ in top.each_inst())} instances in {args.top}")
