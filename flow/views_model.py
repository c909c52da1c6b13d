import re
import sys

path, arcs_path = sys.argv[1:3]
text = open(path).read()

# The timer relates a clock defined on an output port to that port itself, which no reader
# accepts, so those timing groups are removed.
pin_pattern = re.compile(r'(    pin\("([^"]+)"\) \{\n)(.*?)(\n    \}\n)', re.S)
removed = 0


def drop_self_arcs(match):
    global removed
    name, body = match.group(2), match.group(3)
    groups = re.split(r"(?=\n      timing\(\) \{)", body)
    kept = [group for group in groups if f'related_pin : "{name}";' not in group]
    removed += len(groups) - len(kept)
    return match.group(1) + "".join(kept) + match.group(4)


text = pin_pattern.sub(drop_self_arcs, text)

# MEASURED FIGURES
# port -> (min or max) -> (rise or fall) -> (delay, slew), in ns
figures = {}
for line in open(arcs_path):
    fields = line.split()
    if len(fields) != 5:
        sys.exit(f"{arcs_path}: line not understood: {line.strip()}")
    port, transition, min_max, delay, slew = fields
    figures.setdefault(port, {}).setdefault(min_max, {})[transition] = (float(delay), float(slew))

# The measurement is held to the model's own spi_miso arc, which write_timing_model takes
# from the same paths.
spi_miso = re.search(r'pin\("spi_miso"\) \{.*?cell_rise\(template_1\) \{\s*index_1\([^)]*\);\s*values\("([\d.]+),', text, re.S)
if spi_miso is None or "spi_miso" not in figures:
    sys.exit(f"{path}: no spi_miso arc to hold the measured figures to")
written = float(spi_miso.group(1))
measured = figures.pop("spi_miso")["max"]["rise"][0]
if abs(written - measured) > 0.002:
    sys.exit(f"{path}: spi_miso measured {measured:.5f} ns against {written:.5f} ns in the model")

# ARCS FROM CLK_CORE
# One rising_edge arc per pin, with the late delays. The timer reads parallel timing groups of
# one type as a single arc, so the early delays cannot be carried beside them, and stay in the
# figures file.
def arc(delays):
    lines = ['      timing() {', '        related_pin : "clk_core";', '        timing_type : rising_edge;']
    for table, index in (("cell_rise", 0), ("rise_transition", 1), ("cell_fall", 0), ("fall_transition", 1)):
        value = delays["rise" if "rise" in table else "fall"][index]
        lines += [f'        {table}(scalar) {{', f'          values("{value:.5f}");', '        }']
    lines.append('      }')
    return "\n" + "\n".join(lines)


inserted = 0


def add_arcs(match):
    global inserted
    name = match.group(2)
    if name not in figures:
        return match.group(0)
    if "timing()" in match.group(3):
        sys.exit(f"{path}: {name} already has an arc")
    inserted += 1
    body = match.group(3) + arc(figures[name]["max"])
    return match.group(1) + body + match.group(4)


text = pin_pattern.sub(add_arcs, text)
if inserted != len(figures):
    sys.exit(f"{path}: arcs inserted on {inserted} of {len(figures)} measured pins")

comment = ("clk_out, log_data, log_valid and site_fail come from clk_core divided by two, so they "
           "change only at every second rising edge of clk_core. Their arcs are measured from the "
           "clk_core pin at 10 pF, as late delays without derates.")
text = text.replace('  comment                        : "";', f'  comment                        : "{comment}";', 1)
if comment not in text:
    sys.exit(f"{path}: no library comment to replace")

open(path, "w").write(text)
print(f"{path}: {removed} timing groups of an output related to itself removed, "
      f"arcs from clk_core added on {inserted} outputs, spi_miso measured {measured:.5f} ns against {written:.5f} ns")
