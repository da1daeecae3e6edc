#!/usr/bin/env python3
"""Corner order of a level's timing views: every delay of the fast view below the typical's, and that below the slow's.

A timing model written with several corners loaded takes the slow corner's clock-to-output into the fast view, which
hides hold misses at the parent. Each of the level's views is written in a session of its own; this check reads the
three Liberty views that result and fails unless, for every delay and output transition table of every arc and
every minimum pulse width and minimum period of a clock pin, the value at each compared point is strictly smaller
at FF than at TT and at TT than at SS. Setup and hold constraints at the ports have no such order and are counted,
not judged. The views must hold the same arcs and the
nominal voltages must rise from SS to FF. A missing file, a construct that the reader does not know, a table whose
variables differ between the views, or a point outside a table's range is a failure, never a skip.

    views_corner_check.py --level NAME SS.lib TT.lib FF.lib
    views_corner_check.py --level NAME --bad-inputs FOLDER SS.lib TT.lib FF.lib

With --bad-inputs, the check is run on five fast views derived from the given ones and written into FOLDER: the slow
view named and powered as the fast one (the trap above), the fast view with the slow view's minimum periods (as a
session with both corners loaded wrote it on this machine), the first clock-to-output table of the fast view
doubled, the fast view without its first clock-to-output arc, and the fast view cut short. It passes only if the check
fails on each of them and passes on the given views.
"""

import argparse
import os
import re
import sys

CORNERS = ("SS", "TT", "FF")
# Arc types whose tables are delays or transitions that fall from the slow corner to the fast one
DELAY_TYPES = {
    "rising_edge", "falling_edge", "combinational", "combinational_rise", "combinational_fall",
    "three_state_enable", "three_state_disable", "min_clock_tree_path", "max_clock_tree_path",
}
DELAY_TABLES = {"cell_rise", "cell_fall", "rise_transition", "fall_transition"}
# Limits of the clock pins, which fall from the slow corner to the fast one too
LIMIT_TYPES = {"min_pulse_width", "minimum_period"}
CONSTRAINT_TABLES = {"rise_constraint", "fall_constraint"}
# Arc types counted only: a setup or hold figure at a port is a data delay less a clock delay, and its corners
# come in either order
CONSTRAINT_TYPES = {
    "setup_rising", "setup_falling", "hold_rising", "hold_falling", "recovery_rising", "recovery_falling",
    "removal_rising", "removal_falling", "skew_rising", "skew_falling", "non_seq_setup_rising", "non_seq_hold_rising",
}


class ViewError(Exception):
    pass


# Liberty reading: groups, simple and complex attributes, comments

TOKEN = re.compile(r'\s+|/\*.*?\*/|"(?:[^"\\]|\\.)*"|\\\n|[{}();:,]|[^\s{}();:,"]+', re.S)


def tokens_of(text, path):
    position = 0
    line = 1
    tokens = []
    while position < len(text):
        match = TOKEN.match(text, position)
        if not match:
            raise ViewError("%s:%d: cannot read %r" % (path, line, text[position:position + 20]))
        token = match.group(0)
        if not (token.isspace() or token.startswith("/*") or token == "\\\n"):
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
        self.complex = {}
        self.groups = []


def unquote(token):
    if token.startswith('"') and token.endswith('"'):
        return token[1:-1]
    return token


def parse(path):
    try:
        with open(path, encoding="latin-1") as handle:
            text = handle.read()
    except OSError as error:
        raise ViewError("%s: %s" % (path, error.strerror))
    tokens = tokens_of(text, path)
    root = Group("file", [], 1)
    stack = [root]
    index = 0
    while index < len(tokens):
        token, line = tokens[index]
        if token == "}":
            if len(stack) == 1:
                raise ViewError("%s:%d: '}' closes no group" % (path, line))
            stack.pop()
            index += 1
            continue
        if index + 1 >= len(tokens):
            raise ViewError("%s:%d: the file ends inside a statement" % (path, line))
        following = tokens[index + 1][0]
        if following == ":":
            end = index + 2
            value = []
            while end < len(tokens) and tokens[end][0] != ";":
                if tokens[end][0] in "{}":
                    raise ViewError("%s:%d: attribute %s has no ';'" % (path, line, token))
                value.append(unquote(tokens[end][0]))
                end += 1
            if end >= len(tokens):
                raise ViewError("%s:%d: attribute %s has no ';'" % (path, line, token))
            stack[-1].attributes[token] = " ".join(value)
            index = end + 1
            continue
        if following == "(":
            end = index + 2
            args = []
            while end < len(tokens) and tokens[end][0] != ")":
                if tokens[end][0] != ",":
                    args.append(unquote(tokens[end][0]))
                end += 1
            if end + 1 >= len(tokens):
                raise ViewError("%s:%d: %s( ... has no end" % (path, line, token))
            after = tokens[end + 1][0]
            if after == "{":
                group = Group(token, args, line)
                stack[-1].groups.append(group)
                stack.append(group)
                index = end + 2
            elif after == ";":
                stack[-1].complex.setdefault(token, []).append(args)
                index = end + 2
            else:
                raise ViewError("%s:%d: %s(...) is followed by %r" % (path, line, token, after))
            continue
        raise ViewError("%s:%d: cannot read the statement starting %r %r" % (path, line, token, following))
    if len(stack) != 1:
        raise ViewError("%s: group %s opened on line %d is not closed" % (path, stack[-1].kind, stack[-1].line))
    return root


