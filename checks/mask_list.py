import argparse
import fnmatch
import os
import re
import sys
import time
import xml.etree.ElementTree as ElementTree

import klayout.db as db


def kit_layer_names(path):
    names = {}
    for entry in ElementTree.parse(path).getroot().iter("properties"):
        name, source = entry.findtext("name"), entry.findtext("source")
        match = re.match(r"\s*(\d+)/(\d+)", source or "")
        if name and match:
            names.setdefault((int(match[1]), int(match[2])), name)
    if not names:
        raise RuntimeError(f"{path} names no layer")
    return names


def load(path):
    layout = db.Layout()
    layout.read(path)
    tops = layout.top_cells()
    if len(tops) != 1:
        raise RuntimeError(f"{path} has {len(tops)} top cells, not one")
    return layout, tops[0]


# Only layers with shapes under the top cell count, so that a layer left behind in an unused
# cell neither adds a mask nor hides one.
def drawn_layers(layout, top):
    layers = {}
    for index in layout.layer_indexes():
        if not top.begin_shapes_rec(index).at_end():
            info = layout.get_info(index)
            layers[(info.layer, info.datatype)] = index
    return layers


def texts(layout, top, index):
    found = {}
    for text in db.Texts(top.begin_shapes_rec(index)).each():
        key = (text.string, text.x, text.y)
        found[key] = found.get(key, 0) + 1
    return found


def allowed_matcher(patterns, names):
    def allowed(layer, name):
        return any(pattern == f"{layer[0]}/{layer[1]}" or (name and fnmatch.fnmatchcase(name, pattern))
                   for pattern in patterns)

    unknown = [pattern for pattern in patterns
               if not re.fullmatch(r"\d+/\d+", pattern)
               and not any(fnmatch.fnmatchcase(name, pattern) for name in names.values())]
    return allowed, unknown


def compare(base, eco, threads, tile_um):
    base_layout, base_top = base
    eco_layout, eco_top = eco
    base_layers, eco_layers = drawn_layers(*base), drawn_layers(*eco)
    common = sorted(set(base_layers) & set(eco_layers))

    # XOR BY TILES
    # Every layer goes through one pass over the tiles, because the shape lookup of a tile
    # costs more than its booleans.
    processor = db.TilingProcessor()
    processor.dbu = base_layout.dbu
    processor.tile_size(tile_um, tile_um)
    processor.threads = threads
    differences = {}
    for number, layer in enumerate(common):
        processor.input(f"base{number}", base_layout, base_top.cell_index(), base_layers[layer])
        processor.input(f"eco{number}", eco_layout, eco_top.cell_index(), eco_layers[layer])
        differences[layer] = db.Region()
        processor.output(f"difference{number}", differences[layer])
        processor.queue(f"_output(difference{number}, base{number} ^ eco{number})")
    processor.execute("mask list")

    results = {}
    for layer in sorted(set(base_layers) | set(eco_layers)):
        if layer not in differences:
            results[layer] = "base" if layer in base_layers else "eco"
            continue

        # pieces cut at the tile borders join again
        difference = differences[layer]
        difference.merge()

        base_texts = texts(base_layout, base_top, base_layers[layer])
        eco_texts = texts(eco_layout, eco_top, eco_layers[layer])
        text_changes = sum(abs(base_texts.get(key, 0) - eco_texts.get(key, 0))
                           for key in set(base_texts) | set(eco_texts))
        results[layer] = (difference.count(), difference.area() * base_layout.dbu ** 2, text_changes)
    return results


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("base")
    parser.add_argument("eco")
    parser.add_argument("--layer-properties", required=True)
    parser.add_argument("--allowed", default="", help="kit names (wildcards allowed) or layer/datatype pairs")
    parser.add_argument("--threads", type=int, default=4)
    parser.add_argument("--tile", type=float, default=500.0, help="tile size in um")
    arguments = parser.parse_args()
    report_path = os.environ["CHECK_REPORT"]

    lines = []
    misses = []
    start = time.time()

    try:
        names = kit_layer_names(arguments.layer_properties)
    except Exception as error:
        names = {}
        misses.append(f"MISS cannot read the kit's layer names from {arguments.layer_properties}: {error}")
    patterns = arguments.allowed.replace(",", " ").split()
    allowed, unknown = allowed_matcher(patterns, names)
    if names:
        for pattern in unknown:
            misses.append(f"MISS allowed entry {pattern} names no layer of the kit")

    # INPUTS
    files = {}
    for side, path in (("base", arguments.base), ("eco", arguments.eco)):
        try:
            files[side] = load(path)
        except Exception as error:
            misses.append(f"MISS cannot read the {side} layout {path}: {error}")
            continue
        layout, top = files[side]
        lines.append(f"{side:4}  {path}: top cell {top.name}, dbu {layout.dbu:g} um")
    lines.append("allowed: " + (" ".join(patterns) or "none"))
    if len(files) == 2 and files["base"][0].dbu != files["eco"][0].dbu:
        misses.append(f"MISS database units differ: {files['base'][0].dbu:g} and {files['eco'][0].dbu:g} um")

    if misses:
        lines += misses
        lines.append(f"mask_list FAIL: {count(misses, 'miss')}, no layer compared")
        return finish(report_path, lines)

    # LAYERS
    results = compare(files["base"], files["eco"], arguments.threads, arguments.tile)
    lines.append("")
    lines.append(f"{'layer':8} {'kit name':22} {'polygons':>9} {'area um2':>12} {'texts':>6}  verdict")
    changed = []
    for layer, result in results.items():
        number = f"{layer[0]}/{layer[1]}"
        name = names.get(layer, "")
        permitted = allowed(layer, name)
        if isinstance(result, str):
            side = result
            lines.append(f"{number:8} {name or '-':22} {'-':>9} {'-':>12} {'-':>6}  only in {side}")
            misses.append(f"MISS {number} {name or '(no kit name)'} has shapes only in the {side} layout")
            continue
        polygons, area, text_changes = result
        if polygons == 0 and text_changes == 0:
            verdict = "identical"
        else:
            changed.append(f"{number} {name or '(no kit name)'}")
            verdict = "differs, allowed" if permitted else "differs, NOT ALLOWED"
            if not permitted:
                misses.append(f"MISS {number} {name or '(no kit name)'} differs (polygons {polygons}, "
                              f"area {area:.3f} um2, texts {text_changes}) and is not in the allowed list")
        lines.append(f"{number:8} {name or '-':22} {polygons:9d} {area:12.3f} {text_changes:6d}  {verdict}")

    lines.append("")
    identical = sum(1 for result in results.values() if result == (0, 0, 0))
    lines.append(f"{len(results)} layers, {identical} identical, {len(results) - identical - len(changed)} in one "
                 f"layout only, {len(changed)} differ: " + (", ".join(changed) or "none"))
    lines.append(f"compared in {time.time() - start:.0f} s on {arguments.threads} threads")
    lines += misses
    if misses:
        lines.append(f"mask_list FAIL: {count(misses, 'miss')} in {len(results)} layers")
    else:
        lines.append(f"mask_list PASS: {len(changed)} of {len(results)} layers differ, all in the allowed list")
    return finish(report_path, lines)


def count(items, word):
    return f"{len(items)} {word}" + ("" if len(items) == 1 else "es")


def finish(report_path, lines):
    with open(report_path, "w") as report:
        report.write("\n".join(lines) + "\n")
    return 1 if lines[-1].startswith("mask_list FAIL") else 0


if __name__ == "__main__":
    sys.exit(main())
