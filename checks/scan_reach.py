import argparse
import collections
import csv
import os
import random
import re
import shutil
import sys
from concurrent.futures import ThreadPoolExecutor

import numpy

from scan_model import Circuit, Formula, Netlist, solve

# registers of the log decision whose fan-in is counted
REGISTERS = re.compile(r"u_core\.u_log_writer\.(write_pointer|write_enable|write_address|write_data|log_overflow"
                       r"|lost_counted|lost_count|first_after_clear|log_level)\b|"
                       r"u_core\.u_log_drain\.(read_enable|read_pointer)\b")
CAPTURE = {"test_mode": 1, "scan_en": 0}
SCAN_INPUTS = [f"{lane}_data[{bit}]" for lane in ("rx0", "rx1", "rx2", "seq") for bit in range(4)]
LATCH = re.compile(r"^sg13g2_dl[hl]")
CONSTANTS = {"1'b0": 0, "1'b1": 1}
SOLVER_SECONDS = 120
CROSS_CHECK = 40


def register_group(name):
    return re.sub(r"\[\d+\].*|\$.*", "", name).replace("u_core.", "")


# SCAN CHAINS
# A scan input is traced back through buffers, inverters, delay cells and lockup latches.
def trace_back(netlist, net):
    seen = set()
    while net in netlist.driver and net not in seen:
        seen.add(net)
        name, _ = netlist.driver[net]
        cell, connections = netlist.instances[name]
        if netlist.is_scan_flop(name):
            return "flop", name
        if cell == "sg13g2_IOPadIn":
            return "port", connections.get("pad")
        if netlist.is_comb(cell) and len(netlist.function(cell)[1]) == 1:
            net = connections[netlist.function(cell)[1][0]]
        elif LATCH.match(cell) and "D" in connections:
            net = connections["D"]
        else:
            return "cell", name
    return "undriven", net


def trace_chains(netlist, lines, misses):
    flops = sorted(name for name in netlist.instances if netlist.is_scan_flop(name))
    previous, heads = {}, {}
    for flop in flops:
        kind, source = trace_back(netlist, netlist.instances[flop][1].get("SCD"))
        if kind == "flop":
            previous[flop] = source
        elif kind == "port" and source in SCAN_INPUTS:
            heads[source] = flop
        else:
            misses.append(f"MISS scan flop {flop}: its scan input comes from {kind} {source}")
    following = {}
    for flop, before in previous.items():
        if before in following:
            misses.append(f"MISS scan flop {before} feeds two scan inputs, {following[before]} and {flop}")
        following[before] = flop
    lengths = []
    on_chains = set()
    for port in SCAN_INPUTS:
        flop, length = heads.get(port), 0
        while flop is not None and flop not in on_chains:
            on_chains.add(flop)
            length += 1
            flop = following.get(flop)
        lengths.append(length)
    off = [flop for flop in flops if flop not in on_chains]
    lines.append(f"scan chains: {len(flops)} scan flops, {sum(1 for length in lengths if length)} chains from "
                 f"{len(SCAN_INPUTS)} scan inputs, {min(lengths)} to {max(lengths)} flops each")
    if off:
        misses.append(f"MISS {len(off)} of {len(flops)} scan flops are on no chain from a scan input, "
                      f"for example {off[0]}")
    return flops


# CAPTURE VALUES
# A net is constant in capture when three-valued simulation of its fan-in, with only the test
# pads known, gives one value. Where it gives none, the solver decides.
def capture_value(netlist, net):
    cells, sources = netlist.fanin([net])
    circuit = Circuit(netlist, cells)
    values = {source: pad_value(netlist, source) for source in sources}
    for name in circuit.order:
        cell, connections = netlist.instances[name]
        output, inputs, _, table = netlist.function(cell)
        known = [values[connections[pin]] for pin in inputs]
        results = {result for key, result in table.items()
                   if all(value is None or value == bit for value, bit in zip(known, key))}
        values[connections[output]] = results.pop() if len(results) == 1 else None
    if values[net] is not None:
        return values[net], "three-valued simulation"
    answers = {}
    for target in (0, 1):
        formula = Formula()
        literals = {}

        def literal(current):
            if current not in literals:
                value = values[current] if current in sources else None
                literals[current] = formula.constant(value) if value is not None else formula.new()
            return literals[current]

        for name in circuit.order:
            cell, connections = netlist.instances[name]
            output, inputs, _, table = netlist.function(cell)
            formula.gate(table, [literal(connections[pin]) for pin in inputs], literal(connections[output]))
        formula.clauses.append([literal(net) if target else -literal(net)])
        answers[target] = solve(formula, SOLVER_SECONDS)[0]
    if "undecided" in answers.values():
        return "undecided", "solver time-out"
    for target in (0, 1):
        if answers[target] == "sat" and answers[1 - target] == "unsat":
            return target, "solver"
    return None, "solver"


