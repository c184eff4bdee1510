#!/usr/bin/env python3
import argparse
import fnmatch
import re
import subprocess
import sys
from collections import Counter
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))
from netlist import Netlist, lef_pins  # noqa: E402


def verilog_name(name):
    if name.startswith("1'b") or re.fullmatch(r"[A-Za-z_][A-Za-z0-9_$]*", name):
        return name
    return "\\" + name + " "


def literal_glob(pattern):
    return re.sub(r"([\[\]])", r"[\1]", pattern)


def cut_instance(netlist, instance):
    return netlist.is_macro(instance) or netlist.is_clock_gate(instance)


def write_cut(netlist, module, path, tied, dropped):
    """Combinational netlist in which registers, macros and clock gates are
    cut. Their outputs become inputs named after the instance and pin, their
    inputs become outputs, and a register's next state (D, or SCD when SCE is
    high) is one output. Tied ports become constant 0 and dropped output
    ports internal nets. Every other net and cell gets a name of its side."""
    def matches(port, globs):
        return any(fnmatch.fnmatchcase(port, literal_glob(glob)) for glob in globs)

    tied_nets = {netlist.resolve(port) for port in netlist.ports if matches(port, tied)}
    names = {}
    inputs = []
    outputs = []
    assigns = []
    cells = []
    counter = Counter()
    for port, kind in netlist.ports.items():
        if port in tied_nets or matches(port, dropped):
            continue
        names[netlist.resolve(port)] = port
        (inputs if kind == "input" else outputs).append(port)

    def internal():
        counter["net"] += 1
        return f"{module}_n{counter['net']}"

    def net_name(net):
        if net.startswith("1'b"):
            return net
        if net in tied_nets:
            return "1'b0"
        if net not in names:
            names[net] = internal()
        return names[net]

    def cell(master, pins):
        counter["cell"] += 1
        name = f"{module}_c{counter['cell']}"
        text = ", ".join(f".{pin}({verilog_name(net)})" for pin, net in pins.items())
        cells.append(f"  {master} {name} ({text});")

    def loaded(net):
        return any(load[0] is None or not netlist.is_diode(load[0]) for load in netlist.loads.get(net, []))

    cut = [instance for instance in netlist.instances
           if netlist.is_register(instance) or netlist.is_macro(instance) or netlist.is_clock_gate(instance)]
    for instance in cut:
        connections = netlist.instances[instance]
        register = netlist.is_register(instance)
        if register and re.match(r"s?dl", netlist.cell(instance)):
            raise SystemExit(f"latch {instance} is not handled")
        state = f"{instance}/Q"
        for pin, net in connections.items():
            if netlist.direction(instance, pin) != "OUTPUT" or not (register or loaded(net)):
                continue
            source = state if register else f"{instance}/{pin}"
            if source not in inputs:
                inputs.append(source)
            if register and pin != "Q":
                target = net_name(net)
                cell("sky130_fd_sc_hd__inv_1", {"A": source, "Y": target})
            elif net in names:
                assigns.append((names[net], source))
            else:
                names[net] = source

    for instance in cut:
        connections = netlist.instances[instance]
        register = netlist.is_register(instance)
        for pin, net in sorted(connections.items()):
            if netlist.direction(instance, pin) == "OUTPUT" or (register and pin in ("D", "SCD", "SCE")):
                continue
            port = f"{instance}/{pin}.in"
            outputs.append(port)
            assigns.append((port, net_name(net)))
        if register:
            port = f"{instance}/next"
            outputs.append(port)
            if "SCE" in connections:
                cell("sky130_fd_sc_hd__mux2_1", {"A0": net_name(connections["D"]), "A1": net_name(connections["SCD"]),
                                                 "S": net_name(connections["SCE"]), "X": port})
            else:
                assigns.append((port, net_name(connections["D"])))

    for instance, connections in netlist.instances.items():
        if instance in cut or netlist.is_diode(instance):
            continue
        cell(netlist.masters[instance], {pin: net_name(net) for pin, net in connections.items()})

    ports = sorted(inputs) + sorted(outputs)
    lines = [f"module {module} ({', '.join(verilog_name(port) for port in ports)});"]
    lines += [f"  input {verilog_name(port)};" for port in sorted(inputs)]
    lines += [f"  output {verilog_name(port)};" for port in sorted(outputs)]
    lines += [f"  wire {verilog_name(wire)};" for wire in sorted(set(names.values()) - set(ports))]
    lines += [f"  assign {verilog_name(left)} = {verilog_name(right)};" for left, right in assigns]
    lines += cells
    lines.append("endmodule")
    Path(path).write_text("\n".join(lines) + "\n")
    return set(inputs), set(outputs)


