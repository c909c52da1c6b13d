import argparse
import os
import re
import sys

parser = argparse.ArgumentParser()
parser.add_argument("reference_spef")
parser.add_argument("fill_spef")
parser.add_argument("reports")
parser.add_argument("--corner", default="slow")
parser.add_argument("--prefix", default="fill")
arguments = parser.parse_args()
reference_spef, fill_spef, reports = arguments.reference_spef, arguments.fill_spef, arguments.reports
corner, prefix = arguments.corner, arguments.prefix
# The slow corner's verdict keeps its first name, which the standard part's records use.
check_name = "fill_timing" if corner == "slow" else f"fill_timing {corner}"
clock_groups = ["clk_core", "clk_rx0", "clk_rx1", "clk_rx2", "clk_seq", "clk_div", "clk_out"]
sides = ["signoff", "fill"]
report = open(os.environ["CHECK_REPORT"], "w")
misses = []


def note(text=""):
    report.write(text + "\n")


def miss(text):
    misses.append(text)
    note(f"MISS {text}")


def verdict(summary):
    if misses:
        note(f"{check_name} FAIL: {len(misses)} misses, first: {misses[0]}")
    else:
        note(f"{check_name} PASS: {summary}")
    report.close()
    sys.exit(1 if misses else 0)


# PARASITICS
# Total capacitance of every net in pF, by name. The corner's scale stands in the C_UNIT line.
def net_capacitance(path):
    names = {}
    totals = {}
    scale = None
    with open(path) as spef:
        for line in spef:
            if line.startswith("*C_UNIT"):
                value, unit = line.split()[1:3]
                scale = float(value) * {"PF": 1.0, "FF": 1e-3}[unit.upper()]
            elif line.startswith("*D_NET"):
                _, net, total = line.split()
                totals[names.get(net, net)] = float(total) * scale
            elif re.match(r"^\*\d+ \S+$", line):
                index, name = line.split()
                names[index] = name.replace("\\", "")
    return totals


try:
    capacitance = {"signoff": net_capacitance(reference_spef), "fill": net_capacitance(fill_spef)}
except (OSError, ValueError, KeyError, TypeError) as error:
    miss(f"the parasitics could not be read: {error}")
    verdict("")

if set(capacitance["signoff"]) != set(capacitance["fill"]):
    miss(f"the two extractions hold different nets ({len(capacitance['signoff'])} and {len(capacitance['fill'])})")


# REPORTS
# Each session's report must end in its own verdict; a FAIL there is a limit missed.
def session(name, check):
    path = os.path.join(reports, f"{name}.rpt")
    lines = open(path).read().splitlines() if os.path.exists(path) else []
    if not lines or not re.match(rf"^{check}( {corner})? (PASS|FAIL)", lines[-1]):
        miss(f"{name} did not complete")
        return []
    if " FAIL" in lines[-1]:
        miss(f"{name}: {lines[-1]}")
    return lines


def figure(lines, pattern, what):
    for line in lines:
        found = re.search(pattern, line)
        if found:
            return found
    miss(f"no {what} in the report")
    return None


shapes = session("fill_shapes", "fill_shapes")
extract = session(f"{prefix}_extract", "fill_extract")
slack = {}
clock_nets = {}
worst_paths = {}
skew = {}
spread = {}
window = {}
for side in sides:
    lines = session(f"{prefix}_paths_{side}", "fill_paths")
    slack[side] = {(check, group): float(value) for check, group, value, _ in
                   (line.split() for line in lines if line.startswith(("setup ", "hold ")))}
    details = os.path.join(reports, f"{prefix}_paths_{side}.txt")
    lines = open(details).read().splitlines() if lines and os.path.exists(details) else []
    clock_nets[side] = {line.split()[1].replace("\\", "") for line in lines if line.startswith("clock_net ")}
    worst_paths[side] = {line.split()[2]: float(line.split()[1]) for line in lines if line.startswith("path ")}
    if not clock_nets[side] or not worst_paths[side]:
        miss(f"no clock nets or worst paths in {details}")

    lines = session(f"{prefix}_clock_tree_{side}", "clock_tree")
    found = figure(lines, r"^clk_core rising edge: \d+ sinks, insertion ([\d.]+) to ([\d.]+) ns, skew ([\d.]+) ns",
                   f"clk_core skew ({side})")
    skew[side] = (float(found[3]), float(found[2])) if found else (None, None)

    lines = session(f"{prefix}_lane_spread_{side}", "lane_spread")
    spread[side] = {}
    for lane in ["rx0", "rx1", "rx2", "seq"]:
        found = figure(lines, rf"^{lane}: spread ([\d.]+) ns", f"{lane} spread ({side})")
        spread[side][lane] = float(found[1]) if found else None

    lines = session(f"{prefix}_output_skew_{side}", "output_skew")
    found = figure(lines, r"worst skew ([-+\d.]+) ns \(([^)]*)\)", f"output window ({side})")
    window[side] = (float(found[1]), found[2]) if found else (None, "")

