#!/usr/bin/env python3
"""Clock energy per cycle of a flop and of a clock gate, and the bits a gate needs to save power."""

import argparse
import bisect
import glob
import gzip
import os
import re
import sys

sys.dont_write_bytecode = True
sys.path.insert(0, os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "checks"))
import checklib  # noqa: E402
from checklib import CheckError  # noqa: E402

DUTIES = (0.0, 0.1, 0.25, 0.5, 0.75)
TOKEN = re.compile(r'\s*(?:("(?:[^"\\]|\\.)*")|([{}();:,])|([^\s{}();:,"]+))', re.S)


class Group:
    def __init__(self, kind, args):
        self.kind = kind
        self.args = args
        self.attributes = {}
        self.groups = []

    def find(self, kind, name=None):
        return [group for group in self.groups if group.kind == kind and (name is None or name in group.args)]


def tokens(text):
    text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S).replace("\\\n", " ")
    position = 0
    while True:
        match = TOKEN.match(text, position)
        if not match or match.end() == position:
            if text[position:].strip():
                raise CheckError(f"unreadable Liberty near: {text[position:position + 60]!r}")
            return
        position = match.end()
        quoted, mark, word = match.groups()
        yield quoted[1:-1] if quoted is not None else (mark or word), quoted is None and mark is not None


def parse(text):
    """Nested groups with simple and complex attributes; enough for cells, pins and tables."""
    root = Group("root", [])
    stack = [root]
    words = []
    for token, is_mark in tokens(text):
        if not is_mark:
            words.append(token)
        elif token == "{":
            if not words:
                raise CheckError("a Liberty group without a name")
            group = Group(words[0], words[1:])
            stack[-1].groups.append(group)
            stack.append(group)
            words = []
        elif token == "}":
            if len(stack) == 1:
                raise CheckError("unbalanced Liberty groups")
            stack.pop()
            words = []
        elif token == ";":
            if words:
                stack[-1].attributes.setdefault(words[0], []).append(words[1:])
            words = []
    if len(stack) != 1:
        raise CheckError("unbalanced Liberty groups")
    return root


def numbers(value):
    return [float(item) for item in re.split(r"[,\s]+", " ".join(value).strip()) if item]


class Table:
    def __init__(self, group, templates):
        template = templates.get(group.args[0] if group.args else "scalar")
        indices = []
        for key in ("index_1", "index_2"):
            if key in group.attributes:
                indices.append(numbers(group.attributes[key][0]))
            elif template and key in template.attributes:
                indices.append(numbers(template.attributes[key][0]))
        self.indices = indices
        self.values = numbers(sum(group.attributes["values"], []))
        self.variables = [template.attributes[f"variable_{n}"][0][0] for n in (1, 2)
                          if template and f"variable_{n}" in template.attributes]

    def at(self, slew, load):
        if not self.indices:
            return self.values[0]
        point = {"input_transition_time": slew, "total_output_net_capacitance": load}
        coordinates = [point[name] for name in self.variables]
        if len(self.indices) == 1:
            return interpolate(self.indices[0], self.values, coordinates[0])
        columns = len(self.indices[1])
        rows = [interpolate(self.indices[1], self.values[row * columns:(row + 1) * columns], coordinates[1])
                for row in range(len(self.indices[0]))]
        return interpolate(self.indices[0], rows, coordinates[0])


def interpolate(axis, values, x):
    index = min(max(bisect.bisect_left(axis, x) - 1, 0), len(axis) - 2)
    x0, x1 = axis[index], axis[index + 1]
    return values[index] + (values[index + 1] - values[index]) * (x - x0) / (x1 - x0)


def read_library(path):
    checklib.need_file(path, "Liberty")
    opener = gzip.open if path.endswith(".gz") else open
    with opener(path, "rt", errors="replace") as handle:
        root = parse(handle.read())
    libraries = root.find("library")
    if len(libraries) != 1:
        raise CheckError(f"{path}: expected one library group")
    return libraries[0]


def condition(text, state):
    """Evaluates a Liberty when string for a dict of pin values."""
    expression = text.replace("!", " not ").replace("*", " and ").replace("+", " or ").replace("&", " and ")
    expression = expression.replace("|", " or ")
    for name in sorted(state, key=len, reverse=True):
        expression = re.sub(rf"\b{name}\b", str(bool(state[name])), expression)
    return eval(expression, {"__builtins__": {}})  # noqa: S307


def clock_energy(cell, templates, pins, slew, load, states, supplies):
    """Energy in fJ of one clock cycle (one rise and one fall of CLK) in the internal power groups
    of the given pins that belong to CLK, weighted equally over the given states of the other
    pins, as the power tool weighs when conditions by their duty. A group counts in a state
    where its when holds."""
    totals = []
    for state in states:
        energy = 0.0
        for pin in cell.find("pin"):
            if pin.args[0] not in pins:
                continue
            for power in pin.find("internal_power"):
                related = power.attributes.get("related_pin", [[pin.args[0]]])[0][0]
                if related != "CLK":
                    continue
                if power.attributes.get("related_pg_pin", [["VDD"]])[0][0] not in supplies:
                    continue
                when = power.attributes.get("when", [[None]])[0][0]
                if when and not condition(when, state):
                    continue
                for edge in ("rise_power", "fall_power"):
                    for table in power.find(edge):
                        energy += Table(table, templates).at(slew, load)
        totals.append(energy)
    return sum(totals) / len(totals), min(totals), max(totals)


