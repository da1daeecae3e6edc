#!/usr/bin/env python3
"""Slot of the block top: outline, top-level pins and clk insertion delay against a release's."""

import argparse
import gzip
import hashlib
import os
import re
import sys
from collections import Counter
from decimal import Decimal, InvalidOperation

# Sections skipped on the way to the pins, each up to its END line
SECTIONS = {
    "VIAS", "NONDEFAULTRULES", "REGIONS", "COMPONENTS", "PINPROPERTIES", "BLOCKAGES",
    "SLOTS", "FILLS", "SPECIALNETS", "NETS", "SCANCHAINS", "GROUPS", "STYLES", "PROPERTYDEFINITIONS",
}
PLACEMENTS = {"PLACED", "FIXED", "COVER"}
ORIENTATIONS = {"N", "S", "E", "W", "FN", "FS", "FE", "FW"}
SHAPE_OPTIONS = {"MASK", "SPACING", "DESIGNRULEWIDTH"}
# Pin fields with no bearing on the slot
IGNORED_FIELDS = {
    "NET", "SPECIAL", "NETEXPR", "SUPPLYSENSITIVITY", "GROUNDSENSITIVITY", "ANTENNAPINPARTIALMETALAREA",
    "ANTENNAPINPARTIALMETALSIDEAREA", "ANTENNAPINPARTIALCUTAREA", "ANTENNAPINDIFFAREA", "ANTENNAMODEL",
    "ANTENNAPINGATEAREA", "ANTENNAPINMAXAREACAR", "ANTENNAPINMAXSIDEAREACAR", "ANTENNAPINMAXCUTCAR",
}


class SlotError(Exception):
    pass


# DEF reading

def open_text(path):
    if path.endswith(".gz"):
        return gzip.open(path, "rt", encoding="latin-1")
    return open(path, encoding="latin-1")


def tokens_of(line):
    tokens = []
    for token in line.split():
        if token.startswith("#"):
            break
        if token.endswith(";") and len(token) > 1:
            tokens.extend([token[:-1], ";"])
        else:
            tokens.append(token)
    return tokens


def integer(token, where):
    try:
        return int(token)
    except ValueError:
        raise SlotError("%s: %r is not an integer coordinate" % (where, token))


def points_of(tokens, where):
    points = []
    index = 0
    while index < len(tokens):
        if tokens[index:index + 1] != ["("] or tokens[index + 3:index + 4] != [")"]:
            raise SlotError("%s: expected ( x y ) at %r" % (where, " ".join(tokens[index:index + 4])))
        values = []

        # A * repeats the previous point's coordinate
        for axis, token in enumerate(tokens[index + 1:index + 3]):
            if token == "*":
                if not points:
                    raise SlotError("%s: * in the first point" % where)
                values.append(points[-1][axis])
            else:
                values.append(integer(token, where))
        points.append(tuple(values))
        index += 4
    return points


def points_text(points):
    return " ".join("%d %d" % point for point in points)


def shape_of(field, where):
    keyword = field[0]
    if len(field) < 2:
        raise SlotError("%s: %s without a name" % (where, keyword))
    words = [keyword.lower(), field[1]]
    index = 2
    while index < len(field) and field[index] in SHAPE_OPTIONS:
        if index + 1 >= len(field):
            raise SlotError("%s: %s without a value" % (where, field[index]))
        words += [field[index].lower(), field[index + 1]]
        index += 2
    points = points_of(field[index:], where)

    if keyword == "LAYER":
        if len(points) != 2:
            raise SlotError("%s: LAYER %s with %d points" % (where, field[1], len(points)))
        (x1, y1), (x2, y2) = points
        points = [(min(x1, x2), min(y1, y2)), (max(x1, x2), max(y1, y2))]
    elif keyword == "POLYGON" and len(points) < 3:
        raise SlotError("%s: POLYGON %s with %d points" % (where, field[1], len(points)))
    elif keyword == "VIA" and len(points) != 1:
        raise SlotError("%s: VIA %s with %d points" % (where, field[1], len(points)))
    return " ".join(words + [points_text(points)])