def pad_value(netlist, net):
    if net in CONSTANTS:
        return CONSTANTS[net]
    if net in netlist.driver:
        name, _ = netlist.driver[net]
        cell, connections = netlist.instances[name]
        if cell == "sg13g2_IOPadIn":
            return CAPTURE.get(connections.get("pad"))
    return None


def clear_pin(netlist, cell):
    match = re.fullmatch(r"\s*(!?)\s*(\w+)\s*(')?\s*", netlist.liberty.get(cell, {}).get("clear") or "")
    if not match:
        return None, None
    return match.group(2), 0 if (match.group(1) or match.group(3)) else 1


# TEST MODE MASK
# Registers on the chains that test_mode masks at the log decision. In capture their value must
# not reach a counted register: the solver looks for a pattern of the other sources for which
# the two values of the register give different D inputs.
def masked_registers(netlist, prefix):
    pattern = re.compile(re.escape(prefix) + r"\[\d+\]")
    return sorted(name for name in netlist.instances if pattern.match(name))


def register_outputs(netlist, register):
    cell, connections = netlist.instances[register]
    pins = netlist.liberty.get(cell, {}).get("pins", {})
    return {net: int(pins.get(pin, {}).get("function") == "IQN") for pin, net in connections.items()
            if netlist.direction(cell, pin) == "output"}


def forward_cone(netlist, start_nets):
    seen, stack = set(), list(start_nets)
    while stack:
        net = stack.pop()
        if net in seen:
            continue
        seen.add(net)
        for load, _ in netlist.loads.get(net, []):
            if netlist.is_comb(netlist.instances[load][0]):
                stack.append(netlist.output_net(load))
    return seen


def reaches_decision(netlist, register, decision_nets):
    outputs = register_outputs(netlist, register)
    forward = forward_cone(netlist, outputs)
    points = sorted(forward & decision_nets)
    if not points:
        return "unsat", 0
    cells, sources = netlist.fanin(points)
    circuit = Circuit(netlist, cells)
    formula = Formula()
    literals = {}

    def literal(net, copy):
        key = (net, copy if net in forward else 0)
        if key not in literals:
            value = pad_value(netlist, net) if net in sources else None
            if net in outputs:
                literals[key] = formula.constant(copy ^ outputs[net])
            elif value is not None:
                literals[key] = formula.constant(value)
            else:
                literals[key] = formula.new()
        return literals[key]

    for copy in (0, 1):
        for name in circuit.order:
            if copy and circuit.net_of_cell[name] not in forward:
                continue
            cell, connections = netlist.instances[name]
            output, inputs, _, table = netlist.function(cell)
            formula.gate(table, [literal(connections[pin], copy) for pin in inputs], literal(connections[output], copy))
    differences = []
    for net in points:
        difference = formula.new()
        formula.clauses.extend([[-difference, literal(net, 0), literal(net, 1)],
                                [-difference, -literal(net, 0), -literal(net, 1)]])
        differences.append(difference)
    formula.clauses.append(differences)
    return solve(formula, SOLVER_SECONDS)[0], len(points)


