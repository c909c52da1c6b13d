import os
import re
import sys

LIMIT_CYCLES = 12.0
CORNERS = ("slow", "fast")


def read(path):
    try:
        with open(path, errors="replace") as file:
            return file.read()
    except OSError:
        return None


def bench_figure(log_path, lines):
    text = read(log_path)
    if text is None:
        lines.append(f"MISS the latency run's log {log_path} cannot be read")
        return None
    figures = [float(value) for value in re.findall(r"^FIGURE site_flag_latency_cycles (\S+)", text, re.M)]
    if not figures:
        lines.append(f"MISS {log_path} holds no FIGURE site_flag_latency_cycles")
        return None
    if not re.search(r"^BENCH PASS", text, re.M) or re.search(r"^BENCH FAIL", text, re.M):
        lines.append("MISS the latency run did not pass, so its figure does not count")
        return None
    figure = max(figures)
    lines.append(f"bench: {figure:.2f} core cycles from lane capture to site flag at zero alignment, with no delay in the chip")
    if figure > LIMIT_CYCLES:
        lines.append(f"MISS the bench's {figure:.2f} core cycles are over {LIMIT_CYCLES:g} before any routed delay")
    return figure


# The timing session of a corner gives the delays that the layout adds at the pins, and the period.
def routed_figures(corner, report_path):
    text = read(report_path) if report_path else None
    if text is None:
        return None, f"no timing report {report_path or 'given'}"
    verdict = text.rstrip("\n").splitlines()[-1] if text.strip() else ""
    if not verdict.startswith(f"latency_pins {corner} PASS"):
        return None, f"the routed timing did not complete: {verdict or 'empty report'}"
    added = re.search(r"^FIGURE latency_added_ns (\S+)$", text, re.M)
    period = re.search(r"^FIGURE core_period_ns (\S+)$", text, re.M)
    if not added or not period or float(period.group(1)) <= 0:
        return None, f"{report_path} lacks its FIGURE lines"
    return (float(added.group(1)), float(period.group(1))), ""


def main():
    log_path, figures_path = sys.argv[1], sys.argv[2]
    reports = dict(argument.split("=", 1) for argument in sys.argv[3:])
    report_path = os.environ["CHECK_REPORT"]
    if os.path.exists(figures_path):
        os.remove(figures_path)

    lines = []
    rtl = bench_figure(log_path, lines)
    rows = []
    for corner in CORNERS:
        routed, problem = routed_figures(corner, reports.get(corner))
        if rtl is None:
            lines.append(f"latency {corner} FAIL: no bench figure")
            continue
        if routed is None:
            lines.append(f"latency {corner} FAIL: {problem}")
            continue
        added_ns, period_ns = routed
        added = added_ns / period_ns
        pins = rtl + added
        verdict = "PASS" if pins <= LIMIT_CYCLES else "FAIL"
        over = f", over {LIMIT_CYCLES:g}" if verdict == "FAIL" else ""
        lines.append(f"latency {corner} {verdict}: {pins:.2f} core cycles at the pins{over} "
                     f"(RTL {rtl:.2f} + {added:.2f}, {added_ns:.3f} ns)")
        rows.append(f"{corner},{rtl:.2f},{added_ns:.3f},{period_ns:.3f},{pins:.2f},{LIMIT_CYCLES:g},{verdict}")

    # the figures that the reports read, one row for each corner
    if rows:
        with open(figures_path, "w") as figures:
            figures.write("corner,rtl_cycles,added_ns,core_period_ns,pin_cycles,limit_cycles,verdict\n")
            figures.write("\n".join(rows) + "\n")

    corner_lines = [line for line in lines if line.startswith("latency ")]
    misses = [line for line in lines if line.startswith("MISS")] + \
        [line for line in corner_lines if " PASS: " not in line]
    if misses or len(rows) != len(CORNERS):
        first = misses[0] if misses else "a corner is missing"
        lines.append(f"latency FAIL: {len(misses)} misses, first: {first}")
    else:
        worst = max(rows, key=lambda row: float(row.split(",")[4])).split(",")
        lines.append(f"latency PASS: {worst[4]} core cycles at the pins at worst ({worst[0]}), limit {LIMIT_CYCLES:g}")

    with open(report_path, "w") as report:
        report.write("\n".join(lines) + "\n")
    return 0 if lines[-1].startswith("latency PASS") else 1


if __name__ == "__main__":
    sys.exit(main())