def placement_of(field, where):
    if len(field) != 6 or field[5] not in ORIENTATIONS:
        raise SlotError("%s: cannot read %r" % (where, " ".join(field)))
    (x, y), = points_of(field[1:5], where)
    return (field[0], x, y, field[5])


def pin_of(tokens, line_number):
    if len(tokens) < 3 or tokens[0] != "-" or tokens[-1] != ";":
        raise SlotError("line %d: pin statement %r" % (line_number, " ".join(tokens[:6])))
    name = tokens[1]
    where = "pin %s (line %d)" % (name, line_number)
    body = tokens[2:-1]
    if body and body[0] != "+":
        raise SlotError("%s: %r after the name" % (where, body[0]))

    fields = []
    for token in body:
        if token == "+":
            fields.append([])
        else:
            fields[-1].append(token)

    pin = {"direction": "-", "use": "-", "ports": []}
    port = None
    for field in fields:
        if not field:
            raise SlotError("%s: empty field" % where)
        keyword = field[0]
        if keyword in ("DIRECTION", "USE"):
            if len(field) != 2:
                raise SlotError("%s: %r" % (where, " ".join(field)))
            pin[keyword.lower()] = field[1]
        elif keyword == "PORT":
            port = {"placement": None, "shapes": []}
            pin["ports"].append(port)
        elif keyword in ("LAYER", "POLYGON", "VIA"):
            if port is None:
                port = {"placement": None, "shapes": []}
                pin["ports"].append(port)
            port["shapes"].append(shape_of(field, where))
        elif keyword in PLACEMENTS:
            if port is None:
                port = {"placement": None, "shapes": []}
                pin["ports"].append(port)
            if port["placement"] is not None:
                raise SlotError("%s: two placements in one port" % where)
            port["placement"] = placement_of(field, where)
        elif keyword not in IGNORED_FIELDS:
            raise SlotError("%s: unknown field %s" % (where, keyword))
    return name, pin


def read_def(path):
    slot = {"design": None, "units": None, "diearea": None, "pins": {}}
    declared = None
    in_pins = False
    terminator = None
    statement = []
    start = 0

    with open_text(path) as stream:
        for number, line in enumerate(stream, 1):
            if terminator:
                stripped = line.lstrip()
                if stripped.startswith(terminator[0]) and stripped.split()[:len(terminator)] == terminator:
                    terminator = None
                continue
            tokens = tokens_of(line)
            if not tokens:
                continue

            if in_pins and tokens[:2] == ["END", "PINS"]:
                if statement:
                    raise SlotError("END PINS inside a statement begun on line %d" % start)
                break
            if not statement:
                start = number
                if not in_pins and tokens[0] in SECTIONS:
                    terminator = ["END", tokens[0]]
                    continue
                if not in_pins and tokens[0] == "BEGINEXT":
                    terminator = ["ENDEXT"]
                    continue
                if tokens[:2] == ["END", "DESIGN"]:
                    raise SlotError("END DESIGN before the end of a PINS section")
            for token in tokens:
                statement.append(token)
                if token != ";":
                    continue
                complete, statement = statement, []
                if in_pins:
                    name, pin = pin_of(complete, start)
                    if name in slot["pins"]:
                        raise SlotError("pin %s twice in PINS" % name)
                    slot["pins"][name] = pin
                elif complete[0] == "DESIGN" and len(complete) == 3:
                    slot["design"] = complete[1]
                elif complete[0] == "UNITS":
                    if complete[1:3] != ["DISTANCE", "MICRONS"] or len(complete) != 5:
                        raise SlotError("line %d: UNITS %r" % (start, " ".join(complete)))
                    slot["units"] = integer(complete[3], "UNITS")
                elif complete[0] == "DIEAREA":
                    slot["diearea"] = points_of(complete[1:-1], "DIEAREA (line %d)" % start)
                elif complete[0] == "PINS":
                    if len(complete) != 3:
                        raise SlotError("line %d: PINS %r" % (start, " ".join(complete)))
                    declared = integer(complete[1], "PINS")
                    in_pins = True
                start = number
        else:
            if statement:
                raise SlotError("file ends inside a statement begun on line %d" % start)
            raise SlotError("no END PINS" if in_pins else "no PINS section")

    for item in ("design", "units", "diearea"):
        if slot[item] is None:
            raise SlotError("no %s before the pins" % item.upper())
    if len(slot["diearea"]) < 2:
        raise SlotError("DIEAREA with %d points" % len(slot["diearea"]))
    if declared != len(slot["pins"]):
        raise SlotError("PINS says %d pins, %d read" % (declared, len(slot["pins"])))
    return slot


