# ==============================================================================
# gds.py
# Stream a DEF to GDS with the cells' layouts
# ==============================================================================

# klayout -zz -rd def_file=FILE -rd top=NAME -rd lefs="..." -rd gds="..." \
#   -rd allow_empty=REGEX -rd lyt=FILE -rd out=FILE -r flow/gds.py

import re
import sys

import pya

technology = pya.Technology()
technology.load(lyt)
options = technology.load_layout_options
options.lefdef_config.lef_files = lefs.split()
options.lefdef_config.read_lef_with_def = False

layout = pya.Layout()
layout.read(def_file, options)
top_index = layout.cell(top).cell_index()

# Cells from the DEF are replaced by their layouts; the DEF's own vias stay
for cell in layout.each_cell():
    if cell.cell_index() != top_index and not cell.name.startswith("VIA_"):
        cell.clear()

for path in gds.split():
    layout.read(path)

streamed = pya.Layout()
streamed.dbu = layout.dbu
streamed.create_cell(top).copy_tree(layout.cell(top))

# A cell with no layout may only be one that the kit ships empty
empty = re.compile(allow_empty)
missing = []
for cell in streamed.each_cell():
    if cell.is_empty() and cell.name != top and not empty.fullmatch(cell.name):
        missing.append(cell.name)
if missing:
    print("GDS-0001 cells without layout: " + " ".join(sorted(missing)[:20]))
    sys.exit(1)

# Without timestamps a rebuild streams the same bytes
options = pya.SaveLayoutOptions()
options.gds2_write_timestamps = False
streamed.write(out, options)
print("streamed " + out)
