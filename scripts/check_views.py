#!/usr/bin/env python3
"""Checks the hand-off views: timing models, stand-alone SDC and LVS netlist."""

import argparse
import re
import sys
from collections import Counter

# Timing models against flat timing
# Clock to output is timed late and early, at the SDC's loads and again with a load on every
# output. The late figure is judged on the model, the early one on the model for min analysis.
OUTPUTS = {
    "clock_to_output": ("late", "c2o"),
    "clock_to_output_min": ("early", "early c2o"),
    "loaded_clock_to_output": ("late", "c2o loaded"),
    "loaded_clock_to_output_min": ("early", "early c2o loaded"),
}
SECTIONS = ("ports", "setup", "hold") + tuple(OUTPUTS) + ("end",)
JUDGED = ("setup", "hold") + tuple(OUTPUTS)
CHECK_TABLES = {"rise_constraint": "rise", "fall_constraint": "fall"}
DELAY_TABLES = {"cell_rise": "rise", "cell_fall": "fall"}
ARC_TYPES = {
    "setup_rising": ("setup", "rise"),
    "setup_falling": ("setup", "fall"),
    "hold_rising": ("hold", "rise"),
    "hold_falling": ("hold", "fall"),
    "rising_edge": ("clock_to_output", "rise"),
    "falling_edge": ("clock_to_output", "fall"),
}
CLOCK_TYPES = ("min_clock_tree_path", "max_clock_tree_path")
MODEL_TOLERANCE = 1.0
WORST_PORTS = 4

# Stand-alone SDC against the final database's timing
SDC_TOLERANCE = 0.1
SDC_COMMANDS = {
    "create_clock", "create_generated_clock", "current_design", "group_path", "set_case_analysis",
    "set_clock_gating_check", "set_clock_groups", "set_clock_latency", "set_clock_sense",
    "set_clock_transition", "set_clock_uncertainty", "set_data_check", "set_disable_timing",
    "set_drive", "set_driving_cell", "set_false_path", "set_fanout_load", "set_ideal_latency",
    "set_ideal_network", "set_ideal_transition", "set_input_delay", "set_input_transition",
    "set_load", "set_logic_dc", "set_logic_one", "set_logic_zero", "set_max_capacitance",
    "set_max_delay", "set_max_fanout", "set_max_time_borrow", "set_max_transition",
    "set_min_capacitance", "set_min_delay", "set_min_pulse_width", "set_multicycle_path",
    "set_operating_conditions", "set_output_delay", "set_port_fanout_number",
    "set_propagated_clock", "set_resistance", "set_sense", "set_timing_derate", "set_units",
    "set_wire_load_mode", "set_wire_load_model",
}
SDC_QUERIES = {
    "all_clocks", "all_inputs", "all_outputs", "all_registers", "get_cells", "get_clocks",
    "get_lib_cells", "get_lib_pins", "get_nets", "get_pins", "get_ports", "list",
}
SLACK = re.compile(r"^worst slack (max|min) (\S+)$")
SESSION_START = "sdc_timing: libraries read"

# LVS netlist
SUPPLY_TYPES = ("POWER", "GROUND")
KEYWORDS = {"input", "output", "inout", "wire", "supply0", "supply1", "tri", "assign"}

GROUP = re.compile(r'^(\w+)\s*\(\s*"?([^"()]*?)"?\s*\)\s*\{$')
COMPLEX = re.compile(r"^(\w+)\s*\((.*)\)\s*;$")
SIMPLE = re.compile(r"^(\w+)\s*:\s*(.*?)\s*;?$")
NUMBER = r"-?\d+(?:\.\d+)?(?:[eE][-+]?\d+)?"
ARC_LINE = re.compile(rf"^(\S+) (\S+) (rise|fall) (rise|fall) ({NUMBER})$")
OUTPUT_LINE = re.compile(rf"^(\S+) (\S+) (rise|fall) (rise|fall) ({NUMBER}) ({NUMBER})$")
FLAT_LINES = {
    "ports": re.compile(r"^(\S+) (\S+)( clock)?$"),
    "setup": ARC_LINE,
    "hold": ARC_LINE,
    **{section: OUTPUT_LINE for section in OUTPUTS},
    "end": None,
}


