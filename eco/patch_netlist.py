#!/usr/bin/env python3
import argparse
import fnmatch
import re
import sys
from collections import Counter, defaultdict
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))
from netlist import CELL_PREFIX, Netlist, lef_pins, odb_instance, odb_name  # noqa: E402

CONTROL_PINS = {"CLK", "CLK_N", "GATE", "GATE_N", "RESET_B", "SET_B", "SCD", "SCE"}
sys.setrecursionlimit(20000)


def brace(name):
    return "{" + name + "}"


def literal_glob(pattern):
    """Brackets in register names are literal, so only * and ? are wild."""
    return re.sub(r"([\[\]])", r"[\1]", pattern)


def group_of(register):
    return re.sub(r"\[\d+\]", "[]", register)


class Patch:
    def __init__(self, base, patched, prefix, port_buffer, tie_cell):
        self.base = base
        self.patched = patched
        self.prefix = prefix
        self.port_buffer = port_buffer
        self.tie_cell = tie_cell
        self.mapped = {}
        self.copied = {}
        self.nets = []
        self.cells = []
        self.flops = []
        self.port_buffers = []
        self.cuts = []
        self.ties = {}
        self.leaves = Counter()
        self.problems = []
        self.counter = Counter()
        for name in list(base.instances) + [odb_name(net) for net in base.driver] + [odb_name(net) for net in base.loads]:
            if name.startswith(prefix + "_"):
                raise SystemExit(f"the base netlist already has {name}")

    def new_name(self, kind):
        self.counter[kind] += 1
        return f"{self.prefix}_{kind}_{self.counter[kind]}"

    def new_net(self, kind="net"):
        name = self.new_name(kind)
        self.nets.append(name)
        return name

    # LEAVES

    def leaf(self, net):
        """Kind of a net of the patched netlist where a cone stops, or None."""
        if net.startswith("1'b"):
            return "constant"
        driver = self.patched.driver.get(net)
        if driver is None:
            return "undriven"
        instance, _ = driver
        if instance is None:
            return "port"
        if self.patched.is_tie(instance):
            return "constant"
        if self.patched.is_register(instance) or self.patched.is_macro(instance):
            return "register"
        if self.patched.is_clock_gate(instance):
            return "clock gate"
        return None

    def constant_value(self, net):
        if net.startswith("1'b"):
            return net[-1]
        instance, pin = self.patched.driver[net]
        return "1" if pin == "HI" else "0"

    def base_pin_net(self, instance, pin):
        net = self.base.instances[instance].get(pin)
        if net is None:
            name = self.new_net()
            self.cuts.append((instance, pin, name, "open pin of a base cell"))
            self.base.instances[instance][pin] = "\\" + name
            return name
        return odb_name(net)

    def map_leaf(self, net, kind):
        self.leaves[kind] += 1
        if kind == "register":
            instance, pin = self.patched.driver[net]
            if instance in self.base.instances:
                return self.base_pin_net(instance, pin)
            self.problems.append(f"register {instance} has no instance in the base and is not a target")
            return None
        if kind == "port":
            return self.port_net(net)
        self.problems.append(f"{kind} net {net} reached in a cone")
        return None

    def port_net(self, port):
        """The base net behind the port's input buffer, given a new buffer
        where the base has no cell on the port."""
        loads = self.base.loads.get(port, [])
        if len(loads) == 1 and loads[0][0] is not None and self.base.is_buffer(loads[0][0]):
            buffer = loads[0][0]
            output = self.base.outputs(buffer)[0]
            return odb_name(self.base.instances[buffer][output])
        if loads:
            self.problems.append(f"port {port} drives {len(loads)} pins without a port buffer, tapped directly")
            return odb_name(port)
        name = f"{self.prefix}_input_" + re.sub(r"\W", "_", port).strip("_")
        net = name + "_net"
        self.nets.append(net)
        self.port_buffers.append((name, port, net))
        return net

    # CONES

    def net_for(self, net):
        """Base net that carries a net of the patched netlist, copying its cone."""
        if net in self.mapped:
            return self.mapped[net]
        kind = self.leaf(net)
        if kind == "constant":
            result = ("constant", self.constant_value(net))
        elif kind is not None:
            result = self.map_leaf(net, kind)
        else:
            instance, _ = self.patched.driver[net]
            self.copy_cell(instance)
            result = self.mapped[net]
        self.mapped[net] = result
        return result

    def copy_cell(self, instance):
        if instance in self.copied:
            return
        name = self.new_name("cell")
        self.copied[instance] = name
        connections = {}
        for pin in self.patched.outputs(instance):
            net = self.new_net()
            self.mapped[self.patched.instances[instance][pin]] = net
            connections[pin] = net
        for pin in self.patched.inputs(instance):
            connections[pin] = self.net_for(self.patched.instances[instance][pin])
        self.cells.append([name, self.patched.masters[instance], connections, instance])

    def tie_net(self, owner, value):
        if owner not in self.ties:
            self.ties[owner] = {"name": self.new_name("tie"), "nets": {}}
        tie = self.ties[owner]
        if value not in tie["nets"]:
            tie["nets"][value] = f"{tie['name']}_{'hi' if value == '1' else 'lo'}"
            self.nets.append(tie["nets"][value])
        return tie["nets"][value]

    def resolve_constants(self):
        for cell in self.cells:
            name, _, connections, _ = cell
            for pin, net in connections.items():
                if isinstance(net, tuple):
                    connections[pin] = self.tie_net(name, net[1])
        for flop in self.flops:
            for pin, net in flop["pins"].items():
                if isinstance(net, tuple):
                    flop["pins"][pin] = self.tie_net(flop["name"], net[1])
        for index, (instance, pin, net, reason) in enumerate(self.cuts):
            if isinstance(net, tuple):
                self.cuts[index] = (instance, pin, self.tie_net(instance, net[1]), reason)

    # CLOCKS AND TREES

    def trace_up(self, netlist, net):
        """Net at the top of a run of buffers and inverters, and the parity."""
        inverted = 0
        while True:
            driver = netlist.driver.get(net)
            if driver is None or driver[0] is None:
                return net, inverted
            instance = driver[0]
            if netlist.is_buffer(instance):
                net = netlist.instances[instance]["A"]
            elif netlist.is_inverter(instance):
                net = netlist.instances[instance]["A"]
                inverted ^= 1
            else:
                return net, inverted

    def clock_root(self, netlist, net):
        top, inverted = self.trace_up(netlist, net)
        instance, pin = netlist.driver.get(top, (None, top))
        if instance is None:
            return ("port", pin, inverted)
        if netlist.is_clock_gate(instance):
            return ("gate", instance, inverted)
        return ("cell", instance, inverted)

    def tree_neighbours(self):
        """Registers of both netlists by the root net of each control pin."""
        neighbours = defaultdict(list)
        for register in sorted(self.patched.registers() & set(self.base.instances)):
            for pin, net in self.patched.instances[register].items():
                if pin in CONTROL_PINS and not pin.startswith("CLK"):
                    neighbours[self.trace_up(self.patched, net)].append((register, pin))
        return neighbours

    def neighbour(self, neighbours, register, pin):
        candidates = neighbours.get(self.trace_up(self.patched, self.patched.instances[register][pin]), [])
        if not candidates:
            return None

        def score(candidate):
            name, other = candidate
            common = 0
            for a, b in zip(name, register):
                if a != b:
                    break
                common += 1
            return (other == pin, common)
        return max(candidates, key=score)

    # TARGETS

    def add_flop(self, register):
        master = self.patched.masters[register]
        twin = CELL_PREFIX + "s" + master[len(CELL_PREFIX):]
        if twin not in self.base.lef:
            self.problems.append(f"register {register}: no scan twin {twin}")
            return None
        flop = {"name": register, "master": twin, "pins": {}, "tree": [], "clock": None}
        for pin in self.patched.outputs(register):
            net = self.patched.instances[register][pin]
            if self.patched.loads.get(net):
                self.mapped[net] = self.new_net("q")
                flop["pins"][pin] = self.mapped[net]
        self.flops.append(flop)
        return flop

    def build(self, changed, skip_ports):
        registers = self.patched.registers()
        self.new_registers = sorted(registers - set(self.base.instances))
        self.changed = changed
        neighbours = self.tree_neighbours()

        # new flops and their outputs first, since cones may end on them
        flops = [self.add_flop(register) for register in self.new_registers]
        for flop in flops:
            if flop is None:
                continue
            register = flop["name"]
            connections = self.patched.instances[register]
            for pin in self.patched.inputs(register):
                net = connections[pin]
                if pin.startswith("CLK"):
                    flop["clock"] = (pin,) + self.clock_root(self.patched, net)
                elif pin in CONTROL_PINS:
                    if self.leaf(net) == "constant":
                        flop["pins"][pin] = ("constant", self.constant_value(net))
                        continue
                    found = self.neighbour(neighbours, register, pin)
                    if found is None:
                        self.problems.append(f"register {register}: no base register shares its {pin} tree")
                    else:
                        flop["tree"].append((pin,) + found)
                else:
                    flop["pins"][pin] = self.net_for(net)
            flop["pins"]["SCD"] = ("constant", "0")

        for register in changed:
            connections = self.patched.instances[register]
            for pin in self.patched.inputs(register):
                if pin in CONTROL_PINS:
                    continue
                self.cuts.append((register, pin, self.net_for(connections[pin]), "changed register"))
            ours = self.clock_root(self.patched, connections["CLK"])
            theirs = self.clock_root(self.base, self.base.instances[register]["CLK"])
            if ours != theirs:
                self.problems.append(f"register {register}: clock root {ours} in the patched netlist, {theirs} in the base")

        self.port_cuts = []
        for port, kind in self.patched.ports.items():
            if kind != "output" or any(fnmatch.fnmatchcase(port, literal_glob(glob)) for glob in skip_ports):
                continue
            source, _ = self.trace_up(self.patched, port)
            ours = self.support(self.patched, source)
            theirs = self.support(self.base, port)
            if ours == theirs:
                continue
            driver = self.base.driver.get(port)
            if driver is None or driver[0] is None or not self.base.is_buffer(driver[0]):
                self.problems.append(f"port {port}: its driver in the base is not an output buffer")
                continue
            buffer = driver[0]
            self.cuts.append((buffer, "A", self.net_for(source), f"output {port}"))
            self.port_cuts.append((port, buffer, sorted(theirs), sorted(ours)))
        self.resolve_constants()

    def support(self, netlist, net):
        """Registers, ports and constants that a net depends on."""
        found = set()
        stack = [net]
        seen = set()
        while stack:
            net = stack.pop()
            if net in seen:
                continue
            seen.add(net)
            if net.startswith("1'b"):
                found.add("constant")
                continue
            driver = netlist.driver.get(net)
            if driver is None:
                found.add("undriven")
                continue
            instance, pin = driver
            if instance is None:
                found.add(pin)
            elif netlist.is_tie(instance):
                found.add("constant")
            elif netlist.is_register(instance) or netlist.is_macro(instance) or netlist.is_clock_gate(instance):
                found.add(instance)
            else:
                stack.extend(netlist.instances[instance][pin] for pin in netlist.inputs(instance))
        return found

    # OUTPUT

    def write_tcl(self, path):
        lines = ["set block [ord::get_db_block]", "set db [ord::get_db]", ""]
        lines.append("# NETS")
        lines.append("foreach name {")
        for index in range(0, len(self.nets), 6):
            lines.append("  " + " ".join(self.nets[index:index + 6]))
        lines.append("} {")
        lines.append("  odb::dbNet_create $block $name")
        lines.append("}")

        lines += ["", "# PORT BUFFERS"]
        for name, port, net in self.port_buffers:
            lines.append(f"set inst [eco_cell {name} {self.port_buffer}]")
            lines.append(f"eco_pin $inst A [eco_net {brace(odb_name(port))}]")
            lines.append(f"eco_pin $inst X [eco_net {net}]")

        lines += ["", "# FLOPS"]
        for flop in self.flops:
            lines.append(f"set inst [eco_cell {brace(odb_instance(flop['name']))} {flop['master']}]")
            for pin, net in sorted(flop["pins"].items()):
                lines.append(f"eco_pin $inst {pin} [eco_net {brace(net)}]")

        lines += ["", "# CONES"]
        for name, master, connections, _ in self.cells:
            lines.append(f"set inst [eco_cell {name} {master}]")
            for pin, net in connections.items():
                if net is not None:
                    lines.append(f"eco_pin $inst {pin} [eco_net {brace(net)}]")

        lines += ["", "# TIES"]
        for tie in self.ties.values():
            lines.append(f"set inst [eco_cell {tie['name']} {self.tie_cell}]")
            for value, net in sorted(tie["nets"].items()):
                lines.append(f"eco_pin $inst {'HI' if value == '1' else 'LO'} [eco_net {net}]")

        lines += ["", "# CUTS"]
        for instance, pin, net, reason in self.cuts:
            if net is not None:
                lines.append(f"eco_pin [eco_inst {brace(odb_instance(instance))}] {pin} [eco_net {brace(net)}]")

        new = [name for name, _, _ in self.port_buffers] + [odb_instance(flop["name"]) for flop in self.flops]
        new += [cell[0] for cell in self.cells] + [tie["name"] for tie in self.ties.values()]
        lines += ["", "# PLACEMENT", "set eco_new_cells {"]
        lines += ["  " + brace(name) for name in new]
        lines += ["}", "eco_place_centroids $eco_new_cells"]

        lines += ["", "# CLOCKS, RESETS AND SCAN ENABLE"]
        for flop in self.flops:
            name = brace(odb_instance(flop["name"]))
            if flop["clock"]:
                pin, kind, root, inverted = flop["clock"]
                root = root if kind == "port" else odb_instance(root)
                lines.append(f"eco_clock {name} {pin} {kind} {brace(root)} {inverted}")
            for pin, neighbour, neighbour_pin in flop["tree"]:
                lines.append(f"eco_tree_leaf {name} {pin} {brace(odb_instance(neighbour))} {neighbour_pin}")
            lines.append(f"eco_scan_enable {name}")

        lines += ["", "# SWEEP", "eco_sweep", ""]
        Path(path).write_text("\n".join(lines))

    def write_report(self, path):
        out = []
        out.append("ECO patch of the base netlist")
        out.append("")
        out.append(f"Base netlist:    {self.base.path}")
        out.append(f"Patched netlist: {self.patched.path}")
        out.append("")
        groups = Counter(group_of(register) for register in self.new_registers)
        out.append(f"New registers: {len(self.new_registers)}")
        for group, count in sorted(groups.items()):
            master = next(flop["master"] for flop in self.flops if group_of(flop["name"]) == group)
            out.append(f"  {count:4d}  {group:60s} {master}")
        out.append("")
        out.append(f"Changed registers: {len(self.changed)}")
        for group, count in sorted(Counter(group_of(register) for register in self.changed).items()):
            out.append(f"  {count:4d}  {group}")
        out.append("")
        out.append(f"Output ports reconnected: {len(self.port_cuts)}")
        for port, buffer, theirs, ours in self.port_cuts:
            out.append(f"  {port:16s} buffer {buffer:12s} from {' '.join(theirs)} to {' '.join(ours)}")
        out.append("")
        out.append(f"Cone cells copied: {len(self.cells)}")
        for master, count in Counter(cell[1] for cell in self.cells).most_common():
            out.append(f"  {count:4d}  {master}")
        out.append(f"Tie cells: {len(self.ties)}")
        out.append(f"Port buffers added: {len(self.port_buffers)}")
        for name, port, _ in self.port_buffers:
            out.append(f"  {port:16s} {name}")
        out.append(f"New nets: {len(self.nets)}")
        out.append(f"Pins reconnected on base cells: {len(self.cuts)}")
        out.append(f"Cone leaves: " + ", ".join(f"{kind} {count}" for kind, count in sorted(self.leaves.items())))
        out.append("")
        out.append("Clock roots of the new flops:")
        for root, count in sorted(Counter(flop["clock"][1:] for flop in self.flops if flop["clock"]).items()):
            out.append(f"  {count:4d}  {root[0]} {root[1]}{' inverted' if root[2] else ''}")
        out.append("")
        out.append(f"Not mapped: {len(self.problems)}")
        out.extend("  " + problem for problem in self.problems)
        Path(path).write_text("\n".join(out) + "\n")


