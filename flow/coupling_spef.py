import argparse
import re
import sys

HEADER_KEYS = {"*SPEF", "*DESIGN", "*DATE", "*VENDOR", "*PROGRAM", "*VERSION", "*DESIGN_FLOW", "*DIVIDER",
               "*DELIMITER", "*BUS_DELIMITER", "*T_UNIT", "*C_UNIT", "*R_UNIT", "*L_UNIT"}
CAP_UNITS = {"PF": 1e3, "FF": 1.0}
TOTAL_TOLERANCE = 1e-3
# Shorter runs beside a reserved track, such as minimum-area patches, need not show a coupling of their own.
HELD_RUN_UM = 1.0

NAME_LINE = re.compile(r"^\*(\d+) (\S+)$")
PORT_LINE = re.compile(r"^(\S+) ([IOB])$")
NET_LINE = re.compile(r"^\*D_NET (\S+) (\S+)$")
PIN_LINE = re.compile(r"^\*([IP]) (\S+) ([IOB])(?: \*D (\S+))?$")
CAP_LINE = re.compile(r"^(\d+) (\S+) (\S+)(?: (\S+))?$")
RES_LINE = re.compile(r"^(\d+) (\S+) (\S+) (\S+)$")


class SpefError(Exception):
    pass


def plain(name):
    return name.replace("\\", "")


def number(text, path, line_number):
    try:
        return float(text)
    except ValueError:
        raise SpefError(f"{path}:{line_number}: '{text}' is not a number") from None


class Net:
    def __init__(self, reference, total, line):
        self.reference = reference
        self.total = total
        self.line = line
        self.pins = set()
        self.conn = []
        self.caps = []
        self.res = []

    def owns(self, node):
        return node.split(":")[0] == self.reference or node in self.pins


def read_spef(path, on_net, on_start=None):
    """Calls on_start(header, names, ports) before the first D_NET and on_net(net, names) after each one."""
    header = []
    names = {}
    ports = []
    unit = None
    section = "header"
    net = None
    with open(path) as spef:
        for line_number, raw in enumerate(spef, 1):
            line = raw.rstrip()
            if not line:
                if section in ("names", "ports"):
                    section = "between"
                continue
            if line.startswith("//"):
                raise SpefError(f"{path}:{line_number}: comment lines are not expected: {line}")
            if section == "header":
                key = line.split()[0]
                if key == "*NAME_MAP":
                    section = "names"
                    continue
                if key == "*PORTS":
                    section = "ports"
                    continue
                if key not in HEADER_KEYS:
                    raise SpefError(f"{path}:{line_number}: unknown header line: {line}")
                if key == "*C_UNIT":
                    fields = line.split()
                    if len(fields) != 3 or fields[2] not in CAP_UNITS:
                        raise SpefError(f"{path}:{line_number}: unknown capacitance unit: {line}")
                    unit = number(fields[1], path, line_number) * CAP_UNITS[fields[2]]
                header.append(line)
                continue
            if line == "*NAME_MAP" and section in ("between", "header"):
                section = "names"
                continue
            if line == "*PORTS" and section in ("between", "names", "header"):
                section = "ports"
                continue
            if section == "names":
                match = NAME_LINE.match(line)
                if not match:
                    raise SpefError(f"{path}:{line_number}: unparsed name map line: {line}")
                names["*" + match.group(1)] = match.group(2)
                continue
            if section == "ports":
                match = PORT_LINE.match(line)
                if not match:
                    raise SpefError(f"{path}:{line_number}: unparsed port line: {line}")
                ports.append(line)
                continue
            if section in ("between", "end"):
                match = NET_LINE.match(line)
                if not match:
                    raise SpefError(f"{path}:{line_number}: unparsed line outside a net: {line}")
                if on_start and section == "between":
                    on_start(header, names, ports)
                net = Net(match.group(1), number(match.group(2), path, line_number), line_number)
                section = "net"
                continue
            if line == "*CONN" and section == "net":
                section = "conn"
                continue
            if line == "*CAP" and section in ("net", "conn"):
                section = "cap"
                continue
            if line == "*RES" and section in ("conn", "cap"):
                section = "res"
                continue
            if line == "*END" and section in ("conn", "cap", "res"):
                on_net(net, names)
                net = None
                section = "end"
                continue
            if section == "conn":
                match = PIN_LINE.match(line)
                if not match:
                    raise SpefError(f"{path}:{line_number}: unparsed connection line: {line}")
                net.pins.add(match.group(2))
                net.conn.append(line)
                continue
            if section == "cap":
                match = CAP_LINE.match(line)
                if not match:
                    raise SpefError(f"{path}:{line_number}: unparsed capacitance line: {line}")
                index, first, second, value = match.groups()
                if value is None:
                    net.caps.append((index, first, None, number(second, path, line_number)))
                else:
                    net.caps.append((index, first, second, number(value, path, line_number)))
                continue
            if section == "res":
                match = RES_LINE.match(line)
                if not match:
                    raise SpefError(f"{path}:{line_number}: unparsed resistance line: {line}")
                number(match.group(4), path, line_number)
                net.res.append(line)
                continue
            raise SpefError(f"{path}:{line_number}: unexpected line in section {section}: {line}")
    if section not in ("end", "between"):
        raise SpefError(f"{path}: ends inside section {section}")
    if unit is None:
        raise SpefError(f"{path}: no *C_UNIT")
    return header, names, ports, unit