# Reference file

def placement_text(placement):
    if placement is None:
        return "unplaced"
    return "%s %d %d %s" % placement


def reference_lines(slot):
    lines = [
        "design %s" % slot["design"],
        "units %d" % slot["units"],
        "diearea %s" % points_text(slot["diearea"]),
        "pins %d" % len(slot["pins"]),
    ]
    for name in sorted(slot["pins"]):
        pin = slot["pins"][name]
        lines.append("pin %s direction %s use %s" % (name, pin["direction"], pin["use"]))
        for port in pin["ports"]:
            lines.append("  port %s" % placement_text(port["placement"]))
            lines += ["    %s" % shape for shape in port["shapes"]]
    lines.append("end")
    return lines


def read_reference(path):
    slot = {"design": None, "units": None, "diearea": None, "pins": {}}
    declared = None
    pin = port = None
    ended = False

    with open(path) as stream:
        for number, line in enumerate(stream, 1):
            words = line.split()
            if not words or words[0].startswith("#"):
                continue
            where = "%s line %d" % (path, number)
            keyword = words[0]
            if ended:
                raise SlotError("%s: text after end" % where)

            if keyword == "design" and len(words) == 2:
                slot["design"] = words[1]
            elif keyword == "units" and len(words) == 2:
                slot["units"] = integer(words[1], where)
            elif keyword == "diearea" and len(words) >= 5 and len(words) % 2 == 1:
                values = [integer(word, where) for word in words[1:]]
                slot["diearea"] = list(zip(values[0::2], values[1::2]))
            elif keyword == "pins" and len(words) == 2:
                declared = integer(words[1], where)
            elif keyword == "pin" and len(words) == 6 and words[2] == "direction" and words[4] == "use":
                if words[1] in slot["pins"]:
                    raise SlotError("%s: pin %s twice" % (where, words[1]))
                pin = {"direction": words[3], "use": words[5], "ports": []}
                slot["pins"][words[1]] = pin
                port = None
            elif keyword == "port" and pin is not None:
                if words[1:] == ["unplaced"]:
                    placement = None
                elif len(words) == 5 and words[1] in PLACEMENTS and words[4] in ORIENTATIONS:
                    placement = (words[1], integer(words[2], where), integer(words[3], where), words[4])
                else:
                    raise SlotError("%s: cannot read %r" % (where, line.strip()))
                port = {"placement": placement, "shapes": []}
                pin["ports"].append(port)
            elif keyword in ("layer", "polygon", "via") and port is not None:
                port["shapes"].append(" ".join(words))
            elif keyword == "end" and len(words) == 1:
                ended = True
            else:
                raise SlotError("%s: cannot read %r" % (where, line.strip()))

    if not ended:
        raise SlotError("%s has no end line; it may be cut short" % path)
    for item in ("design", "units", "diearea"):
        if slot[item] is None:
            raise SlotError("%s has no %s line" % (path, item))
    if declared != len(slot["pins"]):
        raise SlotError("%s says %s pins and holds %d" % (path, declared, len(slot["pins"])))
    return slot


