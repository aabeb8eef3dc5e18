import argparse
import math
import re
import sys
from pathlib import Path

CELL_SUFFIX = "_ASAP7_75t_R"
FLOP = "DFFHQNx1" + CELL_SUFFIX
BUFFER = "BUFx2" + CELL_SUFFIX
TIE_LOW = "TIELOx1" + CELL_SUFFIX

MARGIN_X_STEPS = 9
MARGIN_Y_STEPS = 2


class ViewError(Exception):
    pass


def read_abstract(path):
    name = None
    size = None
    pins = {}
    pin = None
    with open(path) as lef:
        for line in lef:
            words = line.split()
            if not words:
                continue
            if words[0] == "MACRO" and name is None:
                name = words[1]
            elif words[0] == "SIZE" and pin is None and size is None:
                size = (float(words[1]), float(words[3]))
            elif words[0] == "PIN":
                pin = words[1]
                pins[pin] = {"direction": None, "use": "SIGNAL"}
            elif words[0] == "DIRECTION" and pin:
                pins[pin]["direction"] = words[1]
            elif words[0] == "USE" and pin:
                pins[pin]["use"] = words[1]
            elif words[0] == "END" and len(words) > 1 and words[1] == pin:
                pin = None
            elif words[0] == "OBS":
                break
    if name is None or size is None or not pins:
        raise ViewError(f"{path}: no macro, size or pins found")
    return name, size, dict(sorted(pins.items(), key=lambda item: natural(item[0])))


def natural(name):
    return [int(part) if part.isdigit() else part for part in re.split(r"(\d+)", name)]


# Tracks and rows of the kit: the step keeps every layer's tracks and the rows of the block on the parent's.
def kit_step(make_tracks, site):
    steps = {"x": [], "y": []}
    pattern = re.compile(r"make_tracks\s+(\S+)\s+-x_offset\s+(\S+)\s+-x_pitch\s+(\S+)\s+-y_offset\s+(\S+)\s+-y_pitch\s+(\S+)")
    with open(make_tracks) as script:
        for line in script:
            found = pattern.search(line)
            if found:
                steps["x"].append(round(float(found.group(3)) * 1000))
                steps["y"].append(round(float(found.group(5)) * 1000))
    if not steps["x"]:
        raise ViewError(f"{make_tracks}: no tracks found")
    steps["x"].append(round(site[0] * 1000))
    steps["y"].append(round(site[1] * 1000))
    return tuple(math.lcm(*steps[axis]) / 1000 for axis in ("x", "y"))


def site_size(lef, name):
    text = Path(lef).read_text()
    found = re.search(r"^SITE\s+" + re.escape(name) + r"\b.*?SIZE\s+([0-9.]+)\s+BY\s+([0-9.]+)", text, re.S | re.M)
    if not found:
        raise ViewError(f"{lef}: no site {name}")
    return float(found.group(1)), float(found.group(2))


# abstract grid report
# A table of orientation, axis, grid kind, first origin and step, where a step of "none" gives the layers that
# disagree, and a line naming the legal orientations. The placement grid is the one that keeps tracks and rows.
def read_grid_report(path):
    orientations = None
    steps = {}
    reasons = {}
    for number, line in enumerate(Path(path).read_text().splitlines(), 1):
        words = line.split()
        if not words or words[0] == "orientation":
            continue
        if words[:2] == ["legal", "orientations"]:
            orientations = words[2:]
        elif len(words) >= 5 and words[1] in ("x", "y") and words[2] == "placement":
            if words[3] == "none":
                reasons.setdefault(words[0], []).append(f"{words[1]} {' '.join(words[4:])}".strip())
            else:
                steps[(words[0], words[1])] = float(words[4])
        elif len(words) >= 4 and words[1] in ("x", "y"):
            continue
        elif words[0] in ("reserved", "straps", "pins"):
            continue
        else:
            raise ViewError(f"{path}:{number}: unparsed line: {line}")
    if orientations is None or ("R0", "x") not in steps or ("R0", "y") not in steps:
        raise ViewError(f"{path}: no legal orientations or R0 placement step found")
    return orientations, (steps[("R0", "x")], steps[("R0", "y")]), reasons


