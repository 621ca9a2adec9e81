#!/usr/bin/env python3
"""Compares the block's Liberty models with the flat timing at its ports."""

import re
import sys

SECTIONS = ("ports", "setup", "hold", "clock_to_output", "end")
KINDS = ("setup", "hold", "clock_to_output")
ARC_TYPES = {
    "setup_rising": ("setup", "rise"),
    "setup_falling": ("setup", "fall"),
    "hold_rising": ("hold", "rise"),
    "hold_falling": ("hold", "fall"),
    "rising_edge": ("clock_to_output", "rise"),
    "falling_edge": ("clock_to_output", "fall"),
}
CLOCK_TYPES = ("min_clock_tree_path", "max_clock_tree_path")
WORST_PORTS = 4

GROUP = re.compile(r'^(\w+)\s*\(\s*"?([^"()]*?)"?\s*\)\s*\{$')
COMPLEX = re.compile(r"^(\w+)\s*\((.*)\)\s*;$")
SIMPLE = re.compile(r"^(\w+)\s*:\s*(.*?)\s*;?$")
NUMBER = r"-?\d+(?:\.\d+)?(?:[eE][-+]?\d+)?"
FLAT_LINES = {
    "ports": re.compile(r"^(\S+) (\S+)( clock)?$"),
    "setup": re.compile(rf"^(\S+) (\S+) (rise|fall) ({NUMBER})$"),
    "hold": re.compile(rf"^(\S+) (\S+) (rise|fall) ({NUMBER})$"),
    "clock_to_output": re.compile(rf"^(\S+) (\S+) (rise|fall) ({NUMBER}) ({NUMBER})$"),
    "end": None,
}


class CheckError(Exception):
    pass


class Group:
    def __init__(self, kind, name, line):
        self.kind = kind
        self.name = name
        self.line = line
        self.attributes = {}
        self.children = []

    def attribute(self, key, path):
        if key not in self.attributes:
            raise CheckError(f"{path}:{self.line}: {self.kind}({self.name}) has no {key}")
        return self.attributes[key].strip('"')

    def find(self, kind):
        return [child for child in self.children if child.kind == kind]


def parse_liberty(path):
    root = Group("file", path, 0)
    stack = [root]
    with open(path) as handle:
        for number, raw in enumerate(handle, 1):
            line = raw.strip()
            if not line:
                continue
            match = GROUP.match(line)
            if match:
                group = Group(match.group(1), match.group(2), number)
                stack[-1].children.append(group)
                stack.append(group)
                continue
            if line == "}":
                if len(stack) == 1:
                    raise CheckError(f"{path}:{number}: '}}' closes no group")
                stack.pop()
                continue
            match = COMPLEX.match(line) or SIMPLE.match(line)
            if not match:
                raise CheckError(f"{path}:{number}: cannot parse '{line}'")
            stack[-1].attributes[match.group(1)] = match.group(2)
    if len(stack) != 1:
        raise CheckError(f"{path}: {stack[-1].kind}({stack[-1].name}) from line {stack[-1].line} is not closed")
    return root


def numbers(text, path, line):
    try:
        return [float(value) for value in text.strip('"').split(",")]
    except ValueError:
        raise CheckError(f"{path}:{line}: cannot read the numbers {text}") from None


def only(groups, what, path):
    if len(groups) != 1:
        raise CheckError(f"{path}: {len(groups)} {what} groups, where one is expected")
    return groups[0]


