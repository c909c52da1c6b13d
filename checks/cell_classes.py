import argparse
import os
import re
import sys

# CELL KINDS
# Kinds of library cell, by master name. A master of no kind is a miss.
KINDS = [
    ("decap", r"sg13g2_decap_\d+"),
    ("fill", r"sg13g2_fill_\d+"),
    ("tap", r"sg13g2_\w*tap\w*"),
    ("antenna", r"sg13g2_antennanp"),
    ("pad", r"sg13g2_(IOPad\w+|Corner)"),
    ("pad_fill", r"sg13g2_Filler\d+"),
    ("bond_pad", r"bondpad_70x70"),
    ("sram", r"RM_IHPSG13_1P_\w+"),
    ("tie", r"sg13g2_tie(hi|lo)"),
    ("scan_flop", r"sg13g2_sdf\w+"),
    ("plain_flop", r"sg13g2_df\w+"),
    ("latch", r"sg13g2_dl[lh]\w+"),
    ("clock_gate", r"sg13g2_slgcp_\d+"),
    ("buffer", r"sg13g2_(buf|inv)_\d+"),
    ("delay", r"sg13g2_dlygate\w+"),
    ("mux", r"sg13g2_mux\d_\d+"),
    ("gate", r"sg13g2_(a\d+o\w*|o\d+a\w*|and\d\w*|or\d\w*|nand\d\w*|nor\d\w*|xor\d\w*|xnor\d\w*)_\d+"),
]

# CLASSES
# Each class names the kinds it takes and the instance names, which are those the synthesis,
# the layout flow and its repair steps give. A cell must meet exactly one class.
SYNTH_NAME = r"_\d+_"
ANY = r".*"
LOGIC_KINDS = {"buffer", "delay", "mux", "gate"}

CLASSES = [
    ("logic", "logic", LOGIC_KINDS, SYNTH_NAME),
    ("logic", "logic remapped in the layout (remap*)", LOGIC_KINDS, r"remap\d+"),
    ("logic", "lane input buffers (pad_buffer)", {"buffer"}, r"u_buf_\w+\.u_cell"),
    ("registers", "scan flip-flops", {"scan_flop"}, r"(?!spare_).*"),
    ("registers", "plain flip-flops", {"plain_flop"}, r"(?!spare_).*"),
    ("registers", "scan lockup latches", {"latch"}, r"scan_lockup_\d+_\d+"),
    ("registers", "scan chain tap buffers (scan_tap_*)", {"buffer"}, r"scan_tap_\d+_\d+"),
    ("clock tree", "clock tree buffers and inverters (clkbuf_*)", {"buffer"}, r"clkbuf_\w+"),
    ("clock tree", "clk_out front buffer", {"buffer"}, r"u_core\.u_out_stage\.clk_out_front"),
    ("clock tree", "clock gates", {"clock_gate"}, r"(?!spare_).*"),
    ("clock tree", "clock muxes (clock_mux)", {"mux"}, r"u_core\..*\.u_cell"),
    ("clock tree", "clock delay cells (clock_delay)", {"delay"}, r"u_core\..*\.u_cell"),
    ("repair", "setup repair buffers and delay cells (rebuffer*)", {"buffer", "delay"}, r"rebuffer\d+"),
    ("repair", "fan-out, slew and load buffers (fanout*, load_slew*, max_cap*)", {"buffer", "delay"},
        r"(fanout|load_slew|max_cap)\d+"),
    ("repair", "hold buffers and delay cells (hold*)", {"buffer", "delay"}, r"hold\d+"),
    ("repair", "ECO hold delay cells (eco_hold_*)", {"delay"}, r"eco_hold_\d+_cell"),
    ("repair", "ECO load buffers (eco_load_*)", {"buffer"}, r"eco_load_\d+_cell"),
    ("repair", "split loads and output feedback (split*, *_feedback*)", {"buffer"}, r"(split\d+|u_pad_\w+_feedback\d*)"),
    ("repair", "antenna diodes", {"antenna"}, ANY),
    ("spares and ties", "spare cells", {"buffer", "mux", "gate", "plain_flop"}, r"spare_\w+"),
    ("spares and ties", "spare ties", {"tie"}, r"spare_\w+"),
    ("spares and ties", "ties", {"tie"}, r"(?!spare_).*"),
    ("pad ring and macros", "pads and corners", {"pad"}, ANY),
    ("pad ring and macros", "bond pads", {"bond_pad"}, ANY),
    ("pad ring and macros", "pad ring fill", {"pad_fill"}, ANY),
    ("pad ring and macros", "SRAM macros", {"sram"}, ANY),
    ("physical", "decap", {"decap"}, ANY),
    ("physical", "tap", {"tap"}, ANY),
    ("physical", "fill", {"fill"}, ANY),
]

# Standard cells of the layout, as sign-off counts placed cells: the pad ring, the macros and
# the physical cells aside.
NOT_STANDARD = {"pad ring and macros", "physical"}


