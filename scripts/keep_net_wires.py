#!/usr/bin/env python3
"""Copy of a DEF in which only the named nets keep their wires, for a picture of an ECO's routing."""
import argparse
import re


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("source")
    parser.add_argument("target")
    parser.add_argument("nets", nargs="+", help="net names, with * allowed, one to an argument or several in one")
    arguments = parser.parse_args()
    # Names hold brackets, so only * is a wildcard
    names = " ".join(arguments.nets).split()
    patterns = [re.compile(re.escape(net).replace(r"\*", ".*") + "$") for net in names]

    kept = 0
    inside = False
    keep = True
    with open(arguments.source) as source, open(arguments.target, "w") as target:
        for line in source:
            text = line.strip()
            if text.startswith("NETS "):
                inside = True
            elif text.startswith("END NETS"):
                inside = False
            elif inside and text.startswith("- "):
                name = text.split()[1]
                keep = any(pattern.match(name) for pattern in patterns)
                kept += keep
            elif inside and not keep and (text.startswith("+ ROUTED") or text.startswith("NEW ")):
                # Wires of a net left out; its connections stay
                if text.endswith(";"):
                    target.write("    ;\n")
                continue
            target.write(line)
    if not kept:
        raise SystemExit("keep_net_wires: no net of the list is in %s" % arguments.source)
    print("keep_net_wires: %d nets keep their wires" % kept)


main()
