import sys

import klayout.db as db

gds_file = sys.argv[1]
top_name = sys.argv[2]
die_um = float(sys.argv[3])
failures = []

layout = db.Layout()
try:
    layout.read(gds_file)
except RuntimeError as error:
    print(f"miss {gds_file} can't be read: {error}")
    sys.exit(1)

# one top cell, the chip
tops = [cell.name for cell in layout.top_cells()]
print(f"top cells {' '.join(tops)}")
if tops != [top_name]:
    failures.append(f"top cells are {tops}, not {top_name} alone")

# outline against the die
if layout.has_cell(top_name):
    box = layout.cell(top_name).dbbox()
    print(f"outline {box.left:.3f} {box.bottom:.3f} {box.right:.3f} {box.top:.3f} um")
    if abs(box.width() - die_um) > 0.01 or abs(box.height() - die_um) > 0.01:
        failures.append(f"outline {box.width():.3f} x {box.height():.3f} um, the die {die_um:.3f} um")
    print(f"cells {layout.cells()} layers {layout.layers()}")

for failure in failures:
    print(f"miss {failure}")
print(f"read_back gds {'FAIL' if failures else 'PASS'}")
sys.exit(1 if failures else 0)
