import argparse
import json
import re
import sys
from pathlib import Path

# Clock pin power of one flip-flop that holds its value, at 115 MHz, from release 3.0's sign-off
FLOP_CLOCK_UW = 4.3
ESTIMATE_PERIOD_NS = 8.695


class CheckError(Exception):
    pass


# LIBERTY
# Only what the netlist walk needs: pin directions, flip-flop clock pins, latch enables, clock gates and
# single-input buffers and inverters.
def read_liberty(path):
    cells = {}
    cell = None
    pin = None
    group_depth = {}
    depth = 0
    for line in Path(path).read_text().splitlines():
        text = line.split("/*")[0].strip()
        opened = re.match(r'(\w+)\s*\(\s*"?([^")]*)"?\s*\)\s*\{', text)
        if opened:
            kind, name = opened.groups()
            depth += 1
            if kind == "cell" and depth == 2:
                cell = cells.setdefault(name, {"pins": {}, "clocks": set(), "latch_enables": set(), "gate": False})
            elif kind == "pin" and cell is not None and depth == 3:
                pin = cell["pins"].setdefault(name, {"direction": None, "function": None})
                group_depth["pin"] = depth
            elif kind in ("ff", "latch") and cell is not None:
                group_depth["state"] = (kind, depth)
            continue
        attribute = re.match(r'(\w+)\s*:\s*"?([^";]*)"?\s*;', text)
        if attribute and cell is not None:
            key, value = attribute.groups()
            if key == "direction" and pin is not None:
                pin["direction"] = value.strip()
            elif key == "function" and pin is not None:
                pin["function"] = value.strip()
            elif key == "clock_gating_integrated_cell":
                cell["gate"] = True
            elif key == "clocked_on" and "state" in group_depth:
                cell["clocks"].update(re.findall(r"\w+", value))
            elif key == "enable" and "state" in group_depth and group_depth["state"][0] == "latch":
                cell["latch_enables"].update(re.findall(r"\w+", value))
        depth += text.count("{") - (1 if opened else 0)
        depth -= text.count("}")
        if "pin" in group_depth and depth < group_depth["pin"]:
            pin = None
            del group_depth["pin"]
        if "state" in group_depth and depth < group_depth["state"][1]:
            del group_depth["state"]
        if depth <= 1:
            cell = None
    if not cells:
        raise CheckError(f"{path}: no cells read")
    return cells


def is_repeater(cell):
    inputs = [name for name, pin in cell["pins"].items() if pin["direction"] == "input"]
    outputs = [pin for pin in cell["pins"].values() if pin["direction"] == "output"]
    if len(inputs) != 1 or len(outputs) != 1 or cell["clocks"] or cell["gate"]:
        return False
    function = (outputs[0]["function"] or "").replace(" ", "")
    return function in (inputs[0], f"!{inputs[0]}", f"{inputs[0]}'", f"!({inputs[0]})", f"({inputs[0]})'")


# NETLIST
# A flat structural netlist: declarations, plain assigns and cell instances. Anything else is an error,
# so that a format change cannot quietly drop cells.
TOKEN = re.compile(r"\s*(?:(/\*.*?\*/)|(//[^\n]*)|(\\\S+)|([A-Za-z_][\w$]*)|(\d+'[sS]?[bBhHdD][0-9a-fA-FxXzZ_?]+|\d+)|([()\[\]{},;.:#=]))", re.S)


def tokens(text):
    position = 0
    line = 1
    while position < len(text):
        match = TOKEN.match(text, position)
        if not match:
            rest = text[position:].strip()
            if not rest:
                return
            line += text.count("\n", position, len(text) - len(text[position:].lstrip()))
            raise CheckError(f"netlist line {line}: cannot read '{rest[:40]}'")
        start = match.start(match.lastindex)
        line += text.count("\n", position, start)
        position = match.end()
        value = match.group(match.lastindex)
        if match.lastindex in (1, 2):
            line += value.count("\n")
            continue
        yield (value[1:] if match.lastindex == 3 else value), line


def net_bits(items):
    """Bit names of one connection: a net, a bit of a bus, a constant or a concatenation."""
    bits = []
    index = 0
    while index < len(items):
        value = items[index]
        if value in ("{", "}", ","):
            index += 1
            continue
        if re.match(r"\d", value):
            bits.append(None)
            index += 1
            continue
        if index + 3 < len(items) and items[index + 1] == "[" and items[index + 3] == "]":
            bits.append(f"{value}[{items[index + 2]}]")
            index += 4
            continue
        if index + 1 < len(items) and items[index + 1] == "[":
            raise CheckError(f"part select '{' '.join(items[index:index + 6])}' in a connection")
        bits.append(value)
        index += 1
    return bits


