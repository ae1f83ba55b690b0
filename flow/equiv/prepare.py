import os
import re

from pyosys import libyosys as ys

LIBRARY = os.path.join(os.environ["FLOW_HOME"], "platforms/asap7/lib/NLDM")
FLAVOURS = ("RVT", "LVT", "SLVT")
GROUPS = ("AO_%_211120.lib.gz", "INVBUF_%_220122.lib.gz", "OA_%_211120.lib.gz", "SIMPLE_%_211120.lib.gz")
MACROS = ("fakeregfile_64x64.lib", "fakeregfile_128x64.lib")


def run(design, command):
    ys.run_pass(command, design)


def name(text):
    return ys.IdString("\\" + text)


def text(identifier):
    value = identifier.str()
    return value[1:] if value.startswith("\\") else value


def key(bit):
    if bit.wire is None:
        return ("constant", str(bit.data))
    return (bit.wire.name.str(), bit.offset)


def signal_of(bits):
    signal = ys.SigSpec()
    for bit in bits:
        signal.append(ys.SigSpec(bit, 1))
    return signal


class Names:
    """Internal names that never clash with the design's own."""

    def __init__(self):
        self.count = 0

    def __call__(self, stem):
        self.count += 1
        return ys.IdString(f"${stem}${self.count}")


def read_gold(design):
    """The RTL after the generic steps of synthesis (flow/equiv/gold.tcl),
    with every enable and synchronous reset of a register turned into logic
    ahead of a plain flop."""
    run(design, f"read_rtlil {os.environ['GOLD']}")
    run(design, "hierarchy -top ahm_lane")
    run(design, "delete t:$specify* t:$scopeinfo")
    run(design, "dffunmap")
    run(design, "opt_clean")
    module = design.top_module()
    for cell in module.cells_.values():
        if cell.is_builtin_ff() and cell.type.str() != "$_DFF_P_":
            raise SystemExit(f"prepare: register {text(cell.name)} is a {cell.type.str()}")


def read_gate(design, new_name):
    """The netlist with the kit's cells as their Liberty functions. Each scan
    flop becomes a plain flop named as its instance, taking SI when SE is
    high, with QN its inverse."""
    for flavour in FLAVOURS:
        for group in GROUPS:
            run(design, f"read_liberty {LIBRARY}/asap7sc7p5t_{group.replace('%', flavour + '_TT_nldm')}")
        run(design, f"read_liberty -lib {LIBRARY}/asap7sc7p5t_SEQ_{flavour}_TT_nldm_220123.lib")
    for macro in MACROS:
        run(design, f"read_liberty -lib {LIBRARY}/{macro}")
    run(design, f"read_verilog {os.environ['NETLIST']}")
    run(design, "hierarchy -top ahm_lane")
    run(design, "setattr -mod -unset keep_hierarchy")
    run(design, "flatten")
    run(design, "opt_clean")
    module = design.top_module()

    count = 0
    for cell in list(module.cells_.values()):
        kind = text(cell.type)
        if not re.match(r"^(SDF|DFF|DLL|DHL|ASYNC)", kind):
            continue
        if not re.match(r"^(SDFHx|DFFHQNx)", kind):
            raise SystemExit(f"prepare: no model for {kind} ({text(cell.name)})")
        register = text(cell.name).replace("/", ".")
        ports = {port: cell.getPort(name(port)) for port in ("CLK", "D", "SI", "SE", "QN") if cell.hasPort(name(port))}
        module.remove(cell)
        state = ys.SigSpec(module.addWire(new_name("state"), 1))
        data = ports["D"]
        if kind.startswith("SDF"):
            selected = ys.SigSpec(module.addWire(new_name("scan_data"), 1))
            module.addMux(new_name("scan_mux"), data, ports["SI"], ports["SE"], selected)
            data = selected
        module.addDffGate(name(register), ports["CLK"], data, state, True)
        if "QN" in ports:
            module.addNot(new_name("inverse"), state, ports["QN"])
        count += 1
    print(f"prepare: {count} flops modelled")


def functional_mode(module):
    """scan_en low, and scan_out, which the RTL ties low and the layout
    drives from the chains, neither an output nor compared."""
    scan_enable = key(ys.SigSpec(module.wire(name("scan_en"))).bits()[0])
    for cell in module.cells_.values():
        for port, signal in list(cell.connections_.items()):
            bits = signal.bits()
            if cell.input(port) and any(key(bit) == scan_enable for bit in bits):
                cell.setPort(port, signal_of([ys.SigBit(ys.State.S0) if key(bit) == scan_enable else bit for bit in bits]))
    scan_out = module.wire(name("scan_out"))
    scan_out.port_output = False
    module.rename(scan_out, ys.IdString("$scan_out"))
    module.fixup_ports()


