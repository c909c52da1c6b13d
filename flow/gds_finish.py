import os
import re

import klayout.db as db
import pya

# SEAL RING
# The kit's seal ring cell goes into the design's own top cell, around the whole die, whose
# outline comes from the DEF. The cell draws its own edge margin, so the ring is asked for
# that much smaller on each side. Its parameter l runs along x and w along y.
layout = db.Layout()
layout.read(os.environ["FINAL_IN"])
top = layout.top_cell()

with open(os.environ["FINAL_DEF"]) as handle:
    text = handle.read()
units = float(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
corners = re.search(r"DIEAREA\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)", text)
x0, y0, x1, y1 = (float(value) / units for value in corners.groups())

library = pya.Library.library_by_name("SG13_dev")
declaration = library.layout().pcell_declaration("sealring")
defaults = declaration.params_as_hash(declaration.get_parameters())
margin = float(re.sub("[a-zA-Z]+", "", defaults["edgeBox"].default))
ring = layout.add_pcell_variant(library, declaration.id(),
                                {"w": f"{y1 - y0 - 2 * margin}u", "l": f"{x1 - x0 - 2 * margin}u"})
top.insert(db.CellInstArray(ring, db.Trans(db.Vector(int(round(x0 / layout.dbu)), int(round(y0 / layout.dbu))))))

options = db.SaveLayoutOptions()
options.write_context_info = False
layout.write(os.environ["FINAL_OUT"], options)