def numbers(text, where):
    try:
        return [float(item) for item in text.replace(",", " ").split()]
    except ValueError:
        raise ViewError("%s: %r is not a list of numbers" % (where, text))


# Tables

class Table:
    def __init__(self, variables, indices, values, where):
        self.variables = variables
        self.indices = indices
        self.values = values
        self.where = where
        shape = [len(index) for index in indices]
        if len(indices) == 0:
            if len(values) != 1 or len(values[0]) != 1:
                raise ViewError("%s: a scalar table holds %d rows" % (where, len(values)))
        elif len(indices) == 1:
            if len(values) != 1 or len(values[0]) != shape[0]:
                raise ViewError("%s: a table of %d points holds other values" % (where, shape[0]))
        elif len(indices) == 2:
            if len(values) != shape[0] or any(len(row) != shape[1] for row in values):
                raise ViewError("%s: a table of %d by %d points holds other values" % (where, shape[0], shape[1]))
        else:
            raise ViewError("%s: tables of %d variables are not read" % (where, len(indices)))
        for index in indices:
            if any(b <= a for a, b in zip(index, index[1:])):
                raise ViewError("%s: an index does not rise: %s" % (where, index))

    def at(self, point):
        if not self.indices:
            return self.values[0][0]
        weights = []
        for value, index in zip(point, self.indices):
            if len(index) == 1:
                if abs(value - index[0]) > 1e-9:
                    raise ViewError("%s: point %g lies outside the one-point index %g" % (self.where, value, index[0]))
                weights.append((0, 0, 0.0))
                continue
            if value < index[0] - 1e-9 or value > index[-1] + 1e-9:
                raise ViewError("%s: point %g lies outside the index %g to %g" % (self.where, value, index[0], index[-1]))
            low = 0
            while low < len(index) - 2 and value > index[low + 1]:
                low += 1
            fraction = (value - index[low]) / (index[low + 1] - index[low])
            weights.append((low, low + 1, fraction))
        if len(self.indices) == 1:
            low, high, fraction = weights[0]
            row = self.values[0]
            return row[low] + fraction * (row[high] - row[low])
        (r0, r1, fr), (c0, c1, fc) = weights
        top = self.values[r0][c0] + fc * (self.values[r0][c1] - self.values[r0][c0])
        bottom = self.values[r1][c0] + fc * (self.values[r1][c1] - self.values[r1][c0])
        return top + fr * (bottom - top)


def templates_of(library, path):
    templates = {}
    for group in library.groups:
        if group.kind != "lu_table_template":
            continue
        where = "%s:%d" % (path, group.line)
        variables = []
        indices = []
        for number in (1, 2, 3):
            variable = group.attributes.get("variable_%d" % number)
            index = group.complex.get("index_%d" % number)
            if variable is None and index is None:
                break
            if variable is None or index is None or len(index) != 1 or len(index[0]) != 1:
                raise ViewError("%s: template %s has variable_%d without one index_%d" % (where, group.args, number, number))
            variables.append(variable)
            indices.append(numbers(index[0][0], where))
        if len(group.args) != 1:
            raise ViewError("%s: a template with %d names" % (where, len(group.args)))
        templates[group.args[0]] = (variables, indices)
    return templates


