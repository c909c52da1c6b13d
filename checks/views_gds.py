import os
import re
import sys

import klayout.db as db

gds_path, def_path, top = sys.argv[1:4]
report = open(os.environ["CHECK_REPORT"], "w")
misses = []

# DIE AREA
with open(def_path) as layout:
    head = layout.read(1 << 20)
units = re.search(r"^UNITS DISTANCE MICRONS (\d+) ;", head, re.M)
area = re.search(r"^DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \) ;", head, re.M)
if units is None or area is None:
    misses.append(f"no UNITS or rectangular DIEAREA in {def_path}")
    die = None
else:
    scale = int(units.group(1))
    die = [int(value) / scale for value in area.groups()]

# LAYOUT
layout = db.Layout()
layout.read(gds_path)
tops = [cell.name for cell in layout.top_cells()]
layers = sorted((info.layer, info.datatype) for info in layout.layer_infos())
print(f"top cells {' '.join(tops)}", file=report)
print(f"layers {len(layers)} (layer/datatype pairs), cells {layout.cells()}", file=report)
if tops != [top]:
    misses.append(f"top cells are {tops}, not [{top}]")
else:
    box = layout.top_cell().dbbox()
    outline = [box.left, box.bottom, box.right, box.top]
    print("bounding box " + " ".join(f"{value:.3f}" for value in outline) + " um", file=report)
    if die is not None:
        print("DEF die area " + " ".join(f"{value:.3f}" for value in die) + " um", file=report)
        worst = max(abs(a - b) for a, b in zip(outline, die))
        if worst > 0.001:
            misses.append(f"bounding box differs from the die area by {worst:.3f} um")
if len(layers) == 0:
    misses.append("no layers")

if misses:
    print(f"views gds FAIL: {misses[0]}", file=report)
else:
    print(f"views gds PASS: top cell {top}, {len(layers)} layers, box equals the DEF die area "
          f"{die[2] - die[0]:.3f} x {die[3] - die[1]:.3f} um", file=report)
report.close()
sys.exit(1 if misses else 0)
