#!/usr/bin/env python3
"""Timing model against the block's own timing at one corner"""

import argparse
import csv
import re
import sys

# Tolerance
# The model and the block's timing come from the same Liberty, parasitics and timer under the same conditions, so
# they differ only by the interpolation between the loads of a clock-to-output table, which came to 0.3 ps. 5 ps
# is well above that and well below the errors that the check is for: a model of another corner or layout, or a
# driving cell or load counted twice (25 ps and more). A tolerance in percent would allow 20 ps on a 450 ps
# clock-to-output arc.
TOLERANCE_PS = 5.0

ARC_NAMES = {
    "setup": "setup",
    "hold": "hold",
    "output_max": "clock-to-output",
    "insertion_min": "insertion min",
    "insertion_max": "insertion max",
}


class CheckError(Exception):
    pass


# Liberty reading
TOKEN = re.compile(r'\s+|/\*.*?\*/|//[^\n]*|\\\n|"(?:[^"\\]|\\.)*"|[(){}:;,]|[^\s(){}:;,"\\]+', re.S)


def tokenize(text, path):
    tokens = []
    line = 1
    position = 0
    while position < len(text):
        match = TOKEN.match(text, position)
        if not match:
            raise CheckError(f"{path} line {line}: cannot read {text[position:position + 20]!r}")
        token = match.group(0)
        if not (token.isspace() or token.startswith("/*") or token.startswith("//") or token == "\\\n"):
            tokens.append((token, line))
        line += token.count("\n")
        position = match.end()
    return tokens


class Group:
    def __init__(self, kind, args, line):
        self.kind = kind
        self.args = args
        self.line = line
        self.attributes = {}
        self.groups = []

    def find(self, kind):
        return [group for group in self.groups if group.kind == kind]

    def simple(self, name):
        values = self.attributes.get(name)
        return values[0] if values else None


def unquote(token):
    return token[1:-1] if token.startswith('"') else token


def parse_statements(tokens, index, parent, path):
    while index < len(tokens):
        name, line = tokens[index]
        if name == "}":
            return index + 1
        if index + 1 >= len(tokens):
            raise CheckError(f"{path} line {line}: '{name}' ends the file")
        follower = tokens[index + 1][0]
        if follower == ":":
            if index + 2 >= len(tokens):
                raise CheckError(f"{path} line {line}: '{name}' has no value")
            parent.attributes.setdefault(name, []).append(unquote(tokens[index + 2][0]))
            index += 3
            if index < len(tokens) and tokens[index][0] == ";":
                index += 1
        elif follower == "(":
            args = []
            index += 2
            while index < len(tokens) and tokens[index][0] != ")":
                if tokens[index][0] != ",":
                    args.append(unquote(tokens[index][0]))
                index += 1
            if index >= len(tokens):
                raise CheckError(f"{path} line {line}: '{name}(' is not closed")
            index += 1
            if index < len(tokens) and tokens[index][0] == "{":
                group = Group(name, args, line)
                parent.groups.append(group)
                index = parse_statements(tokens, index + 1, group, path)
            else:
                parent.attributes.setdefault(name, []).append(args)
                if index < len(tokens) and tokens[index][0] == ";":
                    index += 1
        else:
            raise CheckError(f"{path} line {line}: '{name}' is followed by '{follower}'")
    if parent.kind != "file":
        raise CheckError(f"{path}: group {parent.kind} of line {parent.line} is not closed")
    return index


def read_liberty(path):
    try:
        with open(path) as handle:
            text = handle.read()
    except OSError as error:
        raise CheckError(f"cannot read {path}: {error.strerror}")
    root = Group("file", [], 1)
    parse_statements(tokenize(text, path), 0, root, path)
    libraries = root.find("library")
    if len(libraries) != 1:
        raise CheckError(f"{path} holds {len(libraries)} library groups, not one")
    return libraries[0]


# Table lookup
def numbers(text, where):
    try:
        return [float(value) for value in text.replace(",", " ").split()]
    except ValueError:
        raise CheckError(f"{where}: '{text}' is not a list of numbers")


def interpolate(axis, values, point):
    if len(axis) == 1:
        return values[0]
    upper = 1
    while upper < len(axis) - 1 and axis[upper] < point:
        upper += 1
    lower = upper - 1
    share = (point - axis[lower]) / (axis[upper] - axis[lower])
    return values[lower] + share * (values[upper] - values[lower])


