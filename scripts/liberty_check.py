#!/usr/bin/env python3
import argparse
import bisect
import re
import sys
from collections import defaultdict

TOLERANCE_NS = 0.020
TOLERANCE_SHARE = 0.02

TABLE_COLUMNS = ["port", "check", "clock", "edge", "value_ns", "clock_slew_ns", "port_slew_ns", "net_load_pf"]
COMPARED = {"setup", "hold", "clock_to_output_max", "clock_to_output_min"}
UNTIMED = {"clock", "none"}
CLOCK_PIN_TYPES = {"min_pulse_width", "minimum_period", "min_clock_tree_path", "max_clock_tree_path"}
TIME_UNITS = {"1ns": 1.0, "1ps": 1e-3, "10ps": 1e-2, "100ps": 1e-1}
CAP_UNITS = {"pf": 1.0, "ff": 1e-3}


class InputError(Exception):
    pass


# LIBERTY READER
TOKEN = re.compile(r'"(?:[^"\\]|\\.)*"|[A-Za-z0-9_.+\-!\[\]\'/]+|[(){}:;,]')
SPACE = re.compile(r'(?:\s+|\\\n|/\*.*?\*/)+', re.S)


def tokenize(text, path):
    position = 0
    while True:
        skip = SPACE.match(text, position)
        if skip:
            position = skip.end()
        if position >= len(text):
            return
        match = TOKEN.match(text, position)
        if not match:
            line = text.count("\n", 0, position) + 1
            raise InputError(f"{path}:{line}: unreadable text {text[position:position + 20]!r}")
        yield match.group(0), position
        position = match.end()


class Group:
    def __init__(self, kind, args):
        self.kind = kind
        self.args = args
        self.attributes = {}
        self.complex = defaultdict(list)
        self.groups = []

    def children(self, kind):
        return [group for group in self.groups if group.kind == kind]

    def name(self):
        return unquote(self.args[0]) if self.args else ""


def unquote(word):
    return word[1:-1] if len(word) >= 2 and word[0] == word[-1] == '"' else word


def parse_liberty(path):
    with open(path) as handle:
        text = handle.read()
    items = list(tokenize(text, path))
    position = 0

    def line_of(offset):
        return text.count("\n", 0, offset) + 1 if isinstance(offset, int) else offset

    def expect(token):
        nonlocal position
        if position >= len(items) or items[position][0] != token:
            found = items[position] if position < len(items) else ("end of file", "end")
            raise InputError(f"{path}:{line_of(found[1])}: expected {token!r}, found {found[0]!r}")
        position += 1

    def statement(parent):
        nonlocal position
        word, offset = items[position]
        if word in ("(", ")", "{", "}", ":", ";", ","):
            raise InputError(f"{path}:{line_of(offset)}: unexpected {word!r}")
        position += 1
        if position < len(items) and items[position][0] == ":":
            position += 1
            value, _ = items[position]
            position += 1
            expect(";")
            if word in parent.attributes:
                raise InputError(f"{path}:{line_of(offset)}: {word} given twice in one group")
            parent.attributes[word] = unquote(value)
            return
        expect("(")
        args = []
        while items[position][0] != ")":
            argument, offset = items[position]
            if argument in ("(", "{", "}", ":", ";"):
                raise InputError(f"{path}:{line_of(offset)}: unexpected {argument!r} in the arguments of {word}")
            if argument != ",":
                args.append(argument)
            position += 1
        expect(")")
        if position < len(items) and items[position][0] == "{":
            position += 1
            group = Group(word, args)
            while items[position][0] != "}":
                statement(group)
            expect("}")
            parent.groups.append(group)
        else:
            expect(";")
            parent.complex[word].append([unquote(arg) for arg in args])

    top = Group("file", [])
    try:
        while position < len(items):
            statement(top)
    except IndexError:
        raise InputError(f"{path}: ends inside a statement")
    libraries = top.children("library")
    if len(libraries) != 1:
        raise InputError(f"{path}: {len(libraries)} library groups")
    return libraries[0]


def numbers(text, where):
    try:
        return [float(value) for value in text.split(",")]
    except ValueError:
        raise InputError(f"{where}: unreadable numbers {text!r}")