def bits(pins, base):
    found = []
    for name in pins:
        match = re.fullmatch(re.escape(base) + r"(?:\[(\d+)\])?", name)
        if match:
            found.append((int(match.group(1)) if match.group(1) else None, name))
    return [name for index, name in sorted(found, key=lambda item: -1 if item[0] is None else item[0])]


def flat(name):
    return re.sub(r"[\[\]]", "_", name).strip("_")


def netlist(macro, pins, instances, bus_nets):
    ports = ["input clk", "input rst_n", "output bus_out"]
    cells = []
    wires = []

    def wire(name):
        wires.append(name)
        return name

    handled = set()
    for name, pin in pins.items():
        if pin["use"] in ("POWER", "GROUND"):
            handled.add(name)
    for inst in instances:
        links = {}
        suffix = "" if inst == "u_cnr" else "_" + inst

        # stream in
        for name, pin in pins.items():
            if not name.startswith("s_axis_"):
                continue
            field = flat(name[len("s_axis_"):])
            if pin["direction"] == "INPUT":
                source = f"color_{field}{suffix}"
                ports.append(f"input {source}")
                net = wire(f"s_axis_{field}{suffix}")
                cells.append(f"  {FLOP} color_reg_{field}{suffix} (.CLK(clk), .D({source}), .QN({net}));")
            elif pin["direction"] == "OUTPUT":
                target = f"color_ready{suffix}"
                ports.append(f"output {target}")
                net = wire(f"s_axis_{field}{suffix}")
                cells.append(f"  {FLOP} color_ready_reg{suffix} (.CLK(clk), .D({net}), .QN({target}));")
            else:
                raise ViewError(f"{name}: direction {pin['direction']}")
            links[name] = net
            handled.add(name)

        # stream out
        for name, pin in pins.items():
            if not name.startswith("m_axis_"):
                continue
            field = flat(name[len("m_axis_"):])
            if pin["direction"] == "OUTPUT":
                target = f"sharp_{field}{suffix}"
                ports.append(f"output {target}")
                net = wire(f"m_axis_{field}{suffix}")
                cells.append(f"  {FLOP} sharp_reg_{field}{suffix} (.CLK(clk), .D({net}), .QN({target}));")
            elif pin["direction"] == "INPUT":
                source = f"sharp_ready{suffix}"
                ports.append(f"input {source}")
                net = wire(f"m_axis_{field}{suffix}")
                cells.append(f"  {FLOP} sharp_ready_reg{suffix} (.CLK(clk), .D({source}), .QN({net}));")
            else:
                raise ViewError(f"{name}: direction {pin['direction']}")
            links[name] = net
            handled.add(name)

        # clock, reset and scan
        links["clk"] = "clk"
        handled.add("clk")
        net = wire(f"block_rst_n{suffix}")
        cells.append(f"  {BUFFER} reset_buffer{suffix} (.A(rst_n), .Y({net}));")
        links["rst_n"] = net
        handled.add("rst_n")
        for name in bits(pins, "scan_en") + bits(pins, "scan_in"):
            net = wire(f"{flat(name)}_low{suffix}")
            cells.append(f"  {TIE_LOW} tie_{flat(name)}{suffix} (.L({net}));")
            links[name] = net
            handled.add(name)
        for name in bits(pins, "scan_out"):
            handled.add(name)

        missing = sorted(set(pins) - handled)
        if missing:
            raise ViewError(f"pins with no rule in the parent: {' '.join(missing)}")
        groups = {}
        for name, net in links.items():
            base, _, index = name.partition("[")
            groups.setdefault(base, []).append((int(index.rstrip("]")) if index else -1, net))
        connections = []
        for base, members in sorted(groups.items()):
            if len(members) == 1 and members[0][0] < 0:
                connections.append(f".{base}({members[0][1]})")
            else:
                connections.append(f".{base}({{{', '.join(net for index, net in sorted(members, reverse=True))}}})")
        connections = ", ".join(connections)
        cells.append(f"  {macro} {inst} ({connections});")

    # buses over the block
    # Each flop of the north row toggles and drives one flop of the south row, so that a bus net has its
    # driver and one of its two loads in one cell north of the block. The last south flop drives a port.
    for index in range(bus_nets):
        net = wire(f"bus_{index}")
        cells.append(f"  {FLOP} bus_north_{index} (.CLK(clk), .D({net}), .QN({net}));")
    for index in range(bus_nets):
        target = "bus_out" if index == bus_nets - 1 else ""
        cells.append(f"  {FLOP} bus_south_{index} (.CLK(clk), .D(bus_{index}), .QN({target}));")

    names = [port.split()[1] for port in ports]
    lines = [f"module isp_pipe_trial ({', '.join(names)});"]
    lines += [f"  {port};" for port in ports]
    lines += [f"  wire {name};" for name in wires]
    lines += cells
    lines.append("endmodule")
    return "\n".join(lines) + "\n"


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--views", required=True)
    parser.add_argument("--platform", required=True)
    parser.add_argument("--bus-nets", type=int, default=256)
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    views = Path(args.views)
    macro, (width, height), pins = read_abstract(views / "esfahan_cnr.lef")
    platform = Path(args.platform)
    site = site_size(platform / "lef" / "asap7sc7p5t_28_R_1x_220121a.lef", "asap7sc7p5t")
    step = kit_step(platform / "openRoad" / "make_tracks.tcl", site)

    # orientation and step
    # A second, mirrored instance is added only where the abstract's grid report lists a mirrored orientation.
    # Without a report the block stands as delivered, on the kit's own step.
    report = views / "abstract_grid.txt"
    mirrored = []
    if report.exists():
        orientations, report_step, reasons = read_grid_report(report)
        if "R0" not in orientations:
            raise ViewError(f"{report}: R0 is not a legal orientation ({' '.join(orientations)})")
        for axis, kit, given in zip("xy", step, report_step):
            if abs(given / kit - round(given / kit)) > 1e-6:
                raise ViewError(f"{report}: origin step {given} in {axis} is off the kit's track step {kit}")
        step = report_step
        mirrored = [name for name in orientations if name in ("MX", "MY")]
        print(f"grid report: legal orientations {' '.join(orientations)}, origin step {step[0]} x {step[1]} um")
        for name in ("MX", "MY"):
            if name not in orientations:
                print(f"no mirrored instance in {name}: {'; '.join(reasons.get(name, ['not listed as legal']))}")
    else:
        print(f"no grid report in {views}: one instance on the kit's step {step[0]} x {step[1]} um")

    west = MARGIN_X_STEPS * step[0]
    south = MARGIN_Y_STEPS * step[1]
    instances = [("u_cnr", west, south, "R0")]
    die_height = 2 * south + height
    if mirrored:
        # the mirrored instance stands north of the first, one margin apart
        north_origin = south + height + 2 * south
        instances.append(("u_cnr_mirror", west, north_origin, mirrored[0]))
        die_height = north_origin + height + south
    die_width = 2 * west + width
    for name, x, y, orient in instances:
        for value, pitch in ((x, step[0]), (y, step[1])):
            if abs(value / pitch - round(value / pitch)) > 1e-6:
                raise ViewError(f"{name} origin {x} {y} is off the step")

    out = Path(args.out)
    out.mkdir(parents=True, exist_ok=True)
    (out / "parent.v").write_text(netlist(macro, pins, [inst[0] for inst in instances], args.bus_nets))
    with open(out / "parent_floorplan.tcl", "w") as script:
        script.write(f"set macro_master {macro}\n")
        script.write(f"set die_area {{0 0 {die_width:.3f} {die_height:.3f}}}\n")
        script.write(f"set origin_step {{{step[0]:.3f} {step[1]:.3f}}}\n")
        script.write(f"set bus_nets {args.bus_nets}\n")
        script.write("set blocks {\n")
        for name, x, y, orient in instances:
            script.write(f"  {{{name} {x:.3f} {y:.3f} {orient}}}\n")
        script.write("}\n")
    print(f"parent: {len(instances)} block instance(s), die {die_width:.2f} x {die_height:.2f} um, "
          f"{args.bus_nets} bus nets over the block")


if __name__ == "__main__":
    try:
        main()
    except (ViewError, OSError, ValueError) as error:
        print(f"FAIL parent: {error}")
        sys.exit(1)