def lookup(table, templates, load, where):
    values_lists = table.attributes.get("values")
    if not values_lists or len(values_lists) != 1:
        raise CheckError(f"{where}: the table has no single values()")
    rows = [numbers(row, where) for row in values_lists[0]]
    if table.args == ["scalar"]:
        if len(rows) != 1 or len(rows[0]) != 1:
            raise CheckError(f"{where}: a scalar table holds more than one value")
        return rows[0][0]
    if len(table.args) != 1 or table.args[0] not in templates:
        raise CheckError(f"{where}: no template {table.args}")
    template = templates[table.args[0]]
    axes = []
    for number in (1, 2):
        variable = template.simple(f"variable_{number}")
        if variable is None:
            continue
        index = table.attributes.get(f"index_{number}") or template.attributes.get(f"index_{number}")
        if not index:
            raise CheckError(f"{where}: no index_{number}")
        if variable == "total_output_net_capacitance":
            point = load
        elif variable in ("input_net_transition", "related_pin_transition", "constrained_pin_transition"):
            point = 0.0
        else:
            raise CheckError(f"{where}: table variable {variable} is not compared")
        axes.append((numbers(index[0][0], where), point))
    if len(axes) == 1:
        axis, point = axes[0]
        flat = [value for row in rows for value in row]
        if len(flat) != len(axis):
            raise CheckError(f"{where}: {len(flat)} values on an axis of {len(axis)}")
        return interpolate(axis, flat, point)
    if len(axes) == 2:
        (first, first_point), (second, second_point) = axes
        if len(rows) != len(first) or any(len(row) != len(second) for row in rows):
            raise CheckError(f"{where}: the values do not fill the table")
        return interpolate(first, [interpolate(second, row, second_point) for row in rows], first_point)
    raise CheckError(f"{where}: a table of {len(axes)} axes")


# The model's arcs, keyed by (arc, port, edge)
TABLES = {
    "setup_rising": ("setup", {"rise_constraint": "rise", "fall_constraint": "fall"}),
    "hold_rising": ("hold", {"rise_constraint": "rise", "fall_constraint": "fall"}),
    "rising_edge": ("output_max", {"cell_rise": "rise", "cell_fall": "fall"}),
    "min_clock_tree_path": ("insertion_min", {"cell_rise": "rise", "cell_fall": "fall"}),
    "max_clock_tree_path": ("insertion_max", {"cell_rise": "rise", "cell_fall": "fall"}),
}


def model_arcs(library, path, corner, load):
    name = library.args[0] if library.args else ""
    if not name.endswith(f"_{corner}"):
        raise CheckError(f"{path} is library {name}, not a model at {corner}")
    if library.simple("time_unit") != "1ps":
        raise CheckError(f"{path} has time unit {library.simple('time_unit')}, not 1ps")
    if library.attributes.get("capacitive_load_unit") != [["1", "fF"]]:
        raise CheckError(f"{path} has capacitance unit {library.attributes.get('capacitive_load_unit')}, not 1 fF")
    templates = {group.args[0]: group for group in library.find("lu_table_template")}
    cells = library.find("cell")
    if len(cells) != 1:
        raise CheckError(f"{path} holds {len(cells)} cells, not one")
    pins = cells[0].find("pin") + [pin for bus in cells[0].find("bus") for pin in bus.find("pin")]
    arcs = {}
    for pin in pins:
        port = pin.args[0]
        for timing in pin.find("timing"):
            where = f"{path} line {timing.line}"
            timing_type = timing.simple("timing_type")
            if timing_type not in TABLES:
                raise CheckError(f"{where}: {port} has a {timing_type} arc, which the check does not compare")
            arc, tables = TABLES[timing_type]
            if arc.startswith("insertion"):
                if timing.simple("related_pin") is not None:
                    raise CheckError(f"{where}: the clock tree path of {port} names a related pin")
            elif timing.simple("related_pin") != "clk":
                raise CheckError(f"{where}: {port} has an arc from {timing.simple('related_pin')}, not clk")
            for table in timing.groups:
                if table.kind not in tables:
                    if table.kind in ("rise_transition", "fall_transition"):
                        continue
                    raise CheckError(f"{where}: {port} has a {table.kind} table, which the check does not compare")
                key = (arc, port, tables[table.kind])
                if key in arcs:
                    raise CheckError(f"{where}: {port} has two {timing_type} {table.kind} tables")
                arcs[key] = lookup(table, templates, load, f"{path} line {table.line}")
    return arcs


# The block's figures, keyed by (arc, port, edge, derated)
def block_figures(path, corner):
    try:
        with open(path) as handle:
            lines = handle.read().splitlines()
    except OSError as error:
        raise CheckError(f"cannot read {path}: {error.strerror}")
    header = re.match(r"# Port timing of addax_vwp at (\S+) on .*, output load ([0-9.]+) fF$", lines[0] if lines else "")
    if not header or header.group(1) != corner:
        raise CheckError(f"{path} is not the port timing at {corner}")
    rows = list(csv.reader(lines[1:]))
    if not rows or rows[0] != ["arc", "port", "edge", "derated", "value", "kind"]:
        raise CheckError(f"{path} has no column line")
    figures = {}
    for number, row in enumerate(rows[1:], start=3):
        if len(row) != 6:
            raise CheckError(f"{path} line {number}: {len(row)} fields, not 6")
        arc, port, edge, derated, value, kind = row
        try:
            figures[(arc, port, edge, int(derated))] = (float(value), kind)
        except ValueError:
            raise CheckError(f"{path} line {number}: '{derated}' or '{value}' is not a number")
    if not figures:
        raise CheckError(f"{path} holds no figures")
    return figures, float(header.group(2))


