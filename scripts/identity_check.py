#!/usr/bin/env python3
"""Identity bits of the top's routed netlist against the release's values, with their paths to the registers."""

import argparse
import glob
import gzip
import os
import re
import sys
from collections import deque

HIGH_MASTER = "TIEHIx1_ASAP7_75t_R"
LOW_MASTER = "TIELOx1_ASAP7_75t_R"


class CheckError(Exception):
    pass


def plural(count, word):
    return "%d %s" % (count, word if count == 1 else word + ("es" if word.endswith("s") else "s"))


# Cells of the kit, from its typical-corner Liberty views

class Cell:
    def __init__(self, name):
        self.name = name
        self.inputs = set()
        self.outputs = set()
        self.constant = False
        self.sequential = False
        self.flop = False


LIBERTY = re.compile(r'\b(cell|pin|ff|latch|statetable)\s*\(\s*"?([^",)\s]*)[^)]*\)'
                     r'|\b(direction|function|clock_gating_integrated_cell)\s*:\s*"?([^";]*)')
VT_OF_SUFFIX = {"L": "LVT", "R": "RVT", "SL": "SLVT", "SRAM": "SRAM"}


def read_cells(masters):
    folder = os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"), "platforms", "asap7", "lib", "NLDM")
    vts = {VT_OF_SUFFIX[match.group(1)] for match in (re.search(r"_ASAP7_75t_(\w+)$", master) for master in masters)
           if match and match.group(1) in VT_OF_SUFFIX}
    paths = sorted(path for vt in vts for path in glob.glob(os.path.join(folder, "*_%s_TT_*.lib*" % vt)))
    if not paths:
        raise CheckError("no typical Liberty views of the kit in %s" % folder)
    cells = {}
    for path in paths:
        opener = gzip.open if path.endswith(".gz") else open
        try:
            with opener(path, "rt", encoding="latin-1") as handle:
                text = handle.read()
        except OSError as error:
            raise CheckError("%s: %s" % (path, error))
        cell = None
        pin = None
        for match in LIBERTY.finditer(text):
            group, argument, attribute, value = match.groups()
            if group == "cell":
                cell = cells.setdefault(argument, Cell(argument))
                pin = None
            elif cell is None:
                continue
            elif group == "pin":
                pin = argument
            elif group in ("ff", "latch", "statetable"):
                cell.sequential = True
                cell.flop = cell.flop or group == "ff"
                pin = None
            elif attribute == "clock_gating_integrated_cell":
                cell.sequential = True
            elif attribute == "direction" and pin:
                (cell.outputs if value.strip() in ("output", "inout") else cell.inputs).add(pin)
            elif attribute == "function" and pin and value.strip() in ("0", "1"):
                cell.constant = True
    return cells


# Netlist

TOKEN = re.compile(r"//[^\n]*|/\*.*?\*/|\\\S+|[A-Za-z_][\w$]*|\d*'[bBhHdDoO][0-9a-fA-FxXzZ_]+|\d+|\S", re.S)


class Instance:
    def __init__(self, master, name, start, end):
        self.master = master
        self.name = name
        self.pins = {}
        self.span = (start, end)


class Netlist:
    def __init__(self):
        self.ports = {}
        self.ranges = {}
        self.instances = {}
        self.nets = {}
        self.spelling = {}
        self.constants = 0
        self.module_span = None


