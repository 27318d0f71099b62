"""Compares two synthesised netlists register by register and writes the ECO's edits as Tcl lists.

Usage: eco_diff.py LIBERTY OLD.v NEW.v EDITS.tcl

Every register input is simulated in both netlists over the same random values
of register outputs, ports and macro outputs. An input whose values differ is
changed, and its cone in the new netlist, down to those boundaries, becomes
the edit. The equivalence check of the final netlist is the proof.
"""
import random
import re
import sys

PATTERN_BITS = 16384
MASK = (1 << PATTERN_BITS) - 1
SEQUENTIAL = re.compile(r"^(sg13g2_s?dfr|sg13g2_dl|sg13g2_s?lgcp|RM_IHPSG13)")
BUFFER = re.compile(r"^sg13g2_buf_")
INSTANCE = re.compile(r"^\s*(\w+)\s+(\\\S+|\w+)\s*\((.*?)\);", re.S | re.M)
CONNECTION = re.compile(r"\.(\w+)\(\s*(.*?)\s*\)\s*(?:,|$)", re.S)
PORT = re.compile(r"^\s*(input|output)\s+(?:\[(\d+):(\d+)\]\s+)?(\w+)\s*;", re.M)
ASSIGN = re.compile(r"^\s*assign\s+(\\\S+\s|[\w\[\]]+)\s*=\s*(\\\S+\s|[\w\[\]']+)\s*;", re.M)


# CELL FUNCTIONS
def read_functions(path):
    text = open(path).read()
    functions = {}
    for cell in re.finditer(r"\bcell\s*\(\s*\"?(\w+)\"?\s*\)\s*\{", text):
        start = cell.end()
        end = text.find("\n  cell (", start)
        body = text[start:end if end > 0 else len(text)]
        for pin in re.finditer(r"\bpin\s*\(\s*\"?(\w+)\"?\s*\)\s*\{(.*?)\n\s{4}\}", body, re.S):
            direction = re.search(r"direction\s*:\s*\"?(\w+)", pin.group(2))
            function = re.search(r"function\s*:\s*\"([^\"]*)\"", pin.group(2))
            if direction and direction.group(1) == "output" and function:
                expression = function.group(1)
                if "IQ" in expression or "int_" in expression:
                    continue
                python = expression.replace("!", "~").replace("*", "&").replace("+", "|")
                functions.setdefault(cell.group(1), {})[pin.group(1)] = python
    return functions


def net_name(text):
    text = text.strip()
    return text[1:].strip() if text.startswith("\\") else text.replace(" ", "")


def base(name):
    return name.split("$")[0]


# NETLIST
class Netlist:
    def __init__(self, path, functions):
        text = open(path).read()
        body = text[text.index(");") + 2:]
        self.functions = functions
        self.inputs = set()
        for direction, msb, lsb, name in PORT.findall(body):
            if direction == "input":
                bits = range(int(lsb), int(msb) + 1) if msb else [None]
                self.inputs.update(name if bit is None else f"{name}[{bit}]" for bit in bits)
        self.alias = {net_name(left): net_name(right) for left, right in ASSIGN.findall(body)}
        self.instances = {}
        self.driver = {}
        for master, name, pins in INSTANCE.findall(body):
            if master in ("module", "wire", "input", "output", "assign"):
                continue
            name = net_name(name)
            connections = {}
            for pin, value in CONNECTION.findall(pins + ","):
                if value.startswith("{"):
                    bits = value.strip("{} ").split(",")
                    for index, bit in enumerate(bits):
                        connections[f"{pin}[{len(bits) - 1 - index}]"] = self.resolve(net_name(bit))
                elif value:
                    connections[pin] = self.resolve(net_name(value))
            self.instances[name] = (master, connections)
            for pin, net in connections.items():
                if self.is_output(master, pin):
                    self.driver[net] = (name, pin)
        self.registers = {base(name): name for name, (master, _) in self.instances.items() if SEQUENTIAL.match(master)}
        self.values = {}

    def resolve(self, net):
        for _ in range(100):
            if net not in self.alias:
                break
            net = self.alias[net]
        return net

    def is_output(self, master, pin):
        bare = pin.split("[")[0]
        return bare in self.functions.get(master, {}) or bare in ("Q", "Q_N", "GCLK") or "DOUT" in bare

    def inputs_of(self, name):
        master, connections = self.instances[name]
        return sorted((pin, net) for pin, net in connections.items() if not self.is_output(master, pin))

    # The boundary that drives a net: a register or macro pin, a port, a constant, or None for logic.
    def boundary(self, net):
        if net in ("1'b0", "1'b1"):
            return ("constant", net[-1])
        if net not in self.driver:
            return ("port", net) if net in self.inputs else ("undriven", net)
        name, pin = self.driver[net]
        master = self.instances[name][0]
        if SEQUENTIAL.match(master):
            return ("register", base(name), pin)
        if not self.inputs_of(name):
            function = self.functions[master][pin]
            return ("constant", function.strip("()"))
        return None

    def value(self, net):
        stack = [net]
        while stack:
            current = stack[-1]
            if current in self.values:
                stack.pop()
                continue
            edge = self.boundary(current)
            if edge is not None:
                self.values[current] = boundary_value(edge)
                stack.pop()
                continue
            name, pin = self.driver[current]
            inputs = self.inputs_of(name)
            missing = [n for _, n in inputs if n not in self.values]
            if missing:
                stack.extend(missing)
                continue
            master = self.instances[name][0]
            scope = {p: self.values[n] for p, n in inputs}
            self.values[current] = eval(self.functions[master][pin], {}, scope) & MASK
            stack.pop()
        return self.values[net]


