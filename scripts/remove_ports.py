#!/usr/bin/env python3
# =============================================================================
# remove_ports.py    Copy of a flat netlist without some outputs
# =============================================================================

import argparse
import re
import sys


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("netlist")
    parser.add_argument("output")
    parser.add_argument("--port", action="append", required=True)
    parser.add_argument("--top", required=True)
    parser.add_argument("--rename", metavar="FILE",
                        help="lines of 'cell register': cells to give the RTL register names that they hold")
    args = parser.parse_args()

    with open(args.netlist) as source:
        text = source.read()

    # Top module
    header = re.search(r"\bmodule\s+\\?%s\s*\(([^;]*)\)\s*;" % re.escape(args.top), text)
    if not header:
        sys.exit("error: module %s not found in %s" % (args.top, args.netlist))
    end = text.find("endmodule", header.end())
    if end < 0:
        sys.exit("error: module %s has no end" % args.top)

    names = [name.strip() for name in header.group(1).split(",")]
    body = text[header.end():end]

    # Port list and declarations
    for port in args.port:
        if port not in names:
            sys.exit("error: %s is not a port of %s" % (port, args.top))
        names.remove(port)
        declaration = re.compile(r"^(\s*)output(\s+(?:wire\s+)?(?:\[[^\]]+\]\s*)?)%s\s*;" % re.escape(port),
                                 re.MULTILINE)
        body, count = declaration.subn(r"\1wire\2%s;" % port, body)
        if count != 1:
            sys.exit("error: %s has %d output declarations, expected 1" % (port, count))
        wire = re.compile(r"^\s*wire\s+(?:\[[^\]]+\]\s*)?%s\s*;" % re.escape(port), re.MULTILINE)
        if len(wire.findall(body)) != 1:
            sys.exit("error: %s is also declared as a wire" % port)

    # Cells that hold RTL registers under other names, such as the spare
    # flip-flops of a metal-only ECO, take the registers' names, so that
    # the equivalence job pairs them.
    if args.rename:
        for line in open(args.rename):
            if not line.strip():
                continue
            cell, register = line.split()
            instance = re.compile(r"(\bsg13g2_\w+\s+)%s(\s*\()" % re.escape(cell))
            body, count = instance.subn(lambda match: "%s\\%s %s" % (match.group(1), register, match.group(2)), body)
            if count != 1:
                sys.exit("error: %s is %d cells, expected 1" % (cell, count))

    top = text[:header.start()] + "module %s(%s);" % (args.top, ", ".join(names)) + body + text[end:]
    with open(args.output, "w") as result:
        result.write(top)


if __name__ == "__main__":
    main()