def read_netlist(path, top):
    try:
        with open(path, encoding="latin-1") as handle:
            text = handle.read()
    except OSError as error:
        raise CheckError("%s: %s" % (path, error.strerror))
    tokens = [(match.group(0), match.start(), match.end()) for match in TOKEN.finditer(text)
              if not match.group(0).startswith(("//", "/*"))]
    netlist = Netlist()
    index = 0

    def line_of(position):
        return text.count("\n", 0, position) + 1

    def fail(message):
        position = tokens[min(index, len(tokens) - 1)][1] if tokens else 0
        raise CheckError("%s:%d: %s" % (path, line_of(position), message))

    def take(expected=None):
        nonlocal index
        if index >= len(tokens):
            fail("the file ends early")
        token = tokens[index][0]
        if expected is not None and token != expected:
            fail("%r where %r belongs" % (token, expected))
        index += 1
        return token

    def peek():
        return tokens[index][0] if index < len(tokens) else None

    def number():
        token = take()
        if not token.isdigit():
            fail("%r is not a number" % token)
        return int(token)

    def name_of(token):
        return token[1:] if token.startswith("\\") else token

    def reference():
        """The bits of one expression, most significant first."""
        token = peek()
        if token == "{":
            take("{")
            bits = []
            while True:
                bits.extend(reference())
                if peek() == ",":
                    take(",")
                    continue
                take("}")
                return bits
        if token is None:
            fail("the file ends inside a connection")
        if "'" in token:
            take()
            width, _, value = token.partition("'")
            base, digits = value[0].lower(), value[1:].replace("_", "")
            if base != "b":
                digits = bin(int(digits, {"h": 16, "d": 10, "o": 8}[base]))[2:]
            width = int(width) if width else len(digits)
            digits = digits.rjust(width, "0")[-width:]
            bits = []
            for digit in digits:
                netlist.constants += 1
                net = "1'b%s#%d" % (digit, netlist.constants)
                netlist.nets[net] = [("1'b%s" % digit, "constant")]
                bits.append(net)
            return bits
        if not (token.startswith("\\") or re.match(r"[A-Za-z_]", token)):
            fail("cannot read the connection %r" % token)
        take()
        name = name_of(token)
        if peek() == "[":
            take("[")
            high = number()
            low = high
            if peek() == ":":
                take(":")
                low = number()
            take("]")
            step = -1 if high >= low else 1
            bits = ["%s[%d]" % (name, bit) for bit in range(high, low + step, step)]
            for bit in bits:
                netlist.spelling.setdefault(bit, bit)
            return bits
        if name in netlist.ranges:
            high, low = netlist.ranges[name]
            step = -1 if high >= low else 1
            return ["%s[%d]" % (name, bit) for bit in range(high, low + step, step)]
        netlist.spelling.setdefault(name, token + " " if token.startswith("\\") else token)
        return [name]

    found = False
    while index < len(tokens):
        if take() != "module":
            continue
        name = name_of(take())
        if name != top:
            while index < len(tokens) and take() != "endmodule":
                pass
            continue
        found = True
        module_start = tokens[index - 2][1]
        while take() != ";":
            pass
        netlist.module_span = (module_start, tokens[index - 1][2])
        while True:
            keyword = peek()
            if keyword is None:
                fail("module %s has no endmodule" % top)
            if keyword == "endmodule":
                take()
                break
            if keyword in ("input", "output", "inout", "wire"):
                take()
                bounds = None
                if peek() == "[":
                    take("[")
                    high = number()
                    take(":")
                    low = number()
                    take("]")
                    bounds = (high, low)
                while True:
                    declared = name_of(take())
                    if bounds:
                        netlist.ranges[declared] = bounds
                        step = -1 if bounds[0] >= bounds[1] else 1
                        bits = ["%s[%d]" % (declared, bit) for bit in range(bounds[0], bounds[1] + step, step)]
                    else:
                        bits = [declared]
                    for bit in bits:
                        netlist.nets.setdefault(bit, [])
                        if keyword != "wire":
                            netlist.ports[bit] = keyword
                            netlist.nets[bit].append(("PORT", keyword))
                    if peek() == ",":
                        take(",")
                        continue
                    take(";")
                    break
                continue
            if keyword == "assign":
                start = tokens[index][1]
                take()
                left = reference()
                take("=")
                right = reference()
                take(";")
                if len(left) != len(right):
                    fail("assign of %d bits to %d" % (len(right), len(left)))
                for target, source in zip(left, right):
                    netlist.constants += 1
                    instance = Instance("assign", "assign#%d" % netlist.constants, start, tokens[index - 1][2])
                    instance.pins = {"A": source, "Y": target}
                    netlist.instances[instance.name] = instance
                continue
            start = tokens[index][1]
            master = name_of(take())
            if peek() == "#":
                fail("parameters of instance of %s are not read" % master)
            instance_name = name_of(take())
            instance = Instance(master, instance_name, start, 0)
            take("(")
            while peek() != ")":
                take(".")
                pin = name_of(take())
                take("(")
                bits = [] if peek() == ")" else reference()
                take(")")
                if len(bits) == 1:
                    instance.pins[pin] = bits[0]
                else:
                    for offset, bit in enumerate(bits):
                        instance.pins["%s[%d]" % (pin, len(bits) - 1 - offset)] = bit
                if peek() == ",":
                    take(",")
                elif peek() != ")":
                    fail("%r in the connections of %s" % (peek(), instance_name))
            take(")")
            take(";")
            instance.span = (start, tokens[index - 1][2])
            if instance_name in netlist.instances:
                fail("instance %s stands twice" % instance_name)
            netlist.instances[instance_name] = instance
    if not found:
        raise CheckError("%s: no module %s" % (path, top))
    for instance in netlist.instances.values():
        for pin, net in instance.pins.items():
            netlist.nets.setdefault(net, []).append((instance.name, pin))
    return netlist, text