def read_patterns(path):
    patterns = []
    for line in Path(path).read_text().splitlines():
        line = line.split("#")[0].strip()
        if line:
            patterns.append(line)
    return patterns


def main():
    parser = argparse.ArgumentParser(description="Functional patch of a base netlist from a patched netlist with the same register names.")
    parser.add_argument("--base", required=True, help="layout netlist of the base database")
    parser.add_argument("--patched", required=True, help="synthesized netlist of the patched RTL")
    parser.add_argument("--registers", required=True, help="changed registers, one name or glob per line")
    parser.add_argument("--lef", action="append", required=True)
    parser.add_argument("--skip-port", action="append", default=[], help="output ports left as they are (glob)")
    parser.add_argument("--prefix", default="eco1")
    parser.add_argument("--port-buffer", default="sky130_fd_sc_hd__buf_4")
    parser.add_argument("--tie-cell", default="sky130_fd_sc_hd__conb_1")
    parser.add_argument("--tcl", required=True)
    parser.add_argument("--report", required=True)
    args = parser.parse_args()

    pins = lef_pins(args.lef)
    base = Netlist(args.base, pins)
    patched = Netlist(args.patched, pins)

    common = patched.registers() & set(base.instances)
    changed = []
    for pattern in read_patterns(args.registers):
        matches = sorted(name for name in common if fnmatch.fnmatchcase(name, literal_glob(pattern)))
        if not matches:
            raise SystemExit(f"{args.registers}: {pattern} matches no register of both netlists")
        changed.extend(name for name in matches if name not in changed)

    patch = Patch(base, patched, args.prefix, args.port_buffer, args.tie_cell)
    patch.build(changed, args.skip_port)
    Path(args.tcl).parent.mkdir(parents=True, exist_ok=True)
    patch.write_tcl(args.tcl)
    patch.write_report(args.report)
    print(f"{len(patch.flops)} new flops, {len(changed)} changed registers, {len(patch.port_cuts)} output ports, "
          f"{len(patch.cells)} cone cells, {len(patch.ties)} ties, {len(patch.port_buffers)} port buffers, "
          f"{len(patch.problems)} not mapped")
    return 1 if patch.problems else 0


if __name__ == "__main__":
    sys.exit(main())