def label(key):
    arc, port, edge = key[:3]
    return f"{port} {ARC_NAMES[arc]} {edge}"


def compare(corner, model_path, block_path):
    figures, load = block_figures(block_path, corner)
    arcs = model_arcs(read_liberty(model_path), model_path, corner, load)
    print(f"Corner {corner}: {model_path} against the block's timing in {block_path}, at {load:g} fF on the outputs")

    # Judge every arc of the model and every path of the block
    block = {key[:3]: value for key, value in figures.items() if key[3] == 0 and key[0] in ARC_NAMES}
    problems = []
    differences = {}
    unjudged = []
    for key in sorted(set(arcs) | set(block)):
        if key in block and block[key][1] == "path_delay":
            unjudged.append(key)
            continue
        if key not in block:
            problems.append(f"{label(key)}: the model has an arc of {arcs[key]:.2f} ps, the block times no such path")
        elif key not in arcs:
            problems.append(f"{label(key)}: the block times {block[key][0]:.2f} ps, the model has no arc")
        else:
            difference = arcs[key] - block[key][0]
            differences[key] = difference
            if abs(difference) > TOLERANCE_PS:
                problems.append(f"{label(key)}: model {arcs[key]:.2f} ps, block {block[key][0]:.2f} ps ({difference:+.2f} ps)")

    # Report by kind of arc, rise and fall counted apart
    print(f"  {'arc':<16} {'values':>6} {'worst difference':>17}  at")
    for arc, name in ARC_NAMES.items():
        keys = [key for key in differences if key[0] == arc]
        if not keys:
            print(f"  {name:<16} {0:>6}")
            continue
        worst = max(keys, key=lambda key: abs(differences[key]))
        print(f"  {name:<16} {len(keys):>6} {differences[worst]:>+14.2f} ps  {worst[1]} {worst[2]}")
    for key in unjudged:
        print(f"  not judged: {label(key)}, bounded by set_max_delay -ignore_clock_latency, which a Liberty arc"
              f" relative to the clock cannot hold (model {arcs.get(key, float('nan')):.2f} ps)")

    # Show what the model leaves out
    # The model holds no derates, which the top applies to its clock-to-output arcs but not to its setup and hold
    # constraints. It also holds the late clock-to-output only, where the early path can be much shorter.
    excess = {}
    for (arc, port, edge, derated), (value, kind) in figures.items():
        if arc in ("setup", "hold") and derated == 1 and kind == "check" and (arc, port, edge) in arcs:
            excess.setdefault(f"{arc} with derates", []).append((value - arcs[(arc, port, edge)], port, edge))
        elif arc == "output_min" and derated == 0 and ("output_max", port, edge) in arcs:
            excess.setdefault("early clock-to-output", []).append((arcs[("output_max", port, edge)] - value, port, edge))
    if excess:
        print("  not in the model, by how much the block is tighter or earlier at worst:")
        for name, entries in excess.items():
            worst = max(entries)
            print(f"    {name:<22} {worst[0]:+8.2f} ps  {worst[1]} {worst[2]}")

    judged = len(differences)
    missing = sum(1 for key in set(arcs) ^ set(block) if key not in unjudged)
    if problems:
        for problem in problems:
            print(f"  {problem}")
        print(f"VIEWS CHECK FAIL: {corner}, {len(problems)} of {judged + missing} values beyond {TOLERANCE_PS:g} ps"
              f" or missing: {problems[0]}")
        return False
    if judged == 0:
        raise CheckError(f"no arc of {model_path} was compared")
    worst = max(differences, key=lambda key: abs(differences[key]))
    print(f"VIEWS CHECK PASS: {corner}, {judged} values within {TOLERANCE_PS:g} ps of the block"
          f" (worst {differences[worst]:+.2f} ps, {label(worst)})")
    return True


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--corner", required=True, choices=["SS", "TT", "FF"])
    parser.add_argument("--model", required=True, help="Liberty timing model of the corner")
    parser.add_argument("--port-timing", required=True, help="table written by port_timing.tcl")
    arguments = parser.parse_args()
    try:
        passed = compare(arguments.corner, arguments.model, arguments.port_timing)
    except CheckError as error:
        print(f"VIEWS CHECK FAIL: {arguments.corner}, {error}")
        return 1
    return 0 if passed else 1


if __name__ == "__main__":
    sys.exit(main())
