import argparse
import csv
import os
import re
import sys

# PIN LIST
# Sides and the south order follow the pin list of the specification. A lane is its low data
# bits, its clock and its high data bits, west to east, and the lanes follow the board's order.
LANES = [("rx0", "clk_rx0", 8), ("rx1", "clk_rx1", 8), ("rx2", "clk_rx2", 8), ("seq", "clk_seq", 4)]


def bus(name, first, last):
    return [f"{name}[{bit}]" for bit in range(first, last + 1)]


def lane_pads(lane, clock, width):
    return bus(f"{lane}_data", 0, width // 2 - 1) + [clock] + bus(f"{lane}_data", width // 2, width - 1)


SIDE_PORTS = {
    "S": [port for lane in LANES for port in lane_pads(*lane)],
    "N": bus("log_data", 0, 15) + ["clk_out", "log_valid"] + bus("site_fail", 0, 3) + ["log_hold"],
    "W": ["clk_core", "rst_n", "spi_sclk", "spi_cs_n", "spi_mosi", "spi_miso", "test_mode", "scan_en"],
    "E": [],
}

SUPPLY_CELLS = {
    "sg13g2_IOPadVdd": "VDD",
    "sg13g2_IOPadVss": "VSS",
    "sg13g2_IOPadIOVdd": "IOVDD",
    "sg13g2_IOPadIOVss": "IOVSS",
}
CORNER_CELL = "sg13g2_Corner"
BOND_CELL = "bondpad_70x70"

# Each side is counted from the corner at its west or south end, so that positions rise with
# the coordinate along the row.
COUNTED_FROM = {"S": "SW", "N": "NW", "W": "SW", "E": "SE"}
SIDE_ORDER = ["S", "E", "N", "W"]
CORNER_ORDER = ["SW", "SE", "NE", "NW"]

FIELDS = ["side", "position", "net", "cell", "instance", "x_um", "y_um", "bond_x_um", "bond_y_um"]


# LEF AND DEF
def read_sizes(paths):
    sizes = {}
    for path in paths:
        macro = None
        with open(path) as lef:
            for line in lef:
                words = line.split()
                if len(words) >= 2 and words[0] == "MACRO":
                    macro = words[1]
                elif len(words) >= 4 and words[0] == "SIZE" and macro:
                    sizes[macro] = (float(words[1]), float(words[3]))
    return sizes


def read_def(path, wanted_cells):
    units = None
    die = None
    components = {}
    connections = {}
    section = None
    statement = None
    with open(path) as design:
        for line in design:
            if statement is not None:
                statement += " " + line.strip()
            else:
                words = line.split()
                if not words:
                    continue
                if words[0] == "UNITS":
                    units = int(words[3])
                elif words[0] == "DIEAREA":
                    numbers = [int(value) for value in re.findall(r"-?\d+", line)]
                    die = tuple(numbers[:4])
                elif words[0] in ("COMPONENTS", "NETS", "SPECIALNETS"):
                    section = words[0]
                elif words[0] == "END" and len(words) > 1 and words[1] == section:
                    section = None
                elif section and words[0] == "-":
                    statement = line.strip()
            if statement is not None and statement.endswith(";"):
                if section == "COMPONENTS":
                    read_component(statement, wanted_cells, components)
                else:
                    read_net(statement, connections)
                statement = None
    if units is None or die is None:
        raise ValueError(f"{path} has no UNITS or DIEAREA")
    return units, die, components, connections


def unescape(name):
    return name.replace("\\", "")


def read_component(statement, wanted_cells, components):
    match = re.match(r"\s*-\s+(\S+)\s+(\S+)", statement)
    if not match or match.group(2) not in wanted_cells:
        return
    place = re.search(r"\+\s+(?:FIXED|PLACED|COVER)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)", statement)
    if not place:
        raise ValueError(f"component {match.group(1)} is not placed")
    components[unescape(match.group(1))] = {
        "cell": match.group(2),
        "x": int(place.group(1)),
        "y": int(place.group(2)),
        "orient": place.group(3),
    }


def read_net(statement, connections):
    name = unescape(statement.split()[1])
    head = statement.split(" + ")[0]
    for owner, pin in re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", head):
        connections.setdefault(name, []).append((unescape(owner), unescape(pin)))


# PADS
def centre(component, sizes):
    width, height = sizes[component["cell"]]
    if component["orient"] in ("E", "W", "FE", "FW"):
        width, height = height, width
    return (component["x"] * 2 + width, component["y"] * 2 + height)


def side_of(point, die):
    x, y = point[0] / 2, point[1] / 2
    distances = {"S": y - die[1], "N": die[3] - y, "W": x - die[0], "E": die[2] - x}
    return min(SIDE_ORDER, key=lambda side: distances[side])


def corner_of(point, die):
    x, y = point[0] / 2, point[1] / 2
    return ("N" if y > (die[1] + die[3]) / 2 else "S") + ("E" if x > (die[0] + die[2]) / 2 else "W")


def microns(doubled, units):
    return f"{doubled / (2 * units):.3f}"


def pad_order(def_path, lef_paths):
    misses = []
    sizes = read_sizes(lef_paths)
    pad_cells = {cell for cell in sizes if cell.startswith("sg13g2_IOPad")}
    for cell in list(SUPPLY_CELLS) + [CORNER_CELL, BOND_CELL]:
        if cell not in sizes:
            raise ValueError(f"no LEF gives the size of {cell}")
    units, die, components, connections = read_def(def_path, pad_cells | {CORNER_CELL, BOND_CELL})
    sizes = {cell: (round(width * units), round(height * units)) for cell, (width, height) in sizes.items()}

    # net and port on every pin of a pad or bond pad
    pin_net = {}
    ports = {}
    for net, pins in connections.items():
        for owner, pin in pins:
            if owner == "PIN":
                ports.setdefault(net, []).append(pin)
            elif owner in components:
                pin_net[(owner, pin)] = net

    bonds = {name: centre(part, sizes) for name, part in components.items() if part["cell"] == BOND_CELL}
    used_bonds = set()
    rows = []
    for name, part in sorted(components.items()):
        if part["cell"] == BOND_CELL:
            continue
        point = centre(part, sizes)
        if part["cell"] == CORNER_CELL:
            rows.append({"side": corner_of(point, die), "position": "", "net": "", "cell": part["cell"],
                         "instance": name, "point": point, "bond": None})
            continue
        side = side_of(point, die)

        # The bond pad of a pad cell lies outside it on the line through the cell's centre.
        along = 0 if side in ("S", "N") else 1
        half_width = sizes[part["cell"]][0]
        candidates = [bond for bond, spot in bonds.items()
                      if abs(spot[along] - point[along]) < half_width and side_of(spot, die) == side]
        candidates.sort(key=lambda bond: abs(bonds[bond][1 - along] - point[1 - along]))
        if not candidates:
            misses.append(f"pad {name} has no bond pad")
            continue
        bond = candidates[0]
        if bond in used_bonds:
            misses.append(f"bond pad {bond} lies over two pads")
        used_bonds.add(bond)
        net = pin_net.get((bond, "pad"))
        if net is None:
            misses.append(f"bond pad {bond} of pad {name} is on no net")
            continue

        if part["cell"] in SUPPLY_CELLS:
            if net != SUPPLY_CELLS[part["cell"]]:
                misses.append(f"supply pad {name} ({part['cell']}) has its bond pad on {net}")
        else:
            if pin_net.get((name, "pad")) != net:
                misses.append(f"pad {name} and its bond pad {bond} are on different nets")
            if ports.get(net) != [net]:
                misses.append(f"pad {name} carries net {net}, which is not a port of its own name")
        rows.append({"side": side, "position": 0, "net": net, "cell": part["cell"], "instance": name,
                     "point": point, "bond": bonds[bond]})
    for bond in sorted(set(bonds) - used_bonds):
        misses.append(f"bond pad {bond} lies over no pad")

    # positions along each side
    for side in SIDE_ORDER:
        along = 0 if side in ("S", "N") else 1
        row = sorted((entry for entry in rows if entry["side"] == side), key=lambda entry: entry["point"][along])
        for position, entry in enumerate(row, start=1):
            entry["position"] = position
    corner_rank = {corner: rank for rank, corner in enumerate(CORNER_ORDER)}
    side_rank = {side: rank + len(CORNER_ORDER) for rank, side in enumerate(SIDE_ORDER)}
    rows.sort(key=lambda entry: (corner_rank.get(entry["side"], side_rank.get(entry["side"])),
                                 entry["position"] or 0))

    table = []
    for entry in rows:
        bond = entry["bond"]
        table.append({
            "side": entry["side"],
            "position": entry["position"],
            "net": entry["net"],
            "cell": entry["cell"],
            "instance": entry["instance"],
            "x_um": microns(entry["point"][0], units),
            "y_um": microns(entry["point"][1], units),
            "bond_x_um": microns(bond[0], units) if bond else "",
            "bond_y_um": microns(bond[1], units) if bond else "",
        })
    misses.extend(order_misses(table))
    return table, misses


# RULES
def order_misses(table):
    misses = []
    corners = sorted(entry["side"] for entry in table if entry["cell"] == CORNER_CELL)
    if corners != sorted(CORNER_ORDER):
        misses.append(f"corner cells at {', '.join(corners) or 'none'}, not one at each corner")

    placed = {}
    for entry in table:
        if entry["cell"] not in SUPPLY_CELLS and entry["cell"] != CORNER_CELL:
            placed.setdefault(entry["net"], []).append(entry["side"])
    for side, wanted in SIDE_PORTS.items():
        for port in wanted:
            sides = placed.pop(port, [])
            if len(sides) != 1:
                misses.append(f"port {port} has {len(sides)} pads, not one")
            elif sides[0] != side:
                misses.append(f"port {port} is on the {sides[0]} side, the pin list puts it on the {side} side")
    for port, sides in sorted(placed.items()):
        misses.append(f"port {port} has a pad on the {sides[0]} side, but the pin list gives it no side")

    # Each lane must fill one unbroken run of the south row, clock included, in the board's order.
    south = [entry["net"] for entry in table if entry["side"] == "S"]
    last_start = -1
    for lane, clock, width in LANES:
        wanted = lane_pads(lane, clock, width)
        indices = [index for index, net in enumerate(south) if net in wanted]
        if not indices:
            continue
        run = south[indices[0]:indices[0] + len(wanted)]
        if run != wanted:
            misses.append(f"lane {lane}: south slots {indices[0] + 1} to {indices[0] + len(wanted)} hold "
                          f"{' '.join(run)}, not {' '.join(wanted)}")
        if indices[0] < last_start:
            misses.append(f"lane {lane} starts west of the lane before it, against the board's order "
                          f"{', '.join(lane for lane, _, _ in LANES)}")
        last_start = indices[0]
    return misses


# OUTPUT
def write_table(table, path):
    temporary = path + ".part"
    with open(temporary, "w", newline="") as output:
        output.write("# Generated by checks/pad_order.py (make pad-order) from the final layout; do not edit\n")
        writer = csv.DictWriter(output, FIELDS, lineterminator="\n")
        writer.writeheader()
        writer.writerows(table)
    os.replace(temporary, path)


# DOCUMENT TABLES
# The integration notes list each side in a table of grouped slots, written from the CSV.
def number(text):
    value = float(text)
    return f"{value:.0f}" if value == round(value) else f"{value:.1f}"


def groups(row):
    grouped = []
    for entry in row:
        match = re.match(r"(\w+)\[(\d+)\]$", entry["net"])
        key = (match.group(1), entry["cell"]) if match else None
        last = grouped[-1] if grouped else None
        if (key and last and last["key"] == key and last["bits"][-1] + 1 == int(match.group(2))):
            last["entries"].append(entry)
            last["bits"].append(int(match.group(2)))
        elif (entry["cell"] in SUPPLY_CELLS and last and last["key"] == "supply" and len(last["entries"]) == 1):
            last["entries"].append(entry)
        else:
            grouped.append({"key": "supply" if entry["cell"] in SUPPLY_CELLS else key, "entries": [entry],
                            "bits": [int(match.group(2))] if match else []})
    return grouped


def rst_tables(csv_path):
    with open(csv_path) as source:
        rows = list(csv.DictReader(line for line in source if not line.startswith("#")))
    lines = []
    for side in SIDE_ORDER:
        along = "x_um" if side in ("S", "N") else "y_um"
        lines += [f"{side}:", "", ".. list-table::", "   :header-rows: 1", "   :widths: 12 40 30 18", "",
                  "   * - Slots", "     - Pads", "     - Cell", f"     - {along[0]} (um)"]
        for group in groups([row for row in rows if row["side"] == side]):
            entries = group["entries"]
            cells = ", ".join(dict.fromkeys(entry["cell"] for entry in entries))
            if len(entries) > 2 and group["key"] != "supply":
                joiner = " to "
                shown = [entries[0], entries[-1]]
            else:
                joiner = ", "
                shown = entries
            names = joiner.join(entry["net"] if entry["cell"] in SUPPLY_CELLS else f"``{entry['net']}``"
                                for entry in shown)
            lines += [f"   * - {joiner.join(entry['position'] for entry in shown)}",
                      f"     - {names}",
                      f"     - {cells}",
                      f"     - {joiner.join(number(entry[along]) for entry in shown)}"]
        lines.append("")
    return "\n".join(lines)


def main():
    if len(sys.argv) == 3 and sys.argv[1] == "--table":
        print(rst_tables(sys.argv[2]))
        return 0
    parser = argparse.ArgumentParser()
    parser.add_argument("def_path")
    parser.add_argument("lef_paths", nargs="+")
    parser.add_argument("--out", required=True)
    arguments = parser.parse_args()

    report = open(os.environ["CHECK_REPORT"], "w")
    if os.path.exists(arguments.out):
        os.remove(arguments.out)
    try:
        table, misses = pad_order(arguments.def_path, arguments.lef_paths)
    except (OSError, ValueError, KeyError) as error:
        table, misses = [], [f"the pad order could not be read: {error}"]
    for miss in misses:
        report.write(f"MISS {miss}\n")

    if misses:
        report.write(f"pad_order FAIL: {len(misses)} misses, first: {misses[0]}\n")
        return 1
    for side in SIDE_ORDER:
        nets = [entry["net"] for entry in table if entry["side"] == side]
        report.write(f"{side}, from the {COUNTED_FROM[side]} corner: {' '.join(nets)}\n")
    write_table(table, arguments.out)
    pads = sum(1 for entry in table if entry["cell"] != CORNER_CELL)
    report.write(f"pad_order PASS: {pads} pads and 4 corners on their sides, lanes "
                 f"{', '.join(lane for lane, _, _ in LANES)} west to east, each whole with its clock\n")
    return 0


if __name__ == "__main__":
    sys.exit(main())
