import os
import sys

import klayout.db as db

# TM2.bR
TOP_METAL_2 = (134, 0)
WIDE_UM = 5.0          # a line wider than this
SPACE_UM = 5.0         # keeps this far from a neighbour
PARALLEL_RUN_UM = 50.0  # that runs beside it for more than this


def load(path):
    layout = db.Layout()
    options = db.LoadLayoutOptions()
    if path.endswith(".def"):
        # A DEF holds the grid and the routing, mapped to the GDS layers by the platform's map.
        # The pads' own metal is only in the GDS.
        platform = os.path.join(os.environ["FLOW_HOME"], "platforms", "ihp-sg13g2")
        lefdef = options.lefdef_config
        lefdef.map_file = os.path.join(platform, "sg13g2.map")
        lefdef.read_lef_with_def = False
        lefdef.lef_files = [os.path.join(platform, "lef", name + ".lef") for name in
                            ("sg13g2_tech", "sg13g2_stdcell", "sg13g2_io", "bondpad_70x70",
                             os.environ["LOG_SRAM"])]
        missing = [name for name in lefdef.lef_files if not os.path.isfile(name)]
        if missing:
            raise RuntimeError(f"no LEF {missing[0]}")
        options.lefdef_config = lefdef
    layout.read(path, options)
    return layout


def main():
    layout_path, report_path = sys.argv[1], os.environ["CHECK_REPORT"]
    lines = []
    layout = load(layout_path)
    tops = layout.top_cells()
    if len(tops) != 1:
        raise RuntimeError(f"{layout_path} has {len(tops)} top cells, not one")
    top = tops[0]
    metal = db.Region(top.begin_shapes_rec(layout.layer(*TOP_METAL_2)))
    metal.merge()

    dbu = layout.dbu
    half_width = round(WIDE_UM / 2 / dbu)
    wide = metal.sized(-half_width).sized(half_width)
    # Shielding is off, because a line's own wide part lies on its edges and would hide every
    # neighbour from it.
    close = metal.separation_check(wide, round(SPACE_UM / dbu), shielded=False,
                                   min_projection=round(PARALLEL_RUN_UM / dbu) + 1)

    # each place is found from both of its lines
    places = {}
    for pair in close.each():
        places.setdefault(pair.bbox().to_s(), pair)

    lines.append(f"{top.name}: {metal.count()} TopMetal2 polygons, {wide.count()} parts wider than {WIDE_UM:g} um")
    for pair in list(places.values())[:10]:
        box = pair.bbox()
        lines.append(f"MISS {pair.distance() * dbu:.3f} um between TopMetal2 lines at "
                     f"({box.left * dbu:.2f} {box.bottom * dbu:.2f}) ({box.right * dbu:.2f} {box.top * dbu:.2f})")
    if metal.is_empty():
        lines.append("tm2_spacing FAIL: the layout holds no TopMetal2")
    elif places:
        lines.append(f"tm2_spacing FAIL: {len(places)} places closer than {SPACE_UM:g} um beside a line wider "
                     f"than {WIDE_UM:g} um over more than {PARALLEL_RUN_UM:g} um")
    else:
        lines.append(f"tm2_spacing PASS: no TopMetal2 line closer than {SPACE_UM:g} um beside a line wider "
                     f"than {WIDE_UM:g} um over more than {PARALLEL_RUN_UM:g} um")
    with open(report_path, "w") as report:
        report.write("\n".join(lines) + "\n")
    return 0 if lines[-1].startswith("tm2_spacing PASS") else 1


if __name__ == "__main__":
    sys.exit(main())