# The bad input of the mask: every gate where a buffered or inverted copy of test_mode meets
# the masked registers' fan-out has that input tied to its functional value, so the decision
# sees the registers in capture as it does in functional mode.
def write_unmasked(netlist, prefix, netlist_path, output_path):
    port_nets = {}
    stack = [(connections["p2c"], 0) for cell, connections in netlist.instances.values()
             if cell == "sg13g2_IOPadIn" and connections.get("pad") == "test_mode"]
    while stack:
        net, inverted = stack.pop()
        if net in port_nets:
            continue
        port_nets[net] = inverted
        for load, _ in netlist.loads.get(net, []):
            cell = netlist.instances[load][0]
            if netlist.is_comb(cell) and len(netlist.function(cell)[1]) == 1:
                stack.append((netlist.output_net(load), inverted ^ (1 - netlist.function(cell)[3][(1,)])))
    registers = masked_registers(netlist, prefix)
    forward = forward_cone(netlist, [net for register in registers for net in register_outputs(netlist, register)])
    ties = {}
    for net, inverted in port_nets.items():
        for load, pin in netlist.loads.get(net, []):
            cell = netlist.instances[load][0]
            if netlist.is_comb(cell) and len(netlist.function(cell)[1]) > 1 and netlist.output_net(load) in forward:
                ties[load] = (pin, net, inverted)
    if not registers or not ties:
        raise ValueError(f"no gate where test_mode meets the fan-out of {prefix} in {netlist_path}")
    text = open(netlist_path).read()
    for name, (pin, net, inverted) in sorted(ties.items()):
        escaped = name if re.fullmatch(r"\w+", name) else "\\" + name + " "
        match = re.search(r"^\s*\w+\s+%s\s*\(" % re.escape(escaped), text, re.M)
        if not match:
            raise ValueError(f"no instance {name} in {netlist_path}")
        start, end = match.start(), text.index(");", match.start())
        escaped_net = "\\" + net + " " if not re.fullmatch(r"\w+", net) else net
        body, count = re.subn(r"\.%s\(%s\s*\)" % (pin, re.escape(escaped_net)), f".{pin}(1'b{inverted})", text[start:end])
        if count != 1:
            raise ValueError(f"cannot tie {name}/{pin} in {netlist_path}")
        text = text[:start] + body + text[end:]
    with open(output_path, "w") as handle:
        handle.write(text)
    return sorted(f"{name}/{pin} tied to {inverted}" for name, (pin, net, inverted) in ties.items())


# TABLES
def read_table(path, columns):
    with open(path, newline="") as handle:
        rows = list(csv.DictReader(handle))
    if not rows or any(column not in rows[0] for column in columns):
        raise ValueError(f"{path} lacks the columns {', '.join(columns)}")
    return rows


# WORDS
# A word holds one bit per pattern and copy. The copies of a pattern enumerate every value of
# the registers that are free in the case, copy c giving register k the value of bit k of c.
class Words:
    def __init__(self, patterns, copies):
        self.patterns, self.copies = patterns, copies
        self.mask = (1 << (patterns * copies)) - 1
        self.group_base = self.pack(numpy.tile(numpy.eye(1, copies, dtype=numpy.uint8)[0], patterns))
        self.group = (1 << copies) - 1

    @staticmethod
    def pack(bits):
        return int.from_bytes(numpy.packbits(numpy.asarray(bits, dtype=numpy.uint8), bitorder="little").tobytes(),
                              "little")

    def spread(self, bits):
        return self.pack(numpy.repeat(numpy.asarray(bits, dtype=numpy.uint8), self.copies))

    def per_copy(self, index):
        return self.pack(numpy.tile([(copy >> index) & 1 for copy in range(self.copies)], self.patterns))

    def all_copies(self, vector):
        shift = 1
        while shift < self.copies:
            vector &= vector >> shift
            shift *= 2
        return vector & self.group_base

    def known(self, value):
        return (self.all_copies(value) | self.all_copies(value ^ self.mask)) * self.group


