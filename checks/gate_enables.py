# Turns every kit clock gate of a flattened design into a load enable on the flip-flops that it clocks, for a proof whose engine ignores clock nets.
# Usage: GATE_SCRIPT=read.ys GATE_OUTPUT=design.il yosys -y checks/gate_enables.py, where read.ys reads, elaborates and flattens the design.
import os
import sys

from pyosys import libyosys as ys

GATE = "\\sg13g2_slgcp_1"
FLOPS = {"$dff", "$dffe", "$adff", "$adffe", "$aldff", "$aldffe", "$sdff", "$sdffe", "$sdffce", "$dffsr", "$dffsre"}

script, output = os.environ["GATE_SCRIPT"], os.environ["GATE_OUTPUT"]
design = ys.Design()
ys.run_pass(f"script {script}", design)
module = design.top_module()
if module is None:
    sys.exit("gate enables: no top module")


# The read script ends with opt_clean, which leaves one wire for each net, so a net is known by its name.
def port(cell, name):
    return cell.getPort(ys.IdString(name))


def net(cell, name):
    return ys.log_signal(port(cell, name))


gates = [cell for cell in module.cells_.values() if cell.type.str() == GATE]
print(f"gate enables: {len(gates)} gates")

removed = set()

# A gate is taken once no other gate hangs from its output, so nested gates fold into the one above.
while gates:
    clocks = {net(gate, "\\CLK") for gate in gates}
    ready = [gate for gate in gates if net(gate, "\\GCLK") not in clocks]
    if not ready:
        sys.exit("gate enables: gates form a loop")
    gate = ready[0]
    gated, source = net(gate, "\\GCLK"), port(gate, "\\CLK")
    enable = module.Or(ys.IdString(f"$gate_enable_{gate.name.str()}"), port(gate, "\\GATE"), port(gate, "\\SCE"))
    loads = 0
    for cell in list(module.cells_.values()):
        clock_port = ys.IdString("\\CLK")
        if cell.type.str() in FLOPS and net(cell, "\\CLK") == gated:
            data, state = cell.getPort(ys.IdString("\\D")), cell.getPort(ys.IdString("\\Q"))
            cell.setPort(ys.IdString("\\D"), module.Mux(ys.IdString(f"$gate_hold_{cell.name.str()}"), state, data, enable))
            cell.setPort(clock_port, source)
            loads += 1
    print(f"gate enables: {gate.name.str()} takes {loads} flip-flop cells")
    removed.add(gated)
    module.remove(gate)
    gates = [cell for cell in module.cells_.values() if cell.type.str() == GATE]

# Any cell still clocked from a removed gate is of a kind that the loop does not know.
for cell in module.cells_.values():
    if cell.hasPort(ys.IdString("\\CLK")) and net(cell, "\\CLK") in removed:
        sys.exit(f"gate enables: {cell.name.str()} ({cell.type.str()}) is clocked from a gate and was not converted")

ys.run_pass(f"write_rtlil {output}", design)