def read_netlist(path):
    text = Path(path).read_text()
    statement = []
    statements = []
    for value, line in tokens(text):
        if value == "endmodule":
            if statement:
                raise CheckError(f"{path} line {line}: endmodule inside a statement")
            statements.append((line, ["endmodule"]))
            continue
        statement.append(value)
        if value == ";":
            statements.append((line, statement))
            statement = []
    if statement:
        raise CheckError(f"{path}: the netlist ends inside a statement")

    modules = 0
    instances = {}
    aliases = []
    ports = set()
    for line, words in statements:
        head = words[0]
        if head == "module":
            modules += 1
            if modules > 1:
                raise CheckError(f"{path} line {line}: a second module; the netlist must be flat")
        elif head in ("input", "output", "inout"):
            ports.update(word for word in words[1:] if re.match(r"[A-Za-z_\\]", word) and word not in ("wire", "reg"))
        elif head in ("wire", "endmodule"):
            pass
        elif head == "assign":
            if len(words) < 5 or "=" not in words:
                raise CheckError(f"{path} line {line}: unparsed assign '{' '.join(words)}'")
            split = words.index("=")
            left = net_bits(words[1:split])
            right = net_bits(words[split + 1:-1])
            if len(left) != len(right):
                raise CheckError(f"{path} line {line}: assign of unequal widths")
            aliases.extend(zip(left, right))
        elif len(words) >= 5 and words[2] == "(" and words[-2] == ")":
            master, name = words[0], words[1]
            pins = {}
            body = words[3:-2]
            index = 0
            while index < len(body):
                if body[index] == ",":
                    index += 1
                    continue
                if body[index] != "." or index + 2 >= len(body) or body[index + 2] != "(":
                    raise CheckError(f"{path} line {line}: unparsed connection in {name}: '{' '.join(body[index:index + 4])}'")
                pin = body[index + 1]
                level = 0
                end = index + 2
                while True:
                    level += {"(": 1, ")": -1}.get(body[end], 0)
                    if level == 0:
                        break
                    end += 1
                    if end >= len(body):
                        raise CheckError(f"{path} line {line}: unbalanced connection in {name}")
                pins[pin] = net_bits(body[index + 3:end])
                index = end + 1
            if name in instances:
                raise CheckError(f"{path} line {line}: instance {name} twice")
            instances[name] = (master, pins)
        else:
            raise CheckError(f"{path} line {line}: unparsed statement '{' '.join(words)[:80]}'")
    if modules != 1:
        raise CheckError(f"{path}: no module")
    if not instances:
        raise CheckError(f"{path}: no instances")

    # assigns join nets
    root = {}

    def find(net):
        while root.get(net, net) != net:
            net = root[net]
        return net

    for left, right in aliases:
        if left is not None and right is not None:
            root[find(left)] = find(right)
    return instances, ports, find


# CLOCK GATES IN THE NETLIST
def gate_cell(rtl_path):
    """The kit cell that the gate module instantiates, and its instance name there."""
    text = re.sub(r"//[^\n]*", "", Path(rtl_path).read_text())
    module = re.search(r"\bmodule\s+(\w+)", text)
    found = re.findall(r"^\s*(\w+)\s+(\w+)\s*\(\s*\.", text, re.M)
    if not module or len(found) != 1:
        raise CheckError(f"{rtl_path}: expected one module with one cell instance")
    return module.group(1), found[0][0], found[0][1]