# CASES
class Case:
    def __init__(self, name, title, netlist, circuit, sources, held, observe, patterns, seed):
        self.name, self.title = name, title
        self.netlist, self.circuit, self.sources, self.observe = netlist, circuit, sources, observe
        self.held = held
        register_nets = sorted(net for net, kind in sources.items() if kind[0] == "register")
        self.free = sorted({sources[net][1] for net in register_nets} - set(held))
        self.words = Words(patterns, 1 << len(self.free))
        self.rng = random.Random(seed)
        self.dependent = set()
        for net in register_nets:
            if sources[net][1] in self.free:
                self.dependent |= circuit.forward(net)
        self.status = {}

    def register_value(self, net, copy):
        _, register, inverted = self.sources[net]
        if register in self.held:
            value = self.held[register]
        else:
            value = (copy >> self.free.index(register)) & 1
        return value ^ inverted

    def source_words(self, patterns):
        words = self.words
        values = {}
        for net in sorted(self.sources):
            kind = self.sources[net]
            if kind[0] == "random":
                bits = [self.rng.getrandbits(1) for _ in range(words.patterns)]
                for index, pattern in enumerate(patterns):
                    if net in pattern:
                        bits[index] = pattern[net]
                values[net] = words.spread(bits)
            elif kind[0] == "constant":
                values[net] = words.mask if kind[1] else 0
            else:
                register = kind[1]
                if register in self.held:
                    values[net] = words.mask if self.held[register] ^ kind[2] else 0
                else:
                    value = words.per_copy(self.free.index(register))
                    values[net] = value ^ words.mask if kind[2] else value
        return values

    def differences(self, fault, good, known, select):
        difference = 0
        for net, value in self.circuit.fault_effect(fault, good, self.words.mask).items():
            if net in self.observe:
                difference |= (value ^ good[net]) & known[net] & select
        return self.words.all_copies(difference) != 0

    def simulate(self, patterns=()):
        good = self.circuit.simulate(self.source_words(patterns), self.words.mask)
        known = {net: self.words.known(good[net]) for net in self.observe if net in good}
        return good, known

    # SAT MITER
    def miter(self, fault):
        netlist, circuit = self.netlist, self.circuit
        name, pin, stuck = fault
        cell, connections = netlist.instances[name]
        output_fault = netlist.direction(cell, pin) == "output"
        faulty_nets = circuit.forward(circuit.fault_start(fault))
        points = sorted(net for net in faulty_nets if net in self.observe)
        region, stack = set(), list(points)
        while stack:
            net = stack.pop()
            if net in region:
                continue
            region.add(net)
            if net in circuit.cell_of_net:
                driver_cell, driver_connections = netlist.instances[circuit.cell_of_net[net]]
                stack.extend(driver_connections[input_pin] for input_pin in netlist.function(driver_cell)[1])
        copies = range(self.words.copies)
        formula = Formula()
        literals, source_literals = {}, {}

        def literal(net, copy, faulty):
            if faulty and output_fault and net == connections[pin]:
                return formula.constant(stuck)
            key = (net, copy if net in self.dependent else 0, faulty and net in faulty_nets)
            if key not in literals:
                kind = self.sources.get(net) if net not in circuit.cell_of_net else None
                if kind is None:
                    literals[key] = formula.new()
                elif kind[0] == "random":
                    literals[key] = source_literals.setdefault(net, formula.new())
                elif kind[0] == "constant":
                    literals[key] = formula.constant(kind[1])
                else:
                    literals[key] = formula.constant(self.register_value(net, key[1]))
            return literals[key]

        done = set()
        for net in sorted(region):
            if net not in circuit.cell_of_net:
                continue
            gate_name = circuit.cell_of_net[net]
            gate_cell, gate_connections = netlist.instances[gate_name]
            output, inputs, _, table = netlist.function(gate_cell)
            for copy in copies:
                for faulty in (False, True):
                    key = (net, copy if net in self.dependent else 0, faulty)
                    if (faulty and net not in faulty_nets) or key in done:
                        continue
                    done.add(key)
                    if faulty and gate_name == name and output_fault:
                        continue
                    input_literals = [formula.constant(stuck) if faulty and gate_name == name and input_pin == pin
                                      else literal(gate_connections[input_pin], copy, faulty) for input_pin in inputs]
                    formula.gate(table, input_literals, literal(net, copy, faulty))

        for copy in copies:
            detect = []
            for point in points:
                good, faulty = literal(point, copy, False), literal(point, copy, True)
                term = formula.new()
                formula.clauses.append([-term, good, faulty])
                formula.clauses.append([-term, -good, -faulty])
                if point in self.dependent:
                    base = literal(point, 0, False)
                    for other in copies[1:]:
                        other_literal = literal(point, other, False)
                        formula.clauses.append([-term, -base, other_literal])
                        formula.clauses.append([-term, base, -other_literal])
                detect.append(term)
            formula.clauses.append(detect)
        return formula, source_literals

    def solve(self, fault):
        formula, source_literals = self.miter(fault)
        answer, assignment = solve(formula, SOLVER_SECONDS)
        if answer != "sat":
            return answer, None
        return answer, {net: int(variable in assignment) for net, variable in source_literals.items()}

    def run(self, faults, structural, batches, threads):
        words = self.words
        for fault in faults:
            if fault in structural:
                self.status[fault] = ("untestable", structural[fault])
        remaining = [fault for fault in faults if fault not in self.status]
        random_detected = []
        for batch in range(batches):
            good, known = self.simulate()
            for fault in remaining:
                if self.differences(fault, good, known, words.mask):
                    self.status[fault] = ("detected", "random patterns")
                    random_detected.append(fault)
            remaining = [fault for fault in remaining if fault not in self.status]

        with ThreadPoolExecutor(max_workers=threads) as pool:
            answers = list(pool.map(self.solve, remaining))
        found = []
        for fault, (answer, pattern) in zip(remaining, answers):
            if answer == "unsat":
                self.status[fault] = ("untestable", "no test in one capture (solver)")
            elif answer == "undecided":
                self.status[fault] = ("undecided", "solver time-out")
            else:
                found.append((fault, pattern))

        # every solver pattern is simulated again before its fault counts
        for start in range(0, len(found), words.patterns):
            chunk = found[start:start + words.patterns]
            good, known = self.simulate([pattern for _, pattern in chunk])
            for index, (fault, _) in enumerate(chunk):
                select = words.group << (index * words.copies)
                if self.differences(fault, good, known, select):
                    self.status[fault] = ("detected", "solver pattern")
                else:
                    self.status[fault] = ("missed", "solver pattern not detected in simulation")

        sample = self.rng.sample(random_detected, min(CROSS_CHECK, len(random_detected)))
        with ThreadPoolExecutor(max_workers=threads) as pool:
            cross = list(pool.map(self.solve, sample))
        self.disagree = [fault for fault, (answer, _) in zip(sample, cross) if answer != "sat"]
        self.cross_checked = len(sample)

    def count(self, state, faults=None):
        return sum(1 for fault in (self.status if faults is None else faults) if self.status[fault][0] == state)


