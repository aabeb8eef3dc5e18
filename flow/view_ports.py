import argparse
import re
import sys
from pathlib import Path

CORNERS = ("SS", "TT", "FF")
CLOCK = "clk"
OUTPUTS = ("m_axis_tdata", "m_axis_tvalid", "m_axis_tlast", "m_axis_tuser", "s_axis_tready")
INPUTS = ("s_axis_tdata", "s_axis_tvalid", "s_axis_tlast", "s_axis_tuser", "m_axis_tready")
BUSES = ("m_axis_tdata", "m_axis_tuser", "s_axis_tdata", "s_axis_tuser")

# m_axis_tdata[31:30] are tied low, so the model gives them no arc.
TIED = {"m_axis_tdata": {30, 31}}

DELAY_TYPES = {"rising_edge", "falling_edge", "combinational"}
CONSTRAINT_TYPES = {
    "setup_rising", "setup_falling", "hold_rising", "hold_falling",
    "recovery_rising", "recovery_falling", "removal_rising", "removal_falling",
}
TREE_TYPES = {"min_clock_tree_path", "max_clock_tree_path"}

INDEX_NAMES = {
    "total_output_net_capacitance": ("load", "capacitance"),
    "input_net_transition": ("input slew", "time"),
    "related_pin_transition": ("clock slew", "time"),
    "constrained_pin_transition": ("data slew", "time"),
}
TIME_UNITS = {"1ps": 1.0, "1ns": 1000.0}
CAPACITANCE_UNITS = {"ff": 1.0, "pf": 1000.0}

PUNCTUATION = set("(){}:;,\n")
TOKEN = re.compile(r'"(?:[^"\\]|\\.)*"|[(){}:;,]|\n|[^\s(){}:;,"]+')


class ViewError(Exception):
    pass


class Group:
    def __init__(self, kind, arguments, line):
        self.kind = kind
        self.arguments = arguments
        self.line = line
        self.attributes = {}
        self.complex = {}
        self.groups = []

    def name(self):
        if len(self.arguments) != 1:
            raise ViewError(f"line {self.line}: {self.kind} group without a single name")
        return self.arguments[0]

    def children(self, kind):
        return [group for group in self.groups if group.kind == kind]

    def attribute(self, key):
        if key not in self.attributes:
            raise ViewError(f"line {self.line}: {self.kind}({','.join(self.arguments)}) has no {key}")
        return self.attributes[key]


def unquote(word):
    return word[1:-1] if word.startswith('"') else word


def tokens(text):
    text = re.sub(r"/\*.*?\*/", lambda match: "\n" * match.group(0).count("\n"), text, flags=re.S)
    text = text.replace("\\\n", " ")
    line = 1
    position = 0
    for match in TOKEN.finditer(text):
        gap = text[position:match.start()]
        if gap.strip():
            raise ViewError(f"line {line}: cannot read {gap.strip()!r}")
        line += gap.count("\n")
        position = match.end()
        word = match.group(0)
        yield word, line
        line += word.count("\n")
    if text[position:].strip():
        raise ViewError(f"line {line}: cannot read {text[position:].strip()!r}")


def parse(text):
    stream = list(tokens(text))
    index = 0

    def peek():
        return stream[index] if index < len(stream) else (None, stream[-1][1] if stream else 0)

    def take(expected=None):
        nonlocal index
        word, line = peek()
        if word is None:
            raise ViewError("unexpected end of file")
        if expected is not None and word != expected:
            raise ViewError(f"line {line}: expected {expected!r}, found {word!r}")
        index += 1
        return word, line

    def skip_newlines():
        while peek()[0] == "\n":
            take()

    def statements(group):
        while True:
            skip_newlines()
            word, line = peek()
            if word == "}" or word is None:
                return
            if word in PUNCTUATION:
                raise ViewError(f"line {line}: unexpected {word!r}")
            take()
            skip_newlines()
            mark, mark_line = take()
            if mark == ":":
                value, _ = take()
                if value in PUNCTUATION:
                    raise ViewError(f"line {mark_line}: {word} has no value")
                end, end_line = take()
                if end not in (";", "\n"):
                    raise ViewError(f"line {end_line}: expected the end of {word}, found {end!r}")
                group.attributes[word] = unquote(value)
            elif mark == "(":
                arguments = []
                while peek()[0] != ")":
                    value, value_line = take()
                    if value in PUNCTUATION - {","}:
                        raise ViewError(f"line {value_line}: unexpected {value!r} in {word}(...)")
                    if value != ",":
                        arguments.append(unquote(value))
                take(")")
                end, end_line = take()
                if end == "{":
                    child = Group(word, arguments, line)
                    statements(child)
                    take("}")
                    group.groups.append(child)
                elif end in (";", "\n"):
                    group.complex.setdefault(word, []).append(arguments)
                else:
                    raise ViewError(f"line {end_line}: expected '{{' or ';' after {word}(...), found {end!r}")
            else:
                raise ViewError(f"line {mark_line}: expected ':' or '(' after {word}, found {mark!r}")

    root = Group("file", [], 1)
    statements(root)
    skip_newlines()
    if peek()[0] is not None:
        raise ViewError(f"line {peek()[1]}: unexpected {peek()[0]!r}")
    libraries = root.children("library")
    if len(libraries) != 1 or len(root.groups) != 1 or root.attributes or root.complex:
        raise ViewError("expected exactly one library group")
    return libraries[0]


