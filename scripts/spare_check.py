#!/usr/bin/env python3
"""Spare clusters of a level's final layout against the spare table, the reach rule, the tie rules and the chains."""

import argparse
import glob
import math
import os
import re
import sys

# Kinds of a cluster and the masters each may have
KINDS = {
    "tie_high": ("TIEHIx1_ASAP7_75t_R",),
    "tie_low": ("TIELOx1_ASAP7_75t_R",),
    "inverter": ("INVx2_ASAP7_75t_L",),
    "inverter_strong": ("INVx4_ASAP7_75t_L",),
    "buffer": ("BUFx2_ASAP7_75t_L",),
    "buffer_strong": ("BUFx4_ASAP7_75t_L",),
    "nand2": ("NAND2x1_ASAP7_75t_L",),
    "nor2": ("NOR2x1_ASAP7_75t_L",),
    "aoi22": ("AOI22x1_ASAP7_75t_L",),
    "oai22": ("OAI22x1_ASAP7_75t_L",),
    "xor2": ("XOR2x1_ASAP7_75t_L", "XNOR2x1_ASAP7_75t_L"),
    "or4": ("OR4x1_ASAP7_75t_L", "AND4x1_ASAP7_75t_L"),
    "flop": ("SDFHx1_ASAP7_75t_R",),
}
TIE_KINDS = ("tie_high", "tie_low")
# Inputs held high by the cluster's TIEHI, where every other input is held low by its TIELO
TIED_HIGH = {("nand2", "A"), ("nand2", "B"), ("flop", "SE")}
SPARE_NAME = re.compile(r"^spare_c(\d+)_(\w+)$")
# DEF orientations by the database's names, as the spare table writes them
ORIENTS = {"R0": "N", "R90": "W", "R180": "S", "R270": "E", "MY": "FN", "MYR90": "FW", "MX": "FS", "MXR90": "FE"}


class CheckError(Exception):
    pass


def plural(count, word):
    return "%d %s" % (count, word if count == 1 else word + ("es" if word.endswith("s") else "s"))


def unescape(name):
    return re.sub(r"\\(.)", r"\1", name)


# Kit and block abstracts

class Macro:
    def __init__(self, name):
        self.name = name
        self.kind = ""
        self.width = None
        self.height = None
        self.inputs = []
        self.outputs = []


def read_lefs(paths):
    macros = {}
    for path in paths:
        try:
            with open(path, encoding="latin-1") as handle:
                lines = handle.read().splitlines()
        except OSError as error:
            raise CheckError("%s: %s" % (path, error.strerror))
        macro = None
        pin = None
        for number, line in enumerate(lines, 1):
            words = line.split()
            if not words:
                continue
            if macro is None:
                if words[0] == "MACRO" and len(words) == 2:
                    macro = Macro(words[1])
                continue
            if pin is not None:
                if words[0] == "DIRECTION":
                    pin["direction"] = words[1]
                elif words[0] == "USE":
                    pin["use"] = words[1]
                elif words == ["END", pin["name"]]:
                    if pin["use"] not in ("POWER", "GROUND"):
                        if pin["direction"] == "INPUT":
                            macro.inputs.append(pin["name"])
                        elif pin["direction"] in ("OUTPUT", "INOUT"):
                            macro.outputs.append(pin["name"])
                    pin = None
                continue
            if words[0] == "CLASS":
                macro.kind = words[1]
            elif words[0] == "SIZE":
                try:
                    macro.width, macro.height = float(words[1]), float(words[3])
                except (IndexError, ValueError):
                    raise CheckError("%s:%d: cannot read the size of %s" % (path, number, macro.name))
            elif words[0] == "PIN" and len(words) == 2:
                pin = {"name": words[1], "direction": "", "use": "SIGNAL"}
            elif words == ["END", macro.name]:
                if macro.width is None:
                    raise CheckError("%s: macro %s has no size" % (path, macro.name))
                macros[macro.name] = macro
                macro = None
        if macro is not None:
            raise CheckError("%s: macro %s is not closed" % (path, macro.name))
    return macros