def walk_gates(netlist_path, liberty, rtl_path):
    module, cell_master, cell_name = gate_cell(rtl_path)
    instances, ports, find = read_netlist(netlist_path)
    if cell_master not in liberty:
        raise CheckError(f"{cell_master} is not in the Liberty file")
    gate_lib = liberty[cell_master]
    gate_clock_pins = [name for name, pin in gate_lib["pins"].items() if pin["direction"] == "input" and name == "CLK"]
    gate_outputs = [name for name, pin in gate_lib["pins"].items() if pin["direction"] == "output"]
    if len(gate_clock_pins) != 1 or len(gate_outputs) != 1:
        raise CheckError(f"{cell_master}: cannot tell its clock input and its output")
    clock_pin, output_pin = gate_clock_pins[0], gate_outputs[0]

    # drivers and loads of every net
    drivers = {}
    loads = {}
    for name, (master, pins) in instances.items():
        cell = liberty.get(master)
        for pin, bits in pins.items():
            direction = cell["pins"][pin]["direction"] if cell and pin in cell["pins"] else "input"
            for bit in bits:
                if bit is None:
                    continue
                net = find(bit)
                if direction == "output":
                    drivers[net] = (name, pin)
                else:
                    loads.setdefault(net, []).append((name, pin))

    def single_net(name, pin):
        bits = instances[name][1].get(pin)
        if not bits or len(bits) != 1 or bits[0] is None:
            raise CheckError(f"{name}: pin {pin} is not connected to one net")
        return find(bits[0])

    port_nets = {find(port): port for port in ports}

    def clock_source(net):
        for _ in range(64):
            if net in port_nets:
                return port_nets[net]
            if net not in drivers:
                return f"undriven {net}"
            name, _pin = drivers[net]
            master = instances[name][0]
            cell = liberty.get(master)
            if cell and is_repeater(cell):
                input_pin = next(pin for pin, info in cell["pins"].items() if info["direction"] == "input")
                net = single_net(name, input_pin)
            elif master == cell_master:
                net = single_net(name, clock_pin)
            else:
                return f"{master} {name}"
        return "loop"

    def clocked_loads(net):
        counts = {"flip_flops": 0, "latches": 0, "gates": 0, "other": 0}
        seen = set()
        pending = [net]
        while pending:
            net = pending.pop()
            if net in seen:
                continue
            seen.add(net)
            for name, pin in loads.get(net, []):
                master = instances[name][0]
                cell = liberty.get(master)
                if cell is None:
                    counts["other"] += 1
                elif pin in cell["clocks"]:
                    counts["flip_flops"] += 1
                elif pin in cell["latch_enables"]:
                    counts["latches"] += 1
                elif cell["gate"]:
                    counts["gates"] += 1
                elif is_repeater(cell):
                    output = next(out for out, info in cell["pins"].items() if info["direction"] == "output")
                    pending.append(single_net(name, output))
                else:
                    counts["other"] += 1
        return counts

    suffix = "." + cell_name
    gates = {}
    for name, (master, pins) in instances.items():
        if master != cell_master:
            continue
        if not name.endswith(suffix):
            raise CheckError(f"{name}: a {cell_master} outside {module}")
        if output_pin not in pins:
            raise CheckError(f"{name}: pin {output_pin} is not connected")
        gate = name[:-len(suffix)]
        output_net = single_net(name, output_pin)
        counts = clocked_loads(output_net)
        if counts["flip_flops"] == 0:
            raise CheckError(f"{gate}: its {output_pin} net {output_net} clocks no flip-flop")
        gates[gate] = dict(counts, clock=clock_source(single_net(name, clock_pin)), net=output_net)
    if not gates:
        raise CheckError(f"{netlist_path}: no {cell_master} instance of {module}")
    return module, gates


# SIMULATION COUNTS
def read_counts(log_path, scope):
    counts = {}
    verdicts = []
    for line in Path(log_path).read_text(errors="replace").splitlines():
        if re.match(r"BENCH (PASS|FAIL)", line):
            verdicts.append(line.strip())
        if not line.startswith("GATE_DUTY"):
            continue
        fields = line.split()
        if len(fields) != 6 or not all(field.isdigit() for field in fields[2:]):
            raise CheckError(f"{log_path}: unparsed line '{line}'")
        path = fields[1]
        if not path.startswith(scope + ".") or not path.endswith(".duty"):
            raise CheckError(f"{log_path}: counter outside {scope}: {path}")
        gate = path[len(scope) + 1:-len(".duty")]
        counts[gate] = dict(zip(("clock_edges", "open_edges", "unknown_edges", "gated_edges"), map(int, fields[2:])))
    if not verdicts or verdicts[-1] != "BENCH PASS":
        raise CheckError(f"{log_path}: the workload run did not end in BENCH PASS")
    if not counts:
        raise CheckError(f"{log_path}: no gate counters")
    return counts


