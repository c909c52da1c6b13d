import os

import klayout.db as db

# ACTIV FILL
# The kit's fill script takes far too long on this die for Activ and GatPoly, so Activ fill
# is laid here in tiles of 3.4 um on a 5 um pitch. Tiles stay 1.5 um clear of every cell
# outline (cells, macros, pads and bond pads), which covers the fill's spacing rules to the
# layers inside them, and inside the seal ring.
layout = db.Layout()
layout.read(os.environ["FILL_IN"])
top = layout.top_cell()
dbu = layout.dbu

def microns(value):
    return int(round(value / dbu))

keep_out = db.Region()
for instance in top.each_inst():
    cell = instance.cell
    name = cell.name
    if name.startswith("VIA") or "FILL_CELL" in name or name.startswith("sealring"):
        continue
    keep_out.insert(instance.bbox())
keep_out.merge()
keep_out.size(microns(1.5))

ring = db.Region(top.begin_shapes_rec(layout.layer(39, 0)))
ring.merge()
inner = ring.holes().sized(-microns(3))
area = inner - keep_out

tile = layout.create_cell("collagen_activ_fill")
tile.shapes(layout.layer(1, 22)).insert(db.Box(microns(0.8), microns(0.8), microns(4.2), microns(4.2)))
footprint = db.Box(0, 0, microns(5.0), microns(5.0))
top.fill_region(area, tile.cell_index(), footprint, None)

options = db.SaveLayoutOptions()
options.write_context_info = False
layout.write(os.environ["FILL_OUT"], options)