def reason(error):
    if isinstance(error, OSError) and error.strerror:
        return error.strerror
    return str(error)


def file_sha256(path):
    digest = hashlib.sha256()
    with open(path, "rb") as stream:
        for block in iter(lambda: stream.read(1 << 20), b""):
            digest.update(block)
    return digest.hexdigest()


def write_reference(arguments):
    try:
        slot = read_def(arguments.def_path)
        digest = file_sha256(arguments.def_path)
    except (SlotError, OSError, EOFError) as error:
        print("Slot reference: FAIL, %s: %s" % (arguments.def_path, reason(error)))
        return 1

    header = [
        "# Slot of the block top %s, the reference of the slot check: outline and top-level pins" % slot["design"],
        "# Written by scripts/slot_check.py from %s" % arguments.def_path,
        "# sha256 of that DEF %s" % digest,
        "# DEF units; pin shapes are relative to the pin's location, as in the DEF; pins sorted by name",
    ]
    temporary = arguments.output + ".tmp"
    with open(temporary, "w") as stream:
        stream.write("\n".join(header + reference_lines(slot)) + "\n")
    os.replace(temporary, arguments.output)
    print("Slot reference: wrote %s, die area %s and %d pins of %s from %s" % (
        arguments.output, points_text(slot["diearea"]), len(slot["pins"]), slot["design"], arguments.def_path))
    return 0


# Check

class Findings:
    def __init__(self):
        self.failures = 0

    def passed(self, text):
        print("PASS " + text)

    def failed(self, text):
        self.failures += 1
        print("FAIL " + text)

    def note(self, text):
        print("NOTE " + text)


def shape_summary(shapes):
    if len(shapes) == 1:
        return shapes[0]
    return "%d shapes, the first %s" % (len(shapes), shapes[0])


def port_order(port):
    placement = port["placement"]
    if placement is None:
        return (False, (), "", sorted(port["shapes"]))
    return (True, placement[1:], placement[0], sorted(port["shapes"]))


def pin_differences(pin, reference):
    differences = []
    notes = []
    for item in ("direction", "use"):
        if pin[item] != reference[item]:
            differences.append("%s %s, reference %s" % (item, pin[item], reference[item]))

    ports = sorted(pin["ports"], key=port_order)
    reference_ports = sorted(reference["ports"], key=port_order)
    if len(ports) != len(reference_ports):
        differences.append("%d ports, reference %d" % (len(ports), len(reference_ports)))
        return differences, notes

    for index, (port, reference_port) in enumerate(zip(ports, reference_ports)):
        label = "port %d " % (index + 1) if len(ports) > 1 else ""
        placement = port["placement"]
        reference_placement = reference_port["placement"]
        if placement is None or reference_placement is None:
            if placement != reference_placement:
                differences.append("%slocation %s, reference %s" % (
                    label, placement_text(placement), placement_text(reference_placement)))
        elif placement[1:] != reference_placement[1:]:
            differences.append("%slocation %d %d %s, reference %d %d %s" % (
                (label,) + placement[1:] + reference_placement[1:]))
        elif placement[0] != reference_placement[0]:
            notes.append("%s%s here, %s in the reference" % (label, placement[0], reference_placement[0]))

        shapes = Counter(port["shapes"])
        reference_shapes = Counter(reference_port["shapes"])
        extra = sorted((shapes - reference_shapes).elements())
        missing = sorted((reference_shapes - shapes).elements())
        if extra:
            differences.append("%snot in the reference: %s" % (label, shape_summary(extra)))
        if missing:
            differences.append("%smissing: %s" % (label, shape_summary(missing)))
    return differences, notes