def table_of(group, templates, path):
    where = "%s:%d" % (path, group.line)
    if len(group.args) != 1:
        raise ViewError("%s: table %s names %d templates" % (where, group.kind, len(group.args)))
    name = group.args[0]
    if name == "scalar":
        variables, indices = [], []
    elif name in templates:
        variables, indices = templates[name]
    else:
        raise ViewError("%s: table %s names the unknown template %s" % (where, group.kind, name))
    indices = list(indices)
    for number in range(1, len(indices) + 1):
        own = group.complex.get("index_%d" % number)
        if own:
            indices[number - 1] = numbers(own[0][0], where)
    rows = group.complex.get("values")
    if not rows or len(rows) != 1:
        raise ViewError("%s: table %s has no single values statement" % (where, group.kind))
    values = [numbers(row, where) for row in rows[0]]
    return Table(variables, indices, values, where)


# A view: every arc's tables by key

def arcs_of(path, level):
    root = parse(path)
    libraries = [group for group in root.groups if group.kind == "library"]
    if len(libraries) != 1:
        raise ViewError("%s: %d library groups, not one" % (path, len(libraries)))
    library = libraries[0]
    templates = templates_of(library, path)
    try:
        voltage = float(library.attributes["nom_voltage"])
    except (KeyError, ValueError):
        raise ViewError("%s: the library has no numeric nom_voltage" % path)
    cells = [group for group in library.groups if group.kind == "cell"]
    cell = [group for group in cells if group.args == [level]]
    if len(cell) != 1:
        raise ViewError("%s: no single cell %s among %s" % (path, level, [group.args for group in cells]))
    delays = {}
    constraints = {}
    pins = 0

    def pins_of(group):
        for child in group.groups:
            if child.kind == "pin":
                yield child
            elif child.kind == "bus":
                for grandchild in child.groups:
                    if grandchild.kind == "pin":
                        yield grandchild

    for pin in pins_of(cell[0]):
        pins += 1
        for timing in pin.groups:
            if timing.kind != "timing":
                continue
            where = "%s:%d" % (path, timing.line)
            kind = timing.attributes.get("timing_type", "combinational")
            base = (
                ",".join(pin.args), timing.attributes.get("related_pin", ""), kind,
                timing.attributes.get("timing_sense", ""), timing.attributes.get("sdf_cond", ""),
            )
            if kind in DELAY_TYPES:
                target, allowed = delays, DELAY_TABLES
            elif kind in LIMIT_TYPES:
                target, allowed = delays, CONSTRAINT_TABLES
            elif kind in CONSTRAINT_TYPES:
                target, allowed = constraints, CONSTRAINT_TABLES
            else:
                raise ViewError("%s: arc type %s is not known to this check" % (where, kind))
            tables = 0
            for table in timing.groups:
                if table.kind not in allowed:
                    raise ViewError("%s: %s table in a %s arc is not known to this check" % (where, table.kind, kind))
                key = base + (table.kind,)
                if key in target:
                    raise ViewError("%s: arc %s stands twice" % (where, describe(key)))
                target[key] = table_of(table, templates, path)
                tables += 1
            if tables == 0:
                raise ViewError("%s: arc %s %s has no table" % (where, kind, base[:2]))
    if pins == 0 or not delays:
        raise ViewError("%s: cell %s has %d pins and %d delay tables" % (path, level, pins, len(delays)))
    return voltage, delays, constraints


def place(point):
    return ",".join("%g" % value for value in point) if point else "its scalar"


def describe(key):
    pin, related, kind, sense, condition, table = key
    text = "%s %s -> %s %s" % (kind, related or "-", pin, table)
    if condition:
        text += " [sdf_cond %s]" % condition
    return text


CLASSES = ("clock-to-output delay", "clock tree path", "combinational delay", "output transition",
           "pulse width and period limit")


def class_of(key):
    kind, table = key[2], key[5]
    if kind in LIMIT_TYPES:
        return "pulse width and period limit"
    if table.endswith("transition"):
        return "output transition"
    if kind in {"rising_edge", "falling_edge", "three_state_enable", "three_state_disable"}:
        return "clock-to-output delay"
    if kind.endswith("clock_tree_path"):
        return "clock tree path"
    return "combinational delay"


def compared_points(tables, where):
    variables = tables[0].variables
    for table in tables[1:]:
        if table.variables != variables:
            raise ViewError("%s: the views' tables have the variables %s and %s" % (where, variables, table.variables))
    points = []
    for number in range(len(variables)):
        low = max(table.indices[number][0] for table in tables)
        high = min(table.indices[number][-1] for table in tables)
        if high < low:
            raise ViewError("%s: the views' %s ranges do not overlap" % (where, variables[number]))
        values = sorted({low, (low + high) / 2, high})
        points.append(values)
    if not points:
        return [()]
    if len(points) == 1:
        return [(a,) for a in points[0]]
    return [(a, b) for a in points[0] for b in points[1]]


