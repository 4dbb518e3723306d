# ==============================================================================
# pair_gds.py
# Stream of the two-instance top with both copies merged
# ==============================================================================

# Run by KLayout: klayout -zz -r flow/pair_gds.py -rd tech=... -rd layout_def=...
#   -rd lefs="..." -rd cell_gds="..." -rd block_gds=... -rd top=... -rd out=...

import os
import sys

import pya

# ------------------------------------------------------------------------------
# Top from DEF
# ------------------------------------------------------------------------------

technology = pya.Technology()
technology.load(tech)
options = technology.load_layout_options
# The reader takes relative LEF paths from the DEF's folder
options.lefdef_config.lef_files = [os.path.abspath(path) for path in lefs.split()]
options.lefdef_config.read_lef_with_def = False

layout = pya.Layout()
layout.read(layout_def, options)
top_cell = layout.cell(top)

# Cells made from LEF abstracts are emptied and refilled from their GDS; the
# vias that the DEF reader builds are kept
for cell in layout.each_cell():
    if cell.cell_index() != top_cell.cell_index() and not cell.name.startswith("VIA_"):
        cell.clear()

# ------------------------------------------------------------------------------
# Cell and block layouts
# ------------------------------------------------------------------------------

for path in cell_gds.split():
    layout.read(path)

# The block's stream holds its own copies of the kit's cells and of its
# vias. Same-named cells must be identical, and the block's then replace
# the top's.
errors = 0
if block_gds:
    block_layout = pya.Layout()
    block_layout.read(block_gds)
    for block_cell in block_layout.each_cell():
        own = layout.cell(block_cell.name)
        if own is None or own.is_empty() or block_cell.name == "gldpc_dec":
            continue
        if own.bbox() != block_cell.bbox():
            print(f"error: cell {block_cell.name} differs between the top and {block_gds}")
            errors += 1
    merge = pya.LoadLayoutOptions()
    merge.cell_conflict_resolution = pya.LoadLayoutOptions.CellConflictResolution.OverwriteCell
    layout.read(block_gds, merge)
else:
    print("warning: no block GDS given, gldpc_dec stays an empty cell")

# ------------------------------------------------------------------------------
# Checks and stream
# ------------------------------------------------------------------------------

stream = pya.Layout()
stream.dbu = layout.dbu
stream.create_cell(top).copy_tree(top_cell)

# fakeram macros ship no layout in the kit, so they stay empty as in the block
for cell in stream.each_cell():
    if cell.is_empty() and not cell.name.startswith("fakeram"):
        if cell.name == "gldpc_dec" and not block_gds:
            continue
        print(f"error: cell {cell.name} has no layout")
        errors += 1
    if cell.name != top and cell.parent_cells() == 0:
        print(f"error: cell {cell.name} is not placed under {top}")
        errors += 1

if errors:
    sys.exit(1)

# Without timestamps a rebuild streams the same bytes
options = pya.SaveLayoutOptions()
options.gds2_write_timestamps = False
stream.write(out, options)
print(f"wrote {out}")
