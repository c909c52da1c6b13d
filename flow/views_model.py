import re
import sys

model_path, figures_path, sdc_path, late_path, early_path = sys.argv[1:6]
text = open(model_path).read()
pin_pattern = re.compile(r'(    pin\("([^"]+)"\) \{\n)(.*?)(\n    \}\n)', re.S)
group_split = re.compile(r"(?=\n      timing\(\) \{)")


def edit_pins(text, edit):
    def replace(match):
        groups = group_split.split(match.group(3))
        return match.group(1) + "".join(edit(match.group(2), groups)) + match.group(4)
    return pin_pattern.sub(replace, text)


# The timer relates a clock defined on an output port to that port itself, which no reader
# accepts, so those timing groups are removed.
removed = 0


def drop_self_arcs(name, groups):
    global removed
    kept = [group for group in groups if f'related_pin : "{name}";' not in group]
    removed += len(groups) - len(kept)
    return kept


text = edit_pins(text, drop_self_arcs)

# MEASURED FIGURES
arcs = {}      # port -> max or min -> rise or fall -> (delay, slew), in ns
slacks = {}    # (port, setup or hold, clock, ^ or v, data rise or fall) -> derated or plain -> ns
plain_spi_miso = None
for line in open(figures_path):
    fields = line.split()
    if fields[:1] == ["arc"] and len(fields) == 6:
        port, transition, min_max, delay, slew = fields[1:]
        arcs.setdefault(port, {}).setdefault(min_max, {})[transition] = (float(delay), float(slew))
    elif fields[:1] == ["slack"] and len(fields) == 8:
        key = tuple(fields[1:6])
        slacks.setdefault(key, {})[fields[6]] = float(fields[7])
    elif fields[:4] == ["plain", "spi_miso", "rise", "max"] and len(fields) == 5:
        plain_spi_miso = float(fields[4])
    else:
        sys.exit(f"{figures_path}: line not understood: {line.strip()}")

# The measurement without derates is held to the model's own spi_miso arc.
spi_miso = re.search(r'pin\("spi_miso"\) \{.*?cell_rise\(template_1\) \{\s*index_1\([^)]*\);\s*values\("([\d.]+),', text, re.S)
if spi_miso is None or plain_spi_miso is None:
    sys.exit(f"{model_path}: no spi_miso arc to hold the measured figures to")
written = float(spi_miso.group(1))
if abs(written - plain_spi_miso) > 0.002:
    sys.exit(f"{model_path}: spi_miso measured {plain_spi_miso:.5f} ns against {written:.5f} ns in the model")

# DERATES
# The SDC's global derates, which must be alike on cells and nets to scale a whole clock tree.
derates = {}
for match in re.finditer(r"^\s*set_timing_derate\s+-(early|late)\s+([\d.]+)\s+-(cell_delay|net_delay)\s*$", open(sdc_path).read(), re.M):
    derates.setdefault(match.group(1), set()).add(float(match.group(2)))
if sorted(derates) != ["early", "late"] or any(len(values) != 1 for values in derates.values()):
    sys.exit(f"{sdc_path}: expected one early and one late derate on cells and nets, found {derates}")
early_derate, late_derate = derates["early"].pop(), derates["late"].pop()

# CHECKS AT THE INPUTS
# Each setup and hold value grows by the slack that the derates take from its worst path.
edges = {"rising": "^", "falling": "v"}
shifted = 0
largest_shift = (0.0, "")


def shift_checks(name, groups):
    global shifted, largest_shift
    result = []
    for group in groups:
        found = re.search(r'related_pin : "([^"]+)";\s*timing_type : (setup|hold)_(rising|falling);', group)
        if found:
            clock, check, edge = found.groups()
            for data in re.findall(r"(rise|fall)_constraint\(", group):
                key = (name, check, clock, edges[edge], data)
                if key not in slacks or set(slacks[key]) != {"derated", "plain"}:
                    sys.exit(f"{model_path}: no measured {check} slack for {name} {data} at {clock} {edge}")
                shift = slacks[key]["plain"] - slacks[key]["derated"]
                if abs(shift) > abs(largest_shift[0]):
                    largest_shift = (shift, f"{name} {check} {data} at {clock} {edge}")

                group, count = re.subn(rf'({data}_constraint\(scalar\) \{{\s*)values\("(-?[\d.]+)"\)',
                                       lambda m: f'{m.group(1)}values("{float(m.group(2)) + shift:.5f}")', group)
                if count != 1:
                    sys.exit(f"{model_path}: {name} {check} at {clock} {edge} has {count} scalar {data} values")
                shifted += 1
        result.append(group)
    return result