def kit_lefs():
    folder = os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"), "platforms", "asap7", "lef")
    paths = sorted(glob.glob(os.path.join(folder, "*.lef")))
    if not paths:
        raise CheckError("no LEF files in %s" % folder)
    return paths


# Final DEF: components, ports and nets

class Component:
    def __init__(self, name, master, status, x, y, orient, span):
        self.name = name
        self.master = master
        self.status = status
        self.x = x
        self.y = y
        self.orient = orient
        self.span = span


class Layout:
    def __init__(self):
        self.units = None
        self.components = {}
        self.ports = {}
        self.nets = {}
        self.net_spans = {}
        self.pin_nets = {}
        self.component_count_span = None


def section(text, keyword, path):
    start = re.search(r"^%s (\d+) ;" % keyword, text, re.M)
    end = re.search(r"^END %s\b" % keyword, text, re.M)
    if not start or not end or end.start() < start.end():
        raise CheckError("%s: no %s section" % (path, keyword))
    return int(start.group(1)), start.end(), end.start(), start.span(1)


COMPONENT = re.compile(r"-\s+(\S+)\s+(\S+)(.*?);", re.S)
PLACEMENT = re.compile(r"\+\s*(PLACED|FIXED|COVER)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*(\S+)")
CONNECTION = re.compile(r"\(\s*(\S+)\s+(\S+)\s*\)")


def read_def(path):
    try:
        with open(path, encoding="latin-1") as handle:
            text = handle.read()
    except OSError as error:
        raise CheckError("%s: %s" % (path, error.strerror))
    layout = Layout()
    units = re.search(r"^UNITS DISTANCE MICRONS (\d+) ;", text, re.M)
    if not units:
        raise CheckError("%s: no UNITS DISTANCE MICRONS line" % path)
    layout.units = int(units.group(1))

    count, start, end, layout.component_count_span = section(text, "COMPONENTS", path)
    for match in COMPONENT.finditer(text, start, end):
        name = unescape(match.group(1))
        placement = PLACEMENT.search(match.group(3))
        if placement:
            status, x, y, orient = placement.group(1), int(placement.group(2)), int(placement.group(3)), placement.group(4)
        else:
            status, x, y, orient = "UNPLACED", None, None, None
        layout.components[name] = Component(name, match.group(2), status, x, y, orient, match.span())
    if len(layout.components) != count:
        raise CheckError("%s: COMPONENTS gives %d and the section holds %d" % (path, count, len(layout.components)))

    count, start, end, _ = section(text, "PINS", path)
    for statement in text[start:end].split(";")[:-1]:
        words = statement.split()
        if not words or words[0] != "-":
            continue
        direction = words[words.index("DIRECTION") + 1] if "DIRECTION" in words else "INPUT"
        layout.ports[unescape(words[1])] = direction
    if len(layout.ports) != count:
        raise CheckError("%s: PINS gives %d and the section holds %d" % (path, count, len(layout.ports)))

    count, start, end, _ = section(text, "NETS", path)
    position = start
    for statement in text[start:end].split(";")[:-1]:
        offset = position
        position += len(statement) + 1
        head = statement.lstrip()
        if not head:
            continue
        if not head.startswith("- "):
            raise CheckError("%s: cannot read the net statement %r" % (path, head[:60]))
        words = head.split(None, 2)
        name = unescape(words[1])
        connections = words[2] if len(words) > 2 else ""
        cut = connections.find("+")
        if cut >= 0:
            connections = connections[:cut]
        pins = []
        for match in CONNECTION.finditer(connections):
            instance, pin = unescape(match.group(1)), unescape(match.group(2))
            pins.append((instance, pin))
            if instance != "PIN":
                layout.pin_nets[(instance, pin)] = name
        layout.nets[name] = pins
        layout.net_spans[name] = (offset, offset + len(statement))
    if len(layout.nets) != count:
        raise CheckError("%s: NETS gives %d and the section holds %d" % (path, count, len(layout.nets)))
    for instance, pin in layout.pin_nets:
        if instance not in layout.components:
            raise CheckError("%s: net %s connects %s, which is no component" % (
                path, layout.pin_nets[(instance, pin)], instance))
    return layout, text