class Table:
    def __init__(self, group, templates, where):
        template_name = group.name()
        self.variables = []
        self.indices = []
        if template_name != "scalar":
            if template_name not in templates:
                raise InputError(f"{where}: unknown table template {template_name}")
            template = templates[template_name]
            for number in (1, 2, 3):
                variable = template.attributes.get(f"variable_{number}")
                if variable is None:
                    break
                index = group.complex.get(f"index_{number}") or template.complex.get(f"index_{number}")
                if not index:
                    raise InputError(f"{where}: no index_{number} for {variable}")
                self.variables.append(variable)
                self.indices.append(numbers(index[0][0], where))
        rows = group.complex.get("values")
        if not rows:
            raise InputError(f"{where}: table without values")
        self.values = [numbers(row, where) for row in rows[0]]
        shape = [len(index) for index in self.indices]
        if len(self.variables) > 2:
            raise InputError(f"{where}: tables of three variables are not read")
        if len(shape) == 2 and (len(self.values) != shape[0] or any(len(row) != shape[1] for row in self.values)):
            raise InputError(f"{where}: values do not fit the {shape[0]} x {shape[1]} index")
        if len(shape) == 1:
            self.values = self.values[0] if len(self.values) == 1 else [row[0] for row in self.values]
            if len(self.values) != shape[0]:
                raise InputError(f"{where}: values do not fit the index of {shape[0]}")
        if not shape and (len(self.values) != 1 or len(self.values[0]) != 1):
            raise InputError(f"{where}: scalar table with more than one value")
        self.where = where

    def at(self, conditions):
        if not self.variables:
            return self.values[0][0]
        points = []
        for variable in self.variables:
            if variable not in conditions:
                raise InputError(f"{self.where}: no condition for table variable {variable}")
            points.append(conditions[variable])
        if len(points) == 1:
            return interpolate(self.indices[0], self.values, points[0])
        column = [interpolate(self.indices[1], row, points[1]) for row in self.values]
        return interpolate(self.indices[0], column, points[0])


# Linear between the two nearest index points, and beyond the ends along the last segment.
def interpolate(index, values, point):
    if len(index) == 1:
        return values[0]
    upper = min(max(bisect.bisect_right(index, point), 1), len(index) - 1)
    lower = upper - 1
    share = (point - index[lower]) / (index[upper] - index[lower])
    return values[lower] + share * (values[upper] - values[lower])


def timing_kind(group):
    kind = group.attributes.get("timing_type", "combinational")
    if kind == "setup_rising":
        return "setup"
    if kind == "hold_rising":
        return "hold"
    if kind == "rising_edge":
        # The model's writer puts the early arc beside the late one and marks it with an sdf_cond.
        return "clock_to_output_min" if "sdf_cond" in group.attributes else "clock_to_output_max"
    return kind


# Scales to ns and pF, table templates and the pins of a timing model's one cell, bus bits included.
def model_cell(library, path):
    time_unit = library.attributes.get("time_unit")
    if time_unit not in TIME_UNITS:
        raise InputError(f"{path}: time unit {time_unit!r} is not read")
    load_unit = library.complex.get("capacitive_load_unit")
    if not load_unit or len(load_unit[0]) != 2 or load_unit[0][1].lower() not in CAP_UNITS:
        raise InputError(f"{path}: capacitive load unit {load_unit!r} is not read")
    time_scale = TIME_UNITS[time_unit]
    load_scale = float(load_unit[0][0]) * CAP_UNITS[load_unit[0][1].lower()]
    templates = {group.name(): group for group in library.children("lu_table_template")}
    cells = library.children("cell")
    if len(cells) != 1:
        raise InputError(f"{path}: {len(cells)} cells, the model must have one")
    pins = {}
    for pin in cells[0].children("pin") + [pin for bus in cells[0].children("bus") for pin in bus.children("pin")]:
        pins[pin.name()] = pin
    return time_scale, load_scale, templates, pins


