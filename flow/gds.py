# ============================================================================
# gds.py    GDS of a level from its DEF and the cell layouts
# ============================================================================
# Run as: klayout -zz -r flow/gds.py -rd tech=LYT -rd design=DEF -rd out=GDS
#         -rd lefs="LEF ..." -rd layouts="GDS ..." -rd black_boxes="MACRO ..."

import sys

import pya

# ---------------------------------------------------------------------------
# Reader set-up
# ---------------------------------------------------------------------------
# The platform's technology gives the layer map. LEF paths are given whole,
# because the technology's own paths count from the DEF's folder.
technology = pya.Technology()
technology.load(tech)
options = technology.load_layout_options
config = options.lefdef_config
config.lef_files = lefs.split()
config.read_lef_with_def = False

# Macros are left as empty cells named after them, and filled from their
# own layouts below. A macro without a layout stays empty.
config.macro_resolution_mode = 2
options.lefdef_config = config

layout = pya.Layout()
layout.read(design, options)
top_cell = layout.top_cell()

# ---------------------------------------------------------------------------
# Cell layouts
# ---------------------------------------------------------------------------
# A cell that is already drawn is read again in full, so a partition's copy
# of a standard cell replaces the kit's identical one.
merge = pya.LoadLayoutOptions()
merge.cell_conflict_resolution = pya.LoadLayoutOptions.OverwriteCell
for path in layouts.split():
    layout.read(path, merge)

# Library cells that the design does not use are dropped
for cell in list(layout.top_cells()):
    if cell.cell_index() != top_cell.cell_index():
        layout.prune_cell(cell.cell_index(), -1)

# Only the macros without a layout of their own may stay empty
allowed = set(black_boxes.split())
empty = set()
for cell in layout.each_cell():
    if cell.cell_index() != top_cell.cell_index() and cell.is_empty():
        empty.add(cell.name)
print("gds: %s, %d cells, empty: %s" % (top_cell.name, layout.cells(), " ".join(sorted(empty)) or "none"))
if empty - allowed:
    print("gds: no layout for " + " ".join(sorted(empty - allowed)))
    sys.exit(1)

layout.write(out)
print("gds: wrote " + out)
