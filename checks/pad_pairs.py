"""Rows of two of the kit's pad cells that abut, for the pad ring's DRC check and its probe.

Usage: pad_pairs.py OUT.gds LEFT:RIGHT ...      the named pairs, as the bad input of the check
       pad_pairs.py OUT.gds all                 every ordered pair of the pad cells that the chip uses
       pad_pairs.py --table OUT.gds RUN_DIR     which pairs the check's run on OUT.gds flagged

A name is the cell's name without sg13g2_IOPad (IOVdd, In, Out30mA). Each pair stands in the
cells' own frame, the left cell's right edge on the right cell's left edge, 400 um from the
next pair. The cells are read from the kit's library at run time.
"""
import itertools
import os
import sys

import klayout.db as db

USED = ["In", "Out30mA", "Out16mA", "IOVdd", "IOVss", "Vdd", "Vss"]
PITCH_UM = 400.0
WIDTH_UM = 80.0


def pairs_of(arguments):
    if arguments == ["all"]:
        return list(itertools.product(USED, USED))
    pairs = []
    for argument in arguments:
        left, _, right = argument.partition(":")
        if left not in USED or right not in USED:
            raise RuntimeError(f"pair {argument} names a cell outside {USED}")
        pairs.append((left, right))
    return pairs


def write(path, pairs):
    library = db.Layout()
    library.read(os.path.join(os.environ["PDK_ROOT"], "ihp-sg13g2", "libs.ref", "sg13g2_io", "gds", "sg13g2_io.gds"))
    layout = db.Layout()
    layout.dbu = library.dbu
    top = layout.create_cell("pad_pairs")
    cells = {}
    for name in sorted({name for pair in pairs for name in pair}):
        cell = layout.create_cell("sg13g2_IOPad" + name)
        cell.copy_tree(library.cell("sg13g2_IOPad" + name))
        cells[name] = cell.cell_index()
    with open(path + ".pairs", "w") as table:
        for index, (left, right) in enumerate(pairs):
            x = index * PITCH_UM
            top.insert(db.DCellInstArray(cells[left], db.DTrans(x, 0.0)))
            top.insert(db.DCellInstArray(cells[right], db.DTrans(x + WIDTH_UM, 0.0)))
            table.write(f"{left} {right} {x + WIDTH_UM:.3f}\n")
    layout.write(path)


def table(path, run_dir):
    sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
    from pad_ring_drc import markers
    edges = [(line.split()[0], line.split()[1], float(line.split()[2])) for line in open(path + ".pairs")]
    found, _ = markers(run_dir)
    rules = {(left, right): set() for left, right, _ in edges}
    for rule, cell, box in found:
        if cell not in ("pad_pairs", "pad_ring_cut"):
            continue
        for left, right, edge in edges:
            if abs(box.center().x - edge) < 3.0:
                rules[(left, right)].add(rule)
    for (left, right), names in rules.items():
        print(f"{left:8s} {right:8s} {' '.join(sorted(names)) if names else '-'}")


def main():
    if sys.argv[1] == "--table":
        table(sys.argv[2], sys.argv[3])
    else:
        write(sys.argv[1], pairs_of(sys.argv[2:]))
    return 0


if __name__ == "__main__":
    sys.exit(main())
