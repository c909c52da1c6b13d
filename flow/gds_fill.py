import os

import klayout.db as db

layout = db.Layout()
layout.read(os.environ["FILL_IN"])
top = layout.top_cell()
dbu = layout.dbu


def microns(value):
    return int(round(value / dbu))


def flat_shapes(layers, search):
    region = db.Region()
    for layer, datatype in layers:
        index = layout.find_layer(layer, datatype)
        if index is not None:
            region += db.Region(db.RecursiveShapeIterator(layout, top, index, search, False))
    region.merge()
    return region


def tile(name, layer_boxes):
    cell = layout.create_cell(name)
    for (layer, datatype), box in layer_boxes:
        cell.shapes(layout.layer(layer, datatype)).insert(db.DBox(*box).to_itype(dbu))
    return cell.cell_index()


# OUTLINES
# The seal ring instance spans the whole die, so its own shapes count instead of its outline.
cells = db.Region()
blocks = db.Region()
for instance in top.each_inst():
    name = instance.cell.name
    if name.startswith("VIA") or "FILL_CELL" in name or name.startswith("sealring"):
        continue
    if name.startswith(("RM_", "bondpad", "sg13g2_IOPad", "sg13g2_Corner", "sg13g2_Filler")):
        blocks.insert(instance.bbox())
    else:
        cells.insert(instance.bbox())
blocks.merge()
cells.merge()

ring = db.Region(top.begin_shapes_rec(layout.layer(39, 0)))
ring.merge()
inner = ring.holes()

# ACTIV AND GATPOLY FILL
# Each 5 um tile holds an Activ square of 3.4 um under a GatPoly bar of 3.8 x 3.0 um, which
# gives 0.2 um end caps (GFil.j). The 1.5 um clearance to front-end shapes covers GFil.d to f
# and AFil.c to e and i.
front_end_free = inner - cells.sized(microns(1.5)) - blocks.sized(microns(1.5))
front_end_layers = [(1, 0), (1, 20), (1, 22), (5, 0), (5, 22), (6, 0), (7, 21), (14, 0), (26, 0), (28, 0),
                    (31, 0), (40, 0), (44, 0), (46, 21)]
front_end = flat_shapes(front_end_layers, front_end_free.sized(microns(1.5)))
front_end_free -= front_end.sized(microns(1.5))
front_end_free -= flat_shapes([(1, 23), (5, 23)], front_end_free)

front_end_tile = tile("collagen_front_end_fill", [((1, 22), (0.8, 0.8, 4.2, 4.2)),
                                                   ((5, 22), (0.6, 1.0, 4.4, 4.0))])
top.fill_region_multi(front_end_free, front_end_tile, db.Box(0, 0, microns(5.0), microns(5.0)),
                      db.Vector(microns(5.0), 0), db.Vector(0, microns(5.0)), db.Vector(0, 0))

# METAL FILL
# The kit's metal fill keeps a coarse grid and leaves the routed rows near 15% on Metal2 to
# Metal5, so this pass adds 2 um and then 1 um tiles 0.42 um from any metal, outside macros
# and pads. The area is cut into 50 um pieces first because fill_region slows down badly on
# one polygon with thousands of holes.
metal_area = inner - blocks.sized(microns(1.0))
metal_search = metal_area.sized(microns(0.5))
piece = microns(50.0)
gap = microns(0.42)
bounds = metal_area.bbox()
pieces = db.Region()
for x in range(bounds.left, bounds.right, piece):
    for y in range(bounds.bottom, bounds.top, piece):
        pieces.insert(db.Box(x, y, x + piece - gap, y + piece - gap))
metal_area &= pieces

for layer in (10, 30, 50, 67):
    metal = flat_shapes([(layer, 0), (layer, 2), (layer, 22)], metal_search)
    metal_free = metal_area - metal.sized(microns(0.21))
    metal_free -= flat_shapes([(26, 0)], db.Region(top.bbox())).sized(microns(0.79))
    metal_free -= flat_shapes([(layer, 23), (layer, 24), (160, 0)], metal_search).sized(microns(0.21))

    for size in (2.0, 1.0):
        pitch = microns(size + 0.42)
        metal_tile = tile(f"collagen_metal{layer}_fill_{int(size)}",
                          [((layer, 22), (0.21, 0.21, size + 0.21, size + 0.21))])
        rest = db.Region()
        top.fill_region(metal_free, metal_tile, db.Box(0, 0, pitch, pitch), db.Vector(pitch, 0),
                        db.Vector(0, pitch), None, rest, db.Vector(0, 0), None)
        metal_free = rest

options = db.SaveLayoutOptions()
options.write_context_info = False
layout.write(os.environ["FILL_OUT"], options)
