"""Clock tree buffers of routed layouts, by domain and by what each leaf drives.

Reads DEF files alone. A buffer named clkbuf_leaf_* is a leaf of the tree builder,
any other clkbuf_* a trunk buffer; the domain of a buffer is the clock controller
whose output net its name ends with. A leaf drives clock gates when most of its
sinks are ICG cells, registers when most are flops, and other cells otherwise.

Usage: clock_leaves.py LABEL=DEF [LABEL=DEF ...]
"""

import collections
import re
import statistics
import sys

CONTROLLERS = {"u_occ_core": "clk_core", "u_occ_sw": "clk_sw"}


def section(text, name):
    start = re.search(r"^%s \d+ ;" % name, text, re.M)
    end = text.find("END %s" % name)
    if not start or end < 0:
        sys.exit("no %s section" % name)
    return text[start.end():end]


def read(path):
    with open(path) as file:
        text = file.read()
    masters = {}
    for match in re.finditer(r"^\s*- (\S+) (\S+)", section(text, "COMPONENTS"), re.M):
        masters[match.group(1)] = match.group(2)
    loads = {}
    roots = {}
    for match in re.finditer(r"^\s*- (\S+)(.*?);", section(text, "NETS"), re.M | re.S):
        net = match.group(1)
        body = match.group(2).split("+ ROUTED")[0]
        pins = [(inst, pin) for inst, pin in re.findall(r"\( (\S+) (\S+) \)", body) if inst in masters]
        for inst, pin in pins:
            for unit, domain in CONTROLLERS.items():
                if inst.replace("\\", "") == unit + "/u_mux/u_cell" and pin == "Y":
                    roots[net] = domain
        drivers = [inst for inst, pin in pins if inst.startswith("clkbuf_") and pin == "Y"]
        if len(drivers) > 1:
            sys.exit("net %s has %d clock buffer drivers" % (net, len(drivers)))
        if drivers:
            loads[drivers[0]] = [inst for inst, pin in pins if inst != drivers[0]]
    if set(roots.values()) != set(CONTROLLERS.values()):
        sys.exit("%s: root nets found for %s only" % (path, sorted(roots.values())))
    return masters, loads, roots


def kind(master):
    if master.startswith("ICG"):
        return "gates"
    if master.startswith(("SDFH", "DFF")):
        return "registers"
    return "other"


def report(label, path):
    masters, loads, roots = read(path)
    rows = collections.defaultdict(list)
    trunk = collections.Counter()
    for buffer in [name for name in masters if name.startswith("clkbuf_")]:
        domain = [d for net, d in roots.items() if buffer.endswith("_" + net)]
        if len(domain) != 1:
            sys.exit("%s: %s belongs to no single root net" % (path, buffer))
        if not buffer.startswith("clkbuf_leaf_"):
            trunk[domain[0]] += 1
            continue
        sinks = loads.get(buffer)
        if not sinks:
            sys.exit("%s: leaf %s drives nothing" % (path, buffer))
        kinds = collections.Counter(kind(masters[s]) for s in sinks)
        rows[(domain[0], kinds.most_common(1)[0][0])].append(len(sinks))
    if not rows:
        sys.exit("%s: no leaf buffers" % path)
    print("%s (%s)" % (label, path))
    for domain in sorted(set(CONTROLLERS.values())):
        leaves = sum(len(v) for (d, _), v in rows.items() if d == domain)
        print("  %-8s %4d buffers: %d trunk, %d leaves" % (domain, trunk[domain] + leaves, trunk[domain], leaves))
        for what in ("gates", "registers", "other"):
            sizes = rows.get((domain, what))
            if sizes:
                print("    leaves driving %-9s %4d, sinks %5d, median %4.1f, largest %d"
                      % (what, len(sizes), sum(sizes), statistics.median(sizes), max(sizes)))


def main():
    if len(sys.argv) < 2:
        sys.exit(__doc__)
    for argument in sys.argv[1:]:
        label, _, path = argument.partition("=")
        if not path:
            sys.exit("argument %s is not LABEL=DEF" % argument)
        report(label, path)


if __name__ == "__main__":
    main()