def fault_name(fault):
    return f"{fault[0]}/{fault[1]} s-a-{fault[2]}"


def check_mask(netlist, arguments, decision_nets, lines, misses):
    registers = masked_registers(netlist, arguments.masked)
    if len(registers) != arguments.masked_count:
        misses.append(f"MISS {len(registers)} registers {arguments.masked}[*] in the netlist, not {arguments.masked_count}")
    for register in registers:
        if not netlist.is_scan_flop(register):
            misses.append(f"MISS masked register {register} is not a scan flop")
            continue
        answer, points = reaches_decision(netlist, register, decision_nets)
        if answer == "unsat":
            lines.append(f"mask: {register} reaches no counted register in capture "
                         f"({points} D inputs in its fan-out, solver)")
        elif answer == "sat":
            misses.append(f"MISS {register} reaches the log decision in capture while test_mode is 1 "
                          f"({points} D inputs of counted registers in its fan-out, solver)")
        else:
            misses.append(f"MISS {register}: the solver did not decide whether it reaches the log decision")


def masked_results(arguments, netlist, circuit, sources, observe, faults, structural, lines, misses):
    case = Case("capture", "capture with test_mode = 1", netlist, circuit, sources, {}, observe, arguments.patterns,
                arguments.seed)
    case.run(faults, structural, arguments.batches, arguments.threads)
    detected = case.count("detected")
    lines.append("")
    reasons = collections.Counter(status[1] for status in case.status.values() if status[0] != "detected")
    found = collections.Counter(status[1] for status in case.status.values() if status[0] == "detected")
    lines.append(f"case {case.title}: {detected} of {len(faults)} detected ("
                 + ", ".join(f"{count} by {how}" for how, count in sorted(found.items())) + ")")
    for reason, count in sorted(reasons.items(), key=lambda item: -item[1]):
        lines.append(f"  {count:5d} {reason}")
    if arguments.faults:
        with open(arguments.faults, "w", newline="") as handle:
            writer = csv.writer(handle)
            writer.writerow(["instance", "cell", "pin", "stuck_at", "net", "status", "reason"])
            for fault in faults:
                name, pin, stuck = fault
                writer.writerow([name, netlist.instances[name][0], pin, stuck, netlist.instances[name][1][pin],
                                 *case.status[fault]])
    lines.append("")
    for state in ("undecided", "missed"):
        for fault in [fault for fault in faults if case.status[fault][0] == state][:10]:
            misses.append(f"MISS {fault_name(fault)} {case.status[fault][1]}")
    lines.append(f"cross-check: {case.cross_checked} faults detected by random patterns, "
                 f"{case.cross_checked - len(case.disagree)} of them found by the solver too")
    for fault in case.disagree:
        misses.append(f"MISS {fault_name(fault)} is detected in simulation, but the solver finds no test")
    lines.extend(misses)
    summary = f"{detected} of {len(faults)} faults detected ({100 * detected / len(faults):.1f}%) with {arguments.masked} masked"
    lines.append(f"scan_reach {'FAIL' if misses else 'PASS'}: {summary}" + (f", {len(misses)} misses" if misses else ""))