def compare_slot(slot, reference, findings, counts):
    if slot["design"] == reference["design"]:
        findings.passed("design %s" % slot["design"])
    else:
        findings.failed("design %s, reference %s" % (slot["design"], reference["design"]))
    if slot["units"] == reference["units"]:
        findings.passed("units %d per micron" % slot["units"])
    else:
        findings.failed("units %d per micron, reference %d" % (slot["units"], reference["units"]))
    if slot["diearea"] == reference["diearea"]:
        findings.passed("die area %s" % points_text(slot["diearea"]))
        counts["die area"] = "equal"
    else:
        findings.failed("die area %s, reference %s" % (points_text(slot["diearea"]),
                                                       points_text(reference["diearea"])))
        counts["die area"] = "differs"

    pins = slot["pins"]
    reference_pins = reference["pins"]
    for name in sorted(set(pins) | set(reference_pins)):
        if name not in pins:
            findings.failed("pin %s: missing from the DEF" % name)
            counts["missing"] += 1
            continue
        if name not in reference_pins:
            findings.failed("pin %s: not in the reference" % name)
            counts["extra"] += 1
            continue
        differences, notes = pin_differences(pins[name], reference_pins[name])
        for note in notes:
            findings.note("pin %s: %s" % (name, note))
        if differences:
            findings.failed("pin %s: %s" % (name, "; ".join(differences)))
            counts["differ"] += 1
        else:
            counts["equal"] += 1
    counts["compared"] = True
    if counts["equal"] == len(reference_pins) and not counts["extra"]:
        findings.passed("pins: %d of %d equal" % (counts["equal"], len(reference_pins)))


def key_values(items, option, findings, convert):
    values = {}
    for item in items:
        key, separator, value = item.partition("=")
        if not separator or not key or not value:
            findings.failed("%s %r is not CORNER=VALUE" % (option, item))
            continue
        if key in values:
            findings.failed("%s given twice for %s" % (option, key))
            continue
        try:
            values[key] = convert(value)
        except (InvalidOperation, ValueError):
            findings.failed("%s %s: %r is not a number" % (option, key, value))
    return values


def check_latency(corner, path, expected, tolerance, findings, counts):
    clock_line = re.compile(r"Clock (\S+): (.*)$")
    mode_line = re.compile(r"([^\s:]+): ([^\s,]+), (.*)$")
    registers = re.compile(r"(?:^|, )top registers ([^\s,/]+)/([^\s,/]+)/([^\s,/]+)(?=,|$)")
    checked = 0
    fail_lines = 0
    last = None
    other_corners = Counter()

    try:
        stream = open(path, errors="replace")
    except OSError as error:
        findings.failed("%s: latency log %s cannot be read: %s" % (corner, path, reason(error)))
        return
    with stream:
        for number, line in enumerate(stream, 1):
            match = clock_line.match(line.rstrip("\n"))
            if not match:
                continue
            where = "%s line %d" % (path, number)
            line_corner, text = match.groups()
            if line_corner != corner:
                other_corners[line_corner] += 1
                continue
            last = text
            if re.match(r"(PASS|FAIL)\b", text):
                fail_lines += text.startswith("FAIL")
                continue
            mode = mode_line.match(text)
            if not mode:
                findings.failed("%s: %s cannot be read: %r" % (corner, where, text))
                continue
            if mode.group(2) != "clk":
                continue

            label = "%s %s: clk top registers" % (corner, mode.group(1))
            counts["latency lines"] += 1
            checked += 1
            found = registers.findall(mode.group(3))
            try:
                if len(found) != 1:
                    raise InvalidOperation
                low, mean, high = (Decimal(value) for value in found[0])
                if not low <= mean <= high:
                    raise InvalidOperation
            except InvalidOperation:
                findings.failed("%s: %s has no readable min/mean/max" % (label, where))
                continue
            offset = mean - expected
            result = "%s mean %s ps, %+.1f ps from %s" % (label, mean, offset, expected)
            if abs(offset) > tolerance:
                findings.failed("%s, more than %s ps" % (result, tolerance))
            else:
                findings.passed("%s, within %s ps" % (result, tolerance))
                counts["latency within"] += 1

    for other, count in sorted(other_corners.items()):
        findings.failed("%s: %d lines of corner %s in %s" % (corner, count, other, path))
    if not checked:
        findings.failed("%s: no clk line in %s" % (corner, path))
    if last is None or not re.match(r"(PASS|FAIL)\b", last):
        findings.failed("%s: no verdict line at the end of %s" % (corner, path))
    elif last.startswith("FAIL"):
        findings.failed("%s: the log's verdict is %s" % (corner, last))
    elif fail_lines:
        findings.failed("%s: the log's verdict is PASS but it holds %d FAIL lines" % (corner, fail_lines))
    else:
        findings.passed("%s: the log's verdict is PASS" % corner)


