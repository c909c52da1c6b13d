import argparse
import sys

import klayout.db as db


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("layout")
    parser.add_argument("output")
    parser.add_argument("--box", nargs=5, action="append", required=True, metavar=("LAYER", "LEFT", "BOTTOM", "RIGHT", "TOP"),
                        help="layer/datatype and corners in um")
    arguments = parser.parse_args()

    layout = db.Layout()
    layout.read(arguments.layout)
    top = layout.top_cell()

    # Each box goes on a layer that the layout holds, where it has no shape yet, so that the
    # copy differs on that layer and on no other.
    for layer, *corners in arguments.box:
        number, datatype = map(int, layer.split("/"))
        index = layout.find_layer(number, datatype)
        if index is None:
            sys.exit(f"{arguments.layout} has no layer {layer}")
        box = db.DBox(*map(float, corners)).to_itype(layout.dbu)
        if not top.begin_shapes_rec_touching(index, box).at_end():
            sys.exit(f"{arguments.layout} already has shapes on {layer} at {box}")
        top.shapes(index).insert(box)

    layout.write(arguments.output)


if __name__ == "__main__":
    main()