# MAIN
def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("netlist")
    parser.add_argument("--liberty", required=True)
    parser.add_argument("--connections")
    parser.add_argument("--exclusions")
    parser.add_argument("--masked", help="registers on the chains that test_mode masks at the log decision")
    parser.add_argument("--masked-count", type=int, default=4)
    parser.add_argument("--write-unmasked", help="write the netlist with the test_mode mask cut, and stop")
    parser.add_argument("--faults", help="status of every fault, as CSV")
    parser.add_argument("--patterns", type=int, default=4096)
    parser.add_argument("--batches", type=int, default=2)
    parser.add_argument("--seed", type=int, default=12)
    parser.add_argument("--threads", type=int, default=4)
    arguments = parser.parse_args()
    if arguments.write_unmasked:
        netlist = Netlist(arguments.netlist, arguments.liberty)
        for line in write_unmasked(netlist, arguments.masked, arguments.netlist, arguments.write_unmasked):
            print(line)
        return 0
    if arguments.masked is None and not (arguments.connections and arguments.exclusions):
        parser.error("a netlist without --masked needs its connection and exclusion tables")
    report_path = os.environ["CHECK_REPORT"]
    lines, misses = [], []
    try:
        check(arguments, lines, misses)
    except (OSError, ValueError, KeyError) as error:
        misses.append(f"MISS the check stopped: {error}")
        lines.extend(misses)
        lines.append(f"scan_reach FAIL: the check stopped ({error})")
    with open(report_path, "w") as report:
        report.write("\n".join(lines) + "\n")
    return 0 if lines[-1].startswith("scan_reach PASS") else 1


