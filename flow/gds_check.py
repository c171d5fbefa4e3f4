# ============================================================================
# gds_check.py    Read back a merged GDS and check its partition cells
# ============================================================================
# Run as: klayout -zz -r flow/gds_check.py -rd gds=GDS -rd top=CELL
#         -rd partitions="CELL ..." -rd black_boxes="MACRO ..."

import sys

import pya

layout = pya.Layout()
layout.read(gds)
failures = []

top_cells = [cell.name for cell in layout.top_cells()]
if top_cells != [top]:
    failures.append("top cells are %s, not %s" % (" ".join(top_cells) or "none", top))

# ---------------------------------------------------------------------------
# Partition cells
# ---------------------------------------------------------------------------
# A reference without its structure reads as a ghost cell. A partition must
# be drawn in full and placed under the top at least once.
for name in partitions.split():
    cell = layout.cell(name)
    if cell is None:
        failures.append("%s is not in the file" % name)
        continue
    if cell.is_ghost_cell() or cell.is_empty():
        failures.append("%s is referenced but not defined" % name)
        continue
    placed = sum(1 for _ in cell.each_parent_inst())
    print("gds_check: %s defined, %d placements, %d child cells, box %s"
          % (name, placed, cell.child_cells(), cell.bbox()))
    if placed == 0:
        failures.append("%s is defined but never placed" % name)

# ---------------------------------------------------------------------------
# Every other cell
# ---------------------------------------------------------------------------
# Only the macros without a layout of their own may be empty, and the
# partitions are judged above
allowed = set(black_boxes.split()) | set(partitions.split())
for cell in layout.each_cell():
    if cell.name in allowed:
        continue
    if cell.is_ghost_cell() or cell.is_empty():
        failures.append("%s is referenced but not defined" % cell.name)

for failure in failures:
    print("gds_check: FAIL " + failure)
print("gds_check: %s, %d cells, %s" % (gds, layout.cells(), "FAIL" if failures else "PASS"))
sys.exit(1 if failures else 0)
