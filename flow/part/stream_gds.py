# Final GDS of the partition from its DEF, with the kit's cell layouts merged in (klayout -zz -r)

import os
import sys

import pya

def_file = os.environ["DEF_FILE"]
gds_file = os.environ["GDS_FILE"]
lef_files = [os.path.abspath(path) for path in os.environ["LEFS"].split()]
cell_gds = os.environ["CELL_GDS"].split()
empty_allowed = os.environ.get("EMPTY_CELLS", "fakeram").split()

# Layer map
# The technology's LEF paths count from the DEF's folder, and a LEF that is not found only
# costs the vias, with a warning. We give every LEF by its full path instead.
technology = pya.Technology()
technology.load(os.environ["LAYER_PROPERTIES"])
options = technology.load_layout_options
lefdef = options.lefdef_config
lefdef.lef_files = lef_files
lefdef.macro_layout_files = []
# Placement blockages (the macros' and the PLL's halos) have no layer in the kit's map, and the
# reader would write them to a made-up layer that reaches past the die's edge.
lefdef.produce_placement_blockages = False
options.lefdef_config = lefdef

layout = pya.Layout()
layout.read(def_file, options)
top = layout.top_cell()
print(f"Stream: {top.name} from {def_file}, {layout.cells()} cells")

# Cell layouts
# The DEF reader draws each cell from its LEF. These drawings are cleared and the kit's GDS
# fills the cells of the same names, so the cells stay instances of the library's own layouts.
# Vias from the DEF keep their shapes.
for cell in layout.each_cell():
    if cell.cell_index() != top.cell_index() and not cell.name.startswith("VIA"):
        cell.clear()
for path in cell_gds:
    layout.read(path)

for cell in list(layout.top_cells()):
    if cell.cell_index() != top.cell_index():
        cell.prune_cell()

empty = []
for index in top.each_child_cell():
    cell = layout.cell(index)
    if cell.is_empty() and not any(cell.name.startswith(prefix) for prefix in empty_allowed):
        empty.append(cell.name)
if empty:
    print(f"Stream: no layout for {len(empty)} cells, such as {', '.join(sorted(empty)[:5])}")
    sys.exit(1)

layout.write(gds_file)
print(f"Stream: wrote {gds_file}, {layout.cells()} cells, top {top.name}")