def check(arguments):
    findings = Findings()
    counts = Counter()
    counts["die area"] = "not compared"

    reference = None
    try:
        reference = read_reference(arguments.reference)
    except (SlotError, OSError) as error:
        findings.failed("reference %s cannot be read: %s" % (arguments.reference, reason(error)))
    slot = None
    try:
        slot = read_def(arguments.def_path)
    except (SlotError, OSError, EOFError) as error:
        findings.failed("DEF %s cannot be read: %s" % (arguments.def_path, reason(error)))
    if slot and reference:
        compare_slot(slot, reference, findings, counts)

    logs = key_values(arguments.latency_log, "--latency-log", findings, str)
    means = key_values(arguments.mean, "--mean", findings, Decimal)
    try:
        tolerance = Decimal(arguments.tolerance)
        if tolerance < 0:
            raise InvalidOperation
    except InvalidOperation:
        findings.failed("--tolerance %r is not a number of ps" % arguments.tolerance)
        tolerance = None
    if not logs:
        findings.failed("no latency log given")
    for corner in sorted(set(means) - set(logs)):
        findings.failed("%s: a mean but no latency log" % corner)
    for corner in sorted(logs):
        if corner not in means:
            findings.failed("%s: a latency log but no mean" % corner)
        elif tolerance is not None:
            check_latency(corner, logs[corner], means[corner], tolerance, findings, counts)

    if counts["compared"]:
        pins = "%d of %d pins equal, %d differ, %d missing, %d extra" % (
            counts["equal"], len(reference["pins"]), counts["differ"], counts["missing"], counts["extra"])
    else:
        pins = "pins not compared"
    print("Slot check: %s, %d failed; die area %s; %s; %d of %d clk lines within %s ps at %s" % (
        "FAIL" if findings.failures else "PASS", findings.failures, counts["die area"], pins,
        counts["latency within"], counts["latency lines"], arguments.tolerance, " ".join(sorted(logs)) or "no corner"))
    return 1 if findings.failures else 0


def main():
    parser = argparse.ArgumentParser(description="Slot of the block top against a release's")
    commands = parser.add_subparsers(dest="command", required=True)
    write = commands.add_parser("write", help="write the reference from a release's final DEF of the top")
    write.add_argument("--def", dest="def_path", required=True)
    write.add_argument("--output", required=True)
    compare = commands.add_parser("check", help="check a top's DEF and clock latency logs against the reference")
    compare.add_argument("--def", dest="def_path", required=True)
    compare.add_argument("--reference", required=True)
    compare.add_argument("--latency-log", action="append", default=[], metavar="CORNER=PATH")
    compare.add_argument("--mean", action="append", default=[], metavar="CORNER=PS")
    compare.add_argument("--tolerance", default="10", metavar="PS")
    arguments = parser.parse_args()

    try:
        return write_reference(arguments) if arguments.command == "write" else check(arguments)
    except Exception as error:
        print("Slot %s: FAIL, %s: %s" % ("reference" if arguments.command == "write" else "check",
                                         type(error).__name__, error))
        return 1


if __name__ == "__main__":
    sys.exit(main())