def states_of(names, fixed):
    """Every combination of the named pins, with the fixed ones held."""
    free = [name for name in names if name not in fixed]
    result = []
    for index in range(2 ** len(free)):
        state = dict(fixed)
        for bit, name in enumerate(free):
            state[name] = (index >> bit) & 1
        result.append(state)
    return result


def arguments():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--library", help="TT sequential library (default: the kit's LVT one)")
    parser.add_argument("--flop", default="SDFHx1_ASAP7_75t_L")
    parser.add_argument("--gate", default="ICGx1_ASAP7_75t_L")
    # 34 ps is the median clock transition at the flops of release 1.1's layout at TT
    parser.add_argument("--slew", type=float, nargs="+", default=[34.0, 20.0, 50.0],
                        help="clock transition times in ps")
    parser.add_argument("--fanout", type=int, default=7, help="flops behind the gate, for its load")
    parser.add_argument("--wire-ff", type=float, default=0.0, help="wire capacitance of the gated net in fF")
    parser.add_argument("--mux-ff", type=float, default=None,
                        help="energy in fJ of one enable multiplexer per held cycle, if known")
    return parser.parse_args()


def body(verdict):
    args = arguments()
    if not args.library:
        flow_home = os.environ.get("FLOW_HOME")
        if not flow_home:
            raise CheckError("FLOW_HOME is not set")
        found = glob.glob(os.path.join(flow_home, "platforms/asap7/lib/NLDM/asap7sc7p5t_SEQ_LVT_TT_nldm_*.lib*"))
        if len(found) != 1:
            raise CheckError(f"expected one LVT TT sequential library, found {found}")
        args.library = found[0]
    library = read_library(args.library)
    templates = {group.args[0]: group for group in library.groups
                 if group.kind in ("power_lut_template", "lu_table_template") and group.args}
    cells = {group.args[0]: group for group in library.find("cell")}
    for name in (args.flop, args.gate):
        if name not in cells:
            raise CheckError(f"no cell {name} in {args.library}")
    flop, gate = cells[args.flop], cells[args.gate]
    clock_pin = [pin for pin in flop.find("pin", "CLK")]
    if not clock_pin:
        raise CheckError(f"{args.flop} has no CLK pin")
    pin_ff = float(clock_pin[0].attributes["capacitance"][0][0])
    load = args.fanout * pin_ff + args.wire_ff
    verdict.note(f"{os.path.basename(args.library)}: {args.flop} CLK {pin_ff:.3f} fF, "
                 f"{args.fanout} flops and {args.wire_ff:g} fF of wire give {load:.2f} fF on GCLK")

    # Without a gate every flop's clock pin sits on the tree and takes every edge. With one, the
    # gate's CLK pin takes the tree's edges, and the flops and the gated net only the open cycles.
    # The switching energy of a net over a cycle is C V^2.
    volts = float(library.attributes.get("nom_voltage", [["0.7"]])[0][0])
    gate_pin_ff = float(gate.find("pin", "CLK")[0].attributes["capacitance"][0][0])
    lines = [f"{'slew ps':>8}{'supplies':>10}{'flop':>8}{'gate low':>10}{'gate high':>11}"
             + "".join(f"{f'bits, {100 * duty:g}% open':>17}" for duty in DUTIES)]
    results = []
    for slew in args.slew:
        for supplies in (("VDD",), ("VDD", "VSS")):
            flop_mean, flop_low, flop_high = clock_energy(flop, templates, ["CLK"], slew, 0.0,
                                                          states_of(["D", "SI", "QN"], {"SE": 0}), supplies)
            closed, _, _ = clock_energy(gate, templates, ["CLK"], slew, load,
                                        [{"ENA": 0, "SE": 0, "CLK": 0, "GCLK": 0}], supplies)
            opened, _, _ = clock_energy(gate, templates, ["CLK", "GCLK"], slew, load,
                                        states_of(["GCLK"], {"ENA": 1, "SE": 0, "CLK": 0}), supplies)
            bits = []
            for duty in DUTIES:
                saved_per_bit = (1 - duty) * (flop_mean + pin_ff * volts ** 2)
                cost = gate_pin_ff * volts ** 2 + duty * (opened + args.wire_ff * volts ** 2) + (1 - duty) * closed
                bits.append(cost / saved_per_bit if saved_per_bit > 0 else float("inf"))
            results.append((slew, supplies, flop_mean, closed, opened))
            lines.append(f"{slew:8g}{'+'.join(supplies):>10}{flop_mean:8.3f}{closed:10.3f}{opened:11.3f}"
                         + "".join(f"{value:17.2f}" for value in bits))
            verdict.note(f"{args.flop} at {slew:g} ps, {'+'.join(supplies)}: {flop_mean:.3f} fJ a cycle "
                         f"(states {flop_low:.3f} to {flop_high:.3f})")
    verdict.item(all(flop_mean > 0 and opened > closed for _, _, flop_mean, closed, opened in results),
                 "tables", f"{len(results)} readings of {args.flop} and {args.gate}")
    print("\n".join(lines))


if __name__ == "__main__":
    checklib.main("liberty_energy", body)
