import collections
import heapq
import itertools
import os
import re
import subprocess
import sys
import tempfile

SCAN_FLOP = re.compile(r"^sg13g2_sdf")
FUNCTION_TEXT = re.compile(r"^[A-Za-z0-9_!*+^() ]*$")


# LIBERTY
def read_liberty(path):
    cells = {}
    cell = pin = None
    depth = 0
    pin_depth = None
    in_state = False
    for line in open(path):
        text = line.strip()
        if depth == 1:
            match = re.match(r"cell\s*\(\s*\"?(\w+)\"?\s*\)", text)
            if match:
                cell = {"pins": {}, "kind": "comb", "clear": None}
                cells[match.group(1)] = cell
        if cell is not None and depth == 2:
            match = re.match(r"pin\s*\(\s*\"?(\w+)\"?\s*\)", text)
            if match:
                pin = {"direction": None, "function": None}
                cell["pins"][match.group(1)] = pin
                pin_depth = depth
            if re.match(r"(ff|latch|statetable)\s*\(", text):
                cell["kind"] = "seq"
                in_state = True
        if cell is not None and in_state and depth == 3:
            match = re.match(r"clear\s*:\s*\"([^\"]*)\"", text)
            if match:
                cell["clear"] = match.group(1)
        if pin is not None and depth == pin_depth + 1:
            match = re.match(r"direction\s*:\s*\"?(\w+)", text)
            if match:
                pin["direction"] = match.group(1)
            match = re.match(r"function\s*:\s*\"([^\"]*)\"", text)
            if match:
                pin["function"] = match.group(1)
        depth += text.count("{") - text.count("}")
        if pin is not None and depth <= pin_depth:
            pin = None
        if depth <= 2:
            in_state = False
        if depth < 1:
            cell = None
    return cells


# NETLIST
def read_netlist(path):
    text = open(path).read()
    body = text[text.index(");") + 2:]
    if re.search(r"^\s*assign\s", body, re.M):
        raise ValueError(f"{path} holds assign statements, which the model does not follow")
    instances = {}
    pattern = re.compile(r"^\s*(\w+)\s+(\\\S+|\w+)\s*\((.*?)\);", re.M | re.S)
    pin_pattern = re.compile(r"\.(\w+)\s*\(\s*(\\\S+\s|[^()\s]+)?\s*\)")
    for match in pattern.finditer(body):
        cell, name, pins = match.groups()
        if cell in ("wire", "input", "output", "inout", "module"):
            continue
        connections = {}
        for pin_match in pin_pattern.finditer(pins):
            if pin_match.group(2) is not None:
                connections[pin_match.group(1)] = pin_match.group(2).strip().lstrip("\\")
        instances[name.lstrip("\\")] = (cell, connections)
    return instances


class Netlist:
    def __init__(self, netlist_path, liberty_path):
        self.liberty = read_liberty(liberty_path)
        self.instances = read_netlist(netlist_path)
        self.functions = {}
        self.driver = {}
        self.loads = collections.defaultdict(list)
        for name, (cell, connections) in sorted(self.instances.items()):
            for pin, net in sorted(connections.items()):
                direction = self.direction(cell, pin)
                if direction == "output":
                    if net in self.driver:
                        raise ValueError(f"net {net} has two drivers, {self.driver[net][0]} and {name}")
                    self.driver[net] = (name, pin)
                elif direction == "input":
                    self.loads[net].append((name, pin))

    def direction(self, cell, pin):
        if cell in self.liberty and pin in self.liberty[cell]["pins"]:
            return self.liberty[cell]["pins"][pin]["direction"]
        if cell == "sg13g2_IOPadIn":
            return "output" if pin == "p2c" else "input"
        if cell.startswith("sg13g2_IOPadOut"):
            return "input" if pin == "c2p" else "output"
        if cell.startswith("RM_IHPSG13"):
            return "output" if "DOUT" in pin else "input"
        return None

    def is_comb(self, cell):
        return cell in self.liberty and self.liberty[cell]["kind"] == "comb" and any(
            info["function"] for info in self.liberty[cell]["pins"].values() if info["direction"] == "output")

    def is_scan_flop(self, name):
        return bool(SCAN_FLOP.match(self.instances[name][0]))

    def function(self, cell):
        if cell not in self.functions:
            pins = self.liberty[cell]["pins"]
            outputs = [(pin, info["function"]) for pin, info in pins.items()
                       if info["direction"] == "output" and info["function"]]
            if len(outputs) != 1 or not FUNCTION_TEXT.match(outputs[0][1]):
                raise ValueError(f"cell {cell} has no single output function the model can read")
            output, text = outputs[0]
            inputs = sorted(pin for pin, info in pins.items() if info["direction"] == "input")
            code = text.replace("!", "~").replace("*", "&").replace("+", "|")
            evaluate = eval(f"lambda {', '.join(inputs)}: ({code})", {})
            table = {values: evaluate(*values) & 1 for values in itertools.product((0, 1), repeat=len(inputs))}
            self.functions[cell] = (output, inputs, evaluate, table)
        return self.functions[cell]

    def output_net(self, name):
        cell, connections = self.instances[name]
        return connections.get(self.function(cell)[0])

    def fanin(self, start_nets):
        cells, sources, seen = set(), set(), set()
        stack = list(start_nets)
        while stack:
            net = stack.pop()
            if net in seen:
                continue
            seen.add(net)
            if net not in self.driver or not self.is_comb(self.instances[self.driver[net][0]][0]):
                sources.add(net)
                continue
            name = self.driver[net][0]
            cells.add(name)
            cell, connections = self.instances[name]
            stack.extend(connections[pin] for pin in self.function(cell)[1])
        return cells, sources