# Spare table, chain order, settings, taken spares

def read_table(path):
    try:
        with open(path) as handle:
            lines = handle.read().splitlines()
    except OSError as error:
        raise CheckError("%s: %s" % (path, error.strerror))
    if not lines or not lines[0].startswith("#"):
        raise CheckError("%s: no comment line at the head" % path)
    rows = {}
    for number, line in enumerate(lines[1:], 2):
        words = line.split()
        if len(words) != 5:
            raise CheckError("%s:%d: %d fields, not 5" % (path, number, len(words)))
        try:
            x, y = float(words[2]), float(words[3])
        except ValueError:
            raise CheckError("%s:%d: the place %s %s is not a number pair" % (path, number, words[2], words[3]))
        if words[0] in rows:
            raise CheckError("%s:%d: %s stands twice" % (path, number, words[0]))
        rows[words[0]] = (words[1], x, y, words[4], number)
    if not rows:
        raise CheckError("%s: no rows" % path)
    return rows


def read_chain_order(path):
    """Cells of every chain, with the flop and lockup counts of each chain header held against its lines."""
    try:
        with open(path) as handle:
            lines = handle.read().splitlines()
    except OSError as error:
        raise CheckError("%s: %s" % (path, error.strerror))
    cells = []
    chains = []
    for number, line in enumerate(lines, 1):
        words = line.split()
        if not words or words[0].startswith("#"):
            continue
        if words[0] == "chain" and len(words) == 7 and words[4].isdigit() and words[5].isdigit():
            chains.append([words[1], int(words[4]), int(words[5]), 0, 0])
        elif words[0] == "flop" and len(words) == 5 and chains:
            chains[-1][3] += 1
            cells.append((words[2], number))
        elif words[0] == "lockup" and len(words) == 4 and chains:
            chains[-1][4] += 1
            cells.append((words[1], number))
        else:
            raise CheckError("%s:%d: cannot read %r" % (path, number, line))
    if not chains:
        raise CheckError("%s: no chains" % path)
    for index, flops, lockups, flop_lines, lockup_lines in chains:
        if (flops, lockups) != (flop_lines, lockup_lines):
            raise CheckError("%s: chain %s gives %d flops and %d lockups and lists %d and %d" % (
                path, index, flops, lockups, flop_lines, lockup_lines))
    return cells, len(chains)


def read_reach(path):
    try:
        with open(path) as handle:
            text = handle.read()
    except OSError as error:
        raise CheckError("%s: %s" % (path, error.strerror))
    match = re.search(r"^\s*set\s+spare_reach\s+([0-9.]+)\s*$", text, re.M)
    if not match:
        raise CheckError("%s: no spare_reach setting" % path)
    return float(match.group(1))


def read_taken(path):
    if not path:
        return []
    try:
        with open(path) as handle:
            lines = handle.read().splitlines()
    except OSError as error:
        raise CheckError("%s: %s" % (path, error.strerror))
    taken = []
    for line in lines:
        words = line.split("#")[0].split()
        if len(words) > 1:
            raise CheckError("%s: %r holds more than one instance" % (path, line))
        taken.extend(words)
    return taken


# The check

def box(component, macro, units):
    width, height = macro.width, macro.height
    if component.orient in ("E", "W", "FE", "FW"):
        width, height = height, width
    left, bottom = component.x / units, component.y / units
    return left, bottom, left + width, bottom + height


