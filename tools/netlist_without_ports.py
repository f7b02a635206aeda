#!/usr/bin/env python3
"""Copy a flat Verilog netlist with some output ports turned into plain wires.

Usage: netlist_without_ports.py IN.v OUT.v PORT...
"""
import re
import sys


def main():
    source, target, *ports = sys.argv[1:]
    if not ports:
        sys.exit("netlist_without_ports.py: name at least one port")
    text = open(source).read()

    header_end = text.index(";")
    header = text[:header_end]
    body = text[header_end:]

    for port in ports:
        pattern = r"\s*,\s*%s\b(?=\s*[,)])|\b%s\s*,\s*" % (re.escape(port), re.escape(port))
        header, count = re.subn(pattern, "", header, count=1)
        if count != 1:
            sys.exit(f"netlist_without_ports.py: {port} is not in the module's port list")
        declaration = re.compile(r"\boutput(\s+(?:wire\s+)?(?:\[[^\]]*\]\s*)?)%s\s*;" % re.escape(port))
        body, count = declaration.subn(r"wire\1%s;" % port, body, count=1)
        if count != 1:
            sys.exit(f"netlist_without_ports.py: no output declaration of {port}")

    open(target, "w").write(header + body)


if __name__ == "__main__":
    main()