class CheckError(Exception):
    pass


# Liberty
class Group:
    def __init__(self, kind, name, line):
        self.kind = kind
        self.name = name
        self.line = line
        self.attributes = {}
        self.lines = {}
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
            stack[-1].lines[match.group(1)] = number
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


class Model:
    """Ports, clock ports, arcs and pin capacitances of one Liberty model.

    An arc is keyed (kind, port, clock, clock edge, data or output edge). A setup or hold arc
    holds its scalar, a clock-to-output arc its table (loads, delays). Each arc also keeps the
    line of its values, and the library the line of its comment.
    """

    def __init__(self, path):
        self.path = path
        self.ports, self.clocks, self.arcs, self.lines, self.capacitances = set(), set(), {}, {}, {}
        library = only(parse_liberty(path).find("library"), "library", path)
        if library.attribute("time_unit", path) != "1ps":
            raise CheckError(f"{path}: time unit {library.attributes['time_unit']}, not 1ps")
        if library.attribute("capacitive_load_unit", path).replace(" ", "") != "1,fF":
            raise CheckError(f"{path}: capacitance unit {library.attributes['capacitive_load_unit']}, not 1 fF")
        self.library_line = library.line
        self.comment_line = library.lines.get("comment")
        cell = only(library.find("cell"), "cell", path)
        pins = cell.find("pin") + [pin for bus in cell.find("bus") for pin in bus.find("pin")]
        if not pins:
            raise CheckError(f"{path}: cell {cell.name} has no pins")
        for pin in pins:
            self.add_pin(pin)

    def add_pin(self, pin):
        path = self.path
        if pin.name in self.ports:
            raise CheckError(f"{path}:{pin.line}: pin {pin.name} appears twice")
        self.ports.add(pin.name)
        self.capacitances[pin.name] = numbers(pin.attribute("capacitance", path), path, pin.line)[0]
        for timing in pin.find("timing"):
            arc_type = timing.attribute("timing_type", path)
            if arc_type in CLOCK_TYPES:
                self.clocks.add(pin.name)
                continue
            if arc_type not in ARC_TYPES:
                raise CheckError(f"{path}:{timing.line}: pin {pin.name} has a {arc_type} arc, which is not compared")
            kind, clock_edge = ARC_TYPES[arc_type]
            clock = timing.attribute("related_pin", path)
            tables = DELAY_TABLES if kind == "clock_to_output" else CHECK_TABLES
            found = 0
            for table in timing.children:
                if table.kind not in tables:
                    continue
                key = (kind, pin.name, clock, clock_edge, tables[table.kind])
                if key in self.arcs:
                    raise CheckError(f"{path}:{table.line}: a second {table.kind} of {arc_type} from {clock} on {pin.name}")
                values = numbers(table.attribute("values", path), path, table.line)
                if kind == "clock_to_output":
                    loads = numbers(table.attribute("index_1", path), path, table.line)
                    if len(loads) != len(values) or len(loads) < 2:
                        raise CheckError(f"{path}:{table.line}: {table.kind} is not a table over the load")
                    self.arcs[key] = (loads, values)
                else:
                    if "index_1" in table.attributes or len(values) != 1:
                        raise CheckError(f"{path}:{table.line}: {table.kind} of {pin.name} is a table, not a scalar")
                    self.arcs[key] = values[0]
                self.lines[key] = table.lines["values"]
                found += 1
            if not found:
                raise CheckError(f"{path}:{timing.line}: {arc_type} arc of {pin.name} has no values")

    def value(self, key, load=None):
        """The arc's figure, with a clock-to-output table read at the load outside plus the pin's own."""
        if key[0] == "clock_to_output":
            loads, delays = self.arcs[key]
            return interpolate(loads, delays, load + self.capacitances[key[1]])
        return self.arcs[key]