def check(level, paths, reach, taken_path, lefs):
    prefix = "Spare check %s" % level
    macros = read_lefs(kit_lefs() + lefs)
    layout, _ = read_def(paths["def"])
    table = read_table(paths["table"])
    chain_cells, chains = read_chain_order(paths["order"])
    taken = read_taken(taken_path)
    units = layout.units
    misses = []

    for component in layout.components.values():
        if component.master not in macros:
            raise CheckError("%s: master %s of %s is in no LEF read" % (paths["def"], component.master, component.name))

    # Clusters and the table
    spares = {name: component for name, component in layout.components.items() if name.startswith("spare_")}
    clusters = {}
    for name, component in sorted(spares.items()):
        match = SPARE_NAME.match(name)
        if not match or match.group(2) not in KINDS:
            misses.append("%s is not named spare_cNNN_KIND with a known kind" % name)
            continue
        clusters.setdefault(match.group(1), {}).setdefault(match.group(2), []).append(component)
    for cluster, kinds in sorted(clusters.items()):
        for kind, masters in KINDS.items():
            cells = kinds.get(kind, [])
            if not cells:
                misses.append("cluster spare_c%s has no %s" % (cluster, kind))
            for cell in cells:
                if cell.master not in masters:
                    misses.append("%s is a %s, not a %s" % (cell.name, cell.master, " or ".join(masters)))
    for name, (master, x, y, orient, number) in sorted(table.items()):
        component = layout.components.get(name)
        if component is None:
            misses.append("table row %d: %s is not in the DEF" % (number, name))
            continue
        if component.master != master:
            misses.append("table row %d: %s is a %s in the DEF, not a %s" % (number, name, component.master, master))
        if component.x is None or (round(x * units), round(y * units)) != (component.x, component.y):
            where = "unplaced" if component.x is None else "at %.3f %.3f" % (component.x / units, component.y / units)
            misses.append("table row %d: %s stands %s in the DEF, not at %.3f %.3f" % (number, name, where, x, y))
        if ORIENTS.get(orient) != component.orient:
            misses.append("table row %d: %s is %s in the DEF, not %s" % (number, name, component.orient, orient))
    for name in sorted(set(spares) - set(table)):
        misses.append("%s of the DEF is not in the table" % name)
    for name in taken:
        if name not in spares:
            misses.append("taken spare %s is no spare of the DEF" % name)

    # Reach of the logic cells
    centres = {}
    for cluster, kinds in clusters.items():
        boxes = [box(cell, macros[cell.master], units) for cells in kinds.values() for cell in cells if cell.x is not None]
        if boxes:
            centres[cluster] = ((min(b[0] for b in boxes) + max(b[2] for b in boxes)) / 2,
                                (min(b[1] for b in boxes) + max(b[3] for b in boxes)) / 2)
    if not centres:
        raise CheckError("%s: no placed spare cluster" % paths["def"])
    buckets = {}
    for cluster, (x, y) in centres.items():
        buckets.setdefault((int(x // reach), int(y // reach)), []).append((x, y, cluster))

    def nearest(x, y):
        column, row = int(x // reach), int(y // reach)
        candidates = [entry for dx in (-1, 0, 1) for dy in (-1, 0, 1)
                      for entry in buckets.get((column + dx, row + dy), ())]
        best = min(((math.hypot(cx - x, cy - y), cluster) for cx, cy, cluster in candidates), default=None)
        if best is None or best[0] > reach:
            best = min((math.hypot(cx - x, cy - y), cluster) for cluster, (cx, cy) in centres.items())
        return best

    logic = 0
    worst = None
    out_of_reach = []
    for component in layout.components.values():
        macro = macros[component.master]
        if (macro.kind in ("BLOCK", "PAD") or component.name in spares
                or component.master.startswith(("TAPCELL", "FILLER", "DECAP"))):
            continue
        logic += 1
        if component.x is None:
            misses.append("logic cell %s is not placed" % component.name)
            continue
        left, bottom, right, top = box(component, macro, units)
        x, y = (left + right) / 2, (bottom + top) / 2
        distance, cluster = nearest(x, y)
        if worst is None or distance > worst[0]:
            worst = (distance, component.name, cluster)
        if distance > reach:
            out_of_reach.append((distance, component.name, x, y, cluster))
    for distance, name, x, y, cluster in sorted(out_of_reach, reverse=True):
        misses.append("logic cell %s at %.2f %.2f is %.2f um from the nearest cluster spare_c%s, beyond the reach" % (
            name, x, y, distance, cluster))

    # Ties and open outputs
    def drivers(net):
        found = []
        for instance, pin in layout.nets[net]:
            if instance == "PIN":
                if layout.ports.get(pin) in ("INPUT", "INOUT"):
                    found.append(("PIN", pin))
            elif pin in macros[layout.components[instance].master].outputs:
                found.append((instance, pin))
        return found

    taken_set = set(taken)
    for cluster, kinds in sorted(clusters.items()):
        ties = {kind: "spare_c%s_%s" % (cluster, kind) for kind in TIE_KINDS}
        own = {cell.name for cells in kinds.values() for cell in cells}
        for kind, cells in sorted(kinds.items()):
            for cell in cells:
                if cell.name in taken_set:
                    continue
                macro = macros[cell.master]
                if kind in TIE_KINDS:
                    for pin in macro.outputs:
                        net = layout.pin_nets.get((cell.name, pin))
                        loads = [entry for entry in layout.nets.get(net, []) if entry != (cell.name, pin)]
                        if not loads:
                            misses.append("%s drives no pin" % cell.name)
                        strangers = [entry for entry in loads if entry[0] not in own]
                        if strangers:
                            misses.append("%s drives %s outside its cluster, first %s %s" % (
                                cell.name, plural(len(strangers), "pin"), strangers[0][0], strangers[0][1]))
                    continue
                for pin in macro.inputs:
                    net = layout.pin_nets.get((cell.name, pin))
                    tie = ties["tie_high" if (kind, pin) in TIED_HIGH else "tie_low"]
                    if net is None:
                        misses.append("input %s of %s is open" % (pin, cell.name))
                        continue
                    sources = drivers(net)
                    if len(sources) != 1 or sources[0][0] not in ties.values():
                        described = ", ".join("%s %s" % source for source in sources) or "nothing"
                        misses.append("input %s of %s is on net %s, driven by %s, not by a tie cell of spare_c%s" % (
                            pin, cell.name, net, described, cluster))
                    elif sources[0][0] != tie:
                        misses.append("input %s of %s is on %s, not on %s" % (pin, cell.name, sources[0][0], tie))
                for pin in macro.outputs:
                    net = layout.pin_nets.get((cell.name, pin))
                    if net is None:
                        continue
                    others = [entry for entry in layout.nets[net] if entry != (cell.name, pin)]
                    if others:
                        misses.append("output %s of %s is on net %s with %s, first %s %s" % (
                            pin, cell.name, net, plural(len(others), "other pin"), others[0][0], others[0][1]))

    # Scan chains
    # The top's order lists each lane's flops under the lane instance's name, so only the last part is matched
    for name, number in chain_cells:
        if SPARE_NAME.match(name.split("/")[-1]):
            misses.append("%s is in the chain order, line %d" % (name, number))

    # Figures
    spare_area = sum(macros[cell.master].width * macros[cell.master].height for cell in spares.values())
    cell_area = sum(macros[component.master].width * macros[component.master].height
                    for component in layout.components.values()
                    if macros[component.master].kind not in ("BLOCK", "PAD")
                    and not component.master.startswith("FILLER"))
    print("%s: %d clusters, %d spare cells, %.1f um2, %.2f %% of the %.1f um2 of standard cells" % (
        prefix, len(clusters), len(spares), spare_area, 100 * spare_area / cell_area if cell_area else 0, cell_area))
    print("%s: %d logic cells checked against a reach of %g um, the worst %.2f um (%s, from spare_c%s)" % (
        prefix, logic, reach, worst[0], worst[1], worst[2]) if worst else "%s: no logic cells" % prefix)
    print("%s: %d chain order entries in %d chains read, %d of them spares" % (
        prefix, len(chain_cells), chains, sum(1 for name, _ in chain_cells if SPARE_NAME.match(name.split("/")[-1]))))
    if taken:
        print("%s: %s taken into use and exempt from the tie and open-output rules: %s" % (
            prefix, plural(len(taken), "spare"), " ".join(taken)))
    if not logic:
        misses.append("no logic cells")
    for miss in misses[:200]:
        print("%s: %s" % (prefix, miss))
    if len(misses) > 200:
        print("%s: %s more" % (prefix, plural(len(misses) - 200, "miss")))
    print("%s: %s" % (prefix, "FAIL, %s" % plural(len(misses), "miss") if misses else "PASS"))
    return misses


def run(level, paths, reach, taken, lefs):
    """The check's misses on these inputs, an empty list if they pass."""
    try:
        return check(level, paths, reach, taken, lefs)
    except CheckError as error:
        print("Spare check %s: FAIL, %s" % (level, error))
        return [str(error)]


# Bad inputs

def splice(text, edits):
    """The text with each (start, end, replacement) applied, the spans taken from the unchanged text."""
    pieces = []
    position = 0
    for start, end, replacement in sorted(edits):
        pieces.append(text[position:start])
        pieces.append(replacement)
        position = end
    pieces.append(text[position:])
    return "".join(pieces)


def net_edit(layout, text, net, remove=(), add=()):
    start, end = layout.net_spans[net]
    statement = text[start:end]
    for instance, pin in remove:
        pattern = re.compile(r"\(\s*%s\s+%s\s*\)\s*" % (re.escape(instance), re.escape(pin)))
        statement, count = pattern.subn("", statement, count=1)
        if not count:
            raise CheckError("pin %s %s is not on net %s" % (instance, pin, net))
    head = re.match(r"\s*-\s+\S+", statement)
    statement = statement[:head.end()] + "".join(" ( %s %s )" % entry for entry in add) + statement[head.end():]
    return (start, end, statement)


def bad_inputs(level, paths, reach, taken, lefs, folder):
    prefix = "Spare check %s bad inputs" % level
    try:
        macros = read_lefs(kit_lefs() + lefs)
        layout, text = read_def(paths["def"])
        with open(paths["table"]) as handle:
            table_text = handle.read()
        with open(paths["order"]) as handle:
            order_text = handle.read()
    except (CheckError, OSError) as error:
        print("%s: FAIL, the inputs cannot be read (%s)" % (prefix, error))
        return False
    spares = sorted(name for name in layout.components if SPARE_NAME.match(name))
    clusters = sorted({SPARE_NAME.match(name).group(1) for name in spares})
    if len(clusters) < 3:
        print("%s: FAIL, %d clusters, too few to alter" % (prefix, len(clusters)))
        return False
    first, second, third = clusters[len(clusters) // 2], clusters[len(clusters) // 3], clusters[len(clusters) // 4]
    cases = {}

    # A cluster without its NAND2, in the DEF and the table
    nand = "spare_c%s_nand2" % first
    component = layout.components[nand]
    edits = [(component.span[0], component.span[1], "")]
    start, end = layout.component_count_span
    edits.append((start, end, str(len(layout.components) - 1)))
    removals = {}
    for pin in macros[component.master].inputs + macros[component.master].outputs:
        net = layout.pin_nets.get((nand, pin))
        if net:
            removals.setdefault(net, []).append((nand, pin))
    edits.extend(net_edit(layout, text, net, remove=pins) for net, pins in removals.items())
    table = re.sub(r"^%s .*\n" % nand, "", table_text, flags=re.M)
    cases["cluster_without_nand2"] = (splice(text, edits), table, order_text, "cluster spare_c%s has no nand2" % first)

    # A spare input on the first net that a logic cell drives
    def logic_net():
        for net, pins in layout.nets.items():
            if net.startswith("spare_") or len(pins) < 2:
                continue
            for instance, pin in pins:
                if instance == "PIN" or instance.startswith("spare_"):
                    continue
                macro = macros[layout.components[instance].master]
                if pin in macro.outputs and macro.kind == "CORE":
                    return net
        raise CheckError("no net driven by a logic cell")

    try:
        target = logic_net()
        nor = "spare_c%s_nor2" % second
        tie_net = layout.pin_nets[(nor, "A")]
        edits = [net_edit(layout, text, tie_net, remove=[(nor, "A")]), net_edit(layout, text, target, add=[(nor, "A")])]
        cases["spare_input_on_logic"] = (splice(text, edits), table_text, order_text,
                                         "input A of %s is on net %s" % (nor, target))

        # A logic cell's input moved from its own net onto a spare inverter's output
        inverter = "spare_c%s_inverter" % second
        load = next((entry for entry in layout.nets[target] if entry[0] != "PIN" and not entry[0].startswith("spare_")
                     and entry[1] in macros[layout.components[entry[0]].master].inputs), None)
        if load is None:
            raise CheckError("net %s has no logic load" % target)
        output = macros[layout.components[inverter].master].outputs[0]
        net_text = "\n    - spare_c%s_inverter_load ( %s %s ) ( %s %s ) + USE SIGNAL ;" % (
            second, inverter, output, load[0], load[1])
        _, start, _, count_span = section(text, "NETS", paths["def"])
        edits = [net_edit(layout, text, target, remove=[load]), (start, start, net_text),
                 (count_span[0], count_span[1], str(len(layout.nets) + 1))]
        if layout.pin_nets.get((inverter, output)):
            raise CheckError("%s %s is not open" % (inverter, output))
        cases["spare_output_loaded"] = (splice(text, edits), table_text, order_text,
                                        "output %s of %s is on net spare_c%s_inverter_load" % (output, inverter, second))
    except (CheckError, KeyError, StopIteration) as error:
        print("%s: FAIL, the logic net cases cannot be built (%s)" % (prefix, error))
        return False

    # A tie cell whose loads are all taken off
    tie = "spare_c%s_tie_high" % third
    tie_net = layout.pin_nets.get((tie, "H"))
    if not tie_net:
        print("%s: FAIL, %s drives no net to strip" % (prefix, tie))
        return False
    loads = [entry for entry in layout.nets[tie_net] if entry != (tie, "H")]
    cases["tie_without_loads"] = (splice(text, [net_edit(layout, text, tie_net, remove=loads)]), table_text, order_text,
                                  "%s drives no pin" % tie)

    # A logic cell moved to the point of the die farthest from every cluster
    units = layout.units
    centres = []
    for cluster in clusters:
        cells = [layout.components[name] for name in spares if name.startswith("spare_c%s_" % cluster)]
        boxes = [box(cell, macros[cell.master], units) for cell in cells]
        centres.append(((min(b[0] for b in boxes) + max(b[2] for b in boxes)) / 2,
                        (min(b[1] for b in boxes) + max(b[3] for b in boxes)) / 2))
    die = re.search(r"^DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", text, re.M)
    if not die:
        print("%s: FAIL, the DEF has no rectangular die area" % prefix)
        return False
    left, bottom, right, top = (int(value) / units for value in die.groups())
    far = max(((min(math.hypot(cx - x, cy - y) for cx, cy in centres), x, y)
               for x in [left + (right - left) * step / 100 for step in range(101)]
               for y in [bottom + (top - bottom) * step / 100 for step in range(101)]))
    if far[0] <= reach + 1:
        far = (0, right + reach + 5, top + reach + 5)
    moved = next(component for component in layout.components.values()
                 if macros[component.master].kind == "CORE" and component.x is not None
                 and not component.name.startswith("spare_")
                 and not component.master.startswith(("TAPCELL", "FILLER", "DECAP")))
    statement = text[moved.span[0]:moved.span[1]]
    statement = PLACEMENT.sub(lambda match: "+ %s ( %d %d ) %s" % (
        match.group(1), round(far[1] * units), round(far[2] * units), match.group(4)), statement, count=1)
    cases["logic_out_of_reach"] = (splice(text, [(moved.span[0], moved.span[1], statement)]), table_text, order_text,
                                   "logic cell %s at .* beyond the reach" % re.escape(moved.name))

    # A spare flop in the first chain
    flop = "spare_c%s_flop" % first
    lines = order_text.splitlines(keepends=True)
    header = next((index for index, line in enumerate(lines) if line.startswith("chain ")), None)
    if header is None:
        print("%s: FAIL, the chain order has no chain" % prefix)
        return False
    words = lines[header].split()
    words[4] = str(int(words[4]) + 1)
    lines[header] = " ".join(words) + "\n"
    domain = next((line.split()[3] for line in lines[header + 1:] if line.startswith("flop ")), "clk")
    lines.insert(header + 1, "flop 0 %s %s 0\n" % (flop, domain))
    cases["spare_flop_in_chain"] = (text, table_text, "".join(lines), "%s is in the chain order" % flop)

    # A table row whose place is one row off
    row = "spare_c%s_buffer" % second
    match = re.search(r"^(%s \S+ \S+ )(\S+)" % row, table_text, re.M)
    if not match:
        print("%s: FAIL, the table has no row for %s" % (prefix, row))
        return False
    table = table_text[:match.start(2)] + "%.3f" % (float(match.group(2)) + 0.27) + table_text[match.end(2):]
    cases["table_row_misplaced"] = (text, table, order_text, "table row .*: %s stands at" % row)

    os.makedirs(folder, exist_ok=True)
    passed = True
    if run(level, paths, reach, taken, lefs):
        print("%s: FAIL, the given inputs do not pass" % prefix)
        passed = False
    else:
        print("%s: the given inputs pass" % prefix)
    for case, (def_text, table, order, expected) in cases.items():
        # Only the altered inputs are copied
        case_paths = dict(paths)
        for key, content, original, suffix in (("def", def_text, text, ".def"), ("table", table, table_text, "_spares.txt"),
                                               ("order", order, order_text, "_chain_order.txt")):
            if content is original:
                continue
            case_paths[key] = os.path.join(folder, "%s_%s%s" % (level, case, suffix))
            with open(case_paths[key], "w", encoding="latin-1") as handle:
                handle.write(content)
        misses = run(level, case_paths, reach, taken, lefs)
        hits = [miss for miss in misses if re.search(expected, miss)]
        if hits:
            print("%s: %s fails as expected (%s, the expected one: %s)" % (
                prefix, case, plural(len(misses), "miss"), hits[0]))
        elif misses:
            print("%s: FAIL, %s fails without the expected miss (%s), the first: %s" % (
                prefix, case, expected, misses[0]))
            passed = False
        else:
            print("%s: FAIL, %s passed" % (prefix, case))
            passed = False
    print("%s: %s" % (prefix, "PASS, each bad input failed as expected" if passed else "FAIL"))
    return passed


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--level", required=True)
    parser.add_argument("--def", dest="def_path", required=True, metavar="DEF", help="the level's final DEF")
    parser.add_argument("--table", required=True, help="the spare table written by the finishing stage")
    parser.add_argument("--chain-order", required=True, help="the level's scan chain order file")
    reach = parser.add_mutually_exclusive_group(required=True)
    reach.add_argument("--reach", type=float, help="in um")
    reach.add_argument("--settings", help="the level's settings, for spare_reach")
    parser.add_argument("--taken", help="spares that a metal change has taken into use, one a line")
    parser.add_argument("--lef", action="append", default=[], help="abstracts of partitions, beside the kit's")
    parser.add_argument("--bad-inputs", metavar="FOLDER", help="run the check on bad copies written here")
    arguments = parser.parse_args()
    paths = {"def": arguments.def_path, "table": arguments.table, "order": arguments.chain_order}
    try:
        reach = arguments.reach if arguments.reach is not None else read_reach(arguments.settings)
    except CheckError as error:
        print("Spare check %s: FAIL, %s" % (arguments.level, error))
        return 1
    if arguments.bad_inputs:
        passed = bad_inputs(arguments.level, paths, reach, arguments.taken, arguments.lef, arguments.bad_inputs)
    else:
        passed = not run(arguments.level, paths, reach, arguments.taken, arguments.lef)
    return 0 if passed else 1


if __name__ == "__main__":
    sys.exit(main())
