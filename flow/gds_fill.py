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

# CLOCK AND CAPTURE KEEP-OUT
# Fill stays 2.52 um from every wire of the clock trees and of the lane capture nets, because
# it is not in the parasitics. In the kit's extraction rules (the OpenRCX pattern rules used by
# sign-off) a neighbour 0.42 um away adds 25 to 63% of a Metal2 to Metal5 wire's own
# capacitance, 2.1 um away at most 3%, and 2.52 um is the widest spacing the rules tabulate.
keepout_distance = microns(2.52)
gds_layers = {"Metal1": 8, "Metal2": 10, "Metal3": 30, "Metal4": 50, "Metal5": 67}
keepout = {layer: db.Region() for layer in gds_layers.values()}
with open(os.environ["FILL_KEEPOUT"]) as wires:
    for line in wires:
        name, *box = line.split()
        keepout[gds_layers[name]].insert(db.DBox(*map(float, box)).to_itype(dbu))
for layer in keepout:
    keepout[layer].merge()
    keepout[layer] = keepout[layer].sized(keepout_distance)

# The kit's metal fill cells that come nearer are taken out again.
kit_fill = {f"Met{index}_{size}_FILL_CELL": layer
            for index, layer in enumerate(gds_layers.values(), start=1) for size in "MS"}
# Every box is read before the first deletion, since a deletion makes the next box query
# sort the top cell's instances again.
cell_layers = {layout.cell(name).cell_index(): layer for name, layer in kit_fill.items() if layout.cell(name)}
kit_instances = [instance for instance in top.each_inst() if instance.cell_index in cell_layers]
doomed = []
for layer in keepout:
    instances = [instance for instance in kit_instances if cell_layers[instance.cell_index] == layer]
    boxes = db.Region([instance.bbox() for instance in instances])
    boxes.merged_semantics = False
    near = {polygon.bbox() for polygon in boxes.interacting(keepout[layer]).each()}
    doomed += [instance for instance in instances if instance.bbox() in near]
for instance in doomed:
    instance.delete()
print(f"clock and capture keep-out: removed {len(doomed)} kit fill cells")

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
    metal_free = metal_area - metal.sized(microns(0.21)) - keepout[layer]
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
