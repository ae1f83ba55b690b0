import glob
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


def read_libraries(design, functional):
    for flavour in FLAVOURS:
        if functional:
            for group in GROUPS:
                run(design, f"read_liberty {LIBRARY}/asap7sc7p5t_{group.replace('%', flavour + '_TT_nldm')}")
        run(design, f"read_liberty -lib {LIBRARY}/asap7sc7p5t_SEQ_{flavour}_TT_nldm_220123.lib")
    for macro in MACROS:
        run(design, f"read_liberty -lib {LIBRARY}/{macro}")


def read_gold(design):
    rtl = os.environ["RTL"]
    files = [f"{rtl}/common/ahm_pkg.sv"]
    files += sorted(f for f in glob.glob(f"{rtl}/common/*.sv") if not f.endswith("/ahm_pkg.sv"))
    files += sorted(glob.glob(f"{rtl}/lane/*.sv"))
    read_libraries(design, functional=False)
    run(design, "read_slang -D SYNTHESIS --compat=vcs --keep-hierarchy --ignore-assertions --top ahm_lane " + " ".join(files))
    run(design, "hierarchy -top ahm_lane")

    # The coarse steps of synthesis run module by module, as in synthesis,
    # so that memories are widened and registers merged and named alike.
    run(design, "synth -top ahm_lane -noabc -hieropt -run begin:fine")
    run(design, "opt -fast -full")
    run(design, "memory_map")
    run(design, "opt -full")
    run(design, "flatten")
    run(design, "splitnets")

    # Single-bit registers, so that each one is matched and cut on its own.
    # Bits of the same input and enable are merged and constant ones
    # dropped while they still carry their enables, as synthesis does once
    # it has split them.
    run(design, "simplemap t:$*dff*")
    run(design, "opt_merge")
    run(design, "opt_dff")
    run(design, "opt_clean")
    run(design, "dffunmap")
    run(design, "opt_clean")


def read_gate(design, new_name):
    read_libraries(design, functional=True)
    run(design, f"read_verilog {os.environ['NETLIST']}")
    run(design, "hierarchy -top ahm_lane")
    run(design, "setattr -mod -unset keep_hierarchy")
    run(design, "flatten")
    run(design, "opt_clean")
    module = design.top_module()

    # The kit's flops are black boxes here. Each becomes a register named as
    # in the RTL (u_gain/x[3]_reg holds u_gain.x[3]), taking SI when SE is
    # high, with QN its inverse.
    count = 0
    registers = set()
    for cell in list(module.cells_.values()):
        kind = text(cell.type)
        if not re.match(r"^(SDF|DFF)", kind):
            continue
        if not re.match(r"^(SDFHx|DFFHQNx)", kind):
            raise SystemExit(f"prepare: no model for {kind} ({text(cell.name)})")
        register = re.sub(r"_reg$", "", text(cell.name).replace("/", "."))
        ports = {port: cell.getPort(name(port)) for port in ("CLK", "D", "SI", "SE", "QN") if cell.hasPort(name(port))}
        module.remove(cell)
        for clash in (module.wire(name(register)), module.cell(name(register))):
            if clash is not None:
                module.rename(clash, new_name("renamed"))
        state = ys.SigSpec(module.addWire(name(register), 1))
        registers.add(register)
        data = ports["D"]
        if kind.startswith("SDF"):
            selected = ys.SigSpec(module.addWire(new_name("scan_data"), 1))
            module.addMux(new_name("scan_mux"), data, ports["SI"], ports["SE"], selected)
            data = selected
        module.addDffGate(new_name("register"), ports["CLK"], data, state, True)
        if "QN" in ports:
            module.addNot(new_name("inverse"), state, ports["QN"])
        count += 1
    print(f"prepare: {count} flops modelled")

    # Only ports and registers keep their names, so that no net of the
    # netlist is matched with the RTL by accident.
    hidden = 0
    for wire in list(module.wires_.values()):
        if not wire.port_input and not wire.port_output and text(wire.name) not in registers:
            module.rename(wire, new_name("net"))
            hidden += 1
    print(f"prepare: {hidden} nets of the netlist renamed")
    run(design, "opt_clean")


def functional_mode(module):
    """scan_en low, and scan_out, which the RTL ties low and the layout
    drives from the chains, neither an output nor matched."""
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
    are high. A gate's output feeding anything else (a macro's clock pin)
    is replaced by that enable. The latch in the gate samples the enable
    while the clock is low, so at a rising edge this is the same as an
    enable that registers of the same clock drive."""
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

    registers = 0
    others = 0
    for cell in list(module.cells_.values()):
        if text(cell.type).startswith("ICG"):
            continue
        if cell.is_builtin_ff() and cell.type.str() != "$_DFF_P_":
            raise SystemExit(f"prepare: register {text(cell.name)} is a {cell.type.str()}")
        if cell.type.str() == "$_DFF_P_":
            clock = cell.getPort(ys.IdString("\\C")).bits()[0]
            gate = output_of.get(key(clock))
            if gate is None:
                continue
            root, enable = root_and_enable(gate)
            state = cell.getPort(ys.IdString("\\Q"))
            held = ys.SigSpec(module.addWire(new_name("held"), state.size()))
            module.addMux(new_name("hold"), state, cell.getPort(ys.IdString("\\D")), enable, held)
            cell.setPort(ys.IdString("\\D"), held)
            cell.setPort(ys.IdString("\\C"), ys.SigSpec(root, 1))
            registers += 1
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
    outputs inputs, named after the pin on both sides, so that EQY compares
    what goes into a macro and takes what comes out as the same on both
    sides."""
    count = 0
    for cell in list(module.cells_.values()):
        if not text(cell.type).startswith("fakeregfile"):
            continue
        instance = text(cell.name).replace("/", ".")
        for port, signal in list(cell.connections_.items()):
            # The clock pins carry the enable of the gate ahead of the macro.
            # That enable is compared through the registers that it holds, so
            # a pin of its own would give it a second name on one side only.
            if text(port) in ("rclk", "wclk"):
                continue
            wire = module.addWire(name(f"{instance}.{text(port)}"), signal.size())
            if cell.input(port):
                wire.port_output = True
                module.addPos(new_name("macro_input"), signal, ys.SigSpec(wire))
            else:
                wire.port_input = True
                module.connect(signal, ys.SigSpec(wire))
        module.remove(cell)
        count += 1
    module.fixup_ports()
    print(f"prepare: {count} macros cut out")


design = ys.Design()
new_name = Names()
if os.environ["SIDE"] == "gold":
    read_gold(design)
else:
    read_gate(design, new_name)
module = design.top_module()
functional_mode(module)

# Every register starts at zero on both sides. Yosys's SAT solver, as EQY
# runs it, finds no model at all once a register without an initial value
# becomes an arbitrary one, so that each proof would pass without checking.
run(design, "zinit -all")

# Registers that hold the same value from that start are one register, as
# synthesis leaves some of them apart on one side only (a memory's read
# address beside the pointer that it copies). The scan multiplexers are
# folded first.
run(design, "opt_expr")
run(design, "opt_merge")
run(design, "opt_dff -nodffe -nosdff -sat")
run(design, "opt_clean")
clock_gates_to_enables(module, new_name)
macros_to_ports(module, new_name)
run(design, "opt_clean")
run(design, "check")
run(design, f"write_rtlil {os.environ['OUT']}")