def read_model(path):
    """Ports, clock ports, arcs {(kind, port, clock, edge): value or tables} and pin capacitances of the model."""
    library = only(parse_liberty(path).find("library"), "library", path)
    if library.attribute("time_unit", path) != "1ps":
        raise CheckError(f"{path}: time unit {library.attributes['time_unit']}, not 1ps")
    if library.attribute("capacitive_load_unit", path).replace(" ", "") != "1,fF":
        raise CheckError(f"{path}: capacitance unit {library.attributes['capacitive_load_unit']}, not 1 fF")
    cell = only(library.find("cell"), "cell", path)
    pins = cell.find("pin") + [pin for bus in cell.find("bus") for pin in bus.find("pin")]
    if not pins:
        raise CheckError(f"{path}: cell {cell.name} has no pins")

    ports, clocks, arcs, capacitances = set(), set(), {}, {}
    for pin in pins:
        if pin.name in ports:
            raise CheckError(f"{path}:{pin.line}: pin {pin.name} appears twice")
        ports.add(pin.name)
        capacitances[pin.name] = numbers(pin.attribute("capacitance", path), path, pin.line)[0]
        for timing in pin.find("timing"):
            arc_type = timing.attribute("timing_type", path)
            if arc_type in CLOCK_TYPES:
                clocks.add(pin.name)
                continue
            if arc_type not in ARC_TYPES:
                raise CheckError(f"{path}:{timing.line}: pin {pin.name} has a {arc_type} arc, which is not compared")
            kind, edge = ARC_TYPES[arc_type]
            key = (kind, pin.name, timing.attribute("related_pin", path), edge)
            if key in arcs:
                raise CheckError(f"{path}:{timing.line}: a second {arc_type} arc from {key[2]} on {pin.name}")
            if kind == "clock_to_output":
                tables = []
                for table in timing.find("cell_rise") + timing.find("cell_fall"):
                    loads = numbers(table.attribute("index_1", path), path, table.line)
                    delays = numbers(table.attribute("values", path), path, table.line)
                    if len(loads) != len(delays) or len(loads) < 2:
                        raise CheckError(f"{path}:{table.line}: {table.kind} is not a table over the load")
                    tables.append((loads, delays))
                if not tables:
                    raise CheckError(f"{path}:{timing.line}: {arc_type} arc of {pin.name} has no delay table")
                arcs[key] = tables
            else:
                values = []
                for table in timing.find("rise_constraint") + timing.find("fall_constraint"):
                    if "index_1" in table.attributes:
                        raise CheckError(f"{path}:{table.line}: {table.kind} of {pin.name} is a table, not a scalar")
                    values += numbers(table.attribute("values", path), path, table.line)
                if len(values) not in (1, 2):
                    raise CheckError(f"{path}:{timing.line}: {arc_type} arc of {pin.name} has {len(values)} values")
                arcs[key] = max(values)
    return ports, clocks, arcs, capacitances


def read_flat(path):
    """Ports, clock ports, arcs {(kind, port, clock, edge): value} and output loads of the flat report."""
    sections = {}
    current = None
    with open(path) as handle:
        for number, raw in enumerate(handle, 1):
            line = raw.rstrip("\n")
            if not line.strip() or line.startswith("#"):
                continue
            header = re.fullmatch(r"\[(\w+)\]", line)
            if header:
                name = header.group(1)
                if name not in SECTIONS:
                    raise CheckError(f"{path}:{number}: unknown section [{name}]")
                if name in sections:
                    raise CheckError(f"{path}:{number}: section [{name}] appears twice")
                current = name
                sections[name] = []
                continue
            if current is None or current == "end":
                raise CheckError(f"{path}:{number}: '{line}' stands outside a section")
            match = FLAT_LINES[current].match(line)
            if not match:
                raise CheckError(f"{path}:{number}: cannot parse '{line}' in [{current}]")
            sections[current].append(match.groups())
    missing = [name for name in SECTIONS if name not in sections]
    if missing:
        raise CheckError(f"{path}: section{'s' if len(missing) > 1 else ''} "
                         f"{', '.join(f'[{name}]' for name in missing)} missing")

    ports = {fields[0] for fields in sections["ports"]}
    if len(ports) != len(sections["ports"]):
        raise CheckError(f"{path}: a port appears twice in [ports]")
    clocks = {fields[0] for fields in sections["ports"] if fields[2]}
    arcs, loads = {}, {}
    for kind in KINDS:
        for fields in sections[kind]:
            key = (kind, fields[0], fields[1], fields[2])
            if key in arcs:
                raise CheckError(f"{path}: {kind} of {fields[0]} from {fields[1]} appears twice")
            arcs[key] = float(fields[3])
            if kind == "clock_to_output":
                loads[fields[0]] = float(fields[4])
    return ports, clocks, arcs, loads