def net_name(net, names):
    return plain(names.get(net.reference, net.reference))


def check_total(net, names, path):
    parts = sum(cap[3] for cap in net.caps)
    if abs(parts - net.total) > TOTAL_TOLERANCE * max(abs(net.total), 1e-12):
        raise SpefError(f"{path}:{net.line}: net {net_name(net, names)} totals {net.total:g}, its parts {parts:g}")


def bus_references(path, prefix):
    """The references of the bus nets, from the name map and the D_NET lines."""
    found = {}
    names = {}
    with open(path) as spef:
        for line in spef:
            if line.startswith("*D_NET "):
                reference = line.split()[1]
                name = plain(names.get(reference, reference))
                if name.startswith(prefix):
                    found[reference] = name
            elif line.startswith("*") and line[1:2].isdigit():
                match = NAME_LINE.match(line.rstrip())
                if match:
                    names["*" + match.group(1)] = match.group(2)
    return found


class Coupling:
    """Sums a SPEF's bus coupling, seen from the block nets and from the bus nets."""

    def __init__(self, path, prefix):
        self.path = path
        self.buses = bus_references(path, prefix)
        self.by_net = {}
        self.totals = {}
        self.from_blocks = 0.0
        self.from_buses = 0.0
        self.between_buses = 0.0

    def bus_node(self, node):
        return node is not None and node.split(":")[0] in self.buses

    def split(self, net, names):
        """(own node, value) for each bus coupling of a block net; raises on a line that names no own node."""
        found = []
        for index, first, second, value in net.caps:
            if second is None:
                continue
            if self.bus_node(first) == self.bus_node(second):
                continue
            own = second if self.bus_node(first) else first
            if not net.owns(own):
                raise SpefError(f"{self.path}: net {net_name(net, names)} has coupling {index} between "
                                f"{first} and {second}, neither of them its own node")
            found.append((index, own, value))
        return found

    def visit(self, net, names):
        check_total(net, names, self.path)
        if net.reference in self.buses:
            for index, first, second, value in net.caps:
                if second is None:
                    continue
                if self.bus_node(first) and self.bus_node(second):
                    self.between_buses += value
                else:
                    self.from_buses += value
            return None
        name = net_name(net, names)
        self.totals[name] = net.total
        found = self.split(net, names)
        if found:
            self.by_net[name] = sum(value for _, _, value in found)
            self.from_blocks += self.by_net[name]
        return found

    def balance(self):
        if abs(self.from_blocks - self.from_buses) > TOTAL_TOLERANCE * max(self.from_buses, 1e-12):
            raise SpefError(f"{self.path}: bus coupling is {self.from_buses:g} from the bus nets but "
                            f"{self.from_blocks:g} from the block nets")


