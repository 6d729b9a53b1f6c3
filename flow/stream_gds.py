import re
import sys

import pya

# Values come from klayout -rd NAME=VALUE.
tech_file = globals()["tech"]
def_file = globals()["def_file"]
top_name = globals()["top"]
cell_gds = globals()["cell_gds"].split()
out_file = globals()["out"]
allow_empty = re.compile(globals()["allow_empty"])

tech = pya.Technology()
tech.load(tech_file)
options = tech.load_layout_options

layout = pya.Layout()
layout.read(def_file, options)
top = layout.cell(top_name)
if top is None:
    sys.exit(f"stream: no cell {top_name} in {def_file}")

# The LEF views of the cells are dropped and the cells' own layouts are read in their place.
for cell in layout.each_cell():
    if cell.cell_index() != top.cell_index() and not cell.name.startswith("VIA_"):
        cell.clear()
for gds in cell_gds:
    layout.read(gds)

orphans = [cell for cell in layout.top_cells() if cell.cell_index() != top.cell_index()]
for cell in orphans:
    cell.prune_cell()
empty = []
for cell in layout.each_cell():
    if cell.is_empty() and not allow_empty.match(cell.name):
        empty.append(cell.name)
if empty:
    sys.exit("stream: cells without layout: " + " ".join(sorted(empty)[:20]))

top.write(out_file)
print(f"stream: wrote {out_file}, {layout.cells()} cells")