def interpolate(loads, delays, load):
    """Linear in the load, and extended from the end segments, as a timer reads a table."""
    index = 1
    while index < len(loads) - 1 and load > loads[index]:
        index += 1
    x0, x1 = loads[index - 1], loads[index]
    y0, y1 = delays[index - 1], delays[index]
    return y0 + (y1 - y0) * (load - x0) / (x1 - x0)


def listing(items):
    items = sorted(items)
    shown = ", ".join(" ".join(item) if isinstance(item, tuple) else item for item in items[:6])
    return shown + (f" and {len(items) - 6} more" if len(items) > 6 else "")


def compare(label, model_path, flat_path):
    """Prints the comparison of one corner and mode, and returns the largest difference of each kind."""
    model_ports, model_clocks, model_arcs, capacitances = read_model(model_path)
    flat_ports, flat_clocks, flat_arcs, loads = read_flat(flat_path)

    problems = []
    if model_ports - flat_ports:
        problems.append(f"ports missing from the flat timing: {listing(model_ports - flat_ports)}")
    if flat_ports - model_ports:
        problems.append(f"ports missing from the model: {listing(flat_ports - model_ports)}")
    if model_clocks != flat_clocks:
        problems.append(f"clock ports differ: model {listing(model_clocks)}, flat {listing(flat_clocks)}")
    if set(model_arcs) - set(flat_arcs):
        problems.append(f"arcs missing from the flat timing: {listing(set(model_arcs) - set(flat_arcs))}")
    if set(flat_arcs) - set(model_arcs):
        problems.append(f"arcs missing from the model: {listing(set(flat_arcs) - set(model_arcs))}")
    if problems:
        raise CheckError("; ".join(problems))

    # A timer adds the model pin's own capacitance, which is the block's wire to the pin, to the
    # load outside, and reads the clock-to-output table at the sum.
    rows = []
    for key, flat in flat_arcs.items():
        model = model_arcs[key]
        if key[0] == "clock_to_output":
            load = loads[key[1]] + capacitances[key[1]]
            model = max(interpolate(loads_axis, delays, load) for loads_axis, delays in model)
        rows.append((key, model, flat, model - flat))

    print(f"{label}: {model_path} against {flat_path}, {len(model_ports)} ports in both (ps, model - flat)")
    largest = {}
    for kind in KINDS:
        kind_rows = sorted((row for row in rows if row[0][0] == kind), key=lambda row: -abs(row[3]))
        if not kind_rows:
            print(f"  {kind}: no arcs")
            continue
        key, model, flat, difference = kind_rows[0]
        largest[kind] = (difference, key[1])
        print(f"  {kind}: {len(kind_rows)} arcs, largest difference {difference:+.1f} ps at {key[1]}")
        for key, model, flat, difference in kind_rows[:WORST_PORTS]:
            print(f"    {key[1]:<20} {key[2]:<8} {key[3]:<5} model {model:8.1f}  flat {flat:8.1f}  {difference:+7.1f}")
    return largest


def main(arguments):
    if not arguments or len(arguments) % 3:
        print("usage: check_views.py LABEL MODEL.lib FLAT.txt [LABEL MODEL.lib FLAT.txt ...]", file=sys.stderr)
        return 2
    summary, failed = [], 0
    for index in range(0, len(arguments), 3):
        label, model_path, flat_path = arguments[index:index + 3]
        try:
            summary.append((label, compare(label, model_path, flat_path)))
        except (CheckError, OSError) as error:
            print(f"FAIL {label}: {error}")
            failed += 1

    print("\nLargest difference, model - flat (ps)")
    print(f"  {'corner/mode':<12} " + " ".join(f"{kind:>24}" for kind in KINDS))
    for label, largest in summary:
        cells = [f"{largest[kind][0]:+.1f} {largest[kind][1]}" if kind in largest else "none" for kind in KINDS]
        print(f"  {label:<12} " + " ".join(f"{cell:>24}" for cell in cells))
    print(f"{len(summary)} compared, {failed} failed")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main(sys.argv[1:]))
