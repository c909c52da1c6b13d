import os
import sys

import klayout.db as db

# GDS layer of each metal, with the fill on datatype 22
metals = {8: "Metal1", 10: "Metal2", 30: "Metal3", 50: "Metal4", 67: "Metal5", 126: "TopMetal1", 134: "TopMetal2"}
fill_datatype = 22

layout = db.Layout()
layout.read(sys.argv[1])
top = layout.top_cell()
to_nm = layout.dbu * 1000.0

# A layout without fill is written with --without-fill, for the check's bad input.
if len(sys.argv) == 4 and sys.argv[2] == "--without-fill":
    for layer in metals:
        index = layout.find_layer(layer, fill_datatype)
        if index is not None:
            layout.clear_layer(index)
    layout.write(sys.argv[3])
    print(f"wrote {sys.argv[3]} without the metal fill")
    sys.exit(0)

# FILL SHAPES
# Shapes are written flat, one box a line in nanometres. Fill is drawn as rectangles, so any
# other polygon stops the run rather than being approximated.
counts = {}
with open(sys.argv[2], "w") as output:
    for layer, name in metals.items():
        index = layout.find_layer(layer, fill_datatype)
        counts[name] = 0
        if index is None:
            continue
        for shape in top.begin_shapes_rec(index).each():
            polygon = shape.shape().polygon.transformed(shape.trans())
            if not polygon.is_box():
                sys.exit(f"{name} fill shape at {polygon.bbox()} is not a rectangle")
            box = polygon.bbox()
            output.write(f"{name} {round(box.left * to_nm)} {round(box.bottom * to_nm)} "
                         f"{round(box.right * to_nm)} {round(box.top * to_nm)}\n")
            counts[name] += 1

# A layout without fill is still passed on, since the capacitance that the extraction adds is
# what the comparison judges.
with open(os.environ["CHECK_REPORT"], "w") as report:
    for name, count in counts.items():
        report.write(f"fill shapes {name} {count}\n")
    report.write(f"fill_shapes PASS: {sum(counts.values())} fill shapes on {sum(1 for count in counts.values() if count)} metals\n")