# Tracing

class Design:
    def __init__(self, netlist, cells):
        self.netlist = netlist
        self.cells = cells

    def role(self, instance_name, pin):
        """'driver', 'load' or 'unknown' for a pin on a net."""
        if instance_name == "PORT":
            return "driver" if pin in ("input", "inout") else "load"
        if pin == "constant":
            return "driver"
        instance = self.netlist.instances[instance_name]
        if instance.master == "assign":
            return "driver" if pin == "Y" else "load"
        cell = self.cells.get(instance.master)
        if cell is None:
            return "unknown"
        if pin in cell.outputs:
            return "driver"
        if pin in cell.inputs:
            return "load"
        return "unknown"

    def combinational(self, instance_name):
        instance = self.netlist.instances[instance_name]
        if instance.master == "assign":
            return True
        cell = self.cells.get(instance.master)
        return cell is not None and not cell.sequential and not cell.constant

    def outputs(self, instance_name):
        instance = self.netlist.instances[instance_name]
        return [net for pin, net in instance.pins.items() if self.role(instance_name, pin) == "driver"]

    def inputs(self, instance_name):
        instance = self.netlist.instances[instance_name]
        return [net for pin, net in instance.pins.items() if self.role(instance_name, pin) == "load"]

    def forward(self, net):
        """Sequential and other stopping pins reached from a net through combinational cells, with the cells passed."""
        depth = {net: 0}
        queue = deque([net])
        reached = []
        while queue:
            current = queue.popleft()
            for instance_name, pin in self.netlist.nets.get(current, []):
                if self.role(instance_name, pin) != "load" or instance_name == "PORT":
                    if instance_name == "PORT" and pin == "output":
                        reached.append(("PORT", current, depth[current]))
                    continue
                if self.combinational(instance_name):
                    for following in self.outputs(instance_name):
                        if following not in depth:
                            depth[following] = depth[current] + 1
                            queue.append(following)
                else:
                    reached.append((instance_name, pin, depth[current]))
        return reached

    def backward(self, net):
        """Nets of a net's combinational cone and the pins that start it."""
        cone = {net}
        queue = deque([net])
        sources = []
        while queue:
            current = queue.popleft()
            drivers = [(name, pin) for name, pin in self.netlist.nets.get(current, []) if self.role(name, pin) == "driver"]
            if not drivers:
                unknown = any(self.role(name, pin) == "unknown" for name, pin in self.netlist.nets.get(current, []))
                sources.append(("partition" if unknown else "undriven", current))
            for instance_name, pin in drivers:
                if instance_name == "PORT" or pin == "constant" or not self.combinational(instance_name):
                    sources.append((instance_name, pin))
                    continue
                for preceding in self.inputs(instance_name):
                    if preceding not in cone:
                        cone.add(preceding)
                        queue.append(preceding)
        return cone, sources