def write_net(out, net, found, factor, grounded=0.0):
    """A block net with its bus coupling grounded at its own node, scaled by factor, and its ground capacitance
    raised (or, with a negative value, lowered) by grounded, spread over its nodes in proportion."""
    replaced = {index: (own, value) for index, own, value in found}
    ground = sum(value for _, first, second, value in net.caps if second is None)
    scale = 1.0 + grounded / ground if ground > 0 else 1.0
    if scale < 0:
        raise SpefError(f"net {net.reference}: {grounded:g} of ground capacitance to take from {ground:g}")
    caps = []
    for index, first, second, value in net.caps:
        if index in replaced:
            own, value = replaced[index]
            caps.append(f"{index} {own} {value * factor:g}")
            continue
        if second is None:
            caps.append(f"{index} {first} {value * scale:g}")
        else:
            caps.append(f"{index} {first} {second} {value:g}")
    total = net.total + (factor - 1) * sum(value for _, _, value in found) + (scale - 1) * ground
    out.write(f"*D_NET {net.reference} {total:g}\n")
    if net.conn:
        out.write("*CONN\n")
        out.write("".join(line + "\n" for line in net.conn))
    if caps:
        out.write("*CAP\n")
        out.write("".join(line + "\n" for line in caps))
    if net.res:
        out.write("*RES\n")
        out.write("".join(line + "\n" for line in net.res))
    out.write("*END\n\n")


def split(arguments):
    with open(arguments.clock_nets) as listing:
        clocks = {plain(line.strip()) for line in listing if line.strip()}
    if not clocks:
        raise SpefError(f"{arguments.clock_nets} names no clock net")
    coupling = Coupling(arguments.spef, arguments.prefix)
    if not coupling.buses:
        raise SpefError(f"{arguments.spef} holds no net named {arguments.prefix}*")
    block, block_unit = totals(arguments.block, arguments.prefix)
    outputs = {"late": open(arguments.late, "w"), "early": open(arguments.early, "w")}
    seen_clocks = set()
    quiet = {plain(name) for name in arguments.quiet}
    seen_quiet = set()
    rises = {}
    unit_of = []

    def on_start(header, names, ports):
        for line in header:
            if line.startswith("*C_UNIT"):
                fields = line.split()
                unit_of.append(float(fields[1]) * CAP_UNITS[fields[2].upper()])
        if not unit_of:
            raise SpefError(f"{arguments.spef}: no *C_UNIT in its header")
        for out in outputs.values():
            out.write("\n".join(header) + "\n\n*NAME_MAP\n")
            out.write("".join(f"{reference} {name}\n" for reference, name in names.items()
                              if reference not in coupling.buses))
            out.write("\n*PORTS\n" + "".join(line + "\n" for line in ports) + "\n")

    # The extraction couples a block wire to a bus wire beside it, but grounds most of the overlap where a block
    # wire on the layer below crosses under a bus wire (run 12: 363 fF grounded against 112 fF coupled on the
    # nets that cross under the reserved tracks). A block net's rise in total capacitance over the block's own
    # extraction, less its coupling, is that grounded part, and it is taken as coupling too.
    # The bound's late set counts the coupling and the grounded rise twice, and its early set takes both off, on
    # every net. Release 1.1's split (--method split) doubled them on clock nets in the early set as well.
    def on_net(net, names):
        found = coupling.visit(net, names)
        if found is None:
            return
        name = net_name(net, names)
        clock = name in clocks
        if clock:
            seen_clocks.add(name)
        if name not in block.totals:
            raise SpefError(f"{name} is missing from {arguments.block}")
        coupled = sum(value for _, _, value in found)
        grounded = max(0.0, net.total - block.totals[name] * block_unit / unit_of[0] - coupled) if unit_of else 0.0
        if grounded > 0:
            rises[name] = grounded
        if name in quiet:
            # a net under quiet tracks sees its bus coupling as extracted, grounded once, in both sets
            write_net(outputs["late"], net, found, 1.0)
            write_net(outputs["early"], net, found, 1.0)
            seen_quiet.add(name)
            return
        write_net(outputs["late"], net, found, 2.0, grounded)
        if clock and arguments.method == "split":
            write_net(outputs["early"], net, found, 2.0, grounded)
        else:
            write_net(outputs["early"], net, found, 0.0, -grounded)

    _, _, _, unit = read_spef(arguments.spef, on_net, on_start)
    for out in outputs.values():
        out.close()
    coupling.balance()
    if quiet - seen_quiet:
        raise SpefError(f"quiet nets with no bus coupling in {arguments.spef}: {' '.join(sorted(quiet - seen_quiet))}")
    missing = clocks - seen_clocks
    if missing:
        raise SpefError(f"{len(missing)} clock nets missing from {arguments.spef}, "
                        f"among them {' '.join(sorted(missing)[:5])}")

    with open(arguments.couplings, "w") as table:
        table.write(f"bus_nets {len(coupling.buses)}\n")
        table.write(f"bus_coupling_ff {coupling.from_blocks * unit:.4f}\n")
        table.write(f"bus_to_bus_ff {coupling.between_buses * unit / 2:.4f}\n")
        table.write(f"coupled_nets {len(coupling.by_net)}\n")
        table.write(f"coupled_clock_nets {len(seen_clocks & set(coupling.by_net))}\n")
        table.write(f"grounded_rise_ff {sum(rises.values()) * unit:.4f}\n")
        table.write(f"grounded_nets {len(rises)}\n")
        for name in sorted(set(coupling.by_net) | set(rises),
                           key=lambda name: -(coupling.by_net.get(name, 0.0) + rises.get(name, 0.0))):
            kind = "clock" if name in clocks else "data"
            table.write(f"net {name} {kind} {coupling.by_net.get(name, 0.0) * unit:.4f} "
                        f"{coupling.totals[name] * unit:.4f} {rises.get(name, 0.0) * unit:.4f}\n")