class Flat:
    """Ports, clock ports and arcs of the flat report.

    arcs holds {(kind, port, clock, clock edge, edge): value} of setup, hold and the late clock
    to output at the SDC's loads, and outputs {section: {key: (value, load)}} every clock-to-output
    section.
    """

    def __init__(self, path):
        self.path = path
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

        self.ports = {fields[0] for fields in sections["ports"]}
        if len(self.ports) != len(sections["ports"]):
            raise CheckError(f"{path}: a port appears twice in [ports]")
        self.clocks = {fields[0] for fields in sections["ports"] if fields[2]}
        self.arcs, self.outputs = {}, {section: {} for section in OUTPUTS}
        for section in JUDGED:
            for fields in sections[section]:
                kind = "clock_to_output" if section in OUTPUTS else section
                key = (kind,) + tuple(fields[:4])
                target = self.outputs[section] if section in OUTPUTS else self.arcs
                if key in target:
                    raise CheckError(f"{path}: [{section}] holds {arc_name(key)} twice")
                target[key] = (float(fields[4]), float(fields[5])) if section in OUTPUTS else float(fields[4])
        for key, (value, load) in self.outputs["clock_to_output"].items():
            self.arcs[key] = value

    def load(self, key, section="clock_to_output"):
        return self.outputs[section][key][1]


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


def match_views(model, flat):
    """Fails unless the model and the flat report hold the same ports, clocks and arcs."""
    problems = []
    if model.ports - flat.ports:
        problems.append(f"ports missing from the flat timing: {listing(model.ports - flat.ports)}")
    if flat.ports - model.ports:
        problems.append(f"ports missing from the model: {listing(flat.ports - model.ports)}")
    if model.clocks != flat.clocks:
        problems.append(f"clock ports differ: model {listing(model.clocks)}, flat {listing(flat.clocks)}")
    if set(model.arcs) - set(flat.arcs):
        problems.append(f"arcs missing from the flat timing: {listing(set(model.arcs) - set(flat.arcs))}")
    if set(flat.arcs) - set(model.arcs):
        problems.append(f"arcs missing from the model: {listing(set(flat.arcs) - set(model.arcs))}")
    late = set(flat.outputs["clock_to_output"])
    for section, arcs in flat.outputs.items():
        if set(arcs) != late:
            problems.append(f"[{section}] and [clock_to_output] differ in {listing(arc_name(key) for key in set(arcs) ^ late)}")
    if problems:
        raise CheckError("; ".join(problems))


def arc_name(key):
    return f"{key[1]} {key[2]} {key[3]} {key[4]}"


def compare_models(label, model_path, early_path, flat_path, tolerance, judged=JUDGED):
    """Prints the comparison of one corner and mode; returns the extremes of each kind and the failed arcs.

    The late model is judged on every arc. A chip's min analysis reads the early model, or the
    late one when there is no early one, so that model's clock to output must not lie above the
    early flat figure, and its setup and hold must equal the late model's.
    """
    model = Model(model_path)
    flat = Flat(flat_path)
    match_views(model, flat)
    early = Model(early_path) if early_path != model_path else model
    if early is not model:
        match_views(early, flat)
        differ = [key for key in model.arcs if key[0] != "clock_to_output" and early.arcs[key] != model.arcs[key]]
        if differ:
            raise CheckError(f"setup or hold differs between {model_path} and {early_path}: "
                             f"{listing(arc_name(key) for key in differ)}")

    rows = {kind: [] for kind in JUDGED}
    for key, value in flat.arcs.items():
        if key[0] != "clock_to_output":
            rows[key[0]].append((model.value(key) - value, key, model.value(key), value))
    for section, (side, _) in OUTPUTS.items():
        for key, (value, load) in flat.outputs[section].items():
            figure = (model if side == "late" else early).value(key, load)
            difference = figure - value if side == "late" else value - figure
            rows[section].append((difference, key, figure, value))

    print(f"{label}: {model_path} and {early_path} against {flat_path}, {len(model.ports)} ports in both")
    extremes, failed = {}, 0
    for kind in JUDGED:
        kind_rows = sorted(rows[kind])
        if not kind_rows:
            raise CheckError(f"no {kind} arcs")
        low, high = kind_rows[0], kind_rows[-1]
        extremes[kind] = (low, high)
        optimistic = [row for row in kind_rows if row[0] < -tolerance] if kind in judged else []
        failed += len(optimistic)
        sense = "model - flat" if kind not in OUTPUTS or OUTPUTS[kind][0] == "late" else "flat - early model"
        verdict = f"{len(optimistic)} optimistic by more than {tolerance:.1f} ps" if kind in judged else "not judged"
        print(f"  {kind} ({sense}): {len(kind_rows)} arcs, most optimistic {low[0]:+.1f} ps at {arc_name(low[1])}, "
              f"most pessimistic {high[0]:+.1f} ps at {arc_name(high[1])}, {verdict}")
        shown = optimistic[:WORST_PORTS] if optimistic else kind_rows[-WORST_PORTS:][::-1]
        for difference, key, figure, value in shown:
            print(f"    {key[1]:<20} {key[2]:<8} {key[3]:<5} {key[4]:<5} model {figure:8.1f}  flat {value:8.1f}  {difference:+7.1f}")
    return extremes, failed


