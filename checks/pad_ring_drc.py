"""The kit's rule decks on the pad ring, cut out of a layout.

Usage: pad_ring_drc.py LAYOUT.gds RUN_DIR

The band between each die edge and the inner edge of that side's pad cells is cut out of the
layout: every cell instance and every top-level shape that touches a band is taken whole, so
that no shape is cut short, and the kit's DRC runner checks the cut with its main
deck and its maximal deck (sg13g2_maximal.drc), density aside. The same decks then check each
pad-ring cell of the cut alone, with the bond pads on its edge. A marker of the cut that equals
one of a cell's own markers at that cell's place, or that covers one of the same rule (it grows
where the shapes of abutting cells merge), belongs to the cell and is listed without counting.
Every other marker lies where the layout puts cells and wires together, between abutting pads
above all, and each one is a miss.

Environment: CHECK_REPORT (the report, which ends in the verdict), PDK_ROOT, PAD_DRC_JOBS (the
runner's parts, default 4), PAD_DRC_PYTHON (the Python that runs the kit's runner).
"""
import collections
import glob
import os
import subprocess
import sys

import klayout.db as db
import klayout.rdb as rdb

RING_CELL_PREFIXES = ("sg13g2_IOPad", "sg13g2_Filler", "sg13g2_Corner", "bondpad_")
SHOWN = 5
# um: a marker of the cut holds a cell's own marker if it covers it within this margin
TOLERANCE = 0.005


def ring_boxes(layout, top):
    """The band of each side that holds pad-ring cells, in database units."""
    die = top.bbox()
    inner = {}
    count = collections.Counter()
    for instance in top.each_inst():
        name = instance.cell.name
        if not name.startswith(RING_CELL_PREFIXES) or name.startswith("bondpad_"):
            continue
        box = instance.bbox()
        distances = {"south": box.bottom - die.bottom, "north": die.top - box.top,
                     "west": box.left - die.left, "east": die.right - box.right}
        side = min(distances, key=distances.get)
        depth = {"south": box.top - die.bottom, "north": die.top - box.bottom,
                 "west": box.right - die.left, "east": die.right - box.left}[side]
        inner[side] = max(inner.get(side, 0), depth)
        count[side] += 1
    if not inner:
        raise RuntimeError("the layout has no pad, filler or corner cell")
    boxes = {}
    south, north = inner.get("south", 0), inner.get("north", 0)
    if "south" in inner:
        boxes["south"] = db.Box(die.left, die.bottom, die.right, die.bottom + south)
    if "north" in inner:
        boxes["north"] = db.Box(die.left, die.top - north, die.right, die.top)
    if "west" in inner:
        boxes["west"] = db.Box(die.left, die.bottom + south, die.left + inner["west"], die.top - north)
    if "east" in inner:
        boxes["east"] = db.Box(die.right - inner["east"], die.bottom + south, die.right, die.top - north)
    return boxes, count


def cut(layout_path, cut_path):
    """The cells and top-level shapes that touch the bands, each whole, under a new top cell."""
    layout = db.Layout()
    layout.read(layout_path)
    tops = layout.top_cells()
    if len(tops) != 1:
        raise RuntimeError(f"{layout_path} has {len(tops)} top cells, not one")
    top = tops[0]
    boxes, count = ring_boxes(layout, top)
    sides = [side for side in ("south", "north", "west", "east") if side in boxes]
    ring = layout.create_cell("pad_ring_cut")
    seen = set()
    for side in sides:
        for instance in top.each_touching_inst(boxes[side]):
            name = (instance.cell_index, str(instance.cplx_trans), instance.is_regular_array())
            if name not in seen:
                seen.add(name)
                ring.insert(instance.cell_inst)
    shapes = 0
    for layer in layout.layer_indexes():
        taken = set()
        for side in sides:
            for shape in top.shapes(layer).each_touching(boxes[side]):
                name = str(shape)
                if name not in taken:
                    taken.add(name)
                    ring.shapes(layer).insert(shape)
        shapes += len(taken)
    options = db.SaveLayoutOptions()
    options.select_cell(ring.cell_index())
    layout.write(cut_path, options)
    dbu = layout.dbu
    bands = [f"{side} {boxes[side].width() * dbu:.1f} x {boxes[side].height() * dbu:.1f} um ({count[side]} cells)"
             for side in sides]
    bands.append(f"{len(seen)} instances and {shapes} top-level shapes that touch a band, each whole")
    return ring.name, bands