def plant(arguments):
    """The block's own extraction with ground capacitance added on one net alone, spread over its nodes."""
    target = plain(arguments.net)
    found = []
    unit_of = []
    with open(arguments.out, "w") as out:
        def on_start(header, names, ports):
            for line in header:
                if line.startswith("*C_UNIT"):
                    fields = line.split()
                    unit_of.append(float(fields[1]) * CAP_UNITS[fields[2].upper()])
            if not unit_of:
                raise SpefError(f"{arguments.block}: no *C_UNIT in its header")
            out.write("\n".join(header) + "\n\n*NAME_MAP\n")
            out.write("".join(f"{reference} {name}\n" for reference, name in names.items()))
            out.write("\n*PORTS\n" + "".join(line + "\n" for line in ports) + "\n")

        def on_net(net, names):
            check_total(net, names, arguments.block)
            if net_name(net, names) == target:
                found.append(net.total)
                write_net(out, net, [], 1.0, arguments.added_ff / unit_of[0])
            else:
                write_net(out, net, [], 1.0)

        read_spef(arguments.block, on_net, on_start)
    if not found:
        raise SpefError(f"{target} is not in {arguments.block}")
    print(f"planted {arguments.added_ff:g} fF on {target}, {found[0] * unit_of[0]:.4f} fF before")
    return 0


def totals(path, prefix):
    coupling = Coupling(path, prefix)
    _, _, _, unit = read_spef(path, coupling.visit)
    coupling.balance()
    return coupling, unit