def check_models(arguments):
    parser = argparse.ArgumentParser(prog="check_views.py models")
    parser.add_argument("--tolerance", type=float, default=MODEL_TOLERANCE,
                        help="largest optimism of a model arc that passes (ps)")
    parser.add_argument("--late", action="store_true",
                        help="judge only the late figures, and print the early clock to output")
    parser.add_argument("views", nargs="+", metavar="LABEL MODEL.lib EARLY.lib FLAT.txt",
                        help="the early model may be the late one, which then serves min analysis too")
    options = parser.parse_args(arguments)
    judged = [kind for kind in JUDGED if not options.late or kind not in OUTPUTS or OUTPUTS[kind][0] == "late"]
    if len(options.views) % 4:
        parser.error("give a label, a model, an early model and a flat report for each corner and mode")

    summary, failed = [], 0
    for index in range(0, len(options.views), 4):
        label, model_path, early_path, flat_path = options.views[index:index + 4]
        try:
            extremes, optimistic = compare_models(label, model_path, early_path, flat_path, options.tolerance, judged)
        except (CheckError, OSError) as error:
            print(f"FAIL {label}: {error}")
            failed += 1
            continue
        summary.append((label, extremes))
        if optimistic:
            print(f"FAIL {label}: {optimistic} arcs optimistic by more than {options.tolerance:.1f} ps")
            failed += 1

    headings = [OUTPUTS[kind][1] if kind in OUTPUTS else kind for kind in JUDGED]
    print("\nModel against flat timing (ps), most optimistic and most pessimistic arc, negative when optimistic")
    print(f"  {'corner/mode':<12} " + " ".join(f"{heading:>17}" for heading in headings))
    for label, extremes in summary:
        cells = [f"{extremes[kind][0][0]:+.1f} / {extremes[kind][1][0]:+.1f}" for kind in JUDGED]
        print(f"  {label:<12} " + " ".join(f"{cell:>17}" for cell in cells))
    print(f"{len(summary)} compared, {failed} failed")
    return 1 if failed else 0


# Stand-alone SDC
def sdc_statements(path):
    """The SDC's commands, with continued lines joined."""
    statements, pending = [], ""
    with open(path) as handle:
        for number, raw in enumerate(handle, 1):
            line = raw.rstrip("\n")
            if not pending and (not line.strip() or line.lstrip().startswith("#")):
                continue
            if line.endswith("\\"):
                pending += line[:-1] + " "
                continue
            statements.append((number, pending + line))
            pending = ""
    if pending:
        raise CheckError(f"{path}: the last command goes on past the end of the file")
    return statements