text = edit_pins(text, shift_checks)

# CLOCK TREES
# The insertion arcs carry cells and nets alike, so the derates scale them whole.
scaled = 0


def scale_trees(name, groups):
    global scaled
    result = []
    for group in groups:
        found = re.search(r"timing_type : (min|max)_clock_tree_path;", group)
        if found:
            factor = early_derate if found.group(1) == "min" else late_derate
            group, count = re.subn(r'values\("(-?[\d.]+)"\)', lambda m: f'values("{float(m.group(1)) * factor:.5f}")', group)
            if count != 2:
                sys.exit(f"{model_path}: a clock tree arc of {name} has {count} values")
            scaled += 1
        result.append(group)
    return result


text = edit_pins(text, scale_trees)

# ARCS FROM CLK_CORE
# One rising_edge arc per output pin. The timer reads parallel timing groups of one type as a
# single arc, so the late delays go into one library and the early delays into another with
# the same cell, arcs and checks.
def arc(delays):
    lines = ['      timing() {', '        related_pin : "clk_core";', '        timing_type : rising_edge;']
    for table, index in (("cell_rise", 0), ("rise_transition", 1), ("cell_fall", 0), ("fall_transition", 1)):
        value = delays["rise" if "rise" in table else "fall"][index]
        lines += [f'        {table}(scalar) {{', f'          values("{value:.5f}");', '        }']
    lines.append('      }')
    return "\n" + "\n".join(lines)


def with_arcs(min_max):
    inserted = []

    def add_arcs(name, groups):
        if name not in arcs:
            return groups
        # The model's own spi_miso arc carries no derate, so the measured one takes its place.
        if name != "spi_miso" and len(groups) > 1:
            sys.exit(f"{model_path}: {name} already has an arc")
        inserted.append(name)
        return [groups[0], arc(arcs[name][min_max])]

    result = edit_pins(text, add_arcs)
    if len(inserted) != len(arcs):
        sys.exit(f"{model_path}: arcs inserted on {len(inserted)} of {len(arcs)} measured pins")
    return result, len(inserted)


comment = ("clk_out, log_data, log_valid and site_fail come from clk_core divided by two, so they change only at "
           "every second rising edge of clk_core. Output arcs are measured from the clk_core pin at 10 pF. Every "
           f"delay and check carries the sign-off derates ({early_derate} early, {late_derate} late on cells and nets). "
           "This library holds the {side} output delays; read it with -{flag} beside its {other} twin.")
library = re.search(r"^library \(([^)]+)\) \{", text, re.M)
if library is None or '  comment                        : "";' not in text:
    sys.exit(f"{model_path}: no library name or comment to replace")

for path, min_max, side, flag, other, suffix in ((late_path, "max", "late", "max", "early", ""),
                                                  (early_path, "min", "early", "min", "late", "_early")):
    out, inserted = with_arcs(min_max)
    out = out.replace('  comment                        : "";',
                      '  comment                        : "' + comment.format(side=side, flag=flag, other=other) + '";', 1)
    out = out.replace(library.group(0), f"library ({library.group(1)}{suffix}) {{", 1)
    open(path, "w").write(out)

print(f"{late_path}, {early_path}: {removed} timing groups of an output related to itself removed, "
      f"{shifted} check values shifted by the derates (largest {largest_shift[0] * 1000:.0f} ps, {largest_shift[1]}), "
      f"{scaled} clock tree arcs scaled, late and early arcs from clk_core on {inserted} outputs, "
      f"spi_miso measured {plain_spi_miso:.5f} ns against {written:.5f} ns in the model")
