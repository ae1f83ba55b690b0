import os
import re

from pyosys import libyosys as ys


def run(design, command):
    ys.run_pass(command, design)


def text(identifier):
    value = identifier.str()
    return value[1:] if value.startswith("\\") else value


design = ys.Design()
for side in ("gold", "gate"):
    run(design, f"read_rtlil {os.environ[side.upper()]}")
    run(design, f"rename ahm_lane {side}")
gold = design.module(ys.IdString("\\gold"))
gate = design.module(ys.IdString("\\gate"))


def ports(module, direction):
    return {text(wire.name): wire for wire in module.wires_.values() if getattr(wire, direction)}


# Registers that synthesis left unnamed (u_gain/_93371_ in the netlist, a
# slice of a register in the RTL) are paired in the order of their numbers
# within each unit where both sides have as many. A pairing is only an
# assumption about the start state, which the proof of their next states
# then checks, so a wrong one fails and never passes. A register left
# unpaired is a free input on its side.
def unmatched_registers(module, other):
    names = {port[len("next:"):] for port in ports(module, "port_output") if port.startswith("next:")}
    others = {port[len("next:"):] for port in ports(other, "port_output") if port.startswith("next:")}
    return sorted(names - others)


def unit_of(register):
    register = register.replace("$flatten\\", "")
    return register[:register.find(".")] if "." in register else ""


def number_of(register):
    return int(re.findall(r"\d+", register)[-1])


pairs = []
gold_only = unmatched_registers(gold, gate)
gate_only = unmatched_registers(gate, gold)


def rename_gate(register, other):
    for kind in ("next:", "state:"):
        gate.rename(gate.wire(ys.IdString("\\" + kind + register)), ys.IdString("\\" + kind + other))
    pairs.append(f"register {register} paired with {other}")


# The gain unit's h_high[t] holds bits 12 to 51 of each half of h_sum[t]
# (ahm_gain_unit.sv), and synthesis keeps one of each such twin under
# either name, so h_high's flattened bit k (40 a half) is h_sum's bit
# 52 (k div 40) + 12 + (k mod 40). These pairs are taken by that rule first;
# the order below would misalign where the two sides keep different names
# for a twin (as at the restart rule's raised-P test: h_high bit 241 against
# h_sum bit 324).
twin = re.compile(r"^(.*)\.h_high\[(\d+)\]\[(\d+)\]_reg$")
gold_left = set(gold_only)
for register in list(gate_only):
    match = twin.match(register)
    if not match:
        continue
    k = int(match.group(3))
    other = f"{match.group(1)}.h_sum[{match.group(2)}][{52 * (k // 40) + 12 + k % 40}]_reg"
    if other in gold_left:
        rename_gate(register, other)
        gold_left.discard(other)
        gate_only.remove(register)
        gold_only.remove(other)
for unit in sorted({unit_of(register) for register in gold_only}):
    golds = sorted((r for r in gold_only if unit_of(r) == unit), key=number_of)
    gates = sorted((r for r in gate_only if unit_of(r) == unit), key=number_of)
    if len(golds) != len(gates):
        continue
    for register, other in zip(gates, golds):
        for kind in ("next:", "state:"):
            gate.rename(gate.wire(ys.IdString("\\" + kind + register)), ys.IdString("\\" + kind + other))
        pairs.append(f"register {register} paired with {other}")
gate.fixup_ports()


# Inputs that one side lacks are added to it unread. An output that one side
# lacks is not compared; the values that reach it are free inputs on both
# sides, so leaving it out never hides a difference elsewhere.
report = open(os.environ["REPORT"], "w")
for line in pairs:
    print(line, file=report)
for module, other in ((gold, gate), (gate, gold)):
    inputs = ports(module, "port_input")
    for port, wire in sorted(ports(other, "port_input").items()):
        if port not in inputs:
            module.addWire(ys.IdString("\\" + port), wire.width).port_input = True
            print(f"input only in {text(other.name)}: {port}", file=report)
    outputs = ports(other, "port_output")
    for port, wire in sorted(ports(module, "port_output").items()):
        if port not in outputs:
            wire.port_output = False
            module.rename(wire, ys.IdString(f"$unmatched${port}"))
            print(f"output only in {text(module.name)}: {port}", file=report)
    module.fixup_ports()

compared = sorted(ports(gold, "port_output"))
for kind in ("next:", "macro:"):
    print(f"compared {kind[:-1]} {sum(port.startswith(kind) for port in compared)}", file=report)
print(f"compared outputs {sum(':' not in port for port in compared)}", file=report)
report.close()

# one output for each compared port, high where the sides differ
run(design, "miter -equiv -flatten -make_outcmp gold gate miter")
run(design, "hierarchy -top miter")
miter = design.top_module()
for wire in list(miter.wires_.values()):
    port = text(wire.name)
    if not wire.port_output:
        continue
    wire.port_output = False
    if port.startswith("cmp_"):
        differ = miter.addWire(ys.IdString("\\differ_" + port[4:]), 1)
        differ.port_output = True
        miter.addNot(ys.IdString("$differ$" + port[4:]), ys.SigSpec(wire), ys.SigSpec(differ))
miter.fixup_ports()
run(design, "techmap")
run(design, "opt_clean")
run(design, "aigmap")
run(design, "check -assert")
run(design, f"write_aiger -map {os.environ['MAP']} {os.environ['AIGER']}")