def check_standalone_sdc(path):
    """Fails on any command, query or variable that an SDC reader alone does not know."""
    statements = sdc_statements(path)
    if not statements:
        raise CheckError(f"{path}: no commands")
    commands = Counter()
    for number, statement in statements:
        command = statement.split()[0]
        if command not in SDC_COMMANDS:
            raise CheckError(f"{path}:{number}: '{command}' is not an SDC command")
        # Names in braces may hold any character, $ among them
        bare = re.sub(r"\{[^{}]*\}", "{}", statement)
        if "$" in bare:
            raise CheckError(f"{path}:{number}: a variable in '{statement.strip()[:80]}'")
        for query in re.findall(r"\[\s*(\S+)", bare):
            if query not in SDC_QUERIES:
                raise CheckError(f"{path}:{number}: '{query}' is not an SDC object query")
        commands[command] += 1
    for needed in ("create_clock", "set_input_delay", "set_output_delay", "set_timing_derate"):
        if not commands[needed]:
            raise CheckError(f"{path}: no {needed}")
    return commands


def slacks(path, session):
    """Worst setup and hold slack of a timing report; a session report must read without warnings."""
    found = {}
    started = not session
    with open(path) as handle:
        for number, raw in enumerate(handle, 1):
            line = raw.rstrip("\n")
            if line == SESSION_START:
                started = True
                continue
            if session and started and re.match(r"^(Warning|Error)\b", line):
                raise CheckError(f"{path}:{number}: {line}")
            match = SLACK.match(line)
            if match:
                if match.group(1) in found:
                    raise CheckError(f"{path}:{number}: a second worst {match.group(1)} slack")
                try:
                    found[match.group(1)] = float(match.group(2))
                except ValueError:
                    raise CheckError(f"{path}:{number}: cannot read '{line}'") from None
    if session and not started:
        raise CheckError(f"{path}: no line '{SESSION_START}', so the session stopped early")
    for side in ("max", "min"):
        if side not in found:
            raise CheckError(f"{path}: no worst {side} slack")
    return found


def check_sdc(arguments):
    parser = argparse.ArgumentParser(prog="check_views.py sdc")
    parser.add_argument("--tolerance", type=float, default=SDC_TOLERANCE,
                        help="largest difference in worst slack that passes (ps)")
    parser.add_argument("views", nargs="+", metavar="LABEL SDC SESSION.txt FINAL_TIMING.txt")
    options = parser.parse_args(arguments)
    if len(options.views) % 4:
        parser.error("give a label, an SDC, the views session and the final timing for each corner and mode")

    failed, rows = 0, []
    for index in range(0, len(options.views), 4):
        label, sdc, session, final = options.views[index:index + 4]
        try:
            commands = check_standalone_sdc(sdc)
            views = slacks(session, True)
            flat = slacks(final, False)
        except (CheckError, OSError) as error:
            print(f"FAIL {label}: {error}")
            failed += 1
            continue
        print(f"{label}: {sdc}, {sum(commands.values())} commands, none outside SDC")
        for side, check in (("max", "setup"), ("min", "hold")):
            difference = views[side] - flat[side]
            bad = abs(difference) > options.tolerance + 1e-9
            rows.append((label, check, views[side], flat[side], difference, bad))
            if bad:
                print(f"FAIL {label}: worst {check} slack {views[side]:+.1f} ps on the views, "
                      f"{flat[side]:+.1f} ps on the final database")
                failed += 1

    print(f"\nWorst slack on the views against the final database (ps, tolerance {options.tolerance:.1f} ps)")
    print(f"  {'corner/mode':<12} {'check':<6} {'views':>8} {'final':>8} {'difference':>10}")
    for label, check, views, flat, difference, bad in rows:
        print(f"  {label:<12} {check:<6} {views:+8.1f} {flat:+8.1f} {difference:+10.1f}{'  FAIL' if bad else ''}")
    print(f"{len(options.views) // 4} compared, {failed} failed")
    return 1 if failed else 0