def numbers(text, line):
    try:
        return [float(value) for value in text.replace(",", " ").split()]
    except ValueError:
        raise ViewError(f"line {line}: not a list of numbers: {text!r}") from None


def single(values, what, line):
    if len(values) != 1:
        raise ViewError(f"line {line}: expected one {what}, found {len(values)}")
    return values[0]


class Library:
    def __init__(self, path, corner, design):
        self.path = path
        library = parse(path.read_text())
        expected = f"{design}_{corner}"
        if library.name() != expected:
            raise ViewError(f"library {library.name()}, expected {expected}")
        self.time = TIME_UNITS.get(library.attribute("time_unit").lower())
        if self.time is None:
            raise ViewError(f"unknown time_unit {library.attribute('time_unit')}")
        load_unit = single(library.complex.get("capacitive_load_unit", []), "capacitive_load_unit", library.line)
        if len(load_unit) != 2 or load_unit[1].lower() not in CAPACITANCE_UNITS:
            raise ViewError(f"unknown capacitive_load_unit {load_unit}")
        self.capacitance = float(load_unit[0]) * CAPACITANCE_UNITS[load_unit[1].lower()]
        self.templates = {}
        for template in library.children("lu_table_template"):
            variables = [template.attribute(f"variable_{axis}") for axis in (1, 2, 3)
                         if f"variable_{axis}" in template.attributes]
            self.templates[template.name()] = (variables, template)
        cells = [cell for cell in library.children("cell") if cell.name() == design]
        self.cell = single(cells, f"cell {design}", library.line)
        self.widths = {}
        for kind in library.children("type"):
            self.widths[kind.name()] = int(kind.attribute("bit_width"))
        self.pins = {}
        for pin in self.cell.children("pin"):
            self.add_pin(pin)
        for bus in self.cell.children("bus"):
            for pin in bus.children("pin"):
                self.add_pin(pin)
        self.arcs = {name: [self.arc(pin, timing) for timing in pin.children("timing")]
                     for name, pin in self.pins.items()}

    def add_pin(self, pin):
        if pin.name() in self.pins:
            raise ViewError(f"line {pin.line}: pin {pin.name()} given twice")
        self.pins[pin.name()] = pin

    def table(self, group):
        template = single(group.arguments, "template", group.line)
        values = group.complex.get("values")
        values = single(values, "values", group.line) if values else None
        if values is None:
            raise ViewError(f"line {group.line}: {group.kind} has no values")
        if template == "scalar":
            if group.complex.keys() - {"values"}:
                raise ViewError(f"line {group.line}: scalar {group.kind} with an index")
            return single(numbers(single(values, "row", group.line), group.line), "value", group.line), "scalar"
        if template not in self.templates:
            raise ViewError(f"line {group.line}: unknown template {template}")
        variables, template_group = self.templates[template]
        axes = []
        for axis, variable in enumerate(variables, 1):
            key = f"index_{axis}"
            source = group if key in group.complex else template_group
            index = numbers(single(single(source.complex.get(key, []), key, source.line), "list", source.line),
                            source.line)
            if not index or index != sorted(index):
                raise ViewError(f"line {group.line}: {key} of {group.kind} is empty or not ascending")
            axes.append(index)
        if len(axes) == 1:
            rows = [numbers(single(values, "row", group.line), group.line)]
        elif len(axes) == 2:
            rows = [numbers(row, group.line) for row in values]
        else:
            raise ViewError(f"line {group.line}: {group.kind} has {len(axes)} axes")
        if len(rows) != (len(axes[0]) if len(axes) == 2 else 1) or \
                any(len(row) != len(axes[-1]) for row in rows):
            raise ViewError(f"line {group.line}: {group.kind} values do not fit its index")
        where = []
        for variable, index in zip(variables, axes):
            if variable not in INDEX_NAMES:
                raise ViewError(f"line {group.line}: unknown table variable {variable}")
            label, quantity = INDEX_NAMES[variable]
            if quantity == "time":
                where.append(f"{label} {index[0] * self.time:g} ps")
            else:
                where.append(f"{label} {index[0] * self.capacitance:g} fF")
        return rows[0][0], ", ".join(where)

    def arc(self, pin, timing):
        kind = timing.attribute("timing_type")
        if kind in DELAY_TYPES or kind in TREE_TYPES:
            names = ("cell_rise", "cell_fall")
        elif kind in CONSTRAINT_TYPES:
            names = ("rise_constraint", "fall_constraint")
        else:
            raise ViewError(f"line {timing.line}: pin {pin.name()} has an arc of unknown type {kind}")
        related = timing.attributes.get("related_pin")
        if kind not in TREE_TYPES and related is None:
            raise ViewError(f"line {timing.line}: {kind} arc of {pin.name()} has no related_pin")
        values = []
        where = set()
        for name in names:
            table = single(timing.children(name), name, timing.line)
            value, index = self.table(table)
            values.append(value * self.time)
            where.add(index)
        return {"type": kind, "related": related, "rise": values[0], "fall": values[1],
                "index": single(sorted(where), "index for rise and fall", timing.line)}

    def bits(self, port):
        if port in BUSES:
            if port not in self.widths:
                raise ViewError(f"{self.path}: no bus type for {port}")
            names = {int(match.group(1)): name for name in self.pins
                     if (match := re.fullmatch(re.escape(port) + r"\[(\d+)\]", name))}
            if set(names) != set(range(self.widths[port])):
                raise ViewError(f"{self.path}: {port} has {len(names)} bits of {self.widths[port]}")
            for bit in TIED.get(port, ()):
                if self.pins[names[bit]].children("timing"):
                    raise ViewError(f"{self.path}: {names[bit]} is tied but has a timing arc")
            return [names[bit] for bit in sorted(names) if bit not in TIED.get(port, ())]
        if port not in self.pins:
            raise ViewError(f"{self.path}: port {port} missing")
        return [port]

    def worst(self, port, kind):
        values = []
        where = set()
        for bit in self.bits(port):
            arcs = [arc for arc in self.arcs[bit] if arc["type"] == kind and arc["related"] == CLOCK]
            arc = single(arcs, f"{kind} arc from {CLOCK} on {bit} in {self.path.name}", self.pins[bit].line)
            values += [arc["rise"], arc["fall"]]
            where.add(arc["index"])
        return max(values), where

    def tree(self, kind):
        if CLOCK not in self.pins:
            raise ViewError(f"{self.path}: port {CLOCK} missing")
        arcs = [arc for arc in self.arcs[CLOCK] if arc["type"] == kind]
        arc = single(arcs, f"{kind} arc on {CLOCK} in {self.path.name}", self.pins[CLOCK].line)
        return arc["rise"], arc["fall"]


