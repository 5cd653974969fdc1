# GDS of the routed design: the DEF read with the platform's layer map, and every
# cell's own layout streamed in over its LEF view.
#
# Run as: klayout -zz -rd def_file=DEF -rd out=GDS -rd platform=DIR -rd allow_empty=REGEX -r gds_merge.py
# The LEF paths in the platform's .lyt are relative to the folder it was made in, so they
# are replaced here by absolute ones; without that the signal vias are lost with only a warning.
import os
import re
import sys

import klayout.db as db

technology = db.Technology()
technology.load(os.path.join(platform, "KLayout", "asap7.lyt"))
options = technology.load_layout_options
lef_dir = os.path.join(platform, "lef")
options.lefdef_config.lef_files = [os.path.join(lef_dir, "asap7_tech_1x_201209.lef")] + [
    os.path.join(lef_dir, name)
    for name in ("asap7sc7p5t_28_R_1x_220121a.lef", "asap7sc7p5t_28_L_1x_220121a.lef",
                 "asap7sc7p5t_28_SL_1x_220121a.lef", "fakeram_32x46.lef", "fakeram7_256x34.lef")]

layout = db.Layout()
layout.read(def_file, options)
top = layout.top_cell()
print(f"read {def_file}: top cell {top.name}")

# LEF views of the cells are dropped, so that the cells' GDS alone gives their layout.
# Vias of the DEF are cells too, and stay.
gds_files = [os.path.join(platform, "gds", f"asap7sc7p5t_28_{vt}_220121a.gds") for vt in ("R", "L", "SL")]
library_cells = set()
for path in gds_files:
    library = db.Layout()
    library.read(path)
    library_cells.update(cell.name for cell in library.each_cell())

views = {}
for cell in layout.each_cell():
    if cell.cell_index() == top.cell_index():
        continue
    if cell.name in library_cells or re.match(allow_empty, cell.name):
        cell.clear()
        views[cell.name] = cell

for path in gds_files:
    layout.read(path)
    print(f"merged {path}")

empty = [name for name, cell in views.items() if cell.is_empty() and cell.child_instances() == 0]
lef_only = [cell.name for cell in layout.each_cell()
            if cell.cell_index() != top.cell_index() and cell.name not in library_cells
            and not cell.name.startswith("VIA") and not re.match(allow_empty, cell.name)]
if lef_only:
    sys.exit(f"cells with a LEF view only: {' '.join(sorted(lef_only)[:20])}")
unexpected = [name for name in empty if not re.match(allow_empty, name)]
for name in empty:
    print(f"no layout for {name}{'' if name in unexpected else ' (allowed)'}")
if unexpected:
    sys.exit(f"cells without a layout: {' '.join(unexpected)}")

# Top cells that the cell libraries bring along and the design does not use
for cell in list(layout.top_cells()):
    if cell.cell_index() != top.cell_index():
        cell.prune_cell()

layout.write(out)
print(f"wrote {out}")