# REPORT
def clock_periods(design_path):
    design = json.loads(Path(design_path).read_text())
    return {clock["port"]: float(clock["period_ns"]) for clock in design["clocks"]}


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--log", required=True)
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--liberty", required=True)
    parser.add_argument("--gate-rtl", required=True)
    parser.add_argument("--design", required=True)
    parser.add_argument("--scope", required=True)
    parser.add_argument("--tsv", required=True)
    parser.add_argument("--table", required=True)
    arguments = parser.parse_args()

    for path in (arguments.log, arguments.netlist, arguments.liberty, arguments.gate_rtl, arguments.design):
        if not Path(path).is_file():
            raise CheckError(f"no file {path}")
    liberty = read_liberty(arguments.liberty)
    module, gates = walk_gates(arguments.netlist, liberty, arguments.gate_rtl)
    counts = read_counts(arguments.log, arguments.scope)
    periods = clock_periods(arguments.design)

    missing = sorted(set(gates) - set(counts))
    extra = sorted(set(counts) - set(gates))
    if missing:
        raise CheckError(f"gates in the netlist with no counts in the run: {', '.join(missing)}")
    if extra:
        raise CheckError(f"gates in the run that the netlist lacks: {', '.join(extra)}")

    rows = []
    for gate in sorted(gates):
        found = gates[gate]
        count = counts[gate]
        # A gate below another gate sees no edge while the upper one is closed all run (the BIST collars in
        # functional use). Its flip-flops were behind that gate before, so it saves nothing against them.
        stopped = count["clock_edges"] == 0
        if count["unknown_edges"]:
            raise CheckError(f"{gate}: enable unknown at {count['unknown_edges']} edges")
        if found["clock"] not in periods:
            raise CheckError(f"{gate}: clocked from {found['clock']}, which is no clock port of the design")
        duty = 0.0 if stopped else count["open_edges"] / count["clock_edges"]
        flop_uw = 0.0 if stopped else FLOP_CLOCK_UW * ESTIMATE_PERIOD_NS / periods[found["clock"]]
        rows.append({
            "gate": gate, "clock": found["clock"], "clock_edges": count["clock_edges"],
            "open_edges": count["open_edges"], "duty": duty, "gated_edges": count["gated_edges"],
            "flip_flops": found["flip_flops"], "other_clock_loads": found["latches"] + found["gates"] + found["other"],
            "saving_uw": found["flip_flops"] * flop_uw * (1.0 - duty)})

    columns = ["gate", "clock", "clock_edges", "open_edges", "duty", "gated_edges", "flip_flops", "other_clock_loads", "saving_uw"]
    Path(arguments.tsv).parent.mkdir(parents=True, exist_ok=True)
    with open(arguments.tsv, "w") as tsv:
        tsv.write("\t".join(columns) + "\n")
        for row in rows:
            tsv.write("\t".join(f"{row[key]:.4f}" if key == "duty" else f"{row[key]:.1f}" if key == "saving_uw" else str(row[key])
                                for key in columns) + "\n")

    width = max(len("gate"), *(len(row["gate"]) for row in rows))
    lines = [f"{'gate':<{width}}  {'clock':<8} {'edges':>8} {'open':>8} {'duty':>6} {'flops':>6} {'saving uW':>10}"]
    for row in rows:
        lines.append(f"{row['gate']:<{width}}  {row['clock']:<8} {row['clock_edges']:>8} {row['open_edges']:>8} "
                     f"{row['duty']:>6.3f} {row['flip_flops']:>6} {row['saving_uw']:>10.1f}")
    total_flops = sum(row["flip_flops"] for row in rows)
    total_saving = sum(row["saving_uw"] for row in rows)
    lines.append(f"{'total, ' + str(len(rows)) + ' gates':<{width}}  {'':<8} {'':>8} {'':>8} {'':>6} {total_flops:>6} {total_saving:>10.1f}")
    lines.append("")
    lines.append(f"Duty: clock edges with enable or test_enable high, over the workload run. Flip-flops: clock pins on each")
    lines.append(f"gate's output net, through buffers, in {arguments.netlist}. The saving is an estimate at 115 MHz:")
    lines.append(f"flip-flops x {FLOP_CLOCK_UW} uW x (1 - duty), scaled by clock frequency for gates off the core clock.")
    Path(arguments.table).write_text("\n".join(lines) + "\n")
    print("\n".join(lines))

    mismatched = [row["gate"] for row in rows if abs(row["gated_edges"] - row["open_edges"]) > 1]
    if mismatched:
        raise CheckError(f"gated clock edges differ from open edges at {', '.join(mismatched)}")


if __name__ == "__main__":
    try:
        main()
    except CheckError as error:
        print(f"gate-duty: FAIL, {error}", file=sys.stderr)
        sys.exit(1)