def markers(run_dir):
    """(rule, cell, box in um) of every marker in the runner's reports, and the reports read."""
    reports = sorted(glob.glob(os.path.join(run_dir, "*.lyrdb")))
    found = []
    for path in reports:
        database = rdb.ReportDatabase("")
        database.load(path)
        for item in database.each_item():
            rule = database.category_by_id(item.category_id()).name()
            cell = database.cell_by_id(item.cell_id()).name()
            box = None
            for value in item.each_value():
                if value.is_box():
                    box = value.box()
                elif value.is_polygon():
                    box = value.polygon().bbox()
                elif value.is_edge():
                    box = value.edge().bbox()
                elif value.is_edge_pair():
                    box = value.edge_pair().bbox()
                if box is not None:
                    break
            if box is None:
                raise RuntimeError(f"a {rule} marker in {path} has no shape")
            found.append((rule, cell, box))
    return found, reports


def placements(layout, top):
    """Every cell under top, with each of its transformations into top, in um."""
    result = collections.defaultdict(list)
    result[top.name].append(db.DCplxTrans())
    iterator = top.begin_instances_rec()
    while not iterator.at_end():
        result[iterator.inst_cell().name].append(iterator.dtrans() * iterator.inst_dtrans())
        iterator.next()
    return result


def key(rule, box):
    return (rule, round(box.left, 3), round(box.bottom, 3), round(box.right, 3), round(box.top, 3))


def flat_markers(found, where):
    """Each marker once for every place of the cell it was given in."""
    flat = []
    for rule, cell, box in found:
        name = cell if cell in where else cell.split("$")[0]
        if name not in where:
            raise RuntimeError(f"a {rule} marker lies in cell {cell}, which the layout does not hold")
        for trans in where[name]:
            flat.append((rule, trans * box))
    return flat


def run_decks(python, runner, path, top, run_dir, jobs):
    """The runner on one layout; its markers and a list of what went wrong."""
    os.makedirs(run_dir, exist_ok=True)
    for old in glob.glob(os.path.join(run_dir, "*.lyrdb")):
        os.remove(old)
    command = [python, runner, f"--path={path}", f"--topcell={top}", f"--run_dir={run_dir}",
               f"--mp={jobs}", "--no_density"]
    with open(os.path.join(run_dir, "runner.log"), "w") as log:
        status = subprocess.run(command, stdout=log, stderr=subprocess.STDOUT).returncode
    runner_log = open(os.path.join(run_dir, "runner.log")).read()
    found, reports = markers(run_dir)
    problems = []
    decks = [name for name in glob.glob(os.path.join(run_dir, "*.log")) if not name.endswith("runner.log")]
    maximal = [name for name in decks if name.endswith("_sg13g2_maximal.log")]
    if not maximal or "completed" not in open(maximal[0]).read():
        problems.append(f"the maximal deck did not end in {run_dir}")
    if len(reports) != 1:
        problems.append(f"{len(reports)} merged reports in {run_dir}, not one")
    if "Total DRC Run time" not in runner_log:
        problems.append(f"the runner stopped (exit {status}) before its end, see {run_dir}/runner.log")
    if status != 0 and not found:
        problems.append(f"the runner exited with {status} and reported no marker")
    return found, problems, len(decks)


def units(layout, ring):
    """Each pad-ring instance of the cut with the bond pads on its edge, grouped by its cell and
    their places in its frame: {unit: [transformations of the pad cell into the cut, in um]}."""
    top = layout.cell(ring)
    dbu = layout.dbu
    cells, bond_pads = [], []
    for instance in top.each_inst():
        name = instance.cell.name
        if name.startswith("bondpad_"):
            bond_pads.append(instance)
        elif name.startswith(RING_CELL_PREFIXES):
            cells.append(instance)
    found = collections.defaultdict(list)
    attached = set()
    for instance in cells:
        trans = instance.dcplx_trans
        near = []
        for index, bond_pad in enumerate(bond_pads):
            if instance.bbox().touches(bond_pad.bbox()):
                relative = trans.inverted() * bond_pad.dcplx_trans
                near.append((bond_pad.cell.name, str(relative)))
                attached.add(index)
        found[(instance.cell.name, tuple(sorted(near)))].append(trans)
    for index, bond_pad in enumerate(bond_pads):
        if index not in attached:
            found[(bond_pad.cell.name, ())].append(bond_pad.dcplx_trans)
    return found


def baseline(layout, found, path):
    """A layout of each unit alone, 400 um apart, and the offset of each."""
    alone = db.Layout()
    alone.dbu = layout.dbu
    top = alone.create_cell("pad_ring_cells")
    copies = {}

    def copy(name):
        if name not in copies:
            cell = alone.create_cell(name)
            cell.copy_tree(layout.cell(name))
            copies[name] = cell.cell_index()
        return copies[name]

    offsets = {}
    for index, unit in enumerate(sorted(found)):
        name, near = unit
        offsets[unit] = db.DCplxTrans(db.DVector(index * 400.0, 0.0))
        top.insert(db.DCellInstArray(copy(name), offsets[unit]))
        for bond_pad, relative in near:
            top.insert(db.DCellInstArray(copy(bond_pad), offsets[unit] * db.DCplxTrans.from_s(relative)))
    alone.write(path)
    return alone, top, offsets