def boundary_value(edge):
    kind = edge[0]
    if kind == "constant":
        return MASK if edge[1] == "1" else 0
    key = "|".join(edge)
    inverted = kind == "register" and edge[2] == "Q_N"
    if inverted:
        key = key[:-2]
    value = random.Random(key).getrandbits(PATTERN_BITS)
    return value ^ MASK if inverted else value


# EDITS
def tcl_reference(edge, cone_nets):
    kind = edge[0]
    if kind == "register":
        return f"{{register {{{edge[1]}}} {edge[2]}}}"
    if kind == "port":
        return f"{{port {{{edge[1]}}}}}"
    if kind == "constant":
        return f"{{constant {edge[1]}}}"
    return f"{{net {cone_nets[edge[1]]}}}"


def main():
    functions = read_functions(sys.argv[1])
    old = Netlist(sys.argv[2], functions)
    new = Netlist(sys.argv[3], functions)

    added = sorted(set(new.registers) - set(old.registers))
    removed = sorted(set(old.registers) - set(new.registers))
    changed = []
    for key in sorted(new.registers):
        if key not in old.registers:
            continue
        old_pins = dict(old.inputs_of(old.registers[key]))
        for pin, net in new.inputs_of(new.registers[key]):
            if pin not in old_pins or old.value(old_pins[pin]) != new.value(net):
                changed.append((key, pin, net))

    # Cone of every changed pin in the new netlist; buffers are looked through.
    cone_nets = {}
    cells = []
    def reference(net):
        while True:
            edge = new.boundary(net)
            if edge is not None:
                return tcl_reference(edge, cone_nets)
            name, _ = new.driver[net]
            if BUFFER.match(new.instances[name][0]):
                net = new.inputs_of(name)[0][1]
                continue
            break
        if net not in cone_nets:
            cone_nets[net] = f"eco_net_{len(cone_nets)}"
            name, pin = new.driver[net]
            master, connections = new.instances[name]
            pins = [f"{pin} {{net {cone_nets[net]}}}"]
            for input_pin, input_net in new.inputs_of(name):
                pins.append(f"{input_pin} {reference(input_net)}")
            cells.append(f"    {{eco_cell_{len(cells)} {master} {{{' '.join(pins)}}}}}")
        return f"{{net {cone_nets[net]}}}"

    sys.setrecursionlimit(20000)
    edits = [f"    {{{{{key}}} {pin} {reference(net)}}}" for key, pin, net in changed]

    with open(sys.argv[4], "w") as output:
        output.write("# Written by flow/eco_diff.py from the two synthesised netlists.\n")
        output.write("set eco_added_registers {" + " ".join("{" + r + "}" for r in added) + "}\n")
        output.write("set eco_removed_registers {" + " ".join("{" + r + "}" for r in removed) + "}\n")
        output.write("set eco_cells {\n" + "\n".join(cells) + "\n}\n")
        output.write("set eco_pins {\n" + "\n".join(edits) + "\n}\n")
    print(f"eco diff: {len(changed)} register inputs changed on {len({c[0] for c in changed})} registers, "
          f"{len(cells)} cells in their cones, {len(added)} registers added, {len(removed)} removed")


if __name__ == "__main__":
    main()