def port_label(port, library):
    if port not in BUSES:
        return port
    timed = set(range(library.widths[port])) - TIED.get(port, set())
    if timed != set(range(min(timed), max(timed) + 1)):
        raise ViewError(f"the timed bits of {port} are not one range")
    return f"{port}[{max(timed)}:{min(timed)}]"


def rows(libraries):
    found = []
    for kind, label in (("min_clock_tree_path", "min clock-tree path, rise / fall"),
                        ("max_clock_tree_path", "max clock-tree path, rise / fall")):
        cells = [" / ".join(f"{value:.1f}" for value in library.tree(kind)) for library in libraries]
        found.append([CLOCK, label, "scalar", *cells])
    checks = [(port, "rising_edge", "clock to output") for port in OUTPUTS]
    for port in INPUTS:
        checks += [(port, "setup_rising", "setup"), (port, "hold_rising", "hold")]
    checks += [("scan_en", "setup_rising", "setup, shift mode"), ("scan_en", "hold_rising", "hold, shift mode")]
    for port, kind, label in checks:
        cells = []
        where = set()
        for library in libraries:
            value, index = library.worst(port, kind)
            cells.append(f"{value:.1f}")
            where |= index
        found.append([port_label(port, libraries[0]), label, "; ".join(sorted(where)), *cells])
    return found


def table(found):
    lines = [
        ".. list-table:: Port timing of the hand-off views (ps), worst over bits and edges at each table's smallest index",
        "   :header-rows: 1",
        "",
        "   * - Port",
        "     - Timing",
        "     - Table index",
        *[f"     - {corner}" for corner in CORNERS],
    ]
    for row in found:
        lines.append(f"   * - ``{row[0]}``")
        lines += [f"     - {cell}" for cell in row[1:]]
    return "\n".join(lines)


def main():
    parser = argparse.ArgumentParser(description="Port timing table from the hand-off Liberty views.")
    parser.add_argument("views", type=Path, help="folder with DESIGN_SS.lib, DESIGN_TT.lib and DESIGN_FF.lib")
    parser.add_argument("--design", default="esfahan_cnr")
    arguments = parser.parse_args()
    libraries = []
    try:
        for corner in CORNERS:
            path = arguments.views / f"{arguments.design}_{corner}.lib"
            if not path.is_file():
                raise ViewError(f"{path} not found")
            try:
                libraries.append(Library(path, corner, arguments.design))
            except ViewError as error:
                raise ViewError(f"{path}: {error}") from None
        print(table(rows(libraries)))
    except ViewError as error:
        print(f"view_ports: {error}", file=sys.stderr)
        return 1
    return 0


if __name__ == "__main__":
    sys.exit(main())