def read_def(path):
    cells = []
    declared = None
    inside = False
    with open(path) as file:
        for line in file:
            if not inside:
                match = re.match(r"COMPONENTS\s+(\d+)\s*;", line)
                if match:
                    declared = int(match.group(1))
                    inside = True
                continue
            if line.startswith("END COMPONENTS"):
                break
            match = re.match(r"\s*-\s+(\S+)\s+(\S+)", line)
            if match:
                cells.append((match.group(1).replace("\\", ""), match.group(2)))
    if declared is None:
        raise ValueError(f"{path}: no COMPONENTS section")
    if declared != len(cells):
        raise ValueError(f"{path}: COMPONENTS declares {declared} cells, {len(cells)} read")
    return cells


# A flat netlist of one module. Every line of the module must be read, so that no instance
# is passed over.
def read_verilog(path):
    cells = []
    modules = 0
    inside = False
    statement = ""
    with open(path) as file:
        for number, line in enumerate(file, 1):
            text = re.sub(r"//.*", "", line).strip()
            if not text:
                continue
            if not inside:
                if re.match(r"module\s", text):
                    modules += 1
                    inside = True
                    statement = text
                continue
            if statement:
                statement += " " + text
                if statement.endswith(";"):
                    statement = ""
                continue
            if text == "endmodule":
                inside = False
                continue
            if re.match(r"(input|output|inout|wire|assign|supply[01])\b", text):
                statement = "" if text.endswith(";") else text
                continue
            match = re.match(r"([A-Za-z_]\w*)\s+(\\\S+|[A-Za-z_][\w$]*)\s*\(", text)
            if match:
                cells.append((match.group(2).lstrip("\\"), match.group(1)))
                continue
            if re.match(r"\.\w+\s*\(.*\)\s*,?$|\);$", text):
                continue
            raise ValueError(f"{path}:{number}: line not understood: {text}")
    if modules != 1:
        raise ValueError(f"{path}: {modules} modules, a flat netlist of one was expected")
    return cells


def classify(cells):
    kinds = [(kind, re.compile(pattern)) for kind, pattern in KINDS]
    rules = [(group, name, allowed, re.compile(pattern)) for group, name, allowed, pattern in CLASSES]
    counts = {name: {} for _, name, _, _ in CLASSES}
    misses = []
    for instance, master in cells:
        kind = next((kind for kind, pattern in kinds if pattern.fullmatch(master)), None)
        if kind is None:
            misses.append(f"{instance} ({master}): a master of no known kind")
            continue
        matched = [name for _, name, allowed, pattern in rules if kind in allowed and pattern.fullmatch(instance)]
        if len(matched) != 1:
            misses.append(f"{instance} ({master}): {len(matched)} classes" + (f" ({', '.join(matched)})" if matched else ""))
            continue
        counts[matched[0]][master] = counts[matched[0]].get(master, 0) + 1
    return counts, misses


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("design", help="final DEF, or a flat Verilog netlist")
    parser.add_argument("--name", default="cell_classes")
    arguments = parser.parse_args()
    report = open(os.environ["CHECK_REPORT"], "w") if "CHECK_REPORT" in os.environ else sys.stdout
    name = arguments.name

    try:
        if arguments.design.endswith(".def"):
            cells = read_def(arguments.design)
        else:
            cells = read_verilog(arguments.design)
    except (OSError, ValueError) as error:
        print(f"{name} FAIL: {error}", file=report)
        return 1
    counts, misses = classify(cells)

    # TABLE
    total = len(cells)
    standard = 0
    print(f"Cell classes of {os.path.basename(arguments.design)}", file=report)
    print(f"{'group':<20} {'class':<64} {'cells':>7}  masters", file=report)
    group_totals = {}
    for group, class_name, _, _ in CLASSES:
        masters = counts[class_name]
        count = sum(masters.values())
        group_totals[group] = group_totals.get(group, 0) + count
        if group not in NOT_STANDARD:
            standard += count
        listed = ", ".join(f"{master.removeprefix('sg13g2_')} {number}"
                           for master, number in sorted(masters.items(), key=lambda item: -item[1]))
        print(f"{group:<20} {class_name:<64} {count:>7}  {listed}", file=report)
    print("", file=report)
    for group, count in group_totals.items():
        print(f"{group:<20} {count:>7}", file=report)
    classified = sum(group_totals.values())
    print(f"{'standard cells':<20} {standard:>7}  (without the pad ring, macros, decap, tap and fill)", file=report)
    print(f"{'all cells':<20} {total:>7}", file=report)

    for miss in misses:
        print(f"MISS {miss}", file=report)
    if misses:
        print(f"{name} FAIL: {len(misses)} of {total} cells in no single class, first: {misses[0]}", file=report)
        return 1
    if classified != total:
        print(f"{name} FAIL: the classes add up to {classified}, not {total}", file=report)
        return 1
    print(f"{name} PASS: {total} cells in {len(CLASSES)} classes, {standard} standard cells", file=report)
    return 0


if __name__ == "__main__":
    sys.exit(main())
