# The hand-off GDS as the chip's merge reads it: one top cell mvv, with the outline of the LEF
#
#   klayout -b -r scripts/check_view_gds.py -rd gds=build/views/mvv.gds -rd lef=build/views/mvv.lef

import re
import sys

import klayout.db as kdb

misses = []

size = re.search(r"^\s*SIZE\s+([0-9.]+)\s+BY\s+([0-9.]+)\s*;", open(lef).read(), re.M)
if not size:
    misses.append(f"no SIZE in {lef}")

layout = kdb.Layout()
try:
    layout.read(gds)
except RuntimeError as error:
    misses.append(f"cannot read {gds}: {error}")

tops = [cell.name for cell in layout.top_cells()]
if tops != ["mvv"]:
    misses.append(f"{len(tops)} top cells {tops[:3]}, expected ['mvv']")
elif size:
    box = layout.top_cell().dbbox()
    width, height = float(size.group(1)), float(size.group(2))
    if abs(box.left) > 1e-3 or abs(box.bottom) > 1e-3 or abs(box.width() - width) > 1e-3 or abs(box.height() - height) > 1e-3:
        misses.append(f"the layout spans {box}, the LEF outline is (0,0;{width},{height})")

# The SRAM cells are empty: the kit ships no layout for them
empty = sorted(cell.name for cell in layout.each_cell() if cell.is_empty() and not cell.name.startswith("fakeram"))
if empty:
    misses.append(f"{len(empty)} cells have no layout, for example {empty[0]}")

for miss in misses:
    print(f"MISS {miss}")
print(f"check_view_gds: {len(tops)} top cells {tops[:3]}, {layout.cells()} cells, {len(misses)} misses")
print("GDS CHECK FAILED" if misses else "GDS CHECK PASSED")
sys.exit(1 if misses else 0)