# The identity bits, their registers and their values

def fields(idcode, node, identity):
    """(field, bit, value, register pattern) for each of the 29 bits."""
    rows = []
    for index in range(4):
        rows.append(("IDCODE version [31:28]", "u_idcode_version.g_bit[%d]" % index, (idcode >> (28 + index)) & 1,
                     r"u_tap\.dr_shift\[%d\]" % (28 + index)))
    for index in range(11):
        rows.append(("IDCODE manufacturer [11:1]", "u_idcode_manufacturer.g_bit[%d]" % index, (idcode >> (1 + index)) & 1,
                     r"u_tap\.dr_shift\[%d\]" % (1 + index)))
    # The node number enters only the frame's hit, which selects the outgoing frame's data, so its bits are traced to
    # the ring_out_data flops
    for index in range(6):
        rows.append(("ring node", "u_node_number.g_bit[%d]" % index, (node >> index) & 1,
                     r"u_ring_node\.ring_out_data\[\d+\]"))
    for index in range(8):
        rows.append(("ID revision [7:0]", "u_id_revision.g_bit[%d]" % index, (identity >> index) & 1,
                     r"u_ring_node\.ring_out_data\[%d\]" % index))
    return rows


def check(path, top, idcode, node, identity):
    prefix = "Identity check %s" % top
    netlist, _ = read_netlist(path, top)
    cells = read_cells({instance.master for instance in netlist.instances.values()})
    design = Design(netlist, cells)
    misses = []
    instances = netlist.instances

    def loads(net, driver):
        return [entry for entry in netlist.nets.get(net, []) if entry != driver and design.role(*entry) != "driver"]

    rows = fields(idcode, node, identity)
    values = {}
    depths = {}
    node_flops = set()
    capture_cones = 0
    capture_nets = 0
    for field, bit, expected, register in rows:
        high, low = instances.get(bit + ".u_high"), instances.get(bit + ".u_low")
        if high is None or high.master != HIGH_MASTER or low is None or low.master != LOW_MASTER:
            misses.append("%s: no %s u_high and %s u_low pair" % (bit, HIGH_MASTER, LOW_MASTER))
            values[bit] = None
            continue
        high_net, low_net = high.pins.get("H"), low.pins.get("L")
        high_loads = loads(high_net, (high.name, "H")) if high_net else []
        low_loads = loads(low_net, (low.name, "L")) if low_net else []
        values[bit] = 1 if high_loads and not low_loads else 0 if low_loads and not high_loads else None
        active, active_pin, active_net, active_loads = (high, "H", high_net, high_loads) if expected else \
            (low, "L", low_net, low_loads)
        idle_net, idle_loads = (low_net, low_loads) if expected else (high_net, high_loads)
        kind = "TIEHI" if expected else "TIELO"
        if active_net is None:
            misses.append("%s: the output of its %s is open" % (bit, kind))
            continue
        others = [entry for entry in netlist.nets[active_net]
                  if entry != (active.name, active_pin) and design.role(*entry) != "load"]
        if others:
            misses.append("%s: net %s is driven by %s besides the %s" % (
                bit, active_net, ", ".join("%s %s" % entry for entry in others), kind))
        if not active_loads:
            misses.append("%s: the %s drives net %s with no load" % (bit, kind, active_net))
        if idle_net is None:
            misses.append("%s: the output of the idle %s is open, not on a stub net" % (
                bit, "TIELO" if expected else "TIEHI"))
        elif idle_loads:
            misses.append("%s: the idle %s drives %s on net %s, the first %s %s" % (
                bit, "TIELO" if expected else "TIEHI", plural(len(idle_loads), "load"), idle_net, idle_loads[0][0],
                idle_loads[0][1]))
        if active_net != bit + ".bit":
            misses.append("%s: the %s drives net %s, not %s.bit" % (bit, kind, active_net, bit))

        # Forward to the register's D pin, and back from it
        pattern = re.compile("^" + register)
        candidates = [name for name, instance in instances.items() if pattern.match(name)
                      and cells.get(instance.master) is not None and cells[instance.master].flop]
        if not candidates:
            misses.append("%s: no flop matches %s" % (bit, register.replace("\\", "")))
            continue
        stops = design.forward(active_net)
        reached = [(name, pin, depth) for name, pin, depth in stops if name in candidates and pin == "D"]
        if field == "ring node":
            node_flops.update(name for name, pin, _ in stops if name in instances and pin == "D")
        if not reached:
            misses.append("%s: no path through combinational cells from net %s to the D pin of %s" % (
                bit, active_net, " or ".join(candidates[:3]) + (" ..." if len(candidates) > 3 else "")))
        else:
            depths.setdefault(field, []).append(min(depth for _, _, depth in reached))
        targets = sorted({name for name, _, _ in reached})
        if not targets and field != "ring node":
            targets = candidates
        for target in targets:
            d_net = instances[target].pins.get("D")
            if d_net is None:
                misses.append("%s: the D pin of %s is open" % (bit, target))
                continue
            cone, sources = design.backward(d_net)
            if active_net not in cone:
                misses.append("%s: the D cone of %s does not reach net %s" % (bit, target, active_net))
            if field.startswith("IDCODE"):
                capture_cones += 1
                capture_nets += len(cone)
                for name, pin in sources:
                    if name == "undriven":
                        misses.append("%s: the D cone of %s holds the undriven net %s" % (bit, target, pin))
                    constant = pin == "constant" or (name in instances and cells.get(instances[name].master)
                                                     and cells[instances[name].master].constant)
                    if constant and name != active.name:
                        misses.append("%s: the D cone of %s holds the constant %s" % (bit, target, name))

    # Fields as the cells set them
    field_misses = []
    for field in dict.fromkeys(row[0] for row in rows):
        bits = [(bit, expected) for name, bit, expected, _ in rows if name == field]
        read = [values.get(bit) for bit, _ in bits]
        width = len(bits)
        digits = (width + 3) // 4
        expected_value = sum(expected << position for position, (_, expected) in enumerate(bits))
        if None in read:
            shown = "".join("?" if value is None else str(value) for value in reversed(read)) + " (binary)"
        else:
            shown = "0x%0*X" % (digits, sum(value << position for position, value in enumerate(read)))
        path_text = ""
        if field in depths:
            low, high = min(depths[field]), max(depths[field])
            path_text = ", %d of %d bits reach their register through %s" % (
                len(depths[field]), width, plural(high, "cell") if low == high else "%d to %d cells" % (low, high))
        print("%s: %s %s from the cells, 0x%0*X expected%s" % (prefix, field, shown, digits, expected_value, path_text))
        if None in read or shown != "0x%0*X" % (digits, expected_value):
            field_misses.append("%s reads %s from the cells, not 0x%0*X" % (field, shown, digits, expected_value))

    # Registers behind the node number, by name without the bit index and the synthesis suffix
    groups = {}
    for name in node_flops:
        groups.setdefault(re.sub(r"\[\d+\]$", "", name.split("$")[0]), []).append(name)
    print("%s: the node bits reach the D pins of %d flops: %s" % (prefix, len(node_flops), ", ".join(
        "%s (%d)" % (group, len(names)) for group, names in sorted(groups.items(), key=lambda item: -len(item[1])))))
    print("%s: %d capture cones of IDCODE bits traced back over %d nets, checked for constants" % (
        prefix, capture_cones, capture_nets))
    misses = field_misses + misses
    for miss in misses:
        print("%s: %s" % (prefix, miss))
    print("%s: %s" % (prefix, "FAIL, %s" % plural(len(misses), "miss") if misses else "PASS, %d identity bits" % len(rows)))
    return misses