def check(level, paths):
    views = {}
    for corner, path in zip(CORNERS, paths):
        views[corner] = arcs_of(path, level)
    failures = []
    voltages = [views[corner][0] for corner in CORNERS]
    if not voltages[0] < voltages[1] < voltages[2]:
        failures.append("nominal voltages SS %g, TT %g, FF %g do not rise" % tuple(voltages))
    for part, name in ((1, "delay"), (2, "constraint")):
        keys = [set(views[corner][part]) for corner in CORNERS]
        for corner, own in zip(CORNERS, keys):
            missing = (keys[0] | keys[1] | keys[2]) - own
            for key in sorted(missing)[:5]:
                failures.append("%s view lacks the %s arc %s" % (corner, name, describe(key)))
            if len(missing) > 5:
                failures.append("%s view lacks %d more %s arcs" % (corner, len(missing) - 5, name))
    common = set(views["SS"][1]) & set(views["TT"][1]) & set(views["FF"][1])
    points = 0
    worst_ratio = {}
    worst_margin = None
    order_failures = 0
    for key in sorted(common):
        tables = [views[corner][1][key] for corner in CORNERS]
        for point in compared_points(tables, "%s, %s" % (level, describe(key))):
            slow, typical, fast = (table.at(point) for table in tables)
            points += 1
            margin = min(slow - typical, typical - fast)
            if not slow > typical > fast:
                order_failures += 1
                if order_failures <= 10:
                    failures.append("%s at %s: SS %.2f, TT %.2f, FF %.2f ps not in order" % (
                        describe(key), place(point), slow, typical, fast))
            if slow > 0:
                ratio = fast / slow
                group = class_of(key)
                if group not in worst_ratio or ratio > worst_ratio[group][0]:
                    worst_ratio[group] = (ratio, key, point, slow, fast)
            if worst_margin is None or margin < worst_margin[0]:
                worst_margin = (margin, key, point)
    if order_failures > 10:
        failures.append("%d more points out of order" % (order_failures - 10))
    # The setup and hold tables, for the record: how many of their points are out of the corners' order
    constraint_common = set(views["SS"][2]) & set(views["TT"][2]) & set(views["FF"][2])
    constraint_points = 0
    constraint_unordered = 0
    for key in sorted(constraint_common):
        tables = [views[corner][2][key] for corner in CORNERS]
        for point in compared_points(tables, "%s, %s" % (level, describe(key))):
            slow, typical, fast = (table.at(point) for table in tables)
            constraint_points += 1
            if not slow > typical > fast:
                constraint_unordered += 1
    summary = ("%d delay and transition tables, %d points compared; %d setup and hold tables counted, not judged, "
               "%d of their %d points out of the corners' order") % (
        len(common), points, len(constraint_common), constraint_unordered, constraint_points)
    print("Views corner check %s: %s" % (level, summary))
    print("Views corner check %s: nominal voltages SS %g, TT %g, FF %g V" % ((level,) + tuple(voltages)))
    for group in CLASSES:
        if group not in worst_ratio:
            continue
        ratio, key, point, slow, fast = worst_ratio[group]
        print("Views corner check %s: %s, largest FF/SS ratio %.3f (%s at %s: SS %.2f, FF %.2f ps)" % (
            level, group, ratio, describe(key), place(point), slow, fast))
    if worst_margin:
        margin, key, point = worst_margin
        print("Views corner check %s: smallest step between corners %.2f ps (%s at %s)" % (
            level, margin, describe(key), place(point)))
    for failure in failures:
        print("Views corner check %s: %s" % (level, failure))
    print("Views corner check %s: %s" % (level, "FAIL" if failures else "PASS"))
    return failures


def run(level, paths):
    """The check's failures on these views, an empty list if they pass."""
    try:
        return check(level, paths)
    except ViewError as error:
        print("Views corner check %s: FAIL, %s" % (level, error))
        return [str(error)]