def read_model(path):
    library = parse_liberty(path)
    if not library.name():
        raise InputError(f"{path}: the library has no name")
    time_scale, load_scale, templates, pins = model_cell(library, path)
    arcs = {}
    ports = set()
    clock_pin_groups = 0
    clock_loads = {}
    for name, pin in pins.items():
        ports.add(name)
        if pin.attributes.get("clock") == "true":
            try:
                clock_loads[name] = float(pin.attributes["capacitance"]) * load_scale
            except (KeyError, ValueError):
                raise InputError(f"{path}: clock pin {name} has no readable capacitance")
        for timing in pin.children("timing"):
            where = f"{path}: pin {name}"
            kind = timing_kind(timing)
            if kind in CLOCK_PIN_TYPES and pin.attributes.get("clock") == "true":
                clock_pin_groups += 1
                continue
            if kind not in COMPARED:
                raise InputError(f"{where}: timing type {timing.attributes.get('timing_type', 'combinational')} is not compared")
            clock = unquote(timing.attributes.get("related_pin", ""))
            if not clock:
                raise InputError(f"{where}: {kind} arc without a related pin")
            key = (name, kind, clock)
            if key in arcs:
                raise InputError(f"{where}: two {kind} arcs from {clock}")
            prefix = "cell_" if kind.startswith("clock_to_output") else ""
            suffix = "" if prefix else "_constraint"
            tables = {}
            for edge in ("rise", "fall"):
                found = timing.children(f"{prefix}{edge}{suffix}")
                if len(found) > 1:
                    raise InputError(f"{where}: two {prefix}{edge}{suffix} tables in the {kind} arc")
                if found:
                    tables[edge] = Table(found[0], templates, f"{where} {kind} {edge}")
            if not tables:
                raise InputError(f"{where}: {kind} arc without tables")
            arcs[key] = tables
    # One late arc stands for both when the writer gives no early one.
    for (name, kind, clock), tables in list(arcs.items()):
        if kind == "clock_to_output_max" and (name, "clock_to_output_min", clock) not in arcs:
            arcs[(name, "clock_to_output_min", clock)] = tables
    return library.name(), ports, arcs, time_scale, load_scale, clock_pin_groups, clock_loads


# PORT TABLE
def read_ports(path):
    rows = []
    with open(path) as handle:
        lines = handle.read().splitlines()
    if not lines or lines[0].split("\t") != TABLE_COLUMNS:
        raise InputError(f"{path}:1: the header must be {' '.join(TABLE_COLUMNS)}")
    for number, line in enumerate(lines[1:], start=2):
        fields = line.split("\t")
        if len(fields) != len(TABLE_COLUMNS):
            raise InputError(f"{path}:{number}: {len(fields)} fields, not {len(TABLE_COLUMNS)}")
        row = dict(zip(TABLE_COLUMNS, fields))
        if row["check"] not in COMPARED | UNTIMED:
            raise InputError(f"{path}:{number}: unknown check {row['check']!r}")
        if row["check"] in COMPARED:
            if row["edge"] not in ("rise", "fall") or not row["clock"] or row["clock"] == "-":
                raise InputError(f"{path}:{number}: a {row['check']} row needs a clock and an edge")
            output = row["check"].startswith("clock_to_output")
            for column in ["value_ns", "clock_slew_ns", "net_load_pf" if output else "port_slew_ns"]:
                try:
                    row[column] = float(row[column])
                except ValueError:
                    raise InputError(f"{path}:{number}: unreadable {column} {row[column]!r}")
        rows.append(row)
    if len(rows) == 0:
        raise InputError(f"{path}: no rows")
    return rows


# COMPARISON
def port_group(name):
    return re.sub(r"\[\d+\]$", "", name)