def check(arguments, lines, misses):
    if shutil.which("z3") is None:
        raise OSError("no z3 solver on the PATH")
    netlist = Netlist(arguments.netlist, arguments.liberty)
    instances = netlist.instances
    lines.append(f"netlist {os.path.basename(arguments.netlist)}: {len(instances)} instances, "
                 f"capture with {', '.join(f'{port} = {value}' for port, value in CAPTURE.items())}")

    # chains and scan enable
    scan_flops = trace_chains(netlist, lines, misses)
    enable_nets = sorted({instances[flop][1].get("SCE") for flop in scan_flops})
    enable_values = {net: capture_value(netlist, net)[0] if net else None for net in enable_nets}
    stuck_enables = [net for net, value in enable_values.items() if value != 0]
    lines.append(f"scan enable: {len(enable_nets)} nets, {len(enable_nets) - len(stuck_enables)} of them 0 in capture")
    for net in stuck_enables[:5]:
        misses.append(f"MISS scan enable net {net} is not 0 in capture")

    # tables
    if arguments.masked is not None:
        if arguments.connections or arguments.exclusions:
            raise ValueError("a netlist with masked registers takes no connection or exclusion table")
        connection_rows, exclusion_rows = [], []
    else:
        connection_rows = read_table(arguments.connections, ("instance", "pin", "net"))
        exclusion_rows = read_table(arguments.exclusions, ("register", "reason"))
    for row in connection_rows:
        connections = instances.get(row["instance"], (None, {}))[1]
        if connections.get(row["pin"]) != row["net"]:
            misses.append(f"MISS {row['instance']}/{row['pin']} is on net {connections.get(row['pin'])}, "
                          f"not on {row['net']} as the connection table lists")
    spares = sorted({row["instance"] for row in connection_rows if row["instance"].startswith("spare_")})
    excluded = sorted(row["register"] for row in exclusion_rows)
    for register in excluded:
        if register not in instances or netlist.is_scan_flop(register):
            misses.append(f"MISS excluded register {register} is not a plain flop of the netlist")
    excluded = [register for register in excluded if register in instances and not netlist.is_scan_flop(register)]

    # hold of the registers off the chains
    held = {}
    for register in excluded:
        cell, connections = instances[register]
        pin, active = clear_pin(netlist, cell)
        value, method = capture_value(netlist, connections[pin]) if pin in connections else (None, "no clear pin")
        if value == active:
            held[register] = 0
            lines.append(f"hold: {register} is held in reset in capture ({pin} = {value}, {method})")
        else:
            misses.append(f"MISS {register} is not held in reset while test_mode is 1 ({pin} is "
                          f"{'unknown' if value is None else value} in capture, {method})")

    # fault sites and model
    targets = sorted(name for name in instances if REGISTERS.match(name))
    if not targets:
        raise ValueError("no register of the log writer or the drain in the netlist")
    for name in targets:
        if not netlist.is_scan_flop(name):
            misses.append(f"MISS counted register {name} is not a scan flop")
    cone_cells, _ = netlist.fanin(instances[name][1]["D"] for name in targets)
    if arguments.masked is not None:
        check_mask(netlist, arguments, {instances[name][1]["D"] for name in targets}, lines, misses)
    for spare in spares:
        if spare not in instances:
            misses.append(f"MISS spare {spare} of the connection table is not in the netlist")
    eco_cells = {spare for spare in spares if spare in instances} - cone_cells
    site_cells = sorted(cone_cells | eco_cells)
    groups = collections.Counter(register_group(name) for name in targets)
    lines.append(f"counted registers: {len(targets)} in {len(groups)} groups, fan-in cone {len(cone_cells)} cells, "
                 f"{len(eco_cells)} more spares of the connection table")

    observe = {}
    for name, (cell, connections) in sorted(instances.items()):
        if netlist.is_scan_flop(name) and "D" in connections:
            observe.setdefault(connections["D"], []).append(name)
        elif cell.startswith("sg13g2_IOPadOut") and "c2p" in connections:
            observe.setdefault(connections["c2p"], []).append(connections.get("pad"))

    def site_outputs(name):
        cell, connections = instances[name]
        return [net for pin, net in connections.items() if netlist.direction(cell, pin) == "output"]

    def reach(start_nets):
        seen, stack = set(), list(start_nets)
        ends = set()
        while stack:
            net = stack.pop()
            if net in seen:
                continue
            seen.add(net)
            for load, pin in netlist.loads.get(net, []):
                cell, connections = instances[load]
                if netlist.is_comb(cell):
                    stack.append(netlist.output_net(load))
                else:
                    ends.add((load, pin))
        return seen, ends

    reached, _ = reach(net for name in site_cells for net in site_outputs(name))
    observed = sorted(net for net in reached if net in observe)
    model_cells, source_nets = netlist.fanin(observed)
    for name in site_cells:
        if netlist.is_comb(instances[name][0]):
            more_cells, more_sources = netlist.fanin([netlist.output_net(name)])
            model_cells |= more_cells
            source_nets |= more_sources
    circuit = Circuit(netlist, model_cells)

    sources = {}
    for net in sorted(source_nets):
        driver = netlist.driver.get(net)
        cell, connections = instances[driver[0]] if driver else (None, {})
        if driver and netlist.is_scan_flop(driver[0]):
            sources[net] = ("random", "scan flop")
        elif cell == "sg13g2_IOPadIn":
            port = connections.get("pad")
            sources[net] = ("constant", CAPTURE[port]) if port in CAPTURE else ("random", "port")
        elif net in CONSTANTS:
            sources[net] = ("constant", CONSTANTS[net])
        elif driver and driver[0] in excluded:
            function = netlist.liberty[cell]["pins"][driver[1]]["function"]
            if function not in ("IQ", "IQN"):
                raise ValueError(f"output {driver[1]} of {driver[0]} is not the register's state")
            sources[net] = ("register", driver[0], int(function == "IQN"))
        else:
            misses.append(f"MISS net {net} in the model comes from {driver[0] if driver else 'no driver'}"
                          f"{' (' + cell + ')' if cell else ''}, which scan cannot set")
    if any(line.startswith("MISS net") for line in misses):
        raise ValueError("the model has sources that scan cannot set")
    kinds = collections.Counter(kind[1] if kind[0] == "random" else kind[0] for kind in sources.values())
    lines.append(f"model: {len(model_cells)} cells, {len(observed)} observed nets, sources "
                 + ", ".join(f"{count} {kind}" for kind, count in sorted(kinds.items())))

    # faults
    faults = []
    for name in site_cells:
        cell, connections = instances[name]
        for pin in sorted(connections):
            if netlist.direction(cell, pin) in ("input", "output"):
                faults.extend([(name, pin, 0), (name, pin, 1)])
    clear_pins = {(register, clear_pin(netlist, instances[register][0])[0]) for register in excluded}
    structural = {}
    for fault in faults:
        name, pin, _ = fault
        cell, connections = instances[name]
        direction = netlist.direction(cell, pin)
        if name in excluded and direction == "input":
            structural[fault] = ("D of a register off the chains is never captured" if pin == "D"
                                 else "clock or reset of a register off the chains")
            continue
        start = connections[pin] if direction == "output" else netlist.output_net(name)
        seen, ends = reach([start])
        if not any(net in observe for net in seen):
            structural[fault] = ("reset hold of the registers off the chains" if ends & clear_pins
                                 else "no scan flop or output reached")
    region = {name: "cone" if name in cone_cells else "eco" for name in site_cells}
    lines.append(f"faults: {len(faults)} stuck-at faults on every pin of {len(site_cells)} cells, not collapsed")

    if arguments.masked is not None:
        masked_results(arguments, netlist, circuit, sources, observe, faults, structural, lines, misses)
        return

    # cases
    cases = [Case("held", "(a) held in test mode", netlist, circuit, sources, held, observe, arguments.patterns,
                  arguments.seed),
             Case("free", "(b) free", netlist, circuit, sources, {}, observe, arguments.patterns, arguments.seed + 1)]
    for case in cases:
        case.run(faults, structural, arguments.batches, arguments.threads)
    held_case, free_case = cases

    # results
    lines.append("")
    lines.append(f"{'':40s} {'faults':>7s} {'held':>6s} {'free':>6s} {'lost':>5s}")
    rows = [("fan-in cone of the counted registers", "cone"), ("connection table spares outside the cone", "eco"),
            ("total", None)]
    lost = sorted(fault for fault in faults
                  if held_case.status[fault][0] == "detected" and free_case.status[fault][0] != "detected")
    gained = sorted(fault for fault in faults
                    if free_case.status[fault][0] == "detected" and held_case.status[fault][0] != "detected")
    for title, kind in rows:
        members = [fault for fault in faults if kind is None or region[fault[0]] == kind]
        lost_here = sum(1 for fault in lost if kind is None or region[fault[0]] == kind)
        lines.append(f"{title:40s} {len(members):7d} {held_case.count('detected', members):6d} "
                     f"{free_case.count('detected', members):6d} {lost_here:5d}")
    lines.append("")
    for case in cases:
        reasons = collections.Counter(status[1] for status in case.status.values() if status[0] != "detected")
        found = collections.Counter(status[1] for status in case.status.values() if status[0] == "detected")
        lines.append(f"case {case.title}: {case.count('detected')} detected ("
                     + ", ".join(f"{count} by {how}" for how, count in sorted(found.items())) + "), "
                     + (f"{len(case.free)} registers free, {case.words.copies} values per pattern" if case.free
                        else "no register free"))
        for reason, count in sorted(reasons.items(), key=lambda item: -item[1]):
            lines.append(f"  {count:5d} {reason}")

    observed_groups = {}
    for net, names in observe.items():
        observed_groups[net] = {register_group(name) if name in set(targets) else
                                ("other scan flops" if name in instances else f"port {name}") for name in names}
    lost_groups = collections.Counter()
    for fault in lost:
        reached_groups = set()
        for net in circuit.forward(circuit.fault_start(fault)):
            reached_groups |= observed_groups.get(net, set())
        lost_groups[" + ".join(sorted(reached_groups))] += 1
    lines.append("")
    lines.append(f"faults lost without the hold: {len(lost)}, by the registers they reach")
    for group, count in sorted(lost_groups.items(), key=lambda item: (-item[1], item[0])):
        lines.append(f"  {count:5d} {group}")

    if arguments.faults:
        with open(arguments.faults, "w", newline="") as handle:
            writer = csv.writer(handle)
            writer.writerow(["instance", "cell", "pin", "stuck_at", "net", "region", "held", "held_reason",
                             "free", "free_reason"])
            for fault in faults:
                name, pin, stuck = fault
                writer.writerow([name, instances[name][0], pin, stuck, instances[name][1][pin], region[name],
                                 *held_case.status[fault], *free_case.status[fault]])

    # verdict
    lines.append("")
    for case in cases:
        for state in ("undecided", "missed"):
            for fault in [fault for fault in faults if case.status[fault][0] == state][:10]:
                misses.append(f"MISS {case.name}: {fault_name(fault)} {case.status[fault][1]}")
        lines.append(f"cross-check {case.name}: {case.cross_checked} faults detected by random patterns, "
                     f"{case.cross_checked - len(case.disagree)} of them found by the solver too")
        for fault in case.disagree:
            misses.append(f"MISS {case.name}: {fault_name(fault)} is detected in simulation, but the solver finds no test")
    for fault in gained[:10]:
        misses.append(f"MISS {fault_name(fault)} is detected with the registers free, but not held")
    held_count, free_count = held_case.count("detected"), free_case.count("detected")
    if held_count < free_count:
        misses.append(f"MISS held {held_count} is below free {free_count}")
    lines.extend(misses)
    summary = (f"held {held_count} of {len(faults)} faults detected ({100 * held_count / len(faults):.1f}%), "
               f"free {free_count}, {len(lost)} kept by the hold")
    lines.append(f"scan_reach {'FAIL' if misses else 'PASS'}: {summary}"
                 + (f", {len(misses)} misses" if misses else ""))


if __name__ == "__main__":
    sys.exit(main())