def main():
    layout_path, run_dir = sys.argv[1], sys.argv[2]
    report_path = os.environ["CHECK_REPORT"]
    jobs = os.environ.get("PAD_DRC_JOBS", "4")
    python = os.environ.get("PAD_DRC_PYTHON", sys.executable)
    runner = os.path.join(os.environ["PDK_ROOT"], "ihp-sg13g2", "libs.tech", "klayout", "tech", "drc", "run_drc.py")
    if not os.path.isfile(runner):
        raise RuntimeError(f"no DRC runner {runner}")
    lines = []
    os.makedirs(run_dir, exist_ok=True)

    # the cut and the markers of the decks on it
    cut_path = os.path.join(run_dir, "pad_ring_cut.gds")
    ring, bands = cut(layout_path, cut_path)
    lines.append(f"cut of {layout_path}: " + "; ".join(bands))
    cut_layout = db.Layout()
    cut_layout.read(cut_path)
    cut_where = placements(cut_layout, cut_layout.cell(ring))
    found, problems, decks = run_decks(python, runner, cut_path, ring, os.path.join(run_dir, "cut"), jobs)
    lines.append(f"decks on the cut: {decks} runs, the main deck's tables and the maximal deck, density aside")

    # the same decks on each pad-ring cell alone, with the bond pads on its edge
    found_units = units(cut_layout, ring)
    alone_path = os.path.join(run_dir, "pad_ring_cells.gds")
    alone, alone_top, offsets = baseline(cut_layout, found_units, alone_path)
    alone_found, alone_problems, _ = run_decks(python, runner, alone_path, alone_top.name,
                                               os.path.join(run_dir, "cells"), jobs)
    problems += alone_problems
    own_local = collections.defaultdict(set)
    for rule, box in flat_markers(alone_found, placements(alone, alone_top)):
        unit = min(offsets, key=lambda unit: abs(box.center().x - offsets[unit].disp.x))
        own_local[unit].add((rule, offsets[unit].inverted() * box))
    expected = set()
    expected_boxes = collections.defaultdict(list)
    for unit, places in found_units.items():
        for trans in places:
            for rule, box in own_local[unit]:
                expected.add(key(rule, trans * box))
                expected_boxes[rule].append(trans * box)
    lines.append(f"pad-ring cells alone, each with the bond pads on its edge: {len(found_units)} kinds, "
                 f"{sum(len(places) for places in found_units.values())} in the cut, "
                 f"{sum(len(markers) for markers in own_local.values())} markers of their own")

    own = collections.Counter()
    grown = collections.Counter()
    misses = collections.defaultdict(list)
    for rule, box in flat_markers(found, cut_where):
        if key(rule, box) in expected:
            own[rule] += 1
        elif any(alone.inside(box.enlarged(TOLERANCE, TOLERANCE)) for alone in expected_boxes[rule]):
            grown[rule] += 1
        else:
            misses[rule].append(box)
    for rule, number in sorted(own.items()):
        lines.append(f"{rule}: {number} markers that the cells show alone, not counted")
    for rule, number in sorted(grown.items()):
        lines.append(f"{rule}: {number} markers that hold one that a cell shows alone, grown where the shapes "
                     f"of abutting cells merge, not counted")
    for rule, boxes in sorted(misses.items()):
        shown = "; ".join(f"({box.center().x:.3f}, {box.center().y:.3f})" for box in boxes[:SHOWN])
        lines.append(f"MISS {rule}: {len(boxes)} markers, at {shown} um" + (" and more" if len(boxes) > SHOWN else ""))

    total = sum(len(boxes) for boxes in misses.values())
    if problems:
        verdict = "pad_ring_drc FAIL: " + "; ".join(problems)
    elif total:
        verdict = f"pad_ring_drc FAIL: {total} markers of the kit's decks in the pad ring, " + \
            ", ".join(f"{rule} {len(boxes)}" for rule, boxes in sorted(misses.items()))
    else:
        verdict = f"pad_ring_drc PASS: 0 markers of the kit's main and maximal decks in the pad ring " \
            f"({sum(own.values()) + sum(grown.values())} markers that the kit's cells show alone)"
    lines.append(verdict)
    with open(report_path, "w") as report:
        report.write("\n".join(lines) + "\n")
    return 0


if __name__ == "__main__":
    sys.exit(main())
