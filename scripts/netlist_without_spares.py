#!/usr/bin/env python3
"""Copy of a flat Verilog netlist without the spare-cell groups (instances spare_g*). Each spare
flop leaves its chain closed behind it: the net that its QN drove takes its SI's net."""
import re
import sys


def main():
    if len(sys.argv) != 3:
        sys.exit("usage: netlist_without_spares.py IN.v OUT.v")
    source, target = sys.argv[1:]
    text = open(source).read()
    statement = re.compile(r"\n\s*\w+\s+\\?(spare_g\d+_\w+)\s*\(([^;]*?)\);")
    bypass = {}
    removed = 0
    for match in statement.finditer(text):
        removed += 1
        pins = dict(re.findall(r"\.(\w+)\s*\(\s*([^\s()]+)\s*\)", match.group(2)))
        if "QN" in pins:
            if "SI" not in pins:
                sys.exit(f"netlist_without_spares.py: {match.group(1)} has QN but no SI")
            bypass[pins["QN"]] = pins["SI"]
    if not removed:
        sys.exit(f"netlist_without_spares.py: no spare cell in {source}")
    text = statement.sub("", text)

    # An escaped name ends at white space, so it keeps one before the closing parenthesis
    def source_of(net):
        for _ in range(len(bypass) + 1):
            if net not in bypass:
                return net + " " if net.startswith("\\") else net
            net = bypass[net]
        sys.exit(f"netlist_without_spares.py: spare flops form a loop at {net}")

    for net in bypass:
        text = re.sub(r"(\.\w+\s*\(\s*)" + re.escape(net) + r"(\s*\))", lambda m: m.group(1) + source_of(net) + m.group(2), text)
    open(target, "w").write(text)
    print(f"{removed} spare cells left out of {target}, {len(bypass)} spare flops bypassed on their chains")


if __name__ == "__main__":
    main()
