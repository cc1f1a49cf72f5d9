# ----------------------------------------------------------------------------
# handoff_read_gds.py : hand-off GDS top cell and outline
# ----------------------------------------------------------------------------

import sys

import klayout.db as db

gds_path = sys.argv[1]
top_name = sys.argv[2]
die_width = float(sys.argv[3])
die_height = float(sys.argv[4])

layout = db.Layout()
layout.read(gds_path)
tops = [cell.name for cell in layout.top_cells()]
print(f"gds {gds_path}: {layout.cells()} cells, {layout.layers()} layers, {len(tops)} top cells")

failures = []
if tops != [top_name]:
    shown = ", ".join(tops[:4]) + (", ..." if len(tops) > 4 else "")
    failures.append(f"{len(tops)} top cells ({shown}), where only {top_name} is expected")

# Outline
# The die must be the frozen outline with its origin at 0, to within one
# database unit.
if top_name in tops:
    box = layout.cell(top_name).dbbox()
    print(f"gds bounding box ({box.left:.3f}, {box.bottom:.3f}) to ({box.right:.3f}, {box.top:.3f}) um, "
          f"{box.width():.3f} x {box.height():.3f} um, frozen die {die_width:.3f} x {die_height:.3f} um")
    expected = db.DBox(0.0, 0.0, die_width, die_height)
    for name, value, target in (("left", box.left, expected.left), ("bottom", box.bottom, expected.bottom),
                                ("right", box.right, expected.right), ("top", box.top, expected.top)):
        if abs(value - target) > layout.dbu / 2:
            failures.append(f"{name} edge at {value:.3f} um, where {target:.3f} um is expected")

for failure in failures:
    print(f"FAIL {failure}")
print(f"handoff_read_gds: {'FAIL' if failures else 'pass'}")
sys.exit(1 if failures else 0)