def check(arguments):
    with open(arguments.beside) as listing:
        beside = [line.split(" ") for line in listing.read().splitlines() if line]
    if not beside:
        raise SpefError(f"{arguments.beside} lists no net")
    bused, bus_unit = totals(arguments.bus, arguments.prefix)
    plain_block, block_unit = totals(arguments.block, arguments.prefix)
    net = plain(beside[0][0])
    for coupling, path in ((bused, arguments.bus), (plain_block, arguments.block)):
        if net not in coupling.totals:
            raise SpefError(f"{net} is missing from {path}")
    coupled = bused.by_net.get(net, 0.0) * bus_unit
    with_bus = bused.totals[net] * bus_unit
    without = plain_block.totals[net] * block_unit
    held = [plain(fields[0]) for fields in beside if number(fields[2], arguments.beside, 0) >= HELD_RUN_UM]
    # A net counts as seen when the bus wires add coupling or ground capacitance to it; the split takes both.
    uncoupled = [name for name in held if name not in plain_block.totals
                 or bused.totals.get(name, 0.0) * bus_unit <= plain_block.totals[name] * block_unit]
    print(f"coupling-check net {net} bus_coupling_ff {coupled:.4f} total_ff {with_bus:.4f} "
          f"without_bus_ff {without:.4f} bus_nets {len(bused.buses)} of {arguments.buses}")
    failures = []
    if len(bused.buses) != arguments.buses:
        failures.append(f"{arguments.bus} holds {len(bused.buses)} bus nets, not {arguments.buses}")
    if plain_block.buses:
        failures.append(f"{arguments.block} holds {len(plain_block.buses)} bus nets")
    if coupled <= 0 and with_bus <= without:
        failures.append(f"{net} has no coupling to a bus net and no more capacitance with them")
    if with_bus <= without:
        failures.append(f"{net} totals {with_bus:.4f} fF with the bus wires, not more than {without:.4f} fF without")
    if uncoupled:
        failures.append(f"{len(uncoupled)} of {len(held)} nets with {HELD_RUN_UM:g} um or more beside or under a "
                        f"reserved track gain no capacitance from the bus wires, among them {' '.join(uncoupled[:3])}")
    for failure in failures:
        print(f"FAIL coupling-check: {failure}")
    if not failures:
        print(f"PASS coupling-check: {net} couples {coupled:.4f} fF to the bus nets and grows from "
              f"{without:.4f} to {with_bus:.4f} fF, and each of the {len(held)} nets with {HELD_RUN_UM:g} um or more "
              f"beside or under a reserved track gains capacitance from them")
    return 1 if failures else 0


def main():
    parser = argparse.ArgumentParser()
    commands = parser.add_subparsers(dest="command", required=True)
    splitting = commands.add_parser("split")
    splitting.add_argument("--spef", required=True)
    splitting.add_argument("--prefix", required=True)
    splitting.add_argument("--clock-nets", required=True)
    splitting.add_argument("--late", required=True)
    splitting.add_argument("--early", required=True)
    splitting.add_argument("--method", choices=("bound", "split"), default="bound")
    splitting.add_argument("--quiet", nargs="*", default=[], help="nets whose bus tracks are held quiet")
    splitting.add_argument("--couplings", required=True)
    splitting.add_argument("--block", required=True)
    checking = commands.add_parser("check")
    checking.add_argument("--bus", required=True)
    checking.add_argument("--block", required=True)
    checking.add_argument("--prefix", required=True)
    checking.add_argument("--beside", required=True)
    checking.add_argument("--buses", required=True, type=int)
    planting = commands.add_parser("plant")
    planting.add_argument("--block", required=True)
    planting.add_argument("--net", required=True)
    planting.add_argument("--added-ff", required=True, type=float)
    planting.add_argument("--out", required=True)
    arguments = parser.parse_args()
    try:
        if arguments.command == "split":
            split(arguments)
            return 0
        if arguments.command == "plant":
            return plant(arguments)
        return check(arguments)
    except (SpefError, OSError) as error:
        print(f"FAIL coupling-spef: {error}")
        return 1


if __name__ == "__main__":
    sys.exit(main())
