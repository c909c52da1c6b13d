#!/usr/bin/env python3
"""Memory log of make signoff.

Samples the machine every few seconds while the sign-off runs go: the memory in use
(MemTotal less MemAvailable) and, for each running sign-off run, the resident memory
summed over its process tree, with the checks that its tools run at that moment (a tool's
check is the folder it runs in, below the run's --out folder). It stops when the process
given by --until exits, or on SIGTERM or SIGINT, and then writes a summary: each
configuration's peak with the time and the checks running at it, and the machine's peak.

    memory_log.py --log FILE [--interval S] [--until PID]

The log is plain text, one line a sample:
    TIME used=MB  NAME=MB[check:MB,check:MB]  NAME=...
A sample that can't read /proc/meminfo is an error: the log then ends with FAIL.
"""
import argparse
import os
import signal
import sys
import time


def meminfo():
    fields = {}
    with open("/proc/meminfo") as f:
        for line in f:
            key, value = line.split(":", 1)
            fields[key] = int(value.split()[0])
    return fields["MemTotal"], fields["MemTotal"] - fields["MemAvailable"]


def processes():
    """pid -> (ppid, rss_kb, argv, cwd) for every process that can be read."""
    table = {}
    for entry in os.listdir("/proc"):
        if not entry.isdigit():
            continue
        pid = int(entry)
        try:
            with open(f"/proc/{pid}/stat") as f:
                stat = f.read()
            ppid = int(stat[stat.rindex(")") + 2:].split()[1])
            rss = 0
            with open(f"/proc/{pid}/status") as f:
                for line in f:
                    if line.startswith("VmRSS:"):
                        rss = int(line.split()[1])
                        break
            with open(f"/proc/{pid}/cmdline", "rb") as f:
                argv = [a.decode(errors="replace") for a in f.read().split(b"\0") if a]
            try:
                cwd = os.readlink(f"/proc/{pid}/cwd")
            except OSError:
                cwd = ""
        except (OSError, ValueError, IndexError):
            continue  # the process ended while it was read
        table[pid] = (ppid, rss, argv, cwd)
    return table


def signoff_runs(table):
    """pid -> (name, out folder) for each 'signoff run' process."""
    runs = {}
    for pid, (_, _, argv, cwd) in table.items():
        # the command is a script, or an interpreter given the command's package
        head = argv[:argv.index("run")] if "run" in argv else []
        if not any(os.path.basename(a) == "signoff" or "signoff.cli" in a for a in head):
            continue
        # a wrapper that runs the same command line (an interpreter) counts once: keep the top
        i = argv.index("run")
        config = next((a for a in argv[i + 1:] if a.endswith(".toml")), "?")
        out = None
        if "--out" in argv and argv.index("--out") + 1 < len(argv):
            out = argv[argv.index("--out") + 1]
        name = os.path.basename(out) if out else os.path.splitext(os.path.basename(config))[0]
        if out and not os.path.isabs(out):
            out = os.path.normpath(os.path.join(cwd, out))
        outs = {out, os.path.realpath(out)} if out else set()
        runs[pid] = (name, outs)
    # drop a run whose parent is a run of the same name (an interpreter's child)
    for pid in list(runs):
        parent = table[pid][0]
        if parent in runs and runs[parent][0] == runs[pid][0]:
            del runs[pid]
    return runs


def children_map(table):
    children = {}
    for pid, (ppid, _, _, _) in table.items():
        children.setdefault(ppid, []).append(pid)
    return children


def tree(pid, children):
    stack, seen = [pid], []
    while stack:
        p = stack.pop()
        seen.append(p)
        stack.extend(children.get(p, []))
    return seen


def check_of(cwd, argv, outs):
    """The check folder below a run's --out folder that a tool runs in or names."""
    for text in [cwd] + argv:
        for out in outs:
            at = text.find(out + "/")
            if at >= 0:
                return text[at + len(out) + 1:].split("/")[0].split()[0]
    return "run"


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--log", required=True)
    parser.add_argument("--interval", type=float, default=5.0)
    parser.add_argument("--until", type=int, default=0)
    args = parser.parse_args()

    stop = {"now": False}

    def ask_stop(signum, frame):
        stop["now"] = True

    signal.signal(signal.SIGTERM, ask_stop)
    signal.signal(signal.SIGINT, ask_stop)

    os.makedirs(os.path.dirname(os.path.abspath(args.log)), exist_ok=True)
    peaks = {}          # name -> (mb, time, checks)
    machine = (0, "", "")
    samples = 0
    failed = None
    start = time.time()
    with open(args.log, "w") as log:
        log.write(f"# memory log, a sample every {args.interval:g} s; MB = 2^20 bytes; "
                  "a run's figure is the resident memory summed over its process tree\n")
        while not stop["now"]:
            if args.until and not os.path.exists(f"/proc/{args.until}"):
                break
            try:
                total_kb, used_kb = meminfo()
            except (OSError, KeyError, ValueError) as error:
                failed = f"cannot read /proc/meminfo: {error}"
                break
            table = processes()
            children = children_map(table)
            stamp = time.strftime("%H:%M:%S")
            parts = []
            running = []
            for pid, (name, outs) in sorted(signoff_runs(table).items(), key=lambda r: r[1][0]):
                checks = {}
                rss = 0
                for p in tree(pid, children):
                    if p not in table:
                        continue
                    kb = table[p][1]
                    rss += kb
                    check = check_of(table[p][3], table[p][2], outs)
                    checks[check] = checks.get(check, 0) + kb
                mb = rss // 1024
                listed = ",".join(f"{c}:{kb // 1024}" for c, kb in
                                  sorted(checks.items(), key=lambda c: -c[1]) if kb >= 102400)
                parts.append(f"{name}={mb}[{listed}]")
                running.append(f"{name}: {listed}")
                if mb > peaks.get(name, (0,))[0]:
                    peaks[name] = (mb, stamp, listed)
            if used_kb // 1024 > machine[0]:
                machine = (used_kb // 1024, stamp, "; ".join(running))
            log.write(f"{stamp} used={used_kb // 1024} " + " ".join(parts) + "\n")
            log.flush()
            samples += 1
            # sleep in short steps, so that a stop is seen at once
            end = time.time() + args.interval
            while time.time() < end and not stop["now"]:
                time.sleep(min(0.5, end - time.time()))
        minutes = (time.time() - start) / 60
        log.write(f"# summary after {samples} samples over {minutes:.1f} minutes, "
                  f"machine memory {total_kb // 1024} MB\n")
        for name, (mb, stamp, listed) in sorted(peaks.items()):
            log.write(f"# peak {name}: {mb} MB at {stamp}, checks running (MB): {listed or 'none'}\n")
        log.write(f"# peak machine: {machine[0]} MB in use at {machine[1]}, runs: {machine[2] or 'none'}\n")
        if failed or samples == 0:
            log.write(f"# FAIL: {failed or 'no sample taken'}\n")
    return 1 if failed or samples == 0 else 0


if __name__ == "__main__":
    sys.exit(main())