def clock_roots(netlist):
    roots = {}
    for instance, connections in netlist.instances.items():
        if not (netlist.is_register(instance) or netlist.is_clock_gate(instance)):
            continue
        for pin in ("CLK", "CLK_N", "GATE", "GATE_N"):
            if pin in connections and not (netlist.is_clock_gate(instance) and pin == "GATE"):
                net, inverted = connections[pin], 0
                while True:
                    driver = netlist.driver.get(net)
                    if driver is None or driver[0] is None:
                        root = ("port", driver[1] if driver else net)
                        break
                    if netlist.is_buffer(driver[0]):
                        net = netlist.instances[driver[0]]["A"]
                    elif netlist.is_inverter(driver[0]):
                        net = netlist.instances[driver[0]]["A"]
                        inverted ^= 1
                    else:
                        root = ("cell", driver[0])
                        break
                roots[(instance, pin)] = root + (inverted,)
    return roots


def main():
    parser = argparse.ArgumentParser(description="Equivalence of a layout netlist with a synthesized netlist in functional mode.")
    parser.add_argument("--gold", required=True)
    parser.add_argument("--gate", required=True)
    parser.add_argument("--lef", action="append", required=True)
    parser.add_argument("--liberty", required=True)
    parser.add_argument("--tie", action="append", default=[], help="input ports held at 0 (glob)")
    parser.add_argument("--drop", action="append", default=[], help="output ports not compared (glob)")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    out = Path(args.out)
    out.mkdir(parents=True, exist_ok=True)
    pins = lef_pins(args.lef)
    gold = Netlist(args.gold, pins)
    gate = Netlist(args.gate, pins)
    report = []

    # STRUCTURE
    gold_registers, gate_registers = gold.registers(), gate.registers()
    report.append(f"registers: gold {len(gold_registers)}, gate {len(gate_registers)}, "
                  f"only in gold {len(gold_registers - gate_registers)}, only in gate {len(gate_registers - gold_registers)}")
    for name in sorted(gold_registers ^ gate_registers)[:20]:
        report.append(f"  unmatched register {name}")
    gold_roots, gate_roots = clock_roots(gold), clock_roots(gate)
    differing = [key for key in gold_roots if key in gate_roots and gold_roots[key] != gate_roots[key]]
    report.append(f"clock roots compared: {len(set(gold_roots) & set(gate_roots))}, differing {len(differing)}")
    for key in differing[:20]:
        report.append(f"  {key[0]}/{key[1]}: gold {gold_roots[key]}, gate {gate_roots[key]}")

    # CUT NETLISTS
    gold_inputs, gold_outputs = write_cut(gold, "gold", out / "gold.v", args.tie, args.drop)
    gate_inputs, gate_outputs = write_cut(gate, "gate", out / "gate.v", args.tie, args.drop)
    same_ports = gold_inputs == gate_inputs and gold_outputs == gate_outputs
    if not same_ports:
        for kind, ours, theirs in (("inputs", gold_inputs, gate_inputs), ("outputs", gold_outputs, gate_outputs)):
            report.append(f"{kind} only in gold: {sorted(ours - theirs)[:10]}, only in gate: {sorted(theirs - ours)[:10]}")
    report.append(f"compared outputs: {len(gold_outputs)}, free inputs: {len(gold_inputs)}")

    # YOSYS AND ABC
    for side in ("gold", "gate"):
        script = out / f"{side}.ys"
        script.write_text("\n".join([
            f"read_liberty -ignore_miss_func {args.liberty}",
            f"read_verilog {out / (side + '.v')}",
            f"hierarchy -check -top {side}",
            "flatten",
            "opt_clean",
            "aigmap",
            "opt_clean",
            f"write_blif {out / (side + '.blif')}",
            "",
        ]))
        subprocess.run(["yosys", "-q", "-l", str(out / f"{side}.log"), str(script)], check=True,
                       stdout=subprocess.DEVNULL)
    result = subprocess.run(["yosys-abc", "-c", f"cec -n {out / 'gold.blif'} {out / 'gate.blif'}"],
                            capture_output=True, text=True)
    (out / "cec.log").write_text(result.stdout + result.stderr)
    equivalent = "Networks are equivalent" in result.stdout
    verdict = [line for line in result.stdout.splitlines() if "equivalent" in line.lower() or line.startswith("Verification failed")]
    report.append("cec: " + (" ".join(line[:200] for line in verdict[-2:]) or "no verdict"))
    (out / "equiv.rpt").write_text("\n".join(report) + "\n")
    print("\n".join(report))
    ok = equivalent and same_ports and not differing and gold_registers == gate_registers
    return 0 if ok else 1


if __name__ == "__main__":
    sys.exit(main())