# LVS netlist
TOKEN = re.compile(r"\s+|//[^\n]*|/\*.*?\*/|(\\\S+)|([A-Za-z_][\w$]*)|(\d+'[bBoOdDhH][\w]+|\d+)|(.)", re.S)


def tokens(text):
    found = []
    for match in TOKEN.finditer(text):
        escaped, word, number, other = match.groups()
        if escaped:
            found.append(escaped[1:])
        elif word or number:
            found.append(word or number)
        elif other:
            found.append(other)
    return found


class Netlist:
    """Ports, supply ports and instances {name: (master, {pin: connection})} of one Verilog module."""

    def __init__(self, path):
        self.path = path
        with open(path) as handle:
            words = tokens(handle.read())
        if words.count("module") != 1:
            raise CheckError(f"{path}: {words.count('module')} modules, where one is expected")
        if words[0] != "module" or words[-1] != "endmodule":
            raise CheckError(f"{path}: not one module from start to end")
        self.name = words[1]
        statements, current = [], []
        for word in words[2:-1]:
            current.append(word)
            if word == ";":
                statements.append(current[:-1])
                current = []
        if current:
            raise CheckError(f"{path}: a statement without ';' before endmodule")
        self.inouts, self.instances = set(), {}
        for statement in statements[1:]:
            if not statement:
                continue
            if statement[0] in KEYWORDS:
                if statement[0] == "inout":
                    self.inouts.update(word for word in statement[1:] if word not in ",[]:" and not word.isdigit())
                continue
            self.add_instance(statement)

    def add_instance(self, statement):
        path = self.path
        if len(statement) < 4 or statement[2] != "(" or statement[-1] != ")":
            raise CheckError(f"{path}: cannot read the statement '{' '.join(statement[:8])}'")
        master, name = statement[0], statement[1]
        if name in self.instances:
            raise CheckError(f"{path}: instance {name} appears twice")
        pins, index, body = {}, 0, statement[3:-1]
        while index < len(body):
            if body[index] != "." or index + 2 >= len(body) or body[index + 2] != "(":
                raise CheckError(f"{path}: instance {name} has a connection that is not by name")
            pin, depth, end = body[index + 1], 0, index + 3
            while end < len(body) and not (body[end] == ")" and depth == 0):
                depth += {"(": 1, ")": -1}.get(body[end], 0)
                end += 1
            if end == len(body):
                raise CheckError(f"{path}: the connection of {name}/{pin} is not closed")
            if pin in pins:
                raise CheckError(f"{path}: {name}/{pin} is connected twice")
            pins[pin] = " ".join(body[index + 3:end])
            index = end + 1
            if index < len(body):
                if body[index] != ",":
                    raise CheckError(f"{path}: instance {name} has a connection list without commas")
                index += 1
        self.instances[name] = (master, pins)


def read_database_report(path):
    """Supply nets {name: type}, masters {name: (count, {pin: type})} and the instance total of the database."""
    nets, masters, total, sections = {}, {}, None, []
    with open(path) as handle:
        for number, raw in enumerate(handle, 1):
            line = raw.strip()
            if not line or line.startswith("#"):
                continue
            header = re.fullmatch(r"\[(\w+)\]", line)
            if header:
                sections.append(header.group(1))
                continue
            current = sections[-1] if sections else None
            fields = line.split()
            if current == "supply_nets" and len(fields) == 2 and fields[1] in SUPPLY_TYPES:
                nets[fields[0]] = fields[1]
            elif current == "masters" and len(fields) >= 2 and fields[1].isdigit():
                pins = {}
                for field in fields[2:]:
                    pin, _, kind = field.rpartition(":")
                    if kind not in SUPPLY_TYPES or not pin:
                        raise CheckError(f"{path}:{number}: cannot read the supply pin '{field}'")
                    pins[pin] = kind
                masters[fields[0]] = (int(fields[1]), pins)
            elif current == "instances" and len(fields) == 1 and fields[0].isdigit() and total is None:
                total = int(fields[0])
            else:
                raise CheckError(f"{path}:{number}: cannot parse '{line}'")
    if sections != ["supply_nets", "masters", "instances", "end"]:
        raise CheckError(f"{path}: sections {sections}, not supply_nets, masters, instances and end")
    if total is None or not nets or not masters:
        raise CheckError(f"{path}: no instance total, supply nets or masters")
    if sum(count for count, _ in masters.values()) != total:
        raise CheckError(f"{path}: the masters hold {sum(count for count, _ in masters.values())} instances, not {total}")
    return nets, masters, total