# CIRCUIT
# A levelized combinational model over a set of cells. The value of every source net is given
# by the caller: a word of bits, one per pattern and copy.
class Circuit:
    def __init__(self, netlist, cells):
        self.netlist = netlist
        self.net_of_cell = {name: netlist.output_net(name) for name in cells}
        self.cell_of_net = {net: name for name, net in self.net_of_cell.items()}
        self.level = {}
        sys.setrecursionlimit(max(sys.getrecursionlimit(), 100000))
        for net in sorted(self.cell_of_net):
            self.net_level(net)
        self.order = sorted(cells, key=lambda name: (self.level[self.net_of_cell[name]], name))
        self.fanout = collections.defaultdict(list)
        for name in self.order:
            cell, connections = netlist.instances[name]
            for pin in netlist.function(cell)[1]:
                self.fanout[connections[pin]].append(name)

    def net_level(self, net):
        if net not in self.level:
            if net not in self.cell_of_net:
                self.level[net] = 0
            else:
                self.level[net] = None
                cell, connections = self.netlist.instances[self.cell_of_net[net]]
                inputs = [self.net_level(connections[pin]) for pin in self.netlist.function(cell)[1]]
                if None in inputs:
                    raise ValueError(f"combinational loop through net {net}")
                self.level[net] = 1 + max(inputs, default=0)
        return self.level[net]

    def simulate(self, source_values, mask):
        values = dict(source_values)
        for name in self.order:
            cell, connections = self.netlist.instances[name]
            output, inputs, evaluate, table = self.netlist.function(cell)
            if inputs:
                values[connections[output]] = evaluate(*[values[connections[pin]] for pin in inputs]) & mask
            else:
                values[connections[output]] = mask if table[()] else 0
        return values

    def forward(self, net):
        seen, stack = set(), [net]
        while stack:
            current = stack.pop()
            if current in seen:
                continue
            seen.add(current)
            stack.extend(self.net_of_cell[load] for load in self.fanout.get(current, []))
        return seen

    def fault_start(self, fault):
        name, pin, stuck = fault
        cell, connections = self.netlist.instances[name]
        if self.netlist.direction(cell, pin) == "output":
            return connections[pin]
        return self.net_of_cell[name]

    # Nets whose faulty value differs from the good one, found event by event in level order.
    def fault_effect(self, fault, good, mask):
        name, pin, stuck = fault
        cell, connections = self.netlist.instances[name]
        forced = mask if stuck else 0
        changed = {}
        if self.netlist.direction(cell, pin) == "output":
            net = connections[pin]
            if good[net] == forced:
                return changed
            changed[net] = forced
            pending = set(self.fanout.get(net, []))
            override = None
        else:
            pending = {name}
            override = (name, pin)
        heap = [(self.level[self.net_of_cell[item]], item) for item in pending]
        heapq.heapify(heap)
        while heap:
            _, current = heapq.heappop(heap)
            current_cell, current_connections = self.netlist.instances[current]
            output, inputs, evaluate, _ = self.netlist.function(current_cell)
            arguments = []
            for input_pin in inputs:
                if override == (current, input_pin):
                    arguments.append(forced)
                else:
                    input_net = current_connections[input_pin]
                    arguments.append(changed.get(input_net, good[input_net]))
            value = evaluate(*arguments) & mask
            output_net = current_connections[output]
            if value != good[output_net]:
                changed[output_net] = value
                for load in self.fanout.get(output_net, []):
                    if load not in pending:
                        pending.add(load)
                        heapq.heappush(heap, (self.level[self.net_of_cell[load]], load))
        return changed


# SAT
class Formula:
    def __init__(self):
        self.count = 1
        self.clauses = [[1]]
        self.true = 1

    def new(self):
        self.count += 1
        return self.count

    def constant(self, value):
        return self.true if value else -self.true

    def gate(self, table, input_literals, output_literal):
        for values, result in table.items():
            clause = [-literal if value else literal for literal, value in zip(input_literals, values)]
            clause.append(output_literal if result else -output_literal)
            self.clauses.append(clause)


def solve(formula, timeout):
    with tempfile.TemporaryDirectory() as folder:
        path = os.path.join(folder, "miter.cnf")
        with open(path, "w") as handle:
            handle.write(f"p cnf {formula.count} {len(formula.clauses)}\n")
            for clause in formula.clauses:
                handle.write(" ".join(map(str, clause)) + " 0\n")
        result = subprocess.run(["z3", "-dimacs", f"-T:{timeout}", path], capture_output=True, text=True)
    lines = result.stdout.splitlines()
    if lines and lines[0].startswith("s UNSATISFIABLE"):
        return "unsat", None
    if lines and lines[0].startswith("s SATISFIABLE"):
        assignment = set()
        for line in lines[1:]:
            if line.startswith("v"):
                assignment.update(int(item) for item in line[1:].split())
        return "sat", assignment
    return "undecided", None