def compare(label, lib_path, table_path, clock_pin_limit_pf):
    library, ports, arcs, time_scale, load_scale, clock_pin_groups, clock_loads = read_model(lib_path)
    rows = read_ports(table_path)
    faults = []
    results = defaultdict(list)
    table_ports = {row["port"] for row in rows}
    table_keys = set()
    for name in sorted(table_ports - ports):
        faults.append(f"{name}: in the port table, not in the Liberty")
    for name in sorted(ports - table_ports):
        faults.append(f"{name}: in the Liberty, not in the port table")
    for row in rows:
        if row["check"] in UNTIMED:
            continue
        key = (row["port"], row["check"], row["clock"])
        if key + (row["edge"],) in table_keys:
            faults.append(f"{row['port']}: {row['check']} {row['edge']} from {row['clock']} given twice in the port table")
        table_keys.add(key + (row["edge"],))
        tables = arcs.get(key)
        if tables is None:
            faults.append(f"{row['port']}: {row['check']} from {row['clock']} missing in the Liberty")
            continue
        table = tables.get(row["edge"])
        if table is None:
            faults.append(f"{row['port']}: {row['check']} {row['edge']} table missing in the Liberty")
            continue
        conditions = {
            "related_pin_transition": row["clock_slew_ns"] / time_scale,
            "input_net_transition": row["clock_slew_ns"] / time_scale,
        }
        if row["check"].startswith("clock_to_output"):
            conditions["total_output_net_capacitance"] = row["net_load_pf"] / load_scale
        else:
            conditions["constrained_pin_transition"] = row["port_slew_ns"] / time_scale
        model = table.at(conditions) * time_scale
        difference = model - row["value_ns"]
        bound = max(TOLERANCE_NS, TOLERANCE_SHARE * abs(row["value_ns"]))
        results[(port_group(row["port"]), row["check"])].append((difference, bound))
        if abs(difference) > bound:
            faults.append(f"{row['port']}: {row['check']} {row['edge']} from {row['clock']}: Liberty {model:.4f} ns, "
                          f"timer {row['value_ns']:.4f} ns, off by {difference * 1000:+.1f} ps")
    for (port, check, clock), tables in sorted(arcs.items()):
        for edge in sorted(tables):
            if (port, check, clock, edge) not in table_keys:
                faults.append(f"{port}: {check} {edge} from {clock} in the Liberty, missing in the port table")

    print(f"{label}: library {library} in {lib_path} against {table_path}")
    print(f"{'group':<16} {'check':<20} {'values':>6} {'worst ps':>9} {'mean ps':>9} {'over':>5}")
    for (group, check), pairs in sorted(results.items()):
        differences = [difference for difference, _ in pairs]
        worst = max(differences, key=abs)
        mean = sum(differences) / len(differences)
        over = sum(1 for difference, bound in pairs if abs(difference) > bound)
        print(f"{group:<16} {check:<20} {len(pairs):>6} {worst * 1000:>+9.1f} {mean * 1000:>+9.1f} {over:>5}")
    if not clock_loads:
        faults.append("no clock pin in the Liberty")
    for name, load in sorted(clock_loads.items()):
        print(f"{label}: clock pin {name} {load * 1000:.2f} fF (limit {clock_pin_limit_pf * 1000:.1f} fF)")
        if load > clock_pin_limit_pf:
            faults.append(f"{name}: clock pin load {load * 1000:.2f} fF over {clock_pin_limit_pf * 1000:.1f} fF")
    print(f"{label}: {sum(len(pairs) for pairs in results.values())} values compared, {clock_pin_groups} clock pin groups "
          f"not compared, {len(faults)} faults")
    for fault in faults:
        print(f"FAIL {label} {fault}")
    return library, len(faults)


def main():
    parser = argparse.ArgumentParser(description="Compares each Liberty model with the timer's port table of its mode "
                                     "and corner.")
    parser.add_argument("--model", nargs=4, action="append", required=True,
                        metavar=("MODE", "CORNER", "LIBERTY", "PORTS"))
    parser.add_argument("--clock-pin-limit-ff", type=float, required=True,
                        help="largest capacitance of a clock pin in the models")
    args = parser.parse_args()
    print(f"tolerance: a difference fails where it exceeds {TOLERANCE_NS * 1000:.0f} ps and "
          f"{TOLERANCE_SHARE * 100:.0f}% of the timer's value")
    faults = 0
    owners = {}
    for mode, corner, lib_path, table_path in args.model:
        label = f"{mode} {corner}"
        try:
            library, found = compare(label, lib_path, table_path, args.clock_pin_limit_ff / 1000.0)
        except (InputError, OSError) as error:
            print(f"FAIL {label} {error}")
            faults += 1
            continue
        faults += found

        # The chip's timer loads the models side by side, so their library names must differ.
        if library in owners:
            print(f"FAIL {label} library {library} has the name of the {owners[library]} model")
            faults += 1
        owners.setdefault(library, label)
    if faults:
        print(f"liberty_check: FAIL, {faults} faults")
        return 1
    print("liberty_check: PASS")
    return 0


if __name__ == "__main__":
    sys.exit(main())