def clock_gates_to_enables(module, new_name):
    """Each register behind a clock gate takes the ungated clock and holds
    its value unless the gate's enable, and those of the gates ahead of it,
    are high. A gate's latch samples the enable while the clock is low, so
    at a rising edge this is the register enable that the gate stands for.
    Any other pin on a gated clock (a macro's clock) takes that enable."""
    gates = [cell for cell in module.cells_.values() if text(cell.type).startswith("ICG")]
    output_of = {key(gate.getPort(name("GCLK")).bits()[0]): gate for gate in gates}
    solved = {}

    def root_and_enable(gate):
        if gate.name.str() in solved:
            return solved[gate.name.str()]
        clock = gate.getPort(name("CLK")).bits()[0]
        own = ys.SigSpec(module.addWire(new_name("gate_enable"), 1))
        module.addOr(new_name("gate_or"), gate.getPort(name("ENA")), gate.getPort(name("SE")), own)
        parent = output_of.get(key(clock))
        if parent is None:
            result = (clock, own)
        else:
            root, enable = root_and_enable(parent)
            both = ys.SigSpec(module.addWire(new_name("gate_enable"), 1))
            module.addAnd(new_name("gate_and"), own, enable, both)
            result = (root, both)
        solved[gate.name.str()] = result
        return result

    clock = key(ys.SigSpec(module.wire(name("clk"))).bits()[0])
    registers = 0
    others = 0
    for cell in list(module.cells_.values()):
        if text(cell.type).startswith("ICG"):
            continue
        if cell.type.str() == "$_DFF_P_":
            pin = cell.getPort(ys.IdString("\\C")).bits()[0]
            gate = output_of.get(key(pin))
            if gate is not None:
                root, enable = root_and_enable(gate)
                state = cell.getPort(ys.IdString("\\Q"))
                held = ys.SigSpec(module.addWire(new_name("held"), state.size()))
                module.addMux(new_name("hold"), state, cell.getPort(ys.IdString("\\D")), enable, held)
                cell.setPort(ys.IdString("\\D"), held)
                cell.setPort(ys.IdString("\\C"), ys.SigSpec(root, 1))
                pin = root
                registers += 1
            if key(pin) != clock:
                raise SystemExit(f"prepare: register {text(cell.name)} is not clocked by clk")
            continue
        for port, signal in list(cell.connections_.items()):
            bits = signal.bits()
            if not cell.input(port) or not any(key(bit) in output_of for bit in bits):
                continue
            replaced = []
            for bit in bits:
                gate = output_of.get(key(bit))
                replaced.append(bit if gate is None else root_and_enable(gate)[1].bits()[0])
            cell.setPort(port, signal_of(replaced))
            others += 1
    for gate in gates:
        module.remove(gate)
    print(f"prepare: {len(gates)} clock gates, {registers} registers and {others} other pins behind them")


def macros_to_ports(module, new_name):
    """Each macro is cut out: its inputs become outputs of the design and its
    outputs inputs, named after the pin on both sides. A clock pin is
    compared as the enable of the gates ahead of it, or as 1 on the ungated
    clock."""
    clock = key(ys.SigSpec(module.wire(name("clk"))).bits()[0])
    count = 0
    for cell in list(module.cells_.values()):
        if not text(cell.type).startswith("fakeregfile"):
            continue
        instance = text(cell.name).replace("/", ".")
        for port, signal in list(cell.connections_.items()):
            if text(port) in ("rclk", "wclk"):
                signal = signal_of([ys.SigBit(ys.State.S1) if key(bit) == clock else bit for bit in signal.bits()])
            wire = module.addWire(name(f"macro:{instance}.{text(port)}"), signal.size())
            if cell.input(port):
                wire.port_output = True
                module.connect(ys.SigSpec(wire), signal)
            else:
                wire.port_input = True
                module.connect(signal, ys.SigSpec(wire))
        module.remove(cell)
        count += 1
    module.fixup_ports()
    print(f"prepare: {count} macros cut out")


def registers_to_ports(module):
    """Each register is cut: its output becomes an input of the design and
    its next state an output, both named after the register. Equal next
    states and outputs from any equal state then prove the designs equal
    from any common start."""
    count = 0
    for cell in list(module.cells_.values()):
        if cell.type.str() != "$_DFF_P_":
            continue
        register = text(cell.name).replace("/", ".")
        state = module.addWire(name(f"state:{register}"), 1)
        state.port_input = True
        following = module.addWire(name(f"next:{register}"), 1)
        following.port_output = True
        module.connect(cell.getPort(ys.IdString("\\Q")), ys.SigSpec(state))
        module.connect(ys.SigSpec(following), cell.getPort(ys.IdString("\\D")))
        module.remove(cell)
        count += 1
    module.fixup_ports()
    print(f"prepare: {count} registers cut")


design = ys.Design()
new_name = Names()
if os.environ["SIDE"] == "gold":
    read_gold(design)
else:
    read_gate(design, new_name)
module = design.top_module()
functional_mode(module)
clock_gates_to_enables(module, new_name)
macros_to_ports(module, new_name)
registers_to_ports(module)

# Only ports keep their names, so that nothing else is matched by accident.
for wire in list(module.wires_.values()):
    if not wire.port_input and not wire.port_output and wire.name.isPublic():
        module.rename(wire, new_name("net"))
run(design, "opt_clean")
run(design, "check -assert")
run(design, f"write_rtlil {os.environ['OUT']}")