if misses:
    verdict("")

# ADDED CAPACITANCE
total = {side: sum(capacitance[side].values()) for side in sides}
added = total["fill"] - total["signoff"]
clock_added = sum(capacitance["fill"][net] - capacitance["signoff"][net]
                  for net in clock_nets["signoff"] if net in capacitance["signoff"])
clock_total = sum(capacitance["signoff"][net] for net in clock_nets["signoff"] if net in capacitance["signoff"])
gain = {net: capacitance["fill"][net] - capacitance["signoff"][net] for net in capacitance["signoff"]}
largest = max(gain, key=gain.get)
note(f"fill shapes: {shapes[-1].split(': ', 1)[1]}")
note(f"net capacitance at {corner}: {total['signoff']:.2f} pF with sign-off's extraction, {total['fill']:.2f} pF "
     f"with the fill, {added:+.2f} pF ({100 * added / total['signoff']:+.1f}%)")
note(f"clock nets: {len(clock_nets['signoff'])} nets, {clock_total:.2f} pF, {clock_added:+.2f} pF "
     f"({100 * clock_added / clock_total:+.1f}%)")
note(f"largest gain on one net: {largest}, {1000 * capacitance['signoff'][largest]:.1f} fF "
     f"{1000 * gain[largest]:+.1f} fF")
if added <= 1e-3 * total["signoff"]:
    miss(f"no capacitance added by the fill ({added:+.3f} pF): the layout holds no fill, or the extraction did not see it")

# TIMING
note()
note(f"{'figure at ' + corner + ' (ns)':<28} {'sign-off':>9} {'with fill':>9} {'change':>8}")


def row(what, before, after):
    note(f"{what:<28} {before:9.3f} {after:9.3f} {after - before:+8.3f}")


for check in ["setup", "hold"]:
    for group in clock_groups:
        if (check, group) not in slack["signoff"] or (check, group) not in slack["fill"]:
            miss(f"no {check} slack for {group}")
            continue
        row(f"{check} {group}", slack["signoff"][check, group], slack["fill"][check, group])
        if slack["fill"][check, group] < 0:
            miss(f"{check} slack of {group} is {slack['fill'][check, group]:.3f} ns with the fill")
row("clk_core skew (rising)", skew["signoff"][0], skew["fill"][0])
row("clk_core insertion", skew["signoff"][1], skew["fill"][1])
for lane in spread["signoff"]:
    row(f"{lane} spread", spread["signoff"][lane], spread["fill"][lane])
row("output window, worst skew", window["signoff"][0], window["fill"][0])

# The 100 worst setup endpoints of sign-off's extraction, as far as they stay among the fill's.
common = [end for end in worst_paths["signoff"] if end in worst_paths["fill"]]
losses = sorted(worst_paths["signoff"][end] - worst_paths["fill"][end] for end in common)
if not common:
    miss("none of the 100 worst setup endpoints is common to both extractions")
else:
    note()
    note(f"100 worst setup endpoints: {len(common)} in both, slack lost {sum(losses) / len(losses):.3f} ns "
         f"on average, at most {losses[-1]:.3f} ns")

verdict(f"{added:+.1f} pF of fill capacitance at {corner} ({100 * added / total['signoff']:+.1f}%), "
        f"worst setup {min(value for (check, _), value in slack['fill'].items() if check == 'setup'):.3f} ns, "
        f"worst hold {min(value for (check, _), value in slack['fill'].items() if check == 'hold'):.3f} ns, "
        f"clk_core skew {skew['fill'][0]:.3f} ns, spread {max(spread['fill'].values()):.3f} ns, "
        f"window {window['fill'][0]:+.3f} ns")