def first_clock_arc(text, path):
    """Span of the first rising_edge timing group and of its first cell_rise values in a view's text."""
    match = re.search(r'timing_type\s*:\s*"?rising_edge"?\s*;', text)
    if not match:
        raise ViewError("%s: no rising_edge arc to alter" % path)
    start = text.rfind("timing()", 0, match.start())
    if start < 0:
        raise ViewError("%s: the rising_edge arc has no timing group" % path)
    depth = 0
    position = text.index("{", start)
    while True:
        if position >= len(text):
            raise ViewError("%s: the rising_edge arc is not closed" % path)
        if text[position] == "{":
            depth += 1
        elif text[position] == "}":
            depth -= 1
            if depth == 0:
                break
        position += 1
    values = re.compile(r'cell_rise\s*\([^)]*\)\s*\{\s*values\s*\(\s*"([^"]*)"').search(text, start, position)
    if not values:
        raise ViewError("%s: the rising_edge arc has no cell_rise values" % path)
    return (start, position + 1), values.span(1)


def bad_inputs(level, paths, folder):
    for path in paths:
        if not os.path.isfile(path):
            print("Views corner check %s bad inputs: FAIL, %s is missing" % (level, path))
            return False
    with open(paths[0], encoding="latin-1") as handle:
        slow = handle.read()
    with open(paths[2], encoding="latin-1") as handle:
        fast = handle.read()
    try:
        voltage = re.search(r"nom_voltage\s*:\s*([0-9.]+)", fast).group(1)
        name = re.search(r"library\s*\(\s*(\S+?)\s*\)", fast).group(1)
        (arc_start, arc_end), (values_start, values_end) = first_clock_arc(fast, paths[2])
    except (AttributeError, ViewError) as error:
        print("Views corner check %s bad inputs: FAIL, the fast view cannot be altered (%s)" % (level, error))
        return False
    period = re.compile(r'(timing_type\s*:\s*"?minimum_period"?\s*;\s*rise_constraint\s*\(\s*scalar\s*\)\s*\{\s*'
                        r'values\s*\(\s*")([^"]*)("\s*\)\s*;\s*\}\s*fall_constraint\s*\(\s*scalar\s*\)\s*\{\s*'
                        r'values\s*\(\s*")([^"]*)(")')
    slow_periods = period.findall(slow)
    if not slow_periods or len(slow_periods) != len(period.findall(fast)):
        print("Views corner check %s bad inputs: FAIL, the views' minimum periods cannot be matched" % level)
        return False
    periods = iter(slow_periods)

    def slow_period(match):
        own = next(periods)
        return match.group(1) + own[1] + match.group(3) + own[3] + match.group(5)

    doubled = ",".join("%.2f" % (2 * float(value)) for value in fast[values_start:values_end].split(","))
    cases = {
        "slow_as_fast": re.sub(r"nom_voltage\s*:\s*[0-9.]+", "nom_voltage : " + voltage,
                               re.sub(r"library\s*\(\s*\S+?\s*\)", "library (%s)" % name, slow, count=1), count=1),
        "period_from_slow": period.sub(slow_period, fast),
        "one_arc_doubled": fast[:values_start] + doubled + fast[values_end:],
        "one_arc_missing": fast[:arc_start] + fast[arc_end:],
        "cut_short": fast[:len(fast) // 2],
    }
    os.makedirs(folder, exist_ok=True)
    passed = True
    if run(level, paths):
        print("Views corner check %s bad inputs: FAIL, the given views do not pass" % level)
        passed = False
    else:
        print("Views corner check %s bad inputs: the given views pass" % level)
    for case, text in cases.items():
        path = os.path.join(folder, "%s_ff_%s.lib" % (level, case))
        with open(path, "w", encoding="latin-1") as handle:
            handle.write(text)
        failures = run(level, [paths[0], paths[1], path])
        if failures:
            print("Views corner check %s bad inputs: %s fails (lines of failure: %d, the first: %s)" % (
                level, case, len(failures), failures[0]))
        else:
            print("Views corner check %s bad inputs: FAIL, %s passed" % (level, case))
            passed = False
    print("Views corner check %s bad inputs: %s" % (level, "PASS, each bad view failed" if passed else "FAIL"))
    return passed


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--level", required=True, help="cell name of the level in its views")
    parser.add_argument("--bad-inputs", metavar="FOLDER", help="run the check on bad fast views written here")
    parser.add_argument("views", nargs=3, metavar="LIB", help="the SS, TT and FF Liberty views, in that order")
    arguments = parser.parse_args()
    if arguments.bad_inputs:
        passed = bad_inputs(arguments.level, arguments.views, arguments.bad_inputs)
    else:
        passed = not run(arguments.level, arguments.views)
    return 0 if passed else 1


if __name__ == "__main__":
    sys.exit(main())
