# Tile GDS from the final DEF and the kit's cell layouts

# klayout -zz -r flow/tile/gds.py -rd def_path=DEF -rd gds_path=GDS -rd lyt_path=LYT
#   -rd lef_list="TECH.lef CELLS.lef" -rd cell_dir=FOLDER
import glob
import os
import re
import sys

import pya

def_file = os.path.abspath(def_path)
gds_file = os.path.abspath(gds_path)
lef_files = [os.path.abspath(name) for name in lef_list.split()]

# find the flavours that the layout uses
with open(def_file) as handle:
    def_text = handle.read()
flavours = sorted(set(re.findall(r"\s\S+_ASAP7_75t_(\w+)\s", def_text)))
cell_layouts = []
for flavour in flavours:
    found = glob.glob(os.path.join(cell_dir, f"asap7sc7p5t_28_{flavour}_*.gds"))
    if len(found) != 1:
        sys.exit(f"gds: no single cell layout for flavour {flavour} in {cell_dir}")
    cell_layouts += found
print(f"gds: flavours {' '.join(flavours)} from {' '.join(os.path.basename(name) for name in cell_layouts)}")

# read the DEF with the platform's layer map
# The LEF files are given by absolute path, as the technology file names
# them relative to the folder it is read from, and a DEF read without the
# technology LEF loses its vias. Cells come from the kit's layouts as
# instances, never from their LEF views.
technology = pya.Technology()
technology.load(lyt_path)
options = technology.load_layout_options
lefdef = options.lefdef_config
lefdef.lef_files = lef_files
lefdef.read_lef_with_def = False
lefdef.macro_layout_files = cell_layouts
lefdef.macro_resolution_mode = 2
lefdef.produce_pins = True
lefdef.produce_labels = True
options.lefdef_config = lefdef
layout = pya.Layout()
layout.read(def_file, options)
top = layout.top_cell()
print(f"gds: read {def_file}, top cell {top.name}")

# check that every placed cell has its kit layout
empty = []
for index in top.each_child_cell():
    cell = layout.cell(index)
    if cell.is_empty():
        empty.append(cell.name)
if empty:
    sys.exit(f"gds: {len(empty)} cells have no layout, such as {', '.join(sorted(empty)[:5])}")

# write the stream without a time stamp, so that the same layout gives the
# same file
save_options = pya.SaveLayoutOptions()
save_options.gds2_write_timestamps = False
layout.write(gds_file, save_options)
print(f"gds: wrote {gds_file}")

# count the vias of the DEF
# A via follows a point of a route. Arrays of the power grid count once here,
# so the stream must hold at least as many cuts.
keywords = {"RECT", "VIRTUAL", "NEW", "MASK"}
def_vias = 0
for section in re.findall(r"\n(?:SPECIAL)?NETS \d+ ;(.*?)\nEND (?:SPECIAL)?NETS", def_text, re.S):
    for name in re.findall(r"\)\s+([A-Za-z_][\w.\[\]]*)", section):
        if name not in keywords:
            def_vias += 1

# read the stream back and count its shapes under the top cell
streamed = pya.Layout()
streamed.read(gds_file)
streamed_top = streamed.cell(top.name)

def count(layer, datatype, texts=False):
    total = 0
    iterator = streamed_top.begin_shapes_rec(streamed.layer(layer, datatype))
    while not iterator.at_end():
        if iterator.shape().is_text() == texts:
            total += 1
        iterator.next()
    return total

cuts = {name: count(number, 0) for name, number in [("V1", 21), ("V2", 25), ("V3", 35), ("V4", 45), ("V5", 55)]}
for name, total in cuts.items():
    print(f"gds: {total} cuts on {name}")
print(f"gds: {sum(cuts.values())} cuts on V1 to V5 for {def_vias} vias of the DEF")
if min(cuts.values()) == 0 or sum(cuts.values()) < def_vias:
    sys.exit("gds: the stream lost vias")

# check the pin labels
signal_labels = count(40, 2, True)
supply_labels = count(60, 2, True)
print(f"gds: {signal_labels} pin labels on M4 and {supply_labels} on M6")
if not signal_labels or not supply_labels:
    sys.exit("gds: the stream lacks pin labels")
print(f"gds: {sum(1 for _ in top.each_child_cell())} kinds of cells placed as instances")