def run(path, top, idcode, node, identity):
    """The check's misses on a netlist, an empty list if it passes."""
    try:
        return check(path, top, idcode, node, identity)
    except CheckError as error:
        print("Identity check %s: FAIL, %s" % (top, error))
        return [str(error)]


# Bad netlists

def spelled(netlist, net):
    return netlist.spelling.get(net, net)


def connection(netlist, instance, pin, text):
    """Span of the expression of one pin in an instance's statement."""
    start, end = instance.span
    statement = text[start:end]
    match = re.search(r"\.%s\s*\(" % re.escape(pin), statement)
    if not match:
        raise CheckError("instance %s has no pin %s to alter" % (instance.name, pin))
    close = statement.index(")", match.end())
    return start + match.end(), start + close


def splice(text, edits):
    pieces = []
    position = 0
    for start, end, replacement in sorted(edits):
        pieces.append(text[position:start])
        pieces.append(replacement)
        position = end
    pieces.append(text[position:])
    return "".join(pieces)


def bad_inputs(path, top, idcode, node, identity, folder):
    prefix = "Identity check %s bad inputs" % top
    try:
        netlist, text = read_netlist(path, top)
        cells = read_cells({instance.master for instance in netlist.instances.values()})
    except CheckError as error:
        print("%s: FAIL, the netlist cannot be read (%s)" % (prefix, error))
        return False
    design = Design(netlist, cells)
    instances = netlist.instances
    header_end = netlist.module_span[1]
    values = {bit: expected for _, bit, expected, _ in fields(idcode, node, identity)}

    def active_of(bit):
        cell = instances[bit + (".u_high" if values[bit] else ".u_low")]
        return cell, ("H" if values[bit] else "L")

    def load_edits(bit, replacement):
        cell, pin = active_of(bit)
        net = cell.pins[pin]
        edits = []
        for name, load_pin in netlist.nets[net]:
            if name in ("PORT",) or design.role(name, load_pin) != "load":
                continue
            start, end = connection(netlist, instances[name], load_pin, text)
            edits.append((start, end, replacement))
        if not edits:
            raise CheckError("%s has no load to move" % bit)
        return edits

    cases = {}
    try:
        # Loads of an IDCODE bit moved to a new TIELO, and to a literal zero
        bit = "u_idcode_manufacturer.g_bit[3]"
        declaration = "\n wire folded_constant;\n TIELOx1_ASAP7_75t_R folded_tie (.L(folded_constant));"
        cases["load_on_new_tie"] = (
            splice(text, load_edits(bit, "folded_constant") + [(header_end, header_end, declaration)]),
            ["%s: the TIELO drives net .* with no load" % re.escape(bit), "holds the constant folded_tie"])
        cases["load_on_literal"] = (splice(text, load_edits(bit, "1'b0")),
                                    ["%s: the TIELO drives net .* with no load" % re.escape(bit),
                                     "holds the constant 1'b0"])

        # Loads of a revision bit of value 1 moved to a new TIEHI, which leaves the value as it was
        bit = "u_id_revision.g_bit[0]"
        declaration = "\n wire folded_high;\n TIEHIx1_ASAP7_75t_R folded_high_tie (.H(folded_high));"
        cases["load_on_new_tiehi"] = (
            splice(text, load_edits(bit, "folded_high") + [(header_end, header_end, declaration)]),
            ["%s: the TIEHI drives net .* with no load" % re.escape(bit),
             "%s: no path through combinational cells" % re.escape(bit)])

        # A node bit on the wrong cell of its pair
        bit = "u_node_number.g_bit[0]"
        high, low = instances[bit + ".u_high"], instances[bit + ".u_low"]
        high_span, low_span = connection(netlist, high, "H", text), connection(netlist, low, "L", text)
        cases["value_flipped"] = (
            splice(text, [high_span + (text[low_span[0]:low_span[1]],), low_span + (text[high_span[0]:high_span[1]],)]),
            ["ring node reads 0x04 from the cells, not 0x05", "%s: the TIEHI drives net .* with no load" % re.escape(bit)])

        # A load on the idle cell of a revision bit
        bit = "u_id_revision.g_bit[3]"
        idle = instances[bit + ".u_high"]
        stub = idle.pins.get("H")
        if stub is None:
            raise CheckError("the idle cell of %s has an open output" % bit)
        declaration = "\n wire idle_load;\n BUFx2_ASAP7_75t_R idle_load_buffer (.A(%s), .Y(idle_load));" % (
            spelled(netlist, stub))
        cases["idle_cell_loaded"] = (splice(text, [(header_end, header_end, declaration)]),
                                     ["%s: the idle TIEHI drives 1 load" % re.escape(bit)])

        # The register of a version bit fed from its scan input instead of its capture logic
        bit = "u_idcode_version.g_bit[0]"
        register = next(name for name, instance in instances.items()
                        if name.startswith("u_tap.dr_shift[28]") and "D" in instance.pins)
        flop = instances[register]
        feed = flop.pins.get("SI") or next(instance.pins["QN"] for instance in instances.values()
                                          if instance.name != register and "QN" in instance.pins)
        cases["path_cut"] = (splice(text, [connection(netlist, flop, "D", text) + (spelled(netlist, feed),)]),
                             ["%s: no path through combinational cells" % re.escape(bit),
                              "%s: the D cone of .* does not reach" % re.escape(bit)])
    except (CheckError, KeyError, StopIteration) as error:
        print("%s: FAIL, the bad netlists cannot be built (%s)" % (prefix, error))
        return False

    os.makedirs(folder, exist_ok=True)
    passed = True
    if run(path, top, idcode, node, identity):
        print("%s: FAIL, the given netlist does not pass" % prefix)
        passed = False
    else:
        print("%s: the given netlist passes" % prefix)
    for case, (case_text, expected) in cases.items():
        case_path = os.path.join(folder, "%s_%s.v" % (top, case))
        with open(case_path, "w", encoding="latin-1") as handle:
            handle.write(case_text)
        misses = run(case_path, top, idcode, node, identity)
        hits = [next((miss for miss in misses if re.search(pattern, miss)), None) for pattern in expected]
        missing = [pattern for pattern, hit in zip(expected, hits) if hit is None]
        if not misses:
            print("%s: FAIL, %s passed" % (prefix, case))
            passed = False
        elif missing:
            print("%s: FAIL, %s fails without the expected miss %s" % (prefix, case, missing[0]))
            passed = False
        else:
            print("%s: %s fails as expected (%s, the expected ones: %s)" % (
                prefix, case, plural(len(misses), "miss"), "; ".join(hits)))
    print("%s: %s" % (prefix, "PASS, each bad netlist failed as expected" if passed else "FAIL"))
    return passed


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--netlist", required=True, help="the top's routed netlist")
    parser.add_argument("--top", default="tlsrx_top", help="module of the top")
    parser.add_argument("--idcode", required=True, type=lambda text: int(text, 0), help="the TAP's IDCODE")
    parser.add_argument("--node", required=True, type=lambda text: int(text, 0), help="the ring node number")
    parser.add_argument("--id", dest="identity", required=True, type=lambda text: int(text, 0),
                        help="the ring node's ID register")
    parser.add_argument("--bad-inputs", metavar="FOLDER", help="run the check on bad netlists written here")
    arguments = parser.parse_args()
    if arguments.bad_inputs:
        passed = bad_inputs(arguments.netlist, arguments.top, arguments.idcode, arguments.node, arguments.identity,
                            arguments.bad_inputs)
    else:
        passed = not run(arguments.netlist, arguments.top, arguments.idcode, arguments.node, arguments.identity)
    return 0 if passed else 1


if __name__ == "__main__":
    sys.exit(main())