def check_lvs(arguments):
    parser = argparse.ArgumentParser(prog="check_views.py lvs")
    parser.add_argument("lvs", help="LVS netlist with supplies and physical cells")
    parser.add_argument("timing", help="timing netlist of the same database")
    parser.add_argument("database", help="instance report of the final database")
    options = parser.parse_args(arguments)
    try:
        nets, masters, total = read_database_report(options.database)
        lvs = Netlist(options.lvs)
        timing = Netlist(options.timing)
        problems = lvs_problems(lvs, timing, nets, masters, total)
    except (CheckError, OSError) as error:
        print(f"FAIL lvs: {error}")
        return 1
    physical = len(lvs.instances) - len(timing.instances)
    print(f"lvs: {options.lvs}, {len(lvs.instances)} instances against {total} in the database, "
          f"{physical} of them physical cells left out of {options.timing}; supply nets {', '.join(sorted(nets))}")
    for problem in problems:
        print(f"FAIL lvs: {problem}")
    print(f"lvs: {len(problems)} problems")
    return 1 if problems else 0


def lvs_problems(lvs, timing, nets, masters, total):
    problems = []
    if len(lvs.instances) != total:
        problems.append(f"{len(lvs.instances)} instances in the netlist, {total} in the database")
    counts = Counter(master for master, _ in lvs.instances.values())
    for master in sorted(set(counts) | set(masters)):
        expected = masters.get(master, (0, {}))[0]
        if counts[master] != expected:
            problems.append(f"{counts[master]} instances of {master} in the netlist, {expected} in the database")
    missing_ports = set(nets) - lvs.inouts
    if missing_ports:
        problems.append(f"supply ports missing from the module: {listing(missing_ports)}")

    # Supply pins
    unconnected = []
    for name, (master, pins) in lvs.instances.items():
        for pin, kind in masters.get(master, (0, {}))[1].items():
            net = pins.get(pin, "")
            if nets.get(net) != kind:
                unconnected.append(f"{name}/{pin} ({master}) on '{net}'")
    if unconnected:
        problems.append(f"{len(unconnected)} supply pins not on a {'/'.join(SUPPLY_TYPES).lower()} net: "
                        f"{listing(unconnected)}")

    # Signal connections as in the timing netlist
    differ, extra = [], []
    for name, (master, pins) in timing.instances.items():
        if name not in lvs.instances:
            differ.append(f"{name} missing")
            continue
        lvs_master, lvs_pins = lvs.instances[name]
        supplies = masters.get(lvs_master, (0, {}))[1]
        signals = {pin: net for pin, net in lvs_pins.items() if pin not in supplies}
        if lvs_master != master or signals != pins:
            differ.append(name)
    for name, (master, pins) in lvs.instances.items():
        if name not in timing.instances:
            supplies = masters.get(master, (0, {}))[1]
            if any(pin not in supplies and net for pin, net in pins.items()):
                extra.append(name)
    if differ:
        problems.append(f"{len(differ)} instances of the timing netlist differ in the LVS netlist: {listing(differ)}")
    if extra:
        problems.append(f"{len(extra)} instances outside the timing netlist have signal connections: {listing(extra)}")
    return problems


def main(arguments):
    commands = {"models": check_models, "sdc": check_sdc, "lvs": check_lvs}
    if not arguments or arguments[0] not in commands:
        print(f"usage: check_views.py {{{','.join(commands)}}} ...", file=sys.stderr)
        return 2
    return commands[arguments[0]](arguments[1:])


if __name__ == "__main__":
    sys.exit(main(sys.argv[1:]))
