import os
import re
import sys

LIMIT_CYCLES = 12.0


def main():
    log_path, report_path = sys.argv[1], os.environ["CHECK_REPORT"]
    lines = []
    try:
        with open(log_path, errors="replace") as log:
            text = log.read()
    except OSError as error:
        text = ""
        lines.append(f"cannot read the latency run's log: {error}")

    figures = [float(value) for value in re.findall(r"^FIGURE site_flag_latency_cycles (\S+)", text, re.M)]
    passed = re.search(r"^BENCH PASS", text, re.M) and not re.search(r"^BENCH FAIL", text, re.M)
    if figures:
        lines.append(f"site flag latency {max(figures):.2f} core cycles at zero alignment, limit {LIMIT_CYCLES:g}")
    if not figures:
        lines.append(f"latency FAIL: {log_path} holds no FIGURE site_flag_latency_cycles")
    elif not passed:
        lines.append(f"latency FAIL: the latency run did not pass, so its figure does not count")
    elif max(figures) > LIMIT_CYCLES:
        lines.append(f"latency FAIL: {max(figures):.2f} core cycles, over {LIMIT_CYCLES:g}")
    else:
        lines.append(f"latency PASS: {max(figures):.2f} core cycles, limit {LIMIT_CYCLES:g}")

    with open(report_path, "w") as report:
        report.write("\n".join(lines) + "\n")
    return 0 if lines[-1].startswith("latency PASS") else 1


if __name__ == "__main__":
    sys.exit(main())
